# Celandine LSU: every result is rebuilt from the committed files.
# build/ may be a link to a cache folder; each check writes to its own folder.

SHELL := /bin/bash
SIGNOFF := signoff run signoff/lsu.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants coverage model sweep

all: ci

include flow/flow.mk

# function checks of the sign-off tool
bench:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# Murphi models, outside CI
model:
	murphi/run

# load throughput of the workload at 6 and 12 held-store entries
sweep:
	scripts/store_entries_sweep.sh --entries "6 12"

# the test command of CI
ci: bench mutants flow-ci flow-cases
