Flat timing of Mopti-ECMP
=========================

``mopti_ecmp`` contains eight copies of the hardened partition ``ecmp_slice``
(``u_slice0`` to ``u_slice7``), each signed off alone against its port budgets
(Slice port budgets). The flat run below times the whole design at once, with
every slice's own netlist and parasitics in place, and holds each slice port
against the slack that the slice predicts alone. The same boundary paths are
also timed with the top alone, each slice read as a cell of its timing view,
which is how a chip flow sees the macro.

The figures are from the clean-clone run of commit 80ac4b1 (run record
``top_hold_cells``), timed by ``make handoff``, except where a release is
named. Every file named below is written by ``make handoff`` under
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
     - +26.1 ps
     - +244.7 ps
     - +26.1 ps
   * - ``func``
     - FF
     - +344.7 ps
     - 0
     - +1.1 ps
     - +344.7 ps
     - +1.1 ps
   * - ``shift``
     - SS
     - +360.5 ps
     - 0
     - +26.1 ps
     - +360.5 ps
     - +26.1 ps
   * - ``shift``
     - FF
     - +687.3 ps
     - 0
     - +1.1 ps
     - +687.3 ps
     - +1.1 ps

The flat design has no violation in either mode at either corner. The flat
WNS at SS in mode ``func`` (+78.6 ps) lies inside a slice, the slice's own
worst path (+78.9 ps at sign-off), since the top with views has +244.7 ps. The
top with views gives the top's sign-off figures within 0.1 ps in both modes
(+244.6 ps and +1.11 ps in mode ``func``, +360.5 ps and +687.4 ps of setup in
mode ``shift``). On the layouts of releases 1.1 to 1.3 the router's timer read
6.3 ps less setup slack at SS in mode ``shift`` than sign-off, and 2.7 ps less
at FF; on this layout it reads the same. That difference was not traced.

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
     - +297.9 / +38.7
     - +304.5 / +52.8
     - +136.2 / +69.4
     - +155.1 / +48.5
     - +4,894.3 / +280.2
     - +217.2 / +132.2
   * - ``u_slice1``
     - +299.0 / +38.9
     - +292.3 / +63.0
     - +140.0 / +65.2
     - +265.1 / +62.2
     - +4,985.9 / +201.6
     - +279.0 / +78.2
   * - ``u_slice2``
     - +283.9 / +38.4
     - +288.0 / +69.3
     - +151.5 / +55.9
     - +281.7 / +47.8
     - +5,110.8 / +117.9
     - +243.5 / +114.2
   * - ``u_slice3``
     - +294.7 / +40.5
     - +303.2 / +55.2
     - +143.3 / +63.0
     - +105.5 / +37.5
     - +5,233.4 / +27.8
     - +282.2 / +80.7
   * - ``u_slice4``
     - +302.9 / +37.2
     - +305.8 / +50.0
     - +133.2 / +72.3
     - +167.3 / +59.2
     - +4,923.9 / +273.6
     - +251.2 / +105.0
   * - ``u_slice5``
     - +297.3 / +41.2
     - +304.8 / +51.9
     - +134.3 / +71.2
     - +283.1 / +61.3
     - +5,006.6 / +191.2
     - +238.4 / +115.3
   * - ``u_slice6``
     - +288.1 / +42.3
     - +297.7 / +60.8
     - +139.7 / +65.2
     - +284.0 / +43.6
     - +5,098.4 / +109.8
     - +246.6 / +110.0
   * - ``u_slice7``
     - +294.4 / +39.5
     - +300.3 / +58.5
     - +141.9 / +68.1
     - +148.3 / +45.5
     - +5,232.6 / +29.0
     - +287.0 / +75.4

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
     - +342.1 / +17.6
     - +344.9 / +27.6
     - +148.6 / +82.5
     - +265.8 / +29.5
     - +5,071.3 / +151.4
     - +302.6 / +63.9
   * - ``u_slice1``
     - +341.5 / +18.2
     - +339.4 / +32.0
     - +150.5 / +80.5
     - +328.1 / +30.8
     - +5,118.3 / +103.0
     - +332.6 / +36.8
   * - ``u_slice2``
     - +333.6 / +17.8
     - +337.6 / +35.1
     - +155.4 / +76.3
     - +334.0 / +33.0
     - +5,194.2 / +58.8
     - +315.3 / +54.3
   * - ``u_slice3``
     - +337.8 / +19.6
     - +343.1 / +29.8
     - +153.4 / +78.1
     - +248.8 / +31.6
     - +5,264.1 / +6.0
     - +335.1 / +36.5
   * - ``u_slice4``
     - +345.4 / +15.8
     - +347.7 / +24.5
     - +145.5 / +86.1
     - +274.0 / +29.1
     - +5,072.8 / +145.4
     - +317.2 / +51.4
   * - ``u_slice5``
     - +341.7 / +18.8
     - +346.3 / +26.1
     - +146.9 / +84.2
     - +336.0 / +29.8
     - +5,127.5 / +99.1
     - +313.6 / +54.0
   * - ``u_slice6``
     - +339.6 / +19.2
     - +342.5 / +30.8
     - +149.9 / +80.9
     - +334.9 / +32.8
     - +5,187.8 / +56.0
     - +315.5 / +53.7
   * - ``u_slice7``
     - +337.3 / +18.5
     - +341.7 / +31.6
     - +152.5 / +80.8
     - +262.7 / +31.4
     - +5,261.5 / +6.6
     - +336.9 / +34.6

