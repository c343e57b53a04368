`timescale 1ns / 1ps

module reset_x_port;

  localparam real CORE_PERIOD = 8.474;
  localparam int  RESET_CYCLES = 16;     // the specification's minimum reset length
  localparam int  RUN_CYCLES = 600;

  logic core_clk;
  logic core_rst_n;
  logic released;
  logic done;

  wire [1:0]   fs_stat;
  wire         np_valid;
  wire [4:0]   np_chan;
  wire         np_sop;
  wire         np_eop;
  wire [3:0]   np_bytes;
  wire         np_mark;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire         st_valid;
  wire [4:0]   st_chan;
  wire         st_discard;
  wire [7:0]   st_count;
  wire [19:0]  st_bytes;
  wire [13:0]  bad;

  // Inputs sit on idle words from the start. Nothing in the design is given a value.
  s4rx_port dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .phy_valid    (1'b0),
    .phy_data     (128'd0),
    .phy_chan     (5'd0),
    .phy_sop      (1'b0),
    .phy_eop      (1'b0),
    .phy_bytes    (4'd0),
    .phy_abort    (1'b0),
    .phy_dip4_err (1'b0),
    .fs_stat      (fs_stat),
    .np_valid     (np_valid),
    .np_data      (),
    .np_chan      (np_chan),
    .np_sop       (np_sop),
    .np_eop       (np_eop),
    .np_bytes     (np_bytes),
    .np_mark      (np_mark),
    .np_ready     (1'b1),
    .cfg_req      (1'b0),
    .cfg_wr       (1'b0),
    .cfg_addr     (10'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .st_valid     (st_valid),
    .st_chan      (st_chan),
    .st_discard   (st_discard),
    .st_count     (st_count),
    .st_bytes     (st_bytes),
    .st_credit    (1'b0)
  );

  // CONTROL OUTPUTS
  reset_x_watch #(2,  "fs_stat")    watch_fs_stat    (core_clk, fs_stat,    released, done, bad[0]);
  reset_x_watch #(1,  "np_valid")   watch_np_valid   (core_clk, np_valid,   released, done, bad[1]);
  reset_x_watch #(5,  "np_chan")    watch_np_chan    (core_clk, np_chan,    released, done, bad[2]);
  reset_x_watch #(1,  "np_sop")     watch_np_sop     (core_clk, np_sop,     released, done, bad[3]);
  reset_x_watch #(1,  "np_eop")     watch_np_eop     (core_clk, np_eop,     released, done, bad[4]);
  reset_x_watch #(4,  "np_bytes")   watch_np_bytes   (core_clk, np_bytes,   released, done, bad[5]);
  reset_x_watch #(1,  "np_mark")    watch_np_mark    (core_clk, np_mark,    released, done, bad[6]);
  reset_x_watch #(1,  "cfg_ack")    watch_cfg_ack    (core_clk, cfg_ack,    released, done, bad[7]);
  reset_x_watch #(32, "cfg_rdata")  watch_cfg_rdata  (core_clk, cfg_rdata,  released, done, bad[8]);
  reset_x_watch #(1,  "st_valid")   watch_st_valid   (core_clk, st_valid,   released, done, bad[9]);
  reset_x_watch #(5,  "st_chan")    watch_st_chan    (core_clk, st_chan,    released, done, bad[10]);
  reset_x_watch #(1,  "st_discard") watch_st_discard (core_clk, st_discard, released, done, bad[11]);
  reset_x_watch #(8,  "st_count")   watch_st_count   (core_clk, st_count,   released, done, bad[12]);
  reset_x_watch #(20, "st_bytes")   watch_st_bytes   (core_clk, st_bytes,   released, done, bad[13]);

  // CLOCK AND RESET
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    released = 1'b0;
    done = 1'b0;
    core_rst_n = 1'b0;
    #((RESET_CYCLES + 0.25) * CORE_PERIOD);  // released between clock edges
    core_rst_n = 1'b1;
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
