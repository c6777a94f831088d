Top: ECO stage, pin tracks and narrower rail stacks
===================================================

The routed top of c92f168 ended its detailed route at 320 violations, and its
ECO stage, run once, failed its placement check after fill. This record
covers the causes found since and the rebuilt top on commit d5320d6.

ECO legalization
----------------

The ECO stage locks the cells placed before it around detailed placement, so
that only new cells move. It found them by name, so a cell that repair had
resized kept its lock and its old place, and overlapped its neighbour. After
fill, ``check_placement`` failed on nine such pairs::

  [WARNING DPL-0005] Overlap check failed (9).
   _20190_ (INVx2_ASAP7_75t_R) overlaps _19181_ (AND2x6_ASAP7_75t_SL)
   clkbuf_leaf_102_clk_regs (BUFx8_ASAP7_75t_L) overlaps _20022_ (INVx2_ASAP7_75t_R)
  [ERROR DPL-0033] detailed placement checks failed.

Only cells with their old master and place are locked now, and the placement
is checked straight after legalization. On the same routed top, the second
ECO run legalized cleanly and routed in 21 passes to 10 violations::

  10868 1597 1274 282 157 136 62 56 56 30 28 28 21 21 13 13 11 11 11 10 10

It wrote its database and then stopped in its timing report on a garbled
argument, after the same command had run without fault in the route stage::

  [ERROR STA-0562] report_check_types -viola_75t_L is not a known keyword or flag.

Make deleted the database, as the stage had failed. The ECO session now ends
when its database is written, and extraction and reports run in a fresh
session (``eco_report.tcl``).

V6 spacing at the edge pins
---------------------------

The deck's 47 V6 spacing markers on the routed top of c92f168 lay in two lines,
at x = 169.17 um along the notch edge (y = 181 to 331 um) and at x = 0.06 to
0.35 um along the west edge (y = 167 to 177 um), on signal nets and not in the
grid. The header pin ``hdr_tuser[11]`` shows the pattern. Its M6 pin is
centred at y = 195.858 um, 2 nm off the M6 track at 195.856 um, and the
router reached it from an on-track M5 via through a short M7 jog with two V6
cuts::

  NEW M6 ( 169168 195984 ) VIA67
  NEW M6 ( 169168 195858 ) VIA67

Where the jog was shorter, the two cuts stood 35 to 44 nm apart. The kit's
LEF gives V6 a spacing of 34 nm and the deck 45 nm, so the router saw no
fault. Only 11 of the 553 pins had been on their layer's tracks. Each pin is
now centred on a track of its layer.

Rail stacks and the merge box's edge
------------------------------------

Of the 320 violations left by the detailed route of c92f168, 209 put M3 wires
against the grid's stacked vias from the M2 rails to the M7 straps. Each stack
was as wide as the strap, seven cuts at a 78 nm pitch, so its M3 to M6 pads
were about 0.5 um long and took some 14 M3 tracks at every rail, every 5 um
across the top. The stacks are now two cuts wide (``-max_columns 2``), with
pads of about 0.11 um. The drop analysis had left room for it: 0.63% on VDD
and 0.70% on VSS against 2%.

The rebuilt top
---------------

Both changes go in at the floorplan and grid stages, so the top was rebuilt
from its floorplan on commit d5320d6 (run ``cluster_tracks``), with the same
netlist, thread counts and scripts otherwise. Placement and the tree came out
close to the last run. Global route gained the freed tracks::

  Layer   Resource c92f168   Resource d5320d6
  M3            1,119,628          1,307,008
  M5              833,791            967,370

The detailed route converged where the last one had stalled, and ended at its
cap of 20 iterations with 2 violations, one M3 short against a rail stack at
the merge box's edge and one M2 spacing marker beside ``core[0]``::

  c92f168  16672 6924 6249 1307 785 625 445 408 377 349 318 252 214 195 182 176 167 1450 556 445 320
  d5320d6  13311 4421 3592  456 190 122  90  90   9   8   8   6   5   5   4   2   2    2   2   2   2

It took 64 minutes, against 105 before.

ECO stage on the rebuilt top
----------------------------

The ECO stage's repair on the rebuilt top went as on c92f168. It gave the one
register clock pin over 55 ps (``job_take_b[4]``, 57.1 ps at SS) a buffer of
its own, repaired 309 slew nets with 434 buffers and 125 resizes, and brought
the setup estimate from -59.0 ps to +5.8 ps, with one hold buffer::

  [INFO RSZ-0038] Inserted 434 buffers in 309 nets.
  [INFO RSZ-0051] Resized 88 instances: 21 up, 0 up match, 0 down, 67 VT
  [INFO RSZ-0032] Inserted 1 hold buffers.

Its detailed route then stopped in the first pass, at a pin of a net that the
ECO had not touched::

  [ERROR DRT-1231] Pin merge.slot_tag\[38\]$_DFFE_PP_/SE does not have access point

