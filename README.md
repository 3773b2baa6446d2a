# Gebze-DME

Gebze-DME is the parallel delta-match encoder of a storage replication accelerator. It loads a
reference of up to 32 KB into eight 256x128 SRAM banks, indexes every eighth byte position in a
two-way bucket table of eight 256x32 banks, and encodes targets of up to 8 KB, queued in a 4 KB ring
of two 256x64 banks, as VCDIFF-style ADD, COPY and RUN instructions that leave through a 256x64
bypass FIFO. Each cycle it hashes `POSITIONS` target positions (3 in this build), looks them up
through bank-conflict arbiters and crossbars, compares 16 reference bytes per candidate, extends
full matches across cycles and picks non-overlapping copies with a lazy selector. The block is
closed flat on ASAP7 at 1.0 GHz for a ten-year long-life grade, in an L-shaped outline with
19 SRAM macros.

![Final layout: macros, cell area and pins, drawn by flow/layout_image.py](runs/final.png)

The specification, the interface specification (ports, formats, registers, errors and resets)
and the review table are in doc/. Run records and the table of runs are in runs/.

## Status

Not signed off: one check stays open. The whole flow runs from the RTL to a routed, filled
database, its GDS and the hand-off views, and `signoff run signoff/dme.toml` has been run in full
on it, both modes at all six corners. The figures below come from run signoff-eco-port
(runs/signoff.rst): the RTL of commit 9408aae with the synthesis of commit fd0e687, placed and
routed by the second pass (runs/second-pass.rst), repaired on the routed database by the hold
ECO of commit 3fdffb4, the threshold swaps of commit 44b5c57, the transition ECO and its
threshold swaps of commit d3cd00d, the threshold swaps for data transitions of commit 49b9ed7
and the port ECO of commit aadae42, and streamed by the flow of commit 9d9f04b. Setup and hold
are met at every corner in both modes (worst setup +4.7 ps at SS_eol, worst hold +3.9 ps at
SS_eol), port skew passes (30.0 ps against 50), the clock transitions at the register clock
pins pass (44.0 ps at TT), the router left no marker, and DRC, LVS, drop, crossings and the RTL
comparison pass. The one miss, listed in signoff/pending with its figure, is transitions:
18 pins over 80 ps at SS, worst 147.4 ps, all on clock tree nets above the leaves. That run's
verdict was SIGNOFF FAIL only because signoff/pending still held the port-skew row, which had
nothing left to fail; with the row removed, run signoff-eco-port-open on the same database gave
SIGNOFF OPEN (28 passed; open: electrical) with the same figures.

The routed database is repaired in seven ECO stages, each on the one before: threshold swaps on
the routing stage's database (`make eco`), transition, setup and hold repair with only the
changed nets routed again (`make eco-hold`, flow/eco_hold.tcl), threshold swaps on its database
(`make eco-vt`), repeaters along the routed wire of each data net and clock leaf net over its
transition limit (`make eco-slew`, flow/eco_slew.tcl), threshold swaps on that database for
the hold of the registers behind its clock repeaters and for setup (`make eco-slew-vt`),
threshold swaps on the drivers of data pins over the transition limit (`make eco-data-vt`), and
clock buffers for the port registers clocked too early with a stronger driver for the last data
pin over the limit (`make eco-port`, flow/eco_port.tcl), which the final stage streams. The
worst transitions came from detours: nets that the router led round the notch's corner and the
SRAMs at three to five times their pins' half-perimeter (`make report-detours`), which a repair
that plans on Steiner trees does not see. Against run signoff-eco-data-vt, the previous full
run, port skew went from 51.2 to 30.0 ps, the pins over the data limit at SS from 19 to 18, the
worst hold from +2.8 ps at FF_eol to +3.9 ps at SS_eol, and output setup to `s_axis_tready`
from +39.4 to +20.0 ps at SS_eol; the project's clock check counts 152 clock pins over 50 ps at
SS, against 74, since the port ECO's BUFx2 buffers drive up to 12 flip-flops each.

