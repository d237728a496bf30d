Power of release 1.1 at full traffic
====================================

Releases 1.0 and 1.1 took power over the whole workload run, 22,698 cycles of
which about 2,100 carry headers. Most of that run writes the tables over the
100 MHz ring, so its 18.5 mW a slice and 152.7 mW for the subsystem were the
SRAM clocks plus logic at about 9% load. These runs measure the routed layouts
of release 1.1 (commit 23ab1f8, the release build) on the full-traffic window,
with no other change.

Window
------

``scripts/power_window`` runs the locked testbench's workload run in the
simulator that sign-off's activity run uses, with its seed, and notes each
rising edge of ``clk`` at which all eight header valids are high at the
subsystem's ports. They are high at 2,100 consecutive edges, from 20,511.5 ns
to 22,610.5 ns. The window starts twelve cycles later, once every stage from
the header stations to the result stations holds a lookup, and ends at the last
of those edges: ``power.from_ns = 20523.5`` and ``power.to_ns = 22610.5``,
2,087 cycles. Sign-off's notes confirm the window (``activity is counted from
20523.5 to 22610.5 ns of the run's 22698.5``). The script fails when a
configuration sets other bounds, as ``signoff/mopti_ecmp.power.toml`` alone
does.

Runs
----

``signoff run signoff/ecmp_slice.toml --only power,ir`` on the slice. A top run
reads a slice's power from the slice's own whole run, and a run of only power
and IR is not one, so the top was run with a configuration that includes
``signoff/mopti_ecmp.toml`` and sets ``power.macro_mw.ecmp_slice = 27.62``, the
slice's figure below (``--only power,ir``). ``scripts/power_classes`` split the
slice's instances.

.. list-table:: Release 1.1, whole run against the full-traffic window
   :header-rows: 1

   * - Figure
     - Whole run (release_1_1)
     - Full traffic
   * - slice, SRAMs
     - 16.92 mW
     - 16.99 mW
   * - slice, clock tree and gates
     - 0.45 mW
     - 1.31 mW
   * - slice, registers
     - 0.49 mW
     - 2.84 mW
   * - slice, other logic
     - 0.62 mW
     - 6.48 mW
   * - slice, ``power_mw``
     - 18.48 mW
     - 27.62 mW
   * - top's own cells
     - 4.91 mW
     - 21.14 mW
   * - subsystem, ``power_mw``
     - 152.74 mW
     - 242.10 mW
   * - IR drop, slice (VDD / VSS)
     - 0.18% / 0.20%
     - 0.18% / 0.20%
   * - IR drop, top (VDD / VSS)
     - 1.183% / 1.123%
     - 1.628% / 1.696%

Every SRAM's clock pin toggled at each of the 2,087 edges, 2.82 to 2.86 mW a
macro, while the enables were high in 2,087 (descriptor macro 0), 0
(descriptor macro 1), 1,646 and 85 (member macros), and 975 and 484 cycles
(next-hop macros) (``scripts/macro_pulses``). The workload's twelve groups all
lie below 192, and the macro of a table was chosen by the top index bit, so
one descriptor macro is never read.

Findings
--------

The top's drop fails at full traffic: ``fail drop/VDD: 1.6283 % (at most 1.5),
11.4 mV at u_slice4`` and ``fail drop/VSS: 1.696 % (at most 1.5), 11.9 mV at
u_slice3``. The logic's share of the power grows sevenfold from the whole run to
the window, in the slices (1.56 to 10.63 mW) and in the top (4.91 to 21.14
mW), while the SRAMs' stays. The grid was judged at a power that the subsystem
never draws at its rated traffic. The same top layout read 1.490% with the
slice counted at 24.22 mW, the slice figure of the first layout with gated
SRAM clocks, so gating the SRAM clocks alone brings the top back within its
limit with little to spare (release 1.2).
