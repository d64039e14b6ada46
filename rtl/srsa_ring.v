// Register ring node and register file, on the ring clock.
// A word is registered in, served, forwarded or passed, and registered out,
// so it leaves two ring cycles after it arrived. The node keeps CTRL and
// THRESH, the sticky framing-error bit and a shadow of the core's status, and
// sends the configuration to the core after every change and every reset.
module srsa_ring #(
    parameter LANES = 2
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        port_rst_n,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,
    input  wire        core_reset,
    input  wire        cfg_busy,
    input  wire        status_valid,
    input  wire        status_busy,
    input  wire [31:0] status_reports,
    input  wire [31:0] status_dropped,
    output reg         cfg_send,
    output reg  [7:0]  cfg_word
);

    localparam [7:0] ADDR_ID = 8'd0;
    localparam [7:0] ADDR_CTRL = 8'd1;
    localparam [7:0] ADDR_THRESH = 8'd2;
    localparam [7:0] ADDR_STATUS = 8'd3;
    localparam [7:0] ADDR_REPORTS = 8'd4;
    localparam [7:0] ADDR_DROPPED = 8'd5;

    localparam [7:0] LANE_COUNT = LANES;
    localparam [31:0] ID_VALUE = {24'h535253, LANE_COUNT};

    // input register
    reg        in_valid;
    reg [47:0] in_data;

    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid & ring_rst_n;
        in_data <= ring_in_data;
    end

    // word fields
    wire        kind_response = in_data[47];
    wire        kind_write = in_data[46];
    wire        error_in = in_data[45];
    wire [4:0]  hop = in_data[44:40];
    wire [7:0]  address = in_data[39:32];
    wire [31:0] data_in = in_data[31:0];

    wire hop_zero = (hop == 5'd0);
    wire serve = ~kind_response & hop_zero;
    wire forward = ~kind_response & ~hop_zero;

    // address decode
    wire at_id = (address == ADDR_ID);
    wire at_ctrl = (address == ADDR_CTRL);
    wire at_thresh = (address == ADDR_THRESH);
    wire at_status = (address == ADDR_STATUS);
    wire at_reports = (address == ADDR_REPORTS);
    wire at_dropped = (address == ADDR_DROPPED);

    wire writable = at_ctrl | at_thresh | at_status;
    wire readable = writable | at_id | at_reports | at_dropped;
    wire access_error = kind_write ? ~writable : ~readable;

    // register writes
    wire write_strobe = in_valid & serve & kind_write;
    wire write_ctrl = write_strobe & at_ctrl;
    wire write_thresh = write_strobe & at_thresh;
    wire clear_framing = write_strobe & at_status & data_in[0];

    // CTRL
    reg enable;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            enable <= 1'b0;
        else if (write_ctrl)
            enable <= data_in[0];
    end

    // THRESH
    wire       thresh_clock;
    reg  [3:0] threshold;
    reg  [2:0] spread;

    srsa_clock_gate u_cg_thresh (
        .clk         (ring_clk),
        .enable      (write_thresh | ~ring_rst_n),
        .test_enable (scan_en),
        .gclk        (thresh_clock)
    );

    always @(posedge thresh_clock) begin
        if (!ring_rst_n) begin
            threshold <= 4'd8;
            spread <= 3'd2;
        end else begin
            threshold <= data_in[3:0];
            spread <= data_in[6:4];
        end
    end

    // status shadow
    // The shadow is cleared while the core is in reset, so a status word torn
    // by a core reset is never readable.
    wire        shadow_clear = core_reset | ~ring_rst_n;
    wire        shadow_clock;
    reg         shadow_busy;
    reg  [31:0] shadow_reports;
    reg  [31:0] shadow_dropped;

    srsa_clock_gate u_cg_shadow (
        .clk         (ring_clk),
        .enable      (status_valid | shadow_clear),
        .test_enable (scan_en),
        .gclk        (shadow_clock)
    );

    always @(posedge shadow_clock) begin
        if (shadow_clear) begin
            shadow_busy <= 1'b0;
            shadow_reports <= 32'd0;
            shadow_dropped <= 32'd0;
        end else begin
            shadow_busy <= status_busy;
            shadow_reports <= status_reports;
            shadow_dropped <= status_dropped;
        end
    end

    // framing error
    // The first status word after a ring reset only loads the shadow. A new
    // DROPPED count sets the bit, and the set wins over a write of 1.
    reg shadow_loaded;
    reg framing_error;

    wire dropped_changed = status_valid & shadow_loaded & (status_dropped != shadow_dropped);

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            shadow_loaded <= 1'b0;
        else if (status_valid)
            shadow_loaded <= 1'b1;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            framing_error <= 1'b0;
        else if (dropped_changed)
            framing_error <= 1'b1;
        else if (clear_framing)
            framing_error <= 1'b0;
    end

    // read data
    // The shadow is cleared one ring edge after core_reset rises, so in that
    // ring cycle it still holds the core's counts. The shadow's fields read
    // 0 whenever core_reset is set, in the same cycle as the core-in-reset
    // bit.
    reg [31:0] read_data;
    wire        shadow_readable = ~core_reset;
    wire        read_busy = shadow_busy & shadow_readable;
    wire [31:0] read_reports = shadow_reports & {32{shadow_readable}};
    wire [31:0] read_dropped = shadow_dropped & {32{shadow_readable}};

    always @(*) begin
        case (address)
            ADDR_ID:      read_data = ID_VALUE;
            ADDR_CTRL:    read_data = {31'd0, enable};
            ADDR_THRESH:  read_data = {25'd0, spread, threshold};
            ADDR_STATUS:  read_data = {29'd0, read_busy, core_reset, framing_error};
            ADDR_REPORTS: read_data = read_reports;
            ADDR_DROPPED: read_data = read_dropped;
            default:      read_data = 32'd0;
        endcase
    end

    // output register
    // A served request leaves as the matching response with hop 0. A write
    // response carries the written data, also when the write is refused.
    always @(posedge ring_clk) begin
        ring_out_valid <= in_valid & port_rst_n;
    end

    always @(posedge ring_clk) begin
        ring_out_data[47] <= kind_response | hop_zero;
        ring_out_data[46] <= kind_write;
        ring_out_data[45] <= serve ? access_error : error_in;
        ring_out_data[44:40] <= forward ? hop - 5'd1 : hop;
        ring_out_data[39:32] <= address;
        ring_out_data[31:0] <= (serve & ~kind_write) ? read_data : data_in;
    end

    // configuration to the core
    // A send is held pending while the previous word is on its way or the
    // core is in reset, and then goes out with the latest register values.
    // Both resets leave it pending, so the word follows the end of either.
    reg  send_pending;
    wire send_now = send_pending & ~cfg_busy & ~cfg_send & ~core_reset;

    always @(posedge ring_clk) begin
        if (!ring_rst_n | core_reset | write_ctrl | write_thresh)
            send_pending <= 1'b1;
        else if (send_now)
            send_pending <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            cfg_send <= 1'b0;
        else
            cfg_send <= send_now;
    end

    wire config_word_clock;

    srsa_clock_gate u_cg_config_word (
        .clk         (ring_clk),
        .enable      (send_now),
        .test_enable (scan_en),
        .gclk        (config_word_clock)
    );

    always @(posedge config_word_clock) begin
        cfg_word <= {spread, threshold, enable};
    end

endmodule
