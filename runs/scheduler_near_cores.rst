Core choice near the least work left
====================================

With the work estimates of 11cde4e a job still went to a core with far more
work left than another core whenever the cores with little work already held
three jobs. The ranking then chose the best of the cores that still had room,
which could be one running a long rule, and the job was queued behind it. A
rule set of eleven 8-cycle rules and a 53-cycle rule at eight cores ran at
24.64 cycles a header after two headers alone, and seven 8-cycle rules with a
47-cycle rule at six cores at 21.93.

Changes
-------

The scheduler's RTL changed in three ways (914bd80, eef91b9, 4b24196,
f23908e).

* A core takes a job only while its work left is at most 3 units above the
  least work left of any core, full or not. The least core is the one ahead
  of all others in the existing ranking, which is a total order. Otherwise the
  job waits for a near core to free an entry.
* When both lanes dispatch and the second rule has the larger estimate, the
  two rules change places, so that the long rule takes the first core.
* The least work left is registered, the lane enables come from a count of
  the eligible cores rather than from the lanes' core vectors, and the swap is
  decided before the slot choice is known.

The last point is a timing repair. With the least work taken in the same
cycle, the ranking sat twice on the dispatch path, and placement of eef91b9
started repair at -1,296 ps and ended at -43.4 ps on the work counters,
against -1,061 ps and +11.0 ps for 11cde4e. With the registered value and the
counted enables, placement of 4b24196 ended at +1.2 ps, but after its clock
tree the work counters read -84.4 ps from ``merge.next_slot`` and -75.7 ps
from the slots' rules-left counts, through the slot choice into lane b's
enable and on into the swap, against +417 ps from the estimate table. In
f23908e the swap needs only two eligible cores and the two estimates, so the
slot choice meets it at the last gate. The last rule of an odd count can then
go to the second core when the table entry after it holds a larger estimate.
The bench gave the same figures with and without the register to within 0.07
cycles a header, and the same to the hundredth before and after f23908e.

A limit of 2, 3, 4 and 5 units was tried, and limits on the work left alone
(4 and 6 units, and 6 units together with 3 above the least). Three units
gave the lowest rate on the six-core case and came within 0.04 cycles of the
lowest on the eight-core one, and the absolute limits mended none of the
random sets below that still missed.

Rates
-----

Cycles a header from the project's bench with Verilator. The pipeline run,
all twelve sign-off runs and ``make bench-six-cores`` pass on f23908e.

.. list-table::
   :header-rows: 1

   * - Case
     - 11cde4e
     - f23908e
   * - ``workload``
     - 12.85
     - 12.85
   * - ``short_rules``, 39 rules
     - 20.54
     - 20.53
   * - ``long_rules``, three rules of 50 cycles (pipeline run)
     - 19.54
     - 19.53
   * - ``mixed_rules``, 53, 26 and 8 cycles
     - 17.50
     - 17.51
   * - ``long_after_short``, eleven of 8 cycles and one of 53
     - 24.64
     - 20.03
   * - Six cores, ``long_rules``, two rules of 56 cycles
     - 18.66
     - 18.66
   * - Six cores, ``mixed_rules``
     - 19.17
     - 18.66
   * - Six cores, ``long_after_short``, seven of 8 cycles and one of 47
     - 21.93
     - 18.25

``mixed_rules`` at eight cores is 0.01 cycles a header slower than before, two
cycles over the 200 headers measured. 40, 41 and 42 rules of 4 cycles ran at
20.00, 21.00 and 21.00 before and after, in a scratch copy of the bench.

Random rule sets
----------------

To find the rule sets that the scheduler holds to the rate, a scratch copy of
the bench ran random sets of counted loops with one-beat headers, two headers
alone and then 240 back to back, measured as ``mixed_rules`` is. A set has 4
to 20 rules, each one of three loops drawn from rules of 2, 5, 8, 11, 17, 26,
35, 44, 53, 59 and 68 cycles, at six, seven or eight cores, and uses 5 to 21
core-cycles a header for each core. ``L`` is the larger latency of the two
headers alone. All on 4b24196's RTL, and the eight-core and six-core sets
again on f23908e with the same rates:

.. list-table::
   :header-rows: 1

   * - Sets
     - Count
     - Over 21 cycles a header
     - Slowest
   * - All
     - 1,490
     - 109
     - 24.70
   * - Within 21 x ``NUM_CORES`` core-cycles and ``L`` + 3 of 84
     - 1,407
     - 40
     - 22.67
   * - Within 20 x ``NUM_CORES`` core-cycles and ``L`` + 3 of 75
     - 1,215
     - 0
     - 21.00

By core count, the second row's misses are 20 of 502 sets at eight cores
(slowest 22.67), 11 of 478 at seven (22.40) and 9 of 427 at six (21.99). The
same sets on the RTL of 11cde4e missed 46 times at eight cores (slowest
29.43) and 28 times at six (26.16). Seven cores were not run on it.

The misses that remain are sets whose long rules come late in rule order at
nearly full use of the cores. A job is bound to a core when it is
dispatched, so the short jobs ahead of a long rule take every core that is
nearly free, and the long rule queues behind one of them. The interface's
Latency section and the specification's Dispatch section state the third
row's condition, and the README lists the rest as a miss against the
requirement.

Not checked
-----------

The random sets were run on a scratch copy of the bench that is not in the
repository, and ``L`` was measured once for each set. No set was run with
multi-beat headers, matches or loads. The condition of the third row is what
these sets showed, not a proof.
