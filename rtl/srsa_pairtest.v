// Pair test. One digit-serial multiplier takes DIGIT bits of Pq', |Cr'| and
// |Ci'| a cycle, which is fast enough because results come at least 64/LANES
// cycles apart. The squares enter as complemented partial-product rows, which
// bias the sum by exactly 2^45, so a pair is compatible when bit 45 of
// T*Pp'*Pq' - 16*(Cr'^2 + Ci'^2) + 2^45 is set. The accumulator shifts right
// in carry-save form and a single carry bit resolves the digits that leave it.
module srsa_pairtest #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         drop,
    input  wire         start,
    input  wire [3:0]   user_thresh,
    input  wire [607:0] cand_power,
    input  wire         corr_valid,
    input  wire [2:0]   corr_pair,
    input  wire [1:0]   corr_i,
    input  wire [1:0]   corr_j,
    input  wire [38:0]  corr_re,
    input  wire [38:0]  corr_im,
    output reg  [95:0]  compat,
    output reg          compat_done
);

    localparam DIGIT = (LANES == 4) ? 2 : 1;
    localparam STEPS = 20 / DIGIT;
    localparam ROWS = 4 * DIGIT + 2;
    localparam FRAME = 26 + DIGIT;
    localparam [4:0] STEPS_COUNT = STEPS;
    localparam [6:0] LAST_RESULT = 7'd95;

    wire clear = ~rst_n | drop | start;

    // A result is busy for STEPS + 2 cycles (22, or 12 at LANES = 4), and a
    // new corr_valid in that time would overwrite its operands. The
    // correlator cannot send faster, because a candidate pair needs 16 word
    // reads at one every 4/LANES cycles.
    wire capture = corr_valid & ~clear;

    // Sequence: capture, scale, STEPS steps, finish
    reg       scale;
    reg       finish;
    reg [4:0] count;
    wire      stepping = count != 5'd0;

    always @(posedge clk) begin
        scale <= capture;
        finish <= stepping & (count == 5'd1) & ~clear;
    end

    // Operand selection. Pp' is taken at capture and Pq' during scale
    // through one shared multiplexer.
    reg  [6:0] tag;
    reg  [1:0] first_port;
    reg  [1:0] second_port;
    wire [2:0] tag_pair = tag[6:4];
    wire [1:0] tag_j = tag[1:0];

    always @* begin
        case (corr_pair)
            3'd2: first_port = 2'd1;
            3'd4: first_port = 2'd1;
            3'd5: first_port = 2'd2;
            default: first_port = 2'd0;
        endcase
        case (tag_pair)
            3'd0: second_port = 2'd1;
            3'd1: second_port = 2'd2;
            3'd2: second_port = 2'd2;
            default: second_port = 2'd3;
        endcase
    end

    wire [319:0] power_fields;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : field
            assign power_fields[20*n +: 20] = cand_power[38*n + 18 +: 20];
        end
    endgenerate

    wire [3:0]  pick = scale ? {second_port, tag_j} : {first_port, corr_i};
    wire [19:0] power_pick = power_fields[20*pick +: 20];

    // Magnitudes. For Cr' = -(u + 1) we keep u = ~Cr' and the sign. The
    // missing 2u + 1 of the square is loaded into the accumulator at scale,
    // complemented like the other rows.
    wire [19:0] magnitude_re = corr_re[37:18] ^ {20{corr_re[38]}};
    wire [19:0] magnitude_im = corr_im[37:18] ^ {20{corr_im[38]}};

    wire        operand_clock;
    reg         sign_re;
    reg         sign_im;
    reg  [19:0] multiplicand_re;
    reg  [19:0] multiplicand_im;

    srsa_clock_gate u_cg_operand (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gclk        (operand_clock)
    );

    always @(posedge operand_clock) begin
        tag <= {corr_pair, corr_i, corr_j};
        sign_re <= corr_re[38];
        sign_im <= corr_im[38];
        multiplicand_re <= magnitude_re;
        multiplicand_im <= magnitude_im;
    end

    // T * Pp' in carry-save form, built in place over the capture and scale
    // cycles. A carry-propagate add of four rows does not fit one cycle.
    wire        scaled_clock;
    reg  [23:0] scaled_sum;
    reg  [23:0] scaled_carry;

    wire [23:0] power_x1 = {4'd0, scaled_sum[19:0] & {20{user_thresh[0]}}};
    wire [23:0] power_x2 = {3'd0, scaled_sum[19:0] & {20{user_thresh[1]}}, 1'b0};
    wire [23:0] power_x4 = {2'd0, scaled_sum[19:0] & {20{user_thresh[2]}}, 2'd0};
    wire [23:0] power_x8 = {1'd0, scaled_sum[19:0] & {20{user_thresh[3]}}, 3'd0};
    wire [23:0] scale_sum = power_x1 ^ power_x2 ^ power_x4;
    wire [23:0] scale_carry = ((power_x1 & power_x2) | (power_x1 & power_x4) | (power_x2 & power_x4)) << 1;

    srsa_clock_gate u_cg_scaled (
        .clk         (clk),
        .enable      (capture | scale),
        .test_enable (scan_en),
        .gclk        (scaled_clock)
    );

    always @(posedge scaled_clock) begin
        if (scale) begin
            scaled_sum <= scale_sum ^ scale_carry ^ power_x8;
            scaled_carry <= ((scale_sum & scale_carry) | (scale_sum & power_x8) | (scale_carry & power_x8)) << 1;
        end else begin
            scaled_sum <= {4'd0, power_pick};
            scaled_carry <= 24'd0;
        end
    end

    // Partial-product rows of this step, then a carry-save tree that takes
    // the vectors three at a time in order
    reg  [19:0] multiplier_power;
    reg  [19:0] multiplier_re;
    reg  [19:0] multiplier_im;
    reg  [25:0] acc_sum;
    reg  [25:0] acc_carry;
    reg         acc_bit;

    wire [FRAME*(3*ROWS-4)-1:0] tree;

    assign tree[0 +: FRAME] = {{DIGIT{1'b0}}, acc_sum};
    assign tree[FRAME +: FRAME] = {{DIGIT{1'b0}}, acc_carry};

    generate
        for (n = 0; n < DIGIT; n = n + 1) begin : row
            wire [23:0] power_sum_row = scaled_sum & {24{multiplier_power[n]}};
            wire [23:0] power_carry_row = scaled_carry & {24{multiplier_power[n]}};
            wire [19:0] re_row = ~(multiplicand_re & {20{multiplier_re[n]}});
            wire [19:0] im_row = ~(multiplicand_im & {20{multiplier_im[n]}});

            assign tree[FRAME*(2+4*n) +: FRAME] = {{(FRAME-24){1'b0}}, power_sum_row} << n;
            assign tree[FRAME*(3+4*n) +: FRAME] = {{(FRAME-24){1'b0}}, power_carry_row} << n;
            assign tree[FRAME*(4+4*n) +: FRAME] = {{(FRAME-20){1'b0}}, re_row} << (n + 4);
            assign tree[FRAME*(5+4*n) +: FRAME] = {{(FRAME-20){1'b0}}, im_row} << (n + 4);
        end

        for (n = 0; n < ROWS - 2; n = n + 1) begin : compress
            wire [FRAME-1:0] x = tree[FRAME*(3*n) +: FRAME];
            wire [FRAME-1:0] y = tree[FRAME*(3*n+1) +: FRAME];
            wire [FRAME-1:0] z = tree[FRAME*(3*n+2) +: FRAME];

            assign tree[FRAME*(ROWS+2*n) +: FRAME] = x ^ y ^ z;
            assign tree[FRAME*(ROWS+2*n+1) +: FRAME] = ((x & y) | (x & z) | (y & z)) << 1;
        end
    endgenerate

    // The carry out of the digits that leave the frame rides in bit 0 of the
    // final carry vector, which the tree always leaves empty.
    wire [FRAME-1:0] step_sum = tree[FRAME*(3*ROWS-6) +: FRAME];
    wire [FRAME-1:0] step_carry = tree[FRAME*(3*ROWS-5) +: FRAME] | {{(FRAME-1){1'b0}}, acc_bit};
    wire [DIGIT:0]   step_low = {1'b0, step_sum[DIGIT-1:0]} + {1'b0, step_carry[DIGIT-1:0]};

    // Complemented rows of 2u + 1 when the component is negative
    wire [20:0] correction_re = sign_re ? {~multiplicand_re, 1'b0} : 21'h1f_ffff;
    wire [20:0] correction_im = sign_im ? {~multiplicand_im, 1'b0} : 21'h1f_ffff;

    wire serial_clock;

    srsa_clock_gate u_cg_serial (
        .clk         (clk),
        .enable      (scale | stepping | clear),
        .test_enable (scan_en),
        .gclk        (serial_clock)
    );

    always @(posedge serial_clock) begin
        if (clear) begin
            count <= 5'd0;
        end else if (scale) begin
            count <= STEPS_COUNT;
        end else begin
            count <= count - 5'd1;
        end

        if (scale) begin
            multiplier_power <= power_pick;
            multiplier_re <= multiplicand_re;
            multiplier_im <= multiplicand_im;
            acc_sum <= {1'b0, correction_re, 4'd0};
            acc_carry <= {1'b0, correction_im, 4'd0};
            acc_bit <= 1'b0;
        end else begin
            multiplier_power <= multiplier_power >> DIGIT;
            multiplier_re <= multiplier_re >> DIGIT;
            multiplier_im <= multiplier_im >> DIGIT;
            acc_sum <= step_sum[FRAME-1:DIGIT];
            acc_carry <= step_carry[FRAME-1:DIGIT];
            acc_bit <= step_low[DIGIT];
        end
    end

    // Bit 25 of the final frame is bit 45 of the biased difference
    wire [25:0] margin = acc_sum + acc_carry + {25'd0, acc_bit};
    wire        compatible = margin[25];

    always @(posedge clk) begin
        if (finish) begin
            compat[tag] <= compatible;
        end
    end

    // Result count and done flag
    wire      results_clock;
    reg [6:0] results;

    srsa_clock_gate u_cg_results (
        .clk         (clk),
        .enable      (finish | clear),
        .test_enable (scan_en),
        .gclk        (results_clock)
    );

    always @(posedge results_clock) begin
        if (clear) begin
            results <= 7'd0;
        end else begin
            results <= results + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            compat_done <= 1'b0;
        end else if (finish && results == LAST_RESULT) begin
            compat_done <= 1'b1;
        end
    end

endmodule
