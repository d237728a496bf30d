Slice clock tree and routing
============================

The first clock tree hung the macros' clock pins (25 fF each) on register leaf
buffers. Two macros on one leaf gave a 143 ps clock slew, and the macros were
clocked about 90 ps after the registers (310 ps against about 220 ps at SS).
Hold repair then stopped at its buffer cap of 2,693 buffers, still at -18.7 ps
with a hold TNS of -1,188 ps. Each macro now gets its own BUFx12 beside its
clock pin, fed from the level above the register leaves, which clocks the macros
10 to 19 ps after the register mean at SS and 5 to 14 ps at FF.

Hold padding of the boundary paths, which the slice port budgets place inside
the slice, filled the 20% buffer cap with plain buffers alone (2,655), because
the cell list barred the delay cells. Hold repair may now use HB1xp67 to
HB4xp67, and met hold with 1,372 buffers (+2% area). Three weak HB1xp67 cells
driving macro inputs then broke the slew limit (worst 488 ps against 320), so a
slew repair runs between the hold rounds.

Shift-mode hold at ``scan_in`` read -4 ps at SS, -31 at TT and -48 at FF in the
sign-off timer, because the shift budget's minimum input delay is -75 ps. Hold
repair now also runs with the shift constraints, padding only paths from and to
ports, since a first version that padded register paths broke a func setup path
into ``u_member_bank0`` by 4.8 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (SS)
     - Hold WNS
     - Overflow
     - Router DRC
     - Utilisation
   * - placement
     - -6.9 / -7.0 ps
     - -13.3 ps (unrepaired)
     - 0
     -
     - 56.1%
   * - clock tree, repaired
     - +22.6 / 0 ps
     - +10.0 ps FF, +30.3 SS
     -
     -
     - 57.5%
   * - global route, repaired
     - +28.1 / 0 ps
     - +10.1 ps
     - 0
     -
     -
   * - detailed route, extracted
     - +39.6 / 0 ps
     - +7.9 ps FF, +22.3 SS
     -
     - 0 (575 at the first iteration)
     - 57.7%

The sign-off command on the routed layout, ``--only
slack,clocks,electrical,placement,routing,antenna``, read +55.6 ps of setup
slack at SS and +6.2 ps of hold at FF, 28.1 ps of clock skew, 12.4 ps of port
skew and 22 ps of clock slew at TT, and passed placement, electrical, routing
and clocks. Its slack check failed only on a pending row with nothing under
it, since removed. Insertion delay is 207 ps at SS, 143 ps at TT and 121 ps at
FF, from a tree of 102 BUFx12 in 5 to 6 levels.

Not run on this layout: drc, lvs, grid, ir, power, and the function and logic
checks. The fakeram GDS is absent from the platform, so the macros are empty
cells in the slice's GDS, as in the stock flow.
