// Link receiver: south-edge beat registers, framing state, region pT sums and input buffer writes.
module cs_link_rx #(
  parameter bit SPINE_STAGE = 1'b0   // register halfway up the spine to the row
) (
  input  logic        clk,                 // ahead of the root gate
  input  logic        core_clk,            // behind the root gate
  input  logic        rst_n,
  input  logic        test_mode,

  // STREAM
  input  logic        s_tvalid,
  input  logic [63:0] s_tdata,
  input  logic        s_tlast,

  // FRAMING
  output logic        edge_valid,          // TVALID register, a wake term of the root gate
  output logic        active,
  output logic        beat,
  output logic        first_beat,
  output logic        last_beat,           // 16th beat with TLAST
  output logic        frame_error,
  output logic        started,
  output logic        finished,
  input  logic        take,                // the beat belongs to the open event
  input  logic        clear,
  input  logic        write_enable,
  input  logic [3:0]  write_slot,

  // SUMS
  output logic [17:0] sum_even,            // region 2k
  output logic [17:0] sum_odd,             // region 2k+1

  // INPUT BUFFER WRITE AT THE ROW
  output logic        buffer_we,
  output logic [7:0]  buffer_addr,
  output logic [63:0] buffer_wdata
);

  // ACTIVITY REPORT TO THE ROOT GATE, registered beside the unit
  logic working;
  logic working_q;

  // SOUTH-EDGE REGISTERS
  logic        edge_clk;
  logic        edge_valid_q;
  logic        edge_last_q;
  logic [63:0] edge_data_q;
  logic [64:0] link_input;
  logic [64:0] edge_input;

  // There is no TREADY, so the valid bit samples the link in every cycle. It samples during a core
  // reset as well, or the first cycle after the reset would look idle and arm the receivers in the
  // middle of an event.
  always_ff @(posedge clk) begin
    edge_valid_q <= s_tvalid;
  end

  // The beat registers are clocked only by valid beats. TVALID arrives 400 ps into the cycle and
  // the gate's clock comes ahead of the registers', so TVALID drives the enable with no logic in
  // between, and the core reset opens the gate through its test pin.
  cs_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (s_tvalid),
    .test_enable (test_mode || !rst_n),
    .gated_clk   (edge_clk)
  );

  // Data and TLAST are held at 0 while TVALID is low, so that the hold delay in front of the beat
  // registers stays still between beats.
  assign link_input = {s_tlast, s_tdata};

  for (genvar i = 0; i < 65; i++) begin : g_input
    cs_and_gate u_and (
      .a (link_input[i]),
      .b (s_tvalid),
      .y (edge_input[i])
    );
  end

  always_ff @(posedge edge_clk) begin
    edge_last_q <= edge_input[64];
    edge_data_q <= edge_input[63:0];
  end

  assign edge_valid = edge_valid_q;

  // RECEIVER RESET
  logic rx_rst_n_q;

  always_ff @(posedge core_clk) begin
    rx_rst_n_q <= rst_n;
  end

  // BEAT REGISTERS BEHIND THE ROOT GATE
  logic        beat_clk;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;

  always_ff @(posedge core_clk) begin
    beat_valid_q <= edge_valid_q;
  end

  cs_clock_gate u_gate_beat (
    .clk         (core_clk),
    .enable      (edge_valid_q),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last_q <= edge_last_q;
    beat_data_q <= edge_data_q;
  end

  // RECEIVER CLOCK
  // framing, sums and write valid bits, held while no beat, event or write is in hand
  logic frame_clk;
  logic frame_enable;
  logic started_q;
  logic finished_q;
  logic even_add_q;
  logic odd_add_q;
  logic mid_valid;
  logic row_valid_q;

  assign frame_enable = beat_valid_q || started_q || finished_q || even_add_q || odd_add_q || mid_valid
                     || row_valid_q || !rx_rst_n_q;

  cs_clock_gate u_gate_frame (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  // FRAMING STATE
  logic [3:0] count_q;               // index of the next beat
  logic       next_beat;
  logic       extra_beat;
  logic       count_last;

  assign count_last = count_q == 4'd15;
  assign first_beat = beat_valid_q && !started_q && !finished_q;
  assign next_beat = beat_valid_q && started_q;
  assign extra_beat = beat_valid_q && finished_q;
  assign last_beat = next_beat && count_last && beat_last_q;
  assign frame_error = (first_beat && beat_last_q) || (next_beat && (beat_last_q != count_last)) || extra_beat;

  always_ff @(posedge frame_clk) begin
    if (!rx_rst_n_q || clear) begin
      started_q <= 1'b0;
      finished_q <= 1'b0;
      count_q <= 4'd0;
    end else if (take && first_beat) begin
      started_q <= 1'b1;
      count_q <= 4'd1;
    end else if (take && next_beat) begin
      count_q <= count_q + 4'd1;
      if (count_last) begin
        started_q <= 1'b0;
        finished_q <= 1'b1;
      end
    end
  end

  assign beat = beat_valid_q;
  assign started = started_q;
  assign finished = finished_q;

  // REGION SUMS
  // The pT of the two candidates of a beat are added in the edge cycle and accumulated in the
  // next, beats 0 to 7 into the even sum and beats 8 to 15 into the odd sum.
  logic [14:0] pair_q;
  logic        restart_q;                // first beat of a sum
  logic [17:0] sum_even_q;
  logic [17:0] sum_odd_q;
  logic [17:0] even_after;
  logic [17:0] odd_after;

  always_ff @(posedge frame_clk) begin
    if (!rx_rst_n_q) begin
      even_add_q <= 1'b0;
      odd_add_q <= 1'b0;
    end else begin
      even_add_q <= take && (first_beat || (next_beat && !count_q[3]));
      odd_add_q <= take && next_beat && count_q[3];
    end
  end

  always_ff @(posedge frame_clk) begin
    pair_q <= 15'(beat_data_q[13:0]) + 15'(beat_data_q[45:32]);
    restart_q <= first_beat || count_q == 4'd8;
  end

  // one adder for each sum keeps the choice of operand out of the carry path
  assign even_after = sum_even_q + 18'(pair_q);
  assign odd_after = sum_odd_q + 18'(pair_q);

  // the sums hold until the median unit has taken them, two cycles after the close
  always_ff @(posedge frame_clk) begin
    if (even_add_q) begin
      sum_even_q <= restart_q ? 18'(pair_q) : even_after;
    end
    if (odd_add_q) begin
      sum_odd_q <= restart_q ? 18'(pair_q) : odd_after;
    end
  end

  assign sum_even = sum_even_q;
  assign sum_odd = sum_odd_q;

  // SPINE TO THE INPUT BUFFER
  logic        write_now;
  logic [7:0]  write_addr;
  logic        feed_valid;
  logic        feed_enable;
  logic [7:0]  feed_addr;
  logic [63:0] feed_data;

  assign write_now = beat_valid_q && write_enable;
  assign write_addr = {write_slot, first_beat ? 4'd0 : count_q};

  if (SPINE_STAGE) begin : g_spine
    logic        mid_clk;
    logic        mid_valid_q;
    logic [7:0]  mid_addr_q;
    logic [63:0] mid_data_q;

    cs_clock_gate u_gate_mid (
      .clk         (core_clk),
      .enable      (beat_valid_q || !rx_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (mid_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (!rx_rst_n_q) begin
        mid_valid_q <= 1'b0;
      end else begin
        mid_valid_q <= write_now;
      end
    end

    always_ff @(posedge mid_clk) begin
      mid_addr_q <= write_addr;
      mid_data_q <= beat_data_q;
    end

    assign mid_valid = mid_valid_q;
    assign feed_valid = mid_valid_q;
    assign feed_enable = mid_valid_q;
    assign feed_addr = mid_addr_q;
    assign feed_data = mid_data_q;
  end else begin : g_direct
    assign mid_valid = 1'b0;
    assign feed_valid = write_now;
    assign feed_enable = beat_valid_q;
    assign feed_addr = write_addr;
    assign feed_data = beat_data_q;
  end

  // ROW WRITE REGISTERS
  logic        row_clk;
  logic [7:0]  row_addr_q;
  logic [63:0] row_data_q;

  cs_clock_gate u_gate_row (
    .clk         (core_clk),
    .enable      (feed_enable || !rx_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rx_rst_n_q) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= feed_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row_addr_q <= feed_addr;
    row_data_q <= feed_data;
  end

  // ACTIVITY
  // a beat, framing state or write in hand keeps the root gate open
  assign working = beat_valid_q || started_q || finished_q || even_add_q || odd_add_q || mid_valid || row_valid_q
                || !rx_rst_n_q;

  always_ff @(posedge core_clk) begin
    working_q <= working;
  end

  assign active = working_q;

  assign buffer_we = row_valid_q;
  assign buffer_addr = row_addr_q;
  assign buffer_wdata = row_data_q;

endmodule
