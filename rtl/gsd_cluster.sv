// Cluster top: eight tiles, four mesh ports, the response crossbar, the request arbiter and the register port.
// The core reset is synchronized once for the top's own logic and once more for each tile, so that every tile's
// rst_n falls with rst_n and releases on a clock edge. Every signal between the top and a tile is registered on
// the top's side, and every mesh pin is registered at the band end.
module gsd_cluster (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  // cfg_rst_n also reaches the clk domain through a plain synchronizer, so that the register port's clk side
  // sees its assertion on a clock edge
  /* verilator lint_off SYNCASYNCNET */
  input  logic         cfg_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  output logic         mesh0_req_valid,
  output logic [127:0] mesh0_req_flit,
  input  logic         mesh0_req_credit,
  input  logic         mesh0_rsp_valid,
  input  logic [255:0] mesh0_rsp_flit,
  input  logic [7:0]   mesh0_rsp_tag,
  output logic         mesh0_rsp_credit,
  output logic         mesh1_req_valid,
  output logic [127:0] mesh1_req_flit,
  input  logic         mesh1_req_credit,
  input  logic         mesh1_rsp_valid,
  input  logic [255:0] mesh1_rsp_flit,
  input  logic [7:0]   mesh1_rsp_tag,
  output logic         mesh1_rsp_credit,
  output logic         mesh2_req_valid,
  output logic [127:0] mesh2_req_flit,
  input  logic         mesh2_req_credit,
  input  logic         mesh2_rsp_valid,
  input  logic [255:0] mesh2_rsp_flit,
  input  logic [7:0]   mesh2_rsp_tag,
  output logic         mesh2_rsp_credit,
  output logic         mesh3_req_valid,
  output logic [127:0] mesh3_req_flit,
  input  logic         mesh3_req_credit,
  input  logic         mesh3_rsp_valid,
  input  logic [255:0] mesh3_rsp_flit,
  input  logic [7:0]   mesh3_rsp_tag,
  output logic         mesh3_rsp_credit,
  input  logic         core0_idx_valid,
  output logic         core0_idx_ready,
  input  logic [63:0]  core0_idx_data,
  output logic         core0_done_valid,
  output logic         core0_done_last,
  input  logic         core0_spm_valid,
  output logic         core0_spm_ready,
  input  logic         core0_spm_write,
  input  logic [6:0]   core0_spm_addr,
  input  logic [63:0]  core0_spm_wdata,
  output logic         core0_spm_rvalid,
  output logic [63:0]  core0_spm_rdata,
  input  logic         core1_idx_valid,
  output logic         core1_idx_ready,
  input  logic [63:0]  core1_idx_data,
  output logic         core1_done_valid,
  output logic         core1_done_last,
  input  logic         core1_spm_valid,
  output logic         core1_spm_ready,
  input  logic         core1_spm_write,
  input  logic [6:0]   core1_spm_addr,
  input  logic [63:0]  core1_spm_wdata,
  output logic         core1_spm_rvalid,
  output logic [63:0]  core1_spm_rdata,
  input  logic         core2_idx_valid,
  output logic         core2_idx_ready,
  input  logic [63:0]  core2_idx_data,
  output logic         core2_done_valid,
  output logic         core2_done_last,
  input  logic         core2_spm_valid,
  output logic         core2_spm_ready,
  input  logic         core2_spm_write,
  input  logic [6:0]   core2_spm_addr,
  input  logic [63:0]  core2_spm_wdata,
  output logic         core2_spm_rvalid,
  output logic [63:0]  core2_spm_rdata,
  input  logic         core3_idx_valid,
  output logic         core3_idx_ready,
  input  logic [63:0]  core3_idx_data,
  output logic         core3_done_valid,
  output logic         core3_done_last,
  input  logic         core3_spm_valid,
  output logic         core3_spm_ready,
  input  logic         core3_spm_write,
  input  logic [6:0]   core3_spm_addr,
  input  logic [63:0]  core3_spm_wdata,
  output logic         core3_spm_rvalid,
  output logic [63:0]  core3_spm_rdata,
  input  logic         core4_idx_valid,
  output logic         core4_idx_ready,
  input  logic [63:0]  core4_idx_data,
  output logic         core4_done_valid,
  output logic         core4_done_last,
  input  logic         core4_spm_valid,
  output logic         core4_spm_ready,
  input  logic         core4_spm_write,
  input  logic [6:0]   core4_spm_addr,
  input  logic [63:0]  core4_spm_wdata,
  output logic         core4_spm_rvalid,
  output logic [63:0]  core4_spm_rdata,
  input  logic         core5_idx_valid,
  output logic         core5_idx_ready,
  input  logic [63:0]  core5_idx_data,
  output logic         core5_done_valid,
  output logic         core5_done_last,
  input  logic         core5_spm_valid,
  output logic         core5_spm_ready,
  input  logic         core5_spm_write,
  input  logic [6:0]   core5_spm_addr,
  input  logic [63:0]  core5_spm_wdata,
  output logic         core5_spm_rvalid,
  output logic [63:0]  core5_spm_rdata,
  input  logic         core6_idx_valid,
  output logic         core6_idx_ready,
  input  logic [63:0]  core6_idx_data,
  output logic         core6_done_valid,
  output logic         core6_done_last,
  input  logic         core6_spm_valid,
  output logic         core6_spm_ready,
  input  logic         core6_spm_write,
  input  logic [6:0]   core6_spm_addr,
  input  logic [63:0]  core6_spm_wdata,
  output logic         core6_spm_rvalid,
  output logic [63:0]  core6_spm_rdata,
  input  logic         core7_idx_valid,
  output logic         core7_idx_ready,
  input  logic [63:0]  core7_idx_data,
  output logic         core7_done_valid,
  output logic         core7_done_last,
  input  logic         core7_spm_valid,
  output logic         core7_spm_ready,
  input  logic         core7_spm_write,
  input  logic [6:0]   core7_spm_addr,
  input  logic [63:0]  core7_spm_wdata,
  output logic         core7_spm_rvalid,
  output logic [63:0]  core7_spm_rdata,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int RX_DEPTH = 8;
  localparam int MESH_REQ_CREDITS = 6;

  // Resets
  logic             core_rst_n;
  logic             cfg_core_rst_n;
  logic [TILES-1:0] tile_rst_n;

  gsd_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The core reset is registered again beside each unit, so that the reset pin and the synchronizer's test
  // bypass end at a few flops and each unit's reset tree starts next to the unit
  logic [PORTS-1:0] rx_rst_n_q;
  logic [PORTS-1:0] tx_rst_n_q;
  logic             xbar_rst_n_q;
  logic             arb_rst_n_q;
  logic             regs_rst_n_q;

  always_ff @(posedge clk) begin
    rx_rst_n_q <= {PORTS{core_rst_n}};
    tx_rst_n_q <= {PORTS{core_rst_n}};
    xbar_rst_n_q <= core_rst_n;
    arb_rst_n_q <= core_rst_n;
    regs_rst_n_q <= core_rst_n;
  end

  // A copy of the core reset with few loads gates the mesh handshake outputs, so that they fall with rst_n
  // without waiting on the reset tree of the whole top
  logic gate_rst_n;

  gsd_reset_sync u_gate_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (gate_rst_n)
  );

  gsd_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_core_rst_n)
  );

  gsd_reset_sync u_tile0_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[0])
  );

  gsd_reset_sync u_tile1_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[1])
  );

  gsd_reset_sync u_tile2_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[2])
  );

  gsd_reset_sync u_tile3_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[3])
  );

  gsd_reset_sync u_tile4_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[4])
  );

  gsd_reset_sync u_tile5_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[5])
  );

  gsd_reset_sync u_tile6_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[6])
  );

  gsd_reset_sync u_tile7_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[7])
  );

  // Scan chains are stitched in layout; the top's own chains are 32 to 35
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  assign top_scan_in = scan_in[35:32];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[35:32] = 4'd0;

  // Mesh pins as arrays
  logic [PORTS-1:0] mesh_req_valid;
  logic [127:0]     mesh_req_flit [PORTS];
  logic [PORTS-1:0] mesh_req_credit;
  logic [PORTS-1:0] mesh_rsp_valid;
  logic [255:0]     mesh_rsp_flit [PORTS];
  logic [7:0]       mesh_rsp_tag [PORTS];
  logic [PORTS-1:0] mesh_rsp_credit;

  assign mesh0_req_valid = mesh_req_valid[0];
  assign mesh0_req_flit = mesh_req_flit[0];
  assign mesh_req_credit[0] = mesh0_req_credit;
  assign mesh_rsp_valid[0] = mesh0_rsp_valid;
  assign mesh_rsp_flit[0] = mesh0_rsp_flit;
  assign mesh_rsp_tag[0] = mesh0_rsp_tag;
  assign mesh0_rsp_credit = mesh_rsp_credit[0];

  assign mesh1_req_valid = mesh_req_valid[1];
  assign mesh1_req_flit = mesh_req_flit[1];
  assign mesh_req_credit[1] = mesh1_req_credit;
  assign mesh_rsp_valid[1] = mesh1_rsp_valid;
  assign mesh_rsp_flit[1] = mesh1_rsp_flit;
  assign mesh_rsp_tag[1] = mesh1_rsp_tag;
  assign mesh1_rsp_credit = mesh_rsp_credit[1];

  assign mesh2_req_valid = mesh_req_valid[2];
  assign mesh2_req_flit = mesh_req_flit[2];
  assign mesh_req_credit[2] = mesh2_req_credit;
  assign mesh_rsp_valid[2] = mesh2_rsp_valid;
  assign mesh_rsp_flit[2] = mesh2_rsp_flit;
  assign mesh_rsp_tag[2] = mesh2_rsp_tag;
  assign mesh2_rsp_credit = mesh_rsp_credit[2];

  assign mesh3_req_valid = mesh_req_valid[3];
  assign mesh3_req_flit = mesh_req_flit[3];
  assign mesh_req_credit[3] = mesh3_req_credit;
  assign mesh_rsp_valid[3] = mesh3_rsp_valid;
  assign mesh_rsp_flit[3] = mesh3_rsp_flit;
  assign mesh_rsp_tag[3] = mesh3_rsp_tag;
  assign mesh3_rsp_credit = mesh_rsp_credit[3];

  // Mesh receive ports
  logic [7:0]       held_one [PORTS];
  logic [7:0]       held_two [PORTS];
  logic [7:0]       held_three [PORTS];
  logic [7:0]       pick_tile [PORTS];
  logic [PORTS-1:0] bus_valid;
  logic [7:0]       bus_tag [PORTS];
  logic [255:0]     bus_data [PORTS];
  logic [PORTS-1:0] rsp_received;
  logic [PORTS-1:0] rx_overflow;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    gsd_mesh_rx #(
      .RX_DEPTH (RX_DEPTH)
    ) u_rx (
      .clk             (clk),
      .rst_n           (rx_rst_n_q[p]),
      .gate_rst_n      (gate_rst_n),
      .scan_en         (scan_en),
      .mesh_rsp_valid  (mesh_rsp_valid[p]),
      .mesh_rsp_flit   (mesh_rsp_flit[p]),
      .mesh_rsp_tag    (mesh_rsp_tag[p]),
      .mesh_rsp_credit (mesh_rsp_credit[p]),
      .held_one        (held_one[p]),
      .held_two        (held_two[p]),
      .held_three      (held_three[p]),
      .pick_tile       (pick_tile[p]),
      .bus_valid       (bus_valid[p]),
      .bus_tag         (bus_tag[p]),
      .bus_data        (bus_data[p]),
      .received        (rsp_received[p]),
      .overflow        (rx_overflow[p])
    );
  end

  // Response crossbar
  logic [TILES-1:0] tile_rsp_valid;
  logic [4:0]       tile_rsp_entry [TILES];
  logic [255:0]     tile_rsp_data [TILES];
  logic [TILES-1:0] tile_rsp_credit;

  gsd_rsp_xbar #(
    .PORTS (PORTS),
    .TILES (TILES)
  ) u_rsp_xbar (
    .clk        (clk),
    .rst_n      (xbar_rst_n_q),
    .scan_en    (scan_en),
    .held_one   (held_one),
    .held_two   (held_two),
    .held_three (held_three),
    .pick_tile  (pick_tile),
    .bus_valid  (bus_valid),
    .bus_tag    (bus_tag),
    .bus_data   (bus_data),
    .rsp_credit (tile_rsp_credit),
    .rsp_valid  (tile_rsp_valid),
    .rsp_entry  (tile_rsp_entry),
    .rsp_data   (tile_rsp_data)
  );

  // Request arbiter and mesh transmit ports
  logic [TILES-1:0] tile_req_valid;
  logic [63:0]      tile_req_addr [TILES];
  logic [4:0]       tile_req_entry [TILES];
  logic [TILES-1:0] tile_req_credit;
  logic [15:0]      cluster_id;
  logic [PORTS-1:0] credit_in;
  logic [PORTS-1:0] send;
  logic [127:0]     send_flit [PORTS];
  logic [PORTS-1:0] req_sent;
  logic [PORTS-1:0] credit_overflow;

  gsd_req_arb #(
    .TILES   (TILES),
    .PORTS   (PORTS),
    .CREDITS (MESH_REQ_CREDITS)
  ) u_req_arb (
    .clk             (clk),
    .rst_n           (arb_rst_n_q),
    .scan_en         (scan_en),
    .req_valid       (tile_req_valid),
    .req_addr        (tile_req_addr),
    .req_entry       (tile_req_entry),
    .req_credit      (tile_req_credit),
    .cluster_id      (cluster_id),
    .credit_in       (credit_in),
    .send            (send),
    .flit            (send_flit),
    .credit_overflow (credit_overflow)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_tx
    gsd_mesh_tx u_tx (
      .clk             (clk),
      .rst_n           (tx_rst_n_q[p]),
      .gate_rst_n      (gate_rst_n),
      .scan_en         (scan_en),
      .send            (send[p]),
      .flit            (send_flit[p]),
      .credit_in       (credit_in[p]),
      .mesh_req_valid  (mesh_req_valid[p]),
      .mesh_req_flit   (mesh_req_flit[p]),
      .mesh_req_credit (mesh_req_credit[p]),
      .sent            (req_sent[p])
    );
  end

  // Register port and cluster registers
  logic             creg_valid;
  logic             creg_rvalid;
  logic [31:0]      creg_rdata;
  logic [TILES-1:0] port_csr_valid;
  logic             csr_write;
  logic [5:0]       csr_addr;
  logic [31:0]      csr_wdata;
  logic [TILES-1:0] port_csr_rvalid;
  logic [31:0]      port_csr_rdata [TILES];

  gsd_reg_port #(
    .TILES (TILES)
  ) u_reg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_core_rst_n),
    .cfg_rst_pin_n (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .creg_valid    (creg_valid),
    .creg_rvalid   (creg_rvalid),
    .creg_rdata    (creg_rdata),
    .csr_valid     (port_csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rvalid    (port_csr_rvalid),
    .csr_rdata     (port_csr_rdata)
  );

  // The register port sits at the southwest corner, up to 600 um from a tile, so the register bus is
  // registered once more on its way to each tile and back. The port waits for every answer, so the extra
  // cycles change nothing at the ports. The returning valids are cleared by the core reset.
  logic [TILES-1:0] csr_valid;
  logic             csr_write_q [TILES];
  logic [5:0]       csr_addr_q [TILES];
  logic [31:0]      csr_wdata_q [TILES];
  logic [TILES-1:0] csr_rvalid;
  logic [31:0]      csr_rdata [TILES];
  logic [TILES-1:0] csr_rvalid_q;
  logic [31:0]      csr_rdata_q [TILES];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      csr_valid <= '0;
      csr_rvalid_q <= '0;
    end else begin
      csr_valid <= port_csr_valid;
      csr_rvalid_q <= csr_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      csr_write_q[t] <= csr_write;
      csr_addr_q[t] <= csr_addr;
      csr_wdata_q[t] <= csr_wdata;
      csr_rdata_q[t] <= csr_rdata[t];
    end
  end

  assign port_csr_rvalid = csr_rvalid_q;
  assign port_csr_rdata = csr_rdata_q;

  gsd_cluster_regs #(
    .PORTS (PORTS)
  ) u_cluster_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n_q),
    .valid        (creg_valid),
    .write        (csr_write),
    .addr         (csr_addr),
    .wdata        (csr_wdata),
    .rvalid       (creg_rvalid),
    .rdata        (creg_rdata),
    .events       ({credit_overflow, rx_overflow}),
    .req_sent     (req_sent),
    .rsp_received (rsp_received),
    .cluster_id   (cluster_id)
  );

  // Tiles
  gsd_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .core_idx_valid  (core0_idx_valid),
    .core_idx_ready  (core0_idx_ready),
    .core_idx_data   (core0_idx_data),
    .core_done_valid (core0_done_valid),
    .core_done_last  (core0_done_last),
    .core_spm_valid  (core0_spm_valid),
    .core_spm_ready  (core0_spm_ready),
    .core_spm_write  (core0_spm_write),
    .core_spm_addr   (core0_spm_addr),
    .core_spm_wdata  (core0_spm_wdata),
    .core_spm_rvalid (core0_spm_rvalid),
    .core_spm_rdata  (core0_spm_rdata),
    .req_valid       (tile_req_valid[0]),
    .req_addr        (tile_req_addr[0]),
    .req_entry       (tile_req_entry[0]),
    .req_credit      (tile_req_credit[0]),
    .rsp_valid       (tile_rsp_valid[0]),
    .rsp_entry       (tile_rsp_entry[0]),
    .rsp_data        (tile_rsp_data[0]),
    .rsp_credit      (tile_rsp_credit[0]),
    .csr_valid       (csr_valid[0]),
    .csr_write       (csr_write_q[0]),
    .csr_addr        (csr_addr_q[0]),
    .csr_wdata       (csr_wdata_q[0]),
    .csr_rvalid      (csr_rvalid[0]),
    .csr_rdata       (csr_rdata[0])
  );

  gsd_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .core_idx_valid  (core1_idx_valid),
    .core_idx_ready  (core1_idx_ready),
    .core_idx_data   (core1_idx_data),
    .core_done_valid (core1_done_valid),
    .core_done_last  (core1_done_last),
    .core_spm_valid  (core1_spm_valid),
    .core_spm_ready  (core1_spm_ready),
    .core_spm_write  (core1_spm_write),
    .core_spm_addr   (core1_spm_addr),
    .core_spm_wdata  (core1_spm_wdata),
    .core_spm_rvalid (core1_spm_rvalid),
    .core_spm_rdata  (core1_spm_rdata),
    .req_valid       (tile_req_valid[1]),
    .req_addr        (tile_req_addr[1]),
    .req_entry       (tile_req_entry[1]),
    .req_credit      (tile_req_credit[1]),
    .rsp_valid       (tile_rsp_valid[1]),
    .rsp_entry       (tile_rsp_entry[1]),
    .rsp_data        (tile_rsp_data[1]),
    .rsp_credit      (tile_rsp_credit[1]),
    .csr_valid       (csr_valid[1]),
    .csr_write       (csr_write_q[1]),
    .csr_addr        (csr_addr_q[1]),
    .csr_wdata       (csr_wdata_q[1]),
    .csr_rvalid      (csr_rvalid[1]),
    .csr_rdata       (csr_rdata[1])
  );

  gsd_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .core_idx_valid  (core2_idx_valid),
    .core_idx_ready  (core2_idx_ready),
    .core_idx_data   (core2_idx_data),
    .core_done_valid (core2_done_valid),
    .core_done_last  (core2_done_last),
    .core_spm_valid  (core2_spm_valid),
    .core_spm_ready  (core2_spm_ready),
    .core_spm_write  (core2_spm_write),
    .core_spm_addr   (core2_spm_addr),
    .core_spm_wdata  (core2_spm_wdata),
    .core_spm_rvalid (core2_spm_rvalid),
    .core_spm_rdata  (core2_spm_rdata),
    .req_valid       (tile_req_valid[2]),
    .req_addr        (tile_req_addr[2]),
    .req_entry       (tile_req_entry[2]),
    .req_credit      (tile_req_credit[2]),
    .rsp_valid       (tile_rsp_valid[2]),
    .rsp_entry       (tile_rsp_entry[2]),
    .rsp_data        (tile_rsp_data[2]),
    .rsp_credit      (tile_rsp_credit[2]),
    .csr_valid       (csr_valid[2]),
    .csr_write       (csr_write_q[2]),
    .csr_addr        (csr_addr_q[2]),
    .csr_wdata       (csr_wdata_q[2]),
    .csr_rvalid      (csr_rvalid[2]),
    .csr_rdata       (csr_rdata[2])
  );

  gsd_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .core_idx_valid  (core3_idx_valid),
    .core_idx_ready  (core3_idx_ready),
    .core_idx_data   (core3_idx_data),
    .core_done_valid (core3_done_valid),
    .core_done_last  (core3_done_last),
    .core_spm_valid  (core3_spm_valid),
    .core_spm_ready  (core3_spm_ready),
    .core_spm_write  (core3_spm_write),
    .core_spm_addr   (core3_spm_addr),
    .core_spm_wdata  (core3_spm_wdata),
    .core_spm_rvalid (core3_spm_rvalid),
    .core_spm_rdata  (core3_spm_rdata),
    .req_valid       (tile_req_valid[3]),
    .req_addr        (tile_req_addr[3]),
    .req_entry       (tile_req_entry[3]),
    .req_credit      (tile_req_credit[3]),
    .rsp_valid       (tile_rsp_valid[3]),
    .rsp_entry       (tile_rsp_entry[3]),
    .rsp_data        (tile_rsp_data[3]),
    .rsp_credit      (tile_rsp_credit[3]),
    .csr_valid       (csr_valid[3]),
    .csr_write       (csr_write_q[3]),
    .csr_addr        (csr_addr_q[3]),
    .csr_wdata       (csr_wdata_q[3]),
    .csr_rvalid      (csr_rvalid[3]),
    .csr_rdata       (csr_rdata[3])
  );

  gsd_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .core_idx_valid  (core4_idx_valid),
    .core_idx_ready  (core4_idx_ready),
    .core_idx_data   (core4_idx_data),
    .core_done_valid (core4_done_valid),
    .core_done_last  (core4_done_last),
    .core_spm_valid  (core4_spm_valid),
    .core_spm_ready  (core4_spm_ready),
    .core_spm_write  (core4_spm_write),
    .core_spm_addr   (core4_spm_addr),
    .core_spm_wdata  (core4_spm_wdata),
    .core_spm_rvalid (core4_spm_rvalid),
    .core_spm_rdata  (core4_spm_rdata),
    .req_valid       (tile_req_valid[4]),
    .req_addr        (tile_req_addr[4]),
    .req_entry       (tile_req_entry[4]),
    .req_credit      (tile_req_credit[4]),
    .rsp_valid       (tile_rsp_valid[4]),
    .rsp_entry       (tile_rsp_entry[4]),
    .rsp_data        (tile_rsp_data[4]),
    .rsp_credit      (tile_rsp_credit[4]),
    .csr_valid       (csr_valid[4]),
    .csr_write       (csr_write_q[4]),
    .csr_addr        (csr_addr_q[4]),
    .csr_wdata       (csr_wdata_q[4]),
    .csr_rvalid      (csr_rvalid[4]),
    .csr_rdata       (csr_rdata[4])
  );

  gsd_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .core_idx_valid  (core5_idx_valid),
    .core_idx_ready  (core5_idx_ready),
    .core_idx_data   (core5_idx_data),
    .core_done_valid (core5_done_valid),
    .core_done_last  (core5_done_last),
    .core_spm_valid  (core5_spm_valid),
    .core_spm_ready  (core5_spm_ready),
    .core_spm_write  (core5_spm_write),
    .core_spm_addr   (core5_spm_addr),
    .core_spm_wdata  (core5_spm_wdata),
    .core_spm_rvalid (core5_spm_rvalid),
    .core_spm_rdata  (core5_spm_rdata),
    .req_valid       (tile_req_valid[5]),
    .req_addr        (tile_req_addr[5]),
    .req_entry       (tile_req_entry[5]),
    .req_credit      (tile_req_credit[5]),
    .rsp_valid       (tile_rsp_valid[5]),
    .rsp_entry       (tile_rsp_entry[5]),
    .rsp_data        (tile_rsp_data[5]),
    .rsp_credit      (tile_rsp_credit[5]),
    .csr_valid       (csr_valid[5]),
    .csr_write       (csr_write_q[5]),
    .csr_addr        (csr_addr_q[5]),
    .csr_wdata       (csr_wdata_q[5]),
    .csr_rvalid      (csr_rvalid[5]),
    .csr_rdata       (csr_rdata[5])
  );

  gsd_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .core_idx_valid  (core6_idx_valid),
    .core_idx_ready  (core6_idx_ready),
    .core_idx_data   (core6_idx_data),
    .core_done_valid (core6_done_valid),
    .core_done_last  (core6_done_last),
    .core_spm_valid  (core6_spm_valid),
    .core_spm_ready  (core6_spm_ready),
    .core_spm_write  (core6_spm_write),
    .core_spm_addr   (core6_spm_addr),
    .core_spm_wdata  (core6_spm_wdata),
    .core_spm_rvalid (core6_spm_rvalid),
    .core_spm_rdata  (core6_spm_rdata),
    .req_valid       (tile_req_valid[6]),
    .req_addr        (tile_req_addr[6]),
    .req_entry       (tile_req_entry[6]),
    .req_credit      (tile_req_credit[6]),
    .rsp_valid       (tile_rsp_valid[6]),
    .rsp_entry       (tile_rsp_entry[6]),
    .rsp_data        (tile_rsp_data[6]),
    .rsp_credit      (tile_rsp_credit[6]),
    .csr_valid       (csr_valid[6]),
    .csr_write       (csr_write_q[6]),
    .csr_addr        (csr_addr_q[6]),
    .csr_wdata       (csr_wdata_q[6]),
    .csr_rvalid      (csr_rvalid[6]),
    .csr_rdata       (csr_rdata[6])
  );

  gsd_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .core_idx_valid  (core7_idx_valid),
    .core_idx_ready  (core7_idx_ready),
    .core_idx_data   (core7_idx_data),
    .core_done_valid (core7_done_valid),
    .core_done_last  (core7_done_last),
    .core_spm_valid  (core7_spm_valid),
    .core_spm_ready  (core7_spm_ready),
    .core_spm_write  (core7_spm_write),
    .core_spm_addr   (core7_spm_addr),
    .core_spm_wdata  (core7_spm_wdata),
    .core_spm_rvalid (core7_spm_rvalid),
    .core_spm_rdata  (core7_spm_rdata),
    .req_valid       (tile_req_valid[7]),
    .req_addr        (tile_req_addr[7]),
    .req_entry       (tile_req_entry[7]),
    .req_credit      (tile_req_credit[7]),
    .rsp_valid       (tile_rsp_valid[7]),
    .rsp_entry       (tile_rsp_entry[7]),
    .rsp_data        (tile_rsp_data[7]),
    .rsp_credit      (tile_rsp_credit[7]),
    .csr_valid       (csr_valid[7]),
    .csr_write       (csr_write_q[7]),
    .csr_addr        (csr_addr_q[7]),
    .csr_wdata       (csr_wdata_q[7]),
    .csr_rvalid      (csr_rvalid[7]),
    .csr_rdata       (csr_rdata[7])
  );

endmodule
