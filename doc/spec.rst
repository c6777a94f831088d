Cancale-PFC specification
=========================

Cancale-PFC is an eBPF packet filter for the receive path of a 400G SmartNIC.
The NIC carries sixteen clusters, four behind each 100 GbE port's flow-hash
dispatcher, so one cluster sees a quarter of that port's packets. For every
packet the cluster receives up to the first 128 bytes, copies them into each of
its cores, runs the rule set on the cores in parallel and returns one 64-bit
verdict descriptor (pass, drop or to host) to the host DMA engine. The verdict
is deterministic. It comes from the lowest-numbered rule that returns a final
action, whichever core finishes first, and descriptors leave in the order the
headers arrived.

The design is built in the ASAP7 kit with the approved cell list and runs at
805.66 MHz (1241.2 ps). It has two levels. The top, ``cpfc_cluster``, holds
the header path, the scheduler, the verdict merge and the configuration. The
partition, ``cpfc_partition``, holds one 64-bit eBPF core with its program,
header and stack SRAMs, and is hardened once and placed ``NUM_CORES`` times
(8 at first, then set within 6 to 8 after the trial placement described
under Cell count).

What is seen at the ports and registers, the instruction subset, the traps and
the descriptor format are given in "Cancale-PFC interface". This document
explains how the design produces that behaviour and derives its sizes.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``cpfc_hdr_slicer``
     - Accepts header beats, allocates the next slot in order on the first
       beat, and splits each 256-bit beat into four 64-bit words for the bus.
       Counts the captured length ``hlen`` and drops beats past the fourth.
   * - ``cpfc_bcast``
     - Drives the broadcast bus, one 64-bit write a cycle into every
       partition. Header words, program words and the cycle-limit setting share
       it. It is registered at the source and again at each partition input,
       with the same latency to all partitions.
   * - ``cpfc_axil_regs``
     - AXI4-Lite protocol in ``clk_axil``, and the handshake that carries each
       access to the ``clk`` domain and its response back.
   * - ``cpfc_rule_loader``
     - The configuration registers in ``clk`` (control, rule count, rule
       table, default action, cycle limit, program address and counters).
       Program and setting writes go out on the bus.
   * - ``cpfc_scheduler``
     - Slot table, per-core job state, the rule estimates and the age order
       of the cores. Dispatches up to two jobs a cycle and sends the slot
       abort when a slot is decided.
   * - ``cpfc_merge``
     - Keeps per slot the lowest rule that returned a final action, decides
       the slot, and hands decided slots to the output in arrival order.
   * - ``cpfc_desc_out``
     - Descriptor queue and the output skid register at the south edge.

The broadcast bus carries header words in normal operation. Program words and
the cycle-limit setting are written only while the cluster is quiesced, when
no header is accepted, so the bus needs no arbitration between its three uses.

Partition and core
------------------

Each partition registers all its inputs and outputs at its edge and contains
the core, a two-entry job queue and three SRAMs behind their wrappers.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Wrapper
     - Use
   * - Program, 256 x 64
     - ``fakeram_256x64``
     - ``cpfc_sram_sp256x64``
     - The whole rule set. Single port, fetched by the core, written from the
       bus only while quiesced.
   * - Header, 64 x 64
     - ``fakeregfile_64x64``
     - ``cpfc_sram_2p64x64``
     - Four slots of sixteen words. Written from the bus, read by core loads.
   * - Stack, 64 x 64
     - ``fakeregfile_64x64``
     - ``cpfc_sram_2p64x64``
     - The 512-byte stack. Written by stores with a byte mask, read by loads.

A partition reports one result for each job it takes, in the order taken. The
results carry no rule index, so the scheduler keeps for each core the slot and
rule of its (at most three) jobs in order and matches each result to the
oldest of them.

Pipeline
~~~~~~~~

The core issues one instruction a cycle through four stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F
     - The next PC is on the program SRAM address pins and the SRAM registers
       it.
   * - D
     - The instruction arrives from the SRAM (218 ps clock to output). It is
       decoded, its registers are read with bypass, and the branch target and
       the flag for a target outside the program are formed.
   * - E
     - ALU operation, the 64-bit compare and the next-PC select, which drives
       the program SRAM address pins directly. Load and store addresses are
       formed and checked against the windows here, and drive the header or
       stack SRAM read address directly.
   * - M
     - Load data arrives from the SRAM, bytes are selected and extended, and
       the result is written back.

The jump loop is the timing path that matters most. Because the compare and
the next-PC select sit in E, one cycle ahead of the program SRAM, a taken jump
in E sends its target to the SRAM in the same cycle and the target instruction
is in D in the next cycle. Only the instruction fetched behind the jump, which
is in D, is squashed, so a taken jump costs one bubble against the limit of
two. A jump that is not taken costs nothing. The PC carries a ninth bit, so a
target or fall-through outside the 256 words raises the trap of cause 7 rather
than wrapping to word 0.

