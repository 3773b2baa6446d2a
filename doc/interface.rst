Gebze-DME interface specification
=================================

Gebze-DME takes references and targets as packets on a 64-bit AXI4-Stream
input and returns one packet of instructions for each target on a 64-bit
AXI4-Stream output. A four-phase register port, asynchronous to both clocks,
writes the encoder's settings and reads its status and counters. Everything
a testbench needs at the pins is given here. Which instruction covers which
bytes follows from the rules in the specification, section Match path, and
depends only on the reference, the target and the settings, never on stream
timing or back-pressure.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  =====  =====  ======  ============================================
Port            Dir    Width  Clock   Meaning
==============  =====  =====  ======  ============================================
``core_clk``    in     1      n/a     encoder clock, 1.0 GHz in function, 100 MHz
                                      in scan shift
``reg_clk``     in     1      n/a     register front end clock, 100 MHz,
                                      asynchronous to ``core_clk``
``core_rst_n``  in     1      async   reset of the ``core_clk`` domain, active low
``reg_rst_n``   in     1      async   reset of the ``reg_clk`` domain, active low
==============  =====  =====  ======  ============================================

Input stream
~~~~~~~~~~~~

=================  =====  =====  ============  ======================================
Port               Dir    Width  Clock         Meaning
=================  =====  =====  ============  ======================================
``s_axis_tdata``   in     64     ``core_clk``  eight bytes, byte 0 in bits 7 to 0
``s_axis_tkeep``   in     8      ``core_clk``  byte enables, see Input packets
``s_axis_tuser``   in     1      ``core_clk``  first beat only, 1 target, 0 reference
``s_axis_tlast``   in     1      ``core_clk``  last beat of a packet
``s_axis_tvalid``  in     1      ``core_clk``  beat offered
``s_axis_tready``  out    1      ``core_clk``  beat accepted when high with tvalid
=================  =====  =====  ============  ======================================

Output stream
~~~~~~~~~~~~~

=================  =====  =====  ============  ======================================
Port               Dir    Width  Clock         Meaning
=================  =====  =====  ============  ======================================
``m_axis_tdata``   out    64     ``core_clk``  eight output bytes, first in bits 7 to 0
``m_axis_tkeep``   out    8      ``core_clk``  8'hFF, or the used bytes of a last beat
``m_axis_tlast``   out    1      ``core_clk``  last beat of a target's packet
``m_axis_tvalid``  out    1      ``core_clk``  beat offered
``m_axis_tready``  in     1      ``core_clk``  beat taken when high with tvalid
=================  =====  =====  ============  ======================================

Register port
~~~~~~~~~~~~~

=============  =====  =====  ======  ==============================================
Port           Dir    Width  Clock   Meaning
=============  =====  =====  ======  ==============================================
``reg_req``    in     1      async   request, four-phase
``reg_we``     in     1      async   1 for a write, 0 for a read
``reg_addr``   in     8      async   byte address of a 32-bit register
``reg_wdata``  in     32     async   write data
``reg_ack``    out    1      async   acknowledge, driven from ``reg_clk``
``reg_rdata``  out    32     async   read data, driven from ``reg_clk``
=============  =====  =====  ======  ==============================================

Test
~~~~

=============  =====  =====  ======  ==============================================
Port           Dir    Width  Clock   Meaning
=============  =====  =====  ======  ==============================================
``test_mode``  in     1      static  0 in function, 1 in test
``scan_en``    in     1      static  1 shifts the scan chains, 0 in function
``scan_in``    in     8      both    chain inputs, bit 0 on ``reg_clk``, bits 1
                                     to 7 on ``core_clk``
``scan_out``   out    8      both    chain outputs, no meaning in function
=============  =====  =====  ======  ==============================================

Timing at the pins
~~~~~~~~~~~~~~~~~~

