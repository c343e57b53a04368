// Core half of the AHB crossing, issuing port register and counter accesses.
module s4rx_core_access (
  input  wire         core_clk,         // free-running, for the request synchronizer
  input  wire         gated_clk,        // core_clk behind the unit's root gate
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         access_request,   // fabric domain level
  input  wire         access_counter,   // fabric domain, held while the request is up
  input  wire         access_write,
  input  wire [1:0]   access_port,
  input  wire [9:0]   access_word,      // register word, or {chan, kind, half} for a counter
  input  wire [31:0]  access_wdata,
  output wire         access_ack,
  output wire         access_error,     // held with the acknowledge
  output wire [31:0]  access_rdata,
  output wire [3:0]   cfg_req,
  output wire         cfg_wr,
  output wire [9:0]   cfg_addr,
  output wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_ack,
  input  wire [127:0] cfg_rdata,        // port N at [32N+31:32N]
  output wire         counter_req,
  output wire [1:0]   counter_port,
  output wire [4:0]   counter_chan,
  output wire [1:0]   counter_kind,
  input  wire         counter_done,
  input  wire [31:0]  counter_low,
  input  wire [31:0]  counter_high,
  input  wire         sweep_running,
  output wire         busy              // enable of the root gate
);

  localparam WAIT_LOW = 3'd0;
  localparam IDLE = 3'd1;
  localparam START = 3'd2;
  localparam WAIT_PORT = 3'd3;
  localparam WAIT_COUNTER = 3'd4;
  localparam ANSWERED = 3'd5;

  // REQUEST SYNCHRONIZER
  // The synchronizer leaves reset showing a request, so a request left up from before a reset is never
  // taken for a new one.
  wire request_seen;

  s4rx_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // ACCESS CAPTURE
  reg  [2:0]  state;
  wire        take = state == IDLE && request_seen;
  wire        capture_clk;
  reg         counter_access;
  reg         write_access;
  reg  [1:0]  port;
  reg  [9:0]  word;
  reg  [31:0] wdata;

  s4rx_clock_gate u_capture_gate (
    .clk       (gated_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    counter_access <= access_counter;
    write_access <= access_write;
    port <= access_port;
    word <= access_word;
    wdata <= access_wdata;
  end

  wire [4:0] chan = word[7:3];
  wire [1:0] kind = word[2:1];
  wire       high_half = word[0];

  // HELD HIGH WORD
  reg        held_valid;
  reg [8:0]  held_counter;         // {port, chan, kind}
  reg [31:0] held_high;
  wire       held_match = held_valid && held_counter == {port, chan, kind};

  // HANDSHAKE STATE
  reg        ack;
  reg [3:0]  cfg_req_pulse;
  reg        counter_req_pulse;
  wire       answer_port = state == WAIT_PORT && cfg_ack != 4'd0;
  wire       answer_counter = state == WAIT_COUNTER && counter_done;
  wire       answer_now = state == START && counter_access && (sweep_running || (high_half && held_match));

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
      cfg_req_pulse <= 4'd0;
      counter_req_pulse <= 1'b0;
    end else begin
      cfg_req_pulse <= 4'd0;
      counter_req_pulse <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= START;
          end
        end
        START: begin
          if (answer_now) begin
            ack <= 1'b1;
            state <= ANSWERED;
          end else if (counter_access) begin
            counter_req_pulse <= 1'b1;
            state <= WAIT_COUNTER;
          end else begin
            cfg_req_pulse <= 4'b0001 << port;
            state <= WAIT_PORT;
          end
        end
        WAIT_PORT: begin
          if (answer_port) begin
            ack <= 1'b1;
            state <= ANSWERED;
          end
        end
        WAIT_COUNTER: begin
          if (answer_counter) begin
            ack <= 1'b1;
            state <= ANSWERED;
          end
        end
        ANSWERED: begin
          if (!request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Any counter access ends the hold; only a low-word read starts a new one.
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (answer_now) begin
      held_valid <= 1'b0;
    end else if (answer_counter) begin
      held_valid <= !high_half;
    end
  end

  wire held_clk;

  s4rx_clock_gate u_held_gate (
    .clk       (gated_clk),
    .enable    (answer_counter && !high_half),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always @(posedge held_clk) begin
    held_counter <= {port, chan, kind};
    held_high <= counter_high;
  end

  // ANSWER DATA
  reg  [31:0] port_rdata;
  reg  [31:0] answer_data;
  reg  [31:0] rdata;
  reg         error;
  wire        answer_clk;
  integer     index;

  always @(*) begin
    port_rdata = 32'd0;
    for (index = 0; index < 4; index = index + 1) begin
      if (port == index[1:0]) begin
        port_rdata = cfg_rdata[32*index +: 32];
      end
    end
    if (state == WAIT_PORT) begin
      answer_data = port_rdata;
    end else if (state == WAIT_COUNTER) begin
      answer_data = high_half ? counter_high : counter_low;
    end else begin
      answer_data = held_high;
    end
  end

  s4rx_clock_gate u_answer_gate (
    .clk       (gated_clk),
    .enable    (answer_port || answer_counter || answer_now),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  // Answer data and error carry no reset, so a core reset never changes them under a fabric capture.
  always @(posedge answer_clk) begin
    rdata <= answer_data;
    error <= answer_now && sweep_running;
  end

  // OUTPUTS
  assign access_ack = ack;
  assign access_error = error;
  assign access_rdata = rdata;
  assign cfg_req = cfg_req_pulse;
  assign cfg_wr = write_access;
  assign cfg_addr = word;
  assign cfg_wdata = wdata;
  assign counter_req = counter_req_pulse;
  assign counter_port = port;
  assign counter_chan = chan;
  assign counter_kind = kind;

  // ROOT GATE ENABLE
  assign busy = request_seen || state != IDLE || ack || cfg_req_pulse != 4'd0 || counter_req_pulse;

endmodule
