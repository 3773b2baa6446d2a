Gebze-DME specification
=======================

Gebze-DME is the delta-match encoder of the storage replication accelerator.
It loads a reference of up to 32 KB from a 64-bit AXI4-Stream input, and then
encodes every target of up to 8 KB that follows on the same stream as
VCDIFF-style ADD, COPY and RUN instructions against that reference. Each
target leaves as one packet on a 64-bit AXI4-Stream output. A four-phase
register port on its own clock sets the window size, the minimum match and
the cost weights, and reads the status and the counters.

The block is closed flat on ASAP7 at 1.0 GHz for the ten-year long-life
grade. It holds 19 SRAM macros and, at P = 3, about 67,000 standard cells.
The ports, the packet and instruction formats and the registers are
specified in the interface specification. A reference model reproduces the
encoder's output byte for byte, and the testbench compares the RTL with it.

Names
-----

=========================  ===================================================
Item                       Name
=========================  ===================================================
Top module and level       ``dme``
Sizing parameter           ``POSITIONS`` (P) in ``dme_pkg``, 3 to 6, set to 3
Clocks                     ``core_clk`` (1.0 ns), ``reg_clk`` (10 ns), both
                           10 ns in scan shift
Resets                     ``core_rst_n``, ``reg_rst_n``, active low
Modes                      ``func``, ``scan_shift``
Corners                    ``SS``, ``SS_eol``, ``TT``, ``TT_eol``, ``FF``,
                           ``FF_eol``
=========================  ===================================================

P is the number of target positions that the encoder takes in each cycle.
Every unit and the reference model work for each P from 3 to 6, and the
throughput budget scales with it. We build at P = 3, the value whose netlist
comes nearest 50,000 cells (section Cell count and outline). The stage table
and the worked figures are given for P = 4, the plan's reference, and the
figures at P = 3 are stated beside them where they differ.

Memories
--------

==========================  ===================  ==============================
Instances                   Macro                Use
==========================  ===================  ==============================
``u_ref_bank[0..7]``        ``fakeram_256x128``  reference, 16-byte words
``u_bucket_bank[0..7]``     ``fakeram7_256x32``  bucket table
``u_ring_bank[0..1]``       ``fakeram_256x64``   4 KB target ring
``u_out_fifo_ram``          ``fakeram_256x64``   2 KB output FIFO
==========================  ===================  ==============================

Each macro sits behind a wrapper (``dme_sram_256x128``, ``dme_sram_256x32``,
``dme_sram_256x64``) whose macro instance is ``u_macro``. Read data is used
only in the cycle after a read with ``ce_in`` high. The kit's behavioural
models OR a written word into the old one, so every simulation names our own
model of each macro, which has the kit's pins, overwrites on a write, gives X
after a cycle without ``ce_in`` and corrupts the whole array on an unknown
address or write enable.

The memories are laid out as follows.

- Reference byte i is in 16-byte word i/16, in bank (i/16) mod 8, row
  (i/128) mod 256, byte lane i mod 16 (byte 0 in bits 7 to 0). Divisions
  here and below are integer divisions.
- The ring holds 512 words of 8 bytes. Word k is in ``u_ring_bank[k mod 2]``,
  row (k/2) mod 256. Every target starts on a new word.
- The output FIFO holds 256 words of 8 bytes.

Every memory is single-ported. The reference banks and the bucket table are
therefore written only while no target is being encoded.

Pipeline
--------

The stages below are for P = 4. The cycle is the one in which a window of
positions reaches the stage when nothing stalls.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
0      ring read issued
1      ring word into the target window buffer
2, 3   hash of each position
4      bucket arbiter and request crossbar
5      address registers beside the bucket banks
6      bucket read
7      return crossbar and way choice, one candidate per position
8      reference arbiter and request crossbar
9      address registers beside the reference banks
10     reference read, read data registered beside each bank
11     return crossbar and alignment to 16 bytes per lane
12     16-byte compare and run length of every lane
13     lazy selector, first extension read requested from stage 12
14 on  instruction encoder, literal buffers, byte packer, output FIFO
=====  ========================================================================

The target window buffer is filled from the ring only as the hash stage needs
it. A ring word is read in the first cycle in which the window entering stage
0 needs it for its hash bytes (b to b + P + 2, where b is the window's first
position), and never earlier. A byte is therefore decided a fixed number of
run cycles after its word is read, plus any holds, as section Ring read to
decision derives.

The buffer is a row of whole 8-byte words, ``WINDOW_BUFFER_BYTES`` in
``dme_pkg``. In every cycle it holds at least the target bytes from b_SEL to
b_SEL + 12P + 2 that exist, where b_SEL is the first position of the window at
the selector. The compare stage, the extension reader and the literals take
their target bytes from it.

==  ============
P   Buffer bytes
==  ============
3   64
4   72
5   88
6   104
==  ============

Bank conflicts drop lookups and candidates instead of stalling, so they cost
compression and never latency.

Lockstep windows and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window w of a target holds positions wP to wP + P - 1. A target of N bytes
has ceil(N/P) windows. A lane whose position is N or more is empty. A
zero-length target travels as one empty window, marked first and last with
no valid lane, so that the selector emits its END. Windows move through the
encoder in lockstep.

- A window enters stage 0 only when the ring holds min(N, b + 2P + 3) bytes
  of its target, where b is its first position. At P = 3 it needs two bytes
  more, min(N, b + 11), because the second extension read there takes target
  bytes two positions beyond those that the hash stage has read.
- The encoder freezes while the window that waits for stage 0 is short of
  those bytes, or while the instruction encoder has no room for five more
  events of the largest size. A freeze is registered one cycle ahead and
  stops every stage from the ring read to the selector, together with the
  extension slot and the hold history. A frozen cycle has no effect on them
  at all. The instruction encoder, the packer and the output FIFO are not
  frozen. They go on with the events that they hold and wait only for the
  output.
- The first window of a target enters stage 0 only after the selector has
  decided the last window of the previous target. Every target therefore
  starts from an empty pipeline with the carried match, the extension stream
  and the hold history cleared.
- Once the last window of a target has entered stage 0, no window waits for
  the ring until the selector has decided it. Empty windows follow it, and
  the ring cannot freeze the encoder, so the target drains and its END
  leaves whether or not the next target has arrived. A next target that
  pauses after its first beat delays only itself. No extension read of a
  target is issued after its END, and one still in flight then is dropped,
  so no read of one target meets a window of the next at the reference
  arbiter.

