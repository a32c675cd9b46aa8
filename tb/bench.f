tb/utx_tb_pkg.sv
tb/utx_tb_ahb.sv
tb/utx_tb_mac.sv
tb/utx_tb_grant.sv
tb/utx_tb_lane.sv
tb/utx_tb_rx.sv
tb/utx_tb.sv
