# Partial groups on TLAST: the revision's RTL, bench, model and documents as patches on a copy

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC = $(ECO_ROOT)/build/eco/src
ECO_BENCH = $(ECO_ROOT)/build/eco/bench
ECO_CASES = $(ECO_ROOT)/build/eco/cases
ECO_PATCHES = rtl model tb doc
ECO_CPUS ?= 0-3
ECO_JOBS ?= 4

# Too long for the sign-off list, so it runs here after the runs of design.json
ECO_RUNS = +test=eco_lines

.PHONY: eco-rtl eco-bench eco-count

# Copy of the frozen sources with every patch applied, failing on a hunk that does not apply.
# The short case changes in this revision, so the patched generator writes every case again, beside
# the copy, and its files then go over the copy's cases, which keeps the workload trace. The
# sign-off's design file for the revision names the copy's files from the project root.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(ECO_ROOT)/,rtl tb model tests doc design.json) $(ECO_SRC)/
	set -e; for part in $(ECO_PATCHES); do \
	  echo "eco-rtl: applying eco/$$part.patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch -i $(ECO_ROOT)/eco/$$part.patch; \
	done
	rm -rf $(ECO_CASES)
	cd $(ECO_SRC) && python3 model/gen_cases.py --out $(ECO_CASES)
	cp -r $(ECO_CASES)/. $(ECO_SRC)/tests/cases/
	python3 $(ECO_ROOT)/eco/design_json.py $(ECO_SRC)/design.json build/eco/src > $(ECO_ROOT)/build/eco/design.json


eco-bench: eco-rtl
	cd $(ECO_SRC) && taskset -c $(ECO_CPUS) python3 -m pytest -q -p no:cacheprovider model/test_model.py
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	cd $(ECO_SRC) && taskset -c $(ECO_CPUS) verilator --binary --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(ECO_JOBS) \
	  --top-module asd_tb -Mdir $(ECO_BENCH)/obj -o bench \
	  tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	  $(ECO_ROOT)/scripts/clock_gate_model.v \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/asd_tb.sv > $(ECO_BENCH)/build.log 2>&1 \
	  || { grep '%Error' $(ECO_BENCH)/build.log | head -5; echo "eco-bench FAIL: bench build, see $(ECO_BENCH)/build.log"; exit 1; }
	cd $(ECO_SRC) && python3 -c "import json; d = json.load(open('design.json')); \
	  period = d['clocks'][0]['period_ns']; \
	  [print(f'{args} +period_ns={period}') for args in d['bench']['plusargs'] + '$(ECO_RUNS)'.split()]" \
	  > $(ECO_BENCH)/runs.txt
	cd $(ECO_SRC) && xargs -d '\n' -P $(ECO_JOBS) -I ARGS sh -c \
	  'name=$$(echo "ARGS" | sed "s/ +period_ns=.*//; s/+//g; s/ /,/g"); \
	   timeout 900 taskset -c $(ECO_CPUS) $(ECO_BENCH)/obj/bench ARGS > "$(ECO_BENCH)/run.$$name.log" 2>&1; \
	   echo "eco-bench: $$name $$(grep -E "^BENCH (PASS|FAIL)" "$(ECO_BENCH)/run.$$name.log" | head -1)" \
	     "($$(grep -oE "cpu [0-9.]+ s" "$(ECO_BENCH)/run.$$name.log" | tail -1))"' \
	  < $(ECO_BENCH)/runs.txt
	@failed=0; for log in $(ECO_BENCH)/run.*.log; do \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	    echo "eco-bench FAIL: $$(basename $$log)"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "eco-bench PASS: $$(ls $(ECO_BENCH)/run.*.log | wc -l) runs" || exit 1

# Each changed unit is mapped alone at the slow corner, so that the rest of the design adds no noise.
ECO_COUNT = $(ECO_ROOT)/build/eco/count
ECO_UNITS = asd_input asd_compare
ECO_LIBERTY = $(firstword $(shell $(ECO_ROOT)/scripts/libs.sh slow))

eco-count: eco-rtl
	rm -rf $(ECO_COUNT)
	mkdir -p $(ECO_COUNT)
	set -e; for unit in $(ECO_UNITS); do for tree in frozen:$(ECO_ROOT) patched:$(ECO_SRC); do \
	  name=$${tree%%:*}; root=$${tree#*:}; \
	  taskset -c $(ECO_CPUS) yosys -q -p "read_liberty -lib $(ECO_LIBERTY); \
	    read_slang $$root/rtl/clock_gate.sv $$root/rtl/$$unit.sv --top $$unit; synth -top $$unit; \
	    dfflibmap -liberty $(ECO_LIBERTY); abc -liberty $(ECO_LIBERTY) -D 8510; opt_clean; \
	    tee -o $(ECO_COUNT)/$$unit.$$name.txt stat -liberty $(ECO_LIBERTY)" > $(ECO_COUNT)/$$unit.$$name.log 2>&1; \
	  cells=$$(awk '$$NF == "cells" { print $$1 }' $(ECO_COUNT)/$$unit.$$name.txt); \
	  flops=$$(awk '/sg13g2_(dfrbp|sdfrbp|dfrbpq|sdfbbp)/ { n += $$1 } END { print n + 0 }' $(ECO_COUNT)/$$unit.$$name.txt); \
	  [ -n "$$cells" ] || { echo "eco-count FAIL: no count for $$unit ($$name)"; exit 1; }; \
	  echo "eco-count: $$unit $$name $$cells cells, $$flops flip-flops"; \
	done; done
