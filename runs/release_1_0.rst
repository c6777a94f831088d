Release 1.0
===========

Release 1.0 of Cancale-PFC is commit 12b6033. ``make release`` built it on a
clean clone of the repository whose ``build/`` was a link to an empty folder,
with the project's lock beside the clone, and nothing else wrote to that
build folder (run ``release_1_0``). ``make release`` runs ``make signoff``,
then ``signoff run --release`` at the partition and at the top, then
``make handoff``, and stops at the first step that fails.

First run, on baacbf6
---------------------

The clone was made at baacbf6 and ``make release`` started at 03:35:20.
It built both levels from synthesis, the top through its two ECO rounds, the
threshold stage and the slew stage, and passed every check up to the
hand-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - Partition to GDS and its three timing views
     - 04:11:37
   * - Top to its routed database
     - 04:51:40
   * - Top through the slew stage to GDS
     - 05:44:46
   * - Sign-off of the partition (``make signoff``)
     - 05:50:45
   * - Sign-off of the top (``make signoff``)
     - 06:08:31
   * - The five own checks (``make checks``)
     - 06:18:00
   * - Release sign-off of the partition
     - 06:24:25
   * - Release sign-off of the top
     - 06:43:05

::

  SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  flat-timing
  PASS  scan-shift
  PASS  four-state
  PASS  final-cells
  PASS  final-floorplan
  SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then stopped at 06:45:49::

  cp: cannot stat 'build/cluster/10_slew_eco.spef': No such file or directory

The hand-off copies each level's final extraction, and the top's is written
by the ECO report stage, which nothing in ``make signoff`` asked for. On the
main build that file had been made by hand. Commit 12b6033 makes
``make signoff`` ask for it, and gives the routed stage's extraction a rule
of its own for ``CLUSTER_ECO = 0``.

The partition's timing views and LEF and its final DEF, the top's DEF after
routing, after each ECO round and after the slew stage, the top's final
netlist, and both GDS geometries were compared with the main build's and are
the same (the GDS files differ only in their header dates;
KLayout's layout comparison found no difference, and it did report one on a
layout that differs).

Second run, on 12b6033
----------------------

The clone was moved to 12b6033, whose only change to the flow is that rule,
and ``make release`` was started again at 06:54:15 on the same build folder.
The content stamps left every flow stage as built, so it made only the top's
final extraction, then ran every check again. It ended at 08:01:00 with exit
status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - Top's final extraction (``10_slew_eco.spef``)
     - 06:54:38
   * - Sign-off of the partition (``make signoff``)
     - 07:01:26
   * - Sign-off of the top (``make signoff``)
     - 07:19:30
   * - The five own checks (``make checks``)
     - 07:28:59
   * - Release sign-off of the partition
     - 07:35:17
   * - Release sign-off of the top
     - 07:53:58
   * - ``make handoff``
     - 08:01:00

::

  SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  flat-timing
  PASS  scan-shift
  PASS  four-state
  PASS  final-cells
  PASS  final-floorplan
  SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  partition: lef check passed, sdc check passed, cell check passed
  cluster: lef check passed, sdc check passed, cell check passed

Both release runs' reports carry ``release`` true. The lock check passed in
each, and the record check compared every figure with ``runs/signoff.csv``
within its bounds. The hand-off list names commit 12b6033 with a clean
checkout.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (main build)
     - Release 1.0
   * - Partition setup at SS, hold at FF
     - +3.5 ps, +4.4 ps
     - +3.5 ps, +4.4 ps
   * - Top setup at SS, hold at FF
     - +8.3 ps, +14.0 ps
     - +8.3 ps, +14.0 ps
   * - Flat timing, setup at SS, hold at FF
     - +4.2 ps, +6.6 ps
     - +4.2 ps, +6.6 ps
   * - Placed cells
     - 8 x 21,851 and 23,502
     - 8 x 21,851 and 23,502
   * - Static IR drop, partition and top
     - 0.76%, 0.70%
     - 0.76%, 0.70%
   * - SLVT share at the top
     - 3.5%
     - 3.5%
   * - Mutants by the cluster bench, partition and top
     - 93.3% and 95%, 96.7% and 95%
     - 93.3% and 95%, 96.7% and 95%
   * - Coverage, partition and top
     - 99.7% and 98.1%, 98.9% and 98.2%
     - 99.7% and 98.1%, 98.9% and 98.2%
   * - Scan shift
     - 18 chains, 33,084 bits
     - 18 chains, 33,084 bits

What was not checked
--------------------

* The second run was not made on an empty ``build/``: it reused the stages
  that the first run had built from empty at baacbf6, since the change
  touched no stage's inputs.
* The release's databases were compared with the main build's only through
  the files named above. The hand-off folder was not compared with the main
  build's hand-off file by file.
* Both runs shared the machine with other work (the main build's own checks
  and hand-off, the two release trials and two CI runs), so their times are
  not those of an idle machine.
