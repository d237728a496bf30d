Mopti-ECMP integration notes
============================

``mopti_ecmp`` is delivered as a hard macro of 208.008 um by 480.000 um in
ASAP7. It holds eight copies of the hardened partition ``ecmp_slice``, each
with six SRAM macros, and runs its core at 1.0 GHz on ``clk`` and its register
ring node at 100 MHz on ``ring_clk``. The chip feeds its supplies from bumps
above it and drives its ports from registers beside its edges. ``make
handoff`` collects what the chip needs into ``build/handoff``.

The figures in these notes are read from the release run of commit 23ab1f8,
in which both levels passed sign-off with the release bars (run record
``release_1_1``). Each figure
is given once, in the table or sentence that names the run record or make
target that produced it, and is to be read again from there when the layouts
are rebuilt.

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
       M1 to M9, ``SYMMETRY Y`` (Pins)
   * - ``mopti_ecmp/mopti_ecmp_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, one corner each, in mode ``func``
   * - ``mopti_ecmp/mopti_ecmp.v``
     - routed netlist of the top, with the slices as instances of
       ``ecmp_slice`` and without filler, decap and tap cells
   * - ``mopti_ecmp/mopti_ecmp_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the top's parasitics as sign-off extracted them, one corner each,
       without the slices' insides
   * - ``mopti_ecmp/mopti_ecmp.func.sdc``, ``.shift.sdc``, ``.shared.sdc``
     - constraints by mode, as used for layout and sign-off
   * - ``mopti_ecmp/mopti_ecmp.func.ss.sdc`` and the other five of
       ``func`` and ``shift`` at SS, TT and FF
     - stand-alone constraints, one mode and corner each, with the port delays
       resolved into numbers (Flat timing results)
   * - ``mopti_ecmp/mopti_ecmp.budgets.csv``
     - the top's port budgets by mode and corner, in ps from the mean clock
       arrival
   * - ``ecmp_slice/ecmp_slice.gds``, ``.lef``, ``_ss.lib``, ``_tt.lib``,
       ``_ff.lib``, ``.v``, ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the same views of the partition, for timing across both levels and for
       gate-level simulation
   * - ``ecmp_slice/ecmp_slice.func.sdc``, ``.shift.sdc``, ``.shared.sdc`` and
       the six stand-alone files
     - the partition's constraints, which carry its port budgets
   * - ``ecmp_slice/ecmp_slice.budgets.csv``
     - the partition's port budgets by mode and corner (Slice port budgets)
   * - ``flat_timing.txt``, ``flat_timing/``, ``reports/``
     - the flat timing report and the fresh timing sessions that hold the
       stand-alone constraints to sign-off's slack

The timing views of both levels are written one corner per session, from the
``func`` constraints without ``set_driving_cell`` (``make views-top`` and
``make views-slice``). With several corners loaded, the fast view takes the
slow corner's clock-to-output, and a driving cell on the clock port adds its
delay to every arc. Either would hide hold misses in the chip. ``scan_en`` is
held at 0 in mode ``func`` and therefore has no arcs in the views, so timing
the shift mode in the chip needs the netlist, the parasitics and the ``shift``
constraints. ``write_timing_model`` leaves out the path exceptions inside the
top, which are all on the ring crossings and its reset synchronizers.

The slice's timing views are written on sign-off's parasitics of the routed
slice, which flat timing and the top's sign-off read as well. Views written on
the router's own extraction, as those of release 1.1 were, see 7.3% more
capacitance on the slice's nets, and the top with them then reads up to
13.0 ps more hold slack at the slice ports at SS and 5.5 ps at FF than flat
timing does. Views written on sign-off's parasitics from the same layout are within
0.1 ps of flat timing for setup and hold on every port class at SS and FF (run
record ``slice_views``, and Flat timing of Mopti-ECMP, Timing views against
flat). A chip flow that times the top with the hand-off views of release 1.1
should keep 13.0 ps of hold margin at SS and 5.5 ps at FF on the slices'
boundaries.

