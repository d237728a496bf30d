Flat timing of Mopti-ECMP
=========================

``mopti_ecmp`` contains eight copies of the hardened partition ``ecmp_slice``
(``u_slice0`` to ``u_slice7``), each signed off alone against its port budgets
(Slice port budgets). The flat run below times the whole design at once, with
every slice's own netlist and parasitics in place, and holds each slice port
against the slack that the slice predicts alone. The same boundary paths are
also timed with the top alone, each slice read as a cell of its timing view,
which is how a chip flow sees the macro.

The figures are from the release run of commit 8452896 (run record
``release_1_3``), timed by ``make handoff``, except where an earlier release
is named. Every file named below is written by ``make handoff`` under
``build/handoff``, and by ``make handoff-eco1`` under ``build/eco1/handoff``
for ECO 1's design (section ECO 1).

What was read
-------------

Each mode and corner is timed in three sessions of the router's timer
(``HANDOFF_STA``, ``tools/README.rst``), written by ``scripts/handoff_flat``
with ``scripts/flat_timing.tcl`` and ``scripts/handoff_views.tcl``.

.. list-table::
   :header-rows: 1

   * - Session
     - Netlists
     - Parasitics
     - Constraints
   * - slice alone, for the budgets
     - ``ecmp_slice/ecmp_slice.v``
     - ``ecmp_slice/ecmp_slice_ss.spef`` or ``_ff.spef``
     - ``ecmp_slice/ecmp_slice.MODE.CORNER.sdc``
   * - flat
     - ``ecmp_slice/ecmp_slice.v`` and ``mopti_ecmp/mopti_ecmp.v``, linked
       as ``mopti_ecmp``
     - ``mopti_ecmp/mopti_ecmp_ss.spef`` or ``_ff.spef``, and the slice's
       SPEF of the corner read eight times, with ``read_spef -path
       u_slice0`` to ``-path u_slice7``
     - ``mopti_ecmp/mopti_ecmp.MODE.CORNER.sdc``
   * - top with the slice's views
     - ``mopti_ecmp/mopti_ecmp.v``, the slices as cells of
       ``ecmp_slice/ecmp_slice_ss.lib`` or ``_ff.lib``
     - ``mopti_ecmp/mopti_ecmp_ss.spef`` or ``_ff.spef``
     - ``mopti_ecmp/mopti_ecmp.MODE.CORNER.sdc``

