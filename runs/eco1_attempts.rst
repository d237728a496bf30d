ECO 1 layout attempts
=====================

ECO 1 changes only metal in the slice. The edit list names nets to create and
instance pins to take off a net or put on one, and ``make route-slice-eco1``
applies it to the base's routed slice (``build/ecmp_slice/final.def``). Every
other routed net is made special, with its wire drawn again as special wires,
so that the router sees it as fixed metal. The changed nets are then routed on
M2 to M4, with M1 for pin access, and their wiring replaces their entries in the
base's DEF, whose other lines stay as they are. A second session reads the
spliced DEF into the database that the views, the GDS and sign-off's runs take.

The spare cells were not yet in the release 1.2 layout, so the recipe was
proved first on a hand-made list (``tests/eco1/hand_edits.tcl``) that keeps the
logic as it was. A sum input ``_14440_/B`` moves from a rebuffered net
(``net2457``) to the net ahead of the buffer (``_05029_``), 34 um away, and a
buffer's output and both its loads move from ``net1683`` to a new net
``eco1_test_net``. That changes four nets.

Recipes on the hand-made list
-----------------------------

Each row is the same list on the release 1.2 slice of this build. The nets
changed count every NETS entry of the DEF that differs from the base's.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Time
     - Nets changed
     - M5 and M6
     - Router markers
   * - database of the final stage, ``global_route -start_incremental``, wires
       of the four nets destroyed, ``-end_incremental``, detailed route on M2
       to M6 as in the base
     - 3.3 s
     - 6: two nets that the edits do not touch (``_05922_``, ``net1817``) were
       routed anew
     - changed: ``net1817`` went from 15 to 21 lines on M5, M6 or their vias,
       and ``_05029_`` and ``eco1_test_net`` took M5 and M6 wires
     - 0
   * - the same with the routing layers and the detailed route held to M2 to M4
     - 31 s of detailed route
     - 3,447: ``DRT-9675``, 3,084 nets with wire above the top layer routed anew
     - 3,075 nets lost all their M5 and M6 wires
     - 55,983 left
   * - every other routed net held as special wires (13,337 nets), the four
       nets routed on M2 to M4 and spliced into the base's DEF
     - 4.4 s, 36.9 s with the database, extraction, GDS and picture
     - 4, the changed ones
     - unchanged
     - 1 after the first pass, 0 after the second

Started from the base's database (``read_db``) in place of its DEF, the held
recipe rerouted the same four nets with no marker left, in slightly other
shapes. The script starts from the DEF, into which the routed nets are
spliced. A second run on the same inputs wrote the same DEF byte for byte.

Sign-off of the hand-made ECO
-----------------------------

``signoff run signoff/ecmp_slice_eco1.toml --only frozen,routing,timing --out
build/eco1_so -j 4`` took 5 minutes 2 seconds and passed every check it ran::

    PASS  frozen       12 of 12 items passed, 82 s
    PASS  routing      6 of 6 items passed, 146 s
    PASS  slack        36 of 36 items passed, 160 s
    SIGNOFF PARTIAL ecmp_slice_eco1 (not signed off): 10 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``build/signoff/ecmp_slice``)
     - Hand-made ECO (``build/eco1_so``)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 4
   * - frozen layers V4, M5, V5, M6, V6
     -
     - 0 changes each
   * - wire on M2, M3, M4
     - 29,467.28, 47,859.45, 34,509.90 um
     - 29,460.71, 47,860.53, 34,536.36 um
   * - wire on M5, M6
     - 39,247.264, 27,245.832 um
     - 39,247.264, 27,245.832 um
   * - vias, router violations
     - 145,315, 0
     - 145,338, 0
   * - setup at SS, hold at FF
     - +54.063 ps, +1.62 ps
     - +54.063 ps, +1.62 ps

The ECO's views were written from it as the base's are (2 minutes 32 seconds
with sign-off's parasitics). Their abstract holds the base's statements in
another order of pins. In the timing views 34 pins at SS and 36 at FF differ,
the largest by 0.35 ps (``hdr_data[316]`` setup). ``make gds-top-eco1`` merged
the ECO slice's GDS into the base top's in 18 s, and ``signoff run
signoff/mopti_ecmp_eco1.toml --only frozen`` passed 28 of 28 items in 105 s
(all figures 0). ``--only timing`` on the same configuration, with the ECO
slice's views, passed every check it ran in 48 minutes 37 seconds (most of it
in clocks, sdc, constrained and exceptions), with the base top's slack: setup
+252.683 ps at SS and hold +0.551 ps at FF.

