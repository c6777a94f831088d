# cpfc_partition: approved cell list, synthesis, floorplan, power grid, scan and placement

PARTITION_CPUS ?= 4-7
PARTITION_ROUTE_CPUS ?= 0-7
ROUTE_THREADS := 8
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := taskset -c $(PARTITION_CPUS) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_ROUTE := taskset -c $(PARTITION_ROUTE_CPUS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
CELL_CHECK = CELLS_DIR=$(CELLS_DIR) openroad -no_init -no_splash -exit flow/cells/check_cells.tcl

# Content signatures
# A stage reruns when the content of its committed inputs changes, not their
# dates. $(call signature,STAMP,FILES,SETTINGS) rewrites the stamp file only
# when the hash of the files and settings differs from the one it holds.
signature = $(shell mkdir -p $(dir $(1)); \
  new=$$(mktemp $(1).XXXXXX); \
  { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new; \
  cmp -s $$new $(1) && rm $$new || mv $$new $(1); \
  echo $(1))

PARTITION_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/partition.json"))["files"]))' 2>/dev/null)
ifeq ($(PARTITION_FILES),)
PARTITION_FILES := rtl/cpfc_pkg.sv $(sort $(wildcard rtl/cpfc_partition*.sv rtl/cpfc_core*.sv rtl/cpfc_sram_*.sv)) rtl/cpfc_clock_gate.sv
endif
PARTITION_SDC := constraints/partition.sdc
PARTITION_SDC_FILES := $(PARTITION_SDC) constraints/partition_hold_budgets.sdc
PARTITION_PERIOD_PS := 1241.2

CELLS_SIGNATURE := $(call signature,$(CELLS_DIR)/stamps/cells,flow/cells/approved_cells.tcl $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,)
SYNTH_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/synth,flow/synth.tcl $(PARTITION_FILES),$(PARTITION_PERIOD_PS))
FLOORPLAN_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/floorplan,flow/partition/floorplan.tcl,)
PDN_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/pdn,flow/partition/pdn.tcl flow/partition/common.tcl,)
SCAN_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/scan,flow/partition/scan.tcl,)
GLOBAL_PLACE_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/global_place,flow/partition/global_place.tcl flow/partition/common.tcl flow/partition/scan_chains.tcl $(PARTITION_SDC_FILES),$(NUM_THREADS))
PLACE_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/place,flow/partition/place.tcl flow/partition/vt_recovery.tcl flow/partition/common.tcl $(PARTITION_SDC_FILES),$(NUM_THREADS))
CTS_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/cts,flow/partition/cts.tcl flow/partition/clock_tree.tcl flow/partition/scan_restitch.tcl flow/partition/common.tcl $(PARTITION_SDC_FILES),$(NUM_THREADS))
GLOBAL_ROUTE_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/global_route,flow/partition/global_route.tcl flow/partition/clock_tree.tcl flow/partition/common.tcl $(PARTITION_SDC_FILES),$(ROUTE_THREADS))
ROUTE_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/route,flow/partition/route.tcl flow/partition/clock_tree.tcl flow/partition/common.tcl $(PARTITION_SDC_FILES),$(ROUTE_THREADS))
ECO_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/eco,flow/partition/eco.tcl flow/partition/clock_tree.tcl flow/partition/common.tcl $(PARTITION_SDC_FILES),$(ROUTE_THREADS))
GDS_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/gds,flow/partition/gds.py,)
VIEWS_SIGNATURE := $(call signature,$(PARTITION_DIR)/stamps/views,flow/partition/views.tcl flow/partition/common.tcl $(PARTITION_SDC_FILES),)

# The database that the GDS, the views and sign-off are made from: the ECO
# stage's, or the routed one when PARTITION_ECO is 0. The ECO repairs the slew
# and hold misses that only the extracted routing shows.
PARTITION_ECO ?= 1
ifeq ($(PARTITION_ECO),1)
PARTITION_FINAL := $(PARTITION_DIR)/7_eco
else
PARTITION_FINAL := $(PARTITION_DIR)/6_final
endif

.PHONY: cells cells-check-test partition partition-synth partition-floorplan partition-pdn \
  partition-scan partition-global-place partition-place partition-cts partition-global-route partition-route \
  partition-final partition-eco partition-gds partition-views partition-image partition-signoff

