// Median unit: lower median of the eight region sums, scaled into the nominal ghost pT.
module cs_median (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             active,
  input  logic             scale_load,      // the scale is valid in this cycle
  input  logic [15:0]      scale,
  input  logic             start,           // the sums are final in this cycle
  input  logic [7:0][17:0] sums,
  output logic             done,
  output logic [13:0]      nominal          // valid with done
);

  // RESET
  logic median_rst_n_q;

  always_ff @(posedge clk) begin
    median_rst_n_q <= rst_n;
  end

  // The median is found two bits a step from the top, by counting the sums that still match
  // the bits found so far, and each pair of bits is multiplied into a carry-save product a step
  // later (Horner). The product is then rounded over two cycles and registered. Counts come from
  // bit-sorting networks, so that a step is a few gate levels deep.

  // The start cycle only loads the sums, and the result is registered before it leaves. This
  // keeps the wide start fanout and the rounding adder each in a cycle of its own.

  // STEP CONTROL
  logic       select_q;                      // selection steps
  logic       multiply_q;                    // product steps
  logic       round_q;                       // halves added
  logic       saturate_q;                    // carry added and saturated
  logic       done_q;                        // result registered
  logic [3:0] step_q;
  logic       work_clk;

  // the whole unit is clocked from the scale load to the result, and keeps the root gate open
  logic work;
  logic working_q;

  assign work = scale_load || start || select_q || multiply_q || round_q || saturate_q || done_q || !median_rst_n_q;

  always_ff @(posedge clk) begin
    working_q <= work;
  end

  assign active = working_q;

  cs_clock_gate u_gate_work (
    .clk         (clk),
    .enable      (work),
    .test_enable (test_mode),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (!median_rst_n_q) begin
      select_q <= 1'b0;
      multiply_q <= 1'b0;
      round_q <= 1'b0;
      saturate_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= 4'd0;
    end else begin
      if (start) begin
        select_q <= 1'b1;
        step_q <= 4'd1;
      end else if (select_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'd9) begin
          select_q <= 1'b0;
        end
      end
      multiply_q <= select_q;
      round_q <= multiply_q && !select_q;
      saturate_q <= round_q;
      done_q <= saturate_q;
    end
  end

  assign done = done_q;

  // COUNTING
  // at_least[k] is set when more than k of the eight bits are set
  function automatic logic [7:0] at_least(input logic [7:0] bits);
    logic [7:0] s;
    s = bits;
    {s[0], s[1]} = {s[0] | s[1], s[0] & s[1]};
    {s[2], s[3]} = {s[2] | s[3], s[2] & s[3]};
    {s[4], s[5]} = {s[4] | s[5], s[4] & s[5]};
    {s[6], s[7]} = {s[6] | s[7], s[6] & s[7]};
    {s[0], s[2]} = {s[0] | s[2], s[0] & s[2]};
    {s[1], s[3]} = {s[1] | s[3], s[1] & s[3]};
    {s[4], s[6]} = {s[4] | s[6], s[4] & s[6]};
    {s[5], s[7]} = {s[5] | s[7], s[5] & s[7]};
    {s[1], s[2]} = {s[1] | s[2], s[1] & s[2]};
    {s[5], s[6]} = {s[5] | s[6], s[5] & s[6]};
    {s[0], s[4]} = {s[0] | s[4], s[0] & s[4]};
    {s[1], s[5]} = {s[1] | s[5], s[1] & s[5]};
    {s[2], s[6]} = {s[2] | s[6], s[2] & s[6]};
    {s[3], s[7]} = {s[3] | s[7], s[3] & s[7]};
    {s[2], s[4]} = {s[2] | s[4], s[2] & s[4]};
    {s[3], s[5]} = {s[3] | s[5], s[3] & s[5]};
    {s[1], s[2]} = {s[1] | s[2], s[1] & s[2]};
    {s[3], s[4]} = {s[3] | s[4], s[3] & s[4]};
    {s[5], s[6]} = {s[5] | s[6], s[5] & s[6]};
    return s;
  endfunction

  // the count in binary, below eight
  function automatic logic [2:0] count_of(input logic [7:0] t);
    count_of[2] = t[3];
    count_of[1] = (t[1] && !t[3]) || (t[5] && !t[7]);
    count_of[0] = (t[0] && !t[1]) || (t[2] && !t[3]) || (t[4] && !t[5]) || (t[6] && !t[7]);
  endfunction

  // SELECTION
  logic [7:0][17:0] value_q;                 // shifted up two bits a step
  logic [7:0]       active_q;
  logic [2:0]       rank_q;                  // rank of the median among the active sums
  logic [7:0]       digit_zero;
  logic [7:0]       digit_one_most;
  logic [7:0]       digit_two_most;
  logic [7:0]       below_one;               // thermometer counts of active sums whose digit is
  logic [7:0]       below_two;               // at most 0, 1 and 2
  logic [7:0]       below_three;
  logic [1:0]       digit;
  logic [7:0]       match;
  logic [7:0][17:0] value_shifted;
  logic [2:0]       rank_next;

  for (genvar i = 0; i < 8; i++) begin : g_digit
    assign digit_zero[i] = active_q[i] && value_q[i][17:16] == 2'd0;
    assign digit_one_most[i] = active_q[i] && !value_q[i][17];
    assign digit_two_most[i] = active_q[i] && value_q[i][17:16] != 2'd3;
  end

  assign below_one = at_least(digit_zero);
  assign below_two = at_least(digit_one_most);
  assign below_three = at_least(digit_two_most);

  // Digit d holds the median when the rank is at least the count below d and under the count to
  // d. The rank after each digit is formed beside the decision and then selected.
  logic [2:0] rank_after_one;
  logic [2:0] rank_after_two;
  logic [2:0] rank_after_three;

  assign rank_after_one = rank_q - count_of(below_one);
  assign rank_after_two = rank_q - count_of(below_two);
  assign rank_after_three = rank_q - count_of(below_three);

  always_comb begin
    digit[1] = !below_two[rank_q];
    digit[0] = digit[1] ? !below_three[rank_q] : !below_one[rank_q];
    case (digit)
      2'd1: rank_next = rank_after_one;
      2'd2: rank_next = rank_after_two;
      2'd3: rank_next = rank_after_three;
      default: rank_next = rank_q;
    endcase
  end

  for (genvar i = 0; i < 8; i++) begin : g_match
    assign match[i] = active_q[i] && value_q[i][17:16] == digit;
    assign value_shifted[i] = {value_q[i][15:0], 2'd0};
  end

  // CARRY-SAVE PRODUCT
  logic [1:0]  digit_q;
  logic [15:0] scale_q;
  logic [17:0] scale_three_q;
  logic [33:0] sum_q;
  logic [33:0] carry_q;
  logic [33:0] addend;
  logic [33:0] sum_next;
  logic [33:0] carry_next;

  always_comb begin
    case (digit_q)
      2'd1: addend = 34'(scale_q);
      2'd2: addend = 34'({scale_q, 1'b0});
      2'd3: addend = 34'(scale_three_q);
      default: addend = 34'd0;
    endcase
  end

  assign sum_next = {sum_q[31:0], 2'd0} ^ {carry_q[31:0], 2'd0} ^ addend;
  assign carry_next = {(({sum_q[30:0], 2'd0} & {carry_q[30:0], 2'd0}) | ({sum_q[30:0], 2'd0} & addend[32:0])
                     | ({carry_q[30:0], 2'd0} & addend[32:0])), 1'b0};

  always_ff @(posedge work_clk) begin
    if (start) begin
      value_q <= sums;
      active_q <= 8'hff;
      rank_q <= 3'd3;
    end else if (select_q) begin
      value_q <= value_shifted;
      active_q <= match;
      rank_q <= rank_next;
    end
    if (select_q) begin
      digit_q <= digit;
    end
    if (scale_load) begin
      scale_q <= scale;
      scale_three_q <= 18'(scale) + {1'b0, scale, 1'b0};
    end
    if (start) begin
      sum_q <= 34'd0;
      carry_q <= 34'd0;
    end else if (multiply_q) begin
      sum_q <= sum_next;
      carry_q <= carry_next;
    end
  end

  // ROUNDING AND SATURATION
  // The low halves of the two vectors and the rounding bit can carry up to 2 into bit 16. The
  // halves are added in the first cycle and the carry in the second.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] low_round;                    // only its carry into bit 16 is kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] high_sum_q;
  logic [1:0]  low_carry_q;
  logic [17:0] rounded;
  logic [13:0] nominal_q;

  assign low_round = 18'(sum_q[15:0]) + 18'(carry_q[15:0]) + 18'h08000;
  assign rounded = high_sum_q + 18'(low_carry_q);

  always_ff @(posedge work_clk) begin
    if (round_q) begin
      high_sum_q <= sum_q[33:16] + carry_q[33:16];
      low_carry_q <= low_round[17:16];
    end
    if (saturate_q) begin
      nominal_q <= rounded[17:14] != 4'd0 ? 14'h3fff : rounded[13:0];
    end
  end

  assign nominal = nominal_q;

endmodule
