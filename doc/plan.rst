Mopti-ECMP plan
===============

Mopti-ECMP is one top level, ``mopti_ecmp``, built around eight copies of one
hardened partition, ``ecmp_slice``. Each slice serves one ingress pipeline and
resolves one lookup per cycle at 1.0 GHz in ASAP7, which gives the subsystem 8 G
lookups/s. Beside the slices, the top holds a header station and a result
station for each pipeline, the update engine, the register ring node and the
core reset fan-out. The ports, registers, table formats and reset behaviour are
fixed by the Mopti-ECMP interface specification. Nothing here has been run yet.
Sizes below are planned, and powers, areas and cell counts are estimates.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Limits
     - Estimated cells
     - Macros
   * - top
     - ``mopti_ecmp``
     - one
     - ``signoff/mopti_ecmp.limits.toml``
     - about 12,700 of its own (first estimate 16,000)
     - eight slices
   * - partition
     - ``ecmp_slice``
     - ``u_slice0`` to ``u_slice7``
     - ``signoff/ecmp_slice.limits.toml``
     - about 9,000 (first estimate 25,000)
     - two ``fakeram7_256x32``, four ``fakeram_256x64``

The first estimates were 25,000 cells a slice and 16,000 of the top's own,
about 216,000 placed in all. Synthesis gave about 9,000 a slice and 12,700 at
the top, and about 150,000 as placed with the clock, hold and repair buffers
(8 x 14,039 in the slices and 37,207 at the top, on the routed layouts of commit
82b11a5). Every unit is at full width and ``HASHES`` is 3, the largest number of
CRC engines; nothing is padded or cut. The specification's cell limits are
twice the corrected estimates, 18,000 for the slice and 25,500 for the top. The
slice is hardened once and placed eight times with no parameter override (see
the run records for the trial synthesis).

.. list-table:: Top-level logic
   :header-rows: 1

   * - Block
     - Copies
     - Clock
     - Registers
     - Placed in
   * - header station
     - 8
     - ``clk``
     - 594 (header, valid, grant)
     - the station strip beside its slice
   * - result station
     - 8
     - ``clk``
     - 49 (result, valid)
     - the station strip beside its slice
   * - update engine
     - 1
     - ``clk``
     - about 130 (estimate)
     - the middle of the spine
   * - ring node
     - 1
     - ``ring_clk``
     - about 170 (estimate)
     - the south end of the spine
   * - core reset synchronizer and fan-out
     - 1
     - ``clk``
     - 22, two of them the synchronizer
     - the spine, and one register in each strip

Clocks, modes and resets
------------------------

The clocks and their periods are those of the Mopti-ECMP interface
specification, Clocks and resets. ``ring_clk`` reaches only the ring node. The
two modes are named ``func`` and ``shift`` in all SDCs and in the flow and
sign-off configurations, and each level has one SDC for each mode under
``constraints/``. In ``shift``, ``scan_en`` is held at 1 by case analysis and
both clocks are timed at 10 ns. The SDC is written in ps and fF, the kit's
units.

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports. Each is synchronized
in the top to its own clock by two flops that assert at once and release on the
clock, instantiated through a wrapper module. ``rst_n`` also clears a second
such pair in the ring node, on ``ring_clk``, through which the node sees a core
reset of any width. These flops are the only ones with an asynchronous reset
and are kept off the scan chains. The other reset registers
use a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Only control state is reset, as the interface specification lists.

The core reset leaves the synchronizer as a registered, synchronous signal, with
three register stages to each reset register of the core domain:

.. list-table:: Core reset fan-out
   :header-rows: 1

   * - Stage
     - Registers
     - Placed in
   * - synchronizer
     - two flops, asynchronous assertion
     - spine, by the ``rst_n`` pin
   * - 1
     - one register
     - spine
   * - 2
     - one register for each slice, and one for the spine's middle
     - spine, beside each slice's inner edge
   * - 3
     - the slice's register on its ``rst_n`` input, the stations' reset register
       of that pipeline, the engine's reset register and ``core_ready``
     - slices, strips, spine

All core registers therefore leave reset on the same edge. ``core_ready`` falls
on the third ``clk`` edge after ``rst_n`` falls and rises on the fifth edge
after ``rst_n`` rises, or the sixth when the synchronizer resolves late, as the
interface specification, Resets of one domain, requires. A header presented in
the first cycle in which ``core_ready`` is high meets a station that left reset
on the edge before. The slice's ``rst_n`` port is synchronous to ``clk`` and is
budgeted like any other boundary path.

In the ring domain the node's reset and ``ring_ready`` are each one register
behind the synchronizer. ``ring_ready`` then falls on the first ``ring_clk``
edge after ``ring_rst_n`` falls and rises on the third or fourth edge after it
rises.

Slice pipeline
--------------

A slice takes a header in every cycle and returns exactly one result for it.
``res_valid`` is the header's valid delayed through the stages and is never
suppressed, and a miss returns the configured miss next hop. The stages are
counted from the top's ports, and each row names what is registered on the edge
that ends the stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Registered at the end of the stage
   * - 1
     - top header station
     - header bus, valid and slot grant
   * - 2
     - slice input register
     - header bus, valid and grant
   * - 3
     - label walker, key builder
     - 320-bit key and entropy flag, while the descriptor macro latches the
       group number as its address
   * - 4
     - CRC engines
     - the selected halves of the ``HASHES`` hashes, and the descriptor word
       from the macro
   * - 5
     - level-1 scale
     - selected hash half times ``size1``, with ``base1`` and the level-2 hash
       half carried along
   * - 6
     - level-1 add
     - the member index, latched by the member macro as its address
   * - 7
     - member select
     - the addressed half of the member word
   * - 8
     - level-2 scale
     - selected hash half times ``size2``, with ``base2`` carried along
   * - 9
     - level-2 add
     - the next-hop index, latched by the next-hop macro as its address
   * - 10
     - next-hop select
     - 48-bit next hop and the hit flag
   * - 11
     - slice output register
     - result bus
   * - 12
     - top result station
     - result bus at the subsystem's ports

The latency is 12 cycles, 10 of them inside the slice, as the interface
specification, Lookups, fixes. The specification's limit is 13 cycles. The spare
cycle is held in reserve. Spending it, for example to split the CRC tree,
changes the latency that the interface specification states and needs a change
there first.

Each macro latches its address, enable and write data on the edge that ends the
stage named in the table. Its read data follows 218 ps after that edge and is
registered at the end of the next stage. The macros' Liberty has a typical view
only, with 50 ps of setup and hold at every corner. Sign-off derates such a view
by at least 10%, which puts the read at about 240 ps. The tightest stage is
estimated to be the level-1 scale, a 16 by 11 bit multiply, at about 0.9 ns at
SS.

Key and hashes
~~~~~~~~~~~~~~

The entropy label, the field mask with its per-packet qualification and the fold
into 320 bits are defined in the interface specification, Entropy label and Key.
The label walker compares the eight label fields with 7 in parallel, qualifies
each by its position below the label count, and lets a priority encoder pick the
first hit. The key builder gates each field by its mask bit and its
qualification, folds the result by the fixed XOR map, and selects the entropy
key instead when the walker found one. Both are combinational between the stage
2 and stage 3 registers.

