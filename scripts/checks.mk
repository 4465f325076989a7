CHECKS = $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_MODELS = sim/asap7_icg.sv sim/fakeregfile_128x64.sv

.PHONY: checks checks-faults reset-check reset-check-fault latency-check latency-check-fault scan-shift-fault \
        flat-timing

checks: reset-check latency-check scan-shift-lce_slice scan-shift-chintz_lce flat-timing

checks-faults: reset-check-fault latency-check-fault scan-shift-fault equivalence-fault

# FOUR-STATE RESET
# $(1) folder, $(2) defines. A run passes only with a clean exit and its own pass line, so a
# compile error, a crash or the time-out fails it.
RESET_FILES = $(RTL_FILES_chintz_lce) $(SIM_MODELS) tb/reset_x_tb.sv

reset_run = mkdir -p $(1) && printf '%s\n' $(RESET_FILES) > $(1)/files.f; \
    timeout $(CHECK_TIMEOUT) $(call SIM_RTL,$(1)/files.f,reset_x_tb,$(2)) > $(1)/log 2>&1; \
    status=$$?; grep -E '^(ERROR|RESET CHECK|rst_n released|credits returned)' $(1)/log | head -30; \
    [ $$status -eq 0 ] && grep -qx 'RESET CHECK PASS' $(1)/log

reset-check:
	@$(call reset_run,$(CHECKS)/reset,) || { echo "reset check failed, see $(CHECKS)/reset/log"; exit 1; }

# The receive path left out of reset must fail the check on its outputs.
reset-check-fault:
	@if $(call reset_run,$(CHECKS)/reset_fault,$(call SIM_DEFINE,UNRESET_RECEIVE)); then \
	    echo "reset check passed with the receive path unreset"; exit 1; fi
	@grep -q '^ERROR.*mesh_rx_valid is x' $(CHECKS)/reset_fault/log \
	    || { echo "reset check failed, but not on mesh_rx_valid"; exit 1; }
	@echo "reset check caught the unreset receive path"

# LATENCY
LATENCY_FILES = $(RTL_FILES_chintz_lce) $(SIM_MODELS) tb/lce_tb_pkg.sv tb/lce_tb.sv

latency-check:
	@mkdir -p $(CHECKS)/latency
	@printf '%s\n' $(LATENCY_FILES) > $(CHECKS)/latency/files.f
	@timeout $(CHECK_TIMEOUT) $(call SIM_RTL,$(CHECKS)/latency/files.f,lce_tb,+test=latency) \
	    > $(CHECKS)/latency/log 2>&1 || { tail -20 $(CHECKS)/latency/log; echo "latency run failed"; exit 1; }
	python3 scripts/check_latency.py $(CHECKS)/latency/log

# Logs of the latency run at 849e922, changed by hand: each must fail, and for its own reason.
LATENCY_FAULTS = latency_over_limit:over latency_unequal:differs latency_short_table:cannot \
                 latency_no_table:no.latency.table

latency-check-fault:
	@mkdir -p $(CHECKS)
	@for fault in $(LATENCY_FAULTS); do \
	    log=tests/cases/$${fault%%:*}.log; reason=$${fault#*:}; \
	    if python3 scripts/check_latency.py $$log > $(CHECKS)/latency_fault.out; then \
	        echo "$$log passed"; exit 1; fi; \
	    grep "^FAIL" $(CHECKS)/latency_fault.out | head -1; \
	    grep -q "^FAIL.*$$reason" $(CHECKS)/latency_fault.out || { echo "$$log failed for another reason"; exit 1; }; \
	done
	@echo "latency check caught every log"

# SCAN SHIFT
# $(1) level, $(2) its final netlist and those of its blocks, $(3) output folder. The cell models are
# the kit's regular threshold ones, and the script renames the netlist's cells to them.
scan_shift = python3 scripts/scan_shift.py $(1) $(2) --settings flow/settings_$(1).tcl \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)) \
    $(addprefix --models ,$(CELL_MODELS) sim/fakeregfile_128x64.sv) --out $(3) --simulator '$(SIM_NETLIST)'

SCAN_NETLISTS_lce_slice = $(BUILD)/lce_slice/final/lce_slice.v
SCAN_NETLISTS_chintz_lce = $(BUILD)/chintz_lce/final/chintz_lce.v $(BUILD)/lce_slice/final/lce_slice.v
# The top's shift simulates the top's netlist with all eight slices' netlists, some 620,000 cells.
SCAN_TIMEOUT_lce_slice = 1800
SCAN_TIMEOUT_chintz_lce = 7200

scan-shift-%: gds-%
	$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(CHECKS)/scan_shift_$*) --timeout $(SCAN_TIMEOUT_$*)

# The slice with the scan input of one flop cut, which the shift itself must find.
scan-shift-fault: gds-lce_slice
	@mkdir -p $(CHECKS)/scan_shift_fault
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_NETLISTS_lce_slice) > $(CHECKS)/scan_shift_fault/cut.v
	@if $(call scan_shift,lce_slice,$(CHECKS)/scan_shift_fault/cut.v,$(CHECKS)/scan_shift_fault/run) \
	    > $(CHECKS)/scan_shift_fault/out; then cat $(CHECKS)/scan_shift_fault/out; \
	    echo "scan shift passed a cut chain"; exit 1; fi
	@grep "^FAIL" $(CHECKS)/scan_shift_fault/out
	@grep -q "^FAIL  chain [0-9]* does not pass the pattern" $(CHECKS)/scan_shift_fault/out \
	    || { echo "scan shift failed, but not in the shift"; exit 1; }
	@echo "scan shift caught the cut chain"