================  ============  =================================================
Interface         Clock         Budget
================  ============  =================================================
Input stream      ``core_clk``  450 ps of external delay on inputs and outputs
Output stream     ``core_clk``  550 ps of external delay on inputs and outputs
Register port     none          every path from or to a pin at most 40 ns
Scan chains       both          shift at 100 MHz on both clocks
================  ============  =================================================

Input packets
-------------

The stream carries packets, each ending with ``s_axis_tlast``.
``s_axis_tuser`` on the first beat makes the packet a target (1) or a
reference (0), and is ignored on later beats.

Every beat that is not last carries 8 bytes. The last beat carries as many
bytes as the index of its highest set ``s_axis_tkeep`` bit plus one, and no
byte when ``s_axis_tkeep`` is 0. Bytes below that count are taken whatever
their own ``s_axis_tkeep`` bit.

A reference keeps its first min(WINDOW_SIZE, 32768) bytes, and a target its
first 8,192 bytes. The rest is accepted, dropped and counted, as the table
under Errors gives.

``s_axis_tready`` is low in these cases, and a beat that waits is taken
unchanged later.

- The target ring cannot take the loader's next word, as Target ring below
  gives.
- A reference follows targets that are not all encoded yet. Up to four
  beats of the reference are accepted into the loader's input buffer before
  ``s_axis_tready`` falls, and they are held there until every earlier
  target has been encoded.
- A reference is clearing the bucket table, or one of its insertions meets
  a pending write in the same bucket bank.
- The output is held up long enough for the encoder to freeze and the ring
  to fill.
- ``core_rst_n`` is low, or its synchronized release has not yet reached the
  loader.

Targets may queue in the ring behind the one being encoded. A reference that
follows queued targets waits until they are all encoded against the old
reference, and the targets behind it are encoded against the new one.

Target ring
~~~~~~~~~~~

The ring holds 512 words of 8 bytes, and every target starts on a new word.
A target of N kept bytes takes ceil(N/8) words, and a zero-length target
takes none. A queue beside the ring holds the lengths of four targets. The
ring takes the loader's next word only in a cycle in which all of these
hold.

- Fewer than 512 words are in the ring that the encoder has not yet read.
  The encoder reads a word shortly before its bytes reach the hash stage.
- Fewer than four targets wait in the ring. A target counts from the cycle
  in which its last word, or the end of a zero-length target, enters the
  ring until the encoder has decided its last window. The target being
  encoded counts.
- The encoder does not read the ring bank of that word in the same cycle.
  Word k is in bank k mod 2, and the encoder's read always wins. At P = 3
  this refuses about 3 cycles in 16 while the loader writes every cycle.

A refused word stays in the loader, and the beats behind it wait in its
input buffer of four beats. ``s_axis_tready`` falls as that buffer fills. In
a stream without gaps, each refused cycle costs one cycle of
``s_axis_tready`` two cycles later. The limits hold whatever the target
lengths, so a run of one-byte targets stops the input once four complete
targets wait.

Output format
-------------

Every target gives exactly one output packet, and the packets leave in the
order the targets arrived. A reference gives no output. A packet holds the
target's instructions in target order, followed by the END byte.

=========  ======  ========================================  ==================
Kind       Opcode  Bytes                                     Size range
=========  ======  ========================================  ==================
ADD        0x01    opcode, varint(size), size literal bytes  1 to 64
COPY       0x02    opcode, varint(size), varint(address)     MIN_MATCH to 8,192
RUN        0x03    opcode, varint(size), one byte            MIN_MATCH to 16
END        0x00    opcode only                               none
=========  ======  ========================================  ==================

- A varint is the VCDIFF integer of RFC 3284, section 2. It is written in
  groups of 7 bits, most significant group first, with bit 7 set on every byte
  but the last. 0 is 0x00, 127 is 0x7F, 128 is 0x81 0x00, 200 is 0x81 0x48
  and 20,000 is 0x81 0x9C 0x20.
