// Input stage: PHY word register, channel contexts, policer and page write.
module s4rx_input #(
  parameter CHANNELS = 16
) (
  input  wire                   core_clk,      // free-running, for I0
  input  wire                   input_clk,     // behind the input stage's root gate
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

  input  wire [CHANNELS-1:0]    cfg_enable,
  input  wire [CHANNELS-1:0]    cfg_mark,
  input  wire [CHANNELS*14-1:0] cfg_min_len,
  input  wire [CHANNELS*14-1:0] cfg_max_len,
  input  wire [CHANNELS-1:0]    admit,

  input  wire                   page_ready,
  input  wire [6:0]             page_next,
  output wire                   page_take,

  output wire                   word_valid,
  output wire                   write_en,
  output wire [8:0]             write_addr,
  output wire [127:0]           write_data,

  output reg                    link_en,
  output reg  [6:0]             link_addr,
  output reg  [6:0]             link_data,

  input  wire                   queue_room,
  output reg                    desc_valid,
  output reg  [6:0]             desc_head,
  output reg  [13:0]            desc_length,
  output reg  [4:0]             desc_chan,
  output reg                    desc_discard,
  output reg                    desc_mark,

  output wire [CHANNELS-1:0]    ctx_open,
  output wire [CHANNELS-1:0]    ctx_pending,
  output wire [CHANNELS*8-1:0]  ctx_pages,
  output wire [CHANNELS-1:0]    one_word_start,  // a one-word packet of the channel is taken in I1
  output reg                    grant_valid,
  output reg  [4:0]             grant_chan,
  output reg                    drop_valid,
  output reg  [4:0]             drop_chan,
  output wire                   service_due
);

  integer i;

  // I0 REGISTERS

  reg         i0_valid;
  reg [4:0]   i0_chan;
  reg         i0_sop;
  reg         i0_eop;
  reg [3:0]   i0_bytes;
  reg         i0_abort;
  reg         i0_dip4;
  reg [127:0] i0_data;
  wire        i0_data_clk;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= phy_valid;
    end
  end

  // The word and its sideband load only with phy_valid and are used only with i0_valid.
  s4rx_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (phy_valid),
    .scan_en   (scan_en),
    .gated_clk (i0_data_clk)
  );

  always @(posedge i0_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      i0_chan <= 5'd0;
      i0_sop <= 1'b0;
      i0_eop <= 1'b0;
      i0_bytes <= 4'd0;
      i0_abort <= 1'b0;
      i0_dip4 <= 1'b0;
    end else begin
      i0_chan <= phy_chan;
      i0_sop <= phy_sop;
      i0_eop <= phy_eop;
      i0_bytes <= phy_bytes;
      i0_abort <= phy_abort;
      i0_dip4 <= phy_dip4_err;
    end
  end

  always @(posedge i0_data_clk) begin
    i0_data <= phy_data;
  end

  // CHANNEL STATE

  reg [CHANNELS-1:0] open_flag;        // packet open and storing
  reg [CHANNELS-1:0] drop_flag;        // dropping words up to EOP
  reg [CHANNELS-1:0] pending_flag;     // descriptor waits for queue room
  reg [CHANNELS-1:0] pending_discard;
  reg [CHANNELS-1:0] pending_mark;

  wire [CHANNELS*7-1:0]  ctx_head;
  wire [CHANNELS*7-1:0]  ctx_page;     // page being written
  wire [CHANNELS*14-1:0] ctx_len;
  wire [CHANNELS*8-1:0]  ctx_count;    // pages held
  wire [CHANNELS-1:0]    ctx_fail;

  // I1 CONTEXT READ

  wire [CHANNELS-1:0] hit;

  genvar k;
  generate
    for (k = 0; k < CHANNELS; k = k + 1) begin : g_hit
      assign hit[k] = (i0_chan == k);
    end
  endgenerate

  reg [6:0]  chan_head;
  reg [6:0]  chan_page;
  reg [13:0] chan_len;
  reg [7:0]  chan_count;
  reg        chan_fail;
  reg        chan_open;
  reg        chan_drop;
  reg        chan_pending;
  reg        chan_enable;
  reg        chan_admit;
  reg        chan_mark;
  reg [13:0] chan_min;
  reg [13:0] chan_max;

  always @* begin
    chan_head = 7'd0;
    chan_page = 7'd0;
    chan_len = 14'd0;
    chan_count = 8'd0;
    chan_fail = 1'b0;
    chan_open = 1'b0;
    chan_drop = 1'b0;
    chan_pending = 1'b0;
    chan_enable = 1'b0;
    chan_admit = 1'b0;
    chan_mark = 1'b0;
    chan_min = 14'd0;
    chan_max = 14'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      chan_head = chan_head | ({7{hit[i]}} & ctx_head[7*i +: 7]);
      chan_page = chan_page | ({7{hit[i]}} & ctx_page[7*i +: 7]);
      chan_len = chan_len | ({14{hit[i]}} & ctx_len[14*i +: 14]);
      chan_count = chan_count | ({8{hit[i]}} & ctx_count[8*i +: 8]);
      chan_fail = chan_fail | (hit[i] & ctx_fail[i]);
      chan_open = chan_open | (hit[i] & open_flag[i]);
      chan_drop = chan_drop | (hit[i] & drop_flag[i]);
      chan_pending = chan_pending | (hit[i] & pending_flag[i]);
      chan_enable = chan_enable | (hit[i] & cfg_enable[i]);
      chan_admit = chan_admit | (hit[i] & admit[i]);
      chan_mark = chan_mark | (hit[i] & cfg_mark[i]);
      chan_min = chan_min | ({14{hit[i]}} & cfg_min_len[14*i +: 14]);
      chan_max = chan_max | ({14{hit[i]}} & cfg_max_len[14*i +: 14]);
    end
  end

  // I1 LENGTH CHECKS

  // An open packet holds whole words only. The maximum is therefore compared in words, and
  // the bytes of an EOP word count only when the word counts are equal, which keeps an
  // adder out of the context loop.
  wire [9:0] base_words = i0_sop ? 10'd0 : chan_len[13:4];
  wire [9:0] next_words = base_words + 10'd1;
  wire [4:0] eop_bytes = (i0_bytes == 4'd0) ? 5'd16 : {1'b0, i0_bytes};
  wire       words_above = base_words > chan_max[13:4];
  wire       words_equal = base_words == chan_max[13:4];
  wire       tail_above = eop_bytes > {1'b0, chan_max[3:0]};
  wire       over = words_above | (words_equal & (~i0_eop | tail_above));

  wire       partial = i0_eop & (i0_bytes != 4'd0);
  wire [13:0] new_len = partial ? {base_words, i0_bytes} : {next_words, 4'd0};
  wire       short = new_len < chan_min;

  // I1 DECISION

  wire word = i0_valid & (|hit);
  wire over_drop = over & ~chan_mark;
  wire needs_page = i0_sop | (chan_len[5:4] == 2'b00);

  wire sop_word = word & i0_sop;
  wire close_old = sop_word & chan_open;
  wire sop_drop = sop_word & (chan_open | ~chan_enable | chan_pending | ~chan_admit | over_drop | ~page_ready);
  wire start = sop_word & ~sop_drop;

  wire cont = word & ~i0_sop & chan_open;
  wire early = cont & (~chan_enable | over_drop | (needs_page & ~page_ready));
  wire store = start | (cont & ~early);
  wire take = store & needs_page;
  wire eop_close = store & i0_eop;
  assign one_word_start = {CHANNELS{start & i0_eop}} & hit;

  wire fail_new = (chan_fail & ~i0_sop) | i0_dip4 | over;
  wire fail_eop = fail_new | i0_abort | short;

  // Descriptor closed by this word
  wire        new_desc = close_old | early | eop_close;
  wire [6:0]  new_head = start ? page_next : chan_head;
  wire [13:0] new_length = store ? new_len : chan_len;
  wire        keep_marked = close_old & chan_mark & chan_enable;
  wire        new_mark = eop_close ? (fail_eop & chan_mark) : keep_marked;
  wire        new_discard = eop_close ? (fail_eop & ~chan_mark) : ~keep_marked;
  wire        push_new = new_desc & queue_room;
  wire        pending_new = new_desc & ~queue_room;

  wire open_next = store & ~i0_eop;
  wire drop_next = ~i0_eop & (sop_drop | early | (chan_drop & ~i0_sop));

  // SERVICE POINTER

  // One channel per cycle is visited to queue its pending descriptor or to close an open
  // packet whose channel was disabled. A word of that channel in I1 takes precedence. The
  // pointer stands still while no channel needs a visit, so that the stage's clock can stop.
  localparam integer LAST_CHAN = CHANNELS - 1;

  reg [4:0] service_chan;
  wire [CHANNELS-1:0] service_hit;

  generate
    for (k = 0; k < CHANNELS; k = k + 1) begin : g_svc_hit
      assign service_hit[k] = (service_chan == k);
    end
  endgenerate

  reg [6:0]  service_head;
  reg [13:0] service_len;
  reg        service_open;
  reg        service_pending;
  reg        service_enable;
  reg        service_discard;
  reg        service_mark;

  always @* begin
    service_head = 7'd0;
    service_len = 14'd0;
    service_open = 1'b0;
    service_pending = 1'b0;
    service_enable = 1'b0;
    service_discard = 1'b0;
    service_mark = 1'b0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      service_head = service_head | ({7{service_hit[i]}} & ctx_head[7*i +: 7]);
      service_len = service_len | ({14{service_hit[i]}} & ctx_len[14*i +: 14]);
      service_open = service_open | (service_hit[i] & open_flag[i]);
      service_pending = service_pending | (service_hit[i] & pending_flag[i]);
      service_enable = service_enable | (service_hit[i] & cfg_enable[i]);
      service_discard = service_discard | (service_hit[i] & pending_discard[i]);
      service_mark = service_mark | (service_hit[i] & pending_mark[i]);
    end
  end

  assign service_due = (|pending_flag) | (|(open_flag & ~cfg_enable));

  wire service_word = i0_valid & (i0_chan == service_chan);
  wire service_slot = queue_room & ~new_desc;
  wire service_insert = service_pending & service_slot;
  wire service_close = service_open & ~service_enable & ~service_word;
  wire service_close_push = service_close & service_slot;
  wire service_close_pend = service_close & ~service_slot;

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      service_chan <= 5'd0;
    end else if (service_due) begin
      if (service_chan == LAST_CHAN[4:0]) begin
        service_chan <= 5'd0;
      end else begin
        service_chan <= service_chan + 5'd1;
      end
    end
  end

  // CHANNEL FLAGS

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_flag <= {CHANNELS{1'b0}};
      drop_flag <= {CHANNELS{1'b0}};
      pending_flag <= {CHANNELS{1'b0}};
      pending_discard <= {CHANNELS{1'b0}};
      pending_mark <= {CHANNELS{1'b0}};
    end else begin
      for (i = 0; i < CHANNELS; i = i + 1) begin
        if (word && hit[i]) begin
          open_flag[i] <= open_next;
          drop_flag[i] <= drop_next;
        end else if (service_close && service_hit[i]) begin
          open_flag[i] <= 1'b0;
        end

        if (pending_new && hit[i]) begin
          pending_flag[i] <= 1'b1;
          pending_discard[i] <= new_discard;
          pending_mark[i] <= new_mark;
        end else if (service_close_pend && service_hit[i]) begin
          pending_flag[i] <= 1'b1;
          pending_discard[i] <= 1'b1;
          pending_mark[i] <= 1'b0;
        end else if (service_insert && service_hit[i]) begin
          pending_flag[i] <= 1'b0;
        end
      end
    end
  end

  // CONTEXT ENTRIES

  wire [6:0]  next_page = take ? page_next : chan_page;
  // The page count is taken from the word count to keep the grant out of an adder.
  wire [7:0]  held_pages = next_words[9:2] + {7'd0, next_words[1:0] != 2'b00};
  wire [7:0]  next_count = store ? held_pages : chan_count;
  wire        next_fail = store ? fail_new : chan_fail;

  generate
    for (k = 0; k < CHANNELS; k = k + 1) begin : g_ctx
      wire        entry_clk;
      reg  [6:0]  head;
      reg  [6:0]  page;
      reg  [13:0] length;
      reg  [7:0]  count;
      reg         fail;

      s4rx_clock_gate u_gate (
        .clk       (input_clk),
        .enable    (i0_valid & hit[k]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        head <= new_head;
        page <= next_page;
        length <= new_length;
        count <= next_count;
        fail <= next_fail;
      end

      assign ctx_head[7*k +: 7] = head;
      assign ctx_page[7*k +: 7] = page;
      assign ctx_len[14*k +: 14] = length;
      assign ctx_count[8*k +: 8] = count;
      assign ctx_fail[k] = fail;
      assign ctx_pages[8*k +: 8] = count & {8{open_flag[k]}};
    end
  endgenerate

  assign ctx_open = open_flag;
  assign ctx_pending = pending_flag;

  // PAGE WRITE

  assign page_take = take;
  assign word_valid = i0_valid;
  assign write_en = store;
  assign write_addr = {next_page, i0_sop ? 2'b00 : chan_len[5:4]};
  assign write_data = i0_data;

  // I2 REGISTERS

  wire desc_next = push_new | service_insert | service_close_push;
  wire link_next = take & ~i0_sop;
  wire desc_clk;

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_en <= 1'b0;
      desc_valid <= 1'b0;
      grant_valid <= 1'b0;
      grant_chan <= 5'd0;
      drop_valid <= 1'b0;
      drop_chan <= 5'd0;
    end else begin
      link_en <= link_next;
      desc_valid <= desc_next;
      grant_valid <= take;
      grant_chan <= i0_chan;
      drop_valid <= sop_drop;
      drop_chan <= i0_chan;
    end
  end

  always @(posedge input_clk) begin
    if (link_next) begin
      link_addr <= chan_page;
      link_data <= page_next;
    end
  end

  s4rx_clock_gate u_desc_gate (
    .clk       (input_clk),
    .enable    (desc_next),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always @(posedge desc_clk) begin
    if (new_desc) begin
      desc_head <= new_head;
      desc_length <= new_length;
      desc_chan <= i0_chan;
      desc_discard <= new_discard;
      desc_mark <= new_mark;
    end else begin
      desc_head <= service_head;
      desc_length <= service_len;
      desc_chan <= service_chan;
      desc_discard <= service_discard | ~service_pending;
      desc_mark <= service_mark & service_pending;
    end
  end

endmodule
