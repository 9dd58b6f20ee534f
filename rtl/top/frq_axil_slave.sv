module frq_axil_slave (
  input  logic        aclk,
  input  logic        axil_rst_n,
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

  output logic        write_req,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic [9:0]  read_addr,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_COMMIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_FETCH,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic prefer_read;

  // Readies rise only when both write valids are present, so each accept state lasts one cycle.
  // They rise only from an edge that sees core_rst_n high, and the registers enter reset two cclk
  // cycles after core_rst_n, so no handshake completes while they are in reset. A core reset lasts
  // longer than the two cclk cycles from a write to its response, so sampling core_rst_n at the
  // response edge answers SLVERR for every access that a reset overtakes.
  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      state <= IDLE;
      prefer_read <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
      write_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_rst_n) begin
            if (axil_arvalid && (prefer_read || !(axil_awvalid && axil_wvalid))) begin
              axil_arready <= 1'b1;
              state <= READ_ACCEPT;
            end else if (axil_awvalid && axil_wvalid) begin
              axil_awready <= 1'b1;
              axil_wready <= 1'b1;
              state <= WRITE_ACCEPT;
            end
          end
        end

        // The handshake takes place at this edge only if both valids are still high. A master that enters reset
        // drops them, and this slave sees its own reset two edges later, so an access without the handshake is
        // abandoned here without a response.
        WRITE_ACCEPT: begin
          axil_awready <= 1'b0;
          axil_wready <= 1'b0;
          if (axil_awvalid && axil_wvalid) begin
            write_req <= 1'b1;
            prefer_read <= 1'b1;
            state <= WRITE_COMMIT;
          end else begin
            state <= IDLE;
          end
        end

        WRITE_COMMIT: begin
          write_req <= 1'b0;
          axil_bvalid <= 1'b1;
          axil_bresp <= core_rst_n ? RESP_OKAY : RESP_SLVERR;
          state <= WRITE_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_ACCEPT: begin
          axil_arready <= 1'b0;
          if (axil_arvalid) begin
            prefer_read <= 1'b0;
            state <= READ_FETCH;
          end else begin
            state <= IDLE;
          end
        end

        READ_FETCH: begin
          axil_rvalid <= 1'b1;
          axil_rresp <= core_rst_n ? RESP_OKAY : RESP_SLVERR;
          state <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (axil_rready) begin
            axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // data of an access, and the read data zeroed when the core is in reset
  always_ff @(posedge aclk) begin
    if (state == WRITE_ACCEPT && axil_awvalid && axil_wvalid) begin
      write_addr <= axil_awaddr[11:2];
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
    if (state == READ_ACCEPT && axil_arvalid) begin
      read_addr <= axil_araddr[11:2];
    end
    if (state == READ_FETCH) begin
      axil_rdata <= core_rst_n ? read_data : '0;
    end
  end

  logic unused_byte_address;
  assign unused_byte_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};

endmodule
