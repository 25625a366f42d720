// Tile control (coalescer, tracker, response buffer, fan-out and RMW unit) with the original and mutated
// statement of the tile's back_empty, for an equivalence proof
module gsd_tile_busy_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         fmt_bf16,
  input logic         look_valid,
  input logic [31:0]  look_row,
  input logic [1:0]   look_bank,
  input logic [4:0]   look_slot,
  input logic         look_last,
  input logic         credit_ok,
  input logic         rsp_valid,
  input logic [4:0]   rsp_entry,
  input logic [255:0] rsp_data,
  input logic         spm_valid,
  input logic         spm_write,
  input logic [6:0]   spm_addr,
  input logic [63:0]  spm_wdata
);

  localparam int DEPTH = 6;

  logic                    look_take;
  logic                    request;
  logic [4:0]              request_entry;
  logic [4:0]              tracker_tail;
  logic [31:0]             from_head;
  logic                    tracker_full;
  logic                    tracker_empty;
  logic [5:0]              occupancy;
  logic [31:0][4:0]        slots;
  logic                    retire_valid;
  logic                    retire_last;
  logic                    arrive_valid;
  logic [4:0]              arrive_entry;
  logic                    arrive_waiting;
  logic [31:0]             arrive_mask;
  logic                    free_valid;
  logic [4:0]              free_entry;
  logic [DEPTH-1:0][31:0]  waiters;
  logic [31:0]             pending;
  logic [DEPTH-1:0][255:0] rows;
  logic [31:0]             issue_waiter;
  logic [DEPTH-1:0]        issue_buffer;
  logic                    rsp_credit;
  logic                    stale;
  logic                    buffer_empty;
  logic                    op_valid;
  logic                    op_ready;
  logic [4:0]              op_slot;
  logic [4:0]              op_entry;
  logic [255:0]            op_data;
  logic                    done_valid;
  logic [4:0]              done_entry;
  logic                    rmw_busy;
  logic                    spm_rvalid;
  logic [63:0]             spm_rdata;

  gsd_coalescer u_coalescer (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .arrive_mask    (arrive_mask),
    .free_valid     (free_valid),
    .free_entry     (free_entry)
  );

  gsd_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .retire_last  (retire_last)
  );

  gsd_rsp_buffer u_rsp_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .arrive_valid   (arrive_valid),
    .arrive_entry   (arrive_entry),
    .arrive_waiting (arrive_waiting),
    .arrive_mask    (arrive_mask),
    .issue_waiter   (issue_waiter),
    .issue_buffer   (issue_buffer),
    .waiters        (waiters),
    .pending        (pending),
    .rows           (rows),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .stale          (stale),
    .empty          (buffer_empty)
  );

  gsd_fanout u_fanout (
    .clk          (clk),
    .rst_n        (rst_n),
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

  gsd_rmw u_rmw (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .spm_valid  (spm_valid),
    .spm_write  (spm_write),
    .spm_addr   (spm_addr),
    .spm_wdata  (spm_wdata),
    .spm_rvalid (spm_rvalid),
    .spm_rdata  (spm_rdata)
  );

  // The statement of the RTL line and of its mutated copy, on this miter's signals
  logic original_back_empty;
  logic mutant_back_empty;

  `include "mutated_line.svh"

  // Registers of the units
  // The script drives these wires from the flattened units' registers, because the reader takes no
  // hierarchical names.
  (* keep *) logic [31:0]            tracker_valid_q;
  (* keep *) logic [31:0]            tracker_done_q;
  (* keep *) logic [4:0]             tracker_head_q;
  (* keep *) logic [4:0]             tracker_tail_q;
  (* keep *) logic [5:0]             tracker_count_q;
  (* keep *) logic [31:0]            coalescer_busy_q;
  (* keep *) logic [31:0]            coalescer_waiting_q;
  (* keep *) logic [31:0][31:0]      coalescer_row_q;
  (* keep *) logic [31:0][31:0]      coalescer_mask_q;
  (* keep *) logic [DEPTH-1:0]       buffer_valid_q;
  (* keep *) logic [DEPTH-1:0][4:0]  buffer_entry_q;
  (* keep *) logic [DEPTH-1:0][31:0] buffer_waiter_q;
  (* keep *) logic [31:0]            buffer_pending_q;
  (* keep *) logic [DEPTH-1:0]       buffer_released_q;
  (* keep *) logic                   rmw_valid6;
  (* keep *) logic                   rmw_valid7;
  (* keep *) logic                   rmw_valid8;
  (* keep *) logic                   rmw_valid9;
  (* keep *) logic                   rmw_valid10;
  (* keep *) logic                   rmw_valid11;
  (* keep *) logic [4:0]             rmw_entry6;
  (* keep *) logic [4:0]             rmw_entry7;
  (* keep *) logic [4:0]             rmw_entry8;
  (* keep *) logic [4:0]             rmw_entry9;
  (* keep *) logic [4:0]             rmw_entry10;
  (* keep *) logic [4:0]             rmw_entry11;
  (* keep *) logic                   rmw_busy_q;

  // Invariant
  // A tracker entry that is taken and not done is live. Each live entry is held at most once: in the waiter
  // mask of a coalescer entry that waits for its response, as a pending waiter, in the op register or in one
  // of the RMW stages 6 to 11. The RMW unit is busy exactly while one of its stages is valid, so a busy unit
  // holds a live entry and the tracker is not empty.
  logic [5:0]      rmw_valid;
  logic [5:0][4:0] rmw_entry;
  logic [4:0]      offset;
  logic [31:0]     live;
  logic [31:0]     held;
  logic [31:0]     held_twice;
  logic [31:0]     buffered;
  logic [31:0]     buffered_twice;
  logic            tracker_ordered;
  logic            coalescer_consistent;
  logic            buffer_consistent;
  logic            invariant;

  assign rmw_valid = {rmw_valid11, rmw_valid10, rmw_valid9, rmw_valid8, rmw_valid7, rmw_valid6};
  assign rmw_entry = {rmw_entry11, rmw_entry10, rmw_entry9, rmw_entry8, rmw_entry7, rmw_entry6};

  always_comb begin
    live = tracker_valid_q & ~tracker_done_q;

    // tracker entries from the head, in order
    tracker_ordered = tracker_count_q <= 6'd32
                   && tracker_tail_q == tracker_head_q + tracker_count_q[4:0]
                   && (tracker_done_q & ~tracker_valid_q) == 32'd0;
    for (int entry = 0; entry < 32; entry++) begin
      offset = 5'(entry) - tracker_head_q;
      if (tracker_valid_q[entry] != ({1'b0, offset} < tracker_count_q)) begin
        tracker_ordered = 1'b0;
      end
    end

    // each live entry held once
    held = '0;
    held_twice = '0;
    for (int entry = 0; entry < 32; entry++) begin
      if (coalescer_waiting_q[entry]) begin
        held_twice = held_twice | (held & coalescer_mask_q[entry]);
        held = held | coalescer_mask_q[entry];
      end
    end
    held_twice = held_twice | (held & buffer_pending_q);
    held = held | buffer_pending_q;
    held_twice = held_twice | (held & (32'(op_valid) << op_entry));
    held = held | (32'(op_valid) << op_entry);
    for (int stage = 0; stage < 6; stage++) begin
      held_twice = held_twice | (held & (32'(rmw_valid[stage]) << rmw_entry[stage]));
      held = held | (32'(rmw_valid[stage]) << rmw_entry[stage]);
    end

    // waiting entries are busy and have waiters, and within a bank their rows differ
    coalescer_consistent = (coalescer_waiting_q & ~coalescer_busy_q) == 32'd0;
    for (int entry = 0; entry < 32; entry++) begin
      if (coalescer_waiting_q[entry] && coalescer_mask_q[entry] == 32'd0) begin
        coalescer_consistent = 1'b0;
      end
    end
    for (int first = 0; first < 32; first++) begin
      for (int second = first + 1; second < 32; second++) begin
        if (first / 8 == second / 8 && coalescer_waiting_q[first] && coalescer_waiting_q[second]
            && coalescer_row_q[first] == coalescer_row_q[second]) begin
          coalescer_consistent = 1'b0;
        end
      end
    end

    // buffer entries are valid exactly while they have waiters, their waiters are pending and held once, at
    // most one entry is released and it is no longer valid, and each valid or released entry has its own
    // coalescer entry, busy and no longer waiting
    buffer_consistent = $onehot0(buffer_released_q) && (buffer_released_q & buffer_valid_q) == '0;
    buffered = '0;
    buffered_twice = '0;
    for (int buffer = 0; buffer < DEPTH; buffer++) begin
      buffered_twice = buffered_twice | (buffered & buffer_waiter_q[buffer]);
      buffered = buffered | buffer_waiter_q[buffer];
      if ((buffer_waiter_q[buffer] != 32'd0) != buffer_valid_q[buffer]) begin
        buffer_consistent = 1'b0;
      end
      if ((buffer_valid_q[buffer] || buffer_released_q[buffer])
          && !(coalescer_busy_q[buffer_entry_q[buffer]] && !coalescer_waiting_q[buffer_entry_q[buffer]])) begin
        buffer_consistent = 1'b0;
      end
      for (int other = buffer + 1; other < DEPTH; other++) begin
        if ((buffer_valid_q[buffer] || buffer_released_q[buffer]) && (buffer_valid_q[other] || buffer_released_q[other])
            && buffer_entry_q[buffer] == buffer_entry_q[other]) begin
          buffer_consistent = 1'b0;
        end
      end
    end
    if (buffered_twice != 32'd0 || (buffered & ~buffer_pending_q) != 32'd0) begin
      buffer_consistent = 1'b0;
    end

    invariant = tracker_ordered
             && coalescer_consistent
             && buffer_consistent
             && held_twice == 32'd0
             && (held & ~live) == 32'd0
             && rmw_busy_q == (rmw_valid != 6'd0);
  end

  // The start state is any state in which the invariant holds, and every later state must keep it
  initial begin
    assume (invariant);
  end

  always_comb begin
    assert (invariant && original_back_empty == mutant_back_empty);
  end

endmodule