Every functional port of every slice is within its budget in both modes at
both corners. The least margins are 37.2 ps of hold at SS and 15.8 ps at FF on
the header inputs of ``u_slice4``, and 105.5 ps of setup at SS on the write
inputs of ``u_slice3``.

The scan ports are within their budgets too. The scan inputs of ``u_slice3``
and ``u_slice7``, whose wires from the top's scan ports are the shortest, with
one planned repeater each (run record ``scan_wires``), arrived earlier than the
0 ps minimum input delay that the slice's budget gives every input in mode
``func``: in the release runs of 37fdf18 this report read them up to 5.8 ps
under their budgets at FF and 4.5 ps at SS, and ``make check-flat-timing``
0.7 to 1.8 ps under at FF, at 77.5 ps or more of flat hold slack. The top's
hold ECO now puts one ``HB1xp67`` in front of each of these eight pins
(Mopti-ECMP plan, Hold padding), and they read 6.0 to 6.6 ps over their
budgets at FF and 27.8 to 29.0 ps at SS; ``make check-flat-timing``, whose
flat session measures the top's mean clock arrival over every register, the
slices' included, where the stand-alone constraints take sign-off's reference
register, reads them at least 13.4 ps over at FF. A budget for the scan inputs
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
     - +4,842.8 / +4,593.5 / +105.0 ps (``u_slice0``)
     - +217.5 / +109.2 / +102.8 ps (``u_slice3``)
   * - FF
     - +5,262.1 / +4,835.8 / +280.2 ps (``u_slice0``)
     - +88.9 / +7.4 / +81.0 ps (``u_slice3``)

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

On the layouts of release 1.3 and of 80ac4b1 the views agree with flat timing
within 0.1 ps for setup and hold on every interface and instance, at SS and FF
in both modes (``flat_timing/interfaces.tsv``), and so do the views of ECO 1's
slice (section ECO 1).

ECO 1
-----

``make handoff-eco1`` times ECO 1's design in the same way, with the ECO
slice's netlist, parasitics and views in all eight places and the base's top,
into ``build/eco1/handoff/flat_timing``. From the same run:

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
     - +26.1 ps
     - +244.7 ps
     - +26.1 ps
   * - ``func``
     - FF
     - +344.7 ps
     - +1.1 ps
     - +344.7 ps
     - +1.1 ps
   * - ``shift``
     - SS
     - +360.5 ps
     - +26.1 ps
     - +360.5 ps
     - +26.1 ps
   * - ``shift``
     - FF
     - +687.3 ps
     - +1.1 ps
     - +687.3 ps
     - +1.1 ps

Flat TNS is 0 in every mode and corner. The flat WNS at SS in mode ``func``
lies inside a slice, on the ECO's path: the router's timer, in which these
sessions run, reads it at +0.5 ps, where sign-off and OpenSTA read the ECO's
slice alone at +62.3 ps (``make eco1-paths``). The gap sits in the detect's
``NAND4xp25`` and ``NOR4xp25``, to which the router's timer adds 37.8 ps and
18.6 ps for inputs that switch together, a term that OpenSTA and sign-off do
not have (``make eco1-paths-router``, run record ``eco1_path_timers``). Every
port is within its budget; the least margins are 35.7 ps of hold at SS and 15.1
ps at FF on the header inputs of ``u_slice4``, and 103.5 ps of setup at SS on
the write inputs of ``u_slice3``, within 2 ps of the base. The padded scan
inputs of ``u_slice3`` and ``u_slice7`` read 5.3 ps or more over their budgets
at FF and 26.3 ps or more at SS. In mode ``shift`` the least scan margins are
+107.0 ps of setup at SS and +80.3 ps of hold at FF. The views agree with flat
timing within 0.1 ps on every interface, at SS and FF, in both modes.

Limits of the run
-----------------

- Only SS and FF are timed flat. TT is not.
- The SRAMs take 5% derates flat, against 10% in the slice alone.
- A port's figure is the worst over its bits and over the registers or loads
  on its path. No path was traced beyond the worst.
- The runs read the hand-off files of one build. The stand-alone SDCs and the
  budgets change with each layout and are written again by ``make handoff``.
