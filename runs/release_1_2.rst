Release 1.2
===========

Release 1.2 is commit 04ca25f. It was cloned into a folder beside the locked
limits, with an empty build folder, and built and signed off there with two
commands::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=8

The first runs both levels from RTL to GDS, ``signoff run --release`` on each
level (so nothing may be open) and every project check on the routed layouts,
the hold-cell, power by class, SRAM clock pulse and power window checks among
them. It exited 0 after 72.9 minutes. ``make handoff`` then took 12.3
minutes. Power is counted on the workload's full-traffic window, 20,523.5 to
22,610.5 ns.

The slice's routed DEF is identical to that of the build in which the change
was made (run record ``sram_clock_gating``, attempt 4) and to that of the
candidate below. The top was laid out again from its power grid on, with the
centre straps, so its layout is not the candidate's.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - What followed
   * - bf40d42
     - both levels SIGNOFF PASS, every project check passed (75 minutes), and
       ``make handoff`` passed (15 minutes, stand-alone constraints within
       0.001 ps). The top's drop was 1.430% on ``VDD`` and 1.489% on ``VSS``,
       0.011% inside its limit
     - a pair of M7 straps over the middle of each slice column (run record
       ``top_ir_drop``), which took the drop to 1.269% and 1.226%

Verdicts
--------

::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan slice: PASS
    floorplan top: PASS
    vt mix: PASS
    scan shift of ecmp_slice: PASS in 41 s
    scan shift of mopti_ecmp: PASS in 183 s
    four-state: PASS in 2 s
    four-state: PASS in 8 s
    ir sum: PASS
    flat timing: PASS in 134 s
    hold_cells: PASS
    power classes: PASS
    macro pulses: PASS
    power window: PASS in 28 s
    ecmp_slice: sign-off exit 0
    mopti_ecmp: sign-off exit 0

The lock, goals and record checks passed at both levels. The checks that had
nothing to judge are those of release 1.1. The scan shift check now also
counts the clock edges at every SRAM's clock pin while shifting: 446 in 446
shift cycles on each of the slice's six, 839 in 839 on each of the top's 48.
The four-state run on the RTL checked every capture of read data against the
macro read at the edge before (case ``core``: 9,192 descriptor, 9,152 member
and 9,104 next-hop captures from the eight slices, none stale).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_slice``
     - ``mopti_ecmp``
   * - setup slack, ``func``, SS / TT / FF
     - +54.1 / +318.3 / +393.8 ps
     - +252.7 / +349.8 / +390.4 ps
   * - hold slack, ``func``, SS / TT / FF
     - +19.5 / +9.7 / +1.6 ps
     - +26.6 / +10.9 / +0.6 ps
   * - setup slack, ``shift``, SS
     - +4,681.4 ps
     - +352.4 ps
   * - hold slack, ``shift``, FF
     - +1.6 ps
     - +0.6 ps
   * - cells at synthesis, placed
     - 8,894, 12,282
     - 12,715, 26,865
   * - cell area
     - 1,820.1 um2
     - 3,864.0 um2
   * - die area
     - 9,874.3 um2
     - 99,843.8 um2
   * - power on the full-traffic window, with the SRAM allowance
     - 24.21 mW
     - 214.71 mW
   * - the same without the allowance
     - 18.31 mW
     - 167.51 mW
   * - static IR drop, VDD / VSS
     - 0.162% / 0.188%
     - 1.269% / 1.226%
   * - DRC
     - 0
     - 0
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 95%
   * - SLVT share (``make check-vt``)
     - 5.2%
     - 1.4%
   * - hold cells (``make check-hold-cells``)
     - 1,131, 89.2 um2
     - 5,112, 503.2 um2

Power by class, from ``make check-power`` in the same run::

    ecmp_slice power: sum 18.3081 + allowance 5.9000 = 24.2081 mW, power_mw 24.2081 mW (within 0.01 mW) pass
    mopti_ecmp power: sum 21.0439 + allowance 0.0000 + slices 193.6651 = 214.7090 mW, power_mw 214.7090 mW (within 0.01 mW) pass
    subsystem: mopti_ecmp with 8 x ecmp_slice
      macros          61.2065 mW  (top 0.0000 + slices 61.2065)
      clock gates      0.5932 mW  (top 0.0149 + slices 0.5783)
      clock tree      15.7683 mW  (top 4.9690 + slices 10.7993)
      registers       34.4070 mW  (top 11.6204 + slices 22.7867)
      other logic     55.5339 mW  (top 4.4396 + slices 51.0943)
      allowance       47.2000 mW  (top 0.0000 + slices 47.2000)
      total          214.7090 mW  (power_mw of build/signoff/mopti_ecmp)

