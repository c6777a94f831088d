Top ECO rounds and sign-off with the work estimates
===================================================

The routed top of run ``trial_column_dbc35ff`` was taken through the ECO
rounds, the threshold stage, the slew stage and the GDS with the committed
flow (run ``main_43c5e9b``). Its databases were copied into the main build,
where every stage up to the route had the same inputs by content, so
``make cluster-gds`` started at the first ECO round. The layout is clean
(0 router and 0 DRC violations), but sign-off fails it on two checks of its
own, the size of the top's logic and setup at SS (run
``cluster_signoff_43c5e9b``). The partition, which did not change, passed
again (run ``partition_signoff_43c5e9b``, SIGNOFF PASS, 29 checks, +17.4 ps
setup and +6.7 ps hold).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Total negative setup
     - Hold at FF
     - Router violations left
   * - Route (``trial_column_dbc35ff``)
     - -72.7 ps
     - -5,199.5 ps
     - -4.3 ps
     - 0
   * - ``7_eco``
     - -69.1 ps
     - -1,968.3 ps
     - +3.7 ps
     - 410
   * - ``8_timing_eco``
     - -64.1 ps
     - -3,054.5 ps
     - +7.8 ps
     - 0
   * - ``9_vt_eco``
     - -44.2 ps
     - -555.9 ps
     - +7.8 ps
     - 0
   * - ``10_slew_eco``, sign-off
     - -44.1 ps
     - 41 endpoints, -507.9 ps
     - +13.5 ps
     - 0

The first round stopped on DRT-1231 at an SI pin of the estimate table
(``scheduler.record[5].entry_estimate[0]``), took the wires off that
cell's nets and routed again, and ended with 410 markers, which the second
round's route cleared. The second round's repair reached -37.1 ps on
estimated wires, and its routed wires lost 27 ps of that. The threshold
stage moved 271 cells to a faster flavour.

Setup
-----

All 41 failing endpoints at func SS have the same startpoint,
``merge.rule_count[2]``, and end in the scheduler's work counters, its
running counters and the held-rule registers of the merge. The path runs
from the rule count through the comparison that tells whether a slot has
rules left, the choice of the oldest ready slot, the read of the estimate
table, the work sums and the choice between them. It is 45 cells deep.

::

    Startpoint: merge.rule_count[2]$_SDFFE_PN0P_
    Endpoint: scheduler.record[6].core_work[8]$_SDFF_PP0_
                          523.6  523.6   clock network delay (propagated)
                          437.8 1679.0   clock network delay (propagated)
                           39.2 1681.2   clock reconvergence pessimism
                                 -69.1   slack (VIOLATED)     after 7_eco
                                 -44.1   slack (VIOLATED)     at sign-off

The rule count's register is clocked 86 ps after the counters, of which the
common part of the tree gives back 39 ps. ``RULE_COUNT`` can be written only
while the cluster is quiesced (interface, "Register map"), so it does not
change while a slot is in use. A count of the rules left in each slot, set
from the rule count when the slot is allocated, would take the rule count
out of this path altogether. That is an RTL change and was not made here.

Size
----

Sign-off counts 24,512 cells in the top's synthesized netlist, buffers and
ties aside, against at most 21,000 (14,000 planned). The RTL of fc79f96 had
16,272. The increase is the scheduler's, which the project's synthesis
script maps, on its own, to 3,978 such cells at fc79f96 and 12,665 now.

To find what a leaner scheduler would give, variants of it were synthesized
in a scratch copy, alone and in the top, with the project's script (run
``trial_scheduler_area``). None of them was simulated, and none is in the
tree.

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Alone
     - Top
   * - RTL of fc79f96 (age order)
     - 3,978
     - 16,272
   * - Current RTL (7-bit estimates, 64 rules)
     - 12,665
     - 24,512
   * - A: estimates in units of 4 cycles (4 bits), rules left per slot, one comparison per pair of cores
     - 10,084
     -
   * - B: A, with the work set again from the held estimates at each result and no running counter
     - 9,608
     - 21,785
   * - C: B, with the run counted once its start delay has passed
     - 9,865
     - 21,880
   * - D: C, with a 32-entry table shared by rules r and r + 32
     - 8,908
     - 21,001
   * - E: B, with no table (each estimate taken from the learning register)
     - 7,856
     - 20,036

Even with no table the top stays within 1,000 cells of the limit, so the
work counters and the comparison of the cores' work, about 3,700 cells,
are the part to cut. Two observations on the counts. ABC's result can grow
for a change that removes logic (C against B). The clock period given to
ABC made no difference to the count (C gave 21,880 in the top at 1,241.2
and at 2,500 ps).

Other checks
------------

Sign-off passed the other 27 checks, among them DRC (0 markers judged),
clocks, electrical, IR drop (0.69%), gate-level simulation on the final
netlist (24 items), bench and mutants. ``record`` fails as well, since cell
area (4,463 against 3,287.9 um²), synthesized cells and setup moved past
2% of the recorded figures. They were not recorded, since this layout does
not pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``main_bd0558e`` (RTL of fc79f96)
     - ``main_43c5e9b``
   * - Synthesized cells, all and without buffers and ties
     - 18,311
     - 27,100 and 24,512
   * - Placed cells of the top
     - 22,797
     - 31,821
   * - Cell area
     - 3,287.9 um²
     - 4,463.0 um²
   * - Wire length
     - 453,121 um
     - 466,416 um
   * - Setup at SS and hold at FF
     - +1.2 and +11.9 ps
     - -44.1 and +13.5 ps
   * - Power at TT
     - 159.35 mW
     - 161.38 mW
   * - Static IR drop
     - 0.69%
     - 0.69%

Not done
--------

The hand-off, ``make correlation`` and the integration notes' figures were
not made from this layout, because the top's RTL has to change again for
its size. ``make checks`` was run on it (figures in ``runs/runs.csv``).
The picture ``runs/cluster_estimates_eco_43c5e9b.png`` shows the final
database.
