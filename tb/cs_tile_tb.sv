`timescale 1ns / 1ps

module cs_tile_tb;

  // LIMITS
  localparam int WORDS_MAX = 1 << 17;
  localparam int EVENT_WORDS = 33;
  localparam int GHOSTS_MAX = 16;
  localparam int OCCUPANCY_FULL = 274;         // at 16 ghosts, 10 fewer for each ghost removed
  localparam int OCCUPANCY_FIXED = 20;         // cycles besides G and the iterations, when a side runs out
  localparam int OCCUPANCY_STOP = 4;           // more when the loop stops on code 63
  localparam int ITERATION_CYCLES = 6;
  localparam int HOLD_CYCLES = 40;             // a held ghost word comes this long after the last candidate
  localparam longint PROGRESS_LIMIT = 3000;    // cycles in an event without a result word
  localparam int ERRORS_MAX = 20;
  localparam real RESET_MIN_NS = 20.0;
  localparam int RESET_RECOVERY = 2;           // cycles after rst_n rises before evt_idle must be high

  // RUN SETTINGS
  string test_name = "workload";
  real period_ns = 0.888;
  int seed = 1;
  longint watchdog_cycles = 400000;

  // TILE PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic evt_open = 1'b0;
  logic evt_start = 1'b0;
  logic evt_idle;
  logic [13:0] nom_pt = '0;
  logic [3:0] cfg_shift = '0;
  logic ghost_valid = 1'b0;
  logic [3:0] ghost_index = '0;
  logic [20:0] ghost_data = '0;
  logic cand_valid = 1'b0;
  logic [63:0] cand_data = '0;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic [9:0] scan_out;

  cs_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .evt_open    (evt_open),
    .evt_start   (evt_start),
    .evt_idle    (evt_idle),
    .nom_pt      (nom_pt),
    .cfg_shift   (cfg_shift),
    .ghost_valid (ghost_valid),
    .ghost_index (ghost_index),
    .ghost_data  (ghost_data),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // VECTORS
  logic [63:0] vectors [WORDS_MAX];
  int event_count = 0;
  int ghost_count = 0;
  int occupancy_limit = 0;

  function automatic int event_base(int e);
    return 2 + EVENT_WORDS * e;
  endfunction

  function automatic logic [13:0] event_nominal(int e);
    return vectors[event_base(e)][13:0];
  endfunction

  function automatic logic [3:0] event_shift(int e);
    return vectors[event_base(e)][19:16];
  endfunction

  function automatic int event_iterations(int e);
    return int'(vectors[event_base(e)][31:24]);
  endfunction

  function automatic bit event_side_empty(int e);
    return vectors[event_base(e)][14];
  endfunction

  // a ghost whose word from event e - 1 changes the result of event e, or -1
  function automatic int event_stale_ghost(int e);
    if (!vectors[event_base(e)][15]) begin
      return -1;
    end
    return int'(vectors[event_base(e)][23:20]);
  endfunction

  function automatic logic [63:0] candidate_word(int e, int w);
    return vectors[event_base(e) + 1 + w];
  endfunction

  function automatic logic [20:0] ghost_word(int e, int g);
    return vectors[event_base(e) + 9 + g][20:0];
  endfunction

  function automatic logic [63:0] result_word(int e, int w);
    return vectors[event_base(e) + 25 + w];
  endfunction

  // ERRORS AND VERDICT
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_MAX) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic end_run();
    @(negedge clk);
    $display("test %s: %0d events checked, %0d errors", test_name, events_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic load_vectors(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    for (int i = 0; i < WORDS_MAX; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    event_count = int'(vectors[0]);
    ghost_count = int'(vectors[1]);
    if (event_count < 1 || event_base(event_count) > WORDS_MAX || ghost_count < 1 || ghost_count > GHOSTS_MAX) begin
      $display("ERROR %s holds %0d events at G = %0d", path, event_count, ghost_count);
      $display("BENCH FAIL");
      $finish;
    end
    occupancy_limit = OCCUPANCY_FULL - 10 * (GHOSTS_MAX - ghost_count);
    $display("%s: %0d events, G = %0d, occupancy limit %0d cycles", path, event_count, ghost_count, occupancy_limit);
  endtask

  // MONITOR
  // Counts start from the cycle in which evt_start is sampled, so the
  // occupancy is the number of clock edges from evt_start to the edge
  // that takes the eighth result word.
  bit checking = 1'b1;          // protocol and result checks on
  bit reset_seen = 1'b0;
  bit measuring = 1'b0;         // occupancy is asserted for events started now
  bit in_event = 1'b0;
  bit event_measured = 1'b0;
  int start_index = -1;         // event of the next evt_start, -1 for unchecked data
  int current_event = -1;
  int words_taken = 0;
  longint start_cycle = 0;
  longint last_progress = 0;
  longint first_result_cycle = 0;
  int events_checked = 0;
  int occupancy_last = 0;
  int occupancy_max = 0;
  longint occupancy_sum = 0;
  int occupancy_count = 0;
  int ends_empty = 0;           // measured events whose loop ran a side empty
  int ends_stopped = 0;         // and those that stopped on code 63
  int reset_edges = 0;          // rising edges of the current or last reset
  bit reset_low_before = 1'b0;
  int since_reset = 0;          // cycles since rst_n rose

  // With every ghost flag set before evt_start, candidate words on consecutive
  // cycles and res_ready high, an event of N iterations takes 20 + G + 6N
  // cycles when a side runs out and 4 more when the loop stops on code 63.
  function automatic void check_occupancy(int e, int cycles);
    int expected;
    expected = OCCUPANCY_FIXED + ghost_count + ITERATION_CYCLES * event_iterations(e);
    if (event_side_empty(e)) begin
      ends_empty++;
    end else begin
      expected += OCCUPANCY_STOP;
      ends_stopped++;
    end
    if (cycles != expected) begin
      fail($sformatf("event %0d occupancy %0d cycles, expected %0d (%0d iterations, %s)", e, cycles, expected, event_iterations(e),
                     event_side_empty(e) ? "a side runs out" : "stops on code 63"));
    end
  endfunction

  task automatic take_result();
    logic [63:0] expected;
    if (words_taken == 0) begin
      first_result_cycle = cycle - start_cycle;
    end
    if (current_event >= 0) begin
      expected = result_word(current_event, words_taken);
      for (int k = 0; k < 2; k++) begin
        if (res_data[32 * k +: 32] !== expected[32 * k +: 32]) begin
          fail($sformatf("event %0d candidate %0d: expected %08h (pt %0d) got %08h (pt %0d)", current_event, 2 * words_taken + k,
                         expected[32 * k +: 32], expected[32 * k +: 14], res_data[32 * k +: 32], res_data[32 * k +: 14]));
        end
      end
    end
    words_taken++;
    last_progress = cycle;
    if (words_taken == 8) begin
      in_event = 1'b0;
      events_checked++;
      occupancy_last = int'(cycle - start_cycle);
      if (event_measured) begin
        occupancy_sum += longint'(occupancy_last);
        occupancy_count++;
        if (occupancy_last > occupancy_max) begin
          occupancy_max = occupancy_last;
        end
        if (occupancy_last > occupancy_limit) begin
          fail($sformatf("event %0d occupancy %0d cycles, limit %0d (%0d iterations)", current_event, occupancy_last, occupancy_limit,
                         event_iterations(current_event)));
        end
        if (current_event >= 0) begin
          check_occupancy(current_event, occupancy_last);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= ERRORS_MAX) begin
      $display("ERROR stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      reset_edges = reset_low_before ? reset_edges + 1 : 1;
      since_reset = 0;
      reset_seen = 1'b1;
      in_event = 1'b0;
      words_taken = 0;
    end else if (reset_seen && checking) begin
      since_reset++;
      if (in_event) begin
        if (evt_idle) begin
          fail($sformatf("evt_idle high during event %0d, %0d cycles after evt_start", current_event, cycle - start_cycle));
        end
        if (evt_start || evt_open) begin
          fail("bench drove evt_start or evt_open during an event");
        end
        if (res_valid && res_ready) begin
          take_result();
        end else if (cycle - last_progress > PROGRESS_LIMIT) begin
          $display("ERROR cycle %0d: event %0d hangs, %0d result words after %0d cycles", cycle, current_event, words_taken, cycle - start_cycle);
          $display("BENCH FAIL");
          $finish;
        end
      end else begin
        if (!evt_idle && since_reset > RESET_RECOVERY) begin
          fail($sformatf("evt_idle low with no event in the tile, %0d cycles after reset", since_reset));
        end
        if (res_valid) begin
          fail("res_valid high with no event in the tile");
        end
        if (evt_start && !evt_idle) begin
          fail("evt_start while evt_idle is low");
        end
        if (evt_start) begin
          in_event = 1'b1;
          event_measured = measuring;
          current_event = start_index;
          start_cycle = cycle;
          last_progress = cycle;
          words_taken = 0;
        end
      end
    end
    reset_low_before = !rst_n;
  end

  // ASSERTIONS
  property result_held;
    @(posedge clk) disable iff (!rst_n || !checking || !reset_seen)
    res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty

  property no_result_while_idle;
    @(posedge clk) disable iff (!rst_n || !checking || !reset_seen)
    !(res_valid && evt_idle);
  endproperty

  assert property (result_held)
  else fail("result word withdrawn or changed before it was taken");

  assert property (no_result_while_idle)
  else fail("res_valid and evt_idle high together");

  // DRIVER
  bit garbage = 1'b0;           // random data on fields that are not valid
  bit junk_high_ghosts = 1'b0;  // random words for ghosts at or above G
  int ready_percent = 100;
  int ready_hold = 0;           // cycles of res_ready low still to come
  longint drive_cycle = 0;
  longint abort_cycle = -1;
  bit aborted = 1'b0;

  always @(negedge clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
      res_ready = 1'b0;
    end else begin
      res_ready = $urandom_range(99, 0) < ready_percent;
    end
  end

  function automatic void quiet();
    evt_open = 1'b0;
    evt_start = 1'b0;
    ghost_valid = 1'b0;
    cand_valid = 1'b0;
    if (garbage) begin
      nom_pt = 14'($urandom);
      cfg_shift = 4'($urandom);
      ghost_index = 4'($urandom);
      ghost_data = 21'($urandom);
      cand_data = {$urandom, $urandom};
    end
  endfunction

  // One clock cycle: inputs change at the falling edge and are quiet
  // unless the caller sets them before the next tick.
  task automatic tick();
    @(negedge clk);
    drive_cycle++;
    quiet();
    if (abort_cycle >= 0 && drive_cycle >= abort_cycle) begin
      aborted = 1'b1;
    end
  endtask

  task automatic idle_cycles(int count);
    for (int i = 0; i < count; i++) begin
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  task automatic wait_idle();
    while (!evt_idle) begin
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  task automatic wait_checked(int target);
    while (events_checked < target) begin
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  function automatic logic [20:0] ghost_for(int e, int g);
    if (junk_high_ghosts && g >= ghost_count) begin
      return 21'($urandom);
    end
    return ghost_word(e, g);
  endfunction

  task automatic send_ghost(int e, int g);
    ghost_valid = 1'b1;
    ghost_index = 4'(g);
    ghost_data = ghost_for(e, g);
  endtask

  task automatic open_event();
    evt_open = 1'b1;
    tick();
  endtask

  task automatic load_ghosts(int e);
    for (int g = 0; g < GHOSTS_MAX; g++) begin
      send_ghost(e, g);
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  task automatic start_event(int e, bit checked);
    evt_start = 1'b1;
    nom_pt = event_nominal(e);
    cfg_shift = event_shift(e);
    start_index = checked ? e : -1;
    tick();
  endtask

  task automatic send_candidates(int e);
    for (int w = 0; w < 8; w++) begin
      cand_valid = 1'b1;
      cand_data = candidate_word(e, w);
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  // Ghost words in a shuffled order, with every word at or above G ahead of
  // the last one below G, so that none arrives after the loop starts.
  task automatic shuffle_ghosts(output int order[GHOSTS_MAX]);
    int j;
    int swap;
    for (int g = 0; g < GHOSTS_MAX; g++) begin
      order[g] = g;
    end
    for (int g = GHOSTS_MAX - 1; g > 0; g--) begin
      j = $urandom_range(g, 0);
      swap = order[g];
      order[g] = order[j];
      order[j] = swap;
    end
    for (int g = GHOSTS_MAX - 1; g >= 0; g--) begin
      if (order[g] < ghost_count) begin
        swap = order[g];
        order[g] = order[GHOSTS_MAX - 1];
        order[GHOSTS_MAX - 1] = swap;
        break;
      end
    end
  endtask

  // Candidate words and the remaining ghost words after evt_start, with
  // random gaps; both may arrive in one cycle.
  task automatic send_late(int e, int order[GHOSTS_MAX], int ghost_next, int candidate_percent, int ghost_percent);
    int word;
    word = 0;
    while (word < 8 || ghost_next < GHOSTS_MAX) begin
      if (word < 8 && $urandom_range(99, 0) < candidate_percent) begin
        cand_valid = 1'b1;
        cand_data = candidate_word(e, word);
        word++;
      end
      if (ghost_next < GHOSTS_MAX && $urandom_range(99, 0) < ghost_percent) begin
        send_ghost(e, order[ghost_next]);
        ghost_next++;
      end
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  // RESETS
  function automatic int reset_cycles();
    return int'($ceil(RESET_MIN_NS / period_ns));
  endfunction

  // Held low over whole cycles, from a falling edge.
  task automatic reset_long(int extra);
    rst_n = 1'b0;
    for (int i = 0; i < reset_cycles() + extra; i++) begin
      tick();
    end
    rst_n = 1'b1;
  endtask

  // Exactly 20 ns from a quarter cycle after a rising edge, so the tile
  // samples it on the fewest edges that a 20 ns pulse can cover. It ends
  // just before a rising edge, and the caller's inputs go to that edge.
  bit minimum_reported = 1'b0;

  task automatic reset_minimum();
    @(posedge clk);
    #(period_ns / 4.0);
    quiet();
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    if (!minimum_reported) begin
      $display("minimum reset: %0.1f ns, sampled on %0d rising edges", RESET_MIN_NS, reset_edges);
      minimum_reported = 1'b1;
    end
  endtask

  task automatic clear_abort();
    abort_cycle = -1;
    aborted = 1'b0;
  endtask

  // WORKLOAD AND DIRECTED
  task automatic run_back_to_back(string path, bit directed);
    int longest;
    int bound_cases;
    load_vectors(path);
    watchdog_cycles = 600 * longint'(event_count) + 10000;
    reset_long(2);
    idle_cycles(RESET_RECOVERY);
    measuring = 1'b1;
    longest = 0;
    bound_cases = 0;
    for (int e = 0; e < event_count; e++) begin
      if (event_iterations(e) > longest) begin
        longest = event_iterations(e);
      end
      if (event_iterations(e) == ghost_count + 15) begin
        bound_cases++;
      end
      wait_idle();
      open_event();
      load_ghosts(e);
      start_event(e, 1);
      send_candidates(e);
    end
    wait_checked(event_count);
    $display("most iterations %0d, events at the G + 15 bound %0d", longest, bound_cases);
    $display("occupancy mean %0.1f cycles, max %0d cycles", real'(occupancy_sum) / real'(occupancy_count), occupancy_max);
    $display("%0d events ran a side empty in %0d + G + 6N cycles, %0d stopped on code 63 in %0d + G + 6N", ends_empty, OCCUPANCY_FIXED,
             ends_stopped, OCCUPANCY_FIXED + OCCUPANCY_STOP);
    if (events_checked != event_count) begin
      fail($sformatf("%0d of %0d events completed", events_checked, event_count));
    end
    if (directed && bound_cases == 0) begin
      fail("no directed event reaches G + 15 iterations");
    end
    if (!directed) begin
      $display("FIGURE occupancy_max_cycles %0d", occupancy_max);
    end
  endtask

  // STALLS
  // Ghost g held back until well after the fill would have reached row g.
  // The tile still holds ghost g of the event before, which gives another
  // result, so a fill that does not wait for the word is seen.
  task automatic send_holding_ghost(int e, int order[GHOSTS_MAX], int held);
    open_event();
    for (int i = 0; i < GHOSTS_MAX; i++) begin
      if (order[i] != held) begin
        send_ghost(e, order[i]);
        tick();
      end
    end
    start_event(e, 1);
    send_candidates(e);
    idle_cycles(HOLD_CYCLES);
    send_ghost(e, held);
    tick();
  endtask

  task automatic run_stalls();
    int order[GHOSTS_MAX];
    int early;
    int ready_choices[4] = '{100, 70, 35, 10};
    int late_events;
    int reopened_events;
    int held;
    int held_events;
    bit [GHOSTS_MAX-1:0] held_ghosts;
    load_vectors("tests/cases/tile_workload.hex");
    watchdog_cycles = 3000 * longint'(event_count) + 10000;
    reset_long(0);
    idle_cycles(RESET_RECOVERY);
    garbage = 1'b1;
    late_events = 0;
    reopened_events = 0;
    held_events = 0;
    held_ghosts = '0;
    for (int e = 0; e < event_count; e++) begin
      wait_idle();
      ready_percent = ready_choices[$urandom_range(3, 0)];
      idle_cycles($urandom_range(1, 0) * $urandom_range(12, 0));
      shuffle_ghosts(order);

      // Events run in file order, so the tile holds the words of event e - 1
      held = event_stale_ghost(e);
      if (held >= 0 && (held == ghost_count - 1 || $urandom_range(1, 0) == 0)) begin
        held_events++;
        held_ghosts[held] = 1'b1;
        send_holding_ghost(e, order, held);
        continue;
      end

      // Stale ghost words, cleared by a second evt_open
      if ($urandom_range(2, 0) == 0) begin
        reopened_events++;
        open_event();
        for (int i = $urandom_range(GHOSTS_MAX, 0); i > 0; i--) begin
          ghost_valid = 1'b1;
          tick();
          idle_cycles($urandom_range(1, 0));
        end
        idle_cycles($urandom_range(3, 0));
      end

      open_event();
      early = ($urandom_range(1, 0) == 1) ? GHOSTS_MAX : $urandom_range(GHOSTS_MAX - 1, 0);
      if (early < GHOSTS_MAX) begin
        late_events++;
      end
      for (int i = 0; i < early; i++) begin
        idle_cycles($urandom_range(3, 0) / 2);
        send_ghost(e, order[i]);
        tick();
      end
      idle_cycles($urandom_range(4, 0));
      start_event(e, 1);
      idle_cycles($urandom_range(2, 0));
      send_late(e, order, early, $urandom_range(100, 30), $urandom_range(100, 20));
    end
    wait_checked(event_count);
    $display("%0d events with ghost words after evt_start, %0d with a repeated evt_open", late_events, reopened_events);
    $display("%0d events with one ghost held back %0d cycles, ghosts %b", held_events, HOLD_CYCLES, held_ghosts);
    if (!held_ghosts[ghost_count - 1]) begin
      fail($sformatf("no event holds back ghost %0d", ghost_count - 1));
    end
    if (events_checked != event_count) begin
      fail($sformatf("%0d of %0d events completed", events_checked, event_count));
    end
  endtask

  // RESET
  // An event in the first cycle after a reset, in one of three orders:
  // evt_open then ghosts then evt_start; evt_open then evt_start with the
  // ghosts after it; or evt_start alone, as the reset clears the ghost flags.
  task automatic event_after_reset(int e, int variant);
    int order[GHOSTS_MAX];
    int checked_before;
    checked_before = events_checked;
    shuffle_ghosts(order);
    if (variant == 0) begin
      open_event();
      load_ghosts(e);
      start_event(e, 1);
      send_candidates(e);
    end else if (variant == 1) begin
      open_event();
      start_event(e, 1);
      send_late(e, order, 0, 100, 100);
    end else begin
      start_event(e, 1);
      send_late(e, order, 0, 100, 60);
    end
    wait_checked(checked_before + 1);
  endtask

  task automatic reset_and_recover(bit minimum, int variant);
    int next_event;
    clear_abort();
    if (minimum) begin
      reset_minimum();
    end else begin
      reset_long($urandom_range(4, 0));
    end
    garbage = 1'b0;
    checking = 1'b1;
    measuring = 1'b0;
    ready_percent = 100;
    ready_hold = 0;
    next_event = $urandom_range(event_count - 1, 0);
    idle_cycles(RESET_RECOVERY);
    event_after_reset(next_event, variant);
  endtask

  task automatic run_reset();
    int probe;
    int span;
    int trials;
    int checked_before;
    load_vectors("tests/cases/tile_workload.hex");
    watchdog_cycles = 2000000;
    reset_long(0);
    idle_cycles(RESET_RECOVERY);

    // First event after the power-up reset
    event_after_reset(0, 0);

    // Random start: inputs with no protocol at all, then a legal event cut short
    for (int trial = 0; trial < 4; trial++) begin
      wait_idle();
      checking = trial[0];
      garbage = 1'b1;
      ready_percent = 50;
      if (trial[0] == 1'b0) begin
        for (int i = $urandom_range(400, 20); i > 0; i--) begin
          evt_open = $urandom_range(7, 0) == 0;
          evt_start = $urandom_range(15, 0) == 0;
          ghost_valid = 1'($urandom_range(1, 0));
          cand_valid = 1'($urandom_range(1, 0));
          start_index = -1;
          tick();
        end
      end else begin
        abort_cycle = drive_cycle + longint'($urandom_range(300, 1));
        open_event();
        for (int g = $urandom_range(GHOSTS_MAX, 0); g > 0 && !aborted; g--) begin
          ghost_valid = 1'b1;
          tick();
        end
        if (!aborted) begin
          start_event(0, 0);
        end
        for (int w = 0; w < 8 && !aborted; w++) begin
          cand_valid = 1'b1;
          tick();
        end
        while (!aborted) begin
          tick();
        end
      end
      reset_and_recover(trial < 2, trial % 3);
    end

    // Longest event of the file, measured undisturbed
    probe = 0;
    for (int e = 1; e < event_count; e++) begin
      if (event_iterations(e) > event_iterations(probe)) begin
        probe = e;
      end
    end
    wait_idle();
    measuring = 1'b1;
    checked_before = events_checked;
    open_event();
    load_ghosts(probe);
    start_event(probe, 1);
    send_candidates(probe);
    wait_checked(checked_before + 1);
    measuring = 1'b0;
    $display("probe event %0d: %0d iterations, first result after %0d cycles, occupancy %0d", probe, event_iterations(probe),
             first_result_cycle, occupancy_last);

    // Reset at points across ghost load, candidate load, fill, loop and
    // unload of the probe event, then a checked event straight after it
    span = 1 + GHOSTS_MAX + occupancy_last + 2;
    trials = 0;
    for (int offset = 0; offset < span; offset++) begin
      wait_idle();
      ready_percent = ($urandom_range(2, 0) == 0) ? 30 : 100;
      garbage = 1'($urandom_range(1, 0));
      clear_abort();
      abort_cycle = drive_cycle + longint'(offset);
      checked_before = events_checked;
      open_event();
      if (!aborted) begin
        load_ghosts(probe);
      end
      if (!aborted) begin
        start_event(probe, 1);
      end
      if (!aborted) begin
        send_candidates(probe);
      end
      if (!aborted) begin
        wait_checked(checked_before + 1);
      end
      while (!aborted) begin
        tick();
      end
      reset_and_recover(trials[0], trials % 3);
      trials++;
    end
    $display("%0d resets, one in each cycle of the probe event", trials);
  endtask

  // WINDOW
  // Random ghost words outside the window from evt_open to the start of the loop.
  // Each event then runs again on evt_start alone, without evt_open, so it must
  // use the ghost words of its own window and give the same results.
  int strays = 0;

  task automatic send_stray(int percent);
    if ($urandom_range(99, 0) < percent) begin
      ghost_valid = 1'b1;
      ghost_index = ($urandom_range(3, 0) == 0) ? 4'($urandom) : 4'($urandom_range(ghost_count - 1, 0));
      ghost_data = 21'($urandom);
      strays++;
    end
  endtask

  // The window takes its last ghost word G + 3 cycles after the last candidate word, so the
  // strays start five cycles after it has closed.
  task automatic strays_after_loop_start(int percent);
    idle_cycles(ghost_count + 8);
    while (!res_valid) begin
      send_stray(percent);
      tick();
    end
    while (!evt_idle) begin
      send_stray(percent);
      tick();
    end
  endtask

  task automatic repeat_with_strays();
    int checked_before;
    int checked_start;
    int repeats;
    int e;
    reset_long(0);
    garbage = 1'b1;
    junk_high_ghosts = 1'b0;
    checked_start = events_checked;

    // strays after a reset, before the first evt_open
    for (int i = 0; i < 3 * GHOSTS_MAX; i++) begin
      send_stray(60);
      tick();
    end
    repeats = 0;
    for (int n = 0; n < 40; n++) begin
      e = (n == 0) ? 0 : $urandom_range(event_count - 1, 0);
      checked_before = events_checked;
      wait_idle();
      measuring = 1'b0;
      ready_percent = $urandom_range(1, 0) ? 100 : 40;

      // the event in its own window, strays in its loop, unload and idle time
      open_event();
      load_ghosts(e);
      start_event(e, 1);
      send_candidates(e);
      strays_after_loop_start($urandom_range(90, 20));
      for (int i = $urandom_range(20, 1); i > 0; i--) begin
        send_stray(70);
        tick();
      end

      // the same event again on evt_start alone, with a stray beside evt_start
      ready_percent = 100;
      measuring = 1'b1;
      send_stray(100);
      start_event(e, 1);
      send_candidates(e);
      strays_after_loop_start($urandom_range(60, 10));
      repeats++;
      wait_checked(checked_before + 2);
    end
    measuring = 1'b0;
    $display("%0d events repeated on evt_start alone, %0d stray ghost words", repeats, strays);
    if (events_checked - checked_start != 2 * repeats) begin
      fail($sformatf("%0d of %0d repeated events completed", events_checked - checked_start, 2 * repeats));
    end
  endtask

  // PROTOCOL
  task automatic run_protocol();
    load_vectors("tests/cases/tile_workload.hex");
    watchdog_cycles = 1000 * longint'(event_count) + 100000;
    reset_long(0);
    idle_cycles(RESET_RECOVERY);
    garbage = 1'b1;
    junk_high_ghosts = 1'b1;
    for (int e = 0; e < event_count; e++) begin
      wait_idle();
      ready_percent = 100;
      idle_cycles($urandom_range(30, 0));

      // Stray evt_open pulses while idle
      for (int i = $urandom_range(2, 0); i > 0; i--) begin
        open_event();
        idle_cycles($urandom_range(3, 0));
      end
      open_event();
      load_ghosts(e);
      idle_cycles($urandom_range(5, 0));
      ready_hold = $urandom_range(1, 0) * $urandom_range(400, 1);
      start_event(e, 1);
      send_candidates(e);
    end
    wait_checked(event_count);
    ready_percent = 100;
    idle_cycles(300);
    if (events_checked != event_count) begin
      fail($sformatf("%0d of %0d events completed", events_checked, event_count));
    end
    repeat_with_strays();
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_back_to_back("tests/cases/tile_workload.hex", 1'b0);
      "directed": run_back_to_back("tests/cases/tile_directed.hex", 1'b1);
      "stalls": run_stalls();
      "reset": run_reset();
      "protocol": run_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
