`timescale 1ns/1ps

module four_state_top_tb;

  // SETTINGS
  real reset_ns;
  int  check_cycles;

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic [91:0] scan_out;
  logic [3:0]  m_axis_tvalid;
  logic [3:0]  m_axis_tlast;
  logic [3:0][63:0] m_axis_tdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  cloudbank_cs u_dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (92'd0),
    .scan_out       (scan_out),
    .s_axis0_tvalid (1'b0),
    .s_axis0_tdata  (64'd0),
    .s_axis0_tlast  (1'b0),
    .s_axis1_tvalid (1'b0),
    .s_axis1_tdata  (64'd0),
    .s_axis1_tlast  (1'b0),
    .s_axis2_tvalid (1'b0),
    .s_axis2_tdata  (64'd0),
    .s_axis2_tlast  (1'b0),
    .s_axis3_tvalid (1'b0),
    .s_axis3_tdata  (64'd0),
    .s_axis3_tlast  (1'b0),
    .m_axis0_tvalid (m_axis_tvalid[0]),
    .m_axis0_tdata  (m_axis_tdata[0]),
    .m_axis0_tlast  (m_axis_tlast[0]),
    .m_axis0_tready (1'b1),
    .m_axis1_tvalid (m_axis_tvalid[1]),
    .m_axis1_tdata  (m_axis_tdata[1]),
    .m_axis1_tlast  (m_axis_tlast[1]),
    .m_axis1_tready (1'b1),
    .m_axis2_tvalid (m_axis_tvalid[2]),
    .m_axis2_tdata  (m_axis_tdata[2]),
    .m_axis2_tlast  (m_axis_tlast[2]),
    .m_axis2_tready (1'b1),
    .m_axis3_tvalid (m_axis_tvalid[3]),
    .m_axis3_tdata  (m_axis_tdata[3]),
    .m_axis3_tlast  (m_axis_tlast[3]),
    .m_axis3_tready (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // CONTROL OUTPUTS
  logic [9:0] controls;

  assign controls = {m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp};

  // CLOCKS
  always #0.444 clk = !clk;
  always #2.5 hclk = !hclk;

  // RESET AND CHECK
  // Both resets are asynchronous at the pins and are released together.
  int cycles;
  int unknown_cycles;
  int data_unknown_cycles;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 20.0;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 200;
    end
    unknown_cycles = 0;
    data_unknown_cycles = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    hresetn = 1'b1;

    for (cycles = 0; cycles < check_cycles; cycles++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown_cycles == 0) begin
          $display("cycle %0d after release: m_axis_tvalid %b m_axis_tlast %b ahb_hreadyout %b ahb_hresp %b",
                   cycles, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp);
        end
        unknown_cycles++;
      end
      if ($isunknown(m_axis_tdata) || $isunknown(ahb_hrdata)) begin
        data_unknown_cycles++;
      end
    end

    $display("FIGURE control_outputs 10");
    $display("FIGURE checked_cycles %0d", check_cycles);
    $display("FIGURE unknown_cycles %0d", unknown_cycles);
    $display("FIGURE data_unknown_cycles %0d", data_unknown_cycles);
    if (unknown_cycles == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
