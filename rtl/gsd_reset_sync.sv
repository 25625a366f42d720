// Reset synchronizer: asserts asynchronously, releases on the second clock edge, bypassed in test mode
module gsd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass built from kit cells. Left to synthesis, the multiplexer was mapped with a
  // redundant term (arst_n OR stage2) that joined the raw reset to the output with test_mode low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