Each SRAM with its allowance, against the specification's estimate::

    u_descriptor_bank0.u_macro   fakeram7_256x32      1.3347     0.0101    0.1289    1.4737     0.0300    1.5037  (estimate 1.5) pass
    u_descriptor_bank1.u_macro   fakeram7_256x32      1.3683     0.0007    0.1289    1.4978     0.0300    1.5278  (estimate 1.5) pass
    u_member_bank0.u_macro       fakeram_256x64       1.3321     0.0022    0.1289    1.4632     1.4600    2.9232  (estimate 2.5) pass
    u_member_bank1.u_macro       fakeram_256x64       0.9113     0.0015    0.1289    1.0417     1.4600    2.5017  (estimate 2.5) pass
    u_next_hop_bank0.u_macro     fakeram_256x64       0.9552     0.0011    0.1289    1.0852     1.4600    2.5452  (estimate 2.5) pass
    u_next_hop_bank1.u_macro     fakeram_256x64       0.9378     0.0225    0.1289    1.0892     1.4600    2.5492  (estimate 2.5) pass

SRAM clock pulses on the window, from ``make check-pulses``::

    window 20523.5 to 22610.5 ns at 1 ns: 2087.0 cycles, 2087.0 pulses on clk pass
    u_descriptor_bank0.u_macro: 1030.5 clock pulses, 1030.0 cycles with ce_in high (duty 0.493531) pass
    u_descriptor_bank1.u_macro: 1056.5 clock pulses, 1057.0 cycles with ce_in high (duty 0.506469) pass
    u_member_bank0.u_macro: 1028.5 clock pulses, 1029.0 cycles with ce_in high (duty 0.493052) pass
    u_member_bank1.u_macro: 702.5 clock pulses, 702.0 cycles with ce_in high (duty 0.336368) pass
    u_next_hop_bank0.u_macro: 736.5 clock pulses, 736.0 cycles with ce_in high (duty 0.352659) pass
    u_next_hop_bank1.u_macro: 723.0 clock pulses, 723.0 cycles with ce_in high (duty 0.34643) pass

Over the whole workload run, with the window taken out of copies of the two
configurations and ``--only power`` on the same layouts, the slice reads
8.86 mW with the allowance (2.96 mW without) and the subsystem 75.88 mW (28.68 mW without), against 18.48 mW and
152.74 mW in release 1.1.

Hold cells, by ``make check-hold-cells`` in the same run::

    ecmp_slice header input: 806 cells, 62.01 um2
    ecmp_slice other input: 91 cells, 7.87 um2
    ecmp_slice output: 143 cells, 12.77 um2
    ecmp_slice scan link: 4 cells, 0.23 um2
    ecmp_slice internal macro: 86 cells, 6.21 um2
    ecmp_slice internal: 1 cells, 0.06 um2
    ecmp_slice total: 1131 cells (1056 delay cells, 75 repair buffers), 89.16 um2 of 1820.11 um2 of cells (4.9%)
    mopti_ecmp header input: 5086 cells, 500.74 um2
    mopti_ecmp other input: 9 cells, 0.77 um2
    mopti_ecmp internal: 17 cells, 1.66 um2
    mopti_ecmp total: 5112 cells (5111 delay cells, 1 repair buffers), 503.17 um2 of 3864.02 um2 of cells (13.0%)

``make check-ir`` sums the two levels: VDD 0.162% + 1.269% = 1.430% and VSS
0.188% + 1.226% = 1.413%, against 2%.

Flat timing, in mode ``func``: the flat design has +54.0 ps of setup and
+24.4 ps of hold slack at SS, and +365.1 ps and +2.0 ps at FF. The least
margin of flat slack over a slice's own prediction, over all eight slices, is
+60.3 ps of setup at SS (``wr_ack`` of ``u_slice3``) and +2.3 ps of hold at FF
(``scan_in[1]`` of ``u_slice7``, whose wire now has one planned repeater). The
station-to-slice skew of every placement lies within the plan, the worst being
13.8 ps of 25 ps (header data, FF) and 23.3 ps of 43 ps (SS), both on
``u_slice1``, and 6.7 ps of 15 ps on the valid and grant inputs at FF.

Worst paths
-----------

