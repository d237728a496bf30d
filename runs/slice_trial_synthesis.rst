Slice trial synthesis and the number of hash engines
====================================================

The first synthesis of ``ecmp_slice`` at SS (LVT flops, RVT and SLVT logic,
registers kept) was run at each value of ``HASHES`` to set the sizing
parameter against the plan's estimate of 25,000 cells per slice.

.. list-table::
   :header-rows: 1

   * - ``HASHES``
     - Cells
     - Registers
     - Worst slack, ideal clocks, before repair
   * - 1
     - 7,141
     -
     -
   * - 2
     - 7,615
     - 1,435
     - -36.1 ps at ``scaled1_s5[8]``
   * - 3
     - 9,091
     -
     -

Every value lands far under the estimate, because the slice is dominated by
its 1,435 registers and the six macros. Three engines come nearest, so the
design builds three. No logic was added to reach a size.

The worst path was the level-1 scale: the 3-to-1 hash select in front of the
16 by 11 multiplier. The CRC stage ahead of it had about 170 ps to spare, so
the select moved into the CRC stage (the stage-4 register now holds the two
selected 16-bit halves). After that change, at ``HASHES`` = 3:

.. code-block:: text

   cells 9046
   registers 1431
   area 4904.619
   worst slack -39.4249    (scaled1_s5[9], ideal clocks, before any repair)

The synthesis tool's own layout estimate meets the clock with 2 ps to spare.
Placement (see the first slice placement) met timing, so the multiplier was
not split and the spare cycle against the latency limit is unspent.

Not run: a synthesis with registers not kept, and any corner but SS.
