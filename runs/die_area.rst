Die area of each level
======================

The outlines below are the ones that the floorplan scripts give for a
partition at its 52% utilization target and for 12 um channels between the
partitions at the top. They are read from the floorplan logs of the top's run
on commit 034df5f (``build/cluster/logs/2_1_floorplan.log``) and of the routed
partition (``build/partition/logs/2_1_floorplan.log``), so that the outline
can join the specification's limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Size (um)
     - Area (um2)
   * - ``cpfc_partition``
     - Rectangle, core inset 1.08 um
     - 101.250 x 74.520 (core 99.090 x 72.360)
     - 7,545
   * - ``cpfc_cluster``
     - L of six vertices, the MAC quarter cut from the north-east corner
     - Bounding box 335.772 x 342.090, notch corner at (167.886, 171.180)
     - 86,171 (bounding box 114,864 less the quarter's 28,693)

The partition's utilization is 51.2% on the routed database of run
``partition_signoff_record`` (cells, taps and SRAMs over the core). The top's
width is three partition columns, two 12 um channels and a 4 um margin on each
side, and its height four partition rows, three channels and the two margins:

::

  Width  3 x 101.250 + 2 x 12.0 + 2 x 4.0 = 335.772 um
  Height 4 x 74.520 + 3 x 12.0 + 2 x 4.0 = 342.090 um
  Notch corner (167.886, 171.180), MAC quarter 167.886 x 170.910 um

The width is 0.002 um over the sum because it is snapped to the placement
site. The widest channel measured by the floorplan check on the placed top is
12.00 um.
