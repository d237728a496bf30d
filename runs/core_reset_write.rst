A core reset at the end of a write
==================================

Why
---

A core reset alone must not end a write in the ring node unless the update
engine has performed it in full after the reset (interface specification,
Resets of one domain, Core reset alone). With ``clk`` at 1 ns and ``ring_clk``
at 10 ns, a 3 ns ``rst_n`` pulse that began after the engine's acknowledge of
a configuration write and before STATUS busy fell lost the write for good: busy
fell, APPLIED read 00 or ff, and every later lookup on every pipeline used the
reset value of the register. A next-hop write that every slice had performed
ended with APPLIED 00.

Cause
-----

The node dropped its request on an acknowledge that the engine raised before
the reset, and its busy, the OR of its request and the synchronized ack and
engine busy, fell when the reset cleared those two levels. A reset shorter
than a ``ring_clk`` cycle can pass the node's synchronizer of ``core_ready``
unseen, so the node took the reset for the end of the handshake and never
requested the write again. In the engine, ``capture`` had no reset term, so
while the engine was held in reset with the request still seen, ``applied``
was cleared in every cycle, and on leaving reset the engine took a write that
the node might already have ended.

Repair
------

Commit 4104256 (Mopti-ECMP plan, Update path, Engine):

- the ring node holds a second reset synchronizer, on ``ring_clk``, whose
  clear pins ``rst_n`` drives, and one register behind it (``core_up``). The
  engine clears ack and busy three or four ``clk`` edges after ``rst_n``
  falls, so the node sees any core reset no later than the cleared levels;
- while the write that the node accepted is open, a core reset raises the
  request again and holds busy, and an ack ends the request only once
  ``core_up`` has been high for three ``ring_clk`` edges, by which time an
  ack from before the reset has left the synchronizer. A ring reset closes
  the node's record of the write, so a later core reset does not raise it;
- the engine captures nothing while held in reset, so its held command and
  applied mask keep their values there;
- the reasons of the core-to-ring crossings, in the SDC and in both top
  sign-off configurations, state what the RTL now guarantees.

A core reset that begins less than one ``ring_clk`` cycle before busy falls
may find the write finished; the specification says so.

Test
----

The ``core_reset`` run of the testbench (commit fb2d751) sweeps the start of a
core reset across the end of a write: a configuration write (the miss next
hop) and a next-hop write with empty slots granted on every pipeline in every
cycle, each with 3-cycle and 120-cycle resets from 4 to 64 ns after the
START's edge, and a second 3-cycle reset up to 84 ns after ``core_ready`` rose
from a first one. STATUS is read back to back from the START.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Result
   * - before the repair (e6c3420), the bench's stop at 20 failures lifted
     - 1 to 6
     - 36 to 40 of 150 trials fail in each seed: configuration writes lost,
       APPLIED 0000, busy clear before ``core_ready`` rose
   * - before the repair, as committed
     - 1 to 6
     - BENCH FAIL, 20 lines, the first at resets 23.9 to 26.0 ns after the
       START
   * - repaired (4104256)
     - 1 to 12
     - BENCH PASS, about 2 s and 87 us simulated
   * - repaired, a second sweep written apart from the committed one (not in
       the tree), with 2 ns steps and a check that busy never rises again
     - 1 to 8
     - BENCH PASS

The other eleven runs pass on the repaired RTL with seeds 1, 2 and 3.

The run ends with ABORT across a core reset (commit 5d3ed5b): with the
abort level still up at the reset APPLIED must read 0000, and with the level
already fallen and busy still set the write must be performed again in full
(APPLIED 00FF, the new word on all eight pipelines, the level never up
again). Seeds 1 to 10 pass on the repaired RTL. A copy of the RTL, outside the
tree, that raises the abort level again when the node re-requests the write
fails 12 checks in each of seeds 1 to 8.

The top's mutants in sign-off pass their bar with one survivor, the mutant
that never resets the first flop of the new synchronizer. At 1 ns and 10 ns
it only releases ``core_up`` one ``ring_clk`` edge earlier, and the three
edges of settling cover that with an edge to spare, so no test at the ports
at these clocks tells it apart. It is listed as open.

Layout
------

The top was laid out again from synthesis (12,751 cells, 12,718 at 1.3). Its
placement and clock tree differ from those of 1.3, and the header and grant
inputs' hold padding follows the stations' clock arrival. At FF each input
needs, measured on sign-off's parasitics of the routed layout with the 1 ps
margin:

.. list-table::
   :header-rows: 1

   * - Layout
     - Need of the header inputs at FF
     - Cover taken by most inputs
     - Delay cells added by the ECO
   * - 1.3 (worktree of 0a5b18f)
     - about 30 ps on pipelines 0, 1, 4 and 5, about 45 ps on 2, 3, 6 and 7
       (stations clocked at 295 and 308 ps)
     - port buffer made an ``HB4xp67`` (2,335), or that and an ``HB4xp67``
       (1,245)
     - 2,417
   * - repaired RTL
     - 35 to 44 ps on every pipeline (stations clocked at 296 to 303 ps)
     - port buffer made an ``HB1xp67`` and an ``HB4xp67`` in front (4,508)
     - 4,688

