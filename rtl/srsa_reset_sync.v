// Reset synchronizer, three stages, bypassed in test mode
module srsa_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire port_rst_n,
    output wire rst_n
);

    // Both edges of the pin are synchronized, so the outputs only change on a
    // clock edge and the flops need no asynchronous clear. They are kept out
    // of the scan chains.
    reg sync_first;
    reg sync_second;
    reg sync_third;

    always @(posedge clk) begin
        sync_first <= rst_pin_n;
        sync_second <= sync_first;
        sync_third <= sync_second;
    end

    assign port_rst_n = test_mode ? rst_pin_n : sync_second;
    assign rst_n = test_mode ? rst_pin_n : sync_third;

endmodule
