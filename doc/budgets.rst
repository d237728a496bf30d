Slice port budgets
==================

The slice ``ecmp_slice`` is hardened once and placed eight times, in R0 in
the west column and in MY in the east column. Every slice input goes straight
into a slice register and every output comes straight from one. At the top,
each partner is a header station, result station or update engine register
placed beside the slice pin. A boundary path is therefore a register, a short
wire and a register, and its 1.0 ns cycle is shared between the two levels.
The slice's constraints carry the top's part as port delays, counted from the
mean clock arrival at the slice registers.

Terms
-----

The register figures come from the LVT Liberty of ``DFFHQNx1_ASAP7_75t_L``
and ``SDFHx1_ASAP7_75t_L``, taking the worse of the two cells. Clock-to-output
at SS is read at 40 ps clock slew and 4 fF, at FF at 20 ps and 1.44 fF. Setup
and hold are read at 40 ps clock slew and 10 to 40 ps data slew.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - partner clock-to-output, late
     - 88 ps
     - 84 ps (``SDFHx1``, SS) with the 5% late derate
   * - partner clock-to-output, early
     - 28.8 ps
     - ``SDFHx1`` at FF with the 5% early derate, as sign-off reads it in the
       routed top
   * - partner setup
     - 25 ps
     - ``SDFHx1`` at SS
   * - partner hold
     - 14 ps
     - ``DFFHQNx1`` at FF
   * - clock skew, station to slice register, setup and outputs
     - 30 ps
     - planned, either way
   * - clock skew and variation, input hold
     - by corner
     - section Input hold
   * - on-chip variation of the clock
     - 15 ps
     - 5% of 150 ps of unshared insertion, on each of the two sides
   * - top wire, late
     - 250 ps
     - the top's share of the cycle
   * - top wire, early
     - 0 ps
     - partner beside the pin

The 150 ps of unshared insertion is taken at both corners and on both sides.
It covers the slice's own tree, which is deeper than a station strip's. Clock
uncertainty (30 ps for setup, 10 ps for hold) is applied by the constraints of
each level and is not part of the budgets.

Functional ports
----------------

A slice input sees the partner launch late by its skew and variation, so its
maximum delay is 88 + 250 + 30 + 15 = 383 ps, rounded up to 385 ps. Its
minimum delay is 0 ps, derived by corner in section Input hold. Release 1.0
took the 30 ps of the setup side for the hold skew as well, which gave -15 ps
and cost every slice input about 15 ps of padding at FF.

A slice output must reach the partner ahead of its setup time with the
partner's clock early, so its maximum delay is 250 + 25 + 30 + 15 = 320 ps.
For hold the partner's clock is late, and the FF terms give a minimum delay of
-(14 + 30 + 15) = -59 ps.

Flat timing of the routed layouts (run records ``flat_timing_routed`` and
``result_budgets``) shows that this does not hold at SS. There the top's clock
branches to the stations and the update engine slow down more than the branch
to the slice's clock pin and the slice's own tree, so a partner is clocked
later against the slice's registers than at FF. The result outputs are the
most affected, because their registers sit behind a clock gate early in the
slice's tree, while each result station hangs on a free branch of its strip.
In the flat design at SS the result station of ``u_slice6`` is clocked 91.4 ps
after the slice's ``res_data[15]`` register, with the late and early derates
applied and 26.9 ps of common path credited back.

The hold budgets of the outputs are therefore set by corner. The padding is
placed for FF, where flat timing leaves every output at least 46.6 ps more hold
slack than its budget predicts with -110 ps for the answers and -130 ps for the
results. At SS the same budgets would leave the results up to 6.9 ps and
``wr_applied`` up to 4.9 ps short, so at SS both are 40 ps earlier, -150 ps
and -170 ps, which leaves at least 33.1 ps. Every slice has more than 300 ps of
hold slack at its outputs at SS, so the SS budgets add no padding. A layout
session with both corners loaded reads the FF values. A single budget for both corners was tried (run record
``result_budgets``): with -140 ps for the answers and -160 ps for the results,
the padding left the answers 143 ps short of setup at SS in layout, because a
delay cell is about three times slower there than at FF.

