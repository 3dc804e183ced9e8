// Scan shift bench for a stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 16;
  localparam int SHIFTS = 2 * CHAIN_LONGEST + MARGIN;
  localparam int WIDTH = CHAIN_COUNT;

  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  // Run at the bench's own rate unless the run gives the real one
  // A dump for power needs the shift at its real rate (half_period=2.5 for a
  // partition, whose core_clk pin is its group's clock, and 0.5 for the top).
  realtime half_period = 5.0;
  initial void'($value$plusargs("half_period=%f", half_period));
  always #(half_period) core_clk = !core_clk;

`ifdef STAGGERED
  logic scan_phase;

  stettler_ecc dut (
    `TIED_INPUTS
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .presetn    (1'b1),
    .trst_n     (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  // Step to the core cycle that ends at group 0's next shift edge (E0)
  // scan_phase toggles at every E0, and its first change after func or a
  // capture is a rise. Every group shifts once in the frame that E0 opens,
  // so inputs set now reach all groups, and outputs read now follow the last
  // frame.
  bit   framed = 1'b0;
  logic last_phase;

  task automatic next_shift();
    int waited = 0;
    if (!framed) begin
      while (scan_phase !== 1'b1) begin
        @(negedge core_clk);
        waited++;
        if (waited > 40) begin
          $display("scan: scan_phase did not rise within %0d core cycles", waited);
          $display("CHECK FAIL");
          $finish;
        end
      end
      repeat (4) @(negedge core_clk);
      framed = 1'b1;
    end else begin
      repeat (5) @(negedge core_clk);
      if (scan_phase === last_phase) begin
        $display("scan: scan_phase did not change in a frame");
        $display("CHECK FAIL");
        $finish;
      end
    end
    last_phase = scan_phase;
  endtask

  // Lower scan_en before E0 + 2 of the last frame, let the stagger give its
  // capture pulses, and open the next frames
  task automatic capture();
    scan_en = 1'b0;
    repeat (30) @(negedge core_clk);
    scan_en = 1'b1;
    framed = 1'b0;
  endtask
`else
  ecc_channel dut (
    `TIED_INPUTS
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic next_shift();
    @(negedge core_clk);
  endtask

  // Give one functional edge between the loads
  task automatic capture();
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
  endtask
`endif

  // Hold the last flop of one chain at 0 when the run asks for it
  initial begin
    if ($test$plusargs("stuck_flop")) begin
      $display("scan: last flop of chain %0d held at 0", `PLANTED_CHAIN);
      force `PLANTED_FLOP .IQN = 1'b0;
    end
  end

  logic [WIDTH-1:0] sent [2][SHIFTS];
  logic [WIDTH-1:0] seen [2][SHIFTS];
  int failures = 0;

  // Dump the netlist's nets over a window of the first load, then stop
  string dump_file;
  int    dump_start = 64;
  int    dump_shifts = 200;

  task automatic dump_window(input int pass, input int shift);
    if (pass != 0 || dump_file.len() == 0) begin
      return;
    end
    if (shift == dump_start) begin
      $display("scan: dumping %0d shifts to %s", dump_shifts, dump_file);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end else if (shift == dump_start + dump_shifts) begin
      $dumpflush;
      $display("scan: dump of %0d shifts written", dump_shifts);
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("dump_start=%d", dump_start));
    void'($value$plusargs("dump_shifts=%d", dump_shifts));
  end

  // Shift one pattern through every chain, keeping what leaves
  task automatic load(input int pass);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      next_shift();
      dump_window(pass, shift);
      seen[pass][shift] = scan_out;
      sent[pass][shift] = WIDTH'({$urandom, $urandom});
      scan_in = sent[pass][shift];
    end
  endtask

  // Count the bits that left chain c other than as sent, at a given lag
  function automatic int mismatches(int pass, int chain, int lag, bit inverted);
    int count = 0;
    for (int shift = lag; shift < SHIFTS; shift++) begin
      if (seen[pass][shift][chain] !== (sent[pass][shift - lag][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the lag at which chain c passes its pattern, or -1
  function automatic int measured_length(int pass, int chain);
    for (int lag = 1; lag <= SHIFTS - MARGIN; lag++) begin
      if (mismatches(pass, chain, lag, CHAIN_INVERTED[chain]) == 0) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int shortest;
    int changed;
    int compared;

    // Reset in functional mode, then enter shift
    $display("scan: %0d chains, longest %0d flops, %0d shifts a load", CHAIN_COUNT, CHAIN_LONGEST, SHIFTS);
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Load, capture, load again
    $display("scan: first load");
    load(0);
    $display("scan: capture");
    capture();
    $display("scan: second load");
    load(1);

    // Check each chain's length, polarity and every bit
    longest = 0;
    shortest = SHIFTS;
    compared = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int wrong;
      length = CHAIN_LENGTH[chain];
      wrong = mismatches(0, chain, length, CHAIN_INVERTED[chain]) + mismatches(1, chain, length, CHAIN_INVERTED[chain]);
      compared += 2 * (SHIFTS - length);
      if (wrong != 0) begin
        int lag;
        lag = measured_length(0, chain);
        if (lag > 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong at the traced length %0d, the first load comes out after %0d",
                   CHAIN_FIRST + chain, wrong, 2 * (SHIFTS - length), length, lag);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong at the traced length %0d, and at every other length",
                   CHAIN_FIRST + chain, wrong, 2 * (SHIFTS - length), length);
        end
        failures++;
        continue;
      end

      // The capture must change some of the loaded bits
      changed = 0;
      for (int shift = 0; shift < length; shift++) begin
        if (seen[1][shift][chain] !== (sent[0][SHIFTS - length + shift][chain] ^ CHAIN_INVERTED[chain])) begin
          changed++;
        end
      end
      if (changed == 0) begin
        $display("FAIL chain %0d: the capture changed none of its %0d flops", CHAIN_FIRST + chain, length);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops, inverting %0d, %0d bits out as sent, capture changed %0d flops",
                 CHAIN_FIRST + chain, length, CHAIN_INVERTED[chain], 2 * (SHIFTS - length), changed);
      end
      longest = length > longest ? length : longest;
      shortest = length < shortest ? length : shortest;
    end

    // Judge the balance of the chains
    $display("FIGURE scan_bits_compared %0d", compared);
    $display("FIGURE scan_chain_longest %0d", longest);
    $display("FIGURE scan_chain_shortest %0d", shortest);
    if (longest > 0) begin
      $display("FIGURE scan_balance_pct %0.2f", 100.0 * (longest - shortest) / longest);
      if (10 * (longest - shortest) > longest) begin
        $display("FAIL balance: chains of %0d to %0d flops differ by more than 10%%", shortest, longest);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
    end
    $finish;
  end

endmodule
