# Celandine LSU on IHP SG13G2, for OpenROAD-flow-scripts

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = lsu
export DESIGN_NICKNAME = lsu
export PLATFORM = ihp-sg13g2
export STORE_ENTRIES ?= 12
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lsu*.sv))
export VERILOG_TOP_PARAMS = STORE_ENTRIES $(STORE_ENTRIES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc

# SRAM views from the kit, slow and fast from the first run. The platform's
# copies of these Liberty files give the read outputs a maximum capacitance of
# 6.4e-14 pF (a unit slip), which stops repair_design, so the kit's own files
# are used throughout.
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The default ABC script gives slow logic on this kit, and its buffers are
# redone by repair anyway, so map with the area script and drop them.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline follows the macro stack and 47% utilization of the cell area.
# CELL_AREA_UM2 is the area of the frozen netlist with scan flops at the
# floorplan (run main32), and revision B sets CORE_WIDTH instead.
export CELL_AREA_UM2 ?= 562295
export CORE_WIDTH ?=
OUTLINE := $(shell CELL_AREA_UM2=$(CELL_AREA_UM2) CORE_WIDTH=$(CORE_WIDTH) tclsh $(FLOW_DIR)/outline.tcl $(SRAM_DIR)/lef)
export DIE_AREA = $(wordlist 2,5,$(OUTLINE))
export CORE_AREA = $(wordlist 7,10,$(OUTLINE))
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# The pin script runs as the footprint hook, so that the flow leaves the pins
# where it put them. The platform would then load its pad cells too.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO_UM = 4
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Inside the channels only every fourth supply via stack is kept after the
# grid is built, so that the channels keep most of their Metal3 and Metal5
# tracks (run e3) and their rails stay fed (run main8).
export POST_PDN_TCL = $(FLOW_DIR)/pdn_channels.tcl

# placement
# Placement is timing driven. The placer then sizes and buffers the long
# nets while it spreads the cells, so that the D stage and the request paths
# no longer end on weak cells driving 1 mm of wire: -0.11 ns at placement
# and 242 global-route overflows after the tree (run t1), against -2.08 ns
# and 1,628 without (run main2). Scan chains are stitched after global
# placement, so the placer sees the functional netlist. With the channels
# held to half density the bands take more logic, and a density of 0.70
# keeps it close (runs k3, k7, k9).
export PLACE_DENSITY ?= 0.70
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release.tcl
# Setup is repaired on the legal placement and once more after legalizing
# the first repair's buffers (run t3, -0.13 ns to +0.02 ns). At 100 passes
# the first repair had stopped at -6.7 ns, at 3000 it reached -0.94 ns on
# a placement that was not timing driven (run p7).
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# The repairs of slew and capacitance, at placement and on the global route,
# hold each net to half of the kit's limits (2.51 ns, and 0.3 pF for the
# small cells). At the kit's limits the worst path of run main11 kept a
# scan flop driving 0.41 pF with 2.58 ns of slew and a sg13g2_buf_1 driving
# 0.31 pF with 1.60 ns into the SRAM pin registers (run main10's global
# route read with flow/layer_rc.tcl), and the repair on the global route of
# run main16 stood at -2.50 ns there, since sizing and buffering by setup
# slack alone did not reach them.
export SLEW_MARGIN ?= 50
export CAP_MARGIN ?= 50
# A repeater at least every 800 um on top of that (runs main18 and main19)
# put 928 buffers on 844 nets at placement, and the first global route after
# the tree overflowed 1,684 times, most of them across the tag rows and data
# ways 2 and 3, where run main17 had none; it is not kept.
export PLACE_REPAIR_PASSES ?= 3000
# The last repair of the placement stage runs on a global route
# (flow/place_repair.tcl), where nets routed round an SRAM row show.
export PLACE_GRT_REPAIR_PASSES ?= 1000

# clock tree
# The kit's fanout limit of 8 binds the tree too. The SRAM clock pins leave
# the tree and get their own branch after it. Delay cells go in ahead of the
# branch while its lead at the slow corner is above SRAM_CLOCK_LEAD + 0.05 ns,
# and a cell stays only if the lead stays at SRAM_CLOCK_NEED or more, the
# least lead that the clock group report holds the layout to (Celandine LSU:
# specification, Clock plan).
# Timing is repaired in the hook,
# after the SDC is read again against the built tree.
# Clock gates are clustered like registers (8 to a buffer, 100 um across),
# and the leaf clusters are built in two levels. With placement parasitics
# the register leaves then spread over 0.52 ns at the slow corner, against
# 0.77 ns with the builder's defaults on the same placement.
# Left to itself the builder takes sg13g2_buf_16 for every buffer of the
# tree: 1,518 of them, 70,909 um2 or an eighth of the logic's area, in run
# main10, where a leaf drives at most eight clock pins within 100 um. In the
# packed place of the west band that the router could not clear, 13 of them
# took the standard cells from 78% to over 100% of the area (run main11).
# With sg13g2_buf_4 at the leaves the builder still took sg13g2_buf_16 for
# the 875 buffers between root and leaves, most of them in the store
# buffer's gated trees of 8 to 38 clock pins (run main13). The roots keep
# sg13g2_buf_16, the levels between take sg13g2_buf_8 and the leaves
# sg13g2_buf_4.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -sink_clustering_levels 2 -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock.tcl
export SRAM_CLOCK_LEAD ?= 1.15
export SRAM_CLOCK_NEED ?= 1.18
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Setup repair here reaches the worst tenth of the failing endpoints, which
# bounds it to minutes while the RTL is far from the clock. Hold is
# repaired in full.
export CTS_REPAIR_TNS_PERCENT ?= 10
export LSU_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# global route
# The route must end even where it overflows, so that every stage after it
# runs, and its overflow is read from the log. On the timing-driven placement
# its rounds against congestion keep paying: 198 overflows after 10 rounds,
# 25 after 30 and 17 after 60 (runs t4, x10, x11). The last one in a
# channel went once the supply via stacks left the channels (run e3). On the crowded placements before, the overflow had grown again past
# ten rounds (run b1). Setup and hold are repaired on the routed estimate,
# where the D stage read 2.3 ns worse than after the tree, mostly from clock
# skew between west-band registers (run t4). Antenna diodes from this stage
# are left out, since the reroute after them had not ended after 30 minutes
# (run t3r); diodes stand at the SRAM pins instead.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Nets that the stage's last incremental route left over the slew and
# capacitance limits are repaired and routed again (flow/post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# The setup repair on the global route is bounded: in run main17 it took
# the worst slack from -3.68 to -1.89 ns in 290 of its iterations and to
# -1.76 ns in 750, and moved it by less than 0.01 ns in the 660 after that.
# In run main20 the bound did not hold: the repair's count reached 1,848
# in 634 s and ended at -2.09 ns.
export GRT_REPAIR_ITERATIONS ?= 600
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -allow_congestion -verbose
export SKIP_ANTENNA_REPAIR ?= 1
# The flow's own slew, capacitance and timing repair in this stage is
# skipped: the stage repairs setup and hold in flow/post_global_route.tcl,
# after its last incremental route (run x36, from run main34's tree: -2.630
# ns at the stage's end, against -9.510 ns in run main34 with the flow's
# repair and a final slew and capacitance repair).
export SKIP_INCREMENTAL_REPAIR ?= 1

# detailed route
# On the timing-driven placement the router went from 39,025 violations
# after round 0 to 3,116 after round 3 and 815 after round 7 (run t3). It
# takes sixteen rounds. The flow's own antenna round, whose reroute had
# undone the router's convergence at 538 markers (run k5), is left out.
# Diodes at the SRAM pins are placed before routing.
# Run main24's route took 118 minutes on eight threads for its first nine
# rounds (43,905 violations after the first, 853 after the ninth) and 150
# more for the next five (261 after the fourteenth), while the repair
# round's route on a route loaded afresh clears such remainders in a few
# rounds (runs eft1 and main25). The route step therefore stops after its
# ninth round (iterations 0 to 8), and the repair round's routes
# (ECO_ROUTE_END_ITERATION) take up to sixteen.
export DETAILED_ROUTE_END_ITERATION ?= 8
export ECO_ROUTE_END_ITERATION ?= 15
# The detailed route and the repairs after it run on fourteen threads,
# whatever NUM_CORES the other stages take (flow/pre_detail_route.tcl); a
# route repeats only at a fixed thread count.
export ROUTE_THREADS ?= 14
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# Timing, router markers and antennas are repaired on the detailed route
# in the fill step, which loads the route afresh (flow/pre_fillcell.tcl).
export PRE_FILLCELL_TCL = $(FLOW_DIR)/pre_fillcell.tcl

# finishing
# Fill without decap cells, which break rule M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
