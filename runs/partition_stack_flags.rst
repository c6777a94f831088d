Partition with the stack written flags
======================================

The partition was rebuilt from synthesis on the core of commit 84e6f32, which
keeps a written flag for each stack word. It ran with ``make partition`` into
a build folder of its own, then through the ECO stage, and a whole sign-off run
with ``--record`` was taken on the ECO database.

Synthesis grew from 18,601 to 19,177 cells, and the floorplan's core, sized
from the cell and SRAM area at 52%, from 99.09 x 72.36 um to
100.17 x 73.17 um. Placement met +61.6 ps on estimated wires, the tree +41.8
ps, and global route -7.6 ps setup and +0.3 ps hold after repair.

Routing and ECO
---------------

On the flow's own extraction of the routed database, setup was +5.6 ps, hold
-3.3 ps at FF (``core.memory_dst[2]`` through its scan input), and 44 loads of
one fanout-101 net in the stack-flag lookup were over the 320 ps slew limit,
up to 364 ps::

  core.memory_dst[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  151.12  147.79   -3.32 (VIOLATED)
  _31490_/C                             320.00  364.36  -44.36 (VIOLATED)

The repairs of the earlier stages estimate wires from the global route, on
which that net stayed under the limit. The ECO stage, which now runs by
default, repairs on the routed database with a 20% slew and capacitance
margin, so that such nets are buffered. It buffered 5 nets, added 60 hold
buffers, touched 554 nets and routed them again without a violation in nine
iterations (about 40 minutes on 8 threads). A first ECO run without the
margin found one slew violation only and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
     - Sign-off
   * - Setup WNS at SS (ps)
     - +5.6
     - +12.6
     - +3.5
   * - Hold WNS at FF (ps)
     - -3.3
     - +7.8
     - +4.4
   * - Loads over the slew limit
     - 44
     - 0
     - 0 (``electrical`` passes)
   * - Logic cells
     - 21,786
     - 21,851
     - 21,851

The first three columns are the flow's extraction with both corners loaded.
Sign-off reads 9 ps less setup slack and 3 ps less hold slack.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 146 s
  PASS  electrical   13 of 13 items passed, 139 s
  PASS  ir           2 of 2 items passed, 843 s
  PASS  drc          3 of 3 items passed, 1120 s
  PASS  mutants      2 of 2 items passed, 1157 s
  SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: power 19.48 mW, IR drop 0.76%,
utilization 51.1%, clock latency 234.9 ps at SS and skew 49.8 ps, mutants
93.3% of all and 95% of the control set. The views written from the ECO
database give the top a mean register latency of 158.1 ps at SS.

The picture ``runs/partition_layout.png`` is drawn from the ECO database by
``make partition-image``.

What failed or went unchecked
-----------------------------

* Three mutants survive the cluster bench here: a constant bit of an aborted
  report's cause, an inverted clock at one register-file slice, and
  ``!execute_load`` stuck at 1 in ``execute_produces``. The partition bench
  catches the first, but sign-off runs the cluster bench only.
* Setup slack at sign-off is 3.5 ps. Flat timing with the top may read a few
  picoseconds less inside the partition.
