Top hold cells on the layout of the core reset repair
====================================================

Why
---

The top laid out again for the core reset repair (run record
``core_reset_write``) took 9,483 hold cells and 760.0 um2 of delay cells,
against the targets of 8,065 cells and 609 um2 (``make check-hold-cells``),
where release 1.3 had 7,184 cells and 637.4 um2. Both targets were missed.

Needs of the header inputs
--------------------------

A session on the routed top (``build/mopti_ecmp/routed.odb`` of commit
ec0348c's layout) read sign-off's FF parasitics of it
(``eco_parasitics/parasitics/FF.spef``), then the constraints of mode
``func``, and listed each register's clock arrival on ``clk``, midway between
early and late, and each header and grant input's hold slack before any
padding, with the flow's own procedures:

.. code-block:: tcl

   set corners {ff}
   source $::env(FLOW_DIR)/setup.tcl
   source flow/common/reports.tcl
   source flow/common/blocks.tcl
   set ::clock_tree_built 1
   read_db build/mopti_ecmp/routed.odb
   source $::platform/setRC.tcl
   read_spef build/mopti_ecmp/eco_parasitics/parasitics/FF.spef
   read_sdc $::env(SDC_FILE)
   puts [lindex [at_mean_arrival clk] end]
   dict for {name time} [register_arrivals ff] { puts "$name $time" }
   foreach port [get_ports {hdr*_valid hdr*_data[*] slot*_grant}] {
     set path [lindex [find_timing_paths -from $port -path_delay min -scene ff] 0]
     puts "[get_full_name $port] [get_property $path slack]"
   }

The 5,897 registers have a mean arrival of 301.9 ps at FF, and the reference
register of the port budgets, the one nearest that mean, is
``u_header_station7.station_data[253]``. The stations' 4,736 data registers
lie at 294.8 to 304.5 ps, their means by pipeline from 296.3 ps (pipeline 4) to
303.1 ps (pipeline 3); the update engine's registers lie at about 311.5 ps and
the result stations' at about 309.6 ps. Each input's slack, with its port
buffer a ``BUFx2`` and nothing in front of its register, is -40.1 ps less its
station's offset from the reference, within 0.6 ps on every pipeline's mean:

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Stations' mean arrival at FF
     - Inputs' hold slack, mean (least to most)
   * - 0
     - 298.5 ps
     - -36.7 ps (-39.0 to -33.4)
   * - 1
     - 298.1 ps
     - -36.4 ps (-38.9 to -28.8)
   * - 2
     - 301.1 ps
     - -39.6 ps (-43.9 to -36.9)
   * - 3
     - 303.1 ps
     - -41.9 ps (-43.9 to -36.5)
   * - 4
     - 296.3 ps
     - -34.2 ps (-36.4 to -24.8)
   * - 5
     - 298.0 ps
     - -35.9 ps (-37.6 to -26.9)
   * - 6
     - 301.2 ps
     - -39.2 ps (-41.1 to -34.2)
   * - 7
     - 301.6 ps
     - -39.7 ps (-41.4 to -37.0)

Of the 4,752 inputs, 4,744 have a slack between -44 and -32 ps, so with the
1 ps margin nearly all need 33 to 45 ps. A port buffer made an ``HB4xp67``
gives about 35 ps, and one ``HB4xp67`` in front of the register 42.2 ps
(measured by the ECO on ``hdr1_data[7]``, the median input).

Cause
-----

The hold ECO took, for each input, the covering choice of least cell area.
An ``HB1xp67`` (0.0583 um2) is 0.0146 um2 smaller than the ``BUFx2`` port
buffer (0.0729 um2), so wherever one ``HB4xp67`` in front covered the need,
the ECO also made the port buffer an ``HB1xp67``: 4,508 inputs took
``HB1xp67`` for the port buffer and one ``HB4xp67`` in front, two hold cells
and 0.160 um2 of delay cells each, where the ``BUFx2`` and one ``HB4xp67``
count one cell and 0.102 um2. On the layout of 1.3 half the inputs needed
about 30 ps, which the port buffer made an ``HB4xp67`` covers alone, so the
rule cost few cells there.

Change
------

Commit 80ac4b1 (``flow/mopti_ecmp/pad.tcl``; Mopti-ECMP plan, Hold padding)
ranks the covering choices by the cells that they add, then the delay cells,
then the delay cells' area, then the cell area. A port buffer becomes a delay
cell only where its delay is needed. The layout up to the routed stage is the
same; the ECO, the second hold round and the final stage run again.

Results
-------

On the working build (``make build/mopti_ecmp/final.odb``, then ``make
check-hold-cells CHECK_STAGE=final`` and ``make check-floorplan-top
CHECK_STAGE=final``), the ECO's first call gave 4,142 inputs one ``HB4xp67`` in
front and kept their ``BUFx2``; 473 took the port buffer made an ``HB1xp67``
and one ``HB4xp67`` in front, 85 the port buffer made an ``HB4xp67`` alone, and
52 other pairs. Its second call made 167 port buffers an ``HB1xp67`` and added
13 ``HB1xp67``, and the second hold round on sign-off's parasitics of the
padded layout added 42 delay cells (hold before it -4.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure, top
     - ec0348c
     - 80ac4b1
   * - hold cells, header and grant inputs
     - 9,424 cells
     - 5,483 cells, 527.4 um2
   * - hold cells in all (``make check-hold-cells``)
     - 9,483 cells, 760.0 um2
     - 5,516 cells, 530.1 um2
   * - placed cells and cell area without the spares
     - 26,781 and 3,800.1 um2
     - 26,782 and 3,859.6 um2
   * - sign-off setup at SS, hold at FF
     - +244.7 ps, +1.09 ps
     - +244.6 ps, +1.11 ps

The cell area rises by 59.5 um2, since 4,142 port buffers stay ``BUFx2``
rather than the smaller ``HB1xp67``, and stays 0.1% under release 1.2's
3,864.0 um2, within the target of 1% above it.

Release run of 80ac4b1
----------------------

Commit 80ac4b1 was cloned into an empty folder with an empty build folder and
run with the same three commands as release 1.3::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff SIGNOFF_JOBS=6
    make handoff-eco1 SIGNOFF_JOBS=6

``make signoff`` exited 0 after 41 minutes, and the two hand-offs exited 0 in
14 minutes together. The routed DEFs of slice and top are the same byte for
byte as those of the working build above::

    SIGNOFF PASS ecmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS mopti_ecmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mopti_ecmp_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    hold: needs at ff of 4752 inputs, least, quartiles and most: 25.8, 37.0, 39.2, 40.8, 44.9 ps
    mopti_ecmp cells: 5516 (at most 8065) pass
    mopti_ecmp area: 530.13 um2 (at most 609 um2) pass
    mopti_ecmp power: sum 20.9883 + allowance 0.0000 + slices 192.6405 = 213.6288 mW, power_mw 213.6288 mW (within 0.01 mW) pass
    VDD: slice 0.204% (1.43 mV) + top 1.295% (9.07 mV) = 1.499% (10.50 mV, at most 2%) pass
    VSS: slice 0.209% (1.46 mV) + top 1.201% (8.40 mV) = 1.410% (9.86 mV, at most 2%) pass
    flat timing: PASS in 74 s

Every project check passes at both levels, base and ECO 1: floorplan, Vt,
scan shift, four-state, IR sum, flat timing, hold cells, power classes, SRAM
pulses, power window and the ECO 1 cases.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - ec0348c
     - 80ac4b1
   * - own cells at full traffic, base and ECO 1
     - 20.43 and 20.43 mW
     - 20.99 and 20.99 mW
   * - subsystem at full traffic, base and ECO 1
     - 213.07 and 213.81 mW
     - 213.63 and 214.37 mW
   * - static IR drop, slice plus top
     - VDD 1.473%, VSS 1.405%
     - VDD 1.499%, VSS 1.410%
   * - flat timing (``make check-flat-timing``), least port margin
     - 13.2 ps, ECO 1 12.6 ps
     - 13.4 ps, ECO 1 13.2 ps (``scan_in[3]`` of ``u_slice3``, mode
       ``func``, FF)
   * - hand-off flat report, least hold margin over the budget
     - 6.0 ps, ECO 1 5.3 ps
     - 6.0 ps, ECO 1 5.3 ps (``u_slice3`` scan inputs, mode ``func``, FF)
   * - hand-off constraints against sign-off, views against flat timing
     - within 0.001 ps and 0.1 ps
     - the same, base and ECO 1
   * - spares at the top
     - 2.15% of the other cells' area, farthest cell 16.7 um
     - 2.12%, farthest cell 16.9 um

The top's own cells draw 0.56 mW more, since the 4,142 port buffers that stay
``BUFx2`` switch a larger cell than an ``HB1xp67``. That is 0.15 mW under
release 1.1's 21.14 mW, the target, and is the least margin that this change
leaves on any target of the README.

CI (``.ci/run``) passed on commit 92d683f, a clone of the repository with an
empty build folder and an empty HOME, in 4.9 minutes.

Not done
--------

``runs/signoff.csv`` was not renewed: the record check of both top
configurations passes within its tolerance on the new figures. No other
rule of the padding was tried, and the layout up to the routed stage was not
changed.
