Release 1.1
===========

Release 1.1 is commit 23ab1f8. It was cloned into a folder beside the locked
limits, with an empty build folder, and built and signed off there with two
commands::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=8

The first runs both levels from RTL to GDS, ``signoff run --release`` on each
level (so nothing may be open) and every project check on the routed layouts.
It exited 0 after 75.4 minutes. ``make handoff`` then took 14.9 minutes.
``make check-hold-cells CHECK_STAGE=final`` ran on the same build afterwards,
since ``make checks`` does not include it.

The routed DEFs of both levels are identical to those of the build in which
the change was made and reviewed (run record ``hold_padding``, design review
cases D7 to D11).

Candidates
----------

Two earlier commits were run the same way and did not become the release.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - What followed
   * - c6f5f5d
     - the slice passed; the top failed only ``record``, since its recorded
       setup slack (+242.0 ps) came from an older layout and the run gave
       +208.7 ps. ``make checks`` failed flat timing on three scan ports of
       ``u_slice0`` in mode ``shift`` at SS, up to 39.5 ps worse than the
       slice's own slack
     - the top's record renewed (694d094), and the slice's scan budgets in mode
       ``shift`` raised to 5,000 ps (0192a94), after which flat timing passed
       on the same layouts with a least margin of +97.2 ps
   * - 0192a94
     - the slice passed; the run was stopped during the top's sign-off
     - the header stations clocked ahead of the balance target (23ab1f8),
       which took the top's hold cells within their target

Verdicts
--------

::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan slice: PASS
    floorplan top: PASS
    vt mix: PASS
    scan shift of ecmp_slice: PASS in 44 s
    scan shift of mopti_ecmp: PASS in 210 s
    four-state: PASS in 3 s
    four-state: PASS in 15 s
    ir sum: PASS
    flat timing: PASS in 157 s
    ecmp_slice: sign-off exit 0
    mopti_ecmp: sign-off exit 0

The lock, goals (die areas at both levels) and record checks passed at both
levels. The checks that had nothing to judge are those of release 1.0: no
frozen database, no antenna rules in the kit, no committed views to compare,
no listed fault, and at the slice no hardened block inside.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_slice``
     - ``mopti_ecmp``
   * - setup slack, ``func``, SS / TT / FF
     - +51.1 / +266.8 / +355.2 ps
     - +200.9 / +281.8 / +326.7 ps
   * - hold slack, ``func``, SS / TT / FF
     - +23.9 / +13.0 / +3.5 ps
     - +25.4 / +10.7 / +0.6 ps
   * - setup slack, ``shift``, SS
     - +4,293.5 ps
     - +274.2 ps
   * - hold slack, ``shift``, FF
     - +1.7 ps
     - +0.6 ps
   * - cells at synthesis, placed
     - 9,041, 12,452
     - 12,719, 27,632
   * - cell area
     - 1,832.2 um2
     - 3,923.1 um2
   * - die area
     - 9,874.3 um2
     - 99,843.8 um2
   * - power at the workload
     - 18.5 mW
     - 152.7 mW
   * - static IR drop, worst rail
     - 0.199%
     - 1.183%
   * - DRC
     - 0
     - 0
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 95%
   * - SLVT share (``make check-vt``)
     - 11.7%
     - 1.5%
   * - hold cells (``make check-hold-cells``)
     - 1,007, 82.2 um2
     - 5,047, 500.4 um2

Hold cells, by ``make check-hold-cells CHECK_STAGE=final``::

    ecmp_slice header input: 618 cells, 50.26 um2
    ecmp_slice other input: 90 cells, 7.48 um2
    ecmp_slice output: 142 cells, 12.93 um2
    ecmp_slice scan link: 6 cells, 0.36 um2
    ecmp_slice internal macro: 122 cells, 9.36 um2
    ecmp_slice internal: 29 cells, 1.79 um2
    ecmp_slice total: 1007 cells (945 delay cells, 62 repair buffers), 82.19 um2 of 1832.21 um2 of cells (4.5%)
    mopti_ecmp header input: 5022 cells, 498.07 um2
    mopti_ecmp other input: 9 cells, 0.76 um2
    mopti_ecmp output: 0 cells, 0.00 um2
    mopti_ecmp scan link: 0 cells, 0.00 um2
    mopti_ecmp internal macro: 0 cells, 0.00 um2
    mopti_ecmp internal: 16 cells, 1.57 um2
    mopti_ecmp total: 5047 cells (5047 delay cells, 0 repair buffers), 500.40 um2 of 3923.14 um2 of cells (12.8%)
    ecmp_slice cells: 1007 (at most 1283) pass
    ecmp_slice area: 82.19 um2 (at most 92 um2) pass
    mopti_ecmp cells: 5047 (at most 8065) pass
    mopti_ecmp area: 500.40 um2 (at most 609 um2) pass
    hold_cells: PASS

