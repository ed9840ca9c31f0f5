# Bad input for the flow checks: one SRAM's array supply pin cut from VDD
set block [ord::get_db_block]
set macro [plan_find_macro $block RM_IHPSG13_1P_256x48_c2_bm_bist u_tcm_h0_odd]
[$macro findITerm VDDARRAY!] disconnect
