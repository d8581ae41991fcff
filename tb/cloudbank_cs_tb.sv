module cloudbank_cs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cloudbank_cs_tb_pkg::*;

  localparam int EVENT_PERIOD = 337;
  localparam real HCLK_HALF_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 1.371;   // keeps hclk edges off clk edges
  localparam real RESET_MIN_NS = 20.0;
  localparam int LOAD_EVENTS = 36;
  localparam int LATE_EVENTS = 8;
  localparam int STALLED_EVENTS = 40;
  localparam int QUIET_GAP = 64;             // quiet cycles, far more than the root gate takes to close
  localparam int TVALID_RESET_EDGES = 4;
  localparam int TVALID_POWER_UP_EDGES = 9;

  // AHB-Lite responses as the master sees them
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_HANG = 3;

  // CLOCKS
  real period_ns;
  logic clk;
  logic hclk;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.888;
    end
    return value;
  endfunction

  initial begin
    period_ns = clock_period();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_HALF_NS);
      hclk = ~hclk;
    end
  end

  longint cycle;    // index of the clk edge being handled

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic rst_n;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [91:0] scan_in;
  wire [91:0] scan_out;

  logic link_valid [4];
  beat_t link_data [4];
  logic link_last [4];
  int link_id [4];
  logic link_first [4];
  wire out_valid [4];
  wire [63:0] out_data [4];
  wire out_last [4];
  logic out_ready [4];

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // another slave's data phase can hold the bus
  logic foreign_active;
  logic foreign_ready;
  assign ahb_hready = foreign_active ? foreign_ready : ahb_hreadyout;

  cloudbank_cs dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis0_tvalid(link_valid[0]),
    .s_axis0_tdata(link_data[0]),
    .s_axis0_tlast(link_last[0]),
    .s_axis1_tvalid(link_valid[1]),
    .s_axis1_tdata(link_data[1]),
    .s_axis1_tlast(link_last[1]),
    .s_axis2_tvalid(link_valid[2]),
    .s_axis2_tdata(link_data[2]),
    .s_axis2_tlast(link_last[2]),
    .s_axis3_tvalid(link_valid[3]),
    .s_axis3_tdata(link_data[3]),
    .s_axis3_tlast(link_last[3]),
    .m_axis0_tvalid(out_valid[0]),
    .m_axis0_tdata(out_data[0]),
    .m_axis0_tlast(out_last[0]),
    .m_axis0_tready(out_ready[0]),
    .m_axis1_tvalid(out_valid[1]),
    .m_axis1_tdata(out_data[1]),
    .m_axis1_tlast(out_last[1]),
    .m_axis1_tready(out_ready[1]),
    .m_axis2_tvalid(out_valid[2]),
    .m_axis2_tdata(out_data[2]),
    .m_axis2_tlast(out_last[2]),
    .m_axis2_tready(out_ready[2]),
    .m_axis3_tvalid(out_valid[3]),
    .m_axis3_tdata(out_data[3]),
    .m_axis3_tlast(out_last[3]),
    .m_axis3_tready(out_ready[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // RUN CONTROL
  string test_name;
  real watchdog_ns;

  task automatic finish_run();
    if (bench::errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", bench::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    bench::fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  // VECTORS
  logic [63:0] vector_words [VECTOR_WORDS];
  logic [31:0] vector_grid_words [256];

  task automatic load_vectors();
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vector_words[i] = '1;
    end
    for (int i = 0; i < 256; i++) begin
      vector_grid_words[i] = '1;
    end
    $readmemh("tests/cases/top_events.hex", vector_words);
    $readmemh("tests/cases/top_grid.hex", vector_grid_words);
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      bench::vector_words[i] = vector_words[i];
    end
    bench::vector_events = int'(vector_words[0]);
    bench::num_ghosts = int'(vector_words[1]);
    if (vector_words[0] == '1 || vector_words[1] == '1) begin
      bench::fail("tests/cases/top_events.hex is missing or empty");
      finish_run();
    end
    if (vector_grid_words[255] == '1) begin
      bench::fail("tests/cases/top_grid.hex is missing or short");
      finish_run();
    end
    if (bench::num_ghosts < 12 || bench::num_ghosts > 16) begin
      bench::fail($sformatf("ghosts per tile %0d outside 12 to 16", bench::num_ghosts));
      finish_run();
    end
    if (bench::vector_events < 1 || bench::vector_events > MAX_VECTOR_EVENTS) begin
      bench::fail($sformatf("vector file holds %0d events, the bench takes 1 to %0d", bench::vector_events,
                            MAX_VECTOR_EVENTS));
      finish_run();
    end
    if (bench::vector_word(bench::vector_events - 1, 129) == '1) begin
      bench::fail("tests/cases/top_events.hex is shorter than its event count");
      finish_run();
    end
    for (int i = 0; i < 256; i++) begin
      bench::file_grid[i] = vector_grid_words[i][20:0];
    end
    $display("vectors: %0d events, %0d ghosts per tile", bench::vector_events, bench::num_ghosts);
  endtask

  // LINK SOURCES
  // beats go out on the edge after they are taken from the schedule; idle cycles carry junk
  always @(posedge clk) begin
    scheduled_beat_t beat;
    logic valid;
    for (int k = 0; k < 4; k++) begin
      if (link_valid[k]) begin
        bench::sample_beat(k, link_id[k], link_first[k], cycle);
      end
    end
    for (int k = 0; k < 4; k++) begin
      valid = bench::next_beat(k, cycle, beat);
      link_valid[k] <= valid;
      link_data[k] <= beat.data;
      link_last[k] <= beat.last;
      link_id[k] <= beat.id;
      link_first[k] <= beat.first;
    end
  end

  function automatic logic links_quiet();
    return !bench::links_scheduled() && !link_valid[0] && !link_valid[1] && !link_valid[2] && !link_valid[3];
  endfunction

  // OUTPUT SINKS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode [4];
  int ready_percent [4];
  int burst_count [4];
  logic stalled [4];
  beat_t stalled_data [4];
  logic stalled_last [4];
  logic in_burst [4];
  int gap_count;

  // Output TVALID must be low within four clk edges of the assertion of rst_n (interface, section
  // "Resets"). From power-up the state is unknown, so the whole reset path to the last gated register
  // (nine edges) is allowed there. Edges are counted strictly after the assertion.
  int reset_edges;
  realtime core_reset_time;
  int tvalid_reset_edges;
  int tvalid_reset_seen;    // most edges after an assertion with an output TVALID still high

  always @(posedge clk) begin
    if (!rst_n) begin
      if ($realtime > core_reset_time) begin
        reset_edges++;
      end
      for (int k = 0; k < 4; k++) begin
        burst_count[k] = 0;
        stalled[k] = 1'b0;
        in_burst[k] = 1'b0;
        if (tvalid_reset_edges == TVALID_RESET_EDGES && out_valid[k] === 1'b1 &&
            reset_edges - 1 > tvalid_reset_seen) begin
          tvalid_reset_seen = reset_edges - 1;
        end
        if (reset_edges > tvalid_reset_edges && out_valid[k]) begin
          bench::fail($sformatf("m_axis%0d_tvalid high %0d clk edges after rst_n fell at %0.3f ns", k,
                                reset_edges - 1, core_reset_time));
        end
      end
    end
    else begin
      reset_edges = 0;
      for (int k = 0; k < 4; k++) begin
        if (stalled[k]) begin
          if (!out_valid[k]) begin
            bench::fail($sformatf("m_axis%0d_tvalid fell while tready was low", k));
          end
          else if (out_data[k] !== stalled_data[k] || out_last[k] !== stalled_last[k]) begin
            bench::fail($sformatf("m_axis%0d data changed while tready was low", k));
          end
        end
        if (in_burst[k] && !out_valid[k]) begin
          gap_count++;
        end
        if (out_valid[k] && out_ready[k]) begin
          bench::last_output_edge = cycle;
          bench::burst[k][burst_count[k]] = out_data[k];
          bench::burst_time[k][burst_count[k]] = $realtime;
          if (burst_count[k] == 0) begin
            bench::first_output_beat(k);
          end
          if (out_last[k] != (burst_count[k] == 15)) begin
            bench::fail($sformatf("m_axis%0d_tlast %0d on beat %0d", k, out_last[k], burst_count[k] + 1));
          end
          if (burst_count[k] == 15) begin
            bench::match_burst(k, cycle);
          end
          if (burst_count[k] == 15 || out_last[k]) begin
            burst_count[k] = 0;
            in_burst[k] = 1'b0;
          end
          else begin
            burst_count[k]++;
            in_burst[k] = 1'b1;
          end
        end
        stalled[k] = out_valid[k] && !out_ready[k];
        stalled_data[k] = out_data[k];
        stalled_last[k] = out_last[k];
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (ready_mode[k] == READY_HIGH) begin
        out_ready[k] <= 1'b1;
      end
      else if (ready_mode[k] == READY_LOW) begin
        out_ready[k] <= 1'b0;
      end
      else begin
        out_ready[k] <= bench::random_range(0, 99) < ready_percent[k];
      end
    end
  end

  function automatic logic outputs_idle();
    for (int k = 0; k < 4; k++) begin
      if (burst_count[k] != 0 || out_valid[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // AHB-LITE MASTER
  // The master drives 100 ps after each hclk edge and reads the values that the bus held at
  // the edge, because a task's nonblocking assignments are not deferred under Verilator.
  // Transfers are pipelined: the next address phase overlaps the current data phase.
  localparam real DRIVE_DELAY_NS = 0.1;

  logic        req_write [MAX_REQUESTS];
  logic [11:0] req_addr [MAX_REQUESTS];
  logic [2:0]  req_size [MAX_REQUESTS];
  logic [1:0]  req_trans [MAX_REQUESTS];
  logic        req_select [MAX_REQUESTS];
  logic [31:0] req_wdata [MAX_REQUESTS];
  int          req_foreign_waits [MAX_REQUESTS];
  logic [31:0] res_rdata [MAX_REQUESTS];
  int          res_resp [MAX_REQUESTS];
  realtime     res_addr_time [MAX_REQUESTS];
  realtime     res_done_time [MAX_REQUESTS];
  int          request_count;
  logic        ahb_start;
  int          hang_limit;

  logic sampled_hready;
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;
  logic sampled_hresetn;

  always @(posedge hclk) begin
    sampled_hready <= ahb_hready;
    sampled_hreadyout <= ahb_hreadyout;
    sampled_hresp <= ahb_hresp;
    sampled_hrdata <= ahb_hrdata;
    sampled_hresetn <= hresetn;
  end

  function automatic void set_request(input int i, input logic write, input logic [11:0] addr,
                                      input logic [31:0] data);
    req_write[i] = write;
    req_addr[i] = addr;
    req_size[i] = 3'd2;
    req_trans[i] = 2'b10;
    req_select[i] = 1'b1;
    req_wdata[i] = data;
    req_foreign_waits[i] = 0;
  endfunction

  function automatic void drive_address(input int i);
    if (i < request_count) begin
      ahb_hsel = req_select[i];
      ahb_haddr = req_addr[i];
      ahb_htrans = req_trans[i];
      ahb_hwrite = req_write[i];
      ahb_hsize = req_size[i];
    end
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(bench::random32());
      ahb_hwrite = bench::random32() % 2 == 0;
      ahb_hsize = 3'd2;
    end
  endfunction

  function automatic logic counted_write(input int i);
    return req_select[i] && req_trans[i][1] && req_write[i] && req_size[i] == 3'd2;
  endfunction

  initial begin
    int address_index;
    int data_index;
    int foreign_left;
    int edges;
    logic error_first;
    logic bus_ready;
    ahb_start = 1'b0;
    forever begin
      wait (ahb_start);
      address_index = 0;
      data_index = -1;
      foreign_left = 0;
      edges = 0;
      error_first = 1'b0;
      for (int i = 0; i < request_count; i++) begin
        res_resp[i] = RESP_OKAY;
        res_rdata[i] = '0;
        res_addr_time[i] = 0.0;
        res_done_time[i] = 0.0;
      end
      drive_address(0);
      while (address_index < request_count || data_index >= 0) begin
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        edges++;   // since the last completion

        // hresetn abandons every transfer
        if (!sampled_hresetn) begin
          for (int i = (data_index >= 0 ? data_index : address_index); i < request_count; i++) begin
            res_resp[i] = RESP_ABORT;
            res_done_time[i] = $realtime;
          end
          bench::inflight_valid = 1'b0;
          foreign_active = 1'b0;
          address_index = request_count;
          data_index = -1;
          drive_address(request_count);
          break;
        end
        bus_ready = sampled_hready;

        // data phase
        if (data_index >= 0) begin
          if (!req_select[data_index]) begin
            if (bus_ready) begin
              data_index = -1;
            end
          end
          else if (bus_ready) begin
            if (sampled_hresp && !error_first) begin
              bench::fail($sformatf("one-cycle ERROR response at %03h", req_addr[data_index]));
            end
            if (!sampled_hresp && error_first) begin
              bench::fail($sformatf("ERROR response at %03h ended OKAY", req_addr[data_index]));
            end
            res_resp[data_index] = sampled_hresp ? RESP_ERROR : RESP_OKAY;
            res_rdata[data_index] = sampled_hrdata;
            res_done_time[data_index] = $realtime;
            if (counted_write(data_index) && !sampled_hresp) begin
              bench::write_done(req_addr[data_index], req_wdata[data_index]);
            end
            bench::inflight_valid = 1'b0;
            error_first = 1'b0;
            data_index = -1;
            edges = 0;
          end
          else begin
            if (error_first) begin
              bench::fail($sformatf("ERROR response at %03h longer than two cycles", req_addr[data_index]));
            end
            error_first = sampled_hresp;
          end
        end

        // address phase
        if (bus_ready && address_index < request_count) begin
          data_index = address_index;
          res_addr_time[data_index] = $realtime;
          address_index++;
          drive_address(address_index);
          ahb_hwdata = req_write[data_index] ? req_wdata[data_index] : bench::random32();
          if (req_select[data_index]) begin
            foreign_active = 1'b0;
            if (counted_write(data_index)) begin
              bench::inflight_valid = 1'b1;
              bench::inflight_addr = req_addr[data_index];
              bench::inflight_data = req_wdata[data_index];
            end
          end
          else begin
            foreign_left = req_foreign_waits[data_index];
            foreign_active = 1'b1;
            foreign_ready = foreign_left == 0;
          end
        end
        else if (data_index >= 0 && !req_select[data_index]) begin
          if (foreign_left > 0) begin
            foreign_left--;
          end
          foreign_ready = foreign_left == 0;
        end
        else if (data_index < 0) begin
          foreign_active = 1'b0;
        end

        if (edges > hang_limit) begin
          bench::fail($sformatf("AHB-Lite transfer at %03h hung", req_addr[data_index >= 0 ? data_index : 0]));
          for (int i = 0; i < request_count; i++) begin
            if (res_done_time[i] == 0.0) begin
              res_resp[i] = RESP_HANG;
            end
          end
          bench::inflight_valid = 1'b0;
          drive_address(request_count);
          break;
        end
      end
      foreign_active = 1'b0;
      ahb_start = 1'b0;
    end
  end

  longint last_bus_edge;

  task automatic ahb_run(input int count);
    request_count = count;
    ahb_start = 1'b1;
    wait (!ahb_start);
    last_bus_edge = cycle;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    set_request(0, 1'b1, addr, data);
    ahb_run(1);
    resp = res_resp[0];
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    set_request(0, 1'b0, addr, 32'b0);
    ahb_run(1);
    data = res_rdata[0];
    resp = res_resp[0];
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != RESP_OKAY) begin
      bench::fail($sformatf("write %08h to %03h answered %0d", data, addr, resp));
    end
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY) begin
      bench::fail($sformatf("read of %03h answered %0d", addr, resp));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected) begin
      bench::fail($sformatf("read of %03h gave %08h, expected %08h", addr, data, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    set_request(0, write, addr, bench::random32());
    req_size[0] = size;
    ahb_run(1);
    if (res_resp[0] != RESP_ERROR) begin
      bench::fail($sformatf("%s of %03h size %0d answered %0d, expected ERROR", write ? "write" : "read", addr, size,
                            res_resp[0]));
    end
  endtask

  // AHB-LITE CHECKS
  int hreset_edges_after;   // hclk edges since hresetn release
  logic error_cycle;
  logic bus_started;        // no check before the power-up reset has acted

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (ahb_hreadyout && bus_started) begin
        bench::fail("ahb_hreadyout high while hresetn is asserted");
      end
      hreset_edges_after = 0;
      error_cycle = 1'b0;
    end
    else begin
      if (hreset_edges_after < 1000) begin
        hreset_edges_after++;
      end
      if (hreset_edges_after <= 2 && ahb_hreadyout) begin
        bench::fail($sformatf("ahb_hreadyout high at hclk edge %0d after hresetn release", hreset_edges_after));
      end
      if (error_cycle && !(ahb_hresp && ahb_hreadyout)) begin
        bench::fail("second cycle of the ERROR response missing");
      end
      if (ahb_hresp && ahb_hreadyout && !error_cycle) begin
        bench::fail("ERROR response without its first cycle");
      end
      error_cycle = ahb_hresp && !ahb_hreadyout;
    end
  end

  // RESETS
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    bench::flush_core();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  // Polls until the core answers; every answer before must be the ERROR response.
  task automatic wait_core_ready();
    logic [31:0] data;
    int resp;
    int tries;
    tries = 0;
    forever begin
      ahb_read(REG_ID, data, resp);
      if (resp == RESP_OKAY) begin
        if (data !== ID_VALUE) begin
          bench::fail($sformatf("ID read %08h after reset", data));
        end
        break;
      end
      if (resp != RESP_ERROR) begin
        bench::fail($sformatf("ID read answered %0d while waiting for the core", resp));
      end
      tries++;
      if (tries > 200) begin
        bench::fail("core never answered after reset");
        break;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_time = $realtime;
    tvalid_reset_edges = TVALID_POWER_UP_EDGES;
    bench::flush_core();
    #50.3;
    hresetn = 1'b1;
    bus_started = 1'b1;
    #7.9;
    rst_n = 1'b1;
    tvalid_reset_edges = TVALID_RESET_EDGES;
    wait_core_ready();
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_edge(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_opened(input int id);
    while (!bench::ev_opened[id]) begin
      @(posedge clk);
    end
  endtask

  // Waits until every scheduled beat is in and every owed burst is out. Events that may have
  // been dropped are settled once the outputs have been quiet for a latency and more.
  task automatic drain(input int limit_cycles);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (links_quiet() && outputs_idle()) begin
        if (!bench::any_pending() && cycle - bench::last_input_edge > 40) begin
          break;
        end
        if (!bench::definite_pending() && cycle - bench::last_output_edge > 500 &&
            cycle - bench::last_input_edge > 500) begin
          break;
        end
      end
      if (cycle - start > limit_cycles) begin
        bench::fail("outputs did not drain");
        bench::pending_report();
        break;
      end
    end
    bench::settle_events();
  endtask

  // last link beat, output beat or bus transfer
  function automatic longint last_activity_edge();
    longint latest;
    latest = bench::last_input_edge > bench::last_output_edge ? bench::last_input_edge : bench::last_output_edge;
    return latest > last_bus_edge ? latest : last_bus_edge;
  endfunction

  // until links, outputs and bus have been quiet for the given number of cycles
  task automatic wait_quiet(input int gap);
    while (!links_quiet() || !outputs_idle() || ahb_start || cycle - last_activity_edge() < longint'(gap)) begin
      @(posedge clk);
    end
  endtask

  // until every owed burst is out, for events that must all come out
  task automatic wait_outputs_done();
    while (!links_quiet() || !outputs_idle() || bench::any_pending()) begin
      @(posedge clk);
    end
  endtask

  // COUNTERS
  task automatic check_counters(input string label);
    int low [3];
    int high [3];
    logic [11:0] addr [3];
    string names [3];
    addr = '{REG_ACCEPTED, REG_DROPPED, REG_FRAME_ERRORS};
    names = '{"ACCEPTED", "DROPPED", "FRAME_ERRORS"};
    bench::counter_bounds(low[0], high[0], low[1], high[1], low[2], high[2]);
    for (int i = 0; i < 3; i++) begin
      set_request(i, 1'b0, addr[i], 32'b0);
    end
    for (int k = 0; k < 4; k++) begin
      set_request(3 + k, 1'b0, REG_SENT0 + 12'(4 * k), 32'b0);
    end
    ahb_run(7);
    for (int i = 0; i < 3; i++) begin
      if (res_resp[i] != RESP_OKAY || int'(res_rdata[i]) < low[i] || int'(res_rdata[i]) > high[i]) begin
        bench::fail($sformatf("%s: %s %0d (response %0d), expected %0d to %0d", label, names[i], res_rdata[i],
                              res_resp[i], low[i], high[i]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (res_resp[3 + k] != RESP_OKAY || int'(res_rdata[3 + k]) != bench::sent_count[k]) begin
        bench::fail($sformatf("%s: SENT%0d %0d (response %0d), expected %0d", label, k, res_rdata[3 + k],
                              res_resp[3 + k], bench::sent_count[k]));
      end
    end
  endtask

  // CONFIGURATION AND GRID
  task automatic set_config(input event_config_t value);
    set_request(0, 1'b1, REG_CTRL, {31'b0, value.grid_sel});
    set_request(1, 1'b1, REG_SCALE, {16'b0, value.scale});
    set_request(2, 1'b1, REG_SHIFT, {28'b0, value.shift});
    ahb_run(3);
    for (int i = 0; i < 3; i++) begin
      if (res_resp[i] != RESP_OKAY) begin
        bench::fail($sformatf("configuration write to %03h answered %0d", req_addr[i], res_resp[i]));
      end
    end
  endtask

  // unused upper bits carry junk
  task automatic load_grid(input grid_t grid);
    for (int block = 0; block < 256; block += MAX_REQUESTS) begin
      for (int i = 0; i < MAX_REQUESTS; i++) begin
        set_request(i, 1'b1, REG_GRID + 12'(4 * (block + i)), bench::random32() & 32'hffe00000 | 32'(grid[block + i]));
      end
      ahb_run(MAX_REQUESTS);
      for (int i = 0; i < MAX_REQUESTS; i++) begin
        if (res_resp[i] != RESP_OKAY) begin
          bench::fail($sformatf("grid write to %03h answered %0d", req_addr[i], res_resp[i]));
        end
      end
    end
  endtask

  // common start: both grids from the vector file
  event_config_t base_config;

  task automatic start_common();
    power_up();
    load_grid(bench::file_grid);
    bench::measure_grid(bench::file_grid);
    base_config.grid_sel = 1'b0;
    base_config.scale = bench::typical_scale(bench::file_grid);
    base_config.shift = bench::worst_case_shift(bench::file_grid);
    set_config(base_config);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int ids [LOAD_EVENTS + LATE_EVENTS];
    int offsets [4];
    int first_offsets [4];
    longint spacing;
    longint spacing_min;
    longint spacing_max;
    longint base;
    int worst;
    int latency_max;
    longint first_done;
    longint last_done;
    real occupancy_sum;
    int occupancy_count;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    logic [31:0] dropped;
    watchdog_ns = 200000.0;
    start_common();

    // Full load, every fourth event with worst-case tiles on one side. The last event of the
    // load repeats the first, so that the mean spacing is not biased by their latencies.
    base = cycle + 20;
    worst = 0;
    for (int i = 0; i < LOAD_EVENTS + LATE_EVENTS; i++) begin
      if (i == LOAD_EVENTS) begin
        wait_opened(ids[4]);
        load_start = bench::ev_open_time[ids[4]];
        wait_opened(ids[LOAD_EVENTS - 1]);
        load_end = bench::ev_open_time[ids[LOAD_EVENTS - 1]];
        drain(4000);

        // idle window
        wait_cycles(10);
        idle_start = $realtime;
        wait_cycles(2000);
        idle_end = $realtime;
        if (cycle - bench::last_input_edge < 2000 || cycle - bench::last_output_edge < 2000) begin
          bench::fail("idle window was not idle");
        end
        base = cycle + 50;
      end
      ids[i] = bench::new_event(KIND_ACCEPT);
      if (i == LOAD_EVENTS - 1) begin
        bench::ev_input[ids[i]] = bench::ev_input[ids[0]];
        offsets = first_offsets;
      end
      else if (i % 4 == 2) begin
        worst += bench::make_worst_event(ids[i], (i / 4) % 2, bench::shadow_config, bench::shadow_grid);
        bench::random_offsets(4, offsets);
      end
      else begin
        bench::make_random_event(ids[i]);
        bench::random_offsets(4, offsets);
      end
      if (i == 0) begin
        first_offsets = offsets;
      end
      bench::schedule_event(ids[i], base, offsets);
      bench::ev_timed[ids[i]] = 1'b1;
      base += EVENT_PERIOD;
    end
    drain(4000);
    check_counters("workload");
    read_ok(REG_DROPPED, dropped);

    // figures
    latency_max = 0;
    for (int i = 0; i < LOAD_EVENTS + LATE_EVENTS; i++) begin
      if (bench::ev_latency[ids[i]] > latency_max) begin
        latency_max = bench::ev_latency[ids[i]];
      end
    end
    first_done = bench::ev_out_last_edge[ids[0]];
    last_done = bench::ev_out_last_edge[ids[LOAD_EVENTS - 1]];
    spacing_min = 1000000;
    spacing_max = 0;
    for (int i = 1; i < LOAD_EVENTS; i++) begin
      spacing = bench::ev_out_last_edge[ids[i]] - bench::ev_out_last_edge[ids[i - 1]];
      spacing_min = spacing < spacing_min ? spacing : spacing_min;
      spacing_max = spacing > spacing_max ? spacing : spacing_max;
    end

    // occupancy is the planned one from the model's iteration counts, not measured in the tiles
    occupancy_sum = 0.0;
    occupancy_count = 0;
    for (int i = 0; i < LOAD_EVENTS; i++) begin
      for (int region = 0; region < 8; region++) begin
        occupancy_sum += real'(model::planned_occupancy(bench::num_ghosts, bench::ev_iterations[ids[i]][region]));
        occupancy_count++;
      end
    end
    $display("workload: %0d events, %0d worst-case tiles at %0d iterations, scale %04h, shift %0d, gaps in bursts %0d",
             LOAD_EVENTS + LATE_EVENTS, worst, bench::num_ghosts + 15, base_config.scale, base_config.shift, gap_count);
    $display("workload: completed events %0d to %0d cycles apart", spacing_min, spacing_max);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE event_interval_cycles %0.1f", real'(last_done - first_done) / real'(LOAD_EVENTS - 1));
    $display("FIGURE events_dropped %0d", dropped);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE mean_tile_occupancy_cycles %0.1f", occupancy_sum / real'(occupancy_count));
    if (worst == 0) begin
      bench::fail("no worst-case tile in the workload");
    end
  endtask

  // TEST: STALLS
  // random sink stalls, skews and configuration changes between events
  task automatic test_stalls();
    int id;
    longint base;
    watchdog_ns = 200000.0;
    start_common();
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_percent[k] = 20 + 20 * k;
    end
    base = cycle + 20;
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 5) begin
        set_config(bench::random_config());
        base = cycle + 10 > base ? cycle + 10 : base;
      end
      id = bench::send_event(KIND_ACCEPT, base, 4, i % 5 == 3, i % 2);
      base += EVENT_PERIOD;
      wait_opened(id);
      if (i % 8 == 7) begin
        for (int k = 0; k < 4; k++) begin
          ready_mode[k] = bench::random_range(0, 3) == 0 ? READY_LOW : READY_RANDOM;
        end
      end
      if (i % 8 == 0) begin
        for (int k = 0; k < 4; k++) begin
          ready_mode[k] = READY_RANDOM;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RANDOM;
    end
    drain(20000);
    check_counters("stalls");
  endtask

  // TEST: CONFIGURATIONS
  // a new scale, shift and grid before every event, with the link timing of the workload
  task automatic test_configs();
    int id;
    longint base;
    int offsets [4];
    event_config_t value;
    watchdog_ns = 100000.0;
    start_common();
    base = cycle + 20;
    for (int i = 0; i < 48; i++) begin
      set_config(bench::wide_config());
      base = cycle + 4 > base ? cycle + 4 : base;
      id = bench::send_event(KIND_ACCEPT, base, 4, i % 6 == 5, i % 2);
      bench::ev_timed[id] = 1'b1;
      base += EVENT_PERIOD;
      wait_opened(id);
    end
    drain(4000);

    // far candidates and ghosts in opposite corners, at shifts that keep sums above 2^16 in range
    value.grid_sel = ~bench::shadow_config.grid_sel;
    load_grid(bench::far_grid(bench::shadow_grid, int'(value.grid_sel)));
    value.scale = base_config.scale;
    base = cycle + 20;
    for (int i = 0; i < 8; i++) begin
      value.shift = 4'(11 + i % 3);
      set_config(value);
      base = cycle + 4 > base ? cycle + 4 : base;
      id = bench::new_event(KIND_ACCEPT);
      bench::make_far_event(id);
      bench::random_offsets(4, offsets);
      bench::schedule_event(id, base, offsets);
      bench::ev_timed[id] = 1'b1;
      base += EVENT_PERIOD;
      wait_opened(id);
    end
    drain(4000);
    check_counters("configs");
  endtask

  // TEST: VECTORS
  task automatic test_vectors();
    int id;
    int mismatches;
    longint base;
    int offsets [4];
    watchdog_ns = 40000.0 + 1000.0 * real'(bench::vector_events);
    mismatches = bench::check_model_against_vectors();
    $display("bench model against the reference vectors: %0d mismatches in %0d events", mismatches,
             bench::vector_events);
    power_up();
    load_grid(bench::file_grid);
    base = cycle + 20;
    for (int e = 0; e < bench::vector_events; e++) begin
      set_config(bench::vector_config(e));
      id = bench::vector_event(e);
      base = cycle + 4 > base ? cycle + 4 : base;
      bench::random_offsets(e % 5, offsets);
      bench::schedule_event(id, base, offsets);
      base += EVENT_PERIOD;
      wait_opened(id);
      if (bench::shadow_config != bench::vector_config(e)) begin
        bench::fail($sformatf("vector event %0d opened before its configuration landed", e));
      end
    end
    drain(4000);
    check_counters("vectors");
  endtask

  // TEST: RESET SKEW
  // The core reset is released in each cycle of an event with four cycles of link skew, from before
  // its first beat to after its last. Nothing then reaches the design until the next event, a quiet
  // gap far longer than the root gate takes to close, so the receivers must have armed on their own.
  task automatic test_reset_skew();
    int id;
    int straddled;
    longint base;
    longint follow_end;
    int offsets [4];
    int swap;
    int pick;
    watchdog_ns = 150000.0;
    start_common();
    id = bench::send_event(KIND_ACCEPT, cycle + 10, 4, 1'b0, 0);
    drain(2000);
    for (int release_offset = -3; release_offset <= 20; release_offset++) begin
      core_reset_assert();
      #(RESET_MIN_NS + 3.7);

      // straddled event, links in random order
      straddled = bench::new_event(KIND_MAYBE);
      bench::ev_absent_dropped_max[straddled] = 1;
      bench::ev_absent_frame_max[straddled] = 1;
      bench::ev_absent_accepted_max[straddled] = 1;
      bench::make_random_event(straddled);
      offsets = '{0, 1, 3, 4};
      for (int k = 3; k > 0; k--) begin
        pick = bench::random_range(0, k);
        swap = offsets[k];
        offsets[k] = offsets[pick];
        offsets[pick] = swap;
      end
      base = cycle + 8;
      bench::schedule_event(straddled, base, offsets);

      // On odd cycles three more events follow back to back, so that the links stay busy long after
      // the reset has settled, and the receivers can only arm once the links fall idle.
      follow_end = base + 20;
      if (release_offset >= 0 && release_offset % 2 == 1) begin
        for (int i = 1; i <= 3; i++) begin
          id = bench::new_event(KIND_DISCARD);
          bench::make_random_event(id);
          for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 16; b++) begin
              bench::push_beat(k, base + longint'(offsets[k] + 16 * i + b), bench::ev_input[id][16 * k + b], b == 15,
                               id, b == 0);
            end
          end
        end
        follow_end = base + 68;
      end
      wait_edge(base + longint'(release_offset));
      #(period_ns * 0.37);
      core_reset_release();

      // first event after the quiet gap, on the configuration that the reset left
      id = bench::send_event(KIND_ACCEPT, base + EVENT_PERIOD, 4, 1'b0, 0);
      bench::ev_timed[id] = 1'b1;
      wait_opened(id);
      if (last_bus_edge > base || bench::ev_open_edge[id] - follow_end < QUIET_GAP) begin
        bench::fail("reset skew: the event after the reset did not follow a quiet gap");
      end
      drain(3000);

      // then the bus, a new configuration and another event
      wait_core_ready();
      set_config(bench::random_config());
      id = bench::send_event(KIND_ACCEPT, cycle + 20, 4, release_offset % 3 == 0, release_offset % 2);
      drain(3000);
      if (bench::ev_seen_count[straddled] == 4) begin
        $display("reset released at cycle %0d of the event: straddled event accepted", release_offset);
      end
      else begin
        $display("reset released at cycle %0d of the event: straddled event not accepted", release_offset);
      end
      check_counters($sformatf("reset at event cycle %0d", release_offset));
    end
  endtask

  // TEST: OVERFLOW
  task automatic test_overflow();
    int ids [STALLED_EVENTS];
    int offsets [4];
    int id;
    longint base;
    int first_absent;
    logic [31:0] dropped;
    event_config_t value;
    watchdog_ns = 150000.0;
    start_common();
    ready_mode[0] = READY_LOW;
    base = cycle + 20;
    for (int i = 0; i < STALLED_EVENTS; i++) begin
      ids[i] = bench::new_event(i < 16 ? KIND_ACCEPT : KIND_MAYBE);
      if (i >= 16) begin
        bench::ev_absent_dropped_min[ids[i]] = 1;
        bench::ev_absent_dropped_max[ids[i]] = 1;
      end
      bench::make_random_event(ids[i]);
      bench::random_offsets(4, offsets);
      bench::schedule_event(ids[i], base, offsets);
      base += EVENT_PERIOD;
      wait_opened(ids[i]);

      // configuration changes between events that wait behind output 0
      if (i == 20 || i == 22) begin
        value = bench::random_config();
        value.grid_sel = ~bench::shadow_config.grid_sel;
        set_config(value);
      end
    end
    wait_cycles(400);
    read_ok(REG_DROPPED, dropped);
    if (dropped == 0) begin
      bench::fail("no event dropped while output 0 was held off");
    end
    ready_mode[0] = READY_HIGH;

    // More events while row 0 works off its backlog. Each pair is 40 cycles apart, so that the
    // second waits at the head of rows 1 to 3 while row 0 starts its own older events.
    base = cycle + 10;
    for (int i = 0; i < 8; i++) begin
      id = bench::new_event(KIND_MAYBE);
      bench::ev_absent_dropped_min[id] = 1;
      bench::ev_absent_dropped_max[id] = 1;
      if (i % 2 == 0) begin
        void'(bench::make_worst_event(id, (i / 2) % 2, bench::shadow_config, bench::shadow_grid));
      end
      else begin
        bench::make_random_event(id);
      end
      bench::random_offsets(4, offsets);
      bench::schedule_event(id, base + longint'((i / 2) * 2 * EVENT_PERIOD + (i % 2) * 40), offsets);
    end
    drain(30000);

    // dropped events form the tail of the stall
    first_absent = STALLED_EVENTS;
    for (int i = 0; i < STALLED_EVENTS; i++) begin
      if (bench::ev_seen_count[ids[i]] == 0 && first_absent == STALLED_EVENTS) begin
        first_absent = i;
      end
      if (first_absent < i && bench::ev_seen_count[ids[i]] != 0) begin
        bench::fail($sformatf("event %0d accepted after event %0d was dropped with output 0 still held", i,
                              first_absent));
      end
    end
    $display("overflow: %0d events accepted with output 0 held off, %0d dropped", first_absent,
             STALLED_EVENTS - first_absent);
    for (int i = 20; i <= 23; i++) begin
      if (bench::ev_seen_count[ids[i]] != 4) begin
        bench::fail($sformatf("event %0d, waiting behind output 0 across a configuration change, was dropped", i));
      end
    end
    check_counters("overflow");

    // traffic after the stall
    base = cycle + 20;
    for (int i = 0; i < 3; i++) begin
      id = bench::send_event(KIND_ACCEPT, base, 4, i == 1, 1);
      base += EVENT_PERIOD;
    end
    drain(3000);
    check_counters("after overflow");
  endtask

  // TEST: GRID
  realtime write_duration;

  task automatic test_grid();
    int id;
    longint base;
    int offsets [4];
    int region;
    int ghost;
    int index;
    int straddles;
    logic [20:0] word;
    logic [11:0] addr;
    logic [31:0] data;
    event_config_t value;
    watchdog_ns = 150000.0;

    // grid loaded after power-up, then the first event
    start_common();
    set_request(0, 1'b1, REG_CTRL, 32'b0);
    ahb_run(1);
    write_duration = res_done_time[0] - res_addr_time[0];
    id = bench::send_event(KIND_ACCEPT, cycle + 10, 4, 1'b0, 0);
    bench::ev_timed[id] = 1'b1;
    drain(2000);

    // GRID_SEL, selected-grid and unselected-grid writes in each phase of an event
    straddles = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 5; phase++) begin
        base = cycle + 400;
        id = bench::new_event(KIND_ACCEPT);
        bench::make_random_event(id);
        bench::random_offsets(4, offsets);
        bench::ev_timed[id] = 1'b1;
        region = bench::random_range(0, 7);
        ghost = bench::random_range(0, bench::num_ghosts - 1);
        index = 64 * (region / 2) + 32 * (region % 2) + 16 * int'(bench::shadow_config.grid_sel ^ (kind == 2)) + ghost;
        word = {5'd31, model::candidate_word(bench::ev_input[id], region, 0)[29:14]};
        if (word == bench::shadow_grid[index]) begin
          word[20:16] = 5'd7;
        end
        if (kind == 0) begin
          addr = REG_CTRL;
          data = {31'b0, ~bench::shadow_config.grid_sel};
        end
        else begin
          addr = REG_GRID + 12'(4 * index);
          data = {11'b0, word};
        end
        bench::schedule_event(id, base, offsets);
        case (phase)
          // completes well before the first beat
          0: begin
            wait_edge(base - 150);
            write_ok(addr, data);
          end
          // address phase before the first beat, completion after
          1: begin
            wait_edge(base - longint'(0.6 * write_duration / period_ns));
            write_ok(addr, data);
          end
          // during the first beats
          2: begin
            wait_edge(base + 3);
            write_ok(addr, data);
          end
          // during tile processing, after a bus read during the ghost reads
          3: begin
            wait_edge(base + 1);
            read_expect(REG_GRID + 12'(4 * index), {11'b0, bench::shadow_grid[index]});
            wait_edge(base + 120);
            write_ok(addr, data);
          end
          // after the event
          default: begin
            wait_opened(id);
            drain(2000);
            write_ok(addr, data);
          end
        endcase
        wait_opened(id);
        if (bench::ev_variants[id] == 2) begin
          straddles++;
        end
        drain(2000);
        $display("grid: write kind %0d phase %0d at %0.1f to %0.1f ns, event %0d opened at %0.1f ns, %0d outcomes",
                 kind, phase, res_addr_time[0], res_done_time[0], id, bench::ev_open_time[id], bench::ev_variants[id]);
      end
    end
    if (straddles == 0) begin
      bench::fail("no grid or GRID_SEL write straddled an event's open");
    end
    check_counters("grid phases");

    // first event after a core reset keeps the grid
    core_reset_assert();
    #(RESET_MIN_NS + 11.3);
    core_reset_release();
    wait_core_ready();
    value = base_config;
    value.grid_sel = 1'b1;
    set_config(value);
    id = bench::send_event(KIND_ACCEPT, cycle + 20, 4, 1'b0, 0);
    bench::ev_timed[id] = 1'b1;
    drain(2000);
    check_counters("first event after core reset");
  endtask

  // TEST: FRAMING
  // ACCEPTED, DROPPED, FRAME_ERRORS and SENT0 to SENT3
  task automatic read_counts(output logic [31:0] values [7]);
    for (int i = 0; i < 7; i++) begin
      set_request(i, 1'b0, REG_ACCEPTED + 12'(4 * i), 32'b0);
    end
    ahb_run(7);
    for (int i = 0; i < 7; i++) begin
      if (res_resp[i] != RESP_OKAY) begin
        bench::fail($sformatf("read of %03h answered %0d", req_addr[i], res_resp[i]));
      end
      values[i] = res_rdata[i];
    end
  endtask

  // Counter steps over one case: the owed event out on every output, or none if owed_id is -1, and
  // one drop with a framing error if dropped is 1. ACCEPTED may count a frame-errored event too.
  task automatic check_case_counts(input string label, input logic [31:0] counts_before [7], input int owed_id,
                                   input int dropped);
    logic [31:0] counts_after [7];
    int steps [7];
    int seen;
    int sent;
    logic wrong;
    seen = owed_id >= 0 ? bench::ev_seen_count[owed_id] : 0;
    sent = owed_id >= 0 ? 1 : 0;
    read_counts(counts_after);
    for (int i = 0; i < 7; i++) begin
      steps[i] = int'(counts_after[i] - counts_before[i]);
    end
    wrong = seen != 4 * sent || steps[0] < sent || steps[0] > sent + dropped || steps[1] != dropped ||
            steps[2] != dropped;
    for (int k = 0; k < 4; k++) begin
      wrong |= steps[3 + k] != sent;
    end
    if (wrong) begin
      bench::fail({$sformatf("%s: event out on %0d of 4 outputs, ACCEPTED +%0d, DROPPED +%0d, FRAME_ERRORS +%0d, ",
                             label, seen, steps[0], steps[1], steps[2]),
                   $sformatf("SENT +%0d +%0d +%0d +%0d; expected %0d of 4, ACCEPTED +%0d to +%0d, ", steps[3],
                             steps[4], steps[5], steps[6], 4 * sent, sent, sent + dropped),
                   $sformatf("DROPPED and FRAME_ERRORS +%0d, SENT +%0d", dropped, sent)});
    end

    // reported above, so no longer owed
    if (seen != 4 * sent) begin
      bench::ev_kind[owed_id] = KIND_MAYBE;
      bench::settle_events();
    end
  endtask

  // until the event is out on every output or can no longer be
  task automatic wait_delivered(input int id, input longint deadline);
    while (bench::ev_seen_count[id] < 4 && cycle < deadline) begin
      @(posedge clk);
    end
    wait_quiet(40);
  endtask

  // The last link's 16th beat exactly 32 cycles after the opening is in time, and 33 cycles after
  // it is a framing error. The late link either runs back to back and holds its 16th beat, or
  // sends every other cycle.
  task automatic framing_last_beat_deadline();
    int id;
    int link;
    int late;
    logic spaced;
    longint base;
    longint due;
    int offsets [4];
    string label;
    logic [31:0] counts_before [7];
    for (int step = 0; step < 4; step++) begin
      late = 32 + step % 2;
      spaced = step >= 2;
      link = (step + 2) % 4;
      wait_quiet(40);
      read_counts(counts_before);
      base = cycle + 20;
      id = bench::new_event(late == 32 ? KIND_ACCEPT : KIND_DROP);
      if (late != 32) begin
        bench::mark_frame_error(id);
      end
      bench::make_random_event(id);
      bench::random_offsets(4, offsets);
      offsets[(link + 1) % 4] = 0;
      offsets[link] = spaced ? late - 30 : bench::random_range(0, 4);
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++) begin
          due = base + longint'(offsets[k] + b);
          if (k == link && spaced) begin
            due = base + longint'(offsets[k] + 2 * b);
          end
          else if (k == link && b == 15) begin
            due = base + longint'(late);
          end
          bench::push_beat(k, due, bench::ev_input[id][16 * k + b], b == 15, id, b == 0);
        end
      end
      wait_delivered(id, base + LATENCY_LIMIT + 100);
      label = $sformatf("framing: link %0d gives its 16th beat %0d cycles after the opening", link, late);
      if (spaced) begin
        label = {label, ", beats every other cycle"};
      end
      check_case_counts(label, counts_before, late == 32 ? id : -1, late == 32 ? 0 : 1);
    end
  endtask

  // One link stops short without TLAST while the other three complete. The event is dropped 32
  // cycles after it opened, the receivers arm again in the silence, and the next event is accepted.
  task automatic framing_short_links();
    int id;
    int next_id;
    int link;
    int beats;
    longint base;
    int offsets [4];
    logic [31:0] status;
    logic [31:0] counts_before [7];
    for (int step = 0; step < 17; step++) begin
      link = step % 4;
      beats = step < 15 ? step + 1 : (step == 15 ? 15 : 1);
      wait_quiet(40);
      read_counts(counts_before);
      base = cycle + 20;
      id = bench::new_event(KIND_DROP);
      bench::mark_frame_error(id);
      bench::make_random_event(id);
      bench::random_offsets(4, offsets);
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++) begin
          if (k != link || b < beats) begin
            bench::push_beat(k, base + longint'(offsets[k] + b), bench::ev_input[id][16 * k + b], b == 15, id,
                             b == 0);
          end
        end
      end

      // silence
      wait_edge(base + 120);
      read_ok(REG_STATUS, status);
      if (status != 32'd1) begin
        bench::fail($sformatf("framing: STATUS %08h in the silence after link %0d stopped after %0d of 16 beats",
                              status, link, beats));
      end

      // next event
      next_id = bench::send_event(KIND_ACCEPT, base + EVENT_PERIOD, 4, 1'b0, 0);
      bench::ev_timed[next_id] = 1'b1;
      wait_delivered(next_id, base + EVENT_PERIOD + LATENCY_LIMIT + 100);
      check_case_counts($sformatf("framing: link %0d stopped after %0d of 16 beats without TLAST, then the next event",
                                  link, beats), counts_before, next_id, 1);
    end
    check_counters("framing, late and short links");
  endtask

  task automatic test_framing();
    int id;
    longint base;
    int offsets [4];
    logic [31:0] status;
    beat_t data;
    logic last;
    longint due;
    logic send;
    watchdog_ns = 150000.0;
    start_common();
    base = cycle + 20;
    for (int error_case = 0; error_case < 8; error_case++) begin
      // good event before
      id = bench::send_event(KIND_ACCEPT, base, 4, 1'b0, 0);
      bench::ev_timed[id] = 1'b1;
      base += EVENT_PERIOD;

      // broken event
      id = bench::new_event(KIND_DROP);
      bench::mark_frame_error(id);
      bench::make_random_event(id);
      offsets = '{0, 1, 2, 3};
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++) begin
          send = 1'b1;
          due = base + longint'(offsets[k] + b);
          data = bench::ev_input[id][16 * k + b];
          last = b == 15;
          case (error_case)
            // link 2 loses beat 7, TLAST on its fifteenth beat
            0: begin
              send = !(k == 2 && b == 7);
              due = (k == 2 && b > 7) ? due - 1 : due;
            end
            // link 3 starts five cycles after link 0
            1: due = (k == 3) ? base + longint'(5 + b) : due;
            // link 1 without TLAST
            2: last = b == 15 && k != 1;
            // link 0 sends a seventeenth beat while link 3 is still busy
            3: ;
            // link 2 silent
            4: send = k != 2;
            // link 1 sends 17 beats, TLAST on the last
            5: last = b == 15 && k != 1;
            // link 3 has TLAST on its first beat too
            6: last = b == 15 || (k == 3 && b == 0);
            // link 0 ends on its fifteenth beat and then runs on with junk
            default: begin
              send = !(k == 0 && b == 15);
              last = (k == 0) ? b == 14 : b == 15;
            end
          endcase
          if (send) begin
            bench::push_beat(k, due, data, last, id, b == 0);
          end
        end
      end
      if (error_case == 3) begin
        bench::push_beat(0, base + 16, bench::ev_input[id][0], 1'b1, id, 1'b0);
      end
      if (error_case == 5) begin
        bench::push_beat(1, base + 17, bench::ev_input[id][16], 1'b1, id, 1'b0);
      end
      if (error_case == 7) begin
        for (int b = 15; b < 500; b++) begin
          bench::push_beat(0, base + longint'(b), {bench::random32(), bench::random32()}, b % 16 == 15, -1, 1'b0);
        end
        base += EVENT_PERIOD;

        // this event falls while the receivers are disarmed
        id = bench::new_event(KIND_DISCARD);
        bench::make_random_event(id);
        for (int k = 1; k < 4; k++) begin
          for (int b = 0; b < 16; b++) begin
            bench::push_beat(k, base + longint'(b), bench::ev_input[id][16 * k + b], b == 15, id, b == 0);
          end
        end
        wait_edge(base + 20);
        read_ok(REG_STATUS, status);
        if (status != 32'd0) begin
          bench::fail($sformatf("STATUS %08h while the receivers should be disarmed", status));
        end
      end
      base += EVENT_PERIOD;
      wait_edge(base - 100);
    end

    // good events after
    for (int i = 0; i < 3; i++) begin
      id = bench::send_event(KIND_ACCEPT, base, 4, i == 1, 0);
      bench::ev_timed[id] = 1'b1;
      base += EVENT_PERIOD;
    end
    drain(4000);
    read_ok(REG_STATUS, status);
    if (status != 32'd1) begin
      bench::fail($sformatf("STATUS %08h after the links went idle", status));
    end
    check_counters("framing");

    framing_last_beat_deadline();
    framing_short_links();
  endtask

  // TEST: AHB-LITE AND ITS RESETS
  task automatic check_register_map();
    logic [11:0] unmapped [8];
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_SCALE, 32'h0);
    read_expect(REG_SHIFT, 32'h0);
    read_expect(REG_STATUS, 32'h1);
    for (int i = 0; i < 7; i++) begin
      read_expect(REG_ACCEPTED + 12'(4 * i), 32'h0);
    end

    // unused bits
    write_ok(REG_CTRL, 32'hffffffff);
    read_expect(REG_CTRL, 32'h1);
    write_ok(REG_SCALE, 32'hffffffff);
    read_expect(REG_SCALE, 32'hffff);
    write_ok(REG_SHIFT, 32'hffffffff);
    read_expect(REG_SHIFT, 32'hf);
    write_ok(REG_CTRL, 32'h0);
    write_ok(REG_SCALE, 32'h1234);
    write_ok(REG_SHIFT, 32'h5);
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_SCALE, 32'h1234);
    read_expect(REG_SHIFT, 32'h5);
    write_ok(REG_GRID + 12'h3fc, 32'hffffffff);
    read_expect(REG_GRID + 12'h3fc, 32'h001fffff);
    write_ok(REG_GRID + 12'h3fc, {11'b0, bench::file_grid[255]});

    // read-only registers ignore writes
    write_ok(REG_ID, 32'h0);
    read_expect(REG_ID, ID_VALUE);
    for (int i = 0; i < 8; i++) begin
      write_ok(REG_STATUS + 12'(4 * i), 32'hffffffff);
    end
    read_expect(REG_STATUS, 32'h1);
    for (int i = 0; i < 7; i++) begin
      read_expect(REG_ACCEPTED + 12'(4 * i), 32'h0);
    end

    // unmapped addresses, some aliasing mapped ones
    unmapped = '{12'h030, 12'h044, 12'h104, 12'h208, 12'h3fc, 12'h804, 12'hc08, 12'hffc};
    for (int i = 0; i < 8; i++) begin
      expect_error(1'b1, unmapped[i], 3'd2);
      expect_error(1'b0, unmapped[i], 3'd2);
    end
    expect_error(1'b1, 12'hc00, 3'd2);
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_SCALE, 32'h1234);
    read_expect(REG_SHIFT, 32'h5);
    read_expect(REG_GRID, {11'b0, bench::file_grid[0]});

    // sizes other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, REG_SCALE, 3'(size));
        expect_error(1'b0, REG_SCALE, 3'(size));
        expect_error(1'b1, REG_GRID + 12'h10, 3'(size));
      end
    end
    read_expect(REG_SCALE, 32'h1234);
    read_expect(REG_GRID + 12'h10, {11'b0, bench::file_grid[4]});

    // IDLE, BUSY and unselected transfers change nothing
    set_request(0, 1'b1, REG_SCALE, 32'h4321);
    req_trans[0] = 2'b00;
    set_request(1, 1'b1, REG_SCALE, 32'h5555);
    req_select[1] = 1'b0;
    set_request(2, 1'b1, REG_SCALE, 32'h6666);
    req_trans[2] = 2'b01;
    ahb_run(3);
    if (res_resp[0] != RESP_OKAY || res_resp[2] != RESP_OKAY) begin
      bench::fail("IDLE or BUSY transfer was not answered OKAY");
    end
    read_expect(REG_SCALE, 32'h1234);

    // address phases held by another slave's wait states, then taken once
    set_request(0, 1'b1, 12'h000, 32'h0);
    req_select[0] = 1'b0;
    req_foreign_waits[0] = 3;
    set_request(1, 1'b1, REG_SCALE, 32'h2222);
    set_request(2, 1'b0, REG_SCALE, 32'h0);
    set_request(3, 1'b0, 12'h000, 32'h0);
    req_select[3] = 1'b0;
    req_foreign_waits[3] = 2;
    set_request(4, 1'b0, REG_SHIFT, 32'h0);
    ahb_run(5);
    if (res_resp[1] != RESP_OKAY || res_resp[2] != RESP_OKAY || res_rdata[2] !== 32'h2222 ||
        res_rdata[4] !== 32'h5) begin
      bench::fail($sformatf("transfers behind another slave's wait states: %0d %0d %08h %08h", res_resp[1],
                            res_resp[2], res_rdata[2], res_rdata[4]));
    end

    // back-to-back transfers with an ERROR among them
    set_request(0, 1'b1, REG_SCALE, 32'h0101);
    set_request(1, 1'b0, REG_SCALE, 32'h0);
    set_request(2, 1'b1, 12'h040, 32'h0);
    set_request(3, 1'b0, REG_SHIFT, 32'h0);
    set_request(4, 1'b1, REG_SHIFT, 32'h3);
    set_request(5, 1'b0, REG_SHIFT, 32'h0);
    ahb_run(6);
    if (res_rdata[1] !== 32'h0101 || res_resp[2] != RESP_ERROR || res_rdata[3] !== 32'h5 ||
        res_rdata[5] !== 32'h3) begin
      bench::fail($sformatf("pipelined transfers: %08h %0d %08h %08h", res_rdata[1], res_resp[2], res_rdata[3],
                            res_rdata[5]));
    end
  endtask

  // core reset during an access in flight, accesses during the reset, then across its end
  int access_outcomes [4];

  task automatic core_reset_during_access(input logic write, input real delay_ns);
    logic [31:0] value;
    realtime assert_time;
    int served;
    set_request(0, write, REG_SCALE, 32'h0abc);
    fork
      ahb_run(1);
      begin
        #(delay_ns);
        assert_time = $realtime;
        core_reset_assert();
      end
    join
    if (res_resp[0] == RESP_HANG) begin
      bench::fail("access hung across a core reset");
    end
    access_outcomes[res_resp[0]]++;
    if (res_resp[0] == RESP_OKAY && res_done_time[0] > assert_time + 6.0 * HCLK_HALF_NS + 0.5) begin
      bench::fail($sformatf("access ended OKAY %0.3f ns after the core reset", res_done_time[0] - assert_time));
    end
    if (res_resp[0] == RESP_OKAY && !write && res_rdata[0] !== 32'h0abc && res_rdata[0] !== 32'h0) begin
      bench::fail($sformatf("read across a core reset gave %08h", res_rdata[0]));
    end

    // accesses while the core is in reset
    #(RESET_MIN_NS);
    expect_error(1'b0, REG_ID, 3'd2);
    expect_error(1'b1, REG_SCALE, 3'd2);

    // back-to-back reads across the release: ERROR, then served, never ERROR again
    served = 0;
    fork
      begin
        #(7.3 + delay_ns / 3.0);
        core_reset_release();
      end
      begin
        for (int i = 0; i < 12; i++) begin
          set_request(0, 1'b0, REG_ID, 32'h0);
          ahb_run(1);
          if (res_resp[0] == RESP_OKAY) begin
            served++;
            if (res_rdata[0] !== ID_VALUE) begin
              bench::fail($sformatf("first read after the core reset gave %08h", res_rdata[0]));
            end
          end
          else if (served > 0) begin
            bench::fail("ERROR response after the core reset had cleared");
          end
        end
      end
    join
    if (served == 0) begin
      bench::fail("no access served after the core reset");
    end
    read_ok(REG_SCALE, value);
    if (value !== 32'h0 && !(write && value === 32'h0abc)) begin
      bench::fail($sformatf("SCALE %08h after a core reset", value));
    end
    write_ok(REG_SCALE, 32'h0abc);
  endtask

  // hresetn during an access in flight, then an access in the first cycle after release
  task automatic bus_reset_during_access(input logic write, input real delay_ns);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    read_ok(REG_SHIFT, previous);
    data = {28'b0, ~previous[3:0]};
    set_request(0, write, REG_SHIFT, data);
    fork
      ahb_run(1);
      begin
        #(delay_ns);
        hresetn = 1'b0;
      end
    join
    #(RESET_MIN_NS);
    hresetn = 1'b1;
    set_request(0, 1'b1, REG_SCALE, 32'h7e57);
    set_request(1, 1'b0, REG_SCALE, 32'h0);
    ahb_run(2);
    if (res_resp[0] != RESP_OKAY || res_resp[1] != RESP_OKAY || res_rdata[1] !== 32'h7e57) begin
      bench::fail($sformatf("access right after hresetn: %0d %0d %08h", res_resp[0], res_resp[1], res_rdata[1]));
    end
    read_ok(REG_SHIFT, value);
    if (value !== previous && !(write && value === data)) begin
      bench::fail($sformatf("SHIFT %08h after hresetn during an access, was %08h", value, previous));
    end
    bench::shadow_config.shift = value[3:0];
  endtask

  // hresetn falls a given time after the address phase (E0) of a write, while the master, being in
  // reset itself, drives IDLE and other write data. The write may land or not, but never with the
  // data seen during the reset.
  task automatic bus_reset_in_write(input string name, input logic [11:0] addr, input logic [31:0] mask,
                                    input logic [31:0] previous, input logic [31:0] data,
                                    input logic [31:0] reset_data, input real fall_ns, input real low_ns);
    logic [31:0] original;
    logic [31:0] value;
    logic taken;
    real first_ns;
    read_ok(addr, original);
    write_ok(addr, previous);

    // address phase
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);

    // data phase until hresetn falls
    first_ns = fall_ns < DRIVE_DELAY_NS ? fall_ns : DRIVE_DELAY_NS;
    #(first_ns);
    taken = sampled_hready;
    if (fall_ns > first_ns) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      #(fall_ns - first_ns);
    end

    // master in reset
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = reset_data;
    #(low_ns);
    hresetn = 1'b1;
    do begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
    end while (!sampled_hreadyout);

    read_ok(addr, value);
    if (!taken) begin
      bench::fail($sformatf("%s: address phase of the write not taken", name));
    end
    if ((value & mask) !== (previous & mask) && (value & mask) !== (data & mask)) begin
      bench::fail({$sformatf("%s reads %08h after hresetn fell %0.3f ns after the address phase of a write of ",
                             name, value, fall_ns),
                   $sformatf("%08h (was %08h, HWDATA %08h during the reset)", data & mask, previous & mask,
                             reset_data)});
    end
    write_ok(addr, original);
  endtask

  // SCALE, SHIFT and a grid word, with hresetn falling in the data phase or after it
  task automatic bus_resets_in_writes();
    real falls [12];
    logic [31:0] reset_data;
    falls = '{0.001, 0.07, 0.45, 1.3, 2.2, 3.1, 4.2, 4.99, 5.2, 6.6, 9.1, 12.4};
    for (int i = 0; i < 12; i++) begin
      for (int target = 0; target < 3; target++) begin
        reset_data = (i + target) % 2 == 0 ? 32'h0 : 32'h3c3c_f0f3;
        case (target)
          0: bus_reset_in_write("SCALE", REG_SCALE, 32'h0000_ffff, 32'h1234, 32'h9e37, reset_data, falls[i],
                                RESET_MIN_NS + real'(i % 4));
          1: bus_reset_in_write("SHIFT", REG_SHIFT, 32'h0000_000f, 32'h5, 32'h9, reset_data, falls[i],
                                RESET_MIN_NS + real'((i + 1) % 4));
          default: bus_reset_in_write("grid word 6cc", REG_GRID + 12'h2cc, 32'h001f_ffff, 32'h000a_5c3e,
                                      32'h001f_1961, reset_data, falls[i], RESET_MIN_NS + real'((i + 2) % 4));
        endcase
      end
    end
  endtask

  // ACCEPTED and SENT read while they count
  task automatic counters_while_counting();
    longint base;
    int id;
    int low;
    int high;
    int k;
    int reads;
    base = cycle + 20;
    for (int i = 0; i < 6; i++) begin
      id = bench::send_event(KIND_ACCEPT, base + longint'(i * EVENT_PERIOD), 4, 1'b0, 0);
    end
    reads = 0;
    while (!links_quiet() || bench::any_pending()) begin
      k = bench::random_range(0, 4);
      set_request(0, 1'b0, k == 4 ? REG_ACCEPTED : REG_SENT0 + 12'(4 * k), 32'h0);
      ahb_run(1);
      bench::counter_window(k, res_addr_time[0], res_done_time[0], 12.0 * period_ns, low, high);
      if (res_resp[0] != RESP_OKAY || int'(res_rdata[0]) < low || int'(res_rdata[0]) > high) begin
        bench::fail($sformatf("%s read %0d while counting, expected %0d to %0d", k == 4 ? "ACCEPTED" : "SENT",
                              res_rdata[0], low, high));
      end
      reads++;
    end
    $display("counters: %0d reads while counting", reads);
    drain(3000);
  endtask

  // hresetn while a grid write waits out its row's ghost reads, then an access right after
  task automatic bus_reset_during_held_write();
    longint base;
    int id;
    int index;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    for (int row = 0; row < 4; row++) begin
      index = 64 * row + (bench::shadow_config.grid_sel ? 0 : 16) + 5;
      read_ok(REG_GRID + 12'(4 * index), previous);
      data = previous ^ 32'h0001_0101;
      base = cycle + 30;
      id = bench::send_event(KIND_ACCEPT, base, 0, 1'b0, 0);
      wait_edge(base);
      set_request(0, 1'b1, REG_GRID + 12'(4 * index), data);
      fork
        ahb_run(1);
        begin
          #(6.0 + 2.7 * real'(row));
          hresetn = 1'b0;
          #(RESET_MIN_NS);
          hresetn = 1'b1;
        end
      join
      read_expect(REG_ID, ID_VALUE);
      read_ok(REG_GRID + 12'(4 * index), value);
      if (value !== previous && value !== data) begin
        bench::fail($sformatf("grid word %03h reads %08h after hresetn in its write, was %08h", index, value,
                              previous));
      end
      bench::shadow_grid[index] = value[20:0];
      drain(2000);
    end
  endtask

  // hresetn while a grid write is held, with the next access 0 to 3 hclk cycles after the slave is
  // ready again, so that it waits in the bridge until the core end has finished the abandoned write.
  // The core end then takes the access's address and data many hclk edges after its address phase,
  // which checks that the slave holds them across the crossing (the sign-off crossing check judges
  // structure, not the data's stability). The core clock runs at 6 ns here: at 888 ps the row's
  // ghost reads end before the slave is ready again after a 20 ns reset, the next access never
  // waits, and its fields are always taken within one hclk period of the request.
  localparam real HELD_PERIOD_NS = 6.0;

  task automatic bus_reset_access_behind_held_write();
    longint base;
    int id;
    int offset;
    int index;
    int word;
    logic read_first;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] neighbour;
    period_ns = HELD_PERIOD_NS;
    wait_cycles(2);
    for (int step = 0; step < 8; step++) begin
      offset = step % 4;
      read_first = step < 4;
      index = 64 * offset + (bench::shadow_config.grid_sel ? 0 : 16) + 7;
      word = 64 * ((offset + 1) % 4) + (bench::shadow_config.grid_sel ? 0 : 16) + 2 * step;
      read_ok(REG_GRID + 12'(4 * index), previous);
      data = previous ^ 32'h0001_0101;
      read_ok(REG_GRID + 12'(4 * (word ^ 1)), neighbour);

      // held write, with hresetn falling just after its request rises
      base = cycle + 20;
      id = bench::send_event(KIND_ACCEPT, base, 0, 1'b0, 0);
      wait_edge(base + 8);
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      set_request(0, 1'b1, REG_GRID + 12'(4 * index), data);
      fork
        ahb_run(1);
        begin
          #(3.0 * 2.0 * HCLK_HALF_NS + 1.0);
          hresetn = 1'b0;
          #(RESET_MIN_NS);
          hresetn = 1'b1;
        end
      join

      // next access, address phase at hclk edge 3 + offset after the release
      repeat (2 + offset) @(posedge hclk);
      #(DRIVE_DELAY_NS);
      if (read_first) begin
        set_request(0, 1'b0, REG_ID, 32'h0);
        set_request(1, 1'b0, REG_GRID + 12'(4 * (word ^ 1)), 32'h0);
        ahb_run(2);
        if (res_resp[0] != RESP_OKAY || res_rdata[0] !== ID_VALUE || res_rdata[1] !== neighbour) begin
          bench::fail({$sformatf("ID read %0d hclk cycles after hresetn behind a held write: %08h, response %0d, ",
                                 offset, res_rdata[0], res_resp[0]),
                       $sformatf("then grid word %03h reads %08h (was %08h)", word ^ 1, res_rdata[1], neighbour)});
        end
      end
      else begin
        set_request(0, 1'b1, REG_GRID + 12'(4 * word), ~neighbour & 32'h001f_ffff);
        set_request(1, 1'b0, REG_GRID + 12'(4 * word), 32'h0);
        set_request(2, 1'b0, REG_GRID + 12'(4 * (word ^ 1)), 32'h0);
        ahb_run(3);
        if (res_resp[0] != RESP_OKAY || res_rdata[1] !== (~neighbour & 32'h001f_ffff) ||
            res_rdata[2] !== neighbour) begin
          bench::fail({$sformatf("write of %08h to grid word %03h %0d hclk cycles after hresetn behind a held write: ",
                                 ~neighbour & 32'h001f_ffff, word, offset),
                       $sformatf("response %0d, word reads %08h, word %03h reads %08h (was %08h)", res_resp[0],
                                 res_rdata[1], word ^ 1, res_rdata[2], neighbour)});
        end
      end

      read_ok(REG_GRID + 12'(4 * index), value);
      if (value !== previous && value !== data) begin
        bench::fail($sformatf("grid word %03h reads %08h after hresetn in its held write, was %08h", index, value,
                              previous));
      end
      bench::shadow_grid[index] = value[20:0];
      drain(2000);
    end
    period_ns = clock_period();
    wait_cycles(2);
  endtask

  task automatic test_ahb_reset();
    watchdog_ns = 150000.0;
    power_up();
    load_grid(bench::file_grid);
    check_register_map();

    // core reset in each hclk cycle of a read and of a write
    set_request(0, 1'b0, REG_SCALE, 32'h0);
    ahb_run(1);
    write_duration = res_done_time[0] - res_addr_time[0] + 2.0 * HCLK_HALF_NS;
    access_outcomes = '{0, 0, 0, 0};
    for (real delay = 0.7; delay < write_duration + 4.0 * HCLK_HALF_NS; delay += 2.3) begin
      core_reset_during_access(1'b0, delay);
      core_reset_during_access(1'b1, delay + 1.1);
    end
    $display("accesses across a core reset: %0d OKAY, %0d ERROR", access_outcomes[RESP_OKAY],
             access_outcomes[RESP_ERROR]);

    // hresetn in each hclk cycle of an access, then an access in the first cycle after release
    for (int step = 0; step < 10; step++) begin
      bus_reset_during_access(step % 2 == 1, 0.9 + 2.9 * real'(step));
    end

    // hresetn in the data phase of a write, with other data on the bus
    bus_resets_in_writes();

    // counters while counting
    bench::measure_grid(bench::file_grid);
    base_config.grid_sel = 1'b0;
    base_config.scale = bench::typical_scale(bench::file_grid);
    base_config.shift = bench::worst_case_shift(bench::file_grid);
    set_config(base_config);
    counters_while_counting();
    bus_reset_during_held_write();
    bus_reset_access_behind_held_write();
    check_counters("ahb_reset");
  endtask

  // TEST: RESETS
  task automatic test_resets();
    longint base;
    int offsets [4];
    int outcomes [3][4];
    int id;
    int resp;
    int which;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] accepted_before;
    watchdog_ns = 200000.0;
    start_common();

    // core reset alone in mid-event
    base = cycle + 10;
    id = bench::send_event(KIND_ACCEPT, base, 4, 1'b0, 0);
    id = bench::send_event(KIND_ACCEPT, base + EVENT_PERIOD, 4, 1'b1, 1);
    wait_opened(id);
    wait_cycles(150);
    core_reset_assert();
    id = bench::new_event(KIND_DISCARD);
    bench::make_random_event(id);
    bench::random_offsets(0, offsets);
    bench::schedule_event(id, cycle + 4, offsets);
    #(RESET_MIN_NS);
    core_reset_release();
    wait_core_ready();
    set_config(base_config);
    base = cycle + 20;
    for (int i = 0; i < 2; i++) begin
      id = bench::send_event(KIND_ACCEPT, base + longint'(i * EVENT_PERIOD), 4, i == 1, 1);
    end
    drain(3000);
    check_counters("core reset alone");

    // hresetn alone in mid-traffic, with a read in flight
    read_ok(REG_ACCEPTED, accepted_before);
    base = cycle + 10;
    for (int i = 0; i < 3; i++) begin
      id = bench::send_event(KIND_ACCEPT, base + longint'(i * EVENT_PERIOD), 4, i == 1, 0);
    end
    wait_edge(base + EVENT_PERIOD + 30);
    fork
      begin
        set_request(0, 1'b0, REG_ACCEPTED, 32'h0);
        ahb_run(1);
      end
      begin
        #3.1;
        hresetn = 1'b0;
        #(RESET_MIN_NS);
        hresetn = 1'b1;
      end
    join
    read_ok(REG_ACCEPTED, value);
    if (value < accepted_before + 1) begin
      bench::fail($sformatf("ACCEPTED %0d after hresetn alone, was %0d before", value, accepted_before));
    end
    drain(3000);
    check_counters("hresetn alone");

    // both resets together in mid-traffic
    base = cycle + 10;
    for (int i = 0; i < 2; i++) begin
      id = bench::send_event(KIND_ACCEPT, base + longint'(i * EVENT_PERIOD), 4, 1'b0, 0);
    end
    wait_opened(id);
    wait_cycles(90);
    hresetn = 1'b0;
    core_reset_assert();
    #(RESET_MIN_NS);
    hresetn = 1'b1;
    core_reset_release();
    wait_core_ready();
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_SCALE, 32'h0);
    read_expect(REG_ACCEPTED, 32'h0);
    set_config(base_config);
    id = bench::send_event(KIND_ACCEPT, cycle + 20, 4, 1'b1, 1);
    drain(3000);
    check_counters("both resets");

    // from a random start state: traffic with stalls and bus reads, then both resets
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_percent[k] = bench::random_range(10, 90);
    end
    base = cycle + 10;
    for (int i = 0; i < 5; i++) begin
      id = bench::send_event(KIND_ACCEPT, base, 4, bench::random_range(0, 3) == 0, i % 2);
      base += longint'(bench::random_range(EVENT_PERIOD - 20, EVENT_PERIOD + 40));
    end
    repeat (30) begin
      ahb_read(12'(4 * bench::random_range(0, 11)), value, resp);
    end
    #(real'(bench::random_range(0, 400)) + 0.37);
    bench::cancel_future_events();
    if (bench::random_range(0, 1) == 0) begin
      hresetn = 1'b0;
      core_reset_assert();
      #(RESET_MIN_NS);
      core_reset_release();
      #(real'(bench::random_range(0, 3)));
      hresetn = 1'b1;
    end
    else begin
      core_reset_assert();
      hresetn = 1'b0;
      #(RESET_MIN_NS);
      hresetn = 1'b1;
      #(real'(bench::random_range(0, 3)));
      core_reset_release();
    end
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_HIGH;
    end
    while (!links_quiet()) begin
      @(posedge clk);
    end
    wait_cycles(40);
    wait_core_ready();
    for (int i = 0; i < 7; i++) begin
      read_expect(REG_ACCEPTED + 12'(4 * i), 32'h0);
    end
    set_config(base_config);
    id = bench::send_event(KIND_ACCEPT, cycle + 20, 4, 1'b0, 0);
    drain(3000);
    check_counters("random start");

    // each reset, and both, in each clk cycle of a write crossing the bridge
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        outcomes[i][j] = 0;
      end
    end
    for (int step = 0; step < 108; step++) begin
      which = step % 3;
      read_ok(REG_SCALE, value);
      data = value ^ 32'h0000_5a5a;
      set_request(0, 1'b1, REG_SCALE, data);
      fork
        ahb_run(1);
        begin
          #(0.45 + 0.3 * real'(step));
          if (which != 1) begin
            core_reset_assert();
          end
          if (which != 0) begin
            hresetn = 1'b0;
          end
          #(RESET_MIN_NS);
          if (which != 1) begin
            core_reset_release();
          end
          if (which != 0) begin
            hresetn = 1'b1;
          end
        end
      join
      if (res_resp[0] == RESP_HANG) begin
        bench::fail($sformatf("write hung with reset %0d at step %0d", which, step));
      end
      outcomes[which][res_resp[0]]++;
      wait_core_ready();
      read_ok(REG_SCALE, value);
      if (which == 1 && value !== data && value !== (data ^ 32'h0000_5a5a)) begin
        bench::fail($sformatf("SCALE %08h after hresetn in a write", value));
      end
      if (which != 1 && value !== data && value !== 32'h0) begin
        bench::fail($sformatf("SCALE %08h after core reset in a write", value));
      end
      bench::shadow_config.scale = value[15:0];
    end
    $display("write across core reset: %0d OKAY, %0d ERROR", outcomes[0][RESP_OKAY], outcomes[0][RESP_ERROR]);
    $display("write across hresetn: %0d OKAY, %0d abandoned", outcomes[1][RESP_OKAY], outcomes[1][RESP_ABORT]);
    $display("write across both resets: %0d OKAY, %0d ERROR, %0d abandoned", outcomes[2][RESP_OKAY],
             outcomes[2][RESP_ERROR], outcomes[2][RESP_ABORT]);
    set_config(base_config);
    id = bench::send_event(KIND_ACCEPT, cycle + 20, 4, 1'b0, 0);
    drain(3000);
    check_counters("resets in a crossing");
  endtask

  // TEST: IDLE
  // The core clock stops whenever nothing is in flight. Events, accesses and resets therefore arrive
  // here at every distance from the last activity, in each cycle of the root gate's closing and long
  // after it, with the link data still changing while TVALID is low.
  function automatic int counter_read_check(input int index, input logic [31:0] value);
    int low [3];
    int high [3];
    bench::counter_bounds(low[0], high[0], low[1], high[1], low[2], high[2]);
    if (index < 3) begin
      return int'(value) >= low[index] && int'(value) <= high[index];
    end
    return int'(value) == bench::sent_count[index - 3];
  endfunction

  // first beat a given number of cycles after the last output beat of the event before
  task automatic idle_wake_events();
    int gaps [22];
    int id;
    longint base;
    int shortest;
    gaps = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20, 24, 32, QUIET_GAP, 150, 300, 1000, 2000};
    shortest = 1000000;
    for (int i = 0; i < 22; i++) begin
      wait_outputs_done();
      base = bench::last_output_edge + longint'(gaps[i]);
      base = base < cycle + 2 ? cycle + 2 : base;
      shortest = int'(base - bench::last_output_edge) < shortest ? int'(base - bench::last_output_edge) : shortest;
      if (i % 7 == 3) begin
        for (int k = 0; k < 4; k++) begin
          ready_mode[k] = bench::random_range(0, 1) == 0 ? READY_RANDOM : READY_HIGH;
          ready_percent[k] = 60;
        end
      end
      else begin
        ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
      end
      id = bench::send_event(KIND_ACCEPT, base, i % 5, i % 6 == 4, i % 2);
      bench::ev_timed[id] = 1'b1;
    end
    ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
    drain(3000);
    $display("idle: 22 events after gaps of %0d to 2000 cycles from the last output beat", shortest);
  endtask

  // registers, counters and grid words, each access from a quiet gap
  task automatic idle_accesses();
    logic [31:0] value;
    logic [11:0] addr [7];
    int index;
    int id;
    event_config_t config_value;
    addr = '{REG_ACCEPTED, REG_DROPPED, REG_FRAME_ERRORS, REG_SENT0, REG_SENT0 + 12'h4, REG_SENT0 + 12'h8,
             REG_SENT0 + 12'hc};
    wait_quiet(QUIET_GAP);
    read_expect(REG_ID, ID_VALUE);
    wait_quiet(QUIET_GAP);
    read_expect(REG_CTRL, {31'b0, bench::shadow_config.grid_sel});
    wait_quiet(QUIET_GAP);
    read_expect(REG_SCALE, {16'b0, bench::shadow_config.scale});
    wait_quiet(QUIET_GAP);
    read_expect(REG_SHIFT, {28'b0, bench::shadow_config.shift});
    wait_quiet(QUIET_GAP);
    read_expect(REG_STATUS, 32'h1);
    for (int i = 0; i < 7; i++) begin
      wait_quiet(QUIET_GAP);
      read_ok(addr[i], value);
      if (counter_read_check(i, value) == 0) begin
        bench::fail($sformatf("counter %03h read %0d with the core clock stopped", addr[i], value));
      end
    end

    // grid words of both grids and a new configuration, then an event that uses them
    for (int i = 0; i < 8; i++) begin
      index = 64 * (i / 2) + 32 * bench::random_range(0, 1) + 16 * (i % 2);
      index += bench::random_range(0, bench::num_ghosts - 1);
      wait_quiet(QUIET_GAP);
      read_expect(REG_GRID + 12'(4 * index), {11'b0, bench::shadow_grid[index]});
      wait_quiet(QUIET_GAP);
      write_ok(REG_GRID + 12'(4 * index), {11'b0, bench::shadow_grid[index] ^ 21'h0a0505});
      wait_quiet(QUIET_GAP);
      read_expect(REG_GRID + 12'(4 * index), {11'b0, bench::shadow_grid[index]});
    end
    config_value = bench::random_config();
    wait_quiet(QUIET_GAP);
    write_ok(REG_SCALE, {16'b0, config_value.scale});
    wait_quiet(QUIET_GAP);
    write_ok(REG_SHIFT, {28'b0, config_value.shift});
    wait_quiet(QUIET_GAP);
    write_ok(REG_CTRL, {31'b0, ~bench::shadow_config.grid_sel});
    wait_quiet(QUIET_GAP);
    read_expect(REG_SCALE, {16'b0, config_value.scale});
    wait_quiet(QUIET_GAP);
    id = bench::send_event(KIND_ACCEPT, cycle + 2, 4, 1'b0, 0);
    bench::ev_timed[id] = 1'b1;
    drain(3000);

    // an access in each cycle of the root gate's closing, after an event and after an access
    for (int gap = 0; gap < 24; gap++) begin
      if (gap % 3 == 0) begin
        id = bench::send_event(KIND_ACCEPT, cycle + 4, 4, 1'b0, 0);
        wait_outputs_done();
      end
      wait_cycles(gap);
      case (gap % 4)
        0: read_expect(REG_SCALE, {16'b0, bench::shadow_config.scale});
        1: write_ok(REG_SHIFT, {28'b0, 4'(bench::random_range(2, 8))});
        2: begin
          index = bench::random_range(0, 255);
          read_expect(REG_GRID + 12'(4 * index), {11'b0, bench::shadow_grid[index]});
        end
        default: begin
          read_ok(addr[gap % 7], value);
          if (counter_read_check(gap % 7, value) == 0) begin
            bench::fail($sformatf("counter %03h read %0d as the core clock stopped", addr[gap % 7], value));
          end
        end
      endcase
    end
    wait_quiet(QUIET_GAP);
    id = bench::send_event(KIND_ACCEPT, cycle + 2, 4, 1'b1, 1);
    bench::ev_timed[id] = 1'b1;
    drain(3000);
    check_counters("accesses with the core clock stopped");
  endtask

  // core reset from a quiet gap, released with the links idle, then an event with no access between
  task automatic idle_core_resets();
    int delays [9];
    int id;
    longint release_edge;
    string outcome;
    delays = '{1, 3, 5, 7, 9, 12, 16, 40, 400};
    for (int i = 0; i < 9; i++) begin
      wait_quiet(QUIET_GAP);
      #(period_ns * (0.1 + 0.08 * real'(i)));
      core_reset_assert();
      #(RESET_MIN_NS + 0.7 * real'(i));
      core_reset_release();
      release_edge = cycle;

      // an access in the first cycle after the reset ends on every other pass
      if (i % 2 == 1) begin
        wait_core_ready();
        wait_quiet(QUIET_GAP);
      end

      // An event that starts before the reset has reached every unit may be discarded whole.
      id = bench::new_event(delays[i] < 12 && i % 2 == 0 ? KIND_MAYBE : KIND_ACCEPT);
      bench::ev_absent_dropped_max[id] = 1;
      bench::ev_absent_frame_max[id] = 1;
      bench::ev_absent_accepted_max[id] = 1;
      bench::make_random_event(id);
      bench::schedule_event(id, (i % 2 == 1 ? cycle : release_edge) + longint'(delays[i]) + 2, '{0, 1, 2, 3});
      drain(3000);
      outcome = bench::ev_seen_count[id] == 4 ? "accepted" : "not accepted";
      if (i % 2 == 1) begin
        $display("idle: core reset, an access, a quiet gap, then an event: %s", outcome);
      end
      else begin
        $display("idle: core reset, an event %0d cycles after its release: %s", delays[i] + 2, outcome);
      end
      if (i % 2 == 0) begin
        wait_core_ready();
      end
      wait_quiet(QUIET_GAP);
      set_config(base_config);
      wait_quiet(QUIET_GAP);
      id = bench::send_event(KIND_ACCEPT, cycle + 2, 4, i == 4, 0);
      bench::ev_timed[id] = 1'b1;
      drain(3000);
      check_counters($sformatf("core reset from a quiet gap, event %0d cycles after", delays[i]));
    end
  endtask

  // core reset with output TVALID held high, the root gate open
  task automatic open_gate_core_resets();
    int id;
    int held;
    for (int i = 0; i < 6; i++) begin
      held = bench::random_range(1, 15);
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = held[k] ? READY_LOW : READY_HIGH;
      end
      id = bench::send_event(KIND_MAYBE, cycle + 4, 4, 1'b0, 0);
      while (!((out_valid[0] && !out_ready[0]) || (out_valid[1] && !out_ready[1]) ||
               (out_valid[2] && !out_ready[2]) || (out_valid[3] && !out_ready[3]))) begin
        @(posedge clk);
      end
      wait_cycles(bench::random_range(0, 12));
      #(period_ns * (0.05 + 0.15 * real'(i)));
      core_reset_assert();
      #(RESET_MIN_NS);
      core_reset_release();
      ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
      wait_core_ready();
      set_config(base_config);
      id = bench::send_event(KIND_ACCEPT, cycle + 10, 4, 1'b0, 1);
      drain(3000);
      check_counters("core reset with output TVALID high");
    end
    $display("idle: output TVALID low at most %0d clk edges after rst_n fell", tvalid_reset_seen);
  endtask

  // hresetn alone from a quiet gap, an access in the first cycle after it, then an event
  task automatic idle_bus_resets();
    int id;
    for (int i = 0; i < 4; i++) begin
      wait_quiet(QUIET_GAP);
      #(0.9 + 1.3 * real'(i));
      hresetn = 1'b0;
      #(RESET_MIN_NS + 1.1 * real'(i));
      hresetn = 1'b1;
      if (i % 2 == 0) begin
        set_request(0, 1'b0, REG_SCALE, 32'h0);
        set_request(1, 1'b0, REG_CTRL, 32'h0);
        ahb_run(2);
        if (res_resp[0] != RESP_OKAY || res_resp[1] != RESP_OKAY ||
            res_rdata[0] !== {16'b0, bench::shadow_config.scale} ||
            res_rdata[1] !== {31'b0, bench::shadow_config.grid_sel}) begin
          bench::fail($sformatf("access right after hresetn from a quiet gap: %0d %0d %08h %08h", res_resp[0],
                                res_resp[1], res_rdata[0], res_rdata[1]));
        end
        wait_quiet(QUIET_GAP);
      end
      id = bench::send_event(KIND_ACCEPT, cycle + 3 + longint'(i), 4, 1'b0, 1);
      bench::ev_timed[id] = 1'b1;
      drain(3000);
    end

    // both resets from a quiet gap, then an event before any access
    wait_quiet(QUIET_GAP);
    #(0.45);
    hresetn = 1'b0;
    core_reset_assert();
    #(RESET_MIN_NS);
    core_reset_release();
    #(1.3);
    hresetn = 1'b1;
    wait_quiet(QUIET_GAP);
    id = bench::send_event(KIND_ACCEPT, cycle + 2, 4, 1'b0, 0);
    bench::ev_timed[id] = 1'b1;
    drain(3000);
    wait_core_ready();
    check_counters("resets from a quiet gap");
  endtask

  // An output held off long after the rest of the design has gone quiet, then freed, or served a
  // beat at a time with long waits between.
  task automatic idle_held_outputs();
    int id;
    int held;
    for (int i = 0; i < 6; i++) begin
      held = i < 4 ? 1 << i : bench::random_range(1, 15);
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = held[k] ? READY_LOW : READY_HIGH;
      end
      id = bench::send_event(KIND_ACCEPT, cycle + 4, 4, i == 5, 0);
      while (!(held[0] && out_valid[0] || held[1] && out_valid[1] || held[2] && out_valid[2] ||
               held[3] && out_valid[3])) begin
        @(posedge clk);
      end
      wait_cycles(QUIET_GAP + bench::random_range(0, 200));
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = held[k] && i >= 4 ? READY_RANDOM : READY_HIGH;
        ready_percent[k] = 3;
      end
      drain(4000);
      ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
    end
    check_counters("outputs held off with the rest quiet");
  endtask

  task automatic test_idle();
    watchdog_ns = 150000.0;
    start_common();
    idle_wake_events();
    idle_held_outputs();
    idle_accesses();
    idle_core_resets();
    open_gate_core_resets();
    idle_bus_resets();
  endtask

  // MAIN
  initial begin
    logic [63:0] seed;
    reset_edges = 0;
    core_reset_time = 0.0;
    tvalid_reset_edges = TVALID_POWER_UP_EDGES;
    tvalid_reset_seen = 0;
    last_bus_edge = 0;
    gap_count = 0;
    hang_limit = 400;
    hreset_edges_after = 1000;
    error_cycle = 1'b0;
    bus_started = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    foreign_active = 1'b0;
    foreign_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    request_count = 0;
    for (int k = 0; k < 4; k++) begin
      link_valid[k] = 1'b0;
      link_data[k] = '0;
      link_last[k] = 1'b0;
      link_id[k] = -1;
      link_first[k] = 1'b0;
      out_ready[k] = 1'b1;
      ready_mode[k] = READY_HIGH;
      ready_percent[k] = 100;
      burst_count[k] = 0;
      stalled[k] = 1'b0;
      in_burst[k] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench::reset_state(seed);
    watchdog_ns = 0.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period());
    load_vectors();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "configs": test_configs();
      "vectors": test_vectors();
      "reset_skew": test_reset_skew();
      "overflow": test_overflow();
      "grid": test_grid();
      "framing": test_framing();
      "ahb_reset": test_ahb_reset();
      "resets": test_resets();
      "idle": test_idle();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
