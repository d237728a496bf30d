Mopti-ECMP integration notes
============================

``mopti_ecmp`` is delivered as a hard macro of 208.008 um by 480.000 um, with
its eight ``ecmp_slice`` partitions routed inside it. The chip joins its
supplies from bumps above it and drives its ports from registers beside its
edges. ``make handoff`` collects what the chip needs into
``build/handoff``.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mopti_ecmp/mopti_ecmp.gds``
     - layout of the top with the slices and the kit's cell layouts merged in.
       The kit's SRAM macros have no layout, so their cells are left empty
   * - ``mopti_ecmp/mopti_ecmp.lef``
     - abstract: signal pins on M4 to M6, supply pins on M9, obstructions on
       M1 to M9
   * - ``mopti_ecmp/mopti_ecmp_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, one corner each
   * - ``mopti_ecmp/mopti_ecmp.v``
     - routed netlist of the top, with the slices as instances of
       ``ecmp_slice`` and without filler, decap and tap cells
   * - ``mopti_ecmp/mopti_ecmp.spef``
     - the top's extracted parasitics, without the slices' insides
   * - ``mopti_ecmp/mopti_ecmp.func.sdc``, ``.shift.sdc``, ``.shared.sdc``
     - constraints by mode, as used for layout and sign-off
   * - ``ecmp_slice/ecmp_slice.gds``, ``.lef``, ``_ss.lib``, ``_tt.lib``,
       ``_ff.lib``, ``.v``, ``.spef``
     - the same views of the partition, for flat timing and gate-level
       simulation
   * - ``ecmp_slice/ecmp_slice.func.sdc``, ``.shift.sdc``, ``.shared.sdc``
     - the partition's constraints, which carry its port budgets

The timing views of both levels are written in one session per corner from
constraints without ``set_driving_cell``. With several corners loaded, the fast
view takes the slow corner's clock-to-output, and a driving cell on the clock
port adds its delay to every arc. Either would hide hold misses in the chip.
``write_timing_model`` leaves out the path exceptions inside the top, which are
all on the ring crossings and its reset synchronizers, so the views are
slightly pessimistic there and never optimistic at the ports.

The SDC files source the sign-off command's ``sdc.tcl`` for the procedure
``at_mean_arrival``, which references each port delay to the mean clock
arrival at the registers. A chip flow without that file must replace the
procedure with a clock latency equal to the mean insertion delay below.

Pins
----

Pipeline ``p``'s ports (``hdr<p>_*``, ``slot<p>_grant``, ``res<p>_*``) lie on
the west edge for pipelines 0 to 3 and on the east edge for pipelines 4 to 7,
each at the height of its slice's own pin and on the same layer. A mirrored
placement swaps the two edges. All other ports are on the south edge on M5.
The clocks, resets, ``core_ready``, ``scan_en``, chains 40 and 41 and the ring
ports are grouped at the foot of the spine, between the slices' scan ports.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both enter at the south edge, so the chip's clock trees should end at
those pins. The insertion delay from the ``clk`` pin to the registers is listed
below, as the sessions that wrote the timing views measured it on the routed top
of this commit's layout (``make views-top``, logs ``views_ss`` to ``views_ff``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion of ``clk``
     - Spread over the registers
   * - SS
     - 489.3 ps
     - 477.1 to 498.9 ps
   * - TT
     - 370.9 ps
     - 361.4 to 378.2 ps
   * - FF
     - 303.4 ps
     - 295.3 to 309.6 ps

Port timing
-----------

The budgets that the top was closed to are these, counted from the mean clock
arrival at its registers. A chip register that meets them at its corner needs
no further padding.

.. list-table::
   :header-rows: 1

   * - Ports
     - Maximum delay
     - Minimum delay
   * - ``hdr<p>_valid``, ``hdr<p>_data``
     - input 400 ps
     - input 0 ps
   * - ``slot<p>_grant``
     - input 450 ps
     - input 0 ps
   * - ``res<p>_valid``, ``res<p>_data``, ``core_ready``
     - output 500 ps
     - output 0 ps
   * - ring ports and ``ring_ready``
     - 4,000 ps of the 10 ns ``ring_clk`` cycle
     - 0 ps
   * - ``scan_in``, ``scan_out``
     - 4,000 ps of the 10 ns shift cycle
     - 0 ps

Each input drives one register input through at most a buffer tree, and each
output comes from a register. ``rst_n`` and ``ring_rst_n`` may switch at any
time, since each enters a two-flop synchronizer. Their path to the synchronizer
is bounded to one cycle of ``clk`` and has no hold check.

Supplies
--------

The macro has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its grid ends in a
mesh of M8 and M9 straps 1.6 um wide, each supply every 8 um. The chip feeds it
from bumps placed over it, assumed on a 40 um lattice for each supply with 16 um
square pads, the two lattices offset by half a pitch. The grid is sized for 400
mW, and the static drop from the bumps to the slice pins is held to 1.5%, of
the 2% that the two levels share.

Test
----

Shift runs at 10 ns with ``scan_en`` high, which also opens every clock gate.
The 42 chains and their clocks are listed in the interface specification,
Scan chains. ASAP7's scan flop has only an inverted output, so every chain
inverts at each register, and a shift test must expect that.
