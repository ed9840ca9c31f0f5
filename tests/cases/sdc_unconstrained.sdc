# Bad input for the flow checks: clocks alone, so no port path is constrained
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
