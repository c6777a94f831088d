Top layout of the dispatch from the first long rule
===================================================

The top was laid out from synthesis on the RTL of b27ef97 with the flow of
a8a041d (run ``main_a8a041d``). The partition was built again from its
unchanged sources and gave SIGNOFF PASS with 29 checks (run
``partition_signoff_b27ef97``, +17.4 ps setup at SS, +6.7 ps hold at FF,
19.214 mW, the figures of ``partition_signoff_dd564fa``). The run was stopped
in the first ECO round's detailed route before it finished, and the
layout has not been through sign-off.

Port skew of ``clk``
--------------------

Sign-off of ``main_ba7f7f6`` failed ``clocks`` on 79.6 ps of port skew at SS
against 62.1 ps. The register tree's leaves spread over 300 ps at SS before
balancing, and the tree does not know which registers sit on port paths, so
some of them were left on late leaves. In this run the balanced tree put
``scheduler.passed_zero[0]`` 83.0 ps after the mean register latency, and 21
port registers lay more than 35 ps from it.

The clock stage now finds the registers on port paths, as sign-off counts
them, and moves each one that lies more than 35 ps from the mean at SS onto
the leaf within 25 um, under the same clock gate, whose registers lie nearest
the mean. A leaf takes at most four moved registers. The register stays where
it is placed, so only its clock wire changes.

::

    balanced port registers of clk at slow: 664, mean register latency 494.9 ps, farthest +83.0 ps at scheduler.passed_zero[0]$_SDFFE_PN0P_/CLK
    port register scheduler.passed_zero[0]$_SDFFE_PN0P_/CLK moved from clknet_leaf_207_clk_regs (+83.0 ps) to clknet_leaf_99_clk_regs (-1.2 ps)
    Port registers of clk: 21 moved to leaves nearer the mean, 0 kept
    after the moves port registers of clk at slow: 664, mean register latency 494.5 ps, farthest -14.2 ps at slicer.end_keep[28]$_DFFE_PP_/CLK
    routed, extracted port registers of clk at slow: 664, mean register latency 469.1 ps, farthest -23.5 ps at desc_data[19]$_DFFE_PP_/CLK
    routed, extracted port registers of clk at fast: 664, mean register latency 263.1 ps, farthest +16.5 ps at slicer.beat_data[47]$_DFFE_PP_/CLK

On the routed and extracted database the farthest port register is 23.5 ps
from the mean at SS. These are the flow's own figures. Sign-off's ``clocks``
check has not been run on this layout.

Router markers
--------------

The two markers that sign-off found on ``main_ba7f7f6`` were left by the slew
stage's own reroute, after the markers of the earlier rounds had been read.
The slew stage now reads its own route's markers and reroutes their nets, with
a blockage along a partition's edge where a marker touches it, for up to three
rounds. The run has not reached the slew stage, so the rounds are untried.

Placement
---------

Global placement of this netlist diverged at 19% overflow and went back to
its snapshot at 20.5%. One register of ``axil_rdata`` was then left more than
500 sites from a free row, and the first legalization stopped (DPL-0036) in
the first try of this flow. The legalization now allows 2,000 sites and 400
rows. The units are spread over their boxes after global placement in any
case, and the largest move was 55.8 um.

The divergence comes one step after the second timing-driven net reweight,
at 19% overflow, and that reweight reads a worst slack of a whole period
(-1,241.2 ps). A trial placement without the second reweight
(``-timing_driven_net_reweight_overflow {64}``, in a separate build, stopped
after global placement) diverged at the same iteration, with the wire length
up 48.9% in ten iterations, and went back to the same snapshot. The reweight
is therefore not the cause. The cause was not found.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps), ``main_ba7f7f6``
     - Setup at SS (ps), ``main_a8a041d``
     - Hold at FF (ps), ``main_a8a041d``
   * - Placement
     - +12.1
     - +12.5
     - +12.7
   * - Clock tree, after repair
     - +0.6
     - +13.6
     - +14.0
   * - Global route
     - -10.8
     - -58.4 (``scan_out[8]``)
     - +11.0
   * - Detailed route, extracted
     - -71.5
     - -70.4 (``hdr_tvalid``), TNS -4,829.1
     - +8.0

Global route had no overflow. Detailed route took 20 iterations, 14,452,
4,369, 3,850, 1,339 and so on down to 72 markers, where ``main_ba7f7f6``
ended with 9 after 21 iterations. Of the 72, 71 lie in one place, at x from
148 to 168 um and y from 200 to 222 um, across the line at y = 212.7 um where
the merge box ends and the strip begins. That 20 x 22 um window holds 1,143
unnamed logic cells besides the slot registers, the slot clock gates'
buffers and AXI4-Lite data registers, at 52% cell area, against 36.0% over
the whole strip and 33.1% over the merge box. The units are spread over their
boxes separately, and the logic that joins the scheduler's slots to the merge
gathers at the line between the two boxes. Most markers are M3 shorts and
spacings, many of them between signal wires and the M3 ground rail of the
rows or the wires of ``clknet_0_scheduler.slot[1].gate.gated_clk`` and
``slot[3]``.

::

    detailed route: 72 violations
    Short M3 21, Metal Spacing M3 20, EOL keep-out M3 6, M4 6, M5 3, others 16
    cell area in 20 x 22 um: 230.2 um2 (52.3%)
    strip box 118.33 212.74 168.426 344.25: cells 2369.6 um2 of 6588.1 um2, 36.0%
    merge box 118.33 167.74 168.426 212.74: cells 746.6 um2 of 2254.3 um2, 33.1%

.. image:: cluster_first_long_rule_route_a8a041d.png
   :width: 400

.. image:: cluster_first_long_rule_hotspot_a8a041d.png
   :width: 400

The second picture shows x from 130 to 190 um and y from 185 to 235 um. The
M3 wires (pink) crowd onto the dense spot at its centre.

The spot is there from placement and grows with the clock tree's buffers and
its repair. The same window read on each stage's database:

.. list-table::
   :header-rows: 1

   * - Database
     - Cell area, x 148 to 168 um, y 200 to 222 um
     - Densest 10 x 10 um tile near it
   * - Placement
     - 46.5%
     - 52% at (158, 200)
   * - Clock tree
     - 52.2%
     - 53% at (158, 200) and (148, 222)
   * - Routed
     - 52.3%
     - 54% at (158, 200)

The densest tile is the north-east corner of the merge box, and the tile
above the line is the south end of the strip. The placement script's own
comment records an earlier form of the same crowding, at y from 200 to 210 um,
which the spreading of the strip by rows had mended.

The first ECO round changed 149 cells and gave five ``clk_axil`` register
clock pins their own buffers, so the port registers of ``clk`` kept their
leaves. Its detailed route of the 309 touched nets went 2,457, 330, 265, 32
and 25 markers in its first five iterations, the last one taking 15 minutes,
and the run was stopped there unfinished.

What was not done
-----------------

The rest of the first ECO round, the timing round, the threshold and slew
stages with the slew stage's marker rounds, GDS, sign-off of the top, ``make
checks``, ``make handoff``, ``make correlation`` and the integration notes'
figures were not reached on this layout. The hot spot was
found after routing and is not mended. Capping the cell area near the line
between the merge box and the strip, for example by padding the cells that
land there, would be the next placement change to try. Its effect has not
been measured. The cell areas above were read from the routed database with
fill and tap cells left out.
