Flat timing of Mopti-ECMP
=========================

``mopti_ecmp`` contains eight copies of the hardened partition ``ecmp_slice``
(``u_slice0`` to ``u_slice7``), each signed off alone against its port budgets
(Slice port budgets). The flat run below times the whole design at once, with
every slice's own netlist and parasitics in place, and holds each slice port
against the slack that the slice predicts alone. The same boundary paths are
also timed with the top alone, each slice read as a cell of its timing view,
which is how a chip flow sees the macro.

The figures are from the layouts of commit 82b11a5, timed by ``make handoff``
with the scripts of commit 52856c4, and will be refreshed when the layouts are
rebuilt. Every file named below is written by ``make handoff`` under ``build/handoff``.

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
     - +46.4 ps
     - 0
     - +30.9 ps
     - +170.6 ps
     - +36.1 ps
   * - ``func``
     - FF
     - +311.5 ps
     - 0
     - +9.6 ps
     - +311.5 ps
     - +11.0 ps
   * - ``shift``
     - SS
     - +325.0 ps
     - 0
     - +30.9 ps
     - +325.0 ps
     - +36.1 ps
   * - ``shift``
     - FF
     - +664.7 ps
     - 0
     - +9.6 ps
     - +664.7 ps
     - +11.0 ps

The flat design has no violation in either mode at either corner. The flat
WNS at SS in mode ``func`` (+46.4 ps) is on no slice port, whose least flat
setup slack is +185.4 ps, and the top with views has +170.6 ps, so the path
lies inside a slice. In mode ``func`` the top with views gives the top's
sign-off figures within 0.1 ps. In mode ``shift`` the router's timer gives
6.7 ps less setup slack at SS and 2.9 ps less at FF than sign-off (+331.7 ps
and +667.6 ps), where OpenSTA on the same files gives sign-off's figures
(run record ``handoff_sdc``). That difference was not traced.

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
     - +260.2 / +89.5
     - +284.4 / +92.1
     - +314.4 / -24.0
     - +196.6 / +20.3
     - +4541.2 / +602.2
     - +213.6 / +158.4
   * - ``u_slice1``
     - +259.5 / +90.3
     - +283.7 / +92.8
     - +313.2 / -22.2
     - +255.0 / +30.3
     - +4689.2 / +441.5
     - +216.9 / +155.9
   * - ``u_slice2``
     - +257.8 / +95.9
     - +281.7 / +97.3
     - +315.7 / -22.7
     - +261.0 / +16.8
     - +4887.4 / +291.3
     - +243.2 / +133.8
   * - ``u_slice3``
     - +216.4 / +95.7
     - +278.2 / +99.7
     - +315.3 / -21.9
     - +140.5 / -8.2
     - +5139.6 / +118.0
     - +242.5 / +130.0
   * - ``u_slice4``
     - +275.2 / +81.2
     - +283.5 / +92.7
     - +311.0 / -21.0
     - +186.1 / -7.4
     - +4659.2 / +542.8
     - +209.9 / +154.7
   * - ``u_slice5``
     - +270.6 / +80.6
     - +278.8 / +97.1
     - +312.8 / -22.2
     - +273.5 / +29.0
     - +4794.3 / +400.5
     - +227.1 / +145.0
   * - ``u_slice6``
     - +235.8 / +104.2
     - +269.7 / +107.6
     - +324.0 / -31.6
     - +275.1 / -10.3
     - +4971.9 / +270.5
     - +247.5 / +128.8
   * - ``u_slice7``
     - +257.0 / +91.3
     - +273.9 / +103.7
     - +324.5 / -30.5
     - +184.3 / -12.2
     - +5111.5 / +105.6
     - +275.0 / +104.4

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
     - +318.4 / +55.7
     - +325.4 / +59.1
     - +318.7 / +40.8
     - +292.0 / +55.6
     - +4926.1 / +304.9
     - +294.6 / +85.5
   * - ``u_slice1``
     - +316.2 / +56.5
     - +324.9 / +59.7
     - +318.3 / +41.8
     - +314.6 / +58.7
     - +5004.6 / +233.4
     - +295.1 / +85.6
   * - ``u_slice2``
     - +315.9 / +58.8
     - +325.5 / +60.8
     - +318.6 / +42.8
     - +319.3 / +56.1
     - +5105.9 / +146.4
     - +308.2 / +74.8
   * - ``u_slice3``
     - +297.0 / +58.4
     - +324.3 / +61.4
     - +318.5 / +43.6
     - +262.6 / +53.4
     - +5251.5 / +64.2
     - +311.3 / +72.0
   * - ``u_slice4``
     - +323.9 / +49.5
     - +326.5 / +58.2
     - +316.0 / +43.5
     - +288.0 / +51.7
     - +4983.4 / +279.9
     - +292.4 / +87.4
   * - ``u_slice5``
     - +321.1 / +50.2
     - +323.5 / +60.9
     - +317.8 / +42.2
     - +322.9 / +58.1
     - +5060.1 / +208.4
     - +300.2 / +81.1
   * - ``u_slice6``
     - +306.4 / +64.1
     - +317.7 / +67.5
     - +324.5 / +36.1
     - +326.0 / +52.0
     - +5157.8 / +136.6
     - +310.5 / +73.4
   * - ``u_slice7``
     - +314.5 / +56.5
     - +319.7 / +65.5
     - +324.4 / +36.8
     - +285.3 / +51.8
     - +5223.0 / +58.8
     - +325.6 / +59.3

