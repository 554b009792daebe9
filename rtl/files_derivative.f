rtl/pta_sync.sv
rtl/pta_reset_sync.sv
rtl/pta_icg.sv
rtl/pta_clk_test_mux.sv
rtl/pta_rf_128x64.sv
rtl/pta_sram_256x128.sv
rtl/pta_crc64.sv
rtl/pta_cdc_fifo.sv
rtl/pta_rate_mux.sv
rtl/pta_rate_ctrl.sv
rtl/pta_ingress.sv
rtl/pta_replay.sv
rtl/pta_tx.sv
rtl/pta_egress.sv
rtl/pta_pcie_tx_port.sv
rtl/pta_apb.sv
rtl/pta_counters.sv
rtl/pta.sv
