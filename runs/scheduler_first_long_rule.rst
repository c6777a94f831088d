Dispatch from the first long rule
=================================

A header's rules went out two a cycle in rule order, each bound to a core as
it went. When a long rule came after short ones, the short rules took the
cores that were idle or about to free, and by the time the long rule went out
every core held 16 to 20 cycles of work. The long rule was queued behind one
of them, the header held its slot for 84 cycles or more, and four slots then
allowed less than one header every 21 cycles. Two rule sets inside the
condition that the interface's Latency section stated showed it. Case E has
eight rules of 14, 5, 14, 14, 32, 17, 11 and 53 cycles at eight cores (160
core-cycles, ``L`` = 70 alone), and case F six rules of 44, 5, 14, 5, 5 and 47
cycles at six cores (120 core-cycles, ``L`` = 63 alone).

Change
------

A rule is long when its estimate is 12 units (45 cycles) or more. The
scheduler keeps the lowest-numbered long rule as estimates are learned and
gives it up when that rule reports a shorter run. A slot takes it as its
first rule when it is allocated, dispatches to the last rule and wraps round
to rule 0. Each slot keeps a flag for lane b wrapping round, so the rules of
both lanes still come from registers ahead of the lane enables, and the rule
loader gives lane b the PC of rule 0 on a wrap. The merge's count of rules
dispatched from rule 0 reads zero until a slot has wrapped, so verdicts are
unchanged and a match ahead of the first long rule is decided later.

Rotating to the longest rule instead also mended cases E and F, but moved a
56-cycle rule behind the 59-cycle one to the end of its header: set 61 of the
seed-3 lengths sweep below went from 20.41 to 22.03 cycles a header. Starting
at the first long rule leaves every long rule where rule order puts it.

The top's synthesis depends on how the same logic is written, by up to 480
cells between equivalent forms. Of 32 equivalent codings of the change, the
committed one gave 20,689 cells of the top's own logic, the smallest, against
20,681 before and the limit of 21,000. The seed-3 lengths sweep below gave the
same rate, set by set, for the committed coding and for the first one tried.

Rates
-----

Cycles a header from the project's bench with Verilator, at eight cores
unless marked. The cases E and F are the new subtest ``long_rule_late``, which
runs in the pipeline run and in ``make bench-six-cores``.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (2e21d95)
     - After
   * - ``long_rule_late``, case E
     - 21.21
     - 20.12
   * - ``long_rule_late`` at six cores, case F
     - 21.59
     - 20.47
   * - ``long_after_short``
     - 20.03
     - 17.69
   * - ``long_after_short`` at six cores
     - 18.25
     - 17.16
   * - ``long_rules`` in the pipeline run
     - 19.53
     - 19.53
   * - ``mixed_rules``
     - 17.51
     - 17.51
   * - ``long_rules`` and ``mixed_rules`` at six cores
     - 18.66, 18.66
     - 18.66, 18.66

On the old RTL the pipeline run stops at ``long_rule_late`` with ``BENCH FAIL
long rule late takes 21.21 cycles a header``. The new subtest runs last in
the pipeline, since ``idle_dispatch`` reads the estimates that the runs before
it leave. Placed before it, a stale long rule 7 from case E started
``idle_dispatch``'s headers from rule 7 and its latencies read 76 against 72.

Random rule sets from ``tb/rate_sweep.py``, each judged by the bench's own
core-cycles and lone-header latency. The lengths draw gives each rule its own
length, a third of them 26 to 65 cycles and the rest 5 to 17, in random order,
from 75% to 100% of 21 x ``NUM_CORES`` core-cycles. The long draw builds each
set round one to three rules of 47 to 65 cycles, from 90% to 100% of 20 x
``NUM_CORES``. The tables draw is the sweep's earlier one. The old RTL ran
through ``--rtl`` with the files of 2e21d95. "Held" is the interface's
condition as it now stands: at most 20 x ``NUM_CORES`` core-cycles, at most
one rule of 45 cycles or more, and ``L`` + 3 at most 75. "Required" is 21 x
``NUM_CORES`` and 84 cycles.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Held sets, over 21 before and after
     - Required sets, over 21 before and after
     - Slowest required set, before and after
   * - long, seed 1, 200 sets
     - 103, 4 and 0
     - 191, 23 and 1
     - 23.35 and 21.70
   * - lengths, seed 3, 90 sets
     - 47, 1 and 0
     - 90, 13 and 4
     - 23.38 and 22.12
   * - lengths, seed 4, 150 sets
     - 93, 0 and 0
     - 150, 17 and 9
     - 23.12 and 22.83
   * - tables, seed 5, 60 sets
     - 45, 0 and 0
     - 58, 3 and 2
     - 21.88 and 21.76

Over all 500 sets, 269 ran faster, 193 the same and 38 slower, by up to 0.62
cycles. Two of the slower ones met the rate before and miss it now, both
between 20 and 21 x ``NUM_CORES`` core-cycles with a rule of 38 or 44 cycles
at rule 0 and a long rule at rule 1 (lengths seed 4, sets 1 and 135, 20.74 to
21.11 and 20.76 to 21.21). The change moves that rule 0, just under the
threshold, to the end of its header behind the short rules. The long draw
with the old RTL is the check seen to fail: ``rate sweep FAIL: 4 of 103 sets
inside the held condition run slower than 21 cycles a header``.

The condition was narrowed to one long rule because a second long rule late
in rule order still waits. Rules of 47, 14, 14, 14, 11, 5 and 53 cycles at
eight cores (``+test=rate_case +turns=15,4,4,4,3,1,17``) use 158 core-cycles
with ``L`` = 70 and run at 21.18 cycles a header, inside the condition that
the interface stated before.

What is still open
------------------

The rate still falls short inside the requirement's 21 x ``NUM_CORES``
core-cycles and the slots' 84 cycles: 16 of the 489 required sets above ran
slower than 21 cycles a header, up to 22.83. They are sets with a second long
rule late in rule order, a rule just under 45 cycles behind short ones, or
work between 20 and 21 x ``NUM_CORES`` core-cycles, where some sets run
slower even with no long rule. Each core's job is still bound at dispatch,
and only the first long rule moves. Dispatch longest first, or binding jobs
as cores free, would need a sort or a pool of waiting jobs that the top's 311
cells of margin under its size limit do not hold.

The interface's condition is measured, not proven. The sweeps of this change
were run with ``make rate-sweep`` and those of 2e21d95 with the script's
``--rtl`` option, six sets at a time. Their result files are not committed.
