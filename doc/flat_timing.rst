Flat timing of Mopti-ECMP
=========================

``mopti_ecmp`` contains eight copies of the hardened partition ``ecmp_slice``
(``u_slice0`` to ``u_slice7``), each signed off alone against its port budgets
(Slice port budgets). The flat run below times the whole design at once, with
every slice's own netlist and parasitics in place, and holds each slice port
against the slack that the slice predicts alone. The same boundary paths are
also timed with the top alone, each slice read as a cell of its timing view,
which is how a chip flow sees the macro.

The figures are from the release run of commit dd41ce9 (run record
``release_1_0``), timed by ``make handoff``. Every file named below is written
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
     - +64.1 ps
     - 0
     - +28.1 ps
     - +143.6 ps
     - +38.2 ps
   * - ``func``
     - FF
     - +303.3 ps
     - 0
     - +7.5 ps
     - +303.3 ps
     - +13.0 ps
   * - ``shift``
     - SS
     - +323.8 ps
     - 0
     - +28.1 ps
     - +323.8 ps
     - +38.2 ps
   * - ``shift``
     - FF
     - +660.0 ps
     - 0
     - +7.5 ps
     - +660.0 ps
     - +13.0 ps

The flat design has no violation in either mode at either corner. The flat
WNS at SS in mode ``func`` (+64.1 ps) lies inside a slice, since the top with
views has +143.6 ps. In mode ``func`` the top with views gives the top's
sign-off figures. In mode ``shift`` the router's timer gives 6.6 ps less setup
slack at SS and 2.8 ps less at FF than sign-off (+330.4 ps and +662.8 ps),
where OpenSTA on the same files gives sign-off's figures (run record
``handoff_sdc``). That difference was not traced.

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
     - +227.8 / +79.6
     - +275.7 / +93.8
     - +168.5 / +34.0
     - +199.1 / +78.2
     - +4560.1 / +607.3
     - +217.2 / +146.4
   * - ``u_slice1``
     - +262.1 / +80.6
     - +267.2 / +101.8
     - +175.8 / +33.2
     - +269.7 / +88.0
     - +4693.5 / +447.6
     - +271.1 / +96.9
   * - ``u_slice2``
     - +231.7 / +75.1
     - +292.8 / +77.9
     - +148.2 / +56.9
     - +271.1 / +36.6
     - +4935.3 / +248.7
     - +241.6 / +124.9
   * - ``u_slice3``
     - +226.3 / +77.5
     - +288.4 / +81.5
     - +143.4 / +54.9
     - +155.7 / +36.1
     - +5152.9 / +87.3
     - +243.8 / +122.8
   * - ``u_slice4``
     - +257.4 / +88.3
     - +270.5 / +98.3
     - +173.0 / +35.0
     - +216.4 / +47.8
     - +4629.8 / +521.6
     - +224.3 / +140.1
   * - ``u_slice5``
     - +259.2 / +84.2
     - +285.3 / +85.5
     - +158.1 / +50.6
     - +276.6 / +82.4
     - +4791.1 / +424.1
     - +216.0 / +146.7
   * - ``u_slice6``
     - +228.5 / +80.6
     - +287.7 / +82.6
     - +156.0 / +53.8
     - +274.1 / +35.1
     - +4950.3 / +225.1
     - +256.1 / +108.4
   * - ``u_slice7``
     - +246.0 / +86.4
     - +291.3 / +78.4
     - +153.4 / +55.6
     - +154.0 / +37.7
     - +5110.1 / +102.4
     - +273.6 / +95.2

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
     - +304.3 / +50.2
     - +324.3 / +59.9
     - +171.2 / +60.6
     - +295.1 / +48.8
     - +4932.3 / +308.5
     - +296.9 / +82.6
   * - ``u_slice1``
     - +319.3 / +51.4
     - +320.2 / +63.6
     - +174.4 / +59.5
     - +322.2 / +54.5
     - +5008.8 / +233.3
     - +322.1 / +60.0
   * - ``u_slice2``
     - +309.5 / +46.6
     - +335.9 / +49.3
     - +158.9 / +74.2
     - +322.2 / +46.6
     - +5126.2 / +130.1
     - +309.2 / +71.7
   * - ``u_slice3``
     - +305.3 / +48.6
     - +332.9 / +51.7
     - +157.0 / +72.7
     - +274.4 / +47.2
     - +5235.9 / +48.6
     - +310.9 / +70.2
   * - ``u_slice4``
     - +318.1 / +53.5
     - +322.8 / +61.1
     - +171.9 / +61.1
     - +300.6 / +48.5
     - +4966.4 / +272.4
     - +301.4 / +78.7
   * - ``u_slice5``
     - +318.9 / +52.0
     - +331.1 / +53.8
     - +163.6 / +70.4
     - +325.2 / +54.3
     - +5056.5 / +215.8
     - +296.8 / +83.5
   * - ``u_slice6``
     - +304.0 / +49.1
     - +333.4 / +51.3
     - +161.7 / +72.9
     - +324.1 / +46.7
     - +5126.3 / +118.7
     - +317.2 / +64.5
   * - ``u_slice7``
     - +314.5 / +53.1
     - +333.7 / +50.8
     - +161.9 / +72.8
     - +278.3 / +48.3
     - +5220.0 / +57.9
     - +324.7 / +57.9

