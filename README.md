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
six corners (run signoff-eco, runs/signoff.rst). Its verdict is SIGNOFF OPEN: every miss is
listed in signoff/pending with its figure. The misses are hold on the SRAM write data and on
the scan inputs, clock and data transitions, static drop just over 2%, two router spacings, the
RTL comparison (a naming effect of synthesis) and one crossing item. Figures come from the RTL of
commit 9408aae and the flow of commit c0eacf9, except where the table names another source.
Commit fd0e687 changes synthesis so that the RTL comparison passes (65,598 cells).

A second pass on that synthesis (flow of commits c01d1fb and d0d7bdf, runs/second-pass.rst)
answers most of the misses in the flow: a gap between the stacked ring banks, M8 and M9 straps at
twice the density (1.51% and 1.47% of drop when the grid is rebuilt on the signed-off database),
clock gates cloned among their flip-flops, repeaters on long clock wires, a corrected latency
balancing, scan chains that start behind their port buffers, and scan ports timed against their
own chain's clock. Placement gave +25.7 ps setup with ideal clocks, the tree +1.3 ps setup at
SS_eol and -24.5 ps hold at FF_eol with placement estimates, and global routing no overflow,
-16.1 ps setup and -49.8 ps hold, on two scan links (run grt-margin15). Its detailed routing ran
slower than the first pass's (first iteration 26 minutes against 15) and was stopped in its
second iteration, so the pass has no routed database and no sign-off figure yet.

RTL freeze: the RTL was frozen at commit 9408aae. From then on CI adds coverage, and an RTL
change needs a reason from a report, a review or a failing test.

The design is flat, so there is no hierarchy to time across; the sign-off command's timing of
the routed block is the whole block's timing.

| target | limit | measured | source |
|---|---|---|---|
| function | every bench run passes on the RTL | 16 of 16 items, 12 runs; the bench also passes on the synthesized and final netlists (gatesim, 24 of 24) | run signoff-eco |
| coverage | 90% of lines and branches | 99.4% lines, 98.4% branches | run signoff-eco |
| mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 80.0%); survivors 25, 28, 93, 94, 101 (no output at P = 3) and 110 | run signoff-eco |
| throughput, 8 KB target | 3,000 cycles at 4 positions (4,000 at 3) | 2,753 cycles at 3 (2,064 scaled to 4) | bench `FIGURE target_cycles` |
| cells | about 50,000 (ceiling 100,000) | 65,458 synthesized, 92,571 placed cells (100,900 instances with taps and clock buffers) | run signoff-eco |
| setup, functional mode | 0 ps at every corner | +6.0 ps at SS_eol, +40.3 ps at SS, +119.8 ps at TT_eol, +175.6 ps at FF_eol, no failing endpoint | run signoff-eco |
| hold, functional mode | 0 ps at every corner | -7.3 ps at FF_eol (49 endpoints on SRAM write data), +0.6 ps at FF, +7.5 ps at TT_eol, +20.5 ps at SS_eol | run signoff-eco |
| hold, scan shift | 0 ps | -39.0 ps at SS_eol on 2 scan-in paths, 51 endpoints at FF_eol | run signoff-eco |
| clock skew | 80 ps | 101.9 ps over the clock pins (the command's figure); own check 134.1 ps at SS_eol including SRAM clock pins | run signoff-eco, `make check-clocks` |
| clock transition | 50 ps | 130.6 ps at TT on 26 clock pins; own check finds 139 pins over 50 ps at SS, worst 283.9 ps | run signoff-eco, `make check-clocks` |
| clock layers | trunk on M5 to M7 | trunk nets with up to 58.4 um on M4 and below beyond pin access | `make check-clocks` |
| SLVT share | at most 25% | 1.3% (1,166 of 92,571 cells) | `make check-cells` |
| signal layers | M1 to M7 | routed on M2 to M7 | run signoff-eco |
| static drop per rail | 2% | 2.09% VDD, 2.21% VSS at 113.4 mW (TT, bench workload) | run signoff-eco |
| utilization over the L | 50% at the start | 56.4% over the L (cells, taps and macros) | `make check-cells` |
| DRC, LVS | no error beyond a stock block's | DRC clean beyond the rules that stock blocks break too, in the 146 of 726 windows that the deck drew; LVS clean (no open or short over 94,169 nets); the router left 3 violations, 2 of which the command reads | run signoff-eco |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN | run signoff-eco |

The outline that 50% utilization over the L gives from the measured area (8,699 um2 of cells
with scan twins and 16,152 um2 of macros, 49,702 um2 of core) is a 323.244 x 215.460 um
bounding box without its 161.622 x 107.730 um north-east quarter: 69,646 um2 of bounding box
and 52,235 um2 of die.

Known weaknesses, each also in signoff/pending where the sign-off command reads it:

- In the signed-off layout the clock trees behind the reference crossbar's window and
  extension gates and the loader's ring clock have split and leaf buffers up to 100 um from
  their gates or sinks: transitions up to 284 ps at SS, the widest skew, and trunk wires on M4.
  The second pass clones each gate until its flip-flops fit a 40 um box and repeats every clock
  wire longer than 50 um; it is not yet routed.
- With the second pass's tree, global-route wires move hold at FF_eol from -24.5 ps (placement
  estimates) to -81.9 ps: a gate clone drives 37.8 fF over 42 um to the root of its subtree, and
  the placement estimate counts every clock wire at M5's resistance. Hold repair on the
  global-route estimates then met 2,568 endpoints at a 15 ps margin and had not finished its
  first pass after 80 minutes.
- The ECO on the routed database can only swap thresholds. Routing only the changed nets failed
  on the routing stage's saved guides, which miss pins on 18,714 nets (run eco-routed), and
  routing the whole design again after a full repair made the gated clock nets far worse (run
  eco-full). Hold on the SRAM write data (-7.3 ps at FF_eol), the scan inputs' hold and the data
  transitions therefore wait for the next layout, where they belong to the placement and tree
  stages' repairs.
- In the signed-off layout the scan inputs have no hold check in the flow's functional
  constraints, `scan_in[0]` drives its first flip-flop without a buffer, chain 0 (reg_clk) ends
  on `u_reg_front.access_wdata`, a crossing's data register, with `scan_out[0]` timed against
  core_clk, and the two ring banks are stacked without a gap, which leaves a pin of
  `u_ring_bank[0]` 48 nm from `u_ring_bank[1]`. The second pass's flow fixes each of these; it is
  not yet routed. A line end at the notch is the other router violation left.
- Static drop is 2.09% and 2.21% with the bumps of power.sources, against 2%, in the signed-off
  layout; the second pass's denser M8 and M9 straps are not yet routed.
- The ECO stage's stop on a swap that leaves nets without wires has not yet been seen to fail on
  a bad input, and neither has the Liberty view's stop on a load table that falls with load. The
  wire loss that this stop guards against was first caught by the final stage's check for
  unrouted nets (227 nets), before the swaps moved to a session of their own. The stage's stop
  on a swap that changes a cell's outline fails on the broken case of `make eco-apply-broken`.
- Synthesis widened two register arrays of the register file into 128-bit words, so the RTL
  comparison pairs 423 registers by the wrong names (the equivalence of the final and the
  synthesized netlist, and the bench on both netlists, pass). Commit fd0e687 maps register
  arrays to flip-flops before the memory passes and keeps state encodings and equal registers
  apart; on the synthesized netlist the comparison then passes, for 140 more cells.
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
| `make final` | checks, GDS with the platform's layer map, bump feed points; `FINAL_FROM=drt` streams the routed database without the ECO | `build/flow/final/dme.odb`, `dme.gds` |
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
