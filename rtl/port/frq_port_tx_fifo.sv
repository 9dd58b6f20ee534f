module frq_port_tx_fifo
  import frq_pkg::*;
(
  input  logic            cclk,
  input  logic            link_rst_n,
  input  logic            core_rst_n,
  input  logic            test_en,
  input  logic            wr_valid,
  input  logic            wr_last,
  input  logic [TX_W-1:0] wr_data,
  output logic            room,
  input  logic            rxclk,
  input  logic            rx_rst_n,
  input  logic [1:0]      crd_in,
  output logic            launch_valid,
  output logic [TX_W-1:0] launch_data
);

  localparam int ENTRIES = 16;
  localparam int LAST = TX_W;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // write side, cclk
  logic       store;
  logic [4:0] wr_beats_q;
  logic [4:0] commit_beats_q;
  logic [4:0] wr_units_q;
  logic [4:0] wr_units_gray_q;
  logic [4:0] rd_beats_sync;
  logic [4:0] rd_beats_q;
  logic [4:0] rd_beats_gray_q;
  logic       room_q;

  assign store = wr_valid && link_rst_n && core_rst_n;

  always_ff @(posedge cclk) begin
    if (!link_rst_n) begin
      wr_beats_q <= '0;
      commit_beats_q <= '0;
      wr_units_q <= '0;
      wr_units_gray_q <= '0;
    end else if (!core_rst_n) begin
      // a completion written in part is taken back
      wr_beats_q <= commit_beats_q;
    end else if (store) begin
      wr_beats_q <= wr_beats_q + 5'd1;
      if (wr_last) begin
        commit_beats_q <= wr_beats_q + 5'd1;
        wr_units_q <= wr_units_q + 5'd1;
        wr_units_gray_q <= to_gray(wr_units_q + 5'd1);
      end
    end
  end

  frq_sync2 #(.WIDTH(5)) u_beats_sync (
    .clk(cclk),
    .d(rd_beats_gray_q),
    .q(rd_beats_sync)
  );

  always_ff @(posedge cclk) rd_beats_q <= from_gray(rd_beats_sync);

  // room is registered, so it allows for the beat in the scheduler's output register and
  // the one decided in this cycle. while the link reset is asserted every beat is taken and
  // dropped.
  always_ff @(posedge cclk) begin
    if (!link_rst_n) room_q <= 1'b1;
    else room_q <= wr_beats_q - rd_beats_q <= 5'd13;
  end

  assign room = room_q;

  // storage, written on cclk
  logic [TX_W:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic          gclk;
    logic [TX_W:0] data_q;

    frq_icg u_icg (
      .clk(cclk),
      .en(store && wr_beats_q[3:0] == 4'(i)),
      .test_en,
      .gclk
    );

    always_ff @(posedge gclk) data_q <= {wr_last, wr_data};

    assign entry[i] = data_q;
  end

  // read side, rxclk
  logic [4:0]    units_sync;
  logic [4:0]    rd_count_q;
  logic [ENTRIES-1:0] rd_select_q;
  logic [4:0]    rd_units_q;
  logic [4:0]    rd_units_gray_q;
  logic          in_completion_q;
  logic [5:0]    credits_q;
  logic [TX_W:0] head;
  logic          head_last;
  logic          start;
  logic          read;
  logic [5:0]    credits_raised;

  frq_sync2 #(.WIDTH(5)) u_units_sync (
    .clk(rxclk),
    .d(wr_units_gray_q),
    .q(units_sync)
  );

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (rd_select_q[i]) head |= entry[i];
    end
  end

  assign head_last = head[LAST];

  // a completion starts only with credits for all its beats (one for a write, five for a
  // read), so it goes out back to back
  assign start = rx_rst_n && !in_completion_q && units_sync != rd_units_gray_q
              && (head_last ? credits_q != '0 : credits_q >= 6'd5);
  assign read = start || (rx_rst_n && in_completion_q);
  // The reset synchronizer holds the counter a cycle after the pin's release, and the credits wait
  // for it in a flop of their own, so that a credit returned in the first cycle out of reset counts.
  logic [1:0] crd_wait_q;

  always_ff @(posedge rxclk) begin
    crd_wait_q <= crd_in;
  end

  assign credits_raised = credits_q + 6'(crd_wait_q);

  always_ff @(posedge rxclk) begin
    if (!rx_rst_n) begin
      rd_count_q <= '0;
      rd_select_q <= ENTRIES'(1);
      rd_beats_gray_q <= '0;
      rd_units_q <= '0;
      rd_units_gray_q <= '0;
      in_completion_q <= 1'b0;
      credits_q <= '0;
    end else begin
      credits_q <= read ? credits_raised - 6'd1 : credits_raised;
      if (read) begin
        rd_count_q <= rd_count_q + 5'd1;
        rd_select_q <= {rd_select_q[ENTRIES-2:0], rd_select_q[ENTRIES-1]};
        rd_beats_gray_q <= to_gray(rd_count_q + 5'd1);
        in_completion_q <= !head_last;
        if (head_last) begin
          rd_units_q <= rd_units_q + 5'd1;
          rd_units_gray_q <= to_gray(rd_units_q + 5'd1);
        end
      end
    end
  end

  // data is zero between beats, so the launch row never samples an entry being written
  assign launch_valid = read;
  assign launch_data = read ? head[TX_W-1:0] : '0;

endmodule
