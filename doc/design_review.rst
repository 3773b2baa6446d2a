Gebze-DME design review
=======================

Before design work the plan was worked through concrete cases: area and pin
counts against the floorplan, timing and throughput budgets, clocks, power,
resets and the design's own hazards. Every fault that could be shown with a
failing case is listed below, and the plan was changed for each accepted one.
Bench runs are named by their ``+test`` argument and are the runs that the
sign-off bench check makes. The other covers are the project's own checks:
the derate check, the floorplan check, the model test and the four-state
Icarus bench. A cover that does not exist yet is marked not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The kit's SRAM models OR a written word into the old one. After the
       bucket clear to 0x7FFF no insertion changes a way, so no COPY is ever
       found, and the ring and the output FIFO corrupt once they wrap.
     - high
     - We model each of the three macros ourselves, with the kit's pins and an
       overwriting write, and name that model in every simulation.
     - ``workload`` (the ring wraps and copies are found),
       ``full_reference``, and ``registers``, whose 8 KB target under a held
       output wraps the ring and the FIFO. A direct test of the macro model
       writing 0 over 1 is not yet run.
   * - DR-2
     - A selector hold stops stages 0 to 12, and with them the extension read
       that the hold waits for, so the hold never ends. Reads that return
       from a macro in a stalled cycle are lost.
     - high
     - The extension read has its own slot, which never stops for a hold.
       Every stall is known one cycle ahead, so no read is issued into a
       stopped stage.
     - ``extended16``, and ``gaps`` with seeds 1 and 2 (input gaps and
       random output back-pressure). At P = 3 no case holds, so the hold
       itself is exercised only by the model test at P = 4 to 6.
   * - DR-3
     - Counted from the first beat accepted to the last output beat, back to
       back 8 KB targets take 3,090 to 3,290 cycles against 3,000, of which
       about 1,000 are spent waiting in the ring.
     - high
     - The figure is the steady-state interval between the last output beats
       of consecutive targets. The first target's latency is printed on its
       own, without a bound.
     - ``workload``, which prints ``target_cycles`` once
   * - DR-4
     - Back-to-back 16-byte copies that match all 16 bytes and then end hold
       twice each. With the ring word's lookahead of 15 cycles a byte takes 21
       to 23 cycles from ring read to decision at P = 4, against 20.
     - high
     - The first extension read is requested from the compare stage, so a
       copy holds once at P = 4 and the worst case is 19 cycles. A ring word
       is read only when the hash stage first needs it, so a byte is decided
       15 run cycles after its word's read, or 17 at P = 3. A hold is taken
       only while the hold cycles of the last 15 decided windows (17 at
       P = 3) and of the current one number fewer than 5 (3 at P = 3), and
       otherwise the copy ends at its verified bytes. The bound is 20 at
       every P, as the specification derives in section Ring read to
       decision.
     - ``extended16``, the RTL assertion on every ring word in every run,
       and the model test, which checks every ring word of three cases at
       P = 3 to 6
   * - DR-5
     - A gap in ``s_axis_tvalid`` leaves a bubble at the reference arbiter.
       The extension read then meets another window, another candidate is
       dropped and the output bytes change, so no model can match them.
     - medium
     - Windows advance in lockstep. A window starts only when the ring holds
       the bytes that its hash needs, or its target's end, and every freeze
       stops the whole encoder, so the output depends on the data and the
       settings alone.
     - ``gaps`` with seeds 1 and 2, ``noref`` with input gaps, and
       ``limits`` with random output back-pressure, each compared with the
       model's bytes, which do not depend on timing. The model test
       round-trips every case.
   * - DR-6
     - A target whose last output word holds 3 bytes has no room for
       ``m_axis_tlast`` and ``m_axis_tkeep`` in the 64-bit FIFO word, and
       several short targets can wait in the FIFO at once.
     - low
     - A queue of 16 end markers sits beside the FIFO, and the packer stalls
       while it is full.
     - ``short_held``
   * - DR-7
     - ``core_rst_n`` falls just after an edge with ``s_axis_tvalid`` high.
       ``s_axis_tready`` is still 1 from its flip-flop at the next edge, so a
       beat is accepted by logic in reset. ``m_axis_tvalid`` behaves alike.
     - high
     - Both leave their flip-flops through an AND with the synchronized
       reset, which asserts asynchronously.
     - ``resets``, with each reset asserted in the cycle before an accepting
       edge, and the four-state Icarus bench, which checks that
       ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are low during a
       reset and known after it
   * - DR-8
     - A 5 ns core reset after the acknowledge of one write replays it. A
       stale completion reaches ``reg_ack`` while the master starts the next
       write, which is never captured. Forcing ``reg_ack`` low in mid
       handshake breaks the four-phase rule.
     - high
     - The front end owns ``reg_ack`` and holds it until ``reg_req`` falls.
       It samples ``reg_req`` up to the last edge of its own reset and
       refuses a request still high from before until it has seen it low,
       and it acknowledges no new access during either reset. Read data is
       captured in the front end. The interface specification states which
       accesses are lost or applied again.
     - ``resets``, each domain at every step of the handshake at the
       minimum length, and ``registers``
   * - DR-9
     - The end-of-life corners differ from the fresh ones only in the SDC,
       and sign-off holds derates only to 5%, so an SDC without the
       end-of-life derate passes.
     - medium
     - A project check reads the derates as applied at every corner and
       requires late derates of 1.10 on cells and 1.15 on the SRAMs at the
       end-of-life corners.
     - the derate check (``make check-derates``) in both modes at every
       corner, seen to fail on constraints without the end-of-life derate
   * - DR-10
     - No crossing is locked, so the register port could be listed under
       scheme other, which sign-off passes unverified.
     - medium
     - The limits stay as they are, since the crossings follow the
       implementation. The specification names each crossing and its scheme,
       and none is static or other.
     - sign-off crossings check, not yet run
   * - DR-11
     - A core reset while the packer holds 3 bytes and ``m_axis_tready`` is
       low. The packer's gate is closed by its low valid, so its synchronous
       reset sees no edge and the stale bytes come out ahead of the next
       target.
     - medium
     - Each gate's enable is ORed with its domain's synchronized reset inside
       ``dme_clock_gate``, and the minimum reset length covers the gate's
       latch.
     - ``resets``, a core reset under output back-pressure followed by a new
       target, and the four-state Icarus bench, in which no control output
       is unknown after the minimum reset
   * - DR-12
     - With one feed point per bump on a 50 um pitch, macro power alone gives
       about 2.5% drop under the bucket banks and 2.1% under the reference
       pairs.
     - high, estimate
     - Each bump is a 16 um pad, given as points along the straps under it.
       The bucket banks are split into two groups with logic between them.
       The drop is run on the floorplan first.
     - the floorplan IR run (``make ir-floorplan``) with macro power, whose
       result is in the specification, section Power grid, and the floorplan
       check, which keeps the two bucket groups apart. Sign-off IR is not yet
       run, since it needs a routed design.
   * - DR-13
     - A single-port FIFO macro needs a write and a read for every word, so
       it carries 4 bytes a cycle. An incompressible target at P = 6 then
       takes 2,112 cycles against 2,000.
     - medium
     - Bypass FIFO. Words pass through a four-word flop buffer while the macro
       is empty. Reads of the macro win its single port, and a word is
       written to the macro only in a cycle where the flop buffer cannot
       take it, so a backlog drains at 8 bytes a cycle.
     - ``workload`` and ``incompressible`` with the output ready.
       ``incompressible`` also checks that a backlog drains at 8 bytes a
       cycle after back-pressure.
   * - DR-14
     - The locked ceiling of 100,000 cells lets a netlist of 150,000 cells
       pass against the planned 50,000.
     - medium
     - No change. The locked figure is a ceiling, since synthesis settings
       alone move the count by half. POSITIONS is chosen to come nearest
       50,000 cells, which gives P = 3 and 66,895 cells. The count is
       reported, and the outline is fixed at 50% utilization from the
       measured area.
     - the synthesis cell count (``make synth``), given in the
       specification, section Cell count and outline, and the floorplan
       check of the placed utilization. The README table is not yet
       written.
   * - DR-15
     - A leaf buffer that drives 20 flip-flops and one SRAM ``clk`` pin
       (25 fF) gives 53 to 58 ps at SS, over the 50 ps clock limit.
     - medium
     - Each SRAM has its own leaf buffer beside its clock pin, balanced as a
       register sink.
     - own clock slew check at every corner and mode, not yet run. It needs
       the routed clock tree, and the flow has no clock tree stage yet.

