// ----------------------------------------------------------------------------
// corr_mbist.v  March C- controller for the partition macros
// ----------------------------------------------------------------------------

module corr_mbist (
    input  wire       clk,
    input  wire       reset_n,

    input  wire       mbist_start,
    output reg        mbist_done,
    output reg        mbist_fail,

    output reg        bist_mode,
    output reg  [6:0] bist_select,
    output reg        bist_write,
    output reg        bist_read,
    output reg  [7:0] bist_address,
    output reg        bist_pattern,
    output reg        bist_check,
    output reg        bist_expect,
    input  wire       bist_error
);

    // Macro order: tone buffers A and B, IDFT delay lines 128 and 64,
    // banks -1, 0 and +1.
    localparam [2:0] LAST_MACRO = 3'd6;

    // March C- elements:
    //   0 up (w0)   1 up (r0 w1)   2 up (r1 w0)
    //   3 down (r0 w1)   4 down (r1 w0)   5 up (r0)
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // Cycles from the last read to its error flag at the controller.
    localparam [1:0] DRAIN_CYCLES = 2'd3;

    // ------------------------------------------------------------------------
    // Sequence state
    // ------------------------------------------------------------------------

    reg       running;
    reg       gap;
    reg       draining;
    reg [1:0] drain_count;
    reg [2:0] macro;
    reg [2:0] element;
    reg [7:0] step;
    reg       second_operation;

    reg [7:0] last_address;

    always @(*) begin
        case (macro)
            3'd0, 3'd1: last_address = 8'd255;
            3'd3:       last_address = 8'd63;
            default:    last_address = 8'd127;
        endcase
    end

    wire operating;
    wire two_operations;
    wire address_done;
    wire element_done;

    assign operating      = running & ~gap;
    assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
    assign address_done   = ~two_operations | second_operation;
    assign element_done   = address_done & (step == last_address);

    // One idle cycle between macros keeps the select on the old macro while
    // its last read is checked.
    always @(posedge clk) begin
        if (!reset_n) begin
            running          <= 1'b0;
            gap              <= 1'b0;
            draining         <= 1'b0;
            drain_count      <= 2'd0;
            macro            <= 3'd0;
            element          <= 3'd0;
            step             <= 8'd0;
            second_operation <= 1'b0;
        end else if (mbist_start) begin
            running          <= 1'b1;
            gap              <= 1'b0;
            draining         <= 1'b0;
            drain_count      <= 2'd0;
            macro            <= 3'd0;
            element          <= 3'd0;
            step             <= 8'd0;
            second_operation <= 1'b0;
        end else if (gap) begin
            gap   <= 1'b0;
            macro <= macro + 3'd1;
        end else if (running) begin
            second_operation <= two_operations & ~second_operation;
            if (address_done)
                step <= step + 8'd1;
            if (element_done) begin
                step <= 8'd0;
                if (element == LAST_ELEMENT) begin
                    element <= 3'd0;
                    if (macro == LAST_MACRO) begin
                        running  <= 1'b0;
                        draining <= 1'b1;
                    end else begin
                        gap <= 1'b1;
                    end
                end else begin
                    element <= element + 3'd1;
                end
            end
        end else if (draining) begin
            drain_count <= drain_count + 2'd1;
            if (drain_count == DRAIN_CYCLES - 2'd1)
                draining <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // BIST bus
    // ------------------------------------------------------------------------

    wire       operation_read;
    wire       read_value;
    wire       write_value;
    wire       descending;
    wire [7:0] operation_address;

    assign operation_read = (element != 3'd0) & ~second_operation;
    assign read_value     = (element == 3'd2) | (element == 3'd4);
    assign write_value    = (element != 3'd0) & ~read_value;
    assign descending     = (element == 3'd3) | (element == 3'd4);

    // The last address is all ones, so a descending address is the step's
    // complement within the macro's address width.
    assign operation_address = descending ? (step ^ last_address) : step;

    reg read_expect;
    reg error_valid;

    // A start drops the reads in flight at each stage: decoded, at the macro
    // and compared in the wrapper. Their results belong to the run that the
    // start ends, and the read decoded at the start would be compared after
    // the select has moved to the first macro.
    always @(posedge clk) begin
        if (!reset_n) begin
            bist_mode   <= 1'b0;
            bist_select <= 7'd0;
            bist_write  <= 1'b0;
            bist_read   <= 1'b0;
            bist_check  <= 1'b0;
            error_valid <= 1'b0;
        end else begin
            bist_mode   <= running | draining;
            bist_select <= (running | draining) ? (7'd1 << macro) : 7'd0;
            bist_write  <= operating & ~operation_read;
            bist_read   <= operating & operation_read & ~mbist_start;
            bist_check  <= bist_read & ~mbist_start;
            error_valid <= bist_check & ~mbist_start;
        end
    end

    always @(posedge clk) begin
        bist_address <= operation_address;
        bist_pattern <= write_value;
        read_expect  <= read_value;
        bist_expect  <= read_expect;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else if (mbist_start) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            if (draining && (drain_count == DRAIN_CYCLES - 2'd1))
                mbist_done <= 1'b1;
            if (bist_mode && bist_error && error_valid)
                mbist_fail <= 1'b1;
        end
    end

endmodule
