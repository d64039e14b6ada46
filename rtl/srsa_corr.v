// Correlator. The scheduler walks the six port pairs in order, each as soon as
// both ports are done, and for every candidate pair reads the two beams group
// by group from the memory bank, one word pair every 4/LANES cycles. The word
// pair is held in the operand registers while LANES lanes take LANES subbands
// a cycle, and the lane sums are added into one result per candidate pair.
module srsa_corr #(
    parameter LANES      = 2,
    parameter RD_LATENCY = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         drop,
    input  wire         start,
    input  wire [3:0]   port_done,
    input  wire [79:0]  cand_beam,
    output wire         rd_req,
    output reg  [1:0]   rd_port_a,
    output reg  [4:0]   rd_beam_a,
    output reg  [1:0]   rd_port_b,
    output reg  [4:0]   rd_beam_b,
    output reg  [3:0]   rd_group,
    input  wire         rd_valid,
    input  wire [127:0] rd_data_a,
    input  wire [127:0] rd_data_b,
    output reg          corr_valid,
    output wire [2:0]   corr_pair,
    output wire [1:0]   corr_i,
    output wire [1:0]   corr_j,
    output reg  [38:0]  corr_re,
    output reg  [38:0]  corr_im
);

    localparam [2:0]  PAIRS_DONE = 3'd6;
    localparam [12:0] STEP       = LANES[12:0];
    localparam [12:0] STEP_MASK  = 13'd0 - STEP;
    localparam [5:0]  LAST_STEP  = 6'd0 - STEP[5:0];
    localparam        FEED       = RD_LATENCY + 1;

    wire clear = drop | start;

    // Schedule position {pair, i, j, group, subband}. The low subband bits
    // that LANES makes constant are masked so that synthesis drops them.
    wire        schedule_clock;
    reg  [12:0] schedule;
    wire [2:0]  pair = schedule[12:10];
    wire [1:0]  cand_i = schedule[9:8];
    wire [1:0]  cand_j = schedule[7:6];
    wire [3:0]  group = schedule[5:2];
    wire [1:0]  subband = schedule[1:0];
    reg  [3:0]  pair_ports;

    always @* begin
        case (pair)
            3'd0: pair_ports = 4'b00_01;
            3'd1: pair_ports = 4'b00_10;
            3'd2: pair_ports = 4'b01_10;
            3'd3: pair_ports = 4'b00_11;
            3'd4: pair_ports = 4'b01_11;
            3'd5: pair_ports = 4'b10_11;
            default: pair_ports = 4'b00_00;
        endcase
    end

    wire [1:0] port_p = pair_ports[3:2];
    wire [1:0] port_q = pair_ports[1:0];
    wire       advance = (pair != PAIRS_DONE) & port_done[port_p] & port_done[port_q];
    wire       step_first = schedule[5:0] == 6'd0;
    wire       step_last = schedule[5:0] == LAST_STEP;

    srsa_clock_gate u_cg_schedule (
        .clk         (clk),
        .enable      (advance | clear | ~rst_n),
        .test_enable (scan_en),
        .gclk        (schedule_clock)
    );

    always @(posedge schedule_clock) begin
        if (!rst_n || clear) begin
            schedule <= 13'd0;
        end else begin
            schedule <= (schedule + STEP) & STEP_MASK;
        end
    end

    // Read request
    reg read_request;

    always @(posedge clk) begin
        read_request <= rst_n & ~clear & advance & (subband == 2'd0);
        rd_port_a <= port_p;
        rd_port_b <= port_q;
        rd_beam_a <= cand_beam[5*{port_p, cand_i} +: 5];
        rd_beam_b <= cand_beam[5*{port_q, cand_j} +: 5];
        rd_group <= group;
    end

    // A new user's first write can come in the cycle of start, so the
    // request flop is masked then to keep the macro free.
    assign rd_req = read_request & ~clear;

    // Step tags, one per cycle of the schedule, from the request flop
    // (stage 0) to the lane inputs (stage FEED)
    reg [FEED:0]     tag_valid;
    reg [FEED:0]     tag_first;
    reg [FEED:0]     tag_last;
    reg [2*FEED+1:0] tag_subband;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            tag_valid <= {(FEED + 1){1'b0}};
            tag_first <= {(FEED + 1){1'b0}};
            tag_last <= {(FEED + 1){1'b0}};
        end else begin
            tag_valid <= {tag_valid[FEED-1:0], advance};
            tag_first <= {tag_first[FEED-1:0], advance & step_first};
            tag_last <= {tag_last[FEED-1:0], advance & step_last};
        end
        tag_subband <= {tag_subband[2*FEED-1:0], subband};
    end

    // Operand registers. Reads still in flight from a dropped user come back
    // with rd_valid but without a tag, so they are not loaded.
    wire        operand_load = rd_valid & tag_valid[RD_LATENCY] & (tag_subband[2*RD_LATENCY +: 2] == 2'd0);
    wire        operand_clock_a;
    wire        operand_clock_b;
    reg [127:0] operand_a;
    reg [127:0] operand_b;

    srsa_clock_gate u_cg_operand_a (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gclk        (operand_clock_a)
    );

    srsa_clock_gate u_cg_operand_b (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gclk        (operand_clock_b)
    );

    always @(posedge operand_clock_a) begin
        operand_a <= rd_data_a;
    end

    always @(posedge operand_clock_b) begin
        operand_b <= rd_data_b;
    end

    // Lanes
    wire [1:0]          feed_subband = tag_subband[2*FEED +: 2];
    wire [LANES-1:0]    lane_valid;
    wire [39*LANES-1:0] lane_re;
    wire [39*LANES-1:0] lane_im;

    genvar n;
    generate
        for (n = 0; n < LANES; n = n + 1) begin : lane
            localparam [1:0] OFFSET = n;

            wire [1:0] lane_subband = feed_subband + OFFSET;

            srsa_cmac u_cmac (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (clear),
                .in_valid  (tag_valid[FEED]),
                .in_first  (tag_first[FEED]),
                .in_last   (tag_last[FEED]),
                .a         (operand_a[32*lane_subband +: 32]),
                .b         (operand_b[32*lane_subband +: 32]),
                .out_valid (lane_valid[n]),
                .out_re    (lane_re[39*n +: 39]),
                .out_im    (lane_im[39*n +: 39])
            );
        end
    endgenerate

    // Lane sum. The lanes are identical, so lane 0 speaks for all of them.
    wire        sum_valid;
    wire [38:0] sum_re;
    wire [38:0] sum_im;

    generate
        if (LANES == 1) begin : sum_one
            assign sum_valid = lane_valid[0];
            assign sum_re = lane_re;
            assign sum_im = lane_im;
        end else if (LANES == 2) begin : sum_two
            assign sum_valid = lane_valid[0];
            assign sum_re = lane_re[38:0] + lane_re[77:39];
            assign sum_im = lane_im[38:0] + lane_im[77:39];
        end else begin : sum_four
            wire       partial_clock;
            reg        partial_valid;
            reg [38:0] partial_re_low;
            reg [38:0] partial_re_high;
            reg [38:0] partial_im_low;
            reg [38:0] partial_im_high;

            srsa_clock_gate u_cg_partial (
                .clk         (clk),
                .enable      (lane_valid[0]),
                .test_enable (scan_en),
                .gclk        (partial_clock)
            );

            always @(posedge clk) begin
                partial_valid <= rst_n & ~clear & lane_valid[0];
            end

            always @(posedge partial_clock) begin
                partial_re_low <= lane_re[38:0] + lane_re[77:39];
                partial_re_high <= lane_re[116:78] + lane_re[155:117];
                partial_im_low <= lane_im[38:0] + lane_im[77:39];
                partial_im_high <= lane_im[116:78] + lane_im[155:117];
            end

            assign sum_valid = partial_valid;
            assign sum_re = partial_re_low + partial_re_high;
            assign sum_im = partial_im_low + partial_im_high;
        end
    endgenerate

    // Result
    wire result_clock;

    srsa_clock_gate u_cg_result (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gclk        (result_clock)
    );

    always @(posedge clk) begin
        corr_valid <= rst_n & ~clear & sum_valid;
    end

    always @(posedge result_clock) begin
        corr_re <= sum_re;
        corr_im <= sum_im;
    end

    // Results leave in schedule order, so a count of them is the tag
    wire      count_clock;
    reg [6:0] result_count;

    srsa_clock_gate u_cg_count (
        .clk         (clk),
        .enable      (corr_valid | clear | ~rst_n),
        .test_enable (scan_en),
        .gclk        (count_clock)
    );

    always @(posedge count_clock) begin
        if (!rst_n || clear) begin
            result_count <= 7'd0;
        end else begin
            result_count <= result_count + 7'd1;
        end
    end

    assign corr_pair = result_count[6:4];
    assign corr_i = result_count[3:2];
    assign corr_j = result_count[1:0];

endmodule
