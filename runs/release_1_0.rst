Release 1.0
===========

Release 1.0 is commit dd41ce9. It was cloned into a folder beside the locked
limits, with an empty build folder, and built and signed off there with two
commands::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make handoff

The first runs both levels from RTL to GDS, ``signoff run --release`` on each
level (so nothing may be open) and every project check on the routed layouts.
It exited 0 after 67.2 minutes. ``make views-top`` and ``make picture`` ran on
the same build while the top's sign-off was running, and ``make handoff`` took
13.6 minutes.

The routed DEFs of both levels are identical to those of the runs in run
record ``result_budgets``, and the figures below equal theirs.

Verdicts
--------

::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan slice: PASS
    floorplan top: PASS
    vt mix: PASS
    scan shift of ecmp_slice: PASS in 46 s
    scan shift of mopti_ecmp: PASS in 201 s
    four-state: PASS in 1 s
    four-state: PASS in 8 s
    ir sum: PASS
    flat timing: PASS in 153 s
    ecmp_slice: sign-off exit 0
    mopti_ecmp: sign-off exit 0

The lock, goals (die areas at both levels) and record checks passed at both
levels. The checks that had nothing to judge are the same as before: no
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
     - +46.9 / +225.4 / +324.6 ps
     - +143.6 / +246.7 / +303.3 ps
   * - hold slack, ``func``, SS / TT / FF
     - +28.1 / +14.0 / +5.6 ps
     - +38.2 / +22.4 / +13.0 ps
   * - setup slack, ``shift``, SS
     - +4,268.0 ps
     - +330.4 ps
   * - cells at synthesis, placed
     - 9,041, 13,680
     - 12,718, 37,289
   * - die area
     - 9,874.3 um2
     - 99,843.8 um2
   * - power at the workload
     - 18.5 mW
     - 153.0 mW
   * - static IR drop, worst rail
     - 0.200%
     - 1.342%
   * - DRC
     - 0
     - 0
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 95%
   * - SLVT share (``make check-vt``)
     - 9.4%
     - 1.5%

``make check-ir`` sums the two levels: VDD 0.182% + 1.342% = 1.524% and VSS
0.200% + 1.124% = 1.324%, against 2%.

Flat timing, least margin of flat slack over the slice's own prediction over
all eight slices: hold +33.1 ps at SS (``res_data[35]`` of ``u_slice1``) and
+46.6 ps at FF, setup +36.7 ps (``scan_in[3]`` of ``u_slice0`` in mode
``shift``). The flat design has +64.1 ps of setup and +28.1 ps of hold slack
at SS, and +275.6 ps and +7.5 ps at FF, in mode ``func``.

Worst paths
-----------

From sign-off's ``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` of each
level. Clock arrivals include the derates, and the required time includes the
uncertainty and, for hold, the common path credited back.

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Start, end
     - Slack
     - Main terms
     - Limited by
   * - slice, SS, setup
     - ``u_write_control.ack``, port ``wr_ack``
     - +46.9 ps
     - launch clock 211.7 ps, arrival 733.7 ps, required 780.5 ps against
       400 ps of output budget and 30 ps of uncertainty
     - the answers' hold padding for -110 ps at FF, five delay cells that
       take several times their FF delay at SS
   * - slice, TT, setup
     - the same
     - +225.4 ps
     - arrival 499.9 ps, required 725.3 ps
     - the same
   * - slice, FF, setup
     - the same
     - +324.6 ps
     - arrival 369.5 ps, required 694.1 ps
     - the same
   * - slice, SS, hold
     - ``u_write_control.applied`` to ``write_data[15]``
     - +28.1 ps
     - launch clock 179.1 ps, capture 208.2 ps, arrival 236.8 ps, required
       208.8 ps
     - a short register to register path across 29 ps of skew
   * - slice, TT, hold
     - the same
     - +14.0 ps
     - arrival 172.5 ps, required 158.5 ps
     - the same
   * - slice, FF, hold
     - port ``hdr_data[366]`` to ``header_s2[366]``
     - +5.6 ps
     - arrival 141.1 ps, required 135.4 ps against -15 ps of input budget
     - the flow's hold margin of 10 ps, less what routing took
   * - top, SS, setup
     - ``u_core_reset.core_ready``, port ``core_ready``
     - +143.6 ps
     - launch clock 549.5 ps, arrival 867.7 ps, required 1,011.2 ps against
       500 ps of output budget
     - the ready output's budget, and the register's clock, 42 ps later than
       the mean arrival of 507.6 ps from which the budget counts
   * - top, TT, setup
     - the same
     - +246.7 ps
     - arrival 634.9 ps, required 881.7 ps
     - the same
   * - top, FF, setup
     - the same
     - +303.3 ps
     - arrival 503.7 ps, required 807.1 ps
     - the same
   * - top, SS, hold
     - ``u_ring_node.staged_data[40]`` to ``staged_data[32]``
     - +38.2 ps
     - ``ring_clk``, launch 97.7 ps, capture 113.4 ps, arrival 159.6 ps,
       required 121.4 ps
     - a short path in the ring node
   * - top, TT, hold
     - ``u_update_engine.wr_data[186]`` to ``wr_data[184]``
     - +22.4 ps
     - arrival 407.5 ps, required 385.0 ps
     - a short path across 49 ps of skew
   * - top, FF, hold
     - port ``hdr1_data[367]`` to ``u_header_station1.station_data[367]``
     - +13.0 ps
     - arrival 364.5 ps, required 351.5 ps
     - the top's hold margin of 15 ps, less what routing took

