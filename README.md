# Cancale-PFC

Cancale-PFC is the eBPF packet-filter cluster of a 400G SmartNIC's receive
path. It takes the first 128 bytes of each packet on a 256-bit AXI4-Stream,
copies them into eight 64-bit eBPF cores, runs the rule set on the cores in
parallel and returns one 64-bit verdict descriptor per header, in arrival
order, decided by the lowest-numbered rule that returns a final action. It is
built on ASAP7 with an approved cell list at 805.66 MHz, as eight hardened
partitions (`cpfc_partition`, one core and three SRAMs each) in an L-shaped top
(`cpfc_cluster`).

<img src="runs/cluster_timing_eco.png" width="320" alt="The final top, after its ECO rounds (threshold swaps keep every wire), commit e7ba878">

The design is **not signed off**. The partition gives SIGNOFF PASS in a whole
sign-off run, first at commit c6323ea, again on the same database rebuilt at
ae75b6c, and a third time on a clean clone of ad444f1 that `make signoff` built
from an empty `build/` (figures in `runs/signoff.csv`, record in
`runs/clean_checkout_signoff.rst`). The top's final database comes from two ECO
rounds on the routed top of d5320d6 and a stage of threshold swaps. Each round
repairs on the extraction of the database before it and then draws every signal
wire again from the guides, and the last stage moves cells to faster flavours
with every wire kept. A whole sign-off run with `--record` on it (run
`cluster_vt_eco_signoff`, commit 709c367) ended SIGNOFF OPEN with 27 checks
passed and every failure on a pending row. Routing and LVS stay open in
`signoff/pending`. The detailed route leaves 4 shorts on M6 at `core[0]`'s
edge, two of which join VDD and VSS to signal nets. Setup is met by 1.7 ps at
SS and hold by 11.5 ps at FF, and no pin is over the slew limit. The top's
figures below were read at commit 709c367 unless the table names another run,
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
| | | Top after its ECO rounds and threshold swaps: +1.7 ps setup, +11.5 ps hold in sign-off; flat timing across the hierarchy -85.6 ps setup at SS (scan path to `scan_out[9]`), +6.6 ps hold at FF | `cluster_vt_eco_signoff`, `make checks`, 709c367 |
| | | Top after its two ECO rounds, before the swaps: -5.5 ps setup (1 endpoint), +11.5 ps hold | `cluster_timing_eco_signoff`, e7ba878 |
| | | Top routed, before its ECO rounds: -59.0 ps setup (58 endpoints) on d5320d6, -47.0 ps (63 endpoints) on the clean clone of ad444f1, whose clock tree came out differently | `cluster_tracks_signoff`, `release_ad444f1` |
| Header rate | 21 cycles a header at most | 12.85 (firewall workload), 20.63 (39 short rules) | bench `workload`, `short_rules`, 0dc1377 |
| Halt to descriptor | 6 cycles at most | 4 cycles (L = 14 + N measured at the ports) | bench `latency`, 0dc1377 |
| Taken conditional jump | 2 bubbles at most | 1 bubble | bench `latency`, 0dc1377 |
| Placed cells | about 174,000 | 197,914 (8 x 21,851 in the partitions and 23,106 logic cells at the final top), 14% over | `partition_flags_signoff`, `cluster_vt_eco` |
| Cells outside the approved list | 0 | 0 at every checkpoint of both levels | cell check of each stage |
| SLVT share | 28% at most per level | partition 0.9% after its ECO; final top 3.2% | `partition_flags_eco`, `cluster_vt_eco` |
| Partition utilization | 52% | 51.1% (cells, taps and SRAMs over a 100.17 x 73.17 um core) | `partition_flags_signoff`, c6323ea |
| Channels between partitions | 12 um at most | 12.00 um (floorplan check on the final top) | `make checks`, 709c367 |
| Static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.76% at 19.48 mW (sign-off); top 0.63% on VDD and 0.70% on VSS at 161.1 mW (sign-off, supplies at the 1,050 bump points) | `partition_flags_signoff`, `cluster_vt_eco_signoff` |
| Mutants caught | 85% of 30, 70% of 20 | partition 93.3% and 95%; cluster 96.7% and 95% | CI on a clean clone, 6e3807e |
| Coverage | 90% of lines and branches | partition 99.7% and 98.1%, cluster 98.9% and 98.2% | CI on a clean clone, 6e3807e |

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
  stamps of the make flow, and CI on a clean clone with an empty HOME
  (6 min 11 s at commit a27c682).
