// Packet reader: dequeue, page walk, SRAM reads, skid buffer and NP output.
module s4rx_reader #(
  parameter CHANNELS = 16
) (
  input  wire                core_clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                head_valid,
  input  wire [6:0]          head_page,
  input  wire [13:0]         head_length,
  input  wire [4:0]          head_chan,
  input  wire                head_discard,
  input  wire                head_mark,
  output wire                pop,

  output wire [6:0]          link_addr,
  input  wire [6:0]          link_data,

  output reg                 read_en,
  output reg  [8:0]          read_addr,
  output wire                capture_en,
  input  wire [127:0]        read_data,

  output reg                 free_en,
  output reg  [6:0]          free_page,
  output reg  [4:0]          free_chan,

  output reg                 np_valid,
  output reg  [127:0]        np_data,
  output reg  [4:0]          np_chan,
  output reg                 np_sop,
  output reg                 np_eop,
  output reg  [3:0]          np_bytes,
  output reg                 np_mark,
  input  wire                np_ready,

  output reg                 done_valid,
  output reg  [4:0]          done_chan,
  output reg                 done_discard,
  output reg  [13:0]         done_bytes,
  input  wire [CHANNELS-1:0] stats_near_full,
  output wire                busy              // work in the reader or its read pipeline
);

  integer i;

  reg       active;
  reg       walking;                  // discarded packet, frees only
  reg [9:0] remaining;                // reads or frees after the last one issued
  reg [4:0] packet_chan;
  reg       packet_mark;
  reg [3:0] packet_bytes;
  reg [2:0] outstanding;              // words issued and not yet taken by the NP core

  // DEQUEUE

  reg head_blocked;

  always @* begin
    head_blocked = 1'b0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      head_blocked = head_blocked | ((head_chan == i[4:0]) & stats_near_full[i]);
    end
  end

  wire [9:0] head_reads_left = (head_length[3:0] != 4'd0) ? head_length[13:4] : head_length[13:4] - 10'd1;
  wire [7:0] head_frees_left = (head_length[5:0] != 6'd0) ? head_length[13:6] : head_length[13:6] - 8'd1;
  wire [9:0] head_left = head_discard ? {2'b00, head_frees_left} : head_reads_left;

  // Five words in flight cover the read pipeline and the output register, so the
  // skid buffer holds four.
  wire credit = (outstanding < 3'd5);
  wire take = ~active & head_valid & ~head_blocked & (head_discard | credit);
  wire step_read = active & ~walking & credit;
  wire step_walk = active & walking;
  wire last_step = (remaining == 10'd1);
  wire issue = (take & ~head_discard) | step_read;

  assign pop = take;

  // PAGE WALK

  assign link_addr = read_addr[8:2];

  // The next page is held from the link table while the first three words of a page are
  // read. The page is freed with the issue of its last word, and during a stall it can be
  // granted again and its entry rewritten before the walk moves on.
  reg [6:0] link_held;

  wire [8:0] step_addr = (read_addr[1:0] == 2'b11) ? {link_held, 2'b00} : read_addr + 9'd1;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      walking <= 1'b0;
      remaining <= 10'd0;
      read_addr <= 9'd0;
    end else if (take) begin
      active <= (head_left != 10'd0);
      walking <= head_discard;
      remaining <= head_left;
      read_addr <= {head_page, 2'b00};
    end else if (step_read || step_walk) begin
      active <= ~last_step;
      remaining <= remaining - 10'd1;
      read_addr <= step_walk ? {link_data, 2'b00} : step_addr;
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_held <= 7'd0;
    end else if (active && read_addr[1:0] != 2'b11) begin
      link_held <= link_data;
    end
  end

  // ISSUE

  reg [4:0] issue_chan;
  reg       issue_sop;
  reg       issue_eop;
  reg [3:0] issue_bytes;
  reg       issue_mark;

  wire take_last = (head_reads_left == 10'd0);

  // A page is freed with the issue of its last read. The macro samples that read one edge
  // later, and a new write to the page reaches it three edges after that at the earliest.
  wire free_step = step_walk | (step_read & ((step_addr[1:0] == 2'b11) | last_step));
  wire free_next = take ? (head_discard | take_last) : free_step;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      free_en <= 1'b0;
      free_page <= 7'd0;
      free_chan <= 5'd0;
      packet_chan <= 5'd0;
      packet_mark <= 1'b0;
      packet_bytes <= 4'd0;
      issue_chan <= 5'd0;
      issue_sop <= 1'b0;
      issue_eop <= 1'b0;
      issue_bytes <= 4'd0;
      issue_mark <= 1'b0;
    end else begin
      read_en <= issue;
      free_en <= free_next;

      if (take) begin
        free_page <= head_page;
        free_chan <= head_chan;
      end else if (free_step) begin
        free_page <= step_walk ? link_data : step_addr[8:2];
        free_chan <= packet_chan;
      end

      if (take) begin
        packet_chan <= head_chan;
        packet_mark <= head_mark;
        packet_bytes <= head_length[3:0];
      end

      if (take) begin
        issue_chan <= head_chan;
        issue_sop <= 1'b1;
        issue_eop <= take_last;
        issue_bytes <= take_last ? head_length[3:0] : 4'd0;
        issue_mark <= head_mark;
      end else if (step_read) begin
        issue_chan <= packet_chan;
        issue_sop <= 1'b0;
        issue_eop <= last_step;
        issue_bytes <= last_step ? packet_bytes : 4'd0;
        issue_mark <= packet_mark;
      end
    end
  end

  // COMPLETION REPORT

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_chan <= 5'd0;
      done_discard <= 1'b0;
      done_bytes <= 14'd0;
    end else begin
      done_valid <= take;
      if (take) begin
        done_chan <= head_chan;
        done_discard <= head_discard;
        done_bytes <= head_length;
      end
    end
  end

  // READ PIPELINE

  reg        sram_valid;
  reg [11:0] sram_meta;
  reg        capture_valid;
  reg [11:0] capture_meta;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_meta <= 12'd0;
      capture_valid <= 1'b0;
      capture_meta <= 12'd0;
    end else begin
      sram_valid <= read_en;
      capture_valid <= sram_valid;
      if (read_en) begin
        sram_meta <= {issue_mark, issue_bytes, issue_eop, issue_sop, issue_chan};
      end
      if (sram_valid) begin
        capture_meta <= sram_meta;
      end
    end
  end

  assign capture_en = sram_valid;

  // SKID BUFFER

  wire [559:0] skid_bits;
  reg  [1:0]   skid_write;
  reg  [1:0]   skid_read;
  reg  [2:0]   skid_count;

  wire         advance = ~np_valid | np_ready;
  wire         handed = np_valid & np_ready;
  wire         skid_empty = (skid_count == 3'd0);
  wire         skid_push = capture_valid & ~(advance & skid_empty);
  wire         skid_pop = advance & ~skid_empty;
  wire         out_load = advance & (capture_valid | ~skid_empty);
  wire [139:0] capture_word = {capture_meta, read_data};
  wire [139:0] out_word = skid_empty ? capture_word : skid_bits[140*skid_read +: 140];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_skid
      wire        entry_clk;
      reg [139:0] entry;

      s4rx_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (skid_push & (skid_write == k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= capture_word;
      end

      assign skid_bits[140*k +: 140] = entry;
    end
  endgenerate

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
      outstanding <= outstanding + {2'd0, issue} - {2'd0, handed};
    end
  end

  // NP OUTPUT REGISTERS

  wire out_clk;

  s4rx_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      np_valid <= 1'b0;
    end else if (advance) begin
      np_valid <= capture_valid | ~skid_empty;
    end
  end

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      np_chan <= 5'd0;
      np_sop <= 1'b0;
      np_eop <= 1'b0;
      np_bytes <= 4'd0;
      np_mark <= 1'b0;
    end else begin
      np_chan <= out_word[132:128];
      np_sop <= out_word[133];
      np_eop <= out_word[134];
      np_bytes <= out_word[138:135];
      np_mark <= out_word[139];
    end
  end

  always @(posedge out_clk) begin
    np_data <= out_word[127:0];
  end

  // ROOT GATE TERMS

  assign busy = active | read_en | free_en | sram_valid | capture_valid | np_valid | done_valid;

endmodule