A cycle in which the encoder is not frozen is a run cycle. All the rules
below count run cycles only. The output is thus a function of the reference,
the target and the settings, and never of stream timing or back-pressure.
Because both freezes and holds are known one cycle before they stop the
macro stages, no read is issued into a stopped stage and no read data is
lost.

Reference load
--------------

A reference packet waits until every earlier target has been encoded. Up to
four of its beats are accepted into the loader's input buffer before
``s_axis_tready`` falls, and they are held there until the last earlier
target has been encoded. The load starts at the first ``core_clk`` edge at
which the reference's first beat waits at the head of that buffer, every
earlier target has passed the packer, and no target word waits to enter the
ring. The loader then clears the bucket table, which takes 256 cycles with
all eight banks written in parallel, and writes the reference's 16-byte words
into the reference banks. Bytes at index min(WINDOW_SIZE, 32768) or above are
dropped and counted. The bytes kept form the reference, of length
``ref_len``.

WINDOW_SIZE is read at the edge at which the load starts, not when the first
beat is accepted. A write that the core performs at an earlier edge applies
to this reference, and one performed at that edge or later applies to the
next. No beat of the reference is taken from the buffer before the clear has
ended, so a reference of up to four beats that waits behind targets can be
accepted whole before its window size is read.

Every reference position q that is a multiple of 8 with q + 4 <= ``ref_len``
is inserted into the bucket table, in increasing q. Position 8k comes from
beat k, when that beat keeps at least four bytes. The insertion is a
read-modify-write of one bucket row. The loader stalls the stream when a read
and a pending write meet in one bucket bank, and forwards the pending row
when two insertions meet in one row.

Bucket table
~~~~~~~~~~~~

The hash of the four bytes x0 to x3 at a position is taken on the
little-endian word w = x0 + 256 x1 + 65536 x2 + 16777216 x3::

    h = ((w * 0x9E3779B1) mod 2^32) >> 20

The 12-bit value h gives the bank h[2:0], the row h[10:3] and the check bit
h[11], which the index does not use.

A row holds two ways, ``{check1, pos1[14:0], check0, pos0[14:0]}``, and a
cleared row holds 0x7FFF_7FFF. Position 0x7FFF marks an empty way and can
never be inserted, since only multiples of 8 are. An insertion writes the new
check bit and position into way 0 and moves the old way 0 into way 1.

Targets and lookup
------------------

A target packet is written into the ring, and the next target may enter the
ring while the current one is encoded. Bytes at index 8192 or above are
dropped and counted. Each target starts on a new word, so a target of N kept
bytes takes ceil(N/8) words, and a zero-length target takes none. Beside the
ring a queue of four entries holds the length of every target whose last
word has been written, the target being encoded first. A word is free once
the encoder has read it into the window buffer, and a length entry once the
selector has decided the target's last window. The loader writes its next
word only while fewer than 512 words are unread and fewer than four lengths
wait. A run of short targets therefore stops the loader when four complete
targets wait, however few bytes they hold.

The two ring banks are single-ported and shared by the loader's write and the
encoder's read. The read is issued in the cycle in which its window leaves
stage 0 and cannot wait, so it always wins. When it falls in the bank of the
loader's next word (word k is in bank k mod 2), ``ring_wr_ready`` is low for
that cycle, and the loader keeps the word and writes it in a later cycle. At
P = 3 the encoder reads a word in 3 of every 8 run cycles, so a loader that
writes in every cycle meets a read in about 3 cycles of 16. This costs no
sustained throughput, because the loader can write 8 bytes a cycle and the
encoder takes P.

The read is enabled by ``run_q`` and ``adv_q`` of the encoder core, so
``ring_wr_ready`` and the ring banks' enables and addresses are a few gates
from those flip-flops. The loader uses ``ring_wr_ready`` in its pop logic,
its input buffer counters and the enable of its ring write clock gate. This
path runs from the elbow to the loader beside the notch and is watched in
placement. ``s_axis_tready`` still leaves a flip-flop and is not on it.

Without this enable (mutant 93 of run signoff-eco-port) the word that a frozen
encoder waits for is read in the frozen cycle instead of the next run cycle.
The word is then freed before the freeze ends, so ``s_axis_tready`` can take
one more beat while the output is held. The output bytes and the counters do
not change, and neither the interface nor the model fixes that cycle or that
beat, so no check against them can fail on it.

Position p of a target has a lookup when p + 4 <= N and a reference has been
loaded since the core reset. The bucket arbiter takes the lanes of a window
with a lookup in increasing order.

- A lane whose bank has no grant yet is granted, and the bank is bound to
  the lane's row.
- A lane whose bank is bound to the same row shares the grant.
- Any other lane loses its lookup, which is counted in LOOKUPS_DROPPED.

A granted or sharing lane takes way 0 as its candidate if ``check0`` equals
h[11] and ``pos0`` is not 0x7FFF, or else way 1 under the same test, or else
has no candidate. This part of the encoder depends on the data alone.

Match path
----------

The match path runs from the reference arbiter to the selector. MIN_MATCH,
COPY_WEIGHT, RUN_WEIGHT and LAZY_MARGIN are sampled when window 0 of a target
reaches stage 8, and the target uses those values throughout. The state of
the match path is held in these registers.

- ``adv``: stages 0 to 12 advance at the end of this run cycle. It is 1 at
  the start of a target, and next cycle's value is the inverse of this
  cycle's hold.
- Windows at stages 8 to 12 (S8 to S12), the window at the selector (SEL),
  and a skid of one window.
- The carried match: active, copy or run, start position, reference address
  of the start, end of the verified bytes (``cm_end``) and open.
- The extension stream: state (idle, pending, live, dead), lane, next read
  index k, base reference address A and base target position T0, the number
  of reads returned in full, and the reads in flight. Read k, for k >= 1,
  covers reference bytes from A + 16k and target bytes from T0 + 16k.
- The hold history, the number of hold cycles of each of the last H windows
  decided. H is 17 at P = 3 and 15 at P = 4 to 6.

Every run cycle evaluates the steps below, each from the register values at
the start of the cycle. Window 0 of a target is in S8 in the target's first
run cycle.

Selector
~~~~~~~~

The selector decides the window in SEL, whose first position is b.

1. If the carried match is active and open and ``cm_end`` < b + P, the
   selector holds while the hold cycles in the history plus those already
   spent on this window number fewer than 20 - H, which is 3 at P = 3 and 5
   at P = 4 to 6. A hold decides nothing and counts one in HOLDS. Otherwise
   the copy is forced closed at its verified bytes, which emits
   COPY(``cm_end`` - start, address), ends the stream and goes on with the
   window.
