// ============================================================================
// divider_miter.sv
// Release 1.0 and current divider on the same inputs
// ============================================================================

module divider_miter (
    input logic         clk,
    input logic         rst,
    input logic         div_start,
    input logic [7:0]   tile_tag,
    input logic [127:0] target_even_rd_data,
    input logic [127:0] target_odd_rd_data,
    input logic [127:0] field_even_rd_data,
    input logic [127:0] field_odd_rd_data,
    input logic         amp_tready
);

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    logic         old_div_done;
    logic         old_target_even_rd_en;
    logic [7:0]   old_target_even_rd_addr;
    logic         old_target_odd_rd_en;
    logic [7:0]   old_target_odd_rd_addr;
    logic         old_field_even_rd_en;
    logic [7:0]   old_field_even_rd_addr;
    logic         old_field_odd_rd_en;
    logic [7:0]   old_field_odd_rd_addr;
    logic [63:0]  old_amp_tdata;
    logic         old_amp_tvalid;
    logic         old_amp_tlast;
    logic [8:0]   old_amp_tuser;

    logic         new_div_done;
    logic         new_target_even_rd_en;
    logic [7:0]   new_target_even_rd_addr;
    logic         new_target_odd_rd_en;
    logic [7:0]   new_target_odd_rd_addr;
    logic         new_field_even_rd_en;
    logic [7:0]   new_field_even_rd_addr;
    logic         new_field_odd_rd_en;
    logic [7:0]   new_field_odd_rd_addr;
    logic [63:0]  new_amp_tdata;
    logic         new_amp_tvalid;
    logic         new_amp_tlast;
    logic [8:0]   new_amp_tuser;

    // The gated clock runs with clk. The sequencer closes the gate only
    // after the cycle of div_done, when both units are idle.
    lss_divider_r10 old_unit (
        .clk                 (clk),
        .gclk                (clk),
        .rst                 (rst),
        .div_start           (div_start),
        .tile_tag            (tile_tag),
        .div_done            (old_div_done),
        .target_even_rd_en   (old_target_even_rd_en),
        .target_even_rd_addr (old_target_even_rd_addr),
        .target_even_rd_data (target_even_rd_data),
        .target_odd_rd_en    (old_target_odd_rd_en),
        .target_odd_rd_addr  (old_target_odd_rd_addr),
        .target_odd_rd_data  (target_odd_rd_data),
        .field_even_rd_en    (old_field_even_rd_en),
        .field_even_rd_addr  (old_field_even_rd_addr),
        .field_even_rd_data  (field_even_rd_data),
        .field_odd_rd_en     (old_field_odd_rd_en),
        .field_odd_rd_addr   (old_field_odd_rd_addr),
        .field_odd_rd_data   (field_odd_rd_data),
        .amp_tdata           (old_amp_tdata),
        .amp_tvalid          (old_amp_tvalid),
        .amp_tready          (amp_tready),
        .amp_tlast           (old_amp_tlast),
        .amp_tuser           (old_amp_tuser)
    );

    lss_divider new_unit (
        .clk                 (clk),
        .gclk                (clk),
        .rst                 (rst),
        .div_start           (div_start),
        .tile_tag            (tile_tag),
        .div_done            (new_div_done),
        .target_even_rd_en   (new_target_even_rd_en),
        .target_even_rd_addr (new_target_even_rd_addr),
        .target_even_rd_data (target_even_rd_data),
        .target_odd_rd_en    (new_target_odd_rd_en),
        .target_odd_rd_addr  (new_target_odd_rd_addr),
        .target_odd_rd_data  (target_odd_rd_data),
        .field_even_rd_en    (new_field_even_rd_en),
        .field_even_rd_addr  (new_field_even_rd_addr),
        .field_even_rd_data  (field_even_rd_data),
        .field_odd_rd_en     (new_field_odd_rd_en),
        .field_odd_rd_addr   (new_field_odd_rd_addr),
        .field_odd_rd_data   (field_odd_rd_data),
        .amp_tdata           (new_amp_tdata),
        .amp_tvalid          (new_amp_tvalid),
        .amp_tready          (amp_tready),
        .amp_tlast           (new_amp_tlast),
        .amp_tuser           (new_amp_tuser)
    );

    // ------------------------------------------------------------------------
    // Reset in the first cycle
    // ------------------------------------------------------------------------

    logic started = 1'b0;
    logic tag_seen  = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (div_start) begin
            tag_seen <= 1'b1;
        end
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
        assert (started || !tag_seen);
    end

    // ------------------------------------------------------------------------
    // Quotient step lemma
    // ------------------------------------------------------------------------

    // Both units take a radix-4 digit from three trial subtractions. The
    // lemma states that the new stage agrees with release 1.0 on the same
    // inputs, that it is a division step (digit times divisor plus the new
    // remainder gives four times the remainder plus the two dividend bits,
    // and the new remainder stays below the divisor), and that a zero
    // divisor with a zero 3 g gives digit 3. The stage registers carry no
    // reset, so in the first cycle they take every value and the lemma holds
    // for all of them. The task that proves it checks nothing else, and the
    // unit task assumes it.
