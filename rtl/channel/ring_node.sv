// Service ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  chan_id,

  input  logic        cmd_in_valid,
  input  logic [2:0]  cmd_in_op,
  input  logic [2:0]  cmd_in_chan,
  input  logic [7:0]  cmd_in_addr,
  input  logic [1:0]  cmd_in_data,
  output logic        cmd_out_valid,
  output logic [2:0]  cmd_out_op,
  output logic [2:0]  cmd_out_chan,
  output logic [7:0]  cmd_out_addr,
  output logic [1:0]  cmd_out_data,

  input  logic        rsp_in_valid,
  input  logic [63:0] rsp_in_data,
  input  logic [87:0] rsp_in_event,
  output logic        rsp_out_valid,
  output logic [63:0] rsp_out_data,
  output logic [87:0] rsp_out_event,

  input  logic [4:0]  events0,
  input  logic [4:0]  events1,
  input  logic        write_idle,
  input  logic        readout_valid,
  input  logic [63:0] readout_data,
  input  logic [7:0]  log_write_pointer,
  input  logic        log_wrap,
  input  logic [4:0]  mbist_fail,

  output logic        log_corrected_en,
  output logic        readout_request,
  output logic [7:0]  readout_index,
  output logic        mbist_valid,
  output logic [7:0]  mbist_address,
  output logic        mbist_write,
  output logic        mbist_background,
  output logic        mbist_enter,
  output logic        mbist_exit,
  output logic        write_stop,
  output logic        test_state
);

  localparam logic [2:0] OP_CONFIG = 3'd1;
  localparam logic [2:0] OP_LOG_READ = 3'd2;
  localparam logic [2:0] OP_STATUS = 3'd3;
  localparam logic [2:0] OP_MBIST_ENTER = 3'd4;
  localparam logic [2:0] OP_MBIST_OP = 3'd5;
  localparam logic [2:0] OP_MBIST_EXIT = 3'd6;

  // command register, forwarded east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_out_valid <= 1'b0;
    end else begin
      cmd_out_valid <= cmd_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_out_op <= cmd_in_op;
    cmd_out_chan <= cmd_in_chan;
    cmd_out_addr <= cmd_in_addr;
    cmd_out_data <= cmd_in_data;
  end

  // decode the registered command
  logic addressed;
  logic status_request;

  assign addressed = cmd_out_valid && (cmd_out_chan == chan_id);
  assign readout_request = addressed && (cmd_out_op == OP_LOG_READ);
  assign readout_index = cmd_out_addr;
  assign status_request = addressed && (cmd_out_op == OP_STATUS);
  assign mbist_enter = cmd_out_valid && (cmd_out_op == OP_MBIST_ENTER);
  assign mbist_valid = cmd_out_valid && (cmd_out_op == OP_MBIST_OP);
  assign mbist_exit = cmd_out_valid && (cmd_out_op == OP_MBIST_EXIT);
  assign mbist_address = cmd_out_addr;
  assign mbist_write = cmd_out_data[0];
  assign mbist_background = cmd_out_data[1];

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_corrected_en <= 1'b1;
    end else if (cmd_out_valid && (cmd_out_op == OP_CONFIG)) begin
      log_corrected_en <= cmd_out_data[0];
    end
  end

  // Refuse writes from MBIST entry. Enter the test state only after both write
  // paths have been idle for REPORT_WAIT cycles, so that a report that the
  // stack makes up to 48 cycles after the last transfer is judged before it.
  // A report in the wait starts a recovery, and the wait begins again after it.
  localparam logic [5:0] REPORT_WAIT = 6'd50;

  logic       entering;
  logic [5:0] idle_cycles;
  logic       report_window_over;

  assign report_window_over = entering && write_idle && (idle_cycles == REPORT_WAIT - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || !entering || !write_idle) begin
      idle_cycles <= 6'd0;
    end else begin
      idle_cycles <= idle_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_exit) begin
      entering <= 1'b0;
      test_state <= 1'b0;
    end else if (report_window_over) begin
      entering <= 1'b0;
      test_state <= 1'b1;
    end else if (mbist_enter) begin
      entering <= !test_state;
    end
  end

  assign write_stop = entering || test_state;

  // responses, own before forwarded
  logic [63:0] status_word;

  assign status_word = {49'd0, test_state, mbist_fail, log_wrap, log_write_pointer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= readout_valid || status_request || rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_valid) begin
      rsp_out_data <= readout_data;
    end else if (status_request) begin
      rsp_out_data <= status_word;
    end else begin
      rsp_out_data <= rsp_in_data;
    end
  end

  // events, own slot replaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_event <= 88'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (chan_id == 3'(slot)) begin
          rsp_out_event[11*slot +: 11] <= {test_state, events1, events0};
        end else begin
          rsp_out_event[11*slot +: 11] <= rsp_in_event[11*slot +: 11];
        end
      end
    end
  end

endmodule