The top's frozen check needs a start other than the final DEF. The layout
tool's own database failed (``incompatible database schema revision 0.139 >
0.129``), and a DEF written again by OpenROAD was the same file byte for byte.
One written as DEF 5.7 differed in its VERSION line alone, but kept RECT
statements, which the check's reader refused under 5.7 (``DEFPARS-6536``). The
start is now the final DEF read into an OpenROAD database.

Spare cells
-----------

A routed slice of the change that adds them (420 ``spare_*`` instances in 28
groups, inputs on a ``TIELOx1`` a group) was copied from that change's build
folder and given a hand-made list on group ``b2c0r1``: its ``BUFx2`` goes between
``rebuffer2264`` and ``_14494_/B2``, and its ``AND2x2``, both inputs on
``net538``, before ``_13585_/B2``. Five nets changed: two new ones, two
functional nets and the group's tie net. The ECO script held 13,533 nets and
routed the five in 6.2 s with no marker left. ``signoff run
signoff/ecmp_slice_eco1.toml -D layout=build/eco1/spare/final -D
base=build/eco1/spare_base/final --only frozen,routing,timing`` took 7 minutes
13 seconds and passed every check it ran: frozen (12 of 12, cells added,
removed, resized and moved 0, nets rerouted 5, layers V4 to V6 unchanged),
routing (6 of 6, no router violation) and slack (36 of 36, setup +58.627 ps at
SS, hold +1.673 ps at FF).

ECO 1's own edit list
---------------------

From here the base is the 1.3 dev build of main (spare cells at both levels, the
slice's clock root beside its pin, the layout hooks): ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in build folder ``v13``, whose base slice signed off
(SIGNOFF PASS, 28 checks, setup +59.1 ps at SS, hold +2.2 ps at FF). The edit
list comes from ``scripts/eco1_edits.py`` on that base's routed DEF and the ECO
RTL's synthesis, and every list below equalled the changed RTL's synthesis on
all 316 key registers in the generator's 8,192 headers before it was written.
Each row is one list laid out by ``make route-slice-eco1`` and judged by
sign-off's slice ECO configuration.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - Setup at SS
     - Other failures
   * - 1: each select gated at its key loads, found rebuilt from the gated
       selects, each cell from the nearest group
     - 34
     - -416.6 ps (``header_s2[241]`` to ``key_s3[26]``, 320 of 3,259
       endpoints)
     - frozen: 21 nets lost M5 and M6 wires; slew 632 ps at a spare OR2
       input behind a NOR4xp25 driving 10.4 fF
   * - 2: each detect in one group beside its registers, buffered out; found
       from light terms of its own; the 21 nets routed again up to M6 and
       listed under the frozen exceptions
     - 47
     - -430.8 ps (``header_s2[155]`` to ``key_s3[0]``)
     - slew 326 ps at one pin; frozen, routing and equivalence passed
   * - 3: found built in one group; the label parts of key bits 1:0 forced
       by the new decision itself
     - 43
     - -406.0 ps (``header_s2[64]`` to ``key_s3[26]``)
     - slew up to 416 ps at 12 pins of the old tree behind the new found
   * - 4: found built beside the latest select, a gate of its own beside each
       copy of the old decision's tree
     - 46
     - -966.6 ps
     - the NAND4xp25 ahead of the copies drove 27 fF, over Liberty's 23 fF
   * - 5: as 4, with one found beside the latest select and a buffer beside
       each copy (commit 6fc5239)
     - 46
     - -296.8 ps (``header_s2[64]`` to ``key_s3[312]``)
     - slew up to 399 ps at 5 pins, the reserved terms' wires to far gates

Two more attempts changed the base, on a slice whose layout repairs the label
walker's paths into the key against 650 ps in place of the period (commit
19fc7be, the slice rebuilt from its placement in build folder ``x-margin``; the
top was not rebuilt for them). That slice has 12,322 other cells (+0.3% against
release 1.2) and 1,826.5 um2, and its selects come earlier.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - Setup at SS
     - Other failures
   * - 6: as 5 on that base, every detect leaving its group through the
       buffer, the found terms beside the latest select with the new decision
     - 49
     - -96.3 ps (``header_s2[245]`` to ``key_s3[290]``, 318 endpoints)
     - none in the electrical check
   * - 7: as 6, each detect halfway between its registers and the new
       decision
     - 49
     - -104.3 ps
     - slew 326 ps at one pin

In attempt 6 the register outputs of entry 7, which only the full detect reads,
bind: ``header_s2[245]``'s output carries 19 fF once it is routed again to the
detect, and the detect (NAND4, NOR4, buffer) and the found term bring the
reserved term to the new decision at 756 ps. Frozen, equivalence and the rest of
the configuration were not run on attempts 6 and 7.

