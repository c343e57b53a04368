// Four-entry event FIFO between one partition's statistics port and the engine.
module s4rx_event_fifo (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [33:0] push_data,    // {chan, discard, count, bytes}
  input  wire        pop,
  output wire        not_empty,
  output wire [33:0] head
);

  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] occupancy;

  // POINTERS
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        occupancy <= occupancy + 3'd1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 3'd1;
      end
    end
  end

  assign not_empty = occupancy != 3'd0;

  // ENTRIES
  wire [33:0] entry [0:3];

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
      wire entry_clk;
      reg [33:0] data;

      s4rx_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (push && write_pointer == index),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entry[index] = data;
    end
  endgenerate

  assign head = entry[read_pointer];

endmodule
