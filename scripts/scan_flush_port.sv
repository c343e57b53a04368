module scan_flush_port;

  wire       shift_clk;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_flush_check #(.CHAINS(4)) check (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs are held low, np_ready and the reset high.
  s4rx_port dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .phy_valid    (1'b0),
    .phy_data     (128'd0),
    .phy_chan     (5'd0),
    .phy_sop      (1'b0),
    .phy_eop      (1'b0),
    .phy_bytes    (4'd0),
    .phy_abort    (1'b0),
    .phy_dip4_err (1'b0),
    .fs_stat      (),
    .np_valid     (),
    .np_data      (),
    .np_chan      (),
    .np_sop       (),
    .np_eop       (),
    .np_bytes     (),
    .np_mark      (),
    .np_ready     (1'b1),
    .cfg_req      (1'b0),
    .cfg_wr       (1'b0),
    .cfg_addr     (10'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .st_valid     (),
    .st_chan      (),
    .st_discard   (),
    .st_count     (),
    .st_bytes     (),
    .st_credit    (1'b0)
  );

endmodule
