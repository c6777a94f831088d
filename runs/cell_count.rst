Placed cell count by class at both levels
=========================================

At eight cores Cancale-PFC places 198,310 cells, 8 x 21,851 in the partitions
and 23,502 in the top, against the plan's estimate of about 174,000. We broke
each level's count down by class and by the flow step that added the cells,
and traced every hold buffer to the pins it feeds. The design stays as it is,
and the estimate is corrected below.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Commit
     - Run
   * - ``cpfc_partition``
     - ``build/partition/7_eco.def`` and ``7_eco.v`` (final ECO stage)
     - c6323ea
     - ``partition_flags_signoff``
   * - ``cpfc_cluster``
     - ``build/cluster/10_slew_eco.def`` and ``10_slew_eco.v`` (slew ECO
       stage, ECO rounds routed around their touched nets)
     - bb1c55e
     - ``cluster_eco_touched_signoff``

The partition's ``7_eco.odb`` has the SHA-256 sum that its run lists as an
input, and so do the partition's LEF and FF Liberty views that the top was
timed with. The top's count equals the ``placed_cells`` of its run. The
breakdown was first taken on the top of run ``cluster_slew_eco_signoff``
(commit c7a6c78, 23,438 cells with 1,701 hold buffers), before the ECO rounds
were changed. The rebuilt ECO repairs input hold to 14 ps in place of 7 ps and
added 72 hold buffers, and its repair_design left 8 fewer buffers. Both scripts
read the kit's LEFs from ``$FLOW_HOME`` and need nothing beyond the Python
standard library.

How cells are counted
---------------------

Sign-off's ``placed_cells`` leaves out fill, decap and taps, and the DEFs
show that it leaves out the SRAMs and partitions too, since they give exactly
its figures that way. The partition has 140,052
components, of which 117,298 are fill, 900 taps and 3 SRAMs, leaving 21,851.
The top has 650,588, of which 618,745 are fill, 8,333 taps and 8 partitions,
leaving 23,502. Neither level has decap cells, because the route and ECO
stages place plain fill only.

``flow/checks/cell_breakdown.py`` takes the physical classes from the LEF
class, registers from the master, buffers from the names that the tools give
them, and logic from Yosys names (``_123_``). The buffer names are
``holdN`` (``repair_timing -hold``), ``inputN`` and ``outputN``
(``buffer_ports``), ``placeN`` (the ``repair_design`` that timing-driven global
placement runs), ``wireN``, ``load_slewN`` and ``max_lengthN``
(``repair_design``), ``rebufferN`` (setup repair), ``clkbuf_*`` and
``delaybuf_*`` (``clock_tree_synthesis``), and the names that the flow's own
tree and ECO scripts write. A buffer whose output reaches a clock pin through
buffers, inverters and clock gates in the netlist counts as clock tree
whatever its name, which moves the top's six ``repair_clock_nets`` repeaters
into that class. The script fails when an instance matches no rule, when a
master is in no LEF, when the DEF and netlist disagree, or when the count
differs from sign-off's figure.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - Share
     - Top
     - Share
   * - Logic
     - 15,949
     - 73.0%
     - 15,533
     - 66.1%
   * - Registers (flops, latches, clock gates)
     - 1,725
     - 7.9%
     - 2,591
     - 11.0%
   * - Clock tree
     - 258
     - 1.2%
     - 410
     - 1.7%
   * - Hold buffers
     - 2,224
     - 10.2%
     - 1,773
     - 7.5%
   * - Repair buffers (timing, slew, ports)
     - 1,695
     - 7.8%
     - 3,195
     - 13.6%
   * - Placed cells
     - 21,851
     - 100%
     - 23,502
     - 100%
   * - Taps, not counted
     - 900
     -
     - 8,333
     -
   * - Fill and decap, not counted
     - 117,298
     -
     - 618,745
     -
   * - SRAMs and partitions, not counted
     - 3
     -
     - 8
     -

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Partition
     - Top
   * - Logic
     - Synthesis, gates
     - 14,124
     - 11,454
   * - Logic
     - Synthesis, inverters
     - 1,821
     - 2,052
   * - Logic
     - Synthesis, buffers
     - 2
     - 2,027
   * - Logic
     - Synthesis, tie cells
     - 2
     - 0
   * - Registers
     - Scan flops (swapped after the floorplan)
     - 1,709
     - 2,586
   * - Registers
     - Clock gates
     - 16
     - 5
   * - Clock tree
     - ``clock_tree_synthesis``, with its latency buffers
     - 255
     - 366
   * - Clock tree
     - The flow's SRAM and partition clock buffers, balance and slew buffers
     - 3
     - 38
   * - Clock tree
     - ``repair_clock_nets``
     - 0
     - 6
   * - Hold buffers
     - ``repair_timing -hold``, placement to the ECO
     - 2,224
     - 1,773
   * - Repair buffers
     - ``repair_design`` in timing-driven global placement
     - 1,512
     - 0
   * - Repair buffers
     - ``buffer_ports``
     - 176
     - 547
   * - Repair buffers
     - ``repair_design``
     - 6
     - 2,630
   * - Repair buffers
     - Setup repair and the slew ECO
     - 1
     - 18

