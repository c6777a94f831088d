The top's last ECO stage
========================

The integration build of the hold recovery (run ``main_cae5dec``) ended with
three sign-off misses at the top: -8.5 ps of setup at SS on ``scan_out[14]``
and ``scan_out[8]``, one register clock pin at 60.04 ps of slew at TT, and one
M2 spacing marker. Its hold at FF was +3.0 ps. All four were read on that
build's databases, and each has a cause that the earlier ECO rounds cannot
reach. The top's last stage (``flow/cluster/slew_eco.tcl``, database
``10_slew_eco``) now mends them with a few buffers and routes only their nets
again, as it already did for the long nets from partition pins without a
timing arc.

Causes
------

The two output paths leave ``core[7]`` and ``core[4]`` by ``scan_out[0]`` and
cross the channels to the west edge through four ``BUFx16f`` repeaters. In
each, one repeater drives a wire of about 177 um that the global router put
on M2 and M3 along the channel at y = 91 um, and that wire alone takes 91.2 ps
(81.4 ps on the other path) at SS. The threshold stage swaps flavours and
cannot shorten a wire, and the repeaters were already SLVT.

The clock leaf ``clknet_3_0_0_clk_axil`` drives 12 registers beside its
``BUFx12f`` and two of the first ECO round's clock-pin buffers, which that
round places beside their registers ``axil_arready`` and ``axil_awready`` at
the west edge, 97 and 115 um away. That wire gives the leaf 31.8 fF and its
registers 68.9 to 70.8 ps of slew at SS. Sign-off reads 60.04 ps at TT.

The marker lies between an M2 line end at x = 4.019 um and the obstruction
of ``core[0]``, whose west edge is at x = 4.032 um. Its net joins two hold
buffers, one in the column of cells between the die's west edge and
``core[0]`` and one below the partition. The route stage left it at
y = 184.86 um, and each ECO round that routed the net again left it a few
microns further along the same edge (184.32, then 183.17 um).

Hold at FF was +3.1 ps in the flow's own timing after the second ECO round's
extraction, and the threshold stage left it there. That round repairs to
15 ps on estimated wires, and its routed wires took the margin back.

Changes
-------

The stage now makes four kinds of edit before it legalizes and routes.

* A register clock pin over 62 ps at SS, about 53 ps at TT, has the loads of
  its leaf that lie more than 40 um from the driver moved behind a new
  ``BUFx12f`` beside the driver.
* Hold is repaired to 12 ps at FF with 5 ps of setup margin, after the clock
  buffers, since those move the far registers' clocks.
* A path under 3 ps of setup slack at SS whose slowest wire takes over 50 ps
  gets a ``BUFx12f`` on that wire, halfway along its global-route guides.
* The nets of the last route's markers are routed again. Where a marker
  touches a partition's edge, that layer is blocked 0.2 um deep along 10 um of
  the edge while they are routed, and the blockage is removed after.

Results
-------

The stage was tried on the ``9_vt_eco`` database of ``main_cae5dec``, with
8 threads, and its result was judged by ``signoff run --only
slack,clocks,routing`` in a scratch copy of the project (run
``closing_eco_trial_2``). The flow's extraction of the result gave +1.7 ps
setup and +12.6 ps hold. The stage log reads::

  slew eco: clock pin axil_regs.read_address[4]$_DFFE_PP_/CLK at 70.6 ps, 2 far loads on clknet_3_0_0_clk_axil
  [INFO RSZ-0032] Inserted 8 hold buffers.
  slew eco: wire12639/A takes 91.2 ps from wire12640/Y, long_wire_buffer_0 at (159.71, 90.92)
  slew eco: M2 blocked at (3.83, 179.33) - (4.03, 189.33) while its nets are routed
  slew eco: 13 cells added, 27 nets touched
  slew eco detailed route: 0 violations

.. list-table::
   :header-rows: 1

   * - Sign-off figure of the top
     - ``main_cae5dec``
     - ``closing_eco_trial_2``
   * - Output setup at SS
     - -8.5 ps (``scan_out[14]``)
     - +30.2 ps (``scan_out[8]``)
   * - Register setup at SS
     - +1.7 ps
     - +1.7 ps
   * - Hold at FF
     - +3.0 ps
     - +11.5 ps
   * - Worst register clock-pin slew at TT
     - 60.04 ps
     - 50.1 ps
   * - ``clk_axil`` port skew at SS
     - 76.4 ps
     - 50.8 ps
   * - Routing markers
     - 1
     - 0
   * - Cells added by the stage
     - 1
     - 13

The three checks passed on every item. They failed only on their pending rows,
which had nothing left under them.

What was not checked
--------------------

The trial ran on the top of ``main_cae5dec``, whose partition views predate
the partition ECO of be36754. Only slack, clocks and routing were run on it.
DRC, LVS, power and the other checks were not, and the stage has yet to run
in a whole build. Register setup stays at +1.7 ps, below the +4.6 ps target
of release 1.1, on the ``held_rule`` paths that none of these edits touches.

A first trial (``closing_eco_trial_1``) took the halfway point as the
midpoint between driver and load, which fell inside ``core[2]``, and repaired
hold after the long-wire search. Its hold repair inserted nothing, and
``repair_timing`` printed no message. In a separate trial of the threshold
stage, reading hold slack by pin property left ``report_worst_slack`` at
-2,432.8 ps while ``report_checks`` gave -9.3 ps, so hold is now repaired
before any arrival is read by property. The first trial also ended with the
Tcl error 'invalid command name "eport"' after its database was written.
The second trial did not, and the cause was not found.
