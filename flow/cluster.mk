# cpfc_cluster: synthesis with the partition as a black box, floorplan, power grid, placement, clock tree, routing and GDS

CLUSTER_DIR ?= build/cluster
CLUSTER_CPUS ?= 1-7
CLUSTER_THREADS := 7
CLUSTER_ROUTE_CPUS ?= 1-14
CLUSTER_ROUTE_THREADS := 14
CLUSTER_PERIOD_PS := 1241.2
CLUSTER_SDC := constraints/cluster.sdc constraints/cluster_common.sdc

# The partition's abstract and timing views. Before the partition is placed, a stand-in of the
# plan's size may be given here on the command line.
CLUSTER_PARTITION_VIEWS ?= $(PARTITION_DIR)

CLUSTER_CELL_CHECK = taskset -c $(CLUSTER_CPUS) env $(CELL_CHECK)
CLUSTER_OPENROAD := QT_QPA_PLATFORM=offscreen taskset -c $(CLUSTER_CPUS) openroad -no_init -no_splash -exit
CLUSTER_ROUTE_OPENROAD := taskset -c $(CLUSTER_ROUTE_CPUS) openroad -no_init -no_splash -exit
# Clock latency inside the partition's timing arcs at SS, which the top's tree adds to the
# partition clock pins' arrival. The partition's views stage writes it beside the views.
CLUSTER_PARTITION_LATENCY_PS = $(shell cat $(CLUSTER_PARTITION_VIEWS)/cpfc_partition_latency_SS.txt)

CLUSTER_ENV = CLUSTER_BUILD=$(CLUSTER_DIR) PARTITION_DIR=$(CLUSTER_PARTITION_VIEWS) CELLS_DIR=$(CELLS_DIR) \
  THREADS=$(CLUSTER_THREADS) NETLIST=$(CLUSTER_DIR)/1_synth.v PARTITION_LATENCY=$(CLUSTER_PARTITION_LATENCY_PS)
CLUSTER_ROUTE_ENV = $(subst THREADS=$(CLUSTER_THREADS),THREADS=$(CLUSTER_ROUTE_THREADS),$(CLUSTER_ENV))

CLUSTER_ALL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["files"]))')
CLUSTER_FILES := $(filter-out $(wildcard rtl/cpfc_partition*.sv rtl/cpfc_core*.sv rtl/cpfc_sram_*.sv),$(CLUSTER_ALL_FILES))

# The views are hashed into the floorplan's signature rather than named as
# prerequisites, so that a cluster build never starts the partition's flow,
# which makes them. New views rerun the cluster from its floorplan.
CLUSTER_VIEW_FILES := $(addprefix $(CLUSTER_PARTITION_VIEWS)/,cpfc_partition.lef cpfc_partition_SS.lib cpfc_partition_FF.lib \
  cpfc_partition_latency_SS.txt)
CLUSTER_SYNTH_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/synth,flow/synth.tcl $(CLUSTER_FILES),$(CLUSTER_PERIOD_PS))
CLUSTER_FLOORPLAN_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/floorplan,flow/cluster/floorplan.tcl flow/cluster/libraries.tcl $(CLUSTER_SDC) $(CLUSTER_VIEW_FILES),)
CLUSTER_PDN_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/pdn,flow/cluster/pdn.tcl,)
CLUSTER_SCAN_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/scan,flow/partition/scan.tcl,)
CLUSTER_PLACE_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/place,flow/cluster/place.tcl $(CLUSTER_SDC),$(CLUSTER_THREADS))
CLUSTER_CTS_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/cts,flow/cluster/cts.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_THREADS))
CLUSTER_GLOBAL_ROUTE_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/global_route,flow/cluster/global_route.tcl flow/cluster/routing_layers.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_ROUTE_THREADS))
CLUSTER_ROUTE_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/route,flow/cluster/route.tcl flow/cluster/routing_layers.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_ROUTE_THREADS))
CLUSTER_ECO_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/eco,flow/cluster/eco.tcl flow/cluster/setup_critical.tcl flow/cluster/routing_layers.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_ROUTE_THREADS))
CLUSTER_ECO_REPORT_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/eco_report,flow/cluster/eco_report.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),)
CLUSTER_TIMING_ECO_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/timing_eco,flow/cluster/timing_eco.tcl flow/cluster/setup_critical.tcl flow/cluster/routing_layers.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_ROUTE_THREADS))
CLUSTER_TIMING_ECO_REPORT_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/timing_eco_report,flow/cluster/eco_report.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),)
CLUSTER_VT_ECO_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/vt_eco,flow/cluster/vt_eco.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_THREADS))
CLUSTER_VT_ECO_REPORT_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/vt_eco_report,flow/cluster/eco_report.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),)
CLUSTER_SLEW_ECO_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/slew_eco,flow/cluster/slew_eco.tcl flow/cluster/setup_critical.tcl flow/cluster/routing_layers.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),$(CLUSTER_ROUTE_THREADS))
CLUSTER_SLEW_ECO_REPORT_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/slew_eco_report,flow/cluster/eco_report.tcl flow/cluster/clock_report.tcl $(CLUSTER_SDC),)
CLUSTER_GDS_SIGNATURE := $(call signature,$(CLUSTER_DIR)/stamps/gds,flow/cluster/gds.py,)

