ECO 1
=====

ECO 1 changes how the slice finds the entropy label. A label value of 0 to 15
in the entry below the first entropy label indicator is reserved, so such a
packet has no entropy label. Its key is built from the fields, as for a packet
without an indicator, and no later indicator is searched. The base RTL and
testbench are not edited. The change is a set of patches in this folder, which
``make eco1-sources`` applies in name order to copies of ``rtl/`` and ``tb/``
under ``build/eco1/src``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco1_rtl.patch``
     - the label walker ``ecmp_label_walker``
   * - ``eco1_tb.patch``
     - the model, the stimulus package and the testbench
   * - ``faults/*.patch``
     - near misses of ``eco1_rtl.patch`` for sign-off's fault check, never
       applied by ``make eco1-sources``

``designs/ecmp_slice_eco1.json`` and ``designs/mopti_ecmp_eco1.json`` describe
the slice and the top on the patched copies, and
``signoff/ecmp_slice_eco1.toml`` is the slice's sign-off configuration on them.

Testbench
---------

The model takes a reserved value below the first indicator as no entropy label
and ends the search there. The entropy run's case of an indicator as the
entropy label (7 below 7) therefore expects the field key. The patched
testbench adds the cases below. Each case header is kept only where its next
hop differs from the ones that the rules it guards against would give, namely
the label key of the reserved value (the base rule), the label key of a later
label (a search that goes on) and, for 16, the field key.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Headers
     - On the base RTL
   * - ``reserved_V_entry_I``, V of 0, 7 and 15, I of 0 to 6
     - ``entropy``
     - indicator in entry I and V in entry I+1, with a label count of I+2,
       one drawn from I+2 to 8, and one from 9 to 15
     - fails
   * - ``unreserved_16_entry_I``, I of 0 to 6
     - ``entropy``
     - the same with 16, which stays the entropy label
     - passes
   * - ``last_entry_V``, V of 0, 7, 15 and 16
     - ``entropy``
     - indicator in the last counted entry (label counts 1 to 7) and V in the
       first entry past the count
     - passes
   * - ``reserved_then_indicator``
     - ``entropy``
     - a reserved value below an indicator in entries 0 to 4, then a second
       indicator further down with an unreserved label below it
     - fails
   * - ``after_core_reset``, ``after_ring_reset``, ``after_both_resets``
     - ``entropy``
     - a reserved value below an indicator on every pipeline that presents a
       header in the first cycle after the reset
     - fails
   * - ``mid_traffic``
     - ``workload``
     - a reserved value below an indicator in 3% of the random headers
     - fails

The entropy run sends its ECO cases under the field masks 0x7F1, 0x00F (label
entries alone) and 0xFF0 (no label entries). For a ring reset, the first cycle
is the first ``clk`` cycle in which ``ring_ready`` is seen high. The same
headers follow every core and ring reset that the other runs apply, except the
power-up reset, after which the tables are still undefined.

Every check of a case header's result names the case, for example
``pipeline 3, header of cycle 9505 (group 78, case reserved_then_indicator)``,
and each run that holds cases fails when one of them had no lookup checked.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+eco_case=NAME``
     - only this case, and the entropy run leaves out its base cases
   * - ``+eco_cases``
     - lists the cases with their run and their outcome on the base RTL, and
       ends

Running
-------

::

    make eco1-sources
    signoff run signoff/ecmp_slice_eco1.toml --only lock,design,bench -j 4
    make check-eco1-cases

``make check-eco1-cases`` runs every case alone in its run, once on the base
RTL with the patched testbench and once on the ECO's RTL. A case that the ECO
changes must fail on the base RTL, with every failing line naming it, and the
others must pass there. Every case must pass on the ECO's RTL with lookups of
the case checked.

Faults
------

Each near miss below is a patch of ``eco1_rtl.patch``, listed under
``[[fault]]`` in ``signoff/ecmp_slice_eco1.toml``, and must make the bench
fail. The last column gives the cases that fail when run alone on it.

.. list-table::
   :header-rows: 1

   * - Patch
     - Near miss
     - Failing cases
   * - ``eco1_bound_14.patch``
     - values 0 to 14 taken as reserved
     - ``reserved_15_entry_*``, ``reserved_then_indicator``, ``after_*``,
       ``mid_traffic``
   * - ``eco1_bound_16.patch``
     - values 0 to 16 taken as reserved
     - ``unreserved_16_entry_*``
   * - ``eco1_position_left_out.patch``
     - the base rule kept for an indicator in entry 6
     - ``reserved_*_entry_6``, ``after_*``, ``mid_traffic``
   * - ``eco1_search_continued.patch``
     - the search goes on after a reserved value
     - ``reserved_7_entry_0`` to ``_5`` (the reserved 7 is an indicator
       itself), ``reserved_then_indicator``, ``mid_traffic``
