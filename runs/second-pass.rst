Second pass
===========

The second pass took the synthesis of commit fd0e687 (register arrays mapped to flip-flops
before the memory passes) through a new floorplan, power grid and clock tree. Placement runs at
8 threads, detailed routing at 12. Figures are at ``SS_eol`` for setup and ``FF_eol`` for hold
unless a line names another corner.

Floorplan and power grid
------------------------

The stacked ring banks now keep both halos (4.32 um) between them; abutted, the router had left a
pin of ``u_ring_bank[0]`` 48 nm from ``u_ring_bank[1]``. The M8 and M9 straps moved from a 10.8 um
to a 5.4 um pitch. The choice came from the drop analysis of the sign-off command's own solver
setup (its layer resistances, bench power and bump points) rerun on the routed database of run
signoff-eco: with one layer's resistance set to zero at a time, M6 and M8 carried most of the
drop, then M5, M7 and M9.

==============================  ==========  ==========  ======================
grid                            VDD drop    VSS drop    signal tracks taken
==============================  ==========  ==========  ======================
as routed (run signoff-eco)     2.089%      2.207%      none added
M7 at a 10.8 um pitch           1.537%      2.063%      6.9% -> about 14% of M7
M6 at 0.544 um                  1.842%      1.983%      17.5% -> 27.1% of M6
M5 at a 2.7 um pitch            1.811%      2.150%      13.3% -> 19.6% of M5
M9 at a 5.4 um pitch            1.705%      1.814%      none
M8 at a 5.4 um pitch            1.757%      1.759%      none
M8 and M9 at a 5.4 um pitch     1.505%      1.467%      none
==============================  ==========  ==========  ======================

Setting one layer's resistance to zero at a time, M6 took the drop to 1.29% and 1.25% (VDD,
VSS), M8 to 1.35% and 1.40%, M5 to 1.50% and 1.75%, M7 to 1.67% and 1.48% and M9 to 1.64% and
1.55%; the vias from V5 to V8 moved it by less than 0.1 point. Part of the gain of the chosen
grid comes from the bump points: with twice the M9 straps under each 16 um pad, the
points of power.sources double.

Placement (run place-second-pass) gave +25.7 ps setup with ideal clocks, 86,788 cells, 0.5% SLVT
and 53.2% utilization over the L.

Clock tree
----------

The first tree of this pass (run cts-clones) added gate cloning to the stage: each clock gate is
cloned until the flip-flops of every clone fit in a 40 um box, and each clone stands among its
own flip-flops (65 gates, 90 clones; the reference crossbar's extension gates of banks 4 to 7
went to 6 or 7 clones each, from flip-flops spread over 90 by 50 um). Its hold repair still gave
setup back:

::

    SS_eol setup_worst_ps -78.8 setup_tns_ps -5377.3 hold_worst_ps 18.1
    FF_eol setup_worst_ps 128.4 setup_tns_ps 0.0 hold_worst_ps 10.5

The worst paths ran from ``m_axis_tready`` to the output register, with four hold buffers
(110 ps at ``SS_eol``) in front of the enable's fanout. The tree itself had two long wires: the
port buffer drove the tree builder's root buffer 154 um away (117 ps of transition at its
input), and the net-splitting pass had put clones up to 113 um from their driver.

Run cts-repeaters feeds every clock sink more than 50 um from its driver through BUFx16f
repeaters along an L (55 repeaters), and hold repair no longer gives setup back:

::

    SS_eol setup_worst_ps 1.5 setup_tns_ps 0.0 hold_worst_ps -76.3
    FF_eol setup_worst_ps 172.3 setup_tns_ps 0.0 hold_worst_ps -58.1

The hold misses were scan links into leaves clocked at 645 ps against a balancing target of
475 ps. Latency balancing had delayed a leaf buffer and, in the same pass and from the same
measurement, leaf buffers below it, so their delays added up. Run cts-nested measures again
before delaying a leaf whose driver chain holds another early leaf (five passes, 2,158 delay
buffers), and leaf means then lie between 464.7 and 506.5 ps:

::

    SS_eol setup_worst_ps 1.3 setup_tns_ps 0.0 hold_worst_ps -10.3
    FF_eol setup_worst_ps 173.0 setup_tns_ps 0.0 hold_worst_ps -24.5
    clock_buffers 3750
    cells 100116

Global routing
--------------

On the tree of cts-nested, global routing had no overflow (M2 35.6%, M3 35.1% and M6 24.2% of
the derated resources, 970,965 um of wire). The global routes moved hold at ``FF_eol`` from
-24.5 to -81.9 ps, with 121 endpoints below zero. The worst path's capture clock shows why:
``clkgate_clone_51`` drives 37.8 fF over 42 um to the root of its subtree (95.6 ps there at
``FF_eol``), and the subtree's leaf net reaches its flip-flop with an 83.8 ps transition, where the
placement estimate counts every clock wire at M5's resistance.

The stage's electrical repair (20% slew margin) found 1,121 slew violations and inserted 1,970
buffers on 1,040 nets; setup repair ended at -8.5 ps (TNS -123.4 ps, on the output register's
``m_axis_tkeep``). Hold repair that gives no setup back was slow here: with a 20 ps margin (run
grt-margin20) it met 8,042 endpoints and was stopped after 30 minutes in its first pass. With
15 ps (run grt-margin15) it met 2,568 endpoints, inserted 109 buffers and took most of the
stage's 5,588 s:

::

    SS_eol setup_worst_ps -16.1 setup_tns_ps -309.1 hold_worst_ps -15.3
    FF_eol setup_worst_ps 129.7 setup_tns_ps 0.0 hold_worst_ps -49.8
    cells 105392

