// Link transmitter: reads each complete event from the output buffer and sends it as one burst.
module cs_link_tx #(
  parameter int RETURN_CYCLES = 3   // from a read issued here to its data arriving here
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ROW
  input  logic        complete,       // all 16 words of the next event are in the buffer
  output logic        read,
  output logic [7:0]  read_addr,
  input  logic [63:0] rdata,
  output logic        sent,

  // STREAM
  output logic        m_tvalid,
  output logic [63:0] m_tdata,
  output logic        m_tlast,
  input  logic        m_tready
);

  // RESET
  logic tx_rst_n_q;

  always_ff @(posedge clk) begin
    tx_rst_n_q <= rst_n;
  end

  // CLOCK
  logic tx_enable_q;
  logic tx_busy;
  logic tx_clk;

  cs_clock_gate u_gate_tx (
    .clk         (clk),
    .enable      (tx_enable_q || complete || !tx_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge clk) begin
    if (!tx_rst_n_q) begin
      tx_enable_q <= 1'b1;
    end else begin
      tx_enable_q <= tx_busy;
    end
  end

  // BURST CONTROL
  // A read whose data finds the output register held by a stalled beat is dropped, and the reads
  // restart from that beat, so no buffer is needed for the reads in flight.
  logic [4:0]               pending_q;          // complete events not yet sent
  logic [3:0]               slot_q;
  logic                     burst_q;
  logic [4:0]               issue_q;            // next beat to read
  logic [4:0]               expect_q;           // next beat to load into the output register
  logic [RETURN_CYCLES-1:0] flight_valid_q;
  logic [RETURN_CYCLES-1:0][3:0] flight_beat_q;
  logic                     out_valid_q;
  logic                     out_last_q;
  logic                     read_q;
  logic [7:0]               read_addr_q;
  logic                     sent_q;
  logic                     stall;
  logic                     accept;
  logic                     last_accept;
  logic                     arrive;
  logic                     match;
  logic                     load;
  logic                     rewind;
  logic                     start;
  logic                     issue;

  assign stall = out_valid_q && !m_tready;
  assign accept = out_valid_q && m_tready;
  assign last_accept = accept && out_last_q;
  assign arrive = flight_valid_q[RETURN_CYCLES-1];
  assign match = arrive && burst_q && {1'b0, flight_beat_q[RETURN_CYCLES-1]} == expect_q;
  assign load = match && !stall;
  assign rewind = match && stall;
  assign start = !burst_q && (pending_q != 5'd0 || complete);
  assign issue = (burst_q || start) && !issue_q[4] && !stall && !rewind;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n_q) begin
      pending_q <= 5'd0;
      slot_q <= 4'd0;
      burst_q <= 1'b0;
      issue_q <= 5'd0;
      expect_q <= 5'd0;
      flight_valid_q <= '0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      read_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (complete && !last_accept) begin
        pending_q <= pending_q + 5'd1;
      end else if (last_accept && !complete) begin
        pending_q <= pending_q - 5'd1;
      end
      if (start) begin
        burst_q <= 1'b1;
      end else if (last_accept) begin
        burst_q <= 1'b0;
      end
      if (last_accept) begin
        slot_q <= slot_q + 4'd1;
        issue_q <= 5'd0;
        expect_q <= 5'd0;
      end else begin
        if (rewind) begin
          issue_q <= expect_q;
        end else if (issue) begin
          issue_q <= issue_q + 5'd1;
        end
        if (load) begin
          expect_q <= expect_q + 5'd1;
        end
      end
      flight_valid_q <= {flight_valid_q[RETURN_CYCLES-2:0], issue};
      if (load) begin
        out_valid_q <= 1'b1;
        out_last_q <= expect_q == 5'd15;
      end else if (accept) begin
        out_valid_q <= 1'b0;
      end
      read_q <= issue;
      sent_q <= last_accept;
    end
  end

  always_ff @(posedge tx_clk) begin
    flight_beat_q <= {flight_beat_q[RETURN_CYCLES-2:0], issue_q[3:0]};
    read_addr_q <= {slot_q, issue_q[3:0]};
  end

  // OUTPUT DATA
  logic        data_clk;
  logic [63:0] out_data_q;

  cs_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (arrive || !tx_rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load) begin
      out_data_q <= rdata;
    end
  end

  assign tx_busy = complete || pending_q != 5'd0 || burst_q || flight_valid_q != '0 || out_valid_q
                || read_q || sent_q;

  assign read = read_q;
  assign read_addr = read_addr_q;
  assign sent = sent_q;
  assign m_tvalid = out_valid_q;
  assign m_tdata = out_data_q;
  assign m_tlast = out_last_q;

endmodule
