`timescale 1ns / 1ps

package s4rx_phy_pkg;

  import s4rx_model_pkg::*;

  localparam logic [1:0] STARVING = 2'b00;
  localparam logic [1:0] HUNGRY = 2'b01;
  localparam logic [1:0] SATISFIED = 2'b10;
  localparam logic [1:0] FRAMING = 2'b11;

  // PHY SOURCE OF ONE PORT

  // Receives fs_stat and sends words on 16-byte bursts, round-robin over the channels that have credit.
  // A status pass counts only once its DIP-2 has been checked, and it replaces every channel's credit
  // (starving gives max_burst1 words, hungry max_burst2, satisfied none) apply_delay cycles later.
  // Words keep flowing on the old credit until then, which is the source's in-flight allowance. An SOP
  // is sent only on a status word at most STATUS_AGE cycles old, so that the status loop (sampled word
  // to SOP at the pins, two cycles more) stays within the 40 cycles that HOLD_CYCLES covers.
  localparam int STATUS_AGE = 36;

  // A strict source starts a packet only on a status word sent at least STATUS_FRESH cycles after its
  // previous EOP on that channel, so the word shows the state that the close led to. The hungry status
  // of an open packet may offer one more packet, which a pool near its limit refuses whole at the SOP,
  // and only a source that is not strict may lose packets that way.
  localparam int STATUS_FRESH = 10;

  // A strict source also starts at most one packet on each starving or hungry status word. Each of its
  // status-driven SOPs is checked against the compliant-source rule on the raw fs_stat stream. In bench
  // cycles a word received on cycle r left fs_stat on edge r - 1, and a word sent on cycle n reaches the
  // pins for edge n + 1, so the 8 cycles after an EOP sent on cycle e mean r >= e + 10 and the loop L means
  // n - r <= L - 2.
  localparam int RULE_EOP_GAP = 10;
  localparam int RULE_LOOP_MARGIN = 2;

  // DIP-2 REFERENCE

  // Odd diagonal parity of one pass. Bit b of status word s (s from 0, count words in all) lands in DIP-2
  // bit (b + count - 1 - s) mod 2, so the last word is taken straight and each earlier word one bit over.
  function automatic logic [1:0] diagonal_dip2(logic [1:0] words[MAX_CHANNELS], int count);
    logic [1:0] sum;
    sum = 2'b00;
    for (int s = 0; s < count; s++)
      for (int b = 0; b < 2; b++)
        sum[(b + count - 1 - s) % 2] ^= words[s][b];
    return ~sum;
  endfunction

  class s4rx_phy_source;
    int port;
    int slots;
    int calendar[MAX_CHANNELS];

    // flow control
    bit obey_status;
    bit strict;
    bit ignore_status[MAX_CHANNELS];
    longint unsigned eop_time[MAX_CHANNELS];
    int max_burst1;
    int max_burst2;
    int apply_delay;
    int gap_percent;
    logic [1:0] status[MAX_CHANNELS];
    int credit[MAX_CHANNELS];
    longint unsigned credit_time[MAX_CHANNELS];

    // one packet start per status word
    longint unsigned applied_words[MAX_CHANNELS][$];

    // rule check
    int status_loop;
    longint unsigned seen_words[MAX_CHANNELS][$];
    longint unsigned last_eop[MAX_CHANNELS];
    int checked_sops;
    int rule_breaks;

    // status receiver
    bit check_framing;
    int position;
    logic [1:0] pass_words[MAX_CHANNELS];
    logic [1:0] last_pass[MAX_CHANNELS];
    longint unsigned pass_start;
    int passes;
    logic [1:0] received_words[MAX_CHANNELS]; // last pass, checked or not
    logic [1:0] received_dip2;
    int received_passes;
    longint unsigned cycle;
    longint unsigned update_time[$];
    logic [2 * MAX_CHANNELS - 1:0] update_status[$];
    longint unsigned update_start[$];

    // second SOP after a one-word packet
    int follow_gap[MAX_CHANNELS][$];         // per status-driven one-word packet: 0 none, else cycles to the extra
    phy_word_t extra_word;
    longint unsigned extra_due;
    bit extra_pending;
    int extra_count[MAX_CHANNELS];
    int extra_gaps[3];

    // traffic
    phy_word_t packets[MAX_CHANNELS][$];
    phy_word_t script[$];
    int pointer;
    int serial[MAX_CHANNELS];
    int epoch;

    function new(int port_index);
      port = port_index;
      slots = 16;
      obey_status = 1;
      strict = 1;
      max_burst1 = 8;
      max_burst2 = 4;
      apply_delay = 2;
      gap_percent = 0;
      epoch = 1;
      status_loop = 40;
      checked_sops = 0;
      rule_breaks = 0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        calendar[c] = c;
        serial[c] = 0;
        ignore_status[c] = 0;
        eop_time[c] = 0;
        last_eop[c] = 0;
      end
      reset();
    endfunction

    // Status and traffic are forgotten at a core reset, and the receiver hunts for framing again.
    function void reset();
      check_framing = 0;
      position = -1;
      passes = 0;
      received_passes = 0;
      update_time.delete();
      update_status.delete();
      update_start.delete();
      script.delete();
      pointer = 0;
      extra_pending = 0;
      for (int gap = 0; gap < 3; gap++)
        extra_gaps[gap] = 0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        status[c] = SATISFIED;
        last_pass[c] = SATISFIED;
        credit[c] = 0;
        credit_time[c] = 0;
        packets[c].delete();
        follow_gap[c].delete();
        extra_count[c] = 0;
        applied_words[c].delete();
        seen_words[c].delete();
      end
    endfunction

    // PACKET BUILDING

    function logic [127:0] word_data(int c, int seq, int index);
      logic [127:0] data;
      data[127:96] = {epoch[3:0], port[1:0], c[4:0], seq[20:0]};
      data[95:80] = index[15:0];
      data[79:64] = $urandom;
      data[63:32] = $urandom;
      data[31:0] = $urandom;
      return data;
    endfunction

    // Builds one packet of the given length as PHY words. Non-EOP words carry random phy_bytes and
    // phy_abort, which only an EOP word may use.
    function void build(int c, int length, ref phy_word_t words[$], input bit abort = 0, input int dip4_word = -1,
                        input bit with_sop = 1, input bit with_eop = 1);
      int count;
      int seq;
      phy_word_t word;
      count = (length + 15) / 16;
      if (count == 0)
        count = 1;
      seq = serial[c];
      serial[c]++;
      for (int i = 0; i < count; i++) begin
        word.valid = 1;
        word.data = word_data(c, seq, i);
        word.chan = c;
        word.sop = with_sop && i == 0;
        word.eop = with_eop && i == count - 1;
        word.bytes = word.eop ? length[3:0] : 4'($urandom);
        word.abort = word.eop ? abort : 1'($urandom);
        word.dip4_err = (i == dip4_word);
        words.push_back(word);
      end
    endfunction

    function void add_packet(int c, int length, bit abort = 0, int dip4_word = -1);
      phy_word_t words[$];
      build(c, length, words, abort, dip4_word);
      foreach (words[i])
        packets[c].push_back(words[i]);
    endfunction

    function void add_script(phy_word_t words[$]);
      foreach (words[i])
        script.push_back(words[i]);
    endfunction

    function int queued_words();
      int total;
      total = script.size() + extra_pending;
      for (int c = 0; c < MAX_CHANNELS; c++)
        total += packets[c].size();
      return total;
    endfunction

    function int queued_on(int c);
      return packets[c].size();
    endfunction

    // STATUS RECEIVER

    local function void end_of_pass(logic [1:0] dip2);
      logic [1:0] parity;
      logic [2 * MAX_CHANNELS - 1:0] packed_status;
      received_words = pass_words;
      received_dip2 = dip2;
      received_passes++;
      parity = diagonal_dip2(pass_words, slots);
      if (dip2 !== parity) begin
        if (check_framing)
          bench_fail($sformatf("port %0d fs_stat DIP-2 %b, expected %b", port, dip2, parity));
        return;
      end
      packed_status = '0;
      for (int s = 0; s < slots; s++) begin
        last_pass[s] = pass_words[s];
        packed_status[2 * s +: 2] = pass_words[s];
      end
      update_time.push_back(cycle + apply_delay);
      update_status.push_back(packed_status);
      update_start.push_back(pass_start);
      passes++;
    endfunction

    local function void apply_updates();
      logic [2 * MAX_CHANNELS - 1:0] packed_status;
      longint unsigned start;
      int c;
      while (update_time.size() > 0 && update_time[0] <= cycle) begin
        void'(update_time.pop_front());
        packed_status = update_status.pop_front();
        start = update_start.pop_front();
        for (int s = 0; s < slots; s++) begin
          c = calendar[s];
          status[c] = packed_status[2 * s +: 2];
          credit_time[c] = start + s;
          if (status[c] == STARVING || status[c] == HUNGRY)
            applied_words[c].push_back(start + s);
          case (status[c])
            STARVING: credit[c] = max_burst1;
            HUNGRY: credit[c] = max_burst2;
            default: credit[c] = 0;
          endcase
        end
      end
    endfunction

    // Takes the fs_stat value sampled at this clock edge.
    function void receive(logic [1:0] fs);
      cycle++;
      if (check_framing && $isunknown(fs))
        bench_fail($sformatf("port %0d fs_stat unknown", port));
      if (position < 0) begin
        if (fs === FRAMING)
          position = 0;
      end else if (position == 0 && fs === FRAMING) begin
        if (check_framing && passes > 0)
          bench_fail($sformatf("port %0d fs_stat framing repeated", port));
      end else if (position < slots) begin
        if (fs === FRAMING || $isunknown(fs)) begin
          if (check_framing)
            bench_fail($sformatf("port %0d fs_stat %b in status slot %0d", port, fs, position));
          position = (fs === FRAMING) ? 0 : -1;
        end else begin
          pass_words[position] = fs;
          if (fs === STARVING || fs === HUNGRY)
            seen_words[calendar[position]].push_back(cycle);
          if (position == 0)
            pass_start = cycle;
          position++;
        end
      end else if (position == slots) begin
        end_of_pass(fs);
        position = slots + 1;
      end else begin
        if (fs !== FRAMING) begin
          if (check_framing)
            bench_fail($sformatf("port %0d fs_stat %b where framing was due", port, fs));
          position = -1;
        end else begin
          position = 0;
        end
      end
      apply_updates();
    endfunction

    // SOURCE RULE

    // Takes the oldest applied status word of the channel that is fresh and young enough for an SOP.
    local function bit take_allowance(int c);
      while (applied_words[c].size() > 0 && cycle - applied_words[c][0] > STATUS_AGE)
        void'(applied_words[c].pop_front());
      foreach (applied_words[c][i])
        if (applied_words[c][i] >= eop_time[c] + STATUS_FRESH) begin
          applied_words[c].delete(i);
          return 1;
        end
      return 0;
    endfunction

    // Marks one received word as used by an SOP sent this cycle, or counts the SOP as outside the rule.
    local function void check_rule(int c);
      bit found;
      while (seen_words[c].size() > 0 && cycle - seen_words[c][0] > status_loop - RULE_LOOP_MARGIN)
        void'(seen_words[c].pop_front());
      found = 0;
      foreach (seen_words[c][i])
        if (seen_words[c][i] >= last_eop[c] + RULE_EOP_GAP) begin
          seen_words[c].delete(i);
          found = 1;
          break;
        end
      checked_sops++;
      if (!found) begin
        rule_breaks++;
        bench_fail($sformatf("port %0d chan %0d: SOP sent on cycle %0d without a starving or hungry status word of its own, sent at least 8 cycles after the last EOP and within the status loop of %0d cycles",
                             port, c, cycle, status_loop));
      end
    endfunction

    local function void note_sent(phy_word_t word);
      if (word.valid && word.eop)
        last_eop[word.chan] = cycle;
    endfunction

    // A one-word packet of channel c is followed by another one-word packet of c, sent gap cycles after it
    // outside the source rule. Only one such packet waits at a time, and a gap due while one waits is
    // skipped. Its EOP counts for the source rule like any other.
    local function void plan_extra(int c);
      phy_word_t words[$];
      int gap;
      if (follow_gap[c].size() == 0)
        return;
      gap = follow_gap[c].pop_front();
      if (gap == 0 || extra_pending)
        return;
      build(c, $urandom_range(1, 16), words);
      extra_word = words[0];
      extra_due = cycle + gap;
      extra_pending = 1;
      extra_count[c]++;
      extra_gaps[gap]++;
    endfunction

    // WORD SELECTION

    function phy_word_t next_word();
      phy_word_t word;
      int c;
      word = '0;
      if (extra_pending && cycle >= extra_due) begin
        extra_pending = 0;
        note_sent(extra_word);
        eop_time[extra_word.chan] = cycle;
        return extra_word;
      end
      if (script.size() > 0) begin
        word = script.pop_front();
        note_sent(word);
        return word;
      end
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        return word;
      for (int i = 1; i <= MAX_CHANNELS; i++) begin
        c = (pointer + i) % MAX_CHANNELS;
        if (packets[c].size() > 0 &&
            (!obey_status || ignore_status[c] ||
             (credit[c] > 0 && !(packets[c][0].sop && cycle - credit_time[c] > STATUS_AGE) &&
              !(strict && packets[c][0].sop && credit_time[c] < eop_time[c] + STATUS_FRESH) &&
              !(strict && packets[c][0].sop && !take_allowance(c))))) begin
          word = packets[c].pop_front();
          if (strict && obey_status && !ignore_status[c] && word.sop)
            check_rule(c);
          note_sent(word);
          if (word.eop)
            eop_time[c] = cycle;
          if (word.sop && word.eop)
            plan_extra(c);
          if (credit[c] > 0)
            credit[c]--;
          pointer = c;
          return word;
        end
      end
      return word;
    endfunction
  endclass

endpackage
