// MBIST bench for the top netlist, run from the TAP

`timescale 1ns / 1ps

module mbist_tb;

  `include "ties.svh"

  localparam int PARTITIONS = 8;
  localparam int MACROS = 5 * PARTITIONS;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [31:0] ID_VALUE = 32'h0ECC_0001;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  always #0.5 core_clk = !core_clk;
  always #2 pclk = !pclk;
  always #10 tck = !tck;

  stettler_ecc dut (
    `TIED_INPUTS
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .tck        (tck),
    .trst_n     (trst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo)
  );

  // Hold one data output of an SRAM at 1 when the run asks for it
  // The bit is stuck in the p1 retry data SRAM of partition 3, so MBIST must
  // report fail bit 2 of that partition and no other.
  initial begin
    if ($test$plusargs("stuck_sram")) begin
      $display("mbist: rd_out[17] of u_chan3 p1 retry data SRAM held at 1");
      force dut.u_chan3.\g_pc[1].u_retry_buffer.u_data.u_sram .rd_out[17] = 1'b1;
    end
  end

  // Step the TAP once: TMS and TDI change after the falling edge, TDO is
  // taken at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic load_instruction(input logic [3:0] instruction);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Capture and shift a data register from Run-Test/Idle and return there
  task automatic scan_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  int core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  initial begin
    logic [63:0] status;
    logic        ignored;
    logic [39:0] expected;
    int          start_cycle;
    int          failures = 0;
    int          polls = 0;

    // Reset every domain, then bring the TAP to Run-Test/Idle
    repeat (20) @(negedge tck);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);

    // Read the identification code
    load_instruction(IR_IDCODE);
    scan_data(32, '0, status);
    $display("mbist: IDCODE %08h", status[31:0]);
    if (status[31:0] !== ID_VALUE) begin
      $display("FAIL IDCODE: read %08h, expected %08h", status[31:0], ID_VALUE);
      failures++;
    end

    // Start MBIST
    load_instruction(IR_MBIST_START);
    scan_data(1, 64'd1, status);
    start_cycle = core_cycles;
    $display("mbist: started at core cycle %0d", start_cycle);

    // Poll the status until done
    load_instruction(IR_MBIST_STATUS);
    do begin
      repeat (20) @(negedge tck);
      scan_data(42, '0, status);
      polls++;
      if (polls % 20 == 0) begin
        $display("mbist: poll %0d, running %0b, done %0b", polls, status[1], status[0]);
      end
    end while (!(status[0] && !status[1]) && polls < 300);
    $display("mbist: %0d polls, done %0b, running %0b, after about %0d core cycles",
             polls, status[0], status[1], core_cycles - start_cycle);
    if (!(status[0] && !status[1])) begin
      $display("FAIL done: MBIST did not finish");
      failures++;
    end

    // Compare the fail bits, partition by partition
    expected = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [4:0] fail;
      fail = status[2 + 5 * partition +: 5];
      if (fail !== expected[5 * partition +: 5]) begin
        $display("FAIL u_chan%0d: fail bits %05b, expected %05b", partition, fail, expected[5 * partition +: 5]);
        failures++;
      end else begin
        $display("PASS u_chan%0d: fail bits %05b", partition, fail);
      end
    end
    $display("FIGURE mbist_macros_passed %0d", MACROS - $countones(status[41:2]));
    $display("FIGURE mbist_core_cycles %0d", core_cycles - start_cycle);
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
    end
    $finish;
  end

endmodule