A timing view also puts the whole capacitance of the clock net behind the
``clk`` pin at the pin, where flat timing sees that net's resistance ahead of
it. On the slice layouts of release 1.2 the first clock buffer lay 77 um of
wire from the pin, and the views were optimistic for hold by 2.8 ps at SS and
2.0 ps at FF on every slice port. The slice's clock tree now starts at a
``BUFx12`` beside the pin, so the pin's net is 0.18 fF and the view's pin
capacitance 1.34 fF. On the slice and top rebuilt so, the views were within
0.1 ps of flat timing for setup and hold on every port class at SS and FF
(run record ``slice_clock_root``), and so are the views of release 1.3, base
and ECO 1, in both modes (run record ``release_1_3``).

The top's own views are written on sign-off's parasitics of the routed top in
the same way. Timed against the routed top, port by port in mode ``func``
(``make views-timing-top``), they agree within 0.8 ps on the header, grant,
result and ready ports and 1.4 ps on the scan ports, and the ring inputs are
up to 8.3 ps pessimistic for hold. The views of release 1.2, written on the
router's extraction, read 30 to 57 ps more hold on the header and grant
inputs and 26 to 49 ps less on the result outputs. A chip flow that times the
top with the hand-off views of release 1.2 should keep 57 ps of hold margin
at SS and 40 ps at FF on the header and grant inputs. The raw resets are
bounded by ``set_max_delay`` alone, which the views can't carry, and the chip
should constrain them at its own level (run record ``top_scripts_and_views``).

The SDC files source the sign-off command's ``sdc.tcl`` for the procedure
``at_mean_arrival``, which references each port delay to the mean clock
arrival at the registers. The slice's hold budgets also follow the corner,
which they read from ``SIGNOFF_ROLE``. The stand-alone files need neither, and
are the ones for a chip flow. They and the timing of the top with its slices
flat are described in Flat timing results.

ECO 1 (reserved entropy labels) is a change of metal in the slice alone, and
it has a hand-off of its own. ``make handoff-eco1`` writes it into
``build/eco1/handoff``, with the same files, names and checks as the table
above. The base's hand-off in ``build/handoff`` holds the slice without ECO 1.
Release 1.3 (commit 8452896) gives both: ``make handoff`` and ``make
handoff-eco1`` of its release run (run record ``release_1_3``).
A chip takes every file from one of the two folders and mixes none, because
each top's timing views were written with its own slice's views.

.. list-table::
   :header-rows: 1

   * - Files
     - ``build/handoff``
     - ``build/eco1/handoff``
   * - ``ecmp_slice/ecmp_slice.gds``, ``.v``, ``.lef``, ``_*.lib``
     - the base slice's layout and its views
     - the ECO slice's layout (``build/eco1/ecmp_slice``) and its views
   * - ``ecmp_slice/ecmp_slice_*.spef``
     - sign-off run ``ecmp_slice``
     - sign-off run ``ecmp_slice_eco1``
   * - ``mopti_ecmp/mopti_ecmp.v``, ``_*.spef``, ``.lef``
     - the routed top and sign-off run ``mopti_ecmp``
     - the same files
   * - ``mopti_ecmp/mopti_ecmp.gds``
     - the top's GDS with the base slice merged in
     - the same top with the ECO slice merged in (``make gds-top-eco1``)
   * - ``mopti_ecmp/mopti_ecmp_*.lib``
     - timing views of the routed top with the base slice's views
     - timing views of the same routed top, on the same parasitics, with the
       ECO slice's views
   * - constraints by mode and port budgets
     - the committed constraints
     - the same files
   * - stand-alone constraints
     - resolved on this hand-off's netlists and parasitics
     - resolved the same way, so the slice's follow the ECO slice's clock
       arrival
   * - ``reports/timing.txt``
     - held to sign-off runs ``ecmp_slice`` and ``mopti_ecmp``
     - held to sign-off runs ``ecmp_slice_eco1`` and ``mopti_ecmp_eco1``

