Top layout of the slot choice registered ahead
==============================================

The top was laid out once from synthesis for the RTL of ba7f7f6 (run
``main_ba7f7f6``), with the committed flow and the partition unchanged
(``runs/scheduler_slot_choice.rst`` gives the RTL change). Sign-off of the
layout of f23908e had failed only on setup, at -40.6 ps from the slot pointer
through the slot choice into the scheduler's work counters.

Results
-------

Detailed route needed 21 iterations, against seven last time, and ended
with nine markers, which the ECO rounds reduced to two. After it the worst
path was ``merge.retire_slot`` into ``desc_data``, at -71.5 ps. Read on the
routed database, the scheduler's paths from the new readiness registers to
the work counters stood at -8.0 ps, and those from ``next_slot`` were no
longer among the failing ones. The threshold stage took the top to +9.4 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps), f23908e
     - Setup at SS (ps), ba7f7f6
     - Hold at FF (ps), ba7f7f6
   * - Placement
     - +10.1
     - +12.1
     - +12.7
   * - Clock tree
     - -8.0
     - +0.6
     - -57.6 (repaired later)
   * - Global route
     - -21.8
     - -10.8
     - +6.9
   * - Detailed route
     - -67.8
     - -71.5
     - -7.6
   * - First ECO round, extracted
     - -40.2
     - -27.6
     - -3.8
   * - Timing round (112 hold buffers)
     - -42.2
     - -13.4
     - -16.8
   * - Threshold swaps
     - -40.6
     - +9.4
     - -16.8
   * - Slew stage (11 hold buffers)
     - -40.6
     - +9.4
     - +3.8

Sign-off
--------

Sign-off (run ``cluster_signoff_dd564fa``, at dd564fa, which adds only a
bench run to ba7f7f6) gave SIGNOFF FAIL with 26 checks passed. ``slack``
passes and would pass outright once its pending row is removed.

::

    slack setup/func/SS pass 0.009406 ns (at least 0), merge.best_rule[22]$_DFFE_PP_/QN to desc_out.tail[1]$_SDFFE_PN0P_/D
    size cells pass 20681 cells (at most 21000), buffers and ties aside; 14000 planned
    port_skew/func/SS/clk fail 0.079602 ns (at most 0.06206), decided[3]$_SDFFE_PP0P_/CLK at 0.5591, mean 0.4795; 18 of 659 port registers over
    rules/Short/M6 fail 1 in .../routing/violations.txt: merge.res_mark[99] and obstruction: ... at 106.328 124.560 um
    rules/Metal_Spacing/M2 fail 1 in .../routing/violations.txt: net15051 and obstruction: ... at 4.026 182.439 um

.. list-table::
   :header-rows: 1

   * - Figure
     - main_f23908e
     - main_ba7f7f6
   * - Setup at func SS (ps)
     - -40.6
     - +9.4
   * - Hold at func FF (ps)
     - +7.9
     - +3.4
   * - Port skew of ``clk`` at func SS (ps), limit 62.1
     - 39.5
     - 79.6
   * - Router markers
     - 0
     - 2
   * - Cells after synthesis, buffers and ties aside
     - 20,045
     - 20,681
   * - Placed cells of the top
     - 26,323
     - 27,178
   * - Power on the workload at TT (mW)
     - 160.17
     - 160.24
   * - IR drop
     - 0.85%
     - 0.69%

The check ``clocks`` fails on the port registers' clock skew. ``decided[3]``
and ``merge.next_slot[1]`` sit on leaves of the register tree that arrive 80
and 72 ps after the mean of the port registers at SS and TT. On f23908e the
same check read 39.5 ps over 653 port registers, against 659 now, and the
mean of their arrivals was 489.3 ps against 479.5 ps now. Which new port
registers moved the figure was not traced. ``routing``
fails on two router markers that the slew stage's reroute left against
obstructions, one of them an M6 short of a partition output net at the
partition's edge. The kit's deck passed on the windows it ran. ``record``
fails because the recorded figures are those of the last signed-off top, and
the figures of this run were not recorded.

``make checks`` on this layout passed all five checks, flat timing among
them at +6.6 ps of setup at func SS and +3.4 ps of hold at func FF. The scan
shift compared 40,632 bits on 18 chains. The partition, unchanged, gave
SIGNOFF PASS with 29 checks again at dd564fa (run
``partition_signoff_dd564fa``).

Hand-off and correlation
------------------------

``make handoff`` was built from this layout and the partition's run at
3bff214. The LEF, SDC and cell checks passed at both levels, and the
manifest records the top's SIGNOFF FAIL. ``make correlation`` found the
flow's endpoint slacks within 0.3 ps of sign-off's in functional mode, with
the SDC read after the parasitics, as the ECO stages read it.

::

    func  setup partition pin        3   11.3  +0.0  -0.0 to +0.0  +0.0  -0.0 to +0.0
    func  setup register to register 17   9.4  +0.0  -0.0 to +0.0  +0.0  -0.0 to +0.0
    func  hold  input port           11   3.4  +0.3  +0.3 to +0.3  +6.0  +6.0 to +6.0
    func  hold  register to register 9   13.1  -0.0  -0.0 to +0.0  -0.0  -0.0 to +0.0

Not done
--------

The port skew and the two markers were not repaired. Both would need an ECO
stage on the routed top, moving the late port registers to earlier leaves and
rerouting the marker nets with the obstruction strips of the slew stage.
