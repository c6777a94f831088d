# Cancale-PFC build: approved cell list, partition and cluster flows

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

export TMPDIR := /tmp
NUM_THREADS := 4

CELLS_DIR := build/cells
PARTITION_DIR := build/partition

include flow/partition.mk
include flow/cluster.mk

.PHONY: all ci ci-function ci-flow floorplan-check floorplan-check-test

# The top's floorplan stamp hashes the partition's views, and make reads it when
# it starts. On an empty build the views do not exist yet, so the top is made by
# a second make that starts after them. Otherwise the next make finds the stamp
# changed and builds the top again from its floorplan.
all:
	$(MAKE) partition
	$(MAKE) cluster-place

# Continuous integration
# The partition bench with its count of stack writes, the cluster bench at six
# cores, the function checks of both levels, the partition through placement
# with its floorplan and scan check, the failure tests of the project's own
# checks, and early sign-off of each level. The top is judged early on a
# synthesized netlist in which the partition is a black box made from its RTL
# ports, because the partition's own views need its routed database.
CI_DIR := build/ci
CI_JOBS ?= 6

ci:
	$(MAKE) -j 2 -O ci-function ci-flow

ci-function:
	sh tb/partition/run.sh 1
	$(MAKE) bench-six-cores
	signoff run signoff/partition.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/partition
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/cluster

ci-flow: $(PARTITION_DIR)/3_place.odb cells-check-test floorplan-check floorplan-check-test $(CI_DIR)/cluster_synth/1_synth.v
	signoff run signoff/partition.toml --early $(PARTITION_DIR)/3_place.odb --out $(CI_DIR)/partition_early
	signoff run signoff/cluster.toml --early $(CI_DIR)/cluster_synth/1_synth.v --out $(CI_DIR)/cluster_early

# The cluster bench at NUM_CORES = 6, the fewest cores that the architecture
# accepts, on the long-rule, mixed-rule, long-after-short and long-rule-late
# cases. Sign-off builds the bench only as written, at eight cores.
BENCH_SIX_DIR := build/bench_six_cores
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["bench"]["files"]))')

.PHONY: bench-six-cores
bench-six-cores:
	mkdir -p $(BENCH_SIX_DIR)
	$(VERILATE) --timescale 1ns/1ps -CFLAGS -O1 +define+CPFC_BENCH_CORES=6 --top-module cpfc_cluster_tb \
	  -Mdir $(BENCH_SIX_DIR) -o bench tb/cells/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.v \
	  rtl/models/fakeregfile_64x64.v $(CLUSTER_ALL_FILES) $(BENCH_FILES) > $(BENCH_SIX_DIR)/build.log 2>&1
	taskset -c $(CHECKS_CPUS) $(BENCH_SIX_DIR)/bench +test=long_rules | grep -v '^- ' | tee $(BENCH_SIX_DIR)/run.log
	tail -n 1 $(BENCH_SIX_DIR)/run.log | grep -qx 'BENCH PASS'
	taskset -c $(CHECKS_CPUS) $(BENCH_SIX_DIR)/bench +test=mixed_rules | grep -v '^- ' | tee $(BENCH_SIX_DIR)/mixed_rules.log
	tail -n 1 $(BENCH_SIX_DIR)/mixed_rules.log | grep -qx 'BENCH PASS'
	taskset -c $(CHECKS_CPUS) $(BENCH_SIX_DIR)/bench +test=long_after_short | grep -v '^- ' | tee $(BENCH_SIX_DIR)/long_after_short.log
	tail -n 1 $(BENCH_SIX_DIR)/long_after_short.log | grep -qx 'BENCH PASS'
	taskset -c $(CHECKS_CPUS) $(BENCH_SIX_DIR)/bench +test=long_rule_late | grep -v '^- ' | tee $(BENCH_SIX_DIR)/long_rule_late.log
	tail -n 1 $(BENCH_SIX_DIR)/long_rule_late.log | grep -qx 'BENCH PASS'

# Seeded random rule sets at six, seven and eight cores through the bench's
# rate_case run. Neither CI nor sign-off runs it.
RATE_SWEEP_DIR := build/rate_sweep
SEED ?= 1
SETS ?= 60
JOBS ?= 1
SWEEP_DRAW ?= tables
SWEEP_LOG := $(RATE_SWEEP_DIR)/$(if $(filter-out tables,$(SWEEP_DRAW)),$(SWEEP_DRAW)_)sweep_seed_$(SEED).log

.PHONY: rate-sweep
rate-sweep:
	mkdir -p $(RATE_SWEEP_DIR)
	taskset -c $(CHECKS_CPUS) python3 tb/rate_sweep.py --seed $(SEED) --sets $(SETS) --jobs $(JOBS) \
	  --draw $(SWEEP_DRAW) --out $(RATE_SWEEP_DIR) | tee $(SWEEP_LOG)

$(CI_DIR)/cpfc_partition_ports.v: $(PARTITION_FILES)
	mkdir -p $(CI_DIR)
	yosys -q -l $(CI_DIR)/partition_ports.log -p "read_liberty -lib $(KIT)/lib/NLDM/fakeram_256x64.lib; \
	  read_liberty -lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib; \
	  read_liberty -lib $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang $(PARTITION_FILES) --top cpfc_partition; hierarchy -top cpfc_partition; \
	  blackbox cpfc_partition; select -none; select =cpfc_partition; \
	  write_verilog -blackboxes -selected -noattr $@"
	grep -q "^module cpfc_partition" $@

