`timescale 1ns / 1ps

module s4rx_tb;

  import s4rx_model_pkg::*;
  import s4rx_phy_pkg::*;

  localparam int PORTS = 4;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam real FAB_PERIOD = 10.0;

  // CLOCKS AND RESETS

  real         core_period = 8.474;
  logic        core_clk = 0;
  logic        fab_clk = 0;
  logic        core_rst_n = 1;
  logic        fab_rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [19:0] scan_in = 0;
  wire  [19:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts out of phase so that the two domains drift against each other.
  initial begin
    #1.3;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // PORT SIGNALS

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   chan;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic         mark;
  } np_word_t;

  phy_word_t    phy_drive [PORTS];
  logic         np_ready  [PORTS];
  wire  [1:0]   fs_stat   [PORTS];
  wire          np_valid  [PORTS];
  wire  [127:0] np_data   [PORTS];
  wire  [4:0]   np_chan   [PORTS];
  wire          np_sop    [PORTS];
  wire          np_eop    [PORTS];
  wire  [3:0]   np_bytes  [PORTS];
  wire          np_mark   [PORTS];

  // AHB SIGNALS

  wire        ahb_hsel;
  wire [15:0] ahb_haddr;
  wire [1:0]  ahb_htrans;
  wire        ahb_hwrite;
  wire [2:0]  ahb_hsize;
  wire [2:0]  ahb_hburst;
  wire [3:0]  ahb_hprot;
  wire [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;

  // DESIGN

  s4rx dut (
    .phy0_valid    (phy_drive[0].valid),
    .phy0_data     (phy_drive[0].data),
    .phy0_chan     (phy_drive[0].chan),
    .phy0_sop      (phy_drive[0].sop),
    .phy0_eop      (phy_drive[0].eop),
    .phy0_bytes    (phy_drive[0].bytes),
    .phy0_abort    (phy_drive[0].abort),
    .phy0_dip4_err (phy_drive[0].dip4_err),
    .fs0_stat      (fs_stat[0]),
    .np0_valid     (np_valid[0]),
    .np0_data      (np_data[0]),
    .np0_chan      (np_chan[0]),
    .np0_sop       (np_sop[0]),
    .np0_eop       (np_eop[0]),
    .np0_bytes     (np_bytes[0]),
    .np0_mark      (np_mark[0]),
    .np0_ready     (np_ready[0]),
    .phy1_valid    (phy_drive[1].valid),
    .phy1_data     (phy_drive[1].data),
    .phy1_chan     (phy_drive[1].chan),
    .phy1_sop      (phy_drive[1].sop),
    .phy1_eop      (phy_drive[1].eop),
    .phy1_bytes    (phy_drive[1].bytes),
    .phy1_abort    (phy_drive[1].abort),
    .phy1_dip4_err (phy_drive[1].dip4_err),
    .fs1_stat      (fs_stat[1]),
    .np1_valid     (np_valid[1]),
    .np1_data      (np_data[1]),
    .np1_chan      (np_chan[1]),
    .np1_sop       (np_sop[1]),
    .np1_eop       (np_eop[1]),
    .np1_bytes     (np_bytes[1]),
    .np1_mark      (np_mark[1]),
    .np1_ready     (np_ready[1]),
    .phy2_valid    (phy_drive[2].valid),
    .phy2_data     (phy_drive[2].data),
    .phy2_chan     (phy_drive[2].chan),
    .phy2_sop      (phy_drive[2].sop),
    .phy2_eop      (phy_drive[2].eop),
    .phy2_bytes    (phy_drive[2].bytes),
    .phy2_abort    (phy_drive[2].abort),
    .phy2_dip4_err (phy_drive[2].dip4_err),
    .fs2_stat      (fs_stat[2]),
    .np2_valid     (np_valid[2]),
    .np2_data      (np_data[2]),
    .np2_chan      (np_chan[2]),
    .np2_sop       (np_sop[2]),
    .np2_eop       (np_eop[2]),
    .np2_bytes     (np_bytes[2]),
    .np2_mark      (np_mark[2]),
    .np2_ready     (np_ready[2]),
    .phy3_valid    (phy_drive[3].valid),
    .phy3_data     (phy_drive[3].data),
    .phy3_chan     (phy_drive[3].chan),
    .phy3_sop      (phy_drive[3].sop),
    .phy3_eop      (phy_drive[3].eop),
    .phy3_bytes    (phy_drive[3].bytes),
    .phy3_abort    (phy_drive[3].abort),
    .phy3_dip4_err (phy_drive[3].dip4_err),
    .fs3_stat      (fs_stat[3]),
    .np3_valid     (np_valid[3]),
    .np3_data      (np_data[3]),
    .np3_chan      (np_chan[3]),
    .np3_sop       (np_sop[3]),
    .np3_eop       (np_eop[3]),
    .np3_bytes     (np_bytes[3]),
    .np3_mark      (np_mark[3]),
    .np3_ready     (np_ready[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  s4rx_ahb_master ahb (
    .hclk      (fab_clk),
    .hresetn   (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // INTERNAL PROBES
  // Runs built with S4RX_PROBES check two rules inside the design. The sign-off runs leave them out,
  // since the same bench drives netlists that have none of these names.
`ifdef S4RX_PROBES
  s4rx_probes probes ();