cells: $(CELLS_DIR)/approved_cells.txt
partition: partition-gds partition-views
partition-synth: $(PARTITION_DIR)/1_synth.v
partition-floorplan: $(PARTITION_DIR)/2_1_floorplan.odb
partition-pdn: $(PARTITION_DIR)/2_2_pdn.odb
partition-scan: $(PARTITION_DIR)/2_3_scan.odb
partition-global-place: $(PARTITION_DIR)/3_1_global_place.odb
partition-place: $(PARTITION_DIR)/3_place.odb
partition-cts: $(PARTITION_DIR)/4_cts.odb
partition-global-route: $(PARTITION_DIR)/5_1_global_route.odb
partition-route: $(PARTITION_DIR)/6_final.odb
partition-eco: $(PARTITION_DIR)/7_eco.odb
partition-final: $(PARTITION_FINAL).odb
partition-gds: $(PARTITION_FINAL).gds
partition-views: $(PARTITION_DIR)/cpfc_partition.lef

# Approved cell list
$(CELLS_DIR)/approved_cells.txt: $(CELLS_SIGNATURE)
	mkdir -p $(CELLS_DIR)
	tclsh flow/cells/approved_cells.tcl $(CELLS_DIR) | tee $(CELLS_DIR)/approved_cells.log

# One excluded cell planted in a copy of the synthesized netlist must fail the check.
cells-check-test: $(PARTITION_DIR)/1_synth.v
	mkdir -p $(CELLS_DIR)/test
	sed '0,/DFFHQNx1_ASAP7_75t_L /s//DFFHQNx1_ASAP7_75t_SL /' $< > $(CELLS_DIR)/test/planted.v
	grep -q DFFHQNx1_ASAP7_75t_SL $(CELLS_DIR)/test/planted.v
	if CHECK_DESIGN=$(CELLS_DIR)/test/planted.v CHECK_TOP=cpfc_partition $(CELL_CHECK) > $(CELLS_DIR)/test/check.log 2>&1; then \
	  echo "cells-check-test: the checker passed a netlist with an excluded cell"; exit 1; fi
	grep -q "outside the approved list 1$$" $(CELLS_DIR)/test/check.log
	echo "cells-check-test: the checker failed on the planted SLVT flop, as it must"

# Synthesis
$(PARTITION_DIR)/1_synth.v: $(SYNTH_SIGNATURE) $(CELLS_DIR)/approved_cells.txt
	mkdir -p $(PARTITION_DIR)/logs
	TOP=cpfc_partition OUTPUT_DIR=$(PARTITION_DIR) CELLS_DIR=$(CELLS_DIR) \
	  CLOCK_PERIOD_PS=$(PARTITION_PERIOD_PS) SYNTH_FILES="$(PARTITION_FILES)" \
	  taskset -c $(PARTITION_CPUS) yosys -q -l $(PARTITION_DIR)/logs/1_synth.log -c flow/synth.tcl
	CHECK_DESIGN=$@ CHECK_TOP=cpfc_partition $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/1_synth_cells.log

# Floorplan, power grid and scan flops
$(PARTITION_DIR)/2_1_floorplan.odb: $(FLOORPLAN_SIGNATURE) $(PARTITION_DIR)/1_synth.v
	OUTPUT_DIR=$(PARTITION_DIR) $(OPENROAD) flow/partition/floorplan.tcl 2>&1 | tee $(PARTITION_DIR)/logs/2_1_floorplan.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/2_1_floorplan_cells.log

$(PARTITION_DIR)/2_2_pdn.odb: $(PDN_SIGNATURE) $(PARTITION_DIR)/2_1_floorplan.odb
	OUTPUT_DIR=$(PARTITION_DIR) $(OPENROAD) flow/partition/pdn.tcl 2>&1 | tee $(PARTITION_DIR)/logs/2_2_pdn.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/2_2_pdn_cells.log

$(PARTITION_DIR)/2_3_scan.odb: $(SCAN_SIGNATURE) $(PARTITION_DIR)/2_2_pdn.odb
	OUTPUT_DIR=$(PARTITION_DIR) $(OPENROAD) flow/partition/scan.tcl 2>&1 | tee $(PARTITION_DIR)/logs/2_3_scan.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/2_3_scan_cells.log

# Placement
PLACE_ENV = OUTPUT_DIR=$(PARTITION_DIR) CELLS_DIR=$(CELLS_DIR) SDC_FILE=$(PARTITION_SDC) NUM_THREADS=$(NUM_THREADS)

$(PARTITION_DIR)/3_1_global_place.odb: $(GLOBAL_PLACE_SIGNATURE) $(PARTITION_DIR)/2_3_scan.odb
	$(PLACE_ENV) $(OPENROAD) flow/partition/global_place.tcl 2>&1 | tee $(PARTITION_DIR)/logs/3_1_global_place.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/3_1_global_place_cells.log