$(CI_DIR)/cluster_synth/1_synth.v: $(CI_DIR)/cpfc_partition_ports.v $(CELLS_DIR)/approved_cells.txt flow/synth.tcl $(CLUSTER_FILES)
	mkdir -p $(CI_DIR)/cluster_synth
	TOP=cpfc_cluster OUTPUT_DIR=$(CI_DIR)/cluster_synth CELLS_DIR=$(CELLS_DIR) \
	  CLOCK_PERIOD_PS=$(CLUSTER_PERIOD_PS) SYNTH_FILES="$(CLUSTER_FILES)" \
	  SYNTH_BLACKBOXES=$(CI_DIR)/cpfc_partition_ports.v \
	  yosys -q -l $(CI_DIR)/cluster_synth/synth.log -c flow/synth.tcl

# Floorplan and scan targets of the placed partition
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit flow/check_floorplan.tcl

floorplan-check: $(PARTITION_DIR)/3_place.odb
	LEVEL=partition DATABASE=$< $(FLOORPLAN_CHECK) | tee $(PARTITION_DIR)/logs/floorplan_check.log

# One pin moved to the north edge in a copy must fail the check.
floorplan-check-test: $(PARTITION_DIR)/3_place.odb
	mkdir -p build/checks
	DATABASE=$< OUTPUT=build/checks/misplaced_pin.odb openroad -no_init -no_splash -exit tests/cases/misplace_pin.tcl
	if LEVEL=partition DATABASE=build/checks/misplaced_pin.odb $(FLOORPLAN_CHECK) > build/checks/misplaced_pin.log 2>&1; then \
	  echo "floorplan-check-test: the check passed a pin on the north edge"; exit 1; fi
	grep -q "FAIL  pin-sides .*scan_out\[1\] north" build/checks/misplaced_pin.log
	echo "floorplan-check-test: the check failed on the misplaced pin, as it must"

# Sign-off: every level rebuilt to GDS, the signoff command on each, then the own checks
CHECKS_DIR := build/checks
CHECKS_CPUS ?= 12-14
CHECKS_OPENROAD := taskset -c $(CHECKS_CPUS) openroad -no_init -no_splash -exit
CHECKS_STA := taskset -c $(CHECKS_CPUS) sta -no_splash -exit
CHECKS_PARTITION_ODB ?= $(PARTITION_FINAL).odb
CHECKS_CLUSTER_ODB ?= $(CLUSTER_FINAL).odb
LEVELS := partition cluster
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

include flow/checks/correlation.mk

.PHONY: signoff checks checks-test flat-timing flat-timing-test scan-shift scan-shift-test \
  four-state four-state-test final-cells final-floorplan

# Each signoff run is reported and the own checks still run, so that one
# make gives every verdict. Only SIGNOFF PASS counts as passed.
signoff:
	$(MAKE) partition
	$(MAKE) $(CLUSTER_FINAL).gds $(CLUSTER_FINAL).spef cluster-power-sources
	mkdir -p $(CHECKS_DIR)
	status=0; \
	signoff run signoff/partition.toml -D final=$(notdir $(PARTITION_FINAL)) -j 8 --out build/signoff/partition 2>&1 \
	  | tee $(CHECKS_DIR)/signoff_partition.log; \
	signoff run signoff/cluster.toml $(CLUSTER_SIGNOFF_VARS) -j 8 --out build/signoff/cluster 2>&1 \
	  | tee $(CHECKS_DIR)/signoff_cluster.log; \
	for level in $(LEVELS); do \
	  tail -1 $(CHECKS_DIR)/signoff_$$level.log | grep -q "SIGNOFF PASS" || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	for level in $(LEVELS); do echo "$$level: $$(tail -1 $(CHECKS_DIR)/signoff_$$level.log)"; done; \
	exit $$status

checks:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for check in flat-timing scan-shift four-state final-cells final-floorplan; do \
	  if $(MAKE) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check (see $(CHECKS_DIR)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

checks-test: flat-timing-test scan-shift-test four-state-test cells-check-test floorplan-check-test

# Netlist and parasitics of each level
# Sign-off's own netlist and per-corner SPEF are taken when its run has left
# them. Otherwise the final database is extracted here.
signoff_pair = $(and $(wildcard build/signoff/$(1)/layout/final.v),$(wildcard build/signoff/$(1)/parasitics/SS.spef),$(wildcard build/signoff/$(1)/parasitics/FF.spef))
level_netlist = $(if $(call signoff_pair,$(1)),build/signoff/$(1)/layout/final.v,$(CHECKS_DIR)/$(1)/final.v)
level_spef = $(if $(call signoff_pair,$(1)),build/signoff/$(1)/parasitics/$(2).spef,$(CHECKS_DIR)/$(1)/final.spef)

$(CHECKS_DIR)/partition/final.v: $(CHECKS_PARTITION_ODB)
	mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ SPEF=$(CHECKS_DIR)/partition/final.spef $(CHECKS_OPENROAD) flow/checks/export_parasitics.tcl 2>&1 | tee $(CHECKS_DIR)/partition/export.log

$(CHECKS_DIR)/cluster/final.v: $(CHECKS_CLUSTER_ODB)
	mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ SPEF=$(CHECKS_DIR)/cluster/final.spef $(CHECKS_OPENROAD) flow/checks/export_parasitics.tcl 2>&1 | tee $(CHECKS_DIR)/cluster/export.log

# Flat timing, one session for each mode and corner
FLAT_ENV = TOP_NETLIST=$(call level_netlist,cluster) PARTITION_NETLIST=$(call level_netlist,partition) SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY) PARTITION_VIEWS=$(PARTITION_DIR)