The next-PC select takes, in order of priority:

#. the next job's start PC on an abort of the running job or on the cycle
   limit, both decided from registers, which squash D and E;
#. the target of a taken jump in E;
#. the next job's start PC on a trap in E;
#. the next job's start PC on an exit in D that is not squashed;
#. the sequential PC.

Stalls hold F and D while E or M finishes.

* A load whose result is used by the next instruction stalls one cycle.
* A header load that crosses a 64-bit word boundary takes one extra cycle to
  read the second word.
* A stack load of a word that an older store has not yet written waits until
  that store is written, at most two cycles. We do not forward from stores,
  because a store rarely covers every byte that a later load
  reads (a 32-bit store at ``r10-4`` followed by a 32-bit load at ``r10-8``
  hits one SRAM word but needs the other half).
* Multiply retires 8 bits of the multiplier a cycle and divide one quotient
  bit a cycle, holding E until done. With the cycle that loads the operands
  and the cycle that delivers the result, a 64-bit multiply holds E for 9
  cycles and a 64-bit divide for 66 (5 and 34 in the ALU class).

Job switch
~~~~~~~~~~

Jobs switch without a bubble. When an exit reaches D and is not squashed, the
next-PC select sends the queue head's start PC to the program SRAM, so the new
job's first instruction is in D in the following cycle, right behind the exit.
At that edge R1, R2, R3 and R10 take the new job's values, every other
register reads zero, and register writes still due from the old job's later
stages are dropped. A result therefore never depends on the job that ran
before it on the same core. A trap in E switches the same way.

The stack is cleared for each job without touching the SRAM. The core keeps a
written flag for each of the 64 stack words, and all flags clear at the job
switch. A load from a word whose flag is clear returns zero, and the first
store of a job to a word writes zeros into the bytes it does not select, so
that the word afterwards reads exactly as if it had been zero. Stores of the
old job that are still in the pipeline at the switch neither set a flag of
the new job nor reach a word that the new job has written.

A trap or exit leaves the core idle when the queue is empty. An abort of a slot
removes that slot's queued jobs and ends its running job, and each of them is
reported as aborted.

Job dispatch and result order
-----------------------------

Slot lifecycle
~~~~~~~~~~~~~~

The cluster holds up to four headers, one per slot. Slots are allocated and
freed in order, so slot order is arrival order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Step
     - What happens
   * - Allocate
     - The first beat of a header takes the next slot, which must be free.
       Tag and packet length are stored.
   * - Write
     - The header words go out on the bus, slot and word in ``bus_addr``.
   * - Ready
     - The last word has been written into every partition's header SRAM.
       The bus latency is fixed, so the scheduler knows this edge by counting.
       No rule of the slot is dispatched before it.
   * - Dispatch
     - Rules 0 to ``RULE_COUNT - 1`` are each sent once, in rule order from
       the slot's first rule and round to rule 0 (see Dispatch), as jobs
       carrying start PC, slot, packet length and ``hlen``.
   * - Decide
     - The merge has a final action from some rule and "no match" from every
       lower rule, or "no match" from all rules (default action).
   * - Abort
     - On decide, dispatch of the slot stops and ``abort_slot`` is broadcast
       so that its queued and running jobs end at once.
   * - Retire
     - The oldest decided slot hands its descriptor to the descriptor queue.
   * - Free
     - The slot may take a new header once its descriptor has left on
       ``desc_`` and no job of the slot is outstanding.

The scheduler counts the jobs outstanding for each slot, incrementing on
dispatch and decrementing on each result, aborted or not. Without that count a
job that was still running when its slot was decided could report after the
slot had been reused, and its late result would be filed under the new header
while the new header overwrote the words the job was reading. The cluster is
quiesced only when every count is zero as well.

The descriptor queue has one entry for each slot and the slot counts as in use
until its descriptor leaves, so at most four headers are inside the cluster
whatever the state of ``desc_ready``.

Dispatch
~~~~~~~~

Each cycle the scheduler may start two jobs, one on each job lane. Both take
the next undispatched rules of the oldest ready slot that has any, and each
goes to a different core. A core holds at most three jobs (one running, two
queued), and the scheduler's per-core count is reduced only when a result
arrives, so it can never overfill a queue.

