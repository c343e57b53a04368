`timescale 1ns/1ps
// One partition under a credit source that follows the standard's rules.
module tb_credit;
  reg clk = 0; always #4.237 clk = ~clk;
  reg rst_n = 0;
  wire [1:0] fs;
  wire np_valid; wire [127:0] np_data; wire [4:0] np_chan; wire np_sop, np_eop, np_mark; wire [3:0] np_bytes;
  wire cfg_ack; wire [31:0] cfg_rdata; wire st_valid; wire [4:0] st_chan; wire st_discard; wire [7:0] st_count; wire [19:0] st_bytes;
  wire [3:0] scan_out;
  reg phy_valid = 0; reg [4:0] phy_chan = 0; reg phy_sop = 0, phy_eop = 0; reg [3:0] phy_bytes = 0;
  reg cfg_req = 0, cfg_wr = 0; reg [9:0] cfg_addr = 0; reg [31:0] cfg_wdata = 0;
  reg np_ready = 1;
  s4rx_port #(.CHANNELS(8)) dut (.core_clk(clk), .core_rst_n(rst_n), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out),
    .phy_valid(phy_valid), .phy_data(128'b0), .phy_chan(phy_chan), .phy_sop(phy_sop), .phy_eop(phy_eop), .phy_bytes(phy_bytes), .phy_abort(1'b0), .phy_dip4_err(1'b0),
    .fs_stat(fs), .np_valid(np_valid), .np_data(np_data), .np_chan(np_chan), .np_sop(np_sop), .np_eop(np_eop), .np_bytes(np_bytes), .np_mark(np_mark), .np_ready(np_ready),
    .cfg_req(cfg_req), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .st_valid(st_valid), .st_chan(st_chan), .st_discard(st_discard), .st_count(st_count), .st_bytes(st_bytes), .st_credit(1'b1));
  integer perch [0:7]; integer mb1 = 8; integer LOOP, WORDS, NCH, PKTW, cycles, sent, outw, discards, goodpk, pos;
  integer credit [0:7]; integer word_in_pkt [0:7];
  reg [1:0] hist [0:1023]; integer hslot [0:1023]; integer t;
  integer cal [0:15];
  integer c, k, rr, s;
  task cfg(input [9:0] a, input [31:0] d); begin
    @(posedge clk); #1 cfg_req = 1; cfg_wr = 1; cfg_addr = a; cfg_wdata = d; @(posedge clk); #1 cfg_req = 0; repeat (6) @(posedge clk); end endtask
  initial begin
    if (!$value$plusargs("loop=%d", LOOP)) LOOP = 40;
    if (!$value$plusargs("pktw=%d", PKTW)) PKTW = 4;
    if (!$value$plusargs("nch=%d", NCH)) NCH = 1;
    for (c = 0; c < 8; c = c + 1) begin credit[c] = 0; word_in_pkt[c] = 0; perch[c] = 0; end
    sent = 0; outw = 0; discards = 0; goodpk = 0; t = 0; pos = -1;
    #30 rst_n = 1;
    repeat (4) @(posedge clk);
    for (s = 0; s < 16; s = s + 1) begin cal[s] = s % NCH; cfg(10'h060 + s, s % NCH); end
    for (s = NCH; s < 8; s = s + 1) cfg(10'h000 + s, 0);
    if ($value$plusargs("mb=%d", k)) cfg(10'h044, (4 << 8) | k);
    if ($value$plusargs("hold=%d", k)) cfg(10'h041, (256 << 16) | k);
    if ($value$plusargs("max=%d", k)) for (s = 0; s < 8; s = s + 1) cfg(10'h020 + s, (k << 16) | 1);
    if ($value$plusargs("mb1=%d", k)) begin mb1 = k; end
    if ($test$plusargs("np_low")) np_ready = 0;
    for (cycles = 0; cycles < 20000; cycles = cycles + 1) begin
      @(posedge clk);
      // status word left fs_stat on this edge; decode position
      if (t > 0 && hist[(t - 1) % 1024] == 2'b11 && fs != 2'b11) pos = 1; else if (pos >= 0) pos = (pos + 1) % 18;
      hist[t % 1024] = fs; hslot[t % 1024] = pos;
      // apply the status word that left LOOP-1 cycles ago
      if (t >= LOOP - 1) begin
        k = (t - (LOOP - 1)) % 1024;
        if (hslot[k] >= 1 && hslot[k] <= 16) begin
          c = cal[hslot[k] - 1];
          if (hist[k] == 2'b00) credit[c] = mb1; else if (hist[k] == 2'b01) credit[c] = 4;
        end
      end
      t = t + 1;
      if (np_valid && np_ready) outw = outw + 1;
      if (np_valid && np_ready && np_eop) perch[np_chan] = perch[np_chan] + 1;
      if (st_valid && st_discard) discards = discards + st_count;
      if (st_valid && !st_discard) goodpk = goodpk + st_count;
      if (cycles == 10000 && $test$plusargs("np_low")) np_ready = 1;
      #1;
      phy_valid = 0; phy_sop = 0; phy_eop = 0;
      for (rr = 0; rr < NCH && !phy_valid; rr = rr + 1) begin
        c = (sent + rr) % NCH;
        if (credit[c] > 0 && cycles > 200 && cycles < 18000) begin
          phy_valid = 1; phy_chan = c; phy_sop = (word_in_pkt[c] == 0); phy_eop = (word_in_pkt[c] == PKTW - 1); phy_bytes = 0;
          word_in_pkt[c] = (word_in_pkt[c] + 1) % PKTW; credit[c] = credit[c] - 1; sent = sent + 1;
        end
      end
    end
    $display("loop %0d pktw %0d nch %0d: sent %0d words in 17800 cycles (%0.3f per cycle), out %0d, good %0d, discards %0d", LOOP, PKTW, NCH, sent, sent/17800.0, outw, goodpk, discards);
    $display("per channel packets: %0d %0d %0d %0d %0d %0d %0d %0d", perch[0], perch[1], perch[2], perch[3], perch[4], perch[5], perch[6], perch[7]);
    $finish;
  end
endmodule
