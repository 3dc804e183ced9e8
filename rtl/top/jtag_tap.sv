// IEEE 1149.1 test access port

module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_start_request,
  input  logic        mbist_start_acknowledge,
  input  logic [1:0]  mbist_run_state,
  input  logic [39:0] mbist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  localparam logic [31:0] ID_VALUE = 32'h0ECC_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // controller
  state_t state;
  state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // synchronize core status
  logic       acknowledge_synced;
  logic [1:0] run_state_synced;
  logic       running_synced;
  logic       done_synced;

  sync_cell #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({mbist_start_acknowledge, mbist_run_state}),
    .q     ({acknowledge_synced, run_state_synced})
  );

  // The run state is Gray coded, so each sample is a state that the controller was in.
  assign running_synced = (run_state_synced == 2'b01);
  assign done_synced = (run_state_synced == 2'b11);

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck) begin
    if (!rst_n || (state == TEST_LOGIC_RESET)) begin
      instruction <= IR_IDCODE;
      instruction_shift <= 4'b0001;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: instruction_shift <= instruction_shift;
      endcase
    end
  end

  // data registers, one shift register for all
  logic        select_idcode;
  logic        select_status;
  logic        select_start;
  logic [41:0] data_shift;
  logic [41:0] status_word;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_status = (instruction == IR_MBIST_STATUS);
  assign select_start = (instruction == IR_MBIST_START);

  // The fail bits change only while MBIST runs, and a core reset keeps them, so they are read only beside done.
  assign status_word = {mbist_fail & {40{done_synced}}, running_synced, done_synced};

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      data_shift <= 42'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {10'd0, ID_VALUE};
      end else if (select_status) begin
        data_shift <= status_word;
      end else begin
        data_shift <= 42'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_status) begin
        data_shift <= {tdi, data_shift[41:1]};
      end else if (select_idcode) begin
        data_shift[31:0] <= {tdi, data_shift[31:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // start MBIST at Update-DR
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      mbist_start_request <= 1'b0;
    end else if (acknowledge_synced) begin
      mbist_start_request <= 1'b0;
    end else if ((state == UPDATE_DR) && select_start && data_shift[0]) begin
      mbist_start_request <= 1'b1;
    end
  end

  // drive TDO from the falling edge
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
