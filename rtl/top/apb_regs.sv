// APB register slave

module apb_regs (
  input  logic        pclk,
  input  logic        prst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,
  input  logic [1:0]  mbist_run_state,

  output logic        request,
  output logic [2:0]  request_target,
  output logic        request_write,
  output logic        request_value,
  output logic        request_strobe,
  output logic [2:0]  request_channel,
  output logic [7:0]  request_index,
  output logic [3:0]  request_counter_pc,
  output logic [2:0]  request_counter_kind,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [63:0] response_data
);

  localparam logic [2:0] TARGET_CTRL = 3'd0;
  localparam logic [2:0] TARGET_CLEAR = 3'd1;
  localparam logic [2:0] TARGET_LOG_DATA = 3'd2;
  localparam logic [2:0] TARGET_LOG_STATUS = 3'd3;
  localparam logic [2:0] TARGET_COUNT = 3'd4;

  localparam logic [31:0] ID_VALUE = 32'h5EC0_0100;

  // synchronize core status
  logic       acknowledge_synced;
  logic [1:0] run_state_synced;
  logic       running_synced;
  logic       done_synced;

  sync_cell #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({acknowledge, mbist_run_state}),
    .q     ({acknowledge_synced, run_state_synced})
  );

  // The run state is Gray coded, so each sample is a state that the controller was in.
  assign running_synced = (run_state_synced == 2'b01);
  assign done_synced = (run_state_synced == 2'b11);

  // bits without a meaning here
  logic [27:0] ignored_unused;

  assign ignored_unused = {apb_pprot, apb_paddr[1:0], apb_pstrb[3:2], apb_pwdata[31:16], apb_pwdata[7:3]};

  // decode the setup phase
  logic       setup;
  logic [9:0] word;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_clear;
  logic       is_log_sel;
  logic       is_log_data;
  logic       is_log_high;
  logic       is_log_status;
  logic       is_count;
  logic       is_core;
  logic       is_valid;
  logic       is_writable;
  logic       refused;
  logic       needs_core;

  assign setup = apb_psel && !apb_penable;
  assign word = apb_paddr[11:2];
  assign is_id = (word == 10'h000);
  assign is_ctrl = (word == 10'h001);
  assign is_status = (word == 10'h002);
  assign is_clear = (word == 10'h003);
  assign is_log_sel = (word == 10'h004);
  assign is_log_data = (word == 10'h005);
  assign is_log_high = (word == 10'h006);
  assign is_log_status = (word == 10'h007);
  assign is_count = (apb_paddr[11:10] == 2'b00) && (apb_paddr[9] != apb_paddr[8]) && (apb_paddr[4:2] <= 3'd4);
  assign is_core = is_ctrl || is_clear || is_log_data || is_log_status || is_count;
  assign is_valid = is_core || is_id || is_status || is_log_sel || is_log_high;

  assign is_writable = is_ctrl || is_clear || is_log_sel;
  assign refused = !is_valid || (apb_pwrite && !is_writable) || (is_core && !core_ready);

  // A read of CNT_CLEAR is answered here.
  assign needs_core = is_ctrl || (is_clear && apb_pwrite) || is_log_data || is_log_status || is_count;

  logic [2:0] setup_target;

  always_comb begin
    if (is_ctrl) begin
      setup_target = TARGET_CTRL;
    end else if (is_clear) begin
      setup_target = TARGET_CLEAR;
    end else if (is_log_data) begin
      setup_target = TARGET_LOG_DATA;
    end else if (is_log_status) begin
      setup_target = TARGET_LOG_STATUS;
    end else begin
      setup_target = TARGET_COUNT;
    end
  end

  // local read data
  logic [2:0]  log_channel;
  logic [7:0]  log_index;
  logic [31:0] log_data_high;
  logic [31:0] local_data;

  always_comb begin
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_status) begin
      local_data = {29'd0, done_synced, running_synced, !core_ready};
    end else if (is_log_sel) begin
      local_data = {16'd0, log_index, 5'd0, log_channel};
    end else if (is_log_high) begin
      local_data = log_data_high;
    end else begin
      local_data = 32'd0;
    end
  end

  // transfer state
  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        flushed;
  logic        access_ready;
  logic        access_error;
  logic [31:0] access_data;

  // A request goes out only once the handshake has been flushed after reset and the acknowledge is low. The
  // fields are loaded as it rises, from the bus, which the master holds through the access phase.
  logic handshake_free;
  logic load_request;

  assign handshake_free = flushed && !acknowledge_synced;
  assign load_request = handshake_free && (((state == IDLE) && setup && !refused && needs_core)
                                           || ((state == WAIT_CLEAR) && core_ready));

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request_target <= TARGET_CTRL;
      request_write <= 1'b0;
      request_value <= 1'b0;
      request_strobe <= 1'b0;
      request_channel <= 3'd0;
      request_index <= 8'd0;
      request_counter_pc <= 4'd0;
      request_counter_kind <= 3'd0;
    end else if (load_request) begin
      request_target <= setup_target;
      request_write <= apb_pwrite;
      request_value <= apb_pwdata[0];
      request_strobe <= apb_pstrb[0];
      request_channel <= log_channel;
      request_index <= log_index;
      request_counter_pc <= {apb_paddr[9], apb_paddr[7:5]};
      request_counter_kind <= apb_paddr[4:2];
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      request <= 1'b0;
      flushed <= 1'b0;
      access_ready <= 1'b0;
      access_error <= 1'b0;
      access_data <= 32'd0;
      log_channel <= 3'd0;
      log_index <= 8'd0;
      log_data_high <= 32'd0;
    end else begin
      access_ready <= 1'b0;
      access_error <= 1'b0;

      // Flush the handshake once after reset with a request of the reset fields, a CTRL read. The core may
      // still be serving an access that the reset cut, and its acknowledge then answers this request, not
      // the next access. A core reset leaves nothing in flight.
      if (!flushed) begin
        if (!core_ready) begin
          request <= 1'b0;
          flushed <= 1'b1;
        end else if (request && acknowledge_synced) begin
          request <= 1'b0;
          flushed <= 1'b1;
        end else if (!request && !acknowledge_synced) begin
          request <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (setup) begin
            if (refused) begin
              access_ready <= 1'b1;
              access_error <= 1'b1;
              access_data <= 32'd0;
            end else if (needs_core) begin
              if (load_request) begin
                request <= 1'b1;
                state <= WAIT_ACK;
              end else begin
                state <= WAIT_CLEAR;
              end
            end else begin
              access_ready <= 1'b1;
              access_data <= apb_pwrite ? 32'd0 : local_data;
              if (apb_pwrite && is_log_sel) begin
                if (apb_pstrb[0]) begin
                  log_channel <= apb_pwdata[2:0];
                end
                if (apb_pstrb[1]) begin
                  log_index <= apb_pwdata[15:8];
                end
              end
            end
          end
        end

        WAIT_CLEAR: begin
          if (!core_ready) begin
            access_ready <= 1'b1;
            access_error <= 1'b1;
            access_data <= 32'd0;
            state <= IDLE;
          end else if (load_request) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (acknowledge_synced) begin
            access_ready <= 1'b1;
            access_error <= response_error;
            access_data <= (request_write || response_error) ? 32'd0 : response_data[31:0];
            if ((request_target == TARGET_LOG_DATA) && !response_error) begin
              log_data_high <= response_data[63:32];
            end
            request <= 1'b0;
            state <= IDLE;
          end else if (!core_ready) begin
            access_ready <= 1'b1;
            access_error <= 1'b1;
            access_data <= 32'd0;
            request <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          request <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Quiet the bus outputs as soon as the reset asserts, not only from its first edge, so that no access
  // ends in reset.
  assign apb_pready = access_ready && prst_n;
  assign apb_pslverr = access_error && prst_n;
  assign apb_prdata = access_data & {32{prst_n}};

endmodule
