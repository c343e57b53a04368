`timescale 1ns / 1ps

module s4rx_ahb_master (
  input  wire        hclk,
  input  wire        hresetn,
  output reg         hsel,
  output reg  [15:0] haddr,
  output reg  [1:0]  htrans,
  output reg         hwrite,
  output reg  [2:0]  hsize,
  output reg  [2:0]  hburst,
  output reg  [3:0]  hprot,
  output reg  [31:0] hwdata,
  output wire        hready,
  input  wire        hreadyout,
  input  wire [31:0] hrdata,
  input  wire        hresp
);

  import s4rx_model_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int WAIT_LIMIT = 64;
  localparam int RESET_WAIT = 4;

  typedef struct {
    int          id;
    bit          sel;
    bit          write;
    logic [15:0] addr;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
    int          foreign_wait;
  } request_t;

  // STATE

  request_t    pending[$];
  request_t    address_phase;
  request_t    data_phase;
  bit          address_active = 0;
  bit          data_active = 0;
  bit          error_first = 0;
  int          foreign_count = 0;
  int          wait_cycles = 0;
  int          next_id = 0;
  bit          done[256];
  logic [31:0] read_data[256];
  int          response[256];
  int          waits[256];
  int          since_reset = 0;
  bit          enabled = 0;              // checks start once the bench has reset the slave

  // A foreign slave answers the data phases of transfers with hsel low, after its own wait states.
  // Its HREADY comes from flops loaded by nonblocking assignments, because the bus engine's own state
  // changes at the edge and flops behind the design's clock gates sample a few delta cycles later.
  logic foreign_phase = 0;
  logic foreign_ready = 1;
  assign hready = foreign_phase ? foreign_ready : hreadyout;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hwdata = 0;
    for (int i = 0; i < 256; i++) begin
      done[i] = 1;
      read_data[i] = 0;
      response[i] = RESP_OKAY;
      waits[i] = 0;
    end
  end

  function automatic void finish_request(request_t request, logic [31:0] data, int code);
    read_data[request.id] = data;
    response[request.id] = code;
    waits[request.id] = wait_cycles;
    done[request.id] = 1;
  endfunction

  // BUS ENGINE

  always @(posedge hclk or negedge hresetn) begin
    bus_cycle();
    foreign_phase <= data_active && !data_phase.sel;
    foreign_ready <= foreign_count == 0;
  end

  task automatic bus_cycle();
    if (!hresetn || !enabled) begin
      if (address_active)
        finish_request(address_phase, 32'd0, RESP_ABORTED);
      if (data_active)
        finish_request(data_phase, 32'd0, RESP_ABORTED);
      address_active = 0;
      data_active = 0;
      error_first = 0;
      foreign_count = 0;
      wait_cycles = 0;
      since_reset = 0;
      hsel <= 0;
      htrans <= 0;
      hwrite <= 0;
    end else if (hready) begin
      if (since_reset < RESET_WAIT)
        since_reset++;

      // data phase ends
      if (data_active) begin
        if (data_phase.sel && data_phase.trans[1]) begin
          if (hresp && !error_first)
            bench_fail($sformatf("AHB ERROR at %h without its first cycle", data_phase.addr));
          if (!hresp && error_first)
            bench_fail($sformatf("AHB ERROR at %h ended with OKAY", data_phase.addr));
          finish_request(data_phase, hrdata, hresp ? RESP_ERROR : RESP_OKAY);
        end else if (data_phase.sel) begin
          if (hresp || error_first || wait_cycles != 0)
            bench_fail($sformatf("AHB %s transfer at %h not answered OKAY at once",
                                 data_phase.trans == 2'b01 ? "BUSY" : "IDLE", data_phase.addr));
          finish_request(data_phase, hrdata, RESP_OKAY);
        end else begin
          finish_request(data_phase, 32'd0, RESP_OKAY);
        end
      end
      error_first = 0;
      wait_cycles = 0;

      // address phase moves to data phase
      data_active = address_active;
      if (address_active) begin
        data_phase = address_phase;
        foreign_count = address_phase.foreign_wait;
        hwdata <= address_phase.write ? address_phase.wdata : 32'hdead_beef;
      end

      // next address phase
      if (pending.size() > 0) begin
        address_phase = pending.pop_front();
        address_active = 1;
        hsel <= address_phase.sel;
        haddr <= address_phase.addr;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
        hburst <= address_phase.burst;
        hprot <= 4'($urandom);
      end else begin
        address_active = 0;
        hsel <= 0;
        htrans <= 0;
        hwrite <= 0;
      end
    end else begin

      // wait state
      if (data_active && data_phase.sel) begin
        if (hresp) begin
          if (error_first)
            bench_fail($sformatf("AHB ERROR at %h holds HREADYOUT low past its first cycle", data_phase.addr));
          error_first = 1;
        end else if (error_first) begin
          bench_fail($sformatf("AHB ERROR at %h dropped HRESP after its first cycle", data_phase.addr));
          error_first = 0;
        end
        if (!data_phase.trans[1])
          bench_fail($sformatf("AHB wait state after an IDLE or BUSY transfer at %h", data_phase.addr));
      end else if (!data_active && since_reset >= RESET_WAIT) begin
        bench_fail("AHB HREADYOUT low with no transfer in its data phase");
      end
      if (since_reset < RESET_WAIT)
        since_reset++;
      if (data_active && !data_phase.sel && foreign_count > 0)
        foreign_count--;
      wait_cycles++;
      if (wait_cycles == WAIT_LIMIT)
        bench_fail($sformatf("AHB transfer at %h still waiting after %0d cycles", data_phase.addr, WAIT_LIMIT));
    end
  endtask

  // TASKS

  task automatic issue(input bit sel, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                       output int id, input logic [1:0] trans = 2'b10, input logic [2:0] size = 3'd2,
                       input logic [2:0] burst = 3'd0, input int foreign_wait = 0);
    request_t request;
    id = next_id;
    next_id = (next_id + 1) % 256;
    request.id = id;
    request.sel = sel;
    request.write = write;
    request.addr = addr;
    request.trans = trans;
    request.size = size;
    request.burst = burst;
    request.wdata = wdata;
    request.foreign_wait = foreign_wait;
    done[id] = 0;
    pending.push_back(request);
  endtask

  task automatic collect(input int id, output logic [31:0] data, output int code);
    while (!done[id])
      @(posedge hclk);
    data = read_data[id];
    code = response[id];
  endtask

  function automatic int wait_states(int id);
    return waits[id];
  endfunction

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output int code);
    int id;
    issue(1, 0, addr, 32'd0, id);
    collect(id, data, code);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, output int code);
    int id;
    logic [31:0] unused;
    issue(1, 1, addr, wdata, id);
    collect(id, unused, code);
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !address_active && !data_active;
  endfunction

endmodule
