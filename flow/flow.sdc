# Constraints of the flow: the functional mode with scan_en left free
#
# Sign-off holds scan_en at 0 in the functional mode and at 1 in shift. The
# flow repairs against one set of constraints, so it takes the functional
# mode with scan_en free: the scan links from each flop to the next then
# stay timed, and the flow's hold repair mends them for the shift mode.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# A change of scan_en is timed in neither mode of sign-off, so it sets no
# setup target here. Timed against clk, it would reach chain 7's pclk flops
# as a crossing with 0.4 ns left after its input delay, which no layout
# meets (-1.48 ns in run main22) and on which the setup repair stops.
set_false_path -setup -from [get_ports scan_en]
