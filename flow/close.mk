# Hold closure of each revision's repaired database on sign-off's terms (flow/close_hold.tcl),
# then the flow's finish and GDS on the result. Included after flow/flow.mk. The ECO revision is
# built on the base's database before this stage, and gets the stage on its own database.

CLOSE_INPUTS = $(FLOW_ROOT)/flow/close_hold.tcl $(FLOW_ROOT)/flow/close.mk \
  $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc

CLOSED_ODB = $(FLOW_WORK)/close/results/6_final.odb
ECO_CLOSED_ODB = $(ECO_WORK)/close/results/6_final.odb

# $(1): the revision's work folder
close_orfs = cd $(1)/close && taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk ASD_ROOT=$(FLOW_ROOT) FLOW_VARIANT=close \
  WORK_HOME=$(1)/close RESULTS_DIR=$(1)/close/results REPORTS_DIR=$(1)/close/reports \
  LOG_DIR=$(1)/close/logs OBJECTS_DIR=$(1)/close/objects NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(FLOW_RTL)"
close_run = $(call close_orfs,$(1)) $(2) run RUN_SCRIPT=$(FLOW_ROOT)/flow/close_hold.tcl RUN_LOG_NAME_STEM=$(3)

define close_stage
	rm -rf $(1)/close
	mkdir -p $(1)/close/results $(1)/close/reports $(1)/close/logs $(1)/close/objects
	cp $(1)/results/5_route.sdc $(1)/close/results/5_route.sdc
	$(call close_run,$(1),CLOSE_STEP=extract CLOSE_IN=$(1)/results/5_route.odb,close_1_extract)
	$(call close_run,$(1),CLOSE_STEP=find CLOSE_MODE=func CLOSE_IN=$(1)/results/5_route.odb,close_2_find_func)
	$(call close_run,$(1),CLOSE_STEP=find CLOSE_MODE=shift CLOSE_IN=$(1)/results/5_route.odb,close_2_find_shift)
	$(call close_run,$(1),CLOSE_STEP=setup CLOSE_IN=$(1)/results/5_route.odb,close_3_setup)
	$(call close_run,$(1),CLOSE_STEP=edit CLOSE_IN=$(1)/results/5_route.odb,close_4_edit)
	$(call close_run,$(1),CLOSE_STEP=extract CLOSE_IN=$(1)/close/results/5_route.odb,close_5_extract)
	$(call close_run,$(1),CLOSE_STEP=verify CLOSE_MODE=func CLOSE_IN=$(1)/close/results/5_route.odb,close_6_verify_func)
	$(call close_run,$(1),CLOSE_STEP=verify CLOSE_MODE=shift CLOSE_IN=$(1)/close/results/5_route.odb,close_6_verify_shift)
	$(call close_orfs,$(1)) do-finish do-gds
endef

$(FLOW_STAMPS)/close.hash: $(FLOW_RESULTS)/6_final.odb flow-force
	$(call flow_stamp,$@,$(CLOSE_INPUTS) $(FLOW_RESULTS)/5_route.odb)

$(CLOSED_ODB): $(FLOW_STAMPS)/close.hash
	$(call close_stage,$(FLOW_WORK))

$(ECO_STAMPS)/close.hash: $(ECO_RESULTS)/6_final.odb flow-force
	$(call flow_stamp,$@,$(CLOSE_INPUTS) $(ECO_RESULTS)/5_route.odb)

$(ECO_CLOSED_ODB): $(ECO_STAMPS)/close.hash
	$(call close_stage,$(ECO_WORK))

.PHONY: close close-eco flow-image-closed
close: $(CLOSED_ODB)
close-eco: $(ECO_CLOSED_ODB)

# Routed layout of the closed base in full, and a reduced copy for the README
flow-image-closed: $(CLOSED_ODB)
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_WORK)/route.png IMAGE_SMALL=$(FLOW_WORK)/route_small.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_ROOT)/flow/image.tcl
