-Irtl
-y rtl
-y models
+libext+.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/tle_tb_pkg.sv
tb/tle_tb_axi_slave.sv
tb/tle_tb_ring_master.sv
tb/tle_tb_scoreboard.sv
tb/duranta_tle_tb.sv
