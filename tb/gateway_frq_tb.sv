`timescale 1ns/1ps

module gateway_frq_tb;

  import frq_pkg::*;
  import frq_bench_pkg::*;

  // clocks
  logic cclk = 1'b0;
  logic aclk = 1'b0;
  logic clocks_on = 1'b0;
  int rx_period_ps[PORTS];
  int rx_phase_ps[PORTS];

  // resets
  wire core_rst_n;
  wire axil_aresetn;
  wire h_rst_n[PORTS];

  assign core_rst_n = core_rst_drive;
  assign axil_aresetn = axil_rst_drive;

  // link pins
  logic h_rxclk[PORTS];
  logic h_rx_valid[PORTS];
  logic [135:0] h_rx_data[PORTS];
  logic [1:0] h_rx_crd[PORTS];
  wire h_txclk[PORTS];
  wire h_tx_valid[PORTS];
  wire [127:0] h_tx_data[PORTS];
  wire [3:0] h_tx_crd[PORTS];

  // fabric pins
  wire fab_rq_valid[CHANNELS];
  wire [223:0] fab_rq_data[CHANNELS];
  logic fab_rq_crd[CHANNELS];
  logic fab_rs_valid[CHANNELS];
  logic [303:0] fab_rs_data[CHANNELS];
  wire fab_rs_crd[CHANNELS];

  // passthrough
  logic [527:0] pt_in = '0;
  wire [527:0] pt_out;
  logic [527:0] pt_last = '0;
  int pt_edges = 0;

  // axi4-lite
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  bit axi_aborted = 0;

  // scan, held off in functional mode
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  gateway_frq dut (
    .cclk(cclk),
    .aclk(aclk),
    .core_rst_n(core_rst_n),
    .axil_aresetn(axil_aresetn),
    .h0_rxclk(h_rxclk[0]),
    .h0_rx_valid(h_rx_valid[0]),
    .h0_rx_data(h_rx_data[0]),
    .h0_rx_crd(h_rx_crd[0]),
    .h0_rst_n(h_rst_n[0]),
    .h0_txclk(h_txclk[0]),
    .h0_tx_valid(h_tx_valid[0]),
    .h0_tx_data(h_tx_data[0]),
    .h0_tx_crd(h_tx_crd[0]),
    .h1_rxclk(h_rxclk[1]),
    .h1_rx_valid(h_rx_valid[1]),
    .h1_rx_data(h_rx_data[1]),
    .h1_rx_crd(h_rx_crd[1]),
    .h1_rst_n(h_rst_n[1]),
    .h1_txclk(h_txclk[1]),
    .h1_tx_valid(h_tx_valid[1]),
    .h1_tx_data(h_tx_data[1]),
    .h1_tx_crd(h_tx_crd[1]),
    .h2_rxclk(h_rxclk[2]),
    .h2_rx_valid(h_rx_valid[2]),
    .h2_rx_data(h_rx_data[2]),
    .h2_rx_crd(h_rx_crd[2]),
    .h2_rst_n(h_rst_n[2]),
    .h2_txclk(h_txclk[2]),
    .h2_tx_valid(h_tx_valid[2]),
    .h2_tx_data(h_tx_data[2]),
    .h2_tx_crd(h_tx_crd[2]),
    .h3_rxclk(h_rxclk[3]),
    .h3_rx_valid(h_rx_valid[3]),
    .h3_rx_data(h_rx_data[3]),
    .h3_rx_crd(h_rx_crd[3]),
    .h3_rst_n(h_rst_n[3]),
    .h3_txclk(h_txclk[3]),
    .h3_tx_valid(h_tx_valid[3]),
    .h3_tx_data(h_tx_data[3]),
    .h3_tx_crd(h_tx_crd[3]),
    .h4_rxclk(h_rxclk[4]),
    .h4_rx_valid(h_rx_valid[4]),
    .h4_rx_data(h_rx_data[4]),
    .h4_rx_crd(h_rx_crd[4]),
    .h4_rst_n(h_rst_n[4]),
    .h4_txclk(h_txclk[4]),
    .h4_tx_valid(h_tx_valid[4]),
    .h4_tx_data(h_tx_data[4]),
    .h4_tx_crd(h_tx_crd[4]),
    .h5_rxclk(h_rxclk[5]),
    .h5_rx_valid(h_rx_valid[5]),
    .h5_rx_data(h_rx_data[5]),
    .h5_rx_crd(h_rx_crd[5]),
    .h5_rst_n(h_rst_n[5]),
    .h5_txclk(h_txclk[5]),
    .h5_tx_valid(h_tx_valid[5]),
    .h5_tx_data(h_tx_data[5]),
    .h5_tx_crd(h_tx_crd[5]),
    .h6_rxclk(h_rxclk[6]),
    .h6_rx_valid(h_rx_valid[6]),
    .h6_rx_data(h_rx_data[6]),
    .h6_rx_crd(h_rx_crd[6]),
    .h6_rst_n(h_rst_n[6]),
    .h6_txclk(h_txclk[6]),
    .h6_tx_valid(h_tx_valid[6]),
    .h6_tx_data(h_tx_data[6]),
    .h6_tx_crd(h_tx_crd[6]),
    .h7_rxclk(h_rxclk[7]),
    .h7_rx_valid(h_rx_valid[7]),
    .h7_rx_data(h_rx_data[7]),
    .h7_rx_crd(h_rx_crd[7]),
    .h7_rst_n(h_rst_n[7]),
    .h7_txclk(h_txclk[7]),
    .h7_tx_valid(h_tx_valid[7]),
    .h7_tx_data(h_tx_data[7]),
    .h7_tx_crd(h_tx_crd[7]),
    .fab_rq0_valid(fab_rq_valid[0]),
    .fab_rq0_data(fab_rq_data[0]),
    .fab_rq0_crd(fab_rq_crd[0]),
    .fab_rq1_valid(fab_rq_valid[1]),
    .fab_rq1_data(fab_rq_data[1]),
    .fab_rq1_crd(fab_rq_crd[1]),
    .fab_rs0_valid(fab_rs_valid[0]),
    .fab_rs0_data(fab_rs_data[0]),
    .fab_rs0_crd(fab_rs_crd[0]),
    .fab_rs1_valid(fab_rs_valid[1]),
    .fab_rs1_data(fab_rs_data[1]),
    .fab_rs1_crd(fab_rs_crd[1]),
    .pt_in(pt_in),
    .pt_out(pt_out),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // link controllers, one clock each
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign h_rst_n[p] = link_rst_drive[p];

    initial begin
      h_rxclk[p] = 1'b0;
      wait (clocks_on);
      #(real'(rx_phase_ps[p]) / 1000.0);
      forever begin
        h_rxclk[p] = 1'b1;
        #(real'(rx_period_ps[p] / 2) / 1000.0);
        h_rxclk[p] = 1'b0;
        #(real'(rx_period_ps[p] - rx_period_ps[p] / 2) / 1000.0);
      end
    end

    frq_tb_host u_host (
      .port_id(3'(p)),
      .rxclk(h_rxclk[p]),
      .rst_n(h_rst_n[p]),
      .rx_valid(h_rx_valid[p]),
      .rx_data(h_rx_data[p]),
      .rx_crd(h_rx_crd[p]),
      .txclk(h_txclk[p]),
      .tx_valid(h_tx_valid[p]),
      .tx_data(h_tx_data[p]),
      .tx_crd(h_tx_crd[p])
    );
  end

  // fabric, one model a channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    frq_tb_fabric u_fabric (
      .cclk(cclk),
      .core_rst_n(core_rst_n),
      .channel_id(1'(c)),
      .rq_valid(fab_rq_valid[c]),
      .rq_data(fab_rq_data[c]),
      .rq_crd(fab_rq_crd[c]),
      .rs_valid(fab_rs_valid[c]),
      .rs_data(fab_rs_data[c]),
      .rs_crd(fab_rs_crd[c])
    );
  end

  // cclk and aclk come from one process so that their rising edges coincide
  initial begin
    wait (clocks_on);
    forever begin
      #(cclk_ns / 2.0);
      cclk = 1'b1;
      aclk = ~aclk;
      cycle++;
      if (aclk)
        acycle++;
      #(cclk_ns / 2.0);
      cclk = 1'b0;
    end
  end

  // watchdog
  always @(posedge cclk) begin
    if (cycle > watchdog_cycles) begin
      bench::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // passthrough, exactly one cycle
  always @(posedge cclk) begin
    if (pt_edges >= 2 && pt_out !== pt_last)
      bench::fail($sformatf("pt_out is not pt_in of the previous cycle: %h", pt_out[63:0] ^ pt_last[63:0]));
    pt_last = pt_in;
    pt_edges++;
    for (int i = 0; i < 16; i++)
      pt_in[i*32 +: 32] <= $urandom;
    pt_in[527:512] <= 16'($urandom);
  end

  // traffic generator; a host that keeps to the slots sends a stream no more than it can admit
  always @(posedge cclk) begin
    int id;
    int stream;
    if (gen_on)
      for (int p = 0; p < PORTS; p++)
        if (gen_ports[p] && h_rst_n[p] && host_q[p].size() < gen_depth) begin
          stream = $urandom_range(STREAMS - 1, 0);
          if (gen_slot_aware) begin
            stream = bench::open_stream(p);
            if (stream < 0)
              continue;
          end
          id = bench::new_request(p, stream, $urandom_range(99, 0) < gen_write_pct);
          req[bench::idx(id)].delay = gen_delay[p];
          req[bench::idx(id)].hold = gen_hold;
          if (gen_drop_pct > 0 && $urandom_range(99, 0) < gen_drop_pct)
            req[bench::idx(id)].drop_issues = 1;
        end
  end

  // round robin: a port whose request waits at the pins is granted within turn_bound cycles
  int turn_bound = 0;
  bit turn_late[PORTS];
  longint wait_start[PORTS];
  longint wait_grants[PORTS];

  always @(posedge cclk) begin
    int id;
    if (turn_bound > 0)
      for (int p = 0; p < PORTS; p++) begin
        id = bench::waiting_request(p);
        if (id == 0) begin
          wait_start[p] = -1;
        end else if (wait_start[p] < 0 || port_grant_cycle[p] > wait_start[p]) begin
          wait_start[p] = cycle;
          wait_grants[p] = grant_total;
        end else if (cycle - wait_start[p] > turn_bound && !turn_late[p]) begin
          turn_late[p] = 1;
          bench::fail($sformatf("port %0d request %0d (%s) waits %0d cycles for a grant, while %0d requests of other ports were granted",
                                p, id, req[bench::idx(id)].write ? "write" : "read", cycle - wait_start[p],
                                grant_total - wait_grants[p]));
        end
      end
  end

  // axi4-lite checks
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  int aclk_in_core_reset = 0;
  bit axi_abandoned = 0;

  always @(posedge aclk) begin
    if (axi_abandoned && (axil_bvalid || axil_rvalid))
      bench::fail($sformatf("axil_bvalid %b, axil_rvalid %b for an access abandoned at an axi reset", axil_bvalid,
                            axil_rvalid));
    if (!axil_aresetn) begin
      axi_writes_open = 0;
      axi_reads_open = 0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
    end else begin
      if (last_bvalid && !last_bready && (!axil_bvalid || axil_bresp != last_bresp))
        bench::fail("axil_bvalid or axil_bresp changed before axil_bready");
      if (last_rvalid && !last_rready && (!axil_rvalid || axil_rdata != last_rdata || axil_rresp != last_rresp))
        bench::fail("axil_rvalid, axil_rdata or axil_rresp changed before axil_rready");
      if (!core_rst_n)
        aclk_in_core_reset++;
      else
        aclk_in_core_reset = 0;
      if (aclk_in_core_reset > 4 && (axil_awready || axil_wready || axil_arready))
        bench::fail("axi4-lite slave ready while the core is in reset");
      if (axil_awvalid && axil_awready)
        axi_writes_open++;
      if (axil_bvalid && axil_bready) begin
        if (axi_writes_open == 0)
          bench::fail("axil write response without a write");
        axi_writes_open--;
      end
      if (axil_arvalid && axil_arready)
        axi_reads_open++;
      if (axil_rvalid && axil_rready) begin
        if (axi_reads_open == 0)
          bench::fail("axil read response without a read");
        axi_reads_open--;
      end
      last_bvalid = axil_bvalid;
      last_bready = axil_bready;
      last_bresp = axil_bresp;
      last_rvalid = axil_rvalid;
      last_rready = axil_rready;
      last_rdata = axil_rdata;
      last_rresp = axil_rresp;
    end
  end

  // axi4-lite master
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int waited;
    axi_aborted = 0;
    resp = 2'b11;
    axil_awvalid <= 1'b1;
    axil_awaddr <= addr;
    axil_wvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= strb;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (!axil_aresetn) begin
        axi_abort();
        return;
      end
      if (axil_awvalid && axil_awready)
        aw_done = 1;
      if (axil_wvalid && axil_wready)
        w_done = 1;
      if (aw_done)
        axil_awvalid <= 1'b0;
      if (w_done)
        axil_wvalid <= 1'b0;
      waited++;
      if (waited > 5000) begin
        bench::fail($sformatf("axil write to %h never accepted", addr));
        axi_abort();
        return;
      end
    end
    repeat ($urandom_range(axi_ready_delay_max, 0)) @(posedge aclk);
    axil_bready <= 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!axil_aresetn) begin
        axi_abort();
        return;
      end
      if (axil_bvalid && axil_bready)
        break;
      waited++;
      if (waited > 5000) begin
        bench::fail($sformatf("axil write to %h never answered", addr));
        axi_abort();
        return;
      end
    end
    resp = axil_bresp;
    axil_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    axi_aborted = 0;
    resp = 2'b11;
    data = '0;
    axil_arvalid <= 1'b1;
    axil_araddr <= addr;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!axil_aresetn) begin
        axi_abort();
        return;
      end
      if (axil_arvalid && axil_arready)
        break;
      waited++;
      if (waited > 5000) begin
        bench::fail($sformatf("axil read of %h never accepted", addr));
        axi_abort();
        return;
      end
    end
    axil_arvalid <= 1'b0;
    repeat ($urandom_range(axi_ready_delay_max, 0)) @(posedge aclk);
    axil_rready <= 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!axil_aresetn) begin
        axi_abort();
        return;
      end
      if (axil_rvalid && axil_rready)
        break;
      waited++;
      if (waited > 5000) begin
        bench::fail($sformatf("axil read of %h never answered", addr));
        axi_abort();
        return;
      end
    end
    data = axil_rdata;
    resp = axil_rresp;
    axil_rready <= 1'b0;
  endtask

  task automatic axi_abort();
    axi_aborted = 1;
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_bready <= 1'b0;
    axil_arvalid <= 1'b0;
    axil_rready <= 1'b0;
  endtask

  // accesses posted by the sequences
  always begin
    logic [31:0] data;
    logic [1:0] resp;
    wait (axi_go);
    if (axi_op_write) begin
      axi_write(axi_op_addr, axi_op_data, axi_op_strb, resp);
      data = '0;
    end else begin
      axi_read(axi_op_addr, data, resp);
    end
    axi_op_rdata = data;
    axi_op_resp = resp;
    axi_op_aborted = axi_aborted;
    axi_go = 0;
  end

  // start-up
  task automatic init_state();
    int periods[PORTS] = '{1000, 1001, 1003, 1004, 1005, 1007, 1008, 1009};
    for (int i = 0; i < MAX_REQ; i++)
      req[i] = '{default: '0};
    for (int c = 0; c < CHANNELS; c++)
      for (int t = 0; t < 256; t++) begin
        tag_owner[c][t] = -1;
        tag_free_at[c][t] = 0;
      end
    core_rst_drive = 1'b0;
    axil_rst_drive = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      link_rst_drive[p] = 1'b0;
      host_grant[p] = 0;
      host_crd_hold[p] = 0;
      host_buffer[p] = 32;
      host_rate_on[p] = 0;
      host_rate_beats[p] = 0;
      host_rate_idle[p] = 0;
      host_tx_beats[p] = 0;
      host_rx_beats[p] = 0;
      host_credits_seen[p] = 0;
      host_credits[p] = 0;
      host_send_beat[p] = 0;
      host_send_write[p] = 0;
      host_cpl_beat[p] = 0;
      rx_edges[p] = 0;
      credit_return_cycle[p] = 0;
      old_session_beats[p] = 0;
      port_grant_cycle[p] = 0;
      turn_late[p] = 0;
      wait_start[p] = -1;
      gen_delay[p] = -1;
      rx_period_ps[p] = periods[p];
      rx_phase_ps[p] = $urandom_range(999, 0);
      rx_half_ns[p] = real'(rx_period_ps[p] / 2) / 1000.0;
    end
  endtask

  task automatic power_on_reset();
    clocks_on = 1'b1;
    drive::cycles(24);
    for (int p = 0; p < PORTS; p++)
      wait (rx_edges[p] >= 17);
    drive::cycles(1);
    #(cclk_ns / 4.0);
    core_rst_drive = 1'b1;
    core_release_cycle = cycle;
    axil_rst_drive = 1'b1;
    for (int p = 0; p < PORTS; p++)
      link_rst_drive[p] = 1'b1;
    drive::cycles(40);
  endtask

  task automatic finish_run();
    gen_on = 0;
    for (int p = 0; p < PORTS; p++)
      host_crd_hold[p] = 0;
    drive::wait_done(20000, "end of test");
    drive::cycles(20);
    for (int p = 0; p < PORTS; p++)
      if (h_rst_n[p] && host_credits[p] != 16)
        bench::fail($sformatf("port %0d holds %0d receive credits when idle, expected 16", p, host_credits[p]));
    if (fab_rs_held[0] != 8 || fab_rs_held[1] != 8)
      bench::fail($sformatf("fabric holds %0d and %0d response credits when idle, expected 8", fab_rs_held[0],
                            fab_rs_held[1]));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // per-test settings that must hold from power-on
  task automatic configure(string name);
    case (name)
      "credits": begin
        fab_rq_credits = 63;
        for (int p = 0; p < PORTS; p++)
          host_buffer[p] = (p % 2 == 0) ? 63 : 5;
        axi_ready_delay_max = 6;
      end
      "queue_full": begin
        for (int p = 0; p < PORTS; p++)
          host_buffer[p] = 0;
      end
      // The fabric and every link controller grant the fewest credits that the interface allows, from the
      // first cycle after each reset, so a credit that the block drops after a release stops its channel or port.
      "reset_min", "release_credits": begin
        fab_rq_credits = 5;
        for (int p = 0; p < PORTS; p++)
          host_buffer[p] = 5;
      end
      default: ;
    endcase
  endtask

  task automatic open_transmit_credits();
    for (int p = 0; p < PORTS; p++)
      host_grant[p] = 63;
  endtask

  // sustained workload: a saturating read phase, then a write phase
  task automatic test_workload();
    longint start;
    longint beats;
    int window;
    int read_from;
    int read_to;
    int rsp_rate;
    int req_rate;
    window = 800;
    fab_delay_min = 32;
    fab_delay_max = 96;
    gen_depth = 4;
    gen_slot_aware = 1;

    // A host may send on any stream. With +random_streams a header whose stream has no free slot waits in its
    // port's header queue and holds back the requests behind it.
    if ($test$plusargs("random_streams")) begin
      gen_slot_aware = 0;
      $display("workload streams drawn at random, seed %0d", seed);
    end

    // By default the response beats are counted from 150 cycles into the read phase, where the stream queues
    // are still filling. +read_from and +read_to give a later and longer window in cycles of the run, which
    // measures the sustained rate at the larger queue depths.
    if (!$value$plusargs("read_from=%d", read_from))
      read_from = int'(cycle) + 150;
    if (!$value$plusargs("read_to=%d", read_to))
      read_to = read_from + window;
    if (read_from < cycle + 150 || read_to <= read_from)
      bench::fail($sformatf("read window from cycle %0d to %0d does not follow the start of the reads in cycle %0d",
                            read_from, read_to, cycle));
    watchdog_cycles = read_to + 7000;

    gen_write_pct = 0;
    gen_on = 1;
    while (cycle < read_from)
      drive::cycles(1);
    start = cycle;
    beats = fab_rs_beats[0] + fab_rs_beats[1];
    while (cycle < read_to)
      drive::cycles(1);
    rsp_rate = int'((fab_rs_beats[0] + fab_rs_beats[1] - beats) * 1000 / (cycle - start));
    $display("workload response beats counted from cycle %0d to %0d", start, cycle);

    gen_write_pct = 100;
    drive::cycles(200);
    start = cycle;
    beats = fab_rq_beats[0] + fab_rq_beats[1];
    drive::cycles(window);
    req_rate = int'((fab_rq_beats[0] + fab_rq_beats[1] - beats) * 1000 / (cycle - start));

    gen_on = 0;
    drive::wait_done(5000, "workload");
    drive::check_counters("workload");
    $display("FIGURE rsp_beats_per_kcycle %0d", rsp_rate);
    $display("FIGURE answer_to_completion_cycles %0d", bench::mean_completion_latency());
    $display("FIGURE req_beats_per_kcycle %0d", req_rate);
    if (rsp_rate < 1900 || req_rate < 1900)
      bench::fail($sformatf("%0d response and %0d request beats per 1,000 cycles, below 1,900", rsp_rate, req_rate));
  endtask

  // uncontended header latency, a read and a write on every port
  task automatic test_latency();
    int id;
    watchdog_cycles = 20000;
    latency_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      id = bench::new_request(p, p, p % 2);
      drive::wait_request(id, 600, "latency");
      id = bench::new_request(p, 7 - p, 1 - p % 2);
      drive::wait_request(id, 600, "latency");
    end
    latency_on = 0;
    $display("FIGURE header_latency_cycles %0d", max_latency);
    drive::check_counters("latency");
  endtask

  // registers, grant enables; the passthrough is checked in every run
  task automatic test_csr_passthrough();
    logic [31:0] data;
    longint headers;
    logic [11:0] unmapped[6];
    unmapped = '{12'h018, 12'h01c, 12'h034, 12'h048, 12'h100, 12'hffc};
    watchdog_cycles = 20000;

    // reset values
    drive::csr_expect(A_ID, 32'h4652_0100, "ID");
    drive::csr_expect(A_CTRL, 32'h0000_0007, "CTRL reset value");
    drive::csr_expect(A_TIMEOUT, 32'h0000_0100, "TIMEOUT reset value");
    drive::csr_expect(A_RSP_BOUND, 32'h0000_0080, "RSP_BOUND reset value");
    drive::csr_expect(A_RETRY_LIMIT, 32'h0000_0003, "RETRY_LIMIT reset value");
    drive::csr_expect(A_POOL_CAP, 32'h0100_0100, "POOL_CAP reset value");
    drive::csr_expect(A_REQ_COUNT, 32'h0, "REQ_COUNT reset value");
    drive::csr_expect(A_CPL_COUNT, 32'h0, "CPL_COUNT reset value");
    drive::csr_expect(A_REISSUE_COUNT, 32'h0, "REISSUE_COUNT reset value");
    drive::csr_expect(A_TIMEOUT_COUNT, 32'h0, "TIMEOUT_COUNT reset value");
    drive::csr_expect(A_STRAY_COUNT, 32'h0, "STRAY_COUNT reset value");
    drive::csr_expect(A_ERR_LOG, 32'h0, "ERR_LOG reset value");
    drive::csr_expect(A_TAGS_USED, 32'h0, "TAGS_USED reset value");

    // read-write registers, strobes and ignored address bits
    drive::csr_write(A_TIMEOUT, 32'h1234_5678);
    drive::csr_expect(A_TIMEOUT, 32'h0000_5678, "TIMEOUT written");
    drive::csr_write(A_TIMEOUT, 32'h0000_ab00, 4'b0010);
    drive::csr_expect(A_TIMEOUT, 32'h0000_ab78, "TIMEOUT byte 1 written");
    drive::csr_expect(A_TIMEOUT | 12'h3, 32'h0000_ab78, "TIMEOUT read with address bits 1:0 set");
    drive::csr_write(A_RSP_BOUND | 12'h2, 32'hffff_0042, 4'b0001);
    drive::csr_expect(A_RSP_BOUND, 32'h0000_0042, "RSP_BOUND byte 0 written");
    drive::csr_write(A_RSP_BOUND, 32'h0000_1100, 4'b0010);
    drive::csr_expect(A_RSP_BOUND, 32'h0000_1142, "RSP_BOUND byte 1 written");
    drive::csr_write(A_RETRY_LIMIT, 32'hffff_fffa);
    drive::csr_expect(A_RETRY_LIMIT, 32'h0000_000a, "RETRY_LIMIT written");
    drive::csr_write(A_RETRY_LIMIT, 32'h0000_0005, 4'b0000);
    drive::csr_expect(A_RETRY_LIMIT, 32'h0000_000a, "RETRY_LIMIT after a write without strobes");
    drive::csr_write(A_POOL_CAP, 32'hfe80_fe40);
    drive::csr_expect(A_POOL_CAP, 32'h0080_0040, "POOL_CAP written");
    drive::csr_write(A_POOL_CAP, 32'h0000_0100, 4'b0011);
    drive::csr_expect(A_POOL_CAP, 32'h0080_0100, "POOL_CAP low half written");
    drive::csr_write(A_POOL_CAP, 32'h0001_0000, 4'b0100);
    drive::csr_expect(A_POOL_CAP, 32'h0001_0100, "POOL_CAP byte 2 written");
    drive::csr_write(A_POOL_CAP, 32'h0100_0000, 4'b1000);
    drive::csr_expect(A_POOL_CAP, 32'h0101_0100, "POOL_CAP byte 3 written");

    // read-only and unmapped addresses
    drive::csr_write(A_ID, 32'h0);
    drive::csr_expect(A_ID, 32'h4652_0100, "ID after a write");
    drive::csr_write(A_TAGS_USED, 32'hffff_ffff);
    drive::csr_expect(A_TAGS_USED, 32'h0, "TAGS_USED after a write");
    foreach (unmapped[k]) begin
      drive::csr_write(unmapped[k], 32'hffff_ffff);
      drive::csr_expect(unmapped[k], 32'h0, "unmapped address");
    end
    drive::csr_expect(A_TIMEOUT, 32'h0000_ab78, "TIMEOUT after unmapped writes");
    drive::csr_expect(A_RSP_BOUND, 32'h0000_1142, "RSP_BOUND after unmapped writes");
    drive::csr_expect(A_CTRL, 32'h0000_0007, "CTRL after unmapped writes");
    drive::csr_write(A_CTRL, 32'hffff_fffa);
    drive::csr_expect(A_CTRL, 32'h2, "CTRL written");
    grant_en = '{0, 1};
    timeout_en = 0;
    drive::csr_write(A_CTRL, 32'h7);
    grant_en = '{1, 1};
    timeout_en = 1;
    drive::set_timing(256, 128, 3);
    drive::set_pool_cap(256, 256);

    // grant enables steer every request to one channel
    drive::set_ctrl(1, 0, 1);
    for (int p = 0; p < PORTS; p++)
      void'(bench::new_request(p, $urandom_range(7, 0), p % 2));
    drive::wait_done(2000, "channel 0 only");
    drive::set_ctrl(0, 1, 1);
    for (int p = 0; p < PORTS; p++)
      void'(bench::new_request(p, $urandom_range(7, 0), 1 - p % 2));
    drive::wait_done(2000, "channel 1 only");
    drive::set_ctrl(0, 0, 1);
    headers = fab_headers[0] + fab_headers[1];
    for (int p = 0; p < PORTS; p++)
      void'(bench::new_request(p, 3, p % 2));
    drive::cycles(60);
    if (fab_headers[0] + fab_headers[1] != headers)
      bench::fail("requests granted with both grant enables off");
    drive::set_ctrl(1, 1, 1);
    drive::wait_done(2000, "grants enabled again");

    // counters count traffic and clear on a write
    gen_write_pct = 50;
    gen_on = 1;
    drive::cycles(150);
    gen_on = 0;
    drive::wait_done(3000, "counted traffic");
    drive::check_counters("traffic");
  endtask

  // axi reset alone, in mid-traffic and in each cycle of an access
  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    watchdog_cycles = 20000;
    drive::set_timing(384, 128, 3);
    gen_write_pct = 50;
    gen_on = 1;
    for (int k = 0; k < 6; k++) begin
      drive::cycles($urandom_range(80, 20));
      fork
        if (k % 2 == 0)
          drive::csr_read(A_TIMEOUT, data);
        else
          drive::axi_write(A_RETRY_LIMIT, 32'h3, 4'hf, resp);
        begin
          drive::aclks(k / 2);
          drive::axi_reset(8);
        end
      join
      drive::csr_expect(A_TIMEOUT, 32'd384, "TIMEOUT read in the first cycle after an axi reset");
      drive::csr_expect(A_RSP_BOUND, 32'd128, "RSP_BOUND after an axi reset");
      drive::csr_expect(A_RETRY_LIMIT, 32'd3, "RETRY_LIMIT after an axi reset");
    end
    drive::csr_write(A_TIMEOUT, 32'd256);
    timeout_units = 256;
    drive::axi_reset(8);
    drive::csr_write(A_CTRL, 32'h7);

    // accesses abandoned between the readies and the next edge, with other values on the free lines
    abandoned_access(1, A_TIMEOUT, 32'h0000_02e4, cclk_ns / 4.0, 8);
    abandoned_access(1, A_POOL_CAP | 12'h3, 32'h0033_0045, cclk_ns * 1.25, 9);
    abandoned_access(1, A_REQ_COUNT, 32'h0000_0000, cclk_ns / 4.0, 10);
    abandoned_access(1, A_CTRL, 32'h0000_0005, cclk_ns * 1.25, 11);
    abandoned_access(0, A_CPL_COUNT, 32'h0000_0000, cclk_ns / 4.0, 8);
    abandoned_access(0, A_RSP_BOUND, 32'h0000_0000, cclk_ns * 1.25, 11);

    gen_on = 0;
    drive::wait_done(3000, "axi reset");
    drive::check_counters("axi reset");
  endtask

  // The master raises the valids of a write of 0x184 to TIMEOUT, or of a read of it, and the slave raises its
  // readies at edge A0. Before edge A1 the master asserts axil_aresetn and drops the valids, as AXI4-Lite asks in
  // reset, and puts other values on the address, data and strobe lines, which are free then. No transfer takes
  // place at A1, so no register may change and no response may follow.
  task automatic abandoned_access(bit write, logic [11:0] free_addr, logic [31:0] free_data, real reset_after,
                                  int length);
    logic [11:0] counters[5];
    logic [31:0] counts_before[5];
    logic [31:0] err_log_before;
    longint timeouts_before;
    logic [31:0] data;
    string what;
    int waited;
    counters = '{A_REQ_COUNT, A_CPL_COUNT, A_REISSUE_COUNT, A_TIMEOUT_COUNT, A_STRAY_COUNT};
    what = $sformatf("read abandoned at an axi reset, free lines %h %h", free_addr, free_data);
    if (write)
      what = $sformatf("write abandoned at an axi reset, free lines %h %h", free_addr, free_data);

    // counters and error log before, as they move with the traffic
    foreach (counters[i])
      drive::csr_read(counters[i], counts_before[i]);
    drive::csr_read(A_ERR_LOG, err_log_before);
    timeouts_before = n_final_timeout;

    // valids up until the slave's readies rise
    @(posedge aclk);
    #(cclk_ns / 4.0);
    if (write) begin
      axil_awaddr = A_TIMEOUT;
      axil_wdata = 32'h0000_0184;
      axil_wstrb = 4'hf;
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
    end else begin
      axil_araddr = A_TIMEOUT;
      axil_arvalid = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge aclk);
      #(cclk_ns / 8.0);
      waited++;
    end while (!(write ? (axil_awready && axil_wready) : axil_arready) && waited < 20);
    if (waited >= 20)
      bench::fail($sformatf("%s: readies never rose", what));

    // reset, valids low and the free lines changed, all before the next aclk edge
    #(reset_after - cclk_ns / 8.0);
    axil_rst_drive = 1'b0;
    axi_abandoned = 1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_awaddr = free_addr;
    axil_araddr = free_addr;
    axil_wdata = free_data;
    axil_wstrb = 4'hf;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    drive::aclks(length);
    #(cclk_ns / 4.0);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_rst_drive = 1'b1;
    axi_abandoned = 0;

    // every register, from the first cycle after the release
    drive::csr_expect(A_TIMEOUT, 32'(timeout_units), {what, ", TIMEOUT"});
    drive::csr_expect(A_ID, 32'h4652_0100, {what, ", ID"});
    drive::csr_expect(A_CTRL, {29'd0, timeout_en, grant_en[1], grant_en[0]}, {what, ", CTRL"});
    drive::csr_expect(A_RSP_BOUND, 32'(bound_units), {what, ", RSP_BOUND"});
    drive::csr_expect(A_RETRY_LIMIT, 32'(retry_limit), {what, ", RETRY_LIMIT"});
    drive::csr_expect(A_POOL_CAP, {7'd0, 9'(pool_cap[1]), 7'd0, 9'(pool_cap[0])}, {what, ", POOL_CAP"});

    // counters only grow while nothing writes them, and they stop at their maximum
    foreach (counters[i]) begin
      drive::csr_read(counters[i], data);
      if (data < counts_before[i])
        bench::fail($sformatf("%s: counter %h reads %0d, %0d before", what, counters[i], data, counts_before[i]));
    end
    drive::csr_read(A_ERR_LOG, data);
    if (n_final_timeout == timeouts_before && data !== err_log_before)
      bench::fail($sformatf("%s: ERR_LOG reads %h, %h before", what, data, err_log_before));
    drive::csr_read(A_TAGS_USED, data);
    if (data[15:9] != 0 || data[31:25] != 0 || data[8:0] > pool_cap[0] || data[24:16] > pool_cap[1])
      bench::fail($sformatf("%s: TAGS_USED reads %h", what, data));
  endtask

  // tag pools: exhaustion, a cap lowered below the tags held, reuse of a freed tag
  task automatic test_tags();
    int ids[$];
    int id;
    longint headers;
    watchdog_cycles = 20000;
    count_tags = 1;

    // exhaustion through the caps
    drive::set_pool_cap(2, 3);
    headers = fab_headers[0] + fab_headers[1];
    for (int k = 0; k < 12; k++) begin
      id = bench::new_request(k % PORTS, k / PORTS + 2, k % 3 == 0);
      req[bench::idx(id)].hold = 1;
      ids.push_back(id);
    end
    drive::cycles(100);
    if (fab_headers[0] + fab_headers[1] - headers != 5)
      bench::fail($sformatf("%0d requests granted against pool caps of 2 and 3", fab_headers[0] + fab_headers[1] - headers));
    if (max_outstanding_tags[0] > 2 || max_outstanding_tags[1] > 3)
      bench::fail($sformatf("tags held %0d and %0d over caps of 2 and 3", max_outstanding_tags[0], max_outstanding_tags[1]));
    drive::csr_expect(A_TAGS_USED, 32'h0003_0002, "TAGS_USED at the caps");
    release_held(ids);
    drive::wait_done(2000, "pool caps");
    drive::csr_expect(A_TAGS_USED, 32'h0, "TAGS_USED when idle");

    // caps reached by requests that arrive one at a time, so that no grant follows another
    drive::set_pool_cap(3, 5);
    headers = fab_headers[0] + fab_headers[1];
    for (int k = 0; k < 10; k++) begin
      id = bench::new_request(k % PORTS, 6 + k / PORTS, k % 2);
      req[bench::idx(id)].hold = 1;
      ids.push_back(id);
      drive::cycles(20);
    end
    drive::cycles(60);
    if (fab_headers[0] + fab_headers[1] - headers != 8)
      bench::fail($sformatf("%0d requests granted one at a time against pool caps of 3 and 5",
                            fab_headers[0] + fab_headers[1] - headers));
    drive::csr_expect(A_TAGS_USED, 32'h0005_0003, "TAGS_USED at the caps, one grant at a time");
    release_held(ids);
    drive::wait_done(2000, "pool caps one at a time");

    // a cap lowered below the tags held takes effect as tags are freed
    drive::set_ctrl(1, 0, 1);
    drive::set_pool_cap(4, 256);
    headers = fab_headers[0];
    for (int k = 0; k < 6; k++) begin
      id = bench::new_request((k * 3) % PORTS, k, 0);
      req[bench::idx(id)].hold = 1;
      ids.push_back(id);
    end
    drive::cycles(120);
    if (fab_headers[0] - headers != 4)
      bench::fail($sformatf("%0d requests granted against a pool cap of 4", fab_headers[0] - headers));
    drive::set_pool_cap(2, 256);
    for (int n = 1; n <= 3; n++) begin
      for (int k = 0; k < ids.size(); k++)
        if (req[bench::idx(ids[k])].issued && req[bench::idx(ids[k])].hold) begin
          bench::release_answer(ids[k], cycle);
          break;
        end
      drive::cycles(60);
      if (fab_headers[0] - headers != (n < 3 ? 4 : 5))
        bench::fail($sformatf("after %0d answers with the cap lowered to 2, %0d requests granted", n,
                       fab_headers[0] - headers));
    end
    drive::set_pool_cap(256, 256);
    foreach (ids[k])
      bench::release_answer(ids[k], cycle);
    drive::cycles(50);
    foreach (ids[k])
      bench::release_answer(ids[k], cycle);
    ids.delete();
    drive::wait_done(2000, "cap lowered");

    // a freed tag is allocated again at once
    drive::set_pool_cap(1, 256);
    reuse_min = 1000;
    reuse_max = 0;
    measure_reuse = 1;
    for (int k = 0; k < 12; k++) begin
      id = bench::new_request(k % PORTS, k % STREAMS, 0);
      req[bench::idx(id)].delay = 0;
    end
    drive::wait_done(3000, "tag reuse");
    measure_reuse = 0;
    $display("FIGURE tag_reuse_cycles %0d", reuse_max);
    if (reuse_min == 1000)
      bench::fail("no request waited for the single tag");
    if (reuse_max > 8 || reuse_max - reuse_min > 1)
      bench::fail($sformatf("freed tag reallocated %0d to %0d cycles after its last beat at the pins", reuse_min,
                     reuse_max));
    drive::set_pool_cap(256, 256);
    drive::set_ctrl(1, 1, 1);
    drive::check_counters("tags");
    drive::csr_expect(A_TAGS_USED, 32'h0, "TAGS_USED at the end");
    count_tags = 0;
  endtask

  // answers released as their requests are issued, until every one has completed
  task automatic release_held(ref int ids[$]);
    foreach (ids[k])
      bench::release_answer(ids[k], cycle + k);
    while (ids.size() > 0) begin
      for (int k = 0; k < ids.size(); k++)
        if (req[bench::idx(ids[k])].issued)
          bench::release_answer(ids[k], cycle);
      drive::cycles(1);
      for (int k = ids.size() - 1; k >= 0; k--)
        if (req[bench::idx(ids[k])].state == R_DONE)
          ids.delete(k);
      if (cycle > watchdog_cycles - 100)
        break;
    end
  endtask

  // steer a request to one channel through the grant enables
  task automatic steer(int id, int channel);
    drive::set_ctrl(channel == 0, channel == 1, 1);
    drive::wait_issued(id, 500);
    drive::set_ctrl(1, 1, 1);
  endtask

  task automatic send_steered(output int id, input int port, input int stream, input bit write, input int channel);
    if (!grant_en[channel] || grant_en[1 - channel] || !timeout_en)
      drive::set_ctrl(channel == 0, channel == 1, 1);
    id = bench::new_request(port, stream, write);
    req[bench::idx(id)].hold = 1;
    drive::wait_issued(id, 500);
  endtask

  // order: youngest first, writes overtaking reads, parking on both channels, release against bypass
  task automatic test_reorder();
    int group[4][$];
    int id;
    int a;
    int b;
    int d;
    longint t0;
    longint headers;
    int every[$];
    watchdog_cycles = 12000;

    // youngest first, channel 0 and channel 1 parking in the same cycles
    for (int round = 0; round < 1; round++) begin
      for (int g = 0; g < 4; g++) begin
        drive::set_ctrl(g < 2, g >= 2, 1);
        for (int k = 0; k < STREAM_SLOTS; k++) begin
          id = bench::new_request((g < 2 ? 0 : 4) + round * 2 + g % 2, 4 + g, 0);
          req[bench::idx(id)].hold = 1;
          group[g].push_back(id);
        end
        foreach (group[g][k])
          drive::wait_issued(group[g][k], 500);
      end
      drive::set_ctrl(1, 1, 1);
      t0 = cycle + 4;
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < STREAM_SLOTS; k++)
          bench::release_answer(group[g][k], t0 + 4 * (STREAM_SLOTS - 1 - k));
      drive::wait_done(2000, "youngest first");
      for (int g = 0; g < 4; g++)
        group[g].delete();
    end

    // writes overtaking reads in one stream
    for (int p = 1; p < PORTS; p += 2) begin
      for (int k = 0; k < STREAM_SLOTS; k++) begin
        id = bench::new_request(p, 5, k % 2);
        req[bench::idx(id)].hold = 1;
        group[0].push_back(id);
      end
    end
    foreach (group[0][k])
      drive::wait_issued(group[0][k], 800);
    t0 = cycle + 2;
    d = 0;
    for (int k = group[0].size() - 1; k >= 0; k--)
      if (req[bench::idx(group[0][k])].write) begin
        bench::release_answer(group[0][k], t0 + d);
        d++;
      end
    for (int k = group[0].size() - 1; k >= 0; k--)
      if (!req[bench::idx(group[0][k])].write) begin
        bench::release_answer(group[0][k], t0 + d);
        d += 2;
      end
    drive::wait_done(2000, "writes overtaking reads");
    group[0].delete();

    // a parked completion released in the cycles its predecessor bypasses, both channel orders
    for (int k = 0; k < 14; k++) begin
      int port;
      port = k % PORTS;
      d = k / 2 - 3;
      send_steered(a, port, 6, 0, k % 2);
      send_steered(b, port, 6, k % 4 == 3, 1 - k % 2);
      t0 = cycle + 2;
      bench::release_answer(b, t0);
      bench::release_answer(a, t0 + d + 3);
      drive::wait_request(a, 300, "release against bypass");
      drive::wait_request(b, 300, "release against bypass");
    end

    drive::set_ctrl(1, 1, 1);

    // a full stream, the younger reads parked on alternating channels and the oldest answered last
    // The stream is filled to STREAM_SLOTS requests, because a further one is not admitted while they are outstanding.
    for (int k = 0; k < 2; k++) begin
      int port;
      int full[$];
      port = 2 * k + 1;
      for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
        send_steered(id, port, 7, 0, (k + slot) % 2);
        full.push_back(id);
      end
      drive::set_ctrl(1, 1, 1);
      t0 = cycle + 4;
      for (int slot = 1; slot < STREAM_SLOTS; slot++)
        bench::release_answer(full[slot], t0);
      bench::release_answer(full[0], t0 + 2 + k);
      drive::wait_done(1000, "full stream parked");
    end

    // requests of one stream to one line leave in request order
    for (int k = 0; k < 6; k++)
      void'(bench::new_request(3, 2, k % 3 != 1, 46'h1555_0000_0100, 1));
    drive::wait_done(1000, "one line in one stream");

    // random reordering with mixed traffic
    fab_delay_min = 0;
    fab_delay_max = 90;
    gen_write_pct = 40;
    gen_depth = 3;
    gen_on = 1;
    drive::cycles(250);
    gen_on = 0;
    drive::wait_done(4000, "random order");

    // Reads released on channel 0 while reads of other streams bypass on it back to back and channel 1 is
    // idle. A released last beat that meets a bypassed last beat must stay on channel 0, so that the channel
    // frees one ROB line a cycle. The answers that start the releases are three cycles apart, so the released
    // last beats meet both beats of the bypassed reads.
    drive::set_ctrl(1, 0, 1);
    for (int port = 0; port < 4; port++) begin
      for (int k = 0; k < 2; k++) begin
        id = bench::new_request(port, 7, 0);
        req[bench::idx(id)].hold = 1;
        group[k].push_back(id);
      end
    end
    for (int k = 0; k < 10; k++) begin
      id = bench::new_request(4 + k % 4, k / 4, 0);
      req[bench::idx(id)].hold = 1;
      group[2].push_back(id);
    end
    for (int g = 0; g < 3; g++)
      foreach (group[g][k])
        drive::wait_issued(group[g][k], 300);
    t0 = cycle + 2;
    foreach (group[1][k])
      bench::release_answer(group[1][k], t0 + 2 * k);
    foreach (group[0][k])
      bench::release_answer(group[0][k], t0 + 8 + 3 * k);
    foreach (group[2][k])
      bench::release_answer(group[2][k], t0 + 20 + 2 * k);
    drive::wait_done(600, "last beats meeting");
    for (int g = 0; g < 3; g++)
      group[g].delete();

    // Two reads in every stream, all on channel 0, take each of the channel's 128 ROB lines, so a line that
    // the run has lost leaves one of them without a grant. At depth 4 they fill every slot.
    drive::set_ctrl(1, 0, 1);
    headers = fab_headers[0];
    for (int k = 0; k < 2; k++)
      for (int stream = 0; stream < STREAMS; stream++)
        for (int port = 0; port < PORTS; port++) begin
          id = bench::new_request(port, stream, 0);
          req[bench::idx(id)].hold = 1;
          every.push_back(id);
        end
    t0 = cycle;
    while (fab_headers[0] - headers < 128 && cycle < t0 + 600)
      drive::cycles(1);
    drive::cycles(20);
    if (fab_headers[0] - headers != 128)
      bench::fail($sformatf("%0d of 128 reads granted on channel 0, two in every stream", fab_headers[0] - headers));
    release_held(every);
    drive::set_ctrl(1, 1, 1);
    drive::wait_done(2000, "every ROB line");
    drive::check_counters("reorder");
  endtask

  function automatic void check_err_log(logic [31:0] log, int id);
    int i;
    i = bench::idx(id);
    if (log[31] != 1'b1 || int'(log[26:24]) != req[i].port || int'(log[18:16]) != req[i].stream ||
        log[8:0] != {1'(req[i].channel), 8'(req[i].tag)})
      bench::fail($sformatf("ERR_LOG %h does not name request %0d (port %0d stream %0d channel %0d tag %0d)", log, id,
                     req[i].port, req[i].stream, req[i].channel, req[i].tag));
  endfunction

  // timeout, reissue, retry limit, late, duplicated and stray answers, quarantine
  task automatic test_timeout();
    int ids[$];
    int id;
    int r1;
    int r2;
    int w1;
    int w2;
    int x;
    int y;
    longint reissues_before;
    longint start;
    logic [31:0] log;
    logic [45:0] shared_line;
    int shared_a;
    int shared_b;
    int read1;
    int read2;
    int below[$];
    longint reissue_wait;
    longint wait_min;
    longint wait_max;
    watchdog_cycles = 15000;
    drive::set_timing(4, 2, 1);
    fab_delay_min = 2;
    fab_delay_max = 20;

    // first answer lost, reissue answered
    for (int k = 0; k < 8; k++) begin
      id = bench::new_request(k, k, k % 3 == 1);
      req[bench::idx(id)].drop_issues = 1;
    end
    drive::wait_done(3000, "reissue");
    if (n_reissue != 8)
      bench::fail($sformatf("%0d reissues for 8 lost answers", n_reissue));

    // fabric errors
    for (int k = 0; k < 4; k++) begin
      id = bench::new_request(2 * k + 1, 2, k % 2);
      req[bench::idx(id)].err_status = 1 + k % 3;
    end
    drive::wait_done(2000, "fabric errors");

    // read beats of one answer with different status; the first beat's status counts
    for (int k = 0; k < 4; k++) begin
      id = bench::new_request(2 * k, 4, 0);
      req[bench::idx(id)].err_status = k % 2 == 0 ? 0 : 1 + k / 2;
      req[bench::idx(id)].err_status2 = k % 2 == 0 ? 1 + k / 2 : 0;
    end
    for (int k = 0; k < 2; k++) begin
      id = bench::new_request(7, 5, 0);
      req[bench::idx(id)].err_status2 = k + 1;
      req[bench::idx(id)].delay = 40 - 20 * k;
    end
    drive::wait_done(2000, "mixed beat status");
    drive::check_counters("reissue");

    // retry limit: completes with status 2 in its place in the stream
    // The write is sent once the read's completion has reached its host, so it cannot time out for good before ERR_LOG
    // has been read. Completions of two ports reach their hosts in an order that the block does not define, so two
    // final timeouts close together would leave the last one unknown at the pins.
    // The read is steered to channel 1 and the write to channel 0, so that ERR_LOG names each channel once.
    drive::set_ctrl(0, 1, 1);
    r1 = bench::new_request(1, 2, 0);
    req[bench::idx(r1)].drop_issues = 99;
    r2 = bench::new_request(1, 2, 0);
    drive::wait_issued(r2, 500);
    drive::set_ctrl(1, 1, 1);
    drive::wait_request(r1, 2000, "first request at the retry limit");
    drive::set_ctrl(1, 0, 1);
    w1 = bench::new_request(2, 3, 1);
    req[bench::idx(w1)].drop_issues = 99;
    w2 = bench::new_request(2, 3, 1);
    drive::csr_read(A_ERR_LOG, log);
    if (req[bench::idx(w1)].issues >= retry_limit + 1 && cycle >= req[bench::idx(w1)].last_issue + bench::timeout_cycles())
      bench::fail("second request at the retry limit could have timed out before ERR_LOG was read");
    check_err_log(log, r1);
    drive::wait_issued(w2, 500);
    drive::set_ctrl(1, 1, 1);
    drive::wait_done(3500, "retry limit");
    if (req[bench::idx(r2)].done_cycle < req[bench::idx(r1)].done_cycle || req[bench::idx(w2)].done_cycle < req[bench::idx(w1)].done_cycle)
      bench::fail("a request completed ahead of an older one that timed out");
    drive::csr_read(A_ERR_LOG, log);
    check_err_log(log, w1);
    drive::csr_expect(A_ERR_LOG, log, "ERR_LOG read again");
    drive::csr_write(A_ERR_LOG, 32'h0);
    drive::csr_expect(A_ERR_LOG, 32'h0, "ERR_LOG after a write");
    if (n_final_timeout != 2)
      bench::fail($sformatf("%0d requests timed out, expected 2", n_final_timeout));

    // late, duplicated and stray answers, with no grant that could reuse a tag
    drive::set_ctrl(0, 0, 1);
    bench::answer_stray(req[bench::idx(r1)].channel, req[bench::idx(r1)].tag, 0, cycle + 2);
    bench::answer_stray(req[bench::idx(w1)].channel, req[bench::idx(w1)].tag, 1, cycle + 3);
    bench::answer_duplicate(r2, cycle + 4);
    bench::answer_duplicate(w2, cycle + 5);
    for (int c = 0; c < CHANNELS; c++) begin
      bench::answer_stray(c, 200 + c, 0, cycle + 6);
      bench::answer_stray(c, 201 + c, 1, cycle + 7);
    end
    drive::cycles(30);
    drive::set_ctrl(1, 1, 1);
    drive::check_counters("late and stray answers");

    // quarantine: a reissued tag is not reused before the bound, and a second answer inside it is dropped
    drive::set_ctrl(1, 0, 1);
    drive::set_pool_cap(1, 256);
    x = bench::new_request(0, 1, 0);
    req[bench::idx(x)].drop_issues = 1;
    req[bench::idx(x)].delay = 0;
    drive::wait_issued(x, 300);
    y = bench::new_request(5, 1, 0);
    while (req[bench::idx(x)].issues < 2 && cycle < watchdog_cycles - 100)
      drive::cycles(1);
    bench::answer_duplicate(x, req[bench::idx(x)].last_issue + bench::bound_cycles() - 6);
    drive::wait_done(3000, "quarantine");
    if (req[bench::idx(y)].first_issue < req[bench::idx(x)].last_issue + bench::bound_cycles() - 2)
      bench::fail("tag of a reissued request reused inside the response bound");

    // tags of reissued requests return to the pool
    drive::set_pool_cap(2, 256);
    for (int k = 0; k < 3; k++) begin
      id = bench::new_request(2 * k, k, k % 2);
      req[bench::idx(id)].drop_issues = 1;
      drive::wait_request(id, 2500, "reissued tag");
    end
    for (int k = 0; k < 6; k++)
      void'(bench::new_request(k % PORTS, (k + 3) % STREAMS, k % 2));
    drive::wait_done(2000, "after reissued tags");
    drive::cycles(bench::bound_cycles());
    start = cycle;
    do
      drive::csr_read(A_TAGS_USED, log);
    while (log != 32'h0 && cycle < start + 300);
    if (log != 32'h0)
      bench::fail($sformatf("TAGS_USED reads %h 300 cycles after the hold of reissued requests", log));
    drive::set_pool_cap(256, 256);
    drive::set_ctrl(1, 1, 1);
    drive::check_counters("quarantine");

    // answers at exactly the response bound race no reissue
    drive::set_timing(3, 2, 1);
    reissues_before = n_reissue;
    for (int k = 0; k < 8; k++) begin
      id = bench::new_request(k, (k + 1) % STREAMS, k % 2);
      req[bench::idx(id)].delay = bench::bound_cycles() - (k % 2 == 1 ? 1 : 2);
      drive::cycles(6);
    end
    drive::wait_done(2000, "answers at the bound");
    if (n_reissue != reissues_before)
      bench::fail("a request answered at the response bound was reissued");
    drive::set_timing(4, 2, 1);

    // timeouts switched off, then on again
    drive::set_ctrl(1, 1, 0);
    id = bench::new_request(6, 6, 0);
    req[bench::idx(id)].drop_issues = 1;
    drive::wait_issued(id, 300);
    drive::cycles(bench::timeout_cycles() + reissue_late_max + 64);
    if (req[bench::idx(id)].issues != 1)
      bench::fail("request reissued with timeouts off");
    drive::set_ctrl(1, 1, 1);
    drive::wait_done(2500, "timeouts on again");

    // a reissued write that was already performed is not performed again
    shared_line = 46'h1555_0000_0001;
    shared_a = bench::new_request(0, 1, 1, shared_line, 1);
    req[bench::idx(shared_a)].drop_issues = 1;
    while (!req[bench::idx(shared_a)].performed && cycle < watchdog_cycles - 100)
      drive::cycles(1);
    read1 = bench::new_request(1, 1, 0, shared_line, 1);
    drive::wait_request(read1, 500, "read after the lost answer");
    shared_b = bench::new_request(1, 1, 1, shared_line, 1);
    drive::wait_request(shared_b, 500, "newer write");
    drive::wait_request(shared_a, 2500, "reissued write");
    read2 = bench::new_request(2, 1, 0, shared_line, 1);
    drive::wait_request(read2, 500, "final read");
    if (req[bench::idx(read1)].rdata != req[bench::idx(shared_a)].wdata)
      bench::fail("read after a performed write does not see it");
    if (req[bench::idx(read2)].rdata != req[bench::idx(shared_b)].wdata)
      bench::fail("the newer write was overwritten by a reissue");
    drive::wait_done(2000, "reissued write");

    // a timeout below the response bound acts as the bound
    // The bound is more than a scan round (128 cycles) above the timeout, so a scanner that compared ages with the
    // timeout would reissue every one of these requests inside the bound.
    drive::set_timing(2, 12, 1);
    reissues_before = n_reissue;
    for (int k = 0; k < PORTS; k++) begin
      id = bench::new_request(k, (k + 2) % STREAMS, k % 2);
      if (k < 4)
        req[bench::idx(id)].drop_issues = 1;
      else
        req[bench::idx(id)].delay = bench::bound_cycles() - (k % 2 == 1 ? 8 : 2);
      below.push_back(id);
    end
    drive::wait_done(1500, "timeout below the bound");
    wait_min = 1 << 30;
    wait_max = 0;
    foreach (below[k]) begin
      id = below[k];
      reissue_wait = req[bench::idx(id)].last_issue - req[bench::idx(id)].first_issue;
      if (k < 4 && reissue_wait < wait_min)
        wait_min = reissue_wait;
      if (k < 4 && reissue_wait > wait_max)
        wait_max = reissue_wait;
      if (k < 4 && (req[bench::idx(id)].issues != 2 || reissue_wait < bench::bound_cycles() ||
                    reissue_wait > bench::bound_cycles() + 1024))
        bench::fail($sformatf("request %0d issued %0d times, reissued %0d cycles after its issue, allowed %0d to %0d", id,
                       req[bench::idx(id)].issues, reissue_wait, bench::bound_cycles(), bench::bound_cycles() + 1024));
      if (k >= 4 && req[bench::idx(id)].issues != 1)
        bench::fail($sformatf("request %0d answered inside the bound was issued %0d times", id,
                       req[bench::idx(id)].issues));
    end
    if (n_reissue - reissues_before != 4)
      bench::fail($sformatf("%0d reissues below the bound, expected 4", n_reissue - reissues_before));
    $display("FIGURE bound_reissue_wait_min_cycles %0d", wait_min);
    $display("FIGURE bound_reissue_wait_max_cycles %0d", wait_max);
    drive::check_counters("timeout below the bound");

    // The block releases a held tag by the bound in force and the bench by the bound at its answer, so the bound
    // is lowered only once these holds are over.
    foreach (below[k])
      while (cycle < req[bench::idx(below[k])].last_issue + bench::bound_cycles())
        drive::cycles(1);

    // with no reissue allowed, every slot of every stream completes as timed out
    drive::set_timing(4, 2, 0);
    for (int k = 0; k < PORTS * STREAMS * STREAM_SLOTS; k++) begin
      id = bench::new_request(k % PORTS, (k / PORTS) % STREAMS, k % 3 == 0);
      req[bench::idx(id)].drop_issues = 99;
    end
    drive::wait_done(3000, "every slot timed out");
    drive::check_counters("timeout");
    $display("FIGURE reissue_delay_cycles %0d", reissue_late_max);
    reissue_meets_release();
    drive::set_timing(256, 128, 3);
  endtask

  // write data buffer: both channels writing back to back, then every write reissued
  task automatic test_wdb();
    int id;
    int held[$];
    int first;
    watchdog_cycles = 10000;
    drive::set_timing(4, 2, 3);
    fab_delay_min = 2;
    fab_delay_max = 12;
    for (int k = 0; k < 32; k++) begin
      id = bench::new_request(k % PORTS, k / PORTS, 1);
      req[bench::idx(id)].drop_issues = 1;
    end
    drive::wait_done(4000, "writes reissued");
    if (n_reissue != 32)
      bench::fail($sformatf("%0d reissues for 32 lost write answers", n_reissue));
    drive::check_counters("writes reissued");

    // writes filling both pools, half of them reissued while new writes arrive
    gen_write_pct = 85;
    gen_depth = 4;
    gen_drop_pct = 50;
    gen_on = 1;
    drive::cycles(300);
    gen_on = 0;
    gen_drop_pct = 0;
    drive::wait_done(5000, "write buffer pools");
    drive::check_counters("write buffer pools");

    // channel 1's pool used up, then one line freed while no grant can take it. The next two writes need
    // that line in turn, and the first is reissued after the second has written its data.
    drive::set_timing(40, 36, 3);
    drive::set_ctrl(0, 1, 1);
    for (int k = 0; k < 64; k++) begin
      id = bench::new_request(k % PORTS, k / PORTS, 1);
      req[bench::idx(id)].hold = 1;
      held.push_back(id);
    end
    foreach (held[k])
      drive::wait_issued(held[k], 800);
    drive::set_ctrl(0, 0, 1);
    held.sort() with (req[bench::idx(item)].first_issue);
    bench::release_answer(held[39], cycle);
    drive::wait_request(held[39], 200, "one line of a full pool");
    held.delete(39);
    drive::set_ctrl(0, 1, 1);
    first = bench::new_request(0, 0, 1);
    req[bench::idx(first)].drop_issues = 1;
    drive::wait_issued(first, 200);
    void'(bench::new_request(1, 0, 1));
    drive::cycles(20);
    foreach (held[k])
      bench::release_answer(held[k], cycle);
    foreach (held[k])
      drive::wait_request(held[k], 300, "full pool released");

    // a short timeout now reissues the first write, which the fabric has dropped
    drive::set_timing(4, 2, 3);
    drive::wait_done(2000, "line reused from a full pool");
    drive::set_ctrl(1, 1, 1);
    drive::check_counters("full pool");
    drive::set_timing(256, 128, 3);
  endtask

  // A lone write reissue on channel 1 must leave within its bound while a reissue on channel 0 waits for request
  // credits that the fabric withholds. With +channel0_read the request on channel 0 is a read.
  task automatic test_reissue_lock();
    int first;
    int lone;
    int reads;
    int id;
    int tag;
    bit first_read;
    string first_kind;
    longint start;
    longint bound;
    longint credit_from;
    longint credit_wait;
    longint reissue_cycle;
    watchdog_cycles = 12000;
    first_read = $test$plusargs("channel0_read");

    // channel 0 stops returning credits, then takes a request whose first answer is lost
    fab_rq_hold[0] = 1;
    drive::set_ctrl(1, 0, 1);
    first = bench::new_request(0, 0, !first_read);
    req[bench::idx(first)].drop_issues = 1;
    drive::wait_issued(first, 500);

    // reads of other ports use up the credits that channel 0 still holds
    reads = 0;
    start = cycle;
    while (g_channel[0].u_fabric.rq_held > 0 && cycle < start + 2000) begin
      id = bench::new_request(1 + reads % 7, (reads / 7) % STREAMS, 0);
      drive::wait_issued(id, 500);
      reads++;
      drive::cycles(4);
    end
    if (g_channel[0].u_fabric.rq_held != 0)
      bench::fail($sformatf("channel 0 still holds %0d request credits after %0d reads", g_channel[0].u_fabric.rq_held,
                            reads));

    // The short timeout expires the request on channel 0 at the scanner's next visit. The scanner visits every
    // entry within the 1,024 cycles allowed between expiry and reissue, so its reissue waits for credits after this.
    drive::set_timing(4, 2, 3);
    bound = bench::timeout_cycles() + 1024;
    drive::cycles(int'(bound) + 8);
    if (req[bench::idx(first)].issues != 1)
      bench::fail($sformatf("request %0d reissued on channel 0 without a request credit", first));

    // a lone write on channel 1, first answer lost
    drive::set_ctrl(0, 1, 1);
    lone = bench::new_request(2, 1, 1);
    req[bench::idx(lone)].drop_issues = 1;
    drive::wait_issued(lone, 500);
    tag = req[bench::idx(lone)].tag;
    drive::set_ctrl(1, 1, 1);

    // The fabric model marks its count of credit cycles at each issue of a tag, so the wait is taken from its
    // marks and not from the cycle in which this sequence sees the issue.
    credit_from = g_channel[1].u_fabric.wait_from[tag];

    // channel 0's credits stay withheld until the lone write is reissued or has waited twice its bound
    reissue_cycle = 0;
    credit_wait = 0;
    while (reissue_cycle == 0 && credit_wait < 2 * bound) begin
      drive::cycles(1);
      credit_wait = g_channel[1].u_fabric.credit_cycles - credit_from;
      if (req[bench::idx(lone)].issues >= 2)
        reissue_cycle = req[bench::idx(lone)].last_issue;
    end
    fab_rq_hold[0] = 0;
    start = cycle;
    while (reissue_cycle == 0 && cycle < start + 2 * bound) begin
      drive::cycles(1);
      credit_wait = g_channel[1].u_fabric.credit_cycles - credit_from;
      if (req[bench::idx(lone)].issues >= 2)
        reissue_cycle = req[bench::idx(lone)].last_issue;
    end
    if (reissue_cycle != 0)
      credit_wait = g_channel[1].u_fabric.wait_from[tag] - credit_from;

    // figures of the lone write
    first_kind = first_read ? "read" : "write";
    $display("reissue_lock: %s on channel 0 after %0d reads, request %0d on channel 1 issued in cycle %0d, reissued in cycle %0d, %0d cycles with a request credit, bound %0d",
             first_kind, reads, lone, req[bench::idx(lone)].first_issue, reissue_cycle, credit_wait, bound);
    if (reissue_cycle == 0)
      bench::fail($sformatf("request %0d on channel 1 not reissued %0d cycles after channel 0's credits returned", lone,
                            cycle - start));
    else if (credit_wait > bound)
      bench::fail($sformatf("request %0d on channel 1 reissued after %0d cycles with a request credit, bound %0d", lone,
                            credit_wait, bound));

    drive::wait_done(3000, "reissue lock");
    drive::check_counters("reissue lock");
    drive::set_timing(256, 128, 3);
  endtask

  // Port 1's host withholds its transmit credits until its streams hold completions with no queue credit, some
  // parked on channel 0. Completions of other ports that park on channel 0 must still be released (R3-2).
  task automatic stalled_host();
    int stalled[$];
    int waiting;
    int x;
    int y;
    longint beats;
    longint last;
    longint t0;
    host_crd_hold[1] = 1;
    drive::set_ctrl(1, 0, 1);
    for (int k = 0; k < 12; k++)
      stalled.push_back(bench::new_request(1, k % 2, 0));
    beats = host_tx_beats[1];
    last = cycle;
    while (cycle < last + 50) begin
      drive::cycles(1);
      if (host_tx_beats[1] != beats) begin
        beats = host_tx_beats[1];
        last = cycle;
      end
    end
    waiting = 0;
    foreach (stalled[k])
      if (req[bench::idx(stalled[k])].answered && req[bench::idx(stalled[k])].state != R_DONE)
        waiting++;
    if (waiting < 6)
      bench::fail($sformatf("port 1 holds only %0d answered reads behind its withheld credits", waiting));

    send_steered(x, 2, 3, 0, 1);
    send_steered(y, 2, 3, 0, 0);
    t0 = cycle + 2;
    bench::release_answer(y, t0);
    bench::release_answer(x, t0 + 12);
    drive::wait_request(y, 300, "completion parked on the channel of a stalled host");
    if (host_tx_beats[1] != beats)
      bench::fail("port 1 sent beats before the parked completion was released, so its host was not stalled");
    drive::set_ctrl(1, 1, 1);
    host_crd_hold[1] = 0;
    drive::wait_done(1500, "stalled host");
  endtask

  // every credit loop held at zero
  task automatic test_credits();
    int reached[PORTS];
    longint beats;
    longint last;
    int worst;
    watchdog_cycles = 12000;
    stalled_host();
    gen_write_pct = 50;
    gen_depth = 3;
    gen_on = 1;
    drive::cycles(150);

    // fabric request credits at zero; partitions back up until the link controllers hold no credit
    fab_rq_hold = '{1, 1};
    foreach (reached[p])
      reached[p] = 0;
    for (int k = 0; k < 250; k++) begin
      drive::cycles(1);
      for (int p = 0; p < PORTS; p++)
        if (host_credits[p] == 0)
          reached[p] = 1;
    end
    beats = fab_rq_beats[0] + fab_rq_beats[1];
    drive::cycles(60);
    if (fab_rq_beats[0] + fab_rq_beats[1] != beats)
      bench::fail("request beats sent with the fabric holding back its credits");
    for (int p = 0; p < PORTS; p++)
      if (!reached[p])
        bench::fail($sformatf("port %0d never ran out of receive credits with the fabric stopped", p));
    fab_rq_hold = '{0, 0};
    drive::cycles(150);

    // response credits at zero, with reads only from here on
    gen_write_pct = 0;
    gen_slot_aware = 1;
    fab_rs_hold = '{1, 1};
    drive::cycles(100);
    fab_rs_hold = '{0, 0};
    drive::cycles(100);

    // transmit credits at zero until the stream queues are full, then back-to-back completions
    for (int p = 0; p < PORTS; p++)
      host_crd_hold[p] = 1;
    drive::cycles(200);
    gen_on = 0;
    beats = 0;
    last = cycle;
    while (cycle < last + 100) begin
      drive::cycles(1);
      if (fab_headers[0] + fab_headers[1] != beats) begin
        beats = fab_headers[0] + fab_headers[1];
        last = cycle;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      host_rate_target[p] = bench::ready_beats(p) < 40 ? bench::ready_beats(p) : 40;
      host_rate_beats[p] = 0;
      host_rate_idle[p] = 0;
      host_rate_on[p] = 1;
      host_crd_hold[p] = 0;
    end
    beats = 0;
    for (int p = 0; p < PORTS; p++)
      beats += host_rate_target[p];
    if (beats < 20 * PORTS)
      bench::fail($sformatf("only %0d beats queued on the eight ports", beats));
    open_transmit_credits();
    last = cycle;
    for (int p = 0; p < PORTS; p++)
      while (host_rate_beats[p] < host_rate_target[p] && cycle < last + 1000)
        drive::cycles(1);
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      host_rate_on[p] = 0;
      if (host_rate_idle[p] > worst)
        worst = int'(host_rate_idle[p]);
      if (host_rate_beats[p] < host_rate_target[p])
        bench::fail($sformatf("port %0d sent %0d of %0d queued beats", p, host_rate_beats[p], host_rate_target[p]));
      if (host_rate_idle[p] != 0)
        bench::fail($sformatf("port %0d idle for %0d link cycles within %0d queued beats", p, host_rate_idle[p],
                              host_rate_target[p]));
    end
    $display("FIGURE tx_idle_cycles %0d", worst);
    gen_slot_aware = 0;
    drive::wait_done(3000, "credits");
    drive::check_counters("credits");

    // a write among reads, with the fewest request credits that the interface allows and with eight, returned
    // late and at once, with seven readers, with one, and with two whose reads clash on both channels
    write_among_reads(5, 6, 8'hfe);
    write_among_reads(5, 6, 8'h02);
    write_among_reads(5, 1, 8'hfe);
    write_among_reads(5, 4, 8'h22);
    drive::check_counters("arbitration with five credits");
    write_among_reads(8, 12, 8'hfe);
    drive::check_counters("arbitration with eight credits");
  endtask

  // link resets in each phase of a write and of a completion, and a second one while old requests remain
  task automatic test_link_reset();
    int p;
    int target;
    longint start;
    watchdog_cycles = 12000;
    gen_write_pct = 50;
    gen_depth = 3;
    gen_on = 1;
    drive::cycles(150);
    for (int k = 0; k < 12; k++) begin
      p = k % PORTS;
      start = cycle;
      if (k < 8) begin
        target = 1 + k % 4;
        wait ((host_send_write[p] && host_send_beat[p] == target) || cycle >= start + 2000);
      end else begin
        target = 1 + k % 4;
        wait (host_cpl_beat[p] == target || cycle >= start + 2000);
      end
      if (cycle >= start + 2000)
        $display("note: port %0d never reached phase %0d, reset anyway", p, target);
      drive::link_reset(p, 0);
      drive::cycles($urandom_range(30, 5));
    end

    // a second reset while requests of the first session are still out
    gen_delay[3] = 300;
    drive::cycles(100);
    drive::link_reset(3, 0);
    drive::cycles(40);
    drive::link_reset(3, 3);
    gen_delay[3] = -1;
    drive::cycles(100);
    gen_on = 0;
    drive::wait_done(4000, "link resets");
    drive::check_counters("link resets");
  endtask

  // core reset alone in mid-traffic, with an axi write waiting through it
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    watchdog_cycles = 30000;
    gen_write_pct = 50;
    gen_depth = 3;
    gen_on = 1;
    for (int k = 0; k < 3; k++) begin
      drive::csr_write(A_TIMEOUT, 32'h200);
      timeout_units = 32'h200;
      drive::cycles($urandom_range(200, 80));
      fork
        drive::core_reset(16);
        begin
          drive::aclks(3 + k);
          drive::axi_write(A_TIMEOUT, 32'h300 + k, 4'hf, resp);
          if (resp != 2'b00)
            bench::fail($sformatf("axil write held through a core reset answered %0d", resp));
        end
      join
      timeout_units = 256;
      drive::csr_expect(A_TIMEOUT, 32'h300 + k, "TIMEOUT written across a core reset");

      // Grants are held off during the read. Traffic still runs, so otherwise the count would move between
      // the call and the cycle in which the slave samples the register.
      drive::set_ctrl(0, 0, 1);
      drive::csr_expect(A_REQ_COUNT, 32'(n_first_issue), "REQ_COUNT after a core reset");
      drive::set_ctrl(1, 1, 1);
      drive::cycles(120);
      bench::purge_lost();
      timeout_units = 32'h300 + k;
    end

    // core reset with every transmit FIFO full of read completions and no transmit credit. Only completions
    // already whole in a FIFO may follow, which is 16 beats a port at most.
    gen_write_pct = 0;
    gen_slot_aware = 1;
    for (int p = 0; p < PORTS; p++)
      host_crd_hold[p] = 1;
    drive::cycles(200);
    gen_on = 0;
    drive::cycles(40);
    for (int p = 0; p < PORTS; p++)
      old_session_beats[p] = 0;
    drive::core_reset(16);
    drive::cycles(40);
    for (int p = 0; p < PORTS; p++)
      host_crd_hold[p] = 0;
    drive::cycles(100);
    for (int p = 0; p < PORTS; p++)
      if (old_session_beats[p] > 16)
        bench::fail($sformatf("port %0d sends %0d beats of completions from before a core reset, more than its FIFO",
                              p, old_session_beats[p]));
    bench::purge_lost();
    gen_slot_aware = 0;

    gen_on = 0;
    drive::wait_done(4000, "core resets");
    drive::check_counters("core resets");
    drive::set_timing(256, 128, 3);
  endtask

  // every reset at its minimum length, together and alone, and in each cycle of a crossing, with the fewest credits
  task automatic test_reset_min();
    int id;
    logic [31:0] data;
    logic [1:0] resp;
    watchdog_cycles = 12000;
    gen_write_pct = 50;
    gen_depth = 3;

    // a write and a read on every port with the fewest credits left by power-on
    for (int p = 0; p < PORTS; p++) begin
      void'(bench::new_request(p, 0, 1));
      void'(bench::new_request(p, 4, 0));
    end
    drive::wait_done(1500, "fewest credits after power-on");

    // all together from a random point in traffic
    gen_on = 1;
    drive::cycles($urandom_range(120, 60));
    fork
      drive::core_reset(16);
      drive::axi_reset(8);
      drive::link_reset(0, 0);
      drive::link_reset(1, 0);
      drive::link_reset(2, 0);
      drive::link_reset(3, 0);
      drive::link_reset(4, 0);
      drive::link_reset(5, 0);
      drive::link_reset(6, 0);
      drive::link_reset(7, 0);
    join
    drive::cycles(120);
    bench::purge_lost();

    gen_on = 0;
    drive::wait_done(3000, "minimum resets");

    // link reset in each cycle of a request crossing and of a completion crossing
    for (int k = 0; k < 8; k++) begin
      id = bench::new_request(k, k, k % 2);
      while (req[bench::idx(id)].state != R_SENT && cycle < watchdog_cycles - 100)
        drive::cycles(1);
      drive::rx_edges_wait(k, k);
      drive::link_reset(k, 0);
      drive::cycles(10);
    end
    for (int k = 0; k < 8; k++) begin
      id = bench::new_request(k, 2, 0);
      while (!req[bench::idx(id)].answered && cycle < watchdog_cycles - 100)
        drive::cycles(1);
      drive::cycles(k);
      drive::link_reset(k, 0);
      drive::cycles(10);
    end
    for (int p = 0; p < PORTS; p++)
      void'(bench::new_request(p, 1, 0));
    drive::wait_done(2000, "link reset crossings");

    // core reset in each cycle of a request crossing
    for (int k = 0; k < 6; k++) begin
      id = bench::new_request(k, 3, k % 2);
      while (req[bench::idx(id)].state != R_SENT && cycle < watchdog_cycles - 100)
        drive::cycles(1);
      drive::cycles(k);
      drive::core_reset(16);
      void'(bench::new_request(k, 4, 0));
      drive::cycles(60);
      bench::purge_lost();
      drive::wait_done(1000, "core reset crossing");
    end

    // axi reset and core reset in each aclk cycle of a register access
    for (int k = 0; k < 4; k++) begin
      fork
        drive::axi_write(A_RSP_BOUND, 32'(64 + k), 4'hf, resp);
        begin
          drive::aclks(k);
          drive::axi_reset(8);
        end
      join
      drive::csr_read(A_RSP_BOUND, data);
      if (data != 32'(64 + k) && data != 32'(k == 0 ? 128 : 63 + k))
        bench::fail($sformatf("RSP_BOUND %0d after an axi reset during its write", data));
      drive::csr_write(A_RSP_BOUND, 32'(64 + k));
    end
    for (int k = 0; k < 7; k++) begin
      fork
        if (k < 4) begin
          drive::axi_read(A_ID, data, resp);
          if (!(resp == 2'b00 && data == 32'h4652_0100) && !(resp == 2'b10 && data == 32'h0))
            bench::fail($sformatf("read across a core reset answered %0d with %h", resp, data));
        end else begin
          drive::axi_write(A_RSP_BOUND, 32'(60 + k), 4'hf, resp);
          if (resp != 2'b00 && resp != 2'b10)
            bench::fail($sformatf("write across a core reset answered %0d", resp));
        end
        begin
          drive::aclks(k % 4);
          drive::core_reset(16);
        end
      join
      drive::cycles(30);
      bench::purge_lost();
      if (k >= 4) begin
        drive::csr_read(A_RSP_BOUND, data);
        if (data != 32'h80 && !(resp == 2'b00 && data == 32'(60 + k)))
          bench::fail($sformatf("RSP_BOUND %0d after a write answered %0d across a core reset", data, resp));
      end
    end
    drive::set_timing(256, 128, 3);
    for (int p = 0; p < PORTS; p++)
      void'(bench::new_request(p, 5, 1));
    drive::wait_done(2000, "after crossings");
  endtask

  // every stream queue full with no transmit credit, then drained
  task automatic test_queue_full();
    longint last;
    longint headers;
    watchdog_cycles = 20000;
    $display("stream queue depth %0d, %0d slots", STREAM_QDEPTH, STREAM_SLOTS);
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < STREAMS; s++)
        for (int k = 0; k < STREAM_SLOTS; k++)
          void'(bench::new_request(p, s, k == 1));
    headers = 0;
    last = cycle;
    while (cycle < last + 300) begin
      drive::cycles(1);
      if (fab_headers[0] + fab_headers[1] != headers) begin
        headers = fab_headers[0] + fab_headers[1];
        last = cycle;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (host_tx_beats[p] != 0)
        bench::fail($sformatf("port %0d sent %0d beats without a transmit credit", p, host_tx_beats[p]));
    open_transmit_credits();
    drive::wait_done(6000, "queues full");
    drive::check_counters("queues full");
  endtask

  // fewest credits after power-on, a core reset and all link resets
  task automatic test_release_credits();
    watchdog_cycles = 6000;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(bench::new_request(p, round, 1));
        void'(bench::new_request(p, round + 4, 0));
      end
      drive::wait_done(1500, "fewest credits");
      if (round == 0) begin
        drive::core_reset(16);
        drive::cycles(40);
      end else if (round == 1) begin
        fork
          drive::link_reset(0, 0);
          drive::link_reset(1, 0);
          drive::link_reset(2, 0);
          drive::link_reset(3, 0);
          drive::link_reset(4, 0);
          drive::link_reset(5, 0);
          drive::link_reset(6, 0);
          drive::link_reset(7, 0);
        join
        drive::cycles(40);
      end
    end
    drive::check_counters("fewest credits");
  endtask

  // One write of port 0 among reads of other ports that spend every request credit. A write needs five
  // credits on its channel, so an arbiter that passes over it while reads take each returned credit never
  // grants it.
  // The bound on a port's wait: its header reaches the arbiter within 11 cycles of its last beat at the pins.
  // Each channel grants at most seven other ports ahead of it, which takes at most two rounds of its request
  // credits, and a write then waits at most one more round for its five credits. A round is the return delay
  // (at most 12 cycles here) and about 4 cycles in the block, so a round robin keeps a port's wait within
  // 11 + 3 x 16 = 59 cycles, and the bench allows 200.
  task automatic write_among_reads(int credits, int credit_return, logic [7:0] readers);
    int id;
    int later[$];
    longint sent;
    $display("arbitration: %0d request credits returned %0d cycles after their beats, readers %b", credits,
             credit_return, readers);

    // the fabric takes a new credit count at a core reset
    if (credits != fab_rq_credits) begin
      fab_rq_credits = credits;
      drive::core_reset(16);
      drive::cycles(40);
    end
    fab_rq_return = credit_return;
    for (int p = 0; p < PORTS; p++)
      turn_late[p] = 0;
    turn_bound = 200;
    gen_ports = readers;
    gen_write_pct = 0;
    gen_slot_aware = 1;
    gen_depth = 4;
    fab_delay_min = 8;
    fab_delay_max = 16;
    gen_on = 1;
    drive::cycles(100);

    id = bench::new_request(0, 0, 1);
    while (req[bench::idx(id)].state != R_SENT && cycle < watchdog_cycles - 100)
      drive::cycles(1);
    sent = cycle;
    while (!req[bench::idx(id)].issued && !turn_late[0] && cycle < watchdog_cycles - 100)
      drive::cycles(1);

    // Requests of port 0 would wait behind a write that is passed over, so the readers stop to let it through.
    if (!req[bench::idx(id)].issued) begin
      gen_on = 0;
      drive::wait_issued(id, 3000);
      $display("arbitration: write of port 0 granted %0d cycles after its last beat at the pins, once the reads stopped",
               req[bench::idx(id)].first_issue - sent);
    end else begin
      $display("arbitration: write of port 0 granted %0d cycles after its last beat at the pins",
               req[bench::idx(id)].first_issue - sent);
    end

    // port 0 goes on with a read and a write among the reads
    later.push_back(bench::new_request(0, 1, 0));
    later.push_back(bench::new_request(0, 2, 1));
    foreach (later[k])
      drive::wait_request(later[k], 1000, "port 0 after its write");
    gen_on = 0;
    drive::wait_done(2000, "arbitration");
    turn_bound = 0;
    gen_ports = '1;
    gen_slot_aware = 0;
  endtask

  // Reissued requests answered in the last cycle of their bound, so that an answer meets the scanner's release
  // of the held tag, which must still be freed once. They meet only when the reissue leaves in the last cycle of
  // a 16-cycle tick and the scanner's next visit to the entry is delayed by exactly the lookups and rescans in
  // between. A core reset starts the ticks and the scanners together, and answered reads placed ahead of and
  // after the lost requests then set both. RSP_BOUND is one scan round, and each pool cap is the number of tags
  // that its channel needs.
  bit polling = 0;
  bit polled = 0;

  task automatic reissue_meets_release();
    int ahead[$];
    int lost[$];
    int id;
    logic [31:0] used;
    longint start;
    drive::core_reset(16);
    drive::set_ctrl(0, 1, 1);
    drive::set_timing(0, 8, 4);
    drive::set_pool_cap(4, 10);

    // channel 1: three reads together and two one at a time, ahead of a lost write
    for (int k = 0; k < 5; k++) begin
      id = bench::new_request(1, k % 3, 0);
      req[bench::idx(id)].delay = 4;
      ahead.push_back(id);
      if (k >= 2)
        foreach (ahead[j])
          drive::wait_request(ahead[j], 200, "reads ahead of the lost write");
    end
    id = bench::new_request(1, 4, 1);
    req[bench::idx(id)].drop_issues = 1;
    req[bench::idx(id)].delay = bench::bound_cycles() - 1;
    lost.push_back(id);
    drive::wait_issued(id, 300);

    // channel 0: two reads ahead of four lost reads
    drive::set_ctrl(1, 0, 1);
    ahead.delete();
    for (int k = 0; k < 2; k++) begin
      id = bench::new_request(0, k, 0);
      req[bench::idx(id)].delay = 4;
      ahead.push_back(id);
    end
    foreach (ahead[k])
      drive::wait_request(ahead[k], 200, "reads ahead of the lost reads");
    for (int k = 0; k < 4; k++) begin
      id = bench::new_request(0, k, 0);
      req[bench::idx(id)].drop_issues = 1;
      req[bench::idx(id)].delay = bench::bound_cycles() - 2;
      lost.push_back(id);
    end
    foreach (lost[k])
      drive::wait_issued(lost[k], 300);

    // channel 1: nine reads answered after the reissue of the write
    drive::set_ctrl(0, 1, 1);
    while (req[bench::idx(lost[0])].issues < 2 && cycle < watchdog_cycles - 100)
      drive::cycles(1);
    for (int k = 0; k < 9; k++) begin
      id = bench::new_request(2 + k % 6, k % STREAMS, 0);
      req[bench::idx(id)].delay = 2;
    end

    // TAGS_USED is read while the answers meet the releases
    polling = 1;
    polled = 0;
    fork
      begin
        logic [31:0] value;
        while (polling) begin
          drive::csr_read(A_TAGS_USED, value);
          for (int c = 0; c < CHANNELS; c++)
            if (int'(value[c * 16 +: 9]) > pool_cap[c])
              bench::fail($sformatf("TAGS_USED reads %0d on channel %0d against a pool cap of %0d",
                                    value[c * 16 +: 9], c, pool_cap[c]));
        end
        polled = 1;
      end
    join_none
    drive::wait_done(1500, "answers meeting the release");
    polling = 0;
    wait (polled);

    // every held tag is released once its bound has passed
    drive::cycles(bench::bound_cycles());
    start = cycle;
    do
      drive::csr_read(A_TAGS_USED, used);
    while (used != 32'h0 && cycle < start + 400);
    if (used != 32'h0)
      bench::fail($sformatf("TAGS_USED reads %h when every request has completed and its hold has passed", used));
    drive::set_pool_cap(256, 256);
    drive::set_ctrl(1, 1, 1);
    drive::check_counters("answers meeting the release");
  endtask

  int seed;

  initial begin
    string name;
    real period;
    init_state();
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      cclk_ns = period;
    test_name = name;
    void'($urandom(seed));
    init_state();
    configure(name);
    power_on_reset();
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "csr_passthrough": test_csr_passthrough();
      "tags": test_tags();
      "reorder": test_reorder();
      "timeout": test_timeout();
      "credits": test_credits();
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_min": test_reset_min();
      "wdb": test_wdb();
      "reissue_lock": test_reissue_lock();
      "queue_full": test_queue_full();
      "release_credits": test_release_credits();
      default: bench::fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
