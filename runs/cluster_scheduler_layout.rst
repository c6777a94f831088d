Top layout with the scheduler's age order
=========================================

The scheduler's age order (commit 112d942) changes the top's RTL, so the top
was laid out again in one new run of its flow. The partition's RTL and flow
did not change. The build folder was empty at the start, so the partition was
built again from its committed files as well. This record gives how the
build went, what the top's last stage mended, and what sign-off read.

The build
---------

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Stages made
     - Time
   * - 00871ba
     - ``make partition``
     - The partition from synthesis to GDS and its three timing views
     - 19:21 to 20:06
   * - 68622e8
     - ``make`` of the top's GDS
     - The top from synthesis through ``9_vt_eco``, stopped as its last
       stage began, while a rule for repeater chains was judged (below)
     - 20:07 to 21:52
   * - a7fa234
     - the same
     - The last stage ``10_slew_eco``, the GDS and extraction (attempt 1)
     - 21:55 to 22:17
   * - bd0558e
     - the same
     - The last stage again with a faster slew buffer, the GDS and
       extraction (attempt 2)
     - 22:28 to 22:55

The partition's stages read nothing that changed after 00871ba. The top's
flow at 68622e8 and a7fa234 is that of 8b35c18, and ``make`` redid only the
last stage at bd0558e.

The partition
-------------

``signoff run`` of the partition at commit ef6c216 (run
``partition_signoff_ef6c216``) gave SIGNOFF PASS with 29 checks passed, the
lock among them: setup +17.4 ps at SS, hold +6.7 ps at FF, 20,326 placed
cells, IR drop 0.76%. Its ``power_mw`` fell from 19.438 to 19.229 mW. The
activity comes from the cluster bench with the partition under test at
``core[0]``, and the new core choice hands that core a different share of the
workload's jobs. ``record`` passed within its bounds.

The top through its threshold stage
-----------------------------------

The flow's own timing of the top at each stage, at SS for setup and FF for
hold, read from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Setup TNS
   * - ``3_place``
     - +10.2 ps
     - +15.3 ps
     - 0
   * - ``5_1_global_route``
     - -61.5 ps
     - +9.2 ps
     - -116.9 ps
   * - ``6_final`` (detailed route)
     - -80.4 ps
     - -15.3 ps
     - -4,311.0 ps
   * - ``7_eco``
     - -62.0 ps
     - -20.4 ps
     - -290.7 ps
   * - ``8_timing_eco``
     - -62.2 ps
     - -31.1 ps
     - -62.2 ps
   * - ``9_vt_eco``
     - -62.2 ps
     - -31.1 ps
     - -62.2 ps

After detailed route the worst paths ran from ``hdr_tvalid`` into the
slicer's beat registers. Each beat enable reached its 517 loads through a
chain of BUFx16f repeaters twelve deep, which load splitting for slew had
laid along the column of beat registers, and the chain alone took about
530 ps. The first ECO round's repair took the beat paths to -26 ps and the
second round cleared them. After the second round the one setup miss left was
``scan_out[14]`` from ``core[7]``, whose channel wire of about 130 um took
177.7 ps with the BUFx16f that drives it. The second round again lost hold,
from -20.4 to -31.1 ps, on its routed wires.

We tried taking such chains apart on the routed database outside the flow:
each chain four or more deep from a driver on a setup miss was rebuilt as one
BUFx16f driving the chain's buffers that have loads of their own, and its
pure repeaters were removed. On ``6_final`` the flow's timing went from
-80.4 ps and -4,311.0 ps of TNS to -76.0 ps and -657.7 ps, with the new
nets' wires not yet extracted, and the stage's route started cleanly. The
ECO rounds had repaired the beat paths by ``9_vt_eco``, so the chains were no
longer on a setup miss there and the rule would have done nothing. It was
not added to the flow, and the trial script was not kept.

The last stage
--------------

In attempt 1 the last stage repaired hold from -31.1 to +12.3 ps with 105 hold
buffers before its route, and found two nets over the slew limit. One was a
constant ``res_cause`` output of a partition, as in earlier builds. The other
was the channel wire of ``scan_out[14]``, driven by a top repeater, which the
stage buffered only since 8b35c18 widened the slew rule to any driver. That
BUFx4f in RVT took the output path from -62.2 to -6.7 ps in the flow's timing.
The route of the 18 touched nets left no marker.

