// Two-flop synchronizer for a level signal.
module s4rx_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
