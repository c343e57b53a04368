// One SPI-4.2 receive port: packet path, port registers, FIFO status and event source.
module s4rx_port #(
  parameter CHANNELS = 8       // set by the trial synthesis: 8 comes nearest 16,000 cells
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,       // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,
  input  wire         phy_valid,
  input  wire [127:0] phy_data,
  input  wire [4:0]   phy_chan,
  input  wire         phy_sop,
  input  wire         phy_eop,
  input  wire [3:0]   phy_bytes,
  input  wire         phy_abort,
  input  wire         phy_dip4_err,
  output wire [1:0]   fs_stat,
  output wire         np_valid,
  output wire [127:0] np_data,
  output wire [4:0]   np_chan,
  output wire         np_sop,
  output wire         np_eop,
  output wire [3:0]   np_bytes,
  output wire         np_mark,
  input  wire         np_ready,
  input  wire         cfg_req,
  input  wire         cfg_wr,
  input  wire [9:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,
  output wire         st_valid,
  output wire [4:0]   st_chan,
  output wire         st_discard,
  output wire [7:0]   st_count,
  output wire [19:0]  st_bytes,
  input  wire         st_credit
);

  localparam SLOTS = (CHANNELS > 16) ? CHANNELS : 16;

  // UNIT CONNECTIONS
  wire [CHANNELS-1:0]    cfg_enable;
  wire [CHANNELS-1:0]    cfg_mark;
  wire [CHANNELS*14-1:0] cfg_min_len;
  wire [CHANNELS*14-1:0] cfg_max_len;
  wire [7:0]             cfg_low;
  wire [7:0]             cfg_high;
  wire [9:0]             cfg_hold_cycles;
  wire [9:0]             cfg_offer_cycles;
  wire [5:0]             cfg_queue_high;
  wire [SLOTS*5-1:0]     cfg_calendar;
  wire [CHANNELS-1:0]    admit;
  wire [CHANNELS-1:0]    ctx_open;
  wire [CHANNELS-1:0]    ctx_pending;
  wire [CHANNELS*8-1:0]  ctx_pages;
  wire [CHANNELS-1:0]    one_word_start;
  wire                   grant_valid;
  wire [4:0]             grant_chan;
  wire                   free_valid;
  wire [4:0]             free_chan;
  wire [7:0]             free_pages;
  wire [5:0]             queue_count;
  wire                   desc_valid;
  wire                   done_valid;
  wire [4:0]             done_chan;
  wire                   done_discard;
  wire [13:0]            done_bytes;
  wire                   drop_valid;
  wire [4:0]             drop_chan;
  wire [CHANNELS-1:0]    stats_near_full;
  wire                   regs_busy;
  wire                   events_busy;

  // ROOT CLOCK GATES
  wire regs_clk;
  wire events_clk;

  s4rx_clock_gate u_regs_gate (
    .clk       (core_clk),
    .enable    (cfg_req | regs_busy),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  s4rx_clock_gate u_events_gate (
    .clk       (core_clk),
    .enable    (st_credit | done_valid | drop_valid | events_busy),
    .scan_en   (scan_en),
    .gated_clk (events_clk)
  );

  // PACKET PATH
  s4rx_packet_path #(
    .CHANNELS (CHANNELS)
  ) u_path (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .phy_valid       (phy_valid),
    .phy_data        (phy_data),
    .phy_chan        (phy_chan),
    .phy_sop         (phy_sop),
    .phy_eop         (phy_eop),
    .phy_bytes       (phy_bytes),
    .phy_abort       (phy_abort),
    .phy_dip4_err    (phy_dip4_err),
    .np_valid        (np_valid),
    .np_data         (np_data),
    .np_chan         (np_chan),
    .np_sop          (np_sop),
    .np_eop          (np_eop),
    .np_bytes        (np_bytes),
    .np_mark         (np_mark),
    .np_ready        (np_ready),
    .cfg_enable      (cfg_enable),
    .cfg_mark        (cfg_mark),
    .cfg_min_len     (cfg_min_len),
    .cfg_max_len     (cfg_max_len),
    .admit           (admit),
    .ctx_open        (ctx_open),
    .ctx_pending     (ctx_pending),
    .ctx_pages       (ctx_pages),
    .one_word_start  (one_word_start),
    .grant_valid     (grant_valid),
    .grant_chan      (grant_chan),
    .free_valid      (free_valid),
    .free_chan       (free_chan),
    .free_pages      (free_pages),
    .queue_count     (queue_count),
    .desc_valid      (desc_valid),
    .done_valid      (done_valid),
    .done_chan       (done_chan),
    .done_discard    (done_discard),
    .done_bytes      (done_bytes),
    .drop_valid      (drop_valid),
    .drop_chan       (drop_chan),
    .stats_near_full (stats_near_full)
  );

  // PORT REGISTERS
  s4rx_port_regs #(
    .CHANNELS (CHANNELS),
    .SLOTS    (SLOTS)
  ) u_regs (
    .core_clk         (regs_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_wr           (cfg_wr),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_mark         (cfg_mark),
    .cfg_min_len      (cfg_min_len),
    .cfg_max_len      (cfg_max_len),
    .cfg_low          (cfg_low),
    .cfg_high         (cfg_high),
    .cfg_hold_cycles  (cfg_hold_cycles),
    .cfg_offer_cycles (cfg_offer_cycles),
    .cfg_queue_high   (cfg_queue_high),
    .cfg_calendar     (cfg_calendar),
    .free_pages       (free_pages),
    .queue_count      (queue_count),
    .busy             (regs_busy)
  );

  // FIFO STATUS
  s4rx_fifo_status #(
    .CHANNELS (CHANNELS),
    .SLOTS    (SLOTS)
  ) u_status (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_max_len      (cfg_max_len),
    .cfg_low          (cfg_low),
    .cfg_high         (cfg_high),
    .cfg_hold_cycles  (cfg_hold_cycles),
    .cfg_offer_cycles (cfg_offer_cycles),
    .cfg_queue_high   (cfg_queue_high),
    .cfg_calendar     (cfg_calendar),
    .ctx_open         (ctx_open),
    .ctx_pending      (ctx_pending),
    .ctx_pages        (ctx_pages),
    .one_word_start   (one_word_start),
    .grant_valid      (grant_valid),
    .grant_chan       (grant_chan),
    .free_valid       (free_valid),
    .free_chan        (free_chan),
    .free_pages       (free_pages),
    .queue_count      (queue_count),
    .desc_valid       (desc_valid),
    .admit            (admit),
    .fs_stat          (fs_stat)
  );

  // STATISTICS EVENTS
  s4rx_events #(
    .CHANNELS (CHANNELS)
  ) u_events (
    .core_clk        (events_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .done_valid      (done_valid),
    .done_chan       (done_chan),
    .done_discard    (done_discard),
    .done_bytes      (done_bytes),
    .drop_valid      (drop_valid),
    .drop_chan       (drop_chan),
    .stats_near_full (stats_near_full),
    .st_valid        (st_valid),
    .st_chan         (st_chan),
    .st_discard      (st_discard),
    .st_count        (st_count),
    .st_bytes        (st_bytes),
    .st_credit       (st_credit),
    .busy            (events_busy)
  );

  assign scan_out = 4'b0000;

endmodule