A slot's rules go out in rule order, though not always from rule 0. A rule
whose estimate (below) is 12 units, 45 cycles, or more is long, and the
scheduler keeps the lowest-numbered long rule as the estimates are learned. It
gives that rule up when the rule's own estimate falls below 12 units, and
takes the next long rule that reports. When a slot is allocated and a long
rule is kept below ``RULE_COUNT``, the slot's dispatch starts at that rule,
runs to the last rule and wraps round from rule 0 to the rule before it. The
short rules ahead of the first long rule then go last, and the long rules go
out while cores are still free, instead of waiting behind the short jobs that
took the free cores first. The threshold follows from the slots. When a
header's last rules go out the cores hold about 20 cycles of work, and a rule
of up to 44 cycles queued behind that still ends within the 84 cycles that
four slots give a header.

The order does not change a verdict. The merge decides a slot only once every
rule below the deciding one has been dispatched and has reported, and a slot
that started from a later rule counts as having dispatched none of them until
it wraps round to rule 0. A match in a rule ahead of the first long rule is
therefore decided later than it would be in rule order.

A job should go to the core that will be free first, so the scheduler
estimates the work left on each core. Each rule has an estimate, the length of
its last run that was not aborted, counted from its start to its result in
units of four cycles, rounded up, and held at 15 units (60 cycles) for longer
runs. The table has 32 entries, so rules r and r + 32 share one, and a rule
set of more than 32 rules sees the last run of either. One estimate is
learned a cycle, from the lowest-numbered core that reports a result, and the
results of the other cores in that cycle are not learned. Rules dispatched
together to idle cores of the same length end together, so a rule set can
take several headers before every rule has an estimate.

A core's work left is kept in the same units. A job given to a core adds its
estimate. The work counts down one unit every four cycles, to zero at the
least. When a result leaves a core, its work is set again to the sum of the
estimates of the jobs it still holds, so a job that ran longer or shorter
than its estimate leaves no error behind.

A job cannot start earlier than 5 cycles after its dispatch, the time it takes
through the job lane and the partition's queue. A job given to a core with
nothing else to run, or a queued job given fewer than 5 cycles before the
result ahead of it, therefore starts that much later. The work left counts
that delay, rounded up to units, and the measured length leaves it out. For
the same reason any work left below 2 units counts as 2, since such cores
will all be ready for the job at the same time.

Cores are ranked by work left, least first, then by the number of jobs they
hold, fewer first, and then by age. For the age order the scheduler ranks
first the core whose running job started longest ago. A core becomes the
youngest when it is given a job while idle, and when a result leaves it,
since it then starts its next held job if it has one. Cores that become the
youngest in the same cycle are ordered by index, the lower index older.

A core that holds three jobs takes none, and neither does a core whose work
left is more than 3 units above the least work left of any core, full or
not. When the cores near the least are full, the job therefore waits for one
of them to free an entry rather than be queued behind far more work. The
least work left is taken from the previous cycle, which keeps it off the
dispatch path, so for one cycle after it changes a job may wait, or one more
core may take it.

Of the cores that may take a job, the first in the order goes to lane a and
the next to lane b, in the same cycle. When two cores may take a job and the
second rule has the larger estimate, the two rules change cores, so that a
header's long rule goes to the first core even when it comes later in rule
order than a short one. The swap is decided before the scheduler knows
whether the second rule exists, so the last rule of an odd count goes to the
second core when the table entry after it holds a larger estimate.

With this choice and the dispatch from the first long rule, the cluster keeps
one header every 21 cycles while a header's rules use at most 20 x
``NUM_CORES`` core-cycles, at most one of them takes 45 cycles or more, and
``L`` plus 3 is at most 75 cycles ("Cancale-PFC interface", section
"Latency"). A second long rule late in rule order, or a rule set nearer the
21 x ``NUM_CORES`` core-cycles and the 84 cycles of the slots, can find every
core with room already given short jobs, and the rate can then fall below one
header every 21 cycles.

Every estimate is 0 after a reset. A rule that has no estimate yet adds
nothing to the work left, so until the estimates are learned the job count and
the age order choose the core. The estimates only choose the core. A rule whose run
time depends on the header can take longer or shorter than its estimate,
which may delay a job but never changes a verdict or the order of
descriptors.

For example, take six cores and one-beat headers with a rule of 59 cycles and
then seven rules of 8 cycles, once every rule has an estimate. The first six jobs go
one to each core. When the last two go out, every core holds one job, and the
cores running 8-cycle rules have far less work left than the one running the
long rule, so both jobs are queued behind 8-cycle rules. One header alone has
a latency of 73 cycles, 14 + 59, set by the long rule. The first header after
a reset goes by the age order instead, which queues the seventh job behind
the long rule, and its latency is 81.

With short rules a core holds up to three jobs, and its two queued entries
cover the round trip from a halt to the next dispatch (under Core cycles and
dispatch).

Merge
~~~~~

