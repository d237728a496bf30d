Slice timing views on sign-off's parasitics
===========================================

In release 1.1 the top timed with the slice's timing views saw more hold slack
at the slice ports than flat timing, by up to 13.0 ps at SS and 5.5 ps at FF
(Flat timing of Mopti-ECMP, Timing views against flat). The views were written
by ``make views-slice`` from the routed slice, with the router's own extraction
of its wires. Flat timing, the slice's sign-off and the top's sign-off all read
sign-off's extraction instead.

Every run below reads the hand-off files of the release 1.1 build (commit
23ab1f8) and its routed slice. No layout was rebuilt.

Cause
-----

``scripts/views_trace.tcl`` (``make trace-views``) reported the same hold
paths in the slice alone, flat and in the top with the views, in mode
``shift`` at SS and FF, for ``hdr_data[318]``, ``hdr_valid``, ``slot_grant``,
``wr_abort``, ``wr_ack``, ``res_data[10]``, ``res_data[39]``, ``scan_in[3]``
and ``scan_out[1]`` of ``u_slice1`` and ``u_slice6``. Besides ``hdr_valid``
these are the worst port of each class. Clock path
against clock path, the two top-level sessions agree on everything outside the
slice:

- The top's clock reaches the slice's ``clk`` pin at the same time in both,
  within 0.6 ps, which is only where the pin splits the wire to the slice's
  first clock buffer (318.3 ps at SS for ``u_slice1``).
- The clock reconvergence pessimism removal is the same (26.1 ps at SS on
  ``u_slice1/hdr_data[318]``), since launch and capture paths part in the top's
  tree ahead of the slice in both sessions. The uncertainty is 10 ps in both.
- The derates are applied once in both. The views' hold constraints carry the
  5% of the views' own session (95.7 ps at zero slews on ``hdr_data[318]`` at
  SS, against 79.9 ps with the derates set to 1), and the top's constraints
  put no derate on checks. The clock-to-output arcs are written without
  derate, and the top applies its early 0.95 to them (478.9 ps to 455.0 ps on
  ``scan_out[1]``), as flat timing does to the slice's cells.
- The hold tables are indexed by the clock and data slews, and the output
  arcs by the clock slew and the load, so the real slews and loads at the top
  are looked up. Between zero slews and the real ones (14.0 ps and 16.4 ps)
  the constraint of ``hdr_data[318]`` moves by 1.2 ps, and flat timing sees
  the same slews.

What differs is the slice's own part of each check: clock insertion plus hold
time less the data delay from the pin, or for an output, clock-to-output.

.. list-table::
   :header-rows: 1

   * - Port of ``u_slice6``, mode ``shift``
     - Flat, slice's own part
     - View before
     - View after
     - Hold slack flat / views before / after
   * - ``hdr_data[318]``, SS
     - 104.2 ps
     - 95.3 ps
     - 103.8 ps
     - +109.5 / +118.2 / +109.6 ps
   * - ``slot_grant``, SS
     - 112.7 ps
     - 108.0 ps
     - 112.3 ps
     - +121.8 / +126.1 / +121.8 ps
   * - ``res_data[10]``, SS
     - 447.4 ps
     - 452.8 ps
     - 447.1 ps
     - +273.2 / +278.5 / +272.6 ps
   * - ``scan_out[1]``, SS
     - 442.2 ps
     - 455.0 ps
     - 442.0 ps
     - +656.2 / +668.8 / +655.8 ps
   * - ``hdr_data[318]``, FF
     - 70.3 ps
     - 64.8 ps
     - 69.8 ps
     - +48.6 / +53.7 / +48.6 ps
   * - ``scan_out[1]``, FF
     - 239.0 ps
     - 244.1 ps
     - 238.6 ps
     - +323.6 / +328.9 / +323.4 ps

The slice alone, in its stand-alone constraints on sign-off's parasitics,
gives 105.3 ps for the same part of ``hdr_data[318]`` at SS and 70.3 ps at
FF, with the 8.3 ps and 4.2 ps input slews of its ``BUFx2`` driver. Its
budgets therefore rest on the same wires as flat timing, and only the views
differ.