Attempt 5 ran through the whole configuration (``signoff run
signoff/ecmp_slice_eco1.toml -j 8 --out build/eco1_full``, 21 minutes)::

    PASS  frozen       13 of 13 items passed, 155 s
    PASS  gatesim      24 of 24 items passed, 973 s
    PASS  faults       4 of 4 items passed, 167 s
    FAIL  slack        35 of 36 items passed, 140 s
            fail setup/func/SS: -0.29682 ns (at least 0), header_s2[64]$_DFF_P_/QN to key_s3[312]$_DFF_P_/D
    FAIL  electrical   11 of 13 items passed, 138 s
    ERROR equiv        5 of 6 items passed, 868 s
            error registers: 1 of 1437 registers' next states are undecided: level1_hash[1]
    SIGNOFF FAIL ecmp_slice_eco1 (not signed off): 27 passed; failed: equiv, slack, electrical, record

Equivalence passed 6 of 6 on attempt 2 in 398 s. On attempt 5 one CRC
register, which the ECO does not touch but whose cone starts at the key, was
left undecided. It ran beside the top's sign-off, but the check's command line
in its folder bounds each proof by a count of solver conflicts, not by time, so
the load did not decide it (attempt 8 below). Hold at FF is +1.0 ps, and TT meets setup. cells_added,
cells_removed, cells_moved and cells_resized are 0; 114 nets changed, 71 of them
base nets, 21 of those routed again up to M6.

Attempt 5's worst path shows where the time goes::

    0.6176 ^ remap3656/Y (INVx2_ASAP7_75t_R)          priority of the later selects
    0.7140 ^ _16959_/Y (OR2x2_ASAP7_75t_R)            inverted select of position 4
    0.8325 ^ spare_b2c1r0_or2_0/Y (OR2x2_ASAP7_75t_R) its light term, 14 fF of wire
    0.9326 v spare_b4c0r0_nand4_2/Y (NAND4xp25_ASAP7_75t_R)
    1.0386 v spare_b4c0r0_or2_0/Y (OR2x2_ASAP7_75t_R) the new found, 25 fF
    1.1746 v spare_b2c1r1_buf_0/Y (BUFx2_ASAP7_75t_R) beside one copy of the tree
    1.4402 ^ key_s3[312]$_DFF_P_/D

The old decision, an OR of the seven indicator hits, came at 665 ps with 160 ps
of slack. The new one must follow the priority selects, the latest of which
comes at 714 to 741 ps, by three gates and the wires between spare groups, and
the tree behind it takes 265 to 320 ps more. Even with no wire between the
spares, three gates of this mix after 741 ps put the new decision at about
890 ps and the key at about 1,150 ps, against about 1,140 ps required, so the
path cannot be closed on that base by placing the spares better. Holding the
walker's paths short in the base (attempts 6 and 7) took the miss to 96.3 ps,
where the full detect of entry 7 binds, and it stays open.


Attempt 8: the decision beside the latest select
------------------------------------------------

