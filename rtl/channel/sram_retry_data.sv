// Retry data SRAM wrapper

module sram_retry_data (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         func_enable,
  input  logic         func_write,
  input  logic [5:0]   func_address,
  input  logic [255:0] func_write_data,
  output logic [255:0] func_read_data,

  input  logic         mbist_valid,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_write,
  input  logic         mbist_background,
  input  logic         mbist_clear,
  output logic         mbist_fail
);

  // MBIST takes the port for addresses inside the macro
  logic mbist_select;
  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_address;
  logic [255:0] sram_write_data;

  assign mbist_select = mbist_valid && (mbist_address[7:6] == '0);
  assign sram_enable = mbist_select || func_enable;
  assign sram_write = mbist_select ? mbist_write : func_write;
  assign sram_address = mbist_select ? mbist_address[5:0] : func_address;
  assign sram_write_data = mbist_select ? {256{mbist_background}} : func_write_data;

  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_address),
    .wd_in   (sram_write_data),
    .rd_out  (func_read_data)
  );

  // compare a read one cycle later, sticky until the next MBIST entry
  logic compare_pending;
  logic compare_background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_background <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      compare_pending <= mbist_select && !mbist_write;
      compare_background <= mbist_background;
      if (mbist_clear) begin
        mbist_fail <= 1'b0;
      end else if (compare_pending && (func_read_data != {256{compare_background}})) begin
        mbist_fail <= 1'b1;
      end
    end
  end

  // Functional traffic is stopped before MBIST starts, so both ports never meet.
  port_exclusive: assert property (@(posedge clk) disable iff (!rst_n) !(mbist_select && func_enable));

endmodule
