SHELL := /bin/bash
NUM_THREADS ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/pampero_ldc.toml

.PHONY: all test ci cases model signoff clean

all: place

# CONTENT STAMPS
# A stage depends on a stamp that is rewritten only when the content of its sources changes, so a
# checkout laid anew (new dates, same content) does not rebuild a database kept under build/. A new
# stamp is dated at the epoch, so that databases built before it existed are kept.
STAMP_DIR := build/stamps
content = $(shell mkdir -p $(STAMP_DIR); sum=$$(cat $(2) | sha256sum); stamp=$(STAMP_DIR)/$(1); \
  if [ ! -f $$stamp ]; then echo "$$sum" > $$stamp; touch -d @0 $$stamp; \
  elif [ "$$(cat $$stamp)" != "$$sum" ]; then echo "$$sum" > $$stamp; fi; \
  echo $$stamp)

include $(sort $(wildcard mk/*.mk))

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	$(PYTHON) model/gen_cases.py --check

# CONTINUOUS INTEGRATION
ci: test-model xcheck bench-lanes4
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci
	$(MAKE) flow-ci
	$(PYTHON) scripts/check_floorplan.py build/pampero_ldc/3_place.odb
	$(PYTHON) scripts/check_targets.py build/pampero_ldc/3_place.odb
	$(MAKE) mode-clocks MODE_DB=3_place.odb
	$(MAKE) mode-clocks-bad MODE_DB=3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/pampero_ldc/3_place.odb

clean:
	rm -rf build/pampero_ldc build/signoff_ci