Results reach the merge from all cores, up to one per core a cycle. For each
slot the merge keeps which rules have reported and the lowest rule with a
final action. As an example, take five rules on one header. Rule 3 reports
drop first, then rules 0 and 2 report no match. The slot is not yet decided
because rule 1 is still running. If rule 1 reports no match, the verdict is
rule 3's drop. If it reports pass, the verdict is rule 1's pass, and rule 3's
result is ignored. Rules above the deciding one are aborted or ignored.

Decided slots retire oldest first. A slot decided early waits for the older
slots, so descriptors leave in arrival order even when two slots are decided
in the same cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1241.2 ps (805.66 MHz)
     - Slicer, bus, scheduler, merge, configuration registers, descriptor
       output and all partitions
   * - ``clk_axil``
     - 2482.4 ps (402.83 MHz)
     - AXI4-Lite slave protocol

``clk_axil`` is ``clk`` divided by two in the NIC clock generator with rising
edges aligned, and it enters at its own port. Both clocks are defined at their
ports in one constraint file and timed together, so a path between the
domains is an ordinary single-cycle path of 1241.2 ps at the shared edge. The
crossing checks list the two clocks as related. There are no asynchronous
clocks.

The ``clk`` logic cannot tell which of its edges is also a ``clk_axil`` edge.
A one-cycle pulse from ``clk`` can fall between two ``clk_axil`` edges and be
lost, and a ``clk_axil`` strobe lasts two ``clk`` cycles and would act twice.
Every transfer between the domains is therefore a level handshake. The AXI4-Lite
side raises a request level and holds the access stable. The ``clk`` side
performs the access when it sees the request high and its acknowledge low, and
raises the acknowledge with the response held stable. The request falls once
the response is taken, the acknowledge follows it, and a new request goes out
only after the acknowledge has fallen. While either reset is asserted, both
levels are held at zero, so the two halves leave any reset idle and in step. Each domain's synchronized reset is read by the other domain
as an ordinary timed level for this purpose.

Resets
~~~~~~

Each domain has an active-low reset, asserted asynchronously by the system and
released through ``cpfc_reset_sync``. All flops reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. The partitions receive ``clk``
reset as a registered copy from the top's reset tree, so their reset lags the
top's by the registers of that tree. This is harmless, because a partition can
only report a job that the top dispatched after its own reset ended.

A reset of ``clk`` alone clears the slicer and its word queue, the slot table,
the scheduler's job state, the merge, the descriptor queue and every core, so
no descriptor is sent for a header in flight. The configuration registers
return to their reset values and the cluster is disabled. The program SRAM
keeps its contents. Header and stack SRAM contents are not cleared and need not
be, because the header window ends at ``hlen`` and unstored stack bytes read as
zero by the written flags.

The registers behind the AXI4-Lite slave are in the ``clk`` domain, so the
slave must take no access while ``clk`` is in reset. Its readies are
``clk_axil`` registers, set from the ``clk`` reset level as it stood at the
previous ``clk_axil`` edge, so a ready raised at the edge at which the slave
first sees the reset is still high at the next one. To keep that edge out of
the reset, the slave reads the synchronizer's output, and the ``clk`` logic
takes its reset through two more registers, one ``clk_axil`` cycle after the
slave. The readies are then low at every ``clk_axil`` edge at which the
``clk`` registers are in reset. An access that the slave has taken but not
yet passed on when it sees the reset waits, and is passed to ``clk`` once the
reset has ended, so it is carried out and answered ``OKAY``. An access already passed on is answered
``SLVERR``, and the reset returns the registers that it may have changed to
their reset values ("Cancale-PFC interface", section "Resets").

The header stream has no start marker, so the slicer cannot find a first beat
by itself. ``rst_n`` is therefore also the reset of the header stream, as
``ARESETn`` is in the AMBA AXI4-Stream protocol. The dispatcher that drives
``hdr_*`` is reset with the cluster and offers a header's first beat as its
first transfer after the reset. The beats of a header cut off by the reset are
not offered again, and no descriptor is sent for that header.

A reset of ``clk_axil`` alone ends the slave's transactions without a response
and returns both handshake halves to idle. Configuration, headers and
descriptors are unaffected, and a write whose request had already been seen in
``clk`` may still take effect.

While a domain is in reset, no port with logic of that domain behind it
accepts a transfer. In a reset of ``clk``, ``hdr_tready`` and ``desc_valid``
are low, and ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low at
every ``clk_axil`` edge of the reset, because the registers behind them are in
``clk``. In a reset of ``clk_axil`` every AXI4-Lite ready and valid output is
low.

Clock gating
~~~~~~~~~~~~

