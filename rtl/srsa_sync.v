// Two-flop synchronizer with synchronous clear
module srsa_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             clear,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // sync_first samples the asynchronous input and is the only stage
    // allowed to go metastable, so no scan chain may end on it.
    reg [WIDTH-1:0] sync_first;
    reg [WIDTH-1:0] sync_second;

    always @(posedge clk) begin
        if (clear) begin
            sync_first <= {WIDTH{1'b0}};
            sync_second <= {WIDTH{1'b0}};
        end else begin
            sync_first <= d;
            sync_second <= sync_first;
        end
    end

    assign q = sync_second;

endmodule
