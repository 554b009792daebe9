rtl/pta_sync.sv
rtl/pta_reset_sync.sv
rtl/pta_icg.sv
rtl/pta_clk_test_mux.sv
rtl/pta_rate_mux.sv
rtl/pta_rate_ctrl.sv
tests/unit/rate_tb.sv
