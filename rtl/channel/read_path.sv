// Read path of one pseudo-channel

module read_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_state,

  input  logic         phy_rddata_valid,
  input  logic [255:0] phy_rddata,
  input  logic [23:0]  phy_rdecc,
  input  logic [1:0]   phy_rdsev,

  output logic         ctl_rd_valid,
  output logic [255:0] ctl_rd_data,
  output logic [1:0]   ctl_rd_status,

  output logic [23:0]  outcome_syndrome,
  output logic [5:0]   outcome_position,
  output logic [1:0]   outcome_severity,
  output logic         outcome_corrected,
  output logic         outcome_due,
  output logic         outcome_poisoned,
  output logic         outcome_poison_codeword,
  output logic         test_drop
);

  // PHY input register
  logic         input_valid;
  logic         input_clk;
  logic [255:0] input_data;
  logic [23:0]  input_ecc;
  logic [1:0]   input_severity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= phy_rddata_valid;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (phy_rddata_valid),
    .test_en   (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= phy_rddata;
    input_ecc <= phy_rdecc;
    input_severity <= phy_rdsev;
  end

  // syndrome register
  logic [7:0]   next_syndrome0;
  logic [7:0]   next_syndrome1;
  logic [7:0]   next_syndrome2;
  logic         syndrome_valid;
  logic         syndrome_clk;
  logic [23:0]  syndrome;
  logic [255:0] syndrome_data;
  logic [1:0]   syndrome_severity;

  syndrome_calc u_syndrome_calc (
    .data      (input_data),
    .ecc       (input_ecc),
    .syndrome0 (next_syndrome0),
    .syndrome1 (next_syndrome1),
    .syndrome2 (next_syndrome2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= input_valid;
    end
  end

  clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (input_valid),
    .test_en   (test_mode),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome <= {next_syndrome0, next_syndrome1, next_syndrome2};
    syndrome_data <= input_data;
    syndrome_severity <= input_severity;
  end

  // corrected register
  logic [255:0] next_corrected_data;
  logic         next_correctable;
  logic         next_uncorrectable;
  logic [5:0]   next_position;
  logic         corrected_valid;
  logic         corrected_clk;
  logic [255:0] corrected_data;
  logic         corrected_correctable;
  logic         corrected_uncorrectable;
  logic [5:0]   corrected_position;
  logic [23:0]  corrected_syndrome;
  logic [1:0]   corrected_severity;

  symbol_locator u_symbol_locator (
    .syndrome0      (syndrome[23:16]),
    .syndrome1      (syndrome[15:8]),
    .syndrome2      (syndrome[7:0]),
    .data           (syndrome_data),
    .corrected_data (next_corrected_data),
    .correctable    (next_correctable),
    .uncorrectable  (next_uncorrectable),
    .position       (next_position)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= syndrome_valid;
    end
  end

  clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (syndrome_valid),
    .test_en   (test_mode),
    .gated_clk (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_data <= next_corrected_data;
    corrected_correctable <= next_correctable;
    corrected_uncorrectable <= next_uncorrectable;
    corrected_position <= next_position;
    corrected_syndrome <= syndrome;
    corrected_severity <= syndrome_severity;
  end

  // verdict register
  logic [255:0] next_read_data;
  logic [1:0]   next_status;
  logic         next_corrected;
  logic         next_poisoned;
  logic         next_poison_codeword;
  logic         verdict_valid;
  logic         verdict_clk;
  logic [255:0] verdict_data;
  logic [1:0]   verdict_status;
  logic         verdict_corrected;
  logic         verdict_due;
  logic         verdict_poisoned;
  logic         verdict_poison_codeword;
  logic [5:0]   verdict_position;
  logic [23:0]  verdict_syndrome;
  logic [1:0]   verdict_severity;

  budget_arbiter u_budget_arbiter (
    .correctable     (corrected_correctable),
    .uncorrectable   (corrected_uncorrectable),
    .severity        (corrected_severity),
    .corrected_data  (corrected_data),
    .read_data       (next_read_data),
    .status          (next_status),
    .corrected       (next_corrected),
    .poisoned        (next_poisoned),
    .poison_codeword (next_poison_codeword)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= corrected_valid;
    end
  end

  clock_gate u_verdict_gate (
    .clk       (clk),
    .enable    (corrected_valid),
    .test_en   (test_mode),
    .gated_clk (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_data <= next_read_data;
    verdict_status <= next_status;
    verdict_corrected <= next_corrected;
    verdict_due <= corrected_uncorrectable;
    verdict_poisoned <= next_poisoned;
    verdict_poison_codeword <= next_poison_codeword;
    verdict_position <= corrected_position;
    verdict_syndrome <= corrected_syndrome;
    verdict_severity <= corrected_severity;
  end

  // controller output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rd_valid <= 1'b0;
      ctl_rd_status <= 2'b00;
      test_drop <= 1'b0;
    end else begin
      ctl_rd_valid <= verdict_valid && !test_state;
      test_drop <= verdict_valid && test_state;
      if (verdict_valid && !test_state) begin
        ctl_rd_status <= verdict_status;
      end
    end
  end

  // A read dropped in the test state leaves the controller outputs as they were.
  logic output_load;

  assign output_load = verdict_valid && !test_state;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_en   (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ctl_rd_data <= verdict_data;
  end

  // outcome of every read, dropped or not, for its events
  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      outcome_corrected <= verdict_corrected;
      outcome_due <= verdict_due;
      outcome_poisoned <= verdict_poisoned;
      outcome_poison_codeword <= verdict_poison_codeword;
      outcome_position <= verdict_position;
      outcome_syndrome <= verdict_syndrome;
      outcome_severity <= verdict_severity;
    end
  end

endmodule
