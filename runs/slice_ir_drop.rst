Slice static IR drop
====================

The second whole sign-off run of the slice, the first with a passing bench and
so with a workload for power, read 18.47 mW (16.92 mW of it in the six macros)
and a static drop over its share of 0.5%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.58871 % (at most 0.5), 4.12 mV at clkbuf_macro3325 (68.472, 110.97)
         fail drop/VSS: 0.51457 % (at most 0.5), 3.6 mV at clkbuf_macro3325 (68.472, 110.7)

Of 40,912 supply pins only five were over 0.5%, all in the top row of the
10.08 um channel between the member and next-hop columns, at the BUFx12 clock
buffers of the two north macros. Those cells are fed through the 18 nm M1 rail
of the last row from the nearest M2-to-M5 via stack, with M5 straps 5.184 um
apart. The M5 strap pitch was halved to 2.592 um (a whole number of tracks, so
the mirrored copies keep their straps on track), which shortens that rail run.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - VDD drop
     - VSS drop
     - WNS (SS)
     - Hold (FF)
   * - 5.184 um
     - 0.589% (4.12 mV)
     - 0.515% (3.60 mV)
     - +39.6 ps
     - +7.9 ps
   * - 2.592 um
     - 0.237% (1.66 mV)
     - 0.239% (1.67 mV)
     - +51.5 ps
     - +6.9 ps

The WNS and hold columns are the flow's own figures after routing. The sign-off
command's ir check passed on the rebuilt slice (2 of 2). The drop is an
estimate in that the fakerams have typical timing and power views only.
