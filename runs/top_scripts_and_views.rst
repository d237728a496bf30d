Top layout scripts on OpenROAD's commands, and the top's views on sign-off's parasitics
======================================================================================

Up to release 1.2 the top's tree stage held its clock trunk to M6 and M7 with a
per-net layer setting of the router's own, and the tree's balance, the placed
hold estimate and the header padding measured each delay cell in a trial that
the router's own trial commands took back. OpenROAD has neither. The top's own
timing views for the chip were also still written on the router's extraction
of the routed top, which is made without the extraction rules.

All runs start from the release 1.2 build (commit 04ca25f). The slice was not
rebuilt, and the top was rebuilt from its floorplan, whose stages up to
placement came out byte for byte as in the release.

Trials
------

Each trial now inserts its buffers with ``insert_buffer`` and takes them back
by odb: the load pin goes back to the net it had, and each inserted buffer is
removed with the net it drove. With the trunk's layers left as in the release,
this alone was run stage by stage on the release database:

- the tree and cts stages wrote the same DEFs as the release, cell for cell
  and net for net, once instance and net names are read without their
  numbers. The router's trial commands also took back the counter that
  ``insert_buffer`` numbers names by, and odb does not, so every later
  generated name is 19 higher;
- the placed hold estimate (``reports/place_hold_ff.txt``) is unchanged;
- the route stage gave the same figures and routed DEF;
- the hold ECO gave the same figures (4,995 and 107 delay cells, hold
  -0.2 ps at FF in its own session), and its layout differs in one cell. The
  router's ``insert_buffer`` removes the detailed wires of the net that it
  splits, and its trial commands restored them, so after the first trial the
  median header input (``hdr7_data[69]``) is measured without its wire. Its
  eleven later trials read 0.1 to 0.8 ps more delay, and its padding cell was
  placed 0.70 um further west, with the wiring and fill around it.

OpenROAD's timer behaves otherwise. On the routed release DEF and sign-off's
FF parasitics, taking a trial's buffer back left the median input's hold slack
1.2 ps lower (-33.28 against -32.12 ps), since the timer keeps the net's SPEF
network cut at the load pin, and reading a SPEF file of that one net dropped
the parasitics of every other net. The scripts read no parasitics again after
a trial, since the router keeps them, so under OpenROAD the hold ECO would
measure its later trials, and pad the median input, on the cut network.

The placed hold estimate read a path's arrival by a property that OpenROAD's
path ends lack. It now takes the arrival of the path's last point, and its
report is unchanged.

Clock layers
------------

OpenROAD's only layer setting of this kind is the global router's range for
clock nets that reach no register or block (``set_routing_layers -clock``).
The tree, route and ECO stages now give that range M6 to M7. It holds the
trunk as before, leaves the four nets into the slices' clock pins free, and
also takes the upper levels of the trees below the taps, which the release
left free. Without any layer hold the router still put the trunk's long
stages on M6 and M7, but moved its short ones, and the header padding grew by
a third.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - M6 and M7 by clock range
     - No layer hold
   * - balance spread after the last round, SS and FF
     - 16.0 and 7.2 ps
     - 18.9 and 7.9 ps
     - 16.4 and 7.5 ps
   * - setup at SS after the route stage's repair
     - +233.7 ps
     - +207.8 ps
     - +223.4 ps
   * - hold ahead of the ECO, FF, sign-off's parasitics
     - -36.8 ps
     - -40.3 ps
     - -52.8 ps
   * - padding and hold cells of the ECO
     - 5,102
     - 5,566
     - 6,920
   * - hold after the ECO, FF, its own session
     - -0.2 ps
     - +2.3 ps
     - -5.3 ps
   * - clock tree wire on M6 and M7, on M3 to M5 (below the taps)
     - 2,321 and 3,493 um
     - 3,421 and 2,388 um
     - 2,331 and 3,488 um

The ECO without a layer hold was not signed off. The layout with the clock
range was, with ``signoff run signoff/mopti_ecmp.toml --only
timing,clocks,electrical -j 4``:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2
     - This run
   * - setup, SS
     - +252.7 ps
     - +232.6 ps
   * - hold, FF
     - +0.55 ps
     - +0.47 ps
   * - setup and hold, TT
     - +349.8 and +10.9 ps
     - +347.6 and +10.6 ps
   * - setup FF, hold SS
     - +390.4 and +26.6 ps
     - +389.5 and +25.8 ps
   * - hold cells (``make check-hold-cells``)
     - 5,112 cells, 503.2 um2
     - 5,575 cells, 528.8 um2
   * - flat timing, least station-to-slice skew margin at FF (valid, header)
     - 8.3 and 11.2 ps
     - 7.1 and 10.0 ps