The results' hold padding, -130 ps at FF against -110 ps for the answers, costs
them up to 105 ps of setup at SS. The slice cannot give that from the 562 ps it
keeps, but the results do not need the top's 250 ps of wire. Each result output
drives the D pin of its station register across the slice's edge, and the flat
paths of ``res_data[15]`` had under 1 ps of wire delay between them. The
results' top wire is therefore 100 ps, and their maximum output delay
100 + 25 + 30 + 15 = 170 ps.

The answers ``wr_ack`` and ``wr_applied`` go to the update engine in the spine,
not to a register beside the pin. Their top wires took up to 358 ps at SS in
the same run, against the 250 ps above, so their maximum output delay is
400 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Maximum
     - Minimum
   * - ``rst_n``, ``hdr_valid``, ``hdr_data``, ``slot_grant``, ``wr_valid``,
       ``wr_abort``, ``wr_table``, ``wr_addr``, ``wr_data``
     - input 385 ps
     - input 0 ps
   * - ``res_valid``, ``res_data``
     - output 170 ps
     - output -130 ps at FF, -170 ps at SS
   * - ``wr_ack``, ``wr_applied``
     - output 400 ps
     - output -110 ps at FF, -150 ps at SS
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - input 385 ps, output 320 ps
     - input 0 ps, output -110 ps

``rst_n`` is synchronous at the slice, since it comes from a register of the
top's reset fan-out, and has the budget of any other input. In mode ``func``
the scan ports take the functional budgets because, once the chains are
stitched, they too start or end at a slice register.

Input hold
----------

The header stations' data registers are clocked ahead of the balance target on
purpose (Mopti-ECMP plan, Clock tree). The skew from a partner register to the
slice's registers therefore has two planned parts: the lead, which the top's
clock script sets, and a bound on what the balance leaves over, the same for
all eight placements in R0 and in MY. The station's valid and grant registers
hang on the free branches of their strip and the update engine on the spine,
and neither takes the lead.

A minimum input delay counts from the mean clock arrival at the slice's
registers, and the slice alone times each first-stage register at its own
arrival in its own tree. Where the first-stage registers lie in that tree is
therefore the slice's own affair, and the skew is planned to the slice's
registers on average. The slice's insertion to its first-stage registers
enters through its variation. The slice alone derates its own tree from its
reference register to each first-stage register, while the flat design also
derates both top branches below their common node. What the flat design
charges beyond the slice's own derates is taken as 5% of the slice's mean
insertion, the same figure by which the slice's timing views are optimistic
for hold (Flat timing results).

.. list-table::
   :header-rows: 1

   * - Term
     - FF
     - SS
     - Source
   * - partner clock-to-output, early
     - 28 ps
     - 54 ps
     - ``SDFHx1`` with the 5% early derate. The least of every station and
       update engine register that drives a slice in release 1.1 is 28.3 ps
       and 54.7 ps (run record ``header_skew``)
   * - top wire, early
     - 5 ps
     - 10 ps
     - the inverter behind the partner, since ``SDFHx1`` has only an inverted
       output, and the wire to the pin (least in release 1.1, 6.4 ps and
       13.5 ps). The top adds no hold cells on these paths
   * - lead of the header stations' data registers
     - 10 ps
     - 16 ps
     - the clock script's goal at FF, and at SS in proportion to the balance
       target (16.3 ps for the targets of release 1.1)
   * - residual skew, partner register to the slice's registers
     - 15 ps
     - 27 ps
     - planned bound over the eight placements and both orientations
   * - variation beyond the slice's own
     - 5.6 ps
     - 9.5 ps
     - 5% of the slice's mean insertion, 112.6 ps and 189.5 ps
   * - clock uncertainty
     - 10 ps
     - 10 ps
     - applied by the constraints of both levels, so not part of the budget

For the header data inputs the minimum delay is the early launch less the lead,
the residual skew and the variation:

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum delay, header data
     - Minimum delay, valid, grant and write inputs
   * - FF
     - 28 + 5 - 10 - 15 - 5.6 = 2.4 ps
     - 28 + 5 - 15 - 5.6 = 12.4 ps
   * - SS
     - 54 + 10 - 16 - 27 - 9.5 = 11.5 ps
     - 54 + 10 - 27 - 9.5 = 27.5 ps

