# Cancale-PFC

Cancale-PFC is the eBPF packet-filter cluster of a 400G SmartNIC's receive
path. It takes the first 128 bytes of each packet on a 256-bit AXI4-Stream,
copies them into eight 64-bit eBPF cores, runs the rule set on the cores in
parallel and returns one 64-bit verdict descriptor per header, in arrival
order, decided by the lowest-numbered rule that returns a final action. It is
built on ASAP7 with an approved cell list at 805.66 MHz, as eight hardened
partitions (`cpfc_partition`, one core and three SRAMs each) in an L-shaped top
(`cpfc_cluster`).

<img src="runs/cluster_route.png" width="320" alt="The top after its last detailed route, 1,835 violations left">

The design is **not signed off**. The partition gives SIGNOFF PASS in a whole
sign-off run, first at commit c6323ea and again on the same database rebuilt at
ae75b6c (figures in `runs/signoff.csv`). The top is built on the frozen RTL
through global route, where it meets timing after repair, but its detailed
route has not converged, so it has no final database, GDS or sign-off run yet.
Its open checks stand in `signoff/pending`. The top's figures below were read
at commits 739b9f8 to 09b7f88, and this README was written at the commit that
carries it.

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
| | | Top: +15.4 ps setup and +12.0 ps hold after its tree; +5.9 ps and +11.3 ps after repair at global route (-51.3 ps before); not detail-routed | `cluster_density_040_cts`, `cluster_density_040_global_route`, 09b7f88 |
| Header rate | 21 cycles a header at most | 12.85 (firewall workload), 20.63 (39 short rules) | bench `workload`, `short_rules`, 0dc1377 |
| Halt to descriptor | 6 cycles at most | 4 cycles (L = 14 + N measured at the ports) | bench `latency`, 0dc1377 |
| Taken conditional jump | 2 bubbles at most | 1 bubble | bench `latency`, 0dc1377 |
| Placed cells | about 174,000 | 196,424 (8 x 21,851 in the partitions and 21,616 logic cells at the top after global route), 13% over | `partition_flags_signoff`, `cluster_density_040_global_route` |
| Cells outside the approved list | 0 | 0 at every checkpoint of both levels | cell check of each stage |
| SLVT share | 28% at most per level | partition 0.9% after its ECO; top 2.3% after global route | `partition_flags_eco`, `cluster_density_040_global_route` |
| Partition utilization | 52% | 51.1% (cells, taps and SRAMs over a 100.17 x 73.17 um core) | `partition_flags_signoff`, c6323ea |
| Channels between partitions | 12 um at most | 12.00 um (floorplan check on the placed top) | floorplan check, 0ec0355 |
| Static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.76% at 19.48 mW (sign-off); top 1.8% VDD and 1.6% VSS by the flow's own estimate with the new grid, not by sign-off | `partition_flags_signoff`, `cluster_clock_layers_and_grid` |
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
  (9 min 7 s at commit 6e3807e).
* The top's flow on its L-shaped floorplan through global route: the grid
  with M8 and M9 filled and a 24 um bump lattice, clocks on M5 to M7 with the
  partition pins levelled, the supply sources for sign-off's drop analysis,
  and an ECO stage for the routed top. Global route now sees M7 over the
  partitions (its range ends at an emptied M8, because the router copies a
  block's obstructions onto the top layer of its range), and the descriptor
  unit with its read multiplexers fills the column channel from the south
  edge to the row channel. Global route clears its overflow and meets
  +5.9 ps setup and +11.3 ps hold after repair
  (`runs/cluster_routing_capacity.rst`).
* The descriptor output's two late paths (`desc_ready` and the merge's
  `push_valid` into the queue's write enables), found by the top's runs and
  fixed in the RTL before the freeze.

Open, each with its figure in `signoff/pending` or below:

* The top's detailed route has not converged yet. The two runs before the
  last stalled after two passes at 25,291 and 10,136 violations, at the merge
  region's north edge, where moved merge cells stood at 65 to 78% density.
  With that density lowered, the last run fell from 18,721 to 3,914 violations
  in four of its twelve passes and ended at 1,835, of them 1,828 again in the
  merge box's north part. The stage then stopped reading back its own SPEF
  (STA-1670), which was not looked into.
  The flow ends a detailed route after 12 passes and carries any violations on
  to the final database for sign-off to judge. There is no top GDS and no whole
  sign-off run of the top, and so no SIGNOFF PASS for the design. Each check
  that needs the top's layout is a row in `signoff/pending`.
* The project's own checks were run on the partition only: the four-state run
  (1,447 samples, none unknown) and the scan shift of both partition chains
  (513 bits) pass, again in this build. Flat timing, the top's scan shift and the final cell and
  floorplan checks need the routed top.
* The top's static drop is known only from the flow's own estimate.
* The placed cell count is 196,424 against about 174,000. Each partition
  places 21,851 cells against the plan's 20,000, of them 1,674 hold buffers
  after its tree and 208 more at global route and in the ECO, and the top
  21,616 against about 14,000 after global route, of them 507 hold buffers
  after its tree. The
  eight-core decision of `runs/num_cores.rst` projected 171,950.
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
| `make signoff` | Both levels rebuilt to GDS, a whole `signoff run` of each, and the project's own checks (`make checks`) |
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
