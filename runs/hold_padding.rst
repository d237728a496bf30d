Hold padding of release 1.1
===========================

Release 1.0 (commit dd41ce9) carried 16,202 hold cells at the top, 27% of its
cell area, and 2,593 in each slice. ``scripts/hold_cells`` counts every delay
cell and every cell that hold repair added in a routed DEF, and sorts them by
where they sit. The classes of release 1.0 were these:

.. list-table::
   :header-rows: 1

   * - Class
     - Top
     - Slice
   * - header input (port to station or input register)
     - 10,510 cells, 890.4 um2
     - 1,389 cells, 103.6 um2
   * - other input
     - 38 cells, 2.5 um2
     - 244 cells, 17.3 um2
   * - output
     - 441 cells, 25.7 um2
     - 326 cells, 26.1 um2
   * - scan link
     - 5,078 cells, 296.5 um2
     - 275 cells, 16.3 um2
   * - into or out of a macro
     - 32 cells, 1.9 um2
     - 307 cells, 20.0 um2
   * - other internal
     - 103 cells, 6.6 um2
     - 52 cells, 3.3 um2
   * - total
     - 16,202 cells, 1,223.4 um2
     - 2,593 cells, 186.5 um2

Causes
------

Path reports of the tree stage, before any repair, gave the causes. At FF, 4,635
of the top's scan inputs had 10 to 15 ps of hold slack and most of the rest 15 to
20 ps, and the top's repair margin of 15 ps padded nearly every link. That margin had been set to
cover a 9 ps shift of the header inputs in flat timing, which came from
balancing the top's registers against the midpoint of the slice views' insertion
tables instead of the slices' mean (the midpoint lies 7 to 9 ps above it). The
repair also chose its cells poorly. It put two cells on most header inputs,
mostly ``HB3xp67`` with ``HB2xp67``, and resized about 1,000 port buffers to
delay cells, where one ``HB4xp67`` gives the most delay for its area.

The header inputs need about 42 ps at FF. Their budget counts from a reference
register, the one nearest the mean clock arrival, and the timer credits no
common clock path between it and the capturing register, so a tenth of the
registers' whole insertion (about 29 ps at FF) is paid on every input, with the
10 ps uncertainty and the hold time. The insertion is set by the slices, since
the top's registers are balanced against the slices' registers, which are
clocked about 113 ps at FF behind a pin that the trunk reaches in about 160 ps.

In the slice, every input paid 39 ps at FF against its -15 ps budget, which
took the setup side's 30 ps of planned skew for hold too.

Attempts
--------

Each figure is ``scripts/hold_cells`` on the routed DEF of the build named,
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Slice hold cells
     - Top hold cells
     - Sign-off slack, FF hold
   * - release 1.0, dd41ce9
     -
     - 2,593, 186.5 um2
     - 16,202, 1,223.4 um2
     - slice +5.6 ps, top +13.0 ps
   * - 29fb6d0
     - chains stitched again by clock tree, padding only where missed, 5 ps
       margin at both levels, delay cells alone; slice minimum input delay 0 ps
     - 1,004, 82.0 um2
     - 10,044, 845.2 um2
     - slice -1.4 ps on one input (mode ``shift``), top not run
   * - 40783c6
     - the top balanced in rounds toward FF, against the slices' mean; header
       inputs padded by a step of their own at the tree stage, 2 ps margin
     - 1,149, 90.8 um2 (8 ps margin on the routes)
     - 7,021, 629.7 um2
     - top -0.18 ps on 2 inputs
   * - b7e1f07
     - hold ECO at both levels in a fast-corner session on the layout's own
       extraction; pairs of delay cells measured in place; groups trimmed by
       the size of their root buffer; a straight trunk to each half
     - 1,007, 82.2 um2
     - 6,929 to 7,095, 636 to 649 um2 (several builds)
     - slice +1.7 ps; top -3.5 ps, 1,290 to 1,338 inputs short
   * - 157935e
     - the top's header inputs padded in the hold ECO on sign-off's own
       parasitics of the routed layout; the trunk back to equal ways
     - 1,007, 82.2 um2
     - 7,346, 625.4 um2
     - slice +1.7 ps, top +0.3 ps
   * - c6f5f5d
     - the trees below the top's taps built for 20 ps of skew, as in release
       1.0, in place of 5 ps
     - 1,007, 82.2 um2
     - 7,165, 625.4 um2
     - slice +1.7 ps, top +0.7 ps (``make signoff`` from a clean checkout)
   * - release 1.1
     - the header stations' clocks 10 ps ahead of the target at FF
     - 1,007, 82.2 um2
     - 5,047, 500.4 um2
     - see run record ``release_1_1``

