// Page buffer: four two-port SRAM banks with their write and capture registers.
module s4rx_pagebuf (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         word_valid,
  input  wire         write_en,
  input  wire [8:0]   write_addr,
  input  wire [127:0] write_data,

  input  wire         read_en,
  input  wire [8:0]   read_addr,
  input  wire         capture_en,
  output wire [127:0] read_data,
  output reg          wr_en
);

  // WRITE REGISTERS

  reg [8:0] wr_addr;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= 9'd0;
    end else begin
      wr_en <= write_en;
      if (write_en) begin
        wr_addr <= write_addr;
      end
    end
  end

  // BANK REGISTERS

  wire [127:0] wr_data;
  wire [127:0] dout;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire        write_clk;
      wire        capture_clk;
      reg  [31:0] bank_data;
      reg  [31:0] captured;

      s4rx_clock_gate u_write_gate (
        .clk       (core_clk),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
      );

      always @(posedge write_clk) begin
        bank_data <= write_data[32*k +: 32];
      end

      // The capture flops take DOUT with nothing in front, since the read leaves
      // about 1 ns after the macro's clock-to-output.
      s4rx_clock_gate u_capture_gate (
        .clk       (core_clk),
        .enable    (capture_en),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
      );

      always @(posedge capture_clk) begin
        captured <= dout[32*k +: 32];
      end

      assign wr_data[32*k +: 32] = bank_data;
      assign read_data[32*k +: 32] = captured;
    end
  endgenerate

  // BANKS

  s4rx_sram_2p u_bank0 (
    .clk        (core_clk),
    .write_en   (wr_en),
    .write_addr (wr_addr),
    .write_data (wr_data[31:0]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (dout[31:0])
  );

  s4rx_sram_2p u_bank1 (
    .clk        (core_clk),
    .write_en   (wr_en),
    .write_addr (wr_addr),
    .write_data (wr_data[63:32]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (dout[63:32])
  );

  s4rx_sram_2p u_bank2 (
    .clk        (core_clk),
    .write_en   (wr_en),
    .write_addr (wr_addr),
    .write_data (wr_data[95:64]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (dout[95:64])
  );

  s4rx_sram_2p u_bank3 (
    .clk        (core_clk),
    .write_en   (wr_en),
    .write_addr (wr_addr),
    .write_data (wr_data[127:96]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (dout[127:96])
  );

endmodule