2. The skip s is ``cm_end`` - b clamped to 0 to P when the carried match is
   active, and 0 otherwise.
3. Every lane l >= s with p < N gets its options. A copy is eligible when the
   lane has a granted candidate with match length m >= MIN_MATCH and m -
   COPY_WEIGHT > 0, and a run is eligible when its run length r >= MIN_MATCH
   and r - RUN_WEIGHT > 0. The lane's option is the eligible one with the
   larger gain (m - COPY_WEIGHT or r - RUN_WEIGHT), the copy on a tie.
   The gain takes no account of the address, so copies of equal length have
   equal gains wherever they point.
4. L0 is the lowest lane >= s with an option. The lazy rule moves the choice
   to L = L0 + 1 when that lane exists and has an option whose gain minus the
   gain of L0 is at least LAZY_MARGIN, so at a margin of 0 an equal gain
   defers. Lane L0 then becomes a literal.
5. Lanes from s with p < N that the new match does not cover are literals,
   emitted in lane order around the new instruction.
6. The new match at position p_L replaces the carried match, with its end at
   p_L plus its length. It is open when it is a copy with m = 16, the pending
   stream belongs to exactly this lane of this window, and p_L + 16 < N. An
   open copy makes the stream live and is emitted later. Any other match
   emits its COPY or RUN at once. A pending stream of this window that does
   not become live ends. This is the case when the skip or the lazy rule
   moves the match off the lane that requested the stream, or when that lane
   takes a run. A copy chosen at another lane then ends at its 16 compared
   bytes, and read 1, already issued for the requesting lane, is dropped
   when it returns.
7. Without a new match, the carried match becomes inactive when it is not
   open and ``cm_end`` <= b + P.
8. After the last window of the target is decided, END is emitted and the
   carried match, the stream and the hold history are cleared.
9. A decided window shifts its count of hold cycles into the hold history.

One cycle emits in this order: a forced COPY, then the lanes in order with
the new instruction in its place, then END.

The open flag of the carried match acts only through the hold, the forced
close and rule 7, and each of these needs a window that an open copy does not
reach past. At P = 3 no such window reaches the selector (section Ring read
to decision), so a fault in the flag, such as mutant 101 of run
signoff-eco-port, changes no output.

Extension reader
~~~~~~~~~~~~~~~~

A copy whose first compare matched all 16 bytes is extended 16 bytes at a
time by the extension reader. The request is made from the compare stage, one
cycle before the selector decides.

- Request. In a cycle with ``adv`` = 1, when no stream is pending or live,
  the lowest lane of the window in S12 that has a granted candidate with
  m = 16 and, while the carried match is active, a position at or after
  ``cm_end`` requests a stream. The stream becomes pending with A
  equal to the candidate and T0 equal to the lane's position.
- Issue. Read 1 is issued in the cycle after the request and read 2 in the
  cycle after that, while the stream is pending or live. Read k >= 3 is
  issued in the first cycle in which the stream is live, read k - 2 has
  returned 16 matching bytes or returns them at the end of this cycle,
  T0 + 16k < b + 13P - 16 for the window in SEL, and T0 + 16k < N. At most one read is issued in a cycle, also in a cycle
  without ``adv``. The reach of 13P - 16 bytes past the selector's window
  keeps every read inside the bytes that the hash stage has already brought
  into the window buffer.
- Result. The result of a read issued in cycle i is applied at the end of
  cycle i + 4. Its length is the number of leading bytes j from 0 to 15 with
  A + 16k + j < ``ref_len``, T0 + 16k + j < N and equal reference and target
  bytes. A result is ignored unless it belongs to the stream that is live,
  and also in a cycle where the selector forces the copy closed. A read of
  a stream that has ended can still be in flight when the next stream is
  live, so every read carries its stream.
- A result of 16 adds 16 to ``cm_end``, and a shorter result adds its
  length. The copy closes after a shorter result, or when ``cm_end`` reaches
  N. Closing emits COPY(``cm_end`` - start, address) and ends the stream.

An extension read travels in its own slot through the arbiter, the banks,
the crossbar and the compare, and never stops for a hold, since a hold waits
for it. A result that closes a copy always falls in a cycle where the
selector holds or skips a whole window, so it never lands among literals.

At P = 3 the condition T0 + 16k < N never stops a read. The read that reaches
N closes the copy four run cycles after its issue, while the reach allows the
next read only once the selector has moved 14 bytes on, which takes five run
cycles, so a fault in that condition, such as mutant 94 of run
signoff-eco-port, changes no output.

Reference arbiter and compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference arbiter works on the window in S8 in cycles with ``adv`` = 1.
The extension read issued in the same cycle takes its banks first. A read of
reference address a needs bank (a/16) mod 8 and, when a is not a multiple of
16, also the next bank. The lanes follow in increasing order.

- A candidate whose position the active carried match covers (p <
  ``cm_end``) is dropped without counting.
- A candidate whose banks are all free is granted and takes them.
- Any other candidate is dropped and counted in CANDIDATES_DROPPED.

The compare gives each granted lane its match length m, the number of leading
bytes j from 0 to 15 with c + j < ``ref_len``, p + j < N and equal bytes,
where c is the candidate. Every lane with p < N also gets its run length r,
the number of leading j from 0 to 15 with p + j < N and target byte p + j
equal to target byte p.

At the end of a cycle with ``adv`` = 1 the windows move one stage and the
next window (or an empty one) enters S8. The window leaving S12 goes into
SEL, or into the skid when the selector holds. In a cycle without ``adv`` the
skid moves into SEL unless the selector holds.

Instruction encoder and output
------------------------------

The instruction encoder turns the selector's events into the byte stream that
the interface specification gives in section Output format. Literals wait in
one 128-byte ring, built from the two 64-byte literal buffers, until their
ADD is closed. An ADD can therefore start anywhere in the ring and span both
buffers. An ADD is closed at 64 literals or when a COPY, a RUN or the end of
the target follows. The byte packer builds whole 64-bit words with a last
flag and the byte count of each target.

The instruction encoder raises ``out_ready`` only while its event queue and
the literal ring have room for five more events of the largest size. Five
events can still arrive after the state that lowers it: the one being
decoded, the one at the input, the one that the selector forms in the same
cycle, and two more while the freeze passes through ``out_ready`` and the
core's run register.

