# Celandine LSU: every result is rebuilt from the committed files.
# build/ may be a link to a cache folder; each check writes to its own folder.

SHELL := /bin/bash
SIGNOFF := signoff run signoff/lsu.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants coverage model sweep signoff signoff-build signoff-revb strip-cases scan-sim reset-sim tcm-resets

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

# Scan shift through every chain of a flow netlist (the placed one unless
# SCAN_NETLIST names another), after a copy with chain 3 opened has failed
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM_DIR = build/scan-sim/$(FLOW_RUN)
scan-sim: $(SCAN_NETLIST)
	mkdir -p $(SCAN_SIM_DIR)
	@if scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/broken --break 3 > $(SCAN_SIM_DIR)/broken.log 2>&1; then \
	  echo "scan-sim: chain 3 opened, but the shift passed"; exit 1; fi
	@grep -q "SCAN SHIFT FAIL chain 3:" $(SCAN_SIM_DIR)/broken.log && [ $$(grep -c "SCAN SHIFT FAIL chain" $(SCAN_SIM_DIR)/broken.log) = 1 ] || \
	  { echo "scan-sim: chain 3 opened, but not seen on chain 3 alone"; exit 1; }
	@echo "scan-sim: chain 3 opened fails as it must"
	scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/shift

# No control output unknown after both resets, after a copy of the RTL with
# one reset removed has failed
reset-sim:
	mkdir -p build/reset-sim
	@if scripts/reset_sim.sh build/reset-sim/dropped --drop-reset > build/reset-sim/dropped.log 2>&1; then \
	  echo "reset-sim: a reset removed, but the simulation passed"; exit 1; fi
	@grep -q "RESET SIM FAIL fault_uncorrectable:" build/reset-sim/dropped.log || \
	  { echo "reset-sim: a reset removed, but fault_uncorrectable not seen"; exit 1; }
	@echo "reset-sim: fault_uncorrectable without reset fails as it must"
	scripts/reset_sim.sh build/reset-sim/design

# the test command of CI
# The TCM reset check, first on a copy of the RTL whose store buffer head
# clears asynchronously again, which it must fail
tcm-resets:
	rm -rf build/tcm-resets
	mkdir -p build/tcm-resets/spoiled
	cp rtl/*.sv build/tcm-resets/spoiled/
	patch -s -d build/tcm-resets/spoiled -p2 < tests/cases/tcm_head_async_reset.patch
	@if scripts/check_tcm_resets.sh build/tcm-resets/spoiled-check build/tcm-resets/spoiled > build/tcm-resets/spoiled.log 2>&1; then \
	  echo "tcm-resets: the spoiled store buffer passed"; exit 1; fi
	@grep -q "TCM RESETS FAIL: asynchronous reset behind the TCM pin flops: .*u_store_buffer.last_head" build/tcm-resets/spoiled.log || \
	  { cat build/tcm-resets/spoiled.log; echo "tcm-resets: the spoiled store buffer failed for another reason"; exit 1; }
	@echo "tcm-resets: the spoiled store buffer fails as it must"
	scripts/check_tcm_resets.sh build/tcm-resets/design

ci: bench mutants coverage flow-ci flow-cases scan-sim reset-sim tcm-resets

# Full sign-off, outside CI. The flow run that the configuration reads is
# rebuilt from synthesis to GDS in a fresh folder, then the sign-off command
# and the project's own scripts all run, and the target fails if any failed.
SIGNOFF_RUN ?= main
SIGNOFF_RESULTS = build/flow/$(SIGNOFF_RUN)/results/ihp-sg13g2/lsu/base

signoff-build:
	rm -rf build/flow/$(SIGNOFF_RUN) build/signoff/full
	$(MAKE) -f flow/flow.mk flow-final FLOW_RUN=$(SIGNOFF_RUN)

signoff: signoff-build
	@status=0; \
	$(SIGNOFF) -D run=$(SIGNOFF_RUN) -j $(SIGNOFF_CORES) --out build/signoff/full || status=1; \
	$(MAKE) -f flow/flow.mk clock-groups FLOW_RUN=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) -f flow/flow.mk clock-cases FLOW_RUN=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) -f flow/flow.mk check-floorplan FLOW_RUN=$(SIGNOFF_RUN) FLOORPLAN_CHECK_ODB=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	$(MAKE) scan-sim FLOW_RUN=$(SIGNOFF_RUN) SCAN_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) -f flow/flow.mk views check-views views-cases FLOW_RUN=$(SIGNOFF_RUN) || status=1; \
	exit $$status

# Revision B: the frozen netlist in the outline narrowed to 54% (doc/plan.rst,
# Floorplan), built and signed off by its own configuration in the same way
REVB_RUN ?= revb
REVB_CORE_WIDTH ?= 1716.96
REVB_RESULTS = build/flow/$(REVB_RUN)/results/ihp-sg13g2/lsu/base

signoff-revb:
	rm -rf build/flow/$(REVB_RUN) build/signoff/revb
	$(MAKE) -f flow/flow.mk flow-final FLOW_RUN=$(REVB_RUN) CORE_WIDTH=$(REVB_CORE_WIDTH)
	@status=0; \
	signoff run signoff/lsu_revb.toml -D run=$(REVB_RUN) -D run_a=$(SIGNOFF_RUN) -j $(SIGNOFF_CORES) --out build/signoff/revb || status=1; \
	$(MAKE) -f flow/flow.mk clock-groups FLOW_RUN=$(REVB_RUN) CORE_WIDTH=$(REVB_CORE_WIDTH) || status=1; \
	$(MAKE) -f flow/flow.mk check-floorplan FLOW_RUN=$(REVB_RUN) CORE_WIDTH=$(REVB_CORE_WIDTH) FLOORPLAN_CHECK_ODB=$(REVB_RESULTS)/6_final.odb || status=1; \
	$(MAKE) -f flow/flow.mk check-strip FLOW_RUN=$(REVB_RUN) CORE_WIDTH=$(REVB_CORE_WIDTH) || status=1; \
	$(MAKE) scan-sim FLOW_RUN=$(REVB_RUN) SCAN_NETLIST=$(REVB_RESULTS)/6_final.v || status=1; \
	exit $$status

# The strip check's bad inputs, on revision B's final database (STRIP_ODB
# names another) and revision A's GDS from make signoff
strip-cases:
	$(MAKE) -f flow/flow.mk check-strip-cases FLOW_RUN=$(REVB_RUN) CORE_WIDTH=$(REVB_CORE_WIDTH) STRIP_A_GDS=$(SIGNOFF_RESULTS)/6_final.gds
