rtl/pta_crc64.sv
tests/unit/crc64_tb.sv
