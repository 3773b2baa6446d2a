Third pass
==========

The third pass starts again from the floorplan on the frozen RTL (commit 9408aae) and the same
synthesis. It fixes the outline at the frozen figures, places the pins inside the die as FIRM,
and replaces the clock tree of the second pass with a trunk to a hub at the elbow, a branch in
each region and the tree builder below each branch and gate (specification, section Clocks).
The stages run at 8 threads. Figures are at ``SS_eol`` for setup and ``FF_eol`` for hold.

Floorplan and placement (run place-third-pass)
----------------------------------------------

The floorplan takes the die as a constant, 323.244 by 215.460 um, and the floorplan check now
fails on any other size (case ``die_taller``) and on a pin that reaches outside the die (case
``pin_half_outside``); the 28 cases of ``tests/test_check_floorplan.py`` pass on the placed
database. The routing stage no longer moves pins.

========================================  ==================
Figure                                    place-third-pass
========================================  ==================
setup WNS / TNS, ideal clocks             +2.7 ps / 0
placed instances                          86,909
utilization over the L                    53.2%
========================================  ==================

Clock tree (runs cts-third-pass and cts-repair-third-pass)
----------------------------------------------------------

The tree stage was tried four times on the placed database before the stage was committed, and
the tree and its repair now run as two stages (``make cts``, ``make cts-repair``).

- With the trunk and three regions and the builder below each branch and gate, the gated
  flip-flops came a gate and a gated tree after the free ones, and the leaf balance needed 1,783
  BUFx2 cells for a target of 432 ps. Lifting each gate toward the free flip-flops' median
  took that to 1,582 and the target to 394 ps, but the free leaves of the north-west strip,
  fed 120 um from a branch in the corridor, stayed up to 140 ps late.
- Four regions (the north-west arm split at the last reference bank, its two branches above
  the nearest gaps of the bucket row) and smaller builder clusters (8 sinks within 18 um,
  buffers 20 um apart) brought the leaf means to 391.9 to 447.6 ps.
- The design review of the plan (DR-26 to DR-35) found that every measurement after a netlist
  edit had been made without clocks: ``sta::network_changed`` drops the SDC's clocks, derates and
  drivers. The stage now reads the clock part of the functional SDC again after each edit. It
  also found slews left by the stage (DR-27) and SRAM feeds costed at 25 ps a stage that
  landed up to 46.5 ps after the flip-flop median (DR-28). The committed stage ends with a slew
  pass over every tree net, takes SRAM feeds from their own region at 45 ps a stage and never
  later than the median, and leaves the SRAMs out of the leaf balance.

::

    [INFO FLW-0094] south_west branch at (72.4, 51.2) um for 2609 clock sinks
    [INFO FLW-0103] 150 clock gates lifted toward a free flip-flop median of 414.8 ps, 38 idle buffers removed
    [INFO FLW-0099] south_east median flip-flop clock arrival 432.6 ps after the branch delays
    [INFO FLW-0083] u_ref_bank\[0\].u_macro fed from clknet_2_3_0_clknet_branch_north_west_regs (303.7 ps) over 126.0 um with 2 repeaters
    [INFO FLW-0100] clock latency target 462.2 ps over 1299 leaf nets, earliest 327.5
    [INFO FLW-0101] clock latency pass 1: 1504 delay buffers
    [INFO FLW-0102] leaf means from 452.3 to 512.8 ps, target 462.2
    [INFO FLW-0128] tree slew pass 3: 20 tree nets over 40 ps
    [INFO FLW-0093] every clock net drives only sequential clock pins or only tree cells

After its repair (run cts-repair-third-pass) the tree stage's database reads setup +13.1 ps at
``SS_eol`` and hold +13.0 ps at ``FF_eol`` on placement estimates, with 97,861 instances and
3,649 tree cells. ``make check-clocks-cts`` on it fails: 53 tree pins over 50 ps at SS, worst
99.0 ps at ``clkbuf_sram_16_feed_1/A`` (an SRAM feed repeater), 13 at TT and FF.

Global routing (runs grt-third-pass-*)
--------------------------------------

The stage stops when a trunk clock net's global route is over 1.3 times the rectilinear
spanning tree of its pins plus 4 um. It stopped on every tree of this pass:

==========================================  =================  ===========================
Run                                         trunk nets > 1.3x  worst
==========================================  =================  ===========================
grt-third-pass-detours (M2-M7 held at 25%)  40                 3.2x, ``clknet_split_182``
grt-third-pass-upper (M5-M7 at 10%)         24                 3.8x, ``clknet_gate_clone_48``
grt-third-pass (tree with clocks measured)  16                 4.9x, ``clknet_gate_clone_74``
==========================================  =================  ===========================

All three routes ended without overflow, after 11 to 14 extra iterations. The detoured nets lie
below the notch at the hub (x 159 to 210 um, y 75 to 105 um), where the clock's horizontal runs
have only M6 and the signals fill it, and along SRAM feeds over the bucket row. The last run was
let through with the stop relaxed to 5 times (``GRT_DETOUR_RATIO=5.0``) to read the tree on
global routes:

