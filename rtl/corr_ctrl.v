// ----------------------------------------------------------------------------
// corr_ctrl.v  Occasion slot counter and configuration latches
// ----------------------------------------------------------------------------

module corr_ctrl (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        occ_start,
    input  wire        occ_buffer,
    input  wire        occ_parity,
    input  wire [1:0]  cfg_root_count,
    input  wire [31:0] cfg_root_index,
    input  wire [31:0] cfg_root_shift,
    input  wire [3:0]  cfg_stream_enable,

    output reg         feed_slot,
    output reg  [3:0]  slot_index,
    output reg  [7:0]  slot_cycle,
    output reg         read_buffer,
    output reg  [3:0]  stream_enable,

    output wire        zc_start,
    output reg  [7:0]  zc_root,

    output wire        free_pulse,
    output wire        free_buffer,
    output reg  [1:0]  buffer_busy,

    output wire        copy_pulse,
    output wire [7:0]  copy_shift,
    output wire [1:0]  copy_root,
    output wire        copy_parity,
    output wire        copy_last
);

    localparam [3:0] LAST_FEED_SLOT = 4'd11;
    localparam [3:0] LAST_SLOT      = 4'd12;
    localparam [7:0] LAST_CYCLE     = 8'd255;

    // Reference generator start, so that r[k] meets readout sample k at the
    // multiplier input (readout delivers sample k in slot cycle k + 5).
    localparam [7:0] ZC_START_CYCLE = 8'd3;

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------

    reg        running;
    reg  [1:0] root;
    reg  [1:0] root_count;
    reg        parity;
    reg [31:0] root_index_all;
    reg [31:0] root_shift_all;
    reg  [7:0] root_shift;

    wire slot_end;
    wire last_root;
    wire occasion_end;
    wire start_accept;

    assign slot_end     = running & (slot_cycle == LAST_CYCLE);
    assign last_root    = (root == root_count);
    assign occasion_end = slot_end & last_root & (slot_index == LAST_SLOT);

    // A start is taken when idle or in the last cycle of the running
    // occasion. Any other start breaks the protocol and is ignored.
    assign start_accept = occ_start & (~running | occasion_end);

    always @(posedge clk) begin
        if (!reset_n) begin
            running    <= 1'b0;
            root       <= 2'd0;
            slot_index <= 4'd0;
            slot_cycle <= 8'd0;
        end else if (start_accept) begin
            running    <= 1'b1;
            root       <= 2'd0;
            slot_index <= 4'd0;
            slot_cycle <= 8'd0;
        end else if (running) begin
            slot_cycle <= slot_cycle + 8'd1;
            if (slot_end) begin
                if (slot_index == LAST_SLOT) begin
                    slot_index <= 4'd0;
                    root       <= root + 2'd1;
                    if (last_root)
                        running <= 1'b0;
                end else begin
                    slot_index <= slot_index + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            feed_slot <= 1'b0;
        else if (start_accept)
            feed_slot <= 1'b1;
        else if (slot_end)
            feed_slot <= (slot_index != LAST_FEED_SLOT) & ~occasion_end;
    end

    // ------------------------------------------------------------------------
    // Occasion configuration
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            root_count     <= 2'd0;
            read_buffer    <= 1'b0;
            parity         <= 1'b0;
            stream_enable  <= 4'd0;
            root_index_all <= 32'd0;
            root_shift_all <= 32'd0;
        end else if (start_accept) begin
            root_count     <= cfg_root_count;
            read_buffer    <= occ_buffer;
            parity         <= occ_parity;
            stream_enable  <= cfg_stream_enable;
            root_index_all <= cfg_root_index;
            root_shift_all <= cfg_root_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Root index and shift, latched at the root's slot 0
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            zc_root    <= 8'd0;
            root_shift <= 8'd0;
        end else if (running && (slot_index == 4'd0) && (slot_cycle == 8'd0)) begin
            zc_root    <= root_index_all[8*root +: 8];
            root_shift <= root_shift_all[8*root +: 8];
        end
    end

    assign zc_start = feed_slot & (slot_cycle == ZC_START_CYCLE);

    // ------------------------------------------------------------------------
    // End of a root's feed slots
    // ------------------------------------------------------------------------

    assign copy_pulse  = slot_end & (slot_index == LAST_FEED_SLOT);
    assign copy_shift  = root_shift;
    assign copy_root   = root;
    assign copy_parity = parity;
    assign copy_last   = last_root;

    // ------------------------------------------------------------------------
    // Buffer in use
    // ------------------------------------------------------------------------

    assign free_pulse  = copy_pulse & last_root;
    assign free_buffer = read_buffer;

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_busy <= 2'b00;
        end else begin
            if (free_pulse)
                buffer_busy[free_buffer] <= 1'b0;
            if (start_accept)
                buffer_busy[occ_buffer] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Synthesis skips this section, arming register included, so that an
    // assertion edit leaves the netlist unchanged (design review LR-06).
`ifndef SYNTHESIS
    // Armed by the first reset, as in prach_corr: before it the registers
    // hold their start values, which no check can judge.
    reg assertions_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n)
            assertions_armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_n && assertions_armed && occ_start)
            start_during_occasion: assert (!running || occasion_end);
    end
`endif

endmodule