# The database that the GDS and sign-off are made from: the slew ECO's after both
# ECO rounds and the threshold swaps, or the routed one when CLUSTER_ECO is 0.
CLUSTER_ECO ?= 1
ifeq ($(CLUSTER_ECO),1)
CLUSTER_FINAL := $(CLUSTER_DIR)/10_slew_eco
else
CLUSTER_FINAL := $(CLUSTER_DIR)/6_final
endif

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-cts cluster-global-route \
  cluster-route cluster-eco cluster-timing-eco cluster-vt-eco cluster-slew-eco cluster-gds cluster-image cluster-power-sources cluster-signoff

cluster-synth: $(CLUSTER_DIR)/1_synth.v
cluster-floorplan: $(CLUSTER_DIR)/2_1_floorplan.odb
cluster-pdn: $(CLUSTER_DIR)/2_2_pdn.odb
cluster-scan: $(CLUSTER_DIR)/2_3_scan.odb
cluster-place: $(CLUSTER_DIR)/3_place.odb
cluster-cts: $(CLUSTER_DIR)/4_cts.odb
cluster-global-route: $(CLUSTER_DIR)/5_1_global_route.odb
cluster-route: $(CLUSTER_DIR)/6_final.odb
cluster-eco: $(CLUSTER_DIR)/7_eco.odb $(CLUSTER_DIR)/7_eco.spef
cluster-timing-eco: $(CLUSTER_DIR)/8_timing_eco.odb $(CLUSTER_DIR)/8_timing_eco.spef
cluster-vt-eco: $(CLUSTER_DIR)/9_vt_eco.odb $(CLUSTER_DIR)/9_vt_eco.spef
cluster-slew-eco: $(CLUSTER_DIR)/10_slew_eco.odb $(CLUSTER_DIR)/10_slew_eco.spef
cluster-gds: $(CLUSTER_FINAL).gds

# Synthesis
$(CLUSTER_DIR)/1_synth.v: $(CLUSTER_SYNTH_SIGNATURE) $(CELLS_DIR)/approved_cells.txt $(CLUSTER_PARTITION_VIEWS)/cpfc_partition_SS.lib
	mkdir -p $(CLUSTER_DIR)/logs
	TOP=cpfc_cluster OUTPUT_DIR=$(CLUSTER_DIR) CELLS_DIR=$(CELLS_DIR) \
	  CLOCK_PERIOD_PS=$(CLUSTER_PERIOD_PS) SYNTH_FILES="$(CLUSTER_FILES)" \
	  SYNTH_BLACKBOXES=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition_SS.lib \
	  taskset -c $(CLUSTER_CPUS) yosys -q -l $(CLUSTER_DIR)/logs/1_synth.log -c flow/synth.tcl
	CHECK_DESIGN=$@ CHECK_TOP=cpfc_cluster CHECK_LEFS=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef $(CLUSTER_CELL_CHECK) \
	  | tee $(CLUSTER_DIR)/logs/1_synth_cells.log

