// Candidate sorter: the four strongest beams of each port
//
// Beams arrive in index order, one port after the other, so we build the list
// of the current port in a working list of four entries, strongest first. A
// new beam is compared with the four entries at once and the entries it beats
// shift down by one. The cycle after beam 31 the list is copied into the
// port's table. Port 3 needs no copy, because nothing is inserted after it
// until the next start or drop, so the working list is its table.
module srsa_sorter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         drop,
    input  wire         start,
    input  wire         power_valid,
    input  wire [1:0]   power_port,
    input  wire [4:0]   power_beam,
    input  wire [37:0]  power_value,
    output reg  [3:0]   port_done,
    output wire [79:0]  cand_beam,
    output wire [607:0] cand_power
);

    // A power that arrives with start or drop belongs to the old user
    wire insert = power_valid & ~drop & ~start;

    reg  [3:0]   valid;
    wire [3:0]   beaten;
    wire [19:0]  work_beam;
    wire [151:0] work_power;

    // Working list
    // An empty entry takes any beam and a valid one gives way only to a
    // strictly greater power, so equal powers keep the lower beam. Valid
    // entries always form a prefix, so beaten is a thermometer code.
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : gen_entry
            reg  [4:0]  beam;
            reg  [37:0] power;
            wire        entry_clock;

            assign beaten[entry] = ~valid[entry] | (power_value > power);
            assign work_beam[5*entry +: 5] = beam;
            assign work_power[38*entry +: 38] = power;

            srsa_clock_gate u_cg_entry (
                .clk         (clk),
                .enable      (insert & beaten[entry]),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            if (entry == 0) begin : gen_head
                always @(posedge entry_clock) begin
                    beam <= power_beam;
                    power <= power_value;
                end
            end else begin : gen_shift
                wire shift = beaten[entry-1];

                always @(posedge entry_clock) begin
                    beam <= shift ? work_beam[5*entry-5 +: 5] : power_beam;
                    power <= shift ? work_power[38*entry-38 +: 38] : power_value;
                end
            end
        end
    endgenerate

    // Port end
    reg       commit;
    reg [1:0] commit_port;

    always @(posedge clk) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else begin
            commit <= insert & (&power_beam);
        end
        commit_port <= power_port;
    end

    // Port tables 0 to 2
    genvar port;
    generate
        for (port = 0; port < 3; port = port + 1) begin : gen_port
            reg  [19:0]  beam;
            reg  [151:0] power;
            wire         table_clock;

            srsa_clock_gate u_cg_table (
                .clk         (clk),
                .enable      (commit & (commit_port == port)),
                .test_enable (scan_en),
                .gclk        (table_clock)
            );

            always @(posedge table_clock) begin
                beam <= work_beam;
                power <= work_power;
            end

            assign cand_beam[20*port +: 20] = beam;
            assign cand_power[152*port +: 152] = power;
        end
    endgenerate

    assign cand_beam[79:60] = work_beam;
    assign cand_power[607:456] = work_power;

    // Valid bits and port flags
    // A commit empties the working list for the next port. The list's
    // contents stay, since they are port 3's table.
    wire       clear = ~rst_n | start | drop;
    wire [3:0] commit_mask = {4{commit}} & (4'd1 << commit_port);
    wire       flag_clock;

    srsa_clock_gate u_cg_flags (
        .clk         (clk),
        .enable      (insert | commit | clear),
        .test_enable (scan_en),
        .gclk        (flag_clock)
    );

    always @(posedge flag_clock) begin
        if (clear) begin
            valid <= 4'd0;
            port_done <= 4'd0;
        end else begin
            valid <= commit ? 4'd0 : {valid[2:0], 1'b1};
            port_done <= port_done | commit_mask;
        end
    end

endmodule
