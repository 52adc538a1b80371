// ============================================================================
// divider_tb.sv
// Divider unit test: ties, saturation and backpressure
// ============================================================================

`timescale 1ns / 1ps

module divider_tb;

    localparam int BEATS      = 1024;
    localparam int BANK_WORDS = 256;

    // ------------------------------------------------------------------------
    // Unit and memories
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst;
    logic         div_start;
    logic [7:0]   tile_tag;
    logic         div_done;
    logic         target_even_rd_en;
    logic [7:0]   target_even_rd_addr;
    logic [127:0] target_even_rd_data;
    logic         target_odd_rd_en;
    logic [7:0]   target_odd_rd_addr;
    logic [127:0] target_odd_rd_data;
    logic         field_even_rd_en;
    logic [7:0]   field_even_rd_addr;
    logic [127:0] field_even_rd_data;
    logic         field_odd_rd_en;
    logic [7:0]   field_odd_rd_addr;
    logic [127:0] field_odd_rd_data;
    logic [63:0]  amp_tdata;
    logic         amp_tvalid;
    logic         amp_tready = 1'b1;
    logic         amp_tlast;
    logic [8:0]   amp_tuser;

    always #0.4705 clk = ~clk;

    lss_divider dut (
        .clk                 (clk),
        .gclk                (clk),
        .rst                 (rst),
        .div_start           (div_start),
        .tile_tag            (tile_tag),
        .div_done            (div_done),
        .target_even_rd_en   (target_even_rd_en),
        .target_even_rd_addr (target_even_rd_addr),
        .target_even_rd_data (target_even_rd_data),
        .target_odd_rd_en    (target_odd_rd_en),
        .target_odd_rd_addr  (target_odd_rd_addr),
        .target_odd_rd_data  (target_odd_rd_data),
        .field_even_rd_en    (field_even_rd_en),
        .field_even_rd_addr  (field_even_rd_addr),
        .field_even_rd_data  (field_even_rd_data),
        .field_odd_rd_en     (field_odd_rd_en),
        .field_odd_rd_addr   (field_odd_rd_addr),
        .field_odd_rd_data   (field_odd_rd_data),
        .amp_tdata           (amp_tdata),
        .amp_tvalid          (amp_tvalid),
        .amp_tready          (amp_tready),
        .amp_tlast           (amp_tlast),
        .amp_tuser           (amp_tuser)
    );

    logic [127:0] target_even [BANK_WORDS];
    logic [127:0] target_odd  [BANK_WORDS];
    logic [127:0] field_even  [BANK_WORDS];
    logic [127:0] field_odd   [BANK_WORDS];
    logic [63:0]  expected    [BEATS];

    // Read data is valid only in the cycle after a read, and is noise in
    // every other cycle.
    function automatic logic [127:0] noise();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    always_ff @(posedge clk) begin
        target_even_rd_data <= target_even_rd_en ? target_even[target_even_rd_addr] : noise();
        target_odd_rd_data  <= target_odd_rd_en ? target_odd[target_odd_rd_addr] : noise();
        field_even_rd_data  <= field_even_rd_en ? field_even[field_even_rd_addr] : noise();
        field_odd_rd_data   <= field_odd_rd_en ? field_odd[field_odd_rd_addr] : noise();
    end

    // ------------------------------------------------------------------------
    // Backpressure patterns
    // ------------------------------------------------------------------------

    typedef enum int {READY_HIGH, SINGLE_LOW, LONG_STALLS, RANDOM} pattern_t;

    pattern_t pattern;
    int       cycle = 0;

    function automatic logic ready_for(pattern_t kind, int at);
        case (kind)
            READY_HIGH:  return 1'b1;
            SINGLE_LOW:  return (at % 3) != 1;
            LONG_STALLS: return (at % 160) >= 60;
            default:     return ($urandom % 2) == 0;
        endcase
    endfunction

    always_ff @(posedge clk) begin
        cycle      <= cycle + 1;
        amp_tready <= ready_for(pattern, cycle + 1);
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Beat errors are counted by the checker below and run errors by the
    // runs, each in its own process.
    int          beat_errors = 0;
    int          run_errors;
    int          received;
    int          done_pulses;
    int          first_cycle;
    int          last_cycle;
    int          last_handshake;
    logic        held;
    logic [73:0] held_beat;

    function automatic int report(input int shown, input string text);
        if (shown < 10) begin
            $display("ERROR %s", text);
        end
        return 1;
    endfunction

    always_ff @(posedge clk) begin
        int found;
        found = 0;
        if (rst) begin
            received    <= 0;
            done_pulses <= 0;
            held        <= 1'b0;
        end else begin
            // AXI4-Stream: a beat offered stays until it is taken
            if (held && !(amp_tvalid && {amp_tdata, amp_tlast, amp_tuser} == held_beat)) begin
                found += report(beat_errors + found,
                                $sformatf("beat %0d changed or dropped while ready was low", received));
            end
            held      <= amp_tvalid && !amp_tready;
            held_beat <= {amp_tdata, amp_tlast, amp_tuser};

            if (amp_tvalid && amp_tready) begin
                if (received >= BEATS) begin
                    found += report(beat_errors + found, "beat after the last one");
                end else begin
                    if (amp_tdata != expected[received]) begin
                        found += report(beat_errors + found,
                                        $sformatf("beat %0d: got %016h, expected %016h",
                                                  received, amp_tdata, expected[received]));
                    end
                    if (amp_tuser != {tile_tag, received == 0}) begin
                        found += report(beat_errors + found,
                                        $sformatf("beat %0d: tuser %03h", received, amp_tuser));
                    end
                    if (amp_tlast != (received == BEATS - 1)) begin
                        found += report(beat_errors + found,
                                        $sformatf("beat %0d: tlast %0b", received, amp_tlast));
                    end
                end
                if (received == 0) begin
                    first_cycle <= cycle;
                end
                last_cycle     <= cycle;
                last_handshake <= cycle;
                received       <= received + 1;
            end

            if (div_done) begin
                done_pulses <= done_pulses + 1;
                if (cycle != last_handshake + 1 || received != BEATS) begin
                    found += report(beat_errors + found, "div_done not in the cycle after the last beat");
                end
            end
        end
        beat_errors <= beat_errors + found;
    end

    task automatic fail(input string text);
        run_errors++;
        $display("ERROR %s", text);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic load(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        $readmemh({folder, "target_even.hex"}, target_even);
        $readmemh({folder, "target_odd.hex"}, target_odd);
        $readmemh({folder, "field_even.hex"}, field_even);
        $readmemh({folder, "field_odd.hex"}, field_odd);
        $readmemh({folder, "amp.hex"}, expected);
    endtask

    task automatic run(input string name, input pattern_t kind, input logic [7:0] tag);
        int errors_before;
        load(name);
        pattern  = kind;
        tile_tag = tag;
        errors_before = beat_errors + run_errors;

        // Stimulus changes on the falling edge, away from the sampling edge.
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        div_start = 1'b1;
        @(negedge clk);
        div_start = 1'b0;

        fork
            wait (done_pulses == 1);
            repeat (20 * BEATS) @(posedge clk);
        join_any
        disable fork;
        repeat (40) @(posedge clk);

        if (received != BEATS) begin
            fail($sformatf("%s %s: %0d beats", name, kind.name(), received));
        end
        if (done_pulses != 1) begin
            fail($sformatf("%s %s: %0d div_done pulses", name, kind.name(), done_pulses));
        end
        // With ready held high the unit sends one beat a cycle.
        if (kind == READY_HIGH && last_cycle - first_cycle != BEATS - 1) begin
            fail($sformatf("%s: %0d cycles for %0d beats", name, last_cycle - first_cycle + 1, BEATS));
        end
        $display("%-16s %-12s %4d beats in %5d cycles  %s", name, kind.name(), received,
                 last_cycle - first_cycle + 1, (beat_errors + run_errors == errors_before) ? "pass" : "FAIL");
    endtask

    string    names [2] = '{"divider_ties", "divider_limits"};
    pattern_t kinds [4] = '{READY_HIGH, SINGLE_LOW, LONG_STALLS, RANDOM};

    initial begin
        run_errors = 0;
        rst        = 1'b1;
        div_start  = 1'b0;
        tile_tag   = 8'h00;
        pattern    = READY_HIGH;
        void'($urandom(7));

        for (int n = 0; n < 2; n++) begin
            for (int k = 0; k < 4; k++) begin
                run(names[n], kinds[k], 8'(16 * n + k + 1));
            end
        end

        if (beat_errors + run_errors == 0) begin
            $display("DIVIDER TEST PASS");
        end else begin
            $display("%0d errors", beat_errors + run_errors);
            $display("DIVIDER TEST FAIL");
        end
        $finish;
    end

endmodule
