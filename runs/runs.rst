Runs
====

The placement runs up to place-p3-offset-register were made at 4 threads, the later ones at 8
(detailed routing at 12). Setup is at ``SS_eol`` in the functional mode (5% OCV, end-of-life late
derate, 30 ps setup uncertainty), with ideal clocks and placement wire estimates up to
placement, propagated clocks from the clock tree on, and global-route estimates from global
routing. Hold is the worst of ``SS_eol`` and ``FF_eol`` once clocks propagate.

=========================  ==========  ===========  ========  ==========  ========  ========  ========  ============
run                        POSITIONS   stage        WNS (ps)  TNS (ps)    hold      overflow  DRC       utilization
=========================  ==========  ===========  ========  ==========  ========  ========  ========  ============
place-p4-first             4           place        -225.5    -37,473     not read  not run   not run   53.6%
place-p3-loader-mux        3           place        -72.4     -6,464      not read  not run   not run   53.4%
place-p3-loader-head       3           place        +26.9     0           +9.7      not run   not run   53.5%
place-p3-routing-layers    3           place        -39.1     -213        +9.7      not run   not run   53.5%
place-p3-offset-register   3           place        +23.1     0           +9.5      not run   not run   53.2%
place-p3-register-reset    3           place        -20.7     -46.5       not read  not run   not run   53.3%
cts-second-tree            3           cts          -90.7     -1,241.7    -47.2     not run   not run   not read
place-p3-output-enable     3           place        +14.0     0           not read  not run   not run   53.1%
cts-balanced               3           cts          -94.3     -4,412.1    -2.9      not run   not run   not read
grt-balanced               3           grt          -54.9     -1,871.0    +8.1      0         not run   not read
route-balanced             3           route        not read  not read    not read  0         3 (DRT)   not read
route-fill                 3           route        -32.9     -545.1      -7.3      0         3 (DRT)   not read
eco-full                   3           eco          -91.1     -1,442.2    -113.5    0         3 (DRT)   not read
eco-vt                     3           eco          +6.0      0           -7.3      0         3 (DRT)   not read
place-p3-register-names    3           place        -31.3     -1,059.5    not read  not run   not run   53.1%
place-second-pass          3           place        +25.7     0           not read  not run   not run   53.2%
cts-clones                 3           cts          -78.8     -5,377.3    +10.5     not run   not run   not read
cts-repeaters              3           cts          +1.5      0           -76.3     not run   not run   not read
cts-nested                 3           cts          +1.3      0           -24.5     not run   not run   not read
grt-margin20               3           grt          -8.5      -123.4      stopped   0         not run   not read
grt-margin15               3           grt          -16.1     -309.1      -49.8     0         not run   not read
route-second-pass          3           route        stopped   stopped     stopped   0         35,631    not read
route-second-pass-full     3           route        not read  not read    not read  0         2 (DRT)   not read
eco-second-pass            3           eco          +0.2      0           -39.9     0         2 (DRT)   57.2%
eco-hold-second-pass       3           eco_hold     failed    failed      failed    0         failed    not read
eco-hold-trial             3           eco_hold     stopped   stopped     stopped   0         stopped   not read
eco-hold-margins           3           eco_hold     stopped   stopped     stopped   0         stopped   not read
eco-hold-padding           3           eco_hold     stopped   stopped     stopped   0         stopped   not read
eco-hold-precleared        3           eco_hold     stopped   stopped     stopped   0         stopped   not read
eco-hold-scan-nets         3           eco_hold     -55.4     -640.8      +10.1     0         2 (DRT)   not read
eco-hold-est-first         3           eco_hold     stopped   stopped     stopped   0         stopped   not read
eco-hold-unbuffer          3           eco_hold     stopped   stopped     stopped   0         stopped   not read
eco-hold-trial-estimates   3           eco_hold     +0.2      0           +10.0     0         not run   not read
eco-hold-estimates         3           eco_hold     -9.6      -35.9       +10.0     0         0 (DRT)   not read
eco-vt-hold                3           eco_vt       -0.4      -0.6        +10.0     0         0 (DRT)   57.4%
eco-slew-trial-first       3           eco_slew     -5.1      -36.7       +5.4      not run   not run   not read
eco-slew-trial-clocks      3           eco_slew     -41.6     -1,348.4    -16.4     not run   not run   not read
eco-slew-trial-data        3           eco_slew     -0.4      -0.6        +10.0     not run   not run   not read
eco-slew-trial-leaves      3           eco_slew     -0.4      -0.6        +7.9      not run   not run   not read
eco-slew                   3           eco_slew     -3.3      -17.7       -13.0     not read  0 (DRT)   not read
eco-slew-vt                3           eco_slew_vt  -3.3      -15.4       +2.8      not read  0 (DRT)   57.4%
eco-clock-trial-direct     3           eco_clock    -33.7     -1,138.6    -4.9      not read  not run   not read
eco-clock-trial-nominal    3           eco_clock    -32.7     -2,097.2    -21.2     not read  not run   not read
eco-clock-trial            3           eco_clock    -11.0     -113.1      -16.7     not read  not run   not read
eco-clock-trial-hold       3           eco_clock    -11.0     -113.1      +6.9      not read  not run   not read
eco-data-vt                3           eco_data_vt  -3.3      -15.4       +2.8      not read  0 (DRT)   not read
eco-clock-routed           3           eco_clock    -10.0     -70.8       -92.0     not read  0 (DRT)   not read
eco-port                   3           eco_port     +4.7      0           +5.3      not read  0 (DRT)   not read
=========================  ==========  ===========  ========  ==========  ========  ========  ========  ============

