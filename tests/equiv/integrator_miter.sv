// ============================================================================
// integrator_miter.sv
// Release 1.0 and current integrator on the same inputs
// ============================================================================

module integrator_miter (
    input logic        clk,
    input logic        rst,
    input logic        integ_start,
    input logic [15:0] cfg_phase_gain,
    input logic [7:0]  tile_tag,
    input logic [63:0] mesh_rd_data,
    input logic [63:0] phase_rdata,
    input logic        phase_tready
);

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    logic        old_integ_done;
    logic        old_phase_stream_done;
    logic        old_mesh_rd_en;
    logic [8:0]  old_mesh_rd_addr;
    logic        old_phase_ce;
    logic        old_phase_we;
    logic [7:0]  old_phase_addr;
    logic [63:0] old_phase_wdata;
    logic [63:0] old_phase_tdata;
    logic        old_phase_tvalid;
    logic        old_phase_tlast;
    logic [8:0]  old_phase_tuser;

    logic        new_integ_done;
    logic        new_phase_stream_done;
    logic        new_mesh_rd_en;
    logic [8:0]  new_mesh_rd_addr;
    logic        new_phase_ce;
    logic        new_phase_we;
    logic [7:0]  new_phase_addr;
    logic [63:0] new_phase_wdata;
    logic [63:0] new_phase_tdata;
    logic        new_phase_tvalid;
    logic        new_phase_tlast;
    logic [8:0]  new_phase_tuser;

    // The gated clock runs with clk. The sequencer closes the gate only
    // after the cycle of phase_stream_done, when both units are idle.
    lss_integrator_r10 old_unit (
        .clk               (clk),
        .gclk              (clk),
        .rst               (rst),
        .integ_start       (integ_start),
        .cfg_phase_gain    (cfg_phase_gain),
        .tile_tag          (tile_tag),
        .integ_done        (old_integ_done),
        .phase_stream_done (old_phase_stream_done),
        .mesh_rd_en        (old_mesh_rd_en),
        .mesh_rd_addr      (old_mesh_rd_addr),
        .mesh_rd_data      (mesh_rd_data),
        .phase_ce          (old_phase_ce),
        .phase_we          (old_phase_we),
        .phase_addr        (old_phase_addr),
        .phase_wdata       (old_phase_wdata),
        .phase_rdata       (phase_rdata),
        .phase_tdata       (old_phase_tdata),
        .phase_tvalid      (old_phase_tvalid),
        .phase_tready      (phase_tready),
        .phase_tlast       (old_phase_tlast),
        .phase_tuser       (old_phase_tuser)
    );

    lss_integrator new_unit (
        .clk               (clk),
        .gclk              (clk),
        .rst               (rst),
        .integ_start       (integ_start),
        .cfg_phase_gain    (cfg_phase_gain),
        .tile_tag          (tile_tag),
        .integ_done        (new_integ_done),
        .phase_stream_done (new_phase_stream_done),
        .mesh_rd_en        (new_mesh_rd_en),
        .mesh_rd_addr      (new_mesh_rd_addr),
        .mesh_rd_data      (mesh_rd_data),
        .phase_ce          (new_phase_ce),
        .phase_we          (new_phase_we),
        .phase_addr        (new_phase_addr),
        .phase_wdata       (new_phase_wdata),
        .phase_rdata       (phase_rdata),
        .phase_tdata       (new_phase_tdata),
        .phase_tvalid      (new_phase_tvalid),
        .phase_tready      (phase_tready),
        .phase_tlast       (new_phase_tlast),
        .phase_tuser       (new_phase_tuser)
    );

    // ------------------------------------------------------------------------
    // Reset in the first cycle
    // ------------------------------------------------------------------------

    // The proof script makes the registers that the two units share in code
    // (share_integrator.tcl) one copy, and leaves integ_done free in every
    // cycle. The stream logic is thus checked for any integ_done sequence.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    // Data, tlast and tuser are compared while tvalid is high.
    always_comb begin
        if (started) begin
            assert (new_integ_done == old_integ_done);
            assert (new_phase_stream_done == old_phase_stream_done);
            assert (new_mesh_rd_en == old_mesh_rd_en);
            assert (new_mesh_rd_addr == old_mesh_rd_addr);
            assert (new_phase_ce == old_phase_ce);
            assert (new_phase_we == old_phase_we);
            assert (new_phase_addr == old_phase_addr);
            assert (new_phase_wdata == old_phase_wdata);
            assert (new_phase_tvalid == old_phase_tvalid);
            if (old_phase_tvalid) begin
                assert (new_phase_tdata == old_phase_tdata);
                assert (new_phase_tlast == old_phase_tlast);
                assert (new_phase_tuser == old_phase_tuser);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Invariants for the induction
    // ------------------------------------------------------------------------

    // Stream control and counts, summed in 32 bits so that no sum wraps
    always_comb begin
        if (started) begin
            assert (new_unit.streaming == old_unit.streaming);
            assert (new_unit.read_addr == old_unit.read_addr);
            assert (new_unit.arrive == old_unit.arrive);
            assert (new_unit.occupancy == old_unit.occupancy);
            assert (new_unit.out_valid == old_unit.out_valid);
            assert (new_unit.beat_count == old_unit.out_count);
            assert (old_unit.occupancy <= 2'd3);
            assert (32'(old_unit.occupancy) == 32'(old_unit.arrive) + 32'(old_unit.skid_count)
                                              + 32'(old_unit.out_valid));
            assert (old_unit.out_valid || old_unit.skid_count == 2'd0);
            assert (old_unit.skid_count <= 2'd2);
            assert (new_unit.queue_count >= {1'b0, new_unit.taken});
            assert (32'(new_unit.queue_count) - 32'(new_unit.taken) == 32'(old_unit.skid_count));
            assert (new_unit.queue_count <= 2'd2);
            assert (!new_unit.taken || new_unit.out_valid);
        end
    end

    // Queued words, in order from the head in use
    for (genvar k = 0; k < 2; k++) begin : queue_check
        always_comb begin
            if (started && 2'(k) < old_unit.skid_count) begin
                assert (new_unit.queue_data[new_unit.next_head ^ 1'(k)]
                        == old_unit.skid_data[old_unit.skid_head ^ 1'(k)]);
            end
        end
    end

endmodule
