Top layout of the core choice near the least work left
=====================================================

The top was laid out once from synthesis for the RTL of f23908e (run
``main_f23908e``), with the committed flow and the partition unchanged. It
carries the three changes of the top's RTL since the last signed-off layout:
the work estimates, the AXI4-Lite readies in a ``clk`` reset and the core
choice near the least work left.

Timing of the dispatch path
---------------------------

Two earlier starts of this round were stopped at placement and after the
tree, and the RTL was changed between them (``runs/scheduler_near_cores.rst``).
The near limit first read the least work left in the same cycle, and the lane
swap waited for lane b's enable. Each added levels to the path from the slot
choice into the scheduler's work counters.

.. list-table::
   :header-rows: 1

   * - RTL
     - Placement, start and end of repair (ps)
     - Worst after the tree (ps)
   * - 11cde4e
     - -1,061 / +11.0
     - +16.3
   * - eef91b9
     - -1,296 / -43.4
     - not run
   * - 4b24196
     - -1,439 / +1.2
     - -84.4 estimated, ``merge.next_slot`` to the work counters
   * - f23908e
     - -1,339 / +10.1
     - -8.0

ECO rounds
----------

The second ECO round of ``main_11cde4e`` had lost 110 ps of setup to three
hold buffers in series on the ``hdr_tvalid`` cone. The repair could not see
the wire of the nets it made, and it keeps a hold buffer unless the design's
worst setup slack gets worse, which an unrelated path held fixed. The ECO
rounds now keep the hold repair off nets within 100 ps of a setup miss
(5024382). Placement estimates under the extracted SPEF, the other half of
that change, stopped the first round twice, with EST-0104 in
``insert_buffer`` and with GRT-0703 in ``repair_timing`` under the
incremental global route, and were taken out again (3bc6ecf, 55ecba6).

Results
-------

Detailed route ended with 0 markers after seven iterations in about 25
minutes. After it the worst path was ``hdr_tvalid`` into the slicer's beat
enables, through a chain of ten repeaters on a fanout of 256, at -67.8 ps.
The ECO rounds repaired that chain and left the work counters, where the
path from ``merge.next_slot`` through the decided slots, the slot choice and
the lane enables reached ``scheduler.record[3].core_work[4]`` at -40.6 ps.
The first round's retry after a DRT-1231 stop ended with 271 markers, which
the second round's route cleared. The second round added 80 hold buffers and
no longer lost setup on the ``hdr_tvalid`` cone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Markers
   * - Global route
     - -21.8
     - +7.3
     - 0 overflow
   * - 6_final
     - -67.8
     - +2.4
     - 0
   * - 7_eco
     - -40.2
     - +4.9
     - 271
   * - 8_timing_eco
     - -42.2
     - -4.2
     - 0
   * - 9_vt_eco
     - -40.6
     - -4.2
     - 0
   * - Sign-off, ``cluster_signoff_f23908e``
     - -40.6
     - +7.9
     - 0

Sign-off (``signoff run signoff/cluster.toml``, run ``cluster_signoff_f23908e``)
passed 27 checks: size (20,045 synthesized cells of the top's own, limit
21,000), DRC, LVS, routing, electrical, clocks, IR (0.85%), power
(160.17 mW), function, mutants and the rest. It failed three:

::

    OPEN  slack   fail setup/func/SS: -0.040649 ns, merge.next_slot[0]$_SDFFE_PN0P_/QN to
                  scheduler.record[3].core_work[4]$_SDFF_PN0_/D; 6 of 7229 endpoints miss
    FAIL  levels  fail cpfc_partition: build/signoff/partition_signoff_dcb920d/report.json
                  says PASS, but changed since: rtl/cpfc_scheduler.sv
    OPEN  record  cell_area_um2 3786.2 (recorded 3287.9), setup_slack_ns -0.040649,
                  synth_cells 22402 (18311), timed_endpoints 14706 (13083)

``levels`` failed because the partition's sign-off ran at dcb920d, before
the last scheduler change. The partition was signed off again on the RTL
of f23908e (run ``partition_signoff_55ecba6``, SIGNOFF PASS with 29 checks),
and ``levels`` alone then passed against it (run ``cluster_levels_874d162``). ``record`` follows from the setup miss and from the
larger RTL, and stays open until a layout of this RTL passes.

The setup miss is in the RTL's structure. The merge's retire pointer decides
which slots are decided, that decides the oldest ready slot, its rules-left
count decides whether lane b dispatches, and the lanes' enables decide the
new work of each core. About 45 cells of SLVT logic lie between the pointer
and the counters. Registering the slot choice, or the decided slots, would
take a cycle out of dispatch, and has not been tried.


Not done
--------

``make checks`` on this layout failed flat timing at -40.6 ps of setup at
func SS on the same path, with +6.7 ps of hold at FF, and passed the scan
shift through 18 chains (40,462 bits), the four-state run, the approved list
(SLVT 0.9% and 8.5%) and the floorplan targets. The scan shift read the
partition's netlist while the partition's sign-off was being run again; that
run writes the netlist from the same unchanged database.

No ECO stage was written for the six setup misses, and no ECO of metal was
tried. The hand-off views, ``make correlation`` and the integration notes'
figures were not made from this layout. The placement estimates under the
SPEF, which the replay of the ECO rounds had judged to help, could not be
used (above), so the rounds still repair on nets without wire.
