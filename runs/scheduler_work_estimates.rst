Scheduler core choice by estimated work left
=============================================

The age order of commit 112d942 kept three rules of 50 cycles at one header
every 21 cycles, but it did not mend the cause. A job is bound at dispatch to
a core, and once every core holds one the next job waits behind a running
rule. The age order sends it to the core whose running job started longest
ago. With rules of different lengths that is nearly always the core running
the long rule, since the cores running short rules finish and become young
again. One rule of 53 cycles, one of 26 and six of 8 at eight cores need 127
of the 168 core-cycles a header, yet the cluster took 29.45 cycles a header,
and 27.24 at six cores with four short rules.

Fix
---

Commit dbc35ff keeps an estimate for each rule, the cycles from start to
result of its last run that was not aborted, and for each core the estimates
of the jobs it holds less the cycles its running job has run. Cores rank by
that work left, then by jobs held, then by the age order. Two details came
from the bench. A job cannot start until 5 cycles after its dispatch, so a
start from idle, or from a queue that the job reached only just in time,
counts those cycles into the work and takes them out of the measured length.
Without that the lengths of one rule spread from 50 to 55 cycles. And work
left below 5 cycles ranks as 5, because such cores are all free before the
job can start. Without that, 41 and 42 rules of 4 cycles ran at 21.01 cycles
a header, over the limit, where the age order gave 21.00.

The same commit added the subtest ``mixed_rules`` to the ``pipeline`` run
and to ``make bench-six-cores``. It is the case above, 240 one-beat headers
back to back after a ``clk`` reset, with the rate taken over headers 40 to
239. The ``pipeline`` run now prints the larger of its two rates last, since
sign-off reads a run's last figure. Commit ed4e709 added ``idle_dispatch``
for a surviving mutant (below).

Results
-------

Each figure is the bench's ``FIGURE header_cycles``, built with Verilator,
with the RTL of 8dc8ab5 and of ed4e709. The last three rows come from a
scratch subtest that was not kept; its 12-rule mix has one rule of 62
cycles, one of 8 and ten of 4.

.. list-table::
   :header-rows: 1

   * - Case
     - 8dc8ab5
     - ed4e709
   * - ``mixed_rules``, eight cores
     - 29.45, BENCH FAIL
     - 17.50
   * - ``mixed_rules``, six cores
     - 27.24, BENCH FAIL
     - 19.07
   * - ``workload``
     - 12.85
     - 12.85
   * - ``short_rules``
     - 20.52
     - 20.52
   * - ``long_rules``, eight cores
     - 19.48
     - 19.54
   * - ``long_rules``, six cores
     - 18.66
     - 18.66
   * - 40, 41 and 42 rules of 4 cycles, eight cores
     - 20.00, 21.00, 21.00
     - 20.00, 21.00, 20.99
   * - 30 rules of 4 cycles, six cores
     - 20.00
     - 20.00
   * - 12-rule mix, eight cores
     - 21.70
     - 19.80

Three rules of 50 cycles run 0.06 cycles a header slower than with the age
order alone. With exact estimates the new order sometimes queues a job on a
core that then holds three, where the age order would have spread it, and
that costs a little later. The run still meets the limit.

The scheduler grew from 18,319 to 27,108 synthesized cells for the top
(2,212.6 to 3,217.4 um² in Yosys's count, 2,614 to 3,472 flops). Most of it
is the table of 64 seven-bit estimates with its two read ports, the
pairwise comparison of the work left, and the work counters.

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` at dbc35ff passed,
with survivors 2, 15 and 104. Survivor 2 inverted the reset condition of core
0's start delay, so that core 0 measured its rules with the lane and queue
cycles in. ``idle_dispatch`` offers 32 headers one at a time at eight cores
with rules of 32, 35 and 26 cycles, where the ninth job belongs behind the
32-cycle rule. With that mutant copied in by hand, headers 9, 14, 19, 24 and
29 took 75 cycles instead of 72 and the run failed. With the RTL it passes.
Sign-off's mutant run was not repeated on ed4e709 before the layout; its
figure is in the layout's record.

Limits
------

One estimate is learned a cycle, from the lowest-numbered core with a
result, and the others in that cycle are lost. Rules dispatched together to
idle cores end together, so in ``idle_dispatch`` the first three headers
after loading took 76 cycles before every rule had an estimate, and the
subtest leaves out its first eight headers. The first header after a reset
is dispatched by the age order alone. A rule whose length depends on the
header is ranked by its last run.
