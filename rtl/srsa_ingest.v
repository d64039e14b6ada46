// Input stream ingest: handshake, framing and beat numbering
//
// Every stream pin lands in an input flop and s_axis_tready is a flop too, so
// we learn that a beat was taken a cycle late, from the registered tvalid and
// a registered copy of tready. The framing rules are applied in that cycle,
// and a stored beat leaves on beat_* a cycle later with start and drop. A
// tuser beat inside a user gives drop and the new user's beat 0 in the same
// cycle, so downstream stages clear on drop but keep the beat that comes
// with it.
module srsa_ingest (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         cfg_valid,
    input  wire         cfg_enable,
    input  wire [3:0]   cfg_thresh,
    input  wire [2:0]   cfg_spread,
    input  wire         report_done,
    output reg          beat_valid,
    output reg  [1:0]   beat_port,
    output reg  [4:0]   beat_beam,
    output reg  [3:0]   beat_group,
    output reg  [127:0] beat_data,
    output reg          start,
    output reg          drop,
    output reg  [3:0]   user_thresh,
    output reg  [2:0]   user_spread,
    output reg  [15:0]  user_seq,
    output reg          busy,
    output reg  [31:0]  dropped
);

    // Input registers
    reg [127:0] in_data;
    reg         in_valid;
    reg         in_last;
    reg         in_user;
    reg         in_ready;
    wire        in_clock;

    srsa_clock_gate u_cg_in (
        .clk         (clk),
        .enable      (s_axis_tready),
        .test_enable (scan_en),
        .gclk        (in_clock)
    );

    always @(posedge in_clock) begin
        in_data <= s_axis_tdata;
        in_valid <= s_axis_tvalid;
        in_last <= s_axis_tlast;
        in_user <= s_axis_tuser;
    end

    always @(posedge clk) begin
        in_ready <= s_axis_tready;
    end

    // Framing of the taken beat
    reg        active;
    reg        waiting;
    reg        drop_twice;
    reg [10:0] count;

    wire taken = in_valid & in_ready;
    wire user_beat = taken & in_user;
    wire next_beat = taken & ~in_user & active;
    wire port_end = &count[8:0];
    wire user_end = &count;
    wire bad_last = next_beat & (in_last ^ port_end);
    wire bad_first = user_beat & in_last;
    wire drop_old = user_beat & active;
    wire drop_now = drop_old | bad_first | bad_last;
    wire store = (user_beat & ~in_last) | (next_beat & ~bad_last);
    wire [10:0] store_index = user_beat ? 11'd0 : count;
    wire last_stored = next_beat & ~bad_last & user_end;

    wire active_next = user_beat ? ~in_last : active & ~bad_last & ~last_stored;
    wire waiting_next = (waiting & ~report_done) | last_stored;

    // Beat 2047 may be offered next
    wire final_after_store = next_beat & (count == 11'd2046);
    wire final_next = active_next & (store ? final_after_store : user_end);

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            waiting <= 1'b0;
            beat_valid <= 1'b0;
            start <= 1'b0;
            drop <= 1'b0;
            drop_twice <= 1'b0;
            busy <= 1'b0;
        end else begin
            active <= active_next;
            waiting <= waiting_next;
            beat_valid <= store;
            start <= user_beat & ~in_last;
            drop <= drop_now;
            drop_twice <= drop_old & bad_first;
            busy <= active_next | waiting_next;
        end
    end

    // Ready
    // We cannot tell in time whether the beat offered now is taken, so when
    // it could be beat 2047 tready drops for a cycle. Once that beat is seen
    // stored, waiting holds tready low until report_done.
    wire accept = cfg_valid & ~waiting_next & (cfg_enable | active_next);
    wire check_final = s_axis_tready & final_next;

    always @(posedge clk) begin
        s_axis_tready <= port_rst_n & rst_n & accept & ~check_final;
    end

    // Beat counter
    wire count_clock;

    srsa_clock_gate u_cg_count (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gclk        (count_clock)
    );

    always @(posedge count_clock) begin
        count <= store_index + 11'd1;
    end

    // Stored beat
    wire beat_clock;

    srsa_clock_gate u_cg_beat (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gclk        (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_port <= store_index[10:9];
        beat_beam <= store_index[8:4];
        beat_group <= store_index[3:0];
        beat_data <= in_data;
    end

    // Sequence number and configuration snapshot
    // user_seq resets to all ones so that the first user started gets 0.
    wire user_clock;

    srsa_clock_gate u_cg_user (
        .clk         (clk),
        .enable      (user_beat | ~rst_n),
        .test_enable (scan_en),
        .gclk        (user_clock)
    );

    always @(posedge user_clock) begin
        if (!rst_n) begin
            user_seq <= 16'hffff;
            user_thresh <= 4'd0;
            user_spread <= 3'd0;
        end else begin
            user_seq <= user_seq + 16'd1;
            user_thresh <= cfg_thresh;
            user_spread <= cfg_spread;
        end
    end

    // Drop counter
    // A tuser beat with tlast inside a user ends two users at once.
    wire dropped_clock;

    srsa_clock_gate u_cg_dropped (
        .clk         (clk),
        .enable      (drop | ~rst_n),
        .test_enable (scan_en),
        .gclk        (dropped_clock)
    );

    always @(posedge dropped_clock) begin
        if (!rst_n) begin
            dropped <= 32'd0;
        end else begin
            dropped <= dropped + {30'd0, drop_twice, ~drop_twice};
        end
    end

endmodule
