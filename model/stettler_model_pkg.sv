// Stettler-ECC reference model

package stettler_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [255:0] data_t;
  typedef logic [23:0] ecc_t;
  typedef logic [7:0] symbol_t;

  typedef struct packed {
    data_t data;
    ecc_t ecc;
  } codeword_t;

  localparam int SYMBOLS = 35;
  localparam int CHECK_SYMBOLS = 3;
  localparam int NO_POSITION = 63;
  localparam int SLOTS = 64;
  localparam int RETRY_WINDOW = 52;
  localparam int REPLAY_LIMIT = 2;
  localparam int LOG_ENTRIES = 256;

  localparam logic [1:0] STATUS_DATA = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_POISONED = 2'b10;
  localparam logic [1:0] SEV_UNCORRECTABLE = 2'b11;

  // Event numbers, also the counter index k
  localparam int EVENT_CORRECTED = 0;
  localparam int EVENT_POISONED = 1;
  localparam int EVENT_LINK_RETRY = 2;
  localparam int EVENT_OVERRUN = 3;
  localparam int EVENT_LOG_OVERFLOW = 4;
  localparam int EVENTS = 5;

  typedef enum logic [1:0] {
    DECODE_CLEAN,
    DECODE_CORRECTABLE,
    DECODE_UNCORRECTABLE
  } decode_class_e;

  typedef struct {
    symbol_t s0;
    symbol_t s1;
    symbol_t s2;
    decode_class_e decode_class;
    int position;
    data_t data;
  } decode_t;

  typedef struct {
    logic [1:0] status;
    data_t data;
    logic poison_codeword;
  } verdict_t;

  typedef struct packed {
    logic [15:0] timestamp;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [5:0] position;
    logic [1:0] sev;
    logic [5:0] slot;
    logic pseudo_channel;
    logic replay_parity;
    logic link_fatal;
    logic link_error;
    logic overrun;
    logic poison_codeword;
    logic poisoned;
    logic due;
    logic corrected;
    logic valid;
  } record_t;

  // Poison codeword: data symbol j is 0xB5 XOR j, check symbols 0x08, 0xE4 and 0xEC
  function automatic data_t poison_pattern();
    data_t pattern;
    logic [7:0] value;
    for (int j = 0; j < 32; j++) begin
      value = 8'hB5 ^ 8'(j);
      for (int beat = 0; beat < 8; beat++)
        pattern[32 * beat + j] = value[beat];
    end
    return pattern;
  endfunction

  localparam data_t POISON_DATA = poison_pattern();
  localparam ecc_t POISON_ECC = 24'hDB0B80;
  localparam codeword_t POISON_CODEWORD = {POISON_DATA, POISON_ECC};

  // The code, as static methods. Each method is self-contained and calls no other method.
  class code;

    // Symbol at a position: line j over the eight beats, positions 0 to 2 on the ECC lines
    static function symbol_t symbol(codeword_t word, int position);
      symbol_t value;
      for (int beat = 0; beat < 8; beat++) begin
        if (position < CHECK_SYMBOLS)
          value[beat] = word.ecc[3 * beat + position];
        else
          value[beat] = word.data[32 * beat + position - CHECK_SYMBOLS];
      end
      return value;
    endfunction

    // Add an error value to the symbol at a position.
    static function codeword_t flip(codeword_t word, int position, symbol_t error_value);
      codeword_t result;
      result = word;
      for (int beat = 0; beat < 8; beat++) begin
        if (position < CHECK_SYMBOLS)
          result.ecc[3 * beat + position] = word.ecc[3 * beat + position] ^ error_value[beat];
        else
          result.data[32 * beat + position - CHECK_SYMBOLS] = word.data[32 * beat + position - CHECK_SYMBOLS] ^
                                                              error_value[beat];
      end
      return result;
    endfunction

    // Check symbols: remainder of m(x) x^3 divided by x^3 + 0x07 x^2 + 0x0E x + 0x08
    static function ecc_t encode(data_t data);
      symbol_t remainder0;
      symbol_t remainder1;
      symbol_t remainder2;
      symbol_t feedback;
      symbol_t times2;
      symbol_t times4;
      symbol_t times8;
      ecc_t ecc;
      remainder0 = 8'h00;
      remainder1 = 8'h00;
      remainder2 = 8'h00;
      for (int j = 31; j >= 0; j--) begin
        for (int beat = 0; beat < 8; beat++)
          feedback[beat] = data[32 * beat + j];
        feedback = feedback ^ remainder2;
        times2 = {feedback[6:0], 1'b0} ^ (feedback[7] ? 8'h1D : 8'h00);
        times4 = {times2[6:0], 1'b0} ^ (times2[7] ? 8'h1D : 8'h00);
        times8 = {times4[6:0], 1'b0} ^ (times4[7] ? 8'h1D : 8'h00);
        remainder2 = remainder1 ^ feedback ^ times2 ^ times4;
        remainder1 = remainder0 ^ times2 ^ times4 ^ times8;
        remainder0 = times8;
      end
      for (int beat = 0; beat < 8; beat++) begin
        ecc[3 * beat] = remainder0[beat];
        ecc[3 * beat + 1] = remainder1[beat];
        ecc[3 * beat + 2] = remainder2[beat];
      end
      return ecc;
    endfunction

    // Syndromes, locator and correction
    static function decode_t decode(codeword_t word);
      decode_t result;
      symbol_t value;
      symbol_t s0_shifted;
      symbol_t s1_shifted;
      int match_count;

      // Compute the syndromes by Horner's rule, highest position first.
      result.s0 = 8'h00;
      result.s1 = 8'h00;
      result.s2 = 8'h00;
      for (int i = SYMBOLS - 1; i >= 0; i--) begin
        for (int beat = 0; beat < 8; beat++) begin
          if (i < CHECK_SYMBOLS)
            value[beat] = word.ecc[3 * beat + i];
          else
            value[beat] = word.data[32 * beat + i - CHECK_SYMBOLS];
        end
        result.s0 = result.s0 ^ value;
        result.s1 = ({result.s1[6:0], 1'b0} ^ (result.s1[7] ? 8'h1D : 8'h00)) ^ value;
        result.s2 = {result.s2[6:0], 1'b0} ^ (result.s2[7] ? 8'h1D : 8'h00);
        result.s2 = ({result.s2[6:0], 1'b0} ^ (result.s2[7] ? 8'h1D : 8'h00)) ^ value;
      end

      // Find the positions with S1 = S0 a^i and S2 = S1 a^i.
      result.position = NO_POSITION;
      match_count = 0;
      s0_shifted = result.s0;
      s1_shifted = result.s1;
      for (int i = 0; i < SYMBOLS; i++) begin
        if (result.s0 != 8'h00 && result.s1 == s0_shifted && result.s2 == s1_shifted) begin
          result.position = i;
          match_count++;
        end
        s0_shifted = {s0_shifted[6:0], 1'b0} ^ (s0_shifted[7] ? 8'h1D : 8'h00);
        s1_shifted = {s1_shifted[6:0], 1'b0} ^ (s1_shifted[7] ? 8'h1D : 8'h00);
      end

      // Classify, and correct a data symbol
      result.data = word.data;
      if (result.s0 == 8'h00 && result.s1 == 8'h00 && result.s2 == 8'h00) begin
        result.decode_class = DECODE_CLEAN;
      end else if (match_count == 1) begin
        result.decode_class = DECODE_CORRECTABLE;
        if (result.position >= CHECK_SYMBOLS)
          for (int beat = 0; beat < 8; beat++)
            result.data[32 * beat + result.position - CHECK_SYMBOLS] = word.data[32 * beat + result.position - CHECK_SYMBOLS] ^
                                                                       result.s0[beat];
      end else begin
        result.decode_class = DECODE_UNCORRECTABLE;
        result.position = NO_POSITION;
      end
      return result;
    endfunction

    // Budget arbiter and poison compare
    static function verdict_t arbitrate(decode_t decoded, logic [1:0] sev);
      verdict_t verdict;
      verdict.poison_codeword = decoded.decode_class != DECODE_UNCORRECTABLE && decoded.data == POISON_DATA;
      if (decoded.decode_class == DECODE_UNCORRECTABLE || sev == SEV_UNCORRECTABLE || verdict.poison_codeword) begin
        verdict.status = STATUS_POISONED;
        verdict.data = POISON_DATA;
      end else if (decoded.decode_class == DECODE_CORRECTABLE) begin
        verdict.status = STATUS_CORRECTED;
        verdict.data = decoded.data;
      end else begin
        verdict.status = STATUS_DATA;
        verdict.data = decoded.data;
      end
      return verdict;
    endfunction

    // Record of a read; the link fields are added by the caller.
    static function record_t read_record(bit pseudo_channel, decode_t decoded, verdict_t verdict, logic [1:0] sev,
                                         bit overrun);
      record_t record;
      record = '0;
      record.s0 = decoded.s0;
      record.s1 = decoded.s1;
      record.s2 = decoded.s2;
      record.position = 6'(decoded.position);
      record.sev = sev;
      record.pseudo_channel = pseudo_channel;
      record.overrun = overrun;
      record.poison_codeword = verdict.poison_codeword;
      record.poisoned = verdict.status == STATUS_POISONED;
      record.due = decoded.decode_class == DECODE_UNCORRECTABLE;
      record.corrected = verdict.status == STATUS_CORRECTED;
      record.valid = 1'b1;
      return record;
    endfunction

    // Record without a read
    static function record_t empty_record(bit pseudo_channel);
      record_t record;
      record = '0;
      record.position = 6'(NO_POSITION);
      record.pseudo_channel = pseudo_channel;
      record.valid = 1'b1;
      return record;
    endfunction

    static function bit record_needed(record_t record, bit log_corrected_en);
      return record.replay_parity || record.link_fatal || record.link_error || record.overrun ||
             record.poison_codeword || record.poisoned || record.due || (record.corrected && log_corrected_en);
    endfunction

    // Age of a slot against the write pointer, newest write 0
    static function int slot_age(int wptr, int slot);
      return (wptr - 1 - slot) & (SLOTS - 1);
    endfunction

    static function bit report_accepted(bit slot_valid, int age, int replay_count);
      return slot_valid && age <= RETRY_WINDOW && replay_count < REPLAY_LIMIT;
    endfunction

  endclass

  // Capture queue: flop FIFO with a bypass to the log when empty

  class capture_queue_model;
    int depth;
    int occupancy;

    function new(int depth);
      this.depth = depth;
      occupancy = 0;
    endfunction

    // Returns how many of this cycle's arrivals are lost, always the latest ones.
    function int step(int arrivals, bit log_port_taken);
      int lost;
      int pending;
      pending = occupancy + arrivals;
      if (!log_port_taken && pending > 0)
        pending--;
      lost = pending > depth ? pending - depth : 0;
      occupancy = pending - lost;
      return lost;
    endfunction
  endclass

  // Stack side of the link: a go-back-N receiver counted in write numbers

  class link_receiver;
    longint expected;
    longint discard_from;
    bit discarding;
    int errors;
    string last_error;

    function new();
      expected = 0;
      discard_from = 0;
      discarding = 1'b0;
      errors = 0;
    endfunction

    // Take one transfer. A corrupted transfer of the expected write starts discarding.
    function void receive(longint write_number, bit replay, bit corrupted);
      if (discarding) begin
        if (write_number == discard_from && replay && !corrupted) begin
          discarding = 1'b0;
          expected = write_number + 1;
        end
      end else if (write_number > expected) begin
        errors++;
        last_error = $sformatf("write %0d never arrived, write %0d did", expected, write_number);
        expected = write_number + 1;
      end else if (write_number == expected) begin
        if (corrupted) begin
          discarding = 1'b1;
          discard_from = write_number;
        end else begin
          expected = write_number + 1;
        end
      end
    endfunction

    // Give up a write whose reports are used up, as the stack does after a fatal report.
    function void abandon(longint write_number);
      if (discarding && discard_from == write_number) begin
        discarding = 1'b0;
        expected = write_number + 1;
      end
    endfunction

    function void restart(longint next_write);
      expected = next_write;
      discarding = 1'b0;
    endfunction
  endclass

endpackage
