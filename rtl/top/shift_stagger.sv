// Shift stagger and group clocks

module shift_stagger (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clock,
  output logic [3:0] scan_enable_group,
  output logic       scan_phase
);

  typedef enum logic [2:0] {
    FUNC,
    CLOSING,
    SETTLE,
    SHIFT,
    CAPTURE,
    IDLE
  } state_t;

  typedef enum logic [1:0] {
    TARGET_FUNC,
    TARGET_SHIFT,
    TARGET_CAPTURE,
    TARGET_IDLE
  } target_t;

  // Closed cycles after a switch of the enables or delay selects, so that they
  // have one whole 5 ns shift period to cross the strip before the next pulse.
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  // reset, direct from core_rst_n in test mode
  logic stagger_rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (stagger_rst_n)
  );

  // synchronize scan enable
  logic shift_request;

  sync_cell #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk   (core_clk),
    .rst_n (stagger_rst_n),
    .d     (scan_en),
    .q     (shift_request)
  );

  // decide the mode after the closing gap
  state_t     state;
  target_t    target;
  logic [1:0] count;
  logic       capture_armed;
  logic [2:0] phase;
  logic [3:0] gate_enable;
  logic [3:1] delay_select;
  target_t    closing_target;

  always_comb begin
    if (!test_mode) begin
      closing_target = TARGET_FUNC;
    end else if (shift_request) begin
      closing_target = TARGET_SHIFT;
    end else if (capture_armed) begin
      closing_target = TARGET_CAPTURE;
    end else begin
      closing_target = TARGET_IDLE;
    end
  end

  // step the stagger state
  state_t     next_state;
  target_t    next_target;
  logic [1:0] next_count;
  logic       next_capture_armed;
  logic [2:0] next_phase;
  logic [3:0] next_gate_enable;
  logic [3:1] next_delay_select;
  logic [3:0] next_scan_enable;

  always_comb begin
    next_state = state;
    next_target = target;
    next_count = count;
    next_capture_armed = capture_armed;
    next_phase = phase;
    next_gate_enable = gate_enable;
    next_delay_select = delay_select;
    next_scan_enable = scan_enable_group;

    case (state)
      FUNC: begin
        if (test_mode) begin
          next_state = CLOSING;
          next_count = 2'd0;
          next_capture_armed = 1'b0;
          next_gate_enable = 4'b0000;
        end
      end

      // Switch only after two closed cycles, so that the last pulse has left
      // the longest delay string before its mux select moves.
      CLOSING: begin
        next_gate_enable = 4'b0000;
        if (count == 2'd0) begin
          next_count = 2'd1;
        end else begin
          next_state = SETTLE;
          next_target = closing_target;
          next_count = 2'd0;
          next_capture_armed = 1'b0;
          next_delay_select = {3{closing_target == TARGET_SHIFT}};
          next_scan_enable = {4{closing_target == TARGET_SHIFT}};
        end
      end

      SETTLE: begin
        next_phase = 3'd0;
        if (count != SETTLE_LAST) begin
          next_count = count + 2'd1;
        end else begin
          next_count = 2'd0;
          case (target)
            TARGET_FUNC: begin
              next_state = FUNC;
              next_gate_enable = 4'b1111;
            end
            TARGET_SHIFT: begin
              next_state = SHIFT;
              next_gate_enable = 4'b0001;
            end
            TARGET_CAPTURE: begin
              next_state = CAPTURE;
              next_gate_enable = 4'b1111;
            end
            default: begin
              next_state = IDLE;
              next_gate_enable = 4'b0000;
            end
          endcase
        end
      end

      SHIFT: begin
        if (phase != 3'd4) begin
          next_phase = phase + 3'd1;
          next_gate_enable = {gate_enable[2:0], 1'b0};
        end else if (test_mode && shift_request) begin
          next_phase = 3'd0;
          next_gate_enable = 4'b0001;
        end else begin
          next_state = CLOSING;
          next_count = 2'd1;
          next_capture_armed = test_mode;
          next_gate_enable = 4'b0000;
        end
      end

      CAPTURE: begin
        if (count == 2'd0) begin
          next_count = 2'd1;
        end else begin
          next_state = IDLE;
          next_count = 2'd0;
          next_gate_enable = 4'b0000;
        end
      end

      IDLE: begin
        if (!test_mode || shift_request) begin
          next_state = CLOSING;
          next_count = 2'd1;
        end
      end

      default: begin
        next_state = CLOSING;
        next_count = 2'd0;
        next_gate_enable = 4'b0000;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!stagger_rst_n) begin
      state <= FUNC;
      target <= TARGET_FUNC;
      count <= 2'd0;
      capture_armed <= 1'b0;
      phase <= 3'd0;
      gate_enable <= 4'b1111;
      delay_select <= 3'b000;
      scan_enable_group <= 4'b0000;
    end else begin
      state <= next_state;
      target <= next_target;
      count <= next_count;
      capture_armed <= next_capture_armed;
      phase <= next_phase;
      gate_enable <= next_gate_enable;
      delay_select <= next_delay_select;
      scan_enable_group <= next_scan_enable;
    end
  end

  // Every gate is closed at the edge before a switch, at the switch and at the
  // four edges after it. This is the proof for the 5-cycle multicycle path from
  // the enable and select registers to the flops of every group. A reset in test
  // mode restarts the stagger with the gates open, so core_rst_n must stay high
  // from the rise of scan_en to the end of capture.
  logic switching;

  assign switching = stagger_rst_n
                     && ((next_scan_enable != scan_enable_group) || (next_delay_select != delay_select));

  property quiet_switch;
    @(posedge core_clk) disable iff (!stagger_rst_n)
      switching |-> (gate_enable == 4'b0000) && ($past(gate_enable) == 4'b0000);
  endproperty

  property quiet_settle;
    @(posedge core_clk) disable iff (!stagger_rst_n)
      ($past(switching, 1)
        || ($past(switching, 2) && $past(stagger_rst_n, 1))
        || ($past(switching, 3) && $past(stagger_rst_n, 2) && $past(stagger_rst_n, 1))
        || ($past(switching, 4) && $past(stagger_rst_n, 3) && $past(stagger_rst_n, 2) && $past(stagger_rst_n, 1)))
        |-> (gate_enable == 4'b0000);
  endproperty

  assert property (quiet_switch);
  assert property (quiet_settle);

  // Whenever the gates pulse together (func, capture or reset), the group
  // enables and delay selects are low. This backs the case analysis on the
  // scan flops' enables and the disabled delayed mux legs outside shift.
  property unstaggered_pulse;
    @(posedge core_clk) disable iff (!stagger_rst_n)
      (gate_enable == 4'b1111) |-> (scan_enable_group == 4'b0000) && (delay_select == 3'b000);
  endproperty

  // Through shift the enables and delay selects are high, which backs the
  // disabled bypass legs in shift.
  property staggered_pulse;
    @(posedge core_clk) disable iff (!stagger_rst_n)
      (state == SHIFT) |-> (scan_enable_group == 4'b1111) && (delay_select == 3'b111);
  endproperty

  assert property (unstaggered_pulse);
  assert property (staggered_pulse);

  // Tie each gate's test enable low, because a gate forced open in test mode
  // would shift every group on the same edge.
  logic gate_clock_g0;
  logic gate_clock_g1;
  logic gate_clock_g2;
  logic gate_clock_g3;

  clock_gate u_gate_g0 (
    .clk       (core_clk),
    .enable    (gate_enable[0]),
    .test_en   (1'b0),
    .gated_clk (gate_clock_g0)
  );

  clock_gate u_gate_g1 (
    .clk       (core_clk),
    .enable    (gate_enable[1]),
    .test_en   (1'b0),
    .gated_clk (gate_clock_g1)
  );

  clock_gate u_gate_g2 (
    .clk       (core_clk),
    .enable    (gate_enable[2]),
    .test_en   (1'b0),
    .gated_clk (gate_clock_g2)
  );

  clock_gate u_gate_g3 (
    .clk       (core_clk),
    .enable    (gate_enable[3]),
    .test_en   (1'b0),
    .gated_clk (gate_clock_g3)
  );

  // shift-only delay steps
  logic delayed_clock_g1;
  logic delayed_clock_g2_s0;
  logic delayed_clock_g2;
  logic delayed_clock_g3_s0;
  logic delayed_clock_g3_s1;
  logic delayed_clock_g3;

  delay_step u_delay_g1_s0 (
    .clk_in  (gate_clock_g1),
    .clk_out (delayed_clock_g1)
  );

  delay_step u_delay_g2_s0 (
    .clk_in  (gate_clock_g2),
    .clk_out (delayed_clock_g2_s0)
  );

  delay_step u_delay_g2_s1 (
    .clk_in  (delayed_clock_g2_s0),
    .clk_out (delayed_clock_g2)
  );

  delay_step u_delay_g3_s0 (
    .clk_in  (gate_clock_g3),
    .clk_out (delayed_clock_g3_s0)
  );

  delay_step u_delay_g3_s1 (
    .clk_in  (delayed_clock_g3_s0),
    .clk_out (delayed_clock_g3_s1)
  );

  delay_step u_delay_g3_s2 (
    .clk_in  (delayed_clock_g3_s1),
    .clk_out (delayed_clock_g3)
  );

  // group clock muxes, delayed path in shift only
  AO22x2_ASAP7_75t_R u_mux_g1 (
    .A1 (gate_clock_g1),
    .A2 (~delay_select[1]),
    .B1 (delayed_clock_g1),
    .B2 (delay_select[1]),
    .Y  (group_clock[1])
  );

  AO22x2_ASAP7_75t_R u_mux_g2 (
    .A1 (gate_clock_g2),
    .A2 (~delay_select[2]),
    .B1 (delayed_clock_g2),
    .B2 (delay_select[2]),
    .Y  (group_clock[2])
  );

  AO22x2_ASAP7_75t_R u_mux_g3 (
    .A1 (gate_clock_g3),
    .A2 (~delay_select[3]),
    .B1 (delayed_clock_g3),
    .B2 (delay_select[3]),
    .Y  (group_clock[3])
  );

  assign group_clock[0] = gate_clock_g0;

  // Toggle the phase marker at every group 0 shift edge
  // The marker runs on group 0's own clock, so that it is timed against
  // shift_g0 like the chains of group 0. The group enable is low at every
  // capture pulse and in func, which clears it there.
  always_ff @(posedge gate_clock_g0) begin
    if (!stagger_rst_n) begin
      scan_phase <= 1'b0;
    end else begin
      scan_phase <= scan_enable_group[0] && !scan_phase;
    end
  end

endmodule
