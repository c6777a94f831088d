Top ECO rounds in the touched-net form
======================================

The top's two ECO rounds took every signal wire off before their detailed
route and drew the whole top again, so each round moved paths that it never
touched. A trial outside the flow routed only the touched nets and passed
sign-off, but at +1.5 ps on the output path from ``core[7]``'s
``scan_out[0]`` to ``scan_out[14]``, which the flow had read at +10.7 ps
(``runs/cluster_eco_incremental_route.rst``). The gap was traced to the order
in which the ECO stages read their constraints and parasitics
(``runs/flow_signoff_correlation.rst``). The port budgets' reference register
was chosen before the parasitics were in, so the rounds repaired output paths
and input hold against a reference 9.1 ps too late at SS.

Change
------

The four ECO stages of the top (``eco.tcl``, ``timing_eco.tcl``,
``vt_eco.tcl``, ``slew_eco.tcl``) and their report now read the SPEF first and
the SDC after it. Both ECO rounds route only the nets of new, resized or moved
cells, as the slew stage already did, and the route is retried with a cell's
other nets taken off after DRT-1231. The margins stay at 5 ps in the first
round and 15 ps in the second, since the measured gap between the flow's
timing and sign-off's is now at most 3.5 ps optimistic. ``make`` rebuilt the
chain from the routed ``6_final`` with 14 threads on CPUs 1 to 11 (run
``cluster_eco_touched``, commit 223fd4f).

Results
-------

Flow figures are the flow's extraction with the SDC read after the
parasitics, slow corner for setup and slews, fast for hold. The earlier forms'
figures were read with the SDC first, so their port paths read up to 9 ps
better than sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full redraw (c7a6c78)
     - Touched-net trial (23e76cf)
     - Touched-net flow (223fd4f)
   * - First round: cells changed, nets touched
     - 671, 1,207
     - 671, 1,207
     - 670, 1,203
   * - First round: route violations by iteration
     - 12,895 3,334 2,529 165 21 2 2 0
     - 5,971 540 340 14 1 1 0
     - 5,926 533 328 12 1 1 0
   * - After the first round: setup, hold, slews
     - +2.7 ps, +2.7 ps, 55
     - +5.0 ps, +0.5 ps, 64
     - +6.1 ps, +0.4 ps, 64
   * - Second round: cells changed, nets touched
     - 257, 490
     - 212, 396
     - 274, 520
   * - Second round: route violations by iteration
     - 12,562 3,250 2,456 140 8 5 5 0
     - 2,648 182 151 3 1 1 0
     - 2,729 206 158 2 0
   * - After the second round: setup, hold, slews
     - +10.0 ps, +10.3 ps, 8
     - +10.9 ps, +14.1 ps, 2
     - +5.1 ps, +15.0 ps, 2
   * - Threshold stage: cells swapped
     - 2
     - 0
     - 0
   * - Final: setup, hold, slews
     - +9.7 ps, +10.2 ps, 0
     - +10.7 ps, +14.1 ps, 0
     - +4.7 ps, +14.6 ps, 0
   * - Detailed route CPU time of the two rounds and the slew stage
     - 4 h 24 min, 4 h 19 min, not read
     - 3 h 06 min, 2 h 47 min, not read
     - 3 h 15 min, 2 h 46 min, 2 h 33 min

The second round now sees the output paths as sign-off does and repairs them
as far as it can. It leaves ``scan_out[14]`` at +5.1 ps against its 15 ps
margin. That path runs from a register of ``core[7]``, in the south-east corner,
through the partition's output buffer and four ``BUFx16f`` repeaters along
the lower channel to the scan pins on the west edge, about 300 um away,
and the round found no resize or buffer that shortened it further. The
second round inserted 129 hold buffers, mostly on the header inputs, whose
hold the earlier forms had read 8 ps too well.

Sign-off
--------

A whole ``signoff run`` with ``--record`` from a clean worktree of bb1c55e
(run ``cluster_eco_touched_signoff``)::

  slack setup/func/SS 0.015748 ns (at least 0), merge.result_rule[39]$_DFF_P_/QN to merge.best_mark[37]$_DFFE_PP_/D
  slack output_setup/func/SS 0.008272 ns (at least 0), core[7].partition/scan_out[0] to scan_out[14]
  slack hold/func/FF 0.013952 ns (at least 0), hdr_tuser[33] to scheduler.slot[2].length[1]$_DFFE_PP_/D
  electrical slew/func/SS 0 pins over; worst _19303_/B2 0.313 ns (at most 0.32)
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Full redraw (``cluster_slew_eco_signoff``)
     - Trial (``cluster_eco_incremental_signoff``)
     - Flow (``cluster_eco_touched_signoff``)
   * - Setup between registers at SS
     - +9.7 ps
     - +15.8 ps
     - +15.7 ps
   * - Setup to output ports at SS
     - +15.6 ps
     - +1.5 ps
     - +8.3 ps
   * - Hold at FF
     - +7.3 ps
     - +6.6 ps
     - +14.0 ps
   * - Worst slew at SS
     - 306.8 ps
     - 313.7 ps
     - 313.0 ps
   * - Placed cells
     - 23,438
     - not counted
     - 23,502
   * - Wire length
     - 440,963 um
     - 442,025 um
     - 442,086 um

The flow's final figure at ``scan_out[14]``, +4.7 ps, lies 3.6 ps under
sign-off's. With both corners loaded, the flow's reference register is the
one nearest the mean at both corners, not at SS alone. The flow is on the
safe side there.

Own checks
----------

``make checks`` on the rebuilt top first failed in flat timing, at -4.6 ps on
``scan_out[14]`` at SS. Read flat, the committed SDC took the port budgets'
reference register from a mean that included the partitions' registers,
whose clock came 6 ps earlier than that of sign-off's register. Flat timing
now takes the port budgets as sign-off fixes them, written on the top's
database with the partitions' views by ``flow/checks/port_budgets.tcl``. It
also reads the kit's sequential views with the clock gates' falling clock arc
made unconditional, without which the shift mode left every gated register
untimed.

.. list-table::
   :header-rows: 1

   * - Flat timing, setup and hold
     - Full redraw, old check (c7a6c78)
     - Touched-net flow, old check
     - Touched-net flow, new check
   * - func at SS
     - +1.4 ps, +2.4 ps
     - -4.6 ps, +5.2 ps
     - +4.2 ps, +14.4 ps
   * - func at FF
     - hold +6.6 ps
     - +162.4 ps, +6.6 ps
     - +150.2 ps, +6.6 ps
   * - shift at SS
     - hold +33.4 ps
     - +4,287.3 ps, +33.4 ps
     - +4,281.6 ps, +14.4 ps
   * - shift at FF
     - hold +10.0 ps
     - not run to the end
     - +4,529.6 ps, +6.6 ps

The other four checks passed on the rebuilt top: the scan shift through all
18 chains (33,084 bits compared), the four-state run, the approved list with
0 cells outside it and 3.5% SLVT at the top (822 of 23,502), and the
floorplan targets (``make checks`` at baacbf6, all five PASS).

``runs/cluster_final.png`` shows the final database, drawn by
``flow/cluster/image.tcl`` with the supply straps left out.

What went unchecked
-------------------

* The retry after DRT-1231 has still not been needed, so it has not been seen
  to work.
* How far the second round moves untouched endpoints was not measured again
  on the flow's run.
* The output path to ``scan_out[14]`` keeps 8.3 ps at sign-off and 4.2 ps in
  flat timing, less than the round's margin. Why no repair shortened it was
  not looked into beyond the path report.