The output FIFO is a bypass FIFO. Words go straight into a flop buffer of
four words in front of the output register while the macro holds nothing.
Reads of the macro win its single port, and a word is written to the macro
only in a cycle where the flop buffer cannot take it. A backlog therefore
drains at one word, or 8 bytes, a cycle once the output is ready, where
strict alternation of writes and reads would cap it at 4 bytes a cycle. The
macro word has no room for ``m_axis_tlast`` and ``m_axis_tkeep``, so a queue
of 16 end markers, each holding the word count and the last word's byte count
of one target, sits beside it. The packer stalls while that queue is full.

Two faults here change no output. At P = 3 an event writes at most three
literals, into the columns from the write pointer on, so the row that the
ring gives the columns six and seven places on is never used, and mutant 28 of
run signoff-eco-port changes only that row. A write enable held high on the
FIFO macro (mutant 25 of the same run) writes only the word that is read in
that cycle, and the macro returns the old word, which is written again before
its next read.

Derivations
-----------

Ring read to decision
~~~~~~~~~~~~~~~~~~~~~

A target byte must reach its selection decision within 20 cycles of its ring
read when there are no bank conflicts. A ring word is read when the window
entering stage 0 is the first whose hash bytes (b to b + P + 2) reach into
it. The word therefore starts between b + 3 and b + P + 2, and its last byte
lies between b + 10 and b + P + 9. Stage 0 to the selector is 13 advances.

- At P = 4 words start on multiples of 8 and windows on multiples of 4, so
  the word starts at b + 4 and ends at b + 11, two windows on. Its last byte
  is decided 15 run cycles after the read.
- At P = 5 and P = 6 the last byte is also at most two windows on, which
  again gives 15.
- At P = 3 a word that starts at b + 5 ends at b + 12, four windows on, which
  gives 17.

Each hold adds one cycle to every byte decided after it. The hold history
spans as many decided windows as the cycles above, H = 17 at P = 3 and 15 at
P = 4 to 6, and a hold is taken only while the hold cycles in the history
plus those already spent on the current window number fewer than 20 - H.
Every hold between a word's read and the decision of its last byte falls in
one of those windows, so at most 3 hold cycles at P = 3, and 5 at P = 4 to 6,
delay the decision. The bound is 20 cycles at every P.

- At P = 4 read 1 is issued in the cycle after the request, and its result is
  visible five cycles after that. The copy's window is decided in the cycle
  after the request, and the window four later reaches the selector one cycle
  too early, so an extended copy holds once at its start. Later reads stay two
  ahead and never hold. A new extended copy starts at or after the old one's
  end, at least 16 bytes or four windows on, so at most four of 16 windows
  are held. The worst case is 15 + 4 = 19 cycles.
- At P = 3 the first result is visible in exactly the cycle in which the
  window that needs it reaches the selector, and later reads stay ahead, so
  nothing holds and the worst case is 17 cycles. The hold history, the skid,
  the forced close and HOLDS never act at P = 3. The model gives no hold at
  P = 3 in any of the bench's cases, across 830 extended copies. What this
  means for coverage and mutants is recorded as open in the Gebze-DME design
  review, DR-18.
- At P = 5 a held window can wait two cycles, and at P = 6 three, for the
  first result. The cap keeps the delay within 15 + 5 = 20 cycles there, and
  a copy whose result would come later is closed at its verified bytes.

=====  ==============  =======  ===========  ===============  =============
P      Read to         History  Hold cycles  Longest hold of  Largest in
       decision        (H)      allowed      one window       model cases
=====  ==============  =======  ===========  ===============  =============
3      17              17       3            0                17
4      15              15       5            1                17
5      15              15       5            2                20
6      15              15       5            3                20
=====  ==============  =======  ===========  ===============  =============

The last column is the largest delay from a word's ring read to the decision
of its last byte in the cases ``extended16``, ``workload`` and ``mixed``. The
model test checks that every ring word of those three cases at P = 3 to 6
is decided 13 to 20 run cycles after its read. An RTL assertion in
``dme_encoder_core`` watches every ring word read in every bench run and
fails when the word's last byte is decided more than 20 run cycles later.

Throughput
~~~~~~~~~~

The sustained workload is a stream of 8 KB targets sent back to back against
one loaded reference, with ``m_axis_tready`` held high. Its figure is the
steady-state interval, the largest number of cycles between the last output
beats of two consecutive targets after the first. A target's first-beat
latency includes its wait in the ring behind the previous target, so it is
printed on its own and has no bound. The budget is 3,000 x 4 / P cycles.

At P = 4 an 8 KB target has 2,048 windows. The next target is already in the
ring, so the only gap between targets is the 13-cycle fill from stage 0 to
the selector. Each extended copy adds one hold. With copies of about 128
bytes on average, that is about 64 holds, for about 2,048 + 13 + 64 = 2,125
cycles against 3,000. The bypass FIFO passes 8 bytes a cycle while the output
is ready, and a compressed target produces far less than that.

At P = 3, the value we build, an 8 KB target has 2,731 windows and the budget
is 4,000 cycles. No extended copy holds there, so the estimate is 2,744
cycles. The model takes 2,736 run cycles for every 8 KB target of the
workload at P = 3, counted from the target's first window at stage 8 to its
END, without a hold.

=====  =======  ======  ==========  ==============  ==============
P      Windows  Budget  Sustained   Model,          Incompressible
                        estimate    workload        estimate
=====  =======  ======  ==========  ==============  ==============
3      2,731    4,000   2,744       2,736           2,744
4      2,048    3,000   2,125       2,103 to 2,109  2,061
5      1,639    2,400   1,780       1,740 to 1,751  1,652
6      1,366    2,000   1,571       1,503 to 1,531  1,379
=====  =======  ======  ==========  ==============  ==============

The sustained estimate adds 0, 1, 2 or 3 hold cycles for each of 64 extended
copies. At P = 5 and P = 6 a long copy can hold again when the reader's reach
limits it, and the hold cap closes some copies at their verified bytes. The
model column gives the run cycles of the six workload targets, from the first
window at stage 8 to END. The bench figure counts every cycle, so it also
includes the refill from stage 0 to stage 8 between targets and any frozen
cycle.

An incompressible target is all literals, 8,192 bytes in 128 ADDs of two
header bytes, plus END, which makes 8,449 bytes or 1,057 beats. At P = 6
the encoder produces 6 x 66 / 64, about 6.2 bytes a cycle, which the bypass
FIFO passes without a freeze, so the target takes about 1,379 cycles
against 2,000. A FIFO that wrote and read the macro for every word would
carry only 4 bytes a cycle and need 8,449 / 4 = 2,112 cycles.

