`timescale 1ns / 1ps

module reset_x_top;

  localparam real CORE_PERIOD = 8.474;
  localparam real FAB_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 16;     // the specification's minimum, of each clock
  localparam int  RUN_CYCLES = 600;      // of core_clk, past the counter sweep

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic released;
  logic done;

  wire [1:0] fs0_stat;
  wire       np0_valid;
  wire [4:0] np0_chan;
  wire       np0_sop;
  wire       np0_eop;
  wire [3:0] np0_bytes;
  wire       np0_mark;
  wire [1:0] fs1_stat;
  wire       np1_valid;
  wire [4:0] np1_chan;
  wire       np1_sop;
  wire       np1_eop;
  wire [3:0] np1_bytes;
  wire       np1_mark;
  wire [1:0] fs2_stat;
  wire       np2_valid;
  wire [4:0] np2_chan;
  wire       np2_sop;
  wire       np2_eop;
  wire [3:0] np2_bytes;
  wire       np2_mark;
  wire [1:0] fs3_stat;
  wire       np3_valid;
  wire [4:0] np3_chan;
  wire       np3_sop;
  wire       np3_eop;
  wire [3:0] np3_bytes;
  wire       np3_mark;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [29:0] bad;

  // Inputs sit on idle words from the start, and the AHB master sends IDLE transfers. Nothing in
  // the design is given a value.
  s4rx dut (
    .phy0_valid    (1'b0),
    .phy0_data     (128'd0),
    .phy0_chan     (5'd0),
    .phy0_sop      (1'b0),
    .phy0_eop      (1'b0),
    .phy0_bytes    (4'd0),
    .phy0_abort    (1'b0),
    .phy0_dip4_err (1'b0),
    .fs0_stat      (fs0_stat),
    .np0_valid     (np0_valid),
    .np0_data      (),
    .np0_chan      (np0_chan),
    .np0_sop       (np0_sop),
    .np0_eop       (np0_eop),
    .np0_bytes     (np0_bytes),
    .np0_mark      (np0_mark),
    .np0_ready     (1'b1),
    .phy1_valid    (1'b0),
    .phy1_data     (128'd0),
    .phy1_chan     (5'd0),
    .phy1_sop      (1'b0),
    .phy1_eop      (1'b0),
    .phy1_bytes    (4'd0),
    .phy1_abort    (1'b0),
    .phy1_dip4_err (1'b0),
    .fs1_stat      (fs1_stat),
    .np1_valid     (np1_valid),
    .np1_data      (),
    .np1_chan      (np1_chan),
    .np1_sop       (np1_sop),
    .np1_eop       (np1_eop),
    .np1_bytes     (np1_bytes),
    .np1_mark      (np1_mark),
    .np1_ready     (1'b1),
    .phy2_valid    (1'b0),
    .phy2_data     (128'd0),
    .phy2_chan     (5'd0),
    .phy2_sop      (1'b0),
    .phy2_eop      (1'b0),
    .phy2_bytes    (4'd0),
    .phy2_abort    (1'b0),
    .phy2_dip4_err (1'b0),
    .fs2_stat      (fs2_stat),
    .np2_valid     (np2_valid),
    .np2_data      (),
    .np2_chan      (np2_chan),
    .np2_sop       (np2_sop),
    .np2_eop       (np2_eop),
    .np2_bytes     (np2_bytes),
    .np2_mark      (np2_mark),
    .np2_ready     (1'b1),
    .phy3_valid    (1'b0),
    .phy3_data     (128'd0),
    .phy3_chan     (5'd0),
    .phy3_sop      (1'b0),
    .phy3_eop      (1'b0),
    .phy3_bytes    (4'd0),
    .phy3_abort    (1'b0),
    .phy3_dip4_err (1'b0),
    .fs3_stat      (fs3_stat),
    .np3_valid     (np3_valid),
    .np3_data      (),
    .np3_chan      (np3_chan),
    .np3_sop       (np3_sop),
    .np3_eop       (np3_eop),
    .np3_bytes     (np3_bytes),
    .np3_mark      (np3_mark),
    .np3_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
  );

  // CONTROL OUTPUTS
  reset_x_watch #(2, "fs0_stat") watch_fs0_stat (core_clk, fs0_stat, released, done, bad[0]);
  reset_x_watch #(1, "np0_valid") watch_np0_valid (core_clk, np0_valid, released, done, bad[1]);
  reset_x_watch #(5, "np0_chan") watch_np0_chan (core_clk, np0_chan, released, done, bad[2]);
  reset_x_watch #(1, "np0_sop") watch_np0_sop (core_clk, np0_sop, released, done, bad[3]);
  reset_x_watch #(1, "np0_eop") watch_np0_eop (core_clk, np0_eop, released, done, bad[4]);
  reset_x_watch #(4, "np0_bytes") watch_np0_bytes (core_clk, np0_bytes, released, done, bad[5]);
  reset_x_watch #(1, "np0_mark") watch_np0_mark (core_clk, np0_mark, released, done, bad[6]);
  reset_x_watch #(2, "fs1_stat") watch_fs1_stat (core_clk, fs1_stat, released, done, bad[7]);
  reset_x_watch #(1, "np1_valid") watch_np1_valid (core_clk, np1_valid, released, done, bad[8]);
  reset_x_watch #(5, "np1_chan") watch_np1_chan (core_clk, np1_chan, released, done, bad[9]);
  reset_x_watch #(1, "np1_sop") watch_np1_sop (core_clk, np1_sop, released, done, bad[10]);
  reset_x_watch #(1, "np1_eop") watch_np1_eop (core_clk, np1_eop, released, done, bad[11]);
  reset_x_watch #(4, "np1_bytes") watch_np1_bytes (core_clk, np1_bytes, released, done, bad[12]);
  reset_x_watch #(1, "np1_mark") watch_np1_mark (core_clk, np1_mark, released, done, bad[13]);
  reset_x_watch #(2, "fs2_stat") watch_fs2_stat (core_clk, fs2_stat, released, done, bad[14]);
  reset_x_watch #(1, "np2_valid") watch_np2_valid (core_clk, np2_valid, released, done, bad[15]);
  reset_x_watch #(5, "np2_chan") watch_np2_chan (core_clk, np2_chan, released, done, bad[16]);
  reset_x_watch #(1, "np2_sop") watch_np2_sop (core_clk, np2_sop, released, done, bad[17]);
  reset_x_watch #(1, "np2_eop") watch_np2_eop (core_clk, np2_eop, released, done, bad[18]);
  reset_x_watch #(4, "np2_bytes") watch_np2_bytes (core_clk, np2_bytes, released, done, bad[19]);
  reset_x_watch #(1, "np2_mark") watch_np2_mark (core_clk, np2_mark, released, done, bad[20]);
  reset_x_watch #(2, "fs3_stat") watch_fs3_stat (core_clk, fs3_stat, released, done, bad[21]);
  reset_x_watch #(1, "np3_valid") watch_np3_valid (core_clk, np3_valid, released, done, bad[22]);
  reset_x_watch #(5, "np3_chan") watch_np3_chan (core_clk, np3_chan, released, done, bad[23]);
  reset_x_watch #(1, "np3_sop") watch_np3_sop (core_clk, np3_sop, released, done, bad[24]);
  reset_x_watch #(1, "np3_eop") watch_np3_eop (core_clk, np3_eop, released, done, bad[25]);
  reset_x_watch #(4, "np3_bytes") watch_np3_bytes (core_clk, np3_bytes, released, done, bad[26]);
  reset_x_watch #(1, "np3_mark") watch_np3_mark (core_clk, np3_mark, released, done, bad[27]);
  reset_x_watch #(1, "ahb_hreadyout", "fab_clk") watch_ahb_hreadyout (fab_clk, ahb_hreadyout, released, done, bad[28]);
  reset_x_watch #(1, "ahb_hresp", "fab_clk") watch_ahb_hresp (fab_clk, ahb_hresp, released, done, bad[29]);

  // CLOCKS AND RESETS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #1.3;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Both resets are low together for 16 cycles of the slower clock.
  initial begin
    released = 1'b0;
    done = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_CYCLES * FAB_PERIOD);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = 1'b1;
    #(RUN_CYCLES * CORE_PERIOD);
    done = 1'b1;
    #1;
    if (bad == '0)
      $display("RESET PASS %0d control outputs known from the end of a %0d-cycle reset for %0d cycles", $bits(bad),
               RESET_CYCLES, RUN_CYCLES);
    else
      $display("RESET FAIL %0d of %0d control outputs", $countones(bad), $bits(bad));
    $finish;
  end

endmodule
