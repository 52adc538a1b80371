// ============================================================================
// lss_lane.sv
// Relaxation lane with row buffers and neighbour links
// ============================================================================

// Neighbour links
//
// Lane k drives link_above_out, link_error_out and link_below_out from
// registers. The top connects them as follows:
//
//   lane k+1 link_above_in  <= lane k   link_above_out   (32 bits, dy:dx)
//   lane k+1 link_error_in  <= lane k   link_error_out   (16 bits)
//   lane k   link_below_in  <= lane k+1 link_below_out   (32 bits, dy:dx)
//
// Lane 0 gets zero on link_above_in and link_error_in (row -1 is outside the
// tile), and the last lane gets zero on link_below_in (the fixed bottom
// edge). The outputs of lane 0 towards row -1 and of the last lane towards
// row 32 are left open. Every input feeds one multiplexer and a register, so
// the path between two lanes is register to register.

module lss_lane #(
    parameter  int LANE      = 0,
    parameter  int LANES     = 4,
    localparam int ROWS      = 32 / LANES,
    localparam int ADDR_BITS = $clog2(512 / LANES)
) (
    input  logic                 gclk,
    input  logic                 rst,

    input  logic                 relax_start,
    input  logic [17:0]          recip_m,
    input  logic [4:0]           recip_n,
    input  logic                 flux_zero,
    input  logic [7:0]           cfg_relax_gain,

    output logic                 bank_ce,
    output logic                 bank_we,
    output logic [ADDR_BITS-1:0] bank_addr,
    output logic [63:0]          bank_wdata,
    input  logic [63:0]          bank_rdata,

    output logic                 flux_req,
    output logic [7:0]           flux_addr,
    input  logic [63:0]          flux_rdata,

    output logic                 relax_iter_done,
    output logic                 relax_done,

    input  logic [31:0]          link_above_in,
    input  logic [15:0]          link_error_in,
    input  logic [31:0]          link_below_in,
    output logic [31:0]          link_above_out,
    output logic [15:0]          link_error_out,
    output logic [31:0]          link_below_out
);

    localparam int ROW_BITS  = $clog2(ROWS);
    localparam int FIRST_ROW = ROWS * LANE;
    localparam bit PROLOGUE  = (LANE < LANES - 1);

    // Pass q of lane k starts its bank reads at cycle 33 + 32 q after
    // relax_start, and its loop takes column c at cycle 45 + 32 q + c. The
    // flux slot of lane k must land one to four cycles ahead of the column
    // group, so lane 2 at four lanes reads straight from its holding
    // register and the others copy it into a group register first.
    localparam int FETCH_PHASE  = (LANE == 3) ? 0 : LANE + 1;
    localparam bit FETCH_DIRECT = (LANE == 2);

    // ------------------------------------------------------------------------
    // Pass and column counters
    // ------------------------------------------------------------------------

    // The counters run two cycles ahead of the bank reads. Pass -1 is the
    // prologue, passes 0 to 16 R - 1 update the mesh, and pass 16 R drains
    // the last row into the bank.

    typedef struct packed {
        logic                prologue;
        logic                run;
        logic                drain;
        logic                first_iteration;
        logic                last_iteration;
        logic [ROW_BITS-1:0] row;
        logic [4:0]          column;
    } control_t;

    localparam control_t IDLE  = '0;
    localparam control_t START = '{prologue: 1'b1, run: 1'b0, drain: 1'b0,
                                   first_iteration: 1'b1, last_iteration: 1'b0,
                                   row: '0, column: 5'd1};

    control_t   master;
    control_t   master_now;
    control_t   master_next;
    logic [3:0] iteration;
    logic [3:0] iteration_now;
    logic [3:0] iteration_next;

    assign master_now    = relax_start ? START : master;
    assign iteration_now = relax_start ? 4'd0 : iteration;

    always_comb begin
        master_next        = master_now;
        iteration_next     = iteration_now;
        master_next.column = master_now.column + 5'd1;
        if (master_now.column == 5'd31) begin
            if (master_now.prologue) begin
                master_next.prologue = 1'b0;
                master_next.run      = 1'b1;
            end else if (master_now.run) begin
                master_next.row = master_now.row + 1'b1;
                if (master_now.row == ROW_BITS'(ROWS - 1)) begin
                    iteration_next              = iteration_now + 4'd1;
                    master_next.first_iteration = 1'b0;
                    master_next.last_iteration  = iteration_now == 4'd14;
                    if (master_now.last_iteration) begin
                        master_next.run   = 1'b0;
                        master_next.drain = 1'b1;
                    end
                end
            end else begin
                master_next = IDLE;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            master    <= IDLE;
            iteration <= 4'd0;
        end else if (master_now.prologue || master_now.run || master_now.drain) begin
            master    <= master_next;
            iteration <= iteration_next;
        end else begin
            master    <= IDLE;
        end
    end

    // stage[j] holds what master_now held j cycles ago
    control_t [13:1] stage;

    always_ff @(posedge gclk) begin
        if (rst) begin
            stage[1] <= IDLE;
        end else begin
            stage[1] <= master_now;
        end
        for (int j = 2; j <= 13; j++) begin
            if (rst || relax_start) begin
                stage[j] <= IDLE;
            end else begin
                stage[j] <= stage[j-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copies
    // ------------------------------------------------------------------------

    logic [17:0] recip_m_q;
    logic [4:0]  recip_n_q;
    logic [36:0] sticky_mask;
    logic        flux_zero_q;
    logic [7:0]  gain_q;

    always_ff @(posedge gclk) begin
        recip_m_q   <= recip_m;
        recip_n_q   <= recip_n;
        sticky_mask <= (recip_n >= 5'd2) ? 37'((38'd1 << (recip_n - 5'd1)) - 38'd1) : 37'd0;
        flux_zero_q <= flux_zero;
        gain_q      <= cfg_relax_gain;
    end

    // ------------------------------------------------------------------------
    // Flux fetch
    // ------------------------------------------------------------------------

    logic       fetch;
    logic [4:0] fetch_row;

    assign fetch     = (master_now.run || (PROLOGUE && master_now.prologue))
                       && (master_now.column[1:0] == 2'(FETCH_PHASE));
    assign fetch_row = master_now.prologue ? 5'(FIRST_ROW + ROWS - 1)
                                           : 5'(FIRST_ROW) + 5'(master_now.row);

    always_ff @(posedge gclk) begin
        if (rst) begin
            flux_req  <= 1'b0;
            flux_addr <= 8'd0;
        end else begin
            flux_req  <= fetch;
            flux_addr <= fetch ? {fetch_row, master_now.column[4:2]} : 8'd0;
        end
    end

    // The group register shifts one cell down every cycle, so the share
    // multiplier takes its operand straight from a register.

    logic        flux_arrived;
    logic [63:0] flux_hold;
    logic [15:0] cell_flux;

    always_ff @(posedge gclk) begin
        if (rst) begin
            flux_arrived <= 1'b0;
        end else begin
            flux_arrived <= flux_req;
        end
    end

    generate
        if (FETCH_DIRECT) begin : g_direct
            always_ff @(posedge gclk) begin
                if (flux_arrived) begin
                    flux_hold <= flux_rdata;
                end else begin
                    flux_hold <= {16'd0, flux_hold[63:16]};
                end
            end

            assign cell_flux = flux_hold[15:0];
        end else begin : g_group
            logic        group_load;
            logic [63:0] flux_group;

            always_ff @(posedge gclk) begin
                if (flux_arrived) begin
                    flux_hold <= flux_rdata;
                end
                group_load <= master_now.column[1:0] == 2'd0;
                if (group_load) begin
                    flux_group <= flux_hold;
                end else begin
                    flux_group <= {16'd0, flux_group[63:16]};
                end
            end

            assign cell_flux = flux_group[15:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Target share
    // ------------------------------------------------------------------------

    logic [24:0] share_low;
    logic [24:0] share_high;
    logic [33:0] share_product;
    logic [37:0] share_shifted;
    logic [21:0] share_kept;
    logic        share_over;
    logic        share_sticky;
    logic        share_round_up;
    logic [21:0] share_rounded;
    logic [20:0] share;

    assign share_shifted  = {share_product, 4'd0} >> recip_n_q;
    assign share_round_up = share_kept[0] & (share_sticky | share_kept[1]);
    assign share_rounded  = {1'b0, share_kept[21:1]} + 22'(share_round_up);

    always_ff @(posedge gclk) begin
        share_low     <= 25'(cell_flux) * 25'(recip_m_q[8:0]);
        share_high    <= 25'(cell_flux) * 25'(recip_m_q[17:9]);
        share_product <= 34'(share_low) + (34'(share_high) << 9);
        share_kept    <= share_shifted[21:0];
        share_over    <= |share_shifted[37:22];
        share_sticky  <= |({share_product, 3'd0} & sticky_mask);
        if (flux_zero_q) begin
            share <= 21'd1024;
        end else if (share_over || share_rounded[21]) begin
            share <= '1;
        end else begin
            share <= share_rounded[20:0];
        end
    end

    // ------------------------------------------------------------------------
    // Bank port
    // ------------------------------------------------------------------------

    // Reads fill even slots with the next row, writes fill odd slots with
    // the row above. The writes of pass 0 are suppressed because the row they
    // would store belongs to no iteration.

    logic                read_slot;
    logic                write_slot;
    logic [ROW_BITS-1:0] read_row;
    logic [ROW_BITS-1:0] write_row;

    assign read_slot  = stage[1].run && !stage[1].column[0];
    assign write_slot = (stage[2].drain
                         || (stage[2].run && !(stage[2].first_iteration && stage[2].row == '0)))
                        && !stage[2].column[0];
    assign read_row   = stage[1].row + 1'b1;
    assign write_row  = stage[2].row - 1'b1;

    logic [27:0][31:0] above_line;

    always_ff @(posedge gclk) begin
        if (rst) begin
            bank_ce <= 1'b0;
            bank_we <= 1'b0;
        end else begin
            bank_ce <= read_slot || write_slot;
            bank_we <= write_slot;
        end
    end

    always_ff @(posedge gclk) begin
        if (write_slot) begin
            bank_addr <= {write_row, stage[2].column[4:1]};
        end else begin
            bank_addr <= {read_row, stage[1].column[4:1]};
        end
        bank_wdata <= {above_line[17], above_line[18]};
    end

    // ------------------------------------------------------------------------
    // Rows below and current
    // ------------------------------------------------------------------------

    logic        read_valid_1;
    logic        read_valid_2;
    logic        read_valid_3;
    logic [63:0] read_word;
    logic [31:0] read_high;
    logic [31:0] below_own;

    always_ff @(posedge gclk) begin
        if (rst || relax_start) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
        end else begin
            read_valid_1 <= bank_ce && !bank_we;
            read_valid_2 <= read_valid_1;
            read_valid_3 <= read_valid_2;
        end
    end

    always_ff @(posedge gclk) begin
        read_word <= bank_rdata;
        read_high <= read_word[63:32];
        if (read_valid_2) begin
            below_own <= read_word[31:0];
        end else if (read_valid_3) begin
            below_own <= read_high;
        end else begin
            below_own <= 32'd0;
        end
    end

    assign link_below_out = below_own;

    logic [31:0] below;
    logic [31:0] below_left;

    always_ff @(posedge gclk) begin
        below      <= (stage[5].run && stage[5].row == ROW_BITS'(ROWS - 1)) ? link_below_in : below_own;
        below_left <= below;
    end

    // current_line[32] is the old row at the column of below,
    // current_line[33] the column to its left
    logic [33:0][31:0] current_line;

    always_ff @(posedge gclk) begin
        current_line <= {current_line[32:0], below_own};
    end

    // ------------------------------------------------------------------------
    // Cell error
    // ------------------------------------------------------------------------

    logic        edge_column;
    logic        rest_row;
    logic [31:0] corner_a;
    logic [31:0] corner_b;
    logic [31:0] corner_d;
    logic [31:0] corner_e;

    // Column 0 of the prologue is taken in the first cycle after relax_start,
    // before the control stages hold it, so the mesh is forced to rest in
    // every cycle that is not an update pass.
    assign edge_column = stage[7].column == 5'd31;
    assign rest_row    = !stage[7].run;
    assign corner_a    = rest_row ? 32'd0 : current_line[33];
    assign corner_b    = (rest_row || edge_column) ? 32'd0 : current_line[32];
    assign corner_d    = rest_row ? 32'd0 : below_left;
    assign corner_e    = (rest_row || edge_column) ? 32'd0 : below;

    logic signed [17:0] diagonal_1x;
    logic signed [17:0] diagonal_1y;
    logic signed [17:0] diagonal_2x;
    logic signed [17:0] diagonal_2y;
    logic signed [16:0] right_below_sum_x;
    logic signed [16:0] right_below_sum_y;

    always_ff @(posedge gclk) begin
        diagonal_1x   <= 18'sd2048 + 18'($signed(corner_e[15:0])) - 18'($signed(corner_a[15:0]));
        diagonal_1y   <= 18'sd2048 + 18'($signed(corner_e[31:16])) - 18'($signed(corner_a[31:16]));
        diagonal_2x   <= -18'sd2048 + 18'($signed(corner_d[15:0])) - 18'($signed(corner_b[15:0]));
        diagonal_2y   <= 18'sd2048 + 18'($signed(corner_d[31:16])) - 18'($signed(corner_b[31:16]));
        right_below_sum_x <= 17'($signed(corner_b[15:0])) + 17'($signed(corner_d[15:0]));
        right_below_sum_y <= 17'($signed(corner_b[31:16])) + 17'($signed(corner_d[31:16]));
    end

    logic signed [26:0] cross_1_low;
    logic signed [26:0] cross_1_high;
    logic signed [26:0] cross_2_low;
    logic signed [26:0] cross_2_high;

    always_ff @(posedge gclk) begin
        cross_1_low  <= 27'(diagonal_1x) * 27'($signed({1'b0, diagonal_2y[8:0]}));
        cross_1_high <= 27'(diagonal_1x) * 27'($signed(diagonal_2y[17:9]));
        cross_2_low  <= 27'(diagonal_1y) * 27'($signed({1'b0, diagonal_2x[8:0]}));
        cross_2_high <= 27'(diagonal_1y) * 27'($signed(diagonal_2x[17:9]));
    end

    logic signed [35:0] cross_sum;
    logic signed [22:0] area_floor;
    logic               area_round;

    assign cross_sum = (36'(cross_1_high) <<< 9) + 36'(cross_1_low)
                       - (36'(cross_2_high) <<< 9) - 36'(cross_2_low);

    always_ff @(posedge gclk) begin
        area_floor <= cross_sum[35:13];
        area_round <= cross_sum[12] & (cross_sum[13] | (|cross_sum[11:0]));
    end

    logic signed [23:0] error_wide;
    logic signed [15:0] error;

    assign error_wide = $signed({3'd0, share}) - 24'(area_floor) - 24'(area_round);

    always_ff @(posedge gclk) begin
        if (error_wide > 24'sd32767) begin
            error <= 16'sd32767;
        end else if (error_wide < -24'sd32768) begin
            error <= -16'sd32768;
        end else begin
            error <= error_wide[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Error line
    // ------------------------------------------------------------------------

    // error_line[31] is this lane's error of the row above, and error_line[32]
    // the same one column to the left. On the first pass, lane k takes the
    // errors of the row above from lane k-1, which still holds them one stage
    // back while its own first pass pushes new errors in behind.
    logic [32:0][15:0] error_line;
    logic              first_pass_link;

    assign first_pass_link = stage[10].run && stage[10].row == '0;
    assign link_error_out  = error_line[30];

    always_ff @(posedge gclk) begin
        error_line[30:0] <= {error_line[29:0], error};
        error_line[31]   <= first_pass_link ? link_error_in : error_line[30];
        error_line[32]   <= error_line[31];
    end

    // ------------------------------------------------------------------------
    // Row above after update
    // ------------------------------------------------------------------------

    // above_line[j] holds the loop output of j + 1 cycles ago. Entry 27 is the
    // row above for the update, entries 17 and 18 are written back.

    logic signed [15:0] loop_dx;
    logic signed [15:0] loop_dy;

    assign link_above_out = above_line[26];

    always_ff @(posedge gclk) begin
        above_line[26:0] <= {above_line[25:0], loop_dy, loop_dx};
        above_line[27]   <= first_pass_link ? link_above_in : above_line[26];
    end

    // ------------------------------------------------------------------------
    // Vertex update
    // ------------------------------------------------------------------------

    logic signed [16:0] right_below_sum_x_1;
    logic signed [16:0] right_below_sum_x_2;
    logic signed [16:0] right_below_sum_x_3;
    logic signed [16:0] right_below_sum_y_1;
    logic signed [16:0] right_below_sum_y_2;
    logic signed [16:0] right_below_sum_y_3;

    always_ff @(posedge gclk) begin
        right_below_sum_x_1 <= right_below_sum_x;
        right_below_sum_x_2 <= right_below_sum_x_1;
        right_below_sum_x_3 <= right_below_sum_x_2;
        right_below_sum_y_1 <= right_below_sum_y;
        right_below_sum_y_2 <= right_below_sum_y_1;
        right_below_sum_y_3 <= right_below_sum_y_2;
    end

    lss_lane_update u_update (
        .gclk             (gclk),
        .gain             (gain_q),
        .error            (error),
        .error_left       (error_line[0]),
        .error_above      (error_line[31]),
        .error_above_left (error_line[32]),
        .right_below_sum_x (right_below_sum_x_3),
        .right_below_sum_y (right_below_sum_y_3),
        .above_x          (above_line[27][15:0]),
        .above_y          (above_line[27][31:16]),
        .column           (stage[11].column),
        .row              (5'(FIRST_ROW) + 5'(stage[11].row)),
        .first_column     (stage[11].column == 5'd0),
        .active           (stage[11].run),
        .loop_dx          (loop_dx),
        .loop_dy          (loop_dy)
    );

    // ------------------------------------------------------------------------
    // Done pulses
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst || relax_start) begin
            relax_iter_done <= 1'b0;
            relax_done      <= 1'b0;
        end else begin
            relax_iter_done <= stage[13].run && stage[13].column == 5'd31
                               && stage[13].row == ROW_BITS'(ROWS - 1)
                               && !stage[13].last_iteration;
            relax_done      <= stage[2].drain && stage[2].column == 5'd30;
        end
    end

endmodule
