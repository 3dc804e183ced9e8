// Error record of one pseudo-channel

module error_record #(
  parameter logic PSEUDO_CHANNEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_state,
  input  logic         log_corrected_en,
  input  logic [15:0]  timestamp,

  input  logic         ctl_rd_valid,
  input  logic         ctl_rd_ready,
  input  logic [23:0]  outcome_syndrome,
  input  logic [5:0]   outcome_position,
  input  logic [1:0]   outcome_severity,
  input  logic         outcome_corrected,
  input  logic         outcome_due,
  input  logic         outcome_poisoned,
  input  logic         outcome_poison_codeword,
  input  logic         test_drop,

  input  logic         report_valid,
  input  logic         report_accepted,
  input  logic         report_fatal,
  input  logic [5:0]   report_slot,
  input  logic         replay_parity_error,

  output logic         record_valid,
  output logic [63:0]  record,
  output logic         event_corrected,
  output logic         event_poisoned,
  output logic         event_link_retry,
  output logic         event_overrun
);

  // flags of this cycle
  logic overrun;
  logic corrected;
  logic due;
  logic poisoned;
  logic poison_codeword;
  logic make_record;

  assign overrun = ctl_rd_valid && !ctl_rd_ready;
  assign corrected = ctl_rd_valid && outcome_corrected;
  assign due = ctl_rd_valid && outcome_due;
  assign poisoned = ctl_rd_valid && outcome_poisoned;
  assign poison_codeword = ctl_rd_valid && outcome_poison_codeword;

  // Log no report in the test state, where the log is under test. A read
  // returned in its first cycle was loaded before it and keeps its record.
  logic report_logged;
  logic fatal_logged;

  assign report_logged = report_valid && !test_state;
  assign fatal_logged = report_fatal && !test_state;
  assign make_record = (corrected && log_corrected_en) || due || poisoned || poison_codeword || overrun
                     || replay_parity_error || report_accepted || fatal_logged;

  // assemble the record
  logic [63:0] next_record;

  always_comb begin
    next_record = 64'd0;
    next_record[63:48] = timestamp;
    next_record[23:18] = 6'd63;
    if (ctl_rd_valid) begin
      next_record[47:24] = outcome_syndrome;
      next_record[23:18] = outcome_position;
      next_record[17:16] = outcome_severity;
    end
    if (report_logged) begin
      next_record[15:10] = report_slot;
    end
    next_record[9] = PSEUDO_CHANNEL;
    next_record[8] = replay_parity_error;
    next_record[7] = fatal_logged;
    next_record[6] = report_accepted;
    next_record[5] = overrun;
    next_record[4] = poison_codeword;
    next_record[3] = poisoned;
    next_record[2] = due;
    next_record[1] = corrected;
    next_record[0] = 1'b1;
  end

  // record register
  logic record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= make_record;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (make_record),
    .test_en   (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= next_record;
  end

  // event pulses
  assign event_corrected = corrected;
  assign event_poisoned = poisoned;
  assign event_link_retry = report_valid;
  assign event_overrun = overrun || test_drop;

endmodule
