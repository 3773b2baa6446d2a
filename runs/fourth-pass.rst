Fourth pass
===========

The fourth pass rebuilds the clock tree on the third pass's placed database (the same floorplan,
scan stitching and placement at density 0.55 as run grt-third-pass-density; those stages are
unchanged and were not run again). It changes only the tree stage, at three causes read on the
third pass's tree stage database (``build/flow/cts/tree.odb`` of that pass). The stages run at
8 threads, detailed routing at 12. Setup is at ``SS_eol`` and hold at ``FF_eol``; the global
routing stage was run with its trunk detour stop at 6 times (``GRT_DETOUR_RATIO=6.0``), as in the
third pass.

Causes on the third pass's tree
-------------------------------

- **Leaf drivers away from their flip-flops.** The tree builder moves a buffer that its plan
  lays on a macro or on the notch's placement blockage to the obstruction's edge, even when the
  buffer's loads lie on the far side. The buffers below ``clkgate_clone_77`` stood at y 21.6 um,
  the lower edge of ``u_ref_bank[4]``'s column, for flip-flops at y 41 to 75 um; those below
  ``clkgate_clone_54`` at x 159.5 um, the west edge of the notch's blockage, for flip-flops at x
  182 to 213 um. Measured as the reach of a leaf driver to its farthest flip-flop beyond the reach
  from the centre of the flip-flops' box, 179 leaf drivers were over 10 um and 122 over 15 um,
  worst 46.4 um (``clkbuf_1_1_0_clknet_gate_clone_98``). The third pass's worst register clock
  transition (68.2 ps at TT, run signoff-third-pass) is behind one of them.
- **Gated trees across SRAM columns.** A clock gate's flip-flops were split into clones by span
  alone, so one clone could serve flip-flops on both sides of an SRAM. Its tree then crosses
  the macro, where horizontal runs have only M6 (shared with the straps), and a centred buffer
  there is legalized to the macro's edge.
- **Early SRAM clocks.** The SRAM feeds were chosen no later than the median flip-flop and then
  left out of the balance. The nearest trunk net could be far earlier: the reference bank SRAMs
  were clocked up to 100 ps before the latest flip-flop (98.3 ps of spread with the SRAM pins on
  the routed third pass, by ``make check-clocks``).

Changes to the tree stage
-------------------------

- Every movable tree buffer with more than one load goes to the centre of its loads' box, the
  deepest first, once after the tree builder and once before the leaf balance
  (``center_tree_buffers`` in flow/clock_tree.tcl). Repeaters, delay cells and SRAM buffers keep
  their places.
- The stage stops (FLW-0106) when a leaf driver reaches its farthest flip-flop more than 15 um
  beyond the reach from its flip-flops' box centre, and lists every driver in
  ``build/flow/cts/leaf_drivers.rpt``. On the third pass's tree the stop would fail 122 drivers.
  Its measurement is tested on a moved driver (``make test-checks``, case
  tests/cases/leaf_driver): on run grt-fourth-pass's repaired tree, the driver nearest its
  flip-flops' centre reads -1.2 um, and 38.5 um once moved 40 um east.
- Gate cloning splits a gate's flip-flops at any macro between them, whatever the group's size
  (flow/clock_gate_clone.tcl).
- After the leaf balance, each SRAM feed gets BUFx2 delay cells until its clock pin is within
  one step (22 ps) below the leaf target less 10 ps (``balance_sram_feeds`` in
  flow/clock_balance.tcl), so that the SRAMs still arrive before the flip-flops' target.

Trials of the tree stage
------------------------

Each trial ran the tree stage on the same placed database; the later ones ran the repair and
global routing stages too. The first two stopped at the new leaf-driver check.

- **A** (median placement): each buffer at the median of its loads and its driver, with the
  stop on the distance from the loads' median over 15 um. The stage stopped on 5 drivers, the
  worst a repeater with one flip-flop 29.7 um away; the median of a cluster in two groups also
  lay far from both. Leaf means after the balance 451.4 to 485.2 ps.
- **B** (box centre, stop at 10 um of excess reach): the stage stopped on 4 drivers, worst
  11.5 um (``clkbuf_3_3_0_clknet_gate_clone_94``, whose flip-flops lie on both sides of
  ``u_ref_bank[4]``: the box centre is on the macro, so the driver stands at its edge). The stop
  was then set at 15 um, above that case and far below the builder's moves.
