module frq_wdb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // line pools, 64 lines a channel, line bit 6 is the channel
  output logic [1:0]        alloc_ready_next,
  output logic [1:0][6:0]   alloc_line,
  input  logic [1:0]        grant,
  input  logic [1:0]        free_valid,
  input  logic [1:0][6:0]   free_line,

  // write data beats on their way to the fabric
  input  logic [1:0]        beat_valid,
  input  logic [1:0][1:0]   beat_num,
  input  logic [1:0][6:0]   beat_line,
  input  logic [1:0][127:0] beat_data,

  // reissue reads: one channel at a time holds the read data
  input  logic [1:0]        lock_req,
  output logic [1:0]        lock_grant,
  input  logic [1:0]        lock_done,
  input  logic [1:0]        read_req,
  input  logic [1:0][7:0]   read_addr,
  output logic [1:0]        read_grant,
  output logic [255:0]      rdata
);

  for (genvar c = 0; c < 2; c++) begin : g_pool
    logic [5:0] index;

    frq_free_pool #(
      .ENTRIES(64)
    ) u_pool (
      .clk(clk),
      .rst_n(rst_n),
      .avail_next(alloc_ready_next[c]),
      .index(index),
      .take(grant[c]),
      .free_valid(free_valid[c]),
      .free_index(free_line[c][5:0])
    );

    assign alloc_line[c] = {1'(c), index};
  end

  // row staging: beats 0 and 2 wait for their partner beat
  logic [1:0] row_done;
  logic [1:0][127:0] stage_q;
  logic [1:0][255:0] row;
  logic [1:0][7:0] row_addr;

  for (genvar c = 0; c < 2; c++) begin : g_stage
    logic stage_clk;

    frq_icg u_gate (
      .clk(clk),
      .en(beat_valid[c] && !beat_num[c][0]),
      .test_en(test_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q[c] <= beat_data[c];
    end

    assign row_done[c] = beat_valid[c] && beat_num[c][0];
    assign row[c] = {beat_data[c], stage_q[c]};
    assign row_addr[c] = {beat_line[c], beat_num[c][1]};
  end

  // shared row register for channel 1 when both channels finish a row in one cycle;
  // a channel finishes at most one row in two cycles, so it drains in the next cycle
  logic collide;
  logic shared_valid_q;
  logic [255:0] shared_row_q;
  logic [7:0] shared_addr_q;
  logic shared_clk;

  assign collide = row_done[0] && row_done[1];

  frq_icg u_shared_gate (
    .clk(clk),
    .en(collide),
    .test_en(test_en),
    .gclk(shared_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_valid_q <= 1'b0;
    end else begin
      shared_valid_q <= collide;
    end
  end

  always_ff @(posedge shared_clk) begin
    shared_row_q <= row[1];
    shared_addr_q <= row_addr[1];
  end

  // read lock for a reissued write
  logic lock_valid_q;
  logic lock_owner_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid_q <= 1'b0;
      lock_owner_q <= 1'b0;
    end else if (lock_valid_q) begin
      if (lock_done[lock_owner_q]) begin
        lock_valid_q <= 1'b0;
      end
    end else if (|lock_req) begin
      lock_valid_q <= 1'b1;
      lock_owner_q <= !lock_req[0];
    end
  end

  assign lock_grant[0] = lock_valid_q && !lock_owner_q;
  assign lock_grant[1] = lock_valid_q && lock_owner_q;

  // macro port: row writes first, reads in write-free cycles
  logic write;
  logic [7:0] write_addr;
  logic [255:0] write_row;
  logic read;
  logic [7:0] addr;

  assign write = row_done[0] || row_done[1] || shared_valid_q;

  always_comb begin
    if (shared_valid_q) begin
      write_addr = shared_addr_q;
      write_row = shared_row_q;
    end else if (row_done[0]) begin
      write_addr = row_addr[0];
      write_row = row[0];
    end else begin
      write_addr = row_addr[1];
      write_row = row[1];
    end
  end

  assign read_grant[0] = read_req[0] && lock_grant[0] && !write;
  assign read_grant[1] = read_req[1] && lock_grant[1] && !write;
  assign read = |read_grant;
  assign addr = write ? write_addr : (read_grant[1] ? read_addr[1] : read_addr[0]);

  frq_sram_256x256 u_sram (
    .clk(clk),
    .ce(write || read),
    .we(write),
    .addr(addr),
    .wdata(write_row),
    .rdata(rdata)
  );

endmodule
