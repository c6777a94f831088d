# Cancale-PFC

Cancale-PFC is the eBPF packet-filter cluster of a 400G SmartNIC's receive
path. It takes the first 128 bytes of each packet on a 256-bit AXI4-Stream,
copies them into eight 64-bit eBPF cores, runs the rule set on the cores in
parallel and returns one 64-bit verdict descriptor per header, in arrival
order. It is built on ASAP7 with an approved cell list at 805.66 MHz, as eight
hardened partitions (`cpfc_partition`, one core and three SRAMs each) in an
L-shaped top (`cpfc_cluster`). The specification, the interface and the
integration notes are in `doc/`.

<img src="runs/cluster_slot_choice_ba7f7f6.png" width="300" alt="The top of run main_ba7f7f6">

## Status

The scheduler ranks cores by an estimate of the work left on them, in units
of four cycles (`runs/scheduler_work_estimates.rst`,
`runs/scheduler_lean_estimates.rst`). Since f23908e a core takes a job only
while its work left is within three units of the least work left of any
core, so that a job waits for a near core rather than queue behind a long
rule, and of two rules dispatched together the one with the larger estimate
takes the first core (`runs/scheduler_near_cores.rst`). A slot's rules go
out in rule order from the first rule of 45 cycles or more and wrap round to
rule 0, so that the long rule goes out while cores are still free rather
than queue behind the short rules ahead of it
(`runs/scheduler_first_long_rule.rst`). Rules of any lengths in any order
then keep one header every 21 cycles in every random set run within the
interface's Latency condition, at most 20 x `NUM_CORES` core-cycles a
header, at most one rule of 45 cycles or more and `L` + 3 at most 75 cycles.
The condition is measured, not proven, and beyond it the rate can fall short
of the requirement (listed under Open). The `clk` logic takes its reset one
`clk_axil` cycle after the AXI4-Lite slave sees it, so that no ready is high
at an edge inside a `clk` reset (`runs/axil_clk_reset.rst`). The
slot choice registers each slot's readiness a cycle ahead and finds the
oldest ready slot by allocation order, which takes it off the dispatch path
without changing any cycle of the design's behaviour
(`runs/scheduler_slot_choice.rst`). The partition's RTL and flow did not
change. Built again from them, it gives SIGNOFF PASS with 29 checks at
b27ef97 (run `partition_signoff_b27ef97`), with the figures of
`partition_signoff_dd564fa`.

The top is not signed off on the current RTL, and its layout of this RTL did
not finish. Run `main_a8a041d` took the top from synthesis on the RTL of
b27ef97 with the flow of a8a041d (`runs/cluster_first_long_rule_layout.rst`).
Its synthesis is 20,689 cells of the top's own logic against the limit of
21,000. The flow now moves port registers that the clock tree leaves far
from the mean onto nearer leaves. It moved 21, and on the routed and
extracted database the farthest port register of `clk` lies 23.5 ps from
the mean at SS, against 83.0 ps before the moves and the limit of 62.1 ps.
Detailed routing ended with 72 markers, 71 of them in one dense spot where
the merge box meets the strip, and setup at -70.4 ps before the ECO rounds.
The run was stopped unfinished in the first ECO round's detailed route, at
25 markers after five iterations. The later ECO stages, the slew stage's new
rounds against router markers, GDS, sign-off of the top, `make checks`,
`make handoff` and `make correlation` were not reached.

