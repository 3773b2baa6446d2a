Gebze-DME integration notes
===========================

Gebze-DME goes to chip integration as a flat, routed hard block in an L-shaped outline. The
chip places four copies beside its replication DMA, which sits in the notch that the L leaves
free. The block is not signed off. In run signoff-register-bound, on a clean build, the
sign-off command gave SIGNOFF PASS with 29 checks passed, but the project's own clock checks miss
(56 trunk clock nets with wire on M2 to M4, two tree pins up to 54.7 ps against 50 ps, the tree
stage's slew, and the global routing stage's trunk detour stop relaxed; README, section Status).

We take the outline, area, clock and port figures below from that run's routed database
(build/flow/final/dme.odb, streamed from the ECO stage of run eco-register-bound) and from the
sign-off command's reports of run signoff-register-bound.

Outline
-------

The die is a 323.244 x 215.460 um bounding box without its 161.622 x 107.730 um north-east
quarter, fixed at RTL freeze. The database holds the die and the core as polygons. The core is
the die shrunk by eight rows (2.16 um) on every edge, the notch edges included.

======  ====================  ====================
Corner  Die (um)              Core (um)
======  ====================  ====================
1       (0, 0)                (2.160, 2.160)
2       (0, 215.460)          (2.160, 213.300)
3       (161.622, 215.460)    (159.462, 213.300)
4       (161.622, 107.730)    (159.462, 105.570)
5       (323.244, 107.730)    (321.084, 105.570)
6       (323.244, 0)          (321.084, 2.160)
======  ====================  ====================

=============================  ==============
Area                           um2
=============================  ==============
Bounding box                   69,646.2
Die (the L)                    52,234.7
Core over the L                49,926.1
Macros (19 SRAMs)              16,151.5
Standard cells, without taps   11,751.9
=============================  ==============

Cells, taps and macros fill 55.9% of the core over the L (``make check-cells``). The 19 SRAMs are placed in R0 or MY
only, since their pins lie on their west edge on M4 in R0 (specification, section Macros, halos
and channels). The notch holds no cell, wire or shape of the block.

Pins
----

Every signal pin is a shape 0.240 um deep and 0.024 um wide that lies inside the die against
its edge. The pins are on M4 at the west edge (x = 0 to 0.240) and at the notch's inner
east-facing edge (x = 161.382 to 161.622), and on M5 at the south edge (y = 0 to 0.240). Each
interface is spread at a mean pitch of 0.5 um, and each pin is put on the nearest track of its
layer (0.048 um pitch, offset 0.012 um), so neighbours are 0.480 or 0.528 um apart. Bus bits
run upward (west and notch edges) or eastward (south edge) from bit 0. The span gives the pin
centres.

========================  ===  ======  =====  ====  ====================
Pins                      Dir  Edge    Layer  Bits  Span (um)
========================  ===  ======  =====  ====  ====================
``scan_out[7:0]``         out  west    M4     8     y 11.340 to 14.796
``scan_in[7:0]``          in   west    M4     8     y 15.324 to 18.828
``scan_en``               in   west    M4     1     y 19.308
``test_mode``             in   west    M4     1     y 19.836
``reg_rdata[31:0]``       out  west    M4     32    y 20.316 to 35.820
``reg_ack``               out  west    M4     1     y 36.300
``reg_wdata[31:0]``       in   west    M4     32    y 36.828 to 52.332
``reg_addr[7:0]``         in   west    M4     8     y 52.812 to 56.316
``reg_we``                in   west    M4     1     y 56.796
``reg_req``               in   west    M4     1     y 57.324
``reg_rst_n``             in   west    M4     1     y 57.804
``reg_clk``               in   west    M4     1     y 58.332
``core_rst_n``            in   west    M4     1     y 58.812
``core_clk``              in   west    M4     1     y 59.340
``s_axis_tdata[63:0]``    in   notch   M4     64    y 152.556 to 184.044
``s_axis_tkeep[7:0]``     in   notch   M4     8     y 184.572 to 188.028
``s_axis_tlast``          in   notch   M4     1     y 188.556
``s_axis_tready``         out  notch   M4     1     y 189.036
``s_axis_tuser``          in   notch   M4     1     y 189.564
``s_axis_tvalid``         in   notch   M4     1     y 190.044
``m_axis_tdata[63:0]``    out  south   M5     64    x 53.820 to 85.308
``m_axis_tkeep[7:0]``     out  south   M5     8     x 85.836 to 89.340
``m_axis_tlast``          out  south   M5     1     x 89.820
``m_axis_tready``         in   south   M5     1     x 90.300
``m_axis_tvalid``         out  south   M5     1     x 90.828
========================  ===  ======  =====  ====  ====================

