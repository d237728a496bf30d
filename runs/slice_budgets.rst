Slice budgets that hold at SS
=============================

Flat timing of the routed layouts (run record ``flat_timing_routed``) found the
slices' result and answer outputs up to 43.2 ps short of the hold slack that
their budgets predict at SS, and ``wr_ack`` 6.2 ps short of setup, because the
top clocks the stations and the update engine later against the slices at SS
than at FF, and because the answers' partner sits in the spine. Both levels
were rebuilt four times on changed budgets and flow settings. Each build runs
from synthesis to GDS in a few minutes, so each was judged by sign-off and by
flat timing.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Slice, flow at SS / FF hold
     - Result
   * - before (commit 67f9452)
     - min output delay -60 ps, answers 320 ps
     - +58.3 ps / +4.0 ps (sign-off)
     - both levels signed off; flat: 393 ports at SS and 1 at FF worse than
       their budget
   * - 1 (commit 2846471)
     - -110 ps, answers 400 ps
     - +15.0 ps / +8.0 ps
     - slice sign-off fails electrical: 11 ``scan_en`` loads at 0.331 ns
       against 0.32 ns at SS
   * - 2 (commit a40da85)
     - slews mended with ``scan_en`` free before the last hold round
     - +15.4 ps / +3.8 ps
     - slice SIGNOFF PASS; flat: 38 ports of ``u_slice6`` and ``u_slice7``
       up to 5.5 ps worse than budget at SS, and the flat hold at FF -0.47 ps
       on the header inputs of ``u_header_station0``
   * - 3 (not committed)
     - -130 ps
     - -75.1 ps / +9.5 ps
     - dropped: the padding for -130 ps at FF put about 540 ps of hold cells
       at SS on ``wr_ack``, whose last cell, an ``HB1xp67``, also drives the
       10 fF port load
   * - 4 (commit 82b11a5)
     - -110 ps, and the top's hold repair leaves 15 ps
     - +15.4 ps / +3.8 ps
     - both levels signed off; flat: no violation, 57 ports worse than budget
       at SS by up to 6.5 ps, none at FF

The flat hold miss of build 2 was not inside a slice. Flat timing takes the
top's port budgets from the mean clock arrival over every register of the flat
netlist, slices included, and picks a slice register as the reference, which
moved the header inputs' hold at FF by about 9 ps against the top alone. The
top's hold repair now leaves 15 ps in place of 10.

Sign-off of the slice on build 4, ``-j 8 --record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: ... synth_cells=9040 cell_area_um2=1935.7 power_mw=18.597
            setup_slack_ns=0.043594 hold_slack_ns=0.005209 ...
   SIGNOFF PASS ecmp_slice: 28 passed

Sign-off of the top rebuilt on it, ``-j 8 --record``, 44.4 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... synth_cells=12718 cell_area_um2=4557.8 power_mw=153.98
            setup_slack_ns=0.17052 hold_slack_ns=0.010933 ...
   SIGNOFF PASS mopti_ecmp: 29 passed

The 15 ps hold margin cost the top 4,940 more cells than the first signed-off
build (37,207 placed against 32,267), of which 4,947 are hold buffers (14,594
against 9,647 in the netlists), and 292 um2 of cell area. ``make check-ir`` on the two runs:

.. code-block:: text

   VDD: slice 0.217% (1.52 mV) + top 1.098% (7.69 mV) = 1.316% (9.21 mV, at most 2%) pass
   VSS: slice 0.240% (1.68 mV) + top 1.130% (7.91 mV) = 1.371% (9.59 mV, at most 2%) pass

Flat timing on build 4 (``make check-flat-timing``):

.. code-block:: text

   ss flat: wns 46.4 ps, tns 0.0 ps, hold 30.87 ps pass
   ss u_slice6: 731 ports, flat less predicted: setup +238.6 ps (hdr_data[371]),
      hold -6.5 ps (res_data[15]), 28 worse than the budget FAIL
   ss u_slice7: 731 ports, flat less predicted: setup +206.6 ps (wr_ack),
      hold -5.4 ps (res_data[15]), 29 worse than the budget FAIL
   ff flat: wns 272.0 ps, tns 0.0 ps, hold 4.20 ps pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Build 4
   * - slice setup / hold at sign-off
     - +58.3 ps / +4.0 ps
     - +43.6 ps / +5.2 ps
   * - slice cells placed, utilisation after routing
     - 57.8%
     - 14,039 cells, 58.2%
   * - slice power
     - 18.5 mW
     - 18.6 mW
   * - top setup / hold at sign-off
     - +239.2 ps / +8.8 ps
     - +170.5 ps / +10.9 ps
   * - top cells placed, power
     - 32,267, 153.1 mW
     - 37,207, 154.0 mW
   * - IR sum, VDD / VSS
     - 1.444% / 1.364%
     - 1.316% / 1.371%
   * - flat WNS / hold, SS
     - +57.4 ps / +30.0 ps
     - +46.4 ps / +30.9 ps
   * - flat WNS / hold, FF
     - +324.4 ps / +8.8 ps
     - +272.0 ps / +4.2 ps
   * - ports worse than their budget, SS / FF
     - 393 / 1
     - 57 / 0
   * - worst port against its budget
     - hold -43.2 ps, setup -6.2 ps
     - hold -6.5 ps

What stays open is the hold of the result outputs of ``u_slice6`` and
``u_slice7`` at SS, by up to 6.5 ps against their budget, with at least
118.2 ps of flat hold slack. More negative budgets cost the answers their setup
(build 3). In the path reports of the first routed top the result station of
``u_slice6`` was clocked 85 ps after the slice's output register at SS (late
against early, 25.7 ps of it given back as common-path pessimism), so the
remaining gap lies in the top's tree at SS. Those reports were not repeated on
build 4.
