`timescale 1ns/1ps
// One partition under credit sources that keep the change's source model.
`ifndef NCH
`define NCH 8
`endif
module tb_credit;
  localparam N = `NCH;
  reg clk = 0;
  always #4.237 clk = ~clk;
  // The reset falls after time 0, so that registers behind closed clock gates see its edge.
  reg rst_n = 1;
  initial #1 rst_n = 0;

  // DUT
  wire [1:0] fs;
  wire np_valid, np_sop, np_eop, np_mark;
  wire [127:0] np_data;
  wire [4:0] np_chan;
  wire [3:0] np_bytes;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire st_valid, st_discard;
  wire [4:0] st_chan;
  wire [7:0] st_count;
  wire [19:0] st_bytes;
  wire [3:0] scan_out;
  reg phy_valid = 0;
  reg [4:0] phy_chan = 0;
  reg phy_sop = 0, phy_eop = 0;
  reg [3:0] phy_bytes = 0;
  reg cfg_req = 0, cfg_wr = 0;
  reg [9:0] cfg_addr = 0;
  reg [31:0] cfg_wdata = 0;
  reg np_ready = 1;

  s4rx_port #(.CHANNELS(N)) dut (
    .core_clk(clk), .core_rst_n(rst_n), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out),
    .phy_valid(phy_valid), .phy_data(128'b0), .phy_chan(phy_chan), .phy_sop(phy_sop), .phy_eop(phy_eop),
    .phy_bytes(phy_bytes), .phy_abort(1'b0), .phy_dip4_err(1'b0),
    .fs_stat(fs), .np_valid(np_valid), .np_data(np_data), .np_chan(np_chan), .np_sop(np_sop), .np_eop(np_eop),
    .np_bytes(np_bytes), .np_mark(np_mark), .np_ready(np_ready),
    .cfg_req(cfg_req), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata), .st_valid(st_valid), .st_chan(st_chan), .st_discard(st_discard), .st_count(st_count),
    .st_bytes(st_bytes), .st_credit(1'b1));

  // RUN SETTINGS
  // +chain starts the next packet on the leftover credit, +all_enabled lists only channel 0 with
  // every channel enabled, and +after runs eight channels before channel 0 goes on alone.
  // +short=K makes every K-th packet of a channel one to three words long, under a MINLEN of 64.
  // +enable_all enables every channel with nch of them sending, +cal_reset keeps the reset
  // CALENDAR, +mark=C puts channel C under the mark policy, +lower=T lowers channel 2's minimum
  // to 16 bytes at cycle T, and +live rewrites CALENDAR in +after with channels still booked.
  // +varlen draws every packet's length from 64 to 1,518 bytes, +reset_min leaves the minimum of
  // every channel but channel 0 at its reset value, and +seed=S seeds the draw. +one_quiet lists
  // channel 1 in the last slot of CALENDAR and channel 0 in the others. +rogue=C makes channel C's
  // source send whether or not it holds credit, and its discards are not counted as unexpected.
  // +dip2_first has the source miss every first hungry word of TAPER as on a pass with a wrong
  // DIP-2, keeping the larger of what it holds and MAXBURST2. +qhigh0 writes QUEUE_HIGH 0 at
  // configuration. +enable_taper=T disables and enables channel 3 two cycles apart once it is in
  // TAPER after cycle T. +reenable_all=T disables every channel at cycle T, writes CREDIT 0/0 once
  // all are IDLE and enables them again. +long01=W gives channels 0 and 1 packets of W words,
  // +slow_np lets the NP core take one word in three, +offer=N writes OFFER_CYCLES, and +poll
  // reads CHAN_CTRL and PORT_INFO through the run and checks the state bits against the block.
  // +giant=W gives the mark-policy channel packets of W words. +quiet7 lists channel 0 in slots 0
  // to 8 and channels 1 to 7 in the others, and +lost=C takes its credit from channel C's source
  // at cycle 3,000, as a wrong DIP-2 would. +disable_idle makes +disable wait for channel 3 to be
  // IDLE with a parked packet. +no_sop_term forces the pool test's entry for an SOP in flight to
  // 0, to show what it covers. +race holds channel 0's SOPs, up to 300 cycles, until one would be
  // taken from replaced(0) on the edge that books another channel's second hungry word.
  localparam CYCLES = 20000;
  localparam START = 200;
  localparam STOP = 18000;
  integer loop, pktw, nch, chain, all_enabled, after, np_low, mb1, mb2, phase2, minlen, maxlen, short_every;
  integer measure_from, enable_all, cal_reset, mark_chan, lower_at, live, long3;
  integer varlen, reset_min, one_quiet, rogue, rogue_words, seed, eops_sent, np_eops, longest_gap, occupancy_over;
  integer last_word [0:N-1];
  integer tail_of [0:N-1];          // bytes of the packet's EOP word, 0 for 16
  integer input_bytes [0:N-1];      // bytes of the packet at I1

  // SOURCE STATE
  integer credit [0:N-1];
  integer word_in_pkt [0:N-1];
  integer length [0:N-1];           // words of the packet being sent
  integer started [0:N-1];          // packets started on the channel
  integer fresh [0:N-1];            // a credit has arrived since the channel's last EOP
  integer stopping [0:N-1];         // no new packet on the channel
  reg [1:0] status_hist [0:1023];
  integer chan_hist [0:1023];
  reg [79:0] cal_hist [0:1023];
  reg [4:0] slot_chan_hist [0:1023];
  integer t, pos, c, k, rr, sent, sent_window, outw, discards, goodpk, lost, beyond, mismatch;
  integer tail, sent_bytes, out_bytes, good_bytes;
  integer packets [0:N-1];
  integer words_in [0:N-1];
  integer was_configured;
  integer shorts_sent, queue_peak, committed, committed_peak, unserved, credit_peak;
  integer chan_discards [0:N-1];
  integer state_was [0:N-1];
  integer offers, parked, last_packets, hungry, short_frees, doubles, disable_at, ack_wait;
  integer rings, kept_below, mark_at, lower_cycles, mw1_cycles, rogue_dropped;
  integer expected_short, marked_out, pair_pushes, bound_over, ack_latency, claims, quiet_turns;
  integer input_words [0:N-1];      // words of the packet at I1, counted by the bench
  integer entries_figure, exposure, open_part, held_part, mw_port, credit_total, replaced_total, window_part;

  integer lower_seen;
  reg [31:0] info;
  integer dip2_first, first_missed, effect_edges, effect_errors, replaced_late, replaced_words, book_mismatch;
  integer qhigh0, enable_taper, reenable_all, long01, slow_np, offer_cycles, poll;
  integer giant, quiet7, lost_chan, disable_idle, no_sop_term;
  integer np_words, out_over_max, cut_packets, tapers;
  integer ring_due_at [0:N-1];
  integer ring_wait_max, ring_wait_lost, ring_waits, turns_rung;
  integer race_edges, race_tight, race_committed_max, idle_disable_errors, idle_disables;
  integer race, race_ok, race_hold, race_margin, race_granted;
  integer ring_tapers_waiting, ring_tapers_after;
  reg over_now;
  reg over_before [0:N-1];
  integer bound_checks, offers_over_bound, ring_gap_min, ring_gap_max, ring_gaps, ring_lowerings;
  integer offer_span_min, offer_span_max, offer_spans, kept_claims, rogue_inside, rogue_inside_dropped;
  integer polls, poll_errors, bit23_seen, bit24_seen, bit25_seen, state_seen;
  integer last_ring [0:N-1];
  integer credited_at [0:N-1];
  integer last_own_clear [0:N-1];
  integer pend_chan, pend_tag, dropped_taken;
  reg dropped_before;
  reg inside_fifo [0:N-1][0:255];
  integer first_hungry_at [0:N-1];
  integer hungry_gap, hungry_late, hungry_late_missed;
  reg first_missed_chan [0:N-1];
  reg first_hist [0:1023];
  reg book_hist [0:1023];
  integer credit_tag [0:N-1];       // decision cycle of the credit the source holds
  integer last_replacing [0:N-1];   // cycle of the channel's last booking that replaced a count
  integer last_clear;               // last cycle whose edge left every replaced count at 0
  integer tag_fifo [0:N-1][0:255];
  integer tag_head [0:N-1];
  integer tag_tail [0:N-1];

  // Several processes use the configuration bus, one at a time.
  reg bus_busy = 0;

  task bus_take;
    begin
      while (bus_busy) @(posedge clk);
      bus_busy = 1;
    end
  endtask

  task cfg_read(input [9:0] a, output [31:0] d);
    begin
      bus_take;
      @(posedge clk);
      #1 cfg_req = 1; cfg_wr = 0; cfg_addr = a;
      @(posedge clk);
      #1 cfg_req = 0;
      while (!cfg_ack) @(posedge clk);
      #1 d = cfg_rdata;
      repeat (4) @(posedge clk);
      bus_busy = 0;
    end
  endtask

  task cfg(input [9:0] a, input [31:0] d);
    begin
      bus_take;
      @(posedge clk);
      #1 cfg_req = 1; cfg_wr = 1; cfg_addr = a; cfg_wdata = d;
      @(posedge clk);
      #1 cfg_req = 0;
      while (!cfg_ack) @(posedge clk);
      repeat (4) @(posedge clk);
      bus_busy = 0;
    end
  endtask

  // CONFIGURATION
  reg configured = 0;
  reg go_phase2 = 0;
  reg phase2_done = 0;
  integer slot_index, value;          // this process's own, the source runs beside it

  initial begin
    if (!$value$plusargs("loop=%d", loop)) loop = 40;
    if (!$value$plusargs("pktw=%d", pktw)) pktw = 4;
    if (!$value$plusargs("nch=%d", nch)) nch = 1;
    if (!$value$plusargs("mb=%d", mb1)) mb1 = 4;
    if (!$value$plusargs("mb2=%d", mb2)) mb2 = 1;
    if (!$value$plusargs("minlen=%d", minlen)) minlen = 1;
    if (!$value$plusargs("max=%d", maxlen)) maxlen = 1518;
    if (!$value$plusargs("short=%d", short_every)) short_every = 0;
    chain = $test$plusargs("chain");
    enable_all = $test$plusargs("enable_all");
    cal_reset = $test$plusargs("cal_reset");
    live = $test$plusargs("live");
    if (!$value$plusargs("long3=%d", long3)) long3 = 0;
    varlen = $test$plusargs("varlen");
    reset_min = $test$plusargs("reset_min");
    one_quiet = $test$plusargs("one_quiet");
    if (!$value$plusargs("rogue=%d", rogue)) rogue = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    k = $urandom(seed);
    if (!$value$plusargs("mark=%d", mark_chan)) mark_chan = -1;
    if (!$value$plusargs("mark_at=%d", mark_at)) mark_at = -1;
    if (!$value$plusargs("lower=%d", lower_at)) lower_at = -1;
    all_enabled = $test$plusargs("all_enabled");
    after = $test$plusargs("after");
    np_low = $test$plusargs("np_low");
    if (!$value$plusargs("tail=%d", tail)) tail = 0;
    dip2_first = $test$plusargs("dip2_first");
    qhigh0 = $test$plusargs("qhigh0");
    if (!$value$plusargs("enable_taper=%d", enable_taper)) enable_taper = -1;
    if (!$value$plusargs("reenable_all=%d", reenable_all)) reenable_all = -1;
    if (!$value$plusargs("long01=%d", long01)) long01 = 0;
    slow_np = $test$plusargs("slow_np");
    if (!$value$plusargs("offer=%d", offer_cycles)) offer_cycles = -1;
    poll = $test$plusargs("poll");
    if (!$value$plusargs("giant=%d", giant)) giant = 0;
    quiet7 = $test$plusargs("quiet7");
    if (!$value$plusargs("lost=%d", lost_chan)) lost_chan = -1;
    disable_idle = $test$plusargs("disable_idle");
    no_sop_term = $test$plusargs("no_sop_term");
    race = $test$plusargs("race");
    if (after) nch = 8;
    if (np_low) np_ready = 0;
    #30 rst_n = 1;
    repeat (4) @(posedge clk);
    // CREDIT first, then lengths and CALENDAR, and the enables last, since channels reset disabled.
    if (!$value$plusargs("turn=%d", value)) value = 2048;
    cfg(10'h044, (value << 16) | (mb2 << 8) | mb1);
    if ($value$plusargs("hold=%d", value)) cfg(10'h041, (256 << 16) | value);
    if (offer_cycles >= 0) cfg(10'h041, (offer_cycles << 16) | 44);
    if (qhigh0) cfg(10'h042, 0);
    for (slot_index = 0; slot_index < N; slot_index = slot_index + 1)
      if (slot_index == 0 || !reset_min) cfg(10'h020 + slot_index, (maxlen << 16) | minlen);
    if (!cal_reset)
      for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1)
        cfg(10'h060 + slot_index, (one_quiet && slot_index == 15) ? 1 : (quiet7 && slot_index > 8) ? slot_index - 8
                                  : all_enabled ? 0 : slot_index % nch);
    for (slot_index = 0; slot_index < N; slot_index = slot_index + 1)
      if (slot_index < nch || all_enabled || enable_all)
        cfg(10'h000 + slot_index, (slot_index == mark_chan && mark_at < 0) ? 3 : 1);
    configured = 1;
    if (after) begin
      // CALENDAR is rewritten while channels 1 to 7 are disabled and IDLE, as the change asks.
      // With +live it is rewritten at once, and channels left in TAPER without a slot must leave
      // it without their hungry word. Their sources keep their credit.
      wait (go_phase2);
      if (!live) begin
        for (slot_index = 1; slot_index < 8; slot_index = slot_index + 1) cfg(10'h000 + slot_index, 0);
        wait (dut.u_status.idle[7:1] == 7'h7f);
      end
      for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) cfg(10'h060 + slot_index, 0);
      repeat (40) @(posedge clk);
      if (!live) for (slot_index = 1; slot_index < 8; slot_index = slot_index + 1) cfg(10'h000 + slot_index, 1);
      phase2_done = 1;
    end
  end

  initial if ($test$plusargs("no_sop_term")) force dut.u_status.sop_flight = 1'b0;

  // POLICY WRITTEN IN TRAFFIC
  // +mark_at=T with +mark=C puts channel C under the mark policy at cycle T, not at configuration.
  initial begin
    if (mark_at >= 0 && mark_chan >= 0) begin
      wait (configured);
      while (t < mark_at) @(posedge clk);
      cfg(10'h000 + mark_chan, 3);
      $display("RESULT channel %0d under the mark policy written at %0d", mark_chan, mark_at);
      while (dut.u_status.port_words_q != 0) @(posedge clk);
      $display("RESULT MW 1 in effect at %0d", t);
    end
  end

  // MINIMUM LOWERED IN TRAFFIC
  initial begin
    if (lower_at >= 0) begin
      wait (configured);
      while (t < lower_at) @(posedge clk);
      $display("RESULT channel 2 minimum lowered to 16 bytes at %0d, mw in effect %0d", t, 1 << dut.u_status.words_q[2]);
      cfg(10'h022, (maxlen << 16) | 16);
      lower_seen = 0;
      while (dut.u_status.words_q[2] != 0) begin
        cfg_read(10'h043, info);
        if (info[23]) lower_seen = lower_seen + 1;
        repeat (50) @(posedge clk);
      end
      $display("RESULT channel 2 mw 1 in effect at %0d, PORT_INFO[23] read 1 in %0d polls, port MW now %0d", t, lower_seen,
               1 << dut.u_status.port_words_q);
    end
  end

  // REPLACING BOOKINGS
  integer repl_ring [0:N-1][0:63];
  integer repl_index [0:N-1];
  integer search;
  initial for (search = 0; search < N; search = search + 1) repl_index[search] = 0;

  // The first booking of channel ch after cycle tag that replaced a count.
  function integer first_replacing(input integer ch, input integer tag);
    integer n, found, at;
    begin
      found = last_replacing[ch];
      for (n = 1; n <= 64; n = n + 1) begin
        at = repl_ring[ch][(repl_index[ch] + 64 - n) % 64];
        if (at > tag && at < found) found = at;
      end
      first_replacing = found;
    end
  endfunction

  // COUNT MODEL
  // credit(c), replaced(c) and window(c) as the change defines them, driven by the block's own
  // bookings and words. Once both windows are out the block's counts must equal them.
  integer model_credit [0:N-1];
  integer model_replaced [0:N-1];
  integer model_window [0:N-1];
  integer next_credit [0:N-1];
  integer next_replaced [0:N-1];
  integer next_window [0:N-1];
  integer model_hold, model_chan, count_errors, count_checks;
  integer model_port, next_port, model_moved;

  initial begin
    count_errors = 0; count_checks = 0; model_port = 0;
    if (!$value$plusargs("hold=%d", model_hold)) model_hold = 44;
    for (model_chan = 0; model_chan < N; model_chan = model_chan + 1) begin
      model_credit[model_chan] = 0; model_replaced[model_chan] = 0; model_window[model_chan] = 0;
      next_credit[model_chan] = 0; next_replaced[model_chan] = 0; next_window[model_chan] = 0;
    end
  end

  always @(negedge clk) begin
    model_moved = 0;
    for (model_chan = 0; model_chan < N; model_chan = model_chan + 1) begin
      next_credit[model_chan] = model_credit[model_chan];
      next_replaced[model_chan] = model_replaced[model_chan];
      if (dut.u_status.arrival_q && dut.u_status.arrival_chan_q == model_chan) begin
        if (next_replaced[model_chan] > 0) next_replaced[model_chan] = next_replaced[model_chan] - 1;
        else if (next_credit[model_chan] > 0) next_credit[model_chan] = next_credit[model_chan] - 1;
      end
      // TAPER's first hungry word adds MAXBURST2 and replaces nothing.
      if (dut.u_status.book[model_chan] && dut.u_status.slot_first) begin
        next_credit[model_chan] = next_credit[model_chan] + dut.u_status.burst2;
        next_window[model_chan] = (model_window[model_chan] > model_hold) ? model_window[model_chan] : model_hold;
      end else if (dut.u_status.book[model_chan]) begin
        if (next_credit[model_chan] > 0) model_moved = 1;
        if (dut.u_status.window_q[model_chan] == 0 || model_port <= 3) next_replaced[model_chan] = 0;
        next_replaced[model_chan] = next_replaced[model_chan] + next_credit[model_chan];
        next_credit[model_chan] = dut.u_status.code_credit;
        next_window[model_chan] = (model_window[model_chan] > model_hold) ? model_window[model_chan] : model_hold;
      end else begin
        next_window[model_chan] = (model_window[model_chan] > 0) ? model_window[model_chan] - 1 : 0;
      end
    end
    // The port window is reloaded by a booking that moves a count, and every replaced count is
    // cleared as it reaches 2, the threshold of this pipeline's window term.
    if (model_moved) next_port = (model_port - 1 > model_hold) ? model_port - 1 : model_hold;
    else next_port = (model_port > 0) ? model_port - 1 : 0;
    // Each replaced count is also cleared once the channel's own window is out, and a booking on
    // that edge keeps only the credit that it moves.
    for (model_chan = 0; model_chan < N; model_chan = model_chan + 1) begin
      if (next_port <= 2) next_replaced[model_chan] = 0;
      if (dut.u_status.window_q[model_chan] == 0 && !(dut.u_status.book[model_chan] && !dut.u_status.slot_first))
        next_replaced[model_chan] = 0;
      if (model_window[model_chan] == 0 && dut.u_status.window_q[model_chan] == 0 && model_port == 0
          && dut.u_status.window_port_q == 0) begin
        count_checks = count_checks + 1;
        if (dut.u_status.credit_q[model_chan] != model_credit[model_chan] || dut.u_status.replaced_q[model_chan] != 0)
          count_errors = count_errors + 1;
      end
    end
  end

  always @(posedge clk) begin
    model_port <= next_port;
    for (model_chan = 0; model_chan < N; model_chan = model_chan + 1) begin
      model_credit[model_chan] <= next_credit[model_chan];
      model_replaced[model_chan] <= next_replaced[model_chan];
      model_window[model_chan] <= next_window[model_chan];
    end
  end

  // DISABLING WRITES
  // +disable=T disables channel 3 from cycle T on, 0 to 3 cycles after it has a packet open and its
  // source no credit, so that the block's own close meets the closes of the other channels, and
  // enables it again 500 cycles later. +repeat=R does so R times, 1,200 cycles apart, and +long3=W
  // gives channel 3 packets of W words. Its source goes on under the model, and its words are
  // dropped meanwhile.
  integer disabled_from, enabled_at, req_at, repeats, round, excused, ack_worst;
  initial begin
    ack_wait = -1; disabled_from = -1; enabled_at = -1; ack_latency = -1; excused = 0;
    ack_worst = 0;
    if (!$value$plusargs("repeat=%d", repeats)) repeats = 1;
    if ($value$plusargs("disable=%d", disable_at)) begin
      wait (configured);
      for (round = 0; round < repeats; round = round + 1) begin
        while (t < disable_at + 1200 * round) @(posedge clk);
        forever begin
          @(posedge clk);
          #2;
          if (dut.ctx_open[3] && credit[3] == 0 && (!disable_idle || dut.u_status.state_q[3] == 0)) break;
        end
        repeat ($urandom_range(3, 0)) @(posedge clk);
        disabled_from = t;
        excused = 1;
        bus_take;
        @(posedge clk);
        #1 cfg_req = 1; cfg_wr = 1; cfg_addr = 10'h003; cfg_wdata = 0; req_at = t;
        @(posedge clk);
        #1 cfg_req = 0;
        while (!cfg_ack) @(posedge clk);
        bus_busy = 0;
        ack_latency = t - req_at;
        if (ack_latency > ack_worst) ack_worst = ack_latency;
        $display("RESULT disabling write %0d at %0d with a packet open, cfg_ack %0d cycles after the request", round + 1, disabled_from, ack_latency);
        repeat (4) @(posedge clk);
        while (dut.ctx_open[3]) @(posedge clk);
        // A disabling write to an IDLE channel leaves it IDLE.
        while (t < disabled_from + 500) begin
          @(posedge clk);
          if (disable_idle && dut.u_status.state_q[3] != 0) idle_disable_errors = idle_disable_errors + 1;
        end
        if (disable_idle) idle_disables = idle_disables + 1;
        cfg(10'h003, 1);
        enabled_at = t;
        repeat (200) @(posedge clk);
        excused = 0;
      end
      $display("RESULT %0d disabling writes, cfg_ack at most %0d cycles after the request", repeats, ack_worst);
    end
  end

  // ENABLE WRITTEN IN TAPER
  // Channel 3 is disabled and enabled two cycles apart once it is in TAPER. The enable must wait
  // for IDLE with PORT_INFO[24] at 1, while the other channels go on being offered.
  integer taper_write_at, taper_offers, taper_bit_low, taper_state_at_enable, offers_before;
  initial begin
    taper_write_at = -1; taper_offers = 0; taper_bit_low = 0; taper_state_at_enable = -1;
    if (enable_taper >= 0) begin
      wait (configured);
      while (t < enable_taper || dut.u_status.state_q[3] < 3) @(posedge clk);
      excused = 1;
      taper_write_at = t;
      bus_take;
      #1 cfg_req = 1; cfg_wr = 1; cfg_addr = 10'h003; cfg_wdata = 0;
      @(posedge clk);
      #1 cfg_req = 0;
      @(posedge clk);
      #1 cfg_req = 1; cfg_wr = 1; cfg_addr = 10'h003; cfg_wdata = 1;
      @(posedge clk);
      #1 cfg_req = 0;
      repeat (4) @(posedge clk);
      bus_busy = 0;
      offers_before = offers;
      while (!dut.u_status.enable_q[3]) begin
        taper_state_at_enable = dut.u_status.state_q[3];
        @(posedge clk);
        #1;
        if (dut.cfg_enable[3] && !dut.u_status.enable_q[3] && !dut.u_status.enable_wait) taper_bit_low = taper_bit_low + 1;
      end
      taper_offers = offers - offers_before;
      $display("RESULT enable in TAPER written at %0d, in effect at %0d from state %0d, PORT_INFO[24] low in %0d cycles of the wait, %0d offers meanwhile",
               taper_write_at, t, taper_state_at_enable, taper_bit_low, taper_offers);
      repeat (300) @(posedge clk);
      excused = 0;
    end
  end

  // PORT BOUND
  // The bound with channel oc counted as booked: Pb from each booked channel's own maximum, Pd for
  // a dirty one, and the new credit of MAXBURST1, in pages and in entries at the MW in effect.
  function integer bound_holds(input integer oc);
    integer ch, booked_count, dirty_count, pages, words, port_mw, pb, pd, m, half, b1, b2, depth;
    begin
      b1 = dut.u_status.bound1_q; b2 = dut.u_status.bound2_q;
      pd = (2 * b1 + 2 * b2 + 3) / 4 + b2;
      half = (b1 + 1) / 2;
      port_mw = 1 << dut.u_status.port_words_q;
      depth = (N > 19) ? 2 * N + 9 : 48;
      pages = b1; words = b1; booked_count = 0; dirty_count = 0;
      for (ch = 0; ch < N; ch = ch + 1) begin
        if (dut.u_status.state_q[ch] != 0 || ch == oc) begin
          m = (dut.cfg_max_len[14 * ch +: 14] + 63) / 64;
          pb = m + b1;
          if (((m < half) ? m : half) + b1 + b2 > pb) pb = ((m < half) ? m : half) + b1 + b2;
          if (pd > pb) pb = pd;
          pages = pages + pb;
          words = words + b1 + b2 + port_mw - 1;
          booked_count = booked_count + 1;
        end else if (dut.u_status.dirty[ch]) begin
          pages = pages + pd;
          words = words + b2 + port_mw - 1;
          dirty_count = dirty_count + 1;
        end
      end
      bound_holds = (pages <= 128) && (words / port_mw + booked_count + dirty_count <= depth - 1);
    end
  endfunction

  // EVERY CHANNEL DISABLED AND ENABLED AGAIN
  // All channels are disabled, CREDIT is written 0/0 once every channel is IDLE, and the enables
  // follow. Offers must resume, so the run counts them over the next 2,400 cycles.
  integer reenable_done, reenable_offers, first_offer_after, slot_loop, reenable_open;
  initial begin
    reenable_done = -1; reenable_offers = 0; first_offer_after = -1;
    if (reenable_all >= 0) begin
      wait (configured);
      while (t < reenable_all) @(posedge clk);
      // The sources close every packet first, so nothing is discarded.
      for (slot_loop = 0; slot_loop < N; slot_loop = slot_loop + 1) stopping[slot_loop] = 1;
      forever begin
        @(posedge clk);
        reenable_open = 0;
        for (slot_loop = 0; slot_loop < N; slot_loop = slot_loop + 1) if (word_in_pkt[slot_loop] != 0) reenable_open = 1;
        if (reenable_open == 0 && dut.ctx_open == 0) break;
      end
      for (slot_loop = 0; slot_loop < N; slot_loop = slot_loop + 1) cfg(10'h000 + slot_loop, 0);
      while (dut.u_status.idle != {N{1'b1}}) @(posedge clk);
      cfg(10'h044, (2048 << 16) | 0);
      mb1 = 1; mb2 = 1;
      offers_before = offers;
      reenable_done = t;
      for (slot_loop = 0; slot_loop < N; slot_loop = slot_loop + 1) cfg(10'h000 + slot_loop, 1);
      for (slot_loop = 0; slot_loop < N; slot_loop = slot_loop + 1) stopping[slot_loop] = 0;
      while (t < reenable_done + 6000) begin
        @(posedge clk);
        if (first_offer_after < 0 && offers > offers_before) first_offer_after = t - reenable_done;
      end
      reenable_offers = offers - offers_before;
      $display("RESULT after the enables: pointer %h, bound ready %0d, fits %0d, bound fits %0d, lowering %0d, queue high %0d, idle %h, enabled %h, listed %h",
               dut.u_status.pointer_q, dut.u_status.bound_ready_q, dut.u_status.fits_q, dut.u_status.bound_fits_q,
               dut.u_status.lower_pending, dut.u_status.queue_high_now, dut.u_status.idle, dut.u_status.enabled, dut.u_status.listed_q);
      $display("RESULT every channel enabled again from %0d with CREDIT 0/0: %0d offers in 6,000 cycles, the first after %0d cycles; quiet %h eligible %h",
               reenable_done, reenable_offers, first_offer_after, dut.u_status.quiet_q, dut.u_status.eligible);
      repeat (600) @(posedge clk);
    end
  end

  // STATE BITS
  // CHAN_CTRL[c] bits [10:8] and PORT_INFO bits 23 to 25 are read every 97 cycles and compared
  // with the block's state in the cycle that forms the read word.
  integer poll_chan;
  reg [31:0] poll_word;
  reg [2:0] poll_expect;
  reg [2:0] info_expect;
  initial begin
    polls = 0; poll_errors = 0; bit23_seen = 0; bit24_seen = 0; bit25_seen = 0; state_seen = 0;
    if (poll) begin
      wait (configured);
      poll_chan = 0;
      while (t < STOP) begin
        repeat (97) @(posedge clk);
        bus_take;
        @(posedge clk);
        #1 cfg_req = 1; cfg_wr = 0; cfg_addr = 10'h000 + poll_chan;
        @(posedge clk);
        #1 cfg_req = 0;
        poll_expect = {dut.u_status.dirty[poll_chan],
                       (dut.u_status.state_q[poll_chan] >= 3) ? 2'd3 : dut.u_status.state_q[poll_chan][1:0]};
        while (!cfg_ack) @(posedge clk);
        #1 poll_word = cfg_rdata;
        polls = polls + 1;
        if (poll_word[10:8] != poll_expect || poll_word[1:0] != {dut.cfg_mark[poll_chan], dut.cfg_enable[poll_chan]})
          poll_errors = poll_errors + 1;
        state_seen = state_seen | (1 << poll_word[9:8]);
        repeat (4) @(posedge clk);
        bus_busy = 0;
        bus_take;
        @(posedge clk);
        #1 cfg_req = 1; cfg_wr = 0; cfg_addr = 10'h043;
        @(posedge clk);
        #1 cfg_req = 0;
        info_expect = {(dut.u_status.booked | dut.u_status.held) != 0, dut.u_status.enable_held != 0, dut.u_status.lower_pending};
        while (!cfg_ack) @(posedge clk);
        #1 poll_word = cfg_rdata;
        polls = polls + 1;
        if (poll_word[25:23] != info_expect) poll_errors = poll_errors + 1;
        repeat (4) @(posedge clk);
        bus_busy = 0;
        if (poll_word[23]) bit23_seen = bit23_seen + 1;
        if (poll_word[24]) bit24_seen = bit24_seen + 1;
        if (poll_word[25]) bit25_seen = bit25_seen + 1;
        poll_chan = (poll_chan + 1) % N;
      end
    end
  end

  // SOURCE AND COUNTERS
  initial begin
    for (c = 0; c < N; c = c + 1) begin
      credit[c] = 0; word_in_pkt[c] = 0; fresh[c] = 0; stopping[c] = 0; packets[c] = 0; words_in[c] = 0;
      length[c] = pktw; started[c] = 0; chan_discards[c] = 0; state_was[c] = 0; input_words[c] = 0;
      last_word[c] = 0; tail_of[c] = tail; input_bytes[c] = 0;
    end
    rogue_words = 0; rogue_dropped = 0;
    first_missed = 0; effect_edges = 0; effect_errors = 0; replaced_late = 0; replaced_words = 0; book_mismatch = 0;
    last_clear = -1;
    hungry_gap = 0; hungry_late = 0; hungry_late_missed = 0;
    for (c = 0; c < N; c = c + 1) begin first_hungry_at[c] = -1; first_missed_chan[c] = 0; end
    for (k = 0; k < 1024; k = k + 1) begin first_hist[k] = 0; book_hist[k] = 0; end
    for (c = 0; c < N; c = c + 1) begin
      credit_tag[c] = -1000; last_replacing[c] = -1000; tag_head[c] = 0; tag_tail[c] = 0;
    end
    rings = 0; kept_below = 0; lower_cycles = 0; mw1_cycles = 0;
    np_words = 0; out_over_max = 0; cut_packets = 0; tapers = 0;
    ring_wait_max = 0; ring_wait_lost = 0; ring_waits = 0; turns_rung = 0;
    race_edges = 0; race_tight = 0; race_committed_max = 0; idle_disable_errors = 0; idle_disables = 0;
    race_hold = 0; race_margin = 1 << 30; race_granted = 0; ring_tapers_waiting = 0; ring_tapers_after = 0;
    for (c = 0; c < N; c = c + 1) begin ring_due_at[c] = -1; over_before[c] = 0; end
    bound_checks = 0; offers_over_bound = 0; ring_gap_min = 1 << 30; ring_gap_max = 0; ring_gaps = 0; ring_lowerings = 0;
    offer_span_min = 1 << 30; offer_span_max = 0; offer_spans = 0; kept_claims = 0; rogue_inside = 0; rogue_inside_dropped = 0;
    pend_chan = -1; pend_tag = 0; dropped_taken = 0; dropped_before = 0;
    for (c = 0; c < N; c = c + 1) begin last_ring[c] = -1; credited_at[c] = -1; last_own_clear[c] = -1; end
    eops_sent = 0; np_eops = 0; longest_gap = 0; occupancy_over = 0;
    expected_short = 0; marked_out = 0; pair_pushes = 0; bound_over = 0; claims = 0; quiet_turns = 0;
    sent_bytes = 0; out_bytes = 0; good_bytes = 0;
    sent = 0; sent_window = 0; outw = 0; discards = 0; goodpk = 0; lost = 0; beyond = 0; mismatch = 0;
    pos = -1; phase2 = 0; measure_from = START;
    was_configured = 0; shorts_sent = 0;
    offers = 0; parked = 0; last_packets = 0; hungry = 0; short_frees = 0; doubles = 0; queue_peak = 0; committed_peak = 0; unserved = 0; credit_peak = 0;
    for (t = 0; t < CYCLES; t = t + 1) begin
      @(posedge clk);
      #1;
      cal_hist[t % 1024] = dut.cfg_calendar;
      slot_chan_hist[t % 1024] = dut.u_status.slot_chan_q;

      // Status word that left fs_stat on this edge, and its channel from the calendar of three
      // cycles before.
      if (fs == 2'b11) pos = 0;
      else if (pos >= 0) pos = pos + 1;
      status_hist[t % 1024] = fs;
      chan_hist[t % 1024] = -1;
      if (pos >= 1 && pos <= 16 && t >= 3) begin
        chan_hist[t % 1024] = cal_hist[(t - 3) % 1024][5 * (pos - 1) +: 5];
        if (chan_hist[t % 1024] != slot_chan_hist[(t - 2) % 1024]) mismatch = mismatch + 1;
      end
      // A starving or hungry word leaves fs_stat two edges after the cycle that booked it.
      if (pos >= 1 && pos <= 16 && (fs == 2'b00 || fs == 2'b01) != book_hist[t % 1024]) book_mismatch = book_mismatch + 1;
      book_hist[(t + 2) % 1024] = dut.u_status.grant;
      first_hist[(t + 2) % 1024] = dut.u_status.grant && dut.u_status.slot_first;

      // Nothing is booked or offered on the edge on which a lowered MW takes effect.
      if (dut.u_status.lower_apply) begin
        effect_edges = effect_edges + 1;
        if (dut.u_status.code != 2'b10 || dut.u_status.grant || dut.u_status.offer) effect_errors = effect_errors + 1;
      end

      // A word sent under a credit that a later booking replaced must be taken no later than the
      // edge that clears the replaced counts.
      // Tags leave their queue at I1, where a word beyond the credit is dropped and takes nothing.
      if (dut.u_status.arrival_q) begin
        c = dut.u_status.arrival_chan_q;
        k = pend_tag;
        if (c != pend_chan) book_mismatch = book_mismatch + 1;
        if (c != rogue && k < last_replacing[c]) begin
          replaced_words = replaced_words + 1;
          if ((last_clear > first_replacing(c, k) && last_clear < t)
              || (last_own_clear[c] > first_replacing(c, k) && last_own_clear[c] < t)) replaced_late = replaced_late + 1;
        end
      end
      if (dropped_before && dut.u_status.arrival_q) dropped_taken = dropped_taken + 1;
      dropped_before = dut.u_path.u_input.word && !dut.u_path.u_input.chan_admit;
      pend_chan = -1;
      if (dut.u_path.u_input.word) begin
        c = dut.u_path.u_input.i0_chan;
        if (dut.u_path.u_input.chan_admit) begin pend_chan = c; pend_tag = tag_fifo[c][tag_head[c]]; end
        if (c == rogue && inside_fifo[c][tag_head[c]]) begin
          rogue_inside = rogue_inside + 1;
          if (!dut.u_path.u_input.chan_admit) rogue_inside_dropped = rogue_inside_dropped + 1;
        end
        tag_head[c] = (tag_head[c] + 1) % 256;
      end
      for (c = 0; c < N; c = c + 1)
        if (dut.u_status.book[c] && !dut.u_status.slot_first) begin
          last_replacing[c] = t;
          repl_ring[c][repl_index[c]] = t;
          repl_index[c] = (repl_index[c] + 1) % 64;
        end
      if (dut.u_status.replaced_clear) last_clear = t;
      for (c = 0; c < N; c = c + 1)
        if (dut.u_status.window_zero[c] && dut.u_status.replaced_q[c] != 0 && !dut.u_status.book[c]) last_own_clear[c] = t;

      // Every offer must leave the port bound holding, each booked channel at its own maximum.
      for (c = 0; c < N; c = c + 1)
        if (dut.u_status.offer && dut.u_status.pointer_q[c]) begin
          bound_checks = bound_checks + 1;
          if (!bound_holds(c)) offers_over_bound = offers_over_bound + 1;
        end

      // Ring words of a channel inactive throughout, and those that lower MW
      for (c = 0; c < N; c = c + 1) begin
        if (!dut.u_status.inactive[c]) last_ring[c] = -1;
        if (dut.u_status.ring_grant && dut.u_status.book[c]) begin
          if (last_ring[c] >= 0) begin
            ring_gaps = ring_gaps + 1;
            if (t - last_ring[c] < ring_gap_min) ring_gap_min = t - last_ring[c];
            if (t - last_ring[c] > ring_gap_max) ring_gap_max = t - last_ring[c];
          end
          last_ring[c] = t;
        end
        if (dut.u_status.ring_q[c] && dut.u_status.lowers[c] && dut.u_status.lower_apply) ring_lowerings = ring_lowerings + 1;
      end

      // Ring words: from the cycle the ring falls due to its booking
      for (c = 0; c < N; c = c + 1) begin
        if (dut.u_status.ring_q[c] && ring_due_at[c] < 0) ring_due_at[c] = t;
        if (ring_due_at[c] >= 0 && dut.u_status.ring_grant && dut.u_status.book[c]) begin
          ring_waits = ring_waits + 1;
          if (t - ring_due_at[c] > ring_wait_max) ring_wait_max = t - ring_due_at[c];
          if (c == lost_chan && t - ring_due_at[c] > ring_wait_lost) ring_wait_lost = t - ring_due_at[c];
        end
        if (!dut.u_status.ring_q[c]) ring_due_at[c] = -1;
      end
      if (lost_chan >= 0 && t == 3000) credit[lost_chan] = 0;

      // An SOP of an old credit taken from replaced(c) on the edge that books another channel's
      // second hungry word, with the window term the smaller one (design review, row 213)
      if (dut.u_status.grant && dut.u_status.chan_state == 6 && !dut.u_status.slot_first && dut.u_status.arrival_q) begin
        k = dut.u_status.arrival_chan_q;
        if (k != dut.u_status.slot_chan_q && dut.u_status.replaced_q[k] != 0
            && (dut.u_status.opened[k] || dut.u_status.granted_closed[k])) begin
          race_edges = race_edges + 1;
          if (!np_ready && (dut.u_status.replaced_saturated || dut.u_status.replaced_bound > dut.u_status.window_term)) begin
            race_tight = race_tight + 1;
            // Entries left in words at MW once the booking's exposure is counted
            k = dut.u_status.entries_limit - dut.u_status.sum_window + dut.u_status.credit_moved;
            if (k < race_margin) race_margin = k;
          end
        end
      end

      // The channel for whose second hungry word the slot two cycles on is decided
      race_ok = 0;
      if (dut.u_status.position_q < 16 && dut.u_status.replaced_q[0] != 0)
        for (c = 1; c < N; c = c + 1)
          if (dut.u_status.state_q[c] == 6 && dut.u_status.second_q[c] && dut.cfg_calendar[5 * dut.u_status.position_q +: 5] == c)
            race_ok = 1;

      // Places ended while a ring word's lowering waits, and after its own wait
      for (c = 0; c < N; c = c + 1)
        if ((state_was[c] == 1 || state_was[c] == 2) && dut.u_status.state_q[c] >= 3 && dut.u_status.enabled[c]) begin
          if (dut.u_status.ring_lowering && dut.u_status.ring_wait_q != 0) ring_tapers_waiting = ring_tapers_waiting + 1;
          else if (dut.u_status.ring_lowering) ring_tapers_after = ring_tapers_after + 1;
        end

      // OFFER_CYCLES: from the first credit of an OFFERED place without a packet to its TAPER
      for (c = 0; c < N; c = c + 1) begin
        if (dut.u_status.state_q[c] == 1 && !dut.u_status.started_q[c] && credited_at[c] < 0 && dut.u_status.credited_q[c])
          credited_at[c] = t;
        if (credited_at[c] >= 0 && state_was[c] == 1 && dut.u_status.state_q[c] >= 3 && dut.u_status.enabled[c]) begin
          offer_spans = offer_spans + 1;
          if (t - credited_at[c] < offer_span_min) offer_span_min = t - credited_at[c];
          if (t - credited_at[c] > offer_span_max) offer_span_max = t - credited_at[c];
        end
        if (dut.u_status.state_q[c] != 1 || dut.u_status.started_q[c]) credited_at[c] = -1;
      end

      // Claims taken by a channel that still counts a kept word
      if (dut.u_status.claim_taken && !dut.u_status.claim_q) begin
        k = dut.u_status.refused_chan_q;
        if (dut.u_status.outstanding[k]) kept_claims = kept_claims + 1;
      end

      // Cycles from TAPER's first hungry booking to the second, and how many passed the loop.
      for (c = 0; c < N; c = c + 1)
        if (dut.u_status.book[c] && dut.u_status.state_q[c] == 6) begin
          if (dut.u_status.slot_first) first_hungry_at[c] = t;
          else if (first_hungry_at[c] >= 0) begin
            if (t - first_hungry_at[c] > hungry_gap) hungry_gap = t - first_hungry_at[c];
            if (t - first_hungry_at[c] > 41) begin
              hungry_late = hungry_late + 1;
              if (first_missed_chan[c]) hungry_late_missed = hungry_late_missed + 1;
            end
            first_hungry_at[c] = -1;
            first_missed_chan[c] = 0;
          end
        end

      // Apply the status word that left L - 1 edges ago, for the word driven now.
      if (t >= loop - 1) begin
        k = (t - (loop - 1)) % 1024;
        c = chan_hist[k];
        if (c >= 0 && c < N) begin
          if (status_hist[k] == 2'b00) begin credit[c] = mb1; fresh[c] = 1; credit_tag[c] = t - (loop - 1) - 2; end
          else if (status_hist[k] == 2'b01 && dip2_first && first_hist[k]) begin
            // The pass's DIP-2 is wrong: the source keeps the larger of what it holds and MAXBURST2.
            first_missed = first_missed + 1;
            first_missed_chan[c] = 1;
            if (credit[c] < mb2) begin credit[c] = mb2; credit_tag[c] = t - (loop - 1) - 2; end
            fresh[c] = 1;
          end
          else if (status_hist[k] == 2'b01) begin credit[c] = mb2; fresh[c] = 1; credit_tag[c] = t - (loop - 1) - 2; end
        end
      end

      if (np_low && t == CYCLES / 2) np_ready = 1;
      if (slow_np) np_ready = (t % 3 == 0);
      if (np_valid && np_ready) outw = outw + 1;
      if (np_valid && np_ready) begin
        np_words = np_sop ? 1 : np_words + 1;
        if (np_eop && np_words > 4 * ((dut.cfg_max_len[14 * np_chan +: 14] + 63) / 64)) out_over_max = out_over_max + 1;
        if (np_eop && np_mark && np_chan == mark_chan && giant > 0) cut_packets = cut_packets + 1;
      end
      if (np_valid && np_ready && np_eop) np_eops = np_eops + 1;
      if (np_valid && np_ready) out_bytes = out_bytes + ((np_eop && np_bytes != 0) ? np_bytes : 16);
      if (st_valid && !st_discard) good_bytes = good_bytes + st_bytes;
      if (np_valid && np_ready && np_eop && t >= measure_from) packets[np_chan] = packets[np_chan] + 1;
      if (st_valid && st_discard) discards = discards + st_count;
      if (st_valid && st_discard) chan_discards[st_chan] = chan_discards[st_chan] + st_count;
      if (st_valid && st_discard && st_chan == 3 && excused) expected_short = expected_short + st_count;
      if (st_valid && st_discard && st_chan == rogue) expected_short = expected_short + st_count;
      if (np_valid && np_ready && np_eop && np_mark) marked_out = marked_out + 1;
      if (dut.desc_valid && dut.close_valid) pair_pushes = pair_pushes + 1;
      if (dut.u_status.refused_q && !dut.u_status.claim_q) claims = claims + 1;
      if (dut.u_status.ring_grant) rings = rings + 1;
      if (dut.u_status.lowering) lower_cycles = lower_cycles + 1;
      if (dut.u_status.port_words_q == 0) mw1_cycles = mw1_cycles + 1;

      // Every open packet of an enabled channel keeps minimum words of at least MW.
      for (c = 0; c < N; c = c + 1)
        if (dut.ctx_open[c] && dut.u_status.chan_enable[c] && (dut.u_status.booked[c] || dut.u_status.several[c])
            && dut.u_path.u_input.ctx_mw[2 * c +: 2] < dut.u_status.port_words_q)
          kept_below = kept_below + 1;

      // Short packets judged at I1 by the rule in effect: under the minimum, or fewer than mw(c) words.
      // The packet's policy and minimum words are the ones kept from its SOP, the minimum length
      // the one written.
      if (dut.u_path.u_input.word) begin
        k = dut.u_path.u_input.i0_chan;
        input_words[k] = dut.u_path.u_input.i0_sop ? 1 : input_words[k] + 1;
        input_bytes[k] = (dut.u_path.u_input.i0_sop ? 0 : input_bytes[k])
                       + ((dut.u_path.u_input.i0_eop && dut.u_path.u_input.i0_bytes != 0) ? dut.u_path.u_input.i0_bytes : 16);
        // A discard-policy packet that passes its maximum is discarded on that word, before its EOP.
        over_now = input_bytes[k] > dut.cfg_max_len[14 * k +: 14];
        if (dut.u_status.chan_enable[k] && !dut.u_path.u_input.packet_mark && !(excused && k == 3)
            && over_now && !over_before[k])
          expected_short = expected_short + 1;
        if (dut.u_path.u_input.i0_eop && dut.u_status.chan_enable[k] && !dut.u_path.u_input.packet_mark
            && !(excused && k == 3) && !over_now
            && (input_bytes[k] < dut.cfg_min_len[14 * k +: 14] || input_words[k] < (1 << dut.u_path.u_input.packet_mw)))
          expected_short = expected_short + 1;
        over_before[k] = over_now && !dut.u_path.u_input.i0_eop;
      end

      // Queue entries: queued, being written and booked, (exposure + J) / MW + m.
      // The exposure as the change defines it, from the block's counts. A replaced count at all
      // ones stands for any number. The queue terms are this cycle's, so the figure can read a
      // word in flight twice.
      credit_total = 0; replaced_total = 0;
      for (c = 0; c < N; c = c + 1) begin
        credit_total = credit_total + dut.u_status.credit_q[c];
        replaced_total = replaced_total + ((dut.u_status.replaced_q[c] == dut.u_status.REPLACED_MOST) ? 1023 : dut.u_status.replaced_q[c]);
      end
      window_part = (dut.u_status.window_port_q > 2) ? dut.u_status.window_port_q - 2 : 0;
      exposure = credit_total + ((replaced_total < window_part) ? replaced_total : window_part);
      mw_port = 1 << dut.u_status.port_words_q;
      open_part = 0;
      for (c = 0; c < N; c = c + 1)
        if (dut.ctx_open[c])
          open_part = open_part + ((dut.u_path.u_input.ctx_len[14 * c + 4 +: 10] < mw_port - 1)
                                   ? dut.u_path.u_input.ctx_len[14 * c + 4 +: 10] : mw_port - 1);
      entries_figure = (exposure + open_part) / mw_port + ((mw_port == 1) ? dut.u_status.open_count : dut.u_status.held_count);
      committed = dut.queue_count + dut.desc_valid + dut.close_valid + entries_figure;
      if (committed > committed_peak) committed_peak = committed;
      if (committed > 49) bound_over = bound_over + 1;
      if (race_edges > 0 && committed > race_committed_max && !np_ready) race_committed_max = committed;
      if (dut.queue_count + dut.desc_valid + dut.close_valid > 48) occupancy_over = occupancy_over + 1;
      for (c = 0; c < N; c = c + 1) begin
        if (state_was[c] == 0 && dut.u_status.state_q[c] != 0) offers = offers + 1;
        if (state_was[c] == 0 && dut.u_status.state_q[c] == 2) parked = parked + 1;
        if (state_was[c] != 5 && dut.u_status.state_q[c] == 5) last_packets = last_packets + 1;
        if (state_was[c] == 6 && dut.u_status.state_q[c] == 7) hungry = hungry + 1;
        if ((state_was[c] == 1 || state_was[c] == 2) && dut.u_status.state_q[c] >= 3) tapers = tapers + 1;
        if (state_was[c] != 0 && dut.u_status.state_q[c] == 0 && dut.u_status.quiet_q[c]) quiet_turns = quiet_turns + 1;
        state_was[c] = dut.u_status.state_q[c];
      end
      if (dut.short_free) short_frees = short_frees + 1;
      if (dut.drop_valid && dut.drop_double) doubles = doubles + 1;
      if (st_valid && !st_discard) goodpk = goodpk + st_count;
      if (dut.u_path.u_input.lost) lost = lost + 1;
      if (dut.queue_count > queue_peak) queue_peak = dut.queue_count;
      if (dut.u_path.u_input.word && !dut.u_path.u_input.chan_admit && dut.u_path.u_input.i0_chan != rogue) beyond = beyond + 1;
      if (dut.u_path.u_input.word && !dut.u_path.u_input.chan_admit && dut.u_path.u_input.i0_chan == rogue) rogue_dropped = rogue_dropped + 1;

      // Rates are counted from 100 cycles after the configuration, which MINLEN writes lengthen.
      if (configured && !was_configured) begin
        was_configured = 1;
        if (t + 100 > measure_from) measure_from = t + 100;
      end

      // Phase two of +after: channels 1 to 7 finish their packets and keep their credit.
      if (after && t == 6000) begin
        for (c = 1; c < 8; c = c + 1) stopping[c] = 1;
      end
      if (after && t > 6000 && !go_phase2) begin
        k = 0;
        for (c = 1; c < 8; c = c + 1) if (word_in_pkt[c] != 0) k = 1;
        if (k == 0) go_phase2 = 1;
      end
      if (after && phase2_done && phase2 == 0) begin
        phase2 = 1;
        measure_from = t + 200;
        sent_window = 0;
        for (c = 0; c < N; c = c + 1) packets[c] = 0;
      end

      // One word a cycle, round robin over the channels with credit. A pausing source starts a
      // packet only on a credit that arrived after its last EOP.
      phy_valid = 0; phy_sop = 0; phy_eop = 0;
      if (configured && t > START && t < STOP) begin
        for (rr = 0; rr < N && !phy_valid; rr = rr + 1) begin
          c = (sent + rr) % N;
          if (race && c == 0 && word_in_pkt[0] == 0 && credit[0] > 0 && !race_ok && race_hold < 300) race_hold = race_hold + 1;
          else if (c < nch && (credit[c] > 0 || c == rogue) && (word_in_pkt[c] != 0 || ((chain || fresh[c]) && !stopping[c]))) begin
            if (c == 0 && word_in_pkt[0] == 0) race_hold = 0;
            if (credit[c] <= 0) rogue_words = rogue_words + 1;
            if (word_in_pkt[c] == 0) begin
              length[c] = (c == 3 && long3 > 0) ? long3 : (c < 2 && long01 > 0) ? long01
                        : (c == mark_chan && giant > 0) ? giant : pktw;
              tail_of[c] = tail;
              if (varlen) begin
                // 64 to 1,518 bytes: 4 to 95 words, the last one 1 to 16 bytes long
                length[c] = 4 + $urandom_range(91, 0);
                tail_of[c] = (length[c] == 95) ? 14 : $urandom_range(15, 0);
                if (length[c] == 4 && tail_of[c] != 0) tail_of[c] = 0;
              end
              if (short_every > 0 && started[c] % short_every == short_every - 1)
                length[c] = 1 + (started[c] / short_every) % 3;
              started[c] = started[c] + 1;
            end
            phy_valid = 1; phy_chan = c; phy_sop = (word_in_pkt[c] == 0); phy_eop = (word_in_pkt[c] == length[c] - 1);
            phy_bytes = (phy_eop && (length[c] == pktw || varlen)) ? tail_of[c] : 0;
            if (phy_eop) eops_sent = eops_sent + 1;
            if (t >= measure_from && t - last_word[c] > longest_gap && last_word[c] >= measure_from) longest_gap = t - last_word[c];
            last_word[c] = t;
            sent_bytes = sent_bytes + ((phy_eop && phy_bytes != 0) ? phy_bytes : 16);
            word_in_pkt[c] = (word_in_pkt[c] + 1) % length[c];
            if (phy_eop) fresh[c] = 0;
            if (phy_eop && length[c] < pktw) shorts_sent = shorts_sent + 1;
            inside_fifo[c][tag_tail[c]] = (credit[c] > 0);
            credit[c] = credit[c] - 1;
            tag_fifo[c][tag_tail[c]] = credit_tag[c];
            tag_tail[c] = (tag_tail[c] + 1) % 256;
            sent = sent + 1;
            words_in[c] = words_in[c] + 1;
            if (t >= measure_from) sent_window = sent_window + 1;
          end
        end
      end
    end
    $display("RESULT loop %0d pktw %0d nch %0d of %0d chain %0d enable_all %0d cal_reset %0d after %0d np_low %0d minlen %0d short %0d mark %0d",
             loop, pktw, nch, N, chain, enable_all, cal_reset, after, np_low, minlen, short_every, mark_chan);
    $display("RESULT words %0d in %0d cycles, %0.3f per cycle; out %0d; good %0d; discards %0d; lost %0d; beyond %0d; mismatch %0d",
             sent_window, STOP - measure_from, sent_window * 1.0 / (STOP - measure_from), outw, goodpk, discards,
             lost, beyond, mismatch);
    $display("RESULT bytes sent %0d, out %0d, counted good %0d; marked out %0d", sent_bytes, out_bytes, good_bytes, marked_out);
    for (c = 0; c < ((after && phase2) ? 1 : nch); c = c + 1) if (packets[c] == 0) unserved = unserved + 1;
    $display("RESULT discards expected %0d, unexpected %0d; unserved channels %0d; queue peak %0d of 48, committed peak %0d, over 48 in %0d cycles",
             expected_short, discards - expected_short, unserved, queue_peak, committed_peak, bound_over);
    $display("RESULT count checks %0d, errors %0d", count_checks, count_errors);
    $display("RESULT longest gap between TAPER's hungry bookings %0d cycles, %0d gaps over 41 cycles, %0d of them after a missed first word",
             hungry_gap, hungry_late, hungry_late_missed);
    $display("RESULT replaced words %0d, taken after the clear %0d; bookings out of step with fs_stat %0d; effect edges %0d, with a booking, offer or code %0d; first hungry words missed %0d",
             replaced_words, replaced_late, book_mismatch, effect_edges, effect_errors, first_missed);
    for (c = 0; c < nch; c = c + 1)
      if (!stopping[c] && !(after && phase2 && c != 0) && STOP - last_word[c] > longest_gap) longest_gap = STOP - last_word[c];
    $display("RESULT packets closed by the source %0d, delivered %0d, discarded %0d, unaccounted %0d; queue over 48 in %0d cycles; longest wait of a sending channel %0d cycles",
             eops_sent, np_eops, discards, eops_sent - np_eops - discards, occupancy_over, longest_gap);
    if (rogue >= 0) $display("RESULT channel %0d sent %0d words without credit, the block dropped %0d words of it as beyond its credit, %0d of its %0d words sent inside the source's credit",
                             rogue, rogue_words, rogue_dropped, rogue_inside_dropped, rogue_inside);
    $display("RESULT words dropped beyond the credit that still took a count %0d", dropped_taken);
    $display("RESULT packets out over maxpages %0d, marked packets cut %0d; places tapered %0d",
             out_over_max, cut_packets, tapers);
    $display("RESULT ring waits %0d, longest %0d cycles, of channel %0d %0d cycles",
             ring_waits, ring_wait_max, lost_chan, ring_wait_lost);
    $display("RESULT second hungry bookings beside an SOP taken from replaced(c) %0d, %0d with np_ready low and the window term the smaller, least entry margin %0d words; committed peak with np_ready low %0d; sop term %0s",
             race_edges, race_tight, (race_tight > 0) ? race_margin : 0, race_committed_max, no_sop_term ? "forced off" : "in");
    $display("RESULT places ended by a ring word's lowering during its wait %0d, after it %0d", ring_tapers_waiting, ring_tapers_after);
    if (disable_idle) $display("RESULT disabling writes to an IDLE channel %0d, cycles it left IDLE while disabled %0d",
                               idle_disables, idle_disable_errors);
    $display("RESULT offers checked against the port bound %0d, over it %0d; claims with a kept word %0d",
             bound_checks, offers_over_bound, kept_claims);
    $display("RESULT ring gaps %0d, %0d to %0d cycles (%0d to %0d passes); lowerings applied for a ring word %0d",
             ring_gaps, (ring_gaps > 0) ? ring_gap_min : 0, ring_gap_max, (ring_gaps > 0) ? ring_gap_min / 18 : 0, ring_gap_max / 18, ring_lowerings);
    $display("RESULT OFFERED places that tapered without a packet %0d, %0d to %0d cycles after their first credit",
             offer_spans, (offer_spans > 0) ? offer_span_min : 0, offer_span_max);
    if (poll) $display("RESULT polls %0d, errors %0d; bit 23 read 1 in %0d, bit 24 in %0d, bit 25 in %0d; states read %b",
                       polls, poll_errors, bit23_seen, bit24_seen, bit25_seen, state_seen[3:0]);
    $display("RESULT rings %0d, cycles with a lowering waiting %0d, open packets kept below MW %0d; MW at the end %0d, cycles at MW 1 %0d",
             rings, lower_cycles, kept_below, 1 << dut.u_status.port_words_q, mw1_cycles);
    $display("RESULT offers %0d, parked %0d, last packets %0d, hungry words %0d, quiet places %0d, claims %0d, short frees %0d, double drops %0d, paired pushes %0d",
             offers, parked, last_packets, hungry, quiet_turns, claims, short_frees, doubles, pair_pushes);
    $write("RESULT discards per channel");
    for (c = 0; c < N; c = c + 1) $write(" %0d", chan_discards[c]);
    $display("; free pages at end %0d", dut.free_pages);
    $write("RESULT packets per channel");
    for (c = 0; c < N; c = c + 1) $write(" %0d", packets[c]);
    $display("");
    $finish;
  end
endmodule

// The kit's clock gate model takes its delayed pins from a specify block, which Verilator drops,
// so a plain latch and gate stand in for it here.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg open_q;

  always @(*) begin
    if (!CLK) open_q = GATE | SCE;
  end

  assign GCLK = CLK & open_q;
endmodule
