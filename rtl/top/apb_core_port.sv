// Core side of the APB registers

module apb_core_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [2:0]  request_target,
  input  logic        request_write,
  input  logic        request_value,
  input  logic        request_strobe,
  input  logic [2:0]  request_channel,
  input  logic [7:0]  request_index,
  input  logic [3:0]  request_counter_pc,
  input  logic [2:0]  request_counter_kind,
  output logic        acknowledge,
  output logic        response_error,
  output logic [63:0] response_data,

  output logic        log_corrected_en,
  output logic        config_valid,
  input  logic        config_grant,

  output logic        counter_clear,
  output logic [3:0]  counter_pc,
  output logic [2:0]  counter_kind,
  input  logic [31:0] counter_data,

  output logic        readout_start,
  output logic        readout_status,
  output logic [2:0]  readout_channel,
  output logic [7:0]  readout_index,
  input  logic        readout_done,
  input  logic        readout_error,
  input  logic [63:0] readout_data
);

  localparam logic [2:0] TARGET_CTRL = 3'd0;
  localparam logic [2:0] TARGET_CLEAR = 3'd1;
  localparam logic [2:0] TARGET_LOG_DATA = 3'd2;
  localparam logic [2:0] TARGET_LOG_STATUS = 3'd3;

  // receive requests
  logic start;
  logic orphan;
  logic complete;

  handshake_receiver u_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .complete    (complete),
    .start       (start),
    .orphan      (orphan),
    .acknowledge (acknowledge)
  );

  // capture the request fields
  logic [2:0] target;
  logic       write;
  logic       value;
  logic       strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= TARGET_CTRL;
      write <= 1'b0;
      value <= 1'b0;
      strobe <= 1'b0;
      readout_channel <= 3'd0;
      readout_index <= 8'd0;
      counter_pc <= 4'd0;
      counter_kind <= 3'd0;
    end else if (start) begin
      target <= request_target;
      write <= request_write;
      value <= request_value;
      strobe <= request_strobe;
      readout_channel <= request_channel;
      readout_index <= request_index;
      counter_pc <= request_counter_pc;
      counter_kind <= request_counter_kind;
    end
  end

  // execute
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    COUNT_WAIT,
    READOUT
  } state_t;

  state_t      state;
  logic        count_wait;
  logic        respond;
  logic        respond_error;
  logic [63:0] respond_data;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 64'd0;
    case (state)
      EXECUTE: begin
        respond = (target == TARGET_CTRL) || (target == TARGET_CLEAR);
        respond_data = {63'd0, log_corrected_en && !write};
      end
      COUNT_WAIT: begin
        respond = count_wait;
        respond_data = {32'd0, counter_data};
      end
      READOUT: begin
        respond = readout_done;
        respond_error = readout_error;
        respond_data = readout_data;
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  assign complete = respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count_wait <= 1'b0;
      readout_start <= 1'b0;
      readout_status <= 1'b0;
      counter_clear <= 1'b0;
      response_error <= 1'b0;
      response_data <= 64'd0;
    end else begin
      readout_start <= 1'b0;
      counter_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if ((target == TARGET_CTRL) || (target == TARGET_CLEAR)) begin
            counter_clear <= (target == TARGET_CLEAR) && value && strobe;
            state <= IDLE;
          end else if ((target == TARGET_LOG_DATA) || (target == TARGET_LOG_STATUS)) begin
            readout_start <= 1'b1;
            readout_status <= (target == TARGET_LOG_STATUS);
            state <= READOUT;
          end else begin
            count_wait <= 1'b0;
            state <= COUNT_WAIT;
          end
        end

        COUNT_WAIT: begin
          count_wait <= 1'b1;
          if (count_wait) begin
            state <= IDLE;
          end
        end

        READOUT: begin
          if (readout_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (respond) begin
        response_error <= respond_error;
        response_data <= respond_data;
      end else if (orphan) begin
        response_error <= 1'b1;
        response_data <= 64'd0;
      end
    end
  end

  // control register and its broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_corrected_en <= 1'b1;
      config_valid <= 1'b0;
    end else if ((state == EXECUTE) && (target == TARGET_CTRL) && write) begin
      if (strobe) begin
        log_corrected_en <= value;
      end
      config_valid <= 1'b1;
    end else if (config_grant) begin
      config_valid <= 1'b0;
    end
  end

endmodule
