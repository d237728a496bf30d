Mopti-ECMP interface specification
==================================

Mopti-ECMP resolves the ECMP next hop of every MPLS packet of eight ingress
pipelines. The top level ``mopti_ecmp`` holds eight copies of the resolver
slice ``ecmp_slice`` (``u_slice0`` to ``u_slice7``), one header station and one
result station per pipeline, the register ring node and the table update
engine. Pipeline ``p`` is served by ``u_slice<p>``. Every slice takes one header
per cycle and returns exactly one result for it, 12 cycles after the header
was presented at the subsystem's ports.

This document gives what is seen at the ports and in the registers, which is
what the testbench checks. The floorplan, clocking and budgets are in the
plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in mode ``func``
     - Period in mode ``shift``
     - Logic
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - stations, slices, update engine
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring node

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted and released at any time, independently of the
other clock. Each is synchronized to its own clock inside the top. Only control
state is reset: valid bits, the slot grant and its bubble, the write state, the
slice configuration and the ring node's registers. The tables are not reset.

Top-level ports
---------------

``p`` runs from 0 to 7. Every input is sampled on the rising edge of its clock,
and every output changes only after a rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - core and ring clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - core and ring resets, active low
   * - ``core_ready``
     - out
     - 1
     - ``clk``
     - high in every cycle in which the header and grant inputs are accepted
   * - ``ring_ready``
     - out
     - 1
     - ``ring_clk``
     - high in every cycle in which the ring inputs are accepted
   * - ``hdr<p>_valid``
     - in
     - 1
     - ``clk``
     - a header is presented
   * - ``hdr<p>_data``
     - in
     - 592
     - ``clk``
     - header bus, see `Header bus`_
   * - ``slot<p>_grant``
     - in
     - 1
     - ``clk``
     - the ingress pipeline grants this cycle for a table write
   * - ``res<p>_valid``
     - out
     - 1
     - ``clk``
     - a result is presented
   * - ``res<p>_data``
     - out
     - 48
     - ``clk``
     - the resolved next hop
   * - ``ring_in_valid``, ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - a ring word is presented, and it is the first of its frame
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ``ring_clk``
     - the same, forwarded to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42
     - shift
     - scan chains, see `Scan chains`_

Lookups
-------

A header is accepted in every cycle in which ``hdr<p>_valid`` and
``core_ready`` are high. Exactly 12 cycles later ``res<p>_valid`` is high for
one cycle with the result on ``res<p>_data``. Results leave in the order in
which their headers arrived, and ``res<p>_valid`` is never high without a
header 12 cycles before it. There is no back pressure. A pipeline can present
a header in every cycle, which gives one lookup per cycle per pipeline and 8
lookups per cycle, or 8 G lookups/s, for the subsystem.

``res<p>_data`` is undefined while ``res<p>_valid`` is low, and so are
``ring_out_first`` and ``ring_out_data`` while ``ring_out_valid`` is low. Inputs
qualified by a valid bit are don't-cares while it is low.

Header bus
~~~~~~~~~~

Fields are listed from bit 0. A label stack entry has the label in its bits 19
to 0, TC in bits 22 to 20, S in bit 23 and TTL in bits 31 to 24. Entry 0 is the
top of the stack.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - Description
   * - group
     - 8:0
     - 9
     - ECMP group number, 0 to 511
   * - label count
     - 12:9
     - 4
     - entries on the stack, 0 to 8; 9 to 15 are taken as 8
   * - label entry ``i``
     - 13+32i+31 : 13+32i
     - 32 each
     - entries 0 to 7, bits 268:13 in all
   * - inner type
     - 270:269
     - 2
     - 0 none, 1 IPv4, 2 IPv6, 3 taken as none
   * - L4 ports valid
     - 271
     - 1
     - the source and destination ports are defined
   * - source address
     - 399:272
     - 128
     - IPv4 in bits 303:272
   * - destination address
     - 527:400
     - 128
     - IPv4 in bits 431:400
   * - protocol
     - 535:528
     - 8
     - IPv4 protocol or IPv6 next header
   * - source port
     - 551:536
     - 16
     -
   * - destination port
     - 567:552
     - 16
     -
   * - flow label
     - 587:568
     - 20
     - IPv6 only
   * - ingress port
     - 591:588
     - 4
     -

A bit is defined only where the rules below qualify it. Every other bit is a
don't-care, and the result never depends on it. The ingress pipeline leaves such
bits as they fall, so the same flow arrives with varying undefined bits and must
always resolve to the same next hop.

