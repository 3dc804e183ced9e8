// Behavioural model of fakeram7_64x256

// Soft error for the testbench: the bench names an address, the word it
// expects there and a bit, and the macro that holds that word flips the bit.
package fakeram7_64x256_upset;
  bit armed = 1'b0;
  logic [5:0] address;
  logic [255:0] expected;
  int bit_index;
  int count = 0;
endpackage

module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // write or read one word per enabled edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end

    // flip the requested bit, unless the word is being rewritten
    if (fakeram7_64x256_upset::armed && (memory[fakeram7_64x256_upset::address] === fakeram7_64x256_upset::expected)
        && !(ce_in && we_in && (addr_in == fakeram7_64x256_upset::address))) begin
      memory[fakeram7_64x256_upset::address][fakeram7_64x256_upset::bit_index] <=
        !memory[fakeram7_64x256_upset::address][fakeram7_64x256_upset::bit_index];
      fakeram7_64x256_upset::armed = 1'b0;
      fakeram7_64x256_upset::count++;
    end
  end

endmodule