# The kit's sequential views, with the clock gates' falling clock arc unconditional
CHECKS_LIBERTY := $(CHECKS_DIR)/liberty
CHECKS_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
define sequential_liberty
	mkdir -p $(CHECKS_LIBERTY)
	for lib in $(CHECKS_SEQ_LIBS); do \
	  awk -f flow/handoff/clock_gates.awk $(KIT_NLDM)/$$lib > $(CHECKS_LIBERTY)/$$lib || exit 1; \
	  test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $(CHECKS_LIBERTY)/$$lib) -lt \
	    $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $(KIT_NLDM)/$$lib) || exit 1; \
	done
endef

flat-timing: $(call level_netlist,partition) $(call level_netlist,cluster) $(CHECKS_CLUSTER_ODB)
	mkdir -p $(CHECKS_DIR)/flat_timing
	$(sequential_liberty)
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    CORNER=$$corner MODE=$$mode $(FLAT_ENV) BUDGETS=$(CHECKS_DIR)/flat_timing/budgets_$${mode}_$$corner.sdc \
	      TOP_SPEF=$(call level_spef,cluster,$$corner) PARTITION_SPEF=$(call level_spef,partition,$$corner) \
	      DATABASE=$(CHECKS_CLUSTER_ODB) sh -c '$(CHECKS_OPENROAD) flow/checks/port_budgets.tcl && $(CHECKS_STA) flow/checks/flat_timing.tcl' \
	      > $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(flat timing|clock )" $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# A missing partition SPEF must fail the check and be named.
flat-timing-test:
	mkdir -p $(CHECKS_DIR)/test
	$(sequential_liberty)
	if CORNER=SS MODE=func SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY) BUDGETS=$(CHECKS_DIR)/flat_timing/budgets_func_SS.sdc TOP_NETLIST=$(call level_netlist,cluster) PARTITION_NETLIST=$(call level_netlist,partition) \
	  TOP_SPEF=$(call level_spef,cluster,SS) PARTITION_SPEF=$(CHECKS_DIR)/test/absent.spef \
	  $(CHECKS_STA) flow/checks/flat_timing.tcl > $(CHECKS_DIR)/test/flat_missing.log 2>&1; then \
	  echo "flat-timing-test: the check passed without the partition SPEF"; exit 1; fi
	grep -q "FAILED: missing.*$(CHECKS_DIR)/test/absent.spef" $(CHECKS_DIR)/test/flat_missing.log
	echo "flat-timing-test: the check failed on the missing SPEF and named it, as it must"

# Scan shift: chains traced from the netlist, then shifted in Verilator
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/cells/ICGx1_ASAP7_75t_R.sv $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv \
  rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v
VERILATE = taskset -c $(CHECKS_CPUS) verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style

