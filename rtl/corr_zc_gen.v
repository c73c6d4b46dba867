// ----------------------------------------------------------------------------
// corr_zc_gen.v  Zadoff-Chu reference by modulo-139 phase recursion
// ----------------------------------------------------------------------------

module corr_zc_gen (
    input  wire        clk,

    input  wire        start,
    input  wire [7:0]  root,

    output reg  [11:0] ref_real,
    output reg  [11:0] ref_imag
);

`include "corr_zc_table.vh"

    localparam [9:0] LENGTH        = 10'd139;
    localparam [9:0] DOUBLE_LENGTH = 10'd278;

    // ------------------------------------------------------------------------
    // Root modulo 139
    // ------------------------------------------------------------------------

    // Each modulo step keeps its operand minus 139 beside it, so that the
    // wrapped and unwrapped sums are formed side by side and one adder
    // delay sets the cycle.
    wire [9:0] root_wide;
    wire [9:0] root_minus;
    wire [9:0] root_minus_twice;
    wire       root_large;
    wire [9:0] reduced;
    wire [9:0] reduced_minus;

    assign root_wide        = {2'b00, root};
    assign root_minus       = root_wide - LENGTH;
    assign root_minus_twice = root_wide - DOUBLE_LENGTH;
    assign root_large       = ~root_minus[9];
    assign reduced          = root_large ? root_minus : root_wide;
    assign reduced_minus    = root_large ? root_minus_twice : root_minus;

    // ------------------------------------------------------------------------
    // Phase recursion
    // ------------------------------------------------------------------------

    // p(k+1) = p(k) + d(k) and d(k+1) = d(k) + u, both modulo 139.
    reg  [9:0] root_held;
    reg  [9:0] root_held_minus;
    reg  [7:0] phase;
    reg  [9:0] step;
    reg  [9:0] step_minus;

    wire [9:0] phase_sum;
    wire [9:0] phase_wrapped;
    wire [9:0] step_sum;
    wire [9:0] step_wrapped;
    wire [9:0] step_wrapped_minus;

    assign phase_sum          = {2'b00, phase} + step;
    assign phase_wrapped      = {2'b00, phase} + step_minus;
    assign step_sum           = step + root_held;
    assign step_wrapped       = step + root_held_minus;
    assign step_wrapped_minus = step_minus + root_held_minus;

    always @(posedge clk) begin
        if (start) begin
            root_held       <= reduced;
            root_held_minus <= reduced_minus;
            phase           <= 8'd0;
            step            <= reduced;
            step_minus      <= reduced_minus;
        end else begin
            phase <= phase_wrapped[9] ? phase_sum[7:0] : phase_wrapped[7:0];
            if (step_wrapped[9]) begin
                step       <= step_sum;
                step_minus <= step_wrapped;
            end else begin
                step       <= step_wrapped;
                step_minus <= step_wrapped_minus;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table lookup
    // ------------------------------------------------------------------------

    wire [11:0] cosine_value;
    wire [11:0] sine_value;

    assign cosine_value = zc_cosine(phase);
    assign sine_value   = zc_sine(phase);

    always @(posedge clk) begin
        ref_real <= cosine_value;
        ref_imag <= 12'd0 - sine_value;
    end

endmodule
