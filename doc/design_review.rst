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

SRAM clock gating of release 1.2
--------------------------------

Release 1.2 clocks each SRAM macro through a clock gate of its own, enabled by
the macro's ``ce_in`` and opened by ``scan_en``, interleaves the two macros of
each table on the lowest bit of the word address, hangs each gate, as an
``ICGx8DC`` beside the macro, on the level above the register leaves, and judges
power on the workload's full-traffic window with an allowance for the gated
macros. The change was reviewed apart from its design, against the requirements,
the Mopti-ECMP plan (sections Tables in the macros, Clock tree and Power and IR
drop), the interface specification and the RTL. Cases E1 to E17 are the result.
Cases marked handled state the hazard and what in the design meets it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The core is reset in mid-traffic and a header is presented in the first
       cycle of ``core_ready``. A gate whose latch still held an enable from
       before the reset would clock its macro in the first cycle after the
       reset, with a write or read that no lookup asked for.
     - handled
     - Every SRAM enable is a lookup's valid bit, or the write control's pending
       write, ANDed with an unreset bank or hit bit. The slice's synchronous
       reset clears both on its first edge, so the latch takes 0 in the next low
       phase. In a four-state run of this review with the six enables and gated
       clocks of ``u_slice0`` watched, all were 0 in the first cycle after each
       slice reset of the three cases, seven in all. The header of the first
       ``core_ready`` cycle opens the descriptor gate one edge later.
     - ``+test=core_reset`` (a header in the first cycle of ``core_ready``, read
       against tables written before the reset). The four-state run judges only
       the outputs. Not covered as such, and a cheap addition to the four-state
       bench would judge every slice's six gated SRAM clocks as known and low
       from the reset's action to the first header.
   * - E2
     - A ring reset alone lands while a table write is pending in some slices.
     - handled
     - ``ring_rst_n`` reaches no slice, so the SRAM gates and their enables run
       on. The write itself is handled as in R3.
     - ``+test=ring_reset``, in which B's entry is looked up on all eight
       pipelines after the ring reset
   * - E3
     - A table write is performed in a granted empty slot while lookups read the
       same table one cycle before and one cycle after it, on the same or the
       other macro.
     - handled
     - A write is performed only in a slot whose stage valid is low, so in that
       cycle both enables of the table come from the write alone, on address bit
       0 (the member table's word address bit 0 being member index bit 1). Each
       gate latches its own enable in every cycle, so the lookup before the slot
       reads the old word and the one after reads the new word, as the interface
       specification states. No macro is read and written on one edge.
     - ``+test=writes`` (grants swept around the write, and a hot next hop
       written four times under full traffic with rare grants),
       ``+test=rewrite`` and ``+test=abort``
   * - E4
     - The read-data selects (``descriptor_bank_s3``, ``member_bank_s6``,
       ``member_half_s6``, ``next_hop_bank_s9``) or the write's bank bit take a
       different address bit than the enables, or the update engine and the ring
       node still map addresses with the bank on the top bit.
     - handled
     - Each select is registered from the same bit as its table's enable (group
       bit 0, member index bits 1 and 0, next-hop index bit 0), and the rows are
       bits 8:1 of the word address for lookups and writes alike. The engine and
       the ring node carry the 9-bit word address as before and never see the
       split.
     - every bench run, whose reference model knows only word addresses. A
       mutant that inverts a bank bit at every access is set aside by sign-off
       as equivalent, and one that inverts it on one side only changes results.
       In the slice's sign-off run of this change the bench caught an inverted
       next-hop bank compare and a member write bank held at 0.
   * - E5
     - In release 1.1 a macro saw every edge, and its model drove X on
       ``rd_out`` after an edge with ``ce_in`` low. A read-data select that
       pointed at the wrong macro, or at the right one a cycle late, gave an
       unknown result. Gated, a disabled macro sees no edge and keeps the last
       word it read, so the same fault returns a stale word that looks valid.
     - minor
     - No design fix. Detection now rests on the bench's comparison of values,
       which catches a stale word only where it differs from the expected one.
     - the four-state check on the RTL, whose checker bound to ``ecmp_slice``
       requires, in every cycle in which a stage captures read data, that its
       select names the macro read one edge before and that the word is that
       macro's. Its bad inputs invert the member select register and the
       next-hop select. The netlist run has no such check.
   * - E6
     - During a scan load ``scan_en`` opens every SRAM gate, and each macro is
       clocked on every shift edge with ``ce_in``, ``we_in``, address and data
       taken from the shifting registers, so words are written at random.
     - handled
     - The interface specification, Scan chains, states that the tables are not
       kept across a scan load, and the integration notes require software to
       write every reachable entry after reset. Every register on a chain takes
       its scan input while ``scan_en`` is high, so no macro output enters a
       chain during the load.
     - the scan shift check shifts through every chain with ``scan_en`` held
       high. It watches no macro, and it runs two-state.
   * - E7
     - In the capture cycle after a load, each gate passes the edge only if the
       loaded state enables its macro, and the stage 4, 7 and 10 registers fed
       from the macros (123 register bits in the RTL) capture the read data of
       the last shift edge. That word is X in the model whenever ``ce_in`` was
       low at that edge, and unknown to pattern generation in any case, since
       the macros are black boxes. The edge on which ``scan_en`` falls before
       the capture edge is timed in neither mode, since both hold ``scan_en`` by
       case analysis, for the six new gates as for the 17 older ones.
     - minor
     - No design fix, and the same held in release 1.1. Test pattern generation
       must mask these captures, and the chip's scan controller must settle
       ``scan_en`` a shift period ahead of the capture edge. The integration
       notes, Scan, state both.
     - not covered. No project run has a capture cycle, since the scan shift
       check holds ``scan_en`` high and the four-state bench never raises it.
   * - E8
     - At power-up the gates' latches and the enables' registers are unknown, so
       each macro may see unknown edges with an unknown ``ce_in`` and ``we_in``
       before the reset acts, and a word may change.
     - handled
     - The tables are not reset and are written after reset (interface
       specification). The four-state run shows the enables and gated clocks at
       0 once the reset has acted (E1). With tables that were never written, a
       lookup reads an unknown descriptor, and the member and next-hop enables
       that follow are unknown. The four-state bench writes no table, and in the
       run of this review the clock of a member or next-hop macro of
       ``u_slice0`` was unknown at 1,136 edges in traffic (case ``core``). No
       control output was unknown.
     - ``make check-fourstate``, run for this review (no unknown control output
       in the cases ``core``, ``ring`` and ``both``), and sign-off's gate-level
       runs from random and all-ones starts, which start the latches at random
       and passed in the slice's sign-off run of this change
   * - E9
     - An enable that misses the gate's setup at SS drops a lookup's read, and
       one that misses hold at FF lets an edge through. The gate's clock pin is
       fed from the level above the register leaves, so it is not clocked after
       the registers that launch its enable, and the macro behind the gate is
       clocked later than a leaf.
     - handled
     - The enables come from registers with at most a few gates after them (a
       two-bit carry for the member table, an XOR for the next-hop table), and
       sign-off times each gate's enable as a clock-gating check. In sign-off's
       timing of this layout (mode ``func``) the least setup slack is +303.0 ps
       at SS (``u_descriptor_bank1``, from ``grant``) and the least hold slack
       +68.2 ps at FF (``u_member_bank1``, from ``hit_s5``).
     - sign-off's slack check, mode ``func``, at SS and FF
   * - E10
     - The plan gives the macros' clock lateness only for an ``ICGx4`` (11 to 20
       ps after the registers' mean at FF). With the ``ICGx8DC``, sign-off at FF
       still clocks ``u_descriptor_bank1`` at 133.8 ps, 19.0 ps of it in the
       gate, against 112.3 ps at ``header_s2[3]``, which drives its address. The
       hold ECO pads that gap, and the address input keeps +1.7 ps of hold.
     - minor
     - The plan states the lateness that the chosen gate gives, since the macro
       inputs' padding follows from it.
     - sign-off's slack check, hold at FF
   * - E11
     - The power window runs from the first edge at which all eight header
       valids are high, plus the 12-cycle latency, to the last such edge
       (20,523.5 to 22,610.5 ns, 2,087 cycles). Every slot carries a header
       there, but a lookup that misses at its descriptor reads neither the
       member nor the next-hop table, so full traffic is not a read of every
       macro in every cycle. The window is also a fixed pair of numbers, and the
       script that finds it is in no make target, has no bad input under
       ``tests/cases``, and is not described with the project's scripts. A
       change of the workload that moves the window leaves the configuration
       stale, and the SRAM clock pulses check still passes, since its test on
       the ``clk`` port shows only that the window lies inside the activity.
     - minor
     - The allowance (E12) covers the reads that the workload does not make.
       ``make check-power-window`` runs the window script in ``make checks``
       and holds both configurations to the window it finds, the scripts'
       README describes it, and ``make check-cases`` shows it failing on a
       configuration without a window.
     - ``make check-power-window`` and ``make check-pulses`` in ``make
       signoff``
   * - E12
     - ``power.macro_mw`` adds, to each macro of a type, the specification's
       estimate less the Liberty power of the least active one on the window.
       The slice's sign-off run of this change lists the 256x64 macros at 1.463
       mW (member bank 0), 1.042 mW (member bank 1), 1.085 and 1.089 mW (next
       hop) and the 256x32 at 1.474 and 1.498 mW. With 1.46 mW and 0.03 mW
       added, member bank 1 counts 2.502 mW and descriptor bank 0 1.504 mW, 1.7
       and 4.0 uW above the estimate. No check derives the allowance again, so a
       change of the workload, the tables or the RTL that lowers the least
       active macro by 0.2% puts it below the estimate and nothing fails.
     - minor
     - ``make check-power`` holds every macro's Liberty power in the run's
       instance table plus its allowance to the specification's estimate, and
       ``make check-cases`` shows it failing on the small slice run under
       ``tests/cases/power`` with an estimate above that run's figure.
     - ``make check-power`` in ``make signoff``
   * - E13
     - The plan and the RTL say that interleaved lookups spread over both macros
       of a table whatever the tables hold. The spread follows the indices, not
       the interleave alone. Groups whose numbers are all even read only
       descriptor bank 0, and a group of one or two members at an even base
       reads one member word, so a table of such groups leaves member bank 1
       idle. That macro then counts 0.129 mW of leakage plus 1.46 mW, 1.59 mW
       against the 2.5 mW estimate.
     - minor
     - The plan states that the spread and the allowance hold for the workload's
       tables and window, on which the IR drop is judged, and the RTL's comment
       no longer claims more.
     - ``make check-power``, which holds each macro with its allowance to its
       estimate on the workload's window
   * - E14
     - The top's power is its own cells plus, for each of the eight slice
       instances, the power of the slice's sign-off run, whose activity is that
       of ``u_slice0``. Slices 1 to 7 hash other keys, so their macros are
       active in other proportions, which no run measures. Each booked macro is
       at or above the estimate, so the IR drop meets the specification's
       assumption. The subsystem's power figure, though, holds eight copies of
       ``u_slice0`` and 5.90 mW of allowance per slice, 47.2 mW in all.
     - minor
     - The documents that quote power state that it holds the allowance and
       rests on the activity of ``u_slice0``.
     - the power by class check (the top's sum with the slices' power), and
       the integration notes, SRAM views
   * - E15
     - The plan, Power and IR drop, still counts every macro at 2.82 mW "enabled
       or not", sums 291 mW with 135.3 mW in the macros, and says the
       configuration adds nothing through ``power.macro_mw``. The integration
       notes, SRAM views, say the same and quote the power and IR drop of
       release 1.1 over the whole workload. The plan, Tables in the macros,
       cites run record ``power_baseline_1_1``, which the runs do not hold.
     - minor
     - Both documents take the figures of the release 1.2 runs on the window,
       with the allowance, and run record ``power_baseline_1_1`` is in the runs.
     - the plan, Power and IR drop, and the integration notes, SRAM views, as
       brought to run record ``release_1_2``
   * - E16
     - A mutant that holds an SRAM enable high, or a gate's test enable, only
       costs power. Sign-off sets such mutants aside, and no bench run can fail
       on them. Its run of this change set aside four, each holding a term of a
       descriptor or next-hop enable at 1, and caught the 50 mutants that it did
       not set aside. Sign-off's equivalence compares the netlists with
       ``scan_en`` at 0, so the six new gates' test-enable pins are in no proof,
       and a netlist with them tied low would pass the bench, equivalence and
       the scan shift check.
     - minor
     - A gate left open is caught on the design, not on mutants, by the SRAM
       clock pulses check, which compares each macro's clock pulses with its
       enabled cycles within 1% (a gate open throughout gives 2,087 pulses). For
       the test enable, the scan shift check counts the pulses at each macro's
       clock pin while it shifts, one in every shift cycle.
     - the SRAM clock pulses check, with its bad input (a macro clocked in every
       cycle), on the design. The test enable is covered by the scan shift
       check of both levels, with a bad input that ties one gate's ``SE`` low.
   * - E17
     - The chip integrator sees, in the integration notes, macros whose power is
       their Liberty figure with nothing added, and no mention that each is
       clocked through a gate opened by ``scan_en``. A chip that loads its
       tables, or tests its memories, through scan would lose them.
     - minor
     - The integration notes, Scan and SRAM views, state the gates, that a scan
       load overwrites the tables, the X captures of E7, and the allowance.
     - the integration notes, Scan and SRAM views

