// Shift clock delay step

module delay_step (
  input  logic clk_in,
  output logic clk_out
);

  logic first_net;
  logic second_net;

  // Two HB4xp67 and one HB3xp67 give about 225 ps rising at the slow corner.
  // The step must stay between about 213 ps for the group 2 to 3 margin and
  // 236 ps for the group 3 to group 0 wrap, and three HB4xp67 give 247 ps.
  HB4xp67_ASAP7_75t_R u_buffer_0 (
    .A (clk_in),
    .Y (first_net)
  );

  HB4xp67_ASAP7_75t_R u_buffer_1 (
    .A (first_net),
    .Y (second_net)
  );

  HB3xp67_ASAP7_75t_R u_buffer_2 (
    .A (second_net),
    .Y (clk_out)
  );

endmodule