`ifdef STEP_LEMMA_PROVED
`define STEP_LEMMA assume
`else
`define STEP_LEMMA assert
`endif

    localparam int STAGES = 6;

`ifndef PORTS_ONLY

    for (genvar s = 0; s < STAGES; s++) begin : step_lemma
        for (genvar i = 0; i < 4; i++) begin : lane
            logic [15:0] divisor;
            logic [1:0]  digit;
            logic [15:0] next_remainder;

            assign divisor        = new_unit.divisor[s][i];
            assign digit          = new_unit.digit_step[s][i][17:16];
            assign next_remainder = new_unit.digit_step[s][i][15:0];

            always_comb begin
                if (new_unit.remainder[s][i] == old_unit.remainder[s][i]
                        && new_unit.shift[s][i][11:10] == old_unit.shift[s][i][11:10]
                        && new_unit.divisor[s][i] == old_unit.divisor[s][i]
                        && new_unit.triple[s][i] == old_unit.triple[s][i]) begin
                    `STEP_LEMMA (new_unit.digit_step[s][i] == old_unit.digit_step[s][i]);
                end
                if (new_unit.remainder[s][i] < divisor
                        && {new_unit.triple[s][i], divisor[0]} == 18'(3 * 18'(divisor))) begin
                    `STEP_LEMMA (20'(digit) * 20'(divisor) + 20'(next_remainder)
                                 == {2'b00, new_unit.remainder[s][i], new_unit.shift[s][i][11:10]});
                    `STEP_LEMMA (next_remainder < divisor);
                end
                if (divisor == 16'd0 && new_unit.triple[s][i] == 17'd0) begin
                    `STEP_LEMMA (digit == 2'd3);
                end
            end
        end
    end

`endif

`ifndef STEP_LEMMA_ONLY

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    // Data, tlast and tuser are compared while tvalid is high.
    always_comb begin
        if (started) begin
            assert (new_amp_tvalid == old_amp_tvalid);
            assert (new_div_done == old_div_done);
            assert (new_target_even_rd_en == old_target_even_rd_en);
            assert (new_target_odd_rd_en == old_target_odd_rd_en);
            assert (new_field_even_rd_en == old_field_even_rd_en);
            assert (new_field_odd_rd_en == old_field_odd_rd_en);
            assert (new_target_even_rd_addr == old_target_even_rd_addr);
            assert (new_target_odd_rd_addr == old_target_odd_rd_addr);
            assert (new_field_even_rd_addr == old_field_even_rd_addr);
            assert (new_field_odd_rd_addr == old_field_odd_rd_addr);
            if (old_amp_tvalid) begin
                assert (new_amp_tdata == old_amp_tdata);
                assert (new_amp_tlast == old_amp_tlast);
                assert (new_amp_tuser == old_amp_tuser);
            end
        end
    end

`ifndef PORTS_ONLY

    // ------------------------------------------------------------------------
    // Invariants for the induction
    // ------------------------------------------------------------------------

    // These relate the state of the two units, so that one induction step
    // covers one cycle of control and one stage of division. They are
    // proved along with the port assertions.
    localparam int QUEUE = 10;

    // Queue index, for a position below QUEUE and an offset up to QUEUE.
    // A compare and subtract keeps the solver away from a modulo.
    function automatic logic [3:0] wrap(input logic [3:0] position, input logic [3:0] offset);
        logic [4:0] sum;
        sum  = {1'b0, position} + {1'b0, offset};
        wrap = (sum >= 5'(QUEUE)) ? 4'(sum - 5'(QUEUE)) : sum[3:0];
    endfunction

    // Counts are summed in 32 bits, so that no sum wraps.
    int old_in_flight;

    always_comb begin
        old_in_flight = 32'(old_unit.read_valid) + 32'(old_unit.pixel_valid);
        for (int s = 0; s <= STAGES; s++) begin
            old_in_flight = old_in_flight + 32'(old_unit.stage_valid[s]);
        end
    end

    // Control and counts
    always_comb begin
        if (started) begin
            assert (new_unit.issuing == old_unit.issuing);
            assert (new_unit.issue_beat == old_unit.issue_beat);
            assert (new_unit.occupancy == old_unit.occupancy);
            assert (new_unit.read_valid == old_unit.read_valid);
            assert (new_unit.pixel_valid == old_unit.pixel_valid);
            assert (new_unit.stage_valid == old_unit.stage_valid);
            assert (new_unit.out_valid == old_unit.out_valid);
            assert (new_unit.beat_count == old_unit.out_count);
            assert (old_unit.occupancy <= 4'd11);
            assert (32'(old_unit.occupancy) == old_in_flight + 32'(old_unit.skid_count) + 32'(old_unit.out_valid));
            assert (old_unit.out_valid || old_unit.skid_count == 4'd0);
            assert (old_unit.skid_count <= 4'(QUEUE));
            assert (old_unit.skid_head < 4'(QUEUE));
            assert (old_unit.skid_tail == wrap(old_unit.skid_head, old_unit.skid_count));
            assert (new_unit.queue_count >= {3'd0, new_unit.taken});
            assert (32'(new_unit.queue_count) - 32'(new_unit.taken) == 32'(old_unit.skid_count));
            assert (new_unit.queue_count <= 4'(QUEUE));
            assert (new_unit.queue_head < 4'(QUEUE));
            assert (new_unit.queue_tail == wrap(new_unit.queue_head, new_unit.queue_count));
            assert (!new_unit.taken || new_unit.out_valid);
            if (tag_seen) begin
                assert (new_unit.amp_tuser[8:1] == old_unit.amp_tuser[8:1]);
            end else begin
                assert (!old_unit.issuing && old_unit.occupancy == 4'd0);
            end
        end
    end

    // Read data and dividend
    always_comb begin
        if (started && old_unit.read_valid) begin
            assert (new_unit.read_odd_row == old_unit.read_odd_row);
            assert (new_unit.read_high_half == old_unit.read_high_half);
        end
        if (started && old_unit.pixel_valid) begin
            assert (new_unit.target_pixels == old_unit.target_pixels);
            assert (new_unit.field_pixels == old_unit.field_pixels);
        end
    end

    // Below saturation both units hold the same remainder, shift field,
    // divisor and 3 g, and the remainder is below the divisor. A saturated
    // lane of the new unit has a zero divisor and 3 g, and every quotient
    // bit set so far.
    for (genvar s = 0; s <= STAGES; s++) begin : stage_check
        for (genvar i = 0; i < 4; i++) begin : lane
            always_comb begin
                if (started && old_unit.stage_valid[s]) begin
                    if (old_unit.saturate[s][i]) begin
                        assert (new_unit.divisor[s][i] == 16'd0);
                    end else begin
                        assert (new_unit.divisor[s][i] == old_unit.divisor[s][i]);
                        assert (new_unit.remainder[s][i] == old_unit.remainder[s][i]);
                        assert (new_unit.shift[s][i] == old_unit.shift[s][i]);
                        assert (old_unit.remainder[s][i] < old_unit.divisor[s][i]);
                    end
                end
            end

            // Generate branches keep the index ranges of the other stages
            // out of elaboration.
            if (s < STAGES) begin : triple_check
                always_comb begin
                    if (started && old_unit.stage_valid[s]) begin
                        assert ({old_unit.triple[s][i], old_unit.divisor[s][i][0]}
                                == 18'(3 * 18'(old_unit.divisor[s][i])));
                        if (old_unit.saturate[s][i]) begin
                            assert (new_unit.triple[s][i] == 17'd0);
                        end else begin
                            assert (new_unit.triple[s][i] == old_unit.triple[s][i]);
                        end
                    end
                end
            end

            if (s > 0) begin : saturated_check
                always_comb begin
                    if (started && old_unit.stage_valid[s] && old_unit.saturate[s][i]) begin
                        assert (&new_unit.shift[s][i][2*s-1:0]);
                    end
                end
            end
        end
    end

    // Queued beats. A release 1.0 skid entry is written only when the port
    // register is blocked, and a new queue entry for every result, so an
    // entry sits at different places in the two units. For each live skid
    // entry, slot_of records the queue entry written in the same cycle.
    // The data then follow one register index, and the positions are
    // related by the offset from each head.
    logic [QUEUE-1:0]      skid_live;
    logic [QUEUE-1:0][3:0] slot_of;

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_live <= '0;
        end else begin
            if (old_unit.skid_pop) begin
                skid_live[old_unit.skid_head] <= 1'b0;
            end
            if (old_unit.skid_push) begin
                skid_live[old_unit.skid_tail] <= 1'b1;
            end
        end
        if (old_unit.skid_push) begin
            slot_of[old_unit.skid_tail] <= new_unit.queue_tail;
        end
    end

    function automatic logic [3:0] offset(input logic [3:0] position, input logic [3:0] head);
        offset = (position >= head) ? position - head : position + 4'(QUEUE) - head;
    endfunction

    always_comb begin
        if (started && old_unit.arrive) begin
            assert (new_unit.result == old_unit.result);
        end
    end

    for (genvar p = 0; p < QUEUE; p++) begin : queue_check
        always_comb begin
            if (started) begin
                assert (skid_live[p] == (offset(4'(p), old_unit.skid_head) < old_unit.skid_count));
                if (skid_live[p]) begin
                    assert (slot_of[p] == wrap(new_unit.next_head, offset(4'(p), old_unit.skid_head)));
                    assert (new_unit.queue_data[slot_of[p]] == old_unit.skid_data[p]);
                end
            end
        end
    end

`endif

`endif

endmodule