The rows below come from a second review, made after trial synthesis, of the
changes listed in the specification, section Changes since the plan review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-16
     - The loader's ring write and the encoder's ring read meet in one ring
       bank, since word k is in bank k mod 2. The read belongs to the cycle
       in which its window leaves stage 0 and cannot wait. At P = 3 they meet
       in about 3 cycles of 16 while the loader writes every cycle, and the
       interface did not list this as a case where ``s_axis_tready`` falls.
     - medium
     - The read always wins. ``ring_wr_ready`` is low for that cycle and the
       loader keeps the word, so no byte is lost, and ``s_axis_tready``
       still leaves a flip-flop. The interface specification now lists the
       case. ``ring_wr_ready`` and the ring banks' enables and addresses are
       a few gates from ``run_q`` and ``adv_q`` of the encoder core, and the
       loader uses ``ring_wr_ready`` in its pop logic, so a path runs from
       the elbow to the loader beside the notch. It is watched in placement.
     - ``gaps`` with seeds 1 and 2, and every bench run that writes targets.
       The path is not yet timed, since placement has not run at P = 3.
   * - DR-17
     - The ring fills by words, not bytes. Every target starts on a new word,
       so a short target takes a whole word, and the interface said that
       ``s_axis_tready`` falls at 4 KB of target bytes. Four one-byte
       targets stop the loader through the queue of four target lengths,
       with 4 bytes in the ring.
     - medium
     - The interface specification now gives the limits exactly. The ring
       holds 512 words, a target of N bytes takes ceil(N/8) of them and a
       zero-length target none, and the loader stops while four complete
       targets wait in the ring.
     - ``short_held``, which plays the 40 targets of ``short_targets``,
       zero-length ones included, with the output held. A run of hundreds of
       one-byte targets is proposed and not yet in the bench.
   * - DR-18
     - The hold logic can never act at P = 3. Read 1's result is visible in
       exactly the cycle in which it is needed, so the hold history, the
       skid, the forced close and HOLDS never toggle. The model gives no hold
       at P = 3 in any case of the bench. Those lines cannot be covered, and
       their mutants survive at P = 3.
     - medium
     - Open. The RTL keeps the hold path at every P. We propose either to
       switch it off by parameter at P = 3 before RTL freeze, or to keep it
       and exclude it from coverage with that reason.
     - the model test, which exercises holds at P = 4 to 6. No RTL run at
       P = 4 or above is in the repository, and a unit-level regression of
       the match path there is proposed and not yet written.
   * - DR-19
     - The cell count misses the plan. 66,895 cells at P = 3 and about 6,400
       taps and end caps make about 73,300, 47% over about 50,000. No allowed
       P reaches the plan, since P = 3 saved only 6,000 cells against P = 4.
     - low
     - Open. The count is given in the specification, section Cell count and
       outline.
     - the synthesis cell count (``make synth``). The tap count at P = 3 is
       an estimate until the floorplan stage runs on that netlist.
   * - DR-20
     - A reference that waits behind targets has up to four beats accepted
       (the documents said three) and reads WINDOW_SIZE only when its load
       starts. A reference of up to four beats can be accepted whole, and a
       write acknowledged after its last beat then still applies, against
       the interface's statement.
     - low
     - The interface specification now states that WINDOW_SIZE is read at
       the edge at which the load starts, after every earlier target has been
       encoded. A write performed by the core before that edge applies, and
       a write requested after the reference's fifth beat is accepted does
       not. The same wording fixes the settings of a target, where a write
       acknowledged after a short target's last output beat can still have
       been performed before the target sampled it.
     - not yet run. A ``registers`` case that writes WINDOW_SIZE while a
       short reference waits behind targets is proposed.
   * - DR-21
     - The interface said that ``reg_rdata`` is 0 as ``reg_rst_n`` asserts,
       but the front end clears it synchronously.
     - low
     - The interface specification now states what the RTL does.
       ``reg_rdata`` is cleared at the first ``reg_clk`` edge after
       ``reg_rst_n`` falls, or the second when the fall comes too close to
       an edge, and reads 0 until the next access is acknowledged.
     - not yet run. A check of ``reg_rdata`` in ``resets`` at the second
       ``reg_clk`` edge of each ``reg_clk`` reset is proposed.

