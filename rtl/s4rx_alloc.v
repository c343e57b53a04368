// Page allocator: free bitmap, prefetch queue and free-page count.
module s4rx_alloc (
  input  wire       core_clk,
  input  wire       rst_n,

  input  wire       take,
  output wire       ready,
  output wire [6:0] page,
  output wire       full,            // both prefetch entries hold a page

  input  wire       free_en,
  input  wire [6:0] free_page,
  input  wire [4:0] free_chan,

  output reg  [7:0] free_pages,
  output reg        free_valid,
  output reg  [4:0] free_valid_chan
);

  integer i;
  integer s;

  // A set bit marks a page that is granted or waits in the prefetch queue. The bitmap
  // then resets to zero and needs no set flops. It is written only on a refill or a free,
  // so that it stands still behind a clock gate while the port is idle.
  reg [127:0] used;

  reg       head_valid;
  reg [6:0] head_page;
  reg       tail_valid;
  reg [6:0] tail_page;

  // LOWEST FREE PAGE

  wire [127:0] avail = ~used;
  reg  [127:0] prefix;
  reg  [127:0] first;
  reg  [6:0]   pick;

  always @* begin
    prefix = avail;
    for (s = 1; s < 128; s = s * 2) begin
      prefix = prefix | (prefix << s);
    end
    first = avail & ~(prefix << 1);
    pick = 7'd0;
    for (i = 0; i < 128; i = i + 1) begin
      pick = pick | ({7{first[i]}} & i[6:0]);
    end
  end

  wire any_free = |avail;
  wire refill = any_free & ~(head_valid & tail_valid);

  // PREFETCH QUEUE

  wire       kept_valid = take ? tail_valid : head_valid;
  wire [6:0] kept_page = take ? tail_page : head_page;
  wire       kept_tail = tail_valid & ~take;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_page <= 7'd0;
      tail_valid <= 1'b0;
      tail_page <= 7'd0;
    end else begin
      head_valid <= kept_valid | refill;
      head_page <= kept_valid ? kept_page : pick;
      tail_valid <= kept_tail | (refill & kept_valid);
      if (refill && kept_valid) begin
        tail_page <= pick;
      end
    end
  end

  assign ready = head_valid;
  assign page = head_page;
  assign full = head_valid & tail_valid;

  // BITMAP

  wire [127:0] claim = refill ? first : 128'd0;
  wire [127:0] release_bit = free_en ? (128'd1 << free_page) : 128'd0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 128'd0;
    end else begin
      if (refill | free_en) begin
        used <= (used | claim) & ~release_bit;
      end
    end
  end

  // COUNT AND FREE REPORT

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pages <= 8'd128;
      free_valid <= 1'b0;
      free_valid_chan <= 5'd0;
    end else begin
      free_pages <= free_pages + {7'd0, free_en} - {7'd0, take};
      free_valid <= free_en;
      if (free_en) begin
        free_valid_chan <= free_chan;
      end
    end
  end

endmodule
