Scan inputs' minimum delay in mode func
=======================================

Why
---

In the release runs of 37fdf18 (run record ``release_1_3``) ``make
check-flat-timing`` fails on six scan inputs in mode ``func`` at FF: three of
``u_slice3`` and three of ``u_slice7`` have 0.7 to 1.8 ps less hold slack
flat than the slice has alone, at 81.5 ps or more of flat hold slack. In mode
``func`` the slice's scan inputs keep the 0 ps minimum input delay of every
input, while in mode ``shift`` they take -75 ps, derived from the top's
planned scan wires (Slice port budgets, scan ports). The same registers launch
over the same wires in both modes, and hold does not depend on the period, so
the budget of mode ``shift`` holds in mode ``func`` too.

What was tried
--------------

A worktree of 37fdf18 with one line changed in
``constraints/ecmp_slice.func.sdc``: ``set_input_delay -min -75`` on
``scan_in[*]`` in place of 0. With an empty build folder, ``make route-top``
(11 minutes), ``make signoff-top SIGNOFF_JOBS=4`` (both levels' sign-off,
without the release bars), ``make check-flat-timing`` and ``make
check-hold-cells CHECK_STAGE=final``. The change was not committed.

What it gave
------------

The slice's synthesis and placement are the same byte for byte. From the
clock tree stage on its layout differs: the slice's first hold round, in mode
``func``, now pads the scan inputs as well, where before only the round in
mode ``shift`` did, and the rounds after it place other cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - 37fdf18, release run
     - Trial
   * - slice setup at SS, hold at FF (sign-off)
     - +78.9 ps, +2.5 ps
     - +74.1 ps, +2.6 ps
   * - slice: placed cells and cell area without spares
     - 12,322, 1,826.5 um2
     - 12,376, 1,826.4 um2
   * - slice hold cells
     - 1,156, 90.37 um2
     - 1,166, 90.95 um2
   * - slice's mean clock insertion in its views, FF and SS
     - 114.36 and 189.97 ps
     - 114.53 and 190.19 ps
   * - the top's hold ECO on the header and grant inputs
     - 2,417 delay cells added; reference register
       ``u_core_reset.station_rst_n[0]``
     - 4,734 delay cells added; reference register
       ``u_header_station1.station_data[45]``
   * - top hold cells
     - 7,176, 636.90 um2
     - 9,488, 760.51 um2 (both over their targets)
   * - top: placed cells and cell area without spares
     - 24,399, 3,668.7 um2
     - 26,556, 3,780.7 um2
   * - top sign-off
     - SIGNOFF PASS; setup at SS +266.8 ps, 212.51 mW
     - FAIL on slack (hold at FF -0.9 ps, ``hdr2_data[394]``, 4 endpoints)
       and on the record of its cell area (3,862.5 against 3,750.4 um2);
       setup at SS +256.1 ps, 213.10 mW
   * - ``make check-flat-timing``
     - FAIL, six scan inputs 0.7 to 1.8 ps under
     - PASS; the same scan inputs 80 ps or more above their budgets

Reading
-------

The budget does what it was meant to: flat timing passes in both modes at
both corners. But the slice's layout changes, and the top, placed again on the
slice's new views, is another layout from its placement on (``place.def``
differs), with a clock tree whose register nearest the mean, the reference of
its header padding, is another one. The header inputs need close to one
``HB4xp67`` at FF (42 ps), so the top's hold ECO added 2,317 more delay cells
than on 37fdf18, and the top's hold cells, cell area and sign-off hold all
fail. The trial is not kept.

Second trial: the scan inputs padded in mode shift alone
---------------------------------------------------------

The first trial's slice pads its scan inputs in its first hold round, of mode
``func``, and 37fdf18's slice in that round too, for the three whose slack
was under the round's 5 ps margin at 0 ps of minimum delay, then in the round
of mode ``shift``. A second worktree, of 12e3f4e, kept the -75 ps budget and
left the scan inputs out of the slice's hold rounds of mode ``func``
(``set_false_path -hold`` from them for the round alone), so that the rounds
of mode ``shift``, with the same budget, pad them once. The aim was a slice
that differs from 37fdf18's only in those few cells.

It does not come out so: the func round then finds 913 endpoints where 37fdf18's
found 916, the shift round inserts 11 cells where it inserted 8, and
the slice's layout differs from the clock tree stage on (12,369 placed cells,
1,827.2 um2, 1,158 hold cells of 90.34 um2; mean insertion 114.35 ps at FF).
The top, placed again on the new views, again takes another reference register
(``u_header_station3.station_data[131]``), 4,321 delay cells on its header
inputs, and 9,075 hold cells of 734.07 um2 (26,421 placed cells, 3,777.7 um2).
It was not signed off. The trial is not kept.

Both trials show that any change of the slice's layout moves the top's header
padding by thousands of cells, through the top's placement and clock tree,
while the budget itself costs the slice nothing.

What was kept
-------------

Release 1.3 (commit 8452896) keeps the slice's 0 ps budget and pads the eight
early scan inputs at the top instead, in the top's hold ECO, after the header
padding, so the top's layout up to its routed stage and its header padding
stay as they were (Mopti-ECMP plan, Hold padding; run record ``release_1_3``).
