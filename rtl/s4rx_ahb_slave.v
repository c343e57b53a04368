// AHB-Lite slave with the block registers and the fabric half of the core crossing.
module s4rx_ahb_slave (
  input  wire        fab_clk,         // free-running, for the synchronizers
  input  wire        gated_clk,       // fab_clk behind the unit's root gate
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,
  output wire        access_request,
  output wire        access_counter,
  output wire        access_write,
  output wire [1:0]  access_port,
  output wire [9:0]  access_word,
  output wire [31:0] access_wdata,
  input  wire        access_ack,      // core domain level
  input  wire        access_error,    // core domain, held with the acknowledge
  input  wire [31:0] access_rdata,
  input  wire        core_rst_n,      // core domain reset after its synchronizer
  input  wire        sweep_running,   // core domain
  output wire        busy             // enable of the root gate, with ahb_hsel
);

  localparam IDLE = 3'd0;
  localparam ERROR_FIRST = 3'd1;
  localparam ERROR_SECOND = 3'd2;
  localparam CORE_DATA = 3'd3;
  localparam CORE_WAIT = 3'd4;

  localparam [31:0] ID_VALUE = 32'h5334_5258;

  // CORE DOMAIN STATUS
  wire core_ready;
  wire sweep_seen;
  wire ack_seen;

  s4rx_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  s4rx_sync #(
    .RESET_VALUE (1'b1)
  ) u_sweep_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (sweep_running),
    .q     (sweep_seen)
  );

  // The acknowledge synchronizer leaves reset high, so no request is raised before the core side is seen idle.
  s4rx_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  // The core status is unknown until the synchronizers have refilled after a fabric reset, so core
  // accesses wait in their data phase for that instead of answering ERROR.
  reg [1:0] settle_count;
  wire      status_known = settle_count == 2'd3;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!status_known) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // ADDRESS DECODE
  wire transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  wire id_hit = ahb_haddr[15:2] == 14'h0000;
  wire status_hit = ahb_haddr[15:2] == 14'h0001;
  wire scratch_hit = ahb_haddr[15:2] == 14'h0002;
  wire port_hit = ahb_haddr[15:14] == 2'b01;
  wire counter_hit = ahb_haddr[15:12] == 4'h8 && ahb_haddr[4:3] != 2'b11;
  wire local_hit = id_hit || status_hit || scratch_hit;
  wire core_hit = port_hit || counter_hit;

  wire decode_error = ahb_hsize != 3'b010
                   || ahb_haddr[1:0] != 2'b00
                   || !(local_hit || core_hit)
                   || (counter_hit && ahb_hwrite)
                   || (status_known && counter_hit && sweep_seen)
                   || (status_known && core_hit && !core_ready);

  wire local_access = transfer && !decode_error && local_hit;
  wire core_access = transfer && !decode_error && core_hit;

  // BUS STATE
  reg  [2:0] state;
  reg        hreadyout;
  reg        hresp;
  reg        request;
  reg        scratch_write;
  reg        counter_q;
  wire       refuse = status_known && (!core_ready || (counter_q && sweep_seen));
  wire       raise = state == CORE_DATA && status_known && !refuse && !ack_seen;
  wire       answer = state == CORE_WAIT && core_ready && ack_seen;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      // Held low through reset, so no transfer is taken while the slave cannot answer it.
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      request <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= local_access && ahb_hwrite && scratch_hit;
      if (transfer) begin
        if (decode_error) begin
          state <= ERROR_FIRST;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (core_hit) begin
          state <= CORE_DATA;
          hreadyout <= 1'b0;
          hresp <= 1'b0;
        end else begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      end else begin
        case (state)
          ERROR_FIRST: begin
            state <= ERROR_SECOND;
            hreadyout <= 1'b1;
          end
          ERROR_SECOND: begin
            state <= IDLE;
            hresp <= 1'b0;
          end
          CORE_DATA: begin
            if (refuse) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else if (raise) begin
              request <= 1'b1;
              state <= CORE_WAIT;
            end
          end
          CORE_WAIT: begin
            if (!core_ready) begin
              request <= 1'b0;
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else if (answer) begin
              request <= 1'b0;
              if (access_error) begin
                state <= ERROR_FIRST;
                hresp <= 1'b1;
              end else begin
                state <= IDLE;
                hreadyout <= 1'b1;
              end
            end
          end
          default: begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        endcase
      end
    end
  end

  // ACCESS HOLD
  // Address and write data stay put from the address phase until the answer, which covers the whole time
  // the request is up.
  wire       address_clk;
  wire       data_clk;
  reg        write_q;
  reg  [1:0] port_q;
  reg  [9:0] word_q;
  reg [31:0] wdata_q;

  s4rx_clock_gate u_address_gate (
    .clk       (gated_clk),
    .enable    (core_access),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  s4rx_clock_gate u_data_gate (
    .clk       (gated_clk),
    .enable    (raise && write_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge address_clk) begin
    counter_q <= counter_hit;
    write_q <= ahb_hwrite;
    port_q <= port_hit ? ahb_haddr[13:12] : ahb_haddr[11:10];
    word_q <= port_hit ? ahb_haddr[11:2] : {2'b00, ahb_haddr[9:2]};
  end

  always @(posedge data_clk) begin
    wdata_q <= ahb_hwdata;
  end

  assign access_request = request;
  assign access_counter = counter_q;
  assign access_write = write_q;
  assign access_port = port_q;
  assign access_word = word_q;
  assign access_wdata = wdata_q;

  // SCRATCH
  wire       scratch_clk;
  reg [31:0] scratch;

  s4rx_clock_gate u_scratch_gate (
    .clk       (gated_clk),
    .enable    (scratch_write),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= ahb_hwdata;
    end
  end

  // READ DATA
  wire       read_clk;
  reg [31:0] hrdata;
  reg [31:0] local_data;

  always @(*) begin
    if (id_hit) begin
      local_data = ID_VALUE;
    end else if (status_hit) begin
      local_data = {30'd0, sweep_seen, !core_ready};
    end else if (scratch_write) begin
      // A read right behind a SCRATCH write sees the data phase's HWDATA, which the register takes on this edge.
      local_data = ahb_hwdata;
    end else begin
      local_data = scratch;
    end
  end

  s4rx_clock_gate u_read_gate (
    .clk       (gated_clk),
    .enable    ((local_access && !ahb_hwrite) || (answer && !write_q)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    if (state == CORE_WAIT) begin
      hrdata <= access_rdata;
    end else begin
      hrdata <= local_data;
    end
  end

  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp = hresp;
  assign ahb_hrdata = hrdata;

  // ROOT GATE ENABLE
  // The response register keeps the gate open by itself, so ahb_hresp always returns to 0 after an
  // error, whatever the state.
  assign busy = state != IDLE || !hreadyout || hresp || scratch_write || !status_known;

endmodule
