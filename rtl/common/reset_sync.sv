// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  logic functional_mode;

  assign functional_mode = ~test_mode;

  // Bypass the flops in test mode so that the scan controller drives reset directly during capture.
  // The bypass is a kit cell so that synthesis can't merge it into the logic
  // that the reset drives, where the raw reset would then reach every register.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (rst_out_n)
  );

endmodule
