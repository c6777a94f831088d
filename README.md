# Cancale-PFC

Cancale-PFC is the eBPF packet-filter cluster of a 400G SmartNIC's receive
path. It takes the first 128 bytes of each packet on a 256-bit AXI4-Stream,
copies them into eight 64-bit eBPF cores, runs the rule set on the cores in
parallel and returns one 64-bit verdict descriptor per header, in arrival
order, decided by the lowest-numbered rule that returns a final action. It is
built on ASAP7 with an approved cell list at 805.66 MHz, as eight hardened
partitions (`cpfc_partition`, one core and three SRAMs each) in an L-shaped top
(`cpfc_cluster`).

<img src="runs/cluster_slew_eco.png" width="320" alt="The final top after its slew buffers, commit c7a6c78">

Both levels give SIGNOFF PASS in whole sign-off runs, and `make signoff` on a
clean clone of a9785ea built both levels from an empty `build/` to their final
databases and GDS, passed both sign-off runs and all of the project's own
checks, and repeated the main build's databases (run `release_a9785ea`,
record in `runs/clean_checkout_signoff.rst`). The flow has not changed since
that commit. The partition passed first at commit c6323ea, and again at
1ba23a0 with its own bench added to its coverage and mutant checks (run
`partition_bench_signoff_full`). The top was built again from its floorplan
at d15c3ec, with the partition's views written from its final SPEF and the
bands at the partitions' edges obstructed (`runs/cluster_views_spef.rst`). Its
final database comes from two ECO rounds on the routed top, a stage of
threshold swaps and a stage that buffers two long nets from partition pins
without a timing arc. A whole sign-off run with `--record` on it (run
`cluster_slew_eco_signoff`, commit c7a6c78) ended SIGNOFF PASS with 29 checks
passed, DRC in its 238 drawn windows and LVS included. Setup is met by 9.7 ps
at SS and hold by 7.3 ps at FF, and no pin is over the slew limit. The
project's own checks pass on that database, flat timing across the hierarchy
included. The figures below were read at the commits that the table names,
and this README was written at the commit that carries it.

The RTL is frozen at commit 37f482c. After it, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## Targets and results

