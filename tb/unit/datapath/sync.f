tb/cells/inv_model.sv
tb/cells/ao22_model.sv
rtl/gsd_sync2.sv
rtl/gsd_reset_sync.sv
tb/unit/datapath/tb_gsd_sync.sv
