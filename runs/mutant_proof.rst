Proof of mutant 109
===================

The update engine ``ecmp_update_engine`` passes a write to the eight slices
and an ABORT as a one-tick ``wr_abort`` pulse, given by
``abort_seen & !abort_last & (pending != 0)``. The mutant check of sign-off at
the top leaves one survivor, mutant 109, which makes the register
``u_update_engine.abort_last`` leave reset at 1 instead of 0
(``rtl/top/ecmp_update_engine.sv``, the reset branch that begins on line 66).
The testbench notes had argued from the RTL that no run can see it.
``make proof-mutant-109`` now proves with the equivalence checker that the
mutated engine is equal to the original at every port of the engine.

Claim
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Proved
   * - designs
     - the original RTL of ``ecmp_update_engine`` against a netlist of the
       mutated RTL, which a second run proves equal to the mutated RTL under
       the same claim
   * - start
     - any power-up of every register in each design, chosen apart in the two
       (neither zeros nor equal values are assumed), then one tick of ``clk``
       with ``rst_n`` low
   * - inputs after the reset tick
     - all free at every tick, ``rst_n`` included, so a reset may be asserted
       again at any tick
   * - compared
     - all 634 output bits, at every frame after the reset tick
   * - direction
     - both: every run of either design, from any power-up, is matched by a
       run of the other with the same outputs
   * - size
     - 731 registers and 95 input bits on each side

The start follows the engine's power-up at the top. Every register of the
engine is unknown until the first reset. The engine's ``rst_n`` is
``engine_rst_n`` of the core reset fan-out (``ecmp_core_reset``), a register
on ``clk``, so the engine sees its reset as a synchronous one. Each assertion
of the top's ``rst_n`` clears the reset synchronizer at once and reaches
``engine_rst_n`` through three more registers, which holds the engine in reset
for at least one tick of ``clk``. One tick is therefore the shortest reset
that the engine can get, and a longer or later one is covered because
``rst_n`` stays free. Sign-off's own attempt starts from zeros, where this
claim assumes nothing about the power-up.

The top instantiates the engine once and reads nothing of it but its ports.
All the engine's inputs are free in the proof, the ring levels and the slices'
``wr_ack`` and ``wr_applied`` among them, so whatever the rest of the top
drives is covered. Equality at the engine's ports for every input sequence
therefore gives equality at the ports of ``mopti_ecmp``.

Method
------

The script writes the mutated engine into the build folder and checks that
exactly one line differs. The equivalence checker takes only a netlist as its
second design, so the script synthesizes that copy with the registers kept by
name and runs the checker twice with the claim above: the netlist against
the mutated RTL, then the original RTL against the netlist. For that claim the
checker searches a relation between the registers of the two designs
that holds after the reset tick and is kept by every later tick, an inductive
invariant, and its proof checker replays the certificate of the result. The
report names neither the relation nor an induction depth. Only exit 0 with a
verdict of equivalence passes, and no answer, a refusal or a time-out fails
the target.

By reading the RTL, the relation needs no more than this: every register
equal in the two designs but ``abort_last``, and ``abort_last`` equal or
``pending`` zero. Reset sets ``pending`` to zero and every later tick loads
``abort_last`` from ``abort_seen`` in both. That reading is not part of the
proof.

Result
------

Both runs ended equivalent with exit 0, and the proof checker accepted both
certificates. The claim that the checker states for each is the one above:
registers free to differ between the designs, a start from one tick of
``clk`` with ``rst_n`` low, and no assumption on the power-up. Beside the
reset it lists one more assumption, that it reads the original's word-level
cells without judging the form of their clock and reset controls. That form
matters for gated clocks and asynchronous controls, and the engine has
neither. The script printed, at
commit 25c254b with two threads for synthesis and one for the checker:

.. code-block:: text

   mutant 109: rtl/top/ecmp_update_engine.sv:70: abort_last <= 1'b0; -> abort_last <= 1'b1;
   proof exit 0 after 5 s
   mutant 109: PASS

The checker's own verdict lines are kept with the tool notes (Tools of the
implementation flow, section Mutant proof).

The proof took 4.9 s of wall time and 8.3 s of CPU time, each of the two runs
under 210 MB, and the whole target 9 to 10 s.

.. list-table::
   :header-rows: 1

   * - Mutant 109
     - Before
     - After
   * - sign-off's mutant check at the top
     - survives
     - survives (the check is unchanged)
   * - why no run can kill it
     - read from the RTL (testbench notes, Known gaps)
     - proved equal at the update engine's ports, from any power-up and one
       reset tick

Failing case
------------

``make proof-mutant-case`` runs the same script on a mutant that inverts the
next state of ``abort_last`` (``abort_last <= !abort_seen``, line 76). That
turns the edge of ``abort_seen`` into a level, so ``wr_abort`` changes. The
target passes only when the checker answers that the two are not equivalent.
At commit 1c51253 it did so with exit 1 and one difference, at ``wr_abort[0]``
after eight frames, and the script printed:

.. code-block:: text

   mutant abort-next: rtl/top/ecmp_update_engine.sv:76: abort_last <= abort_seen; -> abort_last <= !abort_seen;
   proof exit 1 after 4 s
   frame          0 1 2 3 4 5 6 7 8
   clk            0 1 0 1 0 1 0 1 1
   rst_n          0 0 1 1 1 1 1 1 1
   write_request  1 0 0 0 1 0 1 0 0
   write_abort    0 0 1 1 1 1 1 1 1
   wr_ack[0]      1 0 1 0 1 0 1 0 0
   abort_seen     1 0 0 0 0 1 1 1 1
   abort_last     1 0 0 0 0 0 0 1 1
   busy           1 0 0 1 1 1 1 0 0
   pending[0]     1 0 0 1 1 1 1 0 0
   wr_valid[0]    0 0 0 0 0 1 1 1 1
   wr_abort[0]    0 0 0 0 0 0 0 1 1
   proof-mutant-case: the mutant is not equivalent, as it should be

The rows are the original's run in the counterexample. In it
``abort_seen`` rises in frame 5 while a write is pending, ``abort_last`` still
holds 0, and ``wr_abort`` follows in frame 7. The mutant's ``abort_last``
holds the inverse of ``abort_seen``, 1 at that point, so its ``wr_abort``
stays low. The checker's trace shows the netlist's half under names that do
not match its values (its ``ack`` carries the original's ``busy``), so that
half was not read.

A hand run on a module of two registers, whose reset value of one output reads
a flag set after the reset, ended not equivalent with ``rst_n`` asserted again
in frame 8. This confirmed that the claim leaves ``rst_n`` free after the
reset ticks. That module is not kept.

Not decided
-----------

The same claim on the whole top ``mopti_ecmp`` was not decided. It was run by
hand with the eight slices as black boxes (their inputs compared at every
frame, their outputs shared), both clocks, and ``rst_n`` and ``ring_rst_n``
low for six ticks. Each run used two threads for about 11.5 minutes:

.. list-table::
   :header-rows: 1

   * - Power-up of registers without a reset
     - Verdict
   * - any, apart in the two designs
     - no answer (exit 2), the search for a relation ran out at 686 s
   * - equal in the two designs
     - no answer (exit 2), the search for a relation ran out at 699 s

In both, 758 registers of the original stayed unknown after the reset, and
the checker found no run in which the tops part. The proof therefore stands
on the update engine, with the argument above for the top.
