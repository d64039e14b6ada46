// Pielinen-SRSA top level.
// The core units run on clk, and the ring node with the ring side of the
// crossings runs on ring_clk, or on clk in test mode. Each reset pin has a
// synchronizer in its own domain and a second one in the other domain, which
// clears that side of the crossings.
module srsa #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ring clock, clk in test mode
    wire ring_clock;

    srsa_clock_mux u_clock_mux_ring (
        .clk0    (ring_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    // resets
    wire core_port_rst_n;
    wire core_rst_n;
    wire ring_port_rst_n;
    wire ring_logic_rst_n;
    wire core_in_ring_rst_n;
    wire ring_in_core_rst_n;

    srsa_reset_sync u_reset_sync_core (
        .clk        (clk),
        .rst_pin_n  (rst_n),
        .test_mode  (test_mode),
        .port_rst_n (core_port_rst_n),
        .rst_n      (core_rst_n)
    );

    srsa_reset_sync u_reset_sync_ring (
        .clk        (ring_clock),
        .rst_pin_n  (ring_rst_n),
        .test_mode  (test_mode),
        .port_rst_n (ring_port_rst_n),
        .rst_n      (ring_logic_rst_n)
    );

    srsa_reset_sync u_reset_sync_core_to_ring (
        .clk        (ring_clock),
        .rst_pin_n  (rst_n),
        .test_mode  (test_mode),
        .port_rst_n (),
        .rst_n      (core_in_ring_rst_n)
    );

    srsa_reset_sync u_reset_sync_ring_to_core (
        .clk        (clk),
        .rst_pin_n  (ring_rst_n),
        .test_mode  (test_mode),
        .port_rst_n (),
        .rst_n      (ring_in_core_rst_n)
    );

    wire core_reset = ~core_in_ring_rst_n;
    wire ring_reset = ~ring_in_core_rst_n;

    // ingest
    wire         cfg_valid;
    wire         cfg_enable;
    wire [3:0]   cfg_thresh;
    wire [2:0]   cfg_spread;
    wire         report_done;
    wire         beat_valid;
    wire [1:0]   beat_port;
    wire [4:0]   beat_beam;
    wire [3:0]   beat_group;
    wire [127:0] beat_data;
    wire         start;
    wire         drop;
    wire [3:0]   user_thresh;
    wire [2:0]   user_spread;
    wire [15:0]  user_seq;
    wire         busy;
    wire [31:0]  dropped;

    srsa_ingest u_ingest (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .cfg_valid     (cfg_valid),
        .cfg_enable    (cfg_enable),
        .cfg_thresh    (cfg_thresh),
        .cfg_spread    (cfg_spread),
        .report_done   (report_done),
        .beat_valid    (beat_valid),
        .beat_port     (beat_port),
        .beat_beam     (beat_beam),
        .beat_group    (beat_group),
        .beat_data     (beat_data),
        .start         (start),
        .drop          (drop),
        .user_thresh   (user_thresh),
        .user_spread   (user_spread),
        .user_seq      (user_seq),
        .busy          (busy),
        .dropped       (dropped)
    );

    // beam powers
    wire        power_valid;
    wire [1:0]  power_port;
    wire [4:0]  power_beam;
    wire [37:0] power_value;

    srsa_power u_power (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .drop        (drop),
        .beat_valid  (beat_valid),
        .beat_port   (beat_port),
        .beat_beam   (beat_beam),
        .beat_group  (beat_group),
        .beat_data   (beat_data),
        .power_valid (power_valid),
        .power_port  (power_port),
        .power_beam  (power_beam),
        .power_value (power_value)
    );

    // candidates
    wire [3:0]   port_done;
    wire [79:0]  cand_beam;
    wire [607:0] cand_power;

    srsa_sorter u_sorter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .drop        (drop),
        .start       (start),
        .power_valid (power_valid),
        .power_port  (power_port),
        .power_beam  (power_beam),
        .power_value (power_value),
        .port_done   (port_done),
        .cand_beam   (cand_beam),
        .cand_power  (cand_power)
    );

    // beat memory
    wire         rd_req;
    wire [1:0]   rd_port_a;
    wire [4:0]   rd_beam_a;
    wire [1:0]   rd_port_b;
    wire [4:0]   rd_beam_b;
    wire [3:0]   rd_group;
    wire         rd_valid;
    wire [127:0] rd_data_a;
    wire [127:0] rd_data_b;

    srsa_membank u_membank (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_port  (beat_port),
        .beat_beam  (beat_beam),
        .beat_group (beat_group),
        .beat_data  (beat_data),
        .rd_req     (rd_req),
        .rd_port_a  (rd_port_a),
        .rd_beam_a  (rd_beam_a),
        .rd_port_b  (rd_port_b),
        .rd_beam_b  (rd_beam_b),
        .rd_group   (rd_group),
        .rd_valid   (rd_valid),
        .rd_data_a  (rd_data_a),
        .rd_data_b  (rd_data_b)
    );

    // correlations
    wire        corr_valid;
    wire [2:0]  corr_pair;
    wire [1:0]  corr_i;
    wire [1:0]  corr_j;
    wire [38:0] corr_re;
    wire [38:0] corr_im;

    srsa_corr #(
        .LANES (LANES)
    ) u_corr (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .drop       (drop),
        .start      (start),
        .port_done  (port_done),
        .cand_beam  (cand_beam),
        .rd_req     (rd_req),
        .rd_port_a  (rd_port_a),
        .rd_beam_a  (rd_beam_a),
        .rd_port_b  (rd_port_b),
        .rd_beam_b  (rd_beam_b),
        .rd_group   (rd_group),
        .rd_valid   (rd_valid),
        .rd_data_a  (rd_data_a),
        .rd_data_b  (rd_data_b),
        .corr_valid (corr_valid),
        .corr_pair  (corr_pair),
        .corr_i     (corr_i),
        .corr_j     (corr_j),
        .corr_re    (corr_re),
        .corr_im    (corr_im)
    );

    // pair test
    wire [95:0] compat;
    wire        compat_done;

    srsa_pairtest #(
        .LANES (LANES)
    ) u_pairtest (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .drop        (drop),
        .start       (start),
        .user_thresh (user_thresh),
        .cand_power  (cand_power),
        .corr_valid  (corr_valid),
        .corr_pair   (corr_pair),
        .corr_i      (corr_i),
        .corr_j      (corr_j),
        .corr_re     (corr_re),
        .corr_im     (corr_im),
        .compat      (compat),
        .compat_done (compat_done)
    );

    // pairing search
    wire        result_valid;
    wire [2:0]  result_rank;
    wire [3:0]  result_mask;
    wire [7:0]  result_slot;
    wire [19:0] result_beam;
    wire [39:0] result_sum;
    wire        result_limited;

    srsa_search u_search (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .drop         (drop),
        .start        (start),
        .compat_done  (compat_done),
        .compat       (compat),
        .user_spread  (user_spread),
        .cand_beam    (cand_beam),
        .cand_power   (cand_power),
        .result_valid (result_valid),
        .result_rank  (result_rank),
        .result_mask  (result_mask),
        .result_slot  (result_slot),
        .result_beam  (result_beam),
        .result_sum   (result_sum),
        .result_limited (result_limited)
    );

    // report stream
    wire [31:0] reports;

    srsa_report u_report (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .result_valid  (result_valid),
        .result_rank   (result_rank),
        .result_mask   (result_mask),
        .result_slot   (result_slot),
        .result_beam   (result_beam),
        .result_sum    (result_sum),
        .result_limited (result_limited),
        .user_seq      (user_seq),
        .user_thresh   (user_thresh),
        .user_spread   (user_spread),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .report_done   (report_done),
        .reports       (reports)
    );

    // crossings
    wire        cfg_send;
    wire [7:0]  cfg_word;
    wire        cfg_busy;
    wire        status_valid;
    wire        status_busy;
    wire [31:0] status_reports;
    wire [31:0] status_dropped;

    srsa_cdc u_cdc (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ring_reset     (ring_reset),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_enable     (cfg_enable),
        .cfg_thresh     (cfg_thresh),
        .cfg_spread     (cfg_spread),
        .busy           (busy),
        .reports        (reports),
        .dropped        (dropped),
        .ring_clk       (ring_clock),
        .ring_rst_n     (ring_logic_rst_n),
        .core_reset     (core_reset),
        .cfg_send       (cfg_send),
        .cfg_word       (cfg_word),
        .cfg_busy       (cfg_busy),
        .status_valid   (status_valid),
        .status_busy    (status_busy),
        .status_reports (status_reports),
        .status_dropped (status_dropped)
    );

    // register ring
    srsa_ring #(
        .LANES (LANES)
    ) u_ring (
        .ring_clk       (ring_clock),
        .ring_rst_n     (ring_logic_rst_n),
        .port_rst_n     (ring_port_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_reset     (core_reset),
        .cfg_busy       (cfg_busy),
        .status_valid   (status_valid),
        .status_busy    (status_busy),
        .status_reports (status_reports),
        .status_dropped (status_dropped),
        .cfg_send       (cfg_send),
        .cfg_word       (cfg_word)
    );

    // The chains are stitched after placement, which drives scan_out.
    assign scan_out = 16'd0;

endmodule