Hand-off
--------

``make handoff`` wrote ``build/handoff``. Its own check held a fresh timing
session on each level's hand-off netlist, SPEF and stand-alone constraints to
sign-off's setup and hold slack in both modes at SS, TT and FF: the largest
difference was 0.001 ps (``ecmp_slice hand-off timing: PASS``,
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
     - 58.5 MB
   * - ``mopti_ecmp/mopti_ecmp.lef``
     - 831.7 kB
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
     - 3.7 MB
   * - ``mopti_ecmp/mopti_ecmp_ff.lib``
     - 14.3 MB
   * - ``mopti_ecmp/mopti_ecmp_ff.spef``
     - 34.0 MB
   * - ``mopti_ecmp/mopti_ecmp_ss.lib``
     - 14.3 MB
   * - ``mopti_ecmp/mopti_ecmp_ss.spef``
     - 34.0 MB
   * - ``mopti_ecmp/mopti_ecmp_tt.lib``
     - 14.2 MB
   * - ``mopti_ecmp/mopti_ecmp_tt.spef``
     - 34.0 MB
   * - ``ecmp_slice/ecmp_slice.budgets.csv``
     - 3.9 kB
   * - ``ecmp_slice/ecmp_slice.func.ff.sdc``
     - 2.9 kB
   * - ``ecmp_slice/ecmp_slice.func.sdc``
     - 544 B
   * - ``ecmp_slice/ecmp_slice.func.ss.sdc``
     - 2.9 kB
   * - ``ecmp_slice/ecmp_slice.func.tt.sdc``
     - 2.9 kB
   * - ``ecmp_slice/ecmp_slice.gds``
     - 22.4 MB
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
     - 1.5 MB
   * - ``ecmp_slice/ecmp_slice_ff.lib``
     - 1.8 MB
   * - ``ecmp_slice/ecmp_slice_ff.spef``
     - 25.5 MB
   * - ``ecmp_slice/ecmp_slice_ss.lib``
     - 1.8 MB
   * - ``ecmp_slice/ecmp_slice_ss.spef``
     - 25.5 MB
   * - ``ecmp_slice/ecmp_slice_tt.lib``
     - 1.8 MB
   * - ``ecmp_slice/ecmp_slice_tt.spef``
     - 25.5 MB
   * - ``flat_timing.txt``
     - 520 B
   * - ``flat_timing/summary.tsv``
     - 240 B
   * - ``flat_timing/interfaces.tsv``
     - 15.9 kB

Beside these, ``reports/`` and the folders under ``flat_timing/`` hold 75 logs and tables of the sessions behind them (20.0 MB). The whole folder takes 319 MB.

Not run
-------

TT is not timed flat, and the stand-alone constraints were read only by
OpenSTA and OpenROAD. The SRAMs' timing at SS and FF and the power and IR drop
of both levels rest on the SRAMs' typical view (integration notes, SRAM
views).
