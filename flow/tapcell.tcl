# Rows are cut around each SRAM and its halo. The kit has no tap cells.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

source [file join [file dirname [info script]] keepouts.tcl]
source [file join [file dirname [info script]] capture.tcl]