The SPEFs are those that sign-off extracted from the routed layouts, and the
SDCs are the stand-alone constraints of the hand-off, in which the mean clock
arrival of the layout's constraints is resolved into numbers for that level
and corner. The slice budgets are therefore the slice's sign-off slack port by
port (the output ports agree with sign-off's own figures within 0.25 ps), and
the top's port delays are those that the top was signed off with.

The standard cells are ASAP7's LVT, RVT and SLVT Liberty at SS or FF, with the
register libraries taken without the ``when`` condition on the clock gates'
falling ``CLK`` to ``GCLK`` arc, as in sign-off. The SRAMs have a single
view. Every clock is propagated. The constraints apply 5% derates, early and
late, on cells and nets. In the flat session only the top's constraints are
read, so the SRAMs inside the slices take the top's 5% where the slice's own
constraints give them 10%.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 ns, uncertainty 30 ps setup and 10 ps hold
     - 10 ns, 300 ps and 10 ps
     - 0
   * - ``shift``
     - 10 ns, 300 ps and 10 ps
     - 10 ns, 300 ps and 10 ps
     - 1

A slice input is judged at the slice registers that its pin feeds and an
output at the top's loads of its pin, in all three sessions, except that the
top with views judges an input at the view's own check on the pin. The budget
of a port is the slack of the slice alone at that port under its own
constraints: at the registers that an input feeds, and at the output port
itself. "Flat less budget" is the flat slack less the budget, port by port,
and a negative figure means that the slice alone promised more than the flat
design gives. Ports are grouped into interfaces:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
   * - ``hdr``
     - ``hdr_valid``, ``hdr_data``
   * - ``slot``
     - ``slot_grant``
   * - ``res``
     - ``res_valid``, ``res_data``
   * - ``wr``
     - ``wr_valid``, ``wr_abort``, ``wr_table``, ``wr_addr``, ``wr_data``,
       ``wr_ack``, ``wr_applied``
   * - ``scan``
     - ``scan_in``, ``scan_out``
   * - ``rst_n``
     - ``rst_n``

``clk`` and ``scan_en`` are left out, the one a clock and the other held by
case analysis.

Whole design
------------

From ``flat_timing/summary.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat WNS
     - Flat TNS
     - Flat worst hold
     - Top with views, WNS
     - Top with views, worst hold
   * - ``func``
     - SS
     - +78.6 ps
     - 0
     - +18.6 ps
     - +266.9 ps
     - +18.6 ps
   * - ``func``
     - FF
     - +356.5 ps
     - 0
     - +0.5 ps
     - +356.5 ps
     - +0.5 ps
   * - ``shift``
     - SS
     - +326.8 ps
     - 0
     - +18.6 ps
     - +326.8 ps
     - +18.6 ps
   * - ``shift``
     - FF
     - +670.4 ps
     - 0
     - +0.5 ps
     - +670.4 ps
     - +0.5 ps

The flat design has no violation in either mode at either corner. The flat
WNS at SS in mode ``func`` (+78.6 ps) lies inside a slice, the slice's own
worst path (+78.9 ps at sign-off), since the top with views has +266.9 ps. The
top with views gives the top's sign-off figures within 0.1 ps in mode ``func``
(+266.8 ps and +0.48 ps). In mode ``shift`` the router's timer gives 6.3 ps
less setup slack at SS and 2.7 ps less at FF than sign-off (+333.1 ps and
+673.1 ps), as in releases 1.1 and 1.2. That difference was not traced.

Slice ports against their budgets
---------------------------------

The worst flat less budget of each instance and interface, setup then hold,
in mode ``func``, from ``flat_timing/interfaces.tsv`` (which also holds the
slacks themselves). At SS:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``hdr``
     - ``slot``
     - ``res``
     - ``wr``
     - ``scan``
     - ``rst_n``
   * - ``u_slice0``
     - +298.2 / +34.9
     - +299.5 / +57.6
     - +139.4 / +67.2
     - +153.9 / +38.3
     - +4,913.4 / +285.4
     - +199.7 / +147.4
   * - ``u_slice1``
     - +305.5 / +34.9
     - +312.0 / +45.2
     - +130.6 / +77.5
     - +284.4 / +62.6
     - +5,001.4 / +232.5
     - +255.6 / +97.6
   * - ``u_slice2``
     - +287.8 / +44.2
     - +289.9 / +68.1
     - +148.8 / +59.1
     - +281.6 / +37.5
     - +5,104.7 / +126.5
     - +272.1 / +91.7
   * - ``u_slice3``
     - +287.5 / +50.6
     - +299.8 / +59.3
     - +138.8 / +67.3
     - +130.7 / +36.4
     - +5,230.8 / +24.3
     - +276.8 / +86.3
   * - ``u_slice4``
     - +301.0 / +38.2
     - +314.1 / +45.2
     - +126.5 / +78.6
     - +150.8 / +61.0
     - +4,947.9 / +299.2
     - +245.3 / +109.4
   * - ``u_slice5``
     - +297.9 / +34.5
     - +296.5 / +61.6
     - +136.7 / +68.7
     - +284.0 / +61.5
     - +5,019.4 / +171.6
     - +241.6 / +113.3
   * - ``u_slice6``
     - +284.3 / +47.6
     - +289.7 / +68.1
     - +150.6 / +56.8
     - +283.7 / +46.3
     - +5,126.2 / +108.6
     - +243.2 / +112.3
   * - ``u_slice7``
     - +285.9 / +56.3
     - +294.6 / +64.8
     - +144.7 / +63.5
     - +133.3 / +37.5
     - +5,243.4 / +23.7
     - +285.6 / +77.9

At FF:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``hdr``
     - ``slot``
     - ``res``
     - ``wr``
     - ``scan``
     - ``rst_n``
   * - ``u_slice0``
     - +341.7 / +14.9
     - +344.3 / +28.6
     - +148.8 / +83.0
     - +268.0 / +30.5
     - +5,078.9 / +155.5
     - +294.9 / +70.4
   * - ``u_slice1``
     - +347.0 / +14.7
     - +351.1 / +21.9
     - +143.9 / +89.1
     - +332.7 / +30.9
     - +5,130.7 / +121.2
     - +321.4 / +47.4
   * - ``u_slice2``
     - +332.5 / +22.3
     - +335.1 / +37.6
     - +157.5 / +74.2
     - +334.3 / +33.2
     - +5,193.9 / +56.7
     - +328.4 / +42.2
   * - ``u_slice3``
     - +336.9 / +25.6
     - +342.2 / +31.5
     - +150.9 / +81.0
     - +264.2 / +31.9
     - +5,264.2 / +7.5
     - +331.9 / +39.9
   * - ``u_slice4``
     - +346.4 / +16.9
     - +350.8 / +23.0
     - +143.1 / +87.6
     - +267.0 / +30.2
     - +5,092.5 / +156.4
     - +316.3 / +51.8
   * - ``u_slice5``
     - +339.0 / +15.3
     - +340.1 / +32.0
     - +149.8 / +81.0
     - +335.3 / +30.5
     - +5,138.4 / +92.3
     - +314.8 / +53.4
   * - ``u_slice6``
     - +332.0 / +23.1
     - +336.5 / +36.5
     - +157.1 / +74.2
     - +334.7 / +32.2
     - +5,201.0 / +54.3
     - +314.1 / +54.8
   * - ``u_slice7``
     - +335.7 / +26.7
     - +338.1 / +35.1
     - +154.8 / +77.6
     - +262.0 / +33.6
     - +5,266.9 / +7.1
     - +335.6 / +36.4

Every functional port of every slice is within its budget in both modes at
both corners. The least margins are 34.5 ps of hold at SS on the header inputs
of ``u_slice5``, 14.7 ps of hold at FF on the header inputs of ``u_slice1``,
and 126.5 ps of setup at SS on the result outputs of ``u_slice4``.

The scan ports are within their budgets too. The scan inputs of ``u_slice3``
and ``u_slice7``, whose wires from the top's scan ports are the shortest, with
one planned repeater each (run record ``scan_wires``), arrived earlier than the
0 ps minimum input delay that the slice's budget gives every input in mode
``func``: in the release runs of 37fdf18 this report read them up to 5.8 ps
under their budgets at FF and 4.5 ps at SS, and ``make check-flat-timing``
0.7 to 1.8 ps under at FF, at 77.5 ps or more of flat hold slack. The top's
hold ECO now puts one ``HB1xp67`` in front of each of these eight pins
(Mopti-ECMP plan, Hold padding), and they read 7.1 to 7.5 ps over their
budgets at FF and 23.7 to 24.3 ps at SS; ``make check-flat-timing``, whose
flat session measures the top's mean clock arrival over every register, the
slices' included, where the stand-alone constraints take sign-off's reference
register, reads them at least 10.5 ps over at FF. A budget for the scan inputs
in mode ``func`` taken from the planned wires, as in mode ``shift`` (-75 ps),
settles the check as well, but changes the slice's layout, and the top's
header padding with it (run record ``scan_budget_func``).

In mode ``shift`` the functional ports keep the margins of mode ``func``. The
scan ports differ. Each figure below is the worst over the ports and
instances, so the three need not come from one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan`` setup, flat / budget / flat less budget
     - ``scan`` hold, flat / budget / flat less budget
   * - SS
     - +4,882.1 / +4,593.5 / +111.2 ps (``u_slice0``)
     - +208.0 / +109.2 / +98.7 ps (``u_slice7``)
   * - FF
     - +5,271.2 / +4,835.8 / +278.6 ps (``u_slice4``)
     - +90.5 / +7.4 / +82.1 ps (``u_slice7``)

Timing views against flat
-------------------------

The top with the slice's views gives these differences to the flat slack on
the same ports (flat less views, the worst over the eight instances, which
differ by up to 2.4 ps). A negative figure means the views are optimistic.

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``hdr``
     - -0.5 ps
     - -8.6 ps
     - +0.0 ps
     - -5.0 ps
   * - ``slot``
     - +4.9 ps
     - -4.2 ps
     - +2.8 ps
     - -2.8 ps
   * - ``res``
     - -0.9 ps
     - -5.7 ps
     - -1.6 ps
     - -1.7 ps
   * - ``wr``
     - +0.3 ps
     - -3.9 ps
     - +0.4 ps
     - -1.5 ps
   * - ``scan``
     - +1.4 ps
     - -13.0 ps
     - +0.5 ps
     - -5.5 ps
   * - ``rst_n``
     - +1.1 ps
     - -1.4 ps
     - +1.0 ps
     - -1.0 ps

The modes give the same differences. The views of the release are optimistic
for hold on every interface at both corners, by up to 13.0 ps on the scan
outputs and 8.6 ps on the header inputs at SS, and 5.5 ps at FF. Release
1.0, whose slice views were written with the kit's own register libraries
rather than sign-off's, had the same hold gap.

The header inputs' gap is close to 5% of the slice's mean insertion, but the
views do carry the derate. The cause is the parasitics that the views were
written on (run record ``slice_views``). Path against path, the two sessions
agree outside the slice: the top's clock reaches the slice's ``clk`` pin
within 0.6 ps, the clock reconvergence pessimism removal and the uncertainty
are equal, the 5% derates are applied once in each, and the views' tables are
looked up at the real slews and loads. The slice's own part of each check
differs. The views of the release were written on the router's extraction of
the routed slice, which gives its nets 7.3% more capacitance than sign-off's
extraction that flat timing reads. The data paths behind the ports, mostly
delay cells and flops driving long wires, are then slower in the views, which
lowers an input's hold constraint and lengthens an output's clock-to-output.
On ``hdr_data[318]`` of ``u_slice6`` at SS the slice's part of the hold check
is 104.2 ps flat and 95.3 ps in the release view, and on ``scan_out[1]`` the
clock-to-output is 442.2 ps flat and 455.0 ps in the view.

``make views-slice`` now reads sign-off's parasitics of the routed slice.
Views written so from the release 1.1 layout, and timed as above on the same
hand-off files, give these differences (flat less views, the worst over the
eight instances):

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``hdr``
     - -0.0 ps
     - +0.0 ps
     - -0.0 ps
     - +0.0 ps
   * - ``slot``
     - -0.0 ps
     - +0.0 ps
     - -0.0 ps
     - +0.0 ps
   * - ``res``
     - -0.0 ps
     - -0.1 ps
     - -0.0 ps
     - -0.0 ps
   * - ``wr``
     - -0.0 ps
     - -0.1 ps
     - -0.0 ps
     - +0.0 ps
   * - ``scan``
     - -0.0 ps
     - -0.1 ps
     - -0.0 ps
     - +0.0 ps
   * - ``rst_n``
     - -0.0 ps
     - +0.0 ps
     - -0.0 ps
     - +0.0 ps

A chip flow that times ``mopti_ecmp`` with the slice's views of release 1.1
should keep 13.0 ps of hold margin at SS and 5.5 ps at FF on the slices'
boundaries.

On the layouts of release 1.2, with views written on sign-off's parasitics,
the difference is one uniform shift on every port and instance (flat less
views, the worst over the eight instances, the same in both modes):

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``hdr``, ``slot``, ``rst_n`` (inputs)
     - -2.7 ps
     - +3.1 ps
     - -2.0 ps
     - +2.1 ps
   * - ``res`` (outputs)
     - +3.0 ps
     - -2.7 ps
     - +2.1 ps
     - -2.0 ps
   * - ``wr``, ``scan`` (both)
     - -2.7 ps
     - -2.8 ps
     - -2.0 ps
     - -2.0 ps

The whole shift lies in the top's last clock buffer ahead of each slice
(``clk_slices_N``), which is 2.9 ps slower at SS and 2.2 ps at FF with the
views than flat, on ``u_slice1``. In release 1.2 the slice's first clock
buffer sits about 77 um of wire from the ``clk`` pin, where in release 1.1 it
sat beside it, so the slice's ``clk`` net is 10.05 fF behind 1,158 ohm at SS
against 0.17 fF behind 114 ohm. The views put that capacitance at the pin,
while flat timing sees the wire's resistance in front of it, so the buffer
feels 21.1 fF with the views against 15.7 fF flat. From the buffer's output
on, the slice's part of each check agrees within 0.04 ps, and the clock
reconvergence credit and uncertainty are equal. A trial with the views' pin
capacitance lowered by hand to 9.3 fF brought every interface within 0.6 ps,
but that figure is fitted to one layout and was not adopted. A chip flow that
times ``mopti_ecmp`` with the views of release 1.2 should keep 2.8 ps of hold
margin at SS and 2.0 ps at FF on the slices' boundaries.

The slice's clock tree now starts at a root buffer beside the ``clk`` pin,
which drives the wire to the tree builder's root (Mopti-ECMP integration
notes, Hand-off files). The pin then loads one buffer input, 0.18 fF of wire
behind 114 ohm at SS, and the views' pin capacitance falls from 11.21 fF to
1.34 fF. On the slice and top rebuilt so, the views agree with flat timing
within 0.1 ps for setup and hold on every interface, at SS and FF and in both
modes (run record ``slice_clock_root``). Views written from such a layout need
no hold margin for this effect.

