// Link retry controller

module retry_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       phy_wrerr,
  input  logic [5:0] phy_wrerr_ptr,

  input  logic       accept_valid,
  input  logic       check_valid,
  input  logic [5:0] check_slot,
  output logic [5:0] alloc_slot,

  input  logic       write_stop,
  input  logic       test_state,
  input  logic       mbist_exit,

  output logic       ctl_wr_ready,
  output logic       ctl_wr_retry,

  output logic       replay_read,
  output logic [5:0] replay_read_slot,
  output logic       replay_load,
  output logic [5:0] replay_load_slot,

  output logic       report_valid,
  output logic       report_accepted,
  output logic       report_fatal,
  output logic [5:0] report_slot,
  output logic       write_idle
);

  localparam logic [5:0] WINDOW = 6'd52;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REPLAY
  } phase_t;

  // PHY input register for link reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= phy_wrerr;
    end
  end

  always_ff @(posedge clk) begin
    report_slot <= phy_wrerr_ptr;
  end

  // slot state
  logic [5:0]  write_pointer;
  logic [63:0] slot_valid;
  logic [1:0]  replay_count [64];

  assign alloc_slot = write_pointer;

  function automatic logic [5:0] age(input logic [5:0] pointer, input logic [5:0] slot);
    return pointer - 6'd1 - slot;
  endfunction

  // judge the registered report
  logic [5:0] report_age;

  assign report_age = age(write_pointer, report_slot);
  assign report_accepted = report_valid && !test_state && slot_valid[report_slot]
                         && (report_age <= WINDOW) && (replay_count[report_slot] != 2'd2);
  assign report_fatal = report_valid && !report_accepted;

  // replay sequence
  phase_t     phase;
  phase_t     next_phase;
  logic [5:0] read_pointer;
  logic [5:0] next_read_pointer;
  logic       drained;
  logic       older;
  logic [5:0] drain_start;

  assign drained = !accept_valid && !check_valid;

  // A pointer that has passed the last slot counts as newer than every slot.
  assign older = (read_pointer == write_pointer) || (report_age > age(write_pointer, read_pointer));

  assign drain_start = (report_accepted && (report_age > age(write_pointer, read_pointer))) ? report_slot : read_pointer;

  always_comb begin
    next_phase = phase;
    next_read_pointer = read_pointer;
    replay_read = 1'b0;
    replay_read_slot = read_pointer;
    case (phase)
      IDLE: begin
        if (report_accepted) begin
          next_phase = DRAIN;
          next_read_pointer = report_slot;
        end
      end
      DRAIN: begin
        next_read_pointer = drain_start;
        if (drained) begin
          next_phase = REPLAY;
          replay_read = 1'b1;
          replay_read_slot = drain_start;
          next_read_pointer = drain_start + 6'd1;
        end
      end
      default: begin
        if (read_pointer != write_pointer) begin
          replay_read = 1'b1;
          next_read_pointer = read_pointer + 6'd1;
        end else if (!replay_load && !(report_accepted && older)) begin
          next_phase = IDLE;
        end
        if (report_accepted && older) begin
          next_read_pointer = report_slot;
        end
      end
    endcase
  end

  logic ready_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      read_pointer <= 6'd0;
      replay_load <= 1'b0;
      ready_register <= 1'b0;
      ctl_wr_retry <= 1'b0;
    end else begin
      phase <= next_phase;
      read_pointer <= next_read_pointer;
      replay_load <= replay_read;
      ready_register <= (next_phase == IDLE) && !write_stop;
      ctl_wr_retry <= (next_phase != IDLE);
    end
  end

  // Gate the ready with the reset, which asserts at once, while the register
  // clears only at the next edge and would hand a write over at that edge.
  assign ctl_wr_ready = ready_register && rst_n;

  always_ff @(posedge clk) begin
    if (replay_read) begin
      replay_load_slot <= replay_read_slot;
    end
  end

  // allocate, mark written, count replays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (accept_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_exit) begin
      slot_valid <= '0;
    end else if (check_valid) begin
      slot_valid[check_slot] <= 1'b1;
    end
  end

  // A write clears its slot's count after any report for the old content.
  always_ff @(posedge clk) begin
    if (report_accepted) begin
      replay_count[report_slot] <= replay_count[report_slot] + 2'd1;
    end
    if (check_valid) begin
      replay_count[check_slot] <= 2'd0;
    end
  end

  assign write_idle = !ctl_wr_ready && drained && (phase == IDLE) && !replay_load && !report_valid;

  // hazards ruled out by the drain and the window
  replay_inside_window: assert property (@(posedge clk) disable iff (!rst_n)
    (phase == REPLAY) |-> ((read_pointer == write_pointer) || (age(write_pointer, read_pointer) <= WINDOW)));
  no_allocation_in_replay: assert property (@(posedge clk) disable iff (!rst_n)
    (phase == REPLAY) |-> !accept_valid);

endmodule