The workload run prints ``FIGURE target_cycles N``, ``FIGURE positions P``
and ``FIGURE first_target_latency N``, each once.

Reference read path across the L
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference return buses (eight of 128 bits) run from both arms to the
crossbar at the elbow. The farthest bank is in the south-east arm, in the
pair against the east edge. With the planned outline its channel is about
220 um (Manhattan) from the crossbar. Each bank's read data is registered
beside the bank, which gives the wire a full cycle of its own.

The figures below are estimates at ``SS_eol`` with late derates applied (1.10
on cells, 1.05 on nets, 1.15 on the SRAMs). The SRAM figure comes from the
kit's only view, a typical one at 0.7 V and 25 C, whose clock to
``rd_out`` delay is 218 ps for every slew and load. Repeated wire on M5 and
M6 is taken as 15 to 25 ps per 10 um. Flip-flop and gate figures come from
the kit's SS LVT Liberty.

=========================================  ===============  ================
Item                                       Macro read (ps)  Return wire (ps)
=========================================  ===============  ================
Clock period                               1,000            1,000
Setup uncertainty                          30               30
Skew allowance                             20               80
Launch (SRAM 218 x 1.15, flop 90 x 1.10)   251              100
Wire (under 10 um, or 220 um)              20               350 to 580
Return crossbar and alignment, 4 levels                     180
Capture setup                              30               30
Margin                                     649              230 to 0
=========================================  ===============  ================

The skew allowance is 20 ps between neighbours beside a bank and the full
80 ps limit across the L. The macro read has ample margin because its
register sits beside the bank.

At the upper wire estimate the return path has no margin left. The crossbar
therefore sits at the elbow on its south-east side, the return buses run
straight on M5 and M6 with repeaters, and timing repair may use SLVT cells on
this path. The request side is tighter still, because the reference arbiter
and the request crossbar share stage 8 with the outbound wire to the address
registers. It leaves 410 to 180 ps, about ten to four gate levels, for the
arbiter and the crossbar, so the arbiter takes only registered inputs. The
wire length of the placed design replaces these estimates once it is
measured.

Floorplan
---------

Outline
~~~~~~~

The outline is a bounding box of aspect ratio 1.5:1 without its north-east
quarter. It is sized for 50% utilization of the L-shaped core by the
standard cells and the macros.

The macro area follows from the LEF sizes.

=====================  ===========  =====  ===============
Macro                  Size (um)    Count  Area (um2)
=====================  ===========  =====  ===============
``fakeram_256x128``    16.72 x 84   8      11,235.84
``fakeram_256x64``     16.72 x 42   3      2,106.72
``fakeram7_256x32``    8.36 x 42    8      2,808.96
Total                                      16,151.52
=====================  ===========  =====  ===============

The outline was computed once, from the netlist frozen with the RTL, and is
now a fixed input of the floorplan stage (323.244 by 215.460 um), which the
floorplan check holds.

1. The standard-cell area C is summed from the LEF sizes, with every
   flip-flop except the reset synchronizers' counted at the size of its scan
   twin. The core area is A = (C + 16,151.5) / 0.5.
2. The core is the die shrunk by eight rows (2.16 um) on every side, the
   notch edges included, so the core is the L of the die less that margin.
3. The die height starts at sqrt(A / 1.125), rounded up to two rows (0.54
   um), and the width is 1.5 times the height, rounded up to two sites
   (0.108 um).
4. The height grows by two rows until the L-shaped core holds A and the
   south-east arm is tall enough for a reference bank with 14 um below it.
   The notch is half the width by half the height.

Taps and end caps are inserted after the outline is fixed and are not
counted in A. At P = 4 they came to 6,588 cells, about 192 um2.

Cell count and outline
~~~~~~~~~~~~~~~~~~~~~~

P is chosen so that the netlist comes nearest the 50,000 cells planned for
the block. The counts below are synthesis counts and include the 19 macros,
and the chip area includes their 16,152 um2.

=============================================  ======  ===============
Netlist                                        Cells   Chip area (um2)
=============================================  ======  ===============
P = 4, first synthesis                         73,409
P = 4, smaller window buffer                   72,895  24,686.8
P = 3, smaller window buffer                   66,895  23,939.7
=============================================  ======  ===============

We therefore set P = 3, and the count still misses the plan. The 66,895
cells at P = 3 and about 6,400 taps and end caps (the 6,588 of the P = 4
floorplan scaled by core area) make about 73,300 cells, 47% over the planned
50,000. No allowed P reaches the plan, since P = 3 saved only 6,000 cells
against P = 4. The miss stands open in the Gebze-DME design review, DR-19.

The frozen P = 3 netlist gives C = 8,706.0 um2 with the scan twins, so A is
49,715 um2. The computation above then gives the fixed outline.

=======================  ======================
Item                     Frozen outline
=======================  ======================
Die bounding box         323.244 x 215.460 um
Bounding box area        69,646.2 um2
Notch                    161.622 x 107.730 um
Die (the L)              52,234.7 um2
Core over the L          49,926.1 um2
Starting utilization     49.8%, taps excluded
=======================  ======================

If a flow stage cannot handle a polygonal die, the die is the bounding box
and the notch is a placement and routing blockage on every layer, and the run
record says so.

Regions
~~~~~~~

We use three regions. The elbow is the inner corner of the notch.

- North-west arm. ``u_ref_bank[0..3]`` form two face-to-face pairs against
  the north edge. The two ring banks are stacked beside the notch edge with
  their pins facing east, and the input stream logic and the loader sit
  between the ring and the ``s_axis_*`` pins.
- South-east arm. ``u_ref_bank[4..7]`` form two face-to-face pairs against
  the east edge.
- South-west corner. The eight bucket banks form two groups of two
  face-to-face pairs just south of the arm boundary, with logic between the
  groups to spread their power. The hash, the arbiters, the crossbars, the
  compare and the selector sit at the elbow. The instruction encoder, the
  packer and ``u_out_fifo_ram`` sit at the south edge above the ``m_axis_*``
  pins, and the register front end beside the west edge.

Pins
~~~~

==========================================  ==========================  ====
Interface                                   Edge                        Pins
==========================================  ==========================  ====
Clocks and resets                           west                        4
Register port                               west                        75
Test                                        west                        18
Input stream                                notch, inner east-facing    76
Output stream                               south                       75
==========================================  ==========================  ====

The 97 west pins fit the 216 um west edge, and the 76 input stream pins fit
the 108 um notch edge. Each pin is a 0.24 um deep shape inside the die with one
side on its edge, placed FIRM by the floorplan stage, and no later step moves
it.

