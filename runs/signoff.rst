Sign-off runs
=============

Run signoff-route-fill
----------------------

The first full run of the sign-off command, ``signoff run signoff/dme.toml -j 8``, on the
database of route-fill (runs/route.rst) streamed without the ECO stage (``make final
FINAL_FROM=drt``), with the flow of the commit that records this run. Both modes at all six
corners. Its verdict::

    SIGNOFF FAIL dme (not signed off): 21 passed; failed: rtl, structure, crossings, routing, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

Checks that passed: lock, rebuilt, size, design, equiv, lvs, coverage, placement, bench, grid,
power, gatesim, corners, macros, exceptions, constrained, sdc, drc, mutants, goals and
parasitics. LVS found no short and no open over 94,169 nets (the kit has no LVS deck; the
command traced the GDS's metal to the cells' pins), and the DRC deck found nothing in the 146
windows of 726 that it drew. Power on the bench's workload at TT was 113.4 mW, of which the
SRAMs take 86.6 mW.

The misses, in the tool's own lines:

``slack``, setup in the functional mode (the ``m_axis_tready`` paths, which the ECO stage
repairs)::

    fail setup/func/SS | -0.001408 ns (at least 0), m_axis_tready to u_out_fifo.m_axis_tdata[0]$_DFFE_PP_/D; 1 of 30835 endpoints miss
    fail setup/func/SS_eol | -0.033615 ns (at least 0), m_axis_tready to u_out_fifo.m_axis_tdata[0]$_DFFE_PP_/D; 67 of 30835 endpoints miss, by 0.5674 ns in all

``slack``, hold: the SRAM write data at FF_eol, and the scan inputs in the scan_shift mode,
which the flow's functional constraints leave without hold checks::

    fail hold/func/FF_eol | -0.007349 ns (at least 0), u_loader.ring_wr_data[9]$_DFFE_PP_/QN to u_ring_bank[0].u_macro/wd_in[9]; 49 of 21079 endpoints miss
    fail hold/scan_shift/SS_eol | -0.039004 ns (at least 0), scan_in[1] to u_out_fifo.g_buffer[3].word[5]$_DFF_P_/SI; 2 of 21012 endpoints miss
    fail hold/scan_shift/FF_eol | -0.024102 ns (at least 0), scan_in[1] to u_out_fifo.g_buffer[3].word[5]$_DFF_P_/SI; 51 of 21012 endpoints miss

Setup and hold slack by corner, in ps (worst of each; a miss in bold):

=========  =====================  =====================  =====================
corner     func setup             func hold              scan_shift hold
=========  =====================  =====================  =====================
SS         **-1.4**               +29.8                  **-21.9**
SS_eol     **-33.6**              +20.5                  **-39.0**
TT         +115.0                 +16.0                  **-20.9**
TT_eol     +93.7                  +7.5                   **-30.1**
FF         +180.5                 +0.6                   **-18.2**
FF_eol     +164.7                 **-7.3**               **-24.1**
=========  =====================  =====================  =====================

Setup in the scan_shift mode has 6.5 ns or more at every corner.

``electrical`` and ``clocks``: transitions over the limits, on data nets that the routed wires
load more than the global routes did, and on the clock nets behind the reference crossbar's
window and extension gates and the loader's ring clock, whose leaf and split buffers sit up to
100 um from their sinks::

    fail slew/func/SS | 455 pins over; worst clkbuf_split_263/A 0.2839 ns (at most 0.08), clkbuf_split_262/A 0.2825 ns (at most 0.08)
    fail slew/func/TT | 130.59 ps (at most 50), u_loader.ring_wr_data[13]$_DFFE_PP_/CLK; 26 of 9686 pins over
    fail port_buffers | 1 ports meet logic with no buffer or pad between: scan_in[0]

