CHECKS = $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
SIM_MODELS = sim/asap7_icg.sv sim/fakeregfile_128x64.sv

.PHONY: checks checks-faults reset-check reset-check-fault

checks: reset-check

checks-faults: reset-check-fault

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
