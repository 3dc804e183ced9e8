// Service ring command source and response register

module ring_mux (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_valid,
  input  logic [2:0]  mbist_op,
  input  logic [2:0]  mbist_chan,
  input  logic [7:0]  mbist_addr,
  input  logic [1:0]  mbist_data,

  input  logic        readout_valid,
  input  logic [2:0]  readout_op,
  input  logic [2:0]  readout_chan,
  input  logic [7:0]  readout_addr,
  output logic        readout_grant,

  input  logic        config_valid,
  input  logic        config_data,
  output logic        config_grant,

  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [2:0]  cmd_chan,
  output logic [7:0]  cmd_addr,
  output logic [1:0]  cmd_data,

  input  logic        rsp_in_valid,
  input  logic [63:0] rsp_in_data,
  output logic        rsp_valid,
  output logic [63:0] rsp_data
);

  localparam logic [2:0] OP_CONFIG = 3'd1;

  // grant by priority
  assign readout_grant = readout_valid && !mbist_valid;
  assign config_grant = config_valid && !mbist_valid && !readout_valid;

  // command register toward the first partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= 3'd0;
      cmd_chan <= 3'd0;
      cmd_addr <= 8'd0;
      cmd_data <= 2'd0;
    end else if (mbist_valid) begin
      cmd_valid <= 1'b1;
      cmd_op <= mbist_op;
      cmd_chan <= mbist_chan;
      cmd_addr <= mbist_addr;
      cmd_data <= mbist_data;
    end else if (readout_valid) begin
      cmd_valid <= 1'b1;
      cmd_op <= readout_op;
      cmd_chan <= readout_chan;
      cmd_addr <= readout_addr;
      cmd_data <= 2'd0;
    end else if (config_valid) begin
      cmd_valid <= 1'b1;
      cmd_op <= OP_CONFIG;
      cmd_chan <= 3'd0;
      cmd_addr <= 8'd0;
      cmd_data <= {1'b0, config_data};
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // response register from the first partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_in_valid) begin
      rsp_data <= rsp_in_data;
    end
  end

endmodule