Clock gates (``cpfc_clock_gate``) sit on the register file, the pipeline
enables, the multiply and divide unit, the slot table and the rule table. Each
gate whose flops have a reset value takes the synchronous reset into its
enable. Without it, a reset with the enable low gives the flops no edge, so
for example slot valid bits survive a ``clk`` reset taken while all four slots
wait on ``desc_ready``, and ``hdr_tready`` stays low for good. The gates' test
enable is ``scan_en``.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 805.66 MHz, ``clk_axil`` 402.83 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz shift clock on both clock ports

Scan is full mux-D scan. Synthesis maps plain flops only to cells that have a
scan twin, and they are swapped to SDFH scan flops after floorplan. The chains
are stitched in placement order after global placement, one clock domain per
chain. Each partition has two chains and the top has one for ``clk`` and one
for ``clk_axil``. Once a partition's clock tree is built, its chains are
stitched again along the tree. The flops of one leaf buffer are chained
together, and a chain passes from leaf to leaf in falling order of clock
arrival at FF, so that a QN to SI hop launches no earlier than it captures
wherever the tree allows. Both chains keep their ports and half of the flops
each. The SDFH cells have only an inverting QN output, so a bit
shifted through a chain of an odd number of flops comes out inverted. In
``scan_mode`` the reset synchronizers hold their outputs inactive, so shifting
never resets the chains. In ``shift`` the scan ports are given half of the
10 ns shift period on each side.

Floorplan and clocking
----------------------

Die
~~~

The die is an L. Its bounding box is about 332 um wide and 336 um tall, and
the north-east quarter of about 166 x 168 um is left to the port's MAC and PCS
macro, so the die area is drawn with six vertices at (0, 0), (332, 0),
(332, 168), (166, 168), (166, 336) and (0, 336).