The scan links went from 5,078 to 4 at the top and from 275 to 6 in the slice
once the margin came down and the chains were stitched again. The leaf changes
along the chains fell from 470 to 107 in the slice and from 948 to 335 at the
top, but most links were already inside one leaf, so the margin was the larger
cause.

The straight trunk of b7e1f07 took 8 ps from the insertion at FF, which the
layout's timing priced at 0.8 ps of hold on every input. Sign-off's extraction
made its 120 um stages 7 ps slower each, and the north half's stations came
10 ps late in sign-off. The layout's own extraction also gives the whole clock
about 6% less delay than sign-off's (mean arrival 288.1 ps against 306.5 ps at
FF), so the ECO on it could not see the misses. Reading sign-off's parasitics of
the routed layout in the ECO closed both.

Result
------

On the layout of c6f5f5d, 2,351 header inputs took one ``HB4xp67`` and 2,390
a pair (``HB4xp67`` with ``HB1xp67`` on 2,367, ``HB3xp67`` with ``HB1xp67``
on 23), because their need at FF lay above the 42 ps that one ``HB4xp67``
gives: 625.4 um2, 2.7% over the target of 609 um2, with 7,165 cells within the
8,065 allowed.

The trees below the top's taps had been built for 5 ps of skew since 40783c6.
Sign-off's power check put the top at 153.27 mW on the layout of 157935e,
against 153.05 mW for release 1.0, all of it in the clock (2.50 mW against
2.10 mW), and the tree held 98 more buffers than one built for 20 ps. Built for
20 ps, as in release 1.0, the top gave the same padding area and 152.74 mW.

What limited c6f5f5d was the insertion that the header inputs pay for, from a
reference register near the mean of all registers to a station clocked at the
target. Before the balance, the header stations' gated groups already came
10 to 15 ps ahead of the target at FF, and the balance delayed them to it.
Release 1.1 leaves them ahead, aiming at 10 ps at FF and 16 ps at SS. On
sign-off's parasitics they came 12.1 ps and 20.5 ps earlier than in c6f5f5d.
The reference register is itself one of the stations' data registers, which
are 4,736 of the top's 5,897 registers on ``clk``, so it moved too, by 9.4 ps
at FF and 17.0 ps at SS, and the header inputs gained only 2.7 ps and 3.5 ps
of hold. That was enough to bring most of them under the 38.5 to 42.1 ps that
one ``HB4xp67`` gives at FF. The ECO gave 4,513 header and grant inputs one
``HB4xp67``, 5 one ``HB3xp67``, 100 ``HB4xp67`` with ``HB1xp67`` and 134
``HB3xp67`` with ``HB1xp67``, and its second call 52 ``HB1xp67`` more: 5,022
cells and 498.1 um2 on the header inputs, 5,047 cells and 500.4 um2 at the top
in all, within both targets. Since the gain is about 3 ps, the area would move
back over the target if the reference register came out a few ps later
against the stations.

By class, from ``make check-hold-cells CHECK_STAGE=final`` on the routed DEFs
(the slice's figures are the same in both 1.1 builds):

.. list-table::
   :header-rows: 1

   * - Class
     - Top, 1.0
     - Top, c6f5f5d
     - Top, release 1.1
     - Slice, 1.0
     - Slice, release 1.1
   * - header input
     - 10,510, 890.4 um2
     - 7,138, 623.1 um2
     - 5,022, 498.1 um2
     - 1,389, 103.6 um2
     - 618, 50.3 um2
   * - other input
     - 38, 2.5 um2
     - 10, 0.7 um2
     - 9, 0.8 um2
     - 244, 17.3 um2
     - 90, 7.5 um2
   * - output
     - 441, 25.7 um2
     - 0
     - 0
     - 326, 26.1 um2
     - 142, 12.9 um2
   * - scan link
     - 5,078, 296.5 um2
     - 1, 0.1 um2
     - 0
     - 275, 16.3 um2
     - 6, 0.4 um2
   * - into or out of a macro
     - 32, 1.9 um2
     - 0
     - 0
     - 307, 20.0 um2
     - 122, 9.4 um2
   * - other internal
     - 103, 6.6 um2
     - 16, 1.5 um2
     - 16, 1.6 um2
     - 52, 3.3 um2
     - 29, 1.8 um2
   * - total
     - 16,202, 1,223.4 um2
     - 7,165, 625.4 um2
     - 5,047, 500.4 um2
     - 2,593, 186.5 um2
     - 1,007, 82.2 um2

The station outputs paid for it in flat timing, whose least hold margin over
the slices' own slack at FF fell from 22.5 ps to 11.4 ps (``hdr_data[343]`` of
``u_slice1``), and the header inputs lost 5.0 ps of setup at SS, of 260 ps. The
slice meets both of its targets, unchanged since 157935e.