A port buffer made an ``HB4xp67`` covers about 35 ps, so nearly every input
now takes a second cell. The top's hold cells rise from 7,184 (637.4 um2) to
9,483 (760.0 um2), against the targets of 8,065 cells and 609 um2, both now
missed.

Sign-off of that layout failed hold at FF by 0.34 ps on four header inputs,
whose nets the ECO had routed again after measuring them. A second hold round
(``flow/mopti_ecmp/mend.tcl``, commit 8e75d85) reads sign-off's parasitics of
the padded layout and the constraints again after them, and adds 41 delay
cells. Read with the constraints loaded before the parasitics, the budgets
counted from another reference register and the same inputs read 2.3 ps
short, and a round with 1 ps of margin added 470 cells.

Sign-off of the result
----------------------

With ``--record`` (commit ec0348c renews the records)::

    SIGNOFF PASS mopti_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mopti_ecmp_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release 1.3
     - Repaired
   * - setup at SS
     - +266.8 ps
     - +244.7 ps
   * - hold at FF
     - +0.48 ps
     - +1.09 ps
   * - cell area with the spares
     - 3,750.4 um2
     - 3,881.9 um2
   * - power at full traffic, base and ECO 1
     - 212.51 and 213.26 mW
     - 213.07 and 213.81 mW
   * - hold cells
     - 7,184, 637.4 um2
     - 9,483, 760.0 um2

The slice and ECO 1's slice are unchanged and passed with the release bars on
this machine (29 and 31 checks).

Release run of ec0348c
----------------------

Commit ec0348c was cloned into an empty folder with an empty build folder and
run with the same three commands as release 1.3::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=6
    make handoff-eco1 SIGNOFF_JOBS=6

``make signoff`` exited 1 after 46 minutes, with all four sign-off runs
passing with the release bars and one project check failing, the top's hold
cells. The top's routed DEF is the same byte for byte as that of the working
build above. The two hand-offs took 15 minutes together and exited 0::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mopti_ecmp_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    flat timing: PASS in 72 s
    mopti_ecmp cells: 9483 (at most 8065) FAIL
    mopti_ecmp area: 759.97 um2 (at most 609 um2) FAIL
    ECO 1 cases: PASS, 37 cases, 26 of them expected to fail on the base RTL, 0 wrong, in 28 s

The floorplan, Vt, scan shift, four-state, IR sum, power classes, SRAM pulse
and power window checks pass at both levels, base and ECO 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - top's placed cells and cell area without the spares
     - 26,781 and 3,800.1 um2 (24,407 and 3,669.1 um2 at 1.3)
     - the same
   * - top's own cells at full traffic
     - 20.43 mW (19.87 mW at 1.3)
     - 20.43 mW
   * - static IR drop, slice plus top
     - VDD 1.473%, VSS 1.405%
     - VDD 1.474%, VSS 1.408%
   * - flat timing (``make check-flat-timing``)
     - +78.6 ps at SS, +3.9 ps hold at FF, least port margin 13.2 ps of hold
       at FF (``scan_in[3]`` of ``u_slice3``, mode ``func``)
     - least port margin 12.6 ps; setup at SS +0.5 ps in the router's timer,
       as at 1.3
   * - hand-off constraints against sign-off
     - within 0.001 ps, every mode and corner at both levels
     - the same
   * - slice views against flat timing
     - within 0.1 ps on every port class, setup and hold
     - the same
   * - hand-off flat report, least hold margin over the budget
     - 6.0 ps (``u_slice3`` scan inputs, mode ``func``, FF)
     - 5.3 ps
   * - spares at the top
     - 63 groups, 2.15% of the other cells' area, farthest cell 16.7 um
     - the same

The session that writes the top's views prints 2.2 ps of negative hold at
FF, because it reads the constraints before the parasitics and so counts the
port budgets from another reference register. The views themselves do not
depend on it, and the hand-off's checks above pass.

CI (``.ci/run``) passed on commit 0597a7a, a clone of the repository with an
empty build folder and an empty HOME, in 7.0 minutes.

Run of 5d3ed5b
--------------

Commit 5d3ed5b adds ABORT across a core reset to the ``core_reset`` run. A
clean clone of it, run with the same three commands, gave the same four
verdicts with the release bars in 53 minutes, the same sign-off figures at
every level, the same routed DEFs of slice and top byte for byte and the same
project checks, the top's hold cells the only one failing. Both hand-offs
exited 0 in 14 minutes, with the same flat timing tables. CI passed on it in
9.1 minutes. The mutants of the top keep the one survivor.

Not done
--------

The top's hold-cell targets are missed and stay open. The surviving mutant is
not proved equal to the design. Sign-off's gate-level runs passed the
``core_reset`` run with its sweep on the synthesized and the routed netlists
of the top (seeds 1 to 3 and the all-ones start), as they did every other
run.
