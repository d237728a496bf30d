Stand-alone constraints for the hand-off
========================================

The constraints of both levels count every port delay from the mean clock
arrival at the registers, through the sign-off procedure ``at_mean_arrival``,
which a chip flow does not have. ``make handoff`` now writes, for each level,
mode and corner, a copy of the constraints with that procedure resolved into
numbers, and ``make check-handoff`` (run by ``make handoff``) times each level
afresh from its hand-off files alone. The run below was made on the layouts of
commit 82b11a5, with the sign-off runs of both levels on them.

Resolving
---------

``scripts/handoff_sdc`` reads the level's hand-off netlist and sign-off's SPEF
of the corner in an OpenROAD session, applies the layout's SDC with the
procedure, and records the reference register that the procedure picked and
the clock's early and late arrival there. In each stand-alone SDC the input
delays are the budget plus that arrival and the output delays the budget less
it, the late arrival for ``-max`` and the early one for ``-min``, which is how
the timer treats a ``-reference_pin``. The shared SDC is inlined and
``set_propagated_clock [all_clocks]`` takes the place of the procedure's own.
Every reference register found was the one in sign-off's own constraints as
read, in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Clock
     - Reference register
     - Early / late arrival
   * - slice
     - SS
     - ``clk``
     - ``base1_s5[2]$_DFF_P_``
     - 212.3 / 245.0 ps
   * - slice
     - TT
     - ``clk``
     - ``res_data[43]$_DFF_P_``
     - 154.2 / 177.3 ps
   * - slice
     - FF
     - ``clk``
     - ``res_data[8]$_DFF_P_``
     - 121.7 / 139.5 ps
   * - top
     - SS
     - ``clk``, ``ring_clk``
     - ``u_result_station4.res_data[6]$_DFF_P_``,
       ``u_ring_node.u_ready_sync.second$_DFF_P_``
     - 492.6 / 557.3 ps, 94.2 / 111.0 ps
   * - top
     - TT
     - ``clk``, ``ring_clk``
     - ``u_header_station2.station_data[436]$_DFF_P_``,
       ``u_ring_node.line_valid[0]$_SDFF_PP0_``
     - 374.2 / 426.0 ps, 70.0 / 82.0 ps
   * - top
     - FF
     - ``clk``, ``ring_clk``
     - ``u_header_station3.station_data[502]$_DFF_P_``,
       ``u_ring_node.staged_data[46]$_SDFFE_PP0P_``
     - 307.6 / 349.1 ps, 56.5 / 65.6 ps

Two things had to be found first. A first try that took the early arrival for
the maximum output delay left the slice's setup 32.8 ps short at SS (the
answer ``wr_applied`` is its worst path, and the timer captured it at the
reference's late arrival). And in mode ``shift`` the slice came out with
+4,582.8 ps setup and +35.4 ps hold at SS against sign-off's +4,546.3 ps and
+30.9 ps, with another reference register. Sign-off reads the kit's register
libraries without the ``when`` condition on the clock gates' falling
``CLK`` to ``GCLK`` arc. ``make handoff`` now makes the same copies
under ``build/liberty`` and every session of the hand-off reads them. With
them the reference and the slack agree.

Comparison
----------

``scripts/handoff_timing`` runs OpenSTA (``sta``) on the hand-off netlist, the
hand-off SPEF of the corner and the stand-alone SDC of the mode and corner,
with the top's slices read by their timing view of that corner, and compares
the worst setup and hold slack with the figures of sign-off's ``report.json``.
It fails on a difference over 1 ps, and on any missing file, figure or result.
It also fails when the routed DEF is not the one that sign-off read, because
the parasitics would then be stale. From ``build/handoff/reports/timing.txt``:

