// Dadda column compression of a partial-product matrix to two rows
//
// Column c holds HEIGHTS[8c+7:8c] bits at the bottom of matrix[c*DEPTH +:
// DEPTH]. Each step brings every column down to the next Dadda limit (..., 13,
// 9, 6, 4, 3, 2) with the fewest full and half adders, counting the carries
// from the column below, and the constant functions work out that schedule.
// Carries out of the top column are dropped, so the two rows add up to the
// matrix modulo 2^COLUMNS. With SPLIT above zero the matrix left after SPLIT
// steps is registered on clk.
module srsa_dadda #(
  parameter COLUMNS = 34,
  parameter DEPTH = 72,
  parameter [8*COLUMNS-1:0] HEIGHTS = {8*COLUMNS{1'b0}},
  parameter SPLIT = 0
) (
  input clk,
  input [COLUMNS*DEPTH-1:0] matrix,
  output [COLUMNS-1:0] sum_row,
  output [COLUMNS-1:0] carry_row
);

  // Dadda limits 2, 3, 4, 6, 9, 13, 19, 28, 42, 63, 94
  function integer limit;
    input integer k;
    integer i;
    begin
      limit = 2;
      for (i = 0; i < k; i = i + 1)
        limit = limit * 3 / 2;
    end
  endfunction

  function integer step_count;
    input integer unused;
    integer c;
    integer k;
    integer tallest;
    begin
      tallest = 0;
      for (c = 0; c < COLUMNS; c = c + 1)
        if ({24'd0, HEIGHTS[8*c +: 8]} > tallest)
          tallest = {24'd0, HEIGHTS[8*c +: 8]};
      step_count = 0;
      for (k = 0; k < 12; k = k + 1)
        if (limit(k) < tallest)
          step_count = k + 1;
    end
  endfunction

  localparam STEPS = step_count(0);

  // Schedule of every step, column c of step s (1 to STEPS + 1) in the 32
  // bits at 32*((s-1)*COLUMNS+c): the bits in the column before the step,
  // the full adders, the half adders and the carries that come in from the
  // column below, 8 bits each. Step STEPS + 1 only gives the final heights.
  function [32*(STEPS+1)*COLUMNS-1:0] schedule;
    input integer unused;
    reg [8*COLUMNS-1:0] height;
    integer s;
    integer c;
    integer target;
    integer bits;
    integer carries;
    integer excess;
    integer full;
    integer half;
    integer left;
    begin
      schedule = 0;
      height = HEIGHTS;
      for (s = 1; s <= STEPS + 1; s = s + 1) begin
        target = limit(STEPS - s);
        carries = 0;
        for (c = 0; c < COLUMNS; c = c + 1) begin
          bits = {24'd0, height[8*c +: 8]};
          excess = bits + carries - target;
          full = 0;
          half = 0;
          if (excess > 0) begin
            full = excess / 2;
            half = excess % 2;
          end
          schedule[32*((s-1)*COLUMNS+c) +: 32] = {carries[7:0], half[7:0], full[7:0], bits[7:0]};
          left = bits - 2 * full - half + carries;
          height[8*c +: 8] = left[7:0];
          carries = full + half;
        end
      end
    end
  endfunction

  localparam [32*(STEPS+1)*COLUMNS-1:0] SCHEDULE = schedule(0);

  // Column c after s steps is step[s].column[c].bits, and the adders of the
  // next step in that block work on its source, the bits or their register.
  genvar s;
  genvar c;
  genvar k;
  generate
    for (s = 0; s <= STEPS; s = s + 1) begin : step
      for (c = 0; c < COLUMNS; c = c + 1) begin : column
        localparam integer AT = 32 * (s * COLUMNS + c);
        localparam integer BITS = {24'd0, SCHEDULE[AT +: 8]};
        localparam integer FULL = {24'd0, SCHEDULE[AT+8 +: 8]};
        localparam integer HALF = {24'd0, SCHEDULE[AT+16 +: 8]};
        wire [((BITS > 0) ? BITS : 1)-1:0] bits;
        wire [((BITS > 0) ? BITS : 1)-1:0] source;
        wire [((FULL + HALF > 0) ? FULL + HALF : 1)-1:0] sum;
        wire [((FULL + HALF > 0) ? FULL + HALF : 1)-1:0] carry;

        // Gather the column
        if (BITS == 0) begin : empty
          assign bits = 1'b0;
        end
        else if (s == 0) begin : input_column
          assign bits = matrix[c*DEPTH +: BITS];
        end
        else begin : next_column
          localparam integer BEFORE = 32 * ((s - 1) * COLUMNS + c);
          localparam integer FULL_BEFORE = {24'd0, SCHEDULE[BEFORE+8 +: 8]};
          localparam integer HALF_BEFORE = {24'd0, SCHEDULE[BEFORE+16 +: 8]};
          localparam integer CARRIES = {24'd0, SCHEDULE[BEFORE+24 +: 8]};
          localparam integer ADDERS = FULL_BEFORE + HALF_BEFORE;
          localparam integer KEPT = BITS - ADDERS - CARRIES;
          localparam integer FIRST_KEPT = 3 * FULL_BEFORE + 2 * HALF_BEFORE;

          if (ADDERS > 0) begin : sums
            assign bits[ADDERS-1:0] = step[s-1].column[c].sum[ADDERS-1:0];
          end
          if (KEPT > 0) begin : kept
            assign bits[ADDERS +: KEPT] = step[s-1].column[c].source[FIRST_KEPT +: KEPT];
          end
          if (CARRIES > 0) begin : carries
            assign bits[ADDERS+KEPT +: CARRIES] = step[s-1].column[c-1].carry[CARRIES-1:0];
          end
        end

        // Pipeline register inside the tree
        if (s == SPLIT && s > 0 && BITS > 0) begin : stored
          reg [BITS-1:0] held;
          always @(posedge clk)
            held <= bits;
          assign source = held;
        end
        else begin : direct
          assign source = bits;
        end

        // Adders of the next step
        for (k = 0; k < FULL; k = k + 1) begin : full_adder
          wire x = source[3*k];
          wire y = source[3*k+1];
          wire z = source[3*k+2];
          assign sum[k] = x ^ y ^ z;
          assign carry[k] = (x & y) | (z & (x ^ y));
        end
        if (HALF > 0) begin : half_adder
          wire x = source[3*FULL];
          wire y = source[3*FULL+1];
          assign sum[FULL] = x ^ y;
          assign carry[FULL] = x & y;
        end
        if (FULL + HALF == 0) begin : no_adder
          assign sum = 1'b0;
          assign carry = 1'b0;
        end
      end
    end

    // Two rows out
    for (c = 0; c < COLUMNS; c = c + 1) begin : row
      localparam integer BITS = {24'd0, SCHEDULE[32*(STEPS*COLUMNS+c) +: 8]};
      if (BITS > 0) begin : first
        assign sum_row[c] = step[STEPS].column[c].source[0];
      end
      else begin : no_first
        assign sum_row[c] = 1'b0;
      end
      if (BITS > 1) begin : second
        assign carry_row[c] = step[STEPS].column[c].source[1];
      end
      else begin : no_second
        assign carry_row[c] = 1'b0;
      end
    end
  endgenerate

endmodule
