Cancale-PFC interface
=====================

This document gives what is seen at the ports of ``cpfc_cluster`` and of the
hardened partition ``cpfc_partition``: the signals, the register map, the eBPF
instruction subset that the cores run, the traps and the descriptor. It is the
reference for the testbench and the reference model. The architecture behind
it is in the "Cancale-PFC specification".

Cluster ports
-------------

``NUM_CORES`` is the parameter of ``cpfc_cluster`` (8). Every port is sampled
or driven on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 805.66 MHz (1241.2 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Reset of the ``clk`` domain, active low
   * - ``clk_axil``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two with rising edges aligned
   * - ``rst_axil_n``
     - in
     - 1
     - ``clk_axil``
     - Reset of the ``clk_axil`` domain, active low
   * - ``hdr_tvalid``
     - in
     - 1
     - ``clk``
     - Header stream beat valid
   * - ``hdr_tready``
     - out
     - 1
     - ``clk``
     - Header stream beat accepted
   * - ``hdr_tdata``
     - in
     - 256
     - ``clk``
     - Header bytes, byte 0 of the beat in bits 7:0
   * - ``hdr_tkeep``
     - in
     - 32
     - ``clk``
     - Byte enables of the beat
   * - ``hdr_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a header
   * - ``hdr_tuser``
     - in
     - 48
     - ``clk``
     - Tag (31:0) and packet length in bytes (47:32), read on the first beat
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - Verdict descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - Descriptor accepted by the DMA engine
   * - ``desc_data``
     - out
     - 64
     - ``clk``
     - Verdict descriptor
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_axil``
     - AXI4-Lite write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_axil``
     - AXI4-Lite write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - ``clk_axil``
     - AXI4-Lite write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     -
     - ``clk_axil``
     - AXI4-Lite read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_axil``
     - AXI4-Lite read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 2 x NUM_CORES + 2
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2 x NUM_CORES + 2
     -
     - Scan chain outputs

The AXI4-Lite channels carry no protection bits. Scan chain ``2k`` and ``2k+1``
run through partition ``k``. Chain ``2 x NUM_CORES`` holds the top's ``clk``
registers and chain ``2 x NUM_CORES + 1`` its ``clk_axil`` registers. In the
RTL every ``scan_out`` bit is 0. The chains are stitched in the layout.

Header stream
-------------

A header is 1 to 4 beats ending in a beat with ``hdr_tlast`` set. The first
beat carries the tag and packet length in ``hdr_tuser``, which is not read on
later beats. Beat ``b`` carries header bytes ``32b`` to ``32b+31``, byte
``32b+i`` in ``hdr_tdata[8i+7:8i]``.

The sender offers a continuous aligned stream. ``hdr_tkeep`` is all ones on
every beat but the last, whose set bits run from byte 0. The cluster removes
no null bytes.

The captured length ``hlen`` of a header is ``32 x (beats - 1)`` plus the
number of bits set in the ``hdr_tkeep`` of its last beat, counting at most four
beats. ``hdr_tkeep`` of any other beat is ignored and its bytes are written. A
header of more than four beats keeps its first four. The beats past the fourth
are accepted, dropped and counted in ``BEATS_DROPPED``, and ``hlen`` is then 128
whatever the fourth beat's ``hdr_tkeep``. A last beat with ``hdr_tkeep`` of zero
gives a header with ``32 x (beats - 1)`` bytes, so a single beat with no byte
enabled gives ``hlen`` 0, whose verdict is still produced.

``rst_n`` is the stream's reset, as ``ARESETn`` is in the AMBA AXI4-Stream
protocol. The sender is reset with the cluster, drops the rest of a header cut
off by the reset, and starts again with a first beat. No descriptor is sent
for the header that was cut off.

``hdr_tready`` is high only while the cluster is enabled (``CONTROL.ENABLE``),
the ``clk`` domain is out of reset, and either a header is in progress or a slot
is free for the next one, and the header word queue has room for a beat. When
``CONTROL.ENABLE`` is cleared in the middle of a header, that header is still
accepted to its last beat and processed, and then ``hdr_tready`` stays low.
There are four slots, so at most four headers are in the cluster between their
first beat and their descriptor leaving.

Descriptor
----------

One descriptor leaves for every accepted header, in the order the headers were
accepted. It is held on ``desc_data`` with ``desc_valid`` high until
``desc_ready`` is sampled high. ``desc_valid`` may rise whether ``desc_ready`` is
high or low, and ``desc_ready`` may stay low for any time, during which the
cluster keeps taking headers until its four slots are full.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:32
     - tag
     - ``hdr_tuser[31:0]`` of the header's first beat
   * - 31:16
     - mark
     - ``R0[31:16]`` at the deciding rule's exit, 0 for a trap or the default action
   * - 15:8
     - rule
     - index of the deciding rule (0 to 63), or 255 for the default action
   * - 7:2
     - cause
     - trap cause (table below), 0 for a normal exit and for the default action
   * - 1:0
     - action
     - 1 pass, 2 drop, 3 to host

Verdict rule
------------

The rules are numbered 0 to ``RULE_COUNT - 1``. Every rule runs on every header
unless its verdict is already decided. A rule ends with one of these results:

* no match, when it exits with ``R0[15:0]`` equal to 0;
* a final action, when it exits with ``R0[15:0]`` of 1, 2 or 3 (pass, drop, to host);
* a final to-host action with cause 9, when it exits with ``R0[15:0]`` above 3;
* a final to-host action with a trap cause, when it traps.

The header's verdict comes from the lowest-numbered rule whose result is a
final action. When every rule returns no match, the descriptor carries the
default action (``DEFAULT_ACTION``), rule 255, cause 0 and mark 0. The verdict
does not depend on which cores run the rules, on their order of finishing, or on
timing. Rules above the deciding one may be started and abandoned, and have no
effect.

Registers
---------

The registers are reached through AXI4-Lite with 32-bit data. Addresses are byte
addresses, and the two low address bits are ignored. Every register sits in the
``clk`` domain, so each access crosses to it and back.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: accept headers and run rules
   * - 0x004
     - ``STATUS``
     - RO
     - 1
     - Bit 0 ``QUIESCED``, bit 1 ``ENABLE``, bits 6:4 slots in use (0 to 4)
   * - 0x008
     - ``RULE_COUNT``
     - RW, quiesced
     - 1
     - Bits 6:0, number of rules, 1 to 64
   * - 0x00C
     - ``DEFAULT_ACTION``
     - RW, quiesced
     - 1
     - Bits 1:0, action when every rule returns no match, 1 to 3
   * - 0x010
     - ``CYCLE_LIMIT``
     - RW, quiesced
     - 1024
     - Bits 15:0, cycles a rule may run before it traps, 1 to 65535
   * - 0x014
     - ``PROG_ADDR``
     - RW
     - 0
     - Program word address (7:0) of the next program write
   * - 0x018
     - ``PROG_DATA_LO``
     - RW
     - 0
     - Bits 31:0 of the next program word
   * - 0x01C
     - ``PROG_DATA_HI``
     - WO, quiesced
     -
     - Bits 63:32; the write stores the word at ``PROG_ADDR`` in every core and adds 1 to ``PROG_ADDR``
   * - 0x020
     - ``HEADER_COUNT``
     - RO
     - 0
     - Headers accepted, counted at the last beat, wraps at 2\ :sup:`32`
   * - 0x024
     - ``DESC_COUNT``
     - RO
     - 0
     - Descriptors sent, wraps at 2\ :sup:`32`
   * - 0x028
     - ``BEATS_DROPPED``
     - RO
     - 0
     - Beats dropped past the fourth of a header, wraps at 2\ :sup:`32`
   * - 0x02C
     - ``INFO``
     - RO
     - 0x0004_0100 + NUM_CORES
     - Bits 7:0 number of cores, 15:8 program words / 256 (1), 23:16 slots (4)
   * - 0x100 + 4r
     - ``RULE_PC[r]``
     - RW, quiesced
     - 0
     - Start word address (7:0) of rule ``r``, ``r`` from 0 to 63

The cluster is quiesced when ``CONTROL.ENABLE`` is 0, every slot is free and
every job that was started has reported. A write to a register marked
"quiesced" while the cluster is not quiesced is answered ``SLVERR`` and has no
effect. A read of ``PROG_DATA_HI`` returns 0 with ``OKAY``.

Responses:

* ``OKAY`` (0) for a read or write that was carried out;
* ``SLVERR`` (2) for a write to a read-only register, a write with
  ``axil_wstrb`` other than ``4'b1111``, a write whose field, taken from the
  bits that the table names, is out of its range (``RULE_COUNT`` of 0 or above
  64, ``DEFAULT_ACTION`` of 0, ``CYCLE_LIMIT`` of 0), a quiesced-only write
  while not quiesced, and an access that had crossed to the ``clk`` domain
  when a reset of that domain cut it off (under Resets); none of these
  changes a register;
* ``DECERR`` (3) for an address that no register decodes, whatever
  ``axil_wstrb``, with read data 0.

Bits of a register that the table does not name read 0 and are ignored on
write, so 0x81 written to ``RULE_COUNT`` stores 1.

AXI4-Lite transfers
-------------------

The slave takes a write when ``axil_awvalid`` and ``axil_wvalid`` are both high,
and raises ``axil_awready`` and ``axil_wready`` together for one cycle. It takes
one write and one read at a time and raises no ready until the previous
response of that kind has been accepted. The response comes a few ``clk_axil``
cycles later, after the access has crossed to the ``clk`` domain and back.

A read and a write taken in the same cycle are both carried out, the write
first, so a read of the register being written returns the new value. A read
taken while a write is still in progress is carried out after it.

Program writes go onto the broadcast bus and reach every core's program memory
within 8 ``clk`` cycles of the ``PROG_DATA_HI`` write response. Software must
wait for the write response of the last program word, and then for the
response to the write that sets ``CONTROL.ENABLE``, before sending headers;
the order of those transfers guarantees that the program is in place.

Resets
------

Each domain has its own reset. The system asserts a reset asynchronously, for at
least four cycles of its clock, and releases it at any time. The cluster takes
it through a synchronizer. ``rst_axil_n`` acts and ends two to three
``clk_axil`` cycles after the port changes. The ``clk`` logic takes its reset
one ``clk_axil`` cycle after the AXI4-Lite slave has seen it, so ``rst_n`` acts
and ends four to five ``clk`` cycles after the port changes. When ``rst_n``
falls between ``clk`` edges F and F + 1, the ``clk`` logic is in reset from edge
F + 5, and when it rises between edges R and R + 1, the logic runs normally
from edge R + 5.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every slot, queued word, job, core and the descriptor queue is cleared.
       No descriptor is sent for a header in flight, and ``desc_valid`` falls.
       ``CONTROL``, ``RULE_COUNT``, ``DEFAULT_ACTION``, ``CYCLE_LIMIT``,
       ``PROG_ADDR``, ``PROG_DATA_LO``, the rule table and the counters return
       to their reset values. The program memory keeps its contents.
       ``hdr_tready`` is low. ``axil_awready``, ``axil_wready`` and
       ``axil_arready`` are low at every ``clk_axil`` edge at which the
       ``clk`` logic is in reset. An access that the slave took before the
       reset acted, and that had not yet crossed to the ``clk`` domain when
       the slave saw the reset, waits and is carried out after the reset has
       ended. A read then returns the register's value after the reset, and
       after any write that waited with it, with ``OKAY``, and a write takes
       effect after the reset and is answered ``OKAY``. An access that
       had already crossed is answered ``SLVERR`` (read data 0). The reset
       undoes whatever such an access wrote, except a program word, which the
       program memory keeps.
   * - ``rst_axil_n`` alone
     - The AXI4-Lite slave drops any transaction in progress without a
       response, and its ready and valid outputs are low. A write that has
       already crossed to the ``clk`` domain may still take effect. The
       configuration is kept, and headers and descriptors keep flowing.
   * - both
     - Both effects above.

After ``rst_n`` rises, the first transfer may be offered on any port in the
next cycle. It is accepted once the reset has ended inside the cluster.

Job execution
-------------

A rule runs as a job on one core. At the start of a job every register is 0
except these:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
   * - R1
     - header base address, 0x1000
   * - R2
     - packet length, ``hdr_tuser[47:32]`` of the first beat
   * - R3
     - captured header length ``hlen``, 0 to 128
   * - R10
     - stack top, 0x2000 (read-only)

Memory holds two windows, and an access must lie wholly in one of them.

.. list-table::
   :header-rows: 1

   * - Window
     - Addresses
     - Access
   * - header
     - 0x1000 to 0x1000 + ``hlen`` - 1
     - loads of any size and alignment
   * - stack
     - 0x1E00 to 0x1FFF (512 bytes)
     - loads and stores, naturally aligned

The header window holds the header's bytes in order, little-endian as the eBPF
loads read them: a 32-bit load at 0x1000 returns bytes 0 to 3 with byte 0 in
bits 7:0. Bytes at or past ``hlen`` are outside the window, even where an
earlier header left data in them. Every stack byte that the job has not stored
reads as zero, whatever an earlier job on the same core left in the SRAM, so a
verdict never depends on which core ran the rule or what ran before it. Stack
accesses must be naturally aligned, so none of them spans two 64-bit words. A
misaligned stack load or store traps (causes 5 and 6).

The program memory holds 256 words of 64 bits. Word ``n`` is written through
``PROG_ADDR``. Instruction fields follow the eBPF encoding (RFC 9669 section 3):
opcode in bits 7:0, dst in 11:8, src in 15:12, offset in 31:16 and imm in 63:32.

Instructions
------------

The cores run the eBPF instruction set of "BPF Instruction Set Architecture
(ISA)" (RFC 9669), conformance groups base32, base64, divmul32, divmul64 and
packet, as the RFC defines them, with the choices below.

.. list-table::
   :header-rows: 1

   * - Class
     - Supported
     - Traps
   * - ALU, ALU64
     - ADD, SUB, MUL, DIV, SDIV, OR, AND, LSH, RSH, NEG, MOD, SMOD, XOR, MOV,
       MOVSX, ARSH, END (to-LE, to-BE), BSWAP
     -
   * - JMP, JMP32
     - JA, JEQ, JGT, JGE, JSET, JNE, JSGT, JSGE, JLT, JLE, JSLT, JSLE, EXIT
       (JMP only)
     - CALL (cause 2)
   * - LD
     - LD_IMM64 with src 0, LD_ABS and LD_IND (B, H, W)
     - LD_IMM64 with src 1 to 6 (cause 3)
   * - LDX
     - MEM and MEMSX (B, H, W, DW; MEMSX B, H, W)
     -
   * - ST, STX
     - MEM (B, H, W, DW)
     - ATOMIC, W and DW in STX, whatever ``imm`` (cause 4)

Choices that the RFC leaves open, and the extra rules of this design:

* Division by zero sets the destination to 0 (DIV, SDIV), and modulo by zero
  leaves it unchanged (MOD, SMOD), truncated to 32 bits in the ALU class.
  SDIV of the most negative value by -1 gives the most negative value, and SMOD
  gives 0. Signed division truncates toward zero, and the sign of a SMOD result
  follows the dividend.
* LD_ABS reads ``size`` header bytes at header offset ``imm``, and LD_IND at
  offset ``src + imm`` (64-bit sum, ``imm`` sign-extended). The bytes are taken
  big-endian (network order), zero-extended into R0. An offset range that is
  not wholly in 0 to ``hlen`` - 1 traps with cause 5. R1 to R5 are kept.
* With K, MOV of offset 8, 16 or 32 sign-extends the low bits of ``imm``, as
  MOVSX does with a register.
* An instruction is undefined, and traps with cause 1, when its opcode byte is
  not one of those above, when a register field that the instruction uses is
  above 10, when it writes R10, when ``offset`` of DIV or MOD is not 0 or 1, when
  ``offset`` of MOV is not 0, 8, 16 or 32 (32 only in ALU64), when ``imm`` of
  END or BSWAP is not 16, 32 or 64, or when JMP32 carries CALL or EXIT. The
  atomic encodings other than those of the table (ATOMIC in ST, and in STX of
  B or H) and LD_IMM64 with src 7 to 15 are undefined. Fields that the RFC
  requires to be zero and that the instruction does not use are ignored. The
  source bit belongs to the opcode byte, so JA, CALL, EXIT, NEG and BSWAP
  with it set are undefined.
* JA in the JMP32 class jumps by ``imm``, every other jump by ``offset``.
* The second word of LD_IMM64 gives ``imm`` bits 63:32, and its other fields are
  ignored. A jump to the second word, or a rule that starts there, runs it as
  an instruction of its own.

Traps
-----

A trap ends the job at the instruction that causes it. Its result is the action
to host, with the cause below and mark 0. The instruction that traps changes no
register or memory. An undefined instruction traps with cause 1 even where it
would also be a CALL, map load or atomic.

.. list-table::
   :header-rows: 1

   * - Cause
     - Event
   * - 1
     - undefined instruction
   * - 2
     - CALL (helper or local call)
   * - 3
     - LD_IMM64 with src 1 to 6 (map load)
   * - 4
     - atomic operation, W or DW in STX
   * - 5
     - load outside both windows, a misaligned stack load, or LD_ABS or LD_IND
       outside the header
   * - 6
     - store outside the stack window, or misaligned
   * - 7
     - program counter leaves the program: a fall-through past word 255, a jump
       whose target is below 0 or above 255, or LD_IMM64 at word 255
   * - 8
     - cycle limit: the job has run ``CYCLE_LIMIT`` cycles without ending
   * - 9
     - exit with ``R0[15:0]`` above 3 (the mark is kept)

A job's cycles count from its first instruction's decode to its end, stalls and
bubbles included. A job of ``N`` instructions with no stall or taken jump
finishes with ``CYCLE_LIMIT`` of ``N`` and traps with ``N - 1``. Each stall
cycle and each taken jump adds one. Without multiply or divide, ``N``
instructions take at most ``3N`` cycles, and each multiply adds 8 and each
divide 65, so a limit above that never cuts a job off. A job that has neither
ended nor trapped by then traps with cause 8.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite read and write of one register taken in one cycle
     - The write is carried out first, and the read returns the new value.
   * - Program or rule-table write while not quiesced
     - Answered ``SLVERR``, no effect. Headers in flight are judged by the old
       program.
   * - ``CONTROL.ENABLE`` cleared with headers in flight
     - The header being received is finished, every header in flight gets its
       descriptor, and the cluster is then quiesced.
   * - Header write and a core's read of one slot
     - Cannot meet: no rule of a slot starts before its last word is written in
       every core, and a slot is not rewritten while a job of it may run.
   * - Stack store followed by a load of the same word
     - The load returns the stored bytes. It waits until the store is written.
   * - An abort of a slot meeting the halt of one of its jobs
     - Either result may be reported. The verdict is the same, since the slot
       is already decided by a lower rule.
   * - Write of ``RULE_COUNT``, ``DEFAULT_ACTION`` or ``CYCLE_LIMIT`` while
       not quiesced
     - Answered ``SLVERR``, no effect, as for program and rule-table writes.
       Only ``CONTROL.ENABLE`` may change while headers are in flight.
   * - An abort or the cycle limit meeting a taken jump in one job
     - The abort or the trap of cause 8 wins. The jump target is not fetched,
       and the core goes on with the next job, or idles if none is queued.
   * - Two slots decided in one cycle
     - Their descriptors leave in arrival order.
   * - Reset of either domain during a transfer
     - As given under Resets.

Latency
-------

On an idle, enabled cluster with ``RULE_COUNT`` 1, take a one-beat header and a
rule of ``N`` instructions with no load, jump, multiply or divide, ending in
EXIT. ``desc_valid`` rises ``L = L0 + N`` cycles after the edge at which the
beat is accepted, with ``L0`` = 14. Each taken jump adds exactly one more
cycle (one bubble), and a jump that is not taken adds none. Four of the
``L`` cycles are the path from the edge at which the exit instruction leaves
the execute stage to ``desc_valid``, against a limit of six.

The cluster takes one header every 21 cycles when three things hold. The
rules' cycles add up to at most 20 x ``NUM_CORES`` a header, at most one rule
takes 45 cycles or more, and one header through the rule set on an idle
cluster has a latency ``L`` with ``L`` plus 3 at most 75 cycles. This
condition is measured, not proven. Every random rule set inside it that was
run on the current design held the rate, whatever the rules' lengths and
order (the README gives the runs).

The slots alone would allow ``L`` plus 3 up to 84 cycles (for a single rule
with one-beat headers, ``N`` at most 67), and the cores 21 x ``NUM_CORES``
core-cycles a header. Outside the condition a rule set can run slower than
one header every 21 cycles. Each job is bound to a core when it is
dispatched, and a header's rules go out in rule order from the first rule of
45 cycles or more. A second long rule later in rule order can then find
every core with room already given short jobs. Rules of 47, 14, 14, 14, 11, 5
and 53 cycles at eight cores, for example, use 158 core-cycles with ``L`` =
70 and run at 21.18 cycles a header. Between 20 and 21 x ``NUM_CORES``
core-cycles some rule sets run slower even with no long rule. A header that
holds its slot longer than 84 cycles limits the rate to one header every
(``L`` + 3) / 4 cycles.

Partition ports
---------------

``cpfc_partition`` is hardened once and placed ``NUM_CORES`` times. Every input
is registered at the partition's edge and every output comes from a register.
``rst_n`` is synchronous here, driven by a register of the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``bus_valid``
     - in
     - 1
     - Broadcast bus write
   * - ``bus_prog``
     - in
     - 1
     - 1 program word, 0 header word or partition setting
   * - ``bus_addr``
     - in
     - 8
     - Program word address, or slot (5:4) and word (3:0), or setting (bits 7:6 = 01)
   * - ``bus_data``
     - in
     - 64
     - Word to write
   * - ``job_a_pc``, ``job_b_pc``
     - in
     - 8
     - Start word of the rule
   * - ``job_a_slot``, ``job_b_slot``
     - in
     - 2
     - Slot of the header
   * - ``job_a_len``, ``job_b_len``
     - in
     - 16
     - Packet length (R2)
   * - ``job_a_hlen``, ``job_b_hlen``
     - in
     - 8
     - Captured header length (R3)
   * - ``job_take_a``, ``job_take_b``
     - in
     - 1
     - This partition takes the job on lane a or b (never both in one cycle)
   * - ``abort_valid``
     - in
     - 1
     - Abort the jobs of a slot
   * - ``abort_slot``
     - in
     - 2
     - Slot to abort
   * - ``res_valid``
     - out
     - 1
     - A job has ended
   * - ``res_aborted``
     - out
     - 1
     - It was aborted, and the other result fields are 0
   * - ``res_action``
     - out
     - 2
     - Action 0 no match, 1 pass, 2 drop, 3 to host
   * - ``res_cause``
     - out
     - 6
     - Trap cause
   * - ``res_mark``
     - out
     - 16
     - Mark
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains

The bus writes header word ``w`` of slot ``s`` when ``bus_prog`` is 0 and
``bus_addr`` is ``{2'b00, s, w}``. With ``bus_prog`` 0 and ``bus_addr`` of 64 it
writes the cycle limit (bits 15:0). Program words are written only while the
cluster is quiesced.

A partition holds at most three jobs: one running and two queued. The top never
gives it a job when it already holds three. It reports exactly one result for
each job it takes, in the order taken, one per cycle at most. An abort drops
every queued job of that slot and ends a running one, each reported with
``res_aborted``. A job that was already reported is not reported again.
