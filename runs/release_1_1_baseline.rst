Baseline of release 1.1
=======================

Release 1.1 is judged against the flow of commit 8eb344d, whose build was
signed off at both levels in the runs that the README names. We built that
flow again from an empty ``build/`` in a clean clone checked out at e4f52a4,
which differs from 8eb344d only in records and the README (run
``base_8eb344d``). The partition came out equal to the earlier build: 21,851
placed cells, 2,224 hold buffers, +12.6 ps setup and +7.8 ps hold in the
ECO stage's own timing, as in run ``main_8eb344d``. The top was routed with 0
violations and had 1,642 hold buffers there. Its first ECO round was then
stopped, to give its cores to the builds of the changes, so the top's final
database of this rebuild was not made. The top's final figures below come from
the sign-off run of the same flow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Source
   * - Placed cells
     - 21,851
     - 23,523
     - ``base_8eb344d`` (partition), ``cluster_global_route_budgets_signoff``
   * - Hold buffers
     - 2,224
     - 1,794 (1,642 routed, 152 in the second ECO round)
     - ``base_8eb344d``, ``main_8eb344d``
   * - Sign-off setup at SS, hold at FF
     - +3.5 ps, +4.4 ps
     - +4.6 ps, +13.7 ps
     - ``partition_lock_record``, ``cluster_global_route_budgets_signoff``
   * - Flat timing, setup at SS and hold at FF
     - +0.5 ps, +6.6 ps
     -
     - ``main_8eb344d``
   * - ``power_mw``
     - 19.48
     - 161.22
     - the two sign-off runs
   * - SLVT share
     - 0.9%
     - 3.8%
     - ``make checks`` in ``main_8eb344d``
   * - Static IR drop
     - 0.76%
     - 0.70%
     - the two sign-off runs
   * - Utilization
     - 51% (3,746 um2 of cells and macros)
     -
     - ECO stage report, ``base_8eb344d``

Over the eight partitions and the top, 8 x 2,224 + 1,794 = 19,586 hold
buffers are placed, and 8 x 21,851 + 23,523 = 198,331 cells.

Partition cells by class
------------------------

From ``flow/checks/cell_breakdown.py`` on the ECO stage's DEF and netlist.

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Cells
   * - Logic
     - Synthesis
     - 15,949
   * - Registers
     - Synthesis, swapped to scan flops after the floorplan, and 16 clock gates
     - 1,725
   * - Clock tree
     - ``clock_tree_synthesis``, its 12 latency buffers and the 3 SRAM clock buffers
     - 258
   * - Hold buffers
     - ``repair_timing -hold`` at every stage from placement to the ECO
     - 2,224
   * - Repair buffers
     - ``repair_design`` in timing-driven global placement (1,512), port buffers (176) and later repair (7)
     - 1,695

Hold buffers by cause
---------------------

From ``flow/checks/hold_buffers.py``, counted by the pins each buffer feeds
through further buffers, and by the driver it follows back through buffers.

.. list-table:: Partition, 2,224 hold buffers
   :header-rows: 1

   * - Endpoint
     - Buffers
     - Pins
     - After a register
     - After an input port
     - After logic
   * - Scan flop SI
     - 941
     - 795
     - 934
     - 7
     - 0
   * - Flop D
     - 631
     - 148
     - 0
     - 627
     - 4
   * - Logic gate input
     - 392
     - 257
     - 364
     - 9
     - 19
   * - SRAM input pin
     - 206
     - 124
     - 0
     - 0
     - 206
   * - Several kinds
     - 54
     -
     - 45
     - 6
     - 3

By stage, 342 came from the placement's hold estimate (all on SRAM write
inputs), 1,674 from the tree stage, 148 from global route and 60 from the ECO.

.. list-table:: Top, 1,642 hold buffers in the routed database
   :header-rows: 1

   * - Endpoint
     - Buffers
     - Pins
     - After an input port
     - After a register
     - After logic
   * - Logic gate input
     - 872
     - 465
     - 860
     - 8
     - 4
   * - Scan flop SI
     - 443
     - 385
     - 2
     - 441
     - 0
   * - Flop D
     - 288
     - 288
     - 0
     - 0
     - 288
   * - Several kinds
     - 39
     -
     - 0
     - 39
     - 0

All 1,642 came from the tree stage. The 860 after an input port follow the
header inputs, whose minimum input delay is 0 ps in the limits. The top's
breakdown on a final database is in ``runs/cell_count.rst`` for commit
bb1c55e (1,773 hold buffers, 2,027 synthesized buffers kept through
placement), which is the plan's table.

Commands
--------

::

  make signoff          # in the clean clone, stopped in the top's first ECO round
  python3 flow/checks/cell_breakdown.py --def build/partition/7_eco.def \
    --verilog build/partition/7_eco.v --placed-cells 21851
  python3 flow/checks/hold_buffers.py --verilog build/partition/7_eco.v \
    --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
    --cell-liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
  python3 flow/checks/hold_buffers.py --verilog build/cluster/6_final.v \
    --lef build/partition/cpfc_partition.lef --liberty build/partition/cpfc_partition_FF.lib
