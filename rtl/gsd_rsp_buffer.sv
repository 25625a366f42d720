// Response buffer: the tile's response register and DEPTH buffered rows, each with the waiters still to be fanned
// out. A registered response whose coalescer entry is waiting takes a free buffer entry and a copy of the entry's
// waiter mask; any other response is dropped as stale. The fan-out clears a waiter bit per issue, and the issue
// of an entry's last waiter frees the buffer entry. Each freed entry and each dropped response returns one
// credit, at most one pulse a cycle.
module gsd_rsp_buffer #(
  parameter int DEPTH = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    rsp_valid,
  input  logic [4:0]              rsp_entry,
  input  logic [255:0]            rsp_data,
  output logic                    rsp_credit,

  output logic                    arrive_valid,
  output logic [4:0]              arrive_entry,
  input  logic                    arrive_waiting,
  input  logic [31:0]             arrive_mask,

  input  logic [31:0]             issue_waiter,
  input  logic [DEPTH-1:0]        issue_buffer,
  output logic [DEPTH-1:0][31:0]  waiters,
  output logic [31:0]             pending,
  output logic [DEPTH-1:0][255:0] rows,

  output logic                    stale,
  output logic                    empty
);

  // Response register
  logic         rsp_valid_q;
  logic [4:0]   rsp_entry_q;
  logic [255:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_entry_q <= '0;
      rsp_data_q <= '0;
    end else begin
      rsp_valid_q <= rsp_valid;
      rsp_entry_q <= rsp_entry;
      rsp_data_q <= rsp_data;
    end
  end

  assign arrive_valid = rsp_valid_q;
  assign arrive_entry = rsp_entry_q;

  // Buffer entries
  logic [DEPTH-1:0]        valid_q;
  logic [DEPTH-1:0][31:0]  waiter_q;
  logic [DEPTH-1:0][255:0] data_q;
  logic [31:0]             pending_q;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        release_select;
  logic [DEPTH-1:0]        has_waiter;
  logic                    accept;
  logic                    drop;

  assign accept = rsp_valid_q && arrive_waiting;
  assign drop = rsp_valid_q && !arrive_waiting;

  // A buffer entry with one waiter left is released by the issue of that waiter
  function automatic logic single(input logic [31:0] mask);
    logic [31:0] below;
    below = mask;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return (mask & (below << 1)) == 32'd0;
  endfunction

  always_comb begin
    write_select = '0;
    for (int buffer = DEPTH - 1; buffer >= 0; buffer--) begin
      if (!valid_q[buffer]) begin
        write_select = '0;
        write_select[buffer] = 1'b1;
      end
    end
    for (int buffer = 0; buffer < DEPTH; buffer++) begin
      release_select[buffer] = issue_buffer[buffer] && single(waiter_q[buffer]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      waiter_q <= '0;
      data_q <= '0;
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~issue_waiter) | (accept ? arrive_mask : 32'd0);
      for (int buffer = 0; buffer < DEPTH; buffer++) begin
        // Row data are written into the free entry ahead of the stale check
        if (rsp_valid_q && write_select[buffer]) begin
          data_q[buffer] <= rsp_data_q;
        end
        if (accept && write_select[buffer]) begin
          valid_q[buffer] <= 1'b1;
          waiter_q[buffer] <= arrive_mask;
        end else begin
          waiter_q[buffer] <= waiter_q[buffer] & ~issue_waiter;
          if (release_select[buffer]) begin
            valid_q[buffer] <= 1'b0;
          end
        end
      end
    end
  end

  assign waiters = waiter_q;
  assign pending = pending_q;
  assign rows = data_q;
  assign empty = (valid_q == '0);

  // Credit return
  // The release comes late in the cycle, so it only selects between two counts formed without it.
  logic [2:0] credit_owed_q;
  logic [2:0] credit_base;
  logic       release_any;

  assign credit_base = credit_owed_q + 3'(drop);
  assign release_any = |release_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed_q <= '0;
      rsp_credit <= 1'b0;
      stale <= 1'b0;
    end else begin
      rsp_credit <= release_any || (credit_base != 3'd0);
      if (release_any) begin
        credit_owed_q <= credit_base;
      end else if (credit_base != 3'd0) begin
        credit_owed_q <= credit_base - 3'd1;
      end
      stale <= drop;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < DEPTH; buffer++) begin
      has_waiter[buffer] = (waiter_q[buffer] != 32'd0);
    end
  end

  valid_with_waiters: assert property (@(posedge clk) disable iff (!rst_n)
    valid_q == has_waiter);

  room_for_response: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid_q |-> !(&valid_q));

endmodule
