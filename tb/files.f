model/hpr_model_pkg.sv
tb/hpr_bench_pkg.sv
+incdir+tb
tb/viola_hpr_tb.sv
