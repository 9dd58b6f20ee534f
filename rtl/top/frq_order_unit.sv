module frq_order_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // beats at the order check, one a channel
  input  logic [1:0]        check_valid,
  input  logic [1:0]        check_first,
  input  logic [1:0]        check_beat,
  input  logic [1:0]        check_write,
  input  logic [1:0][1:0]   check_status,
  input  logic [1:0][2:0]   check_port,
  input  logic [1:0][2:0]   check_stream,
  input  logic [1:0][2:0]   check_slot,
  input  logic [1:0][6:0]   check_line,
  input  logic [1:0][255:0] check_data,

  // requests completed as timed out
  output logic [1:0]        timeout_ready,
  input  logic [1:0]        timeout_valid,
  input  logic [1:0]        timeout_write,
  input  logic [1:0][2:0]   timeout_port,
  input  logic [1:0][2:0]   timeout_stream,
  input  logic [1:0][2:0]   timeout_slot,
  input  logic [1:0][6:0]   timeout_line,

  // queue credits, a bit for each port and stream
  input  logic [63:0]       queue_crd,

  // reorder buffers
  output logic [1:0]        rob_ce,
  output logic [1:0]        rob_we,
  output logic [1:0][7:0]   rob_addr,
  output logic [1:0][255:0] rob_wdata,
  input  logic [1:0][255:0] rob_rdata,
  output logic [1:0]        rob_free_valid,
  output logic [1:0][6:0]   rob_free_line,
  output logic [1:0]        release_room,

  // completion broadcast
  output logic [1:0]        rs_valid,
  output logic [1:0][268:0] rs_data,
  output logic [1:0]        cpl_sent
);

  import frq_pkg::*;

  localparam int STREAM_IDS = PORTS * STREAMS;
  localparam int SLOT_INDEX_W = $clog2(STREAM_SLOTS);
  localparam int READ_CREDITS = 4;
  localparam int WRITE_CREDITS = 1;
  localparam int RELEASE_LIMIT = 8;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(STREAM_SLOTS - 1)) ? '0 : slot + SLOT_W'(1);
  endfunction

  // one-hot stream from two 8-way predecodes
  function automatic logic [STREAM_IDS-1:0] decode(input logic [5:0] id);
    logic [7:0] high;
    logic [7:0] low;
    logic [STREAM_IDS-1:0] hot;
    high = 8'd1 << id[5:3];
    low = 8'd1 << id[2:0];
    for (int i = 0; i < STREAM_IDS; i++) begin
      hot[i] = high[i / 8] && low[i % 8];
    end
    return hot;
  endfunction

  function automatic logic [5:0] encode(input logic [STREAM_IDS-1:0] hot);
    logic [5:0] id;
    id = '0;
    for (int i = 0; i < STREAM_IDS; i++) begin
      if (hot[i]) begin
        id = id | 6'(i);
      end
    end
    return id;
  endfunction

  // set bits below each position of a port or of the port summaries
  function automatic logic [7:0] below(input logic [7:0] vector);
    logic [7:0] seen;
    for (int i = 0; i < 8; i++) begin
      seen[i] = |(vector & ((8'd1 << i) - 8'd1));
    end
    return seen;
  endfunction

  // stream state
  logic [STREAM_IDS-1:0][SLOT_W-1:0] due_q;
  logic [STREAM_IDS-1:0] busy_q;

  // queue credits as a thermometer, bit k set while the stream holds more than k, so that taking credit
  // is a shift selected late
  logic [STREAM_IDS-1:0][STREAM_QDEPTH-1:0] credit_q;
  logic [STREAM_IDS-1:0] read_credit;
  logic [STREAM_IDS-1:0] write_credit;

  // credits after this cycle's returns, and after a read or a write takes its share
  logic [STREAM_IDS-1:0][STREAM_QDEPTH-1:0] credit_kept;
  logic [STREAM_IDS-1:0][STREAM_QDEPTH-1:0] credit_read;
  logic [STREAM_IDS-1:0][STREAM_QDEPTH-1:0] credit_write;

  // streams that can start a read or a write completion
  logic [STREAM_IDS-1:0] read_start;
  logic [STREAM_IDS-1:0] write_start;

  for (genvar s = 0; s < STREAM_IDS; s++) begin : g_credit
    assign read_credit[s] = credit_q[s][READ_CREDITS-1];
    assign write_credit[s] = credit_q[s][WRITE_CREDITS-1];
    assign credit_kept[s] = queue_crd[s] ? {credit_q[s][STREAM_QDEPTH-2:0], 1'b1} : credit_q[s];
    assign credit_read[s] = credit_kept[s] >> READ_CREDITS;
    assign credit_write[s] = credit_kept[s] >> WRITE_CREDITS;
    assign read_start[s] = !busy_q[s] && read_credit[s];
    assign write_start[s] = !busy_q[s] && write_credit[s];
  end

  // slot state: arrived, and a record of write, status, channel and line
  typedef struct packed {
    logic write;
    logic [1:0] status;
    logic channel;
    logic [6:0] line;
  } record_t;

  logic [STREAM_IDS-1:0][STREAM_SLOTS-1:0] arrived_q;
  record_t [STREAM_IDS-1:0][STREAM_SLOTS-1:0] record_q;
  logic [STREAM_IDS-1:0] due_arrived;
  record_t [STREAM_IDS-1:0] due_record;

  for (genvar s = 0; s < STREAM_IDS; s++) begin : g_due
    assign due_arrived[s] = arrived_q[s][due_q[s][SLOT_INDEX_W-1:0]];
    assign due_record[s] = record_q[s][due_q[s][SLOT_INDEX_W-1:0]];
  end

  // release pipeline: ready vector, candidate, ROB read, hold queue, send. A released beat is a stream,
  // slot, write, status, last-beat mark, ROB data mark and line.
  localparam int HOLD = 2;
  localparam int PARK = 2;

  logic [STREAM_IDS-1:0] ready_q [2];
  logic [STREAM_IDS-1:0] ahead_q [2];
  logic [1:0] cand_valid_q;
  logic [STREAM_IDS-1:0] cand_hot_q [2];
  logic [1:0] read_valid_q;
  logic [5:0] read_stream_q [2];
  logic [SLOT_W-1:0] read_slot_q [2];
  logic [1:0] read_write_q;
  logic [1:0] read_status_q [2];
  logic [1:0] read_finish_q;
  logic [1:0] read_rob_q;
  logic [6:0] read_line_q [2];
  logic [HOLD-1:0] hold_valid_q [2];
  logic [5:0] hold_stream_q [2][HOLD];
  logic [SLOT_W-1:0] hold_slot_q [2][HOLD];
  logic [HOLD-1:0] hold_write_q [2];
  logic [1:0] hold_status_q [2][HOLD];
  logic [HOLD-1:0] hold_finish_q [2];
  logic [HOLD-1:0] hold_rob_q [2];
  logic [6:0] hold_line_q [2][HOLD];
  logic [255:0] hold_data [2][HOLD];
  logic [1:0] hold_rd_q;
  logic [1:0] data_rd_q;
  logic [1:0] head_q;
  logic [1:0] hold_wr_q;
  logic [1:0] out_valid;
  logic [1:0] out_from_hold;
  logic [5:0] out_stream [2];
  logic [SLOT_W-1:0] out_slot [2];
  logic [1:0] out_write;
  logic [1:0] out_status [2];
  logic [1:0] out_finish;
  logic [1:0] out_rob;
  logic [6:0] out_line [2];
  logic [255:0] out_data [2];
  logic [1:0] park_full;
  logic [255:0] read_data [2];

  logic [1:0] first_bypassed_q;

  // order check. Every stream also compares the beat with its own state, so that the stream updates do not
  // wait for the lookup of the decision.
  logic [1:0] bypass_first;
  logic [1:0] bypass_second;
  logic [1:0] bypass;
  logic [1:0] park_set;
  logic [1:0] park_rob;
  logic [5:0] check_id [2];
  logic [STREAM_IDS-1:0] check_hot [2];
  logic [STREAM_IDS-1:0] due_hit [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic open;
      check_id[c] = {check_port[c], check_stream[c]};
      check_hot[c] = check_valid[c] ? decode(check_id[c]) : '0;
      for (int s = 0; s < STREAM_IDS; s++) begin
        due_hit[c][s] = check_hot[c][s] && check_first[c] && check_slot[c] == due_q[s]
                        && (check_write[c] ? write_start[s] : read_start[s]);
      end
      open = check_write[c] ? write_start[check_id[c]] : read_start[check_id[c]];
      bypass_first[c] = check_valid[c] && check_first[c] && check_slot[c] == due_q[check_id[c]] && open;
      bypass_second[c] = check_valid[c] && !check_first[c] && first_bypassed_q[c];
      bypass[c] = bypass_first[c] || bypass_second[c];
      park_set[c] = check_valid[c] && !bypass[c] && (check_first[c] || first_bypassed_q[c]);
      park_rob[c] = check_valid[c] && !bypass[c] && !check_write[c] && check_status[c] == STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bypassed_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        first_bypassed_q[c] <= bypass_first[c] && !check_write[c];
      end
    end
  end

  // a bypassed beat loads the broadcast register in the next cycle, ahead of any released beat, so that
  // the send decision starts from registers
  logic [1:0] direct_q;
  logic [1:0] direct_second_q;
  logic [1:0] direct_beat_q;
  logic [1:0] direct_write_q;
  logic [1:0] direct_status_q [2];
  logic [5:0] direct_stream_q [2];
  logic [SLOT_W-1:0] direct_slot_q [2];
  logic [6:0] direct_line_q [2];
  logic [255:0] direct_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_q <= '0;
      direct_second_q <= '0;
    end else begin
      direct_q <= bypass;
      direct_second_q <= bypass_second;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_direct
    logic direct_clk;
    logic beat_q;
    logic write_q;
    logic [1:0] status_q;
    logic [5:0] stream_q;
    logic [SLOT_W-1:0] slot_q;
    logic [6:0] line_q;
    logic [255:0] data_q;

    frq_icg u_gate (
      .clk(clk),
      .en(check_valid[c]),
      .test_en(test_en),
      .gclk(direct_clk)
    );

    always_ff @(posedge direct_clk) begin
      beat_q <= check_beat[c];
      write_q <= check_write[c];
      status_q <= check_status[c];
      stream_q <= check_id[c];
      slot_q <= check_slot[c];
      line_q <= check_line[c];
      data_q <= check_data[c];
    end

    assign direct_beat_q[c] = beat_q;
    assign direct_write_q[c] = write_q;
    assign direct_status_q[c] = status_q;
    assign direct_stream_q[c] = stream_q;
    assign direct_slot_q[c] = slot_q;
    assign direct_line_q[c] = line_q;
    assign direct_data[c] = data_q;
  end

  // release: a stream is ready when its due slot waits on this channel. The ready vector is a cycle old,
  // and a stream that is a candidate, being read or held is left out of it, so a pick is never stale.
  logic [STREAM_IDS-1:0] ready [2];
  logic [STREAM_IDS-1:0] in_flight [2];
  logic [1:0] pick_valid;
  logic [STREAM_IDS-1:0] pick_hot [2];
  logic [STREAM_IDS-1:0] pick_ahead [2];
  logic [1:0] issue;
  logic [1:0] chain;
  logic [1:0] cand_done;
  logic [1:0] room;
  logic [1:0] own_send;
  logic [1:0] cross_send;
  logic [1:0] sent;
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] cand_second_q;
  logic [SLOT_W-1:0] cand_slot [2];
  logic [1:0] cand_write;
  logic [1:0] cand_status [2];
  logic [1:0] cand_finish;
  logic [1:0] cand_rob;
  logic [6:0] cand_line [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      in_flight[c] = cand_hot_q[c];
      in_flight[c] = in_flight[c] | (read_valid_q[c] ? decode(read_stream_q[c]) : '0);
      for (int h = 0; h < HOLD; h++) begin
        in_flight[c] = in_flight[c] | (hold_valid_q[c][h] ? decode(hold_stream_q[c][h]) : '0);
      end
      for (int s = 0; s < STREAM_IDS; s++) begin
        logic start;
        logic finish;
        start = due_record[s].write ? write_start[s] : read_start[s];
        finish = busy_q[s] && !due_record[s].write;
        ready[c][s] = due_arrived[s] && due_record[s].channel == 1'(c) && (start || finish) && !in_flight[c][s];
      end
    end
  end

  // round-robin pick, first from the streams after the last pick, else from the lowest. The port is
  // chosen from port summaries while every port chooses its own stream, and the pointer is kept as the
  // mask of the streams after the last pick. The candidate is never after the pointer, so only the
  // wrap-around choice needs it masked.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [STREAM_IDS-1:0] open;
      logic [STREAM_IDS-1:0] after;
      logic [PORTS-1:0] open_ports;
      logic [PORTS-1:0] after_ports;
      logic [PORTS-1:0] ports;
      logic [PORTS-1:0] port_hot;
      logic [PORTS-1:0] port_after;
      logic wrap;
      open = ready_q[c] & ~cand_hot_q[c];
      after = ready_q[c] & ahead_q[c];
      for (int p = 0; p < PORTS; p++) begin
        open_ports[p] = |open[STREAMS*p +: STREAMS];
        after_ports[p] = |after[STREAMS*p +: STREAMS];
      end
      wrap = after_ports == '0;
      pick_valid[c] = open_ports != '0;
      ports = wrap ? open_ports : after_ports;
      port_hot = ports & ~below(ports);
      port_after = below(port_hot);
      for (int p = 0; p < PORTS; p++) begin
        logic [STREAMS-1:0] streams;
        logic [STREAMS-1:0] stream_hot;
        streams = wrap ? open[STREAMS*p +: STREAMS] : after[STREAMS*p +: STREAMS];
        stream_hot = streams & ~below(streams);
        pick_hot[c][STREAMS*p +: STREAMS] = port_hot[p] ? stream_hot : '0;
        if (port_after[p]) begin
          pick_ahead[c][STREAMS*p +: STREAMS] = '1;
        end else if (port_hot[p]) begin
          pick_ahead[c][STREAMS*p +: STREAMS] = below(stream_hot);
        end else begin
          pick_ahead[c][STREAMS*p +: STREAMS] = '0;
        end
      end
    end
  end

  // candidate fields through its one-hot stream. A candidate's slot and stream state cannot change while
  // it waits for the ROB port. Rows are read in cycles without a parking write and sent in cycles without
  // a bypass, which are mostly different cycles, so a released beat waits in the hold queue until the
  // broadcast register is free. The second beat of a released read is issued right behind the first,
  // from the same candidate.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      record_t record;
      logic busy;
      cand_slot[c] = '0;
      record = '0;
      busy = 1'b0;
      for (int s = 0; s < STREAM_IDS; s++) begin
        if (cand_hot_q[c][s]) begin
          cand_slot[c] = cand_slot[c] | due_q[s];
          record = record | due_record[s];
          busy = busy | busy_q[s];
        end
      end
      cand_write[c] = record.write;
      cand_status[c] = record.status;
      cand_line[c] = record.line;
      cand_finish[c] = busy || cand_second_q[c];
      cand_rob[c] = !cand_write[c] && cand_status[c] == STATUS_OK;
      room[c] = hold_valid_q[c] == '0 || (hold_valid_q[c] != '1 && !read_valid_q[c]);
      issue[c] = cand_valid_q[c] && !(cand_rob[c] && park_full[c]) && room[c];
      chain[c] = issue[c] && !cand_write[c] && !cand_finish[c];
      cand_done[c] = cand_valid_q[c] && room[c] && (cand_write[c] || cand_finish[c]);
    end
  end

  // the beat offered for broadcast: the oldest held one, else the one just read. It goes out on its own
  // channel's register, or on the other channel's register when its own carries a bypass and the other
  // is idle. A stream's beats are in one channel's queue at a time, so they still leave in order. A read's
  // last beat does not cross while its own channel bypasses a last beat, which keeps one ROB free a
  // channel and cycle. The oldest held beat's valid flag has a register of its own, so that the send
  // decision starts from a register.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      out_from_hold[c] = head_q[c];
      out_valid[c] = out_from_hold[c] || read_valid_q[c];
      if (out_from_hold[c]) begin
        out_stream[c] = hold_stream_q[c][hold_rd_q[c]];
        out_slot[c] = hold_slot_q[c][hold_rd_q[c]];
        out_write[c] = hold_write_q[c][hold_rd_q[c]];
        out_status[c] = hold_status_q[c][hold_rd_q[c]];
        out_finish[c] = hold_finish_q[c][hold_rd_q[c]];
        out_rob[c] = hold_rob_q[c][hold_rd_q[c]];
        out_line[c] = hold_line_q[c][hold_rd_q[c]];
      end else begin
        out_stream[c] = read_stream_q[c];
        out_slot[c] = read_slot_q[c];
        out_write[c] = read_write_q[c];
        out_status[c] = read_status_q[c];
        out_finish[c] = read_finish_q[c];
        out_rob[c] = read_rob_q[c];
        out_line[c] = read_line_q[c];
      end
      if (!out_rob[c]) begin
        out_data[c] = '0;
      end else if (out_from_hold[c]) begin
        out_data[c] = hold_data[c][data_rd_q[c]];
      end else begin
        out_data[c] = read_data[c];
      end
    end
    for (int c = 0; c < 2; c++) begin
      own_send[c] = out_valid[c] && !direct_q[c];
      cross_send[c] = out_valid[c] && direct_q[c] && !direct_q[1 - c] && !out_valid[1 - c]
                      && !(direct_second_q[c] && out_finish[c]);
      sent[c] = own_send[c] || cross_send[c];
      pop[c] = out_from_hold[c] && sent[c];
      push[c] = read_valid_q[c] && (out_from_hold[c] || !sent[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= '0;
      cand_second_q <= '0;
      read_valid_q <= '0;
      hold_rd_q <= '0;
      data_rd_q <= '0;
      head_q <= '0;
      hold_wr_q <= '0;
      for (int c = 0; c < 2; c++) begin
        ready_q[c] <= '0;
        read_stream_q[c] <= '0;
        hold_valid_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        ready_q[c] <= ready[c];
        if (chain[c]) begin
          cand_second_q[c] <= 1'b1;
        end else if (!cand_valid_q[c] || issue[c]) begin
          cand_second_q[c] <= 1'b0;
          cand_valid_q[c] <= pick_valid[c];
        end
        // the read stage copies the candidate in every cycle and is valid only after an issue
        read_valid_q[c] <= issue[c];
        read_stream_q[c] <= encode(cand_hot_q[c]);
        read_slot_q[c] <= cand_slot[c];
        read_write_q[c] <= cand_write[c];
        read_status_q[c] <= cand_status[c];
        read_finish_q[c] <= cand_finish[c];
        read_rob_q[c] <= cand_rob[c];
        read_line_q[c] <= cand_line[c];
        if (push[c]) begin
          hold_valid_q[c][hold_wr_q[c]] <= 1'b1;
          hold_stream_q[c][hold_wr_q[c]] <= read_stream_q[c];
          hold_slot_q[c][hold_wr_q[c]] <= read_slot_q[c];
          hold_write_q[c][hold_wr_q[c]] <= read_write_q[c];
          hold_status_q[c][hold_wr_q[c]] <= read_status_q[c];
          hold_finish_q[c][hold_wr_q[c]] <= read_finish_q[c];
          hold_rob_q[c][hold_wr_q[c]] <= read_rob_q[c];
          hold_line_q[c][hold_wr_q[c]] <= read_line_q[c];
          hold_wr_q[c] <= !hold_wr_q[c];
        end
        if (pop[c]) begin
          hold_valid_q[c][hold_rd_q[c]] <= 1'b0;
          hold_rd_q[c] <= !hold_rd_q[c];
          data_rd_q[c] <= !data_rd_q[c];
          head_q[c] <= hold_valid_q[c][!hold_rd_q[c]] || (push[c] && hold_wr_q[c] != hold_rd_q[c]);
        end else begin
          head_q[c] <= hold_valid_q[c][hold_rd_q[c]] || (push[c] && hold_wr_q[c] == hold_rd_q[c]);
        end
      end
    end
  end

  // the candidate's stream and the round-robin pointer load through a clock gate, so that the issue,
  // which depends on the order check, only drives its enable
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic load;
    logic cand_clk;
    logic [STREAM_IDS-1:0] hot_q;
    logic [STREAM_IDS-1:0] mask_q;

    assign load = !rst_n || !cand_valid_q[c] || (cand_done[c] && !(cand_rob[c] && park_full[c]));

    frq_icg u_gate (
      .clk(clk),
      .en(load),
      .test_en(test_en),
      .gclk(cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      if (!rst_n) begin
        hot_q <= '0;
        mask_q <= '1;
      end else begin
        hot_q <= pick_hot[c];
        if (pick_valid[c]) begin
          mask_q <= pick_ahead[c];
        end
      end
    end

    assign cand_hot_q[c] = hot_q;
    assign ahead_q[c] = mask_q;
  end

  // held data, one clock gate an entry. A copy of the read pointer selects the data, so that the send
  // decision does not wait for the buffers of a 256-bit select.
  for (genvar c = 0; c < 2; c++) begin : g_hold
    for (genvar h = 0; h < HOLD; h++) begin : g_entry
      logic hold_clk;
      logic [255:0] data_q;

      frq_icg u_gate (
        .clk(clk),
        .en(push[c] && hold_wr_q[c] == 1'(h)),
        .test_en(test_en),
        .gclk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        data_q <= read_data[c];
      end

      assign hold_data[c][h] = data_q;
    end
  end

  // reorder buffer port: release reads first, parking writes in the other cycles
  // A parked beat waits in a short queue until the port is free, so that releases keep pace with the answers
  // and the parked share stays low. A release read waits only while the queue is full. A read of a row that
  // is still queued takes the queued data, and that entry is dropped unwritten, since each row is read once.
  // The port is kept for the candidate in every cycle in which it may issue, ROB read or not, so that the
  // address and write enable are chosen from registers and not from the candidate's record.
  for (genvar c = 0; c < 2; c++) begin : g_park
    logic [PARK-1:0] valid_q;
    logic [7:0] addr_q [PARK];
    logic [255:0] data [PARK];
    logic [PARK-1:0] lowest;
    logic [PARK-1:0] hit;
    logic [PARK-1:0] pop;
    logic [PARK-1:0] drop;
    logic [PARK-1:0] free;
    logic [PARK-1:0] push;
    logic [7:0] read_addr;
    logic read_slot;
    logic rob_read;
    logic rob_write;
    logic found_q;
    logic [PARK-1:0] found_hot_q;
    logic [255:0] found_data;

    assign park_full[c] = &valid_q;
    assign read_addr = {cand_line[c], cand_finish[c]};
    assign read_slot = cand_valid_q[c] && room[c] && !park_full[c];
    assign rob_read = issue[c] && cand_rob[c];
    assign rob_write = !read_slot && |valid_q;
    assign lowest = valid_q & ~(valid_q - PARK'(1));

    always_comb begin
      for (int e = 0; e < PARK; e++) begin
        hit[e] = valid_q[e] && addr_q[e] == read_addr;
      end
    end

    // A full queue always writes its lowest entry, so a beat parked in that cycle takes that entry, and
    // otherwise the lowest free one.
    assign pop = rob_write ? lowest : '0;
    assign drop = rob_read ? hit : '0;
    assign free = park_full[c] ? lowest : ~valid_q & ~(~valid_q - PARK'(1));
    assign push = park_rob[c] ? free : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        found_q <= 1'b0;
      end else begin
        valid_q <= (valid_q & ~pop & ~drop) | push;
        found_q <= |drop;
      end
    end

    always_ff @(posedge clk) begin
      found_hot_q <= hit;
      for (int e = 0; e < PARK; e++) begin
        if (push[e]) begin
          addr_q[e] <= {check_line[c], check_beat[c]};
        end
      end
    end

    for (genvar e = 0; e < PARK; e++) begin : g_entry
      logic park_clk;
      logic [255:0] data_q;

      frq_icg u_gate (
        .clk(clk),
        .en(push[e]),
        .test_en(test_en),
        .gclk(park_clk)
      );

      always_ff @(posedge park_clk) begin
        data_q <= check_data[c];
      end

      assign data[e] = data_q;
    end

    always_comb begin
      rob_wdata[c] = '0;
      found_data = '0;
      for (int e = 0; e < PARK; e++) begin
        rob_wdata[c] = rob_wdata[c] | ({256{lowest[e]}} & data[e]);
        found_data = found_data | ({256{found_hot_q[e]}} & data[e]);
      end
    end

    // a dropped entry is not refilled in the cycle of its read, so its data is still there a cycle later
    assign read_data[c] = found_q ? found_data : rob_rdata[c];

    always_comb begin
      rob_we[c] = rob_write;
      rob_ce[c] = rob_write || rob_read;
      rob_addr[c] = read_slot ? read_addr : '0;
      for (int e = 0; e < PARK; e++) begin
        rob_addr[c] = rob_addr[c] | ({8{!read_slot && lowest[e]}} & addr_q[e]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rob_free_valid[c] = direct_second_q[c] || (sent[c] && out_finish[c]);
      rob_free_line[c] = direct_second_q[c] ? direct_line_q[c] : out_line[c];
    end
  end

  // Release backlog. While RELEASE_LIMIT streams of a channel wait for release, the channel takes no new
  // read grant, so that the answers already granted slow down and the releases catch up. A release that
  // falls behind makes its stream's later answers park, and each parked beat adds two accesses to the ROB
  // port, so without this the backlog only grows.
  for (genvar c = 0; c < 2; c++) begin : g_backlog
    logic room_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room_q <= 1'b1;
      end else begin
        room_q <= $countones(ready_q[c]) < RELEASE_LIMIT;
      end
    end

    assign release_room[c] = room_q;
  end

  // completions counted by the broadcast register that carries their last beat
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      cpl_sent[c] = (direct_q[c] && direct_write_q[c]) || direct_second_q[c]
                    || (own_send[c] && (out_write[c] || out_finish[c]))
                    || (cross_send[1 - c] && (out_write[1 - c] || out_finish[1 - c]));
    end
  end

  // stream state updates. A channel may bypass a beat of one stream and send a released beat of another
  // in a cycle, and at most one completion of a stream starts or ends in a cycle.
  logic [1:0] send_advance;
  logic [1:0] send_start;
  logic [1:0] send_finish;
  logic [STREAM_IDS-1:0] send_hot [2];
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      send_advance[c] = sent[c] && out_write[c];
      send_start[c] = sent[c] && !out_write[c] && !out_finish[c];
      send_finish[c] = sent[c] && !out_write[c] && out_finish[c];
      send_hot[c] = decode(out_stream[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      for (int s = 0; s < STREAM_IDS; s++) begin
        due_q[s] <= '0;
        credit_q[s] <= '1;
      end
    end else begin
      for (int s = 0; s < STREAM_IDS; s++) begin
        logic advance;
        logic start;
        logic finish;
        advance = (due_hit[0][s] && check_write[0]) || (due_hit[1][s] && check_write[1])
                  || (send_hot[0][s] && send_advance[0]) || (send_hot[1][s] && send_advance[1]);
        start = (due_hit[0][s] && !check_write[0]) || (due_hit[1][s] && !check_write[1])
                || (send_hot[0][s] && send_start[0]) || (send_hot[1][s] && send_start[1]);
        finish = (check_hot[0][s] && bypass_second[0]) || (check_hot[1][s] && bypass_second[1])
                 || (send_hot[0][s] && send_finish[0]) || (send_hot[1][s] && send_finish[1]);
        if (advance || finish) begin
          due_q[s] <= next_slot(due_q[s]);
        end
        if (start) begin
          busy_q[s] <= 1'b1;
        end else if (finish) begin
          busy_q[s] <= 1'b0;
        end
        if (start) begin
          credit_q[s] <= credit_read[s];
        end else if (advance) begin
          credit_q[s] <= credit_write[s];
        end else begin
          credit_q[s] <= credit_kept[s];
        end
      end
    end
  end

  // a completion timed out by the scanner is written when its channel parks no beat in that cycle
  logic [1:0] inject_valid_q;
  logic [5:0] inject_stream_q [2];
  logic [SLOT_W-1:0] inject_slot_q [2];
  logic [1:0] inject_write_q;
  logic [6:0] inject_line_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (timeout_valid[c]) begin
          inject_valid_q[c] <= 1'b1;
          inject_stream_q[c] <= {timeout_port[c], timeout_stream[c]};
          inject_slot_q[c] <= timeout_slot[c];
          inject_write_q[c] <= timeout_write[c];
          inject_line_q[c] <= timeout_line[c];
        end else if (!park_set[c]) begin
          inject_valid_q[c] <= 1'b0;
        end
      end
    end
  end

  assign timeout_ready = ~inject_valid_q;

  // slot writes, one a channel, in the cycle after the check. A parked beat's fields come from its direct
  // register and a timed-out completion's from a copy of the inject register, so that only the choice
  // between them waits for the order check.
  logic [1:0] slot_we;
  logic [1:0] slot_parked_q;
  logic [5:0] expired_stream_q [2];
  logic [SLOT_W-1:0] expired_slot_q [2];
  logic [1:0] expired_write_q;
  logic [6:0] expired_line_q [2];
  logic [5:0] slot_stream [2];
  logic [SLOT_W-1:0] slot_at [2];
  record_t slot_record [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_we <= '0;
    end else begin
      slot_we <= park_set | inject_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_parked_q <= park_set;
    for (int c = 0; c < 2; c++) begin
      expired_stream_q[c] <= inject_stream_q[c];
      expired_slot_q[c] <= inject_slot_q[c];
      expired_write_q[c] <= inject_write_q[c];
      expired_line_q[c] <= inject_line_q[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (slot_parked_q[c]) begin
        slot_stream[c] = direct_stream_q[c];
        slot_at[c] = direct_slot_q[c];
        slot_record[c] = {direct_write_q[c], direct_status_q[c], 1'(c), direct_line_q[c]};
      end else begin
        slot_stream[c] = expired_stream_q[c];
        slot_at[c] = expired_slot_q[c];
        slot_record[c] = {expired_write_q[c], STATUS_TIMED_OUT, 1'(c), expired_line_q[c]};
      end
    end
  end

  // decoded writes and completions
  logic [STREAM_IDS-1:0] write_stream [2];
  logic [STREAM_SLOTS-1:0] write_slot [2];
  logic [STREAM_IDS-1:0] done_stream [2];
  logic [STREAM_SLOTS-1:0] done_slot [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < STREAM_IDS; s++) begin
        write_stream[c][s] = slot_we[c] && slot_stream[c] == 6'(s);
        done_stream[c][s] = sent[c] && (out_write[c] || out_finish[c]) && out_stream[c] == 6'(s);
      end
      for (int k = 0; k < STREAM_SLOTS; k++) begin
        write_slot[c][k] = slot_at[c] == SLOT_W'(k);
        done_slot[c][k] = out_slot[c] == SLOT_W'(k);
      end
    end
  end

  for (genvar s = 0; s < STREAM_IDS; s++) begin : g_stream
    for (genvar k = 0; k < STREAM_SLOTS; k++) begin : g_slot
      logic [1:0] load;
      logic clear;
      logic record_clk;
      record_t record;

      assign load[0] = write_stream[0][s] && write_slot[0][k];
      assign load[1] = write_stream[1][s] && write_slot[1][k];
      assign clear = (done_stream[0][s] && done_slot[0][k]) || (done_stream[1][s] && done_slot[1][k]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrived_q[s][k] <= 1'b0;
        end else if (|load) begin
          arrived_q[s][k] <= 1'b1;
        end else if (clear) begin
          arrived_q[s][k] <= 1'b0;
        end
      end

      // two requests never share a slot, so the channels never load one record in the same cycle
      frq_icg u_gate (
        .clk(clk),
        .en(|load),
        .test_en(test_en),
        .gclk(record_clk)
      );

      always_ff @(posedge record_clk) begin
        record <= load[1] ? slot_record[1] : slot_record[0];
      end

      assign record_q[s][k] = record;
    end
  end

  // broadcast registers
  for (genvar c = 0; c < 2; c++) begin : g_broadcast
    logic load;
    logic broadcast_clk;
    logic valid_q;
    logic [268:0] data_q;
    logic source;

    // a released beat from the other channel when this one offers none
    assign source = out_valid[c] ? 1'(c) : 1'(1 - c);

    assign load = direct_q[c] || out_valid[c] || cross_send[1 - c];

    frq_icg u_gate (
      .clk(clk),
      .en(load),
      .test_en(test_en),
      .gclk(broadcast_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load;
      end
    end

    always_ff @(posedge broadcast_clk) begin
      if (!direct_q[c]) begin
        data_q[RS_BEAT_BIT] <= out_finish[source];
        data_q[RS_STATUS_LSB +: 2] <= out_status[source];
        data_q[RS_WRITE_BIT] <= out_write[source];
        data_q[RS_SLOT_LSB +: SLOT_W] <= out_slot[source];
        data_q[RS_PORT_LSB +: 3] <= out_stream[source][5:3];
        data_q[RS_STREAM_LSB +: 3] <= out_stream[source][2:0];
        data_q[RS_DATA_LSB +: 256] <= out_data[source];
      end else begin
        data_q[RS_BEAT_BIT] <= direct_beat_q[c];
        data_q[RS_STATUS_LSB +: 2] <= direct_status_q[c];
        data_q[RS_WRITE_BIT] <= direct_write_q[c];
        data_q[RS_SLOT_LSB +: SLOT_W] <= direct_slot_q[c];
        data_q[RS_PORT_LSB +: 3] <= direct_stream_q[c][5:3];
        data_q[RS_STREAM_LSB +: 3] <= direct_stream_q[c][2:0];
        if (!direct_write_q[c] && direct_status_q[c] == STATUS_OK) begin
          data_q[RS_DATA_LSB +: 256] <= direct_data[c];
        end else begin
          data_q[RS_DATA_LSB +: 256] <= '0;
        end
      end
    end

    assign rs_valid[c] = valid_q;
    assign rs_data[c] = data_q;
  end

endmodule
