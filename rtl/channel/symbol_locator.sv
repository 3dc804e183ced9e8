// Single-symbol locator and correction

module symbol_locator (
  input  logic [7:0]   syndrome0,
  input  logic [7:0]   syndrome1,
  input  logic [7:0]   syndrome2,
  input  logic [255:0] data,
  output logic [255:0] corrected_data,
  output logic         correctable,
  output logic         uncorrectable,
  output logic [5:0]   position
);

  localparam int SYMBOLS = 35;

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // alpha^i for i = 0..34
  function automatic logic [SYMBOLS*8-1:0] alpha_table();
    logic [SYMBOLS*8-1:0] table_value;
    logic [7:0] value;
    value = 8'h01;
    for (int index = 0; index < SYMBOLS; index++) begin
      table_value[8*index +: 8] = value;
      value = gf_multiply(value, 8'h02);
    end
    return table_value;
  endfunction

  localparam logic [SYMBOLS*8-1:0] ALPHA_POWERS = alpha_table();

  // compare both syndrome ratios at every position
  logic [SYMBOLS-1:0] match;

  always_comb begin
    for (int index = 0; index < SYMBOLS; index++) begin
      match[index] = (syndrome1 == gf_multiply(syndrome0, ALPHA_POWERS[8*index +: 8]))
                   && (syndrome2 == gf_multiply(syndrome1, ALPHA_POWERS[8*index +: 8]));
    end
  end

  // classify the syndrome
  logic syndrome_zero;
  logic value_nonzero;

  assign syndrome_zero = ({syndrome0, syndrome1, syndrome2} == 24'h000000);
  assign value_nonzero = (syndrome0 != 8'h00);
  assign correctable = value_nonzero && (match != '0);
  assign uncorrectable = !syndrome_zero && !correctable;

  // encode the matching position
  logic [5:0] encoded;

  always_comb begin
    encoded = 6'd0;
    for (int index = 0; index < SYMBOLS; index++) begin
      encoded |= match[index] ? 6'(index) : 6'd0;
    end
  end

  assign position = correctable ? encoded : 6'd63;

  // Flip each data symbol by S0 where it matches. With S0 = 0 a match adds nothing, so
  // the correction needs no qualification by the outcome.
  always_comb begin
    for (int symbol = 0; symbol < 32; symbol++) begin
      for (int beat = 0; beat < 8; beat++) begin
        corrected_data[32*beat + symbol] = data[32*beat + symbol] ^ (match[symbol + 3] & syndrome0[beat]);
      end
    end
  end

endmodule