# Floorplan and power grid
$(CLUSTER_DIR)/2_1_floorplan.odb: $(CLUSTER_FLOORPLAN_SIGNATURE) $(CLUSTER_DIR)/1_synth.v
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/2_1_floorplan.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/2_1_floorplan_cells.log

$(CLUSTER_DIR)/2_2_pdn.odb: $(CLUSTER_PDN_SIGNATURE) $(CLUSTER_DIR)/2_1_floorplan.odb
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/pdn.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/2_2_pdn.log

# Scan flops, swapped by the partition's script, which serves any level
$(CLUSTER_DIR)/2_3_scan.odb: $(CLUSTER_SCAN_SIGNATURE) $(CLUSTER_DIR)/2_2_pdn.odb
	OUTPUT_DIR=$(CLUSTER_DIR) $(CLUSTER_OPENROAD) flow/partition/scan.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/2_3_scan.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/2_3_scan_cells.log

# Placement
$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_PLACE_SIGNATURE) $(CLUSTER_DIR)/2_3_scan.odb
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/place.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/3_place.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/3_place_cells.log

# Clock tree
$(CLUSTER_DIR)/4_cts.odb: $(CLUSTER_CTS_SIGNATURE) $(CLUSTER_DIR)/3_place.odb
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/cts.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/4_cts.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/4_cts_cells.log

# Routing, fill and the final database
$(CLUSTER_DIR)/5_1_global_route.odb: $(CLUSTER_GLOBAL_ROUTE_SIGNATURE) $(CLUSTER_DIR)/4_cts.odb
	$(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) flow/cluster/global_route.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/5_1_global_route.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/5_1_global_route_cells.log

$(CLUSTER_DIR)/6_final.odb: $(CLUSTER_ROUTE_SIGNATURE) $(CLUSTER_DIR)/5_1_global_route.odb
	$(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) flow/cluster/route.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/5_route.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/6_final_cells.log
	CHECK_DESIGN=$(CLUSTER_DIR)/6_final.v CHECK_TOP=cpfc_cluster CHECK_LEFS=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef $(CLUSTER_CELL_CHECK) \
	  | tee $(CLUSTER_DIR)/logs/6_final_netlist_cells.log

# The route stage writes its extraction beside the database.
$(CLUSTER_DIR)/6_final.spef: $(CLUSTER_DIR)/6_final.odb
	test -s $@

# ECO on the routed database
$(CLUSTER_DIR)/7_eco.odb: $(CLUSTER_ECO_SIGNATURE) $(CLUSTER_DIR)/6_final.odb
	$(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) flow/cluster/eco.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/7_eco.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/7_eco_cells.log
	CHECK_DESIGN=$(CLUSTER_DIR)/7_eco.v CHECK_TOP=cpfc_cluster CHECK_LEFS=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef $(CLUSTER_CELL_CHECK) \
	  | tee $(CLUSTER_DIR)/logs/7_eco_netlist_cells.log

$(CLUSTER_DIR)/7_eco.spef: $(CLUSTER_ECO_REPORT_SIGNATURE) $(CLUSTER_DIR)/7_eco.odb
	ECO_STAGE=7_eco $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_report.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/7_eco_report.log

# Second ECO round on the first one's extraction
$(CLUSTER_DIR)/8_timing_eco.odb: $(CLUSTER_TIMING_ECO_SIGNATURE) $(CLUSTER_DIR)/7_eco.odb $(CLUSTER_DIR)/7_eco.spef
	$(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) flow/cluster/timing_eco.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/8_timing_eco.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/8_timing_eco_cells.log
	CHECK_DESIGN=$(CLUSTER_DIR)/8_timing_eco.v CHECK_TOP=cpfc_cluster CHECK_LEFS=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef $(CLUSTER_CELL_CHECK) \
	  | tee $(CLUSTER_DIR)/logs/8_timing_eco_netlist_cells.log

$(CLUSTER_DIR)/8_timing_eco.spef: $(CLUSTER_TIMING_ECO_REPORT_SIGNATURE) $(CLUSTER_DIR)/8_timing_eco.odb
	ECO_STAGE=8_timing_eco $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_report.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/8_timing_eco_report.log

