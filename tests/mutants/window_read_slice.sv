// ============================================================================
// window_read_slice.sv
// Blur window with blur_read held, survivor 109
// ============================================================================

// Blur step sequence and window of lss_forward.sv, with the field memory
// contents as free one-bit words (the window only moves and selects data).
// The mutant copy has blur_read stuck at 1 (109), with its own read data
// registers, so that its extra reads return other free data. The splat ends
// only in MODE_SPLAT, so never while the blur steps or writes. The check is
// on the slots that the tap multiplexers pass to the pair registers when
// those load.
module window_read_slice (
    input logic gclk,
    input logic rst,
    input logic splat_finished,
    input logic even_data,
    input logic odd_data,
    input logic even_extra,
    input logic odd_extra,
    input logic mode_blur,
    input logic write_bank
);
    localparam int LAST_STEP = 1026;

    logic        blur_stepping;
    logic        blur_phase;
    logic [10:0] blur_step;
    logic        blur_horizontal;
    logic        blur_read;
    logic [5:0]  read_row;
    logic        read_pending;
    logic        read_pending_bank;
    logic [4:0]  slot;
    logic [4:0]  slot_m;
    logic        window_shift;
    logic        window_valid;
    logic        window_vertical;
    logic [8:0]  horizontal_index;
    logic [8:0]  vertical_index;
    logic        horizontal_output;
    logic        vertical_output;
    logic        edge_first_row, edge_second_row, edge_next_last_row, edge_last_row;
    logic        edge_first_word, edge_last_word;
    logic        seen_reset;
    logic        read_pending_m;
    logic        read_pending_bank_m;
    logic        even_rdata, odd_rdata, even_rdata_m, odd_rdata_m;
    logic        read_even, read_odd, read_even_m, read_odd_m;
    logic        write_even, write_odd;
    logic [1:0]  pipe_valid;
    logic [1:0]  pipe_half;

    initial seen_reset = 1'b0;

    always_ff @(posedge gclk) begin
        if (rst)
            blur_stepping <= 1'b0;
        else if (splat_finished)
            blur_stepping <= 1'b1;
        else if (blur_phase && blur_step == 11'(LAST_STEP))
            blur_stepping <= 1'b0;
    end

    always_ff @(posedge gclk) begin
        if (splat_finished) begin
            blur_phase <= 1'b0;
            blur_step  <= 11'd0;
        end else if (blur_stepping) begin
            blur_phase <= !blur_phase;
            if (blur_phase)
                blur_step <= blur_step + 11'd1;
        end
    end

    assign blur_horizontal = (blur_step[10:9] == 2'd0);
    assign blur_read       = blur_stepping && !blur_phase && !blur_step[10];
    assign read_row        = blur_horizontal ? blur_step[8:3] : blur_step[5:0];

    always_ff @(posedge gclk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= blur_read;
    end

    always_ff @(posedge gclk) begin
        if (blur_read)
            read_pending_bank <= read_row[0];
    end

    always_ff @(posedge gclk) begin
        if (rst)
            read_pending_m <= 1'b0;
        else
            read_pending_m <= 1'b1;
    end

    always_ff @(posedge gclk) begin
        read_pending_bank_m <= read_row[0];
    end

    // pair and part stages carry valid and the half flag
    always_ff @(posedge gclk) begin
        if (rst)
            pipe_valid <= 2'd0;
        else
            pipe_valid <= {pipe_valid[0], window_valid && blur_stepping};
        pipe_half <= {pipe_half[0], blur_phase};
    end

    assign write_even  = pipe_valid[1] && pipe_half[1] && !write_bank;
    assign write_odd   = pipe_valid[1] && pipe_half[1] && write_bank;
    assign read_even   = blur_read && !read_row[0];
    assign read_odd    = blur_read && read_row[0];
    assign read_even_m = mode_blur && !read_row[0];
    assign read_odd_m  = mode_blur && read_row[0];

    always_ff @(posedge gclk) begin
        if (read_even && !write_even)
            even_rdata <= even_data;
        if (read_odd && !write_odd)
            odd_rdata <= odd_data;
        if (read_even_m && !write_even)
            even_rdata_m <= read_even ? even_data : even_extra;
        if (read_odd_m && !write_odd)
            odd_rdata_m <= read_odd ? odd_data : odd_extra;
    end

    assign window_shift = blur_stepping && blur_phase;

    always_ff @(posedge gclk) begin
        if (window_shift) begin
            if (read_pending)
                slot[0] <= read_pending_bank ? odd_rdata : even_rdata;
            slot[1] <= slot[0];
            slot[2] <= slot[1];
            if (!blur_horizontal) begin
                slot[3] <= slot[2];
                slot[4] <= slot[3];
            end
            if (read_pending_m)
                slot_m[0] <= read_pending_bank_m ? odd_rdata_m : even_rdata_m;
            slot_m[1] <= slot_m[0];
            slot_m[2] <= slot_m[1];
            if (!blur_horizontal) begin
                slot_m[3] <= slot_m[2];
                slot_m[4] <= slot_m[3];
            end
        end
    end

    assign horizontal_index  = 9'(blur_step - 11'd1);
    assign vertical_index    = 9'(blur_step - 11'd514);
    assign horizontal_output = (blur_step >= 11'd1) && (blur_step <= 11'd512);
    assign vertical_output   = (blur_step >= 11'd514) && (blur_step <= 11'd1025);

    always_ff @(posedge gclk) begin
        if (rst)
            window_valid <= 1'b0;
        else if (window_shift)
            window_valid <= horizontal_output || vertical_output;
    end

    always_ff @(posedge gclk) begin
        if (window_shift) begin
            window_vertical    <= !horizontal_output;
            edge_first_row     <= (vertical_index[5:0] == 6'd0);
            edge_second_row    <= (vertical_index[5:0] == 6'd1);
            edge_next_last_row <= (vertical_index[5:0] == 6'd62);
            edge_last_row      <= (vertical_index[5:0] == 6'd63);
            edge_first_word    <= (horizontal_index[2:0] == 3'd0);
            edge_last_word     <= (horizontal_index[2:0] == 3'd7);
        end
    end

    always_ff @(posedge gclk) begin
        seen_reset <= seen_reset | rst;
    end

    always_comb begin
        if (blur_stepping)
            assume (mode_blur);
        if (splat_finished)
            assume (!blur_stepping && pipe_valid == 2'd0 && !window_valid);
    end

    // Slots that reach the taps when the pair registers load
    always_comb begin
        if (seen_reset && window_valid && blur_stepping) begin
            if (window_vertical) begin
                assert (slot_m[2] == slot[2]);
                if (!edge_first_row)
                    assert (slot_m[3] == slot[3]);
                if (!edge_first_row && !edge_second_row)
                    assert (slot_m[4] == slot[4]);
                if (!edge_last_row)
                    assert (slot_m[1] == slot[1]);
                if (!edge_last_row && !edge_next_last_row)
                    assert (slot_m[0] == slot[0]);
            end else begin
                assert (slot_m[1] == slot[1]);
                if (!blur_phase && !edge_first_word)
                    assert (slot_m[2] == slot[2]);
                if (blur_phase && !edge_last_word)
                    assert (slot_m[0] == slot[0]);
            end
        end
    end
endmodule
