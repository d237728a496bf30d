Scan wires of the top to the northern slices
============================================

In release 1.1 the top's scan wires to the northern slices took up to 760 ps
in and 879 ps out at SS through 13 to 20 buffers each, and the slice's scan
budgets in mode ``shift`` had been raised to 5,000 ps to carry them. The wires
were read in a timing session of the top with the slice's views, on the
release layout and sign-off's parasitics of the release run, without derates,
and their cells and routes in the routed DEF.

Cause
-----

The wire from ``scan_in[0]`` to ``u_slice0`` runs 435 um straight up the
spine. Its route is 445.8 um long, 194.1 um of it on M3, 117.4 um on M5 and
115.1 um on M7. It carried 17 buffers (``BUFx2`` to ``BUFx4f``, mostly RVT)
between 0.8 and 44.8 um apart, 25 um on average. Each stage took 27 to 57 ps at
SS and drove 0.8 to 10.2 fF, and no edge was slower than 37.6 ps, against the
320 ps limit of the cells and the slice's pins. No slew or capacitance limit
therefore asked for these buffers, and none of them is a delay cell: the wire
had 472.6 ps of hold slack at FF in mode ``shift``.

The names tell which step placed them:

.. list-table::
   :header-rows: 1

   * - Cells
     - Step
     - On the wire to ``scan_in[0]``
   * - ``rebuffer*``, ``max_length*``
     - timing-driven global placement and the placement's repair, for length
     - 9
   * - ``load_slew*``
     - the slew repair that closes the tree stage's hold repair
     - 8

The tree stage's slew repair found 6 slew and 1 capacitance violations and
308 long wires, yet buffered 1,411 nets, 1,404 of them because they run into or
over the slices. The router's repair sharpens the edges of such nets, which no
check of the project asks for (Tools of the implementation flow, section
Notes).
The scan wires end at the slices' pins and run along their edges, so every
repair call cut them again. The placement's timing-driven repair had already
cut them for length.

Fix
---

The top's placement now lays out the 64 wires between the top's scan ports
and the slices itself, right after the port buffers and before the first
repair. It takes off the buffers that global placement and the port repair
put on them, inserts ``BUFx4f_ASAP7_75t_R`` repeaters at even steps of at most
90 um from the driving end, and one more at each scan output's port, and marks
the wires and repeaters as not to be touched. The steps between repeaters get
a rule of twice the usual width, and the short ends at the pins keep the usual
width.

Repeater size and step were chosen on the release placement, with the wire to
``scan_in[0]`` stripped and repeaters inserted at even steps (placement
estimates by the extraction rules). At about 87 um, ``BUFx4f_ASAP7_75t_R``
gave 280 ps at SS with edges of 51 ps, against 303 ps for ``BUFx3``, 249 ps for
``BUFx6f`` and 223 ps for the LVT ``BUFx4f``. The RVT cell follows the port
buffers. On the tree stage's global routes the wire came out at 418 ps, and
double width took it to 296 ps. A wide end at the slice pins was first led
round the crowd of pins there and loaded the slice's ``scan_out`` driver with
16 fF, giving a 381 ps edge, so the ends keep the usual width.

The top was rebuilt on a copy of the release build from its power grid
through the hold ECO (``make place-top``, ``make cts-top`` and the ECO's
``final.odb``), at 4 threads. ``signoff run`` then read it with ``--only
parasitics,slack,electrical``, and ``make check-flat-timing`` and ``make
check-hold-cells CHECK_STAGE=final`` read it with the release slice.

.. code-block:: text

   scan: 64 wires to the slices, 240 repeaters, longest u_slice0/scan_in[0] at 435.4 um
   stage final_shift ff: setup 677.6 ps, hold 2.4 ps
   SIGNOFF PARTIAL mopti_ecmp (not signed off): 3 passed
   flat timing: PASS in 207 s

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Release 1.1
     - Planned wires
   * - cells on the 64 scan wires
     - 674 (293 in, 381 out)
     - 240 (104 in, 136 out)
   * - wire to ``u_slice0``, ``scan_in[0]``
     - 17 buffers, 760.4 ps at SS, 385.4 ps at FF
     - 5 repeaters, 370.0 ps at SS, 218.7 ps at FF
   * - longest wire in, SS / FF
     - 760.4 / 385.4 ps
     - 371.9 / 218.7 ps
   * - longest wire out, SS / FF
     - 879.0 / 441.6 ps
     - 448.2 / 251.4 ps
   * - shortest wire, FF early, in / out
     -
     - 19.7 / 56.6 ps
   * - top sign-off setup, func SS / shift SS
     - +200.9 / +274.2 ps
     - +216.3 / +333.1 ps
   * - top sign-off hold at FF
     - +0.6 ps
     - +0.3 ps
   * - top hold cells
     - 5,047, 500.4 um2
     - 5,070, 503.5 um2
   * - top cell area
     - 3,923.1 um2
     - 3,897.1 um2
   * - detailed route and ECO violations
     - 0
     - 0

The delays are from the top's port to the slice pin or back, late unless
stated, on sign-off's parasitics of each layout. On the tree stage's global
routes the planned wires read 313.5 ps in and 391.4 ps out at SS, and the
release wires 786.0 and 866.6 ps. The hold cells are nearly all on the header
and grant inputs in both layouts. Of the 208 steps given the double width, the global
router routed two at the usual width in the crowded spine.

``make check-scan-top CHECK_STAGE=final`` shifted all 42 chains of the rebuilt
top with the lengths and polarities of the integration notes (``scan shift of
mopti_ecmp: PASS``), since the repeaters are buffers.

With the slice's new ``shift`` budgets (Slice port budgets, section Shift
mode) the flat run passes in both modes on this top and the release slice. The
least margins of the scan ports, flat slack less the slice's own prediction:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS / FF
     - Hold, SS / FF
   * - ``scan_in``, mode ``shift``
     - +111.8 / +279.7 ps
     - +88.4 / +79.4 ps
   * - ``scan_out``, mode ``shift``
     - +253.9 / +420.4 ps
     - +96.2 / +84.3 ps
   * - ``scan_in``, mode ``func``
     - +4,971.8 / +5,139.7 ps
     - +13.4 / +4.4 ps

The slice's own sign-off slack with the new budgets, on its release layout,
is +4,618.5 ps of setup in mode ``shift`` at SS (+4,293.5 ps with the
5,000 ps budgets), with hold unchanged at +1.7 ps at FF. Its tree, route and
ECO stages read the ``shift`` constraints. Rebuilt from the release placement
with the new budgets, they gave the release slice's tree, routed and final
DEF and its SPEF byte for byte, so the slice's layout stays as released. Its
views are written from that layout with the ``func`` constraints alone.

Not run
-------

Sign-off was run on the top's parasitics, slack and electrical checks alone,
and on the slice's parasitics and slack, not whole. DRC, LVS, IR drop, power
and the hand-off were not run on this top. Its GDS and
pictures were not drawn.

In mode ``func`` the hold margin of ``scan_in[0]`` of ``u_slice7`` fell from
+18.8 ps to +4.4 ps at FF, because the wire to the southern slices now holds one
repeater where it held two or three buffers. It still passes.
