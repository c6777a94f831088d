Release 1.1
===========

Release 1.1 has not been signed off. Its first release build, of commit
b2f2120 (run ``release_b2f2120``), gave SIGNOFF PASS with ``--release`` at the
partition and SIGNOFF FAIL at the top, on setup and slew. ``make release``
stops at the first level that does not pass, so the own checks and the
hand-off were not run on it. This record gives how the build was made, what
each level gave and what failed.

The build
---------

The build was made in a clean clone of the repository, whose ``build/`` was an empty folder, and nothing
else wrote to it. It was made in steps across four commits, since the top's
last stages were changed while the partition and the top's first stages
were being built. Each step was a ``make`` of the same folder, and make
decides by the content of each stage's inputs, so a stage made at an earlier
commit was kept only where none of its inputs had changed by b2f2120.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Stages made
     - Time
   * - 90a6c9f
     - ``make partition``
     - The partition from synthesis to GDS and its three timing views
     - 05:25 to 06:14
   * - 90a6c9f
     - ``make cluster-vt-eco``
     - The top from synthesis through global route. It was stopped by hand in
       detailed route at about 06:40, to free memory for a trial of the last
       stage on another build.
     - 06:14 to 06:40
   * - 7d213eb
     - ``make cluster-vt-eco``
     - Detailed route (07:51). The first ECO round then stopped on DRT-1231
       (a pin without an access point), which the stage's retry could not
       read from the error.
     - 07:05 to 08:08
   * - b2f2120
     - ``make release``
     - Nothing at the partition. The top's two ECO rounds, the threshold and
       slew stages, its GDS and extraction, then ``signoff run --release`` of
       each level.
     - 08:26 to 10:08

The steps at 7d213eb and b2f2120 changed no input of the partition's stages
or of the top's stages through detailed route, and make redid none of them.
The partition's figures in ``runs/signoff.csv`` were recorded from this
build's partition at 90a6c9f (run ``partition_record_90a6c9f``), before the
release run.

Verdicts
--------

::

  SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL  electrical   11 of 13 items passed, 114 s
          fail slew/func/SS: 10 pins over; worst _19708_/B2 0.3505 ns (at most 0.32), _26000_/A1 0.3366 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed, 114 s
          fail setup/func/SS: -0.026042 ns (at least 0), hdr_tvalid to slicer.beat_data[12]$_DFFE_PP_/D; 20 of 6361 endpoints miss, by 0.2225 ns in all
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: -0.026042, recorded as 0.004603 (within 0.0248)
  SIGNOFF FAIL cluster (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no lock beside it, so the lock check was not applicable at
either level. The partition's release run compared every recorded figure
with ``runs/signoff.csv`` and passed ``record``. The top's failed it on setup
alone, 30.6 ps below the recorded +4.6 ps, against a bound of 24.8 ps. Clocks,
routing, DRC in 238 of 1,190 windows, LVS, IR drop, power and the function
checks passed at the top.

The top's misses
----------------

The top's setup misses are on the ``hdr_tvalid`` fanout into the slicer's
beat registers. ``hdr_tvalid`` arrives 500 ps after the reference edge and
reaches the 256 beat enables through a tree of SLVT ``BUFx16f`` and one
``BUFx24`` that drives 94 loads and 88 fF. The flow's own timing of the top
went from -17.3 ps after the first ECO round to -54.3 ps after the second
round's routed wires, and the threshold stage brought it back to -24.0 ps.
The last stage found two wires over 50 ps on paths under 3 ps of slack. One
was the 116.7 ps channel wire of ``scan_out[14]``, which it mended. The
other, a 65.7 ps branch of the ``hdr_tvalid`` tree, gained nothing from its
buffer, and the flow's worst setup stayed at -25.4 ps.

The ten slew misses lie on nets that top cells drive (scan outputs of
``rule_loader`` flops and gate inputs beside them), after the second round's
routed wires. The last stage buffers only nets that partition pins drive, and
it left them with a warning each.

Hold, clocks and routing passed. The last stage added 9 hold buffers and
brought the top's flow hold from -4.3 ps to +12.3 ps. The first round's
clock-pin buffers left every register clock pin under 60 ps at SS, so the
stage had no far clock load to move, and the second round's route cleared the
304 markers that the first round's retried route had left.

Figures against 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 flow (8eb344d)
     - ``release_b2f2120``
     - Target of 1.1
   * - Hold buffers, 8 partitions and top
     - 19,586
     - 7,355 (8 x 699 and 1,763)
     - 10,000 at most
   * - Placed cells
     - 198,331
     - 185,014 (8 x 20,326 and 22,406)
     - 190,000 at most
   * - ``power_mw``, partition and top
     - 19.48 and 161.22
     - 19.438 and 161.01
     - lower at both
   * - Sign-off setup at SS and hold at FF, partition
     - +3.5 and +4.4 ps
     - +17.4 and +6.7 ps
     - no lower
   * - Sign-off setup at SS and hold at FF, top
     - +4.6 and +13.7 ps
     - -26.0 and +11.0 ps
     - no lower
   * - Flat timing, setup at SS and hold at FF
     - +0.5 and +6.6 ps
     - -26.0 and +6.7 ps
     - no lower
   * - SLVT share, partition and top
     - 0.9% and 3.8%
     - 0.9% and 6.7%
     - 28% at most
   * - Static IR drop, partition and top
     - 0.76% and 0.70%
     - 0.76% and 0.70%
     - within 1% and 2%

``make release`` stopped before ``make checks``. The own checks were then run
on the same databases with ``make checks`` in the clone, 10:12 to 10:23, outside
the release run::

  FAIL  flat-timing (see build/checks/flat-timing.log)
  PASS  scan-shift
  PASS  four-state
  PASS  final-cells
  PASS  final-floorplan

  flat timing func SS: setup WNS -26.0 ps, hold WNS 23.3 ps
  flat timing func FF: setup WNS 180.7 ps, hold WNS 6.7 ps
  scan shift passed: 18 chains, 33084 bits compared
    SLVT 193 of 20326 logic cells, 0.9% (limit 28.0%)
    SLVT 1504 of 22406 logic cells, 6.7% (limit 28.0%)

Flat timing fails on the same setup paths as the top's sign-off. The shift
mode passed flat at both corners.

What failed or went unchecked
-----------------------------

* The top fails setup by 26.0 ps and slew on ten pins. Release 1.1 is not
  built.
* The build was made in steps over four commits, not by one ``make release``
  from an empty folder, and one step was stopped by hand. The release run
  itself redid every stage whose inputs had changed.
* The first ECO round's retry after DRT-1231 routed again in the same
  session and ended with 304 markers, shorts to the supplies among them.
  The second round's route cleared them, but the retry does not route clean
  by itself.
* ``make checks`` ran only after the release run, by hand. ``make handoff``
  and ``make correlation`` were not run.
* The build shared the machine with trials of the last stage and a sign-off
  run of part of the checks, so its times are not those of an idle machine.
