// Stettler-ECC top-level testbench

`define STETTLER_PSEUDO_CHANNEL(K, N) \
    .phy_c``K``_p``N``_wrdata_en    (wrdata_en[2*K+N]), \
    .phy_c``K``_p``N``_wrdata       (wrdata[2*K+N]), \
    .phy_c``K``_p``N``_wrecc        (wrecc[2*K+N]), \
    .phy_c``K``_p``N``_wrptr        (wrptr[2*K+N]), \
    .phy_c``K``_p``N``_wrreplay     (wrreplay[2*K+N]), \
    .phy_c``K``_p``N``_wrerr        (wrerr[2*K+N]), \
    .phy_c``K``_p``N``_wrerr_ptr    (wrerr_ptr[2*K+N]), \
    .phy_c``K``_p``N``_rddata_valid (rddata_valid[2*K+N]), \
    .phy_c``K``_p``N``_rddata       (rddata[2*K+N]), \
    .phy_c``K``_p``N``_rdecc        (rdecc[2*K+N]), \
    .phy_c``K``_p``N``_rdsev        (rdsev[2*K+N]), \
    .ctl_c``K``_p``N``_wr_valid     (wr_valid[2*K+N]), \
    .ctl_c``K``_p``N``_wr_ready     (wr_ready[2*K+N]), \
    .ctl_c``K``_p``N``_wr_data      (wr_data[2*K+N]), \
    .ctl_c``K``_p``N``_wr_poison    (wr_poison[2*K+N]), \
    .ctl_c``K``_p``N``_wr_retry     (wr_retry[2*K+N]), \
    .ctl_c``K``_p``N``_rd_valid     (rd_valid[2*K+N]), \
    .ctl_c``K``_p``N``_rd_ready     (rd_ready[2*K+N]), \
    .ctl_c``K``_p``N``_rd_data      (rd_data[2*K+N]), \
    .ctl_c``K``_p``N``_rd_status    (rd_status[2*K+N]),

module stettler_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import stettler_model_pkg::*;

  localparam int CHANNELS = 8;
  localparam int PCS = 16;

  // Keep equal to the CAPTURE_DEPTH default of ecc_channel. The bench never overrides the parameter.
  localparam int CAPTURE_DEPTH = 9;

  localparam int READ_LATENCY = 5;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int WRITE_LATENCY = 3;
  localparam int APB_HANG_LIMIT = 5000;
  localparam int WORKLOAD_CYCLES = 2000;
  localparam int LOG_READ_WAIT_LIMIT = 32;
  localparam int MBIST_OPERATIONS = 2560;
  localparam int MBIST_COMPARE_WAIT = 16;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CNT_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_LOG_SEL = 12'h010;
  localparam logic [11:0] ADDRESS_LOG_DATA_LO = 12'h014;
  localparam logic [11:0] ADDRESS_LOG_DATA_HI = 12'h018;
  localparam logic [11:0] ADDRESS_LOG_STATUS = 12'h01C;
  localparam logic [11:0] ADDRESS_COUNT = 12'h100;
  localparam logic [11:0] REGISTER_ALIASES [5] = '{12'h020, 12'h040, 12'h080, 12'h400, 12'h800};

  localparam logic [31:0] BLOCK_ID = 32'h5EC0_0100;
  localparam logic [31:0] TAP_IDCODE = 32'h0ECC_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Clocks, resets and test inputs

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;
  wire scan_phase;

  real core_period = 1.0;

  // Assert the resets with a falling edge before the first clock edge, so that
  // the reset synchronizers clear at once from any power-up state.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The APB and TAP clocks start off the core edges, because the three are asynchronous.
  initial begin
    #0.3;
    forever #2.0 pclk = ~pclk;
  end

  initial begin
    #1.7;
    forever #10.0 tck = ~tck;
  end

  // PHY and controller ports, indexed by p = 2 x channel + pseudo-channel

  wire [PCS-1:0] wrdata_en;
  wire [255:0] wrdata [PCS];
  wire [23:0] wrecc [PCS];
  wire [5:0] wrptr [PCS];
  wire [PCS-1:0] wrreplay;
  logic [PCS-1:0] wrerr = '0;
  logic [5:0] wrerr_ptr [PCS];
  logic [PCS-1:0] rddata_valid = '0;
  logic [255:0] rddata [PCS];
  logic [23:0] rdecc [PCS];
  logic [1:0] rdsev [PCS];
  logic [PCS-1:0] wr_valid = '0;
  wire [PCS-1:0] wr_ready;
  logic [255:0] wr_data [PCS];
  logic [PCS-1:0] wr_poison = '0;
  wire [PCS-1:0] wr_retry;
  wire [PCS-1:0] rd_valid;
  logic [PCS-1:0] rd_ready = '1;
  wire [255:0] rd_data [PCS];
  wire [1:0] rd_status [PCS];

  // APB and TAP ports

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;

  stettler_ecc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_phase  (scan_phase),
    `STETTLER_PSEUDO_CHANNEL(0, 0)
    `STETTLER_PSEUDO_CHANNEL(0, 1)
    `STETTLER_PSEUDO_CHANNEL(1, 0)
    `STETTLER_PSEUDO_CHANNEL(1, 1)
    `STETTLER_PSEUDO_CHANNEL(2, 0)
    `STETTLER_PSEUDO_CHANNEL(2, 1)
    `STETTLER_PSEUDO_CHANNEL(3, 0)
    `STETTLER_PSEUDO_CHANNEL(3, 1)
    `STETTLER_PSEUDO_CHANNEL(4, 0)
    `STETTLER_PSEUDO_CHANNEL(4, 1)
    `STETTLER_PSEUDO_CHANNEL(5, 0)
    `STETTLER_PSEUDO_CHANNEL(5, 1)
    `STETTLER_PSEUDO_CHANNEL(6, 0)
    `STETTLER_PSEUDO_CHANNEL(6, 1)
    `STETTLER_PSEUDO_CHANNEL(7, 0)
    `STETTLER_PSEUDO_CHANNEL(7, 1)
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo)
  );

  // Run control and failure reporting

  string test_name = "workload";
  longint cycle = 0;
  int error_count = 0;
  int error_limit = 25;
  int trace_channel = -1;
  event cycle_done;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR in core cycle %0d: %s", cycle, message);
  endfunction

  // Stop soon after the error limit to keep failing runs short.
  initial begin
    forever begin
      @(cycle_done);
      if (error_count > error_limit) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
    end
  end

  // Random numbers: own generator, so that stimulus does not depend on the simulator's

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic data_t random_data();
    data_t data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = random32();
    return data;
  endfunction

  function automatic symbol_t random_error();
    symbol_t value;
    value = random32()[7:0];
    return value == 8'h00 ? 8'h01 : value;
  endfunction

  // Stimulus queues and orders

  typedef struct {
    bit valid;
    codeword_t word;
    logic [1:0] sev;
    bit ready_low;
  } read_item_t;

  typedef struct {
    data_t data;
    bit poison;
    int address;
  } write_item_t;

  typedef struct {
    longint due_cycle;
    int slot;
    int age;
    bit by_age;
  } report_order_t;

  typedef struct {
    longint write_number;
    int transmission;
    int report_delay;
    bit abandon;
  } corruption_t;

  read_item_t read_queue [PCS][$];
  write_item_t write_queue [PCS][$];
  report_order_t report_orders [PCS][$];
  corruption_t corruptions [PCS][$];
  read_item_t read_presented [PCS];

  int read_rate [PCS];
  int write_rate [PCS];
  int error_mix [PCS];
  int poison_rate [PCS];
  int ready_drop_rate [PCS];
  int link_failure_rate [PCS];
  bit workload_on = 1'b0;
  bit schedule_read [PCS][8];
  int burst_left [PCS];
  bit burst_read [PCS];

  // Expected transfers

  typedef struct {
    longint cycle;
    bit present;
    bit optional;
    codeword_t word;
    logic [1:0] sev;
    bit ready_low;
    decode_t decoded;
    verdict_t verdict;
  } read_slot_t;

  typedef struct {
    longint cycle;
    bit present;
    longint write_number;
    bit replay;
  } phy_slot_t;

  read_slot_t read_ring [PCS][8];
  phy_slot_t phy_ring [PCS][4];

  // Retry model of each pseudo-channel

  typedef enum logic [1:0] {
    RECOVERY_IDLE,
    RECOVERY_DRAIN,
    RECOVERY_REPLAY,
    RECOVERY_ENDING
  } recovery_phase_e;

  longint write_count [PCS];
  longint epoch_first [PCS];
  bit accepted_at [PCS][4];
  longint slot_write [PCS][SLOTS];
  codeword_t slot_word [PCS][SLOTS];
  bit slot_valid [PCS][SLOTS];
  int replay_count [PCS][SLOTS];
  int transmissions [PCS][SLOTS];
  longint slot_accept_cycle [PCS][SLOTS];
  recovery_phase_e phase [PCS];
  longint read_pointer [PCS];
  longint replay_end_cycle [PCS];
  bit registered_report [PCS];
  int registered_slot [PCS];
  link_receiver receiver [PCS];
  int receiver_errors [PCS];
  codeword_t stack_store [PCS][$];
  int reports_sent [PCS];
  longint upset_write [PCS];
  codeword_t upset_word [PCS];
  bit upset_poisoned [PCS];
  int poisoned_replays [PCS];
  int reports_accepted [PCS];
  int reports_fatal [PCS];
  int replay_transfers [PCS];

  // Read ordering model: the controller's reads by address, and the stack's memory

  localparam int ORDER_ADDRESSES = 8;

  // A read command reaches the stack behind every write accepted before the cycle
  // it was issued in, and the stack answers it four cycles after it has read its memory.
  localparam int COMMAND_DELAY = 2;
  localparam int STACK_READ_DELAY = 4;

  typedef struct {
    int address;
    codeword_t expected;
  } order_read_t;

  typedef struct {
    int address;
    longint arrival;
    bit sampled;
    longint sample_cycle;
    codeword_t word;
  } stack_read_t;

  bit ordering_on [PCS];
  int order_read_rate [PCS];
  int slot_address [PCS][SLOTS];
  codeword_t controller_view [PCS][ORDER_ADDRESSES];
  codeword_t stack_memory [PCS][ORDER_ADDRESSES];
  order_read_t outstanding [PCS][$];
  int reissue [PCS][$];
  stack_read_t stack_reads [PCS][$];
  int discard_left [PCS];
  bit retry_registered [PCS];
  int reads_kept [PCS];
  int reads_discarded [PCS];
  int reads_held [PCS];
  int reads_answered_in_recovery [PCS];

  // Observations of the current cycle

  bit ready_seen [PCS];
  bit read_returned [PCS];
  read_slot_t read_now [PCS];

  // Output hold references

  bit hold_valid [PCS];
  logic [255:0] hold_wrdata [PCS];
  logic [23:0] hold_wrecc [PCS];
  logic [5:0] hold_wrptr [PCS];
  logic [255:0] hold_rd_data [PCS];
  logic [1:0] hold_rd_status [PCS];

  // Events, records and logs

  longint count_low [PCS][EVENTS];
  longint count_high [PCS][EVENTS];
  record_t log_expect [CHANNELS][LOG_ENTRIES];
  record_t log_care [CHANNELS][LOG_ENTRIES];
  longint log_cycle [CHANNELS][LOG_ENTRIES];
  bit log_known [CHANNELS][LOG_ENTRIES];
  int log_pointer [CHANNELS];
  bit log_wrapped [CHANNELS];
  int log_checked [CHANNELS];
  int records_logged [CHANNELS];
  capture_queue_model capture [CHANNELS];
  bit log_corrected_en = 1'b1;
  bit stamp_known [CHANNELS];
  logic [15:0] stamp_offset [CHANNELS];
  logic [4:0] fail_bits_expected [CHANNELS];

  // Reset and MBIST windows

  bit core_reset_request = 1'b1;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -100;
  bit mbist_window = 1'b0;
  bit scan_window = 1'b0;
  bit test_pins_on = 1'b0;
  bit reset_pipelines_check = 1'b0;
  bit mbist_recovery_seen [PCS];
  longint mbist_ready_low_last [PCS];

  // Figures

  longint measure_start = -1;
  longint measure_end = -1;
  longint transfers [PCS];
  int read_latency_max = 0;
  int write_latency_max = 0;

  // Helpers

  function automatic int channel_of(int p);
    return p / 2;
  endfunction

  function automatic int slot_of(int p, longint write_number);
    return int'((write_number - epoch_first[p]) & 63);
  endfunction

  function automatic bit in_reset(longint n);
    return n >= reset_assert_cycle && (reset_release_cycle < reset_assert_cycle || n <= reset_release_cycle + 1);
  endfunction

  function automatic int judge_pointer(int p, longint n);
    return int'((write_count[p] - epoch_first[p] - longint'(accepted_at[p][(n - 1) & 3])) & 63);
  endfunction

  function automatic void count_event(int p, int kind);
    count_low[p][kind]++;
    count_high[p][kind]++;
  endfunction

  function automatic string describe(int p);
    return $sformatf("c%0d_p%0d", p / 2, p % 2);
  endfunction

  // Model reset

  function automatic void clear_core_model();
    for (int p = 0; p < PCS; p++) begin
      for (int index = 0; index < 8; index++)
        read_ring[p][index].present = 1'b0;
      for (int index = 0; index < 4; index++) begin
        phy_ring[p][index].present = 1'b0;
        accepted_at[p][index] = 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[p][slot] = 1'b0;
        replay_count[p][slot] = 0;
        transmissions[p][slot] = 0;
        slot_address[p][slot] = -1;
      end
      epoch_first[p] = write_count[p];
      upset_write[p] = -1;
      phase[p] = RECOVERY_IDLE;
      registered_report[p] = 1'b0;
      receiver[p].restart(write_count[p]);
      report_orders[p].delete();
      corruptions[p].delete();
      hold_valid[p] = 1'b0;
      for (int kind = 0; kind < EVENTS; kind++) begin
        count_low[p][kind] = 0;
        count_high[p][kind] = 0;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      clear_log_model(channel);
      stamp_known[channel] = 1'b0;
    end
    log_corrected_en = 1'b1;
  endfunction

  function automatic void clear_log_model(int channel);
    capture[channel].occupancy = 0;
    log_pointer[channel] = 0;
    log_wrapped[channel] = 1'b0;
    log_checked[channel] = 0;
    records_logged[channel] = 0;
    for (int index = 0; index < LOG_ENTRIES; index++)
      log_known[channel][index] = 1'b0;
  endfunction

  // Check the core-domain outputs of one cycle

  function automatic void check_read_port(int p, longint n);
    read_slot_t slot;
    bit expected;
    slot = read_ring[p][(n - READ_LATENCY) & 7];
    expected = slot.present && slot.cycle == n - READ_LATENCY;

    // A read in the MBIST window may be dropped by the test state, and is then an overrun. Whether its
    // outcome still counts is left open, so the counters accept both.
    if (expected && slot.optional && rd_valid[p] === 1'b0) begin
      count_event(p, EVENT_OVERRUN);
      if (slot.verdict.status == STATUS_CORRECTED)
        count_high[p][EVENT_CORRECTED]++;
      if (slot.verdict.status == STATUS_POISONED)
        count_high[p][EVENT_POISONED]++;
      expected = 1'b0;
    end

    if (expected) begin
      if (rd_valid[p] !== 1'b1) begin
        fail($sformatf("%s rd_valid low, read from cycle %0d expected", describe(p), slot.cycle));
      end else begin
        if (rd_status[p] !== slot.verdict.status)
          fail($sformatf("%s rd_status %b, expected %b (decoder class %0d, position %0d, sev %b)", describe(p),
                         rd_status[p], slot.verdict.status, slot.decoded.decode_class, slot.decoded.position, slot.sev));
        if (rd_data[p] !== slot.verdict.data)
          fail($sformatf("%s rd_data %h, expected %h", describe(p), rd_data[p], slot.verdict.data));
        read_latency_max = read_latency_max > int'(n - slot.cycle) ? read_latency_max : int'(n - slot.cycle);
      end
      read_returned[p] = 1'b1;
      read_now[p] = slot;
    end else begin
      if (rd_valid[p] !== 1'b0)
        fail($sformatf("%s rd_valid high with no read presented five cycles earlier", describe(p)));
      else if (hold_valid[p] && (rd_data[p] !== hold_rd_data[p] || rd_status[p] !== hold_rd_status[p]))
        fail($sformatf("%s rd_data or rd_status changed while rd_valid is low", describe(p)));
    end
    if (rd_status[p] === 2'b11)
      fail($sformatf("%s rd_status 11 driven", describe(p)));
    hold_rd_data[p] = rd_data[p];
    hold_rd_status[p] = rd_status[p];
  endfunction

  function automatic void check_write_port(int p, longint n);
    phy_slot_t slot;
    int expected_slot;
    codeword_t expected_word;
    slot = phy_ring[p][n & 3];
    if (slot.present && slot.cycle == n) begin
      expected_slot = slot_of(p, slot.write_number);

      // A replay sends what the retry SRAMs hold, or the poison codeword when its parity fails.
      expected_word = slot_word[p][expected_slot];
      if (slot.replay && slot.write_number == upset_write[p])
        expected_word = upset_word[p];
      if (wrdata_en[p] !== 1'b1) begin
        fail($sformatf("%s no PHY transfer, expected slot %0d replay %0b", describe(p), expected_slot, slot.replay));
      end else begin
        if (wrreplay[p] !== slot.replay || wrptr[p] !== 6'(expected_slot))
          fail($sformatf("%s PHY transfer slot %0d replay %b, expected slot %0d replay %b", describe(p), wrptr[p],
                         wrreplay[p], expected_slot, slot.replay));
        if ({wrdata[p], wrecc[p]} !== expected_word)
          fail($sformatf("%s PHY transfer of slot %0d carries %h / %h, expected %h / %h", describe(p), expected_slot,
                         wrdata[p], wrecc[p], expected_word.data, expected_word.ecc));
        else if (slot.replay && slot.write_number == upset_write[p] && upset_poisoned[p])
          poisoned_replays[p]++;
        if (!slot.replay) begin
          write_latency_max = write_latency_max > int'(n - slot_accept_cycle[p][expected_slot]) ?
                              write_latency_max : int'(n - slot_accept_cycle[p][expected_slot]);
        end else begin
          replay_transfers[p]++;
        end
        take_transfer(p, n, slot.write_number, slot.replay, expected_slot, expected_word);
      end
    end else begin
      if (wrdata_en[p] !== 1'b0)
        fail($sformatf("%s unexpected PHY transfer, slot %0d replay %b", describe(p), wrptr[p], wrreplay[p]));
      if (wrreplay[p] !== 1'b0)
        fail($sformatf("%s wrreplay high without wrdata_en", describe(p)));
      if (hold_valid[p] && (wrdata[p] !== hold_wrdata[p] || wrecc[p] !== hold_wrecc[p] || wrptr[p] !== hold_wrptr[p]))
        fail($sformatf("%s wrdata, wrecc or wrptr changed while wrdata_en is low", describe(p)));
    end
    hold_wrdata[p] = wrdata[p];
    hold_wrecc[p] = wrecc[p];
    hold_wrptr[p] = wrptr[p];
  endfunction

  function automatic void check_handshake(int p, longint n);
    bit busy;
    busy = phase[p] != RECOVERY_IDLE;

    // In the MBIST window wr_ready follows the test state, which the bench can't time exactly.
    if (mbist_window) begin
      if (busy)
        mbist_recovery_seen[p] = 1'b1;
      if (wr_ready[p] === 1'b0)
        mbist_ready_low_last[p] = n;
      if (!mbist_recovery_seen[p] && wr_retry[p] !== 1'b0)
        fail($sformatf("%s wr_retry high in MBIST without a link recovery", describe(p)));
      return;
    end
    if (wr_ready[p] !== !busy)
      fail($sformatf("%s wr_ready %b, expected %b (recovery phase %s)", describe(p), wr_ready[p], !busy, phase[p].name()));
    if (wr_retry[p] !== busy)
      fail($sformatf("%s wr_retry %b, expected %b (recovery phase %s)", describe(p), wr_retry[p], busy, phase[p].name()));
  endfunction

  function automatic void check_unknown(int p);
    if ($isunknown({wrdata_en[p], wrreplay[p], wr_ready[p], wr_retry[p], rd_valid[p], rd_status[p]}))
      fail($sformatf("%s control output unknown", describe(p)));
    if (wrdata_en[p] === 1'b1 && $isunknown(wrptr[p]))
      fail($sformatf("%s wrptr unknown during a transfer", describe(p)));
  endfunction

  function automatic void check_core(longint n);
    for (int p = 0; p < PCS; p++) begin
      ready_seen[p] = wr_ready[p] === 1'b1;
      read_returned[p] = 1'b0;
    end
    // Judge nothing in the cycle a reset asserts, nor while the first reset spreads from a random start.
    if (reset_pipelines_check)
      check_reset_pipelines(n);
    if (n == reset_assert_cycle || n < INITIAL_RESET_CYCLES || scan_window)
      return;
    for (int p = 0; p < PCS; p++) begin
      check_unknown(p);

      // Outputs stay low in reset and in the first cycle after it ends.
      if (in_reset(n) || n == reset_release_cycle + 2) begin
        if ({wr_ready[p], wr_retry[p], rd_valid[p], wrdata_en[p], wrreplay[p]} !== 5'b0)
          fail($sformatf("%s wr_ready %b wr_retry %b rd_valid %b wrdata_en %b wrreplay %b in reset", describe(p),
                         wr_ready[p], wr_retry[p], rd_valid[p], wrdata_en[p], wrreplay[p]));
        hold_valid[p] = 1'b0;
        continue;
      end
      check_read_port(p, n);
      check_write_port(p, n);
      check_handshake(p, n);
      hold_valid[p] = 1'b1;
    end
    if (scan_phase !== 1'b0)
      fail("scan_phase not 0 in func mode");
  endfunction

  // The stack's side of each PHY transfer

  function automatic void take_transfer(int p, longint n, longint write_number, bit replay, int slot, codeword_t word);
    int transmission;
    bit corrupted;
    bit abandon;
    longint expected_before;
    transmission = transmissions[p][slot];
    transmissions[p][slot]++;
    corrupted = 1'b0;
    abandon = 1'b0;
    for (int index = 0; index < corruptions[p].size(); index++) begin
      if (corruptions[p][index].write_number == write_number && corruptions[p][index].transmission == transmission) begin
        corrupted = 1'b1;
        abandon = corruptions[p][index].abandon;
        if (corruptions[p][index].report_delay >= 0)
          order_report(p, n + corruptions[p][index].report_delay, slot);
        corruptions[p].delete(index);
        break;
      end
    end

    // Fail a random transfer that the stack would store, and report it within 40 cycles. Where reads
    // are checked by address, no write is failed a third time, because the stack would drop it.
    if (!corrupted && link_failure_rate[p] > 0 && !receiver[p].discarding && write_number == receiver[p].expected &&
        !(ordering_on[p] && replay_count[p][slot] >= REPLAY_LIMIT) && random_below(1000) < link_failure_rate[p]) begin
      corrupted = 1'b1;
      abandon = replay_count[p][slot] >= REPLAY_LIMIT;
      order_report(p, n + random_below(40), slot);
    end

    // The stack's link check fails a replay that is not a codeword, such as one with a flipped check bit.
    if (!corrupted && replay && !receiver[p].discarding && write_number == receiver[p].expected &&
        code::decode(word).decode_class != DECODE_CLEAN) begin
      corrupted = 1'b1;
      abandon = replay_count[p][slot] >= REPLAY_LIMIT;
      order_report(p, n + 2, slot);
    end
    expected_before = receiver[p].expected;
    receiver[p].receive(write_number, replay, corrupted);
    if (abandon)
      receiver[p].abandon(write_number);
    if (receiver[p].errors != receiver_errors[p]) begin
      receiver_errors[p] = receiver[p].errors;
      fail($sformatf("%s stack: %s", describe(p), receiver[p].last_error));
    end
    if (!receiver[p].discarding && expected_before == write_number && receiver[p].expected == write_number + 1 && !corrupted) begin
      stack_store[p].push_back(word);
      if (stack_store[p].size() > 32)
        void'(stack_store[p].pop_front());
      if (slot_address[p][slot] >= 0)
        stack_memory[p][slot_address[p][slot]] = word;
    end
  endfunction

  function automatic void order_report(int p, longint due_cycle, int slot);
    report_order_t order;
    order.due_cycle = due_cycle;
    order.slot = slot;
    order.age = 0;
    order.by_age = 1'b0;
    report_orders[p].push_back(order);
  endfunction

  function automatic void order_report_at_age(int p, int slot, int age);
    report_order_t order;
    order.due_cycle = 0;
    order.slot = slot;
    order.age = age;
    order.by_age = 1'b1;
    report_orders[p].push_back(order);
  endfunction

  function automatic void order_corruption(int p, longint write_number, int transmission, int report_delay, bit abandon);
    corruption_t corruption;
    corruption.write_number = write_number;
    corruption.transmission = transmission;
    corruption.report_delay = report_delay;
    corruption.abandon = abandon;
    corruptions[p].push_back(corruption);
  endfunction

  // Drive the inputs of one cycle

  function automatic codeword_t encoded(data_t data);
    return {data, code::encode(data)};
  endfunction

  function automatic read_item_t clean_read(logic [1:0] sev);
    read_item_t item;
    item.valid = 1'b1;
    item.word = encoded(random_data());
    item.sev = sev;
    item.ready_low = 1'b0;
    return item;
  endfunction

  function automatic read_item_t bubble();
    read_item_t item;
    item = clean_read(2'b00);
    item.valid = 1'b0;
    return item;
  endfunction

  function automatic int other_position(int position);
    int other;
    other = random_below(SYMBOLS - 1);
    return other >= position ? other + 1 : other;
  endfunction

  // A realistic mix: mostly clean, some corrected, uncorrectable, refused by SEV and poisoned.
  function automatic read_item_t mixed_read();
    read_item_t item;
    int draw;
    int position;
    item = clean_read(2'b00);
    draw = random_below(1000);
    if (draw < 40) begin
      position = random_below(SYMBOLS);
      item.word = code::flip(item.word, position, random_error());
      item.sev = 2'(random_below(3));
    end else if (draw < 55) begin
      position = random_below(SYMBOLS);
      item.word = code::flip(code::flip(item.word, position, random_error()), other_position(position), random_error());
      item.sev = 2'(random_below(4));
    end else if (draw < 65) begin
      item.sev = 2'b11;
    end else if (draw < 72) begin
      item.word = POISON_CODEWORD;
    end else if (draw < 75) begin
      item.word = code::flip(POISON_CODEWORD, random_below(SYMBOLS), random_error());
      item.sev = 2'(random_below(3));
    end else if (draw < 150) begin
      item.sev = 2'(1 + random_below(2));
    end
    return item;
  endfunction

  function automatic write_item_t random_write(int p);
    write_item_t item;
    item.data = random_data();
    item.poison = poison_rate[p] > 0 && random_below(1000) < poison_rate[p];
    item.address = ordering_on[p] ? random_below(ORDER_ADDRESSES) : -1;
    return item;
  endfunction

  function automatic void drive_pseudo_channel(int p, longint n);
    read_item_t item;
    read_slot_t returning;
    bit write_now;
    report_order_t order;
    bit reported;

    // Plan the workload: each cycle of a pseudo-channel is a write or a returning read.
    if (workload_on) begin
      if (burst_left[p] == 0) begin
        burst_read[p] = random_below(2) == 1;
        burst_left[p] = 1 + random_below(12);
      end
      schedule_read[p][(n + READ_LATENCY) & 7] = burst_read[p];
      burst_left[p]--;
      write_now = !schedule_read[p][n & 7];
      if (write_now && write_queue[p].size() == 0)
        write_queue[p].push_back(random_write(p));
    end else if (write_rate[p] > 0 && write_queue[p].size() == 0 && random_below(100) < write_rate[p]) begin
      write_queue[p].push_back(random_write(p));
    end

    // Offer the oldest write until it is taken.
    if (write_queue[p].size() > 0) begin
      wr_valid[p] = 1'b1;
      wr_data[p] = write_queue[p][0].data;
      wr_poison[p] = write_queue[p][0].poison;
    end else begin
      wr_valid[p] = 1'b0;
      wr_poison[p] = 1'b0;
    end

    // Present a read burst at the PHY.
    item.valid = 1'b0;
    if (workload_on) begin
      if (schedule_read[p][(n + READ_LATENCY) & 7])
        item = mixed_read();
    end else if (read_queue[p].size() > 0) begin
      item = read_queue[p].pop_front();
    end else if (read_rate[p] > 0 && random_below(100) < read_rate[p]) begin
      item = error_mix[p] != 0 ? mixed_read() : clean_read(2'b00);
      item.ready_low = ready_drop_rate[p] > 0 && random_below(100) < ready_drop_rate[p];
    end
    read_presented[p] = item;
    rddata_valid[p] = item.valid;
    if (item.valid) begin
      rddata[p] = item.word.data;
      rdecc[p] = item.word.ecc;
      rdsev[p] = item.sev;
    end

    // Take or drop the read returning this cycle; rd_ready is free in other cycles.
    returning = read_ring[p][(n - READ_LATENCY) & 7];
    if (returning.present && returning.cycle == n - READ_LATENCY)
      rd_ready[p] = !returning.ready_low;
    else
      rd_ready[p] = workload_on ? 1'b1 : random_below(4) != 0;

    // Send a due link report.
    wrerr[p] = 1'b0;
    reported = 1'b0;
    for (int index = 0; index < report_orders[p].size() && !reported; index++) begin
      order = report_orders[p][index];
      if (order.by_age ? code::slot_age(int'((write_count[p] - epoch_first[p]) & 63), order.slot) == order.age :
                         order.due_cycle <= n) begin
        wrerr[p] = 1'b1;
        wrerr_ptr[p] = 6'(order.slot);
        report_orders[p].delete(index);
        reported = 1'b1;
        reports_sent[p]++;
      end
    end
  endfunction

  // Controller and stack sides of the read ordering rules, once a cycle
  function automatic void step_ordering(int p, longint n);
    order_read_t read;
    stack_read_t command;
    read_item_t answer;
    int address;

    // Keep the read returned this cycle, or discard it if it was outstanding when wr_retry was registered high.
    if (read_returned[p]) begin
      if (outstanding[p].size() == 0) begin
        fail($sformatf("%s read returned with no read outstanding", describe(p)));
      end else begin
        read = outstanding[p].pop_front();
        if (discard_left[p] > 0) begin
          discard_left[p]--;
          reads_discarded[p]++;
          reissue[p].push_back(read.address);
        end else begin
          reads_kept[p]++;
          if (rd_data[p] !== read.expected.data)
            fail($sformatf("%s read of address %0d keeps stale data %h, expected %h", describe(p), read.address,
                           rd_data[p], read.expected.data));
        end
      end
    end

    // Issue a read while wr_retry is registered low, a discarded one first.
    if (!retry_registered[p] && (reissue[p].size() > 0 || random_below(100) < order_read_rate[p])) begin
      address = reissue[p].size() > 0 ? reissue[p].pop_front() : random_below(ORDER_ADDRESSES);
      read.address = address;
      read.expected = controller_view[p][address];
      outstanding[p].push_back(read);
      command.address = address;
      command.arrival = n + COMMAND_DELAY;
      command.sampled = 1'b0;
      command.sample_cycle = 0;
      command.word = '0;
      stack_reads[p].push_back(command);
    end

    // Mark every outstanding read for discarding when wr_retry is registered high.
    if (wr_retry[p] === 1'b1 && !retry_registered[p])
      discard_left[p] = outstanding[p].size();
    retry_registered[p] = wr_retry[p] === 1'b1;

    // The stack reads its memory as a command arrives, but holds every command that arrives after a failed
    // write until it has stored the write's replay.
    for (int index = 0; index < stack_reads[p].size(); index++) begin
      if (stack_reads[p][index].arrival == n && receiver[p].discarding)
        reads_held[p]++;
      if (!stack_reads[p][index].sampled && stack_reads[p][index].arrival <= n && !receiver[p].discarding) begin
        stack_reads[p][index].sampled = 1'b1;
        stack_reads[p][index].sample_cycle = n;
        stack_reads[p][index].word = stack_memory[p][stack_reads[p][index].address];
      end
    end

    // Answer the oldest command at the PHY port.
    if (stack_reads[p].size() > 0 && stack_reads[p][0].sampled && n >= stack_reads[p][0].sample_cycle + STACK_READ_DELAY) begin
      command = stack_reads[p].pop_front();
      answer.valid = 1'b1;
      answer.word = command.word;
      answer.sev = 2'b00;
      answer.ready_low = 1'b0;
      read_queue[p].push_back(answer);
      if (phase[p] != RECOVERY_IDLE)
        reads_answered_in_recovery[p]++;
    end
  endfunction

  function automatic void drive_core(longint n);
    if (core_reset_request && core_rst_n) begin
      core_rst_n = 1'b0;
      reset_assert_cycle = n;
      clear_core_model();
    end else if (!core_reset_request && !core_rst_n) begin
      core_rst_n = 1'b1;
      reset_release_cycle = n;
    end
    for (int p = 0; p < PCS; p++) begin
      if (ordering_on[p] && !in_reset(n))
        step_ordering(p, n);
      drive_pseudo_channel(p, n);
    end
    if (test_pins_on)
      drive_test_pins(n);
    if (!workload_on && (n & 63) == 0)
      scan_in = {random32()[1:0], random32()};
  endfunction

  // Account for the edge that ends cycle n

  function automatic void replay_read(int p, longint n);
    phy_slot_t slot;
    if (phase[p] == RECOVERY_DRAIN && !accepted_at[p][(n - 1) & 3] && !accepted_at[p][(n - 2) & 3])
      phase[p] = RECOVERY_REPLAY;
    if (phase[p] != RECOVERY_REPLAY)
      return;
    expect_transfer(p, n + 2, read_pointer[p], 1'b1);
    read_pointer[p]++;
    if (read_pointer[p] == write_count[p]) begin
      phase[p] = RECOVERY_ENDING;
      replay_end_cycle[p] = n + 2;
    end
  endfunction

  function automatic void expect_transfer(int p, longint target_cycle, longint write_number, bit replay);
    if (phy_ring[p][target_cycle & 3].present && phy_ring[p][target_cycle & 3].cycle == target_cycle)
      fail($sformatf("%s bench model puts two transfers into cycle %0d", describe(p), target_cycle));
    phy_ring[p][target_cycle & 3].cycle = target_cycle;
    phy_ring[p][target_cycle & 3].present = 1'b1;
    phy_ring[p][target_cycle & 3].write_number = write_number;
    phy_ring[p][target_cycle & 3].replay = replay;
  endfunction

  function automatic record_t judge_report(int p, longint n, record_t record, output bit linked);
    int slot;
    int age;
    bit accepted;
    longint write_number;
    linked = 1'b0;
    if (!registered_report[p])
      return record;
    registered_report[p] = 1'b0;
    slot = registered_slot[p];
    age = code::slot_age(judge_pointer(p, n), slot);
    accepted = code::report_accepted(slot_valid[p][slot], age, replay_count[p][slot]);
    count_event(p, EVENT_LINK_RETRY);
    linked = 1'b1;
    record.slot = 6'(slot);
    record.link_error = accepted;
    record.link_fatal = !accepted;
    if (!accepted) begin
      reports_fatal[p]++;
      return record;
    end
    reports_accepted[p]++;
    replay_count[p][slot]++;
    write_number = slot_write[p][slot];
    case (phase[p])
      RECOVERY_IDLE: begin
        phase[p] = RECOVERY_DRAIN;
        read_pointer[p] = write_number;
      end
      RECOVERY_DRAIN, RECOVERY_REPLAY: begin
        if (write_number < read_pointer[p])
          read_pointer[p] = write_number;
      end
      default: begin
        // After the last replay read the pointer counts as newer than every slot.
        read_pointer[p] = write_number;
        phase[p] = RECOVERY_REPLAY;
      end
    endcase
    return record;
  endfunction

  function automatic void account_pseudo_channel(int p, longint n, output bit has_record, output record_t record,
                                                 output record_t care);
    bit linked;
    bit accepted;
    longint write_number;
    int slot;
    write_item_t item;

    replay_read(p, n);

    // Form this cycle's record from the returned read and the report judged now.
    record = code::empty_record(p[0]);
    care = '1;
    if (read_returned[p]) begin
      record = code::read_record(p[0], read_now[p].decoded, read_now[p].verdict, read_now[p].sev, !rd_ready[p]);
      if (read_now[p].decoded.decode_class == DECODE_UNCORRECTABLE || read_now[p].sev == SEV_UNCORRECTABLE)
        care.poison_codeword = 1'b0;
      if (read_now[p].decoded.decode_class == DECODE_CORRECTABLE && read_now[p].verdict.status != STATUS_CORRECTED)
        care.position = '0;
      if (read_now[p].verdict.status == STATUS_CORRECTED)
        count_event(p, EVENT_CORRECTED);
      if (read_now[p].verdict.status == STATUS_POISONED)
        count_event(p, EVENT_POISONED);
      if (!rd_ready[p])
        count_event(p, EVENT_OVERRUN);
      if (rd_ready[p] && n >= measure_start && n < measure_end)
        transfers[p]++;
    end
    record = judge_report(p, n, record, linked);

    // The replay loaded into the PHY output register at this edge failed parity.
    if (phy_ring[p][(n + 1) & 3].present && phy_ring[p][(n + 1) & 3].cycle == n + 1 && phy_ring[p][(n + 1) & 3].replay &&
        phy_ring[p][(n + 1) & 3].write_number == upset_write[p] && upset_poisoned[p])
      record.replay_parity = 1'b1;
    has_record = code::record_needed(record, log_corrected_en);

    // End a recovery whose last replay transfer is out.
    if (phase[p] == RECOVERY_ENDING && n >= replay_end_cycle[p])
      phase[p] = RECOVERY_IDLE;

    // Take the write of this cycle.
    accepted = wr_valid[p] && ready_seen[p];
    accepted_at[p][n & 3] = accepted;
    if (accepted) begin
      item = write_queue[p].pop_front();
      write_number = write_count[p];
      write_count[p]++;
      slot = slot_of(p, write_number);
      slot_write[p][slot] = write_number;
      slot_word[p][slot] = item.poison ? POISON_CODEWORD : encoded(item.data);
      slot_valid[p][slot] = 1'b1;
      slot_address[p][slot] = item.address;
      if (item.address >= 0)
        controller_view[p][item.address] = slot_word[p][slot];
      replay_count[p][slot] = 0;
      transmissions[p][slot] = 0;
      slot_accept_cycle[p][slot] = n;
      expect_transfer(p, n + WRITE_LATENCY, write_number, 1'b0);
      if (n >= measure_start && n < measure_end)
        transfers[p]++;
    end

    // Register this cycle's report and read.
    registered_report[p] = wrerr[p];
    registered_slot[p] = wrerr_ptr[p];
    if (read_presented[p].valid) begin
      read_ring[p][n & 7].cycle = n;
      read_ring[p][n & 7].present = 1'b1;
      read_ring[p][n & 7].optional = mbist_window;
      read_ring[p][n & 7].word = read_presented[p].word;
      read_ring[p][n & 7].sev = read_presented[p].sev;
      read_ring[p][n & 7].ready_low = read_presented[p].ready_low && !mbist_window;
      read_ring[p][n & 7].decoded = code::decode(read_presented[p].word);
      read_ring[p][n & 7].verdict = code::arbitrate(read_ring[p][n & 7].decoded, read_presented[p].sev);
    end
  endfunction

  int parity_log_channel [$];
  int parity_log_index [$];

  function automatic void log_record(int channel, record_t record, record_t care, longint n);
    int index;
    index = log_pointer[channel];
    if (channel == trace_channel)
      $display("  trace c%0d[%0d] cycle %0d record %h", channel, index, n, record);
    log_expect[channel][index] = record;
    log_care[channel][index] = care;
    log_cycle[channel][index] = n;
    log_known[channel][index] = 1'b1;
    if (record.replay_parity) begin
      parity_log_channel.push_back(channel);
      parity_log_index.push_back(index);
    end
    log_pointer[channel] = (index + 1) & 255;
    if (log_pointer[channel] == 0)
      log_wrapped[channel] = 1'b1;
    records_logged[channel]++;
  endfunction

  function automatic void account_core(longint n);
    bit has_record [2];
    record_t record [2];
    record_t care [2];
    int arrivals;
    int lost;
    if (in_reset(n)) begin
      for (int p = 0; p < PCS; p++) begin
        registered_report[p] = 1'b0;
        accepted_at[p][n & 3] = 1'b0;
      end
      return;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int pc = 0; pc < 2; pc++)
        account_pseudo_channel(2 * channel + pc, n, has_record[pc], record[pc], care[pc]);

      // Queue the records, p0 first; a record that finds no room is lost.
      arrivals = int'(has_record[0]) + int'(has_record[1]);
      lost = capture[channel].step(arrivals, 1'b0);
      if (lost == 2) begin
        count_event(2 * channel, EVENT_LOG_OVERFLOW);
        count_event(2 * channel + 1, EVENT_LOG_OVERFLOW);
      end else if (lost == 1) begin
        count_event(has_record[1] ? 2 * channel + 1 : 2 * channel, EVENT_LOG_OVERFLOW);
        if (has_record[0] && has_record[1])
          log_record(channel, record[0], care[0], n);
      end else begin
        for (int pc = 0; pc < 2; pc++)
          if (has_record[pc])
            log_record(channel, record[pc], care[pc], n);
      end
    end
  endfunction

  // Core engine: check the outputs at mid-cycle, then drive the next inputs

  initial begin
    for (int p = 0; p < PCS; p++) begin
      receiver[p] = new();
      receiver_errors[p] = 0;
      write_count[p] = 0;
      epoch_first[p] = 0;
      read_rate[p] = 0;
      write_rate[p] = 0;
      error_mix[p] = 0;
      poison_rate[p] = 0;
      ready_drop_rate[p] = 0;
      link_failure_rate[p] = 0;
      burst_left[p] = 0;
      burst_read[p] = 1'b0;
      transfers[p] = 0;
      reports_sent[p] = 0;
      reports_accepted[p] = 0;
      reports_fatal[p] = 0;
      replay_transfers[p] = 0;
      poisoned_replays[p] = 0;
      ordering_on[p] = 1'b0;
      order_read_rate[p] = 0;
      discard_left[p] = 0;
      retry_registered[p] = 1'b0;
      reads_kept[p] = 0;
      reads_discarded[p] = 0;
      reads_held[p] = 0;
      reads_answered_in_recovery[p] = 0;
      wrerr_ptr[p] = '0;
      rddata[p] = '0;
      rdecc[p] = '0;
      rdsev[p] = '0;
      wr_data[p] = '0;
      read_presented[p].valid = 1'b0;
      mbist_recovery_seen[p] = 1'b0;
      mbist_ready_low_last[p] = 0;
      for (int index = 0; index < 8; index++)
        schedule_read[p][index] = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      capture[channel] = new(CAPTURE_DEPTH);
      fail_bits_expected[channel] = '0;
    end
    clear_core_model();
    forever begin
      @(negedge core_clk);
      check_core(cycle);
      drive_core(cycle);
      account_core(cycle);
      cycle++;
      ->cycle_done;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit traffic_idle();
    for (int p = 0; p < PCS; p++)
      if (read_queue[p].size() > 0 || write_queue[p].size() > 0 || report_orders[p].size() > 0 || phase[p] != RECOVERY_IDLE ||
          outstanding[p].size() > 0 || stack_reads[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait for queued traffic to finish, then for the pipelines and the ring to empty.
  task automatic drain_traffic(int settle);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) begin
        fail("traffic did not drain");
        break;
      end
    end
    wait_cycles(settle);
  endtask

  function automatic void stop_random_traffic();
    for (int p = 0; p < PCS; p++) begin
      read_rate[p] = 0;
      write_rate[p] = 0;
      ready_drop_rate[p] = 0;
      link_failure_rate[p] = 0;
      order_read_rate[p] = 0;
    end
  endfunction

  // APB master

  // A core access ends within the ring time-out of 256 core cycles, 64 pclk cycles, plus the handshakes.
  int apb_wait_limit = 200;
  bit apb_busy = 1'b0;
  bit apb_abort = 1'b0;
  logic [31:0] apb_read_data;
  bit apb_error;
  int apb_waits;
  bit apb_done;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_read_data = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? value : random32();
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = random32()[2:0];
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_abort)
        break;
      if (apb_pready === 1'b1) begin
        apb_read_data = apb_prdata;
        apb_error = apb_pslverr === 1'b1;
        apb_done = 1'b1;
        if ($isunknown({apb_pslverr, apb_prdata}) && !write)
          fail($sformatf("APB read of 0x%03h returns unknown bits", address));
        break;
      end
      apb_waits++;
      if (apb_waits == apb_wait_limit)
        fail($sformatf("APB access to 0x%03h still waits after %0d pclk cycles", address, apb_wait_limit));
      if (apb_waits > APB_HANG_LIMIT) begin
        fail($sformatf("APB access to 0x%03h never ends", address));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random32());
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    apb_transfer(1'b1, address, value, 4'b1111);
  endtask

  task automatic apb_read(logic [11:0] address);
    apb_transfer(1'b0, address, '0, 4'b0000);
  endtask

  // Expect an access outcome; a negative wait bound means any number of wait states.
  task automatic apb_expect(bit write, logic [11:0] address, logic [31:0] value, logic [3:0] strobe, bit error,
                            logic [31:0] expected, int wait_bound, string what);
    apb_transfer(write, address, value, strobe);
    if (!apb_done)
      return;
    if (apb_error != error)
      fail($sformatf("%s: PSLVERR %b, expected %b", what, apb_error, error));
    else if (!write && !error && apb_read_data !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, apb_read_data, expected));
    if (wait_bound >= 0 && apb_waits > wait_bound)
      fail($sformatf("%s: %0d wait states, at most %0d expected", what, apb_waits, wait_bound));
  endtask

  // Read without an expected value; the caller judges apb_read_data.
  task automatic apb_fetch(logic [11:0] address, int wait_bound, string what);
    apb_transfer(1'b0, address, '0, '0);
    if (!apb_done)
      return;
    if (apb_error)
      fail($sformatf("%s: PSLVERR", what));
    if (wait_bound >= 0 && apb_waits > wait_bound)
      fail($sformatf("%s: %0d wait states, at most %0d expected", what, apb_waits, wait_bound));
  endtask

  // While presetn is low no access ends, and the bus outputs are quiet once the reset has acted. The first
  // reset needs one edge more, because its synchronizer starts unknown.
  initial begin
    @(posedge pclk);
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        @(posedge pclk);
        while (!presetn) begin
          if (!scan_window && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0))
            fail($sformatf("APB outputs pready %b pslverr %b prdata %h in APB reset", apb_pready, apb_pslverr, apb_prdata));
          @(posedge pclk);
        end
      end else if (apb_psel && apb_penable && $isunknown({apb_pready, apb_pslverr})) begin
        fail("apb_pready or apb_pslverr unknown");
      end
    end
  end

  // Register and log access

  logic [63:0] entry_value;
  int entry_waits;
  int parity_records_read = 0;
  logic [31:0] log_status_value;

  task automatic select_log(int channel, int index);
    apb_expect(1'b1, ADDRESS_LOG_SEL, {16'h0, 8'(index), 5'h0, 3'(channel)}, 4'b0011, 1'b0, '0, 0, "LOG_SEL write");
  endtask

  task automatic read_log_entry(int channel, int index);
    select_log(channel, index);
    apb_fetch(ADDRESS_LOG_DATA_LO, -1, "LOG_DATA_LO read");
    entry_value[31:0] = apb_read_data;
    entry_waits = apb_waits;
    apb_fetch(ADDRESS_LOG_DATA_HI, 0, "LOG_DATA_HI read");
    entry_value[63:32] = apb_read_data;
  endtask

  function automatic void compare_entry(int channel, int index, logic [63:0] value);
    record_t seen;
    record_t expected;
    record_t care;
    logic [15:0] offset;
    seen = value;
    expected = log_expect[channel][index];
    care = log_care[channel][index];
    care.timestamp = '0;
    if (((seen ^ expected) & care) != '0) begin
      fail($sformatf("log c%0d[%0d] holds %h, expected %h (mask %h), record of cycle %0d", channel, index, value,
                     expected, care, log_cycle[channel][index]));
      return;
    end
    if (seen.replay_parity)
      parity_records_read++;

    // Timestamps follow the cycle counter, so the offset to the bench's cycle is constant.
    offset = seen.timestamp - 16'(log_cycle[channel][index]);
    if (!stamp_known[channel]) begin
      stamp_known[channel] = 1'b1;
      stamp_offset[channel] = offset;
    end else if (offset != stamp_offset[channel]) begin
      fail($sformatf("log c%0d[%0d] timestamp %0d, expected %0d", channel, index, seen.timestamp,
                     16'(log_cycle[channel][index]) + stamp_offset[channel]));
    end
  endfunction

  task automatic check_log_entry(int channel, int index);
    read_log_entry(channel, index);
    if (!log_known[channel][index])
      fail($sformatf("bench reads log c%0d[%0d], which it has no record for", channel, index));
    else
      compare_entry(channel, index, entry_value);
  endtask

  task automatic check_log_status(int channel);
    select_log(channel, 0);
    apb_fetch(ADDRESS_LOG_STATUS, -1, "LOG_STATUS read");
    log_status_value = apb_read_data;
    if (apb_read_data !== {17'h0, 1'b0, fail_bits_expected[channel], log_wrapped[channel], 8'(log_pointer[channel])})
      fail($sformatf("LOG_STATUS of c%0d is %h: wptr %0d wrap %b fail %b test %b, expected wptr %0d wrap %b fail %b test 0",
                     channel, apb_read_data, apb_read_data[7:0], apb_read_data[8], apb_read_data[13:9], apb_read_data[14],
                     log_pointer[channel], log_wrapped[channel], fail_bits_expected[channel]));
  endtask

  // Read the entries logged since the last look, at most a given number from the end.
  task automatic check_new_log_entries(int channel, int limit);
    int count;
    int first;
    count = records_logged[channel] - log_checked[channel];
    if (limit < 0 && count > 255)
      fail($sformatf("bench left %0d entries of c%0d unread, more than the log holds", count, channel));
    if (limit >= 0 && count > limit)
      count = limit;
    first = (log_pointer[channel] - count) & 255;
    if (count > 0)
      $display("  log c%0d: %0d entries from index %0d", channel, count, first);
    for (int index = 0; index < count; index++)
      check_log_entry(channel, (first + index) & 255);
    log_checked[channel] = records_logged[channel];
  endtask

  task automatic check_counters(int first_p, int last_p);
    logic [11:0] address;
    for (int p = first_p; p <= last_p; p++) begin
      for (int kind = 0; kind < EVENTS; kind++) begin
        address = ADDRESS_COUNT + 12'(4 * (8 * p + kind));
        apb_fetch(address, -1, "COUNT read");
        if (apb_done && !apb_error && (apb_read_data < count_low[p][kind] || apb_read_data > count_high[p][kind]))
          fail($sformatf("counter %s event %0d is %0d, expected %0d to %0d", describe(p), kind, apb_read_data,
                         count_low[p][kind], count_high[p][kind]));
      end
    end
  endtask

  task automatic check_all_counters();
    $display("  reading the 80 event counters");
    check_counters(0, PCS - 1);
  endtask

  task automatic clear_counters();
    apb_expect(1'b1, ADDRESS_CNT_CLEAR, 32'h1, 4'b0001, 1'b0, '0, -1, "CNT_CLEAR write");
    for (int p = 0; p < PCS; p++)
      for (int kind = 0; kind < EVENTS; kind++) begin
        count_low[p][kind] = 0;
        count_high[p][kind] = 0;
      end
  endtask

  // A read that meets the CONFIG command may use either value, so corrected reads pause around the change.
  task automatic set_log_corrected(bit enable);
    int saved_mix [PCS];
    for (int p = 0; p < PCS; p++) begin
      saved_mix[p] = error_mix[p];
      error_mix[p] = 0;
    end
    wait_cycles(READ_LATENCY + 2);
    apb_expect(1'b1, ADDRESS_CTRL, {31'h0, enable}, 4'b0001, 1'b0, '0, -1, "CTRL write");
    wait_cycles(30);
    log_corrected_en = enable;
    for (int p = 0; p < PCS; p++)
      error_mix[p] = saved_mix[p];
    apb_expect(1'b0, ADDRESS_CTRL, '0, '0, 1'b0, {31'h0, enable}, -1, "CTRL read");
  endtask

  // TAP master

  bit tap_last_tdo;
  logic [63:0] tap_data;

  task automatic tap_cycle(bit tms, bit tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tap_last_tdo = tap_tdo;
  endtask

  task automatic tap_to_idle();
    repeat (5)
      tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, instruction[index]);
      captured[index] = tap_last_tdo;
    end
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("TAP captured IR %b, expected 0001", captured));
  endtask

  // Shift a data register of the given length; tap_data holds what came out.
  task automatic tap_data_register(int length, logic [63:0] value, bit stop_before_update);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_data = '0;
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, value[index]);
      tap_data[index] = tap_last_tdo;
    end
    if (stop_before_update)
      return;
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic tap_check_idcode(string what);
    tap_data_register(32, 64'(random32()), 1'b0);
    if (tap_data[31:0] !== TAP_IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, tap_data[31:0], TAP_IDCODE));
  endtask

  // Reset sequences

  task automatic release_core_reset();
    core_reset_request = 1'b0;
    wait_cycles(4);
  endtask

  task automatic start_run();
    core_reset_request = 1'b1;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    release_core_reset();
    repeat (3) @(negedge pclk);
    $display("resets released at core cycle %0d", cycle);
  endtask

  // Figures

  task automatic report_figures();
    real lowest;
    real rate;
    longint cycles;
    lowest = 2.0;
    cycles = measure_end - measure_start;
    for (int p = 0; p < PCS; p++) begin
      rate = real'(transfers[p]) / real'(cycles);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE pc_transfers_per_cycle %0.4f", lowest);
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
    $display("FIGURE write_latency_cycles %0d", write_latency_max);
  endtask

  // Tests

  task automatic test_workload();
    $display("workload: %0d cycles of full-rate writes and reads on all 16 pseudo-channels", WORKLOAD_CYCLES);
    for (int p = 0; p < PCS; p++) begin
      poison_rate[p] = 10;
      for (int index = 0; index < 8; index++)
        schedule_read[p][index] = 1'b0;
    end
    measure_start = cycle + 8;
    measure_end = cycle + WORKLOAD_CYCLES;
    workload_on = 1'b1;
    wait_cycles(WORKLOAD_CYCLES);
    workload_on = 1'b0;
    drain_traffic(40);
    report_figures();
    for (int p = 0; p < PCS; p++)
      if (transfers[p] < measure_end - measure_start)
        $display("  %s made %0d transfers in %0d cycles", describe(p), transfers[p], measure_end - measure_start);

    $display("workload: checking counters and logs");
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++)
      check_log_status(channel);
    check_new_log_entries(0, -1);
    check_new_log_entries(7, 24);
  endtask

  task automatic test_registers();
    logic [11:0] address;
    $display("registers: identifier, reset values, strobes and unused addresses");
    apb_expect(1'b0, ADDRESS_ID, '0, '0, 1'b0, BLOCK_ID, 0, "ID read");
    apb_expect(1'b0, ADDRESS_STATUS, '0, '0, 1'b0, 32'h0, 0, "STATUS read");
    apb_expect(1'b0, ADDRESS_CTRL, '0, '0, 1'b0, 32'h1, -1, "CTRL reset value");
    apb_expect(1'b0, ADDRESS_CNT_CLEAR, '0, '0, 1'b0, 32'h0, -1, "CNT_CLEAR read");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0, 0, "LOG_SEL reset value");
    apb_expect(1'b0, ADDRESS_LOG_DATA_HI, '0, '0, 1'b0, 32'h0, 0, "LOG_DATA_HI reset value");
    apb_expect(1'b1, ADDRESS_LOG_SEL, 32'hFFFF_FFFF, 4'b1111, 1'b0, '0, 0, "LOG_SEL write");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0000_FF07, 0, "LOG_SEL fields");
    apb_expect(1'b1, ADDRESS_LOG_SEL, 32'h0000_1200, 4'b0010, 1'b0, '0, 0, "LOG_SEL byte 1 write");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0000_1207, 0, "LOG_SEL after byte 1 write");
    apb_expect(1'b1, ADDRESS_LOG_SEL, 32'h0000_3405, 4'b0001, 1'b0, '0, 0, "LOG_SEL byte 0 write");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0000_1205, 0, "LOG_SEL after byte 0 write");
    apb_expect(1'b1, ADDRESS_CTRL, 32'h0, 4'b1110, 1'b0, '0, -1, "CTRL write without byte 0");
    apb_expect(1'b0, ADDRESS_CTRL, '0, '0, 1'b0, 32'h1, -1, "CTRL after a masked write");
    apb_expect(1'b0, 12'h020, '0, '0, 1'b1, '0, 0, "read of unused 0x020");
    apb_expect(1'b1, 12'h0FC, 32'h1, 4'b1111, 1'b1, '0, 0, "write to unused 0x0FC");
    apb_expect(1'b0, 12'h114, '0, '0, 1'b1, '0, 0, "read of unused counter 0x114");
    apb_expect(1'b0, 12'h2FC, '0, '0, 1'b1, '0, 0, "read of unused counter 0x2FC");
    apb_expect(1'b0, 12'h300, '0, '0, 1'b1, '0, 0, "read past the counters");
    apb_expect(1'b0, 12'hFFC, '0, '0, 1'b1, '0, 0, "read of 0xFFC");
    apb_expect(1'b1, ADDRESS_ID, 32'h1, 4'b1111, 1'b1, '0, 0, "write to ID");
    apb_expect(1'b1, ADDRESS_STATUS, 32'h1, 4'b1111, 1'b1, '0, 0, "write to STATUS");
    apb_expect(1'b1, ADDRESS_LOG_DATA_HI, 32'h1, 4'b1111, 1'b1, '0, 0, "write to LOG_DATA_HI");
    apb_expect(1'b1, ADDRESS_COUNT + 12'h1F0, 32'h1, 4'b1111, 1'b1, '0, -1, "write to a counter");
    apb_expect(1'b0, ADDRESS_COUNT + 12'h1F0, '0, '0, 1'b0, 32'h0, -1, "last counter read");
    apb_expect(1'b0, ADDRESS_ID | 12'h003, '0, '0, 1'b0, BLOCK_ID, 0, "ID read with address bits 1:0 set");

    // No register answers at an address that differs in a higher bit.
    for (int high = 0; high < 5; high++)
      for (int word = 0; word < 8; word++) begin
        address = REGISTER_ALIASES[high] | 12'(4 * word);
        apb_expect(1'b0, address, '0, '0, 1'b1, '0, 0, $sformatf("read of unused 0x%03h", address));
        if (word == 1 || word == 3 || word == 4)
          apb_expect(1'b1, address, 32'h0, 4'b1111, 1'b1, '0, 0, $sformatf("write to unused 0x%03h", address));
      end
    apb_expect(1'b0, ADDRESS_CTRL, '0, '0, 1'b0, 32'h1, -1, "CTRL after writes to unused addresses");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0000_1205, 0, "LOG_SEL after writes to unused addresses");
  endtask

  // Queue a read on one pseudo-channel.
  function automatic void queue_read(int p, codeword_t word, logic [1:0] sev, bit ready_low);
    read_item_t item;
    item.valid = 1'b1;
    item.word = word;
    item.sev = sev;
    item.ready_low = ready_low;
    read_queue[p].push_back(item);
  endfunction

  function automatic void queue_write(int p, data_t data, bit poison);
    write_item_t item;
    item.data = data;
    item.poison = poison;
    item.address = -1;
    write_queue[p].push_back(item);
  endfunction

  task automatic test_errors();
    codeword_t word;
    int p;
    int position;
    int second;
    int stored;

    test_registers();

    $display("errors: one bad symbol at each of the 35 positions with each SEV");
    for (position = 0; position < SYMBOLS; position++)
      for (int sev = 0; sev < 4; sev++) begin
        p = (position * 4 + sev) % PCS;
        queue_read(p, code::flip(encoded(random_data()), position, random_error()), 2'(sev), 1'b0);
      end
    drain_traffic(10);

    $display("errors: clean reads and two bad symbols in data, check and mixed positions");
    for (int sev = 0; sev < 4; sev++)
      for (int kind = 0; kind < 4; kind++) begin
        p = (sev * 4 + kind + 3) % PCS;
        position = kind == 0 ? 3 + random_below(32) : random_below(3);
        second = kind == 2 ? (position + 1 + random_below(2)) % 3 : 3 + random_below(32);
        if (second == position)
          second = position == 34 ? 3 : position + 1;
        queue_read(p, encoded(random_data()), 2'(sev), 1'b0);
        queue_read(p, code::flip(code::flip(encoded(random_data()), position, random_error()), second, random_error()),
                   2'(sev), 1'b0);
        queue_read(p, code::flip(code::flip(code::flip(encoded(random_data()), 0, random_error()), 17,
                   random_error()), 34, random_error()), 2'(sev), 1'b0);
      end

    // Equal error values at two positions give S0 = 0.
    word = encoded(random_data());
    queue_read(1, code::flip(code::flip(word, 5, 8'h3C), 9, 8'h3C), 2'b00, 1'b0);
    for (int index = 0; index < 40; index++)
      queue_read(index % PCS, mixed_read().word, 2'(random_below(4)), 1'b0);
    drain_traffic(10);

    $display("errors: poisoned writes, read back clean and with bad symbols");
    for (int index = 0; index < 6; index++) begin
      queue_write(2, random_data(), index % 2 == 1);
      queue_write(11, random_data(), index % 3 == 0);
    end
    drain_traffic(10);
    foreach (stack_store[2][index]) begin
      word = stack_store[2][index];
      queue_read(4, word, 2'b00, 1'b0);
      queue_read(4, word, 2'(1 + random_below(2)), 1'b0);
      queue_read(4, code::flip(word, 3 + random_below(32), random_error()), 2'b00, 1'b0);
      queue_read(4, code::flip(word, random_below(3), random_error()), 2'b01, 1'b0);
      queue_read(4, code::flip(word, 10, random_error()), 2'b11, 1'b0);
    end
    foreach (stack_store[11][index]) begin
      word = stack_store[11][index];
      queue_read(13, word, 2'b00, 1'b0);
      queue_read(13, code::flip(code::flip(word, 2, random_error()), 30, random_error()), 2'b10, 1'b0);
      queue_read(13, code::flip(word, 34, random_error()), 2'b10, 1'b0);
    end
    stored = stack_store[2].size() + stack_store[11].size();
    if (stored != 12)
      fail($sformatf("stack stored %0d of the 12 poison test writes", stored));
    drain_traffic(10);

    $display("errors: one stuck line on every beat, DQ and ECC lines");
    for (int index = 0; index < 24; index++) begin
      word = encoded(random_data());
      for (int beat = 0; beat < 8; beat++)
        word.data[32 * beat + 7] = 1'b1;
      queue_read(5, word, 2'b00, 1'b0);
      word = encoded(random_data());
      for (int beat = 0; beat < 8; beat++)
        word.ecc[3 * beat + 2] = 1'b0;
      queue_read(12, word, 2'b01, 1'b0);
      word = encoded(random_data());
      for (int beat = 0; beat < 8; beat++)
        word.data[32 * beat + 31] = 1'b0;
      queue_read(14, word, 2'b10, 1'b0);
    end
    drain_traffic(10);

    $display("errors: corrected reads with logging of corrections off");
    set_log_corrected(1'b0);
    for (int index = 0; index < 16; index++) begin
      queue_read(index, code::flip(encoded(random_data()), random_below(SYMBOLS), random_error()), 2'b00, 1'b0);
      queue_read(index, code::flip(encoded(random_data()), random_below(SYMBOLS), random_error()), 2'b00, index < 4);
      queue_read(index, encoded(random_data()), 2'b11, 1'b0);
    end
    drain_traffic(10);
    set_log_corrected(1'b1);

    $display("errors: reads dropped by rd_ready low");
    for (int index = 0; index < 16; index++) begin
      queue_read(index, encoded(random_data()), 2'b00, 1'b1);
      queue_read(index, encoded(random_data()), 2'b01, 1'b0);
      queue_read(index, code::flip(code::flip(encoded(random_data()), 4, 8'h11), 20, 8'h22), 2'b00, index % 3 == 0);
    end
    drain_traffic(40);

    $display("errors: checking counters and every log");
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, -1);
    end
  endtask

  // Every accepted write must have reached the stack, in order, unless a fatal report gave it up.
  task automatic check_delivery();
    for (int p = 0; p < PCS; p++) begin
      if (receiver[p].discarding)
        fail($sformatf("%s stack still waits for the replay of write %0d", describe(p), receiver[p].discard_from));
      else if (receiver[p].expected != write_count[p])
        fail($sformatf("%s stack holds writes up to %0d of %0d", describe(p), receiver[p].expected, write_count[p]));
    end
  endtask

  // Offer back-to-back writes on one pseudo-channel.
  function automatic void queue_writes(int p, int count);
    for (int index = 0; index < count; index++)
      queue_write(p, random_data(), random_below(16) == 0);
  endfunction

  // Release the core reset at a known cycle, and return that cycle.
  task automatic release_core_reset_at(output longint release_cycle);
    @(cycle_done);
    core_reset_request = 1'b0;
    release_cycle = cycle;
    @(cycle_done);
  endtask

  task automatic test_retry();
    longint start;
    longint failed_write;

    $display("retry: link reports from the first cycle after reset, on a never-written slot and at the window's limit");
    core_reset_request = 1'b1;
    wait_cycles(8);
    release_core_reset_at(start);
    order_report(10, start + 2, 0);
    for (int p = 0; p < PCS; p++)
      read_rate[p] = 30;

    // Drain before replay: writes back to back, slot 0 fails in cycle 3 and is reported at once.
    queue_writes(0, 40);
    order_corruption(0, write_count[0], 0, 0, 1'b0);

    // Report after the last replay read: writes in cycles 0 and 2, slot 0 fails twice.
    queue_write(2, random_data(), 1'b0);
    order_corruption(2, write_count[2], 0, 0, 1'b0);
    order_corruption(2, write_count[2], 1, 0, 1'b0);

    // Second report at age 52 is accepted, and one cycle later it is judged at age 53 and refused.
    queue_writes(4, 70);
    order_corruption(4, write_count[4], 0, 48, 1'b0);
    order_corruption(4, write_count[4], 1, 0, 1'b0);
    queue_writes(6, 70);
    order_corruption(6, write_count[6], 0, 49, 1'b0);
    order_corruption(6, write_count[6], 1, 0, 1'b1);

    // A refused report on a never-written slot leaves the running replay unchanged.
    queue_writes(8, 12);
    order_corruption(8, write_count[8], 0, 0, 1'b0);
    order_report(8, start + 12, 9);

    // Two failed writes, one of them reported three times.
    queue_writes(12, 60);
    order_corruption(12, write_count[12] + 10, 0, 12, 1'b0);
    order_corruption(12, write_count[12] + 10, 1, 8, 1'b0);
    order_corruption(12, write_count[12] + 10, 2, 8, 1'b1);
    order_corruption(12, write_count[12] + 13, 0, 8, 1'b0);

    // A report on a slot never written, then reports during the drain and the replay.
    queue_writes(14, 5);
    order_report(14, start + 20, 40);
    wait_cycles(3);
    queue_write(2, random_data(), 1'b0);
    wait_cycles(40);
    queue_writes(14, 60);
    order_corruption(14, write_count[14] + 25, 0, 6, 1'b0);
    order_corruption(14, write_count[14] + 40, 0, 0, 1'b0);
    wait_cycles(250);

    // The stack's figure of 48 received writes gives age 50 when the report is judged.
    $display("retry: a report at the stack's limit and a stale one at age 53 while writes flow");
    queue_writes(1, 130);
    wait_cycles(10);
    failed_write = write_count[1] + 2;
    order_corruption(1, failed_write, 0, -1, 1'b0);
    order_report_at_age(1, slot_of(1, failed_write), 50);
    wait_cycles(150);
    order_report_at_age(1, slot_of(1, write_count[1] + 30), 53);
    wait_cycles(120);

    $display("retry: on every pseudo-channel, a report moves the start back in the drain, and a third report is refused");
    drain_traffic(10);
    for (int p = 0; p < PCS; p++) begin
      queue_writes(p, 60);
      failed_write = write_count[p] + 10;
      order_corruption(p, failed_write, 0, 12, 1'b0);
      order_corruption(p, failed_write + 3, 0, 8, 1'b0);
      order_corruption(p, failed_write, 1, 8, 1'b0);
      order_corruption(p, failed_write, 2, 8, 1'b1);
    end
    drain_traffic(20);

    test_upsets();
    test_replay_limits();

    $display("retry: reads by address on four pseudo-channels, answered by a stack that holds them after a failed write");
    drain_traffic(10);
    start_ordering();
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PCS; p++)
        if (ordering_on[p]) begin
          repeat (2 + round)
            write_queue[p].push_back(random_write(p));
          order_corruption(p, write_count[p] + 1 + round, 0, round % 3, 1'b0);
        end
      wait_cycles(60);
    end

    $display("retry: random link failures with reports up to 40 cycles late on every pseudo-channel");
    for (int p = 0; p < PCS; p++) begin
      write_rate[p] = ordering_on[p] ? 50 : 80;
      link_failure_rate[p] = 15;
      error_mix[p] = ordering_on[p] ? 0 : p % 2;
    end
    wait_cycles(1500);
    stop_random_traffic();
    drain_traffic(60);
    finish_ordering();

    $display("retry: checking delivery, counters and logs");
    check_delivery();
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, 40);
    end
    for (int p = 0; p < PCS; p++)
      if (reports_sent[p] > 0)
        $display("  %s: %0d reports, %0d accepted, %0d refused, %0d replayed transfers", describe(p), reports_sent[p],
                 reports_accepted[p], reports_fatal[p], replay_transfers[p]);
  endtask

  // A bit flipped in a stored retry word must never reach the stack as data. A data or parity bit is caught by the
  // parity check and replaced by the poison codeword, and a check bit fails the link check until the third
  // report is refused.
  localparam int UPSET_DATA = 0;
  localparam int UPSET_PARITY = 1;
  localparam int UPSET_CHECK = 2;

  int upset_count_before [PCS];

  // Queue ten writes, flip a bit of the fourth through its SRAM model, and report that write 30 cycles after it left.
  function automatic void arm_upset(int p, int kind);
    longint target;
    int slot;
    data_t data;
    logic [3:0] parity;
    int bit_index;

    target = write_count[p] + 3;
    slot = slot_of(p, target);
    data = random_data();
    queue_writes(p, 3);
    queue_write(p, data, 1'b0);
    queue_writes(p, 6);
    for (int quarter = 0; quarter < 4; quarter++)
      parity[quarter] = ^data[64 * quarter +: 64];
    upset_write[p] = target;
    upset_word[p] = POISON_CODEWORD;
    upset_poisoned[p] = 1'b1;
    poisoned_replays[p] = 0;
    if (kind == UPSET_DATA) begin
      bit_index = random_below(256);
      upset_count_before[p] = fakeram7_64x256_upset::count[p];
      fakeram7_64x256_upset::address[p] = 6'(slot);
      fakeram7_64x256_upset::expected[p] = data;
      fakeram7_64x256_upset::bit_index[p] = bit_index;
      fakeram7_64x256_upset::armed[p] = 1'b1;
    end else begin
      bit_index = kind == UPSET_PARITY ? 24 + random_below(4) : random_below(24);
      upset_count_before[p] = fakeram7_64x28_upset::count[p];
      fakeram7_64x28_upset::address[p] = 6'(slot);
      fakeram7_64x28_upset::expected[p] = {parity, code::encode(data)};
      fakeram7_64x28_upset::bit_index[p] = bit_index;
      fakeram7_64x28_upset::armed[p] = 1'b1;
      if (kind == UPSET_CHECK) begin
        upset_word[p] = encoded(data);
        upset_word[p].ecc[bit_index] = !upset_word[p].ecc[bit_index];
        upset_poisoned[p] = 1'b0;
        $display("  %s: check bit %0d of slot %0d flipped", describe(p), bit_index, slot);
      end
    end
    order_corruption(p, target, 0, 30, 1'b0);
  endfunction

  // The flip lands only in the macro that holds the word at the slot's address.
  function automatic void check_upset(int p, int kind);
    bit armed;
    int count;
    armed = kind == UPSET_DATA ? fakeram7_64x256_upset::armed[p] : fakeram7_64x28_upset::armed[p];
    count = kind == UPSET_DATA ? fakeram7_64x256_upset::count[p] : fakeram7_64x28_upset::count[p];
    if (armed)
      fail($sformatf("%s no retry SRAM holds the word of slot %0d at that address", describe(p), slot_of(p, upset_write[p])));
    else if (count != upset_count_before[p] + 1)
      fail($sformatf("%s the flip in slot %0d landed %0d times", describe(p), slot_of(p, upset_write[p]),
                     count - upset_count_before[p]));
    if (poisoned_replays[p] != (kind == UPSET_CHECK ? 0 : 1))
      fail($sformatf("%s sent %0d poison codewords for the flipped slot, expected %0d", describe(p), poisoned_replays[p],
                     kind == UPSET_CHECK ? 0 : 1));
    fakeram7_64x256_upset::armed[p] = 1'b0;
    fakeram7_64x28_upset::armed[p] = 1'b0;
    upset_write[p] = -1;
  endfunction

  task automatic test_upsets();
    int expected_records;
    $display("retry: soft errors in retry SRAM words, a data bit and then a parity bit on every pseudo-channel");
    drain_traffic(10);
    parity_log_channel.delete();
    parity_log_index.delete();
    for (int kind = UPSET_DATA; kind <= UPSET_PARITY; kind++) begin
      for (int p = 0; p < PCS; p++)
        arm_upset(p, kind);
      drain_traffic(20);
      for (int p = 0; p < PCS; p++)
        check_upset(p, kind);
    end

    $display("retry: a check bit flipped on c3_p0, refused at its third report");
    arm_upset(6, UPSET_CHECK);
    drain_traffic(20);
    check_upset(6, UPSET_CHECK);

    // Read back the records of the poisoned replays.
    expected_records = parity_log_index.size();
    $display("  reading the %0d replay_parity records", expected_records);
    parity_records_read = 0;
    foreach (parity_log_index[index])
      check_log_entry(parity_log_channel[index], parity_log_index[index]);
    if (expected_records != 2 * PCS || parity_records_read != expected_records)
      fail($sformatf("the logs hold %0d replay_parity records, and %0d were read, expected %0d", expected_records,
                     parity_records_read, 2 * PCS));
  endtask

  // Wait for a number of transmissions of a write, at most a given number of cycles.
  function automatic int sent(int p, longint write_number);
    return write_number < write_count[p] ? transmissions[p][slot_of(p, write_number)] : 0;
  endfunction

  task automatic wait_transmissions(int p, longint write_number, int count, int limit);
    for (int waited = 0; waited < limit && sent(p, write_number) < count; waited++)
      wait_cycles(1);
    if (sent(p, write_number) < count)
      fail($sformatf("%s write %0d sent %0d times, expected %0d", describe(p), write_number, sent(p, write_number), count));
  endtask

  task automatic test_replay_limits();
    longint first;
    int older_slot;
    int twice_slot;
    longint rise_cycle;

    $display("retry: an older report during the second replay of a slot resends that slot a third time");
    first = write_count[10];
    queue_writes(10, 10);
    older_slot = slot_of(10, first + 2);
    twice_slot = slot_of(10, first + 5);
    order_corruption(10, first + 5, 0, 0, 1'b0);
    order_corruption(10, first + 5, 1, 0, 1'b0);
    wait_transmissions(10, first + 5, 3, 200);
    order_report(10, cycle, older_slot);
    drain_traffic(10);
    if (sent(10, first + 5) != 4)
      fail($sformatf("%s slot %0d sent %0d times, expected 4", describe(10), twice_slot, sent(10, first + 5)));

    $display("retry: a report registered in the cycle wr_ready rises, with a write offered");
    first = write_count[15];
    queue_writes(15, 6);
    order_corruption(15, first + 3, 0, 0, 1'b0);
    wait_transmissions(15, first + 5, 1, 200);
    queue_writes(15, 20);
    for (int waited = 0; waited < 200 && phase[15] != RECOVERY_ENDING; waited++)
      wait_cycles(1);
    if (phase[15] != RECOVERY_ENDING) begin
      fail("c7_p1 replay did not end");
      return;
    end

    // The report reaches the PHY port with the last replay, so that it is registered as wr_ready rises.
    rise_cycle = replay_end_cycle[15] + 1;
    order_report(15, replay_end_cycle[15], slot_of(15, first + 3));
    while (cycle <= rise_cycle + 1)
      wait_cycles(1);
    if (!accepted_at[15][rise_cycle & 3])
      fail($sformatf("c7_p1 took no write in cycle %0d, when wr_ready rose with the report registered", rise_cycle));
    drain_traffic(10);
  endtask

  // Start reads by address on four pseudo-channels, with the controller's and the stack's copies of each
  // address alike.
  task automatic start_ordering();
    codeword_t word;
    for (int p = 1; p < PCS; p += 4)
      read_rate[p] = 0;
    wait_cycles(READ_LATENCY + 2);
    for (int p = 1; p < PCS; p += 4) begin
      for (int address = 0; address < ORDER_ADDRESSES; address++) begin
        word = encoded(random_data());
        controller_view[p][address] = word;
        stack_memory[p][address] = word;
      end
      discard_left[p] = 0;
      retry_registered[p] = wr_retry[p] === 1'b1;
      order_read_rate[p] = 60;
      ordering_on[p] = 1'b1;
    end
  endtask

  task automatic finish_ordering();
    int held;
    int discarded;
    held = 0;
    discarded = 0;
    for (int p = 0; p < PCS; p++) begin
      if (!ordering_on[p])
        continue;
      $display("  %s: %0d reads kept, %0d discarded, %0d held by the stack, %0d answered during a recovery",
               describe(p), reads_kept[p], reads_discarded[p], reads_held[p], reads_answered_in_recovery[p]);
      held += reads_held[p];
      discarded += reads_discarded[p];
      ordering_on[p] = 1'b0;
    end
    if (held == 0 || discarded == 0)
      fail("no read was held by the stack or discarded by the controller");
  endtask

  // Back-to-back error reads on both pseudo-channels of one channel, one record each per cycle.
  function automatic void queue_record_burst(int channel, int cycles);
    codeword_t word;
    for (int index = 0; index < cycles; index++)
      for (int pc = 0; pc < 2; pc++) begin
        word = encoded(random_data());
        case (random_below(5))
          0: queue_read(2 * channel + pc, code::flip(code::flip(word, random_below(3), 8'h21), 3 + random_below(32), 8'h42),
                        2'b00, 1'b0);
          1: queue_read(2 * channel + pc, word, 2'b11, 1'b0);
          2: queue_read(2 * channel + pc, POISON_CODEWORD, 2'b00, 1'b0);
          3: queue_read(2 * channel + pc, code::flip(word, random_below(SYMBOLS), random_error()), 2'b01, 1'b0);
          default: queue_read(2 * channel + pc, word, 2'b10, 1'b1);
        endcase
      end
  endfunction

  task automatic test_capture();
    int first_index;
    int index;
    longint stream_end;
    logic [63:0] expected_entry;
    int expected_index;
    int idle_waits;

    $display("capture: %0d cycles of back-to-back records on both pseudo-channels of c3, no record lost", CAPTURE_DEPTH);
    for (int p = 0; p < PCS; p++)
      if (p / 2 != 3 && p / 2 != 5) begin
        read_rate[p] = 40;
        error_mix[p] = 1;
      end
    queue_record_burst(3, CAPTURE_DEPTH);
    drain_traffic(30);
    check_counters(6, 7);
    check_log_status(3);
    check_new_log_entries(3, -1);

    $display("capture: %0d cycles on every channel, the last p1 record is lost and counted", CAPTURE_DEPTH + 1);
    stop_random_traffic();
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_record_burst(channel, CAPTURE_DEPTH + 1);
    drain_traffic(30);
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, channel == 3 ? -1 : 2);
    end

    $display("capture: %0d cycles on every channel, then p0 alone", CAPTURE_DEPTH + 4);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_record_burst(channel, CAPTURE_DEPTH + 4);
      for (int count = 0; count < 6; count++)
        queue_read(2 * channel, POISON_CODEWORD, 2'b00, 1'b0);
    end
    drain_traffic(30);
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, channel == 3 ? -1 : 2);
    end
    for (int p = 0; p < PCS; p++)
      if (p / 2 != 3 && p / 2 != 5) begin
        read_rate[p] = 40;
        error_mix[p] = 1;
      end

    $display("capture: a log readout during a sustained error stream on c5");
    for (int count = 0; count < 20; count++)
      queue_read(10, POISON_CODEWORD, 2'b01, 1'b0);
    drain_traffic(20);
    check_new_log_entries(5, -1);
    expected_index = (log_pointer[5] - 1) & 255;
    expected_entry = log_expect[5][expected_index];
    check_log_entry(5, expected_index);
    idle_waits = entry_waits;
    for (int count = 0; count < 240; count++)
      queue_read(10, code::flip(encoded(random_data()), 10, 8'hFF), 2'b00, 1'b0);
    stream_end = cycle + 240;
    wait_cycles(20);
    check_log_entry(5, expected_index);
    if (cycle >= stream_end)
      fail("log readout did not finish inside the error stream");
    else
      $display("  readout finished %0d cycles before the stream ended", stream_end - cycle);

    // With a record arriving every cycle the readout waits exactly its limit, which is 31 core cycles
    // or 7.75 pclk cycles more than with none, give or take one pclk cycle for the handshakes.
    $display("  readout took %0d pclk wait states with no record arriving and %0d in the stream", idle_waits, entry_waits);
    if (4 * (entry_waits - idle_waits) < LOG_READ_WAIT_LIMIT - 1 - 4 ||
        4 * (entry_waits - idle_waits) > LOG_READ_WAIT_LIMIT - 1 + 4)
      fail($sformatf("readout in the stream waited %0d pclk cycles longer than with no record, expected %0d core cycles",
                     entry_waits - idle_waits, LOG_READ_WAIT_LIMIT - 1));
    drain_traffic(30);
    stop_random_traffic();
    drain_traffic(30);
    check_log_status(5);
    check_new_log_entries(5, 12);

    $display("capture: every log wraps");
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int count = 0; count < 260; count++)
        queue_read(2 * channel + channel % 2, code::flip(encoded(random_data()), 3 + count % 32, 8'h81), 2'b00, 1'b0);
    drain_traffic(30);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, 2);
    end
    check_all_counters();
  endtask

  // In shift mode scan_phase toggles at every group 0 shift edge, one core cycle in five.
  task automatic check_scan_phase(int cycles, string what);
    logic last;
    longint last_change;
    int changes;
    last = scan_phase;
    last_change = -1;
    changes = 0;
    for (int index = 0; index < cycles; index++) begin
      wait_cycles(1);
      if ($isunknown(scan_phase))
        fail($sformatf("%s: scan_phase unknown", what));
      if (scan_phase !== last) begin
        if (last_change < 0 && index > 20)
          fail($sformatf("%s: scan_phase first toggles after %0d cycles", what, index));
        if (last_change >= 0 && cycle - last_change != 5)
          fail($sformatf("%s: scan_phase toggles after %0d cycles, expected 5", what, cycle - last_change));
        last = scan_phase;
        last_change = cycle;
        changes++;
      end
    end
    if (changes < (cycles - 20) / 5)
      fail($sformatf("%s: scan_phase toggled %0d times in %0d cycles", what, changes, cycles));
  endtask

  // Partition outputs in shift and in test-mode reset
  // With no cell delays, a group g partition changes its outputs only at the rising core edge g
  // cycles after a group 0 edge.
  localparam int PC_OUTPUT_BITS = 1 + 256 + 24 + 6 + 1 + 1 + 1 + 1 + 256 + 2;
  localparam int FRAME = 5;
  localparam int PIN_HISTORY = 8;

  bit stagger_check_on = 1'b0;
  bit stagger_check_started = 1'b0;
  longint shift_edge = 0;
  int frame_position = -1;
  logic last_scan_phase = 1'b0;
  int group_changes [4];
  logic [2*PC_OUTPUT_BITS-1:0] after_rise [CHANNELS];
  logic [2*PC_OUTPUT_BITS-1:0] after_fall [CHANNELS];
  data_t read_verdict_at [PIN_HISTORY][PCS];
  codeword_t write_word_at [PIN_HISTORY][PCS];
  int reset_pipelines_checked = 0;

  function automatic logic [2*PC_OUTPUT_BITS-1:0] channel_outputs(int channel);
    logic [2*PC_OUTPUT_BITS-1:0] outputs;
    for (int pc = 0; pc < 2; pc++) begin
      int p;
      p = 2 * channel + pc;
      outputs[pc*PC_OUTPUT_BITS +: PC_OUTPUT_BITS] = {wrdata_en[p], wrdata[p], wrecc[p], wrptr[p], wrreplay[p],
                                                      wr_ready[p], wr_retry[p], rd_valid[p], rd_data[p], rd_status[p]};
    end
    return outputs;
  endfunction

  // Drive new read and write pins on every pseudo-channel, with both valids low
  function automatic void drive_test_pins(longint n);
    read_item_t item;
    for (int p = 0; p < PCS; p++) begin
      item = mixed_read();
      rddata[p] = item.word.data;
      rdecc[p] = item.word.ecc;
      rdsev[p] = item.sev;
      wr_data[p] = random_data();
      wr_poison[p] = random_below(8) == 0;
      read_verdict_at[n % PIN_HISTORY][p] = code::arbitrate(code::decode(item.word), item.sev).data;
      write_word_at[n % PIN_HISTORY][p] = wr_poison[p] ? POISON_CODEWORD : encoded(wr_data[p]);
    end
  endfunction

  // In test mode a core reset opens every gate, and the pipelines, which have no reset, carry the pins.
  function automatic void check_reset_pipelines(longint n);
    codeword_t expected_word;
    for (int p = 0; p < PCS; p++) begin
      if (rd_data[p] !== read_verdict_at[(n - READ_LATENCY) % PIN_HISTORY][p])
        fail($sformatf("%s rd_data %h in test-mode reset, expected %h from the read pins of cycle %0d", describe(p),
                       rd_data[p], read_verdict_at[(n - READ_LATENCY) % PIN_HISTORY][p], n - READ_LATENCY));
      expected_word = write_word_at[(n - WRITE_LATENCY) % PIN_HISTORY][p];
      if ({wrdata[p], wrecc[p]} !== expected_word)
        fail($sformatf("%s wrdata / wrecc %h / %h in test-mode reset, expected %h / %h from the write pins of cycle %0d",
                       describe(p), wrdata[p], wrecc[p], expected_word.data, expected_word.ecc, n - WRITE_LATENCY));
      reset_pipelines_checked++;
    end
  endfunction

  function automatic void start_stagger_check();
    shift_edge = 0;
    frame_position = -1;
    last_scan_phase = scan_phase;
    for (int group = 0; group < 4; group++)
      group_changes[group] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      after_rise[channel] = channel_outputs(channel);
      after_fall[channel] = after_rise[channel];
    end
    stagger_check_started = 1'b1;
  endfunction

  // Judge the partitions' outputs after a rising core edge
  function automatic void stagger_rising();
    logic [2*PC_OUTPUT_BITS-1:0] outputs;
    int group;
    shift_edge++;

    // Find the frame from scan_phase, which toggles at every group 0 edge.
    if (scan_phase !== last_scan_phase)
      frame_position = 0;
    else if (frame_position >= 0)
      frame_position = (frame_position + 1) % FRAME;
    last_scan_phase = scan_phase;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      group = channel / 2;
      outputs = channel_outputs(channel);
      if (outputs !== after_fall[channel]) begin
        if (frame_position < 0)
          fail($sformatf("c%0d outputs change at core edge %0d of shift, before the first group 0 edge", channel,
                         shift_edge));
        else if (frame_position != group)
          fail($sformatf("c%0d outputs change %0d core edges after a group 0 edge, expected %0d for group %0d",
                         channel, frame_position, group, group));
        group_changes[group]++;
      end
      after_rise[channel] = outputs;
    end
  endfunction

  // Judge them after a falling core edge, where no group clock may rise
  function automatic void stagger_falling();
    logic [2*PC_OUTPUT_BITS-1:0] outputs;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      outputs = channel_outputs(channel);
      if (outputs !== after_rise[channel])
        fail($sformatf("c%0d outputs change at a falling core edge in shift, %0d core edges after a group 0 edge",
                       channel, frame_position));
      after_fall[channel] = outputs;
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_period / 4.0);
      if (stagger_check_on && !stagger_check_started)
        start_stagger_check();
      else if (stagger_check_on)
        stagger_rising();
      else
        stagger_check_started = 1'b0;
      @(negedge core_clk);
      #(core_period / 4.0);
      if (stagger_check_started)
        stagger_falling();
    end
  end

  // Shift with new pins every cycle, and check the partitions' edges from two cycles after shift starts.
  task automatic shift_with_checks(int cycles, string what);
    test_pins_on = 1'b1;
    scan_en = 1'b1;
    wait_cycles(2);
    stagger_check_on = 1'b1;
    check_scan_phase(cycles, what);
    stagger_check_on = 1'b0;
    test_pins_on = 1'b0;
    for (int group = 0; group < 4; group++)
      if (group_changes[group] < (cycles - 20) / FRAME)
        fail($sformatf("%s: the outputs of group %0d changed at %0d edges only", what, group, group_changes[group]));
    $display("%s: outputs changed at %0d, %0d, %0d and %0d partition edges of groups 0 to 3, each at its own edge",
             what, group_changes[0], group_changes[1], group_changes[2], group_changes[3]);
  endtask

  // Hold the core in reset in test mode with new pins every cycle, and check both pipelines.
  task automatic reset_in_test_mode(int cycles);
    int first_checked;
    test_pins_on = 1'b1;
    core_reset_request = 1'b1;
    wait_cycles(8);
    first_checked = reset_pipelines_checked;
    reset_pipelines_check = 1'b1;
    wait_cycles(cycles);
    reset_pipelines_check = 1'b0;
    test_pins_on = 1'b0;
    if (reset_pipelines_checked - first_checked != cycles * PCS)
      fail($sformatf("test-mode reset: %0d pipeline cycles checked, expected %0d", reset_pipelines_checked - first_checked,
                     cycles * PCS));
    else
      $display("test-mode reset: both pipelines of %0d pseudo-channels follow the pins for %0d cycles", PCS, cycles);
  endtask

  // Check the APB pins around capture
  // The capture constraints give the APB ports five core periods, which holds
  // only while the tester keeps the APB pins steady from the last shift edge to
  // five core edges after the capture window. The outputs are not compared then.
  logic [4:0] capture_tail = '0;
  always @(posedge core_clk)
    capture_tail <= {capture_tail[3:0], test_mode && !scan_en};

  apb_steady_in_capture: assert property (@(posedge core_clk)
      (test_mode && !scan_en) || (|capture_tail) |->
        $stable({apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot}))
    else fail("apb_steady_in_capture: an APB pin changed between the last shift edge and five core edges after capture");

  // The shift constraints hold core_rst_n inactive, as the tester does.
  core_reset_steady_in_shift: assert property (@(posedge core_clk) scan_en |-> $stable(core_rst_n))
    else fail("core_reset_steady_in_shift: core_rst_n changed while scan_en was high");

  // Shift and capture with no traffic and the APB in reset, then reset the core back into func mode.
  task automatic shift_and_capture();
    drain_traffic(10);
    presetn = 1'b0;
    scan_window = 1'b1;
    test_mode = 1'b1;

    // Pulse the core reset inside the first shift, to see the check fail
    if ($test$plusargs("reset_moves_in_shift"))
      fork
        begin
          wait_cycles(50);
          core_reset_request = 1'b1;
          wait_cycles(2);
          core_reset_request = 1'b0;
        end
      join_none
    shift_with_checks(100, "shift");
    scan_en = 1'b0;
    wait_cycles(10);

    // Move an unread APB pin inside the window, to see the check fail
    if ($test$plusargs("apb_moves_in_capture"))
      apb_pprot = ~apb_pprot;
    wait_cycles(10);
    shift_with_checks(60, "shift after capture");
    scan_en = 1'b0;
    wait_cycles(10);
    reset_in_test_mode(40);
    test_mode = 1'b0;
    wait_cycles(10);
    scan_window = 1'b0;
    wait_cycles(10);
    @(negedge pclk);
    presetn = 1'b1;
    release_core_reset();
  endtask

  task automatic test_resets();
    longint release_cycle;
    int polls;

    $display("resets: mixed traffic on every pseudo-channel");
    for (int p = 0; p < PCS; p++) begin
      read_rate[p] = 40;
      write_rate[p] = 40;
      error_mix[p] = 1;
      ready_drop_rate[p] = 2;
    end
    wait_cycles(300);

    $display("resets: core reset alone, with a log read waiting for the ring");
    select_log(7, 3);
    fork
      apb_expect(1'b0, ADDRESS_LOG_DATA_LO, '0, '0, 1'b1, '0, -1, "LOG_DATA_LO read cut by the core reset");
      begin
        wait_cycles(8);
        core_reset_request = 1'b1;
      end
    join
    polls = 0;
    do begin
      apb_fetch(ADDRESS_STATUS, 0, "STATUS read");
      polls++;
    end while (apb_read_data[0] !== 1'b1 && polls < 10);
    if (apb_read_data[0] !== 1'b1)
      fail("STATUS bit 0 stays low in core reset");
    apb_expect(1'b0, ADDRESS_COUNT, '0, '0, 1'b1, '0, 0, "COUNT read in core reset");
    apb_expect(1'b1, ADDRESS_CTRL, 32'h0, 4'b1111, 1'b1, '0, 0, "CTRL write in core reset");
    apb_expect(1'b0, ADDRESS_ID, '0, '0, 1'b0, BLOCK_ID, 0, "ID read in core reset");
    apb_expect(1'b1, ADDRESS_LOG_SEL, 32'h0000_0506, 4'b1111, 1'b0, '0, 0, "LOG_SEL write in core reset");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0000_0506, 0, "LOG_SEL read in core reset");
    wait_cycles(20);

    // Reads, reports and writes in the cycles right after the release.
    release_core_reset_at(release_cycle);
    queue_read(4, encoded(random_data()), 2'b00, 1'b0);
    order_report(5, release_cycle + 1, 0);
    @(cycle_done);
    queue_read(4, code::flip(encoded(random_data()), 5, 8'h77), 2'b00, 1'b0);
    order_report(6, release_cycle + 2, 0);
    queue_write(7, random_data(), 1'b0);
    polls = 0;
    do begin
      apb_fetch(ADDRESS_STATUS, 0, "STATUS read");
      polls++;
    end while (apb_read_data[0] !== 1'b0 && polls < 20);
    if (apb_read_data[0] !== 1'b0)
      fail("STATUS bit 0 stays high after the core reset");
    apb_expect(1'b0, ADDRESS_CTRL, '0, '0, 1'b0, 32'h1, -1, "first core access after the core reset");
    wait_cycles(100);

    $display("resets: APB reset alone after a counter clear, and during a cut counter clear");
    for (int p = 0; p < PCS; p++) begin
      error_mix[p] = 0;
      ready_drop_rate[p] = 0;
    end
    wait_cycles(40);
    clear_counters();

    // Let events count after the clear, so that a clear repeated by the APB reset would show.
    for (int p = 0; p < PCS; p++) begin
      error_mix[p] = 1;
      ready_drop_rate[p] = 2;
    end
    wait_cycles(80);
    for (int p = 0; p < PCS; p++) begin
      error_mix[p] = 0;
      ready_drop_rate[p] = 0;
    end
    wait_cycles(40);
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_paddr = ADDRESS_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (4) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    apb_expect(1'b0, ADDRESS_ID, '0, '0, 1'b0, BLOCK_ID, 0, "ID read in the first cycle after the APB reset");
    apb_expect(1'b0, ADDRESS_LOG_SEL, '0, '0, 1'b0, 32'h0, 0, "LOG_SEL after the APB reset");
    apb_expect(1'b0, ADDRESS_LOG_DATA_HI, '0, '0, 1'b0, 32'h0, 0, "LOG_DATA_HI after the APB reset");
    check_counters(0, 3);

    // Cut a counter clear in its access phase, so that the core may or may not clear.
    wait_cycles(40);
    fork
      begin
        apb_abort = 1'b1;
        apb_transfer(1'b1, ADDRESS_CNT_CLEAR, 32'h1, 4'b0001);
      end
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b0;
      end
    join
    apb_abort = 1'b0;
    for (int p = 0; p < PCS; p++)
      for (int kind = 0; kind < EVENTS; kind++)
        count_low[p][kind] = 0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    check_counters(0, 1);
    for (int p = 0; p < PCS; p++) begin
      error_mix[p] = 1;
      ready_drop_rate[p] = 2;
    end
    wait_cycles(100);

    $display("resets: TAP reset alone, in the middle of a data register shift");
    tap_to_idle();
    tap_instruction(IR_BYPASS);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    repeat (10)
      tap_cycle(1'b0, 1'b1);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    @(posedge tck);
    @(posedge tck);
    tap_cycle(1'b0, 1'b0);
    tap_check_idcode("IDCODE in the first cycles after the TAP reset");
    apb_expect(1'b0, ADDRESS_STATUS, '0, '0, 1'b0, 32'h0, 0, "STATUS after the TAP reset");

    stop_random_traffic();
    drain_traffic(60);
    $display("resets: checking delivery, counters and logs");
    check_delivery();
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, 24);
    end

    $display("resets: shift and capture, then reset and traffic again");
    shift_and_capture();
    for (int p = 0; p < PCS; p++) begin
      read_rate[p] = 40;
      write_rate[p] = 40;
      error_mix[p] = 1;
    end
    wait_cycles(200);
    stop_random_traffic();
    drain_traffic(40);
    check_delivery();
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel += 3) begin
      check_log_status(channel);
      check_new_log_entries(channel, 8);
    end
  endtask

  // Apply MBIST exit to the model: valid flops, replay counts and log pointers cleared.
  function automatic void close_mbist_window();
    mbist_window = 1'b0;
    for (int p = 0; p < PCS; p++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_accept_cycle[p][slot] <= mbist_ready_low_last[p])
          slot_valid[p][slot] = 1'b0;
        replay_count[p][slot] = 0;
      end
      mbist_recovery_seen[p] = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      clear_log_model(channel);
  endfunction

  longint mbist_start_cycle = 0;

  task automatic start_mbist();
    tap_instruction(IR_MBIST_START);
    tap_data_register(1, 64'h1, 1'b1);
    mbist_window = 1'b1;
    tap_cycle(1'b1, 1'b0);
    mbist_start_cycle = cycle;
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic wait_mbist_running();
    int polls;
    polls = 0;
    do begin
      apb_fetch(ADDRESS_STATUS, 0, "STATUS read");
      polls++;
    end while (apb_read_data[1] !== 1'b1 && polls < 100);
    if (apb_read_data[2:1] !== 2'b01)
      fail($sformatf("STATUS %h does not show MBIST running", apb_read_data));
  endtask

  task automatic wait_mbist_done();
    int polls;
    polls = 0;
    do begin
      apb_fetch(ADDRESS_STATUS, 0, "STATUS read");
      polls++;
    end while (apb_read_data[2] !== 1'b1 && polls < 20000);
    if (apb_read_data[2:1] !== 2'b10)
      fail($sformatf("MBIST did not finish: STATUS %h", apb_read_data));
    $display("  MBIST done at core cycle %0d", cycle);

    // March C- takes one core cycle for each of its operations, and the compares 16 more.
    if (cycle - mbist_start_cycle < MBIST_OPERATIONS + MBIST_COMPARE_WAIT)
      fail($sformatf("MBIST done %0d core cycles after its start, in fewer than its %0d operations", cycle - mbist_start_cycle,
                     MBIST_OPERATIONS));
  endtask

  task automatic check_mbist_status(bit done);
    tap_instruction(IR_MBIST_STATUS);
    tap_data_register(42, '0, 1'b0);
    if (tap_data[41:0] !== {40'h0, 1'b0, done})
      fail($sformatf("MBIST_STATUS %h, expected done %b, not running, no fail bit", tap_data[41:0], done));
  endtask

  task automatic test_mbist();
    longint release_cycle;

    $display("mbist: TAP identification and bypass");
    tap_to_idle();
    tap_check_idcode("IDCODE after reset");
    tap_instruction(IR_BYPASS);
    tap_data_register(16, 64'hA5C3, 1'b0);
    if (tap_data[15:0] !== 16'h4B86)
      fail($sformatf("BYPASS shifted out %h, expected 4b86", tap_data[15:0]));
    tap_instruction(4'b0010);
    tap_data_register(8, 64'h5A, 1'b0);
    if (tap_data[7:0] !== 8'hB4)
      fail($sformatf("unused instruction does not bypass: %h", tap_data[7:0]));
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE selected again");

    $display("mbist: traffic, then MBIST from the TAP while a replay runs on c4_p0");
    for (int p = 0; p < PCS; p++) begin
      read_rate[p] = 40;
      write_rate[p] = p == 8 || p == 9 ? 0 : 40;
      error_mix[p] = 1;
    end
    queue_writes(9, 30);
    wait_cycles(300);
    for (int p = 0; p < PCS; p++)
      error_mix[p] = 0;
    wait_cycles(30);
    tap_instruction(IR_MBIST_START);
    queue_writes(8, 150);
    order_corruption(8, write_count[8] + 30, 0, 44, 1'b0);
    tap_data_register(1, 64'h1, 1'b1);
    mbist_window = 1'b1;
    tap_cycle(1'b1, 1'b0);
    mbist_start_cycle = cycle;
    $display("  MBIST started at core cycle %0d, c4_p0 recovery phase %s", cycle, phase[8].name());
    tap_cycle(1'b0, 1'b0);
    tap_instruction(IR_MBIST_START);
    tap_data_register(1, 64'h1, 1'b0);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    @(posedge tck);
    @(posedge tck);
    tap_to_idle();

    // Send every kind of read while the test state drops them.
    wait_mbist_running();
    fork
      begin
        for (int p = 0; p < PCS; p++)
          error_mix[p] = 1;
        wait_cycles(600);
        for (int p = 0; p < PCS; p++)
          error_mix[p] = 0;
      end
    join_none

    // A readout during MBIST waits for the test and returns what the test left.
    select_log(6, 0);
    apb_wait_limit = 2000;
    apb_fetch(ADDRESS_LOG_STATUS, -1, "LOG_STATUS read during MBIST");
    apb_wait_limit = 200;
    if (apb_read_data !== 32'h0)
      fail($sformatf("LOG_STATUS of c6 read during MBIST is %h, expected the state after MBIST exit", apb_read_data));
    wait_mbist_done();
    wait_cycles(100);
    close_mbist_window();
    check_mbist_status(1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_log_status(channel);

    $display("mbist: traffic with link errors after MBIST, and a report on a slot from before it");
    queue_writes(8, 40);
    order_corruption(8, write_count[8] + 5, 0, 10, 1'b0);
    order_report(9, cycle + 30, slot_of(9, write_count[9] - 3));
    for (int p = 0; p < PCS; p++) begin
      error_mix[p] = 1;
      link_failure_rate[p] = 10;
    end
    wait_cycles(400);

    $display("mbist: core reset during MBIST abandons it");
    for (int p = 0; p < PCS; p++) begin
      error_mix[p] = 0;
      link_failure_rate[p] = 0;
    end
    drain_traffic(20);
    start_mbist();
    wait_mbist_running();
    wait_cycles(400);
    core_reset_request = 1'b1;
    wait_cycles(20);
    mbist_window = 1'b0;
    release_core_reset_at(release_cycle);
    wait_cycles(20);
    apb_expect(1'b0, ADDRESS_STATUS, '0, '0, 1'b0, 32'h0, 0, "STATUS after MBIST was abandoned");
    check_mbist_status(1'b0);
    for (int p = 0; p < PCS; p++)
      error_mix[p] = 1;
    wait_cycles(200);
    stop_random_traffic();
    drain_traffic(60);
    check_delivery();
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, 16);
    end
  endtask

  task automatic test_mixed();
    $display("mixed: random writes, reads, errors, overruns and link failures on every pseudo-channel");
    for (int p = 0; p < PCS; p++) begin
      read_rate[p] = 50;
      write_rate[p] = 60;
      error_mix[p] = 1;
      poison_rate[p] = 30;
      ready_drop_rate[p] = 3;
      link_failure_rate[p] = 8;
    end
    for (int round = 0; round < 4; round++) begin
      wait_cycles(500);
      if (round == 1)
        set_log_corrected(1'b0);
      if (round == 2)
        set_log_corrected(1'b1);
    end
    stop_random_traffic();
    drain_traffic(60);
    check_delivery();
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_log_status(channel);
      check_new_log_entries(channel, 24);
    end
  endtask

  // Two bad symbols in a random codeword, read as DUE whatever the SEV
  function automatic codeword_t due_word();
    int position;
    position = random_below(SYMBOLS);
    return code::flip(code::flip(encoded(random_data()), position, random_error()), other_position(position),
                      random_error());
  endfunction

  // Log readout against the start of the March

  localparam int CROSSING_LOG_INDEX = 100;
  localparam int STREAM_CYCLES = 600;

  // Stream records without their timestamps
  bit stream_records [logic [63:0]];

  function automatic logic [63:0] record_fields(logic [63:0] value);
    record_t mask;
    mask = '1;
    mask.timestamp = '0;
    mask.poison_codeword = 1'b0;
    return value & mask;
  endfunction

  // DUE reads on both pseudo-channels of one channel, one record each per cycle
  function automatic void queue_due_stream(int channel, int cycles);
    codeword_t word;
    decode_t decoded;
    for (int index = 0; index < cycles; index++)
      for (int pc = 0; pc < 2; pc++) begin
        word = due_word();
        decoded = code::decode(word);
        stream_records[record_fields(code::read_record(pc[0], decoded, code::arbitrate(decoded, 2'b00), 2'b00, 1'b0))] = 1'b1;
        queue_read(2 * channel + pc, word, 2'b00, 1'b0);
      end
  endfunction

  // Set up a LOG_DATA_LO read about offset_ns from the Update-DR of MBIST_START, with the log port busy.
  task automatic readout_at_mbist_start(int channel, int offset_ns);
    realtime update_time;
    realtime setup_time;
    realtime end_time;
    real offset;
    bit read_done;
    bit read_error;
    int read_waits;
    logic [31:0] low_word;
    logic [63:0] entry;
    string what;

    stream_records.delete();
    queue_due_stream(channel, STREAM_CYCLES);
    tap_instruction(IR_MBIST_START);
    select_log(channel, CROSSING_LOG_INDEX);
    wait_cycles(40);

    // Count from a falling tck edge: Update-DR takes effect at the sixth rising edge, 130 ns on.
    @(negedge tck);
    update_time = $realtime + 130.0;
    fork
      begin
        tap_data_register(1, 64'h1, 1'b1);
        mbist_window = 1'b1;
        tap_cycle(1'b1, 1'b0);
        mbist_start_cycle = cycle;
        tap_cycle(1'b0, 1'b0);
      end
      begin
        // The setup phase is sampled 6 ns after the falling pclk edge found here.
        #(real'(122 + offset_ns));
        @(negedge pclk);
        setup_time = $realtime + 6.0;
        apb_transfer(1'b0, ADDRESS_LOG_DATA_LO, '0, '0);
        end_time = $realtime;
        read_done = apb_done;
        read_error = apb_error;
        read_waits = apb_waits;
        low_word = apb_read_data;
      end
    join
    offset = (setup_time - update_time) / core_period;
    what = $sformatf("c%0d LOG_DATA_LO read set up %0.1f core cycles from MBIST_START's Update-DR", channel, offset);

    // Check the read: a quick one returns a stream record, one that outlasts the March the zeros it left.
    entry = '0;
    if (read_done && read_error) begin
      fail($sformatf("%s ended with PSLVERR after %0d pclk cycles", what, read_waits));
    end else if (read_done) begin
      apb_fetch(ADDRESS_LOG_DATA_HI, 0, "LOG_DATA_HI read");
      entry = {apb_read_data, low_word};
      if (end_time - setup_time > MBIST_OPERATIONS * core_period) begin
        if (entry !== 64'h0)
          fail($sformatf("%s returned %h after the March, expected the zeros that the March left", what, entry));
      end else if (!stream_records.exists(record_fields(entry))) begin
        fail($sformatf("%s returned %h, which is no record of the error stream", what, entry));
      end
    end
    $display("  %s: %s after %0d pclk cycles", what, read_error ? "PSLVERR" : $sformatf("entry %h", entry), read_waits);

    // Let the run finish, and require a clean result.
    wait_mbist_done();
    wait_cycles(100);
    close_mbist_window();
    check_mbist_status(1'b1);
  endtask

  // Core reset against a capture of MBIST_STATUS

  localparam int PLANTED_REQUEST = 15;
  localparam int PLANTED_ADDRESS = 10;

  // Run MBIST with one flipped retry SRAM bit, then assert the core reset lead_ns before a Capture-DR of MBIST_STATUS.
  task automatic capture_at_core_reset(real lead_ns, bit check_macro);
    logic [41:0] result;
    logic [41:0] captured;
    int flips;
    int failing;
    realtime capture_time;
    realtime reset_time;
    real lead;

    // Plant the flip once the first element has written the address and before the second reads it back.
    start_mbist();
    wait_cycles(150);
    if (check_macro) begin
      flips = fakeram7_64x28_upset::count[PLANTED_REQUEST];
      fakeram7_64x28_upset::address[PLANTED_REQUEST] = 6'(PLANTED_ADDRESS);
      fakeram7_64x28_upset::expected[PLANTED_REQUEST] = '0;
      fakeram7_64x28_upset::bit_index[PLANTED_REQUEST] = random_below(28);
      fakeram7_64x28_upset::armed[PLANTED_REQUEST] = 1'b1;
    end else begin
      flips = fakeram7_64x256_upset::count[PLANTED_REQUEST];
      fakeram7_64x256_upset::address[PLANTED_REQUEST] = 6'(PLANTED_ADDRESS);
      fakeram7_64x256_upset::expected[PLANTED_REQUEST] = '0;
      fakeram7_64x256_upset::bit_index[PLANTED_REQUEST] = random_below(256);
      fakeram7_64x256_upset::armed[PLANTED_REQUEST] = 1'b1;
    end
    wait_mbist_done();
    if (check_macro ? fakeram7_64x28_upset::armed[PLANTED_REQUEST] || fakeram7_64x28_upset::count[PLANTED_REQUEST] != flips + 1 :
                      fakeram7_64x256_upset::armed[PLANTED_REQUEST] || fakeram7_64x256_upset::count[PLANTED_REQUEST] != flips + 1)
      fail("the bit flip planted during the March did not land exactly once");
    fakeram7_64x256_upset::armed[PLANTED_REQUEST] = 1'b0;
    fakeram7_64x28_upset::armed[PLANTED_REQUEST] = 1'b0;
    wait_cycles(20);
    close_mbist_window();

    // Read the run's result: done, and the fail bit of exactly one SRAM of the planted kind.
    tap_instruction(IR_MBIST_STATUS);
    tap_data_register(42, '0, 1'b0);
    result = tap_data[41:0];
    failing = -1;
    for (int index = 0; index < 40; index++)
      if (result[2 + index])
        failing = index;
    if (result[1:0] !== 2'b01 || $countones(result[41:2]) != 1 || (failing % 5) % 2 != int'(check_macro) || failing % 5 == 4)
      fail($sformatf("MBIST_STATUS %h after a run with one flipped %s bit, expected done and one fail bit of that kind",
                     result, check_macro ? "64x28" : "64x256"));

    // Capture-DR samples at the third rising tck edge after this falling one.
    @(negedge tck);
    capture_time = $realtime + 70.0;
    fork
      tap_data_register(42, '0, 1'b0);
      begin
        #(70.0 - lead_ns - 0.5);
        core_reset_request = 1'b1;
        @(negedge core_rst_n);
        reset_time = $realtime;
      end
    join
    captured = tap_data[41:0];
    lead = capture_time - reset_time;
    $display("  core reset %0.1f ns before Capture-DR, %0d tck edges between: captured %h, result %h", lead,
             int'($floor(lead / 20.0)), captured, result);
    if (captured !== result && captured !== 42'h0)
      fail($sformatf("MBIST_STATUS captured %h with the core reset %0.1f ns before Capture-DR, expected the result %h or neither running nor done",
                     captured, lead, result));

    // Release the core and see the abandoned state from the APB side too.
    release_core_reset();
    wait_cycles(20);
    apb_expect(1'b0, ADDRESS_STATUS, '0, '0, 1'b0, 32'h0, 0, "STATUS after the core reset");
  endtask

  task automatic test_mbist_crossings();
    // Print every failure of the three checks, which can fire once for each MBIST run.
    if (!$test$plusargs("error_limit="))
      error_limit = 1000;
    tap_to_idle();

    $display("mbist_crossings: c7 LOG_DATA_LO reads from 40 ns before to 100 ns after MBIST_START, DUE reads on c7_p0 and c7_p1");
    apb_wait_limit = 2000;
    for (int offset_ns = -40; offset_ns <= 100; offset_ns += 4)
      readout_at_mbist_start(7, offset_ns);
    apb_wait_limit = 200;
    check_mbist_status(1'b1);
  endtask

  // Keep this run in make bench only. The sign-off command's mutant runs simulate the design as Yosys
  // writes it, where Verilator leaves the fail bits of channels 1 to 7 at zero, and the planted fault
  // lands in one of those channels there.
  task automatic test_mbist_reset_status();
    if (!$test$plusargs("error_limit="))
      error_limit = 1000;
    tap_to_idle();

    $display("mbist_reset_status: core reset alone after a run with a failing retry SRAM, 0 to 2 tck edges before Capture-DR");
    for (int step = 0; step < 12; step++)
      capture_at_core_reset(0.7 + 5.0 * step, step[0]);
    check_mbist_status(1'b0);
  endtask

  // APB reset against a log read that waits for its ring response

  localparam int ACCESS_CTRL_WRITE = 0;
  localparam int ACCESS_CTRL_READ = 1;
  localparam int ACCESS_COUNT_READ = 2;

  // Cut a c7 LOG_DATA_LO read with presetn, then make one access in the first cycle the slave is out of reset.
  task automatic access_after_apb_reset(int access, int cut_cycles, int reset_cycles, int records);
    bit old_value;
    bit read_ended;
    bit access_error;
    int access_waits;
    logic [31:0] access_data;
    logic [31:0] expected;
    logic [11:0] count_address;
    string what;
    string outcome;

    count_address = ADDRESS_COUNT + 12'(4 * (8 * 15 + EVENT_POISONED));
    old_value = log_corrected_en;
    select_log(7, (log_pointer[7] - 1) & 255);
    for (int count = 0; count < records; count++)
      queue_read(14, due_word(), 2'b00, 1'b0);

    // Reset the bench's master with the slave, so that it drops the read at once.
    read_ended = 1'b0;
    fork
      apb_transfer(1'b0, ADDRESS_LOG_DATA_LO, '0, '0);
      begin
        @(negedge pclk);
        repeat (cut_cycles) @(negedge pclk);
        read_ended = apb_done;
        presetn = 1'b0;
        apb_abort = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    apb_abort = 1'b0;
    repeat (reset_cycles - 1) @(negedge pclk);
    presetn = 1'b1;
    if (read_ended)
      fail("apb_reset: the LOG_DATA_LO read ended before presetn fell");

    // Set up the access at the third rising edge, the first after the slave's reset ends.
    @(posedge pclk);
    @(posedge pclk);
    case (access)
      ACCESS_CTRL_WRITE: begin
        what = $sformatf("CTRL write of %b", !old_value);
        apb_transfer(1'b1, ADDRESS_CTRL, {31'h0, !old_value}, 4'b0001);
      end
      ACCESS_CTRL_READ: begin
        what = "CTRL read";
        expected = {31'h0, old_value};
        apb_transfer(1'b0, ADDRESS_CTRL, '0, '0);
      end
      default: begin
        what = "COUNT read of c7_p1 poisoned";
        expected = 32'(count_low[15][EVENT_POISONED]);
        apb_transfer(1'b0, count_address, '0, '0);
      end
    endcase
    what = $sformatf("%s after presetn cut a LOG_DATA_LO read %0d pclk cycles in for %0d", what, cut_cycles, reset_cycles);
    access_error = apb_error;
    access_waits = apb_waits;
    access_data = apb_read_data;
    if (!apb_done)
      return;

    // Judge the write by CTRL 100 core cycles later, and a read by its own register's value.
    wait_cycles(100);
    if (access == ACCESS_CTRL_WRITE) begin
      apb_fetch(ADDRESS_CTRL, -1, "CTRL read after the write");
      outcome = "done";
      if (access_error)
        outcome = "PSLVERR";
      $display("  %s: %s after %0d pclk cycles, CTRL then %h", what, outcome, access_waits, apb_read_data);
      if (!access_error && apb_read_data !== {31'h0, !old_value})
        fail($sformatf("%s ended without PSLVERR, but CTRL reads %h 100 core cycles later", what, apb_read_data));
      log_corrected_en = apb_read_data[0];
    end else begin
      $display("  %s: %s", what, access_error ? "PSLVERR" : $sformatf("%h", access_data));
      if (!access_error && access_data !== expected)
        fail($sformatf("%s returned %h, expected %h", what, access_data, expected));
    end
  endtask

  // The same with the read held behind a running March
  task automatic access_after_apb_reset_in_mbist(int access, int cut_cycles);
    start_mbist();
    wait_mbist_running();
    wait_cycles(200);
    apb_wait_limit = 2000;
    access_after_apb_reset(access, cut_cycles, 1, 0);
    apb_wait_limit = 200;
    wait_mbist_done();
    wait_cycles(100);
    close_mbist_window();
    check_mbist_status(1'b1);
  endtask

  task automatic test_apb_reset();
    // Print every failing round, the MBIST ones at the end included.
    if (!$test$plusargs("error_limit="))
      error_limit = 1000;
    tap_to_idle();

    $display("apb_reset: DUE reads on c7 fill its log and poisoned counters");
    for (int count = 0; count < 5; count++)
      queue_read(15, due_word(), 2'b00, 1'b0);
    for (int count = 0; count < 3; count++)
      queue_read(14, due_word(), 2'b00, 1'b0);
    drain_traffic(40);
    check_counters(14, 15);
    check_new_log_entries(7, -1);

    $display("apb_reset: CTRL writes after presetn cuts a c7 LOG_DATA_LO read 2 to 4 pclk cycles in");
    for (int round = 0; round < 4; round++)
      for (int cut = 2; cut <= 4; cut++)
        for (int length = 1; length <= 2; length++)
          access_after_apb_reset(ACCESS_CTRL_WRITE, cut, length, 16 * round);

    $display("apb_reset: CTRL and COUNT reads in the same place");
    for (int access = ACCESS_CTRL_READ; access <= ACCESS_COUNT_READ; access++)
      for (int cut = 2; cut <= 4; cut++)
        for (int length = 1; length <= 2; length++)
          access_after_apb_reset(access, cut, length, 24 * (cut - 2));
    drain_traffic(40);
    check_counters(14, 15);
    check_log_status(7);
    check_new_log_entries(7, 8);

    // A readout after the March returns zeros, so CTRL is set to 1 to tell it from the read's own data.
    $display("apb_reset: the same while the read waits for MBIST");
    access_after_apb_reset_in_mbist(ACCESS_CTRL_WRITE, 3);
    access_after_apb_reset_in_mbist(ACCESS_CTRL_WRITE, 300);
    apb_expect(1'b1, ADDRESS_CTRL, 32'h1, 4'b0001, 1'b0, '0, -1, "CTRL write");
    log_corrected_en = 1'b1;
    access_after_apb_reset_in_mbist(ACCESS_CTRL_READ, 100);
    drain_traffic(40);
    check_counters(14, 15);
    check_log_status(7);
  endtask

  // APB reset while an answer is on the bus

  localparam int ANSWERS = 8;
  localparam int ANSWER_LOG_SEL_READ = 3;
  localparam int ANSWER_CUT_BY_CORE_RESET = 6;
  localparam int ANSWER_IN_CORE_RESET = 7;

  bit answer_write;
  logic [11:0] answer_address;
  bit answer_error;
  logic [31:0] answer_data;
  logic [31:0] answer_log_sel;

  // Set the access of one case and its expected answer, and describe it.
  function automatic string set_answer(int answer, int round);
    logic [11:0] count_address;
    count_address = ADDRESS_COUNT + 12'(4 * (8 * 15 + EVENT_POISONED));
    answer_write = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    case (answer)
      0: begin
        answer_address = REGISTER_ALIASES[round] | 12'(4 * round);
        answer_error = 1'b1;
        return $sformatf("read of unused 0x%03h", answer_address);
      end
      1: begin
        answer_write = 1'b1;
        answer_address = round[0] ? ADDRESS_LOG_DATA_HI : ADDRESS_ID;
        answer_error = 1'b1;
        return round[0] ? "write to LOG_DATA_HI" : "write to ID";
      end
      2: begin
        answer_address = ADDRESS_ID;
        answer_data = BLOCK_ID;
        return "ID read";
      end
      ANSWER_LOG_SEL_READ: begin
        answer_address = ADDRESS_LOG_SEL;
        answer_data = answer_log_sel;
        return "LOG_SEL read";
      end
      4: begin
        answer_address = ADDRESS_CTRL;
        answer_data = {31'h0, log_corrected_en};
        return "CTRL read";
      end
      5: begin
        answer_address = count_address;
        answer_data = 32'(count_low[15][EVENT_POISONED]);
        return "COUNT read of c7_p1 poisoned";
      end
      ANSWER_CUT_BY_CORE_RESET: begin
        answer_address = ADDRESS_LOG_DATA_LO;
        answer_error = 1'b1;
        return "c7 LOG_DATA_LO read cut by the core reset";
      end
      default: begin
        answer_address = round[0] ? count_address : ADDRESS_CTRL;
        answer_error = 1'b1;
        return round[0] ? "COUNT read in core reset" : "CTRL read in core reset";
      end
    endcase
  endfunction

  // Make the access, check its answer as the edge puts it on the bus, then assert presetn a given time after
  // that edge and require the bus outputs to be quiet 0.1 ns later. The master is reset with the slave.
  task automatic cut_apb_answer(real offset, string what);
    int waits;

    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = answer_address;
    apb_pwrite = answer_write;
    apb_pwdata = random32();
    apb_pstrb = answer_write ? 4'b1111 : 4'b0000;
    apb_pprot = random32()[2:0];

    // Look for the answer just after each edge, the setup edge first, which answers a refused access.
    @(posedge pclk);
    #0.1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < apb_wait_limit) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      #0.1;
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_reset_answer: %s has no answer after %0d pclk cycles", what, waits));
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_busy = 1'b0;
      return;
    end
    if (apb_pslverr !== answer_error)
      fail($sformatf("apb_reset_answer: %s answers with PSLVERR %b, expected %b", what, apb_pslverr, answer_error));
    else if (!answer_write && !answer_error && apb_prdata !== answer_data)
      fail($sformatf("apb_reset_answer: %s answers %h, expected %h", what, apb_prdata, answer_data));

    // Enter the access phase at the falling edge if the cut comes after it.
    if (!apb_penable && offset > 2.0) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      #(offset - 2.0);
    end else begin
      #(offset - 0.1);
    end
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random32());
    #0.1;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
      fail($sformatf("apb_reset_answer: %s, presetn %0.1f ns after its answer: pready %b pslverr %b prdata %h 0.1 ns later",
                     what, offset, apb_pready, apb_pslverr, apb_prdata));
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_busy = 1'b0;
  endtask

  task automatic test_apb_reset_answer();
    real offset;
    string what;
    longint release_cycle;
    int polls;

    for (int round = 0; round < 4; round++) begin
      offset = 0.5 + round;
      $display("apb_reset_answer: presetn falls %0.1f ns after the answer of each access", offset);

      // Give the poisoned counter of c7_p1 a value, and LOG_SEL one.
      for (int count = 0; count <= round; count++)
        queue_read(15, due_word(), 2'b00, 1'b0);
      drain_traffic(40);

      for (int answer = 0; answer < ANSWERS; answer++) begin
        if (answer == ANSWER_LOG_SEL_READ) begin
          answer_log_sel = {16'h0, 8'(random32()), 5'h0, 3'(random32())};
          apb_expect(1'b1, ADDRESS_LOG_SEL, answer_log_sel, 4'b0011, 1'b0, '0, 0, "LOG_SEL write");
        end else if (answer == ANSWER_CUT_BY_CORE_RESET) begin
          select_log(7, 3);
        end
        what = set_answer(answer, round);
        $display("  %s", what);
        fork
          cut_apb_answer(offset, what);
          if (answer == ANSWER_CUT_BY_CORE_RESET) begin
            wait_cycles(8);
            core_reset_request = 1'b1;
          end
        join

        // Set up an access at the third rising edge, the first after the slave's reset ends.
        @(posedge pclk);
        @(posedge pclk);
        apb_expect(1'b0, ADDRESS_ID, '0, '0, 1'b0, BLOCK_ID, 0, $sformatf("ID read after the cut of the %s", what));
      end

      // End the core reset, and require the first core access after it to be served.
      release_core_reset_at(release_cycle);
      polls = 0;
      do begin
        apb_fetch(ADDRESS_STATUS, 0, "STATUS read");
        polls++;
      end while (apb_read_data[0] !== 1'b0 && polls < 20);
      if (apb_read_data[0] !== 1'b0)
        fail("apb_reset_answer: STATUS bit 0 stays high after the core reset");
      apb_expect(1'b0, ADDRESS_CTRL, '0, '0, 1'b0, {31'h0, log_corrected_en}, -1, "CTRL read after the core reset");
    end

    $display("apb_reset_answer: checking counters and the c7 log");
    drain_traffic(40);
    check_counters(14, 15);
    check_log_status(7);
  endtask

  task automatic test_xcheck();
    $display("xcheck: short mixed traffic after reset, every control output known");
    for (int p = 0; p < PCS; p++) begin
      read_rate[p] = 50;
      write_rate[p] = 50;
      error_mix[p] = 1;
    end
    wait_cycles(200);
    stop_random_traffic();
    drain_traffic(40);
    apb_expect(1'b0, ADDRESS_ID, '0, '0, 1'b0, BLOCK_ID, 0, "ID read");
    check_counters(0, 1);
    check_log_status(0);
    tap_to_idle();
    tap_check_idcode("IDCODE after reset");
  endtask

  // MBIST entry cases
  // Each case is timed from the cycle in which its partition finds MBIST_ENTER on cmd_in. The ring
  // registers commands once a partition, so partition k finds it k cycles after u_chan0.
  localparam logic [2:0] OP_MBIST_ENTER = 3'd4;

  typedef enum {
    ENTRY_NONE,
    ENTRY_REPORT_AT_IDLE,
    ENTRY_LATE_REPORT,
    ENTRY_READS
  } entry_case_e;

  entry_case_e entry_case [PCS];
  int entry_parameter [PCS];
  longint enter_cycle [CHANNELS];
  longint entry_latency = -1;
  longint entry_previous_start = -1;
  longint entry_write [PCS];
  bit entry_writing [PCS];
  bit entry_reading [PCS];
  int entry_reads_left [PCS];
  int entry_drops [PCS];
  longint entry_last_return [PCS];
  int entry_retry_drops [PCS];
  int entry_retry_returns [PCS];
  bit entry_finished [PCS];

  // Let the stack fail a write that it has already received, as its link check would have on arrival.
  function automatic void fail_after_receipt(int p, longint write_number);
    if (receiver[p].discarding || write_number >= receiver[p].expected) begin
      fail($sformatf("%s case not set up: the stack has not stored write %0d", describe(p), write_number));
      return;
    end
    receiver[p].discarding = 1'b1;
    receiver[p].discard_from = write_number;
    receiver[p].expected = write_number;
  endfunction

  function automatic read_item_t due_read();
    read_item_t item;
    int position;
    item = clean_read(2'b00);
    position = random_below(SYMBOLS);
    item.word = code::flip(code::flip(item.word, position, random_error()), other_position(position), random_error());
    return item;
  endfunction

  // Report, in the cycle after wr_ready falls, the write that is a given number of writes older than the
  // newest one taken.
  function automatic void report_at_refusal(int p, longint n);
    int age;
    longint target;
    age = entry_parameter[p];
    target = write_count[p] - 1 - age;
    entry_writing[p] = 1'b0;
    if (n != enter_cycle[channel_of(p)] + 3)
      fail($sformatf("%s wr_ready fell in cycle %0d, expected three cycles after MBIST_ENTER in cycle %0d", describe(p), n,
                     enter_cycle[channel_of(p)]));
    if (slot_accept_cycle[p][slot_of(p, write_count[p] - 1)] != n - 1 ||
        slot_accept_cycle[p][slot_of(p, target)] != n - 1 - age) begin
      fail($sformatf("%s case not set up: writes not taken back to back up to wr_ready falling in cycle %0d",
                     describe(p), n));
      entry_finished[p] = 1'b1;
      return;
    end
    entry_write[p] = target;
    fail_after_receipt(p, target);
    order_report(p, n + 1, slot_of(p, target));
    entry_reading[p] = 1'b1;
    entry_reads_left[p] = age + 16;
    $display("  %s: wr_ready falls in cycle %0d, %0d cycles after MBIST_ENTER; slot %0d (age %0d) reported in cycle %0d",
             describe(p), n, n - enter_cycle[channel_of(p)], slot_of(p, target), age, n + 1);
  endfunction

  // Steer the cases of one cycle, after the cycle has been accounted for
  function automatic void step_entry_cases(longint n);
    int channel;
    longint relative;
    // MBIST_ENTER reaches u_chan0 a fixed number of cycles after the Update-DR, and each hop east adds one.
    for (channel = 0; channel < CHANNELS; channel++)
      if (enter_cycle[channel] < 0 && entry_latency >= 0 && mbist_start_cycle != entry_previous_start &&
          n == mbist_start_cycle + entry_latency + channel)
        enter_cycle[channel] = n;

    for (int p = 0; p < PCS; p++) begin
      if (entry_case[p] == ENTRY_NONE || entry_finished[p])
        continue;
      channel = channel_of(p);
      relative = enter_cycle[0] < 0 ? -1000 : n - enter_cycle[0] - channel;

      // Keep a write offered in every cycle until the refusal.
      if (entry_writing[p] && write_queue[p].size() == 0)
        queue_write(p, random_data(), 1'b0);

      case (entry_case[p])
        ENTRY_REPORT_AT_IDLE: begin
          if (entry_writing[p] && relative >= 0 && wr_ready[p] === 1'b0)
            report_at_refusal(p, n);
        end

        // Offer one write in the cycle before MBIST_ENTER, fail it on arrival and report it d cycles later.
        ENTRY_LATE_REPORT: begin
          if (relative == -2) begin
            entry_write[p] = write_count[p];
            order_corruption(p, write_count[p], 0, entry_parameter[p], 1'b0);
            queue_write(p, random_data(), 1'b0);
          end else if (relative == 0) begin
            if (write_count[p] != entry_write[p] + 1 || slot_accept_cycle[p][slot_of(p, entry_write[p])] != n - 1)
              fail($sformatf("%s case not set up: the write offered in cycle %0d was not taken", describe(p), n - 1));
            else
              $display("  %s: slot %0d offered in the cycle before MBIST_ENTER, reported %0d cycles after it left",
                       describe(p), slot_of(p, entry_write[p]), entry_parameter[p]);
            entry_finished[p] = 1'b1;
          end
        end

        // Send back-to-back uncorrectable reads from MBIST_ENTER at u_chan0 until the test state drops them.
        ENTRY_READS: begin
          if (relative >= -channel && !entry_reading[p])
            entry_reading[p] = 1'b1;
        end

        default: begin
        end
      endcase

      // Watch the reads that return in this cycle.
      if (read_ring[p][(n - READ_LATENCY) & 7].present && read_ring[p][(n - READ_LATENCY) & 7].cycle == n - READ_LATENCY) begin
        if (rd_valid[p] === 1'b1) begin
          entry_last_return[p] = n;
          entry_drops[p] = 0;
          if (wr_retry[p] === 1'b1)
            entry_retry_returns[p]++;
        end else begin
          entry_drops[p]++;
          if (wr_retry[p] === 1'b1 && entry_case[p] == ENTRY_REPORT_AT_IDLE) begin
            if (entry_retry_drops[p] == 0)
              fail($sformatf("%s read of cycle %0d dropped while wr_retry is high, %0d cycles after MBIST_ENTER",
                             describe(p), n - READ_LATENCY, n - enter_cycle[channel]));
            entry_retry_drops[p]++;
          end
        end
      end

      if (entry_reading[p]) begin
        if (entry_case[p] == ENTRY_READS) begin
          queue_read(p, due_read().word, 2'b00, 1'b0);
          if (entry_drops[p] >= 8) begin
            entry_reading[p] = 1'b0;
            entry_finished[p] = 1'b1;
            $display("  %s: last read returned in cycle %0d, %0d cycles after MBIST_ENTER, then reads dropped", describe(p),
                     entry_last_return[p], entry_last_return[p] - enter_cycle[channel]);
          end else if (relative > 400) begin
            fail($sformatf("%s reads still returned 400 cycles after MBIST_ENTER", describe(p)));
            entry_reading[p] = 1'b0;
            entry_finished[p] = 1'b1;
          end
        end else begin
          queue_read(p, clean_read(2'b00).word, 2'b00, 1'b0);
          entry_reads_left[p]--;
          if (entry_reads_left[p] == 0) begin
            entry_reading[p] = 1'b0;
            entry_finished[p] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic bit entry_cases_done();
    for (int p = 0; p < PCS; p++)
      if (entry_case[p] != ENTRY_NONE && !entry_finished[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic steer_entry_cases();
    int waited;
    waited = 0;
    while (!entry_cases_done() && waited < 6000) begin
      @(cycle_done);
      step_entry_cases(cycle - 1);
      waited++;
    end
    if (!entry_cases_done())
      fail(enter_cycle[0] < 0 ? "MBIST_ENTER never reached u_chan0" : "MBIST entry cases did not finish");
  endtask

  // Compare the log after MBIST exit with the newest records made before it.
  // Exit clears the log pointer, and records still queued at the start of the test state are then written
  // from index 0. The newest of them is the record of the last read returned.
  task automatic check_records_kept(int channel, record_t kept_expect [16], record_t kept_care [16], longint kept_cycle [16],
                                    int made);
    int pointer;
    select_log(channel, 0);
    apb_fetch(ADDRESS_LOG_STATUS, -1, "LOG_STATUS read after MBIST exit");
    pointer = int'(apb_read_data[7:0]);
    $display("  c%0d: %0d records kept over MBIST, the newest expected from the read returned in cycle %0d", channel,
             pointer, kept_cycle[15]);
    if (pointer == 0 || pointer > 16 || pointer > made) begin
      fail($sformatf("c%0d log pointer %0d after MBIST exit, the record of the read returned in cycle %0d is lost",
                     channel, pointer, kept_cycle[15]));
      return;
    end
    for (int index = 0; index < pointer; index++) begin
      log_expect[channel][index] = kept_expect[16 - pointer + index];
      log_care[channel][index] = kept_care[16 - pointer + index];
      log_cycle[channel][index] = kept_cycle[16 - pointer + index];
      log_known[channel][index] = 1'b1;
    end
    log_pointer[channel] = pointer;
    records_logged[channel] = pointer;
    log_checked[channel] = 0;
    check_new_log_entries(channel, -1);
  endtask

  // Run MBIST once through the TAP with the cases set in entry_case and entry_parameter.
  task automatic mbist_entry_round(string what);
    int first_logged [CHANNELS];
    int made [CHANNELS];
    record_t kept_expect [CHANNELS][16];
    record_t kept_care [CHANNELS][16];
    longint kept_cycle [CHANNELS][16];
    bit reading [CHANNELS];
    int index;

    $display("mbist_entry: %s", what);
    drain_traffic(20);
    entry_previous_start = mbist_start_cycle;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      enter_cycle[channel] = -1;
      first_logged[channel] = records_logged[channel];
      reading[channel] = 1'b0;
    end
    for (int p = 0; p < PCS; p++) begin
      entry_write[p] = -1;
      entry_writing[p] = entry_case[p] == ENTRY_REPORT_AT_IDLE;
      entry_reading[p] = 1'b0;
      entry_reads_left[p] = 0;
      entry_drops[p] = 0;
      entry_last_return[p] = -1;
      entry_retry_drops[p] = 0;
      entry_retry_returns[p] = 0;
      entry_finished[p] = entry_case[p] == ENTRY_NONE;
      if (entry_case[p] == ENTRY_READS)
        reading[channel_of(p)] = 1'b1;
    end

    // Start MBIST while the cases are steered.
    fork
      steer_entry_cases();
      begin
        wait_cycles(60);
        start_mbist();
      end
    join
    for (int p = 0; p < PCS; p++)
      if (entry_case[p] == ENTRY_REPORT_AT_IDLE) begin
        $display("  %s returned %0d reads and dropped %0d while wr_retry was high", describe(p), entry_retry_returns[p],
                 entry_retry_drops[p]);
        if (entry_retry_returns[p] + entry_retry_drops[p] == 0)
          fail($sformatf("%s case not set up: no read met the recovery", describe(p)));
      end
    wait_mbist_done();
    wait_cycles(100);

    // Require a replay of every failed write, before or during MBIST.
    for (int p = 0; p < PCS; p++)
      if ((entry_case[p] == ENTRY_REPORT_AT_IDLE || entry_case[p] == ENTRY_LATE_REPORT) && entry_write[p] >= 0) begin
        if (sent(p, entry_write[p]) < 2)
          fail($sformatf("%s write %0d in slot %0d, failed and reported, was never replayed", describe(p), entry_write[p],
                         slot_of(p, entry_write[p])));
      end

    // Keep the newest records of the reading channels before the model's log is cleared.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      made[channel] = records_logged[channel] - first_logged[channel];
      if (reading[channel])
        for (int slot = 0; slot < 16; slot++) begin
          index = (log_pointer[channel] - 16 + slot) & 255;
          kept_expect[channel][slot] = log_expect[channel][index];
          kept_care[channel][slot] = log_care[channel][index];
          kept_cycle[channel][slot] = log_cycle[channel][index];
        end
    end
    close_mbist_window();
    check_mbist_status(1'b1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (reading[channel])
        check_records_kept(channel, kept_expect[channel], kept_care[channel], kept_cycle[channel], made[channel]);
      else
        check_log_status(channel);
    end

    // Write at half rate after MBIST exit.
    for (int p = 0; p < PCS; p++)
      if (entry_case[p] == ENTRY_REPORT_AT_IDLE || entry_case[p] == ENTRY_LATE_REPORT)
        write_rate[p] = 50;
    wait_cycles(200);
    stop_random_traffic();
    drain_traffic(40);
    check_delivery();
  endtask

  // Set the cases of one MBIST run, and describe them.
  function automatic string set_entry_round(int round);
    int late_delays [6] = '{7, 16, 24, 32, 40, 47};
    for (int p = 0; p < PCS; p++)
      entry_case[p] = ENTRY_NONE;
    case (round)
      0: begin
        for (int channel = 3; channel < CHANNELS; channel++)
          entry_case[2 * channel + channel % 2] = ENTRY_READS;
        return "uncorrectable reads every cycle on one pseudo-channel of c3 to c7 until the test state drops them";
      end
      1: begin
        for (int channel = 2; channel < CHANNELS; channel++) begin
          entry_case[2 * channel] = ENTRY_LATE_REPORT;
          entry_parameter[2 * channel] = channel - 1;
        end
        return "one write on p0 of c2 to c7 just before MBIST_ENTER, reported 1 to 6 cycles after it left";
      end
      2: begin
        for (int channel = 2; channel < CHANNELS; channel++) begin
          entry_case[2 * channel + 1] = ENTRY_LATE_REPORT;
          entry_parameter[2 * channel + 1] = late_delays[channel - 2];
        end
        return "one write on p1 of c2 to c7 just before MBIST_ENTER, reported 7 to 47 cycles after it left";
      end
      default: begin
        entry_case[0] = ENTRY_REPORT_AT_IDLE;
        entry_parameter[0] = 21;
        entry_case[3] = ENTRY_REPORT_AT_IDLE;
        entry_parameter[3] = 40;
        return "writes every cycle on c0_p0 and c1_p1, reported 21 and 40 writes back as wr_ready falls";
      end
    endcase
  endfunction

  // Each round is called from one place, because the simulator build copies a timed task at every call.
  // The replays into the test state run last. Where such a replay meets the March, the SRAM wrappers'
  // port_exclusive assertion stops the simulation.
  // Time MBIST_ENTER at u_chan0 from the fall of an idle wr_ready, which comes three cycles after it.
  task automatic time_mbist_entry();
    longint fall;
    int waited;
    $display("mbist_entry: timing MBIST_ENTER from the fall of c0_p0 wr_ready");
    drain_traffic(20);
    entry_previous_start = mbist_start_cycle;
    fall = -1;
    waited = 0;
    fork
      begin
        wait_cycles(60);
        start_mbist();
      end
      while (fall < 0 && waited < 6000) begin
        @(cycle_done);
        if (mbist_start_cycle != entry_previous_start && wr_ready[0] === 1'b0)
          fall = cycle - 1;
        waited++;
      end
    join
    if (fall < 0)
      fail("mbist_entry: c0_p0 wr_ready never fell after MBIST_START");
    else begin
      entry_latency = fall - 3 - mbist_start_cycle;
      $display("mbist_entry: MBIST_ENTER reaches u_chan0 %0d cycles after the Update-DR", entry_latency);
    end
    wait_mbist_done();
    wait_cycles(100);
  endtask

  task automatic test_mbist_entry();
    tap_to_idle();
    time_mbist_entry();
    for (int round = 0; round < 4; round++)
      mbist_entry_round(set_entry_round(round));

    $display("mbist_entry: checking counters");
    check_all_counters();
  endtask

  // Core reset against a write offered at the edge
  // Every edge is judged 50 ps before it. The logic is in reset at an edge while core_rst_n is low and at
  // the two edges after it rises, which the partitions' synchronizers still hold.
  bit reset_watch_on = 1'b0;
  realtime reset_fall_time = 0.0;
  int reset_cases = 0;
  int reset_edges_judged = 0;
  int reset_writes_lost = 0;

  bit reset_taken [PCS][4];
  data_t reset_taken_data [PCS][4];
  realtime reset_taken_after_fall [PCS][4];

  // Judge one pseudo-channel just before core edge edge_index.
  function automatic void judge_reset_edge(int p, longint edge_index, bit reset_edge);
    int now;
    int later;
    now = int'(edge_index & 3);
    later = int'((edge_index + 3) & 3);

    // Look for the write taken three edges ago on the PHY port.
    if (reset_taken[p][now]) begin
      reset_taken[p][now] = 1'b0;
      if (wrdata_en[p] !== 1'b1 || wrdata[p] !== reset_taken_data[p][now]) begin
        reset_writes_lost++;
        fail($sformatf("%s took a write at a core edge in reset, %0.2f ns after core_rst_n fell, and the write never reached the PHY port",
                       describe(p), reset_taken_after_fall[p][now]));
      end
    end
    if (!reset_edge)
      return;

    reset_edges_judged++;
    if (wr_ready[p] === 1'b1 && wr_valid[p] === 1'b1) begin
      reset_taken[p][later] = 1'b1;
      reset_taken_data[p][later] = wr_poison[p] ? POISON_DATA : wr_data[p];
      reset_taken_after_fall[p][later] = $realtime + 0.05 - reset_fall_time;
    end else if (wr_ready[p] !== 1'b0) begin
      fail($sformatf("%s wr_ready %b at a core edge in reset", describe(p), wr_ready[p]));
    end
  endfunction

  task automatic watch_reset_edges();
    int edges_since_rise;
    longint edge_index;
    edges_since_rise = 3;
    edge_index = 0;
    for (int p = 0; p < PCS; p++)
      for (int index = 0; index < 4; index++)
        reset_taken[p][index] = 1'b0;
    while (reset_watch_on) begin
      @(posedge core_clk);
      #(core_period - 0.05);
      edge_index++;
      if (core_rst_n === 1'b0)
        edges_since_rise = 0;
      else if (edges_since_rise < 3)
        edges_since_rise++;
      for (int p = 0; p < PCS; p++)
        judge_reset_edge(p, edge_index, core_rst_n === 1'b0 || edges_since_rise <= 2);
    end
  endtask

  // Drop core_rst_n a given time before the next core edge, with a write offered on every pseudo-channel.
  task automatic fall_before_edge(real lead);
    @(posedge core_clk);
    #(core_period - lead);
    for (int p = 0; p < PCS; p++) begin
      if (wr_valid[p] !== 1'b1 || wr_ready[p] !== 1'b1)
        fail($sformatf("%s case not set up: wr_valid %b wr_ready %b as core_rst_n falls", describe(p), wr_valid[p],
                       wr_ready[p]));
      else
        reset_cases++;
    end
    core_reset_request = 1'b1;
    core_rst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_assert_cycle = cycle;
    clear_core_model();
  endtask

  task automatic test_reset_edge();
    real leads [4] = '{0.9, 0.7, 0.3, 0.1};
    $display("reset_edge: core_rst_n falls while every pseudo-channel takes writes back to back");
    reset_watch_on = 1'b1;
    fork
      watch_reset_edges();
    join_none
    foreach (leads[round]) begin
      // Top the queues up rather than add a fixed count, which the simulator build would unroll.
      for (int p = 0; p < PCS; p++)
        while (write_queue[p].size() < 40)
          queue_write(p, random_data(), random_below(16) == 0);
      wait_cycles(20);
      $display("  core_rst_n falls %0.1f ns before a core edge", leads[round]);
      fall_before_edge(leads[round]);
      wait_cycles(8);
      release_core_reset();
      wait_cycles(20);
    end
    drain_traffic(20);
    reset_watch_on = 1'b0;
    wait_cycles(4);
    $display("reset_edge: %0d of %0d writes offered at the first edge in reset were taken and lost, %0d pseudo-channel edges in reset judged",
             reset_writes_lost, reset_cases, reset_edges_judged);

    $display("reset_edge: checking delivery, counters and logs");
    check_delivery();
    check_all_counters();
    for (int channel = 0; channel < CHANNELS; channel++)
      check_log_status(channel);
  endtask

  // Main sequence and watchdog

  initial begin
    longint limit_ns;
    longint seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_channel=%d", trace_channel));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    limit_ns = 400000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    $display("run %s", test_name);
    start_run();
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "retry": test_retry();
      "capture": test_capture();
      "resets": test_resets();
      "mbist": test_mbist();
      "mixed": test_mixed();
      "mbist_entry": test_mbist_entry();
      "reset_edge": test_reset_edge();
      "mbist_crossings": test_mbist_crossings();
      "apb_reset": test_apb_reset();
      "apb_reset_answer": test_apb_reset_answer();
      "mbist_reset_status": test_mbist_reset_status();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

`undef STETTLER_PSEUDO_CHANNEL