# Cell models from the kit's Liberty. Yosys leaves the clock gate out, so the
# project's own model of it is added.
$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	taskset -c $(CHECKS_CPUS) yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$(wildcard $(KIT_NLDM)/asap7sc7p5t_*_*VT_TT_nldm_2[12]*.lib*),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Timing repair may swap a clock gate to its LVT twin, which behaves as the
# RVT gate that the bench models.
$(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv: tb/cells/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/g' $< > $@
	grep -q "module ICGx1_ASAP7_75t_L" $@

# $(call scan_shift,LEVEL,NETLIST,OUTPUT) traces and shifts one level
define scan_shift
	mkdir -p $(3)
	NETLIST=$(2) TOP=cpfc_$(1) CHAIN_TABLE=$(3)/$(1).chains PARTITION_LEF=$(PARTITION_DIR)/cpfc_partition.lef \
	  $(if $(filter cluster,$(1)),PARTITION_CHAINS=$(3)/partition.chains) \
	  $(CHECKS_OPENROAD) flow/checks/scan_shift.tcl 2>&1 | grep -v "^\[INFO" | tee $(3)/$(1)_trace.log
	$(VERILATE) --top-module scan_shift_$(1) -GTABLE='"$(abspath $(3))/$(1).chains"' -Mdir $(3)/$(1)_obj \
	  $(SCAN_MODELS) $(if $(filter cluster,$(1)),$(call level_netlist,partition)) $(2) \
	  flow/checks/scan_shift_check.sv flow/checks/scan_shift_$(1).sv > $(3)/$(1)_build.log 2>&1
	$(3)/$(1)_obj/Vscan_shift_$(1) | tee $(3)/$(1)_run.log
	grep -q "^scan shift passed" $(3)/$(1)_run.log
endef

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv $(call level_netlist,partition) $(call level_netlist,cluster)
	status=0; \
	$(MAKE) scan-shift-level LEVEL=partition || status=1; \
	$(MAKE) scan-shift-level LEVEL=cluster || status=1; \
	exit $$status

.PHONY: scan-shift-level
scan-shift-level:
	$(call scan_shift,$(LEVEL),$(call level_netlist,$(LEVEL)),$(SCAN_DIR))

# The test enable of every clock gate tied low in a copy of the partition
# netlist stops the gated flops in shift, which the trace does not see and
# the simulation must.
SCAN_TEST_NETLIST ?= $(call level_netlist,partition)

scan-shift-test: $(SCAN_DIR)/cells.v $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv $(SCAN_TEST_NETLIST)
	mkdir -p $(CHECKS_DIR)/test/scan
	awk '/^ *ICGx1_ASAP7_75t_[RL] /{gate=4} gate>0{sub(/\.SE\([^)]*\)/,".SE(1'"'"'b0)"); gate--} {print}' \
	  $(SCAN_TEST_NETLIST) > $(CHECKS_DIR)/test/scan/planted.v
	grep -q "SE(1'b0)" $(CHECKS_DIR)/test/scan/planted.v
	if $(MAKE) scan-shift-planted; then \
	  echo "scan-shift-test: the check passed with every clock gate's test enable tied low"; exit 1; fi
	grep -q "^scan shift FAILED" $(CHECKS_DIR)/test/scan/partition_run.log
	echo "scan-shift-test: the shift simulation failed on the planted clock gates, as it must"

.PHONY: scan-shift-planted
scan-shift-planted:
	$(call scan_shift,partition,$(CHECKS_DIR)/test/scan/planted.v,$(CHECKS_DIR)/test/scan)

# Four-state run of the RTL
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_MODELS := rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.sv tb/four_state/cpfc_four_state_tb.sv

# $(call four_state,RTL_FILES,OUTPUT)
define four_state
	mkdir -p $(2)
	rm -f $(2)/cluster.vvp
	taskset -c $(CHECKS_CPUS) iverilog -g2012 -o $(2)/cluster.vvp -s cpfc_four_state_tb $(1) $(FOUR_STATE_MODELS) > $(2)/build.log 2>&1
	test -s $(2)/cluster.vvp
	taskset -c $(CHECKS_CPUS) vvp -n $(2)/cluster.vvp | tee $(2)/run.log
	grep -q "^four-state passed" $(2)/run.log
endef

four-state:
	$(call four_state,$(CLUSTER_ALL_FILES),$(FOUR_STATE_DIR))

# The descriptor valid register with its reset taken out, in a copy of the RTL,
# must stay unknown through reset and fail the run.
four-state-test:
	mkdir -p $(CHECKS_DIR)/test/four_state/rtl
	cp $(CLUSTER_ALL_FILES) $(CHECKS_DIR)/test/four_state/rtl/
	sed -i "s/desc_valid <= 1'b0;/desc_valid <= desc_valid;/" $(CHECKS_DIR)/test/four_state/rtl/cpfc_desc_out.sv
	grep -q "desc_valid <= desc_valid;" $(CHECKS_DIR)/test/four_state/rtl/cpfc_desc_out.sv
	if $(MAKE) four-state-planted; then \
	  echo "four-state-test: the run passed with desc_valid left unreset"; exit 1; fi
	grep -q "desc_valid unknown" $(CHECKS_DIR)/test/four_state/run.log
	echo "four-state-test: the run failed on the unreset desc_valid, as it must"

.PHONY: four-state-planted
four-state-planted:
	$(call four_state,$(addprefix $(CHECKS_DIR)/test/four_state/rtl/,$(notdir $(CLUSTER_ALL_FILES))),$(CHECKS_DIR)/test/four_state)

# Approved list and SLVT share of the final databases and netlists
final-cells: $(call level_netlist,partition) $(call level_netlist,cluster)
	status=0; \
	taskset -c $(CHECKS_CPUS) env CHECK_DESIGN=$(CHECKS_PARTITION_ODB) $(CELL_CHECK) || status=1; \
	taskset -c $(CHECKS_CPUS) env CHECK_DESIGN=$(call level_netlist,partition) CHECK_TOP=cpfc_partition $(CELL_CHECK) || status=1; \
	taskset -c $(CHECKS_CPUS) env CHECK_DESIGN=$(CHECKS_CLUSTER_ODB) $(CELL_CHECK) || status=1; \
	taskset -c $(CHECKS_CPUS) env CHECK_DESIGN=$(call level_netlist,cluster) CHECK_TOP=cpfc_cluster CHECK_LEFS=$(PARTITION_DIR)/cpfc_partition.lef $(CELL_CHECK) || status=1; \
	exit $$status

# Floorplan targets of the final databases
final-floorplan: $(CHECKS_PARTITION_ODB) $(CHECKS_CLUSTER_ODB)
	status=0; \
	taskset -c $(CHECKS_CPUS) env LEVEL=partition DATABASE=$(CHECKS_PARTITION_ODB) $(FLOORPLAN_CHECK) || status=1; \
	taskset -c $(CHECKS_CPUS) env LEVEL=cluster DATABASE=$(CHECKS_CLUSTER_ODB) $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# Hand-off and release
# The hand-off is made from the final databases and the sign-off runs as they
# stand, and never rebuilds a flow stage. Each input is named by its content
# in a stamp, so a step reruns only when what it reads has changed.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work/$(notdir $(HANDOFF_DIR))
HANDOFF_PARTITION_FINAL ?= $(PARTITION_FINAL)
HANDOFF_CLUSTER_FINAL ?= $(CLUSTER_FINAL)
HANDOFF_PARTITION_VIEWS ?= $(PARTITION_DIR)
HANDOFF_PARTITION_SIGNOFF ?= build/signoff/partition
HANDOFF_CLUSTER_SIGNOFF ?= build/signoff/cluster
HANDOFF_CPUS ?= 13-14
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_ORIGINS := $(HANDOFF_WORK)/origins
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty

HANDOFF_FINAL_partition = $(HANDOFF_PARTITION_FINAL)
HANDOFF_FINAL_cluster = $(HANDOFF_CLUSTER_FINAL)
HANDOFF_SIGNOFF_partition = $(HANDOFF_PARTITION_SIGNOFF)
HANDOFF_SIGNOFF_cluster = $(HANDOFF_CLUSTER_SIGNOFF)
HANDOFF_SUPPLY_LAYERS_partition := M6
HANDOFF_SUPPLY_LAYERS_cluster := M8 M9
HANDOFF_PARTITION_VIEW_FILES := cpfc_partition.lef $(foreach corner,$(HANDOFF_CORNERS),cpfc_partition_$(corner).lib)
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
HANDOFF_CELL_FILES := $(CELLS_DIR)/approved_cells.txt $(CELLS_DIR)/removed_cells.rpt $(CELLS_DIR)/approved_cells.log \
  flow/cells/approved_cells.tcl flow/cells/check_cells.tcl

# The databases take a few seconds to hash, so only the hand-off goals do it.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
HANDOFF_INPUT_STAMPS := $(foreach level,$(LEVELS),$(foreach kind,odb def gds spef,\
  $(call signature,$(HANDOFF_STAMPS)/$(level)_$(kind),$(HANDOFF_FINAL_$(level)).$(kind),)))
HANDOFF_VIEWS_STAMP := $(call signature,$(HANDOFF_STAMPS)/partition_views,$(addprefix $(HANDOFF_PARTITION_VIEWS)/,$(HANDOFF_PARTITION_VIEW_FILES)),)
HANDOFF_LIBERTY_STAMP := $(call signature,$(HANDOFF_STAMPS)/liberty,flow/handoff/clock_gates.awk $(addprefix $(KIT_NLDM)/,$(HANDOFF_SEQ_LIBS)),)
HANDOFF_CELLS_STAMP := $(call signature,$(HANDOFF_STAMPS)/cells,$(HANDOFF_CELL_FILES),)
HANDOFF_TIMING_STAMP_partition := $(call signature,$(HANDOFF_STAMPS)/partition_timing,flow/handoff/load.tcl \
  $(HANDOFF_STAMPS)/partition_odb $(HANDOFF_STAMPS)/partition_spef $(HANDOFF_LIBERTY_STAMP),)
HANDOFF_TIMING_STAMP_cluster := $(call signature,$(HANDOFF_STAMPS)/cluster_timing,flow/handoff/load.tcl \
  $(HANDOFF_STAMPS)/cluster_odb $(HANDOFF_STAMPS)/cluster_spef $(HANDOFF_LIBERTY_STAMP) $(HANDOFF_VIEWS_STAMP),)
HANDOFF_SDC_STAMPS := $(foreach level,$(LEVELS),$(call signature,$(HANDOFF_STAMPS)/$(level)_sdc,flow/handoff/sdc.tcl \
  $(wildcard constraints/$(level)*.sdc) /opt/signoff/sdc.tcl $(HANDOFF_TIMING_STAMP_$(level)),))
HANDOFF_SLACKS_STAMPS := $(foreach level,$(LEVELS),$(call signature,$(HANDOFF_STAMPS)/$(level)_slacks,flow/handoff/slacks.tcl \
  $(HANDOFF_TIMING_STAMP_$(level)),))
HANDOFF_COMPARE_STAMP := $(call signature,$(HANDOFF_STAMPS)/compare,flow/handoff/compare_slacks.tcl,)
HANDOFF_VIEWS_STAMPS := $(call signature,$(HANDOFF_STAMPS)/cluster_views,flow/handoff/views.tcl $(HANDOFF_TIMING_STAMP_cluster),)
HANDOFF_STEP_STAMPS := $(foreach level,$(LEVELS),\
  $(call signature,$(HANDOFF_STAMPS)/$(level)_netlist,flow/handoff/netlist.tcl $(HANDOFF_STAMPS)/$(level)_odb,) \
  $(call signature,$(HANDOFF_STAMPS)/$(level)_lef_check,flow/handoff/check_lef.tcl $(HANDOFF_STAMPS)/$(level)_odb,$(HANDOFF_SUPPLY_LAYERS_$(level))) \
  $(call signature,$(HANDOFF_STAMPS)/$(level)_cells,$(HANDOFF_CELLS_STAMP) $(HANDOFF_STAMPS)/$(level)_odb,) \
  $(call signature,$(HANDOFF_STAMPS)/$(level)_signoff,flow/handoff/signoff_reports.py $(HANDOFF_SIGNOFF_$(level))/report.json \
    $(wildcard $(HANDOFF_SIGNOFF_$(level))/timing/*/*/*.rpt $(HANDOFF_SIGNOFF_$(level))/timing/*/*/sta.tsv $(HANDOFF_SIGNOFF_$(level))/ir/*.log \
    $(HANDOFF_SIGNOFF_$(level))/ir/*.tcl),))
HANDOFF_ABSTRACT_STAMP := $(call signature,$(HANDOFF_STAMPS)/cluster_abstract,flow/handoff/abstract.tcl $(HANDOFF_STAMPS)/cluster_odb,$(HANDOFF_SUPPLY_LAYERS_cluster))
HANDOFF_MANIFEST_STAMP := $(call signature,$(HANDOFF_STAMPS)/manifest,flow/handoff/manifest.py,$(shell git rev-parse HEAD) $(shell git status --porcelain --untracked-files=no | sha256sum))
endif

.PHONY: handoff handoff-test handoff-figures release

# Liberty for the hand-off timing, the kit's sequential views with the clock gate repair
$(addprefix $(HANDOFF_LIBERTY)/,$(HANDOFF_SEQ_LIBS)): $(HANDOFF_LIBERTY)/%: $(HANDOFF_STAMPS)/liberty
	mkdir -p $(@D)
	awk -f flow/handoff/clock_gates.awk $(KIT_NLDM)/$* > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $@) -lt $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $(KIT_NLDM)/$*)

HANDOFF_LIBERTY_FILES := $(addprefix $(HANDOFF_LIBERTY)/,$(HANDOFF_SEQ_LIBS))
HANDOFF_LOAD_ENV = LIBERTY_DIR=$(HANDOFF_LIBERTY) PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS)

# $(call handoff_level,LEVEL) gives the rules of one level's folder
define handoff_level
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/cpfc_$(1).,gds odb def spef v lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/cpfc_$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/cpfc_$(1)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_DIR)/$(1)/reports/lef_check.log $(HANDOFF_DIR)/$(1)/reports/sdc_check.txt \
  $(HANDOFF_DIR)/$(1)/cells/check_database.log $(HANDOFF_DIR)/$(1)/reports/timing_summary.txt

# Layout, database and parasitics, copied
$(addprefix $(HANDOFF_DIR)/$(1)/cpfc_$(1).,gds odb def spef): $(HANDOFF_DIR)/$(1)/cpfc_$(1).%: $(HANDOFF_STAMPS)/$(1)_%
	mkdir -p $$(@D) $(HANDOFF_ORIGINS)
	cp $(HANDOFF_FINAL_$(1)).$$* $$@
	printf '%s\tcopy of %s\n' $$@ $(HANDOFF_FINAL_$(1)).$$* > $(HANDOFF_ORIGINS)/$(1)_$$*.tsv

# Netlist
$(HANDOFF_DIR)/$(1)/cpfc_$(1).v: $(HANDOFF_STAMPS)/$(1)_netlist
	mkdir -p $$(@D) $(HANDOFF_ORIGINS) $(HANDOFF_LOGS)
	DATABASE=$(HANDOFF_FINAL_$(1)).odb NETLIST=$$@ $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_netlist.log
	printf '%s\twritten by flow/handoff/netlist.tcl from %s\n' $$@ $(HANDOFF_FINAL_$(1)).odb > $(HANDOFF_ORIGINS)/$(1)_netlist.tsv

# Constraints of each mode and corner, written by the timer, and their slacks in a fresh run
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/cpfc_$(1)_$(mode)_$(corner).sdc)): \
  $(HANDOFF_DIR)/$(1)/cpfc_$(1)_%.sdc: $(HANDOFF_STAMPS)/$(1)_sdc $(HANDOFF_LIBERTY_FILES)
	mkdir -p $$(@D) $(HANDOFF_ORIGINS) $(HANDOFF_LOGS) $(HANDOFF_WORK)/slacks
	LEVEL=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $(HANDOFF_LOAD_ENV) \
	  DATABASE=$(HANDOFF_FINAL_$(1)).odb SPEF_FILE=$(HANDOFF_FINAL_$(1)).spef \
	  SDC_FILES=constraints/$(1)_$$(word 1,$$(subst _, ,$$*)).sdc OUTPUT=$$@ SLACKS=$(HANDOFF_WORK)/slacks/$(1)_$$*_committed.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_sdc_$$*.log
	grep -q "^sdc: .* written to" $(HANDOFF_LOGS)/$(1)_sdc_$$*.log
	printf '%s\twritten by write_sdc in flow/handoff/sdc.tcl after constraints/%s.sdc, read on %s with %s\n' \
	  $$@ $(1)_$$(word 1,$$(subst _, ,$$*)) $(HANDOFF_FINAL_$(1)).odb $(HANDOFF_FINAL_$(1)).spef > $(HANDOFF_ORIGINS)/$(1)_sdc_$$*.tsv

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slacks/$(1)_$(mode)_$(corner)_written.txt)): \
  $(HANDOFF_WORK)/slacks/$(1)_%_written.txt: $(HANDOFF_DIR)/$(1)/cpfc_$(1)_%.sdc $(HANDOFF_STAMPS)/$(1)_slacks
	LEVEL=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $(HANDOFF_LOAD_ENV) \
	  DATABASE=$(HANDOFF_FINAL_$(1)).odb SPEF_FILE=$(HANDOFF_FINAL_$(1)).spef SDC_FILE=$$< SLACKS=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/slacks.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_slacks_$$*.log
	test -s $$@

$(HANDOFF_DIR)/$(1)/reports/sdc_check.txt: $(HANDOFF_STAMPS)/compare \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slacks/$(1)_$(mode)_$(corner)_written.txt))
	mkdir -p $$(@D)
	tclsh flow/handoff/compare_slacks.tcl $(1) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(mode) $(corner) $(HANDOFF_WORK)/slacks/$(1)_$(mode)_$(corner)_committed.txt $(HANDOFF_WORK)/slacks/$(1)_$(mode)_$(corner)_written.txt)) \
	  | tee $(HANDOFF_LOGS)/$(1)_sdc_check.log
	cp $(HANDOFF_LOGS)/$(1)_sdc_check.log $$@
	printf '%s\tmade by flow/handoff/compare_slacks.tcl from flow/handoff/slacks.tcl runs on %s\n' $$@ $(HANDOFF_FINAL_$(1)).odb \
	  > $(HANDOFF_ORIGINS)/$(1)_sdc_check.tsv

# Abstract against the database
$(HANDOFF_DIR)/$(1)/reports/lef_check.log: $(HANDOFF_DIR)/$(1)/cpfc_$(1).lef $(HANDOFF_STAMPS)/$(1)_lef_check
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	LEF=$$< DATABASE=$(HANDOFF_FINAL_$(1)).odb SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS_$(1))" \
	  $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_lef_check.log
	grep -v '^\[\(INFO\|WARNING\)' $(HANDOFF_LOGS)/$(1)_lef_check.log > $$@
	printf '%s\tmade by flow/handoff/check_lef.tcl from %s and %s\n' $$@ $$< $(HANDOFF_FINAL_$(1)).odb > $(HANDOFF_ORIGINS)/$(1)_lef_check.tsv

# Approved list and its check on the database and the netlist
$(HANDOFF_DIR)/$(1)/cells/check_database.log: $(HANDOFF_STAMPS)/$(1)_cells $(HANDOFF_DIR)/$(1)/cpfc_$(1).v \
  $(HANDOFF_DIR)/partition/cpfc_partition.lef
	mkdir -p $$(@D) $(HANDOFF_ORIGINS) $(HANDOFF_LOGS)
	cp $(HANDOFF_CELL_FILES) $$(@D)
	CHECK_DESIGN=$(HANDOFF_FINAL_$(1)).odb taskset -c $(HANDOFF_CPUS) env $(CELL_CHECK) 2>&1 | tee $(HANDOFF_LOGS)/$(1)_cells_database.log
	CHECK_DESIGN=$(HANDOFF_DIR)/$(1)/cpfc_$(1).v CHECK_TOP=cpfc_$(1) $(if $(filter cluster,$(1)),CHECK_LEFS=$(HANDOFF_DIR)/partition/cpfc_partition.lef) \
	  taskset -c $(HANDOFF_CPUS) env $(CELL_CHECK) 2>&1 | tee $(HANDOFF_LOGS)/$(1)_cells_netlist.log
	grep -v '^\[\(INFO\|WARNING\)' $(HANDOFF_LOGS)/$(1)_cells_netlist.log > $$(@D)/check_netlist.log
	grep -v '^\[\(INFO\|WARNING\)' $(HANDOFF_LOGS)/$(1)_cells_database.log > $$@
	{ for file in $(HANDOFF_CELL_FILES); do printf '%s\tcopy of %s\n' $$(@D)/$$$$(basename $$$$file) $$$$file; done; \
	  printf '%s\tmade by flow/cells/check_cells.tcl from %s\n' $$@ $(HANDOFF_FINAL_$(1)).odb; \
	  printf '%s\tmade by flow/cells/check_cells.tcl from %s\n' $$(@D)/check_netlist.log $(HANDOFF_DIR)/$(1)/cpfc_$(1).v; \
	} > $(HANDOFF_ORIGINS)/$(1)_cells.tsv

# Timing and drop reports of the sign-off run
$(HANDOFF_DIR)/$(1)/reports/timing_summary.txt: $(HANDOFF_STAMPS)/$(1)_signoff
	mkdir -p $$(@D) $(HANDOFF_ORIGINS)
	python3 flow/handoff/signoff_reports.py $(1) $(HANDOFF_SIGNOFF_$(1)) $$(@D) $(HANDOFF_ORIGINS)/$(1)_signoff.tsv
endef

$(eval $(call handoff_level,partition))
$(eval $(call handoff_level,cluster))

# Partition views, as the flow wrote them for the top
$(addprefix $(HANDOFF_DIR)/partition/,$(HANDOFF_PARTITION_VIEW_FILES)): $(HANDOFF_DIR)/partition/%: $(HANDOFF_STAMPS)/partition_views
	mkdir -p $(@D) $(HANDOFF_ORIGINS)
	cp $(HANDOFF_PARTITION_VIEWS)/$* $@
	printf '%s\tcopy of %s, written by flow/partition/views.tcl\n' $@ $(HANDOFF_PARTITION_VIEWS)/$* > $(HANDOFF_ORIGINS)/partition_$*.tsv

# Top abstract with the L outline
$(HANDOFF_DIR)/cluster/cpfc_cluster.lef: $(HANDOFF_STAMPS)/cluster_abstract
	mkdir -p $(@D) $(HANDOFF_ORIGINS) $(HANDOFF_LOGS)
	DATABASE=$(HANDOFF_CLUSTER_FINAL).odb SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS_cluster)" OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/cluster_abstract.log
	printf '%s\twritten by flow/handoff/abstract.tcl from %s\n' $@ $(HANDOFF_CLUSTER_FINAL).odb > $(HANDOFF_ORIGINS)/cluster_lef.tsv

# Top timing views, one corner a run, from the flow constraints without clock drivers
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/cluster_flow_$(corner).sdc): \
  $(HANDOFF_WORK)/views/cluster_flow_%.sdc: $(HANDOFF_STAMPS)/cluster_sdc $(HANDOFF_LIBERTY_FILES)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=cluster MODE=flow CORNER=$* $(HANDOFF_LOAD_ENV) DATABASE=$(HANDOFF_CLUSTER_FINAL).odb SPEF_FILE=$(HANDOFF_CLUSTER_FINAL).spef \
	  SDC_FILES=constraints/cluster.sdc OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/cluster_sdc_flow_$*.log
	grep -q "^sdc: .* written to" $(HANDOFF_LOGS)/cluster_sdc_flow_$*.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cluster/cpfc_cluster_$(corner).lib): \
  $(HANDOFF_DIR)/cluster/cpfc_cluster_%.lib: $(HANDOFF_WORK)/views/cluster_flow_%.sdc $(HANDOFF_STAMPS)/cluster_views
	mkdir -p $(@D) $(HANDOFF_ORIGINS)
	CORNER=$* $(HANDOFF_LOAD_ENV) DATABASE=$(HANDOFF_CLUSTER_FINAL).odb SPEF_FILE=$(HANDOFF_CLUSTER_FINAL).spef \
	  SDC_FILE=$< OUTPUT=$(HANDOFF_WORK)/views/cpfc_cluster_$*.lib $(HANDOFF_OPENROAD) flow/handoff/views.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/cluster_views_$*.log
	grep -q 'cell ("cpfc_cluster")' $(HANDOFF_WORK)/views/cpfc_cluster_$*.lib
	cp $(HANDOFF_WORK)/views/cpfc_cluster_$*.lib $@
	printf '%s\twritten by write_timing_model in flow/handoff/views.tcl at %s from %s with %s and constraints/cluster.sdc\n' \
	  $@ $* $(HANDOFF_CLUSTER_FINAL).odb $(HANDOFF_CLUSTER_FINAL).spef > $(HANDOFF_ORIGINS)/cluster_lib_$*.tsv

# List of the files
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES_partition) $(HANDOFF_FILES_cluster) $(HANDOFF_STAMPS)/manifest
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_ORIGINS) $(HANDOFF_PARTITION_SIGNOFF) $(HANDOFF_CLUSTER_SIGNOFF)

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	for level in $(LEVELS); do \
	  echo "$$level: $$(tail -1 $(HANDOFF_DIR)/$$level/reports/lef_check.log), $$(tail -1 $(HANDOFF_DIR)/$$level/reports/sdc_check.txt), \
	$$(tail -1 $(HANDOFF_DIR)/$$level/cells/check_database.log)"; \
	done

# Figures of the integration notes, functional mode, on the final databases
HANDOFF_FIGURES := $(HANDOFF_WORK)/figures

handoff-figures: $(addprefix $(HANDOFF_LIBERTY)/,$(HANDOFF_SEQ_LIBS))
	mkdir -p $(HANDOFF_FIGURES)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=cluster CORNER=$$corner DATABASE=$(HANDOFF_CLUSTER_FINAL).odb SPEF_FILE=$(HANDOFF_CLUSTER_FINAL).spef \
	    SDC_FILES=constraints/cluster_func.sdc $(HANDOFF_LOAD_ENV) $(HANDOFF_OPENROAD) flow/handoff/integration_figures.tcl \
	    > $(HANDOFF_FIGURES)/cluster_$$corner.log 2>&1 || exit 1; \
	  LEVEL=partition CORNER=$$corner DATABASE=$(HANDOFF_PARTITION_FINAL).odb SPEF_FILE=$(HANDOFF_PARTITION_FINAL).spef \
	    SDC_FILES=constraints/partition_func.sdc $(HANDOFF_LOAD_ENV) $(HANDOFF_OPENROAD) flow/handoff/integration_figures.tcl \
	    > $(HANDOFF_FIGURES)/partition_$$corner.log 2>&1 || exit 1; \
	done
	grep -H "^figure" $(HANDOFF_FIGURES)/*.log | sed 's|^.*/||; s|\.log:figure | |'

# Each fault planted in a copy of the top's abstract must fail the LEF check
# with its own message, and one changed input delay in a copy of a partition
# SDC must fail the SDC check.
HANDOFF_TEST := $(HANDOFF_WORK)/test

handoff-test: $(HANDOFF_DIR)/cluster/cpfc_cluster.lef $(HANDOFF_WORK)/slacks/partition_func_SS_written.txt
	mkdir -p $(HANDOFF_TEST)
	for fault in layer notch supply; do \
	  tclsh tests/handoff/break_lef.tcl $$fault $< $(HANDOFF_TEST)/broken_$$fault.lef || exit 1; \
	  if LEF=$(HANDOFF_TEST)/broken_$$fault.lef DATABASE=$(HANDOFF_CLUSTER_FINAL).odb SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS_cluster)" \
	    $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl > $(HANDOFF_TEST)/broken_$$fault.log 2>&1; then \
	    echo "handoff-test: the LEF check passed the $$fault fault"; exit 1; fi; \
	done
	grep -q "^FAIL  pin hdr_tdata\[0\]: LEF layer M5, database M4" $(HANDOFF_TEST)/broken_layer.log
	grep -q "^FAIL  outline: LEF OVERLAP polygon" $(HANDOFF_TEST)/broken_notch.log
	grep -q "^FAIL  supply VDD: LEF layers M9, required M8 M9" $(HANDOFF_TEST)/broken_supply.log
	sed 's/^\(set_input_delay\) 745.000000 \(.* -max .*\[get_ports {abort_slot\[0\]}\]\)$$/\1 645.000000 \2/' \
	  $(HANDOFF_DIR)/partition/cpfc_partition_func_SS.sdc > $(HANDOFF_TEST)/changed_delay.sdc
	grep -q "^set_input_delay 645.000000 .*abort_slot\[0\]" $(HANDOFF_TEST)/changed_delay.sdc
	LEVEL=partition MODE=func CORNER=SS $(HANDOFF_LOAD_ENV) DATABASE=$(HANDOFF_PARTITION_FINAL).odb SPEF_FILE=$(HANDOFF_PARTITION_FINAL).spef \
	  SDC_FILE=$(HANDOFF_TEST)/changed_delay.sdc SLACKS=$(HANDOFF_TEST)/changed_delay.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/slacks.tcl > $(HANDOFF_TEST)/changed_delay_slacks.log 2>&1
	if tclsh flow/handoff/compare_slacks.tcl partition func SS $(HANDOFF_WORK)/slacks/partition_func_SS_committed.txt \
	  $(HANDOFF_TEST)/changed_delay.txt > $(HANDOFF_TEST)/changed_delay_check.log; then \
	  echo "handoff-test: the SDC check passed a changed input delay"; exit 1; fi
	grep -q "^FAIL  func SS: port abort_slot\[0\] setup slack" $(HANDOFF_TEST)/changed_delay_check.log
	echo "handoff-test: the LEF check failed on each of its three faults and the SDC check on the changed delay, as they must"

# Release: every level rebuilt to GDS, sign-off with the release bars on both, the own checks
# and the hand-off. The release run makes every check of a plain run, so none is run twice.
release:
	$(MAKE) partition
	$(MAKE) $(CLUSTER_FINAL).gds $(CLUSTER_FINAL).spef cluster-power-sources
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/partition.toml --release -D final=$(notdir $(PARTITION_FINAL)) -j 8 --out build/signoff/partition 2>&1 \
	  | tee $(CHECKS_DIR)/release_partition.log
	tail -1 $(CHECKS_DIR)/release_partition.log | grep -q "SIGNOFF PASS"
	signoff run signoff/cluster.toml --release $(CLUSTER_SIGNOFF_VARS) -j 8 --out build/signoff/cluster 2>&1 \
	  | tee $(CHECKS_DIR)/release_cluster.log
	tail -1 $(CHECKS_DIR)/release_cluster.log | grep -q "SIGNOFF PASS"
	$(MAKE) checks
	$(MAKE) handoff