From sign-off's ``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` of each
level, the worst path of each corner, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Start, end
     - Slack
     - Arrival, required
   * - slice, SS, setup
     - ``size2_s7[2]`` to ``scaled2_s8[6]``
     - +54.1 ps
     - 1,096.4 ps, 1,150.5 ps
   * - slice, TT, setup
     - ``size2_s7[2]`` to ``scaled2_s8[8]``
     - +318.3 ps
     - 785.2 ps, 1,103.5 ps
   * - slice, FF, setup
     - ``u_write_control.applied``, port ``wr_applied``
     - +393.8 ps
     - 305.6 ps, 699.4 ps
   * - slice, SS / TT / FF, hold
     - port ``hdr_data[295]`` to ``header_s2[295]``
     - +19.5 / +9.7 / +1.6 ps
     - at FF 143.0 ps, 141.4 ps
   * - top, SS, setup
     - ``u_slice3`` (``wr_ack``) to ``u_update_engine.answered[3]``
     - +252.7 ps
     - 1,191.7 ps, 1,444.4 ps
   * - top, TT, setup
     - port ``hdr5_valid`` to the header station's clock gate
     - +349.8 ps
     - 846.8 ps, 1,196.6 ps
   * - top, FF, setup
     - ``u_result_station2.res_data[22]``, port ``res2_data[22]``
     - +390.4 ps
     - 399.6 ps, 790.0 ps
   * - top, SS, hold
     - ``u_header_station0.station_valid`` to ``station_data[8]``, scan input
     - +26.6 ps
     - 506.8 ps, 480.1 ps
   * - top, TT, hold
     - port ``hdr4_data[383]`` to ``u_header_station4.station_data[383]``
     - +10.9 ps
     - 404.6 ps, 393.8 ps
   * - top, FF, hold
     - port ``hdr2_data[31]`` to ``u_header_station2.station_data[31]``
     - +0.6 ps
     - 336.5 ps, 336.0 ps

The SRAM clock gates' enables, from a timing session on sign-off's
``layout/final.odb`` and parasitics of the slice with its ``func`` constraints
(report_checks to the gates' ``ENA`` pins). Setup at SS, the least of the six::

    Startpoint: grant$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_descriptor_bank1.u_clock_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
      30.5  220.8 ^ clkbuf_leaf_6_clk/Y (BUFx12_ASAP7_75t_L)
       0.8  221.6 ^ grant$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      ...
       1.3  782.8 ^ u_descriptor_bank1.u_clock_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)
            782.8   data arrival time
       2.0 1175.5 ^ u_descriptor_bank1.u_clock_gate.u_cell/CLK (ICGx8DC_ASAP7_75t_SL)
     -30.0 1145.5   clock uncertainty
      10.6 1156.1   clock reconvergence pessimism
     -70.2 1085.9   library setup time
            303.0   slack (MET)

Hold at FF, the least of the six::

    Startpoint: hit_s5$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_member_bank1.u_clock_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
       0.3  111.3 ^ hit_s5$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      29.7  141.0 ^ hit_s5$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       9.7  150.7 v _11009_/Y (INVx1_ASAP7_75t_R)
      24.3  175.0 v _11378_/Y (AO32x2_ASAP7_75t_R)
       2.0  177.0 v u_member_bank1.u_clock_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)
            177.0   data arrival time
      12.9  125.1 ^ u_member_bank1.u_clock_gate.u_cell/CLK (ICGx8DC_ASAP7_75t_SL)
      10.0  135.1   clock uncertainty
      -9.2  126.0   clock reconvergence pessimism
     -17.1  108.9   library hold time
             68.2   slack (MET)

Hand-off
--------

``make handoff`` wrote ``build/handoff`` with the files of release 1.1 (run
record ``release_1_1`` lists them), 297 MB in all. Its own check held a fresh
timing session on each level's hand-off netlist, SPEF and stand-alone
constraints to sign-off's setup and hold slack in both modes at SS, TT and FF:
the largest difference of the 24 was 0.001 ps (``ecmp_slice hand-off timing:
PASS``, ``mopti_ecmp hand-off timing: PASS``). Its flat report::

    func ss flat: wns 54.0 ps, tns 0.0 ps, hold 24.4 ps; top with the slice's views: wns 252.5 ps, hold 26.6 ps
    func ff flat: wns 390.4 ps, tns 0.0 ps, hold 0.5 ps; top with the slice's views: wns 390.4 ps, hold 0.5 ps
    shift ss flat: wns 345.5 ps, tns 0.0 ps, hold 24.4 ps; top with the slice's views: wns 345.5 ps, hold 26.6 ps
    shift ff flat: wns 684.0 ps, tns 0.0 ps, hold 0.5 ps; top with the slice's views: wns 684.0 ps, hold 0.5 ps

In it the top with the slice's views differs from flat by a uniform 2.0 to
3.1 ps on every slice port, and the scan inputs of ``u_slice3`` and
``u_slice7`` in mode ``func`` at FF lie 0.9 and 1.9 ps under the slice's
prediction (Flat timing of Mopti-ECMP).

Not run
-------

TT is not timed flat, and the stand-alone constraints were read only by
OpenSTA and OpenROAD. The SRAMs' timing at SS and FF and the power and IR drop
of both levels rest on the SRAMs' typical view (integration notes, SRAM
views). The SRAM gates' enable excerpts come from a session outside the
release run, on the slice layout that the release run rebuilt byte for byte.
