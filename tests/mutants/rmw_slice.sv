// ============================================================================
// rmw_slice.sv
// Splat write control, survivors 93, 107 and 111
// ============================================================================

// Splat read-modify-write control of lss_forward.sv, with the product
// registers as one free word and straddle as a free input. Each mutated
// register sits beside its original.
module rmw_slice (
    input logic        gclk,
    input logic        rst,
    input logic        weighted_valid,
    input logic [31:0] weighted_word,
    input logic        straddle
);
    typedef enum logic [1:0] {RMW_IDLE, RMW_READ, RMW_GAP} rmw_state_t;

    logic        product_valid;
    logic [31:0] product_word;
    rmw_state_t  rmw_state;
    logic        rmw_straddle;
    logic [31:0] rmw_even_left;
    logic [31:0] rmw_even_right;
    logic [31:0] mutant_even_left;    // 111: condition stuck at 1
    logic [31:0] mutant_even_right;   // 93: condition inverted
    logic        write_wait;
    logic        write_now;
    logic        write_last;
    logic        mutant_write_last_q; // 107: output inverted, also on its hold path
    logic        mutant_write_last;
    logic        seen_reset;

    initial seen_reset = 1'b0;

    always_ff @(posedge gclk) begin
        if (rst)
            product_valid <= 1'b0;
        else
            product_valid <= weighted_valid;
    end

    always_ff @(posedge gclk) begin
        if (weighted_valid)
            product_word <= weighted_word;
    end

    always_ff @(posedge gclk) begin
        if (rst)
            rmw_state <= RMW_IDLE;
        else if (product_valid)
            rmw_state <= RMW_READ;
        else if (rmw_state == RMW_READ)
            rmw_state <= RMW_GAP;
        else if (rmw_state == RMW_GAP && rmw_straddle)
            rmw_state <= RMW_READ;
        else
            rmw_state <= RMW_IDLE;
    end

    always_ff @(posedge gclk) begin
        if (product_valid) begin
            rmw_straddle   <= straddle;
            rmw_even_left  <= product_word;
            rmw_even_right <= ~product_word;
        end else if (rmw_state == RMW_GAP && rmw_straddle) begin
            rmw_straddle   <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (1'b1)
            mutant_even_left <= product_word;
        if (!product_valid)
            mutant_even_right <= ~product_word;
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

    // Readers: write_* load in the gap state, write_last is read with write_now
    always_comb begin
        if (seen_reset && rmw_state == RMW_GAP) begin
            assert (mutant_even_left == rmw_even_left);
            assert (mutant_even_right == rmw_even_right);
        end
        if (seen_reset && write_now)
            assert (mutant_write_last == write_last);
    end
endmodule
