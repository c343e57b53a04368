module reset_x_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter string CLOCK = "core_clk"
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] value,
  input  wire             released,
  input  wire             done,
  output logic            bad
);

  int edges = 0;
  int released_at = -1;
  int last_unknown = -1;
  int first_late = -1;                   // first unknown sample after the reset

  always @(posedge clk)
    edges++;

  always @(posedge released)
    released_at = edges;

  // Sampled on the falling edge, half a cycle after the registers behind the output have clocked.
  // The clock's first step from X to 0 is not a sample.
  always @(negedge clk) begin
    if (edges > 0) begin
      if ((^value) === 1'bx) begin
        last_unknown = edges;
        if (released && first_late < 0)
          first_late = edges;
      end
    end
  end

  initial begin
    bad = 1'b0;
    @(posedge done);
    if (released_at < 0) begin
      bad = 1'b1;
      $display("RESET FAIL %-14s the reset never ended", NAME);
    end else if (first_late >= 0) begin
      bad = 1'b1;
      $display("RESET FAIL %-14s unknown in %s cycle %0d and last in cycle %0d, the reset ended after cycle %0d", NAME,
               CLOCK, first_late, last_unknown, released_at);
    end else
      $display("%-14s known from %s cycle %0d, the reset ended after cycle %0d", NAME, CLOCK,
               (last_unknown < 1) ? 1 : last_unknown + 1, released_at);
  end

endmodule
