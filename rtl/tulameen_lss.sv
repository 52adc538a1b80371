// ============================================================================
// tulameen_lss.sv
// Light-steering phase solver top level
// ============================================================================

module tulameen_lss #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         axil_clk,
    input  logic         rst_n,
    input  logic         axil_rst_n,

    input  logic [127:0] target_tdata,
    input  logic         target_tvalid,
    output logic         target_tready,
    input  logic [8:0]   target_tuser,
    input  logic         target_tlast,

    output logic [63:0]  phase_tdata,
    output logic         phase_tvalid,
    input  logic         phase_tready,
    output logic         phase_tlast,
    output logic [8:0]   phase_tuser,

    output logic [63:0]  amp_tdata,
    output logic         amp_tvalid,
    input  logic         amp_tready,
    output logic         amp_tlast,
    output logic [8:0]   amp_tuser,

    input  logic [7:0]   axil_awaddr,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    output logic [1:0]   axil_bresp,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    input  logic [7:0]   axil_araddr,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic         irq,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int BANK_BITS   = $clog2(512 / LANES);
    localparam int SELECT_BITS = $clog2(LANES);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst;
    logic axil_rst;

    lss_reset_sync u_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    lss_reset_sync u_axil_rst_sync (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .rst   (axil_rst)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // scan_in stays open because the chains are stitched after placement.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [7:0]  reg_relax_gain;
    logic [15:0] reg_phase_gain;
    logic [11:0] reg_blur_c0;
    logic [11:0] reg_blur_c1;
    logic [11:0] reg_blur_c2;
    logic        clr_toggle;
    logic [1:0]  clr_mask;
    logic        st_tile_done;
    logic        st_frame_err;
    logic        st_busy;
    logic [31:0] cnt_tile_count;
    logic [15:0] cnt_frame_errors;
    logic [15:0] cnt_relax_cycles;
    logic [9:0]  cnt_iter_cycles;

    lss_axil_regs u_axil_regs (
        .axil_clk         (axil_clk),
        .axil_rst         (axil_rst),
        .axil_awaddr      (axil_awaddr),
        .axil_awvalid     (axil_awvalid),
        .axil_awready     (axil_awready),
        .axil_wdata       (axil_wdata),
        .axil_wstrb       (axil_wstrb),
        .axil_wvalid      (axil_wvalid),
        .axil_wready      (axil_wready),
        .axil_bresp       (axil_bresp),
        .axil_bvalid      (axil_bvalid),
        .axil_bready      (axil_bready),
        .axil_araddr      (axil_araddr),
        .axil_arvalid     (axil_arvalid),
        .axil_arready     (axil_arready),
        .axil_rdata       (axil_rdata),
        .axil_rresp       (axil_rresp),
        .axil_rvalid      (axil_rvalid),
        .axil_rready      (axil_rready),
        .irq              (irq),
        .cfg_relax_gain   (reg_relax_gain),
        .cfg_phase_gain   (reg_phase_gain),
        .cfg_blur_c0      (reg_blur_c0),
        .cfg_blur_c1      (reg_blur_c1),
        .cfg_blur_c2      (reg_blur_c2),
        .clr_toggle       (clr_toggle),
        .clr_mask         (clr_mask),
        .st_tile_done     (st_tile_done),
        .st_frame_err     (st_frame_err),
        .st_busy          (st_busy),
        .cnt_tile_count   (cnt_tile_count),
        .cnt_frame_errors (cnt_frame_errors),
        .cnt_relax_cycles (cnt_relax_cycles),
        .cnt_iter_cycles  (cnt_iter_cycles)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic        ld_enable;
    logic        ld_tile_start;
    logic [7:0]  ld_tile_tag;
    logic        ld_tile_done;
    logic [25:0] ld_flux_sum;
    logic        ld_frame_err;
    logic        relax_start;
    logic [17:0] recip_m;
    logic [4:0]  recip_n;
    logic        flux_zero;
    logic        relax_iter_done;
    logic        relax_done;
    logic        integ_start;
    logic        integ_done;
    logic        phase_stream_done;
    logic        fwd_clear_start;
    logic        fwd_clear_done;
    logic        fwd_splat_start;
    logic        fwd_done;
    logic        div_start;
    logic        div_done;
    logic [7:0]  cfg_relax_gain;
    logic [15:0] cfg_phase_gain;
    logic [11:0] cfg_blur_c0;
    logic [11:0] cfg_blur_c1;
    logic [11:0] cfg_blur_c2;
    logic [7:0]  tile_tag;
    logic        own_load;
    logic        own_relax;
    logic        own_integ;
    logic        own_forward;
    logic        own_divide;
    logic        cg_en_loader;
    logic        cg_en_lanes;
    logic        cg_en_integrator;
    logic        cg_en_forward;
    logic        cg_en_divider;

    lss_sequencer u_sequencer (
        .clk               (clk),
        .rst               (rst),
        .axil_rst          (axil_rst),
        .ld_enable         (ld_enable),
        .ld_tile_start     (ld_tile_start),
        .ld_tile_tag       (ld_tile_tag),
        .ld_tile_done      (ld_tile_done),
        .ld_flux_sum       (ld_flux_sum),
        .ld_frame_err      (ld_frame_err),
        .relax_start       (relax_start),
        .recip_m           (recip_m),
        .recip_n           (recip_n),
        .flux_zero         (flux_zero),
        .relax_iter_done   (relax_iter_done),
        .relax_done        (relax_done),
        .integ_start       (integ_start),
        .integ_done        (integ_done),
        .phase_stream_done (phase_stream_done),
        .fwd_clear_start   (fwd_clear_start),
        .fwd_clear_done    (fwd_clear_done),
        .fwd_splat_start   (fwd_splat_start),
        .fwd_done          (fwd_done),
        .div_start         (div_start),
        .div_done          (div_done),
        .reg_relax_gain    (reg_relax_gain),
        .reg_phase_gain    (reg_phase_gain),
        .reg_blur_c0       (reg_blur_c0),
        .reg_blur_c1       (reg_blur_c1),
        .reg_blur_c2       (reg_blur_c2),
        .cfg_relax_gain    (cfg_relax_gain),
        .cfg_phase_gain    (cfg_phase_gain),
        .cfg_blur_c0       (cfg_blur_c0),
        .cfg_blur_c1       (cfg_blur_c1),
        .cfg_blur_c2       (cfg_blur_c2),
        .tile_tag          (tile_tag),
        .own_load          (own_load),
        .own_relax         (own_relax),
        .own_integ         (own_integ),
        .own_forward       (own_forward),
        .own_divide        (own_divide),
        .cg_en_loader      (cg_en_loader),
        .cg_en_lanes       (cg_en_lanes),
        .cg_en_integrator  (cg_en_integrator),
        .cg_en_forward     (cg_en_forward),
        .cg_en_divider     (cg_en_divider),
        .clr_toggle        (clr_toggle),
        .clr_mask          (clr_mask),
        .st_tile_done      (st_tile_done),
        .st_frame_err      (st_frame_err),
        .st_busy           (st_busy),
        .cnt_tile_count    (cnt_tile_count),
        .cnt_frame_errors  (cnt_frame_errors),
        .cnt_relax_cycles  (cnt_relax_cycles),
        .cnt_iter_cycles   (cnt_iter_cycles)
    );

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    logic gclk_loader;
    logic gclk_integrator;
    logic gclk_forward;
    logic gclk_divider;

    lss_clock_gate u_cg_loader (
        .clk         (clk),
        .enable      (cg_en_loader),
        .test_enable (scan_en),
        .gated_clk   (gclk_loader)
    );

    lss_clock_gate u_cg_integrator (
        .clk         (clk),
        .enable      (cg_en_integrator),
        .test_enable (scan_en),
        .gated_clk   (gclk_integrator)
    );

    lss_clock_gate u_cg_forward (
        .clk         (clk),
        .enable      (cg_en_forward),
        .test_enable (scan_en),
        .gated_clk   (gclk_forward)
    );

    lss_clock_gate u_cg_divider (
        .clk         (clk),
        .enable      (cg_en_divider),
        .test_enable (scan_en),
        .gated_clk   (gclk_divider)
    );

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------

    logic                 target_even_wr_en;
    logic [7:0]           target_even_wr_addr;
    logic [127:0]         target_even_wr_data;
    logic                 target_odd_wr_en;
    logic [7:0]           target_odd_wr_addr;
    logic [127:0]         target_odd_wr_data;
    logic                 flux_wr_en;
    logic [7:0]           flux_wr_addr;
    logic [63:0]          flux_wr_data;
    logic                 mesh_clr_we;
    logic [BANK_BITS-1:0] mesh_clr_addr;

    lss_loader #(
        .LANES (LANES)
    ) u_loader (
        .clk                 (clk),
        .gclk                (gclk_loader),
        .rst                 (rst),
        .target_tdata        (target_tdata),
        .target_tvalid       (target_tvalid),
        .target_tready       (target_tready),
        .target_tuser        (target_tuser),
        .target_tlast        (target_tlast),
        .ld_enable           (ld_enable),
        .ld_tile_start       (ld_tile_start),
        .ld_tile_tag         (ld_tile_tag),
        .ld_tile_done        (ld_tile_done),
        .ld_flux_sum         (ld_flux_sum),
        .ld_frame_err        (ld_frame_err),
        .target_even_wr_en   (target_even_wr_en),
        .target_even_wr_addr (target_even_wr_addr),
        .target_even_wr_data (target_even_wr_data),
        .target_odd_wr_en    (target_odd_wr_en),
        .target_odd_wr_addr  (target_odd_wr_addr),
        .target_odd_wr_data  (target_odd_wr_data),
        .flux_wr_en          (flux_wr_en),
        .flux_wr_addr        (flux_wr_addr),
        .flux_wr_data        (flux_wr_data),
        .mesh_clr_we         (mesh_clr_we),
        .mesh_clr_addr       (mesh_clr_addr)
    );

    // ------------------------------------------------------------------------
    // Integrator
    // ------------------------------------------------------------------------

    logic        integ_mesh_rd_en;
    logic [8:0]  integ_mesh_rd_addr;
    logic [63:0] mesh_rd_data;
    logic        phase_ce;
    logic        phase_we;
    logic [7:0]  phase_addr;
    logic [63:0] phase_wdata;
    logic [63:0] phase_rdata;

    lss_integrator u_integrator (
        .clk               (clk),
        .gclk              (gclk_integrator),
        .rst               (rst),
        .integ_start       (integ_start),
        .cfg_phase_gain    (cfg_phase_gain),
        .tile_tag          (tile_tag),
        .integ_done        (integ_done),
        .phase_stream_done (phase_stream_done),
        .mesh_rd_en        (integ_mesh_rd_en),
        .mesh_rd_addr      (integ_mesh_rd_addr),
        .mesh_rd_data      (mesh_rd_data),
        .phase_ce          (phase_ce),
        .phase_we          (phase_we),
        .phase_addr        (phase_addr),
        .phase_wdata       (phase_wdata),
        .phase_rdata       (phase_rdata),
        .phase_tdata       (phase_tdata),
        .phase_tvalid      (phase_tvalid),
        .phase_tready      (phase_tready),
        .phase_tlast       (phase_tlast),
        .phase_tuser       (phase_tuser)
    );

    // ------------------------------------------------------------------------
    // Forward model
    // ------------------------------------------------------------------------

    logic         fwd_mesh_rd_en;
    logic [8:0]   fwd_mesh_rd_addr;
    logic         fwd_flux_rd_en;
    logic [7:0]   fwd_flux_rd_addr;
    logic         fwd_field_even_ce;
    logic         fwd_field_even_we;
    logic [7:0]   fwd_field_even_addr;
    logic [127:0] fwd_field_even_wdata;
    logic         fwd_field_odd_ce;
    logic         fwd_field_odd_we;
    logic [7:0]   fwd_field_odd_addr;
    logic [127:0] fwd_field_odd_wdata;
    logic [127:0] field_even_rdata;
    logic [127:0] field_odd_rdata;
    logic [63:0]  flux_rdata;

    lss_forward u_forward (
        .gclk             (gclk_forward),
        .rst              (rst),
        .fwd_clear_start  (fwd_clear_start),
        .fwd_clear_done   (fwd_clear_done),
        .fwd_splat_start  (fwd_splat_start),
        .fwd_done         (fwd_done),
        .cfg_blur_c0      (cfg_blur_c0),
        .cfg_blur_c1      (cfg_blur_c1),
        .cfg_blur_c2      (cfg_blur_c2),
        .mesh_rd_en       (fwd_mesh_rd_en),
        .mesh_rd_addr     (fwd_mesh_rd_addr),
        .mesh_rd_data     (mesh_rd_data),
        .flux_rd_en       (fwd_flux_rd_en),
        .flux_rd_addr     (fwd_flux_rd_addr),
        .flux_rd_data     (flux_rdata),
        .field_even_ce    (fwd_field_even_ce),
        .field_even_we    (fwd_field_even_we),
        .field_even_addr  (fwd_field_even_addr),
        .field_even_wdata (fwd_field_even_wdata),
        .field_even_rdata (field_even_rdata),
        .field_odd_ce     (fwd_field_odd_ce),
        .field_odd_we     (fwd_field_odd_we),
        .field_odd_addr   (fwd_field_odd_addr),
        .field_odd_wdata  (fwd_field_odd_wdata),
        .field_odd_rdata  (field_odd_rdata)
    );

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------

    logic         div_target_even_rd_en;
    logic [7:0]   div_target_even_rd_addr;
    logic         div_target_odd_rd_en;
    logic [7:0]   div_target_odd_rd_addr;
    logic         div_field_even_rd_en;
    logic [7:0]   div_field_even_rd_addr;
    logic         div_field_odd_rd_en;
    logic [7:0]   div_field_odd_rd_addr;
    logic [127:0] target_even_rdata;
    logic [127:0] target_odd_rdata;

    lss_divider u_divider (
        .clk                 (clk),
        .gclk                (gclk_divider),
        .rst                 (rst),
        .div_start           (div_start),
        .tile_tag            (tile_tag),
        .div_done            (div_done),
        .target_even_rd_en   (div_target_even_rd_en),
        .target_even_rd_addr (div_target_even_rd_addr),
        .target_even_rd_data (target_even_rdata),
        .target_odd_rd_en    (div_target_odd_rd_en),
        .target_odd_rd_addr  (div_target_odd_rd_addr),
        .target_odd_rd_data  (target_odd_rdata),
        .field_even_rd_en    (div_field_even_rd_en),
        .field_even_rd_addr  (div_field_even_rd_addr),
        .field_even_rd_data  (field_even_rdata),
        .field_odd_rd_en     (div_field_odd_rd_en),
        .field_odd_rd_addr   (div_field_odd_rd_addr),
        .field_odd_rd_data   (field_odd_rdata),
        .amp_tdata           (amp_tdata),
        .amp_tvalid          (amp_tvalid),
        .amp_tready          (amp_tready),
        .amp_tlast           (amp_tlast),
        .amp_tuser           (amp_tuser)
    );

    // ------------------------------------------------------------------------
    // Mesh read port
    // ------------------------------------------------------------------------

    // The request, the bank access and the read data take one register stage
    // each on the ungated clock, which returns the data three cycles after
    // the request.
    logic                   mesh_request;
    logic [8:0]             mesh_request_addr;
    logic [SELECT_BITS-1:0] mesh_request_bank;
    logic [SELECT_BITS-1:0] mesh_read_bank;
    logic [63:0]            bank_rdata [LANES];

    always_ff @(posedge clk) begin
        if (rst) begin
            mesh_request <= 1'b0;
        end else begin
            mesh_request <= (own_integ & integ_mesh_rd_en) | (own_forward & fwd_mesh_rd_en);
        end
    end

    always_ff @(posedge clk) begin
        mesh_request_addr <= own_integ ? integ_mesh_rd_addr : fwd_mesh_rd_addr;
    end

    assign mesh_request_bank = mesh_request_addr[8 -: SELECT_BITS];

    always_ff @(posedge clk) begin
        mesh_read_bank <= mesh_request_bank;
        mesh_rd_data   <= bank_rdata[mesh_read_bank];
    end

    // ------------------------------------------------------------------------
    // Relaxation lanes
    // ------------------------------------------------------------------------

    logic                 lane_bank_ce    [LANES];
    logic                 lane_bank_we    [LANES];
    logic [BANK_BITS-1:0] lane_bank_addr  [LANES];
    logic [63:0]          lane_bank_wdata [LANES];
    logic                 lane_flux_req   [LANES];
    logic [7:0]           lane_flux_addr  [LANES];
    logic                 lane_iter_done  [LANES];
    logic                 lane_done       [LANES];
    logic [31:0]          link_above      [LANES];
    logic [15:0]          link_error      [LANES];
    logic [31:0]          link_below      [LANES];

    generate
        for (genvar k = 0; k < LANES; k++) begin : g_lane
            logic        gclk_lane;
            logic [31:0] above_in;
            logic [15:0] error_in;
            logic [31:0] below_in;

            lss_clock_gate u_cg (
                .clk         (clk),
                .enable      (cg_en_lanes),
                .test_enable (scan_en),
                .gated_clk   (gclk_lane)
            );

            // Row -1 and row 32 are the fixed tile edges
            if (k == 0) begin : g_top_edge
                assign above_in = 32'd0;
                assign error_in = 16'd0;
            end else begin : g_upper_link
                assign above_in = link_above[k - 1];
                assign error_in = link_error[k - 1];
            end

            if (k == LANES - 1) begin : g_bottom_edge
                assign below_in = 32'd0;
            end else begin : g_lower_link
                assign below_in = link_below[k + 1];
            end

            lss_lane #(
                .LANE  (k),
                .LANES (LANES)
            ) u_lane (
                .gclk            (gclk_lane),
                .rst             (rst),
                .relax_start     (relax_start),
                .recip_m         (recip_m),
                .recip_n         (recip_n),
                .flux_zero       (flux_zero),
                .cfg_relax_gain  (cfg_relax_gain),
                .bank_ce         (lane_bank_ce[k]),
                .bank_we         (lane_bank_we[k]),
                .bank_addr       (lane_bank_addr[k]),
                .bank_wdata      (lane_bank_wdata[k]),
                .bank_rdata      (bank_rdata[k]),
                .flux_req        (lane_flux_req[k]),
                .flux_addr       (lane_flux_addr[k]),
                .flux_rdata      (flux_rdata),
                .relax_iter_done (lane_iter_done[k]),
                .relax_done      (lane_done[k]),
                .link_above_in   (above_in),
                .link_error_in   (error_in),
                .link_below_in   (below_in),
                .link_above_out  (link_above[k]),
                .link_error_out  (link_error[k]),
                .link_below_out  (link_below[k])
            );

            // Bank owner by priority
            logic                 bank_ce;
            logic                 bank_we;
            logic [BANK_BITS-1:0] bank_addr;
            logic [63:0]          bank_wdata;

            always_comb begin
                if (own_load) begin
                    bank_ce   = mesh_clr_we;
                    bank_we   = mesh_clr_we;
                    bank_addr = mesh_clr_addr;
                end else if (own_relax) begin
                    bank_ce   = lane_bank_ce[k];
                    bank_we   = lane_bank_we[k];
                    bank_addr = lane_bank_addr[k];
                end else begin
                    bank_ce   = mesh_request && (mesh_request_bank == SELECT_BITS'(k));
                    bank_we   = 1'b0;
                    bank_addr = mesh_request_addr[BANK_BITS-1:0];
                end
            end

            // The clear writes zero displacement
            assign bank_wdata = own_relax ? lane_bank_wdata[k] : 64'd0;

            if (LANES == 4) begin : g_bank
                lss_sram_128x64 u_mesh_bank (
                    .clk   (clk),
                    .ce    (bank_ce),
                    .we    (bank_we),
                    .addr  (bank_addr),
                    .wdata (bank_wdata),
                    .rdata (bank_rdata[k])
                );
            end else begin : g_bank
                lss_sram_256x64 u_mesh_bank (
                    .clk   (clk),
                    .ce    (bank_ce),
                    .we    (bank_we),
                    .addr  (bank_addr),
                    .wdata (bank_wdata),
                    .rdata (bank_rdata[k])
                );
            end
        end
    endgenerate

    // The lanes run in lockstep, so lane 0 reports for all of them
    assign relax_iter_done = lane_iter_done[0];
    assign relax_done      = lane_done[0];

    // ------------------------------------------------------------------------
    // Flux memory
    // ------------------------------------------------------------------------

    // Each lane drives its request and address only in its own slot. An OR of
    // all lanes gives the request of the slot owner.
    logic       flux_ce;
    logic       flux_we;
    logic [7:0] flux_addr;
    logic       lanes_flux_req;
    logic [7:0] lanes_flux_addr;

    always_comb begin
        lanes_flux_req  = 1'b0;
        lanes_flux_addr = 8'd0;
        for (int k = 0; k < LANES; k++) begin
            lanes_flux_req  = lanes_flux_req | lane_flux_req[k];
            lanes_flux_addr = lanes_flux_addr | lane_flux_addr[k];
        end
    end

    always_comb begin
        if (own_load) begin
            flux_ce   = flux_wr_en;
            flux_we   = flux_wr_en;
            flux_addr = flux_wr_addr;
        end else if (own_relax) begin
            flux_ce   = lanes_flux_req;
            flux_we   = 1'b0;
            flux_addr = lanes_flux_addr;
        end else begin
            flux_ce   = own_forward & fwd_flux_rd_en;
            flux_we   = 1'b0;
            flux_addr = fwd_flux_rd_addr;
        end
    end

    lss_sram_256x64 u_flux_ram (
        .clk   (clk),
        .ce    (flux_ce),
        .we    (flux_we),
        .addr  (flux_addr),
        .wdata (flux_wr_data),
        .rdata (flux_rdata)
    );

    // ------------------------------------------------------------------------
    // Phase memory
    // ------------------------------------------------------------------------

    lss_sram_256x64 u_phase_ram (
        .clk   (clk),
        .ce    (phase_ce),
        .we    (phase_we),
        .addr  (phase_addr),
        .wdata (phase_wdata),
        .rdata (phase_rdata)
    );

    // ------------------------------------------------------------------------
    // Target memories
    // ------------------------------------------------------------------------

    logic       target_even_ce;
    logic       target_even_we;
    logic [7:0] target_even_addr;
    logic       target_odd_ce;
    logic       target_odd_we;
    logic [7:0] target_odd_addr;

    always_comb begin
        if (own_load) begin
            target_even_ce   = target_even_wr_en;
            target_even_we   = target_even_wr_en;
            target_even_addr = target_even_wr_addr;
            target_odd_ce    = target_odd_wr_en;
            target_odd_we    = target_odd_wr_en;
            target_odd_addr  = target_odd_wr_addr;
        end else begin
            target_even_ce   = own_divide & div_target_even_rd_en;
            target_even_we   = 1'b0;
            target_even_addr = div_target_even_rd_addr;
            target_odd_ce    = own_divide & div_target_odd_rd_en;
            target_odd_we    = 1'b0;
            target_odd_addr  = div_target_odd_rd_addr;
        end
    end

    lss_sram_256x128 u_target_ram_even (
        .clk   (clk),
        .ce    (target_even_ce),
        .we    (target_even_we),
        .addr  (target_even_addr),
        .wdata (target_even_wr_data),
        .rdata (target_even_rdata)
    );

    lss_sram_256x128 u_target_ram_odd (
        .clk   (clk),
        .ce    (target_odd_ce),
        .we    (target_odd_we),
        .addr  (target_odd_addr),
        .wdata (target_odd_wr_data),
        .rdata (target_odd_rdata)
    );

    // ------------------------------------------------------------------------
    // Field memories
    // ------------------------------------------------------------------------

    // The forward model keeps the field memories outside division, because it
    // clears them during relaxation.
    logic       field_even_ce;
    logic       field_even_we;
    logic [7:0] field_even_addr;
    logic       field_odd_ce;
    logic       field_odd_we;
    logic [7:0] field_odd_addr;

    always_comb begin
        if (own_divide) begin
            field_even_ce   = div_field_even_rd_en;
            field_even_we   = 1'b0;
            field_even_addr = div_field_even_rd_addr;
            field_odd_ce    = div_field_odd_rd_en;
            field_odd_we    = 1'b0;
            field_odd_addr  = div_field_odd_rd_addr;
        end else begin
            field_even_ce   = fwd_field_even_ce;
            field_even_we   = fwd_field_even_we;
            field_even_addr = fwd_field_even_addr;
            field_odd_ce    = fwd_field_odd_ce;
            field_odd_we    = fwd_field_odd_we;
            field_odd_addr  = fwd_field_odd_addr;
        end
    end

    lss_sram_256x128 u_field_ram_even (
        .clk   (clk),
        .ce    (field_even_ce),
        .we    (field_even_we),
        .addr  (field_even_addr),
        .wdata (fwd_field_even_wdata),
        .rdata (field_even_rdata)
    );

    lss_sram_256x128 u_field_ram_odd (
        .clk   (clk),
        .ce    (field_odd_ce),
        .we    (field_odd_we),
        .addr  (field_odd_addr),
        .wdata (fwd_field_odd_wdata),
        .rdata (field_odd_rdata)
    );

endmodule
