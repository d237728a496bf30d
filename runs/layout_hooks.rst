Router-specific settings of the layout scripts moved to hooks
==============================================================

The layout scripts of both levels now call only OpenROAD's commands. Where
the router needs an option, command or answer of its own for the same layout,
the scripts use a setting or procedure from ``flow/common/hooks.tcl``. That
file holds OpenROAD's default and then sources the hook file named by
``LAYOUT_HOOKS``, which the make flow passes to every layout run. The hooks
cover the tree's skew and slew limits, hold repair where hold is missed, the
estimates from the extraction rules at the top's tree and route stages, the
top's crowding report, the scene names and the shape iteration of routed
wires in the metal ECO. Extraction now names the rules file in
``extract_parasitics -ext_model_file``. Tools of the implementation flow,
section The router's own commands in the flow scripts, lists each hook with
its reason.

A new comparison of every command and option under ``flow/`` and
``constraints/`` with OpenROAD 26Q2's command list and help found one more
command than were already listed. The metal ECO of ECO 1 read routed wires
with a shape iterator that OpenROAD's Tcl lacks. ``make
check-layout-commands`` now runs this comparison. It passes on this branch
(35 files, 5,904 commands) and fails on its case. On the scripts of commit
b693fa8 it failed with 14 findings in 34 files. Answers that differ, such as
the scene objects, are outside what it checks.

Proof on the layouts
--------------------

Both builds were copied from the same build of the top rebuilt on the release
1.2 slice. The reference build ran ``make route-top`` with the scripts of
commit b693fa8. That run rebuilt the slice from its tree stage, with the
clock root beside its pin, and the top from synthesis. The build of this
branch ran the same target. Its new stamps rebuilt both levels from the
floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (components, nets)
     - Top (components, nets)
   * - floorplan, pdn, place
     - identical (13,308 and 14,235 placed)
     - identical (30,362 and 24,997 placed)
   * - tree, cts
     - identical (14,105 and 15,022)
     - identical (32,704 and 27,339)
   * - groute, routed
     - identical
     - identical
   * - final (ECO, fill)
     - identical (38,784 and 14,930)
     - identical (88,197 and 34,385)

The DEFs were identical byte for byte. So were the slice's views, the top's
netlist from synthesis, ``final.spef`` and ``final.v``, every layout report of
both levels, and the stage lines of every log. The GDS files differed only in
their date records, and sign-off's parasitics only in their ``*DATE`` line.

The top with the slice's clock root
-----------------------------------

The reference build is the first one made with both the slice's clock root
and the top's clock range. Its top reads worse than the top of the copied
build, whose slice had no clock root. The top of this branch, which is the
same layout, was timed with ``signoff run signoff/mopti_ecmp.toml --only
timing -j 4``. Its parasitics, electrical, corners, slack, exceptions, clocks,
constrained and sdc checks passed. The worst setup path at SS now runs from
``u_core_reset.core_ready`` to the ``core_ready`` port, and the worst header
input path follows at +253.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure (the router's own sessions, then sign-off's)
     - Copied build
     - Reference and this branch
   * - setup at SS after the route stage's repair
     - +207.8 ps
     - +73.3 ps
   * - hold ahead of the ECO, FF, sign-off's parasitics
     - -40.3 ps
     - -54.5 ps
   * - delay cells of the ECO
     - 5,566
     - 6,988
   * - hold after the ECO, FF
     - +2.3 ps
     - -3.6 ps
   * - sign-off setup at SS and TT
     - +232.6 and +347.6 ps
     - +112.4 and +215.3 ps
   * - sign-off hold at FF and SS
     - +0.47 and +25.8 ps
     - +0.52 and +20.1 ps

Not run
-------

The scripts were not run under OpenROAD's defaults, because the stage
databases are the router's own. The layout that the defaults would give is
therefore unknown. The ECO 1 stages were not run on this build. The shape
iteration was checked alone on the release 1.2 slice's final DEF. The old and
new procedures made 13,340 nets special with identical DEFs, and gave the same
layer counts for 401 nets. Under OpenROAD the default stops the metal ECO with
an error.

The top's ECO stage extracts without a rules file in both builds, so its
capacitance comes from the LEF's layers. Its ``final.spef`` feeds only the
stage's own reports, and was left as it is. The top's own views, flat timing
and the hand-off were not made again on this build.