The clock nets above the leaves keep their detours, which the global router of the routing
stage already drew. A seventh stage, `make eco-clock` (flow/eco_clock.tcl), routes the 37 worst
of them again on direct guides, puts chains of delay buffers at their drivers for the delay that
the detours gave, since the tree's balance had come to rest on it, and hold buffers in front of
the endpoints that the chains' rounding leaves near a hold miss. Routed to its end (run
eco-clock-routed), it left three clock-tree pins over the transition limit on its own
extraction and setup at -10.0 ps at SS_eol, as its estimate had said, but hold at -92.0 ps at
FF_eol on 122 inputs of `u_ref_bank[4]`: the incremental global route led that bank's clock feed
`clknet_sram_13_0` over 287.9 um where it had run 94.6 um, while the stage had estimated it from
placement and added a delay buffer to it. It is not in the streamed chain (runs/second-pass.rst,
"Clock nets routed again (routed run)").

RTL freeze: the RTL was frozen at commit 9408aae. From then on CI adds coverage, and an RTL
change needs a reason from a report, a review or a failing test.

The design is flat, so there is no hierarchy to time across; the sign-off command's timing of
the routed block is the whole block's timing.

| target | limit | measured | source |
|---|---|---|---|
| function | every bench run passes on the RTL | 16 of 16 items, 12 runs; the bench also passes on the synthesized and final netlists (gatesim, 24 of 24) | run signoff-eco-port |
| coverage | 90% of lines and branches | 99.4% lines, 98.4% branches | run signoff-eco-port |
| mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 80.0%); survivors 25, 28, 93, 94, 101 (no output at P = 3) and 110 | run signoff-eco-port |
| throughput, 8 KB target | 3,000 cycles at 4 positions (4,000 at 3) | 2,753 cycles at 3 (2,064 scaled to 4) | bench `FIGURE target_cycles` |
| cells | about 50,000 (ceiling 100,000) | 65,598 synthesized, 98,114 placed cells (60,754 logic cells by the command's count) | run signoff-eco-port, `make check-cells` |
| setup, functional mode | 0 ps at every corner | met: +4.7 ps at SS_eol, +50.7 ps at SS, +146.6 ps at TT_eol, +168.1 ps at TT, +193.7 ps at FF_eol, +210.6 ps at FF; output setup +20.0 ps at SS_eol | run signoff-eco-port |
| hold, functional mode | 0 ps at every corner | met: +3.9 ps at SS_eol, +26.9 ps at SS, +7.0 ps at TT_eol, +12.4 ps at TT, +5.3 ps at FF_eol, +5.9 ps at FF | run signoff-eco-port |
| hold, scan shift | 0 ps | met: +5.3 ps at FF_eol; setup +6,608 ps or more | run signoff-eco-port |
| clock skew | 80 ps | 221.1 ps (the command's figure; 157.6 ps before the transition ECO, run signoff-eco-vt); own check 243.2 ps at SS_eol including SRAM clock pins; port skew met, 30.0 ps against 50 at SS_eol (51.2 ps in run signoff-eco-data-vt) | run signoff-eco-port, `make check-clocks` |
| clock transition | 50 ps | met at the register clock pins: 44.0 ps at TT, 0 of 9,691 pins over (the command); own check, which also reads the tree's buffer and gate pins at every corner, finds 152 pins over 50 ps at SS (74 before the port ECO; 72 of the new ones behind its BUFx2 buffers, up to 64.6 ps) and 42 at TT, worst 147.4 ps | run signoff-eco-port, `make check-clocks` |
| data transition | 80 ps | 18 pins over at SS, worst 147.4 ps, all on clock tree nets above the leaves (19 before the port ECO, 27 before the threshold swaps for data transitions, 121 and 429.1 ps before the transition ECO) | run signoff-eco-port |
| clock layers | trunk on M5 to M7 | 125 trunk nets with wire on M4 and below beyond pin access, up to 65.1 um (ten of them between the transition ECO's clock repeaters, three leaf nets that also feed a port clock buffer) | `make check-clocks` on the database of run signoff-eco-port |
| SLVT share | at most 25% | 1.5% (1,497 of 98,114 cells) | `make check-cells` on the database of run signoff-eco-port |
| signal layers | M1 to M7 | routed on M2 to M7 | run signoff-eco-port |
| static drop per rail | 2% | 1.737% VDD, 1.736% VSS at 116.7 mW (TT, bench workload) | run signoff-eco-port |
| utilization over the L | 50% at the start | 57.4% over the L (cells, taps and macros) | `make check-cells` on the database of run signoff-eco-port |
| DRC, LVS | no error beyond a stock block's | DRC no marker in the 258 rules judged (101,138 in rules that stock blocks break too); LVS no open or short over 99,712 nets; no router marker | run signoff-eco-port |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (open: electrical) | run signoff-eco-port-open |

The outline that 50% utilization over the L gives from the measured area (8,699 um2 of cells
with scan twins and 16,152 um2 of macros, 49,702 um2 of core) is a 323.244 x 215.460 um
bounding box without its 161.622 x 107.730 um north-east quarter: 69,646 um2 of bounding box
and 52,235 um2 of die.

Known weaknesses, each also in signoff/pending where the sign-off command reads it:

- The clock tree of the second pass has nets that route at three to five times their pins'
  half-perimeter round the notch's corner and the SRAMs. The transition ECO (`make eco-slew`)
  put repeaters on the 14 leaf nets among them, which brought the register clock pins under
  50 ps, but it clocks the registers at the end of the longest detours later than their wires
  did: the command's skew rose from 157.6 to 221.4 ps, and `g_bank[7].ext_word[115]` and
  `ext_word[22]` missed hold until the threshold swaps of `make eco-slew-vt` clocked them earlier
  (+8.3 ps at SS_eol and +2.8 ps at FF_eol in run signoff-eco-data-vt; the port ECO took the
  second to +5.3 ps). The tree's nets
  above the leaves (trunk, split, delay, repeat and SRAM feeds, two gate clones) keep their
  detours and 18 transitions over 80 ps at SS, up to 147.4 ps, and 125 trunk nets have wire on M2
  to M4 beyond pin access. Repeaters there moved whole branches (run eco-slew-trial-clocks: setup
  -41.6 ps, hold -16.4 ps estimated), so the cure is in placement and the tree.
- Those detours were already in the routing stage's global route, which led the clock nets,
  held to M5 to M7, round the signal traffic over the SRAMs in its overflow passes. The clock
  reroute of `make eco-clock` routes the 37 worst of them again on direct guides, but the detours
  had become part of the tree's balance: without them about 7,000 of the 9,793 clock pins came
  45 to 128 ps earlier (run eco-clock-trial-direct). Its delay buffers give that back to within
  -13.8 to +12.7 ps a net, in whole buffers of 17.6 to 27.8 ps (run eco-clock-trial). Routed
  (run eco-clock-routed), its setup matched the estimate (-10.0 against -11.0 ps at SS_eol), but
  one net's new guide was three times its old route (`clknet_sram_13_0`, 293.6 um of guide for
  94.6 um of wire before) and its SRAM missed hold by 92.0 ps at FF_eol: the stage times the
  rerouted nets on placement estimates and has no stop for a guide longer than the old route.
  Its stops (FLW-0207 to FLW-0236, FLW-0244 to FLW-0249) have not been seen to fail on a bad
  input.
- Data transitions: the last data pin over 80 ps at SS, `wire56553/A` at 80.3 ps, sat behind a
  driver that already had the SLVT master; the port ECO (`make eco-port`) gives such a driver the
  next drive strength and routes its nets again. The stage `make eco-data-vt` reads hold after
  each swap in a session whose SDC reference register for the port budgets may itself be
  swapped (it then read setup -1,349.7 ps), so its hold guard is sound for register paths only;
  its stops (FLW-0237 to FLW-0243) have not been seen to fail on a bad input, and
  flow/eco_data_vt_apply.tcl is a third copy of the threshold-swap stages' apply session.
- The port ECO's clock buffers are BUFx2, one for each leaf net's group of early port
  registers (up to 12 flip-flops): 72 of the 107 clock pins behind them read over 50 ps at SS
  (up to 64.6 ps), so the project's clock check at SS went from 74 to 152 pins over the limit;
  at TT, where the command reads clock-pin transitions, they stay under it (44.0 ps worst). A
  stronger buffer or smaller groups would keep them under 50 ps at SS; that needs another routed
  run of the stage. They also clock those registers later against the same input budget, which
  took the worst hold of the block to +3.9 ps at SS_eol on the input from `m_axis_tready`, and
  output setup to `s_axis_tready` from +39.4 to +20.0 ps.
- The port ECO (flow/eco_port.tcl) reads the port registers' clock arrivals on the routed wires
  with the late derates of SS_eol, about 9% above the sign-off command's reading (mean 567.7
  against 519.8 ps), so its 40 ps threshold flagged 107 registers of the output FIFO, more than
  the command's figure needs, and clocks them all one BUFx2 later. Its procedures and sections
  are copies of the clock reroute's (flow/eco_clock.tcl), kept apart so that neither stage's
  result is made again, and its own stops (FLW-0256 to FLW-0258, and the copied FLW-0217 to
  FLW-0249) have not been seen to fail on a bad input. Like the other routing ECOs it routes the
  10,558 nets on scan pins again (1:23 of detailed routing at 12 threads).
- The port budgets count from the clock pin of one register near the mean clock arrival, and the
  flow's two-corner session and the sign-off command, one corner at a time on its own
  extraction, choose different registers: on the second pass the flow read the hold of
  `s_axis_tdata[55]` into `u_loader.in_beat[55]` 36.5 ps better at FF_eol and the setup of
  `s_axis_tready` 57 ps better at SS_eol than run signoff-second-pass. The hold ECO covers this
  with margins of 40 ps (hold, registers behind inputs) and 60 ps (setup, output paths), taken
  from these two paths, not from the command's choice of register. The margins are wider than
  the need on some paths: the input paths from `m_axis_tready` that the flow's sessions read at
  -3.3 ps pass in run signoff-eco-slew, where the worst setup at SS_eol is a register path
  (+5.4 ps).
- The transition, setup and hold ECO (`make eco-hold`) routes only the changed nets, but the
  router still walks every tile at the full routing's pace and memory (1:18 and 42 GB at 12
  threads in run eco-hold-estimates). It stops on scan pins of untouched flip-flops without
  access point (DRT-1231) unless every net on a scan pin is routed afresh, so 10,471 scan nets
  are routed again in every run. Its session times the changed nets on placement estimates, which
  read setup 9.8 ps better at SS_eol than the routed result; the threshold-swap stage after it
  (`make eco-vt`) closed that gap. Its setup repair runs without buffer removal, which stopped
  the incremental global router (GRT-0703).