``make check-ir`` sums the two levels: VDD 0.182% + 1.183% = 1.365% and VSS 0.199% + 1.123% = 1.322%, against 2%.

Flat timing, least margin of flat slack over the slice's own prediction over
all eight slices: hold +25.4 ps at SS (``hdr_data[321]`` of
``u_slice1``) and +11.4 ps at FF (``hdr_data[343]`` of ``u_slice1``), setup
+82.1 ps at SS (``wr_ack`` of ``u_slice3``). In mode ``shift`` the scan ports
keep at least +154.1 ps of setup (``scan_out[1]`` of ``u_slice0``). The flat
design has +43.1 ps of setup and +25.4 ps of hold slack at SS, and +314.9 ps
and +3.6 ps at FF, in mode ``func``.

Worst paths
-----------

From sign-off's ``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` of each
level, in mode ``func``. Clock arrivals include the derates, and the required
time includes the uncertainty and, for hold, the common path credited back.

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Start, end
     - Slack
     - Main terms
   * - slice, SS, setup
     - ``size2_s7[2]`` to ``scaled2_s8[7]``
     - +51.1 ps
     - launch clock 209.0 ps, arrival 1,103.3 ps, capture clock 1,193.4 ps,
       required 1,154.4 ps
   * - slice, TT, setup
     - ``u_write_control.applied``, port ``wr_applied``
     - +266.8 ps
     - launch clock 155.9 ps, arrival 459.7 ps, required 726.6 ps against
       400 ps of output budget
   * - slice, FF, setup
     - the same
     - +355.2 ps
     - arrival 339.8 ps, required 695.0 ps
   * - slice, SS, hold
     - port ``hdr_data[315]`` to ``header_s2[315]``
     - +23.9 ps
     - input delay 181.3 ps (the mean arrival), arrival 247.9 ps, required
       223.9 ps
   * - slice, TT, hold
     - the same
     - +13.0 ps
     - arrival 179.7 ps, required 166.6 ps
   * - slice, FF, hold
     - port ``wr_data[63]`` to ``write_data[63]``
     - +3.5 ps
     - arrival 142.5 ps, required 139.0 ps
   * - top, SS, setup
     - ``u_core_reset.core_ready``, port ``core_ready``
     - +200.9 ps
     - launch clock 520.9 ps, arrival 768.0 ps, required 968.9 ps against
       500 ps of output budget
   * - top, TT, setup
     - the same
     - +281.8 ps
     - arrival 567.6 ps, required 849.4 ps
   * - top, FF, setup
     - the same
     - +326.7 ps
     - arrival 453.9 ps, required 780.6 ps
   * - top, SS, hold
     - ``u_header_station0.station_valid`` to ``station_data[4]``, scan input
     - +25.4 ps
     - launch clock 438.8 ps, capture 494.8 ps, arrival 496.4 ps, required
       471.0 ps
   * - top, TT, hold
     - port ``hdr3_data[413]`` to ``u_header_station3.station_data[413]``
     - +10.7 ps
     - input delay 333.1 ps, arrival 394.7 ps, required 384.0 ps
   * - top, FF, hold
     - port ``hdr3_data[334]`` to ``u_header_station3.station_data[334]``
     - +0.6 ps
     - input delay 273.5 ps, arrival 327.3 ps, required 326.7 ps

Hand-off
--------

