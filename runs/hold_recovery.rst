Hold and buffer recovery, the four changes
==========================================

Release 1.0 places 198,331 cells, of which 19,565 are hold buffers and 2,027
are buffers that synthesis wrote into the top. The four changes of the
specification's plan for release 1.1 were made in order and each was judged
at placement, the clock tree or global route before a whole run. The figures
before each change come from the build of 8eb344d in run ``base_8eb344d``
(``runs/release_1_1_baseline.rst``). Every experiment below ran the committed
stage script, or a copy of it with the one setting named, with 4 threads from
the same input database.

Top synthesized buffers
-----------------------

Synthesis buffers the top's long nets by its own wire estimate, and placement
kept those 2,028 buffers beside the 2,603 repeaters that repair then put on
the same nets. Since 542c30d, ``flow/cluster/place.tcl`` names every buffer of
the synthesized netlist and removes them with ``remove_buffers`` before global
placement. The trial top was built through global route on the partition
views of the 8eb344d build (run ``top_trial_542c30d``).

.. list-table:: Top on the 1.0 partition views
   :header-rows: 1

   * - Stage
     - Figure
     - 8eb344d
     - 542c30d
   * - Placement
     - Buffers (synthesized and repair)
     - 2,028 + 2,603
     - 0 + 3,302
   * - Placement
     - Cells, taps excluded
     - 20,736
     - 19,408
   * - Placement
     - Setup at SS, hold at FF (ps)
     - +10.4, +15.4
     - +8.0, +13.3
   * - Clock tree
     - Hold buffers inserted
     - 1,642
     - 1,463
   * - Clock tree
     - Setup, hold after repair (ps)
     - +19.6, +7.0
     - -3.3, -43.6
   * - Global route
     - Hold buffers inserted
     - 0
     - 15
   * - Global route
     - Setup, hold after repair (ps)
     - +3.3, +3.7
     - -51.0, +3.1

Placement lost 1,328 cells and kept its slack within 2.5 ps. The hold repair
at the tree stage is where the top's hold buffers come from. It placed 1,463
buffers (counted in the database; its own message, RSZ-0032, reported 32) and
stopped with ``RSZ-0064`` (unable to repair within the margin) at -43.6 ps,
because the setup repair before it had left -3.3 ps. Global route, which reads
the constraints again once the wires are estimated, found 12 endpoints short
of hold and repaired them with 15 buffers. Hold buffers are counted here in
the databases by their ``hold`` names, because at the top the repair's message
counted fewer buffers than it placed. Its worst setup
path is ``core[7].partition/scan_out[1]`` to the port ``scan_out[15]``, where
a 165 ps repeater stage drives the channel wire to the west edge. The same
path family was the top's worst at sign-off in 1.0 (+4.6 ps).

Partition changes
-----------------

The partition's three changes were tried one at a time at the tree stage on
the 8eb344d placement, then together from global placement. Hold buffers are
counted by the stage that inserted them, and slacks are the flow's own at the
end of the stage (setup at SS, hold at FF, estimated wires).

SRAM clock ahead of the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 each SRAM's clock buffer hung on the net that drives its nearest leaf
buffer. The tree's three levels and the buffer's 25 fF of SRAM pins put the
SRAM clock 19 to 25 ps behind the mean register at SS and 14 to 20 ps behind
at FF, so the SRAM inputs needed their 55 ps of derated hold and the lateness
on top. The buffer now hangs a set number of tree stages above that net, and
``report_sram_clock_offset`` in ``flow/partition/clock_tree.tcl`` gives the
offset of every SRAM clock pin from the mean register arrival at each corner.

.. list-table:: Tree stage on the 8eb344d placement, chains as in 1.0
   :header-rows: 1

   * - Stages above the leaf's input net
     - Offset at SS (ps)
     - Offset at FF (ps)
     - Hold buffers at the tree
     - Setup after repair (ps)
   * - 0 (1.0)
     - -25.1 to -18.9
     - -20.4 to -14.1
     - 1,674
     - +41.8
   * - 1
     - -2.3 to +12.8
     - -6.2 to +3.3
     - 1,654
     - +43.3
   * - 2
     - +23.5 to +39.2
     - +8.8 to +18.8
     - 1,474
     - +49.6
   * - 3, with hold repair only after the tree
     - +38.2 to +54.0
     - +16.0 to +25.9
     - 1,005
     - +42.7

