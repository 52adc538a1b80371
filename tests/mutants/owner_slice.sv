// ============================================================================
// owner_slice.sv
// Odd field bank write enable in division, survivor 99
// ============================================================================

// Tile state machine and owner flags of lss_sequencer.sv, with the mode
// control of lss_forward.sv behind its clock gate and the odd bank write
// enable of both multiplexers. Mutant 99 drops own_divide from the write
// enable alone (ce and address keep it), so it differs only where own_divide
// and the forward model's write enable are both set. Done inputs, the splat
// and blur ends and the forward model's write strobes are free inputs.
module owner_slice (
    input logic clk,
    input logic rst,
    input logic scan_en,
    input logic ld_tile_done,
    input logic relax_done,
    input logic integ_done,
    input logic phase_stream_done,
    input logic div_done,
    input logic splat_finished,
    input logic blur_finished,
    input logic write_now,
    input logic blur_write_odd
);
    // ------------------------------------------------------------------------
    // Sequencer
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

    localparam logic [4:0] RECIP_LAST = 5'd20;

    state_t     state;
    state_t     state_next;
    logic [4:0] recip_step;
    logic       lanes_busy;
    logic       clear_busy;
    logic       integ_busy;
    logic       own_forward;
    logic       own_divide;
    logic       fwd_clear_start;
    logic       fwd_splat_start;
    logic       fwd_clear_done;
    logic       fwd_done;
    logic       load_finished;
    logic       enter_relax;
    logic       enter_integrate;
    logic       enter_forward;
    logic       enter_divide;
    logic       tile_finished;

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
                if (load_finished)
                    state_next = STATE_RECIPROCAL;
            end
            STATE_RECIPROCAL: begin
                if (enter_relax)
                    state_next = STATE_RELAX;
            end
            STATE_RELAX: begin
                if (!lanes_busy && !clear_busy)
                    state_next = STATE_PHASE_WAIT;
            end
            STATE_PHASE_WAIT: begin
                if (enter_integrate)
                    state_next = STATE_INTEGRATE;
            end
            STATE_INTEGRATE: begin
                if (enter_forward)
                    state_next = STATE_FORWARD;
            end
            STATE_FORWARD: begin
                if (enter_divide)
                    state_next = STATE_DIVIDE;
            end
            STATE_DIVIDE: begin
                if (tile_finished)
                    state_next = STATE_LOAD;
            end
            default: begin
                state_next = STATE_LOAD;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state       <= STATE_LOAD;
            own_forward <= 1'b0;
            own_divide  <= 1'b0;
        end else begin
            state       <= state_next;
            own_forward <= (state_next == STATE_FORWARD);
            own_divide  <= (state_next == STATE_DIVIDE);
        end
    end

    always_ff @(posedge clk) begin
        if (load_finished)
            recip_step <= 5'd0;
        else if (state == STATE_RECIPROCAL)
            recip_step <= recip_step + 5'd1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fwd_clear_start <= 1'b0;
            fwd_splat_start <= 1'b0;
        end else begin
            fwd_clear_start <= enter_relax;
            fwd_splat_start <= enter_forward;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lanes_busy <= 1'b0;
            clear_busy <= 1'b0;
            integ_busy <= 1'b0;
        end else begin
            if (enter_relax)
                lanes_busy <= 1'b1;
            else if (relax_done)
                lanes_busy <= 1'b0;
            if (enter_relax)
                clear_busy <= 1'b1;
            else if (fwd_clear_done)
                clear_busy <= 1'b0;
            if (enter_integrate)
                integ_busy <= 1'b1;
            else if (phase_stream_done)
                integ_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Forward model control
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        MODE_IDLE,
        MODE_CLEAR,
        MODE_SPLAT,
        MODE_BLUR
    } mode_t;

    mode_t      mode;
    logic [7:0] clear_addr;
    logic       forward_clock;

    // The gated clock ticks in exactly the cycles in which the ICG enable
    // (ENA or SE) is high, so it is modelled as a clock enable.
    assign forward_clock = clear_busy | own_forward | rst | scan_en;

    always_ff @(posedge clk) begin
        if (forward_clock) begin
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
    end

    always_ff @(posedge clk) begin
        if (forward_clock) begin
            if (mode == MODE_CLEAR)
                clear_addr <= clear_addr + 8'd1;
            else
                clear_addr <= 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Odd bank write enable
    // ------------------------------------------------------------------------

    logic fwd_field_odd_we;
    logic field_odd_we;
    logic field_odd_we_m;

    always_comb begin
        case (mode)
            MODE_CLEAR: fwd_field_odd_we = 1'b1;
            MODE_SPLAT: fwd_field_odd_we = write_now;
            MODE_BLUR:  fwd_field_odd_we = blur_write_odd;
            default:    fwd_field_odd_we = 1'b0;
        endcase
    end

    assign field_odd_we   = own_divide ? 1'b0 : fwd_field_odd_we;
    assign field_odd_we_m = fwd_field_odd_we;

    logic seen_reset;
    initial seen_reset = 1'b0;

    always_ff @(posedge clk) begin
        seen_reset <= seen_reset | rst;
    end

    // The write enable is compared in every cycle, whether or not the bank
    // is enabled.
    always_comb begin
        if (seen_reset)
            assert (field_odd_we_m == field_odd_we);
    end
endmodule
