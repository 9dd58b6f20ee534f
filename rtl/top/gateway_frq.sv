module gateway_frq (
  input  logic         cclk,
  input  logic         aclk,
  input  logic         core_rst_n,
  input  logic         axil_aresetn,

  input  logic         h0_rxclk,
  input  logic         h0_rx_valid,
  input  logic [135:0] h0_rx_data,
  input  logic [1:0]   h0_rx_crd,
  input  logic         h0_rst_n,
  output logic         h0_txclk,
  output logic         h0_tx_valid,
  output logic [127:0] h0_tx_data,
  output logic [3:0]   h0_tx_crd,

  input  logic         h1_rxclk,
  input  logic         h1_rx_valid,
  input  logic [135:0] h1_rx_data,
  input  logic [1:0]   h1_rx_crd,
  input  logic         h1_rst_n,
  output logic         h1_txclk,
  output logic         h1_tx_valid,
  output logic [127:0] h1_tx_data,
  output logic [3:0]   h1_tx_crd,

  input  logic         h2_rxclk,
  input  logic         h2_rx_valid,
  input  logic [135:0] h2_rx_data,
  input  logic [1:0]   h2_rx_crd,
  input  logic         h2_rst_n,
  output logic         h2_txclk,
  output logic         h2_tx_valid,
  output logic [127:0] h2_tx_data,
  output logic [3:0]   h2_tx_crd,

  input  logic         h3_rxclk,
  input  logic         h3_rx_valid,
  input  logic [135:0] h3_rx_data,
  input  logic [1:0]   h3_rx_crd,
  input  logic         h3_rst_n,
  output logic         h3_txclk,
  output logic         h3_tx_valid,
  output logic [127:0] h3_tx_data,
  output logic [3:0]   h3_tx_crd,

  input  logic         h4_rxclk,
  input  logic         h4_rx_valid,
  input  logic [135:0] h4_rx_data,
  input  logic [1:0]   h4_rx_crd,
  input  logic         h4_rst_n,
  output logic         h4_txclk,
  output logic         h4_tx_valid,
  output logic [127:0] h4_tx_data,
  output logic [3:0]   h4_tx_crd,

  input  logic         h5_rxclk,
  input  logic         h5_rx_valid,
  input  logic [135:0] h5_rx_data,
  input  logic [1:0]   h5_rx_crd,
  input  logic         h5_rst_n,
  output logic         h5_txclk,
  output logic         h5_tx_valid,
  output logic [127:0] h5_tx_data,
  output logic [3:0]   h5_tx_crd,

  input  logic         h6_rxclk,
  input  logic         h6_rx_valid,
  input  logic [135:0] h6_rx_data,
  input  logic [1:0]   h6_rx_crd,
  input  logic         h6_rst_n,
  output logic         h6_txclk,
  output logic         h6_tx_valid,
  output logic [127:0] h6_tx_data,
  output logic [3:0]   h6_tx_crd,

  input  logic         h7_rxclk,
  input  logic         h7_rx_valid,
  input  logic [135:0] h7_rx_data,
  input  logic [1:0]   h7_rx_crd,
  input  logic         h7_rst_n,
  output logic         h7_txclk,
  output logic         h7_tx_valid,
  output logic [127:0] h7_tx_data,
  output logic [3:0]   h7_tx_crd,

  output logic         fab_rq0_valid,
  output logic [223:0] fab_rq0_data,
  input  logic         fab_rq0_crd,
  output logic         fab_rq1_valid,
  output logic [223:0] fab_rq1_data,
  input  logic         fab_rq1_crd,
  input  logic         fab_rs0_valid,
  input  logic [303:0] fab_rs0_data,
  output logic         fab_rs0_crd,
  input  logic         fab_rs1_valid,
  input  logic [303:0] fab_rs1_data,
  output logic         fab_rs1_crd,

  input  logic [527:0] pt_in,
  output logic [527:0] pt_out,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  import frq_pkg::*;

  logic test_en;

  assign test_en = scan_en || test_mode;

  // resets
  logic rst_n;
  logic axil_rst_n;
  logic [7:0] port_rst_q;

  frq_rst_sync u_core_rst (
    .clk(cclk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  frq_rst_sync u_axil_rst (
    .clk(aclk),
    .arst_n(axil_aresetn),
    .test_mode(test_mode),
    .rst_n(axil_rst_n)
  );

  // one register a partition on the way to its core reset pin
  always_ff @(posedge cclk) begin
    port_rst_q <= {8{rst_n}};
  end

  // partitions
  logic [7:0] rq_valid;
  logic [7:0] rq_ready;
  logic [7:0][52:0] rq_data;
  logic [7:0] wd_valid;
  logic [7:0] wd_ready;
  logic [7:0][127:0] wd_data;
  logic [7:0][7:0] rs_crd;
  logic [1:0] rs_valid;
  logic [1:0][268:0] rs_data;

  frq_port u_port0 (
    .cclk(cclk), .core_rst_n(port_rst_q[0]), .port_id(3'd0),
    .rxclk(h0_rxclk), .rst_n(h0_rst_n), .rx_valid(h0_rx_valid), .rx_data(h0_rx_data), .rx_crd(h0_rx_crd),
    .txclk(h0_txclk), .tx_valid(h0_tx_valid), .tx_data(h0_tx_data), .tx_crd(h0_tx_crd),
    .rq_valid(rq_valid[0]), .rq_ready(rq_ready[0]), .rq_data(rq_data[0]),
    .wd_valid(wd_valid[0]), .wd_ready(wd_ready[0]), .wd_data(wd_data[0]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[0]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[8], scan_in[0]}), .scan_out({scan_out[8], scan_out[0]})
  );

  frq_port u_port1 (
    .cclk(cclk), .core_rst_n(port_rst_q[1]), .port_id(3'd1),
    .rxclk(h1_rxclk), .rst_n(h1_rst_n), .rx_valid(h1_rx_valid), .rx_data(h1_rx_data), .rx_crd(h1_rx_crd),
    .txclk(h1_txclk), .tx_valid(h1_tx_valid), .tx_data(h1_tx_data), .tx_crd(h1_tx_crd),
    .rq_valid(rq_valid[1]), .rq_ready(rq_ready[1]), .rq_data(rq_data[1]),
    .wd_valid(wd_valid[1]), .wd_ready(wd_ready[1]), .wd_data(wd_data[1]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[1]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[9], scan_in[1]}), .scan_out({scan_out[9], scan_out[1]})
  );

  frq_port u_port2 (
    .cclk(cclk), .core_rst_n(port_rst_q[2]), .port_id(3'd2),
    .rxclk(h2_rxclk), .rst_n(h2_rst_n), .rx_valid(h2_rx_valid), .rx_data(h2_rx_data), .rx_crd(h2_rx_crd),
    .txclk(h2_txclk), .tx_valid(h2_tx_valid), .tx_data(h2_tx_data), .tx_crd(h2_tx_crd),
    .rq_valid(rq_valid[2]), .rq_ready(rq_ready[2]), .rq_data(rq_data[2]),
    .wd_valid(wd_valid[2]), .wd_ready(wd_ready[2]), .wd_data(wd_data[2]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[2]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[10], scan_in[2]}), .scan_out({scan_out[10], scan_out[2]})
  );

  frq_port u_port3 (
    .cclk(cclk), .core_rst_n(port_rst_q[3]), .port_id(3'd3),
    .rxclk(h3_rxclk), .rst_n(h3_rst_n), .rx_valid(h3_rx_valid), .rx_data(h3_rx_data), .rx_crd(h3_rx_crd),
    .txclk(h3_txclk), .tx_valid(h3_tx_valid), .tx_data(h3_tx_data), .tx_crd(h3_tx_crd),
    .rq_valid(rq_valid[3]), .rq_ready(rq_ready[3]), .rq_data(rq_data[3]),
    .wd_valid(wd_valid[3]), .wd_ready(wd_ready[3]), .wd_data(wd_data[3]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[3]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[11], scan_in[3]}), .scan_out({scan_out[11], scan_out[3]})
  );

  frq_port u_port4 (
    .cclk(cclk), .core_rst_n(port_rst_q[4]), .port_id(3'd4),
    .rxclk(h4_rxclk), .rst_n(h4_rst_n), .rx_valid(h4_rx_valid), .rx_data(h4_rx_data), .rx_crd(h4_rx_crd),
    .txclk(h4_txclk), .tx_valid(h4_tx_valid), .tx_data(h4_tx_data), .tx_crd(h4_tx_crd),
    .rq_valid(rq_valid[4]), .rq_ready(rq_ready[4]), .rq_data(rq_data[4]),
    .wd_valid(wd_valid[4]), .wd_ready(wd_ready[4]), .wd_data(wd_data[4]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[4]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[12], scan_in[4]}), .scan_out({scan_out[12], scan_out[4]})
  );

  frq_port u_port5 (
    .cclk(cclk), .core_rst_n(port_rst_q[5]), .port_id(3'd5),
    .rxclk(h5_rxclk), .rst_n(h5_rst_n), .rx_valid(h5_rx_valid), .rx_data(h5_rx_data), .rx_crd(h5_rx_crd),
    .txclk(h5_txclk), .tx_valid(h5_tx_valid), .tx_data(h5_tx_data), .tx_crd(h5_tx_crd),
    .rq_valid(rq_valid[5]), .rq_ready(rq_ready[5]), .rq_data(rq_data[5]),
    .wd_valid(wd_valid[5]), .wd_ready(wd_ready[5]), .wd_data(wd_data[5]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[5]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[13], scan_in[5]}), .scan_out({scan_out[13], scan_out[5]})
  );

  frq_port u_port6 (
    .cclk(cclk), .core_rst_n(port_rst_q[6]), .port_id(3'd6),
    .rxclk(h6_rxclk), .rst_n(h6_rst_n), .rx_valid(h6_rx_valid), .rx_data(h6_rx_data), .rx_crd(h6_rx_crd),
    .txclk(h6_txclk), .tx_valid(h6_tx_valid), .tx_data(h6_tx_data), .tx_crd(h6_tx_crd),
    .rq_valid(rq_valid[6]), .rq_ready(rq_ready[6]), .rq_data(rq_data[6]),
    .wd_valid(wd_valid[6]), .wd_ready(wd_ready[6]), .wd_data(wd_data[6]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[6]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[14], scan_in[6]}), .scan_out({scan_out[14], scan_out[6]})
  );

  frq_port u_port7 (
    .cclk(cclk), .core_rst_n(port_rst_q[7]), .port_id(3'd7),
    .rxclk(h7_rxclk), .rst_n(h7_rst_n), .rx_valid(h7_rx_valid), .rx_data(h7_rx_data), .rx_crd(h7_rx_crd),
    .txclk(h7_txclk), .tx_valid(h7_tx_valid), .tx_data(h7_tx_data), .tx_crd(h7_tx_crd),
    .rq_valid(rq_valid[7]), .rq_ready(rq_ready[7]), .rq_data(rq_data[7]),
    .wd_valid(wd_valid[7]), .wd_ready(wd_ready[7]), .wd_data(wd_data[7]),
    .rs0_valid(rs_valid[0]), .rs0_data(rs_data[0]), .rs1_valid(rs_valid[1]), .rs1_data(rs_data[1]),
    .rs_crd(rs_crd[7]), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[15], scan_in[7]}), .scan_out({scan_out[15], scan_out[7]})
  );

  // the top's own chains are stitched by the flow, which connects these pins
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[18:16];
  assign scan_out[18:16] = '0;

  // port stages
  logic [7:0][52:0] head;
  logic [7:0] head_valid_next;
  logic [7:0][52:0] head_next;
  logic [7:0] head_write_next;
  logic [7:0] head_pop;
  logic [7:0] beat_valid;
  logic [7:0][127:0] beat;
  logic [7:0] beat_pop;
  logic [63:0] queue_crd_q;

  for (genvar p = 0; p < 8; p++) begin : g_stage
    frq_skid_buffer #(
      .WIDTH(RQ_W)
    ) u_rq (
      .clk(cclk),
      .rst_n(rst_n),
      .test_en(test_en),
      .in_valid(rq_valid[p]),
      .in_ready(rq_ready[p]),
      .in_data(rq_data[p]),
      .out_valid(),
      .out_data(head[p]),
      .out_pop(head_pop[p]),
      .out_valid_next(head_valid_next[p]),
      .out_data_next(head_next[p])
    );

    assign head_write_next[p] = head_next[p][RQ_WRITE_BIT];

    frq_skid_buffer #(
      .WIDTH(128)
    ) u_wd (
      .clk(cclk),
      .rst_n(rst_n),
      .test_en(test_en),
      .in_valid(wd_valid[p]),
      .in_ready(wd_ready[p]),
      .in_data(wd_data[p]),
      .out_valid(beat_valid[p]),
      .out_data(beat[p]),
      .out_pop(beat_pop[p]),
      .out_valid_next(),
      .out_data_next()
    );

    always_ff @(posedge cclk) begin
      if (!rst_n) begin
        queue_crd_q[p*8 +: 8] <= '0;
      end else begin
        queue_crd_q[p*8 +: 8] <= rs_crd[p];
      end
    end
  end

  // issue time in units of 16 cycles
  logic [3:0] prescale_q;
  logic [19:0] now_q;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      now_q <= '0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      if (prescale_q == 4'd15) begin
        now_q <= now_q + 20'd1;
      end
    end
  end

  // registers, with a copy of the settings at the hub
  logic [1:0] grant_en;
  logic timeout_en;
  logic [15:0] timeout;
  logic [15:0] rsp_bound;
  logic [3:0] retry_limit;
  logic [8:0] pool_cap [2];
  logic [1:0] grant_en_q;
  logic timeout_en_q;
  logic [15:0] timeout_q;
  logic [15:0] rsp_bound_q;
  logic [3:0] retry_limit_q;
  logic [8:0] pool_cap_q [2];

  // The registers sit with the slave at the west end. Their values reach the hub a cycle later, so that
  // no path from the slave ends in the grant or timeout logic.
  always_ff @(posedge cclk) begin
    grant_en_q <= grant_en;
    timeout_en_q <= timeout_en;
    timeout_q <= timeout;
    rsp_bound_q <= rsp_bound;
    retry_limit_q <= retry_limit;
    pool_cap_q[0] <= pool_cap[0];
    pool_cap_q[1] <= pool_cap[1];
  end

  // arbiter
  logic [7:0] wd_busy_next;
  logic [1:0] read_ok;
  logic [1:0] write_ok;
  logic [1:0] write_wait;
  logic [1:0] grant;
  logic [1:0] grant_write;
  logic [1:0][7:0] grant_hot;
  logic [1:0][2:0] grant_port;
  logic [1:0][51:0] grant_head;

  frq_arbiter u_arbiter (
    .clk(cclk),
    .rst_n(rst_n),
    .rq_head(head),
    .rq_valid_next(head_valid_next),
    .rq_write_next(head_write_next),
    .wd_busy_next(wd_busy_next),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .write_wait(write_wait),
    .grant(grant),
    .grant_write(grant_write),
    .grant_hot(grant_hot),
    .grant_port(grant_port),
    .grant_head(grant_head)
  );

  // per-channel signals shared with the order unit and the WDB
  logic [1:0] check_valid;
  logic [1:0] check_first;
  logic [1:0] check_beat;
  logic [1:0] check_write;
  logic [1:0][1:0] check_status;
  logic [1:0][2:0] check_port;
  logic [1:0][2:0] check_stream;
  logic [1:0][2:0] check_slot;
  logic [1:0][6:0] check_line;
  logic [1:0][255:0] check_data;
  logic [1:0] expire_valid;
  logic [1:0] timeout_ready;
  logic [1:0] error_pending_q;
  logic [1:0] expire_write;
  logic [1:0][7:0] expire_tag;
  logic [1:0][2:0] expire_port;
  logic [1:0][2:0] expire_stream;
  logic [1:0][2:0] expire_slot;
  logic [1:0][6:0] expire_line;
  logic [1:0] rob_ce;
  logic [1:0] rob_we;
  logic [1:0][7:0] rob_addr;
  logic [1:0][255:0] rob_wdata;
  logic [1:0][255:0] rob_rdata;
  logic [1:0] rob_free_valid;
  logic [1:0][6:0] rob_free_line;
  logic [1:0] release_room;
  logic [1:0] wdb_ready_next;
  logic [1:0][6:0] wdb_line;
  logic [1:0] wdb_take;
  logic [1:0] wdb_free_valid;
  logic [1:0][6:0] wdb_free_line;
  logic [1:0] wdb_beat_valid;
  logic [1:0][1:0] wdb_beat_num;
  logic [1:0][6:0] wdb_beat_line;
  logic [1:0][127:0] wdb_beat_data;
  logic [1:0] lock_req;
  logic [1:0] lock_grant;
  logic [1:0] lock_done;
  logic [1:0] read_req;
  logic [1:0][7:0] read_addr;
  logic [1:0] read_grant;
  logic [255:0] wdb_rdata;
  logic [1:0][7:0] port_busy_next;
  logic [1:0][7:0] wd_pop;
  logic [1:0] reissue_sent;
  logic [1:0] reissue_write_ready;
  logic [1:0] stray;
  logic [1:0][8:0] tags_used;
  logic [1:0] fab_rq_valid;
  logic [1:0][223:0] fab_rq_data;
  logic [1:0] fab_rs_crd;
  logic [1:0] fab_rs_valid;
  logic [1:0][303:0] fab_rs_data;
  logic [1:0] fab_rq_crd;

  assign fab_rs_valid = {fab_rs1_valid, fab_rs0_valid};
  assign fab_rs_data = {fab_rs1_data, fab_rs0_data};
  assign fab_rq_crd = {fab_rq1_crd, fab_rq0_crd};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      wd_busy_next[p] = port_busy_next[0][p] || port_busy_next[1][p];
      head_pop[p] = grant_hot[0][p] || grant_hot[1][p];
      beat_pop[p] = wd_pop[0][p] || wd_pop[1][p];
    end
  end

  // Read pacing. Each channel earns 31/64 of a read grant a cycle and holds at most four, so that its
  // response broadcast, which has exactly the fabric's rate, keeps about 3% of its cycles for released
  // beats, which wait behind bypassed beats. Tokens are counted in 64ths. Both outcomes of the late grant
  // are compared from registers, and the grant only selects one.
  localparam int PACE_EARN = 31;
  localparam int PACE_COST = 64;
  localparam int PACE_DEPTH = 4 * PACE_COST;

  logic [1:0][8:0] pace_tokens_q;
  logic [1:0][8:0] pace_tokens_next;
  logic [1:0] pace_idle_room_q;
  logic [1:0] pace_grant_room_q;
  logic [1:0] pace_room;

  for (genvar c = 0; c < 2; c++) begin : g_pace
    logic read_grant;
    logic [9:0] earned;

    assign read_grant = grant[c] && !grant_write[c];
    assign earned = {1'b0, pace_tokens_q[c]} + 10'(PACE_EARN) - (read_grant ? 10'(PACE_COST) : 10'd0);
    assign pace_tokens_next[c] = earned > 10'(PACE_DEPTH) ? 9'(PACE_DEPTH) : earned[8:0];
    assign pace_room[c] = read_grant ? pace_grant_room_q[c] : pace_idle_room_q[c];

    always_ff @(posedge cclk) begin
      if (!rst_n) begin
        pace_tokens_q[c] <= 9'(PACE_DEPTH);
        pace_idle_room_q[c] <= 1'b1;
        pace_grant_room_q[c] <= 1'b1;
      end else begin
        pace_tokens_q[c] <= pace_tokens_next[c];
        pace_idle_room_q[c] <= {1'b0, pace_tokens_next[c]} + 10'(PACE_EARN) >= 10'(PACE_COST);
        pace_grant_room_q[c] <= {1'b0, pace_tokens_next[c]} + 10'(PACE_EARN) >= 10'(2 * PACE_COST);
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    localparam bit CHANNEL = 1'(c);

    logic [51:0] request;
    logic request_write;
    logic tag_ready_next;
    logic [7:0] tag;
    logic rob_ready_next;
    logic [6:0] rob_line;
    logic read_ready_next;
    logic write_ready_next;
    logic [255:0] live;
    logic [255:0] held;

    assign request = grant_head[c];
    assign request_write = grant_write[c];

    // grant conditions for the next cycle, registered from the next state of the channel and its pools
    always_ff @(posedge cclk) begin
      if (!rst_n) begin
        read_ok[c] <= 1'b0;
        write_ok[c] <= 1'b0;
        write_wait[c] <= 1'b0;
      end else begin
        read_ok[c] <= grant_en_q[c] && read_ready_next && tag_ready_next && rob_ready_next && release_room[c]
                      && pace_room[c];
        write_ok[c] <= grant_en_q[c] && write_ready_next && tag_ready_next && wdb_ready_next[c];
        write_wait[c] <= grant_en_q[c] && tag_ready_next && wdb_ready_next[c];
      end
    end
    assign wdb_take[c] = grant_write[c];

    // response path
    logic answer_valid;
    logic answer_clear;
    logic [7:0] answer_tag;
    logic [1:0][6:0] action_row;
    logic [1:0] action_mark;
    logic [1:0] action_expire;
    logic [1:0] action_release;
    logic pending_valid;
    logic [7:0] pending_tag;
    logic [2:0] entry_port;
    logic [2:0] entry_stream;
    logic [2:0] entry_slot;
    logic entry_write;
    logic [6:0] entry_line;
    logic free_port_busy;
    logic tag_free_valid;
    logic [7:0] tag_free;
    logic response_wdb_free;
    logic [6:0] response_wdb_line;

    frq_response #(
      .CHANNEL(CHANNEL)
    ) u_response (
      .clk(cclk),
      .rst_n(rst_n),
      .test_en(test_en),
      .fab_valid(fab_rs_valid[c]),
      .fab_data(fab_rs_data[c]),
      .fab_crd(fab_rs_crd[c]),
      .live(live),
      .held(held),
      .action_row(action_row),
      .action_mark(action_mark),
      .answer_valid(answer_valid),
      .answer_clear(answer_clear),
      .answer_tag(answer_tag),
      .stray(stray[c]),
      .pending_valid(pending_valid),
      .pending_tag(pending_tag),
      .entry_port(entry_port),
      .entry_stream(entry_stream),
      .entry_slot(entry_slot),
      .entry_write(entry_write),
      .entry_line(entry_line),
      .check_valid(check_valid[c]),
      .check_first(check_first[c]),
      .check_beat(check_beat[c]),
      .check_write(check_write[c]),
      .check_status(check_status[c]),
      .check_port(check_port[c]),
      .check_stream(check_stream[c]),
      .check_slot(check_slot[c]),
      .check_line(check_line[c]),
      .check_data(check_data[c]),
      .free_port_busy(free_port_busy),
      .tag_free_valid(tag_free_valid),
      .tag_free(tag_free),
      .wdb_free_valid(response_wdb_free),
      .wdb_free_line(response_wdb_line)
    );

    // timeout scanner and reissue
    logic [1:0] scan_req;
    logic [1:0][6:0] scan_row;
    logic [1:0] scan_grant;
    logic [1:0][19:0] scan_time;
    logic [1:0][3:0] scan_retry;
    logic [1:0][6:0] scan_line;
    logic [1:0] scan_write;
    logic [1:0][2:0] scan_port;
    logic [1:0][2:0] scan_stream;
    logic [1:0][2:0] scan_slot;
    logic wr_active;
    logic [7:0] wr_active_tag;
    logic reissue_idle;
    logic reissue_pending;
    logic [7:0] reissue_pending_tag;
    logic [7:0] action_tag;
    logic reissue_start;
    logic reissue_write;
    logic [6:0] reissue_line;
    logic [3:0] reissue_retry;
    logic release_valid;
    logic release_write;
    logic [6:0] release_line;

    frq_timeout u_timeout (
      .clk(cclk),
      .rst_n(rst_n),
      .now(now_q),
      .timeout_en(timeout_en_q),
      .timeout(timeout_q),
      .rsp_bound(rsp_bound_q),
      .retry_limit(retry_limit_q),
      .scan_req(scan_req),
      .scan_row(scan_row),
      .scan_grant(scan_grant),
      .scan_time(scan_time),
      .scan_retry(scan_retry),
      .scan_line(scan_line),
      .scan_write(scan_write),
      .scan_port(scan_port),
      .scan_stream(scan_stream),
      .scan_slot(scan_slot),
      .wr_active(wr_active),
      .wr_active_tag(wr_active_tag),
      .live(live),
      .held(held),
      .answer_clear(answer_clear),
      .answer_tag(answer_tag),
      .pending_valid(pending_valid),
      .pending_tag(pending_tag),
      .rsp_free(free_port_busy),
      .reissue_idle(reissue_idle),
      .reissue_pending(reissue_pending),
      .reissue_pending_tag(reissue_pending_tag),
      .action_tag(action_tag),
      .action_row(action_row),
      .reissue_start(reissue_start),
      .reissue_write(reissue_write),
      .reissue_line(reissue_line),
      .reissue_retry(reissue_retry),
      .expire_allow(timeout_ready[c] && !error_pending_q[c]),
      .expire_valid(expire_valid[c]),
      .expire_write(expire_write[c]),
      .expire_port(expire_port[c]),
      .expire_stream(expire_stream[c]),
      .expire_slot(expire_slot[c]),
      .expire_line(expire_line[c]),
      .release_valid(release_valid),
      .release_write(release_write),
      .release_line(release_line),
      .action_mark(action_mark),
      .action_expire(action_expire),
      .action_release(action_release)
    );

    assign expire_tag[c] = action_tag;
    assign wdb_free_valid[c] = response_wdb_free || (release_valid && release_write);
    assign wdb_free_line[c] = response_wdb_free ? response_wdb_line : release_line;

    logic addr_req;
    logic [7:0] addr_tag;
    logic [45:0] addr;
    logic claim_next;
    logic header_req;
    logic header_write;
    logic [45:0] header_addr;
    logic [3:0] header_retry;
    logic data_valid;
    logic [1:0] data_beat;
    logic [127:0] data;

    frq_reissue u_reissue (
      .clk(cclk),
      .rst_n(rst_n),
      .start(reissue_start),
      .start_tag(action_tag),
      .start_write(reissue_write),
      .start_line(reissue_line),
      .start_retry(reissue_retry),
      .idle(reissue_idle),
      .pending(reissue_pending),
      .pending_tag(reissue_pending_tag),
      .addr_req(addr_req),
      .addr_tag(addr_tag),
      .addr(addr),
      .write_ready(reissue_write_ready[c]),
      .lock_req(lock_req[c]),
      .lock_grant(lock_grant[c]),
      .lock_done(lock_done[c]),
      .read_req(read_req[c]),
      .read_addr(read_addr[c]),
      .read_grant(read_grant[c]),
      .rdata(wdb_rdata),
      .claim_next(claim_next),
      .header_req(header_req),
      .header_sent(reissue_sent[c]),
      .header_write(header_write),
      .header_addr(header_addr),
      .header_retry(header_retry),
      .data_valid(data_valid),
      .data_beat(data_beat),
      .data(data)
    );

    // tags
    frq_tag_manager u_tags (
      .clk(cclk),
      .rst_n(rst_n),
      .pool_cap(pool_cap_q[c]),
      .alloc_ready_next(tag_ready_next),
      .alloc_tag(tag),
      .grant(grant[c]),
      .answer_clear(answer_clear),
      .answer_tag(answer_tag),
      .scan_row(action_row),
      .scan_tag(action_tag),
      .scan_mark(action_mark),
      .scan_expire(action_expire),
      .scan_release(action_release),
      .rsp_free_valid(tag_free_valid),
      .rsp_free_tag(tag_free),
      .live(live),
      .held(held),
      .used(tags_used[c])
    );

    // table, written at grant or at reissue
    frq_tag_table u_table (
      .clk(cclk),
      .rst_n(rst_n),
      .test_en(test_en),
      .wr_valid(grant[c] || reissue_sent[c]),
      .wr_reissue(reissue_sent[c]),
      .wr_tag(reissue_sent[c] ? reissue_pending_tag : tag),
      .wr_port(grant_port[c]),
      .wr_stream(request[RQ_STREAM_LSB +: 3]),
      .wr_slot(request[RQ_SLOT_LSB +: 3]),
      .wr_write(request_write),
      .wr_line(request_write ? wdb_line[c] : rob_line),
      .wr_retry(reissue_sent[c] ? header_retry : 4'd0),
      .wr_time(now_q),
      .wr_addr(request[RQ_ADDR_LSB +: ADDR_W]),
      .wr_active(wr_active),
      .wr_active_tag(wr_active_tag),
      .lookup_valid(answer_valid),
      .lookup_tag(answer_tag),
      .entry_port(entry_port),
      .entry_stream(entry_stream),
      .entry_slot(entry_slot),
      .entry_write(entry_write),
      .entry_line(entry_line),
      .scan_req(scan_req),
      .scan_row(scan_row),
      .scan_grant(scan_grant),
      .scan_time(scan_time),
      .scan_retry(scan_retry),
      .scan_line(scan_line),
      .scan_write(scan_write),
      .scan_port(scan_port),
      .scan_stream(scan_stream),
      .scan_slot(scan_slot),
      .addr_req(addr_req),
      .addr_tag(addr_tag),
      .addr(addr)
    );

    // reorder buffer
    frq_rob u_rob (
      .clk(cclk),
      .rst_n(rst_n),
      .alloc_ready_next(rob_ready_next),
      .alloc_line(rob_line),
      .grant(grant[c] && !request_write),
      .free_valid(rob_free_valid[c]),
      .free_line(rob_free_line[c]),
      .ce(rob_ce[c]),
      .we(rob_we[c]),
      .addr(rob_addr[c]),
      .wdata(rob_wdata[c]),
      .rdata(rob_rdata[c])
    );

    // fabric request channel
    frq_request_channel #(
      .CHANNEL(CHANNEL)
    ) u_request (
      .clk(cclk),
      .rst_n(rst_n),
      .test_en(test_en),
      .fab_valid(fab_rq_valid[c]),
      .fab_data(fab_rq_data[c]),
      .fab_crd(fab_rq_crd[c]),
      .read_ready_next(read_ready_next),
      .write_ready_next(write_ready_next),
      .port_busy_next(port_busy_next[c]),
      .grant(grant[c]),
      .grant_hot(grant_hot[c]),
      .grant_port(grant_port[c]),
      .grant_write(request_write),
      .grant_addr(request[RQ_ADDR_LSB +: ADDR_W]),
      .grant_tag(tag),
      .grant_line(wdb_line[c]),
      .wd_valid(beat_valid),
      .wd_data(beat),
      .wd_pop(wd_pop[c]),
      .reissue_claim_next(claim_next),
      .reissue_header_req(header_req),
      .reissue_write(header_write),
      .reissue_addr(header_addr),
      .reissue_tag(reissue_pending_tag),
      .reissue_data_valid(data_valid),
      .reissue_data_beat(data_beat),
      .reissue_data(data),
      .response_pending(pending_valid),
      .response_tag(pending_tag),
      .reissue_header_sent(reissue_sent[c]),
      .reissue_write_ready(reissue_write_ready[c]),
      .wdb_beat_valid(wdb_beat_valid[c]),
      .wdb_beat_num(wdb_beat_num[c]),
      .wdb_beat_line(wdb_beat_line[c]),
      .wdb_beat_data(wdb_beat_data[c])
    );
  end

  // fabric pins
  assign fab_rq0_valid = fab_rq_valid[0];
  assign fab_rq0_data = fab_rq_data[0];
  assign fab_rq1_valid = fab_rq_valid[1];
  assign fab_rq1_data = fab_rq_data[1];
  assign fab_rs0_crd = fab_rs_crd[0];
  assign fab_rs1_crd = fab_rs_crd[1];

  // order unit and broadcast
  logic [1:0] cpl_sent;

  frq_order_unit u_order (
    .clk(cclk),
    .rst_n(rst_n),
    .test_en(test_en),
    .check_valid(check_valid),
    .check_first(check_first),
    .check_beat(check_beat),
    .check_write(check_write),
    .check_status(check_status),
    .check_port(check_port),
    .check_stream(check_stream),
    .check_slot(check_slot),
    .check_line(check_line),
    .check_data(check_data),
    .timeout_ready(timeout_ready),
    .timeout_valid(expire_valid),
    .timeout_write(expire_write),
    .timeout_port(expire_port),
    .timeout_stream(expire_stream),
    .timeout_slot(expire_slot),
    .timeout_line(expire_line),
    .queue_crd(queue_crd_q),
    .rob_ce(rob_ce),
    .rob_we(rob_we),
    .rob_addr(rob_addr),
    .rob_wdata(rob_wdata),
    .rob_rdata(rob_rdata),
    .rob_free_valid(rob_free_valid),
    .rob_free_line(rob_free_line),
    .release_room(release_room),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .cpl_sent(cpl_sent)
  );

  // write data buffer
  frq_wdb u_wdb (
    .clk(cclk),
    .rst_n(rst_n),
    .test_en(test_en),
    .alloc_ready_next(wdb_ready_next),
    .alloc_line(wdb_line),
    .grant(wdb_take),
    .free_valid(wdb_free_valid),
    .free_line(wdb_free_line),
    .beat_valid(wdb_beat_valid),
    .beat_num(wdb_beat_num),
    .beat_line(wdb_beat_line),
    .beat_data(wdb_beat_data),
    .lock_req(lock_req),
    .lock_grant(lock_grant),
    .lock_done(lock_done),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .rdata(wdb_rdata)
  );

  // a channel's final timeout waits in its own register for the single error event,
  // and the channel times out nothing else meanwhile
  logic [2:0] error_port_q [2];
  logic [2:0] error_stream_q [2];
  logic [7:0] error_tag_q [2];
  logic [1:0] error_take;

  assign error_take[0] = error_pending_q[0];
  assign error_take[1] = error_pending_q[1] && !error_pending_q[0];

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      error_pending_q <= '0;
    end else begin
      error_pending_q <= (error_pending_q & ~error_take) | expire_valid;
    end
  end

  always_ff @(posedge cclk) begin
    for (int c = 0; c < 2; c++) begin
      if (expire_valid[c]) begin
        error_port_q[c] <= expire_port[c];
        error_stream_q[c] <= expire_stream[c];
        error_tag_q[c] <= expire_tag[c];
      end
    end
  end

  // events, registered on their way to the counters
  logic [1:0] ev_granted_q;
  logic [1:0] ev_sent_q;
  logic [1:0] ev_reissue_q;
  logic ev_timed_out_q;
  logic [2:0] err_port_q;
  logic [2:0] err_stream_q;
  logic [8:0] err_tag_q;
  logic [1:0] ev_stray_q;
  logic [8:0] tags_used_q [2];

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      ev_granted_q <= '0;
      ev_sent_q <= '0;
      ev_reissue_q <= '0;
      ev_timed_out_q <= 1'b0;
      err_port_q <= '0;
      err_stream_q <= '0;
      err_tag_q <= '0;
      ev_stray_q <= '0;
      tags_used_q[0] <= '0;
      tags_used_q[1] <= '0;
    end else begin
      ev_granted_q <= grant;
      ev_sent_q <= cpl_sent;
      ev_reissue_q <= reissue_sent;
      ev_timed_out_q <= |error_take;
      if (error_take[1]) begin
        err_port_q <= error_port_q[1];
        err_stream_q <= error_stream_q[1];
        err_tag_q <= {1'b1, error_tag_q[1]};
      end else begin
        err_port_q <= error_port_q[0];
        err_stream_q <= error_stream_q[0];
        err_tag_q <= {1'b0, error_tag_q[0]};
      end
      ev_stray_q <= stray;
      tags_used_q[0] <= tags_used[0];
      tags_used_q[1] <= tags_used[1];
    end
  end

  frq_csr u_csr (
    .aclk(aclk),
    .axil_rst_n(axil_rst_n),
    .cclk(cclk),
    .core_rst_n(rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .grant_en(grant_en),
    .timeout_en(timeout_en),
    .timeout(timeout),
    .rsp_bound(rsp_bound),
    .retry_limit(retry_limit),
    .pool_cap0(pool_cap[0]),
    .pool_cap1(pool_cap[1]),
    .ev_req_granted(ev_granted_q),
    .ev_cpl_sent(ev_sent_q),
    .ev_reissue(ev_reissue_q),
    .ev_timed_out(ev_timed_out_q),
    .err_port(err_port_q),
    .err_stream(err_stream_q),
    .err_tag(err_tag_q),
    .ev_stray(ev_stray_q),
    .tags_used0(tags_used_q[0]),
    .tags_used1(tags_used_q[1])
  );

  frq_passthrough u_passthrough (
    .cclk(cclk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

endmodule