- The threshold-swap stage on the hold ECO's database (flow/eco_vt_apply.tcl) stops on a swap
  that changes a cell's outline (FLW-0174, seen to fail in `make eco-vt-broken`); its stop on
  swaps that leave nets without wires (FLW-0175), like the ECO stage's, has not been seen to
  fail on a bad input. The
  swap list keeps threshold twins only, so the 10 pin swaps that the repair also found are left
  out.
- In the scan_shift mode the project's timing report reads hold better than the command at
  TT_eol, SS_eol and FF_eol (+33.2 against +8.3 ps at SS_eol, run signoff-eco-slew). The
  command's worst shift-mode hold ends on a D pin, the same path as in the functional mode,
  while the project's report holds `scan_en` at 1 and its worst paths end on scan inputs; this
  reading comes from the two reports' endpoints, not from a path-by-path comparison.
- The transition ECO (flow/eco_slew.tcl) stops on a violating pin or net that it cannot find,
  on a net without wire and on a pin that its wire does not reach (FLW-0188 to FLW-0195); none of
  these stops has been seen to fail on a bad input, nor have the stops of the swap stage after it
  (flow/eco_slew_vt_apply.tcl, FLW-0203 to FLW-0206), which repeat those of `make eco-vt-broken`. Its log line FLW-0192 counts the clock leaf
  nets among the data nets. Its routing procedures (flow/eco_route.tcl) repeat the hold ECO's
  inline steps, and flow/eco_slew_vt_apply.tcl repeats flow/eco_vt_apply.tcl, so that the
  earlier stages' results, which later stages build on, are not made again; they are to be
  merged at the next run from those stages. Its detailed routing walks every tile like the hold
  ECO's (1:28:34 and 42 GB at 12 threads in run eco-slew) and reroutes the 10,565 nets on scan
  pins.
