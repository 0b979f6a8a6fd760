tb/sbvh_tb_pkg.sv
tb/ready_source.sv
tb/axi_slave_model.sv
tb/axi_protocol_checker.sv
tb/cmd_driver.sv
tb/result_scoreboard.sv
tb/sbvh_builder_tb.sv