At SS the result outputs of every slice have up to 31.6 ps less hold slack
flat than their budget (``u_slice6``), and the ``wr`` ports of ``u_slice3``,
``u_slice4``, ``u_slice6`` and ``u_slice7`` up to 12.2 ps less. The flat hold
slack of those ports is at least 281.5 ps for the results and 171.5 ps for
the ``wr`` interface, so nothing fails. At FF every port is within its budget.

``make check-flat-timing`` reported 6.5 ps at most on two slices for the same
layouts (run record ``slice_budgets``). Its flat slacks of the result outputs
are the same as these, but its budgets come from the layout's constraints, in which the
router's timer takes another reference register than sign-off does, and
which put the result outputs' hold budget 25.1 ps below the slice's sign-off
slack at SS.

In mode ``shift`` the functional ports keep the margins of mode ``func``. The
scan ports differ. Each figure below is the worst over the ports and
instances, so the three need not come from one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan`` setup, flat / budget / flat less budget
     - ``scan`` hold, flat / budget / flat less budget
   * - SS
     - +4,395.5 / +4,546.2 / -226.7 ps (``u_slice0``)
     - +320.5 / +142.5 / +119.2 ps
   * - FF
     - +5,054.5 / +4,841.3 / +165.4 ps
     - +145.9 / +22.3 / +104.4 ps

At SS the scan input of ``u_slice0`` has 226.7 ps less setup slack flat than
the slice alone predicts, with 4.4 ns of slack left.

Timing views against flat
-------------------------

The top with the slice's views gives these differences to the flat slack on
the same ports (flat less views, over the eight instances, which differ by
0.5 ps at most). A negative figure means the views are optimistic.

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``hdr``
     - -3.0 ps
     - -5.9 ps
     - -1.4 ps
     - -3.2 ps
   * - ``slot``
     - +1.8 ps
     - -1.1 ps
     - +0.7 ps
     - -0.3 ps
   * - ``res``
     - +5.7 ps
     - -12.4 ps
     - +3.1 ps
     - -5.6 ps
   * - ``wr``
     - -2.1 ps
     - -6.2 ps
     - -1.1 ps
     - -2.1 ps
   * - ``scan``
     - +0.1 ps
     - -6.3 ps
     - 0.0 ps
     - -2.8 ps
   * - ``rst_n``
     - -0.1 ps
     - +0.3 ps
     - +0.1 ps
     - +0.1 ps

The modes give the same differences. The views are optimistic for hold on
every interface but ``rst_n``, by up to 12.4 ps on the results at SS and
5.6 ps at FF. A chip flow that times ``mopti_ecmp`` with its slices as views
should keep that much hold margin on the boundary paths.

Limits of the run
-----------------

- Only SS and FF are timed flat. TT is not.
- The SRAMs take 5% derates flat, against 10% in the slice alone.
- A port's figure is the worst over its bits and over the registers or loads
  on its path. No path was traced beyond the worst.
- The runs read the hand-off files of one build. The stand-alone SDCs and the
  budgets change with each layout and are written again by ``make handoff``.