The router's extraction gives the slice's 13,508 nets 7.3% more capacitance in
all than sign-off's (10.3% on the median net, 4.2% to 23.1% between the tenth
and ninetieth percentiles) and 1.6% less resistance. Sign-off extracts once
for all three corners. The hold-critical paths behind the ports run through
delay cells and flops that drive long wires at slews near 200 ps, so the extra
capacitance slows their data. In the slice session of the views, the delay
cell ``input2890`` behind ``hdr_data[318]`` drives 12.18 fF and takes 99.5 ps
at SS, where on sign-off's parasitics it drives 11.01 fF and takes 91.8 ps. A
slower data path inside the slice gives a smaller hold constraint on an input
and a longer clock-to-output on an output, and both make the view optimistic.
The same capacitance costs fewer picoseconds at FF, which is why that gap is
smaller.

Fix
---

``make views-slice`` now runs the sign-off command's parasitics check on the
routed slice (``build/ecmp_slice/view_parasitics``), and ``views.tcl`` reads
the corner's SPEF from there instead of extracting. The SPEF is the one that
sign-off's own run wrote, except for its date line. With a missing SPEF the
views session stops with ``views: no parasitics``, and exits 1. The LEF is
unchanged. The mean register insertion that the view session writes for the
top's balance moves from 189.52 ps to 189.79 ps at SS, 140.52 ps to 140.96 ps
at TT and 112.55 ps to 113.13 ps at FF.

Results
-------

``scripts/handoff_flat`` on the release 1.1 hand-off files, first with the
release views and then with views from ``make views-slice`` of this change
(``FLAT_SLICE_LIB``). Flat less views, the worst over the eight instances,
before and after. The modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``hdr``
     - -0.5 / -0.0 ps
     - -8.6 / +0.0 ps
     - +0.0 / -0.0 ps
     - -5.0 / +0.0 ps
   * - ``slot``
     - +4.9 / -0.0 ps
     - -4.2 / +0.0 ps
     - +2.8 / -0.0 ps
     - -2.8 / +0.0 ps
   * - ``res``
     - -0.9 / -0.0 ps
     - -5.7 / -0.1 ps
     - -1.6 / -0.0 ps
     - -1.7 / -0.0 ps
   * - ``wr``
     - +0.3 / -0.0 ps
     - -3.9 / -0.1 ps
     - +0.4 / -0.0 ps
     - -1.5 / +0.0 ps
   * - ``scan``
     - +1.4 / -0.0 ps
     - -13.0 / -0.1 ps
     - +0.5 / -0.0 ps
     - -5.5 / +0.0 ps
   * - ``rst_n``
     - +1.1 / -0.0 ps
     - -1.4 / +0.0 ps
     - +1.0 / -0.0 ps
     - -1.0 / +0.0 ps

The "before" column repeats the release's own flat report figure for figure.
The sign-off command's slack check of the top, run again with the new views
(``--only slack``), judges the slice inputs at the views' own checks and gives
the same picture. Flat less sign-off at the slice inputs, the worst over the
eight instances, in both modes, before and after:

.. list-table::
   :header-rows: 1

   * - Inputs
     - SS hold
     - FF hold
   * - ``hdr``
     - -8.7 / -0.1 ps
     - -5.1 / -0.1 ps
   * - ``slot``
     - -4.2 / -0.0 ps
     - -2.8 / -0.0 ps
   * - ``wr``
     - -1.8 / -0.0 ps
     - -1.3 / -0.0 ps
   * - ``scan_in``
     - -6.3 / -0.1 ps
     - -3.6 / -0.1 ps
   * - ``rst_n``
     - -1.3 / -0.0 ps
     - -1.0 / -0.0 ps

With the new views the least hold slack of the top at a slice port is 53.1 ps
at SS and 16.7 ps at FF (55.7 ps and 18.4 ps before), on the header inputs of
``u_slice1``. That slack check passed all 42 items with the release's figures,
+200.9 ps of setup and +0.6 ps of hold, since the worst paths lie in the top.

Not checked
-----------

- TT is not timed flat, so the TT view was written but not compared.
- The top's own timing views are still written on the router's extraction of
  the top (``final.spef``) and may carry the same kind of gap for a chip flow.
  They were not measured.
- The top was not rebuilt on the new views. Its stages read the views and
  their mean insertion, which moved by up to 0.6 ps, so the next build of the
  top starts again from synthesis.
- The whole sign-off of both levels was not run again. Only the top's slack
  check was.
