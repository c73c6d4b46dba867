// ----------------------------------------------------------------------------
// corr_idft.v  256-point radix-2^2 delay-feedback inverse DFT
// ----------------------------------------------------------------------------

module corr_idft #(
    parameter WIDTH = 14
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    input  wire             in_first,
    input  wire [WIDTH-1:0] in_real,
    input  wire [WIDTH-1:0] in_imag,

    output wire             out_valid,
    output wire             out_first,
    output wire [WIDTH-1:0] out_real,
    output wire [WIDTH-1:0] out_imag,

    input  wire             bist_mode,
    input  wire [1:0]       bist_select,
    input  wire             bist_write,
    input  wire             bist_read,
    input  wire [7:0]       bist_address,
    input  wire             bist_pattern,
    input  wire             bist_check,
    input  wire             bist_expect,
    output wire             bist_error
);

    // The input register takes one cycle, butterfly stages span + 1 and
    // twiddle stages 4, so sample k = 0 leaves as position 0 after
    // 1 + 255 + 8 + 12 cycles.
    localparam IDFT_LATENCY = 276;

    // ------------------------------------------------------------------------
    // Stage links
    // ------------------------------------------------------------------------

    wire             link_valid [0:10];
    wire             link_first [0:10];
    wire             link_early [0:10];
    wire [WIDTH-1:0] link_real  [0:10];
    wire [WIDTH-1:0] link_imag  [0:10];

    wire [7:0]       delay_128_read_address;
    wire [7:0]       delay_128_write_address;
    wire [63:0]      delay_128_write_data;
    wire [63:0]      delay_128_read_data;
    wire             delay_128_error;

    wire [7:0]       delay_64_read_address;
    wire [7:0]       delay_64_write_address;
    wire [63:0]      delay_64_write_data;
    wire [63:0]      delay_64_read_data;
    wire             delay_64_error;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg              input_valid;
    reg              input_first;
    reg [WIDTH-1:0]  input_real;
    reg [WIDTH-1:0]  input_imag;

    always @(posedge clk) begin
        input_real <= in_real;
        input_imag <= in_imag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_first <= in_first;
        end
    end

    // ------------------------------------------------------------------------
    // Stage pair 0, spans 128 and 64
    // ------------------------------------------------------------------------

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (7),
        .ROTATE    (0),
        .MEMORY    (1)
    ) u_stage_128 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (input_valid),
        .in_first             (input_first),
        .in_first_early       (in_first),
        .in_real              (input_real),
        .in_imag              (input_imag),
        .out_valid            (link_valid[0]),
        .out_first            (link_first[0]),
        .out_first_early      (link_early[0]),
        .out_real             (link_real[0]),
        .out_imag             (link_imag[0]),
        .memory_read_address  (delay_128_read_address),
        .memory_write_address (delay_128_write_address),
        .memory_write_data    (delay_128_write_data),
        .memory_read_data     (delay_128_read_data)
    );

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (6),
        .ROTATE    (1),
        .MEMORY    (1)
    ) u_stage_64 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[0]),
        .in_first             (link_first[0]),
        .in_first_early       (link_early[0]),
        .in_real              (link_real[0]),
        .in_imag              (link_imag[0]),
        .out_valid            (link_valid[1]),
        .out_first            (link_first[1]),
        .out_first_early      (link_early[1]),
        .out_real             (link_real[1]),
        .out_imag             (link_imag[1]),
        .memory_read_address  (delay_64_read_address),
        .memory_write_address (delay_64_write_address),
        .memory_write_data    (delay_64_write_data),
        .memory_read_data     (delay_64_read_data)
    );

    corr_idft_twiddle #(
        .WIDTH       (WIDTH),
        .POINTS_BITS (8)
    ) u_twiddle_256 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (link_valid[1]),
        .in_first        (link_first[1]),
        .in_first_early  (link_early[1]),
        .in_real         (link_real[1]),
        .in_imag         (link_imag[1]),
        .out_valid       (link_valid[2]),
        .out_first       (link_first[2]),
        .out_first_early (link_early[2]),
        .out_real        (link_real[2]),
        .out_imag        (link_imag[2])
    );

    // ------------------------------------------------------------------------
    // Stage pair 1, spans 32 and 16
    // ------------------------------------------------------------------------

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (5),
        .ROTATE    (0),
        .MEMORY    (0)
    ) u_stage_32 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[2]),
        .in_first             (link_first[2]),
        .in_first_early       (link_early[2]),
        .in_real              (link_real[2]),
        .in_imag              (link_imag[2]),
        .out_valid            (link_valid[3]),
        .out_first            (link_first[3]),
        .out_first_early      (link_early[3]),
        .out_real             (link_real[3]),
        .out_imag             (link_imag[3]),
        .memory_read_address  (),
        .memory_write_address (),
        .memory_write_data    (),
        .memory_read_data     (64'd0)
    );

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (4),
        .ROTATE    (1),
        .MEMORY    (0)
    ) u_stage_16 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[3]),
        .in_first             (link_first[3]),
        .in_first_early       (link_early[3]),
        .in_real              (link_real[3]),
        .in_imag              (link_imag[3]),
        .out_valid            (link_valid[4]),
        .out_first            (link_first[4]),
        .out_first_early      (link_early[4]),
        .out_real             (link_real[4]),
        .out_imag             (link_imag[4]),
        .memory_read_address  (),
        .memory_write_address (),
        .memory_write_data    (),
        .memory_read_data     (64'd0)
    );

    corr_idft_twiddle #(
        .WIDTH       (WIDTH),
        .POINTS_BITS (6)
    ) u_twiddle_64 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (link_valid[4]),
        .in_first        (link_first[4]),
        .in_first_early  (link_early[4]),
        .in_real         (link_real[4]),
        .in_imag         (link_imag[4]),
        .out_valid       (link_valid[5]),
        .out_first       (link_first[5]),
        .out_first_early (link_early[5]),
        .out_real        (link_real[5]),
        .out_imag        (link_imag[5])
    );

    // ------------------------------------------------------------------------
    // Stage pair 2, spans 8 and 4
    // ------------------------------------------------------------------------

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (3),
        .ROTATE    (0),
        .MEMORY    (0)
    ) u_stage_8 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[5]),
        .in_first             (link_first[5]),
        .in_first_early       (link_early[5]),
        .in_real              (link_real[5]),
        .in_imag              (link_imag[5]),
        .out_valid            (link_valid[6]),
        .out_first            (link_first[6]),
        .out_first_early      (link_early[6]),
        .out_real             (link_real[6]),
        .out_imag             (link_imag[6]),
        .memory_read_address  (),
        .memory_write_address (),
        .memory_write_data    (),
        .memory_read_data     (64'd0)
    );

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (2),
        .ROTATE    (1),
        .MEMORY    (0)
    ) u_stage_4 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[6]),
        .in_first             (link_first[6]),
        .in_first_early       (link_early[6]),
        .in_real              (link_real[6]),
        .in_imag              (link_imag[6]),
        .out_valid            (link_valid[7]),
        .out_first            (link_first[7]),
        .out_first_early      (link_early[7]),
        .out_real             (link_real[7]),
        .out_imag             (link_imag[7]),
        .memory_read_address  (),
        .memory_write_address (),
        .memory_write_data    (),
        .memory_read_data     (64'd0)
    );

    corr_idft_twiddle #(
        .WIDTH       (WIDTH),
        .POINTS_BITS (4)
    ) u_twiddle_16 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (link_valid[7]),
        .in_first        (link_first[7]),
        .in_first_early  (link_early[7]),
        .in_real         (link_real[7]),
        .in_imag         (link_imag[7]),
        .out_valid       (link_valid[8]),
        .out_first       (link_first[8]),
        .out_first_early (link_early[8]),
        .out_real        (link_real[8]),
        .out_imag        (link_imag[8])
    );

    // ------------------------------------------------------------------------
    // Stage pair 3, spans 2 and 1
    // ------------------------------------------------------------------------

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (1),
        .ROTATE    (0),
        .MEMORY    (0)
    ) u_stage_2 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[8]),
        .in_first             (link_first[8]),
        .in_first_early       (link_early[8]),
        .in_real              (link_real[8]),
        .in_imag              (link_imag[8]),
        .out_valid            (link_valid[9]),
        .out_first            (link_first[9]),
        .out_first_early      (link_early[9]),
        .out_real             (link_real[9]),
        .out_imag             (link_imag[9]),
        .memory_read_address  (),
        .memory_write_address (),
        .memory_write_data    (),
        .memory_read_data     (64'd0)
    );

    corr_idft_stage #(
        .WIDTH     (WIDTH),
        .SPAN_BITS (0),
        .ROTATE    (1),
        .MEMORY    (0)
    ) u_stage_1 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bist_mode            (bist_mode),
        .in_valid             (link_valid[9]),
        .in_first             (link_first[9]),
        .in_first_early       (link_early[9]),
        .in_real              (link_real[9]),
        .in_imag              (link_imag[9]),
        .out_valid            (link_valid[10]),
        .out_first            (link_first[10]),
        .out_first_early      (),
        .out_real             (link_real[10]),
        .out_imag             (link_imag[10]),
        .memory_read_address  (),
        .memory_write_address (),
        .memory_write_data    (),
        .memory_read_data     (64'd0)
    );

    assign out_valid = link_valid[10];
    assign out_first = link_first[10];
    assign out_real  = link_real[10];
    assign out_imag  = link_imag[10];

    // ------------------------------------------------------------------------
    // Delay line macros
    // ------------------------------------------------------------------------

    // The macro ports stay disabled until the cycle after reset, because the
    // address counters are unknown before the first reset edge.
    reg delay_enable;

    always @(posedge clk) begin
        delay_enable <= rst_n;
    end

    prach_rf_128x64 u_delay_128 (
        .clk           (clk),
        .read_enable   (delay_enable),
        .read_address  (delay_128_read_address[6:0]),
        .read_data     (delay_128_read_data),
        .write_enable  (delay_enable),
        .write_address (delay_128_write_address[6:0]),
        .write_data    (delay_128_write_data),
        .bist_mode     (bist_mode),
        .bist_enable   (bist_select[0]),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_error    (delay_128_error)
    );

    prach_rf_64x64 u_delay_64 (
        .clk           (clk),
        .read_enable   (delay_enable),
        .read_address  (delay_64_read_address[5:0]),
        .read_data     (delay_64_read_data),
        .write_enable  (delay_enable),
        .write_address (delay_64_write_address[5:0]),
        .write_data    (delay_64_write_data),
        .bist_mode     (bist_mode),
        .bist_enable   (bist_select[1]),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_error    (delay_64_error)
    );

    assign bist_error = delay_128_error | delay_64_error;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Synthesis skips this section, arming register included, so that an
    // assertion edit leaves the netlist unchanged (design review LR-06).
`ifndef SYNTHESIS
    // Armed by the first reset: before it the address counters hold their
    // start values, which no check can judge.
    reg assertions_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            assertions_armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && assertions_armed && delay_enable && !bist_mode) begin
            delay_128_read_while_written: assert (delay_128_read_address[6:0] != delay_128_write_address[6:0]);
            delay_64_read_while_written:  assert (delay_64_read_address[5:0] != delay_64_write_address[5:0]);
        end
        if (rst_n && assertions_armed && bist_mode && (|bist_select))
            delay_bist_read_while_written: assert (!(bist_read && bist_write));
    end
`endif

endmodule
