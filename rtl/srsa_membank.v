// Memory bank for the four ports of one user. Port p lives in macros 2p
// (beams 0 to 15) and 2p+1 (beams 16 to 31) at word {beam[3:0], group}. We
// register the ingest's writes and the correlator's paired reads once into
// each macro's inputs. A read comes back four cycles after its request: macro
// inputs, macro access, the port's read register, then the A/B output registers.
module srsa_membank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [1:0]   beat_port,
    input  wire [4:0]   beat_beam,
    input  wire [3:0]   beat_group,
    input  wire [127:0] beat_data,
    input  wire         rd_req,
    input  wire [1:0]   rd_port_a,
    input  wire [4:0]   rd_beam_a,
    input  wire [1:0]   rd_port_b,
    input  wire [4:0]   rd_beam_b,
    input  wire [3:0]   rd_group,
    output reg          rd_valid,
    output reg  [127:0] rd_data_a,
    output reg  [127:0] rd_data_b
);

    // Write data, shared by all macros
    wire        write_data_clock;
    reg [127:0] write_data;

    srsa_clock_gate u_cg_write_data (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gclk        (write_data_clock)
    );

    always @(posedge write_data_clock) begin
        write_data <= beat_data;
    end

    // Macros and their input registers
    wire [7:0]    write_select;
    wire [7:0]    read_select;
    wire [1023:0] macro_data;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : bank
            localparam [2:0] INDEX = m;
            localparam [1:0] PORT = INDEX[2:1];
            localparam       HIGH = INDEX[0];

            reg       ce_q;
            reg       we_q;
            reg [7:0] addr_q;
            wire      ce_pin;

            wire read_a = (rd_port_a == PORT) & (rd_beam_a[4] == HIGH);
            wire read_b = (rd_port_b == PORT) & (rd_beam_b[4] == HIGH);

            assign write_select[m] = beat_valid & (beat_port == PORT) & (beat_beam[4] == HIGH);
            assign read_select[m] = rd_req & (read_a | read_b);

            // Writes win the address if they ever met a read here
            always @(posedge clk) begin
                ce_q <= rst_n & ~scan_en & (write_select[m] | read_select[m]);
                we_q <= write_select[m];
                if (write_select[m]) begin
                    addr_q <= {beat_beam[3:0], beat_group};
                end else if (rd_port_a == PORT) begin
                    addr_q <= {rd_beam_a[3:0], rd_group};
                end else begin
                    addr_q <= {rd_beam_b[3:0], rd_group};
                end
            end

            // ce_q is a scan flop like the rest, so the enable is also
            // blocked at the pin while the chains shift.
            assign ce_pin = ce_q & ~scan_en;

            srsa_sram u_sram (
                .clk   (clk),
                .ce    (ce_pin),
                .we    (we_q),
                .addr  (addr_q),
                .wdata (write_data),
                .rdata (macro_data[128*m +: 128])
            );
        end
    endgenerate

    // One write and one read on a macro in the same cycle is a schedule error
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((write_select & read_select) == 8'd0);
        end
    end

    // Read tags
    reg       read_s1;
    reg [1:0] port_a_s1;
    reg [1:0] port_b_s1;
    reg       high_a_s1;
    reg       high_b_s1;
    reg       read_s2;
    reg [1:0] port_a_s2;
    reg [1:0] port_b_s2;
    reg       read_s3;
    reg [1:0] port_a_s3;
    reg [1:0] port_b_s3;

    always @(posedge clk) begin
        read_s1 <= rst_n & rd_req;
        port_a_s1 <= rd_port_a;
        port_b_s1 <= rd_port_b;
        high_a_s1 <= rd_beam_a[4];
        high_b_s1 <= rd_beam_b[4];

        read_s2 <= rst_n & read_s1;
        port_a_s2 <= port_a_s1;
        port_b_s2 <= port_b_s1;

        read_s3 <= rst_n & read_s2;
        port_a_s3 <= port_a_s2;
        port_b_s3 <= port_b_s2;

        rd_valid <= rst_n & read_s3;
    end

    // Per-port read registers, placed in the channel between the port's two
    // macros. A macro's rd_out is valid only in the cycle after its access.
    wire [511:0] read_words;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : port
            localparam [1:0] PORT = q;

            reg         read_enable;
            reg         read_high;
            wire        read_clock;
            reg [127:0] read_word;

            always @(posedge clk) begin
                read_enable <= read_s1 & ((port_a_s1 == PORT) | (port_b_s1 == PORT));
                read_high <= (port_a_s1 == PORT) ? high_a_s1 : high_b_s1;
            end

            srsa_clock_gate u_cg_read (
                .clk         (clk),
                .enable      (read_enable),
                .test_enable (scan_en),
                .gclk        (read_clock)
            );

            always @(posedge read_clock) begin
                read_word <= read_high ? macro_data[256*q+128 +: 128] : macro_data[256*q +: 128];
            end

            assign read_words[128*q +: 128] = read_word;
        end
    endgenerate

    // A/B output registers
    wire output_clock_a;
    wire output_clock_b;

    srsa_clock_gate u_cg_data_a (
        .clk         (clk),
        .enable      (read_s3),
        .test_enable (scan_en),
        .gclk        (output_clock_a)
    );

    srsa_clock_gate u_cg_data_b (
        .clk         (clk),
        .enable      (read_s3),
        .test_enable (scan_en),
        .gclk        (output_clock_b)
    );

    always @(posedge output_clock_a) begin
        rd_data_a <= read_words[128*port_a_s3 +: 128];
    end

    always @(posedge output_clock_b) begin
        rd_data_b <= read_words[128*port_b_s3 +: 128];
    end

endmodule
