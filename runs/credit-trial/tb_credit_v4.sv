`timescale 1ns/1ps
// One partition under credit sources that keep the fourth version's source model.
module tb_credit;
  reg clk = 0;
  always #4.237 clk = ~clk;
  reg rst_n = 0;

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

  s4rx_port #(.CHANNELS(8)) dut (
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
  localparam CYCLES = 20000;
  localparam START = 200;
  localparam STOP = 18000;
  integer loop, pktw, nch, chain, all_enabled, after, np_low, mb1, mb2, phase2, minlen, maxlen, short_every;
  integer measure_from;

  // SOURCE STATE
  integer credit [0:7];
  integer word_in_pkt [0:7];
  integer length [0:7];           // words of the packet being sent
  integer started [0:7];          // packets started on the channel
  integer fresh [0:7];            // a credit has arrived since the channel's last EOP
  integer stopping [0:7];         // no new packet on the channel
  reg [1:0] status_hist [0:1023];
  integer chan_hist [0:1023];
  reg [79:0] cal_hist [0:1023];
  reg [4:0] slot_chan_hist [0:1023];
  integer t, pos, c, k, rr, sent, sent_window, outw, discards, goodpk, lost, beyond, mismatch;
  integer tail, sent_bytes, out_bytes, good_bytes;
  integer packets [0:7];
  integer words_in [0:7];
  integer was_configured;
  integer shorts_sent, queue_peak, committed, committed_peak, unserved, credit_peak;
  integer chan_discards [0:7];
  integer state_was [0:7];
  integer offers, parked, last_packets, hungry, short_frees, doubles, disable_at, ack_wait;

  task cfg(input [9:0] a, input [31:0] d);
    begin
      @(posedge clk);
      #1 cfg_req = 1; cfg_wr = 1; cfg_addr = a; cfg_wdata = d;
      @(posedge clk);
      #1 cfg_req = 0;
      while (!cfg_ack) @(posedge clk);
      repeat (4) @(posedge clk);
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
    all_enabled = $test$plusargs("all_enabled");
    after = $test$plusargs("after");
    np_low = $test$plusargs("np_low");
    if (!$value$plusargs("tail=%d", tail)) tail = 0;
    if (after) nch = 8;
    if (np_low) np_ready = 0;
    #30 rst_n = 1;
    repeat (4) @(posedge clk);
    for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1)
      cfg(10'h060 + slot_index, all_enabled ? 0 : slot_index % nch);
    if (!all_enabled) for (slot_index = nch; slot_index < 8; slot_index = slot_index + 1) cfg(10'h000 + slot_index, 0);
    if (mb1 != 4 || mb2 != 1 || $value$plusargs("turn=%d", value)) begin
      if (!$value$plusargs("turn=%d", value)) value = 2048;
      cfg(10'h044, (value << 16) | (mb2 << 8) | mb1);
    end
    if ($value$plusargs("hold=%d", value)) cfg(10'h041, (256 << 16) | value);
    if (maxlen != 1518 || minlen != 1)
      for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) cfg(10'h020 + slot_index, (maxlen << 16) | minlen);
    configured = 1;
    if (after) begin
      // CALENDAR is rewritten while channels 1 to 7 are disabled and IDLE, since a channel that no
      // slot lists could not book the hungry word that ends its taper. Their sources keep the
      // credit of that word.
      wait (go_phase2);
      for (slot_index = 1; slot_index < 8; slot_index = slot_index + 1) cfg(10'h000 + slot_index, 0);
      wait (dut.u_status.idle[7:1] == 7'h7f);
      for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) cfg(10'h060 + slot_index, 0);
      repeat (40) @(posedge clk);
      for (slot_index = 1; slot_index < 8; slot_index = slot_index + 1) cfg(10'h000 + slot_index, 1);
      phase2_done = 1;
    end
  end

  // COUNT MODEL
  // credit(c), replaced(c) and window(c) as the change defines them, driven by the block's own
  // bookings and words. Once both windows are out the block's counts must equal them.
  integer model_credit [0:7];
  integer model_replaced [0:7];
  integer model_window [0:7];
  integer next_credit [0:7];
  integer next_replaced [0:7];
  integer next_window [0:7];
  integer model_hold, model_chan, count_errors, count_checks;

  initial begin
    count_errors = 0; count_checks = 0;
    if (!$value$plusargs("hold=%d", model_hold)) model_hold = 44;
    for (model_chan = 0; model_chan < 8; model_chan = model_chan + 1) begin
      model_credit[model_chan] = 0; model_replaced[model_chan] = 0; model_window[model_chan] = 0;
      next_credit[model_chan] = 0; next_replaced[model_chan] = 0; next_window[model_chan] = 0;
    end
  end

  always @(negedge clk) begin
    for (model_chan = 0; model_chan < 8; model_chan = model_chan + 1) begin
      next_credit[model_chan] = model_credit[model_chan];
      next_replaced[model_chan] = model_replaced[model_chan];
      if (dut.u_status.arrival_q && dut.u_status.arrival_chan_q == model_chan) begin
        if (next_replaced[model_chan] > 0) next_replaced[model_chan] = next_replaced[model_chan] - 1;
        else if (next_credit[model_chan] > 0) next_credit[model_chan] = next_credit[model_chan] - 1;
      end
      if (dut.u_status.book[model_chan]) begin
        next_replaced[model_chan] = next_replaced[model_chan] + next_credit[model_chan];
        next_credit[model_chan] = dut.u_status.code_credit;
        next_window[model_chan] = (model_window[model_chan] > model_hold) ? model_window[model_chan] : model_hold;
      end else begin
        next_window[model_chan] = (model_window[model_chan] > 0) ? model_window[model_chan] - 1 : 0;
      end
      if (next_window[model_chan] == 0) next_replaced[model_chan] = 0;
      if (model_window[model_chan] == 0 && dut.u_status.window_q[model_chan] == 0) begin
        count_checks = count_checks + 1;
        if (dut.u_status.credit_q[model_chan] != model_credit[model_chan] || dut.u_status.replaced_q[model_chan] != 0)
          count_errors = count_errors + 1;
      end
    end
  end

  always @(posedge clk) begin
    for (model_chan = 0; model_chan < 8; model_chan = model_chan + 1) begin
      model_credit[model_chan] <= next_credit[model_chan];
      model_replaced[model_chan] <= next_replaced[model_chan];
      model_window[model_chan] <= next_window[model_chan];
    end
  end

  // DISABLING WRITE
  // +disable=T disables channel 3 at cycle T and enables it again 2,000 cycles later. Its source
  // goes on under the model and its words are dropped meanwhile.
  initial begin
    ack_wait = -1;
    if ($value$plusargs("disable=%d", disable_at)) begin
      wait (configured);
      while (t < disable_at) @(posedge clk);
      $display("RESULT disabling write at %0d with a packet %0s on channel 3", t, dut.ctx_open[3] ? "open" : "closed");
      cfg(10'h003, 0);
      $display("RESULT cfg_ack and close done by %0d, channel 3 open %0d", t, dut.ctx_open[3]);
      while (t < disable_at + 2000) @(posedge clk);
      cfg(10'h003, 1);
    end
  end

  // SOURCE AND COUNTERS
  initial begin
    for (c = 0; c < 8; c = c + 1) begin
      credit[c] = 0; word_in_pkt[c] = 0; fresh[c] = 0; stopping[c] = 0; packets[c] = 0; words_in[c] = 0;
      length[c] = pktw; started[c] = 0; chan_discards[c] = 0; state_was[c] = 0;
    end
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

      // Apply the status word that left L - 1 edges ago, for the word driven now.
      if (t >= loop - 1) begin
        k = (t - (loop - 1)) % 1024;
        c = chan_hist[k];
        if (c >= 0 && c < 8) begin
          if (status_hist[k] == 2'b00) begin credit[c] = mb1; fresh[c] = 1; end
          else if (status_hist[k] == 2'b01) begin credit[c] = mb2; fresh[c] = 1; end
        end
      end

      if (np_valid && np_ready) outw = outw + 1;
      if (np_valid && np_ready) out_bytes = out_bytes + ((np_eop && np_bytes != 0) ? np_bytes : 16);
      if (st_valid && !st_discard) good_bytes = good_bytes + st_bytes;
      if (np_valid && np_ready && np_eop && t >= measure_from) packets[np_chan] = packets[np_chan] + 1;
      if (st_valid && st_discard) discards = discards + st_count;
      if (st_valid && st_discard) chan_discards[st_chan] = chan_discards[st_chan] + st_count;
      for (c = 0; c < 8; c = c + 1) begin
        if (state_was[c] == 0 && dut.u_status.state_q[c] != 0) offers = offers + 1;
        if (state_was[c] == 0 && dut.u_status.state_q[c] == 2) parked = parked + 1;
        if (state_was[c] != 5 && dut.u_status.state_q[c] == 5) last_packets = last_packets + 1;
        if (state_was[c] == 6 && dut.u_status.state_q[c] == 7) hungry = hungry + 1;
        state_was[c] = dut.u_status.state_q[c];
      end
      if (dut.short_free) short_frees = short_frees + 1;
      if (dut.drop_valid && dut.drop_double) doubles = doubles + 1;
      if (st_valid && !st_discard) goodpk = goodpk + st_count;
      if (dut.u_path.u_input.lost) lost = lost + 1;
      if (dut.queue_count > queue_peak) queue_peak = dut.queue_count;
      committed = dut.queue_count + dut.desc_valid + dut.u_status.open_count;
      if (committed > committed_peak) committed_peak = committed;
      if (dut.u_path.u_input.word && !dut.u_path.u_input.chan_admit) beyond = beyond + 1;
      if (np_low && t == CYCLES / 2) np_ready = 1;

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
        for (c = 0; c < 8; c = c + 1) packets[c] = 0;
      end

      // One word a cycle, round robin over the channels with credit. A pausing source starts a
      // packet only on a credit that arrived after its last EOP.
      phy_valid = 0; phy_sop = 0; phy_eop = 0;
      if (configured && t > START && t < STOP) begin
        for (rr = 0; rr < 8 && !phy_valid; rr = rr + 1) begin
          c = (sent + rr) % 8;
          if (c < nch && credit[c] > 0 && (word_in_pkt[c] != 0 || ((chain || fresh[c]) && !stopping[c]))) begin
            if (word_in_pkt[c] == 0) begin
              length[c] = pktw;
              if (short_every > 0 && started[c] % short_every == short_every - 1)
                length[c] = 1 + (started[c] / short_every) % 3;
              started[c] = started[c] + 1;
            end
            phy_valid = 1; phy_chan = c; phy_sop = (word_in_pkt[c] == 0); phy_eop = (word_in_pkt[c] == length[c] - 1);
            phy_bytes = (phy_eop && length[c] == pktw) ? tail : 0;
            sent_bytes = sent_bytes + ((phy_eop && phy_bytes != 0) ? phy_bytes : 16);
            word_in_pkt[c] = (word_in_pkt[c] + 1) % length[c];
            if (phy_eop) fresh[c] = 0;
            if (phy_eop && length[c] < pktw) shorts_sent = shorts_sent + 1;
            credit[c] = credit[c] - 1;
            sent = sent + 1;
            words_in[c] = words_in[c] + 1;
            if (t >= measure_from) sent_window = sent_window + 1;
          end
        end
      end
    end
    $display("RESULT loop %0d pktw %0d nch %0d chain %0d all_enabled %0d after %0d np_low %0d minlen %0d short %0d",
             loop, pktw, nch, chain, all_enabled, after, np_low, minlen, short_every);
    $display("RESULT words %0d in %0d cycles, %0.3f per cycle; out %0d; good %0d; discards %0d; lost %0d; beyond %0d; mismatch %0d",
             sent_window, STOP - measure_from, sent_window * 1.0 / (STOP - measure_from), outw, goodpk, discards,
             lost, beyond, mismatch);
    $display("RESULT sent %0d, words in per channel %0d %0d %0d %0d %0d %0d %0d %0d", sent, words_in[0], words_in[1],
             words_in[2], words_in[3], words_in[4], words_in[5], words_in[6], words_in[7]);
    $display("RESULT bytes sent %0d, out %0d, counted good %0d", sent_bytes, out_bytes, good_bytes);
    for (c = 0; c < ((after && phase2) ? 1 : nch); c = c + 1) if (packets[c] == 0) unserved = unserved + 1;
    $display("RESULT discards expected %0d, unexpected %0d; unserved channels %0d; queue peak %0d of 48, committed peak %0d",
             shorts_sent, discards - shorts_sent, unserved, queue_peak, committed_peak);
    $display("RESULT count checks %0d, errors %0d", count_checks, count_errors);
    $display("RESULT offers %0d, parked %0d, last packets %0d, hungry words %0d, short frees %0d, double drops %0d",
             offers, parked, last_packets, hungry, short_frees, doubles);
    $display("RESULT discards per channel %0d %0d %0d %0d %0d %0d %0d %0d; free pages at end %0d, open packets %0d",
             chan_discards[0], chan_discards[1], chan_discards[2], chan_discards[3], chan_discards[4],
             chan_discards[5], chan_discards[6], chan_discards[7], dut.free_pages, dut.u_status.open_count);
    $display("RESULT packets per channel %0d %0d %0d %0d %0d %0d %0d %0d", packets[0], packets[1], packets[2],
             packets[3], packets[4], packets[5], packets[6], packets[7]);
    $finish;
  end
endmodule
