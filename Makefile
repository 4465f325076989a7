# Chintz-LCE build. Every result is rebuilt from the committed files; build/ holds what it makes.

LEVELS := lce_slice chintz_lce
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test ci bench verify mutants coverage unit unit-faults early check-flow scripts-test signoff signoff-groups clean \
        two-lane-package two-lane-bench unit-two-lanes

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk

# FUNCTION
bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$*.bench

mutants: $(LEVELS:%=mutants-%)

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(JOBS) --out build/signoff/$*.mutants

# The testbench and its mutants, as CI runs them
verify: $(LEVELS:%=verify-%)

verify-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/$*.verify

# The top's testbench on the RTL with LANES = 2 in its package and nothing else changed. Each run
# fails the target on an error line of the simulator or without its pass line. The reference files
# of encodings and far_end hold the 4-lane stream, so those two runs skip them at 2 lanes.
TWO_LANES = $(BUILD)/two_lanes
TWO_LANE_RUNS = workload latency encodings,collisions rates flush,enables backpressure reset_clk reset_cfg \
    cut_write far_end registers order

two-lane-package:
	@mkdir -p $(TWO_LANES)
	sed 's/^\(  localparam int LANES = \)4;/\12;/' rtl/lce_pkg.sv > $(TWO_LANES)/lce_pkg.sv
	@[ "$$(diff rtl/lce_pkg.sv $(TWO_LANES)/lce_pkg.sv | grep -c '^>')" = 1 ] \
	    && grep -q '^  localparam int LANES = 2;' $(TWO_LANES)/lce_pkg.sv \
	    || { echo "rtl/lce_pkg.sv: no line 'localparam int LANES = 4;' to change"; exit 1; }

two-lane-bench: two-lane-package
	printf '%s\n' $(TWO_LANES)/lce_pkg.sv $(filter-out rtl/lce_pkg.sv,$(RTL_FILES_chintz_lce)) $(SIM_MODELS) \
	    tb/lce_tb_pkg.sv tb/lce_tb.sv > $(TWO_LANES)/files.f
	@status=0; for run in $(TWO_LANE_RUNS); do \
	    log=$(TWO_LANES)/$$run.log; \
	    timeout 300 $(call SIM_RTL,$(TWO_LANES)/files.f,lce_tb,+test=$$run) > $$log 2>&1; \
	    if grep -qE '$(SIM_ERROR)' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	        echo "FAIL  +test=$$run: $$(grep -m1 -E '^ERROR|$(SIM_ERROR)' $$log), see $$log"; status=1; \
	    else \
	        echo "PASS  +test=$$run"; \
	    fi; \
	done; exit $$status

coverage: $(LEVELS:%=coverage-%)

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(JOBS) --out build/signoff/$*.coverage

# UNIT BENCHES
# Every bench in tb/unit runs in the simulator with the whole RTL, and unit-faults runs each on
# copies of the RTL with the faults of tests/cases/unit_faults.toml, each of which must fail.
UNIT_BENCHES = $(sort $(wildcard tb/unit/*_tb.sv))
unit_benches = python3 scripts/unit_benches.py $(RTL_FILES_chintz_lce) $(SIM_MODELS) \
    $(addprefix --bench ,$(UNIT_BENCHES)) --simulator '$(call SIM_RTL,{files},{top},)' --errors '$(SIM_ERROR)'

unit:
	$(unit_benches) --out $(BUILD)/unit

unit-faults:
	$(unit_benches) --out $(BUILD)/unit_faults --faults tests/cases/unit_faults.toml

# The unit benches on the two-lane package.
unit-two-lanes: two-lane-package
	python3 scripts/unit_benches.py $(TWO_LANES)/lce_pkg.sv $(filter-out rtl/lce_pkg.sv,$(RTL_FILES_chintz_lce)) \
	    $(SIM_MODELS) $(addprefix --bench ,$(UNIT_BENCHES)) --simulator '$(call SIM_RTL,{files},{top},)' \
	    --errors '$(SIM_ERROR)' --out $(TWO_LANES)/unit

# CONSTRAINTS ON THE PLACED DESIGN
early: $(LEVELS:%=early-%)

early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early build/$*/place/$*.def -j $(JOBS) --out build/signoff/$*.early

# SIGN-OFF
signoff: checks
	$(SIGNOFF) run signoff/lce_slice.toml -j $(JOBS)
	$(SIGNOFF) run signoff/chintz_lce.toml -j $(JOBS)

# The top's sign-off one group of checks at a time, each in a folder of its own,
# since a whole run at the top's size is expected to exceed this machine's
# 48 GB (a whole run of 150,000 ASAP7 cells has). A failed group does not stop
# the later ones; the target fails if any group failed.
SIGNOFF_GROUPS = timing layout logic project function decks
signoff-groups: final
	@mkdir -p build/signoff; status=0; for group in $(SIGNOFF_GROUPS); do \
	    $(SIGNOFF) run signoff/chintz_lce.toml --only $$group -j $(JOBS) --out build/signoff/chintz_lce.$$group \
	        > build/signoff/chintz_lce.$$group.log 2>&1 || status=1; \
	    tail -1 build/signoff/chintz_lce.$$group.log; \
	done; exit $$status

# FLOW SLACK AND ROUTER DRC AGAINST THE OPEN ITEMS
check-flow: place detail-lce_slice detail-chintz_lce
	python3 scripts/check_flow.py lce_slice/place chintz_lce/place lce_slice/detail chintz_lce/detail

# THE PROJECT'S OWN SCRIPTS ON BAD INPUTS
scripts-test:
	python3 -m pytest -q -p no:cacheprovider tests

# CI
# The flow's chain from the slice's synthesis to the top's detailed routing is
# the longest, so it comes first, and the benches and sign-off runs take the
# other jobs of make -j beside it.
test: ci

ci: check-flow equivalence place early check-floorplan verify two-lane-bench coverage unit unit-two-lanes model-test scripts-test

clean:
	rm -rf build/*
