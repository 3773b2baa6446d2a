Known weaknesses
================

These are the weaknesses that we know of, by area. The first section is bench case
``window_end`` and its stopped rebuild. The second is the clean rebuild on the register port's
bound, whose routed database the sign-off command passed (run signoff-register-bound). The
fourth pass's section follows, then the third pass's and those of
the second pass's routed block (run signoff-eco-port-open), kept for their history. Every open
item of the project stands in signoff/pending with its figure.

Bench case window_end
---------------------

- The gate-level runs of run ``test=deferred_copy,window_end`` are not made. Run
  signoff-register-bound's 24 gate-level runs used the bench without the case. The rebuild for
  them was stopped in detailed routing (run record "Window end on an odd beat").
- The global route of that rebuild (run grt-window-end) repeated run grt-fourth-pass's figures:
  setup +5.9 ps, hold +14.7 ps, 9 tree nets over 40 ps at a sink, worst detour 1.72 times. It
  did not repeat run grt-register-bound's, although the flow was the same. The cause was not
  read.
- A case sets WINDOW_SIZE once, so each case that truncates a reference tests one window end
  within a 16-byte word. Two have a case: 0 past a multiple of 16 (limits, window 20000) and
  9 past one (window_end). The other fourteen have none.

Clean rebuild on the register port bound
----------------------------------------

- The project's clock checks still miss on the clean build: 56 trunk nets with wire on M2 to M4
  beyond pin access (411.0 um in all), two tree pins over 50 ps at SS (54.7 ps at
  ``clkbuf_split_47/A``, 50.7 ps at ``clkbuf_split_9/A``) and, on the tree stage's placement
  estimates, two at up to 70.8 ps. Their causes are those of the fourth pass below.
- ``make signoff`` of a clean checkout stops at the global routing stage on the trunk detour
  stop unless ``GRT_DETOUR_RATIO=6.0`` is given; the rebuild was made with it.
- The global route did not repeat the fourth pass's from the same tree: ``make
  check-clocks-cts`` gave the fourth pass's figures to 0.1 ps, but the global routes gave 8 tree
  nets over 40 ps at a sink instead of 9 and ``clknet_split_59`` at 1.86 times its pins' tree
  instead of 1.7. The cause was not read.
- The ECO's repair estimate of round 1 was 22.4 ps above the routed result (+10.2 ps estimated,
  -12.2 ps routed at ``SS_eol``), on the extension reader's path whose launch clock comes through
  the south-east branch. The second round closed it by threshold swaps alone.
- The 9.5 ns that the chip may leave between ``reg_req`` and the data at the pins (integration
  notes, section Timing at the ports) rests on the front end's capture edge and on the bound;
  the testbench has no delays, so no simulation drives the data late against ``reg_req``.

Fourth pass
-----------

- The database of run signoff-fourth-pass is not what a clean build of the head makes. The ECO
  stage's first round ran without the outline keep-outs and its second round with them (commit
  98d2c86 came in while the first round ran); make takes the stage as out of date and would run
  it again, with the keep-outs from its first round. The final stage, the views, the sign-off run
  and the project's checks were made with ``make -o eco``.
- 52 trunk clock nets have wire on M2 to M4 beyond pin access (430.3 um in all, up to 42.6 um on
  ``clknet_split_2``). Their horizontal runs are on M4 already in the global routes (45 trunk
  nets with M2 to M4 guides longer than one routing tile in the database of run
  grt-fourth-pass, read by a script kept outside the repository). OpenROAD's global router holds
  to the clock layers only the clock nets that reach no register clock pin, and takes a clock
  gate's ``CLK`` for one, so every net that feeds a gate is routed as a leaf, while the project's
  check counts it as trunk. Nets that drive only buffers reach M4 too (``clknet_split_2``), and
  not for want of M6 capacity (runs/fourth-pass.rst, section Global routes of the trunk nets);
  that cause is not settled. The global routing stage has no stop on it; the project's check
  sees it only after detailed routing.
