// ============================================================================
// lss_reset_sync.sv
// Two-stage reset synchronizer
// ============================================================================

module lss_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic rst_meta;

    // Assertion is synchronized as well, because ASAP7 scan flip-flops have
    // no asynchronous reset.
    always_ff @(posedge clk) begin
        rst_meta <= ~rst_n;
        rst      <= rst_meta;
    end

endmodule
