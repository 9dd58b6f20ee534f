module frq_response #(
  parameter bit CHANNEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // fabric response channel
  input  logic         fab_valid,
  input  logic [303:0] fab_data,
  output logic         fab_crd,

  // tag state
  input  logic [255:0] live,
  input  logic [255:0] held,

  // scanner marks on each bank's entry, which set a held flag at the end of the cycle
  input  logic [1:0][6:0] action_row,
  input  logic [1:0]   action_mark,

  // first beat taken: clears live and reads the table
  output logic         answer_valid,
  output logic         answer_clear,
  output logic [7:0]   answer_tag,
  output logic         stray,
  output logic         pending_valid,
  output logic [7:0]   pending_tag,

  // table entry, registered through the bank mux
  input  logic [2:0]   entry_port,
  input  logic [2:0]   entry_stream,
  input  logic [2:0]   entry_slot,
  input  logic         entry_write,
  input  logic [6:0]   entry_line,

  // beat at the order check
  output logic         check_valid,
  output logic         check_first,
  output logic         check_beat,
  output logic         check_write,
  output logic [1:0]   check_status,
  output logic [2:0]   check_port,
  output logic [2:0]   check_stream,
  output logic [2:0]   check_slot,
  output logic [6:0]   check_line,
  output logic [255:0] check_data,

  // frees of an answered request that was never reissued
  output logic         free_port_busy,
  output logic         tag_free_valid,
  output logic [7:0]   tag_free,
  output logic         wdb_free_valid,
  output logic [6:0]   wdb_free_line
);

  import frq_pkg::*;

  // fabric response register
  logic in_valid_q;
  logic [8:0] in_tag_q;
  logic [1:0] in_kind_q;
  logic in_beat_q;
  logic [1:0] in_status_q;
  logic [255:0] in_data_q;
  logic in_clk;

  frq_icg u_in_gate (
    .clk(clk),
    .en(fab_valid),
    .test_en(test_en),
    .gclk(in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fab_valid;
    end
  end

  // the host sees every nonzero fabric status as a fabric error, since 2 means timed out
  always_ff @(posedge in_clk) begin
    in_tag_q <= fab_data[FRS_TAG_LSB +: TAG_W];
    in_kind_q <= fab_data[FRS_KIND_LSB +: 2];
    in_beat_q <= fab_data[FRS_BEAT_BIT];
    in_status_q <= fab_data[FRS_STATUS_LSB +: 2] != 2'd0 ? STATUS_FABRIC_ERROR : STATUS_OK;
    in_data_q <= fab_data[FRS_DATA_LSB +: 256];
  end

  assign pending_valid = in_valid_q;
  assign pending_tag = in_tag_q[7:0];

  // credits: eight after reset, then one for each beat taken
  logic [3:0] owed_q;
  logic crd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 4'd8;
      crd_q <= 1'b0;
    end else begin
      crd_q <= owed_q != 4'd0;
      owed_q <= owed_q - 4'(owed_q != 4'd0) + 4'(in_valid_q);
    end
  end

  assign fab_crd = crd_q;

  // acceptance: a first beat needs a live tag, a second beat follows its accepted first beat
  logic own_channel;
  logic kind_read;
  logic kind_write;
  logic first_ok;
  logic second_ok;
  logic pair_q;
  logic [7:0] pair_tag_q;

  assign own_channel = in_tag_q[8] == CHANNEL;
  assign kind_read = in_kind_q == FRS_KIND_READ;
  assign kind_write = in_kind_q == FRS_KIND_WRITE;
  assign first_ok = in_valid_q && own_channel && ((kind_read && !in_beat_q) || kind_write) && live[in_tag_q[7:0]];
  assign second_ok = in_valid_q && own_channel && kind_read && in_beat_q && pair_q && pair_tag_q == in_tag_q[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= 1'b0;
      pair_tag_q <= '0;
    end else begin
      pair_q <= first_ok && kind_read;
      pair_tag_q <= in_tag_q[7:0];
    end
  end

  // The live flag of a first beat's tag is cleared without looking it up, since clearing a flag that is
  // already clear changes nothing, and a grant of that tag in the same cycle sets it again.
  assign answer_valid = first_ok;
  assign answer_clear = in_valid_q && own_channel && ((kind_read && !in_beat_q) || kind_write);
  assign answer_tag = in_tag_q[7:0];
  assign stray = in_valid_q && !first_ok && !second_ok;

  // lookup stage
  logic lookup_valid_q;
  logic lookup_first_q;
  logic lookup_beat_q;
  logic [1:0] lookup_status_q;
  logic [7:0] lookup_tag_q;
  logic [255:0] lookup_data_q;
  logic lookup_clk;

  frq_icg u_lookup_gate (
    .clk(clk),
    .en(first_ok || second_ok),
    .test_en(test_en),
    .gclk(lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= first_ok || second_ok;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_first_q <= first_ok;
    lookup_beat_q <= in_beat_q && kind_read;
    lookup_status_q <= in_status_q;
    lookup_tag_q <= in_tag_q[7:0];
    lookup_data_q <= in_data_q;
  end

  // order check stage
  logic check_valid_q;
  logic check_first_q;
  logic check_beat_q;
  logic [1:0] check_status_q;
  logic [7:0] check_tag_q;
  logic [255:0] check_data_q;
  logic [1:0] first_status_q;
  logic check_clk;

  frq_icg u_check_gate (
    .clk(clk),
    .en(lookup_valid_q),
    .test_en(test_en),
    .gclk(check_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= lookup_valid_q;
    end
  end

  // The held flag of the tag entering the check stage includes this cycle's reissue mark. A release by the
  // scanner in this cycle is left out: the scanner frees that tag and its WDB line itself, so the response
  // path must not free them again.
  logic held_next;
  logic check_held_q;

  always_comb begin
    logic [1:0] hit;
    for (int b = 0; b < 2; b++) begin
      hit[b] = lookup_tag_q[7] == 1'(b) && lookup_tag_q[6:0] == action_row[b];
    end
    held_next = held[lookup_tag_q] || |(action_mark & hit);
  end

  always_ff @(posedge check_clk) begin
    check_held_q <= held_next;
    check_first_q <= lookup_first_q;
    check_beat_q <= lookup_beat_q;
    check_status_q <= lookup_status_q;
    check_tag_q <= lookup_tag_q;
    check_data_q <= lookup_data_q;
  end

  // a read completion carries the status of its first beat
  always_ff @(posedge clk) begin
    if (check_valid_q && check_first_q) begin
      first_status_q <= check_status_q;
    end
  end

  assign check_valid = check_valid_q;
  assign check_first = check_first_q;
  assign check_beat = check_beat_q;
  assign check_write = entry_write;
  assign check_status = check_first_q ? check_status_q : first_status_q;
  assign check_port = entry_port;
  assign check_stream = entry_stream;
  assign check_slot = entry_slot;
  assign check_line = entry_line;
  assign check_data = check_data_q;

  // a read frees its tag on its last beat and a write on its completion
  logic done;

  assign done = check_valid_q && (entry_write ? check_first_q : !check_first_q);
  assign free_port_busy = done;
  assign tag_free_valid = done && !check_held_q;
  assign tag_free = check_tag_q;
  assign wdb_free_valid = done && entry_write && !check_held_q;
  assign wdb_free_line = entry_line;

endmodule
