// Row controller: ghost reads, candidate loads and result writes for the two tiles of a spine row.
module cs_row_ctrl #(
  parameter int       NUM_GHOSTS  = 12,
  parameter bit [1:0] ROW         = 2'd0,
  parameter bit       SOUTH_STAGE = 1'b0,     // register halfway down the spine
  parameter bit       NORTH_STAGE = 1'b0      // register halfway up the spine
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             active,

  // EVENT RECORD FROM THE SOUTH
  input  logic             record_enable,
  input  logic             record_present,
  input  logic             record_committed,
  input  logic             record_ready,
  input  logic             record_instance,
  input  logic             record_grid,
  input  logic [3:0]       record_slot,
  input  logic [3:0]       record_shift,
  input  logic [13:0]      record_nominal,

  // GRID ACCESS FROM THE SOUTH
  input  logic             grid_request,
  input  logic [1:0]       grid_request_row,
  input  logic             grid_request_write,
  input  logic [5:0]       grid_request_addr,
  input  logic [20:0]      grid_request_wdata,

  // REPORTS TO THE SOUTH
  output logic             slot_freed,
  output logic             event_sent,
  output logic             grid_ack,
  output logic [20:0]      grid_rdata,

  // LINK WRITES
  input  logic             link_we,
  input  logic [7:0]       link_addr,

  // INPUT BUFFER
  output logic             ibuf_ce,
  output logic             ibuf_we,
  output logic [7:0]       ibuf_addr,
  input  logic [63:0]      ibuf_rdata,

  // OUTPUT BUFFER
  output logic             obuf_ce,
  output logic             obuf_we,
  output logic [7:0]       obuf_addr,
  output logic [63:0]      obuf_wdata,
  input  logic [63:0]      obuf_rdata,

  // GRID SRAM
  output logic             grid_ce,
  output logic             grid_we,
  output logic [5:0]       grid_addr,
  output logic [20:0]      grid_wdata,
  input  logic [20:0]      grid_sram_rdata,

  // TRANSMITTER
  input  logic             tx_read,
  input  logic [7:0]       tx_read_addr,
  input  logic             tx_sent,
  output logic             tx_complete,
  output logic [63:0]      tx_rdata,

  // TILES, INDEX 0 WEST AND 1 EAST
  output logic [1:0]       tile_rst_n,
  output logic [1:0]       evt_open,
  output logic [1:0]       evt_start,
  input  logic [1:0]       evt_idle,
  output logic [1:0][13:0] nom_pt,
  output logic [1:0][3:0]  cfg_shift,
  output logic [1:0]       ghost_valid,
  output logic [1:0][3:0]  ghost_index,
  output logic [1:0][20:0] ghost_data,
  output logic [1:0]       cand_valid,
  output logic [1:0][63:0] cand_data,
  input  logic [1:0]       res_valid,
  input  logic [1:0][63:0] res_data,
  output logic [1:0]       res_ready
);

  // ACTIVITY REPORT TO THE ROOT GATE, registered beside the unit
  logic working;
  logic working_q;

  localparam logic [4:0] LAST_READ = 5'(2 * NUM_GHOSTS - 1);
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_WEST = 2'd1;
  localparam logic [1:0] OWNER_EAST = 2'd2;

  // ROW RESET
  logic row_rst_n_q;

  always_ff @(posedge clk) begin
    row_rst_n_q <= rst_n;
  end

  // ROW CLOCK
  logic row_enable_q;
  logic row_busy;
  logic wake;
  logic row_clk;

  cs_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_enable_q || wake || !row_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (!row_rst_n_q) begin
      row_enable_q <= 1'b1;
    end else begin
      row_enable_q <= row_busy;
    end
  end

  // SPINE TO AND FROM THE SOUTH
  logic        south_present;
  logic        south_committed;
  logic        south_ready;
  logic        south_instance;
  logic        south_grid;
  logic [3:0]  south_slot;
  logic [3:0]  south_shift;
  logic [13:0] south_nominal;
  logic        south_request;
  logic [1:0]  south_request_row;
  logic        south_request_write;
  logic [5:0]  south_request_addr;
  logic [20:0] south_request_wdata;
  logic        slot_freed_q;
  logic        event_sent_q;
  logic        grid_ack_q;
  logic [20:0] grid_rdata_q;
  logic        south_stage_busy;

  if (SOUTH_STAGE) begin : g_south
    logic        record_enable_q;
    logic        record_clk;
    logic        request_clk;
    logic        ack_clk;
    logic        present_q;
    logic        committed_q;
    logic        ready_q;
    logic        instance_q;
    logic        grid_q;
    logic [3:0]  slot_q;
    logic [3:0]  shift_q;
    logic [13:0] nominal_q;
    logic        request_q;
    logic [1:0]  request_row_q;
    logic        request_write_q;
    logic [5:0]  request_addr_q;
    logic [20:0] request_wdata_q;
    logic        slot_freed_mid_q;
    logic        event_sent_mid_q;
    logic        grid_ack_mid_q;
    logic [20:0] grid_rdata_mid_q;

    // the record registers in the south are written in cycles with the enable set
    always_ff @(posedge clk) begin
      if (!row_rst_n_q) begin
        record_enable_q <= 1'b1;
      end else begin
        record_enable_q <= record_enable;
      end
    end

    cs_clock_gate u_gate_record (
      .clk         (clk),
      .enable      (record_enable_q || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!row_rst_n_q) begin
        present_q <= 1'b0;
        committed_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        present_q <= record_present;
        committed_q <= record_committed;
        ready_q <= record_ready;
      end
    end

    always_ff @(posedge record_clk) begin
      instance_q <= record_instance;
      grid_q <= record_grid;
      slot_q <= record_slot;
      shift_q <= record_shift;
      nominal_q <= record_nominal;
    end

    // the request fields hold still while the request is raised
    cs_clock_gate u_gate_request (
      .clk         (clk),
      .enable      (grid_request || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_row_q <= grid_request_row;
      request_write_q <= grid_request_write;
      request_addr_q <= grid_request_addr;
      request_wdata_q <= grid_request_wdata;
    end

    always_ff @(posedge clk) begin
      if (!row_rst_n_q) begin
        request_q <= 1'b0;
        slot_freed_mid_q <= 1'b0;
        event_sent_mid_q <= 1'b0;
        grid_ack_mid_q <= 1'b0;
      end else begin
        request_q <= grid_request;
        slot_freed_mid_q <= slot_freed_q;
        event_sent_mid_q <= event_sent_q;
        grid_ack_mid_q <= grid_ack_q;
      end
    end

    cs_clock_gate u_gate_ack (
      .clk         (clk),
      .enable      (grid_ack_q || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (ack_clk)
    );

    always_ff @(posedge ack_clk) begin
      grid_rdata_mid_q <= grid_rdata_q;
    end

    assign south_present = present_q;
    assign south_committed = committed_q;
    assign south_ready = ready_q;
    assign south_instance = instance_q;
    assign south_grid = grid_q;
    assign south_slot = slot_q;
    assign south_shift = shift_q;
    assign south_nominal = nominal_q;
    assign south_request = request_q;
    assign south_request_row = request_row_q;
    assign south_request_write = request_write_q;
    assign south_request_addr = request_addr_q;
    assign south_request_wdata = request_wdata_q;
    assign slot_freed = slot_freed_mid_q;
    assign event_sent = event_sent_mid_q;
    assign grid_ack = grid_ack_mid_q;
    assign grid_rdata = grid_rdata_mid_q;
    assign south_stage_busy = record_enable_q || request_q || slot_freed_mid_q || event_sent_mid_q || grid_ack_mid_q;
  end else begin : g_south_direct
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_enable;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_enable = record_enable;
    assign south_present = record_present;
    assign south_committed = record_committed;
    assign south_ready = record_ready;
    assign south_instance = record_instance;
    assign south_grid = record_grid;
    assign south_slot = record_slot;
    assign south_shift = record_shift;
    assign south_nominal = record_nominal;
    assign south_request = grid_request;
    assign south_request_row = grid_request_row;
    assign south_request_write = grid_request_write;
    assign south_request_addr = grid_request_addr;
    assign south_request_wdata = grid_request_wdata;
    assign slot_freed = slot_freed_q;
    assign event_sent = event_sent_q;
    assign grid_ack = grid_ack_q;
    assign grid_rdata = grid_rdata_q;
    assign south_stage_busy = 1'b0;
  end

  // SPINE TO AND FROM THE NORTH
  logic       north_read;
  logic [7:0] north_read_addr;
  logic       north_sent;
  logic       complete_q;
  logic       obuf_read_done_q;
  logic       north_stage_busy;

  if (NORTH_STAGE) begin : g_north
    logic        read_q;
    logic [7:0]  read_addr_q;
    logic        sent_q;
    logic        complete_mid_q;
    logic        read_clk;
    logic        data_clk;
    logic [63:0] rdata_q;

    always_ff @(posedge clk) begin
      if (!row_rst_n_q) begin
        read_q <= 1'b0;
        sent_q <= 1'b0;
        complete_mid_q <= 1'b0;
      end else begin
        read_q <= tx_read;
        sent_q <= tx_sent;
        complete_mid_q <= complete_q;
      end
    end

    cs_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (tx_read || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_addr_q <= tx_read_addr;
    end

    cs_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (obuf_read_done_q || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      rdata_q <= obuf_rdata;
    end

    assign north_read = read_q;
    assign north_read_addr = read_addr_q;
    assign north_sent = sent_q;
    assign tx_complete = complete_mid_q;
    assign tx_rdata = rdata_q;
    assign north_stage_busy = read_q || sent_q || complete_mid_q;
  end else begin : g_north_direct
    assign north_read = tx_read;
    assign north_read_addr = tx_read_addr;
    assign north_sent = tx_sent;
    assign tx_complete = complete_q;
    assign tx_rdata = obuf_rdata;
    assign north_stage_busy = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!row_rst_n_q) begin
      event_sent_q <= 1'b0;
    end else begin
      event_sent_q <= north_sent;
    end
  end

  // HEAD EVENT
  logic [3:0] head_slot_q;
  logic       record_match;
  logic       head_present;
  logic       head_ready;

  assign record_match = south_slot == head_slot_q;
  assign head_present = record_match && south_present;
  assign head_ready = record_match && south_ready;

  // TILE STATE
  logic [1:0] idle_q;
  logic       tiles_idle;

  assign tiles_idle = &idle_q;

  // GHOST READS
  logic       ghost_busy_q;
  logic       ghost_for_head_q;
  logic [4:0] ghost_count_q;
  logic       ghost_grid_q;
  logic       ghost_instance_q;
  logic       ghost_start;
  logic       ghost_abort;
  logic [1:0] ghost_read_done_q;      // read data of that tile is on the SRAM output
  logic [3:0] ghost_index_done_q;
  logic       load_q;
  logic       results_open_q;

  assign ghost_start = !ghost_for_head_q && !ghost_busy_q && head_present && tiles_idle && !load_q;

  // the open event of the ghost reads was dropped, and perhaps followed by another in its slot
  assign ghost_abort = ghost_for_head_q && record_match
                    && (!south_present || (!south_committed && south_instance != ghost_instance_q));

  // LOADS
  logic       load_side_q;
  logic [2:0] load_word_q;
  logic [4:0] outstanding_q;          // events started here and not yet sent
  logic       load_start;
  logic       read_grant;
  logic       load_end;
  logic [1:0] cand_read_done_q;
  logic [1:0] start_now;

  // the first read goes out in the cycle of the decision
  assign load_start = !load_q && ghost_for_head_q && head_ready && !outstanding_q[4] && !results_open_q;
  assign read_grant = (load_q || load_start) && !link_we;
  assign load_end = read_grant && load_side_q && load_word_q == 3'd7;
  assign start_now[0] = read_grant && !load_side_q && load_word_q == 3'd0;
  assign start_now[1] = read_grant && load_side_q && load_word_q == 3'd0;

  // RESULTS
  logic [3:0] result_slot_q;
  logic [1:0] res_valid_q;
  logic [1:0] ready_was_q;
  logic [1:0] held_q;                 // captured word still to be written
  logic [1:0][63:0] capture_q;
  logic [1:0][3:0] written_q;
  logic [1:0] taken;
  logic [1:0] pending;
  logic [1:0] write;
  logic [1:0] may_pend;
  logic [1:0] ready_next;
  logic       last_write;
  logic [1:0] owner_q;
  logic [1:0] owner_next;
  logic [1:0][3:0] left_q;            // words of this event still to be taken
  logic [1:0][3:0] remaining;
  logic [1:0] unloading;
  logic       obuf_read_q;
  logic [7:0] obuf_read_addr_q;

  // AHB-LITE GRID ACCESS
  logic served_q;
  logic grid_here;
  logic grid_go;
  logic grid_read_done_q;

  assign grid_here = south_request && south_request_row == ROW;
  assign grid_go = grid_here && !served_q && !ghost_busy_q;

  // ROW STATE
  always_ff @(posedge row_clk) begin
    if (!row_rst_n_q) begin
      head_slot_q <= 4'd0;
      ghost_busy_q <= 1'b0;
      ghost_for_head_q <= 1'b0;
      ghost_count_q <= 5'd0;
      ghost_read_done_q <= 2'd0;
      load_q <= 1'b0;
      load_side_q <= 1'b0;
      load_word_q <= 3'd0;
      outstanding_q <= 5'd0;
      results_open_q <= 1'b0;
      cand_read_done_q <= 2'd0;
      slot_freed_q <= 1'b0;
      served_q <= 1'b0;
      grid_read_done_q <= 1'b0;
      grid_ack_q <= 1'b0;
      complete_q <= 1'b0;
      obuf_read_q <= 1'b0;
      obuf_read_done_q <= 1'b0;
    end else begin
      // ghost reads alternate west and east
      if (ghost_start) begin
        ghost_busy_q <= 1'b1;
        ghost_for_head_q <= 1'b1;
        ghost_count_q <= 5'd0;
      end else if (ghost_abort) begin
        ghost_busy_q <= 1'b0;
        ghost_for_head_q <= 1'b0;
      end else begin
        if (ghost_busy_q) begin
          ghost_count_q <= ghost_count_q + 5'd1;
          if (ghost_count_q == LAST_READ) begin
            ghost_busy_q <= 1'b0;
          end
        end
        if (load_end) begin
          ghost_for_head_q <= 1'b0;
        end
      end
      ghost_read_done_q[0] <= ghost_busy_q && !ghost_count_q[0] && !ghost_abort;
      ghost_read_done_q[1] <= ghost_busy_q && ghost_count_q[0] && !ghost_abort;

      // candidate loads, west then east
      if (load_start) begin
        load_q <= 1'b1;
      end else if (load_end) begin
        load_q <= 1'b0;
      end
      if (read_grant) begin
        load_word_q <= load_word_q + 3'd1;
        if (load_word_q == 3'd7) begin
          load_side_q <= !load_side_q;
        end
      end
      cand_read_done_q[0] <= read_grant && !load_side_q;
      cand_read_done_q[1] <= read_grant && load_side_q;
      slot_freed_q <= load_end;
      if (load_end) begin
        head_slot_q <= head_slot_q + 4'd1;
      end

      // output slots in use
      if (load_start && !north_sent) begin
        outstanding_q <= outstanding_q + 5'd1;
      end else if (north_sent && !load_start) begin
        outstanding_q <= outstanding_q - 5'd1;
      end
      if (load_start) begin
        results_open_q <= 1'b1;
      end else if (last_write) begin
        results_open_q <= 1'b0;
      end
      complete_q <= last_write;

      // AHB-Lite access, once per request
      served_q <= grid_here && (served_q || grid_go);
      grid_read_done_q <= grid_go;
      grid_ack_q <= grid_read_done_q;

      // transmitter reads, one cycle ahead of the output buffer
      obuf_read_q <= north_read;
      obuf_read_done_q <= obuf_read_q;
    end
  end

  always_ff @(posedge row_clk) begin
    if (ghost_start) begin
      ghost_grid_q <= south_grid;
      ghost_instance_q <= south_instance;
    end
    ghost_index_done_q <= ghost_count_q[4:1];
    if (load_start) begin
      result_slot_q <= head_slot_q;
    end
    obuf_read_addr_q <= north_read_addr;
  end

  // GRID SRAM PORT
  // Ghost reads hold the port, so an AHB-Lite access waits out the row's reads.
  assign grid_ce = ghost_busy_q || grid_go;
  assign grid_we = grid_go && south_request_write;
  assign grid_addr = ghost_busy_q ? {ghost_count_q[0], ghost_grid_q, ghost_count_q[4:1]} : south_request_addr;
  assign grid_wdata = south_request_wdata;

  logic grid_data_clk;

  cs_clock_gate u_gate_grid_data (
    .clk         (clk),
    .enable      (grid_read_done_q || !row_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (grid_data_clk)
  );

  always_ff @(posedge grid_data_clk) begin
    grid_rdata_q <= grid_sram_rdata;
  end

  // INPUT BUFFER PORT
  // Link writes take the cycle, and candidate reads use the free cycles.
  assign ibuf_ce = link_we || load_q || load_start;
  assign ibuf_we = link_we;
  assign ibuf_addr = link_we ? link_addr : {head_slot_q, load_side_q, load_word_q};

  // RESULT WORDS
  // A tile's word is captured in the cycle that it is taken and written to the output buffer in
  // a later cycle without a transmitter read, west first. Ready is set for the next cycle only if
  // the word taken then has a place: its capture register is free or is written in that cycle.
  // A tile that is unloading owns the port, so that the other's speculative ready does not cost
  // it cycles, and a tile whose last word is being taken gets no further ready.
  assign taken = res_valid_q & ready_was_q;
  assign pending = taken | held_q;
  assign write[0] = pending[0] && !obuf_read_q;
  assign write[1] = pending[1] && !obuf_read_q && !pending[0];
  assign may_pend = (pending & ~write) | res_ready;

  for (genvar s = 0; s < 2; s++) begin : g_left
    logic [3:0] left_side_q;
    logic [3:0] written_side_q;
    logic [3:0] left_now;

    always_ff @(posedge row_clk) begin
      if (!row_rst_n_q) begin
        left_side_q <= 4'd0;
        written_side_q <= 4'd0;
      end else begin
        if (load_start) begin
          left_side_q <= 4'd8;
        end else if (taken[s]) begin
          left_side_q <= left_side_q - 4'd1;
        end
        if (last_write) begin
          written_side_q <= 4'd0;
        end else if (write[s]) begin
          written_side_q <= written_side_q + 4'd1;
        end
      end
    end

    assign left_q[s] = left_side_q;
    assign written_q[s] = written_side_q;

    // words still to come after this cycle, if a word held on the port is taken now
    assign left_now = left_q[s] - 4'(taken[s]);
    assign remaining[s] = left_now == 4'd0 ? 4'd0 : left_now - 4'(res_ready[s] && res_valid_q[s]);
    assign unloading[s] = res_valid_q[s] && remaining[s] != 4'd0;
  end

  always_comb begin
    if (owner_q != OWNER_NONE && unloading[owner_q == OWNER_EAST]) begin
      owner_next = owner_q;
    end else if (unloading[1]) begin
      owner_next = OWNER_EAST;
    end else if (unloading[0]) begin
      owner_next = OWNER_WEST;
    end else begin
      owner_next = OWNER_NONE;
    end
  end

  assign ready_next[0] = remaining[0] != 4'd0 && owner_next != OWNER_EAST && (!may_pend[0] || !north_read);
  assign ready_next[1] = remaining[1] != 4'd0 && owner_next != OWNER_WEST
                      && (!may_pend[1] || (!north_read && !may_pend[0]));

  // the sixteenth write completes the event in the output buffer
  assign last_write = (write[0] && written_q[0] == 4'd7 && written_q[1] == 4'd8)
                   || (write[1] && written_q[1] == 4'd7 && written_q[0] == 4'd8);

  always_ff @(posedge row_clk) begin
    if (!row_rst_n_q) begin
      res_valid_q <= 2'd0;
      ready_was_q <= 2'd0;
      held_q <= 2'd0;
      owner_q <= OWNER_NONE;
    end else begin
      owner_q <= owner_next;
      res_valid_q <= res_valid;
      ready_was_q <= res_ready;
      held_q <= pending & ~write;
    end
  end

  assign obuf_ce = obuf_read_q || write[0] || write[1];
  assign obuf_we = write[0] || write[1];
  assign obuf_addr = obuf_read_q ? obuf_read_addr_q
                   : {result_slot_q, write[1], write[1] ? written_q[1][2:0] : written_q[0][2:0]};
  assign obuf_wdata = write[1] ? capture_q[1] : capture_q[0];

  // TILE PORT REGISTERS
  // Each tile has its own port registers beside its pins, each group behind its own gate.
  logic [1:0] port_clk;
  logic [1:0] cand_clk;
  logic [1:0] ghost_clk;
  logic [1:0] capture_clk;
  logic [1:0] tile_rst_n_q;
  logic [1:0] evt_open_q;
  logic [1:0] evt_start_q;
  logic [1:0] ghost_valid_q;
  logic [1:0] cand_valid_q;
  logic [1:0] res_ready_q;

  for (genvar s = 0; s < 2; s++) begin : g_tile
    logic        tile_rst_q;
    logic        idle_side_q;
    logic        open_side_q;
    logic        start_side_q;
    logic        ghost_side_q;
    logic        cand_side_q;
    logic        ready_side_q;
    logic [13:0] nominal_q;
    logic [3:0]  shift_q;
    logic [3:0]  ghost_index_q;
    logic [20:0] ghost_data_q;
    logic [63:0] cand_data_q;
    logic [63:0] capture_side_q;

    cs_clock_gate u_gate_port (
      .clk         (clk),
      .enable      (row_enable_q || wake || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (port_clk[s])
    );

    always_ff @(posedge port_clk[s]) begin
      tile_rst_q <= rst_n;
    end

    always_ff @(posedge port_clk[s]) begin
      if (!row_rst_n_q) begin
        idle_side_q <= 1'b0;
        open_side_q <= 1'b0;
        start_side_q <= 1'b0;
        ghost_side_q <= 1'b0;
        cand_side_q <= 1'b0;
        ready_side_q <= 1'b0;
      end else begin
        idle_side_q <= evt_idle[s];
        open_side_q <= ghost_start;
        start_side_q <= start_now[s];
        ghost_side_q <= ghost_read_done_q[s];
        cand_side_q <= cand_read_done_q[s];
        ready_side_q <= ready_next[s];
      end
    end

    assign tile_rst_n_q[s] = tile_rst_q;
    assign idle_q[s] = idle_side_q;
    assign evt_open_q[s] = open_side_q;
    assign evt_start_q[s] = start_side_q;
    assign ghost_valid_q[s] = ghost_side_q;
    assign cand_valid_q[s] = cand_side_q;
    assign res_ready_q[s] = ready_side_q;

    // the record describes the head event while its tiles are started
    always_ff @(posedge port_clk[s]) begin
      nominal_q <= south_nominal;
      shift_q <= south_shift;
    end

    cs_clock_gate u_gate_ghost (
      .clk         (clk),
      .enable      (ghost_read_done_q[s] || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (ghost_clk[s])
    );

    always_ff @(posedge ghost_clk[s]) begin
      ghost_index_q <= ghost_index_done_q;
      ghost_data_q <= grid_sram_rdata;
    end

    cs_clock_gate u_gate_cand (
      .clk         (clk),
      .enable      (cand_read_done_q[s] || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (cand_clk[s])
    );

    always_ff @(posedge cand_clk[s]) begin
      cand_data_q <= ibuf_rdata;
    end

    // a captured word stays until written, since ready is then low
    cs_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (res_ready_q[s] || !row_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[s])
    );

    always_ff @(posedge capture_clk[s]) begin
      capture_side_q <= res_data[s];
    end

    assign capture_q[s] = capture_side_q;

    assign nom_pt[s] = nominal_q;
    assign cfg_shift[s] = shift_q;
    assign ghost_index[s] = ghost_index_q;
    assign ghost_data[s] = ghost_data_q;
    assign cand_data[s] = cand_data_q;
  end

  assign tile_rst_n = tile_rst_n_q;
  assign evt_open = evt_open_q;
  assign evt_start = evt_start_q;
  assign ghost_valid = ghost_valid_q;
  assign cand_valid = cand_valid_q;
  assign res_ready = res_ready_q;

  // ACTIVITY
  // The row is clocked while it holds or expects an event; a record or request wakes it.
  assign wake = south_present || grid_here;
  assign row_busy = south_present || grid_here || ghost_busy_q || ghost_for_head_q || load_q
                 || results_open_q || outstanding_q != 5'd0 || !tiles_idle || held_q != 2'd0
                 || res_valid_q != 2'd0 || evt_open_q != 2'd0 || evt_start_q != 2'd0
                 || ghost_read_done_q != 2'd0 || ghost_valid_q != 2'd0 || cand_read_done_q != 2'd0
                 || cand_valid_q != 2'd0 || slot_freed_q || grid_read_done_q || grid_ack_q
                 || complete_q || obuf_read_q || obuf_read_done_q;

  // The row keeps the root gate open one cycle past its own gate, and while a spine stage or a
  // reset register has not settled.
  assign working = row_busy || row_enable_q || south_stage_busy || north_stage_busy || event_sent_q
                || !row_rst_n_q || tile_rst_n_q != 2'b11;

  always_ff @(posedge clk) begin
    working_q <= working;
  end

  assign active = working_q;

endmodule
