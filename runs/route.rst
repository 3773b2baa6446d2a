Routing
=======

Run route-balanced: the flow of commit a2b887c on the global-route database grt-balanced
(frozen RTL of commit 9408aae), detailed routing at 12 threads.

Global routing had no overflow on any layer (M2 34.1%, M3 32.9%, M4 24.4%, M5 15.7%, M6 25.7%,
M7 1.7% of the derated resources, 947,382 um of wire). Its repairs ended at -54.9 ps setup at
``SS_eol`` (TNS -1,871.0 ps) and +8.1 ps hold at ``FF_eol``. The setup misses are the paths from
``m_axis_tready`` to the output register, on which the hold repair, run with setup violations
allowed, put hold buffers in front of the enable logic.

Detailed routing converged to three violations and stayed there::

    [INFO DRT-0199]   Number of violations = 34044.   (iteration 0 ... 7860, 6440, 592, 59, 29, 29)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0267] cpu time = 13:12:29, elapsed time = 01:13:05, memory = 29977.96 (MB), peak = 34758.88 (MB)

Two are M4 spacing between a wire of one net and the notch blockage at x = 161.6 um, and one is
M4 spacing between a ``u_ring_bank[0].rdata`` wire and the obstruction of ``u_ring_bank[1]``,
the stacked ring bank. The antenna check found nothing, as the kit has no antenna rules.

The stage then failed in fill (``[ERROR DPL-0050] No fillers found for SLVTN.``): the filler
list named only LVT fillers, and rows that hold SLVT cells take SLVT ones. The stage wrote its
database only at its end, so the routed database was lost with it.

Run route-fill
--------------

The flow of commit 310013b (the stage writes ``routed.odb`` before fill and names the SLVT
fillers) on the same global-route database. Detailed routing repeated the run above exactly,
as it should at a fixed thread count, and fill now passed::

    [INFO DRT-0199]   Number of violations = 34044.   (then 7860, 6440, 592, 59, 29, 29, 3, ... 3)
    [INFO DRT-0267] cpu time = 13:06:06, elapsed time = 01:13:05, memory = 28896.55 (MB), peak = 34788.47 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 615477 filler instances.
    drc_violations 3

The same three violations remain. The ring-bank one lies between the ``rd_out[0]`` pin of
``u_ring_bank[0]`` (y = 171.312 um) and the top edge of ``u_ring_bank[1]`` (y = 171.264 um),
which abuts it: a pin 48 nm from the abutting macro's obstruction, which no routing can move.
The floorplan stacks the two ring banks without a gap; a gap needs a new floorplan and the whole
flow again. The notch one is a line end of ``net44255`` 67 nm short of the notch obstruction.

Run eco-routed (failed)
-----------------------------

The ECO stage on the database of route-fill, with the flow of the commit that records this run.
Extracted timing of the routed database before the ECO, at ``SS_eol``: worst setup slack
-32.9 ps, TNS -545.1 ps over 88 endpoints, worst at ``u_out_fifo.m_axis_tdata[0]`` (the
``m_axis_tready`` paths; global routing had read -54.9 ps). The resizer's own lines::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -32.949 |     -108.7 |     -545.1 |     88 | u_out_fifo.m_axis_tdata\[0\]$_DFFE_PP_/D
    final |       0 |     121 |        0 |      0 |     5 |    +0.0% |    5.199 |        0.0 |        0.0 |      0 | u_encoder_core.u_compare.aln_match_bits\[25\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 121 instances: 19 up, 0 up match, 0 down, 102 VT
    [INFO RSZ-0046] Found 118 endpoints with hold violations.
    final |       0 |     109 |            0 |    +0.0% |   5.032 |   0.000 | u_ref_bank[3].u_macro/wd_in[125]
    [INFO RSZ-0032] Inserted 109 hold buffers.
    [INFO FLW-0130] 1086 nets to route again

These are the resizer's estimates on the changed nets, not extracted figures. Three earlier
attempts of the stage failed and were fixed in it: adding buffers for setup stopped with
RSZ-0074 and removing them crashed in the slew estimate, both on buffer trees built from routing
guides that no longer reach every pin after detailed routing, so setup repair now only sizes and
swaps; and a net signature that left out the pin shapes kept the wires of sized-up cells, so the
router stopped on a broken net (``checkConnectivity break, net s_axis_tdata[30]``). The detailed
routing of the 1,086 changed nets then stopped again after 25 minutes, in its first iteration,
with the same kind of error on 1,977 nets (``checkConnectivity break, net _015064_``, and so on,
then a crash), far more nets than the 121 resized cells and 109 new buffers touch. The cause is
not yet found; candidates are nets whose wires the incremental global routing or the placement
legalization touched without a change of pin shape. There is therefore no routed ECO database, no
final database, GDS, hand-off view or full sign-off run yet.

What was checked instead
------------------------

On the global-route database, setup repair followed by hold repair without giving setup back
reached +5.0 ps setup at ``SS_eol`` and +5.1 ps hold at ``FF_eol`` (from -63.7 ps and -50.8 ps).
The ECO stage repeats those two repairs on the routed database with extracted parasitics.