Two hold endpoints stay below zero at ``FF_eol``, both scan links:
``u_compare.aln_run_bits[35]`` (-49.8 ps) and ``u_ref_crossbar.g_bank[6].window_word[83]``
(-22.2 ps). The setup misses run from ``m_axis_tready`` to the output FIFO's word count and
``m_axis_tkeep``. The same hold repair run alone on the global routes of the tree, without the
electrical and setup repairs before it, inserted 1,261 buffers in ten minutes and stopped at -44.9 ps on ``u_ref_crossbar.g_bank[3].ext_word[35]``'s scan input.

Detailed routing
----------------

Detailed routing of grt-margin15 at 12 threads (run route-second-pass-full, the flow of commit
95f0f7e) ran all its iterations in 2:05:55 (peak 37.2 GB) and ended with two markers, both the
same line end::

    [INFO DRT-0199]   Number of violations = 35631.   (then 8686, 7027, 568, 97, 15, 15, 2, ... 2)
    [INFO DRT-0267] cpu time = 20:45:40, elapsed time = 02:05:55, memory = 32393.62 (MB), peak = 37157.68 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 597405 filler instances.
    drc_violations 2

Iterations 0 to 3 took 23, 33, 22 and 14 minutes. The ring banks' marker of the first pass is
gone. The one left is an M4 line end of ``net36697`` 67 nm from the notch's obstruction at
x = 161.622 um, y = 116.2 um: the net runs from ``place36697`` (152.8, 117.2 um) west of the
notch to ``wire44183`` (174.6, 105.3 um) below it, round the notch's corner. 826,563 um of wire
and 1,049,874 vias, on M2 to M7.

ECO
---

Threshold swaps (run eco-second-pass). The resizer's vt_swap sequence also sized two cells up
(``NAND2x1`` to ``NAND2x2``, ``BUFx6f`` to ``BUFx12f``), and the swap check refused them
(``FLW-0135 2 swapped cells changed outline or pins``), as it should. The ECO stage now keeps only
changes between the L and SL twins of one cell and lists the others in its report. On the
extracted wires::

    swaps 101
    sizings_left_out 2
    before SS_eol setup_worst_ps -22.5 setup_tns_ps -100.3 hold_worst_ps -7.2
    before FF_eol setup_worst_ps 142.5 setup_tns_ps 0.0 hold_worst_ps -39.9
    after SS_eol setup_worst_ps 0.2 setup_tns_ps 0.0 hold_worst_ps -7.2
    after FF_eol setup_worst_ps 142.5 setup_tns_ps 0.0 hold_worst_ps -39.9

Hold ECO on the routed database (run eco-hold-second-pass, failed). flow/eco_hold.tcl, as in
commit 0171b6e but without its retry, read the ECO stage's extraction (``eco.spef``; an
extraction in the same session would drop the router's patches, which is what had broken run
eco-routed), removed the fillers, inserted hold buffers with a 10 ps margin and no setup given
back, legalized them with every other cell locked, removed the wires of the nets whose pins had
changed and of the net with the routing stage's marker, and ran the detailed router on the
database with all other wires in place::

    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO FLW-0151] 27 nets to route again
    [INFO FLW-0155] 1 nets with a routing violation to route again
    [ERROR DRT-1231] Pin u_encoder_core.u_compare.queue\[1\]\[121\]$_DFFE_PP_/SE does not have access point

The router's first iteration still walks every tile, at the full routing's pace and memory
(26 minutes and 40 GB at 12 threads for 28 nets, with 951 markers at 90%), and it stopped on a
scan enable pin of a net that the ECO had not touched. The stage now clears the net of such a pin
and starts the routing again, at most three times; that has not yet run. Until it has, the
final stage streams the ECO stage's database (``FINAL_FROM`` stays ``eco``).

A second run (eco-hold-trial, commit 5749fbc) adds transition repair ahead of the hold repair,
after run signoff-second-pass found 600 pins over the limit: ``repair_design`` inserted 193
buffers in 244 nets and resized 62 cells, hold repair 16 buffers, and 496 nets and the marker's
net lost their wires. It was stopped 6 minutes into the router's first iteration, to run the
sign-off command again with the rewritten pending list before the end of the session.

Both hold repairs found fewer than ten endpoints under their 10 ps margin, where the sign-off
command finds 81 endpoints below zero at ``FF_eol`` (run signoff-second-pass). The cause is the
register that the port budgets count from. ``at_mean_arrival`` takes the clock pin of one
register near the mean clock arrival, and which register that is depends on the session. In the
flow's session, with ``SS_eol`` and ``FF_eol`` loaded on the ECO stage's extraction, it was
``u_ref_crossbar.g_bank[1].window_word[112]``, clocked at 341.4 ps at ``FF_eol`` (mean 334.4 ps)
but at 622.2 ps at ``SS_eol`` (mean 518.9 ps); with ``FF_eol`` alone it was
``u_loader.ref_wdata[13]`` (331.3 ps); the sign-off command, one corner at a time on its own
extraction, took ``u_ref_crossbar.g_bank[7].window_word[114]`` at ``FF_eol`` (304.9 ps). So the
hold of ``s_axis_tdata[55]`` into ``u_loader.in_beat[55]`` reads +18.4 ps in the flow and -18.0 ps
in run signoff-second-pass, and the setup of ``s_axis_tready`` +19.8 ps against -37.1 ps. An
earlier reading of this record, that the budget follows one corner's arrival, was wrong: the
register differs, not the corner.

Hold ECO with port margins
--------------------------

flow/eco_hold.tcl now works on the routed database of the ECO stage with these margins, in its
two-corner session: registers that an input reaches within 40 ps of a hold miss at ``FF_eol``
get 40 ps more hold uncertainty, and the cells on output paths within 60 ps of a setup miss at
``SS_eol`` take their SLVT twins, which keep the outline and pins, so their wires stay. Then
transition repair, hold repair with a 10 ps margin and no setup given back, legalization of the
new and resized cells with every other cell locked and one site of padding on each side, and
the detailed router on the nets whose pins changed, with all other wires in place. On the
database of eco-second-pass every run so far repaired the same way::

    [INFO FLW-0160] 80 registers behind inputs get 40 ps more hold uncertainty
    [INFO FLW-0161] 1 output paths within 60 ps of a setup miss: 14 cells take their SLVT twins
    [INFO RSZ-0034] Found 245 slew violations.
    [INFO RSZ-0039] Resized 62 instances.
    [INFO RSZ-0038] Inserted 193 buffers in 244 nets.
    [INFO RSZ-0046] Found 166 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 591 hold buffers.
    [INFO FLW-0151] 1506 nets to route again

