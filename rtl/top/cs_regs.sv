// Core registers: configuration, status, event counters and AHB-Lite access to the grid SRAMs.
module cs_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             active,

  // BRIDGE
  input  logic             access_start,
  input  logic [9:0]       access_addr,     // word address
  input  logic             access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      access_wdata,    // bits 31:21 are unused in every register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             access_done,
  output logic [31:0]      access_rdata,    // held until the next access is done

  // CONFIGURATION AND STATUS
  output logic             cfg_grid_sel,
  output logic [15:0]      cfg_scale,
  output logic [3:0]       cfg_shift,
  input  logic             armed,

  // COUNTS
  input  logic             count_accepted,
  input  logic             count_dropped,
  input  logic             count_frame_error,
  input  logic [3:0]       count_sent,

  // GRID ACCESS TO THE ROWS
  output logic             grid_request,
  output logic [1:0]       grid_request_row,
  output logic             grid_request_write,
  output logic [5:0]       grid_request_addr,
  output logic [20:0]      grid_request_wdata,
  input  logic [3:0]       grid_ack,
  input  logic [3:0][20:0] grid_rdata
);

  // ACTIVITY REPORT TO THE ROOT GATE, registered beside the unit
  logic working;
  logic working_q;

  // RESET
  logic regs_rst_n_q;

  always_ff @(posedge clk) begin
    regs_rst_n_q <= rst_n;
  end

  localparam logic [31:0] ID_VALUE = 32'h43534231;

  // DECODE
  logic grid_access;
  logic local_write;

  assign grid_access = access_addr[9:8] == 2'b01;
  assign local_write = access_start && access_write && !grid_access;

  // ACCESS CLOCK
  // Configuration, request and answer change only from the start of an access to its answer.
  logic access_clk;
  logic request_q;
  logic done_q;

  cs_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_start || request_q || done_q || !regs_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  // CONFIGURATION
  logic        grid_sel_q;
  logic [15:0] scale_q;
  logic [3:0]  shift_q;

  always_ff @(posedge access_clk) begin
    if (!regs_rst_n_q) begin
      grid_sel_q <= 1'b0;
      scale_q <= 16'd0;
      shift_q <= 4'd0;
    end else if (local_write) begin
      case (access_addr)
        10'd1: grid_sel_q <= access_wdata[0];
        10'd2: scale_q <= access_wdata[15:0];
        10'd3: shift_q <= access_wdata[3:0];
        default: begin
        end
      endcase
    end
  end

  assign cfg_grid_sel = grid_sel_q;
  assign cfg_scale = scale_q;
  assign cfg_shift = shift_q;

  // COUNTERS
  // Increments wait one cycle in a register, which opens the gate of that counter.
  logic [6:0]       increment_q;
  logic [6:0][31:0] count_q;

  always_ff @(posedge clk) begin
    if (!regs_rst_n_q) begin
      increment_q <= 7'd0;
    end else begin
      increment_q <= {count_sent, count_frame_error, count_dropped, count_accepted};
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_count
    logic        count_clk;
    logic [31:0] value_q;

    cs_clock_gate u_gate_count (
      .clk         (clk),
      .enable      (increment_q[k] || !regs_rst_n_q),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!regs_rst_n_q) begin
        value_q <= 32'd0;
      end else begin
        value_q <= value_q + 32'd1;
      end
    end

    assign count_q[k] = value_q;
  end

  // LOCAL READ
  logic [31:0] local_rdata;

  always_comb begin
    case (access_addr)
      10'd0: local_rdata = ID_VALUE;
      10'd1: local_rdata = {31'd0, grid_sel_q};
      10'd2: local_rdata = {16'd0, scale_q};
      10'd3: local_rdata = {28'd0, shift_q};
      10'd4: local_rdata = {31'd0, armed};
      10'd5: local_rdata = count_q[0];
      10'd6: local_rdata = count_q[1];
      10'd7: local_rdata = count_q[2];
      10'd8: local_rdata = count_q[3];
      10'd9: local_rdata = count_q[4];
      10'd10: local_rdata = count_q[5];
      10'd11: local_rdata = count_q[6];
      default: local_rdata = 32'd0;
    endcase
  end

  // GRID REQUEST
  // The request holds until the row answers; the fields come from the bridge, which holds them.
  logic grid_answer;

  assign grid_answer = request_q && grid_ack[access_addr[7:6]];

  always_ff @(posedge access_clk) begin
    if (!regs_rst_n_q) begin
      request_q <= 1'b0;
    end else if (access_start && grid_access) begin
      request_q <= 1'b1;
    end else if (grid_answer) begin
      request_q <= 1'b0;
    end
  end

  assign grid_request = request_q;
  assign grid_request_row = access_addr[7:6];
  assign grid_request_write = access_write;
  assign grid_request_addr = access_addr[5:0];
  assign grid_request_wdata = access_wdata[20:0];

  // ANSWER
  logic [31:0] rdata_q;

  always_ff @(posedge access_clk) begin
    if (!regs_rst_n_q) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (access_start && !grid_access) || grid_answer;
    end
  end

  always_ff @(posedge access_clk) begin
    if (access_start && !grid_access) begin
      rdata_q <= local_rdata;
    end else if (grid_answer) begin
      rdata_q <= {11'd0, grid_rdata[access_addr[7:6]]};
    end
  end

  assign access_done = done_q;
  assign access_rdata = rdata_q;

  // ACTIVITY
  assign working = request_q || done_q || increment_q != 7'd0 || !regs_rst_n_q;

  always_ff @(posedge clk) begin
    working_q <= working;
  end

  assign active = working_q;

endmodule
