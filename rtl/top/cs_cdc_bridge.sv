// Request and acknowledge crossing between the AHB-Lite slave in hclk and the core registers in clk.
module cs_cdc_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,         // the pin: no request is raised from its assertion
  input  logic        host_request,    // level; dropped to abandon
  input  logic [9:0]  host_addr,       // held while the request is raised
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_done,

  // CLK SIDE
  input  logic        clk,             // ahead of the root gate
  input  logic        core_clk,        // behind the root gate
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        pending,         // request or release not yet taken, a wake term of the root gate
  output logic        active,
  output logic        access_start,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done
);

  // ACTIVITY REPORT TO THE ROOT GATE, registered beside the unit
  logic working;
  logic working_q;

  logic        req_q;
  logic        ack_sync;
  logic        req_sync;
  logic        ack_q;
  logic        busy_q;
  logic        abandoned_q;
  logic        start_q;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  // HCLK END
  // A new request waits for the acknowledge of the last one to fall, so a reset on either side
  // leaves the four phases in step. None rises while hresetn is low at the pin, ahead of the
  // synchronized reset, since the slave then takes no write data.

  cs_sync u_sync_ack (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      req_q <= 1'b0;
    end else if (req_q && (ack_sync || !host_request)) begin
      req_q <= 1'b0;
    end else if (!req_q && !ack_sync && host_request && hresetn) begin
      req_q <= 1'b1;
    end
  end

  assign host_done = req_q && ack_sync && host_request;

  // CLK END
  // The synchronizer runs ahead of the root gate, so that a request can open it.
  cs_sync u_sync_req (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  logic bridge_rst_n_q;

  always_ff @(posedge core_clk) begin
    bridge_rst_n_q <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n_q) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      abandoned_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= req_sync && !ack_q && !busy_q;
      if (req_sync && !ack_q && !busy_q) begin
        busy_q <= 1'b1;
        abandoned_q <= 1'b0;
      end else if (access_done) begin
        busy_q <= 1'b0;
      end else if (busy_q && !req_sync) begin
        abandoned_q <= 1'b1;
      end
      // an abandoned access is finished but never acknowledged
      if (access_done) begin
        ack_q <= req_sync && !abandoned_q;
      end else if (ack_q && !req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // FIELDS
  logic field_clk;

  cs_clock_gate u_gate_field (
    .clk         (core_clk),
    .enable      ((req_sync && !ack_q && !busy_q) || !bridge_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (field_clk)
  );

  // the fields have been still since the request rose, two synchronizer stages ago
  always_ff @(posedge field_clk) begin
    if (req_sync && !ack_q && !busy_q) begin
      addr_q <= host_addr;
      write_q <= host_write;
      wdata_q <= host_wdata;
    end
  end

  // ACTIVITY
  assign pending = req_sync != ack_q;
  assign working = busy_q || start_q || !bridge_rst_n_q;

  always_ff @(posedge core_clk) begin
    working_q <= working;
  end

  assign active = working_q;

  assign access_start = start_q;
  assign access_addr = addr_q;
  assign access_write = write_q;
  assign access_wdata = wdata_q;

endmodule