Each engine has its own polynomial because seeds alone cannot separate two
engines of one polynomial. A CRC is affine in its initial value, so two engines
that share a polynomial give hashes that differ by a constant for all keys. An
engine is a fixed XOR network over the 320 key bits, with each hash bit the XOR
of about half of them, plus a term that depends on the seed alone. The seed term
comes from a configuration register and stays off the key's path.

Stage 5 picks the level-1 hash by ``select1`` and the level-2 hash by
``select2`` from the stage 4 register and carries only the halves that the
interface specification, Resolution, names. The products and sums are sized as
follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Multiply
     - Offset
     - Index
   * - 1
     - 16 hash bits by the 11 bits of ``size1``, 27-bit product
     - product bits 26:16, below ``size1``
     - ``base1`` plus offset, of which bits 9:0 are kept
   * - 2
     - 16 hash bits by the 10 bits of ``size2``, 26-bit product
     - product bits 25:16, below ``size2``
     - ``base2`` plus offset, of which bits 8:0 are kept

Dropping the upper bits of the sum gives the wrap modulo the table's depth, for
sizes above the depth as well. The valid bits and the size-zero tests of both
levels are folded into one hit flag that travels with the lookup.

Tables in the macros
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Macro selected by
     - Macro address
     - Part of the word read
   * - group descriptor
     - two ``fakeram7_256x32``
     - group bit 0
     - group bits 8:1
     - all 32 bits
   * - member
     - two ``fakeram_256x64``
     - member index bit 1
     - member index bits 9:2
     - the half chosen by member index bit 0
   * - next hop
     - two ``fakeram_256x64``
     - next-hop index bit 0
     - next-hop index bits 8:1
     - bits 48:0

The two macros of a table are interleaved on the lowest bit of the word
address, and a table write uses the same split of its 9-bit address (bit 0
selects the macro, bits 8:1 address it). With the macro chosen by the top bit,
as in release 1.1, the workload's twelve groups, all below 192, never read the
second descriptor macro, and the second member macro served 85 of 2,087 cycles
of the full-traffic window (run record ``power_baseline_1_1``). Interleaved,
the workload's lookups read each macro in 34% to 51% of the window's cycles,
and the enables come from the low bits of the adders, early in the cycle. The
spread still follows the indices that software uses: groups that are all even,
or tables of one- and two-member groups at even bases, would leave a macro
idle. The allowance below is therefore sized on the workload's tables and
window, on which the IR drop is judged. The ports cannot see the split.

Only the addressed macro of a table is enabled for a read. The kit's behavioural
model of both macros ORs a write into the old word, and a word read as X stays X
on every bit written 0. The project therefore writes its own model of each
macro, with a plain overwrite, and names it as the macro's model at both levels.
The tables are not reset (interface specification, Tables).

Update path
-----------

The path from the ring to the slices runs as follows.

Crossing
   An accepted START raises the node's request level, which the engine samples
   through two flops. The staged data and target cross as a bundle without
   synchronizers. The node keeps them stable from request to acknowledge,
   because it refuses writes to the staging registers while busy, and the engine
   captures them under the synchronized request. The engine's acknowledge
   returns through two flops, and the handshake is four-phase. The engine also
   drives a busy level from capture until its acknowledge has fallen again,
   which the node synchronizes. The node accepts a START only when its request,
   the synchronized acknowledge and the synchronized engine busy are all low,
   and STATUS busy is their OR. After a ring reset alone the node therefore
   reports busy until a write still held in the core has drained, and never
   takes that write's acknowledge for a later one. Across a core reset the
   node holds busy as the engine's paragraph below describes. ABORT crosses the same way.
   The slices-pending bits and the core-reset bit cross through two flops each,
   and the applied bits travel with the acknowledge. The bundle's paths are
   bounded by a maximum delay within the specification's 1.0 ns.

Engine
   The engine captures table, address and data, and broadcasts them to all eight
   slices for one cycle on the ``wr_`` bus. It counts one answer from each slice
   and raises its acknowledge when all eight have answered. After a core reset
   alone the engine finds the node's request still high, takes the same write
   again and performs it in full.

   A core reset clears the engine's busy and acknowledge. The engine captures
   nothing while it is held in reset, so the held command and the applied mask
   keep their values. The node's own synchronizer of ``rst_n`` clears at once,
   and the engine clears its levels three or four ``clk`` edges after ``rst_n``
   falls, so the node sees the reset no later than it sees the cleared levels.
   While the write that the node accepted is open, the node then raises its
   request again and holds busy. It takes an acknowledge only after the core
   has been out of reset for three ``ring_clk`` edges, by which time an
   acknowledge from before the reset has left the synchronizer. Busy therefore
   falls only after a write performed in full since the last core reset. A
   ring reset closes the node's record of the write, so a later core reset
   does not raise the request again.

Slice
   A slice holds one pending write. A configuration write (table 3) takes effect
   at once and is answered at once. A table write waits for a granted empty slot
   to reach the read stage of its table: stage 3 for the descriptor, 6 for the
   members and 9 for the next hops. The slot then writes the macro in place of a
   read, and the slice answers applied. Grants are honoured only in cycles
   without ``hdr_valid``.

Abort
   ABORT clears the pending write of every slice that still holds it. A slice
   answers exactly once for each write, as applied or as cleared, and one whose
   slot reached the table no later than the abort reached the slice answers
   applied. The engine finishes the write when all eight have answered, and the
   node's APPLIED register then takes the outcome.

Slice ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``hdr_valid``, ``hdr_data``, ``slot_grant``
     - in
     - 1, 592, 1
     - outer
     - header and grant from the pipeline's header station
   * - ``res_valid``, ``res_data``
     - out
     - 1, 48
     - outer
     - result to the pipeline's result station
   * - ``wr_valid``
     - in
     - 1
     - inner
     - a write is broadcast in this cycle
   * - ``wr_table``, ``wr_addr``, ``wr_data``
     - in
     - 2, 9, 64
     - inner
     - table code, address and data of the write
   * - ``wr_abort``
     - in
     - 1
     - inner
     - the pending write is aborted
   * - ``wr_ack``
     - out
     - 1
     - inner
     - one-cycle answer to the current write
   * - ``wr_applied``
     - out
     - 1
     - inner
     - with ``wr_ack``, 1 if the write was performed and 0 if it was cleared
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - inner
     - clock, registered core reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - inner
     - the slice's four chains

All slice ports are registered inside the slice. The header, grant, write and
reset inputs act one cycle after the port. A write or abort presented in cycle
``w`` is held, or acts, from cycle ``w + 1``, so a slot at the write's table in
cycle ``w + 1`` performs it, even against an abort. The first header and grant
taken after ``rst_n`` rises are those of its second cycle high. With ``rst_n``
low from cycle ``r``, the results due in cycles ``r`` and ``r + 1`` still leave
and no later one does. The engine sends a new write only after every slice has
answered the last one or a core reset has cleared it, and it can raise
``wr_abort`` in the write's own cycle.

