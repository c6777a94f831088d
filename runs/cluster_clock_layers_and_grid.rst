Top clock layers, partition levelling and power grid
====================================================

The top was placed again with the descriptor output that feeds ``desc_ready``
only to the output register (commit 1b00382), the scan ports'
setup checked in shift only, and the partition's latency read from its views
(162.4 ps at SS on the routed partition before the stack flags). The partition
views in use are those of the routed partition of run
``partition_signoff_record``. Placement, the clock tree and global route ran
with ``make cluster-global-route`` on 7 threads (run A). Two further runs
started from run A's placement: A2 took the tree with the partition pins
levelled and global route with clocks on M5 to M7, and A3 tried a second
levelling on global-route parasitics.

Descriptor output
-----------------

After the tree, run A met setup at +7.6 ps and hold at +12.9 ps on placement
parasitics (1,905 hold buffers), against -51.3 ps before the change. On
global-route parasitics the worst path was again in the descriptor queue,
now from ``merge.rule_count`` through the slot decision, ``push_valid`` and
the queue's write enables (-52.1 ps in a diagnostic global route of run A's tree). ``push_valid`` is
decided late in the cycle, while the descriptor data come from registers. The
queue's tail entry now takes the merge's data every cycle unless the queue is
full, and the output register loads whenever it is free, so ``push_valid``
reaches only the pointers and ``desc_valid``. The bench passes all sixteen
items with the change.

Clock layers
------------

Global route of run A read -101.2 ps setup and -64.5 ps hold before repair,
and hold repair on 413 endpoints had not finished a round after 20 minutes. A
diagnostic global route of run A's tree showed the cause. With clocks allowed
down to M2, the partition clock pins arrived at 334.4 ps (mean, SS) against
222.2 ps on the tree stage's estimate with M5 wires. With clocks on M5 to M7
they arrived at 245.6 ps, and the top's registers at 419.2 ps against 412.9 ps.
Clocks are now routed on M5 to M7 in every routing stage.

.. list-table::
   :header-rows: 1

   * - Global route of run A's tree
     - Clocks on M2 to M7
     - Clocks on M5 to M7
   * - Partition clock pins, mean at SS (ps)
     - 334.4
     - 245.6
   * - Top registers of ``clk``, mean at SS (ps)
     - 438.8
     - 419.2
   * - Setup WNS before repair (ps)
     - -101.2
     - -52.1
   * - Hold WNS before repair (ps)
     - -64.5
     - +2.0

Partition levelling
-------------------

The same report showed the trunk reaching the west column's partitions at
176 ps and the far ones at up to 304 ps. The tree stage now adds delay buffers
ahead of each early partition's leaf buffer until every partition pin is
within 22 ps of the latest, and then balances the register branches on their
common mean::

  Partition level tree round 0: latest 275.8 ps, 6 delayed
  Partition level tree round 3: latest 283.9 ps, 0 delayed
  Balance tree round 6: clk 445.1, clk_axil 346.8, partition pins 265.4 + 162.4, target 440.3 ps

Run A2 then met +4.0 ps setup and +13.0 ps hold after the tree, and -3.2 ps
setup and +7.2 ps hold after global route and repair, with zero overflow. On
global-route parasitics the partition pins spread again, from 283 ps on the
west column to 376 ps. Run A3 levelled them a second time on global-route
parasitics, but each round moved the latest pin later (327 to 357 ps) and the
setup WNS went from -53.8 to -60.8 ps, so that step was dropped.

Power grid
----------

Sign-off's drop analysis needs a routed top, so the grid was judged with the
flow's own estimate on run A's placement. It used ``analyze_power_grid`` with
the kit's sheet and via resistances, 19.35 mW on each partition (its sign-off
power under the cluster workload), 0.1 input activity for the top's cells
(30 mW) and a 16 um source at each bump. Scaling the resistances showed where
the drop lies. A third of the M7 or via resistance changed nothing, a third of
the M8 and M9 resistance removed a third of the drop, and the worst nodes were
in the strip beside the notch, where the header ports bring the densest logic
and no bump could stand.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Bumps
     - VDD worst
     - VSS worst
   * - 1.6 um every 20 um
     - each rail every 40 um
     - 3.7%
     - 4.5%
   * - 1.6 um every 20 um
     - 28 um checkerboard
     - 3.0%
     - 2.7%
   * - 1.8 um every 5.6 um
     - 28 um checkerboard
     - 2.0%
     - 1.5%
   * - 1.8 um every 5.6 um
     - 24 um checkerboard
     - 1.8%
     - 1.6%

The grid now has the last row's straps, which the deck's 2 um maximum width and
1 um spacing for wide metal allow, and the 24 um lattice, counted from the east
edge so that a column runs inside the notch. The old array also put a VDD and a
VSS bump 14 um apart, closer than two 16 um pads allow. Sign-off's sources are
five points on each of the three straps of the bump's net under its pad.

What failed or went unchecked
-----------------------------

* Run A's global route was stopped in hold repair, and runs A2 and A3 were
  not routed. None of them used the partition with the stack flags.
* The drop figures above are the flow's own estimate with an assumed activity
  for the top's cells. Sign-off's figure comes from the routed top.
* ``report_clock_skew`` stops with an assertion in OpenSTA on global-route
  parasitics of this design. The clock report now reads latencies pin by pin.