Figures come from the runs named beside them (records in `runs/`, rows in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 37 ps setup and 8 ps
hold uncertainty and 10% on the SRAM views. Every figure that rests on the
fakeram views, which are typical-only, is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 805.66 MHz, 1241.2 ps | Partition: +3.5 ps setup (SS), +4.4 ps hold (FF), SIGNOFF PASS | `partition_flags_signoff`, c6323ea |
| | | Final top (slew ECO): +9.7 ps setup (SS), +7.3 ps hold (FF), SIGNOFF PASS; flat timing across the hierarchy +1.4 ps setup at SS, +6.6 ps hold at FF | `cluster_slew_eco_signoff`, `make checks`, c7a6c78 |
| | | Top after the threshold swaps, before the slew buffers: +10.0 ps setup, +7.0 ps hold in sign-off; flat timing in the functional mode +1.0 ps setup at SS, +2.8 ps hold at SS and +6.6 ps at FF | `cluster_views_spef_signoff`, `make checks`, 7d6ecf6 |
| | | Top routed, before its ECO rounds: -75.1 ps setup, +3.6 ps hold (the flow's own extraction) | `cluster_views_spef_route`, d15c3ec |
| Header rate | 21 cycles a header at most | 12.85 (firewall workload), 20.63 (39 short rules) | bench `workload`, `short_rules`, 0dc1377 |
| Halt to descriptor | 6 cycles at most | 4 cycles (L = 14 + N measured at the ports) | bench `latency`, 0dc1377 |
| Taken conditional jump | 2 bubbles at most | 1 bubble | bench `latency`, 0dc1377 |
| Placed cells | about 174,000 | 198,246 (8 x 21,851 in the partitions and 23,438 logic cells at the final top), 14% over | `partition_flags_signoff`, `cluster_slew_eco` |
| Cells outside the approved list | 0 | 0 at every checkpoint of both levels | cell check of each stage |
| SLVT share | 28% at most per level | partition 0.9% after its ECO; final top 3.7% | `partition_flags_eco`, `cluster_slew_eco` |
| Partition utilization | 52% | 51.1% (cells, taps and SRAMs over a 100.17 x 73.17 um core) | `partition_flags_signoff`, c6323ea |
| Channels between partitions | 12 um at most | 12.00 um (floorplan check on the final top) | `make checks`, c7a6c78 |
| Static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.76% at 19.48 mW (sign-off); top 0.63% on VDD and 0.70% on VSS at 161.2 mW (sign-off, supplies at the 1,050 bump points) | `partition_flags_signoff`, `cluster_slew_eco_signoff` |
| Mutants caught | 85% of 30, 70% of 20 | partition 96.7% and 95% with its own bench beside the cluster bench, 93.3% and 95% by the cluster bench alone (which binds at a release) | `partition_bench_signoff`, 1ba23a0 |
| | | cluster 96.7% and 95% | CI on a clean clone, 6e3807e |
| Coverage | 90% of lines and branches | partition 100% and 99.6% with its own bench, 99.7% and 98.1% by the cluster bench alone | `partition_bench_signoff`, 1ba23a0 |
| | | cluster 98.9% and 98.2% | CI on a clean clone, 6e3807e |

The die of each level at 52% partition utilization and 12 um channels is in
`runs/die_area.rst`: the partition is 102.330 x 75.330 um and the top an L in a
339.012 x 345.330 um box.

## Closed and open

Closed:

* The partition with the stack written flags: SIGNOFF PASS in a whole run
  with `--record` (27 checks, DRC and LVS included).
* The specification, the interface and the review table, with the second
  review's six cases settled and each covered by a bench test.
* The RTL of both levels, frozen, with `NUM_CORES` = 8. The reference model
  and the cluster bench, twelve runs, every review finding covered and passing.
* Mutants and coverage at both levels, and in CI.
* The approved cell list and its checker, constraints by mode, the content
  stamps of the make flow, and CI on a clean clone with an empty HOME (5 min
  13 s at commit 14868a5, with the partition bench added, run `ci_14868a5`).
* The top's flow on its L-shaped floorplan to GDS: the grid with M8 and M9
  filled and a 24 um bump lattice, clocks on M5 to M7 with the partition pins
  levelled, the supply sources for sign-off's drop analysis, two ECO rounds
  for the routed top, each on the extraction of the database before it, then
  threshold swaps with every wire kept, and buffers on the long nets from
  partition pins without a timing arc, routed with every other wire kept
  (`runs/cluster_timing_eco.rst`, `runs/cluster_views_spef.rst`). Global
  route sees M7 over the partitions (its range ends at an emptied M8, because
  the router copies a block's obstructions onto the top layer of its range),
  the descriptor unit with its read multiplexers fills the column channel, and
  the merge box holds the merge unit alone
  (`runs/cluster_routing_capacity.rst`,
  `runs/cluster_merge_edge_and_names.rst`).
* The partition's views are written from the SPEF that sign-off and flat
  timing read. Timed straight after an extraction in its own session, the
  view had given 326 ps from `clk` to `scan_out[1]` at SS against 449.5 ps
  from the SPEF, so sign-off's top slack on partition paths was optimistic.
  On the rebuilt top's threshold stage, sign-off read +10.0 ps of setup and
  +7.0 ps of hold, and flat timing across the hierarchy +1.0 ps and +6.6 ps
  (`runs/cluster_views_spef.rst`).
* The route shorts at the partitions' edges: the top now obstructs, on M1 to
  M6, the 1.08 um bands between the abstract's obstructions and each
  partition's outline, and every detailed route of the rebuilt top, the ECO
  stages' included, ended without a violation.
* The top: SIGNOFF PASS in a whole run with `--record` on its final
  database (run `cluster_slew_eco_signoff`, c7a6c78, 29 checks), and the
  project's own checks on it: flat timing across the hierarchy at SS and FF
  in both modes, the scan shift through all 18 chains, the four-state run,
  the approved list and SLVT share, and the floorplan targets (`make checks`
  at c7a6c78). The deck also passed a second draw of 238 of its 1,190
  windows, which may overlap the first (`--seed 2`, run
  `cluster_slew_eco_drc_seed2`).
* `make signoff` on a clean clone of a9785ea, the current flow, built both
  levels from an empty `build/` through the top's slew ECO, and both sign-off
  runs and all five own checks passed (run `release_a9785ea`). The run was
  stopped once, in the partition's ECO stage, and resumed with the same
  command. It ran for 4 h 4 min in all. The partition's views, the top's DEF
  and netlist at every stage and both GDS geometries are the same as the main
  build's, so the top's clock tree now repeats on a clean clone as well (on
  ad444f1 its mean sink wire had been 34.99 against 35.01 um, from inputs of
  that build that were not found). An earlier clone of ad444f1 had built both
  levels in 2 h 7 min without the top's ECO stages
  (`runs/clean_checkout_signoff.rst`).
* The grid's V6 spacing at the edge pins, and the routing at the merge box's
  edge, which had ended at 320 violations: the pins now sit on their layer's
  tracks and the rail stacks are two cuts wide, and the route ends at 2
  (`runs/cluster_pins_and_stacks.rst`).
* The descriptor output's two late paths (`desc_ready` and the merge's
  `push_valid` into the queue's write enables), found by the top's runs and
  fixed in the RTL before the freeze.

Open, each with its figure in `signoff/pending` or below:

* The ECO rounds draw every wire again, and each new drawing moves paths that
  the round did not touch. In the second round 1,714 setup endpoints moved by
  more than 10 ps and 8 pins were left over the slew limit, which its 15 ps
  margins and the later stages cover. Routed around their touched nets alone
  (run `cluster_eco_incremental_chain`,
  `runs/cluster_eco_incremental_route.rst`), both rounds ended without a route
  violation, in about 30% less routing CPU time, at +10.9 ps setup, +14.1 ps
  hold and only the 2 slews that the slew ECO buffers, against +10.0 ps, +10.3
  ps and 8 from the flow. After the flow's threshold and slew stages on it, a
  whole sign-off run passed (run `cluster_eco_incremental_signoff`), but its
  worst setup slack fell to +1.5 ps, on the output path from `core[7]`'s
  `scan_out[0]` to the top's `scan_out[14]` (+15.6 ps on the flow's database).
  That form was run from copies of the scripts and is not yet in the flow.
* The placed cell count is 198,246 against about 174,000. Each partition
  places 21,851 cells against the plan's 20,000, of them 1,674 hold buffers
  after its tree and 208 more at global route and in the ECO, and the top
  23,438 against about 14,000, of them 1,642 hold buffers after its tree and
  59 more in its ECO rounds. The eight-core decision of `runs/num_cores.rst`
  projected 171,950.
* The partition drives `res_cause[5:4]` from constant zeros and its views have
  no arc on those pins, so the top's repair never sees their nets. Two of them
  needed the slew ECO's buffers. The merge registers that take these bits are
  kept by the frozen RTL.
* The locked planned cell counts (40,000 a partition and 28,000 at the top)
  misstate the requirements' 20,000 and 14,000. Sign-off fails a pending row
  under which nothing fails, so they stand in `signoff/pending` under keys of
  our own.
* Four mutants survive. At the partition level, where sign-off runs the
  partition bench as an extra bench beside the cluster bench, they are the
  header SRAM written at the falling edge and `!execute_load` stuck at 1 in
  `execute_produces`. At the cluster level they are an inverted register-file
  slice clock in one core and a header write on the partition's cycle-limit
  write. By reading the RTL all four look invisible at the ports (a memory or
  register written half a cycle early with the same data, a load-use stall
  that already covers the term, a word that every header rewrites). That was
  not proved, and no test for them was added. At a release, sign-off counts
  the cluster bench alone, under which a constant bit of an aborted report's
  cause also survives at the partition level.

## Building and testing

The project needs these tools on the path, read in place and never copied:
the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 kit
as OpenROAD-flow-scripts installs it (`$FLOW_HOME/platforms/asap7`). Only
SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the partition bench with its count of stack writes, sign-off's lock, design, bench, coverage and mutant checks at both levels (the partition bench counting for coverage and mutants at the partition level), the partition flow through placement, the floorplan and scan check, the failure tests of the project's own checks, and the early sign-off runs |
| `make` | Both levels from synthesis through placement, and the partition through routing, its ECO, GDS and views |
| `make signoff` | Both levels rebuilt to GDS, the top through its two ECO rounds, threshold swaps and slew buffers (`CLUSTER_ECO=0` stops it at its routed database), a whole `signoff run` of each, and the project's own checks (`make checks`) |
| `make checks` | The project's own checks on the final netlists: flat timing across the hierarchy, a scan shift simulation through every chain, a four-state run in Icarus, the approved list and SLVT share, and the floorplan targets |

`.ci/run` installs what the build needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the SRAM, clock-gate and reset-synchronizer wrappers, and the macro simulation models |
| `tb/` | The reference model and the self-checking cluster bench, and smaller benches of the partition and the top |
| `constraints/` | SDC of each level, one file per mode for sign-off and one flow file |
| `flow/` | The approved cell list and its checker, synthesis, and one script per stage of each level |
| `signoff/` | Sign-off configuration of each level, the locked limits, the top's supply sources and the pending list |
| `designs/` | Design descriptions read by sign-off |
| `doc/` | The specification, the interface and the review table |
| `runs/` | The runs tables, run records and layout pictures |
| `tests/cases/` | Inputs of the project's own failure tests |
