// MBIST controller

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_request,
  output logic        start_acknowledge,
  output logic [1:0]  run_state,
  output logic [39:0] fail,

  input  logic [7:0]  test_ready,
  input  logic        readout_outstanding,
  output logic        readout_hold,

  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [2:0]  cmd_chan,
  output logic [7:0]  cmd_addr,
  output logic [1:0]  cmd_data,

  input  logic        rsp_valid,
  input  logic [4:0]  rsp_fail
);

  localparam logic [2:0] OP_STATUS = 3'd3;
  localparam logic [2:0] OP_MBIST_ENTER = 3'd4;
  localparam logic [2:0] OP_MBIST_OP = 3'd5;
  localparam logic [2:0] OP_MBIST_EXIT = 3'd6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Run state as the APB and TAP read it, Gray coded
  localparam logic [1:0] RUN_IDLE = 2'b00;
  localparam logic [1:0] RUN_RUNNING = 2'b01;
  localparam logic [1:0] RUN_DONE = 2'b11;
  localparam logic [1:0] RUN_CLEARED = 2'b10;

  // receive the start from the TAP
  logic start;
  logic orphan_unused;

  handshake_receiver u_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (start_request),
    .complete    (start),
    .start       (start),
    .orphan      (orphan_unused),
    .acknowledge (start_acknowledge)
  );

  // March C- elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  logic [2:0] element;
  logic       step;
  logic [7:0] address;
  logic       descending;
  logic       two_steps;
  logic       last_step;
  logic       last_address;
  logic       op_write;
  logic       op_background;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_steps = (element != 3'd0) && (element != LAST_ELEMENT);
  assign last_step = !two_steps || step;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_write = (element == 3'd0) || step;

  always_comb begin
    case (element)
      3'd1: op_background = step;
      3'd2: op_background = !step;
      3'd3: op_background = step;
      3'd4: op_background = !step;
      default: op_background = 1'b0;
    endcase
  end

  // sequence
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    WAIT_READY,
    MARCH,
    DRAIN,
    STATUS_ISSUE,
    STATUS_WAIT
  } state_t;

  state_t     state;
  logic [7:0] timer;
  logic [2:0] status_channel;
  logic       exit_pending;
  logic [7:0] ready_flag;
  logic       status_taken;

  assign status_taken = (state == STATUS_WAIT) && (rsp_valid || (timer == 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_flag <= 8'd0;
    end else begin
      ready_flag <= test_ready;
    end
  end

  assign readout_hold = (state != IDLE);

  always_comb begin
    cmd_valid = 1'b0;
    cmd_op = OP_MBIST_OP;
    cmd_chan = 3'd0;
    cmd_addr = 8'd0;
    cmd_data = 2'd0;
    case (state)
      ENTER: begin
        cmd_valid = 1'b1;
        cmd_op = OP_MBIST_ENTER;
      end
      MARCH: begin
        cmd_valid = 1'b1;
        cmd_addr = address;
        cmd_data = {op_background, op_write};
      end
      STATUS_ISSUE: begin
        cmd_valid = 1'b1;
        cmd_op = OP_STATUS;
        cmd_chan = status_channel;
      end
      default: begin
        cmd_valid = exit_pending;
        cmd_op = OP_MBIST_EXIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      step <= 1'b0;
      address <= 8'd0;
      timer <= 8'd0;
      status_channel <= 3'd0;
      exit_pending <= 1'b0;
    end else begin
      exit_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          element <= 3'd0;
          step <= 1'b0;
          address <= 8'd0;
          state <= WAIT_READY;
        end

        // Start the March only once a log readout already on the ring has had its response,
        // because a partition's log port then belongs to MBIST until the March ends.
        WAIT_READY: begin
          if ((&ready_flag) && !readout_outstanding) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end else if (!last_address) begin
            step <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element != LAST_ELEMENT) begin
            step <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end else begin
            timer <= 8'd0;
            state <= DRAIN;
          end
        end

        // Let the last operation reach the eastmost partition and its compare finish.
        DRAIN: begin
          if (timer != 8'd15) begin
            timer <= timer + 8'd1;
          end else begin
            status_channel <= 3'd0;
            state <= STATUS_ISSUE;
          end
        end

        STATUS_ISSUE: begin
          timer <= 8'd0;
          state <= STATUS_WAIT;
        end

        // A partition that does not answer within 256 cycles is reported as failing.
        STATUS_WAIT: begin
          timer <= timer + 8'd1;
          if (status_taken) begin
            status_channel <= status_channel + 3'd1;
            if (status_channel == 3'd7) begin
              exit_pending <= 1'b1;
              state <= IDLE;
            end else begin
              state <= STATUS_ISSUE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // fail bits
  // They have no reset, so that a core reset leaves the last result in place
  // while the TAP's copy of done can still be set. Every run writes all 40
  // before it reports done.
  always_ff @(posedge clk) begin
    if (rst_n && status_taken) begin
      fail[5*status_channel +: 5] <= rsp_valid ? rsp_fail : 5'b11111;
    end
  end

  // run state
  // A core reset takes done to idle through 10, one bit at each edge, so that
  // the readers never see a code that the controller was not in. The receiver
  // gives no start within two edges of a reset, so 10 is left before a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= {run_state[1] && run_state[0], 1'b0};
    end else if ((state == IDLE) && start) begin
      run_state <= RUN_RUNNING;
    end else if (status_taken && (status_channel == 3'd7)) begin
      run_state <= RUN_DONE;
    end else if (run_state == RUN_CLEARED) begin
      run_state <= RUN_IDLE;
    end
  end

`ifndef SYNTHESIS
  // Start the checks one edge after time zero
  // At the first edge $past gives the simulator's initial fill, not a sampled
  // value, and in a run that fills registers at random it differs from them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= 1'b1;
  end

  // The APB and TAP sample the run state at any time, so every change, reset included, moves one bit.
  run_state_one_bit: assert property (@(posedge clk)
      checks_armed && !$isunknown($past(run_state)) |-> ($countones(run_state ^ $past(run_state)) <= 1));

  // The TAP reads the fail bits beside its synchronized done, so they change only while running.
  fail_only_while_running: assert property (@(posedge clk)
      checks_armed && !$isunknown($past(fail)) && (fail != $past(fail)) |-> ($past(run_state) == RUN_RUNNING));
`endif

endmodule
