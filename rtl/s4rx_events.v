// Per-channel statistics deltas and the credit-paced event drain.
module s4rx_events #(
  parameter CHANNELS = 16
) (
  input  wire                core_clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                done_valid,
  input  wire [4:0]          done_chan,
  input  wire                done_discard,
  input  wire [13:0]         done_bytes,
  input  wire                drop_valid,
  input  wire [4:0]          drop_chan,
  output wire [CHANNELS-1:0] stats_near_full,
  output wire                st_valid,
  output wire [4:0]          st_chan,
  output wire                st_discard,
  output wire [7:0]          st_count,
  output wire [19:0]         st_bytes,
  input  wire                st_credit,
  output wire                busy             // an update, event or credit in flight, or a delta to drain
);

  // A descriptor taken by the reader shows in stats_near_full four cycles later (done_valid
  // is registered in the reader), so the limits leave room for four of the largest packets.
  localparam [7:0]  PACKETS_NEAR = 8'd252;
  localparam [19:0] BYTES_NEAR   = 20'd983043;

  // INPUT REGISTERS
  reg        done_q;
  reg [4:0]  done_chan_q;
  reg        done_discard_q;
  reg [13:0] done_bytes_q;
  reg        drop_q;
  reg [4:0]  drop_chan_q;
  reg        credit_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      done_chan_q <= 5'd0;
      done_discard_q <= 1'b0;
      done_bytes_q <= 14'd0;
      drop_q <= 1'b0;
      drop_chan_q <= 5'd0;
      credit_q <= 1'b0;
    end else begin
      done_q <= done_valid;
      drop_q <= drop_valid;
      credit_q <= st_credit;
      if (done_valid) begin
        done_chan_q <= done_chan;
        done_discard_q <= done_discard;
        done_bytes_q <= done_bytes;
      end
      if (drop_valid) begin
        drop_chan_q <= drop_chan;
      end
    end
  end

  // DELTA COUNTER VIEW
  wire [7:0]  packets [0:CHANNELS-1];
  wire [19:0] bytes [0:CHANNELS-1];
  wire [11:0] discards [0:CHANNELS-1];

  reg [7:0]  done_packets;
  reg [19:0] done_bytes_old;
  reg [11:0] done_discards;
  reg [11:0] drop_discards;
  reg [7:0]  event_packets;
  reg [19:0] event_bytes;
  reg [11:0] event_discards;
  integer    i;

  reg                event_q;
  reg [4:0]          event_chan_q;
  reg [CHANNELS-1:0] event_select_q;

  always @(*) begin
    done_packets = 8'd0;
    done_bytes_old = 20'd0;
    done_discards = 12'd0;
    drop_discards = 12'd0;
    event_packets = 8'd0;
    event_bytes = 20'd0;
    event_discards = 12'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      if (done_chan_q == i[4:0]) begin
        done_packets = done_packets | packets[i];
        done_bytes_old = done_bytes_old | bytes[i];
        done_discards = done_discards | discards[i];
      end
      if (drop_chan_q == i[4:0]) begin
        drop_discards = drop_discards | discards[i];
      end
      if (event_select_q[i]) begin
        event_packets = event_packets | packets[i];
        event_bytes = event_bytes | bytes[i];
        event_discards = event_discards | discards[i];
      end
    end
  end

  // EVENT CONTENT
  // The kind is fixed at the pick. Packets of a discard event's channel that arrive before the
  // event stage stay for the next event.
  reg         event_good_q;
  wire        discards_over = |event_discards[11:8];
  wire [7:0]  discards_sent = discards_over ? 8'hff : event_discards[7:0];
  wire [11:0] discards_left = discards_over ? event_discards - 12'd255 : 12'd0;

  reg        st_valid_q;
  reg [4:0]  st_chan_q;
  reg        st_discard_q;
  reg [7:0]  st_count_q;
  reg [19:0] st_bytes_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
      st_chan_q <= 5'd0;
      st_discard_q <= 1'b0;
      st_count_q <= 8'd0;
      st_bytes_q <= 20'd0;
    end else begin
      st_valid_q <= event_q;
      if (event_q) begin
        st_chan_q <= event_chan_q;
        st_discard_q <= ~event_good_q;
        st_count_q <= event_good_q ? event_packets : discards_sent;
        st_bytes_q <= event_good_q ? event_bytes : 20'd0;
      end
    end
  end

  assign st_valid = st_valid_q;
  assign st_chan = st_chan_q;
  assign st_discard = st_discard_q;
  assign st_count = st_count_q;
  assign st_bytes = st_bytes_q;

  // COMPLETION UPDATE
  wire        event_on_done = event_q & (event_chan_q == done_chan_q);
  wire        drop_on_done = drop_q & (drop_chan_q == done_chan_q);
  wire [7:0]  done_packets_base = (event_on_done & event_good_q) ? 8'd0 : done_packets;
  wire [19:0] done_bytes_base = (event_on_done & event_good_q) ? 20'd0 : done_bytes_old;
  wire [11:0] done_discards_left = (|done_discards[11:8]) ? done_discards - 12'd255 : 12'd0;
  wire [11:0] done_discards_base = (event_on_done & ~event_good_q) ? done_discards_left : done_discards;
  wire [1:0]  done_discard_add = {1'b0, done_discard_q} + {1'b0, drop_on_done};
  wire [12:0] done_discards_sum = {1'b0, done_discards_base} + {11'd0, done_discard_add};

  wire [7:0]  done_packets_next = done_packets_base + {7'd0, ~done_discard_q};
  wire [19:0] done_bytes_next = done_bytes_base + (done_discard_q ? 20'd0 : {6'd0, done_bytes_q});
  wire [11:0] done_discards_next = done_discards_sum[12] ? 12'hfff : done_discards_sum[11:0];

  // DROP UPDATE
  wire        event_on_drop = event_q & (event_chan_q == drop_chan_q);
  wire [11:0] drop_discards_left = (|drop_discards[11:8]) ? drop_discards - 12'd255 : 12'd0;
  wire [11:0] drop_discards_base = (event_on_drop & ~event_good_q) ? drop_discards_left : drop_discards;
  wire [11:0] drop_discards_next = (&drop_discards_base) ? 12'hfff : drop_discards_base + 12'd1;

  // DELTA COUNTERS
  reg [CHANNELS-1:0] near_full_q;

  genvar c;
  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : g_chan
      localparam [4:0] INDEX = c;
      wire        done_hit = done_q & (done_chan_q == INDEX);
      wire        drop_hit = drop_q & (drop_chan_q == INDEX) & ~done_hit;
      wire        event_hit = event_q & event_select_q[c];
      wire        entry_clk;
      reg  [7:0]  packets_q;
      reg  [19:0] bytes_q;
      reg  [11:0] discards_q;

      s4rx_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (done_hit | drop_hit | event_hit),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          packets_q <= 8'd0;
          bytes_q <= 20'd0;
          discards_q <= 12'd0;
        end else begin
          if (done_hit) begin
            packets_q <= done_packets_next;
            bytes_q <= done_bytes_next;
            discards_q <= done_discards_next;
          end else begin
            if (event_hit & event_good_q) begin
              packets_q <= 8'd0;
              bytes_q <= 20'd0;
            end
            if (drop_hit) begin
              discards_q <= drop_discards_next;
            end else if (event_hit & ~event_good_q) begin
              discards_q <= discards_left;
            end
          end
        end
      end

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          near_full_q[c] <= 1'b0;
        end else begin
          near_full_q[c] <= (packets_q >= PACKETS_NEAR) | (bytes_q > BYTES_NEAR);
        end
      end

      assign packets[c] = packets_q;
      assign bytes[c] = bytes_q;
      assign discards[c] = discards_q;
    end
  endgenerate

  assign stats_near_full = near_full_q;

  // DRAIN REQUESTS
  reg [CHANNELS-1:0] pending;
  reg [CHANNELS-1:0] urgent;
  reg [CHANNELS-1:0] has_packets;

  always @(*) begin
    for (i = 0; i < CHANNELS; i = i + 1) begin
      has_packets[i] = |packets[i];
      pending[i] = has_packets[i] | (|discards[i]);
      urgent[i] = packets[i][7] | bytes[i][19] | (|discards[i][11:7]);
    end
  end

  // The channel in the event stage is masked, because its counters change on this edge.
  wire [CHANNELS-1:0] not_busy = ~(event_q ? event_select_q : {CHANNELS{1'b0}});
  wire [CHANNELS-1:0] urgent_free = urgent & not_busy;
  wire [CHANNELS-1:0] pending_free = pending & not_busy;
  wire [CHANNELS-1:0] request = (|urgent_free) ? urgent_free : pending_free;

  // The unit's clock runs while any delta waits to be drained, and on the edge after each
  // counter update, when the near-full flags and this register see the new counts.
  reg drain_armed_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_armed_q <= 1'b0;
    end else begin
      drain_armed_q <= done_q | drop_q | (|pending);
    end
  end

  assign busy = credit_q | done_q | drop_q | event_q | st_valid_q | drain_armed_q;

  // ROUND-ROBIN PICK
  reg [CHANNELS-1:0] above_last_q;      // channels after the last one served
  reg [3:0]          credits_q;

  wire [CHANNELS-1:0] request_high = request & above_last_q;
  wire [CHANNELS-1:0] candidates = (|request_high) ? request_high : request;

  reg [CHANNELS-1:0] candidates_below;
  reg [CHANNELS-1:0] pick_and_above;
  integer            step;

  always @(*) begin
    candidates_below = candidates << 1;
    for (step = 1; step < CHANNELS; step = step * 2) begin
      candidates_below = candidates_below | (candidates_below << step);
    end
  end

  wire [CHANNELS-1:0] pick = candidates & ~candidates_below;
  wire                pick_valid = (|request) & (credits_q != 4'd0);

  always @(*) begin
    pick_and_above = pick;
    for (step = 1; step < CHANNELS; step = step * 2) begin
      pick_and_above = pick_and_above | (pick_and_above << step);
    end
  end

  reg [4:0] pick_chan;

  always @(*) begin
    pick_chan = 5'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      if (pick[i]) begin
        pick_chan = pick_chan | i[4:0];
      end
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      event_good_q <= 1'b0;
      event_chan_q <= 5'd0;
      event_select_q <= {CHANNELS{1'b0}};
      above_last_q <= {CHANNELS{1'b0}};
    end else begin
      event_q <= pick_valid;
      if (pick_valid) begin
        event_good_q <= |(pick & has_packets);
        event_chan_q <= pick_chan;
        event_select_q <= pick;
        above_last_q <= pick_and_above & ~pick;
      end
    end
  end

  // CREDITS
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 4'd0;
    end else begin
      credits_q <= credits_q + {3'd0, credit_q} - {3'd0, pick_valid};
    end
  end

endmodule