On the layouts of release 1.3 the views agree with flat timing within 0.1 ps
for setup and hold on every interface and instance, at SS and FF in both modes
(``flat_timing/interfaces.tsv``), and so do the views of ECO 1's slice (section
ECO 1).

ECO 1
-----

``make handoff-eco1`` times ECO 1's design in the same way, with the ECO
slice's netlist, parasitics and views in all eight places and the base's top,
into ``build/eco1/handoff/flat_timing``. From the same release run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat WNS
     - Flat worst hold
     - Top with views, WNS
     - Top with views, worst hold
   * - ``func``
     - SS
     - +0.5 ps
     - +18.6 ps
     - +266.9 ps
     - +18.6 ps
   * - ``func``
     - FF
     - +356.5 ps
     - +0.5 ps
     - +356.5 ps
     - +0.5 ps
   * - ``shift``
     - SS
     - +326.8 ps
     - +18.6 ps
     - +326.8 ps
     - +18.6 ps
   * - ``shift``
     - FF
     - +670.4 ps
     - +0.5 ps
     - +670.4 ps
     - +0.5 ps

Flat TNS is 0 in every mode and corner. The flat WNS at SS in mode ``func``
lies inside a slice, on the ECO's path: the router's timer, in which these
sessions run, reads it at +0.5 ps, where sign-off and OpenSTA read the ECO's
slice alone at +62.3 ps (``make eco1-paths``). The gap sits in the detect's
``NAND4xp25`` and ``NOR4xp25``, to which the router's timer adds 37.8 ps and
18.6 ps for inputs that switch together, a term that OpenSTA and sign-off do
not have (``make eco1-paths-router``, run record ``eco1_path_timers``).
Every port is within its budget; the least margins are 33.0 ps of hold at SS
and 14.1 ps at FF on the header inputs of ``u_slice5`` and ``u_slice1``, and
124.6 ps of setup at SS on the result outputs of ``u_slice4``, within 2 ps of
the base. The padded scan inputs
of ``u_slice3`` and ``u_slice7`` read 6.4 ps or more over their budgets at FF
and 22.2 ps or more at SS. In mode ``shift`` the least scan margins are
+113.1 ps of setup at SS and +81.4 ps of hold at FF. The views agree with flat
timing within 0.1 ps on every interface, at SS and FF, in both modes.

Limits of the run
-----------------

- Only SS and FF are timed flat. TT is not.
- The SRAMs take 5% derates flat, against 10% in the slice alone.
- A port's figure is the worst over its bits and over the registers or loads
  on its path. No path was traced beyond the worst.
- The runs read the hand-off files of one build. The stand-alone SDCs and the
  budgets change with each layout and are written again by ``make handoff``.