Macros, halos and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its pins on its west edge on M4 in R0, so macros keep R0 or
MY. In a face-to-face pair the western macro is MY and the eastern one R0,
and two pairs stand back to back. The channel between the macros of a pair
holds the address and read-data registers of both banks and their pin
access. The floorplan makes it 16.2 um wide in the reference pairs and
12.96 um in the bucket pairs, and limits cells there to 60% density so that
the M2 and M3 tracks to the pins stay free. Every macro has a halo of
2.16 um. A macro sits flush with the core edge or at least 14 um from it,
which leaves no sliver that placement cannot use.

Crossing at the elbow
~~~~~~~~~~~~~~~~~~~~~

The bucket row leaves a 16.9 um corridor between the last bucket bank and the
notch edge, and the read data of the north-west arm must cross the bucket row
to the crossbar at the elbow. We counted the vertical tracks across the arm
boundary (y = 105.57 um) against the signals that cross it.

=============================================  =========
Nets crossing the arm boundary, placed         Count
=============================================  =========
Read data of ``u_ref_bank[0..3]`` and the      about 640
ring banks
Loader writes, bucket read data taken north,   about 800
and the ring's write path
Clock tree nets                                40
Total (placed database of the third pass)      1,479
=============================================  =========

=============================================  =========
Vertical tracks across the boundary            Count
=============================================  =========
M3 in the corridor (0.036 um pitch), half      235
left to pin access
M5 over the whole arm (0.048 um), less the     3,070
straps' 6%
M7 over the whole arm (0.064 um), less the     2,260
straps' 8%
M3 in the channels and the group gap between   about 1,000
the bucket banks, half left to pin access
Total                                          about 6,500
=============================================  =========

The crossing takes about 23% of the vertical tracks, and the macros leave M5
and M7 free above them, so the corridor needs no widening. The second pass
routed 1,440 wires across the middle of the bucket row (about 18% of the
tracks) without overflow. The horizontal demand below the notch at the hub is
the tighter one: there 1,332 M4 and 505 M6 wires crossed x = 161.6 um in the
second pass, about 62% of M4's tracks, and the clock's horizontal runs have
only M6 (design review, DR-32 and DR-33). The clock trunk keeps its own
corridor: the row of the clock pin (y = 59 um), under the bucket row and over
standard-cell rows from the west edge to the hub.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry only the power grid. The grid has
M1 and M2 rails, M5 and M6 straps over the logic and the macros (the macros'
supply pins are M4 stripes under the M5 straps), and M8 and M9 straps sized
for 2% static drop. The block's supply pins are its M9 straps.

The drop is computed with feed points where the chip's bumps land on the M9
straps, on a 50 um pitch for each rail. Each bump is a 16 um pad, given as
points along the straps under it. Macro power for the drop is 2.5 mW for
each 256x128, 1.5 mW for each 256x64 and 1.0 mW for each 256x32, or 32.5 mW
in all. At the typical supply of 0.7 V that is 46 mA, and the 2% limit is
14 mV per rail. The drop is first run on the floorplan with the macro power
alone, and then at sign-off with the workload's power. For sign-off the final
stage writes the feed points from the routed grid's M9 straps (a point every
2 um along each strap under each pad, 234 a rail), and the configuration
requires the committed copy to match the one that the build writes.

The floorplan run so far was made on a P = 4 netlist. With 18 bumps on each
rail the macro power alone gave the drops below, which rest on the macro
power estimates. The sign-off drop needs a routed design and is not yet run.

====  ==========  ==========
Rail  Drop (mV)   Drop (%)
====  ==========  ==========
VDD   5.10        0.73
VSS   4.48        0.64
====  ==========  ==========

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``core_clk`` enters on the west edge. Its trunk runs on M5 to M7 to the elbow
and out to the macro groups, and only the nets below the last buffer level
use lower layers. The SRAM clock pins hang on the register tree, each through
its own leaf buffer beside its ``clk`` pin (25 fF), balanced as a register
sink, so the 50 ps clock transition limit holds at SS. Skew is at most 80 ps
over the flip-flops and the macro clock pins. ``reg_clk`` drives only the
register front end beside the west edge. In scan shift both clocks run at
100 MHz from their pins.

The tree is built in these steps, each in the clock tree stage of the flow.

- A BUFx24 beside each clock pin takes the outside driver's load, so the trunk
  is driven from inside the block.
- The ``core_clk`` trunk is a chain of BUFx24 cells at most 45 um apart along
  the clock pin's row, under the bucket row, to a hub in the corridor between
  the last bucket bank and the notch edge. Every horizontal run of the trunk
  lies over rows, not macros. The cells are placed from a query of the
  database (the pin, the bucket banks and the reference banks) and fixed.
- Each of four regions gets one BUFx24 branch buffer: the south-west corner and
  the south-east arm at the centre of their clock sinks, and the west and
  east halves of the north-west arm (split at the last reference bank) in the
  row strip above the bucket row, over the gap of the bucket row nearest their
  sinks. A branch west of the hub leaves the trunk at the trunk cell below it,
  the south-east branch at the hub.
- Every clock gate is an ICGx4, cloned until the flip-flops of each clone fit
  a 40 um box. An ICGx1 cannot drive the first buffers of its gated tree
  within the 50 ps limit.
- The SRAM clock pins come off the clock before the tree is built, and the
  tree builder (OpenROAD's, in LVT BUFx12 and BUFx16f, clusters of at most 8
  sinks within 18 um, buffers at most 20 um apart) builds the tree below each
  branch and each gate.
- The tree builder moves a buffer that its plan lays on a macro or on the
  notch's blockage to the obstruction's edge, even when its loads lie on the
  far side. Each movable tree buffer with more than one load is therefore put
  at the centre of its loads' box, the deepest first, once after the tree
  builder and once before the leaf balance. Repeaters, delay cells and the
  SRAM buffers keep their places.
- A net whose far sinks see more than 40 ps at the slow corner is shared
  between its driver and clones of it, and a sink over 50 um from its driver
  is reached through repeaters.
- A clock net drives only sequential clock pins (a leaf net) or only buffer
  and gate inputs (a trunk net). Buffer and gate inputs found on a leaf net move
  to the leaf buffer's own input net, and the stage fails if any net still
  drives both. The global router holds to M5 to M7 only the nets that reach no
  sequential clock pin, so this rule is what keeps the trunk off the lower
  layers.
