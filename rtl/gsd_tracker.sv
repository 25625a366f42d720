// Tracker: 32 entries in index order, each holding the destination slot, the last flag and a done bit.
// The index in the lookup register takes the entry at the tail when the coalescer takes it, the RMW unit marks
// an entry done when it accepts the entry's op, and the entry at the head retires when it is done, one a cycle,
// which gives the core its completion pulses in index order.
module gsd_tracker (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             look_valid,
  input  logic [4:0]       look_slot,
  input  logic             look_last,
  input  logic             look_take,

  input  logic             done_valid,
  input  logic [4:0]       done_entry,

  output logic [4:0]       tail,
  output logic [31:0]      from_head,
  output logic             full,
  output logic             empty,
  output logic [5:0]       occupancy,
  output logic [31:0][4:0] slots,

  output logic             retire_valid,
  output logic             retire_last
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]      valid_q;
  logic [ENTRIES-1:0]      done_q;
  logic [ENTRIES-1:0]      last_q;
  logic [ENTRIES-1:0][4:0] slot_q;
  logic [4:0]              tail_q;
  logic [4:0]              head_q;
  logic [5:0]              count_q;
  logic [31:0]             from_head_q;

  logic       retire;
  logic [5:0] count_after_retire;
  logic [5:0] count_after_take;

  // The take is late in the cycle, so it selects between counts formed without it
  assign count_after_retire = count_q - 6'(retire);
  assign count_after_take = count_q + 6'd1 - 6'(retire);
  assign full = count_q[5];
  assign empty = (count_q == 6'd0);
  // The head retires in the cycle its done arrives
  assign retire = valid_q[head_q] && (done_q[head_q] || (done_valid && (done_entry == head_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      done_q <= '0;
      last_q <= '0;
      slot_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      count_q <= '0;
      from_head_q <= '1;
      retire_valid <= 1'b0;
      retire_last <= 1'b0;
    end else begin
      // The tail entry is free unless the tracker is full, so its fields are written ahead of the take.
      if (look_valid && !full) begin
        slot_q[tail_q] <= look_slot;
        last_q[tail_q] <= look_last;
      end
      if (look_take) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 5'd1;
      end

      if (done_valid && !(retire && (done_entry == head_q))) begin
        done_q[done_entry] <= 1'b1;
      end

      if (retire) begin
        valid_q[head_q] <= 1'b0;
        done_q[head_q] <= 1'b0;
        head_q <= head_q + 5'd1;
        from_head_q <= (head_q == 5'd31) ? '1 : from_head_q << 1;
      end
      retire_valid <= retire;
      retire_last <= retire && last_q[head_q];

      count_q <= look_take ? count_after_take : count_after_retire;
    end
  end

  assign tail = tail_q;
  assign from_head = from_head_q;
  assign occupancy = count_q;
  assign slots = slot_q;

  take_with_room: assert property (@(posedge clk) disable iff (!rst_n)
    look_take |-> !full && !valid_q[tail_q]);

  done_once: assert property (@(posedge clk) disable iff (!rst_n)
    done_valid |-> valid_q[done_entry] && !done_q[done_entry]);

endmodule