- **C** (run grt-fourth-centred): the stop at 15 um passes (worst 11.5 um).
- **D** (run grt-fourth-clones): gate clones split at macros; 113 clones (108 in C), worst excess
  reach 5.9 um.
- **E** (run grt-fourth-pass): SRAM feeds balanced; 6 delay cells in front of SRAM feeds, SRAM
  clock pins at 437.8 to 486.2 ps against a leaf target of 468.0 ps.

The tree columns are ``make check-clocks-cts`` on the repaired tree stage database (placement
estimates, every corner and mode); the rest are the global routing stage's own figures.

============================================  ================  ===========  ===========  ============
Figure                                        third pass        C            D            E
============================================  ================  ===========  ===========  ============
leaf drivers over 15 um of excess reach       122 (46.4 um)     0 (11.5)     0 (5.9)      0 (5.9)
tree nets over 40 ps after the tree stage     26                5            3            3
tree pins over 50 ps at SS (worst)            53 (99.0 ps)      4 (85.9)     2 (70.8)     2 (70.8)
spread with SRAM pins at SS_eol               86.4 ps           93.6         112.9        **56.2**
setup at SS_eol on global routes              +5.5 ps           +0.3         +5.5         +5.9
hold at FF_eol on global routes               +14.9 ps          +14.0        +14.8        +14.7
tree nets over 40 ps on global routes         56                21           7            9
leaf means on global routes                   430.9 to 501.8    445.3 to     438.1 to     438.3 to
                                                                510.7        519.0        523.7
trunk nets over 1.3 times their pins' tree    9 (3.4 times)     12 (5.2)     4 (1.7)      5 (1.7)
leaf balance delay cells                      1,269             1,065        1,306        1,306 + 6
============================================  ================  ===========  ===========  ============

Run E is the first tree of the project on the stage targets for skew (56.2 ps with the SRAM
pins against the 60 ps aimed at) and nearly on those for transition: 2 tree pins over 50 ps at
SS, both on ``clkbuf_split_22``'s input, and 9 tree nets over 40 ps on the global routes. It
still misses the detour stop, by 5 trunk nets at 1.5 to 1.7 times (``clknet_split_59``, 159.0 um
of route for a 92.6 um tree, and ``clknet_split_60``, ``clknet_split_41``, ``clknet_split_25``
and ``g_slot[1].slot_clk``'s first net), all long split and gated trunk nets. Its latest leaves
come late on the global routes (leaf means up to 523.7 ps, against 500.8 ps on placement
estimates). No overflow is left on any layer.

Detailed routing of run E (run drt-fourth-pass)
-----------------------------------------------

``make route`` (12 threads, ``GRT_DETOUR_RATIO=6.0``) ran in 5,681 s with 783,427 um of wire and
963,224 vias (peak 36.0 GB). It left 2 router markers, both Metal Spacing on M4 against
obstructions at (161.6, 118.7) um on ``net48318``, beside the notch's corner; the ECO stage routes
the nets of the routing stage's markers again.

::

    [INFO DRT-0199]   Number of violations = 29719.
    [INFO DRT-0199]   Number of violations = 6057.
    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 15:47:49, elapsed time = 01:29:56, memory = 30705.40 (MB), peak = 36043.91 (MB)
    stage drt: done in 5681 s

The project's checks read the routed database by hand on one extraction (flow/extract.tcl; the kit
has one set of extraction rules, so every process reads it): the ECO stage's check before its
repair, one corner a session as the sign-off times it, and ``flow/check_clocks.tcl`` at every
corner and mode with the SRAM pins.

==========================================  =====================  =====================
Figure on routed wires                      drt-third-pass         drt-fourth-pass
==========================================  =====================  =====================
setup WNS / TNS at ``SS_eol``               -13.1 / -39.6 ps       -10.6 / -44.1 ps
hold WNS at ``SS_eol`` / ``FF_eol``         +4.2 / +4.4 ps         +3.7 / +4.5 ps
data pins over 80 ps, ``SS_eol``            208                    179
spread with SRAM pins at ``SS_eol``         97.2 ps                **69.0 ps**
tree pins over 50 ps at SS (worst)          66 (71.3 ps)           **1 (53.8 ps)**
tree pins over 50 ps at TT (worst)          28 (69.3 ps)           1 (51.0 ps)
trunk nets on M2 to M4 beyond pin access    55                     48 (worst 42.6 um)
router markers                              0                      2
==========================================  =====================  =====================