- The tree builder hangs every gate at the leaf level of its region, so a gated
  flip-flop came a gate and a gated tree later than a free one. Each gate moves
  up to the ungated trunk net within 40 um whose arrival, plus the gate's own
  delay to its flip-flops, comes nearest the median free flip-flop arrival
  without passing it. A gate is never moved from under another gate.
- BUFx4 delay cells in front of the earlier branches bring the regions' median
  arrivals together.
- Each SRAM clock pin gets a BUFx12 beside it, fed from the ungated trunk net
  whose arrival, plus the feed, comes nearest the median flip-flop arrival
  without passing it. A feed longer than 45 um gets BUFx12 repeaters along an
  L, first along the rows and then up the macro's pin channel. The SRAMs are
  never fed from a gated net.
- BUFx2 delay cells in front of an early gate, or of an early leaf buffer,
  bring each leaf's mean arrival to within 10 ps of the 90th percentile of the
  leaf means. A later branch cannot be made earlier.
- The stage fails when a leaf driver's farthest flip-flop lies more than
  15 um farther from it than from the centre of the flip-flops' box. A cluster
  on both sides of an SRAM column leaves its driver at the column's edge, about
  12 um beyond.

After the tree stage no step edits the tree: the repairs run with every clock
net and every tree buffer marked dont-touch (the gates stay free, since their
enables are data pins). The global routing stage stops when a trunk net's
global route is over 1.3 times the rectilinear spanning tree of its pins, plus
4 um, and gives the leaves one more balance on the global routes before the
repairs. ``make check-clocks-cts`` reads the slew at every tree pin and the
skew with the SRAM pins at every corner and mode on the tree stage's database.

The register file (settings, status, errors and counters) is in the
``core_clk`` domain, and the ``reg_clk`` domain holds only the port's front
end. These are the crossings, and each is listed under its scheme for
sign-off. Besides them, the sign-off configuration lists ``core_rst_n`` and
``reg_rst_n`` as other in the scan_shift mode, since the tester holds both
resets during shift, and ``test_mode`` and ``scan_en`` as static, since the
tester holds them for the whole of a mode.

=============================================  ===============================
Crossing                                       Scheme
=============================================  ===============================
``reg_req`` into ``reg_clk``                   two-stage synchronizer
``reg_addr``, ``reg_we``, ``reg_wdata``        qualified by ``reg_req``'s
                                               synchronizer
request level, ``reg_clk`` to ``core_clk``     two-stage synchronizer
held address and write data                    qualified by the request level
completion level, ``core_clk`` to ``reg_clk``  two-stage synchronizer
held read data                                 qualified by the completion
``core_rst_n``, ``reg_rst_n``                  reset synchronizer
``core_rst_n`` into ``reg_clk``                reset synchronizer
=============================================  ===============================

The front end owns ``reg_ack`` and keeps the four-phase rule at the pins.
When it sees the synchronized request, it captures the address, the write
enable and the write data, and raises the request level one ``reg_clk``
cycle later. The core performs the access once on the rising request level,
loads any read data, and raises the completion level one ``core_clk`` cycle
later. When the front end sees the completion and the core is out of reset,
it captures the read data, raises ``reg_ack``, and keeps it high until
``reg_req`` falls. It then drops the request level and waits for the
completion to fall, again with the core out of reset, before it takes the
next access. While the core is in reset the front end raises no acknowledge,
so an access taken then is performed once the core leaves reset.

The held access (``access_we``, ``access_addr``, ``access_wdata`` in the front
end) and the held read data (``access_rdata`` in the register file) have no
reset, and no reset opens their load enables. A reset asserts
asynchronously, so at its first edge some flip-flops of a domain can take it
and others miss it. If the held registers were reset, the request level
could rise at that edge while part of the address or data cleared, and the
core would write the wrong register or data. A core reset could likewise
clear the read data after the completion was seen but before the front end
captured it. Because each held register is loaded a cycle before its level
rises, a reset that meets the load edge has reached every flip-flop by the
edge of the level, which it then holds low. The front end also registers
the core's synchronized reset once before its handshake decides on it, so
that ``reg_ack``, the read data and the state never split on that edge.

A completion raised in the edge that loads the read data (mutant 110 of run
signoff-eco-port) loses only this margin. In simulation every flip-flop takes
a reset at the same edge, so no pin-level test can see it.

Resets
~~~~~~

Both resets assert asynchronously and are released through a two-flop reset
synchronizer (``dme_reset_sync``) in their own domain. A third one carries
``core_rst_n`` into the ``reg_clk`` domain, so that the front end knows when
the core is in reset. Every other flip-flop resets synchronously from its
domain's synchronized reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. The enable of every clock gate is ORed with its domain's
synchronized reset inside ``dme_clock_gate``, so a gated group sees clock
edges during reset. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack``
leave their flip-flops through an AND with the synchronized reset, so none of
them is high at the first edge of a reset. Under ``test_mode`` each
synchronized reset follows its pin.

A core reset alone returns the whole encoder to its reset state. The
settings, the errors and the counters return to their reset values, the
reference is no longer loaded, and the ring and the output FIFO are emptied.
The packet being received and the packet being sent are abandoned. The front
end stays as it is and acknowledges no new access until the core is out of
reset.

A ``reg_clk`` reset alone clears the front end and drops ``reg_ack`` at once.
The core keeps its settings, counters and traffic. The synchronizers of
``reg_req`` and of the completion have no reset and keep sampling, and the
front end keeps their outputs from the last ``reg_clk`` edge of its reset.
That output shows ``reg_req`` at the last edge before ``reg_rst_n`` rises.

- If both were low then, the front end is ready as it leaves reset, and a
  request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is
  taken.
- Otherwise it waits until it sees both low. A request held through the
  reset, or raised during it, is therefore never taken as a new access.

The interface specification, section Resets, gives the resulting rule for
the master.

A reset of both domains does both, in any order and with any overlap.

Each reset has a minimum length of 40 ns, which is 4 ``reg_clk`` periods or
40 ``core_clk`` periods. It follows from what each must clear.

- A gated group needs up to two edges of its clock during reset, one for the
  gate's latch to pass the forced enable and one for the group itself. That is
  2 ns for ``core_clk`` in function, 20 ns at the 10 ns clocks of scan shift,
  and 20 ns for ``reg_clk``.
- A ``reg_clk`` reset must refill the front end's synchronizers of
  ``reg_req`` and of the completion, which have no reset, with the present
  levels, so that the first request it takes after the reset is a new one.
  That takes three ``reg_clk`` periods, or 30 ns.

