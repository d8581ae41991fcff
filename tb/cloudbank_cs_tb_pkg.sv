package cloudbank_cs_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // TYPES
  typedef logic [63:0] beat_t;
  typedef beat_t event_beats_t [64];   // link k beat b at 16 k + b
  typedef logic [20:0] grid_t [256];   // 64 row + 32 side + 16 grid + ghost
  typedef int tile_counts_t [8];

  typedef struct packed {
    logic        grid_sel;
    logic [15:0] scale;
    logic [3:0]  shift;
  } event_config_t;

  // FUNCTIONAL MODEL
  // Static methods, so that the simulator compiles each once instead of at every call.
  class model;

    // candidate access
    static function int beat_index(input int region, input int candidate);
      return 16 * (region / 2) + 8 * (region % 2) + candidate / 2;
    endfunction

    static function logic [31:0] candidate_word(input event_beats_t beats, input int region, input int candidate);
      beat_t word;
      word = beats[beat_index(region, candidate)];
      if (candidate % 2 == 0) begin
        return word[31:0];
      end
      return word[63:32];
    endfunction

    // nominal ghost pT
    static function logic [17:0] region_sum(input event_beats_t beats, input int region);
      logic [17:0] sum;
      sum = '0;
      for (int c = 0; c < 16; c++) begin
        sum += 18'(candidate_word(beats, region, c) & 32'h3fff);
      end
      return sum;
    endfunction

    static function logic [17:0] lower_median(input event_beats_t beats);
      logic [17:0] sums [8];
      logic [17:0] swap;
      for (int region = 0; region < 8; region++) begin
        sums[region] = region_sum(beats, region);
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 7 - i; j++) begin
          if (sums[j] > sums[j + 1]) begin
            swap = sums[j];
            sums[j] = sums[j + 1];
            sums[j + 1] = swap;
          end
        end
      end
      return sums[3];
    endfunction

    static function logic [13:0] saturate14(input logic [39:0] value);
      if (value > 40'd16383) begin
        return 14'h3fff;
      end
      return value[13:0];
    endfunction

    static function logic [13:0] nominal_pt(input event_beats_t beats, input logic [15:0] scale);
      logic [39:0] product;
      product = 40'(lower_median(beats)) * 40'(scale);
      return saturate14((product + 40'd32768) >> 16);
    endfunction

    static function logic [13:0] weighted_pt(input logic [13:0] nominal, input logic [4:0] weight);
      logic [39:0] product;
      product = 40'(nominal) * 40'(weight);
      return saturate14((product + 40'd8) >> 4);
    endfunction

    // distance code
    static function logic [5:0] distance_code(input logic [7:0] candidate_eta, input logic [7:0] candidate_phi,
                                              input logic [7:0] ghost_eta, input logic [7:0] ghost_phi,
                                              input logic [3:0] shift);
      int delta_eta;
      int delta_phi;
      longint square;
      longint rounding;
      longint code;
      delta_eta = int'(signed'(candidate_eta)) - int'(signed'(ghost_eta));
      delta_phi = int'(signed'(candidate_phi)) - int'(signed'(ghost_phi));
      square = longint'(delta_eta * delta_eta + delta_phi * delta_phi);
      rounding = (shift == 0) ? 0 : (longint'(1) << (shift - 1));
      code = (square + rounding) >> shift;
      if (code > 63) begin
        code = 63;
      end
      return 6'(code);
    endfunction

    // one tile
    static function int run_tile(input logic [31:0] candidates [16], input logic [20:0] ghosts [16],
                                 input int num_ghosts, input logic [13:0] nominal, input logic [3:0] shift,
                                 output logic [13:0] result_pt [16]);
      logic [5:0]  code [16][16];
      logic [13:0] ghost_pt [16];
      logic        ghost_live [16];
      logic        candidate_live [16];
      logic [13:0] taken;
      int best;
      int best_ghost;
      int best_candidate;
      int iterations;

      // weighting and distance array
      for (int g = 0; g < 16; g++) begin
        ghost_pt[g] = weighted_pt(nominal, ghosts[g][20:16]);
        ghost_live[g] = (g < num_ghosts);
        for (int c = 0; c < 16; c++) begin
          code[g][c] = distance_code(candidates[c][21:14], candidates[c][29:22], ghosts[g][7:0], ghosts[g][15:8],
                                     shift);
        end
      end
      for (int c = 0; c < 16; c++) begin
        result_pt[c] = candidates[c][13:0];
        candidate_live[c] = 1'b1;
      end

      // masked minimum loop, ghost-major scan keeps the tie order
      iterations = 0;
      forever begin
        best = 64;
        best_ghost = -1;
        best_candidate = -1;
        for (int g = 0; g < num_ghosts; g++) begin
          for (int c = 0; c < 16; c++) begin
            if (ghost_live[g] && candidate_live[c] && int'(code[g][c]) < best) begin
              best = int'(code[g][c]);
              best_ghost = g;
              best_candidate = c;
            end
          end
        end
        if (best_ghost < 0 || best == 63) begin
          break;
        end
        taken = (ghost_pt[best_ghost] < result_pt[best_candidate]) ? ghost_pt[best_ghost] : result_pt[best_candidate];
        ghost_pt[best_ghost] -= taken;
        result_pt[best_candidate] -= taken;
        if (ghost_pt[best_ghost] == 0) begin
          ghost_live[best_ghost] = 1'b0;
        end
        if (result_pt[best_candidate] == 0) begin
          candidate_live[best_candidate] = 1'b0;
        end
        iterations++;
      end
      return iterations;
    endfunction

    // whole event
    static function logic [13:0] run_event(input event_beats_t beats, input grid_t grid,
                                           input event_config_t config_value, input int num_ghosts,
                                           output event_beats_t result, output tile_counts_t iterations);
      logic [13:0] nominal;
      logic [31:0] candidates [16];
      logic [20:0] ghosts [16];
      logic [13:0] result_pt [16];
      int index;
      nominal = nominal_pt(beats, config_value.scale);
      result = beats;
      for (int region = 0; region < 8; region++) begin
        for (int c = 0; c < 16; c++) begin
          candidates[c] = candidate_word(beats, region, c);
        end
        for (int g = 0; g < 16; g++) begin
          ghosts[g] = grid[64 * (region / 2) + 32 * (region % 2) + 16 * int'(config_value.grid_sel) + g];
        end
        iterations[region] = run_tile(candidates, ghosts, num_ghosts, nominal, config_value.shift, result_pt);
        for (int c = 0; c < 16; c++) begin
          index = beat_index(region, c);
          if (c % 2 == 0) begin
            result[index][13:0] = result_pt[c];
          end
          else begin
            result[index][45:32] = result_pt[c];
          end
        end
      end
      return nominal;
    endfunction

    // planned tile occupancy
    // load 8, fill G + 3, six cycles an iteration, unload and handshakes 14
    static function int planned_occupancy(input int num_ghosts, input int iterations);
      return 8 + num_ghosts + 3 + 6 * iterations + 14;
    endfunction

  endclass

  // BENCH LIMITS AND CODES
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_VECTOR_EVENTS = 400;
  localparam int VECTOR_WORDS = 2 + 130 * MAX_VECTOR_EVENTS;
  localparam int MAX_REQUESTS = 64;
  localparam int LATENCY_LIMIT = 360;

  // event kinds
  localparam int KIND_ACCEPT = 0;    // on every output
  localparam int KIND_MAYBE = 1;     // on every output or on none
  localparam int KIND_DROP = 2;      // on no output, counted
  localparam int KIND_DISCARD = 3;   // on no output, counted nowhere

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SCALE = 12'h008;
  localparam logic [11:0] REG_SHIFT = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ACCEPTED = 12'h014;
  localparam logic [11:0] REG_DROPPED = 12'h018;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h01c;
  localparam logic [11:0] REG_SENT0 = 12'h020;
  localparam logic [11:0] REG_GRID = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h43534231;

  typedef struct packed {
    longint due;    // clk edge that samples the beat
    beat_t data;
    logic last;
    int id;
    logic first;
  } scheduled_beat_t;

  // SCOREBOARD
  class bench;

    // errors
    static int errors;

    static function void fail(input string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    // random numbers
    // A bench-owned generator keeps every run repeatable whatever the simulator seeds.
    static logic [63:0] random_state;

    static function void seed(input logic [63:0] value);
      random_state = 64'h9e3779b97f4a7c15 ^ (value * 64'hbf58476d1ce4e5b9);
      void'(random32());
    endfunction

    static function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    static function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    // vectors
    static logic [63:0] vector_words [VECTOR_WORDS];
    static int vector_events;
    static int num_ghosts;
    static grid_t file_grid;

    static function logic [63:0] vector_word(input int event_index, input int word);
      return vector_words[2 + 130 * event_index + word];
    endfunction

    static function event_config_t vector_config(input int event_index);
      logic [63:0] header;
      event_config_t value;
      header = vector_word(event_index, 0);
      value.scale = header[15:0];
      value.shift = header[19:16];
      value.grid_sel = header[20];
      return value;
    endfunction

    // event records
    static int event_count;
    static int epoch;   // core resets so far
    static beat_t ev_input [MAX_EVENTS][64];
    static beat_t ev_expect [MAX_EVENTS][2][64];
    static event_config_t ev_config [MAX_EVENTS][2];
    static int ev_variants [MAX_EVENTS];
    static logic ev_fixed_expect [MAX_EVENTS];
    static int ev_kind [MAX_EVENTS];
    static int ev_absent_dropped_min [MAX_EVENTS];
    static int ev_absent_dropped_max [MAX_EVENTS];
    static int ev_absent_frame_min [MAX_EVENTS];
    static int ev_absent_frame_max [MAX_EVENTS];
    static int ev_absent_accepted_max [MAX_EVENTS];
    static logic ev_timed [MAX_EVENTS];
    static logic ev_opened [MAX_EVENTS];
    static int ev_epoch [MAX_EVENTS];
    static longint ev_open_edge [MAX_EVENTS];
    static realtime ev_open_time [MAX_EVENTS];
    static longint ev_last_input_edge [MAX_EVENTS];
    static realtime ev_last_input_time [MAX_EVENTS];
    static int ev_seen_count [MAX_EVENTS];
    static int ev_variant_mask [MAX_EVENTS];
    static realtime ev_out_first_time [MAX_EVENTS][4];
    static realtime ev_out_last_time [MAX_EVENTS][4];
    static longint ev_out_last_edge [MAX_EVENTS];
    static int ev_latency [MAX_EVENTS];
    static tile_counts_t ev_iterations [MAX_EVENTS];
    static logic [13:0] ev_nominal [MAX_EVENTS];
    static logic ev_lost [MAX_EVENTS];

    static function int new_event(input int kind);
      int id;
      id = event_count;
      if (id >= MAX_EVENTS) begin
        fail("bench event table full");
        return MAX_EVENTS - 1;
      end
      event_count++;
      ev_kind[id] = kind;
      ev_variants[id] = 0;
      ev_fixed_expect[id] = 1'b0;
      ev_absent_dropped_min[id] = kind == KIND_DROP ? 1 : 0;
      ev_absent_dropped_max[id] = kind == KIND_DROP ? 1 : 0;
      ev_absent_frame_min[id] = 0;
      ev_absent_frame_max[id] = 0;
      ev_absent_accepted_max[id] = 0;
      ev_timed[id] = 1'b0;
      ev_opened[id] = 1'b0;
      ev_epoch[id] = -1;
      ev_open_edge[id] = -1;
      ev_open_time[id] = 0.0;
      ev_last_input_edge[id] = -1;
      ev_last_input_time[id] = 0.0;
      ev_seen_count[id] = 0;
      ev_variant_mask[id] = 3;
      ev_out_last_edge[id] = -1;
      ev_latency[id] = -1;
      ev_lost[id] = 1'b0;
      ev_nominal[id] = '0;
      for (int k = 0; k < 4; k++) begin
        ev_out_first_time[id][k] = 0.0;
        ev_out_last_time[id][k] = 0.0;
      end
      for (int region = 0; region < 8; region++) begin
        ev_iterations[id][region] = 0;
      end
      return id;
    endfunction

    // A frame-errored event opened before its error, so ACCEPTED may or may not count it.
    static function void mark_frame_error(input int id);
      ev_absent_dropped_min[id] = 1;
      ev_absent_dropped_max[id] = 1;
      ev_absent_frame_min[id] = 1;
      ev_absent_frame_max[id] = 1;
      ev_absent_accepted_max[id] = 1;
    endfunction

    // shadow registers
    static event_config_t shadow_config;
    static grid_t shadow_grid;
    static logic inflight_valid;
    static logic [11:0] inflight_addr;
    static logic [31:0] inflight_data;

    static function void apply_write(input logic [11:0] addr, input logic [31:0] data,
                                     inout event_config_t config_value, inout grid_t grid);
      if (addr == REG_CTRL) begin
        config_value.grid_sel = data[0];
      end
      else if (addr == REG_SCALE) begin
        config_value.scale = data[15:0];
      end
      else if (addr == REG_SHIFT) begin
        config_value.shift = data[3:0];
      end
      else if (addr >= REG_GRID && addr <= 12'h7fc) begin
        grid[(addr - REG_GRID) >> 2] = data[20:0];
      end
    endfunction

    static function void write_done(input logic [11:0] addr, input logic [31:0] data);
      apply_write(addr, data, shadow_config, shadow_grid);
    endfunction

    // expected results
    // An event uses the configuration and ghost words as they stand when it opens. A write
    // whose address phase is taken but which has not completed may land on either side.
    static function void compute_expect(input int id);
      event_config_t other_config;
      grid_t other_grid;
      event_beats_t result;
      event_beats_t other_result;
      tile_counts_t counts;
      tile_counts_t other_counts;
      logic [13:0] nominal;
      logic differs;
      nominal = model::run_event(ev_input[id], shadow_grid, shadow_config, num_ghosts, result, counts);
      ev_nominal[id] = nominal;
      ev_config[id][0] = shadow_config;
      ev_expect[id][0] = result;
      ev_iterations[id] = counts;
      ev_variants[id] = 1;
      if (inflight_valid) begin
        other_config = shadow_config;
        other_grid = shadow_grid;
        apply_write(inflight_addr, inflight_data, other_config, other_grid);
        nominal = model::run_event(ev_input[id], other_grid, other_config, num_ghosts, other_result, other_counts);
        differs = 1'b0;
        for (int i = 0; i < 64; i++) begin
          differs |= other_result[i] != result[i];
        end
        if (differs) begin
          ev_config[id][1] = other_config;
          ev_expect[id][1] = other_result;
          ev_variants[id] = 2;
        end
      end
    endfunction

    static int expect_queue [4][$];
    static int sent_count [4];

    static function void open_event(input int id, input longint cycle);
      ev_opened[id] = 1'b1;
      ev_open_edge[id] = cycle;
      ev_open_time[id] = $realtime;
      ev_epoch[id] = epoch;
      if (ev_kind[id] == KIND_DROP || ev_kind[id] == KIND_DISCARD) begin
        return;
      end
      if (!ev_fixed_expect[id]) begin
        compute_expect(id);
      end
      for (int k = 0; k < 4; k++) begin
        expect_queue[k].push_back(id);
      end
    endfunction

    // link sources
    static scheduled_beat_t link_queue [4][$];
    static longint last_input_edge;

    static function void push_beat(input int link, input longint due, input beat_t data, input logic last,
                                   input int id, input logic first);
      scheduled_beat_t beat;
      beat.due = due;
      beat.data = data;
      beat.last = last;
      beat.id = id;
      beat.first = first;
      if (link_queue[link].size() > 0 && link_queue[link][link_queue[link].size() - 1].due >= due) begin
        fail($sformatf("bench scheduled link %0d out of order", link));
      end
      link_queue[link].push_back(beat);
    endfunction

    static function void schedule_event(input int id, input longint base_edge, input int offsets [4]);
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++) begin
          push_beat(k, base_edge + longint'(offsets[k] + b), ev_input[id][16 * k + b], b == 15, id, b == 0);
        end
      end
    endfunction

    static function void random_offsets(input int max_skew, output int offsets [4]);
      int lead;
      lead = random_range(0, 3);
      for (int k = 0; k < 4; k++) begin
        offsets[k] = (k == lead) ? 0 : random_range(0, max_skew);
      end
      if (max_skew > 0 && random_range(0, 2) == 0) begin
        offsets[(lead + random_range(1, 3)) % 4] = max_skew;
      end
    endfunction

    // beat sampled at this edge, then the beat for the next edge
    static function void sample_beat(input int link, input int id, input logic first, input longint cycle);
      if (id >= 0) begin
        if (first && !ev_opened[id]) begin
          open_event(id, cycle);
        end
        ev_last_input_edge[id] = cycle;
        ev_last_input_time[id] = $realtime;
      end
      last_input_edge = cycle;
    endfunction

    static function logic next_beat(input int link, input longint cycle, output scheduled_beat_t beat);
      while (link_queue[link].size() > 0 && link_queue[link][0].due <= cycle) begin
        fail($sformatf("bench scheduled a beat on link %0d in the past", link));
        void'(link_queue[link].pop_front());
      end
      if (link_queue[link].size() > 0 && link_queue[link][0].due == cycle + 1) begin
        beat = link_queue[link].pop_front();
        return 1'b1;
      end
      beat.data = {random32(), random32()};
      beat.last = random32() % 2 == 0;
      beat.id = -1;
      beat.first = 1'b0;
      beat.due = 0;
      return 1'b0;
    endfunction

    static function logic links_scheduled();
      for (int k = 0; k < 4; k++) begin
        if (link_queue[k].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Events that have not begun are withdrawn; the rest of a started event goes into the reset.
    static function void cancel_future_events();
      scheduled_beat_t kept [$];
      for (int k = 0; k < 4; k++) begin
        kept.delete();
        for (int i = 0; i < link_queue[k].size(); i++) begin
          if (link_queue[k][i].id < 0 || ev_opened[link_queue[k][i].id]) begin
            kept.push_back(link_queue[k][i]);
          end
        end
        link_queue[k] = kept;
      end
    endfunction

    // output matching
    static beat_t burst [4][16];
    static realtime burst_time [4][16];
    static longint last_output_edge;

    static function logic burst_matches(input int k, input int id, input int variant);
      for (int b = 0; b < 16; b++) begin
        if (burst[k][b] !== ev_expect[id][variant][16 * k + b]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // the first wrong beat, and how many of the 16 are wrong
    static function string describe_mismatch(input int k, input int id);
      int first;
      int wrong;
      first = -1;
      wrong = 0;
      for (int b = 0; b < 16; b++) begin
        if (burst[k][b] !== ev_expect[id][0][16 * k + b]) begin
          first = first < 0 ? b : first;
          wrong++;
        end
      end
      if (first < 0) begin
        return "no difference";
      end
      return {$sformatf("output %0d event %0d beat %0d at %0.3f ns: got %016h, expected %016h (input %016h; ", k,
                        id, first, burst_time[k][first], burst[k][first], ev_expect[id][0][16 * k + first],
                        ev_input[id][16 * k + first]),
              $sformatf("grid %0d, scale %04h, shift %0d, nominal pT %0d; %0d outcomes; %0d of 16 beats wrong)",
                        ev_config[id][0].grid_sel, ev_config[id][0].scale, ev_config[id][0].shift, ev_nominal[id],
                        ev_variants[id], wrong)};
    endfunction

    static function void first_output_beat(input int k);
      if (expect_queue[k].size() > 0) begin
        ev_out_first_time[expect_queue[k][0]][k] = $realtime;
      end
    endfunction

    static function void event_seen(input int k, input int id, input int mask, input longint cycle);
      ev_seen_count[id]++;
      ev_variant_mask[id] &= mask;
      ev_out_last_time[id][k] = $realtime;
      if (cycle > ev_out_last_edge[id]) begin
        ev_out_last_edge[id] = cycle;
      end
      if (ev_variant_mask[id] == 0) begin
        fail($sformatf("event %0d used different configurations on different outputs", id));
      end
      if (ev_seen_count[id] == 4) begin
        ev_latency[id] = int'(ev_out_last_edge[id] - ev_open_edge[id] + 1);
        if (ev_timed[id] && ev_latency[id] > LATENCY_LIMIT) begin
          fail($sformatf("event %0d latency %0d cycles over %0d", id, ev_latency[id], LATENCY_LIMIT));
        end
      end
    endfunction

    static function void match_burst(input int k, input longint cycle);
      int id;
      int mask;
      sent_count[k]++;
      while (expect_queue[k].size() > 0) begin
        id = expect_queue[k][0];
        mask = 0;
        for (int v = 0; v < ev_variants[id]; v++) begin
          if (burst_matches(k, id, v)) begin
            mask |= 1 << v;
          end
        end
        if (mask != 0) begin
          void'(expect_queue[k].pop_front());
          event_seen(k, id, mask, cycle);
          return;
        end
        if (ev_kind[id] == KIND_MAYBE) begin
          void'(expect_queue[k].pop_front());
          continue;
        end
        fail(describe_mismatch(k, id));
        void'(expect_queue[k].pop_front());
        ev_seen_count[id]++;
        return;
      end
      fail($sformatf("output %0d sent an event that was not expected, first beat %016h at %0.3f ns", k, burst[k][0],
                     burst_time[k][0]));
    endfunction

    static function logic definite_pending();
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < expect_queue[k].size(); i++) begin
          if (ev_kind[expect_queue[k][i]] != KIND_MAYBE) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    static function logic any_pending();
      for (int k = 0; k < 4; k++) begin
        if (expect_queue[k].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Every owed event that is still queued is now known to be missing.
    static function void settle_events();
      int id;
      for (int k = 0; k < 4; k++) begin
        while (expect_queue[k].size() > 0) begin
          id = expect_queue[k].pop_front();
          if (ev_kind[id] != KIND_MAYBE) begin
            fail($sformatf("event %0d never came out on output %0d", id, k));
          end
        end
      end
      for (id = 0; id < event_count; id++) begin
        if (ev_opened[id] && ev_epoch[id] == epoch && ev_kind[id] == KIND_MAYBE && !ev_lost[id]) begin
          if (ev_seen_count[id] != 0 && ev_seen_count[id] != 4) begin
            fail($sformatf("event %0d came out on %0d of four outputs", id, ev_seen_count[id]));
          end
        end
      end
    endfunction

    static function void pending_report();
      for (int k = 0; k < 4; k++) begin
        if (expect_queue[k].size() > 0) begin
          fail($sformatf("output %0d still owes %0d events, first %0d", k, expect_queue[k].size(),
                         expect_queue[k][0]));
        end
      end
    endfunction

    // core reset: owed events are lost and the core registers return to zero
    static function void flush_core();
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < expect_queue[k].size(); i++) begin
          ev_lost[expect_queue[k][i]] = 1'b1;
        end
        expect_queue[k].delete();
        sent_count[k] = 0;
      end
      epoch++;
      shadow_config = '0;
    endfunction

    // counter bounds over the events since the last core reset
    static function void counter_bounds(output int accepted_min, output int accepted_max, output int dropped_min,
                                        output int dropped_max, output int frame_min, output int frame_max);
      accepted_min = 0;
      accepted_max = 0;
      dropped_min = 0;
      dropped_max = 0;
      frame_min = 0;
      frame_max = 0;
      for (int id = 0; id < event_count; id++) begin
        if (ev_opened[id] && ev_epoch[id] == epoch && !ev_lost[id]) begin
          if (ev_seen_count[id] > 0) begin
            accepted_min++;
            accepted_max++;
          end
          else begin
            accepted_max += ev_absent_accepted_max[id];
            dropped_min += ev_absent_dropped_min[id];
            dropped_max += ev_absent_dropped_max[id];
            frame_min += ev_absent_frame_min[id];
            frame_max += ev_absent_frame_max[id];
          end
        end
      end
    endfunction

    // A counter read is served between its address phase and its completion. An event counts
    // as accepted at most a margin after its last input beat, and as sent after its last beat.
    static function void counter_window(input int k, input realtime addr_time, input realtime done_time,
                                        input realtime margin, output int low, output int high);
      low = 0;
      high = 0;
      for (int id = 0; id < event_count; id++) begin
        if (ev_opened[id] && ev_epoch[id] == epoch && !ev_lost[id] && ev_kind[id] == KIND_ACCEPT) begin
          if (k == 4) begin
            if (ev_last_input_time[id] > 0.0 && ev_last_input_time[id] + margin < addr_time) begin
              low++;
            end
            if (ev_open_time[id] < done_time) begin
              high++;
            end
          end
          else begin
            if (ev_out_last_time[id][k] > 0.0 && ev_out_last_time[id][k] + margin < addr_time) begin
              low++;
            end
            if (ev_out_first_time[id][k] > 0.0 && ev_out_first_time[id][k] < done_time) begin
              high++;
            end
          end
        end
      end
    endfunction

    // event contents
    static int box_low_eta [8];
    static int box_high_eta [8];
    static int box_low_phi [8];
    static int box_high_phi [8];

    static function logic [20:0] ghost_word(input grid_t grid, input int region, input int sel, input int g);
      return grid[64 * (region / 2) + 32 * (region % 2) + 16 * sel + g];
    endfunction

    // candidates fall inside each tile's ghost area with a margin
    static function void measure_grid(input grid_t grid);
      int eta;
      int phi;
      for (int region = 0; region < 8; region++) begin
        box_low_eta[region] = 127;
        box_high_eta[region] = -128;
        box_low_phi[region] = 127;
        box_high_phi[region] = -128;
        for (int sel = 0; sel < 2; sel++) begin
          for (int g = 0; g < num_ghosts; g++) begin
            eta = int'(signed'(ghost_word(grid, region, sel, g)[7:0]));
            phi = int'(signed'(ghost_word(grid, region, sel, g)[15:8]));
            box_low_eta[region] = eta < box_low_eta[region] ? eta : box_low_eta[region];
            box_high_eta[region] = eta > box_high_eta[region] ? eta : box_high_eta[region];
            box_low_phi[region] = phi < box_low_phi[region] ? phi : box_low_phi[region];
            box_high_phi[region] = phi > box_high_phi[region] ? phi : box_high_phi[region];
          end
        end
        box_low_eta[region] = box_low_eta[region] - 8 < -128 ? -128 : box_low_eta[region] - 8;
        box_high_eta[region] = box_high_eta[region] + 8 > 127 ? 127 : box_high_eta[region] + 8;
        box_low_phi[region] = box_low_phi[region] - 8 < -128 ? -128 : box_low_phi[region] - 8;
        box_high_phi[region] = box_high_phi[region] + 8 > 127 ? 127 : box_high_phi[region] + 8;
      end
    endfunction

    static function logic [13:0] random_pt(input int largest);
      int pick;
      pick = random_range(0, 99);
      if (pick < 50) begin
        return 14'(random_range(0, largest < 255 ? largest : 255));
      end
      if (pick < 85) begin
        return 14'(random_range(0, largest < 2047 ? largest : 2047));
      end
      return 14'(random_range(0, largest));
    endfunction

    static function logic [31:0] make_candidate(input int region, input logic [13:0] pt);
      logic [7:0] eta;
      logic [7:0] phi;
      eta = 8'(random_range(box_low_eta[region], box_high_eta[region]));
      phi = 8'(random_range(box_low_phi[region], box_high_phi[region]));
      return {2'(random32()), phi, eta, pt};
    endfunction

    static function void set_candidate(input int id, input int region, input int candidate, input logic [31:0] word);
      int index;
      index = model::beat_index(region, candidate);
      if (candidate % 2 == 0) begin
        ev_input[id][index][31:0] = word;
      end
      else begin
        ev_input[id][index][63:32] = word;
      end
    endfunction

    static function void make_random_event(input int id);
      for (int region = 0; region < 8; region++) begin
        for (int c = 0; c < 16; c++) begin
          set_candidate(id, region, c, make_candidate(region, random_pt(16383)));
        end
      end
    endfunction

    // candidates in the low corner of eta and phi, far from ghosts in the high corner
    static function void make_far_event(input int id);
      logic [7:0] eta;
      logic [7:0] phi;
      for (int region = 0; region < 8; region++) begin
        for (int c = 0; c < 16; c++) begin
          eta = 8'(random_range(-128, -64));
          phi = 8'(random_range(-128, -64));
          set_candidate(id, region, c, {2'(random32()), phi, eta, random_pt(4095)});
        end
      end
    endfunction

    // ghosts of one grid in the high corner of eta and phi
    static function grid_t far_grid(input grid_t grid, input int sel);
      grid_t value;
      logic [7:0] eta;
      logic [7:0] phi;
      value = grid;
      for (int region = 0; region < 8; region++) begin
        for (int g = 0; g < num_ghosts; g++) begin
          eta = 8'(random_range(64, 127));
          phi = 8'(random_range(64, 127));
          value[64 * (region / 2) + 32 * (region % 2) + 16 * sel + g] = {5'(random_range(8, 31)), phi, eta};
        end
      end
      return value;
    endfunction

    // Worst-case tile: all candidates on one point, so the loop walks the ghosts in code order
    // against the candidates in index order. Fifteen candidate sums that miss every ghost sum
    // and stay below the ghosts' total retire one member an iteration, G + 15 in all. The last
    // candidate is full scale, so these regions hold the four largest sums and the median comes
    // from the other side alone.
    static function int make_worst_event(input int id, input int worst_side, input event_config_t config_value,
                                         input grid_t grid);
      logic [13:0] nominal;
      logic [20:0] ghost;
      int sel;
      int code [16];
      int order [16];
      int swap;
      longint bounds [16];
      longint total;
      longint sum;
      int step;
      int pt;
      int eta_sum;
      int phi_sum;
      logic [7:0] eta;
      logic [7:0] phi;
      logic collide;
      event_beats_t result;
      tile_counts_t counts;
      int worst_tiles;
      sel = int'(config_value.grid_sel);
      for (int region = 0; region < 8; region++) begin
        for (int c = 0; c < 16; c++) begin
          if (region % 2 == worst_side) begin
            set_candidate(id, region, c, make_candidate(region, 14'h3fff));
          end
          else begin
            set_candidate(id, region, c, make_candidate(region, 14'(random_range(0, 1023))));
          end
        end
      end
      nominal = model::nominal_pt(ev_input[id], config_value.scale);
      for (int region = worst_side; region < 8; region += 2) begin
        eta_sum = 0;
        phi_sum = 0;
        for (int g = 0; g < num_ghosts; g++) begin
          ghost = ghost_word(grid, region, sel, g);
          eta_sum += int'(signed'(ghost[7:0]));
          phi_sum += int'(signed'(ghost[15:8]));
        end
        eta = 8'(eta_sum / num_ghosts);
        phi = 8'(phi_sum / num_ghosts);
        for (int g = 0; g < num_ghosts; g++) begin
          ghost = ghost_word(grid, region, sel, g);
          code[g] = int'(model::distance_code(eta, phi, ghost[7:0], ghost[15:8], config_value.shift));
          order[g] = g;
        end
        for (int i = 0; i < num_ghosts; i++) begin
          for (int j = 0; j < num_ghosts - 1 - i; j++) begin
            if (code[order[j]] > code[order[j + 1]]) begin
              swap = order[j];
              order[j] = order[j + 1];
              order[j + 1] = swap;
            end
          end
        end
        total = 0;
        for (int i = 0; i < num_ghosts; i++) begin
          ghost = ghost_word(grid, region, sel, order[i]);
          total += longint'(model::weighted_pt(nominal, ghost[20:16]));
          bounds[i] = total;
        end
        step = int'(total / 16);
        step = step < 1 ? 1 : step;
        step = step > 16383 ? 16383 : step;
        sum = 0;
        for (int c = 0; c < 16; c++) begin
          if (c == 15) begin
            pt = 16383;
          end
          else begin
            pt = random_range(1, step);
            do begin
              collide = 1'b0;
              for (int i = 0; i < num_ghosts; i++) begin
                collide |= (sum + longint'(pt) == bounds[i]);
              end
              if (collide) begin
                pt = pt + 1;
              end
            end while (collide);
            sum += longint'(pt);
          end
          set_candidate(id, region, c, {2'(random32()), phi, eta, 14'(pt)});
        end
      end
      nominal = model::run_event(ev_input[id], grid, config_value, num_ghosts, result, counts);
      worst_tiles = 0;
      for (int region = worst_side; region < 8; region += 2) begin
        if (counts[region] == num_ghosts + 15) begin
          worst_tiles++;
        end
      end
      return worst_tiles;
    endfunction

    // smallest shift that keeps every ghost in range of its tile's centre
    static function logic [3:0] worst_case_shift(input grid_t grid);
      logic [20:0] ghost;
      int eta_sum;
      int phi_sum;
      logic fits;
      for (int shift = 0; shift < 16; shift++) begin
        fits = 1'b1;
        for (int region = 0; region < 8; region++) begin
          for (int sel = 0; sel < 2; sel++) begin
            eta_sum = 0;
            phi_sum = 0;
            for (int g = 0; g < num_ghosts; g++) begin
              ghost = ghost_word(grid, region, sel, g);
              eta_sum += int'(signed'(ghost[7:0]));
              phi_sum += int'(signed'(ghost[15:8]));
            end
            for (int g = 0; g < num_ghosts; g++) begin
              ghost = ghost_word(grid, region, sel, g);
              if (model::distance_code(8'(eta_sum / num_ghosts), 8'(phi_sum / num_ghosts), ghost[7:0], ghost[15:8],
                                       4'(shift)) == 63) begin
                fits = 1'b0;
              end
            end
          end
        end
        if (fits) begin
          return 4'(shift);
        end
      end
      return 4'd15;
    endfunction

    // Scale for ghosts that take about 40% of a typical region's pT. Random regions sum to
    // about 26,000 counts, so the nominal pT is about 0.4 x 26,000 x 16 / (sum of weights).
    static function logic [15:0] typical_scale(input grid_t grid);
      longint weights;
      longint scale;
      weights = 0;
      for (int region = 0; region < 8; region++) begin
        for (int g = 0; g < num_ghosts; g++) begin
          weights += longint'(ghost_word(grid, region, 0, g)[20:16]);
        end
      end
      weights = weights / 8 < 1 ? 1 : weights / 8;
      scale = (longint'(4) * 65536 * 16) / (longint'(10) * weights);
      return scale > 65535 ? 16'hffff : 16'(scale);
    endfunction

    static function event_config_t random_config();
      event_config_t value;
      value.grid_sel = random32() % 2 == 1;
      value.scale = 16'(random_range(16'h0400, 16'h6000));
      value.shift = 4'(random_range(2, 8));
      return value;
    endfunction

    // any scale, shift and grid, with the range ends favoured
    static function event_config_t wide_config();
      event_config_t value;
      int pick;
      value.grid_sel = random32() % 2 == 1;
      pick = random_range(0, 9);
      value.scale = pick == 0 ? 16'hffff : (pick == 1 ? 16'(random_range(0, 255)) : 16'(random32()));
      value.shift = 4'(random_range(0, 15));
      return value;
    endfunction

    // new event with random or worst-case contents, scheduled with random skew
    static function int send_event(input int kind, input longint base_edge, input int max_skew, input logic worst,
                                   input int worst_side);
      int id;
      int offsets [4];
      id = new_event(kind);
      if (worst) begin
        void'(make_worst_event(id, worst_side, shadow_config, shadow_grid));
      end
      else begin
        make_random_event(id);
      end
      random_offsets(max_skew, offsets);
      schedule_event(id, base_edge, offsets);
      return id;
    endfunction

    // bench model against the reference vectors
    static function int check_model_against_vectors();
      event_beats_t beats;
      event_beats_t result;
      tile_counts_t counts;
      logic [13:0] nominal;
      logic [63:0] header;
      logic [63:0] iterations;
      int largest;
      int smallest;
      int mismatches;
      mismatches = 0;
      for (int e = 0; e < vector_events; e++) begin
        for (int i = 0; i < 64; i++) begin
          beats[i] = vector_word(e, 2 + i);
        end
        header = vector_word(e, 0);
        iterations = vector_word(e, 1);
        nominal = model::run_event(beats, file_grid, vector_config(e), num_ghosts, result, counts);
        largest = 0;
        smallest = 1000;
        for (int region = 0; region < 8; region++) begin
          largest = counts[region] > largest ? counts[region] : largest;
          smallest = counts[region] < smallest ? counts[region] : smallest;
        end
        if (nominal != header[45:32]) begin
          mismatches++;
          fail($sformatf("bench model: vector event %0d nominal %0d, reference %0d", e, nominal, header[45:32]));
        end
        if (largest != int'(iterations[5:0]) || smallest != int'(iterations[13:8])) begin
          mismatches++;
          fail($sformatf("bench model: vector event %0d iterations %0d to %0d, reference %0d to %0d", e, smallest,
                         largest, iterations[13:8], iterations[5:0]));
        end
        for (int i = 0; i < 64; i++) begin
          if (result[i] !== vector_word(e, 66 + i)) begin
            mismatches++;
            fail($sformatf("bench model: vector event %0d output %0d beat %0d is %016h, reference %016h", e, i / 16,
                           i % 16, result[i], vector_word(e, 66 + i)));
            break;
          end
        end
      end
      return mismatches;
    endfunction

    // a vector event with the reference model's results as its only outcome
    static function int vector_event(input int e);
      int id;
      id = new_event(KIND_ACCEPT);
      for (int i = 0; i < 64; i++) begin
        ev_input[id][i] = vector_word(e, 2 + i);
        ev_expect[id][0][i] = vector_word(e, 66 + i);
      end
      ev_fixed_expect[id] = 1'b1;
      ev_variants[id] = 1;
      ev_config[id][0] = vector_config(e);
      ev_nominal[id] = vector_word(e, 0)[45:32];
      ev_timed[id] = 1'b1;
      return id;
    endfunction

    static function void reset_state(input logic [63:0] seed_value);
      errors = 0;
      event_count = 0;
      epoch = 0;
      last_input_edge = 0;
      last_output_edge = 0;
      inflight_valid = 1'b0;
      inflight_addr = '0;
      inflight_data = '0;
      shadow_config = '0;
      for (int k = 0; k < 4; k++) begin
        sent_count[k] = 0;
        link_queue[k].delete();
        expect_queue[k].delete();
      end
      for (int i = 0; i < 256; i++) begin
        shadow_grid[i] = '0;
      end
      for (int id = 0; id < MAX_EVENTS; id++) begin
        ev_opened[id] = 1'b0;
      end
      seed(seed_value);
    endfunction

  endclass

endpackage