The partitions are 100 um wide and 73 um tall. The south half holds six of them
in three columns and two rows. The north-west quarter holds two in one column,
stacked, and between them and the notch a strip for the top logic, about half a
partition wide and as tall as the quarter. Channels between partitions, and
between a partition and the strip, are 12 um, with 4 um margins at the die
edge. The strip holds the slicer, bus source, scheduler, merge and
configuration logic, with the merge and the AXI4-Lite slave at its south end,
nearest the south half.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``hdr_*``, ``clk``, ``rst_n``
     - Inner vertical edge of the notch (the strip's east edge)
     - M4, M6
   * - ``axil_*``, ``clk_axil``, ``rst_axil_n``, ``scan_*``
     - West edge, at the channel between the halves
     - M4, M6
   * - ``desc_*``
     - South edge, below the column channel next to the strip
     - M5, M7
   * - Partition pins
     - One long edge of the partition, along the logic between the macros
     - M3, M5

The descriptor queue and output register are placed at the south end of that
column channel. Partition instances are mirrored so that the two south rows
face their shared row channel and the north-west pair faces the channel between
them.

Layers and bus routing
~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals and supplies on M1 to M6, with their supply pins on
M6. The top routes signals on M1 to M7 and supplies on M8 and M9 from a bump
array, reaching the partitions' M6 supply pins through M7 vias. M7 is the only
top signal layer over the partitions and it is vertical, so horizontal top
wiring runs in the 12 um channels on M2, M4 and M6.

The bus, the job lanes, the abort and the partition resets leave the strip in
two directions. The north-west pair is fed through its own channel directly
west of the strip. For the south half, a trunk runs down on M7 over the middle
column to the row channel between the two south rows and fans out left and
right there. No channel cut therefore carries the whole broadcast plus the
point-to-point wires of all partitions. The longest run, to the far end of the
south-east partition under the MAC quarter, is about 250 um. The AXI4-Lite and
scan wires run east from the west edge in the channel between the halves.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The program SRAM (16.72 x 42.0 um) sits at one short end of the partition,
next to the fetch logic. The header and stack SRAMs (8.36 x 28.0 um each) are
stacked at the other end, next to the load and store logic, and the datapath
lies between them. The macros' pins are all on one edge on M4, so each macro is
oriented with that edge toward the logic. The macros are kept against the edge
opposite the pins, leaving the pin side for the port registers.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters beside the headers and its top tree follows the bus, down the
trunk to the south rows and west to the north-west pair, ending at each
partition's clock pin and at the top's own registers. ``clk_axil`` enters on
the west edge and clocks only the slave at the strip's south end, close to
the ``clk`` registers it exchanges the handshake with. The skew between the
two trees counts against those single-cycle crossing paths.

Inside each partition the three SRAMs are clocked ahead of the registers. Each
SRAM's clock buffer hangs on the register tree three stages above the input
net of the leaf buffer nearest its clock pins, which clocks the SRAMs 36 to
52 ps ahead of the mean register arrival at SS and 15 to 25 ps ahead at FF
(tree stage of run ``main_cae5dec``, five SRAM clock pins). The offset is made
of tree stages, so it is about twice as large at SS as at FF, while the SRAM
inputs' hold of 50 ps, 55 ps with the 10% derate, is the same at both. Each
side is therefore sized on its own corner. The SRAM inputs' hold gains the FF
figure. The D half of the jump loop, which starts at the program SRAM's
output, gains the SS figure, and the E half into the program SRAM's address,
which had 89.2 ps in release 1.0, pays it. The SRAM outputs' hold pays the FF
figure out of the SRAMs' clock-to-output.

Sizes and margins
-----------------

Header rate
~~~~~~~~~~~

The clock is the 25.78125 Gb/s lane rate divided by 32, 805.66 MHz. A minimum
100GbE frame takes 84 bytes on the wire with preamble and gap, so the port
carries 100 Gb/s / 672 bit = 148.8 Mpps and one cluster must take a quarter,
37.2 Mpps. That is one header every 21.66 cycles, and we design for one every
21 cycles (38.4 Mpps, 3% above need).

Bus occupancy
~~~~~~~~~~~~~

A header is at most four beats, sixteen words, and the bus writes one word a
cycle, so headers occupy it at most 16 of every 21 cycles.

Core cycles and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

Eight cores give 8 x 21 = 168 core-cycles a header (147 at seven, 126 at six).
Jobs switch without a bubble, so all of it can go to instructions and their
stalls while no header holds its slot for more than 84 cycles (under Slot
occupancy), a bound that long rules reach first.

Two lanes dispatch 2 x 21 = 42 jobs in 21 cycles. The shortest rule that
tests a header field takes 4 cycles (load, independent move, jump not taken,
exit), and 42 such rules fill exactly 168 core-cycles, so at eight cores the
two limits meet at 4-cycle rules. A throughput test with many short rules
must keep rules x mean cycles within 21 x ``NUM_CORES`` (for example 40 rules
of 4 cycles use 160 of 168).

The two queue entries cover the round trip from a halt to the next dispatch.
Take a core running 4-cycle rules whose job halts at edge H (the exit leaves E).
The next job started at edge H - 1, the result reaches the scheduler at H + 2,
and a new job sent at H + 3 is in the partition's queue at H + 4. The job still
queued starts at H + 3 and does not need a successor until its exit is in D
after H + 6, which leaves two cycles to spare.

Slot occupancy
~~~~~~~~~~~~~~

A slot is held from a header's first beat until its descriptor has left,
which is the header's latency ``L`` plus 3 cycles with ``desc_ready`` high.
Slots are taken in turn, so a header waits for the slot of the header four
places ahead of it. With one header every 21 cycles, a slot may therefore be
held for 4 x 21 = 84 cycles. The slots allow that rate while one header
through the rule set on an idle cluster has a latency ``L`` of at most 81.
For a single rule with one-beat headers, that is a rule of up to 67 cycles
(``L0`` = 14, under Latency). With more rules than cores, ``L`` includes the
wait of the jobs that go out after every core holds one. For example, at
eight cores, eight rules of 8 cycles and a ninth of 65 use 129 of the 168
core-cycles, but the ninth waits for an 8-cycle job. ``L`` is then 87, and the
rate at best (87 + 3) / 4 = 22.5 cycles a header.

A header that holds its slot longer limits the rate to one header every
(``L`` + 3) / 4 cycles, whatever the core count. Two rules of 77 cycles run at
23.5 cycles a header and one of 158 at 43.75 at eight cores, and one of 116
at 33.25 at six, although each set fits in the core-cycles above.

Latency
~~~~~~~

Take an idle, enabled cluster with one rule of ``N`` instructions without load,
jump, multiply or divide, ending in EXIT, and a one-beat header accepted at
edge 0. The edges are counted below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - 0
     - The beat is accepted.
   * - 1 to 4
     - Its four words are in the bus source register, one per edge.
   * - 2 to 5
     - The words are in the partition input registers.
   * - 3 to 6
     - The words are written into the header SRAMs. The slot is ready.
   * - 7
     - Rule 0 is in the top's job lane register.
   * - 8
     - The job is in the partition's job input register.
   * - 9
     - The program SRAM registers the rule's start PC.
   * - 9 + i
     - Instruction ``i`` enters D, and it leaves E at edge 11 + i.
   * - 10 + N
     - The exit (instruction ``N - 1``) leaves E. This is the halt.
   * - 11 + N
     - Partition result register.
   * - 12 + N
     - Top result register.
   * - 13 + N
     - Merge decision register.
   * - 14 + N
     - Output register at the south edge, ``desc_valid`` rises.

So ``L = L0 + N`` with ``L0 = 14``. The halt reaches ``desc_valid`` in 4
cycles against the limit of 6, and the two spare cycles may be spent on
repeater registers in the descriptor path if placement needs them, which
would raise ``L0`` by the same amount.

Area
~~~~

A partition holds about 2,600 um² of cells and 1,170 um² of macros
(16.72 x 42.0 = 702 um² for the program SRAM and 8.36 x 28.0 = 234 um² for
each of the others). At 52% utilization, macros included, that needs
3,770 / 0.52 = 7,250 um², which we round to 100 x 73 = 7,300 um². A 73 um
height still holds the 42 um program SRAM at one end and the two 28 um SRAMs
stacked at the other.

The bounding box is three columns and two channels wide,
3 x 100 + 2 x 12 + 2 x 4 = 332 um, and four rows and three channels tall,
4 x 73 + 3 x 12 + 2 x 4 = 336 um. The north-west quarter is
4 + 100 + 12 + 50 = 166 um wide, which leaves the strip about 50 um, and
4 + 73 + 12 + 73 + 6 = 168 um tall to the middle of the channel between the
halves. These are the figures recomputed under finding DR-10 of
"Cancale-PFC design review". At the partition's 0.13 um² a cell, the top's
14,000 cells need about 1,800 um² against about 7,900 um² of strip, which
leaves room for the bus source registers and later growth.

Pins and channels
~~~~~~~~~~~~~~~~~

A partition has 181 signal pins. 148 of them are broadcast (bus, job lanes,
abort, reset and scan controls), 32 are point to point (``job_take_*``,
``res_*`` and scan data), and one is the clock. The busiest channel cut, in the
south row channel beside the trunk, carries the broadcast and the
point-to-point wires of two partitions, 148 + 2 x 32 = 212 wires, against 437
horizontal tracks on M4 (48 nm pitch) and M6 (64 nm pitch) in 12 um. The trunk
carries 148 + 6 x 32 = 340 wires over a 100 um column, which has about 1,560 M7
tracks.

The west edge takes 146 pins at eight cores (108 AXI4-Lite with its clock and
reset, 2 scan controls and 36 scan data) in the 12 um of the channel between the
halves, where M4 and M6 offer 250 and 187 tracks. The 341 header pins have the
168 um of the notch edge, and the 66 descriptor pins the 12 um of their
channel on the south edge, which has 250 M5 tracks.

Cell count
~~~~~~~~~~

The planned placed count is about 198,000 cells at eight cores, about 21,900
in each partition and about 23,500 of the top's own. Taps, fill and the macros
are not counted. The first estimate, 20,000 a partition and 14,000 in the top
(174,000 at eight cores), is the size that synthesis was planned to and that
sign-off's ``cells`` setting keeps. Placement and repair add three shares that
it left out, each measured on the signed-off databases (run record "Placed
cell count by class at both levels").

* Hold repair adds about 2,200 buffers a partition and 1,800 at the top. The
  approved list removes the kit's hold cells, which are below unit drive, so
  every hold buffer is a ``BUFx2``. In a partition they sit about equally on
  the scan paths between neighbouring flops, on the port registers, whose
  inputs have no minimum delay outside, and on the SRAM write pins, which need
  50 ps of hold at every corner. At the top most of them are on the header
  input registers, for the same zero minimum delay, and the rest on scan paths.
* The top's long nets across the L take about 2,600 repeaters and slew
  buffers, and its ports about 550 buffers.
* The top's own synthesized logic is about 18,100 cells, with the 256-bit
  header path and the eight result lanes, against the 14,000 planned.

The core count was planned at eight and could have been six to eight after
trial synthesis. The trial placement kept eight (run record "Core count from
the trial placement"), and the requirements' eight partitions and 24 SRAMs
stand. The partition area follows the placed cell area, and the floorplan
above is drawn for eight cores.

Port budgets
~~~~~~~~~~~~

The cluster's ports carry the NIC's external delays, and the rest of each
period is left for the wire between the pin and the port register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, in and out
     - Left inside
   * - ``hdr_*``
     - ``clk``
     - 500 ps
     - 741 ps
   * - ``desc_*``
     - ``clk``
     - 680 ps
     - 561 ps
   * - ``axil_*``
     - ``clk_axil``
     - 1,240 ps
     - 1,242 ps

The slicer's input register is therefore placed at the notch edge and the
descriptor output register at the south edge. The AXI4-Lite wires cross about
120 um of the channel between the halves to reach the slave, well within their
budget.

Every partition port is registered at the partition's edge, so each path
between levels runs from a register on one side to a register on the other.
The top side gets 60% of the period in each direction, 0.6 x 1241.2 = 745 ps,
for the long channel wires and their repeaters. The remaining 496 ps stays
inside the partition for the pin-to-register and register-to-pin paths. The
partition's constraints therefore carry 745 ps of input and output delay,
counted from the mean clock arrival at its registers.

The partition's minimum input delays follow the top's earliest arrivals at its
pins, one figure for each interface group. They were measured on a trial top
whose synthesized buffers had been removed, built through its clock tree on
the partition views of release 1.0 (flow of commit 542c30d, script
``flow/cluster/partition_arrivals.tcl``, one corner a session).
For every input pin of the eight instances, the earliest data arrival is
taken against the clock at the partition's mean register, which is the late
clock arrival at the instance's clock pin plus the partition's own mean
register latency (198.2 ps at SS, 121.3 ps at FF). The smaller of the two
corners is used, because hold is signed off at both and the partition's
latency does not scale with the top's paths. The budget keeps 15 ps, one
``BUFx2`` at FF, below that figure, because hold inside a block reads 4 to 6 ps
worse when timed flat and the top is built again on the new views.

.. list-table:: Earliest arrival at the partition pins against the mean register, ps
   :header-rows: 1

   * - Group
     - Inputs
     - SS
     - FF
     - Minimum input delay
   * - Bus
     - ``bus_valid``, ``bus_prog``, ``bus_addr``, ``bus_data``
     - 75.6
     - 34.5
     - 19
   * - Job lanes
     - ``job_a_*``, ``job_b_*``
     - 96.3
     - 47.0
     - 32
   * - Abort and control
     - ``job_take_a``, ``job_take_b``, ``abort_valid``, ``abort_slot``,
       ``scan_en``, ``scan_mode``
     - 97.8
     - 39.4
     - 24
   * - Reset
     - ``rst_n``
     - 119.4
     - 57.8
     - 42
   * - Scan data
     - ``scan_in``
     - 119.2
     - 58.2
     - 43

Every group's earliest pin belongs to one of the two instances nearest the
strip, ``core[0]`` and ``core[1]``, except the scan data of ``core[3]``. The
same figures hold in the shift mode, where the top reaches the pins over the
same wires and tree. The outputs were measured the same way from the top's
capture side. The result outputs leave -24.0 ps at SS and 4.2 ps at FF beyond
a minimum output delay of zero, so no positive minimum is justified there,
and ``scan_out`` needs none, since its path inside the partition starts at a
register's clock-to-output. Both keep 0 ps. Hold buffers that the top puts
before a partition pin are counted with the partition's own.

Timing margins
~~~~~~~~~~~~~~

Setup is checked with 37 ps of clock uncertainty and hold with 8 ps, at
SS, 0.63 V, 100 C and, for hold, also at FF. Cells and nets are derated by 5%
early and late. The SRAM macros have only a typical view, so they are derated
by 10%, and every figure that rests on them (their timing, their power and
the macro-related margins in this document) is an estimate.

For the jump loop this leaves, in E, 1241.2 - 37 - 55 = 1,149 ps for the
flop's clock to output, the 64-bit compare and the next-PC select to the
program SRAM address pins (whose 50 ps setup becomes 55 ps after derating).
In D it leaves 1241.2 - 37 - 240 = 964 ps, less the capturing flop's setup,
for decode, register read, bypass and the branch target after the derated
218 ps SRAM output. These loop paths may use SLVT combinational cells, but
their flops cannot be SLVT.

IR drop
~~~~~~~

The static IR drop limit is 3% per rail, and the drops of the two levels add,
so it is shared as 1.0% inside a partition and 2.0% at the top. The top takes
the larger share because its grid carries the current of all partitions as
well as its own. The analysis takes 3 mW for each 256 x 64 macro and 1.5 mW
for each 64 x 64 macro at full clock, 6 mW of macros per partition. At the
0.63 V slow corner the shares are 6.3 mV and 12.6 mV.

Approved cell list
------------------

The design ships on the cell list released for first production. It is built
at build time from the installed kit by removal only.

* Every logic cell below unit drive (the ``xp`` sizes, such as ``xp33`` and
  ``xp5``) is removed.
* Every compound AND-OR cell with more than six inputs (for example ``AO331``,
  ``AO333`` and ``AOI333``) is removed.
* Every SLVT sequential cell, clock gates included, is removed.

SLVT combinational cells stay. Synthesis, repair, hold fixing, clock tree
synthesis and ECOs all draw from this one list. The project's check reports,
at every checkpoint and on the final netlists of both levels, zero instances
outside the list and the SLVT share, which stays at or below 28% of cells at
each level.

Open points
-----------

These choices are left to the RTL. None of them changes a verdict or the
order of descriptors.

* Which rule lane b takes when the oldest ready slot has only one undispatched
  rule left. It may take the first rule of the next ready slot or stay idle
  for that cycle. The choice only affects throughput at slot boundaries.
* Whether the descriptor path needs repeater registers, within the two spare
  cycles, which sets ``L0`` at 14 to 16.
* ``NUM_CORES``, set by the trial placement as described under Cell count.