- One tree pin is over 50 ps: the input of ``clkbuf_split_47`` (54.5 ps at SS), driven by
  ``clknet_split_59``, the trunk net with the worst detour on the global routes (1.7 times its
  pins' tree) and 32.9 um of wire on M2 to M4. The ECO stage does not edit the tree.
- The fourth pass was routed with the trunk detour stop relaxed to 6 times, as the third; 5 trunk
  nets are over 1.3 times.
- The ECO's repair sizes on placement estimates: after each round the routed setup at
  ``SS_eol`` came out 16.8 ps and 3.5 ps below its estimate. Its 10 ps setup margin covered the
  second round only.
- The outline keep-outs are drawn only from the markers of the round before, so a marker against
  the edge that a round's own route makes is left for the next round; on the fourth pass it was
  the routing stage's marker. A strip is not drawn over a pin, so a marker beside a notch pin has
  no remedy.
- The worst setup path at every corner is now an input budget path (``m_axis_tready`` into the
  output FIFO's counters, +6.8 ps at ``SS_eol``), which rests on the interface budgets of the
  specification rather than on the block's own logic.

Third pass
----------

- The tree is balanced and its slews repaired on placement estimates only. The global routing
  stage measures it on the global routes but does not edit it: after an edit the timer must be
  told that the netlist changed, which drops the SDC's port budgets, and they cannot be read
  twice in one session (a reference pin's input delay cannot be replaced). Balancing on global
  routes needs a session of its own that routes globally again.
- The trunk detour stop of the global routing stage (1.3 times the pins' tree) fails on every
  tree of the pass, so ``make grt`` and everything after it stop there by default. The trees
  were read on global routes with the stop relaxed (``GRT_DETOUR_RATIO``), and the run records
  say so: 16, 19 and 9 trunk nets over the limit (runs grt-third-pass,
  grt-third-pass-routability, grt-third-pass-density), below the notch at the hub where the
  clock's horizontal runs have only M6 (design review, DR-32). With the placement density at
  0.55 the worst is 3.4 times, on split clones of one net. The routed run was built with the
  stop at 6 times (``GRT_DETOUR_RATIO=6.0``), which a clean ``make signoff`` must be given too.
- The tree of run grt-third-pass-density was routed although it missed its stage targets (about
  60 ps of skew and 40 ps of clock transition on the global routes; it read 71 ps and 56 nets
  over 40 ps). On the routed database (run signoff-third-pass) the command's skew is 64.4 ps,
  but 21 register clock pins read over 50 ps at TT (worst 68.2 ps), 64 tree pins over 50 ps at
  SS, the spread with the SRAM pins is 98.3 ps, and 60 trunk nets have wire on M3 or M4.
- A leaf buffer can end up far from its flip-flops: ``clkbuf_3_4_0_clknet_branch_north_centre_regs``
  stands 24 to 33 um from its 13 sinks in the tree stage's own database, and sets the worst
  clock transition (68.2 ps at TT, nearly the same at every corner). The tree builder moves
  buffers laid on a macro or the notch's blockage to the obstruction's edge (122 leaf drivers
  over 15 um beyond their flip-flops' centre). The fourth pass's tree stage centres its buffers
  and stops on such a driver (runs/fourth-pass.rst); that tree is not yet signed off.
- Gate clones drive 50 to 93 um nets from an ICGx5 (40 to 71 ps at their sinks on the global
  routes), and a clone could serve flip-flops on both sides of an SRAM. The fourth pass splits
  clones at macros; a buffer after each gate is not built.
- The tree stage leaves 18 to 26 tree nets over 40 ps at a sink on placement estimates after its
  last slew pass; nets driven by an ICGx5 or a BUFx24 that still miss have no further remedy there
  (3 in the fourth pass's tree).
- The SRAM feeds of the reference banks run 81 to 126 um with one or two BUFx12 repeaters, and
  the leaf balance needs about 1,300 to 1,700 BUFx2 delay cells for a 90th-percentile target.
  The third pass left the SRAM feeds out of the balance, so the reference banks were clocked
  first; the fourth pass balances them to just under the leaf target. Lifting gates is not
  limited by their enables' slack (DR-30), and the leaf and trunk rule alone does not keep
  trunks off M2 to M4 (DR-31).
- The ECO stage repeats its round, up to three (commit 47d199f). On the third pass two rounds
  took setup at ``SS_eol`` from -13.1 to -3.1 and then -1.2 ps; the third round was stopped by
  hand, so the stage has no result and its figures are its own checks (runs/third-pass.rst,
  section The ECO stage in rounds). Each round's repair sizes its edits on placement estimates,
  which draw a net straight over a macro: it never saw the 4 data pins at 102 ps, whose net is
  routed 96 um round ``u_ref_bank[4]`` for a 33 um half-perimeter. The head's ECO puts a
  repeater halfway along the routed path of such a net before the repair; it has run only as a
  trial stopped before detailed routing (run eco-trial-detour). ``make final`` of the
  third pass would still run the ECO stage again, so the final stage and views of run
  signoff-third-pass were run with ``flow/stage.py``, and the project's checks with
  ``make -o eco``.
- Up to commit 47d199f the ECO stage saved its database with the tree still dont-touch; the
  broken-input case of the ECO check still clears the flag on the one cell that it spoils, which
  is now redundant.
- The ECO stage's per-corner port budgets wrap OpenSTA's ``set_input_delay_cmd`` and
  ``set_output_delay_cmd`` and rely on their argument order, and it times the functional mode
  without ``func_static.sdc`` and without scan shift.
- The tree stage's calls still take bare positional numbers (``clone_clock_gates 40.0 8``,
  ``repair_clock_slew 40 6``, ``balance_clock_latency 0.9 10 22 5``), each with a comment.
- Message identifiers of the flow's stops are not unique across scripts (FLW 80 to 97 appear in
  more than one).
- ``flow/render_layout.py`` stops on a missing or unreadable GDS, layer file or macro outline
  and on a picture that would be nearly empty, seen on bad inputs kept only in a scratch folder,
  not in tests/cases/.

Clock tree of the second pass
-----------------------------

- The clock tree of the second pass has nets that route at three to five times their pins'
  half-perimeter round the notch's corner and the SRAMs. The transition ECO (``make eco-slew``)
  put repeaters on the 14 leaf nets among them, which brought the register clock pins under
  50 ps. But it clocks the registers at the end of the longest detours later than their wires
  did. The command's skew rose from 157.6 to 221.4 ps, and ``g_bank[7].ext_word[115]`` and
  ``ext_word[22]`` missed hold until the threshold swaps of ``make eco-slew-vt`` clocked them
  earlier (+8.3 ps at SS_eol and +2.8 ps at FF_eol in run signoff-eco-data-vt). On the port ECO's
  database ``ext_word[22]`` holds by +13.2 ps at FF_eol, and the worst hold, +5.3 ps, is on the
  scan input of ``marker_head[1]``.
- The tree's nets above the leaves (trunk, split, delay, repeat and SRAM feeds, two gate clones)
  keep their detours and 18 transitions over 80 ps at SS, up to 147.4 ps, and 125 trunk nets
  have wire on M2 to M4 beyond pin access. Repeaters there moved whole branches (run
  eco-slew-trial-clocks: setup -41.6 ps, hold -16.4 ps estimated), so the cure is in placement
  and the tree.
- Those detours were already in the routing stage's global route, which led the clock nets,
  held to M5 to M7, round the signal traffic over the SRAMs in its overflow passes. The clock
  reroute of ``make eco-clock`` routes the 37 worst of them again on direct guides, but the
  detours had become part of the tree's balance. Without them about 7,000 of the 9,793 clock
  pins came 45 to 128 ps earlier (run eco-clock-trial-direct). Its delay buffers give that back
  to within -13.8 to +12.7 ps a net, in whole buffers of 17.6 to 27.8 ps (run eco-clock-trial).
- Routed (run eco-clock-routed), the clock reroute's setup matched the estimate (-10.0 against
  -11.0 ps at SS_eol). But one net's new guide was three times its old route
  (``clknet_sram_13_0``, 293.6 um of guide for 94.6 um of wire before), and its SRAM missed hold
  by 92.0 ps at FF_eol. The stage times the rerouted nets on placement estimates and has no stop
  for a guide longer than the old route.
- The port ECO's clock buffers are BUFx2, one for each leaf net's group of early port registers
  (up to 12 flip-flops). 72 of the 107 clock pins behind them read over 50 ps at SS (up to
  64.6 ps), so the project's clock check at SS went from 74 to 152 pins over the limit. At TT,
  where the command reads clock-pin transitions, they stay under it (44.0 ps worst). A stronger
  buffer or smaller groups would keep them under 50 ps at SS, which needs another routed run of
  the stage.
- The same buffers clock those registers later against the same input budget. That took the
  worst hold of the block to +3.9 ps at SS_eol on the input from ``m_axis_tready``, and output
  setup to ``s_axis_tready`` from +39.4 to +20.0 ps.

ECO stages of the second pass
-----------------------------

The seven routed ECO stages below were deleted from the flow in the third pass (one ECO stage
replaces them); their scripts are in the history up to commit 929b01b.

- Data transitions. The last data pin over 80 ps at SS, ``wire56553/A`` at 80.3 ps, sat behind
  a driver that already had the SLVT master. The port ECO (``make eco-port``) gives such a driver
  the next drive strength and routes its nets again.
- The stage ``make eco-data-vt`` reads hold after each swap in a session whose SDC reference
  register for the port budgets may itself be swapped (it then read setup -1,349.7 ps), so its
  hold guard is sound for register paths only. flow/eco_data_vt_apply.tcl is a third copy of the
  threshold-swap stages' apply session.
- The port ECO (flow/eco_port.tcl) reads the port registers' clock arrivals on the routed wires
  with the late derates of SS_eol, about 9% above the sign-off command's reading (mean 567.7
  against 519.8 ps). Its 40 ps threshold therefore flagged 107 registers of the output FIFO,
  more than the command's figure needs, and clocks them all one BUFx2 later.
- The port ECO's procedures and sections are copies of the clock reroute's
  (flow/eco_clock.tcl), kept apart so that neither stage's result is made again. Like the other
  routing ECOs it routes the 10,558 nets on scan pins again (1:23 of detailed routing at 12
  threads).
- The transition, setup and hold ECO (``make eco-hold``) routes only the changed nets, but the
  router still walks every tile at the full routing's pace and memory (1:18 and 42 GB at 12
  threads in run eco-hold-estimates). It stops on scan pins of untouched flip-flops without
  access point (DRT-1231) unless every net on a scan pin is routed afresh, so 10,471 scan nets
  are routed again in every run.
- The hold ECO's session times the changed nets on placement estimates, which read setup 9.8 ps
  better at SS_eol than the routed result. The threshold-swap stage after it (``make eco-vt``)
  closed that gap. Its setup repair runs without buffer removal, which stopped the incremental
  global router (GRT-0703).
- The swap list of the threshold-swap stage on the hold ECO's database
  (flow/eco_vt_apply.tcl) keeps threshold twins only, so the 10 pin swaps that the repair also
  found are left out.
- The transition ECO's (flow/eco_slew.tcl) log line FLW-0192 counts the clock leaf nets among
  the data nets.
- The transition ECO's routing procedures (flow/eco_route.tcl) repeat the hold ECO's inline
  steps, and flow/eco_slew_vt_apply.tcl repeats flow/eco_vt_apply.tcl, so that the earlier
  stages' results, which later stages build on, are not made again. They are to be merged at the
  next run from those stages.
- The transition ECO's detailed routing walks every tile like the hold ECO's (1:28:34 and 42 GB
  at 12 threads in run eco-slew) and reroutes the 10,565 nets on scan pins.

Timing reading
--------------

- The port budgets count from the clock pin of one register near the mean clock arrival. The
  flow's two-corner session and the sign-off command, one corner at a time on its own
  extraction, choose different registers. On the second pass the flow read the hold of
  ``s_axis_tdata[55]`` into ``u_loader.in_beat[55]`` 36.5 ps better at FF_eol and the setup of
  ``s_axis_tready`` 57 ps better at SS_eol than run signoff-second-pass.
- The hold ECO covers this with margins of 40 ps (hold, registers behind inputs) and 60 ps
  (setup, output paths), taken from these two paths, not from the command's choice of register.
  The margins are wider than the need on some paths. The input paths from ``m_axis_tready`` that
  the flow's sessions read at -3.3 ps pass in run signoff-eco-slew, where the worst setup at
  SS_eol is a register path (+5.4 ps).
- In the scan_shift mode the project's timing report reads hold better than the command at
  TT_eol, SS_eol and FF_eol (+33.2 against +8.3 ps at SS_eol, run signoff-eco-slew). The
  command's worst shift-mode hold ends on a D pin, the same path as in the functional mode,
  while the project's report holds ``scan_en`` at 1 and its worst paths end on scan inputs. This
  reading comes from the two reports' endpoints, not from a path-by-path comparison.

Checks never seen to fail
-------------------------

These stops have not been seen to fail on a bad input.

- The clock reroute (``make eco-clock``): FLW-0207 to FLW-0236 and FLW-0244 to FLW-0249.
- The threshold swaps for data transitions (``make eco-data-vt``): FLW-0237 to FLW-0243.
- The port ECO (``make eco-port``): its own stops FLW-0256 to FLW-0258, and the copied FLW-0217
  to FLW-0249.
- The transition ECO (flow/eco_slew.tcl) stops on a violating pin or net that it cannot find,
  on a net without wire and on a pin that its wire does not reach (FLW-0188 to FLW-0195). None
  of these stops has been seen to fail, nor have the stops of the swap stage after it
  (flow/eco_slew_vt_apply.tcl, FLW-0203 to FLW-0206), which repeat those of
  ``make eco-vt-broken``.
- The threshold-swap stage on the hold ECO's database (flow/eco_vt_apply.tcl) stops on a swap
  that changes a cell's outline (FLW-0174, seen to fail in ``make eco-vt-broken``). Its stop on
  swaps that leave nets without wires (FLW-0175), like the ECO stage's, has not been seen to
  fail.
- The ECO stage's stop on a swap that leaves nets without wires has not yet been seen to fail,
  and neither has the Liberty view's stop on a load table that falls with load. The wire loss
  that the first of these stops guards against was first caught by the final stage's check for
  unrouted nets (227 nets), before the swaps moved to a session of their own. The ECO stage's
  stop on a swap that changes a cell's outline fails on the broken case of
  ``make eco-apply-broken``.

Synthesis and cell count
------------------------

- Synthesis of the frozen RTL before commit fd0e687 widened two register arrays of the register
  file into 128-bit words, so the RTL comparison paired registers by the wrong names. Commit
  fd0e687 maps register arrays to flip-flops before the memory passes, and the comparison passes
  in run signoff-second-pass.
- The cell count is 31% over the planned 50,000 at synthesis, and about 100,000 instances after
  clock tree and repair (DR-19).

Function and mutants
--------------------

- At ``POSITIONS`` 3 the selector's hold path cannot act (DR-18).
- Mutant 110 (``u_regfile.performed`` inverted) raises the completion in the cycle the read data
  loads. It removes a crossing margin that no pin-level test can see.
- A ring read and a loader write that meet in one ring bank are settled by a ready signal that
  crosses from the encoder core to the loader in one cycle (DR-16).
- The instruction encoder leaves streams dense with short instructions at 5.0 to 5.5 bytes a
  cycle, not 8.

Floorplan, routing and layout
-----------------------------

- The reference banks' read-data registers are not held beside their banks by a region, so
  their gated clock groups spread over the die.
- The floorplan centres each pin on the die edge, and the global routing stage moves all 248
  pins inside the die.
- Detailed routing of the second pass took 2:06 at 12 threads and 37 GB, against 1:13 for the
  first pass, most of it in the first four iterations.
- The fakeram macros ship no layout, so the GDS holds them as empty cells, and DRC and LVS take
  them as their LEF pins.
