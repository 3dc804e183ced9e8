// Error log

module error_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_state,
  input  logic        mbist_exit,

  input  logic        log_write,
  input  logic [63:0] log_data,
  input  logic        records_pending,
  output logic        log_free,

  input  logic        readout_request,
  input  logic [7:0]  readout_index,
  output logic        readout_valid,
  output logic [63:0] readout_data,

  output logic [7:0]  write_pointer,
  output logic        wrap,

  input  logic        mbist_valid,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_write,
  input  logic        mbist_background,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  // A readout waits for a cycle without records, but at most 32 cycles, so that a steady
  // error stream can't starve it. It also steps aside for an MBIST operation.
  logic       readout_pending;
  logic [4:0] readout_wait;
  logic [7:0] readout_address;
  logic       readout_now;

  assign readout_now = readout_pending && !mbist_valid && (!records_pending || (readout_wait == 5'd31));
  assign log_free = !readout_now && !test_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_wait <= 5'd0;
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= readout_now;
      if (readout_request) begin
        readout_pending <= 1'b1;
        readout_wait <= 5'd0;
      end else if (readout_now) begin
        readout_pending <= 1'b0;
      end else if (readout_pending && (readout_wait != 5'd31)) begin
        readout_wait <= readout_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_request) begin
      readout_address <= readout_index;
    end
  end

  // write pointer and wrap flag
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_exit) begin
      write_pointer <= 8'd0;
      wrap <= 1'b0;
    end else if (log_write) begin
      write_pointer <= write_pointer + 8'd1;
      if (write_pointer == 8'd255) begin
        wrap <= 1'b1;
      end
    end
  end

  sram_log u_sram (
    .clk              (clk),
    .rst_n            (rst_n),
    .func_enable      (log_write || readout_now),
    .func_write       (log_write),
    .func_address     (log_write ? write_pointer : readout_address),
    .func_write_data  (log_data),
    .func_read_data   (readout_data),
    .mbist_valid      (mbist_valid),
    .mbist_address    (mbist_address),
    .mbist_write      (mbist_write),
    .mbist_background (mbist_background),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (mbist_fail)
  );

endmodule
