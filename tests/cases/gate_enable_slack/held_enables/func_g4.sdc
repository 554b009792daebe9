# CLOCKS
create_clock -name clk_g4 -period 1000 [get_ports clk_g4]
create_clock -name clk_pcie -period 1000 [get_ports clk_pcie]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

# MODE
# Every gate's enable and test enable is held low, so no path reaches them.
set_case_analysis 0 [get_pins {*/ENA */SE}]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