The hold repair took the worst hold at ``FF_eol`` from -39.9 ps to +10.1 ps on its own
estimate (margins included); legalization moved no cell more than 17.6 um. Without the padding
(run eco-hold-margins) 1,495 nets were to route again.

The detailed router stopped on pins without access point, each on a scan pin (SE or SI) of a
routed flip-flop whose net the ECO had not touched, when an iteration ripped that net up:

==========================  =====================================================================
run                         router
==========================  =====================================================================
eco-hold-margins            first attempt stopped 18 minutes into iteration 0 on
                            ``u_compare.queue[1][121]/SE``; its net cleared, the second attempt
                            reached 9,220 and 5,555 markers after iterations 0 and 1 and stopped
                            in iteration 2 on ``u_encoder.g_entry[1].entry[74]/SI`` and
                            ``g_buffer[1].u_literal_buffer.storage[2][49]/SE``; stopped, since the
                            retry then cleared only the last pin that the log named
eco-hold-padding            with one site of padding round the new cells: the same pin as above,
                            in iteration 0; stopped
eco-hold-precleared         the three pins' nets cleared ahead of the router: 5,323 and 1,380
                            markers after iterations 0 and 1 (27 and 24 minutes), then a stop in
                            iteration 2 on ``u_loader.g_buffer[1].stored[23]/SI`` and
                            ``g_bank[4].window_word[0]/SI``; stopped
==========================  =====================================================================

A net routed afresh gets its access points (the cleared nets routed in iteration 0 without a
stop), so the stage now also clears every net on a scan pin ahead of the router; the retry
clears the nets of all pins that the log names, at most five times.

Run eco-hold-scan-nets (the stage of commit 7007e75) cleared those three pins' nets and all
10,469 nets on scan pins ahead of the router, with the 1,506 changed nets and the notch's net.
The router ran through without a stop in 1:38:12 at 12 threads (peak 41.9 GB): 17,848 markers
after iteration 0, then 2,257, 1,793, 118, 55, 8 and 8, and 2 from iteration 7 to the end, the same M4 line end of ``net36697`` at the notch, which the net's new route repeats. No
antenna violation. On the stage's own extraction, in a session of its own::

    before SS_eol setup_worst_ps 0.2 setup_tns_ps 0.0 hold_worst_ps -7.2
    before FF_eol setup_worst_ps 142.5 setup_tns_ps 0.0 hold_worst_ps -39.9
    after SS_eol setup_worst_ps -55.4 setup_tns_ps -640.8 hold_worst_ps 27.8
    after FF_eol setup_worst_ps 143.1 setup_tns_ps 0.0 hold_worst_ps 10.1

Hold now meets its margin at both corners, but setup at ``SS_eol`` fell from +0.2 ps to
-55.4 ps. The worst paths, from ``u_ref_crossbar.raw_cand_pos[34]`` to
``u_compare.aln_match_bits[*]``, now run through the transition repair's new buffers
(``wire61357``, a BUFx2 with a 59.7 ps output transition, ``wire61356`` and ``wire61263``). The
session had no estimated parasitics for the new nets (``EST-0027``: the resizer fell back on
wire-load models), so the transition repair chose its buffers blind to the wires, and no setup
repair followed it. The worst data transitions were not repaired either: 145 pins over 80 ps on
this extraction, the worst 415 ps at ``g_bank[0].window_word[44]/D``. The final stage therefore
still streams the threshold-swap ECO's database (``FINAL_FROM`` stays ``eco``). The next run of
the stage needs parasitics of the global routes for the new nets (``estimate_parasitics
-global_routing`` after the incremental global route) and a setup repair after the hold repair.

Run signoff-eco-hold: ``signoff run signoff/dme.toml --only slack,clocks,electrical,routing -j 6``
on this database, streamed by ``FINAL_FROM=eco_hold make final views`` (a partial run, not a
sign-off: the other checks were not run on it). The command's worst slack in the functional mode,
in ps:

=========  =========  ======
corner     setup      hold
=========  =========  ======
SS         +5.7       +36.7
SS_eol     **-55.4**  +20.6
TT         +162.5     +22.0
TT_eol     +141.2     +11.6
FF         +202.7     +13.4
FF_eol     +185.8     +7.4
=========  =========  ======

