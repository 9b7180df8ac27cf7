-Irtl
-y rtl
-y models
+libext+.v
+define+TLE_TB_PARK_PROBE
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tb/tle_tb_pkg.sv
tb/tle_tb_axi_slave.sv
tb/tle_tb_ring_master.sv
tb/tle_tb_scoreboard.sv
tb/duranta_tle_tb.sv
