// Binary32 adder beside its mutated copy, for an equivalence proof
module gsd_lane_add_miter (
  input logic        clk,
  input logic [31:0] addend_a,
  input logic [31:0] addend_b
);

  logic [31:0] original_result;
  logic [31:0] mutant_result;
  logic        started = 1'b0;

  gsd_lane_add #(.FRAC(23)) u_original (
    .clk      (clk),
    .addend_a (addend_a),
    .addend_b (addend_b),
    .result   (original_result)
  );

  gsd_lane_add_mutant #(.FRAC(23)) u_mutant (
    .clk      (clk),
    .addend_a (addend_a),
    .addend_b (addend_b),
    .result   (mutant_result)
  );

  // Both copies start from any register state, so the results are compared once one clock
  // has loaded the same operands into both stage registers.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (original_result == mutant_result);
    end
  end

endmodule
