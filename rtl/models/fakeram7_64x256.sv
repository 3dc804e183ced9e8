// Behavioural model of fakeram7_64x256

// Soft errors for the testbench: for each request the bench names an address,
// the word it expects there and a bit, and the macro that holds that word
// flips the bit.
package fakeram7_64x256_upset;
  localparam int REQUESTS = 16;
  bit armed [REQUESTS] = '{default: 1'b0};
  logic [5:0] address [REQUESTS];
  logic [255:0] expected [REQUESTS];
  int bit_index [REQUESTS];
  int count [REQUESTS] = '{default: 0};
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

  import fakeram7_64x256_upset::*;

  // write or read one word per enabled edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end

    // flip each requested bit, unless its word is being rewritten
    for (int request = 0; request < REQUESTS; request++) begin
      if (armed[request] && (memory[address[request]] === expected[request])
          && !(ce_in && we_in && (addr_in == address[request]))) begin
        memory[address[request]][bit_index[request]] <=
          !memory[address[request]][bit_index[request]];
        armed[request] = 1'b0;
        count[request]++;
      end
    end
  end

endmodule
