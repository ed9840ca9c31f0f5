# Flow targets, run from the project root, one folder a run under build/flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_RUN ?= main
NUM_CORES ?= 8
FLOW_CPUS ?= 0-13
FLOW_RUN_DIR = build/flow/$(FLOW_RUN)
FLOW_RESULTS = $(FLOW_RUN_DIR)/results/ihp-sg13g2/lsu/base
FLOW_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_RUN_DIR) NUM_CORES=$(NUM_CORES)
FLOW_OPENROAD = taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-checks check-floorplan \
  flow-early flow-ci flow-cases flow-picture flow-report flow-paths clock-groups clock-cases check-strip check-strip-cases \
  views check-views views-cases pin-table

flow-synth:
	$(FLOW_ORFS) synth

flow-floorplan:
	$(FLOW_ORFS) floorplan

flow-place:
	$(FLOW_ORFS) place

flow-cts:
	$(FLOW_ORFS) cts

flow-grt:
	$(FLOW_ORFS) $(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb

# detailed route, antenna repair and fill cells
flow-route:
	$(FLOW_ORFS) route

# the repair round on the detailed route (flow/pre_fillcell.tcl), the fill
# and the route's copies again, from the saved detailed route
flow-eco:
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final report, netlist and GDS
flow-final:
	$(FLOW_ORFS) finish

# Any other target of the flow. A stage that changed is rerun from the saved
# database before it with its do- target, for example orfs-do-cts,
# orfs-do-5_1_grt, orfs-do-route or orfs-do-finish, since the stage targets
# above remake everything whose inputs are newer.
orfs-%:
	$(FLOW_ORFS) $*

# unconstrained endpoints, unmatched constraints, illegal macros, open supplies
CHECK_ODB ?= $(CURDIR)/$(FLOW_RESULTS)/3_place.odb
CHECK_SDC ?= $(CURDIR)/constraints/func.sdc
flow-checks:
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) CHECK_EDIT=$(CHECK_EDIT)

