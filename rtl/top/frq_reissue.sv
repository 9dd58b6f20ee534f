module frq_reissue (
  input  logic         clk,
  input  logic         rst_n,

  // from the scanner
  input  logic         start,
  input  logic [7:0]   start_tag,
  input  logic         start_write,
  input  logic [6:0]   start_line,
  input  logic [3:0]   start_retry,
  output logic         idle,
  output logic         pending,
  output logic [7:0]   pending_tag,

  // address from the table
  output logic         addr_req,
  output logic [7:0]   addr_tag,
  input  logic [45:0]  addr,

  // write data from the WDB
  input  logic         write_ready,
  output logic         lock_req,
  input  logic         lock_grant,
  output logic         lock_done,
  output logic         read_req,
  output logic [7:0]   read_addr,
  input  logic         read_grant,
  input  logic [255:0] rdata,

  // request channel
  output logic         claim_next,
  output logic         header_req,
  input  logic         header_sent,
  output logic         header_write,
  output logic [45:0]  header_addr,
  output logic [3:0]   header_retry,
  output logic         data_valid,
  output logic [1:0]   data_beat,
  output logic [127:0] data
);

  typedef enum logic [3:0] {
    IDLE,
    ADDR,
    ADDR_DATA,
    CREDIT,
    LOCK,
    ROW0,
    READY,
    DATA0,
    DATA1,
    ROW1,
    DATA2,
    DATA3
  } state_t;

  state_t state_q;
  logic [7:0] tag_q;
  logic write_q;
  logic [6:0] line_q;
  logic [3:0] retry_q;
  logic [45:0] addr_q;

  state_t state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = ADDR;
        end
      end
      ADDR: begin
        state_next = ADDR_DATA;
      end
      ADDR_DATA: begin
        if (write_q) begin
          state_next = CREDIT;
        end else begin
          state_next = READY;
        end
      end
      CREDIT: begin
        if (write_ready) begin
          state_next = LOCK;
        end
      end
      LOCK: begin
        if (lock_grant) begin
          state_next = ROW0;
        end
      end
      ROW0: begin
        if (read_grant) begin
          state_next = READY;
        end
      end
      READY: begin
        if (header_sent) begin
          if (write_q) begin
            state_next = DATA0;
          end else begin
            state_next = IDLE;
          end
        end
      end
      DATA0: begin
        state_next = DATA1;
      end
      DATA1: begin
        state_next = ROW1;
      end
      ROW1: begin
        if (read_grant) begin
          state_next = DATA2;
        end
      end
      DATA2: begin
        state_next = DATA3;
      end
      DATA3: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // The channel is held from the wait for credits to the last data beat, as seen by the next cycle's grant, so
  // that its credits only grow from then on. A write takes the WDB's read lock, which both channels share, only
  // once its channel holds five credits and sends no other write's data, so that the lock is never held
  // through a wait for one channel's credits.
  assign claim_next = rst_n && (state_next == CREDIT || state_next == LOCK || state_next == ROW0
                                || state_next == READY || state_next == DATA0 || state_next == DATA1
                                || state_next == ROW1 || state_next == DATA2 || state_next == DATA3);

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      tag_q <= start_tag;
      write_q <= start_write;
      line_q <= start_line;
      retry_q <= start_retry;
    end
    if (state_q == ADDR_DATA) begin
      addr_q <= addr;
    end
  end

  assign idle = state_q == IDLE;
  assign pending = state_q != IDLE;
  assign pending_tag = tag_q;

  assign addr_req = state_q == ADDR;
  assign addr_tag = tag_q;

  assign lock_req = state_q == LOCK;
  assign lock_done = state_q == DATA3;
  assign read_req = state_q == ROW0 || state_q == ROW1;
  assign read_addr = {line_q, state_q == ROW1};

  assign header_req = state_q == READY;
  assign header_write = write_q;
  assign header_addr = addr_q;
  assign header_retry = retry_q;

  assign data_valid = state_q == DATA0 || state_q == DATA1 || state_q == DATA2 || state_q == DATA3;
  assign data_beat = (state_q == DATA0) ? 2'd0 : (state_q == DATA1) ? 2'd1 : (state_q == DATA2) ? 2'd2 : 2'd3;
  assign data = (state_q == DATA0 || state_q == DATA2) ? rdata[127:0] : rdata[255:128];

endmodule
