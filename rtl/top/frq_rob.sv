module frq_rob (
  input  logic         clk,
  input  logic         rst_n,

  // line pool, a line reserved at grant and freed after its release
  output logic         alloc_ready_next,
  output logic [6:0]   alloc_line,
  input  logic         grant,
  input  logic         free_valid,
  input  logic [6:0]   free_line,

  // macro port, two rows a line
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  frq_free_pool #(
    .ENTRIES(128)
  ) u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .avail_next(alloc_ready_next),
    .index(alloc_line),
    .take(grant),
    .free_valid(free_valid),
    .free_index(free_line)
  );

  frq_sram_256x256 u_sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
