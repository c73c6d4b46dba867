// ----------------------------------------------------------------------------
// prach_rf_64x64.v  64x64 two-port register file with BIST access
// ----------------------------------------------------------------------------

module prach_rf_64x64 (
    input  wire        clk,

    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,

    input  wire        bist_mode,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_address,
    input  wire        bist_pattern,
    input  wire        bist_check,
    input  wire        bist_expect,
    output reg         bist_error
);

    // ------------------------------------------------------------------------
    // BIST multiplexer
    // ------------------------------------------------------------------------

    wire        macro_read_enable;
    wire [5:0]  macro_read_address;
    wire        macro_write_enable;
    wire [5:0]  macro_write_address;
    wire [63:0] macro_write_data;

    assign macro_read_enable   = bist_mode ? (bist_enable & bist_read) : read_enable;
    assign macro_read_address  = bist_mode ? bist_address[5:0] : read_address;
    assign macro_write_enable  = bist_mode ? (bist_enable & bist_write) : write_enable;
    assign macro_write_address = bist_mode ? bist_address[5:0] : write_address;
    assign macro_write_data    = bist_mode ? {64{bist_pattern}} : write_data;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // BIST comparator
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        bist_error <= bist_mode & bist_enable & bist_check & (read_data != {64{bist_expect}});
    end

endmodule