Every port of every slice is within its budget in both modes at both corners.
The least margins are 33.2 ps of hold at SS on the results of ``u_slice1``,
46.6 ps of hold at FF on the header inputs of ``u_slice2``, and 143.4 ps of
setup on the results of ``u_slice3`` in mode ``func``. The flat hold slack of
the result outputs at SS is at least 350.8 ps.

``make check-flat-timing`` judges the same ports with the layout's own
constraints and gives the same least margins in mode ``func`` within 0.1 ps.
On the scan ports in mode ``shift`` its figures differ by up to 7 ps, because
its flat session measures the top's mean clock arrival over every register,
the slices' included, where the stand-alone constraints take sign-off's
reference register.

In mode ``shift`` the functional ports keep the margins of mode ``func``. The
scan ports differ. Each figure below is the worst over the ports and
instances, so the three need not come from one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan`` setup, flat / budget / flat less budget
     - ``scan`` hold, flat / budget / flat less budget
   * - SS
     - +4,408.2 / +4,267.9 / +29.8 ps (``u_slice0``)
     - +289.6 / +127.2 / +120.0 ps
   * - FF
     - +5,061.5 / +4,548.6 / +402.9 ps
     - +134.5 / +16.6 / +107.0 ps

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
     - -9.6 ps
     - -9.0 ps
     - -3.0 ps
     - -5.1 ps
   * - ``slot``
     - +3.5 ps
     - -2.8 ps
     - +2.2 ps
     - -2.2 ps
   * - ``res``
     - +1.1 ps
     - -8.3 ps
     - -0.6 ps
     - -2.5 ps
   * - ``wr``
     - -1.4 ps
     - -4.6 ps
     - -0.2 ps
     - -1.8 ps
   * - ``scan``
     - +1.1 ps
     - -13.1 ps
     - +0.4 ps
     - -6.3 ps
   * - ``rst_n``
     - +5.1 ps
     - -4.6 ps
     - +2.9 ps
     - -2.7 ps

The modes give the same differences. The views are optimistic for hold on
every interface, by up to 13.1 ps on the scan ports and 9.0 ps on the header
inputs at SS, and 6.3 ps at FF. A chip flow that times ``mopti_ecmp`` with its
slices as views should keep that much hold margin on the boundary paths.

Limits of the run
-----------------

- Only SS and FF are timed flat. TT is not.
- The SRAMs take 5% derates flat, against 10% in the slice alone.
- A port's figure is the worst over its bits and over the registers or loads
  on its path. No path was traced beyond the worst.
- The runs read the hand-off files of one build. The stand-alone SDCs and the
  budgets change with each layout and are written again by ``make handoff``.
