Mopti-ECMP design review
========================

Each case below is one in which Mopti-ECMP, as first planned, gave a wrong
result or could not be signed off. Cases R1 to R11 are fixed in the Mopti-ECMP
plan, and the later cases C1 to C3 in the Mopti-ECMP interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one engine serving both levels (``HASHES`` of 1, or a descriptor
       that selects one engine twice), both scales read the same upper 16 hash
       bits. In a group of 4 members with 4 next hops each, member m always took
       next hop m, and 20,000 random keys through the IEEE CRC-32 reached only 4
       of the 16 paths.
     - serious
     - Level 1 scales bits 31:16 of its hash and level 2 bits 15:0 of its own.
     - ``+test=one_engine``
   * - R2
     - The field mask was static, so bits that the ingress pipeline leaves
       undefined entered the key, such as entries below the stack, the upper 96
       address bits of IPv4 and the ports of a non-first fragment. Packets of
       one TCP flow then hashed apart and were reordered.
     - serious
     - The mask is qualified per packet by label count, L4 ports valid and inner
       type, and undefined bits are don't-care at the interface.
     - ``+test=undefined_bits``
   * - R3
     - Write A waits on a pipeline that grants no slot. A ring reset alone
       clears the request and busy, and software starts write B. When A
       completes, its acknowledge is taken as B's, and B is reported done but
       never applied.
     - serious
     - The engine drives a busy level, synchronized into the ring domain. A
       START is accepted only with the request, the synchronized acknowledge and
       the synchronized engine busy all low, and STATUS busy is their OR.
     - ``+test=ring_reset``, in which pipeline 7 withholds grants, A is started,
       ``ring_rst_n`` pulses, B is refused until A drains, and B's entry is then
       looked up on all eight pipelines
   * - R4
     - The kit's behavioural model of both macros ORs a write into the old word,
       and an X word stays X on every bit written 0. A next hop rewritten from
       0x0A to 0x05 reads back 0x0F, and a valid bit can never be cleared.
     - serious
     - The project's own overwrite model of each macro is named as its model at
       both levels. The tables are undefined after power-up, and software writes
       every reachable entry first.
     - ``+test=rewrite``, and the gate-level runs from random and all-ones
       starts
   * - R5
     - The IR split was sized on 104 mW of macros. Sign-off counts each macro's
       Liberty power (about 2.8 mW with its clock running) and adds
       ``power.macro_mw`` on top, which gives about 400 mW for the subsystem. A
       grid that just met 1.5% at 104 mW would read about 5.7%.
     - serious
     - The grid is sized on about 400 mW, counted as sign-off counts it.
       ``power.macro_mw`` is not locked, and the project's configuration adds
       only the difference where clock gating brings a macro's Liberty power
       below the specification's estimate.
     - sign-off's power and IR checks on the routed slice, then on the top with
       the slice's power, and the project's IR sum script across both levels
   * - R6
     - The ring node's forwarding delay was not stated. With less than three
       cycles, the command word leaves before the address and data words that
       decide a refusal have arrived, so a refused START returns done.
     - minor
     - Every word leaves the node exactly three ``ring_clk`` cycles after it
       arrived.
     - ``+test=ring_status``, with STARTs while busy and while the core is in
       reset
   * - R7
     - A pipeline under full load never grants a slot. Its pending write then
       blocks every later write, configuration writes included, and only a core
       reset recovers.
     - minor
     - ABORT clears every slice's pending write and reports which slices had
       applied it, so software can retry.
     - ``+test=abort``
   * - R8
     - Wide registers gated by their stage's valid would also gate the slot
       grant, which is honoured only while valid is low, and any reset register
       in the group. No grant would ever be captured and reset never seen.
     - minor
     - Valid bits, the grant and its empty slot, the pending write and every
       reset register stay on ungated clocks.
     - ``+test=writes`` with a single grant, and the four-state run
   * - R9
     - All signal pins of a fakeram lie on one edge, on M4. In the first
       arrangement of three unrotated columns, two columns faced a neighbour's
       back through about 3.4 um, through which the 139 pins of each 256x64 and
       the hold buffers on its 74 inputs had to escape.
     - minor
     - Each pin edge faces a logic channel sized from the nets that run along
       it. The member column is mirrored to share one 10 um channel with the
       next-hop column, and a trial macro placement and global route set the
       outline.
     - the slice's first global route, with its congestion map and overflow
       recorded in ``runs/``
   * - R10
     - Budgets written as register, short wire and register predicted positive
       hold. With 30 ps of planned skew either way, on-chip variation on the
       unshared clock and about 30 ps of LVT clock-to-output at FF, about 720
       boundary bits of each slice miss hold by about 30 ps.
     - minor
     - The budgets carry the skew and variation terms. Hold padding sits on one
       side only, inside the slice at its pins, and its area is counted in the
       outline.
     - flat timing at FF, comparing each slice port's hold slack with its budget
   * - R11
     - A 15 um spine that holds only wires along most of its length is a plain
       channel over the 10 um limit. A strip chain of 2,572 registers took 26 us
       a load, against about 5 us for a slice chain.
     - minor
     - The spine is 10 um wide throughout. Each pipeline's stations form one
       chain of 643 registers.
     - the project's floorplan and scan check of channel widths and chain
       lengths
   * - C1
     - A START is accepted while pipeline 7 withholds its grant, and then the
       core alone is reset. The engine, its acknowledge and the pending writes
       are cleared, but the node still holds its request. Software sees the core
       in reset and stages its next write, and two of the four data words change
       before the core leaves reset. The engine captures the mixed word, writes
       it to all eight slices and reports success. A model that drops the write
       state on reset would also disagree with RTL that performs the write.
     - serious
     - In the interface specification. While busy is set, writes to DATA0 to
       DATA3 and TARGET are refused with code 1, as START is. A write whose
       START was accepted before a core reset is still requested by the node and
       is taken again and performed in full once the core leaves reset.
     - ``+test=core_reset``, which stages during the reset and checks the
       refusals and the replayed word on all eight pipelines
   * - C2
     - No slice has applied a next-hop write when software aborts it. In cycle t
       the engine sees no answers and sends the abort, which passes an engine
       register and a slice input register and arrives at about t+2. At t+1 a
       granted slot in slice 5 reaches the next-hop table and performs the
       write, and its completion returns after "none applied" was reported.
       Software abandons the update and slice 5 keeps a different next hop from
       the other seven. There was neither a defined outcome for this collision
       nor a register for the report.
     - serious
     - In the interface specification. Every slice answers an abort exactly
       once, as applied or as cleared, and one whose slot reached the table no
       later than the abort answers applied. The write finishes when all eight
       have answered, and APPLIED holds the outcome.
     - ``+test=abort``, with grants swept around the abort's arrival and APPLIED
       compared with the lookups of every pipeline
   * - C3
     - The core alone is reset in mid-traffic. The stations leave reset several
       cycles after ``rst_n`` rises, behind the synchronizer and the registered
       fan-out, and the delay is uncertain by one cycle. A header sent in the
       first cycle after ``rst_n`` rises meets a station still in reset and is
       lost. Results carry no tag, so a pipeline that matches results in order
       then gives every later packet its neighbour's next hop. A bench that
       watches the internal reset would pass. Ring frames after ``ring_rst_n``
       have the same gap.
     - serious
     - In the interface specification. The registered outputs ``core_ready`` and
       ``ring_ready`` are high in every cycle in which their domain's inputs are
       accepted, and senders wait for them.
     - ``+test=core_reset`` and ``+test=ring_reset``, each with a transfer in
       the first cycle in which the ready output is high
   * - C4
     - Found by the bench. Slices 0 to 6 apply a write and slice 7 holds it for
       want of a grant. The core alone is reset and ABORT is taken during the
       reset. The engine takes the held request again, sees the abort and
       finishes at once with APPLIED at 0, while slices 0 to 6 keep the new
       word, against the rule that APPLIED names exactly the slices that hold
       it.
     - minor
     - No design fix yet, because the record of which slices applied the write
       is lost with the core reset. The interface specification, Abort across
       a core reset, states the outcome, and software writes the old word again
       after such an abort.
     - ``+test=abort``, with the abort taken in a core reset after slices 0x5A
       and then 0xA5 applied the write, the lookups of every pipeline checked
       against the slices that applied it, and the old word written again