# floorplan and scan targets on the placed design
FLOORPLAN_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	PLACED_ODB=$(FLOORPLAN_CHECK_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb CHECK_EDIT=$(CHECK_EDIT) CORE_WIDTH=$(CORE_WIDTH) \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl

flow-early:
	signoff run signoff/lsu.toml --early $(FLOW_RESULTS)/3_place.odb --out build/flow/signoff-early

# the CI path: synthesis to detailed placement, then the checks
flow-ci: flow-place
	$(MAKE) -f flow/flow.mk flow-checks check-floorplan flow-early

# Each bad input must fail the check it is written for
define expect_fail
	@if $(1) > build/flow/case-$(2).log 2>&1; then echo "case $(2): passed, but must fail"; exit 1; fi
	@grep -q "FAIL $(3)" build/flow/case-$(2).log || { echo "case $(2): no FAIL $(3)"; exit 1; }
	@echo "case $(2): fails $(3) as it must"
endef

flow-cases:
	$(call expect_fail,$(MAKE) -f flow/flow.mk flow-checks CHECK_SDC=$(CURDIR)/tests/cases/sdc_unmatched.sdc,sdc_unmatched,constraints)
	$(call expect_fail,$(MAKE) -f flow/flow.mk flow-checks CHECK_SDC=$(CURDIR)/tests/cases/sdc_unconstrained.sdc,sdc_unconstrained,endpoints)
	$(call expect_fail,$(MAKE) -f flow/flow.mk flow-checks CHECK_EDIT=$(CURDIR)/tests/cases/macro_overlap.tcl,macro_overlap,macros)
	$(call expect_fail,$(MAKE) -f flow/flow.mk flow-checks CHECK_EDIT=$(CURDIR)/tests/cases/supply_open.tcl,supply_open,supplies)
	$(call expect_fail,$(MAKE) -f flow/flow.mk check-floorplan CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_spoiled.tcl,floorplan_spoiled,macros)
	@for check in pins keepouts blockages capture; do \
	  grep -q "FAIL $$check" build/flow/case-floorplan_spoiled.log || { echo "case floorplan_spoiled: $$check passed"; exit 1; }; \
	done
	@grep -q "FAIL blockages: .*space east of the narrow rows" build/flow/case-floorplan_spoiled.log || { echo "case floorplan_spoiled: space east of the tags passed"; exit 1; }
	@grep -q "FAIL blockages: .*east mouth of the channel" build/flow/case-floorplan_spoiled.log || { echo "case floorplan_spoiled: east mouth of the tag channel passed"; exit 1; }
	@for item in '1 signal nets above Metal5' '1 grid shapes on TopMetal2' 'supply pins on .*:Metal5'; do \
	  grep -q "FAIL layers: $$item" build/flow/case-floorplan_spoiled.log || { echo "case floorplan_spoiled: layers item '$$item' passed"; exit 1; }; \
	done
	$(call expect_fail,$(MAKE) -f flow/flow.mk check-floorplan CHECK_EDIT=$(CURDIR)/tests/cases/chains_spoiled.tcl,chains_spoiled,chains)
	@for item in 'chain 3 on clk' "on 'clk'" 'begins on the synchronizer first stage' 'ends on the synchronizer first stage' 'on none' 'clk chains of'; do \
	  grep -q "FAIL chains: .*$$item" build/flow/case-chains_spoiled.log || { echo "case chains_spoiled: $$item passed"; exit 1; }; \
	done

# Revision B's strip and pins, on its final database and GDS (CORE_WIDTH is
# revision B's). STRIP_REFERENCE_ODB may name revision A's database, whose
# pins are then taken in place of the pin script's.
PYTHON_EXE ?= python3
STRIP_ODB ?= $(FLOW_RESULTS)/6_final.odb
STRIP_GDS ?= $(FLOW_RESULTS)/6_final.gds
check-strip:
	@status=0; \
	STRIP_ODB=$(STRIP_ODB) STRIP_EDIT=$(STRIP_EDIT) STRIP_REFERENCE_ODB=$(STRIP_REFERENCE_ODB) CORE_WIDTH=$(CORE_WIDTH) \
	  $(FLOW_OPENROAD) scripts/check_strip.tcl || status=1; \
	taskset -c $(FLOW_CPUS) $(PYTHON_EXE) scripts/check_strip_gds.py $(STRIP_GDS) "$(CORE_WIDTH)" || status=1; \
	exit $$status

# Bad inputs: intruders in the strip and a moved west pin on revision B's
# database, and revision A's GDS (STRIP_A_GDS) taken for revision B's. A copy
# of that GDS cut at revision B's edge must pass.
STRIP_A_GDS ?= build/flow/main/results/ihp-sg13g2/lsu/base/6_final.gds
STRIP_CUT_GDS = build/flow/$(FLOW_RUN)/strip_cut.gds
check-strip-cases:
	$(call expect_fail,$(MAKE) -f flow/flow.mk check-strip STRIP_EDIT=$(CURDIR)/tests/cases/strip_intruders.tcl,strip_intruders,cells)
	@for item in 'blockages: 1 of' 'obstructions: 1 of' 'wires: 1 of' 'vias: 1 of' 'supply: 1 of' 'fill: 1 of' 'pins: 1 pins' 'ports: 1 signal'; do \
	  grep -q "FAIL $$item" build/flow/case-strip_intruders.log || { echo "case strip_intruders: $$item passed"; exit 1; }; \
	done
	$(call expect_fail,$(MAKE) -f flow/flow.mk check-strip STRIP_EDIT=$(CURDIR)/tests/cases/strip_west_pin.tcl,strip_west_pin,west)
	@grep -q 'FAIL west: 601 of 602 .*m_req_addr\[7\]' build/flow/case-strip_west_pin.log || { echo "case strip_west_pin: not seen on m_req_addr[7] alone"; exit 1; }
	$(call expect_fail,taskset -c $(FLOW_CPUS) $(PYTHON_EXE) scripts/check_strip_gds.py $(STRIP_A_GDS) "$(CORE_WIDTH)",strip_revision_a_gds,layers)
	taskset -c $(FLOW_CPUS) $(PYTHON_EXE) tests/cases/strip_cut_gds.py $(STRIP_A_GDS) $(STRIP_CUT_GDS) "$(CORE_WIDTH)"
	taskset -c $(FLOW_CPUS) $(PYTHON_EXE) scripts/check_strip_gds.py $(STRIP_CUT_GDS) "$(CORE_WIDTH)"

# Hand-off views of a final database in build/views/VIEWS_RUN: GDS, abstract
# LEF, Verilog, Liberty and SPEF at each corner, and the SDC of each mode.
# Each corner and mode is written in an openroad session of its own.
VIEWS_RUN ?= $(FLOW_RUN)
VIEWS_RESULTS = build/flow/$(VIEWS_RUN)/results/ihp-sg13g2/lsu/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR ?= build/views/$(VIEWS_RUN)
VIEWS_CORNERS = slow typ fast
VIEWS_ORFS = $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl VIEWS_ODB=$(CURDIR)/$(VIEWS_ODB) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)
views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ORFS) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	for mode in func shift; do \
	  $(VIEWS_ORFS) RUN_LOG_NAME_STEM=views_$$mode CORNERS=typ VIEWS_MODE=$$mode || exit 1; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/lsu.gds
	cd $(VIEWS_DIR) && ls -l --time-style=+ lsu* | awk '{ print $$5, $$6 }' > sizes.txt && cat sizes.txt