On routed wires the fourth pass's tree meets the skew limit with the SRAM pins (69.0 ps, from
``u_ref_bank[1]`` at 405.3 ps to ``g_bank[4].ext_word[29]`` at 474.4 ps at ``SS_eol``), and one
tree pin is over 50 ps: the input of the split buffer ``clkbuf_split_47`` (53.8 ps at SS, 51.0 ps
at TT). No register clock pin is over 50 ps at any corner. The trunk layer rule still fails on 48
nets, the worst ``clknet_split_2`` with 42.6 um on M4. Setup and the data transitions are for the
ECO stage (next section).

The ECO stage (run eco-fourth-pass)
-----------------------------------

``make eco`` (12 threads, ``GRT_DETOUR_RATIO=6.0``) on the routed database of run drt-fourth-pass
ended after two rounds with every limit met, in 9,101 s (``build/flow/eco/rounds.txt``: rounds
2, verdict done, reason every limit met).

Round 1 ran the ECO as it stood at the stage's start (merge commit 8b1fd7e). It put repeaters on 9
routed detours (FLW-0272; the worst at the input of ``place37133``, 125.4 ps, on a net routed
97.0 um for a 37.4 um half-perimeter), added 96 cells, resized 13, swapped 28 thresholds and
routed 290 nets again (4,408 s). Its detailed route left the routing stage's 2 markers on
``net48318`` as they were: a via whose M4 enclosure stands 67 nm from the notch's west edge, at the
end of a wire in the last M5 track beside it. The router takes the notch's obstruction as wide
metal, which the kit's spacing table keeps 72 nm from any M4 shape, and the net's global routing
guides left it no other track there.

While round 1 ran, the ECO gained keep-out strips for markers against the outline
(flow/outline_keepout.tcl, commit 98d2c86). Each marker of the round before that lies against an
edge of the die polygon gets obstructions on its layer and the routing layers above and below
it, 0.3 um deep inside the die and reaching 3 um beyond the marker each way along the edge, for
the detailed route only, and none over a pin. ``make test-outline-keepout`` (in ``make ci``)
checks the strips on an empty block of the L, the pin case (FLW-0275) and the stop on an
unparsed marker line (FLW-0274). Round 2 read the new script when it started and drew 3 strips
(M3 to M5, x 161.322 to 161.622 um, y 115.704 to 121.728 um). ``net48318`` now turns up to M5 at
x = 161.472 um, 115 nm from the edge and below the strips, and no marker is left.

The two rounds therefore did not run one script. The stage's stamp holds the key of its inputs
at its start, so make takes the stage as out of date, and a clean build runs it again with the
keep-outs in round 1 too. The final stage, the views, the sign-off run and the project's checks
below were made with the ECO stage held as built (``make -o eco``); this is listed in
signoff/pending as ``eco_limits``.

=======================================  ==================  ==================  ==================
Figure (the ECO check on routed wires)   before round 1      after round 1       after round 2
=======================================  ==================  ==================  ==================
setup WNS / TNS at ``SS_eol``            -10.6 / -44.1 ps    -6.4 / -7.1 ps      **+6.8** / 0 ps
setup WNS at ``FF_eol``                  +174.7 ps           +174.1 ps           +174.4 ps
hold WNS at ``SS_eol`` / ``FF_eol``      +3.7 / +4.5 ps      +10.1 / +6.6 ps     +9.2 / +5.6 ps
data pins over 80 ps at ``SS_eol``       179                 1 (83.4 ps)         **0**
router markers                           2                   2                   **0**
tree pins over 50 ps (listed only)       1 (53.8 ps)         1 (54.5 ps)         1 (54.5 ps)
cells added / resized / swapped          \                   96 / 13 / 28        4 / 2 / 45
nets routed again                        \                   290                 107
seconds                                  \                   4,408               4,066
=======================================  ==================  ==================  ==================

The data pin that round 1 left is the input of one of its own repeaters
(``eco_detour_956589/A``, 83.4 ps): the first half of that detour was still long, and round 2's
repair took it under 80 ps. The repair estimated +10.4 ps after round 1 and +10.3 ps after round
2 at ``SS_eol``. Routed, round 1 came out 16.8 ps below its estimate, on the extension reader's
path from ``returned[35]`` to ``compared[12]``, whose launch clock comes through the south-east
branch 68 ps after the capture clock through the south-west branch; round 2 came out 3.5 ps
below. The one tree pin over 50 ps is the input of ``clkbuf_split_47``, as on the routing stage's
database; the ECO does not edit the tree, and lists it (FLW-0269).

