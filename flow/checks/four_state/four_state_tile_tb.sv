`timescale 1ns/1ps

module four_state_tile_tb;

  // SETTINGS
  real reset_ns;
  int  check_cycles;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic [9:0]  scan_out;
  logic        evt_idle;
  logic        res_valid;
  logic [63:0] res_data;

  cs_tile u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .evt_open    (1'b0),
    .evt_start   (1'b0),
    .evt_idle    (evt_idle),
    .nom_pt      (14'd0),
    .cfg_shift   (4'd0),
    .ghost_valid (1'b0),
    .ghost_index (4'd0),
    .ghost_data  (21'd0),
    .cand_valid  (1'b0),
    .cand_data   (64'd0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (1'b1)
  );

  // CONTROL OUTPUTS
  logic [1:0] controls;

  assign controls = {evt_idle, res_valid};

  // CLOCK
  always #0.444 clk = !clk;

  // RESET AND CHECK
  // rst_n comes from a register at the top. The release at 20 ns falls 20 ps
  // after a rising edge, as it would behind that register.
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
    #(reset_ns);
    rst_n = 1'b1;

    for (cycles = 0; cycles < check_cycles; cycles++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown_cycles == 0) begin
          $display("cycle %0d after release: evt_idle %b res_valid %b", cycles, evt_idle, res_valid);
        end
        unknown_cycles++;
      end
      if ($isunknown(res_data)) begin
        data_unknown_cycles++;
      end
    end

    $display("FIGURE control_outputs 2");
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