The least of these, 2.4 ps, rounded down gives 0 ps, which the slice's
constraints and its sign-off configuration carry for every input. ``rst_n``
comes from a register of the top's reset fan-out, which the balance holds to
the target like the update engine, and has the same budget.

The lead and the budget are chosen together. With 0 ps and the same bound the
lead could grow to 12.4 ps at FF and 27.5 ps at SS. The top's header inputs
gain only about a quarter of the lead, because their reference register moves
with the stations (Mopti-ECMP plan, Clock tree), while a budget below 0 ps
would cost the slice padding at FF. The slice alone leaves 233 of its 592
header data inputs less than 10 ps of hold slack at FF, so a budget of -5 ps
would need about one more ``HB1xp67`` (0.058 um2) on each of them, some
13.6 um2 against the 9.8 um2 left below the slice's target of 92 um2. The
lead therefore stays at 10 ps at FF and 16 ps at SS, and the budget at 0 ps,
with the hold cells of release 1.1 (1,007 cells and 82.2 um2 in the slice,
5,047 cells and 500.4 um2 at the top, run record ``release_1_1``).

``make check-flat-timing`` holds every placement to this plan at SS and FF. It
takes the clock arrival, midway between early and late, of the register that
launches the shortest path through each slice input, of the slice register
that captures it, and of the slice's registers on average, and compares the
skew to that average with the lead and the bound (the bound alone for the
valid, grant and write inputs). The worst skew over the eight placements on
the layouts of release 1.1 (run record ``header_skew``) and of release 1.2
(run record ``release_1_2``) was:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Plan, FF / SS
     - 1.1, FF / SS
     - 1.2, FF / SS
   * - ``hdr_data``
     - 25 / 43 ps
     - 21.5 / 38.8 ps (``u_slice1``)
     - 14.4 / 24.3 ps (``u_slice1``)
   * - ``hdr_valid``, ``slot_grant``
     - 15 / 27 ps
     - 12.9 / 24.5 ps (``u_slice0``)
     - 7.4 / 16.6 ps (``u_slice1``)
   * - write inputs
     - 15 / 27 ps
     - 8.7 / 13.6 ps (``u_slice5``)
     - 1.2 / 0.2 ps (``u_slice3``, ``u_slice1``)
   * - ``rst_n``
     - 15 / 27 ps
     - 7.4 / 12.5 ps (``u_slice1``)
     - 0.8 / 0.1 ps (``u_slice1``)

Every skew is smaller in release 1.2, whose slice and top were both laid out
again. Which change of the layouts gave that was not traced.

