// Write path of one pseudo-channel

module write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         ctl_wr_valid,
  input  logic         ctl_wr_ready,
  input  logic [255:0] ctl_wr_data,
  input  logic         ctl_wr_poison,

  input  logic [5:0]   alloc_slot,
  output logic         accept_valid,
  output logic         check_valid,
  output logic [5:0]   check_slot,
  output logic [255:0] check_data,
  output logic [23:0]  check_ecc,
  output logic [3:0]   check_parity,

  input  logic         replay_load,
  input  logic [5:0]   replay_slot,
  input  logic [255:0] replay_data,
  input  logic [23:0]  replay_ecc,
  input  logic         replay_parity_error,
  output logic         replay_poisoned,

  output logic         phy_wrdata_en,
  output logic [255:0] phy_wrdata,
  output logic [23:0]  phy_wrecc,
  output logic [5:0]   phy_wrptr,
  output logic         phy_wrreplay
);

  // data symbol j = 0xB5 ^ j, one line per symbol
  function automatic logic [255:0] poison_pattern();
    logic [255:0] pattern;
    logic [7:0] value;
    for (int symbol = 0; symbol < 32; symbol++) begin
      value = 8'hB5 ^ 8'(symbol);
      for (int beat = 0; beat < 8; beat++) begin
        pattern[32*beat + symbol] = value[beat];
      end
    end
    return pattern;
  endfunction

  // check symbols 0x08, 0xE4, 0xEC on the ECC lines
  function automatic logic [23:0] poison_check();
    logic [23:0] lines;
    logic [7:0] value [3];
    value[0] = 8'h08;
    value[1] = 8'hE4;
    value[2] = 8'hEC;
    for (int check = 0; check < 3; check++) begin
      for (int beat = 0; beat < 8; beat++) begin
        lines[3*beat + check] = value[check][beat];
      end
    end
    return lines;
  endfunction

  localparam logic [255:0] POISON_DATA = poison_pattern();
  localparam logic [23:0] POISON_ECC = poison_check();

  // controller input register
  logic         accept;
  logic         input_clk;
  logic [255:0] input_data;
  logic         input_poison;

  assign accept = ctl_wr_valid && ctl_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= accept;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= ctl_wr_data;
    input_poison <= ctl_wr_poison;
  end

  // check register
  logic [23:0]  encoded_ecc;
  logic [255:0] next_data;
  logic [23:0]  next_ecc;
  logic [3:0]   next_parity;
  logic         check_clk;

  rs_encoder u_rs_encoder (
    .data (input_data),
    .ecc  (encoded_ecc)
  );

  assign next_data = input_poison ? POISON_DATA : input_data;
  assign next_ecc = input_poison ? POISON_ECC : encoded_ecc;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      next_parity[quarter] = ^next_data[64*quarter +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept_valid;
    end
  end

  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (accept_valid),
    .test_en   (test_mode),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_data <= next_data;
    check_ecc <= next_ecc;
    check_parity <= next_parity;
    check_slot <= alloc_slot;
  end

  // PHY output register, loaded by a new write or a replayed one
  logic         output_load;
  logic         output_clk;
  logic [255:0] next_wrdata;
  logic [23:0]  next_wrecc;

  assign output_load = check_valid || replay_load;
  assign replay_poisoned = replay_load && replay_parity_error;

  always_comb begin
    if (replay_poisoned) begin
      next_wrdata = POISON_DATA;
      next_wrecc = POISON_ECC;
    end else if (replay_load) begin
      next_wrdata = replay_data;
      next_wrecc = replay_ecc;
    end else begin
      next_wrdata = check_data;
      next_wrecc = check_ecc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_wrdata_en <= 1'b0;
      phy_wrptr <= 6'd0;
      phy_wrreplay <= 1'b0;
    end else begin
      phy_wrdata_en <= output_load;
      phy_wrreplay <= replay_load;
      if (output_load) begin
        phy_wrptr <= replay_load ? replay_slot : check_slot;
      end
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_en   (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    phy_wrdata <= next_wrdata;
    phy_wrecc <= next_wrecc;
  end

  // The drain empties this stage before the first replay read.
  replay_after_drain: assert property (@(posedge clk) disable iff (!rst_n) !(replay_load && check_valid));

endmodule