Like ``make handoff``, ``make handoff-eco1`` writes its files whatever the
sign-off verdict, and its timing check only holds them to the sign-off runs'
slack. The verdicts of ECO 1's runs are in ``build/signoff/ecmp_slice_eco1``
and ``build/signoff/mopti_ecmp_eco1`` and must be read before the hand-off is
released. Sign-off's equivalence check proves the ECO's slice netlist equal to
a synthesis of the changed RTL that is built like the base's synthesis, so
that the logic the ECO leaves alone has the same shape in both.

The top's own layout is the same in both. ECO 1's sign-off run of the top
reads the base's routed top with the ECO slice's views and GDS, and its frozen
check holds the netlist, the placement and every layer of the top to the base
(ECO 1's sign-off configuration of the top). The slice keeps its outline, pins,
cells and clock tree, and the layers from V4 up, so the chip's floorplan, pin
access and supply connections do not change with ECO 1.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Outline
     - Area
     - Source
   * - ``mopti_ecmp``
     - 208.008 um by 480.000 um
     - 99,843.8 um2
     - abstract of ``make views-top``
   * - ``ecmp_slice``
     - 87.912 um by 112.320 um
     - 9,874.3 um2
     - abstract of ``make views-slice``

From west to east the top holds a pin margin of 1.080 um, the west station
strip, the west column of slices, the spine, the east column, the east station
strip and the east margin. The strips are 10.152 um wide and the spine
9.720 um. The slices in a column are 6.144 um apart, with end channels of
6.144 um to the north and south, and these gaps carry wires only. The slices
are placed as follows (``make floorplan-top``, floorplan log).

.. list-table::
   :header-rows: 1

   * - Instance
     - Column
     - Orientation
     - Origin
   * - ``u_slice0``
     - west, north end
     - R0
     - 11.232 um, 361.536 um
   * - ``u_slice1``
     - west
     - R0
     - 11.232 um, 243.072 um
   * - ``u_slice2``
     - west
     - R0
     - 11.232 um, 124.608 um
   * - ``u_slice3``
     - west, south end
     - R0
     - 11.232 um, 6.144 um
   * - ``u_slice4``
     - east, north end
     - MY
     - 108.864 um, 361.536 um
   * - ``u_slice5``
     - east
     - MY
     - 108.864 um, 243.072 um
   * - ``u_slice6``
     - east
     - MY
     - 108.864 um, 124.608 um
   * - ``u_slice7``
     - east, south end
     - MY
     - 108.864 um, 6.144 um

In its own frame the slice carries its 643 header and result pins on the west
(outer) edge and its write bus, answers, clock, reset, scan enable and scan
pins on the east (inner) edge, all on M4 and M6. Mirrored in MY, the east
column turns its outer edge to the east strip, so every slice faces the
stations of its pipeline and its inner edge faces the spine.

Pins
----

Every signal pin of the top lies on the die edge. Pipeline ``p``'s pins lie at
the heights of ``u_slice<p>``'s outer pins and on the same layers, so that the
header and result wires cross the strip straight. From the north, each group
holds ``hdr<p>_valid``, ``hdr<p>_data[0]`` to ``[591]``, ``slot<p>_grant``,
``res<p>_valid`` and ``res<p>_data[0]`` to ``[47]``, on M4 and M6 in turn
(M4 for ``hdr<p>_valid`` and every second pin after it). The south pins are on
M5 at a pitch of 0.192 um, every fourth M5 track. The positions below are those
of the abstract of ``make views-top``, with the top in R0.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Span along the edge
   * - pipeline 0 (and 4)
     - west (east)
     - M4, M6
     - y = 363.132 to 472.284 um
   * - pipeline 1 (and 5)
     - west (east)
     - M4, M6
     - y = 244.668 to 353.820 um
   * - pipeline 2 (and 6)
     - west (east)
     - M4, M6
     - y = 126.204 to 235.356 um
   * - pipeline 3 (and 7)
     - west (east)
     - M4, M6
     - y = 7.740 to 116.892 um
   * - ``scan_in``, ``scan_out`` of chains 32 to 35
     - south
     - M5
     - x = 5.484 to 6.828 um
   * - chains 0 to 15
     - south
     - M5
     - x = 92.460 to 98.412 um
   * - ``rst_n``, ``clk``, ``scan_en``, ``core_ready``, chain 40,
       ``ring_rst_n``, ``ring_clk``, ``ring_ready``, chain 41, ``ring_in_*``,
       ``ring_out_*``, in that order
     - south
     - M5
     - x = 99.612 to 108.396 um, at the foot of the spine
   * - chains 16 to 31
     - south
     - M5
     - x = 109.596 to 115.548 um
   * - chains 36 to 39
     - south
     - M5
     - x = 201.180 to 202.524 um
   * - none
     - north
     -
     -

The chip may place the top in any of the four orientations below. Every pin
keeps its layer, and a mirror about the horizontal axis reverses the order of
the pins along the west and east edges, so that pipeline 0 or 4 comes last
from the north.

.. list-table::
   :header-rows: 1

   * - Pins
     - R0
     - MX
     - MY
     - R180
   * - pipelines 0 to 3
     - west, 0 to the north
     - west, 0 to the south
     - east, 0 to the north
     - east, 0 to the south
   * - pipelines 4 to 7
     - east, 4 to the north
     - east, 4 to the south
     - west, 4 to the north
     - west, 4 to the south
   * - clocks, resets, ready, ``scan_en``, scan chains and ring ports
     - south, chains 32 to 35 to the west
     - north, chains 32 to 35 to the west
     - south, chains 32 to 35 to the east
     - north, chains 32 to 35 to the east
   * - no pins
     - north
     - south
     - north
     - south

In R0 and MY all pins lie on the kit's tracks when the origin is a multiple
of 0.048 um in x and of 0.192 um in y, because the width less twice the M5
track offset (207.984 um) is a whole number of M5 pitches. In MX and R180 the
height less twice the track offset is 9,999.5 M4 pitches and 7,499.5 M6
pitches. The 5,144 west and east pins then fall half a track off the kit's M4
and M6 tracks, while the south pins stay on track, and no vertical shift of
the origin puts both layers back on track. Those two orientations would
need a router that reaches pins off track, or a chip track grid offset to
suit. The abstract therefore states ``SYMMETRY Y``, so that a placer that takes
the legal orientations from it offers R0 and MY alone.

The slice's abstract has the same property. Its 733 signal pins lie on the west
and east edges only, 367 on M4 and 366 on M6, and none is on a vertical layer.
A mirror about the vertical axis leaves every pin at its height, so MY keeps
them on track wherever R0 does. In MX and R180 the height less twice the track
offset is 2,339.5 M4 pitches and 1,754.5 M6 pitches, and every pin falls half a
track off. Putting them back would take a vertical shift of 0.024 um modulo
0.048 um for M4 and of 0.032 um modulo 0.064 um for M6, which no origin meets
at once. The slice's abstract therefore states ``SYMMETRY Y`` as well. The top
places the slice in these two orientations only, and every origin is a
multiple of 0.192 um in y (Outline and placement).

.. list-table:: Pin offsets from the kit's tracks, origin on the 0.192 um grid
   :header-rows: 1

   * - Orientation
     - Slice, M4 and M6 pins
     - Top, M4 and M6 pins
     - Top, M5 pins
     - Allowed by the abstracts
   * - R0
     - on track
     - on track
     - on track
     - yes
   * - MX
     - 0.024 um and 0.032 um off
     - 0.024 um and 0.032 um off
     - on track
     - no
   * - MY
     - on track
     - on track
     - on track
     - yes
   * - R180
     - 0.024 um and 0.032 um off
     - 0.024 um and 0.032 um off
     - on track
     - no

The offsets were computed from the pin shapes of both abstracts (``make
views-slice`` and ``make views-top``) against the track grid of the kit's
floorplan settings. They are the same for every pin of a layer.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. In R0 both enter on M5 at the south edge, ``clk`` at x = 99.804 um and
``ring_clk`` at x = 100.908 um, at the foot of the spine. ``clk`` runs up the
spine to a node in each half, which feeds the clock pins of its four slices
and, through the gaps, a node in each station strip. ``ring_clk`` reaches only
the ring node at the south end of the spine. The chip's clock trees end at
these pins. The top's registers are clocked, on average, the insertion delay
below after their pin, and the chip's tree must allow for it to clock them
together with the chip registers that talk to them.

.. list-table:: Insertion delay from the clock pins
   :header-rows: 1

   * - Measure
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, mean over the top's 5,897 rising-edge registers, from an ideal
       edge at the pin
     - 418.3 ps
     - 317.3 ps
     - 259.5 ps
     - ``make views-top``, logs ``views_ss`` to ``views_ff``
   * - ``clk``, spread of the same registers
     - 409.9 to 439.9 ps
     - 311.5 to 332.1 ps
     - 255.1 to 270.6 ps
     - the same
   * - ``clk``, earliest to latest clock tree path in the timing view, rising
       edge of 0 ps slew
     - 402.6 to 479.0 ps
     - 306.3 to 364.8 ps
     - 251.2 to 300.0 ps
     - ``make views-top``, ``mopti_ecmp_<corner>.lib``
   * - ``ring_clk``, the same
     - 88.4 to 95.4 ps
     - 66.2 to 71.1 ps
     - 53.6 to 57.8 ps
     - the same
   * - mean clock arrival in sign-off, ``clk`` and ``ring_clk``
     - 467.9 ps, 102.1 ps
     - 356.3 ps, 75.8 ps
     - 292.0 ps, 61.0 ps
     - sign-off run of the top, run record ``release_1_1``

The first two rows take each register midway between its early and late
arrival. The timing views give the clock tree paths against the slew at the
pin, and a chip tool reads them from there. Sign-off times the layout with the
``BUFx2_ASAP7_75t_L`` driving cell of the layout constraints on ``clk`` and with
parasitics of its own extraction, so its figures are not those that the views
were written with.

Port timing
-----------

The budgets that the top was closed to are these, counted from the mean clock
arrival at its registers (``constraints/mopti_ecmp.shared.sdc``). Those of the
header, grant, result, ring and scan ports are the specification's
(``signoff/mopti_ecmp.limits.toml``), and those of the two ready outputs are
set in the sign-off configuration (``signoff/mopti_ecmp.toml``). A chip path
that keeps within them at each corner meets the top's setup and hold.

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
     - 4,000 ps of the 10 ns shift cycle, also in mode ``func``
     - 0 ps
   * - ``rst_n``, ``ring_rst_n``
     - 1,000 ps to the reset synchronizers, without clock latency
     - no hold check

The constraints drive every input with ``BUFx2_ASAP7_75t_L`` and load every
output with 10 fF, as the specification assumes. ``clk`` carries 30 ps of setup
and 10 ps of hold uncertainty, ``ring_clk`` 300 ps and 10 ps, and every cell and
net is derated by 5% either way. In mode ``func`` the scan ports of chains 0 to
40 have multicycle paths of 10 cycles for setup and 9 for hold, because the
tester drives and samples them at 100 MHz.

All outputs come straight from registers. In the routed netlist the header
data inputs reach station registers through buffers and hold delay cells only,
while ``hdr<p>_valid``, ``slot<p>_grant`` and the ring inputs pass a gate or a
few first, and ``hdr<p>_valid`` also enables a clock gate. The scan ports of
chains 0 to 31 are wired to the slices' scan pins.

Resets and ready outputs
------------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted and released at any time, independently of
each other and of the other clock. Each enters a two-flop synchronizer of its
own clock, whose flops assert at once and release on the clock. ``rst_n`` also
enters a third one, on ``ring_clk`` in the ring node, so that the node sees a
core reset of any width during a write. Their six flops are the only ones with
an asynchronous reset, and every other register resets synchronously. ``clk`` must therefore run while ``rst_n`` is low for
the core to be reset, and ``ring_clk`` likewise for the ring node. The ready
outputs follow the resets as the interface specification, Resets of one
domain, fixes them.

.. list-table::
   :header-rows: 1

   * - Event
     - Ready output
   * - ``rst_n`` falls
     - ``core_ready`` falls on the third ``clk`` edge after it
   * - ``rst_n`` rises
     - ``core_ready`` rises on the fifth or sixth ``clk`` edge after it
   * - ``ring_rst_n`` falls
     - ``ring_ready`` falls on the first ``ring_clk`` edge after it
   * - ``ring_rst_n`` rises
     - ``ring_ready`` rises on the third or fourth ``ring_clk`` edge after it

Headers and grants are accepted only in cycles in which ``core_ready`` is
high, and ring words only while ``ring_ready`` is high. The first header
accepted after a core reset is the one presented in the first cycle of
``core_ready``.

The tables in the SRAMs are not reset and are undefined after power-up. After
both resets, software writes every entry that a lookup can reach through the
ring node before traffic starts. A table write is performed only in a slot
that the pipeline grants, by raising ``slot<p>_grant`` in a cycle in which
``hdr<p>_valid`` is low. A write finishes only when all eight slices have
performed it, so the chip must grant slots on all eight pipelines during this
load.

Supplies and IR drop
--------------------

The macro has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. The timing views
are characterized at 0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C),
the kit's corners. The top's grid has M1 and M2 rails in the strips and the
spine, M7 straps 0.544 um wide with each supply every 10.752 um and one more
pair over the middle of each slice column, which join the slices' M6 supply
pins, and a mesh of M8 and M9 straps 1.6 um wide with each
supply every 8 um. The supply pins of the abstract are the full-height M9
straps, 26 of ``VDD`` and 25 of ``VSS``.

