Release 1.3
===========

Commit 8452896 was cloned into an empty folder with an empty build folder and
run as a release, with three commands::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=6
    make handoff-eco1 SIGNOFF_JOBS=6

``make signoff`` built both levels and ECO 1 from RTL, ran ``signoff run
--release`` on the four configurations and every project check, and exited 2
after 92 minutes: all four sign-off runs passed with the release bars, and one
project check failed, on the target of 1.3 that stays open (the top's
delay-cell area). ``make handoff`` (14 minutes) and ``make
handoff-eco1`` (12 minutes) exited 0. signoff/pending is empty at
this commit.

Commit 8452896 differs from 37fdf18, the commit of the first release runs
(below), in the top's hold ECO, which now pads the slices' scan inputs in mode
``func`` (Mopti-ECMP plan, Hold padding), in reports and in documents. The
slice and ECO 1 are the same byte for byte, and so is the top up to its routed
stage.

Verdicts
--------

::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mopti_ecmp_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Project checks, base and ECO 1 (``make checks``, ``make checks-eco1``)::

    floorplan slice: PASS                      floorplan top: PASS
    vt mix: PASS                               ir sum: PASS
    scan shift of ecmp_slice: PASS in 97 s     scan shift of mopti_ecmp: PASS in 325 s
    four-state: PASS                           power classes: PASS
    macro pulses: PASS                         power window: PASS in 92 s
    flat timing: PASS in 127 s
    layout commands: 37 files, 6890 commands, 0 not OpenROAD's PASS
    ECO 1 cases: PASS, 37 cases, 26 of them expected to fail on the base RTL, 0 wrong, in 55 s
    mopti_ecmp area: 637.36 um2 (at most 609 um2) FAIL            (hold cells)

With ECO 1's slice the same checks pass and fail, flat timing in 148 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Base
     - ECO 1
   * - setup at SS, slice and top
     - +54.1 and +252.7 ps
     - +78.9 and +266.8 ps
     - +62.3 (the ECO's path) and +266.8 ps
   * - hold at FF, slice and top
     - +1.6 and +0.6 ps
     - +2.5 and +0.48 ps
     - +2.2 and +0.48 ps
   * - ECO 1's paths through the spares (``make eco1-paths``)
     -
     -
     - setup +62.3 ps at SS, hold +57.5 ps at FF
   * - placed cells without spares, slice and top
     - 12,282 and 26,865
     - 12,322 (+0.3%) and 24,407 (-9.1%)
     - 12,366 with the 44 spares in use as logic, and 24,407
   * - cell area without spares
     - 1,820.1 and 3,864.0 um2
     - 1,826.5 (+0.4%) and 3,669.1 um2 (-5.0%)
     - 1,830.0 and 3,669.1 um2
   * - spares
     -
     - 28 groups, 392 cells, 1.99% in the slice; 63 groups, 882 cells,
       2.23% at the top; every cell within 15.5 and 16.7 um of a spare of
       each kind
     - 44 in use, 348 free (1.79%)
   * - hold cells, slice and top (``make check-hold-cells``)
     - 1,131 (89.2 um2) and 5,112 (503.2 um2)
     - 1,156 (90.4 um2) and 7,184 (637.4 um2, over the 609 um2 target)
     - the same
   * - the slice's SRAMs, rest of the slice, the top's own cells
     - 7.65, 10.66, 21.04 mW
     - 7.65, 10.53, 19.87 mW
     - 7.71, 10.53, 19.88 mW
   * - power with the allowance, slice and subsystem
     - 24.21 and 214.71 mW
     - 24.08 and 212.51 mW
     - 24.17 and 213.26 mW
   * - static drop, VDD (slice + top = sum)
     - 0.162 + 1.269 = 1.430%
     - 0.204 + 1.235 = 1.439%
     - 0.203 + 1.238 = 1.441%
   * - static drop, VSS
     - 0.188 + 1.226 = 1.413%
     - 0.209 + 1.361 = 1.570%
     - 0.209 + 1.355 = 1.565%
   * - SLVT share, slice and top (``make check-vt``)
     - 5.2% and 1.4%
     - 8.2% and 1.6%
     - the same
   * - flat timing (``make check-flat-timing``)
     - every port within its budget, least margin 2.3 ps
     - every port within its budget in both modes at SS and FF, least margin
       10.5 ps of hold at FF (``scan_in[2]`` of ``u_slice7``, mode ``func``);
       flat WNS +78.6 ps at SS, hold +2.0 ps at FF
     - the same, least margin 10.7 ps; flat WNS +0.5 ps at SS in the router's
       timer (run record ``eco1_path_timers``)
   * - ECO 1's frozen figures
     -
     -
     - cells added, removed, resized and moved 0 at both levels; 106 nets
       rerouted in the slice, 0 at the top
   * - hand-off constraints against sign-off
     - 0.001 ps
     - 0.001 ps
     - 0.001 ps
   * - the top with the slice's views against flat timing
     - a uniform 2.0 to 2.8 ps
     - within 0.1 ps, setup and hold, every port class, SS and FF, both
       modes; every slice port within its budget in the hand-off's flat
       report too
     - the same
   * - latency, throughput
     - 12 cycles, 8 lookups a cycle
     - 12, 8
     - 12, 8

``make eco1-paths`` on that build gave the ECO's figures above (the same
paths as on 37fdf18), and ``make picture`` drew the README's picture. CI
(``.ci/run`` with an empty HOME and an empty build folder, on a clean clone of
8452896) passed every step in 656 s.

