// ============================================================================
// column_slice.sv
// Integrator column sum, survivor 25
// ============================================================================

// Mesh read, word register, valid pipeline and column sum of
// lss_integrator.sv. The data of a row start is a free input. The mutant
// register column_sum_m has bit 14 of its next value inverted outside the
// clear. integ_start is assumed only while the read pipeline is empty, which
// the sequencer gives: it starts an integration from STATE_PHASE_WAIT once
// integ_busy has fallen (phase_stream_done of the tile before, which follows
// integ_done and so the last pair), or after a reset.
module column_slice (
    input logic        gclk,
    input logic        rst,
    input logic        integ_start,
    input logic [15:0] pair_first
);
    logic        mesh_rd_en;
    logic [8:0]  mesh_rd_addr;
    logic [2:0]  read_delay;
    logic        word_valid;
    logic [3:0]  word_column;
    logic        word_row_start;
    logic        product_valid, full_valid, step_valid, pair_valid;
    logic        product_row_start, full_row_start, step_row_start, pair_row_start;
    logic [15:0] column_sum;
    logic [15:0] column_sum_m;
    logic [15:0] next_m;
    logic        seen_reset;

    initial seen_reset = 1'b0;

    always_ff @(posedge gclk) begin
        if (rst) begin
            mesh_rd_en   <= 1'b0;
            mesh_rd_addr <= 9'd0;
        end else if (integ_start) begin
            mesh_rd_en   <= 1'b1;
            mesh_rd_addr <= 9'd0;
        end else if (mesh_rd_en) begin
            mesh_rd_en   <= (mesh_rd_addr != 9'd511);
            mesh_rd_addr <= mesh_rd_addr + 9'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst)
            read_delay <= 3'd0;
        else
            read_delay <= {read_delay[1:0], mesh_rd_en};
    end

    always_ff @(posedge gclk) begin
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= read_delay[2];
    end

    always_ff @(posedge gclk) begin
        if (integ_start)
            word_column <= 4'd0;
        else if (read_delay[2])
            word_column <= word_column + 4'd1;
    end

    always_ff @(posedge gclk) begin
        if (read_delay[2])
            word_row_start <= (word_column == 4'd0);
    end

    always_ff @(posedge gclk) begin
        product_row_start <= word_row_start;
        full_row_start    <= product_row_start;
        step_row_start    <= full_row_start;
        pair_row_start    <= step_row_start;
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            product_valid <= 1'b0;
            full_valid    <= 1'b0;
            step_valid    <= 1'b0;
            pair_valid    <= 1'b0;
        end else begin
            product_valid <= word_valid;
            full_valid    <= product_valid;
            step_valid    <= full_valid;
            pair_valid    <= step_valid;
        end
    end

    // base is column_sum at a row start, so phase_even = column_sum + pair_first
    always_ff @(posedge gclk) begin
        if (integ_start)
            column_sum <= 16'd0;
        else if (pair_valid & pair_row_start)
            column_sum <= column_sum + pair_first;
    end

    always_comb begin
        next_m = (pair_valid & pair_row_start) ? column_sum_m + pair_first : column_sum_m;
        next_m[14] = ~next_m[14];
    end

    always_ff @(posedge gclk) begin
        column_sum_m <= integ_start ? 16'd0 : next_m;
    end

    always_ff @(posedge gclk) begin
        seen_reset <= seen_reset | rst;
    end

    always_comb begin
        if (integ_start)
            assume (!mesh_rd_en && read_delay == 3'd0 && !word_valid && !product_valid
                    && !full_valid && !step_valid && !pair_valid);
        if (seen_reset && pair_valid && pair_row_start)
            assert (column_sum_m == column_sum);
    end
endmodule
