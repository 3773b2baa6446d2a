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

![Routed layout of run signoff-register-bound, M1 to M7 and the SRAM outlines, drawn by flow/render_layout.py](runs/layout.png)

The specification, the interface specification, the integration notes and the design review are
in doc/. Run records, the table of runs and the list of known weaknesses (runs/weaknesses.rst)
are in runs/.

## Status

**Not signed off.** The sign-off command passes on a clean build: run signoff-register-bound gave
SIGNOFF PASS with 29 checks passed, on a database built from an empty build folder by the flow of
commit bc43651 (runs/register-bound.rst); the later commits change no stage's inputs. The
block is still not signed off as this project
defines it, for four items of the project's own clock checks that signoff/pending lists with
their figures and causes:

- `clock_layers`: 56 trunk clock nets have wire on M2 to M4 beyond pin access (411.0 um in all,
  up to 41.5 um), against trunks on M5 to M7 (`make check-clocks`). Their horizontal runs lie on
  M4 already in the global routes (30 nets by `make report-clock-wires-grt`). The global router
  takes a clock gate's `CLK` for a register clock pin, so it routes every net that feeds a gate
  as a leaf. Nets that drive only buffers reach M4 too, even when the clock nets are routed
  alone, for a cause not settled.
- `clock_slew_ss`: two clock-tree pins are over 50 ps at SS, the inputs of `clkbuf_split_47`
  (54.7 ps) and `clkbuf_split_9` (50.7 ps) (`make check-clocks`). No register clock pin is over
  50 ps.
- `clock_slew_cts`: on the tree stage's database two tree pins are over 50 ps at SS on placement
  estimates, worst 70.8 ps (`make check-clocks-cts`).
- `clock_detours`: the block is routed with the global routing stage's trunk detour stop
  relaxed to 6 times (`GRT_DETOUR_RATIO=6.0`, which `make signoff` needs on the command line);
  5 trunk nets are over 1.3 times their pins' tree, worst 1.86 times.

The register port's inputs are now bounded to one `reg_clk` period (10 ns) from their pins, so
that the data settle before the front end captures them on the synchronized request; the
outputs keep the specification's 40 ns. `make report-timing` gives each register input against
its bound and fails on one over a period, and `make signoff` now runs `test-checks`,
`check-clocks-cts` and two bad inputs of the derate check. The block was built again from an
empty build folder on the new constraints: the ECO stage's two rounds ran on one script, and
setup at SS_eol is +7.6 ps against +6.8 ps on the fourth pass (run signoff-fourth-pass), with one
more tree pin over 50 ps and 56 trunk nets on M2 to M4 against 52.

The bench has a case, `window_end`, whose window ends one byte into an odd input beat (commit
879092e). It was added after run signoff-register-bound. On the sources, the bench, coverage and
mutant figures below come from run function-window-end on commit 879092e. The gate-level runs of
the new case are not made. A rebuild for them was stopped in detailed routing, since it could
not reach sign-off in time (run record "Window end on an odd beat"). The gate-level figure is
still that of run signoff-register-bound, on the bench without the case.

RTL freeze: the RTL was frozen at commit 9408aae. An RTL change needs a reason from a report, a
review or a failing test.