Open target
-----------

- hold cells at the top: 7,184 cells within 8,065, but 637.4 um2 against
  609 um2. Release candidate 8a7acba met it (581.1 um2, run record
  ``candidate_1_3``) and missed the top's cells, cell area and power; trial B
  of run record ``port_buffer_padding`` met it (602.6 um2) and missed the
  cells by 1.9 points. On this layout the two targets conflict by about 60
  cells. The eight delay cells on the slices' scan inputs add 0.46 um2.

First release runs, of 37fdf18
------------------------------

Commit 37fdf18 was cloned into an empty folder with an empty build folder and
run as a release, with three commands::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=6
    make handoff-eco1 SIGNOFF_JOBS=6

``make signoff`` built both levels and ECO 1 from RTL, ran ``signoff run
--release`` on the four configurations and every project check, and exited 2
after 86 minutes: all four sign-off runs passed with the release bars, and two
project checks failed, on two targets of 1.3 that stay open (below). ``make
handoff`` (14 minutes) and ``make handoff-eco1`` (12 minutes) exited 0.
signoff/pending holds one row at this commit, ``flat_timing``, an own check.


Verdicts of 37fdf18
~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mopti_ecmp_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Project checks, base and ECO 1 (``make checks``, ``make checks-eco1``)::

    floorplan slice: PASS                      floorplan top: PASS
    vt mix: PASS                               ir sum: PASS
    scan shift of ecmp_slice: PASS in 105 s    scan shift of mopti_ecmp: PASS in 319 s
    four-state: PASS                           power classes: PASS
    macro pulses: PASS                         power window: PASS in 88 s
    layout commands: 37 files, 6797 commands, 0 not OpenROAD's PASS
    ECO 1 cases: PASS, 37 cases, 26 of them expected to fail on the base RTL, 0 wrong, in 60 s
    mopti_ecmp area: 636.90 um2 (at most 609 um2) FAIL            (hold cells)
    func ff u_slice3: ... 3 worse than the budget (scan_in[0]: hold -0.9 ps) FAIL
    func ff u_slice7: ... 3 worse than the budget (scan_in[1]: hold -0.7 ps) FAIL
    flat timing: FAIL in 145 s

With ECO 1's slice the same checks pass and fail, flat timing on the same
scan inputs by up to 1.3 ps (``scan_in[0]`` of ``u_slice3``).