::

  cell_breakdown PASS: 21,851 placed cells in 5 classes, equal to --placed-cells
  cell_breakdown PASS: 23,502 placed cells in 5 classes, equal to build/signoff/cluster/report.json

Causes of the large shares
--------------------------

Logic and registers come to 17,674 cells in the partition, 1,503 fewer than
its 19,177 synthesized cells. The partition's timing-driven global placement
takes synthesized buffers out and puts its own in. Of the 1,505 buffers that
synthesis wrote, 2 are left (the scan stitching removes the two ``scan_out``
tie buffers), and 1,512 ``placeN`` repair buffers are in, so the exchange adds
only 9 cells. The top's placement keeps none of those changes (it runs with
``-keep_resize_below_overflow 0``), so its 2,027 synthesized buffers stay and
18,124 of its 18,131 synthesized cells remain. The top's own logic is
therefore 18,131 cells against the plan's 14,000 before any cell of the flow
is added, as the core-count record already found for its first synthesis.

The top's 2,630 ``repair_design`` buffers are repeaters (``wireN``) and slew
buffers (``load_slewN``) on its long nets, which reach eight
partitions across an L about 340 um on a side. Its 547 port buffers sit on
the 256-bit header and the other ports. In the partition, repair beyond the
placement's exchange adds only 183 cells.

Hold buffers are the largest share that the flow adds in the partition,
10.2% of its cells, and the second largest at the top, after the repair
buffers. The partition's stage logs give 342 at placement, 1,674 after the
tree, 148 at global route and 60 in the ECO (``RSZ-0032``). The 342 placed at placement are kept, so the total
is 2,224 rather than the 1,882 that the tree, route and ECO stages add. Every
hold buffer at both levels is a ``BUFx2_ASAP7_75t_R``. The approved list
removes ``HB1xp67`` to ``HB4xp67`` as cells below unit drive, so hold repair
works with ``BUFx2``, the smallest buffer left on the list.

Hold buffers
------------

``flow/checks/hold_buffers.py`` follows each hold buffer's output through
further buffers to the pins it feeds, and again through logic to the register,
macro, block or port pins it reaches. It also follows the buffer back through
buffers to its driver, and reads the hold constraints of the SRAM and
partition Liberty views. Each SRAM input of ``fakeram_256x64`` and
``fakeregfile_64x64`` has a 50 ps hold constraint at every slew, rise and
fall. The views are typical only, so the same 50 ps holds at FF.

.. list-table:: Partition, 2,224 hold buffers
   :header-rows: 1

   * - Endpoint, through buffers
     - Buffers
     - Pins fed
     - Buffers a pin
     - Driver, back through buffers
   * - Scan flop SI
     - 941
     - 795
     - 1.2
     - 934 register, 7 input port
   * - Flop D
     - 631
     - 148
     - 4.3
     - 627 input port, 4 logic
   * - Logic gate input
     - 392
     - 257
     - 2.2
     - 364 register, 9 input port, 19 logic
   * - SRAM input pin
     - 206
     - 124
     - 1.9
     - 206 logic
   * - Several kinds
     - 54
     -
     -
     - 45 register, 6 input port, 3 logic

Through logic the partition's buffers reach scan SI pins alone (941, 42.3%),
flop D pins alone (656, 29.5%) and SRAM inputs alone (553, 24.9%), and 74
reach more than one kind. The buffers next to SRAM pins feed write pins only,
mostly the stack SRAM's. Counted on the pins they reach directly, 193 of 231
are on its write data, mask and address, 29 on the header SRAM's write data
and 9 on the program SRAM's. No hold buffer feeds a read address or an enable
directly, although these pins carry the same 50 ps of hold.

So the partition's hold buffers have three causes of similar size. The scan
chains, stitched in nearest-neighbour order, give short QN to SI paths that
need about one buffer on nearly half the 1,709 SI pins. The port registers
take 627 buffers on their 148 D pins, because the partition's constraints give
every input a minimum delay of 0 ps at the register nearest the mean clock
arrival. Of the 649 buffers that follow an input port, 270 follow
``bus_data``, 306 the job lanes and 60 the bus address, control and abort
inputs. The SRAM inputs take about a quarter. The plan's figure of
about five buffers on each of some 270 SRAM input pins (1,350) overstates that
share more than twice.

The hold cells that the list removes would have shortened the longer chains.
At FF, 10 ps of input slew and 1.44 fF of load, the kit's Liberty gives
14.7 ps for ``BUFx2`` and 45.8 ps for ``HB4xp67`` (3.1 times), so the port
registers' chains of 4.3 and the stack data's of 2.1 would need about a third
as many cells, and the single buffers on SI pins would not shrink. This is an
estimate from cell delays alone.

