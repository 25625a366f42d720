// Register port: the four-phase reg_req/reg_ack handshake on cfg_clk and the access in the clk domain. The
// cfg_clk side loads the request into registers only while idle and passes a level request through a
// synchronizer, and the clk side performs the access on the cluster registers or one tile's register bus and
// returns a level acknowledge the same way. The clk side is reset from cfg_rst_n synchronized into clk on both
// edges, and while the core is in reset it answers by itself.
module gsd_reg_port #(
  parameter int TILES = 8
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_pin_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_rst_n,

  output logic        creg_valid,
  input  logic        creg_rvalid,
  input  logic [31:0] creg_rdata,

  output logic [TILES-1:0] csr_valid,
  output logic             csr_write,
  output logic [5:0]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [TILES-1:0] csr_rvalid,
  input  logic [31:0]      csr_rdata [TILES]
);

  localparam logic [31:0] ID = 32'h65D0_0100;

  // cfg_clk side
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_BUSY,
    CFG_DONE,
    CFG_DROP
  } cfg_state_t;

  cfg_state_t  cfg_state_q;
  logic        req_level_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        ack_sync;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_level_q;
  logic [31:0] read_data_q;

  gsd_sync2 u_ack_sync (
    .clk (cfg_clk),
    .in  (ack_level_q),
    .out (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state_q <= CFG_IDLE;
      req_level_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= 32'd0;
    end else begin
      case (cfg_state_q)
        CFG_IDLE: begin
          if (reg_req && !ack_sync) begin
            req_level_q <= 1'b1;
            cfg_state_q <= CFG_BUSY;
          end
        end
        CFG_BUSY: begin
          if (ack_sync) begin
            reg_rdata_q <= read_data_q;
            reg_ack_q <= 1'b1;
            cfg_state_q <= CFG_DONE;
          end
        end
        CFG_DONE: begin
          if (!reg_req) begin
            req_level_q <= 1'b0;
            cfg_state_q <= CFG_DROP;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_ack_q <= 1'b0;
            cfg_state_q <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // The clk side reads these while the request level is high, so they change only while idle
  always_ff @(posedge cfg_clk) begin
    if (cfg_state_q == CFG_IDLE) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign reg_ack = reg_ack_q & cfg_rst_n;
  assign reg_rdata = reg_rdata_q;

  // clk side reset and request
  logic port_rst_n;
  logic req_sync;

  gsd_sync2 u_reset_sync (
    .clk (clk),
    .in  (cfg_rst_pin_n),
    .out (port_rst_n)
  );

  gsd_sync2 u_req_sync (
    .clk (clk),
    .in  (req_level_q),
    .out (req_sync)
  );

  // The clk side is reset by cfg_rst_n alone and keeps running through a core reset, whose assertion is
  // asynchronous. It reads the core reset only through this synchronizer, so that every flop that decides on
  // it sees the fall at the same edge. The core counts as up two cycles after its reset releases, so that every
  // tile's own reset flops have released before the first access reaches it.
  logic core_ready;

  gsd_sync2 u_core_sync (
    .clk (clk),
    .in  (core_rst_n),
    .out (core_ready)
  );

  // Address decode: 0x000 cluster, 0x100 to 0x8FF tiles, above unmapped
  logic [TILES:0] target;
  logic [31:0]    reset_value;

  always_comb begin
    target = '0;
    if (addr_q[11:8] <= 4'(TILES)) begin
      target[addr_q[11:8]] = 1'b1;
    end
  end

  assign reset_value = (addr_q[11:2] == 10'h000 && !write_q) ? ID : 32'd0;

  // Access
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t      port_state_q;
  logic [TILES:0]   target_q;
  logic [TILES:0]   valid_q;
  logic             bus_write_q;
  logic [5:0]       bus_addr_q;
  logic [31:0]      bus_wdata_q;
  logic [TILES-1:0] tile_rvalid_q;
  logic [31:0]      tile_rdata_q [TILES];
  logic             answered;
  logic [31:0]      answer;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_rvalid_q <= '0;
    end else begin
      tile_rvalid_q <= csr_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    tile_rdata_q <= csr_rdata;
  end

  always_comb begin
    answered = target_q[0] & creg_rvalid;
    answer = {32{target_q[0]}} & creg_rdata;
    for (int t = 0; t < TILES; t++) begin
      answered = answered | (target_q[t+1] & tile_rvalid_q[t]);
      answer = answer | ({32{target_q[t+1]}} & tile_rdata_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_state_q <= PORT_IDLE;
      ack_level_q <= 1'b0;
      read_data_q <= 32'd0;
      target_q <= '0;
      valid_q <= '0;
    end else begin
      valid_q <= '0;
      case (port_state_q)
        PORT_IDLE: begin
          if (req_sync && !ack_level_q) begin
            if (!core_ready || target == '0) begin
              read_data_q <= reset_value;
              ack_level_q <= 1'b1;
              port_state_q <= PORT_ACK;
            end else begin
              target_q <= target;
              valid_q <= target;
              port_state_q <= PORT_WAIT;
            end
          end
        end
        PORT_WAIT: begin
          if (answered) begin
            read_data_q <= answer;
            ack_level_q <= 1'b1;
            port_state_q <= PORT_ACK;
          end else if (!core_ready) begin
            read_data_q <= reset_value;
            ack_level_q <= 1'b1;
            port_state_q <= PORT_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_level_q <= 1'b0;
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_state_q == PORT_IDLE && req_sync) begin
      bus_write_q <= write_q;
      bus_addr_q <= addr_q[7:2];
      bus_wdata_q <= wdata_q;
    end
  end

  assign creg_valid = valid_q[0];
  assign csr_valid = valid_q[TILES:1];
  assign csr_write = bus_write_q;
  assign csr_addr = bus_addr_q;
  assign csr_wdata = bus_wdata_q;

endmodule
