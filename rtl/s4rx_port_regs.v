// Configuration bus slave and port registers of one partition.
module s4rx_port_regs #(
  parameter CHANNELS = 16,
  parameter SLOTS = 16
) (
  input  wire                   core_clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   cfg_req,
  input  wire                   cfg_wr,
  input  wire [9:0]             cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]            cfg_wdata,     // bits 31:30 are never stored
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                   cfg_ack,
  output wire [31:0]            cfg_rdata,
  output wire [CHANNELS-1:0]    cfg_enable,
  output wire [CHANNELS-1:0]    cfg_mark,
  output wire [CHANNELS*14-1:0] cfg_min_len,
  output wire [CHANNELS*14-1:0] cfg_max_len,
  output wire [7:0]             cfg_low,
  output wire [7:0]             cfg_high,
  output wire [9:0]             cfg_hold_cycles,
  output wire [9:0]             cfg_offer_cycles,
  output wire [5:0]             cfg_queue_high,
  output wire [SLOTS*5-1:0]     cfg_calendar,
  input  wire [7:0]             free_pages,
  input  wire [5:0]             queue_count,
  output wire                   busy           // a request or its answer in flight
);

  localparam [9:0] CTRL_BASE     = 10'h000;
  localparam [9:0] LEN_BASE      = 10'h020;
  localparam [9:0] THRESH_ADDR   = 10'h040;
  localparam [9:0] TIMING_ADDR   = 10'h041;
  localparam [9:0] QHIGH_ADDR    = 10'h042;
  localparam [9:0] INFO_ADDR     = 10'h043;
  localparam [9:0] CAL_BASE      = 10'h060;

  // REQUEST REGISTER
  reg        req_q;
  reg        wr_q;
  reg [9:0]  addr_q;
  reg [29:0] wdata_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      wr_q <= 1'b0;
      addr_q <= 10'd0;
      wdata_q <= 30'd0;
    end else begin
      req_q <= cfg_req;
      if (cfg_req) begin
        wr_q <= cfg_wr;
        addr_q <= cfg_addr;
        wdata_q <= cfg_wdata[29:0];
      end
    end
  end

  wire write_q = req_q & wr_q;

  // ADDRESS DECODE
  wire       ctrl_group = (addr_q[9:5] == CTRL_BASE[9:5]);
  wire       len_group = (addr_q[9:5] == LEN_BASE[9:5]);
  wire       cal_group = (addr_q[9:5] == CAL_BASE[9:5]);
  wire [4:0] index = addr_q[4:0];

  // CHANNEL REGISTERS
  wire [31:0] ctrl_word [0:CHANNELS-1];
  wire [31:0] len_word [0:CHANNELS-1];

  genvar c;
  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : g_chan
      wire ctrl_clk;
      wire len_clk;
      reg  enable_q;
      reg  mark_q;
      reg  [13:0] min_q;
      reg  [13:0] max_q;

      s4rx_clock_gate u_ctrl_gate (
        .clk       (core_clk),
        .enable    (write_q & ctrl_group & (index == c)),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
      );

      s4rx_clock_gate u_len_gate (
        .clk       (core_clk),
        .enable    (write_q & len_group & (index == c)),
        .scan_en   (scan_en),
        .gated_clk (len_clk)
      );

      always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b1;
          mark_q <= 1'b0;
        end else begin
          enable_q <= wdata_q[0];
          mark_q <= wdata_q[1];
        end
      end

      always @(posedge len_clk or negedge rst_n) begin
        if (!rst_n) begin
          min_q <= 14'd1;
          max_q <= 14'd1518;
        end else begin
          min_q <= wdata_q[13:0];
          max_q <= wdata_q[29:16];
        end
      end

      assign cfg_enable[c] = enable_q;
      assign cfg_mark[c] = mark_q;
      assign cfg_min_len[14*c +: 14] = min_q;
      assign cfg_max_len[14*c +: 14] = max_q;
      assign ctrl_word[c] = {30'd0, mark_q, enable_q};
      assign len_word[c] = {2'd0, max_q, 2'd0, min_q};
    end
  endgenerate

  // CALENDAR
  wire [31:0] cal_word [0:SLOTS-1];

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire       slot_clk;
      reg  [4:0] chan_q;

      s4rx_clock_gate u_slot_gate (
        .clk       (core_clk),
        .enable    (write_q & cal_group & (index == s)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          chan_q <= s[4:0];
        end else begin
          chan_q <= wdata_q[4:0];
        end
      end

      assign cfg_calendar[5*s +: 5] = chan_q;
      assign cal_word[s] = {27'd0, chan_q};
    end
  endgenerate

  // PORT-WIDE REGISTERS
  wire thresh_clk;
  wire timing_clk;
  wire qhigh_clk;
  reg [7:0] low_q;
  reg [7:0] high_q;
  reg [9:0] hold_q;
  reg [9:0] offer_q;
  reg [5:0] qhigh_q;

  s4rx_clock_gate u_thresh_gate (
    .clk       (core_clk),
    .enable    (write_q & (addr_q == THRESH_ADDR)),
    .scan_en   (scan_en),
    .gated_clk (thresh_clk)
  );

  s4rx_clock_gate u_timing_gate (
    .clk       (core_clk),
    .enable    (write_q & (addr_q == TIMING_ADDR)),
    .scan_en   (scan_en),
    .gated_clk (timing_clk)
  );

  s4rx_clock_gate u_qhigh_gate (
    .clk       (core_clk),
    .enable    (write_q & (addr_q == QHIGH_ADDR)),
    .scan_en   (scan_en),
    .gated_clk (qhigh_clk)
  );

  always @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= 8'd2;
      high_q <= 8'd8;
    end else begin
      low_q <= wdata_q[7:0];
      high_q <= wdata_q[15:8];
    end
  end

  always @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 10'd64;
      offer_q <= 10'd256;
    end else begin
      hold_q <= wdata_q[9:0];
      offer_q <= wdata_q[25:16];
    end
  end

  always @(posedge qhigh_clk or negedge rst_n) begin
    if (!rst_n) begin
      qhigh_q <= 6'd32;
    end else begin
      qhigh_q <= wdata_q[5:0];
    end
  end

  assign cfg_low = low_q;
  assign cfg_high = high_q;
  assign cfg_hold_cycles = hold_q;
  assign cfg_offer_cycles = offer_q;
  assign cfg_queue_high = qhigh_q;

  // READ MUX
  wire [7:0] channel_count = CHANNELS[7:0];
  reg [31:0] read_word;
  integer    i;

  always @(*) begin
    read_word = 32'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      if (ctrl_group && index == i[4:0]) begin
        read_word = read_word | ctrl_word[i];
      end
      if (len_group && index == i[4:0]) begin
        read_word = read_word | len_word[i];
      end
    end
    for (i = 0; i < SLOTS; i = i + 1) begin
      if (cal_group && index == i[4:0]) begin
        read_word = read_word | cal_word[i];
      end
    end
    case (addr_q)
      THRESH_ADDR: read_word = {16'd0, high_q, low_q};
      TIMING_ADDR: read_word = {6'd0, offer_q, 6'd0, hold_q};
      QHIGH_ADDR:  read_word = {26'd0, qhigh_q};
      INFO_ADDR:   read_word = {10'd0, queue_count, free_pages, channel_count};
      default:     read_word = read_word;
    endcase
  end

  // RESPONSE
  reg        ack_q;
  reg [31:0] rdata_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= req_q;
      if (req_q) begin
        rdata_q <= wr_q ? 32'd0 : read_word;
      end
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;
  assign busy = req_q | ack_q;

endmodule