# Threshold swaps on the timing ECO's extraction, with every wire kept
$(CLUSTER_DIR)/9_vt_eco.odb: $(CLUSTER_VT_ECO_SIGNATURE) $(CLUSTER_DIR)/8_timing_eco.odb $(CLUSTER_DIR)/8_timing_eco.spef
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/vt_eco.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/9_vt_eco.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/9_vt_eco_cells.log
	CHECK_DESIGN=$(CLUSTER_DIR)/9_vt_eco.v CHECK_TOP=cpfc_cluster CHECK_LEFS=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef $(CLUSTER_CELL_CHECK) \
	  | tee $(CLUSTER_DIR)/logs/9_vt_eco_netlist_cells.log

$(CLUSTER_DIR)/9_vt_eco.spef: $(CLUSTER_VT_ECO_REPORT_SIGNATURE) $(CLUSTER_DIR)/9_vt_eco.odb
	ECO_STAGE=9_vt_eco $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_report.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/9_vt_eco_report.log

# Buffers on the long nets from partition pins without a timing arc, with every other wire kept
$(CLUSTER_DIR)/10_slew_eco.odb: $(CLUSTER_SLEW_ECO_SIGNATURE) $(CLUSTER_DIR)/9_vt_eco.odb $(CLUSTER_DIR)/9_vt_eco.spef
	$(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) flow/cluster/slew_eco.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/10_slew_eco.log
	CHECK_DESIGN=$@ $(CLUSTER_CELL_CHECK) | tee $(CLUSTER_DIR)/logs/10_slew_eco_cells.log
	CHECK_DESIGN=$(CLUSTER_DIR)/10_slew_eco.v CHECK_TOP=cpfc_cluster CHECK_LEFS=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef $(CLUSTER_CELL_CHECK) \
	  | tee $(CLUSTER_DIR)/logs/10_slew_eco_netlist_cells.log

$(CLUSTER_DIR)/10_slew_eco.spef: $(CLUSTER_SLEW_ECO_REPORT_SIGNATURE) $(CLUSTER_DIR)/10_slew_eco.odb
	ECO_STAGE=10_slew_eco $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_report.tcl 2>&1 | tee $(CLUSTER_DIR)/logs/10_slew_eco_report.log

# GDS: the final DEF with the kit's cells and the partition's own layout
$(CLUSTER_FINAL).gds: $(CLUSTER_GDS_SIGNATURE) $(CLUSTER_FINAL).odb $(PARTITION_FINAL).gds
	DEF_FILE=$(CLUSTER_FINAL).def GDS_FILE=$@ PARTITION_GDS=$(PARTITION_FINAL).gds \
	  PARTITION_LEF=$(CLUSTER_PARTITION_VIEWS)/cpfc_partition.lef \
	  taskset -c $(CLUSTER_CPUS) $(PYTHON_EXE) flow/cluster/gds.py 2>&1 | tee $(CLUSTER_DIR)/logs/$(notdir $(CLUSTER_FINAL))_gds.log

# Layout picture
cluster-image: $(CLUSTER_FINAL).odb
	DATABASE=$< IMAGE_FILE=$(CLUSTER_DIR)/cluster_layout.png $(CLUSTER_OPENROAD) flow/cluster/image.tcl 2>&1 \
	  | tee $(CLUSTER_DIR)/logs/6_image.log

# Supply feed points
# The committed list in the sign-off configuration must match the bump array that the grid stage
# wrote, or the drop analysis would feed the grid where no bump is.
cluster-power-sources: $(CLUSTER_DIR)/2_2_pdn.odb
	python3 flow/cluster/power_sources.py $(CLUSTER_DIR) $(CLUSTER_DIR)/cluster_power.toml
	diff -u signoff/cluster_power.toml $(CLUSTER_DIR)/cluster_power.toml

# Sign-off
CLUSTER_SIGNOFF_VARS := -D final=$(notdir $(CLUSTER_FINAL)) -D partition_final=$(notdir $(PARTITION_FINAL))

cluster-signoff: $(CLUSTER_FINAL).gds cluster-power-sources
	taskset -c $(CLUSTER_ROUTE_CPUS) signoff run signoff/cluster.toml $(CLUSTER_SIGNOFF_VARS) -j 8 --out build/signoff/cluster
