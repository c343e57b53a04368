// Link table: next page of every page in a chain.
module s4rx_link (
  input  wire       core_clk,
  input  wire       scan_en,

  input  wire       write_en,
  input  wire [6:0] write_addr,
  input  wire [6:0] write_data,

  input  wire [6:0] read_addr,
  output wire [6:0] read_data
);

  wire [895:0] table_bits;

  genvar k;
  generate
    for (k = 0; k < 128; k = k + 1) begin : g_entry
      wire      entry_clk;
      reg [6:0] next_page;

      s4rx_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (write_en & (write_addr == k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        next_page <= write_data;
      end

      assign table_bits[7*k +: 7] = next_page;
    end
  endgenerate

  assign read_data = table_bits[7*read_addr +: 7];

endmodule