Rerouting the nets of the cells beside each changed cell in its row (818
cells beside 639 changed ones) did not prevent it: the same pin failed again.
Taking that net's wire off and starting the route again in the same session
got through the first pass, but the route then stalled at 3,261 violations
from its fifth pass to its twentieth, mostly shorts spread over the die::

  13263 4084 3774 3289 3262 3261 3261 3261 ... 3261

That database was discarded. The ECO stage now takes every signal wire off
after its incremental global route and draws the whole top again from the
guides, which every net of the routed top keeps (23,221 of 23,221).

Sign-off of the rebuilt top
---------------------------

A whole sign-off run with ``--record`` was made on the routed database of
d5320d6 without its ECO stage (run ``cluster_tracks_signoff``, 34 minutes on 8
cores)::

  SIGNOFF FAIL cluster (not signed off): 23 passed; failed: drc, clocks;
  open: routing, lvs, slack, electrical

DRC and clocks failed only because nothing was left under their pending rows,
which are removed. The deck drew 238 of the die's 1,190 windows and found no
marker outside the rules that stock blocks break too. The register clock pin
that had been at 73.9 ps now reads under 60 ps at TT. Setup is missed in
four groups of paths::

  -59.0  axil_regs.request_write   -> axil_regs.response_data[4]
  -48.4  merge.rule_count[5]       -> desc_out.tail
  -28.7  rule_loader.dropped_count -> rule_loader.dropped_count
  -18.8  decided[3]                -> held_slot

The first runs from the ``clk_axil`` request registers through the address
multiplexer, the decoder and the 64-entry read of the rule table into
``response_data`` in one ``clk`` period. Its last buffer before the read
multiplexer drives 33.6 fF with a BUFx2 at 208 ps of slew. Global-route
repair had met these paths at -0.0 ps on estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - c92f168 (``cluster_names_signoff``)
     - d5320d6 (``cluster_tracks_signoff``)
     - d5320d6 with the ECO of 56332d4 (``cluster_tracks_eco_signoff``)
   * - Route violations at iteration 20
     - 320
     - 2
     - 1
   * - Detailed route time
     - 105 min
     - 64 min
     - 36 min
   * - Deck markers in 238 windows
     - 49 (47 V6, 2 M4)
     - 0
     - 0
   * - LVS shorts
     - 6
     - 1
     - 0
   * - Setup at SS, sign-off
     - -84.6 ps on 79 endpoints
     - -59.0 ps on 58 endpoints
     - -15.9 ps on 3 endpoints
   * - Hold at FF, sign-off
     - +5.6 ps
     - +4.4 ps
     - -24.5 ps on 2 endpoints
   * - Pins over 320 ps at SS
     - 1,326
     - 1,232
     - 76
   * - Register clock pins over 60 ps at TT
     - 1
     - 0
     - 0
   * - Flat timing, setup at SS (func)
     - -94.3 ps
     - -83.1 ps
     - not run
   * - IR drop VDD / VSS
     - 0.63% / 0.70%
     - 0.63% / 0.70%
     - 0.63% / 0.70%
   * - Hold buffers after the tree
     - 1,686
     - 1,533
     - 1,533

ECO from the guides
-------------------

The ECO stage of commit 56332d4 was run on the routed top of d5320d6 after the
sign-off run above (run ``cluster_tracks_eco2``). Its repair was the same as
before, and its route of the whole top from the guides took 36 minutes::

  12066 3349 2427 130 16 5 5 2 2 2 2 2 2 2 2 2 1 1

The layout after the ECO is in ``runs/cluster_eco.png``, made by the image
script from that database. The one marker left is M4 spacing between ``merge.res_cause[10]`` and
``core[0]``'s edge. A sign-off run without ``--record`` on that database
(run ``cluster_tracks_eco_signoff``) reads::

  fail setup/func/SS: -0.015894 ns, axil_regs.request_write to axil_regs.response_data[4]; 3 of 6361 endpoints miss
  fail hold/func/FF: -0.024459 ns, rule_loader.even_pc[70] to job_a_pc[0]/SI; 2 of 6357 endpoints miss
  fail slew/func/SS: 76 pins over; worst _19957_/B1 0.3892 ns

The run ended SIGNOFF FAIL with 25 checks passed. LVS finds no short and
failed only on its pending row, clocks and the deck's 238 windows pass, and
the record check failed because the figures differ from those recorded for
the run without the ECO stage. The hold miss is a scan hop from a
register behind the rule table's clock gate, whose clock arrives 74 ps before
the capturing register's, as it did on the routed top. There the hop met hold
by 18.8 ps with its data wire's delay. Drawn again from the guides, that wire
came out 42 ps faster, after hold repair had been judged on the old wires.
Repair in the ECO therefore needs either a hold margin that covers the change
of wires, or a second round on the ECO's own extraction.

Not done or not checked
-----------------------

* The deck ran on a sample of 238 windows; other draws (``--seed``) were not
  run.
* The route leaves an M3 short to a VDD rail stack at the merge box's edge,
  so the narrower stacks did not remove that class of violation entirely.
* The register read path's length is set by the RTL: one ``clk`` period from
  the request registers through the decode and the rule-table read. Repair
  reaches it only by estimate, and both ECO runs that routed read it worse
  after routing than their estimates.
