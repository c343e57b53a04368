`timescale 1ns / 1ps

`ifdef S4RX_PROBES

module s4rx_port_probe #(
  parameter int PORT = 0
) (
  input wire         clk,
  input wire         armed,
  input wire [140:0] phy_word,
  input wire         i0_valid,
  input wire [140:0] i0_word,
  input wire [6:0]   entries_committed
);

  import s4rx_model_pkg::*;

  logic [140:0] previous;
  bit           previous_known = 0;
  longint       words = 0;
  int           most_committed = 0;

  // I0 holds the PHY word of the cycle before whenever i0_valid is set.
  always @(posedge clk) begin
    if (armed && previous_known && i0_valid === 1'b1) begin
      words++;
      if (i0_word !== previous)
        bench_fail($sformatf("port %0d I0 holds %h, the PHY word of the cycle before was %h", PORT, i0_word, previous));
    end
    previous = phy_word;
    previous_known = 1;
  end

  // Queued descriptors, the one being written and reserved entries together stay within the 32 entries.
  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown(entries_committed))
        bench_fail($sformatf("port %0d entries_committed is unknown", PORT));
      else if (entries_committed > most_committed)
        most_committed = entries_committed;
      if (entries_committed > 32)
        bench_fail($sformatf("port %0d commits %0d queue entries, more than 32", PORT, entries_committed));
    end
  end

  final
    $display("probe port %0d: %0d I0 words checked, at most %0d queue entries committed", PORT, words, most_committed);

endmodule

`define S4RX_PROBE_PORT(N) \
  s4rx_port_probe #(.PORT(N)) probe``N ( \
    .clk               (s4rx_tb.core_clk), \
    .armed             (s4rx_tb.reset_done && s4rx_tb.core_rst_n), \
    .phy_word          (s4rx_tb.phy_drive[N][140:0]), \
    .i0_valid          (s4rx_tb.dut.u_port``N.u_path.u_input.i0_valid), \
    .i0_word           ({s4rx_tb.dut.u_port``N.u_path.u_input.i0_data, s4rx_tb.dut.u_port``N.u_path.u_input.i0_chan, \
                         s4rx_tb.dut.u_port``N.u_path.u_input.i0_sop, s4rx_tb.dut.u_port``N.u_path.u_input.i0_eop, \
                         s4rx_tb.dut.u_port``N.u_path.u_input.i0_bytes, s4rx_tb.dut.u_port``N.u_path.u_input.i0_abort, \
                         s4rx_tb.dut.u_port``N.u_path.u_input.i0_dip4}), \
    .entries_committed (s4rx_tb.dut.u_port``N.u_status.entries_committed) \
  );

module s4rx_probes;
  `S4RX_PROBE_PORT(0)
  `S4RX_PROBE_PORT(1)
  `S4RX_PROBE_PORT(2)
  `S4RX_PROBE_PORT(3)
endmodule

`endif
