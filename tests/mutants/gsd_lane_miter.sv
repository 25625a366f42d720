// Reduction lane beside its mutated copy, for an equivalence proof
module gsd_lane_miter (
  input logic        clk,
  input logic        fmt_bf16,
  input logic [31:0] addend_a,
  input logic [31:0] addend_b
);

  logic [31:0] original_sum_next;
  logic [31:0] original_sum;
  logic [31:0] mutant_sum_next;
  logic [31:0] mutant_sum;
  logic [1:0]  cycles = 2'd0;

  gsd_lane u_original (
    .clk      (clk),
    .fmt_bf16 (fmt_bf16),
    .addend_a (addend_a),
    .addend_b (addend_b),
    .sum_next (original_sum_next),
    .sum      (original_sum)
  );

  gsd_lane_mutant u_mutant (
    .clk      (clk),
    .fmt_bf16 (fmt_bf16),
    .addend_a (addend_a),
    .addend_b (addend_b),
    .sum_next (mutant_sum_next),
    .sum      (mutant_sum)
  );

  // Both copies start from any register state. The stage registers agree after one clock and
  // the sum registers after two. The format is free in every cycle, so a format change between
  // an operand and its result is covered, which is where the isolated adders' operands show.
  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles >= 2'd1) begin
      assert (original_sum_next == mutant_sum_next);
    end
  end

  always_comb begin
    if (cycles == 2'd2) begin
      assert (original_sum == mutant_sum);
    end
  end

endmodule
