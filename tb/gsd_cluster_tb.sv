`timescale 1ns/1ps

// Self-checking testbench of gsd_cluster
module gsd_cluster_tb;
  import gsd_tb_pkg::*;

  // run options
  string test_name = "workload";
  longint unsigned seed = 1;
  real period_ns = 0.909;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;
  real cfg_phase_ns = 0.0;
  bit clocks_on = 1'b0;

  // random streams, one per model
  longint unsigned seq_rng = 1;
  longint unsigned core_rng = 2;
  longint unsigned mesh_rng = 3;
  longint unsigned cfg_rng = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin : clk_gen
    wait (clocks_on);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The cfg_clk edges wander by up to 40 ps a cycle, so the phase against
  // clk is not frozen for the whole run (10 ns is almost 11 clk periods).
  initial begin : cfg_clk_gen
    real jitter_ns;
    wait (clocks_on);
    #(cfg_phase_ns);
    forever begin
      jitter_ns = real'(int'(rng_below(cfg_rng, 81)) - 40) / 1000.0;
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0 + jitter_ns);
    end
  end

  longint cycle = 0;
  longint cfg_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // mesh ports
  wire [PORTS-1:0] mesh_req_valid;
  wire [PORTS-1:0][127:0] mesh_req_flit;
  logic [PORTS-1:0] mesh_req_credit = '0;
  logic [PORTS-1:0] mesh_rsp_valid = '0;
  logic [PORTS-1:0][255:0] mesh_rsp_flit = '0;
  logic [PORTS-1:0][7:0] mesh_rsp_tag = '0;
  wire [PORTS-1:0] mesh_rsp_credit;

  // core side
  logic [TILES-1:0] idx_valid = '0;
  wire [TILES-1:0] idx_ready;
  logic [TILES-1:0][63:0] idx_data = '0;
  wire [TILES-1:0] done_valid;
  wire [TILES-1:0] done_last;
  logic [TILES-1:0] spm_valid = '0;
  wire [TILES-1:0] spm_ready;
  logic [TILES-1:0] spm_write = '0;
  logic [TILES-1:0][6:0] spm_addr = '0;
  logic [TILES-1:0][63:0] spm_wdata = '0;
  wire [TILES-1:0] spm_rvalid;
  wire [TILES-1:0][63:0] spm_rdata;

  // register port; the requester drops reg_req with its own reset
  logic reg_req_q = 1'b0;
  wire reg_req = reg_req_q & cfg_rst_n;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [35:0] scan_out;

  gsd_cluster dut (
    .clk (clk),
    .cfg_clk (cfg_clk),
    .rst_n (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en (1'b0),
    .test_mode (test_mode),
    .scan_in (36'h0),
    .scan_out (scan_out),
    .mesh0_req_valid (mesh_req_valid[0]),
    .mesh0_req_flit (mesh_req_flit[0]),
    .mesh0_req_credit (mesh_req_credit[0]),
    .mesh0_rsp_valid (mesh_rsp_valid[0]),
    .mesh0_rsp_flit (mesh_rsp_flit[0]),
    .mesh0_rsp_tag (mesh_rsp_tag[0]),
    .mesh0_rsp_credit (mesh_rsp_credit[0]),
    .mesh1_req_valid (mesh_req_valid[1]),
    .mesh1_req_flit (mesh_req_flit[1]),
    .mesh1_req_credit (mesh_req_credit[1]),
    .mesh1_rsp_valid (mesh_rsp_valid[1]),
    .mesh1_rsp_flit (mesh_rsp_flit[1]),
    .mesh1_rsp_tag (mesh_rsp_tag[1]),
    .mesh1_rsp_credit (mesh_rsp_credit[1]),
    .mesh2_req_valid (mesh_req_valid[2]),
    .mesh2_req_flit (mesh_req_flit[2]),
    .mesh2_req_credit (mesh_req_credit[2]),
    .mesh2_rsp_valid (mesh_rsp_valid[2]),
    .mesh2_rsp_flit (mesh_rsp_flit[2]),
    .mesh2_rsp_tag (mesh_rsp_tag[2]),
    .mesh2_rsp_credit (mesh_rsp_credit[2]),
    .mesh3_req_valid (mesh_req_valid[3]),
    .mesh3_req_flit (mesh_req_flit[3]),
    .mesh3_req_credit (mesh_req_credit[3]),
    .mesh3_rsp_valid (mesh_rsp_valid[3]),
    .mesh3_rsp_flit (mesh_rsp_flit[3]),
    .mesh3_rsp_tag (mesh_rsp_tag[3]),
    .mesh3_rsp_credit (mesh_rsp_credit[3]),
    .core0_idx_valid (idx_valid[0]),
    .core0_idx_ready (idx_ready[0]),
    .core0_idx_data (idx_data[0]),
    .core0_done_valid (done_valid[0]),
    .core0_done_last (done_last[0]),
    .core0_spm_valid (spm_valid[0]),
    .core0_spm_ready (spm_ready[0]),
    .core0_spm_write (spm_write[0]),
    .core0_spm_addr (spm_addr[0]),
    .core0_spm_wdata (spm_wdata[0]),
    .core0_spm_rvalid (spm_rvalid[0]),
    .core0_spm_rdata (spm_rdata[0]),
    .core1_idx_valid (idx_valid[1]),
    .core1_idx_ready (idx_ready[1]),
    .core1_idx_data (idx_data[1]),
    .core1_done_valid (done_valid[1]),
    .core1_done_last (done_last[1]),
    .core1_spm_valid (spm_valid[1]),
    .core1_spm_ready (spm_ready[1]),
    .core1_spm_write (spm_write[1]),
    .core1_spm_addr (spm_addr[1]),
    .core1_spm_wdata (spm_wdata[1]),
    .core1_spm_rvalid (spm_rvalid[1]),
    .core1_spm_rdata (spm_rdata[1]),
    .core2_idx_valid (idx_valid[2]),
    .core2_idx_ready (idx_ready[2]),
    .core2_idx_data (idx_data[2]),
    .core2_done_valid (done_valid[2]),
    .core2_done_last (done_last[2]),
    .core2_spm_valid (spm_valid[2]),
    .core2_spm_ready (spm_ready[2]),
    .core2_spm_write (spm_write[2]),
    .core2_spm_addr (spm_addr[2]),
    .core2_spm_wdata (spm_wdata[2]),
    .core2_spm_rvalid (spm_rvalid[2]),
    .core2_spm_rdata (spm_rdata[2]),
    .core3_idx_valid (idx_valid[3]),
    .core3_idx_ready (idx_ready[3]),
    .core3_idx_data (idx_data[3]),
    .core3_done_valid (done_valid[3]),
    .core3_done_last (done_last[3]),
    .core3_spm_valid (spm_valid[3]),
    .core3_spm_ready (spm_ready[3]),
    .core3_spm_write (spm_write[3]),
    .core3_spm_addr (spm_addr[3]),
    .core3_spm_wdata (spm_wdata[3]),
    .core3_spm_rvalid (spm_rvalid[3]),
    .core3_spm_rdata (spm_rdata[3]),
    .core4_idx_valid (idx_valid[4]),
    .core4_idx_ready (idx_ready[4]),
    .core4_idx_data (idx_data[4]),
    .core4_done_valid (done_valid[4]),
    .core4_done_last (done_last[4]),
    .core4_spm_valid (spm_valid[4]),
    .core4_spm_ready (spm_ready[4]),
    .core4_spm_write (spm_write[4]),
    .core4_spm_addr (spm_addr[4]),
    .core4_spm_wdata (spm_wdata[4]),
    .core4_spm_rvalid (spm_rvalid[4]),
    .core4_spm_rdata (spm_rdata[4]),
    .core5_idx_valid (idx_valid[5]),
    .core5_idx_ready (idx_ready[5]),
    .core5_idx_data (idx_data[5]),
    .core5_done_valid (done_valid[5]),
    .core5_done_last (done_last[5]),
    .core5_spm_valid (spm_valid[5]),
    .core5_spm_ready (spm_ready[5]),
    .core5_spm_write (spm_write[5]),
    .core5_spm_addr (spm_addr[5]),
    .core5_spm_wdata (spm_wdata[5]),
    .core5_spm_rvalid (spm_rvalid[5]),
    .core5_spm_rdata (spm_rdata[5]),
    .core6_idx_valid (idx_valid[6]),
    .core6_idx_ready (idx_ready[6]),
    .core6_idx_data (idx_data[6]),
    .core6_done_valid (done_valid[6]),
    .core6_done_last (done_last[6]),
    .core6_spm_valid (spm_valid[6]),
    .core6_spm_ready (spm_ready[6]),
    .core6_spm_write (spm_write[6]),
    .core6_spm_addr (spm_addr[6]),
    .core6_spm_wdata (spm_wdata[6]),
    .core6_spm_rvalid (spm_rvalid[6]),
    .core6_spm_rdata (spm_rdata[6]),
    .core7_idx_valid (idx_valid[7]),
    .core7_idx_ready (idx_ready[7]),
    .core7_idx_data (idx_data[7]),
    .core7_done_valid (done_valid[7]),
    .core7_done_last (done_last[7]),
    .core7_spm_valid (spm_valid[7]),
    .core7_spm_ready (spm_ready[7]),
    .core7_spm_write (spm_write[7]),
    .core7_spm_addr (spm_addr[7]),
    .core7_spm_wdata (spm_wdata[7]),
    .core7_spm_rvalid (spm_rvalid[7]),
    .core7_spm_rdata (spm_rdata[7]),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ------------------------------------------------------------------
  // verdict

  int errors = 0;
  longint watchdog_cycles = 60000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors > 40) finish_run();
  end

  // ------------------------------------------------------------------
  // bench view of the registers and the memory behind the mesh

  logic [63:0] table_base [TILES];
  bit tile_bf16 [TILES];
  logic [15:0] cluster_id = '0;
  int data_kind [TILES];
  logic [255:0] table_rows [logic [63:0]];

  function automatic logic [255:0] row_source(logic [63:0] address, int tile);
    if (table_rows.exists(address)) return table_rows[address];
    return row_data(address, data_kind[tile]);
  endfunction

  // ------------------------------------------------------------------
  // scoreboard of every slot lane

  slot_board board = new();

  function automatic void word_check(int t, read_expect_t e, logic [63:0] got);
    string problem;
    for (int h = 0; h < 2; h++) begin
      problem = board.lane_check(t, e, h, got[32*h +: 32]);
      if (problem != "") fail(problem);
    end
  endfunction

  // ------------------------------------------------------------------
  // core side of each tile: offers indices and scratchpad accesses,
  // follows retirement and checks read data

  typedef struct packed {
    logic write;
    logic [6:0] addr;
    logic [63:0] data;
  } spm_op_t;

  logic [63:0] idx_q [TILES][$];
  spm_op_t spm_q [TILES][$];
  logic [63:0] held_q [TILES][$];
  read_expect_t read_q [TILES][$];
  longint accept_log [TILES][$];
  spm_op_t spm_offer [TILES];
  int idx_gap_pct [TILES];
  bit flush_req [TILES];
  longint accepted [TILES];
  longint retired [TILES];
  longint spm_busy_until [TILES];
  longint idle_since [TILES];
  longint last_spm_accept [TILES];
  longint last_idx_accept [TILES];
  longint last_retire [TILES];
  int held_most [TILES];
  longint trace_from = -1;
  bit spm_held_before [TILES];
  bit spm_taken_before [TILES];
  bit idx_taken_before [TILES];
  bit spm_held_longer [TILES];
  bit spm_valid_before [TILES];
  bit spm_valid_earlier [TILES];
  bit both_before [TILES];
  longint spm_reopen [TILES];
  longint idx_reopen [TILES];
  int trace_tile = 0;
  bit held_over_reported [TILES];
  longint idx_ready_seen [TILES];
  longint spm_ready_seen [TILES];
  longint same_cycle_accepts = 0;
  int rows_held [logic [34:0]];
  longint rst_rise_cycle = 0;
  bit judging = 1'b0;

  // accesses held back until a tile's last retirement in cycle d and first offered in d + offset
  spm_op_t after_last_q [TILES][$];
  longint after_last_cycle [TILES];
  int after_last_offset [TILES];
  bit after_last_open [TILES];
  longint after_last_waits = 0;
  int after_last_longest [READY_RETURN_MAX + 1];

  always @(posedge clk) begin : core_side
    bit spm_taken;
    bit idx_taken;
    bit retiring;
    bit busy;
    logic [63:0] word;
    logic [63:0] address;
    logic [255:0] data;
    read_expect_t e;
    spm_op_t op;
    int slot;

    for (int t = 0; t < TILES; t++) begin
      // nothing is sampled before the power-up reset has acted
      spm_taken = judging && spm_valid[t] && (spm_ready[t] === 1'b1);
      idx_taken = judging && idx_valid[t] && (idx_ready[t] === 1'b1);
      retiring = judging && (done_valid[t] === 1'b1);

      // port interlock
      if (judging && rst_n === 1'b1) begin
        if (held_q[t].size() > (retiring ? 1 : 0) && spm_ready[t] === 1'b1)
          fail($sformatf("tile %0d: spm_ready high while %0d indices are held", t, held_q[t].size()));
        if (read_q[t].size() > 0 && read_q[t][read_q[t].size() - 1].due > cycle && idx_ready[t] === 1'b1)
          fail($sformatf("tile %0d: idx_ready high while a scratchpad read is in flight", t));
      end

      // both readies high only on an idle tile; a held scratchpad valid closes
      // the index port; an open scratchpad port stays open while valid is held
      if (judging && rst_n === 1'b1 && cycle - rst_rise_cycle > RST_EXIT_MAX + 2) begin
        if (idx_ready[t] === 1'b1 && spm_ready[t] === 1'b1
            && (held_q[t].size() > (retiring ? 1 : 0) || (read_q[t].size() > 0 && read_q[t][read_q[t].size() - 1].due > cycle)))
          fail($sformatf("tile %0d: both readies high while the tile is busy", t));
        if (spm_held_before[t] && spm_held_longer[t] && idx_ready[t] === 1'b1
            && !(spm_ready[t] === 1'b1 && held_q[t].size() <= (retiring ? 1 : 0)))
          fail($sformatf("tile %0d: idx_ready high with a scratchpad access held for two cycles", t));
        if ((spm_taken_before[t] || idx_taken_before[t]) && both_before[t] && (idx_ready[t] === 1'b1 || spm_ready[t] === 1'b1))
          fail($sformatf("tile %0d: a ready high in the cycle after a transfer taken with both readies high", t));
        if (spm_taken_before[t] && spm_valid_earlier[t] && !both_before[t] && spm_valid[t] && spm_ready[t] !== 1'b1)
          fail($sformatf("tile %0d: spm_ready dropped after an access while spm_valid stayed high", t));
        if (spm_reopen[t] == cycle && spm_valid[t] && spm_ready[t] !== 1'b1)
          fail($sformatf("tile %0d: scratchpad port not open again two cycles after its access", t));
        if (idx_reopen[t] == cycle && idx_valid[t] && idx_ready[t] !== 1'b1)
          fail($sformatf("tile %0d: index port not open again two cycles after its index", t));
      end
      if (t == trace_tile && trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 40)
        $display("TRACE %0d tile %0d idx v%b r%b spm v%b w%b a%h r%b rv%b held %0d", cycle, t, idx_valid[t], idx_ready[t],
                 spm_valid[t], spm_write[t], spm_addr[t], spm_ready[t], spm_rvalid[t], held_q[t].size());
      spm_held_longer[t] = spm_held_before[t];
      spm_valid_earlier[t] = spm_valid_before[t];
      spm_valid_before[t] = spm_valid[t];
      spm_held_before[t] = spm_valid[t] && !spm_taken;
      spm_taken_before[t] = spm_taken;
      idx_taken_before[t] = idx_taken;
      both_before[t] = (idx_ready[t] === 1'b1 && spm_ready[t] === 1'b1);
      if (both_before[t] && spm_taken && !idx_taken) spm_reopen[t] = cycle + 2;
      if (both_before[t] && idx_taken && !spm_taken) idx_reopen[t] = cycle + 2;

      // scratchpad access, ordered ahead of an index of the same cycle
      if (spm_taken) begin
        op = spm_offer[t];
        slot = int'(op.addr[6:2]);
        if (op.write) begin
          board.set_raw(t, slot, 2*op.addr[1:0], op.data[31:0]);
          board.set_raw(t, slot, 2*op.addr[1:0] + 1, op.data[63:32]);
          spm_busy_until[t] = cycle + SPM_READ_LATENCY;
        end else begin
          e = board.word_expect(t, slot, int'(op.addr[1:0]));
          e.due = cycle + SPM_READ_LATENCY;
          read_q[t].push_back(e);
          spm_busy_until[t] = e.due;
        end
        last_spm_accept[t] = cycle;
        if (after_last_open[t]) begin
          after_last_open[t] = 1'b0;
          after_last_waits++;
          if (cycle - after_last_cycle[t] > after_last_longest[after_last_offset[t]])
            after_last_longest[after_last_offset[t]] = int'(cycle - after_last_cycle[t]);
          if (cycle - after_last_cycle[t] > READY_RETURN_MAX)
            fail($sformatf("tile %0d: scratchpad access offered in d + %0d, d being the last retirement, taken in d + %0d, after d + %0d",
                           t, after_last_offset[t], cycle - after_last_cycle[t], READY_RETURN_MAX));
        end
      end

      // index
      if (idx_taken) begin
        word = idx_data[t];
        held_q[t].push_back(word);
        accept_log[t].push_back(cycle);
        accepted[t]++;
        last_idx_accept[t] = cycle;
        if (spm_taken) same_cycle_accepts++;
        rows_held[{3'(t), word[31:0]}] = rows_held.exists({3'(t), word[31:0]}) ? rows_held[{3'(t), word[31:0]}] + 1 : 1;
        address = table_base[t] + {27'h0, word[31:0], 5'h0};
        data = row_source(address, t);
        board.add_row(t, int'(word[36:32]), data, tile_bf16[t]);
      end

      // retirement in acceptance order
      if (retiring) begin
        if (held_q[t].size() == 0) begin
          fail($sformatf("tile %0d: done_valid with no index held", t));
        end else begin
          word = held_q[t].pop_front();
          if (done_last[t] !== word[37])
            fail($sformatf("tile %0d: done_last %b, expected %b (index %0d)", t, done_last[t], word[37], retired[t]));
          rows_held[{3'(t), word[31:0]}] = rows_held[{3'(t), word[31:0]}] - 1;
          retired[t]++;
          last_retire[t] = cycle;
          if (word[37] && held_q[t].size() == 0 && after_last_q[t].size() > 0) begin
            after_last_cycle[t] = cycle;
            after_last_open[t] = 1'b1;
          end
        end
      end else if (judging && rst_n === 1'b1 && done_valid[t] === 1'b0 && done_last[t] !== 1'b0) begin
        fail($sformatf("tile %0d: done_last %b with no retirement", t, done_last[t]));
      end

      if (held_q[t].size() > held_most[t]) held_most[t] = held_q[t].size();
      if (held_q[t].size() > TRACKER_ENTRIES + INPUT_STAGES && !held_over_reported[t]) begin
        held_over_reported[t] = 1'b1;
        fail($sformatf("tile %0d: %0d indices held, more than %0d tracker entries and %0d input stages (reported once)",
                       t, held_q[t].size(), TRACKER_ENTRIES, INPUT_STAGES));
      end

      // read data at its fixed latency
      if (judging && spm_rvalid[t] === 1'b1) begin
        if (read_q[t].size() == 0) begin
          fail($sformatf("tile %0d: spm_rvalid with no read outstanding", t));
        end else begin
          e = read_q[t].pop_front();
          if (e.due != cycle) fail($sformatf("tile %0d: read data %0d cycles after acceptance, expected %0d",
                                             t, cycle - e.due + SPM_READ_LATENCY, SPM_READ_LATENCY));
          word_check(t, e, spm_rdata[t]);
        end
      end else if (read_q[t].size() > 0 && read_q[t][0].due <= cycle) begin
        e = read_q[t].pop_front();
        fail($sformatf("tile %0d: no read data %0d cycles after acceptance (slot %0d word %0d)",
                       t, SPM_READ_LATENCY, e.slot, e.word));
      end

      // an idle tile opens both ports again; a ready may drop between accesses,
      // so each must have been high within the last READY_RETURN_MAX + 1 cycles
      busy = held_q[t].size() > 0 || read_q[t].size() > 0 || cycle < spm_busy_until[t] || idx_taken || spm_taken;
      if (busy) idle_since[t] = -1;
      else if (idle_since[t] < 0) idle_since[t] = cycle;
      if (idx_ready[t] === 1'b1) idx_ready_seen[t] = cycle;
      if (spm_ready[t] === 1'b1) spm_ready_seen[t] = cycle;
      if (judging && rst_n === 1'b1 && idle_since[t] >= 0 && cycle - idle_since[t] > READY_RETURN_MAX + 1
          && cycle - rst_rise_cycle > RST_EXIT_MAX + 2
          && (cycle - idx_ready_seen[t] > READY_RETURN_MAX + 1 || cycle - spm_ready_seen[t] > READY_RETURN_MAX + 1))
        fail($sformatf("tile %0d: idle for %0d cycles, idx_ready last high %0d and spm_ready %0d cycles ago",
                       t, cycle - idle_since[t], cycle - idx_ready_seen[t], cycle - spm_ready_seen[t]));

      // held accesses join the queue in time for their offset
      if (after_last_open[t] && after_last_q[t].size() > 0 && cycle >= after_last_cycle[t] + after_last_offset[t] - 1)
        while (after_last_q[t].size() > 0) spm_q[t].push_back(after_last_q[t].pop_front());

      // next offers; data inputs carry noise while their valid is low
      if (flush_req[t]) begin
        idx_valid[t] <= 1'b0;
        spm_valid[t] <= 1'b0;
        flush_req[t] = 1'b0;
      end else begin
        if (!idx_valid[t] || idx_taken) begin
          if (idx_q[t].size() > 0 && int'(rng_below(core_rng, 100)) >= idx_gap_pct[t]) begin
            idx_valid[t] <= 1'b1;
            idx_data[t] <= idx_q[t].pop_front();
          end else begin
            idx_valid[t] <= 1'b0;
            idx_data[t] <= rng_next(core_rng);
          end
        end
        if (!spm_valid[t] || spm_taken) begin
          if (spm_q[t].size() > 0) begin
            op = spm_q[t].pop_front();
            spm_offer[t] = op;
            spm_valid[t] <= 1'b1;
            spm_write[t] <= op.write;
            spm_addr[t] <= op.addr;
            spm_wdata[t] <= op.data;
          end else begin
            spm_valid[t] <= 1'b0;
            spm_write[t] <= rng_below(core_rng, 2) == 0;
            spm_addr[t] <= 7'(rng_next(core_rng));
            spm_wdata[t] <= rng_next(core_rng);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // mesh: four router ports with request credits, response credits and
  // a memory that answers every request after a latency

  typedef struct packed {
    longint due;
    logic [7:0] tag;
    logic [255:0] data;
    int epoch;
    logic stale;
  } flight_t;

  flight_t flights [PORTS][$];
  longint credit_due [PORTS][$];
  int mesh_outstanding [PORTS];
  int max_outstanding [PORTS];
  int rsp_credits [PORTS];
  longint credit_hold_until [PORTS];
  longint port_req_count [PORTS];
  longint port_rsp_count [PORTS];
  bit tag_busy [256];
  longint tile_requests [TILES];
  longint tile_responses [TILES];
  longint tile_stale [TILES];
  longint first_rsp_cycle [TILES];
  int lat_fixed [TILES];
  int lat_spread [TILES];
  int repeat_count [TILES];
  int lat_script [TILES][$];
  bit rsp_credit_seen [PORTS];
  int distant_pct = 0;
  int credit_delay = 1;
  int repeat_gap = 1;
  bit repeat_next = 1'b0;
  bit hold_tile [TILES];
  bit credit_manual = 1'b0;
  int credit_grant [PORTS];
  bit spurious_credit [PORTS];
  bit spurious_sent [PORTS];
  bit random_port_mode = 1'b0;
  int reset_epoch = 0;
  longint discarded = 0;
  longint late_arrivals = 0;

  // request and response flits of each tile with the cycle they are valid on the mesh pins
  typedef struct packed {
    longint cycle;
    logic [7:0] tag;
  } pin_event_t;

  bit pin_log = 1'b0;
  pin_event_t req_events [TILES][$];
  pin_event_t rsp_events [TILES][$];

  always @(posedge clk) begin : mesh
    logic [127:0] flit;
    logic [63:0] offset;
    logic [31:0] row;
    logic [7:0] tag;
    int tile;
    int latency;
    int target;
    int pick;
    flight_t f;

    for (int p = 0; p < PORTS; p++) begin
      if (rst_n !== 1'b1) begin
        // link reset: the router port clears its credit state and discards
        // arrivals, while responses further away keep travelling
        mesh_outstanding[p] = 0;
        credit_due[p].delete();
        rsp_credits[p] = RX_DEPTH;
        rsp_credit_seen[p] = 1'b0;
        mesh_req_credit[p] <= 1'b0;
        mesh_rsp_valid[p] <= 1'b0;
        for (int i = flights[p].size() - 1; i >= 0; i--) begin
          if (flights[p][i].due <= cycle) begin
            if (!flights[p][i].stale) tag_busy[flights[p][i].tag] = 1'b0;
            flights[p].delete(i);
            discarded++;
          end
        end
      end else begin
        // request flit
        if (mesh_req_valid[p] === 1'b1) begin
          flit = mesh_req_flit[p];
          tag = flit[71:64];
          tile = int'(tag[7:5]);
          offset = flit[63:0] - table_base[tile];
          row = offset[36:5];
          if (mesh_outstanding[p] >= MESH_REQ_CREDITS)
            fail($sformatf("port %0d: request sent with no credit", p));
          if ($isunknown(flit)) fail($sformatf("port %0d: request flit has unknown bits: %h", p, flit));
          if (flit[73:72] != 2'(p)) fail($sformatf("port %0d: flit names port %0d", p, flit[73:72]));
          if (flit[79:74] != '0 || flit[127:96] != '0) fail($sformatf("port %0d: reserved flit bits set: %h", p, flit));
          if (flit[95:80] != cluster_id)
            fail($sformatf("port %0d: source %h, CLUSTER_ID is %h", p, flit[95:80], cluster_id));
          if (offset[4:0] != '0 || offset[63:37] != '0)
            fail($sformatf("port %0d: address %h is not TABLE_BASE %h of tile %0d plus a row", p, flit[63:0],
                           table_base[tile], tile));
          if (tag[4:3] != bank_of(row))
            fail($sformatf("port %0d: tag %h for row %h, whose bank is %0d", p, tag, row, bank_of(row)));
          if (tag_busy[tag]) fail($sformatf("port %0d: tag %h reused while its response is outstanding", p, tag));
          if (!rows_held.exists({3'(tile), row}) || rows_held[{3'(tile), row}] <= 0)
            fail($sformatf("port %0d: tile %0d requests row %h, which no held index names", p, tile, row));
          mesh_outstanding[p]++;
          if (mesh_outstanding[p] > max_outstanding[p]) max_outstanding[p] = mesh_outstanding[p];
          port_req_count[p]++;
          tile_requests[tile]++;
          tag_busy[tag] = 1'b1;
          if (pin_log) req_events[tile].push_back('{cycle: cycle, tag: tag});
          credit_due[p].push_back(cycle + credit_delay);

          latency = lat_fixed[tile] + int'(rng_below(mesh_rng, lat_spread[tile] + 1));
          if (lat_script[tile].size() > 0) latency = lat_script[tile].pop_front();
          if (distant_pct > 0 && int'(rng_below(mesh_rng, 100)) < distant_pct) latency = 100 + int'(rng_below(mesh_rng, 151));
          target = random_port_mode ? int'(rng_below(mesh_rng, PORTS)) : p;
          f.due = hold_tile[tile] ? HELD_DUE : cycle + latency - 1;
          f.tag = tag;
          f.data = row_source(flit[63:0], tile);
          f.epoch = reset_epoch;
          f.stale = 1'b0;
          flights[target].push_back(f);
        end else if (judging && mesh_req_valid[p] !== 1'b0) begin
          fail($sformatf("port %0d: req_valid is %b", p, mesh_req_valid[p]));
        end

        // the credit pulse driven last cycle reaches the cluster at this edge
        if (mesh_req_credit[p] && !spurious_sent[p]) mesh_outstanding[p]--;
        spurious_sent[p] = 1'b0;

        // response credit from the cluster, usable one cycle after the
        // router's credit register takes it
        if (rsp_credit_seen[p]) rsp_credits[p]++;
        rsp_credit_seen[p] = (mesh_rsp_credit[p] === 1'b1);
        if (rsp_credits[p] + rsp_credit_seen[p] > RX_DEPTH) fail($sformatf("port %0d: response credits above RX_DEPTH", p));

        // next request credit; a spurious pulse is one the router owes nothing for
        if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle && cycle >= credit_hold_until[p]
            && (!credit_manual || credit_grant[p] > 0)) begin
          void'(credit_due[p].pop_front());
          if (credit_manual) credit_grant[p]--;
          mesh_req_credit[p] <= 1'b1;
        end else if (spurious_credit[p]) begin
          spurious_credit[p] = 1'b0;
          spurious_sent[p] = 1'b1;
          mesh_req_credit[p] <= 1'b1;
        end else begin
          mesh_req_credit[p] <= 1'b0;
        end

        // next response, oldest due first
        pick = -1;
        for (int i = 0; i < flights[p].size(); i++)
          if (flights[p][i].due <= cycle && (pick < 0 || flights[p][i].due < flights[p][pick].due)) pick = i;
        if (pick >= 0 && rsp_credits[p] > 0) begin
          f = flights[p][pick];
          flights[p].delete(pick);
          rsp_credits[p]--;
          mesh_rsp_valid[p] <= 1'b1;
          mesh_rsp_flit[p] <= f.data;
          mesh_rsp_tag[p] <= f.tag;
          port_rsp_count[p]++;
          tile = int'(f.tag[7:5]);
          if (pin_log) rsp_events[tile].push_back('{cycle: cycle + 1, tag: f.tag});
          if (f.epoch != reset_epoch) begin
            late_arrivals++;
            fail($sformatf("mesh model: response %h from before the core reset delivered after it", f.tag));
          end
          if (first_rsp_cycle[tile] < 0) first_rsp_cycle[tile] = cycle + 1;
          if (f.stale) begin
            tile_stale[tile]++;
          end else begin
            tile_responses[tile]++;
            tag_busy[f.tag] = 1'b0;
            if (repeat_count[tile] > 0) begin
              repeat_count[tile]--;
              f.due = repeat_next ? -1 : cycle + repeat_gap;
              f.data = ~f.data;
              f.stale = 1'b1;
              flights[repeat_next ? p : (p + repeat_count[tile]) % PORTS].push_back(f);
              if (repeat_next) begin
                f.data = {f.data[127:0], f.data[255:128]};
                flights[p].push_back(f);
              end
            end
          end
        end else begin
          mesh_rsp_valid[p] <= 1'b0;
          mesh_rsp_flit[p] <= {4{rng_next(mesh_rng)}};
          mesh_rsp_tag[p] <= 8'(rng_next(mesh_rng));
        end
      end
    end
  end

  // responses of a held tile wait in the mesh until released together
  localparam longint HELD_DUE = 64'd1 << 40;

  function automatic int held_responses(int t);
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < flights[p].size(); i++)
        if (flights[p][i].due == HELD_DUE && int'(flights[p][i].tag[7:5]) == t) count++;
    return count;
  endfunction

  function automatic void release_tile(int t, int delay);
    hold_tile[t] = 1'b0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < flights[p].size(); i++)
        if (flights[p][i].due == HELD_DUE && int'(flights[p][i].tag[7:5]) == t) flights[p][i].due = cycle + delay;
  endfunction

  function automatic void inject_stale(int p, logic [7:0] tag, int delay);
    flight_t f;
    f.due = cycle + delay;
    f.tag = tag;
    f.data = {4{64'hDEAD_BEEF_0BAD_F00D}};
    f.epoch = reset_epoch;
    f.stale = 1'b1;
    flights[p].push_back(f);
  endfunction

  // request arbiter: the tiles served in a cycle must be the waiting tiles
  // that follow the last tile served, so a waiting request leaves within
  // TILES cycles in which a port has a credit. The sequence tells the monitor
  // how many requests each tile has waiting.
  bit arbiter_track = 1'b0;
  bit arbiter_check = 1'b0;
  int arbiter_last = -1;
  longint arbiter_cycles = 0;
  int arbiter_pending [TILES];
  int arbiter_wait [TILES];

  always @(posedge clk) begin : arbiter_order
    bit [TILES-1:0] served;
    bit [TILES-1:0] expected;
    int count;
    int found;
    int last;
    int t;
    served = '0;
    if (arbiter_track && judging && rst_n === 1'b1) begin
      for (int p = 0; p < PORTS; p++)
        if (mesh_req_valid[p] === 1'b1) served[mesh_req_flit[p][71:69]] = 1'b1;
      if (served != '0) begin
        count = $countones(served);
        if (arbiter_check && arbiter_last >= 0) begin
          expected = '0;
          found = 0;
          for (int i = 1; i <= TILES; i++) begin
            t = (arbiter_last + i) % TILES;
            if (found < count && arbiter_pending[t] > 0) begin
              expected[t] = 1'b1;
              found++;
            end
          end
          if (served != expected)
            fail($sformatf("request arbiter served tiles %b after tile %0d, round robin gives %b", served, arbiter_last,
                           expected));
          for (int k = 0; k < TILES; k++) begin
            arbiter_wait[k] = (served[k] || arbiter_pending[k] == 0) ? 0 : arbiter_wait[k] + 1;
            if (arbiter_wait[k] == TILES)
              fail($sformatf("tile %0d: waiting request passed over in %0d cycles with a port credit", k, TILES));
          end
          arbiter_cycles++;
        end
        // the pointer moves past the served tile furthest round from the last one
        last = -1;
        if (arbiter_last >= 0) begin
          for (int i = 1; i <= TILES; i++) if (served[(arbiter_last + i) % TILES]) last = (arbiter_last + i) % TILES;
        end else begin
          for (int k = 0; k < TILES; k++) if (served[k] && !served[(k + 1) % TILES]) last = k;
        end
        arbiter_last = last;
        for (int k = 0; k < TILES; k++) if (served[k] && arbiter_pending[k] > 0) arbiter_pending[k]--;
      end
    end
  end

  // response credit pulses, for the probe of a tile's response credits
  longint rsp_pulse_cycles [$];
  bit rsp_pulse_log = 1'b0;

  always @(posedge clk) begin : rsp_pulses
    if (rsp_pulse_log && judging && rst_n === 1'b1)
      for (int p = 0; p < PORTS; p++)
        if (mesh_rsp_credit[p] === 1'b1) rsp_pulse_cycles.push_back(cycle);
  end

  // ------------------------------------------------------------------
  // reset behaviour at the ports

  function automatic void check_core_outputs_low(string when);
    if (idx_ready !== '0 || spm_ready !== '0 || done_valid !== '0 || spm_rvalid !== '0
        || mesh_req_valid !== '0 || mesh_rsp_credit !== '0)
      fail($sformatf("%s: idx_ready %b spm_ready %b done_valid %b spm_rvalid %b req_valid %b rsp_credit %b", when,
                     idx_ready, spm_ready, done_valid, spm_rvalid, mesh_req_valid, mesh_rsp_credit));
  endfunction

  always @(negedge rst_n) begin
    if (judging) begin
      #0.001;
      check_core_outputs_low("1 ps after the fall of rst_n");
    end
  end

  always @(negedge cfg_rst_n) begin
    if (cfg_judging) begin
      #0.001;
      if (reg_ack !== 1'b0) fail($sformatf("1 ps after the fall of cfg_rst_n: reg_ack is %b", reg_ack));
    end
  end

  always @(posedge rst_n) rst_rise_cycle = cycle;

  always @(posedge clk) begin
    if (judging && rst_n !== 1'b1) check_core_outputs_low("rst_n low");
    if (judging && rst_n === 1'b1 && cycle - rst_rise_cycle > RST_EXIT_MAX + 2) begin
      if ($isunknown({idx_ready, spm_ready, done_valid, spm_rvalid, mesh_req_valid, mesh_rsp_credit}))
        fail($sformatf("unknown handshake output: idx_ready %b spm_ready %b done_valid %b spm_rvalid %b req_valid %b rsp_credit %b",
                       idx_ready, spm_ready, done_valid, spm_rvalid, mesh_req_valid, mesh_rsp_credit));
    end
  end

  // register port handshake rules
  logic reg_ack_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;

  // the register port is judged once two cfg_clk edges have passed in reset
  bit cfg_judging = 1'b0;
  int cfg_edges_in_reset = 0;

  always @(posedge cfg_clk) begin
    if (cfg_judging && cfg_rst_n !== 1'b1 && reg_ack !== 1'b0) fail($sformatf("reg_ack %b while cfg_rst_n is low", reg_ack));
    if (cfg_rst_n !== 1'b1 && cfg_edges_in_reset < 2) cfg_edges_in_reset++;
    if (cfg_edges_in_reset >= 2) cfg_judging = 1'b1;
    if (cfg_judging && cfg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && reg_ack_before === 1'b0 && reg_req !== 1'b1) fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && reg_ack_before === 1'b1 && reg_req === 1'b1) fail("reg_ack fell before reg_req");
      if (reg_ack === 1'b1 && reg_ack_before === 1'b1 && !reg_write && reg_rdata !== reg_rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_before = (cfg_rst_n === 1'b1) ? reg_ack : 1'b0;
    reg_rdata_before = reg_rdata;
  end

  // ------------------------------------------------------------------
  // register port requester, a process of its own serving one access at a time

  longint cfg_rise_cycle = 0;
  logic [11:0] decoy_addr = REG_CLUSTER_ID;
  logic [31:0] decoy_data = 32'h0000_5A5A;
  always @(posedge cfg_rst_n) cfg_rise_cycle = cfg_cycle;

  int reg_issued = 0;
  int reg_served = 0;
  bit op_write = 1'b0;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_rdata = '0;
  bit op_completed = 1'b0;

  // One four-phase access. It is not completed when a cfg reset cuts it
  // off; the requester then puts a decoy address and data on the port.
  initial begin : reg_requester
    int waited;
    int limit;
    bit near_core_reset;
    bit cut;
    forever begin
      wait (reg_served < reg_issued);
      op_completed = 1'b0;
      op_rdata = '0;
      cut = 1'b0;
      @(posedge cfg_clk);
      while (cfg_rst_n !== 1'b1) @(posedge cfg_clk);
      limit = REG_ACK_MAX + ((cfg_cycle - cfg_rise_cycle < 4) ? 2 : 0);
      near_core_reset = (rst_n !== 1'b1);
      reg_write <= op_write;
      reg_addr <= op_addr;
      reg_wdata <= op_data;
      reg_req_q <= 1'b1;

      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_rst_n !== 1'b1) begin
          cut = 1'b1;
          break;
        end
        if (rst_n !== 1'b1) near_core_reset = 1'b1;
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > (near_core_reset ? 64 : limit)) begin
          fail($sformatf("reg_ack did not rise within %0d cfg_clk cycles (address %h)", waited, op_addr));
          cut = 1'b1;
          break;
        end
      end
      op_rdata = reg_rdata;
      reg_req_q <= 1'b0;

      waited = 0;
      while (!cut) begin
        @(posedge cfg_clk);
        if (cfg_rst_n !== 1'b1) begin
          cut = 1'b1;
          break;
        end
        if (rst_n !== 1'b1) near_core_reset = 1'b1;
        if (reg_ack === 1'b0) break;
        waited++;
        if (waited > (near_core_reset ? 64 : REG_ACK_MAX)) begin
          fail($sformatf("reg_ack did not fall within %0d cfg_clk cycles (address %h)", waited, op_addr));
          cut = 1'b1;
        end
      end
      if (cut) begin
        reg_addr <= decoy_addr;
        reg_wdata <= decoy_data;
      end
      op_completed = !cut;
      reg_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed);
    wait (reg_served == reg_issued);
    op_write = write;
    op_addr = address;
    op_data = data;
    reg_issued++;
    wait (reg_served == reg_issued);
    rdata = op_rdata;
    completed = op_completed;
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    reg_access(1'b1, address, data, rdata, completed);
    if (!completed) fail($sformatf("register write to %h did not complete", address));
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed) fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  // ------------------------------------------------------------------
  // sequencing helpers; the sequence runs on falling clk edges so that it
  // never races the models

  // Loop bounds of the sequence are variables so that Verilator does not
  // unroll them into one huge process.
  int n_tiles = TILES;
  int n_slots = SLOTS;
  int n_ports = PORTS;
  int n_lanes = LANES;
  int n_words = 4;

  function automatic int unsigned rand_below(int unsigned limit);
    return rng_below(seq_rng, limit);
  endfunction

  function automatic logic [31:0] rand32();
    longint unsigned r;
    r = rng_next(seq_rng);
    return r[47:16];
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [63:0] index_word(logic [31:0] row, int slot, bit last);
    return {26'h0, last, 5'(slot), row};
  endfunction

  task automatic offer_index(int t, logic [31:0] row, int slot, bit last);
    idx_q[t].push_back(index_word(row, slot, last));
  endtask

  task automatic offer_spm(int t, bit write, int slot, int word, logic [63:0] data);
    spm_op_t op;
    op.write = write;
    op.addr = {5'(slot), 2'(word)};
    op.data = data;
    spm_q[t].push_back(op);
  endtask

  function automatic bit tile_quiet(int t);
    return idx_q[t].size() == 0 && !idx_valid[t] && held_q[t].size() == 0 && spm_q[t].size() == 0
           && !spm_valid[t] && read_q[t].size() == 0 && cycle >= spm_busy_until[t];
  endfunction

  function automatic bit all_quiet();
    for (int t = 0; t < n_tiles; t++) if (!tile_quiet(t)) return 1'b0;
    for (int p = 0; p < n_ports; p++) if (flights[p].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_state();
    for (int t = 0; t < n_tiles; t++)
      $display("  tile %0d: to offer %0d, held %0d, accepted %0d, retired %0d, spm queued %0d, reads %0d, idx_ready %b spm_ready %b",
               t, idx_q[t].size() + idx_valid[t], held_q[t].size(), accepted[t], retired[t], spm_q[t].size() + spm_valid[t],
               read_q[t].size(), idx_ready[t], spm_ready[t]);
    for (int p = 0; p < n_ports; p++)
      $display("  port %0d: in flight %0d, request credits used %0d, response credits %0d", p, flights[p].size(),
               mesh_outstanding[p], rsp_credits[p]);
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (all_quiet()) break;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_until_accepted(int t, longint count, int limit);
    longint start;
    start = cycle;
    while (accepted[t] < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tile %0d: index %0d not accepted within %0d cycles", t, count, limit));
        report_state();
        finish_run();
      end
    end
  endtask

  // both resets from time 0, each at its minimum length
  task automatic power_up();
    // The design's assertions see unknown reset copies until the first edges
    // with reset low, so they start once the reset has acted.
    $assertoff;
    clocks_on = 1'b1;
    fork
      begin
        #(RST_N_MIN * period_ns + (0.1 + 0.8 * real'(rand_below(1000)) / 1000.0) * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(cfg_phase_ns + CFG_RST_N_MIN * CFG_PERIOD_NS + real'(1 + rand_below(9)));
        cfg_rst_n = 1'b1;
      end
      begin
        cycles(4);
        $asserton;
        judging = 1'b1;
      end
    join
    cycles(RST_EXIT_MAX + 4);
  endtask

  // bench state that a core reset clears: held indices are lost, registers
  // return to their reset values and the scratchpad is undefined
  function automatic void core_reset_fell();
    for (int t = 0; t < n_tiles; t++) begin
      idx_q[t].delete();
      spm_q[t].delete();
      after_last_q[t].delete();
      after_last_open[t] = 1'b0;
      held_q[t].delete();
      read_q[t].delete();
      flush_req[t] = 1'b1;
      spm_busy_until[t] = 0;
      idle_since[t] = -1;
      table_base[t] = '0;
      tile_bf16[t] = 1'b0;
      board.forget_tile(t);
    end
    rows_held.delete();
    cluster_id = '0;
    reset_epoch++;
  endfunction

  task automatic setup_cluster(bit [TILES-1:0] bf16_tiles, bit full_base);
    logic [63:0] base;
    reg_expect(REG_ID, ID_VALUE, "ID");
    base[15:0] = 16'(rand32());
    reg_write_word(REG_CLUSTER_ID, {16'h0, base[15:0]});
    cluster_id = base[15:0];
    for (int t = 0; t < n_tiles; t++) begin
      base = {rand32(), full_base ? rand32() : 32'h0};
      reg_write_word(tile_reg(t, TREG_TABLE_BASE_HI), base[63:32]);
      if (base[31:0] != 0) reg_write_word(tile_reg(t, TREG_TABLE_BASE_LO), base[31:0]);
      table_base[t] = base;
      if (bf16_tiles[t]) begin
        reg_write_word(tile_reg(t, TREG_CTRL), 32'h1);
        tile_bf16[t] = 1'b1;
      end
    end
  endtask

  localparam int PRELOAD_ZERO = 0;
  localparam int PRELOAD_INT = 1;
  localparam int PRELOAD_RAW = 2;

  function automatic logic [63:0] preload_word(int t, int how);
    logic [63:0] data;
    int value;
    data = '0;
    if (how == PRELOAD_RAW) begin
      data = {rand32(), rand32()};
    end else if (how == PRELOAD_INT) begin
      if (tile_bf16[t]) begin
        for (int e = 0; e < 4; e++) begin
          value = int'(rand_below(9)) - 4;
          data[16*e +: 16] = bf16_of_integer(real'(value));
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          value = int'(rand_below(17)) - 8;
          data[32*h +: 32] = fp32_of_integer(real'(value));
        end
      end
    end
    return data;
  endfunction

  task automatic preload(bit [TILES-1:0] mask, int how);
    for (int t = 0; t < n_tiles; t++)
      if (mask[t])
        for (int s = 0; s < n_slots; s++)
          for (int w = 0; w < n_words; w++) offer_spm(t, 1'b1, s, w, preload_word(t, how));
    wait_quiet(2000);
  endtask

  task automatic drain(bit [TILES-1:0] mask);
    for (int t = 0; t < n_tiles; t++)
      if (mask[t])
        for (int s = 0; s < n_slots; s++)
          for (int w = 0; w < n_words; w++) offer_spm(t, 1'b0, s, w, '0);
    wait_quiet(2000);
  endtask

  task automatic set_latency(bit [TILES-1:0] mask, int fixed, int spread);
    for (int t = 0; t < n_tiles; t++)
      if (mask[t]) begin
        lat_fixed[t] = fixed;
        lat_spread[t] = spread;
      end
  endtask

  // rows used by consecutive indices, random slots
  task automatic offer_stream(int t, int rows, int uses, logic [31:0] row_base);
    logic [31:0] row;
    for (int r = 0; r < rows; r++) begin
      row = row_base ^ 32'(mix64(64'(r) ^ (64'(t) << 40)));
      for (int u = 0; u < uses; u++) offer_index(t, row, int'(rand_below(SLOTS)), rand_below(16) == 0);
    end
  endtask

  // counts at the last core reset, since the registers restart from zero
  longint count_base_accepted [TILES];
  longint count_base_retired [TILES];
  longint count_base_requests [TILES];
  longint count_base_responses [TILES];
  longint count_base_stale [TILES];
  longint count_base_port_req [PORTS];
  longint count_base_port_rsp [PORTS];

  // counters of every tile and port against the bench's own counts
  task automatic check_counters(bit [TILES-1:0] mask, bit ports);
    for (int t = 0; t < n_tiles; t++) begin
      if (!mask[t]) continue;
      reg_expect(tile_reg(t, TREG_INDEX_COUNT), 32'(accepted[t] - count_base_accepted[t]), $sformatf("tile %0d INDEX_COUNT", t));
      reg_expect(tile_reg(t, TREG_RETIRE_COUNT), 32'(retired[t] - count_base_retired[t]), $sformatf("tile %0d RETIRE_COUNT", t));
      reg_expect(tile_reg(t, TREG_REQUEST_COUNT), 32'(tile_requests[t] - count_base_requests[t]),
                 $sformatf("tile %0d REQUEST_COUNT", t));
      reg_expect(tile_reg(t, TREG_RESPONSE_COUNT),
                 32'(tile_responses[t] - count_base_responses[t] + tile_stale[t] - count_base_stale[t]),
                 $sformatf("tile %0d RESPONSE_COUNT", t));
      reg_expect(tile_reg(t, TREG_STALE_COUNT), 32'(tile_stale[t] - count_base_stale[t]), $sformatf("tile %0d STALE_COUNT", t));
      reg_expect(tile_reg(t, TREG_OCCUPANCY), 32'h0, $sformatf("tile %0d OCCUPANCY", t));
    end
    if (ports) begin
      reg_expect(REG_STATUS, 32'h0, "cluster STATUS");
      for (int p = 0; p < n_ports; p++) begin
        reg_expect(REG_PORT_REQ_COUNT + 12'(4*p), 32'(port_req_count[p] - count_base_port_req[p]),
                   $sformatf("PORT_REQ_COUNT%0d", p));
        reg_expect(REG_PORT_RSP_COUNT + 12'(4*p), 32'(port_rsp_count[p] - count_base_port_rsp[p]),
                   $sformatf("PORT_RSP_COUNT%0d", p));
      end
    end
  endtask

  function automatic void rebase_counters();
    for (int t = 0; t < n_tiles; t++) begin
      count_base_accepted[t] = accepted[t];
      count_base_retired[t] = retired[t];
      count_base_requests[t] = tile_requests[t];
      count_base_responses[t] = tile_responses[t];
      count_base_stale[t] = tile_stale[t];
    end
    for (int p = 0; p < n_ports; p++) begin
      count_base_port_req[p] = port_req_count[p];
      count_base_port_rsp[p] = port_rsp_count[p];
    end
  endfunction

  task automatic check_mesh_idle();
    cycles(16);
    for (int p = 0; p < n_ports; p++) begin
      if (rsp_credits[p] != RX_DEPTH)
        fail($sformatf("port %0d: router holds %0d response credits when idle, expected %0d", p, rsp_credits[p], RX_DEPTH));
      if (mesh_outstanding[p] != 0 || credit_due[p].size() != 0)
        fail($sformatf("port %0d: request credits not all returned", p));
    end
  endtask

  // ------------------------------------------------------------------
  // resets at a random phase, never on a clock edge

  real core_fall_ns = 0.0;
  real cfg_fall_ns = 0.0;
  longint discarded_at_fall = 0;

  function automatic real clk_phase_ns();
    real offset;
    do offset = real'(rand_below(1000)) / 1000.0 * period_ns;
    while (offset < 0.01 || offset > period_ns - 0.01 || (offset > clk_low_ns - 0.01 && offset < clk_low_ns + 0.01));
    return offset;
  endfunction

  task automatic core_reset_fall();
    @(negedge clk);
    #(clk_phase_ns());
    rst_n = 1'b0;
    core_fall_ns = $realtime;
    discarded_at_fall = discarded;
    core_reset_fell();
    rebase_counters();
  endtask

  // release once the minimum low time has passed, at a random phase
  task automatic core_reset_rise();
    real left;
    left = core_fall_ns + RST_N_MIN * period_ns - $realtime;
    if (left > 0.0) #(left);
    @(negedge clk);
    #(clk_phase_ns());
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_fall();
    #(0.01 + real'(rand_below(9980)) / 1000.0);
    cfg_rst_n = 1'b0;
    cfg_fall_ns = $realtime;
  endtask

  task automatic cfg_reset_rise();
    real left;
    left = cfg_fall_ns + CFG_RST_N_MIN * CFG_PERIOD_NS + 0.1 - $realtime;
    if (left > 0.0) #(left);
    #(real'(rand_below(9000)) / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  // In test mode the resets reach the logic through the synchronizers'
  // bypass, so a tester changes them a fixed delay after its clock edge,
  // as it does the scan data.
  localparam real TESTER_DELAY_NS = 0.18;

  task automatic tester_core_reset(logic level);
    @(posedge clk);
    #(TESTER_DELAY_NS);
    rst_n = level;
  endtask

  task automatic tester_cfg_reset(logic level);
    @(posedge cfg_clk);
    #(TESTER_DELAY_NS);
    cfg_rst_n = level;
  endtask

  // an index and a scratchpad write into slot 0 of every tile, offered in
  // the first cycle after the core reset ends; both are taken within
  // RST_EXIT_MAX cycles
  task automatic first_cycle_accesses();
    longint rise;
    longint base [TILES];
    rise = cycle;
    for (int t = 0; t < n_tiles; t++) begin
      base[t] = accepted[t];
      accept_log[t].delete();
      last_spm_accept[t] = -1;
      offer_index(t, rand32(), 0, 1'b1);
      offer_spm(t, 1'b1, 0, 0, {fp32_of_integer(3.0), fp32_of_integer(-2.0)});
    end
    cycles(RST_EXIT_MAX + 4);
    for (int t = 0; t < n_tiles; t++) begin
      if (accept_log[t].size() == 0 && last_spm_accept[t] < 0)
        fail($sformatf("tile %0d: neither access offered at the end of the reset was taken within %0d cycles", t,
                       RST_EXIT_MAX + 4));
    end
  endtask

  // ------------------------------------------------------------------
  // throughput

  localparam int WINDOW_SKIP = 256;

  task automatic measure(string figure, int per_tile, output real gbps);
    longint start_cycle;
    longint end_cycle;
    longint start_count;
    longint end_count;
    longint base [TILES];
    longint lowest;
    longint highest;
    real start_ns;
    for (int t = 0; t < n_tiles; t++) base[t] = retired[t];

    // window opens once every tile has retired WINDOW_SKIP indices and
    // closes when the first tile comes within WINDOW_SKIP of its end
    forever begin
      @(negedge clk);
      lowest = per_tile;
      for (int t = 0; t < n_tiles; t++) if (retired[t] - base[t] < lowest) lowest = retired[t] - base[t];
      if (lowest >= WINDOW_SKIP) break;
    end
    start_cycle = cycle;
    start_ns = $realtime;
    start_count = 0;
    for (int t = 0; t < n_tiles; t++) start_count += retired[t];
    forever begin
      @(negedge clk);
      highest = 0;
      for (int t = 0; t < n_tiles; t++) if (retired[t] - base[t] > highest) highest = retired[t] - base[t];
      if (highest >= per_tile - WINDOW_SKIP) break;
    end
    end_cycle = cycle;
    end_count = 0;
    for (int t = 0; t < n_tiles; t++) end_count += retired[t];

    gbps = real'(end_count - start_count) * 32.0 / (real'(end_cycle - start_cycle) * period_ns);
    $display("NOTE window of %s: cycles %0d to %0d (%0d cycles, %0.1f to %0.1f ns), %0d rows reduced", figure,
             start_cycle, end_cycle, end_cycle - start_cycle, start_ns, $realtime, end_count - start_count);
    $display("FIGURE %s %0.2f", figure, gbps);
    $display("FIGURE %s_window_start_ns %0.1f", figure, start_ns);
    $display("FIGURE %s_window_end_ns %0.1f", figure, $realtime);
    if (end_cycle - start_cycle < 1000) fail($sformatf("%s window is only %0d cycles", figure, end_cycle - start_cycle));
  endtask

  // full-rate stream on every tile, measured, drained and checked
  task automatic rate_run(string figure, int uses, int rows, int kind, output real gbps, output longint stream_cycles);
    longint start;
    for (int t = 0; t < n_tiles; t++) data_kind[t] = kind;
    preload('1, PRELOAD_ZERO);
    start = cycle;
    for (int t = 0; t < n_tiles; t++) offer_stream(t, rows, uses, rand32());
    measure(figure, rows * uses, gbps);
    wait_quiet(20000);
    stream_cycles = cycle - start;
    drain('1);
  endtask

  task automatic wait_held(int t, int count, int limit);
    longint start;
    start = cycle;
    while (held_responses(t) < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tile %0d: %0d of %0d requests reached the mesh within %0d cycles", t, held_responses(t), count, limit));
        report_state();
        finish_run();
      end
    end
  endtask

  // Eight rows of four waiters each, answered together on an idle tile:
  // exactly RSP_DEPTH of them reach the tile before its first response
  // credit can return (the loop is 5 + 4 cycles with four waiters). The
  // waiters of the rows interleave, so the fan-out keeps every response
  // buffered until late and all RSP_DEPTH buffer entries are used. Runs of
  // indices into one slot make the fan-out skip, which moves the cycle in
  // which each entry is freed.
  localparam int RSP_DEPTH = 6;
  localparam int PROBE_WINDOW = 8;

  task automatic probe_response_credits(int t, int slot_repeat);
    logic [31:0] rows [8];
    longint start;
    int early;
    hold_tile[t] = 1'b1;
    start = accepted[t];
    for (int r = 0; r < 8; r++) rows[r] = row_in_bank(rand32(), 2'(r % 4));
    for (int k = 0; k < 32; k++) offer_index(t, rows[k % 8], k / slot_repeat, k == 31);
    wait_until_accepted(t, start + 32, 400);
    wait_held(t, 8, 400);
    rsp_pulse_cycles.delete();
    rsp_pulse_log = 1'b1;
    release_tile(t, 2);
    wait_quiet(1000);
    rsp_pulse_log = 1'b0;
    early = 0;
    foreach (rsp_pulse_cycles[i]) if (rsp_pulse_cycles[i] < rsp_pulse_cycles[0] + PROBE_WINDOW) early++;
    if (rsp_pulse_cycles.size() != 8 || early != RSP_DEPTH)
      fail($sformatf("tile %0d: %0d of %0d waiting responses left the ports in the %0d cycles before a credit can return, expected %0d of 8",
                     t, early, rsp_pulse_cycles.size(), PROBE_WINDOW, RSP_DEPTH));
  endtask

  // Every coalescer entry of an idle tile can be allocated: 32 rows, eight in
  // each bank, all requested before the mesh returns any of them.
  task automatic probe_tile_capacity(int t);
    hold_tile[t] = 1'b1;
    for (int r = 0; r < TRACKER_ENTRIES; r++)
      offer_index(t, row_in_bank(rand32(), 2'(r % 4)), int'(rand_below(SLOTS)), r == TRACKER_ENTRIES - 1);
    wait_held(t, TRACKER_ENTRIES, 400);
    release_tile(t, 2);
    wait_quiet(1000);
  endtask

  // Each response is followed on its port by two repeats with other data, while
  // the ports hold many flits for the one tile. A port sends a tile's oldest
  // flit first, so the row is added and the repeats are dropped. The first 24
  // requests take every port's credits, and the last 8 leave by port p alone,
  // so that port's receive buffer fills and its entries are reused in turn.
  task automatic probe_port_order(int t, int p);
    hold_tile[t] = 1'b1;
    credit_manual = 1'b1;
    for (int q = 0; q < n_ports; q++) credit_grant[q] = 0;
    for (int r = 0; r < TRACKER_ENTRIES; r++)
      offer_index(t, row_in_bank(rand32(), 2'(r % 4)), int'(rand_below(SLOTS)), r == TRACKER_ENTRIES - 1);
    wait_held(t, PORTS * MESH_REQ_CREDITS, 400);
    credit_grant[p] = TRACKER_ENTRIES - PORTS * MESH_REQ_CREDITS;
    wait_held(t, TRACKER_ENTRIES, 400);
    credit_manual = 1'b0;
    repeat_next = 1'b1;
    repeat_count[t] = TRACKER_ENTRIES;
    release_tile(t, 2);
    wait_quiet(1000);
    repeat_next = 1'b0;
    repeat_count[t] = 0;
  endtask

  function automatic longint requests_sent();
    longint total;
    total = 0;
    for (int t = 0; t < TILES; t++) total += tile_requests[t];
    return total;
  endfunction

  // one credit on port p, and wait for the request flit it lets out
  task automatic grant_one(int p);
    longint sent_before;
    longint start;
    sent_before = requests_sent();
    start = cycle;
    credit_grant[p] = 1;
    while (requests_sent() == sent_before) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("no request flit within 200 cycles of a credit on port %0d", p));
        report_state();
        finish_run();
      end
    end
    cycles(4);
  endtask

  // one miss on each tile of a set, queued in the top while the routers hold
  // every credit, then one credit at a time
  task automatic arbiter_round(bit [TILES-1:0] tiles, inout int port);
    for (int t = 0; t < n_tiles; t++)
      if (tiles[t]) begin
        arbiter_pending[t] = 1;
        offer_index(t, rand32(), int'(rand_below(SLOTS)), 1'b1);
      end
    cycles(24);
    for (int k = 0; k < $countones(tiles); k++) begin
      grant_one(port);
      port = (port + 1) % PORTS;
    end
  endtask

  // Every tile misses while the routers hold the request credits, so every
  // top queue is full. Credits then come back one at a time, then several
  // in a cycle. Once the queues are drained one credit at a time, single
  // tiles are queued at every distance from the last tile served, with the
  // pointer on odd and even tiles, each followed by the two tiles after it.
  localparam int ARBITER_ROWS = 40;

  task automatic probe_arbiter();
    longint base;
    longint tile_base [TILES];
    int port;
    int target;
    base = requests_sent();
    for (int t = 0; t < n_tiles; t++) begin
      tile_base[t] = tile_requests[t];
      arbiter_pending[t] = 1000;
      for (int r = 0; r < ARBITER_ROWS; r++)
        offer_index(t, row_in_bank(rand32(), 2'(r % 4)), int'(rand_below(SLOTS)), r == ARBITER_ROWS - 1);
    end
    credit_manual = 1'b1;
    for (int p = 0; p < n_ports; p++) credit_grant[p] = 0;
    cycles(100);
    arbiter_last = -1;
    arbiter_cycles = 0;
    for (int t = 0; t < n_tiles; t++) arbiter_wait[t] = 0;
    arbiter_track = 1'b1;
    arbiter_check = 1'b1;
    for (int k = 0; k < 40; k++) begin
      credit_grant[k % 4] = 1;
      cycles(3);
    end
    // several credits a cycle, four, three and two, so that the tile
    // pointer moves by more than one and meets both odd and even tiles
    for (int width = 4; width >= 2; width--) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < width; i++) credit_grant[(k + i) % 4] = 1;
        cycles(1);
      end
      cycles(6);
    end
    arbiter_check = 1'b0;
    for (int t = 0; t < n_tiles; t++)
      if (tile_requests[t] - tile_base[t] > ARBITER_ROWS - 6)
        fail($sformatf("arbiter check: tile %0d ran short of misses inside the window", t));

    // drain the queues with one credit per flit, so that no credit is left over
    port = 0;
    while (requests_sent() - base < n_tiles * ARBITER_ROWS) begin
      grant_one(port);
      port = (port + 1) % PORTS;
    end
    for (int t = 0; t < n_tiles; t++) arbiter_pending[t] = 0;
    wait_quiet(2000);

    arbiter_check = 1'b1;
    for (int distance = 1; distance <= TILES; distance++)
      for (int parity = 0; parity < 2; parity++) begin
        if (arbiter_last % 2 != parity) arbiter_round(TILES'(1) << ((arbiter_last + 1) % TILES), port);
        target = (arbiter_last + distance) % TILES;
        arbiter_round(TILES'(1) << target, port);
        arbiter_round((TILES'(1) << ((target + 1) % TILES)) | (TILES'(1) << ((target + 2) % TILES)), port);
      end
    arbiter_check = 1'b0;
    arbiter_track = 1'b0;
    $display("NOTE arbiter order checked over %0d cycles with requests", arbiter_cycles);
    if (arbiter_cycles < 100) fail($sformatf("arbiter check saw only %0d cycles with requests", arbiter_cycles));
    credit_manual = 1'b0;
    wait_quiet(3000);
  endtask

  // ------------------------------------------------------------------
  // tests

  // power virus: eight uses per row, random FP32 data in every lane
  task automatic test_workload();
    real gbps;
    longint stream_cycles;
    power_up();
    setup_cluster('0, 1'b0);
    set_latency('1, 6, 5);
    rate_run("throughput_gbps", 8, 320, KIND_RANDOM, gbps, stream_cycles);
    $display("FIGURE cycles %0d", stream_cycles);
    if (gbps < WORKLOAD_GOAL_GBPS)
      fail($sformatf("workload throughput %0.2f GB/s, below the goal of %0.1f", gbps, WORKLOAD_GOAL_GBPS));
    check_counters(8'b0000_0011, 1'b1);
  endtask

  // The cycle model's figures and the ranges the specification expects
  // around them (about 1.5% either way)
  localparam real WORKLOAD_GOAL_GBPS = 280.0;
  localparam real HALF_DUPLICATE_EXPECTED_GBPS = 280.3;
  localparam real HALF_DUPLICATE_LOWEST_GBPS = 276.0;
  localparam real HALF_DUPLICATE_HIGHEST_GBPS = 284.5;
  localparam real RANDOM_PORT_EXPECTED_GBPS = 257.1;
  localparam real RANDOM_PORT_LOWEST_GBPS = 253.0;
  localparam real RANDOM_PORT_HIGHEST_GBPS = 261.0;

  // +round_trip=L fixes the mesh round trip of the two rate runs at L cycles, to measure how far
  // the half-duplicate goal holds (scripts/throughput_seeds.py)
  int round_trip = 0;

  task automatic set_rate_latency();
    if (round_trip > 0) begin
      set_latency('1, round_trip, 0);
      $display("NOTE fixed round trip of %0d cycles", round_trip);
    end else begin
      set_latency('1, 6, 5);
    end
  endtask

  task automatic test_half_duplicate();
    real gbps;
    longint stream_cycles;
    power_up();
    setup_cluster('0, 1'b0);
    set_rate_latency();
    rate_run("half_duplicate_gbps", 2, 1280, KIND_RANDOM, gbps, stream_cycles);
    $display("NOTE half-duplicate figure %0.2f GB/s against an expected %0.1f", gbps, HALF_DUPLICATE_EXPECTED_GBPS);
    if (gbps < HALF_DUPLICATE_LOWEST_GBPS || gbps > HALF_DUPLICATE_HIGHEST_GBPS)
      fail($sformatf("half-duplicate throughput %0.2f GB/s, outside %0.1f to %0.1f", gbps, HALF_DUPLICATE_LOWEST_GBPS,
                     HALF_DUPLICATE_HIGHEST_GBPS));
    check_counters(8'b1000_0000, 1'b1);

    // every tile still holds all its response credits and coalescer entries,
    // four times over so that each buffer entry is freed at other times
    for (int round = 0; round < 4; round++)
      for (int t = 0; t < n_tiles; t++) begin
        probe_response_credits(t, round + 1);
        probe_tile_capacity(t);
      end
    drain('1);
  endtask

  task automatic test_random_port();
    real gbps;
    longint stream_cycles;
    power_up();
    setup_cluster('0, 1'b0);
    set_rate_latency();
    random_port_mode = 1'b1;
    rate_run("random_port_gbps", 2, 1280, KIND_RANDOM, gbps, stream_cycles);
    $display("NOTE random-port figure %0.2f GB/s against an expected %0.1f", gbps, RANDOM_PORT_EXPECTED_GBPS);
    if (gbps < RANDOM_PORT_LOWEST_GBPS || gbps > RANDOM_PORT_HIGHEST_GBPS)
      fail($sformatf("random-port throughput %0.2f GB/s, outside %0.1f to %0.1f", gbps, RANDOM_PORT_LOWEST_GBPS,
                     RANDOM_PORT_HIGHEST_GBPS));
    check_counters(8'b0001_0000, 1'b1);
    random_port_mode = 1'b0;
    for (int round = 0; round < 4; round++)
      for (int t = 0; t < n_tiles; t++) begin
        probe_response_credits(t, round + 1);
        probe_tile_capacity(t);
      end
    drain('1);
  endtask

  // Tracker round trip: an entry is held for a fixed part plus L, and a tile
  // takes 32 / (fixed + L) indices a cycle once that exceeds 32 cycles. L is
  // set well past the bound, so that the expected figure is the formula's
  // and not the peak.
  localparam int LONG_LATENCY = 30;
  localparam int LIFETIME_BUDGET = 21;

  task automatic test_long_latency();
    real gbps;
    real peak;
    real expected;
    longint stream_cycles;
    int fixed;
    power_up();
    setup_cluster('0, 1'b0);
    set_latency('1, LONG_LATENCY, 0);

    // lifetime of a lone index, less the mesh round trip
    offer_index(0, rand32(), 0, 1'b1);
    wait_quiet(500);
    fixed = int'(last_retire[0] - accept_log[0][accept_log[0].size() - 1]) - LONG_LATENCY;
    $display("FIGURE lifetime_fixed_cycles %0d", fixed);
    if (fixed > LIFETIME_BUDGET)
      fail($sformatf("an index lives %0d + L cycles, over the budget of %0d + L", fixed, LIFETIME_BUDGET));
    fixed -= ENTRY_TAKEN_AFTER;

    rate_run("long_latency_gbps", 8, 320, KIND_RANDOM, gbps, stream_cycles);
    peak = 8.0 * 32.0 / period_ns;
    expected = peak * real'(TRACKER_ENTRIES) / real'(fixed + LONG_LATENCY);
    if (fixed + LONG_LATENCY <= TRACKER_ENTRIES)
      fail($sformatf("an entry is held %0d + %0d cycles, within the %0d entries, so the run does not test the formula",
                     fixed, LONG_LATENCY, TRACKER_ENTRIES));
    $display("NOTE mesh round trip %0d cycles: %0d tracker entries held %0d + %0d cycles give %0.2f GB/s",
             LONG_LATENCY, TRACKER_ENTRIES, fixed, LONG_LATENCY, expected);
    if (gbps < 0.97 * expected || gbps > 1.03 * expected)
      fail($sformatf("long-latency throughput %0.2f GB/s, expected %0.2f within 3%%", gbps, expected));
  endtask

  // Every index of a tile into one slot. Fan-out never issues a slot in two
  // consecutive cycles, so a tile retires half an index a cycle, and no less.
  // Each row serves four consecutive indices on tiles 0 to 3 and eight on
  // tiles 4 to 7. With fewer uses a row the mesh and the coalescer banks, not
  // the fan-out, cost a few more cycles.
  localparam int ONE_SLOT_INDICES = 384;
  localparam int ONE_SLOT_SKIP = 64;

  task automatic probe_one_slot(int slot);
    logic [31:0] row;
    longint base [TILES];
    longint opened [TILES];
    longint closed [TILES];
    longint start;
    bit open;
    real rate;
    real lowest;
    for (int t = 0; t < n_tiles; t++) begin
      base[t] = retired[t];
      opened[t] = -1;
      closed[t] = -1;
      for (int i = 0; i < ONE_SLOT_INDICES; i++) begin
        if (i % (t < 4 ? 4 : 8) == 0) row = rand32();
        offer_index(t, row, slot, i == ONE_SLOT_INDICES - 1);
      end
    end

    // each tile's window leaves out its first and last ONE_SLOT_SKIP retirements
    start = cycle;
    open = 1'b1;
    while (open) begin
      @(negedge clk);
      open = 1'b0;
      for (int t = 0; t < n_tiles; t++) begin
        if (opened[t] < 0 && retired[t] - base[t] >= ONE_SLOT_SKIP) opened[t] = cycle;
        if (closed[t] < 0 && retired[t] - base[t] >= ONE_SLOT_INDICES - ONE_SLOT_SKIP) closed[t] = cycle;
        if (closed[t] < 0) open = 1'b1;
      end
      if (cycle - start > 8 * ONE_SLOT_INDICES) begin
        fail($sformatf("one-slot streams not retired within %0d cycles", 8 * ONE_SLOT_INDICES));
        report_state();
        finish_run();
      end
    end
    lowest = 1.0;
    for (int t = 0; t < n_tiles; t++) begin
      rate = real'(ONE_SLOT_INDICES - 2 * ONE_SLOT_SKIP) / real'(closed[t] - opened[t]);
      if (rate < lowest) lowest = rate;
      if (2 * (ONE_SLOT_INDICES - 2 * ONE_SLOT_SKIP) < closed[t] - opened[t])
        fail($sformatf("tile %0d: indices into one slot retire at %0.3f a cycle (%0d in %0d cycles), below 0.5", t, rate,
                       ONE_SLOT_INDICES - 2 * ONE_SLOT_SKIP, closed[t] - opened[t]));
    end
    $display("NOTE one-slot streams: the slowest tile retires %0.3f index a cycle", lowest);
    wait_quiet(2000);
  endtask

  // Bank b of tile t (b = t mod 4) is filled with eight rows of two waiters
  // each, and eight new rows of that bank follow. Each new row waits in the
  // lookup and takes the entry freed by the response that has just come, so
  // every entry of the bank is reused back to back, and the new row's waiter
  // mask must hold its own waiter alone. The old responses come eight cycles
  // apart and the tiles' one cycle apart, and the new rows' responses come
  // after all of them, so that no response waits for its tile. An entry is
  // free two cycles after its response reaches the tile pin, so the new
  // request is on the mesh pin 4 + 2 + 4 cycles after the old response.
  localparam int REUSE_TURNAROUND = 10;

  task automatic probe_entry_reuse();
    logic [31:0] row;
    int found;
    int longest;
    for (int t = 0; t < n_tiles; t++) begin
      req_events[t].delete();
      rsp_events[t].delete();
      for (int k = 0; k < BANK_ENTRIES; k++) begin
        lat_script[t].push_back(30 + t + 6 * k);
        row = row_in_bank(rand32(), 2'(t % 4));
        offer_index(t, row, k, 1'b0);
        offer_index(t, row, k + BANK_ENTRIES, 1'b0);
      end
      for (int k = 0; k < BANK_ENTRIES; k++) begin
        lat_script[t].push_back(100);
        offer_index(t, row_in_bank(rand32(), 2'(t % 4)), 2 * BANK_ENTRIES + k, k == BANK_ENTRIES - 1);
      end
    end
    pin_log = 1'b1;
    wait_quiet(2000);
    pin_log = 1'b0;

    longest = 0;
    for (int t = 0; t < n_tiles; t++) begin
      if (req_events[t].size() != 2 * BANK_ENTRIES) begin
        fail($sformatf("tile %0d: %0d requests for %0d rows", t, req_events[t].size(), 2 * BANK_ENTRIES));
        continue;
      end
      for (int k = BANK_ENTRIES; k < 2 * BANK_ENTRIES; k++) begin
        found = -1;
        for (int i = 0; i < rsp_events[t].size(); i++)
          if (rsp_events[t][i].tag == req_events[t][k].tag && rsp_events[t][i].cycle < req_events[t][k].cycle) found = i;
        if (found < 0) begin
          fail($sformatf("tile %0d: new row requested with tag %h before that entry's response came", t,
                         req_events[t][k].tag));
        end else begin
          if (req_events[t][k].cycle - rsp_events[t][found].cycle > longest)
            longest = int'(req_events[t][k].cycle - rsp_events[t][found].cycle);
          if (req_events[t][k].cycle - rsp_events[t][found].cycle > REUSE_TURNAROUND)
            fail($sformatf("tile %0d: entry %h requested for a waiting row %0d cycles after its response, expected %0d", t,
                           req_events[t][k].tag, req_events[t][k].cycle - rsp_events[t][found].cycle, REUSE_TURNAROUND));
        end
      end
    end
    $display("NOTE coalescer entries reused back to back: new request at most %0d cycles after the response", longest);
  endtask

  task automatic test_hazards();
    longint tracker_base;
    logic [31:0] row;
    logic [31:0] rows [4];
    logic [31:0] value;
    int slot;
    power_up();
    setup_cluster('0, 1'b1);
    for (int t = 0; t < n_tiles; t++) data_kind[t] = KIND_INT;
    preload('1, PRELOAD_INT);

    // one row and 24 waiters whose slots repeat at distance 1 to 5
    set_latency(8'b0011_1111, 40, 0);
    set_latency(8'b1100_0000, 6, 5);
    for (int t = 0; t < 5; t++) begin
      row = rand32();
      for (int i = 0; i < 24; i++) offer_index(t, row, 3 + (i % (t + 1)), i == 23);
    end
    // two rows interleaved, all into one slot
    rows[0] = rand32();
    rows[1] = rand32();
    for (int i = 0; i < 24; i++) offer_index(5, rows[i % 2], 9, 1'b0);
    // distinct rows into one slot, arriving in random order
    for (int i = 0; i < 48; i++) offer_index(6, rand32(), 17, i % 7 == 0);
    // three rows, slots drawn from three, random order
    for (int r = 0; r < 3; r++) rows[r] = rand32();
    for (int i = 0; i < 64; i++) offer_index(7, rows[rand_below(3)], 20 + int'(rand_below(3)), 1'b0);
    wait_quiet(4000);

    // full bank: sixteen rows of bank 2 on tile 0; the ninth index waits
    // for a response to free an entry
    set_latency(8'b0000_0001, 60, 0);
    accept_log[0].delete();
    first_rsp_cycle[0] = -1;
    for (int i = 0; i < 16; i++) offer_index(0, row_in_bank(rand32(), 2'd2), int'(rand_below(SLOTS)), 1'b0);

    // full tracker: forty waiters of one row on tile 1, the 33rd waits
    set_latency(8'b0000_0010, 200, 0);
    tracker_base = accepted[1];
    accept_log[1].delete();
    first_rsp_cycle[1] = -1;
    row = rand32();
    for (int i = 0; i < 40; i++) offer_index(1, row, int'(rand_below(SLOTS)), i == 39);

    // strided rows on tiles 2 and 3
    set_latency(8'b0000_1100, 6, 5);
    for (int i = 0; i < 32; i++)
      for (int u = 0; u < 2; u++) offer_index(2, 32'h0000_1000 + 32'(4 * i), int'(rand_below(SLOTS)), 1'b0);
    for (int i = 0; i < 64; i++)
      offer_index(3, 32'h0100_0000 + (32'(i) << (i % 5 == 0 ? 0 : i % 5 == 1 ? 4 : i % 5 == 2 ? 8 : i % 5 == 3 ? 16 : 27)),
                  int'(rand_below(SLOTS)), 1'b0);

    wait_until_accepted(1, tracker_base + 32, 400);
    reg_read_word(tile_reg(1, TREG_OCCUPANCY), value);
    if (value !== 32'd32) fail($sformatf("tile 1 OCCUPANCY %0d with a full tracker, expected 32", value));
    wait_quiet(4000);

    // eight entries plus the input stages
    if (accept_log[0].size() != 16 || first_rsp_cycle[0] < 0 || accept_log[0][BANK_ENTRIES + INPUT_STAGES] < first_rsp_cycle[0])
      fail($sformatf("tile 0: index %0d of one bank accepted in cycle %0d, before the first response (cycle %0d)",
                     BANK_ENTRIES + INPUT_STAGES + 1, accept_log[0][BANK_ENTRIES + INPUT_STAGES], first_rsp_cycle[0]));
    if (accept_log[1].size() != 40 || first_rsp_cycle[1] < 0
        || accept_log[1][TRACKER_ENTRIES + INPUT_STAGES] < first_rsp_cycle[1])
      fail($sformatf("tile 1: index %0d accepted in cycle %0d with the tracker full until cycle %0d",
                     TRACKER_ENTRIES + INPUT_STAGES + 1, accept_log[1][TRACKER_ENTRIES + INPUT_STAGES], first_rsp_cycle[1]));

    // tracker wrap: waiters of one row in entries 28 to 3 (tile 4) and 30 to 5 (tile 5)
    set_latency(8'b0011_0000, 6, 5);
    for (int t = 4; t < 6; t++) begin
      int filler;
      filler = ((t == 4 ? 28 : 30) - int'(accepted[t] % 32) + 32) % 32;
      for (int i = 0; i < filler; i++) offer_index(t, rand32(), int'(rand_below(SLOTS)), 1'b0);
    end
    wait_quiet(2000);
    set_latency(8'b0011_0000, 30, 0);
    for (int t = 4; t < 6; t++) begin
      row = rand32();
      for (int i = 0; i < 8; i++) offer_index(t, row, i, i == 7);
    end
    wait_quiet(2000);

    // a slot issued at distance 4 behind a fan-out bubble (X, Y, -, Y, X),
    // swept over the gap between the two responses; tile 7 has two waiters
    // of one slot and nothing else to issue
    for (int t = 0; t < 7; t++) begin
      logic [31:0] row_b;
      row = rand32();
      row_b = rand32();
      lat_script[t].push_back(30);
      lat_script[t].push_back(26 + t);
      offer_index(t, row, 10, 1'b0);
      offer_index(t, row, 11, 1'b0);
      offer_index(t, row, 11, 1'b0);
      offer_index(t, row_b, 10, 1'b1);
    end
    set_latency(8'b1000_0000, 30, 0);
    row = rand32();
    offer_index(7, row, 12, 1'b0);
    offer_index(7, row, 12, 1'b1);
    wait_quiet(2000);

    // an index for row R offered in each cycle around the arrival of R's response
    set_latency('1, 20, 0);
    for (int round = 0; round < 2; round++) begin
      logic [31:0] sweep_rows [TILES];
      for (int t = 0; t < n_tiles; t++) begin
        sweep_rows[t] = rand32();
        offer_index(t, sweep_rows[t], 13, 1'b0);
      end
      for (int k = 1; k <= 36; k++) begin
        cycles(1);
        for (int t = 0; t < n_tiles; t++) if (k == 20 + 2 * t + round) offer_index(t, sweep_rows[t], 14, 1'b1);
      end
      wait_quiet(1000);
    end

    // coalescer entries reused back to back, then every index of a tile into one slot
    set_latency('1, 6, 5);
    probe_entry_reuse();
    probe_one_slot(25);

    drain('1);
    check_counters(8'b0000_0011, 1'b0);
  endtask

  task automatic test_credits();
    logic [31:0] row;
    power_up();
    setup_cluster('0, 1'b0);
    for (int t = 0; t < n_tiles; t++) data_kind[t] = KIND_INT;
    preload('1, PRELOAD_ZERO);
    set_latency('1, 6, 5);

    // the routers keep every request credit for 300 cycles
    for (int p = 0; p < n_ports; p++) credit_hold_until[p] = cycle + 300;
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 48, 2, rand32());
    wait_quiet(4000);
    for (int p = 0; p < n_ports; p++)
      if (max_outstanding[p] != MESH_REQ_CREDITS)
        fail($sformatf("port %0d: %0d requests outstanding at most during the stall, expected %0d", p, max_outstanding[p],
                       MESH_REQ_CREDITS));

    // west ports stalled for 400 cycles, east ports free
    credit_hold_until[0] = cycle + 400;
    credit_hold_until[1] = cycle + 400;
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 64, 2, rand32());
    wait_quiet(4000);

    // stale tags: tile 2 never asked, tile 4 idle while others stream
    inject_stale(1, {3'd2, 5'd17}, 5);
    for (int t = 0; t < n_tiles; t++) if (t != 2 && t != 3 && t != 4) offer_stream(t, 16, 2, rand32());
    inject_stale(0, {3'd4, 5'd0}, 20);
    inject_stale(2, {3'd4, 5'd9}, 21);
    inject_stale(3, {3'd4, 5'd31}, 22);
    wait_quiet(4000);

    // repeated tag on tile 3: a copy right behind a response whose fan-out
    // is still walking eight waiters, then one after the fan-out is done;
    // no other row is looked up, so the entry is not allocated again
    set_latency(8'b0000_1000, 30, 0);
    repeat_count[3] = 1;
    repeat_gap = 1;
    row = rand32();
    for (int i = 0; i < 8; i++) offer_index(3, row, 4 + i % 3, i == 7);
    wait_quiet(2000);
    set_latency(8'b0000_1000, 6, 5);
    repeat_count[3] = 1;
    repeat_gap = 40;
    offer_index(3, rand32(), 5, 1'b1);
    wait_quiet(2000);
    check_mesh_idle();

    reg_expect(tile_reg(2, TREG_STATUS), 32'h1, "tile 2 STATUS");
    reg_expect(tile_reg(3, TREG_STATUS), 32'h1, "tile 3 STATUS");
    reg_expect(tile_reg(4, TREG_STATUS), 32'h1, "tile 4 STATUS");
    reg_expect(tile_reg(0, TREG_STATUS), 32'h0, "tile 0 STATUS");
    reg_write_word(tile_reg(3, TREG_STATUS), 32'h0);
    reg_expect(tile_reg(3, TREG_STATUS), 32'h1, "tile 3 STATUS after writing 0");
    reg_write_word(tile_reg(3, TREG_STATUS), 32'h1);
    reg_expect(tile_reg(3, TREG_STATUS), 32'h0, "tile 3 STATUS after writing 1");
    check_counters(8'b0001_1100, 1'b1);
    check_counters(8'b0000_0001, 1'b0);

    // stale tags to every tile while all are idle
    for (int t = 0; t < n_tiles; t++) begin
      inject_stale(t % 4, {3'(t), 5'(3 * t + 1)}, 5 + t);
      inject_stale((t + 1) % 4, {3'(t), 5'(31 - 2 * t)}, 14 + t);
    end
    wait_quiet(1000);
    check_mesh_idle();
    for (int t = 0; t < n_tiles; t++) begin
      reg_expect(tile_reg(t, TREG_STATUS), 32'h1, $sformatf("tile %0d STATUS after stale responses", t));
      reg_write_word(tile_reg(t, TREG_STATUS), 32'h1);
      reg_expect(tile_reg(t, TREG_STATUS), 32'h0, $sformatf("tile %0d STATUS after writing 1", t));
    end
    check_counters('1, 1'b1);

    // each response with its repeats held behind it on one port
    for (int t = 0; t < n_tiles; t++) probe_port_order(t, t % PORTS);
    for (int t = 0; t < n_tiles; t++) reg_write_word(tile_reg(t, TREG_STATUS), 32'h1);

    // round robin of the request arbiter
    probe_arbiter();
    check_mesh_idle();

    // a request credit with the counter full is ignored and sets STATUS[4+P]
    spurious_credit[0] = 1'b1;
    spurious_credit[2] = 1'b1;
    cycles(8);
    reg_expect(REG_STATUS, 32'h50, "cluster STATUS after extra credits on ports 0 and 2");
    reg_write_word(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h50, "cluster STATUS after writing 0");
    reg_write_word(REG_STATUS, 32'h10);
    reg_expect(REG_STATUS, 32'h40, "cluster STATUS after writing 1 to bit 4");
    spurious_credit[1] = 1'b1;
    spurious_credit[3] = 1'b1;
    cycles(8);
    reg_expect(REG_STATUS, 32'hE0, "cluster STATUS after extra credits on ports 1 and 3");
    reg_write_word(REG_STATUS, 32'hFF);
    reg_expect(REG_STATUS, 32'h0, "cluster STATUS after writing ones");
    check_mesh_idle();
    check_counters('1, 1'b1);
    drain('1);
  endtask

  localparam int FP32_CASES = 1024;
  localparam int BF16_CASES = 1024;
  logic [95:0] fp32_vectors [0:FP32_CASES-1];
  logic [47:0] bf16_vectors [0:BF16_CASES-1];

  // One add per lane or element: the slot holds a, the row holds b. Over all
  // passes of a format every lane of every tile, and both halves of a lane in
  // BF16, sees every case once, in a slot that rotates with the pass.
  function automatic int case_index(int pass, int passes, int t, int s, int l, int h);
    return ((pass + t + l + h * (passes / 2)) % passes) * SLOTS + s;
  endfunction

  task automatic one_add_pass(bit bf16, int pass);
    logic [255:0] row_bits;
    logic [255:0] slot_bits;
    logic [63:0] address;
    logic [31:0] row;
    int passes;
    int n;
    passes = (bf16 ? BF16_CASES : FP32_CASES) / SLOTS;
    for (int t = 0; t < n_tiles; t++) begin
      for (int s = 0; s < n_slots; s++) begin
        for (int l = 0; l < n_lanes; l++) begin
          if (!bf16) begin
            n = case_index(pass, passes, t, s, l, 0);
            slot_bits[32*l +: 32] = fp32_vectors[n][95:64];
            row_bits[32*l +: 32] = fp32_vectors[n][63:32];
          end else begin
            for (int h = 0; h < 2; h++) begin
              n = case_index(pass, passes, t, s, l, h);
              slot_bits[32*l + 16*h +: 16] = bf16_vectors[n][47:32];
              row_bits[32*l + 16*h +: 16] = bf16_vectors[n][31:16];
            end
          end
        end
        for (int w = 0; w < n_words; w++) offer_spm(t, 1'b1, s, w, slot_bits[64*w +: 64]);
        address = table_base[t] + (64'(32'h4000 + 32'(pass * SLOTS + s)) << 5);
        table_rows[address] = row_bits;
      end
    end
    wait_quiet(2000);
    for (int t = 0; t < n_tiles; t++)
      for (int s = 0; s < n_slots; s++) offer_index(t, 32'h4000 + 32'(pass * SLOTS + s), s, s == 31);
    wait_quiet(2000);
    for (int t = 0; t < n_tiles; t++)
      for (int s = 0; s < n_slots; s++)
        for (int l = 0; l < n_lanes; l++) begin
          if (!bf16) begin
            board.set_raw(t, s, l, fp32_vectors[case_index(pass, passes, t, s, l, 0)][31:0]);
          end else begin
            board.set_raw(t, s, l, {bf16_vectors[case_index(pass, passes, t, s, l, 1)][15:0],
                                    bf16_vectors[case_index(pass, passes, t, s, l, 0)][15:0]});
          end
        end
    drain('1);
    table_rows.delete();
  endtask

  // Slot word of four nonzero BF16 integers. Read as FP32 each lane is a normal number with a
  // nonzero low half, so an add made in the wrong format cannot give the right bits.
  function automatic logic [63:0] nonzero_word();
    logic [63:0] data;
    int value;
    for (int e = 0; e < 4; e++) begin
      value = 1 + int'(rand_below(4));
      if (rand_below(2) == 0) value = -value;
      data[16*e +: 16] = bf16_of_integer(real'(value));
    end
    return data;
  endfunction

  // A CTRL[0] write that flips the format, swept twice in steps of one cycle over the last
  // retirement of eight waiters of one row, from after their last add is written to before the
  // retirement. The responses wait in the mesh until a cfg_clk edge that fixes when the write can
  // reach the tile, and are let go a step later each time; the crossing moves each landing by a
  // cycle or so, hence two sweeps. Whether a write is applied depends on when it crosses, but every
  // add of the burst must be made in the format held when its index was accepted, and CTRL and
  // STATUS[1] must agree on the outcome. FP32 rows are random, so that a BF16 add misses the error
  // bound.
  localparam int FORMAT_STEPS = 10;
  localparam int FORMAT_LEAD = 3;

  task automatic probe_format_write();
    int tile;
    int last_slot;
    bit to_bf16;
    logic [31:0] ctrl;
    logic [31:0] status;
    int applied;
    int refused;
    applied = 0;
    refused = 0;
    set_latency('1, 6, 0);
    for (int t = 0; t < n_tiles; t++)
      for (int s = 0; s < n_slots; s++)
        for (int w = 0; w < n_words; w++) offer_spm(t, 1'b1, s, w, nonzero_word());
    wait_quiet(1000);

    // each step uses a set of eight slots that no earlier step on its tile has used
    for (int step = 0; step < 2 * FORMAT_STEPS; step++) begin
      tile = step % TILES;
      data_kind[tile] = tile_bf16[tile] ? KIND_BF16_INT : KIND_RANDOM;
      last_slot = step / TILES;
      hold_tile[tile] = 1'b1;
      offer_burst(tile, 0, 8, last_slot);
      wait_held(tile, 1, 200);
      to_bf16 = !tile_bf16[tile];
      @(posedge cfg_clk);
      fork
        reg_write_word(tile_reg(tile, TREG_CTRL), {31'h0, to_bf16});
        begin
          cycles(FORMAT_LEAD + step % FORMAT_STEPS);
          release_tile(tile, 1);
        end
      join
      wait_quiet(500);

      reg_read_word(tile_reg(tile, TREG_CTRL), ctrl);
      reg_read_word(tile_reg(tile, TREG_STATUS), status);
      if (ctrl === {31'h0, to_bf16} && status === 32'h0) begin
        applied++;
        tile_bf16[tile] = to_bf16;
      end else if (ctrl === {31'h0, !to_bf16} && status === 32'h2) begin
        refused++;
        reg_write_word(tile_reg(tile, TREG_STATUS), 32'h2);
      end else begin
        fail($sformatf("tile %0d: CTRL %h and STATUS %h after a format write, neither applied nor refused", tile, ctrl,
                       status));
      end
    end
    drain('1);
    $display("NOTE format writes around the last retirement: %0d applied, %0d refused", applied, refused);
    if (applied == 0 || refused == 0)
      fail($sformatf("format write sweep: %0d applied and %0d refused, so it did not cross the end of the burst", applied,
                     refused));
    set_latency('1, 6, 5);
  endtask

  task automatic test_formats();
    power_up();
    $readmemh("tests/cases/fp32_add.hex", fp32_vectors);
    $readmemh("tests/cases/bf16_add.hex", bf16_vectors);
    if ($isunknown(fp32_vectors[FP32_CASES - 1]) || $isunknown(bf16_vectors[BF16_CASES - 1]))
      fail("vector files missing or short");
    setup_cluster('0, 1'b1);
    set_latency('1, 6, 5);

    // every FP32 case in every lane of every tile
    for (int pass = 0; pass < FP32_CASES / SLOTS; pass++) one_add_pass(1'b0, pass);

    // CTRL written while idle is applied
    for (int t = 0; t < n_tiles; t++) begin
      reg_write_word(tile_reg(t, TREG_CTRL), 32'h1);
      tile_bf16[t] = 1'b1;
    end
    reg_expect(tile_reg(4, TREG_CTRL), 32'h1, "tile 4 CTRL");
    reg_expect(tile_reg(5, TREG_STATUS), 32'h0, "tile 5 STATUS");

    // every BF16 case in both halves of every lane of every tile
    for (int pass = 0; pass < BF16_CASES / SLOTS; pass++) one_add_pass(1'b1, pass);
    for (int t = 0; t < 4; t++) begin
      reg_write_word(tile_reg(t, TREG_CTRL), 32'h0);
      tile_bf16[t] = 1'b0;
    end

    // exact data with duplicates: FP32 integers on tiles 0-3, BF16 on 4-7
    for (int t = 0; t < n_tiles; t++) data_kind[t] = (t < 4) ? KIND_INT : KIND_BF16_INT;
    preload('1, PRELOAD_INT);
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 40, 1 + int'(rand_below(3)), rand32());
    wait_quiet(3000);
    drain('1);

    // CTRL write while tile 0 waits on a slow response is refused
    set_latency(8'b0000_0001, 250, 0);
    offer_index(0, rand32(), 2, 1'b1);
    wait_until_accepted(0, accepted[0] + 1, 100);
    reg_write_word(tile_reg(0, TREG_CTRL), 32'h1);
    reg_expect(tile_reg(0, TREG_CTRL), 32'h0, "tile 0 CTRL after a write while busy");
    reg_expect(tile_reg(0, TREG_STATUS), 32'h2, "tile 0 STATUS after a write while busy");
    wait_quiet(1000);
    reg_write_word(tile_reg(0, TREG_STATUS), 32'h2);
    reg_expect(tile_reg(0, TREG_STATUS), 32'h0, "tile 0 STATUS after clearing");

    // the same write on the idle tile is applied; tile 4 goes back to FP32
    reg_write_word(tile_reg(0, TREG_CTRL), 32'h1);
    tile_bf16[0] = 1'b1;
    reg_write_word(tile_reg(4, TREG_CTRL), 32'h0);
    tile_bf16[4] = 1'b0;
    reg_expect(tile_reg(0, TREG_CTRL), 32'h1, "tile 0 CTRL after a write while idle");
    reg_expect(tile_reg(4, TREG_CTRL), 32'h0, "tile 4 CTRL after a write while idle");
    set_latency('1, 6, 5);
    data_kind[0] = KIND_BF16_INT;
    data_kind[4] = KIND_INT;
    preload(8'b0001_0001, PRELOAD_INT);
    offer_stream(0, 24, 2, rand32());
    offer_stream(4, 24, 2, rand32());
    wait_quiet(2000);
    drain(8'b0001_0001);

    // a format write that reaches a tile around its last retirement
    probe_format_write();
  endtask

  // A few rows with random slots, then one row with a run of waiters whose slots differ from one
  // to the next, so that the fan-out issues them in consecutive cycles and the last retirement
  // comes while up to six of their adds are still on the way to the scratchpad. Only the final
  // index carries the last flag, and it adds into last_slot.
  function automatic int burst_slot(int waiters, int i, int last_slot);
    return (last_slot + 4 * (waiters - 1 - i)) % SLOTS;
  endfunction

  task automatic offer_burst(int t, int prefix, int waiters, int last_slot);
    logic [31:0] row;
    for (int i = 0; i < prefix; i++) offer_index(t, rand32(), int'(rand_below(SLOTS)), 1'b0);
    row = rand32();
    for (int i = 0; i < waiters; i++) offer_index(t, row, burst_slot(waiters, i, last_slot), i == waiters - 1);
  endtask

  // A read or a write of the last index's slot first offered in the cycle after the last
  // retirement, or three cycles later, once the tile may be empty and the index port open. The read
  // must see every retired add; the write is ordered after them, so a read behind it returns the
  // written word, and an index after that adds on top of it.
  task automatic probe_after_last(int round, int offset);
    int waiters [TILES];
    int last_slot [TILES];
    int word [TILES];
    bit write_first [TILES];
    for (int t = 0; t < n_tiles; t++) begin
      after_last_offset[t] = offset;
      waiters[t] = (round < 2) ? 1 + t : TILES - t;
      last_slot[t] = int'(rand_below(SLOTS));
      word[t] = int'(rand_below(4));
      write_first[t] = (round + t / 4) % 2 == 1;
      if (write_first[t]) begin
        spm_op_t op;
        op.write = 1'b1;
        op.addr = {5'(last_slot[t]), 2'(word[t])};
        op.data = {fp32_of_integer(real'(int'(rand_below(15)) - 7)), fp32_of_integer(real'(int'(rand_below(15)) - 7))};
        after_last_q[t].push_back(op);
      end
      for (int w = 0; w < n_words; w++) begin
        spm_op_t op;
        op.write = 1'b0;
        op.addr = {5'(last_slot[t]), 2'((word[t] + w) % 4)};
        op.data = '0;
        after_last_q[t].push_back(op);
      end
      offer_burst(t, 2 * round + int'(rand_below(4)), waiters[t], last_slot[t]);
    end
    wait_quiet(1000);
    for (int t = 0; t < n_tiles; t++)
      if (write_first[t]) begin
        offer_index(t, rand32(), last_slot[t], 1'b1);
        offer_spm(t, 1'b0, last_slot[t], word[t], '0);
      end
    wait_quiet(500);
  endtask

  task automatic test_scratchpad();
    logic [31:0] row;
    longint both;
    power_up();
    setup_cluster('0, 1'b0);
    for (int t = 0; t < n_tiles; t++) data_kind[t] = KIND_INT;
    set_latency('1, 6, 5);

    // preload any bit pattern and read it back, with writes and reads of one word back to back
    preload('1, PRELOAD_RAW);
    drain('1);
    for (int t = 0; t < n_tiles; t++)
      for (int i = 0; i < 16; i++) begin
        int s;
        int w;
        s = int'(rand_below(SLOTS));
        w = int'(rand_below(4));
        offer_spm(t, 1'b1, s, w, {rand32(), rand32()});
        offer_spm(t, 1'b0, s, w, '0);
        offer_spm(t, 1'b1, s, w, {rand32(), rand32()});
      end
    wait_quiet(1000);
    drain('1);

    // an index, then a read (tile 0) or write (tile 1) of its slot in the next cycle
    preload(8'b0000_1111, PRELOAD_INT);
    offer_index(0, rand32(), 3, 1'b1);
    offer_index(1, rand32(), 3, 1'b1);
    cycles(1);
    for (int w = 0; w < n_words; w++) offer_spm(0, 1'b0, 3, w, '0);
    offer_spm(1, 1'b1, 3, 1, {fp32_of_integer(5.0), fp32_of_integer(-3.0)});
    wait_quiet(500);

    // both ports in one cycle: a write (tile 2) and a read (tile 3) go first
    cycles(READY_RETURN_MAX + 2);
    both = same_cycle_accepts;
    offer_index(2, rand32(), 5, 1'b0);
    offer_spm(2, 1'b1, 5, 0, {fp32_of_integer(7.0), fp32_of_integer(2.0)});
    offer_index(3, rand32(), 6, 1'b0);
    offer_spm(3, 1'b0, 6, 2, '0);
    wait_quiet(500);
    if (same_cycle_accepts - both != 2)
      fail($sformatf("index and scratchpad access were accepted in one cycle on %0d of 2 idle tiles", same_cycle_accepts - both));
    drain(8'b0000_1111);

    // reads offered during traffic wait until the tile holds no index
    preload(8'b1111_0000, PRELOAD_INT);
    for (int burst = 0; burst < 8; burst++) begin
      for (int t = 4; t < 8; t++) begin
        offer_stream(t, 6, 1 + int'(rand_below(3)), rand32());
        offer_spm(t, 1'b0, int'(rand_below(SLOTS)), int'(rand_below(4)), '0);
        if (rand_below(2) == 0) offer_spm(t, 1'b1, int'(rand_below(SLOTS)), int'(rand_below(4)),
                                          {fp32_of_integer(1.0), fp32_of_integer(-1.0)});
        offer_stream(t, 4, 2, rand32());
      end
      cycles(20 + int'(rand_below(40)));
    end
    wait_quiet(3000);
    drain(8'b1111_0000);

    // accesses offered in the first or the fourth cycle after the last retirement, with its adds still in flight
    preload('1, PRELOAD_INT);
    for (int round = 0; round < 4; round++) probe_after_last(round, 1);
    probe_after_last(1, 4);
    probe_after_last(2, 4);
    $display("NOTE accesses held for the last retirement: %0d, taken at most %0d cycles after it when offered in d + 1, %0d in d + 4",
             after_last_waits, after_last_longest[1], after_last_longest[4]);
    drain('1);
    check_counters(8'b0000_0001, 1'b0);

    // after a core reset: a write and a read of one word in the first cycles
    core_reset_fall();
    core_reset_rise();
    for (int t = 0; t < n_tiles; t++) begin
      offer_spm(t, 1'b1, 9, 2, {rand32(), rand32()});
      offer_spm(t, 1'b0, 9, 2, '0);
    end
    wait_quiet(500);
    for (int t = 0; t < n_tiles; t++)
      if (last_spm_accept[t] > rst_rise_cycle + RST_EXIT_MAX + 2)
        fail($sformatf("tile %0d: scratchpad accesses offered at the end of the reset taken only in cycle %0d", t,
                       last_spm_accept[t] - rst_rise_cycle));
  endtask

  // Eight waiters of one row on every tile, the last into slot 0, then rst_n or cfg_rst_n falls
  // in cycle R + offset, where R is the cycle of tile 0's last retirement. The last add of tile 0
  // is written in R + 5, so offsets 0 to 5 cover every cycle from the retirement to that write.
  task automatic reset_after_last(bit core, int offset);
    longint start;
    for (int t = 0; t < n_tiles; t++) offer_burst(t, 4, 8, 0);
    start = cycle;
    while (!(done_valid[0] === 1'b1 && done_last[0] === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail("tile 0: no last retirement within 1000 cycles of its burst");
        report_state();
        finish_run();
      end
    end
    repeat (offset) @(negedge clk);
    #(0.01 + real'(rand_below(1000)) / 1000.0 * (clk_low_ns - 0.02));
    if (core) begin
      rst_n = 1'b0;
      core_fall_ns = $realtime;
      discarded_at_fall = discarded;
      core_reset_fell();
      rebase_counters();
    end else begin
      cfg_rst_n = 1'b0;
      cfg_fall_ns = $realtime;
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    power_up();
    setup_cluster('0, 1'b1);
    for (int t = 0; t < n_tiles; t++) data_kind[t] = KIND_INT;
    preload('1, PRELOAD_INT);
    reg_write_word(REG_SCRATCH, 32'h1234_5678);

    // rst_n falls in mid-traffic, during a register read, with responses
    // still far away in the mesh
    set_latency('1, 6, 5);
    distant_pct = 25;
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 200, 2, rand32());
    cycles(150);
    fork
      reg_read_word(REG_SCRATCH, value);
      begin
        wait (reg_req === 1'b1);
        repeat (rand_below(6)) @(posedge cfg_clk);
        core_reset_fall();
      end
    join
    distant_pct = 0;
    if (value !== 32'h1234_5678 && value !== 32'h0) fail($sformatf("SCRATCH read across the fall of rst_n gives %h", value));

    // the register port keeps working during the core reset
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH during the core reset");
    reg_write_word(REG_SCRATCH, 32'hDEAD_0001);
    reg_expect(REG_ID, ID_VALUE, "ID during the core reset");
    for (int offset = 1; offset < 4; offset++)
      reg_expect(REG_ID + 12'(offset), ID_VALUE, "ID at an unaligned address during the core reset");
    if (rst_n !== 1'b0) note("register accesses outlasted the core reset");
    core_reset_rise();
    fork
      first_cycle_accesses();
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH read in the first cfg_clk cycle after the core reset");
    join
    wait_quiet(3000);
    if (discarded == discarded_at_fall) fail("no response was discarded by the router port during the core reset");
    if (late_arrivals != 0) fail("a response from before the core reset arrived after it");
    check_counters('1, 1'b1);
    drain('1);

    // traffic after the reset
    setup_cluster('0, 1'b0);
    preload('1, PRELOAD_INT);
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 24, 3, rand32());
    wait_quiet(3000);
    drain('1);

    // responses still in the mesh at the reset are discarded at the router
    // port: one close to T_MESH_MAX (tile 0), one held to reach the port in
    // the last cycle of the reset (tile 1, beyond the mesh bound); the row
    // that reuses the entry after the reset is added alone
    begin
      logic [31:0] old_rows [2];
      longint requests [2];
      longint discarded_before;
      for (int t = 0; t < 2; t++) begin
        old_rows[t] = rand32();
        requests[t] = tile_requests[t];
        lat_script[t].push_back(250);
        offer_index(t, old_rows[t], 3, 1'b1);
      end
      while (tile_requests[0] == requests[0] || tile_requests[1] == requests[1]) cycles(1);
      cycles(5);
      core_reset_fall();
      discarded_before = discarded;
      for (int p = 0; p < n_ports; p++)
        for (int i = 0; i < flights[p].size(); i++)
          if (flights[p][i].tag[7:5] == 3'd1) flights[p][i].due = cycle + RST_N_MIN - 2;
      core_reset_rise();
      cycles(RST_EXIT_MAX + 2);
      if (discarded - discarded_before < 2) fail("responses in the mesh at the core reset were not discarded");
      for (int t = 0; t < 2; t++)
        for (int w = 0; w < n_words; w++) offer_spm(t, 1'b1, 3, w, preload_word(t, PRELOAD_INT));
      wait_quiet(500);
      for (int t = 0; t < 2; t++) offer_index(t, row_in_bank(rand32(), bank_of(old_rows[t])), 3, 1'b1);
      wait_quiet(500);
      check_counters(8'b0000_0011, 1'b0);
      drain(8'b0000_0011);
    end

    // rst_n falls in each cfg_clk cycle of a register write, then of a read
    for (int k = 0; k < 10; k++) begin
      bit write;
      write = (k < 7);
      old_value = rand32();
      new_value = rand32();
      reg_write_word(REG_SCRATCH, old_value);
      fork
        reg_access(write, REG_SCRATCH, new_value, value, completed);
        begin
          wait (reg_req === 1'b1);
          repeat (write ? k : k - 7) @(posedge cfg_clk);
          core_reset_fall();
        end
      join
      if (!completed) fail("a register access did not complete over a core reset");
      if (!write && value !== old_value && value !== 32'h0)
        fail($sformatf("SCRATCH read across the fall of rst_n gives %h, held %h", value, old_value));
      core_reset_rise();
      cycles(RST_EXIT_MAX + 2);
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after a core reset");
    end

    // a write across the rise of rst_n lands once or not at all
    for (int k = 0; k < 3; k++) begin
      new_value = rand32();
      core_reset_fall();
      #((RST_N_MIN - 30) * period_ns);
      fork
        reg_write_word(REG_SCRATCH, new_value);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge cfg_clk);
          core_reset_rise();
        end
      join
      cycles(RST_EXIT_MAX + 2);
      reg_read_word(REG_SCRATCH, value);
      if (value !== 32'h0 && value !== new_value)
        fail($sformatf("SCRATCH written across the rise of rst_n reads %h, expected 0 or %h", value, new_value));
    end

    // a core reset while every tile's request queue in the top is full; no
    // request flit may leave after the release until an index asks for one
    credit_manual = 1'b1;
    for (int p = 0; p < n_ports; p++) credit_grant[p] = 0;
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 16, 1, rand32());
    cycles(80);
    core_reset_fall();
    credit_manual = 1'b0;
    core_reset_rise();
    cycles(RST_EXIT_MAX + 40);
    if (port_req_count[0] + port_req_count[1] + port_req_count[2] + port_req_count[3]
        != count_base_port_req[0] + count_base_port_req[1] + count_base_port_req[2] + count_base_port_req[3])
      fail("request flits left after a core reset with no index held");
    setup_cluster('0, 1'b0);
    preload('1, PRELOAD_INT);
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 16, 2, rand32());
    wait_quiet(3000);
    check_counters('1, 1'b1);
    drain('1);

    // rst_n in each cycle between tile 0's last retirement and its last write; the scratchpad is then
    // undefined, but the accesses of the first cycle after the reset and a following run must pass
    set_latency('1, 6, 0);
    for (int offset = 0; offset < 6; offset++) begin
      preload('1, PRELOAD_INT);
      reset_after_last(1'b1, offset);
      core_reset_rise();
      first_cycle_accesses();
      wait_quiet(500);
      for (int t = 0; t < n_tiles; t++) offer_spm(t, 1'b0, 0, 0, '0);
      wait_quiet(500);
      preload('1, PRELOAD_INT);
      for (int t = 0; t < n_tiles; t++) offer_stream(t, 12, 2, rand32());
      wait_quiet(2000);
      drain('1);
      reg_expect(tile_reg(offset, TREG_RETIRE_COUNT), 32'(retired[offset] - count_base_retired[offset]),
                 $sformatf("tile %0d RETIRE_COUNT after a core reset", offset));
    end
    check_counters(8'b1100_0000, 1'b1);
    set_latency('1, 6, 5);
  endtask

  // traffic that keeps every tile but tile 7 busy while the register port is reset
  bit background_traffic = 1'b0;

  task automatic run_background(bit [TILES-1:0] mask);
    while (background_traffic) begin
      for (int t = 0; t < n_tiles; t++)
        if (mask[t] && idx_q[t].size() < 16) offer_stream(t, 8, 1 + int'(rand_below(3)), rand32());
      cycles(40);
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] target;
    logic [15:0] id;
    bit completed;
    power_up();
    setup_cluster('0, 1'b0);
    for (int t = 0; t < n_tiles; t++) data_kind[t] = KIND_INT;
    preload('1, PRELOAD_INT);
    set_latency('1, 6, 5);
    id = cluster_id;

    // cfg_rst_n in each cycle between tile 0's last retirement and its last write; the core side
    // goes on, so every add lands, and the counters keep their values
    set_latency('1, 6, 0);
    for (int offset = 0; offset < 6; offset++) begin
      reset_after_last(1'b0, offset);
      cfg_reset_rise();
      wait_quiet(500);
      for (int t = 0; t < n_tiles; t++)
        for (int i = 0; i < 8; i++)
          for (int w = 0; w < n_words; w++) offer_spm(t, 1'b0, burst_slot(8, i, 0), w, '0);
      wait_quiet(500);
      reg_expect(tile_reg(offset, TREG_RETIRE_COUNT), 32'(retired[offset] - count_base_retired[offset]),
                 $sformatf("tile %0d RETIRE_COUNT after a cfg reset", offset));
    end
    check_counters(8'b1100_0000, 1'b0);
    set_latency('1, 6, 5);

    reg_write_word(REG_SCRATCH, 32'h0BAD_CAFE);
    reg_write_word(tile_reg(7, TREG_TABLE_BASE_LO), 32'h0000_1000);
    table_base[7][31:0] = 32'h0000_1000;
    background_traffic = 1'b1;
    fork
      run_background(8'b0111_1111);
      begin
        // cfg reset while reg_ack is high
        fork
          reg_access(1'b0, REG_SCRATCH, '0, value, completed);
          begin
            wait (reg_ack === 1'b1);
            cfg_reset_fall();
          end
        join
        cfg_reset_rise();
        reg_expect(REG_SCRATCH, 32'h0BAD_CAFE, "SCRATCH after a cfg reset");

        // cfg reset in each cfg_clk cycle of a write; the requester then
        // presents CLUSTER_ID with other data, which must not be written
        old_value = 32'h0BAD_CAFE;
        for (int k = 0; k < 24; k++) begin
          target = (k % 2 == 0) ? REG_SCRATCH : tile_reg(7, TREG_TABLE_BASE_LO);
          if (k == 1) old_value = 32'h0000_1000;
          if (k > 1) reg_read_word(target, old_value);
          new_value = rand32() & 32'hFFFF_FFE0;
          decoy_data = {16'h0, ~id};
          fork
            reg_access(1'b1, target, new_value, value, completed);
            begin
              wait (reg_req === 1'b1);
              repeat (k / 2) @(posedge cfg_clk);
              cfg_reset_fall();
            end
          join
          cfg_reset_rise();
          reg_read_word(target, value);
          if (value !== old_value && value !== new_value)
            fail($sformatf("register %h after a write cut by a cfg reset reads %h, expected %h or %h", target, value,
                           old_value, new_value));
          if (completed && value !== new_value)
            fail($sformatf("register %h: a completed write of %h was lost (reads %h)", target, new_value, value));
          if (target != REG_SCRATCH) table_base[7][31:0] = value;
          reg_expect(REG_CLUSTER_ID, {16'h0, id}, "CLUSTER_ID after a cfg reset");
        end

        // cfg reset in each cycle of a read
        for (int k = 0; k < 6; k++) begin
          fork
            reg_access(1'b0, REG_SCRATCH, '0, value, completed);
            begin
              wait (reg_req === 1'b1);
              repeat (k) @(posedge cfg_clk);
              cfg_reset_fall();
            end
          join
          cfg_reset_rise();
        end
        reg_expect(tile_reg(0, TREG_TABLE_BASE_HI), table_base[0][63:32], "tile 0 TABLE_BASE_HI after cfg resets");
        background_traffic = 1'b0;
      end
    join
    wait_quiet(3000);
    drain('1);
    check_counters(8'b0000_0001, 1'b1);
  endtask

  // Capture in test mode (test_mode high, scan_en low). test_mode is static,
  // so it changes only while both resets are asserted, and functional
  // operation starts again with a functional reset.
  task automatic test_mode_capture();
    longint start;
    longint flits;

    // enter test mode under both resets
    core_reset_fall();
    cfg_reset_fall();
    cycles(4);
    test_mode = 1'b1;
    cycles(RST_N_MIN);
    tester_cfg_reset(1'b1);
    tester_core_reset(1'b1);

    // one index into every tile, retired through the mesh
    flits = requests_sent();
    fork
      first_cycle_accesses();
      reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    join
    start = cycle;
    while (!all_quiet() && cycle - start < 500) cycles(1);
    if (!all_quiet()) begin
      fail($sformatf("test mode: indices not retired 500 cycles after the reset ends, %0d request flits seen at the mesh ports",
                     requests_sent() - flits));
      report_state();
      finish_run();
    end

    // registers and traffic in test mode
    setup_cluster('0, 1'b0);
    preload('1, PRELOAD_INT);
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 8, 2, rand32());
    wait_quiet(2000);
    check_counters(8'b1000_0000, 1'b1);
    drain('1);

    // back to functional mode under both resets
    tester_core_reset(1'b0);
    core_fall_ns = $realtime;
    core_reset_fell();
    rebase_counters();
    tester_cfg_reset(1'b0);
    cfg_fall_ns = $realtime;
    cycles(4);
    test_mode = 1'b0;
    cfg_reset_rise();
    core_reset_rise();
    fork
      first_cycle_accesses();
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after leaving test mode");
    join
    wait_quiet(3000);
    drain('1);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit completed;
    power_up();
    for (int variant = 0; variant < 3; variant++) begin
      setup_cluster(variant == 1 ? 8'b0000_1111 : 8'b0, 1'b1);
      for (int t = 0; t < n_tiles; t++) data_kind[t] = tile_bf16[t] ? KIND_BF16_INT : KIND_INT;
      preload('1, PRELOAD_INT);
      reg_write_word(REG_SCRATCH, rand32());
      set_latency('1, 6, 5);
      distant_pct = 20;
      for (int t = 0; t < n_tiles; t++) offer_stream(t, 100, 2, rand32());
      cycles(100 + int'(rand_below(100)));
      fork
        reg_access(1'b1, REG_SCRATCH, rand32(), value, completed);
        begin
          wait (reg_req === 1'b1);
          repeat (rand_below(5)) @(posedge cfg_clk);
          case (variant)
            // together, cfg_rst_n released first
            0: begin
              core_reset_fall();
              cfg_rst_n = 1'b0;
              cfg_fall_ns = $realtime;
              cfg_reset_rise();
              core_reset_rise();
            end
            // rst_n first, cfg_rst_n 50 ns later and released last
            1: begin
              core_reset_fall();
              #50.0;
              cfg_reset_fall();
              core_reset_rise();
              cfg_reset_rise();
            end
            // cfg_rst_n first, released during the core reset
            default: begin
              cfg_reset_fall();
              core_reset_fall();
              cfg_reset_rise();
              reg_expect(REG_SCRATCH, 32'h0, "SCRATCH during the core reset");
              core_reset_rise();
            end
          endcase
        end
      join
      distant_pct = 0;
      fork
        first_cycle_accesses();
        reg_expect(REG_ID, ID_VALUE, "ID after both resets");
      join
      wait_quiet(3000);
      if (late_arrivals != 0) fail("a response from before the core reset arrived after it");
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after both resets");
      reg_expect(REG_CLUSTER_ID, 32'h0, "CLUSTER_ID after both resets");
      reg_expect(tile_reg(2, TREG_CTRL), 32'h0, "tile 2 CTRL after both resets");
      reg_expect(tile_reg(5, TREG_TABLE_BASE_HI), 32'h0, "tile 5 TABLE_BASE_HI after both resets");
      check_counters(8'b0010_0100, 1'b1);
      drain('1);
    end
    test_mode_capture();
    setup_cluster('0, 1'b0);
    preload('1, PRELOAD_INT);
    for (int t = 0; t < n_tiles; t++) offer_stream(t, 20, 2, rand32());
    wait_quiet(2000);
    drain('1);
  endtask

  task automatic test_mixed();
    logic [63:0] base;
    power_up();
    setup_cluster(8'b0110_0100, 1'b1);
    // one table base just below 2^64, so addresses wrap
    base = 64'hFFFF_FFFF_FFFF_F000 | 64'(rand32() & 32'hFE0);
    reg_write_word(tile_reg(7, TREG_TABLE_BASE_HI), base[63:32]);
    reg_write_word(tile_reg(7, TREG_TABLE_BASE_LO), base[31:0]);
    table_base[7] = base;
    for (int t = 0; t < n_tiles; t++) begin
      data_kind[t] = tile_bf16[t] ? KIND_BF16_INT : KIND_INT;
      idx_gap_pct[t] = int'(rand_below(40));
    end
    set_latency('1, 6, 5);
    preload('1, PRELOAD_INT);
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < n_tiles; t++) begin
        for (int i = 0; i < 40; i++) begin
          logic [31:0] row;
          row = (t == 7) ? 32'(rand_below(256)) : rand32();
          repeat (1 + int'(rand_below(4))) offer_index(t, row, int'(rand_below(SLOTS)), rand_below(8) == 0);
        end
      end
      wait_quiet(4000);
      for (int t = 0; t < n_tiles; t++)
        for (int i = 0; i < 8; i++) offer_spm(t, 1'b0, int'(rand_below(SLOTS)), int'(rand_below(4)), '0);
    end
    wait_quiet(2000);
    drain('1);
    check_mesh_idle();
    check_counters('1, 1'b1);
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    bench_init();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_from));
    void'($value$plusargs("trace_tile=%d", trace_tile));
    void'($value$plusargs("round_trip=%d", round_trip));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    clk_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = real'(longint'(period_ns * 1000.0)) / 1000.0 - clk_high_ns;
    seq_rng = mix64(seed ^ 64'h5EED_0001);
    core_rng = mix64(seed ^ 64'h5EED_0002);
    mesh_rng = mix64(seed ^ 64'h5EED_0003);
    cfg_rng = mix64(seed ^ 64'h5EED_0004);
    cfg_phase_ns = real'(rand_below(10000)) / 1000.0;
    $display("NOTE test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin watchdog_cycles = 12000; test_workload(); end
      "half_duplicate": begin watchdog_cycles = 30000; test_half_duplicate(); end
      "random_port": begin watchdog_cycles = 30000; test_random_port(); end
      "long_latency": begin watchdog_cycles = 12000; test_long_latency(); end
      "hazards": begin watchdog_cycles = 20000; test_hazards(); end
      "credits": begin watchdog_cycles = 50000; test_credits(); end
      "formats": begin watchdog_cycles = 60000; test_formats(); end
      "scratchpad": begin watchdog_cycles = 20000; test_scratchpad(); end
      "mixed": begin watchdog_cycles = 30000; test_mixed(); end
      "reset_core": begin watchdog_cycles = 45000; test_reset_core(); end
      "reset_cfg": begin watchdog_cycles = 30000; test_reset_cfg(); end
      "reset_both": begin watchdog_cycles = 40000; test_reset_both(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(4000);
    for (int t = 0; t < n_tiles; t++) if (held_most[t] > TRACKER_ENTRIES) note($sformatf("tile %0d held up to %0d indices", t, held_most[t]));
    $display("NOTE lanes checked: %0d bit for bit, %0d within the bound, %0d not checked", board.exact_lanes,
             board.bounded_lanes, board.unchecked_lanes);
    finish_run();
  end

  // every bench variable gets a known value at time 0, since gate-level runs
  // fill uninitialised variables at random
  function automatic void bench_init();
    n_tiles = TILES;
    n_slots = SLOTS;
    n_ports = PORTS;
    n_lanes = LANES;
    n_words = 4;
    for (int t = 0; t < TILES; t++) begin
      table_base[t] = '0;
      tile_bf16[t] = 1'b0;
      data_kind[t] = KIND_INT;
      spm_offer[t] = '0;
      idx_gap_pct[t] = 0;
      flush_req[t] = 1'b0;
      accepted[t] = 0;
      retired[t] = 0;
      spm_busy_until[t] = 0;
      idle_since[t] = -1;
      last_spm_accept[t] = -1;
      last_idx_accept[t] = -1;
      last_retire[t] = -1;
      held_most[t] = 0;
      spm_held_before[t] = 1'b0;
      spm_taken_before[t] = 1'b0;
      idx_taken_before[t] = 1'b0;
      spm_held_longer[t] = 1'b0;
      spm_valid_before[t] = 1'b0;
      spm_valid_earlier[t] = 1'b0;
      both_before[t] = 1'b0;
      spm_reopen[t] = -1;
      idx_reopen[t] = -1;
      held_over_reported[t] = 1'b0;
      after_last_cycle[t] = -1;
      after_last_offset[t] = 1;
      after_last_open[t] = 1'b0;
      idx_ready_seen[t] = 0;
      spm_ready_seen[t] = 0;
      tile_requests[t] = 0;
      tile_responses[t] = 0;
      tile_stale[t] = 0;
      first_rsp_cycle[t] = -1;
      lat_fixed[t] = 6;
      lat_spread[t] = 5;
      repeat_count[t] = 0;
      hold_tile[t] = 1'b0;
      arbiter_wait[t] = 0;
      arbiter_pending[t] = 0;
      count_base_accepted[t] = 0;
      count_base_retired[t] = 0;
      count_base_requests[t] = 0;
      count_base_responses[t] = 0;
      count_base_stale[t] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      mesh_outstanding[p] = 0;
      max_outstanding[p] = 0;
      rsp_credits[p] = RX_DEPTH;
      rsp_credit_seen[p] = 1'b0;
      credit_hold_until[p] = 0;
      credit_grant[p] = 0;
      spurious_credit[p] = 1'b0;
      spurious_sent[p] = 1'b0;
      port_req_count[p] = 0;
      port_rsp_count[p] = 0;
      count_base_port_req[p] = 0;
      count_base_port_rsp[p] = 0;
    end
    for (int i = 0; i < 256; i++) tag_busy[i] = 1'b0;
    for (int i = 0; i <= READY_RETURN_MAX; i++) after_last_longest[i] = 0;
  endfunction

endmodule
