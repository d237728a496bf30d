First whole sign-off run of the slice
=====================================

The sign-off command ran every check on the routed slice (commit 0bee2c9's
slice layout, unchanged since the routing run). Its verdict line:

.. code-block:: text

   SIGNOFF FAIL ecmp_slice (not signed off): 21 passed; failed: bench, coverage,
   mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every layout, timing and logic check passed: placement, grid, macros, routing,
DRC (3 of 3), LVS (7 of 7, metal and vias traced to the cells' pins, the
fakerams as black boxes), parasitics, slack (36 of 36 items), electrical,
corners, clocks, sdc, constrained, exceptions, crossings, structure, size
(9,036 of 50,000 planned cells), equiv and rtl (51 of 4,730 compare points rest
on 20,000 random cycles, the rest are proved).

.. code-block:: text

   figures: synth_cells=9040 die_area_um2=9874.3 core_area_um2=9446.4
   cell_area_um2=1890.3 wire_length_um=1.7176e+05 period_ns=1
   setup_slack_ns=0.055562 hold_slack_ns=0.006189 timed_endpoints=6616

All that failed comes from the testbench. Four runs (workload, configuration,
engines, rewrite) fail with result mismatches. The reference model declares two
hash engines, while the specification and the RTL build three, which is the
likely cause; it was not confirmed by a rerun. Power and IR drop need the workload run
on the final netlist and so did not run. Every gate-level run stopped on a null
class handle in the bench's header driver (line 400 of the bench), from every
random and all-ones start. Mutants need a passing bench, and the goal
``bench_lookups_per_cycle`` is not measured while the workload run fails.
``record`` needs a run with ``--record``.

Not run: this configuration lists no fault and freezes nothing, and the kit has
no antenna rules.
