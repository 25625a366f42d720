// Mesh ports, response crossbar and request arbiter with a mesh model and eight tile models
module xbar_harness #(
  parameter int RSP_CREDITS = 4,
  parameter bit RANDOM_PORT = 1'b0,
  parameter int WAITERS = 2,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  int   cycle,
  output int   delivered,
  output int   errors
);

  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int RX_DEPTH = 8;
  localparam int REQ_CREDITS = 6;
  localparam int TILE_REQ_CREDITS = 4;

  // Design
  logic [PORTS-1:0] mesh_req_valid;
  logic [127:0]     mesh_req_flit [PORTS];
  logic [PORTS-1:0] mesh_req_credit;
  logic [PORTS-1:0] mesh_rsp_valid;
  logic [255:0]     mesh_rsp_flit [PORTS];
  logic [7:0]       mesh_rsp_tag [PORTS];
  logic [PORTS-1:0] mesh_rsp_credit;

  logic [7:0]       held_one [PORTS];
  logic [7:0]       held_two [PORTS];
  logic [7:0]       held_three [PORTS];
  logic [7:0]       pick_tile [PORTS];
  logic [PORTS-1:0] bus_valid;
  logic [7:0]       bus_tag [PORTS];
  logic [255:0]     bus_data [PORTS];

  logic [TILES-1:0] tile_rsp_valid;
  logic [4:0]       tile_rsp_entry [TILES];
  logic [255:0]     tile_rsp_data [TILES];
  logic [TILES-1:0] tile_rsp_credit;
  logic [TILES-1:0] tile_req_valid;
  logic [63:0]      tile_req_addr [TILES];
  logic [4:0]       tile_req_entry [TILES];
  logic [TILES-1:0] tile_req_credit;

  logic [PORTS-1:0] credit_in;
  logic [PORTS-1:0] send;
  logic [127:0]     send_flit [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    gsd_mesh_rx #(
      .RX_DEPTH (RX_DEPTH)
    ) u_rx (
      .clk             (clk),
      .rst_n           (rst_n),
      .gate_rst_n      (rst_n),
      .scan_en         (1'b0),
      .mesh_rsp_valid  (mesh_rsp_valid[p]),
      .mesh_rsp_flit   (mesh_rsp_flit[p]),
      .mesh_rsp_tag    (mesh_rsp_tag[p]),
      .mesh_rsp_credit (mesh_rsp_credit[p]),
      .held_one        (held_one[p]),
      .held_two        (held_two[p]),
      .held_three      (held_three[p]),
      .pick_tile       (pick_tile[p]),
      .bus_valid       (bus_valid[p]),
      .bus_tag         (bus_tag[p]),
      .bus_data        (bus_data[p]),
      .received        (),
      .overflow        ()
    );

    gsd_mesh_tx u_tx (
      .clk             (clk),
      .rst_n           (rst_n),
      .gate_rst_n      (rst_n),
      .scan_en         (1'b0),
      .send            (send[p]),
      .flit            (send_flit[p]),
      .credit_in       (credit_in[p]),
      .mesh_req_valid  (mesh_req_valid[p]),
      .mesh_req_flit   (mesh_req_flit[p]),
      .mesh_req_credit (mesh_req_credit[p]),
      .sent            ()
    );
  end

  // The allocator counts its own six credits a tile; RSP_CREDITS sizes only the tile models
  gsd_rsp_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .held_one   (held_one),
    .held_two   (held_two),
    .held_three (held_three),
    .pick_tile  (pick_tile),
    .bus_valid  (bus_valid),
    .bus_tag    (bus_tag),
    .bus_data   (bus_data),
    .rsp_credit (tile_rsp_credit),
    .rsp_valid  (tile_rsp_valid),
    .rsp_entry  (tile_rsp_entry),
    .rsp_data   (tile_rsp_data)
  );

  gsd_req_arb #(
    .CREDITS (REQ_CREDITS)
  ) u_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .req_valid       (tile_req_valid),
    .req_addr        (tile_req_addr),
    .req_entry       (tile_req_entry),
    .req_credit      (tile_req_credit),
    .cluster_id      (16'h0C5A),
    .credit_in       (credit_in),
    .send            (send),
    .flit            (send_flit),
    .credit_overflow ()
  );

  // Row data is a function of the address, so every response can be checked
  function automatic logic [255:0] row_of(input logic [63:0] addr);
    logic [255:0] row;
    for (int lane = 0; lane < 8; lane++) begin
      row[32*lane +: 32] = addr[36:5] * 32'h9E37_79B9 + 32'(lane);
    end
    return row;
  endfunction

  // Mesh model: requests answered on their port (or a random one) after 6 + 0..5 cycles
  typedef struct {
    int           ready;
    int           order;
    logic [7:0]   tag;
    logic [255:0] row;
  } flight_t;

  flight_t flights [PORTS][$];
  int      router_rsp_credits [PORTS];
  int      router_req_used [PORTS];
  int      req_return [PORTS][$];
  int      order;
  int      mesh_errors;
  int      state;

  initial begin
    state = SEED;
  end

  function automatic int draw(input int range);
    state = state * 1103515245 + 12345;
    return ((state >>> 8) & 32'h7fff_ffff) % range;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        flights[p].delete();
        req_return[p].delete();
        router_rsp_credits[p] = RX_DEPTH;
        router_req_used[p] = 0;
        mesh_rsp_valid[p] <= 1'b0;
        mesh_req_credit[p] <= 1'b0;
      end
      order = 0;
      mesh_errors = 0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        // Request side: a buffer of 6 that forwards one flit a cycle
        mesh_req_credit[p] <= 1'b0;
        if (req_return[p].size() != 0 && req_return[p][0] <= cycle) begin
          void'(req_return[p].pop_front());
          router_req_used[p]--;
          mesh_req_credit[p] <= 1'b1;
        end
        if (mesh_req_valid[p]) begin
          flight_t f;
          int target;
          router_req_used[p]++;
          if (router_req_used[p] > REQ_CREDITS) begin
            $display("ERROR port %0d sent a request without a credit", p);
            mesh_errors++;
          end
          if (mesh_req_flit[p][73:72] != 2'(p) || mesh_req_flit[p][95:80] != 16'h0C5A) begin
            $display("ERROR port %0d request flit fields", p);
            mesh_errors++;
          end
          req_return[p].push_back(cycle + 1);
          target = RANDOM_PORT ? draw(PORTS) : p;
          f.ready = cycle + 6 + draw(6);
          f.order = order++;
          f.tag = mesh_req_flit[p][71:64];
          f.row = row_of(mesh_req_flit[p][63:0]);
          flights[target].push_back(f);
        end

        // Response side: credits from the cluster, then the oldest ready flit
        if (mesh_rsp_credit[p]) begin
          router_rsp_credits[p]++;
          if (router_rsp_credits[p] > RX_DEPTH) begin
            $display("ERROR port %0d response credits above %0d", p, RX_DEPTH);
            mesh_errors++;
          end
        end
        mesh_rsp_valid[p] <= 1'b0;
        if (router_rsp_credits[p] > 0) begin
          int best;
          best = -1;
          for (int i = 0; i < flights[p].size(); i++) begin
            if (flights[p][i].ready <= cycle &&
                (best < 0 || flights[p][i].ready < flights[p][best].ready ||
                 (flights[p][i].ready == flights[p][best].ready && flights[p][i].order < flights[p][best].order))) begin
              best = i;
            end
          end
          if (best >= 0) begin
            mesh_rsp_valid[p] <= 1'b1;
            mesh_rsp_tag[p] <= flights[p][best].tag;
            mesh_rsp_flit[p] <= flights[p][best].row;
            flights[p].delete(best);
            router_rsp_credits[p]--;
          end
        end
      end
    end
  end

  // Tile models: a request every WAITERS cycles, a response buffer of RSP_CREDITS entries that frees an entry
  // once its WAITERS waiters have issued, at one waiter a cycle
  int tile_errors [TILES];
  int tile_delivered [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        pending [32];
    logic [63:0] address [32];
    int          buffer_entry [$];
    int          buffer_waiters [$];
    int          req_credits;
    int          next_entry;
    logic        rsp_valid_q;
    logic [4:0]  rsp_entry_q;
    logic [255:0] rsp_data_q;
    logic [63:0] row_counter;

    always @(posedge clk) begin
      if (!rst_n) begin
        for (int e = 0; e < 32; e++) begin
          pending[e] = 1'b0;
        end
        buffer_entry.delete();
        buffer_waiters.delete();
        req_credits = TILE_REQ_CREDITS;
        next_entry = 0;
        row_counter = 64'(t) << 40;
        rsp_valid_q <= 1'b0;
        tile_req_valid[t] <= 1'b0;
        tile_rsp_credit[t] <= 1'b0;
        tile_errors[t] = 0;
        tile_delivered[t] = 0;
      end else begin
        // Request credits
        if (tile_req_credit[t]) begin
          req_credits++;
          if (req_credits > TILE_REQ_CREDITS) begin
            $display("ERROR tile %0d request credits above %0d", t, TILE_REQ_CREDITS);
            tile_errors[t]++;
          end
        end

        // Response register, then the buffer
        rsp_valid_q <= tile_rsp_valid[t];
        rsp_entry_q <= tile_rsp_entry[t];
        rsp_data_q <= tile_rsp_data[t];
        if (rsp_valid_q) begin
          if (!pending[rsp_entry_q]) begin
            $display("ERROR tile %0d response for entry %0d that is not waiting", t, rsp_entry_q);
            tile_errors[t]++;
          end else if (rsp_data_q != row_of(address[rsp_entry_q])) begin
            $display("ERROR tile %0d entry %0d row data", t, rsp_entry_q);
            tile_errors[t]++;
          end
          if (buffer_entry.size() >= RSP_CREDITS) begin
            $display("ERROR tile %0d response buffer overflow", t);
            tile_errors[t]++;
          end
          buffer_entry.push_back(int'(rsp_entry_q));
          buffer_waiters.push_back(WAITERS);
          tile_delivered[t]++;
        end

        // Fan-out, one waiter a cycle
        tile_rsp_credit[t] <= 1'b0;
        if (buffer_entry.size() != 0) begin
          buffer_waiters[0]--;
          if (buffer_waiters[0] == 0) begin
            pending[buffer_entry[0]] = 1'b0;
            void'(buffer_entry.pop_front());
            void'(buffer_waiters.pop_front());
            tile_rsp_credit[t] <= 1'b1;
          end
        end

        // New request
        tile_req_valid[t] <= 1'b0;
        if ((cycle % WAITERS) == (t % WAITERS) && req_credits > 0 && !pending[next_entry]) begin
          row_counter = row_counter + 64'd1;
          pending[next_entry] = 1'b1;
          address[next_entry] = row_counter << 5;
          tile_req_valid[t] <= 1'b1;
          tile_req_addr[t] <= row_counter << 5;
          tile_req_entry[t] <= 5'(next_entry);
          req_credits--;
          next_entry = (next_entry + 1) % 32;
        end
      end
    end
  end

  always_comb begin
    delivered = 0;
    errors = mesh_errors;
    for (int t = 0; t < TILES; t++) begin
      delivered += tile_delivered[t];
      errors += tile_errors[t];
    end
  end

endmodule