.. code-block:: text

   ecmp_slice func SS setup: sign-off 43.594 ps, hand-off 43.594 ps, difference +0.000 ps pass
   ecmp_slice shift FF setup: sign-off 4841.409 ps, hand-off 4841.409 ps, difference +0.001 ps pass
   ecmp_slice hand-off timing: PASS
   mopti_ecmp func FF hold: sign-off 10.933 ps, hand-off 10.933 ps, difference +0.000 ps pass
   mopti_ecmp hand-off timing: PASS

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off slack
     - Fresh session
     - Difference
   * - slice
     - func
     - SS
     - setup
     - 43.594 ps
     - 43.594 ps
     - 0.000 ps
   * - slice
     - func
     - SS
     - hold
     - 30.902 ps
     - 30.902 ps
     - 0.000 ps
   * - slice
     - func
     - TT
     - setup / hold
     - 222.629 / 17.046 ps
     - 222.629 / 17.046 ps
     - 0.000 ps
   * - slice
     - func
     - FF
     - setup
     - 322.063 ps
     - 322.062 ps
     - 0.000 ps
   * - slice
     - func
     - FF
     - hold
     - 5.209 ps
     - 5.209 ps
     - 0.000 ps
   * - slice
     - shift
     - SS
     - setup / hold
     - 4,546.290 / 30.902 ps
     - 4,546.290 / 30.902 ps
     - 0.000 ps
   * - slice
     - shift
     - TT
     - setup / hold
     - 4,736.514 / 17.046 ps
     - 4,736.514 / 17.046 ps
     - 0.000 ps
   * - slice
     - shift
     - FF
     - setup / hold
     - 4,841.409 / 5.209 ps
     - 4,841.409 / 5.209 ps
     - +0.001 / 0.000 ps
   * - top
     - func
     - SS
     - setup
     - 170.517 ps
     - 170.517 ps
     - 0.000 ps
   * - top
     - func
     - SS
     - hold
     - 36.100 ps
     - 36.100 ps
     - 0.000 ps
   * - top
     - func
     - TT
     - setup / hold
     - 262.442 / 22.300 ps
     - 262.442 / 22.300 ps
     - 0.000 ps
   * - top
     - func
     - FF
     - setup
     - 311.560 ps
     - 311.560 ps
     - 0.000 ps
   * - top
     - func
     - FF
     - hold
     - 10.933 ps
     - 10.933 ps
     - 0.000 ps
   * - top
     - shift
     - SS
     - setup / hold
     - 331.719 / 36.100 ps
     - 331.719 / 36.100 ps
     - 0.000 ps
   * - top
     - shift
     - TT
     - setup / hold
     - 547.405 / 22.300 ps
     - 547.405 / 22.300 ps
     - 0.000 ps
   * - top
     - shift
     - FF
     - setup / hold
     - 667.602 / 10.933 ps
     - 667.601 / 10.933 ps
     - 0.000 ps

The differences are rounding in the third decimal.

Failing inputs
--------------

Each of these was run by hand with ``scripts/handoff_timing`` and exited 1:

- the slice's SPEF named with a wrong suffix: ``ecmp_slice func SS: missing
  build/handoff/ecmp_slice/ecmp_slice_ss.spf FAIL``, before any session;
- ``build/ecmp_slice/cts.def`` given as the routed layout: ``... is not the
  layout that sign-off read, so its parasitics do not belong to it FAIL``;
- the slice's SS constraints given for FF in mode ``func``, which shows why
  each corner needs its own copy:

.. code-block:: text

   ecmp_slice func FF setup: sign-off 322.063 ps, hand-off 270.530 ps, difference -51.533 ps FAIL
   ecmp_slice func FF hold: sign-off 5.209 ps, hand-off -8.560 ps, difference -13.769 ps FAIL
   ecmp_slice hand-off timing: FAIL

``make check-handoff`` on the hand-off folder of the previous ``make
handoff``, which had no per-corner SPEF or SDC, failed on every mode and
corner of both levels. ``scripts/handoff_flat`` with the slice's SPEF
misnamed stopped at its first session (``slice session: missing ... FAIL``).

Run times
---------

``make handoff`` took 19 min 52 s with every session at three threads, on a
machine that other sign-off runs shared: 26 to 43 s a slice session and 78 to
84 s a top session to resolve the constraints, 29 to 44 s a session to
compare, and 17 to 18 s for the three flat sessions of each mode and corner.

What was not checked
--------------------

The comparison holds the worst slack of each level, mode and corner, not the
slack of each path. The stand-alone SDCs were read only by OpenSTA and
OpenROAD, no other timer. Nets without a load (unused full-adder and SRAM
outputs, 1,456 drivers in the slice) have no parasitics in sign-off's SPEF and
are reported as unannotated. The make rule was run with ``-o`` for both levels'
``final.gds``, the top's ``final.png`` and both views SDCs, because in a fresh
worktree their scripts and constraints are newer than the build, although the
same in content, and make would otherwise have streamed the GDS again.