The offset grows by a tree stage at a time and is about twice as large at SS
as at FF, as the plan's review expected. Three stages were chosen. The SRAM
inputs gain the FF figure, and the E half of the jump loop, which had 89.2 ps
at the 1.0 sign-off, pays at most 54 ps at SS. At the tree stage its worst
endpoint, the program SRAM's ``ce_in``, had +52.7 ps. The D half, from the
program SRAM's output, left the list of the ten worst setup endpoints.

The placement stage had also repaired hold against the ideal clock, to
estimate the cell count. Its 342 buffers all sat on SRAM write inputs, which
the tree now clocks ahead, and no later stage removes a buffer. That repair
was taken out, and hold is repaired from the tree stage on.

Scan chains along the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/partition/scan_restitch.tcl`` runs in the tree stage before repair. It
groups the 1,709 scan flops by the clock net at their CLK pins (199 leaves),
splits the leaves west and east into two chains of 855 and 854 flops, and
chains each from leaf to leaf in falling order of clock arrival at FF, the
nearest of the leaves within 2 ps of the latest coming next. Inside a leaf the
order is nearest-neighbour. It counts the SI pins with negative hold slack at
FF, with the 8 ps uncertainty and the 5% early derate of the constraints,
before and after.

.. list-table:: Tree stage on the 8eb344d placement
   :header-rows: 1

   * - Chains
     - SI pins below zero before repair
     - Worst SI hold (ps)
     - Hold buffers at the tree
   * - Nearest-neighbour after global placement (1.0)
     - 223 of 1,709
     - -24.7
     - 1,674
   * - Re-stitched along the tree
     - 18 of 1,709
     - -18.6
     - 953

The scan shift check of ``make checks`` passed on both re-stitched chains of a
routed partition (513 bits compared).

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

The budgets were measured on the trial top above and are derived in the
specification's section "Port budgets": bus 19 ps, abort and control 24 ps,
job lanes 32 ps, reset 42 ps and scan data 43 ps against the mean port
register. With them, the SI pins below zero after re-stitching fell from 15
to 14 and their worst from -50.2 ps (a chain's first flop after
``scan_in``) to -7.2 ps, and the tree stage inserted 646 hold buffers in
place of 1,020.

Partition with all three changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition was built from global placement to its views at cae5dec (run
``main_cae5dec``), with its clock port now driven in the flow as at sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - 8eb344d
     - cae5dec
   * - Placement
     - Hold buffers, setup, hold
     - 342, +61.6 ps, +10.0 ps
     - 0, +61.6 ps, -10.3 ps
   * - Clock tree
     - Hold buffers, setup, hold
     - 1,674, +41.8 ps, +9.3 ps
     - 646, +46.3 ps, +4.7 ps
   * - Global route
     - Hold buffers, setup, hold
     - 148, -7.6 ps, +0.3 ps
     - 33, +15.3 ps, +1.4 ps
   * - ECO
     - Hold buffers, setup, hold
     - 60, +12.6 ps, +7.8 ps
     - 20, +18.0 ps, +6.9 ps
   * - Final
     - Hold buffers
     - 2,224
     - 699
   * - Final
     - Placed cells
     - 21,851
     - 20,326

.. list-table:: Partition hold buffers by the pins they feed, through buffers
   :header-rows: 1

   * - Endpoint
     - 8eb344d
     - cae5dec
   * - Scan flop SI
     - 941
     - 94
   * - Flop D (after an input port)
     - 631
     - 361
   * - Logic gate input
     - 392
     - 173
   * - SRAM input pin
     - 206
     - 64
   * - Several kinds
     - 54
     - 7

The port registers still take 2.5 buffers a D pin, because each group's
budget is set by its earliest pin, on ``core[0]`` or ``core[1]`` beside the
strip, while the median pin of each group arrives 50 to 100 ps later at FF.

Integration build
-----------------

