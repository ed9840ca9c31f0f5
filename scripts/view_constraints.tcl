# Functional constraints as the timing views are written and checked

# The views describe the block alone. Port budgets, the input drivers and
# output loads, the margins and OCV belong to the chip's own constraints,
# which would otherwise count them twice: the driving cell alone adds about
# 25 ps to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
unset_clock_uncertainty -setup [all_clocks]
unset_clock_uncertainty -hold [all_clocks]
unset_timing_derate
