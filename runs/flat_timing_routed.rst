Flat timing of the routed layouts
=================================

``make check-flat-timing`` was run again once both levels had been rebuilt on
the final slice layout (M5 straps every 2.592 um) and the top had been routed
on its views. It read the sign-off command's final netlists and parasitics from
the top's whole run of commit 67f9452 and the slice's passing run. The figures
of the first flat run (run record ``flat_timing_first``) came from the earlier
slice layout and no longer apply.

.. code-block:: text

   ss flat: wns 57.4 ps, tns 0.0 ps, hold 30.02 ps pass
   ss u_slice2: 731 ports, flat less predicted: setup +224.2 ps (wr_ack),
      hold -43.2 ps (wr_applied), 50 worse than the budget FAIL
   ss u_slice3: 731 ports, flat less predicted: setup -6.2 ps (wr_ack),
      hold -38.4 ps (res_data[17]), 51 worse than the budget FAIL
   ff flat: wns 324.4 ps, tns 0.0 ps, hold 8.84 ps pass
   ff u_slice2: 731 ports, flat less predicted: setup +282.4 ps (wr_ack),
      hold -0.2 ps (res_data[29]), 1 worse than the budget FAIL

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat WNS
     - Flat hold
     - Ports worse than their budget
     - Worst
   * - SS
     - +57.4 ps
     - +30.0 ps
     - 393 of 5,848 (48 to 51 a slice)
     - hold -43.2 ps (``u_slice2/wr_applied``), setup -6.2 ps
       (``u_slice3/wr_ack``)
   * - FF
     - +324.4 ps
     - +8.8 ps
     - 1
     - hold -0.2 ps (``u_slice2/res_data[29]``)

The flat design has no violation at either corner, and the least flat hold
slack on a slice port is 121.9 ps at SS and 47.0 ps at FF. The misses are in
the budgets. Path reports of the worst ports at SS show why:

- ``u_slice6/res_data[9]`` to ``u_result_station6``: the station is clocked at
  518.6 ps (late) against 433.9 ps (early) for the slice's output register,
  an 85 ps gap before 25.7 ps of common-path pessimism is given back. At FF
  the same pair is within the budget. The top's long branches to the stations
  and the update engine slow down more from FF to SS than the slice's own tree.
- ``u_slice3/wr_ack`` to ``u_update_engine.answered[3]``: the top wire runs
  from the slice's pin to the spine through six buffers and an AND gate,
  358.5 ps at SS against the 250 ps of the budget, since the update engine is
  not beside the pin as the budget assumed.

The fix is in the slice's budgets (Slice port budgets, Functional ports): a
minimum output delay of -110 ps in place of -60 ps, and a maximum output delay
of 400 ps for ``wr_ack`` and ``wr_applied``. Timed alone with those constraints
on the same layout, before any new padding, the slice predicts no port better
than the flat design does at either corner (smallest margins +6.8 ps for hold
at SS and +49.8 ps at FF), and its own hold slack at FF falls to -6.6 ps, which
the slice's hold repair must now pad. Both levels were laid out again on the
new budgets (run record ``slice_budgets``).