Entropy label
~~~~~~~~~~~~~

The slice searches the entries below the label count from entry 0 downwards
for the entropy label indicator, label value 7. At the first indicator in entry
``i`` with ``i + 1`` below the label count, the label value (bits 19:0) of entry
``i + 1`` is the entropy label. An indicator in the last counted entry has no
label below it and is ignored. With an entropy label, the key is that 20-bit
label in key bits 19:0 with all other key bits zero, and the field mask does not
apply.

Label values 0 to 15 are reserved (MPLS label stack encoding). From ECO 1 on, a
reserved value below the first indicator means that the packet has no entropy
label. Its key is built from the fields as for a packet without an indicator,
and a later indicator is not searched. The base design before ECO 1 takes the
label below the first indicator whatever its value, so a reserved value there
gives one of 16 keys. Both designs take label value 16 and above alike.

Key
~~~

Without an entropy label, each field is taken into the key only if its bit in
the configured field mask is set and the packet qualifies it:

.. list-table::
   :header-rows: 1

   * - Mask bit
     - Field
     - Qualified when
     - After reset
   * - 0
     - label value of entry ``i``
     - ``i`` below the label count
     - 1
   * - 1
     - TC of entry ``i``
     - ``i`` below the label count
     - 0
   * - 2
     - S of entry ``i``
     - ``i`` below the label count
     - 0
   * - 3
     - TTL of entry ``i``
     - ``i`` below the label count
     - 0
   * - 4
     - inner type
     - always; type 3 enters the key as 0
     - 1
   * - 5
     - source address
     - inner type IPv4 (bits 31:0 only) or IPv6 (all 128 bits)
     - 1
   * - 6
     - destination address
     - inner type IPv4 (bits 31:0 only) or IPv6 (all 128 bits)
     - 1
   * - 7
     - protocol
     - inner type IPv4 or IPv6
     - 1
   * - 8
     - source port
     - inner type IPv4 or IPv6, and L4 ports valid
     - 1
   * - 9
     - destination port
     - inner type IPv4 or IPv6, and L4 ports valid
     - 1
   * - 10
     - flow label
     - inner type IPv6
     - 1
   * - 11
     - ingress port
     - always
     - 0

A field that is not taken reads as zero. Let ``E<i>`` be label entry ``i`` so
qualified (32 bits) and ``SA``, ``DA``, ``PR``, ``SP``, ``DP``, ``FL``, ``IN`` and
``TY`` the other fields so qualified. The 320-bit key is folded by this fixed
map:

