// Retry store of one pseudo-channel

module retry_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [5:0]   write_slot,
  input  logic [255:0] write_data,
  input  logic [23:0]  write_ecc,
  input  logic [3:0]   write_parity,

  input  logic         read_enable,
  input  logic [5:0]   read_slot,
  output logic [255:0] read_data,
  output logic [23:0]  read_ecc,
  output logic         parity_error,

  input  logic         mbist_valid,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_write,
  input  logic         mbist_background,
  input  logic         mbist_clear,
  output logic         data_fail,
  output logic         check_fail
);

  // share one address between both macros
  logic       access_enable;
  logic [5:0] access_slot;

  assign access_enable = write_enable || read_enable;
  assign access_slot = write_enable ? write_slot : read_slot;

  // data and check words
  logic [27:0] read_check;

  sram_retry_data u_data (
    .clk              (clk),
    .rst_n            (rst_n),
    .func_enable      (access_enable),
    .func_write       (write_enable),
    .func_address     (access_slot),
    .func_write_data  (write_data),
    .func_read_data   (read_data),
    .mbist_valid      (mbist_valid),
    .mbist_address    (mbist_address),
    .mbist_write      (mbist_write),
    .mbist_background (mbist_background),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (data_fail)
  );

  sram_retry_check u_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .func_enable      (access_enable),
    .func_write       (write_enable),
    .func_address     (access_slot),
    .func_write_data  ({write_parity, write_ecc}),
    .func_read_data   (read_check),
    .mbist_valid      (mbist_valid),
    .mbist_address    (mbist_address),
    .mbist_write      (mbist_write),
    .mbist_background (mbist_background),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (check_fail)
  );

  assign read_ecc = read_check[23:0];

  // recompute quarter parities of the read word
  logic [3:0] read_parity;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      read_parity[quarter] = ^read_data[64*quarter +: 64];
    end
  end

  assign parity_error = (read_parity != read_check[27:24]);

  // The controller starts replay reads only after the drain, so a read never meets a write.
  read_after_drain: assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable));

endmodule
