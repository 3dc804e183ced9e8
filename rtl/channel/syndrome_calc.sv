// Syndrome trees

module syndrome_calc (
  input  logic [255:0] data,
  input  logic [23:0]  ecc,
  output logic [7:0]   syndrome0,
  output logic [7:0]   syndrome1,
  output logic [7:0]   syndrome2
);

  localparam int SYMBOLS = 35;
  localparam int GROUPS = 5;
  localparam int GROUP_SIZE = 7;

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

  // alpha^(power * i) for i = 0..34
  function automatic logic [SYMBOLS*8-1:0] alpha_table(input int power);
    logic [SYMBOLS*8-1:0] table_value;
    logic [7:0] step;
    logic [7:0] value;
    step = 8'h01;
    for (int count = 0; count < power; count++) begin
      step = gf_multiply(step, 8'h02);
    end
    value = 8'h01;
    for (int position = 0; position < SYMBOLS; position++) begin
      table_value[8*position +: 8] = value;
      value = gf_multiply(value, step);
    end
    return table_value;
  endfunction

  localparam logic [SYMBOLS*8-1:0] ALPHA_POWERS1 = alpha_table(1);
  localparam logic [SYMBOLS*8-1:0] ALPHA_POWERS2 = alpha_table(2);

  // gather symbols from lines
  logic [7:0] symbol [SYMBOLS];

  always_comb begin
    for (int position = 0; position < SYMBOLS; position++) begin
      for (int beat = 0; beat < 8; beat++) begin
        if (position < 3) begin
          symbol[position][beat] = ecc[3*beat + position];
        end else begin
          symbol[position][beat] = data[32*beat + position - 3];
        end
      end
    end
  end

  // partial sums per symbol group
  logic [7:0] partial0 [GROUPS];
  logic [7:0] partial1 [GROUPS];
  logic [7:0] partial2 [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      partial0[group] = 8'h00;
      partial1[group] = 8'h00;
      partial2[group] = 8'h00;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        partial0[group] ^= symbol[GROUP_SIZE*group + member];
        partial1[group] ^= gf_multiply(symbol[GROUP_SIZE*group + member],
                                       ALPHA_POWERS1[8*(GROUP_SIZE*group + member) +: 8]);
        partial2[group] ^= gf_multiply(symbol[GROUP_SIZE*group + member],
                                       ALPHA_POWERS2[8*(GROUP_SIZE*group + member) +: 8]);
      end
    end
  end

  // combine groups
  always_comb begin
    syndrome0 = 8'h00;
    syndrome1 = 8'h00;
    syndrome2 = 8'h00;
    for (int group = 0; group < GROUPS; group++) begin
      syndrome0 ^= partial0[group];
      syndrome1 ^= partial1[group];
      syndrome2 ^= partial2[group];
    end
  end

endmodule
