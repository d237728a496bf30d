Slice clock root beside its pin
===============================

In release 1.2 the top timed with the slice's timing views differed from flat
timing by one uniform shift on every slice port. The views were optimistic
for hold by up to 2.8 ps at SS and 2.0 ps at FF, and pessimistic by as much on
the inputs (Flat timing of Mopti-ECMP, Timing views against flat). This run moves
the slice's clock root beside its ``clk`` pin and measures the gap again on
layouts rebuilt with it.

Every run below was made in one build folder, started as a copy of the release
1.2 build. The slice was laid out again from its clock tree on, with the
release's placement, and the top from synthesis on, since its synthesis reads
the slice's SS view.

Cause
-----

The tree builder places its root buffer (``clkbuf_0_clk``) in the middle of
its first level, at (29.8, 49.1) um, while the ``clk`` pin lies on the east
edge at (87.9, 68.1) um. The net from the pin to the root was 77 um long,
10.05 fF behind 1,158 ohm in sign-off's SS extraction. The views give that
capacitance as the pin's own (11.21 fF at SS), so the top's last buffer ahead
of each slice drives it unshielded, while flat timing sees the wire's
resistance in front of it. From the root buffer on both agree.

Fix
---

After the tree is built and the macros' clock gates are hung on it, the clock
script inserts a ``BUFx12_ASAP7_75t_L`` (``clkbuf_pin_clk``) on ``clk`` at the
pin. It lands 1.6 um from the pin once legalised, and drives the 77 um wire
(``clknet_pin_clk``, with the root's spacing rule) to the tree builder's
root, which stays where it was built. The pin's net is now 0.18 fF behind 114
ohm, and the views' pin capacitance 1.34 fF.

The other way, moving ``clkbuf_0_clk`` to the pin and legalising it, was tried
on the same placement in a scratch session. The root's five loads, three
buffers and two clock gates, lie 21 to 116 um from the pin, against 19 to 56 um
from the root's own place. The skew after the tree then grew from 20.6 ps to
52.2 ps at SS and from 14.2 ps to 43.5 ps at FF, well past the tree's bound of
20 ps, and the port registers lay up to 26.7 ps from the mean, against 13.4 ps.
That way would have saved 29 ps of insertion at SS. The inserted buffer keeps
the tree as built, and was chosen for that.

.. list-table:: Slice clock, the tree stage and sign-off
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Root beside the pin
   * - tree stage, skew SS / FF
     - 20.6 / 14.1 ps
     - 20.6 / 14.2 ps
   * - tree stage, mean insertion SS / FF
     - 229.6 / 131.1 ps
     - 217.8 / 131.6 ps
   * - sign-off, mean clock arrival SS / FF (``BUFx2`` driving cell)
     - 214.2 / 121.1 ps
     - 206.7 / 123.5 ps
   * - sign-off, clock skew and port skew
     - 19.9 ps, 6.9 ps
     - 19.7 ps, 6.8 ps
   * - views, mean insertion from an ideal edge at the pin, SS / TT / FF
     - 171.80 / 129.42 / 104.99 ps
     - 199.74 / 148.91 / 120.00 ps

The tree stage and sign-off drive ``clk`` through the constraints' ``BUFx2``,
which drove the whole wire in release 1.2 and now drives one buffer input, so
their SS insertion falls. The views' insertion grows by one buffer, since an
ideal edge at the pin used to reach the root through the bare wire. The top's
tree is balanced against it. By the boundary lines of the top's clock stage
log, the rebuilt top reaches the slice's ``clk`` pin 10 ps earlier at SS
(296.4 ps on ``u_slice1``, against 306.7 ps), at a 13.9 ps slew against
36.1 ps, and the slice's registers 12 ps later (502.3 ps, against 490.4 ps).

Results
-------

``make handoff`` on the rebuilt layouts, flat less views on the worst port of
each class, the worst over the eight instances, before (release 1.2 hand-off)
and after. A negative hold figure means the views are optimistic. Modes
``func`` and ``shift`` give the same figures.

.. list-table::
   :header-rows: 1

   * - Class
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``hdr``
     - -2.7 / -0.0 ps
     - +3.1 / +0.0 ps
     - -2.0 / -0.0 ps
     - +2.2 / -0.0 ps
   * - ``slot``
     - -2.7 / -0.0 ps
     - +3.2 / +0.0 ps
     - -2.0 / +0.0 ps
     - +2.2 / +0.0 ps
   * - ``rst_n``
     - -2.7 / -0.0 ps
     - +3.2 / +0.0 ps
     - -2.0 / +0.0 ps
     - +2.2 / +0.0 ps
   * - ``res``
     - +3.1 / +0.1 ps
     - -2.7 / -0.1 ps
     - +2.2 / -0.0 ps
     - -2.0 / -0.0 ps
   * - ``wr``
     - -2.7 / -0.0 ps
     - -2.8 / -0.1 ps
     - -2.0 / -0.0 ps
     - -2.0 / +0.0 ps
   * - ``scan``
     - -2.7 / -0.0 ps
     - -2.7 / +0.1 ps
     - -2.0 / -0.0 ps
     - -2.0 / +0.0 ps

Every class is within 0.1 ps at both corners, so the views need no hold margin
for this effect. ``make trace-views`` on ``hdr_data[318]`` of ``u_slice1`` in
mode ``func`` at SS shows the top's last buffer ahead of the slice with the
same load, slew and delay in both sessions (each line led by its session's
name), where in release 1.2 it was 2.9 ps slower with the views::

    flat    3.97   13.80   32.13  322.39 ^ clk_slices_1/Y (BUFx12_ASAP7_75t_L)
    views   3.97   13.78   32.15  322.40 ^ clk_slices_1/Y (BUFx12_ASAP7_75t_L)

The hand-off's fresh sessions gave sign-off's setup and hold slack of both
levels in both modes at SS, TT and FF within 0.001 ps.

The sign-off command's ``--only timing,clocks,electrical`` passed every item
at both levels::

    ecmp_slice: setup_slack_ns=0.080641 hold_slack_ns=0.002138
    mopti_ecmp: setup_slack_ns=0.18349 hold_slack_ns=0.000527

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
   * - slice, release 1.2 / rebuilt
     - +54.1 / +80.6 ps
     - +1.6 / +2.1 ps
   * - top, release 1.2 / rebuilt
     - +252.7 / +183.5 ps
     - +0.6 / +0.5 ps

The slice's worst setup path is the release's (``size2_s7[2]`` to
``scaled2_s8``), with the same clock paths. Its gain comes from the routing
stage's repair, which chose other cells on the path's data side. The top's
worst setup path is now ``u_core_reset.core_ready`` to the ``core_ready``
port, because the resynthesised top placed that register at the north end of
the die (y = 163.4 um) where the release had it at the south end (6.2 um).
The clock root does not enter that path. ``make check-flat-timing`` on the
same layouts passed: flat setup +80.6 ps at SS and hold +2.1 ps at FF, least
hold margin over a slice's own prediction +2.2 ps (``u_slice7``, mode
``func``, FF), and every station-to-slice skew within the plan.

Not measured
------------

- TT is not timed flat, so the TT view was written but not compared.
- The whole sign-off of either level was not run. Only its timing, clocks and
  electrical checks were, so routing, DRC, LVS, power, IR drop, equivalence
  and the project's other checks are open for these layouts.
- The hand-off report's scan inputs of ``u_slice3`` and ``u_slice7`` in mode
  ``func`` at FF read 3.9 ps and 4.5 ps under the slice's prediction (0.9 ps
  and 1.9 ps in release 1.2), with 76.7 ps of flat hold slack or more. The
  views agree with flat timing there. The change follows the rebuilt top's
  scan wires and was not traced.
- The slice's placement is the release's. A placement changed since (spare
  cells) has not been built with this clock script.