The walker-reserve base again (commit 19fc7be's layout setting), rebuilt from
RTL in build folder ``v13r`` by ``make -j3 signoff SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` on commit 4776426, whose base slice signed off
(SIGNOFF PASS, 28 checks). An STA session on sign-off's SS parasitics of
attempt 6 showed why the new decision came at 956 ps: the one OR2 of each spare
group near the walker had gone to the gated selects, so the decision's own
gates stood in group ``b4c0r0``, 50 um east of the latest select
(``_16955_``), and the reserved term of entry 7 came from a group 26 um south
of its registers. The groups within 20 um of that select hold only four of
each small gate.

Attempt 8 (commit 7a9f4bb) changes the form, not the placement rules alone:

- no select is gated. A reserved label is zero in bits 19:4, so the key's label
  part can differ from the changed RTL only in bits 3:0; the four label nets of
  those bits (OA331 gates in the walker) are forced by the new decision through
  a buffer of their own. That frees seven OR2 and their wires;
- each position's unreserved select is a NOR2, or an AOI22 with paired inputs,
  of its inverted select and its entry's reserved term, and two NOR4 join
  them: positions 3 to 6 in the group of the decision's last gates, positions
  0 to 2 in the next group, whose NOR4 drives its wire through the group's
  buffer. A NAND2 and an AND2 give the decision in both polarities, and the
  old decision's roots, beside it, take it without a buffer;
- the decision's two groups are taken first, and the detects after them, entry
  7 first; a detect of up to four nets is a NAND4 and an inverter, and a detect
  more than 6 um from the decision leaves its group through the buffer.

The generator took 44 spares and found the edited netlist equal to the changed
RTL's synthesis on all 316 key registers. ``signoff run
signoff/ecmp_slice_eco1.toml --only slack`` passed (147 s), and the whole
configuration (``make signoff-slice-eco1`` on commit 7a9f4bb, 19 minutes)
passed every check but one::

    PASS  frozen       13 of 13 items passed, 123 s
    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  rtl          7 of 7 items passed, 524 s
    ERROR equiv        5 of 6 items passed, 612 s
            error registers: 1 of 1437 registers' next states are undecided: level1_hash[14]
    PASS  gatesim      24 of 24 items passed, 1021 s
    PASS  faults       4 of 4 items passed, 146 s
    SIGNOFF FAIL ecmp_slice_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 8
   * - setup at SS, hold at FF (slice)
     - +62.3 ps (the ECO's path, ``header_s2[52]`` to ``key_s3[78]``), +2.2 ps
       (a path that the ECO does not touch)
   * - through the ECO's spares (``make eco1-paths``)
     - setup at SS +62.27 ps, hold at FF +57.52 ps (``header_s2[208]`` to
       ``key_s3[3]``, through a forced label net)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted, of them up to M6
     - 106, 14 (the frozen exceptions: register outputs that the detects read,
       two selects)
   * - spares
     - 44: 13 NAND4, 5 NOR4, 4 NOR2 and 3 AOI22, 9 buffers, 4 inverters, a
       NAND2, an AND2, and 4 OR2 for the forced label nets
   * - wire on M5 and M6
     - 38,266.1 and 26,985.3 um
   * - slice power with the allowance, drop
     - 24.13 mW, 0.209%

The ECO's worst path at SS on sign-off's parasitics (``make eco1-paths``)::

    370.8 ^ header_s2[52]$_DFF_P_/QN     entry 1's label bit, 18.2 fF
    489.8 v spare_b2c0r0_nand4_3/Y       entry 1's detect
    573.7 ^ spare_b2c0r0_nor4_0/Y
    664.6 ^ spare_b2c0r0_buf_0/Y         the reserved term, 13.2 fF to the decision
    716.8 v spare_b3c1r1_nor2_0/Y        position 0 unreserved
    762.4 ^ spare_b3c1r1_nor4_0/Y        positions 0 to 2
    822.4 ^ spare_b3c1r1_buf_0/Y
    925.5 v spare_b3c0r1_nand2_0/Y       the new decision, beside the old root
   1066.7 ^ key_s3[78]$_DFF_P_/D         required 1,129.0 ps

The equivalence check left one register undecided where attempts 2 and 5 left
none and ``level1_hash[1]``: the first-level hash's CRC parity, whose cone
starts at ``key_s3``, which the ECO does not touch. The ECO's netlist keeps the
parity trees of the base's synthesis, and the changed RTL's synthesis, run anew
on the flat slice, builds them in other shapes (748 and 788 cells in the cone
of ``level1_hash[14]``). In trial syntheses of both RTLs, not kept, the trees
still differed with the CRC engines kept as modules, built once or in place,
and with the walker kept as a module; built once, the modules also cost 4 to 5%
more cells. The check's rtl comparison of the same netlist with the changed RTL
also rests 51 hash points on random runs. This is recorded as a pending row
whose reason starts with 'tool:', and ``make check-eco1-equivalence`` (the
machine's equivalence prover on the ECO's routed netlist against the changed
RTL, with ``scan_en`` at 0) stands in: equivalent in 15 s, and not equivalent
against the base RTL (646 points differ, ``make
check-eco1-equivalence-case``).

Sign-off's equivalence, built like the base
-------------------------------------------

The remainder that the check left (``abc.rest.aig`` in its folder: 1,825 AND
nodes) was proved by a second pass of the same proof command with the same
budget of 50,000 conflicts, in 16 s, outside sign-off; the check runs one pass.
So the undecided register came from the shapes of the two netlists, not from a
difference. The synthesis tool can build a changed text like an earlier run: it
writes how it built each operator (``report_choices``) and reads that back with
``-like``, for a netlist that is to be proved against the earlier one's layout.
The base's synthesis now writes its choices (``reports/synth_choices.txt``), and
the ECO's synthesis of the changed RTL reads them: all 4 operators are built as
the base's file says, and the result has 8,922 cells by sign-off's count (8,894 in the base; 9,337
when it was built on its own). The base's netlist is unchanged byte for byte,
so nothing of the base's layout moves, and the ECO's edit list comes out the
same, since the generator only simulates against this synthesis.

On the layout of attempt 8, ``signoff run signoff/ecmp_slice_eco1.toml --only
equiv`` then passed (6 of 6 items, 114 s), and so did the full run of that
configuration (``equiv`` in 289 s), which noted that nothing failed under the
pending row any more. The row is removed, and so are the own checks that stood
in for it (``check-eco1-equivalence`` and its case). The check's rtl comparison
still rests the hash points on random runs, as its note says.
