tb/pta_ref_pkg.sv
tb/pta_tb_pkg.sv
tb/pta_tb_far_end.sv
tb/pta_tb_switch_port.sv
tb/pta_tb.sv
