# Cancale-PFC

Cancale-PFC is the eBPF packet-filter cluster of a 400G SmartNIC's receive
path. It takes the first 128 bytes of each packet on a 256-bit AXI4-Stream,
copies them into eight 64-bit eBPF cores, runs the rule set on the cores in
parallel and returns one 64-bit verdict descriptor per header, in arrival
order. It is built on ASAP7 with an approved cell list at 805.66 MHz, as eight
hardened partitions (`cpfc_partition`, one core and three SRAMs each) in an
L-shaped top (`cpfc_cluster`). The specification, the interface and the
integration notes are in `doc/`.

<img src="runs/cluster_final.png" width="300" alt="The final top, commit 8eb344d">

## Status

Both levels give SIGNOFF PASS in whole sign-off runs with `--record` on the
specification's limits, the outline goals included: the partition in run
`partition_lock_record` (commit 5feb6dc, database of c6323ea, 28 checks) and
the top in run `cluster_global_route_budgets_signoff` (commit 8eb344d, 29
checks, DRC and LVS included), on a build that `make signoff` made from an
empty `build/` (run `main_8eb344d`). The project's own checks pass on the
same databases.

Release 1.0 is commit 12b6033. `make release` on a clean clone gave SIGNOFF
PASS with `--release` at both levels (29 and 30 checks), passed the five own
checks and built the hand-off (run `release_1_0`, `runs/release_1_0.rst`).
It stays buildable from its own commit. The table below gives the signed-off
figures of the 8eb344d flow, which are also the baseline of release 1.1
(`runs/release_1_1_baseline.rst`).

Release 1.1, the hold and buffer recovery, has not been signed off. Its four
changes are in the flow: the top's synthesized buffers are removed before
placement, the partition's minimum input delays follow the top's earliest
arrivals by interface group, the SRAM clocks run three tree stages ahead of
the registers, and the partition's scan chains are stitched again along the
clock tree (`runs/hold_recovery.rst`). The top's last stage now also mends
long channel wires, far clock-leaf loads, hold under 12 ps and route markers
at partition edges (`runs/cluster_closing_eco.rst`).

The first release build, of commit b2f2120 in a clean clone (run
`release_b2f2120`, `runs/release_1_1.rst`), gave SIGNOFF PASS with
`--release` at the partition (28 checks). The top gave SIGNOFF FAIL on three
checks: setup at SS, -26.0 ps from `hdr_tvalid` into the slicer's beat
registers, the slew limit on ten pins, and `record`, which follows from the
setup. Its clocks, routing, DRC, LVS, IR drop, power and function checks
passed. Every miss stands in `tb/pending` with its figure. The earlier
integration build (run `main_cae5dec`) is kept in the table for comparison.
Its layouts are `runs/partition_integration_1_1.png` and
`runs/cluster_integration_1_1.png`, and the release build's top is
`runs/cluster_release_b2f2120.png`.

| Figure | 1.0 flow (8eb344d) | Integration build (`main_cae5dec`) | Release build (`release_b2f2120`) | Target of 1.1 |
|---|---|---|---|---|
| Hold buffers, 8 partitions and top | 19,586 (8 x 2,224 + 1,794) | 7,335 (8 x 699 + 1,743) | 7,355 (8 x 699 + 1,763) | 10,000 at most |
| Placed cells | 198,331 | 185,007 (8 x 20,326 + 22,399) | 185,014 (8 x 20,326 + 22,406) | 190,000 at most |
| `power_mw`, partition and top | 19.48 and 161.22 | 19.435 and 161.00 | 19.438 and 161.01 | lower at both |
| Sign-off setup and hold, partition | +3.5 and +4.4 ps | +18.0 and +4.6 ps | +17.4 and +6.7 ps | no lower |
| Sign-off setup and hold, top | +4.6 and +13.7 ps | -8.5 and +3.0 ps | -26.0 and +11.0 ps | no lower |
| Flat setup and hold | +0.5 and +6.6 ps | -12.8 and +3.0 ps | -26.0 and +6.7 ps | no lower |
| Static IR drop, partition and top | 0.76% and 0.70% | 0.76% and 0.70% | 0.76% and 0.70% | 1% and 2% at most |

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 805.66 MHz (1241.2 ps) | Partition +3.5 ps setup at SS, +4.4 ps hold at FF | `partition_lock_record`, 5feb6dc |
| | | Top +4.6 ps setup at SS, +13.7 ps hold at FF | `cluster_global_route_budgets_signoff`, 8eb344d |
| | | Flat across the hierarchy +0.5 ps setup at SS, +6.6 ps hold at FF | `main_8eb344d`, 8eb344d |
| Header rate | 21 cycles a header at most | 12.85 (firewall workload), 20.52 (39 short rules), 19.48 (three rules of 50 cycles), 18.66 at six cores (two rules of 56 cycles) | bench `workload`, `short_rules`, `pipeline` and `make bench-six-cores`, ef6c216 |
| Halt to descriptor | 6 cycles at most | 4 cycles | bench `latency`, 0dc1377 |
| Taken conditional jump | 2 bubbles at most | 1 bubble | bench `latency`, 0dc1377 |
| Placed cells | about 198,000 at eight cores (corrected from 174,000) | 198,331 (8 x 21,851 and 23,523) | `cluster_global_route_budgets_signoff`, 8eb344d |
| Outline | 7,709 um² partition, 117,072 um² top box | 7,708.5 and 117,071.0 um² | both sign-off runs above |
| Cells outside the approved list | 0 | 0 at every stage of both levels | cell check of each stage |
| SLVT share | 28% at most | partition 0.9%, top 3.8% | `make checks` in `main_8eb344d`, 8eb344d |
| Static IR drop | 1% partition, 2% top | 0.76% and 0.70% | both sign-off runs above |
| Mutants caught | 85% of 30, 70% of 20 | partition 93.3% and 95%, top 96.7% and 95%, by the cluster bench | `cluster_global_route_budgets_signoff`, 8eb344d |
| Coverage | 90% of lines and branches | partition 99.7% and 98.1%, top 98.9% and 98.2% | both runs above |