The rows below come from a third review of the plan, which worked four cases at the
selector, the target boundary and the register port. Two of them held for the design as
built. The register port failed one, and the bench showed it before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-22
     - Positions 100 and 101 both match 16 bytes. The extension read is
       requested for position 100, and the lazy rule then copies from
       position 101, whose bytes beyond 16 nobody compared. Taking the
       returned result would lengthen that copy with bytes verified for
       the other candidate.
     - high
     - No fault in the design. A stream opens only when it was requested
       for exactly the lane that the selector picks, so the copy ends at its
       16 compared bytes and the read is dropped. The specification, section
       Selector, now says so.
     - ``deferred_copy`` (a copy against a copy and a copy against a run,
       with gaps and back-pressure), and the model test of the same case,
       which fails on a model without the lane check
   * - DR-23
     - At a target boundary, a copy's late extension read meets the next
       target's first windows, so the next target's bytes would depend on
       when it arrives, or a short ring would stop the last windows from
       draining.
     - high
     - No fault in the design. The next target's first window enters only
       after the last window of the previous one has been decided, and the
       ring-short freeze does not apply while a target drains. The
       specification, section Lockstep windows and stalls, states the
       freeze scope.
     - ``target_boundary`` (the next target at once, 30 cycles later, held
       behind its first beat, and absent), and its model test
   * - DR-24
     - ``reg_rst_n`` falls just before the edge at which the front end
       raises its request. Some access flip-flops clear and others do not,
       so the core performs a mixed write. A core reset can also clear the
       read data between the completion and its capture.
     - high
     - The access registers and the core's read data have no reset and load
       one cycle before their level rises. The front end registers the
       core's reset before deciding on it. The interface specification,
       section Register accesses at a reset, gives the outcome of each case.
     - ``register_reset``, which failed on the design before the fix
   * - DR-25
     - A request raised in the first ``reg_clk`` cycle after ``reg_rst_n``
       rises could hang, or a request held through the reset could be taken
       as new.
     - medium
     - No fault in the design. The request synchronizer runs through the
       reset, and the last sample before the release counts as the required
       low. The interface specification states that a request high at the
       release is never acknowledged and must be withdrawn.
     - ``first_access``

