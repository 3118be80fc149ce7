# asd_top: adaptive subspace detector, IHP SG13G2
#
#   make ci        what CI runs on every landing
#   make views-all both revisions from a clean checkout to GDS and views
#   make signoff   the same, then the whole sign-off and the own checks of both revisions
#   make release   sign-off's release bars on both revisions
#   make views     hand-off views of a revision (VIEW=base or eco)

VARIANT ?= base
BUILD = build
CONFIG = signoff/asd_top.toml
SIGNOFF_THREADS ?= 4

include flow/flow.mk
include flow/close.mk
include eco/eco.mk

.PHONY: ci test model cases bench mutants coverage early checks checks-eco views signoff antenna-fault random-start
.PHONY: views-base views-eco views-all signoff-base signoff-eco checks-both release release-base release-eco compare
.PHONY: clock-figures

test: ci

# Reference model and cases
model:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

# Bench, mutants and coverage on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Two runs from random start states, eight seeds each, on sign-off's bench build. Half of them fail
# (tb/README.rst, Limits of these checks), so CI does not run it.
random-start: bench
	scripts/random_start.sh $(BUILD)/signoff/bench/bench/obj/bench

# Constraints and taps on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# Each step runs in turn, and the count says how many ran and passed. The first failure stops
# the rest, which count as not run.
CI_STEPS = model bench coverage mutants antenna-fault place flow-check flow-check-fault early

# The strict antenna check must fail on a gate under an unprotected Metal3 plate, and pass the same
# gate with a diffusion joined on Metal1
antenna-fault:
	@mkdir -p $(BUILD)/checks/antenna-fault
	$${PYTHON_EXE:-python3} scripts/antenna_fault_gds.py $(BUILD)/checks/antenna-fault/fault.gds
	! scripts/antenna_strict.sh $(BUILD)/checks/antenna-fault/fault.gds $(BUILD)/checks/antenna-fault \
	  > $(BUILD)/checks/antenna-fault/check.log
	cat $(BUILD)/checks/antenna-fault/check.log
	grep -q "FAIL: 1 of 1 gates over the limit" $(BUILD)/checks/antenna-fault/check.log
	grep -q "gate (0.9,0;0.9,1;1.03,1;1.03,0): Ant.b_Metal3 ratio 3082$$" $(BUILD)/checks/antenna-fault/check.log

ci:
	@passed=0; for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$passed passed, 1 failed ($$step), $$(( $(words $(CI_STEPS)) - passed - 1 )) not run"; exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed, 0 not run, of $(words $(CI_STEPS)) steps"; \
	test $$passed -eq $(words $(CI_STEPS))

# The project's own checks of the targets that signoff does not measure, on the closed database
FINAL_ODB = $(CLOSED_ODB)

checks: $(FINAL_ODB)
	scripts/antenna_strict.sh $(FLOW_WORK)/close/results/6_final.gds $(BUILD)/checks/antenna-base
	scripts/reset_xcheck.sh
	scripts/scan_shift.sh $(FINAL_ODB) $(FLOW_REPORTS)/scan_chains.txt
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init scripts/gating_ratio.tcl
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -exit -no_init scripts/floorplan_figures.tcl
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init scripts/clock_skew.tcl
	scripts/idle_power.sh $(FINAL_ODB)

# Hand-off views of a revision (VIEW=base or eco): GDS, abstract LEF, a late and an early Liberty
# model and SPEF for each corner, netlist and SDC of each mode. VIEW_RUN names the run in the
# header of every written file.
VIEW ?= base
VIEW_RUN ?= $(if $(filter eco,$(VIEW)),r22,r21)
VIEWS = $(CURDIR)/$(BUILD)/views/asd_top-$(VIEW)
VIEW_ODB = $(CURDIR)/$(BUILD)/asd_top-$(VIEW)/close/results/6_final.odb
VIEW_CPUS ?= 12-14
VIEW_SESSION = VIEW_DIR=$(VIEWS) VIEW_ODB=$(VIEW_ODB) VIEW_REVISION=$(VIEW) VIEW_RUN=$(VIEW_RUN) \
  ASD_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  taskset -c $(VIEW_CPUS) openroad -threads 3 -exit -no_init -no_splash $(CURDIR)/flow/views.tcl

