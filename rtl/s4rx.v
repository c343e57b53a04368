// Algoma-S4RX top: four port partitions, the AHB slave and the statistics engine.
module s4rx (
  input  wire         phy0_valid,
  input  wire [127:0] phy0_data,
  input  wire [4:0]   phy0_chan,
  input  wire         phy0_sop,
  input  wire         phy0_eop,
  input  wire [3:0]   phy0_bytes,
  input  wire         phy0_abort,
  input  wire         phy0_dip4_err,
  output wire [1:0]   fs0_stat,
  output wire         np0_valid,
  output wire [127:0] np0_data,
  output wire [4:0]   np0_chan,
  output wire         np0_sop,
  output wire         np0_eop,
  output wire [3:0]   np0_bytes,
  output wire         np0_mark,
  input  wire         np0_ready,
  input  wire         phy1_valid,
  input  wire [127:0] phy1_data,
  input  wire [4:0]   phy1_chan,
  input  wire         phy1_sop,
  input  wire         phy1_eop,
  input  wire [3:0]   phy1_bytes,
  input  wire         phy1_abort,
  input  wire         phy1_dip4_err,
  output wire [1:0]   fs1_stat,
  output wire         np1_valid,
  output wire [127:0] np1_data,
  output wire [4:0]   np1_chan,
  output wire         np1_sop,
  output wire         np1_eop,
  output wire [3:0]   np1_bytes,
  output wire         np1_mark,
  input  wire         np1_ready,
  input  wire         phy2_valid,
  input  wire [127:0] phy2_data,
  input  wire [4:0]   phy2_chan,
  input  wire         phy2_sop,
  input  wire         phy2_eop,
  input  wire [3:0]   phy2_bytes,
  input  wire         phy2_abort,
  input  wire         phy2_dip4_err,
  output wire [1:0]   fs2_stat,
  output wire         np2_valid,
  output wire [127:0] np2_data,
  output wire [4:0]   np2_chan,
  output wire         np2_sop,
  output wire         np2_eop,
  output wire [3:0]   np2_bytes,
  output wire         np2_mark,
  input  wire         np2_ready,
  input  wire         phy3_valid,
  input  wire [127:0] phy3_data,
  input  wire [4:0]   phy3_chan,
  input  wire         phy3_sop,
  input  wire         phy3_eop,
  input  wire [3:0]   phy3_bytes,
  input  wire         phy3_abort,
  input  wire         phy3_dip4_err,
  output wire [1:0]   fs3_stat,
  output wire         np3_valid,
  output wire [127:0] np3_data,
  output wire [4:0]   np3_chan,
  output wire         np3_sop,
  output wire         np3_eop,
  output wire [3:0]   np3_bytes,
  output wire         np3_mark,
  input  wire         np3_ready,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // RESETS
  wire core_rst_sync_n;
  wire fab_rst_sync_n;

  s4rx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  s4rx_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // FABRIC DOMAIN
  wire        access_request;
  wire        access_counter;
  wire        access_write;
  wire [1:0]  access_port;
  wire [9:0]  access_word;
  wire [31:0] access_wdata;
  wire        access_ack;
  wire        access_error;
  wire [31:0] access_rdata;
  wire        sweep_running;
  wire        ahb_busy;
  wire        ahb_clk;

  // An address phase must be taken on the edge that presents it, so ahb_hsel opens the gate straight
  // from its pin.
  s4rx_clock_gate u_ahb_gate (
    .clk       (fab_clk),
    .enable    (ahb_hsel || ahb_busy),
    .scan_en   (scan_en),
    .gated_clk (ahb_clk)
  );

  s4rx_ahb_slave u_ahb (
    .fab_clk        (fab_clk),
    .gated_clk      (ahb_clk),
    .rst_n          (fab_rst_sync_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .access_request (access_request),
    .access_counter (access_counter),
    .access_write   (access_write),
    .access_port    (access_port),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_rst_n     (core_rst_sync_n),
    .sweep_running  (sweep_running),
    .busy           (ahb_busy)
  );

  // CONFIGURATION AND COUNTER ACCESS
  wire [3:0]   cfg_req;
  wire         cfg_wr;
  wire [9:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;
  wire         counter_req;
  wire [1:0]   counter_port;
  wire [4:0]   counter_chan;
  wire [1:0]   counter_kind;
  wire         counter_done;
  wire [31:0]  counter_low;
  wire [31:0]  counter_high;
  wire         access_busy;
  wire         access_clk;

  s4rx_clock_gate u_access_gate (
    .clk       (core_clk),
    .enable    (access_busy),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  s4rx_core_access u_access (
    .core_clk       (core_clk),
    .gated_clk      (access_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .access_request (access_request),
    .access_counter (access_counter),
    .access_write   (access_write),
    .access_port    (access_port),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .cfg_req        (cfg_req),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .counter_req    (counter_req),
    .counter_port   (counter_port),
    .counter_chan   (counter_chan),
    .counter_kind   (counter_kind),
    .counter_done   (counter_done),
    .counter_low    (counter_low),
    .counter_high   (counter_high),
    .sweep_running  (sweep_running),
    .busy           (access_busy)
  );

  // STATISTICS
  wire [3:0]  st_valid;
  wire [19:0] st_chan;
  wire [3:0]  st_discard;
  wire [31:0] st_count;
  wire [79:0] st_bytes;
  wire [3:0]  st_credit;
  wire        stats_busy;
  wire        stats_clk;

  s4rx_clock_gate u_stats_gate (
    .clk       (core_clk),
    .enable    (stats_busy || st_valid != 4'd0 || counter_req),
    .scan_en   (scan_en),
    .gated_clk (stats_clk)
  );

  s4rx_stats u_stats (
    .core_clk      (stats_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .st_valid      (st_valid),
    .st_chan       (st_chan),
    .st_discard    (st_discard),
    .st_count      (st_count),
    .st_bytes      (st_bytes),
    .st_credit     (st_credit),
    .read_req      (counter_req),
    .read_port     (counter_port),
    .read_chan     (counter_chan),
    .read_kind     (counter_kind),
    .read_done     (counter_done),
    .read_low      (counter_low),
    .read_high     (counter_high),
    .sweep_running (sweep_running),
    .busy          (stats_busy)
  );

  // PORT 0
  wire         port0_rst_n;
  wire         port0_cfg_req;
  wire         port0_cfg_wr;
  wire [9:0]   port0_cfg_addr;
  wire [31:0]  port0_cfg_wdata;
  wire         port0_cfg_ack;
  wire [31:0]  port0_cfg_rdata;
  wire         port0_st_valid;
  wire [4:0]   port0_st_chan;
  wire         port0_st_discard;
  wire [7:0]   port0_st_count;
  wire [19:0]  port0_st_bytes;
  wire         port0_st_credit;

  s4rx_port_band u_band0 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .port_rst_n     (port0_rst_n),
    .cfg_req_in     (cfg_req[0]),
    .cfg_wr_in      (cfg_wr),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_req        (port0_cfg_req),
    .cfg_wr         (port0_cfg_wr),
    .cfg_addr       (port0_cfg_addr),
    .cfg_wdata      (port0_cfg_wdata),
    .cfg_ack        (port0_cfg_ack),
    .cfg_rdata      (port0_cfg_rdata),
    .cfg_ack_out    (cfg_ack[0]),
    .cfg_rdata_out  (cfg_rdata[31:0]),
    .st_valid       (port0_st_valid),
    .st_chan        (port0_st_chan),
    .st_discard     (port0_st_discard),
    .st_count       (port0_st_count),
    .st_bytes       (port0_st_bytes),
    .st_valid_out   (st_valid[0]),
    .st_chan_out    (st_chan[4:0]),
    .st_discard_out (st_discard[0]),
    .st_count_out   (st_count[7:0]),
    .st_bytes_out   (st_bytes[19:0]),
    .st_credit_in   (st_credit[0]),
    .st_credit      (port0_st_credit)
  );

  s4rx_port u_port0 (
    .core_clk     (core_clk),
    .core_rst_n   (port0_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (),
    .phy_valid    (phy0_valid),
    .phy_data     (phy0_data),
    .phy_chan     (phy0_chan),
    .phy_sop      (phy0_sop),
    .phy_eop      (phy0_eop),
    .phy_bytes    (phy0_bytes),
    .phy_abort    (phy0_abort),
    .phy_dip4_err (phy0_dip4_err),
    .fs_stat      (fs0_stat),
    .np_valid     (np0_valid),
    .np_data      (np0_data),
    .np_chan      (np0_chan),
    .np_sop       (np0_sop),
    .np_eop       (np0_eop),
    .np_bytes     (np0_bytes),
    .np_mark      (np0_mark),
    .np_ready     (np0_ready),
    .cfg_req      (port0_cfg_req),
    .cfg_wr       (port0_cfg_wr),
    .cfg_addr     (port0_cfg_addr),
    .cfg_wdata    (port0_cfg_wdata),
    .cfg_ack      (port0_cfg_ack),
    .cfg_rdata    (port0_cfg_rdata),
    .st_valid     (port0_st_valid),
    .st_chan      (port0_st_chan),
    .st_discard   (port0_st_discard),
    .st_count     (port0_st_count),
    .st_bytes     (port0_st_bytes),
    .st_credit    (port0_st_credit)
  );

  // PORT 1
  wire         port1_rst_n;
  wire         port1_cfg_req;
  wire         port1_cfg_wr;
  wire [9:0]   port1_cfg_addr;
  wire [31:0]  port1_cfg_wdata;
  wire         port1_cfg_ack;
  wire [31:0]  port1_cfg_rdata;
  wire         port1_st_valid;
  wire [4:0]   port1_st_chan;
  wire         port1_st_discard;
  wire [7:0]   port1_st_count;
  wire [19:0]  port1_st_bytes;
  wire         port1_st_credit;

  s4rx_port_band u_band1 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .port_rst_n     (port1_rst_n),
    .cfg_req_in     (cfg_req[1]),
    .cfg_wr_in      (cfg_wr),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_req        (port1_cfg_req),
    .cfg_wr         (port1_cfg_wr),
    .cfg_addr       (port1_cfg_addr),
    .cfg_wdata      (port1_cfg_wdata),
    .cfg_ack        (port1_cfg_ack),
    .cfg_rdata      (port1_cfg_rdata),
    .cfg_ack_out    (cfg_ack[1]),
    .cfg_rdata_out  (cfg_rdata[63:32]),
    .st_valid       (port1_st_valid),
    .st_chan        (port1_st_chan),
    .st_discard     (port1_st_discard),
    .st_count       (port1_st_count),
    .st_bytes       (port1_st_bytes),
    .st_valid_out   (st_valid[1]),
    .st_chan_out    (st_chan[9:5]),
    .st_discard_out (st_discard[1]),
    .st_count_out   (st_count[15:8]),
    .st_bytes_out   (st_bytes[39:20]),
    .st_credit_in   (st_credit[1]),
    .st_credit      (port1_st_credit)
  );

  s4rx_port u_port1 (
    .core_clk     (core_clk),
    .core_rst_n   (port1_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (),
    .phy_valid    (phy1_valid),
    .phy_data     (phy1_data),
    .phy_chan     (phy1_chan),
    .phy_sop      (phy1_sop),
    .phy_eop      (phy1_eop),
    .phy_bytes    (phy1_bytes),
    .phy_abort    (phy1_abort),
    .phy_dip4_err (phy1_dip4_err),
    .fs_stat      (fs1_stat),
    .np_valid     (np1_valid),
    .np_data      (np1_data),
    .np_chan      (np1_chan),
    .np_sop       (np1_sop),
    .np_eop       (np1_eop),
    .np_bytes     (np1_bytes),
    .np_mark      (np1_mark),
    .np_ready     (np1_ready),
    .cfg_req      (port1_cfg_req),
    .cfg_wr       (port1_cfg_wr),
    .cfg_addr     (port1_cfg_addr),
    .cfg_wdata    (port1_cfg_wdata),
    .cfg_ack      (port1_cfg_ack),
    .cfg_rdata    (port1_cfg_rdata),
    .st_valid     (port1_st_valid),
    .st_chan      (port1_st_chan),
    .st_discard   (port1_st_discard),
    .st_count     (port1_st_count),
    .st_bytes     (port1_st_bytes),
    .st_credit    (port1_st_credit)
  );

  // PORT 2
  wire         port2_rst_n;
  wire         port2_cfg_req;
  wire         port2_cfg_wr;
  wire [9:0]   port2_cfg_addr;
  wire [31:0]  port2_cfg_wdata;
  wire         port2_cfg_ack;
  wire [31:0]  port2_cfg_rdata;
  wire         port2_st_valid;
  wire [4:0]   port2_st_chan;
  wire         port2_st_discard;
  wire [7:0]   port2_st_count;
  wire [19:0]  port2_st_bytes;
  wire         port2_st_credit;

  s4rx_port_band u_band2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .port_rst_n     (port2_rst_n),
    .cfg_req_in     (cfg_req[2]),
    .cfg_wr_in      (cfg_wr),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_req        (port2_cfg_req),
    .cfg_wr         (port2_cfg_wr),
    .cfg_addr       (port2_cfg_addr),
    .cfg_wdata      (port2_cfg_wdata),
    .cfg_ack        (port2_cfg_ack),
    .cfg_rdata      (port2_cfg_rdata),
    .cfg_ack_out    (cfg_ack[2]),
    .cfg_rdata_out  (cfg_rdata[95:64]),
    .st_valid       (port2_st_valid),
    .st_chan        (port2_st_chan),
    .st_discard     (port2_st_discard),
    .st_count       (port2_st_count),
    .st_bytes       (port2_st_bytes),
    .st_valid_out   (st_valid[2]),
    .st_chan_out    (st_chan[14:10]),
    .st_discard_out (st_discard[2]),
    .st_count_out   (st_count[23:16]),
    .st_bytes_out   (st_bytes[59:40]),
    .st_credit_in   (st_credit[2]),
    .st_credit      (port2_st_credit)
  );

  s4rx_port u_port2 (
    .core_clk     (core_clk),
    .core_rst_n   (port2_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (),
    .phy_valid    (phy2_valid),
    .phy_data     (phy2_data),
    .phy_chan     (phy2_chan),
    .phy_sop      (phy2_sop),
    .phy_eop      (phy2_eop),
    .phy_bytes    (phy2_bytes),
    .phy_abort    (phy2_abort),
    .phy_dip4_err (phy2_dip4_err),
    .fs_stat      (fs2_stat),
    .np_valid     (np2_valid),
    .np_data      (np2_data),
    .np_chan      (np2_chan),
    .np_sop       (np2_sop),
    .np_eop       (np2_eop),
    .np_bytes     (np2_bytes),
    .np_mark      (np2_mark),
    .np_ready     (np2_ready),
    .cfg_req      (port2_cfg_req),
    .cfg_wr       (port2_cfg_wr),
    .cfg_addr     (port2_cfg_addr),
    .cfg_wdata    (port2_cfg_wdata),
    .cfg_ack      (port2_cfg_ack),
    .cfg_rdata    (port2_cfg_rdata),
    .st_valid     (port2_st_valid),
    .st_chan      (port2_st_chan),
    .st_discard   (port2_st_discard),
    .st_count     (port2_st_count),
    .st_bytes     (port2_st_bytes),
    .st_credit    (port2_st_credit)
  );

  // PORT 3
  wire         port3_rst_n;
  wire         port3_cfg_req;
  wire         port3_cfg_wr;
  wire [9:0]   port3_cfg_addr;
  wire [31:0]  port3_cfg_wdata;
  wire         port3_cfg_ack;
  wire [31:0]  port3_cfg_rdata;
  wire         port3_st_valid;
  wire [4:0]   port3_st_chan;
  wire         port3_st_discard;
  wire [7:0]   port3_st_count;
  wire [19:0]  port3_st_bytes;
  wire         port3_st_credit;

  s4rx_port_band u_band3 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .port_rst_n     (port3_rst_n),
    .cfg_req_in     (cfg_req[3]),
    .cfg_wr_in      (cfg_wr),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_req        (port3_cfg_req),
    .cfg_wr         (port3_cfg_wr),
    .cfg_addr       (port3_cfg_addr),
    .cfg_wdata      (port3_cfg_wdata),
    .cfg_ack        (port3_cfg_ack),
    .cfg_rdata      (port3_cfg_rdata),
    .cfg_ack_out    (cfg_ack[3]),
    .cfg_rdata_out  (cfg_rdata[127:96]),
    .st_valid       (port3_st_valid),
    .st_chan        (port3_st_chan),
    .st_discard     (port3_st_discard),
    .st_count       (port3_st_count),
    .st_bytes       (port3_st_bytes),
    .st_valid_out   (st_valid[3]),
    .st_chan_out    (st_chan[19:15]),
    .st_discard_out (st_discard[3]),
    .st_count_out   (st_count[31:24]),
    .st_bytes_out   (st_bytes[79:60]),
    .st_credit_in   (st_credit[3]),
    .st_credit      (port3_st_credit)
  );

  s4rx_port u_port3 (
    .core_clk     (core_clk),
    .core_rst_n   (port3_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (),
    .phy_valid    (phy3_valid),
    .phy_data     (phy3_data),
    .phy_chan     (phy3_chan),
    .phy_sop      (phy3_sop),
    .phy_eop      (phy3_eop),
    .phy_bytes    (phy3_bytes),
    .phy_abort    (phy3_abort),
    .phy_dip4_err (phy3_dip4_err),
    .fs_stat      (fs3_stat),
    .np_valid     (np3_valid),
    .np_data      (np3_data),
    .np_chan      (np3_chan),
    .np_sop       (np3_sop),
    .np_eop       (np3_eop),
    .np_bytes     (np3_bytes),
    .np_mark      (np3_mark),
    .np_ready     (np3_ready),
    .cfg_req      (port3_cfg_req),
    .cfg_wr       (port3_cfg_wr),
    .cfg_addr     (port3_cfg_addr),
    .cfg_wdata    (port3_cfg_wdata),
    .cfg_ack      (port3_cfg_ack),
    .cfg_rdata    (port3_cfg_rdata),
    .st_valid     (port3_st_valid),
    .st_chan      (port3_st_chan),
    .st_discard   (port3_st_discard),
    .st_count     (port3_st_count),
    .st_bytes     (port3_st_bytes),
    .st_credit    (port3_st_credit)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL only ties the outputs.
  assign scan_out = 20'd0;

endmodule
