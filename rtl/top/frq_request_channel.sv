module frq_request_channel #(
  parameter bit CHANNEL = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // fabric request channel
  output logic              fab_valid,
  output logic [223:0]      fab_data,
  input  logic              fab_crd,

  // state for the arbiter
  output logic              read_ready_next,
  output logic              write_ready_next,
  output logic [7:0]        port_busy_next,

  // new request granted by the arbiter
  input  logic              grant,
  input  logic [7:0]        grant_hot,
  input  logic [2:0]        grant_port,
  input  logic              grant_write,
  input  logic [45:0]       grant_addr,
  input  logic [7:0]        grant_tag,
  input  logic [6:0]        grant_line,

  // write data from the port stages
  input  logic [7:0]        wd_valid,
  input  logic [7:0][127:0] wd_data,
  output logic [7:0]        wd_pop,

  // reissue
  input  logic              reissue_claim_next,
  input  logic              reissue_header_req,
  input  logic              reissue_write,
  input  logic [45:0]       reissue_addr,
  input  logic [7:0]        reissue_tag,
  input  logic              reissue_data_valid,
  input  logic [1:0]        reissue_data_beat,
  input  logic [127:0]      reissue_data,
  input  logic              response_pending,
  input  logic [7:0]        response_tag,
  output logic              reissue_header_sent,
  output logic              reissue_write_ready,

  // write data beat now at the pins, for the WDB
  output logic              wdb_beat_valid,
  output logic [1:0]        wdb_beat_num,
  output logic [6:0]        wdb_beat_line,
  output logic [127:0]      wdb_beat_data
);

  import frq_pkg::*;

  // Credits: a read takes one, a write takes all five of its beats at the header. Each outcome of the late
  // grant is prepared from registers, and the grant only selects it through and-or terms.
  logic crd_q;
  logic [5:0] credit_q;
  logic read_credit_q;
  logic write_credit_q;
  logic [6:0] credit_base;
  logic [5:0] keep_credit;
  logic [5:0] less_one;
  logic [5:0] less_five;
  logic spend_none;
  logic spend_one;
  logic spend_five;
  logic [5:0] credit_next;
  logic read_credit_next;
  logic write_credit_next;

  assign credit_base = {1'b0, credit_q} + 7'(crd_q);
  assign keep_credit = credit_base[6] ? 6'd63 : credit_base[5:0];
  assign less_one = 6'(credit_base - 7'd1);
  assign less_five = 6'(credit_base - 7'd5);

  assign credit_next = ({6{spend_none}} & keep_credit) | ({6{spend_one}} & less_one)
                       | ({6{spend_five}} & less_five);
  assign read_credit_next = (spend_none && credit_base >= 7'd1) || (spend_one && credit_base >= 7'd2)
                            || (spend_five && credit_base >= 7'd6);
  assign write_credit_next = (spend_none && credit_base >= 7'd5) || (spend_one && credit_base >= 7'd6)
                             || (spend_five && credit_base >= 7'd10);

  // The core reset leaves its synchronizer two cycles after the pin, and the credits pass two flops of
  // their own, so that pulses from the first cycle out of reset are counted.
  logic [1:0] crd_wait_q;

  always_ff @(posedge clk) begin
    crd_wait_q <= {crd_wait_q[0], fab_crd};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_q <= 1'b0;
      credit_q <= '0;
      read_credit_q <= 1'b0;
      write_credit_q <= 1'b0;
    end else begin
      crd_q <= crd_wait_q[1];
      credit_q <= credit_next;
      read_credit_q <= read_credit_next;
      write_credit_q <= write_credit_next;
    end
  end

  // data phase of a new write
  logic active_q;
  logic active_next;
  logic [2:0] port_q;
  logic [1:0] beat_q;
  logic [7:0] tag_q;
  logic [6:0] line_q;
  logic data_send;

  assign data_send = active_q && wd_valid[port_q];
  assign active_next = (grant && grant_write) || (active_q && !(data_send && beat_q == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      port_q <= '0;
      beat_q <= '0;
      tag_q <= '0;
      line_q <= '0;
    end else begin
      active_q <= active_next;
      if (grant && grant_write) begin
        port_q <= grant_port;
        beat_q <= '0;
        tag_q <= grant_tag;
        line_q <= grant_line;
      end else if (data_send) begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  always_comb begin
    wd_pop = '0;
    wd_pop[port_q] = data_send;
  end

  // the port whose write data is being sent, one-hot, as it will be in the next cycle for the arbiter
  logic [7:0] port_busy_q;

  always_comb begin
    port_busy_next = port_busy_q;
    if (!rst_n || (data_send && beat_q == 2'd3)) begin
      port_busy_next = '0;
    end
    if (rst_n && grant && grant_write) begin
      port_busy_next = grant_hot;
    end
  end

  always_ff @(posedge clk) begin
    port_busy_q <= port_busy_next;
  end

  // what the arbiter may grant in the next cycle: the channel is not held and has the credits
  assign read_ready_next = rst_n && !active_next && !reissue_claim_next && read_credit_next;
  assign write_ready_next = rst_n && !active_next && !reissue_claim_next && write_credit_next;

  // a reissue header waits while the response register holds an answer for its tag,
  // so that its table write never meets that answer's lookup
  assign reissue_header_sent = reissue_header_req && !active_q
                               && (reissue_write ? write_credit_q : read_credit_q)
                               && !(response_pending && response_tag == reissue_tag);

  // a held channel's credits only grow, so a reissued write that finds five here still has them at its header
  assign reissue_write_ready = !active_q && write_credit_q;

  assign spend_five = (grant && grant_write) || (reissue_header_sent && reissue_write);
  assign spend_one = (grant || reissue_header_sent) && !spend_five;
  assign spend_none = !(grant || reissue_header_sent);

  // fabric request register
  logic send;
  logic [223:0] beat;
  logic valid_q;
  logic [223:0] data_q;
  logic wdb_q;
  logic [1:0] wdb_num_q;
  logic [6:0] wdb_line_q;
  logic fab_clk;

  // The beat is an and-or of its four sources in priority order. The selects are early, so the granted
  // header, which is late, passes a single level.
  logic [223:0] reissue_data_word;
  logic [223:0] new_data_word;
  logic [223:0] reissue_header_word;
  logic [223:0] new_header_word;
  logic use_reissue_data;
  logic use_new_data;
  logic use_reissue_header;
  logic use_new_header;

  always_comb begin
    reissue_data_word = '0;
    reissue_data_word[FRQ_DATA_LSB +: 128] = reissue_data;
    reissue_data_word[FRQ_BEAT_LSB +: 2] = reissue_data_beat;
    reissue_data_word[FRQ_TAG_LSB +: TAG_W] = {CHANNEL, reissue_tag};
    reissue_data_word[FRQ_KIND_LSB +: 2] = FRQ_KIND_DATA;

    new_data_word = '0;
    new_data_word[FRQ_DATA_LSB +: 128] = wd_data[port_q];
    new_data_word[FRQ_BEAT_LSB +: 2] = beat_q;
    new_data_word[FRQ_TAG_LSB +: TAG_W] = {CHANNEL, tag_q};
    new_data_word[FRQ_KIND_LSB +: 2] = FRQ_KIND_DATA;

    reissue_header_word = '0;
    reissue_header_word[FRQ_ADDR_LSB +: ADDR_W] = reissue_addr;
    reissue_header_word[FRQ_TAG_LSB +: TAG_W] = {CHANNEL, reissue_tag};
    reissue_header_word[FRQ_REISSUE_BIT] = 1'b1;
    reissue_header_word[FRQ_KIND_LSB +: 2] = reissue_write ? FRQ_KIND_WRITE : FRQ_KIND_READ;

    new_header_word = '0;
    new_header_word[FRQ_ADDR_LSB +: ADDR_W] = grant_addr;
    new_header_word[FRQ_TAG_LSB +: TAG_W] = {CHANNEL, grant_tag};
    new_header_word[FRQ_KIND_LSB +: 2] = grant_write ? FRQ_KIND_WRITE : FRQ_KIND_READ;
  end

  assign use_reissue_data = reissue_data_valid;
  assign use_new_data = data_send && !reissue_data_valid;
  assign use_reissue_header = reissue_header_sent && !data_send && !reissue_data_valid;
  assign use_new_header = !(reissue_header_sent || data_send || reissue_data_valid);

  assign beat = ({224{use_reissue_data}} & reissue_data_word) | ({224{use_new_data}} & new_data_word)
                | ({224{use_reissue_header}} & reissue_header_word) | ({224{use_new_header}} & new_header_word);

  assign send = reissue_data_valid || data_send || reissue_header_sent || grant;

  frq_icg u_fab_gate (
    .clk(clk),
    .en(send),
    .test_en(test_en),
    .gclk(fab_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      wdb_q <= 1'b0;
    end else begin
      valid_q <= send;
      wdb_q <= data_send && !reissue_data_valid;
    end
  end

  always_ff @(posedge fab_clk) begin
    data_q <= beat;
    wdb_num_q <= beat_q;
    wdb_line_q <= line_q;
  end

  assign fab_valid = valid_q;
  assign fab_data = data_q;

  assign wdb_beat_valid = wdb_q;
  assign wdb_beat_num = wdb_num_q;
  assign wdb_beat_line = wdb_line_q;
  assign wdb_beat_data = data_q[FRQ_DATA_LSB +: 128];

endmodule
