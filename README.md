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

![Layout after global routing](runs/grt.png)

The specification, the interface specification (ports, formats, registers, errors and resets)
and the review table are in doc/. Run records and the table of runs are in runs/.

## Status

Not signed off. The RTL, the bench, the reference model and the flow from synthesis to
detailed routing are in place. The last complete run (route-fill, runs/route.rst) reached a
detailed-routed and filled database with three router violations, none of them removable by
routing alone (one is a macro pin 48 nm from the abutting ring bank). The ECO stage, now in the
chain before the final stage, ran its repairs on that database, but its routing of the changed
nets stopped on 1,977 nets whose wires no longer connect their pins (cause not yet found), so
there is no final database, GDS, hand-off view or full sign-off run yet, and signoff/pending has no rows. Figures come from the RTL of commit
9408aae and the flow of commit 310013b, except where the table names another source.

RTL freeze: the RTL was frozen at commit 9408aae. From then on CI adds coverage, and an RTL
change needs a reason from a report, a review or a failing test.

The design is flat, so there is no hierarchy to time across; the sign-off command's timing of
the routed block is the whole block's timing.

| target | limit | measured | source |
|---|---|---|---|
| function | every bench run passes on the RTL | 16 of 16 items, 12 runs | `signoff run --only bench` |
| coverage | 90% of lines and branches | passed (99.4% lines, 98.4% branches at commit 78c28da) | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | passed; survivors 25, 28, 93, 94, 101 (no output at P = 3) and 110 | `signoff run --only mutants` |
| throughput, 8 KB target | 3,000 cycles at 4 positions (4,000 at 3) | 2,753 cycles at 3 (2,064 scaled to 4) | bench `FIGURE target_cycles` |
| cells | about 50,000 (ceiling 100,000) | 65,477 synthesized, 86,506 placed, 100,723 instances after global routing | runs table |
| setup at SS_eol | 0 ps | +14.0 ps placed (ideal clocks); -54.9 ps, TNS -1,871 ps after global routing; -32.9 ps, TNS -545.1 ps extracted after detailed routing, before the ECO | runs place-p3-output-enable, grt-balanced, route-fill |
| hold at SS and FF, fresh and aged | 0 ps | +8.1 ps at FF_eol, +20.0 ps at SS_eol after global routing | run grt-balanced |
| clock skew | 80 ps | flip-flops within 389 to 422 ps at SS (1st to 99th percentile) on the trial tree; own check not yet run on a routed tree | runs/clock-tree.rst |
| clock transition | 50 ps | 7 clock nets over 40 ps at placement estimates; own check not yet run on a routed tree | clock tree stage |
| clock layers | trunk on M5 to M7 | set for the router (non-leaf clock nets M5 to M7); not yet checked on routed wires | |
| SLVT share | at most 25% | 0.6% on the first clock tree | `make check-cells` |
| signal layers | M1 to M7 | routed on M2 to M7 | global and detailed routing |
| static drop per rail | 2% | 0.61% with macro power alone, on the floorplan; sign-off drop not run | runs/floorplan-drop.rst |
| utilization over the L | 50% at the start | 53.1% placed | run place-p3-output-enable |
| DRC, LVS | no error beyond a stock block's | not run; the router left 3 violations (run route-fill) | runs/route.rst |
| sign-off | SIGNOFF PASS | not run in full | |

The outline that 50% utilization over the L gives from the measured area (8,699 um2 of cells
with scan twins and 16,152 um2 of macros, 49,702 um2 of core) is a 323.244 x 215.460 um
bounding box without its 161.622 x 107.730 um north-east quarter: 69,646 um2 of bounding box
and 52,235 um2 of die.

Known weaknesses, each also in the review table where it concerns the design:

- The router leaves three violations (run route-fill): an `rd_out[0]` pin of `u_ring_bank[0]`
  lies 48 nm from the obstruction of `u_ring_bank[1]`, which the floorplan abuts to it, and a
  line end lies 67 nm short of the notch obstruction. The first needs a gap between the ring
  banks, that is a new floorplan and the whole flow again.
- The ECO stage's detailed routing stops on 1,977 nets with broken connectivity (run
  eco-routed); the cause is not yet found.
- The ECO stage repairs setup by sizing and threshold swaps only: adding or removing buffers on
  the routed database fails in the resizer (RSZ-0074 and a crash), on buffer trees built from
  routing guides that no longer reach every pin.
- The paths from `m_axis_tready` to the output register miss setup by 54.9 ps after global
  routing and by 32.9 ps extracted after detailed routing (run route-fill). The port's 550 ps
  budget counts from the mean clock arrival of about 390 ps, and the 15% spread of early and late
  derates over that latency leaves a narrow window between its setup and hold. The ECO stage's
  repairs reached +5.2 ps by the resizer's estimate, but its routing failed (runs/route.rst).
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
  gated clock groups spread over the die and have the widest clock spreads (up to 57 ps).
- The floorplan centres each pin on the die edge; the global routing stage moves all 248 pins
  inside the die.
- The fakeram macros ship no layout, so the GDS will hold them as empty cells.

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
the four-state run on it, each with a broken input that must fail. It takes several hours and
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
| `make cts` | clock trees, SRAM clock feeds, slew split, latency balancing, chains in leaf order, repair | `build/flow/cts/dme.odb` |
| `make grt` | pins inside the die, global routing and repair | `build/flow/grt/dme.odb` |
| `make route` | detailed routing, antenna check, fill | `build/flow/drt/dme.odb` |
| `make eco` | setup and hold repair on the routed database, changed nets and nets with a router violation routed again (its routing failed in its only full run, run eco-routed) | `build/flow/eco/dme.odb` |
| `make final` | checks, GDS with the platform's layer map, bump feed points | `build/flow/final/dme.odb`, `dme.gds` |
| `make views` | LEF abstract of the L, Liberty at aged SS, netlists, SPEF per process, SDC | `build/flow/views/` |

The Liberty model is derived at `SS_eol`, because OpenROAD's model writer leaves the SDC's
derates out; the stage re-times every arc with and without them and moves the tables by the
difference.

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
