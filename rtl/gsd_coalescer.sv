// Coalescer: 4 banks of 8 pending row fetches, each with its row and a waiter mask over the tracker entries. An
// entry waits from its miss until its response is taken, when the mask moves to the response buffer and the entry
// is free for the bank's next miss. The index in the lookup register is compared against all entries of its bank
// in one cycle: a hit adds the new tracker entry to the waiter mask, a miss takes the first free entry of the bank
// and asks for a request. To keep the lookup shallow, the row and mask of each
// bank's first free entry are written whenever the bank is looked up, and only the state depends on the compare.
module gsd_coalescer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        look_valid,
  input  logic [31:0] look_row,
  input  logic [1:0]  look_bank,
  output logic        look_take,

  input  logic [4:0]  tracker_tail,
  input  logic        tracker_full,
  input  logic        credit_ok,

  output logic        request,
  output logic [4:0]  request_entry,

  input  logic        arrive_valid,
  input  logic [4:0]  arrive_entry,
  output logic        arrive_waiting,
  output logic [31:0] arrive_mask
);

  localparam int ENTRIES = 32;
  localparam int WAYS = 8;

  logic [ENTRIES-1:0]       waiting_q;
  logic [ENTRIES-1:0][31:0] row_q;
  logic [ENTRIES-1:0][31:0] mask_q;

  // Decodes of registered values
  logic [3:0]         bank_select;
  logic [31:0]        tail_onehot;
  logic [ENTRIES-1:0] arrive_onehot;

  always_comb begin
    bank_select = '0;
    bank_select[look_bank] = 1'b1;
    tail_onehot = '0;
    tail_onehot[tracker_tail] = 1'b1;
    arrive_onehot = '0;
    arrive_onehot[arrive_entry] = arrive_valid;
  end

  // First free entry of each bank
  logic [ENTRIES-1:0] first_free;
  logic [3:0]         bank_has_free;
  logic [3:0][2:0]    bank_free_way;

  always_comb begin
    first_free = '0;
    bank_has_free = '0;
    bank_free_way = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!waiting_q[bank*WAYS + way]) begin
          bank_has_free[bank] = 1'b1;
          bank_free_way[bank] = 3'(way);
        end
      end
      first_free[bank*WAYS + int'(bank_free_way[bank])] = bank_has_free[bank];
    end
  end

  // Compare
  // An entry whose response is in the response register this cycle no longer matches, because its waiter
  // mask is being copied into the response buffer at the same edge.
  logic [ENTRIES-1:0] hit;
  logic               hit_any;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = waiting_q[entry] && bank_select[entry / WAYS] && !arrive_onehot[entry]
                   && (row_q[entry] == look_row);
    end
  end

  assign hit_any = |hit;

  // Take or hold the index
  logic room;
  logic miss_ready;

  assign room = look_valid && !tracker_full;
  assign miss_ready = bank_has_free[look_bank] && credit_ok;
  assign look_take = room && (hit_any || miss_ready);
  assign request = room && !hit_any && miss_ready;
  assign request_entry = {look_bank, bank_free_way[look_bank]};

  // Entry update
  logic [ENTRIES-1:0] prepare;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] join_waiter;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      prepare[entry] = look_valid && first_free[entry] && bank_select[entry / WAYS];
      allocate[entry] = request && first_free[entry] && bank_select[entry / WAYS];
      join_waiter[entry] = room && hit[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      row_q <= '0;
      mask_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (prepare[entry]) begin
          row_q[entry] <= look_row;
          mask_q[entry] <= tail_onehot;
        end else if (join_waiter[entry]) begin
          mask_q[entry] <= mask_q[entry] | tail_onehot;
        end
        if (allocate[entry]) begin
          waiting_q[entry] <= 1'b1;
        end else if (arrive_onehot[entry]) begin
          waiting_q[entry] <= 1'b0;
        end
      end
    end
  end

  // Response lookup
  assign arrive_waiting = waiting_q[arrive_entry];
  assign arrive_mask = mask_q[arrive_entry];

endmodule
