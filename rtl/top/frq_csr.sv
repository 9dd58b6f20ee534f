module frq_csr (
  input  logic        aclk,
  input  logic        axil_rst_n,
  input  logic        cclk,
  input  logic        core_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [1:0]  grant_en,
  output logic        timeout_en,
  output logic [15:0] timeout,
  output logic [15:0] rsp_bound,
  output logic [3:0]  retry_limit,
  output logic [8:0]  pool_cap0,
  output logic [8:0]  pool_cap1,

  input  logic [1:0]  ev_req_granted,
  input  logic [1:0]  ev_cpl_sent,
  input  logic [1:0]  ev_reissue,
  input  logic        ev_timed_out,
  input  logic [2:0]  err_port,
  input  logic [2:0]  err_stream,
  input  logic [8:0]  err_tag,
  input  logic [1:0]  ev_stray,
  input  logic [8:0]  tags_used0,
  input  logic [8:0]  tags_used1
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_RSP_BOUND = 10'h003;
  localparam logic [9:0] ADDR_RETRY_LIMIT = 10'h004;
  localparam logic [9:0] ADDR_POOL_CAP = 10'h005;
  localparam logic [9:0] ADDR_REQ_COUNT = 10'h008;
  localparam logic [9:0] ADDR_CPL_COUNT = 10'h009;
  localparam logic [9:0] ADDR_REISSUE_COUNT = 10'h00a;
  localparam logic [9:0] ADDR_TIMEOUT_COUNT = 10'h00b;
  localparam logic [9:0] ADDR_STRAY_COUNT = 10'h00c;
  localparam logic [9:0] ADDR_ERR_LOG = 10'h010;
  localparam logic [9:0] ADDR_TAGS_USED = 10'h011;

  localparam logic [31:0] ID_VALUE = 32'h4652_0100;

  // The two events are summed first, so that one adder takes the step, and the stop at the maximum is
  // decided from the register beside the adder rather than from its carry out.
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [1:0] events);
    logic [1:0] step;
    logic full;
    step = {events[1] && events[0], events[1] ^ events[0]};
    full = &value[31:1] && (step[1] || (step[0] && value[0]));
    return (value + {30'd0, step}) | {32{full}};
  endfunction

  // axi4-lite slave on aclk
  logic write_req;
  logic [9:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [9:0] read_addr;
  logic [31:0] read_data;

  frq_axil_slave u_slave (
    .aclk(aclk),
    .axil_rst_n(axil_rst_n),
    .core_rst_n(core_rst_n),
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
    .write_req(write_req),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strb(write_strb),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  // register reset
  // The registers take core_rst_n two cclk cycles late and leave reset with it. The slave's readies are aclk
  // flops, because a cclk path to the pins cannot meet their 1.0 ns output delay, so a reset that falls in the
  // middle of an aclk cycle lowers them only at the next aclk edge. A handshake at that edge must still find the
  // registers out of reset.
  logic [1:0] core_rst_delay;
  logic register_rst_n;

  always_ff @(posedge cclk) begin
    core_rst_delay <= {core_rst_delay[0], core_rst_n};
  end

  assign register_rst_n = core_rst_n || (|core_rst_delay);

  // one write per request
  // write_req is an aclk flop and stays high for two cclk cycles, so only its first cycle writes.
  // The edge flop has no reset to keep a core reset from turning the second cycle into a write.
  logic write_req_seen;
  logic write_fire;

  always_ff @(posedge cclk) begin
    write_req_seen <= write_req;
  end

  assign write_fire = write_req && !write_req_seen;

  logic unused_write_bits;
  assign unused_write_bits = ^write_data[31:25];

  // write decode
  logic write_any;
  logic write_ctrl;
  logic write_timeout;
  logic write_rsp_bound;
  logic write_retry_limit;
  logic write_pool_cap;
  logic clear_req_count;
  logic clear_cpl_count;
  logic clear_reissue_count;
  logic clear_timeout_count;
  logic clear_stray_count;
  logic clear_err_log;

  assign write_any = write_fire && (write_strb != 4'b0000);
  assign write_ctrl = write_any && (write_addr == ADDR_CTRL);
  assign write_timeout = write_any && (write_addr == ADDR_TIMEOUT);
  assign write_rsp_bound = write_any && (write_addr == ADDR_RSP_BOUND);
  assign write_retry_limit = write_any && (write_addr == ADDR_RETRY_LIMIT);
  assign write_pool_cap = write_any && (write_addr == ADDR_POOL_CAP);
  assign clear_req_count = write_any && (write_addr == ADDR_REQ_COUNT);
  assign clear_cpl_count = write_any && (write_addr == ADDR_CPL_COUNT);
  assign clear_reissue_count = write_any && (write_addr == ADDR_REISSUE_COUNT);
  assign clear_timeout_count = write_any && (write_addr == ADDR_TIMEOUT_COUNT);
  assign clear_stray_count = write_any && (write_addr == ADDR_STRAY_COUNT);
  assign clear_err_log = write_any && (write_addr == ADDR_ERR_LOG);

  // control registers, written byte by byte
  always_ff @(posedge cclk) begin
    if (!register_rst_n) begin
      grant_en <= 2'b11;
      timeout_en <= 1'b1;
      timeout <= 16'h0100;
      rsp_bound <= 16'h0080;
      retry_limit <= 4'd3;
      pool_cap0 <= 9'd256;
      pool_cap1 <= 9'd256;
    end else begin
      if (write_ctrl && write_strb[0]) begin
        grant_en <= write_data[1:0];
        timeout_en <= write_data[2];
      end
      if (write_timeout && write_strb[0]) begin
        timeout[7:0] <= write_data[7:0];
      end
      if (write_timeout && write_strb[1]) begin
        timeout[15:8] <= write_data[15:8];
      end
      if (write_rsp_bound && write_strb[0]) begin
        rsp_bound[7:0] <= write_data[7:0];
      end
      if (write_rsp_bound && write_strb[1]) begin
        rsp_bound[15:8] <= write_data[15:8];
      end
      if (write_retry_limit && write_strb[0]) begin
        retry_limit <= write_data[3:0];
      end
      if (write_pool_cap && write_strb[0]) begin
        pool_cap0[7:0] <= write_data[7:0];
      end
      if (write_pool_cap && write_strb[1]) begin
        pool_cap0[8] <= write_data[8];
      end
      if (write_pool_cap && write_strb[2]) begin
        pool_cap1[7:0] <= write_data[23:16];
      end
      if (write_pool_cap && write_strb[3]) begin
        pool_cap1[8] <= write_data[24];
      end
    end
  end

  // event counters
  // A clear keeps the events of its own cycle, so no event is lost.
  logic [31:0] req_count;
  logic [31:0] cpl_count;
  logic [31:0] reissue_count;
  logic [31:0] timeout_count;
  logic [31:0] stray_count;

  always_ff @(posedge cclk) begin
    if (!register_rst_n) begin
      req_count <= '0;
      cpl_count <= '0;
      reissue_count <= '0;
      timeout_count <= '0;
      stray_count <= '0;
    end else begin
      req_count <= clear_req_count ? count_up('0, ev_req_granted) : count_up(req_count, ev_req_granted);
      cpl_count <= clear_cpl_count ? count_up('0, ev_cpl_sent) : count_up(cpl_count, ev_cpl_sent);
      reissue_count <= clear_reissue_count ? count_up('0, ev_reissue) : count_up(reissue_count, ev_reissue);
      timeout_count <= clear_timeout_count ? count_up('0, {1'b0, ev_timed_out})
                                           : count_up(timeout_count, {1'b0, ev_timed_out});
      stray_count <= clear_stray_count ? count_up('0, ev_stray) : count_up(stray_count, ev_stray);
    end
  end

  // error log and tag use
  logic err_valid;
  logic [2:0] err_log_port;
  logic [2:0] err_log_stream;
  logic [8:0] err_log_tag;
  logic [8:0] tags_held0;
  logic [8:0] tags_held1;

  always_ff @(posedge cclk) begin
    if (!register_rst_n) begin
      err_valid <= 1'b0;
      err_log_port <= '0;
      err_log_stream <= '0;
      err_log_tag <= '0;
      tags_held0 <= '0;
      tags_held1 <= '0;
    end else begin
      if (ev_timed_out) begin
        err_valid <= 1'b1;
        err_log_port <= err_port;
        err_log_stream <= err_stream;
        err_log_tag <= err_tag;
      end else if (clear_err_log) begin
        err_valid <= 1'b0;
        err_log_port <= '0;
        err_log_stream <= '0;
        err_log_tag <= '0;
      end
      tags_held0 <= tags_used0;
      tags_held1 <= tags_used1;
    end
  end

  // read mux, sampled by the slave on aclk
  always_comb begin
    case (read_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {29'd0, timeout_en, grant_en};
      ADDR_TIMEOUT: read_data = {16'd0, timeout};
      ADDR_RSP_BOUND: read_data = {16'd0, rsp_bound};
      ADDR_RETRY_LIMIT: read_data = {28'd0, retry_limit};
      ADDR_POOL_CAP: read_data = {7'd0, pool_cap1, 7'd0, pool_cap0};
      ADDR_REQ_COUNT: read_data = req_count;
      ADDR_CPL_COUNT: read_data = cpl_count;
      ADDR_REISSUE_COUNT: read_data = reissue_count;
      ADDR_TIMEOUT_COUNT: read_data = timeout_count;
      ADDR_STRAY_COUNT: read_data = stray_count;
      ADDR_ERR_LOG: read_data = {err_valid, 4'd0, err_log_port, 5'd0, err_log_stream, 7'd0, err_log_tag};
      ADDR_TAGS_USED: read_data = {7'd0, tags_held1, 7'd0, tags_held0};
      default: read_data = '0;
    endcase
  end

endmodule