- Detailed routing of the second pass took 2:06 at 12 threads and 37 GB, against 1:13 for the
  first pass, most of it in the first four iterations.
- The ECO stage's stop on a swap that leaves nets without wires has not yet been seen to fail on
  a bad input, and neither has the Liberty view's stop on a load table that falls with load. The
  wire loss that this stop guards against was first caught by the final stage's check for
  unrouted nets (227 nets), before the swaps moved to a session of their own. The stage's stop
  on a swap that changes a cell's outline fails on the broken case of `make eco-apply-broken`.
- Synthesis of the frozen RTL before commit fd0e687 widened two register arrays of the register
  file into 128-bit words, so the RTL comparison paired registers by the wrong names. Commit
  fd0e687 maps register arrays to flip-flops before the memory passes; the comparison passes in
  run signoff-second-pass.
- The cell count is 31% over the planned 50,000 at synthesis, and about 100,000 instances after
  clock tree and repair (DR-19).
- At `POSITIONS` 3 the selector's hold path cannot act (DR-18). Mutant 110 (`u_regfile.performed`
  inverted) raises the completion in the cycle the read data loads; it removes a crossing margin
  that no pin-level test can see.
- A ring read and a loader write that meet in one ring bank are settled by a ready signal that
  crosses from the encoder core to the loader in one cycle (DR-16).