The last layout of the top that went through sign-off is `main_ba7f7f6` on
the RTL of ba7f7f6 (run `cluster_signoff_dd564fa`). It passed 26 checks,
with +9.4 ps of setup at func SS, +3.4 ps of hold at func FF and 0.69% of IR
drop, and failed `clocks` on 79.6 ps of port skew and `routing` on two
router markers against obstructions. It holds the AXI4-Lite reset mend but
not the dispatch from the first long rule. `make checks` passed all five
checks on it, flat timing at +6.6 ps of setup and +3.4 ps of hold, `make
handoff` was built from it (its manifest carries the top's SIGNOFF FAIL), and
the integration notes give its figures and say that it is not signed off.
Their scan-chain table and the cell-check figures are still those of
baacbf6. The last top that passed sign-off is `main_bd0558e` on the RTL of
fc79f96 (run `cluster_record_fc79f96`). It lacks the AXI4-Lite reset mend of
dbc35ff, the scheduler's work estimates and near-core choice, the slot choice
registered ahead and the dispatch from the first long rule.

Release 1.0 is commit 12b6033. `make release` on a clean clone gave SIGNOFF
PASS with `--release` at both levels (29 and 30 checks), passed the five own
checks and built the hand-off (run `release_1_0`, `runs/release_1_0.rst`).
It stays buildable from its own commit. The 8eb344d flow that it signed off
is the baseline of release 1.1 (`runs/release_1_1_baseline.rst`).

Release 1.1, the hold and buffer recovery, is set aside and has not been
signed off. Its four changes are in the flow (`runs/hold_recovery.rst`), and
the top's last stage mends long channel wires, far clock-leaf loads, hold
under 12 ps, route markers at partition edges (`runs/cluster_closing_eco.rst`)
and, since 8b35c18, any signal net over the slew limit. Its release build of
b2f2120 (run `release_b2f2120`, `runs/release_1_1.rst`) failed at the top on
setup (-26.0 ps from `hdr_tvalid` into the slicer), slew and `record`. Its
targets that are still missed stand in `tb/pending` with their figures.

| Figure | 1.0 flow (8eb344d) | Integration build (`main_cae5dec`) | Release build (`release_b2f2120`) | Scheduler build (`main_bd0558e`) | Target of 1.1 |
|---|---|---|---|---|---|
| Hold buffers, 8 partitions and top | 19,586 (8 x 2,224 + 1,794) | 7,335 (8 x 699 + 1,743) | 7,355 (8 x 699 + 1,763) | 7,418 (8 x 699 + 1,826) | 10,000 at most |
| Placed cells | 198,331 | 185,007 (8 x 20,326 + 22,399) | 185,014 (8 x 20,326 + 22,406) | 185,405 (8 x 20,326 + 22,797) | 190,000 at most |
| `power_mw`, partition and top | 19.48 and 161.22 | 19.435 and 161.00 | 19.438 and 161.01 | 19.229 and 159.35 | lower at both |
| Sign-off setup and hold, partition | +3.5 and +4.4 ps | +18.0 and +4.6 ps | +17.4 and +6.7 ps | +17.4 and +6.7 ps | no lower |
| Sign-off setup and hold, top | +4.6 and +13.7 ps | -8.5 and +3.0 ps | -26.0 and +11.0 ps | +1.2 and +11.9 ps | no lower |
| Flat setup and hold | +0.5 and +6.6 ps | -12.8 and +3.0 ps | -26.0 and +6.7 ps | -1.2 and +6.7 ps | no lower |
| Static IR drop, partition and top | 0.76% and 0.70% | 0.76% and 0.70% | 0.76% and 0.70% | 0.76% and 0.69% | 1% and 2% at most |

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 805.66 MHz (1241.2 ps) | Partition +17.4 ps setup at SS, +6.7 ps hold at FF | `partition_signoff_b27ef97`, b27ef97 |
| | | Top on the RTL of ba7f7f6, +9.4 ps setup at SS, +3.4 ps hold at FF (sign-off fails `clocks` and `routing`) | `cluster_signoff_dd564fa`, dd564fa |
| | | Flat across the hierarchy +6.6 ps setup at SS, +3.4 ps hold at FF | `make checks` in `main_ba7f7f6`, dd564fa |
| | | Top on the RTL of fc79f96, last signed off, +1.2 ps setup at SS, +11.9 ps hold at FF | `cluster_record_fc79f96`, fc79f96 |
| Header rate | 21 cycles a header at most | 12.85 (firewall workload), 20.53 (39 short rules), 19.53 (three rules of 50 cycles), 17.51 (rules of 53, 26 and 8 cycles), 17.69 (eleven rules of 8 cycles and one of 53), 20.12 (eight rules of 5 to 53 cycles, the longest last); at six cores 18.66 (two rules of 56 cycles), 18.66 (53, 26 and 8 cycles), 17.16 (seven of 8 cycles and one of 47) and 20.47 (six rules of 5 to 47 cycles). Held by all 288 random sets inside the interface's condition, missed by 16 of 489 inside 21 x `NUM_CORES` and 84 cycles, up to 22.83 | bench `workload`, `short_rules`, `pipeline` and `make bench-six-cores` at b27ef97, the first three also in `cluster_function_b27ef97`, and `make rate-sweep`; `runs/scheduler_first_long_rule.rst` |
| Halt to descriptor | 6 cycles at most | 4 cycles | bench `latency`, 0dc1377 |
| Taken conditional jump | 2 bubbles at most | 1 bubble | bench `latency`, 0dc1377 |
| Placed cells | about 198,000 at eight cores (corrected from 174,000) | 189,786 (8 x 20,326 and 27,178) | `cluster_signoff_dd564fa`, dd564fa |
| Top's own logic | about 14,000 cells, at most 21,000 in sign-off | 20,689 synthesized cells, buffers and ties aside (20,681 at ba7f7f6, 24,512 at 43c5e9b) | sign-off's `size` check on the synthesis of `main_a8a041d`, a8a041d |
| Outline | 7,709 um² partition, 117,072 um² top box | 7,708.5 and 117,071.0 um² | `partition_signoff_43c5e9b` and `cluster_signoff_43c5e9b` |
| Cells outside the approved list | 0 | 0 at every stage of both levels | cell check of each stage |
| SLVT share | 28% at most | partition 0.9%, top 6.0% | `make checks` in `main_ba7f7f6`, dd564fa |
| Static IR drop | 1% partition, 2% top | 0.76% and 0.69% | `partition_signoff_43c5e9b` and `cluster_signoff_dd564fa` |
| Mutants caught | 85% of 30, 70% of 20 | partition 96.7% and 95%, top 96.7% and 95% | `partition_signoff_b27ef97` and `cluster_function_b27ef97`, b27ef97 |
| Coverage | 90% of lines and branches | partition 100% and 99.6%, top 99.1% and 98.4% | `partition_signoff_b27ef97` and `cluster_function_b27ef97`, b27ef97 |

Figures at SS are at 0.63 V and 100 C with 5% OCV, 37 ps setup and 8 ps hold
uncertainty. Every figure that rests on the typical-only SRAM views is an
estimate. Records are in `runs/`, with the run table in `runs/runs.csv` and
sign-off's figures in `runs/signoff.csv`.

## Closed and open

Closed: the scheduler's core choice by estimated work left, near the least
work left, with the longer of two rules on the first core, and the bench's
`mixed_rules`, `long_after_short`, `idle_dispatch`, `near_core_wait` and
`queued_start_delay` cases (`runs/scheduler_near_cores.rst`); the dispatch
from each header's first rule of 45 cycles or more, with the bench's
`long_rule_late` case and the sweep's draw round long rules
(`runs/scheduler_first_long_rule.rst`); the AXI4-Lite
readies in a reset of `clk`, with the bench's `reset_clk_axil_read` and
`reset_clk_axil_write` cases (`runs/axil_clk_reset.rst`); the documents'
statements on the reset timing, the crossing handshake, a read that waits
through a `clk` reset, the core choice and the header-rate condition; the
top's setup and flat timing on the current RTL, with the slot choice
registered ahead (`runs/scheduler_slot_choice.rst`,
`runs/cluster_slot_choice_layout.rst`); the partition signed off at b27ef97;
the size of the top's logic under sign-off's limit; the random rule-set sweep
as `make rate-sweep` (`tb/README.rst`); the cause of the second ECO round's
setup loss (5024382). Still closed
from earlier work: both levels of the 8eb344d flow and release 1.0; the
top's ECO rounds routing only the nets they touch
(`runs/cluster_eco_touched_nets.rst`, `runs/flow_signoff_correlation.rst`);
the planned cell count (`runs/cell_count.rst`); `make handoff` and the
integration notes of 1.0; the four changes of release 1.1
(`runs/hold_recovery.rst`), the budgets' derivation and the SRAM clock offset
in the specification, and the review rows DR-12 to DR-16 in
`doc/design_review.rst`. CI last passed on a clean clone of 2c2b25c with an
empty HOME (run `ci_2c2b25c`, 12.3 min, exit 0).

Open:

* The top on the current RTL is not signed off, and its layout
  `main_a8a041d` did not finish (`runs/cluster_first_long_rule_layout.rst`).
  Sign-off of `main_ba7f7f6` failed `clocks` on the port skew of `clk`
  (79.6 ps at SS against 62.1 ps, 18 of 659 port registers over) and
  `routing` on two router markers against obstructions. The flow now moves
  port registers onto leaves near the mean, which brought the farthest to
  23.5 ps on the routed `main_a8a041d` in the flow's own figures, and its
  slew stage reroutes the nets of its own markers. Neither repair has been
  through sign-off. `main_bd0558e` (RTL of fc79f96) is the last top signed
  off, and `tb/pending` holds the top's `clocks`, `routing` and `record`.
* Detailed routing of `main_a8a041d` left 72 markers, 71 of them in a
  20 x 22 um window at 52% cell area where the merge box meets the strip,
  against 36% over the strip. Not mended.
* The top's synthesis is 311 cells under the size limit. Equivalent forms of
  the same logic gave up to 480 cells more (`runs/scheduler_slot_choice.rst`,
  `runs/scheduler_first_long_rule.rst`), so a small change of the top's RTL
  can cross the limit.
* The header rate falls short of the requirement for some rule sets. Each
  job is bound to a core when it is dispatched, and only the first rule of 45
  cycles or more goes out ahead of the short ones. A second long rule late in
  rule order can find every core with room already given short jobs: rules
  of 47, 14, 14, 14, 11, 5 and 53 cycles at eight cores run at 21.18 cycles a
  header with 158 core-cycles and `L` = 70, which is why the interface's
  condition allows one long rule. Of 489 random sets inside 21 x `NUM_CORES`
  and `L` + 3 of 84 cycles, 16 ran slower than 21 cycles a header, up to
  22.83, and all 288 inside the interface's condition met it. Two sets
  between 20 and 21 x `NUM_CORES` that met the rate before the change now
  miss it, at 21.11 and 21.21, because a rule of 38 or 44 cycles at rule 0
  goes last behind a long rule 1 (`runs/scheduler_first_long_rule.rst`,
  `tb/pending` row `header_rate_condition`).
* `mixed_rules` at eight cores runs at 17.51 cycles a header, 0.01 slower
  than at 11cde4e, and 39 short rules at 20.53 against 20.52 with the age
  order alone.
* Release 1.1 is set aside. Against its targets the layout `main_ba7f7f6`
  meets top setup (+9.4 ps against +4.6) and flat setup (+6.6 ps against
  +0.5) and misses top hold (+3.4 ps against +13.7) and flat hold (+3.4 ps
  against +6.6), as listed in `tb/pending`. Its release build
  (`release_b2f2120`) failed at the top on setup, slew and `record`
  (`runs/release_1_1.rst`).
* The first ECO round's retry after a DRT-1231 stop routes again in the same
  session, and in `release_b2f2120` and `main_43c5e9b` it ended with 304 and
  410 markers, which the second round's route cleared. Not fixed.
* The scheduler learns one estimate a cycle, so a rule set can take several
  headers before every rule has one, and the first header after a reset goes
  by the age order alone. Rules r and r + 32 share an estimate. The last rule
  of an odd count can go to the second core when the table entry after it
  holds a larger estimate.
* Four mutants survive the benches: partition 11 and 103, and cluster 15 and
  104 (`partition_signoff_b27ef97`, `cluster_function_b27ef97`). Directed cases were written beside each.
  `tb/README.rst` gives the reachable states that hide them. None was proved
  equivalent.
* The partition drives `res_cause[5:4]` from constant zeros, and the merge
  registers that take them stay in the RTL.

## Building and testing

The project needs these tools on the path, read in place and never copied:
the `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, and the ASAP7 kit as OpenROAD-flow-scripts installs it
(`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: benches, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement, the failure tests of the own checks and the early sign-off runs |
| `make` | Both levels through placement, and the partition to GDS and its views |
| `make signoff` | Both levels to GDS, a whole `signoff run` of each, then `make checks` |
| `make checks` | Flat timing across the hierarchy, a scan shift through every chain, a four-state run, the approved list and SLVT share, and the floorplan targets |
| `make handoff` | The views and reports for chip integration, in `build/handoff` |
| `make handoff-figures` | The clock means, port budget slacks, crossing and risk paths that the integration notes give, from the final databases |
| `make release` | Both levels to GDS, `signoff run --release` of each level, `make checks`, then `make handoff` |
| `make correlation` | The flow's endpoint slacks against sign-off's, by path class |
| `make bench-six-cores` | The cluster bench's `long_rules`, `mixed_rules`, `long_after_short` and `long_rule_late` cases with `NUM_CORES` = 6 (part of `make ci`) |

`.ci/run` installs what the build needs and calls `make ci`. The RTL last
changed at commit b27ef97.
