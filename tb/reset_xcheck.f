-Irtl
-y rtl
-y models
+libext+.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/reset_xcheck_tb.sv