.. list-table:: Top, 1,773 hold buffers
   :header-rows: 1

   * - Endpoint, through buffers
     - Buffers
     - Pins fed
     - Buffers a pin
     - Driver, back through buffers
   * - Logic gate input
     - 937
     - 477
     - 2.6
     - 925 input port, 8 register, 4 logic
   * - Scan flop SI
     - 508
     - 448
     - 1.2
     - 506 register, 2 input port
   * - Flop D
     - 288
     - 288
     - 1.0
     - 288 logic
   * - Logic gate input and scan flop SI
     - 40
     -
     -
     - 40 register
   * - Partition input pin
     - 0
     - 0
     -
     -

The top has no SRAM, and none of its hold buffers feeds a partition input
pin, although the partition's FF view asks 58.5 to 80.3 ps of hold at those
pins. The paths into the partitions met hold without buffers. Through logic,
1,225 of the top's buffers (69.1%) reach flop D pins and 508 (28.7%) scan SI
pins. The D-pin share lies on the header input path. Of the 927 buffers that
follow an input port, 749 follow ``hdr_tdata``, 100 ``hdr_tuser`` and 73
``hdr_tkeep``. On the earlier database, 787 of the 864 then following an input
port led into slicer registers and 71 into merge registers. The other 288 sit
between logic gates and slicer register D pins, one a pin. The top's constraints give the header inputs 0 ps of minimum delay
as well.

The top's hold buffers therefore do not have the partition's SRAM cause. They
share its scan-chain cause, and their main share comes from the same 0 ps
minimum input delay that pads the partition's port registers, here on the
header ports.

Corrected estimate
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Placed
     - Difference
   * - ``cpfc_partition``
     - 20,000
     - 21,851
     - +1,851
   * - ``cpfc_cluster``, own cells
     - 14,000
     - 23,502
     - +9,502
   * - Eight cores
     - 174,000
     - 198,310
     - +24,310

The planned placed count at eight cores is corrected to about 198,000: about
21,900 a partition (17,700 logic and registers, 2,200 hold buffers, 1,700
repair buffers, 260 clock-tree cells) and about 23,500 at the top (18,100
logic and registers, 3,200 repair buffers, 1,800 hold buffers, 410 clock-tree
cells). Of the 24,310 over the old estimate, 14,808 are in the partitions,
where hold buffers account for more than the whole excess, and 9,502 at the
top, where the synthesized logic alone is 4,131 over.

Commands
--------

::

  python3 flow/checks/cell_breakdown.py --def build/partition/7_eco.def \
    --verilog build/partition/7_eco.v --placed-cells 21851
  python3 flow/checks/cell_breakdown.py --def build/cluster/10_slew_eco.def \
    --verilog build/cluster/10_slew_eco.v --lef build/partition/cpfc_partition.lef \
    --report build/signoff/cluster/report.json
  python3 flow/checks/hold_buffers.py --verilog build/partition/7_eco.v \
    --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
    --cell-liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
  python3 flow/checks/hold_buffers.py --verilog build/cluster/10_slew_eco.v \
    --lef build/partition/cpfc_partition.lef --liberty build/partition/cpfc_partition_FF.lib

Each takes under 10 s on one CPU. ``--report`` reads ``placed_cells`` from a
sign-off run's ``report.json``, in place of ``--placed-cells``.

Failures on bad inputs
----------------------

Each script was run once on inputs made wrong on purpose, in copies outside
the build folders, and failed with exit status 1::

  cell_breakdown FAILED: _19076_: master AO21x7_ASAP7_75t_R is in no LEF
  FAIL  placed count 21,851 differs from 21,850 (--placed-cells)
  FAIL  no class for spare_0 (INVx2_ASAP7_75t_R)
  cell_breakdown FAILED: the netlist is not the DEF's: 2 instances in one only, 0 with another master
  hold_buffers FAILED: .../assign.v:57: unparsed text '= 1'b0; ...
  hold_buffers FAILED: fakeregfile_64x64 has no Liberty among --liberty, so its hold figures are unknown

The first is the partition DEF with one ``AO21x1`` changed to a master that
does not exist, the second the true DEF against a placed count of 21,850, the
third and fourth a DEF with one instance renamed (alone, then with the true
netlist), the fifth the netlist with an ``assign`` statement added, and the
last a run without the register file's Liberty.

What was not checked
--------------------

* The top's hold buffers were split by stage from its logs only in total:
  1,642 after the tree, 2 and 129 in the two ECO rounds (``RSZ-0032``).
* We did not time the paths in STA. Why the partition's port registers need
  4.3 buffers a pin, and why the top's paths into the partition pins need
  none, rest on the constraints as read, not on reported slacks.
* The saving with ``HB4xp67`` is an estimate from Liberty delays at one slew
  and load, with no run made on a list that keeps the hold cells.
* The name rules for ``fanout``, ``max_cap``, ``split``, ``clone`` and
  ``clkload`` cells, and the classes for plain flops and latches, match
  nothing in either database and are untested.