Sign-off of the fourth pass (run signoff-fourth-pass)
-----------------------------------------------------

``make -o eco final views`` streamed the database that the ECO stage saved (final 234 s, views
about 15 minutes), and the sign-off command ran on it in full,
``signoff run signoff/dme.toml --record -j 8 --out build/signoff/full``, on the flow of commit
7a765cf with signoff/pending cut to the project's own rows. Both modes, all six corners:

::

    PASS  electrical   25 of 25 items passed, 1034 s
    PASS  slack        84 of 84 items passed, 1038 s
    PASS  clocks       24 of 24 items passed, 1265 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  routing      6 of 6 items passed, 1737 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. image:: layout.png

The routed layout of run signoff-fourth-pass (M1 to M7 and the SRAM outlines), drawn by
flow/render_layout.py (``make layout-picture``).

WNS at each corner (ps; TNS is 0 everywhere). Scan-shift hold equals the functional hold at
every corner:

======  ===========  =======  ==================
corner  setup, func  hold     setup, scan_shift
======  ===========  =======  ==================
SS      +36.3        +26.3    +6,679.2
SS_eol  +6.8         +9.2     +6,652.9
TT      +135.8       +18.0    +6,765.5
TT_eol  +113.9       +5.8     +6,745.8
FF      +190.8       +13.2    +6,813.9
FF_eol  +174.4       +5.6     +6,799.3
======  ===========  =======  ==================

