`timescale 1ns / 1ps

package s4rx_model_pkg;

  // SHARED TYPES

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [4:0]   chan;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic         abort;
    logic         dip4_err;
  } phy_word_t;

  localparam int MAX_CHANNELS = 32;
  localparam int PAGES = 128;

  // FAILURE REPORTING

  int fail_count = 0;

  function automatic void bench_fail(string message);
    if (fail_count < 25)
      $display("BENCH FAIL %t: %s", $realtime, message);
    fail_count++;
  endfunction

  // PACKET RECORD

  class s4rx_packet;
    int           port;
    int           chan;
    int           length;
    bit           mark;
    bit           may_lose;
    longint       closed_at;
    logic [127:0] words[$];

    function string tag_text();
      if (words.size() == 0)
        return "empty";
      return $sformatf("tag %h", words[0][127:96]);
    endfunction
  endclass

  // PORT MODEL

  // Follows the words that one port accepted and predicts what it delivers and counts.
  // Drops that depend on the pool or the queue filling are allowed only while allow_loss is set;
  // such a packet is then either delivered exactly and in order, or counted once as a discard.
  // While a channel is refused the bench knows that no queue entry is left for an SOP without a
  // reservation, so each of its packets is dropped and counted once.
  class s4rx_port_model;
    typedef enum {CTX_IDLE, CTX_OPEN, CTX_DROP} ctx_state_t;

    int port;
    int channels;
    longint now;
    bit allow_loss;
    bit lossy[MAX_CHANNELS];                 // allow_loss for one channel
    bit refused[MAX_CHANNELS];
    bit on_offer[MAX_CHANNELS];              // every SOP finds the channel OFFERED or HOLD

    // configuration in force
    bit enable[MAX_CHANNELS];
    bit mark_policy[MAX_CHANNELS];
    int min_len[MAX_CHANNELS];
    int max_len[MAX_CHANNELS];

    // channel contexts
    ctx_state_t state[MAX_CHANNELS];
    s4rx_packet open_packet[MAX_CHANNELS];
    bit failed[MAX_CHANNELS];
    longint single_at[MAX_CHANNELS];         // last one-word packet taken for certain

    // predictions
    s4rx_packet expected[MAX_CHANNELS][$];
    s4rx_packet completion[$];               // every awaited packet, in the order its descriptor was written
    longint good_packets[MAX_CHANNELS];
    longint good_bytes[MAX_CHANNELS];
    longint discards[MAX_CHANNELS];

    // activity
    int accepted_words;
    longint stored_bytes;                    // bytes of words taken into a packet
    int delivered_packets;
    int delivered_words;
    int lost_packets;
    int definite_discards;
    int dropped_uncounted;

    function new(int port_index);
      port = port_index;
      channels = 16;
      reset();
    endfunction

    // Core reset: registers back to their reset values, every prediction cleared.
    function void reset();
      allow_loss = 0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        enable[c] = 1;
        mark_policy[c] = 0;
        min_len[c] = 1;
        max_len[c] = 1518;
        state[c] = CTX_IDLE;
        open_packet[c] = null;
        failed[c] = 0;
        single_at[c] = -10;
        refused[c] = 0;
        on_offer[c] = 0;
        lossy[c] = 0;
        expected[c].delete();
        good_packets[c] = 0;
        good_bytes[c] = 0;
        discards[c] = 0;
      end
      completion.delete();
      accepted_words = 0;
      stored_bytes = 0;
      delivered_packets = 0;
      delivered_words = 0;
      lost_packets = 0;
      definite_discards = 0;
      dropped_uncounted = 0;
    endfunction

    // CONFIGURATION

    function void set_enable(int c, bit value);
      if (!value && state[c] == CTX_OPEN) begin
        count_discard(c);
        open_packet[c] = null;
        state[c] = CTX_DROP;
      end
      enable[c] = value;
    endfunction

    function void set_length(int c, int minimum, int maximum);
      min_len[c] = minimum;
      max_len[c] = maximum;
    endfunction

    function void set_mark(int c, bit value);
      mark_policy[c] = value;
    endfunction

    // OUTCOMES

    local function void count_discard(int c);
      discards[c]++;
      definite_discards++;
    endfunction

    local function void close_packet(int c, bit is_failed);
      s4rx_packet packet;
      packet = open_packet[c];
      open_packet[c] = null;
      if (is_failed && !mark_policy[c]) begin
        count_discard(c);
        return;
      end
      packet.mark = is_failed;
      packet.may_lose = allow_loss || lossy[c];
      packet.closed_at = now;
      expected[c].push_back(packet);
      completion.push_back(packet);
    endfunction

    // ACCEPTED WORDS

    function void accept_word(phy_word_t word);
      int c;
      int bytes;
      int running;
      if (!word.valid)
        return;
      accepted_words++;
      c = word.chan;

      // channel without a context
      if (c >= channels) begin
        if (word.sop)
          dropped_uncounted++;
        return;
      end

      // start of packet
      if (word.sop) begin
        if (state[c] == CTX_OPEN) begin
          close_packet(c, 1);
          count_discard(c);
          state[c] = word.eop ? CTX_IDLE : CTX_DROP;
          return;
        end
        // An SOP during a drop starts a new packet, judged as any SOP. No run sends one.
        if (!enable[c] || refused[c] || (on_offer[c] && now - single_at[c] <= 2)) begin
          count_discard(c);
          state[c] = word.eop ? CTX_IDLE : CTX_DROP;
          return;
        end
        open_packet[c] = new();
        open_packet[c].port = port;
        open_packet[c].chan = c;
        open_packet[c].length = 0;
        failed[c] = 0;
        state[c] = CTX_OPEN;

        // An SOP in the two cycles after a one-word packet is dropped only if the packet was taken on
        // a reservation. The model knows that only where the bench sets on_offer, and on an IDLE channel
        // the SOP is judged by the pool, which the runs leave room enough. A one-word packet that the
        // pool may have refused is not counted as taken.
        if (word.eop && !allow_loss && !lossy[c])
          single_at[c] = now;
      end

      // word outside a packet or of a dropped packet
      if (state[c] != CTX_OPEN) begin
        if (state[c] == CTX_IDLE && word.eop)
          dropped_uncounted++;
        if (word.eop)
          state[c] = CTX_IDLE;
        return;
      end

      // word of the open packet
      bytes = word.eop ? ((word.bytes == 0) ? 16 : word.bytes) : 16;
      running = open_packet[c].length + bytes;
      open_packet[c].length = running;
      open_packet[c].words.push_back(word.data);
      if (word.dip4_err)
        failed[c] = 1;
      if (running > max_len[c]) begin
        if (!mark_policy[c]) begin
          open_packet[c] = null;
          count_discard(c);
          state[c] = word.eop ? CTX_IDLE : CTX_DROP;
          return;
        end
        failed[c] = 1;
      end
      stored_bytes += bytes;
      if (word.eop) begin
        if (word.abort || running < min_len[c] || running > max_len[c])
          failed[c] = 1;
        close_packet(c, failed[c]);
        state[c] = CTX_IDLE;
      end
    endfunction

    // DELIVERED PACKETS

    local function bit same_packet(s4rx_packet want, s4rx_packet got);
      if (want.length != got.length || want.words.size() != got.words.size())
        return 0;
      for (int i = 0; i < want.words.size(); i++)
        if (want.words[i] !== got.words[i])
          return 0;
      return 1;
    endfunction

    local function void report_difference(s4rx_packet want, s4rx_packet got);
      if (want.length != got.length || want.words.size() != got.words.size()) begin
        bench_fail($sformatf("port %0d chan %0d: packet %s delivered with %0d bytes in %0d words, expected %0d bytes in %0d words",
                             port, got.chan, want.tag_text(), got.length, got.words.size(), want.length, want.words.size()));
        return;
      end
      for (int i = 0; i < want.words.size(); i++)
        if (want.words[i] !== got.words[i]) begin
          bench_fail($sformatf("port %0d chan %0d: packet %s word %0d is %h, expected %h",
                               port, got.chan, want.tag_text(), i, got.words[i], want.words[i]));
          return;
        end
    endfunction

    // Packets leave in the order of their descriptors. Packets that may be lost are left out.
    local function void check_order(s4rx_packet want);
      int index;
      index = -1;
      foreach (completion[i])
        if (completion[i] == want) begin
          index = i;
          break;
        end
      if (index < 0)
        return;
      if (!want.may_lose)
        for (int i = 0; i < index; i++)
          if (!completion[i].may_lose) begin
            bench_fail($sformatf("port %0d: packet %s of channel %0d left before packet %s of channel %0d, which completed first",
                                 port, want.tag_text(), want.chan, completion[i].tag_text(), completion[i].chan));
            break;
          end
      completion.delete(index);
    endfunction

    local function void forget(s4rx_packet want);
      foreach (completion[i])
        if (completion[i] == want) begin
          completion.delete(i);
          return;
        end
    endfunction

    function void deliver(s4rx_packet got);
      s4rx_packet want;
      int c;
      c = got.chan;
      if (c >= channels) begin
        bench_fail($sformatf("port %0d delivered a packet on channel %0d, at or above CHANNELS", port, c));
        return;
      end
      while (expected[c].size() > 0) begin
        want = expected[c][0];
        if (same_packet(want, got)) begin
          void'(expected[c].pop_front());
          check_order(want);
          if (got.mark != want.mark)
            bench_fail($sformatf("port %0d chan %0d: packet %s np_mark %0d, expected %0d",
                                 port, c, want.tag_text(), got.mark, want.mark));
          good_packets[c]++;
          good_bytes[c] += want.length;
          delivered_packets++;
          delivered_words += want.words.size();
          return;
        end
        if (!want.may_lose || want.words[0][127:96] === got.words[0][127:96]) begin
          report_difference(want, got);
          return;
        end
        void'(expected[c].pop_front());
        forget(want);
        discards[c]++;
        lost_packets++;
      end
      bench_fail($sformatf("port %0d chan %0d: unexpected packet %s of %0d bytes",
                           port, c, got.tag_text(), got.length));
    endfunction

    // Nothing more will be delivered: the packets still awaited were lost, which only allow_loss permits.
    function void finish();
      s4rx_packet want;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        while (expected[c].size() > 0) begin
          want = expected[c].pop_front();
          forget(want);
          if (!want.may_lose)
            bench_fail($sformatf("port %0d chan %0d: packet %s of %0d bytes never delivered",
                                 port, c, want.tag_text(), want.length));
          discards[c]++;
          lost_packets++;
        end
      end
    endfunction

    function int awaited();
      int total;
      total = 0;
      for (int c = 0; c < MAX_CHANNELS; c++)
        for (int i = 0; i < expected[c].size(); i++)
          if (!expected[c][i].may_lose)
            total++;
      return total;
    endfunction

    // Cycle at which the oldest packet still awaited was closed, or -1.
    function longint oldest_waiting();
      if (completion.size() == 0)
        return -1;
      return completion[0].closed_at;
    endfunction

    // Expected value of counter kind 0 (packets), 1 (bytes) or 2 (discards).
    function longint counter(int c, int kind);
      case (kind)
        0: return good_packets[c];
        1: return good_bytes[c];
        default: return discards[c];
      endcase
    endfunction
  endclass

endpackage