The longest of these is 30 ns, which we round up to four ``reg_clk`` periods.

Transfers in flight are settled as follows.

- A register access in flight when the ``reg_clk`` domain resets is lost and
  must be retried. A write has been applied exactly as issued if the request
  level reached the core, and not at all otherwise.
- A write in flight when the ``core_clk`` domain resets may be applied again
  after the reset, because the request level is still high when the core
  comes out of reset. Every write in the register map is idempotent, so
  applying it again leaves the same state as applying it once after the
  reset. A completion that arrives while the front end is closing a transfer
  never reaches the pin.
- A core reset under output back-pressure clears the packer's partial word,
  since its gate is forced open, and no stale byte precedes the next target.

Test
~~~~

The block has full scan. After synthesis every flip-flop except those of
the reset synchronizers is swapped for a scan flip-flop, and after global
placement the scan flip-flops are stitched by location into eight chains.
Chain 0 holds the ``reg_clk`` flip-flops, and chains 1 to 7 are balanced
chains of ``core_clk`` flip-flops. No chain ends on a synchronizer's first
stage. Once the clock tree is built the chains are cut again from the
flip-flops ordered by clock leaf net, the leaf nets by location. Two
neighbours on one leaf net share their whole clock path, so the OCV and
end-of-life derates cancel on the shift path between them, and only the
step from one leaf net to the next needs hold buffers. On the first tree this
cut the hold misses at ``FF_eol`` before repair from 5,556 endpoints to 1,662.

The clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``dme_clock_gate``
(resized to ICGx4 by the clock tree stage), one for each pipeline group that
has a stall or valid enable, with ``SE`` tied to ``scan_en`` so that shift
opens every gate. The output register of the output FIFO is the exception.
Its load follows ``m_axis_tready``, which has a 550 ps input budget, and a
gate's clock leads the flip-flops behind it by their subtree (about 230 ps at
``SS_eol``), so the gate's enable missed its check by 155 ps. That register
loads through an enable instead.

Timing conditions
-----------------

Every mode is timed at every corner. The end-of-life corners use the same
Liberty as their fresh twins and add a 5% late derate on every cell and
macro. All corners carry 5% OCV on cells and nets, and the SRAMs, which have
only a typical view, carry 10%.

The SRAM derates act on the macros' clock-to-output delay only. Their setup and
hold checks are the typical view's constant 50 ps at every corner and are not
derated, so every slack that ends on an SRAM input (the bucket, reference, ring
and FIFO write paths) is an estimate resting on that typical-only model.

=========  =================  ===========  ===========  ===========
Corner     Liberty            Cells        Nets         SRAMs
=========  =================  ===========  ===========  ===========
SS         SS, 0.63 V, 100 C  0.95 / 1.05  0.95 / 1.05  0.90 / 1.10
SS_eol     SS, 0.63 V, 100 C  0.95 / 1.10  0.95 / 1.05  0.90 / 1.15
TT         TT, 0.7 V, 25 C    0.95 / 1.05  0.95 / 1.05  0.90 / 1.10
TT_eol     TT, 0.7 V, 25 C    0.95 / 1.10  0.95 / 1.05  0.90 / 1.15
FF         FF, 0.77 V, 0 C    0.95 / 1.05  0.95 / 1.05  0.90 / 1.10
FF_eol     FF, 0.77 V, 0 C    0.95 / 1.10  0.95 / 1.05  0.90 / 1.15
=========  =================  ===========  ===========  ===========

The derates are given as early / late. The SDC takes the corner from
``SIGNOFF_CORNER``, and the flow optimizes at the end-of-life corners, which
bound the fresh ones. Sign-off holds derates only to their floor, so a
project check reads the derates as applied at every corner and fails unless
the end-of-life corners carry the values above.

- Setup is met at ``SS_eol``, which bounds ``SS``, and hold at ``SS``,
  ``SS_eol``, ``FF`` and ``FF_eol``. Timing is reported fresh and aged at
  every corner.
- Setup uncertainty is 30 ps and hold uncertainty 10 ps.
- Max transition is 80 ps on data nets and 50 ps on clock nets at every
  corner. A project check is to read the slew at every pin of the clock
  tree at each corner and mode. It needs the routed clock tree and is not yet
  written or run.
- Clock nets above the final buffer level use M5 to M7, apart from pin
  access.
- LVT is the base flavour. SLVT is used only by timing repair, for at most
  25% of the cells.
- The input stream has 450 ps of external delay in both directions and the
  output stream 550 ps. Every path from or to a register-port pin is bounded
  to 40 ns, since the port's master shares no clock with the block.

The grade script writes these constants, the clock layers and the Vt cap into
the build folder from the installed kit. The kit's files and decks are never
changed.

Changes since the plan review
-----------------------------

The design as built differs from the plan in the points below. Each is
specified in the section named, and a second review of these changes is
recorded in the Gebze-DME design review.

- P is set to 3 instead of the planned 4, because that netlist comes nearest
  the planned cell count (section Cell count and outline).
- A ring word is read only in the cycle in which the window that first needs
  it for its hash leaves stage 0, instead of a fixed lookahead ahead of the
  encoder. A window enters stage 0 when the ring holds min(N, b + 2P + 3)
  bytes of its target, or min(N, b + 11) at P = 3, and the window buffer
  holds 12P + 3 bytes from the selector's window (sections Pipeline and
  Lockstep windows and stalls).
- The extension reader reaches 13P - 16 bytes past the selector's window
  (section Extension reader).
- A freeze stops the encoder from the ring read to the selector, and the
  instruction encoder, the packer and the output FIFO go on with what they
  hold. A target whose last window has entered stage 0 drains without
  waiting for the next target (section Lockstep windows and stalls).
- The hold cap counts hold cycles over the last H decided windows, with H =
  17 at P = 3 and 15 at P = 4 to 6, and allows 20 - H of them (sections
  Selector and Ring read to decision).
- Every extension read carries its stream, and a zero-length target travels
  as one empty window (sections Extension reader and Lockstep windows and
  stalls).
- The encoder's ring read wins a ring bank over the loader's write, and a
  queue of four target lengths sits beside the ring (section Targets and
  lookup).
- A reference that waits behind targets is held in the loader's input
  buffer, and WINDOW_SIZE is read when its load starts (section Reference
  load).
- Literals wait in one 128-byte ring built from the two literal buffers, the
  encoder freezes when the instruction encoder has no room for five more
  events, and reads of the output FIFO macro win its port (section
  Instruction encoder and output).