- The instruction encoder leaves streams dense with short instructions at 5.0 to 5.5 bytes a
  cycle, not 8.
- The reference banks' read-data registers are not held beside their banks by a region, so their
  gated clock groups spread over the die.
- The floorplan centres each pin on the die edge; the global routing stage moves all 248 pins
  inside the die.
- The fakeram macros ship no layout, so the GDS holds them as empty cells, and DRC and LVS take
  them as their LEF pins.

## Tests

The test command, which CI runs:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, mutants and coverage checks,
the flow through placement, the early sign-off run on the placed database, and the check of the
placed design against the floorplan and scan targets.

`make signoff` rebuilds everything from the checkout to the routed database, the GDS and the
hand-off views, runs `signoff run signoff/dme.toml` in full, and then the project's own checks:
the derate check, clock slew, skew and layers, timing at every corner fresh and aged, the SLVT
share and utilization, the routed length of each net against its pins' half-perimeter
(`make report-detours`), the scan shift simulation of the routed netlist through every chain and
the four-state run on it, each with a broken input that must fail, and both threshold-swap
stages' check on a swap that changes a cell's outline. It takes several hours and
runs outside CI; use `make -k signoff` to see every miss in one run.

## Tools

The project needs the installed `signoff` command (the sign-off of this block; only SIGNOFF PASS
is signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with
its Python module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Flow and hand-off

| target | stage | writes |
|---|---|---|
| `make synth` | Yosys synthesis with the grade constants | `build/flow/synth/dme.v` |
| `make floorplan`, `scan`, `pdn` | L-shaped die, macros, pins, taps; scan flip-flops; power grid | `build/flow/pdn/dme.odb` |
| `make place` | timing-driven placement, scan chains by location, repair | `build/flow/place/dme.odb` |
| `make cts` | gate clones, clock trees, slew split, repeaters on long clock wires, SRAM clock feeds, latency balancing, chains in leaf order, repair | `build/flow/cts/dme.odb` |
| `make grt` | pins inside the die, global routing and repair | `build/flow/grt/dme.odb` |
| `make route` | detailed routing, antenna check, fill | `build/flow/drt/dme.odb` |
| `make eco` | setup repair by threshold swaps on the routed database, keeping every wire | `build/flow/eco/dme.odb` |
| `make eco-hold` | port margins, transition, setup and hold repair on the routed database (changed nets timed on placement estimates), routing only the changed nets and the nets on scan pins | `build/flow/eco_hold/dme.odb` |
| `make eco-vt` | setup repair by threshold swaps on the hold ECO's routed database, keeping every wire | `build/flow/eco_vt/dme.odb` |
| `make eco-slew` | repeaters along the routed wire of each data net and clock leaf net over its transition limit, routing only the changed nets and the nets on scan pins | `build/flow/eco_slew/dme.odb` |
| `make eco-slew-vt` | threshold swaps on the transition ECO's database: its clock repeaters ahead of registers near a hold miss, then setup; keeps every wire | `build/flow/eco_slew_vt/dme.odb` |
| `make eco-data-vt` | threshold swaps on the drivers of data pins over the transition limit; keeps every wire; the database that the final stage streams | `build/flow/eco_data_vt/dme.odb` |
| `make eco-clock` | clock nets above the leaves that the routing stage led round routed again on new guides, with delay buffers at their drivers for the delay that the detours gave; not in the streamed chain (hold -92.0 ps at FF_eol in run eco-clock-routed) | `build/flow/eco_clock/dme.odb` |
| `make eco-port` | clock buffers for the port registers clocked too early and a stronger driver for a data pin over the transition limit behind an SLVT driver, with hold buffers; routes only the changed nets and the nets on scan pins | `build/flow/eco_port/dme.odb` |
| `make final` | checks, GDS with the platform's layer map, bump feed points; `FINAL_FROM=eco_slew_vt`, `eco_clock`, `eco_slew`, `eco_vt`, `eco_hold`, `eco` or `drt` streams another stage's database | `build/flow/final/dme.odb`, `dme.gds` |
| `make views` | LEF abstract of the L, Liberty at aged SS, netlists, SPEF per process, SDC | `build/flow/views/` |

The Liberty model is derived at `SS_eol`, because OpenROAD's model writer leaves the SDC's
derates out; the stage re-times every arc with and without them and moves the tables by the
difference. Output load tables keep the writer's change with load and are anchored on the
fresh arrival at no load, because on long routed output wires the writer's first entry came out
up to 4.5 ps below it.

Sign-off's functional mode reads constraints/signoff/func_static.sdc after the mode's SDC: it
holds `test_mode` at 0, which the flow leaves free so that its repairs cover the scan paths.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `dme` |
| tb/ | top-level bench, four-state reset bench, scan shift bench, project models of the SRAM macros |
| model/ | Python reference model, decoder and generator of the bench's cases |
| tests/ | model tests, floorplan and check tests, cases in tests/cases/ |
| constraints/ | SDC by clock and interface, and the mode files |
| flow/ | grade script, one Tcl script per stage, checks |
| signoff/ | sign-off configuration, generated bump feed points, the locked limits, open items |
| doc/ | specification, interface specification, review table |
| runs/ | table of runs and run records |
