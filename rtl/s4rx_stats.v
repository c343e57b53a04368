// Statistics engine: event FIFOs, counter read-modify-write pipeline and clearing sweep.
module s4rx_stats (
  input  wire        core_clk,      // behind the root gate, RAM clock pins included
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  st_valid,
  input  wire [19:0] st_chan,       // port N at [5N+4:5N]
  input  wire [3:0]  st_discard,
  input  wire [31:0] st_count,      // port N at [8N+7:8N]
  input  wire [79:0] st_bytes,      // port N at [20N+19:20N]
  output wire [3:0]  st_credit,
  input  wire        read_req,      // fields held until read_done
  input  wire [1:0]  read_port,
  input  wire [4:0]  read_chan,
  input  wire [1:0]  read_kind,     // 0 packets, 1 bytes, 2 discards
  output wire        read_done,
  output wire [31:0] read_low,
  output wire [31:0] read_high,
  output wire        sweep_running,
  output wire        busy           // enable of the root gate, with st_valid and read_req
);

  // CLEARING SWEEP
  reg       sweep_active;
  reg [8:0] sweep_row;

  wire sweep_end = sweep_active && sweep_row == 9'd511;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= 9'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 9'd1;
      if (sweep_end) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_running = sweep_active;

  // EVENT FIFOS AND CREDITS
  wire [3:0]  fifo_not_empty;
  wire [33:0] fifo_head [0:3];
  wire [3:0]  fifo_pop;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      reg [2:0] credit_owed;

      s4rx_event_fifo u_fifo (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (st_valid[port]),
        .push_data ({st_chan[5*port+4:5*port], st_discard[port], st_count[8*port+7:8*port], st_bytes[20*port+19:20*port]}),
        .pop       (fifo_pop[port]),
        .not_empty (fifo_not_empty[port]),
        .head      (fifo_head[port])
      );

      // Every credit owed is returned one per cycle: four at the end of the sweep, then one per event taken.
      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          credit_owed <= 3'd0;
        end else if (sweep_end) begin
          credit_owed <= 3'd4;
        end else begin
          credit_owed <= credit_owed + {2'b00, fifo_pop[port]} - {2'b00, st_credit[port]};
        end
      end

      assign st_credit[port] = credit_owed != 3'd0;
    end
  endgenerate

  // PIPELINE STATE
  reg        i_valid;
  reg        i_count_read;
  reg        i_byte_read;
  reg        i_count_write;
  reg        i_byte_write;
  reg        i_read;
  reg [8:0]  i_row;
  reg [7:0]  i_count_add;
  reg [19:0] i_byte_add;

  reg        c_valid;
  reg        c_count_read;
  reg        c_byte_read;
  reg        c_count_write;
  reg        c_byte_write;
  reg        c_read;
  reg [8:0]  c_row;
  reg [7:0]  c_count_add;
  reg [19:0] c_byte_add;

  reg        a_valid;
  reg        a_byte_read;
  reg        a_count_write;
  reg        a_byte_write;
  reg        a_read;
  reg [8:0]  a_row;
  reg [7:0]  a_count_add;
  reg [19:0] a_byte_add;
  reg [2:0]  a_count_forward;      // distance 1, 2, 3
  reg [2:0]  a_byte_forward;
  reg [31:0] capture_count;
  reg [31:0] capture_byte;

  reg        w_count_write;
  reg        w_byte_write;
  reg        w_count_carry;
  reg        w_byte_carry;
  reg [8:0]  w_row;
  reg [31:0] w_count_data;
  reg [31:0] w_byte_data;

  reg        w2_count_write;
  reg        w2_byte_write;
  reg [8:0]  w2_row;
  reg [31:0] w2_count_data;
  reg [31:0] w2_byte_data;

  reg [31:0] w3_count_data;
  reg [31:0] w3_byte_data;

  // CARRY QUEUE
  reg  [1:0] carry_count;
  reg  [9:0] carry_head;           // {row[8:1], count carry, byte carry}
  reg  [9:0] carry_tail;
  wire       carry_pending = carry_count != 2'd0;
  wire       carry_push;
  wire [9:0] carry_push_data;
  wire       carry_issue = carry_pending;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_count <= 2'd0;
    end else if (carry_push && !carry_issue) begin
      carry_count <= carry_count + 2'd1;
    end else if (carry_issue && !carry_push) begin
      carry_count <= carry_count - 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (carry_issue) begin
      carry_head <= (carry_count == 2'd2) ? carry_tail : carry_push_data;
    end else if (carry_push && carry_count == 2'd0) begin
      carry_head <= carry_push_data;
    end
    if (carry_push && (carry_count == 2'd2 || (carry_count == 2'd1 && !carry_issue))) begin
      carry_tail <= carry_push_data;
    end
  end

  // COUNTER READS
  reg read_pending;
  reg read_started;
  reg read_second;

  wire pipeline_busy = i_valid || c_valid || a_valid || carry_push;
  wire read_issue = read_pending && !read_started && !carry_pending && !pipeline_busy && !sweep_active;
  wire read_finish = a_read && a_row[0];

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_started <= 1'b0;
      read_second <= 1'b0;
    end else begin
      if (read_req) begin
        read_pending <= 1'b1;
      end else if (read_finish) begin
        read_pending <= 1'b0;
      end
      if (read_issue) begin
        read_started <= 1'b1;
      end else if (read_finish) begin
        read_started <= 1'b0;
      end
      read_second <= read_issue;
    end
  end

  // ROUND-ROBIN EVENT PICK
  reg [1:0] next_port;
  reg [1:0] grant_port;
  reg [1:0] candidate;
  integer   step;

  always @(*) begin
    grant_port = next_port;
    for (step = 3; step >= 0; step = step - 1) begin
      candidate = next_port + step[1:0];
      if (fifo_not_empty[candidate]) begin
        grant_port = candidate;
      end
    end
  end

  wire        event_issue = !carry_pending && !read_pending && !sweep_active && fifo_not_empty != 4'd0;
  wire [33:0] event_data = fifo_head[grant_port];
  wire        event_discard = event_data[28];

  assign fifo_pop = event_issue ? (4'b0001 << grant_port) : 4'b0000;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_port <= 2'd0;
    end else if (event_issue) begin
      next_port <= grant_port + 2'd1;
    end
  end

  // ISSUE SELECT
  reg        select_valid;
  reg        select_count;
  reg        select_byte;
  reg        select_write;
  reg [8:0]  select_row;
  reg [7:0]  select_count_add;
  reg [19:0] select_byte_add;

  always @(*) begin
    select_valid = 1'b1;
    select_write = 1'b1;
    select_count_add = 8'd1;
    select_byte_add = 20'd1;
    if (carry_issue) begin
      select_row = {carry_head[9:2], 1'b1};
      select_count = carry_head[1];
      select_byte = carry_head[0];
    end else if (read_issue || read_second) begin
      select_row = {read_port, read_chan, read_kind == 2'd2, read_second};
      select_count = read_kind != 2'd1;
      select_byte = read_kind == 2'd1;
      select_write = 1'b0;
    end else begin
      select_valid = event_issue;
      select_row = {grant_port, event_data[33:28], 1'b0};
      select_count = 1'b1;
      select_byte = !event_discard;
      select_count_add = event_data[27:20];
      select_byte_add = event_data[19:0];
    end
  end

  // ISSUE STAGE
  wire issue_clk;

  s4rx_clock_gate u_issue_gate (
    .clk       (core_clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      i_count_read <= 1'b0;
      i_byte_read <= 1'b0;
      i_count_write <= 1'b0;
      i_byte_write <= 1'b0;
      i_read <= 1'b0;
    end else begin
      i_valid <= select_valid;
      i_count_read <= select_valid && select_count;
      i_byte_read <= select_valid && select_byte;
      i_count_write <= select_valid && select_count && select_write;
      i_byte_write <= select_valid && select_byte && select_write;
      i_read <= select_valid && !select_write;
    end
  end

  always @(posedge issue_clk) begin
    i_row <= select_row;
    i_count_add <= select_count_add;
    i_byte_add <= select_byte_add;
  end

  // CAPTURE STAGE
  wire capture_clk;

  s4rx_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (i_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_count_read <= 1'b0;
      c_byte_read <= 1'b0;
      c_count_write <= 1'b0;
      c_byte_write <= 1'b0;
      c_read <= 1'b0;
    end else begin
      c_valid <= i_valid;
      c_count_read <= i_count_read;
      c_byte_read <= i_byte_read;
      c_count_write <= i_count_write;
      c_byte_write <= i_byte_write;
      c_read <= i_read;
    end
  end

  always @(posedge capture_clk) begin
    c_row <= i_row;
    c_count_add <= i_count_add;
    c_byte_add <= i_byte_add;
  end

  // Read data goes straight into flops because the count RAM's clock-to-output leaves no time for logic.
  wire [31:0] count_ram_data;
  wire [31:0] byte_ram_data;
  wire        count_capture_clk;
  wire        byte_capture_clk;

  s4rx_clock_gate u_count_capture_gate (
    .clk       (core_clk),
    .enable    (c_count_read),
    .scan_en   (scan_en),
    .gated_clk (count_capture_clk)
  );

  s4rx_clock_gate u_byte_capture_gate (
    .clk       (core_clk),
    .enable    (c_byte_read),
    .scan_en   (scan_en),
    .gated_clk (byte_capture_clk)
  );

  always @(posedge count_capture_clk) begin
    capture_count <= count_ram_data;
  end

  always @(posedge byte_capture_clk) begin
    capture_byte <= byte_ram_data;
  end

  // FORWARD COMPARE
  wire [2:0] count_forward;
  wire [2:0] byte_forward;

  assign count_forward[0] = a_count_write && a_row == c_row;
  assign count_forward[1] = w_count_write && w_row == c_row;
  assign count_forward[2] = w2_count_write && w2_row == c_row;
  assign byte_forward[0] = a_byte_write && a_row == c_row;
  assign byte_forward[1] = w_byte_write && w_row == c_row;
  assign byte_forward[2] = w2_byte_write && w2_row == c_row;

  // ADD STAGE
  wire add_clk;

  s4rx_clock_gate u_add_gate (
    .clk       (core_clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_byte_read <= 1'b0;
      a_count_write <= 1'b0;
      a_byte_write <= 1'b0;
      a_read <= 1'b0;
    end else begin
      a_valid <= c_valid;
      a_byte_read <= c_byte_read;
      a_count_write <= c_count_write;
      a_byte_write <= c_byte_write;
      a_read <= c_read;
    end
  end

  always @(posedge add_clk) begin
    a_row <= c_row;
    a_count_add <= c_count_add;
    a_byte_add <= c_byte_add;
    a_count_forward <= count_forward;
    a_byte_forward <= byte_forward;
  end

  // The newest write wins: distance 1 sits in W, distance 2 in W2 and distance 3 in W3.
  reg [31:0] count_operand;
  reg [31:0] byte_operand;

  always @(*) begin
    if (a_count_forward[0]) begin
      count_operand = w_count_data;
    end else if (a_count_forward[1]) begin
      count_operand = w2_count_data;
    end else if (a_count_forward[2]) begin
      count_operand = w3_count_data;
    end else begin
      count_operand = capture_count;
    end
    if (a_byte_forward[0]) begin
      byte_operand = w_byte_data;
    end else if (a_byte_forward[1]) begin
      byte_operand = w2_byte_data;
    end else if (a_byte_forward[2]) begin
      byte_operand = w3_byte_data;
    end else begin
      byte_operand = capture_byte;
    end
  end

  wire [32:0] count_sum = {1'b0, count_operand} + {25'd0, a_count_add};
  wire [32:0] byte_sum = {1'b0, byte_operand} + {13'd0, a_byte_add};
  wire        count_carry = a_count_write && count_sum[32];
  wire        byte_carry = a_byte_write && byte_sum[32];


  // WRITE STAGE
  wire write_load = sweep_active || a_count_write || a_byte_write;
  wire write_clk;

  s4rx_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_count_write <= 1'b0;
      w_byte_write <= 1'b0;
      w_count_carry <= 1'b0;
      w_byte_carry <= 1'b0;
    end else begin
      w_count_write <= sweep_active || a_count_write;
      w_byte_write <= sweep_active || a_byte_write;
      w_count_carry <= count_carry && !a_row[0];
      w_byte_carry <= byte_carry && !a_row[0];
    end
  end

  // Carries are queued from W rather than A to keep the queue out of the adder's path.
  assign carry_push = w_count_carry || w_byte_carry;
  assign carry_push_data = {w_row[8:1], w_count_carry, w_byte_carry};

  always @(posedge write_clk) begin
    if (sweep_active) begin
      w_row <= sweep_row;
      w_count_data <= 32'd0;
      w_byte_data <= 32'd0;
    end else begin
      w_row <= a_row;
      w_count_data <= count_sum[31:0];
      w_byte_data <= byte_sum[31:0];
    end
  end

  // WRITTEN HISTORY
  wire history_clk;
  wire history_last_clk;

  s4rx_clock_gate u_history_gate (
    .clk       (core_clk),
    .enable    (w_count_write || w_byte_write),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  s4rx_clock_gate u_history_last_gate (
    .clk       (core_clk),
    .enable    (w2_count_write || w2_byte_write),
    .scan_en   (scan_en),
    .gated_clk (history_last_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_count_write <= 1'b0;
      w2_byte_write <= 1'b0;
    end else begin
      w2_count_write <= w_count_write;
      w2_byte_write <= w_byte_write;
    end
  end

  always @(posedge history_clk) begin
    w2_row <= w_row;
    w2_count_data <= w_count_data;
    w2_byte_data <= w_byte_data;
  end

  always @(posedge history_last_clk) begin
    w3_count_data <= w2_count_data;
    w3_byte_data <= w2_byte_data;
  end

  // COUNTER RAMS
  s4rx_sram_2p u_count_ram (
    .clk        (core_clk),
    .write_en   (w_count_write),
    .write_addr (w_row),
    .write_data (w_count_data),
    .read_en    (i_count_read),
    .read_addr  (i_row),
    .read_data  (count_ram_data)
  );

  s4rx_sram_2p u_byte_ram (
    .clk        (core_clk),
    .write_en   (w_byte_write),
    .write_addr (w_row),
    .write_data (w_byte_data),
    .read_en    (i_byte_read),
    .read_addr  (i_row),
    .read_data  (byte_ram_data)
  );

  // READ RESULT
  wire [31:0] read_value = a_byte_read ? byte_operand : count_operand;
  wire        low_clk;
  wire        high_clk;
  reg  [31:0] read_low_data;
  reg  [31:0] read_high_data;
  reg         read_done_pulse;

  s4rx_clock_gate u_low_gate (
    .clk       (core_clk),
    .enable    (a_read && !a_row[0]),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  s4rx_clock_gate u_high_gate (
    .clk       (core_clk),
    .enable    (read_finish),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always @(posedge low_clk) begin
    read_low_data <= read_value;
  end

  always @(posedge high_clk) begin
    read_high_data <= read_value;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_pulse <= 1'b0;
    end else begin
      read_done_pulse <= read_finish;
    end
  end

  assign read_done = read_done_pulse;
  assign read_low = read_low_data;
  assign read_high = read_high_data;

  // ROOT GATE ENABLE
  assign busy = sweep_active
             || fifo_not_empty != 4'd0
             || st_credit != 4'd0
             || carry_pending
             || read_pending
             || i_valid
             || c_valid
             || a_valid
             || w_count_write
             || w_byte_write
             || w_count_carry
             || w_byte_carry
             || w2_count_write
             || w2_byte_write
             || read_done_pulse;

endmodule
