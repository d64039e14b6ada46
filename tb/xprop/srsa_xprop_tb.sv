// Four-state reset testbench for srsa: no control output unknown after reset
`timescale 1ns/100fs

module srsa_xprop_tb;

  localparam real RING_PERIOD = 10.0;
  localparam real RESET_FALL = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int USER_BEATS = 2048;
  localparam int ERRORS_PRINTED = 20;

  // Edges after a reset pin falls: the handshake outputs are low from the
  // third, the logic is in reset from the fourth.
  localparam int HANDSHAKE_EDGE = 3;
  localparam int LOGIC_EDGE = 4;

  real period_ns = 0.941;
  real ring_phase_ns = 3.7;
  int  seed = 1;
  int  users = 2;
  int  tail_cycles = 1000;
  int  timeout_cycles = 30000;
  bit  skip_reset = 0;

  // Pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  srsa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Resets, both pins together at the minimum length. Edges are counted
  // from the scheduled fall, so a run without reset is checked all the same.
  int core_edges = 0;
  int ring_edges = 0;
  bit resets_released = 0;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    #(RESET_FALL);
    if (!skip_reset) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    resets_released = 1;
  end

  always @(posedge clk)
    if ($realtime > RESET_FALL)
      core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    if ($realtime > RESET_FALL)
      ring_edges <= ring_edges + 1;

  // checks
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int report_data_samples = 0;
  int ring_data_samples = 0;

  function automatic bit known(input logic [127:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        return 0;
    return 1;
  endfunction

  task automatic report_error(input string clock_name, input int edge_count, input string message);
    if (errors < ERRORS_PRINTED)
      $display("%.3f ns, %s edge %0d after the reset fall: %s", $realtime, clock_name, edge_count, message);
    errors++;
  endtask

  // The last edge at which each output was still unknown, checked or not
  int tready_unknown = 0;
  int tvalid_unknown = 0;
  int tlast_unknown = 0;
  int ring_valid_unknown = 0;

  always @(negedge clk) begin
    if (!known(s_axis_tready, 1)) tready_unknown = core_edges;
    if (!known(m_axis_tvalid, 1)) tvalid_unknown = core_edges;
    if (!known(m_axis_tlast, 1)) tlast_unknown = core_edges;
  end

  always @(negedge ring_clk)
    if (!known(ring_out_valid, 1)) ring_valid_unknown = ring_edges;

  // Outputs are sampled on the falling edge, after the rising edge given by
  // the count.
  always @(negedge clk) begin
    if (core_edges >= HANDSHAKE_EDGE) begin
      core_samples++;
      if (!known(s_axis_tready, 1))
        report_error("clk", core_edges, $sformatf("s_axis_tready is %b", s_axis_tready));
      if (!known(m_axis_tvalid, 1))
        report_error("clk", core_edges, $sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if (rst_n === 1'b0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        report_error("clk", core_edges, "handshake output not low during the core reset");
      if (m_axis_tvalid === 1'b1) begin
        report_data_samples++;
        if (!known(m_axis_tdata, 64))
          report_error("clk", core_edges, $sformatf("m_axis_tdata is %h with m_axis_tvalid high", m_axis_tdata));
      end
    end
    if (core_edges >= LOGIC_EDGE) begin
      if (!known(m_axis_tlast, 1))
        report_error("clk", core_edges, $sformatf("m_axis_tlast is %b", m_axis_tlast));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= HANDSHAKE_EDGE) begin
      ring_samples++;
      if (!known(ring_out_valid, 1))
        report_error("ring_clk", ring_edges, $sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
        report_error("ring_clk", ring_edges, "ring_out_valid not low during the ring reset");
      if (ring_out_valid === 1'b1) begin
        ring_data_samples++;
        if (!known(ring_out_data, 48))
          report_error("ring_clk", ring_edges, $sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
      end
    end
  end

  // Handshakes, taken on the rising edge
  bit source_taken = 0;
  bit sink_taken = 0;

  always @(posedge clk) begin
    source_taken <= s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    sink_taken <= m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
  end

  // Input stream: random data and gaps, one user after the other
  int beats_sent = 0;

  always @(negedge clk) begin
    if (source_taken) begin
      beats_sent++;
      s_axis_tvalid = 1'b0;
    end
    if (resets_released && beats_sent < users * USER_BEATS && !s_axis_tvalid && $urandom % 8 != 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = beats_sent % USER_BEATS == 0;
      s_axis_tlast = beats_sent % 512 == 511;
    end
  end

  // Report stream with backpressure
  int report_beats = 0;
  int reports = 0;

  always @(negedge clk) begin
    if (sink_taken) begin
      report_beats++;
      if (m_axis_tlast === 1'b1)
        reports++;
    end
    m_axis_tready = $urandom % 4 != 0;
  end

  // Ring: enable the block, then reads, THRESH writes, words for other
  // nodes and responses
  int ring_cycle = 0;

  always @(negedge ring_clk) begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (resets_released) begin
      ring_cycle++;
      if (ring_cycle == 4) begin
        ring_in_valid = 1'b1;
        ring_in_data = {2'd1, 1'b0, 5'd0, 8'd1, 32'd1};
      end else if (ring_cycle > 8 && $urandom % 3 == 0) begin
        ring_in_valid = 1'b1;
        case ($urandom % 4)
          0: ring_in_data = {2'd0, 1'b0, 5'd0, 8'($urandom % 8), 32'($urandom)};
          1: ring_in_data = {2'd1, 1'b0, 5'd0, 8'd2, 32'($urandom % 128)};
          2: ring_in_data = {2'($urandom % 2), 1'b0, 5'd1 + 5'($urandom % 30), 8'($urandom), 32'($urandom)};
          default: ring_in_data = {2'd2 + 2'($urandom % 2), 1'($urandom), 5'($urandom), 8'($urandom), 32'($urandom)};
        endcase
      end
    end
  end

  // run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("users=%d", users));
    void'($urandom(seed));

    wait (resets_released);
    while (reports < users && core_edges < timeout_cycles)
      @(posedge clk);
    repeat (tail_cycles) @(posedge clk);

    $display("clk samples %0d, ring_clk samples %0d", core_samples, ring_samples);
    $display("known from edge: s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d (clk), ring_out_valid %0d (ring_clk)",
             tready_unknown + 1, tvalid_unknown + 1, tlast_unknown + 1, ring_valid_unknown + 1);
    $display("beats taken %0d, reports %0d, report beats checked %0d, ring words out %0d",
             beats_sent, reports, report_data_samples, ring_data_samples);
    if (reports < users) begin
      $display("only %0d of %0d reports within %0d cycles", reports, users, timeout_cycles);
      errors++;
    end
    if (ring_data_samples == 0 || report_data_samples == 0) begin
      $display("no ring word or no report beat was seen");
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS");
      $finish(0);
    end
    $display("XPROP FAIL (%0d errors)", errors);
    $finish_and_return(1);
  end

endmodule
