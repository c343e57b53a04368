// Reset synchronizer: asserts at once, releases on the second clock edge.
module s4rx_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Test mode hands the reset port straight through, so a scan shift never resets a chain.
  assign rst_n_out = test_mode ? rst_n : stable;

endmodule
