`timescale 1ns/1ps

package frq_bench_pkg;

  import frq_pkg::*;

  localparam int MAX_REQ = 32768;
  localparam int MAX_ERRORS = 20;

  // request states
  localparam int R_FREE = 0;
  localparam int R_QUEUED = 1;
  localparam int R_SENDING = 2;
  localparam int R_SENT = 3;
  localparam int R_DONE = 4;
  localparam int R_LOST = 5;

  // answer kinds
  localparam int A_NORMAL = 0;
  localparam int A_DUPLICATE = 1;
  localparam int A_STRAY = 2;

  typedef struct {
    int id;
    int port;
    int stream;
    bit write;
    logic [15:0] host_tag;
    logic [45:0] line;
    logic [63:0] address;
    logic [511:0] wdata;
    int state;
    bit optional;
    bit stale;
    longint sent_cycle;
    real sent_ns;
    bit issued;
    int channel;
    int tag;
    int issues;
    longint first_issue;
    longint last_issue;
    bit performed;
    bit answered;
    int status;
    logic [511:0] rdata;
    longint answer_cycle;
    longint done_cycle;
    int drop_issues;
    int delay;
    int err_status;
    int err_status2;
    bit hold;
  } req_t;

  typedef struct {
    int id;
    int tag;
    bit write;
    int kind;
    longint due;
    bit hold;
    int status;
    int status2;
    logic [511:0] data;
  } answer_t;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_TIMEOUT = 12'h008;
  localparam logic [11:0] A_RSP_BOUND = 12'h00c;
  localparam logic [11:0] A_RETRY_LIMIT = 12'h010;
  localparam logic [11:0] A_POOL_CAP = 12'h014;
  localparam logic [11:0] A_REQ_COUNT = 12'h020;
  localparam logic [11:0] A_CPL_COUNT = 12'h024;
  localparam logic [11:0] A_REISSUE_COUNT = 12'h028;
  localparam logic [11:0] A_TIMEOUT_COUNT = 12'h02c;
  localparam logic [11:0] A_STRAY_COUNT = 12'h030;
  localparam logic [11:0] A_ERR_LOG = 12'h040;
  localparam logic [11:0] A_TAGS_USED = 12'h044;

  // run state
  int errors = 0;
  longint acycle = 0;
  longint watchdog_cycles = 20000;
  longint cycle = 0;
  real cclk_ns = 1.0;
  string test_name = "";

  // requests
  req_t req[MAX_REQ];
  int next_id = 1;
  int host_q[PORTS][$];
  int expect_q[PORTS][STREAMS][$];
  int shared_pending[$];
  int stale_list[PORTS][$];

  // register settings as the bench wrote them
  int timeout_units = 256;
  int bound_units = 128;
  int retry_limit = 3;
  bit timeout_en = 1;
  bit grant_en[CHANNELS] = '{1, 1};

  // fabric behaviour
  int fab_delay_min = 4;
  int fab_delay_max = 24;
  int fab_drop_pct = 0;
  int fab_rq_credits = 16;
  int fab_rq_return = 1;
  bit fab_rq_hold[CHANNELS] = '{0, 0};
  bit fab_rs_hold[CHANNELS] = '{0, 0};
  answer_t answer_q[CHANNELS][$];
  logic [511:0] memory[logic [45:0]];
  int tag_owner[CHANNELS][256];
  longint tag_free_at[CHANNELS][256];
  longint fab_rq_beats[CHANNELS] = '{0, 0};
  longint fab_rs_beats[CHANNELS] = '{0, 0};
  longint fab_headers[CHANNELS] = '{0, 0};
  longint last_header_cycle[CHANNELS] = '{0, 0};
  longint last_answer_cycle[CHANNELS] = '{0, 0};
  int outstanding_tags[CHANNELS] = '{0, 0};
  int fab_rs_held[CHANNELS] = '{0, 0};
  longint grant_cycle[CHANNELS] = '{-1, -1};
  int grant_port[CHANNELS] = '{-1, -1};
  int max_outstanding_tags[CHANNELS] = '{0, 0};
  int pool_cap[CHANNELS] = '{256, 256};
  int cap_writes = 0;
  longint grant_total = 0;
  longint port_grant_cycle[PORTS];

  // pins that the sequences drive
  logic core_rst_drive = 1'b0;
  logic axil_rst_drive = 1'b0;
  logic link_rst_drive[PORTS];

  // axi4-lite accesses, carried out by the bench's master
  bit axi_go = 0;
  bit axi_op_write = 0;
  logic [11:0] axi_op_addr = '0;
  logic [31:0] axi_op_data = '0;
  logic [3:0] axi_op_strb = '0;
  logic [31:0] axi_op_rdata = '0;
  logic [1:0] axi_op_resp = '0;
  bit axi_op_aborted = 0;
  int axi_ready_delay_max = 2;

  // traffic generator
  bit gen_on = 0;
  int gen_write_pct = 50;
  int gen_depth = 2;
  logic [PORTS-1:0] gen_ports = '1;
  int gen_delay[PORTS];
  bit gen_hold = 0;
  int gen_drop_pct = 0;
  bit gen_slot_aware = 0;

  // host behaviour
  bit host_crd_hold[PORTS];
  int host_gap_pct = 0;
  int host_buffer[PORTS];
  bit host_rate_on[PORTS];
  int host_rate_target[PORTS];
  longint host_rate_beats[PORTS];
  longint host_rate_idle[PORTS];
  longint host_tx_beats[PORTS];
  longint host_rx_beats[PORTS];
  int host_credits_seen[PORTS];
  real last_beat_ns[PORTS];
  real rx_half_ns[PORTS];
  int host_credits[PORTS];
  int host_send_beat[PORTS];
  bit host_send_write[PORTS];
  int host_cpl_beat[PORTS];
  longint rx_edges[PORTS];
  longint credit_return_cycle[PORTS];
  bit count_tags = 0;
  int host_grant[PORTS];
  bit measure_reuse = 0;
  int reuse_min = 1000;
  int reuse_max = 0;
  int reissue_late_max = 0;
  int old_session_beats[PORTS];

  // core reset as seen by the models
  bit core_in_reset = 0;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  real core_reset_ns = 0.0;

  // expected counter deltas since the bench last cleared them
  longint n_first_issue = 0;
  longint n_reissue = 0;
  longint n_first_answer = 0;
  longint n_final_timeout = 0;
  longint n_stray = 0;
  longint n_completions = 0;

  // header latency
  int max_latency = 0;
  bit latency_on = 0;

  // bookkeeping shared by the models and the sequences
  class bench;

    static function void fail(string msg);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, msg);
      if (errors == MAX_ERRORS) begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    static function int idx(int id);
      return id & (MAX_REQ - 1);
    endfunction

    static function logic [511:0] random_line();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[i*32 +: 32] = $urandom;
      return value;
    endfunction

    // initial memory content is a function of the line address
    static function logic [511:0] initial_line(logic [45:0] line);
      logic [511:0] value;
      logic [63:0] mix;
      mix = {18'h2f1a5, line} ^ 64'h9e37_79b9_7f4a_7c15;
      for (int i = 0; i < 8; i++) begin
        mix = mix * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
        value[i*64 +: 64] = mix ^ (mix >> 29);
      end
      return value;
    endfunction

    static function logic [511:0] mem_read(logic [45:0] line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    static function void mem_write(logic [45:0] line, logic [511:0] data);
      memory[line] = data;
    endfunction

    // a timeout at or below the response bound acts as the bound
    static function int timeout_cycles();
      return (timeout_units > bound_units ? timeout_units : bound_units) * 16;
    endfunction

    static function int bound_cycles();
      return bound_units * 16;
    endfunction

    // new request; a unique line carries its id unless a shared line is given
    static function int new_request(int port, int stream, bit write, logic [45:0] shared_line = '0,
                                    bit shared = 0);
      int id;
      int i;
      id = next_id;
      next_id++;
      i = idx(id);
      if (req[i].state == R_QUEUED || req[i].state == R_SENDING ||
          (req[i].state == R_SENT && !req[i].stale && !req[i].optional))
        fail($sformatf("request record %0d still in use", i));
      req[i] = '{default: '0};
      req[i].id = id;
      req[i].port = port;
      req[i].stream = stream;
      req[i].write = write;
      req[i].host_tag = id[15:0];
      if (shared)
        req[i].line = shared_line;
      else
        req[i].line = {14'h2a00, id[31:0]};
      req[i].address = {$urandom_range(4095, 0), req[i].line, 6'($urandom)};
      req[i].address[63:52] = 12'($urandom);
      req[i].wdata = random_line();
      req[i].state = R_QUEUED;
      req[i].channel = -1;
      req[i].tag = -1;
      req[i].delay = -1;
      req[i].err_status2 = -1;
      if (shared)
        shared_pending.push_back(id);
      host_q[port].push_back(id);
      return id;
    endfunction

    // the test waits for every request of a port to be finished
    static function int port_busy(int port);
      int n;
      n = host_q[port].size();
      for (int s = 0; s < STREAMS; s++)
        n += expect_q[port][s].size();
      return n;
    endfunction

    // a random stream of the port with a free slot, or -1
    static function int open_stream(int port);
      int count[STREAMS];
      int start;
      int s;
      foreach (count[k])
        count[k] = expect_q[port][k].size();
      foreach (host_q[port][k])
        count[req[idx(host_q[port][k])].stream]++;
      start = $urandom_range(STREAMS - 1, 0);
      for (int k = 0; k < STREAMS; k++) begin
        s = (start + k) % STREAMS;
        if (count[s] < STREAM_SLOTS)
          return s;
      end
      return -1;
    endfunction

    // the oldest request of the port that has left the link controller and is not yet issued, or 0
    static function int waiting_request(int port);
      int id;
      int oldest;
      oldest = 0;
      for (int s = 0; s < STREAMS; s++)
        foreach (expect_q[port][s][k]) begin
          id = expect_q[port][s][k];
          if (!req[idx(id)].issued && !req[idx(id)].stale && (oldest == 0 || id < oldest))
            oldest = id;
        end
      return oldest;
    endfunction

    // transmit beats of the answered completions at the head of each stream that fit in its queue
    static function int ready_beats(int port);
      int beats;
      int entries;
      int i;
      beats = 0;
      for (int s = 0; s < STREAMS; s++) begin
        entries = 0;
        foreach (expect_q[port][s][k]) begin
          i = idx(expect_q[port][s][k]);
          entries += req[i].write ? 1 : 4;
          if (!req[i].answered || entries > STREAM_QDEPTH)
            break;
          beats += req[i].write ? 1 : 5;
        end
      end
      return beats;
    endfunction

    // mean cycles from the fabric's answer to the host's completion header
    static function int mean_completion_latency();
      longint sum;
      longint n;
      sum = 0;
      n = 0;
      for (int i = 0; i < MAX_REQ; i++)
        if (req[i].state == R_DONE && req[i].answered) begin
          sum += req[i].done_cycle - req[i].answer_cycle;
          n++;
        end
      return n > 0 ? int'(sum / n) : 0;
    endfunction

    static function int all_busy();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++)
        n += port_busy(p);
      return n;
    endfunction

    // a link reset makes every unfinished request of the port stale
    static function void link_reset_requests(int port);
      int id;
      while (host_q[port].size() > 0) begin
        id = host_q[port].pop_front();
        req[idx(id)].state = R_LOST;
      end
      for (int s = 0; s < STREAMS; s++) begin
        while (expect_q[port][s].size() > 0) begin
          id = expect_q[port][s].pop_front();
          req[idx(id)].stale = 1;
          stale_list[port].push_back(id);
        end
      end
    endfunction

    // receive credits come back only when no request of the old session is outstanding
    static function void check_stale_done(int port);
      int id;
      int i;
      for (int k = stale_list[port].size() - 1; k >= 0; k--) begin
        id = stale_list[port][k];
        i = idx(id);
        if (req[i].id != id || req[i].answered)
          stale_list[port].delete(k);
        else if (req[i].issued && !(req[i].issues >= retry_limit + 1 &&
                                    cycle >= req[i].last_issue + timeout_cycles() - 2))
          fail($sformatf("port %0d returns receive credits while request %0d of the old session is outstanding",
                         port, id));
      end
    endfunction

    // a core reset loses every request in flight, but one still in a receive FIFO may complete
    static function void core_reset_requests();
      int id;
      for (int p = 0; p < PORTS; p++)
        stale_list[p].delete();
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < STREAMS; s++)
          foreach (expect_q[p][s][k]) begin
            id = expect_q[p][s][k];
            req[idx(id)].optional = 1;
          end
      for (int c = 0; c < CHANNELS; c++) begin
        answer_q[c].delete();
        for (int t = 0; t < 256; t++) begin
          tag_owner[c][t] = -1;
          tag_free_at[c][t] = 0;
        end
        outstanding_tags[c] = 0;
      end
    endfunction

    // optional requests left after a core reset that can no longer complete
    static function void purge_lost();
      int id;
      int i;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < STREAMS; s++)
          for (int k = expect_q[p][s].size() - 1; k >= 0; k--) begin
            id = expect_q[p][s][k];
            i = idx(id);
            if (req[i].optional && (!req[i].issued || req[i].first_issue < core_release_cycle)) begin
              req[i].state = R_LOST;
              expect_q[p][s].delete(k);
            end
          end
    endfunction

    static function int answers_left();
      return answer_q[0].size() + answer_q[1].size();
    endfunction

    static function void report_pending();
      int shown;
      int i;
      shown = 0;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < STREAMS; s++)
          if (expect_q[p][s].size() > 0 && shown < 6) begin
            i = idx(expect_q[p][s][0]);
            $display("  pending: port %0d stream %0d request %0d write %0d issued %0d channel %0d tag %0d issues %0d answered %0d optional %0d",
                     p, s, req[i].id, req[i].write, req[i].issued, req[i].channel, req[i].tag, req[i].issues,
                     req[i].answered, req[i].optional);
            shown++;
          end
      for (int p = 0; p < PORTS; p++)
        if (host_q[p].size() > 0)
          $display("  port %0d has %0d requests not yet sent, %0d receive credits", p, host_q[p].size(),
                   host_credits[p]);
      for (int c = 0; c < CHANNELS; c++)
        if (answer_q[c].size() > 0)
          $display("  channel %0d has %0d answers waiting, %0d held", c, answer_q[c].size(), held_answers(c));
    endfunction

    static function void clear_counts();
      n_first_issue = 0;
      n_reissue = 0;
      n_first_answer = 0;
      n_final_timeout = 0;
      n_stray = 0;
      n_completions = 0;
    endfunction

    static function void release_answer(int id, longint due);
      int c;
      c = req[idx(id)].channel;
      req[idx(id)].hold = 0;
      if (c < 0)
        return;
      foreach (answer_q[c][k])
        if (answer_q[c][k].id == id && answer_q[c][k].kind == A_NORMAL) begin
          answer_q[c][k].hold = 0;
          answer_q[c][k].due = due;
        end
    endfunction

    static function int held_answers(int c);
      int n;
      n = 0;
      foreach (answer_q[c][k])
        if (answer_q[c][k].hold)
          n++;
      return n;
    endfunction

    // a tag may be allocated again once its request is answered or finally timed out, and its quarantine is over
    static function bit tag_reusable(int c, int t);
      int id;
      int i;
      longint earliest;
      id = tag_owner[c][t];
      if (id < 0)
        return 1;
      i = idx(id);
      if (req[i].answered)
        return cycle >= tag_free_at[c][t];
      if (req[i].issues >= retry_limit + 1) begin
        earliest = req[i].last_issue + timeout_cycles() - 2;
        return cycle >= earliest;
      end
      return 0;
    endfunction

    static function void answer_duplicate(int id, longint due);
      answer_t a;
      int i;
      i = idx(id);
      a = '{default: '0};
      a.id = id;
      a.tag = req[i].tag;
      a.write = req[i].write;
      a.kind = A_DUPLICATE;
      a.due = due;
      a.status = req[i].status;
      a.status2 = req[i].status;
      a.data = req[i].rdata;
      answer_q[req[i].channel].push_back(a);
    endfunction

    static function void answer_stray(int c, int tag, bit write, longint due);
      answer_t a;
      a = '{default: '0};
      a.id = 0;
      a.tag = tag;
      a.write = write;
      a.kind = A_STRAY;
      a.due = due;
      a.data = random_line();
      answer_q[c].push_back(a);
    endfunction

    static function int free_tag(int c);
      for (int t = 0; t < 256; t++)
        if (tag_owner[c][t] < 0)
          return t;
      return -1;
    endfunction

  endclass

  // timed sequences; each waits on the cycle counters that the clock process advances
  class drive;

    static task cycles(int n);
      longint target;
      target = cycle + n;
      wait (cycle >= target);
    endtask

    static task aclks(int n);
      longint target;
      target = acycle + n;
      wait (acycle >= target);
    endtask

    static task rx_edges_wait(int port, int n);
      longint target;
      target = rx_edges[port] + n;
      wait (rx_edges[port] >= target);
    endtask

    static task access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      axi_op_write = write;
      axi_op_addr = addr;
      axi_op_data = data;
      axi_op_strb = strb;
      axi_go = 1;
      wait (!axi_go);
    endtask

    static task axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
      access(1, addr, data, strb);
      resp = axi_op_resp;
    endtask

    static task axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      access(0, addr, '0, '0);
      data = axi_op_rdata;
      resp = axi_op_resp;
    endtask

    static task csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
      access(1, addr, data, strb);
      if (!axi_op_aborted && axi_op_resp != 2'b00)
        bench::fail($sformatf("axil write to %h answered %0d", addr, axi_op_resp));
    endtask

    static task csr_read(logic [11:0] addr, output logic [31:0] data);
      access(0, addr, '0, '0);
      data = axi_op_rdata;
      if (!axi_op_aborted && axi_op_resp != 2'b00)
        bench::fail($sformatf("axil read of %h answered %0d", addr, axi_op_resp));
    endtask

    static task csr_expect(logic [11:0] addr, logic [31:0] value, string what);
      logic [31:0] data;
      csr_read(addr, data);
      if (data !== value)
        bench::fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
    endtask

    static task wait_done(int limit, string what);
      longint start;
      start = cycle;
      while ((bench::all_busy() > 0 || bench::answers_left() > 0) && cycle < start + limit)
        cycles(1);
      if (bench::all_busy() > 0 || bench::answers_left() > 0) begin
        bench::fail($sformatf("%s: %0d requests still open after %0d cycles", what, bench::all_busy(), limit));
        bench::report_pending();
      end
      cycles(5);
    endtask

    static task wait_request(int id, int limit, string what);
      longint start;
      start = cycle;
      while (req[bench::idx(id)].state != R_DONE && cycle < start + limit)
        cycles(1);
      if (req[bench::idx(id)].state != R_DONE)
        bench::fail($sformatf("%s: request %0d not complete after %0d cycles", what, id, limit));
    endtask

    static task wait_issued(int id, int limit);
      longint start;
      start = cycle;
      while (!req[bench::idx(id)].issued && cycle < start + limit)
        cycles(1);
      if (!req[bench::idx(id)].issued)
        bench::fail($sformatf("request %0d not issued after %0d cycles", id, limit));
    endtask

    // counters against the bench's own count, then cleared
    static task check_counters(string what);
      cycles(10);
      csr_expect(A_REQ_COUNT, 32'(n_first_issue), {what, " REQ_COUNT"});
      csr_expect(A_CPL_COUNT, 32'(n_first_answer + n_final_timeout), {what, " CPL_COUNT"});
      csr_expect(A_REISSUE_COUNT, 32'(n_reissue), {what, " REISSUE_COUNT"});
      csr_expect(A_TIMEOUT_COUNT, 32'(n_final_timeout), {what, " TIMEOUT_COUNT"});
      csr_expect(A_STRAY_COUNT, 32'(n_stray), {what, " STRAY_COUNT"});
      csr_write(A_REQ_COUNT, 32'hffff_ffff);
      csr_write(A_CPL_COUNT, 32'h0);
      csr_write(A_REISSUE_COUNT, 32'h1);
      csr_write(A_TIMEOUT_COUNT, 32'h0);
      csr_write(A_STRAY_COUNT, 32'h0);
      bench::clear_counts();
      csr_expect(A_REQ_COUNT, 32'h0, {what, " REQ_COUNT after clear"});
      csr_expect(A_STRAY_COUNT, 32'h0, {what, " STRAY_COUNT after clear"});
    endtask

    // settings; the bench's copy of an enable drops only once the write has landed
    static task set_ctrl(bit grant0, bit grant1, bit timeouts);
      if (grant0)
        grant_en[0] = 1;
      if (grant1)
        grant_en[1] = 1;
      if (timeouts && !timeout_en) begin
        timeout_en = 1;
        for (int i = 0; i < MAX_REQ; i++)
          if (req[i].issued && !req[i].answered && req[i].last_issue < cycle - bench::timeout_cycles())
            req[i].last_issue = cycle - bench::timeout_cycles();
      end
      csr_write(A_CTRL, {29'd0, timeouts, grant1, grant0});
      cycles(8);
      grant_en[0] = grant0;
      grant_en[1] = grant1;
      timeout_en = timeouts;
    endtask

    static task set_timing(int timeout, int bound, int retries);
      csr_write(A_TIMEOUT, 32'(timeout));
      csr_write(A_RSP_BOUND, 32'(bound));
      csr_write(A_RETRY_LIMIT, 32'(retries));
      timeout_units = timeout;
      bound_units = bound;
      retry_limit = retries;
    endtask

    // The bench's copy of a cap rises before the write and falls only once the write acts on grants, so that
    // a grant in between is never judged against the wrong cap.
    static task set_pool_cap(int cap0, int cap1);
      int caps[CHANNELS];
      caps = '{cap0 > 256 ? 256 : cap0, cap1 > 256 ? 256 : cap1};
      for (int c = 0; c < CHANNELS; c++)
        if (caps[c] > pool_cap[c])
          pool_cap[c] = caps[c];
      csr_write(A_POOL_CAP, {7'd0, 9'(cap1), 7'd0, 9'(cap0)});
      cap_writes++;
      fork
        begin
          int number;
          int lowered[CHANNELS];
          number = cap_writes;
          lowered = caps;
          cycles(8);
          if (number == cap_writes)
            pool_cap = lowered;
        end
      join_none
    endtask

    // resets; each is released 250 ps after an edge of its clock
    static task core_reset(int length);
      cycles(1);
      #(cclk_ns / 4.0);
      core_rst_drive = 1'b0;
      core_in_reset = 1;
      pool_cap = '{256, 256};
      core_reset_cycle = cycle;
      core_reset_ns = $realtime;
      fork
        begin
          cycles(4);
          bench::core_reset_requests();
        end
      join_none
      cycles(length);
      #(cclk_ns / 4.0);
      core_rst_drive = 1'b1;
      core_in_reset = 0;
      core_release_cycle = cycle;
      bench::clear_counts();
    endtask

    static task axi_reset(int length);
      aclks(1);
      #0.25;
      axil_rst_drive = 1'b0;
      aclks(length);
      #0.25;
      axil_rst_drive = 1'b1;
    endtask

    static task link_reset(int port, int extra);
      longint rx_target;
      longint c_target;
      link_rst_drive[port] = 1'b0;
      rx_target = rx_edges[port] + 16 + extra;
      c_target = cycle + 16 + extra;
      wait (rx_edges[port] >= rx_target && cycle >= c_target);
      rx_edges_wait(port, 1);
      #0.1;
      link_rst_drive[port] = 1'b1;
    endtask

  endclass

endpackage
