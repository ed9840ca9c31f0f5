# Bad input for the flow checks: one constraint names a port that the block lacks
source constraints/func.sdc
set_load 0.010 [get_ports m_rsp_parity]
