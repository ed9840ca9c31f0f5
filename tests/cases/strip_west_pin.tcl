# Bad input for the strip check: one west pin moved a track south
set probe_pin [lindex [[[ord::get_db_block] findBTerm {m_req_addr[7]}] getBPins] 0]
set probe_box [lindex [$probe_pin getBoxes] 0]
set probe_layer [$probe_box getTechLayer]
set probe_shape [list [$probe_box xMin] [expr {[$probe_box yMin] - 420}] [$probe_box xMax] [expr {[$probe_box yMax] - 420}]]
odb::dbBox_destroy $probe_box
odb::dbBox_create $probe_pin $probe_layer {*}$probe_shape
