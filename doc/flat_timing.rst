Flat timing of Mopti-ECMP
=========================

``mopti_ecmp`` contains eight copies of the hardened partition ``ecmp_slice``
(``u_slice0`` to ``u_slice7``), each signed off alone against its port budgets
(Slice port budgets). The flat run below times the whole design at once, with
every slice's own netlist and parasitics in place, and holds each slice port
against the slack that the slice predicts alone. The same boundary paths are
also timed with the top alone, each slice read as a cell of its timing view,
which is how a chip flow sees the macro.

The figures are from the release run of commit 04ca25f (run record
``release_1_2``), timed by ``make handoff``, except where release 1.1 is
named. Every file named below is written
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
     - +54.0 ps
     - 0
     - +24.4 ps
     - +252.5 ps
     - +26.6 ps
   * - ``func``
     - FF
     - +390.4 ps
     - 0
     - +0.5 ps
     - +390.4 ps
     - +0.5 ps
   * - ``shift``
     - SS
     - +345.5 ps
     - 0
     - +24.4 ps
     - +345.5 ps
     - +26.6 ps
   * - ``shift``
     - FF
     - +684.0 ps
     - 0
     - +0.5 ps
     - +684.0 ps
     - +0.5 ps

The flat design has no violation in either mode at either corner. The flat
WNS at SS in mode ``func`` (+54.0 ps) lies inside a slice, the slice's own
worst path, since the top with views has +252.5 ps. The top with views gives
the top's sign-off figures within 0.2 ps in mode ``func`` (+252.7 ps and +0.6
ps). In mode ``shift`` the router's timer gives 6.9 ps less setup slack at SS
and 3.2 ps less at FF than sign-off (+352.4 ps and +687.2 ps), as in release
1.1. That difference was not traced.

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
     - +302.6 / +42.3
     - +310.5 / +53.0
     - +140.7 / +73.5
     - +128.0 / +33.8
     - +4,894.3 / +266.2
     - +204.4 / +149.6
   * - ``u_slice1``
     - +302.4 / +41.5
     - +302.5 / +60.2
     - +136.3 / +74.4
     - +276.5 / +65.2
     - +4,967.7 / +209.6
     - +239.9 / +118.9
   * - ``u_slice2``
     - +292.8 / +50.1
     - +295.0 / +67.7
     - +151.0 / +59.2
     - +277.3 / +47.2
     - +5,071.8 / +127.6
     - +235.0 / +127.5
   * - ``u_slice3``
     - +290.9 / +49.7
     - +291.5 / +72.1
     - +148.6 / +58.1
     - +60.4 / +42.6
     - +5,205.1 / +11.4
     - +249.1 / +111.2
   * - ``u_slice4``
     - +290.9 / +53.4
     - +294.5 / +66.3
     - +147.1 / +57.6
     - +180.7 / +41.3
     - +4,862.9 / +280.6
     - +221.7 / +130.7
   * - ``u_slice5``
     - +290.1 / +48.4
     - +289.9 / +71.2
     - +149.0 / +57.0
     - +284.7 / +64.8
     - +4,996.9 / +217.7
     - +241.0 / +118.1
   * - ``u_slice6``
     - +294.9 / +51.0
     - +292.4 / +71.3
     - +150.4 / +59.3
     - +281.4 / +41.9
     - +5,095.4 / +126.6
     - +207.1 / +148.6
   * - ``u_slice7``
     - +292.4 / +53.7
     - +304.7 / +60.2
     - +148.0 / +65.0
     - +146.7 / +43.0
     - +5,200.2 / +6.9
     - +277.1 / +89.6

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
     - +343.9 / +18.8
     - +346.2 / +26.4
     - +152.1 / +85.4
     - +253.8 / +34.0
     - +5,078.4 / +144.5
     - +292.4 / +72.3
   * - ``u_slice1``
     - +341.7 / +18.4
     - +341.7 / +29.7
     - +150.6 / +85.1
     - +330.3 / +31.3
     - +5,115.6 / +109.4
     - +310.6 / +55.5
   * - ``u_slice2``
     - +333.6 / +24.3
     - +335.7 / +36.4
     - +159.9 / +75.2
     - +329.3 / +35.5
     - +5,178.6 / +58.0
     - +309.5 / +58.8
   * - ``u_slice3``
     - +333.4 / +24.4
     - +335.4 / +36.9
     - +157.9 / +75.6
     - +234.4 / +35.4
     - +5,259.3 / -0.9
     - +315.8 / +52.8
   * - ``u_slice4``
     - +331.7 / +25.7
     - +334.5 / +36.3
     - +159.0 / +73.4
     - +282.5 / +34.2
     - +5,052.7 / +146.0
     - +301.1 / +64.6
   * - ``u_slice5``
     - +330.9 / +23.6
     - +332.4 / +37.8
     - +159.4 / +73.4
     - +332.8 / +30.5
     - +5,132.5 / +109.2
     - +311.1 / +55.5
   * - ``u_slice6``
     - +336.0 / +23.8
     - +335.9 / +36.3
     - +158.6 / +77.4
     - +331.2 / +33.5
     - +5,195.1 / +60.4
     - +294.2 / +72.0
   * - ``u_slice7``
     - +334.3 / +26.1
     - +340.8 / +32.3
     - +158.0 / +78.9
     - +264.8 / +35.6
     - +5,253.3 / -1.9
     - +328.1 / +42.0

Every functional port of every slice is within its budget in both modes at
both corners. The least margins are 33.8 ps of hold at SS on the write
interface of ``u_slice0``, 18.4 ps of hold at FF on the header inputs of
``u_slice1``, and 60.4 ps of setup at SS on ``wr_ack`` of ``u_slice3``.

The scan ports of ``u_slice3`` and ``u_slice7`` are not, in mode ``func`` at
FF: their flat hold slack is 0.9 ps and 1.9 ps less than the slice predicts
from its budget, although it is at least 78.7 ps. Their wires from the top's
scan ports are the shortest, and since release 1.2 they carry one planned
repeater where release 1.1 had two or three buffers (run record
``scan_wires``), so their data arrives earlier than the 0 ps minimum input
delay that the slice's budget gives every input in mode ``func``. ``make
check-flat-timing`` reads the same ports 2.3 ps inside the budget, because its
flat session measures the top's mean clock arrival over every register, the
slices' included, where the stand-alone constraints take sign-off's reference
register, and the scan ports' budgets at the top count from that mean. A
budget for the scan inputs in mode ``func`` taken from the planned wires, as
in mode ``shift``, would settle it.

In mode ``shift`` the functional ports keep the margins of mode ``func``. The
scan ports differ. Each figure below is the worst over the ports and
instances, so the three need not come from one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan`` setup, flat / budget / flat less budget
     - ``scan`` hold, flat / budget / flat less budget
   * - SS
     - +4,923.5 / +4,681.5 / +115.5 ps (``u_slice0``)
     - +192.5 / +108.0 / +81.9 ps
   * - FF
     - +5,274.3 / +4,863.2 / +275.2 ps (``u_slice0``)
     - +80.9 / +6.4 / +73.1 ps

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

Limits of the run
-----------------

- Only SS and FF are timed flat. TT is not.
- The SRAMs take 5% derates flat, against 10% in the slice alone.
- A port's figure is the worst over its bits and over the registers or loads
  on its path. No path was traced beyond the worst.
- The runs read the hand-off files of one build. The stand-alone SDCs and the
  budgets change with each layout and are written again by ``make handoff``.
