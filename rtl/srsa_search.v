// Pairing search. Four base-5 digit counters walk codes 1 to 624, one a
// cycle, through a decode stage, a validity stage that compresses the four
// powers to carry-save form and three stages of 14-bit adds into a running
// best per rank. Afterwards the code stage follows the best code of one rank
// at a time, highest first, while a serial engine finds the largest chosen
// power and then checks P * 2^s >= Pmax port by port. The first rank that
// passes is reported from the held pipeline, flagged as spread-limited when
// a higher rank's best failed the check.
module srsa_search (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         drop,
    input  wire         start,
    input  wire         compat_done,
    input  wire [95:0]  compat,
    input  wire [2:0]   user_spread,
    input  wire [79:0]  cand_beam,
    input  wire [607:0] cand_power,
    output reg          result_valid,
    output reg  [2:0]   result_rank,
    output reg  [3:0]   result_mask,
    output reg  [7:0]   result_slot,
    output reg  [19:0]  result_beam,
    output reg  [39:0]  result_sum,
    output reg          result_limited
);

    // A rank starts with the step counter at -SETTLE, so that the spread
    // engine runs on steps 0 to 15 straight from the counter bits and decides
    // at step 16. The first rank needs seven cycles: five for the last code
    // to reach its running best, one for the code stage to follow the
    // updated best and one for the decode stage.
    localparam [4:0] SETTLE = 5'd7;
    localparam [4:0] RANK_START = 5'd0 - SETTLE;
    localparam [4:0] DECIDE = 5'd16;

    // A code is four digits {chosen, slot}, port 0 in the low bits
    localparam [11:0] FIRST_CODE = 12'b000_000_000_100;
    localparam [11:0] LAST_CODE = 12'b111_111_111_111;

    wire clear = ~rst_n | drop | start;

    reg done_seen;

    always @(posedge clk) begin
        done_seen <= compat_done & rst_n;
    end

    wire begin_search = compat_done & ~done_seen & ~clear;

    // Sequencer
    reg         searching;
    reg         ranking;
    reg  [1:0]  rank;
    reg  [4:0]  step;
    wire [3:0]  found;
    reg         fail;
    reg  [11:0] code;

    wire last_rank = rank == 2'd0;
    wire search_last = searching & (code == LAST_CODE);
    wire skip = ranking & (step == 5'd0) & ~found[rank];
    wire decide = ranking & (step == DECIDE);
    wire report = decide & (~fail | last_rank);
    wire next_rank = ~last_rank & (skip | (decide & fail));

    always @(posedge clk) begin
        if (clear) begin
            searching <= 1'b0;
            ranking <= 1'b0;
        end else if (begin_search) begin
            searching <= 1'b1;
            ranking <= 1'b0;
        end else if (search_last) begin
            searching <= 1'b0;
            ranking <= 1'b1;
        end else if (report) begin
            ranking <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (search_last) begin
            rank <= 2'd3;
        end else if (next_rank) begin
            rank <= rank - 2'd1;
        end
    end

    wire step_clock;

    srsa_clock_gate u_cg_step (
        .clk         (clk),
        .enable      (search_last | ranking),
        .test_enable (scan_en),
        .gclk        (step_clock)
    );

    always @(posedge step_clock) begin
        if (search_last || next_rank) begin
            step <= RANK_START;
        end else begin
            step <= step + 5'd1;
        end
    end

    // Code counter. Each digit steps 0, 1, 2, 3, 4 as {0,00}, {1,00}, {1,01},
    // {1,10}, {1,11} and carries into the next port when it wraps.
    wire [11:0] code_next;
    wire [47:0] best_codes;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : digit
            wire [2:0] value = code[3*p +: 3];
            wire       carry_in;
            wire [2:0] stepped = ~value[2] ? 3'b100 : (value[1:0] == 2'd3) ? 3'b000 : {1'b1, value[1:0] + 2'd1};

            if (p == 0) begin : lowest
                assign carry_in = 1'b1;
            end else begin : upper
                assign carry_in = code[3*p-1:0] == {p{3'b111}};
            end

            assign code_next[3*p +: 3] = carry_in ? stepped : value;
        end
    endgenerate

    wire code_clock;

    srsa_clock_gate u_cg_code (
        .clk         (clk),
        .enable      (begin_search | searching | ranking),
        .test_enable (scan_en),
        .gclk        (code_clock)
    );

    always @(posedge code_clock) begin
        if (begin_search) begin
            code <= FIRST_CODE;
        end else if (searching) begin
            code <= code_next;
        end else begin
            code <= best_codes[12*rank +: 12];
        end
    end

    // Stage 1: decode the chosen slots
    reg         s1_search;
    reg  [11:0] s1_code;
    wire [151:0] s1_power;
    wire [19:0] s1_beam;
    wire [5:0]  s1_compat;

    wire [3:0] s1_chosen = {s1_code[11], s1_code[8], s1_code[5], s1_code[2]};
    wire [7:0] s1_slot = {s1_code[10:9], s1_code[7:6], s1_code[4:3], s1_code[1:0]};

    generate
        for (p = 0; p < 4; p = p + 1) begin : decode
            localparam [1:0] PORT = p;

            wire       chosen = code[3*p+2];
            wire [3:0] entry = {PORT, code[3*p +: 2]};
            reg [37:0] power;
            reg [4:0]  beam;

            always @(posedge clk) begin
                power <= cand_power[38*entry +: 38] & {38{chosen}};
                beam <= cand_beam[5*entry +: 5] & {5{chosen}};
            end

            assign s1_power[38*p +: 38] = power;
            assign s1_beam[5*p +: 5] = beam;
        end
    endgenerate

    // Port pairs in table order: (0,1), (0,2), (1,2), (0,3), (1,3), (2,3)
    localparam [11:0] PAIR_FIRST = {2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
    localparam [11:0] PAIR_SECOND = {2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1};

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : lookup
            localparam [1:0] FIRST = PAIR_FIRST[2*k +: 2];
            localparam [1:0] SECOND = PAIR_SECOND[2*k +: 2];

            wire [3:0] index = {code[3*FIRST +: 2], code[3*SECOND +: 2]};
            reg        compatible;

            always @(posedge clk) begin
                compatible <= compat[16*k + index];
            end

            assign s1_compat[k] = compatible;
        end
    endgenerate

    always @(posedge clk) begin
        s1_search <= searching & ~clear;
        s1_code <= code;
    end

    // Stage 2: validity, rank and carry-save sum
    wire [5:0] pair_ok;

    generate
        for (k = 0; k < 6; k = k + 1) begin : check
            localparam [1:0] FIRST = PAIR_FIRST[2*k +: 2];
            localparam [1:0] SECOND = PAIR_SECOND[2*k +: 2];

            wire both = s1_chosen[FIRST] & s1_chosen[SECOND];
            wire distinct = s1_beam[5*FIRST +: 5] != s1_beam[5*SECOND +: 5];

            assign pair_ok[k] = ~both | (s1_compat[k] & distinct);
        end
    endgenerate

    wire [2:0] chosen_count = {2'd0, s1_chosen[0]} + {2'd0, s1_chosen[1]} + {2'd0, s1_chosen[2]} + {2'd0, s1_chosen[3]};
    wire       s1_valid = s1_search & (&pair_ok);

    // The four powers are compressed to two vectors first, so that no stage
    // holds a carry-propagate add wider than 20 bits.
    wire [37:0] power_0 = s1_power[37:0];
    wire [37:0] power_1 = s1_power[75:38];
    wire [37:0] power_2 = s1_power[113:76];
    wire [38:0] power_3 = {1'b0, s1_power[151:114]};
    wire [38:0] partial_sum = {1'b0, power_0 ^ power_1 ^ power_2};
    wire [38:0] partial_carry = {(power_0 & power_1) | (power_0 & power_2) | (power_1 & power_2), 1'b0};

    reg  [3:0]  s2_candidate;
    reg  [11:0] s2_code;
    reg  [38:0] s2_sum;
    reg  [39:0] s2_carry;

    always @(posedge clk) begin
        s2_candidate[0] <= s1_valid & (chosen_count == 3'd1) & ~clear;
        s2_candidate[1] <= s1_valid & (chosen_count == 3'd2) & ~clear;
        s2_candidate[2] <= s1_valid & (chosen_count == 3'd3) & ~clear;
        s2_candidate[3] <= s1_valid & (chosen_count == 3'd4) & ~clear;
        s2_code <= s1_code;
        s2_sum <= partial_sum ^ partial_carry ^ power_3;
        s2_carry <= {(partial_sum & partial_carry) | (partial_sum & power_3) | (partial_carry & power_3), 1'b0};
    end

    // Stages 3 to 5: the carry-propagate add in chunks of 14 bits, because
    // an adder of 20 bits or more does not fit one cycle at the slow corner.
    reg  [3:0]  s3_candidate;
    reg  [11:0] s3_code;
    reg  [14:0] s3_low;
    reg  [24:0] s3_sum_high;
    reg  [25:0] s3_carry_high;

    always @(posedge clk) begin
        s3_candidate <= s2_candidate & {4{~clear}};
        s3_code <= s2_code;
        s3_low <= {1'b0, s2_sum[13:0]} + {1'b0, s2_carry[13:0]};
        s3_sum_high <= s2_sum[38:14];
        s3_carry_high <= s2_carry[39:14];
    end

    reg  [3:0]  s4_candidate;
    reg  [11:0] s4_code;
    reg  [13:0] s4_low;
    reg  [14:0] s4_middle;
    reg  [10:0] s4_sum_high;
    reg  [11:0] s4_carry_high;

    always @(posedge clk) begin
        s4_candidate <= s3_candidate & {4{~clear}};
        s4_code <= s3_code;
        s4_low <= s3_low[13:0];
        s4_middle <= {1'b0, s3_sum_high[13:0]} + {1'b0, s3_carry_high[13:0]} + {14'd0, s3_low[14]};
        s4_sum_high <= s3_sum_high[24:14];
        s4_carry_high <= s3_carry_high[25:14];
    end

    // Stage 5: summed power
    reg  [3:0]  s5_candidate;
    reg  [11:0] s5_code;
    reg  [39:0] s5_total;

    always @(posedge clk) begin
        s5_candidate <= s4_candidate & {4{~clear}};
        s5_code <= s4_code;
        s5_total[27:0] <= {s4_middle[13:0], s4_low};
        s5_total[39:28] <= {1'b0, s4_sum_high} + s4_carry_high + {11'd0, s4_middle[14]};
    end

    // Running best per rank. This compare-select is a single-cycle loop, so
    // everything but the compare comes from stage 5 flops.
    generate
        for (k = 0; k < 4; k = k + 1) begin : best
            wire        best_clock;
            reg  [39:0] best_sum;
            reg  [11:0] best_code;

            wire greater = s5_total > best_sum;
            wire take = s5_candidate[k] & (~found[k] | greater);

            srsa_clock_gate u_cg_best (
                .clk         (clk),
                .enable      (take),
                .test_enable (scan_en),
                .gclk        (best_clock)
            );

            always @(posedge best_clock) begin
                best_sum <= s5_total;
                best_code <= s5_code;
            end

            reg found_rank;

            always @(posedge clk) begin
                if (clear || begin_search) begin
                    found_rank <= 1'b0;
                end else if (take) begin
                    found_rank <= 1'b1;
                end
            end

            assign found[k] = found_rank;
            assign best_codes[12*k +: 12] = best_code;
        end
    endgenerate

    // Spread engine. Two cycles a port: the compare is registered first and
    // used in the second cycle, which keeps the running maximum out of a
    // single-cycle loop. Pass 0 finds Pmax, pass 1 checks every chosen port.
    wire        engine_on = ranking & ~step[4];
    wire [1:0]  port = step[2:1];
    wire        second = step[0];
    wire        testing = step[3];
    wire [37:0] port_power = s1_power[38*port +: 38];
    wire [2:0]  shift = testing ? user_spread : 3'd0;
    wire [44:0] shifted_power = {7'd0, port_power} << shift;
    reg         no_less;
    reg  [37:0] maximum;
    wire        maximum_clock;
    wire        spread_init = ranking & (step == RANK_START);
    wire        spread_take = engine_on & second & ~testing & no_less;

    always @(posedge clk) begin
        no_less <= shifted_power >= {7'd0, maximum};
    end

    srsa_clock_gate u_cg_maximum (
        .clk         (clk),
        .enable      (spread_init | spread_take),
        .test_enable (scan_en),
        .gclk        (maximum_clock)
    );

    always @(posedge maximum_clock) begin
        if (spread_init) begin
            maximum <= 38'd0;
        end else begin
            maximum <= port_power;
        end
    end

    always @(posedge clk) begin
        if (spread_init) begin
            fail <= 1'b0;
        end else if (engine_on && second && testing && s1_chosen[port] && !no_less) begin
            fail <= 1'b1;
        end
    end

    // Spread-limited flag
    // A rank that is left after its decision had a valid best combination
    // that failed the spread test, so every rank reported after it is
    // spread-limited. Ranks skipped for want of a combination leave it alone.
    reg limited;

    always @(posedge clk) begin
        if (search_last) begin
            limited <= 1'b0;
        end else if (decide && fail && !last_rank) begin
            limited <= 1'b1;
        end
    end

    // Result
    wire result_clock;

    srsa_clock_gate u_cg_result (
        .clk         (clk),
        .enable      (report),
        .test_enable (scan_en),
        .gclk        (result_clock)
    );

    always @(posedge result_clock) begin
        result_rank <= {1'b0, rank} + 3'd1;
        result_mask <= s1_chosen;
        result_slot <= s1_slot;
        result_beam <= s1_beam;
        result_sum <= s5_total;
        result_limited <= limited;
    end

    always @(posedge clk) begin
        result_valid <= report & ~clear;
    end

endmodule
