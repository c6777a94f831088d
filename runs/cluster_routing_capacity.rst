Top routing capacity over the partitions and the descriptor unit
================================================================

The top on the frozen RTL had needed 25 extra global-route rounds to clear its
overflow, and read -2,641.6 ps before repair (run record
``cluster_final_attempt``). This session found two causes, one in the global
router's model and one in the placement of the descriptor unit, and fixed
both before the top was routed.

M7 over the partitions
----------------------

A three-round global route of the third run's tree left 9,823 overflow, with
M7 at 10.3% of its capacity. Its congestion report gives the capacity of every
congested cell. Over the middle partition, 5,461 cells were congested in the
vertical direction, all with a capacity of zero, in every column from x = 197 um
to 215 um and over the partition's full height::

  violation type: Vertical congestion
        srcs: net:net8192
        comment: capacity:0 usage:1 overflow:1

The partition's abstract blocks M1 to M6, so M7 is the only vertical layer
there, and the M7 supply straps leave about 28 tracks in every 2.5 um. The
written guides had no M7 segment over that partition between y = 110 um and
140 um. The global router extends a block's obstructions onto the top layer of
its range when the layer below it is blocked, so with M2 to M7 as its range it
treated M7 over every partition as blocked. The bus (``net8192`` is
``bus_data[59]``, driven from the strip to the six south partitions) was then
routed straight through the partitions on M3 and M5, where the capacity is
zero.

The global router's range now ends at M8, whose capacity an adjustment of 1.0
removes, so no guide lies on M8 and M7 keeps its tracks. The detailed router
and the ECO's router keep M2 to M7. On the same tree and probe, M7's resource
rose from 574,441 to 1,043,531 and the overflow fell to 1,631. The project's
floorplan check reads the emptied layer and still counts M7 as the top layer.

Descriptor unit
---------------

With the whole overflow cleared (37 extra rounds), the same tree read
-1,730.9 ps before repair. The worst path ran inside the descriptor queue,
through a two-pin net of 64.2 fF::

  1   64.2 1135.9 1367.4 2685.6 v _31057_/Y (NOR2x1_ASAP7_75t_R)
  1    1.5   62.3  694.5 3380.1 v _31058_/Y (AO21x1_ASAP7_75t_R)
                            -1730.9   slack (VIOLATED)

Guides against each net's half perimeter showed nets of 20 to 30 um inside
the descriptor box routed over about 350 um. Across the column channel at the
box's north edge (y = 60 um) 832 nets crossed, against about 780 vertical
tracks. The box held the queue and output registers and the logic that fed only
them, but the queue's read multiplexers had stayed in the merge region, since
they feed the output registers, which were added by name after that search.
So every queue bit ran 130 um up the channel and its selected value ran back
down. The cells moved into the box had also been pushed to its nearest edge,
and stood packed along its north edge.

The descriptor unit is now taken as its registers (the ``desc_out`` registers
and the output registers named after ``desc_data`` and ``desc_valid``) with the
logic that lies both after and before them. That is 1,204 cells with 73 nets in
and 65 out, and it leaves out the merge's multiplexers of ``push_data``, which
read only merge registers. The box now reaches from the south edge to the row
channel (9.8 x 77.2 um), and the unit is spread over it by rank, so that its
cells keep the order that global placement gave them. A three-round global
route of the new placement left 743 overflow, none of it in the column
channel; what is left lies on four nets buffered straight across the middle
partition, which the router takes round it.

Descriptor pins
---------------

The descriptor ports alternated between M5 and M7 along their 12 um of the
south edge. The first detailed route stopped at once on two of the M7 pins::

  [ERROR DRT-0255] Maze Route cannot find path of net desc_data[62] in worker of routeBox ( 103740 0 ) ( 107730 3990 ).
  [ERROR DRT-0255] Maze Route cannot find path of net desc_data[18] in worker of routeBox ( 111720 0 ) ( 115710 3990 ).

Their M5 neighbours, 0.18 um away, had routed. The ports are now on M5 alone,
at the same pitch, and the next detailed route passed that point.

Merge region
------------

That detailed route did not converge. Its violations went from 32,025 after
the first pass to 25,042 and 25,291 after the next two, where the partition's
fell from 6,553 to 1,005 in one pass. A probe of the first two passes wrote the
markers. Shorts and end-of-line rules on M2 to M4 made most of them, and
22,000 lay in one 40 x 20 um area at the merge region's north edge (x = 120 to
160 um, y = 200 to 220 um), where the cells covered 65% of the area against 17%
to 48% around it. That edge is where the merge unit's cells that global
placement had put north of the box were pushed. The merge unit is now spread
over its box by rank like the descriptor unit.

That alone did not serve. Global placement had left other cells in the merge
box at its aim of 0.55, and with the merge unit spread over them the box's
north part was 65 to 78% covered. The next detailed route stalled at 10,136
violations after three passes. A second global placement with the units held
doubled the wire length (5.4e5 against 2.8e5 after 3,344 iterations) and
opened setup repair at -1,953.9 ps, so it was stopped and dropped. Global
placement now aims at 0.40, and the densest 10 um square of the box is 66%.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after repair at global route (ps)
     - Hold (ps)
     - Detailed-route violations after pass 1, 2, 3
   * - Third run on the frozen RTL
     - -294.8 (stopped in hold repair)
     - -237.0
     - not reached
   * - Descriptor unit, ports on M5
     - +8.5
     - +5.3
     - 32,025, 25,042, 25,291
   * - Merge unit spread, density 0.55
     - +2.0
     - +6.9
     - 20,444, 10,383, 10,136
   * - Density 0.40
     - +5.9
     - +11.3
     - 18,721, 8,727, 8,023 (3,914 after pass 4, 1,835 after pass 12)

What failed or went unchecked
-----------------------------

* The top's detailed route has not converged in any run, so there is no top
  GDS or sign-off run. The flow now caps detailed routing at 12 passes and
  carries the violations on for sign-off to judge.
* The last run ended its twelve passes at 1,835 violations, 1,828 of them
  again in the merge box's north part (x = 120 to 160 um, y = 200 to 220 um),
  mostly shorts on M3 (532) and end-of-line rules on M2 to M4. The merge region
  is still too dense there, so the next step is the placement of the merge
  unit, not the router.
* The stage then stopped when the timer read back the SPEF that the flow had
  just written (``STA-1670``, a syntax error at line 20,560 among the clock
  net names), and make removed its database. That was not looked into.
* The rank spread keeps the order of the unit's cells in x and in y apart, so
  a unit that global placement had drawn along a diagonal stays denser along
  it. This was seen in the 66% square, not measured further.

The picture ``runs/cluster_route.png`` is the last run's detailed-routed
database before fill (supplies hidden), drawn by ``save_image`` in a scratch
session. The bus crosses the middle and west partitions on M7 and fans out in
the row channel, and the merge region at the strip's south end is where the
1,835 violations lie.
