// ============================================================================
// rmw_slice.sv
// Splat write control, survivor 106
// ============================================================================

// Splat read-modify-write control of lss_forward.sv, with weighted_valid and
// straddle as free inputs. The mutated register sits beside its original.
module rmw_slice (
    input logic gclk,
    input logic rst,
    input logic weighted_valid,
    input logic straddle
);
    typedef enum logic [1:0] {RMW_IDLE, RMW_READ, RMW_GAP} rmw_state_t;

    rmw_state_t rmw_state;
    logic       rmw_straddle;
    logic       write_wait;
    logic       write_now;
    logic       write_last;
    logic       mutant_write_last_q; // 106: output inverted, also on its hold path
    logic       mutant_write_last;
    logic       seen_reset;

    initial seen_reset = 1'b0;

    always_ff @(posedge gclk) begin
        if (rst)
            rmw_state <= RMW_IDLE;
        else if (weighted_valid)
            rmw_state <= RMW_READ;
        else if (rmw_state == RMW_READ)
            rmw_state <= RMW_GAP;
        else if (rmw_state == RMW_GAP && rmw_straddle)
            rmw_state <= RMW_READ;
        else
            rmw_state <= RMW_IDLE;
    end

    always_ff @(posedge gclk) begin
        if (weighted_valid)
            rmw_straddle <= straddle;
        else if (rmw_state == RMW_GAP && rmw_straddle)
            rmw_straddle <= 1'b0;
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            write_wait <= 1'b0;
            write_now  <= 1'b0;
        end else begin
            write_wait <= (rmw_state == RMW_GAP);
            write_now  <= write_wait;
        end
    end

    assign mutant_write_last = ~mutant_write_last_q;

    always_ff @(posedge gclk) begin
        if (rmw_state == RMW_GAP) begin
            write_last          <= !rmw_straddle;
            mutant_write_last_q <= !rmw_straddle;
        end else begin
            mutant_write_last_q <= mutant_write_last;
        end
    end

    always_ff @(posedge gclk) begin
        seen_reset <= seen_reset | rst;
    end

    // write_last is read only beside write_now (splat_finished, cells_done)
    always_comb begin
        if (seen_reset && write_now)
            assert (mutant_write_last == write_last);
    end
endmodule