Figures at SS are at 0.63 V and 100 C with 5% OCV, 37 ps setup and 8 ps hold
uncertainty. Every figure that rests on the typical-only SRAM views is an
estimate. Records are in `runs/`, with the run table in `runs/runs.csv` and
sign-off's figures in `runs/signoff.csv`.

## Closed and open

Closed: both levels of the 8eb344d flow signed off on the corrected limits;
the top's ECO rounds route only the nets they touch and read the constraints
after the parasitics (`runs/cluster_eco_touched_nets.rst`,
`runs/flow_signoff_correlation.rst`); the planned cell count
(`runs/cell_count.rst`); `make handoff` and the integration notes; CI on a
clean clone with an empty HOME, last at 8e7cb4b (run `ci_8e7cb4b`, 5.4 min). For release 1.1: the baseline record, the four
changes (`runs/hold_recovery.rst`), the partition signed off with
`--release` in the release build (`release_b2f2120`), the top's last stage
(`runs/cluster_closing_eco.rst`), the budgets' derivation and the SRAM clock
offset in the specification, and the review rows DR-12 to DR-16 in
`doc/design_review.rst`. The partition's flow now drives its clock port as
sign-off does and reads its constraints after the parasitics in its ECO, and
then reads every endpoint within 0.1 ps of sign-off. The top's timing views
carry the partitions' insertion delay in their clock-tree figures, tested on
the routed top of the 8eb344d flow, and flat timing prints the register clock
arrivals they compare with.

Open:

* Release 1.1 is not signed off. In its release build (`release_b2f2120`)
  the top misses setup by 26.0 ps at SS on the `hdr_tvalid` fanout into the
  slicer, after the second ECO round's routed wires took its flow timing from
  -17.3 to -54.3 ps, and ten pins that top cells drive are over the 320 ps
  slew limit. `make release` stopped before its own checks. Run afterwards on
  the same databases, flat timing failed at func SS (-26.0 ps) and the scan
  shift, four-state, approved-list (SLVT 0.9% and 6.7%) and floorplan checks
  passed. The hand-off and `make correlation` were not run on a release build. The integration notes still give the figures of the
  1.0 runs they name.
* The first ECO round's retry after a DRT-1231 stop routes again in the same
  session, and in the release build it ended with 304 markers, which the
  second round's route cleared.
* Targets of release 1.1 missed so far, with their best figures in
  `tb/pending`: top setup (two attempts), top hold (+11.0 ps against
  +13.7, two attempts) and flat timing.
* The top's first ECO round repairs hold on parasitics that no longer describe
  the nets its slew repair splits, and its clock-pin buffers clock their
  registers 29 to 40 ps later (`runs/cluster_eco_first_round.rst`). Not fixed.
* The top's hand-off has not been made with the new timing views.
* Five mutants survive the cluster bench (partition 2, 11 and 103, cluster 15
  and 104). Directed cases were written beside each, and `tb/README.rst` gives
  the reachable states that hide them. None was proved equivalent.
* The partition drives `res_cause[5:4]` from constant zeros, and the merge
  registers that take them stay in the frozen RTL.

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

`.ci/run` installs what the build needs and calls `make ci`. The RTL is
frozen at commit 37f482c.
