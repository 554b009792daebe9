models/fakeram_256x64.v
models/fakeregfile_128x64.v
rtl/pta_sram_256x64.sv
rtl/pta_rf_128x64.sv
rtl/pta_icg.sv
rtl/pta_clk_test_mux.sv
rtl/pta_reset_sync.sv
tests/unit/wrappers_tb.sv
