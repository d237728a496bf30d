Port buffers as delay cells
===========================

Why
---

On the release candidate of 1.3 (run record ``candidate_1_3``) the top had
7,023 hold cells, 6,995 of them on the header and grant inputs, and missed
three targets: placed cells and cell area without spares 7.9% and 2.5% above
release 1.2 (at most 1%), and its own cells' power, 21.36 mW against 1.1's
21.14 mW. Most header inputs need close to the 42 ps at FF of one
``HB4xp67``, so a fraction of a ps tipped about 2,100 of them to a pair of
cells. The slice's walker reserve moved the slice's header hold times, and with
them the top's needs, by a few ps.

Each header input already has a buffer: ``buffer_ports`` puts a ``BUFx2`` behind
every input port, and on a header input that buffer drives the station register
alone. A delay cell is a buffer too, so the port buffer can become one in place
(``replace_cell``), and an input that needed one delay cell in front of its
register needs none, or one where it needed a pair.

What changed
------------

``flow/mopti_ecmp/pad.tcl`` holds the top's header padding, which the hold ECO
on the routed top runs, on sign-off's parasitics, as before. For each input it
now weighs its port buffer left as it is or made ``HB1xp67`` to ``HB4xp67``,
each measured in place on that input, since what it adds rests on the wire that
it drives, with no cell, one or a pair in front of the register, measured once
on the median input as before. It takes the choice of least cell area that
covers the input's need at FF in both modes, the delay cells' area breaking a
tie. ``flow/common/eco.tcl`` routes again the nets of every cell that the ECO
resized or that the legalizer moved, where the caller asks for it (the top).
The slice's hold ECO does not ask: on its layout it leaves 3 cells resized or
moved with their wires as they were, as before, and its layout is the same byte
for byte. Sign-off's routing, DRC and LVS checks pass on that layout.

Trials
------

Each trial ran the top's hold ECO again on the candidate's routed top (commit
8a7acba's layouts, the same slice views), in a build folder of its own, then
``signoff run signoff/mopti_ecmp.toml --only`` with the checks named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port buffers made delay cells
     - Cells added in front of registers
     - Delay cells' area
     - Sign-off
   * - the candidate: cells in front of registers alone
     - 0
     - 7,014
     - 581.1 um2 (7,023 cells)
     - setup +262.1 ps, hold +0.29 ps
   * - A: least cell area, every port buffer
     - 4,745
     - 2,422
     - about 636 um2
     - setup +177.6 ps at SS on ``hdr3_valid``, whose buffer became an
       ``HB4xp67`` (135 ps) and also drives its station's clock gate enable;
       hold +0.48 ps; electrical and routing pass
   * - B: least delay-cell area first, then least cell area
     - 1,219, and 517 more as ``HB1xp67`` in the second call
     - 5,659
     - 602.6 um2 (572.4 and 30.2 um2 by the two calls)
     - not run: with 28,990 - 7,014 + 5,659 = 27,635 placed cells without
       spares, 2.9% above release 1.2, it misses the cell target
   * - C: as A, the valid inputs' buffers, which also drive a clock gate,
       left plain (kept)
     - 4,744
     - 2,423 (6 of them from the second call)
     - 636.9 um2 (7,176 cells, ``make check-hold-cells``)
     - setup +266.8 ps, hold +0.48 ps, electrical pass; power 212.51 mW, so
       the top's own cells draw 212.51 - 8 x 24.08 = 19.87 mW

The two targets on the padding conflict here. An input whose need lies between
what a port buffer made ``HB3xp67`` adds and what one made ``HB4xp67`` adds
(about 2,300 inputs) takes either one ``HB3xp67`` in front of its register, one
cell and 0.0875 um2 of delay cells, or its port buffer made an ``HB4xp67``, no
cell and 0.102 um2. B keeps the delay cells' area within 609 um2 but misses the
placed cells by 1.9 points; C meets the cells, the cell area and the power with
room to spare and puts the delay cells' area 4.6% over 609 um2, since each of
the 4,744 port buffers, whose ``BUFx2`` (0.073 um2) was there before, now counts
whole. Of the mixes between them, those within 609 um2 still leave about 60
cells over the placed-cell target on B's figures. C is kept; the delay cells'
area stays open.

Results
-------

The release run's figures are in run record ``release_1_3``.
