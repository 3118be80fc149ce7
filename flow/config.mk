# OpenROAD-flow-scripts configuration of asd_top, IHP SG13G2

export DESIGN_NAME = asd_top
export DESIGN_NICKNAME = asd_top
export PLATFORM = ihp-sg13g2

ASD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ASD_ROOT
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(ASD_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ASD_ROOT)/flow/flow.sdc
# ORFS unsets SDC_FILE after synthesis; the clock-tree hook reads the constraints by this name.
export ASD_SDC = $(ASD_ROOT)/flow/flow.sdc

# Corners: slow for setup, fast for hold, with the SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
# The typical corner is not repaired; its list serves the own power and clock figures. These three
# lists are the one place that names the Liberty files: the flow, the views and the own timing and
# power scripts read them (make print-libs), and sign-off reads the same standard-cell files and the
# same SRAM tables (its copy of the 512x64 view only writes the A_DOUT max_capacitance as 0.064 pF).
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Synthesis
# The units stay separate modules, so equal registers of different lanes are never merged and
# cells can be counted by unit. ABC's area script maps for delay on this kit.
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Core of 4,810 sites by 407 rows (2,308.80 x 1,538.46 um) inside a 19 um margin. It holds the
# macros (1,238,800 um2) and the netlist at floorplan (676,200 um2) at 53.9%, within the
# tolerance of the 53% target.
export DIE_AREA = 0 0 2347.20 1576.26
export CORE_AREA = 19.2 18.9 2328.00 1557.36
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 3
export MAKE_TRACKS = $(ASD_ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(ASD_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ASD_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(ASD_ROOT)/flow/rows.tcl
export PDN_TCL = $(ASD_ROOT)/flow/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(ASD_ROOT)/flow/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -corner_avoidance 40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ASD_ROOT)/flow/scan_chains.tcl
export SCAN_CHAINS = 8
export SCAN_HCLK_CHAINS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take eight sinks at most. Stock
# settings built the whole tree of buf_16 and added 156 delay buffers ahead of the clock gates
# and macros, which kept 5.9 mW of clock power running while the block idled in run 3. With
# buf_8 and no insertion-delay balancing the gates are clocked early, as the plan wants, and a
# trial tree on the run 3 placement idled at 10.6% of the workload's power with fewer setup
# misses before repair (5 against 437).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -buf_list sg13g2_buf_8 -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ASD_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Repair margins
# Guide parasitics read low against extraction on the long channel nets, so every
# repair_design of the flow keeps 20% of slew and capacitance in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(ASD_ROOT)/flow/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(ASD_ROOT)/flow/post_grt.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