The chip is assumed to feed the macro from bumps over it. ``make sources-top``
places one lattice of 16 um pads for each supply at a 40 um pitch, the two
lattices offset by half a pitch, and puts a feed point on each M9 strap of the
bump's net under each pad. In R0 this gives 60 bumps of each supply, the
first ``VDD`` bump centred at (14.004 um, 10.000 um) and the first ``VSS`` bump
at (34.004 um, 30.000 um), and 120 feed points for each net on M9. They are
committed as the power sources of the top's sign-off configuration. Sign-off's
drop analysis takes these points as ideal supplies. The figures below
therefore hold for a chip that feeds the macro at least as densely and from the
same places, and a chip with other bump positions must repeat the top's
analysis with its own feed points.

The specification's static IR drop of 2% is split between the levels. The
slice's run feeds its M6 supply pins, and the top's run feeds the bump points
and counts the drop down to its cells and the slices' M6 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - slice, from its M6 supply pins
     - 0.5% (3.5 mV)
     - 0.204% (ECO 1: 0.203%)
     - 0.209% (ECO 1: 0.209%)
     - sign-off of the slice and of ECO 1's slice, run record ``release_1_3``
   * - top, from the bump feed points
     - 1.5% (10.5 mV)
     - 1.235% (ECO 1: 1.238%)
     - 1.361% (ECO 1: 1.355%)
     - sign-off of the top and of ECO 1's top, the same record
   * - both levels
     - 2% (14 mV)
     - 1.439% (ECO 1: 1.441%)
     - 1.570% (ECO 1: 1.565%)
     - ``make check-ir`` and ``make checks-eco1``, the same record

