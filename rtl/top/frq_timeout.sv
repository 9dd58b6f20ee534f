module frq_timeout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [19:0]      now,
  input  logic             timeout_en,
  input  logic [15:0]      timeout,
  input  logic [15:0]      rsp_bound,
  input  logic [3:0]       retry_limit,

  // table reads on idle bank ports
  output logic [1:0]       scan_req,
  output logic [1:0][6:0]  scan_row,
  input  logic [1:0]       scan_grant,
  input  logic [1:0][19:0] scan_time,
  input  logic [1:0][3:0]  scan_retry,
  input  logic [1:0][6:0]  scan_line,
  input  logic [1:0]       scan_write,
  input  logic [1:0][2:0]  scan_port,
  input  logic [1:0][2:0]  scan_stream,
  input  logic [1:0][2:0]  scan_slot,
  input  logic             wr_active,
  input  logic [7:0]       wr_active_tag,

  // tag state
  input  logic [255:0]     live,
  input  logic [255:0]     held,
  input  logic             answer_clear,
  input  logic [7:0]       answer_tag,
  input  logic             pending_valid,
  input  logic [7:0]       pending_tag,
  input  logic             rsp_free,

  // reissue
  input  logic             reissue_idle,
  input  logic             reissue_pending,
  input  logic [7:0]       reissue_pending_tag,
  output logic [7:0]       action_tag,
  output logic [1:0][6:0]  action_row,
  output logic             reissue_start,
  output logic             reissue_write,
  output logic [6:0]       reissue_line,
  output logic [3:0]       reissue_retry,

  // completion with status 2 after the retry limit
  input  logic             expire_allow,
  output logic             expire_valid,
  output logic             expire_write,
  output logic [2:0]       expire_port,
  output logic [2:0]       expire_stream,
  output logic [2:0]       expire_slot,
  output logic [6:0]       expire_line,

  // release of a held tag once the response bound has passed since its last issue
  output logic             release_valid,
  output logic             release_write,
  output logic [6:0]       release_line,

  // the action on each bank's entry, for the tag flags
  output logic [1:0]       action_mark,
  output logic [1:0]       action_expire,
  output logic [1:0]       action_release
);

  logic [1:0][6:0] row_q;
  logic [1:0] read_valid_q;
  logic [1:0][6:0] read_row_q;
  logic [1:0] capture_valid_q;
  logic [1:0][6:0] capture_row_q;
  logic [1:0][19:0] capture_time_q;
  logic [1:0][3:0] capture_retry_q;
  logic [1:0][6:0] capture_line_q;
  logic [1:0] capture_write_q;
  logic [1:0][2:0] capture_port_q;
  logic [1:0][2:0] capture_stream_q;
  logic [1:0][2:0] capture_slot_q;
  logic [1:0] age_valid_q;
  logic [1:0][6:0] age_row_q;
  logic [1:0][19:0] age_q;
  logic [1:0][3:0] age_retry_q;
  logic [1:0][6:0] age_line_q;
  logic [1:0] age_write_q;
  logic [1:0][2:0] age_port_q;
  logic [1:0][2:0] age_stream_q;
  logic [1:0][2:0] age_slot_q;
  logic [1:0] eval_valid_q;
  logic [1:0][6:0] eval_row_q;
  logic [1:0] eval_reissue_q;
  logic [1:0] eval_expire_q;
  logic [1:0] eval_release_q;
  logic [1:0][3:0] eval_retry_q;
  logic [1:0][6:0] eval_line_q;
  logic [1:0] eval_write_q;
  logic [1:0][2:0] eval_port_q;
  logic [1:0][2:0] eval_stream_q;
  logic [1:0][2:0] eval_slot_q;
  logic [15:0] timeout_floor_q;

  assign scan_req = 2'b11;

  // A timeout at or below the response bound would reissue a request that the fabric can still perform,
  // and the reissue could then overwrite a later write. The bound is the floor of the timeout.
  always_ff @(posedge clk) begin
    timeout_floor_q <= timeout > rsp_bound ? timeout : rsp_bound;
  end
  assign scan_row = row_q;

  // decision on an entry read four cycles ago, from flags judged a cycle ahead
  logic [1:0] want_reissue;
  logic [1:0] want_expire;
  logic [1:0] want_release;
  logic [1:0] can_act;
  logic [1:0] need;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [7:0] tag;
      logic clear;
      logic busy;
      tag = {1'(b), eval_row_q[b]};
      // a table write since the read makes the entry stale, and a reissue in progress owns it
      clear = eval_valid_q[b] && !(wr_active && wr_active_tag == tag)
              && !(reissue_pending && reissue_pending_tag == tag);
      // an answer for the tag in the response register is taken in this cycle, so the entry is read again
      busy = pending_valid && pending_tag == tag;
      want_reissue[b] = clear && eval_reissue_q[b];
      want_expire[b] = clear && eval_expire_q[b];
      want_release[b] = clear && eval_release_q[b];
      need[b] = want_reissue[b] || want_expire[b] || want_release[b];
      can_act[b] = !busy && ((want_reissue[b] && reissue_idle) || (want_expire[b] && expire_allow)
                             || (want_release[b] && !rsp_free));
    end
  end

  // one action a cycle; an entry that cannot act now is read again
  logic turn_q;
  logic [1:0] act;
  logic [1:0] rewind;
  logic winner;

  always_comb begin
    act = '0;
    if (can_act[turn_q]) begin
      act[turn_q] = 1'b1;
    end else if (can_act[!turn_q]) begin
      act[!turn_q] = 1'b1;
    end
    rewind = need & ~act;
    winner = act[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      read_valid_q <= '0;
      capture_valid_q <= '0;
      age_valid_q <= '0;
      eval_valid_q <= '0;
      turn_q <= 1'b0;
    end else begin
      if (|act) begin
        turn_q <= !winner;
      end
      for (int b = 0; b < 2; b++) begin
        if (rewind[b]) begin
          row_q[b] <= eval_row_q[b];
          read_valid_q[b] <= 1'b0;
          capture_valid_q[b] <= 1'b0;
          age_valid_q[b] <= 1'b0;
          eval_valid_q[b] <= 1'b0;
        end else begin
          if (scan_grant[b]) begin
            row_q[b] <= row_q[b] + 7'd1;
          end
          read_valid_q[b] <= scan_grant[b] && !(wr_active && wr_active_tag == {1'(b), row_q[b]});
          capture_valid_q[b] <= read_valid_q[b] && !(wr_active && wr_active_tag == {1'(b), read_row_q[b]});
          age_valid_q[b] <= capture_valid_q[b] && !(wr_active && wr_active_tag == {1'(b), capture_row_q[b]});
          eval_valid_q[b] <= age_valid_q[b] && !(wr_active && wr_active_tag == {1'(b), age_row_q[b]});
        end
      end
    end
  end

  // entries are registered as they leave the table, aged in the next cycle and judged in the one after
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_row_q[b] <= row_q[b];
      if (read_valid_q[b]) begin
        capture_row_q[b] <= read_row_q[b];
        capture_time_q[b] <= scan_time[b];
        capture_retry_q[b] <= scan_retry[b];
        capture_line_q[b] <= scan_line[b];
        capture_write_q[b] <= scan_write[b];
        capture_port_q[b] <= scan_port[b];
        capture_stream_q[b] <= scan_stream[b];
        capture_slot_q[b] <= scan_slot[b];
      end
      if (capture_valid_q[b]) begin
        age_row_q[b] <= capture_row_q[b];
        age_q[b] <= now - capture_time_q[b];
        age_retry_q[b] <= capture_retry_q[b];
        age_line_q[b] <= capture_line_q[b];
        age_write_q[b] <= capture_write_q[b];
        age_port_q[b] <= capture_port_q[b];
        age_stream_q[b] <= capture_stream_q[b];
        age_slot_q[b] <= capture_slot_q[b];
      end
    end
  end

  // The tag flags are looked up a cycle ahead of the decision. In between, only an answer can change
  // them for this entry: a grant of the tag writes the table and makes the entry stale, and the
  // scanner's own action is on a different row.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [7:0] tag;
      logic live_seen;
      logic held_seen;
      logic late;
      tag = {1'(b), age_row_q[b]};
      live_seen = live[tag] && !(answer_clear && answer_tag == tag);
      held_seen = held[tag];
      late = timeout_en && live_seen && age_q[b] > {4'd0, timeout_floor_q};
      if (age_valid_q[b]) begin
        eval_row_q[b] <= age_row_q[b];
        eval_reissue_q[b] <= late && age_retry_q[b] < retry_limit;
        eval_expire_q[b] <= late && age_retry_q[b] >= retry_limit;
        eval_release_q[b] <= !live_seen && held_seen && age_q[b] > {4'd0, rsp_bound};
        eval_retry_q[b] <= age_retry_q[b];
        eval_line_q[b] <= age_line_q[b];
        eval_write_q[b] <= age_write_q[b];
        eval_port_q[b] <= age_port_q[b];
        eval_stream_q[b] <= age_stream_q[b];
        eval_slot_q[b] <= age_slot_q[b];
      end
    end
  end

  // actions
  assign action_tag = {winner, eval_row_q[winner]};
  assign action_row = eval_row_q;
  assign action_mark = act & (want_reissue | want_expire);
  assign action_expire = act & want_expire;
  assign action_release = act & want_release;

  assign reissue_start = |(act & want_reissue);
  assign reissue_write = eval_write_q[winner];
  assign reissue_line = eval_line_q[winner];
  assign reissue_retry = eval_retry_q[winner] + 4'd1;

  assign expire_valid = |action_expire;
  assign expire_write = eval_write_q[winner];
  assign expire_port = eval_port_q[winner];
  assign expire_stream = eval_stream_q[winner];
  assign expire_slot = eval_slot_q[winner];
  assign expire_line = eval_line_q[winner];

  assign release_valid = |action_release;
  assign release_write = eval_write_q[winner];
  assign release_line = eval_line_q[winner];

endmodule
