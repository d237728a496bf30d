Slice outline at the starting utilisation
=========================================

The plan's outline of 96.984 um by 112.32 um was sized for 25,000 cells. With
about 9,000 cells the first placement read 50.6%, against the specification's
starting utilisation of 56%. The height stays, because the 643 outer pins and
the column of four slices at the top need it, and the width was derived from
the placed area:

.. code-block:: text

   cells 1,727 + taps 51 + macros 3,511 = 5,289 um2
   5,289 / 0.56 = 9,445 um2 of core; over a core height of 110.16 um: 85.74 um
   die width 87.90 um, rounded to 407 sites x 0.216 = 87.912 um

The macro columns and the 10.08 um shared channel are unchanged, so the outer
logic strip narrows from about 42 um to 32.8 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilisation
     - WNS (SS)
     - Worst global-route spot
     - Area over 100%
   * - 96.984 x 112.32 um
     - 50.63%
     - +0.5 ps
     - 114%
     - 1.4%
   * - 87.912 x 112.32 um
     - 56.13%
     - -6.9 ps
     - 115%
     - 3.0%

The global route needed three more iterations to reach zero overflow. The
6.9 ps miss is in the CRC stage and was recovered by repair after the clock
tree.