The variation term was compared with the same layouts in a timing session
outside the check (run record ``header_skew``). For each header input, the
terms above with the measured skew and clock-to-output, less the flat hold
slack beyond the slice's own, leave at most 3.8 ps at FF and 7.1 ps at SS,
within the 5.6 ps and 9.5 ps planned. The measured lead at SS is larger than
planned (20.5 ps on sign-off's parasitics, Mopti-ECMP plan, Clock tree),
because the balance stops on the spread at FF alone, and the residual bound at
SS absorbs it.

Split of the cycle
------------------

Of the 1,000 ps, the fixed terms take 188 ps: the partner's clock-to-output
(88 ps), setup (25 ps), skew (30 ps), variation (15 ps) and uncertainty
(30 ps). The top receives 250 ps for its wire, which is several times what a
buffered wire from a station beside the pin needs. The slice keeps the other
562 ps, from pin to register for an input (1,000 - 385 - 30 - 25 = 560 ps) and
from clock pin to pin for an output (1,000 - 320 - 30 - 88 = 562 ps, 712 ps for
the results and 482 ps for the answers). Its share also pays for the hold
padding and for the routes from the pins to registers spread over the whole
block.

``hdr_valid`` and ``wr_valid`` also enable clock gates. A gate's clock pin
lies upstream of the registers it feeds, so these two inputs lose the gated
branch's insertion delay from the slice's share.

Hold padding
------------

At FF the boundary path is short of hold on most bits, because an early
launch of 28.8 ps does not cover the skew, variation, hold time and
uncertainty. The padding is placed on one side only, in the slice, between
each input pin and its register and between each output register and its
pin. The negative minimum delays above oblige the slice to add it:

.. list-table::
   :header-rows: 1

   * - Direction
     - Least delay inside the slice at FF
   * - pin to input register
     - 14 + 10 - 0 = 24 ps
   * - output register to pin, after clock-to-output, results
     - 130 + 10 - 30 = 110 ps
   * - output register to pin, after clock-to-output, answers
     - 110 + 10 - 30 = 90 ps

The top adds no hold buffers on these paths. It reads the padded delays from
the slice's timing views.

Placement and orientation
-------------------------

Mirroring a slice moves its pins from one vertical edge to the other, and the
stations are placed beside the pins in either orientation. R0 and MY are the
only orientations that keep the slice's M4 and M6 pins on the kit's tracks,
and its abstract allows no other (``SYMMETRY Y``, Mopti-ECMP integration
notes, section Pins). The top's clock tree is balanced for the 30 ps skew at
every placement. The budgets are therefore the same for all eight slices and
both orientations, and one set of views serves them all. The views are
written from the slice's constraints without their driving cells, whose delay
would go into every arc and hide hold misses at the top.

Flat figures
------------

``make check-flat-timing`` in the release run (run record ``release_1_1``)
holds every port of the eight slices to these budgets, in both modes at SS and
FF. The least margin of each group over the eight slices, flat slack less the
slack that the slice alone predicts:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS / FF
     - Hold, SS / FF
   * - ``hdr_valid``, ``hdr_data``
     - +296.2 / +337.4 ps
     - +25.4 / +11.4 ps
   * - ``slot_grant``
     - +292.0 / +336.6 ps
     - +43.5 / +21.3 ps
   * - ``wr_valid`` to ``wr_data``, ``rst_n``
     - +230.7 / +308.3 ps
     - +50.8 / +24.1 ps
   * - ``res_valid``, ``res_data``
     - +128.6 / +144.6 ps
     - +66.4 / +80.3 ps
   * - ``wr_ack``, ``wr_applied``
     - +82.1 / +237.8 ps
     - +48.8 / +62.4 ps
   * - ``scan_in``, mode ``shift``
     - +199.8 / +588.0 ps
     - +130.1 / +93.8 ps
   * - ``scan_out``, mode ``shift``
     - +154.1 / +560.3 ps
     - +124.1 / +103.3 ps

The west column is placed in R0 and the east column in MY, and the figures
cover both. Every margin is positive, so one set of budgets serves all eight
placements and both orientations.

Abstract and views at the top
-----------------------------

Sign-off at the top already ties the slice's abstract to its layout in three
checks. ``macros`` holds the LEF, the Liberty views and the RTL model of
``ecmp_slice`` to the same pins. ``routing`` judges the top's wires against the
LEF's pins and obstructions, and ``lvs`` extracts the merged GDS, with the
slice's own layout inside, and finds every pin on the net that the database
gives it. ``levels`` requires the slice's own whole run to pass on the same GDS
and RTL. No project check repeats these. What sign-off does not judge is the
slice's Liberty against its layout and the match of the two levels' budgets,
which the flat timing check (``make check-flat-timing``) and the hand-off's flat
report (Flat timing results) cover.

Shift mode
----------

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is held high. The
functional ports keep the budgets above, so hold is checked as in mode
``func``. Each slice scan port is wired to a scan port of the top, whose
budget is 4.0 ns from the top's mean clock arrival. A slice register may lie
60 ps from that mean (30 ps to its station, and 30 ps from the station to the
mean), and the variation adds 15 ps.

The top's scan wires run from the ports in the south band of the spine to
every slice, and are longest to the northern slices (435 um from
``scan_in[0]`` to ``u_slice0``). The top's placement lays each wire out
before any repair. It gives the wire ``BUFx4f_ASAP7_75t_R`` repeaters at even
steps of at most 90 um from its driving end, and a scan output one more at its
port, whose 10 fF load would otherwise slow the last edge. The steps between
repeaters are routed at twice the usual width, while the short ends at the
pins keep the usual width. The later repairs leave these wires alone, so a
wire to a northern slice has five repeaters in and six out, and a wire to a
southern slice one in and two out.

Release 1.1 left these wires to the repairs, which put 13 to 20 buffers on
each wire to a northern slice, most of them to sharpen the edges into the
slices. No slew or capacitance limit asked for them. The wires then took up to
760 ps in and 879 ps out at SS, and the top's wire received 925 ps both ways
(run record ``scan_wires``).

The planned wires take these delays from port to pin, on sign-off's
parasitics without derates (run record ``scan_wires``):

.. list-table::
   :header-rows: 1

   * - Wires
     - Longest, SS (late)
     - Longest, FF (late)
     - Shortest, FF (early)
   * - ``scan_in``
     - 371.9 ps (``u_slice0``)
     - 218.7 ps (``u_slice0``)
     - 19.7 ps (``u_slice7``)
   * - ``scan_out``
     - 448.2 ps (``u_slice4``)
     - 251.4 ps (``u_slice0``)
     - 56.6 ps (``u_slice7``)

The top's share of the maximum budget is the longest wire at SS with the 5%
derate, plus 4.7 ps for the header stations (below), plus at least 50 ps for
the router, which chooses each step's layer within M2 to M7. The scan outputs
also end at the top's scan output ports, whose budget counts from the top's
mean clock arrival, so their flat figure depends on the register that the flat
session takes as that mean, and it moved by 66 ps between two timers. The
outputs carry that too. Each share is rounded up to 50 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share
     - Maximum
     - Minimum
   * - ``scan_in``
     - 371.9 x 1.05 + 4.7 + 50 = 445.2, so 450 ps
     - input 4,000 + 450 + 75 = 4,525 ps
     - input -75 ps
   * - ``scan_out``
     - 448.2 x 1.05 + 4.7 + 66 + 50 = 591.3, so 600 ps
     - output 4,000 + 600 + 75 = 4,675 ps
     - output -75 ps

The minimum budgets count no wire. The shortest wires, to the southern slices
beside the ports, add 19.7 ps in and 56.6 ps out at FF, so the -75 ps of the
register offsets and variation hold for all eight slices. The slice pads its
own side for these budgets, and the top's wires only add delay, so the top
needs no hold padding on its scan wires in mode ``shift``, neither at the port
nor at the slice pin. In mode ``func`` the scan inputs keep the 0 ps of every
input, which the wires to the southern slices, with one repeater each, missed
by up to 1.8 ps at FF in release 1.3, so the top's hold ECO pads those inputs
at the slice pin (Mopti-ECMP plan, Hold padding). A budget of -75 ps in mode
``func`` as well costs the slice nothing, but a slice built with it is another
layout, and the top built on it took 1,899 and 2,312 more hold cells in two
trials (run record ``scan_budget_func``).

The header stations, clocked ahead of the target, lie up to 34.7 ps from the
slice's registers at SS (pipeline 1), 4.7 ps over the 30 ps above, which the
shares include.

With these budgets ``make check-flat-timing`` passes on the top with the
planned wires and the release 1.1 slice. The least margins on the scan ports in
mode ``shift`` are +111.8 ps of setup at SS (``scan_in[2]`` of ``u_slice0``)
and +79.4 ps of hold at FF (``scan_in[0]`` of ``u_slice7``). The slice keeps
4,618.5 ps of setup slack in mode ``shift`` at SS, so the smaller budgets cost
it nothing, and its layout does not change with them (run record
``scan_wires``).

Until the chains are stitched, each scan output follows its scan input
through the slice, and that path would then have 500 ps less its own delay
(10,000 - 4,525 - 4,675 - 300), which a path across the slice can exceed. Mode
``shift`` therefore applies only to the stitched netlist. The chains are
stitched right after the first global placement, before the first timing of
mode ``shift``, and no step times the slice's netlist in mode ``shift`` before
that: synthesis reads mode ``func`` alone, and the early sign-off run reads the
placed layout.
