// Correction budget arbiter

module budget_arbiter (
  input  logic         correctable,
  input  logic         uncorrectable,
  input  logic [1:0]   severity,
  input  logic [255:0] corrected_data,
  output logic [255:0] read_data,
  output logic [1:0]   status,
  output logic         corrected,
  output logic         poisoned,
  output logic         poison_codeword
);

  localparam logic [1:0] STATUS_DATA = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_POISONED = 2'b10;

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

  localparam logic [255:0] POISON_DATA = poison_pattern();

  // weigh decoder outcome against stack severity
  logic refused;

  assign refused = uncorrectable || (severity == 2'b11);
  assign poison_codeword = !refused && (corrected_data == POISON_DATA);
  assign poisoned = refused || poison_codeword;
  assign corrected = correctable && !poisoned;

  always_comb begin
    if (poisoned) begin
      status = STATUS_POISONED;
    end else if (correctable) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_DATA;
    end
  end

  // Select on the refusal alone. Data that matched the pattern already equals it, so the wide
  // compare stays out of the mux select.
  assign read_data = refused ? POISON_DATA : corrected_data;

endmodule