Figures of 37fdf18
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Base
     - ECO 1
   * - setup at SS, slice and top
     - +54.1 and +252.7 ps
     - +78.9 and +266.8 ps
     - +62.3 (the ECO's path) and +266.8 ps
   * - hold at FF, slice and top
     - +1.6 and +0.6 ps
     - +2.5 and +0.48 ps
     - +2.2 and +0.48 ps
   * - placed cells without spares, slice and top
     - 12,282 and 26,865
     - 12,322 (+0.3%) and 24,399 (-9.2%)
     - 12,366 with the 44 spares in use as logic, and 24,399
   * - cell area without spares
     - 1,820.1 and 3,864.0 um2
     - 1,826.5 (+0.4%) and 3,668.7 um2 (-5.1%)
     - 1,830.0 and 3,668.7 um2
   * - spares
     -
     - 28 groups, 392 cells, 1.99% in the slice; 63 groups, 882 cells,
       2.23% at the top
     - 44 in use, 348 free (1.79%)
   * - hold cells, slice and top (``make check-hold-cells``)
     - 1,131 (89.2 um2) and 5,112 (503.2 um2)
     - 1,156 (90.4 um2) and 7,176 (636.9 um2, over the 609 um2 target)
     - the same
   * - the slice's SRAMs, rest of the slice, the top's own cells
     - 7.65, 10.66, 21.04 mW
     - 7.65, 10.53, 19.87 mW
     - 7.71, 10.53, 19.88 mW
   * - power with the allowance, slice and subsystem
     - 24.21 and 214.71 mW
     - 24.08 and 212.51 mW
     - 24.17 and 213.26 mW
   * - static drop, VDD (slice + top = sum)
     - 0.162 + 1.269 = 1.430%
     - 0.204 + 1.236 = 1.439%
     - 0.203 + 1.238 = 1.441%
   * - static drop, VSS
     - 0.188 + 1.226 = 1.413%
     - 0.209 + 1.361 = 1.570%
     - 0.209 + 1.355 = 1.565%
   * - SLVT share, slice and top (``make check-vt``)
     - 5.2% and 1.4%
     - 8.2% and 1.6%
     - the same
   * - ECO 1's frozen figures
     -
     -
     - cells added, removed and moved 0 at both levels; 106 nets rerouted in
       the slice, 0 at the top
   * - hand-off constraints against sign-off
     - 0.001 ps
     - 0.001 ps
     - 0.001 ps
   * - the top with the slice's views against flat timing
     - a uniform 2.0 to 2.8 ps
     - within 0.1 ps, setup and hold, every port class, SS and FF, both
       modes
     - the same
   * - latency, throughput
     - 12 cycles, 8 lookups a cycle
     - 12, 8
     - 12, 8

The top's cells, cell area and own power fall against the candidate of 1.3
(run record ``candidate_1_3``: 28,990 cells, 3,958.7 um2, 21.36 mW), since
each header input's port buffer is now one of its delay cells (run record
``port_buffer_padding``). Its delay cells then count 636.9 um2, over the
609 um2 target.

Open targets at 37fdf18
~~~~~~~~~~~~~~~~~~~~~~~

- hold cells at the top: 7,176 cells within 8,065, but 636.9 um2 against
  609 um2. The candidate met it (581.1 um2) and missed the top's cells, cell
  area and power; trial B of run record ``port_buffer_padding`` met it
  (602.6 um2) and missed the cells by 1.9 points. On this layout the two
  targets conflict by about 60 cells.
- flat timing: in mode ``func`` at FF three scan inputs of ``u_slice3`` and
  three of ``u_slice7`` have 0.7 to 1.8 ps less hold slack flat than the slice
  has alone (``make check-flat-timing``), at 77 ps or more of flat hold slack;
  the hand-off's flat report, on the stand-alone constraints, reads them up to
  5.8 ps under the budget. The slice's budget for its scan inputs in mode
  ``func`` is the 0 ps minimum input delay of every input; one taken from the
  planned scan wires, as in mode ``shift``, is a change of the slice's
  constraints, which rebuilds the slice, the ECO and the top, and was not
  made in this release.

Release 1.2 at its commit
~~~~~~~~~~~~~~~~~~~~~~~~~

A worktree of commit 04ca25f with an empty build folder ran ``make route-top``
to the end (exit 0), and ``make check-hold-cells CHECK_STAGE=final`` on it gave
release 1.2's figures: 1,131 cells (89.16 um2) in the slice and 5,112 cells
(503.17 um2) of 3,864.02 um2 at the top. Its sign-off was not run again.

37fdf18 on a second machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same three commands ran again on a clean clone of 37fdf18 on another
machine of the same kind, with an empty build folder. ``make signoff`` gave
the same four verdicts and check counts, and exited 2 after 83 minutes on the
same two project checks, with the same figures: SIGNOFF PASS for
``ecmp_slice`` (29), ``ecmp_slice_eco1`` (31), ``mopti_ecmp`` (30) and
``mopti_ecmp_eco1`` (31); the top's delay cells 636.90 um2; flat timing in
mode ``func`` at FF on ``scan_in[0]`` of ``u_slice3`` (-0.9 ps) and
``scan_in[1]`` of ``u_slice7`` (-0.7 ps). The slice's sign-off read setup
+78.9 ps at SS, hold +2.5 ps at FF and 24.08 mW; the top's 212.51 mW, and
ECO 1's top 213.26 mW. Scan shift took 86 s for the slice and 279 s for the
top. ``make handoff`` took 13 minutes and ``make handoff-eco1``
13, both exit 0.

``make eco1-paths`` on that build read the worst setup path through ECO 1's
spares at +62.3 ps at SS (``header_s2[52]`` to ``key_s3[78]``) and the worst
hold path through them at +57.5 ps at FF (``header_s2[208]`` to
``key_s3[3]``). ``make picture`` on it drew the README's picture.

CI (``.ci/run`` with an empty HOME and an empty build folder, on a clean clone
of 37fdf18) passed every step in 603 s.
