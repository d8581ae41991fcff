`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  logic              clock = 1'b0;
  logic              resets_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clock     (clock),
    .resets_n  (resets_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  function automatic logic pattern(int chain, int cycle, int pass);
    logic [31:0] mix;
    mix = 32'(chain) * 32'h9E3779B1 ^ 32'(cycle) * 32'h85EBCA77 ^ 32'(pass) * 32'hC2B2AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A2D39;
    mix = mix ^ (mix >> 15);
    return mix[0];
  endfunction

  // SHIFT
  // Each chain's output before edge t is the bit shifted in LENGTH cycles
  // earlier, inverted once for each SDFH and inverter on the way. The second
  // pass holds the reset pins asserted, which test_mode must mask.
  int errors [CHAINS];
  int checked;
  int chains_failed;
  logic expected;

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    checked = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
    end

    for (int pass = 0; pass < 2; pass++) begin
      resets_n = pass == 0;
      for (int t = 0; t < CYCLES; t++) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = pattern(k, t, pass);
        end
        #5;
        for (int k = 0; k < CHAINS; k++) begin
          if (t >= LENGTH[16*k +: 16]) begin
            expected = pattern(k, t - LENGTH[16*k +: 16], pass) ^ INVERTED[k];
            checked++;
            if (scan_out[k] !== expected) begin
              if (errors[k] == 0) begin
                $display("chain %0d: first wrong bit in pass %0d at cycle %0d, read %b, expected %b", k, pass, t, scan_out[k], expected);
              end
              errors[k]++;
            end
          end
        end
        clock = 1'b1;
        #5;
        clock = 1'b0;
      end
    end

    $finish;
  end

  // RESULT
  // Printed from a final block, so that the counters outlive the shift process.
  final begin
    chains_failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] != 0) begin
        chains_failed++;
        $display("chain %0d: %0d wrong bits", k, errors[k]);
      end
    end
    $display("FIGURE scan_passes 2");
    $display("FIGURE scan_bits_checked %0d", checked);
    $display("FIGURE scan_chains_failed %0d", chains_failed);
    if (chains_failed == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
