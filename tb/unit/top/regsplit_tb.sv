// Register port against a core reset that falls inside the capture window of its clk-side flops
module regsplit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TILES = 8;
  localparam logic [31:0] ID = 32'h65D0_0100;
  localparam int REG_ACK_MAX = 8;
  localparam int RST_N_MIN = 272;
  localparam int CFG_RST_N_MIN = 4;
  localparam int LAST_EDGE = 20;
  localparam int SUBSETS = 10;
  localparam int KINDS = 6;

  // Clocks
  logic clk;
  logic cfg_clk;
  int cycle;

  initial begin
    clk = 1'b0;
    forever #455ps clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1234ps;
    forever #5000ps cfg_clk = ~cfg_clk;
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets
  logic cfg_rst_n;
  logic cfg_core_rst_n;
  logic core_rst_n;
  logic shadow_core_rst_n;

  gsd_reset_sync u_cfg_reset (.clk (cfg_clk), .arst_n (cfg_rst_n), .test_mode (1'b0), .rst_n_out (cfg_core_rst_n));

  // Two copies of the port
  //
  // Both see the same inputs except the core reset, which falls just before a clk edge for u_port and just
  // after it for u_shadow. Right after that edge a chosen set of u_port's clk-side registers takes u_shadow's
  // values, which gives a state that a fall inside those flops' capture window can leave. u_port then runs on
  // alone, and a cfg reset of both brings u_shadow back in step before the next split.
  logic             reg_req;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             creg_valid;
  logic             creg_rvalid;
  logic [31:0]      creg_rdata;
  logic [TILES-1:0] csr_valid;
  logic             csr_write;
  logic [5:0]       csr_addr;
  logic [31:0]      csr_wdata;
  logic [TILES-1:0] port_rvalid;
  logic [TILES-1:0] shadow_rvalid;
  logic [31:0]      stage_rdata_q [TILES];

  gsd_reg_port u_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_core_rst_n),
    .cfg_rst_pin_n (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .creg_valid    (creg_valid),
    .creg_rvalid   (creg_rvalid),
    .creg_rdata    (creg_rdata),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rvalid    (port_rvalid),
    .csr_rdata     (stage_rdata_q)
  );

  gsd_reg_port u_shadow (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_core_rst_n),
    .cfg_rst_pin_n (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .clk           (clk),
    .core_rst_n    (shadow_core_rst_n),
    .creg_valid    (),
    .creg_rvalid   (creg_rvalid),
    .creg_rdata    (creg_rdata),
    .csr_valid     (),
    .csr_write     (),
    .csr_addr      (),
    .csr_wdata     (),
    .csr_rvalid    (shadow_rvalid),
    .csr_rdata     (stage_rdata_q)
  );

  // Cluster registers behind their own reset register, as in gsd_cluster
  logic regs_rst_n_q;

  always @(posedge clk) begin
    regs_rst_n_q <= core_rst_n;
  end

  gsd_cluster_regs u_cluster_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n_q),
    .valid        (creg_valid),
    .write        (csr_write),
    .addr         (csr_addr),
    .wdata        (csr_wdata),
    .rvalid       (creg_rvalid),
    .rdata        (creg_rdata),
    .events       (8'd0),
    .req_sent     (4'd0),
    .rsp_received (4'd0),
    .cluster_id   ()
  );

  // Register stage of gsd_cluster between the port and the tiles
  logic [TILES-1:0] stage_valid_q;
  logic             stage_write_q;
  logic [5:0]       stage_addr_q;
  logic [31:0]      stage_wdata_q;
  logic [TILES-1:0] stage_rvalid_q;
  logic [TILES-1:0] tile_rvalid;
  logic [31:0]      tile_rdata [TILES];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid_q <= '0;
      stage_rvalid_q <= '0;
    end else begin
      stage_valid_q <= csr_valid;
      stage_rvalid_q <= tile_rvalid;
    end
    stage_write_q <= csr_write;
    stage_addr_q <= csr_addr;
    stage_wdata_q <= csr_wdata;
    stage_rdata_q <= tile_rdata;
  end

  // OLD_CORE_VIEW builds the bench against the port and top of a8edcac and earlier, which read the raw core
  // reset in core_up_q and in a mask on the returning valids. It must fail there.
`ifdef OLD_CORE_VIEW
  assign port_rvalid = stage_rvalid_q & {TILES{core_rst_n}};
  assign shadow_rvalid = stage_rvalid_q & {TILES{shadow_core_rst_n}};
`else
  assign port_rvalid = stage_rvalid_q;
  assign shadow_rvalid = stage_rvalid_q;
`endif

  // Tiles: answer two cycles after csr_valid, nothing while in reset
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        reset_n_q;
    logic [31:0] regs [64];
    logic [1:0]  valid_pipe;
    logic [31:0] data_pipe [2];

    always @(posedge clk) begin
      reset_n_q <= core_rst_n;
    end

    always @(posedge clk) begin
      if (!reset_n_q) begin
        for (int a = 0; a < 64; a++) begin
          regs[a] <= 32'd0;
        end
        valid_pipe <= 2'b00;
      end else begin
        valid_pipe <= {valid_pipe[0], stage_valid_q[t]};
        data_pipe[1] <= data_pipe[0];
        data_pipe[0] <= stage_write_q ? 32'd0 : regs[stage_addr_q];
        if (stage_valid_q[t] && stage_write_q) begin
          regs[stage_addr_q] <= stage_wdata_q;
        end
      end
    end

    assign tile_rvalid[t] = valid_pipe[1] & core_rst_n;
    assign tile_rdata[t] = data_pipe[1];
  end

  // Errors
  int errors;
  int hangs;
  int wrong_reads;
  int later_failures;
  int deposit_failures;
  string label;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t %s: %s", $time, label, message);
    end
  endfunction

  // Accesses made by u_port
  int accesses;

  always @(posedge clk) begin
    if (creg_valid || csr_valid != '0) begin
      accesses++;
    end
  end

  // reg_ack may rise only after reg_req, and fall only after reg_req has fallen
  logic ack_seen;
  logic req_seen;

  always @(posedge cfg_clk) begin
    if (reg_ack === 1'b1 && !ack_seen && !req_seen) begin
      fail("reg_ack rose without reg_req");
    end
    if (reg_ack === 1'b0 && ack_seen && req_seen && cfg_rst_n) begin
      fail("reg_ack fell while reg_req was high");
    end
    ack_seen <= reg_ack;
    req_seen <= reg_req;
  end

  initial begin
    #5ms;
    $display("ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Requester on the falling edge of cfg_clk, each edge of reg_ack within REG_ACK_MAX cycles
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
    int waited;
    string access;
    access = $sformatf("read %03x", addr);
    if (write) begin
      access = $sformatf("write %03x", addr);
    end
    done = 1'b0;
    rdata = 32'd0;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_ACK_MAX) begin
      @(negedge cfg_clk);
      waited++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack did not rise within %0d cfg_clk cycles of reg_req (%s)", REG_ACK_MAX, access));
      return;
    end

    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_ACK_MAX) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall within %0d cfg_clk cycles of reg_req (%s)", REG_ACK_MAX, access));
      return;
    end
    done = 1'b1;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, output bit done);
    logic [31:0] rdata;
    transfer(1'b0, addr, 32'd0, rdata, done);
    if (done && rdata !== value) begin
      fail($sformatf("read %03x gave %08x, expected %08x", addr, rdata, value));
      done = 1'b0;
    end
  endtask

  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (CFG_RST_N_MIN) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
  endtask

  // Clk-side registers of the port
  //
  // A mask bit set takes that bit from u_shadow. The state register is taken whole, since a cast is the only
  // legal write of one instance's enum from another's.
  typedef enum int {
    SUBSET_NONE,
    SUBSET_ALL,
    SUBSET_NAMED,
    SUBSET_RANDOM
  } subset_t;

  int taken;

  function automatic logic [31:0] split_mask(subset_t subset, bit named);
    case (subset)
      SUBSET_NONE: return 32'd0;
      SUBSET_ALL: return '1;
      SUBSET_NAMED: return named ? '1 : 32'd0;
      default: begin
        case (random32() % 5)
          0, 1: return 32'd0;
          2, 3: return '1;
          default: return random32();
        endcase
      end
    endcase
  endfunction

`define SPLIT_REGISTER(name, named) \
    mask = split_mask(subset, named); \
    held = 32'(u_port.name); \
    shadow_value = 32'(u_shadow.name); \
    u_port.name = $bits(u_port.name)'((held & ~mask) | (shadow_value & mask)); \
    result = 32'(u_port.name); \
    if ((held & mask) !== (shadow_value & mask)) taken++; \
    if (result !== ((held & ~mask) | (shadow_value & mask))) deposit_failures++;

  task automatic split_registers(subset_t subset);
    logic [31:0] mask;
    logic [31:0] held;
    logic [31:0] shadow_value;
    logic [31:0] result;

    mask = split_mask(subset, 1'b0);
    if (mask[0]) begin
      if (u_port.port_state_q !== u_shadow.port_state_q) taken++;
      /* verilator lint_off CASTCONST */
      void'($cast(u_port.port_state_q, u_shadow.port_state_q));
      /* verilator lint_on CASTCONST */
      if (u_port.port_state_q !== u_shadow.port_state_q) deposit_failures++;
    end
    `SPLIT_REGISTER(ack_level_q, 1'b1)
    `SPLIT_REGISTER(read_data_q, 1'b0)
    `SPLIT_REGISTER(target_q, 1'b0)
    `SPLIT_REGISTER(valid_q, 1'b0)
    `SPLIT_REGISTER(bus_write_q, 1'b0)
    `SPLIT_REGISTER(bus_addr_q, 1'b0)
    `SPLIT_REGISTER(bus_wdata_q, 1'b0)
    `SPLIT_REGISTER(tile_rvalid_q, 1'b0)
    for (int t = 0; t < TILES; t++) begin
      `SPLIT_REGISTER(tile_rdata_q[t], 1'b0)
    end
    `SPLIT_REGISTER(u_reset_sync.meta, 1'b0)
    `SPLIT_REGISTER(u_reset_sync.out, 1'b0)
    `SPLIT_REGISTER(u_req_sync.meta, 1'b0)
    `SPLIT_REGISTER(u_req_sync.out, 1'b0)
`ifdef OLD_CORE_VIEW
    `SPLIT_REGISTER(core_up_q[0], 1'b0)
    `SPLIT_REGISTER(core_up_q[1], 1'b0)
`else
    `SPLIT_REGISTER(u_core_sync.meta, 1'b0)
    `SPLIT_REGISTER(u_core_sync.out, 1'b0)
`endif
  endtask

`undef SPLIT_REGISTER

  // Both copies must hold the same state when a split starts
  int out_of_step;

`define SAME(name) if (u_port.name !== u_shadow.name) out_of_step++;

  task automatic check_in_step();
    out_of_step = 0;
    `SAME(cfg_state_q)
    `SAME(req_level_q)
    `SAME(reg_ack_q)
    `SAME(reg_rdata_q)
    `SAME(write_q)
    `SAME(addr_q)
    `SAME(wdata_q)
    `SAME(u_ack_sync.meta)
    `SAME(u_ack_sync.out)
    `SAME(port_state_q)
    `SAME(ack_level_q)
    `SAME(read_data_q)
    `SAME(target_q)
    `SAME(valid_q)
    `SAME(bus_write_q)
    `SAME(bus_addr_q)
    `SAME(bus_wdata_q)
    `SAME(tile_rvalid_q)
    for (int t = 0; t < TILES; t++) begin
      `SAME(tile_rdata_q[t])
    end
    `SAME(u_reset_sync.meta)
    `SAME(u_reset_sync.out)
    `SAME(u_req_sync.meta)
    `SAME(u_req_sync.out)
`ifdef OLD_CORE_VIEW
    `SAME(core_up_q)
`else
    `SAME(u_core_sync.meta)
    `SAME(u_core_sync.out)
`endif
    if (out_of_step != 0) begin
      fail($sformatf("%0d registers of u_shadow out of step with u_port", out_of_step));
    end
  endtask

`undef SAME

  function automatic string subset_name(subset_t subset);
    case (subset)
      SUBSET_NONE: return "none";
      SUBSET_ALL: return "all";
      SUBSET_NAMED: return "named";
      default: return "random";
    endcase
  endfunction

  function automatic string state_name(int state);
    case (state)
      0: return "IDLE";
      1: return "WAIT";
      2: return "ACK";
      default: return "?";
    endcase
  endfunction

  // Core reset falling just before the given clk edge after reg_req rises
  //
  // The phase of the access that the edge decides on is counted, so that a change of the clocks can't leave
  // part of the access unswept.
  localparam int PHASES = 5;

  int     fall_cycle;
  int     phase_splits [PHASES];

  function automatic string phase_name(int phase);
    case (phase)
      0: return "before the request";
      1: return "at the request";
      2: return "waiting";
      3: return "at the answer";
      default: return "after the answer";
    endcase
  endfunction

  function automatic int access_phase();
    if (u_port.port_state_q == 0) begin
      return (u_port.req_sync && !u_port.ack_level_q) ? 1 : (u_port.ack_level_q ? 4 : 0);
    end else if (u_port.port_state_q == 1) begin
      return u_port.answered ? 3 : 2;
    end
    return 4;
  endfunction

  task automatic split_core_reset(int edge_number, subset_t subset);
    int phase;
    wait (reg_req === 1'b1);
    repeat (edge_number - 1) @(posedge clk);
    #810ps;
    core_rst_n = 1'b0;
    phase = access_phase();
    phase_splits[phase]++;
    @(posedge clk);
    fall_cycle = cycle;
    #1ps;
    label = $sformatf("%s, %s, port %s and shadow %s after the edge", label, phase_name(phase),
                      state_name(int'(u_port.port_state_q)), state_name(int'(u_shadow.port_state_q)));
    split_registers(subset);
    shadow_core_rst_n = 1'b0;
  endtask

  // Accesses
  function automatic bit kind_write(int kind);
    return kind >= 4;
  endfunction

  function automatic logic [11:0] kind_addr(int kind);
    case (kind)
      0: return 12'h110;
      1: return 12'h000;
      2: return 12'h003;
      3: return 12'h00C;
      4: return 12'h00C;
      default: return 12'h110;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "tile read";
      1, 2: return "ID read";
      3: return "cluster read";
      4: return "cluster write";
      default: return "tile write";
    endcase
  endfunction

  // One split: an access with the core reset falling at one clk edge of it, the rest of the reset, then an
  // access in the first cfg_clk cycle after it and a write and read back
  int splits;
  int kind_splits;
  int kind_hangs;
  int kind_wrong_reads;

  task automatic split(int kind, int edge_number, subset_t subset);
    bit          write;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    int          start;
    int          failed_before;
    bit          done;

    write = kind_write(kind);
    addr = kind_addr(kind);
    reset_value = (addr[11:2] == 10'd0) ? ID : 32'd0;
    label = $sformatf("split %0d, %s %03x, edge %0d, subset %s", splits, kind_name(kind), addr, edge_number,
                      subset_name(subset));

    // Setup access, which also loads both copies' bus registers alike
    if (reset_value == ID) begin
      value = ID;
      expect_read(addr, ID, done);
    end else begin
      value = random32() | 32'h1;
      transfer(1'b1, addr, value, rdata, done);
      if (write) begin
        value = random32() | 32'h1;
      end
    end
    check_in_step();

    failed_before = errors;
    start = accesses;
    fork
      transfer(write, addr, value, rdata, done);
      split_core_reset(edge_number, subset);
    join
    splits++;
    kind_splits++;
    if (!done) begin
      hangs++;
      kind_hangs++;
    end else if (!write && rdata !== value && rdata !== reset_value) begin
      fail($sformatf("read %03x gave %08x, expected %08x or its reset value %08x", addr, rdata, value, reset_value));
      wrong_reads++;
      kind_wrong_reads++;
    end
    if (accesses - start > 1) begin
      fail($sformatf("%0d accesses for one transfer", accesses - start));
    end

    // Rest of the reset and the accesses after it
    while (cycle < fall_cycle + RST_N_MIN) begin
      @(posedge clk);
    end
    #((random32() % 900) * 1ps);
    core_rst_n = 1'b1;
    shadow_core_rst_n = 1'b1;
    if (done) begin
      failed_before = errors;
      expect_read(addr, reset_value, done);
      if (done && reset_value == 32'd0) begin
        value = random32();
        transfer(1'b1, addr, value, rdata, done);
        if (done) begin
          expect_read(addr, value, done);
        end
      end
      if (errors != failed_before) begin
        later_failures++;
      end
    end
    cfg_reset();
  endtask

  initial begin
    bit done;
    logic [31:0] rdata;
    int expected;

    errors = 0;
    hangs = 0;
    wrong_reads = 0;
    later_failures = 0;
    deposit_failures = 0;
    accesses = 0;
    splits = 0;
    taken = 0;
    ack_seen = 1'b0;
    req_seen = 1'b0;
    label = "start";
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    core_rst_n = 1'b0;
    shadow_core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #50000ps;
    core_rst_n = 1'b1;
    shadow_core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #20000ps;
    expect_read(12'h000, ID, done);
    transfer(1'b1, 12'h110, 32'h0BAD_F00D, rdata, done);
    expect_read(12'h110, 32'h0BAD_F00D, done);

    // A write into u_port from here must reach its logic, or no split is tested
    @(posedge clk);
    #1ps;
    expected = accesses + 1;
    u_port.valid_q = 9'b0_0000_0010;
    @(posedge clk);
    #1ps;
    if (accesses != expected || stage_valid_q !== 8'b0000_0001) begin
      $display("ERROR this simulator did not apply a write into u_port from the testbench");
      errors++;
    end
    cfg_reset();
    $display("checked a write into u_port");

    for (int kind = 0; kind < KINDS; kind++) begin
      kind_splits = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        phase_splits[phase] = 0;
      end
      kind_hangs = 0;
      kind_wrong_reads = 0;
      for (int edge_number = 2; edge_number <= LAST_EDGE; edge_number++) begin
        for (int s = 0; s < SUBSETS; s++) begin
          split(kind, edge_number, s < int'(SUBSET_RANDOM) ? subset_t'(s) : SUBSET_RANDOM);
        end
      end
      $display("checked %0d splits of a %s %03x: %0d without reg_ack, %0d wrong reads", kind_splits, kind_name(kind),
               kind_addr(kind), kind_hangs, kind_wrong_reads);
      $display("  splits by phase: %0d before the request, %0d at it, %0d waiting, %0d at the answer, %0d after it",
               phase_splits[0], phase_splits[1], phase_splits[2], phase_splits[3], phase_splits[4]);

      // The synchronizer delays the fall by two edges, so the sweep must reach three edges past the answer
      if (phase_splits[1] == 0 || phase_splits[2] == 0 || phase_splits[3] == 0 || phase_splits[4] < 3 * SUBSETS) begin
        label = $sformatf("%s %03x", kind_name(kind), kind_addr(kind));
        fail("the sweep of the fall missed a phase of the access");
      end
    end

    if (deposit_failures != 0) begin
      $display("ERROR %0d writes into u_port were not applied", deposit_failures);
      errors++;
    end
    $display("%0d splits: %0d without reg_ack, %0d wrong reads, %0d with failures after the reset", splits, hangs,
             wrong_reads, later_failures);
    $display("FIGURE regsplit_splits %0d", splits);
    $display("FIGURE regsplit_registers_taken %0d", taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("regsplit_tb failed");
    end
    $finish;
  end

endmodule
