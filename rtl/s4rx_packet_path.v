// Packet path of one port: input stage, allocator, page buffer, completion queue and reader.
module s4rx_packet_path #(
  parameter CHANNELS = 16
) (
  input  wire                   core_clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   phy_valid,
  input  wire [127:0]           phy_data,
  input  wire [4:0]             phy_chan,
  input  wire                   phy_sop,
  input  wire                   phy_eop,
  input  wire [3:0]             phy_bytes,
  input  wire                   phy_abort,
  input  wire                   phy_dip4_err,
  output wire                   np_valid,
  output wire [127:0]           np_data,
  output wire [4:0]             np_chan,
  output wire                   np_sop,
  output wire                   np_eop,
  output wire [3:0]             np_bytes,
  output wire                   np_mark,
  input  wire                   np_ready,
  input  wire [CHANNELS-1:0]    cfg_enable,
  input  wire [CHANNELS-1:0]    cfg_mark,
  input  wire [CHANNELS*14-1:0] cfg_min_len,
  input  wire [CHANNELS*14-1:0] cfg_max_len,
  input  wire [CHANNELS-1:0]    admit,
  output wire [CHANNELS-1:0]    ctx_open,
  output wire [CHANNELS-1:0]    ctx_pending,
  output wire [CHANNELS*8-1:0]  ctx_pages,
  output wire [CHANNELS-1:0]    one_word_start,
  output wire                   grant_valid,
  output wire [4:0]             grant_chan,
  output wire                   free_valid,
  output wire [4:0]             free_chan,
  output wire [7:0]             free_pages,
  output wire [5:0]             queue_count,
  output wire                   desc_valid,
  output wire                   done_valid,
  output wire [4:0]             done_chan,
  output wire                   done_discard,
  output wire [13:0]            done_bytes,
  output wire                   drop_valid,
  output wire [4:0]             drop_chan,
  input  wire [CHANNELS-1:0]    stats_near_full
);

  wire         page_ready;
  wire [6:0]   page_next;
  wire         page_take;

  wire         word_valid;
  wire         write_en;
  wire [8:0]   write_addr;
  wire [127:0] write_data;

  wire         link_en;
  wire [6:0]   link_addr;
  wire [6:0]   link_data;

  wire         queue_room;
  wire [6:0]   desc_head;
  wire [13:0]  desc_length;
  wire [4:0]   desc_chan;
  wire         desc_discard;
  wire         desc_mark;

  wire         head_valid;
  wire [6:0]   head_page;
  wire [13:0]  head_length;
  wire [4:0]   head_chan;
  wire         head_discard;
  wire         head_mark;
  wire         head_pop;

  wire [6:0]   walk_addr;
  wire [6:0]   walk_data;

  wire         read_en;
  wire [8:0]   read_addr;
  wire         capture_en;
  wire [127:0] read_data;

  wire         release_en;
  wire [6:0]   release_page;
  wire [4:0]   release_chan;

  wire         service_due;
  wire         prefetch_full;
  wire         buffer_write;
  wire         reader_busy;

  // ROOT CLOCK GATES

  wire input_clk;
  wire alloc_clk;
  wire buffer_clk;
  wire reader_clk;

  s4rx_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (word_valid | grant_valid | link_en | desc_valid | drop_valid | service_due),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  s4rx_clock_gate u_alloc_gate (
    .clk       (core_clk),
    .enable    (word_valid | link_en | release_en | free_valid | ~prefetch_full),
    .scan_en   (scan_en),
    .gated_clk (alloc_clk)
  );

  s4rx_clock_gate u_buffer_gate (
    .clk       (core_clk),
    .enable    (word_valid | buffer_write | read_en | capture_en),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  s4rx_clock_gate u_reader_gate (
    .clk       (core_clk),
    .enable    (desc_valid | head_valid | reader_busy),
    .scan_en   (scan_en),
    .gated_clk (reader_clk)
  );

  // INPUT STAGE

  s4rx_input #(
    .CHANNELS (CHANNELS)
  ) u_input (
    .core_clk     (core_clk),
    .input_clk    (input_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phy_valid    (phy_valid),
    .phy_data     (phy_data),
    .phy_chan     (phy_chan),
    .phy_sop      (phy_sop),
    .phy_eop      (phy_eop),
    .phy_bytes    (phy_bytes),
    .phy_abort    (phy_abort),
    .phy_dip4_err (phy_dip4_err),
    .cfg_enable   (cfg_enable),
    .cfg_mark     (cfg_mark),
    .cfg_min_len  (cfg_min_len),
    .cfg_max_len  (cfg_max_len),
    .admit        (admit),
    .page_ready   (page_ready),
    .page_next    (page_next),
    .page_take    (page_take),
    .word_valid   (word_valid),
    .write_en     (write_en),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .link_en      (link_en),
    .link_addr    (link_addr),
    .link_data    (link_data),
    .queue_room   (queue_room),
    .desc_valid   (desc_valid),
    .desc_head    (desc_head),
    .desc_length  (desc_length),
    .desc_chan    (desc_chan),
    .desc_discard (desc_discard),
    .desc_mark    (desc_mark),
    .ctx_open     (ctx_open),
    .ctx_pending  (ctx_pending),
    .ctx_pages    (ctx_pages),
    .one_word_start (one_word_start),
    .grant_valid  (grant_valid),
    .grant_chan   (grant_chan),
    .drop_valid   (drop_valid),
    .drop_chan    (drop_chan),
    .service_due  (service_due)
  );

  // ALLOCATOR AND LINK TABLE

  s4rx_alloc u_alloc (
    .core_clk        (alloc_clk),
    .rst_n           (rst_n),
    .take            (page_take),
    .ready           (page_ready),
    .page            (page_next),
    .full            (prefetch_full),
    .free_en         (release_en),
    .free_page       (release_page),
    .free_chan       (release_chan),
    .free_pages      (free_pages),
    .free_valid      (free_valid),
    .free_valid_chan (free_chan)
  );

  s4rx_link u_link (
    .core_clk   (alloc_clk),
    .scan_en    (scan_en),
    .write_en   (link_en),
    .write_addr (link_addr),
    .write_data (link_data),
    .read_addr  (walk_addr),
    .read_data  (walk_data)
  );

  // PAGE BUFFER

  s4rx_pagebuf u_pagebuf (
    .core_clk   (buffer_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .capture_en (capture_en),
    .read_data  (read_data),
    .wr_en      (buffer_write)
  );

  // COMPLETION QUEUE

  s4rx_cq u_cq (
    .core_clk     (reader_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (desc_valid),
    .push_head    (desc_head),
    .push_length  (desc_length),
    .push_chan    (desc_chan),
    .push_discard (desc_discard),
    .push_mark    (desc_mark),
    .room         (queue_room),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_page    (head_page),
    .head_length  (head_length),
    .head_chan    (head_chan),
    .head_discard (head_discard),
    .head_mark    (head_mark),
    .count        (queue_count)
  );

  // READER

  s4rx_reader #(
    .CHANNELS (CHANNELS)
  ) u_reader (
    .core_clk        (reader_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_page       (head_page),
    .head_length     (head_length),
    .head_chan       (head_chan),
    .head_discard    (head_discard),
    .head_mark       (head_mark),
    .pop             (head_pop),
    .link_addr       (walk_addr),
    .link_data       (walk_data),
    .read_en         (read_en),
    .read_addr       (read_addr),
    .capture_en      (capture_en),
    .read_data       (read_data),
    .free_en         (release_en),
    .free_page       (release_page),
    .free_chan       (release_chan),
    .np_valid        (np_valid),
    .np_data         (np_data),
    .np_chan         (np_chan),
    .np_sop          (np_sop),
    .np_eop          (np_eop),
    .np_bytes        (np_bytes),
    .np_mark         (np_mark),
    .np_ready        (np_ready),
    .done_valid      (done_valid),
    .done_chan       (done_chan),
    .done_discard    (done_discard),
    .done_bytes      (done_bytes),
    .stats_near_full (stats_near_full),
    .busy            (reader_busy)
  );

endmodule