$(PARTITION_DIR)/3_place.odb: $(PLACE_SIGNATURE) $(PARTITION_DIR)/3_1_global_place.odb
	$(PLACE_ENV) $(OPENROAD) flow/partition/place.tcl 2>&1 | tee $(PARTITION_DIR)/logs/3_place.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/3_place_cells.log

# Clock tree
$(PARTITION_DIR)/4_cts.odb: $(CTS_SIGNATURE) $(PARTITION_DIR)/3_place.odb
	$(PLACE_ENV) $(OPENROAD) flow/partition/cts.tcl 2>&1 | tee $(PARTITION_DIR)/logs/4_cts.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/4_cts_cells.log

# Routing, fill and the final database
ROUTE_ENV = OUTPUT_DIR=$(PARTITION_DIR) CELLS_DIR=$(CELLS_DIR) SDC_FILE=$(PARTITION_SDC) NUM_THREADS=$(ROUTE_THREADS)

$(PARTITION_DIR)/5_1_global_route.odb: $(GLOBAL_ROUTE_SIGNATURE) $(PARTITION_DIR)/4_cts.odb
	$(ROUTE_ENV) $(OPENROAD_ROUTE) flow/partition/global_route.tcl 2>&1 | tee $(PARTITION_DIR)/logs/5_1_global_route.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/5_1_global_route_cells.log

$(PARTITION_DIR)/6_final.odb: $(ROUTE_SIGNATURE) $(PARTITION_DIR)/5_1_global_route.odb
	$(ROUTE_ENV) $(OPENROAD_ROUTE) flow/partition/route.tcl 2>&1 | tee $(PARTITION_DIR)/logs/5_route.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/6_final_cells.log
	CHECK_DESIGN=$(PARTITION_DIR)/6_final.v CHECK_TOP=cpfc_partition $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/6_final_netlist_cells.log

# ECO on the routed database
$(PARTITION_DIR)/7_eco.odb: $(ECO_SIGNATURE) $(PARTITION_DIR)/6_final.odb
	$(ROUTE_ENV) $(OPENROAD_ROUTE) flow/partition/eco.tcl 2>&1 | tee $(PARTITION_DIR)/logs/7_eco.log
	CHECK_DESIGN=$@ $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/7_eco_cells.log
	CHECK_DESIGN=$(PARTITION_DIR)/7_eco.v CHECK_TOP=cpfc_partition $(CELL_CHECK) | tee $(PARTITION_DIR)/logs/7_eco_netlist_cells.log

# GDS: the kit's cell layouts merged with the routed DEF
$(PARTITION_FINAL).gds: $(GDS_SIGNATURE) $(PARTITION_FINAL).odb
	DEF_FILE=$(PARTITION_FINAL).def GDS_FILE=$@ TOP=cpfc_partition \
	  taskset -c $(PARTITION_CPUS) $(PYTHON_EXE) flow/partition/gds.py 2>&1 | tee $(PARTITION_DIR)/logs/6_gds.log

# The route and ECO stages write their SPEF beside the database.
$(PARTITION_DIR)/6_final.spef: $(PARTITION_DIR)/6_final.odb ;
$(PARTITION_DIR)/7_eco.spef: $(PARTITION_DIR)/7_eco.odb ;

# Abstract views for the cluster, one corner a session
$(PARTITION_DIR)/cpfc_partition.lef: $(VIEWS_SIGNATURE) $(PARTITION_FINAL).odb $(PARTITION_FINAL).spef
	for corner in SS FF TT; do \
	  OUTPUT_DIR=$(PARTITION_DIR) SDC_FILE=$(PARTITION_SDC) CORNER=$$corner DATABASE=$(PARTITION_FINAL).odb SPEF_FILE=$(PARTITION_FINAL).spef \
	    $(OPENROAD) flow/partition/views.tcl 2>&1 | tee $(PARTITION_DIR)/logs/6_views_$$corner.log || exit 1; \
	done

# Layout picture
partition-image: $(PARTITION_FINAL).odb
	DATABASE=$< IMAGE_FILE=$(PARTITION_DIR)/partition_layout.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PARTITION_CPUS) openroad -no_init -no_splash -exit flow/partition/image.tcl 2>&1 | tee $(PARTITION_DIR)/logs/6_image.log

# Sign-off
partition-signoff: partition
	signoff run signoff/partition.toml -D final=$(notdir $(PARTITION_FINAL)) -j 8 --out build/signoff/partition
