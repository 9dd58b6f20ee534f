module frq_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][52:0] rq_head,
  input  logic [7:0]       rq_valid_next,
  input  logic [7:0]       rq_write_next,
  input  logic [7:0]       wd_busy_next,
  input  logic [1:0]       read_ok,
  input  logic [1:0]       write_ok,
  input  logic [1:0]       write_wait,
  output logic [1:0]       grant,
  output logic [1:0]       grant_write,
  output logic [1:0][7:0]  grant_hot,
  output logic [1:0][2:0]  grant_port,
  output logic [1:0][51:0] grant_head
);

  // bit i is set when any bit below i is set, as a prefix tree
  function automatic logic [7:0] any_below(input logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return below;
  endfunction

  // bit i is set when at least two bits below i are set
  function automatic logic [7:0] two_below(input logic [7:0] bits);
    logic [7:0] one;
    logic [7:0] two;
    one = bits << 1;
    two = '0;
    for (int span = 1; span < 8; span = span * 2) begin
      two = two | (two << span) | (one & (one << span));
      one = one | (one << span);
    end
    return two;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & ~any_below(bits);
  endfunction

  function automatic logic [7:0] second_lowest(input logic [7:0] bits);
    return bits & any_below(bits) & ~two_below(bits);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] hot);
    logic [2:0] at;
    at = '0;
    for (int i = 0; i < 8; i++) begin
      at = at | ({3{hot[i]}} & 3'(i));
    end
    return at;
  endfunction

  // the header fields below the write bit, which grant_write carries
  function automatic logic [51:0] select(input logic [7:0] hot, input logic [7:0][52:0] heads);
    logic [51:0] head;
    logic [52:0] entry;
    head = '0;
    for (int i = 0; i < 8; i++) begin
      entry = heads[i];
      head = head | ({52{hot[i]}} & entry[51:0]);
    end
    return head;
  endfunction

  // The round-robin pointer is kept as a mask of the ports at or above it. The first choice is the lowest
  // request in the mask, else the lowest request, and the second choice is the next one in that order.
  logic [7:0] upper_q;
  logic first_q;
  logic [1:0][7:0] eligible;
  logic [1:0][7:0] choice_one;
  logic [1:0][7:0] choice_two;
  logic [1:0] any;
  logic [1:0] many;

  // Each port's head is registered as a read or a write that may be granted, from the next state of its
  // port stage. A port with a write in its data phase gets no second write until that one is done.
  logic [7:0] read_head_q;
  logic [7:0] write_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head_q <= '0;
      write_head_q <= '0;
    end else begin
      read_head_q <= rq_valid_next & ~rq_write_next;
      write_head_q <= rq_valid_next & rq_write_next & ~wd_busy_next;
    end
  end

  // A write that a channel lacks only the credits for (write_wait) bars that channel from every port after it
  // in round-robin order, so that the pointer never passes the write and the channel's returning credits
  // gather for it once it is next. Without the bar, the reads of other ports spend each credit as it
  // returns, and a channel below five credits never grants the write. The ports allowed are a prefix of the
  // round-robin order, so the bar is applied to the choices, which are made without it, and stays off the
  // choices' own path.
  logic [1:0] one_ok;
  logic [1:0] two_ok;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [7:0] above;
    logic [7:0] rest;
    logic above_any;
    logic above_many;
    logic [7:0] barred;
    logic [7:0] first_barred;
    logic [7:0] allowed;

    assign barred = write_head_q & {8{write_wait[c] && !write_ok[c]}};
    assign first_barred = |(barred & upper_q) ? lowest(barred & upper_q) : lowest(barred);

    always_comb begin
      if (barred == '0) begin
        allowed = '1;
      end else if (|(barred & upper_q)) begin
        allowed = upper_q & (first_barred - 8'd1);
      end else begin
        allowed = upper_q | (first_barred - 8'd1);
      end
    end

    assign eligible[c] = (read_head_q & {8{read_ok[c]}}) | (write_head_q & {8{write_ok[c]}});
    assign any[c] = |eligible[c];
    assign many[c] = |(eligible[c] & any_below(eligible[c]));
    assign above = eligible[c] & upper_q;
    assign rest = eligible[c] & ~upper_q;
    assign above_any = |above;
    assign above_many = |(above & any_below(above));
    assign choice_one[c] = above_any ? lowest(above) : lowest(rest);
    assign choice_two[c] = above_many ? second_lowest(above) : above_any ? lowest(rest) : second_lowest(rest);
    assign one_ok[c] = |(choice_one[c] & allowed);
    assign two_ok[c] = |(choice_two[c] & allowed);
  end

  // The channels take turns to pick first. The channel that picks second takes its second choice only
  // when its first choice is the port that the other channel picked.
  logic clash;
  logic [1:0] take_two;

  assign clash = |(choice_one[0] & choice_one[1]);
  assign take_two[0] = first_q && clash;
  assign take_two[1] = !first_q && clash;

  // a channel grants when it has a request, unless it takes its second choice and has none
  for (genvar c = 0; c < 2; c++) begin : g_grant
    assign grant[c] = any[c] && !(take_two[c] && !many[c]) && (take_two[c] ? two_ok[c] : one_ok[c]);
    assign grant_write[c] = take_two[c] ? two_ok[c] && |(choice_two[c] & write_head_q)
                                        : one_ok[c] && |(choice_one[c] & write_head_q);
    assign grant_hot[c] = take_two[c] ? choice_two[c] & {8{two_ok[c]}} : choice_one[c] & {8{one_ok[c]}};
    assign grant_port[c] = encode(grant_hot[c]);

    // Both candidate headers are selected while the clash is resolved. The last step is written as and-or,
    // so that synthesis does not share one selector behind the late choice.
    assign grant_head[c] = ({52{take_two[c]}} & select(choice_two[c], rq_head))
                           | ({52{!take_two[c]}} & select(choice_one[c], rq_head));
  end

  // The pointer moves past the second channel's grant, else past the first channel's. The mask past each
  // choice is made while the clash is resolved, and the grants only select one.
  function automatic logic [7:0] past(input logic [7:0] hot);
    return any_below(hot) | {8{hot[7]}};
  endfunction

  logic [7:0] past_lead;
  logic [7:0] past_follow;

  assign past_lead = first_q ? past(choice_one[1]) : past(choice_one[0]);
  assign past_follow = first_q ? (clash ? past(choice_two[0]) : past(choice_one[0]))
                               : (clash ? past(choice_two[1]) : past(choice_one[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= '1;
      first_q <= 1'b0;
    end else begin
      if (|grant) begin
        upper_q <= (first_q ? grant[0] : grant[1]) ? past_follow : past_lead;
        first_q <= !first_q;
      end
    end
  end

endmodule
