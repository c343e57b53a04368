// Band register stages between the top and one partition.
module s4rx_port_band (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        port_rst_n,
  input  wire        cfg_req_in,
  input  wire        cfg_wr_in,
  input  wire [9:0]  cfg_addr_in,
  input  wire [31:0] cfg_wdata_in,
  output wire        cfg_req,
  output wire        cfg_wr,
  output wire [9:0]  cfg_addr,
  output wire [31:0] cfg_wdata,
  input  wire        cfg_ack,
  input  wire [31:0] cfg_rdata,
  output wire        cfg_ack_out,
  output wire [31:0] cfg_rdata_out,
  input  wire        st_valid,
  input  wire [4:0]  st_chan,
  input  wire        st_discard,
  input  wire [7:0]  st_count,
  input  wire [19:0] st_bytes,
  output wire        st_valid_out,
  output wire [4:0]  st_chan_out,
  output wire        st_discard_out,
  output wire [7:0]  st_count_out,
  output wire [19:0] st_bytes_out,
  input  wire        st_credit_in,
  output wire        st_credit
);

  // PARTITION RESET
  // The two flops of a reset synchronizer make the band stages, so the release reaches every partition two
  // edges after the top's own and test mode still hands the port straight through.
  s4rx_reset_sync u_reset_stage (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // ROOT GATE
  // A stage's input opens the gate for the edge that loads it, and its output for the edge that clears it.
  reg  cfg_req_q;
  reg  cfg_ack_q;
  reg  st_valid_q;
  reg  st_credit_q;
  wire band_clk;
  wire band_busy = cfg_req_in || cfg_ack || st_valid || st_credit_in
                || cfg_req_q || cfg_ack_q || st_valid_q || st_credit_q;

  s4rx_clock_gate u_band_gate (
    .clk       (core_clk),
    .enable    (band_busy),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  // CONTROL STAGES
  always @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      st_valid_q <= 1'b0;
      st_credit_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req_in;
      cfg_ack_q <= cfg_ack;
      st_valid_q <= st_valid;
      st_credit_q <= st_credit_in;
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_ack_out = cfg_ack_q;
  assign st_valid_out = st_valid_q;
  assign st_credit = st_credit_q;

  // REQUEST PAYLOAD
  wire       request_clk;
  reg        cfg_wr_q;
  reg [9:0]  cfg_addr_q;
  reg [31:0] cfg_wdata_q;

  s4rx_clock_gate u_request_gate (
    .clk       (band_clk),
    .enable    (cfg_req_in),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    cfg_wr_q <= cfg_wr_in;
    cfg_addr_q <= cfg_addr_in;
    cfg_wdata_q <= cfg_wdata_in;
  end

  assign cfg_wr = cfg_wr_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // ANSWER PAYLOAD
  wire       answer_clk;
  reg [31:0] cfg_rdata_q;

  s4rx_clock_gate u_answer_gate (
    .clk       (band_clk),
    .enable    (cfg_ack),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always @(posedge answer_clk) begin
    cfg_rdata_q <= cfg_rdata;
  end

  assign cfg_rdata_out = cfg_rdata_q;

  // EVENT PAYLOAD
  wire       event_clk;
  reg [4:0]  st_chan_q;
  reg        st_discard_q;
  reg [7:0]  st_count_q;
  reg [19:0] st_bytes_q;

  s4rx_clock_gate u_event_gate (
    .clk       (band_clk),
    .enable    (st_valid),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always @(posedge event_clk) begin
    st_chan_q <= st_chan;
    st_discard_q <= st_discard;
    st_count_q <= st_count;
    st_bytes_q <= st_bytes;
  end

  assign st_chan_out = st_chan_q;
  assign st_discard_out = st_discard_q;
  assign st_count_out = st_count_q;
  assign st_bytes_out = st_bytes_q;

endmodule
