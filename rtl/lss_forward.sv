// ============================================================================
// lss_forward.sv
// Forward model with field clear, splat and blur
// ============================================================================

module lss_forward (
    input  logic         gclk,
    input  logic         rst,

    input  logic         fwd_clear_start,
    output logic         fwd_clear_done,
    input  logic         fwd_splat_start,
    output logic         fwd_done,
    input  logic [11:0]  cfg_blur_c0,
    input  logic [11:0]  cfg_blur_c1,
    input  logic [11:0]  cfg_blur_c2,

    output logic         mesh_rd_en,
    output logic [8:0]   mesh_rd_addr,
    input  logic [63:0]  mesh_rd_data,

    output logic         flux_rd_en,
    output logic [7:0]   flux_rd_addr,
    input  logic [63:0]  flux_rd_data,

    output logic         field_even_ce,
    output logic         field_even_we,
    output logic [7:0]   field_even_addr,
    output logic [127:0] field_even_wdata,
    input  logic [127:0] field_even_rdata,

    output logic         field_odd_ce,
    output logic         field_odd_we,
    output logic [7:0]   field_odd_addr,
    output logic [127:0] field_odd_wdata,
    input  logic [127:0] field_odd_rdata
);

    localparam int SPLAT_DEPTH = 4;
    localparam int LAST_STEP   = 1026;

    // ========================================================================
    // Carry-save reduction
    // ========================================================================

    // Reduces up to 37 rows to two words with levels of 3:2 compressors, for
    // one carry-propagate add after it. Bits above 31 are dropped, which is
    // exact because every final sum fits 32 bits.
    function automatic logic [63:0] carry_save(input logic [31:0] rows [37], input int count);
        logic [31:0] current [37];
        logic [31:0] next    [37];
        int          remaining;
        current   = rows;
        remaining = count;
        for (int level = 0; level < 9; level++) begin
            if (remaining <= 2)
                break;
            next = '{default: '0};
            for (int group = 0; group < 12; group++) begin
                if (3 * group + 2 < remaining) begin
                    next[2 * group]     = current[3 * group] ^ current[3 * group + 1] ^ current[3 * group + 2];
                    next[2 * group + 1] = ((current[3 * group] & current[3 * group + 1])
                                         | (current[3 * group] & current[3 * group + 2])
                                         | (current[3 * group + 1] & current[3 * group + 2])) << 1;
                end
            end
            for (int rest = 0; rest < 2; rest++) begin
                if (rest < remaining % 3)
                    next[2 * (remaining / 3) + rest] = current[3 * (remaining / 3) + rest];
            end
            remaining = 2 * (remaining / 3) + remaining % 3;
            current   = next;
        end
        carry_save = {current[1], current[0]};
    endfunction

    // ========================================================================
    // Control
    // ========================================================================

    typedef enum logic [1:0] {
        MODE_IDLE,
        MODE_CLEAR,
        MODE_SPLAT,
        MODE_BLUR
    } mode_t;

    mode_t       mode;
    logic        starting;
    logic [7:0]  clear_addr;
    logic        splat_finished;
    logic        blur_finished;
    logic [11:0] blur_c0;
    logic [11:0] blur_c1;
    logic [11:0] blur_c2;

    assign starting = (mode == MODE_IDLE) && fwd_splat_start && !fwd_clear_start;

    always_ff @(posedge gclk) begin
        if (rst) begin
            mode           <= MODE_IDLE;
            fwd_clear_done <= 1'b0;
            fwd_done       <= 1'b0;
        end else begin
            fwd_clear_done <= 1'b0;
            fwd_done       <= 1'b0;
            case (mode)
                MODE_IDLE: begin
                    if (fwd_clear_start)
                        mode <= MODE_CLEAR;
                    else if (fwd_splat_start)
                        mode <= MODE_SPLAT;
                end
                MODE_CLEAR: begin
                    if (clear_addr == 8'd255) begin
                        mode           <= MODE_IDLE;
                        fwd_clear_done <= 1'b1;
                    end
                end
                MODE_SPLAT: begin
                    if (splat_finished)
                        mode <= MODE_BLUR;
                end
                MODE_BLUR: begin
                    if (blur_finished) begin
                        mode     <= MODE_IDLE;
                        fwd_done <= 1'b1;
                    end
                end
                default: begin
                    mode <= MODE_IDLE;
                end
            endcase
        end
    end

    // Field clear address
    always_ff @(posedge gclk) begin
        if (mode == MODE_CLEAR)
            clear_addr <= clear_addr + 8'd1;
        else
            clear_addr <= 8'd0;
    end

    // Coefficients, captured locally to keep the multiplier paths short
    always_ff @(posedge gclk) begin
        if (starting) begin
            blur_c0 <= cfg_blur_c0;
            blur_c1 <= cfg_blur_c1;
            blur_c2 <= cfg_blur_c2;
        end
    end

    // ========================================================================
    // Splat cell issue and mesh fetch
    // ========================================================================

    // Cell c reads mesh word (c + 1) / 2 of rows r and r + 1 when c is 0 or
    // odd. Word 16 is the fixed right edge and row 32 the fixed bottom edge,
    // neither is read.
    function automatic logic fetches(input logic [4:0] col);
        fetches = (col == 5'd0) || col[0];
    endfunction

    function automatic logic [4:0] fetch_word(input logic [4:0] col);
        fetch_word = {1'b0, col[4:1]} + 5'(col[0]);
    endfunction

    logic        issue_active;
    logic [4:0]  issue_row;
    logic [4:0]  issue_col;
    logic [4:0]  issue_word;
    logic [2:0]  reserved;
    logic        grant;
    logic        pop;

    logic [4:0]  token_valid;
    logic [4:0][4:0] token_row;
    logic [4:0][4:0] token_col;
    logic [4:0]  below_row;
    logic [4:0]  below_word;

    // Reserved counts cells between grant and pop, so the FIFO never overflows
    // although the mesh data returns at a fixed latency.
    assign issue_word = fetch_word(issue_col);
    assign grant      = issue_active && !token_valid[0] && (reserved != 3'(SPLAT_DEPTH));

    always_ff @(posedge gclk) begin
        if (rst)
            issue_active <= 1'b0;
        else if (starting)
            issue_active <= 1'b1;
        else if (grant && issue_row == 5'd31 && issue_col == 5'd31)
            issue_active <= 1'b0;
    end

    always_ff @(posedge gclk) begin
        if (starting) begin
            issue_row <= 5'd0;
            issue_col <= 5'd0;
        end else if (grant) begin
            issue_col <= issue_col + 5'd1;
            if (issue_col == 5'd31)
                issue_row <= issue_row + 5'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst || starting)
            reserved <= 3'd0;
        else
            reserved <= reserved + 3'(grant) - 3'(pop);
    end

    // Token pipeline
    always_ff @(posedge gclk) begin
        if (rst)
            token_valid <= 5'd0;
        else
            token_valid <= {token_valid[3:0], grant};
    end

    always_ff @(posedge gclk) begin
        if (grant) begin
            token_row[0] <= issue_row;
            token_col[0] <= issue_col;
        end
        for (int stage = 1; stage < 5; stage++) begin
            if (token_valid[stage - 1]) begin
                token_row[stage] <= token_row[stage - 1];
                token_col[stage] <= token_col[stage - 1];
            end
        end
    end

    // Mesh requests for row r, then row r + 1
    assign below_row  = token_row[0] + 5'd1;
    assign below_word = fetch_word(token_col[0]);

    always_ff @(posedge gclk) begin
        if (rst)
            mesh_rd_en <= 1'b0;
        else
            mesh_rd_en <= (grant && fetches(issue_col) && !issue_word[4])
                       || (token_valid[0] && fetches(token_col[0]) && !below_word[4]
                           && token_row[0] != 5'd31);
    end

    always_ff @(posedge gclk) begin
        if (grant)
            mesh_rd_addr <= {issue_row, issue_word[3:0]};
        else if (token_valid[0])
            mesh_rd_addr <= {below_row, below_word[3:0]};
    end

    // Flux request, timed to return with the lower mesh row
    always_ff @(posedge gclk) begin
        if (rst)
            flux_rd_en <= 1'b0;
        else
            flux_rd_en <= token_valid[2] && (token_col[2][1:0] == 2'd0);
    end

    // Token stage 3 is loaded with the same enable, so it serves as the
    // address register and no separate copy is kept.
    assign flux_rd_addr = {token_row[3], token_col[3][4:2]};

    // ========================================================================
    // Splat cell centre
    // ========================================================================

    logic [63:0] top_word;
    logic [63:0] bottom_word;
    logic [63:0] flux_word;
    logic [63:16] flux_hold;
    logic [16:0] column_low_dx;
    logic [16:0] column_low_dy;
    logic [16:0] column_high_dx;
    logic [16:0] column_high_dy;

    // Upper mesh row
    always_ff @(posedge gclk) begin
        if (token_valid[3] && fetches(token_col[3])) begin
            if (token_col[3] == 5'd31)
                top_word <= 64'd0;
            else
                top_word <= mesh_rd_data;
        end
    end

    // Column sums of the two vertices of the fetched word
    assign bottom_word = (token_col[4] == 5'd31 || token_row[4] == 5'd31) ? 64'd0 : mesh_rd_data;

    assign column_low_dx  = {top_word[15], top_word[15:0]}  + {bottom_word[15], bottom_word[15:0]};
    assign column_low_dy  = {top_word[31], top_word[31:16]} + {bottom_word[31], bottom_word[31:16]};
    assign column_high_dx = {top_word[47], top_word[47:32]} + {bottom_word[47], bottom_word[47:32]};
    assign column_high_dy = {top_word[63], top_word[63:48]} + {bottom_word[63], bottom_word[63:48]};

    // Flux of four cells
    // Cell 0 is always taken from the read data, so its held copy is not kept
    assign flux_word = (token_col[4][1:0] == 2'd0) ? flux_rd_data : {flux_hold, 16'd0};

    always_ff @(posedge gclk) begin
        if (token_valid[4])
            flux_hold <= flux_word[63:16];
    end

    logic        cell_valid;
    logic [4:0]  cell_row;
    logic [4:0]  cell_col;
    logic [15:0] cell_flux;
    logic [16:0] cell_low_dx;
    logic [16:0] cell_low_dy;
    logic [16:0] cell_high_dx;
    logic [16:0] cell_high_dy;
    logic [16:0] held_low_dx;
    logic [16:0] held_low_dy;
    logic [16:0] held_high_dx;
    logic [16:0] held_high_dy;
    logic [16:0] left_dx;
    logic [16:0] left_dy;
    logic [16:0] right_dx;
    logic [16:0] right_dy;
    logic [14:0] centre_x;
    logic [14:0] centre_y;

    always_ff @(posedge gclk) begin
        if (rst)
            cell_valid <= 1'b0;
        else
            cell_valid <= token_valid[4];
    end

    always_ff @(posedge gclk) begin
        if (token_valid[4]) begin
            cell_row     <= token_row[4];
            cell_col     <= token_col[4];
            cell_flux    <= flux_word[16 * token_col[4][1:0] +: 16];
            cell_low_dx  <= column_low_dx;
            cell_low_dy  <= column_low_dy;
            cell_high_dx <= column_high_dx;
            cell_high_dy <= column_high_dy;
        end
    end

    // Left and right column of the cell
    always_comb begin
        if (cell_col == 5'd0) begin
            left_dx  = cell_low_dx;
            left_dy  = cell_low_dy;
            right_dx = cell_high_dx;
            right_dy = cell_high_dy;
        end else if (cell_col[0]) begin
            left_dx  = held_high_dx;
            left_dy  = held_high_dy;
            right_dx = cell_low_dx;
            right_dy = cell_low_dy;
        end else begin
            left_dx  = held_low_dx;
            left_dy  = held_low_dy;
            right_dx = held_high_dx;
            right_dy = held_high_dy;
        end
    end

    always_ff @(posedge gclk) begin
        if (cell_valid && fetches(cell_col)) begin
            held_low_dx  <= cell_low_dx;
            held_low_dy  <= cell_low_dy;
            held_high_dx <= cell_high_dx;
            held_high_dy <= cell_high_dy;
        end
    end

    // Centre less half a pixel, Q8 with x0 above fx
    assign centre_x = 15'(({1'b0, cell_col, 13'd2048} + {{2{left_dx[16]}}, left_dx}
                           + {{2{right_dx[16]}}, right_dx}) >> 4);
    assign centre_y = 15'(({1'b0, cell_row, 13'd2048} + {{2{left_dy[16]}}, left_dy}
                           + {{2{right_dy[16]}}, right_dy}) >> 4);

    // ========================================================================
    // Splat cell FIFO
    // ========================================================================

    // Entry holds x0, y0, fx, fy and flux
    logic [SPLAT_DEPTH-1:0][45:0] fifo_entry;
    logic [2:0]  fifo_write_ptr;
    logic [2:0]  fifo_read_ptr;
    logic [45:0] head;
    logic [6:0]  head_x0;
    logic        head_straddle;
    logic        pop_parity;
    logic        pop_skip;

    always_ff @(posedge gclk) begin
        if (cell_valid)
            fifo_entry[fifo_write_ptr[1:0]] <= {centre_x[14:8], centre_y[14:8],
                                                centre_x[7:0], centre_y[7:0], cell_flux};
    end

    always_ff @(posedge gclk) begin
        if (starting) begin
            fifo_write_ptr <= 3'd0;
            fifo_read_ptr  <= 3'd0;
        end else begin
            if (cell_valid)
                fifo_write_ptr <= fifo_write_ptr + 3'd1;
            if (pop)
                fifo_read_ptr <= fifo_read_ptr + 3'd1;
        end
    end

    // Pops fall on even cycles only, and a straddling cell skips the next
    // even cycle. Every field read then lands on an odd cycle and every
    // write on an even one, so the single-port banks never see both at once.
    assign head          = fifo_entry[fifo_read_ptr[1:0]];
    assign head_x0       = head[45:39];
    assign head_straddle = !head_x0[6] && (head_x0[2:0] == 3'd7) && (head_x0[5:3] != 3'd7);
    assign pop           = (mode == MODE_SPLAT) && (fifo_write_ptr != fifo_read_ptr)
                        && !pop_parity && !pop_skip;

    always_ff @(posedge gclk) begin
        if (rst || starting) begin
            pop_parity <= 1'b0;
            pop_skip   <= 1'b0;
        end else begin
            pop_parity <= !pop_parity;
            if (pop)
                pop_skip <= head_straddle;
            else if (!pop_parity)
                pop_skip <= 1'b0;
        end
    end

    // ========================================================================
    // Splat weights and contributions
    // ========================================================================

    // With a = f (256 - fy) and b = f fy, the four products f w(i, j) are
    // a (256 - fx), a fx, b (256 - fx) and b fx.

    // Shares b = f fy and a = f (256 - fy), each summed by its own tree from
    // the FIFO head so that neither waits for the other. The tree of a takes
    // 256 - fy as ~fy + 1, which needs no subtracter ahead of it.
    logic        share_valid;
    logic [6:0]  share_x0;
    logic [6:0]  share_y0;
    logic [7:0]  share_fx;
    logic [8:0]  share_gx;
    logic [23:0] share_upper;
    logic [23:0] share_lower;
    logic [6:0]  head_y0;
    logic [7:0]  head_fx;
    logic [7:0]  head_fy;
    logic [15:0] head_flux;
    logic [63:0] lower_tree;
    logic [63:0] upper_tree;

    assign {head_y0, head_fx, head_fy, head_flux} = head[38:0];

    always_comb begin
        logic [31:0] lower_rows [37];
        logic [31:0] upper_rows [37];
        lower_rows = '{default: '0};
        upper_rows = '{default: '0};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            lower_rows[bit_index] = head_fy[bit_index] ? (32'(head_flux) << bit_index) : 32'd0;
            upper_rows[bit_index] = head_fy[bit_index] ? 32'd0 : (32'(head_flux) << bit_index);
        end
        upper_rows[8] = 32'(head_flux);
        lower_tree    = carry_save(lower_rows, 8);
        upper_tree    = carry_save(upper_rows, 9);
    end

    always_ff @(posedge gclk) begin
        if (rst)
            share_valid <= 1'b0;
        else
            share_valid <= pop;
    end

    always_ff @(posedge gclk) begin
        if (pop) begin
            share_x0    <= head_x0;
            share_y0    <= head_y0;
            share_fx    <= head_fx;
            share_gx    <= 9'd256 - 9'(head_fx);
            share_upper <= 24'(upper_tree[31:0] + upper_tree[63:32]);
            share_lower <= 24'(lower_tree[31:0] + lower_tree[63:32]);
        end
    end

    // Products f w(i, j), Q14 above the contribution, each one tree with the
    // rounding half as its last row, registered in carry-save form
    localparam logic [31:0] SPLAT_HALF = 32'd1 << 13;

    logic             weighted_valid;
    logic [6:0]       weighted_x0;
    logic [6:0]       weighted_y0;
    logic [3:0][63:0] weighted;
    logic [63:0]      product_tree [4];
    logic [31:0]      product      [4];

    always_comb begin
        logic [31:0] rows [4][37];
        rows = '{default: '{default: '0}};
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            rows[0][bit_index] = share_gx[bit_index] ? (32'(share_upper) << bit_index) : 32'd0;
            rows[2][bit_index] = share_gx[bit_index] ? (32'(share_lower) << bit_index) : 32'd0;
        end
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            rows[1][bit_index] = share_fx[bit_index] ? (32'(share_upper) << bit_index) : 32'd0;
            rows[3][bit_index] = share_fx[bit_index] ? (32'(share_lower) << bit_index) : 32'd0;
        end
        rows[0][9] = SPLAT_HALF;
        rows[1][8] = SPLAT_HALF;
        rows[2][9] = SPLAT_HALF;
        rows[3][8] = SPLAT_HALF;
        product_tree[0] = carry_save(rows[0], 10);
        product_tree[1] = carry_save(rows[1], 9);
        product_tree[2] = carry_save(rows[2], 10);
        product_tree[3] = carry_save(rows[3], 9);
    end

    always_ff @(posedge gclk) begin
        if (rst)
            weighted_valid <= 1'b0;
        else
            weighted_valid <= share_valid;
    end

    always_ff @(posedge gclk) begin
        if (share_valid) begin
            weighted_x0 <= share_x0;
            weighted_y0 <= share_y0;
            for (int index = 0; index < 4; index++)
                weighted[index] <= product_tree[index];
        end
    end

    always_comb begin
        for (int index = 0; index < 4; index++)
            product[index] = weighted[index][31:0] + weighted[index][63:32];
    end

    // Contribution rounded to nearest even, capped at 65535. The half is
    // already added, so a tie shows as zero low bits and only clears bit 0.
    // The cap does not change the saturated field sum.
    function automatic logic [15:0] splat_round(input logic [31:0] value);
        logic [17:0] kept;
        kept    = value[31:14];
        kept[0] = kept[0] && (value[13:0] != 14'd0);
        if (kept[17:16] != 2'd0)
            splat_round = 16'hFFFF;
        else
            splat_round = kept[15:0];
    endfunction

    logic [15:0] contribution_00;
    logic [15:0] contribution_01;
    logic [15:0] contribution_10;
    logic [15:0] contribution_11;

    assign contribution_00 = splat_round(product[0]);
    assign contribution_01 = splat_round(product[1]);
    assign contribution_10 = splat_round(product[2]);
    assign contribution_11 = splat_round(product[3]);

    // ========================================================================
    // Splat read-modify-write
    // ========================================================================

    // Footprint decode. Rows y0 and y0 + 1 lie in different banks. A pixel
    // at x or y of -1 or 64 is dropped.
    logic        left_inside;
    logic        right_inside;
    logic [5:0]  right_x;
    logic [4:0]  below_pair;
    logic        straddle;
    logic [2:0]  first_word;
    logic [7:0]  first_lane_left;
    logic [7:0]  first_lane_right;

    assign left_inside      = (weighted_x0 != 7'h7F);
    assign right_inside     = (weighted_x0 != 7'd63);
    assign right_x          = weighted_x0[5:0] + 6'd1;
    assign below_pair       = weighted_y0[5:1] + 5'(weighted_y0[0]);
    assign straddle         = left_inside && right_inside && (weighted_x0[2:0] == 3'd7);
    assign first_word       = left_inside ? weighted_x0[5:3] : right_x[5:3];
    assign first_lane_left  = left_inside ? (8'd1 << weighted_x0[2:0]) : 8'd0;
    assign first_lane_right = (right_inside && !straddle) ? (8'd1 << right_x[2:0]) : 8'd0;

    // Each word is read, registered, and written three cycles after its
    // read. The next word is read one cycle before that write, so when both
    // address the same word the registered data is taken from the write.
    typedef enum logic [1:0] {
        RMW_IDLE,
        RMW_READ,
        RMW_GAP
    } rmw_state_t;

    rmw_state_t   rmw_state;
    logic [127:0] splat_even_data;
    logic [127:0] splat_odd_data;
    logic        rmw_straddle;
    logic        rmw_even_enable;
    logic        rmw_odd_enable;
    logic [4:0]  rmw_even_pair;
    logic [4:0]  rmw_odd_pair;
    logic [2:0]  rmw_word;
    logic [7:0]  rmw_lane_left;
    logic [7:0]  rmw_lane_right;
    logic [15:0] rmw_even_left;
    logic [15:0] rmw_even_right;
    logic [15:0] rmw_odd_left;
    logic [15:0] rmw_odd_right;

    // Read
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
        if (weighted_valid) begin
            rmw_straddle    <= straddle;
            rmw_even_enable <= (weighted_y0 != 7'd63);
            rmw_odd_enable  <= (weighted_y0 != 7'h7F);
            rmw_even_pair   <= below_pair;
            rmw_odd_pair    <= weighted_y0[5:1];
            rmw_word        <= first_word;
            rmw_lane_left   <= first_lane_left;
            rmw_lane_right  <= first_lane_right;
            rmw_even_left   <= weighted_y0[0] ? contribution_10 : contribution_00;
            rmw_even_right  <= weighted_y0[0] ? contribution_11 : contribution_01;
            rmw_odd_left    <= weighted_y0[0] ? contribution_00 : contribution_10;
            rmw_odd_right   <= weighted_y0[0] ? contribution_01 : contribution_11;
        end else if (rmw_state == RMW_GAP && rmw_straddle) begin
            rmw_straddle   <= 1'b0;
            rmw_word       <= rmw_word + 3'd1;
            rmw_lane_left  <= 8'd0;
            rmw_lane_right <= 8'd1;
        end
    end

    // Write side, loaded as the read data returns
    logic        write_wait;
    logic        write_now;
    logic        write_last;
    logic        write_even_enable;
    logic        write_odd_enable;
    logic [4:0]  write_even_pair;
    logic [4:0]  write_odd_pair;
    logic [2:0]  write_word;
    logic [7:0]  write_even_addr;
    logic [7:0]  write_odd_addr;
    logic [7:0]  write_lane_left;
    logic [7:0]  write_lane_right;
    logic [15:0] write_even_left;
    logic [15:0] write_even_right;
    logic [15:0] write_odd_left;
    logic [15:0] write_odd_right;
    logic [127:0] even_word;
    logic [127:0] odd_word;
    logic         forward_even;
    logic         forward_odd;
    logic [9:0]   cells_done;

    always_ff @(posedge gclk) begin
        if (rst) begin
            write_wait <= 1'b0;
            write_now  <= 1'b0;
        end else begin
            write_wait <= (rmw_state == RMW_GAP);
            write_now  <= write_wait;
        end
    end

    always_ff @(posedge gclk) begin
        if (rmw_state == RMW_GAP) begin
            write_last        <= !rmw_straddle;
            write_even_enable <= rmw_even_enable;
            write_odd_enable  <= rmw_odd_enable;
            write_even_pair   <= rmw_even_pair;
            write_odd_pair    <= rmw_odd_pair;
            write_word        <= rmw_word;
            write_lane_left   <= rmw_lane_left;
            write_lane_right  <= rmw_lane_right;
            write_even_left   <= rmw_even_left;
            write_even_right  <= rmw_even_right;
            write_odd_left    <= rmw_odd_left;
            write_odd_right   <= rmw_odd_right;
        end
    end

    assign write_even_addr = {write_even_pair, write_word};
    assign write_odd_addr  = {write_odd_pair, write_word};

    // Read data, or the word being written to the same address
    assign forward_even = write_now && write_even_enable && (write_even_addr == {rmw_even_pair, rmw_word});
    assign forward_odd  = write_now && write_odd_enable && (write_odd_addr == {rmw_odd_pair, rmw_word});

    always_ff @(posedge gclk) begin
        if (rmw_state == RMW_GAP) begin
            even_word <= forward_even ? splat_even_data : field_even_rdata;
            odd_word  <= forward_odd ? splat_odd_data : field_odd_rdata;
        end
    end

    // Saturating add
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic [15:0] even_addend;
            logic [15:0] odd_addend;
            logic [16:0] even_sum;
            logic [16:0] odd_sum;
            even_addend = ({16{write_lane_left[lane]}} & write_even_left)
                        | ({16{write_lane_right[lane]}} & write_even_right);
            odd_addend  = ({16{write_lane_left[lane]}} & write_odd_left)
                        | ({16{write_lane_right[lane]}} & write_odd_right);
            even_sum    = {1'b0, even_word[16 * lane +: 16]} + {1'b0, even_addend};
            odd_sum     = {1'b0, odd_word[16 * lane +: 16]} + {1'b0, odd_addend};
            splat_even_data[16 * lane +: 16] = even_sum[16] ? 16'hFFFF : even_sum[15:0];
            splat_odd_data[16 * lane +: 16]  = odd_sum[16] ? 16'hFFFF : odd_sum[15:0];
        end
    end

    assign splat_finished = write_now && write_last && (cells_done == 10'd1023);

    always_ff @(posedge gclk) begin
        if (starting)
            cells_done <= 10'd0;
        else if (write_now && write_last)
            cells_done <= cells_done + 10'd1;
    end

    // ========================================================================
    // Blur step sequence
    // ========================================================================

    // Steps 0 to 511 read the rows for the horizontal pass, steps 512 to
    // 1023 read the word columns for the vertical pass, and the last three
    // steps only shift. Reads take the first cycle of a step and writes the
    // second, so a bank never sees both in one cycle.
    logic        blur_stepping;
    logic        blur_phase;
    logic [10:0] blur_step;
    logic        blur_horizontal;
    logic        blur_read;
    logic [5:0]  read_row;
    logic [2:0]  read_word;
    logic        read_pending;
    logic        read_pending_bank;

    always_ff @(posedge gclk) begin
        if (rst) begin
            blur_stepping <= 1'b0;
        end else if (splat_finished) begin
            blur_stepping <= 1'b1;
        end else if (blur_phase && blur_step == 11'(LAST_STEP)) begin
            blur_stepping <= 1'b0;
        end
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
    assign read_word       = blur_horizontal ? blur_step[2:0] : blur_step[8:6];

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

    // ========================================================================
    // Blur window
    // ========================================================================

    // The window holds the last five words read, newest in slot 0. The
    // horizontal pass uses slots 0 to 2 along a row, the vertical pass all
    // five down a word column. Every input is still in the window when its
    // own word is written back, so both passes work in place.
    logic [4:0][127:0] slot;
    logic         window_shift;
    logic         window_valid;
    logic         window_vertical;
    logic         window_last;
    logic [5:0]   window_row;
    logic [2:0]   window_word;
    logic         edge_first_row;
    logic         edge_second_row;
    logic         edge_next_last_row;
    logic         edge_last_row;
    logic         edge_first_word;
    logic         edge_last_word;
    logic [8:0]   horizontal_index;
    logic [8:0]   vertical_index;
    logic         horizontal_output;
    logic         vertical_output;

    assign window_shift = blur_stepping && blur_phase;

    always_ff @(posedge gclk) begin
        if (window_shift) begin
            if (read_pending)
                slot[0] <= read_pending_bank ? field_odd_rdata : field_even_rdata;
            slot[1] <= slot[0];
            slot[2] <= slot[1];
            if (!blur_horizontal) begin
                slot[3] <= slot[2];
                slot[4] <= slot[3];
            end
        end
    end

    // Output that the window holds after this step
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
            window_vertical <= !horizontal_output;
            window_row      <= horizontal_output ? horizontal_index[8:3] : vertical_index[5:0];
            window_word     <= horizontal_output ? horizontal_index[2:0] : vertical_index[8:6];
            window_last     <= vertical_output && (vertical_index == 9'd511);
        end
    end

    // Edge flags, decoded ahead of the tap muxes
    always_ff @(posedge gclk) begin
        if (window_shift) begin
            edge_first_row     <= (vertical_index[5:0] == 6'd0);
            edge_second_row    <= (vertical_index[5:0] == 6'd1);
            edge_next_last_row <= (vertical_index[5:0] == 6'd62);
            edge_last_row      <= (vertical_index[5:0] == 6'd63);
            edge_first_word    <= (horizontal_index[2:0] == 3'd0);
            edge_last_word     <= (horizontal_index[2:0] == 3'd7);
        end
    end

    // ========================================================================
    // Blur taps
    // ========================================================================

    function automatic logic [15:0] pixel(input logic [127:0] word, input int index);
        pixel = word[16 * index +: 16];
    endfunction

    logic [15:0]  row_taps [12];
    logic [63:0]  column_half [5];
    logic [63:0]  above_near;
    logic [63:0]  above_far;
    logic [63:0]  below_near;
    logic [63:0]  below_far;
    logic [15:0]  tap_far_left  [4];
    logic [15:0]  tap_near_left [4];
    logic [15:0]  tap_centre    [4];
    logic [15:0]  tap_near_right[4];
    logic [15:0]  tap_far_right [4];

    // Horizontal taps, pixels x - 2 to x + 9 of the word
    always_comb begin
        row_taps[0]  = edge_first_word ? pixel(slot[1], 0) : pixel(slot[2], 6);
        row_taps[1]  = edge_first_word ? pixel(slot[1], 0) : pixel(slot[2], 7);
        for (int index = 0; index < 8; index++)
            row_taps[2 + index] = pixel(slot[1], index);
        row_taps[10] = edge_last_word ? pixel(slot[1], 7) : pixel(slot[0], 0);
        row_taps[11] = edge_last_word ? pixel(slot[1], 7) : pixel(slot[0], 1);
    end

    // Vertical taps, rows y - 2 to y + 2 of the half word
    always_comb begin
        for (int row = 0; row < 5; row++)
            column_half[row] = blur_phase ? slot[row][127:64] : slot[row][63:0];
        above_near = edge_first_row ? column_half[2] : column_half[3];
        above_far  = edge_first_row ? column_half[2] : edge_second_row ? column_half[3] : column_half[4];
        below_near = edge_last_row ? column_half[2] : column_half[1];
        below_far  = edge_last_row ? column_half[2] : edge_next_last_row ? column_half[1] : column_half[0];
    end

    // Four pixels of the half word
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            int column;
            column = 4 * int'(blur_phase) + index;
            if (window_vertical) begin
                tap_far_left[index]   = above_far[16 * index +: 16];
                tap_near_left[index]  = above_near[16 * index +: 16];
                tap_centre[index]     = column_half[2][16 * index +: 16];
                tap_near_right[index] = below_near[16 * index +: 16];
                tap_far_right[index]  = below_far[16 * index +: 16];
            end else begin
                tap_far_left[index]   = row_taps[column];
                tap_near_left[index]  = row_taps[column + 1];
                tap_centre[index]     = row_taps[column + 2];
                tap_near_right[index] = row_taps[column + 3];
                tap_far_right[index]  = row_taps[column + 4];
            end
        end
    end

    // ========================================================================
    // Blur filter pipeline
    // ========================================================================

    // Tag carried with each half word
    typedef struct packed {
        logic       half;
        logic       last;
        logic [5:0] row;
        logic [2:0] word;
    } blur_tag_t;

    blur_tag_t   window_tag;
    logic        pair_valid;
    blur_tag_t   pair_tag;
    logic [3:0][15:0] pair_centre;
    logic [3:0][16:0] pair_near;
    logic [3:0][16:0] pair_far;

    assign window_tag = '{half: blur_phase, last: window_last, row: window_row, word: window_word};

    // Symmetric pairs
    always_ff @(posedge gclk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= window_valid && blur_stepping;
    end

    always_ff @(posedge gclk) begin
        if (window_valid && blur_stepping) begin
            pair_tag <= window_tag;
            for (int index = 0; index < 4; index++) begin
                pair_centre[index] <= tap_centre[index];
                pair_near[index]   <= {1'b0, tap_near_left[index]} + {1'b0, tap_near_right[index]};
                pair_far[index]    <= {1'b0, tap_far_left[index]} + {1'b0, tap_far_right[index]};
            end
        end
    end

    // Filter products and their sum, one tree per pixel with the rounding
    // half as row 36, registered in carry-save form. Bit 31 of each word is
    // not kept, since only the low 31 bits of the sum are used.
    localparam logic [31:0] BLUR_HALF = 32'd1 << 11;

    logic             part_valid;
    blur_tag_t        part_tag;
    logic [3:0][61:0] part;
    logic [63:0]      filter_tree  [4];
    logic [30:0]      filter_total [4];

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            logic [31:0] rows [37];
            for (int bit_index = 0; bit_index < 12; bit_index++) begin
                rows[bit_index]      = blur_c0[bit_index] ? (32'(pair_centre[index]) << bit_index) : 32'd0;
                rows[12 + bit_index] = blur_c1[bit_index] ? (32'(pair_near[index]) << bit_index) : 32'd0;
                rows[24 + bit_index] = blur_c2[bit_index] ? (32'(pair_far[index]) << bit_index) : 32'd0;
            end
            rows[36]           = BLUR_HALF;
            filter_tree[index] = carry_save(rows, 37);
        end
    end

    always_ff @(posedge gclk) begin
        if (rst)
            part_valid <= 1'b0;
        else
            part_valid <= pair_valid;
    end

    always_ff @(posedge gclk) begin
        if (pair_valid) begin
            part_tag <= pair_tag;
            for (int index = 0; index < 4; index++)
                part[index] <= {filter_tree[index][62:32], filter_tree[index][30:0]};
        end
    end

    // Rounding and saturation. The half is already in the total, so a tie
    // shows as zero low bits and only clears bit 0.
    function automatic logic [15:0] blur_round(input logic [30:0] total);
        logic [18:0] kept;
        kept    = total[30:12];
        kept[0] = kept[0] && (total[11:0] != 12'd0);
        if (kept[18:16] != 3'd0)
            blur_round = 16'hFFFF;
        else
            blur_round = kept[15:0];
    endfunction

    // Carry-propagate add and rounding, straight into the write data. The
    // output has no register of its own, so reads and writes keep their
    // cycles apart with two stages after the window.
    logic [63:0] out_pixels;
    logic [63:0] out_first_half;
    logic        blur_write;
    logic        blur_write_bank;
    logic [7:0]  blur_write_addr;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            filter_total[index]          = part[index][30:0] + part[index][61:31];
            out_pixels[16 * index +: 16] = blur_round(filter_total[index]);
        end
    end

    always_ff @(posedge gclk) begin
        if (part_valid && !part_tag.half)
            out_first_half <= out_pixels;
    end

    // Write back on the second half word
    assign blur_write      = part_valid && part_tag.half;
    assign blur_write_bank = part_tag.row[0];
    assign blur_write_addr = {part_tag.row[5:1], part_tag.word};
    assign blur_finished   = blur_write && part_tag.last;

    // ========================================================================
    // Field memory ports
    // ========================================================================

    logic        rmw_read;
    logic [7:0]  blur_read_addr;
    logic        blur_read_even;
    logic        blur_read_odd;
    logic        blur_write_even;
    logic        blur_write_odd;

    assign rmw_read        = (rmw_state == RMW_READ);
    assign blur_read_addr  = {read_row[5:1], read_word};
    assign blur_read_even  = blur_read && !read_row[0];
    assign blur_read_odd   = blur_read && read_row[0];
    assign blur_write_even = blur_write && !blur_write_bank;
    assign blur_write_odd  = blur_write && blur_write_bank;

    always_comb begin
        case (mode)
            MODE_CLEAR: begin
                field_even_ce    = 1'b1;
                field_even_we    = 1'b1;
                field_even_addr  = clear_addr;
                field_even_wdata = 128'd0;
                field_odd_ce     = 1'b1;
                field_odd_we     = 1'b1;
                field_odd_addr   = clear_addr;
                field_odd_wdata  = 128'd0;
            end
            MODE_SPLAT: begin
                field_even_ce    = (rmw_read && rmw_even_enable) || (write_now && write_even_enable);
                field_even_we    = write_now;
                field_even_addr  = write_now ? write_even_addr : {rmw_even_pair, rmw_word};
                field_even_wdata = splat_even_data;
                field_odd_ce     = (rmw_read && rmw_odd_enable) || (write_now && write_odd_enable);
                field_odd_we     = write_now;
                field_odd_addr   = write_now ? write_odd_addr : {rmw_odd_pair, rmw_word};
                field_odd_wdata  = splat_odd_data;
            end
            MODE_BLUR: begin
                field_even_ce    = blur_read_even || blur_write_even;
                field_even_we    = blur_write_even;
                field_even_addr  = blur_write_even ? blur_write_addr : blur_read_addr;
                field_even_wdata = {out_pixels, out_first_half};
                field_odd_ce     = blur_read_odd || blur_write_odd;
                field_odd_we     = blur_write_odd;
                field_odd_addr   = blur_write_odd ? blur_write_addr : blur_read_addr;
                field_odd_wdata  = {out_pixels, out_first_half};
            end
            default: begin
                field_even_ce    = 1'b0;
                field_even_we    = 1'b0;
                field_even_addr  = 8'd0;
                field_even_wdata = 128'd0;
                field_odd_ce     = 1'b0;
                field_odd_we     = 1'b0;
                field_odd_addr   = 8'd0;
                field_odd_wdata  = 128'd0;
            end
        endcase
    end

endmodule
