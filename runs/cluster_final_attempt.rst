Top on the frozen RTL
=====================

The top was built from synthesis on the frozen RTL (commit 37f482c) against
the views of the partition with the stack written flags (run
``partition_flags_signoff``, 158.1 ps of register latency at SS), with the new
grid and bump lattice of ``runs/cluster_clock_layers_and_grid.rst``, clocks on
M5 to M7 and the partition pins levelled. It ran with ``make cluster-route``
three times, each started again from placement after the cause of the last
stop was found. None of the three reached detailed routing in this session.

First run: output registers in the merge region
-----------------------------------------------

Placement met +12.2 ps and the tree +11.7 ps setup and +13.4 ps hold. On
global-route parasitics the descriptor outputs read -743.9 ps before repair and
-156.9 ps after::

  Startpoint: desc_data[2]$_DFFE_PP_
  Endpoint: desc_data[2] (output port clocked by clk)
       1    30.4   30.1  134.7 1036.8 v wire11078/Y (BUFx16f_ASAP7_75t_SL)
       1     5.4   25.0  135.1 1171.9 v output7608/Y (BUFx12f_ASAP7_75t_SL)
                              -156.9   slack (VIOLATED)

The 64 ``desc_data`` registers stood at y = 178 to 191 um, in the merge region,
180 um from their ports on the south edge. The placement script moves the
descriptor unit into its box by the ``desc_out`` prefix and by the drivers of
the ``desc_*`` ports. The output registers carry the port's name, and since
the scan flops have only QN they reach the port through an inverter, so they
were in neither set. Global placement had drawn them toward the merge, whose
data they take.

Second run: the box with the registers' fan-in
----------------------------------------------

The registers were added by name, and the growth of the unit's fan-in then took
the descriptor multiplexers as well. The box held 1,455 cells against 720, and
global route was still removing overflow in the column channel after 26 extra
rounds (13 had served run A2). It was stopped.

Third run: the registers alone
------------------------------

With only the registers added the box holds 784 cells, and they stand at its
north edge, 59 um from the ports. Placement met +11.7 ps, and the tree -8.8 ps
setup (``desc_ready`` into the queue's pointers) and +13.4 ps hold with 1,808
hold buffers. Global route needed 25 extra rounds to reach zero overflow, and
then read -2,641.6 ps setup and -230.8 ps hold before repair. Slew repair
buffered 202 nets with 464 buffers, after which setup read -947 ps on
``desc_out.queue[167]``. Run A2 had read -53.8 ps before repair on the previous
netlist with 13 extra rounds. Setup repair ended at -294.8 ps on 48
endpoints after about 25 minutes, and hold repair then began at -237.0 ps on
214 endpoints (the scan paths through the descriptor queue). The run was
stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A2 (previous netlist)
     - First run
     - Third run
   * - Setup after the tree (ps)
     - +4.0
     - +11.7
     - -8.8
   * - Hold after the tree (ps)
     - +13.0
     - +13.4
     - +13.4
   * - Extra global-route rounds
     - 13
     - not counted
     - 25
   * - Setup before repair at global route (ps)
     - -53.8
     - -743.9
     - -2,641.6
   * - Setup after repair at global route (ps)
     - -3.2
     - -148.8
     - -294.8 (48 endpoints)

Congestion map
--------------

A diagnostic global route of the third run's tree with three congestion
rounds left 9,825 overflow, nearly all of it on M3 (7,662) and M5 (1,389), and
read -92.2 ps setup before repair. So the -2,641.6 ps of the stage's run come
from the detours that its 25 extra rounds made to clear that overflow::

  M3             1119628        217948           19.47%             1 /  5 / 7662
  M5              833791        129892           15.58%             0 /  4 / 1389
  Total          5342296        720303           13.48%             6 / 14 / 9825

The overflow is vertical (6,765 of the 7,197 congested cells). Most of it
lies over the east part of the middle column's middle-row partition (x 200 to
220 um, y 80 to 160 um), beside the east column channel, where only M7 is free
to vertical wires; the rest is in the west column channel around the
descriptor box (y 40 to 80 um). Both carry the traffic between the strip and
the six south partitions: the broadcast bus (``bus_data[30]`` alone has a
guide of 581 um), the job lanes and the results. Repair buffers placed on
straight lines between the column channels (for example ``wire8957`` at
x 117 um and ``wire8958`` at x 222 um, y 118 to 137 um) also join nets across
the middle partition, where no horizontal layer is free, and those cells
overflow horizontally.

The fix is the floorplan's. One variant was tried and judged at global
route: the middle row turned to face north, with a fourth channel in the
height so that a full 12 um channel lies below the notch (die 339.012 x
357.210 um). Placement met +4.5 ps and the tree +11.2 ps setup and +13.0 ps
hold, but the same three-round diagnostic route left 21,782 overflow against
9,825, vertical on M3 (11,807) and M5 (9,509) over the west and east
partitions of the middle row and the north-west column, and read -132.7 ps before repair. The stage's
own route needed more than 24 extra rounds. The variant was dropped, and the
floorplan script is unchanged. The nets that the router drives through the
partitions on M3 and M5, where those layers are blocked, while M7 over them is
used to only 9%, were not traced.

What failed or went unchecked
-----------------------------

* The top has no detailed-routed database, GDS or sign-off run on the frozen
  RTL. Every check that reads the top's layout stands in ``signoff/pending``.
* The congestion map was read from a three-round diagnostic route, not from
  the stage's own run, which converged to zero overflow and writes no map.
* The early sign-off run on the first run's tree passes the top's constraints
  (``exceptions`` 3 of 3, ``constrained`` 19 of 19, ``sdc`` 21 of 21).
