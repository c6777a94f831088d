Scheduler work estimates in units of four cycles
================================================

The top laid out with the first form of the work estimates failed sign-off
on the size of its logic and on setup (``runs/cluster_estimates_signoff.rst``).
This change keeps the core choice by estimated work left and makes the
estimates cheaper, and it takes the rule count out of the dispatch path.

Changes
-------

The scheduler's RTL changed in four ways. The rest of the design did not.

* Estimates are kept in units of four cycles, rounded up, in 4 bits, and a
  longer run is held at 15 units (60 cycles). They were 7 bits in cycles.
* The estimate table has 32 entries, shared by rules r and r + 32, where it
  had 64.
* A core's work left is kept in the same units and counts down one unit at
  every fourth cycle. At each result it is set again from the estimates of
  the jobs the core still holds, with the next job's start delay rounded up
  to units. The running counter of the running job's share is gone, and with
  it the subtraction of that share at a result.
* Each slot counts the rules it has left, set from ``RULE_COUNT`` when the
  slot is allocated. The test for a ready slot and for a second rule reads
  that count and no longer compares the next rule with ``RULE_COUNT``.
  ``RULE_COUNT`` can be written only while the cluster is quiesced
  (interface, "Register map"), so both tests give the same answer as before.

The pairwise comparison of two cores now compares the work with the tie
break appended as its lowest bit, one comparison for each pair. A run's
length is counted only once its start delay has passed, so no subtraction is
needed when it is learned.

Area
----

Cells of the synthesized netlist, buffers and ties aside, by the project's
synthesis script (run ``trial_scheduler_area`` for the scheduler alone,
``main_43c5e9b`` and the run of this commit's top for the top):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scheduler alone
     - Top
   * - Age order (RTL of fc79f96)
     - 3,978
     - 16,272
   * - First work estimates (dbc35ff)
     - 12,665
     - 24,512
   * - This change
     - 8,324
     - 20,556

The top stays 444 cells under the limit of 21,000. Yosys's area of the top
fell from 3,217.4 to 2,720.8 um².

Rates
-----

The project's bench, all twelve sign-off runs and ``make bench-six-cores``,
passed on this RTL with Verilator. The figures that changed are in bold.

.. list-table::
   :header-rows: 1

   * - Case
     - Age order (RTL of fc79f96)
     - First estimates (4dba695)
     - This change
   * - ``workload``
     - 12.85
     - 12.85
     - 12.85
   * - ``short_rules``, 39 rules
     - 20.52
     - 20.52
     - **20.54**
   * - ``pipeline``, three rules of 50 cycles
     - 19.48
     - 19.54
     - 19.54
   * - ``pipeline``, 53, 26 and 8 cycles
     - 29.45
     - 17.50
     - 17.50
   * - six cores, two rules of 56 cycles
     - 18.66
     - 18.66
     - 18.66
   * - six cores, 53, 26 and 8 cycles
     - 27.24
     - 19.07
     - **19.17**
   * - 12-rule mix (scratch), eight cores
     - 21.70
     - 19.80
     - 19.77

A scratch copy of the bench also ran 40, 41 and 42 rules of 4 cycles at
eight cores (20.00, 21.00 and 21.00 cycles a header, against 20.00, 21.00
and 20.99 with the first estimates) and 30 such rules at six cores (20.00).
The specification's example of a 59-cycle rule and seven of 8 cycles at six
cores, one header at a time, gave the latency 81 for the first header and 73
for every later one, as the specification states.

Two cases are slower than with the first estimates. ``short_rules`` loses
0.02 cycles a header against the age order as well, and the six-core mix
0.10. Both stay under 21.

Layout
------

The top was run from synthesis on this RTL with the committed flow (run
``main_11cde4e``). The strip held 14,027 cells at placement, where the first
estimates had put 20,901 there.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial_column_dbc35ff`` (first estimates)
     - ``main_11cde4e``
   * - Setup and hold at global route
     - -32.9 and +10.6 ps
     - -31.2 and +8.5 ps
   * - Detailed route
     - 0 markers after 9 iterations
     - 4 markers after 21 iterations
   * - Setup and hold after detailed route
     - -72.7 and -4.3 ps
     - -38.6 and -2.6 ps, TNS -2,072 ps

The worst path after detailed route runs from ``merge.result_rule[17]`` to
``merge.best_mark[17]``, no longer through the scheduler. The router's last
markers were three shorts and one spacing error on M3.

Not done here
-------------

The layout's ECO rounds were running when this record was committed, so
neither its sign-off nor ``make checks`` nor the hand-off was made on this
RTL.