| target | limit | measured (run signoff-register-bound unless named) |
|---|---|---|
| function | every bench run passes on the RTL | 16 of 16 items (run function-window-end); gate-level 24 of 24 in run signoff-register-bound, on the bench without case `window_end` |
| coverage | 90% of lines and branches | 99.4% lines, 98.4% branches (run function-window-end) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 (run function-window-end); survivors 25, 28, 93, 94, 101, 110 change no checked output (specification, sections Targets and lookup, Selector, Extension reader, Instruction encoder and output, Clocks) |
| throughput, 8 KB target | 4,000 cycles at 3 positions | 2,753 cycles (bench `FIGURE target_cycles`) |
| cells | about 50,000 (ceiling 100,000) | 65,598 synthesized, 90,129 placed (60,754 logic cells by the command's count) |
| setup, both modes | 0 ps at every corner | met: worst +7.6 ps at SS_eol, TNS 0 everywhere |
| hold, both modes | 0 ps at every corner | met: worst +6.0 ps at FF_eol, +7.3 ps at TT_eol |
| port skew | 50 ps | 24.2 ps |
| register port | 40 ns in and out | inputs bounded to 10 ns (one `reg_clk` period), worst `reg_addr[5]` at 89.4 ps (`make report-timing`); outputs bounded to 40 ns |
| clock skew | 80 ps | 50.9 ps (the command); 67.3 ps with the SRAM pins (`make check-clocks`) |
| clock transition | 50 ps | register clock pins: 24.2 ps at TT (the command); **missed** at two tree pins, worst 54.7 ps at SS (`make check-clocks`), and on the tree stage's estimates, 70.8 ps (`make check-clocks-cts`) |
| data transition | 80 ps | 74.1 ps at SS, no pin over |
| clock layers | trunk on M5 to M7 | **missed**: 56 trunk nets with wire on M2 to M4 beyond pin access, 411.0 um in all (`make check-clocks`) |
| SLVT share | at most 25% | 1.0% |
| static drop per rail | 2% | 1.363% VDD, 1.487% VSS at 114.4 mW |
| outline | 323.244 x 215.460 um bounding box, 69,646.2 um2 | as fixed; utilization 55.9% over the L |
| DRC, LVS | no error beyond a stock block's | DRC no marker in the 258 rules judged; LVS no open or short over 91,727 nets |
| timing views | Liberty within 2% of the block | 604 stream port arcs within 0.98% at SS_eol |
| sign-off | SIGNOFF PASS | SIGNOFF PASS by the command on a clean build; the project's own clock checks above are open |

## Tests

The test command, which CI runs:

    make ci

It runs the ECO stage's round decision on written verdicts, its outline keep-outs on an empty
block of the L, the model tests, the SRAM model and
four-state benches, the sign-off command's lock, design, bench, mutants and coverage checks, the
flow through placement, the early sign-off run on the placed database, and the floorplan check
with its bad cases.

`make signoff` rebuilds everything from the checkout to the routed database, the GDS and the
hand-off views, runs `signoff run signoff/dme.toml` in full, and then the project's own checks,
each with a bad input that must fail: derates (`check-derates`, with a wrong grade constant and
a corner SDC without the SRAM derates in `check-derates-bad`), clock slew, skew and layers
(`check-clocks`, and `check-clocks-cts` on the tree stage's database, with their bad inputs and
those of the timing report and the cell check in `test-checks`), clock wire by layer on the routed wires and on the global routing stage's guides (`report-clock-wires`, `report-clock-wires-grt`),
timing at every corner fresh and aged in both modes with each register input against its
bound (`report-timing`), SLVT share and utilization,
routed detours, the scan shift simulation through every chain, the four-state gate-level run, the
SDC and Liberty view checks, and the ECO stage's limits (`eco-check-broken`). It takes several
hours and runs outside CI; `make -k signoff GRT_DETOUR_RATIO=6.0` shows every miss in one run
(without the setting the global routing stage stops on the trunk detours, item `clock_detours`).

## Tools

The project needs the installed `signoff` command (the sign-off of this block; only SIGNOFF PASS
is signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with
its Python module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Flow and hand-off

| target | stage | writes |
|---|---|---|
| `make synth` | Yosys synthesis with the grade constants | `build/flow/synth/dme.v` |
| `make floorplan`, `scan`, `pdn` | fixed L-shaped die, macros, FIRM pins inside the die, taps; scan flip-flops; power grid | `build/flow/pdn/dme.odb` |
| `make place` | timing-driven placement, scan chains by location, repair | `build/flow/place/dme.odb` |
| `make cts` | trunk to the hub, region branches, gate clones split at macros, region trees, buffers centred among their loads, gate clones lifted, SRAM feeds, leaf balance, SRAM feed balance, leaf and trunk nets apart, leaf-driver stop, chains in leaf order | `build/flow/cts/tree.odb` |
| `make cts-repair` | repair with the tree dont-touch | `build/flow/cts_repair/dme.odb` |
| `make grt` | global routing, trunk detour stop, repair | `build/flow/grt/dme.odb` |
| `make route` | detailed routing, fill (12 threads) | `build/flow/drt/dme.odb` |
| `make eco` | repeaters halfway along detoured data nets over their transition limit, then transition, setup and hold repair on the routed database with the tree dont-touch, only the changed nets and those of the round before's router markers routed again (keep-out strips inside the die's edge beside markers against it), checked before and after at each corner as the sign-off times it; repeated on its own database, up to three rounds, while only repairable limits are missed | `build/flow/eco/dme.odb` |
| `make final` | checks, GDS with the platform's layer map, bump feed points; `FINAL_FROM=drt` streams the routing stage's database | `build/flow/final/dme.odb`, `dme.gds` |
| `make views` | LEF abstract of the L, Liberty at aged SS checked against the block, netlists, SPEF per process, one SDC per mode | `build/flow/views/` |
| `make layout-picture` | the routed layout as a picture | `build/flow/final/layout.png` |
| `make release-record` | record of a release run from `build/signoff/release`, the stage times and the tool versions | `runs/release.rst` |

The integration notes (doc/integration.rst) describe the views and what each rests on.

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
| doc/ | specification, interface specification, integration notes, design review |
| runs/ | table of runs, run records, known weaknesses |