The worst setup path at every corner is now an input budget path (``m_axis_tready`` into the
output FIFO's counters); at ``SS_eol`` it has 6.8 ps.

=========================================  =======================  =======================
Figure                                     signoff-third-pass       signoff-fourth-pass
=========================================  =======================  =======================
verdict                                    OPEN (26 passed)         **PASS (29 passed)**
setup WNS at ``SS_eol``                    -3.1 ps (TNS -9.9)       +6.8 ps
hold WNS (worst corner)                    +4.3 ps (TT_eol)         +5.6 ps (FF_eol)
skew, the command                          64.4 ps                  52.8 ps
skew with SRAM pins, make check-clocks     98.3 ps                  69.3 ps
register clock pins at TT (command)        68.2 ps, 21 over 50      26.5 ps, none over 50
tree pins over 50 ps at SS (check-clocks)  64 (70.2 ps)             1 (54.5 ps)
data pins over 80 ps at SS                 4 (101.9 ps)             0 (worst 72.0 ps)
trunk nets below M5 (check-clocks)         60                       52 (430.3 um)
port skew                                  16.2 ps                  24.2 ps
DRC markers in the judged rules            0                        0
LVS opens and shorts                       0 and 0 over 92,212      0 and 0 over 91,753 nets
static drop VDD / VSS                      1.354% / 1.607%          1.366% / 1.487%
power at TT on the workload                114.5 mW                 114.4 mW
logic cells (the command)                  60,754                   60,754
wire                                       not read                 783,392 um, 965,159 vias
=========================================  =======================  =======================

The sign-off command passes on this database. The block is still not signed off as the project
defines it, for three of its own checks and one way of building (signoff/pending):

- ``clock_layers``: 52 trunk clock nets have wire on M2 to M4 beyond 3 um of pin access, 430.3 um
  in all (of 13,855 um of ``core_clk`` trunk wire), up to 42.6 um on ``clknet_split_2``. Their
  horizontal runs are on M4 already in the global routes: in the database of run grt-fourth-pass,
  45 trunk nets have M2 to M4 guides longer than one routing tile (``clknet_split_2`` 45.0 um,
  ``clknet_split_33`` 37.6 um, the gate net of ``g_bank[2]``'s window 35.9 um), and the detailed
  router follows its guides. Section Global routes of the trunk nets below gives what three trials
  found of the cause.
- ``clock_slew_ss``: one tree pin, the input of ``clkbuf_split_47``, reads 54.5 ps at SS (51.7 at
  TT, 51.2 at FF); no register clock pin is over 50 ps.
- ``clock_detours``: the pass was routed with the trunk detour stop at 6 times; 5 trunk nets are
  over 1.3 times on its global routes (worst 1.7 times).
- ``eco_limits``: the ECO stage's two rounds ran two versions of its script, so this database
  is not what a clean build of the head makes (previous section).

Project checks of the fourth pass
---------------------------------

``make -k -o eco check-derates check-clocks report-timing check-cells report-detours scan-shift
scan-shift-broken four-state-gate four-state-gate-unreset eco-check-broken report-clock-wires
report-clock-wires-cases views-sdc-changed views-liberty-perturbed layout-picture`` on the same
database. Two checks fail, on the clock items of signoff/pending; every other passes, and every
bad-input case fails as it must:

- pass: derates (stage up to date); timing at every corner fresh and aged in both modes
  (runs/timing-report.rst); cells, 90,155 with an SLVT share of 1.1% and 55.9% utilization over
  the L; detours, 21,090 signal nets over 10 um with a median of 1.03 times their half-perimeter
  and 13 over 2.5 times (worst ``u_ref_bank[4].rdata[87]``, 3.05); the scan shift simulation
  through all eight chains (9,685 scan flip-flops) and its broken chain (``BENCH FAIL scan chain
  3``); the four-state gate-level run and its unreset case (``reg_ack x``); the ECO check's
  broken database (FLW-0260, 0262 to 0269); the clock wire cases; the SDC view with a moved
  budget (FLW-0307) and the Liberty view with longer arcs (FLW-0313).
- fail: ``make check-clocks``: one tree pin over 50 ps at every corner and mode (``clkbuf_split_47/A``,
  54.5 ps at SS) and 52 trunk nets with wire on M2 to M4 beyond 3 um of pin access; the spread
  with the SRAM pins passes at 69.3 ps (``u_ref_bank[1]`` at 405.2 ps to
  ``u_compare.aln_match_bits[7]`` at 474.5 ps, at ``SS_eol``). ``make report-clock-wires``: 242
  trunk nets with wire below M5 beyond 1 um of pin access, no mixed net and no other tree fault.

Global routes of the trunk nets
-------------------------------

Three trials of the global route alone, by a script kept outside the repository, on the tree
stage's database (``build/flow/cts_repair/dme.odb``) with the global routing stage's layers,
adjustments and constraints, counted the trunk nets (those whose loads are only buffer,
inverter and clock gate inputs) with M2 to M4 guides longer than one routing tile:

=======================================================  ========================================
Trial                                                    trunk nets with M2 to M4 guides
=======================================================  ========================================
the stage's settings, first global route only            26 (``clknet_split_2`` 44.5 um)
the same with M6 given its whole capacity (adjustment 0)  19 (``clknet_split_2`` 44.5 um)
the clock nets alone (every signal net set special)      25 (``clknet_split_2`` 44.5 um)
the stage's database after its repairs (grt-fourth-pass)  45 (``clknet_split_2`` 45.0 um)
=======================================================  ========================================

M6 carries 22% of its capacity over the die in the first trial, and giving it all of its
capacity moved only 7 nets, none of the worst. With only the 3,002 clock nets routed, and so no
congestion at all, 25 trunk nets still took M2 to M4 guides, ``clknet_split_2`` the same 44.5
um: the cause is the layer range that the router gives these nets, not a want of room. The trunk nets with M2 to M4 guides are of two
kinds:

- Nets that drive a clock gate's ``CLK`` pin (``clknet_split_9``, ``clknet_split_41``,
  ``clknet_split_42``, ``clknet_split_61``). OpenROAD's global router applies the clock layers
  only to clock nets that reach no register clock pin, and it takes the gate's ``CLK`` for one,
  since the ICG holds a latch. The project's check counts those nets as trunk. So the layer rule
  and the router disagree on every net that feeds a gate.
- Nets that drive only buffers (``clknet_split_2``, ``clknet_split_33``, ``clknet_split_59`` and
  leaf-level branch nets of the south-west region), which the router should hold to M5 to M7.
  Why it does not is not settled. ``clknet_split_2``'s 21.7 um M4 guide lies in the tile row
  from y = 115.14 to 115.71 um, which holds no M6 power strap (the nearest, VSS, starts at
  115.93 um), so M6 was not blocked under it.

The repairs of the global routing stage route changed nets again incrementally, and the count rose
from 26 to 45 over them. The global routing stage has no stop on trunk wire below M5 on its
guides. The project's clock wire report reads guides where a net has no wire, and ``make
report-clock-wires-grt`` (commit fb2e163) now runs it on the global routing stage's
database among the project's checks. On run grt-fourth-pass it fails on 32 trunk nets with guides
below M5 beyond 1 um of pin access (436.6 um on M4, 34.2 on M3, 12.5 on M2), the worst
``clknet_split_2`` with 44.5 um, the same nets that fail after detailed routing.
