// ============================================================================
// lss_axil_regs.sv
// AXI4-Lite register file and interrupt
// ============================================================================

module lss_axil_regs (
    input  logic        axil_clk,
    input  logic        axil_rst,

    input  logic [7:0]  axil_awaddr,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    output logic [1:0]  axil_bresp,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    input  logic [7:0]  axil_araddr,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic        irq,

    output logic [7:0]  cfg_relax_gain,
    output logic [15:0] cfg_phase_gain,
    output logic [11:0] cfg_blur_c0,
    output logic [11:0] cfg_blur_c1,
    output logic [11:0] cfg_blur_c2,
    output logic        clr_toggle,
    output logic [1:0]  clr_mask,

    input  logic        st_tile_done,
    input  logic        st_frame_err,
    input  logic        st_busy,
    input  logic [31:0] cnt_tile_count,
    input  logic [15:0] cnt_frame_errors,
    input  logic [15:0] cnt_relax_cycles,
    input  logic [9:0]  cnt_iter_cycles
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [5:0]  REG_ID           = 6'h00;
    localparam logic [5:0]  REG_STATUS       = 6'h01;
    localparam logic [5:0]  REG_IRQ_ENABLE   = 6'h02;
    localparam logic [5:0]  REG_RELAX_GAIN   = 6'h03;
    localparam logic [5:0]  REG_PHASE_GAIN   = 6'h04;
    localparam logic [5:0]  REG_BLUR_C0      = 6'h05;
    localparam logic [5:0]  REG_BLUR_C1      = 6'h06;
    localparam logic [5:0]  REG_BLUR_C2      = 6'h07;
    localparam logic [5:0]  REG_TILE_COUNT   = 6'h08;
    localparam logic [5:0]  REG_FRAME_ERRORS = 6'h09;
    localparam logic [5:0]  REG_RELAX_CYCLES = 6'h0A;
    localparam logic [5:0]  REG_ITER_CYCLES  = 6'h0B;

    localparam logic [31:0] BLOCK_ID         = 32'h4C53_5331;
    localparam logic [1:0]  RESP_OKAY        = 2'b00;
    localparam logic [1:0]  RESP_SLVERR      = 2'b10;

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    logic        aw_ready;
    logic        aw_held;
    logic [5:0]  aw_index;
    logic        w_ready;
    logic        w_held;
    logic [15:0] w_data;
    logic [1:0]  w_strobe;
    logic        b_valid;
    logic [1:0]  b_resp;

    logic        aw_accept;
    logic        w_accept;
    logic        b_accept;
    logic        write_fire;

    assign axil_awready = aw_ready & ~axil_rst;
    assign axil_wready  = w_ready & ~axil_rst;
    assign axil_bvalid  = b_valid & ~axil_rst;
    assign axil_bresp   = b_resp;

    assign aw_accept  = axil_awvalid & axil_awready;
    assign w_accept   = axil_wvalid & axil_wready;
    assign b_accept   = axil_bvalid & axil_bready;
    assign write_fire = aw_held & w_held;

    always_ff @(posedge axil_clk) begin
        if (aw_accept) begin
            aw_index <= axil_awaddr[7:2];
        end
        if (w_accept) begin
            w_data   <= axil_wdata[15:0];
            w_strobe <= axil_wstrb[1:0];
        end
    end

    // One write at a time: both readies stay low from their own handshake
    // until the response has been taken.
    always_ff @(posedge axil_clk) begin
        if (axil_rst) begin
            aw_ready <= 1'b1;
            aw_held  <= 1'b0;
            w_ready  <= 1'b1;
            w_held   <= 1'b0;
            b_valid  <= 1'b0;
            b_resp   <= RESP_OKAY;
        end else begin
            if (aw_accept) begin
                aw_ready <= 1'b0;
                aw_held  <= 1'b1;
            end
            if (w_accept) begin
                w_ready <= 1'b0;
                w_held  <= 1'b1;
            end
            if (write_fire) begin
                aw_held <= 1'b0;
                w_held  <= 1'b0;
                b_valid <= 1'b1;
                b_resp  <= (aw_index > REG_ITER_CYCLES) ? RESP_SLVERR : RESP_OKAY;
            end
            if (b_accept) begin
                b_valid  <= 1'b0;
                aw_ready <= 1'b1;
                w_ready  <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration and status clear
    // ------------------------------------------------------------------------

    logic [1:0]  irq_enable;
    logic [1:0]  clear_bits;

    assign clear_bits = w_data[1:0] & {2{w_strobe[0]}};

    always_ff @(posedge axil_clk) begin
        if (axil_rst) begin
            irq_enable     <= 2'b00;
            cfg_relax_gain <= 8'h40;
            cfg_phase_gain <= 16'h0800;
            cfg_blur_c0    <= 12'h600;
            cfg_blur_c1    <= 12'h400;
            cfg_blur_c2    <= 12'h100;
            clr_toggle     <= 1'b0;
            clr_mask       <= 2'b00;
        end else if (write_fire) begin
            case (aw_index)
                REG_STATUS: begin
                    if (clear_bits != 2'b00) begin
                        clr_mask   <= clear_bits;
                        clr_toggle <= ~clr_toggle;
                    end
                end
                REG_IRQ_ENABLE: begin
                    if (w_strobe[0]) begin
                        irq_enable <= w_data[1:0];
                    end
                end
                REG_RELAX_GAIN: begin
                    if (w_strobe[0]) begin
                        cfg_relax_gain <= w_data[7:0];
                    end
                end
                REG_PHASE_GAIN: begin
                    if (w_strobe[0]) begin
                        cfg_phase_gain[7:0] <= w_data[7:0];
                    end
                    if (w_strobe[1]) begin
                        cfg_phase_gain[15:8] <= w_data[15:8];
                    end
                end
                REG_BLUR_C0: begin
                    if (w_strobe[0]) begin
                        cfg_blur_c0[7:0] <= w_data[7:0];
                    end
                    if (w_strobe[1]) begin
                        cfg_blur_c0[11:8] <= w_data[11:8];
                    end
                end
                REG_BLUR_C1: begin
                    if (w_strobe[0]) begin
                        cfg_blur_c1[7:0] <= w_data[7:0];
                    end
                    if (w_strobe[1]) begin
                        cfg_blur_c1[11:8] <= w_data[11:8];
                    end
                end
                REG_BLUR_C2: begin
                    if (w_strobe[0]) begin
                        cfg_blur_c2[7:0] <= w_data[7:0];
                    end
                    if (w_strobe[1]) begin
                        cfg_blur_c2[11:8] <= w_data[11:8];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read channels
    // ------------------------------------------------------------------------

    logic        ar_ready;
    logic        ar_held;
    logic [5:0]  ar_index;
    logic        r_valid;
    logic [31:0] r_data;
    logic [1:0]  r_resp;
    logic [31:0] read_value;

    logic        ar_accept;
    logic        r_accept;

    assign axil_arready = ar_ready & ~axil_rst;
    assign axil_rvalid  = r_valid & ~axil_rst;
    assign axil_rdata   = r_data;
    assign axil_rresp   = r_resp;

    assign ar_accept = axil_arvalid & axil_arready;
    assign r_accept  = axil_rvalid & axil_rready;

    always_ff @(posedge axil_clk) begin
        if (ar_accept) begin
            ar_index <= axil_araddr[7:2];
        end
    end

    // Status and counters are core registers, read here as timed paths
    always_comb begin
        case (ar_index)
            REG_ID:           read_value = BLOCK_ID;
            REG_STATUS:       read_value = {23'd0, st_busy, 6'd0, st_frame_err, st_tile_done};
            REG_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
            REG_RELAX_GAIN:   read_value = {24'd0, cfg_relax_gain};
            REG_PHASE_GAIN:   read_value = {16'd0, cfg_phase_gain};
            REG_BLUR_C0:      read_value = {20'd0, cfg_blur_c0};
            REG_BLUR_C1:      read_value = {20'd0, cfg_blur_c1};
            REG_BLUR_C2:      read_value = {20'd0, cfg_blur_c2};
            REG_TILE_COUNT:   read_value = cnt_tile_count;
            REG_FRAME_ERRORS: read_value = {16'd0, cnt_frame_errors};
            REG_RELAX_CYCLES: read_value = {16'd0, cnt_relax_cycles};
            REG_ITER_CYCLES:  read_value = {22'd0, cnt_iter_cycles};
            default:          read_value = 32'd0;
        endcase
    end

    always_ff @(posedge axil_clk) begin
        if (axil_rst) begin
            ar_ready <= 1'b1;
            ar_held  <= 1'b0;
            r_valid  <= 1'b0;
            r_data   <= 32'd0;
            r_resp   <= RESP_OKAY;
        end else begin
            if (ar_accept) begin
                ar_ready <= 1'b0;
                ar_held  <= 1'b1;
            end
            if (ar_held) begin
                ar_held <= 1'b0;
                r_valid <= 1'b1;
                r_data  <= read_value;
                r_resp  <= (ar_index > REG_ITER_CYCLES) ? RESP_SLVERR : RESP_OKAY;
            end
            if (r_accept) begin
                r_valid  <= 1'b0;
                ar_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    always_ff @(posedge axil_clk) begin
        if (axil_rst) begin
            irq <= 1'b0;
        end else begin
            irq <= |({st_frame_err, st_tile_done} & irq_enable);
        end
    end

endmodule
