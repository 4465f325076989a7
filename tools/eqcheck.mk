equiv_default_goal := $(.DEFAULT_GOAL)

# EQUIVALENCE
# Each level's final netlist against its RTL in the functional mode. scan_en
# and scan_mode are held low by the job, and scan_out, which the RTL ties low
# and the layout drives from the chains, is taken off both designs. The hints
# come from the synthesis run that made the netlist.
EQUIV = $(BUILD)/eqcheck
EQUIV_TIMEOUT = 3000
EQUIV_MACRO_LIB_lce_slice = $(SRAM_LIB)
EQUIV_MACRO_LIB_chintz_lce = $(SLICE_VIEWS)/lce_slice_slow.lib
equiv_comma := ,
equiv_space := $(subst ,, )

# $(1) level, $(2) folder, $(3) options of the netlist copy. eqcheck refuses
# a path through a symbolic link, as build/ is, and inputs in its working
# folder, so it runs in the real folder with every input in in/ below it.
equiv_prepare = folder=$$(realpath $(2)) && mkdir -p $$folder/in \
    && cp $(EQUIV_MACRO_LIB_$(1)) $$folder/in/ \
    && gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(EQUIV_MACRO_LIB_$(1))) --remove-port scan_out \
        -o $$folder/in/ref.v --findings $$folder/in/ref.findings $(RTL_FILES_$(1)) \
    && python3 scripts/netlist_copy.py $(BUILD)/$(1)/final/$(1).v $$folder/in/net.v --drop-output scan_out $(3) \
    && cp -r $(BUILD)/$(1)/synth/hints $$folder/in/hints \
    && { cat tools/eqcheck_$(1).yaml; \
         echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(SLOW_LIBS) in/$(notdir $(EQUIV_MACRO_LIB_$(1)))))]"; \
       } > $$folder/job.yaml

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.
equiv_run = cd $$(realpath $(1)) && timeout $(EQUIV_TIMEOUT) eqcheck --config job.yaml

equiv_inputs = $(RTL_FILES_$(1)) $(BUILD)/$(1)/final/$(1).v $(wildcard $(BUILD)/$(1)/synth/hints/*) \
    $(SLOW_LIBS) $(EQUIV_MACRO_LIB_$(1)) tools/eqcheck_$(1).yaml tools/eqcheck.mk scripts/netlist_copy.py

.PHONY: eqcheck eqcheck-lce_slice eqcheck-chintz_lce eqcheck-fault equivalence equivalence-fault
eqcheck: eqcheck-lce_slice eqcheck-chintz_lce

# Names that the Makefile and CI use
equivalence: eqcheck

equivalence-fault: eqcheck-fault

eqcheck-lce_slice eqcheck-chintz_lce: eqcheck-%: gds-%
	$(call run_stage,$(EQUIV)/$*,$(call equiv_inputs,$*),$(call equiv_prepare,$*,$(EQUIV)/$*,) && $(call equiv_run,$(EQUIV)/$*))
	@grep -h "Verdict:" $(EQUIV)/$*/eqcheck.log | cut -c1-300

# FAULT
# The slice with the driver of one output inverted must end as not
# equivalent at that output, and not as a time-out or a refused input.
EQUIV_FAULT_PORT = tx_out_valid

eqcheck-fault: gds-lce_slice
	@rm -rf $(EQUIV)/fault && mkdir -p $(EQUIV)/fault
	@($(call equiv_prepare,lce_slice,$(EQUIV)/fault,--invert-output $(EQUIV_FAULT_PORT))) \
	    > $(EQUIV)/fault/prepare.log 2>&1 \
	    || { tail -20 $(EQUIV)/fault/prepare.log; echo "the faulty netlist could not be prepared"; exit 1; }
	@grep "^output" $(EQUIV)/fault/prepare.log
	@($(call equiv_run,$(EQUIV)/fault)) > $(EQUIV)/fault/log 2>&1; status=$$?; \
	    grep -h "Verdict:" $(EQUIV)/fault/log | cut -c1-300; \
	    if [ $$status -eq 0 ]; then echo "equivalence check passed the faulty netlist"; exit 1; fi; \
	    [ $$status -eq 1 ] || { echo "equivalence check ended with $$status, not with a difference"; exit 1; }
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    points = [difference["candidate"] for difference in report["comparison"]["differences"]]; \
	    print("differences at", ", ".join(points)); \
	    sys.exit(report["verdict"] != "NOT-EQUIVALENT" or sys.argv[2] not in points)' \
	    $(EQUIV)/fault/report.json $(EQUIV_FAULT_PORT) \
	    || { echo "the check did not find the difference at $(EQUIV_FAULT_PORT)"; exit 1; }
	@echo "equivalence check caught the inverted $(EQUIV_FAULT_PORT)"

.DEFAULT_GOAL := $(equiv_default_goal)
