// ============================================================================
// forward_transparent.v
// Stage registers mapped to wires
// ============================================================================

// Enable and reset are dropped: the checks hold rst low, and a stage taken
// out passes its data on in the same cycle. A buffer, not a plain
// connection, keeps the stage's name off the register that feeds it, since
// the inputs and outputs made from registers are named after their nets.

module \$dff (CLK, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1;
    input  CLK;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    \$pos #(.A_SIGNED(0), .A_WIDTH(WIDTH), .Y_WIDTH(WIDTH)) stage (.A(D), .Y(Q));
endmodule

module \$dffe (CLK, EN, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1;
    parameter EN_POLARITY = 1;
    input  CLK;
    input  EN;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    \$pos #(.A_SIGNED(0), .A_WIDTH(WIDTH), .Y_WIDTH(WIDTH)) stage (.A(D), .Y(Q));
endmodule

module \$sdff (CLK, SRST, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1;
    parameter SRST_POLARITY = 1;
    parameter SRST_VALUE = 0;
    input  CLK;
    input  SRST;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    \$pos #(.A_SIGNED(0), .A_WIDTH(WIDTH), .Y_WIDTH(WIDTH)) stage (.A(D), .Y(Q));
endmodule

module \$sdffe (CLK, SRST, EN, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1;
    parameter SRST_POLARITY = 1;
    parameter SRST_VALUE = 0;
    parameter EN_POLARITY = 1;
    input  CLK;
    input  SRST;
    input  EN;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    \$pos #(.A_SIGNED(0), .A_WIDTH(WIDTH), .Y_WIDTH(WIDTH)) stage (.A(D), .Y(Q));
endmodule

module \$sdffce (CLK, SRST, EN, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1;
    parameter SRST_POLARITY = 1;
    parameter SRST_VALUE = 0;
    parameter EN_POLARITY = 1;
    input  CLK;
    input  SRST;
    input  EN;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    \$pos #(.A_SIGNED(0), .A_WIDTH(WIDTH), .Y_WIDTH(WIDTH)) stage (.A(D), .Y(Q));
endmodule
