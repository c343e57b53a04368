// Shared-pool admission and the FIFO status calendar of one partition.
module s4rx_fifo_status #(
  parameter CHANNELS = 16,
  parameter SLOTS = 16
) (
  input  wire                   core_clk,
  input  wire                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                   scan_en,         // no clock gate in this unit
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [CHANNELS-1:0]    cfg_enable,
  input  wire [CHANNELS*14-1:0] cfg_max_len,
  input  wire [7:0]             cfg_low,
  input  wire [7:0]             cfg_high,
  input  wire [9:0]             cfg_hold_cycles,
  input  wire [9:0]             cfg_offer_cycles,
  input  wire [5:0]             cfg_queue_high,
  input  wire [SLOTS*5-1:0]     cfg_calendar,
  input  wire [CHANNELS-1:0]    ctx_open,
  input  wire [CHANNELS-1:0]    ctx_pending,
  input  wire [CHANNELS*8-1:0]  ctx_pages,
  input  wire [CHANNELS-1:0]    one_word_start,
  input  wire                   grant_valid,
  input  wire [4:0]             grant_chan,
  input  wire                   free_valid,
  input  wire [4:0]             free_chan,
  input  wire [7:0]             free_pages,
  input  wire [5:0]             queue_count,
  input  wire                   desc_valid,
  output wire [CHANNELS-1:0]    admit,           // registered: an SOP of the channel may open a packet
  output wire [1:0]             fs_stat
);

  localparam GROUPS = (CHANNELS + 3) / 4;

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] OFFERED = 2'd1;
  localparam [1:0] OPEN    = 2'd2;
  localparam [1:0] HOLD    = 2'd3;

  localparam [1:0] STARVING  = 2'b00;
  localparam [1:0] HUNGRY    = 2'b01;
  localparam [1:0] SATISFIED = 2'b10;
  localparam [1:0] FRAMING   = 2'b11;

  integer i;
  integer step;

  // PER-CHANNEL VIEW
  reg  [1:0] state_q [0:CHANNELS-1];
  reg  [7:0] maxpages_q [0:CHANNELS-1];
  reg  [7:0] held_q [0:CHANNELS-1];
  reg  [7:0] count_q [0:CHANNELS-1];
  reg  [CHANNELS-1:0] open_q;
  reg  [CHANNELS-1:0] grant_closed_q;   // page granted to a channel with no open packet
  reg  [CHANNELS-1:0] admit_q;
  reg  [CHANNELS-1:0] promise_q;        // admit rests on the close going back to OFFERED
  reg  [CHANNELS-1:0] idle;
  reg  [CHANNELS-1:0] pool_judged;      // IDLE or OPEN: an SOP needs the pool test
  wire [CHANNELS-1:0] maxpages_changed;
  wire [CHANNELS*8-1:0] maxpages_now;

  always @(*) begin
    for (i = 0; i < CHANNELS; i = i + 1) begin
      idle[i] = (state_q[i] == IDLE);
      pool_judged[i] = (state_q[i] == IDLE) | (state_q[i] == OPEN);
    end
  end

  // PACKET EVENTS
  // A one-word packet never raises ctx_open, so its page grant stands in for the SOP and EOP.
  wire [CHANNELS-1:0] granted_closed;
  wire [CHANNELS-1:0] opened = ctx_open & ~open_q;
  wire [CHANNELS-1:0] one_word = grant_closed_q & ~ctx_open & ~open_q;
  wire [CHANNELS-1:0] closed = (~ctx_open & open_q) | one_word;

  // A one-word packet's close is seen two cycles after it, and until then the packet has used
  // its channel's reservation. An SOP in those cycles is admitted by the pool test alone.
  wire [CHANNELS-1:0] reservation_used = one_word_start | granted_closed;

  reg [CHANNELS-1:0] closed_below;

  always @(*) begin
    closed_below = closed << 1;
    for (step = 1; step < CHANNELS; step = step * 2) begin
      closed_below = closed_below | (closed_below << step);
    end
  end

  wire any_closed = |closed;
  wire [CHANNELS-1:0] exposed = admit_q & pool_judged & cfg_enable & ~ctx_pending & ~ctx_open;
  wire many_closed = |(closed & closed_below);

  // A channel whose admit rested on its close goes back to OFFERED whatever the pool test
  // says now, because an SOP may already have been taken on it. At most one such close
  // comes in a cycle, since it follows a word in I1.
  wire [CHANNELS-1:0] forced = closed & promise_q & cfg_enable & ~ctx_pending;
  wire                any_forced = |forced;
  wire [CHANNELS-1:0] close_select = any_forced ? forced : closed;

  // A close back to OFFERED adds the pages of the closed packet and the page its EOP may
  // have taken. A one-word packet from IDLE adds a whole reservation.
  reg [7:0] closed_held;
  reg [7:0] closed_maxpages;
  reg [7:0] opened_charge;
  reg [7:0] exposed_pages;
  reg [7:0] open_held;

  always @(*) begin
    closed_held = 8'd0;
    closed_maxpages = 8'd0;
    opened_charge = 8'd0;
    exposed_pages = 8'd0;
    open_held = 8'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      if (close_select[i]) begin
        closed_held = closed_held | held_q[i];
        closed_maxpages = closed_maxpages | maxpages_q[i];
      end
      if (ctx_open[i]) begin
        open_held = open_held | ctx_pages[8*i +: 8];
      end
      if (opened[i] && idle[i]) begin
        opened_charge = opened_charge | maxpages_q[i];
      end
      if (exposed[i]) begin
        exposed_pages = exposed_pages | maxpages_q[i];
      end
    end
  end

  wire [7:0] closed_increase = (|(close_select & idle)) ? closed_maxpages : closed_held + 8'd1;

  // A raised maximum on a channel that holds a reservation cannot be described by the
  // pending terms, so every decision waits until the reservation sum has caught up.
  wire unaccounted = |(maxpages_changed & ~idle);

  // RESERVATION SUM
  reg  [7:0]  reservation_q [0:CHANNELS-1];
  reg  [9:0]  partial_q [0:GROUPS-1];
  reg  [13:0] avail_q;                 // free pages less all reservations, pending ones included
  reg  [8:0]  pending1_q;
  reg  [8:0]  pending2_q;
  reg  [13:0] partial_total;

  // The reservations and their partial sums are written only where they change, so that
  // their registers stand still behind clock gates while the port is idle.
  reg  [7:0]  reservation_next [0:CHANNELS-1];
  reg  [9:0]  partial_next [0:GROUPS-1];

  always @(*) begin
    for (i = 0; i < CHANNELS; i = i + 1) begin
      case (state_q[i])
        OFFERED, HOLD: reservation_next[i] = maxpages_q[i];
        OPEN: reservation_next[i] = (maxpages_q[i] > ctx_pages[8*i +: 8]) ? maxpages_q[i] - ctx_pages[8*i +: 8] : 8'd0;
        default: reservation_next[i] = 8'd0;
      endcase
    end
    for (i = 0; i < GROUPS; i = i + 1) begin
      partial_next[i] = {2'd0, (4 * i + 0 < CHANNELS) ? reservation_q[4 * i + 0] : 8'd0}
                      + {2'd0, (4 * i + 1 < CHANNELS) ? reservation_q[4 * i + 1] : 8'd0}
                      + {2'd0, (4 * i + 2 < CHANNELS) ? reservation_q[4 * i + 2] : 8'd0}
                      + {2'd0, (4 * i + 3 < CHANNELS) ? reservation_q[4 * i + 3] : 8'd0};
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < CHANNELS; i = i + 1) begin
        reservation_q[i] <= 8'd0;
      end
      for (i = 0; i < GROUPS; i = i + 1) begin
        partial_q[i] <= 10'd0;
      end
    end else begin
      for (i = 0; i < CHANNELS; i = i + 1) begin
        if (reservation_next[i] != reservation_q[i]) begin
          reservation_q[i] <= reservation_next[i];
        end
      end
      for (i = 0; i < GROUPS; i = i + 1) begin
        if (partial_next[i] != partial_q[i]) begin
          partial_q[i] <= partial_next[i];
        end
      end
    end
  end

  always @(*) begin
    partial_total = 14'd0;
    for (i = 0; i < GROUPS; i = i + 1) begin
      partial_total = partial_total + {4'd0, partial_q[i]};
    end
  end

  // QUEUE ENTRIES
  // A channel holds one entry while OFFERED, OPEN or HOLD, or while its descriptor is pending.
  // In the cycle in which a close is seen its entry is the descriptor being written or already
  // queued (one-word packet), so the channel itself is not counted then.
  wire [CHANNELS-1:0] entry_held = (~idle & ~closed & ~granted_closed) | ctx_pending;
  reg  [6:0]          entries_reserved;

  always @(*) begin
    entries_reserved = 7'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      entries_reserved = entries_reserved + {6'd0, entry_held[i]};
    end
  end

  wire [6:0] entries_committed = {1'b0, queue_count} + {6'd0, desc_valid} + entries_reserved;

  // ADMISSION DECISION
  reg  [CHANNELS-1:0] pointer_q;
  reg  [2:0]          blocked_q;
  reg  [1:0]          offer_gap_q;
  reg                 queue_high_q;
  reg                 waiting_q;
  reg  [7:0]          pointer_maxpages;

  always @(*) begin
    pointer_maxpages = 8'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      if (pointer_q[i]) begin
        pointer_maxpages = pointer_maxpages | maxpages_q[i];
      end
    end
  end

  wire sum_ok = (blocked_q == 3'd0) & ~unaccounted;
  wire decide_ok = sum_ok & ~queue_high_q;

  wire [CHANNELS-1:0] eligible = idle & cfg_enable & ~ctx_pending & ~ctx_open;
  wire pointer_eligible = |(pointer_q & eligible);
  wire offer_slot = decide_ok & ~any_closed & (offer_gap_q == 2'd0);

  // POOL LEFT AFTER THIS CYCLE
  // Admit is registered, so an SOP in this cycle is seen only in the next. The pool left
  // therefore keeps the reservation of every channel whose SOP could be admitted now, and
  // a page for a one-word packet admitted in the last cycle. It also takes off what this
  // cycle may decide, the close or the offer to the pointer channel, so its sign alone
  // decides either of them.
  wire        one_word_now = |granted_closed;
  wire [7:0]  close_candidate = any_closed ? closed_increase : 8'd0;
  wire [7:0]  pointer_candidate = (offer_slot & pointer_eligible) ? pointer_maxpages : 8'd0;
  wire [13:0] pool_left = avail_q - {6'd0, opened_charge} - {6'd0, exposed_pages} - {13'd0, one_word_now}
                        - {6'd0, close_candidate} - {6'd0, pointer_candidate};

  // The queue entries are kept back in the same way: one for an SOP that may be admitted now,
  // one for an SOP admitted in the cycle before and one each for the close and the offer that
  // this cycle may decide.
  wire [7:0]  queue_used = {1'b0, entries_committed} + {7'd0, |exposed} + {7'd0, |(opened & idle)}
                         + {7'd0, any_closed} + {7'd0, offer_slot & pointer_eligible};
  wire        queue_fits = (queue_used <= 8'd32);

  // An SOP judged against the pool also leaves room for a forced close in the next cycle.
  wire        promise_ok = decide_ok & ~waiting_q;
  wire [8:0]  forced_candidate = promise_ok ? {1'b0, open_held} + 9'd1 : 9'd0;
  wire [13:0] pool_idle = pool_left - {5'd0, forced_candidate};
  wire        left_ample = |pool_left[12:8];   // 256 pages or more, so any need fits
  wire        queue_promise_fits = (queue_used < 8'd32);
  wire        queue_idle_fits = (queue_used + {7'd0, promise_ok} < 8'd32);

  // An SOP judged against the pool needs the bitwise OR of every channel's maxpages. That
  // is at least the largest reservation and exact when the channels share one maximum, and
  // it keeps a comparator per channel out.
  reg  [7:0]  maxpages_most;

  always @(*) begin
    maxpages_most = 8'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      maxpages_most = maxpages_most | maxpages_now[8*i +: 8];
    end
  end

  wire idle_fits = ~pool_idle[13] & ((|pool_idle[12:8]) | (pool_idle[7:0] >= maxpages_most));

  // DECISIONS
  // The pointer stops on the first eligible channel and waits there until the pool holds
  // its reservation. While it waits, a closing channel goes to IDLE, so offers rotate.
  wire pool_fits = ~pool_left[13] & queue_fits;
  wire offer = offer_slot & pointer_eligible & pool_fits;
  wire waiting = pointer_eligible & ~offer & (offer_slot ? ~pool_fits : waiting_q);
  wire close_allowed = |(closed & cfg_enable & ~ctx_pending);
  wire close_offer = decide_ok & ~many_closed & ~waiting_q & pool_fits & close_allowed;
  wire close_decided = any_forced | close_offer;

  // While no channel is eligible the pointer stays where it is.
  wire pointer_move = offer | (~pointer_eligible & (|eligible));
  wire [CHANNELS-1:0] pointer_next = {pointer_q[CHANNELS-2:0], pointer_q[CHANNELS-1]};

  // A reservation taken in the last three cycles is not yet in the partial sums, so it is
  // taken off here.
  wire [7:0]  decision_increase = close_decided ? closed_increase : (offer ? pointer_maxpages : 8'd0);
  wire [8:0]  increase = {1'b0, opened_charge} + {1'b0, decision_increase};
  wire [13:0] avail_base = {6'd0, free_pages} - partial_total - {5'd0, pending1_q} - {5'd0, pending2_q};
  wire [13:0] avail_charged = avail_base - {6'd0, opened_charge};
  wire [13:0] avail_closed = avail_charged - {6'd0, closed_increase};
  wire [13:0] avail_offered = avail_charged - {6'd0, pointer_maxpages};

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= {{(CHANNELS-1){1'b0}}, 1'b1};
      blocked_q <= 3'd0;
      offer_gap_q <= 2'd3;
      queue_high_q <= 1'b0;
      waiting_q <= 1'b0;
      pending1_q <= 9'd0;
      pending2_q <= 9'd0;
      avail_q <= 14'd128;
    end else begin
      if (pointer_move) begin
        pointer_q <= pointer_next;
      end
      if (unaccounted) begin
        blocked_q <= 3'd3;
      end else if (blocked_q != 3'd0) begin
        blocked_q <= blocked_q - 3'd1;
      end
      if (offer) begin
        offer_gap_q <= 2'd3;
      end else if (offer_gap_q != 2'd0) begin
        offer_gap_q <= offer_gap_q - 2'd1;
      end
      queue_high_q <= (queue_count >= cfg_queue_high);
      waiting_q <= waiting;
      pending1_q <= increase;
      pending2_q <= pending1_q;
      if (close_decided) begin
        avail_q <= avail_closed;
      end else if (offer) begin
        avail_q <= avail_offered;
      end else begin
        avail_q <= avail_charged;
      end
    end
  end

  // ADMISSION STATES AND PAGE COUNTS
  genvar c;
  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : g_chan
      localparam [4:0] INDEX = c;
      reg [9:0] timer_q;
      wire      expired = (timer_q[9:1] == 9'd0);
      wire      to_offered = closed[c] ? (forced[c] | close_offer) : (offer & pointer_q[c]);
      wire      granted = grant_valid & (grant_chan == INDEX);
      wire      freed = free_valid & (free_chan == INDEX);
      wire [13:0] max_len = cfg_max_len[14*c +: 14];
      wire [8:0]  pages = {1'b0, max_len[13:6]} + {8'd0, |max_len[5:0]};
      wire [7:0]  maxpages = (pages > 9'd128) ? 8'd128 : pages[7:0];
      wire        keeps_reservation = (state_q[c] == OFFERED) | ((state_q[c] == HOLD) & ~expired);
      wire        next_open = ~closed[c] & (opened[c] | (state_q[c] == OPEN));
      wire        next_idle = ~to_offered & (closed[c] | (~opened[c] & (idle[c] | ((state_q[c] == HOLD) & expired))));

      // An open packet may end in this cycle and an SOP follow at once. If the close can go
      // back to OFFERED, the SOP is admitted on that promise, which needs the packet's pages
      // and one more. Any other SOP needs a whole reservation from the pool.
      wire        promise = next_open & promise_ok & cfg_enable[c] & ~ctx_pending[c];
      wire        promise_fits = ~pool_left[13] & (left_ample | (pool_left[7:0] > ctx_pages[8*c +: 8])) & queue_promise_fits;
      wire        pool_admit = sum_ok & (next_open | next_idle) & (promise ? promise_fits : idle_fits & queue_idle_fits);

      assign maxpages_changed[c] = (maxpages != maxpages_q[c]);
      assign maxpages_now[8*c +: 8] = maxpages;
      assign granted_closed[c] = granted & ~ctx_open[c] & ~open_q[c];

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          state_q[c] <= IDLE;
          timer_q <= 10'd0;
        end else begin
          if (to_offered) begin
            state_q[c] <= OFFERED;
            timer_q <= cfg_offer_cycles;
          end else if (closed[c]) begin
            state_q[c] <= IDLE;
          end else if (opened[c]) begin
            state_q[c] <= OPEN;
          end else begin
            case (state_q[c])
              OFFERED: begin
                if (expired | queue_high_q) begin
                  state_q[c] <= HOLD;
                  timer_q <= cfg_hold_cycles;
                end else begin
                  timer_q <= timer_q - 10'd1;
                end
              end
              HOLD: begin
                if (expired) begin
                  state_q[c] <= IDLE;
                end else begin
                  timer_q <= timer_q - 10'd1;
                end
              end
              default: begin
                timer_q <= timer_q;
              end
            endcase
          end
        end
      end

      // An SOP in OFFERED or HOLD has its reservation. Any other SOP is judged against
      // the pool, also one right after its channel's EOP, before the close is seen here.
      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          admit_q[c] <= 1'b0;
          promise_q[c] <= 1'b0;
        end else begin
          admit_q[c] <= ((to_offered | (~closed[c] & ~opened[c] & keeps_reservation)) & ~reservation_used[c]) | pool_admit;
          promise_q[c] <= promise & pool_admit;
        end
      end

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          maxpages_q[c] <= 8'd0;
          held_q[c] <= 8'd0;
          count_q[c] <= 8'd0;
          open_q[c] <= 1'b0;
          grant_closed_q[c] <= 1'b0;
        end else begin
          if (maxpages_changed[c]) begin
            maxpages_q[c] <= maxpages;
          end
          if (held_q[c] != ctx_pages[8*c +: 8]) begin
            held_q[c] <= ctx_pages[8*c +: 8];
          end
          if (granted & ~freed) begin
            count_q[c] <= count_q[c] + 8'd1;
          end else if (freed & ~granted) begin
            count_q[c] <= count_q[c] - 8'd1;
          end
          open_q[c] <= ctx_open[c];
          grant_closed_q[c] <= granted_closed[c];
        end
      end
    end
  endgenerate

  assign admit = admit_q;

  // CALENDAR SEQUENCE
  localparam [4:0] LAST = SLOTS[4:0] + 5'd1;

  localparam [1:0] STAGE_FRAMING = 2'd0;
  localparam [1:0] STAGE_STATUS  = 2'd1;
  localparam [1:0] STAGE_DIP2    = 2'd2;

  reg [4:0] position_q;
  reg [1:0] slot_stage_q;
  reg [4:0] slot_chan_q;
  reg [1:0] code_stage_q;
  reg [1:0] code_q;
  reg [1:0] parity_q;
  reg [1:0] fs_stat_q;
  reg [4:0] slot_chan;
  wire [4:0] slot = position_q - 5'd1;
  wire [1:0] stage = (position_q == 5'd0) ? STAGE_FRAMING : (position_q == LAST) ? STAGE_DIP2 : STAGE_STATUS;

  always @(*) begin
    slot_chan = 5'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      if (slot == i[4:0]) begin
        slot_chan = slot_chan | cfg_calendar[5*i +: 5];
      end
    end
  end

  // STATUS OF THE SLOT CHANNEL
  reg       chan_active;
  reg [1:0] chan_state;
  reg [7:0] chan_count;
  reg [1:0] code;

  always @(*) begin
    chan_active = 1'b0;
    chan_state = IDLE;
    chan_count = 8'd0;
    for (i = 0; i < CHANNELS; i = i + 1) begin
      if (slot_chan_q == i[4:0]) begin
        chan_active = cfg_enable[i] & ~ctx_pending[i];
        chan_state = state_q[i];
        chan_count = count_q[i];
      end
    end
    code = SATISFIED;
    if (chan_active && chan_state == OPEN) begin
      code = (chan_count < cfg_low) ? STARVING : HUNGRY;
    end
    if (chan_active && chan_state == OFFERED) begin
      if (chan_count < cfg_low) begin
        code = STARVING;
      end else if (chan_count < cfg_high) begin
        code = HUNGRY;
      end
    end
  end

  // FRAMING, SLOTS AND DIP-2
  // DIP-2 is a diagonal parity: the sum turns by one bit before each status word is added.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= 5'd0;
      slot_stage_q <= STAGE_FRAMING;
      slot_chan_q <= 5'd0;
      code_stage_q <= STAGE_FRAMING;
      code_q <= SATISFIED;
      parity_q <= 2'b00;
      fs_stat_q <= FRAMING;
    end else begin
      position_q <= (position_q == LAST) ? 5'd0 : position_q + 5'd1;
      slot_stage_q <= stage;
      slot_chan_q <= slot_chan;
      code_stage_q <= slot_stage_q;
      code_q <= code;
      if (code_stage_q == STAGE_FRAMING) begin
        fs_stat_q <= FRAMING;
        parity_q <= 2'b00;
      end else if (code_stage_q == STAGE_DIP2) begin
        fs_stat_q <= ~parity_q;
      end else begin
        fs_stat_q <= code_q;
        parity_q <= {parity_q[0], parity_q[1]} ^ code_q;
      end
    end
  end

  assign fs_stat = fs_stat_q;

endmodule