The same review found sound the interleave's row and bank bits against the
tables' sizes (512 groups, 512 member words of two members, 512 next hops), the
configuration writes, which use no row or bank bit, and the gate's placement by
the clock tree script, which takes each gate off before the tree is built and
hangs it, resized, on the parent of the nearest register leaf.

The review ran ``make check-fourstate`` on this change (pass in all three cases)
and a copy of the four-state bench that also watched the enables and gated
clocks of ``u_slice0``, which is not kept. It read the RTL of the slice, the
SRAM wrappers, the clock gate and the macros' models, the clock tree script of
the slice, both sign-off configurations, the power window, SRAM clock pulses,
power by class, four-state and scan shift scripts, the locked bench's
``workload`` and ``writes`` runs, sign-off's timing tables of this layout in
both modes at SS and FF, and the instance table of the slice's sign-off power
run on the window. It also read the results of the slice's sign-off run of this
change, which passed every check, among them the bench, the gate-level runs,
mutants, equivalence, slack, power and IR. The review itself ran none of these,
nor the scan shift check, the power scripts, the top's sign-off or flat timing,
and it did not time TT.

Spare cells and ECO 1 of release 1.3
------------------------------------

Release 1.3 adds groups of spare cells at both levels and makes ECO 1, the
reserved-label rule of the interface specification (Entropy label), as a
metal-only change of the base's routed slice on those spares. Both were
reviewed apart from their design, against the requirements, the Mopti-ECMP plan
(section ECO 1: reserved entropy labels, and the spare cell plan in its draft
form), the interface specification, the RTL patch, the edit generator, the
ECO's routing script in its draft form and the routed netlist of release 1.2.
Cases E18 to E30 are the result. The generator was run on the release 1.2 slice
(``ecmp_slice/final.def`` of that release) and on a trial layout of the slice
with 28 spare groups, and a copy of its simulation was driven with 6,896
headers, 2,896 of them directed at single label bits and near misses of the
indicator. Cases marked handled state the hazard and what in the design
meets it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E18
     - The generator accepts a net as the zero detect of a set of label bits
       when it agrees with that detect on its 4,096 headers. Every label there
       is the indicator, a value from 0 to 15 or a uniform 20-bit draw, so a
       label with one high bit among bits 19:4 almost never occurs, and a
       compare term that leaves one bit out passes as the full detect. On the
       1.2 netlist the covers of entries 2, 3 and 6 leave out bits 5, 15 and 4.
       The ECO would then read labels 32 to 47 in entry 2, 32,768 to 32,783 in
       entry 3 and 16 to 31 in entry 6 as reserved. The directed headers
       showed no such miss for entries 1, 4, 5 and 7.
     - serious
     - The generator adds headers with one and with two high bits among bits
       19:4 of every entry, over any low nibble, and checks each zero detect
       that it builds against all 16 single-bit labels before writing the edit
       list. A case under ``tests/cases`` whose cover leaves out one bit must
       make it fail.
     - the generator reads a zero term from the bits that it depends on, checks
       it on headers with one or two high bits among 19:4, and simulates the
       edited netlist against the changed RTL's synthesis on every key
       register; its run against the base RTL's synthesis stops on key bit 20.
       Sign-off's equivalence passed on the ECO's second attempt (run record
       ``eco1_attempts``)
   * - E19
     - The generator gates each position's select at the net's root, so every
       load of that net sees the gated value. In the 1.2 netlist the root of
       position 0 (an AND2, 3 loads) and the inverted root of position 2 (an
       OR3, 1 load) also feed the priority logic of the later positions and the
       found decision. An indicator with a reserved label below it then no
       longer blocks a later indicator. With exact zero detects, the edited
       netlist's found decision differs from the changed RTL in 397 of the
       generator's 4,096 headers, for example a count of 7 and labels 7, 14,
       45067, 3, 7, 621575, where the ECO takes 621575 as the entropy label and
       the rule gives the field key.
     - serious
     - No select net is gated: the new decision reads each position's select
       through a gate of its own, and only the label part of key bits 3:0 is
       forced (a reserved label is zero in bits 19:4), so every load of a
       select, the walker's own decisions among them, sees it as before. The
       generator then simulates its edited netlist against the changed RTL's
       decisions on all its headers and fails on any difference.
     - the generator's simulation of its edited netlist (every key register,
       8,192 headers), sign-off's equivalence and gate-level runs of the ECO's
       netlist, and the near miss that goes on searching after a reserved
       label (run record ``eco1_attempts``)
   * - E20
     - The generator rebuilds the found decision from the inverted roots only,
       and positions 0 and 3 have only true roots, both in the 1.2 netlist and
       in the trial layout with spares. There it stops with an uncaught
       exception once every select is gated, so no edit list can yet be made
       for the base. Every instance with the spare prefix also counts as free,
       so a second ECO would take and rewire the spares that ECO 1 used, since
       the edits disconnect each pin before connecting it.
     - minor
     - The new decision reads each position's inverted select, through an
       inverter where a position has only a true one, drives the old
       decision's roots of both polarities, and the generator reports a
       missing root as an error. A spare is taken only while all its inputs
       are on its group's tie net and its output is open.
     - the generator takes both polarities of each select and of found, and
       copies of found, and takes a spare only while its inputs are on a tie
       net and its output is open; the floorplan check counts a taken spare as
       logic (case ``floorplan_spares_in_use``), and after the ECO holds every
       group's whole mix (case ``floorplan_spares_group_cut``)
   * - E21
     - The base bench draws labels uniformly over 20 bits, so a reserved value
       below an indicator occurs in about one header in 65,000, and the
       entropy cases test only the indicator (7) as a reserved value. With the
       field mask at 0 the field key is 0, which a reserved label of 0 also
       gives in the base. The base bench on the changed RTL (``make
       eco1-sources``, then sign-off's lock, design and bench checks) passed
       every run but ``+test=entropy``, which failed at cycle 9,145.
     - minor
     - The ECO's entropy run adds, below an indicator at each position from 0
       to 6, every value from 0 to 16, each single high bit among bits 19:4
       over a random low nibble, a reserved entry with TC, S and TTL set, an
       indicator and a reserved value followed by another indicator, and an
       indicator in the last counted entry above a reserved entry outside the
       count. These cases run with the reset mask and with the full mask.
     - the ECO's bench (eco/README.rst), ``make check-eco1-cases`` (each of its
       37 cases alone on the base RTL and the ECO's), and sign-off's bench,
       gate-level runs, mutants and the four near misses of the slice's ECO
       configuration
   * - E22
     - Sign-off's equivalence holds ``scan_en`` at 0, so it proves the ECO in
       mode ``func`` only. An edit that moved a scan input or a chain link
       would pass it, and the gate-level runs never shift.
     - minor
     - The scan shift check runs on the ECO's netlist and requires the chain
       lengths of the base.
     - ``make checks-eco1``, which runs the scan shift check on the ECO's
       slice netlist and on the top with it
   * - E23
     - The four select nets with the most loads (21 to 24) have 108 to 115 ps
       of rise transition at SS from their base gates (sign-off's SS
       parasitics of release 1.2, read in an STA session of this review). A
       spare OR2x2 or AND2x2 takes over that net and the wire back from its
       group, where the plan's pitch was derived for a wire to one load. In the
       trial layout the generator took spares 7.6 to 24.9 um from the load
       centres. The found decision, at 664.8 ps with 159.8 ps of slack, keeps
       its latest input (the inverted select of position 2, at 565.0 ps) and
       gains an OR2, a NAND4xp25 and an OR2x2 in place of an inverter, an OR4
       and an OR2.
     - minor
     - No design fix. The ECO's layout is judged by sign-off's slack and
       electrical checks at SS, and a net over the plan's 160 ps of transition
       takes a nearer spare or a spare buffer.
     - sign-off's slack and electrical checks on the ECO's layout. They failed
       on attempts 1 to 7 (setup at SS by 296.8 ps on the base of e6b85f9, by
       96.3 ps on the slice that holds the walker's paths to 650 ps, slew at up
       to 5 pins), where the spares' OR2 went to gated selects and the
       decision's gates stood up to 50 um from the latest select. Attempt 8
       builds the decision in the groups nearest to that select and gates no
       select: setup at SS +62.3 ps, with the ECO's path the slice's worst, and
       no slew miss (run record ``eco1_attempts``)
   * - E24
     - A hold miss after a metal-only change cannot be padded, since no cell
       can be added.
     - handled
     - Every path that the ECO adds runs from the stage-2 registers through a
       zero detect and the new decision, or a forced label net, into
       ``key_s3``, which the fold already reaches from the same registers
       through fewer gates. The ECO touches no other register, and wires
       beside held nets add load, which slows rather than speeds them.
     - sign-off's slack check on the ECO's layout: hold at FF +2.2 ps, on a
       path that the ECO does not touch, and +57.5 ps on the worst path
       through the ECO's spares (``make eco1-paths``; run record
       ``eco1_attempts``, attempt 8)
   * - E25
     - The ECO's routing script destroys the whole wire of every touched net
       and routes it again on M2 to M4. The root of position 6's select has M5
       wires in 1.2, which the script reports and does not refuse, so the M5
       and V4 masks change. The frozen check cannot hold M1 to M4, which the
       ECO changes, so a held net's wire that moved there (a clock net among
       them) passes it, and its clock tree item counts cells, places and sinks
       only.
     - minor
     - The ECO's configuration freezes placement, base layers, pins, ports and
       the clock tree against the base's final layout with spares, and holds
       the layers M5 to M9 and V4 to V8. The routing script fails on a touched
       net with wires above M4.
     - sign-off's frozen check on the ECO's layout (13 of 13), with the 14
       nets that the ECO routes again up to M6 listed and their reason
   * - E26
     - The top's configuration reads the slice's views, GDS and sign-off report
       from the base's folders, and the top's design names the base RTL, bench
       and model. ``make handoff`` copies the base slice's GDS, netlist and
       parasitics. A top signed off for release 1.3 would therefore carry the
       slice without ECO 1, and pass. The ECO also changes the slice's
       parasitics and may move its clock insertion, on which the top's hold
       (+0.6 ps at FF in release 1.2) rests, and the slice's power.
     - serious
     - A top configuration and design for ECO 1 name the ECO's slice views,
       GDS and sign-off run and the changed RTL, bench and model. The slice's
       views are written again from the ECO's layout, flat timing runs with its
       parasitics, and the hand-off and the integration notes state which
       design they hold and that its RTL is the patched copy, not ``rtl/``.
     - ``signoff/mopti_ecmp_eco1.toml`` and ``make handoff-eco1``. In the
       release run of 1.3 the top's ECO configuration gave SIGNOFF PASS with
       the release bars (31 checks), and ``make handoff-eco1`` ran on the
       same build (run record ``release_1_3``). On the release candidate it
       had passed every check but ``levels``, which took the slice's open
       equivalence item (run record ``candidate_1_3``)
   * - E27
     - Spares could join a scan chain or be resized by repair, and a spare flop
       that is never clocked holds X in a four-state run.
     - handled
     - The spare plan keeps the spare prefix out of scan replacement and every
       stitch, so the flop stays a ``DFFHQNx1`` and no chain length changes.
       The tied inputs make the spares' faults untestable, and test pattern
       generation must count them as tied. The spare flop's output is open,
       and the four-state check judges only ports and slice outputs. A later
       ECO that uses the flop must bring a reset into its D input, and that
       flop is on no chain.
     - the spare check after each layout stage (no spare resized, removed,
       buffered or stitched) and the scan shift check's chain lengths
   * - E28
     - The distance check (every standard cell within the bound of a spare of
       each kind) reads the placed layout only. Clock, hold and repair buffers
       come later, and the top's placement regions are removed at its tree
       stage, after which legalization may move spares.
     - minor
     - The floorplan check also reads each level's final layout.
     - ``make checks`` runs the floorplan check on the final layouts of both
       levels (``CHECK_STAGE=final``)
   * - E29
     - A header in the first cycle of ``core_ready`` after a core reset, or
       any header after a ring reset, meets the ECO's gates.
     - handled
     - The ECO adds no register. The walker is logic between the stage-2
       header registers and ``key_s3``, neither of which is reset, and
       ``ring_rst_n`` reaches no slice.
     - sign-off's equivalence (next state from matching states), and
       ``+test=core_reset`` and ``+test=ring_reset``
   * - E30
     - An indicator in the last counted entry, with a reserved value in the
       entry below it, outside the count.
     - handled
     - Each position's select holds the count compare, so the zero detect of
       an entry outside the count gates a select that is already 0. Entry 7
       is never compared, and a reserved value there counts only below an
       indicator in entry 6 with a count of 8 or more.
     - the entropy cases for counts 0, 1, 3, 8 and 9 to 15, and the case of
       E21

The review ran the generator on the release 1.2 slice, where it stops at the
first NAND4 for want of spares after naming the nets, and on the trial layout,
where it stops as E20 states. It ran a copy of the generator's simulation with
directed headers, a simulation of the edits with exact zero detects (E19), an
STA session on sign-off's SS parasitics of release 1.2 for the slack and
transition of the walker's nets, and the base bench on the changed RTL. None of
these copies is kept. It did not run the ECO's routing, equivalence, the
gate-level runs, mutants, the frozen check or any check of the top, and it did
not time FF or TT on an edited layout.
