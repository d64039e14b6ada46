// Ring clock select, clk1 when select is high
module srsa_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // The kit has no 2:1 mux cell, so we build it from two named cells that
    // synthesis cannot merge into the surrounding logic. The clock tree and
    // the constraints can then refer to u_mux/Y. select is static (test_mode),
    // so the AND-OR form needs no glitch protection.
    wire select_n;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