That is 97 pins on the west edge, 76 on the notch edge and 75 on the south edge. The supply
pins are given under Power. ``reg_wdata[31:16]`` is read by nothing, because no register of the
map is wider than 16 bits, so the chip may tie it off.

Every input that is read meets one buffer inside the block, and every output leaves from a
BUFx2, so each pin carries one cell pin. The Liberty view gives the inputs that are read 0.67 to
6.19 fF (``m_axis_tready`` the largest), and 2.50 fF on ``core_clk`` and 2.49 fF on
``reg_clk``.

Timing at the ports
-------------------

The constraints are arranged by interface in constraints/ and read in order by the mode files
constraints/func.sdc and constraints/scan_shift.sdc. In the functional mode sign-off also
reads constraints/signoff/func_static.sdc, which holds ``test_mode`` at 0. The interface
specification, section Timing at the pins, gives the same budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 22 22

   * - Interface
     - Ports
     - Clock
     - Inputs
     - Outputs
   * - Input stream
     - ``s_axis_*``
     - ``core_clk``
     - 450 ps max, 0 ps min
     - 450 ps max, 0 ps min
   * - Output stream
     - ``m_axis_*``
     - ``core_clk``
     - 550 ps max, 0 ps min
     - 550 ps max, 0 ps min
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - none
     - bounded to 10 ns, hold cut
     - bounded to 40 ns, hold cut
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``
     - none
     - bounded to 10 ns, hold cut
     -
   * - Test controls, function
     - ``test_mode``, ``scan_en``
     - none
     - bounded to 40 ns, hold cut
     -
   * - Scan data, function
     - ``scan_in``, ``scan_out``
     - chain's clock
     - 0 ps, bounded to 40 ns
     - bounded to 40 ns, hold cut
   * - Scan data, shift
     - ``scan_in``, ``scan_out``
     - chain's clock
     - 3,000 ps max, 0 ps min
     - 3,000 ps max, 0 ps min

The stream and scan delays count from the clock pin of the register nearest the block's mean
clock arrival (``at_mean_arrival`` of the sign-off command's SDC helper). The block therefore
expects the registers on the other side of each interface to be clocked at that mean. In the
view SDC of run signoff-register-bound that register is
``u_encoder_core.u_ref_crossbar.g_bank[5].ext_word[19]`` for ``core_clk``, nearest the mean
arrival of 407.1 ps at SS_eol, and ``u_reg_front.ack`` for ``reg_clk``, nearest 88.1 ps. Both clocks carry 30 ps
of setup and 10 ps of hold uncertainty.

The register port's inputs are bounded to one ``reg_clk`` period, well inside the specification's
40 ns, because the front end captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the third
``reg_clk`` edge after ``reg_req`` reaches its synchronizer, at least 20 ns after it. A path of at
most 10 ns from each pin, setup included, leaves the data settled 10 ns before that capture
whatever ``reg_req``'s own path. The chip may therefore deliver ``reg_we``, ``reg_addr`` and
``reg_wdata`` at the pins up to 9.5 ns later than ``reg_req``; the 0.5 ns kept back covers the
synchronizer's sampling window and the skew of ``reg_clk`` between its registers. The outputs keep
40 ns, since the master samples ``reg_rdata`` at least 40 ns after ``reg_ack`` rises (interface
specification, section Register handshake).

constraints/boundary.sdc drives every input, the clock pins included, from a
``BUFx2_ASAP7_75t_L`` (``set_driving_cell``) and loads every output with 4 fF (``set_load``).
The sign-off configuration holds every port to the same driver and load.

The worst slack at the ports on the database of run signoff-register-bound, setup at SS_eol and
hold at its worst corner, read one mode and corner a session with the files that sign-off reads
and the hand-off SPEF (a script kept outside the repository, on the session of
flow/report_timing.tcl). The functional rows read all six corners; the shift rows SS_eol, FF and
FF_eol. In the shift mode the project's timer leaves the flip-flops behind clock gates untimed
(runs/timing-report.rst, section Shift mode against sign-off), so those rows can read more than
the command, which gives +6,583.8 ps of shift setup at SS_eol.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Setup, SS_eol
     - Hold
   * - ``s_axis_*`` inputs
     - +217.6 ps (``s_axis_tlast``)
     - +15.5 ps at FF_eol (``s_axis_tdata[27]``)
   * - ``s_axis_tready``
     - +51.6 ps
     - +91.0 ps at FF
   * - ``m_axis_tready``
     - +11.4 ps
     - +31.3 ps at FF_eol
   * - ``m_axis_*`` outputs
     - +80.1 ps (``m_axis_tvalid``)
     - +37.3 ps at FF (``m_axis_tkeep[7]``)
   * - Register port inputs
     - +9,885.2 ps against the 10 ns bound (``reg_addr[5]``)
     - cut
   * - Register port outputs
     - +39,785.5 ps (``reg_ack``)
     - cut
   * - Resets
     - recovery +9,957.5 ps (``core_rst_n``)
     - cut
   * - ``scan_in``, shift mode
     - +6,661.5 ps (``scan_in[1]``)
     - +19.1 ps at FF_eol (``scan_in[0]``)
   * - ``scan_out``, shift mode
     - +6,819.4 ps (``scan_out[0]``)
     - +56.1 ps at FF (``scan_out[0]``)

The thin margin is the setup of ``m_axis_tready`` into the output FIFO's counters (+11.4 ps at
SS_eol), the block's worst setup path at every corner but SS_eol, where the extension reader's
path is 3.8 ps worse. The output setup of ``s_axis_tready`` (+51.6 ps) and of ``m_axis_tvalid``
(+80.1 ps) start at the core reset synchronizer. The chip
must meet the budgets on its own side, since the block has little more to give on
``m_axis_tready``.

