Slot choice ahead of the dispatch path
=====================================

Cause
-----

Sign-off of the top's layout of f23908e (run ``cluster_signoff_f23908e``)
left six endpoints under zero at func SS, the worst at -40.6 ps. All of them
were core 3's work counters in the scheduler and one ``held_rule`` register,
reached from the slot pointer ``next_slot`` (named ``merge.next_slot`` in the
netlist), from the slots' ``written`` and ``complete`` bits and from
``rules_left``. The slot choice rotated the four slots' readiness by
``next_slot`` and picked the first ready one, and everything that dispatch
decides in the same cycle hangs behind it: the rule number, both estimate
reads, the lane swap, the lane enables and the sums into the work counters.
The ECO rounds had brought the path from -67.8 ps to -40.6 ps and no further.

Change
------

A slot's readiness is now a register, loaded with the value the slot will
have in the next cycle. The terms are those of the old choice, taken after
this cycle's events: the header's last beat (``finish``), the partitions'
store (``store``), the merge's decision in this cycle (``deciding``, a new
port of ``cpfc_merge``), and the rules left after this cycle's dispatch,
which only the chosen slot can change, by one or two. The oldest ready slot
is found from six stored allocation-order bits, one for each pair of slots,
set when a slot is allocated. A slot allocated in a cycle is not ready in the
next, and slots are allocated in turn, so allocation order and the rotation
from ``next_slot`` rank every ready slot alike.

Registering the chosen slot itself was tried first. Alone, the scheduler's
worst path fell from 1,035 ps to 861 ps after synthesis, before placement.
The top then synthesized to 21,599 to 21,751 cells in four forms of it,
over sign-off's 21,000, although the generic netlist before mapping grew by
only about 150 gates. Keeping the rotation over registered readiness cost
304 cells and gained nothing (1,040 ps), since the rotation remained.

Logic of the same function gave quite different counts after the mapper,
depending on how the allocation order was written. The form committed is the
smallest of those tried.

.. list-table::
   :header-rows: 1

   * - Form of the allocation order
     - Top cells, buffers and ties aside
   * - twelve bits, two-dimensional array (Icarus cannot build it)
     - 20,907
   * - twelve bits, flat vector
     - 20,981
   * - twelve bits, one register per pair
     - 21,023
   * - twelve bits, unpacked array
     - 21,164
   * - six bits as in the age order, comparison in generate blocks
     - 21,013
   * - six bits as in the age order, comparison in a loop (committed)
     - 20,681

The top's synthesis is 20,681 cells against 20,045 before, 319 under the
limit. That margin is of the order of the spread in the table, which a later
change of the top's RTL should expect.

Checks
------

Each bench run was built twice from scratch copies of the RTL, once as
committed before the change and once with the change and the old
combinational choice beside it, printing any cycle where the registered
readiness or the chosen slot differed. The twelve sign-off runs, the three
six-core runs and nine rate cases printed identical output in both, with no
such cycle. A planted fault (the merge's decision left out of the
readiness) printed eight differing cycles in ``short_rules``. The scratch
copies are not in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - f23908e
     - ba7f7f6
   * - Scheduler alone after synthesis, worst path, unplaced (ps)
     - 1,035
     - 959
   * - Worst path of the scheduler alone starts at
     - ``rules_left``
     - ``least_kept``
   * - Top cells after synthesis, buffers and ties aside
     - 20,045
     - 20,681
   * - ``workload`` / ``pipeline`` figures (cycles a header)
     - 12.85 / 20.03
     - 12.85 / 20.03
   * - Mutants all / control (run ``cluster_function_ba7f7f6``)
     - 96.7% / 95%
     - 96.7% / 95%
   * - Line / branch coverage
     - 99.0% / 98.4%
     - 99.1% / 98.4%

The same two survivors remain (15 and 104, both outside the scheduler).
