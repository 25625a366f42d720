tb/cells/icg_model.sv
tb/cells/inv_model.sv
tb/cells/ao22_model.sv
-y rtl
+libext+.sv
rtl/gsd_cluster.sv
tb/unit/top/cluster_tb.sv
