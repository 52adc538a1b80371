// ============================================================================
// lane_slice.sv
// Lane 1 error line, survivor 22
// ============================================================================

// Control, error line and update inputs of lss_lane.sv for lane 1 of 2. The
// mutant error may differ from the original in every slot whose stage 7 was
// not an update pass (22: rest_row stuck at 0 in corner_e), which the four
// register stages from corner_e to error carry. Errors are one-bit words: the
// lane only moves them until the update, whose loop output is zero for an
// inactive vertex whatever its error (margin_low is forced to the most
// negative value).
module lane_slice (
    input logic gclk,
    input logic rst,
    input logic relax_start,
    input logic error_next,
    input logic error_other,
    input logic link_error_in
);
    localparam int LANES = 2;
    localparam int LANE = 1;
    localparam int ROWS = 32 / LANES;
    localparam int ROW_BITS = $clog2(ROWS);

    typedef struct packed {
        logic                prologue;
        logic                run;
        logic                drain;
        logic                first_iteration;
        logic                last_iteration;
        logic [ROW_BITS-1:0] row;
        logic [4:0]          column;
    } control_t;

    localparam control_t IDLE  = '0;
    // prologue, first_iteration, row 0, column 1
    localparam control_t START = {1'b1, 1'b0, 1'b0, 1'b1, 1'b0, ROW_BITS'(0), 5'd1};

    control_t   master;
    control_t   master_now;
    control_t   master_next;
    logic [3:0] iteration;
    logic [3:0] iteration_now;
    logic [3:0] iteration_next;

    assign master_now    = relax_start ? START : master;
    assign iteration_now = relax_start ? 4'd0 : iteration;

    always_comb begin
        master_next        = master_now;
        iteration_next     = iteration_now;
        master_next.column = master_now.column + 5'd1;
        if (master_now.column == 5'd31) begin
            if (master_now.prologue) begin
                master_next.prologue = 1'b0;
                master_next.run      = 1'b1;
            end else if (master_now.run) begin
                master_next.row = master_now.row + 1'b1;
                if (master_now.row == ROW_BITS'(ROWS - 1)) begin
                    iteration_next              = iteration_now + 4'd1;
                    master_next.first_iteration = 1'b0;
                    master_next.last_iteration  = iteration_now == 4'd14;
                    if (master_now.last_iteration) begin
                        master_next.run   = 1'b0;
                        master_next.drain = 1'b1;
                    end
                end
            end else begin
                master_next = IDLE;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            master    <= IDLE;
            iteration <= 4'd0;
        end else if (master_now.prologue || master_now.run || master_now.drain) begin
            master    <= master_next;
            iteration <= iteration_next;
        end else begin
            master    <= IDLE;
        end
    end

    control_t [13:1] stage;

    always_ff @(posedge gclk) begin
        if (rst) begin
            stage[1] <= IDLE;
        end else begin
            stage[1] <= master_now;
        end
        for (int j = 2; j <= 13; j++) begin
            if (rst || relax_start) begin
                stage[j] <= IDLE;
            end else begin
                stage[j] <= stage[j-1];
            end
        end
    end

    // corner_e differs only with rest_row set and edge_column clear
    logic       corner_differs;
    logic [3:1] differs;
    logic       error;
    logic       error_m;

    assign corner_differs = !stage[7].run && stage[7].column != 5'd31;

    always_ff @(posedge gclk) begin
        differs <= {differs[2:1], corner_differs};
        error   <= error_next;
        error_m <= differs[3] ? error_other : error_next;
    end

    logic [32:0] error_line;
    logic [32:0] error_line_m;
    logic        first_pass_link;

    assign first_pass_link = stage[10].run && stage[10].row == '0;

    always_ff @(posedge gclk) begin
        error_line[30:0]   <= {error_line[29:0], error};
        error_line[31]     <= first_pass_link ? link_error_in : error_line[30];
        error_line[32]     <= error_line[31];
        error_line_m[30:0] <= {error_line_m[29:0], error_m};
        error_line_m[31]   <= first_pass_link ? link_error_in : error_line_m[30];
        error_line_m[32]   <= error_line_m[31];
    end

    logic seen_reset;
    initial seen_reset = 1'b0;

    always_ff @(posedge gclk) begin
        seen_reset <= seen_reset | rst;
    end

    // Update inputs of an active vertex; left terms are masked in column 0
    always_comb begin
        if (seen_reset && stage[11].run) begin
            assert (error_m == error);
            assert (error_line_m[31] == error_line[31]);
            if (stage[11].column != 5'd0) begin
                assert (error_line_m[0] == error_line[0]);
                assert (error_line_m[32] == error_line[32]);
            end
        end
    end
endmodule
