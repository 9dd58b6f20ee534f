module frq_tag_manager (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      pool_cap,

  // allocation at grant
  output logic            alloc_ready_next,
  output logic [7:0]      alloc_tag,
  input  logic            grant,

  // first answer beat in the response register
  input  logic            answer_clear,
  input  logic [7:0]      answer_tag,

  // timeout scanner, one action a cycle on the entry of one bank
  input  logic [1:0][6:0] scan_row,
  input  logic [7:0]      scan_tag,
  input  logic [1:0]      scan_mark,
  input  logic [1:0]      scan_expire,
  input  logic [1:0]      scan_release,

  // frees: the response path has priority, the scanner releases only in a cycle without one
  input  logic            rsp_free_valid,
  input  logic [7:0]      rsp_free_tag,

  output logic [255:0]    live,
  output logic [255:0]    held,
  output logic [8:0]      used
);

  logic release_valid;
  logic free_valid;
  logic [7:0] free_tag;
  logic pool_avail_next;

  assign release_valid = |scan_release;
  assign free_valid = rsp_free_valid || release_valid;
  assign free_tag = rsp_free_valid ? rsp_free_tag : scan_tag;

  frq_free_pool #(
    .ENTRIES(256)
  ) u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .avail_next(pool_avail_next),
    .index(alloc_tag),
    .take(grant),
    .free_valid(free_valid),
    .free_index(free_tag)
  );

  // Tags held against the cap. The count is kept with its neighbours and each is compared with the cap
  // from registers, so the late grant and free only select, written as and-or to keep synthesis from
  // sharing one comparator behind the select.
  logic [8:0] used_q;
  logic [8:0] up_q;
  logic [8:0] down_q;
  logic up;
  logic down;
  logic same;
  logic below_cap_next;

  assign up = grant && !free_valid;
  assign down = free_valid && !grant;
  assign same = !(up || down);
  assign below_cap_next = rst_n && ((up && up_q < pool_cap) || (down && down_q < pool_cap)
                                    || (same && used_q < pool_cap));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      up_q <= 9'd1;
      down_q <= '1;
    end else if (up) begin
      used_q <= up_q;
      up_q <= up_q + 9'd1;
      down_q <= used_q;
    end else if (down) begin
      used_q <= down_q;
      up_q <= used_q;
      down_q <= down_q - 9'd1;
    end
  end

  assign alloc_ready_next = pool_avail_next && below_cap_next;
  assign used = used_q;

  // waiting for an answer, and held after a reissue or a final timeout
  logic [255:0] live_q;
  logic [255:0] held_q;
  logic [255:0] grant_hot;
  logic [255:0] answer_hot;
  logic [255:0] mark_hot;
  logic [255:0] expire_hot;
  logic [255:0] release_hot;

  // one-hot decode from two 16-way predecodes
  function automatic logic [255:0] decode(input logic [7:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    logic [255:0] hot;
    high = 16'd1 << tag[7:4];
    low = 16'd1 << tag[3:0];
    for (int t = 0; t < 256; t++) begin
      hot[t] = high[t / 16] && low[t % 16];
    end
    return hot;
  endfunction

  function automatic logic [127:0] decode_row(input logic [6:0] row);
    logic [7:0] high;
    logic [15:0] low;
    logic [127:0] hot;
    high = 8'd1 << row[6:4];
    low = 16'd1 << row[3:0];
    for (int t = 0; t < 128; t++) begin
      hot[t] = high[t / 16] && low[t % 16];
    end
    return hot;
  endfunction

  // each bank's scanner row is decoded from its register, and the late action strobes only enable it
  logic [1:0][127:0] row_hot;

  assign row_hot[0] = decode_row(scan_row[0]);
  assign row_hot[1] = decode_row(scan_row[1]);

  // The live flag of a granted tag is set a cycle after the grant, away from the late grant. Nothing looks
  // at it sooner: its answer comes at least three cycles later, and the scanner sees the table write.
  logic set_q;
  logic [7:0] set_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_q <= 1'b0;
    end else begin
      set_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    set_tag_q <= alloc_tag;
  end

  assign grant_hot = set_q ? decode(set_tag_q) : '0;
  assign answer_hot = answer_clear ? decode(answer_tag) : '0;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mark_hot[b*128 +: 128] = scan_mark[b] ? row_hot[b] : '0;
      expire_hot[b*128 +: 128] = scan_expire[b] ? row_hot[b] : '0;
      release_hot[b*128 +: 128] = scan_release[b] ? row_hot[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      held_q <= '0;
    end else begin
      live_q <= grant_hot | (live_q & ~answer_hot & ~expire_hot);
      held_q <= (held_q | mark_hot) & ~release_hot;
    end
  end

  assign live = live_q;
  assign held = held_q;

endmodule