.. list-table::
   :header-rows: 1

   * - Key bits
     - Value
   * - 32i+31 : 32i, for i = 0 to 3
     - ``E<i> ^ SA[32i+31:32i]``
   * - 32i+31 : 32i, for i = 4 to 7
     - ``E<i> ^ DA[32(i-4)+31:32(i-4)]``
   * - 271:256
     - ``SP``
   * - 287:272
     - ``DP``
   * - 295:288
     - ``PR ^ {6'b0, TY}``
   * - 315:296
     - ``FL``
   * - 319:316
     - ``IN``

Hashes
~~~~~~

Each slice has ``HASHES`` CRC-32 engines (1 to 3; this design builds 3). Engine
``e`` starts from its configured seed and shifts in the key from bit 319 down to
bit 0, most significant bit first, with no reflection and no final inversion::

    crc = seed[e]
    for i = 319 down to 0:
        feedback = crc[31] ^ key[i]
        crc = (crc << 1) mod 2^32
        if feedback: crc = crc ^ polynomial[e]
    hash[e] = crc

.. list-table::
   :header-rows: 1

   * - Engine
     - Polynomial
     - Seed after reset
   * - 0
     - 0x04C11DB7 (IEEE 802.3)
     - 0xFFFFFFFF
   * - 1
     - 0x1EDC6F41 (Castagnoli)
     - 0xFFFFFFFF
   * - 2
     - 0x741B8CD7 (Koopman)
     - 0xFFFFFFFF

The group descriptor selects the engine of each level. A select of ``HASHES``
or more selects engine 0, so with one engine both levels use it.

Resolution
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Computation
   * - descriptor
     - ``D = descriptor[group]``
   * - level-1 hash
     - ``H1 = hash[D.select1]``
   * - member index
     - ``M = (D.base1 + ((H1[31:16] * D.size1) >> 16)) mod 1024``
   * - member
     - ``B = member[M]``, the half ``M[0]`` of member word ``M >> 1``
   * - level-2 hash
     - ``H2 = hash[D.select2]``
   * - next-hop index
     - ``N = (B.base2 + ((H2[15:0] * B.size2) >> 16)) mod 512``
   * - result
     - ``next_hop[N].hop`` if ``D.valid``, ``D.size1`` not zero, ``B.valid``,
       ``B.size2`` not zero and ``next_hop[N].valid``; otherwise the
       configured miss next hop

The level-1 scale uses the upper half of its hash and the level-2 scale the
lower half of its own, so the two levels stay independent when both select one
engine. A member is weighted by how often it is repeated within its group's
range.

Tables
------

Each slice holds its own copy of the three tables, in SRAM. They are undefined
after power-up and are not reset, so software writes every entry that a lookup
can reach before traffic starts.

.. list-table::
   :header-rows: 1

   * - Table
     - Code
     - Entries
     - Write address
     - Word
   * - group descriptor
     - 0
     - 512
     - group
     - 32 bits (data bits 31:0)
   * - member word
     - 1
     - 512 words, 1,024 members
     - member index divided by 2
     - 64 bits, member ``2a`` in bits 31:0 and ``2a+1`` in bits 63:32
   * - next hop
     - 2
     - 512
     - next-hop index
     - 64 bits
   * - slice configuration
     - 3
     - 5 registers
     - register number
     - see `Slice configuration`_

.. list-table:: Group descriptor word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 10:1
     - ``base1``, first member index
   * - 21:11
     - ``size1``, members in the range, 0 to 2,047
   * - 23:22
     - ``select1``, level-1 hash engine
   * - 25:24
     - ``select2``, level-2 hash engine
   * - 31:26
     - reserved, ignored

.. list-table:: Member, each half of a member word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 9:1
     - ``base2``, first next-hop index
   * - 19:10
     - ``size2``, next hops in the range, 0 to 1,023
   * - 31:20
     - reserved, ignored

.. list-table:: Next-hop word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``hop``, the result
   * - 48
     - valid
   * - 63:49
     - reserved, ignored

Sizes above the table depth are allowed, and an index past the end wraps
modulo the table's depth.

Slice configuration
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Data bits
     - After reset
   * - 0
     - seed of engine 0
     - 31:0
     - 0xFFFFFFFF
   * - 1
     - seed of engine 1
     - 31:0
     - 0xFFFFFFFF
   * - 2
     - seed of engine 2
     - 31:0
     - 0xFFFFFFFF
   * - 3
     - key field mask
     - 11:0
     - 0x7F1
   * - 4
     - miss next hop
     - 47:0
     - 0

A write to a register that the slice does not have (a seed of an engine that is
not built, or numbers 5 to 511) changes nothing and completes as applied.

Table writes
------------

Software writes the tables through the ring node. It stages the 64-bit data and
the target (table and address), then writes START. The node passes the command
to the update engine, which broadcasts it to all eight slices. Every slice holds
one pending write and reports when it has applied it. The engine finishes the
write when all eight have answered, and the node then shows the outcome in
STATUS and APPLIED.

A configuration write takes effect in the slice at once. A table write needs a
cycle in which no lookup reads that table, because every table is a
single-ported SRAM. The ingress pipeline grants one by raising
``slot<p>_grant`` in a cycle in which ``hdr<p>_valid`` is low. A grant in a cycle
with ``hdr<p>_valid`` high is ignored. The granted empty slot travels down the
slice's pipeline with the headers, and a pending write is performed when such a
slot reaches the read stage of the write's table. Any granted slot that reaches
that stage while the write is pending performs it, including one granted before
the write arrived.

A write is pending in every slice from the fifth ``clk`` edge after the
``ring_clk`` edge that accepts its START, or from the sixth when a synchronizer
resolves late. An ABORT reaches the slices on the fourth or fifth ``clk`` edge
after the edge that accepts it. Busy (STATUS bit 0) falls within seven
``ring_clk`` cycles and three ``clk`` cycles after the last slice has performed
the write.

Lookups and a write of one entry
   A lookup whose header was presented before the slot that performed the write
   reads the old word, and every later lookup reads the new one. On one
   pipeline, results therefore change from the old to the new entry exactly
   once. Slices apply a broadcast independently, so two pipelines can disagree
   until the write has finished. Software orders updates that span tables: new
   next hops first, then members, then the descriptor.

Configuration writes and lookups
   A lookup whose header is presented after the write has finished uses the new
   configuration in full. A lookup already inside the slice when a configuration
   register changes may use the old or the new value of that register.

A write without grants
   A write waits for as long as its pipeline grants no slot. ABORT ends it.

Abort
   ABORT clears the pending write in every slice that has not applied it yet.
   Every slice answers an abort exactly once, as applied or as cleared. A slice
   whose slot reached the table no later than the cycle in which the abort
   reaches the slice answers applied, and one that still held the write answers
   cleared and never performs it. The write finishes when all eight have
   answered, and APPLIED then names exactly the slices that hold the new word.

Abort across a core reset
   A core reset clears the update engine's record of which slices have applied
   the write, and the node still requests it, so the engine takes it again when
   the core leaves reset. If ABORT is up by then, the engine finishes the write
   at once, without sending it, and APPLIED reads 0. Slices that applied the
   write before the reset keep the new word, so after such an abort software
   writes the entry's old word again to bring all eight slices back into step.
   An abort level that had already fallen before the reset (STATUS bit 2) is
   not raised again, and the write is then performed in full.

Ring node
---------

The node sits on a 16-bit register ring. A frame is three words on three
consecutive ``ring_clk`` cycles, each with ``ring_in_valid`` high, the first
marked by ``ring_in_first``: a command
word, a register address and a data word. Every word leaves on ``ring_out_*``
exactly three ``ring_clk`` cycles after it arrived, whether or not the frame is
for this node, so the outcome of a frame, decided once its last word is in, can
still be written into its command word.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - node address; this node answers to 0x10 (parameter ``NODE_ADDRESS``)
   * - 8
     - 1 for a write, 0 for a read
   * - 11:9
     - status, set by the node in its response
   * - 14:12
     - reserved, forwarded unchanged
   * - 15
     - response flag, set by the node

The node executes a frame whose command word carries its address with the
response flag clear, and whose three words arrive on three consecutive
``ring_clk`` cycles with ``ring_in_first`` on the first only. It forwards it
with the response flag set and the status filled in. A read returns the
register in the data word, as the register stands on the ``ring_clk`` edge that
takes that word, and a write forwards its data word unchanged. Every other
frame, and any word outside a well-formed frame, is forwarded unchanged.

A sender may leave any number of idle cycles between frames, but none between
the words of one frame. A frame with an idle cycle between two of its words is
not executed, and each of its words is forwarded unchanged, three cycles after
it arrived. The node takes the next word with ``ring_in_first`` high as the
start of a new frame.

.. list-table:: Ring inputs in one ``ring_clk`` cycle
   :header-rows: 1

   * - ``ring_in_valid``
     - ``ring_in_first``
     - Taken as
   * - 0
     - 0 or 1
     - an idle cycle, with ``ring_in_first`` and ``ring_in_data`` ignored. It
       ends any frame that is not yet complete.
   * - 1
     - 1
     - the command word of a new frame, which also ends any frame that is not
       yet complete
   * - 1
     - 0
     - the address or data word of the frame begun one or two cycles before,
       or else a stray word

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - refused: a write is in progress (START, or a write to a staging register)
   * - 2
     - refused: START while the core domain is in reset
   * - 3
     - refused: no register at this address
   * - 4
     - refused: the register is read-only
   * - 5
     - refused: ABORT with no write in progress
   * - 6
     - refused: START and ABORT in one CONTROL write

A refused frame changes no register, and a refused read forwards its data
word unchanged. All 16 address bits are decoded, so addresses 0x0008 to 0xFFFF
give code 3. A CONTROL write is checked in this order: both bits set (6), START
while busy or while the abort level of the last write is still up (1), START
while the core domain is in reset (2), ABORT with no write in progress (5). A
CONTROL write with neither bit set is done and changes nothing. An ABORT that
arrives after the update engine has finished the write, but before busy has
fallen, is done and clears nothing. The abort level (STATUS bit 2) rises with an
accepted ABORT unless the node has already seen the engine finish the write. It
falls when the node sees the engine finish, which can be before busy falls, and
no later than the ``ring_clk`` edge after the one on which busy falls, so a
START is refused with code 1 for at most one cycle after busy has fallen.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - After reset
   * - 0x0000 to 0x0003
     - DATA0 to DATA3
     - read, write
     - staged data bits 15:0, 31:16, 47:32 and 63:48
     - 0
   * - 0x0004
     - TARGET
     - read, write
     - address in 8:0, table in 13:12; other bits read as 0
     - 0
   * - 0x0005
     - CONTROL
     - write
     - bit 0 START, bit 1 ABORT; reads as 0
     -
   * - 0x0006
     - STATUS
     - read
     - bit 0 busy, bit 1 core domain in reset, bit 2 abort requested, bits 15:8
       slices still pending; other bits read as 0
     -
   * - 0x0007
     - APPLIED
     - read
     - bits 7:0, one per slice, the slices that applied the last finished write;
       other bits read as 0
     - 0

Busy is set from an accepted START until the update engine has finished the
write and dropped its own busy level, as seen through the synchronizers. While
busy is set, a START and every write to DATA0 to DATA3 or TARGET are refused
with code 1, so the command that the core takes is the one that software
staged. ABORT is accepted while busy is set and refused with code 5 otherwise.
The pending bits and the core reset bit are sampled through synchronizers and
can lag the core by up to three ``ring_clk`` cycles. APPLIED keeps its value while
busy is set and takes the finished write's outcome when busy falls.

Resets of one domain
--------------------

Core reset alone
   ``core_ready`` falls on the third ``clk`` edge after ``rst_n`` falls, and
   headers and grants presented while it is low are ignored. A result may still
   leave in the first cycle in which ``core_ready`` is low, computed with the
   configuration from before the reset. Every other lookup
   that was accepted and has not returned is discarded, and no result leaves
   for it. The configuration returns to its reset values and every slice's
   pending write is cleared. The tables keep their contents, except that a
   table write being performed on the reset's edge may or may not take place.
   ``core_ready`` rises on the fifth or sixth ``clk`` edge after ``rst_n``
   rises, and the first header accepted is the one presented in the first
   cycle in which ``core_ready`` is high. While the core is in reset, STATUS
   shows it and the node refuses START with code 2. A write whose START was
   accepted before the core reset is still requested by the node, so the
   update engine takes it again once the core leaves reset and performs it in
   full. Slices that had applied it apply it again, which leaves the same
   words. Busy stays set until then, however short the reset and in whatever
   phase of the write it comes, and APPLIED takes the outcome of the write
   performed after the reset. A core reset that begins less than one
   ``ring_clk`` cycle before busy falls may find the write finished, and the
   reset then acts as on a write that has ended.

Ring reset alone
   The node's registers return to their reset values and the frames inside the
   node are lost. ``ring_ready`` falls on the first ``ring_clk`` edge after
   ``ring_rst_n`` falls and rises on the third or fourth edge after it rises.
   Ring words are taken only while ``ring_ready`` is high. A frame whose data
   word is taken in the last cycle before ``ring_ready`` falls is executed, and
   only the command word of its response leaves the node. A word that is not
   taken is not forwarded, and a frame whose first word came before
   ``ring_ready`` rose is not executed. A write already taken by the update
   engine goes on to its end, or until an abort. If the engine finishes it
   after ``ring_ready`` has risen, APPLIED is set when busy falls. If it
   finishes while ``ring_ready`` is low, APPLIED stays 0, and within three
   ``ring_clk`` cycles of the rise either can happen. STATUS shows busy until
   the engine's busy level has fallen, so a START is refused until then, and an
   acknowledge of that write is never taken for a later one. ABORT is accepted
   in that state. Lookups are not affected.

Both resets
   Both sides start from their reset values and no write is pending. If the
   two resets overlap while a write is in progress, APPLIED may afterwards
   name the slices that had applied it before the reset. The same holds for a
   core reset that follows a ring reset before the engine has finished the
   write.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - ``scan_in[4s+k]`` to ``scan_out[4s+k]``, ``s`` 0 to 7, ``k`` 0 to 3
     - ``clk``
     - chain ``k`` of slice ``s``
   * - ``scan_in[32+p]`` to ``scan_out[32+p]``, ``p`` 0 to 7
     - ``clk``
     - stations of pipeline ``p``
   * - ``scan_in[40]`` to ``scan_out[40]``
     - ``clk``
     - update engine and core reset fan-out
   * - ``scan_in[41]`` to ``scan_out[41]``
     - ``ring_clk``
     - ring node

Chains are stitched in the layout. In the RTL each scan output follows its
scan input. ``scan_en`` also opens every clock gate, the SRAMs' included, so
the tables do not keep their contents across a scan load. Reset synchronizers
are not on any chain.
