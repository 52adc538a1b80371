// ============================================================================
// tulameen_lss_tb.sv
// Self-checking top-level testbench
// ============================================================================

module tulameen_lss_tb;

    // ========================================================================
    // Sizes and register map
    // ========================================================================

    // Lane count of the design's default and of the vectors in tests/cases.
    // The iteration windows of 2 and 4 lanes do not overlap, so the
    // ITER_CYCLES check also confirms that the design runs this count.
    localparam int LANES          = 2;
    localparam int TARGET_BEATS   = 512;
    localparam int PHASE_BEATS    = 256;
    localparam int AMP_BEATS      = 1024;
    localparam int ITERATIONS     = 16;
    localparam int VERTICES       = 1024;
    localparam int UPDATE_CYCLES  = VERTICES / LANES;
    localparam int ITER_BOUND     = VERTICES / LANES + 48;
    localparam int MIN_RESET      = 4;
    localparam int MAX_CASES      = 16;
    localparam int TRACKED        = 256;
    localparam int TILE_TIMEOUT   = 40000;
    localparam int AXIL_TIMEOUT   = 400;

    // A mesh at rest puts every splat footprint inside one field word, so
    // the splat takes two cycles a cell and each blur pass four pixels a
    // cycle. The fill allows for the pipelines between the phase stream,
    // the forward model and the amplitude port.
    localparam int SPLAT_CYCLES   = 2 * VERTICES;
    localparam int BLUR_CYCLES    = 2 * 64 * 64 / 4;
    localparam int FORWARD_FILL   = 128;

    localparam logic [7:0] ADDR_ID           = 8'h00;
    localparam logic [7:0] ADDR_STATUS       = 8'h04;
    localparam logic [7:0] ADDR_IRQ_ENABLE   = 8'h08;
    localparam logic [7:0] ADDR_RELAX_GAIN   = 8'h0C;
    localparam logic [7:0] ADDR_PHASE_GAIN   = 8'h10;
    localparam logic [7:0] ADDR_BLUR_C0      = 8'h14;
    localparam logic [7:0] ADDR_BLUR_C1      = 8'h18;
    localparam logic [7:0] ADDR_BLUR_C2      = 8'h1C;
    localparam logic [7:0] ADDR_TILE_COUNT   = 8'h20;
    localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h24;
    localparam logic [7:0] ADDR_RELAX_CYCLES = 8'h28;
    localparam logic [7:0] ADDR_ITER_CYCLES  = 8'h2C;
    localparam int         REGISTERS         = 12;

    localparam logic [31:0] ID_VALUE  = 32'h4C53_5331;
    localparam logic [31:0] TILE_DONE = 32'h001;
    localparam logic [31:0] FRAME_ERR = 32'h002;
    localparam logic [31:0] BUSY      = 32'h100;
    localparam logic [1:0]  OKAY      = 2'b00;
    localparam logic [1:0]  SLVERR    = 2'b10;

    localparam logic [63:0] FULL_AMPLITUDE = 64'h0FFF_0FFF_0FFF_0FFF;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         clk;
    logic         axil_clk;
    logic         rst_n;
    logic         axil_rst_n;

    logic [127:0] target_tdata;
    logic         target_tvalid;
    logic         target_tready;
    logic [8:0]   target_tuser;
    logic         target_tlast;

    logic [63:0]  phase_tdata;
    logic         phase_tvalid;
    logic         phase_tready;
    logic         phase_tlast;
    logic [8:0]   phase_tuser;

    logic [63:0]  amp_tdata;
    logic         amp_tvalid;
    logic         amp_tready;
    logic         amp_tlast;
    logic [8:0]   amp_tuser;

    logic [7:0]   axil_awaddr;
    logic         axil_awvalid;
    logic         axil_awready;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_wvalid;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_bready;
    logic [7:0]   axil_araddr;
    logic         axil_arvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;
    logic         axil_rready;
    logic         irq;

    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    tulameen_lss dut (
        .clk           (clk),
        .axil_clk      (axil_clk),
        .rst_n         (rst_n),
        .axil_rst_n    (axil_rst_n),
        .target_tdata  (target_tdata),
        .target_tvalid (target_tvalid),
        .target_tready (target_tready),
        .target_tuser  (target_tuser),
        .target_tlast  (target_tlast),
        .phase_tdata   (phase_tdata),
        .phase_tvalid  (phase_tvalid),
        .phase_tready  (phase_tready),
        .phase_tlast   (phase_tlast),
        .phase_tuser   (phase_tuser),
        .amp_tdata     (amp_tdata),
        .amp_tvalid    (amp_tvalid),
        .amp_tready    (amp_tready),
        .amp_tlast     (amp_tlast),
        .amp_tuser     (amp_tuser),
        .axil_awaddr   (axil_awaddr),
        .axil_awvalid  (axil_awvalid),
        .axil_awready  (axil_awready),
        .axil_wdata    (axil_wdata),
        .axil_wstrb    (axil_wstrb),
        .axil_wvalid   (axil_wvalid),
        .axil_wready   (axil_wready),
        .axil_bresp    (axil_bresp),
        .axil_bvalid   (axil_bvalid),
        .axil_bready   (axil_bready),
        .axil_araddr   (axil_araddr),
        .axil_arvalid  (axil_arvalid),
        .axil_arready  (axil_arready),
        .axil_rdata    (axil_rdata),
        .axil_rresp    (axil_rresp),
        .axil_rvalid   (axil_rvalid),
        .axil_rready   (axil_rready),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // Both clocks come from one loop, so every rising edge of axil_clk
    // falls in the same time step as a rising edge of clk.

    real     period_ns;
    real     clk_high_ns;
    real     clk_low_ns;
    real     quarter_ns;
    bit      clocks_on = 1'b0;
    longint  cycle;
    longint  axil_cycle;

    initial begin
        clk      = 1'b0;
        axil_clk = 1'b0;
        wait (clocks_on);
        forever begin
            #(clk_low_ns);
            clk      = 1'b1;
            axil_clk = ~axil_clk;
            #(clk_high_ns);
            clk      = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    always @(posedge axil_clk) begin
        axil_cycle = axil_cycle + 1;
    end

    // Every bench process acts a quarter period after a rising edge, when
    // the registered outputs of the block have settled for the cycle.
    task automatic tick();
        @(posedge clk);
        #(quarter_ns);
    endtask

    task automatic ticks(input int count);
        repeat (count) tick();
    endtask

    task automatic axil_tick();
        @(posedge axil_clk);
        #(quarter_ns);
    endtask

    task automatic axil_ticks(input int count);
        repeat (count) axil_tick();
    endtask

    task automatic wait_cycle(input longint edge_number);
        while (cycle < edge_number) tick();
    endtask

    task automatic wait_axil_cycle(input longint edge_number);
        while (axil_cycle < edge_number) axil_tick();
    endtask

    // ========================================================================
    // Results and random numbers
    // ========================================================================

    int    errors;
    string test_name;
    int    seed;
    int    random_state;

    function automatic void fail(input string message);
        errors = errors + 1;
        if (errors <= 60) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void note(input string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    // xorshift32, so that a seed repeats a run on every simulator
    function automatic int unsigned random_word();
        int unsigned x;
        x = random_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state = x;
        return x;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit chance(input int percent);
        return (random_word() % 100) < percent;
    endfunction

    // ========================================================================
    // Reference vectors
    // ========================================================================

    string        case_name   [MAX_CASES];
    int           case_count;
    logic [127:0] case_target [MAX_CASES][TARGET_BEATS];
    logic [63:0]  case_phase  [MAX_CASES][PHASE_BEATS];
    logic [63:0]  case_amp    [MAX_CASES][AMP_BEATS];
    logic [31:0]  case_config [MAX_CASES][5];
    bit           case_flat   [MAX_CASES];
    bit           case_unity  [MAX_CASES];

    // One bit wider than the data, so that a word left unwritten by
    // $readmemh shows as its set top bit.
    logic [128:0] load_target [TARGET_BEATS];
    logic [64:0]  load_phase  [PHASE_BEATS];
    logic [64:0]  load_amp    [AMP_BEATS];
    logic [32:0]  load_config [5];

    task automatic load_case(input string name, output int index);
        string folder;
        bit    complete;
        bit    flat;

        for (int i = 0; i < case_count; i++) begin
            if (case_name[i] == name) begin
                index = i;
                return;
            end
        end
        if (case_count == MAX_CASES) begin
            $fatal(1, "too many cases");
        end
        index  = case_count;
        folder = {"tests/cases/", name, "/"};

        foreach (load_target[i]) load_target[i] = {1'b1, 128'b0};
        foreach (load_phase[i])  load_phase[i]  = {1'b1, 64'b0};
        foreach (load_amp[i])    load_amp[i]    = {1'b1, 64'b0};
        foreach (load_config[i]) load_config[i] = {1'b1, 32'b0};
        $readmemh({folder, "target.hex"}, load_target);
        $readmemh({folder, "phase.hex"},  load_phase);
        $readmemh({folder, "amp.hex"},    load_amp);
        $readmemh({folder, "config.hex"}, load_config);

        complete = 1'b1;
        foreach (load_target[i]) if (load_target[i][128]) complete = 1'b0;
        foreach (load_phase[i])  if (load_phase[i][64])   complete = 1'b0;
        foreach (load_amp[i])    if (load_amp[i][64])     complete = 1'b0;
        foreach (load_config[i]) if (load_config[i][32])  complete = 1'b0;
        if (!complete) begin
            fail({"vectors of case ", name, " are missing or short"});
        end

        case_name[index] = name;
        foreach (load_target[i]) case_target[index][i] = load_target[i][127:0];
        foreach (load_phase[i])  case_phase[index][i]  = load_phase[i][63:0];
        foreach (load_amp[i])    case_amp[index][i]    = load_amp[i][63:0];
        foreach (load_config[i]) case_config[index][i] = load_config[i][31:0];

        // A flat tile leaves the mesh at rest, so its phase is zero. With
        // blur taps of unit gain its field equals its target, so every
        // amplitude is full scale.
        flat = 1'b1;
        foreach (load_target[i]) begin
            for (int p = 0; p < 8; p++) begin
                if (load_target[i][16 * p +: 16] != load_target[0][15:0]) flat = 1'b0;
            end
        end
        case_flat[index]  = flat;
        case_unity[index] = (case_config[index][2] + 2 * case_config[index][3]
                             + 2 * case_config[index][4]) == 4096;
        case_count = case_count + 1;
    endtask

    function automatic bit same_config(input int a, input int b);
        for (int i = 0; i < 5; i++) begin
            if (case_config[a][i] != case_config[b][i]) return 1'b0;
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================

    typedef struct packed {
        logic [7:0]  case_index;
        logic [7:0]  tag;
        logic [15:0] group;
    } tile_t;

    tile_t  phase_expect [$];
    tile_t  amp_expect   [$];

    longint first_target_edge [TRACKED];
    longint last_target_edge  [TRACKED];
    longint first_phase_edge  [TRACKED];
    longint last_phase_edge   [TRACKED];
    longint first_amp_edge    [TRACKED];
    longint last_amp_edge     [TRACKED];
    int     group_case        [TRACKED];

    int     tiles_expected;
    int     phase_tiles_done;
    int     amp_tiles_done;
    int     phase_fragments;
    int     amp_fragments;
    int     phase_beats_taken;
    int     amp_beats_taken;

    // ========================================================================
    // Target source
    // ========================================================================

    typedef struct packed {
        logic [127:0] data;
        logic [8:0]   user;
        logic         last;
        logic         opens;
        logic         closes;
        logic [7:0]   case_index;
        logic [7:0]   tag;
        logic [15:0]  group;
        logic [9:0]   index;
        logic [7:0]   gap;
    } beat_t;

    beat_t  target_queue [$];
    bit     source_taken;
    bit     source_gap_loaded;
    int     source_gap;
    bit     source_tile_open;
    tile_t  source_tile;
    int     next_group;
    int     taken_group;
    int     taken_index;
    longint taken_edge;
    int     target_beats_taken;
    bit     bench_live;

    initial begin
        target_tvalid = 1'b0;
        target_tdata  = '0;
        target_tuser  = '0;
        target_tlast  = 1'b0;
        forever begin
            tick();

            if (source_taken) begin
                void'(target_queue.pop_front());
                source_taken      = 1'b0;
                source_gap_loaded = 1'b0;
            end

            target_tvalid = 1'b0;
            if (bench_live && target_queue.size() > 0) begin
                if (!source_gap_loaded) begin
                    source_gap        = target_queue[0].gap;
                    source_gap_loaded = 1'b1;
                end
                if (source_gap > 0) begin
                    source_gap = source_gap - 1;
                end else begin
                    target_tvalid = 1'b1;
                    target_tdata  = target_queue[0].data;
                    target_tuser  = target_queue[0].user;
                    target_tlast  = target_queue[0].last;
                end
            end

            if (target_tvalid && target_tready) begin
                source_taken = 1'b1;
                take_target_beat(target_queue[0]);
            end
        end
    end

    function automatic void take_target_beat(input beat_t beat);
        int slot;
        slot               = beat.group % TRACKED;
        taken_group        = beat.group;
        taken_index        = beat.index;
        taken_edge         = cycle + 1;
        target_beats_taken = target_beats_taken + 1;
        if (beat.opens) begin
            source_tile_open        = 1'b1;
            source_tile.case_index  = beat.case_index;
            source_tile.tag         = beat.tag;
            source_tile.group       = beat.group;
            first_target_edge[slot] = cycle + 1;
        end
        if (beat.closes && source_tile_open && source_tile.group == beat.group) begin
            source_tile_open       = 1'b0;
            last_target_edge[slot] = cycle + 1;
            phase_expect.push_back(source_tile);
            amp_expect.push_back(source_tile);
            tiles_expected = tiles_expected + 1;
        end
    endfunction

    function automatic beat_t tile_beat(input int index, input int b, input logic [7:0] tag,
                                        input int group, input int gap_percent,
                                        input bit junk_user);
        beat_t beat;
        beat.data       = case_target[index][b];
        beat.user       = (b == 0) ? {tag, 1'b1} : 9'h000;
        beat.last       = (b == TARGET_BEATS - 1);
        beat.opens      = (b == 0);
        beat.closes     = (b == TARGET_BEATS - 1);
        beat.case_index = index;
        beat.tag        = tag;
        beat.group      = group;
        beat.index      = b;
        beat.gap        = 0;
        // Bits 8:1 of target_tuser are ignored after the first beat.
        if (junk_user && b != 0) begin
            beat.user[8:1] = 8'(random_word());
        end
        if (gap_percent > 0 && chance(gap_percent)) begin
            beat.gap = random_range(1, 6);
        end
        return beat;
    endfunction

    function automatic int queue_tile(input int index, input logic [7:0] tag,
                                      input int gap_percent = 0, input bit junk_user = 1'b0);
        int group;
        group      = next_group;
        next_group = next_group + 1;
        group_case[group % TRACKED] = index;
        for (int b = 0; b < TARGET_BEATS; b++) begin
            target_queue.push_back(tile_beat(index, b, tag, group, gap_percent, junk_user));
        end
        return group;
    endfunction

    // The first count beats of a tile, none of them part of a good tile.
    function automatic int queue_broken(input int index, input logic [7:0] tag,
                                        input int count, input bit last_at_end,
                                        input bit first_flag = 1'b1);
        int    group;
        beat_t beat;
        group      = next_group;
        next_group = next_group + 1;
        for (int b = 0; b < count; b++) begin
            beat        = tile_beat(index, b % TARGET_BEATS, tag, group, 0, 1'b0);
            beat.opens  = 1'b0;
            beat.closes = 1'b0;
            beat.index  = b;
            beat.last   = last_at_end && (b == count - 1);
            if (!first_flag) beat.user[0] = 1'b0;
            target_queue.push_back(beat);
        end
        return group;
    endfunction

    function automatic int queue_junk(input int count, input bit with_first = 1'b0);
        int    group;
        beat_t beat;
        group      = next_group;
        next_group = next_group + 1;
        for (int b = 0; b < count; b++) begin
            beat            = '0;
            beat.data       = {random_word(), random_word(), random_word(), random_word()};
            beat.user       = 9'(random_word()) & 9'h1FE;
            beat.user[0]    = with_first;
            beat.group      = group;
            beat.index      = b;
            target_queue.push_back(beat);
        end
        return group;
    endfunction

    // Drops what the source still holds. It is called only between drive
    // points or while the block refuses beats.
    function automatic void source_drop();
        target_queue.delete();
        source_taken      = 1'b0;
        source_gap_loaded = 1'b0;
    endfunction

    function automatic bit accepted(input int group, input int index);
        return taken_group > group || (taken_group == group && taken_index >= index);
    endfunction

    task automatic wait_accepted(input int group, input int index, input string what,
                                 input int limit = TILE_TIMEOUT);
        longint start;
        start = cycle;
        while (!accepted(group, index)) begin
            if (cycle - start > limit) begin
                fail($sformatf("%s: beat %0d of group %0d never accepted", what, index, group));
                return;
            end
            tick();
        end
    endtask

    task automatic wait_source_empty(input string what);
        longint start;
        start = cycle;
        while (target_queue.size() > 0) begin
            if (cycle - start > 2 * TILE_TIMEOUT) begin
                fail($sformatf("%s: %0d target beats never accepted", what, target_queue.size()));
                return;
            end
            tick();
        end
    endtask

    // ========================================================================
    // Phase and amplitude sinks
    // ========================================================================

    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;
    localparam int READY_UNTIL  = 3;

    int          phase_mode;
    int          amp_mode;
    int          phase_percent;
    int          amp_percent;
    int          phase_stop;
    int          amp_stop;
    int          phase_pause;
    int          amp_pause;
    int          phase_index;
    int          amp_index;
    tile_t       phase_tile;
    tile_t       amp_tile;
    bit          phase_waiting;
    bit          amp_waiting;
    logic [73:0] phase_held;
    logic [73:0] amp_held;
    int          phase_mismatches;
    int          amp_mismatches;
    bit          core_disturbed;

    function automatic logic pick_ready(input int mode, input int percent, input int stop,
                                        input int index, inout int pause);
        case (mode)
            READY_HIGH: return 1'b1;
            READY_LOW:  return 1'b0;
            READY_UNTIL: return index < stop;
            default: begin
                if (pause > 0) begin
                    pause = pause - 1;
                    return 1'b0;
                end
                if (chance(1)) begin
                    pause = random_range(20, 200);
                    return 1'b0;
                end
                return chance(percent);
            end
        endcase
    endfunction

    initial begin
        phase_tready = 1'b0;
        forever begin
            tick();

            // Data must hold while valid waits for ready.
            if (phase_waiting && !core_disturbed) begin
                if (!phase_tvalid) begin
                    fail("phase_tvalid fell before the beat was accepted");
                end else if ({phase_tdata, phase_tuser, phase_tlast} !== phase_held) begin
                    fail("phase beat changed while phase_tready was low");
                end
            end

            phase_tready  = pick_ready(phase_mode, phase_percent, phase_stop, phase_index,
                                       phase_pause);
            phase_waiting = bench_live && phase_tvalid && !phase_tready;
            phase_held    = {phase_tdata, phase_tuser, phase_tlast};

            if (bench_live && phase_tvalid && phase_tready) begin
                take_phase_beat();
            end
        end
    end

    initial begin
        amp_tready = 1'b0;
        forever begin
            tick();

            if (amp_waiting && !core_disturbed) begin
                if (!amp_tvalid) begin
                    fail("amp_tvalid fell before the beat was accepted");
                end else if ({amp_tdata, amp_tuser, amp_tlast} !== amp_held) begin
                    fail("amplitude beat changed while amp_tready was low");
                end
            end

            amp_tready  = pick_ready(amp_mode, amp_percent, amp_stop, amp_index, amp_pause);
            amp_waiting = bench_live && amp_tvalid && !amp_tready;
            amp_held    = {amp_tdata, amp_tuser, amp_tlast};

            if (bench_live && amp_tvalid && amp_tready) begin
                take_amp_beat();
            end
        end
    end

    function automatic void take_phase_beat();
        logic [63:0] expected;
        int          slot;

        phase_beats_taken = phase_beats_taken + 1;
        if (phase_index == 0) begin
            if (phase_expect.size() == 0) begin
                fail($sformatf("phase beat with no tile outstanding: tdata %016h tuser %03h tlast %0b",
                               phase_tdata, phase_tuser, phase_tlast));
                return;
            end
            phase_tile       = phase_expect.pop_front();
            phase_mismatches = 0;
            first_phase_edge[phase_tile.group % TRACKED] = cycle + 1;
        end

        slot     = phase_tile.group % TRACKED;
        expected = case_phase[phase_tile.case_index][phase_index];
        if (phase_tdata !== expected
                || phase_tuser !== {phase_tile.tag, phase_index == 0}
                || phase_tlast !== (phase_index == PHASE_BEATS - 1)) begin
            phase_mismatches = phase_mismatches + 1;
            if (phase_mismatches <= 4) begin
                fail($sformatf("phase tile %0d (%s) beat %0d: expected tdata %016h tuser %03h tlast %0b, got %016h %03h %0b",
                               phase_tile.group, case_name[phase_tile.case_index], phase_index,
                               expected, {phase_tile.tag, phase_index == 0},
                               phase_index == PHASE_BEATS - 1,
                               phase_tdata, phase_tuser, phase_tlast));
            end
        end
        if (case_flat[phase_tile.case_index] && phase_tdata !== 64'h0) begin
            fail($sformatf("flat tile %0d beat %0d: phase %016h is not zero",
                           phase_tile.group, phase_index, phase_tdata));
        end

        if (phase_index == PHASE_BEATS - 1) begin
            last_phase_edge[slot] = cycle + 1;
            phase_tiles_done      = phase_tiles_done + 1;
            phase_index           = 0;
            if (phase_mismatches > 4) begin
                fail($sformatf("phase tile %0d: %0d beats wrong in all", phase_tile.group,
                               phase_mismatches));
            end
        end else begin
            phase_index = phase_index + 1;
        end
    endfunction

    function automatic void take_amp_beat();
        logic [63:0] expected;
        int          slot;

        amp_beats_taken = amp_beats_taken + 1;
        if (amp_index == 0) begin
            if (amp_expect.size() == 0) begin
                fail($sformatf("amplitude beat with no tile outstanding: tdata %016h tuser %03h tlast %0b",
                               amp_tdata, amp_tuser, amp_tlast));
                return;
            end
            amp_tile       = amp_expect.pop_front();
            amp_mismatches = 0;
            first_amp_edge[amp_tile.group % TRACKED] = cycle + 1;
        end

        slot     = amp_tile.group % TRACKED;
        expected = case_amp[amp_tile.case_index][amp_index];
        if (amp_tdata !== expected
                || amp_tuser !== {amp_tile.tag, amp_index == 0}
                || amp_tlast !== (amp_index == AMP_BEATS - 1)) begin
            amp_mismatches = amp_mismatches + 1;
            if (amp_mismatches <= 4) begin
                fail($sformatf("amplitude tile %0d (%s) beat %0d: expected tdata %016h tuser %03h tlast %0b, got %016h %03h %0b",
                               amp_tile.group, case_name[amp_tile.case_index], amp_index,
                               expected, {amp_tile.tag, amp_index == 0},
                               amp_index == AMP_BEATS - 1,
                               amp_tdata, amp_tuser, amp_tlast));
            end
        end
        if (case_flat[amp_tile.case_index] && case_unity[amp_tile.case_index]
                && amp_tdata !== FULL_AMPLITUDE) begin
            fail($sformatf("flat tile %0d beat %0d: amplitude %016h is not full scale",
                           amp_tile.group, amp_index, amp_tdata));
        end

        if (amp_index == AMP_BEATS - 1) begin
            last_amp_edge[slot] = cycle + 1;
            amp_tiles_done      = amp_tiles_done + 1;
            amp_index           = 0;
            if (amp_mismatches > 4) begin
                fail($sformatf("amplitude tile %0d: %0d beats wrong in all", amp_tile.group,
                               amp_mismatches));
            end
        end else begin
            amp_index = amp_index + 1;
        end
    endfunction

    task automatic wait_drained(input string what, input int limit = 3 * TILE_TIMEOUT);
        longint start;
        start = cycle;
        while (target_queue.size() > 0 || source_tile_open
                || phase_expect.size() > 0 || amp_expect.size() > 0
                || phase_index != 0 || amp_index != 0) begin
            if (cycle - start > limit) begin
                fail($sformatf("%s: outputs not drained (%0d target beats, %0d phase and %0d amplitude tiles, beats %0d and %0d)",
                               what, target_queue.size(), phase_expect.size(), amp_expect.size(),
                               phase_index, amp_index));
                return;
            end
            tick();
        end
        // Time for a stray beat to show itself.
        ticks(20);
    endtask

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    logic [31:0] reg_model [REGISTERS];
    int          axil_epoch;
    int          core_epoch;
    bit          axil_disturbed;
    bit          axil_random;
    bit          write_active;
    bit          read_active;
    longint      last_b_edge;
    longint      last_w_edge;

    function automatic logic [31:0] reset_value(input int index);
        case (index)
            0:       return ID_VALUE;
            3:       return 32'h0000_0040;
            4:       return 32'h0000_0800;
            5:       return 32'h0000_0600;
            6:       return 32'h0000_0400;
            7:       return 32'h0000_0100;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] writable(input int index);
        case (index)
            2:       return 32'h0000_0003;
            3:       return 32'h0000_00FF;
            4:       return 32'h0000_FFFF;
            5, 6, 7: return 32'h0000_0FFF;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    function automatic void model_reset();
        for (int i = 0; i < REGISTERS; i++) reg_model[i] = reset_value(i);
    endfunction

    task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [1:0] response,
                              output bit completed);
        int  address_delay;
        int  data_delay;
        int  response_delay;
        bit  address_taken;
        bit  data_taken;
        bit  address_now;
        bit  data_now;
        bit  response_now;
        int  epoch;
        int  waited;

        address_delay  = axil_random ? random_range(0, 3) : 0;
        data_delay     = axil_random ? random_range(0, 3) : 0;
        response_delay = axil_random ? random_range(0, 3) : 0;
        address_taken  = 1'b0;
        data_taken     = 1'b0;
        address_now    = 1'b0;
        data_now       = 1'b0;
        response_now   = 1'b0;
        completed      = 1'b0;
        response       = 2'bxx;
        epoch          = axil_epoch;
        waited         = 0;

        axil_tick();
        write_active = 1'b1;
        forever begin
            address_taken = address_taken | address_now;
            data_taken    = data_taken | data_now;
            if (response_now) begin
                completed = 1'b1;
                break;
            end

            // A reset that meets a half-done write drops it without a response
            if (axil_epoch != epoch) begin
                epoch = axil_epoch;
                if (address_taken || data_taken) break;
            end
            if (waited > AXIL_TIMEOUT) begin
                fail($sformatf("write of %02h: no response", address));
                break;
            end
            waited = waited + 1;

            if (axil_bvalid && !(address_taken && data_taken) && !axil_disturbed) begin
                fail($sformatf("write of %02h: axil_bvalid before address and data", address));
            end

            axil_awvalid = 1'b0;
            axil_wvalid  = 1'b0;
            axil_bready  = 1'b0;
            if (!address_taken) begin
                if (address_delay > 0) begin
                    address_delay = address_delay - 1;
                end else begin
                    axil_awvalid = 1'b1;
                    axil_awaddr  = address;
                end
            end
            if (!data_taken) begin
                if (data_delay > 0) begin
                    data_delay = data_delay - 1;
                end else begin
                    axil_wvalid = 1'b1;
                    axil_wdata  = data;
                    axil_wstrb  = strobe;
                end
            end
            if (address_taken && data_taken) begin
                if (response_delay > 0) begin
                    response_delay = response_delay - 1;
                end else begin
                    axil_bready = 1'b1;
                end
            end

            address_now  = axil_awvalid && axil_awready;
            data_now     = axil_wvalid && axil_wready;
            response_now = axil_bvalid && axil_bready;
            if (data_now || (address_now && data_taken)) last_w_edge = axil_cycle + 1;
            if (response_now) begin
                response    = axil_bresp;
                last_b_edge = axil_cycle + 1;
            end
            axil_tick();
        end
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b0;
        write_active = 1'b0;
    endtask

    task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit completed);
        int  address_delay;
        int  response_delay;
        bit  address_taken;
        bit  address_now;
        bit  response_now;
        int  epoch;
        int  waited;

        address_delay  = axil_random ? random_range(0, 3) : 0;
        response_delay = axil_random ? random_range(0, 3) : 0;
        address_taken  = 1'b0;
        address_now    = 1'b0;
        response_now   = 1'b0;
        completed      = 1'b0;
        data           = 'x;
        response       = 2'bxx;
        epoch          = axil_epoch;
        waited         = 0;

        axil_tick();
        read_active = 1'b1;
        forever begin
            address_taken = address_taken | address_now;
            if (response_now) begin
                completed = 1'b1;
                break;
            end
            if (axil_epoch != epoch) begin
                epoch = axil_epoch;
                if (address_taken) break;
            end
            if (waited > AXIL_TIMEOUT) begin
                fail($sformatf("read of %02h: no response", address));
                break;
            end
            waited = waited + 1;

            if (axil_rvalid && !address_taken && !axil_disturbed) begin
                fail($sformatf("read of %02h: axil_rvalid before the address", address));
            end

            axil_arvalid = 1'b0;
            axil_rready  = 1'b0;
            if (!address_taken) begin
                if (address_delay > 0) begin
                    address_delay = address_delay - 1;
                end else begin
                    axil_arvalid = 1'b1;
                    axil_araddr  = address;
                end
            end else if (response_delay > 0) begin
                response_delay = response_delay - 1;
            end else begin
                axil_rready = 1'b1;
            end

            address_now  = axil_arvalid && axil_arready;
            response_now = axil_rvalid && axil_rready;
            if (response_now) begin
                data     = axil_rdata;
                response = axil_rresp;
            end
            axil_tick();
        end
        axil_arvalid = 1'b0;
        axil_rready  = 1'b0;
        read_active  = 1'b0;
    endtask

    // Responses must wait for a request, and a response must hold while
    // its ready is low.
    bit          b_waiting;
    bit          r_waiting;
    logic [1:0]  b_held;
    logic [33:0] r_held;

    initial begin
        forever begin
            axil_tick();
            if (bench_live && !axil_disturbed) begin
                if (axil_bvalid && !write_active) begin
                    fail("axil_bvalid with no write outstanding");
                end
                if (axil_rvalid && !read_active) begin
                    fail("axil_rvalid with no read outstanding");
                end
                if (b_waiting && (!axil_bvalid || axil_bresp !== b_held)) begin
                    fail("write response changed while axil_bready was low");
                end
                if (r_waiting && (!axil_rvalid || {axil_rresp, axil_rdata} !== r_held)) begin
                    fail("read response changed while axil_rready was low");
                end
            end
            // Sampled after the master has set its ready for this cycle.
            #(quarter_ns);
            b_waiting = axil_bvalid && !axil_bready;
            r_waiting = axil_rvalid && !axil_rready;
            b_held    = axil_bresp;
            r_held    = {axil_rresp, axil_rdata};
        end
    end

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF);
        logic [1:0]  response;
        bit          completed;
        int          index;
        logic [31:0] mask;

        axil_write(address, data, strobe, response, completed);
        if (!completed) begin
            fail($sformatf("write of %08h to %02h did not complete", data, address));
            return;
        end
        index = address[7:2];
        if (index >= REGISTERS) begin
            if (response !== SLVERR) begin
                fail($sformatf("write to %02h: bresp %0b, expected SLVERR", address, response));
            end
            return;
        end
        if (response !== OKAY) begin
            fail($sformatf("write to %02h: bresp %0b, expected OKAY", address, response));
        end
        mask             = byte_mask(strobe) & writable(index);
        reg_model[index] = (reg_model[index] & ~mask) | (data & mask);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit         completed;
        axil_read(address, data, response, completed);
        if (!completed) begin
            fail($sformatf("read of %02h did not complete", address));
            data = 'x;
            return;
        end
        if (address[7:2] >= REGISTERS) begin
            if (response !== SLVERR || data !== 32'h0) begin
                fail($sformatf("read of %02h: rresp %0b rdata %08h, expected SLVERR and zero",
                               address, response, data));
            end
        end else if (response !== OKAY) begin
            fail($sformatf("read of %02h: rresp %0b, expected OKAY", address, response));
        end
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                           what, address, data, expected, mask));
        end
    endtask

    task automatic check_model(input string what);
        for (int i = 0; i < REGISTERS; i++) begin
            if (writable(i) != 0 || i == 0) begin
                reg_expect(8'(4 * i), reg_model[i], 32'hFFFF_FFFF, what);
            end
        end
    endtask

    task automatic write_config(input int index);
        for (int i = 0; i < 5; i++) begin
            if (reg_model[3 + i] != case_config[index][i]) begin
                reg_write(8'(ADDR_RELAX_GAIN + 4 * i), case_config[index][i]);
            end
        end
    endtask

    function automatic bit config_loaded(input int index);
        for (int i = 0; i < 5; i++) begin
            if (reg_model[3 + i] != case_config[index][i]) return 1'b0;
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // The synchronizer takes the fall at the first edge after it, because a
    // simulation has no uncertain sample, so the domain is in reset from
    // the second edge. From then until the edge after the rise every ready
    // and valid output of the domain must be low.

    longint core_idle_from;
    longint core_idle_to;
    longint axil_idle_from;
    longint axil_idle_to;
    event   core_rise;
    event   axil_rise;

    initial begin
        forever begin
            tick();
            if (cycle >= core_idle_from && cycle <= core_idle_to) begin
                if (target_tready !== 1'b0 || phase_tvalid !== 1'b0 || amp_tvalid !== 1'b0) begin
                    fail($sformatf("core in reset: target_tready %b phase_tvalid %b amp_tvalid %b",
                                   target_tready, phase_tvalid, amp_tvalid));
                end
            end
        end
    end

    initial begin
        forever begin
            axil_tick();
            if (axil_cycle >= axil_idle_from && axil_cycle <= axil_idle_to) begin
                if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
                        || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
                    fail($sformatf("AXI4-Lite in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   axil_awready, axil_wready, axil_arready, axil_bvalid,
                                   axil_rvalid));
                end
            end
            // irq is a plain register, so it falls one edge later.
            if (axil_cycle > axil_idle_from && axil_cycle <= axil_idle_to && irq !== 1'b0) begin
                fail("AXI4-Lite in reset: irq high");
            end
        end
    end

    function automatic void core_reset_entered();
        core_epoch       = core_epoch + 1;
        source_tile_open = 1'b0;
        if (phase_index != 0) phase_fragments = phase_fragments + 1;
        if (amp_index != 0)   amp_fragments   = amp_fragments + 1;
        phase_index = 0;
        amp_index   = 0;
        phase_expect.delete();
        amp_expect.delete();
    endfunction

    function automatic void axil_reset_entered();
        axil_epoch = axil_epoch + 1;
        model_reset();
    endfunction

    // Offset is from a rising edge of axil_clk, lengths in cycles of each
    // domain's own clock.
    task automatic pulse_resets(input bit core, input bit axil, input real offset_ns,
                                input int core_length = MIN_RESET,
                                input int axil_length = MIN_RESET);
        @(posedge axil_clk);
        #(offset_ns);
        resets_from_now(core, axil, core_length, axil_length);
    endtask

    task automatic resets_from_now(input bit core, input bit axil,
                                   input int core_length = MIN_RESET,
                                   input int axil_length = MIN_RESET);
        longint core_first;
        longint axil_first;

        core_first = cycle + 1;
        axil_first = axil_cycle + 1;
        if (core) begin
            core_disturbed = 1'b1;
            core_idle_from = core_first + 1;
            core_idle_to   = core_first + core_length;
            rst_n          = 1'b0;
        end
        if (axil) begin
            axil_disturbed = 1'b1;
            axil_idle_from = axil_first + 1;
            axil_idle_to   = axil_first + axil_length;
            axil_rst_n     = 1'b0;
        end

        fork
            if (core) begin
                #(core_length * period_ns);
                rst_n = 1'b1;
                -> core_rise;
            end
            if (axil) begin
                #(axil_length * 2 * period_ns);
                axil_rst_n = 1'b1;
                -> axil_rise;
            end
            if (core) begin
                wait_cycle(core_first + 1);
                core_reset_entered();
                wait_cycle(core_first + core_length + 1);
                core_disturbed = 1'b0;
            end
            if (axil) begin
                wait_axil_cycle(axil_first + 1);
                axil_reset_entered();
                wait_axil_cycle(axil_first + axil_length + 1);
                axil_disturbed = 1'b0;
            end
        join
    endtask

    function automatic real random_offset();
        // Anywhere in an axil_clk period but near its clk edges.
        return period_ns * (random_range(0, 1) + random_range(5, 95) / 100.0);
    endfunction

    // ========================================================================
    // Common sequences
    // ========================================================================

    task automatic stream_cases(input string names [], input logic [7:0] first_tag,
                                input int gap_percent = 0, input bit junk_user = 1'b0);
        int index;
        int group;
        int previous;
        previous = -1;
        foreach (names[i]) begin
            load_case(names[i], index);
            if (!config_loaded(index)) begin
                // Writes during the previous tile reach only this one.
                if (previous >= 0) begin
                    wait_accepted(previous, 0, "configuration capture");
                    ticks(2);
                end
                write_config(index);
            end
            group    = queue_tile(index, 8'(first_tag + i), gap_percent, junk_user);
            previous = group;
        end
    endtask

    task automatic frame_error_now();
        int group;
        group = queue_broken(0, 8'h00, 1, 1'b1);
        wait_accepted(group, 0, "one-beat malformed tile");
        ticks(8);
    endtask

    task automatic clear_status(input logic [31:0] bits);
        reg_write(ADDR_STATUS, bits);
    endtask

    task automatic expect_irq_by(input longint axil_edge, input logic level, input string what);
        wait_axil_cycle(axil_edge);
        if (irq !== level) begin
            fail($sformatf("%s: irq is %b at the deadline", what, irq));
        end
    endtask

    function automatic void check_iteration_figures(input logic [31:0] relax,
                                                    input logic [31:0] iteration,
                                                    input string what);
        if (relax < ITERATIONS * UPDATE_CYCLES || relax > ITERATIONS * ITER_BOUND) begin
            fail($sformatf("%s: RELAX_CYCLES %0d outside %0d to %0d", what, relax,
                           ITERATIONS * UPDATE_CYCLES, ITERATIONS * ITER_BOUND));
        end
        if (iteration < UPDATE_CYCLES || iteration > ITER_BOUND) begin
            fail($sformatf("%s: ITER_CYCLES %0d outside %0d to %0d", what, iteration,
                           UPDATE_CYCLES, ITER_BOUND));
        end
        if (ITERATIONS * iteration < relax) begin
            fail($sformatf("%s: ITER_CYCLES %0d below RELAX_CYCLES / 16 (%0d)", what,
                           iteration, relax));
        end
    endfunction

    // Only for tiles taken with both readies high and no reset between.
    function automatic void check_tile_timing(input int first_group, input int last_group,
                                              input string what);
        int     slot;
        longint forward;
        for (int group = first_group; group <= last_group; group++) begin
            slot = group % TRACKED;
            if (last_phase_edge[slot] - first_phase_edge[slot] != PHASE_BEATS - 1) begin
                fail($sformatf("%s: phase tile %0d took %0d cycles, expected one beat a cycle",
                               what, group, last_phase_edge[slot] - first_phase_edge[slot] + 1));
            end
            if (last_amp_edge[slot] - first_amp_edge[slot] != AMP_BEATS - 1) begin
                fail($sformatf("%s: amplitude tile %0d took %0d cycles, expected one beat a cycle",
                               what, group, last_amp_edge[slot] - first_amp_edge[slot] + 1));
            end
            forward = first_amp_edge[slot] - first_phase_edge[slot];
            note($sformatf("%s: tile %0d (%s) first phase to first amplitude beat %0d cycles",
                           what, group, case_name[group_case[slot]], forward));
            if (case_flat[group_case[slot]]
                    && forward > SPLAT_CYCLES + BLUR_CYCLES + FORWARD_FILL) begin
                fail($sformatf("%s: flat tile %0d took %0d cycles from the first phase beat to the first amplitude beat, limit %0d",
                               what, group, forward, SPLAT_CYCLES + BLUR_CYCLES + FORWARD_FILL));
            end
        end
    endfunction

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic run_workload();
        string       names [] = '{"smooth1", "gradient", "smooth3", "noise"};
        logic [31:0] relax;
        logic [31:0] iteration;
        logic [31:0] data;
        int          last;
        longint      gap;
        longint      start;

        // DR-6, DR-11: different tiles back to back, bit-exact
        start = cycle;
        stream_cases(names, 8'h10);
        wait_drained("workload");
        check_tile_timing(next_group - names.size(), next_group - 1, "workload");

        reg_read(ADDR_RELAX_CYCLES, relax);
        reg_read(ADDR_ITER_CYCLES, iteration);
        reg_expect(ADDR_TILE_COUNT, names.size(), 32'hFFFF_FFFF, "workload tile count");
        reg_expect(ADDR_STATUS, TILE_DONE, TILE_DONE | FRAME_ERR | BUSY, "workload status");
        check_iteration_figures(relax, iteration, "workload");

        // The last relaxation lies between the last target beat and the
        // first phase beat of the last tile.
        last = (next_group - 1) % TRACKED;
        gap  = first_phase_edge[last] - last_target_edge[last];
        if (gap <= relax) begin
            fail($sformatf("RELAX_CYCLES %0d does not fit the %0d cycles from the last target beat to the first phase beat",
                           relax, gap));
        end

        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE relax_cycles %0d", relax);
        $display("FIGURE iteration_cycles %0d", iteration);
        if (relax != 0) begin
            $display("FIGURE vertices_per_cycle %0.3f", real'(ITERATIONS * VERTICES) / relax);
            $display("FIGURE lane_vertices_per_cycle %0.3f",
                     real'(ITERATIONS * VERTICES) / relax / LANES);
        end
        $display("FIGURE tile_cycles %0d", first_target_edge[last] - first_target_edge[last - 1]);
        $display("FIGURE target_to_phase_cycles %0d", gap);
        $display("FIGURE cycles %0d", last_amp_edge[last] - start);
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================

    task automatic run_backpressure();
        string  names [] = '{"smooth2", "spot"};
        int     stalled;
        int     queued;
        int     index;
        longint start;
        bit     valid_seen;
        int     amp_done_before;
        int     taken_before;

        phase_mode    = READY_RANDOM;
        amp_mode      = READY_RANDOM;
        phase_percent = random_range(30, 80);
        amp_percent   = random_range(30, 80);
        axil_random   = 1'b1;
        stream_cases(names, 8'(random_word()), 20, 1'b1);
        wait_drained("random backpressure", 4 * TILE_TIMEOUT);

        // DR-2: phase stream held off with the next tile queued
        phase_mode = READY_LOW;
        amp_mode   = READY_HIGH;
        load_case("dim", index);
        write_config(index);
        stalled = queue_tile(index, 8'hC3);
        load_case("smooth1", index);
        wait_accepted(stalled, 0, "stalled tile");
        write_config(index);
        queued = queue_tile(index, 8'h3C);

        start = cycle;
        while (!phase_tvalid && cycle - start < TILE_TIMEOUT) tick();
        if (!phase_tvalid) fail("phase_tvalid never rose for the stalled tile");
        amp_done_before = amp_tiles_done;
        taken_before    = phase_beats_taken;
        start           = cycle;
        valid_seen      = 1'b1;
        while (cycle - start < 20000) begin
            tick();
            valid_seen = valid_seen & phase_tvalid;
        end
        if (!valid_seen) fail("phase_tvalid fell during the stall");
        if (amp_tiles_done == amp_done_before) begin
            fail("the amplitude tile did not finish while the phase stream was stalled");
        end
        if (!accepted(queued, TARGET_BEATS - 1)) begin
            fail("the next tile was not loaded while the phase stream was stalled");
        end
        if (phase_beats_taken != taken_before) begin
            fail("phase beats were taken during the stall");
        end
        phase_mode = READY_HIGH;
        wait_drained("after the phase stall");
    endtask

    // ========================================================================
    // Run: regs
    // ========================================================================

    task automatic run_regs();
        logic [31:0] data;
        logic [31:0] expected;
        logic [7:0]  address;
        logic [3:0]  strobe;
        logic [1:0]  response;
        bit          completed;
        int          index;
        int          group;
        longint      start;

        // Reset values
        for (int i = 0; i < REGISTERS; i++) begin
            reg_expect(8'(4 * i), reset_value(i), 32'hFFFF_FFFF, "reset value");
        end
        if (irq !== 1'b0) fail("irq high after reset");

        // Read and write masks
        axil_random = 1'b1;
        for (int i = 2; i <= 7; i++) begin
            reg_write(8'(4 * i), 32'hFFFF_FFFF);
            reg_expect(8'(4 * i), writable(i), 32'hFFFF_FFFF, "all ones");
            reg_write(8'(4 * i), 32'h0);
            reg_expect(8'(4 * i), 32'h0, 32'hFFFF_FFFF, "all zeros");
            for (int b = 0; b < 4; b++) begin
                reg_write(8'(4 * i), 32'hA5C3_965A, 4'(1 << b));
                check_model("byte strobe");
            end
        end

        // Random writes with random strobes, channel order and delays
        for (int n = 0; n < 40; n++) begin
            address = 8'(4 * random_range(2, 7));
            reg_write(address, random_word(), 4'(random_range(0, 15)));
            if (chance(50)) begin
                reg_expect(address, reg_model[address[7:2]], 32'hFFFF_FFFF, "random write");
            end
        end
        check_model("after random writes");

        // Read-only registers ignore writes
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_TILE_COUNT, 32'hFFFF_FFFF);
        reg_write(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
        reg_write(ADDR_RELAX_CYCLES, 32'hFFFF_FFFF);
        reg_write(ADDR_ITER_CYCLES, 32'hFFFF_FFFF);
        reg_write(ADDR_STATUS, BUSY);
        for (int i = 8; i < REGISTERS; i++) begin
            reg_expect(8'(4 * i), 32'h0, 32'hFFFF_FFFF, "read-only after write");
        end
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after write");

        // SLVERR above 0x2C, and address bits 1:0 ignored
        reg_read(8'h30, data);
        reg_read(8'h34, data);
        reg_read(8'h80, data);
        reg_read(8'hFC, data);
        reg_write(8'h30, 32'hFFFF_FFFF);
        reg_write(8'hFC, 32'hFFFF_FFFF);
        check_model("after SLVERR writes");
        reg_expect(8'h01, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x01");
        reg_expect(8'h2F, 32'h0, 32'hFFFF_FFFF, "ITER_CYCLES at 0x2F");
        reg_write(8'h0E, 32'h0000_0042);
        reg_expect(ADDR_RELAX_GAIN, 32'h42, 32'hFFFF_FFFF, "RELAX_GAIN written at 0x0E");

        // The next write waits for the response of the one before.
        axil_random = 1'b0;
        axil_tick();
        axil_awvalid = 1'b1;
        axil_awaddr  = ADDR_PHASE_GAIN;
        axil_wvalid  = 1'b1;
        axil_wdata   = 32'h0000_1111;
        axil_wstrb   = 4'hF;
        axil_bready  = 1'b0;
        write_active = 1'b1;
        start        = axil_cycle;
        index        = 0;
        while ((axil_awvalid || axil_wvalid) && axil_cycle - start < AXIL_TIMEOUT) begin
            if (axil_awvalid && axil_awready) index = index | 1;
            if (axil_wvalid && axil_wready)   index = index | 2;
            axil_tick();
            if (index[0]) axil_awvalid = 1'b0;
            if (index[1]) axil_wvalid  = 1'b0;
        end
        axil_awvalid = 1'b1;
        axil_awaddr  = ADDR_PHASE_GAIN;
        axil_wvalid  = 1'b1;
        axil_wdata   = 32'h0000_2222;
        for (int n = 0; n < 12; n++) begin
            if (axil_awready || axil_wready) begin
                fail("a second write was accepted before the first response was taken");
            end
            axil_tick();
        end
        if (!axil_bvalid) fail("no response to the first of two writes");
        axil_bready = 1'b1;
        axil_tick();
        axil_bready = 1'b0;
        start = axil_cycle;
        index = 0;
        while (index != 3 && axil_cycle - start < AXIL_TIMEOUT) begin
            if (axil_awvalid && axil_awready) index = index | 1;
            if (axil_wvalid && axil_wready)   index = index | 2;
            axil_tick();
            if (index[0]) axil_awvalid = 1'b0;
            if (index[1]) axil_wvalid  = 1'b0;
        end
        while (!axil_bvalid && axil_cycle - start < AXIL_TIMEOUT) axil_tick();
        if (axil_bresp !== OKAY) fail("second write: bresp not OKAY");
        axil_bready = 1'b1;
        axil_tick();
        axil_bready  = 1'b0;
        write_active = 1'b0;
        reg_model[4] = 32'h0000_2222;
        check_model("after two queued writes");

        // A read and a write of one register in the same cycle
        axil_random = 1'b1;
        for (int n = 0; n < 6; n++) begin
            expected = reg_model[5];
            fork
                reg_write(ADDR_BLUR_C0, 32'(n * 291 + 7));
                begin
                    axil_read(ADDR_BLUR_C0, data, response, completed);
                    if (!completed || response !== OKAY) fail("read beside a write failed");
                end
            join
            if (data !== expected && data !== reg_model[5]) begin
                fail($sformatf("read beside a write: %08h is neither the old %08h nor the new %08h",
                               data, expected, reg_model[5]));
            end
        end

        // Defaults back for the tile
        for (int i = 2; i <= 7; i++) reg_write(8'(4 * i), reset_value(i));

        // Frame error, irq masked and unmasked
        frame_error_now();
        reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR | BUSY, "frame error");
        reg_expect(ADDR_FRAME_ERRORS, 32'd1, 32'hFFFF_FFFF, "one frame error");
        if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
        reg_write(ADDR_IRQ_ENABLE, 32'h1);
        axil_ticks(3);
        if (irq !== 1'b0) fail("irq high for FRAME_ERR with only TILE_DONE enabled");
        reg_write(ADDR_IRQ_ENABLE, 32'h2);
        expect_irq_by(last_b_edge + 2, 1'b1, "irq after enabling FRAME_ERR");
        clear_status(TILE_DONE);
        reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR | BUSY, "clear of a clear bit");
        if (irq !== 1'b1) fail("irq fell after clearing another bit");
        clear_status(FRAME_ERR);
        expect_irq_by(last_b_edge + 2, 1'b0, "irq after clearing FRAME_ERR");
        reg_expect(ADDR_STATUS, 32'h0, TILE_DONE | FRAME_ERR | BUSY, "FRAME_ERR cleared");
        reg_expect(ADDR_FRAME_ERRORS, 32'd1, 32'hFFFF_FFFF, "FRAME_ERRORS kept by the clear");

        // A tile: BUSY, TILE_DONE, TILE_COUNT and irq
        reg_write(ADDR_IRQ_ENABLE, 32'h1);
        load_case("smooth2", index);
        group = queue_tile(index, 8'h5A);
        wait_accepted(group, 0, "regs tile");
        reg_expect(ADDR_STATUS, BUSY, TILE_DONE | FRAME_ERR | BUSY, "BUSY during the tile");
        start = cycle;
        while (amp_tiles_done == 0 && cycle - start < TILE_TIMEOUT) begin
            if (irq !== 1'b0) begin
                fail("irq high before the tile finished");
                break;
            end
            tick();
        end
        // TILE_DONE follows the last amplitude beat and irq follows it by
        // one or two axil_clk cycles.
        wait_cycle(last_amp_edge[group % TRACKED] + 6);
        if (irq !== 1'b1) fail("irq not high within three axil_clk cycles of the last amplitude beat");
        reg_expect(ADDR_STATUS, TILE_DONE, TILE_DONE | FRAME_ERR | BUSY, "status after the tile");
        reg_expect(ADDR_TILE_COUNT, 32'd1, 32'hFFFF_FFFF, "TILE_COUNT after the tile");
        reg_read(ADDR_RELAX_CYCLES, data);
        reg_read(ADDR_ITER_CYCLES, expected);
        check_iteration_figures(data, expected, "regs tile");
        wait_drained("regs tile");

        // Each status bit clears alone.
        frame_error_now();
        reg_expect(ADDR_STATUS, TILE_DONE | FRAME_ERR, TILE_DONE | FRAME_ERR | BUSY, "both status bits");
        clear_status(FRAME_ERR);
        reg_expect(ADDR_STATUS, TILE_DONE, TILE_DONE | FRAME_ERR | BUSY, "FRAME_ERR cleared alone");
        if (irq !== 1'b1) fail("irq fell with TILE_DONE still set");
        frame_error_now();
        clear_status(TILE_DONE);
        expect_irq_by(last_b_edge + 2, 1'b0, "irq after clearing TILE_DONE");
        reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR | BUSY, "TILE_DONE cleared alone");
        reg_write(ADDR_IRQ_ENABLE, 32'h3);
        expect_irq_by(last_b_edge + 2, 1'b1, "irq after enabling both bits");
        clear_status(TILE_DONE | FRAME_ERR);
        expect_irq_by(last_b_edge + 2, 1'b0, "irq after clearing both bits");
        reg_expect(ADDR_STATUS, 32'h0, TILE_DONE | FRAME_ERR | BUSY, "both bits cleared");
        reg_expect(ADDR_TILE_COUNT, 32'd1, 32'hFFFF_FFFF, "TILE_COUNT kept by the clears");
        reg_expect(ADDR_FRAME_ERRORS, 32'd3, 32'hFFFF_FFFF, "FRAME_ERRORS after three errors");
    endtask

    // ========================================================================
    // Run: reset_core
    // ========================================================================

    task automatic run_reset_core();
        int          index;
        int          next;
        int          group;
        int          cut;
        int          phase_cut_count;
        int          amp_cut_count;
        longint      start;
        real         offsets [] = '{0.06, 0.31, 0.52, 0.77, 0.96};
        int          cut_from [] = '{100, 9600};
        int          cut_to   [] = '{8000, 12800};
        int          delay;

        // DR-5: core reset at beats 0, 200 and 511, with the source carrying on
        load_case("smooth1", index);
        reg_write(ADDR_RELAX_GAIN, 32'h55);
        group = queue_tile(index, 8'h01);
        wait_accepted(group, 0, "tile cut at beat 0");
        pulse_resets(1'b1, 1'b0, random_offset());
        reg_expect(ADDR_RELAX_GAIN, 32'h55, 32'hFFFF_FFFF, "configuration kept by a core reset");
        reg_write(ADDR_RELAX_GAIN, reset_value(3));

        load_case("smooth2", index);
        group = queue_tile(index, 8'h02);
        wait_accepted(group, 200, "tile cut at beat 200");
        pulse_resets(1'b1, 1'b0, random_offset());

        load_case("gradient", index);
        group = queue_tile(index, 8'h03);
        wait_accepted(group, TARGET_BEATS - 1, "tile cut at beat 511");
        pulse_resets(1'b1, 1'b0, random_offset());

        load_case("smooth3", index);
        group = queue_tile(index, 8'h04);
        wait_drained("tile after three cut tiles");
        if (amp_tiles_done != 1 || phase_tiles_done != 1) begin
            fail($sformatf("%0d phase and %0d amplitude tiles after three cut tiles, expected one each",
                           phase_tiles_done, amp_tiles_done));
        end

        // DR-4: reset at several points of a clock period while beats flow,
        // then a first beat in the first cycle after the rise
        load_case("noise", index);
        group = queue_tile(index, 8'h10);
        foreach (offsets[k]) begin
            wait_accepted(group, 100, "tile before a reset");
            next = group + 1;
            fork
                pulse_resets(1'b1, 1'b0, offsets[k] * period_ns);
                begin
                    @(core_rise);
                    source_drop();
                    group = queue_tile(index, 8'(8'h11 + k));
                end
            join
            if (group != next) fail("tile groups out of step");
        end
        wait_drained("tile after a reset in each part of the period");

        // DR-16: output tiles cut by the reset end without tlast, the next
        // carry the new tile number, and the status and counters clear.
        reg_write(ADDR_IRQ_ENABLE, 32'h3);
        frame_error_now();
        reg_expect(ADDR_STATUS, TILE_DONE | FRAME_ERR, TILE_DONE | FRAME_ERR, "status before the cut");
        load_case("gradient", index);
        phase_mode      = READY_UNTIL;
        phase_stop      = 100;
        phase_cut_count = phase_fragments;
        amp_cut_count   = amp_fragments;
        cut             = queue_tile(index, 8'h20);
        start           = cycle;
        while (amp_index < 300 && cycle - start < TILE_TIMEOUT) tick();
        if (phase_index != 100) fail($sformatf("phase stream at beat %0d, expected 100", phase_index));
        fork
            pulse_resets(1'b1, 1'b0, random_offset());
            begin
                @(core_rise);
                source_drop();
                load_case("smooth1", index);
                group = queue_tile(index, 8'h21);
            end
        join
        phase_mode = READY_HIGH;
        if (phase_fragments != phase_cut_count + 1 || amp_fragments != amp_cut_count + 1) begin
            fail("the reset did not cut both output tiles");
        end
        reg_expect(ADDR_STATUS, 32'h0, TILE_DONE | FRAME_ERR, "status after a core reset");
        reg_expect(ADDR_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, "TILE_COUNT after a core reset");
        reg_expect(ADDR_FRAME_ERRORS, 32'h0, 32'hFFFF_FFFF, "FRAME_ERRORS after a core reset");
        reg_expect(ADDR_RELAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "RELAX_CYCLES after a core reset");
        reg_expect(ADDR_ITER_CYCLES, 32'h0, 32'hFFFF_FFFF, "ITER_CYCLES after a core reset");
        reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE kept by a core reset");
        wait_drained("tile after cut outputs");

        // Core reset during the relaxation and during the forward model. The
        // relaxation takes 16 x 512 to 16 x 560 cycles after the load, and the
        // integration comes between it and the forward model. Each cut tile
        // is followed by one that must be exact.
        foreach (cut_from[k]) begin
            load_case("spot", index);
            write_config(index);
            group = queue_tile(index, 8'(8'h30 + k));
            wait_accepted(group, TARGET_BEATS - 1, "tile cut after its load");
            delay = random_range(cut_from[k], cut_to[k]);
            note($sformatf("core reset %0d cycles after the last target beat", delay));
            ticks(delay);
            pulse_resets(1'b1, 1'b0, random_offset());
            reg_expect(ADDR_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, "TILE_COUNT after a cut tile");

            load_case("gradient", index);
            write_config(index);
            group = queue_tile(index, 8'(8'h38 + k));
            wait_drained("tile after a reset in processing");
            reg_expect(ADDR_TILE_COUNT, 32'h1, 32'hFFFF_FFFF, "TILE_COUNT after the next tile");
        end
    endtask

    // ========================================================================
    // Run: reset_axil
    // ========================================================================

    // STATUS after a reset of the AXI4-Lite domain alone may read as kept
    // (the bits live in the core) or as its reset value. A spurious clear
    // shows as FRAME_ERR gone with TILE_DONE still set.
    task automatic check_status_after_axil_reset(input string what,
                                                 input logic [31:0] tiles,
                                                 input logic [31:0] frame_errors);
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] count;
        reg_read(ADDR_STATUS, first);
        reg_read(ADDR_TILE_COUNT, count);
        if (count != tiles && count != 0) begin
            fail($sformatf("%s: TILE_COUNT %0d after the reset, expected %0d or zero", what,
                           count, tiles));
        end
        reg_read(ADDR_FRAME_ERRORS, count);
        if (count != frame_errors && count != 0) begin
            fail($sformatf("%s: FRAME_ERRORS %0d after the reset, expected %0d or zero", what,
                           count, frame_errors));
        end
        axil_ticks(20);
        reg_read(ADDR_STATUS, second);
        if ((first & 32'h3) != 32'h3 && (first & 32'h3) != 32'h0) begin
            fail($sformatf("%s: STATUS %08h after the reset, expected both bits kept or both cleared",
                           what, first));
        end
        if ((second & 32'h3) != (first & 32'h3)) begin
            fail($sformatf("%s: STATUS moved from %08h to %08h after the reset", what, first,
                           second));
        end
        note($sformatf("%s: STATUS %08h after the reset", what, first));
    endtask

    task automatic hammer_reads(input int count);
        logic [31:0] data;
        logic [1:0]  response;
        bit          completed;
        repeat (count) begin
            axil_read(ADDR_ID, data, response, completed);
            if (completed && (data !== ID_VALUE || response !== OKAY)) begin
                fail($sformatf("ID read %08h rresp %0b around a reset", data, response));
            end
        end
    endtask

    // Drives the raised address (and data) channels until taken.
    task automatic handshake_wait(input bit address_only);
        bit     address_taken;
        bit     data_taken;
        longint start;
        address_taken = 1'b0;
        data_taken    = address_only;
        start         = axil_cycle;
        while (!(address_taken && data_taken) && axil_cycle - start < AXIL_TIMEOUT) begin
            if (axil_awvalid && axil_awready) address_taken = 1'b1;
            if (axil_wvalid && axil_wready)   data_taken    = 1'b1;
            axil_tick();
            if (address_taken) axil_awvalid = 1'b0;
            if (data_taken)    axil_wvalid  = 1'b0;
        end
        if (!(address_taken && data_taken)) fail("write channels never taken");
    endtask

    task automatic run_reset_axil();
        int          index;
        int          group;
        logic [31:0] data;
        logic [1:0]  response;
        bit          completed;
        longint      start;
        logic [31:0] tiles_before;
        logic [31:0] errors_before;
        real         offsets [] = '{0.08, 0.45, 0.93, 1.27, 1.71};

        // Register reset alone in mid-transaction, while the tile keeps its
        // captured configuration
        load_case("gains1", index);
        write_config(index);
        reg_write(ADDR_IRQ_ENABLE, 32'h3);
        group = queue_tile(index, 8'h71);
        wait_accepted(group, 0, "tile before the register reset");
        ticks(200);

        // Address taken, data not yet sent
        axil_tick();
        write_active = 1'b1;
        axil_awvalid = 1'b1;
        axil_awaddr  = ADDR_BLUR_C1;
        handshake_wait(1'b1);
        pulse_resets(1'b0, 1'b1, random_offset());
        write_active = 1'b0;
        axil_ticks(10);
        check_model("after a reset with a write address taken");
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a register reset");

        // Response waiting for axil_bready
        axil_tick();
        write_active = 1'b1;
        axil_awvalid = 1'b1;
        axil_awaddr  = ADDR_BLUR_C1;
        axil_wvalid  = 1'b1;
        axil_wdata   = 32'h0000_0123;
        axil_wstrb   = 4'hF;
        handshake_wait(1'b0);
        start = axil_cycle;
        while (!axil_bvalid && axil_cycle - start < AXIL_TIMEOUT) axil_tick();
        if (!axil_bvalid) fail("no write response before the register reset");
        pulse_resets(1'b0, 1'b1, random_offset());
        write_active = 1'b0;
        axil_ticks(10);
        check_model("after a reset with a response waiting");

        // DR-4: reset at several points of the axil_clk period while reads
        // are presented, then a read in the first cycle after the rise
        foreach (offsets[k]) begin
            fork
                pulse_resets(1'b0, 1'b1, offsets[k] * period_ns);
                hammer_reads(14);
            join
            fork
                begin
                    pulse_resets(1'b0, 1'b1, random_offset());
                end
                begin
                    @(axil_rise);
                    axil_read(ADDR_ID, data, response, completed);
                    if (!completed || data !== ID_VALUE || response !== OKAY) begin
                        fail("read in the first cycle after the register reset");
                    end
                end
            join
        end
        wait_drained("tile across register resets");

        // DR-1: register reset alone after an odd and an even number of
        // clears, with a status bit set and an access right after the rise.
        // A tile between the two sets TILE_DONE again.
        for (int clears = 1; clears <= 2; clears++) begin
            if (clears == 2) begin
                load_case("smooth2", index);
                write_config(index);
                group = queue_tile(index, 8'h72);
                wait_drained("tile after register resets");
            end
            frame_error_now();
            for (int n = 0; n < clears; n++) clear_status(FRAME_ERR);
            reg_expect(ADDR_STATUS, TILE_DONE, TILE_DONE | FRAME_ERR, "after the clears");
            frame_error_now();
            reg_expect(ADDR_STATUS, TILE_DONE | FRAME_ERR, TILE_DONE | FRAME_ERR,
                       "before the register reset");
            reg_read(ADDR_TILE_COUNT, tiles_before);
            reg_read(ADDR_FRAME_ERRORS, errors_before);
            fork
                pulse_resets(1'b0, 1'b1, random_offset());
                begin
                    @(axil_rise);
                    check_status_after_axil_reset($sformatf("register reset after %0d clears",
                                                            clears), tiles_before, errors_before);
                end
            join
            frame_error_now();
            reg_expect(ADDR_STATUS, FRAME_ERR, FRAME_ERR, "FRAME_ERR after the register reset");
            clear_status(FRAME_ERR);
            reg_expect(ADDR_STATUS, 32'h0, FRAME_ERR, "clear after the register reset");
        end

        // DR-1: core reset alone after an odd and an even number of clears,
        // and a clear written while the core is in reset
        for (int clears = 1; clears <= 2; clears++) begin
            frame_error_now();
            for (int n = 0; n < clears; n++) clear_status(FRAME_ERR);
            frame_error_now();
            fork
                pulse_resets(1'b1, 1'b0, random_offset(), 40);
                begin
                    @(negedge rst_n);
                    axil_ticks(6);
                    clear_status(FRAME_ERR);
                end
                begin
                    @(core_rise);
                    group = queue_broken(0, 8'h00, 1, 1'b1);
                end
            join
            wait_accepted(group, 0, "malformed beat after the core reset");
            ticks(8);
            reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR,
                       $sformatf("core reset after %0d clears", clears));
            ticks(40);
            reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR,
                       "FRAME_ERR still set later");
            clear_status(FRAME_ERR);
            reg_expect(ADDR_STATUS, 32'h0, FRAME_ERR, "clear after the core reset");
        end
    endtask

    // ========================================================================
    // Run: reset_both
    // ========================================================================

    task automatic after_both_resets(input string what);
        for (int i = 0; i < REGISTERS; i++) begin
            reg_expect(8'(4 * i), reset_value(i), (i == 1) ? (TILE_DONE | FRAME_ERR) : 32'hFFFF_FFFF,
                       what);
        end
        if (irq !== 1'b0) fail({what, ": irq high"});
    endtask

    // The run with seed 2 is given +verilator+rand+reset+2, so that the
    // block also starts from random register and memory contents.
    task automatic run_reset_both();
        string       names [] = '{"smooth1", "smooth2", "smooth3", "gradient", "noise", "mixed"};
        int          index;
        int          group;
        int          delay;
        longint      start;
        longint      handshake;
        logic [1:0]  response;
        bit          completed;

        // Both resets at their minimum length from a random point of traffic
        load_case(names[random_range(0, names.size() - 1)], index);
        group = queue_tile(index, 8'(random_word()));
        wait_accepted(group, 0, "tile before both resets");
        delay = random_range(0, 12000);
        note($sformatf("both resets %0d cycles into the tile", delay));
        ticks(delay);
        pulse_resets(1'b1, 1'b1, random_offset());
        after_both_resets("after both resets");
        load_case(names[random_range(0, names.size() - 1)], index);
        group = queue_tile(index, 8'(random_word()));
        wait_drained("tile after both resets");

        // Both resets in each core cycle of a status clear crossing to the
        // core. The first clear measures where the write handshake falls.
        reg_write(ADDR_IRQ_ENABLE, 32'h2);
        frame_error_now();
        axil_tick();
        start = cycle;
        clear_status(FRAME_ERR);
        handshake = 2 * last_w_edge - 2 * axil_cycle + cycle - start;
        for (int k = -2; k <= 8; k++) begin
            frame_error_now();
            reg_write(ADDR_IRQ_ENABLE, 32'h2);
            axil_tick();
            start = cycle;
            fork
                axil_write(ADDR_STATUS, FRAME_ERR, 4'hF, response, completed);
                begin
                    wait_cycle(start + handshake + k - 1);
                    @(posedge clk);
                    #(period_ns * random_range(5, 95) / 100.0);
                    resets_from_now(1'b1, 1'b1);
                end
            join
            after_both_resets($sformatf("both resets at %0d cycles from the clear", k));
            frame_error_now();
            reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR, "FRAME_ERR after both resets");
            ticks(30);
            reg_expect(ADDR_STATUS, FRAME_ERR, TILE_DONE | FRAME_ERR, "FRAME_ERR still set");
            clear_status(FRAME_ERR);
            reg_expect(ADDR_STATUS, 32'h0, TILE_DONE | FRAME_ERR, "clear after both resets");
        end

        load_case(names[random_range(0, names.size() - 1)], index);
        group = queue_tile(index, 8'(random_word()));
        wait_drained("tile after the clear sweep");
    endtask

    // ========================================================================
    // Run: framing
    // ========================================================================

    // Reads STATUS until the amplitude tile of the group has finished. BUSY
    // must be high in every read that completes before that tile's last
    // amplitude beat is accepted, and low a few cycles after it.
    task automatic expect_busy_through(input int group, input logic [31:0] after,
                                       input string what);
        logic [31:0] data;
        int          done_before;
        int          reads;
        int          low;
        longint      start;

        done_before = amp_tiles_done;
        reads       = 0;
        low         = 0;
        start       = cycle;
        while (amp_tiles_done == done_before && cycle - start < 2 * TILE_TIMEOUT) begin
            reg_read(ADDR_STATUS, data);
            if (amp_tiles_done == done_before) begin
                reads = reads + 1;
                if (data[8] !== 1'b1) begin
                    low = low + 1;
                    if (low == 1) begin
                        fail($sformatf("%s: STATUS %08h before the last amplitude beat", what,
                                       data));
                    end
                end
            end
        end
        note($sformatf("%s: %0d STATUS reads during the tile, %0d with BUSY low", what, reads, low));
        if (reads < 100) fail($sformatf("%s: only %0d STATUS reads during the tile", what, reads));
        if (low > 0) fail($sformatf("%s: BUSY low in %0d of %0d reads during the tile", what, low, reads));

        wait_cycle(last_amp_edge[group % TRACKED] + 8);
        reg_expect(ADDR_STATUS, after, 32'hFFFF_FFFF, {what, ", after the last amplitude beat"});
    endtask

    task automatic run_framing();
        int     index;
        int     group;
        int     errors_seen;
        longint beat_edge;
        int     offsets [] = '{10, 100, 1000, 5000, 10000, 20000};

        load_case("mixed", index);

        // A one-beat tile on an idle block is discarded, and BUSY must fall
        // with the discard because no amplitude beat will follow.
        group = queue_broken(index, 8'h07, 1, 1'b1);
        wait_accepted(group, 0, "one-beat tile");
        beat_edge = taken_edge;
        foreach (offsets[k]) begin
            wait_cycle(beat_edge + offsets[k]);
            reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF,
                       $sformatf("one-beat tile, read from %0d cycles after its beat", offsets[k]));
        end
        reg_expect(ADDR_FRAME_ERRORS, 32'd1, 32'hFFFF_FFFF, "one-beat tile");
        clear_status(FRAME_ERR);

        // Junk outside a tile is discarded without an error.
        group = queue_junk(40);
        wait_accepted(group, 39, "junk beats");
        ticks(8);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "junk outside a tile");
        reg_expect(ADDR_FRAME_ERRORS, 32'd1, 32'hFFFF_FFFF, "junk outside a tile");

        // DR-5: early tlast
        group = queue_broken(index, 8'h30, 101, 1'b1);
        group = queue_junk(30);
        wait_accepted(group, 29, "early tlast");
        ticks(8);
        reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF, "early tlast");
        reg_expect(ADDR_FRAME_ERRORS, 32'd2, 32'hFFFF_FFFF, "early tlast");
        clear_status(FRAME_ERR);

        // Beat 511 without tlast
        group = queue_broken(index, 8'h31, TARGET_BEATS, 1'b0);
        group = queue_junk(5);
        wait_accepted(group, 4, "beat 511 without tlast");
        ticks(8);
        reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF, "beat 511 without tlast");
        reg_expect(ADDR_FRAME_ERRORS, 32'd3, 32'hFFFF_FFFF, "beat 511 without tlast");
        clear_status(FRAME_ERR);

        // tlast on the first beat, after other discarded tiles
        frame_error_now();
        reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF, "tlast on the first beat");
        reg_expect(ADDR_FRAME_ERRORS, 32'd4, 32'hFFFF_FFFF, "tlast on the first beat");
        clear_status(FRAME_ERR);

        // A first beat with tlast cuts a tile and is discarded itself, so
        // two tiles are counted and no tile is left in flight.
        group = queue_broken(index, 8'h35, 300, 1'b0);
        group = queue_broken(index, 8'h36, 1, 1'b1);
        wait_accepted(group, 0, "one-beat tile cutting another");
        ticks(8);
        reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF, "one-beat tile cutting another");
        reg_expect(ADDR_FRAME_ERRORS, 32'd6, 32'hFFFF_FFFF, "one-beat tile cutting another");
        ticks(1000);
        reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF, "one-beat tile cutting another, later");
        clear_status(FRAME_ERR);

        // A good tile right behind a one-beat tile keeps BUSY high until
        // its last amplitude beat.
        group = queue_broken(index, 8'h37, 1, 1'b1);
        group = queue_tile(index, 8'h38);
        wait_accepted(group, 0, "tile behind a one-beat tile");
        ticks(8);
        reg_expect(ADDR_FRAME_ERRORS, 32'd7, 32'hFFFF_FFFF, "tile behind a one-beat tile");
        expect_busy_through(group, TILE_DONE | FRAME_ERR, "tile behind a one-beat tile");
        wait_drained("tile behind a one-beat tile");
        reg_expect(ADDR_TILE_COUNT, 32'd1, 32'hFFFF_FFFF, "tile behind a one-beat tile");
        clear_status(TILE_DONE | FRAME_ERR);

        // First beats back to back, each cutting the one before, until the
        // counter saturates
        group = queue_junk(65535 - 7 + 3, 1'b1);
        group = queue_broken(index, 8'h32, 2, 1'b1, 1'b0);
        wait_accepted(group, 1, "burst of first beats", 80000);
        ticks(8);
        reg_expect(ADDR_STATUS, FRAME_ERR, 32'hFFFF_FFFF, "burst of first beats");
        reg_expect(ADDR_FRAME_ERRORS, 32'hFFFF, 32'hFFFF_FFFF, "saturated FRAME_ERRORS");

        // A new first beat cuts a tile and starts its own, and BUSY stays
        // high until that tile's last amplitude beat.
        clear_status(FRAME_ERR);
        group = queue_broken(index, 8'h33, 300, 1'b0);
        group = queue_tile(index, 8'h34);
        wait_accepted(group, 0, "tile that cut another");
        ticks(8);
        reg_expect(ADDR_STATUS, FRAME_ERR | BUSY, 32'hFFFF_FFFF, "tile that cut another");
        expect_busy_through(group, TILE_DONE | FRAME_ERR, "tile that cut another");
        wait_drained("tile that cut another");
        reg_expect(ADDR_STATUS, FRAME_ERR | TILE_DONE, 32'hFFFF_FFFF, "tile cut by a first beat");
        reg_expect(ADDR_FRAME_ERRORS, 32'hFFFF, 32'hFFFF_FFFF, "FRAME_ERRORS stays saturated");
        reg_expect(ADDR_TILE_COUNT, 32'd2, 32'hFFFF_FFFF, "two good tiles");
    endtask

    // ========================================================================
    // Run: extremes
    // ========================================================================

    // DR-10: bright, black and mixed tiles
    // DR-14: the uniform tile, whose field equals its target
    task automatic run_extremes();
        string names [] = '{"bright", "black", "mixed", "uniform"};
        int    index;
        int    group;
        stream_cases(names, 8'hFE);
        load_case("uniform", index);
        if (!case_flat[index] || !case_unity[index]) begin
            fail("the uniform case is not flat with unit blur gain");
        end

        // Highlight tile at the reset RELAX_GAIN
        group = next_group - 1;
        load_case("highlight", index);
        wait_accepted(group, 0, "configuration capture", names.size() * TILE_TIMEOUT);
        ticks(2);
        write_config(index);
        group = queue_tile(index, 8'h07);

        wait_drained("extreme tiles");
        check_tile_timing(next_group - names.size() - 1, next_group - 1, "extreme tiles");
        reg_expect(ADDR_TILE_COUNT, names.size() + 1, 32'hFFFF_FFFF, "extreme tiles");
    endtask

    // ========================================================================
    // Run: config
    // ========================================================================

    // DR-12: the straddle tile, with gains written during the tile before
    task automatic run_config();
        string names [] = '{"gains1", "gains2", "straddle", "smooth2"};
        axil_random = 1'b1;
        stream_cases(names, 8'h40);
        wait_drained("configured tiles");
        check_tile_timing(next_group - names.size(), next_group - 1, "configured tiles");
        reg_expect(ADDR_TILE_COUNT, names.size(), 32'hFFFF_FFFF, "configured tiles");
    endtask

    // ========================================================================
    // Run: power_up
    // ========================================================================

    // The run is given +verilator+rand+reset+2, so every register and memory
    // of the block starts from a random value. Both resets are held for
    // their minimum length from time zero.
    task automatic run_power_up();
        string names [] = '{"uniform", "smooth1"};
        after_both_resets("after the first resets");
        stream_cases(names, 8'h60);
        wait_drained("tiles after the first resets");
        check_tile_timing(next_group - names.size(), next_group - 1, "tiles after the first resets");
        reg_expect(ADDR_TILE_COUNT, names.size(), 32'hFFFF_FFFF, "tiles after the first resets");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    longint watchdog_limit = 0;

    initial begin
        wait (watchdog_limit > 0);
        wait_cycle(watchdog_limit);
        $display("ERROR cycle %0d: watchdog in %s", cycle, test_name);
        $display("BENCH FAIL: watchdog at %0d cycles", cycle);
        $finish;
    end

    initial begin
        longint limit;

        errors          = 0;
        watchdog_limit  = 0;
        cycle           = 0;
        axil_cycle      = 0;
        case_count      = 0;
        next_group      = 0;
        taken_group     = -1;
        taken_index     = 0;
        taken_edge      = 0;
        tiles_expected  = 0;
        bench_live      = 1'b0;
        core_disturbed  = 1'b0;
        axil_disturbed  = 1'b0;
        core_epoch      = 0;
        axil_epoch      = 0;
        core_idle_from  = 64'h7FFF_FFFF_FFFF_FFFF;
        core_idle_to    = 0;
        axil_idle_from  = 64'h7FFF_FFFF_FFFF_FFFF;
        axil_idle_to    = 0;
        source_taken    = 1'b0;
        source_gap_loaded = 1'b0;
        source_gap      = 0;
        source_tile_open = 1'b0;
        phase_mode      = READY_HIGH;
        amp_mode        = READY_HIGH;
        phase_percent   = 100;
        amp_percent     = 100;
        phase_stop      = 0;
        amp_stop        = 0;
        phase_pause     = 0;
        amp_pause       = 0;
        phase_index     = 0;
        amp_index       = 0;
        phase_waiting   = 1'b0;
        amp_waiting     = 1'b0;
        phase_tiles_done = 0;
        amp_tiles_done  = 0;
        phase_fragments = 0;
        amp_fragments   = 0;
        phase_beats_taken = 0;
        amp_beats_taken = 0;
        target_beats_taken = 0;
        axil_random     = 1'b0;
        write_active    = 1'b0;
        read_active     = 1'b0;
        b_waiting       = 1'b0;
        r_waiting       = 1'b0;
        last_b_edge     = 0;
        last_w_edge     = 0;
        foreach (first_target_edge[i]) begin
            first_target_edge[i] = 0;
            last_target_edge[i]  = 0;
            first_phase_edge[i]  = 0;
            last_phase_edge[i]   = 0;
            first_amp_edge[i]    = 0;
            last_amp_edge[i]     = 0;
        end
        model_reset();

        rst_n        = 1'b0;
        axil_rst_n   = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;
        axil_awaddr  = '0;
        axil_awvalid = 1'b0;
        axil_wdata   = '0;
        axil_wstrb   = '0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b0;
        axil_araddr  = '0;
        axil_arvalid = 1'b0;
        axil_rready  = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        if (random_state == 0) random_state = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            $display("BENCH FAIL: no +period_ns");
            $finish;
        end
        clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        clk_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
        quarter_ns  = $floor(period_ns * 250.0 + 0.5) / 1000.0;
        $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

        case (test_name)
            "workload":     limit = 100000;
            "backpressure": limit = 160000;
            "regs":         limit = 40000;
            "reset_core":   limit = 200000;
            "reset_axil":   limit = 60000;
            "reset_both":   limit = 60000;
            "framing":      limit = 150000;
            "extremes":     limit = 100000;
            "config":       limit = 100000;
            "power_up":     limit = 36000;
            default: begin
                $display("BENCH FAIL: unknown test %s", test_name);
                $finish;
            end
        endcase

        // Both resets from time zero, so that nothing is judged before
        // the first reset has acted. In the power_up run the core reset is
        // released after its minimum length.
        clocks_on      = 1'b1;
        core_idle_from = 2;
        core_idle_to   = (test_name == "power_up") ? MIN_RESET + 1 : 8;
        axil_idle_from = 2;
        axil_idle_to   = 4;
        if (test_name == "power_up") begin
            #(MIN_RESET * period_ns + quarter_ns);
            rst_n = 1'b1;
            #(MIN_RESET * period_ns);
        end else begin
            #(8 * period_ns + quarter_ns);
            rst_n = 1'b1;
        end
        axil_rst_n = 1'b1;
        wait_cycle(12);
        bench_live = 1'b1;

        watchdog_limit = limit;
        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "regs":         run_regs();
            "reset_core":   run_reset_core();
            "reset_axil":   run_reset_axil();
            "reset_both":   run_reset_both();
            "framing":      run_framing();
            "extremes":     run_extremes();
            "config":       run_config();
            "power_up":     run_power_up();
            default:        ;
        endcase

        wait_drained("end of run");
        if (phase_expect.size() != 0 || amp_expect.size() != 0) begin
            fail("tiles still expected at the end");
        end
        $display("%0d target beats, %0d phase and %0d amplitude tiles, %0d and %0d fragments, %0d cycles",
                 target_beats_taken, phase_tiles_done, amp_tiles_done, phase_fragments,
                 amp_fragments, cycle);
        if (errors == 0 && phase_tiles_done + amp_tiles_done > 0) begin
            $display("BENCH PASS");
        end else if (errors == 0) begin
            $display("BENCH FAIL: no tile was checked");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
