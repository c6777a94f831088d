Top: partition views from the final SPEF, and the top rebuilt
=============================================================

Flat timing across the hierarchy missed setup by 85.6 ps at SS in the
functional mode on the path from ``core[4]``'s last chain register to the
``scan_out[9]`` port, where sign-off with the partition's views read +12.7 ps
on the same port (``make checks`` at 709c367). The partition timed alone with
its written SPEF takes 449.5 ps from ``clk`` to ``scan_out[1]`` at SS, and its
view's arc gave about 324 ps at the same load.

Cause
-----

The views stage timed the partition straight after ``extract_parasitics`` in
its own session, while sign-off, the ECO stages and flat timing read the SPEF
that the same extraction writes. Both were timed on the final database of the
partition in one session each, with the same SDC and the SS libraries::

  in-session extraction          read_spef of 7_eco.spef
  15.1   15.1 ^ clkbuf_0_clk/Y     23.8   23.8 ^ clkbuf_0_clk/Y
  34.8   95.3 ^ core.memory_gate   42.5  122.5 ^ core.memory_gate
 108.3  277.4 ^ ..._SDFF_PN1_/QN  162.4  379.7 ^ ..._SDFF_PN1_/QN
        326.4   data arrival             449.5   data arrival

Every stage of the path is slower with the SPEF, the clock buffers as much as
the data cells, so the difference is not confined to gated registers as the
earlier reading supposed. The views stage now reads the SPEF of the final
database (``flow/partition/views.tcl``), still one corner a session.

The partition's edge bands
--------------------------

In the same rebuild the top's floorplan obstructs, on M1 to M6, the bands
between the abstract's obstructions and each partition's outline (1.08 um on
three sides, 144 obstructions for the eight partitions). Every route marker of
the previous top stood on that line, where ``merge.res_cause[0]`` and ``[1]``
ended 0.33 um inside ``core[0]``'s supply stripes.

Results
-------

The new views move the partition's figures at the top as follows (views
stage, commit d15c3ec):

=====================================  ==========  ==========
View figure                            before      after
=====================================  ==========  ==========
Mean register latency SS               158.1 ps    198.2 ps
Mean register latency FF               91.5 ps     121.3 ps
Mean register latency TT               115.4 ps    148.8 ps
``clk`` to ``scan_out[1]`` SS, 5.76 fF 312.9 ps    429.8 ps
=====================================  ==========  ==========

The top was built again from its floorplan at d15c3ec (run
``cluster_views_spef_route``). Its tree now aims the
top's registers at 492.9 ps at SS (285.7 ps to the partition pins plus the
view's 198.2 ps). Global route had no overflow and estimated +2.3 ps setup and
+5.1 ps hold. The detailed route ended with no violation in 58 minutes (peak
23.1 GB), passes::

  13994 4316 3698 519 136 46 25 12 12 0

Extracted, the routed top missed setup by 75.1 ps (tns -499.2 ps) on the
descriptor queue path from ``merge.rule_count[4]``, met hold by 3.6 ps, and had
1,214 pins over the 320 ps slew limit, the worst 2.9 ps over.

ECO rounds
----------

The first ECO round (run ``cluster_views_spef_eco``) buffered 305 slew nets
with 442 buffers, resized 126 cells and added 2 hold buffers. Drawn again, it
routed clean and met setup by 2.7 ps and hold by 2.7 ps on its extraction, with
55 pins over the 320 ps slew limit.

The second round repaired slews to the limit itself, and its new wires left 19
pins over it, up to 357 ps, of which the threshold stage reached 3 (run
``cluster_views_spef_timing_eco_nomargin``). The round now repairs slews to
10% under the limit (``repair_design -slew_margin 10``, commit 7d6ecf6). It
then buffered 78 nets with 129 buffers and left 8 pins over the limit, and the
threshold stage swapped the drivers of all but two (run
``cluster_views_spef_timing_eco``). Both rounds routed without a violation.

Sign-off on the threshold stage's database
------------------------------------------

A whole sign-off run with ``--record`` (run ``cluster_views_spef_signoff``,
commit 7d6ecf6) ended SIGNOFF FAIL with 26 checks passed. Slack, DRC (238 of
1,190 windows), the drop and every other check passed. Routing and LVS failed
only because nothing failed under their pending rows any more. Electrical
failed on two pins, in both modes and at every corner::

  fail slew/func/SS: 2 pins over; worst merge.result_cause[29]$_DFF_P_/D 0.3335 ns (at most 0.32),
                     merge.result_cause[28]$_DFF_P_/D 0.329 ns (at most 0.32)
  fail slew/func/FF: 2 pins over; worst merge.result_cause[29]$_DFF_P_/D 0.3348 ns (at most 0.32), ...

Both nets run 237 um from ``core[4]``'s ``res_cause[5]`` and ``[4]`` to the
merge registers. The partition drives those two outputs from constant zeros,
and its views have no arc on them, so the slew at the far end comes from the
wire alone, the same at every corner, and repair_design finds no driver to
size.

Slew buffers
------------

The stage ``10_slew_eco`` (``flow/cluster/slew_eco.tcl``, commit c7a6c78) puts
one BUFx4f halfway between such a net's driver and its farthest load, locks
every other cell for legalization, and routes only the four touched nets with
every other wire kept. The two buffers landed at x = 230.96 um in the column
channel beside ``core[4]``. The router's first pass found 187 violations, and
the route then closed (run ``cluster_slew_eco``)::

  187 88 88 5 3 3 0

A route of only the changed nets had stalled at 300
violations after 58 changed cells (run ``cluster_timing_eco_incremental``). Here, with two new cells in an open
channel, it needed 34 minutes, close to a full drawing.

========================  ============  ============  ============  ============
Top                       routed        first round   threshold     slew ECO
========================  ============  ============  ============  ============
Database                  6_final       7_eco         9_vt_eco      10_slew_eco
Setup at SS               -75.1 ps      +2.7 ps       +10.0 ps      +9.7 ps
Hold at FF                +3.6 ps       +2.7 ps       +7.0 ps       +7.3 ps
Pins over 320 ps          1,214         55            2             0
Route violations          0             0             0             0
Figures from              flow          flow          sign-off      sign-off
========================  ============  ============  ============  ============

Sign-off on the final database
------------------------------

A whole sign-off run with ``--record`` on ``10_slew_eco`` (run
``cluster_slew_eco_signoff``, commit c7a6c78) ended::

  PASS  electrical   13 of 13 items passed, 338 s
  PASS  slack        30 of 30 items passed, 343 s
  PASS  lvs          7 of 7 items passed, 498 s
  PASS  routing      6 of 6 items passed, 891 s
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup was met by 9.7 ps at SS (``axil_regs.request_write`` to
``axil_regs.response_data[1]``), hold by 7.3 ps at FF, and the worst slew was
306.8 ps. The drop was 0.63% on VDD and 0.70% on VSS at 161.2 mW. The
project's own checks (``make checks`` at c7a6c78) passed, flat timing across
the hierarchy with +1.4 ps of setup at SS and +6.6 ps of hold at FF.

Not checked
-----------

The figures marked flow come from the stages' own extraction and timing, not
from sign-off. The threshold stage's own figures at
9_vt_eco were not used, since sign-off timed that database. Flat timing of
9_vt_eco ran in the functional mode only (SS setup +1.0 ps, hold +2.8 ps; FF
hold +6.6 ps) before it was stopped for the slew ECO's database. The deck's
two draws of 238 windows each (the run's own and ``--seed 2``, run
``cluster_slew_eco_drc_seed2``) may overlap, and the other windows were not
drawn.
