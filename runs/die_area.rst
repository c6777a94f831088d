Die area of each level
======================

The outlines below are the ones that the floorplan scripts give for a
partition at its 52% utilization target and for 12 um channels between the
partitions at the top, on the frozen RTL (the partition's of commit 84e6f32 and
the top's of commit 37f482c). They are read from the floorplan logs of the two
levels' final runs, so that the outline can join the specification's limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Size (um)
     - Area (um2)
   * - ``cpfc_partition``
     - Rectangle, core inset 1.08 um
     - 102.330 x 75.330 (core 100.170 x 73.170)
     - 7,709
   * - ``cpfc_cluster``
     - L of six vertices, the MAC quarter cut from the north-east corner
     - Bounding box 339.012 x 345.330, notch corner at (169.506, 172.800)
     - 87,826 (bounding box 117,071 less the quarter's 29,245)

The partition's core is sized from its synthesized cell and SRAM area at the
52% target. The top's width is three partition columns, two 12 um channels and
a 4 um margin on each side, and its height four partition rows, three channels
and the two margins:

::

  Partition 102.330 x 75.330 um, area 7709 um2
  Width  3 x 102.330 + 2 x 12.0 + 2 x 4.0 = 339.012 um
  Height 4 x 75.330 + 3 x 12.0 + 2 x 4.0 = 345.330 um
  Notch corner (169.506, 172.800), MAC quarter 169.506 x 172.530 um

The width is 0.002 um over the sum because it is snapped to the placement
site. Before the stack written flags the partition was 101.250 x 74.520 um and
the top 335.772 x 342.090 um.
