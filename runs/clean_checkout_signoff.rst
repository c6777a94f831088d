Sign-off builds on clean clones
===============================

Clean clone of a9785ea
----------------------

``make signoff`` was run on a clean clone of commit a9785ea with an empty
``build/`` and the default thread counts (run ``release_a9785ea``). At that
commit it builds the partition through its ECO stage, GDS and views, then in a
second make the top through routing, both ECO rounds, the threshold swaps and
the slew ECO, runs a whole ``signoff run`` of each level and then the
project's own checks. The flow files are the same at the current commit. Since
a9785ea only the partition bench, the partition's sign-off configuration
(which adds that bench), the CI target and the documents have changed.

The run started at 19:26 and was stopped at about 20:15, in the partition's
ECO stage, together with every other run on the machine. The same command was
started again in the same clone at 20:20. The content stamps kept every
finished stage, and the ECO stage, whose database had not been written, ran
from its start. The run then ended at 23:35 without another stop, after 4 h 4
min of running in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - Partition to its routed database (first invocation)
     - 20:02
   * - Partition ECO stage, GDS and its three timing views
     - 20:39
   * - Top placement and clock tree
     - 20:50
   * - Top detailed route, fill and GDS
     - 21:25
   * - First and second ECO rounds
     - 21:51 and 22:16
   * - Threshold swaps, then the slew ECO with its GDS
     - 22:18 and 22:38
   * - Partition sign-off
     - 22:44
   * - Top sign-off
     - 23:25
   * - Own checks
     - 23:35

Both sign-off runs passed, and so did all five of the project's checks::

  partition: SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  cluster: SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS  flat-timing
  PASS  scan-shift
  PASS  four-state
  PASS  final-cells
  PASS  final-floorplan

The clone's results were compared with the main build's, from which the
README's figures come.

.. list-table::
   :header-rows: 1

   * - Result
     - Against the main build
   * - Partition netlist, 6_final and 7_eco DEF, LEF, and SS, TT and FF views
     - byte for byte the same
   * - Partition GDS
     - the same geometry (the files differ in their date records)
   * - Top synthesis netlist, 3_place.odb and 4_cts.odb
     - byte for byte the same
   * - Top DEF and netlist of 6_final, 7_eco and 8_timing_eco, netlist of
       9_vt_eco, DEF and netlist of 10_slew_eco
     - byte for byte the same
   * - Top SPEF of each ECO stage
     - the same but for the date line
   * - Top GDS of 10_slew_eco
     - the same geometry
   * - Top 5_1_global_route.odb and 5_2_route.odb
     - a few hundred bytes differ, with the same route log and the same DEF
       written from the routed database

The sign-off figures are therefore those of the main build: setup +3.5 ps and
hold +4.4 ps in the partition, setup +9.7 ps and hold +7.3 ps at the top with
161.22 mW, and flat timing in the functional mode +1.4 ps setup at SS and
+6.6 ps hold at FF. The scan shift compared 33,084 bits in 18 chains. The slew
ECO's detailed route took 17 minutes here against 34 on the main build, where
it shared the machine with other runs.

What went unchecked
~~~~~~~~~~~~~~~~~~~

The run was not one uninterrupted invocation. The bytes that differ in the two
route databases were not traced, since the DEF written from each is the same.
The deck drew the same 238 of 1,190 windows as on the main build.

Clean clone of ad444f1
----------------------

``make signoff`` was run on a clean clone of commit ad444f1, with an empty
``build/`` and the default thread counts (run ``release_ad444f1``). At that
commit it builds the partition through its ECO stage, GDS and views, the top
through detailed route, fill and GDS without its ECO stage, runs a whole
``signoff run`` of each level and then the project's own checks.

Timeline
~~~~~~~~

The run started at 08:24 and was stopped by hand at about 11:55, in its last check.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - Partition to GDS and its three timing views
     - 09:23
   * - Top synthesis
     - 09:25
   * - Top detailed route, fill and GDS
     - 10:31
   * - Partition sign-off
     - 10:43
   * - Top sign-off
     - 11:31
   * - Own checks up to the approved-list check
     - 11:47

While the top's sign-off ran, the whole run was held (SIGSTOP) from 10:49 to
11:03 because another detailed route on the machine had left 5 GB of memory.
No check of that sign-off timed out.

Results
~~~~~~~

The partition came out bit for bit as in the earlier build (the same DEF)
and signed off::

  SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's netlist was the same too, but its clock tree stage did not repeat
the earlier build exactly, although its thread count is pinned. The first
difference in the logs is the tree's mean sink wire (34.99 um against
35.01 um), and the routes then went their own ways. This clone's detailed
route ended with no violation in 38 minutes::

  13187 4246 3439 414 110 68 27 26 26 2 2 0

The top's sign-off, made without the ECO stages, read::

  FAIL  lvs          7 of 8 items passed
        fail pending/*: nothing fails under the pending row cluster:lvs: remove the row
  FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row cluster:routing: remove the row
  OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.046967 ns (at least 0), merge.best_valid[3]$_SDFFE_PN0P_/QN to desc_out.tail[1]$_SDFFE_PN0P_/D; 63 of 6361 endpoints miss
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 1222 pins over; worst _19532_/A1 0.4712 ns (at most 0.32)
  SIGNOFF FAIL cluster (not signed off): 25 passed; failed: routing, lvs; open: slack, electrical

Routing and LVS failed only on pending rows written for the other build, and
the deck found nothing in its 238 windows.

.. list-table::
   :header-rows: 1

   * - Top without ECO
     - Earlier build (d5320d6)
     - Clean clone (ad444f1)
   * - Route violations
     - 2
     - 0
   * - LVS shorts
     - 1
     - 0
   * - Setup at SS
     - -59.0 ps, 58 endpoints
     - -47.0 ps, 63 endpoints
   * - Hold at FF
     - +4.4 ps
     - +4.8 ps
   * - Pins over the slew limit at SS
     - 1,232
     - 1,222

The own checks gave FAIL for flat timing (negative slack in the functional
mode at SS, as sign-off) and PASS for the scan shift, the four-state run and
the approved list.

What went wrong
~~~~~~~~~~~~~~~

The floorplan check did not run. Its make found the top's floorplan stamp
changed and began to build the top again from its floorplan, and the run was
stopped there. The stamp hashes the partition's views, and make computes it
when it starts, which on an empty build was before the views existed. The
top was therefore stamped with the hash of missing files, and the first make
after the views were written saw new content, although the views were byte
for byte those of the earlier build. Since afa9dc2 the ``all`` and
``signoff`` targets make the partition first and the top in a second make.
That change has not yet been run on an empty build.

The top's clock tree stage is not repeatable with its thread count pinned.
Its cause was not looked for.