``make handoff`` wrote ``build/handoff``. Its own check held a fresh timing
session on each level's hand-off netlist, SPEF and stand-alone constraints to
sign-off's setup and hold slack in both modes at SS, TT and FF: the largest
difference of the 24 was 0.001 ps (``ecmp_slice hand-off timing: PASS``,
``mopti_ecmp hand-off timing: PASS``).

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``mopti_ecmp/mopti_ecmp.budgets.csv``
     - 33.7 kB
   * - ``mopti_ecmp/mopti_ecmp.func.ff.sdc``
     - 6.1 kB
   * - ``mopti_ecmp/mopti_ecmp.func.sdc``
     - 912 B
   * - ``mopti_ecmp/mopti_ecmp.func.ss.sdc``
     - 6.1 kB
   * - ``mopti_ecmp/mopti_ecmp.func.tt.sdc``
     - 6.1 kB
   * - ``mopti_ecmp/mopti_ecmp.gds``
     - 54.4 MB
   * - ``mopti_ecmp/mopti_ecmp.lef``
     - 831.8 kB
   * - ``mopti_ecmp/mopti_ecmp.shared.sdc``
     - 4.4 kB
   * - ``mopti_ecmp/mopti_ecmp.shift.ff.sdc``
     - 5.6 kB
   * - ``mopti_ecmp/mopti_ecmp.shift.sdc``
     - 415 B
   * - ``mopti_ecmp/mopti_ecmp.shift.ss.sdc``
     - 5.6 kB
   * - ``mopti_ecmp/mopti_ecmp.shift.tt.sdc``
     - 5.6 kB
   * - ``mopti_ecmp/mopti_ecmp.v``
     - 3.2 MB
   * - ``mopti_ecmp/mopti_ecmp_ff.lib``
     - 14.3 MB
   * - ``mopti_ecmp/mopti_ecmp_ff.spef``
     - 28.4 MB
   * - ``mopti_ecmp/mopti_ecmp_ss.lib``
     - 14.4 MB
   * - ``mopti_ecmp/mopti_ecmp_ss.spef``
     - 28.4 MB
   * - ``mopti_ecmp/mopti_ecmp_tt.lib``
     - 14.2 MB
   * - ``mopti_ecmp/mopti_ecmp_tt.spef``
     - 28.4 MB
   * - ``ecmp_slice/ecmp_slice.budgets.csv``
     - 3.8 kB
   * - ``ecmp_slice/ecmp_slice.func.ff.sdc``
     - 2.9 kB
   * - ``ecmp_slice/ecmp_slice.func.sdc``
     - 542 B
   * - ``ecmp_slice/ecmp_slice.func.ss.sdc``
     - 2.9 kB
   * - ``ecmp_slice/ecmp_slice.func.tt.sdc``
     - 2.9 kB
   * - ``ecmp_slice/ecmp_slice.gds``
     - 22.6 MB
   * - ``ecmp_slice/ecmp_slice.lef``
     - 112.6 kB
   * - ``ecmp_slice/ecmp_slice.shared.sdc``
     - 2.0 kB
   * - ``ecmp_slice/ecmp_slice.shift.ff.sdc``
     - 3.0 kB
   * - ``ecmp_slice/ecmp_slice.shift.sdc``
     - 617 B
   * - ``ecmp_slice/ecmp_slice.shift.ss.sdc``
     - 3.0 kB
   * - ``ecmp_slice/ecmp_slice.shift.tt.sdc``
     - 3.0 kB
   * - ``ecmp_slice/ecmp_slice.v``
     - 1.4 MB
   * - ``ecmp_slice/ecmp_slice_ff.lib``
     - 1.9 MB
   * - ``ecmp_slice/ecmp_slice_ff.spef``
     - 26.2 MB
   * - ``ecmp_slice/ecmp_slice_ss.lib``
     - 1.9 MB
   * - ``ecmp_slice/ecmp_slice_ss.spef``
     - 26.2 MB
   * - ``ecmp_slice/ecmp_slice_tt.lib``
     - 1.9 MB
   * - ``ecmp_slice/ecmp_slice_tt.spef``
     - 26.2 MB
   * - ``flat_timing.txt``
     - 519 B
   * - ``flat_timing/summary.tsv``
     - 238 B
   * - ``flat_timing/interfaces.tsv``
     - 15.8 kB

Beside these, ``reports/`` and the folders under ``flat_timing/`` hold 75 logs
and tables of the sessions behind them (20.0 MB). The whole folder takes
315 MB.

Not run
-------

TT is not timed flat, and the stand-alone constraints were read only by
OpenSTA and OpenROAD. The SRAMs' timing at SS and FF and the power and IR drop
of both levels rest on the SRAMs' typical view (integration notes, SRAM
views).
