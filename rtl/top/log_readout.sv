// Log and status readout over the ring

module log_readout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        status,
  input  logic [2:0]  channel,
  input  logic [7:0]  index,
  output logic        done,
  output logic        error,
  output logic [63:0] data,
  output logic        outstanding,
  input  logic        mbist_hold,

  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [2:0]  cmd_chan,
  output logic [7:0]  cmd_addr,
  input  logic        cmd_grant,

  input  logic        rsp_valid,
  input  logic [63:0] rsp_data
);

  localparam logic [2:0] OP_LOG_READ = 3'd2;
  localparam logic [2:0] OP_STATUS = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  state_t     state;
  logic [7:0] timer;
  logic       timeout;

  // Give up 256 cycles after the command left, because a node in reset drops it.
  assign timeout = (state == WAIT) && (timer == 8'd255);

  // Hold the command while MBIST runs, so that it never meets the March at a log port and never answers
  // in place of a status response.
  assign cmd_valid = (state == ISSUE) && !mbist_hold;
  assign cmd_op = status ? OP_STATUS : OP_LOG_READ;
  assign cmd_chan = channel;
  assign cmd_addr = status ? 8'd0 : index;

  assign outstanding = (state == WAIT);
  assign done = timeout || ((state == WAIT) && rsp_valid);
  assign error = !((state == WAIT) && rsp_valid);
  assign data = rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          timer <= 8'd0;
          if (start) begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (cmd_valid && cmd_grant) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          timer <= timer + 8'd1;
          if (done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
