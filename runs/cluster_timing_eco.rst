Top: a second ECO round on the first one's extraction
====================================================

The top's ECO stage repairs the routed top on its extracted wires and then
draws every signal wire again from the guides (run ``cluster_tracks_eco2``).
Its repair had estimated +5.8 ps of setup and no hold miss, but the new wires
moved a few paths. Extracted, the database missed setup by 15.9 ps on three
endpoints and hold by 24.5 ps on one scan hop::

  Startpoint: rule_loader.even_pc[70]$_SDFFE_PN0P_
  Endpoint: job_a_pc[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
               206.0  206.0   clock network delay (propagated)
     3.0   22.7   33.7  239.7 v rule_loader.even_pc[70]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     0.8    6.0   17.1  256.7 v hold10964/Y (BUFx2_ASAP7_75t_R)
               280.3  280.3   clock network delay (propagated)
                      -24.5   slack (VIOLATED)

Only two endpoints missed hold, but the 40 worst lay within 15 ps. The figures of this
stage's own report on its extraction equal those of sign-off, so a second
round of repair can start from them. It is a stage of its own
(``timing_eco.tcl``, database ``8_timing_eco``), read from ``7_eco.odb`` and
``7_eco.spef``.

Routing only the changed nets
-----------------------------

The first try kept the wires of every net that repair left alone and routed
only the nets whose pins had changed (run ``cluster_timing_eco_incremental``).
Repair buffered 22 slew nets with 35 buffers, swapped the threshold of five
cells and sized four, and added 11 hold buffers, 58 cells in all and 113 nets.
The router then stopped in its first pass at a pin that no change had
touched::

  [ERROR DRT-1231] Pin slicer.beat_data\[187\]$_DFFE_PP_/SE does not have access point

The nearest changed cell was about 8 um away, and the pin's net ``net9961``
still had its wire. In the router's source a worker takes a routed net's pin
where an existing wire ends on the pin's shape inside the worker, and stops
when none of the access points of the new pin-access pass lie inside it. The
scan-enable pin of ``SDFHx1`` is about 1 um long, so it often crosses a
worker's edge. The stage then took the wires of that cell's nets off and
started the route again in the same session. That route got past the pin but
settled at 300 violations from its eighth pass to its last::

  1219 448 421 309 301 301 301 301 300 300 300 300 300 300 300 300 300 300 300 300 300

Most were shorts and spacing markers between wires that were already there,
for example an M3 short between ``merge.res_action[2]`` and
``merge.res_mark[29]`` at x = 105.8 um beside ``core[0]``, four times along
the wire. Extracted, that database met hold by 10.1 ps, missed setup by
4.1 ps on ``desc_out.queued[1]`` and had no pin over the slew limit, but it
was discarded for its routing.

Drawing every wire again
------------------------

The stage therefore draws every signal wire again from the guides, as the
first round does, and repairs with margins that cover the moves seen there:
15 ps of setup and 15 ps of hold, with 5 ps of setup kept by the hold repair.
On the extraction of ``7_eco`` (run ``cluster_timing_eco``, commit e7ba878) repair buffered the same 22 slew nets with 35 buffers, swapped the
threshold of 11 cells and sized 4 to an estimate of +15.1 ps, and put 62 hold
buffers on the 53 endpoints under the hold margin. In all 115 cells changed
and 229 nets were touched. The detailed route took 43 minutes on 14 threads,
peaking at 25.4 GB::

  12310 3177 2357 126 13 13 8 8 4 4 4 4 4 4 4 4 4 4 4 4 4

The four markers left are shorts on M6 at core[0]'s east edge, where
``merge.res_cause[0]`` and ``[1]`` end 0.33 um inside the partition's M6
obstruction (it stops 1.08 um short of the partition's outline, at
x = 105.282 um) and so cross the ends of its VDD and VSS stripes. The earlier
routes had their markers at the same line: an M2 spacing marker at
x = 105.29 um on the routed top and an M4 spacing marker at x = 105.3 um after
the first ECO round. The top routes through the 1.08 um band between the
partition's obstructions and its outline, and at the band's inner edge the
router does not resolve the partition's shapes.

Extracted in the stage's report, the database misses setup by 5.5 ps on one
endpoint, meets hold by 13.6 ps and has 5 pins over the slew limit, the worst
at 326.9 ps::

  Startpoint: held_slot[3]$_DFFE_PP_
  Endpoint: desc_out.queued[1]$_SDFF_PN0_
                      479.4  479.4   clock network delay (propagated)
     3   13.8  220.3  115.8  688.0 ^ _29591_/Y (INVx1_ASAP7_75t_R)
                      408.2 1649.4   clock network delay (propagated)
                               -5.5   slack (VIOLATED)

The path's capture clock arrives 71 ps before its launch clock, and an
``INVx1`` of the regular threshold drives three loads with a 220 ps slew.

Sign-off
--------

A whole sign-off run with ``--record`` on ``8_timing_eco`` (run
``cluster_timing_eco_signoff``) agreed with the stage's report on setup and
found hold met by 11.5 ps::

  OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.005519 ns (at least 0), held_slot[3]$_DFFE_PP_/QN to desc_out.queued[1]$_SDFF_PN0_/D; 1 of 6361 endpoints miss
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst _20063_/B1 0.3269 ns (at most 0.32)
  OPEN  lvs          6 of 7 items passed
        fail shorts: 2 shorts: VDD to merge.res_cause[0], VSS to merge.res_cause[1]
  OPEN  routing      4 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN cluster (not signed off): 25 passed; open: routing, lvs, slack, electrical

It is the first run of the top in which every failure stands on a pending
row. The deck found nothing in its 238 windows, and static drop and power
are unchanged (0.63% on VDD, 0.70% on VSS, 161.1 mW).

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Routed (d5320d6)
     - First ECO round
     - Second ECO round
   * - Run
     - ``cluster_tracks_signoff``
     - ``cluster_tracks_eco_signoff``
     - ``cluster_timing_eco_signoff``
   * - Setup at SS
     - -59.0 ps, 58 endpoints
     - -15.9 ps, 3 endpoints
     - -5.5 ps, 1 endpoint
   * - Hold
     - +4.4 ps
     - -24.5 ps, 2 endpoints
     - +11.5 ps
   * - Pins over the slew limit at SS
     - 1,232
     - 76
     - 5
   * - Route violations
     - 2
     - 1
     - 4
   * - LVS shorts
     - 1
     - 0
     - 2
   * - Logic cells
     - 22,573
     - 23,009
     - 23,106
   * - Verdict
     - FAIL, 23 passed
     - FAIL, 25 passed
     - OPEN, 25 passed

Not done or not checked
-----------------------

* The shorts at ``core[0]``'s edge were not repaired. A route of the two
  nets alone would run the incremental router that settled at 300
  violations above. The cause lies in the floorplan: the top may route in the
  band between the partition's obstructions and its outline.
* Each ECO round draws every wire again, so its result moves by a few tens
  of picoseconds on single paths, and a third round could move others. No
  third round was run.
* The deck ran on 238 windows; other draws were not run.
