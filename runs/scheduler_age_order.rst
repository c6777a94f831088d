Scheduler core choice by age
============================

A rule set of two or three rules of about 50 cycles a header fits well inside
the 168 core-cycles that eight cores give at one header every 21 cycles, yet
the cluster ran it at about 23 cycles a header. The cause was the
scheduler's core choice. Cores were ranked by the number of jobs they held,
ties went to the lowest index, and a job stays on the core it is given. Once
every core held a running job, the next job was queued behind the
lowest-numbered core that held one, even when that core had only just started
its rule while other cores were about to finish. The job then waited up to a
whole rule, its slot was held that much longer, and the four slots ran out.

Fix
---

Commit 112d942 gives the scheduler an age order of the cores, one stored bit
for each pair. A core becomes the youngest when it is given a job while idle
or when a result leaves it, since it then starts its next held job. Cores
still rank first by the jobs they hold, so the short-rule case keeps its two
queued entries a core. Among cores that hold the same number, lane a takes
the oldest and lane b the next. A lane now dispatches only when a core was
chosen.

The bench gained the subtest ``long_rules`` (commit ef6c216), which runs last
in the sign-off run ``pipeline`` at eight cores and alone at six cores in
``make bench-six-cores``. It offers 240 one-beat headers back to back with
``desc_ready`` high, checks every descriptor against the model and prints
``FIGURE header_cycles`` over headers 40 to 239. At eight cores the program
is three rules of 50 cycles, at six two rules of 56 cycles.

Results
-------

Each figure below was printed by the bench, built with Verilator, once with
the scheduler of 00871ba and once with that of 112d942.

.. list-table::
   :header-rows: 1

   * - Run
     - 00871ba
     - 112d942
   * - ``long_rules``, eight cores (in ``pipeline``)
     - 23.02, BENCH FAIL
     - 19.48, BENCH PASS
   * - ``long_rules``, six cores (``make bench-six-cores``)
     - 23.98, BENCH FAIL, make stops
     - 18.66, BENCH PASS
   * - ``workload``, firewall rules
     - 12.85
     - 12.85
   * - ``short_rules``, 39 rules of 4 to 6 instructions
     - 20.63
     - 20.52

With the mended scheduler, ``signoff run --only design,bench`` passed 14 and
16 items (``bench_max_header_cycles`` 20.52, from ``short_rules``) and
``--only coverage,mutants`` passed with the same two cluster survivors as
before, 15 and 104. In a Yosys trial of the scheduler alone, mapped to
generic gates, it grew from 2,375 to 2,801 gates and its longest path stayed
at 36 levels.

Limits
------

The scheduler cannot know how long a running rule has left. With rules of
very different lengths a job can still wait behind a long rule that started
earlier while another core would be free sooner. The bench does not run such
a set against the rate. ``short_rules`` fails at six cores (27.18 cycles a
header, 27.19 before the fix), because its rules need 156.7 core-cycles a
header against the 126 of six cores, and so only ``long_rules`` is held at
six cores.
