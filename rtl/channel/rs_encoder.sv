// Reed-Solomon check symbol encoder

module rs_encoder (
  input  logic [255:0] data,
  output logic [23:0]  ecc
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = 8;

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

  // x^(3+j) mod g(x) for each data symbol j, as {c2, c1, c0}
  function automatic logic [32*24-1:0] remainder_table();
    logic [32*24-1:0] table_value;
    logic [7:0] remainder0;
    logic [7:0] remainder1;
    logic [7:0] remainder2;
    logic [7:0] leading;
    remainder0 = 8'h08;
    remainder1 = 8'h0E;
    remainder2 = 8'h07;
    for (int symbol = 0; symbol < 32; symbol++) begin
      table_value[24*symbol +: 24] = {remainder2, remainder1, remainder0};
      leading = remainder2;
      remainder2 = remainder1 ^ gf_multiply(leading, 8'h07);
      remainder1 = remainder0 ^ gf_multiply(leading, 8'h0E);
      remainder0 = gf_multiply(leading, 8'h08);
    end
    return table_value;
  endfunction

  localparam logic [32*24-1:0] REMAINDERS = remainder_table();

  // gather data symbols from lines
  logic [7:0] symbol [32];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      for (int beat = 0; beat < 8; beat++) begin
        symbol[index][beat] = data[32*beat + index];
      end
    end
  end

  // partial sums per symbol group
  logic [7:0] partial [GROUPS][3];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int check = 0; check < 3; check++) begin
        partial[group][check] = 8'h00;
        for (int member = 0; member < GROUP_SIZE; member++) begin
          partial[group][check] ^= gf_multiply(symbol[GROUP_SIZE*group + member],
                                               REMAINDERS[24*(GROUP_SIZE*group + member) + 8*check +: 8]);
        end
      end
    end
  end

  // combine groups and spread check symbols over the ECC lines
  logic [7:0] check_symbol [3];

  always_comb begin
    for (int check = 0; check < 3; check++) begin
      check_symbol[check] = 8'h00;
      for (int group = 0; group < GROUPS; group++) begin
        check_symbol[check] ^= partial[group][check];
      end
      for (int beat = 0; beat < 8; beat++) begin
        ecc[3*beat + check] = check_symbol[check][beat];
      end
    end
  end

endmodule
