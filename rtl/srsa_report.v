// Report stream: two beats for each result
//
// A result loads beat 0 straight into the output register and keeps the
// summed power for beat 1, which replaces beat 0 once that is taken.
// m_axis_tready only reaches the output gate enable and the tvalid and tlast
// flops, so nothing at the pins depends on it within a cycle.
module srsa_report (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        scan_en,
    input  wire        result_valid,
    input  wire [2:0]  result_rank,
    input  wire [3:0]  result_mask,
    input  wire [7:0]  result_slot,
    input  wire [19:0] result_beam,
    input  wire [39:0] result_sum,
    input  wire        result_limited,
    input  wire [15:0] user_seq,
    input  wire [3:0]  user_thresh,
    input  wire [2:0]  user_spread,
    input  wire        m_axis_tready,
    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast,
    output reg         report_done,
    output reg  [31:0] reports
);

    wire taken = m_axis_tvalid & m_axis_tready;
    wire advance = taken & ~m_axis_tlast;
    wire finish = taken & m_axis_tlast;

    // Beat 0 fields
    wire [63:0] head = {
        user_seq,
        result_limited,
        user_spread,
        user_thresh,
        1'b0, result_slot[7:6], result_beam[19:15],
        1'b0, result_slot[5:4], result_beam[14:10],
        1'b0, result_slot[3:2], result_beam[9:5],
        1'b0, result_slot[1:0], result_beam[4:0],
        result_mask,
        1'b0,
        result_rank
    };

    // Summed power for beat 1
    reg  [39:0] sum;
    wire        sum_clock;

    srsa_clock_gate u_cg_sum (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gclk        (sum_clock)
    );

    always @(posedge sum_clock) begin
        sum <= result_sum;
    end

    // Output data
    wire data_clock;

    srsa_clock_gate u_cg_data (
        .clk         (clk),
        .enable      (result_valid | advance),
        .test_enable (scan_en),
        .gclk        (data_clock)
    );

    always @(posedge data_clock) begin
        m_axis_tdata <= result_valid ? head : {24'd0, sum};
    end

    // Handshake
    // tvalid is cleared by port_rst_n, a cycle before the logic enters reset.
    wire valid_next = result_valid | (m_axis_tvalid & ~finish);

    always @(posedge clk) begin
        m_axis_tvalid <= port_rst_n & rst_n & valid_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
            report_done <= 1'b0;
        end else begin
            m_axis_tlast <= ~result_valid & (advance | m_axis_tlast & ~finish);
            report_done <= finish;
        end
    end

    // Report counter
    wire reports_clock;

    srsa_clock_gate u_cg_reports (
        .clk         (clk),
        .enable      (report_done | ~rst_n),
        .test_enable (scan_en),
        .gclk        (reports_clock)
    );

    always @(posedge reports_clock) begin
        if (!rst_n) begin
            reports <= 32'd0;
        end else begin
            reports <= reports + 32'd1;
        end
    end

endmodule
