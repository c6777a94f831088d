Cancale-PFC integration notes
=============================

Cancale-PFC is one eBPF packet-filter cluster of the SmartNIC's receive path.
The block ``cpfc_cluster`` is an L-shaped hard macro on ASAP7 that holds eight
placed instances of the hardened partition ``cpfc_partition`` and the top
logic between them. Headers come in from the flow-hash dispatcher beside the
MAC and PCS macro, descriptors go out toward the host DMA engine, and rules
are loaded through AXI4-Lite. What the ports and registers do is given in
"Cancale-PFC interface", and how the block works in "Cancale-PFC
specification". These notes give what the chip needs in order to place the
block and to close timing, power and test around it.

Figures of the top come from its layout ``main_ba7f7f6``, built at commit
ba7f7f6, and from the sign-off run ``cluster_signoff_dd564fa`` on that layout
at commit dd564fa. That run ends in SIGNOFF FAIL. It fails the clocks check on
the port skew of ``clk`` and the routing check on two router markers, and its
record check fails as well, so the figures in these notes are of a layout that
is not yet signed off. Figures of the partition come from the sign-off run
``partition_signoff_dd564fa`` on its final database (SIGNOFF PASS). The clock
means, reference registers and path slacks are read by ``make handoff-figures``
on the same two databases, and the figures of the project's own checks come
from ``make checks`` at commit dd564fa. Each table names its run.
Coordinates are in um from the south-west corner of the die. The outline and
pins were read from the top's hand-off LEF, which the LEF check of
the hand-off found equal to the final database (under Hand-off files).

Outline and pins
----------------