views: $(VIEW_ODB)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in typ slow fast; do for step in parasitics model drivers; do \
	  VIEW_CORNER=$$corner VIEW_STEP=$$step $(VIEW_SESSION) > $(VIEWS)/views_$${corner}_$$step.log 2>&1 \
	    || { echo "views: $$step of the $$corner corner failed, see $(VIEWS)/views_$${corner}_$$step.log"; exit 1; }; \
	done; done
	for mode in func shift; do \
	  VIEW_CORNER=typ VIEW_STEP=sdc VIEW_MODE=$$mode $(VIEW_SESSION) > $(VIEWS)/views_$$mode.log 2>&1 \
	    || { echo "views: $$mode constraints failed, see $(VIEWS)/views_$$mode.log"; exit 1; }; \
	done
	cp $(BUILD)/asd_top-$(VIEW)/close/results/6_final.gds $(VIEWS)/asd_top.gds
	echo "$(VIEW) $(VIEW_RUN) $$(git -C $(CURDIR) describe --always --dirty)" > $(VIEWS)/run.txt

# The ECO revision's own checks, on its closed database
ECO_ODB = $(ECO_CLOSED_ODB)

checks-eco: $(ECO_ODB)
	scripts/antenna_strict.sh $(ECO_WORK)/close/results/6_final.gds $(BUILD)/checks/antenna-eco
	scripts/scan_shift.sh $(ECO_ODB) $(ECO_WORK)/reports/scan_chains.txt
	CHECK_ODB=$(ECO_ODB) openroad -exit -no_init scripts/gating_ratio.tcl
	CHECK_ODB=$(ECO_ODB) openroad -exit -no_init scripts/clock_skew.tcl
	scripts/idle_power.sh $(ECO_ODB)

# Both revisions and their views. The base's views are written while the ECO is built on the base
# (the flow holds cores 0 to 7), so make runs them side by side: the ECO needs the base's database
# and nothing else here waits on the other revision.
views-base: $(FINAL_ODB)
	$(MAKE) --no-print-directory views VIEW=base VIEW_CPUS=8-10

views-eco: $(ECO_ODB)
	$(MAKE) --no-print-directory views VIEW=eco VIEW_CPUS=11-13

views-all:
	$(MAKE) --no-print-directory -j2 views-base views-eco

# The whole sign-off of each revision and the own checks, side by side once the views are built.
# Every one of them runs (-k), and make fails if any fails. signoff-base and signoff-eco judge the
# views already built, which 'rebuilt' compares with the committed ones.
signoff-base:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/asd_top-base

signoff-eco:
	signoff run $(CONFIG) -D variant=eco -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/asd_top-eco

signoff: views-all
	$(MAKE) --no-print-directory -k -j3 signoff-base signoff-eco checks-both

# The own checks of both revisions, one after the other: they share work folders in build/checks.
checks-both:
	$(MAKE) --no-print-directory checks; base=$$?; $(MAKE) --no-print-directory checks-eco; eco=$$?; \
	  test $$base -eq 0 -a $$eco -eq 0

# Release bars: a whole run each, in which nothing may be open
release-base:
	signoff run $(CONFIG) --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/release-base

release-eco:
	signoff run $(CONFIG) -D variant=eco --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/release-eco

release:
	$(MAKE) --no-print-directory -k -j2 release-base release-eco

# Two builds of one commit, stage by stage: make compare OTHER=<the other build folder>
compare:
	scripts/compare_builds.sh $(BUILD) $(OTHER)

# Clock tree by level and a picture of its nets: make clock-figures [CLOCK_ODB=<database>]
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb

clock-figures: $(CLOCK_ODB)
	CHECK_ODB=$(CLOCK_ODB) openroad -exit -no_init scripts/clock_tree_levels.tcl | grep '^clock_tree_levels'
	IMAGE_ODB=$(CLOCK_ODB) IMAGE_FILE=$(basename $(CLOCK_ODB))_clock.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/clock_image.tcl > $(basename $(CLOCK_ODB))_clock.log 2>&1
