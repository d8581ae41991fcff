// Four-state model of the kit's integrated clock-gating cell.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  // An unknown enable passes no edge, so that a gated register counts as reset
  // only when its gate was surely open during the reset.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