The same passes checked and found sound the 592-bit sum of the header bus, the
table field widths, the bank and half-word selection, the macros' timing (218 ps
clock-to-output, 50 ps setup and hold, typical view only), the edges on which
the macros latch and deliver, the ordering of writes by empty slots, the
12-cycle latency against the specification's 13, one lookup per cycle per slice,
the slice outline at 55.8% utilization, the 643 outer pins against the M4 and M6
tracks in both orientations, the stage timing estimated at SS with the 16 by 11
scale tightest at about 0.9 ns, and the modes, clocks and port patterns of the
locked limits.

Clock, scan and padding plan of release 1.1
-------------------------------------------

Release 1.1 changed the clock balance at the top, the order of the scan chains,
the hold padding and the slice's input hold budget, to recover the area of the
hold cells. The changed plan was reviewed in the same way, against the
requirements and the routed layouts of that time, and cases D1 to D6 are the
result. The fixes are in the Mopti-ECMP plan, sections Clock tree, Scan and
Hold padding, and in the Slice port budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The slice padded its inputs to 5 ps of hold on global routes, and then
       8 ps, but detailed routing and extraction took 7.3 ps from
       ``hdr_data[263]`` to ``header_s2[263]``, which sign-off read at -1.4 ps
       in mode ``shift`` at FF. A larger margin on the estimates did not move the
       routed figure.
     - serious
     - A hold ECO on the routed, extracted layout, in a session with the fast
       corner alone, as sign-off times it, and with sign-off's register
       libraries.
     - the slice's sign-off slack, +1.7 ps of hold at FF after the ECO
   * - D2
     - The top padded to 2 ps on the layout's own timing, which reads the kit's
       register libraries and its own extraction. Sign-off read 1,290 header
       inputs short of hold at FF, by up to 3.1 ps, because its extraction gives
       the clock about 6% more delay (mean arrival 306.5 ps against 288.1 ps).
     - serious
     - The top's header padding moves into its hold ECO, which reads sign-off's
       own parasitics of the routed layout and sign-off's register libraries.
     - the release run's sign-off at both corners and in both modes
   * - D3
     - The balance could not reach its 2 ps target. Its smallest chain step is
       one BUFx6f, 8.1 ps at FF, and with the target allowed to rise each round
       it rose from 296.7 ps to 309.1 ps at FF while the groups stayed 7 ps
       apart.
     - minor
     - The target is fixed in the first round, which aims 15% short, and each
       group is then trimmed by the size of the buffer at its root. The plan
       states the spread that this reaches.
     - the tree stage's balance report (lines ``clock: trim`` and the group
       means)
   * - D4
     - The slice's minimum input delay of 0 ps rests on a skew of at most 15 ps
       between a station register and the slice's mean, which no check holds,
       and the derivation used 30 ps of early clock-to-output where the
       station's SDFHx1 gives 28.8 ps at FF. With the skews of the build under
       review (-3.5 to +5.8 ps at FF), the budget still holds with 10.3 ps to
       spare.
     - minor
     - The derivation takes 28.8 ps and a planned skew of 13 ps, and flat timing
       holds every slice port to its budget at SS and FF in both modes.
     - ``make check-flat-timing`` in the release run
   * - D5
     - The plan quoted the slices' mean insertion as about 13 ps earlier than
       the midpoint of the view's tables. The build wrote SS 189.5 ps and FF
       112.6 ps, 8.2 to 8.6 ps and 7.1 ps below that midpoint.
     - minor
     - The documents quote the figures that the build writes.
     - the views sessions' ``ecmp_slice_ss.insertion`` and
       ``ecmp_slice_ff.insertion``
   * - D6
     - The header padding chose among one cell and HB4xp67 with one more, and
       summed the delays of single trials. HB3xp67 with HB1xp67, and two
       HB2xp67, are 0.540 um wide against 0.594 um for HB4xp67 with HB1xp67 and
       give 43.4 ps and 42.1 ps at FF.
     - minor
     - Every single cell and pair is measured in place, as a pair, and the
       cheapest that covers the input's need is taken.
     - the ECO's padding report (lines ``hold:``)

