tb/cells/inv_model.sv
tb/cells/ao22_model.sv
rtl/gsd_sync2.sv
rtl/gsd_reset_sync.sv
rtl/gsd_reg_port.sv
rtl/gsd_cluster_regs.sv
tb/unit/top/regsplit_tb.sv
