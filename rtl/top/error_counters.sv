// Error event counters

module error_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [43:0] event_in,
  input  logic        clear,
  input  logic [2:0]  read_pc,
  input  logic [2:0]  read_kind,
  output logic [31:0] read_data
);

  // register events and the clear
  logic [39:0] event_flag;
  logic        clear_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flag <= 40'd0;
      clear_flag <= 1'b0;
    end else begin
      for (int pc = 0; pc < 8; pc++) begin
        event_flag[5*pc +: 5] <= event_in[11*(pc/2) + 5*(pc%2) +: 5];
      end
      clear_flag <= clear;
    end
  end

  // Count with saturation; a clear wins over an event in the same cycle.
  logic [31:0] count [8][5];

  always_ff @(posedge clk) begin
    for (int pc = 0; pc < 8; pc++) begin
      for (int kind = 0; kind < 5; kind++) begin
        if (!rst_n || clear_flag) begin
          count[pc][kind] <= 32'd0;
        end else if (event_flag[5*pc + kind] && !(&count[pc][kind])) begin
          count[pc][kind] <= count[pc][kind] + 32'd1;
        end
      end
    end
  end

  // read by index
  logic [2:0] select_pc;
  logic [2:0] select_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_pc <= 3'd0;
      select_kind <= 3'd0;
      read_data <= 32'd0;
    end else begin
      select_pc <= read_pc;
      select_kind <= read_kind;
      if (select_kind <= 3'd4) begin
        read_data <= count[select_pc][select_kind];
      end else begin
        read_data <= 32'd0;
      end
    end
  end

endmodule