# The views against their database: LEF size and pins, and the port timing
# of each Liberty model against the block's own at that corner, each corner
# in its own openroad session, then the model alone in sta
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
check-views:
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_$$corner CORNERS=$$corner \
	    VIEWS_ODB=$(CURDIR)/$(VIEWS_ODB) VIEWS_DIR=$(CURDIR)/$(VIEWS_CHECK_DIR) || status=1; \
	  VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_CORNER=$$corner taskset -c $(FLOW_CPUS) sta -no_init -no_splash -exit \
	    scripts/check_views_model.tcl || status=1; \
	done; \
	exit $$status

# bad input: a copy of the views with one setup arc moved and one LEF pin dropped
VIEWS_SPOILED_DIR = build/views/$(VIEWS_RUN)-spoiled
views-cases:
	rm -rf $(VIEWS_SPOILED_DIR)
	cp -r $(VIEWS_DIR) $(VIEWS_SPOILED_DIR)
	tclsh tests/cases/views_spoiled.tcl $(VIEWS_SPOILED_DIR)
	$(call expect_fail,$(MAKE) -f flow/flow.mk check-views VIEWS_CHECK_DIR=$(VIEWS_SPOILED_DIR),views_spoiled,liberty: m_req_addr\[5\] at slow)
	@grep -q "FAIL lef: 708 signal pins for 709 ports" build/flow/case-views_spoiled.log || { echo "case views_spoiled: dropped LEF pin passed"; exit 1; }
	@[ $$(grep -c "FAIL liberty" build/flow/case-views_spoiled.log) = 1 ] || { echo "case views_spoiled: not seen on the spoiled arc alone"; exit 1; }

# pin tables of the integration notes, from a database of each revision
PIN_TABLE_A ?= build/flow/main/results/ihp-sg13g2/lsu/base/6_final.odb
PIN_TABLE_B ?= build/flow/revb/results/ihp-sg13g2/lsu/base/6_final.odb
pin-table:
	PIN_TABLE_A=$(PIN_TABLE_A) PIN_TABLE_B=$(PIN_TABLE_B) $(FLOW_OPENROAD) scripts/pin_table.tcl > build/pin_table.inc
	mv build/pin_table.inc doc/integration_pins.inc

# netlist of the placed design, for the scan shift simulation
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	NETLIST_ODB=$< NETLIST_OUT=$@ $(FLOW_OPENROAD) flow/netlist.tcl

# insertion delay and skew of the clock groups at every corner
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT ?= $(FLOW_RUN_DIR)/clock_groups
CLOCK_MODES ?= func shift
clock-groups:
	for mode in $(CLOCK_MODES); do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups_$$mode CORNERS="slow typ fast" \
	    CLOCK_ODB=$(CURDIR)/$(CLOCK_ODB) CLOCK_SDC=$(CURDIR)/constraints/$$mode.sdc CLOCK_REPORT=$(CURDIR)/$(CLOCK_REPORT)_$$mode.txt \
	    CLOCK_EDIT=$(CLOCK_EDIT) || exit 1; \
	done

clock-cases:
	$(call expect_fail,$(MAKE) -f flow/flow.mk clock-groups CLOCK_MODES=func CLOCK_EDIT=$(CURDIR)/tests/cases/sram_clock_open.tcl CLOCK_REPORT=build/flow/case-sram_clock_open,sram_clock_open,arrival)
	$(call expect_fail,$(MAKE) -f flow/flow.mk clock-groups CLOCK_MODES=func CLOCK_EDIT=$(CURDIR)/tests/cases/sram_clock_late.tcl CLOCK_REPORT=build/flow/case-sram_clock_late,sram_clock_late,lead)

# layout and congestion pictures of a stage, for the run records
PICTURE_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
flow-picture:
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(CURDIR)/$(PICTURE_ODB) PICTURE_DIR=$(CURDIR)/$(FLOW_RUN_DIR)

# worst endpoints by register group, for the run records
flow-paths:
	mkdir -p $(REPORT_OUT)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/paths.tcl RUN_LOG_NAME_STEM=paths \
	  REPORT_ODB=$(CURDIR)/$(REPORT_ODB) REPORT_OUT=$(CURDIR)/$(REPORT_OUT)

# figures and worst paths of a stage, for the run table
REPORT_ODB ?= $(FLOW_RESULTS)/3_place.odb
REPORT_OUT ?= $(FLOW_RUN_DIR)/report-$(basename $(notdir $(REPORT_ODB)))
flow-report:
	mkdir -p $(REPORT_OUT)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=report \
	  REPORT_ODB=$(CURDIR)/$(REPORT_ODB) REPORT_OUT=$(CURDIR)/$(REPORT_OUT)
	cat $(REPORT_OUT)/figures.txt
