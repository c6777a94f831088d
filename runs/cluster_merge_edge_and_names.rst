Top detailed route: the merge box's edge, scan ports and net names
==================================================================

The last top run before this record ended its twelve detailed-route passes at
1,835 violations, 1,828 of them in the merge box's north part, and then the
route stage failed to read back its own SPEF (run record
``cluster_routing_capacity``). This record covers the three causes found
since and the runs on commits ec3ceeb and c92f168.

Cells left in the merge box
---------------------------

A density map of the placed top in 10 um squares showed a band from y = 200
to 210 um across the merge box at 54 to 65% of the area, against 20 to 40%
around it. Split by unit, the merge unit itself covered 35% of that band and
other units' cells another 20 to 36%::

  merge unit         other cells
  200   13 35 35 33 29  4     0  1 27 23 20 36 29
  190    2 24 22 24 30 36     1  0  3  4  1  4  5

Global placement sees the merge box as free room while it places the whole
top, so it left about 200 um2 of the strip's logic in the box's north part.
The merge unit was then spread over the box on top of those cells. The rest
of the top is now spread over the strip alone by rank in y, keeping the x that
global placement gave each cell, so that the strip fills evenly from its south
edge and the merge box holds only the merge unit. After repair the densest
10 um square is 45% (x = 160 to 170 um), and the merge box's north band is 33
to 38%.

Scan inputs, resets and the slew limit
--------------------------------------

While the top was placed, a trial sign-off run of the checks other than the
decks was made on the last routed database, to find non-routing misses early.
Placement, grid, macros, equivalence, gatesim and levels passed there, apart from their
pending rows. It found three things in the configuration and constraints:

* The crossing search took ``scan_in[0]`` to ``scan_in[15]`` as asynchronous
  inputs into the partitions, because the functional mode had their setup
  false. The false paths on the scan ports are gone, so they are timed against
  half their chain's clock period in both modes.
* The reset synchronizers had no crossing entries. They now have entries of
  the reset scheme for the functional mode.
* ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are unread, as the register
  map has it, and are now listed as allowed with that reason.

With their setup timed, the scan inputs showed that a long wire into a
partition was never buffered. ``scan_in[15]`` reached ``core[7]`` with
74 fF and a slew of 1,368 ps, 454 ps of wire delay, and failed setup by
106.6 ps at global route. The partitions' views have no slew limit on their
input pins and the driver's own pin was at 15 ps, so repair saw no
violation. The top's constraints now set the kit's 320 ps limit on every pin.

Net names
---------

The route stage writes its SPEF and reads it back for its timing report. The
reader stopped with STA-1670 at the first partition clock net, whose name
kept the backslashes of the escaped instance name (``core\_0\_partition_clock``).
Those names were fixed in ec3ceeb, and its route then stopped at the
levelling buffers' nets, which are named the same way in a second place
(``core\_0\_partition_tree_level_0_clock_delay10101``). Both now drop the
backslashes, and the tree stage refuses any net name with a backslash before
anything but a bracket, so such a name stops the flow before routing.
Sign-off's own extraction of the old database had failed at the same line,
which had left all its timing checks unread. A rerun from the tree on
c92f168 gave the same tree and global route figures as ec3ceeb.

Detailed route on c92f168
-------------------------

The route stage now ends at the router's iteration 20 instead of 12 (21
passes counting the first). The run followed the one on ec3ceeb pass for pass
down to 214 violations at iteration 12 and went on to 167 at iteration 16,
losing fewer than 10 a pass. Iteration 17 rips up whole areas and rose to
1,450, and the three after it came back to 320 only, so the higher cap ended
the route with more violations than iteration 16 had::

  [INFO DRT-0199]   Number of violations = 167.
  [INFO DRT-0199]   Number of violations = 1450.
  [INFO DRT-0199]   Number of violations = 556.
  [INFO DRT-0199]   Number of violations = 445.
  detailed route: 320 violations

All but one of the 320 lie in x = 130 to 170 um, y = 200 to 220 um, at the
merge box's north edge (y = 212.74 um). 198 are M3 shorts, and 209 involve
VDD or VSS, that is signal wires on M3 against the grid's stacked vias from
the M2 rails to the M7 straps, which stand under every strap at a 5 um pitch.
The cells there cover only 33 to 40% of the area now, but their pins are
denser than anywhere else in the top: 942 to 1,137 signal pins in a 10 um
square from y = 200 to 210 um, against 560 to 890 in the strip above. The
merge unit's north rows and the strip's south rows are the cells that global
placement drew towards each other, and both spreads put them against the
box's edge, so the nets between the two units cross there.

