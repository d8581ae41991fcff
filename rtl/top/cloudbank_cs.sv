// Cloudbank-CS top: link receivers, median unit, row controllers and transmitters around eight tiles.
module cloudbank_cs #(
  parameter int NUM_GHOSTS = 12   // ghosts per tile; must equal the tile's own value
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [91:0] scan_in,
  output logic [91:0] scan_out,
  input  logic        s_axis0_tvalid,
  input  logic [63:0] s_axis0_tdata,
  input  logic        s_axis0_tlast,
  input  logic        s_axis1_tvalid,
  input  logic [63:0] s_axis1_tdata,
  input  logic        s_axis1_tlast,
  input  logic        s_axis2_tvalid,
  input  logic [63:0] s_axis2_tdata,
  input  logic        s_axis2_tlast,
  input  logic        s_axis3_tvalid,
  input  logic [63:0] s_axis3_tdata,
  input  logic        s_axis3_tlast,
  output logic        m_axis0_tvalid,
  output logic [63:0] m_axis0_tdata,
  output logic        m_axis0_tlast,
  input  logic        m_axis0_tready,
  output logic        m_axis1_tvalid,
  output logic [63:0] m_axis1_tdata,
  output logic        m_axis1_tlast,
  input  logic        m_axis1_tready,
  output logic        m_axis2_tvalid,
  output logic [63:0] m_axis2_tdata,
  output logic        m_axis2_tlast,
  input  logic        m_axis2_tready,
  output logic        m_axis3_tvalid,
  output logic [63:0] m_axis3_tdata,
  output logic        m_axis3_tlast,
  input  logic        m_axis3_tready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  // RESETS
  logic core_rst_n;         // core reset in clk
  logic core_rst_n_hclk;    // core reset as a status in hclk
  logic ahb_rst_n;          // hresetn in hclk

  cs_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  cs_reset_sync u_core_status_sync (
    .clk        (hclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_hclk)
  );

  cs_reset_sync u_ahb_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (ahb_rst_n)
  );

  // STREAM PORTS
  logic [3:0]       s_tvalid;
  logic [3:0][63:0] s_tdata;
  logic [3:0]       s_tlast;
  logic [3:0]       m_tvalid;
  logic [3:0][63:0] m_tdata;
  logic [3:0]       m_tlast;
  logic [3:0]       m_tready;

  assign s_tvalid[0] = s_axis0_tvalid;
  assign s_tdata[0] = s_axis0_tdata;
  assign s_tlast[0] = s_axis0_tlast;
  assign m_axis0_tvalid = m_tvalid[0];
  assign m_axis0_tdata = m_tdata[0];
  assign m_axis0_tlast = m_tlast[0];
  assign m_tready[0] = m_axis0_tready;
  assign s_tvalid[1] = s_axis1_tvalid;
  assign s_tdata[1] = s_axis1_tdata;
  assign s_tlast[1] = s_axis1_tlast;
  assign m_axis1_tvalid = m_tvalid[1];
  assign m_axis1_tdata = m_tdata[1];
  assign m_axis1_tlast = m_tlast[1];
  assign m_tready[1] = m_axis1_tready;
  assign s_tvalid[2] = s_axis2_tvalid;
  assign s_tdata[2] = s_axis2_tdata;
  assign s_tlast[2] = s_axis2_tlast;
  assign m_axis2_tvalid = m_tvalid[2];
  assign m_axis2_tdata = m_tdata[2];
  assign m_axis2_tlast = m_tlast[2];
  assign m_tready[2] = m_axis2_tready;
  assign s_tvalid[3] = s_axis3_tvalid;
  assign s_tdata[3] = s_axis3_tdata;
  assign s_tlast[3] = s_axis3_tlast;
  assign m_axis3_tvalid = m_tvalid[3];
  assign m_axis3_tdata = m_tdata[3];
  assign m_axis3_tlast = m_tlast[3];
  assign m_tready[3] = m_axis3_tready;

  // ROOT CLOCK GATE
  // Everything but the receivers' edge registers, the reset and request synchronizers and the gate's
  // own enable is clocked behind the root gate, tiles and SRAMs included. The enable is set by any
  // beat on its way in, a bridge request and the core reset, and held while any unit reports that it
  // still has work. Each unit registers its activity beside itself, and busy_q registers their OR
  // beside the enable, so every path to the enable is a register-to-register hop. The wake terms
  // are held two more cycles and busy_q one more, to cover the two cycles by which busy_q lags the
  // units: the root gate then stays open from the first wake term until the whole core has been
  // idle for four cycles. The transmitters report nothing, because each row counts its events from
  // their first load until its transmitter has sent them, and stays active so long.
  logic       core_clk;
  logic       root_enable_q;
  logic       wake;
  logic       wake_q;
  logic       wake_hold_q;
  logic       busy_q;
  logic       busy_hold_q;
  logic [3:0] link_edge_valid;
  logic [3:0] rx_active;
  logic       event_active;
  logic       median_active;
  logic       bridge_pending;
  logic       bridge_active;
  logic       regs_active;
  logic [3:0] row_active;

  assign wake = s_tvalid != 4'd0 || link_edge_valid != 4'd0 || bridge_pending || !core_rst_n;

  always_ff @(posedge clk) begin
    wake_q <= wake;
    wake_hold_q <= wake_q;
    busy_hold_q <= busy_q;
    root_enable_q <= wake || wake_q || wake_hold_q || busy_q || busy_hold_q;
  end

  always_ff @(posedge core_clk) begin
    busy_q <= rx_active != 4'd0 || event_active || median_active || bridge_active || regs_active
           || row_active != 4'd0;
  end

  cs_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable_q),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // LINK RECEIVERS
  logic [3:0]       link_beat;
  logic [3:0]       link_first;
  logic [3:0]       link_last;
  logic [3:0]       link_error;
  logic [3:0]       link_started;
  logic [3:0]       link_finished;
  logic             take;
  logic             clear;
  logic             write_enable;
  logic [3:0]       write_slot;
  logic [3:0][17:0] sum_even;
  logic [3:0][17:0] sum_odd;
  logic [3:0]       link_we;
  logic [3:0][7:0]  link_addr;
  logic [3:0][63:0] link_wdata;

  cs_link_rx #(
    .SPINE_STAGE (1'b0)
  ) u_rx0 (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .s_tvalid     (s_tvalid[0]),
    .s_tdata      (s_tdata[0]),
    .s_tlast      (s_tlast[0]),
    .edge_valid   (link_edge_valid[0]),
    .active       (rx_active[0]),
    .beat         (link_beat[0]),
    .first_beat   (link_first[0]),
    .last_beat    (link_last[0]),
    .frame_error  (link_error[0]),
    .started      (link_started[0]),
    .finished     (link_finished[0]),
    .take         (take),
    .clear        (clear),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .sum_even     (sum_even[0]),
    .sum_odd      (sum_odd[0]),
    .buffer_we    (link_we[0]),
    .buffer_addr  (link_addr[0]),
    .buffer_wdata (link_wdata[0])
  );

  cs_link_rx #(
    .SPINE_STAGE (1'b0)
  ) u_rx1 (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .s_tvalid     (s_tvalid[1]),
    .s_tdata      (s_tdata[1]),
    .s_tlast      (s_tlast[1]),
    .edge_valid   (link_edge_valid[1]),
    .active       (rx_active[1]),
    .beat         (link_beat[1]),
    .first_beat   (link_first[1]),
    .last_beat    (link_last[1]),
    .frame_error  (link_error[1]),
    .started      (link_started[1]),
    .finished     (link_finished[1]),
    .take         (take),
    .clear        (clear),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .sum_even     (sum_even[1]),
    .sum_odd      (sum_odd[1]),
    .buffer_we    (link_we[1]),
    .buffer_addr  (link_addr[1]),
    .buffer_wdata (link_wdata[1])
  );

  cs_link_rx #(
    .SPINE_STAGE (1'b1)
  ) u_rx2 (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .s_tvalid     (s_tvalid[2]),
    .s_tdata      (s_tdata[2]),
    .s_tlast      (s_tlast[2]),
    .edge_valid   (link_edge_valid[2]),
    .active       (rx_active[2]),
    .beat         (link_beat[2]),
    .first_beat   (link_first[2]),
    .last_beat    (link_last[2]),
    .frame_error  (link_error[2]),
    .started      (link_started[2]),
    .finished     (link_finished[2]),
    .take         (take),
    .clear        (clear),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .sum_even     (sum_even[2]),
    .sum_odd      (sum_odd[2]),
    .buffer_we    (link_we[2]),
    .buffer_addr  (link_addr[2]),
    .buffer_wdata (link_wdata[2])
  );

  cs_link_rx #(
    .SPINE_STAGE (1'b1)
  ) u_rx3 (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .s_tvalid     (s_tvalid[3]),
    .s_tdata      (s_tdata[3]),
    .s_tlast      (s_tlast[3]),
    .edge_valid   (link_edge_valid[3]),
    .active       (rx_active[3]),
    .beat         (link_beat[3]),
    .first_beat   (link_first[3]),
    .last_beat    (link_last[3]),
    .frame_error  (link_error[3]),
    .started      (link_started[3]),
    .finished     (link_finished[3]),
    .take         (take),
    .clear        (clear),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .sum_even     (sum_even[3]),
    .sum_odd      (sum_odd[3]),
    .buffer_we    (link_we[3]),
    .buffer_addr  (link_addr[3]),
    .buffer_wdata (link_wdata[3])
  );

  // EVENT CONTROL
  logic             cfg_grid_sel;
  logic [15:0]      cfg_scale;
  logic [3:0]       cfg_shift;
  logic             armed;
  logic             count_accepted;
  logic             count_dropped;
  logic             count_frame_error;
  logic             median_scale_load;
  logic [15:0]      median_scale;
  logic             median_start;
  logic             median_done;
  logic [13:0]      median_nominal;
  logic [3:0]       slot_freed;
  logic [3:0]       record_enable;
  logic [3:0]       record_present;
  logic [3:0]       record_committed;
  logic [3:0]       record_ready;
  logic [3:0]       record_instance;
  logic [3:0]       record_grid;
  logic [3:0][3:0]  record_slot;
  logic [3:0][3:0]  record_shift;
  logic [3:0][13:0] record_nominal;

  cs_event_ctrl u_event_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .active            (event_active),
    .beat              (link_beat),
    .first_beat        (link_first),
    .last_beat         (link_last),
    .frame_error       (link_error),
    .started           (link_started),
    .finished          (link_finished),
    .take              (take),
    .clear             (clear),
    .write_enable      (write_enable),
    .write_slot        (write_slot),
    .cfg_grid_sel      (cfg_grid_sel),
    .cfg_scale         (cfg_scale),
    .cfg_shift         (cfg_shift),
    .armed             (armed),
    .count_accepted    (count_accepted),
    .count_dropped     (count_dropped),
    .count_frame_error (count_frame_error),
    .median_scale_load (median_scale_load),
    .median_scale      (median_scale),
    .median_start      (median_start),
    .median_done       (median_done),
    .median_nominal    (median_nominal),
    .slot_freed        (slot_freed),
    .record_enable     (record_enable),
    .record_present    (record_present),
    .record_committed  (record_committed),
    .record_ready      (record_ready),
    .record_instance   (record_instance),
    .record_grid       (record_grid),
    .record_slot       (record_slot),
    .record_shift      (record_shift),
    .record_nominal    (record_nominal)
  );

  // MEDIAN UNIT
  cs_median u_median (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .active     (median_active),
    .scale_load (median_scale_load),
    .scale      (median_scale),
    .start      (median_start),
    .sums       ({sum_odd[3], sum_even[3], sum_odd[2], sum_even[2], sum_odd[1], sum_even[1], sum_odd[0], sum_even[0]}),
    .done       (median_done),
    .nominal    (median_nominal)
  );

  // AHB-LITE SLAVE AND BRIDGE
  logic        host_request;
  logic [9:0]  host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic        host_done;
  logic        access_start;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  cs_ahb_slave u_ahb (
    .hclk          (hclk),
    .hrst_n        (ahb_rst_n),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n_hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .host_request  (host_request),
    .host_addr     (host_addr),
    .host_write    (host_write),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (access_rdata)
  );

  cs_cdc_bridge u_bridge (
    .hclk         (hclk),
    .hrst_n       (ahb_rst_n),
    .hresetn      (hresetn),
    .host_request (host_request),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .pending      (bridge_pending),
    .active       (bridge_active),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done)
  );

  // CORE REGISTERS
  logic             grid_request;
  logic [1:0]       grid_request_row;
  logic             grid_request_write;
  logic [5:0]       grid_request_addr;
  logic [20:0]      grid_request_wdata;
  logic [3:0]       grid_ack;
  logic [3:0][20:0] grid_rdata;
  logic [3:0]       event_sent;

  cs_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .active             (regs_active),
    .access_start       (access_start),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .cfg_grid_sel       (cfg_grid_sel),
    .cfg_scale          (cfg_scale),
    .cfg_shift          (cfg_shift),
    .armed              (armed),
    .count_accepted     (count_accepted),
    .count_dropped      (count_dropped),
    .count_frame_error  (count_frame_error),
    .count_sent         (event_sent),
    .grid_request       (grid_request),
    .grid_request_row   (grid_request_row),
    .grid_request_write (grid_request_write),
    .grid_request_addr  (grid_request_addr),
    .grid_request_wdata (grid_request_wdata),
    .grid_ack           (grid_ack),
    .grid_rdata         (grid_rdata)
  );

  // SPINE ROWS
  logic [3:0]            ibuf_ce;
  logic [3:0]            ibuf_we;
  logic [3:0][7:0]       ibuf_addr;
  logic [3:0][63:0]      ibuf_rdata;
  logic [3:0]            obuf_ce;
  logic [3:0]            obuf_we;
  logic [3:0][7:0]       obuf_addr;
  logic [3:0][63:0]      obuf_wdata;
  logic [3:0][63:0]      obuf_rdata;
  logic [3:0]            grid_ce;
  logic [3:0]            grid_we;
  logic [3:0][5:0]       grid_addr;
  logic [3:0][20:0]      grid_wdata;
  logic [3:0][20:0]      grid_sram_rdata;
  logic [3:0]            tx_read;
  logic [3:0][7:0]       tx_read_addr;
  logic [3:0]            tx_sent;
  logic [3:0]            tx_complete;
  logic [3:0][63:0]      tx_rdata;
  logic [3:0][1:0]       tile_rst_n;
  logic [3:0][1:0]       evt_open;
  logic [3:0][1:0]       evt_start;
  logic [3:0][1:0]       evt_idle;
  logic [3:0][1:0][13:0] nom_pt;
  logic [3:0][1:0][3:0]  tile_shift;
  logic [3:0][1:0]       ghost_valid;
  logic [3:0][1:0][3:0]  ghost_index;
  logic [3:0][1:0][20:0] ghost_data;
  logic [3:0][1:0]       cand_valid;
  logic [3:0][1:0][63:0] cand_data;
  logic [3:0][1:0]       res_valid;
  logic [3:0][1:0][63:0] res_data;
  logic [3:0][1:0]       res_ready;

  // row 0
  cs_sram_256x64 u_ibuf0 (
    .clk   (core_clk),
    .ce    (ibuf_ce[0]),
    .we    (ibuf_we[0]),
    .addr  (ibuf_addr[0]),
    .wdata (link_wdata[0]),
    .rdata (ibuf_rdata[0])
  );

  cs_sram_256x64 u_obuf0 (
    .clk   (core_clk),
    .ce    (obuf_ce[0]),
    .we    (obuf_we[0]),
    .addr  (obuf_addr[0]),
    .wdata (obuf_wdata[0]),
    .rdata (obuf_rdata[0])
  );

  cs_sram_64x21 u_grid0 (
    .clk   (core_clk),
    .ce    (grid_ce[0]),
    .we    (grid_we[0]),
    .addr  (grid_addr[0]),
    .wdata (grid_wdata[0]),
    .rdata (grid_sram_rdata[0])
  );

  cs_row_ctrl #(
    .NUM_GHOSTS  (NUM_GHOSTS),
    .ROW         (2'd0),
    .SOUTH_STAGE (1'b0),
    .NORTH_STAGE (1'b1)
  ) u_row0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .active             (row_active[0]),
    .record_enable      (record_enable[0]),
    .record_present     (record_present[0]),
    .record_committed   (record_committed[0]),
    .record_ready       (record_ready[0]),
    .record_instance    (record_instance[0]),
    .record_grid        (record_grid[0]),
    .record_slot        (record_slot[0]),
    .record_shift       (record_shift[0]),
    .record_nominal     (record_nominal[0]),
    .grid_request       (grid_request),
    .grid_request_row   (grid_request_row),
    .grid_request_write (grid_request_write),
    .grid_request_addr  (grid_request_addr),
    .grid_request_wdata (grid_request_wdata),
    .slot_freed         (slot_freed[0]),
    .event_sent         (event_sent[0]),
    .grid_ack           (grid_ack[0]),
    .grid_rdata         (grid_rdata[0]),
    .link_we            (link_we[0]),
    .link_addr          (link_addr[0]),
    .ibuf_ce            (ibuf_ce[0]),
    .ibuf_we            (ibuf_we[0]),
    .ibuf_addr          (ibuf_addr[0]),
    .ibuf_rdata         (ibuf_rdata[0]),
    .obuf_ce            (obuf_ce[0]),
    .obuf_we            (obuf_we[0]),
    .obuf_addr          (obuf_addr[0]),
    .obuf_wdata         (obuf_wdata[0]),
    .obuf_rdata         (obuf_rdata[0]),
    .grid_ce            (grid_ce[0]),
    .grid_we            (grid_we[0]),
    .grid_addr          (grid_addr[0]),
    .grid_wdata         (grid_wdata[0]),
    .grid_sram_rdata    (grid_sram_rdata[0]),
    .tx_read            (tx_read[0]),
    .tx_read_addr       (tx_read_addr[0]),
    .tx_sent            (tx_sent[0]),
    .tx_complete        (tx_complete[0]),
    .tx_rdata           (tx_rdata[0]),
    .tile_rst_n         (tile_rst_n[0]),
    .evt_open           (evt_open[0]),
    .evt_start          (evt_start[0]),
    .evt_idle           (evt_idle[0]),
    .nom_pt             (nom_pt[0]),
    .cfg_shift          (tile_shift[0]),
    .ghost_valid        (ghost_valid[0]),
    .ghost_index        (ghost_index[0]),
    .ghost_data         (ghost_data[0]),
    .cand_valid         (cand_valid[0]),
    .cand_data          (cand_data[0]),
    .res_valid          (res_valid[0]),
    .res_data           (res_data[0]),
    .res_ready          (res_ready[0])
  );

  // row 1
  cs_sram_256x64 u_ibuf1 (
    .clk   (core_clk),
    .ce    (ibuf_ce[1]),
    .we    (ibuf_we[1]),
    .addr  (ibuf_addr[1]),
    .wdata (link_wdata[1]),
    .rdata (ibuf_rdata[1])
  );

  cs_sram_256x64 u_obuf1 (
    .clk   (core_clk),
    .ce    (obuf_ce[1]),
    .we    (obuf_we[1]),
    .addr  (obuf_addr[1]),
    .wdata (obuf_wdata[1]),
    .rdata (obuf_rdata[1])
  );

  cs_sram_64x21 u_grid1 (
    .clk   (core_clk),
    .ce    (grid_ce[1]),
    .we    (grid_we[1]),
    .addr  (grid_addr[1]),
    .wdata (grid_wdata[1]),
    .rdata (grid_sram_rdata[1])
  );

  cs_row_ctrl #(
    .NUM_GHOSTS  (NUM_GHOSTS),
    .ROW         (2'd1),
    .SOUTH_STAGE (1'b0),
    .NORTH_STAGE (1'b1)
  ) u_row1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .active             (row_active[1]),
    .record_enable      (record_enable[1]),
    .record_present     (record_present[1]),
    .record_committed   (record_committed[1]),
    .record_ready       (record_ready[1]),
    .record_instance    (record_instance[1]),
    .record_grid        (record_grid[1]),
    .record_slot        (record_slot[1]),
    .record_shift       (record_shift[1]),
    .record_nominal     (record_nominal[1]),
    .grid_request       (grid_request),
    .grid_request_row   (grid_request_row),
    .grid_request_write (grid_request_write),
    .grid_request_addr  (grid_request_addr),
    .grid_request_wdata (grid_request_wdata),
    .slot_freed         (slot_freed[1]),
    .event_sent         (event_sent[1]),
    .grid_ack           (grid_ack[1]),
    .grid_rdata         (grid_rdata[1]),
    .link_we            (link_we[1]),
    .link_addr          (link_addr[1]),
    .ibuf_ce            (ibuf_ce[1]),
    .ibuf_we            (ibuf_we[1]),
    .ibuf_addr          (ibuf_addr[1]),
    .ibuf_rdata         (ibuf_rdata[1]),
    .obuf_ce            (obuf_ce[1]),
    .obuf_we            (obuf_we[1]),
    .obuf_addr          (obuf_addr[1]),
    .obuf_wdata         (obuf_wdata[1]),
    .obuf_rdata         (obuf_rdata[1]),
    .grid_ce            (grid_ce[1]),
    .grid_we            (grid_we[1]),
    .grid_addr          (grid_addr[1]),
    .grid_wdata         (grid_wdata[1]),
    .grid_sram_rdata    (grid_sram_rdata[1]),
    .tx_read            (tx_read[1]),
    .tx_read_addr       (tx_read_addr[1]),
    .tx_sent            (tx_sent[1]),
    .tx_complete        (tx_complete[1]),
    .tx_rdata           (tx_rdata[1]),
    .tile_rst_n         (tile_rst_n[1]),
    .evt_open           (evt_open[1]),
    .evt_start          (evt_start[1]),
    .evt_idle           (evt_idle[1]),
    .nom_pt             (nom_pt[1]),
    .cfg_shift          (tile_shift[1]),
    .ghost_valid        (ghost_valid[1]),
    .ghost_index        (ghost_index[1]),
    .ghost_data         (ghost_data[1]),
    .cand_valid         (cand_valid[1]),
    .cand_data          (cand_data[1]),
    .res_valid          (res_valid[1]),
    .res_data           (res_data[1]),
    .res_ready          (res_ready[1])
  );

  // row 2
  cs_sram_256x64 u_ibuf2 (
    .clk   (core_clk),
    .ce    (ibuf_ce[2]),
    .we    (ibuf_we[2]),
    .addr  (ibuf_addr[2]),
    .wdata (link_wdata[2]),
    .rdata (ibuf_rdata[2])
  );

  cs_sram_256x64 u_obuf2 (
    .clk   (core_clk),
    .ce    (obuf_ce[2]),
    .we    (obuf_we[2]),
    .addr  (obuf_addr[2]),
    .wdata (obuf_wdata[2]),
    .rdata (obuf_rdata[2])
  );

  cs_sram_64x21 u_grid2 (
    .clk   (core_clk),
    .ce    (grid_ce[2]),
    .we    (grid_we[2]),
    .addr  (grid_addr[2]),
    .wdata (grid_wdata[2]),
    .rdata (grid_sram_rdata[2])
  );

  cs_row_ctrl #(
    .NUM_GHOSTS  (NUM_GHOSTS),
    .ROW         (2'd2),
    .SOUTH_STAGE (1'b1),
    .NORTH_STAGE (1'b0)
  ) u_row2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .active             (row_active[2]),
    .record_enable      (record_enable[2]),
    .record_present     (record_present[2]),
    .record_committed   (record_committed[2]),
    .record_ready       (record_ready[2]),
    .record_instance    (record_instance[2]),
    .record_grid        (record_grid[2]),
    .record_slot        (record_slot[2]),
    .record_shift       (record_shift[2]),
    .record_nominal     (record_nominal[2]),
    .grid_request       (grid_request),
    .grid_request_row   (grid_request_row),
    .grid_request_write (grid_request_write),
    .grid_request_addr  (grid_request_addr),
    .grid_request_wdata (grid_request_wdata),
    .slot_freed         (slot_freed[2]),
    .event_sent         (event_sent[2]),
    .grid_ack           (grid_ack[2]),
    .grid_rdata         (grid_rdata[2]),
    .link_we            (link_we[2]),
    .link_addr          (link_addr[2]),
    .ibuf_ce            (ibuf_ce[2]),
    .ibuf_we            (ibuf_we[2]),
    .ibuf_addr          (ibuf_addr[2]),
    .ibuf_rdata         (ibuf_rdata[2]),
    .obuf_ce            (obuf_ce[2]),
    .obuf_we            (obuf_we[2]),
    .obuf_addr          (obuf_addr[2]),
    .obuf_wdata         (obuf_wdata[2]),
    .obuf_rdata         (obuf_rdata[2]),
    .grid_ce            (grid_ce[2]),
    .grid_we            (grid_we[2]),
    .grid_addr          (grid_addr[2]),
    .grid_wdata         (grid_wdata[2]),
    .grid_sram_rdata    (grid_sram_rdata[2]),
    .tx_read            (tx_read[2]),
    .tx_read_addr       (tx_read_addr[2]),
    .tx_sent            (tx_sent[2]),
    .tx_complete        (tx_complete[2]),
    .tx_rdata           (tx_rdata[2]),
    .tile_rst_n         (tile_rst_n[2]),
    .evt_open           (evt_open[2]),
    .evt_start          (evt_start[2]),
    .evt_idle           (evt_idle[2]),
    .nom_pt             (nom_pt[2]),
    .cfg_shift          (tile_shift[2]),
    .ghost_valid        (ghost_valid[2]),
    .ghost_index        (ghost_index[2]),
    .ghost_data         (ghost_data[2]),
    .cand_valid         (cand_valid[2]),
    .cand_data          (cand_data[2]),
    .res_valid          (res_valid[2]),
    .res_data           (res_data[2]),
    .res_ready          (res_ready[2])
  );

  // row 3
  cs_sram_256x64 u_ibuf3 (
    .clk   (core_clk),
    .ce    (ibuf_ce[3]),
    .we    (ibuf_we[3]),
    .addr  (ibuf_addr[3]),
    .wdata (link_wdata[3]),
    .rdata (ibuf_rdata[3])
  );

  cs_sram_256x64 u_obuf3 (
    .clk   (core_clk),
    .ce    (obuf_ce[3]),
    .we    (obuf_we[3]),
    .addr  (obuf_addr[3]),
    .wdata (obuf_wdata[3]),
    .rdata (obuf_rdata[3])
  );

  cs_sram_64x21 u_grid3 (
    .clk   (core_clk),
    .ce    (grid_ce[3]),
    .we    (grid_we[3]),
    .addr  (grid_addr[3]),
    .wdata (grid_wdata[3]),
    .rdata (grid_sram_rdata[3])
  );

  cs_row_ctrl #(
    .NUM_GHOSTS  (NUM_GHOSTS),
    .ROW         (2'd3),
    .SOUTH_STAGE (1'b1),
    .NORTH_STAGE (1'b0)
  ) u_row3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .active             (row_active[3]),
    .record_enable      (record_enable[3]),
    .record_present     (record_present[3]),
    .record_committed   (record_committed[3]),
    .record_ready       (record_ready[3]),
    .record_instance    (record_instance[3]),
    .record_grid        (record_grid[3]),
    .record_slot        (record_slot[3]),
    .record_shift       (record_shift[3]),
    .record_nominal     (record_nominal[3]),
    .grid_request       (grid_request),
    .grid_request_row   (grid_request_row),
    .grid_request_write (grid_request_write),
    .grid_request_addr  (grid_request_addr),
    .grid_request_wdata (grid_request_wdata),
    .slot_freed         (slot_freed[3]),
    .event_sent         (event_sent[3]),
    .grid_ack           (grid_ack[3]),
    .grid_rdata         (grid_rdata[3]),
    .link_we            (link_we[3]),
    .link_addr          (link_addr[3]),
    .ibuf_ce            (ibuf_ce[3]),
    .ibuf_we            (ibuf_we[3]),
    .ibuf_addr          (ibuf_addr[3]),
    .ibuf_rdata         (ibuf_rdata[3]),
    .obuf_ce            (obuf_ce[3]),
    .obuf_we            (obuf_we[3]),
    .obuf_addr          (obuf_addr[3]),
    .obuf_wdata         (obuf_wdata[3]),
    .obuf_rdata         (obuf_rdata[3]),
    .grid_ce            (grid_ce[3]),
    .grid_we            (grid_we[3]),
    .grid_addr          (grid_addr[3]),
    .grid_wdata         (grid_wdata[3]),
    .grid_sram_rdata    (grid_sram_rdata[3]),
    .tx_read            (tx_read[3]),
    .tx_read_addr       (tx_read_addr[3]),
    .tx_sent            (tx_sent[3]),
    .tx_complete        (tx_complete[3]),
    .tx_rdata           (tx_rdata[3]),
    .tile_rst_n         (tile_rst_n[3]),
    .evt_open           (evt_open[3]),
    .evt_start          (evt_start[3]),
    .evt_idle           (evt_idle[3]),
    .nom_pt             (nom_pt[3]),
    .cfg_shift          (tile_shift[3]),
    .ghost_valid        (ghost_valid[3]),
    .ghost_index        (ghost_index[3]),
    .ghost_data         (ghost_data[3]),
    .cand_valid         (cand_valid[3]),
    .cand_data          (cand_data[3]),
    .res_valid          (res_valid[3]),
    .res_data           (res_data[3]),
    .res_ready          (res_ready[3])
  );

  // TILES
  // Tile 2r is the west tile of row r and tile 2r+1 the east tile. The tiles are hardened with
  // their own NUM_GHOSTS, so the value is not passed down.
  cs_tile u_tile0 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[0][0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:0]),
    .scan_out    (scan_out[9:0]),
    .evt_open    (evt_open[0][0]),
    .evt_start   (evt_start[0][0]),
    .evt_idle    (evt_idle[0][0]),
    .nom_pt      (nom_pt[0][0]),
    .cfg_shift   (tile_shift[0][0]),
    .ghost_valid (ghost_valid[0][0]),
    .ghost_index (ghost_index[0][0]),
    .ghost_data  (ghost_data[0][0]),
    .cand_valid  (cand_valid[0][0]),
    .cand_data   (cand_data[0][0]),
    .res_valid   (res_valid[0][0]),
    .res_data    (res_data[0][0]),
    .res_ready   (res_ready[0][0])
  );

  cs_tile u_tile1 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[0][1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:10]),
    .scan_out    (scan_out[19:10]),
    .evt_open    (evt_open[0][1]),
    .evt_start   (evt_start[0][1]),
    .evt_idle    (evt_idle[0][1]),
    .nom_pt      (nom_pt[0][1]),
    .cfg_shift   (tile_shift[0][1]),
    .ghost_valid (ghost_valid[0][1]),
    .ghost_index (ghost_index[0][1]),
    .ghost_data  (ghost_data[0][1]),
    .cand_valid  (cand_valid[0][1]),
    .cand_data   (cand_data[0][1]),
    .res_valid   (res_valid[0][1]),
    .res_data    (res_data[0][1]),
    .res_ready   (res_ready[0][1])
  );

  cs_tile u_tile2 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[1][0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[29:20]),
    .scan_out    (scan_out[29:20]),
    .evt_open    (evt_open[1][0]),
    .evt_start   (evt_start[1][0]),
    .evt_idle    (evt_idle[1][0]),
    .nom_pt      (nom_pt[1][0]),
    .cfg_shift   (tile_shift[1][0]),
    .ghost_valid (ghost_valid[1][0]),
    .ghost_index (ghost_index[1][0]),
    .ghost_data  (ghost_data[1][0]),
    .cand_valid  (cand_valid[1][0]),
    .cand_data   (cand_data[1][0]),
    .res_valid   (res_valid[1][0]),
    .res_data    (res_data[1][0]),
    .res_ready   (res_ready[1][0])
  );

  cs_tile u_tile3 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[1][1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[39:30]),
    .scan_out    (scan_out[39:30]),
    .evt_open    (evt_open[1][1]),
    .evt_start   (evt_start[1][1]),
    .evt_idle    (evt_idle[1][1]),
    .nom_pt      (nom_pt[1][1]),
    .cfg_shift   (tile_shift[1][1]),
    .ghost_valid (ghost_valid[1][1]),
    .ghost_index (ghost_index[1][1]),
    .ghost_data  (ghost_data[1][1]),
    .cand_valid  (cand_valid[1][1]),
    .cand_data   (cand_data[1][1]),
    .res_valid   (res_valid[1][1]),
    .res_data    (res_data[1][1]),
    .res_ready   (res_ready[1][1])
  );

  cs_tile u_tile4 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[2][0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[49:40]),
    .scan_out    (scan_out[49:40]),
    .evt_open    (evt_open[2][0]),
    .evt_start   (evt_start[2][0]),
    .evt_idle    (evt_idle[2][0]),
    .nom_pt      (nom_pt[2][0]),
    .cfg_shift   (tile_shift[2][0]),
    .ghost_valid (ghost_valid[2][0]),
    .ghost_index (ghost_index[2][0]),
    .ghost_data  (ghost_data[2][0]),
    .cand_valid  (cand_valid[2][0]),
    .cand_data   (cand_data[2][0]),
    .res_valid   (res_valid[2][0]),
    .res_data    (res_data[2][0]),
    .res_ready   (res_ready[2][0])
  );

  cs_tile u_tile5 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[2][1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[59:50]),
    .scan_out    (scan_out[59:50]),
    .evt_open    (evt_open[2][1]),
    .evt_start   (evt_start[2][1]),
    .evt_idle    (evt_idle[2][1]),
    .nom_pt      (nom_pt[2][1]),
    .cfg_shift   (tile_shift[2][1]),
    .ghost_valid (ghost_valid[2][1]),
    .ghost_index (ghost_index[2][1]),
    .ghost_data  (ghost_data[2][1]),
    .cand_valid  (cand_valid[2][1]),
    .cand_data   (cand_data[2][1]),
    .res_valid   (res_valid[2][1]),
    .res_data    (res_data[2][1]),
    .res_ready   (res_ready[2][1])
  );

  cs_tile u_tile6 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[3][0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[69:60]),
    .scan_out    (scan_out[69:60]),
    .evt_open    (evt_open[3][0]),
    .evt_start   (evt_start[3][0]),
    .evt_idle    (evt_idle[3][0]),
    .nom_pt      (nom_pt[3][0]),
    .cfg_shift   (tile_shift[3][0]),
    .ghost_valid (ghost_valid[3][0]),
    .ghost_index (ghost_index[3][0]),
    .ghost_data  (ghost_data[3][0]),
    .cand_valid  (cand_valid[3][0]),
    .cand_data   (cand_data[3][0]),
    .res_valid   (res_valid[3][0]),
    .res_data    (res_data[3][0]),
    .res_ready   (res_ready[3][0])
  );

  cs_tile u_tile7 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[3][1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[79:70]),
    .scan_out    (scan_out[79:70]),
    .evt_open    (evt_open[3][1]),
    .evt_start   (evt_start[3][1]),
    .evt_idle    (evt_idle[3][1]),
    .nom_pt      (nom_pt[3][1]),
    .cfg_shift   (tile_shift[3][1]),
    .ghost_valid (ghost_valid[3][1]),
    .ghost_index (ghost_index[3][1]),
    .ghost_data  (ghost_data[3][1]),
    .cand_valid  (cand_valid[3][1]),
    .cand_data   (cand_data[3][1]),
    .res_valid   (res_valid[3][1]),
    .res_data    (res_data[3][1]),
    .res_ready   (res_ready[3][1])
  );

  // TRANSMITTERS
  // Rows 0 and 1 reach the north edge through a spine register each way.
  cs_link_tx #(
    .RETURN_CYCLES (5)
  ) u_tx0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .complete  (tx_complete[0]),
    .read      (tx_read[0]),
    .read_addr (tx_read_addr[0]),
    .rdata     (tx_rdata[0]),
    .sent      (tx_sent[0]),
    .m_tvalid  (m_tvalid[0]),
    .m_tdata   (m_tdata[0]),
    .m_tlast   (m_tlast[0]),
    .m_tready  (m_tready[0])
  );

  cs_link_tx #(
    .RETURN_CYCLES (5)
  ) u_tx1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .complete  (tx_complete[1]),
    .read      (tx_read[1]),
    .read_addr (tx_read_addr[1]),
    .rdata     (tx_rdata[1]),
    .sent      (tx_sent[1]),
    .m_tvalid  (m_tvalid[1]),
    .m_tdata   (m_tdata[1]),
    .m_tlast   (m_tlast[1]),
    .m_tready  (m_tready[1])
  );

  cs_link_tx #(
    .RETURN_CYCLES (3)
  ) u_tx2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .complete  (tx_complete[2]),
    .read      (tx_read[2]),
    .read_addr (tx_read_addr[2]),
    .rdata     (tx_rdata[2]),
    .sent      (tx_sent[2]),
    .m_tvalid  (m_tvalid[2]),
    .m_tdata   (m_tdata[2]),
    .m_tlast   (m_tlast[2]),
    .m_tready  (m_tready[2])
  );

  cs_link_tx #(
    .RETURN_CYCLES (3)
  ) u_tx3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .complete  (tx_complete[3]),
    .read      (tx_read[3]),
    .read_addr (tx_read_addr[3]),
    .rdata     (tx_rdata[3]),
    .sent      (tx_sent[3]),
    .m_tvalid  (m_tvalid[3]),
    .m_tdata   (m_tdata[3]),
    .m_tlast   (m_tlast[3]),
    .m_tready  (m_tready[3])
  );

  // SCAN
  // The top's own chains 80 to 91 are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[91:80];
  assign scan_out[91:80] = 12'd0;

endmodule