The rows below come from a review of the third pass's clock tree and elbow floorplan, made
before the tree was routed. Unless a row names another run, a figure at a corner was read in
a session of its own on the database of the tree stage of the third pass (run
cts-third-pass), with placement estimates and the clock wires at M5's resistance, and a
latency is the late arrival with that corner's derates.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - The tree stage tells the timer of its edits with ``sta::network_changed``, which
       drops the constraints' clocks, and with them the derates and the clock pin's driving
       cell. On the stage's own database one such call turns two clocks and a flip-flop
       median of 454.4 ps at ``SS_eol`` into no clock and 401.6 ps. Every figure from
       FLW-0084 to FLW-0103 is such an underated, unclocked arrival. The log's leaf means of
       391.9 to 447.6 ps are 443.3 to 503.3 ps at ``SS_eol``, and the 25 ps leaf stage, the
       22 ps delay step and the 10 ps tolerance are nominal figures. The slew pass on global
       routes now being added to the routing stage calls the same procedure before
       ``repair_timing``, which would then repair without clocks.
     - high
     - Read the constraints again after every ``network_changed`` and stop any measurement
       that finds no clock. The log then gives ``SS_eol`` figures, and the step and
       tolerance are set in them.
     - the tree stage of the third pass (run cts-third-pass), read again in a session of its
       own on that stage's database. No check in the flow stops on a timer without clocks
       yet.
   * - DR-27
     - The tree stage leaves 64 tree pins on 17 nets over the 50 ps clock limit at SS, worst
       81.1 ps at ``clkbuf_0_clknet_gate_clone_60/A``, and 13 at ``FF_eol``, although
       nothing after the tree may edit it. The slew pass skips nets driven by a clock gate
       or a fixed trunk cell, and the SRAM feeds and delay cells come after its last pass.
       Thirteen gates drive 39 to 83 um to the first buffers of their trees (50.7 to 81.1
       ps), the three branch nets reach 54.9 to 69.4 ps, and ``clknet_split_209``, one
       BUFx16f, drives the first repeaters of seven SRAM feeds and five lifted gates across
       157 um (52.0 to 74.5 ps).
     - high
     - Run the slew pass last in the tree stage, let it upsize gates and branch buffers or
       split their nets, and give each SRAM feed's first stage a net of its own. The stage
       fails while any tree pin is over 50 ps at SS on its own estimates.
     - run cts-third-pass. The project's clock check on that database is not yet run.
   * - DR-28
     - Each SRAM feed stage is costed at the median leaf stage (25.0 ps, FLW-0084), but a
       BUFx12 driving a 37 to 45 um segment takes 36 to 49 ps at ``SS_eol``. The longest
       feed, to ``u_ref_bank[0]`` over 259.2 um with five repeaters, keeps every stage at
       20.0 to 28.2 ps of slew, but its six stages take 237.7 ps at ``SS_eol``, about 218 ps
       without the derates, against 150 ps planned, and its pin arrives 46.5 ps after the
       flip-flop median of 454.5 ps. All 19 SRAM pins arrive after the median, 14 of them by
       more than 20 ps, and ``u_ref_bank[2]`` is the block's latest sink (503.3 ps). The
       code weighs lateness three times earliness instead of refusing it, and the leaf
       balance then pads early SRAM leaves toward the 90th percentile, as it did for the
       output FIFO's SRAM. One north-centre net feeds bucket banks 0 and 1, reference banks
       2 to 5 and ring bank 0, so reference banks 4 and 5 hang 118 and 131 um away on
       another region's tree. At ``FF_eol`` 771 SRAM input pins missed hold before repair,
       worst -91.0 ps at ``u_bucket_bank[1]`` ``we_in``, whose loader register is clocked at
       229.7 ps (early) and the bank at 320.7 ps (late). The repair then added 5,812 hold
       buffers.
     - high
     - The rule that a feed never passes the median is right, since an SRAM input needs 50
       ps of hold and the read path has margin. Cost each feed from the timer once it is
       placed and move its tap until the pin is at or below the median, take taps only from
       the macro's own region, and leave SRAM leaves out of the 90th-percentile balance.
     - run cts-third-pass (FLW-0083), and the repair after the tree in the third pass (run
       cts-repair-third-pass) for the hold buffers
   * - DR-29
     - For 2,747 register pairs (every eighth flip-flop with up to three of its register
       startpoints), the launch branch below the last shared tree cell has a median of 254
       ps in 8 stages and a 90th percentile of 353 ps in 11 stages at ``SS_eol``. The late
       1.10 against the early 0.95 costs about 0.14 of that, 35 to 48 ps. Launch late less
       capture early is 50.3 ps at the median, 73.3 ps at the 90th percentile and 117.3 ps
       at worst. For hold, capture late less launch early is 18.7, 37.5 and 53.7 ps at
       ``FF_eol`` and 33.7, 60.3 and 78.9 ps at ``SS_eol``, before the 10 ps uncertainty.
       The late latency spreads over 60.5 ps at ``SS_eol`` and 56.4 ps at ``FF_eol``, which
       leaves about 20 ps of the 80 ps for routing. Paths part this high because the regions
       part at the trunk, because gates sit in other regions (of the 719 flip-flops of the
       north-west region, 247 hang below the north-centre branch and 192 below the
       south-west one), and because 1,559 BUFx2 cells each delay one gate or leaf.
     - medium
     - Take a gate only onto nets of its own branch, put the delay for a group of early
       leaves at their common driver, and bring the late tail earlier before padding the
       rest. The flip-flops spread over only 18 ps from the 10th to the 90th percentile, so
       the tail (the SRAMs of DR-28 and the gated tree of ``clkgate_clone_63`` at 497 ps)
       sets the skew.
     - run cts-third-pass, and run cts-repair-third-pass, whose hold closes at +12.5 ps at
       ``FF_eol`` after 5,812 buffers. Skew on routed wires is not yet measured.
   * - DR-30
     - A lifted gate's clock leads its flip-flops by its own tree. Gate clock pins arrive at
       270.7 to 380.7 ps at ``SS_eol`` against a flip-flop median of 454.5 ps, so an enable
       path loses up to 184 ps against a register path. The worst setup of the tree's
       database is such a check, -57.8 ps at ``u_loader.u_head_gate``, whose enable comes
       from ``u_encoder_core.run_q`` (clocked at 463.6 ps) while its clock arrives at 252.8
       ps from the north-centre tree, with a 61.1 ps setup time. Like DR-16, it runs from
       the encoder core's run register to the loader. The lift also crosses regions within
       its 40 um reach, so two BUFx4 in front of the north-west branch left that region's
       median at 314.2 ps in the log (314.9 ps before, FLW-0096 and FLW-0099).
     - medium
     - Lift a gate only as far as its enable's slack allows and only within its branch. The
       repair after the tree closed this path (+15.2 ps at ``SS_eol``) with SLVT cells and
       wire buffers on the enable, which routing can slow again.
     - run cts-third-pass and run cts-repair-third-pass
   * - DR-31
     - The leaf and trunk rule keeps nets apart, but the router still takes trunk nets below
       M5. In the second pass, with the same router settings, 116 of 2,773 nets that reach
       no register or SRAM clock pin had M2 to M4 guides in gcells that hold none of their
       pins (run grt-margin15). After detailed routing 73 such nets had more than 2 um of M2
       to M4 wire beyond the 3 um of pin access, 1,178 um in all, such as 65.1 um on
       ``clknet_sram_15_1`` (run route-second-pass-full). Only 9 nets were mixed then. The
       routing stage's three incremental routes after the detour check, each after a
       detailed placement that may move any unfixed tree cell, are checked neither for
       layers nor for detours.
     - high
     - Fix the placement of every tree cell after the tree stage, check every trunk net's
       guides for M2 to M4 outside its pin gcells after the last incremental route and stop
       on any, and run the clock check's layer part on each routed and ECO database.
     - runs grt-margin15 and route-second-pass-full. The third pass is not yet routed.
   * - DR-32
     - The detour stop judges length only, and only on the first global route. It stopped
       the third pass twice (run grt-third-pass): on 40 trunk nets with a quarter of M5 to
       M7 held back, and on 24 with a tenth, although that route had no overflow on any
       layer and used 0.47% of M7. The worst lie mostly in the hub south of the notch corner
       (x 158 to 208 um, y 56 to 103 um), where the trunk's horizontal runs have only M6
       beside the south-east arm's 512 read bits. ``clknet_gate_clone_48`` took 183.5 um for
       a 48.2 um tree, roughly 25 ps more on M5, and ``clknet_sram_10_feed_1``, whose leg
       runs at y = 91 um across bucket banks 4 to 6, took 128.8 um for 47.9 um. Half the
       flagged nets pass the bound by less than 20 um, about 2 ps, so the stop can halt a
       good tree, while leaf nets and the later reroutes are never judged.
     - medium
     - Judge a trunk net by how far its sinks' arrival moves from placement estimates to
       global routes (stop above 5 ps) and keep the length ratio as a warning. Judge again
       after the last incremental route and in every ECO stage, run feed legs over rows as
       the trunk's are, and keep gate and split nets in the hub short.
     - run grt-third-pass, both attempts (FLW-0122 and FLW-0123)
   * - DR-33
     - The crossing table undercounts. 1,479 nets cross the arm boundary (y = 105.57 um) in
       the placed database of the third pass (run place-third-pass), against about 840. It
       leaves out the bucket read data that the loader's insertion takes north (8 x 16
       bits), the ring's write path through ``u_encoder_core.u_lookup``, of whose 1,493
       cells the placer put 902 north of the boundary, and the clock, whose tree crosses on
       40 nets (run cts-third-pass), not 2. The track counts agree with the tech LEF pitches
       (M3 0.036 um, M5 0.048 um, M7 0.064 um) and with the grid, whose M5 straps take 2.9
       um of the boundary's 157.3 um and 8.2 um over the bucket row. With the same macros,
       the second pass routed 1,440 wires across the middle of the bucket row (923 on M3,
       436 on M5, 81 on M7), about 18% of the tracks, without overflow. The vertical tracks
       therefore need no widening. The horizontal demand at the hub, where the detours of
       DR-32 lie, is not counted. There 1,332 M4 and 505 M6 wires crossed x = 161.6 um below
       the notch, about 62% of M4's tracks.
     - low
     - Correct the table, and add the horizontal count at the hub with the clock's M6 runs.
     - run place-third-pass, and runs grt-margin15 and route-second-pass-full
   * - DR-34
     - A gate lifted onto a net below another gate would be gated twice, and an SRAM fed
       from such a net would lose its free-running clock.
     - low
     - No fault in the tree and routing stages. Both take their candidates from the nets
       above every gate, a gate moves only from such a net, and the later edits (separation,
       delay cells, splits) put buffers on the same net. No check holds this after the ECO
       stages, so the tree's net rule check should also fail when an SRAM pin or a lifted
       gate has a gate above it.
     - reviewed in the tree and routing stages' scripts. The ECO stages were not reviewed.
   * - DR-35
     - The specification says the clock check reads skew at every corner and mode, but it
       reads skew in the functional mode at ``SS_eol`` and ``FF`` only, so a skew miss at
       ``TT``, ``SS`` or ``FF_eol`` passes.
     - low
     - Read skew at all six corners by default, or state the two corners in the
       specification with the reason.
     - reviewed in the clock check's code, not run
