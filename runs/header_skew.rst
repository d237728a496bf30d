Station-to-slice skew of release 1.1
====================================

The minimum input delay of the slice's header inputs was derived again with
the header stations' lead as a term of its own (Slice port budgets, section
Input hold), and ``make check-flat-timing`` now reports the clock skew of
every placement against that plan. The check was run on a copy of the release
1.1 build folder (commit 23ab1f8): sign-off's final netlists and its SS and FF
parasitics of both levels, with the committed constraints. No layout was
built again. The run took 175 s and ended with ``flat timing: PASS``.

The skew of an input is the slice's registers' mean clock arrival less that of
the register that launches its shortest path, each taken midway between early
and late. The worst line of each group at FF and SS::

    func ff u_slice1 header skew: hdr_data[371] launched at 284.1 ps, captured at 307.4 ps (+23.3 ps), slice registers at 305.5 ps, skew +21.5 ps over 592 inputs, plan 25.0 ps pass
    func ff u_slice0 valid skew: slot_grant launched at 292.2 ps, captured at 301.7 ps (+9.6 ps), slice registers at 305.1 ps, skew +12.9 ps over 2 inputs, plan 15.0 ps pass
    func ss u_slice1 header skew: hdr_data[371] launched at 454.7 ps, captured at 498.6 ps (+43.9 ps), slice registers at 493.5 ps, skew +38.8 ps over 592 inputs, plan 43.0 ps pass
    func ss u_slice0 valid skew: hdr_valid launched at 468.4 ps, captured at 505.5 ps (+37.1 ps), slice registers at 492.9 ps, skew +24.5 ps over 2 inputs, plan 27.0 ps pass

.. list-table::
   :header-rows: 1

   * - Placement
     - ``hdr_data``, FF / SS
     - ``hdr_valid``, ``slot_grant``, FF / SS
     - write inputs, FF / SS
     - ``rst_n``, FF / SS
   * - ``u_slice0``, R0
     - 19.0 / 31.9 ps
     - 12.9 / 24.5 ps
     - 7.5 / 11.2 ps
     - 6.5 / 10.2 ps
   * - ``u_slice1``, R0
     - 21.5 / 38.8 ps
     - 8.1 / 19.6 ps
     - 8.3 / 13.3 ps
     - 7.4 / 12.5 ps
   * - ``u_slice2``, R0
     - 13.0 / 22.4 ps
     - 2.8 / 8.9 ps
     - 2.7 / 6.4 ps
     - 1.9 / 5.3 ps
   * - ``u_slice3``, R0
     - 14.5 / 23.7 ps
     - 4.0 / 8.5 ps
     - 3.4 / 2.2 ps
     - 3.1 / 2.5 ps
   * - ``u_slice4``, MY
     - 18.7 / 31.2 ps
     - 7.9 / 17.4 ps
     - 7.5 / 11.2 ps
     - 6.5 / 10.2 ps
   * - ``u_slice5``, MY
     - 19.1 / 33.2 ps
     - 8.0 / 18.4 ps
     - 8.7 / 13.6 ps
     - 6.9 / 11.5 ps
   * - ``u_slice6``, MY
     - 13.6 / 22.9 ps
     - 2.2 / 8.4 ps
     - 2.7 / 6.2 ps
     - 1.9 / 5.3 ps
   * - ``u_slice7``, MY
     - 15.0 / 24.0 ps
     - 4.8 / 11.5 ps
     - 3.0 / 1.9 ps
     - 3.0 / 2.4 ps
   * - plan
     - 10 + 15 / 16 + 27 ps
     - 15 / 27 ps
     - 15 / 27 ps
     - 15 / 27 ps

On the header data the northern slices (``u_slice0``, ``u_slice1``,
``u_slice4``, ``u_slice5``) lag their stations by 4 to 9 ps more at FF than the
southern ones, since the north slices came out after the balance target
(Mopti-ECMP plan, Clock tree). A mirrored slice differs from the one in R0 on
the same row by at most 2.4 ps at FF and 5.6 ps at SS (``u_slice1`` and
``u_slice5``). Mode ``shift`` gave the same figures.

The first-stage registers of the header data inputs lie -0.7 to +3.6 ps from
the slice's mean arrival at FF and +0.6 to +6.0 ps at SS. Those of
``hdr_valid`` lie 15.4 ps and 12.6 ps after it and that of ``slot_grant`` 3.4 ps
and 6.3 ps before it. The slice alone times them where they lie, so they do
not enter the skew (``skew_func_ff.tsv`` and ``skew_func_ss.tsv`` of the run
hold every input).

A session of the router's timer on the same flat design, with the check's own
set-up, traced the shortest path through every slice input for the other
terms: the partner's clock-to-output was at least 28.3 ps at FF and 54.7 ps at
SS, and the top's inverter and wire at least 6.4 ps and 13.5 ps. With the
measured skew and clock-to-output, less the flat hold slack beyond the slice's
own (``ports_func_ff.tsv``, ``ports_func_ss.tsv``), they leave at most 3.8 ps
at FF and 7.1 ps at SS of variation that the slice alone does not see, within
the 5.6 ps and 9.5 ps planned. That session is not part of the check.

At the least, the plan leaves 3.5 ps at FF and 4.2 ps at SS on the header data
(``u_slice1``), and 2.1 ps and 2.5 ps on the valid and grant inputs
(``u_slice0``). The bound was set from this one layout.

The skew check was seen to fail on a bad input: ``make check-cases`` with the
clock buffer that drives ``u_slice1`` and ``u_slice5`` swapped for a delay
cell (``flat_skew_slice_late.sed``), which clocks both slices about 105 ps
later at SS, failed every group of both placements and passed the other six.
The line that the case looks for::

    func ss u_slice1 header skew: hdr_data[371] launched at 454.7 ps, captured at 604.0 ps (+149.3 ps), slice registers at 598.9 ps, skew +144.2 ps over 592 inputs, plan 43.0 ps FAIL

Not run: no layout was built with another lead or budget, so the hold-cell
counts of both levels are those of the release run (1,007 cells and 82.2 um2
in the slice, 5,047 cells and 500.4 um2 at the top). The cost of a budget of
-5 ps at FF is an estimate from the slice's own hold slack, not a build. TT was
not timed.
