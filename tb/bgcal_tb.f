tb/bgcal_tb_pkg.sv
tb/bgcal_tb_cfg.sv
tb/bgcal_tb.sv
