module frq_skid_buffer #(
  parameter int WIDTH = 53
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,

  // the output as it will be in the next cycle
  output logic             out_valid_next,
  output logic [WIDTH-1:0] out_data_next
);

  logic main_valid_q;
  logic skid_valid_q;
  logic ready_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] skid_q;
  logic accept;
  logic main_load;
  logic skid_load;
  logic skid_valid_next;
  logic main_clk;
  logic skid_clk;

  // ready is a register, so a beat sent while the main register is stalled lands in the skid register
  assign accept = in_valid && ready_q;
  assign main_load = (out_pop && skid_valid_q) || (accept && (!main_valid_q || out_pop));
  assign skid_load = accept && main_valid_q && !out_pop;
  assign skid_valid_next = skid_valid_q ? !out_pop : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid_q <= main_load || (main_valid_q && !out_pop);
      skid_valid_q <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  frq_icg u_main_gate (
    .clk(clk),
    .en(main_load),
    .test_en(test_en),
    .gclk(main_clk)
  );

  frq_icg u_skid_gate (
    .clk(clk),
    .en(skid_load),
    .test_en(test_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;
  assign out_valid_next = rst_n && (main_load || (main_valid_q && !out_pop));
  assign out_data_next = main_load ? (skid_valid_q ? skid_q : in_data) : main_q;

endmodule