``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` leave their flip-flops through an AND with
their domain's synchronized reset, so they fall as their reset pin asserts. The Liberty view
carries these as combinational arcs from ``core_rst_n`` or ``reg_rst_n`` and from
``test_mode``.

Clocks
------

Both clocks enter on the west edge and each drives one BUFx24 beside its pin
(``clkbuf_port_core_clk``, ``clkbuf_port_reg_clk``), so the chip sees one cell pin on each
clock. ``core_clk`` runs at 1.0 GHz in function and ``reg_clk`` at 100 MHz, asynchronous to it.
In scan shift both run at 100 MHz from their pins.

The mean arrival at the register clock pins, the block's insertion delay, is the command's
figure of run signoff-register-bound. The last column is the port skew in the functional mode, the
worst offset of a ``core_clk`` port register from that mean (limit 50 ps, 0 of 186 port
registers over; ``u_out_fifo.m_axis_tdata[40]`` at SS and SS_eol, ``m_axis_tdata[45]`` at the
others). In scan shift the worst is 24.2 ps at SS_eol, the command's figure.

=========  ==============  ==============  ===================
Corner     ``core_clk``    ``reg_clk``     port skew
=========  ==============  ==============  ===================
SS         398.0 ps        86.2 ps         18.3 ps
SS_eol     407.1 ps        88.1 ps         18.8 ps
TT         302.4 ps        65.3 ps         13.4 ps
TT_eol     309.1 ps        66.7 ps         13.7 ps
FF         248.3 ps        53.5 ps         10.4 ps
FF_eol     253.6 ps        54.6 ps         10.7 ps
=========  ==============  ==============  ===================

The Liberty view states the insertion delay at SS_eol as clock tree paths. For a rising edge at
the pin it gives 331.7 ps at the earliest and 461.3 ps at the latest register of ``core_clk``,
and 67.5 ps and 85.2 ps for ``reg_clk``. Skew over the register clock pins is 50.9 ps by the
command's figure, and 67.3 ps with the SRAM clock pins (``make check-clocks`` at SS_eol), against
the 80 ps of the specification. Clock transitions at the 9,691 register clock pins are at most
24.2 ps at TT.

Resets
------

Both resets are active low and assert asynchronously at any time. Each must stay low for at
least 40 ns, which is four ``reg_clk`` periods or 40 ``core_clk`` periods. The specification,
section Resets, derives the figure: a gated group needs up to two edges of its clock during
reset (20 ns at the 10 ns clocks), and a ``reg_clk`` reset must refill the front end's
synchronizers of ``reg_req`` and of the completion, three ``reg_clk`` periods or 30 ns, which
is rounded up to four periods.

==============  ============  ===========  ============================================
Reset           Domain        Minimum low  Release
==============  ============  ===========  ============================================
``core_rst_n``  ``core_clk``  40 ns        two or three ``core_clk`` edges after the
                                           pin rises
``reg_rst_n``   ``reg_clk``   40 ns        two or three ``reg_clk`` edges after the pin
                                           rises
==============  ============  ===========  ============================================

The two resets may overlap in any way and end in either order, and no port accepts a transfer
while the logic behind it is in reset. After a ``reg_clk`` reset the master must hold
``reg_req`` low for at least 20 ns when ``reg_rst_n`` rises, or drop it and hold it low for
20 ns before its next request (interface specification, section Register accesses at a reset).
Each reset pin is bounded to 10 ns to its synchronizer and, under ``test_mode``, to every
flip-flop's synchronous reset.

Scan
----

The block has full scan in eight chains. Every flip-flop except the six of the three reset
synchronizers is a scan flip-flop, 9,685 in all, and each link runs from a flip-flop's QN to the
next one's SI, through buffers where placement or repair put them. Each chain runs from its
``scan_in`` to its ``scan_out`` on the routed database.

======  ============  ===============
Chain   Clock         Scan flip-flops
======  ============  ===============
0       ``reg_clk``   68
1       ``core_clk``  1,373
2 to 7  ``core_clk``  1,374 each
======  ============  ===============

Chain 0 holds the register port's front end and is the only chain on ``reg_clk``. In shift
``scan_en`` is 1, which also opens every clock gate, ``test_mode`` is 1, which makes each
synchronized reset follow its pin, and both clocks run at 100 MHz. A full load takes 1,374
shift cycles. In function ``test_mode`` and ``scan_en`` must be 0, and ``scan_out`` has no
meaning. The scan-shift simulation through all eight chains passed on the database of run
signoff-register-bound (``make scan-shift``, 9,685 scan flip-flops, all on chains).

The sign-off configuration lists the resets of the shift mode as held by the tester (its reason
for that crossing reads "the tester holds both resets during shift"), so the chip's test
controller must keep both reset pins steady while the chains shift.

Power
-----

The block's supply pins are its M9 straps, which run north to south, 1.6 um wide at a 5.4 um
pitch for each rail. The VSS straps lie 2.7 um west of the VDD straps.

====  ======  ===========================  ==========================================
Rail  Straps  Left edges (um)              Length
====  ======  ===========================  ==========================================
VDD   59      6.76 + 5.4k, to 319.96       29 over the west arm (y 2.151 to 213.560),
                                           30 over the south-east arm (y 2.151 to
                                           106.730)
VSS   59      4.06 + 5.4k, to 317.26       29 over the west arm (y 2.151 to 213.309),
                                           30 over the south-east arm (y 2.151 to
                                           106.730)
====  ======  ===========================  ==========================================

Below them, M8 straps run east to west at the same width and pitch, M7 straps at a 21.6 um
pitch, M5 and M6 straps at 5.4 um (M5 at 2.7 um over the macros), and M1 and M2 rails follow
the rows (flow/pdn.tcl).

The static drop is computed with the chip's bumps landing on the M9 straps on a 50 um pitch for
each rail, each bump a 16 um pad. VDD bumps sit at x = 25 + 50i and y = 25 + 50j um, and VSS
bumps half a pitch further east, at x = 50 + 50i. A bump is kept only where its whole pad lies
on the core, which gives 18 bumps a rail: 12 over the west arm and 6 over the south-east arm.
Each bump is given as points every 2 um along the centre line of every strap of its rail under
the pad. flow/power_sources.py writes these points from the routed M9 straps (450 points on 17
VDD straps, 486 points on 18 VSS straps), the sign-off configuration reads them as the
``[power]`` sources of signoff/dme.sources.toml, and sign-off requires the committed copy to
match the one that the final stage writes.

In run signoff-register-bound the static drop at TT, with ideal supplies at those points and the
bench's workload at 114.4 mW (86.5 mW of it in the SRAMs), was 1.363% on VDD (9.54 mV at
``clkbuf_sram_3``, (50.49, 105.03) um) and 1.487% on VSS (10.4 mV at ``u_bucket_bank[2]``,
(36.04, 84.34) um), against the 2% limit per rail, or 14 mV at 0.7 V. The SRAM power is only
what the kit's SRAM models and the sign-off configuration's estimates state (2.5, 1.5 and 1.0 mW
for each 256x128, 256x64 and 256x32), so the power and the drop are estimates.

The chip's drop up to the feed points adds to the block's. If the chip holds the same 2% limit
from its supply to every cell, the block uses 1.487% of it at worst, and the chip's grid and
bumps may drop at most 0.637% on VDD and 0.513% on VSS (4.5 mV and 3.6 mV) up to every feed
point of every copy. Four copies draw 457.7 mW on that workload at TT.

Layers and keep-outs
--------------------

Signals may use M1 to M7, and the block routes them on M2 to M7. M8 and M9 carry power only,
and the command's routing check found no net above M7. Wire by layer in run
signoff-register-bound:

=====  =========
Layer  Wire (um)
=====  =========
M2     166,387
M3     234,839
M4     163,606
M5     76,055
M6     139,861
M7     2,798
=====  =========

Router markers against the notch's obstruction are kept out by strips inside the die's edge in
the ECO stage (runs/fourth-pass.rst), so no wire or via of the block comes within the kit's
wide-metal spacing (72 nm on M4) of the notch.

The LEF abstract blocks the whole L on the metal layers M1 to M9, on Pad and on the device
layers, in two rectangles: (0, 0) to (323.244, 107.730) and (0, 107.730) to (161.622, 215.460).
No chip wire may therefore cross the block on any layer. The notch is free on every layer. In
the database it carries a placement blockage and an obstruction on every layer, so the block
has nothing there.

The abstract's SIZE is the bounding box, and the kit's technology LEF defines no OVERLAP layer,
so the abstract cannot state the L as its outline. A placer that checks macro overlaps by SIZE
takes the DMA in the notch for an overlap. The chip must set that check aside for the notch or
take the outline from the die polygon of the DEF or the database.

Views
-----

``make views`` (flow/views.tcl and flow/extract.tcl) writes the views from the final database.
Paths are under build/flow/.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - What it rests on
   * - Database, DEF
     - final/dme.odb, final/dme.def
     - The database of the ECO stage's second round in run eco-register-bound, SIGNOFF PASS in
       run signoff-register-bound (streamed with ``make final``).
   * - GDS
     - final/dme.gds
     - Streamed by flow/gds.py with the platform's layer map. The fakeram macros ship no layout
       and are empty cells. DRC judged 258 rules in 146 of the die's 726 windows, and LVS traced
       the metal to the cells' pins, since the kit has no LVS deck.
   * - LEF abstract
     - views/lef/dme.lef
     - Pins of the database, obstructions cut back to the two rectangles of the L on 20 layers,
       SIZE the bounding box.
   * - Liberty
     - views/liberty_SS_eol/dme_SS_eol.lib
     - SS_eol only, written by OpenROAD's model writer from the routed block and its SS
       extraction. The writer leaves the SDC's derates out, so each arc is timed again with and
       without them and moved by the difference. SRAM arcs come from the kit's typical-only
       SRAM models with the SS_eol derates (0.90 early, 1.15 late), so paths through the SRAMs
       are estimates. Outputs are modelled against load and anchored on the fresh arrival at no
       load. Clock pins are modelled without the driving cell. Inputs bounded by
       ``set_max_delay`` (register port, resets, test controls, scan inputs) keep the writer's
       own arcs, up to 588.33 ps from the flow's timing, so the chip must bound those pins from
       the SDC.
   * - Netlists
     - views/netlist/dme.v, dme_pg.v
     - dme.v leaves out the cells without Liberty (taps, fill, decaps). dme_pg.v keeps every cell
       with its supplies, for LVS.
   * - SPEF
     - views/spef_SS, spef_TT, spef_FF
     - OpenRCX with the kit's single rule set, so the three files hold the same parasitics
       under their corner's name (99,694 routed nets). The ``_eol`` corners use the same file
       as their fresh twin.
   * - SDC
     - views/sdc/dme_func.sdc, views/sdc/dme_scan_shift.sdc
     - One file per mode, exactly the files that sign-off reads for it (the functional mode
       with constraints/signoff/func_static.sdc, which holds ``test_mode``), each flattened
       with the grade constants. The port budgets count from an internal reference register
       near the mean clock arrival; the file names the register used at each corner. The views
       stage reads both back at all six corners and compares them with the sources.
   * - Bump feed points
     - final/dme.sources.toml
     - The routed M9 straps, as signoff/dme.sources.toml.

The grade script (flow/grade.py) is part of the hand-off. Its only input is the installed kit
under ``$FLOW_HOME/platforms/asap7``: it checks that the LVT and SLVT Liberty of every process
(SS, TT, FF) is there and that the technology LEF has the routing layers M1 to M9, and stops
otherwise. It writes ``grade.tcl`` and ``grade.json`` into the build folder and nothing else. On
top of the kit it applies only its own constants: the derates of each corner (below), 30 ps of
setup and 10 ps of hold uncertainty, the transition limits (80 ps on data, 50 ps on clocks),
the clock layers (M5 to M7), the signal and power layers, the SLVT cap (25%), the drop limit
(2%) and the macro powers for the drop. The kit's Liberty, LEF, extraction rules and decks are
never changed or copied, and the constraints read these constants.

Chip timing of the copies must apply the same grade: 5% OCV on cells and nets, 10% on the SRAMs, and at the ``_eol`` corners a late derate of
1.10 on cells and 1.15 on the SRAMs (specification, section Timing conditions). The Liberty view
covers setup at SS_eol only. Hold and the other corners need the netlist and the SPEF.

Four copies
-----------

The integrator must do the following for each of the four copies.

- Place the copy R0 or MY. Under MY the SRAMs turn to MY and R0, which the specification
  allows, the notch becomes the north-west quarter and the input stream faces west into it. MX
  and R180 would turn the SRAMs to MX and R180, which the specification's macro rule and the
  project's floorplan check exclude, so a copy with its notch on the south side is not covered
  by this hand-off.
- Put the pins on the chip's M4 and M5 tracks (0.048 um pitch, offset 0.012 um). The copy's
  y origin must be a multiple of 0.048 um, and its x origin a multiple of 0.048 um in R0 or a
  multiple plus 0.012 um in MY.
- Keep every chip wire off the L on every layer, and use the notch for the DMA.
- Balance the chip's ``core_clk`` tree so that the DMA's stream registers are clocked at the
  copy's mean insertion delay after its ``core_clk`` pin (520.3 ps at SS_eol, 335.4 ps at
  FF_eol, table above). The stream budgets assume exactly that. The hold of ``m_axis_tready``
  (+3.9 ps at SS_eol, with a 0 ps minimum input delay) leaves little room for a DMA clock that
  arrives before that mean. All four copies have the same insertion delay, since they are the
  same layout.
- Meet the stream budgets on the chip side, including the wire between the DMA and the copy's
  pins: 450 ps on the input stream and 550 ps on the output stream, with hold at 0 ps.
- Drive each input from no weaker than a BUFx2 and load each output with no more than 4 fF, or
  time the ports again with the chip's own drivers and loads.
- Feed ``reg_clk`` at 100 MHz from any source, with no relation to ``core_clk``. The register
  port's master needs no clock in common with the block, keeps the four-phase handshake and
  samples ``reg_rdata`` at least 40 ns after ``reg_ack`` rises.
- Hold each reset low for at least 40 ns.
- Hook up the eight chains of each copy, 32 in all, to the chip's scan controller. Chain 0 is on
  ``reg_clk`` and must not be joined to a ``core_clk`` chain without a lock-up element. Drive
  ``scan_en`` and ``test_mode`` to 0 in function.
- Land the bumps of both rails on the feed points of each copy, mirrored with the copy under
  MY, and keep the chip's drop up to those points within what the block leaves of the chip's
  limit (0.263% of the supply if that limit is 2%). Bumps elsewhere need the drop run again
  with the chip's bump map. The abstract also blocks Pad over the L, so the chip's bump
  connection to the M9 pins must be allowed through that obstruction.

Not run
-------

No chip-level placement, routing or timing of the four copies has been made. The LEF
abstract and the Liberty view read without error in OpenROAD, but no chip-level tool has placed
the abstract. The views stage compares every stream-port arc of the Liberty view with the
routed block's own timing at SS_eol and fails on a difference over 2% (0.98% worst on the
database of run signoff-register-bound); no flat chip timing has been run against it. The
Liberty view covers the functional mode at SS_eol only; scan shift is given by its SDC view.
