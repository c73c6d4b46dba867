// ----------------------------------------------------------------------------
// corr_idft_twiddle.v  Pipelined twiddle multiplier of the IDFT
// ----------------------------------------------------------------------------

module corr_idft_twiddle #(
    parameter WIDTH       = 14,
    parameter POINTS_BITS = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    input  wire             in_first,
    input  wire             in_first_early,
    input  wire [WIDTH-1:0] in_real,
    input  wire [WIDTH-1:0] in_imag,

    output reg              out_valid,
    output reg              out_first,
    output wire             out_first_early,
    output reg  [WIDTH-1:0] out_real,
    output reg  [WIDTH-1:0] out_imag
);

`include "corr_twiddle_table.vh"

    localparam QUARTER_BITS = POINTS_BITS - 2;
    localparam LOW          = WIDTH / 2;
    localparam HIGH         = WIDTH - LOW;
    localparam SUM          = 2 * WIDTH + 2;

    // ------------------------------------------------------------------------
    // Input position
    // ------------------------------------------------------------------------

    reg  [POINTS_BITS-1:0]  position;
    wire [1:0]              quarter;
    wire [QUARTER_BITS-1:0] step;

    always @(posedge clk) begin
        if (!rst_n)
            position <= {POINTS_BITS{1'b0}};
        else if (in_first_early)
            position <= {POINTS_BITS{1'b0}};
        else
            position <= position + 1'b1;
    end

    assign quarter = position[POINTS_BITS-1:POINTS_BITS-2];
    assign step    = position[QUARTER_BITS-1:0];

    // ------------------------------------------------------------------------
    // Twiddle index
    // ------------------------------------------------------------------------

    // Quarters 0 to 3 hold outputs 0, 2, 1 and 3 of the radix-4 step.
    reg [POINTS_BITS-1:0] exponent;

    always @(*) begin
        case (quarter)
            2'd0:    exponent = {POINTS_BITS{1'b0}};
            2'd1:    exponent = {1'b0, step, 1'b0};
            2'd2:    exponent = {2'b00, step};
            default: exponent = {2'b00, step} + {1'b0, step, 1'b0};
        endcase
    end

    reg [7:0]       table_index;
    reg [WIDTH-1:0] index_real;
    reg [WIDTH-1:0] index_imag;

    always @(posedge clk) begin
        table_index <= exponent << (8 - POINTS_BITS);
        index_real  <= in_real;
        index_imag  <= in_imag;
    end

    // ------------------------------------------------------------------------
    // Table lookup
    // ------------------------------------------------------------------------

    wire [15:0] cosine_value;
    wire [15:0] sine_value;

    assign cosine_value = idft_twiddle_cosine(WIDTH, table_index);
    assign sine_value   = idft_twiddle_sine(WIDTH, table_index);

    reg signed [WIDTH-1:0] cosine;
    reg signed [WIDTH-1:0] sine;
    reg signed [WIDTH-1:0] lookup_real;
    reg signed [WIDTH-1:0] lookup_imag;

    always @(posedge clk) begin
        cosine      <= cosine_value[WIDTH-1:0];
        sine        <= sine_value[WIDTH-1:0];
        lookup_real <= index_real;
        lookup_imag <= index_imag;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each factor is split into a signed high part and an unsigned low part
    // so that every product is half as deep, and the halves are summed in
    // the next cycle.
    wire signed [HIGH-1:0] cosine_high;
    wire signed [LOW:0]    cosine_low;
    wire signed [HIGH-1:0] sine_high;
    wire signed [LOW:0]    sine_low;

    assign cosine_high = cosine[WIDTH-1:LOW];
    assign cosine_low  = {1'b0, cosine[LOW-1:0]};
    assign sine_high   = sine[WIDTH-1:LOW];
    assign sine_low    = {1'b0, sine[LOW-1:0]};

    reg signed [WIDTH+HIGH-1:0] real_cosine_high;
    reg signed [WIDTH+LOW:0]    real_cosine_low;
    reg signed [WIDTH+HIGH-1:0] imag_sine_high;
    reg signed [WIDTH+LOW:0]    imag_sine_low;
    reg signed [WIDTH+HIGH-1:0] real_sine_high;
    reg signed [WIDTH+LOW:0]    real_sine_low;
    reg signed [WIDTH+HIGH-1:0] imag_cosine_high;
    reg signed [WIDTH+LOW:0]    imag_cosine_low;

    always @(posedge clk) begin
        real_cosine_high <= lookup_real * cosine_high;
        real_cosine_low  <= lookup_real * cosine_low;
        imag_sine_high   <= lookup_imag * sine_high;
        imag_sine_low    <= lookup_imag * sine_low;
        real_sine_high   <= lookup_real * sine_high;
        real_sine_low    <= lookup_real * sine_low;
        imag_cosine_high <= lookup_imag * cosine_high;
        imag_cosine_low  <= lookup_imag * cosine_low;
    end

    // ------------------------------------------------------------------------
    // Sum and rounding
    // ------------------------------------------------------------------------

    wire signed [SUM-1:0] high_real;
    wire signed [SUM-1:0] high_imag;
    wire signed [SUM-1:0] product_real;
    wire signed [SUM-1:0] product_imag;
    wire signed [SUM-1:0] half_unit;

    assign half_unit    = {{(SUM-1){1'b0}}, 1'b1} <<< (WIDTH - 3);
    assign high_real    = real_cosine_high - imag_sine_high;
    assign high_imag    = real_sine_high + imag_cosine_high;
    assign product_real = (high_real <<< LOW) + real_cosine_low - imag_sine_low + half_unit;
    assign product_imag = (high_imag <<< LOW) + real_sine_low + imag_cosine_low + half_unit;

    always @(posedge clk) begin
        out_real <= product_real[2*WIDTH-3:WIDTH-2];
        out_imag <= product_imag[2*WIDTH-3:WIDTH-2];
    end

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    reg [1:0] tag_index;
    reg [1:0] tag_lookup;
    reg [1:0] tag_product;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_index   <= 2'b00;
            tag_lookup  <= 2'b00;
            tag_product <= 2'b00;
            out_valid   <= 1'b0;
            out_first   <= 1'b0;
        end else begin
            tag_index   <= {in_valid, in_first};
            tag_lookup  <= tag_index;
            tag_product <= tag_lookup;
            out_valid   <= tag_product[1];
            out_first   <= tag_product[0];
        end
    end

    assign out_first_early = tag_product[0];

endmodule
