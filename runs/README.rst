Runs
====

One row per run that decided something. Figures are at SS with 5% derates and
the specification's uncertainty unless a column says otherwise. Clocks are
ideal before the clock tree. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, ``HASHES`` 1 to 3
     - slice
     - synthesis
     - -39.4 ps (before repair)
     - -195 ps
     -
     -
     -
     - 9,046 cells, 4,905 um2
     - slice_trial_synthesis
   * - first placement, density 0.6
     - slice
     - placement
     - +11.8 ps
     -
     -
     - 4.8% of the die over 100%
     -
     -
     - slice_first_placement
   * - first placement, density 0.4
     - slice
     - placement
     - +0.5 ps
     - 0
     - -13.5 ps (unrepaired)
     - 0
     -
     - 51% utilisation
     - slice_first_placement
   * - outline at 56%
     - slice
     - placement
     - -6.9 ps
     - -7.0 ps
     - -13.3 ps (unrepaired)
     - 0
     -
     - 56.1% utilisation
     - slice_outline
   * - clock tree and routing
     - slice
     - routed, extracted
     - +39.6 ps (sign-off +55.6 ps)
     - 0
     - +7.9 ps FF (sign-off +6.2 ps)
     - 0
     - 0
     - 57.7% utilisation, 1,890 um2 of cells
     - slice_clock_tree_and_route
   * - first placement, regions
     - top
     - placement
     - +124.5 ps
     - 0
     - +15.3 ps (ideal clocks)
     - 0
     -
     - 208.0 x 480.0 um
     - top_placement
   * - clock tree and routing
     - top
     - routed, extracted
     - +232.0 ps (sign-off +247.4 ps)
     - 0
     - +9.2 ps FF (sign-off +8.1 ps)
     - 0
     - 0
     - 4,237 um2 of cells, 9,788 hold buffers
     - top_clock_tree_and_route
   * - flat timing, SS and FF
     - both levels, flat
     - routed, extracted
     - +47.7 ps SS, +349.5 ps FF
     - 0
     - +22.2 ps SS, +0.3 ps FF
     -
     -
     - 391 slice ports at SS worse than their hold budget
     - flat_timing_first
   * - M5 straps at half pitch
     - slice
     - routed, extracted, sign-off
     - +51.5 ps
     - 0
     - +6.9 ps FF
     - 0
     - 0
     - IR drop 0.24% (was 0.59%)
     - slice_ir_drop
   * - whole sign-off, bench passing
     - slice
     - SIGNOFF PASS
     - +58.3 ps
     - 0
     - +4.0 ps
     - 0
     - 0
     - 57.8% utilisation, 18.5 mW, IR 0.239%
     - slice_signoff_pass
   * - whole sign-off, rebuilt on the final slice
     - top
     - SIGNOFF PASS
     - +239.2 ps
     - 0
     - +8.8 ps FF
     - 0
     - 0
     - 32,267 cells placed, 153.1 mW, IR 1.208%, sum with the slice 1.444%
     - top_signoff
   * - flat timing of the routed layouts
     - both levels, flat
     - routed, extracted
     - +57.4 ps SS, +324.4 ps FF
     - 0
     - +30.0 ps SS, +8.8 ps FF
     -
     -
     - 393 slice ports at SS and 1 at FF worse than their budget
     - flat_timing_routed
   * - budgets -110 ps and 400 ps, build 4
     - slice
     - SIGNOFF PASS
     - +43.6 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 14,039 cells, 58.2% routed, 18.6 mW
     - slice_budgets
   * - top on build 4, hold margin 15 ps
     - top
     - SIGNOFF PASS
     - +170.5 ps
     - 0
     - +10.9 ps FF
     - 0
     - 0
     - 37,207 cells placed, 154.0 mW, IR sum 1.316% and 1.371%
     - slice_budgets
   * - flat timing of build 4
     - both levels, flat
     - routed, extracted
     - +46.4 ps SS, +272.0 ps FF
     - 0
     - +30.9 ps SS, +4.2 ps FF
     -
     -
     - 57 slice ports at SS worse than their budget, by up to 6.5 ps
     - slice_budgets
   * - make signoff from a clean checkout
     - both levels
     - SIGNOFF PASS at both levels
     - as build 4
     - 0
     - as build 4
     - 0
     - 0
     - layouts identical to build 4; flat timing fails as listed
     - make_signoff_clean
   * - proof of mutant 109, update engine
     - top
     - RTL
     -
     -
     -
     -
     -
     - equal to the original at the engine's ports in 5 s; the whole top
       undecided after 11.5 minutes
     - mutant_proof
   * - stand-alone SDCs of the hand-off, fresh sessions
     - both levels
     - routed, extracted
     - as sign-off, within 0.001 ps
     -
     - as sign-off, within 0.001 ps
     -
     -
     - every mode at SS, TT and FF
     - handoff_sdc
   * - result and answer hold budgets by corner, five slice builds
     - both levels
     - signed off, flat timing
     - slice +46.9 ps, top +143.6 ps
     - 0
     - slice +5.6 ps, top +13.0 ps
     - 0
     - 0
     - flat timing passes at SS and FF, least hold margin 33.1 ps
     - result_budgets
   * - release 1.0: ``make signoff`` with the release bars and ``make handoff``
       on a clean checkout of dd41ce9
     - both levels
     - signed off, hand-off written
     - slice +46.9 ps, top +143.6 ps
     - 0
     - slice +5.6 ps, top +13.0 ps
     - 0
     - 0
     - every project check passes; 67.2 and 13.6 minutes
     - release_1_0
   * - hold padding of release 1.1, five builds from 29fb6d0 to c6f5f5d and
       the release build
     - both levels
     - routed, signed off
     - slice +51.1 ps, top +200.9 ps (release build)
     - 0
     - slice +1.7 ps, top +0.6 ps at FF (release build)
     - 0
     - 0
     - hold cells: slice 2,593 to 1,007, top 16,202 to 5,047
     - hold_padding
   * - release 1.1: ``make signoff`` with the release bars and ``make handoff``
       on a clean checkout of 23ab1f8, after two candidates
     - both levels
     - signed off, hand-off written
     - slice +51.1 ps, top +200.9 ps
     - 0
     - slice +1.7 ps, top +0.6 ps at FF
     - 0
     - 0
     - every project check passes; 75.4 and 14.9 minutes
     - release_1_1
   * - slice timing views on sign-off's parasitics, release 1.1 layouts
     - both levels, flat and with views
     - routed, extracted
     - flat less views within 0.1 ps
     -
     - flat less views within 0.1 ps (was -13.0 ps SS, -5.5 ps FF)
     -
     -
     - views only; the top's slack check passes with them
     - slice_views
   * - station-to-slice skew of every placement, ``make check-flat-timing``
       on the layouts of release 1.1
     - both levels, flat
     - routed, sign-off's parasitics
     - unchanged
     -
     - unchanged
     -
     -
     - worst skew 21.5 ps at FF and 38.8 ps at SS (header data, plan 25 ps and
       43 ps)
     - header_skew
   * - scan wires to the slices planned at the top's placement, the top
       rebuilt from the release power grid
     - top
     - routed, sign-off's parasitics, slack and electrical checks, flat timing
     - +216.3 ps
     - 0
     - +0.3 ps at FF
     - 0
     - 0
     - cells 3,897.1 um2, with 240 repeaters on the 64 scan wires in place of
       674 buffers, the longest wire 448.2 ps at SS
     - scan_wires
   * - release 1.1 on the full-traffic window of the workload
     - both levels
     - routed, power and IR drop only
     -
     -
     -
     -
     -
     - 27.62 mW a slice, 242.1 mW in all; the top's drop fails at 1.628% VDD
       and 1.696% VSS
     - power_baseline_1_1
   * - SRAM clocks gated, four slice layouts
     - slice
     - routed, extracted
     - +54.1 ps (last)
     - 0
     - +1.6 ps at FF (last; -1.5 ps on the first)
     - 0
     - 0
     - SRAMs 7.65 mW by Liberty against 16.99 mW, 1,131 hold cells
     - sram_clock_gating
   * - one more M7 strap pair over the middle of each slice column, the top
       rebuilt from its power grid on the release 1.2 layouts
     - top
     - routed, sign-off's power, IR drop, slack and routing checks
     - +252.7 ps
     - 0
     - +0.6 ps at FF
     - 0
     - 0 (router only)
     - static drop 1.269% VDD and 1.226% VSS (was 1.430% and 1.489%) at
       214.7 mW, now worst at the top's cells on the die's edges
     - top_ir_drop
   * - release 1.2, clean checkout of the release commit, ``make signoff``
       with the release bars and ``make handoff``
     - both levels
     - GDS, signed off
     - slice +54.1 ps, top +252.7 ps
     - 0
     - slice +1.6 ps, top +0.6 ps at FF
     - 0
     - 0
     - every project check passes; 24.21 and 214.71 mW on the full-traffic
       window, top's drop 1.269% and 1.226%; 72.9 and 12.3 minutes
     - release_1_2
   * - ECO 1 recipe on hand-made edit lists, the release 1.2 slice and a
       slice with spare cells
     - slice
     - routed, sign-off's frozen, routing and timing checks
     - +54.1 ps; +58.6 ps with spares
     - 0
     - +1.6 ps at FF; +1.7 ps with spares
     - 0
     - 0 (router only)
     - 0 cells added, removed or moved, 4 and 5 nets rerouted, M5 and M6
       unchanged
     - eco1_attempts
   * - slice clock root beside the ``clk`` pin, slice from its clock tree
       and top from synthesis rebuilt on the release 1.2 build, ``make
       handoff``
     - both levels
     - GDS; sign-off's timing, clocks and electrical checks
     - slice +80.6 ps, top +183.5 ps
     - 0
     - slice +2.1 ps, top +0.5 ps at FF
     -
     -
     - views against flat timing within 0.1 ps on every port class at SS
       and FF (up to 2.8 ps and 2.0 ps in release 1.2)
     - slice_clock_root
   * - the top's trials and clock layers on OpenROAD's commands, rebuilt from
       its floorplan on the release 1.2 slice, and its own views on
       sign-off's parasitics
     - top
     - routed, sign-off's timing, clocks and electrical checks, hand-off
     - +232.6 ps
     - 0
     - +0.47 ps at FF
     - 0
     - 0 (router only)
     - 5,575 hold cells (was 5,112); the top's views within 0.8 ps of the
       routed top on its data ports, where the release's were 23 to 57 ps off
     - top_scripts_and_views
   * - spare cells, 28 groups in the slice and 63 at the top, each cell in a
       free place after legalization
     - both levels
     - routed, sign-off's placement, routing, timing and structure checks
       (equivalence in the slice)
     - slice +58.6 ps, top +257.0 ps
     - 0
     - slice +1.7 ps, top +0.4 ps at FF
     - 0
     - 0
     - spares 1.99% and 2.11% of the other cell area; other cells +1.36% and
       +0.67%, their area +0.45% and +0.17% against release 1.2
     - spare_cells
   * - the router's own options, commands and answers moved from the layout
       scripts to hooks, both levels rebuilt against a build of the same
       scripts without hooks
     - both levels
     - routed, ECO, views; sign-off's timing checks at the top
     - top +112.4 ps
     - 0
     - top +0.52 ps at FF (-3.6 ps in the ECO's own session)
     - 0
     - 0 (router only)
     - every DEF of both levels identical byte for byte to the build without
       hooks; 6,988 ECO delay cells at the top
     - layout_hooks
   * - base of release 1.3 (spares, slice clock root, layout hooks, top's
       views), development build of e6b85f9 with ``make signoff`` and ``make
       checks``
     - both levels
     - GDS, SIGNOFF PASS at both levels
     - slice +59.1 ps, top +240.3 ps
     - 0
     - slice +2.2 ps, top +0.5 ps at FF
     - 0
     - 0
     - other cells 12,184 and 27,041, spares 2.00% and 2.10% of the other cell
       area; drop sums 1.518% VDD and 1.391% VSS
     - base_1_3_dev
   * - ECO 1's own edit lists on that base, five attempts
     - slice
     - routed, sign-off's slice ECO configuration
     - -296.8 ps at best
     - -68.3 ns
     - +1.0 ps at FF
     - 0
     - 0
     - 46 spares; frozen 13 of 13 with 21 nets routed again up to M6
     - eco1_attempts
   * - ECO 1's attempt 8 on the walker-reserve base: the decision beside the
       latest select, no select gated, ``make signoff-slice-eco1``
     - slice
     - routed, sign-off's slice ECO configuration
     - +62.3 ps (the ECO's path)
     - 0
     - +2.2 ps at FF; +57.5 ps on the ECO's paths
     - 0
     - 0
     - 44 spares; frozen 13 of 13 with 14 nets routed again up to M6; every
       check passes but equivalence, which leaves one CRC register undecided
     - eco1_attempts
   * - release run of candidate commit 8a7acba from a clean clone, ``make
       signoff`` with the release bars, ``make handoff`` and ``make
       handoff-eco1``
     - both levels, base and ECO 1
     - GDS, hand-offs; SIGNOFF PASS for the base slice, FAIL for the others
     - slice +78.9 ps, top +262.1 ps; ECO slice +62.3 ps
     - 0
     - slice +2.5 ps, top +0.29 ps at FF
     - 0
     - 0
     - the top 7.9% over release 1.2 in placed cells (7,023 hold cells), flat
       timing short by up to 1.9 ps on six scan inputs; views within 0.1 ps
       of flat; 115 and 18 minutes
     - candidate_1_3
   * - the top's hold ECO with port buffers made delay cells, three trials on
       the candidate's routed top
     - top
     - routed, ``signoff run --only`` slack, electrical, routing and power
     - +266.8 ps (+177.6 ps with the valid inputs' buffers made delay cells)
     - 0
     - +0.48 ps at FF
     - 0
     - 0
     - 2,423 cells added in place of 7,014, 4,744 port buffers made delay
       cells; delay cells 636.9 um2; power 212.51 mW
     - port_buffer_padding
   * - ECO 1's synthesis built like the base's, ``signoff run
       signoff/ecmp_slice_eco1.toml``
     - slice
     - routed, sign-off's slice ECO configuration
     - +62.3 ps (the ECO's path)
     - 0
     - +2.2 ps at FF
     - 0
     - 0
     - equivalence 6 of 6 items; every check passes but the record of the
       changed RTL's synthesis (8,922 cells against 9,337 recorded)
     - eco1_attempts
   * - release runs of 37fdf18, clean checkouts on two machines, ``make
       signoff`` with the release bars, ``make handoff`` and ``make
       handoff-eco1``
     - both levels, base and ECO 1
     - GDS, hand-offs, SIGNOFF PASS for all four configurations
     - slice +78.9 ps, top +266.8 ps; ECO slice +62.3 ps (the ECO's path)
     - 0
     - slice +2.5 ps, top +0.48 ps at FF; ECO slice +2.2 ps
     - 0
     - 0
     - two project checks fail: the top's delay cells 636.9 um2 against
       609 um2, and flat timing on six scan inputs in mode ``func`` by up to
       1.8 ps; 86 and 83 minutes
     - release_1_3
   * - the slice's scan inputs at -75 ps of minimum delay in mode ``func``,
       a trial on 37fdf18
     - both levels
     - GDS, ``make signoff-top`` without the release bars
     - slice +74.1 ps, top +256.1 ps
     - 0
     - slice +2.6 ps, top -0.9 ps at FF
     - 0
     - 0
     - flat timing passes; the top's hold cells 9,488 (760.5 um2) and its
       sign-off fails hold and its cell area record; not kept
     - scan_budget_func
   * - ECO 1's worst path in OpenSTA and in the router's timer, on the release
       build of 37fdf18
     - slice, ECO 1
     - routed, sign-off's netlist and parasitics
     - +62.3 ps (OpenSTA), +0.5 ps (router's timer)
     - 0
     - +57.5 ps and +50.7 ps at FF
     -
     -
     - the router's timer adds 37.8 ps and 18.6 ps where the inputs of the
       detect's NAND4xp25 and NOR4xp25 switch together
     - eco1_path_timers
   * - release 1.3, clean checkout of 8452896, ``make signoff`` with the
       release bars, ``make handoff`` and ``make handoff-eco1``
     - both levels, base and ECO 1
     - GDS, hand-offs, SIGNOFF PASS for all four configurations
     - slice +78.9 ps, top +266.8 ps; ECO slice +62.3 ps (the ECO's path)
     - 0
     - slice +2.5 ps, top +0.48 ps at FF; ECO slice +2.2 ps
     - 0
     - 0
     - one project check fails: the top's delay cells 637.4 um2 against
       609 um2; flat timing passes, least port margin 10.5 ps; 92 minutes
     - release_1_3
   * - core reset at the end of a write: the repaired RTL, the top laid out
       again with a second hold round, then a clean checkout of ec0348c,
       ``make signoff`` with the release bars and both hand-offs
     - top, base and ECO 1
     - GDS, hand-offs, SIGNOFF PASS for all four configurations
     - slice +78.9 ps, top +244.7 ps; ECO slice +62.3 ps (the ECO's path)
     - 0
     - slice +2.5 ps, top +1.09 ps at FF; ECO slice +2.2 ps
     - 0
     - 0
     - one project check fails: the top's hold cells, 9,483 cells and
       760.0 um2 against 8,065 and 609 um2; flat timing passes, least port
       margin 13.2 ps; 46 minutes
     - core_reset_write
   * - the top's header padding by fewest cells on the layout of ec0348c,
       then a clean checkout of 80ac4b1, ``make signoff`` with the release
       bars and both hand-offs
     - top, base and ECO 1
     - GDS, hand-offs, SIGNOFF PASS for all four configurations
     - slice +78.9 ps, top +244.6 ps; ECO slice +62.3 ps (the ECO's path)
     - 0
     - slice +2.5 ps, top +1.11 ps at FF; ECO slice +2.2 ps
     - 0
     - 0
     - every project check passes: the top's hold cells 5,516 cells and
       530.1 um2 against 8,065 and 609 um2; flat timing passes, least port
       margin 13.4 ps; 41 minutes
     - top_hold_cells
