tb/cells/icg_model.sv
rtl/gsd_clock_gate.sv
rtl/gsd_mesh_rx.sv
rtl/gsd_mesh_tx.sv
rtl/gsd_rsp_xbar.sv
rtl/gsd_rsp_alloc.sv
rtl/gsd_rsp_tap.sv
rtl/gsd_req_arb.sv
tb/unit/top/xbar_harness.sv
tb/unit/top/xbar_tb.sv
