// Capture queue of error records

module capture_queue #(
  parameter int CAPTURE_DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        record0_valid,
  input  logic [63:0] record0,
  input  logic        record1_valid,
  input  logic [63:0] record1,

  input  logic        log_free,
  output logic        log_write,
  output logic [63:0] log_data,
  output logic        queue_empty,
  output logic        overflow0,
  output logic        overflow1
);

  localparam int INDEX_WIDTH = $clog2(CAPTURE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(CAPTURE_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CAPTURE_DEPTH - 1);

  logic [63:0]            entry [CAPTURE_DEPTH];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] count;

  // Select the head entry with a plain mux. A head past the last entry never
  // happens, and the mux gives entry 0 there rather than an unknown, so that the
  // equivalence proof needs no don't-care from the array bound.
  logic [63:0] head_entry;

  always_comb begin
    head_entry = entry[0];
    for (int index = 1; index < CAPTURE_DEPTH; index++) begin
      if (head == INDEX_WIDTH'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  // bypass or pop toward the log
  logic bypass;
  logic pop;

  assign queue_empty = (count == '0);
  assign bypass = queue_empty && log_free && (record0_valid || record1_valid);
  assign pop = !queue_empty && log_free;
  assign log_write = bypass || pop;
  assign log_data = bypass ? (record0_valid ? record0 : record1) : head_entry;

  // Records left to enqueue, p0 first. A pop in this cycle frees its entry in time.
  logic        first_valid;
  logic [63:0] first_record;
  logic        first_from_record1;
  logic        second_valid;
  logic [COUNT_WIDTH:0] space;
  logic        enqueue_first;
  logic        enqueue_second;

  always_comb begin
    if (bypass) begin
      first_valid = record0_valid && record1_valid;
      first_from_record1 = 1'b1;
      second_valid = 1'b0;
    end else begin
      first_valid = record0_valid || record1_valid;
      first_from_record1 = !record0_valid;
      second_valid = record0_valid && record1_valid;
    end
  end

  assign first_record = first_from_record1 ? record1 : record0;
  assign space = (COUNT_WIDTH+1)'(CAPTURE_DEPTH) - (COUNT_WIDTH+1)'(count) + (COUNT_WIDTH+1)'(pop);
  assign enqueue_first = first_valid && (space != '0);
  assign enqueue_second = second_valid && (space > (COUNT_WIDTH+1)'(1));

  // lost records
  assign overflow0 = record0_valid && !bypass && !enqueue_first;
  assign overflow1 = record1_valid && !(bypass && !record0_valid)
                   && !(enqueue_first && first_from_record1) && !enqueue_second;

  // pointers
  logic [INDEX_WIDTH-1:0] tail_next;

  assign tail_next = (tail == LAST_INDEX) ? '0 : tail + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
      end
      if (enqueue_second) begin
        tail <= (tail_next == LAST_INDEX) ? '0 : tail_next + 1'b1;
      end else if (enqueue_first) begin
        tail <= tail_next;
      end
      count <= count + COUNT_WIDTH'(enqueue_first) + COUNT_WIDTH'(enqueue_second) - COUNT_WIDTH'(pop);
    end
  end

  // entries, each behind its own clock gate
  for (genvar index = 0; index < CAPTURE_DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    logic [63:0] stored;

    assign write_first = enqueue_first && (tail == INDEX_WIDTH'(index));
    assign write_second = enqueue_second && (tail_next == INDEX_WIDTH'(index));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_first || write_second),
      .test_en   (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_first ? first_record : record1;
    end

    assign entry[index] = stored;
  end

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) count <= COUNT_WIDTH'(CAPTURE_DEPTH));

endmodule