The same review found sound the scan plan (the scan input's unconditioned hold
arc is timed in both modes, synchronizer pairs stay together, chain lengths and
polarities are unchanged and no chain uses a falling-edge flop), the abstracts'
``SYMMETRY Y`` against the tracks of both levels, and the output hold budgets,
which the corrected mean only loosens.

Release 1.1 then clocked the header stations ahead of the balance target and
raised the slice's scan budgets in mode ``shift``. Both changes were reviewed
apart from their design, against the requirements, the plan and the layout of
commit 23ab1f8, and cases D7 to D11 are the result.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D7
     - The top's sign-off record was renewed from a run of five checks on the
       changed layout, and the clocks, electrical, DRC, LVS and IR checks had
       not run on it. The layout's own final report read -2.9 ps of hold at FF
       on ``hdr1_data[400]``, where sign-off read +0.6 ps.
     - serious
     - The release run signs off the changed layout with every check. The
       layout's own figure stays unexplained, since the hold ECO pads on
       sign-off's parasitics.
     - the release run, run record ``release_1_1``
   * - D8
     - The plan credited the header inputs with the whole lead of their
       stations, 10 ps at FF, and a setup cost of 16 ps at SS. The reference
       register lies among the stations' own data registers, 4,736 of the
       top's 5,897, and moved with them: the inputs gained 2.7 ps of hold at
       FF and 3.5 ps at SS and lost 5.0 ps of setup. The padding fell because
       most inputs then needed less than one ``HB4xp67`` (38.5 to 42.1 ps at
       FF). The 16 valid and grant inputs sit on free branches and gained
       nothing.
     - minor
     - The plan states the measured gain and cost, and the padding record the
       counts by cell. The top's hold-cell area meets its target with about
       3 ps of hold to spare on where the reference falls.
     - ``make check-hold-cells`` and the ECO's padding report (lines
       ``hold:``) in the release run
   * - D9
     - The slice's minimum input delay of 0 ps was derived for at most 13 ps
       between a station register and the slice's registers. With the lead, a
       slice lags its header station by 9.4 to 17.9 ps at FF on average and
       by 19.0 ps for the earliest register of pipeline 1, which gives
       -5.2 ps by the same derivation.
     - minor
     - The slice port budgets state the measured skew, and the header inputs'
       budget rests on the margin that flat timing measures beyond the
       derivation (11.4 ps at FF at the least).
     - ``make check-flat-timing`` in the release run
   * - D10
     - The lead is set at FF and scaled to SS, but the balance stops on the
       FF spread alone. The gated groups came 9.7 to 12.0 ps ahead at FF and
       18.0 to 24.6 ps ahead at SS, and the rounds ended with 8.8 ps of spread
       at FF, not the 2 ps that the plan stated, because the north slices
       moved after the target was fixed.
     - minor
     - The plan gives the lead and spread as measured. The stop test is
       unchanged.
     - the tree stage's balance report (lines ``clock:``)
   * - D11
     - With the scan budgets at 5,000 ps, the slice's unstitched path from
       ``scan_in`` to ``scan_out`` misses by 300 ps and its own delay in mode
       ``shift``, where the slice port budgets stated 300 ps. The hand-off
       constraints of the slice carry these budgets.
     - minor
     - The slice port budgets and the integration notes state that mode
       ``shift`` applies only to the stitched netlist. The layout stitches
       right after the first global placement.
     - the early sign-off run in CI, which reads the placed layout

The same review found the raised scan budgets hide no failure in mode
``shift`` (flat margins of at least +154.1 ps at SS, slice setup slack above
4.2 ns on its scan ports), found that no gated station register drives a
result station or the update engine, and found that the stations' scan links
only gain hold, since the only crossing between a free and a gated branch in
a chain runs from ``station_valid`` into the data registers. It did not run
DRC, LVS, IR or electrical checks, did not time TT, and did not trace why the
flat setup margin of ``wr_ack`` at SS fell from 115.9 ps to 82.1 ps
(``u_slice3``).
