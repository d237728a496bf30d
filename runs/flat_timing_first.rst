First flat timing across both levels
====================================

``make check-flat-timing`` read the sign-off command's final netlists and
extracted parasitics of both levels (the slice's SPEF once for each of the
eight instances), linked the top with its eight slices, and timed the top's
committed SDC at SS and at FF, one corner a session. For every port of every
slice it sets the flat slack against the slack that the slice's own run
predicts with its budgets.

.. code-block:: text

   ss flat: wns 47.7 ps, tns 0.0 ps, hold 22.20 ps pass
   ss u_slice6: 731 ports, flat less predicted: setup +227.6 ps (wr_ack),
      hold -36.1 ps (res_data[9]), 50 worse than the budget FAIL
   ff flat: wns 349.5 ps, tns 0.0 ps, hold 0.27 ps pass
   ff u_slice6: 731 ports, flat less predicted: setup +268.2 ps (wr_ack),
      hold +16.6 ps (res_data[21]), 0 worse than the budget pass

The flat design has no violation at either corner. At FF, where hold binds,
every one of the 5,848 slice ports is at least as good as its budget predicts,
and the smallest flat hold slack on a port path is 51.8 ps. At SS, 391 ports
(48 to 50 per slice, the result outputs and ``wr_applied``) have less hold
slack flat than the budget predicts, by up to 36.1 ps, although their flat hold
slack is still at least 144.8 ps. Setup is better than predicted on every port
at both corners.

The cause is in the budgets: the minimum output delay (-60 ps) was derived from
the station register's hold time and the clock terms at FF, and is optimistic
at SS, where the station's hold time and the clock variation on its longer
insertion are larger. The fix is a minimum output delay that holds at both
corners, which adds hold padding inside the slice at FF. It is not made yet, so
the check stays failed and listed in the pending list.
