Window end on an odd beat
=========================

Bench case ``window_end`` sets a window whose last byte is the first byte of an odd input beat.
The loader then writes the reference's last word from two beats, and the second keeps one byte.
A loader fault that drops that byte fails the case. It is the only case with this window end.
The block's sign-off figures stay those of run signoff-register-bound. The gate-level runs of the
new case are not made.

The case
--------

The loader writes two input beats to one 16-byte word of a reference bank (specification,
section Reference load). It writes an even beat alone when that beat ends the kept bytes. In all
other cases the word waits for the odd beat. With a window of 16k + 9 bytes, the even beat at
index 16k keeps 8 bytes with 9 left. The word must then wait for the odd beat, which keeps one
byte, the last of the window.

``model/make_cases.py`` generates ``tests/cases/window_end``:

- WINDOW_SIZE is 2057 (16 x 128 + 9).
- The case loads two references: one of 2200 bytes, of which 143 are dropped, and one of 2057
  bytes.
- The last kept byte of each reference is not zero.
- Each reference is followed by two targets:

  - The first copies from position 1984 to the window's end (copy of 73 bytes at 1984). After
    the longer reference it goes on with the dropped bytes, which the copy must not take.
  - The second copies the window's last 9 bytes from position 2048, then the last 17 bytes
    (copies of 9 at 2048 and 17 at 2040).

The bench plays the case after ``deferred_copy``, in run ``test=deferred_copy,window_end``, so it
keeps its twelve runs. The case adds 600 input beats to the run, and the run takes 0.7 s of
simulation.

``tests/test_model.py`` holds the case to its purpose at POSITIONS 3 to 6:

- the window is 9 past a multiple of 16;
- REF_DROPPED_BYTES is 143 and no error bit is set;
- every target has a copy that ends at the window's last byte, which is not zero.

A copy of the generator with a window of 2056 makes the test fail at all four POSITIONS.

The fault it catches
--------------------

The mutated copy has one change to ``rtl/dme_loader.sv``: the even beat's word write condition
``ref_room <= 16'd8`` becomes ``ref_room <= 16'd9``. That loader writes the even beat alone at 9
bytes of room and clears the pending half. The odd beat then writes nothing. The bank word keeps
zero in place of the window's last byte. The mutated copy is in the build folder and is not
committed.

``signoff run signoff/dme.toml --only bench`` on the mutated copy (bench of commit 879092e):

- Eleven runs pass.
- Run ``test=deferred_copy,window_end`` fails at the case's first output beat:

  ::

      BENCH FAIL window_end at 29762.4 ns, cycle 29763: case window_end, output beat 0 (target 0):
      expected tdata 0a3b4001408f4902 tkeep ff tlast 0, got tdata 3b434001408f4802 tkeep ff tlast 0

The output is COPY(72, 1984) in place of COPY(73, 1984), and the window's last byte (0x43)
opens the ADD that follows.

Function on the sources (run function-window-end)
-------------------------------------------------

Run function-window-end is ``make signoff-function`` (``signoff run signoff/dme.toml --only
lock,design,bench,mutants,coverage -j 8``) on the commit 879092e tree (about 9 minutes):

- lock 2 of 2, design 14 of 14, bench 16 of 16 (194 s);
- coverage 99.4% of lines (1,755 of 1,765) and 98.4% of branches (657 of 668);
- mutants 28 of 30 and 16 of 20. The survivors are 25, 28, 93, 94, 101 and 110, the same as in
  run signoff-register-bound.

A CI run of .ci/run on a clean clone of commit 879092e, with an empty HOME, passed with exit 0.

The stopped rebuild (runs grt-window-end, drt-window-end)
---------------------------------------------------------

The gate-level runs of the new bench run need the synthesized netlist and the routed
database. The machine's build folder was empty, so the block was built again. The build used the
flow of commit 879092e, whose stage inputs are those of commit bc43651, with
``GRT_DETOUR_RATIO=6.0`` at 8 threads (12 for detailed routing).

The stages ran slower than in run signoff-register-bound. Placement, the clock tree and the tree
repair ran beside the CI run. The global route ran alone for all but its first five minutes and
still took 1.8 times as long.

==============  ==================  ======================
Stage           seconds             signoff-register-bound
==============  ==================  ======================
place           1,907               1,109
cts             956                 518
cts_repair      653                 320
grt             1,232               699
==============  ==================  ======================

The global route (run grt-window-end) gave:

- setup +5.9 ps and hold +14.7 ps on global routes at ``SS_eol`` (hold at ``FF_eol``);
- 9 tree nets over 40 ps at a sink;
- leaf means from 438.3 to 523.7 ps;
- 5 trunk detours, the worst ``clknet_split_59`` at 159.0 um for a 92.6 um tree (1.72 times).

These are run grt-fourth-pass's figures, not those of run grt-register-bound.

Detailed routing (run drt-window-end) was stopped in its second iteration, about 1 h 17 min into
the stage. Its first iteration took 46 minutes and left 29,719 violations. The ECO stage had taken
7,320 s in run signoff-register-bound. At this pace, the ECO stage and the sign-off run could
not end in the time left for this change. No database of this build was streamed or signed off.
