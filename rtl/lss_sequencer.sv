// ============================================================================
// lss_sequencer.sv
// Tile state machine, reciprocal and status
// ============================================================================

module lss_sequencer (
    input  logic        clk,
    input  logic        rst,
    input  logic        axil_rst,

    output logic        ld_enable,
    input  logic        ld_tile_start,
    input  logic [7:0]  ld_tile_tag,
    input  logic        ld_tile_done,
    input  logic [25:0] ld_flux_sum,
    input  logic        ld_frame_err,

    output logic        relax_start,
    output logic [17:0] recip_m,
    output logic [4:0]  recip_n,
    output logic        flux_zero,
    input  logic        relax_iter_done,
    input  logic        relax_done,

    output logic        integ_start,
    input  logic        integ_done,
    input  logic        phase_stream_done,

    output logic        fwd_clear_start,
    input  logic        fwd_clear_done,
    output logic        fwd_splat_start,
    input  logic        fwd_done,

    output logic        div_start,
    input  logic        div_done,

    input  logic [7:0]  reg_relax_gain,
    input  logic [15:0] reg_phase_gain,
    input  logic [11:0] reg_blur_c0,
    input  logic [11:0] reg_blur_c1,
    input  logic [11:0] reg_blur_c2,
    output logic [7:0]  cfg_relax_gain,
    output logic [15:0] cfg_phase_gain,
    output logic [11:0] cfg_blur_c0,
    output logic [11:0] cfg_blur_c1,
    output logic [11:0] cfg_blur_c2,
    output logic [7:0]  tile_tag,

    output logic        own_load,
    output logic        own_relax,
    output logic        own_integ,
    output logic        own_forward,
    output logic        own_divide,
    output logic        cg_en_loader,
    output logic        cg_en_lanes,
    output logic        cg_en_integrator,
    output logic        cg_en_forward,
    output logic        cg_en_divider,

    input  logic        clr_toggle,
    input  logic [1:0]  clr_mask,
    output logic        st_tile_done,
    output logic        st_frame_err,
    output logic        st_busy,
    output logic [31:0] cnt_tile_count,
    output logic [15:0] cnt_frame_errors,
    output logic [15:0] cnt_relax_cycles,
    output logic [9:0]  cnt_iter_cycles
);

    // ------------------------------------------------------------------------
    // Tile state machine
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_LOAD,
        STATE_RECIPROCAL,
        STATE_RELAX,
        STATE_PHASE_WAIT,
        STATE_INTEGRATE,
        STATE_FORWARD,
        STATE_DIVIDE
    } state_t;

    localparam logic [4:0] RECIP_ROUND = 5'd19;
    localparam logic [4:0] RECIP_LAST  = 5'd20;

    // Synthesis keeps the state encoding, since recoding it to one-hot merged
    // the owner flags with state bits and left them without their names.
    (* fsm_encoding = "none" *)
    state_t      state;
    state_t      state_next;
    logic [4:0]  recip_step;
    logic        lanes_busy;
    logic        clear_busy;
    logic        integ_busy;

    logic        load_finished;
    logic        enter_relax;
    logic        enter_integrate;
    logic        enter_forward;
    logic        enter_divide;
    logic        tile_finished;

    assign load_finished   = (state == STATE_LOAD) && ld_tile_done;
    assign enter_relax     = (state == STATE_RECIPROCAL) && (recip_step == RECIP_LAST);
    assign enter_integrate = (state == STATE_PHASE_WAIT) && !integ_busy;
    assign enter_forward   = (state == STATE_INTEGRATE) && integ_done;
    assign enter_divide    = (state == STATE_FORWARD) && fwd_done;
    assign tile_finished   = (state == STATE_DIVIDE) && div_done;

    always_comb begin
        state_next = state;
        case (state)
            STATE_LOAD: begin
                if (load_finished) begin
                    state_next = STATE_RECIPROCAL;
                end
            end
            STATE_RECIPROCAL: begin
                if (enter_relax) begin
                    state_next = STATE_RELAX;
                end
            end
            STATE_RELAX: begin
                if (!lanes_busy && !clear_busy) begin
                    state_next = STATE_PHASE_WAIT;
                end
            end
            STATE_PHASE_WAIT: begin
                if (enter_integrate) begin
                    state_next = STATE_INTEGRATE;
                end
            end
            STATE_INTEGRATE: begin
                if (enter_forward) begin
                    state_next = STATE_FORWARD;
                end
            end
            STATE_FORWARD: begin
                if (enter_divide) begin
                    state_next = STATE_DIVIDE;
                end
            end
            STATE_DIVIDE: begin
                if (tile_finished) begin
                    state_next = STATE_LOAD;
                end
            end
            default: begin
                state_next = STATE_LOAD;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state       <= STATE_LOAD;
            own_load    <= 1'b1;
            own_relax   <= 1'b0;
            own_integ   <= 1'b0;
            own_forward <= 1'b0;
            own_divide  <= 1'b0;
        end else begin
            state       <= state_next;
            own_load    <= (state_next == STATE_LOAD);
            own_relax   <= (state_next == STATE_RELAX);
            own_integ   <= (state_next == STATE_INTEGRATE);
            own_forward <= (state_next == STATE_FORWARD);
            own_divide  <= (state_next == STATE_DIVIDE);
        end
    end

    assign ld_enable = own_load;

    // ------------------------------------------------------------------------
    // Start pulses and unit activity
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            relax_start     <= 1'b0;
            fwd_clear_start <= 1'b0;
            integ_start     <= 1'b0;
            fwd_splat_start <= 1'b0;
            div_start       <= 1'b0;
        end else begin
            relax_start     <= enter_relax;
            fwd_clear_start <= enter_relax;
            integ_start     <= enter_integrate;
            fwd_splat_start <= enter_forward;
            div_start       <= enter_divide;
        end
    end

    // The integrator stays busy until its phase stream is drained, which
    // can be well into the next tile. The next integration waits for it.
    always_ff @(posedge clk) begin
        if (rst) begin
            lanes_busy <= 1'b0;
            clear_busy <= 1'b0;
            integ_busy <= 1'b0;
        end else begin
            if (enter_relax) begin
                lanes_busy <= 1'b1;
            end else if (relax_done) begin
                lanes_busy <= 1'b0;
            end
            if (enter_relax) begin
                clear_busy <= 1'b1;
            end else if (fwd_clear_done) begin
                clear_busy <= 1'b0;
            end
            if (enter_integrate) begin
                integ_busy <= 1'b1;
            end else if (phase_stream_done) begin
                integ_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate enables
    // ------------------------------------------------------------------------

    // Every gate is open while the core is in reset, so that the registers
    // behind it take the synchronous reset.
    assign cg_en_loader     = own_load | rst;
    assign cg_en_lanes      = lanes_busy | rst;
    assign cg_en_integrator = integ_busy | rst;
    assign cg_en_forward    = clear_busy | own_forward | rst;
    assign cg_en_divider    = own_divide | rst;

    // ------------------------------------------------------------------------
    // Configuration capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (ld_tile_start) begin
            cfg_relax_gain <= reg_relax_gain;
            cfg_phase_gain <= reg_phase_gain;
            cfg_blur_c0    <= reg_blur_c0;
            cfg_blur_c1    <= reg_blur_c1;
            cfg_blur_c2    <= reg_blur_c2;
            tile_tag       <= ld_tile_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal of the flux sum
    // ------------------------------------------------------------------------

    // m = rne(2^(n+17) / S) by restoring division, one quotient bit a step.
    // The partial remainder starts at 2^n, the numerator bits down to 2^17.
    logic [25:0] flux_sum;
    logic [26:0] remainder;
    logic        round_up;
    logic [25:0] leading_one;
    logic [4:0]  leading_index;
    logic [27:0] difference;
    logic        quotient_bit;

    always_comb begin
        leading_one   = 26'd0;
        leading_index = 5'd0;
        for (int i = 0; i < 26; i++) begin
            if (flux_sum[i] && ((flux_sum >> (i + 1)) == 26'd0)) begin
                leading_one[i] = 1'b1;
                leading_index  = leading_index | 5'(i);
            end
        end
    end

    assign difference   = {1'b0, remainder} - {2'b00, flux_sum};
    assign quotient_bit = ~difference[27];

    always_ff @(posedge clk) begin
        if (load_finished) begin
            flux_sum   <= ld_flux_sum;
            recip_step <= 5'd0;
        end else if (state == STATE_RECIPROCAL) begin
            recip_step <= recip_step + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_RECIPROCAL) begin
            if (recip_step == 5'd0) begin
                remainder <= {1'b0, leading_one};
                recip_n   <= leading_index;
                flux_zero <= (flux_sum == 26'd0);
            end else if (recip_step < RECIP_ROUND) begin
                remainder <= quotient_bit ? {difference[25:0], 1'b0} : {remainder[25:0], 1'b0};
                recip_m   <= {recip_m[16:0], quotient_bit};
            end else if (recip_step == RECIP_ROUND) begin
                round_up <= quotient_bit && ((difference[26:0] != 27'd0) || recip_m[0]);
            end else begin
                recip_m <= recip_m + {17'd0, round_up};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Relaxation cycle counts
    // ------------------------------------------------------------------------

    logic [15:0] relax_count;
    logic [9:0]  iter_count;
    logic [9:0]  iter_longest;
    logic [9:0]  iter_longer;

    assign iter_longer = (iter_count > iter_longest) ? iter_count : iter_longest;

    always_ff @(posedge clk) begin
        if (relax_start) begin
            relax_count  <= 16'd1;
            iter_count   <= 10'd1;
            iter_longest <= 10'd0;
        end else if (lanes_busy) begin
            relax_count <= relax_count + 16'd1;
            if (relax_iter_done) begin
                iter_count   <= 10'd1;
                iter_longest <= iter_longer;
            end else begin
                iter_count <= iter_count + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cnt_relax_cycles <= 16'd0;
            cnt_iter_cycles  <= 10'd0;
        end else if (lanes_busy && relax_done) begin
            cnt_relax_cycles <= relax_count;
            cnt_iter_cycles  <= iter_longer;
        end
    end

    // ------------------------------------------------------------------------
    // Status bits and counters
    // ------------------------------------------------------------------------

    // The copy follows the toggle in every cycle, in reset too, so a reset of
    // either domain alone never looks like a clear.
    logic        clr_copy;
    logic        clear_request;
    logic        clear_tile_done;
    logic        clear_frame_err;

    always_ff @(posedge clk) begin
        clr_copy <= clr_toggle;
    end

    assign clear_request   = (clr_toggle != clr_copy) && !axil_rst;
    assign clear_tile_done = clear_request && clr_mask[0];
    assign clear_frame_err = clear_request && clr_mask[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            st_tile_done     <= 1'b0;
            st_frame_err     <= 1'b0;
            st_busy          <= 1'b0;
            cnt_tile_count   <= 32'd0;
            cnt_frame_errors <= 16'd0;
        end else begin
            st_tile_done <= tile_finished || (st_tile_done && !clear_tile_done);
            st_frame_err <= ld_frame_err || (st_frame_err && !clear_frame_err);

            if (ld_tile_start) begin
                st_busy <= 1'b1;
            end else if (tile_finished || ld_frame_err) begin
                st_busy <= 1'b0;
            end

            if (tile_finished) begin
                cnt_tile_count <= cnt_tile_count + 32'd1;
            end

            if (ld_frame_err && (cnt_frame_errors != 16'hFFFF)) begin
                cnt_frame_errors <= cnt_frame_errors + 16'd1;
            end
        end
    end

endmodule
