# Functional constraints as the timing views are written and checked

# The views describe the block alone. Port budgets, the input drivers and
# output loads, the margins and OCV belong to the chip's own constraints,
# which would otherwise count them twice. The SDC's drivers and loads are
# skipped as it is read, because set_load only ever raises a port's load:
# a later set_load 0 had left the SDC's 10 fF inside every output arc of
# the models (run main8).
set ::clock_tree_built 1
rename set_load sdc_set_load
rename set_driving_cell sdc_set_driving_cell
proc set_load {args} {}
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_load {}
rename set_driving_cell {}
rename sdc_set_load set_load
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
unset_clock_uncertainty -setup [all_clocks]
unset_clock_uncertainty -hold [all_clocks]
unset_timing_derate