These are read at the power of the workload's full-traffic window, 212.5 mW
(213.3 mW with ECO 1),
with every SRAM counted at no less than the specification's estimate (SRAM
views). The top's grid has a pair of M7 straps over the middle of each slice
column, where sign-off's solver draws each slice's current from its pins;
without it the top read 1.430% and 1.489% (run record ``top_ir_drop``). A
chip that feeds the macro more sparsely than the bump lattice above, or runs
the pipelines at full traffic with busier tables, should repeat the analysis. Releases 1.0 and 1.1
were judged on the whole workload run, about a ninth of the logic's power at
traffic, and release 1.1 fails the top's limit at full traffic (1.628% and
1.696%, run record ``power_baseline_1_1``).

The drop rests on the SRAMs' Liberty power (see SRAM views).

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Obstructed in the abstract
   * - ``ecmp_slice``
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6, pins on M6
     - M1 to M6 over the whole outline
   * - ``mopti_ecmp``
     - M1 to M7, M1 for pin access only
     - rails on M1 and M2, straps on M7, mesh on M8 and M9, pins on M9
     - M1 to M9 over the whole outline

Both layer limits are held by sign-off's routing check, which found no net
above M6 in the slice and none above M7 at the top (run record
``release_1_1``). M8 and M9 carry power only. Over a slice the top routes
signals on M7 alone, and its wires from the spine to the strips run in the
gaps and end channels. ASAP7 has no routing layer above M9. The chip therefore
routes nothing over the macro, reaches its signal pins at the edges and joins
its supplies on the M9 straps.