# FLAT TIMING
# Setup and hold across both levels, from the routed netlists and every slice copy's own SPEF, each
# view, mode and corner in a session of its own, beside the top's timing with the slices' views.
# tests/test_flat_timing.py feeds it a missing SPEF and broken reports.
flat-timing: final
	SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) python3 scripts/flat_timing.py --run --layout "$(LAYOUT)" \
	    --build $(BUILD) --out $(CHECKS)/flat_timing

# PORT SEARCH TIME
# Not a check: times single-port path searches on the routed top in the functional mode (slices by their
# slow views), the kind of search that the sign-off command's audit makes once for each port. It reads the
# final stage's files as they stand and builds nothing.
port-search:
	mkdir -p $(CHECKS)/port_search
	env CORNER=slow OUT_DIR=$(CHECKS)/port_search SAMPLES=20 TOP_NETLIST=$(TOP)/final/chintz_lce.v \
	    TOP_SPEF=$(TOP)/final/chintz_lce_slow.spef SDC_FILE=constraints/chintz_lce_func.sdc \
	    MACRO_LEFS="$(SLICE_VIEWS)/lce_slice.lef" MACRO_LIBS="$(SLICE_VIEWS)/lce_slice_slow.lib" \
	    $(LAYOUT) flow/port_search.tcl > $(CHECKS)/port_search/log 2>&1 \
	    || { tail -5 $(CHECKS)/port_search/log; exit 1; }
	tail -2 $(CHECKS)/port_search/port_search.rpt

# TOP'S FEED POINTS
# The sign-off configuration's feed points, signoff/chintz_lce.power.toml, are generated from the top's
# final DEF (its M9 straps) for the assumed bump array; power-sources writes the file again, and
# check-power-sources fails if the committed one differs from it.
power-sources: gds-chintz_lce
	python3 scripts/bump_sources.py $(TOP)/final/chintz_lce.def signoff/chintz_lce.power.toml

check-power-sources: gds-chintz_lce
	@mkdir -p $(CHECKS)
	python3 scripts/bump_sources.py $(TOP)/final/chintz_lce.def $(CHECKS)/chintz_lce.power.toml
	@cmp -s $(CHECKS)/chintz_lce.power.toml signoff/chintz_lce.power.toml \
	    || { echo "signoff/chintz_lce.power.toml differs from the final layout's straps: make power-sources"; exit 1; }

# TOP'S STATIC DROP WITH THE SLICES' CURRENT ALONG THEIR PINS
# The stand-in for the sign-off command's ir item at the top (signoff/pending): the same kind of
# solver, with each slice supply pin cut at the slice's M5 strap pitch (5.4 um, flow/pdn_lce_slice.tcl),
# the instance powers of the top's last sign-off layout run, the slice's power from its own sign-off
# run, the feed points of signoff/chintz_lce.power.toml and the typical corner's 0.7 V. It needs
# make signoff-groups (the layout group) and the slice's sign-off run first. ir-check-fault runs it
# with the pins uncut, as the sign-off command's model takes them, which must fail. POWER_RUN names
# the sign-off run whose power check gave the instance powers.
POWER_RUN ?= build/signoff/chintz_lce.layout
IR_SOLVER = openroad -no_splash -no_init -threads $(THREADS) -exit
ir_check = python3 scripts/check_ir.py --def $(TOP)/final/chintz_lce.def \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)) --block lce_slice=$(SLICE_VIEWS)/lce_slice.lef \
    --pitch $(1) --instances $(POWER_RUN)/power/instances.tsv \
    --block-report lce_slice=build/signoff/lce_slice/report.json --sources signoff/chintz_lce.power.toml \
    --rc $(PLATFORM_DIR)/setRC.tcl --volts 0.7 --limits signoff/chintz_lce.limits.toml \
    --solver '$(IR_SOLVER)' --out $(2)

# GRID TRIALS
# make ir-grid-trial M7_PITCH=10.8 draws the top's grid again on its routed layout with the M7 straps at
# that pitch (flow/grid_trial.tcl) and runs the static drop check on it, with POWER_RUN's instance
# powers. It judges a grid before a layout run is spent on it; the trial DEF is no layout.
M7_PITCH ?= 10.8
ir-grid-trial: gds-chintz_lce
	mkdir -p $(CHECKS)/grid_$(M7_PITCH)
	env INPUT_DB=$(TOP)/final/chintz_lce.odb OUTPUT_DEF=$(CHECKS)/grid_$(M7_PITCH)/chintz_lce.def \
	    M7_PITCH=$(M7_PITCH) $(LAYOUT) flow/grid_trial.tcl > $(CHECKS)/grid_$(M7_PITCH)/log 2>&1 \
	    || { tail -5 $(CHECKS)/grid_$(M7_PITCH)/log; exit 1; }
	$(subst --def $(TOP)/final/chintz_lce.def,--def $(CHECKS)/grid_$(M7_PITCH)/chintz_lce.def,$(call ir_check,5.4,$(CHECKS)/grid_$(M7_PITCH)/ir))

.PHONY: power-sources check-power-sources ir-check ir-check-fault ir-grid-trial
ir-check: gds-chintz_lce
	$(call ir_check,5.4,$(CHECKS)/ir)

ir-check-fault: gds-chintz_lce
	@mkdir -p $(CHECKS)
	@if $(call ir_check,0,$(CHECKS)/ir_fault) > $(CHECKS)/ir_fault.out 2>&1; then cat $(CHECKS)/ir_fault.out; \
	    echo "the IR check passed with the slices' pins uncut"; exit 1; fi
	@grep "^FAIL" $(CHECKS)/ir_fault.out
	@grep -q "^FAIL  ir: worst drop" $(CHECKS)/ir_fault.out || { echo "the IR check failed for another reason"; exit 1; }
	@echo "the IR check failed on the uncut pins"
