// Crossings between the ring and the core.
// The configuration word goes from the ring to the core and the status word
// the other way. Each is held by its sender while a toggle request crosses
// through a synchronizer, and the receiver loads the word when it sees the
// request change and returns the request as its acknowledge. The core sends
// a fresh status word as soon as the previous one is acknowledged.
module srsa_cdc (
    // core side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_reset,
    input  wire        scan_en,
    output reg         cfg_valid,
    output reg         cfg_enable,
    output reg  [3:0]  cfg_thresh,
    output reg  [2:0]  cfg_spread,
    input  wire        busy,
    input  wire [31:0] reports,
    input  wire [31:0] dropped,

    // ring side
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_reset,
    input  wire        cfg_send,
    input  wire [7:0]  cfg_word,
    output wire        cfg_busy,
    output wire        status_valid,
    output wire        status_busy,
    output wire [31:0] status_reports,
    output wire [31:0] status_dropped
);

    // Each side clears its handshake flops on its own reset and on its copy of
    // the other side's reset. With the minimum reset length both sides are
    // then all zero at the same time before either is released, so no
    // transfer can be left half done. While only one side is cleared, the
    // other may see one false toggle, which its own clear then wipes.
    wire core_clear = ~rst_n | ring_reset;
    wire ring_clear = ~ring_rst_n | core_reset;

    // configuration, ring side
    reg  cfg_request;
    wire cfg_acknowledge_ring;

    // The ring node only pulses cfg_send while cfg_busy is low and holds
    // cfg_word until the next cfg_send, so the word is stable during a
    // transfer.
    always @(posedge ring_clk) begin
        if (ring_clear)
            cfg_request <= 1'b0;
        else if (cfg_send)
            cfg_request <= ~cfg_request;
    end

    assign cfg_busy = cfg_request ^ cfg_acknowledge_ring;

    // configuration, core side
    wire cfg_request_core;
    reg  cfg_acknowledge;
    wire cfg_take = cfg_request_core ^ cfg_acknowledge;

    srsa_sync u_sync_cfg_request (
        .clk   (clk),
        .clear (core_clear),
        .d     (cfg_request),
        .q     (cfg_request_core)
    );

    always @(posedge clk) begin
        if (core_clear)
            cfg_acknowledge <= 1'b0;
        else
            cfg_acknowledge <= cfg_request_core;
    end

    always @(posedge clk) begin
        if (core_clear)
            cfg_valid <= 1'b0;
        else if (cfg_take)
            cfg_valid <= 1'b1;
    end

    // configuration register
    wire config_clock;

    srsa_clock_gate u_cg_config (
        .clk         (clk),
        .enable      (cfg_take | ~rst_n),
        .test_enable (scan_en),
        .gclk        (config_clock)
    );

    always @(posedge config_clock) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_thresh <= 4'd0;
            cfg_spread <= 3'd0;
        end else begin
            cfg_enable <= cfg_word[0];
            cfg_thresh <= cfg_word[4:1];
            cfg_spread <= cfg_word[7:5];
        end
    end

    srsa_sync u_sync_cfg_acknowledge (
        .clk   (ring_clk),
        .clear (ring_clear),
        .d     (cfg_acknowledge),
        .q     (cfg_acknowledge_ring)
    );

    // status, core side
    reg  status_request;
    wire status_acknowledge_core;
    wire status_load = ~(status_request ^ status_acknowledge_core) & ~core_clear;

    always @(posedge clk) begin
        if (core_clear)
            status_request <= 1'b0;
        else if (status_load)
            status_request <= ~status_request;
    end

    // status word, held until acknowledged
    wire        status_clock;
    reg  [64:0] status_hold;

    srsa_clock_gate u_cg_status (
        .clk         (clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gclk        (status_clock)
    );

    always @(posedge status_clock) begin
        status_hold <= {busy, reports, dropped};
    end

    assign status_busy = status_hold[64];
    assign status_reports = status_hold[63:32];
    assign status_dropped = status_hold[31:0];

    // status, ring side
    wire status_request_ring;
    reg  status_acknowledge;

    srsa_sync u_sync_status_request (
        .clk   (ring_clk),
        .clear (ring_clear),
        .d     (status_request),
        .q     (status_request_ring)
    );

    // The ring node loads its shadow from status_hold in the cycle that
    // status_valid is high, at the same edge as the acknowledge changes. The
    // core reloads status_hold no earlier than two clk edges after that.
    assign status_valid = status_request_ring ^ status_acknowledge;

    always @(posedge ring_clk) begin
        if (ring_clear)
            status_acknowledge <= 1'b0;
        else
            status_acknowledge <= status_request_ring;
    end

    srsa_sync u_sync_status_acknowledge (
        .clk   (clk),
        .clear (core_clear),
        .d     (status_acknowledge),
        .q     (status_acknowledge_core)
    );

endmodule
