// AHB-Lite slave in the hclk domain, answering through the clock-domain bridge.
module cs_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,          // synchronized hresetn
  input  logic        hresetn,         // the pin, to hold the bus and the loads from the assertion
  input  logic        core_rst_n,      // core reset as seen in hclk

  // BUS
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,      // bit 1 alone tells a transfer from IDLE and BUSY
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // BRIDGE
  output logic        host_request,
  output logic [9:0]  host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata       // held by the core while acknowledged
);

  // ADDRESS PHASE
  logic address_phase;
  logic size_ok;
  logic addr_ok;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'b010;
  assign addr_ok = ahb_haddr[1:0] == 2'b00
                && (ahb_haddr[11:10] == 2'b01 || (ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:2] <= 4'd11));

  // DATA PHASE
  // States by output: ready_q and resp_q drive the bus, wait_q marks a transfer in the bridge.
  // From the assertion of hresetn at the pin, ahead of the synchronized reset, the states are
  // cleared and no register takes the bus: a master in reset need not drive a write's data.
  logic ready_q;
  logic resp_q;
  logic wait_q;
  logic first_q;                        // first data-phase cycle, with write data on the bus

  always_ff @(posedge hclk) begin
    if (!hrst_n || !hresetn) begin
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      wait_q <= 1'b0;
      first_q <= 1'b0;
    end else if (wait_q) begin
      first_q <= 1'b0;
      if (!core_rst_n) begin
        wait_q <= 1'b0;
        resp_q <= 1'b1;
      end else if (host_done) begin
        wait_q <= 1'b0;
        ready_q <= 1'b1;
      end
    end else if (!ready_q) begin
      // second cycle of the ERROR response
      ready_q <= 1'b1;
    end else if (address_phase) begin
      ready_q <= 1'b0;
      if (size_ok && addr_ok && core_rst_n) begin
        resp_q <= 1'b0;
        wait_q <= 1'b1;
        first_q <= 1'b1;
      end else begin
        resp_q <= 1'b1;
      end
    end else begin
      resp_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase && ready_q && hresetn) begin
      host_addr <= ahb_haddr[11:2];
      host_write <= ahb_hwrite;
    end
    if (first_q && hresetn) begin
      host_wdata <= ahb_hwdata;
    end
    if (wait_q && host_done) begin
      ahb_hrdata <= host_rdata;
    end
  end

  // The bridge raises its request at the edge after the write data are taken, and only while
  // hresetn is high at the pin. A reset lasts four hclk periods or more, so a pin that is high at
  // that edge was high at the edge before, and every data register took the bus there.
  assign host_request = wait_q && !first_q;

  // low from the assertion of hresetn until the synchronized reset is released
  assign ahb_hreadyout = ready_q && hrst_n && hresetn;
  assign ahb_hresp = resp_q;

endmodule
