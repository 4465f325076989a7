# Reference model, test cases and Murphi models. Included by the top Makefile
# and run from the repository root.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON ?= python3
CASE_FILES := encodings.hex far_end.hex far_end_lines.hex

MURPHI_MODELS := link tx_lane rx_lane
MURPHI_FAULTS := link:NO_FLUSH_BACK link:MERGE_AFTER_FLIT link:TAIL_FROM_FLUSH \
  tx_lane:ONE_BYPASS tx_lane:OLDER_FIRST tx_lane:ENTER_IN_WALK rx_lane:HIT_AT_WALK

.PHONY: model model-test cases cases-check

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# TEST CASES
cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --output $(MODEL_BUILD)/cases
	for file in $(CASE_FILES); do cmp tests/cases/$$file $(MODEL_BUILD)/cases/$$file || exit 1; done
	@echo "cases match the model"

# MURPHI MODELS
# Every model must pass, and each of its fault switches must make it fail.
model:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/murphi
	@for name in $(MURPHI_MODELS); do \
	  base=$(MODEL_BUILD)/murphi/$$name; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$base.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  if ! grep -q "No error found" $$base.log; then tail -60 $$base.log; echo "$$name: FAIL"; exit 1; fi; \
	  echo "$$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$base.log)"; \
	done
	@for fault in $(MURPHI_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault#*:}; base=$(MODEL_BUILD)/murphi/$$name-$$switch; \
	  sed "s/^  $$switch: false;/  $$switch: true;/" model/murphi/$$name.m > $$base.m; \
	  grep -q "^  $$switch: true;" $$base.m || { echo "$$name has no switch $$switch"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  if ! grep -q "error(s) found" $$base.log; then echo "$$name with $$switch: not caught"; exit 1; fi; \
	  echo "$$name with $$switch: caught, $$(grep -m1 'failed\|violated' $$base.log | sed 's/^[[:space:]]*//')"; \
	done
