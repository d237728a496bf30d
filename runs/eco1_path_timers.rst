ECO 1's path in two timers
==========================

Why
---

Flat timing of ECO 1's design (``make checks-eco1``, ``make handoff-eco1``)
reads setup at SS at +0.5 ps, inside a slice, where sign-off and OpenSTA read
the ECO's slice alone at +62.3 ps. Flat timing and the hand-off's flat report
run in the router's timer, sign-off's slack check and ``make eco1-paths`` in
OpenSTA. Run record ``candidate_1_3`` traced the gap of 61.8 ps to the zero
detect's ``NAND4xp25`` (158.6 ps against 119.0 ps) and ``NOR4xp25`` (104.3 ps
against 83.9 ps) behind a 235 ps slew, and did not find its cause.

What was run
------------

On the build of the release run of 37fdf18 on the second machine (run record
``release_1_3``), the same script, netlist, parasitics and constraints in both
timers: ``make eco1-paths`` (OpenSTA) and ``make eco1-paths-router`` (the
router's timer, with the same ``scripts/eco1_paths.tcl``). The script now ends
each report with ``report_dcalc`` of every arc of the ECO's spares on the worst
path. A lone ``NAND4xp25`` at SS with a lumped load of 1.683 fF and input slews
of 40 to 320 ps, read in both timers in a session that was not kept, gave the
same delays and slews to 0.01 ps.

What it gave
------------

Both timers see the same path (``header_s2[52]`` to ``key_s3[78]``), the same
input slew at the detect (240.5 ps), the same load (1.683 fF, Ceff 1.68 fF) and
the same table value for each arc: 93.7 ps for ``spare_b2c0r0_nand4_3`` A to
Y falling. The router's timer then adds a term that OpenSTA has not:

.. code-block:: text

   A ^ -> Y v
   Pi model C2=0.08 Rpi=0.09 C1=1.60, Ceff=1.68
   ------- input_net_transition = 240.29
   Table value = 93.65
   Delay = 93.65
   ...
   Inputs that switch together: delay 37.81, slew 4.60

and 18.58 ps on ``spare_b2c0r0_nor4_0`` B to Y rising. The two terms, and the
slew that they carry into the next stages, make the 61.8 ps: the worst setup
path through the spares is +62.3 ps in OpenSTA and +0.5 ps in the router's
timer. The worst hold path at FF through them is +57.5 ps in OpenSTA and
+50.7 ps in the router's timer.

Reading
-------

The router's timer models inputs of one cell that switch together, here the
four bits of a label value from ``header_s2``, launched by one clock edge,
into the detect's series stacks, as slower than one input switching alone.
OpenSTA and sign-off time each input alone. The gap is therefore a difference
of delay models, not of files or settings, and the ECO's path meets setup at
SS in both: by 62.3 ps as signed off, and by 0.5 ps if the inputs of its
4-input gates switch together as the router's timer takes them. The base's
flat WNS at SS agrees with the slice's sign-off within 0.3 ps (+78.6 against
+78.9 ps); where else in the base the term applies was not read, nor whether
it explains the 6.3 ps by which the router's timer reads the top in mode
``shift`` below sign-off (Flat timing of Mopti-ECMP, Whole design).
