// Scan shift testbench for the srsa netlist
`timescale 1ns/1ps

module srsa_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  // Upper bound on a chain's length. The bench measures every length within
  // it and only then compares with the chain table.
  parameter int MAX_LENGTH = 1024;

  // Shift schedule, in clk cycles: zeros, a single one, zeros, a random
  // pattern, zeros
  localparam int MARKER = MAX_LENGTH + 16;
  localparam int PATTERN_START = MARKER + MAX_LENGTH + 16;
  localparam int PATTERN_LENGTH = MAX_LENGTH + 64;
  localparam int FLUSH_START = PATTERN_START + PATTERN_LENGTH;
  localparam int CYCLES = FLUSH_START + MAX_LENGTH + 16;
  localparam int ERRORS_PRINTED = 10;
  localparam int MEMORIES_MAX = 64;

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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // stimulus[k] is captured at rising edge k, and response[k] is scan_out
  // after k rising edges
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  logic [CHAINS-1:0] response [0:CYCLES];
  int flop_errors [0:CHAINS-1];

  // Flop at position p of a chain holds the bit shifted in p + 1 edges ago,
  // inverted once by every stage up to and including its own.
  task automatic check_flop(input int chain, input int position, input logic value, input int sample);
    logic expected;
    expected = stimulus[sample - 1 - position][chain] ^ position[0] ^ 1'b1;
    if (value !== expected) begin
      if (flop_errors[chain] < ERRORS_PRINTED)
        $display("chain %0d position %0d: flop holds %b, expected %b", chain, position, value, expected);
      flop_errors[chain]++;
    end
  endtask

  // Every SRAM chip enable must stay low from the first edge of the shift.
  int enable_high [0:MEMORIES_MAX-1];
  int enable_unknown [0:MEMORIES_MAX-1];
  string memory_name [0:MEMORIES_MAX-1];

  task automatic check_enable(input int index, input string name, input logic value);
    memory_name[index] = name;
    if (value === 1'b1)
      enable_high[index]++;
    else if (value !== 1'b0)
      enable_unknown[index]++;
  endtask

  `include "netlist_checks.svh"

  int seed = 1;
  int failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // stimulus
    for (int k = 0; k < CYCLES; k++) begin
      if (k == MARKER)
        stimulus[k] = '1;
      else if (k >= PATTERN_START && k < FLUSH_START)
        stimulus[k] = CHAINS'($urandom);
      else
        stimulus[k] = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      flop_errors[chain] = 0;
    for (int index = 0; index < MEMORIES_MAX; index++) begin
      enable_high[index] = 0;
      enable_unknown[index] = 0;
    end

    // shift
    #(PERIOD);
    for (int k = 0; k <= CYCLES; k++) begin
      response[k] = scan_out;
      if (k == FLUSH_START)
        check_positions(k);
      if (k > 0)
        check_enables();
      if (k < CYCLES) begin
        scan_in = stimulus[k];
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
      end
    end

    if (table_chains() != CHAINS) begin
      $display("chain table has %0d chains, the block has %0d", table_chains(), CHAINS);
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (memory_count() == 0 || memory_count() > MEMORIES_MAX) begin
      $display("%0d SRAMs found in the netlist", memory_count());
      failures++;
    end
    for (int index = 0; index < memory_count() && index < MEMORIES_MAX; index++) begin
      $display("sram %-36s  ce_in high %4d  unknown %4d  of %0d samples  %s", memory_name[index],
               enable_high[index], enable_unknown[index], CYCLES,
               enable_high[index] + enable_unknown[index] == 0 ? "PASS" : "FAIL");
      if (enable_high[index] + enable_unknown[index] > 0)
        failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish(0);
    end
    $display("SCAN FAIL (%0d chains or SRAMs)", failures);
    $finish_and_return(1);
  end

  task automatic check_chain(input int chain);
    logic background;
    int length = 0;
    int compared = 0;
    int mismatches = 0;
    int settle_errors = 0;
    logic expected;
    string polarity;
    string verdict;

    // Shifting zeros must leave scan_out at one known level. The level is the
    // chain's polarity.
    background = response[MARKER][chain];
    for (int k = MAX_LENGTH; k <= MARKER; k++)
      if (response[k][chain] !== background || background === 1'bx || background === 1'bz)
        settle_errors++;

    // length: edges from the marker's capture to its arrival at scan_out
    if (settle_errors == 0) begin
      for (int k = MARKER + 1; k <= MARKER + MAX_LENGTH; k++) begin
        if (response[k][chain] !== background) begin
          length = k - MARKER;
          break;
        end
      end
    end

    // every sample from the first one that the chain defines to the end
    if (length > 0) begin
      for (int k = length; k <= CYCLES; k++) begin
        expected = stimulus[k - length][chain] ^ background;
        compared++;
        if (response[k][chain] !== expected) begin
          if (mismatches < ERRORS_PRINTED)
            $display("chain %0d: scan_out %b after %0d edges, expected %b", chain, response[k][chain], k, expected);
          mismatches++;
        end
      end
    end

    polarity = background === 1'b1 ? "inverting" : background === 1'b0 ? "non-inverting" : "unknown";
    verdict = "PASS";
    if (settle_errors > 0 || length == 0 || mismatches > 0 || flop_errors[chain] > 0
        || length != table_length(chain) || background !== 1'(length % 2))
      verdict = "FAIL";
    $display("chain %2d  length %4d  table %4d  %-13s  compared %5d  mismatches %0d  settle errors %0d  flop errors %0d  %s",
             chain, length, table_length(chain), polarity, compared, mismatches, settle_errors, flop_errors[chain], verdict);
    if (verdict != "PASS")
      failures++;
  endtask

endmodule