The top-side end of each port is a station, engine or reset register, so each
boundary path is a register, a short wire and a register. The Slice port budgets
derive each port's budget from that path before the slice hardens, and the
budgets must hold for all eight placements in both orientations. They carry the
planned skew of up to 13 ps either way between a station register and its slice
register, and the on-chip variation of the clock path that each side does not
share. At FF this leaves all boundary bits short of hold. The padding is
therefore placed on one named side only, the slice's side, between each input
pin and its register and between each output register and its pin. The top adds
none, and the padding's area is counted in the slice outline.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - macro area
     - 4 x 16.72 x 42.0 + 2 x 8.36 x 42.0
     - 3,511 um2
   * - cell area, first placement
     - 1,727 um2 of cells and 51 um2 of taps (9,040 cells at synthesis)
     - 1,778 um2
   * - core area at 56% utilization
     - (3,511 + 1,778) / 0.56
     - 9,445 um2
   * - height
     - two stacked macros (84.0 um) plus the south band and margins; kept from
       the first outline, because the 643 outer pins and the column of four
       slices need it
     - 112.32 um (core 110.16 um)
   * - width
     - 9,445 / 110.16 = 85.74 um of core, 87.90 um of die, rounded to 407
       sites of 0.216 um
     - 87.912 um
   * - outline
     - 87.912 x 112.32
     - 9,874 um2, 56.1% utilization at placement

The first outline, 96.984 um by 112.32 um, was derived from the planned 25,000
cells and placed at 50.6%. Trial synthesis gave about 9,000 cells, and the width
was cut to reach the starting utilization (see the run records).

The south band holds the write path, the slice configuration, the reset register
and the inner-edge pins. It is wider than 14 um because the flow inserts no tap
cells in rows shorter than that beside a macro.

Each pin of the slice lies on M4 or M6, both horizontal, on its vertical edges,
and on a track of its layer. Both levels use the same track offsets, and the
height and each slice origin at the top are multiples of 0.192 um, the common
multiple of the M4 and M6 pitches (0.048 and 0.064 um). The slice's tracks then
coincide with the top's. A mirror about the vertical axis keeps all y
coordinates, so a pin on track in R0 stays on track in MY. The width is a
multiple of 0.432 um, the common multiple of the site width (0.054 um) and the
vertical pitches inside the slice (0.036 um on M1 and M3, 0.048 um on M5), so
that both edges of a mirrored slice fall on the top's site and track grid.

Macro columns
~~~~~~~~~~~~~

All signal pins of both macros lie on one edge, on M4, and the macros block M1
to M4. The six macros stand in the inner half in three columns of two, one table
to a column. Each column is flush with the north edge and its two macros are
stacked without a gap.

.. list-table:: Columns from the outer half inwards
   :header-rows: 1

   * - Column
     - Width
     - Orientation
     - Pin edge faces
   * - descriptor
     - 8.36 um
     - R0
     - west, the outer-half logic
   * - gap under a placement blockage
     - 1.08 um
     -
     -
   * - member
     - 16.72 um
     - MY
     - east, the shared channel
   * - shared channel
     - 10 um
     -
     -
   * - next hop
     - 16.72 um
     - R0
     - west, the shared channel

The next-hop column is flush with the inner edge. The inner half is then 52.88
um wide and the outer half about 43.9 um. The outer half holds the input
register, the label walker, the key builder, the CRC trees, the level-1 scale
and add and the output register.

The shared channel is sized from the nets that must run along it. Its busiest
cross-section lies between the address pins of the southern macros and the read
pins of the northern ones.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - signal pins of a ``fakeram_256x64``
     - 64 read, 64 write data, 8 address, enable, write enable, clock
     - 139
   * - pins facing the channel
     - 4 x 139
     - 556
   * - nets along the busiest cross-section
     - 2 x 64 read data, 64 write data, about 20 address and enable
     - about 212
   * - vertical tracks
     - 1 / 0.036 (M3) + 1 / 0.048 (M5)
     - 48.6 per um
   * - usable tracks, 60% after rails, straps and pin access
     - 0.6 x 48.6
     - 29 per um
   * - width for the wires
     - 212 / 29
     - 7.3 um
   * - cells (estimate)
     - member and next-hop selects, level-2 scale and add, about 150 um2, plus
       two ``HB4xp67`` on each of 296 macro inputs for the 50 ps hold, 60 um2
     - 210 um2
   * - width for the cells at 40% over 84 um
     - 210 / 0.4 / 84
     - 6.3 um

The cells' pins take M3 tracks too, and the channel is therefore planned at 10
um. A trial macro placement and global route settle the outline before the RTL
freezes.

Pins
~~~~

