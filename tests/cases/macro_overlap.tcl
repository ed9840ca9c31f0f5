# Bad input for the flow checks: the second tag SRAM moved onto the first
set block [ord::get_db_block]
set first [plan_find_macro $block RM_IHPSG13_1P_64x64_c2_bm_bist u_tag_w01]
set second [plan_find_macro $block RM_IHPSG13_1P_64x64_c2_bm_bist u_tag_w23]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
