// Response allocator: matches the four ports to the eight tiles every cycle from the ports' held-flit
// thresholds, registered here, and the tile credits, which it counts. The ports take their turn in an
// order that rotates each cycle; each port takes the first tile after its own round-robin pointer among
// the tiles it holds a flit for, that have a credit and that no earlier port took.
module gsd_rsp_alloc #(
  parameter int PORTS = 4,
  parameter int TILES = 8,
  parameter int RSP_CREDITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [PORTS-1:0][7:0] held_one,
  input  logic [PORTS-1:0][7:0] held_two,
  input  logic [PORTS-1:0][7:0] held_three,
  input  logic [TILES-1:0]      rsp_credit,
  output logic [PORTS-1:0][7:0] pick_tile
);

  localparam int COUNT_BITS = $clog2(RSP_CREDITS + 1);

  // Tile credits. The count lags the match by a cycle: credit_count_q still holds the tiles
  // taken in the last cycle (taken_q), so the match only has to reach a register, and the
  // count and its flags are updated from registers alone.
  logic [TILES-1:0]      credit_in_q;
  logic [TILES-1:0]      taken_q;
  logic [COUNT_BITS-1:0] credit_count_q [TILES];
  logic [COUNT_BITS-1:0] next_count [TILES];
  logic [TILES-1:0]      one_left_q;
  logic [TILES-1:0]      two_left_q;
  logic [TILES-1:0]      tile_free;
  logic [TILES-1:0]      allocated;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_free[t] = credit_in_q[t] | (taken_q[t] ? two_left_q[t] : one_left_q[t]);
      next_count[t] = credit_count_q[t] - COUNT_BITS'(taken_q[t]) + COUNT_BITS'(credit_in_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      taken_q <= '0;
      one_left_q <= '1;
      two_left_q <= RSP_CREDITS > 1 ? '1 : '0;
      for (int t = 0; t < TILES; t++) begin
        credit_count_q[t] <= COUNT_BITS'(RSP_CREDITS);
      end
    end else begin
      credit_in_q <= rsp_credit;
      taken_q <= allocated;
      for (int t = 0; t < TILES; t++) begin
        credit_count_q[t] <= next_count[t];
        one_left_q[t] <= next_count[t] != '0;
        two_left_q[t] <= next_count[t] > COUNT_BITS'(1);
      end
    end
  end

  // Held-flit thresholds, registered at the centre
  logic [7:0] one_q [PORTS];
  logic [7:0] two_q [PORTS];
  logic [7:0] three_q [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        one_q[p] <= 8'd0;
        two_q[p] <= 8'd0;
        three_q[p] <= 8'd0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        one_q[p] <= held_one[p];
        two_q[p] <= held_two[p];
        three_q[p] <= held_three[p];
      end
    end
  end

  // The thresholds left their port a cycle ago, before the reads of the last two picks took effect there
  // (previous_q was read in the last cycle, and pick_q is being read now). So each of those picks needs one more
  // held flit for its tile before the port can be picked for that tile again.
  logic [7:0] pick_q [PORTS];
  logic [7:0] previous_q [PORTS];
  logic [7:0] has_tile [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < 8; t++) begin
        case ({pick_q[p][t], previous_q[p][t]})
          2'b00:   has_tile[p][t] = one_q[p][t];
          2'b11:   has_tile[p][t] = three_q[p][t];
          default: has_tile[p][t] = two_q[p][t];
        endcase
      end
    end
  end

  // Allocator
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] upper);
    logic [7:0] high;
    logic [7:0] pick;
    high = request & upper;
    if (high != 8'd0) begin
      pick = high & (~high + 8'd1);
    end else begin
      pick = request & (~request + 8'd1);
    end
    return pick;
  endfunction

  // One chain for each port order, chosen by the rotation afterwards, so that the rotation stays off the
  // chain itself.
  logic [PORTS-1:0] order_q;
  logic [7:0]       last_q [PORTS];
  logic [7:0]       upper [PORTS];
  logic [7:0]       chain_pick [PORTS][PORTS];
  logic [7:0]       match [PORTS];

  // Tiles after the last pick, or all tiles before the first
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      upper[p] = 8'd0;
      for (int t = 1; t < 8; t++) begin
        upper[p][t] = upper[p][t-1] | last_q[p][t-1];
      end
      if (last_q[p] == 8'd0) begin
        upper[p] = 8'hff;
      end
    end
  end

  always_comb begin
    for (int first = 0; first < PORTS; first++) begin
      logic [7:0] free;
      free = tile_free;
      for (int k = 0; k < PORTS; k++) begin
        chain_pick[first][(first + k) % PORTS] = round_robin(has_tile[(first + k) % PORTS] & free,
                                                             upper[(first + k) % PORTS]);
        free = free & ~chain_pick[first][(first + k) % PORTS];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      match[p] = 8'd0;
      for (int first = 0; first < PORTS; first++) begin
        match[p] = match[p] | ({8{order_q[first]}} & chain_pick[first][p]);
      end
    end
  end

  always_comb begin
    allocated = '0;
    for (int p = 0; p < PORTS; p++) begin
      allocated = allocated | match[p];
    end
  end

  // The allocator's own copy of the picks, for the count of picks in flight. The ports register the picks
  // themselves, so the pick register is not on the way from the centre to a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        pick_q[p] <= 8'd0;
        previous_q[p] <= 8'd0;
      end
    end else begin
      pick_q <= match;
      previous_q <= pick_q;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pick_tile[p] = match[p];
    end
  end

  // Pointers: the rotation is one-hot, and each port keeps its last pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_q <= PORTS'(1);
      for (int p = 0; p < PORTS; p++) begin
        last_q[p] <= 8'd0;
      end
    end else begin
      order_q <= {order_q[PORTS-2:0], order_q[PORTS-1]};
      for (int p = 0; p < PORTS; p++) begin
        if (match[p] != 8'd0) begin
          last_q[p] <= match[p];
        end
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        assert (credit_count_q[t] >= COUNT_BITS'(taken_q[t]));
        assert (credit_count_q[t] - COUNT_BITS'(taken_q[t]) <= COUNT_BITS'(RSP_CREDITS));
        assert (one_left_q[t] == (credit_count_q[t] != '0));
        assert (two_left_q[t] == (credit_count_q[t] > COUNT_BITS'(1)));
        assert (!(allocated[t] && !tile_free[t]));
        assert (!(credit_in_q[t] && !allocated[t]
                  && credit_count_q[t] - COUNT_BITS'(taken_q[t]) == COUNT_BITS'(RSP_CREDITS)));
      end
    end
  end

endmodule
