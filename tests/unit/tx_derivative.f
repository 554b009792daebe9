+define+PTA_REPLAY_2X128
models/fakeram_256x128.v
rtl/pta_icg.sv
rtl/pta_sram_256x128.sv
rtl/pta_crc64.sv
rtl/pta_ingress.sv
rtl/pta_replay.sv
rtl/pta_tx.sv
tests/unit/tx_tb.sv
