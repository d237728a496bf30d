Base of release 1.3, development build
======================================

This build joins the base changes of release 1.3: spare cells at both levels,
the slice's clock root beside its ``clk`` pin, the top's trials and clock layers
on OpenROAD's commands with the router's own options in hooks, and the top's own
views on sign-off's parasitics. It is not a release run. It was made by ``make
-j2 signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on commit e6b85f9, in a
build folder copied from the release 1.2 build, so that make redid every stage
whose inputs had changed, from the slice's placement and the top's synthesis
onward. The project's checks then ran with ``make -k checks CHECK_STAGE=final``
on commit de74c38, whose layout scripts give the same layouts, and the flat
timing check again on commit 0c49c03 after its fix (below).

Both levels signed off::

    SIGNOFF PASS ecmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mopti_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice ran alone, and the top beside the ECO's runs, at eight threads each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1.3 base, this build
   * - setup at SS, slice and top
     - +54.1 and +252.7 ps
     - +59.1 and +240.3 ps
   * - hold at FF, slice and top
     - +1.6 and +0.6 ps
     - +2.2 and +0.5 ps
   * - placed cells without spares, slice and top
     - 12,282 and 26,865
     - 12,184 (-0.8%) and 27,041 (+0.7%)
   * - cell area without spares
     - 1,820.1 and 3,864.0 um2
     - 1,820.1 and 3,888.3 um2 (+0.6%)
   * - spares
     -
     - 28 groups, 392 cells, 36.33 um2 (2.00%) in the slice; 63 groups, 882
       cells, 81.75 um2 (2.10%) at the top; farthest cell 15.6 and 16.9 um
       from a spare of each kind
   * - the slice's six SRAMs, rest of the slice, the top's own cells (Liberty,
       full-traffic window)
     - 7.65, 10.66, 21.04 mW
     - 7.65, 10.71, 21.09 mW
   * - power with the allowance, slice and subsystem
     - 24.21 and 214.71 mW
     - 24.26 and 215.13 mW
   * - static drop, VDD (slice, top, sum)
     - 0.162%, 1.269%, 1.430%
     - 0.164%, 1.354%, 1.518%
   * - static drop, VSS
     - 0.188%, 1.226%, 1.413%
     - 0.186%, 1.205%, 1.391%
   * - hold cells, slice and top
     - 1,131 (89.2 um2) and 5,112 (503.2 um2)
     - 1,131 (89.8 um2) and 4,877 (491.4 um2)
   * - SLVT share, slice and top
     - 5.2% and 1.4%
     - 6.8% and 1.2%
   * - flat timing, least port margin
     - +2.3 ps of hold at FF
     - +1.7 ps of hold at FF (``scan_in[1]`` of ``u_slice7``, mode ``func``)

Every check of ``make checks`` passed, the floorplan and spare checks, scan
shift of all chains at both levels, four-state, the drop sum, hold cells, power
by class, SRAM pulses, power window, ECO 1's testbench cases, the ECO script's
bad edit lists and the layout command check among them, except flat timing at
first::

    shift ff u_slice7 reset skew: rst_n launched at 307.9 ps, captured at 312.3 ps (+4.4 ps),
        slice registers at nan ps, skew +nan ps over 1 inputs, plan 15.0 ps FAIL

The spare flops' clock pins are tied, and the timer gives them an infinite
arrival, which the slices' mean took in. The mean now leaves out arrivals that
are not finite, and the check passed (189 s): flat setup +50.9 ps at SS, flat
hold +3.1 ps at FF, every port of the eight slices within its budget and every
placement's skew within plan.

Not run on this build: the hand-off (``make handoff``) and with it the
comparison of the slice's views with flat timing, which the run records
``slice_clock_root`` and ``top_scripts_and_views`` made on their own builds.
