Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input. The runs were made while the
flow was being written, on the RTL of that time.

Derates at every corner
-----------------------

``make check-derates`` reads the derates as applied by OpenSTA in both modes at all six corners.
On a copy of the constraints in which the end-of-life corners took the fresh corners' entry, it
failed with exit code 1 and twelve lines such as::

    func       SS_eol   cell_late     1.0500   1.1000 FAIL
    func       SS_eol   sram_late     1.1000   1.1500 FAIL

On the committed constraints all 72 values pass (cells 1.10 and SRAMs 1.15 late at the ``_eol``
corners, 1.05 and 1.10 at the fresh ones, 0.95 and 0.90 early).

Since the register port bound (runs/register-bound.rst), ``make signoff`` runs two such bad
inputs every time in ``make check-derates-bad``: a grade constant with the aged SRAM late derate
at 1.10, which fails on 2 rows, and a corner SDC without the SRAM derates, which fails on 24.

Register inputs against their bound
-----------------------------------

``make report-timing`` fails on a register input bounded to more than one ``reg_clk`` period.
With tests/cases/register_bound/loose.sdc read after the mode's files, which bounds
``reg_wdata[3]`` to 40 ns, it failed with exit code 1 on the tree stage's database, with this
line alone (the test accepts any setup and hold slack, so that no other line fails)::

    FAIL register inputs: func SS_eol reg_wdata[3] is bounded to 40000.0 ps, over one reg_clk period (10000.0 ps)

The case runs in ``make test-checks``.

Floorplan and scan targets
--------------------------

``make check-floorplan`` holds the placed database to the L-shaped outline, the utilization over
the L, the macros' names, orientation, regions, keep-outs and edge distance, the pin edges and
layers, the routing layer range and the eight scan chains. Its test builds 22 bad databases from
the placed one (a macro in the notch, a macro turned R90, a macro 5 um from the south edge, an
``s_axis`` pin on the south edge, a pin on M8, a chain ending on a synchronizer's first stage,
one plain flip-flop left out of the chains, and others) and requires each to fail with its own
line. On the placed database of run place-p3-routing-layers the check passes and the test reports
26 passed. Before the flow set its routing layers, the check failed on that database with::

    FAIL routing: no max routing layer setting in the flow scripts or the database

The L-shaped die
----------------

The die and core are the L itself: rows and the power grid follow the polygon. Global placement
and the router work on the bounding box, so the notch also carries a hard placement blockage and
an obstruction on every routing layer.

The flow's own stops
--------------------

The flow stops on a warning while an SDC is read (a copy naming ``reg_status`` stopped with
FLW-2), on an unconstrained endpoint (a copy without the register port's output bound stopped
with FLW-3), on a wrong macro count, orientation or edge distance, on ``check_placement``, and on
``check_power_grid`` (it caught unconnected macro straps in an early grid).

Clock, timing and cell checks
-----------------------------

``tests/test_checks.py`` runs the three scripts of ``make check-clocks``, ``make report-timing``
and ``make check-cells`` on the clock tree database with limits lowered or inputs broken, and
passes only when each fails. The clock layer check was given three copies of the database in
which one trunk net was drawn by hand (``tests/cases/clock_wires/make_wires.py``)::

    FAIL layers: trunk net clknet_... has 20.0 um below M5 beyond pin access (M3 20.0)

The same net on M8 failed too, and on M5 with 2 um stubs on M2 and M3 at its pins it passed,
the stubs being counted as pin access (3 um from a pin of the net). A clock slew limit of 5 ps,
a skew limit of 1 ps, a slack floor of 100 ns and an SLVT share of 0% each failed, as did a
missing database or SPEF file.

Scan shift and the gate-level four-state run
--------------------------------------------

``make scan-shift-broken`` moves the scan input of chain 3's middle flip-flop onto the net that
feeds chain 5's middle flip-flop (``tests/cases/scan_broken/break_chain.py``) and requires the
shift simulation to fail. On the placed netlist the chain trace reported "chain 3 starts at
scan_in[5]" and 686 flip-flops on no chain, and the bench printed::

    BENCH FAIL scan chain 3: ... 62 of 129 bits wrong

``make four-state-gate-unreset`` feeds the flip-flop nearest ``reg_ack`` from its own output
(``tests/cases/four_state_unreset/drop_reset.py``), and the gate-level four-state run then
failed with ``reg_ack x``.

GDS streaming
-------------

``flow/gds.py`` reads the written GDS back and compares its via cuts with the database, layer by
layer. On a scratch database with ten extra signal vias streamed with the technology file's own
relative LEF paths, KLayout dropped the vias with warnings only (V1 3,048,468 in the database,
3,048,463 in the GDS) and the script failed. With absolute LEF paths, as the stage uses, it
passed.

ECO swaps
---------

``make eco-apply-broken`` writes a swap list whose one entry turns a BUFx2 of the routed
database into a wider BUFx4 (``tests/cases/eco_swap_outline/outline_swap.tcl``) and requires the
ECO stage's swap script to refuse it and write no database. On the routed database of run
route-fill it stopped with::

    [ERROR FLW-0135] 1 swapped cells changed outline or pins, first place38239

The stop on nets left without wires (``FLW-0140``) has no broken case yet: a swap made through
the database keeps every wire, so the case would need a script of its own that removes one.

The same stop also fired on a real input: on the second pass's routed database the resizer's
vt_swap sequence sized two cells up (``NAND2x1`` to ``NAND2x2``, ``BUFx6f`` to ``BUFx12f``), and
the swap script stopped with::

    [ERROR FLW-0135] 2 swapped cells changed outline or pins, first _094608_

The ECO stage now keeps only changes between the L and SL twins of a cell and lists the others
in its report (run eco-second-pass, runs/second-pass.rst).

Hold ECO
--------

The hold ECO stage (flow/eco_hold.tcl) stops on a missing violation report of the routing stage
(``FLW-0153``), on a net of that report that the database lacks (``FLW-0154``), on antenna
violations (``FLW-0152``) and, in its retry on a pin without access point, on a router error of
another kind, a pin that it cannot find or a net without wires (``FLW-0156`` to ``FLW-0158``).
None of these has been seen to fail on a bad input yet. The retry itself ran in run
eco-hold-margins (runs/second-pass.rst, section "Hold ECO with port margins").

Threshold swaps on the hold ECO's database
------------------------------------------

``make eco-vt-broken`` writes the same swap list as ``make eco-apply-broken`` (a BUFx2 of the
hold ECO's routed database turned into a wider BUFx4) and gives it to flow/eco_vt_apply.tcl,
which must stop without writing a database. On the database of run eco-hold-estimates, with the
target of the commit that records this, it stopped with::

    [ERROR FLW-0174] 1 swapped cells changed outline or pins, first place42198

Its stop on nets left without wires (``FLW-0175``), like the ECO stage's, has no broken case
yet.

Detours
-------

``make report-detours`` (flow/report_detours.tcl) stops on a database with no routed signal or
clock net. Given the global-route database, it stopped with::

    [ERROR FLW-0180] no routed signal or clock net over 10 um in build/flow/grt/dme.odb

Its stop on nets over 10 um without wire in an otherwise routed database (``FLW-0181``) has no
broken case yet.
