// Gather-scatter tile: index input, coalescer, tracker, request and response paths, fan-out, RMW unit with its
// scratchpad, and the tile registers. Every flop resets synchronously from a registered copy of rst_n, and the
// handshake outputs are also gated by rst_n itself so that they fall with its asynchronous assertion.
module gsd_tile #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  // The tile has no reset synchronizer for test_mode to bypass, and its chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         core_idx_valid,
  output logic         core_idx_ready,
  input  logic [63:0]  core_idx_data,
  output logic         core_done_valid,
  output logic         core_done_last,
  input  logic         core_spm_valid,
  output logic         core_spm_ready,
  input  logic         core_spm_write,
  input  logic [6:0]   core_spm_addr,
  input  logic [63:0]  core_spm_wdata,
  output logic         core_spm_rvalid,
  output logic [63:0]  core_spm_rdata,

  output logic         req_valid,
  output logic [63:0]  req_addr,
  output logic [4:0]   req_entry,
  input  logic         req_credit,

  input  logic         rsp_valid,
  input  logic [4:0]   rsp_entry,
  input  logic [255:0] rsp_data,
  output logic         rsp_credit,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_rvalid,
  output logic [31:0]  csr_rdata
);

  localparam int RSP_DEPTH = 6;

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;

  // Reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Interconnect
  logic                        idx_ready;
  logic                        spm_ready;
  logic                        spm_rvalid;
  logic                        front_empty;
  logic                        back_empty;
  logic                        index_accept;

  logic                        look_valid;
  logic [31:0]                 look_row;
  logic [4:0]                  look_slot;
  logic                        look_last;
  logic [1:0]                  look_bank;
  logic                        look_take;

  logic                        request;
  logic [4:0]                  request_entry;
  logic                        credit_ok;
  logic                        req_valid_q;

  logic [4:0]                  tracker_tail;
  logic [31:0]                 from_head;
  logic                        tracker_full;
  logic                        tracker_empty;
  logic [5:0]                  occupancy;
  logic [31:0][4:0]            slots;
  logic                        retire_valid;

  logic                        arrive_valid;
  logic [4:0]                  arrive_entry;
  logic                        arrive_waiting;
  logic [31:0]                 arrive_mask;
  logic [RSP_DEPTH-1:0][31:0]  waiters;
  logic [31:0]                 pending;
  logic [RSP_DEPTH-1:0][255:0] rows;
  logic [31:0]                 issue_waiter;
  logic [RSP_DEPTH-1:0]        issue_buffer;
  logic                        stale;
  logic                        buffer_empty;
  logic                        rsp_credit_q;

  logic                        op_valid;
  logic                        op_ready;
  logic [4:0]                  op_slot;
  logic [4:0]                  op_entry;
  logic [255:0]                op_data;
  logic                        done_valid;
  logic [4:0]                  done_entry;
  logic                        rmw_busy;

  logic                        rmw_spm_valid;
  logic                        rmw_spm_write;
  logic [6:0]                  rmw_spm_addr;
  logic [63:0]                 rmw_spm_wdata;
  logic                        rmw_spm_rvalid;
  logic [63:0]                 rmw_spm_rdata;

  logic                        fmt_bf16;
  logic [63:0]                 table_base;
  logic [26:0]                 table_base_upper_next;
  logic                        csr_rvalid_q;

  assign back_empty = tracker_empty && buffer_empty && !rmw_busy;

  // Core side
  gsd_index_in u_index_in (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .core_idx_valid (core_idx_valid),
    .core_idx_data  (core_idx_data),
    .idx_ready      (idx_ready),
    .core_spm_valid (core_spm_valid),
    .core_spm_write (core_spm_write),
    .core_spm_addr  (core_spm_addr),
    .core_spm_wdata (core_spm_wdata),
    .spm_ready      (spm_ready),
    .spm_rvalid     (spm_rvalid),
    .spm_rdata      (core_spm_rdata),
    .rmw_spm_valid  (rmw_spm_valid),
    .rmw_spm_write  (rmw_spm_write),
    .rmw_spm_addr   (rmw_spm_addr),
    .rmw_spm_wdata  (rmw_spm_wdata),
    .rmw_spm_rvalid (rmw_spm_rvalid),
    .rmw_spm_rdata  (rmw_spm_rdata),
    .back_empty     (back_empty),
    .front_empty    (front_empty),
    .index_accept   (index_accept),
    .look_valid     (look_valid),
    .look_row       (look_row),
    .look_slot      (look_slot),
    .look_last      (look_last),
    .look_bank      (look_bank),
    .look_take      (look_take)
  );

  // Lookup
  gsd_coalescer u_coalescer (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .look_valid     (look_valid),
    .look_row       (look_row),
    .look_bank      (look_bank),
    .look_take      (look_take),
    .tracker_tail   (tracker_tail),
    .tracker_full   (tracker_full),
    .credit_ok      (credit_ok),
    .request        (request),
    .request_entry  (request_entry),
    .arrive_valid   (arrive_valid),
    .arrive_entry   (arrive_entry),
    .arrive_waiting (arrive_waiting),
    .arrive_mask    (arrive_mask)
  );

  gsd_tracker u_tracker (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .look_valid   (look_valid),
    .look_slot    (look_slot),
    .look_last    (look_last),
    .look_take    (look_take),
    .done_valid   (done_valid),
    .done_entry   (done_entry),
    .tail         (tracker_tail),
    .from_head    (from_head),
    .full         (tracker_full),
    .empty        (tracker_empty),
    .occupancy    (occupancy),
    .slots        (slots),
    .retire_valid (retire_valid),
    .retire_last  (core_done_last)
  );

  // Requests and responses
  gsd_req_out u_req_out (
    .clk                   (clk),
    .rst_n                 (reset_n_q),
    .look_valid            (look_valid),
    .look_row              (look_row),
    .request               (request),
    .request_entry         (request_entry),
    .table_base            (table_base),
    .table_base_upper_next (table_base_upper_next),
    .req_valid             (req_valid_q),
    .req_addr              (req_addr),
    .req_entry             (req_entry),
    .req_credit            (req_credit),
    .credit_ok             (credit_ok)
  );

  gsd_rsp_buffer #(
    .DEPTH (RSP_DEPTH)
  ) u_rsp_buffer (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .rsp_valid      (rsp_valid),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit_q),
    .arrive_valid   (arrive_valid),
    .arrive_entry   (arrive_entry),
    .arrive_waiting (arrive_waiting),
    .arrive_mask    (arrive_mask),
    .issue_waiter   (issue_waiter),
    .issue_buffer   (issue_buffer),
    .waiters        (waiters),
    .pending        (pending),
    .rows           (rows),
    .stale          (stale),
    .empty          (buffer_empty)
  );

  gsd_fanout #(
    .BUFFERS (RSP_DEPTH)
  ) u_fanout (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .waiters      (waiters),
    .pending      (pending),
    .rows         (rows),
    .slots        (slots),
    .from_head    (from_head),
    .issue_waiter (issue_waiter),
    .issue_buffer (issue_buffer),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_slot      (op_slot),
    .op_entry     (op_entry),
    .op_data      (op_data)
  );

  // Read-modify-write and scratchpad
  gsd_rmw #(
    .LANES (LANES)
  ) u_rmw (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .fmt_bf16   (fmt_bf16),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_slot    (op_slot),
    .op_entry   (op_entry),
    .op_data    (op_data),
    .done_valid (done_valid),
    .done_entry (done_entry),
    .busy       (rmw_busy),
    .spm_valid  (rmw_spm_valid),
    .spm_write  (rmw_spm_write),
    .spm_addr   (rmw_spm_addr),
    .spm_wdata  (rmw_spm_wdata),
    .spm_rvalid (rmw_spm_rvalid),
    .spm_rdata  (rmw_spm_rdata)
  );

  // Registers
  gsd_tile_regs u_regs (
    .clk                   (clk),
    .rst_n                 (reset_n_q),
    .csr_valid             (csr_valid),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_rvalid            (csr_rvalid_q),
    .csr_rdata             (csr_rdata),
    .tile_empty            (front_empty && back_empty),
    .index_event           (index_accept),
    .request_event         (req_valid_q),
    .response_event        (arrive_valid),
    .stale_event           (stale),
    .retire_event          (retire_valid),
    .occupancy             (occupancy),
    .fmt_bf16              (fmt_bf16),
    .table_base            (table_base),
    .table_base_upper_next (table_base_upper_next)
  );

  // Handshake outputs fall with rst_n
  assign core_idx_ready = idx_ready && rst_n;
  assign core_spm_ready = spm_ready && rst_n;
  assign core_spm_rvalid = spm_rvalid && rst_n;
  assign core_done_valid = retire_valid && rst_n;
  assign req_valid = req_valid_q && rst_n;
  assign rsp_credit = rsp_credit_q && rst_n;
  assign csr_rvalid = csr_rvalid_q && rst_n;

endmodule