The top was built from synthesis on the views of the partition above, to GDS
and through both sign-off runs and ``make checks`` (run ``main_cae5dec``,
01:54 to 04:40, the top's stages on 7 and then 14 CPUs). Its layout is in
``runs/cluster_integration_1_1.png``: ``core[7]`` and ``core[4]`` sit at the
east end of the south rows, and their scan outputs cross the row channel to
the west edge. The top's hold
buffers are counted in its databases by their ``hold`` names.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 flow (8eb344d)
     - ``main_cae5dec``
   * - Top hold buffers: tree, global route, final
     - 1,642, 1,642, 1,794
     - 1,594, 1,598, 1,743
   * - Top hold buffers reaching a partition input pin
     -
     - 1 alone and 5 with other pins
   * - Top placed cells
     - 23,523
     - 22,399 (4,112 repair buffers, 0 synthesized buffers)
   * - Hold buffers, 8 partitions and top
     - 19,586
     - 7,335
   * - Placed cells, 8 partitions and top
     - 198,331
     - 185,007
   * - Partition sign-off setup at SS, hold at FF
     - +3.5 ps, +4.4 ps
     - +18.0 ps, +4.6 ps
   * - Top sign-off setup at SS, hold at FF
     - +4.6 ps, +13.7 ps
     - -8.5 ps, +3.0 ps
   * - Flat timing setup at SS, hold at FF
     - +0.5 ps, +6.6 ps
     - -12.8 ps, +3.0 ps
   * - ``power_mw``, partition and top
     - 19.48, 161.22
     - 19.435, 160.996
   * - SLVT share, partition and top
     - 0.9%, 3.8%
     - 0.9% (193 of 20,326), 7.1% (1,595 of 22,399)
   * - Static IR drop, top
     - 0.70%
     - 0.70%

The partition's sign-off passed every check but ``record``, which compares
the figures with those last recorded and failed on the cell area (2,438.4
against 2,549.3 um2). The top's failed four:

* ``slack``: -8.5 ps at SS on the outputs ``scan_out[14]`` and ``scan_out[8]``,
  from ``core[7]`` and ``core[4]``. These channel wires to the west edge were
  the top's worst paths in 1.0 too (+4.6 ps). Without the synthesized buffers
  the long-wire repair drives them with ``BUFx16f`` repeaters, one stage of
  which takes 167 ps at SS, and no ECO round repaired them.
* ``clocks``: one register clock pin, ``axil_regs.write_address[9]``, at
  60.04 ps of slew at TT against 60. Its leaf ``clknet_3_0_0_clk_axil`` also
  drives two of the first ECO round's clock-pin buffers, placed beside
  ``axil_arready`` and ``axil_awready`` 97 and 115 um away by the west edge
  (``runs/cluster_eco_first_round.rst``). That wire gives the leaf 31.8 fF
  and its 12 registers 68.9 to 70.8 ps at SS.
* ``routing``: one M2 spacing marker left by the ECO rounds' route, at
  (4.0, 183.2) um beside the west edge.
* ``levels``: the partition's run did not pass, because of ``record``.

Hold at the top fell to +3.0 ps at FF, on a scan hop into
``scheduler.record[2].write_index[0]``. The second ECO round repaired 155
endpoints to 15 ps on estimated wires, and the extraction of its routed
wires read +3.1 ps. The threshold stage then swapped 189 cells to a faster
flavour for setup, 38 of them hold buffers, and left the worst hold at
+3.1 ps in the flow's timing. The SLVT share at the top rose from 3.8% to
7.1% with the fewer cells and the repair repeaters, within the 28% cap.

Of the own checks, the four-state run, the approved list and the floorplan
targets passed. Flat timing failed at func SS on the same two output ports
(-12.8 ps). The scan shift check first failed at the top: its trace followed
at most 8 buffers between two stages, and the top's hold repair had put nine
between ``scan_in[17]`` and its chain. With the limit at 32
(``flow/checks/scan_shift.tcl``), the shift passed on all 18 chains (16,254
flops, 33,084 bits compared).

Since this build, the partition's ECO reads its constraints again after the
parasitics and its margins are 5 ps for setup and 6 ps for hold (be36754, run
``partition_eco_after_spef``: +17.4 ps and +6.7 ps in the flow's extracted
timing, which now equals sign-off's). The release build will carry it. The
four top failures above are open for release 1.1.