Cell counts of the same runs (synthesis, then placed instances with taps, port buffers and
repair buffers):

=========================  ============  ============  ===============
run                        synthesis     placed        std-cell area
=========================  ============  ============  ===============
place-p4-first             73,409        97,954        11,572 um2
place-p3-loader-mux        66,895        89,317        10,642 um2
place-p3-loader-head       66,294        88,678        not read
place-p3-routing-layers    67,545        90,004        10,701 um2
place-p3-offset-register   65,857        86,907        10,402 um2
place-p3-register-reset    not read      87,547        10,465 um2
cts-second-tree            not read      106,131       not read
place-p3-output-enable     65,477        86,506        10,381 um2
cts-balanced               65,477        98,308        not read
grt-balanced               65,477        100,723       not read
=========================  ============  ============  ===============

The first three runs were made on the RTL of the working tree while it was being committed; the
fourth is the flow of commit 7d50032 (repeated exactly by a CI run on a clean clone of that
commit), and the fifth the flow of commit 80927ca. WNS is reported as the worst slack when it is
positive. Two run records go with the table: "Placement timing at
SS_eol" (the first synthesis, the choice of POSITIONS and the loader path) and "Static drop on the
floorplan" (macro power alone). "Project checks seen to fail" records the bad inputs on which
the derate check, the floorplan check and the flow's own stops were seen to fail.

The runs from place-p3-register-reset on belong to this session's flow. place-p3-register-reset
is commit 8fafe2c and cts-second-tree its clock tree, recorded in "Clock tree".
place-p3-output-enable is the frozen RTL of commit 9408aae. cts-balanced and grt-balanced are
the flow of commit 162d3e7 on it; from the clock tree on, the placed column counts every instance
(macros, taps and clock buffers included). The worst setup paths of cts-balanced and grt-balanced
run from ``m_axis_tready`` to the output register, whose enable path carries hold buffers that the
hold repair put in front of it. route-balanced converged to three router violations and then
failed in fill, which lost its database; "Routing" records it. route-fill is the flow of commit 310013b
on the same database: the same routing, fill passed, and its WNS and TNS are the extracted
figures at ``SS_eol`` read by the ECO stage before its repairs. The ECO run on it (eco-routed)
failed in its routing; "Routing" gives its repairs and the failure.