Skew over the clock pins was 101.9 ps (the command's figure ``clock_skew_ns``); the port
registers lie within 18 ps of the mean arrival.

``ir``::

    fail drop/VDD | 2.0893 % (at most 2), 14.6 mV at clkbuf_3_7_0_core_clk_trunk_regs (131.328, 85.05)
    fail drop/VSS | 2.2069 % (at most 2), 15.4 mV at u_bucket_bank[2].u_macro (36.04, 84.336)

``routing``: the two M4 spacings that the router left (runs/route.rst); the third router
violation of that run is not among them::

    fail rules/Metal_Spacing/M4 | 2 in .../routing/violations.txt: inst:u_ring_bank[1].u_macro and u_ring_bank[0].rdata[0] at 137.884 171.288 um, net44255 and obstruction: ... at 161.589 118.668 um

``rtl``: registers of the RTL without a partner in the netlist, and next states that differ::

    fail registers: 423 of 9760 registers' next states differ from the RTL: u_regfile.counter[1][0], u_regfile.counter[1][10], ... and 418 more
    fail macros: 16 of 1681 macro inputs differ from the RTL: u_bucket_bank[7].u_macro/wd_in[0], u_bucket_bank[7].u_macro/wd_in[1], ... and 11 more
    note: 346 registers of the RTL have no partner: u_regfile.counter[11][30], ...
    note: 115 registers of the final netlist have no partner: _118532_, _118533_, u_encoder_core.u_lookup.u_ring.state[0], ...

``equiv`` (final netlist against the synthesized one) and ``gatesim`` (the bench on both
netlists) passed, so the difference lies between the RTL and synthesis.

``structure`` and ``crossings`` came from the sign-off configuration and constraints, not from
the layout::

    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ... and 11 more
    fail reset/core_rst_n: core_rst_n reaches u_encoder.g_buffer[0].u_literal_buffer.u_clock_gate.u_cell.ENA, which is no flip-flop, ... and 1386 more
    fail qualified/u_reg_front.access_we: scan_out[0] takes u_reg_front.access_wdata with no select, enable or clock gate that follows from a listed synchroniser out of reg_clk

No register of the map is wider than 16 bits, so the upper half of ``reg_wdata`` has no reader;
it is now listed under ``[[allow]]``. The functional mode left ``test_mode`` free, so the reset
bypass of scan carried the raw reset everywhere; sign-off's functional mode now holds
``test_mode`` and ``scan_en`` at 0 (constraints/signoff/func_static.sdc), while the flow keeps
them free so that its repairs still cover the shift paths. With both changes, ``signoff run
--only crossings,structure`` on the same database gave ``PASS structure 7 of 7`` and left the
``scan_out[0]`` item: the functional constraints time the scan outputs against ``core_clk``,
while chain 0 ends on a ``reg_clk`` register that is a crossing's data.

``record`` failed because runs/signoff.csv did not exist yet.

Run signoff-eco
---------------

``signoff run signoff/dme.toml -j 8 --record``, in full, on the database of run eco-vt streamed
by ``make views`` with the flow of commit c0eacf9. Its verdict::

    SIGNOFF OPEN dme (not signed off): 22 passed; open: rtl, crossings, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Every miss is a row of signoff/pending. runs/signoff.csv holds the 20 figures that this run
recorded (written by the command's ``--record``). Against run signoff-route-fill, setup now
passes at every corner, ``structure`` and ``exceptions`` pass, and the reset crossing passes;
DRC is clean in the windows drawn and LVS finds no open or short.

Setup and hold slack by corner, in ps (a miss in bold):

=========  ============  ============  =================  =================
corner     func setup    func hold     scan_shift setup   scan_shift hold
=========  ============  ============  =================  =================
SS         +40.3         +29.8         +6,578             **-21.9**
SS_eol     +6.0          +20.5         +6,548             **-39.0**
TT         +139.7        +16.0         +6,682             **-20.9**
TT_eol     +119.8        +7.5          +6,662             **-30.1**
FF         +190.9        +0.6          +6,736             **-18.2**
FF_eol     +175.6        **-7.3**      +6,721             **-24.1**
=========  ============  ============  =================  =================

Other figures of the run: DRC 0 markers in the judged rules (80,783 in 18 rules that stock blocks
break too), 2 router violations read as M4 spacing, LVS clean over 94,169 nets, static drop
2.09% on VDD and 2.21% on VSS, power 113.4 mW at TT, clock skew 101.9 ps, worst clock transition
130.6 ps at TT, 450 pins over the 80 ps transition limit at SS, 92,571 placed cells. The
remaining misses are those of run signoff-route-fill less the setup ones, with the same figures:
the threshold swaps changed no wire, so transitions, drop and routing are as they were.

The project's own checks on the same database (``make -k`` of the checks that ``make signoff``
runs after the command):

- ``check-derates``, ``check-cells`` (SLVT 1.3%, 1,166 of 92,571 cells; utilization 56.4% over
  the L), ``scan-shift`` through all eight chains and its broken-chain case, and
  ``four-state-gate`` with its unreset case passed.
- ``report-timing`` agrees with the command in the functional mode at every corner; in the
  scan_shift mode it finds one failing endpoint per corner, worst -25.6 ps at SS_eol on
  ``u_reg_front.reg_rdata[2]``, where the command reads -39.0 ps on the first flip-flop of chain
  1: the command times the scan ports with its own budgets.
- ``check-clocks`` failed: 139 clock pins over 50 ps at SS (worst 283.9 ps at
  ``clkbuf_split_263/A``), spread 134.1 ps at SS_eol from ``u_loader.ref_wdata[26]`` to
  ``u_ref_bank[5]``'s clock pin and 105.4 ps at FF, and trunk nets with wire below M5 beyond pin
  access, up to 58.4 um on M4 (``g_bank[7].u_window_gate.gated_clk``). Its layer session first
  stopped on a fractional length (fixed in commit 14df2a4).

The layout picture runs/final.png is drawn by flow/layout_image.py from the final database.

Run signoff-second-pass
-----------------------

``signoff run signoff/dme.toml -j 8 --record``, in full, on the second pass's routed database
after the ECO stage's threshold swaps (run eco-second-pass, runs/second-pass.rst), streamed by
``make final views`` with the flow of commit 0171b6e, both modes at all six corners. The first
run of it (36 minutes) failed for two reasons: six rows of signoff/pending had nothing failing
under them any more, and four misses had no row. Its verdict::

    SIGNOFF FAIL dme (not signed off): 22 passed; failed: rtl, crossings, ir, slack, clocks, electrical; open: routing; not applicable: frozen, antenna, levels, faults, record

The rows that nothing fails under, each answered by the second pass as planned: the RTL
comparison's two rows (``registers``, ``macros``: synthesis of commit fd0e687), the reset
crossing's chain end (``qualified/u_reg_front.access_we``: chain 0 timed against ``reg_clk``),
static drop on both rails (M8 and M9 at a 5.4 um pitch: 1.743% on VDD and 1.741% on VSS, against
2.09% and 2.21%), and ``scan_in[0]``'s port buffer. The new misses: output setup from the core
reset synchronizer to ``s_axis_tready`` at SS and SS_eol, hold at SS_eol, TT, TT_eol and FF as
well as FF_eol, clock port skew at SS and SS_eol, and transitions at more pins. signoff/pending
was rewritten with this run's figures, and the run repeated on the same database:

    SIGNOFF OPEN dme (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Setup and hold slack by corner, in ps; setup is the worse of register and output setup, and a
miss is in bold, with the endpoints that miss and their sum:

=========  =====================  ===========================  =================  =========================
corner     func setup             func hold                    scan_shift setup   scan_shift hold
=========  =====================  ===========================  =================  =========================
SS         **-12.8** (1, -12.8)   +13.2                        +6,567             +13.2
SS_eol     **-37.1** (1, -37.1)   **-7.2** (2, -14.2)          +6,550             **-7.2** (2, -14.2)
TT         +140.1                 **-14.7** (1, -14.7)         +6,676             **-14.7** (1, -14.7)
TT_eol     +123.2                 **-29.8** (72, -423.4)       +6,664             **-29.8** (3, -45.4)
FF         +202.3                 **-27.9** (68, -222.1)       +6,736             **-27.9** (2, -32.1)
FF_eol     +185.1                 **-39.9** (81, -1,217.0)     +6,727             **-39.9** (7, -82.6)
=========  =====================  ===========================  =================  =========================

Register-to-register setup passes at every corner (+5.5 ps at SS_eol, +48.4 ps at SS); the two
setup misses are one output path, ``u_core_reset_sync.second`` to ``s_axis_tready`` through
twelve buffers across the die, which the flow's own extraction read as met. The worst hold path
is the scan link from ``u_ref_crossbar.raw_cand_pos[5]`` into ``u_compare.aln_run_bits[35]``'s
scan input, whose gate-clone capture clock arrives late; 74 of the 81 hold misses at FF_eol in
the functional mode are the loader's ``in_beat`` registers behind ``s_axis_tdata`` (-18.0 ps at
worst, counted from the command's timing table). Their input budgets count from the clock pin
of one register near the mean clock arrival, and the flow's two-corner session took another
register than the command did (``g_bank[1].window_word[112]`` at 341.4 ps against
``g_bank[7].window_word[114]`` at 304.9 ps at FF_eol): the flow saw 9 endpoints under its 10 ps
margin where the command finds 81 below zero. (This record first gave the cause as the budget
following one corner's arrival; runs/second-pass.rst, section "ECO", has the corrected
reading.)

Other figures of the run (the command's own): DRC no marker in the 258 rules judged (100,302
markers in rules that stock blocks break too), one router marker (the notch line end), LVS no
short and no open over 98,820 nets, static drop 1.743% on VDD and 1.741% on VSS (12.2 mV, at
``clkbuf_sram_15_1``), power 116.6 mW at TT on the bench's workload (86.6 mW in the SRAMs), clock
skew 158.9 ps, worst clock transition 234.2 ps at TT (77 of 9,691 clock pins over 50 ps), 600
pins over the 80 ps transition limit at SS (worst 467 ps), 97,222 placed cells, 826,564 um of
wire and 1,049,874 vias. runs/signoff.csv holds the 20 figures that the command recorded.

Excerpts of the command's lines (first run)::

    fail output_setup/func/SS_eol: -0.037109 ns (at least 0), u_core_reset_sync.second$_DFF_PN1_/QN to s_axis_tready; 1 of 116 endpoints miss, by 0.03711 ns in all
    fail hold/func/FF_eol: -0.039934 ns (at least 0), u_encoder_core.u_ref_crossbar.raw_cand_pos[5]$_DFFE_PP_/QN to u_encoder_core.u_compare.aln_run_bits[35]$_DFF_P_/SI; 81 of 21187 endpoints miss, by 1.217 ns in all
    fail port_skew/func/SS_eol/core_clk: 0.05066 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.4682, mean 0.5189; 4 of 186 port registers over
    fail slew/func/TT: 234.21 ps (at most 50), u_encoder_core.u_ref_crossbar.g_bank[1].ext_word[34]$_DFF_P_/CLK; 77 of 9691 pins over
    fail slew/func/SS: 600 pins over; worst u_encoder_core.u_ref_crossbar.g_bank[0].window_word[44]$_DFF_P_/D 0.4674 ns (at most 0.08)
    pass drop/VDD | 1.743 % (at most 2), 12.2 mV at clkbuf_sram_15_1 (131.49, 85.05)
    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: net36697 and obstruction

The worst clock transition sits on the leaf net of ``clkbuf_3_1__f_clknet_gate_clone_47``, a
BUFx24 that drives seven of ``g_bank[1]``'s extension flip-flops up to 39 um away: the
transition is the same at every corner (235.8 ps at FF, 234.2 ps at TT), so the wire sets it.
The tree's repeaters act only on sinks more than 50 um from their driver.

The project's own checks on the same database (the checks that ``make signoff`` runs after the
command, run as ``make -k`` and, for check-cells and check-clocks, as their scripts directly):

- ``check-derates`` (its stage was up to date: it passed when it ran on this synthesis),
  ``check-cells`` (SLVT 1.4%, 1,367 of 97,222 cells; utilization 57.2% over
  the L), ``scan-shift`` through all eight chains and its broken-chain case,
  ``four-state-gate`` with its unreset case, and ``eco-apply-broken`` passed.
- ``report-timing`` failed, and agrees with the command in the functional mode at every corner,
  TNS and failing endpoints included (setup -37.1 ps at SS_eol on ``s_axis_tready``, hold
  -39.9 ps at FF_eol, 81 endpoints, -1,217.0 ps). In the scan_shift mode it finds no miss (hold
  +6.4 ps at FF_eol), where the command reads -39.9 ps on the scan link into
  ``u_compare.aln_run_bits[35]``: the two time the shift mode's scan paths differently, and the
  difference is not yet traced.
- ``check-clocks`` failed: 159 clock pins over 50 ps at SS (worst 235.4 ps at
  ``g_bank[1].ext_word[34]``'s clock pin), a spread of 174.2 ps at SS_eol from
  ``u_ref_bank[0]``'s clock pin to the same flip-flop and 155.4 ps at FF, and 99 trunk nets with
  wire below M5 beyond pin access, up to 65.1 um (``clknet_sram_15_1``: 11.7 um on M2, 22.2 on M3,
  31.1 on M4).

The layout picture runs/final.png is drawn by flow/layout_image.py from the final database.

Run signoff-eco-vt
------------------

``signoff run signoff/dme.toml -j 7 --record --out build/signoff/full``, in full, on the
database of run eco-vt-hold (the hold ECO of commit 3fdffb4, run eco-hold-estimates, then the
threshold swaps of commit 44b5c57; runs/second-pass.rst), streamed by ``make final views`` with
the flow of commit 44b5c57, both modes at all six corners, 23:26 in all. signoff/pending was
cut to the three rows expected to fail on this database before the run. Its verdict::

    SIGNOFF OPEN dme (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Slack, routing, RTL comparison, crossings, drop, DRC and LVS all pass. Setup and hold slack by
corner, in ps (the worst of register and output setup; no endpoint misses in either mode):

=========  ==========  =========  =================  =================
corner     func setup  func hold  scan_shift setup   scan_shift hold
=========  ==========  =========  =================  =================
SS         +49.1       +34.3      +6,568             +34.3
SS_eol     +5.1        +21.3      +6,551             +21.3
TT         +160.3      +19.4      +6,676             +19.4
TT_eol     +139.0      +10.8      +6,665             +10.8
FF         +201.0      +13.2      +6,737             +13.2
FF_eol     +183.9      +6.6       +6,728             +6.6
=========  ==========  =========  =================  =================

The worst setup at SS_eol is ``u_ref_crossbar.raw_cand_pos[5]`` to
``u_compare.aln_match_bits[14]`` (+5.1 ps); at SS it is ``u_extension.returned[34]`` to
``compared[15]`` (+49.1 ps). Output setup to ``s_axis_tready`` passes with +38.4 ps at SS_eol
(-37.1 ps in run signoff-second-pass), and the input paths from ``m_axis_tready``, which the
flow's session read at -0.4 ps, pass by more than the worst register path: the command's input
budget counts from another register (``u_extension.returned[33]``), clocked earlier. The worst
hold is the scan input ``scan_in[6]`` into ``g_bank[1].ext_word[58]`` (+6.6 ps at FF_eol) and the
scan link ``raw_cand_pos[34]`` to ``raw_cand_pos[30]`` at SS, TT and FF.

The command's lines for what stays open::

    fail port_skew/func/SS_eol/core_clk: 0.050627 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.4688, mean 0.5195; 4 of 186 port registers over
    fail port_skew/func/SS/core_clk: 0.050193 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.4582, mean 0.5084; 4 of 186 port registers over
    fail slew/func/TT: 230.81 ps (at most 50), u_encoder_core.u_ref_crossbar.g_bank[1].ext_word[34]$_DFF_P_/CLK; 77 of 9691 pins over
    fail slew/func/SS: 121 pins over; worst u_encoder_core.u_ref_crossbar.g_bank[0].window_word[44]$_DFF_P_/D 0.4291 ns (at most 0.08)
    pass rules: 0 violations
    pass drop/VDD: 1.7386 % (at most 2), 12.2 mV at clkbuf_sram_15_1 (131.49, 85.05)

Other figures of the run (the command's own): DRC no marker in the 258 rules judged (100,907
markers in rules that stock blocks break too), no router marker, LVS no short and no open over
99,593 nets, static drop 1.739% on VDD and 1.737% on VSS, power 116.7 mW at TT on the bench's
workload (86.6 mW in the SRAMs), clock skew 157.6 ps, port skew 50.6 ps, worst clock transition
230.8 ps at TT (77 of 9,691 clock pins over 50 ps), 121 pins over the 80 ps transition limit at
SS (worst 429.1 ps), 97,995 placed cells, 825,870 um of wire and 1,053,574 vias.
runs/signoff.csv holds the 20 figures that the command recorded.

The project's own checks on the same database, run as ``make -k`` after the command:

- ``check-derates`` (up to date), ``check-cells`` (SLVT 1.5%, 1,473 of 97,995 cells;
  utilization 57.4% over the L), ``scan-shift`` through all eight chains and its broken-chain
  case, ``four-state-gate`` with its unreset case, and ``eco-apply-broken`` passed.
- ``report-timing`` agrees with the command at every corner in the functional mode; in the
  scan_shift mode it reads hold the same at SS, TT and FF, 0.1 ps worse at FF_eol (+6.5 ps)
  and better at TT_eol (+16.4 against +10.8 ps) and SS_eol (+33.3 against +21.3 ps, where the
  command's worst is ``scan_in[6]`` into ``g_bank[1].ext_word[58]``); the difference is not yet
  traced.
- ``check-clocks`` failed: 163 clock pins over 50 ps at SS (worst 231.9 ps at
  ``g_bank[1].ext_word[34]``'s clock pin), a spread of 173.1 ps at SS_eol from
  ``u_ref_bank[0]``'s clock pin to the same flip-flop and 154.2 ps at FF, and 101 trunk nets with
  wire below M5 beyond pin access, up to 65.1 um (``clknet_sram_15_1``).
- ``report-detours`` (new, flow/report_detours.tcl): 97 of 21,367 signal and clock nets over 10 um route at more than
  2.5 times their pins' half-perimeter (median 1.04), among them the nets of the worst data and
  clock transitions (runs/second-pass.rst, section "Detours on routed nets").

The layout picture runs/final.png is drawn by flow/layout_image.py from this final database.

Run signoff-eco-slew
--------------------

``signoff run signoff/dme.toml -j 7 --record --out build/signoff/full``, in full, on the
database of run eco-slew-vt (the transition ECO of flow/eco_slew.tcl, run eco-slew, then the
threshold swaps of flow/eco_slew_vt.tcl; runs/second-pass.rst, sections "Repeaters along the
routed wires" and "Swaps after the transition ECO"), streamed by ``make final views`` with the
flow of commit d3cd00d, both modes at all six corners, about 26 minutes. A first run on the same
database failed only on the pending row of the clock transitions, which no longer failed
(``nothing fails under the pending row dme:clocks:slew/*: remove the row``); the row was removed,
the other two brought to this database's figures, and the command run again. Its verdict::

    SIGNOFF OPEN dme (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Slack, routing, RTL comparison, crossings, drop, DRC and LVS pass, and the clock transitions at
the register clock pins now pass as well (43.8 ps at TT against 50, 0 of 9,691 pins over;
230.8 ps on 77 pins in run signoff-eco-vt). Setup and hold slack by corner, in ps (the worst of
register and output setup; no endpoint misses in either mode):

=========  ==========  =========  =================  =================
corner     func setup  func hold  scan_shift setup   scan_shift hold
=========  ==========  =========  =================  =================
SS         +49.9       +34.0      +6,570             +34.0
SS_eol     +5.4        +8.3       +6,552             +8.3
TT         +159.8      +19.4      +6,677             +19.4
TT_eol     +138.5      +9.9       +6,665             +9.9
FF         +200.8      +13.2      +6,737             +13.2
FF_eol     +183.6      +2.8       +6,728             +2.8
=========  ==========  =========  =================  =================

The worst setup at SS_eol is ``u_extension.returned[34]`` to ``compared[14]`` (+5.4 ps); the
input paths from ``m_axis_tready``, which the flow's session read at -3.3 ps, pass at every
corner and are the worst setup at TT and FF (+159.8 and +200.8 ps). Output setup to
``s_axis_tready`` passes with +39.4 ps at SS_eol. The worst hold is
``u_ref_bank[7]``'s read data into ``g_bank[7].ext_word[115]`` at SS and SS_eol (+8.3 ps), the
register behind the transition ECO's chain of clock repeaters that the swaps clocked earlier,
and ``g_bank[4].window_word[115]`` into ``g_bank[7].ext_word[22]``'s scan input at FF_eol
(+2.8 ps), behind the same chain; the flow's session read both alike.

The command's lines for what stays open::

    fail port_skew/func/SS_eol/core_clk: 0.051163 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.4686, mean 0.5198; 4 of 186 port registers over
    fail port_skew/func/SS/core_clk: 0.050713 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.458, mean 0.5087; 4 of 186 port registers over
    fail slew/func/SS: 27 pins over; worst clkbuf_split_141/A 0.1476 ns (at most 0.08), clkbuf_delay_544/A 0.1449 ns (at most 0.08)
    fail slew/func/TT: 11 pins over; worst clkbuf_delay_544/A 0.143 ns (at most 0.08), clkbuf_delay_548/A 0.1419 ns (at most 0.08)
    pass slew/func/TT: 43.773 ps (at most 50), u_encoder_core.u_ref_crossbar.g_bank[2].window_word[125]$_DFF_P_/CLK; 0 of 9691 pins over
    pass drop/VDD: 1.7371 % (at most 2), 12.2 mV at clkbuf_sram_15_1 (131.49, 85.05)

Of the 27 pins over 80 ps at SS, 18 lie on clock tree nets above the leaves (inputs of trunk,
split, delay, repeat and SRAM clock buffers, and the outputs of ``clkgate_clone_67`` and
``clkgate_clone_74``), which the transition ECO leaves to the tree, and nine are data pins of
short, heavily loaded nets (at most 86.1 ps).

Other figures of the run (the command's own): DRC no marker in the 258 rules judged (101,127
markers in rules that stock blocks break too), no router marker, LVS no short and no open over
99,687 nets, static drop 1.737% on VDD and 1.735% on VSS, power 116.7 mW at TT on the bench's
workload (86.6 mW in the SRAMs), clock skew 221.4 ps (157.6 ps in run signoff-eco-vt), port
skew 51.2 ps, 824,934 um of wire and 1,054,047 vias. runs/signoff.csv holds the 20 figures that
the command recorded.

The clock skew rose because the leaf repeaters clock the registers at the end of the longest
detours later than their detoured wires did: the chain of four repeaters on
``clknet_3_1__leaf_clknet_gate_clone_47`` moves ``g_bank[1].ext_word[34]``'s clock, already the
latest arrival of the tree, later still (the project's spread at SS_eol, from the same flip-flop,
went from 173.1 to 243.3 ps).

The project's own checks on the same database, run as ``make -k`` alongside the command:

- ``check-derates``, ``check-cells`` (SLVT 1.5%, 1,491 of 98,089 cells; utilization 57.4% over
  the L), ``scan-shift`` through all eight chains and its broken-chain case,
  ``four-state-gate`` with its unreset case, ``eco-apply-broken`` and ``eco-vt-broken`` passed.
- ``report-timing`` agrees with the command at every corner in the functional mode. In the
  scan_shift mode it reads hold the same at SS, TT and FF, and better at TT_eol (+16.3 against
  +9.9 ps), SS_eol (+33.2 against +8.3 ps) and FF_eol (+6.7 against +2.8 ps). The command's worst
  scan_shift hold at SS_eol is a path into a D pin (``g_bank[7].ext_word[115]/D``), the same as in
  the functional mode; the project's report holds ``scan_en`` at 1 by case analysis, and its worst
  scan_shift paths end on scan inputs, so the difference lies in the paths into D pins that the
  command still times in shift. That reading comes from the endpoints of the two reports, not
  from a path-by-path comparison.
- ``check-clocks`` failed: 74 clock pins over 50 ps at SS (163 in run signoff-eco-vt; worst
  147.6 ps at ``clkbuf_split_141/A``), 42 at TT and 26 at FF; a spread of 243.3 ps at SS_eol
  from ``u_ref_bank[0]``'s clock pin to ``g_bank[1].ext_word[34]``'s (173.1 ps before) and 175.1 ps
  at FF; and 121 trunk nets with wire below M5 beyond pin access (101 before), up to 65.1 um
  (``clknet_sram_15_1``), ten of them the nets between the ECO's clock repeaters, which the check
  counts as trunk since they drive a buffer.
- ``report-detours``: 59 of 21,455 signal and clock nets over 10 um route at more than 2.5 times
  their pins' half-perimeter (97 before; median 1.04, 99th percentile 2.10).

The layout picture runs/final.png is drawn by flow/layout_image.py from this final database.

Run signoff-eco-data-vt
-----------------------

``signoff run signoff/dme.toml -j 7 --record --out build/signoff/full``, in full, on the
database of run eco-data-vt (the threshold swaps for data transitions of flow/eco_data_vt.tcl on
the database of run eco-slew-vt; runs/second-pass.rst, section "Threshold swaps for data
transitions"), streamed by ``make final views`` with the flow of commit 49b9ed7, both modes at
all six corners, about 29 minutes. signoff/pending held the rows of run signoff-eco-slew while it
ran; the electrical row was brought to this run's figures afterwards. Its verdict::

    SIGNOFF OPEN dme (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The six swaps changed no wire and no worst path: setup and hold slack at every corner and in both
modes, output setup (+39.4 ps at SS_eol), clock skew (221.4 ps), port skew (51.2 ps), clock
transition at the register clock pins (43.8 ps at TT), drop (1.737% and 1.735%), DRC (no marker
in the 258 rules judged), LVS, wire length (824,934 um) and power (116.7 mW) are those of run
signoff-eco-slew, and runs/signoff.csv took the same 20 figures. What changed::

    fail slew/func/SS: 19 pins over; worst clkbuf_split_141/A 0.1476 ns (at most 0.08), clkbuf_delay_544/A 0.1449 ns (at most 0.08)
    fail slew/func/TT: 11 pins over; worst clkbuf_delay_544/A 0.143 ns (at most 0.08), clkbuf_delay_548/A 0.1419 ns (at most 0.08)

Of the 19 pins over 80 ps at SS, 18 are the clock-tree pins above the leaves of run
signoff-eco-slew and one is ``wire56553/A`` (80.3 ps), whose driver ``wire56554`` already had
the SLVT master; the other eight data pins, at up to 86.1 ps, pass. Still open::

    fail port_skew/func/SS_eol/core_clk: 0.051163 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.4686, mean 0.5198; 4 of 186 port registers over
    fail port_skew/func/SS/core_clk: 0.050713 ns (at most 0.05), u_out_fifo.marker_head[2]$_SDFFE_PP0P_/CLK at 0.458, mean 0.5087; 4 of 186 port registers over

The four registers hang on the leaf buffers ``clkbuf_leaf_228`` and ``clkbuf_leaf_230``
(BUFx16f, LVT), so no threshold swap delays them: the flow's libraries hold LVT and SLVT only.

The project's own checks on the same database, run as ``make -k`` after the command: as in run
signoff-eco-slew, ``check-derates``, ``report-timing``, ``check-cells`` (SLVT 1.5%, 1,497 of
98,089 cells; utilization 57.4% over the L), ``scan-shift`` through all eight chains (9,685 scan
flip-flops) and its broken-chain case, ``four-state-gate`` with its unreset case,
``eco-apply-broken`` and ``eco-vt-broken`` passed; ``check-clocks`` failed with the same figures
(74 clock pins over 50 ps at SS, 42 at TT and 26 at FF, worst 147.6 ps; a spread of 243.3 ps at
SS_eol and 175.1 ps at FF; 121 trunk nets with wire below M5 beyond pin access), and
``report-detours`` found the same 59 nets over 2.5 times their half-perimeter.

Run signoff-eco-port
--------------------

``signoff run signoff/dme.toml -j 7 --record --out build/signoff/full``, in full, on the
database of run eco-port (flow/eco_port.tcl on the database of run eco-data-vt;
runs/second-pass.rst, section "Port registers and a data driver (run eco-port)"), streamed by
``make final views`` with the flow of commit 9d9f04b, both modes at all six corners, about
40 minutes (a CI dry run and the project's own checks ran beside it). signoff/pending still held
the port-skew row of run signoff-eco-data-vt, so the verdict was::

    SIGNOFF FAIL dme (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, levels, faults, record
    fail pending/port_skew/*: nothing fails under the pending row dme:clocks:port_skew/*: remove the row

Port skew passes in both modes at every corner; the worst port register is now
``u_out_fifo.words_out[6]``, 30.0 ps before the mean at SS_eol (51.2 ps before in run
signoff-eco-data-vt, on ``marker_head[2]``)::

    port_skew/func/SS_eol/core_clk pass 0.029972 ns (at most 0.05), u_out_fifo.words_out[6]$_SDFFE_PP0P_/CLK at 0.4903, mean 0.5203; 0 of 186 port registers over
    slew/func/TT pass 43.972 ps (at most 50), u_out_fifo.m_axis_tdata[0]$_DFFE_PP_/CLK; 0 of 9691 pins over

The transition check has 18 pins over 80 ps at SS, all on the tree's nets above the leaves;
``wire56553/A`` passes::

    fail slew/func/SS: 18 pins over; worst clkbuf_split_141/A 0.1474 ns (at most 0.08), clkbuf_delay_544/A 0.145 ns (at most 0.08)
    fail slew/func/TT: 11 pins over; worst clkbuf_delay_544/A 0.1432 ns (at most 0.08), clkbuf_delay_548/A 0.142 ns (at most 0.08)

Slack in ps, functional mode (scan-shift mode in brackets; TNS is 0 everywhere):

==========  ============  ==========  ===========================
corner      setup         hold        worst hold path
==========  ============  ==========  ===========================
SS          +50.7         +26.9       ``m_axis_tready`` to ``u_out_fifo.buffer_count[0]``
SS_eol      +4.7          +3.9        ``m_axis_tready`` to ``u_out_fifo.buffer_count[0]``
TT          +168.1        +12.4       scan input of ``marker_head[1]``
TT_eol      +146.6        +7.0        ``m_axis_tready`` to ``u_out_fifo.buffer_count[0]``
FF          +210.6        +5.9        scan input of ``marker_head[1]``
FF_eol      +193.7        +5.3        scan input of ``marker_head[1]``
==========  ============  ==========  ===========================

Scan-shift mode: setup +6,608.5 ps or more, hold +27.2 (SS), +8.2 (SS_eol), +12.4 (TT),
+10.2 (TT_eol), +5.9 (FF) and +5.3 ps (FF_eol). Output setup to ``s_axis_tready`` is +20.0 ps
at SS_eol (+39.4 in run signoff-eco-data-vt): its register, ``u_core_reset_sync.second``, is one
of the 107 that the port ECO clocks later. The worst hold of the block moved from +2.8 ps at
FF_eol to +3.9 ps at SS_eol, on the input from ``m_axis_tready`` into the output FIFO's
registers, which are now clocked later against the same input budget.

Other figures: DRC no marker in the 258 rules judged (101,138 stock markers), no router marker;
LVS no open or short over 99,712 nets; drop 1.737% on VDD and 1.736% on VSS at 116.7 mW; clock
skew 221.1 ps (the command's figure); wire length 824,948 um; coverage, mutants, bench,
gate-level runs, crossings and the RTL comparison as in run signoff-eco-data-vt.
runs/signoff.csv took this run's 20 figures (setup 0.004686 ns, hold 0.00386 ns).

The project's own checks on the same database, run as ``make -k`` beside the command:
``check-derates``, ``report-timing`` (the command's functional-mode slack at every corner,
with output setup counted in setup: +41.7 ps at SS; in the scan-shift mode hold reads +26.2 ps at
SS_eol against the command's +8.2, as listed among the weaknesses),
``check-cells`` (SLVT 1.5%, 1,497 of 98,114 cells; utilization 57.4% over the L),
``scan-shift`` through all eight chains (9,685 scan flip-flops) and its broken-chain case,
``four-state-gate`` with its unreset case, ``eco-apply-broken`` and ``eco-vt-broken`` passed.
``check-clocks`` failed: 152 clock pins over 50 ps at SS (74 before), 42 at TT and 26 at FF,
worst 147.4 ps; 72 of the new ones are register clock pins behind the port ECO's BUFx2
buffers, at most 64.6 ps at SS (a probe on the SS extraction of the hand-off views); a spread
of 243.2 ps at SS_eol and 175.0 ps at FF; 125 trunk nets with wire below M5 beyond pin access
(121 before; three of the new ones are leaf nets that now also feed a port clock buffer).
``report-detours`` found 58 nets over 2.5 times their half-perimeter.

Run signoff-eco-port-open
-------------------------

``signoff run signoff/dme.toml -j 8 --record --out build/signoff/full2``, in full, on the same
database as run signoff-eco-port, with signoff/pending as committed in 5883286 (the port-skew
row removed, the electrical row at this database's figures), about 31 minutes. Its verdict::

    SIGNOFF OPEN dme (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Every item reads as in run signoff-eco-port; only the report paths in five item texts differ,
and runs/signoff.csv took the same 20 figures. The clocks check passes (24 of 24 items); the one
open check is the transition check's 18 clock-tree pins.

Run signoff-third-pass
----------------------

``signoff run signoff/dme.toml --record -j 8`` on the third pass's routed database: the tree of
run grt-third-pass-density, routed by ``make route`` and repaired by one round of the ECO stage,
whose saved database was streamed with ``flow/stage.py final`` after the stage stopped on its
limits. Flow of the commit that records this run. The record, with the figures of every corner,
is in runs/third-pass.rst, section Sign-off of the third pass. Its verdict::

    SIGNOFF OPEN dme (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The open items, each on signoff/pending::

    fail setup/func/SS_eol -0.003121 ns (at least 0), u_encoder_core.u_extension.returned[35]$_DFFE_PP_/QN to u_encoder_core.u_extension.compared[10]$_DFFE_PP_/D; 5 of 31068 endpoints miss, by 0.009889 ns in all
    fail slew/func/TT 68.238 ps (at most 50), u_loader.u_hash.out_hash[10]$_DFFE_PN_/CLK; 21 of 9691 pins over
    fail slew/func/SS 4 pins over; worst u_encoder_core.u_ref_crossbar.g_bank[6].ext_word[98]$_DFF_P_/D 0.1019 ns (at most 0.08), u_encoder_core.u_ref_crossbar.g_bank[6].window_word[98]$_DFF_P_/D 0.1018 ns (at most 0.08)

The command's skew is 64.4 ps (221.1 ps in run signoff-eco-port-open), port skew 16.2 ps, DRC
has no marker in the 258 rules judged (93,745 stock markers), and LVS finds no open and no short
over 92,212 nets. Static drop is 1.354% on VDD and 1.607% on VSS at 114.5 mW.

Run signoff-fourth-pass
-----------------------

``signoff run signoff/dme.toml --record -j 8 --out build/signoff/full`` on the fourth pass's
routed database: the tree of run grt-fourth-pass, routed by ``make route`` (run
drt-fourth-pass) and repaired by two rounds of the ECO stage (run eco-fourth-pass), streamed by
``make -o eco final views`` on the flow of commit 7a765cf, with signoff/pending holding only the
project's own rows. About 29 minutes. The record, with the figures of every corner, is in
runs/fourth-pass.rst, section Sign-off of the fourth pass. Its verdict::

    SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met at every corner in both modes (worst +6.8 ps at ``SS_eol``) and hold too (worst
+5.6 ps at ``FF_eol``). The command's skew is 52.8 ps, port skew 24.2 ps, the worst register
clock pin 26.5 ps at TT and the worst data pin 72.0 ps at SS. DRC has no marker in the 258 rules
judged (93,814 stock markers), and LVS finds no open and no short over 91,753 nets. Static drop is
1.366% on VDD and 1.487% on VSS at 114.4 mW. runs/signoff.csv took the run's 20 figures.

The command's pass is not the project's sign-off: three of the project's own clock checks miss
(trunk layers, one tree pin over 50 ps, the trunk detour stop), and the ECO stage's two rounds
ran two versions of its script, so a clean build of the head does not remake this database
(signoff/pending).

Run signoff-register-bound
--------------------------

``signoff run signoff/dme.toml --record -j 8 --out build/signoff/full`` on the clean rebuild of
the register port's new bound (runs/register-bound.rst): every stage from synthesis on ran from
the checkout of commit bc43651, the ECO stage's two rounds on one script, and the run streamed the
ECO stage's database by ``make final``. About 30 minutes. Its verdict::

    SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met at every corner in both modes (worst +7.6 ps at ``SS_eol``) and hold too (worst
+6.0 ps at ``FF_eol``). The command's skew is 50.9 ps, port skew 24.2 ps, the worst register
clock pin 24.2 ps at TT and the worst data pin 74.1 ps at SS. DRC has no marker in the 258 rules
judged (93,269 stock markers), and LVS finds no open and no short over 91,727 nets. Static drop
is 1.363% on VDD and 1.487% on VSS at 114.4 mW. runs/signoff.csv took the run's 20 figures.

The command's pass is still not the project's sign-off: the project's own clock checks miss on the
trunk layers, two tree pins over 50 ps, the tree stage's slew and the trunk detour stop
(signoff/pending).
