`timescale 1ns/1ps

module frq_tb_host (
  input  logic [2:0]   port_id,
  input  logic         rxclk,
  input  logic         rst_n,
  output logic         rx_valid,
  output logic [135:0] rx_data,
  output logic [1:0]   rx_crd,
  input  logic         txclk,
  input  logic         tx_valid,
  input  logic [127:0] tx_data,
  input  logic [3:0]   tx_crd
);

  import frq_pkg::*;
  import frq_bench_pkg::*;

  int port;
  assign port = int'(port_id);

  // receive side
  int credits = 0;
  int current = 0;
  int beat = 0;
  bit sending = 0;
  int rx_edges_in_reset = 0;

  real last_rise = 0.0;

  // transmit side
  int tx_avail = 0;
  int buffer_used = 0;
  int owed = 0;
  int tx_edges_in_reset = 0;
  bit in_completion = 0;
  int completion_id = 0;
  int completion_beat = 0;
  logic [511:0] completion_data = '0;
  bit rate_started = 0;

  // receive beats, launched on the falling edge so that they are centred on the rising one
  always @(negedge rxclk) begin
    logic [135:0] data;
    int i;
    rx_valid <= 1'b0;
    rx_data <= '0;
    rx_crd <= 2'd0;
    if (!rst_n) begin
      sending = 0;
      beat = 0;
    end else begin
      // the block counts no more than 63 transmit credits
      if (host_grant[port] > 0) begin
        owed += buffer_used + host_grant[port];
        buffer_used = 0;
        host_grant[port] = 0;
        if (tx_avail + owed + buffer_used > 63)
          owed = 63 - tx_avail - buffer_used;
      end
      if (owed > 0 && !host_crd_hold[port]) begin
        rx_crd <= 2'(owed > 3 ? 3 : owed);
        tx_avail += (owed > 3 ? 3 : owed);
        owed -= (owed > 3 ? 3 : owed);
      end
      if (!sending && host_q[port].size() > 0) begin
        current = host_q[port][0];
        sending = 1;
        beat = 0;
        req[bench::idx(current)].state = R_SENDING;
      end
      if (sending && credits > 0 && $urandom_range(99, 0) >= host_gap_pct) begin
        i = bench::idx(current);
        data = '0;
        if (beat == 0) begin
          data[RX_HDR_BIT] = 1'b1;
          data[RX_OPCODE_LSB +: 2] = req[i].write ? 2'd1 : 2'd0;
          data[RX_STREAM_LSB +: 3] = 3'(req[i].stream);
          data[RX_HOST_TAG_LSB +: 16] = req[i].host_tag;
          data[63:0] = req[i].address;
        end else begin
          data[127:0] = req[i].wdata[(beat - 1) * 128 +: 128];
        end
        rx_valid <= 1'b1;
        rx_data <= data;
        credits--;
        beat++;
        host_send_beat[port] = beat;
        host_send_write[port] = req[i].write;
        if (beat == (req[i].write ? 5 : 1)) begin
          void'(host_q[port].pop_front());
          sending = 0;
          host_send_beat[port] = 0;
          req[i].state = R_SENT;
          req[i].sent_cycle = cycle;
          req[i].sent_ns = $realtime + rx_half_ns[port];
          expect_q[port][req[i].stream].push_back(req[i].id);
          last_beat_ns[port] = $realtime;
        end
        host_rx_beats[port]++;
      end
    end
  end

  // receive credits, sampled with the transmit stream
  always @(posedge txclk) begin
    if (!rst_n) begin
      credits = 0;
      tx_edges_in_reset++;
      if (tx_edges_in_reset > 4 && tx_crd != 4'd0)
        bench::fail($sformatf("port %0d returns receive credits during its link reset", port));
    end else begin
      tx_edges_in_reset = 0;
      if (tx_crd != 4'd0 && credit_return_cycle[port] == 0) begin
        credit_return_cycle[port] = cycle;
        bench::check_stale_done(port);
      end
      credits += int'(tx_crd);
      host_credits_seen[port] += int'(tx_crd);
      if (credits > 16)
        bench::fail($sformatf("port %0d holds %0d receive credits, more than the receive FIFO", port, credits));
    end
    host_credits[port] = credits;
  end

  // link reset: the controller forgets its session
  always @(negedge rst_n) begin
    bench::link_reset_requests(port);
    credit_return_cycle[port] = 0;
    host_send_beat[port] = 0;
    host_cpl_beat[port] = 0;
    credits = 0;
    tx_avail = 0;
    owed = 0;
    buffer_used = 0;
    in_completion = 0;
    sending = 0;
  end

  always @(posedge rst_n) begin
    owed = host_buffer[port];
  end

  // drain of the controller's own buffer
  always @(posedge rxclk) begin
    rx_edges[port]++;
    last_rise = $realtime;
    if (rst_n && buffer_used > 0 && !host_crd_hold[port]) begin
      buffer_used--;
      owed++;
    end
  end

  // transmit pins change only at the falling txclk edge, which is the rising rxclk edge
  always @(tx_valid or tx_data or tx_crd) begin
    if (rst_n && rx_edges[port] > 2 && txclk === 1'b1 && $realtime != last_rise)
      bench::fail($sformatf("port %0d transmit pins change away from the falling txclk edge", port));
  end

  // transmit beats
  always @(posedge txclk) begin
    int i;
    if (!host_rate_on[port])
      rate_started = 0;
    if (!rst_n) begin
      if (tx_edges_in_reset > 4 && tx_valid)
        bench::fail($sformatf("port %0d sends a transmit beat during its link reset", port));
    end else if (tx_valid) begin
      host_tx_beats[port]++;
      if (tx_avail <= 0)
        bench::fail($sformatf("port %0d sends a transmit beat without a credit", port));
      tx_avail--;
      buffer_used++;
      if (host_rate_on[port] && host_rate_beats[port] < host_rate_target[port]) begin
        rate_started = 1;
        host_rate_beats[port]++;
      end
      if (!in_completion)
        take_header(tx_data);
      else begin
        completion_data[completion_beat * 128 +: 128] = tx_data;
        completion_beat++;
        host_cpl_beat[port] = completion_beat + 1;
        if (completion_beat == 4) begin
          in_completion = 0;
          host_cpl_beat[port] = 0;
          finish_read();
        end
      end
    end else begin
      if (host_rate_on[port] && rate_started && host_rate_beats[port] < host_rate_target[port])
        host_rate_idle[port]++;
      if (in_completion && tx_avail > 12)
        bench::fail($sformatf("port %0d pauses inside a read completion while holding credits", port));
    end
  end

  task automatic take_header(logic [127:0] data);
    int stream;
    logic [15:0] tag;
    logic [1:0] status;
    bit write;
    int id;
    int i;
    bit found;
    stream = int'(data[TX_STREAM_LSB +: 3]);
    tag = data[TX_HOST_TAG_LSB +: 16];
    status = data[TX_STATUS_LSB +: 2];
    write = data[TX_WRITE_BIT];
    if (data[127:24] != '0 || data[20:19] != '0)
      bench::fail($sformatf("port %0d transmit header with reserved bits set: %h", port, data));
    if (core_in_reset && ($realtime - core_reset_ns) > 24.0)
      bench::fail($sformatf("port %0d starts a completion while the core is in reset", port));
    found = 0;
    while (expect_q[port][stream].size() > 0 && !found) begin
      id = expect_q[port][stream][0];
      i = bench::idx(id);
      if (req[i].host_tag == tag) begin
        found = 1;
      end else if (req[i].optional) begin
        void'(expect_q[port][stream].pop_front());
        req[i].state = R_LOST;
      end else begin
        break;
      end
    end
    if (!found) begin
      bench::fail($sformatf("port %0d unexpected completion stream %0d host tag %h (expected %s)", port, stream, tag,
                     expect_q[port][stream].size() > 0 ?
                       $sformatf("%h", req[bench::idx(expect_q[port][stream][0])].host_tag) : "none"));
      if (!write) begin
        in_completion = 1;
        completion_id = 0;
        completion_beat = 0;
      end
      return;
    end
    void'(expect_q[port][stream].pop_front());
    if (req[i].stale)
      bench::fail($sformatf("port %0d completion of request %0d from before a link reset", port, id));
    if (req[i].write != write)
      bench::fail($sformatf("port %0d completion of request %0d has write %0d", port, id, write));
    if (req[i].answered) begin
      if (int'(status) != (req[i].status == 0 ? 0 : 1))
        bench::fail($sformatf("port %0d request %0d status %0d, fabric answered %0d", port, id, status, req[i].status));
    end else if (req[i].issued && req[i].issues >= retry_limit + 1 &&
                 cycle >= req[i].last_issue + bench::timeout_cycles()) begin
      n_final_timeout++;
      if (status != STATUS_TIMED_OUT)
        bench::fail($sformatf("port %0d request %0d timed out but has status %0d", port, id, status));
    end else begin
      bench::fail($sformatf("port %0d completion of request %0d that the fabric has not answered (status %0d)",
                     port, id, status));
    end
    n_completions++;
    if (req[i].issued && req[i].first_issue < core_reset_cycle && cycle >= core_reset_cycle)
      old_session_beats[port] += write ? 1 : 5;
    req[i].state = R_DONE;
    req[i].done_cycle = cycle;
    if (!write) begin
      host_cpl_beat[port] = 1;
      in_completion = 1;
      completion_id = id;
      completion_beat = 0;
      completion_data = '0;
    end
  endtask

  task automatic finish_read();
    int i;
    logic [511:0] expected;
    if (completion_id == 0)
      return;
    i = bench::idx(completion_id);
    expected = (req[i].answered && req[i].status == 0) ? req[i].rdata : '0;
    if (completion_data != expected)
      bench::fail($sformatf("port %0d read data of request %0d differs: got %h expected %h", port, completion_id,
                     completion_data[127:0], expected[127:0]));
  endtask

endmodule
