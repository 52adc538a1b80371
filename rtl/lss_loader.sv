// ============================================================================
// lss_loader.sv
// Target stream loader and cell flux
// ============================================================================

module lss_loader #(
    parameter  int LANES          = 4,
    localparam int MESH_ADDR_BITS = (LANES == 4) ? 7 : 8
) (
    input  logic                      clk,
    input  logic                      gclk,
    input  logic                      rst,

    input  logic [127:0]              target_tdata,
    input  logic                      target_tvalid,
    output logic                      target_tready,
    input  logic [8:0]                target_tuser,
    input  logic                      target_tlast,

    input  logic                      ld_enable,
    output logic                      ld_tile_start,
    output logic [7:0]                ld_tile_tag,
    output logic                      ld_tile_done,
    output logic [25:0]               ld_flux_sum,
    output logic                      ld_frame_err,

    output logic                      target_even_wr_en,
    output logic [7:0]                target_even_wr_addr,
    output logic [127:0]              target_even_wr_data,
    output logic                      target_odd_wr_en,
    output logic [7:0]                target_odd_wr_addr,
    output logic [127:0]              target_odd_wr_data,

    output logic                      flux_wr_en,
    output logic [7:0]                flux_wr_addr,
    output logic [63:0]               flux_wr_data,

    output logic                      mesh_clr_we,
    output logic [MESH_ADDR_BITS-1:0] mesh_clr_addr
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic         ready;
    logic         accept;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_first;
    logic [7:0]   beat_tag;
    logic         beat_last;

    assign target_tready = ready & ~rst;
    assign accept        = target_tvalid & target_tready;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_data  <= target_tdata;
            beat_first <= target_tuser[0];
            beat_tag   <= target_tuser[8:1];
            beat_last  <= target_tlast;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic       in_tile;
    logic [8:0] beat_count;
    logic [8:0] index;
    logic       at_end;
    logic       member;
    logic       cut_short;
    logic       early_last;
    logic       missing_last;
    logic       complete;
    logic       stored;
    logic       in_tile_next;
    logic [8:0] beat_count_next;

    assign index        = beat_first ? 9'd0 : beat_count;
    assign at_end       = (index == 9'd511);
    assign member       = beat_valid & (beat_first | in_tile);
    assign cut_short    = beat_valid & beat_first & in_tile;
    assign early_last   = member & beat_last & ~at_end;
    assign missing_last = member & at_end & ~beat_last;
    assign complete     = member & at_end & beat_last;
    assign stored       = member & ~early_last & ~missing_last;

    assign in_tile_next    = beat_valid ? (member & ~beat_last & ~at_end) : in_tile;
    assign beat_count_next = member ? index + 9'd1 : beat_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_tile    <= 1'b0;
            beat_count <= 9'd0;
        end else begin
            in_tile    <= in_tile_next;
            beat_count <= beat_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_tile_start <= 1'b0;
        end else begin
            ld_tile_start <= beat_valid & beat_first;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid & beat_first) begin
            ld_tile_tag <= beat_tag;
        end
    end

    // The error of a tile discarded on its own first beat is sent one cycle
    // after the tile's start, so that it ends BUSY. An error sent with a start
    // is that of the tile cut short, and BUSY stays high for the new tile.
    logic       own_first_error;
    logic [1:0] errors;
    logic [1:0] error_backlog;
    logic [1:0] error_total;

    assign own_first_error = early_last & beat_first;
    assign errors          = {1'b0, cut_short} + {1'b0, (early_last & ~beat_first) | missing_last};
    assign error_total     = errors + error_backlog;

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_frame_err  <= 1'b0;
            error_backlog <= 2'd0;
        end else begin
            ld_frame_err  <= (error_total != 2'd0);
            error_backlog <= ((error_total != 2'd0) ? error_total - 2'd1 : 2'd0) + {1'b0, own_first_error};
        end
    end

    // ------------------------------------------------------------------------
    // Ready and hold
    // ------------------------------------------------------------------------

    // Ready falls right behind beat 511 of a complete tile, so the first beat
    // of the next tile stays at the source. The hold clears once the sequencer
    // has left the load state.
    logic next_is_last;
    logic finishing;
    logic hold;
    logic hold_next;

    assign next_is_last = beat_valid ? member & ~beat_last & (index == 9'd510)
                                     : in_tile & (beat_count == 9'd511);
    assign finishing    = accept & target_tlast & ~target_tuser[0] & next_is_last;
    assign hold_next    = ld_enable & (hold | finishing);

    always_ff @(posedge clk) begin
        if (rst) begin
            hold  <= 1'b0;
            ready <= 1'b0;
        end else begin
            hold  <= hold_next;
            ready <= ld_enable & ~hold_next;
        end
    end

    // ------------------------------------------------------------------------
    // Target memories and mesh clear
    // ------------------------------------------------------------------------

    localparam int MESH_WORDS = 1 << MESH_ADDR_BITS;

    assign target_even_wr_en   = stored & ~index[3];
    assign target_even_wr_addr = {index[8:4], index[2:0]};
    assign target_even_wr_data = beat_data;
    assign target_odd_wr_en    = stored & index[3];
    assign target_odd_wr_addr  = {index[8:4], index[2:0]};
    assign target_odd_wr_data  = beat_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            mesh_clr_we <= 1'b0;
        end else begin
            mesh_clr_we <= stored & (32'(index) < MESH_WORDS);
        end
    end

    always_ff @(posedge clk) begin
        mesh_clr_addr <= index[MESH_ADDR_BITS-1:0];
    end

    // ------------------------------------------------------------------------
    // Pixel pair sums
    // ------------------------------------------------------------------------

    logic [3:0][16:0]      pair_sum;
    logic [7:0][3:0][16:0] even_pairs;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            pair_sum[i] = {1'b0, beat_data[32*i +: 16]} + {1'b0, beat_data[32*i+16 +: 16]};
        end
    end

    // Line buffer of the even row, kept as pair sums
    always_ff @(posedge gclk) begin
        if (stored & ~index[3]) begin
            even_pairs[index[2:0]] <= pair_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Flux pipeline
    // ------------------------------------------------------------------------

    // Stage flags run on the ungated clock, so that ld_tile_done is a clean
    // pulse however the sequencer closes the gate.
    logic       odd_valid;
    logic       odd_start;
    logic       odd_done;
    logic       quad_valid;
    logic       quad_start;
    logic       quad_done;
    logic       flux_start;
    logic       flux_done;
    logic       pair_valid;
    logic       pair_start;
    logic       pair_done;
    logic       part_valid;
    logic       part_start;
    logic       part_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            odd_valid    <= 1'b0;
            odd_start    <= 1'b0;
            odd_done     <= 1'b0;
            quad_valid   <= 1'b0;
            quad_start   <= 1'b0;
            quad_done    <= 1'b0;
            flux_wr_en   <= 1'b0;
            flux_start   <= 1'b0;
            flux_done    <= 1'b0;
            pair_valid   <= 1'b0;
            pair_start   <= 1'b0;
            pair_done    <= 1'b0;
            part_valid   <= 1'b0;
            part_start   <= 1'b0;
            part_done    <= 1'b0;
            ld_tile_done <= 1'b0;
        end else begin
            odd_valid    <= stored & index[3];
            odd_start    <= stored & (index == 9'd0);
            odd_done     <= complete;
            quad_valid   <= odd_valid;
            quad_start   <= odd_start;
            quad_done    <= odd_done;
            flux_wr_en   <= quad_valid;
            flux_start   <= quad_start;
            flux_done    <= quad_done;
            pair_valid   <= flux_wr_en;
            pair_start   <= flux_start;
            pair_done    <= flux_done;
            part_valid   <= pair_valid;
            part_start   <= pair_start;
            part_done    <= pair_done;
            ld_tile_done <= part_done;
        end
    end

    // Odd row pairs
    logic [3:0][16:0] odd_pairs;
    logic [7:0]  odd_addr;

    always_ff @(posedge gclk) begin
        odd_pairs <= pair_sum;
        odd_addr  <= {index[8:4], index[2:0]};
    end

    // Sum of four pixels
    logic [3:0][17:0] quad_sum;
    logic [7:0]  quad_addr;

    always_ff @(posedge gclk) begin
        for (int i = 0; i < 4; i++) begin
            quad_sum[i] <= {1'b0, odd_pairs[i]} + {1'b0, even_pairs[odd_addr[2:0]][i]};
        end
        quad_addr <= odd_addr;
    end

    // Rounded mean, ties to even. The sum is at most 4 x 65535, so the
    // rounded mean never leaves 16 bits.
    logic [15:0] flux [4];
    logic        round_up [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            round_up[i] = quad_sum[i][1] & (quad_sum[i][0] | quad_sum[i][2]);
            flux[i]     = quad_sum[i][17:2] + {15'd0, round_up[i]};
        end
    end

    always_ff @(posedge gclk) begin
        flux_wr_data <= {flux[3], flux[2], flux[1], flux[0]};
        flux_wr_addr <= quad_addr;
    end

    // ------------------------------------------------------------------------
    // Tile flux sum
    // ------------------------------------------------------------------------

    logic [16:0] pair_low;
    logic [16:0] pair_high;
    logic [17:0] part_sum;

    always_ff @(posedge gclk) begin
        pair_low  <= {1'b0, flux_wr_data[15:0]} + {1'b0, flux_wr_data[31:16]};
        pair_high <= {1'b0, flux_wr_data[47:32]} + {1'b0, flux_wr_data[63:48]};
    end

    always_ff @(posedge gclk) begin
        part_sum <= {1'b0, pair_low} + {1'b0, pair_high};
    end

    always_ff @(posedge gclk) begin
        if (part_start) begin
            ld_flux_sum <= 26'd0;
        end else if (part_valid) begin
            ld_flux_sum <= ld_flux_sum + {8'd0, part_sum};
        end
    end

endmodule
