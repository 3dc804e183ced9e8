// Request receiver of a four-phase handshake

module handshake_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic complete,
  output logic start,
  output logic orphan,
  output logic acknowledge
);

  // synchronize the request
  logic request_synced;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Trust the synchronized request only two edges after reset, when both stages hold samples.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Act only on a request seen low since reset; an older one is acknowledged without action.
  logic armed;
  logic active;
  logic waiting;

  assign waiting = settle[1] && request_synced && !active && !acknowledge;
  assign start = waiting && armed;
  assign orphan = waiting && !armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (settle[1] && !request_synced) begin
        armed <= 1'b1;
      end

      if ((start || active) && complete) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
      end

      if (((start || active) && complete) || orphan) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