::

    [WARNING FLW-0122] trunk clock net clknet_gate_clone_74: 161.3 um of global route for a 33.2 um tree of its pins
    [WARNING FLW-0126] tree net clknet_gate_clone_47 has 161.7 ps at a sink on global routes
    [INFO FLW-0124] 46 tree nets over 40 ps at a sink; leaf means 431.5 to 592.5 ps, 90th percentile 484.2 ps
    [INFO FLW-0093] every clock net drives only sequential clock pins or only tree cells

==========================================  ==================
Figure at global routing                    grt-third-pass
==========================================  ==================
setup WNS / TNS at ``SS_eol``               +1.6 ps / 0
hold WNS at ``FF_eol`` / ``SS_eol``         +14.5 ps / +24.5 ps
instances                                   99,743
tree nets over 40 ps at a sink              46, worst 161.7 ps
leaf means (flip-flops)                     431.5 to 592.5 ps
trunk nets over 1.3 times their pins' tree  16
==========================================  ==================

Timing is met, but the tree is not on its targets: the detours at the hub spread the leaves over
161 ps and leave gated nets at up to 162 ps of transition. Against the second pass at the same
stage (run grt-margin15: setup -16.1 ps, hold -49.8 ps), timing is better, and the insertion is
lower (flip-flop median 426 ps at ``SS_eol`` on placement estimates, against 465 ps). The tree
was therefore not routed in detail. The cause is the hub's congestion.

Spreading the hub (runs grt-third-pass-routability and grt-third-pass-density)
-------------------------------------------------------------------------------

Routability-driven placement (run place-third-pass-routability) inflated the cells of the
congested tiles by only 0.34% (``GPL-1012``). Placement slack rose to +18.6 ps, and the tree on
it needed 991 delay cells for a target of 438.1 ps (1,719 and 462.2 ps before), but global
routing again needed 16 extra iterations and left 19 trunk nets over 1.3 times their pins' tree,
one of them over five times (``clknet_gate_clone_44``, 206.3 um for 41.7 um), so the stage
stopped (run grt-third-pass-routability).

::

    [INFO GPL-1012] Total routability artificial inflation: 39.41 (+0.34%)
    [INFO FLW-0100] clock latency target 438.1 ps over 1303 leaf nets, earliest 327.9
    [INFO FLW-0101] clock latency pass 1: 913 delay buffers
    [WARNING FLW-0122] trunk clock net clknet_gate_clone_44: 206.3 um of global route for a 41.7 um tree of its pins
    [ERROR FLW-0123] 1 trunk clock nets take detours over 5.0 times the shortest tree of their pins

The next run lowers the placement's target density from 0.62 to 0.55 (run
grt-third-pass-density, flow of the head of main). Placement slack fell to -2.7 ps with ideal
clocks, but the hub spread: global routing needed 6 extra iterations, and 9 trunk nets, all
split clones of one net's sinks, remain over 1.3 times their pins' tree, the worst 3.4 times
(``clknet_split_167``, 82.7 um for 24.2 um). The stage was run with the stop relaxed to 6 times
to read the tree on the global routes.

.. image:: grt-third-pass.png

Cells of run grt-third-pass-density (blue), macros (red), pins (green) and the notch (grey), drawn
by flow/layout_image.py.

::

    [INFO GPL-1012] Total routability artificial inflation: 31.45 (+0.27%)
    [INFO FLW-0100] clock latency target 455.4 ps over 1288 leaf nets, earliest 315.8
    [INFO FLW-0102] leaf means from 445.5 to 503.0 ps, target 455.4
    [WARNING FLW-0122] trunk clock net clknet_split_167: 82.7 um of global route for a 24.2 um tree of its pins
    [WARNING FLW-0126] tree net clknet_split_16 has 83.9 ps at a sink on global routes
    [INFO FLW-0124] 56 tree nets over 40 ps at a sink; leaf means 430.9 to 501.8 ps, 90th percentile 476.3 ps

==========================================  ==============  ==================  ======================
Figure at global routing                    grt-third-pass  grt-third-pass-     grt-third-pass-density
                                                            routability
==========================================  ==============  ==================  ======================
placement slack, ideal clocks               +2.7 ps         +18.6 ps            -2.7 ps
delay cells of the leaf balance             1,719           991                 1,269
setup WNS / TNS at ``SS_eol``               +1.6 ps / 0     stopped             +5.5 ps / 0
hold WNS at ``FF_eol``                      +14.5 ps        stopped             +14.9 ps
extra iterations of global routing          11              16                  6
trunk nets over 1.3 times their pins' tree  16 (4.9x)       19 (5.0x)           9 (3.4x)
leaf means on the global routes             431.5 to 592.5  not read            430.9 to 501.8
tree nets over 40 ps at a sink              46 (161.7 ps)   not read            56 (83.9 ps)
instances                                   99,743          stopped             98,653
==========================================  ==============  ==================  ======================

The lower density halved the detours and the leaf spread on global routes (161 to 71 ps), and
timing stays met at global routing. The tree is still off its targets (60 ps of skew and 40 ps of
clock transition at SS): the split clones of the tree stage's slew repair still cross the hub,
and 56 tree nets exceed 40 ps at a sink. So none of the three trees was routed in detail, and
the third pass has no sign-off run. What is left is in runs/weaknesses.rst, section Third pass.
