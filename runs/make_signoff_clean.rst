make signoff from a clean checkout
==================================

``make signoff`` was run on a clean checkout of commit a6bb654 with an empty
build folder. It took 106.6 minutes: both levels from RTL to GDS, the slice's
views, the sign-off command at each level with ``-j 4``, and the project's own
checks on the routed layouts. The slice's and the top's DEF, the top's netlist
and the slice's Liberty views came out byte for byte as in the build that was
signed off step by step (runs/slice_budgets).

.. code-block:: text

   SIGNOFF PASS ecmp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mopti_ecmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   floorplan slice: PASS
   floorplan top: PASS
   vt mix: PASS
   scan shift of ecmp_slice: PASS in 71 s
   scan shift of mopti_ecmp: PASS in 176 s
   four-state: PASS in 1 s
   four-state: PASS in 7 s
   ir sum: PASS
   flat timing: FAIL in 20 s
   ecmp_slice: sign-off exit 0
   mopti_ecmp: sign-off exit 0

The target exits with status 2 because flat timing fails on the 57 slice ports
listed in signoff/pending, as it does in the build folder. The lock check was
not applicable in that checkout, which had no locked limits beside it; the
step-by-step runs passed it.

An earlier run on commit 0b77ff8 (122 minutes) rebuilt identical layouts too;
its top failed only ``record``, because that commit had no recorded figures of
the top yet.