The die is a bounding box of 339.012 x 345.330 um without its north-east
quarter, which is left to the MAC and PCS macro. It is drawn with six
vertices at (0, 0), (339.012, 0), (339.012, 172.800), (169.506, 172.800),
(169.506, 345.330) and (0, 345.330), and covers 87,826 um² (run record "Die
area of each level"). The notch is 169.506 x 172.530 um. Six partitions of
102.330 x 75.330 um fill the south half in three columns and two rows. The
north-west quarter holds two more in one column and the top logic in a strip
about 51 um wide between them and the notch.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Range (um)
   * - ``hdr_tvalid``, ``hdr_tready``, ``hdr_tlast``
     - 3
     - Notch's inner vertical edge, x = 169.506
     - M4, M6
     - y 177.024 to 178.008
   * - ``hdr_tuser[47:0]``
     - 48
     - Notch's inner vertical edge
     - M4, M6
     - y 178.496 to 201.192
   * - ``hdr_tkeep[31:0]``
     - 32
     - Notch's inner vertical edge
     - M4, M6
     - y 201.664 to 216.600
   * - ``clk``
     - 1
     - Notch's inner vertical edge
     - M6
     - y 217.088 to 217.120
   * - ``rst_n``
     - 1
     - Notch's inner vertical edge
     - M4
     - y 217.536 to 217.560
   * - ``hdr_tdata[255:0]``
     - 256
     - Notch's inner vertical edge
     - M4, M6
     - y 218.048 to 341.112
   * - ``clk_axil``
     - 1
     - West edge, x = 0
     - M4
     - y 166.704 to 166.728
   * - ``rst_axil_n``
     - 1
     - West edge
     - M6
     - y 166.784 to 166.816
   * - AXI4-Lite valid and ready of the five channels
     - 10
     - West edge
     - M4, M6
     - y 166.848 to 167.648
   * - ``axil_araddr[11:0]``, ``axil_awaddr[11:0]``
     - 24
     - West edge
     - M4, M6
     - y 167.664 to 169.568
   * - ``axil_bresp[1:0]``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - 36
     - West edge
     - M4, M6
     - y 169.632 to 172.576
   * - ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - 36
     - West edge
     - M4, M6
     - y 172.608 to 175.520
   * - ``scan_en``, ``scan_mode``
     - 2
     - West edge
     - M4, M6
     - y 175.584 to 175.648
   * - ``scan_in[17:0]``
     - 18
     - West edge
     - M4, M6
     - y 175.728 to 177.184
   * - ``scan_out[17:0]``
     - 18
     - West edge
     - M4, M6
     - y 177.216 to 178.656
   * - ``desc_valid``, ``desc_ready``
     - 2
     - South edge, y = 0
     - M5
     - x 106.416 to 106.632
   * - ``desc_data[63:0]``
     - 64
     - South edge
     - M5
     - x 106.752 to 118.248

Each pin is a rectangle 0.4 um deep from the die edge and as wide as its
layer's wire, centred on a track of that layer. On the two vertical edges the
pins alternate between M4 and M6 in the order of the table, and bit 0 of each
bus is its northern end. The descriptor pins are on M5 alone, with bit 0 at
the east end. The header pins span the notch edge with 4 um left at each end.
The AXI4-Lite and scan pins fill the 12 um of the channel between the halves
at the west edge, and the descriptor pins the 12 um of the column channel next
to the strip, where the descriptor queue and output register stand. ``VDD``
and ``VSS`` are pins on the M9 straps in the DEF, and on the M8 and M9 straps
in the hand-off LEF, all described under Power.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The top routes its signals on M2 to M7 and its supplies on M1, M2, M7, M8 and
M9. The partitions use M1 to M6. Sign-off found no signal net above M7 and no
supply above M9, and no signal wire on M1 (run
``cluster_signoff_dd564fa``). M8 and M9 carry supply straps over the whole
L, so the top leaves no routing layer to the chip over its area, and chip
wires reach the signal pins from outside the outline on each pin's own layer.
The notch is the chip's. The only keep-out set inside the outline is the
bumps' distance from the edges, under Power, and no halo is set around it.

The hand-off LEF gives the bounding box as the block's size, obstructs M1 to
M9 over the L and draws the L itself as a polygon on the OVERLAP layer. The
kit's technology LEF has its OVERLAP layer commented out, so a reader that
takes it warns and keeps only the routing obstructions. The L outline is read
only with a technology LEF that defines OVERLAP.

Clocks
------

``clk`` (805.66 MHz, 1241.2 ps) and ``clk_axil`` (402.83 MHz, 2482.4 ps) must
come from one divider in the NIC clock generator, ``clk_axil`` being ``clk``
divided by two, with rising edges aligned at the two ports. The block times
them as one synchronous pair from ideal edges at its ports, with a 50% duty
cycle, 37 ps of setup and 8 ps of hold uncertainty. A path between the domains
is an ordinary single-cycle path of 1241.2 ps at the shared edge, and every
transfer between them is a level handshake (the specification's section
"Clocks and resets"). In scan shift both ports carry the 100 MHz shift clock.

.. list-table:: Insertion delay from each port, mean over the top's registers (run ``cluster_signoff_dd564fa``)
   :header-rows: 1

   * - Clock
     - Port
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - ``clk``, notch edge
     - 479.5
     - 344.8
     - 269.3
   * - ``clk_axil``
     - ``clk_axil``, west edge
     - 460.8
     - 328.3
     - 253.3

The top's tree balances its registers against the partition clock pins'
arrival plus the partition's internal latency, so the registers of both
levels share one mean. At SS the registers on port paths of ``clk_axil`` lie
within 65.8 ps of the mean, against 124.1 ps allowed. Those of ``clk`` lie
within 79.6 ps of the mean, which exceeds the 62.1 ps allowed, and 18 of its
659 port registers are over the limit (the worst is ``decided[3]``, clocked at
559.1 ps). This is the clocks failure of run ``cluster_signoff_dd564fa``. The
worst register clock-pin slew is 55.0 ps at TT.

The skew between the two ports is not in the block's timing. It adds to the
paths between the domains, or takes from them, one for one, because those
paths share no clock buffer that could give back pessimism. Their worst cases
set the window that the chip's tree must hold.

.. list-table:: Worst paths between the clocks, functional mode (``make handoff-figures`` on layout ``main_ba7f7f6``)
   :header-rows: 1

   * - Direction and check
     - Path
     - Slack (ps)
     - Lost when ``clk_axil`` arrives
   * - ``clk_axil`` to ``clk``, setup at SS
     - ``axil_regs.request_write`` to ``rule_loader.prog_data_low[19]``
     - +15.9
     - late
   * - ``clk`` to ``clk_axil``, hold at FF
     - ``core_reset.second_stage`` to ``axil_regs.write_pending``
     - +100.4
     - late
   * - ``clk_axil`` to ``clk``, hold at FF
     - ``axil_regs.request_data[6]`` to ``merge.rule_count[6]``
     - +15.6
     - early
   * - ``clk`` to ``clk_axil``, setup at SS
     - ``axil_regs.response_valid`` to ``axil_rresp[0]``
     - +362.4
     - early

Sign-off lists one path per endpoint, so a crossing path that ends behind a
worse path of the same clock does not show in the table. Such a path keeps at
least the slack of its endpoint. Leaving out ``scan_out[15:0]``, which only
the partitions drive, the worst endpoints have 9.4 ps of setup at SS
(``desc_out.tail[1]``, ``clk``), 3.4 ps of hold at FF in ``clk``
(``scheduler.rules_left[9]``) and 16.6 ps of hold at FF in ``clk_axil``
(``axil_rdata[24]``). The edge at ``clk_axil`` may therefore arrive at most
9.4 ps after the edge at ``clk`` or 3.4 ps before it, and we ask for the two
port edges to be matched within 3.4 ps in either direction.
This window comes on top of the uncertainty that sign-off applies to every
path.

Resets
------

Each domain has an active-low reset, asserted asynchronously by the system
for at least four cycles of its clock and released at any time. Each is taken
through a two-stage synchronizer. ``rst_axil_n`` acts and ends two to three
``clk_axil`` cycles after the pin changes. The ``clk`` logic takes its reset
one ``clk_axil`` cycle after the AXI4-Lite slave has seen it, so ``rst_n``
acts and ends four to five ``clk`` cycles after the pin changes ("Cancale-PFC
interface", section "Resets"). The constraints bound each reset pin to its
synchronizer within one period of its clock and check no hold on it. ``rst_n``
met its bound by 1,167.8 ps at SS on layout ``main_ba7f7f6``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect when asserted alone
     - Ports while it is asserted
   * - ``rst_n``
     - Every slot, queued word, job, core and the descriptor queue is cleared,
       and no descriptor is sent for a header in flight. The configuration
       registers and the rule table return to their reset values, so the
       cluster is disabled. The program memory keeps its contents.
     - ``hdr_tready`` and ``desc_valid`` are low, and ``axil_awready``,
       ``axil_wready`` and ``axil_arready`` are low at every ``clk_axil``
       edge of the reset. An access taken before the reset acts and not yet
       crossed to ``clk`` waits and is carried out after it, with ``OKAY``.
       One that had already crossed is answered ``SLVERR``.
   * - ``rst_axil_n``
     - The AXI4-Lite transaction in progress is dropped without a response. A
       write that had already crossed to ``clk`` may still take effect. The
       configuration is kept, and headers and descriptors keep flowing.
     - Every AXI4-Lite ready and valid output is low.

``rst_n`` is also the reset of the header stream, as ``ARESETn`` is in the
AMBA AXI4-Stream protocol. The stream has no start marker, so the dispatcher
that drives ``hdr_*`` must be reset with ``rst_n``, drop the rest of a header
cut off by the reset and offer a first beat as its first transfer afterwards.
The DMA engine gets no descriptor for the headers that were in flight. A
write cut off by ``rst_axil_n`` may or may not have taken effect, so software
reads that register back.

After either reset rises, the first transfer may be offered on any port in
the next cycle. The ready outputs hold it until the reset has ended inside the
block. After ``rst_n`` the cluster is disabled, so ``hdr_tready`` stays low
until ``CONTROL.ENABLE`` is written. ``RULE_COUNT``, ``DEFAULT_ACTION``,
``CYCLE_LIMIT`` and the rule table are back at their reset values by then, so
they are written again first, unless those values serve. The
bench's directed run resets each domain alone in mid-traffic, cuts a header
and an AXI4-Lite transfer, and makes an access in the first cycle after each
reset. It passed in run ``cluster_signoff_dd564fa`` on the RTL, the
synthesized netlist and the final netlist.

Quiescing and rule updates
--------------------------

Rules change only while the cluster is quiesced, that is with
``CONTROL.ENABLE`` at 0, every slot free and every started job reported. A
write of the program, the rule table, ``RULE_COUNT``, ``DEFAULT_ACTION`` or
``CYCLE_LIMIT`` at another time is answered ``SLVERR`` and changes nothing, and
the headers in flight are judged by the old rules. An update goes as follows.

#. Write 0 to ``CONTROL``. The header being received is taken to its last
   beat, ``hdr_tready`` then stays low, and every header in flight gets its
   descriptor. The DMA engine must go on taking descriptors, because a slot
   is free only after its descriptor has left.
#. Read ``STATUS`` until bit 0 (``QUIESCED``) is 1.
#. Write ``RULE_COUNT``, ``DEFAULT_ACTION``, ``CYCLE_LIMIT`` and ``RULE_PC[r]``
   as needed.
#. Write ``PROG_ADDR`` once, then ``PROG_DATA_LO`` and ``PROG_DATA_HI`` for each
   program word. Each ``PROG_DATA_HI`` write stores the word in every core and
   adds 1 to ``PROG_ADDR``.
#. Wait for the write response of the last ``PROG_DATA_HI``, then write 1 to
   ``CONTROL`` and wait for that response before the dispatcher sends
   headers. The order of these transfers guarantees that the program is in
   every core.

The register map and its responses are in "Cancale-PFC interface", section
"Registers". The bench's ``quiesce_update`` run covers this sequence, with
refused writes while enabled and ``CONTROL.ENABLE`` cleared in the middle of a
header, and it passed in run ``cluster_signoff_dd564fa``.

Port budgets
------------

The constraints give each port the NIC's delay outside the block, counted
from the clock pin of the top's register whose arrival is nearest the mean
arrival of the port's clock (the insertion delays under Clocks). The chip's
registers that launch and capture these ports are therefore taken to be
clocked at that latency. The minimum delay outside is 0 ps on every port, so
an input must not change before the clock edge has reached the top's
registers. Every input is driven by a ``BUFx2_ASAP7_75t_R``, every output
drives 5 fF, and every pin is held to the kit's 320 ps slew limit.

The reference register is picked again at each corner, so the hand-off holds
one constraints file for each mode and corner. Each register below is clocked
within 0.1 ps of the mean under Clocks.

.. list-table:: Reference registers of the port budgets in both modes (``make handoff-figures`` on layout ``main_ba7f7f6``)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``clk_axil``
   * - SS
     - ``scheduler.estimate[101]``
     - ``axil_rdata[22]``
   * - TT
     - ``scheduler.record[1].delay_left[1]``
     - ``axil_rdata[22]``
   * - FF
     - ``merge.result_mark[59]``
     - ``axil_rdata[1]``

.. list-table:: Functional mode budgets, and the worst slack against them on layout ``main_ba7f7f6`` (``make handoff-figures``)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``hdr_tvalid``, ``hdr_tdata``, ``hdr_tkeep``, ``hdr_tlast``, ``hdr_tuser``
     - ``clk``
     - 500
     - +25.1
     - +3.4
   * - ``hdr_tready``
     - ``clk``
     - 500
     - +53.4
     - +98.3
   * - ``desc_ready``
     - ``clk``
     - 680
     - +20.5
     - +23.9
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - 680
     - +220.5
     - +44.1
   * - AXI4-Lite inputs
     - ``clk_axil``
     - 1,240
     - +573.9
     - +18.3
   * - AXI4-Lite outputs
     - ``clk_axil``
     - 1,240
     - +796.5
     - +97.1
   * - ``scan_in[17:0]``
     - ``clk``, and ``clk_axil`` for chain 17
     - 620.6, and 1,241.2 for chain 17
     - +90.6
     - +18.3
   * - ``scan_out[17:0]``
     - ``clk``, and ``clk_axil`` for chain 17
     - 620.6, and 1,241.2 for chain 17
     - +44.5
     - +162.0

The scan ports keep half the period of their chain's clock in the functional
mode, because the chains stay timed through the scan flops with ``scan_en`` at
0. ``scan_en`` and ``scan_mode`` are held at 0 in that mode. The shift mode is
under Scan.

Power
-----

The top's grid has rails on M1 and M2, straps on M7 that also reach the
partitions' M6 supply pins through V6, and a mesh on M8 and M9 under the
bumps. The partitions keep their grid on M1 to M6 (the specification's section
"Layers and bus routing").

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - cell rails
   * - M7
     - vertical
     - 0.544
     - 5.0
     - straps over the whole L, vias to the partitions' M6 supply pins
   * - M8
     - horizontal
     - 1.8
     - 5.6 for each net
     - mesh, ``VDD`` and ``VSS`` alternating 1.0 um apart, and supply pins in
       the hand-off LEF (61 straps of each)
   * - M9
     - vertical
     - 1.8
     - 5.6 for each net
     - mesh, and the block's ``VDD`` and ``VSS`` pins (60 straps of each)

The grid is drawn for bumps on a 24 um square lattice, ``VDD`` and ``VSS`` in a
checkerboard. The columns are counted from the east edge, at
x = 329.012 - 24k um, so that one runs just inside the notch's vertical edge,
where the header logic is densest. The rows run from y = 10 um every 24 um.
Every bump keeps 10 um from the die edges and the notch and sits on the
nearest M9 strap of its net, which moves it by at most 2.8 um in x. That gives
70 bumps of each net. The chip's bump map must feed the block at these points,
or more densely, for the drop figures below to hold. Sign-off feeds each bump
at 15 points, taking a 16 um pad over the three M9 straps of its net, so each
rail has 1,050 feed points.

The static drop limit is 3% per rail. The drops of the two levels add, so it
is shared as 1.0% inside a partition and 2.0% at the top (the specification's
section "IR drop"). Sign-off analyses each level with ideal supplies at its
feed points and gives the drop as a share of the 0.7 V typical supply.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level and rail
     - Drop
     - Limit
     - Worst node
     - Run
   * - Top, ``VDD``
     - 0.62% (4.33 mV)
     - 2.0%
     - at ``core[4]``, (283.773, 128.407)
     - ``cluster_signoff_dd564fa``
   * - Top, ``VSS``
     - 0.69% (4.81 mV)
     - 2.0%
     - at ``core[6]``, (55.197, 42.637)
     - ``cluster_signoff_dd564fa``
   * - Partition, ``VDD``
     - 0.68% (4.75 mV)
     - 1.0%
     - header SRAM at (97.06, 32.112) in the partition
     - ``partition_signoff_dd564fa``
   * - Partition, ``VSS``
     - 0.76% (5.32 mV)
     - 1.0%
     - header SRAM at (97.06, 32.112) in the partition
     - ``partition_signoff_dd564fa``

Added up, the worst drops are 1.30% on ``VDD`` and 1.45% on ``VSS``, against
the 3%.

Power is read at TT in the functional mode, on the activity of the bench's
``workload`` run. That run offers 400 headers of the firewall rule set back to
back, one every 12.85 cycles, which is faster than the 21 cycles of line rate,
and lasts 7,807.8 ns. The activity comes from a simulation without cell
delays, so glitch power is left out. The partition's activity is that of
``core[0]``, and its figure stands for each of the eight partitions at the top.

.. list-table:: Power at TT on the workload run
   :header-rows: 1

   * - Figure
     - mW
     - Run
   * - Top, total
     - 160.2
     - ``cluster_signoff_dd564fa``
   * - Eight partitions at 19.21 mW each
     - 153.7
     - ``cluster_signoff_dd564fa``
   * - Top's own cells, of which 2.43 clock, 2.38 sequential and 1.72 combinational
     - 6.5
     - ``cluster_signoff_dd564fa``
   * - Partition, total
     - 19.21
     - ``partition_signoff_dd564fa``
   * - Partition's three SRAMs (estimate)
     - 17.23
     - ``partition_signoff_dd564fa``

The SRAM figure rests on the typical-only SRAM views and on the
specification's 3 mW for each 256 x 64 macro and 1.5 mW for each 64 x 64
macro. The partition's power, the top's total and the four drop figures built
on them are therefore estimates too.

Scan
----

The block has full mux-D scan in 18 chains, each within one clock domain.
Chains 2k and 2k + 1 run through partition ``core[k]``, chain 16 holds the top's
``clk`` registers and chain 17 its ``clk_axil`` registers.

.. list-table:: Scan chains of the final top
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Data at ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 855
     - inverted
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 854
     - as shifted in
   * - 16
     - ``clk``
     - 2,485
     - inverted
   * - 17
     - ``clk_axil``
     - 97
     - inverted

The scan flops have only an inverting output, so a chain of an odd number of
flops returns its data inverted. The four flops of the two reset
synchronizers are on no chain, which leaves 2,582 of the top's 2,586 scan
flops on chains 16 and 17, and 16,254 flops on all 18. The lengths come from
the project's scan shift check, which traces each ``scan_out`` port back
through scan inputs, buffers and inverters to its ``scan_in`` port in the
sign-off netlists of both levels, and they were traced by ``make checks`` at
baacbf6 on an older layout. On the current layout ``make checks`` at dd564fa
found the 18 chains, and its simulation compared 40,632 bits through all of
them.

In the shift mode ``scan_en`` and ``scan_mode`` are 1 and both clock ports
carry the 100 MHz shift clock. ``scan_en`` selects the scan input of every flop
and is the test enable of every clock gate. ``scan_mode`` holds the reset
synchronizers' outputs inactive, so shifting never resets the chains. Every
port gets 5,000 ps, half the shift period, outside the block on each side. At
100 MHz the longest chain takes 24.85 us to load.

Only the functional and shift modes are signed off. No capture mode is
constrained, and ``scan_en`` is constant in both signed-off modes, so its
switching edge is timed only by the flow's constraints, as a path of eight
``clk`` periods.

Known risks
-----------

The requirements name three risks. Their worst paths are below, in the
functional mode. The top's paths were read by ``make handoff-figures`` on
layout ``main_ba7f7f6`` and the partition's on the database of run
``partition_signoff_dd564fa``.

.. list-table::
   :header-rows: 1

   * - Risk
     - Worst path
     - Slack (ps)
     - Run
   * - Header broadcast from the strip to eight partitions
     - Setup at SS, ``bcast.bus_data[57]`` to ``core[4].partition/bus_data[57]``
     - +480.1
     - ``main_ba7f7f6``
   * -
     - Hold at FF, ``bcast.bus_data[27]`` to ``core[1].partition/bus_data[27]``
     - +30.4
     - ``main_ba7f7f6``
   * - Verdict merge of eight 64-bit results
     - Setup at SS, ``merge.best_rule[22]`` to ``desc_out.tail[1]``
     - +9.4
     - ``main_ba7f7f6``
   * -
     - Setup at SS, ``core[7].partition/res_mark[11]`` to ``merge.result_mark[123]``
     - +696.2
     - ``main_ba7f7f6``
   * -
     - Hold at FF, ``core[2].partition/res_mark[0]`` to ``merge.result_mark[32]``
     - +32.2
     - ``main_ba7f7f6``
   * - Core's jump loop without SLVT flops, D half
     - Setup at SS, ``program_memory.macro/rd_out[5]`` to ``core.execute_a[63]``
     - +40.4 (estimate)
     - ``partition_signoff_dd564fa``
   * - Core's jump loop, E half
     - Setup at SS, ``core.exit_code[14]`` to ``program_memory.macro/addr_in[0]``
     - +46.3
     - ``partition_signoff_dd564fa``
   * -
     - Hold at FF, ``core.execute_target[7]`` to ``program_memory.macro/addr_in[7]``
     - +21.4 (estimate)
     - ``partition_signoff_dd564fa``

The broadcast slacks are taken at the partition's pins and include its path
from pin to input register through its timing view. Setup is worst at
``core[4]``, in the south half below the MAC quarter, and hold at ``core[1]``,
one of the north-west pair beside the strip. The merge path, from the merge's
best rule to the descriptor queue, is the worst setup path between registers
in the top and also the top's worst setup path overall. The worst output path,
from ``core[4]`` to ``scan_out[8]``, has +44.5 ps. The partition results reach
the merge with a wide margin, since every partition output comes from a
register. The D half of the jump loop is no longer the partition's worst setup
path, which is ``core.execute_forward_b`` to ``core.memory_result[23]`` at
+17.4 ps. The D half starts with the program SRAM's clock-to-output of
239.8 ps, from the typical view derated by 10%, and the address hold path ends
at the same SRAM, so both are estimates.

Views and what they rest on
---------------------------

The files themselves are listed under Hand-off files. What their figures rest
on is given here.

.. list-table::
   :header-rows: 1

   * - View
     - Made from
     - Rests on
   * - Top GDS
     - The final top with the partitions' GDS merged in
     - The kit's DRC deck, run on 238 of the die's 1,190 windows in run
       ``cluster_signoff_dd564fa``. No second draw of windows was made on
       this GDS. The kit has no LVS deck, so LVS traced the metal to the
       cells' pins without extracting devices, and it has no antenna rules.
   * - Top netlist and SPEF
     - The final database and its extraction, which equals sign-off's
     - One set of RC rules for the slow and the fast corner (82.05 pF of wire
       at both).
   * - Top constraints
     - The functional and shift mode files, written out by the timer for each
       corner
     - The budgets under Port budgets. ``scan_en`` and ``scan_mode`` are
       constant in both modes, so only the flow's constraints, which are not
       part of the hand-off, time their switching.
   * - Top LEF and Liberty
     - The final database, SPEF and the flow's constraints
     - The LEF was checked against the database. The Liberty was not compared
       with sign-off's timing, and its clock-tree path figures of ``clk`` do
       not bound the registers' latency.
   * - Partition LEF and Liberty at SS, TT and FF
     - The partition's final database and SPEF
     - The top is signed off through these views, not flat. Timed flat across
       the hierarchy with both SPEFs and the port budgets as sign-off fixes
       them, layout ``main_ba7f7f6`` met setup by 6.6 ps at SS and hold by
       3.4 ps at FF in the functional mode (``make checks`` at dd564fa). The
       shift mode was last timed flat by ``make checks`` at baacbf6 on an
       older layout, which met setup by 4,281.6 ps at SS and 4,529.6 ps at FF
       and hold by 14.4 ps at SS and 6.6 ps at FF.
   * - SRAM Liberty (``fakeram_256x64``, ``fakeregfile_64x64``)
     - The kit's fakeram views
     - A typical corner only (0.7 V, 25 C), derated by 10% at SS and FF. Every
       timing figure through an SRAM, the partition's power, and with it the
       top's power and all drop figures, are estimates.
   * - Activity for power
     - The bench's ``workload`` run without cell delays
     - No glitch power, and the activity of ``core[0]`` for every partition.

The timing, power and drop figures of these notes come from sign-off and from
flat timing, which read the top through its netlist, SPEF and constraints with
the partition's views. The pin table was read from the top's hand-off LEF. No
figure here comes from the top's own Liberty.

Hand-off files
--------------

``make handoff`` writes the files below for each level, in
``build/handoff/cluster`` and ``build/handoff/partition``, from the final
databases and the two sign-off runs named at the top of these notes.
``MANIFEST.txt`` beside them gives each file's size, SHA-256 and origin, says
which files equal one that sign-off judged, and carries notes for integration.
Both sign-off runs were made without the release bars of ``signoff run
--release``.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - What it rests on
   * - ``cpfc_cluster.gds``, ``cpfc_partition.gds``
     - Layout of each level, the top with the partition's layout merged in.
       The SRAMs are empty cells, since the kit's fakeram views have no
       layout.
     - Equal to the GDS that sign-off judged. DRC in 238 of 1,190 windows at
       the top and 36 of 88 in the partition, and LVS without devices.
   * - ``cpfc_cluster.odb``, ``cpfc_partition.odb`` and their ``.def``
     - The final database of each level, and its DEF
     - The databases are those that sign-off judged.
   * - ``cpfc_cluster.spef``, ``cpfc_partition.spef``
     - The extraction of each final database, for every corner
     - Equal to sign-off's SPEF apart from its date line. The kit has one set
       of RC rules.
   * - ``cpfc_cluster.v``, ``cpfc_partition.v``
     - The netlist of each level, written from its final database
     - The cell check found 23,502 cells at the top and 21,851 in the
       partition, none outside the approved list.
   * - ``cpfc_cluster.lef``
     - Abstract of the top. Its size is the bounding box, the L is an OVERLAP
       polygon, the routing obstructions on M1 to M9 follow the L, and
       ``VDD`` and ``VSS`` are pins on 61 M8 and 60 M9 straps each.
     - The LEF check found the outline, all 555 pins and the supplies on M8
       and M9 as the final database has them, with 0 faults.
   * - ``cpfc_partition.lef``
     - Abstract of the partition, with 181 signal pins on M5 at its south
       edge and its supplies on M6
     - The view that the top was built and signed off with. LEF check, 0
       faults.
   * - ``cpfc_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the top, written by ``write_timing_model`` one corner a
       run, from the flow's constraints (scan controls free) with the clock
       ports undriven
     - The final database and SPEF. For ``clk``, the ``min_clock_tree_path``
       and ``max_clock_tree_path`` figures can end at a partition clock pin
       and then leave out the partition's own latency (at FF the maximum,
       144.4 ps, is below the minimum, 222.8 ps). Take the insertion delays
       under Clocks instead.
   * - ``cpfc_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views of the partition, from its flow's constraints with the
       clock port undriven
     - The views that the top's sign-off read
   * - ``cpfc_cluster_MODE_CORNER.sdc`` and ``cpfc_partition_MODE_CORNER.sdc``,
       for ``func`` and ``shift`` at SS, TT and FF
     - Constraints of each mode at each corner, written by the timer after
       the committed mode file on the final database and SPEF. Times are in
       ps and capacitances in fF. The reasons for the exceptions stay in the
       committed files.
     - At every mode and corner the written and the committed files give the
       same worst slacks and the same slack at each port (555 at the top, 183
       in the partition), within 0.001 ps.
   * - ``cells/``
     - The approved list (381 of the kit's 636 cells), the script that builds
       it, its report of the 255 removed cells, and the cell check with its
       logs on the database and the netlist
     - 0 cells outside the list at both levels. SLVT is 3.5% at the top (822
       of 23,502) and 0.9% in the partition (198 of 21,851).
   * - ``reports/``
     - Sign-off's timing reports of each mode and corner with a summary, its
       drop logs with the supply points, a drop summary and its report of
       figures and checks, and the logs of the LEF and constraints checks
     - The two sign-off runs, and the final databases for the two checks

The timing runs behind the constraints files and the top's Liberty read the
kit's sequential views with the clock gates' falling clock arc made
unconditional, as sign-off times them.