Hold passes at every corner in both modes (scan_shift: the same hold figures, setup +6,553 ps
or more), and so does output setup: the margins on the port paths closed what the flow's
session could not see. Setup misses at ``SS_eol`` on 21 of 31,032 endpoints (-640.8 ps in all,
the same paths as the stage's extraction), and data transitions on 145 pins at SS (worst
415.5 ps at ``g_bank[0].window_word[44]/D``, against 600 pins and 467 ps in run
signoff-second-pass). The run's lines::

    fail setup/func/SS_eol: -0.055446 ns (at least 0), u_encoder_core.u_ref_crossbar.raw_cand_pos[34]$_DFFE_PP_/QN to u_encoder_core.u_compare.aln_match_bits[47]$_DFF_P_/D; 21 of 31032 endpoints miss, by 0.6408 ns in all
    fail pending/hold/func/*: nothing fails under the pending row dme:slack:hold/func/*: remove the row
    fail pending/hold/scan_shift/*: nothing fails under the pending row dme:slack:hold/scan_shift/*: remove the row
    fail pending/output_setup/*: nothing fails under the pending row dme:slack:output_setup/*: remove the row
    fail slew/func/SS: 145 pins over; worst u_encoder_core.u_ref_crossbar.g_bank[0].window_word[44]$_DFF_P_/D 0.4155 ns (at most 0.08)

The clock checks are as in run signoff-second-pass: the worst clock transition 237.4 ps at TT
(77 of 9,691 clock pins over 50 ps) and port skew 50.4 ps at ``SS_eol`` against 50 (4 of 186
port registers).Routing leaves the notch's line end (``rules/Metal_Spacing/M4``,
``net36697``). The partial run's verdict::

    SIGNOFF FAIL dme (not signed off): 0 passed; failed: slack; open: routing, clocks, electrical; not run: lock, design, bench, ...

It fails on the setup miss and on the three pending rows that nothing fails under on this
database (hold in both modes, output setup); on the streamed database those rows still fail.
runs/eco-hold.png is the layout picture of this database, drawn by flow/layout_image.py in its
final stage.

Hold ECO with placement estimates
---------------------------------

Run eco-hold-scan-nets lost setup because its session had no parasitics source for the nets
that the repairs made (``EST-0027``). The stage of commit 3fdffb4 keeps the ECO stage's
extraction on every routed net and sets the placement source for the rest
(``est::set_parasitics_src placement`` after ``read_spef``), and adds a setup repair with a
10 ps margin, threshold swaps, sizing and buffering only, between the transition repair and the
hold repair. Three trials, stopped before routing (``ECO_HOLD_TRIAL``), found the settings:

==============================  ==================================================================
run                             outcome
==============================  ==================================================================
eco-hold-est-first              ``estimate_parasitics -placement`` ahead of ``read_spef`` stopped
                                the transition repair: ``EST-0104 inconsistent parasitics state``
eco-hold-unbuffer               the setup repair's default sequence, which starts by removing
                                buffers, stopped the incremental global router in its first move:
                                ``GRT-0703 No segment was found in the routing that connects to
                                the pin position``
eco-hold-trial-estimates        the stage as committed, stopped after legalization
==============================  ==================================================================

The transition repair made the same changes as before (245 nets over the limit, 62 resized,
193 buffers): it plans its buffers on its own Steiner trees and so does not read the source.
On the new nets' estimated wires, 73 endpoints then missed the 10 ps margin at ``SS_eol``
(worst -11.9 ps, ``u_compare.aln_match_bits[40]``, the paths that lost 55 ps in run
eco-hold-scan-nets); the setup repair (71 cells resized, 50 of them to SLVT, 4 buffers) took
them to the margin, except 27 endpoints at ``u_out_fifo.words_out[*]`` that stood at +0.2 ps
before the ECO too. Then 576 hold buffers. The session's figures after the repairs::

    [INFO FLW-0166] after repair, estimated: SS_eol setup_worst_ps 0.2 setup_tns_ps 0.0 hold_worst_ps 27.2
    [INFO FLW-0166] after repair, estimated: FF_eol setup_worst_ps 142.3 setup_tns_ps 0.0 hold_worst_ps 10.0
    [INFO FLW-0150] transition and hold repair added 773 cells and resized 126
    [INFO FLW-0151] 1571 nets to route again


Run eco-hold-estimates is that stage run to its end (1:29:11 for the stage, 1:18:34 of it in
the detailed router, at 12 threads; peak 42.0 GB). The router's markers after each iteration
were 18,691, 2,318, 1,888, 103, 38, 5, 5 and 0: the M4 line end at the notch that the routing
stage and every earlier ECO left is gone. No antenna violation. On the stage's own extraction::

    before SS_eol setup_worst_ps 0.2 setup_tns_ps 0.0 hold_worst_ps -7.2
    before FF_eol setup_worst_ps 142.5 setup_tns_ps 0.0 hold_worst_ps -39.9
    after SS_eol setup_worst_ps -9.6 setup_tns_ps -35.9 hold_worst_ps 27.7
    after FF_eol setup_worst_ps 141.4 setup_tns_ps 0.0 hold_worst_ps 10.0

Against run eco-hold-scan-nets, setup at ``SS_eol`` lost 9.8 ps to routing instead of 55.6 ps,
on five endpoints: ``u_extension.returned[34]`` to ``u_extension.compared[15]`` and
``compared[14]`` (-9.6, -9.3 ps) and three ``raw_cand_pos`` to ``u_compare.aln_match_bits``
paths (-6.9 to -2.1 ps).

Threshold swaps on the routed database
--------------------------------------

The stage ``eco_vt`` (commit 44b5c57, flow/eco_vt.tcl and flow/eco_vt_apply.tcl) is the ECO
stage's threshold swap on the hold ECO's database: one session finds the swaps on the hold ECO's
extraction (``repair_timing -setup -setup_margin 5 -sequence vt_swap``), and a second makes
them on the routed database with the ECO stage's checks (outlines, pin shapes and routed nets
unchanged), then extracts. Run eco-vt-hold::

    swaps 14
    before SS_eol setup_worst_ps -9.6 setup_tns_ps -35.9 hold_worst_ps 27.7
    after SS_eol setup_worst_ps -0.4 setup_tns_ps -0.6 hold_worst_ps 27.7
    after FF_eol setup_worst_ps 141.4 setup_tns_ps 0.0 hold_worst_ps 10.0

The two endpoints left, ``u_out_fifo.m_axis_tkeep[5]`` (-0.4 ps) and ``u_out_fifo.words_out[2]``
(-0.2 ps), are reached from the input ``m_axis_tready`` through cells that are all SLVT already,
against an input budget that this session counts from a register clocked at 622.8 ps. The
repair also swapped pins on 10 cells, which the swap list leaves out since it keeps only
threshold twins. The final stage streams this database from commit 44b5c57 on.

Detours on routed nets
----------------------

The worst transitions come from detours. ``make report-detours`` (flow/report_detours.tcl)
compares each routed net's wire length with the half-perimeter of its pins. On the final
database of run eco-vt-hold, over the 21,367 signal and clock nets whose pins lie 10 um or more
apart, the ratio is 1.04 at the median, 1.46 at the 90th and 2.17 at the 99th percentile. But 97
nets route at more than 2.5 times their half-perimeter, and they carry the worst transitions:
read data of reference bank 3 (11 of ``u_ref_bank[3].rdata[*]``, pins 39 to 86 um apart, routed
169 to 287 um), the buffers that carry bank read data past the notch's corner to the window
registers below it (``net41765``: a BUFx8 at (157.5, 123.1) um, sinks at (192, 102.6) um,
55.7 um apart, 226.7 um of wire, 429 ps at the registers' D pins in run signoff-eco-vt), and the
gate clones' leaf nets that set the clock transitions
(``clknet_3_1__leaf_clknet_gate_clone_47``: 176.7 um of wire for 47.3 um, 230.8 ps at
``g_bank[1].ext_word[34]``'s clock pin). A repair that plans on Steiner trees does not see a
detour, so neither the transition repair nor the tree's repeaters act on these nets; the cure
is in placement (drivers beside their sinks, a region for the window registers) or in a repair
that reads the routed wire. The report stops on a database without routed nets (seen on the
global-route database: ``FLW-0180``).

Repeaters along the routed wires
--------------------------------

The stage ``eco_slew`` (flow/eco_slew.tcl, flow/eco_route.tcl and flow/eco_slew_report.tcl)
repairs transitions on the routed database of run eco-vt-hold with the wires in view. It reads
each net over the limit as the tree of its routed wire, from its driver, and puts repeaters on
points of the old route so that no driver carries more than a set length of wire below it
(70 um for data nets, with ``BUFx4``; 45 um for clock leaf nets, with the leaf driver's own
master). Every other cell is locked in legalization, and only the changed nets and the nets on
scan pins are routed again, as in the hold ECO. Four trials stopped before routing
(``ECO_SLEW_TRIAL``) chose what it acts on; their figures are the session's estimates (the
extraction of run eco-vt-hold for unchanged nets, placement estimates for new ones):

=====================  ========================================  ==========  ============  ===========  ===============
trial                  nets                                      repeaters   setup SS_eol  hold FF_eol  pins over 80 ps
=====================  ========================================  ==========  ============  ===========  ===============
before (eco-vt-hold)   \-                                        0           -0.4          +10.0        121
eco-slew-trial-first   data limit on every pin                   98 on 65    -5.1          +5.4         10
eco-slew-trial-clocks  data nets and every clock net over 42 ps  165 on 101  -41.6         -16.4        9
eco-slew-trial-data    data nets only                            68 on 45    -0.4          +10.0        66
eco-slew-trial-leaves  data nets and clock leaf nets over 50 ps  94 on 59    -0.4          +7.9         24
=====================  ========================================  ==========  ============  ===========  ===============

In the first trial the clock nets went in as data nets: the SDC's clock-path limit does not
reach the tree's pins in a session on the routed database (the timer gives them the data limit),
so the stage now finds the tree from the clock sources, as ``make check-clocks`` does, and reads
its pins one by one. Repeaters on every tree net over the clock limit (the second trial, 97 of
them on 56 clock nets, trunk and gate nets among them) moved the clock arrivals of whole
branches: setup fell to -41.6 ps (``u_compare.aln_match_bits[16]`` to ``u_selector.sel[106]``)
and hold to -16.4 ps. On data nets alone nothing moved, and 60 of the 66 pins left over 80 ps
were on clock nets. With the clock leaf nets as well (the fourth trial, 26 repeaters on 14 leaf
nets), no register clock pin stayed over 50 ps at ``SS_eol``; the pins left are the inputs of
trunk, split, delay and SRAM clock buffers and of two gate clones, and six data pins whose nets
are short but heavily loaded (``u_loader.in_beat[63]``'s QN, 81.2 ps).

Run eco-slew is the stage run to its end with the fourth trial's choice (1:35:12 for the stage,
1:28:34 of it in the detailed router at 12 threads, peak 42.0 GB): 94 repeaters on 59 nets,
legalization moves of 0.53 um at the median and 8.86 um at most, 153 changed nets and 10,565 nets
on scan pins routed again. The router's markers after each iteration were 15,194, 1,596, 1,212,
78, 29, 25, 25 and 0; no antenna violation. On the stage's own extraction::

    before SS_eol setup_worst_ps -0.4 setup_tns_ps -0.6 hold_worst_ps 27.7 hold_tns_ps 0.0
    before FF_eol setup_worst_ps 141.4 setup_tns_ps 0.0 hold_worst_ps 10.0 hold_tns_ps 0.0
    after SS_eol setup_worst_ps -3.3 setup_tns_ps -17.7 hold_worst_ps -13.0 hold_tns_ps -13.0
    after FF_eol setup_worst_ps 139.0 setup_tns_ps 0.0 hold_worst_ps -2.9 hold_tns_ps -2.9
    after pins_over_transition_limits 27

The routed repeaters held what the estimate promised for transitions (27 pins over 80 ps at
``SS_eol`` against 121 before), but two registers missed hold: ``g_bank[7].ext_word[115]``
(-13.0 ps at ``SS_eol``, from ``u_ref_bank[7]``'s read data) and ``g_bank[7].ext_word[22]``
(-2.9 ps at ``FF_eol``). Both hang behind a chain of four repeaters on the leaf net
``clknet_2_3__leaf_clknet_gate_clone_75``, whose 189.7 ps detour they replace; the chain clocks
them later than the detour did (737.6 ps at ``SS_eol``, against 467.8 ps at the bank's clock pin).

Swaps after the transition ECO
------------------------------

The stage ``eco_slew_vt`` (flow/eco_slew_vt.tcl and flow/eco_slew_vt_apply.tcl) mends that with
threshold swaps, which keep every wire: the repeaters on the clock path of each register within
8 ps of a hold miss, and the leaf driver ahead of them, take their SLVT twins, and the setup
repair then swaps thresholds alone (``repair_timing -setup -setup_margin 5 -sequence vt_swap``).
The swaps are made on the routed database with the threshold-swap stage's checks (outlines, pin
shapes and routed nets unchanged), and the stage extracts again. Run eco-slew-vt::

    hold_end ...g_bank[7].ext_word[115]$_DFF_P_/D -13.0 slew_eco_2 slew_eco_3 slew_eco_4 slew_eco_5 clkbuf_2_3__f_clknet_gate_clone_75
    hold_end ...g_bank[7].ext_word[22]$_DFF_P_/SI -2.9 slew_eco_2 slew_eco_3 slew_eco_4 slew_eco_5 clkbuf_2_3__f_clknet_gate_clone_75
    hold_swaps 14
    swaps 18
    after SS_eol setup_worst_ps -3.3 setup_tns_ps -15.4 hold_worst_ps 8.3
    after FF_eol setup_worst_ps 139.0 setup_tns_ps 0.0 hold_worst_ps 2.8

Hold is met on the stage's extraction (+8.3 ps at ``SS_eol``, +2.8 ps at ``FF_eol`` on
``g_bank[7].ext_word[22]``'s scan input). The setup misses left are the input paths from
``m_axis_tready`` to ``u_out_fifo`` (-3.3 ps), which this session counts from a register near
the mean clock arrival that the sign-off command does not choose (section "Threshold swaps on
the routed database"). The final stage streams this database from commit d3cd00d on. In run signoff-eco-slew
(runs/signoff.rst) the command reads setup +5.4 ps and hold +2.8 ps at worst, the clock
transitions at the register clock pins pass (43.8 ps at TT against 230.8 ps before), 27 pins stay
over the 80 ps limit at SS (121 before), and the clock skew rose from 157.6 to 221.4 ps.

Clock nets routed again (trials)
--------------------------------

The 18 clock-tree pins over the 80 ps limit in run signoff-eco-slew are inputs of buffers and
gates above the leaves, on nets that route at two to four times their pins' half-perimeter
(``clknet_0_core_clk_trunk``, the root: 56.7 um of half-perimeter, 214.8 um of wire). Their
detours were already in the global routing stage's guides: the root's guide runs from its driver
at y = 92 um down to y = 42 um, below the middle SRAM row, and back up to each load. The global
router took 15 extra iterations to remove overflow, with the clock nets held to M5 to M7, where
every signal that crosses an SRAM also runs, and the detailed router kept to those guides.

Probes on the routed database (scripts outside the flow) showed how an incremental global route
behaves there: in a fresh session it starts from an empty grid (its congestion report counts
only the nets that it routes), and it routes again only a net whose pins changed. Destroying a
net's wire, reconnecting its driver, swapping a cell's master to itself or setting a cell to its
own location marked nothing (``rerouting 0 nets``); taking a load off a net did. A net that
loses one load in a first incremental round and gets it back in a second comes out with guides
along its pins' shortest tree (the root: 58.1 um of guide, against 218.9 um before).

flow/eco_clock.tcl (``make eco-clock``) routes again in this way every clock net above the
leaves whose wire is longer than 1.5 times its half-perimeter and longer than it by 15 um: 37 of
2,801. Their timing is estimated from placement (the clock wire at M5's resistance) in a copy of
the last extraction, in which their sections are replaced by the estimator's. Three trials, each
stopped after the new guides (``ECO_CLOCK_TRIAL``), figures at ``SS_eol`` and ``FF_eol`` on that
estimate, against -3.3 ps of setup and +8.3 and +2.8 ps of hold on the same session's reading of
the routed database:

- eco-clock-trial-direct, the direct routes alone (an earlier state of the script): setup
  -33.7 ps (TNS -1,138.6 ps) at ``SS_eol``, hold -4.9 ps at ``FF_eol``. No clock-tree pin stays
  over the transition limit; the nine data pins do. The clock arrivals at the 9,793 register
  and SRAM clock pins, read in two sessions of their own, show why: about 7,000 came 45 to
  128 ps earlier and 2,720 did not move. The detours were part of the tree's balance, which the
  latency balancing of the tree stage had set on estimated wires and the routing then padded.
- eco-clock-trial-nominal (an earlier state): a chain of delay buffers at the driver of each
  net whose loads all came more than 8 ps earlier, counted at a nominal 16 ps a buffer: 24
  buffers on 17 nets, setup -32.7 ps, hold -21.2 ps at ``SS_eol`` and -6.1 ps at ``FF_eol``.
  The buffers gave 15 to 28 ps each, so most chains overshot.
- eco-clock-trial, the script of commit 49b9ed7 (``ECO_CLOCK_TRIAL=1 make eco-clock``, 12 threads): a
  first chain at a nominal 25 ps a buffer, then the count that the delay measured on that chain
  gives, each net counted from its driver's clock input so that a net inside another's branch
  counts only its own gain. 16 buffers on 14 nets; the chosen nets' loads come within -13.8 to
  +12.7 ps of their routed arrival. Setup -11.0 ps (TNS -113.1 ps, the compare stage's
  ``aln_match_bits`` behind ``raw_cand_pos``) at ``SS_eol``; hold -16.7 ps at ``SS_eol`` and
  -6.2 ps at ``FF_eol``, one endpoint each. The trial's hold report after the guides reads
  -7.9 ps at ``FF_eol`` on ``g_bank[7].ext_word[22]``'s scan input, behind 12 hold buffers and
  clocked 170 ps after its launching register. No clock-tree pin stays
  over the transition limit. Four nets keep guides beyond the detour limits (up to 290.1 um for
  ``clknet_sram_13_0``, whose SRAM pin sits on M4 under the macros' blockage).

A fourth trial, eco-clock-trial-hold (the script as committed with this
record, ``ECO_CLOCK_TRIAL=1 make eco-clock``, 12 threads), adds hold buffers: every endpoint
within 5 ps of a hold miss at either corner gets BUFx2 buffers in front of its pin, as many as
the miss needs at 9 ps each at ``FF_eol``, where its setup slack holds 16 ps each at ``SS_eol``.
Earlier states of this repair stopped with a segmentation fault: a pin's slack query searches
again and leaves the path ends of the hold search behind, so the repair now reads every end's pin
and slack first. Its lines::

    hold buffer u_encoder_core.u_ref_crossbar.g_bank[7].ext_word[115]$_DFF_P_/D hold_ps -16.7 setup_ps 690.5 buffers 3
    hold buffer u_encoder_core.u_ref_crossbar.g_bank[7].ext_word[22]$_DFF_P_/SI hold_ps -6.2 setup_ps 653.4 buffers 2
    (five more endpoints between +1.2 and +4.8 ps, one buffer each)
    held SS_eol setup_worst_ps -11.0 setup_tns_ps -113.1 hold_worst_ps 24.1 hold_tns_ps 0.0
    held FF_eol setup_worst_ps 148.6 setup_tns_ps 0.0 hold_worst_ps 6.9 hold_tns_ps 0.0

Hold is met on the estimate; setup stays at -11.0 ps (TNS -113.1 ps) on the compare stage's
``aln_match_bits``, of the size that the threshold-swap stages closed before (run eco-vt-hold:
-9.6 to -0.4 ps). The stage is not yet in the streamed chain and has not been routed: its
detailed routing takes about 1.5 hours at 12 threads, which this session's time did not leave
with a sign-off run after it, and a threshold-swap stage for the setup it leaves is still to be
added.

Clock nets routed again (routed run)
------------------------------------

Run eco-clock-routed is ``make eco-clock`` run to its end (12 threads, 1:42 for the stage) with
the script as committed with this record. Against the trials it starts from the database of
eco-data-vt, and two sections were added ahead of its hold buffers: port registers clocked more
than 40 ps before the mean arrival of every ``core_clk`` register clock pin get a BUFx2 of their
own on their leaf net, and a driver that already has the SLVT master takes the next drive
strength when a data pin behind it is over 77 ps. The mean is the sign-off command's: over the
9,619 flip-flop clock pins, not over the port registers alone; a first run that took the port
registers' mean (185 registers) was stopped. The margin is 10 ps, since on the estimate with the
delay buffers the four ``marker_head`` registers read 44.5 ps early where the routed wires had
given 51.2 ps; a run at 5 ps flagged none and was stopped. Before routing, the stage's lines::

    port_skew before clock_pins 9619 port_registers 185 mean_ps 554.7 earliest u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK -44.5 latest u_loader.in_beat[60]$_DFF_P_/CLK 4.6
    (19 port registers of u_out_fifo 40.1 to 44.5 ps early, on five leaf nets)
    port_skew after clock_pins 9619 port_registers 185 mean_ps 554.8 earliest u_out_fifo.m_axis_tkeep[7]$_SDFFE_PP0P_/CLK -41.8 latest u_loader.in_beat[60]$_DFF_P_/CLK 4.5
    transition resize wire56553/A 80.3 driver wire56554 BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
    held SS_eol setup_worst_ps -11.0 setup_tns_ps -103.9 hold_worst_ps 23.3 hold_tns_ps 0.0
    held FF_eol setup_worst_ps 148.3 setup_tns_ps 0.0 hold_worst_ps 5.7 hold_tns_ps 0.0

16 delay buffers on 14 nets, 5 port clock buffers, 14 hold buffers in front of 11 endpoints, one
resized driver, and 10,557 nets on scan pins routed afresh. Detailed routing converged to no
marker in eight iterations (14,191 after the first). On the stage's own extraction::

    after SS_eol setup_worst_ps -10.0 setup_tns_ps -70.8 hold_worst_ps -41.2 hold_tns_ps -168.8
    after FF_eol setup_worst_ps 191.3 setup_tns_ps 0.0 hold_worst_ps -92.0 hold_tns_ps -5444.8
    after pins_over_transition_limits 4

Setup came out as estimated. Hold did not: all 122 endpoints below zero at ``FF_eol`` are data
inputs of ``u_ref_bank[4]``, whose clock now arrives at 473.0 ps there. Its feed net
``clknet_sram_13_0`` was routed at 94.6 um and now at 287.9 um for a half-perimeter of 49.4 um:
the incremental global route gave it a 293.6 um guide (the trials had shown the same, and the
stage went on), while its timing was estimated from placement, which had counted it 19.7 ps
earlier and given it a delay buffer. The buffer's 17.6 ps and the long wire's 147.9 ps
(``clkbuf_sram_13_1/A`` at 334.7 ps of transition) put the bank's clock 90 ps late. Of the
other transitions over the limit on this extraction, three stay on the tree's nets above the
leaves, at most 91.1 ps (``clkbuf_split_141/A``); 19 pins were over at SS in run
signoff-eco-data-vt. The database is therefore not streamed, and no sign-off run was made on it.
The stage lacks a stop for a chosen net whose new guide is longer than its old route; with one,
``clknet_sram_13_0`` would keep its wire.

Port registers and a data driver (run eco-port)
-----------------------------------------------

The same two sections stand alone as the stage ``eco_port`` (flow/eco_port.tcl, ``make
eco-port``) on the database of eco-data-vt, with the reroute's hold buffers and routing of the
changed nets and the nets on scan pins; the clock nets keep their routes. Here the arrivals are
those of the routed wires, read with the late derates of ``SS_eol``: the mean of the 9,619
flip-flop clock pins reads 567.7 ps where the sign-off command's ``SS_eol`` reading of the same
database gave 519.8 ps, and ``marker_head[2]`` reads 55.3 ps early where the command gave
51.2 ps, so the stage's 40 ps threshold flagged 107 port registers of ``u_out_fifo`` (42.6 to
55.3 ps early on its scale), on 13 leaf nets. Run eco-port (12 threads, 1:33 for the stage,
1:23 of it in detailed routing)::

    port_skew before clock_pins 9619 port_registers 185 mean_ps 567.7 earliest u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK -55.3 latest u_loader.in_beat[60]$_DFF_P_/CLK 14.8
    port_skew after clock_pins 9619 port_registers 185 mean_ps 568.1 earliest u_out_fifo.words_out[6]$_SDFFE_PP0P_/CLK -32.3 latest u_loader.in_beat[60]$_DFF_P_/CLK 14.4
    transition resize wire56553/A 80.3 driver wire56554 BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
    ported SS_eol setup_worst_ps 5.4 setup_tns_ps 0.0 hold_worst_ps -2.7 hold_tns_ps -2.7
    ported FF_eol setup_worst_ps 149.3 setup_tns_ps 0.0 hold_worst_ps -8.7 hold_tns_ps -26.9
    hold buffer u_out_fifo.m_axis_tdata[33]$_DFFE_PP_/SI hold_ps -8.7 setup_ps 860.9 buffers 2
    (four more scan inputs of u_out_fifo between -6.1 and -1.9 ps, and three endpoints between
    +2.8 and +4.8 ps: 12 hold buffers on 8 endpoints)
    held SS_eol setup_worst_ps 5.4 setup_tns_ps 0.0 hold_worst_ps 8.3 hold_tns_ps 0.0
    held FF_eol setup_worst_ps 149.3 setup_tns_ps 0.0 hold_worst_ps 5.7 hold_tns_ps 0.0
    rerouted_scan_nets 10558
    drc_violations 0
    after SS_eol setup_worst_ps 4.7 setup_tns_ps 0.0 hold_worst_ps 8.2 hold_tns_ps 0.0
    after FF_eol setup_worst_ps 183.3 setup_tns_ps 0.0 hold_worst_ps 5.3 hold_tns_ps 0.0
    after pins_over_transition_limits 18

The 18 pins over the limit on the stage's extraction are the clock-tree pins above the leaves;
``wire56553/A`` is no longer among them. Setup at ``SS_eol`` went from -3.3 ps on the flow's
reading of eco-data-vt (the input paths from ``m_axis_tready``, which the command read as met)
to +4.7 ps, since the output FIFO's registers, which capture that input, are clocked later; hold
at ``FF_eol`` from +2.8 to +5.3 ps. The final stage streams this database from commit 9d9f04b on.

Threshold swaps for data transitions
------------------------------------

Nine data pins stayed over 80 ps at SS in run signoff-eco-slew, at most 86.1 ps, on short nets
with heavy loads, where the driver sets the transition. The stage ``eco_data_vt``
(flow/eco_data_vt.tcl and flow/eco_data_vt_apply.tcl) gives the driver of each data pin over
75 ps on the last extraction its SLVT twin, unless a path through it then comes within 5 ps of a
hold miss, and makes the swaps on the routed database with the threshold-swap stages' checks.
Run eco-data-vt (4:16 for the stage)::

    swap u_encoder_core.u_ref_crossbar.g_bank\[1\].ext_word\[7\]$_DFF_P_ SDFHx3_ASAP7_75t_L hold_ps 27.6
    swap u_loader.in_beat\[63\]$_DFF_P_ SDFHx1_ASAP7_75t_L hold_ps 14.5
    kept wire56554 BUFx2_ASAP7_75t_SL
    swap wire61308 BUFx3_ASAP7_75t_L hold_ps 127.0
    swap _102744_ INVx2_ASAP7_75t_L hold_ps 134.8
    swap place28927 BUFx3_ASAP7_75t_L hold_ps 82.3
    swap place28585 BUFx6f_ASAP7_75t_L hold_ps 90.6
    swaps 6
    after SS_eol setup_worst_ps -3.3 setup_tns_ps -15.4 hold_worst_ps 8.3
    after FF_eol setup_worst_ps 139.0 setup_tns_ps 0.0 hold_worst_ps 2.8

``wire56554`` already has the SLVT master, so ``wire56553/A`` (80.3 ps) stays. The final stage
streams this database from commit 49b9ed7 on.

Sign-off
--------

Run signoff-second-pass (runs/signoff.rst) on the database of eco-second-pass. Against run
signoff-eco of the first pass: the RTL comparison, the reset crossing, static drop (1.743% and
1.741% against 2.09% and 2.21%) and the scan port buffer now pass, and the router's markers fell
from two to one; new or worse are output setup to ``s_axis_tready`` (-37.1 ps at ``SS_eol``),
hold (-39.9 ps at ``FF_eol``, 81 endpoints, against -7.3 ps), clock port skew (50.7 ps against
50), the worst clock transition (234.2 ps at TT against 130.6) and data transitions (600 pins
over at SS against 450).

Open
----

- Hold on the routed database: the hold ECO's retry on a pin without access point has not yet
  run, and its hold repair must run with the fast corner alone, so that the input budgets follow
  that corner's clock arrival.
- Transitions: 600 pins over 80 ps at SS on the routed wires; the transition repair of the hold
  ECO stage has not yet routed through.
- The clock tree: leaf buffers up to 39 um from their flip-flops behind the reference crossbar's
  gate clones (234.2 ps of transition), trunk nets with wire on M2 to M4 (``make check-clocks``),
  and a skew of 158.9 ps by the command's figure. The placement estimate counts every clock wire
  at M5's resistance, and the global routes of the gate clones' nets and the gated leaf nets cost
  up to 57 ps of hold against it at ``FF_eol``.
- The output path from the core reset synchronizer to ``s_axis_tready`` (-37.1 ps at ``SS_eol``).
- The notch line end of ``net36697``.
- Detailed routing of this pass took 2:06 against 1:13 for the first pass, most of it in the
  first four iterations.
