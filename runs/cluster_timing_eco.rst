Top: a second ECO round and threshold swaps
===========================================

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

Only two endpoints missed hold, but the 40 worst lay within 15 ps. The
figures of this stage's own report on its extraction equal those of
sign-off, so a second round of repair can start from them. It is a stage of its own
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

Threshold swaps
---------------

The last setup miss and the five slews were repaired without touching a
wire, in a stage of its own (``vt_eco.tcl``, database ``9_vt_eco``, run
``cluster_vt_eco``, commit 709c367). The kit's threshold flavours of a cell
share its footprint and pins, so a cell moved to a faster flavour keeps its
wires and the extraction still holds. ``repair_timing`` with its threshold
move alone stopped with a segmentation fault in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``), since
no global route is loaded in that session. The stage therefore makes the
swaps itself. The driver of each pin over the slew limit moves one flavour
faster, and so does every cell between the registers of each path under 5 ps
of setup slack. It stops with an error if any cell is new, gone, moved or of
another cell than before. On ``8_timing_eco`` it moved 24 cells, two
``INVx1`` for slew and 22 on the path from ``held_slot[3]``, and extracted
again in its report the top read::

  worst slack max 1.7
  worst slack min 13.6
  tns max 0.0

with no pin over the slew limit. The SLVT share went from 728 to 733 cells of
23,106 (3.2%).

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

It was the first run of the top in which every failure stood on a pending
row. The deck found nothing in its 238 windows, and static drop and power
were unchanged (0.63% on VDD, 0.70% on VSS, 161.1 mW).

After the threshold swaps, a second whole run with ``--record`` on
``9_vt_eco`` (run ``cluster_vt_eco_signoff``) left only the route shorts
open::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  OPEN  lvs          6 of 7 items passed
  OPEN  routing      4 of 6 items passed
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: routing, lvs

Setup is met by 1.7 ps at SS (``merge.rule_count[2]`` to
``desc_out.queued[0]``), hold by 11.5 ps at FF, and the worst slew is
318.6 ps. The project's checks on it (``make checks`` at 709c367) pass but for
flat timing, which reads -85.6 ps at SS on the scan path from ``core[4]`` to
the ``scan_out[9]`` port, where sign-off with the partition's views reads
+12.7 ps.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Routed (d5320d6)
     - First ECO round
     - Second ECO round
     - Threshold swaps
   * - Run
     - ``cluster_tracks_signoff``
     - ``cluster_tracks_eco_signoff``
     - ``cluster_timing_eco_signoff``
     - ``cluster_vt_eco_signoff``
   * - Setup at SS
     - -59.0 ps, 58 endpoints
     - -15.9 ps, 3 endpoints
     - -5.5 ps, 1 endpoint
     - +1.7 ps
   * - Hold
     - +4.4 ps
     - -24.5 ps, 2 endpoints
     - +11.5 ps
     - +11.5 ps
   * - Pins over the slew limit at SS
     - 1,232
     - 76
     - 5
     - 0
   * - Route violations
     - 2
     - 1
     - 4
     - 4
   * - LVS shorts
     - 1
     - 0
     - 2
     - 2
   * - Logic cells
     - 22,573
     - 23,009
     - 23,106
     - 23,106
   * - Verdict
     - FAIL, 23 passed
     - FAIL, 25 passed
     - OPEN, 25 passed
     - OPEN, 27 passed

Not done or not checked
-----------------------

* The shorts at ``core[0]``'s edge were not repaired. A route of the two
  nets alone would run the incremental router that settled at 300
  violations above. Every route of the rebuilt top left its markers on the
  line where the partition's obstructions end, 1.08 um inside its outline,
  so the band between them is the likely cause. That was not tested.
* Each ECO round draws every wire again, so its result moves by a few tens
  of picoseconds on single paths. The threshold swaps reach only misses of a
  few picoseconds, on paths whose cells have a faster approved flavour.
* The threshold swaps make data paths faster. Hold was read again in the
  stage's report and in sign-off, and no other check was made on them.
* The deck ran on 238 windows in the whole run and on a second draw of 238
  (``--seed 2``, run ``cluster_vt_eco_drc_seed2``), both without a marker.
  The draws may overlap, and the other windows were not drawn.
