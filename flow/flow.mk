# Physical flow of asd_top: make -f flow/flow.mk place, or include it from the top Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VARIANT ?= base
FLOW_WORK ?= $(FLOW_ROOT)/build/asd_top-$(VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results
FLOW_REPORTS = $(FLOW_WORK)/reports
FLOW_STAMPS = $(FLOW_WORK)/stamps

FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

# Eight threads, pinned to eight cores of the shared machine. The flow's stages run one at a time
# (-j1), also when make runs the revisions side by side.
FLOW_CPUS ?= 0-7
FLOW_THREADS = 8

FLOW_ORFS = cd $(FLOW_WORK) && taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk ASD_ROOT=$(FLOW_ROOT) FLOW_VARIANT=$(VARIANT) \
  WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
  LOG_DIR=$(FLOW_WORK)/logs OBJECTS_DIR=$(FLOW_WORK)/objects NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(FLOW_RTL)" $(FLOW_OVERRIDES)

# Stage inputs
# A stage reruns when the content of its inputs or of the stage before it changes. Each stamp
# holds a hash of those, and is rewritten only when the hash differs, so make's date test
# follows content.
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/flow.sdc $(FLOW_ROOT)/constraints/func.sdc
FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,scan_replace.tcl macros.tcl rows.tcl pdn.tcl tracks.tcl \
  fastroute.tcl unit_report.tcl)
PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,pins.tcl scan_chains.tcl timing_report.tcl)
CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,post_cts.tcl diodes.tcl)
ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,fastroute.tcl post_grt.tcl)
REPAIR_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,fastroute.tcl route_extract.tcl post_route_repair.tcl)

define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo "$(FLOW_OVERRIDES)"; $(3) cat $(2) /dev/null; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place cts grt route final flow-check flow-check-fault flow-image flow-image-route
.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/synth.hash: flow-force
	$(call flow_stamp,$@,$(SYNTH_INPUTS),openroad -version; yosys -V;)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash flow-force
	$(call flow_stamp,$@,$< $(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash flow-force
	$(call flow_stamp,$@,$< $(PLACE_INPUTS))

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash flow-force
	$(call flow_stamp,$@,$< $(CTS_INPUTS))

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/cts.hash flow-force
	$(call flow_stamp,$@,$< $(ROUTE_INPUTS))

$(FLOW_STAMPS)/repair.hash: $(FLOW_STAMPS)/route.hash flow-force
	$(call flow_stamp,$@,$< $(REPAIR_INPUTS))

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_WORK)/logs $(FLOW_WORK)/objects
	rm -f $(FLOW_RESULTS)/clock_period.txt $(FLOW_RESULTS)/1_*
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

# Floorplan, scan flip-flops, macros, rows and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) do-floorplan

# Placement, pins and scan chains, then timing
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) do-place
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing REPORT_STAGE=3_place

# Clock tree, then timing with the tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) do-cts
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=4_cts_timing REPORT_STAGE=4_cts

# Global and detailed routing
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.hash $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_route_before_repair.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# The routed database is repaired on its own extraction and written again, three times, because
# nets that a round adds carry no extracted parasitics while it repairs. In run r09 the second
# round's routing left one net 0.2 ns over the slew limit, which the third round finds. A change
# of the repair restarts here, from the routed database.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/repair.hash $(FLOW_RESULTS)/5_3_route_before_repair.odb
	cp $(FLOW_RESULTS)/5_3_route_before_repair.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_5_repair
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_6_extract
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_6_repair

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) do-finish do-gds

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# Floorplan and scan targets of the placed database
flow-check: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$< openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/check_floorplan.tcl

# The same check must fail on a copy with a macro turned R90 and a pixel pin moved east
flow-check-fault: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$< FAULT_ODB=$(FLOW_WORK)/fault.odb openroad -exit -no_init $(FLOW_ROOT)/flow/floorplan_fault.tcl
	! CHECK_ODB=$(FLOW_WORK)/fault.odb CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/check_floorplan.tcl > $(FLOW_WORK)/fault.log 2>&1
	grep -q "has orientation R90" $(FLOW_WORK)/fault.log
	grep -q "pin s_axis_tvalid is on side {east}" $(FLOW_WORK)/fault.log

# Picture of the placed layout
flow-image: $(FLOW_RESULTS)/3_place.odb
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/image.tcl

# Routed layout in full, and a reduced copy for the README
flow-image-route: $(FLOW_RESULTS)/6_final.odb
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_WORK)/route.png IMAGE_SMALL=$(FLOW_WORK)/route_small.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_ROOT)/flow/image.tcl

# ECO revision on the routed base
# The patched RTL of eco/ is synthesised for the equivalence check only. The layout is the base's
# routed database with the netlist change of flow/eco_edit.tcl, repaired and routed again where
# it changed, by the same stage as the base's post-route repair.
ECO_WORK = $(FLOW_ROOT)/build/asd_top-eco
ECO_RESULTS = $(ECO_WORK)/results
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_SRC = $(FLOW_ROOT)/build/eco/src
ECO_ORFS = cd $(ECO_WORK) && taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk ASD_ROOT=$(FLOW_ROOT) FLOW_VARIANT=eco \
  WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_WORK)/reports \
  LOG_DIR=$(ECO_WORK)/logs OBJECTS_DIR=$(ECO_WORK)/objects NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
# Of the patches only the RTL's reaches the layout: the bench, model and document patches do not.
ECO_INPUTS = $(FLOW_ROOT)/eco/rtl.patch $(FLOW_ROOT)/flow/eco_edit.tcl \
  $(FLOW_ROOT)/flow/post_route_repair.tcl $(FLOW_ROOT)/flow/route_extract.tcl $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/flow.mk

.PHONY: eco eco-synth

# Setup margin of both ECO rounds. Without one, run 7's second round read +0.140 ns on the paths
# through the change and sign-off read -0.208 ns, since the buffers that it added were timed on
# placement estimates. The base's in-session worst setup slack was 0.185 ns, so the margin
# reaches only paths through the change.
ECO_SETUP_MARGIN = 0.1

$(ECO_STAMPS)/eco.hash: $(FLOW_RESULTS)/6_final.odb flow-force
	@mkdir -p $(ECO_STAMPS)
	$(call flow_stamp,$@,$(ECO_INPUTS) $(FLOW_RESULTS)/6_final.odb)

$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/eco.hash
	$(MAKE) -j1 --no-print-directory -f $(FLOW_ROOT)/eco/eco.mk eco-rtl
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK)/reports $(ECO_WORK)/logs $(ECO_WORK)/objects
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO_RESULTS)/1_2_yosys.v $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/1_synth.v
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) ROUTE_IN=$(FLOW_RESULTS)/6_final.odb ROUTE_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  ECO_EDIT_TCL=$(FLOW_ROOT)/flow/eco_edit.tcl REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PORT_CLOCK_DELAY=0 \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	$(ECO_ORFS) REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PORT_CLOCK_DELAY=0 \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_5_repair
	$(ECO_ORFS) do-finish do-gds

eco-synth: $(ECO_RESULTS)/1_synth.v
eco: $(ECO_RESULTS)/6_final.odb
