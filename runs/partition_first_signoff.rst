Partition: first sign-off run on a routed database
==================================================

The first routed ``cpfc_partition`` (clock tree, global and detailed route,
fill; commit f7a5dc2, zero router violations) was judged by ``signoff run``
with the function group left out, since bench, coverage and mutants had
passed in CI, and with DRC and LVS left out, since no GDS had been written.
The run read a saved copy of that routed database. This
database was routed before the scan stitching removed the RTL's tie buffer
behind each scan output, so it is superseded, but its timing and layout
figures decided that the partition needs no ECO once it is rebuilt.

Timing, layout and logic
------------------------

Seventeen checks passed, among them slack, clocks, electrical, equivalence,
the RTL comparison, crossings, routing, grid, power and IR drop::

  PASS  slack        36 of 36 items passed, 633 s
  PASS  ir           2 of 2 items passed, 702 s
          note: static, with ideal supplies: VDD over its 14 pin shapes on M6
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  rtl          6 of 6 items passed, 610 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +16.0 ps
   * - Hold slack, func, FF
     - +5.7 ps
   * - Mean register clock arrival, SS and FF
     - 233.2 ps and 134.3 ps
   * - Clock skew and clock-pin slew (typical)
     - 40.2 ps and 19.6 ps
   * - Power on the ``workload`` run
     - 19.35 mW, of it 17.23 mW in the SRAMs (3 mW and 1.5 mW each by the specification)
   * - Static IR drop
     - 0.66% (4.65 mV), against the partition's share of 1.0%
   * - Utilization (cells, taps and SRAMs over the core)
     - 51.2% on a 99.09 x 72.36 um core
   * - Placed cells, synthesized cells
     - 21,064 and 18,601

Every figure that touches the SRAMs rests on their typical-only views, so it
is an estimate.

Failures and what followed
--------------------------

* ``structure`` found each ``scan_out`` on two drivers, the chain's last flop
  and the RTL's tie buffer, which the stitching had left on a net with the
  port's name. The stitching now removes that buffer (commit 92f016e), and
  the partition is being routed again with it. It also reported the constant
  ``res_cause[5:4]`` and the unread ``scan_mode``, which the configuration
  now lists with their reasons.
* ``gatesim`` failed every run at cycle 6 or 7 on an AXI4-Lite write response.
  The bench released its start-up reset after three ``clk_axil`` cycles,
  under the interface's four, and judged the response channel before the
  slave had been reset. The bench now holds the reset twelve ``clk`` cycles
  and judges nothing there before it has acted.
* ``size`` failed on its own pending row, which named a locked limit under
  which nothing fails. That row now stands under a key of the project's own.

DRC and LVS were not run, and the ECO stage was not needed for timing.

Rebuilt partition
-----------------

The partition was routed again from placement with the scan-output fix
(zero router violations after the stubborn-tile passes), written to GDS, and
judged by a whole ``signoff run`` at commit 0ec0355 with this session's bench.
Twenty-seven checks passed, among them bench, gate simulation, coverage,
mutants, structure, equivalence, slack, clocks, power, IR drop, DRC and LVS.
The one error was ``record``, since ``runs/signoff.csv`` did not exist yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for partition: run once with --record, and commit it
  figures: ... cell_area_um2=2476.8 ... power_mw=19.351 period_ns=1.2412 setup_slack_ns=0.01146 hold_slack_ns=0.004452

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed database
     - Rebuilt with the scan-output fix
   * - Setup slack at SS
     - +16.0 ps
     - +11.5 ps
   * - Hold slack at FF
     - +5.7 ps
     - +4.5 ps
   * - Checks failed
     - structure, gatesim, size
     - record only
   * - Power on ``workload``
     - 19.35 mW
     - 19.35 mW

DRC ran on 36 of the die's 88 windows, as sign-off draws them, and left
10,715 markers in 12 rules that stock blocks break too. LVS traced metal and
vias to the cells' pins, since the kit has no LVS deck, and took the SRAMs as
their LEF pins.

A second whole run with ``--record`` wrote ``runs/signoff.csv`` from the same
database and gave the partition's verdict::

  SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
