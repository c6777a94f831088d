The top's first ECO round
=========================

Since 8eb344d the first ECO round has left the top worse than the routed
database it started from: -17.0 ps setup and -10.5 ps hold in run
``main_8eb344d``, where the same round had given +6.1 and +0.4 ps at bb1c55e.
The second round then repaired it with 152 hold buffers. The round routes
only the nets that it touches, so we looked for the paths that moved and for
what moved them. The build of the hold recovery (run ``main_cae5dec``) showed
the same behaviour, and it was measured there.

Measurement
-----------

Every endpoint's worst slack and every register clock pin's arrival were
written for the routed database and for the first round's database, each with
its own extracted SPEF and with the SDC read after it, as sign-off reads them
(``flow/checks/endpoint_slacks.tcl`` with the flow's two corners, and
``flow/checks/clock_arrivals.tcl`` at FF and at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (``6_final``)
     - After the first round (``7_eco``)
   * - Worst setup at SS, worst hold at FF
     - -111.3 ps, +2.8 ps
     - -17.3 ps, -16.6 ps
   * - Setup endpoints worse by more than 5 ps
     -
     - 372 of 9,085, 41 of them now below zero
   * - Hold endpoints worse by more than 5 ps
     -
     - 975 of 9,081 (519 SE, 251 D and 192 SI pins), 3 of them below zero
   * - Register clock pins moved by more than 5 ps at SS (late arrival)
     -
     - 28 of 2,594: the 15 with a new buffer 29 to 40 ps later, and 13
       others on the same ``clk_axil`` leaves 5 to 6 ps later

Causes
------

The paths that moved are not untouched. Two changes of the round itself move
them.

The round gives a register whose clock pin is over 55 ps of slew a buffer of
its own (``flow/cluster/eco.tcl``, "Register clock pins over the slew
limit"). In this build 15 registers got one, all in the ``clk_axil`` slave (read data,
addresses and the two ready flags), and each is clocked 29 to 40 ps later at
SS. The leaves they were taken from lost load, and 13 other registers on them
moved by 5 to 6 ps.
Their own setup and hold move by as much, for example the scan hop into
``axil_rdata[6]`` from +13.0 ps to -3.1 ps of hold.

The round's slew repair then buffered 321 nets. Where a register's QN net
is long and also feeds a nearby scan input, the buffer takes the long wire
and the SI pin stays on a short stub at the flop. The worst hold endpoint
shows it: ``rule_loader.odd_pc[141]`` drives ``slicer.beat_data[197]/SI``
through 24.7 fF at 132 ps of slew in the routed database, and through 3.4 fF
at 25 ps after the round, 28.6 ps earlier. Hold went from +18.0 ps to
-16.6 ps. The round's own timer did not see this. Read on the routed
database with the round's steps up to its slew repair, the same path still
had 23.9 fF, 128 ps of slew and +17.5 ps of hold, because a net that the
repair splits keeps the wire of its extracted parasitics until it is routed
and extracted again. The round's hold repair therefore found 6 endpoints to
repair, and the misses appear only in its report after extraction. The setup
endpoints that moved most start at ``hdr_tvalid``, whose fanout the slew
repair also rebuffered, and the 519 SE pins follow the rebuffered
``scan_en`` tree, all by a few ps.

Flow
----

The cause is in the flow: the first round repairs hold on parasitics that no
longer describe the nets it has split. The second round works on the first
round's extraction, and it repaired these misses with 139 hold buffers in
``main_cae5dec`` (152 in ``main_8eb344d``). OpenROAD gives no command to drop
one net's SPEF annotation, and ``estimate_parasitics -global_routing`` is
refused inside the incremental global route of the round (EST-0005). The fix
would be a route and extraction between the round's slew repair and its hold
repair. It was not made in this build, and the item stays open.
