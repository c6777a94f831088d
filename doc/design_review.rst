Cancale-PFC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below was shown with a failing case, and the plan was changed as its fix
says. No requirement was eased. The status column gives the result of each cover and the commit at which it
was seen.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - DR-1
     - Rules of load, compare and exit take about 6 core-cycles each, so 24 of
       them use 144 of the 168 core-cycles, but one dispatch a cycle needs 24
       cycles a header (33.6 Mpps). Twenty 8-cycle rules with 2 refill cycles
       each need 200 core-cycles, or 25 cycles a header.
     - Serious
     - Two job lanes dispatch 42 jobs in 21 cycles. Each partition has a
       two-entry job queue, and an exit in D starts the next job without a
       bubble.
     - Bench runs ``workload`` and ``short_rules``, each with
       ``header_cycles`` at most 21. The short rules are sized to fit
       21 x ``NUM_CORES`` core-cycles.
     - Passes at 09f973b: ``workload`` 12.85 and ``short_rules`` 20.63 cycles a header
   * - DR-2
     - Rule 0 decides slot 0 and the slot is reused while rule 7 still runs.
       Rule 7's late drop is filed as the new header's result, and the new
       header overwrites the words rule 7 reads. A quiesce check could also
       pass while aborted jobs still fetch.
     - Serious
     - Jobs outstanding are counted per slot. A slot is free only after its
       descriptor has left and its count is zero, and the cluster is quiesced
       only when every count is zero.
     - Bench test ``slot_reuse``, with all slots full, early decisions by low
       rules and long high rules, every descriptor checked against the model.
     - Passes at 09f973b (run ``+test=directed``, both phases)
   * - DR-3
     - Beat 0 allocates the slot and rule 0 starts at once. The dispatcher
       holds beat 1 back for ten cycles, and a load of word 4 returns the
       previous header in that slot.
     - Serious
     - A slot becomes ready only when its last word is written in every
       partition, and only ready slots are dispatched.
     - Bench test ``header_gaps``, with TVALID gaps inside headers and rules
       that read the last words.
     - Passes at 09f973b (run ``+test=directed``, both phases)
   * - DR-4
     - A 1,500-byte packet arrives as one 32-byte beat in a slot that last
       held a 128-byte header. Nothing carries the captured length, so a load
       at offset 34 returns the old packet's bytes.
     - Serious
     - The job lanes carry ``hlen`` (0 to 128, from the beat count and the
       last beat's TKEEP), which sets R3 and ends the header window.
     - Bench test ``short_header_window``, that sequence with the load at
       offset 34 trapping to host with cause 5.
     - Passes at 09f973b (run ``+test=directed``)
   * - DR-5
     - A 32-bit store at ``r10-4`` and then a 32-bit load at ``r10-8`` hit
       the same stack word, but a forward from the store holds only bytes 4
       to 7. A byte store followed by a 64-bit load needs the other bytes from
       the SRAM in the cycle the store is written.
     - Serious
     - No store-to-load forwarding. A stack load of a word with a pending
       store stalls until the store is written.
     - Bench test ``stack_partial_store`` with both sequences, and the random
       run with stack traffic against the model. The bytes that the load reads
       and the store does not write are stored earlier in each test, since
       unstored stack bytes are undefined.
     - Passes at 09f973b (runs ``+test=directed`` and ``+test=random``)
   * - DR-6
     - ``rst_n`` is held low in mid-traffic while ``rst_axil_n`` stays high.
       A program write is accepted and answered OKAY, then dropped or applied
       to state that the reset clears.
     - Serious
     - The AXI4-Lite slave keeps its ready outputs low while ``clk`` is in
       reset. A transaction accepted before the reset acts and not yet passed
       to ``clk`` is carried out after it, and one already passed on completes
       with SLVERR.
     - Bench test ``reset_clk_mid_traffic``, with AXI4-Lite writes during the
       reset and in the first cycle after it ends.
     - Passes at 09f973b (run ``+test=directed``)
   * - DR-7
     - ``desc_ready`` is held low until all four slots are decided, then
       ``clk`` alone is reset. The slot valid bits sit behind clock gates with
       low enables, get no edge and survive, so ``hdr_tready`` stays low for
       good. A core in a long divide keeps its stage valid bits the same way.
     - Serious
     - Every clock gate whose flops have a reset value takes the reset into
       its enable.
     - Bench tests ``reset_gated_slots`` and ``reset_during_divide``, each
       followed by traffic.
     - Passes at 09f973b (run ``+test=directed``)
   * - DR-8
     - A one-cycle ``clk`` pulse on an edge that is not a ``clk_axil`` edge is
       missed, and the write never gets its B response. A ``clk_axil`` strobe
       is seen on two ``clk`` edges and acts twice.
     - Moderate
     - Every transfer between the domains is a level handshake, both halves
       return to idle after either reset, and the crossing configuration
       lists the clocks as related.
     - Bench tests ``axil_phase`` in both phase alignments of ``clk_axil`` to
       ``clk``, and ``reset_axil_mid_transfer``.
     - Passes at 09f973b (runs ``+test=directed`` with ``axil_phase`` 0 and 1)
   * - DR-9
     - A rule that ends at word 255 with a jump not taken fetches word 0 and
       runs rule 0's code under its own index.
     - Moderate
     - The PC has a ninth bit, and leaving the program by fall-through, jump
       or LD_IMM64 at word 255 traps with cause 7, flagged in D.
     - Bench test ``pc_range``, three directed tests.
     - Passes at 09f973b (run ``+test=directed``)
   * - DR-10
     - Four 76 um rows and three 12 um channels take 340 um, not 330, which
       leaves 2 um for the channel between the halves. M7 is vertical, so it
       cannot carry the AXI4-Lite and scan wires east from the west edge.
     - Moderate
     - Partitions of about 100 x 73 um in a box of about 332 x 336 um.
       Horizontal top wiring runs in the channels on M2, M4 and M6, and the
       bus trunk runs down to the south row channel on M7.
     - The floorplan check script in CI, and the top's trial global route
       congestion report.
     - The floorplan check runs in CI and holds channels to 12 um. The top's global route reaches zero overflow without a layer adjustment, against 15,747 at the stock 0.25 (``cluster_clock_tree_and_routing``, 0ec0355)
   * - DR-11
     - About 270 SRAM inputs a partition each need about five hold buffers
       (50 ps at every corner), and scan shift adds more, so 21,000
       synthesized cells place near 23,000. Choosing the count nearest
       174,000 from synthesis picks eight cores, which place near
       8 x 23,000 + 14,000 = 198,000.
     - Moderate
     - ``NUM_CORES`` is set within 6 to 8 from the trial placement's placed
       count, with scan flops and hold repair in.
     - A run record in ``runs/`` with both counts and the decision.
     - Done: ``runs/num_cores.rst`` (eight cores, 171,950 placed cells projected)

Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it. Each row gives the case as it held for the plan, what was done,
and the test that shows the result now.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - SR-1
     - A rule stores 1 at ``r10-8`` and exits. The next job on that core
       loads ``r10-8`` without storing it and reads 1, so its verdict depends
       on which core ran it and what ran there before.
     - Serious
     - A written flag per stack word, cleared at the job switch. Unwritten
       words read zero and a job's first store to a word writes zeros into
       its other bytes. The interface now states that unstored bytes read
       zero.
     - Bench test ``stack_reuse_zero``, partition bench tests of the switch
       edge cases.
     - Failed before 84e6f32, passes after (runs ``+test=directed``)
   * - SR-2
     - The plan ranked a taken jump above every job end. A ``JA -1`` loop
       then never yields to the cycle limit, and an abort meeting a taken
       jump fetches the jump target for the next job.
     - Serious
     - Abort and cycle-limit expiry rank above a taken jump in the next-PC
       select. The RTL already squashed a jump on either, so only the
       specification changed.
     - Bench tests ``abort_meets_jump`` and ``limit_in_jump_loop``.
     - Passes on the RTL before and after 84e6f32
   * - SR-3
     - A live write of ``RULE_COUNT`` lets the merge retire a header with the
       old default while a higher rule of the old set would still drop it.
     - Serious
     - ``RULE_COUNT``, ``DEFAULT_ACTION`` and ``CYCLE_LIMIT`` are written
       only while quiesced and are answered ``SLVERR`` otherwise, as the
       register table already said.
     - Bench test ``live_config_write``.
     - Passes, no RTL change
   * - SR-4
     - ``rst_n`` alone during a four-beat header. A sender that is not reset
       offers beat 2 afterwards, and the slicer takes it as a first beat with
       an undefined tag.
     - Moderate
     - ``rst_n`` is the header stream's reset, as ``ARESETn`` is in the AMBA
       AXI4-Stream protocol. The sender is reset with the cluster and starts
       again with a first beat, and no descriptor is sent for the header cut
       off.
     - Bench test ``reset_clk_mid_header``.
     - Passes, no RTL change
   * - SR-5
     - An 8-byte store at ``r10-12`` spans two stack words, which the one
       word a cycle stack cannot write.
     - Moderate
     - Stack accesses must be naturally aligned and a misaligned one traps
       (causes 5 and 6), so no stack access spans two words.
     - Bench test ``stack_misaligned``.
     - Passes on the RTL after 84e6f32
   * - SR-6
     - The top's drop analysis sees each partition as a macro. With only the
       SRAM figures, a partition draws 6 mW and its 20,000 cells nothing.
     - Serious
     - Each partition instance counts with the power of its own sign-off
       run, measured under the cluster workload, at its supply pins. The top
       grid was rebuilt for that load with M8 and M9 filled by straps and a
       denser bump lattice.
     - The top's sign-off ``power`` and ``ir`` checks.
     - See the README for the top's sign-off state

Review of the hold and buffer recovery
--------------------------------------

The plan for release 1.1 was reviewed against the requirements and the rest
of the plan, with cases taken where its four changes meet the two corners,
the two modes and the hierarchy. The status column gives what the
integration build of the four changes (run ``main_cae5dec``) and the first
release build (run ``release_b2f2120``) showed. The top failed that release
build's sign-off, so no row is closed by a release run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - DR-12
     - The top's arrival at ``core[1]``'s bus pins, written as the
       partition's minimum input delay against the clock pin at FF, lets the
       port registers' buffers go at FF. At SS the partition's own insertion
       delay grows by more than 40 ps while the number stays, and every port
       register fails hold there.
     - Serious
     - The budget keeps the mean-port-register reference, takes each arrival
       against the clock at that register at SS and at FF, and uses the
       smaller.
     - Sign-off hold of the partition at both corners with the new budgets,
       and flat hold at the partition pins at both corners.
     - Partition sign-off hold +4.6 ps at FF with the budgets (all checks but
       ``record`` passed, run ``partition_dev_cae5dec``). Flat hold +10.9 ps
       at SS and +3.0 ps at FF, both on top scan hops, not at a partition pin
       (``main_cae5dec``). In ``release_b2f2120`` the partition passed
       sign-off with ``--release`` at +6.7 ps hold at FF, and flat hold was
       +23.3 ps at SS and +6.7 ps at FF.
   * - DR-13
     - Arrivals measured on the 1.0 top go stale once its synthesized
       buffers are removed. An earliest path into ``job_take_*``, the reset
       or scan data loses a stage, and only top buffers before a partition
       pin can repair it.
     - Moderate
     - The top's synthesized buffers are removed first, the arrivals are
       measured on a trial top built through its tree on the 1.0 views, 15 ps
       of margin is kept, and the top's buffers before partition pins are
       counted with the partition's.
     - The hold-buffer count per level and per cause, and flat timing.
     - Measured on the trial top of 542c30d: the bus's earliest arrival at
       FF fell from 62.5 ps on the 1.0 top to 34.5 ps. The rebuilt top puts 6
       hold buffers before partition pins, counted with the 7,335 of both
       levels (``main_cae5dec``), and again 6 of the 7,355 in
       ``release_b2f2120``.
   * - DR-14
     - Removing RVT hold buffers raises the SLVT share with no SLVT cell
       added.
     - Moderate
     - The SLVT share of each level is judged on the 1.1 cell count.
     - The approved-list check on the final netlists.
     - 0.9% in the partition (193 of 20,326) and 7.1% at the top (1,595 of
       22,399) on the final netlists of ``main_cae5dec``, and 0.9% and 6.7%
       (1,504 of 22,406) in ``release_b2f2120``.
   * - DR-15
     - An SRAM clock offset built from tree stages is larger at SS than at
       FF, while the SRAM hold (55 ps derated) is the same at both.
     - Moderate
     - The specification gives the offset at SS and at FF, and each side is
       sized on its own corner.
     - SRAM input hold at FF and the E half's setup at SS in the partition's
       sign-off.
     - Offset 36 to 52 ps at SS and 15 to 25 ps at FF. Partition sign-off
       setup +18.0 ps at SS, with no SRAM pin among the failing checks (run
       ``partition_dev_cae5dec``). In ``release_b2f2120`` the partition passed
       with ``--release`` at +17.4 ps setup, and the D half of the jump loop
       read +42.1 ps on the build of ``main_cae5dec`` against +3.5 in 1.0.
   * - DR-16
     - Two flops on leaves that split near the root differ in arrival by less
       than the hop's delay at typical, but with 8 ps of hold uncertainty and
       the 5% early derate the SI hold still fails at FF.
     - Moderate
     - The stitching order is judged by each hop's hold slack at FF with the
       uncertainty and the derate.
     - The count of SI hold buffers per level, and the scan shift through
       every chain.
     - SI pins below zero before repair 219 to 14 of 1,709, SI hold buffers
       941 to 94 in the partition. The scan shift passed on all 18 chains
       (``main_cae5dec``, and ``release_b2f2120`` with 33,084 bits).