Sign-off of that database read -5.8 ps at SS on the same output path, the
top's only setup miss. The register paths had +1.2 ps, from
``merge.rule_count[5]`` into the scheduler's job records, and ``scan_out[8]``
had +2.8 ps. The slew check passed. Attempt 2 uses the long-wire buffer's
cell, BUFx12f in SLVT, for the slew buffers (commit bd0558e).

Attempt 2 made the same repairs with the faster buffer, routed its 18 nets
with no marker, and the flow's own timing read +1.2 ps of setup at SS with no
failing endpoint and +11.9 ps of hold at FF.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1 (8b35c18's last stage)
     - Attempt 2 (bd0558e)
   * - Setup at SS, registers
     - +1.2 ps
     - +1.2 ps
   * - Setup at SS, outputs
     - -5.8 ps (``scan_out[14]``)
     - +2.8 ps (``scan_out[8]``)
   * - Hold at FF
     - +11.9 ps
     - +11.9 ps
   * - Slew, DRC, LVS, routing
     - passed
     - passed

A whole ``signoff run`` of attempt 2 at bd0558e (run
``cluster_signoff_bd0558e``) passed 29 checks and failed ``record`` alone:

::

  FAIL  record       15 of 17 items passed, 0 s
          fail cell_area_um2: 3287.9, recorded as 3176.2 (within 63.5)
          fail wire_length_um: 4.5312e+05, recorded as 4.4217e+05 (within 8.84e+03)

The recorded figures were those of release 1.0, whose top held neither the
scheduler's age order nor the threshold and slew stages of release 1.1.

make checks on that database passed the scan shift (18 chains, 33,560 bits),
the approved list (SLVT 0.9% in the partition, 7.8% at the top) and the
floorplan targets. Flat timing failed at func SS by 1.2 ps on ``scan_out[8]``,
from a multiplier register inside ``core[4]``, where the top's sign-off with
the partition's timing view reads +2.8 ps. Hold was +6.7 ps at FF. The
four-state run failed to build, since Icarus Verilog rejects two loop
indices into a two-dimensional packed array in the scheduler's procedures.
Commit fc79f96 writes those arrays as vectors. The flow's synthesis of the
top from it gave a netlist identical byte for byte to the layout's, and the
four-state run then passed (1,447 samples of the control outputs, none
unknown).

At fc79f96 both levels were signed off again on the same databases. The
partition gave SIGNOFF PASS with 29 checks (run
``partition_signoff_fc79f96``). The top's run with ``--record`` (run
``cluster_record_fc79f96``) gave SIGNOFF PASS with 29 checks and wrote its
figures into ``runs/signoff.csv``:

::

  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded for release 1.0
     - ``cluster_record_fc79f96``
   * - Setup at SS, hold at FF
     - +4.6 and +13.7 ps
     - +1.2 and +11.9 ps
   * - Cell area
     - 3,176.2 um2
     - 3,287.9 um2
   * - Wire length
     - 442,168 um
     - 453,121 um
   * - ``power_mw``
     - 161.22
     - 159.35
   * - Synthesized cells
     - 18,131
     - 18,311

``make checks`` at fc79f96 gave the same verdicts as before the rewrite
except the four-state run, which passed: flat timing failed by 1.2 ps at func
SS on ``scan_out[8]`` (hold +6.7 ps at FF), and the scan shift, four-state,
approved-list and floorplan checks passed. The flat miss stays open.

What failed or went unchecked
-----------------------------

* The first ``make`` of the top found its synthesis stamp changed when it was
  run again at 21:53, and synthesized the top once more before it was stopped.
  Which content the stamp had been written from was not found. The new netlist held the same 18,319 instances,
  by name and cell, as the floorplan database, so the synthesis and the
  stamp were given back their earlier dates and no stage was redone.
* The first run of the top at fc79f96 ran beside the partition's, which
  empties its folder as it starts. The top's run then failed ``levels`` (no
  run of the partition had judged its GDS) and recorded 5.52 mW of power,
  counting the partitions at nothing. That record was put back and the top
  was signed off again alone.
* Attempt 1 was signed off only to read its paths. Its run stood on the
  pending rows of release 1.1, and failed ``electrical`` for a row that no
  longer had a miss under it. Those rows were removed before attempt 2.
