// Response crossbar: the allocator at the band's centre and one tap per tile on the response buses. The picks
// cross half the band and are registered at the ports, which read the picked flits onto the buses in the next
// cycle, and at the taps, which select their bus in the cycle after.
module gsd_rsp_xbar #(
  parameter int PORTS = 4,
  parameter int TILES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   held_one [PORTS],
  input  logic [7:0]   held_two [PORTS],
  input  logic [7:0]   held_three [PORTS],
  output logic [7:0]   pick_tile [PORTS],

  input  logic [PORTS-1:0] bus_valid,
  input  logic [7:0]       bus_tag [PORTS],
  input  logic [255:0]     bus_data [PORTS],

  input  logic [TILES-1:0] rsp_credit,
  output logic [TILES-1:0] rsp_valid,
  output logic [4:0]       rsp_entry [TILES],
  output logic [255:0]     rsp_data [TILES]
);

  logic [7:0]             match [PORTS];
  logic [PORTS-1:0][7:0] held_one_word;
  logic [PORTS-1:0][7:0] held_two_word;
  logic [PORTS-1:0][7:0] held_three_word;
  logic [PORTS-1:0][7:0] match_word;

  // Allocator, synthesized as a unit of its own, so its ports are plain words
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_one_word[p] = held_one[p];
      held_two_word[p] = held_two[p];
      held_three_word[p] = held_three[p];
      match[p] = match_word[p];
    end
  end

  gsd_rsp_alloc u_alloc (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_one   (held_one_word),
    .held_two   (held_two_word),
    .held_three (held_three_word),
    .rsp_credit (rsp_credit),
    .pick_tile  (match_word)
  );

  assign pick_tile = match;

  // Taps. The response buses have no repeater register, because the allocator has taken the pipeline's spare
  // stage.
  for (genvar t = 0; t < TILES; t++) begin : g_tap
    logic [PORTS-1:0] select_q;

    // Each tap registers its own copy of the picks, so that the select's fanout to the tap's multiplexer
    // starts beside the tap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= '0;
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          select_q[p] <= match[p][t];
        end
      end
    end

    gsd_rsp_tap #(
      .PORTS (PORTS),
      .TILE  (3'(t))
    ) u_tap (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .bus_select (select_q),
      .bus_valid  (bus_valid),
      .bus_tag    (bus_tag),
      .bus_data   (bus_data),
      .rsp_valid  (rsp_valid[t]),
      .rsp_entry  (rsp_entry[t]),
      .rsp_data   (rsp_data[t])
    );
  end

endmodule
