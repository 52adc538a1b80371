// ============================================================================
// lss_divider.sv
// Target over field division and amplitude stream
// ============================================================================

module lss_divider (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,

    input  logic         div_start,
    input  logic [7:0]   tile_tag,
    output logic         div_done,

    output logic         target_even_rd_en,
    output logic [7:0]   target_even_rd_addr,
    input  logic [127:0] target_even_rd_data,
    output logic         target_odd_rd_en,
    output logic [7:0]   target_odd_rd_addr,
    input  logic [127:0] target_odd_rd_data,
    output logic         field_even_rd_en,
    output logic [7:0]   field_even_rd_addr,
    input  logic [127:0] field_even_rd_data,
    output logic         field_odd_rd_en,
    output logic [7:0]   field_odd_rd_addr,
    input  logic [127:0] field_odd_rd_data,

    output logic [63:0]  amp_tdata,
    output logic         amp_tvalid,
    input  logic         amp_tready,
    output logic         amp_tlast,
    output logic [8:0]   amp_tuser
);

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // The pipeline never stalls. A beat is issued only while the beats in
    // flight, the beat queue and the port register stay within CAPACITY.
    // Issue to port register is ten cycles, and CAPACITY = 11 keeps one beat
    // a cycle.
    localparam int CAPACITY = 11;
    localparam int QUEUE    = CAPACITY - 1;

    logic       issuing;
    logic [9:0] issue_beat;
    logic       issue;
    logic [3:0] unsent;
    logic [3:0] occupancy;
    logic       out_valid;
    logic       taken;
    logic [7:0] word_addr;

    // unsent counts beats issued and not yet loaded into the port register,
    // with the load of the last cycle still in it. The beat in the port
    // register is added back, so occupancy is the count of beats issued and
    // not yet accepted, and amp_tready stays out of the issue path.
    assign occupancy = unsent - {3'd0, taken} + {3'd0, out_valid};
    assign issue     = issuing & (32'(occupancy) < CAPACITY);
    assign word_addr = {issue_beat[9:5], issue_beat[3:1]};

    always_ff @(posedge gclk) begin
        if (rst) begin
            issuing    <= 1'b0;
            issue_beat <= 10'd0;
        end else if (div_start) begin
            issuing    <= 1'b1;
            issue_beat <= 10'd0;
        end else if (issue) begin
            issuing    <= (issue_beat != 10'd1023);
            issue_beat <= issue_beat + 10'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            unsent <= 4'd0;
        end else begin
            unsent <= unsent + {3'd0, issue} - {3'd0, taken};
        end
    end

    // Beat b reads word 8 (y / 2) + j / 2 of the banks of row parity y,
    // with y = b / 16 and j = b mod 16.
    assign target_even_rd_en   = issue & ~issue_beat[4];
    assign target_even_rd_addr = word_addr;
    assign target_odd_rd_en    = issue & issue_beat[4];
    assign target_odd_rd_addr  = word_addr;
    assign field_even_rd_en    = issue & ~issue_beat[4];
    assign field_even_rd_addr  = word_addr;
    assign field_odd_rd_en     = issue & issue_beat[4];
    assign field_odd_rd_addr   = word_addr;

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    logic         read_valid;
    logic         read_odd_row;
    logic         read_high_half;
    logic [127:0] target_word;
    logic [127:0] field_word;
    logic         pixel_valid;
    logic [63:0]  target_pixels;
    logic [63:0]  field_pixels;

    always_ff @(posedge gclk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge gclk) begin
        read_odd_row   <= issue_beat[4];
        read_high_half <= issue_beat[0];
    end

    assign target_word = read_odd_row ? target_odd_rd_data : target_even_rd_data;
    assign field_word  = read_odd_row ? field_odd_rd_data : field_even_rd_data;

    always_ff @(posedge gclk) begin
        target_pixels <= read_high_half ? target_word[127:64] : target_word[63:0];
        field_pixels  <= read_high_half ? field_word[127:64] : field_word[63:0];
    end

    // ------------------------------------------------------------------------
    // Dividend
    // ------------------------------------------------------------------------

    // Stage 0 holds 4095 t split into the starting remainder (bits 27:12)
    // and the dividend bits still to shift in (bits 11:0), with g and 3 g.
    // Stages 1 to 6 each retire two quotient bits into the low end of the
    // shift field.
    localparam int STAGES = 6;

    // Stage registers are packed arrays. Unpacked ones are taken for
    // memories by synthesis, which merges their words and renames the bits.
    logic [STAGES:0]                stage_valid;
    logic [STAGES:0][3:0][15:0]     remainder;
    logic [STAGES:0][3:0][11:0]     shift;
    logic [STAGES:0][3:0][15:0]     divisor;
    logic [STAGES-1:0][3:0][17:1]   triple;
    logic [18:0]                    triple_full [4];
    logic [27:0]                    dividend [4];
    logic                           saturate [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            dividend[i]    = {target_pixels[16*i +: 16], 12'd0} - {12'd0, target_pixels[16*i +: 16]};
            triple_full[i] = {1'b0, field_pixels[16*i +: 16], 1'b0} + {2'b00, field_pixels[16*i +: 16]};
            saturate[i]    = (target_pixels[16*i +: 16] >= field_pixels[16*i +: 16]);
        end
    end

    // For t >= g the divisor and 3 g are set to zero instead of carrying a
    // flag down the stages. Every stage then takes digit 3, and the rounding
    // below reads the zero divisor as 4095.
    always_ff @(posedge gclk) begin
        for (int i = 0; i < 4; i++) begin
            remainder[0][i] <= dividend[i][27:12];
            shift[0][i]     <= dividend[i][11:0];
            divisor[0][i]   <= saturate[i] ? 16'd0 : field_pixels[16*i +: 16];
            triple[0][i]    <= saturate[i] ? 17'd0 : triple_full[i][17:1];
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            pixel_valid <= 1'b0;
            for (int s = 0; s <= STAGES; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else begin
            pixel_valid    <= read_valid;
            stage_valid[0] <= pixel_valid;
            for (int s = 1; s <= STAGES; s++) begin
                stage_valid[s] <= stage_valid[s-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Radix-4 restoring division
    // ------------------------------------------------------------------------

    // The three trial subtractions run side by side, so a stage is one
    // subtractor deep. Chaining two restoring steps instead misses the core
    // clock at SS. The remainder stays below the divisor whenever t < g.
    function automatic logic [17:0] divide_step(input logic [15:0] partial,
                                                input logic [1:0]  dividend_bits,
                                                input logic [15:0] denominator,
                                                input logic [17:0] denominator_triple);
        logic [18:0] shifted;
        logic [18:0] minus_one;
        logic [18:0] minus_two;
        logic [18:0] minus_three;
        shifted     = {1'b0, partial, dividend_bits};
        minus_one   = shifted - {3'b000, denominator};
        minus_two   = shifted - {2'b00, denominator, 1'b0};
        minus_three = shifted - {1'b0, denominator_triple};
        if (!minus_three[18]) begin
            divide_step = {2'd3, 16'(minus_three)};
        end else if (!minus_two[18]) begin
            divide_step = {2'd2, 16'(minus_two)};
        end else if (!minus_one[18]) begin
            divide_step = {2'd1, 16'(minus_one)};
        end else begin
            divide_step = {2'd0, 16'(shifted)};
        end
    endfunction

    logic [17:0] digit_step [STAGES][4];

    always_comb begin
        for (int s = 0; s < STAGES; s++) begin
            for (int i = 0; i < 4; i++) begin
                digit_step[s][i] = divide_step(remainder[s][i], shift[s][i][11:10],
                                               divisor[s][i], {triple[s][i], divisor[s][i][0]});
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int s = 0; s < STAGES; s++) begin
            for (int i = 0; i < 4; i++) begin
                remainder[s+1][i] <= digit_step[s][i][15:0];
                shift[s+1][i]     <= {shift[s][i][9:0], digit_step[s][i][17:16]};
                divisor[s+1][i]   <= divisor[s][i];
            end
        end
        for (int s = 0; s < STAGES - 1; s++) begin
            for (int i = 0; i < 4; i++) begin
                triple[s+1][i] <= triple[s][i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------

    // Round up when twice the remainder exceeds the divisor, or equals it
    // with an odd quotient. A zero divisor marks a saturated pixel, whose
    // quotient bits are all set, and it is not rounded up.
    logic [17:0] round_difference [4];
    logic        round_up [4];
    logic [11:0] amplitude [4];
    logic [47:0] result;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            round_difference[i] = {1'b0, remainder[STAGES][i], 1'b0} - {2'b00, divisor[STAGES][i]};
            round_up[i]         = ~round_difference[i][17]
                                & ((round_difference[i][16:0] != 17'd0) | shift[STAGES][i][0])
                                & (divisor[STAGES][i] != 16'd0);
            amplitude[i]        = shift[STAGES][i] + {11'd0, round_up[i]};
        end
    end

    assign result = {amplitude[3], amplitude[2], amplitude[1], amplitude[0]};

    // ------------------------------------------------------------------------
    // Beat queue
    // ------------------------------------------------------------------------

    // Every result is written at the tail. The port register takes the head,
    // or the arriving result when nothing is queued. A load is seen here one
    // cycle late through taken, so the head in use is one past the stored
    // head after a load.
    logic                   arrive;
    logic [QUEUE-1:0][47:0] queue_data;
    logic [3:0]             queue_head;
    logic [3:0]             queue_tail;
    logic [3:0]             queue_count;
    logic [3:0]             next_head;
    logic                   queued;
    logic                   beat_ready;
    logic [47:0]            next_beat;

    assign arrive     = stage_valid[STAGES];
    assign next_head  = ~taken ? queue_head
                      : (32'(queue_head) == QUEUE - 1) ? 4'd0 : queue_head + 4'd1;
    assign queued     = (queue_count > {3'd0, taken});
    assign beat_ready = queued | arrive;
    assign next_beat  = queued ? queue_data[next_head] : result;

    always_ff @(posedge gclk) begin
        if (arrive) begin
            queue_data[queue_tail] <= result;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 4'd0;
        end else begin
            queue_head <= next_head;
            if (arrive) begin
                queue_tail <= (32'(queue_tail) == QUEUE - 1) ? 4'd0 : queue_tail + 4'd1;
            end
            queue_count <= queue_count + {3'd0, arrive} - {3'd0, taken};
        end
    end

    // ------------------------------------------------------------------------
    // Stream port registers
    // ------------------------------------------------------------------------

    // amp_tready reaches only the load enable of these registers, taken and
    // div_done. The beat count is kept one load behind in sent_count, and
    // restarted drops the load of a div_start cycle as the count is cleared.
    logic       out_open;
    logic       out_load;
    logic       pop;
    logic       restarted;
    logic [9:0] sent_count;
    logic [9:0] beat_count;

    assign out_open   = ~out_valid | amp_tready;
    assign out_load   = out_open & beat_ready;
    assign pop        = out_valid & amp_tready;
    assign beat_count = sent_count + {9'd0, taken & ~restarted};
    assign amp_tvalid = out_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_open) begin
            out_valid <= beat_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            for (int i = 0; i < 4; i++) begin
                amp_tdata[16*i +: 16] <= {4'd0, next_beat[12*i +: 12]};
            end
            amp_tlast    <= (beat_count == 10'd1023);
            amp_tuser[0] <= (beat_count == 10'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (div_start) begin
            amp_tuser[8:1] <= tile_tag;
        end
    end

    // taken is on the ungated clock so that it clears itself once the unit
    // goes idle. The gate stays open for the cycle of div_done, which is
    // the last cycle in which the queue and unsent read it.
    always_ff @(posedge clk) begin
        if (rst) begin
            taken      <= 1'b0;
            restarted  <= 1'b0;
            sent_count <= 10'd0;
        end else begin
            taken      <= out_load;
            restarted  <= div_start;
            sent_count <= div_start ? 10'd0 : beat_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            div_done <= 1'b0;
        end else begin
            div_done <= pop & amp_tlast;
        end
    end

endmodule
