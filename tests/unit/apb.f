rtl/pta_sync.sv
rtl/pta_reset_sync.sv
rtl/pta_apb.sv
rtl/pta_counters.sv
tests/unit/apb_tb.sv