- A COPY address is the absolute reference position of its first byte. Its
  bytes lie inside the loaded reference, so address plus size is at most the
  reference length.
- A RUN repeats its byte size times.
- An ADD holds 1 to 64 literals. It is closed at 64 literals, or when a COPY,
  a RUN or the end of the target follows.
- The sizes of all instructions add up to the target's length, so replaying
  them against the reference rebuilds the target.

The bytes are packed little-endian into beats, the first byte in bits 7 to 0.
Every beat but the last has ``m_axis_tkeep`` = 8'hFF. The last beat has
``m_axis_tlast`` = 1 and ``m_axis_tkeep`` = (1 << count) - 1 for its count of
1 to 8 bytes, and its unused bytes are zero. Each packet starts on a new
beat.

These examples hold at every P with the reset settings.

=============================  ============================  ==================
Target                         Packet bytes                  Beat
=============================  ============================  ==================
empty                          00                            tdata 0x00,
                                                             tkeep 0x01
``xyz`` (3 bytes)              01 03 78 79 7A 00             tdata
                                                             0x7A79780301,
                                                             tkeep 0x3F
16 bytes of 0x41, no           03 10 41 00                   tdata 0x411003,
reference                                                    tkeep 0x0F
=============================  ============================  ==================

An incompressible 8 KB target gives 128 ADDs and END, 8,449 bytes in 1,057
beats.

Register handshake
------------------

The port is a four-phase handshake. The master shares no clock with the
block.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, and raises
   ``reg_req`` at the same time or later. It holds them stable until it sees
   ``reg_ack`` high.
2. The block performs the access and raises ``reg_ack``.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master raises ``reg_req`` again only
   after it sees ``reg_ack`` low.

Once raised, ``reg_ack`` stays high until ``reg_req`` falls. Accesses are
performed one at a time, in order, and take a few ``reg_clk`` cycles with no
fixed latency. After a read, ``reg_rdata`` is loaded in the cycle in which
``reg_ack`` rises and holds until the next read is acknowledged. A write
leaves ``reg_rdata`` unchanged. Both reach the pins within the 40 ns bound,
so the master samples ``reg_rdata`` at least 40 ns after ``reg_ack`` rises.

