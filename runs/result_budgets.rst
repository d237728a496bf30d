Hold budgets of the slice outputs by corner
===========================================

The layouts of commit 82b11a5 left one item open: at SS, 57 result outputs of
``u_slice6`` and ``u_slice7`` had up to 6.5 ps less hold slack flat than the
slice's budget predicted. Path reports put the result stations 91.4 ps after
the slice's ``res_data[15]`` register at SS (``u_slice6``, derates applied,
26.9 ps of common path credited back). The southern slices get their clock
about 8 ps earlier at SS than the northern ones, and the stations of the
eastern column are not early with them.

Flat timing check
-----------------

While the result outputs were rebuilt, the hand-off's own flat report, which
resolves the budgets as sign-off does, found the check's budgets up to 25 ps
off sign-off's port slack. Three causes were found in ``make
check-flat-timing``:

- the constraints were read before the parasitics, so the mean clock arrival,
  which is measured as the constraints are read, came from unloaded wires;
- the SRAMs counted among the registers, since the session read no LEF;
- under the router's timer, sign-off's ``sdc.tcl`` measures the mean arrival by
  another procedure, which chose another reference register.

The check now reads the parasitics ahead of the constraints and the register
libraries as sign-off does, and times the slice alone under OpenROAD with the
LEFs read. The flat session stays with the router's timer, without LEFs: under
OpenROAD, which then needs a hierarchical link to read each slice's parasitics
by path, 5,418 drivers were left partly unannotated. The check also covers mode
``shift`` now. On the slice alone at SS, ``res_data[15]`` then has 165.114 ps
of setup slack and 357.655 ps of hold slack, both equal to sign-off's own. With
the earlier budgets (-130 ps for the results, -110 ps for the answers), a first
corrected run, whose flat session was under OpenROAD, put the results up to
23.3 ps and ``wr_applied`` up to 19.3 ps short at SS, but that session left
5,418 drivers partly unannotated. With the flat session back on the router's
timer, the same budgets leave the results up to 6.9 ps and ``wr_applied`` up to
4.9 ps short at SS, and at FF every output 46.6 ps or more to spare.

Builds
------

Each slice build runs from synthesis to GDS in about 1.5 minutes, and the
top's in about 3. The figures are the layout flow's own at SS, before
sign-off.

.. list-table::
   :header-rows: 1

   * - Build
     - Results, answers (minimum / maximum output delay)
     - Slice setup at SS
     - Outcome
   * - before (82b11a5)
     - -110 / 320, -110 / 400
     - +15.4 ps (sign-off +43.6 ps)
     - flat: 57 result ports short at SS by the old check
   * - 1
     - -130 / 320, -110 / 400
     - -25.4 ps on ``res_data[18]``
     - dropped: the padding for -130 ps cost the results up to 105 ps at SS
   * - 2
     - -130 / 170, -110 / 400
     - +24.8 ps
     - slice SIGNOFF PASS (+46.9 ps, hold +5.6 ps); the top rebuilt on it
       SIGNOFF PASS (+143.6 ps, hold +13.0 ps); flat short at SS as above
   * - 3
     - -160 / 170, -140 / 400
     - -142.8 ps on ``wr_applied``, -136.9 ps on ``wr_ack``
     - dropped: the 30 ps more of padding at FF took the answers' setup at SS
   * - 4
     - as 3, output nets held so that the padding goes ahead of the port
       buffers
     - -152.4 ps
     - dropped: the hold repair turned the port buffer itself into a delay
       cell; on ``wr_ack`` five delay cells and that buffer took 611 ps at SS
   * - 5
     - -130 / 170, -110 / 400 at FF; minimum 40 ps earlier at SS
     - +24.8 ps
     - layout identical to build 2 (same DEF); slice SIGNOFF PASS; flat timing
       passes at SS and FF

Build 5 gives the slow corner its own hold budgets, 40 ps earlier than the
fast corner's. The constraints take the corner from ``SIGNOFF_ROLE``, which
sign-off sets in each of its sessions. A layout session holds both corners
and reads the fast values, so the padding is placed for FF, where the flat
design needs it. At SS every output already has over 300 ps of hold slack.

Flat timing of the release
--------------------------

``make check-flat-timing`` in the release run (run record ``release_1_0``), on
the layouts of build 5 with the scan budgets below:

::

    func ss flat: wns 64.1 ps, tns 0.0 ps, hold 28.12 ps pass
    func ss u_slice1: 731 ports, flat less predicted: setup +175.9 ps (res_valid), hold +33.1 ps (res_data[35]), 0 worse than the budget pass
    func ff flat: wns 275.6 ps, tns 0.0 ps, hold 7.48 ps pass
    func ff u_slice2: 731 ports, flat less predicted: setup +158.9 ps (res_data[20]), hold +46.6 ps (hdr_data[367]), 0 worse than the budget pass
    shift ss u_slice0: 731 ports, flat less predicted: setup +36.7 ps (scan_in[3]), hold +34.0 ps (res_data[9]), 0 worse than the budget pass
    flat timing: PASS in 153 s

Scan budgets
------------

In mode ``shift`` at SS, the first run of the extended check found the scan
ports of ``u_slice0``, ``u_slice1`` and ``u_slice4`` up to 152.7 ps short of
their setup budget (``scan_out[2]`` of ``u_slice0``), with over 4.3 ns of
setup slack flat. The top's scan wires to the northern slices take more than
the 500 ps that the budget gave them. With 4,800 ps for both, the flat
session on the router's timer still found ``scan_out[2]`` of ``u_slice0`` 18.8 ps short,
since a scan output ends at a top port whose budget counts from the mean clock
arrival that the flat session measures, and the two timers took different
registers for it. The scan budgets are now 4,800 ps in and 4,900 ps out, and
the check passes in both modes (least setup margin 36.7 ps, ``scan_in[3]`` of
``u_slice0`` at SS). The slice rebuilt on them is identical to build 5.

Not done
--------

The top's tree was not changed. Balancing each slice's stations against its
own clock pin at SS as well as FF would shrink the SS offset that the budgets
now carry, but the tree is balanced on estimated wires, where the offset did
not show, and a post-route balance was not tried.
