// ============================================================================
// lss_lane_update.sv
// Vertex forces, partial sums and the lane loop
// ============================================================================

module lss_lane_update (
    input  logic               gclk,
    input  logic [7:0]         gain,

    input  logic signed [15:0] error,
    input  logic signed [15:0] error_left,
    input  logic signed [15:0] error_above,
    input  logic signed [15:0] error_above_left,
    input  logic signed [16:0] right_below_sum_x,
    input  logic signed [16:0] right_below_sum_y,
    input  logic signed [15:0] above_x,
    input  logic signed [15:0] above_y,
    input  logic [4:0]         column,
    input  logic [4:0]         row,
    input  logic               first_column,
    input  logic               active,

    output logic signed [15:0] loop_dx,
    output logic signed [15:0] loop_dy
);

    // ------------------------------------------------------------------------
    // Vertex bounds
    // ------------------------------------------------------------------------

    function automatic logic signed [16:0] bound_low(input logic [4:0] index);
        if (index == 5'd0) begin
            return 17'sd0;
        end else if (index >= 5'd16) begin
            return -17'sd32768;
        end else begin
            return -$signed({1'b0, index, 11'd0});
        end
    endfunction

    function automatic logic signed [16:0] bound_high(input logic [4:0] index);
        if (index == 5'd0) begin
            return 17'sd0;
        end else if (index <= 5'd16) begin
            return 17'sd32767;
        end else begin
            return $signed({1'b0, 5'd0 - index, 11'd0});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Forces and neighbour sums
    // ------------------------------------------------------------------------

    logic signed [15:0] upper_left;
    logic signed [15:0] lower_left;

    assign upper_left = first_column ? 16'sd0 : error_above_left;
    assign lower_left = first_column ? 16'sd0 : error_left;

    logic signed [17:0] force_x;
    logic signed [17:0] force_y;
    logic signed [17:0] neighbour_x;
    logic signed [17:0] neighbour_y;
    logic signed [16:0] low_x;
    logic signed [16:0] high_x;
    logic signed [16:0] low_y;
    logic signed [16:0] high_y;
    logic               first_f;
    logic               active_f;

    always_ff @(posedge gclk) begin
        force_x     <= 18'(upper_left) + 18'(lower_left) - 18'(error_above) - 18'(error);
        force_y     <= 18'(upper_left) + 18'(error_above) - 18'(lower_left) - 18'(error);
        neighbour_x <= 18'(right_below_sum_x) + 18'(above_x);
        neighbour_y <= 18'(right_below_sum_y) + 18'(above_y);
        low_x       <= bound_low(column);
        high_x      <= bound_high(column);
        low_y       <= bound_low(row);
        high_y      <= bound_high(row);
        first_f     <= first_column;
        active_f    <= active;
    end

    // ------------------------------------------------------------------------
    // Force terms
    // ------------------------------------------------------------------------

    function automatic logic signed [15:0] saturate(input logic signed [26:0] value);
        if (value[26:15] == {12{value[26]}}) begin
            return value[15:0];
        end else begin
            return value[26] ? -16'sd32768 : 16'sd32767;
        end
    endfunction

    logic signed [22:0] gain_x_low;
    logic signed [22:0] gain_x_high;
    logic signed [22:0] gain_y_low;
    logic signed [22:0] gain_y_high;
    logic signed [17:0] neighbour_x_g;
    logic signed [17:0] neighbour_y_g;
    logic signed [21:0] offset_low_x_g;
    logic signed [21:0] offset_low_y_g;
    logic signed [21:0] offset_high_x_g;
    logic signed [21:0] offset_high_y_g;
    logic signed [15:0] low_x_g;
    logic signed [15:0] low_y_g;
    logic signed [15:0] high_x_g;
    logic signed [15:0] high_y_g;
    logic               first_g;
    logic               active_g;

    // The bounds are taken off the neighbour term here, in units of 64, so
    // that each numerator below is a sum of two terms.

    // The high bound's hi + 1 is formed here from hi rather than registered
    // beside it. A registered copy had bits that equal inverted bits of hi,
    // which synthesis merged, so the netlist's registers no longer matched.

    always_ff @(posedge gclk) begin
        gain_x_low      <= 23'(force_x) * 23'($signed({1'b0, gain[3:0]}));
        gain_x_high     <= 23'(force_x) * 23'($signed({1'b0, gain[7:4]}));
        gain_y_low      <= 23'(force_y) * 23'($signed({1'b0, gain[3:0]}));
        gain_y_high     <= 23'(force_y) * 23'($signed({1'b0, gain[7:4]}));
        neighbour_x_g   <= neighbour_x;
        neighbour_y_g   <= neighbour_y;
        offset_low_x_g  <= 22'(neighbour_x) - (22'(low_x) <<< 2);
        offset_low_y_g  <= 22'(neighbour_y) - (22'(low_y) <<< 2);
        offset_high_x_g <= 22'(neighbour_x) - (22'(high_x) <<< 2) - 22'sd4;
        offset_high_y_g <= 22'(neighbour_y) - (22'(high_y) <<< 2) - 22'sd4;
        low_x_g         <= low_x[15:0];
        low_y_g         <= low_y[15:0];
        high_x_g        <= high_x[15:0];
        high_y_g        <= high_y[15:0];
        first_g         <= first_f;
        active_g        <= active_f;
    end

    // ------------------------------------------------------------------------
    // Numerators against both bounds
    // ------------------------------------------------------------------------

    // The loop compares against lo and hi by the sign of P - lo + left and
    // P - (hi + 1) + left. Both differences are formed on the numerator, where
    // the bound has no fraction bits, so the rounding of P is shared and
    // enters the loop adders as a carry.

    // The product is saturated to 16 bits, so that one update moves a vertex
    // by at most an eighth of a pixel whatever the contrast of the tile. The
    // gain is applied as two partial products a stage earlier, because a
    // whole product and its saturation in one cycle missed the period.

    logic signed [26:0] product_x;
    logic signed [26:0] product_y;
    logic signed [15:0] force_term_x;
    logic signed [15:0] force_term_y;

    assign product_x    = 27'(gain_x_low) + (27'(gain_x_high) <<< 4);
    assign product_y    = 27'(gain_y_low) + (27'(gain_y_high) <<< 4);
    assign force_term_x = saturate(product_x);
    assign force_term_y = saturate(product_y);

    logic signed [27:0] numerator_x;
    logic signed [27:0] numerator_y;
    logic signed [27:0] above_low_x;
    logic signed [27:0] above_low_y;
    logic signed [27:0] above_high_x;
    logic signed [27:0] above_high_y;

    assign numerator_x  = 28'(force_term_x) + (28'(neighbour_x_g) <<< 6);
    assign numerator_y  = 28'(force_term_y) + (28'(neighbour_y_g) <<< 6);
    assign above_low_x  = 28'(force_term_x) + (28'(offset_low_x_g) <<< 6);
    assign above_low_y  = 28'(force_term_y) + (28'(offset_low_y_g) <<< 6);
    assign above_high_x = 28'(force_term_x) + (28'(offset_high_x_g) <<< 6);
    assign above_high_y = 28'(force_term_y) + (28'(offset_high_y_g) <<< 6);

    logic        [15:0] base_x;
    logic        [15:0] base_y;
    logic               round_x;
    logic               round_y;
    logic signed [19:0] margin_low_x;
    logic signed [19:0] margin_low_y;
    logic signed [19:0] margin_high_x;
    logic signed [19:0] margin_high_y;
    logic signed [15:0] clamp_low_x;
    logic signed [15:0] clamp_low_y;
    logic signed [15:0] clamp_high_x;
    logic signed [15:0] clamp_high_y;
    logic               first_n;

    // An idle loop is held at zero by a low bound of zero that always wins,
    // so the row buffers fill with zeros before the first pass.

    always_ff @(posedge gclk) begin
        base_x        <= numerator_x[23:8];
        base_y        <= numerator_y[23:8];
        round_x       <= numerator_x[7] & (numerator_x[8] | (|numerator_x[6:0]));
        round_y       <= numerator_y[7] & (numerator_y[8] | (|numerator_y[6:0]));
        margin_low_x  <= active_g ? above_low_x[27:8] : 20'sh80000;
        margin_low_y  <= active_g ? above_low_y[27:8] : 20'sh80000;
        margin_high_x <= above_high_x[27:8];
        margin_high_y <= above_high_y[27:8];
        clamp_low_x   <= active_g ? low_x_g : 16'sd0;
        clamp_low_y   <= active_g ? low_y_g : 16'sd0;
        clamp_high_x  <= high_x_g;
        clamp_high_y  <= high_y_g;
        first_n       <= first_g;
    end

    // ------------------------------------------------------------------------
    // Loop
    // ------------------------------------------------------------------------

    logic signed [20:0] left_x;
    logic signed [20:0] left_y;
    logic        [15:0] total_x;
    logic        [15:0] total_y;
    logic signed [20:0] low_test_x;
    logic signed [20:0] low_test_y;
    logic signed [20:0] high_test_x;
    logic signed [20:0] high_test_y;

    assign left_x      = first_n ? 21'sd0 : 21'(loop_dx >>> 2);
    assign left_y      = first_n ? 21'sd0 : 21'(loop_dy >>> 2);
    assign total_x     = base_x + left_x[15:0] + 16'(round_x);
    assign total_y     = base_y + left_y[15:0] + 16'(round_y);
    assign low_test_x  = 21'(margin_low_x) + left_x + 21'(round_x);
    assign low_test_y  = 21'(margin_low_y) + left_y + 21'(round_y);
    assign high_test_x = 21'(margin_high_x) + left_x + 21'(round_x);
    assign high_test_y = 21'(margin_high_y) + left_y + 21'(round_y);

    always_ff @(posedge gclk) begin
        if (low_test_x[20]) begin
            loop_dx <= clamp_low_x;
        end else if (!high_test_x[20]) begin
            loop_dx <= clamp_high_x;
        end else begin
            loop_dx <= total_x;
        end
    end

    always_ff @(posedge gclk) begin
        if (low_test_y[20]) begin
            loop_dy <= clamp_low_y;
        end else if (!high_test_y[20]) begin
            loop_dy <= clamp_high_y;
        end else begin
            loop_dy <= total_y;
        end
    end

endmodule