The block captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` one
``reg_clk`` cycle before it passes the access to the core, and holds them
until it takes the next access, whatever either reset does. An access is
therefore performed exactly as the master issued it, or not at all. No
reset makes the core write another register or other data.

Register map
------------

Addresses are byte addresses, and every register is 32 bits. Bits that a
register does not define read 0 and ignore writes. Other addresses read 0 and
ignore writes. Writes to read-only registers are ignored, and
COUNTER_CLEAR reads 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields and effect
   * - 0x00
     - ID
     - RO
     - 0x444D_4501
     -
   * - 0x04
     - STATUS
     - RO
     - 0
     - bit 0 reference loaded (0 from the start of a load until it ends),
       bit 1 loading a reference (a reference waits at the head of the
       loader's input buffer or is being loaded), bit 2 encoding (a target in
       the ring, the encoder, the instruction encoder or the packer, not in
       the output FIFO path), bit 3 output pending (output FIFO path not
       empty)
   * - 0x08
     - ERRORS
     - RW1C
     - 0
     - bit 0 PARTIAL_BEAT, bit 1 REF_OVERSIZE, bit 2 TGT_OVERSIZE, bit 3
       NO_REFERENCE, each sticky until a 1 is written to it
   * - 0x0C
     - POSITIONS
     - RO
     - P
     - positions per cycle, 3 to 6
   * - 0x10
     - WINDOW_SIZE
     - RW
     - 32768
     - bits 15 to 0, read back as written. A reference keeps min(value,
       32768) bytes, so 0 keeps none.
   * - 0x14
     - MIN_MATCH
     - RW
     - 4
     - bits 4 to 0. A write of ``reg_wdata[4:0]`` below 4 stores 4 and above
       16 stores 16, and a read returns the stored value.
   * - 0x18
     - COPY_WEIGHT
     - RW
     - 3
     - bits 3 to 0, cost of a COPY in bytes
   * - 0x1C
     - RUN_WEIGHT
     - RW
     - 2
     - bits 3 to 0, cost of a RUN in bytes
   * - 0x20
     - LAZY_MARGIN
     - RW
     - 1
     - bits 3 to 0, gain by which the next lane must win to defer a match:
       it defers when its gain minus the first lane's is at least this, so
       at 0 an equal gain defers
   * - 0x3C
     - COUNTER_CLEAR
     - WO
     - none
     - any write clears every counter
   * - 0x40
     - BYTES_IN
     - RO
     - 0
     - reference and target bytes kept, counted as the loader takes each beat from its input
       buffer, up to four beats after the port accepts it, so a COUNTER_CLEAR
       does not clear the beats still in that buffer
   * - 0x44
     - BYTES_OUT
     - RO
     - 0
     - output bytes sent, counted by ``m_axis_tkeep`` as beats are taken
   * - 0x48
     - REF_DROPPED_BYTES
     - RO
     - 0
     - reference bytes dropped, counted as the loader takes each beat from its input
       buffer, up to four beats after the port accepts it, so a COUNTER_CLEAR
       does not clear the beats still in that buffer
   * - 0x4C
     - TGT_DROPPED_BYTES
     - RO
     - 0
     - target bytes dropped, counted as the loader takes each beat from its input
       buffer, up to four beats after the port accepts it, so a COUNTER_CLEAR
       does not clear the beats still in that buffer
   * - 0x50
     - LOOKUPS_DROPPED
     - RO
     - 0
     - bucket lookups lost to a bank conflict
   * - 0x54
     - CANDIDATES_DROPPED
     - RO
     - 0
     - candidates lost to a reference bank conflict
   * - 0x58
     - HOLDS
     - RO
     - 0
     - selector hold cycles
   * - 0x5C
     - ADD_COUNT
     - RO
     - 0
     - ADD instructions
   * - 0x60
     - COPY_COUNT
     - RO
     - 0
     - COPY instructions
   * - 0x64
     - RUN_COUNT
     - RO
     - 0
     - RUN instructions
   * - 0x68
     - TARGETS_DONE
     - RO
     - 0
     - targets whose last word has entered the output path
   * - 0x6C
     - REFERENCES_LOADED
     - RO
     - 0
     - references loaded, zero-length ones included

Counters are 32 bits wide and wrap. Once a target's last output beat has
been taken and no other packet is in the block, every counter and ERRORS bit
that the target affects is final.

MIN_MATCH, COPY_WEIGHT, RUN_WEIGHT and LAZY_MARGIN are sampled when window 0
of a target reaches stage 8 of the encoder (specification, section Match
path), and WINDOW_SIZE when the load of a reference starts (specification,
section Reference load). A target or reference uses one value of each
throughout. Section Requests that meet gives which write a target or a
reference takes.

Errors
------

No error stops the block. The sticky ERRORS bits and the counters record
them.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Case
     - Outcome
     - ERRORS
     - Counter
   * - A beat that is not last has ``s_axis_tkeep`` other than 8'hFF
     - All 8 bytes are taken.
     - PARTIAL_BEAT
     -
   * - The last beat has gaps in ``s_axis_tkeep``
     - Every byte below the highest set bit is taken. This is not an error.
     -
     -
   * - A reference longer than 32,768 bytes
     - The first min(WINDOW_SIZE, 32768) bytes are kept, the rest dropped.
     - REF_OVERSIZE
     - REF_DROPPED_BYTES
   * - A reference longer than WINDOW_SIZE but at most 32,768 bytes
     - The bytes past WINDOW_SIZE are dropped. This is not an error.
     -
     - REF_DROPPED_BYTES
   * - A target longer than 8,192 bytes
     - The first 8,192 bytes are encoded, the rest dropped.
     - TGT_OVERSIZE
     - TGT_DROPPED_BYTES
   * - A zero-length reference (one last beat with ``s_axis_tkeep`` = 0), or
       a reference with WINDOW_SIZE = 0
     - The bucket table is cleared and the reference length is 0. It counts
       as a loaded reference, so later targets give only ADD and RUN.
     -
     - REFERENCES_LOADED
   * - A zero-length target
     - The output packet is the single byte 0x00.
     -
     - TARGETS_DONE
   * - A target with no reference loaded since the core reset
     - The target is encoded against an empty reference and gives only ADD
       and RUN.
     - NO_REFERENCE
     -
   * - A reference arrives while targets are queued or being encoded
     - It is held back until every earlier target has been encoded, as
       section Input packets gives.
     -
     -

Requests that meet
------------------

Register accesses never meet one another, because the handshake admits one
at a time. The table gives every other case in which two requests meet on one
register or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A COUNTER_CLEAR write and a counter increment in the same cycle
     - The clear wins and the increment is lost.
   * - A write to a counter's address while it counts
     - The write is ignored and the count goes on.
   * - A 1 written to an ERRORS bit in the same cycle as a new error of that
       bit
     - The error wins and the bit stays set.
   * - A setting written while a target is encoded
     - It applies from the next target. A write acknowledged before a
       target's first beat is accepted applies to that target. A write whose
       ``reg_req`` rises after the target's last output beat is taken does
       not apply to it. Between the two the order is free, but the target
       uses one value throughout.
   * - WINDOW_SIZE written while a reference waits or is received
     - The reference takes the value that the core holds when its load
       starts, after every earlier target has been encoded. A write
       acknowledged before the reference's first beat is offered applies to
       it. A write whose ``reg_req`` rises after its fifth beat is accepted
       does not, since at most four beats of a reference are accepted before
       its load starts. Between the two, a write that the core performs
       before the load starts applies and a later one does not, and the
       reference uses one value throughout. A reference of up to four beats that waits
       behind targets can therefore take a value written after its last
       beat was accepted.
   * - A counter or STATUS read while it changes
     - The read returns the value in the ``core_clk`` cycle in which the core
       performs it, which is either the old or the new value and never a mix
       of the two.
   * - The ring holds 512 unread words, or four targets wait in it
     - ``s_axis_tready`` falls once the loader's input buffer is full, and
       the input moves again when the encoder reads a word or decides a
       target's last window. No byte is lost.
   * - The encoder's ring read and the loader's ring write in one bank
     - The read wins and the word waits in the loader for a later cycle, so
       ``s_axis_tready`` can fall for a cycle. No byte is lost, and the
       output bytes do not change.
   * - A reference behind queued targets
     - Up to four beats of the reference are accepted into the loader's
       input buffer before ``s_axis_tready`` falls. They are held there, and
       the reference is loaded only after every earlier target has been
       encoded against the old reference.
   * - ``m_axis_tready`` held low
     - The output FIFO fills and the encoder freezes, then the ring fills and
       the input stalls. The output bytes do not change. The block takes
       input again only as output drains, so the receiver must not wait for
       input progress before it takes output. Once ``m_axis_tready`` is high
       again, the backlog leaves at one beat a cycle.
   * - 16 targets waiting in the output FIFO
     - The packer stalls as it would on a full FIFO, with the same outcome.
   * - A register access during a ``core_clk`` reset
     - It completes. Section Resets gives when ``reg_ack`` rises and which
       value a read returns.
   * - A register access during a ``reg_clk`` reset
     - It is lost, and the master retries it. A write has taken effect as
       issued or not at all, as section Resets gives.
   * - A beat offered at the first edge of a ``core_clk`` reset
     - It is not accepted, since ``s_axis_tready`` falls as the reset
       asserts.
   * - An output beat offered when a ``core_clk`` reset asserts
     - ``m_axis_tvalid`` falls as the reset asserts and the beat is
       withdrawn.

Resets
------

Each reset pin may assert at any time and must stay low for at least 40 ns.
The two resets may overlap in any way and end in either order. No port
accepts a transfer while the logic behind it is in reset.

==================  ===========================================================
Reset               Outcome at the ports
==================  ===========================================================
``core_rst_n``      ``s_axis_tready`` and ``m_axis_tvalid`` fall as it asserts.
                    Every register returns to its reset value, the reference is
                    no longer loaded and the ring and output FIFO are emptied.
                    The register port acknowledges no access until the core is
                    out of reset, apart from one that the core completed
                    before the reset.
``reg_rst_n``       ``reg_ack`` falls as it asserts. ``reg_rdata`` is cleared at
                    the first ``reg_clk`` edge after the pin falls, or at the
                    second when the fall comes too close to an edge, and reads
                    0 until the next read is acknowledged. The settings,
                    counters, errors and both streams are untouched.
both                both of the above
==================  ===========================================================

Transfers in flight are settled as follows.

- The input packet being received at a core reset is abandoned. The first
  beat accepted after the reset starts a new packet, and a reference must be
  loaded again before targets find copies.
- The output packet being sent at a core reset is cut without
  ``m_axis_tlast``. The beats already taken stand, and the receiver discards
  the partial packet.
- A register access in flight is settled as section Register accesses at a
  reset gives.

Each domain leaves reset two or three of its clock edges after its pin
rises. A beat offered in the first cycle after ``core_rst_n`` rises waits
until ``s_axis_tready`` rises and is then taken as the first beat of a
packet.

Register accesses at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``core_clk`` reset loses no access. The block keeps the captured access,
the request to the core and the read data through the reset.

- An access that the core completed before ``core_rst_n`` fell can still be
  acknowledged at the first or second ``reg_clk`` edge after the fall. A read
  then returns the value read before the reset. A write then took effect
  before the reset, which returns the register to its reset value.
- Otherwise ``reg_ack`` does not rise before the fourth ``reg_clk`` edge after
  ``core_rst_n`` rises. The core performs the access once it is out of reset,
  so a read returns a value read after the reset and a write takes effect
  after it.
- The core also performs an acknowledged write again after the reset while
  ``reg_req`` is still high, or fell less than 40 ns before ``core_rst_n``
  rose. After a core reset during or shortly after a write, the register
  therefore holds its reset value or the written value. Every write in the
  register map is idempotent, so a write applied twice leaves the same state
  as one.

A ``reg_clk`` reset loses the access in flight. ``reg_ack`` falls as the reset
asserts and does not rise again for that access. The core performs the
access at most once, and exactly as it was issued, because the captured
access does not change in a reset. A write in flight has therefore taken
effect in full or not at all, and no other register has changed. A read has
no effect. The master retries the access after the reset, as the rule below
allows.

After a ``reg_clk`` reset the front end takes a request only once it has seen
``reg_req`` low. It counts the level at the last ``reg_clk`` edge before
``reg_rst_n`` rises and at every edge after that.

- If ``reg_req`` has been low for at least 20 ns when ``reg_rst_n`` rises,
  the master may raise a request at any time after the rise, in the first
  ``reg_clk`` cycle too. It is acknowledged once both domains are out of
  reset.
- A request that is high when ``reg_rst_n`` rises, whether it was held
  through the reset or raised during it, is never acknowledged. The master
  must drop ``reg_req`` and hold it low for at least 20 ns before its next
  request.
- A master that drops ``reg_req`` within 20 ns after ``reg_rst_n`` falls and
  raises it again only after ``reg_rst_n`` rises always meets the first case,
  because the reset lasts at least 40 ns.

Both pins are asynchronous, so a ``reg_req`` that rises together with
``reg_rst_n``, within a flip-flop's sampling window, can count as high at the
rise.
