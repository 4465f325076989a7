# Reference model, test cases and Murphi models. Included by the top Makefile
# and run from the repository root.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON ?= python3
CASE_FILES := encodings.hex far_end.hex far_end_lines.hex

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
