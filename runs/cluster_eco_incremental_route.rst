Top ECO rounds routed around their touched nets
===============================================

Both ECO rounds of the top take every signal wire off before their detailed
route and draw the whole top again from the guides (pending row
``flow:cluster-eco``). A round therefore moves paths that it never touched,
and the second round's new wires left 8 pins over the slew limit on the main
build. The last attempt to route only the touched nets (run
``cluster_timing_eco_incremental``) was made before the 1.08 um bands at the
partitions' edges were obstructed. It stopped at a scan-enable pin without an
access point (DRT-1231), and after that cell's wires were taken off it settled
at 300 violations, most of them shorts between new buffer nets and existing
wires at the partitions' edges. Since the bands are obstructed, the slew ECO
has routed its 4 nets with every other wire kept and ended clean, so the
rounds were tried in the same way.

Change tried
------------

Copies of ``flow/cluster/eco.tcl`` and ``flow/cluster/timing_eco.tcl`` were
run outside the repository on the main build's databases. In each, the loop
that takes every signal wire off ahead of ``detailed_route`` was removed, so
that only the nets of new, resized or moved cells (whose wires the scripts
already take off) are routed. The route is retried after DRT-1231 with the
named cell's nets taken off as well::

  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route ...} message]} {
      break
    }
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    # take off the wires of every net on the pin's cell
  }

DRT-1231 did not occur in any of the three routes, so the retry was never
exercised. Two runs were made. Run ``cluster_timing_eco_incremental_2`` took
the second round alone on the main build's ``7_eco``, with 12 threads.
Run ``cluster_eco_incremental_chain`` took both rounds from the main build's
``6_final`` with the flow's 14 threads on CPUs 1 to 14, and then the flow's
own threshold and slew ECO stages on their results.

Results
-------

Each figure after a round comes from the flow's ``eco_report.tcl`` on the
round's database (the flow's extraction, slow corner for setup and slews,
fast corner for hold). The full redraw's route figures are those of run
``release_a9785ea``, whose top is the main build's, on a machine without
other runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full redraw (flow)
     - Second round alone, touched nets
     - Both rounds, touched nets
   * - First round: cells changed, nets touched
     - 671, 1,207
     - (flow's)
     - 671, 1,207
   * - First round: route violations by iteration
     - 12,895 3,334 2,529 165 21 2 2 0
     - (flow's)
     - 5,971 540 340 14 1 1 0
   * - First round: route CPU time (elapsed)
     - 4 h 24 min (23 min)
     - (flow's)
     - 3 h 06 min (16 min)
   * - After the first round: setup, hold, pins over the slew limit
     - +2.7 ps, +2.7 ps, 55
     - (flow's)
     - +5.0 ps, +0.5 ps, 64
   * - Second round: cells changed, nets touched
     - 257, 490
     - 257, 490
     - 212, 396
   * - Second round: route violations by iteration
     - 12,562 3,250 2,456 140 8 5 5 0
     - 2,686 239 197 2 0
     - 2,648 182 151 3 1 1 0
   * - Second round: route CPU time (elapsed)
     - 4 h 19 min (22 min)
     - 2 h 45 min (16 min, 12 threads)
     - 2 h 47 min (14 min)
   * - After the second round: setup, hold, pins over the slew limit
     - +10.0 ps, +10.3 ps, 8
     - +8.3 ps, +13.6 ps, 2
     - +10.9 ps, +14.1 ps, 2
   * - Threshold stage: cells swapped for slew
     - 2
     - (not run)
     - 0
   * - Slew ECO: route violations by iteration
     - 187 88 88 5 3 3 0
     - (not run)
     - 158 55 55 6 6 0
   * - After the slew ECO: setup, hold, pins over the slew limit
     - +9.7 ps, +10.2 ps, 0
     - (not run)
     - +10.7 ps, +14.1 ps, 0

The second round repairs to margins of 15 ps of setup and hold. With the
full redraw it kept 10.0 and 10.3 ps of them, and with the touched nets alone
10.9 and 14.1 ps. Its two remaining slews are the nets from the partitions'
constant ``res_cause`` pins that the slew ECO buffers, and the threshold
stage found nothing left to swap. After the full redraw, six other pins were
over the limit as well. The chain's final database, after the flow's slew ECO,
keeps 1.0 ps more setup slack and 3.9 ps more hold slack than the main build's
final database, by the same extraction.

How far the second round moves the endpoints was read by comparing every
endpoint's slack on the round's result with the slack on ``7_eco``'s
extraction (run ``cluster_timing_eco_incremental_2`` against the flow).

.. list-table::
   :header-rows: 1

   * - Endpoints moved by more than 10 ps
     - Full redraw
     - Touched nets alone
   * - Setup at SS, of 9,085
     - 1,714
     - 622
   * - Hold at FF, of 9,081
     - 844
     - 149

Both counts include the endpoints that the round meant to move. Of the setup
moves over 50 ps, 49 of 50 with the full redraw and 41 of 42 with the touched
nets alone were gains, most of them on scan inputs with about 1 ns of slack.
Why those paths gained was not looked into.

Sign-off of the trial
---------------------

``runs/cluster_eco_incremental.png`` shows the trial's final database, drawn
by ``flow/cluster/image.tcl`` with the supply straps left out. It looks as the
flow's final top does (``runs/cluster_slew_eco.png``), since the rounds keep
the placement of every unchanged cell.

The chain's final database was streamed to GDS with the flow's ``gds.py`` and
given to a whole ``signoff run`` under a stage name of its own (run
``cluster_eco_incremental_signoff``)::

  slack setup/func/SS 0.01577 ns (at least 0), merge.result_rule[39]$_DFF_P_/QN to merge.best_mark[37]$_DFFE_PP_/D
  slack output_setup/func/SS 0.001516 ns (at least 0), core[7].partition/scan_out[0] to scan_out[14]
  slack hold/func/FF 0.006572 ns (at least 0), hdr_tuser[21] to merge.slot_tag[53]$_DFFE_PP_/D
  electrical slew/func/SS 0 pins over; worst _19303_/B2 0.3137 ns (at most 0.32)
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Flow's final database (``cluster_slew_eco_signoff``)
     - Trial's final database
   * - Setup between registers at SS
     - +9.7 ps
     - +15.8 ps
   * - Setup to output ports at SS
     - +15.6 ps (``scan_out[15]``)
     - +1.5 ps (``scan_out[14]``)
   * - Hold at FF
     - +7.3 ps
     - +6.6 ps
   * - Worst slew at SS
     - 306.8 ps
     - 313.7 ps
   * - Wire length
     - 440,963 um
     - 442,025 um

The trial passed sign-off, but its worst slack is worse. The output path from
``core[7]``'s ``scan_out[0]`` to the top's ``scan_out[14]`` lost 14 ps against
the flow's database, and the flow's own extraction had read +10.7 ps for the
whole top. The flow's constraints give these outputs 620.6 ps of external
delay, and why sign-off reads the path at least 9 ps worse than the flow's
extraction was not looked into. The wire of that net was not compared between
the two databases either. Before the form is taken into the flow, the port
paths need their own margin in the ECO rounds.

What went unchecked
-------------------

The scripts are not in the flow, and the trial's database was signed off
only under a stage name outside the flow. The project's own checks, flat
timing among them, were not run on it. The retry after
DRT-1231 has not been seen to work. The first round alone is mixed: setup
ends 2.3 ps better, but hold 2.2 ps worse and nine more pins are over the slew
limit, which the second round then repaired. The thread count of run
``cluster_timing_eco_incremental_2`` differs from the flow's, so its times do
not compare exactly.
