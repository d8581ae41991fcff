// Event control: arming, event window, acceptance, slot allocation and the per-slot event table.
module cs_event_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             active,

  // LINK RECEIVERS
  input  logic [3:0]       beat,
  input  logic [3:0]       first_beat,
  input  logic [3:0]       last_beat,
  input  logic [3:0]       frame_error,
  input  logic [3:0]       started,
  input  logic [3:0]       finished,
  output logic             take,
  output logic             clear,
  output logic             write_enable,
  output logic [3:0]       write_slot,

  // CONFIGURATION, STATUS AND COUNTS
  input  logic             cfg_grid_sel,
  input  logic [15:0]      cfg_scale,
  input  logic [3:0]       cfg_shift,
  output logic             armed,
  output logic             count_accepted,
  output logic             count_dropped,
  output logic             count_frame_error,

  // MEDIAN UNIT
  output logic             median_scale_load,
  output logic [15:0]      median_scale,
  output logic             median_start,
  input  logic             median_done,
  input  logic [13:0]      median_nominal,

  // ROW RECORDS
  input  logic [3:0]       slot_freed,
  output logic [3:0]       record_enable,
  output logic [3:0]       record_present,
  output logic [3:0]       record_committed,
  output logic [3:0]       record_ready,
  output logic [3:0]       record_instance,
  output logic [3:0]       record_grid,
  output logic [3:0][3:0]  record_slot,
  output logic [3:0][3:0]  record_shift,
  output logic [3:0][13:0] record_nominal
);

  // ACTIVITY REPORT TO THE ROOT GATE, registered beside the unit
  logic working;
  logic working_q;

  // RESET
  logic event_rst_n_q;

  always_ff @(posedge clk) begin
    event_rst_n_q <= rst_n;
  end

  // EVENT DECISION
  logic       armed_q;
  logic       open_q;
  logic       accepted_q;
  logic       space_q;
  logic [5:0] count_q;              // cycles since the event opened, held at 33
  logic [5:0] count_next;
  logic       window_end_q;         // the event's fourth cycle after the opening
  logic       time_limit_q;         // the event's 32nd cycle after the opening
  logic       open_now;
  logic       any_error;
  logic       window_error;
  logic       time_error;
  logic       drop;
  logic [3:0] link_ended;
  logic       close;
  logic       commit;
  logic       overflow;

  assign open_now = armed_q && !open_q && (first_beat != 4'd0);
  assign take = armed_q && (open_q || open_now);
  assign any_error = take && (frame_error != 4'd0);
  // A link that has not started by the fourth cycle after the opening, or not ended by the 32nd,
  // is a framing error; a first beat in the fourth cycle and a last beat in the 32nd are in time.
  // The cycle flags are registered, so that the drop only adds a gate to the link terms.
  assign window_error = open_q && window_end_q && !(&(started | first_beat));
  assign time_error = open_q && time_limit_q && !(&link_ended);
  assign drop = any_error || window_error || time_error;

  // The close is formed from the per-link end terms alone, beside the drop rather than behind it,
  // to keep the accept and clear paths short. It equals take, all links done and no drop: a link
  // that ends cleanly has no framing error, the window check is over long before the 16th beat,
  // the time-out acts only while a link has not ended, and no link can end outside an open event.
  assign link_ended = (finished & ~beat) | last_beat;
  assign close = open_q && (&link_ended);
  assign commit = close && accepted_q;
  assign overflow = close && !accepted_q;
  assign clear = !armed_q || close || drop;
  assign write_enable = take && (open_now ? space_q : accepted_q);

  always_ff @(posedge clk) begin
    if (!event_rst_n_q) begin
      armed_q <= 1'b0;
      open_q <= 1'b0;
      accepted_q <= 1'b0;
      count_q <= 6'd0;
      window_end_q <= 1'b0;
      time_limit_q <= 1'b0;
    end else begin
      if (drop) begin
        armed_q <= 1'b0;
      end else if (!armed_q && beat == 4'd0) begin
        armed_q <= 1'b1;
      end
      if (open_now && !drop) begin
        open_q <= 1'b1;
      end else if (close || drop) begin
        open_q <= 1'b0;
      end
      if (open_now) begin
        accepted_q <= space_q;
      end
      count_q <= count_next;
      window_end_q <= count_next == 6'd4;
      time_limit_q <= count_next == 6'd32;
    end
  end

  always_comb begin
    count_next = count_q;
    if (open_now) begin
      count_next = 6'd1;
    end else if (open_q && count_q != 6'd33) begin
      count_next = count_q + 6'd1;
    end
  end

  assign armed = armed_q;
  assign count_accepted = commit;
  assign count_dropped = overflow || drop;
  assign count_frame_error = drop;

  // SLOT POINTERS
  // One write pointer for all four buffers and one read pointer for each row, with a wrap bit.
  // The space is found for both outcomes of the commit, which then only selects.
  logic [4:0]      write_pointer_q;
  logic [4:0]      write_pointer_after;
  logic [3:0][4:0] read_pointer_q;
  logic [3:0][4:0] read_pointer_next;
  logic [3:0]      row_space_hold;
  logic [3:0]      row_space_commit;

  assign write_pointer_after = write_pointer_q + 5'd1;

  for (genvar r = 0; r < 4; r++) begin : g_space
    assign read_pointer_next[r] = read_pointer_q[r] + 5'(slot_freed[r]);
    assign row_space_hold[r] = 5'(write_pointer_q - read_pointer_next[r]) < 5'd16;
    assign row_space_commit[r] = 5'(write_pointer_after - read_pointer_next[r]) < 5'd16;
  end

  always_ff @(posedge clk) begin
    if (!event_rst_n_q) begin
      write_pointer_q <= 5'd0;
      read_pointer_q <= '0;
      space_q <= 1'b1;
    end else begin
      if (commit) begin
        write_pointer_q <= write_pointer_after;
      end
      read_pointer_q <= read_pointer_next;
      space_q <= commit ? &row_space_commit : &row_space_hold;
    end
  end

  assign write_slot = write_pointer_q[3:0];

  // MEDIAN TRACKING
  // The region sums are final two cycles after the close. The configuration of the event is
  // taken a cycle before, since the next event can sample new values in that cycle.
  logic       commit_q;
  logic       median_start_q;
  logic       median_busy_q;
  logic [3:0] median_slot_q;

  always_ff @(posedge clk) begin
    if (!event_rst_n_q) begin
      commit_q <= 1'b0;
      median_start_q <= 1'b0;
      median_busy_q <= 1'b0;
    end else begin
      commit_q <= commit;
      median_start_q <= commit_q;
      if (commit) begin
        median_busy_q <= 1'b1;
      end else if (median_done) begin
        median_busy_q <= 1'b0;
      end
    end
  end

  assign median_scale_load = commit_q;
  assign median_start = median_start_q;

  // OPEN EVENT
  // The instance bit changes with every accepted open, so that a row can tell a dropped event
  // from the next one that opens in the same slot.
  logic        table_clk;
  logic        instance_q;
  logic        current_grid_q;
  logic [3:0]  current_shift_q;
  logic [15:0] current_scale_q;

  // written only in a cycle with a beat at the south edge
  cs_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (beat != 4'd0 || !event_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!event_rst_n_q) begin
      instance_q <= 1'b0;
    end else if (open_now && space_q) begin
      instance_q <= !instance_q;
    end
    if (commit) begin
      median_slot_q <= write_slot;
    end
    if (open_now) begin
      current_grid_q <= cfg_grid_sel;
      current_shift_q <= cfg_shift;
      current_scale_q <= cfg_scale;
    end
  end

  assign median_scale = current_scale_q;

  // EVENT TABLE
  // Each slot has its own clock gates: the configuration is written in the cycle after the
  // commit and the nominal pT when the median unit is done.
  logic [15:0]       grid_table;
  logic [15:0][3:0]  shift_table;
  logic [15:0][13:0] nominal_table;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        config_clk;
    logic        nominal_clk;
    logic        grid_q;
    logic [3:0]  shift_q;
    logic [13:0] nominal_q;

    cs_clock_gate u_gate_config (
      .clk         (clk),
      .enable      (commit_q && median_slot_q == 4'(e)),
      .test_enable (test_mode),
      .gated_clk   (config_clk)
    );

    cs_clock_gate u_gate_nominal (
      .clk         (clk),
      .enable      (median_done && median_slot_q == 4'(e)),
      .test_enable (test_mode),
      .gated_clk   (nominal_clk)
    );

    always_ff @(posedge config_clk) begin
      grid_q <= current_grid_q;
      shift_q <= current_shift_q;
    end

    always_ff @(posedge nominal_clk) begin
      nominal_q <= median_nominal;
    end

    assign grid_table[e] = grid_q;
    assign shift_table[e] = shift_q;
    assign nominal_table[e] = nominal_q;
  end

  // ROW RECORDS
  // One table read serves the four rows in turn, so each record is refreshed every fourth
  // cycle while anything changes and for four cycles after.
  logic [1:0] phase_q;
  logic [2:0] refresh_q;
  logic       activity;
  logic [4:0] head;
  logic [3:0] head_slot;
  logic       committed;
  logic       tentative;
  logic       current_config;
  logic       ready;
  logic       grid;

  assign activity = beat != 4'd0 || open_q || median_busy_q || slot_freed != 4'd0;

  always_ff @(posedge clk) begin
    if (!event_rst_n_q) begin
      phase_q <= 2'd0;
      refresh_q <= 3'd4;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (activity) begin
        refresh_q <= 3'd5;
      end else if (refresh_q != 3'd0) begin
        refresh_q <= refresh_q - 3'd1;
      end
    end
  end

  assign head = read_pointer_q[phase_q];
  assign head_slot = head[3:0];
  assign committed = head != write_pointer_q;
  assign tentative = !committed && open_q && accepted_q;
  assign current_config = !committed || (commit_q && median_slot_q == head_slot);
  assign ready = committed && !(median_busy_q && median_slot_q == head_slot);
  assign grid = current_config ? current_grid_q : grid_table[head_slot];

  for (genvar r = 0; r < 4; r++) begin : g_record
    logic        load;
    logic        finish;
    logic        record_clk;
    logic        result_clk;
    logic        present_q;
    logic        committed_q;
    logic        ready_q;
    logic        instance_bit_q;
    logic        grid_q;
    logic [3:0]  slot_q;
    logic [3:0]  shift_q;
    logic [13:0] nominal_q;

    // the median result also goes straight to each row whose head event it is
    assign load = phase_q == 2'(r) && refresh_q != 3'd0;
    assign finish = median_done && read_pointer_q[r][3:0] == median_slot_q;

    cs_clock_gate u_gate_record (
      .clk         (clk),
      .enable      (load || !event_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (record_clk)
    );

    cs_clock_gate u_gate_result (
      .clk         (clk),
      .enable      (load || finish || !event_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!event_rst_n_q) begin
        present_q <= 1'b0;
        committed_q <= 1'b0;
      end else begin
        present_q <= committed || tentative;
        committed_q <= committed;
      end
    end

    always_ff @(posedge record_clk) begin
      instance_bit_q <= instance_q;
      slot_q <= head_slot;
      grid_q <= grid;
      shift_q <= shift_table[head_slot];
    end

    always_ff @(posedge result_clk) begin
      if (!event_rst_n_q) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= finish || ready;
      end
    end

    always_ff @(posedge result_clk) begin
      nominal_q <= finish ? median_nominal : nominal_table[head_slot];
    end

    assign record_enable[r] = load || finish;
    assign record_present[r] = present_q;
    assign record_committed[r] = committed_q;
    assign record_ready[r] = ready_q;
    assign record_instance[r] = instance_bit_q;
    assign record_grid[r] = grid_q;
    assign record_slot[r] = slot_q;
    assign record_shift[r] = shift_q;
    assign record_nominal[r] = nominal_q;
  end

  // ACTIVITY
  // The receivers arm in a clocked cycle with all links idle, so an unarmed controller keeps the root
  // gate open. The record phase only advances while the gate is open.
  assign working = !armed_q || open_q || commit_q || median_start_q || median_busy_q || refresh_q != 3'd0
                || !event_rst_n_q;

  always_ff @(posedge clk) begin
    working_q <= working;
  end

  assign active = working_q;

endmodule
