// Response buffer and fan-out beside a copy with the mutated buffer, for an equivalence proof
module gsd_rsp_fanout_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               rsp_valid,
  input logic [4:0]         rsp_entry,
  input logic [255:0]       rsp_data,
  input logic               arrive_waiting,
  input logic [31:0]        arrive_mask,
  input logic [31:0][4:0]   slots,
  input logic [31:0]        from_head,
  input logic               op_ready
);

  localparam int DEPTH = 6;

  // Outputs of each copy to the rest of the tile
  typedef struct packed {
    logic         rsp_credit;
    logic         arrive_valid;
    logic [4:0]   arrive_entry;
    logic         stale;
    logic         empty;
    logic         op_valid;
    logic [4:0]   op_slot;
    logic [4:0]   op_entry;
    logic [255:0] op_data;
  } seen_t;

  seen_t original;
  seen_t mutant;

  logic [DEPTH-1:0][31:0]  original_waiters;
  logic [31:0]             original_pending;
  logic [DEPTH-1:0][255:0] original_rows;
  logic [31:0]             original_issue_waiter;
  logic [DEPTH-1:0]        original_issue_buffer;
  logic [DEPTH-1:0][31:0]  mutant_waiters;
  logic [31:0]             mutant_pending;
  logic [DEPTH-1:0][255:0] mutant_rows;
  logic [31:0]             mutant_issue_waiter;
  logic [DEPTH-1:0]        mutant_issue_buffer;

  gsd_rsp_buffer u_original_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .rsp_credit     (original.rsp_credit),
    .arrive_valid   (original.arrive_valid),
    .arrive_entry   (original.arrive_entry),
    .arrive_waiting (arrive_waiting),
    .arrive_mask    (arrive_mask),
    .issue_waiter   (original_issue_waiter),
    .issue_buffer   (original_issue_buffer),
    .waiters        (original_waiters),
    .pending        (original_pending),
    .rows           (original_rows),
    .stale          (original.stale),
    .empty          (original.empty)
  );

  gsd_fanout u_original_fanout (
    .clk          (clk),
    .rst_n        (rst_n),
    .waiters      (original_waiters),
    .pending      (original_pending),
    .rows         (original_rows),
    .slots        (slots),
    .from_head    (from_head),
    .issue_waiter (original_issue_waiter),
    .issue_buffer (original_issue_buffer),
    .op_valid     (original.op_valid),
    .op_ready     (op_ready),
    .op_slot      (original.op_slot),
    .op_entry     (original.op_entry),
    .op_data      (original.op_data)
  );

  gsd_rsp_buffer_mutant u_mutant_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .rsp_credit     (mutant.rsp_credit),
    .arrive_valid   (mutant.arrive_valid),
    .arrive_entry   (mutant.arrive_entry),
    .arrive_waiting (arrive_waiting),
    .arrive_mask    (arrive_mask),
    .issue_waiter   (mutant_issue_waiter),
    .issue_buffer   (mutant_issue_buffer),
    .waiters        (mutant_waiters),
    .pending        (mutant_pending),
    .rows           (mutant_rows),
    .stale          (mutant.stale),
    .empty          (mutant.empty)
  );

  gsd_fanout u_mutant_fanout (
    .clk          (clk),
    .rst_n        (rst_n),
    .waiters      (mutant_waiters),
    .pending      (mutant_pending),
    .rows         (mutant_rows),
    .slots        (slots),
    .from_head    (from_head),
    .issue_waiter (mutant_issue_waiter),
    .issue_buffer (mutant_issue_buffer),
    .op_valid     (mutant.op_valid),
    .op_ready     (op_ready),
    .op_slot      (mutant.op_slot),
    .op_entry     (mutant.op_entry),
    .op_data      (mutant.op_data)
  );

  // Registers of both copies
  // The script drives these wires from the flattened copies' registers, because the reader takes no
  // hierarchical names.
  (* keep *) logic                    original_rsp_valid_q;
  (* keep *) logic [4:0]              original_rsp_entry_q;
  (* keep *) logic [255:0]            original_rsp_data_q;
  (* keep *) logic [DEPTH-1:0]        original_valid_q;
  (* keep *) logic [DEPTH-1:0][31:0]  original_waiter_q;
  (* keep *) logic [DEPTH-1:0][255:0] original_data_q;
  (* keep *) logic [31:0]             original_pending_q;
  (* keep *) logic [2:0]              original_credit_owed_q;
  (* keep *) logic [31:0]             original_same_slot_q;
  (* keep *) logic                    mutant_rsp_valid_q;
  (* keep *) logic [4:0]              mutant_rsp_entry_q;
  (* keep *) logic [255:0]            mutant_rsp_data_q;
  (* keep *) logic [DEPTH-1:0]        mutant_valid_q;
  (* keep *) logic [DEPTH-1:0][31:0]  mutant_waiter_q;
  (* keep *) logic [DEPTH-1:0][255:0] mutant_data_q;
  (* keep *) logic [31:0]             mutant_pending_q;
  (* keep *) logic [2:0]              mutant_credit_owed_q;
  (* keep *) logic [31:0]             mutant_same_slot_q;

  // Invariant
  // Both copies hold the same state, except for the row of a free buffer entry. A buffer entry with
  // waiters is valid, so the fan-out never reads the row of a free one. The fan-out's op register, the
  // credit and stale flags are compared as outputs.
  logic agree;
  logic waiters_valid;

  always_comb begin
    agree = original_rsp_valid_q == mutant_rsp_valid_q
         && original_rsp_entry_q == mutant_rsp_entry_q
         && original_rsp_data_q == mutant_rsp_data_q
         && original_valid_q == mutant_valid_q
         && original_waiter_q == mutant_waiter_q
         && original_pending_q == mutant_pending_q
         && original_credit_owed_q == mutant_credit_owed_q
         && original_same_slot_q == mutant_same_slot_q
         && original == mutant;
    waiters_valid = 1'b1;
    for (int buffer = 0; buffer < DEPTH; buffer++) begin
      if (original_valid_q[buffer] && original_data_q[buffer] != mutant_data_q[buffer]) begin
        agree = 1'b0;
      end
      if (original_waiter_q[buffer] != 32'd0 && !original_valid_q[buffer]) begin
        waiters_valid = 1'b0;
      end
    end
  end

  // The start state is any state in which the invariant holds, and every later state must keep it. One
  // assertion holds both, because the prover takes far longer over two.
  initial begin
    assume (agree && waiters_valid);
  end

  always_comb begin
    assert (agree && waiters_valid && original == mutant);
  end

endmodule