Extracted, the routed top misses setup by 84.6 ps (TNS -1,700.1 ps) and
meets hold by 5.6 ps. The worst paths run from the merge unit to the
descriptor queue (``merge.rule_count[4]`` to ``desc_out.queued[1]``, across
about 150 um of buffered wire) and in the AXI4-Lite register read path from
``clk_axil`` to ``clk`` (``axil_regs.response_data``). The ECO stage was not
run on this database.

Sign-off of the routed top
--------------------------

The GDS was written from this database and a whole sign-off run was made on
it with ``--record`` (run ``cluster_names_signoff``), followed by the
project's own checks (``make checks``). The misses are those of the route and
of a database that has not been through its ECO stage::

  OPEN  slack        28 of 30 items passed
        fail setup/func/SS: -0.084586 ns (at least 0), merge.rule_count[4]$_SDFFE_PN0P_/QN to desc_out.queued[1]$_SDFF_PN0_/D; 79 of 6361 endpoints miss, by 1.318 ns in all
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1326 pins over; worst core[4].partition/scan_in[1] 0.5214 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 73.895 ps (at most 60), job_take_b[4]$_SDFF_PN0_/CLK; 1 of 2586 pins over
  OPEN  lvs          6 of 7 items passed
        fail shorts: 6 shorts: VDD to VSS to _00068_ to _00072_, ...

The run ended SIGNOFF FAIL::

  SIGNOFF FAIL cluster (not signed off): 23 passed; failed: clocks, electrical; open: routing, drc, lvs, slack

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - setup missed at SS, hold met
     - -84.6 ps on 79 endpoints, ``hdr_tready`` -2.3 ps, hold +5.6 ps at FF
   * - electrical
     - failed
     - 1,326 pins over 320 ps at SS, worst 521 ps
   * - clocks
     - failed on one pin
     - 73.9 ps clock pin slew at TT (limit 60 ps), skew 59.9 ps
   * - routing
     - failed
     - 320 router violations
   * - lvs
     - failed
     - 6 shorts
   * - drc (238 of 1,190 windows)
     - failed
     - 2 M4.S.2 at the merge box's edge, 47 V6.S.1-2-3 at x = 169.17 um
   * - ir
     - passed
     - 0.63% on VDD, 0.70% on VSS
   * - power
     - passed
     - 161.2 mW at TT on the workload, 155.8 mW of it in the partitions
   * - the other 21
     - passed
     - equivalence, gate-level simulation, crossings, grid, macros and the rest

The V6 markers are new. They lie outside the merge box, in the M2-to-M7 via
stacks beside the notch's vertical edge, so the grid's cut pitch there needs
looking at as well.

The own checks gave::

  flat timing func SS: setup WNS -94.3 ps, hold WNS 16.1 ps
  flat timing func FF: setup WNS 119.3 ps, hold WNS 6.6 ps
  scan shift passed: 18 chains, 33084 bits compared

The next steps follow from these. The ECO stage repairs the slews, the clock
pin and setup on the routed database. The merge box's north edge needs fewer
pins against the via stacks, either by padding the cells there or by a grid
whose M2 rails reach M7 through fewer stacks in the top's logic area, and the
route cap belongs at iteration 16 or below, ahead of the router's rip-up pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after global-route repair (ps)
     - Hold (ps)
     - Densest 10 um square
     - Detailed-route violations
   * - Merge unit spread, density 0.40 (09b7f88)
     - +5.9
     - +11.3
     - 66%
     - 1,835 at iteration 12, 1,828 in the merge box's north part
   * - Strip spread by rank in y (ec3ceeb)
     - -40.6
     - +10.3
     - 45%
     - 214 at iteration 12, 205 at the merge box's north edge
   * - Same, names fixed, cap at iteration 20 (c92f168)
     - -40.6 (routed and extracted: -84.6)
     - +10.3 (routed: +5.6)
     - 45%
     - 320 at iteration 20 (167 at 16), 319 at the merge box's north edge