The worst setup path is now inside the update engine, from
``pending[5]`` under spine tap 2 to ``wr_abort[7]`` under spine tap 3, whose
capturing clock arrives 68 ps before the launching one in that check. In the release the same path had +257.0 ps,
behind the worst one from ``u_slice3/wr_ack``. ``make check-flat-timing`` on
this run passed in every mode and corner, with flat hold at FF of +2.00 ps as
in the release.

Other commands of the router
----------------------------

The flow scripts and constraints were compared with OpenROAD 26Q2's command
list and the options in its help. Five of the router's own commands, options
or answers remain: in the top's tree, route and placement stages, in both hold
ECOs, tree stages and hold rounds, and in the common report and ECO scripts.
They are listed with their nearest OpenROAD counterparts in Tools of the
implementation flow, section The router's own commands in the flow scripts.
``-scene`` on ``report_checks`` and ``find_timing_paths`` is taken by both
tools.

The top's own views
-------------------

``make views-top`` now writes the top's timing views on sign-off's parasitics
of the routed top, one corner a session, as the slice's are, and with the
register libraries as sign-off reads them. ``make views-timing-top`` times
each view in mode ``func`` against the routed top on the same parasitics,
port by port, both without the driving cells the views are written without.
Its figures are the view's slack less the layout's, above zero where the view
is optimistic.

Figures from ``make views-timing-top``, as the range over each group of
ports, in ps. The first column times the release's views against the release's
layout, the other two this run's layout with views written on the router's
extraction by the former rule and on sign-off's parasitics by the new one.

.. list-table::
   :header-rows: 1

   * - Ports, check, corner
     - Release 1.2
     - Router's extraction
     - Sign-off's parasitics
   * - 4,744 header inputs, hold, SS
     - +41.6 to +57.0
     - +40.9 to +51.3
     - 0.0 to +0.1
   * - header inputs, hold, FF
     - +29.8 to +39.5
     - +29.0 to +36.4
     - 0.0
   * - header inputs, setup, SS
     - -51.7 to -28.5
     - -46.5 to -35.4
     - -0.1 to 0.0
   * - 8 grant inputs, hold, FF
     - +31.2 to +37.8
     - +30.0 to +34.6
     - 0.0
   * - 392 result outputs, hold, SS
     - -48.8 to -35.8
     - -43.8 to -34.9
     - -0.6 to -0.2
   * - result outputs, setup, SS
     - +38.9 to +52.9
     - +37.7 to +47.1
     - -0.4 to -0.2
   * - 84 scan ports, hold, SS
     - -101.9 to +55.0
     - -77.7 to +48.1
     - -0.5 to +0.5
   * - 36 ring ports, hold, SS
     - -3.4 to +3.2
     - -4.6 to +3.8
     - -8.3 to 0.0
   * - the two resets, setup, SS
     - +85.2 to +410.1
     - +84.7 to +406.6
     - +87.6 to +449.2

At TT the gaps lie between those at SS and FF. On sign-off's parasitics the
largest on a data port is 0.8 ps (``core_ready``, setup at TT).

The views of the release were off by 23 to 57 ps on every data port of
``clk``, and by up to 116 ps on the scan ports, in one direction: optimistic
for hold and pessimistic for setup on the inputs, and the other way on the
outputs, so a chip timed with them would have missed up to 57 ps of hold on
the header inputs. The router's extraction, made without the extraction
rules, gives the top's long clock tree too little delay, and the views' arcs
lack it. On this layout the views' sessions put the registers' mean clock
insertion at 421.1 ps at SS and 261.3 ps at FF on that extraction, and at
464.5 and 291.6 ps on sign-off's parasitics. The ring ports, on the short
ring clock tree, were within 10 ps. On sign-off's parasitics the views agree with
the layout within 0.8 ps on every data port of ``clk`` and 1.4 ps on the scan
ports, and the ring inputs are up to 8.3 ps pessimistic. The resets are
bounded by ``set_max_delay`` with ``-ignore_clock_latency`` alone, which a
view can't carry: it times them by setup arcs against ``clk`` and
reads 53 to 449 ps more setup slack, whatever the parasitics.

What was not run
----------------

Of the top's sign-off only timing, clocks, electrical and the parasitics they
read were run; the slice was neither rebuilt nor signed off again, and the top
read its release views and sign-off run. Of the project's checks
``check-hold-cells``, ``check-flat-timing``, ``check-floorplan-top``,
``check-scan-top`` (839 clock pulses at each of the 48 macros in 839 shift
cycles, with the chains stitched again along the new trees),
``check-fourstate-netlist`` and ``check-vt`` were run on this layout and
passed, besides ``make handoff``, whose stand-alone constraints were within
0.001 ps of sign-off's slack. Power, IR drop, routing, DRC and LVS were not
judged again. The layout without a layer hold was taken only to its ECO. No flow
stage was run under OpenROAD itself: its command list and help were read, and
the trial's take-back was tried in it on the routed release DEF.
``make views-timing-top`` is a report and has no bad-input case.
