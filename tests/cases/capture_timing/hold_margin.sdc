source constraints/scan_capture.sdc

# A hold uncertainty of 100 ps, above the worst hold slack between domains
set_clock_uncertainty -hold 100 [get_clocks scan_clk]