Scan
----

The top has 42 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, all
starting and ending on the south edge. ``scan_en`` high shifts the chains and
opens all clock gates, the SRAMs' included, so every SRAM is clocked in every
shift cycle and the tables do not survive a scan load. The reset synchronizers
are on no chain. In the capture cycle after a load, the registers fed from the
SRAMs' read data capture a word that pattern generation cannot know, since the
SRAMs are black boxes, so these captures must be masked. ``scan_en`` is held by
case analysis in both modes, so its fall ahead of the capture edge is timed in
neither, and the scan controller must settle it a shift period before that
edge. The chains are
stitched in the layout, and in the RTL each scan output follows its scan
input. The layout stitches each chain by location after placement and again,
once the clock tree stands, in the order of its flops' clock tree, so that
neighbours in a chain share a leaf buffer wherever the chain allows. The order
of the registers along a chain is therefore the layout's and is read from the
routed netlist, not from the RTL. ASAP7's scan flop, ``SDFHx1``, has only an
inverted output, so a chain inverts at each register and comes out inverted
when its length is odd.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Length
     - At ``scan_out``
   * - ``4s + k``, for ``s`` 0 to 7 and ``k`` 0 to 3
     - chain ``k`` of ``u_slice<s>``
     - ``clk``
     - 357 for ``k`` = 0, 358 for the others
     - inverted for ``k`` = 0, true for the others
   * - ``32 + p``, for ``p`` 0 to 7
     - stations of pipeline ``p``
     - ``clk``
     - 643
     - inverted
   * - 40
     - update engine and core reset fan-out
     - ``clk``
     - 751
     - inverted
   * - 41
     - ring node
     - ``ring_clk``
     - 240
     - true

