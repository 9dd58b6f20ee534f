`timescale 1ns/1ps

module frq_tb_fabric (
  input  logic         cclk,
  input  logic         core_rst_n,
  input  logic         channel_id,
  input  logic         rq_valid,
  input  logic [223:0] rq_data,
  output logic         rq_crd,
  output logic         rs_valid,
  output logic [303:0] rs_data,
  input  logic         rs_crd
);

  import frq_pkg::*;
  import frq_bench_pkg::*;

  int c;
  assign c = int'(channel_id);

  // request channel
  int rq_held = 0;
  int rq_owed = 0;
  longint rq_return_at[$];
  int write_left = 0;
  int write_id = 0;
  int write_tag = 0;
  bit write_reissue = 0;
  longint write_header = 0;
  logic [511:0] write_data = '0;
  int cycles_in_reset = 0;

  // response channel
  int rs_held = 0;
  int rs_initial = 0;
  bit rs_initial_done = 0;
  bit second_beat = 0;
  answer_t current;
  longint scan_at = 0;

  // reissue wait, in cycles with a request credit
  longint credit_cycles = 0;
  longint wait_from[256];
  bit timeouts_were_on = 1;

  initial begin
    rq_crd = 1'b0;
    rs_valid = 1'b0;
    rs_data = '0;
  end

  // the fabric leaves reset with the core and returns its first credit at once
  always @(posedge core_rst_n) begin
    rq_owed = fab_rq_credits;
    if (!fab_rq_hold[c] && rq_owed > 0) begin
      rq_crd = 1'b1;
      rq_owed--;
    end
  end

  always @(posedge cclk) begin
    if (!core_rst_n) begin
      cycles_in_reset++;
      if (cycles_in_reset > 6 && rq_valid)
        bench::fail($sformatf("fabric channel %0d request beat during core reset", c));
      if (cycles_in_reset > 6 && rs_crd)
        bench::fail($sformatf("fabric channel %0d response credit during core reset", c));
      rq_held = 0;
      rq_owed = 0;
      rq_return_at.delete();
      rs_held = 0;
      rs_initial = 0;
      rs_initial_done = 0;
      write_left = 0;
      second_beat = 0;
      rq_crd <= 1'b0;
      rs_valid <= 1'b0;
      rs_data <= '0;
    end else begin
      cycles_in_reset = 0;
      if (rq_crd)
        rq_held++;
      if (rq_held > 0)
        credit_cycles++;
      if (timeout_en && !timeouts_were_on)
        pull_back_waits();
      timeouts_were_on = timeout_en;
      if (rs_crd)
        take_response_credit();
      if (rq_valid)
        take_request(rq_data);
      while (rq_return_at.size() > 0 && rq_return_at[0] <= cycle) begin
        void'(rq_return_at.pop_front());
        rq_owed++;
      end
      if (rq_owed > 0 && !fab_rq_hold[c] && rq_held < 63) begin
        rq_crd <= 1'b1;
        rq_owed--;
      end else begin
        rq_crd <= 1'b0;
      end
      send_response();
      fab_rs_held[c] = rs_held;
      if (cycle >= scan_at) begin
        scan_at = cycle + 64;
        scan_reissues();
      end
    end
  end

  task automatic take_response_credit();
    rs_held++;
    if (!rs_initial_done) begin
      rs_initial++;
      if (rs_initial == 8)
        rs_initial_done = 1;
    end
    if (rs_held > 8)
      bench::fail($sformatf("fabric channel %0d holds %0d response credits, more than 8", c, rs_held));
  endtask

  // the first eight response credits come in consecutive cycles
  always @(posedge cclk) begin
    if (core_rst_n && !rs_initial_done && rs_initial > 0 && !rs_crd)
      bench::fail($sformatf("fabric channel %0d initial response credits not in consecutive cycles (%0d)", c,
                     rs_initial));
  end

  function automatic int find_request(logic [45:0] line, bit write);
    int id;
    if (line[45:32] == 14'h2a00) begin
      id = int'(line[31:0]);
      if (id <= 0 || id >= next_id || req[bench::idx(id)].id != id)
        return 0;
      return id;
    end
    foreach (shared_pending[k]) begin
      id = shared_pending[k];
      if (req[bench::idx(id)].line == line && req[bench::idx(id)].write == write && !req[bench::idx(id)].issued) begin
        // requests of one stream to one line leave in request order
        for (int j = 0; j < k; j++) begin
          int older;
          older = bench::idx(shared_pending[j]);
          if (req[older].line == line && req[older].port == req[bench::idx(id)].port &&
              req[older].stream == req[bench::idx(id)].stream && req[older].state == R_SENT &&
              !req[older].stale && !req[older].issued)
            bench::fail($sformatf("fabric channel %0d request %0d to line %h issued ahead of older request %0d", c,
                                  id, line, shared_pending[j]));
        end
        shared_pending.delete(k);
        return id;
      end
    end
    return 0;
  endfunction

  function automatic int held_tags();
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      if (!bench::tag_reusable(c, t))
        n++;
    return n;
  endfunction

  task automatic take_request(logic [223:0] d);
    logic [1:0] kind;
    int tag;
    logic [45:0] line;
    bit reissue;
    int id;
    int i;
    real e1;
    int latency;
    int held;
    kind = d[FRQ_KIND_LSB +: 2];
    tag = int'(d[FRQ_TAG_LSB +: 8]);
    line = d[FRQ_ADDR_LSB +: ADDR_W];
    reissue = d[FRQ_REISSUE_BIT];
    if (rq_held <= 0)
      bench::fail($sformatf("fabric channel %0d request beat without a credit", c));
    rq_held--;
    // the credit reaches the pins fab_rq_return cycles after the beat
    rq_return_at.push_back(cycle + fab_rq_return - 1);
    fab_rq_beats[c]++;
    if (d[95:60] != '0)
      bench::fail($sformatf("fabric channel %0d request beat with reserved bits set", c));

    // write data beats
    if (write_left > 0) begin
      if (kind != FRQ_KIND_DATA || int'(d[FRQ_BEAT_LSB +: 2]) != 4 - write_left)
        bench::fail($sformatf("fabric channel %0d expected write data beat %0d, got kind %0d beat %0d", c,
                       4 - write_left, kind, d[FRQ_BEAT_LSB +: 2]));
      if (d[FRQ_TAG_LSB +: TAG_W] != {channel_id, 8'(write_tag)})
        bench::fail($sformatf("fabric channel %0d write data beat carries tag %h, header %h", c, d[FRQ_TAG_LSB +: TAG_W],
                       {channel_id, 8'(write_tag)}));
      write_data[(4 - write_left) * 128 +: 128] = d[FRQ_DATA_LSB +: 128];
      write_left--;
      if (write_left == 0)
        finish_write();
      return;
    end

    // headers
    if (kind == FRQ_KIND_DATA || kind == 2'd3) begin
      bench::fail($sformatf("fabric channel %0d data beat or kind %0d without a write header", c, kind));
      return;
    end
    if (d[FRQ_DATA_LSB +: 128] != '0 || d[FRQ_BEAT_LSB +: 2] != '0)
      bench::fail($sformatf("fabric channel %0d header with data or beat bits set", c));
    if (d[FRQ_TAG_LSB + 8] != channel_id)
      bench::fail($sformatf("fabric channel %0d header tag %h names the other channel", c, d[FRQ_TAG_LSB +: TAG_W]));
    fab_headers[c]++;
    last_header_cycle[c] = cycle;

    if (!reissue) begin
      id = find_request(line, kind == FRQ_KIND_WRITE);
      if (id == 0) begin
        bench::fail($sformatf("fabric channel %0d header for line %h that no host sent", c, line));
        if (kind == FRQ_KIND_WRITE) begin
          write_left = 4;
          write_id = 0;
        end
        return;
      end
      i = bench::idx(id);
      if (req[i].write != (kind == FRQ_KIND_WRITE))
        bench::fail($sformatf("fabric channel %0d request %0d issued with kind %0d", c, id, kind));
      if (req[i].issued)
        bench::fail($sformatf("fabric channel %0d request %0d issued a second time without reissue", c, id));
      else if (req[i].state == R_QUEUED || req[i].state == R_SENDING ||
               (req[i].state == R_LOST && !req[i].stale))
        bench::fail($sformatf("fabric channel %0d request %0d issued although the host never sent it whole", c, id));
      if (!grant_en[c])
        bench::fail($sformatf("fabric channel %0d grant while its grant enable is off", c));
      if (req[i].stale && credit_return_cycle[req[i].port] != 0)
        bench::fail($sformatf("port %0d request %0d of the old session issued after the port returned its credits",
                       req[i].port, id));
      if (!bench::tag_reusable(c, tag))
        bench::fail($sformatf("fabric channel %0d tag %0d allocated to request %0d while still held by request %0d", c,
                       tag, id, tag_owner[c][tag]));
      if (latency_on) begin
        e1 = cclk_ns / 2.0 + cclk_ns * ($floor((req[i].sent_ns - cclk_ns / 2.0) / cclk_ns + 1e-6) + 1.0);
        latency = int'(($realtime - e1) / cclk_ns + 0.5);
        if (latency > max_latency)
          max_latency = latency;
        if (latency > 11)
          bench::fail($sformatf("port %0d request %0d header latency %0d cycles from the pins, more than 11",
                         req[i].port, id, latency));
      end
      if (grant_cycle[1 - c] == cycle && grant_port[1 - c] == req[i].port)
        bench::fail($sformatf("port %0d granted on both channels in one cycle", req[i].port));
      grant_cycle[c] = cycle;
      grant_port[c] = req[i].port;
      req[i].issued = 1;
      req[i].channel = c;
      req[i].tag = tag;
      req[i].issues = 1;
      req[i].first_issue = cycle;
      req[i].last_issue = cycle;
      // with a pool cap of one, a request that was already waiting takes the tag freed by the last answer
      if (measure_reuse && req[i].sent_cycle + 20 < last_answer_cycle[c]) begin
        if (cycle - last_answer_cycle[c] - 1 < reuse_min)
          reuse_min = int'(cycle - last_answer_cycle[c] - 1);
        if (cycle - last_answer_cycle[c] - 1 > reuse_max)
          reuse_max = int'(cycle - last_answer_cycle[c] - 1);
      end
      tag_owner[c][tag] = id;
      tag_free_at[c][tag] = 0;
      wait_from[tag] = credit_cycles;
      n_first_issue++;
      grant_total++;
      port_grant_cycle[req[i].port] = cycle;
      if (pool_cap[c] < 256 || count_tags)
        held = held_tags();
      if (pool_cap[c] < 256 && held > pool_cap[c])
        bench::fail($sformatf("fabric channel %0d holds %0d tags against a pool cap of %0d after granting tag %0d",
                              c, held, pool_cap[c], tag));
      if (count_tags) begin
        if (held > max_outstanding_tags[c])
          max_outstanding_tags[c] = held;
        outstanding_tags[c] = held;
      end
    end else begin
      id = tag_owner[c][tag];
      if (id < 0) begin
        bench::fail($sformatf("fabric channel %0d reissue of tag %0d that is not outstanding", c, tag));
        if (kind == FRQ_KIND_WRITE) begin
          write_left = 4;
          write_id = 0;
        end
        return;
      end
      i = bench::idx(id);
      if (req[i].line != line || req[i].write != (kind == FRQ_KIND_WRITE))
        bench::fail($sformatf("fabric channel %0d reissue of tag %0d differs from request %0d", c, tag, id));
      if (req[i].answered && cycle > req[i].answer_cycle + 8)
        bench::fail($sformatf("fabric channel %0d request %0d reissued after its answer", c, id));
      if (!timeout_en)
        bench::fail($sformatf("fabric channel %0d request %0d reissued with timeouts disabled", c, id));
      if (cycle < req[i].last_issue + bench::timeout_cycles() - 2)
        bench::fail($sformatf("fabric channel %0d request %0d reissued %0d cycles after its last issue, timeout %0d", c,
                       id, cycle - req[i].last_issue, bench::timeout_cycles()));
      if (credit_cycles - wait_from[tag] > bench::timeout_cycles() + 1024 + 8)
        bench::fail($sformatf("fabric channel %0d request %0d reissued after %0d credit cycles of wait, %0d in all", c,
                       id, credit_cycles - wait_from[tag], cycle - req[i].last_issue));
      if (req[i].issues >= retry_limit + 1)
        bench::fail($sformatf("fabric channel %0d request %0d reissued beyond the retry limit", c, id));
      if (cycle - req[i].last_issue - bench::timeout_cycles() > reissue_late_max)
        reissue_late_max = int'(cycle - req[i].last_issue - bench::timeout_cycles());
      req[i].issues++;
      req[i].last_issue = cycle;
      n_reissue++;
      pull_back_waits();
      wait_from[tag] = credit_cycles;
    end

    if (kind == FRQ_KIND_WRITE) begin
      write_left = 4;
      write_id = id;
      write_tag = tag;
      write_reissue = reissue;
      write_header = cycle;
      write_data = '0;
    end else begin
      plan_answer(id, cycle);
    end
  endtask

  task automatic finish_write();
    int i;
    if (write_id == 0)
      return;
    i = bench::idx(write_id);
    if (write_data != req[i].wdata)
      bench::fail($sformatf("fabric channel %0d write data of request %0d differs (issue %0d): got %h expected %h", c,
                     write_id, req[i].issues, write_data[127:0], req[i].wdata[127:0]));
    // a write already performed is answered without writing again
    if (!req[i].performed) begin
      bench::mem_write(req[i].line, write_data);
      req[i].performed = 1;
    end
    plan_answer(write_id, write_header);
  endtask

  // a set delay counts from the header, so that a write answered at the bound keeps to it
  task automatic plan_answer(int id, longint header);
    answer_t a;
    int i;
    i = bench::idx(id);
    if (req[i].issues <= req[i].drop_issues)
      return;
    if (fab_drop_pct > 0 && $urandom_range(99, 0) < fab_drop_pct)
      return;
    a = '{default: '0};
    a.id = id;
    a.tag = req[i].tag;
    a.write = req[i].write;
    a.kind = A_NORMAL;
    a.hold = req[i].hold;
    a.status = req[i].err_status;
    a.status2 = req[i].err_status2 < 0 ? req[i].err_status : req[i].err_status2;
    a.due = req[i].delay >= 0 ? header + req[i].delay : cycle + $urandom_range(fab_delay_max, fab_delay_min);
    answer_q[c].push_back(a);
  endtask

  function automatic bit final_timeout_passed(int i);
    return req[i].issues >= retry_limit + 1 && cycle > req[i].last_issue + bench::timeout_cycles() + 1024 + 16;
  endfunction

  task automatic send_response();
    int pick;
    int beats;
    int i;
    logic [303:0] d;
    if (second_beat) begin
      if (rs_held <= 0)
        bench::fail($sformatf("fabric channel %0d model has no credit for a second beat", c));
      drive_beat(current, 1);
      second_beat = 0;
      return;
    end
    pick = -1;
    if (!fab_rs_hold[c])
      foreach (answer_q[c][k]) begin
        if (!answer_q[c][k].hold && answer_q[c][k].due <= cycle && rs_held >= (answer_q[c][k].write ? 1 : 2)) begin
          if (pick < 0 || answer_q[c][k].due < answer_q[c][pick].due)
            pick = k;
        end
      end
    if (pick < 0) begin
      rs_valid <= 1'b0;
      rs_data <= '0;
      return;
    end
    current = answer_q[c][pick];
    answer_q[c].delete(pick);
    beats = current.write ? 1 : 2;
    if (current.kind == A_NORMAL) begin
      i = bench::idx(current.id);
      if (current.status != 0)
        current.data = bench::random_line();
      else if (!current.write)
        current.data = bench::mem_read(req[i].line);
      else
        current.data = '0;
      if (!req[i].answered && tag_owner[c][current.tag] == current.id && !final_timeout_passed(i)) begin
        req[i].answered = 1;
        req[i].status = current.status;
        req[i].rdata = current.write ? '0 : current.data;
        req[i].answer_cycle = cycle;
        n_first_answer++;
        tag_free_at[c][current.tag] = cycle + beats;
        if (req[i].issues > 1 && tag_free_at[c][current.tag] < req[i].last_issue + bench::bound_cycles() - 2)
          tag_free_at[c][current.tag] = req[i].last_issue + bench::bound_cycles() - 2;
      end else begin
        n_stray += beats;
      end
    end else begin
      n_stray += beats;
    end
    last_answer_cycle[c] = cycle + beats - 1;
    drive_beat(current, 0);
    second_beat = !current.write;
  endtask

  task automatic drive_beat(answer_t a, int beat);
    logic [303:0] d;
    d = '0;
    if (!a.write)
      d[FRS_DATA_LSB +: 256] = a.data[beat * 256 +: 256];
    d[FRS_STATUS_LSB +: 2] = 2'(beat == 0 ? a.status : a.status2);
    d[FRS_BEAT_BIT] = 1'(beat);
    d[FRS_TAG_LSB +: TAG_W] = {channel_id, 8'(a.tag)};
    d[FRS_KIND_LSB +: 2] = a.write ? FRS_KIND_WRITE : FRS_KIND_READ;
    rs_valid <= 1'b1;
    rs_data <= d;
    rs_held--;
    fab_rs_beats[c]++;
  endtask

  // a request left unanswered must be reissued in time
  task automatic scan_reissues();
    int id;
    int i;
    for (int t = 0; t < 256; t++) begin
      id = tag_owner[c][t];
      if (id > 0) begin
        i = bench::idx(id);
        if (req[i].id == id && !req[i].answered && timeout_en && req[i].issues < retry_limit + 1 &&
            credit_cycles - wait_from[t] > bench::timeout_cycles() + 1024 + 16) begin
          bench::fail($sformatf("fabric channel %0d request %0d not reissued after %0d credit cycles of wait, %0d in all",
                         c, id, credit_cycles - wait_from[t], cycle - req[i].last_issue));
          wait_from[t] = credit_cycles;
        end
      end
    end
  endtask

  // Reissues of a channel leave one at a time in the scanner's row order. Each one sent starts a new allowance
  // of 1,024 credit cycles for every request still waiting behind it, and so does switching timeouts on again.
  function automatic void pull_back_waits();
    for (int t = 0; t < 256; t++)
      if (credit_cycles - wait_from[t] > bench::timeout_cycles())
        wait_from[t] = credit_cycles - bench::timeout_cycles();
  endfunction

endmodule
