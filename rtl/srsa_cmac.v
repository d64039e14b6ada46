// One correlator lane, the sum of a * conj(b) from in_first to in_last
//
// The real part Ia*Ib + Qa*Qb and the imaginary part Qa*Ib - Ia*Qb each put
// the Baugh-Wooley partial products of their two 16x16 products, those of
// Ia*Qb inverted, into one Dadda tree, and the constants of both products
// fold into one offset. Each tree is registered after six of its eight steps,
// and its last two steps feed a carry-save accumulator two full-adder levels
// deep. The cycle after the last term has gone in, a carry-propagate add
// hands the total to out_re and out_im while the next sum may already start.
module srsa_cmac (
  input clk,
  input rst_n,
  input scan_en,
  input clear,
  input in_valid,
  input in_first,
  input in_last,
  input [31:0] a,
  input [31:0] b,
  output reg out_valid,
  output reg [38:0] out_re,
  output reg [38:0] out_im
);

  localparam COLUMNS = 39;
  localparam TREE_SPLIT = 6;

  // A signed product is its partial products plus 2^16 - 2^31, and a
  // negated one its inverted partial products minus 2^16 - 2^31 and minus
  // (2^16 - 1)^2, the weight of all of them. Both wrap modulo 2^39.
  localparam [38:0] RE_OFFSET = (39'd1 << 17) - (39'd1 << 32);
  localparam [38:0] IM_OFFSET = 39'd0 - (39'd65535 * 39'd65535);

  // Partial products x[i] & y[c-i] of one product in column c
  function integer first_index;
    input integer c;
    first_index = (c > 15) ? c - 15 : 0;
  endfunction

  function integer product_terms;
    input integer c;
    product_terms = (c > 30) ? 0 : ((c < 15) ? c : 15) - first_index(c) + 1;
  endfunction

  function [8*COLUMNS-1:0] matrix_heights;
    input [38:0] offset;
    integer c;
    integer height;
    begin
      matrix_heights = {8*COLUMNS{1'b0}};
      for (c = 0; c < COLUMNS; c = c + 1) begin
        height = 2 * product_terms(c) + offset[c];
        matrix_heights[8*c +: 8] = height[7:0];
      end
    end
  endfunction

  function integer tallest;
    input [38:0] offset;
    integer c;
    begin
      tallest = 0;
      for (c = 0; c < COLUMNS; c = c + 1)
        if (2 * product_terms(c) + offset[c] > tallest)
          tallest = 2 * product_terms(c) + offset[c];
    end
  endfunction

  localparam [8*COLUMNS-1:0] RE_HEIGHTS = matrix_heights(RE_OFFSET);
  localparam [8*COLUMNS-1:0] IM_HEIGHTS = matrix_heights(IM_OFFSET);
  localparam RE_DEPTH = tallest(RE_OFFSET);
  localparam IM_DEPTH = tallest(IM_OFFSET);

  wire [15:0] a_re = a[15:0];
  wire [15:0] a_im = a[31:16];
  wire [15:0] b_re = b[15:0];
  wire [15:0] b_im = b[31:16];

  // Stage 1: partial products and six Dadda steps
  wire tree_clock;
  wire [COLUMNS-1:0] re_row_sum;
  wire [COLUMNS-1:0] re_row_carry;
  wire [COLUMNS-1:0] im_row_sum;
  wire [COLUMNS-1:0] im_row_carry;
  wire [COLUMNS*RE_DEPTH-1:0] re_matrix;
  wire [COLUMNS*IM_DEPTH-1:0] im_matrix;

  genvar c;
  genvar i;
  generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : column
      localparam integer TERMS = product_terms(c);
      localparam integer RE_BASE = c * RE_DEPTH;
      localparam integer IM_BASE = c * IM_DEPTH;

      for (i = first_index(c); i < first_index(c) + TERMS; i = i + 1) begin : term
        localparam integer SLOT = i - first_index(c);
        localparam [0:0] SIGN = (i == 15) ^ (c - i == 15);

        assign re_matrix[RE_BASE+SLOT] = SIGN ^ (a_re[i] & b_re[c-i]);
        assign re_matrix[RE_BASE+TERMS+SLOT] = SIGN ^ (a_im[i] & b_im[c-i]);
        assign im_matrix[IM_BASE+SLOT] = SIGN ^ (a_im[i] & b_re[c-i]);
        assign im_matrix[IM_BASE+TERMS+SLOT] = ~SIGN ^ (a_re[i] & b_im[c-i]);
      end

      if (RE_OFFSET[c]) begin : re_offset
        assign re_matrix[RE_BASE+2*TERMS] = 1'b1;
      end
      if (IM_OFFSET[c]) begin : im_offset
        assign im_matrix[IM_BASE+2*TERMS] = 1'b1;
      end

      if (2 * TERMS + RE_OFFSET[c] < RE_DEPTH) begin : re_empty
        assign re_matrix[RE_BASE+2*TERMS+RE_OFFSET[c] +: RE_DEPTH-2*TERMS-RE_OFFSET[c]] = {(RE_DEPTH-2*TERMS-RE_OFFSET[c]){1'b0}};
      end
      if (2 * TERMS + IM_OFFSET[c] < IM_DEPTH) begin : im_empty
        assign im_matrix[IM_BASE+2*TERMS+IM_OFFSET[c] +: IM_DEPTH-2*TERMS-IM_OFFSET[c]] = {(IM_DEPTH-2*TERMS-IM_OFFSET[c]){1'b0}};
      end
    end
  endgenerate

  srsa_dadda #(
    .COLUMNS(COLUMNS),
    .DEPTH(RE_DEPTH),
    .HEIGHTS(RE_HEIGHTS),
    .SPLIT(TREE_SPLIT)
  ) u_re_tree (
    .clk(tree_clock),
    .matrix(re_matrix),
    .sum_row(re_row_sum),
    .carry_row(re_row_carry)
  );

  srsa_dadda #(
    .COLUMNS(COLUMNS),
    .DEPTH(IM_DEPTH),
    .HEIGHTS(IM_HEIGHTS),
    .SPLIT(TREE_SPLIT)
  ) u_im_tree (
    .clk(tree_clock),
    .matrix(im_matrix),
    .sum_row(im_row_sum),
    .carry_row(im_row_carry)
  );

  reg term_valid;
  reg term_first;
  reg term_last;

  srsa_clock_gate u_cg_tree (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(tree_clock)
  );

  always @(posedge clk) begin
    if (!rst_n || clear)
      term_valid <= 1'b0;
    else
      term_valid <= in_valid;
  end

  always @(posedge clk) begin
    term_first <= in_first;
    term_last <= in_last;
  end

  // Stage 2: last two Dadda steps and the carry-save accumulator. A first
  // term masks the old sum ahead of the two full-adder levels, so the loop
  // holds no carry chain.
  wire accumulator_clock;
  reg sum_done;
  reg [COLUMNS-1:0] re_total_sum;
  reg [COLUMNS-1:1] re_total_carry;
  reg [COLUMNS-1:0] im_total_sum;
  reg [COLUMNS-1:1] im_total_carry;

  wire [COLUMNS-1:0] keep = {COLUMNS{~term_first}};

  wire [COLUMNS-1:0] re_old_sum = re_total_sum & keep;
  wire [COLUMNS-1:0] re_old_carry = {re_total_carry, 1'b0} & keep;
  wire [COLUMNS-1:0] re_partial_sum = re_row_sum ^ re_row_carry ^ re_old_sum;
  wire [COLUMNS-1:0] re_partial_carry = (re_row_sum & re_row_carry) | (re_old_sum & (re_row_sum ^ re_row_carry));
  wire [COLUMNS-1:0] re_shifted = {re_partial_carry[COLUMNS-2:0], 1'b0};
  wire [COLUMNS-1:0] re_next_sum = re_partial_sum ^ re_shifted ^ re_old_carry;
  wire [COLUMNS-1:0] re_next_carry = (re_partial_sum & re_shifted) | (re_old_carry & (re_partial_sum ^ re_shifted));

  wire [COLUMNS-1:0] im_old_sum = im_total_sum & keep;
  wire [COLUMNS-1:0] im_old_carry = {im_total_carry, 1'b0} & keep;
  wire [COLUMNS-1:0] im_partial_sum = im_row_sum ^ im_row_carry ^ im_old_sum;
  wire [COLUMNS-1:0] im_partial_carry = (im_row_sum & im_row_carry) | (im_old_sum & (im_row_sum ^ im_row_carry));
  wire [COLUMNS-1:0] im_shifted = {im_partial_carry[COLUMNS-2:0], 1'b0};
  wire [COLUMNS-1:0] im_next_sum = im_partial_sum ^ im_shifted ^ im_old_carry;
  wire [COLUMNS-1:0] im_next_carry = (im_partial_sum & im_shifted) | (im_old_carry & (im_partial_sum ^ im_shifted));

  srsa_clock_gate u_cg_accumulator (
    .clk(clk),
    .enable(term_valid),
    .test_enable(scan_en),
    .gclk(accumulator_clock)
  );

  always @(posedge accumulator_clock) begin
    re_total_sum <= re_next_sum;
    re_total_carry <= re_next_carry[COLUMNS-2:0];
    im_total_sum <= im_next_sum;
    im_total_carry <= im_next_carry[COLUMNS-2:0];
  end

  always @(posedge clk) begin
    if (!rst_n || clear)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid & term_last;
  end

  // Stage 3: carry-propagate add of the finished sum
  wire result_clock;

  srsa_clock_gate u_cg_result (
    .clk(clk),
    .enable(sum_done),
    .test_enable(scan_en),
    .gclk(result_clock)
  );

  always @(posedge result_clock) begin
    out_re <= re_total_sum + {re_total_carry, 1'b0};
    out_im <= im_total_sum + {im_total_carry, 1'b0};
  end

  always @(posedge clk) begin
    if (!rst_n || clear)
      out_valid <= 1'b0;
    else
      out_valid <= sum_done;
  end

endmodule
