// Read-modify-write pipeline that adds each issued row into its scratchpad slot, and the core's port to it.
// An op accepted in cycle 6 sends its slot to the scratchpad's address register in that cycle, has the read
// data in cycle 8, adds in the lanes in cycles 9 and 10 and writes in cycle 11. Ops on one slot issued two to
// four cycles apart see each other's sums through the forward multiplexer ahead of the operand register, the
// newest first. With four lanes an op makes two passes, low half then high half, and op_ready is low in the
// cycle of the second pass.
module gsd_rmw #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fmt_bf16,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [4:0]   op_slot,
  input  logic [4:0]   op_entry,
  input  logic [255:0] op_data,
  output logic         done_valid,
  output logic [4:0]   done_entry,
  output logic         busy,
  input  logic         spm_valid,
  input  logic         spm_write,
  input  logic [6:0]   spm_addr,
  input  logic [63:0]  spm_wdata,
  output logic         spm_rvalid,
  output logic [63:0]  spm_rdata
);

  localparam int WIDTH = 32 * LANES;
  localparam int PASSES = 256 / WIDTH;
  localparam int BUFFERS = 3;

  logic accept;

  assign accept = op_valid & op_ready;

  // op data buffer, one entry written per accepted op and read in cycle 8 into the addend register
  logic [BUFFERS-1:0] write_buffer;
  logic [255:0]       buffer_data [BUFFERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= BUFFERS'(1);
    end else if (accept) begin
      write_buffer <= {write_buffer[BUFFERS-2:0], write_buffer[BUFFERS-1]};
    end
  end

  for (genvar i = 0; i < BUFFERS; i++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] entry_q;

    gsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & write_buffer[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry_q <= op_data;
    end

    assign buffer_data[i] = entry_q;
  end

  // passes entering the pipeline
  logic               pass_valid;
  logic [4:0]         pass_slot;
  logic [BUFFERS-1:0] pass_buffer;
  logic               pass_high;

  if (PASSES == 2) begin : g_two_pass
    logic               second;
    logic [4:0]         held_slot;
    logic [BUFFERS-1:0] held_buffer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
        held_slot <= '0;
        held_buffer <= '0;
      end else begin
        second <= accept;
        if (accept) begin
          held_slot <= op_slot;
          held_buffer <= write_buffer;
        end
      end
    end

    assign op_ready = ~second;
    assign pass_valid = accept | second;
    assign pass_slot = second ? held_slot : op_slot;
    assign pass_buffer = second ? held_buffer : write_buffer;
    assign pass_high = second;
  end else begin : g_one_pass
    assign op_ready = 1'b1;
    assign pass_valid = op_valid;
    assign pass_slot = op_slot;
    assign pass_buffer = write_buffer;
    assign pass_high = 1'b0;
  end

  // control pipeline, cycles 6 to 11
  logic               valid6;
  logic               valid7;
  logic               valid8;
  logic               valid9;
  logic               valid10;
  logic               valid11;
  logic [4:0]         slot6;
  logic [4:0]         slot7;
  logic [4:0]         slot8;
  logic [4:0]         slot9;
  logic [4:0]         slot10;
  logic [4:0]         slot11;
  logic               high6;
  logic               high7;
  logic               high8;
  logic               high9;
  logic               high10;
  logic               high11;
  logic [BUFFERS-1:0] buffer6;
  logic [BUFFERS-1:0] buffer7;
  logic [BUFFERS-1:0] buffer8;
  logic               hit2;
  logic               hit3;
  logic               hit4;
  logic               forward2;
  logic               forward3;
  logic               forward4;
  logic               from_read;
  logic               busy_q;

  // The accepted pass is cycle 6, so its slot goes to the scratchpad's address register at once
  assign valid6 = pass_valid;
  assign slot6 = pass_slot;
  assign high6 = pass_high;
  assign buffer6 = pass_buffer;

  // window compare in cycle 7 against the passes two, three and four cycles ahead, as one-hot selects
  assign hit2 = valid9 & (slot9 == slot7) & (high9 == high7);
  assign hit3 = valid10 & (slot10 == slot7) & (high10 == high7);
  assign hit4 = valid11 & (slot11 == slot7) & (high11 == high7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
      valid11 <= 1'b0;
      slot7 <= '0;
      slot8 <= '0;
      slot9 <= '0;
      slot10 <= '0;
      slot11 <= '0;
      high7 <= 1'b0;
      high8 <= 1'b0;
      high9 <= 1'b0;
      high10 <= 1'b0;
      high11 <= 1'b0;
      buffer7 <= '0;
      buffer8 <= '0;
      forward2 <= 1'b0;
      forward3 <= 1'b0;
      forward4 <= 1'b0;
      from_read <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= valid8;
      valid10 <= valid9;
      valid11 <= valid10;
      slot7 <= slot6;
      slot8 <= slot7;
      slot9 <= slot8;
      slot10 <= slot9;
      slot11 <= slot10;
      high7 <= high6;
      high8 <= high7;
      high9 <= high8;
      high10 <= high9;
      high11 <= high10;
      buffer7 <= buffer6;
      buffer8 <= buffer7;
      forward2 <= valid7 & hit2;
      forward3 <= valid7 & ~hit2 & hit3;
      forward4 <= valid7 & ~hit2 & ~hit3 & hit4;
      from_read <= valid7 & ~hit2 & ~hit3 & ~hit4;
      busy_q <= pass_valid | valid7 | valid8 | valid9 | valid10;
    end
  end

  // The tracker entry is released as its op is accepted, which frees it five cycles before the write. The
  // op carries its own slot and data from here, and busy keeps the tile from reading empty until the write.
  assign busy = busy_q;
  assign done_valid = accept;
  assign done_entry = op_entry;

  // format, registered beside the lanes
  logic fmt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmt_q <= 1'b0;
    end else begin
      fmt_q <= fmt_bf16;
    end
  end

  // scratchpad ports, used by the passes and the core
  logic             spm_read;
  logic [4:0]       read_slot;
  logic [255:0]     read_data;
  logic             write_enable;
  logic [4:0]       write_slot;
  logic [3:0]       pass_mask;
  logic [3:0]       write_mask;
  logic [255:0]     write_data;
  logic [WIDTH-1:0] sum;

  assign spm_read = valid6 | (spm_valid & ~spm_write);
  assign read_slot = valid6 ? slot6 : spm_addr[6:2];
  assign pass_mask = (PASSES == 2) ? (high11 ? 4'b1100 : 4'b0011) : 4'b1111;
  assign write_enable = valid11 | (spm_valid & spm_write);
  assign write_slot = valid11 ? slot11 : spm_addr[6:2];
  assign write_mask = valid11 ? pass_mask : 4'(1) << spm_addr[1:0];
  assign write_data = valid11 ? {PASSES{sum}} : {4{spm_wdata}};

  gsd_spm #(
    .ROWS  (32),
    .WIDTH (256)
  ) u_spm (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (spm_read),
    .rd_addr (read_slot),
    .rd_data (read_data),
    .wr_en   (write_enable),
    .wr_addr (write_slot),
    .wr_mask (write_mask),
    .wr_data (write_data)
  );

  // core read return
  logic       core_read1;
  logic       core_read2;
  logic [1:0] core_word1;
  logic [1:0] core_word2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_read1 <= 1'b0;
      core_read2 <= 1'b0;
      core_word1 <= '0;
      core_word2 <= '0;
    end else begin
      core_read1 <= spm_valid & ~spm_write;
      core_read2 <= core_read1;
      core_word1 <= spm_addr[1:0];
      core_word2 <= core_word1;
    end
  end

  assign spm_rvalid = core_read2;
  assign spm_rdata = read_data[64*core_word2 +: 64];

  // the pass's half of the row and of the op data
  logic [255:0]     addend_row;
  logic [WIDTH-1:0] read_part;
  logic [WIDTH-1:0] addend_next;

  always_comb begin
    addend_row = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      addend_row = addend_row | (buffer_data[i] & {256{buffer8[i]}});
    end
  end

  if (PASSES == 2) begin : g_half
    assign read_part = high8 ? read_data[255:128] : read_data[127:0];
    assign addend_next = high8 ? addend_row[255:128] : addend_row[127:0];
  end else begin : g_full
    assign read_part = read_data;
    assign addend_next = addend_row;
  end

  // forward multiplexer, operand and addend registers
  logic             operand_clk;
  logic [WIDTH-1:0] sum_next;
  logic [WIDTH-1:0] written;
  logic [WIDTH-1:0] operand_next;
  logic [WIDTH-1:0] operand;
  logic [WIDTH-1:0] addend;

  assign operand_next = ({WIDTH{forward2}} & sum_next) | ({WIDTH{forward3}} & sum) | ({WIDTH{forward4}} & written)
                      | ({WIDTH{from_read}} & read_part);

  gsd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid8),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
    addend <= addend_next;
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gsd_lane u_lane (
      .clk      (clk),
      .fmt_bf16 (fmt_q),
      .addend_a (operand[32*l +: 32]),
      .addend_b (addend[32*l +: 32]),
      .sum_next (sum_next[32*l +: 32]),
      .sum      (sum[32*l +: 32])
    );
  end

  // sum of the pass written in the previous cycle, for the pass four cycles behind it
  logic written_clk;

  gsd_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (valid11),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written <= sum;
  end

  // only four and eight lanes are built
  property supported_lanes;
    @(posedge clk) LANES == 4 || LANES == 8;
  endproperty

  // the fan-out never issues one slot in consecutive cycles, and the core port is used only while idle
  property no_consecutive_slot;
    @(posedge clk) disable iff (!rst_n) accept && valid7 && !high7 |-> op_slot != slot7;
  endproperty

  property core_access_idle;
    @(posedge clk) disable iff (!rst_n) spm_valid |-> !op_valid && !busy;
  endproperty

  assert property (supported_lanes);
  assert property (no_consecutive_slot);
  assert property (core_access_idle);

endmodule
