// Completion queue: descriptors of closed packets in completion order.
module s4rx_cq (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push,
  input  wire [6:0]  push_head,
  input  wire [13:0] push_length,
  input  wire [4:0]  push_chan,
  input  wire        push_discard,
  input  wire        push_mark,
  output wire        room,

  input  wire        pop,
  output wire        head_valid,
  output wire [6:0]  head_page,
  output wire [13:0] head_length,
  output wire [4:0]  head_chan,
  output wire        head_discard,
  output wire        head_mark,

  output reg  [5:0]  count
);

  wire [895:0] entry_bits;
  reg [4:0]  write_ptr;
  reg [4:0]  read_ptr;

  // ENTRIES

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_entry
      wire       entry_clk;
      reg [27:0] entry;

      s4rx_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (push & (write_ptr == k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {push_mark, push_discard, push_chan, push_length, push_head};
      end

      assign entry_bits[28*k +: 28] = entry;
    end
  endgenerate

  // POINTERS

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      count <= 6'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      count <= count + {5'd0, push} - {5'd0, pop};
    end
  end

  // Room keeps a slot for the descriptor in the push register, which the count does not
  // hold yet.
  assign room = (count < 6'd31) | ((count == 6'd31) & ~push);

  // HEAD

  wire [27:0] head = entry_bits[28*read_ptr +: 28];

  assign head_valid = (count != 6'd0);
  assign head_page = head[6:0];
  assign head_length = head[20:7];
  assign head_chan = head[25:21];
  assign head_discard = head[26];
  assign head_mark = head[27];

endmodule
