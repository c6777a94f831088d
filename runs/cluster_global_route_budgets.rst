Top global route on sign-off's port budgets
===========================================

The port budgets of the top refer to a register chosen by ``at_mean_arrival``
of sign-off's SDC helper, which measures the clock arrivals when the SDC is
read. The ECO stages already read the SDC after the parasitics
(``runs/flow_signoff_correlation.rst``). The global-route stage still read it
before any wire delay, so its repair worked on output budgets about 9 ps
looser than sign-off's, and the route stage's report did the same.

Change
------

``flow/cluster/global_route.tcl`` reads the SDC again after the first
``estimate_parasitics -global_routing``, ahead of its repair, and
``flow/cluster/route.tcl`` reads it again after the SPEF, ahead of its report.
The database that the route stage writes comes before its extraction and is
not affected by the second read. ``make signoff`` then built both levels from
an empty ``build/`` at commit 8eb344d (run ``main_8eb344d``, 10:25 to 13:43),
and a whole sign-off run of the top with ``--record`` followed on the same
database (run ``cluster_global_route_budgets_signoff``).

The partition's flow did not change, and its flow figures after the ECO
(+12.6 ps setup, +7.8 ps hold) and its sign-off verdict repeat the earlier
build's.

Results
-------

Flow figures are the flow's extraction with the SDC read after the
parasitics. The earlier column is the touched-net ECO chain of
``runs/cluster_eco_touched_nets.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bb1c55e)
     - After (8eb344d)
   * - Global route after repair: setup, hold (estimated)
     - not read on these budgets
     - +3.3 ps, +3.7 ps
   * - First round: cells changed, nets touched
     - 670, 1,203
     - 677, 1,214
   * - After the first round: setup, hold, slews
     - +6.1 ps, +0.4 ps, 64
     - -17.0 ps, -10.5 ps, 48
   * - Second round: cells changed, nets touched
     - 274, 520
     - 349, 674
   * - After the second round: setup, hold, slews
     - +5.1 ps, +15.0 ps, 2
     - +6.1 ps, +13.7 ps, 0
   * - Slew stage: buffers added
     - 2
     - 0
   * - Final flow figures: setup, hold
     - +4.7 ps, +14.6 ps
     - +4.2 ps, +13.7 ps
   * - Sign-off: setup at SS, hold at FF
     - +8.3 ps, +14.0 ps
     - +4.6 ps, +13.7 ps
   * - Flat timing: setup at SS, hold at FF
     - +4.2 ps, +6.6 ps
     - +0.5 ps, +6.6 ps
   * - Placed cells of the top
     - 23,502
     - 23,523

The worst setup path is the same at sign-off and in flat timing, from
``core[7]``'s ``scan_out[0]`` to the port ``scan_out[14]``::

  slack  max  output setup  0.004603  scan_out[14]  core[7].partition/scan_out[0]

The path is the partition's clock to ``scan_out[0]`` arc, a wire across the
top and the output budget. Neither ECO round finds a repair on it, so it
keeps what the route gives, 3.7 ps less than in the earlier build. Register
paths start at +16.5 ps. The first round now leaves hold at -10.5 ps, which
the second round repairs with 152 hold buffers. The two
nets from ``core[4]``'s constant ``res_cause[5:4]`` met the slew limit
without the slew stage's buffers this time.

What was not checked
--------------------

* The global-route stage's estimated budgets were not compared with
  sign-off's endpoint by endpoint, and ``make correlation`` was not run on
  this build.
* No clean clone has built this commit. The build above started from an
  empty ``build/`` in the main checkout.
* Release 1.0 stays commit 12b6033, built on the earlier flow. This build has
  not had ``signoff run --release`` or ``make handoff``.
