// Shift clock delay step

module delay_step (
  input  logic clk_in,
  output logic clk_out
);

  logic first_net;
  logic second_net;

  // Chain three HB4xp67 cells for one step of about 200 ps at the slow corner.
  HB4xp67_ASAP7_75t_R u_buffer_0 (
    .A (clk_in),
    .Y (first_net)
  );

  HB4xp67_ASAP7_75t_R u_buffer_1 (
    .A (first_net),
    .Y (second_net)
  );

  HB4xp67_ASAP7_75t_R u_buffer_2 (
    .A (second_net),
    .Y (clk_out)
  );

endmodule