eco-full and eco-vt are ECO runs on the database of route-fill, recorded in "Routing": eco-full
repaired, legalized and routed the whole design again, and came out worse; eco-vt swaps
thresholds only and keeps the wires. Its database is the one streamed and signed off in run
signoff-eco ("Sign-off runs"), where the command's own figures stand. From route-fill on, hold is
the extracted worst at ``FF_eol``.

place-p3-register-names is the placement that a CI run of commit 014f5f1 made on a clean clone,
with the synthesis of commit fd0e687 (register arrays mapped to flip-flops before the memory
passes, no FSM recoding, equal registers kept): 65,598 cells synthesized, 86,724 placed, worst
path from ``u_encoder_core.u_extension.run_prev`` to ``u_ref_crossbar.bank_addr_q[22]``.

The runs from place-second-pass on are the second pass, recorded in "Second pass": the
synthesis of commit fd0e687 with the floorplan, grid, tree and scan changes of commit c01d1fb
(cts-nested) and the hold margin of commit d0d7bdf (grt-margin15). cts-clones and
cts-repeaters are earlier states of the tree stage on the same placement. grt-margin20 was
stopped in its hold repair; its WNS and TNS are those that setup repair reached before it.
route-second-pass was stopped in its second iteration; its DRC column is the router's count
after the first.
route-second-pass-full is the same routing run to its end (2:05:55 at 12 threads), with two
markers at one place, an M4 line end at the notch. eco-second-pass is the ECO stage of commit
0171b6e on it (101 threshold swaps; figures on the stage's extraction). Its database is the one
streamed and signed off in run signoff-second-pass, where the command's own figures stand
(hold -39.9 ps at ``FF_eol`` with 81 endpoints, setup -37.1 ps at ``SS_eol`` on an output path);
its utilization is ``make check-cells``'s figure over the L on the final database.
eco-hold-second-pass stopped in its detailed routing on a pin without access point, and
eco-hold-trial was stopped in the router's first iteration; "Second pass" gives both.
eco-hold-margins, eco-hold-padding and eco-hold-precleared are the hold ECO with port margins
(commit 7007e75 and its earlier states), stopped after the router's stops on scan pins without
access point; eco-hold-scan-nets routed through, and its WNS, TNS and hold are the stage's own
extraction (setup at ``SS_eol``, hold at ``FF_eol``). Its database is not streamed, since setup
fell; "Second pass" gives all four.
eco-hold-est-first, eco-hold-unbuffer and eco-hold-trial-estimates are trials of the hold ECO
of commit 3fdffb4 and its earlier states, stopped before routing (``ECO_HOLD_TRIAL``; the third
gives the session's estimate after legalization). eco-hold-estimates is that stage run to its
end, and eco-vt-hold the threshold swaps of commit 44b5c57 on its database, whose database the
final stage now streams; their WNS, TNS and hold are the stages' own extractions, and
"Second pass" gives all five.
eco-slew-trial-first, eco-slew-trial-clocks, eco-slew-trial-data and eco-slew-trial-leaves are
trials of the transition ECO of flow/eco_slew.tcl on the database of eco-vt-hold, stopped after
legalization (``ECO_SLEW_TRIAL``); their figures are the session's estimates. eco-slew is that
stage run to its end with the last trial's choice, and eco-slew-vt the threshold swaps of
flow/eco_slew_vt.tcl on its database, whose database the final stage streams; their WNS, TNS
and hold are the stages' own extractions, and "Second pass" gives all six. The overflow of their
incremental global routes was not read.

eco-clock-trial-direct, eco-clock-trial-nominal, eco-clock-trial and eco-clock-trial-hold are
trials of the clock reroute of flow/eco_clock.tcl on the database of eco-slew-vt, stopped after
the new guides (``ECO_CLOCK_TRIAL``); the first two were made with earlier states of the script,
which were not committed, the third with the script of commit 49b9ed7 and the fourth with the
script that adds hold buffers, committed with its record, both at 12 threads. Their figures are the session's
estimates, with the rerouted and new nets estimated from placement in a copy of the last
extraction; "Second pass" gives all four. eco-data-vt is the threshold-swap stage for data
transitions of flow/eco_data_vt.tcl on the database of eco-slew-vt, whose database the final
stage streams from commit 49b9ed7 on; its figures are the stage's own extraction, and it changes
no wire.

eco-clock-routed is the clock reroute run to its end, on the database of eco-data-vt, with the
script as committed with its record (port-register clock buffers and driver sizing added, 12
threads); its figures are the stage's own extraction after detailed routing. Two runs of the
same stage before it were stopped before routing: the first took the mean clock arrival over the
port registers only, the second flagged no port register at a 5 ps margin. Its database is not
streamed ("Second pass", "Clock nets routed again (routed run)"). eco-port is the stage of flow/eco_port.tcl
on the database of eco-data-vt (commit aadae42, 12 threads), whose database the final stage
streams from commit 9d9f04b on; its figures are the stage's own extraction after detailed
routing ("Second pass", "Port registers and a data driver (run eco-port)").

Third pass
----------

The third pass (runs/third-pass.rst) adds the clock tree's own figures. Skew is the spread of the
flip-flop leaves' mean arrivals at ``SS_eol`` (not yet the command's figure), clock transition
the tree pins over 50 ps at SS, and trunk layers the trunk nets whose global route is over 1.3
times their pins' tree (detours; wire layers are read after detailed routing). Figures before
global routing are on placement estimates, those at global routing on the global routes.

=============================  ===========  ========  ========  =======  ================  ===============  ==================
run                            stage        WNS (ps)  TNS (ps)  hold     leaf spread (ps)  clock slew > 50  trunk detours
=============================  ===========  ========  ========  =======  ================  ===============  ==================
place-third-pass               place        +2.7      0         not read not built         not built        not built
cts-third-pass                 cts          not read  not read  not read 452.3 to 512.8    53 (99.0 ps)     not routed
cts-repair-third-pass          cts_repair   +13.1     0         +13.0    not read          53 (99.0 ps)     not routed
grt-third-pass-detours         grt          stopped   stopped   stopped  not read          not read         40 (3.2x)
grt-third-pass-upper           grt          stopped   stopped   stopped  not read          not read         24 (3.8x)
grt-third-pass                 grt          +1.6      0         +14.5    431.5 to 592.5    46 nets > 40 ps  16 (4.9x), stop at 5x
place-third-pass-routability   place        +18.6     0         not read not built         not built        not built
cts-third-pass-routability     cts          not read  not read  not read 428.1 to 526.2    not read         not routed
grt-third-pass-routability     grt          stopped   stopped   stopped  not read          not read         19 (5.0x)
place-third-pass-density       place        -2.7      -2.7      not read not built         not built        not built
cts-third-pass-density         cts          not read  not read  not read 445.5 to 503.0    not read         not routed
cts-repair-third-pass-density  cts_repair   +13.2     0         +13.0    not read          not read         not routed
grt-third-pass-density         grt          +5.5      0         +14.9    430.9 to 501.8    56 nets > 40 ps  9 (3.4x), stop at 6x
drt-third-pass                 drt          -13.1     -39.6     +4.2     382.2 to 479.4    66 (71.3 ps)     55 nets on M3/M4
eco-third-pass                 eco          -3.1      -9.9      +6.3     not read          64 (70.2 ps)     not read
signoff-third-pass             final        -3.1      -9.9      +4.3     382.1 to 480.4    64 (70.2 ps)     60 nets on M3/M4
eco-rounds-third-pass (2)      eco          -1.2      -1.2      +5.6     not read          64 (tree pins)   not read
grt-fourth-centred             grt          +0.3      0         +14.0    445.3 to 510.7    21 nets > 40 ps  12 (5.2x), stop at 6x
grt-fourth-clones              grt          +5.5      0         +14.8    438.1 to 519.0    7 nets > 40 ps   4 (1.7x), stop at 6x
grt-fourth-pass                grt          +5.9      0         +14.7    438.3 to 523.7    9 nets > 40 ps   5 (1.7x), stop at 6x
drt-fourth-pass                drt          -10.6     -44.1     +3.7     405.3 to 474.4    1 (53.8 ps)      48 nets on M3/M4
eco-fourth-pass (1)            eco          -6.4      -7.1      +6.6     not read          1 (54.5 ps)      not read
eco-fourth-pass (2)            eco          +6.8      0         +5.6     not read          1 (54.5 ps)      not read
signoff-fourth-pass            final        +6.8      0         +5.6     405.2 to 474.5    1 (54.5 ps)      52 nets on M2-M4
grt-register-bound             grt          +5.1      0         +14.9    444.2 to 527.4    8 nets > 40 ps   5 (1.9x), stop at 6x
drt-register-bound             drt          -18.1     -53.6     +4.0     not read          2 (ECO check)    not read
eco-register-bound (1)         eco          -12.2     -23.6     +6.2     not read          2 (54.7 ps)      not read
eco-register-bound (2)         eco          +7.6      0         +6.0     not read          2 (54.7 ps)      not read
signoff-register-bound         final        +7.6      0         +6.0     407.8 to 475.1    2 (54.7 ps)      56 nets on M2-M4
grt-window-end                 grt          +5.9      0         +14.7    438.3 to 523.7    9 nets > 40 ps   5 (1.7x), stop at 6x
drt-window-end                 drt          stopped   stopped   stopped  not read          not read         not read
=============================  ===========  ========  ========  =======  ================  ===============  ==================

The clock slew of cts-third-pass and cts-repair-third-pass is ``make check-clocks-cts`` on the
repaired tree; that of grt-third-pass counts tree nets over 40 ps at a sink on the global
routes (FLW-0126), the stage's own margin. From drt-third-pass on, the figures are on routed
wires: timing is the ECO stage's check at ``SS_eol`` (setup) and its worst hold over ``SS_eol``
and ``FF_eol`` (for drt-third-pass and eco-third-pass) or the command's worst hold over all
corners (signoff-third-pass); the leaf spread is ``make check-clocks`` at ``SS_eol`` over
flip-flop and SRAM clock pins (the command reads 64.4 ps of skew on signoff-third-pass), and the
last column counts trunk nets with wire on M2 to M4 beyond 3 um of pin access. Row
eco-rounds-third-pass (2) is the ECO stage's own check after its second round (the stage was
stopped in its third, runs/third-pass.rst, section The ECO stage in rounds). The grt-fourth rows
are the fourth pass's tree trials on global routes (runs/fourth-pass.rst); on the tree stage's
database, run grt-fourth-pass reads 56.2 ps of spread with the SRAM pins (``make
check-clocks-cts``). Rows eco-fourth-pass (1) and (2) are the ECO stage's own check after
each of its two rounds on the fourth pass (runs/fourth-pass.rst, section The ECO stage); row
signoff-fourth-pass is the command's run on the database of its second round (SIGNOFF PASS), with
the spread, the clock slew and the trunk layers from ``make check-clocks``. The register-bound
rows are the clean rebuild on the register port's new bound (runs/register-bound.rst), with the
same figures read the same way; the trunk layer column of its sign-off row counts every trunk net
with wire below M5 beyond pin access, as ``make check-clocks`` lists them. Rows grt-window-end
and drt-window-end are a rebuild of the same flow for the gate-level runs of bench case
``window_end``. It was stopped in the second iteration of detailed routing
(run record "Window end on an odd beat").
