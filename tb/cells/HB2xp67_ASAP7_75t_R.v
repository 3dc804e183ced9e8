// Hold buffer

module HB2xp67_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = A;
endmodule
