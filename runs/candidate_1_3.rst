Release 1.3 candidate
=====================

Commit 8a7acba (the base with the walker reserve, ECO 1's attempt 8, the pending
row of the ECO's equivalence) was cloned into an empty folder with an empty build
folder and run as a release, with two commands::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=6
    make handoff-eco1 SIGNOFF_JOBS=6

``make signoff`` built both levels and ECO 1 from RTL, ran ``signoff run
--release`` on the four configurations and every project check, and exited 2
after 115 minutes, beside other runs on the machine. It is not a release: two of
its failures are sign-off records that the commit did not hold, and two are
targets of 1.3 that it misses. Its layouts are those of the development build
in which ECO 1's attempt 8 was made (run record ``eco1_attempts``), and the
records were then taken from that build and committed (0659c64).

Verdicts
--------

::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ecmp_slice_eco1 (not signed off): 29 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels
            error registers: 1 of 1437 registers' next states are undecided: level1_hash[14] [open: tool: ...]
            error run: runs/signoff.csv has no row for ecmp_slice_eco1: run once with --record, and commit it
    SIGNOFF FAIL mopti_ecmp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail setup_slack_ns: 0.26206, recorded as 0.24029 (within 0.02)
    SIGNOFF FAIL mopti_ecmp_eco1 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
            fail ecmp_slice: build/signoff/ecmp_slice_eco1/report.json says FAIL

The base slice signs off with the release bars. The top fails only its record,
which held the figures of the base of e6b85f9 (+240.3 ps of setup at SS, now
+262.1 ps). ECO 1's slice fails the equivalence item that stands on the pending
list with reason 'tool:' (under ``--release`` nothing may be open) and its
record, and ECO 1's top fails ``levels``, since it takes the slice's verdict,
and its record.

Project checks, base and ECO 1 (``make checks``, ``make checks-eco1``)::

    floorplan slice: PASS                      floorplan top: PASS
    vt mix: PASS                               ir sum: PASS
    scan shift of ecmp_slice: PASS in 109 s    scan shift of mopti_ecmp: PASS in 340 s
    four-state: PASS                           hold_cells: PASS
    power classes: PASS                        macro pulses: PASS
    power window: PASS in 84 s                 layout commands: 36 files, 6634 commands, 0 not OpenROAD's PASS
    ECO 1 cases: PASS, 37 cases, 26 of them expected to fail on the base RTL, 0 wrong, in 51 s
    eco1_pin_on_net: the ECO script failed, but not on /finds the pin still on/ FAIL
    flat timing: FAIL in 137 s
    EQUIVALENT (exit 0) ...                    (make check-eco1-equivalence)
    check-eco1-equivalence-case: the ECO's netlist is not equivalent to the base RTL, as it should be

The ECO script's cases named two repair buffers of the base of e6b85f9, which
this base does not have; they now name a spare NAND4's input and a port net,
which every layout keeps (commit fa4b026). Flat timing fails on three scan inputs
of ``u_slice3`` and three of ``u_slice7`` in mode ``func`` at FF, with 0.8 to
1.9 ps less hold slack flat than the slice has alone, at 81.4 ps of flat hold
slack or more; it stands on the pending list. With the ECO's slice the same
ports fail by the same amounts.

Hand-offs
---------

``make handoff`` (18 minutes) and ``make handoff-eco1`` (15 minutes) exited 0.
Both hold their stand-alone constraints to the sign-off runs' slack within
0.001 ps at both levels, in both modes and at SS, TT and FF (24 lines each).
In both, the top timed with the slice's views is within 0.1 ps of the flat
top, setup and hold, on every port class of every slice, at SS and FF in both
modes (``flat_timing/interfaces.tsv``), with no margin stated for the views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Base, this run
     - ECO 1, this run
   * - setup at SS, slice and top
     - +54.1 and +252.7 ps
     - +78.9 and +262.1 ps
     - +62.3 (the ECO's path) and +262.1 ps
   * - hold at FF, slice and top
     - +1.6 and +0.6 ps
     - +2.5 and +0.29 ps
     - +2.2 and +0.29 ps
   * - placed cells without spares, slice and top
     - 12,282 and 26,865
     - 12,322 (+0.3%) and 28,990 (+7.9%)
     - 12,366 with the 44 spares in use as logic
   * - cell area without spares
     - 1,820.1 and 3,864.0 um2
     - 1,826.5 (+0.4%) and 3,958.7 um2 (+2.5%)
     - 1,830.0 um2
   * - spares
     -
     - 28 groups, 392 cells, 1.99% in the slice; 63 groups, 882 cells,
       2.07% at the top; farthest cell 15.5 and 16.7 um from a spare of
       each kind
     - 44 in use, 348 free (1.79%); with the spares in use gone, up to
       3,311 cells lie beyond 22 um of a free buffer
   * - the slice's SRAMs, rest of the slice, the top's own cells
     - 7.65, 10.66, 21.04 mW
     - 7.65, 10.53, 21.36 mW
     - 7.71, 10.53, 21.36 mW
   * - power with the allowance, slice and subsystem
     - 24.21 and 214.71 mW
     - 24.08 and 214.00 mW
     - 24.17 and 214.74 mW
   * - static drop, VDD and VSS (slice + top = sum)
     - 1.430% and 1.413%
     - 0.204 + 1.284 = 1.488%, 0.209 + 1.374 = 1.583%
     - 1.490% and 1.577%
   * - hold cells, slice and top
     - 1,131 (89.2 um2) and 5,112 (503.2 um2)
     - 1,156 (90.4 um2) and 7,023 (581.1 um2)
     - the same
   * - SLVT share, slice and top
     - 5.2% and 1.4%
     - 8.2% and 1.3%
     -
   * - latency, throughput
     - 12 cycles, 8 lookups a cycle
     - 12, 8
     - 12, 8

Two targets of 1.3 are missed on this base, both at the top: its placed cells
and cell area without spares are 7.9% and 2.5% above release 1.2 (at most 1%),
and its own cells draw 21.36 mW on the full-traffic window, above the 21.14 mW
of release 1.1. Of the top's 7,023 hold cells, 6,995 stand on the header
inputs, in front of the header stations' registers, where the base of e6b85f9
had 4,877 hold cells in all; the rest of the top is as there. The top's layout
scripts did not change between the two, and the slice did: since commit 19fc7be
its layout holds the label walker's paths into the key to 650 ps.

A trial build of the same commit with the reserve taken out of the slice's
layout (``walker_reserve`` returning before its ``set_max_delay``; not kept)
gave the top 4,876 hold cells, 4,867 of them from the top's hold ECO, against
7,014 there with the reserve. With the reserve, the hold times of the slice's
592 ``hdr_data`` inputs in its FF view move by -26.5 to +18.2 ps against the
slice without it (mean -2.7 ps), and the slice register arrival that the top's
tree balances to falls from 304.4 to 298.5 ps at FF. The top pads each header
input to its own hold time, so the inputs whose hold time grew take more delay
cells. The reserve is what ECO 1's setup rests on (selects at 450 to 600 ps in
place of 714 to 741 ps), so these two targets stay open until the slice's
inputs keep their hold times with it.

A second trial build of the same commit (not kept) timed the slice's placement
at the period and applied the reserve from the clock tree's repairs on, which
size and buffer cells but move no register. Its ECO met setup at SS by +69.6 ps
and its base slice by +69.6 ps with +1.6 ps of hold at FF (``signoff run
--only slack`` on each), and the top took 5,563 hold cells. That is still over
the targets, now at both levels: the top has 27,772 placed cells without spares
and 3,933.5 um2 (+3.4% and +1.8% against release 1.2), and the slice, whose
repairs now carry the whole reserve, 12,493 and 1,831.0 um2 (+1.7% and +0.6%).
Its 592 header registers stand exactly where the build without the reserve
has them, and its register arrival for the top's tree is 305.3 ps at FF
(304.4 ps without the reserve), yet 70 ``hdr_data`` inputs hold more than 2 ps
longer than without the reserve, up to 25.2 ps on ``hdr_data[302]``: the rise
comes from the slice's repairs under the reserve, not from the placement alone,
and which step moves it was not found. None of the builds resized a header
register (all 592 stay ``SDFHx1``). A third trial, with the reserve taken off
for the slice's hold repairs alone, wrote a slice DEF identical byte for byte
to the candidate's, so the hold repairs do not move it, and so did a fourth,
with the clock tree built without the reserve.

The slice's netlists of the first two trials show what moves the largest rise.
Without the reserve, ``hdr_data[302]`` reaches ``header_s2[302]`` through its
input cell ``input2885`` (``HB1xp67``) and a ``BUFx4`` named ``hold4935`` beside
the register, 38 um up the west edge. With the reserve from the clock tree on,
the register, its clock leaf and the input cell stand in the same places, but
the ``BUFx4`` is not there, and the input cell drives the wire alone: the input
holds 25.2 ps longer at FF (86.6 ps against 61.4 ps in the slice's FF view).
Which repair inserts that buffer in one build and not the other was not read.


Flat timing with ECO 1's slice (``make checks-eco1``) passes setup at SS by
+0.5 ps, where sign-off reads the slice's ECO path at +62.3 ps. The check and
the hand-off's flat report time in the router's timer. On the same netlists,
parasitics and constraints, that timer reads the path in ``u_slice3``
(``header_s2[52]`` to ``key_s3[78]``) with the entry-1 detect's NAND4xp25 at
158.6 ps and its NOR4xp25 at 104.3 ps, behind a 235 ps slew from the register,
and OpenSTA (``sta``, a session of this record, not kept) at 119.0 and 83.9 ps
with the whole path at +62.3 ps. The cause of the difference was not found.

