// ============================================================================
// lss_integrator.sv
// Phase integration and phase stream
// ============================================================================

module lss_integrator (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst,

    input  logic        integ_start,
    input  logic [15:0] cfg_phase_gain,
    input  logic [7:0]  tile_tag,
    output logic        integ_done,
    output logic        phase_stream_done,

    output logic        mesh_rd_en,
    output logic [8:0]  mesh_rd_addr,
    input  logic [63:0] mesh_rd_data,

    output logic        phase_ce,
    output logic        phase_we,
    output logic [7:0]  phase_addr,
    output logic [63:0] phase_wdata,
    input  logic [63:0] phase_rdata,

    output logic [63:0] phase_tdata,
    output logic        phase_tvalid,
    input  logic        phase_tready,
    output logic        phase_tlast,
    output logic [8:0]  phase_tuser
);

    // ------------------------------------------------------------------------
    // Mesh read
    // ------------------------------------------------------------------------

    logic [15:0] phase_gain;
    logic [2:0]  read_delay;

    always_ff @(posedge gclk) begin
        if (integ_start) begin
            phase_gain <= cfg_phase_gain;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            mesh_rd_en   <= 1'b0;
            mesh_rd_addr <= 9'd0;
        end else if (integ_start) begin
            mesh_rd_en   <= 1'b1;
            mesh_rd_addr <= 9'd0;
        end else if (mesh_rd_en) begin
            mesh_rd_en   <= (mesh_rd_addr != 9'd511);
            mesh_rd_addr <= mesh_rd_addr + 9'd1;
        end
    end

    // Read data arrives three cycles after the request
    always_ff @(posedge gclk) begin
        if (rst) begin
            read_delay <= 3'd0;
        end else begin
            read_delay <= {read_delay[1:0], mesh_rd_en};
        end
    end

    // ------------------------------------------------------------------------
    // Mesh word register
    // ------------------------------------------------------------------------

    // Column 0 holds no dx step, so its multiplier takes dy(r, 0) instead.
    logic               word_valid;
    logic [3:0]         word_column;
    logic               word_row_start;
    logic               word_odd;
    logic [1:0][15:0]   operand;

    always_ff @(posedge gclk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read_delay[2];
        end
    end

    always_ff @(posedge gclk) begin
        if (integ_start) begin
            word_column <= 4'd0;
        end else if (read_delay[2]) begin
            word_column <= word_column + 4'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (read_delay[2]) begin
            operand[0]     <= (word_column == 4'd0) ? mesh_rd_data[31:16] : mesh_rd_data[15:0];
            operand[1]     <= mesh_rd_data[47:32];
            word_row_start <= (word_column == 4'd0);
            word_odd       <= word_column[0];
        end
    end

    // ------------------------------------------------------------------------
    // Phase steps
    // ------------------------------------------------------------------------

    // Partial products, low and high gain byte. Only product bits 25:0
    // reach the 16-bit phase step, so the high part keeps 18 bits.
    logic               product_valid;
    logic               product_row_start;
    logic               product_odd;
    logic signed [24:0] low_full [2];
    logic signed [24:0] high_full [2];
    logic [1:0][23:0]   product_low;
    logic [1:0][17:0]   product_high;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            low_full[i]  = $signed(operand[i]) * $signed({1'b0, phase_gain[7:0]});
            high_full[i] = $signed(operand[i]) * $signed({1'b0, phase_gain[15:8]});
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < 2; i++) begin
            product_low[i]  <= low_full[i][23:0];
            product_high[i] <= high_full[i][17:0];
        end
        product_row_start <= word_row_start;
        product_odd       <= word_odd;
    end

    // Product modulo 2^26
    logic        full_valid;
    logic        full_row_start;
    logic        full_odd;
    logic [1:0][25:0] product;

    always_ff @(posedge gclk) begin
        for (int i = 0; i < 2; i++) begin
            product[i] <= {{2{product_low[i][23]}}, product_low[i]} + {product_high[i], 8'd0};
        end
        full_row_start <= product_row_start;
        full_odd       <= product_odd;
    end

    // q(d) = rne(d PG / 2^10) mod 2^16
    logic        step_valid;
    logic        step_row_start;
    logic        step_odd;
    logic [1:0][15:0] step;
    logic        round_up [2];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            round_up[i] = product[i][9] & (product[i][10] | (product[i][8:0] != 9'd0));
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < 2; i++) begin
            step[i] <= product[i][25:10] + {15'd0, round_up[i]};
        end
        step_row_start <= full_row_start;
        step_odd       <= full_odd;
    end

    // Steps of both vertices of the word
    logic        pair_valid;
    logic        pair_row_start;
    logic        pair_odd;
    logic [15:0] pair_first;
    logic [15:0] pair_both;

    always_ff @(posedge gclk) begin
        pair_first     <= step[0];
        pair_both      <= step[0] + step[1];
        pair_row_start <= step_row_start;
        pair_odd       <= step_odd;
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            product_valid <= 1'b0;
            full_valid    <= 1'b0;
            step_valid    <= 1'b0;
            pair_valid    <= 1'b0;
        end else begin
            product_valid <= word_valid;
            full_valid    <= product_valid;
            step_valid    <= full_valid;
            pair_valid    <= step_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Column and row sums
    // ------------------------------------------------------------------------

    logic [15:0] column_sum;
    logic [15:0] running_sum;
    logic [15:0] base;
    logic [15:0] phase_even;
    logic [15:0] phase_odd;
    logic [31:0] half_word;

    assign base       = pair_row_start ? column_sum : running_sum;
    assign phase_even = base + pair_first;
    assign phase_odd  = base + pair_both;

    always_ff @(posedge gclk) begin
        if (integ_start) begin
            column_sum <= 16'd0;
        end else if (pair_valid & pair_row_start) begin
            column_sum <= phase_even;
        end
    end

    always_ff @(posedge gclk) begin
        if (pair_valid) begin
            running_sum <= phase_odd;
        end
    end

    always_ff @(posedge gclk) begin
        if (pair_valid & ~pair_odd) begin
            half_word <= {phase_odd, phase_even};
        end
    end

    // ------------------------------------------------------------------------
    // Phase memory write
    // ------------------------------------------------------------------------

    logic       write_valid;
    logic [7:0] write_addr;

    always_ff @(posedge gclk) begin
        if (rst) begin
            write_valid <= 1'b0;
            integ_done  <= 1'b0;
        end else begin
            write_valid <= pair_valid & pair_odd;
            integ_done  <= write_valid & (write_addr == 8'd255);
        end
    end

    always_ff @(posedge gclk) begin
        if (pair_valid & pair_odd) begin
            phase_wdata <= {phase_odd, phase_even, half_word};
        end
    end

    always_ff @(posedge gclk) begin
        if (integ_start) begin
            write_addr <= 8'd0;
        end else if (write_valid) begin
            write_addr <= write_addr + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Stream reads
    // ------------------------------------------------------------------------

    // Reads are issued ahead of the port from registered counts alone. A read
    // in flight, the beat queue and the port register hold at most three
    // beats, which keeps one beat a cycle without phase_tready in the path.
    localparam int CAPACITY = 3;

    logic       streaming;
    logic [7:0] read_addr;
    logic       issue;
    logic       arrive;
    logic [1:0] unsent;
    logic [1:0] occupancy;
    logic       out_valid;
    logic       taken;

    // unsent counts beats issued and not yet loaded into the port register,
    // with the load of the last cycle still in it. The beat in the port
    // register is added back, so occupancy is the count of beats issued and
    // not yet accepted.
    assign occupancy = unsent - {1'b0, taken} + {1'b0, out_valid};
    assign issue     = streaming & (32'(occupancy) < CAPACITY);

    always_ff @(posedge gclk) begin
        if (rst) begin
            streaming <= 1'b0;
            read_addr <= 8'd0;
        end else if (integ_done) begin
            streaming <= 1'b1;
            read_addr <= 8'd0;
        end else if (issue) begin
            streaming <= (read_addr != 8'd255);
            read_addr <= read_addr + 8'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            arrive <= 1'b0;
        end else begin
            arrive <= issue;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            unsent <= 2'd0;
        end else begin
            unsent <= unsent + {1'b0, issue} - {1'b0, taken};
        end
    end

    assign phase_ce   = write_valid | issue;
    assign phase_we   = write_valid;
    assign phase_addr = write_valid ? write_addr : read_addr;

    // ------------------------------------------------------------------------
    // Beat queue
    // ------------------------------------------------------------------------

    // Every word read is written at the tail. The port register takes the
    // head, or the arriving word when nothing is queued. A load is seen here
    // one cycle late through taken, so the head in use is one past the
    // stored head after a load.
    logic [1:0][63:0] queue_data;
    logic             queue_head;
    logic [1:0]       queue_count;
    logic             queue_tail;
    logic             next_head;
    logic             queued;
    logic             beat_ready;
    logic [63:0]      next_beat;

    assign queue_tail = queue_head ^ queue_count[0];
    assign next_head  = queue_head ^ taken;
    assign queued     = (queue_count > {1'b0, taken});
    assign beat_ready = queued | arrive;
    assign next_beat  = queued ? queue_data[next_head] : phase_rdata;

    always_ff @(posedge gclk) begin
        if (arrive) begin
            queue_data[queue_tail] <= phase_rdata;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            queue_head  <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            queue_head  <= next_head;
            queue_count <= queue_count + {1'b0, arrive} - {1'b0, taken};
        end
    end

    // ------------------------------------------------------------------------
    // Stream port registers
    // ------------------------------------------------------------------------

    // phase_tready reaches only the load enable of these registers, taken
    // and phase_stream_done. The beat count is kept one load behind in
    // sent_count, and restarted drops the load of an integ_start cycle as
    // the count is cleared.
    logic       out_open;
    logic       out_load;
    logic       pop;
    logic       restarted;
    logic [7:0] sent_count;
    logic [7:0] beat_count;

    assign out_open     = ~out_valid | phase_tready;
    assign out_load     = out_open & beat_ready;
    assign pop          = out_valid & phase_tready;
    assign beat_count   = sent_count + {7'd0, taken & ~restarted};
    assign phase_tvalid = out_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_open) begin
            out_valid <= beat_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            phase_tdata    <= next_beat;
            phase_tlast    <= (beat_count == 8'd255);
            phase_tuser[0] <= (beat_count == 8'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (integ_start) begin
            phase_tuser[8:1] <= tile_tag;
        end
    end

    // taken is on the ungated clock so that it clears itself once the unit
    // goes idle. The gate stays open for the cycle of phase_stream_done,
    // which is the last cycle in which the queue and unsent read it.
    always_ff @(posedge clk) begin
        if (rst) begin
            taken      <= 1'b0;
            restarted  <= 1'b0;
            sent_count <= 8'd0;
        end else begin
            taken      <= out_load;
            restarted  <= integ_start;
            sent_count <= integ_start ? 8'd0 : beat_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_stream_done <= 1'b0;
        end else begin
            phase_stream_done <= pop & phase_tlast;
        end
    end

endmodule