* The top's flow on its L-shaped floorplan to GDS: the grid with M8 and M9
  filled and a 24 um bump lattice, clocks on M5 to M7 with the partition pins
  levelled, the supply sources for sign-off's drop analysis, and two ECO rounds
  for the routed top, each on the extraction of the database before it, then
  threshold swaps with every wire kept (`runs/cluster_timing_eco.rst`). Global
  route sees M7 over the partitions (its range ends at an emptied M8, because
  the router copies a block's obstructions onto the top layer of its range),
  the descriptor unit with its read multiplexers fills the column channel, and
  the merge box holds the merge unit alone
  (`runs/cluster_routing_capacity.rst`,
  `runs/cluster_merge_edge_and_names.rst`).
* In the top's whole sign-off run on its final database (709c367), every check
  but routing and LVS passes, setup, hold and slews included: equivalence,
  gate-level simulation, crossings, placement, grid, macros, clocks, power and
  static drop, the constraint checks, and the deck in the 238 of 1,190 windows
  that it drew and in a second draw of 238, which may overlap the first
  (`--seed 2`, run `cluster_vt_eco_drc_seed2`). The project's own checks on
  that database pass apart from flat timing: the scan shift through all 18
  chains (33,084 bits), the four-state run, the approved list and SLVT share,
  and the floorplan targets (`make checks` at 709c367).
* `make signoff` on a clean clone of ad444f1 built both levels to GDS from an
  empty `build/` in 2 h 7 min, and ran both sign-off runs and every project
  check but the floorplan check (`runs/clean_checkout_signoff.rst`).
* The grid's V6 spacing at the edge pins, and the routing at the merge box's
  edge, which had ended at 320 violations: the pins now sit on their layer's
  tracks and the rail stacks are two cuts wide, and the route ends at 2
  (`runs/cluster_pins_and_stacks.rst`).
* The descriptor output's two late paths (`desc_ready` and the merge's
  `push_valid` into the queue's write enables), found by the top's runs and
  fixed in the RTL before the freeze.

Open, each with its figure in `signoff/pending` or below:

* The top's final database has 4 route violations, all shorts on M6 where
  `merge.res_cause[0]` and `[1]` end 0.33 um inside `core[0]`'s obstruction
  and touch the ends of its VDD and VSS stripes. LVS sees the two supply
  shorts. The top routes through the 1.08 um band between the partition's
  obstructions and its outline, and every detailed route of the rebuilt top
  has left its markers on that line (x = 105.28 um). An obstruction over the
  band on the top's side, or partition obstructions that reach the outline,
  would remove it, but either means building the top again from its
  floorplan (`runs/cluster_timing_eco.rst`).
* Flat timing across the hierarchy reads -85.6 ps at SS in the functional
  mode, on the scan path from `core[4]`'s last chain register to the
  `scan_out[9]` port under that mode's budget of half a period, where sign-off
  with the partition's views reads +12.7 ps on the same port. Timed alone,
  the partition takes 449.5 ps from its clock pin to `scan_out[1]`, as flat
  timing does, 122.5 ps of it in the clock path up to the output of the clock
  gate `core.memory_gate`. The view's arc gives 324 ps at the same load, close
  to the path without that part, so the views appear to start the clock of
  gated registers at the gate's output. Sign-off's slack on paths launched by
  a partition's gated registers is then optimistic by about that much, and
  flat timing is the better figure there: it fails 5 endpoints, the four
  `scan_out` ports and `core[7]`'s `bus_data_in[16]/SI` (-20.5 ps), and
  passes every other path.
* The second ECO round draws every wire again, as the first does, because a
  route of the changed nets alone stopped at an untouched pin without access
  point (DRT-1231) and then settled at 300 violations between existing wires.
  Each new drawing moves a few paths by up to 40 ps, which the rounds' 15 ps
  margins cover only in part. On this top the threshold swaps repaired what
  the second round left, but a rebuilt top may leave more than swaps reach.
* The top's clock tree stage did not repeat on the clean clone of ad444f1:
  with the same netlist and thread counts, its routed top came out with no
  route violation and 47.0 ps of setup miss, against 2 and 59.0 ps before.
  The cause was not looked for. On that clone the floorplan check started to
  build the top again, because make had stamped the top's floorplan before
  the partition's views existed. The top is now made in a second make
  (afa9dc2), which has not yet run on an empty build.
* The placed cell count is 197,914 against about 174,000. Each partition
  places 21,851 cells against the plan's 20,000, of them 1,674 hold buffers
  after its tree and 208 more at global route and in the ECO, and the top
  23,106 against about 14,000, of them 1,533 hold buffers after its tree and
  63 more in its ECO rounds. The eight-core decision of `runs/num_cores.rst` projected 171,950.
* The locked planned cell counts (40,000 a partition and 28,000 at the top)
  misstate the requirements' 20,000 and 14,000. Sign-off fails a pending row
  under which nothing fails, so they stand in `signoff/pending` under keys of
  our own.
* Mutants that survive the cluster bench, which sign-off runs at both
  levels: at the partition level a constant bit of an aborted report's cause
  (the partition bench catches it), an inverted clock of one register-file
  slice, and `!execute_load` stuck at 1 in `execute_produces`; at the cluster
  level an inverted register-file slice clock in one core and a header write
  on the partition's cycle-limit write. By reading the RTL the last four look
  invisible at the ports (a slice written half a cycle early while the bypass
  gives the new value, a load-use stall that already covers the term, a word
  that every header rewrites). That was not proved, and no test for them was
  added.

## Building and testing

The project needs these tools on the path, read in place and never copied:
the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 kit
as OpenROAD-flow-scripts installs it (`$FLOW_HOME/platforms/asap7`). Only
SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement, the floorplan and scan check, the failure tests of the project's own checks, and the early sign-off runs |
| `make` | Both levels from synthesis through placement, and the partition through routing, its ECO, GDS and views |
| `make signoff` | Both levels rebuilt to GDS, the top through its two ECO rounds and threshold swaps (`CLUSTER_ECO=0` stops it at its routed database), a whole `signoff run` of each, and the project's own checks (`make checks`) |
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
