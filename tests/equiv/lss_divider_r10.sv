// ============================================================================
// lss_divider_r10.sv
// Release 1.0 divider, reference for the equivalence check
// ============================================================================

module lss_divider_r10 (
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
    // flight, the skid buffer and the port register stay within CAPACITY,
    // so amp_tready reaches no pipeline enable. Issue to port register is
    // ten cycles, and CAPACITY = 11 keeps one beat a cycle.
    localparam int CAPACITY = 11;
    localparam int SKID     = CAPACITY - 1;

    logic       issuing;
    logic [9:0] issue_beat;
    logic       issue;
    logic [3:0] occupancy;
    logic       pop;
    logic [7:0] word_addr;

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
            occupancy <= 4'd0;
        end else begin
            occupancy <= occupancy + {3'd0, issue} - {3'd0, pop};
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
    logic [STAGES:0][3:0]           saturate;
    logic [18:0]                    triple_full [4];
    logic [27:0]                    dividend [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            dividend[i] = {target_pixels[16*i +: 16], 12'd0} - {12'd0, target_pixels[16*i +: 16]};
            triple_full[i] = {1'b0, field_pixels[16*i +: 16], 1'b0} + {2'b00, field_pixels[16*i +: 16]};
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < 4; i++) begin
            remainder[0][i] <= dividend[i][27:12];
            shift[0][i]     <= dividend[i][11:0];
            divisor[0][i]   <= field_pixels[16*i +: 16];
            triple[0][i]    <= triple_full[i][17:1];
            saturate[0][i]  <= (target_pixels[16*i +: 16] >= field_pixels[16*i +: 16]);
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
    // subtractor deep. The remainder stays below the divisor whenever t < g.
    // For t >= g the stages run on values that the saturate flag discards.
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
                saturate[s+1][i]  <= saturate[s][i];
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
    // with an odd quotient. The result stays within 4095 because t < g.
    logic [17:0] round_difference [4];
    logic        round_up [4];
    logic [11:0] amplitude [4];
    logic [47:0] result;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            round_difference[i] = {1'b0, remainder[STAGES][i], 1'b0} - {2'b00, divisor[STAGES][i]};
            round_up[i]         = ~round_difference[i][17]
                                & ((round_difference[i][16:0] != 17'd0) | shift[STAGES][i][0]);
            amplitude[i]        = saturate[STAGES][i] ? 12'd4095
                                                      : shift[STAGES][i] + {11'd0, round_up[i]};
        end
    end

    assign result = {amplitude[3], amplitude[2], amplitude[1], amplitude[0]};

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic        arrive;
    logic        out_valid;
    logic        out_open;
    logic [SKID-1:0][47:0] skid_data;
    logic [3:0]  skid_head;
    logic [3:0]  skid_tail;
    logic [3:0]  skid_count;
    logic        skid_push;
    logic        skid_pop;
    logic        skid_empty;

    assign arrive     = stage_valid[STAGES];
    assign skid_empty = (skid_count == 4'd0);
    assign out_open   = ~out_valid | amp_tready;
    assign pop        = out_valid & amp_tready;
    assign skid_pop   = out_open & ~skid_empty;
    assign skid_push  = arrive & ~(out_open & skid_empty);

    always_ff @(posedge gclk) begin
        if (skid_push) begin
            skid_data[skid_tail] <= result;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            skid_head  <= 4'd0;
            skid_tail  <= 4'd0;
            skid_count <= 4'd0;
        end else begin
            if (skid_pop) begin
                skid_head <= (32'(skid_head) == SKID - 1) ? 4'd0 : skid_head + 4'd1;
            end
            if (skid_push) begin
                skid_tail <= (32'(skid_tail) == SKID - 1) ? 4'd0 : skid_tail + 4'd1;
            end
            skid_count <= skid_count + {3'd0, skid_push} - {3'd0, skid_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Stream port registers
    // ------------------------------------------------------------------------

    logic        out_load;
    logic [47:0] out_data;
    logic [9:0]  out_count;

    assign out_load   = out_open & (~skid_empty | arrive);
    assign out_data   = skid_empty ? result : skid_data[skid_head];
    assign amp_tvalid = out_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_open) begin
            out_valid <= ~skid_empty | arrive;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            for (int i = 0; i < 4; i++) begin
                amp_tdata[16*i +: 16] <= {4'd0, out_data[12*i +: 12]};
            end
            amp_tlast    <= (out_count == 10'd1023);
            amp_tuser[0] <= (out_count == 10'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (div_start) begin
            amp_tuser[8:1] <= tile_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_count <= 10'd0;
        end else if (div_start) begin
            out_count <= 10'd0;
        end else if (out_load) begin
            out_count <= out_count + 10'd1;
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