The lengths and polarities are those that ``make check-scan-top`` traced and
shifted on the routed netlists of both levels (``CHECK_STAGE=final``). The
check traces every chain through the top's netlist and, for chains 0 to 31,
through the slice's, then shifts a marker and a repeated pattern through all
chains at once at 10 ns with ``scan_en`` high. Each ``scan_out`` must repeat
its ``scan_in`` after the traced number of cycles and with the traced polarity.
It passed in the release run (run record ``release_1_1``). At 10 ns a
load of the longest chain, chain 40, takes 751 cycles, or 7.51 us.

Mode ``shift`` (``constraints/mopti_ecmp.shift.sdc``) holds ``scan_en`` at 1 by
case analysis and times both clocks at 10 ns, with 300 ps of setup and 10 ps of
hold uncertainty. It reads the same port budgets as mode ``func``, so the scan
ports have 4,000 ps in and out, and the functional ports keep their budgets
and their hold checks. Sign-off timed both modes on the layout (run record
``release_1_1``). In mode ``shift`` it found +274.2 ps of setup slack at SS
and +0.6 ps of hold slack at FF.

The wires of chains 0 to 31 between the top's scan ports and the slices are
laid out by the top's placement, not by its repairs. Each has
``BUFx4f_ASAP7_75t_R`` repeaters at even steps of at most 90 um, and a scan
output one more at its port, on wires of twice the usual width between the
repeaters. These are buffers, so the chains keep the polarities above. Their
delays, and the budgets derived from them, are given in Slice port budgets,
section Shift mode. The top needs no hold padding on them in mode ``shift``. In
mode ``func``, where the slice's scan inputs keep the 0 ps minimum delay of
every input, the wires to ``u_slice3`` and ``u_slice7`` arrive early, and the
top's hold ECO puts one ``HB1xp67`` in front of each of those eight slice pins
(Mopti-ECMP plan, Hold padding). A chip flow that builds its own scan wires to
the slices should hold the same budget.

