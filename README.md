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

Not signed off. The whole flow runs from the RTL to a routed, filled database, its GDS and the
hand-off views, and `signoff run signoff/dme.toml` has been run in full on it, both modes at all
six corners. The figures below come from the second pass (runs/second-pass.rst): the RTL of
commit 9408aae with the synthesis of commit fd0e687, placed and routed by the flow of commit
0171b6e, and signed off in run signoff-second-pass (runs/signoff.rst), whose verdict is
SIGNOFF OPEN (25 checks passed; open: routing, slack, clocks, electrical). Every miss is listed
in signoff/pending with its figure: hold (-39.9 ps at FF_eol, 81 endpoints, 74 of them the
loader's input registers, the worst a scan link), one output path to
`s_axis_tready` (-37.1 ps at SS_eol), clock transitions (234.2 ps against 50 on 77 clock pins)
and port skew (50.7 ps against 50), data transitions (600 pins over 80 ps at SS) and one router
marker at the notch. Against the first pass's sign-off (run signoff-eco), the RTL comparison,
the reset crossing, the scan port buffer and static drop (1.74% against 2.09% and 2.21%) now
pass; hold, clock transitions and data transitions are worse.

The ECO on the routed database swaps thresholds (setup). A second ECO stage for transitions and
hold (`make eco-hold`, flow/eco_hold.tcl) inserts buffers, with margins on the port paths for
the register that the port budgets count from, and routes only the changed nets.
Its run eco-hold-scan-nets (commit 7007e75, runs/second-pass.rst) routed through after every
net on a scan pin was routed afresh (the router had stopped on scan pins without access point
in three earlier runs). The sign-off command's slack, clocks, electrical and routing checks on
its database (run signoff-eco-hold, partial) find hold met at every corner in both modes (worst
+7.4 ps at FF_eol) and output setup met, but register setup misses by 55.4 ps at SS_eol on 21
endpoints, through the transition repair's new buffers, and 145 pins still exceed 80 ps at SS
(worst 415.5 ps). The final stage therefore still streams the threshold-swap ECO's database, and
the table's figures are those of run signoff-second-pass.

RTL freeze: the RTL was frozen at commit 9408aae. From then on CI adds coverage, and an RTL
change needs a reason from a report, a review or a failing test.

The design is flat, so there is no hierarchy to time across; the sign-off command's timing of
the routed block is the whole block's timing.

| target | limit | measured | source |
|---|---|---|---|
| function | every bench run passes on the RTL | 16 of 16 items, 12 runs; the bench also passes on the synthesized and final netlists (gatesim, 24 of 24) | run signoff-second-pass |
| coverage | 90% of lines and branches | 99.4% lines, 98.4% branches | run signoff-second-pass |
| mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 80.0%); survivors 25, 28, 93, 94, 101 (no output at P = 3) and 110 | run signoff-second-pass |
| throughput, 8 KB target | 3,000 cycles at 4 positions (4,000 at 3) | 2,753 cycles at 3 (2,064 scaled to 4) | bench `FIGURE target_cycles` |
| cells | about 50,000 (ceiling 100,000) | 65,598 synthesized, 97,222 placed cells (60,754 logic cells by the command's count) | run signoff-second-pass |
| setup, functional mode | 0 ps at every corner | -37.1 ps at SS_eol and -12.8 ps at SS on one output path (`s_axis_tready`); register paths +5.5 ps at SS_eol, +48.4 ps at SS; +123.2 ps at TT_eol, +185.1 ps at FF_eol | run signoff-second-pass |
| hold, functional mode | 0 ps at every corner | -39.9 ps at FF_eol (81 endpoints, -1,217 ps), -27.9 ps at FF, -29.8 ps at TT_eol, -14.7 ps at TT, -7.2 ps at SS_eol, +13.2 ps at SS | run signoff-second-pass |
| hold, scan shift | 0 ps | -39.9 ps at FF_eol (7 endpoints), the same scan link | run signoff-second-pass |
| clock skew | 80 ps | 158.9 ps (the command's figure); own check 174.2 ps at SS_eol including SRAM clock pins; port skew 50.7 ps against 50 | run signoff-second-pass, `make check-clocks` |
| clock transition | 50 ps | 234.2 ps at TT on 77 clock pins; own check finds 159 pins over 50 ps at SS, worst 235.4 ps | run signoff-second-pass, `make check-clocks` |
| clock layers | trunk on M5 to M7 | 99 trunk nets with wire on M4 and below beyond pin access, up to 65.1 um | `make check-clocks` |
| SLVT share | at most 25% | 1.4% (1,367 of 97,222 cells) | `make check-cells` |
| signal layers | M1 to M7 | routed on M2 to M7 | run signoff-second-pass |
| static drop per rail | 2% | 1.743% VDD, 1.741% VSS at 116.6 mW (TT, bench workload) | run signoff-second-pass |
| utilization over the L | 50% at the start | 57.2% over the L (cells, taps and macros) | `make check-cells` |
| DRC, LVS | no error beyond a stock block's | DRC no marker in the 258 rules judged (100,302 in rules that stock blocks break too); LVS no open or short over 98,820 nets; one router marker at the notch | run signoff-second-pass |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN | run signoff-second-pass |

The outline that 50% utilization over the L gives from the measured area (8,699 um2 of cells
with scan twins and 16,152 um2 of macros, 49,702 um2 of core) is a 323.244 x 215.460 um
bounding box without its 161.622 x 107.730 um north-east quarter: 69,646 um2 of bounding box
and 52,235 um2 of die.

Known weaknesses, each also in signoff/pending where the sign-off command reads it:

- The clock tree of the second pass still has leaf buffers up to 39 um from their flip-flops
  behind the reference crossbar's gate clones (234.2 ps of transition at every corner, which the
  wire sets), 99 trunk nets with wire on M2 to M4 beyond pin access, and a skew of 158.9 ps by
  the command's figure. The repeaters act only beyond 50 um, and the placement estimate counts
  every clock wire at M5's resistance; the global routes of the gate clones' nets and gated leaf
  nets cost up to 57 ps of hold against it at FF_eol.
- The port budgets count from the clock pin of one register near the mean clock arrival, and the
  flow's two-corner session and the sign-off command, one corner at a time on its own
  extraction, choose different registers: on the second pass the flow read the hold of
  `s_axis_tdata[55]` into `u_loader.in_beat[55]` 36.5 ps better at FF_eol and the setup of
  `s_axis_tready` 57 ps better at SS_eol than run signoff-second-pass. The hold ECO covers this
  with margins of 40 ps (hold, registers behind inputs) and 60 ps (setup, output paths), taken
  from these two paths, not from the command's choice of register.
- The transition and hold ECO (`make eco-hold`) routes only the changed nets, but the router's
  first iteration still walks every tile at the full routing's pace and memory (1:38 and 42 GB
  at 12 threads in run eco-hold-scan-nets). It stops on scan pins of untouched flip-flops
  without access point (DRT-1231) unless every net on a scan pin is routed afresh. Its
  transition repair runs on wire-load models for the new nets (EST-0027), so it cost 55 ps of
  setup at SS_eol and left the worst data transitions (415 ps on its extraction), and no setup
  repair follows it yet. Until that is fixed, hold and data transitions (600 pins over 80 ps at
  SS, worst 467 ps) stay as routed.
- The output path from the core reset synchronizer to `s_axis_tready` misses setup by 37.1 ps at
  SS_eol through twelve buffers across the die; the flow's session read it as met (see the port
  budgets above). The hold ECO puts its 14 cells on their SLVT twins, in a database that is not
  streamed.
- One router marker is left: an M4 line end of `net36697` 67 nm from the notch's obstruction,
  where the net turns round the notch's corner. The hold ECO routed the net afresh and the
  router left the same line end.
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
share and utilization, the scan shift simulation of the routed netlist through every chain and
the four-state run on it, each with a broken input that must fail, and the ECO stage's swap
check on a swap that changes a cell's outline. It takes several hours and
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
| `make eco-hold` | port margins, transition repair and hold buffers on the routed database, routing only the changed nets and the nets on scan pins (routed through in run eco-hold-scan-nets, not in the chain: it costs setup) | `build/flow/eco_hold/dme.odb` |
| `make final` | checks, GDS with the platform's layer map, bump feed points; `FINAL_FROM=drt` streams the routed database without the ECO, `FINAL_FROM=eco_hold` the hold ECO's | `build/flow/final/dme.odb`, `dme.gds` |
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