The outer edge (west in the slice's frame) carries the 643 header and result
pins. In order from the north they are ``hdr_valid``, ``hdr_data[0]`` to
``hdr_data[591]``, ``slot_grant``, ``res_valid`` and ``res_data[0]`` to
``res_data[47]``. M4 takes the even positions in that order and M6 the odd ones.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks in 112.32 um
     - Pins
     - Pitch
     - Span
   * - M4
     - 2,340
     - 322
     - 7 tracks, 0.336 um
     - 321 x 0.336 = 107.9 um
   * - M6
     - 1,755
     - 321
     - 5 tracks, 0.320 um
     - 320 x 0.320 = 102.4 um

The pins take one M4 track in seven and one M6 track in five, and both spans fit
the edge with 1.7 um to spare at each end. The offsets are the same in both
orientations, since the west column's outer edges face the west strip in R0 and
the east column's face the east strip in MY.

The inner edge carries the ``wr_`` bus and answers, ``clk``, ``rst_n``,
``scan_en`` and the scan pins, 90 in all, within the south band. On every third
M4 track (0.144 um) they take 13 um.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - gap between slices
     - 32 x 0.192, the nearest grid multiple to 6 um
     - 6.144 um
   * - width
     - 10.152 + 87.912 + 9.720 + 87.912 + 10.152 (strips, columns, spine) and
       the pin margins, on the site grid
     - 208.008 um
   * - height
     - 4 x 112.32 + 3 x 6.144 (gaps) + 2 x 6.144 (end channels), on the row grid
     - 480.000 um
   * - area
     - 208.008 x 480.000
     - 0.0998 mm2

.. list-table:: From west to east
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - west strip
     - 10 um
     - stations of pipelines 0 to 3
   * - west column
     - 87.912 um
     - ``u_slice0`` (north) to ``u_slice3``, R0
   * - spine
     - 10 um
     - clock trunk, reset fan-out, ``wr_`` bus, update engine, ring node
   * - east column
     - 87.912 um
     - ``u_slice4`` (north) to ``u_slice7``, MY
   * - east strip
     - 10 um
     - stations of pipelines 4 to 7

Slices in a column are about 6 um (6.144 um) apart, and the pitch from slice to
slice (118.464 um) is a multiple of the 0.192 um pin grid. The gaps and the end
channels hold only wires, within the specification's 10 um limit on plain
channels. The spine is 10 um wide along its whole length and meets the same
limit where it holds only wires. The ring node sits at the south end of the
spine by its ports and the update engine in the middle, beside the gaps between
``u_slice1`` and ``u_slice2`` and between ``u_slice5`` and ``u_slice6``.

The south edge carries, from west to east, the station chains of pipelines 0 to
3, the chains of ``u_slice0`` to ``u_slice3``, the clock, reset, ready, scan
enable and ring pins with chains 40 and 41 around the foot of the spine, the
chains of ``u_slice4`` to ``u_slice7`` and the station chains of pipelines 4 to
7. The north edge has no pins.

Each pipeline's stations fill the stretch of strip beside its slice, and its top
pins lie at the same heights and in the same order as the slice's outer pins, so
that the header and result wires cross the strip straight. With the stations at
the pins, the port paths stay short. A header input arrives 400 ps into its
cycle (the specification's input delay), and a result must leave 500 ps before
the end of its cycle.

.. list-table:: Station strip for one pipeline
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - station registers
     - 643 ``SDFHx1`` at 1.35 x 0.27 um
     - 234 um2
   * - input hold padding (estimate)
     - 594 inputs x one ``HB4xp67`` at 0.102 um2, and one more small cell on
       a few of them
     - 62 um2
   * - clock gates and buffers (estimate)
     -
     - 20 um2
   * - strip beside one slice
     - 10 x 117.5
     - 1,175 um2, 32% filled

The input ports may change at the clock edge (the specification's minimum input
delay is 0). Each header input therefore needs padding for the hold time, the
10 ps uncertainty and the on-chip variation of the whole clock insertion, which
no common path offsets, since the budget counts from a reference register (Hold
padding). That comes to about 42 ps at FF, and one ``HB4xp67`` gives about the
same. Because the strips and the spine are narrower than 14 um, the floorplan
script places their tap cells itself, within sign-off's 30 um tap distance.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - slice
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6, pins on M6
   * - top
     - M1 to M7
     - straps on M7, mesh on M8 and M9, bumps on M9

These are the specification's top layers. Over a slice the top can route only on
M7, which is vertical. Any top signal that crosses a column from the spine to a
strip therefore runs in a gap or an end channel. These are the strip clock
feeds, the stations' reset and ``scan_en``. Inside the slice, wires cross the
macro columns on M5 and M6.

Clock tree
----------

``clk`` enters at the south edge at the foot of the spine and runs north along
it as a trunk. The trunk feeds each slice's clock pin on its inner edge and,
through the gaps and end channels, a vertical trunk in each station strip. The
top's branches are balanced against the insertion delay given by each slice's
timing views, so that a partner register leads the slice's registers on
average by at most 15 ps at FF and 27 ps at SS, except that the header
stations' data registers are clocked ahead by a further lead on purpose
(below, and Slice port budgets, section Input hold). The views are written
one corner per session and from an SDC without a driving cell on the clock
port. A driving cell there
adds 25 ps to every arc, and a session with several corners gives the fast view
the slow clock-to-output. Either would hide hold misses at the top. Inside the
slice, the macros' clock pins hang on the register tree rather than on a
separate macro tree, which would clock them well ahead of the registers and cost
hold buffers. All trees are built for sign-off's 60 ps clock slew. ``ring_clk``
has a small tree at the south end of the spine.

The top's own registers fall into groups by the root of their tree: the free
and the gated branch of each strip row, and each spine row. The target is the
latest of the groups and of each half's slices, the slices' registers counted
at the clock pin's arrival and the mean insertion that the slice's views
session measures (SS 189.5 ps, FF 112.6 ps). Each group is delayed to the
target, except the gated groups, which hold the header stations' data registers
and aim 10 ps ahead of it at FF (16 ps at SS, in proportion to the target). A
header input's hold runs from the reference register to its station, so an
earlier station needs less padding. The reference register is the one nearest
the mean arrival, and 4,736 of the top's 5,897 registers on ``clk`` are these
data registers, so the reference moves with them and the inputs gain only part
of the lead. On sign-off's parasitics of release 1.1 the stations came 12.1 ps
earlier at FF and 20.5 ps at SS, the reference 9.4 ps and 17.0 ps, and the
header inputs gained 2.7 ps of hold at FF and 3.5 ps at SS. That was enough to
bring most of them under the delay of one ``HB4xp67`` (Hold padding). The
header inputs lost 5.0 ps of setup at SS, of 260 ps. The station's outputs to
the slices lose the lead itself, since the slices' registers stay on the target
(Slice port budgets, section Input hold). The ``station_valid`` and
``station_grant`` registers sit on the free branches and gain nothing. A chain
of BUFx12 with up to two buffers of other sizes does most of the delay, aiming
15% short in the first round, since a chain that overshoots cannot be undone,
and later rounds mend the rest. The error counts three times as much at FF as
at SS, because the header inputs' hold at FF is what the balance buys, and the
rounds stop on the spread at FF alone, so the lead at SS is whatever the FF
goal leaves. The smallest chain step is 8 ps at FF, so each group is then
trimmed by the size of the buffer at its root. On the layout's estimates at the
tree stage of release 1.1, with a target of 294.0 ps at FF and 478.8 ps at SS,
the gated groups lie from 282.0 to 284.3 ps at FF and 454.2 to 460.8 ps at SS
(9.7 to 12.0 ps and 18.0 to 24.6 ps ahead), the spine's from 291.0 to 293.8 ps
at FF, and the free branches, which are left out of the target, from 288.6 to
294.7 ps at FF. The rounds end with 8.8 ps of spread at FF, not 2 ps, because
the north slices came out 4 ps after the target while it stays that of the
first round. The trees below the taps are built for 20 ps of skew. A 5 ps
target gave the same padding but 98 more clock buffers, which put the top's
power at the workload 0.5 mW higher.

The trunk reaches both halves by equal ways, from the port at the foot of the
spine to its centre and back to each half's gap. A trunk straight up to each
half's gap was 8 ps shorter at FF, but sign-off's extraction made its 120 um
stages about 7 ps slower each than the layout's estimates, so the north half
came out 10 ps late.

Wide data registers are clock-gated by their stage's valid through a wrapper
around the ASAP7 ``ICGx1`` cell, whose test enable is ``scan_en``. Valid bits,
the slot grant and its empty slot, the pending write and all registers with a
reset stay on ungated clocks, because a group gated by valid is not clocked in
an idle or reset cycle.

SRAM clocks
~~~~~~~~~~~

A macro's Liberty charges its clock energy on every edge, whether or not the
macro is enabled, so each SRAM wrapper clocks its macro through a clock gate of
its own. The gate's enable is the macro's ``ce_in``, which is high in the cycles
that read or write it, and its test enable is ``scan_en``. The gate's latch is
open while ``clk`` is low and closes on the rising edge, so the macro sees the
edge of every cycle whose enable was high at that edge, and ``ce_in`` stays
connected, which keeps the macro's own enable check as before.

.. list-table:: What a macro sees
   :header-rows: 1

   * - Condition
     - Macro clock
   * - mode ``func``, enable high
     - the cycle's edge, one gate later than the ungated clock
   * - mode ``func``, enable low
     - held low
   * - mode ``shift`` (``scan_en`` high)
     - every edge, with ``ce_in``, ``we_in`` and the address taken from the
       shifting registers, so the tables are not kept across a scan load
   * - capture cycle (``scan_en`` low)
     - the edge only if the enable that the loaded state gives is high, as in
       mode ``func``
   * - after power-up, before the reset acts
     - unknown, since the latch and the enable's registers start unknown

After power-up the latch holds no defined value until ``clk`` has been low
with a known enable. The enables come from the valid pipe and the write
control, which the slice's synchronous reset clears on its first edge, so the
latch takes 0 in the following low phase and every macro clock stays low until
a lookup or a write enables it. Edges before that may reach a macro with an
unknown enable and change a word, which the interface specification allows,
since the tables are not reset and are written after reset. No output reads a
macro word before a lookup that follows the reset has enabled it.

In the tree the gate takes the place of a leaf buffer. Before the tree is
built each gate's clock pin is taken off, and afterwards the gate, resized to
``ICGx8DC`` in SLVT and moved beside the macro's clock pin, is fed from the
level above the register leaves that lies nearest. An ``ICGx4`` there clocked
the macros 11 to 20 ps after the registers' mean at FF and 25 to 36 ps at SS,
and every picosecond of that is hold padding on the macro's inputs, which need
50 ps of hold.

.. list-table:: Clock insertion by class in the slice, on sign-off's parasitics of release 1.2
   :header-rows: 1

   * - Class
     - SS
     - FF
   * - all 1,431 registers, mean (range)
     - 214.2 ps (205.3 to 225.3)
     - 121.1 ps (116.9 to 129.8)
   * - registers that drive the macros' address, data and enables
       (``header_s2``, ``base1_s5``, ``scaled1_s5``, ``base2_s8``,
       ``scaled2_s8``, write registers), group means
     - 208.7 to 214.5 ps
     - 117.8 to 121.5 ps
   * - registers that capture the read data (``level1_hash``, ``size1_s4``,
       ``base2_s7``, ``size2_s7``, ``hop_s10``), group means
     - 211.4 to 218.3 ps
     - 118.7 to 122.7 ps
   * - macro clock gates' clock pins
     - 186.8 to 197.6 ps
     - 105.9 to 115.9 ps
   * - macros' clock pins
     - 215.6 to 227.9 ps
     - 122.2 to 133.5 ps

A macro is clocked 1 to 16 ps after the registers that drive it, which its
inputs' padding covers, and at most 16 ps after the registers that capture its
read data, which costs that much of the read paths' setup. The registers that
launch the gates' enables are clocked 5 to 15 ps after the gates at FF and 15
to 25 ps at SS, so the enables lose that much setup and gain as much hold. They come from the valid pipe, the hit flags, the write
control and the adders' lowest bits, and the least slack of any gate enable is
+303 ps of setup at SS (``grant`` to the descriptor macros' gates) and +68 ps of
hold at FF (``hit_s5`` to the member macros' gates), from the slice's sign-off
run on that layout.

Power and IR drop
-----------------

Power is judged on the workload run's full-traffic window, the 2,087 cycles in
which all eight pipelines present a header in every cycle, once the pipeline
has filled (20,523.5 to 22,610.5 ns, found by ``scripts/power_window``). The
whole run, most of which writes the tables over the ring, gives about a ninth
of the logic's power at traffic, and releases 1.0 and 1.1 were judged on it.

.. list-table:: Power on the full-traffic window, release 1.3 (run record ``release_1_3``)
   :header-rows: 1

   * - Part
     - Slice
     - Subsystem
   * - SRAMs, Liberty
     - 7.65 mW
     - 61.2 mW
   * - SRAMs, allowance
     - 5.90 mW
     - 47.2 mW
   * - clock gates and clock tree
     - 1.29 mW
     - 10.3 mW in the slices, 5.0 mW in the top
   * - registers
     - 2.80 mW
     - 22.4 mW in the slices, 11.6 mW in the top
   * - other logic
     - 6.44 mW
     - 51.5 mW in the slices, 3.3 mW in the top
   * - sum
     - 24.08 mW
     - 212.5 mW

Release 1.2 drew 24.21 mW a slice and 214.7 mW in all (run record
``release_1_2``). In 1.3 the top's other logic draws 1.1 mW less, on
2,458 fewer placed cells without the spares, since each header input's port
buffer also serves as one of its hold delay cells (run record
``port_buffer_padding``). ECO 1 adds 0.09 mW a slice and 0.74 mW in all, 0.06
mW a slice of it in the SRAMs, as the keys of packets with a reserved label,
and with them the members read, change.

A macro's Liberty power comes from its clock pin, 1.345 pJ on each edge, and
from 0.129 mW of leakage. With its clock running every cycle, as in releases
1.0 and 1.1, it counted 2 x 1.345 pJ x 1 GHz + 0.13 mW = 2.82 mW, enabled or
not. With its clock gated it counts 2.69 pJ for each cycle that enables it,
1.04 to 1.50 mW on the window. The drop must still be judged at no less than
the specification's estimate for one read every cycle, 2.5 mW for a
``fakeram_256x64`` and 1.5 mW for a ``fakeram7_256x32``. ``power.macro_mw`` adds
one figure to every macro of a type, so it is sized on the least active macro
of each type on the window: 2.5 - 1.042 = 1.46 mW (member macro 1) and 1.5 -
1.474 = 0.03 mW (descriptor macro 0). Every other macro is then counted above
its estimate, by up to 0.42 mW, and the sign-off power carries the allowance.
The workload power without it is the Liberty sum, 18.18 mW a slice and 165.3
mW in all in release 1.3.

The grid was sized on 400 mW, the first estimate of the workload's power with
the macro estimates counted a second time on top, which is 4.0 W/mm2 over
0.0998 mm2 and 571 mA at 0.7 V. Sign-off reads far more drop than the estimate
below. Release 1.1 at full traffic, 242.1 mW, failed the top's 1.5% at 1.696%
(run record ``power_baseline_1_1``). At 214.7 mW, with the SRAM clocks gated,
the first layout of release 1.2 read 1.43% on ``VDD`` and 1.49% on ``VSS``, and
the centre pair of M7 straps over each slice column (below) brings that to
1.27% on ``VDD`` and 1.23% on ``VSS`` (8.9 mV and 8.6 mV, run record
``release_1_2``). Release 1.3 reads 1.235% and 1.361% at 212.5 mW (run record
``release_1_3``).

The specification's IR drop limits split the budget into 0.5% within a slice
(3.5 mV) and 1.5% from the bumps to the slice's M6 pins (10.5 mV). Each level's
run feeds its net at its boundary, and the project's IR sum script adds the two
worst readings and checks them against 2%.

Bumps and top straps
~~~~~~~~~~~~~~~~~~~~

The plan assumes VDD and VSS bumps each on a 40 um square lattice, the two
lattices offset by half a pitch, with 16 um square pads. The die then holds
60 bumps of each supply (as placed by the top's bump generator), 9.5 mA each at
400 mW. Because M9 is thin (about
0.36 ohm per square), sign-off's feed points are put on each M9 strap under each
pad, not at the pad's centre alone.

Around each bump the mesh spreads its current over one lattice cell. The drop
from the pad's edge to the cell's edge is estimated as Rs x J x P^2 / (2 pi) x
(ln(R / a) - 0.5), with P the bump pitch, R = P / sqrt(pi), a = 8 um for the
pad, J = 5.3 uA/um2 and Rs the mesh's effective sheet resistance.

.. list-table::
   :header-rows: 1

   * - Bump pitch
     - Bumps of each supply
     - Current a bump
     - Drop per ohm/square
     - Drop with the planned mesh
   * - 40 um (assumed)
     - 67
     - 8.5 mA
     - 0.72 mV
     - 1.3 mV
   * - 50 um
     - 43
     - 13.3 mA
     - 1.60 mV
     - 2.9 mV

.. list-table:: Planned straps and their share of the top's drop (estimate)
   :header-rows: 1

   * - Layer
     - Straps
     - Arithmetic
     - Drop
   * - M8, M9
     - 1.6 um wide, each supply every 8 um, so two of each under every pad
     - effective 0.36 x 8 / 1.6 = 1.8 ohm/square
     - 1.3 mV
   * - M7
     - 0.544 um wide, each supply every 10.8 um
     - 5.7e-5 A/um x 0.74 ohm/um x 8^2 / 8 between M8 straps
     - 0.34 mV
   * - M7 centre pair
     - 0.544 um wide, 0.16 um apart, one pair over the middle of each slice
       column's M6 pins
     - the IR solver's feed point of each slice pin lies under it
     - removes the run along the pins, up to 4.6 mV
   * - V6 to V8
     - cut arrays at every crossing
     - about 6 cuts of 8 ohm at each M7 to slice pin crossing, 0.3 mA each
     - 0.5 mV
   * - top in all
     -
     -
     - about 2.2 mV of 10.5 mV

The estimate left out the run along the slices' pins and the lateral run in M8
from a slice column to the nearest bump column of each supply, which together
made most of the 10.4 mV that sign-off read on the first layout of release 1.2
(run record ``top_ir_drop``). The IR solver draws each slice's current from the
middle of each of its 21 M6 pin shapes of a net, so 4.6 mV (``VSS``) and 3.5 mV
(``VDD``) lay along the pins between their middles and the nearest M7 strap,
and 3.4 to 4.5 mV in M8, because the columns' middles lie half-way between
bump columns of one supply. The vias took 0.5 mV. The centre pair of M7 straps
brings the top's drop to 1.269% on ``VDD`` and 1.226% on ``VSS`` at 214.7 mW,
and the worst points are then the top's own cells at the die's east and west
edges, fed over up to 7 um of M2 rail. Part of the gain is in the solver's
model, since inside the slice the M5 straps join each M6 pin every 2.592 um.
M8 and M9 carry no signals, so their strap width costs no routing, while the
M7 straps take 11% of the only layer that the top has over a slice.

The slice's grid follows the kit's block grid, with M5 straps of 0.12 um and M6
straps of 0.288 um for each supply every 2.16 um and 4.32 um. M5 straps cross
the macros and join their M4 supply rails. The top's M7 straps are close enough
that the drop along the slice's M6 pins between two of them stays small, at 6.2
uA/um2 x 4.32 um x 1.32 ohm/um x 10.8^2 / 8 = 0.5 mV. Neither level's run sees
that drop in full, and it is counted against the slice's 3.5 mV.

Scan
----

The chains are those of the interface specification, Scan chains. They start and
end at the south edge, no chain changes clock, and the reset synchronizers are
on none of them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - Registers each
     - Shift time for one load at 10 ns
   * - slice chains
     - 32
     - 357 or 358
     - 3.6 us
   * - station chains, one for each pipeline
     - 8
     - 643
     - 6.4 us
   * - update engine and core reset fan-out
     - 1
     - 751
     - 7.5 us
   * - ring node, on ``ring_clk``
     - 1
     - 240
     - 2.4 us

The counts are those of the placed layouts (the project's scan shift run). The
spine's chain is the longest, because the update engine keeps one output
register copy and one capture register for each slice, and sets the load time at
7.5 us. Scan flops
replace the plain ones after the floorplan, and the chains are stitched by
location after the first global placement. Once the clock tree stands, each
chain is stitched again in the order of a walk over its flops' clock tree: the
flops of one leaf buffer together, nearest first, and sibling branches one after
another. A link then crosses from one leaf to another only where the chain must,
and a link inside a leaf has its unshared clock path at its shortest. The chains
keep their flops, ports and synchronizer pairs, and no lock-up latch is needed,
since the few crossing links that miss hold get a delay cell. In the slice the
walk cut the leaf changes along the four chains from 470 to 107, and at the
top's ten chains from 948 to 335. ASAP7's scan flop, ``SDFHx1``, has only an
inverted output, so each chain inverts at every cell, which the shift test
expects. ``scan_en`` gets a buffer tree and opens all clock gates.

Hold padding
------------

Hold is padded only where it is missed, with the RVT delay cells ``HB1xp67`` to
``HB4xp67`` and no plain buffers, since ``HB4xp67`` gives the most delay for its
area (about 42 ps at FF in 0.102 um2). Layout pads to 5 ps in the slice and 2 ps
at the top, in both modes. The last misses are mended by a hold ECO on the
routed layout, in a session with the fast corner alone and with sign-off's
register libraries, as sign-off times it. The slice's ECO extracts its own
parasitics. The top's reads sign-off's parasitics of the routed layout, because
its own extraction gives the clock about 6% less delay and read the header
inputs up to 5 ps too well. The ECO routes its cells, and the nets of every cell
that it resized or moved, after its measurements, which left four header inputs
up to 0.3 ps short in sign-off. A second round on sign-off's parasitics of the
padded layout therefore pads what is under 1 ps. It reads the constraints again
once the parasitics are in, so that the budgets count from the register that
sign-off takes as nearest the mean, and not from the one chosen on the
placement's estimates, which read the header inputs 2.3 ps short.

The header and grant inputs are the top's main padding. Their budget counts from
the reference register that the specification's budgets name, the register
nearest the mean clock arrival, and the timer credits no common clock path
between that register and the capturing one. Each input therefore pays the
hold time, the uncertainty and a tenth of the whole insertion (about 29 ps at
FF), less what the lead of the stations' clocks gains (Clock tree). The top's
hold ECO pads them on sign-off's parasitics. Most inputs need close to the 42 ps
of one ``HB4xp67``, so a fraction of a ps tips hundreds of them from one cell to
a pair. Each input's port buffer (a ``BUFx2`` from the port repair) drives its
station register alone and is itself a buffer, so it can become a delay cell
in place. For each input the ECO takes, of the choices that cover its need at
FF in both modes, the one that adds the fewest cells, then has the fewest delay
cells, then the least delay-cell area, then the least cell area: its port
buffer made one of the four delay cells or left as it is, with no cell, one or
a pair in front of the register. A port buffer thus becomes a delay cell only
where its delay is needed. What a port buffer adds as a delay cell rests on the
wire that it drives, so it is measured in place on each input, and what a cell
in front of the register adds is measured once on the median input. A second
call mends what the first left short. Left to the repair, nearly every input
got two cells. A valid input's buffer also drives the station's clock gate,
whose enable has the least setup slack of the header paths, so it stays a
plain buffer. On the present layout nearly all inputs need 33 to 45 ps at FF,
more than a port buffer made an ``HB4xp67`` gives (about 35 ps) and mostly less
than one ``HB4xp67`` in front of the register (about 42 ps), so most inputs
keep their ``BUFx2`` and take one ``HB4xp67`` in front.

The slices' scan inputs are padded in mode ``func`` too. The slice counts each
input's minimum delay from the mean clock arrival at its registers, 0 ps in
mode ``func`` (Slice port budgets), and the planned scan wires to the southern
slices, the shortest, with one repeater each, reached ``u_slice3`` and
``u_slice7`` up to 1.8 ps earlier than that at FF in release 1.3 (flat
timing). The hold ECO compares each scan input's earliest arrival with its
slice's registers' mean clock arrival, the pin's clock arrival and the
insertion of the slice's views, as the clock script does, and puts the least
delay cell that covers the difference and 5 ps of margin in front of the
slice's pin, measured in place. On the present layout that is one
``HB1xp67`` on each of the eight scan inputs of ``u_slice3`` and ``u_slice7``,
which by the ECO's measure arrive 1.0 to 10.4 ps early. On the layout of 1.3
they arrived 6.0 to 8.4 ps early by that measure, and unpadded the flat check
read them up to 1.8 ps early and the hand-off's flat report up to 5.8 ps, each
against its own reference.
The planned wire, the cell and the short net to the pin are kept out of the
later repairs. The other scan inputs, and mode ``shift``, whose budget is
-75 ps, need none.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made by rewiring metal
alone. They stand in groups of 14 cells and 1.298 um2, one group to a grid
point, and every group holds the same mix. All are RVT but the flop, since the
design's flops are LVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``NAND4xp25``
     - 4
     - with the ``NOR4xp25``, a zero detect over 16 register outputs. Every
       register is a scan flop with only ``QN``, so a NAND4 of four ``QN``
       outputs is "nibble not zero"
   * - ``NOR4xp25``
     - 1
     - joins the four NAND4 outputs
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - a gate on a select, enable or valid, in either polarity
   * - ``NAND2xp5``, ``NOR2x1``
     - 1 each
     - an inverted condition
   * - ``AOI22xp5``
     - 1
     - a swapped condition or a two-way select
   * - ``INVx1``, ``BUFx2``
     - 1 each
     - polarity and drive
   * - ``DFFHQNx1`` (LVT)
     - 1
     - one flop of state
   * - ``TIELOx1``
     - 1
     - ties every input of the group, the flop's ``D`` and ``CLK`` too

A fix's net runs from the cell to be mended to the nearest spare and on to a
load near that cell, so the wire that a spare drives out of its group is about
as long as the distance from the cell to the spare. An output transition of at
most 160 ps, half of the library's 320 ps limit, sets that wire. The kit's
Liberty at SS, RVT and an input transition of 80 ps gives the following, worst
of rise and fall.

.. list-table::
   :header-rows: 1

   * - Cell
     - Output transition per fF (5.76 to 11.52 fF)
     - Load at 160 ps
   * - ``AND2x2``, ``OR2x2``, ``BUFx2``
     - 7.0 ps
     - 21.7 to 21.9 fF
   * - ``NOR2x1``, ``INVx1``
     - 12.9 and 13.1 ps
     - 10.7 fF
   * - ``NAND2xp5``
     - 19.3 ps
     - 6.9 fF
   * - ``AOI22xp5``
     - 25.8 ps
     - 5.1 fF
   * - ``NAND4xp25``
     - 33.5 ps
     - 3.9 fF
   * - ``NOR4xp25``
     - 53.0 ps
     - 2.3 fF

The NAND4 and NOR4 drive only inside their group, and a zero detect leaves it
through the ``BUFx2``, or through the ``INVx1`` for the other polarity. The
weakest gate that drives out of a group is then the ``AOI22xp5``. Less two input
pins of about 0.5 fF each, it can drive 4.1 fF of wire, which is 22 um of M2 at
the platform's 0.185 fF/um (26 um of M3 at 0.154 fF/um, and 21.5 um of M4 at
0.189 fF/um). Every standard cell must therefore lie within 22 um of a spare of
each combinational type, centre to centre and Manhattan.

The rows of each level are cut into blocks of equal extent, and each block gets
a grid of pitch at most g, centred in it, with one column or one row where the
block is narrower or lower than g. The farthest place of a grid cell lies half
its width and half its height from the cell's point. A group's cells lie within
about 2 um of its point, and 3 um are kept for that, so a block gets more
points until its farthest place is within 19 um. g is chosen so that the spares'
cell area is about 2% of the level's other cell area.

.. list-table::
   :header-rows: 1

   * - Level
     - g
     - Blocks of rows and points
     - Groups, cells, area
     - Share of the other cell area
   * - slice
     - 20 um
     - outer logic south and north, 2 x 3 each; the band between the macro
       rows, 5 x 2; the member to next-hop channel south and north, 1 x 3
       each. Farthest place 15.0 um
     - 28, 392, 36.33 um2
     - 1.99% of 1,828.2 um2
   * - top
     - 23 um
     - west strip, spine and east strip, 1 x 21 each. Farthest place 15.9 um
       in the strips and 15.2 um in the spine
     - 63, 882, 81.75 um2
     - 2.11% of 3,870.4 um2

At the top the strips and the spine are 7.6 to 9.1 um wide, so each takes one
column, and g follows from the area alone. A g of 24 um gives 60 groups (2.0%)
and one of 20 um 72 groups (2.4%). The layout with 24 um came out with 2.8% more
other cells than release 1.2 and the one with 23 um with 0.7% more, which is
within the spread of the top's hold padding, so 23 um is kept. The shares are
those of the routed layouts of run record ``spare_cells``, where the farthest
cell lies 15.6 um (slice) and 16.9 um (top) from a spare of one of the types.

The spares are set down in the placement stage, after global placement, the
chains and the first legalization, by one procedure for both levels
(``flow/common/spares.tcl``). Each cell goes in the free place nearest its
group's point, widest cells first, so no placed cell moves. Legalized with the
rest instead, the slice's spares moved enough cells to change its clock tree,
whose insertion in the slice's views rose by 9 ps at FF, and the top then needed
813 more delay cells on its header inputs (run record ``spare_cells``). A point
inside one of the top's placement regions keeps its group inside that region
and puts the group into the region's group, since the placer keeps every other
cell out of a region. Every other group stays out of all regions.
Instances are named ``spare_<group>_<kind>_<n>``, for example
``spare_b0c1r2_nand4_3`` in column 1 and row 2 of the first block of rows, and
the tie net ``spare_<group>_tie_net``. No other instance name starts with
``spare_``.

The combinational spares, the tie cells and the tie nets are dont_touch, so
repair and resizing pass them by and no repair buffer can join a tie net. The
flops are left free, because a dont_touch flop stops the tree builder. Their
clock pins are tied low, so no timing path and no repair reaches them, and the
scan swap, stitching and restitching skip every ``spare_`` instance. After
place, cts, groute, route, eco and final, the stage's log counts the spares,
for example

.. code-block:: text

   spares final: 28 groups, 392 cells, 36.33 um2; resized 0, removed 0, buffered 0, stitched 0, inputs off the tie 0

and the stage stops if any count is not 0. The landing checks accept the spare
flops' clock pins as the only unclocked register pins, and the floorplan check
holds the reach, the complete groups and the share of 1% to 3% at each level.

ECO 1: reserved entropy labels
------------------------------

ECO 1 makes a reserved label value (0 to 15) below the first indicator read as
no entropy label (interface specification, Entropy label). It is built as a
metal-only change of the base's routed slice, on spare cells, and the base's RTL
and scripts stay as they are (see the README for how make builds both).

The form was chosen from the routed 1.2 slice at SS on sign-off's parasitics.
From the stage-2 count and label registers, key bits 19:0 have 212.8 ps of
slack, bits 255:20 have 197.5 ps and bits 319:256 have 159.8 ps. The walker's
decision is one net, an OR of the seven indicator hits, ahead of a buffer tree
that reaches every key bit. Synthesis built no net for the selected label. Each
key bit's label part is an AND-OR of the seven position selects (one net each,
about 21 loads) with the raw entry bits, joined with the field part in the last
gate before the register, at about 880 ps. A zero detect on the selected label
would start there, and with the buffer tree behind it would need about 1,280 ps
against 1,150 ps required, so the select path has no room for it.

The condition is therefore computed for each position in parallel with the
indicator compare, and applied where the walker's decision enters the key. A
reserved label is zero in bits 19:4, so with a reserved label selected the
label part of key bits 19:4 is already zero, and only the decision and the
label part of bits 3:0 change:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Cells
   * - reserved term of entry ``k`` (1 to 7), label bits 19:4 all zero
     - new, from the registers and from the indicator compare's own zero
       terms of entry ``k``; a term far from the new decision leaves its
       group through the group's buffer
     - up to four nets: a NAND4 and an inverter; more: two to four NAND4 and
       the NOR4; a buffer
   * - position ``k - 1`` taken with an unreserved label
     - new, the NOR of the position's inverted select and entry ``k``'s
       reserved term, beside the new decision. The selects themselves and
       their loads stay as they were, so that a reserved label still ends the
       search
     - a NOR2, or an AOI22 with its inputs paired
   * - found
     - rebuilt beside the latest select: positions 3 to 6 are joined by a NOR4
       in the group of the decision's last gates, positions 0 to 2 by a NOR4
       and a buffer in the next group, and a NAND2 and an AND2 give the
       decision in both polarities. The old decision's roots stand beside it,
       and their loads take the new nets directly
     - two NOR4, a buffer, a NAND2 and an AND2
   * - label part of key bits 3:0
     - forced to its value without an entropy label by the new decision,
       through a buffer of its own
     - one OR2 or AND2 a bit, and a buffer

On the 1.3 base, synthesis built the label part of each of key bits 3:0 as a
net of its own in the walker (an OA331 gate each), ahead of the key's last
gates, so these four nets take the last row. Entries 1 to 6 are compared with
the indicator, so most of their bits come as zero terms already, and entry 7,
which is never compared, takes the full detect of four NAND4 and a NOR4.

The new decision follows the latest select by three gates, and the reserved
terms come with the selects. On the 1.3
base of e6b85f9 that select came at 714 to 741 ps at SS, where the old
decision came at 665 ps with 160 ps of slack, and the ECO missed setup at SS by
296.8 ps at best. The slice's layout therefore repairs the walker's paths into
the key against 650 ps in place of the period (a layout setting only; sign-off
times the paths at the period), which brings the selects to 450 to 600 ps; the
reserved terms come at 490 to 670 ps.
Early forms on that slice still missed by 96.3 ps, since the one OR2 of each
spare group was spent on gated selects, and the decision's gates then stood up
to 50 um from the latest select. The form above needs no OR2 on the decision's
path, takes the groups nearest to the latest select first, for the decision's
own gates, and keeps every NOR4 output inside its group. It meets setup at SS
with the ECO's path the slice's worst (run record ``eco1_attempts``).

The nets are found by what they compute, not by name, since repair renames the
buffers at every layout. ``scripts/eco1_edits.py`` drives the stage-2 registers
with 8,192 headers (indicators, reserved values, labels with one or two high
bits among 19:4, and random labels), simulates every net that depends on them
alone from the cells' Liberty functions, and matches the nets against the
walker's found decision, each position's first-indicator select, and zero terms
that depend on nothing but the bits they detect. It takes free spares (all
inputs on a tie cell, output unloaded): the decision's groups first, then each
detect's group nearest to the nets it reads, entry 7 first. It then
simulates the edited netlist against a synthesis of the changed RTL on every
key register, with random values in every other register, and stops on any
difference, before it writes the edit list. ``flow/ecmp_slice/eco1.tcl``
applies the list to the base's routed database and routes the changed nets on
M1 to M4, with every other net held. A changed net that ran on M5 and M6 in the
base (14 on the 1.3 base, most of them register outputs that the detects read)
is routed again up to M6, since on M2 to M4 alone it would be slower by its
length, and the ECO's frozen check lists these nets with that reason.
Sign-off's equivalence check then compares the ECO's netlist with the synthesis
of the changed RTL.

Verification and sign-off
-------------------------

The interface specification and a transaction-level reference model in
SystemVerilog come first. The top-level testbench is written from the
specification, independently of the RTL, checks each result at the ports against
the model, and does not look inside the design. The slice is tested where it
stands, in all eight copies, and its power is that of ``u_slice0`` under the
workload. Each run ends with ``BENCH PASS``, has a watchdog, and runs under
Verilator as well as in the simulator's four-state mode. All eleven runs
together stay under sign-off's 40 s. The specification's goals ask for at least
8 lookups per cycle and at most 13 cycles of latency, and the workload is
expected to print 8 and 12.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - all eight pipelines busy in every cycle, printing ``FIGURE
       lookups_per_cycle`` and ``FIGURE latency_cycles``, and the activity for
       power
   * - ``+test=writes``
     - writes of each table under traffic, with grants, without, and with a
       single grant, and lookups before and after on all eight pipelines
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic, a header in the first cycle of
       ``core_ready``, a write interrupted and replayed, staging writes
       refused while busy, and a core reset swept across the end of a
       configuration write and of a table write
   * - ``+test=ring_reset``
     - a ring reset alone while pipeline 7 withholds grants, a START refused
       until the held write drains, and a frame in the first cycle of
       ``ring_ready``
   * - ``+test=entropy``
     - entropy label corners, such as an indicator at the bottom, several
       indicators and label counts above 8
   * - ``+test=config``
     - seeds, field mask and miss next hop changed under traffic, and writes to
       registers that are not built
   * - ``+test=one_engine``
     - descriptors that select one engine for both levels, with every member and
       next-hop pair reached within the bench's tolerance
   * - ``+test=undefined_bits``
     - one flow repeated with random undefined bits, resolving to one next hop
   * - ``+test=rewrite``
     - entries rewritten with bits cleared, valid bits among them
   * - ``+test=ring_status``
     - each status code, and frames for other nodes forwarded unchanged
   * - ``+test=abort``
     - a write without grants aborted, APPLIED read and the write retried, with
       grants swept around the abort's arrival so that slices answer both ways

Sign-off is the command ``signoff`` on the slice's configuration and then on the
top's, which names the slice's layout and views. The project's own scripts stand
beside it for what it does not judge.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - What it does
   * - scan shift
     - flushes all chains of the routed netlists in ``shift``
   * - four-state
     - repeats the bench runs in four states, so that an X reaching a port or a
       control register fails
   * - flat timing
     - times both levels flat at SS and FF and compares each slice port's slack
       with its budget in the Slice port budgets
   * - Vt mix
     - counts the cells of each threshold flavour at both levels
   * - utilization
     - compares both levels' utilization with this plan
   * - floorplan
     - checks channel widths, pin sides and order, and chain lengths
   * - IR sum
     - adds the slice's and the top's worst drop and compares the sum with 2%

The slice's first global route, with its congestion map and overflow, is
recorded in ``runs/`` before the outline is frozen.