The slice's own ``shift`` constraints give its scan ports 4,525 ps in and
4,675 ps out, with -75 ps of minimum delay both ways (Slice port budgets,
section Shift mode). They apply only to the slice's stitched netlist: before
its chains are stitched, each of its scan outputs follows its scan input, and
that path has only 500 ps less its own delay.

SRAM views
----------

The slices' SRAMs, ``fakeram7_256x32`` and ``fakeram_256x64``, have one
Liberty view, a typical one, which every corner reads. It gives 50 ps of setup
and hold at every corner and read data about 218 ps after the clock edge
(Mopti-ECMP plan, Slice pipeline). The slice's constraints derate these macros
by 10% either way, in place of the 5% that the other cells receive, to stand in
for the missing corners. Their power is the figure that their Liberty gives,
mainly the energy of the clock pin on each edge, plus the sign-off
configuration's allowance (below). The following rest on these views and are
estimates:

- every path into and out of an SRAM at SS and FF, inside the slice, and so
  the slice's setup and hold slack where such paths set it. In the routed
  netlist every slice input ends at a register or a clock gate's enable and
  every slice output comes from a register, and the top has no SRAM outside
  the slices, so the port timing of the views does not rest on the SRAM
  views;
- the power of both levels, and the IR drop of both levels, which is computed
  from that power;
- the merged GDS, whose SRAM cells are empty, so the chip's DRC and LVS
  cannot be complete until real macro layouts are placed in them.

Each SRAM is clocked through a clock gate of its own, in its wrapper, whose
enable is the macro's ``ce_in`` and whose test enable is ``scan_en``. A macro
therefore receives a clock edge only in the cycles that read or write it, and
in every cycle while ``scan_en`` is high, so a scan load overwrites the tables
(Mopti-ECMP plan, Clock tree). The two macros of a table are interleaved on
the lowest bit of the word address. Since a gated macro's Liberty power falls
below the specification's estimate for one read every cycle, the slice's
sign-off configuration adds 1.46 mW to each ``fakeram_256x64`` and 0.03 mW to
each ``fakeram7_256x32``, the estimate less the Liberty power of the least
active macro of each type on the workload's window. A chip that runs other
tables, on which a macro reads less often, should size that allowance again.
The top counts each of its eight slices at the power of the slice's sign-off
run, whose activity is that of ``u_slice0``, allowance included.

.. list-table:: Power on the workload's full-traffic window, TT (estimate)
   :header-rows: 1

   * - Level
     - Power with the allowance
     - Without it
     - Of it in the SRAMs or slices
     - Run
   * - ``ecmp_slice``
     - 24.08 mW
     - 18.18 mW
     - 7.65 mW in the six SRAMs, 5.90 mW allowance
     - sign-off of the slice, run record ``release_1_3``
   * - ``mopti_ecmp``
     - 212.5 mW
     - 165.3 mW
     - 192.6 mW in the eight slices
     - sign-off of the top, the same record
   * - ``ecmp_slice``, ECO 1
     - 24.17 mW
     - 18.23 mW
     - 7.71 mW in the six SRAMs
     - sign-off of ECO 1's slice, the same record
   * - ``mopti_ecmp``, ECO 1
     - 213.3 mW
     - 165.7 mW
     - 193.4 mW in the eight slices
     - sign-off of ECO 1's top, the same record

The window is the 2,087 cycles of the workload run in which all eight
pipelines present a header in every cycle (20,523.5 to 22,610.5 ns). Over the
whole run, as releases 1.0 and 1.1 were judged, the same figures are far lower,
since most of the run writes the tables over the ring.
