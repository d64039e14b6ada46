// Beam power, the sum of I^2 + Q^2 over the 64 subbands of a beam
//
// The partial products of the eight 16-bit squares of a beat form one matrix,
// halved by the squarer symmetry and signed by Baugh-Wooley, which a Dadda
// tree brings down to two rows over two cycles (six steps, then four). A carry-propagate add gives
// the sum of the eight squares, and the accumulator adds one beat a cycle,
// restarting at group 0. power_valid and power_value are valid together for
// the one cycle after the group-15 beat has been accumulated.
module srsa_power (
  input clk,
  input rst_n,
  input scan_en,
  input drop,
  input beat_valid,
  input [1:0] beat_port,
  input [4:0] beat_beam,
  input [3:0] beat_group,
  input [127:0] beat_data,
  output reg power_valid,
  output reg [1:0] power_port,
  output reg [4:0] power_beam,
  output [37:0] power_value
);

  // Sum of eight squares, at most 2^33
  localparam COLUMNS = 34;
  localparam TREE_SPLIT = 6;

  // Partial products of one square in column c: the diagonal term x[c/2],
  // the inverted sign terms ~(x[15] & x[c-16]), and the doubled cross terms
  // x[i] & x[c-1-i] for i < c-1-i < 15.
  function integer diagonal;
    input integer c;
    diagonal = (c % 2 == 0 && c <= 30) ? 1 : 0;
  endfunction

  function integer sign_terms;
    input integer c;
    sign_terms = (c >= 16 && c <= 30) ? 1 : 0;
  endfunction

  function integer first_cross;
    input integer c;
    first_cross = (c > 15) ? c - 15 : 0;
  endfunction

  function integer cross_terms;
    input integer c;
    integer last;
    begin
      last = (c - 2) / 2;
      if (c < 2 || last < first_cross(c))
        cross_terms = 0;
      else
        cross_terms = last - first_cross(c) + 1;
    end
  endfunction

  function integer square_height;
    input integer c;
    square_height = diagonal(c) + sign_terms(c) + cross_terms(c);
  endfunction

  // Each square carries the Baugh-Wooley constant 2^16 - 2^31, so the eight
  // together add one bit at 2^19 modulo 2^34.
  function integer offset_bit;
    input integer c;
    offset_bit = (c == 19) ? 1 : 0;
  endfunction

  function [8*COLUMNS-1:0] matrix_heights;
    input integer unused;
    integer c;
    integer height;
    begin
      matrix_heights = {8*COLUMNS{1'b0}};
      for (c = 0; c < COLUMNS; c = c + 1) begin
        height = 8 * square_height(c) + offset_bit(c);
        matrix_heights[8*c +: 8] = height[7:0];
      end
    end
  endfunction

  function integer tallest;
    input integer unused;
    integer c;
    begin
      tallest = 0;
      for (c = 0; c < COLUMNS; c = c + 1)
        if (8 * square_height(c) + offset_bit(c) > tallest)
          tallest = 8 * square_height(c) + offset_bit(c);
    end
  endfunction

  localparam [8*COLUMNS-1:0] HEIGHTS = matrix_heights(0);
  localparam DEPTH = tallest(0);

  // Stage 1: partial products and six Dadda steps
  wire [COLUMNS*DEPTH-1:0] matrix;

  genvar c;
  genvar q;
  genvar i;
  generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : column
      localparam integer HEIGHT = square_height(c);

      for (q = 0; q < 8; q = q + 1) begin : square
        localparam integer BASE = c * DEPTH + q * HEIGHT;
        localparam integer X = 16 * q;

        if (diagonal(c) == 1) begin : diagonal_term
          assign matrix[BASE] = beat_data[X+c/2];
        end

        if (sign_terms(c) == 1) begin : sign_term
          assign matrix[BASE+diagonal(c)] = ~(beat_data[X+15] & beat_data[X+c-16]);
        end

        for (i = first_cross(c); i < first_cross(c) + cross_terms(c); i = i + 1) begin : cross_term
          assign matrix[BASE+diagonal(c)+sign_terms(c)+i-first_cross(c)] = beat_data[X+i] & beat_data[X+c-1-i];
        end
      end

      if (offset_bit(c) == 1) begin : offset
        assign matrix[c*DEPTH+8*HEIGHT] = 1'b1;
      end

      if (8 * HEIGHT + offset_bit(c) < DEPTH) begin : empty
        assign matrix[c*DEPTH+8*HEIGHT+offset_bit(c) +: DEPTH-8*HEIGHT-offset_bit(c)] = {(DEPTH-8*HEIGHT-offset_bit(c)){1'b0}};
      end
    end
  endgenerate

  wire stage1_clock;
  reg stage1_valid;
  reg [1:0] stage1_port;
  reg [4:0] stage1_beam;
  reg [3:0] stage1_group;

  srsa_clock_gate u_cg_stage1 (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gclk(stage1_clock)
  );

  // Keep a beat that comes with drop. The ingest never stores the beat that
  // ends a user, so such a beat is the first beat of the next one.
  always @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= beat_valid;
  end

  always @(posedge stage1_clock) begin
    stage1_port <= beat_port;
    stage1_beam <= beat_beam;
    stage1_group <= beat_group;
  end

  // Stage 2: last four Dadda steps
  wire [COLUMNS-1:0] sum_row;
  wire [COLUMNS-1:0] carry_row;

  srsa_dadda #(
    .COLUMNS(COLUMNS),
    .DEPTH(DEPTH),
    .HEIGHTS(HEIGHTS),
    .SPLIT(TREE_SPLIT)
  ) u_tree (
    .clk(stage1_clock),
    .matrix(matrix),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  wire stage2_clock;
  reg stage2_valid;
  reg [1:0] stage2_port;
  reg [4:0] stage2_beam;
  reg [3:0] stage2_group;
  reg [COLUMNS-1:0] stage2_sum;
  reg [COLUMNS-1:0] stage2_carry;

  srsa_clock_gate u_cg_stage2 (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gclk(stage2_clock)
  );

  always @(posedge clk) begin
    if (!rst_n || drop)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always @(posedge stage2_clock) begin
    stage2_port <= stage1_port;
    stage2_beam <= stage1_beam;
    stage2_group <= stage1_group;
    stage2_sum <= sum_row;
    stage2_carry <= carry_row;
  end

  // Stage 3: carry-propagate add, and the group decoded ahead of the loop
  wire stage3_clock;
  reg stage3_valid;
  reg [1:0] stage3_port;
  reg [4:0] stage3_beam;
  reg stage3_restart;
  reg stage3_last;
  reg [COLUMNS-1:0] stage3_squares;

  srsa_clock_gate u_cg_stage3 (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gclk(stage3_clock)
  );

  always @(posedge clk) begin
    if (!rst_n || drop)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always @(posedge stage3_clock) begin
    stage3_port <= stage2_port;
    stage3_beam <= stage2_beam;
    stage3_restart <= stage2_group == 4'd0;
    stage3_last <= stage2_group == 4'd15;
    stage3_squares <= stage2_sum + stage2_carry;
  end

  // Stage 4: accumulator, the only carry chain in a loop
  wire accumulator_clock;
  reg [37:0] accumulator;

  srsa_clock_gate u_cg_accumulator (
    .clk(clk),
    .enable(stage3_valid | drop | ~rst_n),
    .test_enable(scan_en),
    .gclk(accumulator_clock)
  );

  always @(posedge accumulator_clock) begin
    if (!rst_n || drop)
      accumulator <= 38'd0;
    else
      accumulator <= (stage3_restart ? 38'd0 : accumulator) + {4'd0, stage3_squares};
    power_port <= stage3_port;
    power_beam <= stage3_beam;
  end

  always @(posedge clk) begin
    if (!rst_n || drop)
      power_valid <= 1'b0;
    else
      power_valid <= stage3_valid & stage3_last;
  end

  assign power_value = accumulator;

endmodule