`endif

  // BENCH STATE

  s4rx_port_model model [PORTS];
  s4rx_phy_source phy   [PORTS];

  longint     cycle = 0;
  longint     watchdog_limit = 400000;
  int         core_reset_cycles = 0;
  int         channels = 16;
  int         slots = 16;
  bit         port_feed [PORTS];       // accepted words go to the model
  bit         sink_check [PORTS];      // np words are checked
  bit         forced_valid [PORTS];
  phy_word_t  forced_word [PORTS];      // sampled on the first edge after a core reset
  bit         probe_armed [PORTS];
  phy_word_t  probe_word [PORTS][2];    // sampled on the fourth and the sixth edge
  int         since_release = 0;
  bit         reset_done = 0;          // nothing is judged before the first core reset has acted
  realtime    release_time = 0.0;
  realtime    core_release = 0.0;
  longint     last_word_cycle = 0;
  longint     last_eop_cycle [PORTS];
  longint     last_sop_out_cycle [PORTS];
  bit         noise = 0;

  // sink
  s4rx_packet rx_packet [PORTS];
  bit         rx_stalled [PORTS];
  np_word_t   rx_held [PORTS];
  bit         rx_known [PORTS];        // rx_held holds the last cycle's outputs
  int         ready_percent [PORTS];
  longint     stall_until [PORTS];
  longint     np_sops [PORTS];

  // throughput window
  bit         idle_check = 0;          // the reader may not idle while a finished packet waits
  bit         measuring = 0;
  longint     window_cycles = 0;
  longint     busy_cycles [PORTS];
  longint     input_cycles [PORTS];
  longint     input_bytes [PORTS];     // packet bytes stored during the window

  // counter polling
  bit         polling = 0;
  bit         polling_active = 0;
  longint     polls = 0;
  longint     seen [PORTS][MAX_CHANNELS][3];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      model[p] = new(p);
      phy[p] = new(p);
      phy_drive[p] = '0;
      np_ready[p] = 1;
      port_feed[p] = 0;
      sink_check[p] = 0;
      forced_valid[p] = 0;
      forced_word[p] = '0;
      probe_armed[p] = 0;
      rx_packet[p] = null;
      rx_stalled[p] = 0;
      rx_held[p] = '0;
      rx_known[p] = 0;
      ready_percent[p] = 100;
      stall_until[p] = 0;
      np_sops[p] = 0;
      busy_cycles[p] = 0;
      last_eop_cycle[p] = 0;
      last_sop_out_cycle[p] = 0;
      for (int c = 0; c < MAX_CHANNELS; c++)
        for (int k = 0; k < 3; k++)
          seen[p][c][k] = 0;
    end
  end

  // RUN END

  task automatic finish_run();
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  endtask

  // NP SINK

  task automatic take_word(int p, np_word_t word);
    s4rx_packet packet;
    if ($isunknown(word)) begin
      bench_fail($sformatf("port %0d np word has unknown bits: %h", p, word));
      return;
    end
    if (word.sop) begin
      np_sops[p]++;
      last_sop_out_cycle[p] = cycle;
      if (rx_packet[p] != null)
        bench_fail($sformatf("port %0d np_sop inside a packet of channel %0d", p, rx_packet[p].chan));
      packet = new();
      packet.port = p;
      packet.chan = word.chan;
      packet.mark = word.mark;
      packet.length = 0;
      rx_packet[p] = packet;
    end else if (rx_packet[p] == null) begin
      bench_fail($sformatf("port %0d np word without np_sop (channel %0d)", p, word.chan));
      return;
    end
    packet = rx_packet[p];
    if (word.chan != packet.chan)
      bench_fail($sformatf("port %0d np_chan changed from %0d to %0d inside a packet", p, packet.chan, word.chan));
    if (word.mark != packet.mark)
      bench_fail($sformatf("port %0d np_mark changed inside a packet of channel %0d", p, packet.chan));
    if (!word.eop && word.bytes != 0)
      bench_fail($sformatf("port %0d np_bytes %0d on a word that is not EOP", p, word.bytes));
    packet.words.push_back(word.data);
    packet.length += word.eop ? ((word.bytes == 0) ? 16 : word.bytes) : 16;
    if (word.eop) begin
      model[p].deliver(packet);
      rx_packet[p] = null;
    end
  endtask

  task automatic sink(int p);
    np_word_t now;
    now = {np_data[p], np_chan[p], np_sop[p], np_eop[p], np_bytes[p], np_mark[p]};
    if (!sink_check[p]) begin
      rx_packet[p] = null;
      rx_stalled[p] = 0;
      rx_known[p] = 0;
      return;
    end
    if ($isunknown(np_valid[p])) begin
      bench_fail($sformatf("port %0d np_valid unknown", p));
      return;
    end
    if (rx_stalled[p]) begin
      if (!np_valid[p])
        bench_fail($sformatf("port %0d np_valid fell while np_ready was low", p));
      else if (now !== rx_held[p])
        bench_fail($sformatf("port %0d np word changed while np_ready was low", p));
    end

    // An idle NP port keeps the last word on its outputs, so that the bus does not toggle.
    if (rx_known[p] && !np_valid[p] && now !== rx_held[p])
      bench_fail($sformatf("port %0d np word changed while np_valid was low: %h after %h", p, now, rx_held[p]));
    rx_stalled[p] = np_valid[p] && !np_ready[p];
    rx_held[p] = now;
    rx_known[p] = 1;
    if (np_valid[p] && np_ready[p]) begin
      if (measuring)
        busy_cycles[p]++;
      take_word(p, now);
    end
  endtask

  // PORT CYCLE

  task automatic port_cycle(int p);
    phy_word_t next;
    logic ready;

    // FIFO status
    phy[p].receive(fs_stat[p]);
    if (reset_done && core_rst_n && !port_feed[p] && phy[p].passes > 0) begin
      port_feed[p] = 1;
      sink_check[p] = 1;
      phy[p].check_framing = 1;
    end

    // core reset
    if (!core_rst_n && core_reset_cycles >= 4) begin
      if (fs_stat[p] !== 2'b11)
        bench_fail($sformatf("port %0d fs_stat %b during core reset", p, fs_stat[p]));
      if (np_valid[p] !== 1'b0)
        bench_fail($sformatf("port %0d np_valid %b during core reset", p, np_valid[p]));
    end

    // accepted word
    model[p].now = cycle;
    if (phy_drive[p].valid)
      last_word_cycle = cycle;
    if (measuring && phy_drive[p].valid)
      input_cycles[p]++;
    if (probe_armed[p] && since_release == 6) begin
      model[p].accept_word(phy_drive[p]);
      probe_armed[p] = 0;
    end
    if (port_feed[p] && phy_drive[p].valid) begin
      model[p].accept_word(phy_drive[p]);
      if (phy_drive[p].eop)
        last_eop_cycle[p] = cycle;
    end

    sink(p);

    // The reader starts a finished packet at most 9 cycles after its EOP reached the pins, and back to
    // back packets leave with no idle cycle. Only runs with no discarded packets in the queue check it.
    if (idle_check && sink_check[p] && np_valid[p] === 1'b0 && model[p].oldest_waiting() >= 0 &&
        cycle - model[p].oldest_waiting() >= 10)
      bench_fail($sformatf("port %0d np_valid low while a packet finished %0d cycles ago waits", p,
                           cycle - model[p].oldest_waiting()));

    // next word
    next = '0;
    if (noise) begin
      next = {1'b1, 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 5'($urandom), 8'($urandom)};
    end else if (forced_valid[p] && $realtime < release_time && $realtime + core_period > release_time) begin
      next = forced_word[p];
      forced_valid[p] = 0;
    end else if (probe_armed[p] && core_rst_n && since_release == 3) begin
      next = probe_word[p][0];
    end else if (probe_armed[p] && core_rst_n && since_release == 5) begin
      next = probe_word[p][1];
    end else if (core_rst_n && phy[p].passes > 0) begin
      next = phy[p].next_word();
    end
    phy_drive[p] <= next;

    // ready
    if (cycle < stall_until[p])
      ready = 0;
    else if (ready_percent[p] >= 100)
      ready = 1;
    else
      ready = $urandom_range(99) < ready_percent[p];
    np_ready[p] <= ready;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    since_release = core_rst_n ? since_release + 1 : 0;
    if (measuring)
      window_cycles++;
    for (int p = 0; p < PORTS; p++)
      port_cycle(p);
    if (cycle == watchdog_limit) begin
      bench_fail($sformatf("watchdog: run still going after %0d core cycles", cycle));
      finish_run();
    end
  end

  // A failing run stops soon, so that fault injection costs little time, unless +keep_going is given.
  longint fail_cycle = 0;
  always @(posedge core_clk) begin
    if (fail_count > 0 && fail_cycle == 0)
      fail_cycle = cycle;
    if (fail_cycle != 0 && cycle > fail_cycle + 300 && !$test$plusargs("keep_going"))
      finish_run();
  end

  // ADDRESSES

  function automatic logic [15:0] reg_addr(int p, int word);
    return 16'h4000 + 16'(p) * 16'h1000 + 16'(word) * 16'd4;
  endfunction

  function automatic logic [15:0] counter_addr(int p, int c, int kind, int half);
    return 16'h8000 + 16'(p) * 16'h400 + 16'(c) * 16'h20 + 16'(kind) * 16'd8 + 16'(half) * 16'd4;
  endfunction

  localparam int CHAN_CTRL = 'h000;
  localparam int CHAN_LEN = 'h020;
  localparam int THRESH = 'h040;
  localparam int STATUS_TIMING = 'h041;
  localparam int QUEUE_HIGH = 'h042;
  localparam int PORT_INFO = 'h043;
  localparam int CALENDAR = 'h060;
  localparam logic [31:0] QUEUE_HIGH_RESET = 32'd32;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h5334_5258;

  // AHB ACCESS

  // Block registers answer with at most one wait state.
  task automatic check_block_waits(logic [15:0] addr, int id);
    if (addr < 16'h000c && ahb.wait_states(id) > 1)
      bench_fail($sformatf("AHB access at %h took %0d wait states", addr, ahb.wait_states(id)));
  endtask

  task automatic expect_read(logic [15:0] addr, output logic [31:0] data, input string what);
    int code;
    int id;
    ahb.issue(1, 0, addr, 32'd0, id);
    ahb.collect(id, data, code);
    if (code != OKAY)
      bench_fail($sformatf("AHB read of %s at %h answered %0d, expected OKAY", what, addr, code));
    check_block_waits(addr, id);
  endtask

  task automatic expect_write(logic [15:0] addr, logic [31:0] data, string what);
    int code;
    int id;
    logic [31:0] unused;
    ahb.issue(1, 1, addr, data, id);
    ahb.collect(id, unused, code);
    if (code != OKAY)
      bench_fail($sformatf("AHB write of %s at %h answered %0d, expected OKAY", what, addr, code));
    check_block_waits(addr, id);
  endtask

  task automatic expect_error(bit write, logic [15:0] addr, string what, input logic [2:0] size = 3'd2);
    int id;
    int code;
    logic [31:0] data;
    ahb.issue(1, write, addr, 32'h1234_5678, id, 2'b10, size);
    ahb.collect(id, data, code);
    if (code != ERROR)
      bench_fail($sformatf("AHB %s of %s at %h answered %0d, expected ERROR", write ? "write" : "read", what, addr, code));
  endtask

  task automatic reg_write(int p, int word, logic [31:0] value);
    expect_write(reg_addr(p, word), value, $sformatf("port %0d register %h", p, word));
  endtask

  task automatic reg_read(int p, int word, output logic [31:0] value);
    expect_read(reg_addr(p, word), value, $sformatf("port %0d register %h", p, word));
  endtask

  task automatic reg_check(int p, int word, logic [31:0] expected);
    logic [31:0] value;
    reg_read(p, word, value);
    if (value !== expected)
      bench_fail($sformatf("port %0d register %h reads %h, expected %h", p, word, value, expected));
  endtask

  // Reads a 64-bit counter as its low word followed at once by its high word.
  task automatic read_counter(int p, int c, int kind, output longint value, output int code);
    int low_id;
    int high_id;
    int high_code;
    logic [31:0] low;
    logic [31:0] high;
    ahb.issue(1, 0, counter_addr(p, c, kind, 0), 32'd0, low_id);
    ahb.issue(1, 0, counter_addr(p, c, kind, 1), 32'd0, high_id);
    ahb.collect(low_id, low, code);
    ahb.collect(high_id, high, high_code);
    if (high_code > code)
      code = high_code;
    value = {high, low};
  endtask

  // CONFIGURATION

  task automatic set_channel(int p, int c, bit enable, bit mark);
    reg_write(p, CHAN_CTRL + c, {30'd0, mark, enable});
    model[p].set_enable(c, enable);
    model[p].set_mark(c, mark);
  endtask

  task automatic set_length(int p, int c, int minimum, int maximum);
    reg_write(p, CHAN_LEN + c, {2'b00, 14'(maximum), 2'b00, 14'(minimum)});
    model[p].set_length(c, minimum, maximum);
  endtask

  task automatic set_all_lengths(int minimum, int maximum);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_length(p, c, minimum, maximum);
  endtask

  // RESET AND START

  // Resets change by nonblocking assignments, so that no flop behind a clock gate sees them early
  // when they change on a clock edge.
  task automatic core_reset_enter();
    core_rst_n <= 0;
    for (int p = 0; p < PORTS; p++) begin
      port_feed[p] = 0;
      sink_check[p] = 0;
      phy[p].reset();
      phy[p].epoch++;
      model[p].reset();
      rx_packet[p] = null;
      for (int c = 0; c < MAX_CHANNELS; c++)
        for (int k = 0; k < 3; k++)
          seen[p][c][k] = 0;
    end
  endtask

  // Status passes seen while the reset was still on its way in are forgotten at the release. From then
  // on fs_stat must hold 2'b11 until a framing word starts the first full pass.
  task automatic core_reset_leave();
    core_rst_n <= 1;
    core_release = $realtime;
    reset_done = 1;
    for (int p = 0; p < PORTS; p++) begin
      phy[p].reset();
      phy[p].check_framing = 1;
      sink_check[p] = 1;
    end
  endtask

  function automatic real reset_length();
    return 16.0 * ((core_period > FAB_PERIOD) ? core_period : FAB_PERIOD) + 0.5;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(input int limit = 3000);
    logic [31:0] status;
    int code;
    int tries;
    tries = 0;
    do begin
      ahb.read(ADDR_STATUS, status, code);
      tries++;
      if (tries > limit) begin
        bench_fail($sformatf("STATUS still %h after %0d reads", status, limit));
        return;
      end
    end while (code != OKAY || status[1:0] !== 2'b00);
  endtask

  task automatic wait_synced();
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++)
      while (!port_feed[p]) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000) begin
          bench_fail($sformatf("port %0d fs_stat shows no valid status pass", p));
          return;
        end
      end
  endtask

  task automatic read_channels();
    logic [31:0] info;
    reg_read(0, PORT_INFO, info);
    channels = info[7:0];
    if ($isunknown(info[7:0]) || channels < 8 || channels > 24) begin
      bench_fail($sformatf("PORT_INFO reports %0d channels", channels));
      channels = 16;
    end
    slots = (channels > 16) ? channels : 16;
    for (int p = 0; p < PORTS; p++) begin
      reg_check(p, PORT_INFO, {10'd0, 6'd0, 8'(PAGES), 8'(channels)});
      model[p].channels = channels;
      phy[p].slots = slots;
    end
  endtask

  // A random start runs the design from its power-up state, with noise on the PHY inputs, before both
  // resets are applied at their minimum length.
  task automatic start_up(input bit random_start = 0);
    // The resets fall a few cycles after time 0, so that every asynchronous reset sees its edge.
    wait_cycles(4);
    if (random_start) begin
      noise = 1;
      wait_cycles($urandom_range(20, 80));
    end
    core_reset_enter();
    fab_rst_n <= 0;
    #(reset_length());
    noise = 0;
    fab_rst_n <= 1;
    core_reset_leave();
    ahb.enabled = 1;
    wait_ready();
    read_channels();
    wait_synced();
  endtask

  // TRAFFIC HELPERS

  task automatic wait_sent(int limit);
    longint start;
    int left;
    start = cycle;
    do begin
      @(posedge core_clk);
      left = 0;
      for (int p = 0; p < PORTS; p++)
        left += phy[p].queued_words();
      if (cycle - start > limit) begin
        bench_fail($sformatf("PHY sources still hold %0d words after %0d cycles", left, limit));
        return;
      end
    end while (left != 0);
  endtask

  // Waits until every port has sent its scripted words, which ignore the status.
  task automatic wait_script(int limit);
    longint start;
    int left;
    start = cycle;
    do begin
      @(posedge core_clk);
      left = 0;
      for (int p = 0; p < PORTS; p++)
        left += phy[p].script.size();
      if (cycle - start > limit) begin
        bench_fail($sformatf("PHY sources still hold %0d scripted words after %0d cycles", left, limit));
        return;
      end
    end while (left != 0);
  endtask

  // Waits until every port has sent its traffic, delivered what is awaited, and holds no page or descriptor.
  task automatic wait_quiet(int limit);
    longint start;
    int awaited;
    bit empty;
    logic [31:0] info;
    start = cycle;
    wait_sent(limit);
    do begin
      wait_cycles(16);
      awaited = 0;
      for (int p = 0; p < PORTS; p++)
        awaited += model[p].awaited();
      if (cycle - start > limit) begin
        bench_fail($sformatf("%0d packets still awaited after %0d cycles", awaited, limit));
        return;
      end
    end while (awaited != 0);
    do begin
      empty = 1;
      for (int p = 0; p < PORTS; p++) begin
        reg_read(p, PORT_INFO, info);
        if (info[15:8] !== PAGES || info[21:16] !== 0)
          empty = 0;
      end
      if (cycle - start > limit) begin
        bench_fail($sformatf("store not empty after %0d cycles: PORT_INFO %h", limit, info));
        return;
      end
    end while (!empty);
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++)
      if (rx_packet[p] != null)
        bench_fail($sformatf("port %0d stopped inside a packet of channel %0d", p, rx_packet[p].chan));
  endtask

  // COUNTERS

  task automatic poll_counters();
    longint value;
    int code;
    int p;
    int c;
    int kind;
    polling_active = 1;
    while (polling) begin
      p = $urandom_range(PORTS - 1);
      c = $urandom_range(channels - 1);
      kind = $urandom_range(2);
      read_counter(p, c, kind, value, code);
      if (code == ABORTED || !core_rst_n)
        continue;
      if (code != OKAY) begin
        bench_fail($sformatf("counter read port %0d chan %0d kind %0d answered %0d", p, c, kind, code));
        continue;
      end
      if ($isunknown(value))
        bench_fail($sformatf("counter port %0d chan %0d kind %0d reads %h", p, c, kind, value));
      else if (value < seen[p][c][kind])
        bench_fail($sformatf("counter port %0d chan %0d kind %0d went back from %0d to %0d",
                             p, c, kind, seen[p][c][kind], value));
      seen[p][c][kind] = value;
      polls++;
    end
    polling_active = 0;
  endtask

  task automatic start_polling();
    polling = 1;
    fork
      poll_counters();
    join_none
  endtask

  task automatic stop_polling();
    polling = 0;
    while (polling_active)
      @(posedge fab_clk);
  endtask

  // Compares every counter of every port with the model, once the delta counters have drained.
  task automatic check_counters(input bit full = 0);
    longint value;
    longint expected;
    int code;
    while (cycle - last_word_cycle < 2000)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      model[p].finish();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        for (int kind = 0; kind < 3; kind++) begin
          if (full) begin
            read_counter(p, c, kind, value, code);
          end else begin
            logic [31:0] low;
            ahb.read(counter_addr(p, c, kind, 0), low, code);
            value = low;
          end
          expected = model[p].counter(c, kind);
          if (code != OKAY)
            bench_fail($sformatf("counter port %0d chan %0d kind %0d answered %0d", p, c, kind, code));
          else if (value !== expected)
            bench_fail($sformatf("counter port %0d chan %0d %s is %0d, expected %0d", p, c,
                                 kind == 0 ? "packets" : kind == 1 ? "bytes" : "discards", value, expected));
          if (seen[p][c][kind] > expected)
            bench_fail($sformatf("counter port %0d chan %0d kind %0d was read as %0d, above its final %0d",
                                 p, c, kind, seen[p][c][kind], expected));
        end
  endtask

  task automatic report_traffic();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d words in, %0d packets out in %0d words, %0d discards, %0d lost, %0d dropped uncounted",
               p, model[p].accepted_words, model[p].delivered_packets, model[p].delivered_words,
               model[p].definite_discards, model[p].lost_packets, model[p].dropped_uncounted);
  endtask

  // STATUS OBSERVATION

  task automatic wait_pass(int p);
    int previous;
    int waited;
    previous = phy[p].passes;
    waited = 0;
    while (phy[p].passes == previous) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        bench_fail($sformatf("port %0d fs_stat gave no status pass for %0d cycles", p, waited));
        return;
      end
    end
  endtask

  // Waits for the next pass whose DIP-2 word has arrived, whether it matched or not.
  task automatic wait_received(int p);
    int previous;
    int waited;
    previous = phy[p].received_passes;
    waited = 0;
    while (phy[p].received_passes == previous) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        bench_fail($sformatf("port %0d fs_stat gave no DIP-2 word for %0d cycles", p, waited));
        return;
      end
    end
  endtask

  function automatic int slots_with(int p, logic [1:0] code);
    int total;
    total = 0;
    for (int s = 0; s < slots; s++)
      if (phy[p].last_pass[s] === code)
        total++;
    return total;
  endfunction

  // THROUGHPUT

  function automatic real port_gbps(int p);
    if (window_cycles == 0)
      return 0.0;
    return busy_cycles[p] * 128.0 / (window_cycles * core_period);
  endfunction

  // Packet bytes that the port took into packets at its PHY pins, over the window.
  function automatic real port_in_gbps(int p);
    if (window_cycles == 0)
      return 0.0;
    return input_bytes[p] * 8.0 / (window_cycles * core_period);
  endfunction

  function automatic real slowest_gbps();
    real slowest;
    slowest = port_gbps(0);
    for (int p = 1; p < PORTS; p++)
      if (port_gbps(p) < slowest)
        slowest = port_gbps(p);
    return slowest;
  endfunction

  function automatic bit all_channels_sending(int used);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < used; c++)
        if (phy[p].queued_on(c) == 0)
          return 0;
    return 1;
  endfunction

  function automatic int sending_ports();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      if (phy[p].queued_words() > 0)
        total++;
    return total;
  endfunction

  function automatic bit all_delivered(int used);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < used; c++)
        if (model[p].good_packets[c] == 0)
          return 0;
    return 1;
  endfunction

  // The window opens once every channel of every port has delivered a packet, when every channel has
  // opened and closed a packet and the store holds its steady mix of open and queued pages. It closes
  // when the first channel of any port runs out of packets, since fewer channels then share the link
  // and the source starts to run out of credit.
  task automatic measure_window(int used, int limit, output realtime opened, output realtime closed);
    longint start;
    start = cycle;
    while (!all_delivered(used) && cycle - start < limit)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      busy_cycles[p] = 0;
      input_cycles[p] = 0;
      input_bytes[p] = -model[p].stored_bytes;
    end
    window_cycles = 0;
    measuring = 1;
    opened = $realtime;
    while (all_channels_sending(used) && cycle - start < limit)
      @(posedge core_clk);
    measuring = 0;
    closed = $realtime;
    for (int p = 0; p < PORTS; p++)
      input_bytes[p] += model[p].stored_bytes;
    $display("window: %0d cycles from %.1f ns to %.1f ns, from the first time every channel of every port had delivered a packet to the first time a channel ran out of packets",
             window_cycles, opened, closed);
  endtask

  // WORKLOAD

  task automatic run_workload();
    int used;
    real gbps;
    real in_gbps;                      // slowest port's accepted input rate
    realtime opened;
    realtime closed;
    watchdog_limit = 60000;
    start_up();
    used = (channels < 16) ? channels : 16;
    set_all_lengths(1, 448);
    start_polling();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 360 / used; i++)
        for (int c = 0; c < used; c++)
          phy[p].add_packet(c, $urandom_range(64, 448));

    // The NP side holds np_ready low at the start, as after any pause of the NP core. A store-and-forward
    // port keeps its output busy only while a finished packet waits to be read, and this backlog covers
    // the swings in the number of words held by the open packets. The stall lasts three cycles for each
    // page that the reservations of 448-byte packets leave free, so the pool never nears its limit and
    // the sources, which may start a packet on the status of an open one, lose no packet.
    for (int p = 0; p < PORTS; p++) begin
      phy[p].strict = 0;
      stall_until[p] = cycle + 3 * (PAGES - 7 * used);
    end
    wait_cycles(3 * (PAGES - 7 * used) + 20);
    idle_check = 1;

    measure_window(used, 20000, opened, closed);
    gbps = slowest_gbps();
    in_gbps = port_in_gbps(0);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d of %0d window cycles busy, %.3f Gb/s, %0d input words, %.3f Gb/s taken in", p, busy_cycles[p],
               window_cycles, port_gbps(p), input_cycles[p], port_in_gbps(p));
      if (port_in_gbps(p) < in_gbps)
        in_gbps = port_in_gbps(p);
    end
    $display("FIGURE port_gbps %.3f", gbps);
    $display("FIGURE port_in_gbps %.3f", in_gbps);
    $display("FIGURE window_start_ns %.1f", opened);
    $display("FIGURE window_end_ns %.1f", closed);
    if (gbps < 15.1)
      bench_fail($sformatf("slowest port delivers %.3f Gb/s, below 15.1", gbps));

    wait_quiet(20000);
    idle_check = 0;
    stop_polling();
    $display("%0d counter reads during traffic", polls);
    check_counters();
  endtask

  // SHORT PACKETS

  task automatic run_short_packets();
    int used;
    real output_gbps;
    real input_gbps;
    realtime opened;
    realtime closed;
    watchdog_limit = 60000;
    start_up();
    used = (channels < 16) ? channels : 16;
    set_all_lengths(1, 64);
    start_polling();
    idle_check = 1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 60; i++)
        for (int c = 0; c < used; c++)
          phy[p].add_packet(c, $urandom_range(1) ? 64 : 16);

    // A reader may not idle while a finished packet waits, which the idle check enforces on every cycle.
    // The rates themselves also depend on the status loop, since a one-word packet closes its channel's
    // admission at once, so they are reported.
    measure_window(used, 20000, opened, closed);
    output_gbps = slowest_gbps();
    input_gbps = 128.0 * input_cycles[0] / (window_cycles * core_period);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d of %0d window cycles busy, %.3f Gb/s, %0d input words", p, busy_cycles[p], window_cycles,
               port_gbps(p), input_cycles[p]);
      if (128.0 * input_cycles[p] / (window_cycles * core_period) < input_gbps)
        input_gbps = 128.0 * input_cycles[p] / (window_cycles * core_period);
    end
    $display("short packets: slowest port takes %.3f Gb/s and delivers %.3f Gb/s", input_gbps, output_gbps);

    wait_quiet(20000);
    idle_check = 0;
    stop_polling();
    $display("%0d counter reads during traffic", polls);
    check_counters();
  endtask

  // IDLE

  // Watches the offers of idle ports. With every channel eligible the pool fills with reservations, so
  // every port must reach exactly the number of offers that fit, and every channel must get one. Once
  // the pool has been full, a lapsing offer must be replaced soon: its hold, the pointer's wait for the
  // pool and the status word take under eight passes.
  task automatic watch_offers(int length, int limit);
    int offers;
    int target;
    int most [PORTS];
    int short_run [PORTS];
    int handled [PORTS];
    bit offered [PORTS][MAX_CHANNELS];
    longint start;
    target = (channels < limit) ? channels : limit;
    for (int p = 0; p < PORTS; p++) begin
      most[p] = 0;
      short_run[p] = 0;
      handled[p] = phy[p].passes;
      for (int c = 0; c < MAX_CHANNELS; c++)
        offered[p][c] = 0;
    end
    start = cycle;
    while (cycle - start < length) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (phy[p].passes == handled[p])
          continue;
        handled[p] = phy[p].passes;
        offers = slots_with(p, STARVING);
        if (offers > most[p])
          most[p] = offers;
        short_run[p] = (most[p] >= target && offers < target) ? short_run[p] + 1 : 0;
        if (short_run[p] == 8)
          bench_fail($sformatf("port %0d offers only %0d idle channels for 8 passes, the pool holds %0d", p, offers, target));
        if (offers > limit)
          bench_fail($sformatf("port %0d offers %0d idle channels at once, the pool holds %0d", p, offers, limit));
        if (slots_with(p, HUNGRY) != 0)
          bench_fail($sformatf("port %0d reports an idle channel hungry", p));
        for (int s = 0; s < slots; s++)
          if (phy[p].last_pass[s] === STARVING)
            offered[p][s] = 1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (most[p] != target)
        bench_fail($sformatf("port %0d offered at most %0d idle channels at once, the pool holds %0d", p, most[p], limit));
      for (int c = 0; c < channels; c++)
        if (!offered[p][c])
          bench_fail($sformatf("port %0d channel %0d was never offered while idle, so a source that obeys the status could not start a packet on it", p, c));
    end
    $display("idle: at most %0d channels offered at once on port 0, %0d fit", most[0], limit);
  endtask

  task automatic run_idle();
    realtime opened;
    realtime closed;
    logic [31:0] info;
    watchdog_limit = 30000;
    start_up();

    // With the default maximum of 1,518 bytes a reservation is 24 pages, so 5 fit in the pool. The
    // bench stays off the AHB here, so that this part gives the idle activity.
    opened = $realtime;
    watch_offers(3000, PAGES / 24);
    closed = $realtime;
    $display("FIGURE idle_start_ns %.1f", opened);
    $display("FIGURE idle_end_ns %.1f", closed);

    // A maximum of 2,048 bytes makes reservations of 32 pages, which fill the pool exactly four times.
    set_all_lengths(1, 2048);
    wait_cycles(400);
    watch_offers(2000, PAGES / 32);

    for (int p = 0; p < PORTS; p++) begin
      reg_read(p, PORT_INFO, info);
      if (info[15:8] !== PAGES || info[21:16] !== 0)
        bench_fail($sformatf("port %0d PORT_INFO %h after idle", p, info));
    end
    check_counters();
  endtask

  // ERRORS

  // Sends words of one channel on consecutive cycles, ahead of the interleaved traffic.
  task automatic script_packet(int p, int c, int length, bit abort = 0, int dip4_word = -1,
                               bit with_sop = 1, bit with_eop = 1);
    phy_word_t words[$];
    phy[p].build(c, length, words, abort, dip4_word, with_sop, with_eop);
    phy[p].add_script(words);
  endtask

  task automatic script_gap(int p, int count);
    phy_word_t words[$];
    repeat (count)
      words.push_back('0);
    phy[p].add_script(words);
  endtask

  task automatic queue_words(int p, int c, int length, bit abort = 0, int dip4_word = -1,
                             bit with_sop = 1, bit with_eop = 1);
    phy_word_t words[$];
    phy[p].build(c, length, words, abort, dip4_word, with_sop, with_eop);
    foreach (words[i])
      phy[p].packets[c].push_back(words[i]);
  endtask

  // Scripted traffic ignores the status. QUEUE_HIGH at 0 stops every offer, and once the offers made
  // before have lapsed no channel holds a reservation. A small maximum then leaves the pool room to admit
  // every SOP of a channel without a reservation, so no packet is refused.
  task automatic stop_offers(int maximum);
    for (int p = 0; p < PORTS; p++) begin
      phy[p].obey_status = 0;
      reg_write(p, QUEUE_HIGH, 0);
    end
    set_all_lengths(1, maximum);
    wait_cycles(100);
  endtask

  // EOP word at the pins to the packet's first np_valid, with the reader idle and the queue empty.
  task automatic check_latency(int c, int length);
    longint latency;
    for (int p = 0; p < PORTS; p++)
      script_packet(p, c, length);
    wait_sent(100);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      latency = last_sop_out_cycle[p] - last_eop_cycle[p] - 1;
      if (latency < 0 || latency > 9)
        bench_fail($sformatf("port %0d: %0d-byte packet left %0d cycles after its EOP, limit 9", p, length, latency));
    end
  endtask

  task automatic run_errors();
    watchdog_limit = 40000;
    start_up();
    stop_offers(512);
    check_latency(7, 16);
    check_latency(6, 80);
    check_latency(7, 256);

    // WORDS ON CONSECUTIVE CYCLES
    for (int p = 0; p < PORTS; p++) begin
      set_channel(p, 4, 1, 1);

      // one-word packets back to back on one channel, then across channels
      for (int i = 0; i < 8; i++)
        script_packet(p, 0, $urandom_range(1, 16));
      for (int i = 0; i < 12; i++)
        script_packet(p, 1 + i % 3, $urandom_range(1, 16));

      // one-word packet inside an open packet, under both policies
      script_packet(p, 4, 32, 0, -1, 1, 0);
      script_packet(p, 4, 16);
      script_packet(p, 4, 50);
      script_packet(p, 5, 32, 0, -1, 1, 0);
      script_packet(p, 5, 5);
      script_packet(p, 5, 16);
    end
    wait_quiet(10000);

    // both policies on every channel
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_channel(p, c, 1, 1);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++) begin
        script_packet(p, c, 40, 1);
        script_packet(p, c, 24);
      end
    wait_quiet(10000);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_channel(p, c, 1, 0);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++) begin
        script_packet(p, c, 40, 1);
        script_packet(p, c, 24);
      end
    wait_quiet(10000);

    // INTERLEAVED CASES
    for (int p = 0; p < PORTS; p++) begin
      set_channel(p, 4, 1, 0);
      set_length(p, 1, 64, 256);
      set_length(p, 2, 64, 256);
      set_channel(p, 2, 1, 1);
      set_channel(p, 3, 0, 0);
      set_channel(p, 6, 1, 1);

      // length, abort and DIP-4 under the discard policy
      queue_words(p, 1, 32);
      queue_words(p, 1, 64);
      queue_words(p, 1, 256);
      queue_words(p, 1, 257);
      queue_words(p, 1, 300);
      queue_words(p, 1, 100, 1);
      queue_words(p, 1, 100, 0, 2);
      queue_words(p, 1, 1);
      queue_words(p, 1, 80);

      // the same under the mark policy, which must reach the maximum check too
      queue_words(p, 2, 32);
      queue_words(p, 2, 300);
      queue_words(p, 2, 100, 1);
      queue_words(p, 2, 100, 0, 0);
      queue_words(p, 2, 64);

      // disabled channel
      queue_words(p, 3, 40);
      queue_words(p, 3, 16);
      queue_words(p, 3, 200);

      // words outside a packet between good packets
      queue_words(p, 4, 100);
      queue_words(p, 4, 48, 0, -1, 0, 0);
      queue_words(p, 4, 16, 0, -1, 0, 1);
      queue_words(p, 4, 48);

      // SOP inside an open multi-word packet
      queue_words(p, 5, 48, 0, -1, 1, 0);
      queue_words(p, 5, 64);
      queue_words(p, 5, 20);
      queue_words(p, 6, 48, 0, -1, 1, 0);
      queue_words(p, 6, 64);
      queue_words(p, 6, 33);

      // channels without a context among good packets
      queue_words(p, 7, 64);
      queue_words(p, channels, 40);
      queue_words(p, 31, 16);
      queue_words(p, 7, 48);
    end

    wait_quiet(20000);
    check_counters();
  endtask

  // OVERFLOW

  task automatic run_overflow();
    logic [31:0] info;
    int most_queued [PORTS];
    int waited;
    longint sops [PORTS];
    longint stall_start;
    watchdog_limit = 150000;
    start_up();

    // every channel with a 1,518-byte packet at once, then a mix up to 1,518 bytes
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels && c < 16; c++) begin
        phy[p].add_packet(c, 1518);
        phy[p].add_packet(c, $urandom_range(64, 1518));
      end
    wait_quiet(40000);
    $display("overflow: 1,518-byte packets done at cycle %0d", cycle);

    // an over-length packet among good traffic on the other channels
    for (int p = 0; p < PORTS; p++) begin
      phy[p].add_packet(0, 9000);
      for (int i = 0; i < 4; i++)
        for (int c = 1; c < channels && c < 16; c++)
          phy[p].add_packet(c, $urandom_range(64, 1518));
    end
    wait_quiet(40000);
    $display("overflow: over-length packet done at cycle %0d", cycle);

    // Packets at their channel's maximum use every page reserved for them, and random reader stalls
    // keep the pool full, so a reservation granted twice shows as a packet that runs out of pages. In
    // the last pass two channels ignore the status. Their packets may be refused, but what they are
    // admitted must come out of the pool and never out of another channel's reservation.
    fill_pool(1518, 24, 0);
    fill_pool(2048, 16, 0);
    fill_pool(2752, 12, 0);
    fill_pool(1518, 24, 1);

    // reader blocked inside a 1,518-byte packet while 64-byte packets arrive behind it
    for (int p = 0; p < PORTS; p++) begin
      model[p].allow_loss = 1;
      for (int c = 1; c < channels && c < 16; c++)
        set_length(p, c, 1, 64);
      if (p < 2)
        reg_write(p, QUEUE_HIGH, 16);
      sops[p] = np_sops[p];
      phy[p].add_packet(0, 1518);
    end
    waited = 0;
    while (np_sops[0] == sops[0] || np_sops[1] == sops[1] || np_sops[2] == sops[2] || np_sops[3] == sops[3]) begin
      wait_cycles(1);
      waited++;
      if (waited > 5000) begin
        bench_fail("the 1,518-byte packet never reached the NP side");
        break;
      end
    end
    wait_cycles(10);
    stall_start = cycle;
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 3000;
      for (int i = 0; i < 8; i++)
        for (int c = 1; c < channels && c < 16; c++)
          phy[p].add_packet(c, 64);
    end
    // Offers stop at QUEUE_HIGH, and the packets already started fill the queue further. Ports left at
    // QUEUE_HIGH 32 must fill all 32 entries through their reservations.
    for (int p = 0; p < PORTS; p++)
      most_queued[p] = 0;
    while (cycle < stall_start + 2900)
      for (int p = 0; p < PORTS; p++) begin
        reg_read(p, PORT_INFO, info);
        if (info[21:16] > most_queued[p])
          most_queued[p] = info[21:16];
      end
    for (int p = 0; p < PORTS; p++) begin
      $display("overflow: port %0d queue held up to %0d descriptors while the reader was blocked", p, most_queued[p]);
      if (most_queued[p] > 32 || most_queued[p] < ((p >= 2) ? 32 : 16))
        bench_fail($sformatf("port %0d queue reached %0d descriptors behind the blocked reader", p, most_queued[p]));
    end
    wait_quiet(40000);
    for (int p = 0; p < PORTS; p++) begin
      model[p].allow_loss = 0;
      reg_write(p, QUEUE_HIGH, QUEUE_HIGH_RESET);
    end
    fill_queue(1);
    fill_queue(0);
    check_counters();
  endtask

  task automatic fill_pool(int length, int count, bit rogue);
    longint stall_at [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, length);
        phy[p].ignore_status[c] = rogue && (c == 1 || c == channels - 1);
        model[p].lossy[c] = rogue && (c == 1 || c == channels - 1);
      end
      ready_percent[p] = 90;
      stall_at[p] = cycle + $urandom_range(100, 800);
    end
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < count; i++)
        phy[p].add_packet(i % channels, length);
    while (sending_ports() > 0 && cycle < watchdog_limit - 20000) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (cycle == stall_at[p]) begin
          stall_until[p] = cycle + $urandom_range(100, 400);
          stall_at[p] = stall_until[p] + $urandom_range(200, 800);
        end
    end
    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = 100;
    wait_quiet(40000);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, 1518);
        phy[p].ignore_status[c] = 0;
        model[p].lossy[c] = 0;
      end
    if (rogue)
      $display("overflow: %0d packets of %0d bytes per port, two channels ignoring the status, done at cycle %0d", count, length, cycle);
    else
      $display("overflow: %0d packets of %0d bytes per port through a full pool done at cycle %0d", count, length, cycle);
  endtask

  // Behind a blocked reader, a source that ignores the status fills the queue with packets that hold no
  // reservation. QUEUE_HIGH at 0 stops the offers, so once the old reservations have lapsed only open
  // packets hold entries. Such an SOP must be admitted while 4 entries or more are left beyond the queued
  // descriptors and the open packets, and it is dropped whole, one discard, once none is left. With 40
  // packets the queue therefore stops within 3 entries of full. With 24 all are taken, and once
  // QUEUE_HIGH is back at 32 the entries left go to offers, which the compliant source fills. Either way
  // the queue ends with exactly 32 committed entries and every channel satisfied, and every SOP of the
  // ignoring source is then dropped and counted once, whatever its verdict. The first pass marks failed
  // packets on every channel. The second has a mix of verdicts, and a disabling write closes a packet
  // that stayed open through the fill into the entry that it holds.

  task automatic fill_queue(bit every_channel);
    logic [31:0] info;
    int held_open = every_channel ? 0 : 1;
    int packets = every_channel ? 40 : 24;
    int filled [PORTS];
    int lost [PORTS];
    int offered;
    bit full;
    longint start;
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, QUEUE_HIGH, 0);
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, 256);
        if (every_channel || c == 2)
          set_channel(p, c, 1, 1);
      end
      stall_until[p] = cycle + 100000;
    end
    wait_cycles(100);

    // The reader keeps a packet longer than its read pipeline, so it takes no other descriptor.
    for (int p = 0; p < PORTS; p++) begin
      script_packet(p, 0, 128);
      if (!every_channel)
        script_packet(p, 5, 160, 0, -1, 1, 0);
    end
    wait_sent(500);
    wait_cycles(20);

    // packets without a reservation, two idle cycles apart so that none is in flight at the next SOP
    for (int p = 0; p < PORTS; p++) begin
      model[p].lossy[1] = 1;
      model[p].lossy[7] = 1;
      lost[p] = model[p].lost_packets;
      for (int i = 0; i < packets; i++) begin
        script_packet(p, (i % 2) ? 7 : 1, $urandom_range(1, 16));
        script_gap(p, 2);
      end
    end
    wait_sent(500);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(p, PORT_INFO, info);
      filled[p] = info[21:16];
      $display("overflow: port %0d queue holds %0d descriptors from a source that ignores the status", p, filled[p]);
      if (every_channel ? (filled[p] < 29 || filled[p] > 32) : filled[p] != packets)
        bench_fail($sformatf("port %0d queue holds %0d descriptors after %0d packets without a reservation", p, filled[p],
                             packets));
      model[p].lossy[1] = 0;
      model[p].lossy[7] = 0;
    end

    // The entries left go to offers, and the compliant source takes each of them with one packet.
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, QUEUE_HIGH, QUEUE_HIGH_RESET);
      for (int i = 0; i < 2; i++)
        for (int c = 0; c < channels; c++)
          if (every_channel || c != 5)
            phy[p].add_packet(c, 136 + (8 * c) % 112, every_channel);
    end
    for (int p = 0; p < PORTS; p++) begin
      start = cycle;
      full = 0;
      while (!full && cycle - start < 3000) begin
        wait_pass(p);
        offered = slots - slots_with(p, SATISFIED);
        if (offered > 32 - filled[p])
          bench_fail($sformatf("port %0d reports %0d channels unsatisfied with %0d entries left", p, offered, 32 - filled[p]));
        reg_read(p, PORT_INFO, info);
        full = (info[21:16] == 32 - held_open);
      end
      if (!full)
        bench_fail($sformatf("port %0d queue holds %0d descriptors once the compliant source has stopped, expected %0d",
                             p, info[21:16], 32 - held_open));
    end

    // a disabling write closes the open packet into the entry that it holds
    if (!every_channel) begin
      for (int p = 0; p < PORTS; p++)
        set_channel(p, 5, 0, 0);
      for (int p = 0; p < PORTS; p++) begin
        script_packet(p, 5, 32, 0, -1, 0, 1);
        script_packet(p, 5, 48);
      end
      wait_script(500);
      for (int p = 0; p < PORTS; p++)
        set_channel(p, 5, 1, 0);
    end

    // a full queue: every channel satisfied and every packet of the ignoring source dropped
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 2; c <= 6; c++)
        model[p].refused[c] = 1;
      if (every_channel) begin
        for (int c = 2; c <= 6; c++)
          script_packet(p, c, 136 + (8 * c) % 112, 1);
      end else begin
        script_packet(p, 2, 40, 1);
        script_packet(p, 3, 200);
        script_packet(p, 4, 144, 1);
        script_packet(p, 6, 16);
        script_packet(p, 5, 64);
      end
      for (int c = 2; c <= 6; c++)
        script_packet(p, c, 16);
    end
    wait_script(500);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(p, PORT_INFO, info);
      if (info[21:16] !== 6'd32)
        bench_fail($sformatf("port %0d queue holds %0d descriptors when full", p, info[21:16]));
      if (phy[p].queued_words() == 0)
        bench_fail($sformatf("port %0d compliant source sent everything into a full queue", p));
      repeat (3) begin
        wait_pass(p);
        if (slots_with(p, SATISFIED) != slots)
          bench_fail($sformatf("port %0d reports %0d channels unsatisfied with the queue full", p,
                               slots - slots_with(p, SATISFIED)));
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < channels; c++)
        model[p].refused[c] = 0;
      stall_until[p] = cycle;
    end
    wait_quiet(20000);
    for (int p = 0; p < PORTS; p++) begin
      model[p].finish();
      if (model[p].lost_packets - lost[p] != packets - filled[p])
        bench_fail($sformatf("port %0d dropped %0d of %0d packets without a reservation, with %0d of them queued",
                             p, model[p].lost_packets - lost[p], packets, filled[p]));
      for (int c = 0; c < channels; c++)
        set_channel(p, c, 1, 0);
    end
  endtask

  // BACKPRESSURE

  task automatic run_backpressure();
    int percent [3][PORTS] = '{'{50, 85, 25, 95}, '{70, 30, 90, 40}, '{15, 60, 80, 35}};
    longint stall_at [PORTS];
    int length;
    watchdog_limit = 200000;
    start_up();
    set_all_lengths(32, 512);

    // Half the channels mark failed packets, so that marked and discarded packets both go pending when
    // the queue fills. Short packets fill the queue before the pool runs out. The sources start packets
    // on the status of an open packet too, which the pool may refuse near its limit.
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < channels / 2; c++)
        set_channel(p, c, 1, 1);
      model[p].allow_loss = 1;
      phy[p].strict = 0;
    end

    // three rounds of random np_ready with long stalls that fill the completion queue
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        ready_percent[p] = percent[round][p];
        for (int i = 0; i < 12; i++)
          for (int c = 0; c < channels && c < 16; c++) begin
            length = $urandom_range(1) ? $urandom_range(1, 64) : $urandom_range(65, 512);
            phy[p].add_packet(c, length, $urandom_range(7) == 0, $urandom_range(15) == 0 ? $urandom_range((length - 1) / 16) : -1);
          end
        stall_at[p] = cycle + $urandom_range(300, 2000);
      end
      while (sending_ports() > 0 && cycle < watchdog_limit - 20000) begin
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++)
          if (cycle == stall_at[p]) begin
            stall_until[p] = cycle + $urandom_range(600, 1500);
            stall_at[p] = stall_until[p] + $urandom_range(500, 2500);
          end
      end
      for (int p = 0; p < PORTS; p++)
        ready_percent[p] = 100;
      wait_quiet(30000);
    end
    check_counters();
    compliant_backpressure();
  endtask

  // CONFIG

  task automatic check_reset_values(int p, bit full);
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (!full && c != 0 && c != channels - 1 && c != channels)
        continue;
      reg_check(p, CHAN_CTRL + c, (c < channels) ? 32'h1 : 32'h0);
      reg_check(p, CHAN_LEN + c, (c < channels) ? {2'b00, 14'd1518, 2'b00, 14'd1} : 32'h0);
    end
    reg_check(p, THRESH, 32'h0000_0802);
    reg_check(p, STATUS_TIMING, 32'h0100_0040);
    reg_check(p, QUEUE_HIGH, QUEUE_HIGH_RESET);
    for (int s = 0; s < MAX_CHANNELS; s++) begin
      if (!full && s != 1 && s != slots - 1 && s != slots)
        continue;
      reg_check(p, CALENDAR + s, (s < slots) ? s : 0);
    end
  endtask

  task automatic check_field_widths(int p);
    int unlisted [4] = '{'h044, 'h05f, 'h080, 'h3ff};
    reg_write(p, CHAN_CTRL + 3, 32'hffff_ffff);
    reg_check(p, CHAN_CTRL + 3, 32'h0000_0003);
    reg_write(p, CHAN_CTRL + 3, 32'h0000_0001);
    reg_write(p, CHAN_LEN + 3, 32'hffff_ffff);
    reg_check(p, CHAN_LEN + 3, 32'h3fff_3fff);
    reg_write(p, CHAN_LEN + 3, {2'b00, 14'd1518, 2'b00, 14'd1});
    reg_write(p, THRESH, 32'hffff_ffff);
    reg_check(p, THRESH, 32'h0000_ffff);
    reg_write(p, THRESH, 32'h0000_0802);
    reg_write(p, STATUS_TIMING, 32'hffff_ffff);
    reg_check(p, STATUS_TIMING, 32'h03ff_03ff);
    reg_write(p, STATUS_TIMING, 32'h0100_0040);
    reg_write(p, QUEUE_HIGH, 32'hffff_ffff);
    reg_check(p, QUEUE_HIGH, 32'h0000_003f);
    reg_write(p, QUEUE_HIGH, QUEUE_HIGH_RESET);
    reg_write(p, PORT_INFO, 32'h0000_0000);
    reg_check(p, PORT_INFO, {10'd0, 6'd0, 8'(PAGES), 8'(channels)});
    reg_write(p, CALENDAR + 2, 32'hffff_ffff);
    reg_check(p, CALENDAR + 2, 32'h0000_001f);
    reg_write(p, CALENDAR + 2, 32'h0000_0002);
    if (slots < MAX_CHANNELS) begin
      reg_write(p, CALENDAR + slots, 32'h0000_0005);
      reg_check(p, CALENDAR + slots, 32'h0000_0000);
    end
    reg_write(p, CHAN_CTRL + channels, 32'h0000_0003);
    reg_check(p, CHAN_CTRL + channels, 32'h0000_0000);
    reg_write(p, CHAN_LEN + channels, 32'h0100_0001);
    reg_check(p, CHAN_LEN + channels, 32'h0000_0000);
    foreach (unlisted[i]) begin
      reg_write(p, unlisted[i], 32'hffff_ffff);
      reg_check(p, unlisted[i], 32'h0000_0000);
    end
  endtask

  // Checks a run of status passes of one port: slots that must read satisfied, and a code that must show up.
  task automatic watch_status(int p, int passes, bit all_satisfied, logic [1:0] wanted, string what,
                              input logic [1:0] forbidden = 2'b11);
    bit found;
    found = (wanted == FRAMING);
    repeat (passes) begin
      wait_pass(p);
      if (all_satisfied && slots_with(p, SATISFIED) != slots)
        bench_fail($sformatf("port %0d %s: %0d slots not satisfied", p, what, slots - slots_with(p, SATISFIED)));
      if (forbidden != FRAMING && slots_with(p, forbidden) != 0)
        bench_fail($sformatf("port %0d %s: a slot reports %b", p, what, forbidden));
      if (wanted != FRAMING && slots_with(p, wanted) != 0)
        found = 1;
    end
    if (!found)
      bench_fail($sformatf("port %0d %s: no slot reported %b in %0d passes", p, what, wanted, passes));
  endtask

  task automatic watch_slot(int p, int slot, logic [1:0] code, int passes, string what);
    repeat (passes) begin
      wait_pass(p);
      if (phy[p].last_pass[slot] !== code)
        bench_fail($sformatf("port %0d %s: slot %0d reports %b, expected %b", p, what, slot, phy[p].last_pass[slot], code));
    end
  endtask

  task automatic settle(int p);
    repeat (3)
      wait_pass(p);
  endtask

  // Longest run of consecutive passes in which a slot was not satisfied.
  task automatic longest_offer(int p, int passes, output int longest);
    int run [MAX_CHANNELS];
    longest = 0;
    for (int s = 0; s < MAX_CHANNELS; s++)
      run[s] = 0;
    repeat (passes) begin
      wait_pass(p);
      for (int s = 0; s < slots; s++) begin
        run[s] = (phy[p].last_pass[s] !== SATISFIED) ? run[s] + 1 : 0;
        if (run[s] > longest)
          longest = run[s];
      end
    end
  endtask

  task automatic run_config_status();
    int longest;
    int changes;
    logic [31:0] info;

    // Reservations of 4 pages let every channel of port 0 be offered at once, so that the scripted
    // packets below always find their channel OFFERED or the pool free.
    for (int c = 0; c < channels; c++)
      set_length(0, c, 1, 256);

    // thresholds on idle channels
    reg_write(0, THRESH, {16'd0, 8'd8, 8'd0});
    settle(0);
    watch_status(0, 40, 0, HUNGRY, "LOW 0 HIGH 8", STARVING);
    reg_write(0, THRESH, 32'h0000_0000);
    settle(0);
    watch_status(0, 20, 1, FRAMING, "LOW 0 HIGH 0");

    // an open packet is never satisfied on its own count
    script_packet(0, 5, 80, 0, -1, 1, 0);
    wait_cycles(20);
    settle(0);
    watch_slot(0, 5, HUNGRY, 10, "open packet with LOW 0 HIGH 0");
    reg_write(0, THRESH, {16'd0, 8'd0, 8'd3});
    settle(0);
    watch_slot(0, 5, STARVING, 10, "open packet of 2 pages with LOW 3");
    script_packet(0, 5, 32, 0, -1, 0, 1);
    reg_write(0, THRESH, 32'h0000_0802);
    settle(0);
    watch_status(0, 40, 0, STARVING, "default thresholds", HUNGRY);

    // every slot on one channel
    for (int s = 0; s < slots; s++)
      reg_write(0, CALENDAR + s, 3);
    settle(0);
    repeat (30) begin
      wait_pass(0);
      changes = 0;
      for (int s = 1; s < slots; s++)
        if (phy[0].last_pass[s] !== phy[0].last_pass[s - 1])
          changes++;
      if (changes > 1)
        bench_fail("port 0 calendar on channel 3 only: slots of one pass disagree");
    end
    set_channel(0, 3, 0, 0);
    settle(0);
    watch_status(0, 20, 1, FRAMING, "calendar on disabled channel 3");
    set_channel(0, 3, 1, 0);
    watch_status(0, 80, 0, STARVING, "calendar on enabled channel 3");

    // permuted calendar with short offers
    reg_write(0, STATUS_TIMING, {6'd0, 10'd40, 6'd0, 10'd16});
    for (int s = 0; s < slots; s++) begin
      reg_write(0, CALENDAR + s, (5 * s + 1) % slots);
      phy[0].calendar[s] = (5 * s + 1) % slots;
    end
    for (int c = 0; c < 3; c++)
      set_channel(0, c, 0, 0);
    settle(0);
    begin
      bit shown [MAX_CHANNELS];
      for (int s = 0; s < MAX_CHANNELS; s++)
        shown[s] = 0;
      repeat (90) begin
        wait_pass(0);
        for (int s = 0; s < slots; s++) begin
          if (phy[0].calendar[s] < 3 && phy[0].last_pass[s] !== SATISFIED)
            bench_fail($sformatf("port 0 slot %0d of disabled channel %0d reports %b", s, phy[0].calendar[s], phy[0].last_pass[s]));
          if (phy[0].last_pass[s] === STARVING)
            shown[s] = 1;
        end
      end
      for (int s = 0; s < slots; s++)
        if (phy[0].calendar[s] >= 3 && phy[0].calendar[s] < channels && !shown[s])
          bench_fail($sformatf("port 0 slot %0d of channel %0d never offered with the permuted calendar", s, phy[0].calendar[s]));
    end
    longest_offer(0, 40, longest);
    if (longest > 4)
      bench_fail($sformatf("port 0 offers lasted %0d passes with OFFER_CYCLES 40", longest));
    for (int c = 0; c < 3; c++)
      set_channel(0, c, 1, 0);
    for (int s = 0; s < slots; s++) begin
      reg_write(0, CALENDAR + s, s);
      phy[0].calendar[s] = s;
    end

    // a long hold keeps the pool reserved
    reg_write(0, STATUS_TIMING, {6'd0, 10'd16, 6'd0, 10'd1000});
    wait_cycles(350);
    watch_status(0, 30, 1, FRAMING, "HOLD_CYCLES 1000");
    reg_write(0, STATUS_TIMING, 32'h0100_0040);
    wait_cycles(800);
    longest_offer(0, 60, longest);
    if (longest < 10)
      bench_fail($sformatf("port 0 offers lasted only %0d passes with OFFER_CYCLES 256", longest));

    // queue occupancy stops offers; the reader may hold a few packets of its own while np_ready is low
    reg_write(0, QUEUE_HIGH, 6);
    stall_until[0] = cycle + 100000;
    for (int i = 0; i < 10; i++)
      script_packet(0, i % channels, 64);
    wait_cycles(100);
    reg_read(0, PORT_INFO, info);
    if ($isunknown(info) || info[21:16] < 6 || info[21:16] > 10 || info[15:8] > PAGES - info[21:16])
      bench_fail($sformatf("port 0 PORT_INFO %h with ten packets held", info));
    settle(0);
    watch_status(0, 20, 1, FRAMING, "queue at QUEUE_HIGH");
    stall_until[0] = cycle;
    watch_status(0, 30, 0, STARVING, "queue drained");
    reg_write(0, QUEUE_HIGH, QUEUE_HIGH_RESET);

    // A packet that closes while the pool holds every reservation returns its channel to OFFERED.
    for (int c = 0; c < channels; c++)
      set_length(0, c, 1, 448);
    wait_cycles(400);
    for (int c = 0; c < channels; c++) begin
      int waited;
      waited = 0;
      do begin
        wait_pass(0);
        waited++;
      end while (phy[0].last_pass[c] !== STARVING && waited < 40);
      script_packet(0, c, 16);
      wait_cycles(12);
      wait_pass(0);
      watch_slot(0, c, STARVING, 6, "channel after its packet closed");
    end
    for (int c = 0; c < channels; c++)
      set_length(0, c, 1, 1518);
    wait_cycles(400);
  endtask

  // Every slot of every port is written, read back and seen on fs_stat. With a maximum of 64 bytes
  // every idle channel fits an offer, so each slot of an enabled channel must show one, and a slot
  // of a channel at or above CHANNELS must stay satisfied. Each slot moves between the two kinds, so
  // a slot that kept its old channel shows on fs_stat too.
  task automatic check_calendar();
    int map [MAX_CHANNELS];
    bit shown [PORTS][MAX_CHANNELS];
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_length(p, c, 1, 64);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < slots; s++)
        map[s] = (round == 0) ? MAX_CHANNELS - 1 - s : (5 * s + 3) % channels;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < slots; s++) begin
          reg_write(p, CALENDAR + s, map[s]);
          phy[p].calendar[s] = map[s];
        end
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < slots; s++) begin
          reg_read(p, CALENDAR + s, data);
          if (data !== map[s])
            bench_fail($sformatf("port %0d CALENDAR[%0d] reads %h after a write of %0d", p, s, data, map[s]));
        end
      for (int p = 0; p < PORTS; p++) begin
        settle(p);
        for (int s = 0; s < slots; s++)
          shown[p][s] = 0;
      end
      repeat (24) begin
        wait_pass(0);
        for (int p = 0; p < PORTS; p++)
          for (int s = 0; s < slots; s++) begin
            if (map[s] >= channels && phy[p].last_pass[s] !== SATISFIED)
              bench_fail($sformatf("port %0d slot %0d of channel %0d reports %b", p, s, map[s], phy[p].last_pass[s]));
            if (phy[p].last_pass[s] === STARVING)
              shown[p][s] = 1;
          end
      end
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < slots; s++)
          if (map[s] < channels && !shown[p][s])
            bench_fail($sformatf("port %0d slot %0d of channel %0d never showed an offer", p, s, map[s]));
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < slots; s++) begin
        reg_write(p, CALENDAR + s, s);
        phy[p].calendar[s] = s;
      end
      for (int c = 0; c < channels; c++)
        set_length(p, c, 1, 1518);
    end
  endtask

  // Closes against a pool that holds five reservations of 24 pages. Only five channels are enabled, so
  // that all are offered and none waits at the pointer, first the lowest five and then the highest
  // five. A short packet leaves room for its channel's reservation, so the channel must go back to
  // OFFERED and take a packet that starts four cycles after the EOP, or in the very next cycle, although
  // the pool could not admit it without a reservation. Once two of the offers are raised to 2,048 bytes
  // the reservations exceed the pool, and the channel of the next one-word packet must go to IDLE.
  task automatic check_close_admission();
    int offered [PORTS][$];
    int first;
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      phy[p].obey_status = 0;
      reg_write(p, STATUS_TIMING, {6'd0, 10'd1023, 6'd0, 10'd64});
    end
    for (int round = 0; round < 2; round++) begin
      first = (round == 0) ? 0 : channels - 5;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < channels; c++)
          set_channel(p, c, c >= first && c < first + 5, 0);
      for (int p = 0; p < PORTS; p++) begin
        waited = 0;
        do begin
          wait_pass(p);
          waited++;
        end while (slots_with(p, STARVING) != 5 && waited < 60);
        offered[p].delete();
        for (int c = 0; c < channels; c++)
          if (phy[p].last_pass[c] === STARVING)
            offered[p].push_back(c);
        if (offered[p].size() != 5)
          bench_fail($sformatf("port %0d offers %0d of five channels of 24 pages", p, offered[p].size()));
      end

      // Room for the close. The 32-byte packet right after the one-word packet finds its channel
      // OFFERED and is dropped.
      for (int p = 0; p < PORTS; p++)
        foreach (offered[p][i]) begin
          model[p].on_offer[offered[p][i]] = 1;
          script_packet(p, offered[p][i], 16);
          script_gap(p, 3);
          script_packet(p, offered[p][i], 32);
          script_gap(p, 3);
          script_packet(p, offered[p][i], 32);
          script_packet(p, offered[p][i], 32);
          script_packet(p, offered[p][i], 16);
          script_packet(p, offered[p][i], 32);
          script_gap(p, 3);
        end
      wait_sent(400);
      wait_cycles(20);
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < channels; c++)
          model[p].on_offer[c] = 0;
    end

    // reservations above the pool
    for (int p = 0; p < PORTS; p++)
      if (offered[p].size() >= 2) begin
        set_length(p, offered[p][0], 1, 2048);
        set_length(p, offered[p][1], 1, 2048);
      end
    wait_cycles(10);
    for (int p = 0; p < PORTS; p++)
      if (offered[p].size() >= 2)
        script_packet(p, offered[p][0], 16);
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++)
      wait_pass(p);
    repeat (2)
      for (int p = 0; p < PORTS; p++) begin
        wait_pass(p);
        if (offered[p].size() >= 2 && phy[p].last_pass[offered[p][0]] !== SATISFIED)
          bench_fail($sformatf("port %0d channel %0d closing against an over-reserved pool reports %b", p,
                               offered[p][0], phy[p].last_pass[offered[p][0]]));
      end

    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, 1518);
        set_channel(p, c, 1, 0);
      end
      reg_write(p, STATUS_TIMING, 32'h0100_0040);
      phy[p].obey_status = 1;
    end
    wait_cycles(400);
  endtask

  // A close and the offer at the pointer that the pool can hold one at a time. Channel 3 (64 pages) waits
  // at the pointer while a full queue stops every decision, and channel 1 holds an open packet of 40
  // pages. Channel 0 is disabled with a maximum of 8,192 bytes, so that no SOP without a reservation is
  // ever admitted. The reader is released, and channel 1's EOP follows at an offset that moves one cycle
  // per trial. Only a close in the first cycle in which the queue is below QUEUE_HIGH again finds no
  // channel refused at the pointer, and it must go back to OFFERED. Every other close goes to IDLE,
  // because channel 3 is offered first or the queue is still full. A one-word packet on channel 1
  // shortly after the EOP tells the two apart: an OFFERED or HOLD channel takes it, an IDLE one drops it.
  localparam int CLOSING = 1;
  localparam int FILLER = 2;
  localparam int WAITING = 3;

  task automatic precedence_trial(int offset [PORTS], output bit taken [PORTS]);
    int lost [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      set_channel(p, FILLER, 1, 0);
      reg_write(p, QUEUE_HIGH, 16);
    end
    for (int p = 0; p < PORTS; p++) begin
      int waited;
      waited = 0;
      do begin
        wait_pass(p);
        waited++;
      end while ((phy[p].last_pass[CLOSING] === SATISFIED || phy[p].last_pass[FILLER] === SATISFIED) && waited < 40);
      if (waited >= 40)
        bench_fail($sformatf("port %0d channels %0d and %0d not offered before a trial", p, CLOSING, FILLER));
    end

    // the reader holds a packet, one descriptor fills the queue, channel 1 stays open
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 100000;
      reg_write(p, QUEUE_HIGH, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      script_packet(p, FILLER, 128);
      script_packet(p, CLOSING, 2544, 0, -1, 1, 0);
      script_gap(p, 4);
      script_packet(p, FILLER, 16);
    end
    wait_sent(500);
    for (int p = 0; p < PORTS; p++)
      set_channel(p, FILLER, 0, 0);
    wait_cycles(60);

    // release, close and probe
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 12;
      script_gap(p, offset[p]);
      script_packet(p, CLOSING, 16, 0, -1, 0, 1);
      script_gap(p, 8);
      model[p].lossy[CLOSING] = 1;
      script_packet(p, CLOSING, 16);
      lost[p] = model[p].lost_packets;
    end
    wait_sent(200);
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++)
      model[p].lossy[CLOSING] = 0;
    wait_quiet(5000);
    for (int p = 0; p < PORTS; p++) begin
      model[p].finish();
      taken[p] = (model[p].lost_packets == lost[p]);
    end
  endtask

  // The sweep finds the one offset that must be taken. The two offsets after it are tried again, since a
  // pointer channel offered late shows there only in some phases of the offer spacing.
  task automatic check_close_precedence();
    int offset [PORTS];
    bit taken [PORTS];
    int total [PORTS];
    int first [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      phy[p].obey_status = 0;
      reg_write(p, STATUS_TIMING, {6'd0, 10'd1023, 6'd0, 10'd32});
      for (int c = 0; c < channels; c++)
        set_channel(p, c, c == CLOSING || c == FILLER || c == WAITING, 0);
      set_length(p, 0, 1, 8192);
      set_length(p, CLOSING, 1, 2560);
      set_length(p, FILLER, 1, 256);
      set_length(p, WAITING, 1, 4096);
      total[p] = 0;
      first[p] = -1;
    end
    wait_cycles(400);

    for (int trial = 0; trial < 30; trial++) begin
      for (int p = 0; p < PORTS; p++)
        offset[p] = (trial < 24 || first[p] < 0) ? trial % 24 : first[p] + 1 + trial % 2;
      precedence_trial(offset, taken);
      for (int p = 0; p < PORTS; p++)
        if (taken[p]) begin
          total[p]++;
          if (first[p] < 0)
            first[p] = offset[p];
        end
    end

    for (int p = 0; p < PORTS; p++) begin
      $display("close precedence: port %0d took the probe in %0d of 30 trials, first at offset %0d", p, total[p], first[p]);
      if (total[p] != 1)
        bench_fail($sformatf("port %0d: a close against the first decision after a full queue went back to OFFERED in %0d trials, expected exactly one",
                             p, total[p]));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, STATUS_TIMING, 32'h0100_0040);
      reg_write(p, QUEUE_HIGH, QUEUE_HIGH_RESET);
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, 1518);
        set_channel(p, c, 1, 0);
      end
      phy[p].obey_status = 1;
    end
    wait_cycles(400);
  endtask

  // An SOP in HOLD has its reservation and must be taken. Offers of 16 cycles and holds of 200 put every
  // channel in HOLD soon after it is seen offered, and a packet then follows on that channel.
  task automatic check_hold_sop();
    longint due [PORTS][MAX_CHANNELS];
    int left;
    for (int p = 0; p < PORTS; p++) begin
      phy[p].obey_status = 0;
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, 256);
        due[p][c] = -1;
      end
      reg_write(p, STATUS_TIMING, {6'd0, 10'd16, 6'd0, 10'd200});
    end
    wait_cycles(400);
    left = PORTS * channels;
    for (int pass = 0; pass < 60 && left > 0; pass++) begin
      wait_pass(0);
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < channels; c++) begin
          if (due[p][c] < 0 && phy[p].last_pass[c] === STARVING)
            due[p][c] = cycle + 40;
          if (due[p][c] > 0 && cycle >= due[p][c]) begin
            script_packet(p, c, 48);
            due[p][c] = 0;
            left--;
          end
        end
    end
    if (left > 0)
      bench_fail($sformatf("%0d channels never seen offered with OFFER_CYCLES 16", left));
    wait_quiet(5000);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, STATUS_TIMING, 32'h0100_0040);
      for (int c = 0; c < channels; c++)
        set_length(p, c, 1, 1518);
      phy[p].obey_status = 1;
    end
  endtask

  // Packets held behind a stalled reader leave exactly 32 free pages, one reservation of 2,048 bytes.
  // With short offers and holds the channels must then take turns at that reservation, each offered as
  // soon as the pool holds exactly its maxpages. HIGH at 255 keeps the channels that hold pages from
  // reading satisfied while offered. The holds are shortened only once the sources have stopped, since
  // the status loop needs HOLD_CYCLES of 64.
  task automatic check_exact_fit();
    logic [31:0] info;
    bit shown [PORTS][MAX_CHANNELS];
    int tries;
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, THRESH, {16'd0, 8'd255, 8'd2});
      for (int c = 0; c < channels; c++)
        set_length(p, c, 1, 2048);
      stall_until[p] = cycle + 100000;
      for (int i = 0; i < 3; i++)
        phy[p].add_packet(1 + 2 * i, 2048);
    end
    wait_sent(3000);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      tries = 0;
      do begin
        reg_read(p, PORT_INFO, info);
        if (info[15:8] > 32) begin
          int offered;
          offered = -1;
          for (int waited = 0; waited < 40 && offered < 0; waited++) begin
            wait_pass(p);
            for (int c = 0; c < channels; c++)
              if (phy[p].last_pass[c] !== SATISFIED)
                offered = c;
          end
          phy[p].add_packet((offered < 0) ? 0 : offered, 16);
          wait_sent(500);
          wait_cycles(20);
        end
        tries++;
      end while (info[15:8] > 32 && tries < 8);
      if (info[15:8] != 32)
        bench_fail($sformatf("port %0d holds %0d free pages, 32 wanted", p, info[15:8]));
      for (int c = 0; c < channels; c++)
        shown[p][c] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      reg_write(p, STATUS_TIMING, {6'd0, 10'd16, 6'd0, 10'd16});
    repeat (30) begin
      wait_pass(0);
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < channels; c++)
          if (phy[p].last_pass[c] !== SATISFIED)
            shown[p][c] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        if (!shown[p][c])
          bench_fail($sformatf("port %0d channel %0d never offered the last 32 pages in 30 passes", p, c));
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = cycle;
    wait_quiet(10000);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, STATUS_TIMING, 32'h0100_0040);
      reg_write(p, THRESH, 32'h0000_0802);
      for (int c = 0; c < channels; c++)
        set_length(p, c, 1, 1518);
    end
  endtask

  // A disabling write closes an open packet even when no further word of its channel comes, on every
  // channel of every port, and the reader then frees its pages.
  task automatic disable_open_packets();
    logic [31:0] info;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        script_packet(p, c, 48, 0, -1, 1, 0);
    wait_sent(500);
    wait_cycles(10);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_channel(p, c, 0, 0);
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(p, PORT_INFO, info);
      if (info[15:8] !== PAGES || info[21:16] !== 0)
        bench_fail($sformatf("port %0d PORT_INFO %h after disabling every channel with an open packet", p, info));
    end
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_channel(p, c, 1, 0);
  endtask

  task automatic read_settled(int p, int c, int kind, output longint value);
    int code;
    read_counter(p, c, kind, value, code);
    if (code != OKAY)
      bench_fail($sformatf("counter port %0d chan %0d kind %0d answered %0d", p, c, kind, code));
  endtask

  // Each channel in turn is disabled alone with a 144-byte packet open, so the service pointer has to
  // find it among enabled channels and the closed length has bit 7 set. The packet holds three pages,
  // and the free pages show whether the reader got its whole length.
  task automatic disable_each_channel();
    logic [31:0] info;
    longint earlier [PORTS][MAX_CHANNELS][3];
    longint value;
    longint added;

    // counters before
    while (cycle - last_word_cycle < 2000)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        for (int kind = 0; kind < 3; kind++)
          read_settled(p, c, kind, earlier[p][c][kind]);

    for (int c = 0; c < channels; c++) begin
      for (int p = 0; p < PORTS; p++)
        script_packet(p, c, 144, 0, -1, 1, 0);
      wait_sent(500);
      wait_cycles(10);
      for (int p = 0; p < PORTS; p++)
        set_channel(p, c, 0, 0);
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        reg_read(p, PORT_INFO, info);
        if (info[15:8] !== PAGES || info[21:16] !== 0)
          bench_fail($sformatf("port %0d PORT_INFO %h after disabling channel %0d alone with 144 bytes open",
                               p, info, c));
      end

      // delivery after the enable
      for (int p = 0; p < PORTS; p++)
        set_channel(p, c, 1, 0);
      for (int p = 0; p < PORTS; p++)
        script_packet(p, c, 144);
      wait_sent(500);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++)
        if (model[p].awaited() != 0)
          bench_fail($sformatf("port %0d channel %0d: packet after the enable not delivered", p, c));
    end

    // one discard and one packet of 144 bytes each
    while (cycle - last_word_cycle < 2000)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        for (int kind = 0; kind < 3; kind++) begin
          read_settled(p, c, kind, value);
          added = value - earlier[p][c][kind];
          if (added != ((kind == 1) ? 144 : 1))
            bench_fail($sformatf("port %0d chan %0d %s went up by %0d across its disabled close and the packet after",
                                 p, c, kind == 0 ? "packets" : kind == 1 ? "bytes" : "discards", added));
        end
  endtask

  // The disabling write lands while the channel streams a word in every cycle, so in some trial the
  // channel's own word and the close of the open packet meet in one cycle. The packet must close once.
  task automatic disable_streaming();
    int id;
    int code;
    int c;
    logic [31:0] unused;
    for (int trial = 0; trial < 24; trial++) begin
      c = trial % channels;
      script_packet(0, c, 1024);
      wait_cycles(8 + trial % 5);
      ahb.issue(1, 1, reg_addr(0, CHAN_CTRL + c), 32'h0, id);
      ahb.collect(id, unused, code);
      if (code != OKAY)
        bench_fail($sformatf("disabling write answered %0d", code));
      model[0].set_enable(c, 0);
      wait_sent(200);
      set_channel(0, c, 1, 0);
    end
    wait_quiet(10000);
  endtask

  // A channel whose open packet holds all 128 pages reads hungry, since its page count is at or above
  // LOW. Every other channel gets a maximum of 0 bytes and so no reservation, which lets one channel be
  // offered the whole pool. Its 8,192-byte packet waits at 511 words and then ends.
  task automatic check_full_count();
    int c;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < channels; k++)
        set_length(p, k, 1, (k == p) ? 8192 : 0);
    for (int p = 0; p < PORTS; p++) begin
      int waited;
      c = p;
      waited = 0;
      do begin
        wait_pass(p);
        waited++;
      end while (phy[p].last_pass[c] !== STARVING && waited < 40);
      script_packet(p, c, 8176, 0, -1, 1, 0);
    end
    wait_sent(1000);
    wait_cycles(10);
    for (int p = 0; p < PORTS; p++)
      watch_slot(p, p, HUNGRY, 2, "channel holding 128 pages");
    for (int p = 0; p < PORTS; p++)
      script_packet(p, p, 16, 0, -1, 0, 1);
    wait_quiet(5000);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < channels; k++)
        set_length(p, k, 1, 1518);
  endtask

  task automatic run_config_packets();
    stop_offers(256);
    disable_open_packets();
    disable_each_channel();
    disable_streaming();

    // policy switch between packets
    set_length(0, 1, 64, 256);
    set_channel(0, 1, 1, 1);
    script_packet(0, 1, 32);
    wait_cycles(40);
    set_channel(0, 1, 1, 0);
    script_packet(0, 1, 32);
    script_packet(0, 1, 64);
    wait_cycles(40);

    // disabling a channel with an open packet
    script_packet(0, 2, 48, 0, -1, 1, 0);
    wait_cycles(40);
    set_channel(0, 2, 0, 0);
    script_packet(0, 2, 32, 0, -1, 0, 1);
    script_packet(0, 2, 16);
    wait_cycles(20);
    set_channel(0, 2, 1, 0);
    script_packet(0, 2, 40);
    wait_cycles(40);

    // writes against an open packet
    script_packet(0, 3, 80, 0, -1, 1, 0);
    set_channel(0, 4, 1, 1);
    script_packet(0, 4, 80, 0, -1, 1, 0);
    script_packet(0, 5, 32, 0, -1, 1, 0);
    script_packet(0, 6, 32, 0, -1, 1, 0);
    set_length(0, 7, 1, 64);
    script_packet(0, 7, 48, 0, -1, 1, 0);
    wait_cycles(40);
    set_length(0, 3, 1, 64);
    set_length(0, 4, 1, 64);
    set_length(0, 5, 200, 256);
    set_channel(0, 6, 1, 1);
    set_length(0, 7, 1, 256);
    script_packet(0, 3, 48, 0, -1, 0, 1);
    script_packet(0, 4, 48, 0, -1, 0, 1);
    script_packet(0, 5, 32, 0, -1, 0, 1);
    script_packet(0, 6, 32, 1, -1, 0, 1);
    script_packet(0, 7, 152, 0, -1, 0, 1);
    wait_cycles(60);

    // Disabling write near the EOP of the channel's packet: completed or discarded, counted once. The
    // model closes the packet by the order it sees the EOP and the write's end, and allow_loss lets the
    // design discard it earlier than that.
    model[0].allow_loss = 1;
    for (int delay = 0; delay < 24; delay += 2) begin
      int id;
      int code;
      logic [31:0] unused;
      script_packet(0, 6, 48, 0, -1, 1, 0);
      wait_cycles(10);
      ahb.issue(1, 1, reg_addr(0, CHAN_CTRL + 6), 32'h0, id);
      wait_cycles(delay);
      script_packet(0, 6, 16, 0, -1, 0, 1);
      ahb.collect(id, unused, code);
      if (code != OKAY)
        bench_fail($sformatf("disabling write answered %0d", code));
      model[0].set_enable(6, 0);
      wait_cycles(20);
      set_channel(0, 6, 1, 0);
    end
    wait_cycles(40);
    model[0].allow_loss = 0;
  endtask

  task automatic run_config_ahb();
    logic [31:0] data;
    int ids [4];
    logic [31:0] values [4];
    int codes [4];

    expect_read(ADDR_ID, data, "ID");
    if (data !== ID_VALUE)
      bench_fail($sformatf("ID reads %h", data));
    expect_read(ADDR_STATUS, data, "STATUS");
    if (data !== 32'h0)
      bench_fail($sformatf("STATUS reads %h out of reset", data));
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'h0)
      bench_fail($sformatf("SCRATCH reads %h after reset", data));
    expect_write(ADDR_SCRATCH, 32'ha5a5_5a5a, "SCRATCH");
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'ha5a5_5a5a)
      bench_fail($sformatf("SCRATCH reads %h after a write of a5a55a5a", data));
    expect_write(ADDR_ID, 32'h0, "ID");
    expect_write(ADDR_STATUS, 32'hffff_ffff, "STATUS");
    expect_read(ADDR_ID, data, "ID");
    if (data !== ID_VALUE)
      bench_fail($sformatf("ID reads %h after a write", data));
    expect_read(ADDR_STATUS, data, "STATUS");
    if (data !== 32'h0)
      bench_fail($sformatf("STATUS reads %h after a write", data));

    // error responses
    expect_error(0, 16'h000c, "an unmapped block register");
    expect_error(1, 16'h000c, "an unmapped block register");
    expect_error(0, 16'h1000, "an unmapped address");
    expect_error(0, 16'h3ffc, "an unmapped address");
    expect_error(0, 16'h9000, "an unmapped address");
    expect_error(0, 16'hfffc, "an unmapped address");
    expect_error(0, 16'h0002, "an unaligned address");
    expect_error(1, 16'h0009, "an unaligned address");
    expect_error(1, reg_addr(1, THRESH) + 16'd2, "an unaligned port register");
    expect_error(0, ADDR_SCRATCH, "a byte access", 3'd0);
    expect_error(1, ADDR_SCRATCH, "a halfword access", 3'd1);
    expect_error(0, reg_addr(2, THRESH), "a doubleword access", 3'd3);
    expect_error(1, counter_addr(1, 2, 0, 0), "a counter write");
    expect_error(1, counter_addr(3, 0, 2, 1), "a counter write");
    expect_error(0, counter_addr(0, 1, 3, 0), "a counter with k = 3");
    expect_error(0, counter_addr(2, 5, 3, 1), "a counter with k = 3");
    if (channels < MAX_CHANNELS) begin
      expect_read(counter_addr(1, MAX_CHANNELS - 1, 0, 0), data, "a counter above CHANNELS");
      if (data !== 32'h0)
        bench_fail($sformatf("counter of channel 31 reads %h", data));
      expect_read(counter_addr(2, channels, 2, 1), data, "a counter above CHANNELS");
      if (data !== 32'h0)
        bench_fail($sformatf("counter of channel %0d reads %h", channels, data));
    end
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'ha5a5_5a5a)
      bench_fail($sformatf("SCRATCH reads %h after refused accesses", data));

    // IDLE and BUSY transfers while selected
    ahb.issue(1, 0, ADDR_ID, 32'h0, ids[0], 2'b00);
    ahb.issue(1, 1, ADDR_SCRATCH, 32'h0, ids[1], 2'b01);
    ahb.collect(ids[1], data, codes[1]);
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'ha5a5_5a5a)
      bench_fail($sformatf("SCRATCH reads %h after IDLE and BUSY transfers", data));

    // pipelined transfers, an error inside a pipeline, and an incrementing burst
    ahb.issue(1, 1, ADDR_SCRATCH, 32'h1111_2222, ids[0]);
    ahb.issue(1, 0, ADDR_SCRATCH, 32'h0, ids[1]);
    ahb.issue(1, 0, 16'h000c, 32'h0, ids[2]);
    ahb.issue(1, 0, ADDR_ID, 32'h0, ids[3]);
    for (int i = 0; i < 4; i++)
      ahb.collect(ids[i], values[i], codes[i]);
    if (codes[0] != OKAY || codes[1] != OKAY || values[1] !== 32'h1111_2222)
      bench_fail($sformatf("pipelined write and read of SCRATCH gave %0d %0d %h", codes[0], codes[1], values[1]));
    if (codes[2] != ERROR || codes[3] != OKAY || values[3] !== ID_VALUE)
      bench_fail($sformatf("error then read in a pipeline gave %0d, %0d %h", codes[2], codes[3], values[3]));
    ahb.issue(1, 0, ADDR_ID, 32'h0, ids[0], 2'b10, 3'd2, 3'd1);
    ahb.issue(1, 0, ADDR_STATUS, 32'h0, ids[1], 2'b11, 3'd2, 3'd1);
    ahb.issue(1, 0, ADDR_SCRATCH, 32'h0, ids[2], 2'b11, 3'd2, 3'd1);
    for (int i = 0; i < 3; i++)
      ahb.collect(ids[i], values[i], codes[i]);
    if (values[0] !== ID_VALUE || values[1] !== 32'h0 || values[2] !== 32'h1111_2222 ||
        codes[0] != OKAY || codes[1] != OKAY || codes[2] != OKAY)
      bench_fail($sformatf("incrementing burst read %h %h %h", values[0], values[1], values[2]));

    // another slave's transfers, with its wait states holding our next address phase
    ahb.issue(0, 1, ADDR_SCRATCH, 32'hdead_0000, ids[0], 2'b10, 3'd2, 3'd0, 3);
    ahb.issue(1, 1, reg_addr(1, THRESH), 32'h0000_0903, ids[1]);
    ahb.issue(0, 0, ADDR_ID, 32'h0, ids[2], 2'b10, 3'd2, 3'd0, 2);
    ahb.issue(1, 0, reg_addr(1, THRESH), 32'h0, ids[3]);
    for (int i = 0; i < 4; i++)
      ahb.collect(ids[i], values[i], codes[i]);
    if (codes[1] != OKAY || codes[3] != OKAY || values[3] !== 32'h0000_0903)
      bench_fail($sformatf("port register behind another slave's wait states reads %h", values[3]));
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'h1111_2222)
      bench_fail($sformatf("SCRATCH reads %h after another slave's write", data));
    reg_write(1, THRESH, 32'h0000_0802);
  endtask

  // Only channels 0 and 1 stay enabled, so that with the reset CALENDAR their slots read starving once
  // offered and every other slot reads satisfied. That 16-slot pass, 00 00 10 ... 10, must carry DIP-2
  // 2'b00, where a column parity gives 2'b11. The words are taken as received, so the check also runs
  // where the DIP-2 of every pass is wrong.
  task automatic check_dip2_example();
    bit found;
    bit match;
    logic [1:0] expected;
    for (int p = 0; p < PORTS; p++)
      for (int c = 2; c < channels; c++)
        set_channel(p, c, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      found = 0;
      for (int waited = 0; waited < 40 && !found; waited++) begin
        wait_received(p);
        match = 1;
        for (int s = 0; s < slots; s++)
          if (phy[p].received_words[s] !== ((s < 2) ? STARVING : SATISFIED))
            match = 0;
        if (!match)
          continue;
        found = 1;
        expected = (slots == 16) ? 2'b00 : diagonal_dip2(phy[p].received_words, slots);
        if (phy[p].received_dip2 !== expected)
          bench_fail($sformatf("port %0d fs_stat DIP-2 %b after the pass 00 00 10 ... 10 of %0d slots, expected %b", p,
                               phy[p].received_dip2, slots, expected));
      end
      if (!found)
        bench_fail($sformatf("port %0d never sent the pass 00 00 10 ... 10 with only channels 0 and 1 enabled", p));
    end
    for (int p = 0; p < PORTS; p++)
      for (int c = 2; c < channels; c++)
        set_channel(p, c, 1, 0);
  endtask

  task automatic run_config();
    watchdog_limit = 120000;
    start_up();
    check_reset_values(0, 1);
    for (int p = 1; p < PORTS; p++)
      check_reset_values(p, 0);
    check_field_widths(0);
    check_field_widths(3);
    run_config_ahb();
    check_dip2_example();
    run_config_status();
    check_calendar();
    check_close_admission();
    check_close_precedence();
    check_hold_sop();
    check_exact_fit();
    check_full_count();
    run_config_packets();
    wait_quiet(20000);
    check_counters();
  endtask

  // STATS

  task automatic run_stats();
    longint value;
    longint previous;
    int code;
    logic [31:0] data;
    watchdog_limit = 80000;
    start_up();
    stop_offers(64);
    start_polling();

    // A-A: one channel of one port, an event every cycle
    for (int i = 0; i < 200; i++)
      script_packet(0, 0, $urandom_range(1, 16));
    wait_sent(2000);
    wait_cycles(100);

    // A-B-A: two channels of one port alternating
    for (int i = 0; i < 200; i++)
      script_packet(1, i % 2, $urandom_range(1, 16));
    wait_sent(2000);
    wait_cycles(100);

    // distance 2, then distance 3: two and then three ports on one channel each
    for (int i = 0; i < 150; i++)
      for (int p = 0; p < 2; p++)
        script_packet(p, 2, $urandom_range(1, 16));
    wait_sent(2000);
    wait_cycles(100);
    for (int i = 0; i < 150; i++)
      for (int p = 0; p < 3; p++)
        script_packet(p, 3, $urandom_range(1, 16));
    wait_sent(2000);
    wait_cycles(100);

    // four ports, discard events mixed with good ones
    set_channel(3, 4, 0, 0);
    for (int i = 0; i < 150; i++) begin
      for (int p = 0; p < 3; p++)
        script_packet(p, 4 + i % 3, $urandom_range(1, 16));
      script_packet(3, 4 + i % 2, $urandom_range(1, 16));
    end
    wait_sent(2000);
    wait_cycles(200);
    stop_polling();

    // AHB read against an event on its own counter
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 2)
        set_channel(0, 7, 0, 0);
      for (int delay = 0; delay < 40; delay += 2) begin
        wait_cycles(60);
        read_counter(0, 7, kind, previous, code);
        script_packet(0, 7, 16);
        wait_cycles(delay);
        read_counter(0, 7, kind, value, code);
        if (code != OKAY || (value !== previous && value !== previous + (kind == 1 ? 16 : 1)))
          bench_fail($sformatf("counter read %0d cycles after its event: %0d from %0d (code %0d)", delay, value, previous, code));
        wait_cycles(60);
        read_counter(0, 7, kind, value, code);
        if (code != OKAY || value !== previous + (kind == 1 ? 16 : 1))
          bench_fail($sformatf("counter after an event met by a read %0d cycles later: %0d from %0d", delay, value, previous));
      end
    end
    set_channel(0, 7, 1, 0);

    // high words read alone, and after another counter's low word
    ahb.read(counter_addr(0, 0, 0, 1), data, code);
    if (code != OKAY || data !== 0)
      bench_fail($sformatf("high word read alone gave %h (code %0d)", data, code));
    ahb.read(counter_addr(0, 0, 1, 0), data, code);
    ahb.read(counter_addr(1, 1, 0, 1), data, code);
    if (code != OKAY || data !== 0)
      bench_fail($sformatf("high word after another counter's low word gave %h (code %0d)", data, code));

    wait_quiet(20000);
    check_counters(1);
  endtask

  // RESETS

  // Releases the chosen resets 1.5 ns before a fabric edge. The first AHB request is placed so that the
  // design samples it in the first fabric cycle after the release. After a core reset every port gets
  // words on the first and fourth core edge, which must be dropped, and a one-word packet on the sixth,
  // which must be taken.
  task automatic release_resets(bit core, bit fab, logic [15:0] first_addr, output int first_id);
    phy_word_t words[$];
    if (core)
      for (int p = 0; p < PORTS; p++) begin
        words.delete();
        phy[p].build(0, 16, words);
        phy[p].build(2, 16, words);
        phy[p].build(1, 16, words);
        forced_word[p] = words[0];
        forced_valid[p] = 1;
        probe_word[p][0] = words[1];
        probe_word[p][1] = words[2];
        probe_armed[p] = 1;
      end
    @(posedge fab_clk);
    #(FAB_PERIOD - 2.5);
    release_time = $realtime + 1.5;
    if (fab)
      ahb.issue(1, 0, first_addr, 32'h0, first_id);
    #1.0;
    if (!fab)
      ahb.issue(1, 0, first_addr, 32'h0, first_id);
    #0.5;
    if (fab)
      fab_rst_n <= 1;
    if (core)
      core_reset_leave();
    for (int p = 0; p < PORTS; p++)
      forced_valid[p] = 0;
  endtask

  // Waits for the sweep to end, checking that counters answer ERROR while it runs.
  task automatic wait_sweep();
    logic [31:0] status;
    int code;
    int tries;
    bit sweep_seen;
    realtime deadline;
    realtime issued;
    sweep_seen = 0;
    tries = 0;
    deadline = core_release + 530 * core_period + 4 * FAB_PERIOD;
    do begin
      issued = $realtime;
      ahb.read(ADDR_STATUS, status, code);
      if (code == OKAY && status[1] !== 1'b0 && issued > deadline + FAB_PERIOD)
        bench_fail($sformatf("STATUS shows the sweep %.1f ns after the core reset ended", issued - core_release));
      if (code == OKAY && status[1:0] === 2'b10) begin
        if (!sweep_seen)
          expect_error(0, counter_addr($urandom_range(3), $urandom_range(channels - 1), $urandom_range(2), 0),
                       "a counter during the sweep");
        sweep_seen = 1;
      end
      tries++;
      if (tries > 3000) begin
        bench_fail($sformatf("STATUS still %h after %0d reads", status, tries));
        return;
      end
    end while (code != OKAY || status[1:0] !== 2'b00);
    if (!sweep_seen)
      bench_fail("STATUS never showed the counter sweep after a core reset");
  endtask

  // QUEUE_HIGH at 0 stops every offer, so that once the offers made at the release have lapsed an idle
  // channel's SOP finds the pool free of reservations.
  task automatic sweep_offers_off(int ports);
    logic [31:0] status;
    int code;
    do
      ahb.read(ADDR_STATUS, status, code);
    while (code != OKAY || status[0] !== 1'b0);
    for (int p = 0; p < ports; p++)
      reg_write(p, QUEUE_HIGH, 0);
    wait_cycles(70);
  endtask

  // No credit comes back before the sweep ends, so the deltas of traffic during the sweep pile up. SOPs
  // inside open packets give port 0 a discarded packet and a dropped one each, past 255 discards.
  task automatic sweep_traffic();
    sweep_offers_off(1);
    for (int i = 0; i < 200; i++) begin
      script_packet(0, 3, 16, 0, -1, 1, 0);
      script_packet(0, 3, 16);
    end
  endtask

  // The reader takes descriptors of a channel until its packet delta reaches 255 and then waits. Each
  // core reset gives a sweep in which the deltas only grow, and every port sends 258 one-word packets on
  // a channel, a different channel in each sweep. The check must fall inside the sweep.
  task automatic hold_deltas();
    int c;
    for (int round = 0; round < channels; round++) begin
      core_reset_enter();
      #(reset_length());
      core_reset_leave();
      sweep_offers_off(PORTS);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 258; i++)
          script_packet(p, (round + p) % channels, $urandom_range(1, 16));
      wait_sent(600);
      wait_cycles(30);
      $display("reset_core: deltas held in sweep %0d, checked %0d cycles after the release", round, since_release);
      if (since_release > 500)
        bench_fail($sformatf("bench: the traffic behind the sweep ended %0d cycles after the reset", since_release));
      for (int p = 0; p < PORTS; p++) begin
        c = (round + p) % channels;
        if (model[p].good_packets[c] != 255)
          bench_fail($sformatf("port %0d delivered %0d packets of channel %0d with its deltas held, expected 255",
                               p, model[p].good_packets[c], c));
      end
    end
    wait_quiet(5000);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    int code;
    int first_id;
    int second_id;
    realtime entered;
    watchdog_limit = 60000;
    start_up();
    set_all_lengths(1, 512);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++)
        for (int c = 0; c < channels && c < 16; c++)
          phy[p].add_packet(c, $urandom_range(16, 512));
    start_polling();
    wait_cycles(1500);
    stop_polling();

    // core reset in mid-traffic
    entered = $realtime;
    core_reset_enter();
    wait_cycles(6);
    expect_read(ADDR_STATUS, data, "STATUS");
    if (data[0] !== 1'b1)
      bench_fail($sformatf("STATUS reads %h during a core reset", data));
    expect_error(0, reg_addr(1, THRESH), "a port register during core reset");
    expect_error(1, reg_addr(2, THRESH), "a port register during core reset");
    expect_error(0, counter_addr(2, 1, 0, 0), "a counter during core reset");
    expect_write(ADDR_SCRATCH, 32'h0bad_cafe, "SCRATCH");
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'h0bad_cafe)
      bench_fail($sformatf("SCRATCH reads %h during a core reset", data));
    expect_read(ADDR_ID, data, "ID");
    if (data !== ID_VALUE)
      bench_fail($sformatf("ID reads %h during a core reset", data));
    while ($realtime - entered < 400.0)
      @(posedge fab_clk);

    // an access and a PHY word in the first cycle after the release
    release_resets(1, 0, reg_addr(0, CHAN_LEN), first_id);
    ahb.issue(1, 0, counter_addr(0, 0, 0, 0), 32'h0, second_id);
    // Until the fabric side sees the core out of reset the access gets ERROR; after that it must be served
    // by a core domain that has left reset.
    ahb.collect(first_id, data, code);
    if (code != ERROR && !(code == OKAY && data === {2'b00, 14'd1518, 2'b00, 14'd1}))
      bench_fail($sformatf("port register read in the first cycle after a core reset: code %0d data %h", code, data));
    ahb.collect(second_id, data, code);
    if (code != ERROR)
      bench_fail($sformatf("counter read just after a core reset answered %0d", code));
    sweep_traffic();
    wait_sweep();
    wait_synced();
    check_reset_values(1, 0);
    expect_read(ADDR_SCRATCH, data, "SCRATCH");
    if (data !== 32'h0bad_cafe)
      bench_fail($sformatf("SCRATCH reads %h after a core reset", data));
    wait_quiet(20000);
    reg_write(0, QUEUE_HIGH, QUEUE_HIGH_RESET);
    check_counters();

    // traffic after the reset
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++)
        for (int c = 0; c < channels && c < 16; c++)
          phy[p].add_packet(c, $urandom_range(16, 512));
    wait_quiet(20000);
    check_counters();

    hold_deltas();
    check_counters();
  endtask

  task automatic run_reset_fab();
    logic [31:0] data;
    logic [31:0] length_value [PORTS];
    logic [31:0] written;
    int code;
    int id;
    int first_id;
    int q;
    realtime entered;
    watchdog_limit = 60000;
    start_up();
    set_all_lengths(1, 512);
    for (int p = 0; p < PORTS; p++)
      length_value[p] = {2'b00, 14'd512, 2'b00, 14'd1};
    expect_write(ADDR_SCRATCH, 32'h1234_abcd, "SCRATCH");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 10; i++)
        for (int c = 0; c < channels && c < 16; c++)
          phy[p].add_packet(c, $urandom_range(16, 512));

    // fabric resets in each phase of a port register write
    for (int phase = 0; phase < 16; phase++) begin
      q = phase % PORTS;
      wait_cycles($urandom_range(30, 120));
      written = {2'b00, 14'(600 + phase), 2'b00, 14'd1};
      @(posedge fab_clk);
      ahb.issue(1, 1, reg_addr(q, CHAN_LEN + channels - 1), written, id);
      repeat (phase)
        @(posedge fab_clk);
      #($urandom_range(0, 9000) / 1000.0);
      entered = $realtime;
      fab_rst_n <= 0;
      ahb.collect(id, data, code);
      if (code == ERROR)
        bench_fail($sformatf("write interrupted by a fabric reset answered ERROR"));
      repeat (3)
        @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b0)
        bench_fail($sformatf("HREADYOUT %b during a fabric reset", ahb_hreadyout));
      while ($realtime - entered < reset_length() - FAB_PERIOD)
        @(posedge fab_clk);

      // an access in the first cycle after the release
      release_resets(0, 1, ADDR_SCRATCH, first_id);
      ahb.collect(first_id, data, code);
      if (code != OKAY || data !== 32'h0)
        bench_fail($sformatf("SCRATCH read in the first cycle after a fabric reset: code %0d data %h", code, data));
      reg_read(q, CHAN_LEN + channels - 1, data);
      if (data !== length_value[q] && data !== written)
        bench_fail($sformatf("port %0d CHAN_LEN of the last channel reads %h after an interrupted write of %h over %h",
                             q, data, written, length_value[q]));
      length_value[q] = data;
      reg_check(q, CALENDAR + 5, 5);
      expect_write(ADDR_SCRATCH, 32'h1234_abcd + phase, "SCRATCH");
    end

    wait_quiet(30000);
    check_counters();
  endtask

  task automatic run_reset_random();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] length_value [PORTS];
    logic [31:0] written;
    int code;
    int id;
    int first_id;
    int q;
    bit core;
    bit fab;
    bit write;
    watchdog_limit = 90000;
    start_up(1);
    for (int p = 0; p < PORTS; p++)
      phy[p].gap_percent = 20;
    scratch = 0;
    for (int p = 0; p < PORTS; p++)
      length_value[p] = {2'b00, 14'd1518, 2'b00, 14'd1};

    // A port register access whose address phase comes just after the core reset has fallen, before or
    // after the fabric side has seen it, gets ERROR either way.
    for (int trial = 0; trial < 16; trial++) begin
      wait_cycles(40);
      @(posedge fab_clk);
      #(trial * 0.7);
      core_reset_enter();
      #(trial * 0.37);
      ahb.issue(1, trial % 2, reg_addr(trial % PORTS, CALENDAR + 5), 32'd5, id);
      ahb.collect(id, data, code);
      if (code != ERROR)
        bench_fail($sformatf("access %.2f ns after a core reset fell answered %0d", trial * 0.37, code));
      #(reset_length());
      core_reset_leave();
    end
    wait_sweep();
    wait_synced();

    for (int round = 0; round < 48; round++) begin
      core = (round % 3) != 1;
      fab = (round % 3) != 0;
      q = $urandom_range(PORTS - 1);
      write = $urandom_range(1);
      for (int p = 0; p < PORTS; p++)
        if (phy[p].queued_words() < 200)
          for (int c = 0; c < channels && c < 16; c++)
            phy[p].add_packet(c, $urandom_range(16, 512));
      wait_cycles($urandom_range(20, 200));

      // a reset at one phase of a port register access
      written = {2'b00, 14'(600 + round), 2'b00, 14'd1};
      @(posedge fab_clk);
      ahb.issue(1, write, reg_addr(q, CHAN_LEN + channels - 1), written, id);
      repeat ((round / 3) % 16)
        @(posedge fab_clk);
      #($urandom_range(0, 9000) / 1000.0);
      if (core)
        core_reset_enter();
      if (fab)
        fab_rst_n <= 0;
      #(reset_length());
      release_resets(core, fab, reg_addr(q, CALENDAR + 5), first_id);

      // outcomes
      ahb.collect(id, data, code);
      if (!fab && code != OKAY && code != ERROR)
        bench_fail($sformatf("access interrupted by a core reset answered %0d", code));
      if (!core && code != OKAY && code != ABORTED)
        bench_fail($sformatf("access interrupted by a fabric reset answered %0d", code));
      if (code == OKAY && !write && data !== length_value[q])
        bench_fail($sformatf("interrupted read of CHAN_LEN returned %h, expected %h", data, length_value[q]));
      ahb.collect(first_id, data, code);
      if (core && code != ERROR && !(code == OKAY && data === 32'd5))
        bench_fail($sformatf("access in the first cycle after a core reset: code %0d data %h", code, data));
      if (!core && (code != OKAY || data !== 32'd5))
        bench_fail($sformatf("access in the first cycle after a fabric reset: code %0d data %h", code, data));
      if (core)
        wait_sweep();
      else
        wait_ready();
      if (core) begin
        for (int p = 0; p < PORTS; p++)
          length_value[p] = {2'b00, 14'd1518, 2'b00, 14'd1};
        wait_synced();
      end
      reg_read(q, CHAN_LEN + channels - 1, data);
      if (data !== length_value[q] && !(write && !core && data === written))
        bench_fail($sformatf("port %0d CHAN_LEN of the last channel reads %h after a reset (round %0d)", q, data, round));
      length_value[q] = data;
      model[q].set_length(channels - 1, data[13:0], data[29:16]);
      reg_check(q, CALENDAR + 5, 5);
      expect_read(ADDR_SCRATCH, data, "SCRATCH");
      if (fab)
        scratch = 0;
      if (data !== scratch)
        bench_fail($sformatf("SCRATCH reads %h after a reset, expected %h (round %0d)", data, scratch, round));
      scratch = $urandom;
      expect_write(ADDR_SCRATCH, scratch, "SCRATCH");
    end

    wait_quiet(30000);
    check_counters();
  endtask


  // ROOT GATES AFTER IDLE

  localparam int GATE_IDLE = 2000;

  // Every port idle: no PHY word, np_ready as the run holds it, no AHB transfer and nothing to deliver.
  task automatic hold_idle(int length);
    bit delivered;
    longint start;
    start = cycle;
    do begin
      @(posedge core_clk);
      delivered = 1;
      for (int p = 0; p < PORTS; p++)
        if (phy[p].queued_words() != 0 || model[p].awaited() != 0 || np_valid[p] !== 1'b0)
          delivered = 0;
    end while (!delivered && cycle - start < 2000);
    for (int p = 0; p < PORTS; p++)
      if (phy[p].queued_words() != 0 || model[p].awaited() != 0)
        bench_fail($sformatf("bench: port %0d is not idle before an idle stretch", p));
    delivered = 0;
    repeat (length) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (np_valid[p] !== 1'b0 && !delivered) begin
          bench_fail($sformatf("port %0d np_valid %b while idle", p, np_valid[p]));
          delivered = 1;
        end
    end
  endtask

  // Words of one packet with an idle cycle between each two, so phy_valid toggles 1-0-1.
  task automatic script_toggled(int p, int c, int length);
    phy_word_t words[$];
    phy_word_t spaced[$];
    phy[p].build(c, length, words);
    foreach (words[i]) begin
      if (i > 0)
        spaced.push_back('0);
      spaced.push_back(words[i]);
    end
    phy[p].add_script(spaced);
  endtask

  // EOP at the pins to the packet's first np_valid, with the reader idle and the queue empty.
  task automatic check_wake_latency(string what);
    longint latency;
    wait_sent(200);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      latency = last_sop_out_cycle[p] - last_eop_cycle[p] - 1;
      if (latency < 0 || latency > 9)
        bench_fail($sformatf("port %0d %s: packet left %0d cycles after its EOP, limit 9", p, what, latency));
    end
  endtask

  task automatic check_counter_now(int p, int c, int kind, string what);
    longint value;
    int code;
    read_counter(p, c, kind, value, code);
    if (code != OKAY || value !== model[p].counter(c, kind))
      bench_fail($sformatf("port %0d %s: counter of chan %0d kind %0d reads %0d (code %0d), expected %0d", p, what,
                           c, kind, value, code, model[p].counter(c, kind)));
  endtask

  // Lowers np_ready in the first cycle in which np_valid is 1, for ten cycles, on every port.
  task automatic drop_ready_on_valid(output int dropped);
    bit done [PORTS];
    longint start;
    dropped = 0;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      done[p] = 0;
    while (dropped < PORTS && cycle - start < 200) begin
      @(posedge core_clk);
      #1;
      for (int p = 0; p < PORTS; p++)
        if (!done[p] && np_valid[p] === 1'b1) begin
          np_ready[p] = 0;
          stall_until[p] = cycle + 10;
          done[p] = 1;
          dropped++;
        end
    end
  endtask

  // A maximum of 64 bytes makes every reservation one page, so an SOP on an idle channel always passes
  // the pool test and scripted packets are admitted wherever the offers stand. Once every unit has been
  // woken, the run resets with the gates shut.
  task automatic run_idle_wake();
    logic [31:0] data;
    int dropped;
    longint first [PORTS];
    int taken [PORTS];
    longint released;
    watchdog_limit = 150000;
    start_up(1);
    set_all_lengths(1, 64);
    for (int p = 0; p < PORTS; p++)
      set_channel(p, channels - 1, 0, 0);

    // first PHY word, then a packet after 100 idle cycles with phy_valid toggling
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++)
      script_packet(p, 3, 16);
    check_wake_latency("first word after idle");
    hold_idle(100);
    for (int p = 0; p < PORTS; p++)
      script_toggled(p, 5, 64);
    check_wake_latency("toggled packet after 100 idle cycles");

    // configuration write and read-back; the next PHY word must see the new maximum
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++) begin
      reg_check(p, CALENDAR + 2, 2);
      set_length(p, 6, 1, 32);
      script_packet(p, 6, 48);
      reg_check(p, CHAN_LEN + 6, {2'b00, 14'd32, 2'b00, 14'd1});
    end
    wait_sent(200);

    // counter read
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++) begin
      check_counter_now(p, 3, 0, "counter read after idle");
      check_counter_now(p, 5, 1, "counter read after idle");
      check_counter_now(p, 6, 2, "counter read after idle");
    end

    // More events than the four stored credits, so credits must come back after idle. The disabled
    // channel adds a drop.
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < channels - 1; c++)
        script_packet(p, c, 1 + c);
      script_packet(p, channels - 1, 16);
    end
    wait_sent(200);
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        for (int kind = 0; kind < 3; kind++)
          check_counter_now(p, c, kind, "events after idle");

    // np_ready rises with the queue empty, and a packet follows
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = cycle + 10 * GATE_IDLE;
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = cycle;
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      script_packet(p, 2, 48);
    check_wake_latency("packet after np_ready rose");

    // a packet waits with np_ready low, and every word goes on the edges after np_ready rises
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = cycle + 10 * GATE_IDLE;
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++)
      script_packet(p, 4, 64);
    wait_sent(200);
    wait_cycles(30);
    released = cycle;
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle;
      first[p] = -1;
      taken[p] = 0;
    end
    repeat (8) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (first[p] < 0 && np_ready[p] === 1'b1 && np_valid[p] !== 1'b1)
          bench_fail($sformatf("port %0d np_valid %b when np_ready rose over a waiting packet", p, np_valid[p]));
        if (np_valid[p] === 1'b1 && np_ready[p] === 1'b1) begin
          if (first[p] < 0)
            first[p] = cycle;
          taken[p]++;
          if (cycle - first[p] + 1 != taken[p] || np_eop[p] !== (taken[p] == 4))
            bench_fail($sformatf("port %0d word %0d after np_ready rose: taken on cycle %0d, the first on %0d, np_eop %b",
                                 p, taken[p], cycle, first[p], np_eop[p]));
        end
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (taken[p] != 4 || first[p] - released > 2)
        bench_fail($sformatf("port %0d after np_ready rose: %0d words taken, the first %0d cycles later", p, taken[p],
                             first[p] - released));

    // np_ready falls in the first cycle of np_valid
    hold_idle(GATE_IDLE);
    for (int p = 0; p < PORTS; p++)
      script_packet(p, 1, 64);
    drop_ready_on_valid(dropped);
    if (dropped != PORTS)
      bench_fail($sformatf("np_valid rose on %0d of %0d ports for the packet after idle", dropped, PORTS));
    wait_cycles(30);

    hold_idle(GATE_IDLE);
    wait_quiet(5000);
    check_counters(1);

    for (int p = 0; p < PORTS; p++)
      set_channel(p, channels - 1, 1, 0);
    set_all_lengths(1, 1518);
    reset_with_gates_shut();
  endtask

  // RESETS WITH THE GATES SHUT

  // Top outputs known on every edge of both clocks for a while after a release.
  task automatic watch_known(int cycles);
    fork
      repeat (cycles) begin
        @(posedge fab_clk);
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          bench_fail($sformatf("AHB outputs unknown after a reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      repeat (cycles) begin
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++)
          if ($isunknown({fs_stat[p], np_valid[p]}))
            bench_fail($sformatf("port %0d outputs unknown after a reset: fs_stat %b np_valid %b", p, fs_stat[p], np_valid[p]));
      end
    join_none
  endtask

  // Each reset is asserted 0.5 ns after a fabric edge and released by release_resets, 9 ns after the 16th
  // fabric edge from there, so it stays low for 160.5 ns, the minimum at both clocks.
  task automatic reset_with_gates_shut();
    logic [31:0] data;
    logic [31:0] scratch;
    int first_id;
    int code;
    bit core;
    bit fab;
    scratch = 0;
    for (int round = 0; round < 3; round++) begin
      core = (round != 1);
      fab = (round != 0);

      // state that a reset must clear or keep
      scratch = 32'h5a00_0000 + round;
      expect_write(ADDR_SCRATCH, scratch, "SCRATCH");
      for (int p = 0; p < PORTS; p++) begin
        reg_write(p, THRESH, 32'h0000_0903);
        for (int c = 0; c < channels; c++)
          phy[p].add_packet(c, $urandom_range(16, 200));
      end
      wait_quiet(20000);

      // reset at its minimum length after every gate has closed
      hold_idle(GATE_IDLE);
      @(posedge fab_clk);
      #(FAB_PERIOD - 1.5);
      if (core)
        core_reset_enter();
      if (fab)
        fab_rst_n <= 0;
      #(reset_length() - FAB_PERIOD + 0.5);
      release_resets(core, fab, fab && !core ? ADDR_SCRATCH : reg_addr(round % PORTS, CALENDAR + 5), first_id);
      watch_known(40);

      // access in the first cycle after the release
      ahb.collect(first_id, data, code);
      if (!core && (code != OKAY || data !== 32'h0))
        bench_fail($sformatf("SCRATCH read in the first cycle after a fabric reset with the gates shut: code %0d data %h", code, data));
      if (core && code != ERROR && !(code == OKAY && data === 32'd5))
        bench_fail($sformatf("port register read in the first cycle after a reset with the gates shut: code %0d data %h", code, data));
      if (core)
        wait_sweep();
      else
        wait_ready();
      if (core)
        wait_synced();

      // what each reset clears and keeps
      if (fab)
        scratch = 0;
      expect_read(ADDR_SCRATCH, data, "SCRATCH");
      if (data !== scratch)
        bench_fail($sformatf("SCRATCH reads %h after a reset with the gates shut, expected %h (round %0d)", data, scratch, round));
      for (int p = 0; p < PORTS; p++)
        if (core) begin
          check_reset_values(p, 0);
          reg_check(p, PORT_INFO, {10'd0, 6'd0, 8'(PAGES), 8'(channels)});
        end else begin
          reg_check(p, THRESH, 32'h0000_0903);
        end

      // traffic after the reset
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < channels; c++)
          phy[p].add_packet(c, $urandom_range(16, 200));
      wait_quiet(20000);
      check_counters(1);
      $display("idle_wake: %s reset with the gates shut done at cycle %0d", core && fab ? "both" : core ? "core" : "fabric", cycle);
    end
  endtask

  // NO LOSS UNDER BACK-PRESSURE

  // Every listed channel sends one-word packets with np_ready low until every slot of every port has
  // read satisfied for a whole pass, and np_ready is then released.
  task automatic fill_and_release(string what);
    bit listed [MAX_CHANNELS];
    bit satisfied [PORTS];
    int handled [PORTS];
    int discards [PORTS];
    int done;
    longint start;
    logic [31:0] info;
    for (int c = 0; c < MAX_CHANNELS; c++)
      listed[c] = 0;
    for (int s = 0; s < slots; s++)
      listed[phy[0].calendar[s]] = 1;
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 1000000;
      satisfied[p] = 0;
      handled[p] = phy[p].passes;
      discards[p] = model[p].definite_discards;
      for (int i = 0; i < 12; i++)
        for (int c = 0; c < channels; c++)
          if (listed[c])
            phy[p].add_packet(c, 16);
    end

    start = cycle;
    done = 0;
    while (done < PORTS && cycle - start < 20000) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (!satisfied[p] && phy[p].passes != handled[p]) begin
          handled[p] = phy[p].passes;
          if (cycle - start > 100 && slots_with(p, SATISFIED) == slots) begin
            satisfied[p] = 1;
            done++;
          end
        end
    end
    if (done < PORTS)
      bench_fail($sformatf("backpressure %s: %0d of %0d ports never read satisfied on every slot", what, PORTS - done, PORTS));
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(p, PORT_INFO, info);
      $display("backpressure %s: port %0d holds %0d descriptors with np_ready low, %0d words still to send, %0d discards",
               what, p, info[21:16], phy[p].queued_words(), model[p].definite_discards - discards[p]);
      if (info[21:16] > 32)
        bench_fail($sformatf("port %0d queue holds %0d descriptors", p, info[21:16]));
    end
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = cycle;
    wait_quiet(30000);
  endtask

  // Sources that keep the source rule lose no packet with one-word packets on every channel, np_ready
  // low, and every queue entry taken.
  task automatic compliant_backpressure();
    int slot;
    int checked;
    int breaks;
    for (int p = 0; p < PORTS; p++) begin
      model[p].allow_loss = 0;
      phy[p].strict = 1;
    end
    set_all_lengths(1, 64);
    wait_cycles(400);
    fill_and_release("default calendar");

    // channel 3 also in a second slot
    slot = (slots > channels) ? channels : slots - 1;
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, CALENDAR + slot, 3);
      phy[p].calendar[slot] = 3;
    end
    wait_cycles(100);
    fill_and_release("channel 3 listed twice");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p, CALENDAR + slot, slot);
      phy[p].calendar[slot] = slot;
    end
    check_counters(1);

    checked = 0;
    breaks = 0;
    for (int p = 0; p < PORTS; p++) begin
      checked += phy[p].checked_sops;
      breaks += phy[p].rule_breaks;
    end
    $display("backpressure: %0d SOPs checked against the source rule, %0d outside it", checked, breaks);
    if (checked == 0)
      bench_fail("backpressure: no SOP was checked against the source rule");
  endtask


  // DIP-2 REFERENCE SELF-TEST

  // Passes worked out by hand from the definition: the 16-slot example of the run config, and single
  // hungry words in a pass of 17 slots, where the first word lands on the other bit than the second.
  function automatic void check_dip2_reference();
    logic [1:0] words [MAX_CHANNELS];
    logic [1:0] result;
    for (int s = 0; s < MAX_CHANNELS; s++)
      words[s] = (s < 2) ? STARVING : SATISFIED;
    result = diagonal_dip2(words, 16);
    if (result !== 2'b00)
      bench_fail($sformatf("bench: DIP-2 reference gives %b for 00 00 10 ... 10, expected 00", result));
    for (int s = 0; s < MAX_CHANNELS; s++)
      words[s] = STARVING;
    words[0] = HUNGRY;
    result = diagonal_dip2(words, 17);
    if (result !== 2'b10)
      bench_fail($sformatf("bench: DIP-2 reference gives %b for 17 slots with 01 first, expected 10", result));
    words[0] = STARVING;
    words[1] = HUNGRY;
    result = diagonal_dip2(words, 17);
    if (result !== 2'b01)
      bench_fail($sformatf("bench: DIP-2 reference gives %b for 17 slots with 01 second, expected 01", result));
  endfunction
  // SECOND SOP AFTER A ONE-WORD PACKET

  // Compliant one-word packets on every channel, some followed by a second one-word packet of the same
  // channel one or two cycles later. Each second SOP must be dropped and counted once as a discard of
  // its channel, and the model, which knows the rule, fails on any second packet that leaves and on any
  // compliant packet that is lost or leaves out of EOP order. The maximum of 16 to 64 bytes makes every
  // reservation one page, so the queue, not the pool, fills first behind the blocked reader.
  task automatic send_with_extras(int rounds);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < rounds; i++)
        for (int c = 0; c < channels; c++) begin
          phy[p].add_packet(c, $urandom_range(1, 16));
          phy[p].follow_gap[c].push_back((i + c + p) % 3);
        end
  endtask

  task automatic check_extras(string what, int earlier [PORTS][3]);
    for (int p = 0; p < PORTS; p++)
      for (int gap = 1; gap <= 2; gap++)
        if (phy[p].extra_gaps[gap] == earlier[p][gap])
          bench_fail($sformatf("bench: port %0d %s sent no second SOP %0d cycles after a one-word packet", p, what, gap));
  endtask

  task automatic run_single_reuse();
    int earlier [PORTS][3];
    int satisfied;
    int handled [PORTS];
    bit done [PORTS];
    longint start;
    logic [31:0] info;
    watchdog_limit = cycle + 30000;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      model[p].allow_loss = 0;
      phy[p].obey_status = 1;
      phy[p].strict = 1;
      for (int c = 0; c < channels; c++) begin
        set_length(p, c, 1, 16 * (1 + c % 4));
        model[p].on_offer[c] = 1;
      end
    end
    wait_cycles(400);

    // reader blocked until every slot reads satisfied for a whole pass
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = cycle + 1000000;
      handled[p] = phy[p].passes;
      done[p] = 0;
      for (int gap = 0; gap < 3; gap++)
        earlier[p][gap] = phy[p].extra_gaps[gap];
    end
    send_with_extras(6);
    start = cycle;
    satisfied = 0;
    while (satisfied < PORTS && cycle - start < 5000) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (!done[p] && phy[p].passes != handled[p]) begin
          handled[p] = phy[p].passes;
          if (cycle - start > 100 && slots_with(p, SATISFIED) == slots) begin
            done[p] = 1;
            satisfied++;
          end
        end
    end
    if (satisfied < PORTS)
      bench_fail($sformatf("single_reuse: %0d of %0d ports never read satisfied on every slot behind the blocked reader",
                           PORTS - satisfied, PORTS));
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(p, PORT_INFO, info);
      $display("single_reuse: port %0d holds %0d descriptors with np_ready low, %0d words still to send, %0d discards",
               p, info[21:16], phy[p].queued_words(), model[p].definite_discards);
      if (info[21:16] > 32)
        bench_fail($sformatf("port %0d queue holds %0d descriptors", p, info[21:16]));
    end
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = cycle;
    wait_quiet(10000);
    check_extras("behind the blocked reader", earlier);

    // np_ready high, so the pool has room for every second SOP
    for (int p = 0; p < PORTS; p++)
      for (int gap = 0; gap < 3; gap++)
        earlier[p][gap] = phy[p].extra_gaps[gap];
    send_with_extras(3);
    wait_quiet(10000);
    check_extras("with np_ready high", earlier);

    check_counters(1);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        if (model[p].counter(c, 2) != phy[p].extra_count[c])
          bench_fail($sformatf("bench: port %0d channel %0d has %0d discards in the model for %0d second SOPs", p, c,
                               model[p].counter(c, 2), phy[p].extra_count[c]));
    for (int p = 0; p < PORTS; p++) begin
      int extras;
      extras = 0;
      for (int c = 0; c < channels; c++)
        extras += phy[p].extra_count[c];
      $display("single_reuse: port %0d dropped %0d second SOPs, %0d and %0d of them one and two cycles after their packet",
               p, extras, phy[p].extra_gaps[1], phy[p].extra_gaps[2]);
    end
    $display("single_reuse: done at cycle %0d", cycle);
  endtask

  // RUN SELECTION

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $timeformat(-9, 1, " ns", 0);
    void'($urandom(seed));
    check_dip2_reference();
    #0;

    // Several runs can share one simulation, for example +test=errors,single_reuse, one after another.
    while (test.len() > 0) begin
      string name;
      int comma;
      comma = test.len();
      for (int i = 0; i < test.len(); i++)
        if (test[i] == ",") begin
          comma = i;
          break;
        end
      name = test.substr(0, comma - 1);
      test = (comma < test.len()) ? test.substr(comma + 1, test.len() - 1) : "";
      run_one(name);
    end
    report_traffic();
    finish_run();
  end

  task automatic run_one(string test);
    case (test)
      "workload": run_workload();
      "short_packets": run_short_packets();
      "idle": run_idle();
      "errors": run_errors();
      "overflow": run_overflow();
      "backpressure": run_backpressure();
      "config": run_config();
      "stats": run_stats();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_random": run_reset_random();
      "idle_wake": run_idle_wake();
      "single_reuse": run_single_reuse();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
  endtask

endmodule
