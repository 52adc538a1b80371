// ============================================================================
// forward_share_limits.v
// Share register limits of the forward model
// ============================================================================

// Read after expose -evert-dff, so each register appears as a .q input and
// a .d output. Every port left open, rst included, becomes a free input.
module forward_share_limits (
    input  wire [183:0] \in_fifo_entry.q ,
    output wire         violation
);
    wire        valid;
    wire [7:0]  fx;
    wire [8:0]  gx;
    wire [23:0] upper;
    wire [23:0] lower;

    lss_forward forward (
        .\fifo_entry.q  (\in_fifo_entry.q ),
        .\share_valid.d (valid),
        .\share_fx.d    (fx),
        .\share_gx.d    (gx),
        .\share_upper.d (upper),
        .\share_lower.d (lower)
    );

    assign violation = valid && !(gx == 9'd256 - {1'b0, fx} && upper[0] == lower[0]
                                  && upper <= 24'hFFFF00 && lower < 24'hFF0000);
endmodule
