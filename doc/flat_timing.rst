Flat timing of Mopti-ECMP
=========================

``mopti_ecmp`` contains eight copies of the hardened partition ``ecmp_slice``
(``u_slice0`` to ``u_slice7``), each signed off alone against its port budgets
(Slice port budgets). The flat run below times the whole design at once, with
every slice's own netlist and parasitics in place, and holds each slice port
against the slack that the slice predicts alone. The same boundary paths are
also timed with the top alone, each slice read as a cell of its timing view,
which is how a chip flow sees the macro.

The figures are from the release run of commit 23ab1f8 (run record
``release_1_1``), timed by ``make handoff``. Every file named below is written
by ``make handoff`` under ``build/handoff``.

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
     - +43.1 ps
     - 0
     - +25.4 ps
     - +201.0 ps
     - +25.4 ps
   * - ``func``
     - FF
     - +326.7 ps
     - 0
     - +0.6 ps
     - +326.7 ps
     - +0.6 ps
   * - ``shift``
     - SS
     - +267.9 ps
     - 0
     - +25.4 ps
     - +267.9 ps
     - +25.4 ps
   * - ``shift``
     - FF
     - +648.1 ps
     - 0
     - +0.6 ps
     - +648.1 ps
     - +0.6 ps

The flat design has no violation in either mode at either corner. The flat
WNS at SS in mode ``func`` (+43.1 ps) lies inside a slice, since the top with
views has +201.0 ps. In mode ``func`` the top with views gives the top's
sign-off figures. In mode ``shift`` the router's timer gives 6.3 ps less setup
slack at SS and 2.8 ps less at FF than sign-off (+274.2 ps and +650.9 ps). That
difference was not traced.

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
     - +311.9 / +30.6
     - +313.4 / +43.4
     - +128.6 / +81.4
     - +114.1 / +53.4
     - +4,505.6 / +568.1
     - +253.6 / +101.0
   * - ``u_slice1``
     - +307.6 / +25.4
     - +304.4 / +53.4
     - +133.5 / +77.1
     - +288.0 / +51.8
     - +4,632.8 / +392.4
     - +263.7 / +92.2
   * - ``u_slice2``
     - +298.9 / +43.2
     - +303.1 / +57.2
     - +146.9 / +68.5
     - +269.3 / +48.9
     - +4,871.1 / +210.7
     - +237.8 / +118.7
   * - ``u_slice3``
     - +299.1 / +41.9
     - +300.6 / +59.0
     - +144.7 / +66.4
     - +82.1 / +48.7
     - +5,135.7 / +39.1
     - +285.2 / +76.6
   * - ``u_slice4``
     - +299.2 / +34.6
     - +305.8 / +51.9
     - +134.9 / +73.3
     - +176.0 / +52.4
     - +4,567.1 / +506.3
     - +230.7 / +117.4
   * - ``u_slice5``
     - +304.7 / +32.3
     - +304.4 / +53.7
     - +136.1 / +74.9
     - +264.4 / +50.8
     - +4,771.4 / +375.1
     - +254.6 / +101.8
   * - ``u_slice6``
     - +296.3 / +43.1
     - +292.1 / +68.2
     - +145.6 / +66.9
     - +286.2 / +49.0
     - +4,936.9 / +227.7
     - +240.3 / +116.3
   * - ``u_slice7``
     - +296.2 / +42.6
     - +300.5 / +60.2
     - +142.9 / +68.5
     - +111.5 / +64.2
     - +5,112.6 / +59.4
     - +288.4 / +73.8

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
     - +349.0 / +13.4
     - +350.0 / +21.3
     - +144.6 / +90.4
     - +249.7 / +25.7
     - +4,900.7 / +278.2
     - +319.4 / +47.3
   * - ``u_slice1``
     - +343.5 / +11.3
     - +342.9 / +27.7
     - +149.2 / +85.4
     - +335.3 / +25.0
     - +4,962.6 / +192.3
     - +323.1 / +44.2
   * - ``u_slice2``
     - +338.7 / +20.0
     - +342.1 / +30.7
     - +156.1 / +81.2
     - +334.4 / +31.3
     - +5,114.6 / +101.5
     - +309.6 / +57.8
   * - ``u_slice3``
     - +340.7 / +19.4
     - +342.6 / +29.9
     - +153.5 / +82.2
     - +237.7 / +31.2
     - +5,216.2 / +10.9
     - +334.6 / +35.5
   * - ``u_slice4``
     - +339.6 / +15.2
     - +344.5 / +26.5
     - +149.4 / +84.1
     - +278.0 / +24.9
     - +4,933.9 / +249.3
     - +308.3 / +56.9
   * - ``u_slice5``
     - +341.9 / +14.4
     - +343.3 / +27.4
     - +150.0 / +84.2
     - +324.7 / +24.0
     - +5,034.4 / +178.4
     - +319.6 / +47.8
   * - ``u_slice6``
     - +337.5 / +20.6
     - +336.7 / +35.4
     - +155.8 / +80.3
     - +336.6 / +30.7
     - +5,119.1 / +108.7
     - +310.5 / +57.0
   * - ``u_slice7``
     - +338.2 / +19.2
     - +341.7 / +30.8
     - +153.3 / +82.5
     - +246.4 / +30.5
     - +5,205.9 / +21.2
     - +336.1 / +34.2

Every port of every slice is within its budget in both modes at both corners.
The least margins are 25.4 ps of hold at SS on the header inputs of
``u_slice1``, 10.9 ps of hold at FF on the scan inputs of ``u_slice3`` in mode
``func`` (11.3 ps on the header inputs of ``u_slice1``), and 82.1 ps of setup
at SS on ``wr_ack`` of ``u_slice3``. The header inputs' hold margin at FF fell
from 46.6 ps in release 1.0 because release 1.1 clocks the header stations
ahead of the slices (Mopti-ECMP plan, Clock tree).

``make check-flat-timing`` judges the same ports with the layout's own
constraints and gives the same margins on the functional ports within 0.2 ps
in both modes. On the scan ports its figures differ by up to 31.5 ps, because
its flat session measures the top's mean clock arrival over every register,
the slices' included, where the stand-alone constraints take sign-off's
reference register, and the scan ports' budgets at the top count from that
mean.

In mode ``shift`` the functional ports keep the margins of mode ``func``. The
scan ports differ. Each figure below is the worst over the ports and
instances, so the three need not come from one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan`` setup, flat / budget / flat less budget
     - ``scan`` hold, flat / budget / flat less budget
   * - SS
     - +4,483.4 / +4,293.4 / +185.6 ps (``u_slice0``)
     - +227.9 / +100.1 / +114.1 ps
   * - FF
     - +5,090.4 / +4,506.3 / +580.7 ps
     - +92.6 / +1.8 / +85.9 ps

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
boundaries. With views written by the current flow, 0.1 ps covers the
difference at both corners.

Limits of the run
-----------------

- Only SS and FF are timed flat. TT is not.
- The SRAMs take 5% derates flat, against 10% in the slice alone.
- A port's figure is the worst over its bits and over the registers or loads
  on its path. No path was traced beyond the worst.
- The runs read the hand-off files of one build. The stand-alone SDCs and the
  budgets change with each layout and are written again by ``make handoff``.
