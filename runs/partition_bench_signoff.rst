Partition bench in the partition's sign-off
===========================================

The partition level's sign-off ran only the cluster bench, with the partition
as ``dut.core[0].partition``. The cluster bench cannot show a field of a
partition result that the merge ignores, so one mutant survived although the
partition's own bench caught it: cause 4 instead of 0 on an aborted result. The
partition bench could not stand beside the cluster bench, because it ended with
its own pass line, had no watchdog and read the stack SRAM's write enable
inside the partition.

The partition bench now runs as a second bench of the partition level, with
``+seed=1`` and ``+seed=2``. Its changes are these:

* It ends with ``BENCH PASS``, and each error, a watchdog at 1,000,000 cycles
  and a failing end print ``BENCH FAIL``. It takes the clock period from
  ``+period_ns``, 1.2412 ns by default.
* A trapping store was shown to write nothing by counting the stack SRAM's
  write enables. The bench now shows it at the ports. A job reads every stack
  byte that it has not stored as zero ("Cancale-PFC interface", section "Job
  execution"), so only a job that starts in the trap's cycle could see
  such a write. A reader is queued behind the trapping job, loads all 64 stack
  words and must pass. Two trapping jobs are used: a doubleword store at
  ``r10-12`` and a word store at the stack top.
* The count of stack writes stays in the bench, built only with
  ``STACK_WRITE_PROBE``, because it also catches a stray write that no later
  job reads. ``tb/partition/run.sh`` defines it, and ``make ci`` now runs that
  script with seed 1. With its condition inverted in a scratch copy the run
  ended ``BENCH FAIL edge 5604: dw store at r10-12: 0 stack writes``.

Each run takes under a second, for 202,000 to 221,000 cycles (run
``partition_bench_signoff``). The new check was tried on a copy of the RTL in
which a trapping store still reaches the memory stage, where both readers
fail.

Results
-------

Sign-off's design, bench, coverage and mutant checks passed on the partition,
with the same draw as before::

  PASS  coverage     3 of 3 items passed, 106 s
  PASS  mutants      2 of 2 items passed, 152 s
          all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Cluster bench only
     - With the partition bench
   * - Lines covered
     - 645 of 647
     - 647 of 647
   * - Branches covered
     - 265 of 270
     - 269 of 270
   * - Mutants caught, all modules
     - 28 of 30 (1 set aside)
     - 29 of 30 (1 set aside)
   * - Mutants caught, control
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)

Mutant 2 (cause 4 on an aborted result) is now caught by the partition bench,
whose scoreboard requires zero fields in every aborted result. The
cluster level's design and bench checks still pass.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - partition 11
     - Write clock of the header SRAM inverted (the clock net is named after a
       register-file clock gate's input)
     - The write lands half a cycle early with the same data. Only a read of
       the same word at the same edge would return the new word, and the
       interface (section "Where requests meet") rules out a header write
       meeting a core's read of its slot.
   * - partition 103
     - ``!execute_load`` stuck at 1 in ``execute_produces``
     - An instruction that reads the destination of a load in E is held by the
       load-use stall, so its forward flag goes into a bubble. The only
       encodings that read a register without being held are the undefined
       exits of the jump classes, which trap with cause 1 whatever their
       operands.

Neither was proved equivalent, and no test was added for them.

A whole sign-off run of the partition at 1ba23a0, on the same database as
before, then passed with the new bench in place (run
``partition_bench_signoff_full``)::

  PASS  mutants      2 of 2 items passed, 493 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

What failed or went unchecked
-----------------------------

* Sign-off counts an extra bench for coverage and mutants but not at a
  release, where the cluster bench alone gives 93.3% of all mutants and 95% of
  the control set, with mutant 2 a survivor.
* Gate-level simulation does not run the partition bench, and it was not run
  on netlists here.
