// ----------------------------------------------------------------------------
// corr_accum.v  Profile accumulation into three hypothesis banks
// ----------------------------------------------------------------------------

module corr_accum (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        tag_push,
    input  wire [6:0]  tag_data,
    input  wire        idft_first,
    output wire [2:0]  power_exponent,

    input  wire        power_valid,
    input  wire        power_first,
    input  wire [31:0] power_sample,

    output reg         root_done,

    input  wire        combine_read,
    input  wire        combine_last,
    input  wire [6:0]  combine_address_minus,
    input  wire [6:0]  combine_address_zero,
    input  wire [6:0]  combine_address_plus,
    output wire [63:0] bank_data_minus,
    output wire [63:0] bank_data_zero,
    output wire [63:0] bank_data_plus,

    input  wire        bist_mode,
    input  wire [2:0]  bist_select,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_address,
    input  wire        bist_pattern,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_error
);

    // ------------------------------------------------------------------------
    // Slot tags between readout and IDFT output
    // ------------------------------------------------------------------------

    // Readout pushes one tag {slot, exponent} a feed slot, and the IDFT's
    // first output of that slot pops it. At most two slots are in flight.
    reg [6:0] tag_queue [0:3];
    reg [1:0] tag_write_pointer;
    reg [1:0] tag_read_pointer;
    reg [2:0] tag_count;

    wire [6:0] tag_head;

    assign tag_head = tag_queue[tag_read_pointer];

    always @(posedge clk) begin
        if (tag_push)
            tag_queue[tag_write_pointer] <= tag_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            tag_write_pointer <= 2'd0;
            tag_read_pointer  <= 2'd0;
            tag_count         <= 3'd0;
        end else begin
            if (tag_push)
                tag_write_pointer <= tag_write_pointer + 2'd1;
            if (idft_first)
                tag_read_pointer <= tag_read_pointer + 2'd1;
            tag_count <= tag_count + {2'd0, tag_push} - {2'd0, idft_first};
        end
    end

    // ------------------------------------------------------------------------
    // Current slot at the IDFT output
    // ------------------------------------------------------------------------

    reg       slot_active;
    reg [7:0] slot_position;
    reg [3:0] slot_tag;
    reg [2:0] slot_exponent;

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_active   <= 1'b0;
            slot_position <= 8'd0;
        end else if (idft_first) begin
            slot_active   <= 1'b1;
            slot_position <= 8'd0;
        end else if (slot_active) begin
            slot_position <= slot_position + 8'd1;
            if (slot_position == 8'd255)
                slot_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (idft_first) begin
            slot_tag      <= tag_head[6:3];
            slot_exponent <= tag_head[2:0];
        end
    end

    // The first sample meets the power unit in the cycle of the pop.
    assign power_exponent = idft_first ? tag_head[2:0] : slot_exponent;

    wire [1:0] slot_bank;
    wire       slot_overwrite;

    assign slot_bank      = slot_tag[3:2];
    assign slot_overwrite = (slot_tag[1:0] == 2'd0);

    // ------------------------------------------------------------------------
    // Word address, bit-reversed pair index
    // ------------------------------------------------------------------------

    // Positions 2i and 2i+1 hold lags a and a+128 with a = bitrev7(i).
    wire [6:0] pair_word;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_reverse
            assign pair_word[bit_index] = slot_position[7 - bit_index];
        end
    endgenerate

    wire accumulate_read;

    assign accumulate_read = slot_active & ~slot_position[0] & ~slot_overwrite;

    // ------------------------------------------------------------------------
    // Sample stage, aligned with the power output
    // ------------------------------------------------------------------------

    reg       sample_active;
    reg [7:0] sample_position;
    reg [1:0] sample_bank;
    reg       sample_overwrite;
    reg       sample_bank_end;
    reg [6:0] sample_word;

    always @(posedge clk) begin
        if (!reset_n)
            sample_active <= 1'b0;
        else
            sample_active <= slot_active;
    end

    always @(posedge clk) begin
        sample_position  <= slot_position;
        sample_bank      <= slot_bank;
        sample_overwrite <= slot_overwrite;
        sample_bank_end  <= (slot_tag[1:0] == 2'd3);
        sample_word      <= pair_word;
    end

    reg [31:0] low_sample;

    always @(posedge clk) begin
        if (!sample_position[0])
            low_sample <= power_sample;
    end

    // ------------------------------------------------------------------------
    // Read-modify-write
    // ------------------------------------------------------------------------

    wire [63:0] bank_data [0:2];

    assign bank_data[0] = bank_data_minus;
    assign bank_data[1] = bank_data_zero;
    assign bank_data[2] = bank_data_plus;

    wire [63:0] old_word;
    wire [31:0] sum_low;
    wire [31:0] sum_high;

    // Stream 0 of each hypothesis overwrites, so its read is never issued.
    assign old_word = sample_overwrite ? 64'd0 : bank_data[sample_bank];
    assign sum_low  = low_sample + old_word[31:0];
    assign sum_high = power_sample + old_word[63:32];

    reg        write_enable_minus;
    reg        write_enable_zero;
    reg        write_enable_plus;
    reg        write_bank_end;
    reg [1:0]  write_bank;
    reg [6:0]  write_address;
    reg [63:0] write_data;

    wire write_now;

    assign write_now = sample_active & sample_position[0];

    always @(posedge clk) begin
        if (!reset_n) begin
            write_enable_minus <= 1'b0;
            write_enable_zero  <= 1'b0;
            write_enable_plus  <= 1'b0;
            write_bank_end     <= 1'b0;
        end else begin
            write_enable_minus <= write_now & (sample_bank == 2'd0);
            write_enable_zero  <= write_now & (sample_bank == 2'd1);
            write_enable_plus  <= write_now & (sample_bank == 2'd2);
            write_bank_end     <= write_now & sample_bank_end & (sample_position == 8'd255);
        end
    end

    always @(posedge clk) begin
        if (write_now) begin
            write_bank    <= sample_bank;
            write_address <= sample_word;
            write_data    <= {sum_high, sum_low};
        end
    end

    // ------------------------------------------------------------------------
    // Combine start
    // ------------------------------------------------------------------------

    // Raised one cycle before the last write of slot 11 reaches the bank, so
    // the combine's first read follows that write by one cycle.
    always @(posedge clk) begin
        if (!reset_n)
            root_done <= 1'b0;
        else
            root_done <= slot_active & (slot_tag == 4'd11) & (slot_position == 8'd255);
    end

    // ------------------------------------------------------------------------
    // Read ports, combine and accumulate
    // ------------------------------------------------------------------------

    reg       read_enable_minus;
    reg       read_enable_zero;
    reg       read_enable_plus;
    reg       read_last;
    reg [6:0] read_address_minus;
    reg [6:0] read_address_zero;
    reg [6:0] read_address_plus;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_enable_minus <= 1'b0;
            read_enable_zero  <= 1'b0;
            read_enable_plus  <= 1'b0;
            read_last         <= 1'b0;
        end else begin
            read_enable_minus <= combine_read | (accumulate_read & (slot_bank == 2'd0));
            read_enable_zero  <= combine_read | (accumulate_read & (slot_bank == 2'd1));
            read_enable_plus  <= combine_read | (accumulate_read & (slot_bank == 2'd2));
            read_last         <= combine_read & combine_last;
        end
    end

    always @(posedge clk) begin
        read_address_minus <= combine_read ? combine_address_minus : pair_word;
        read_address_zero  <= combine_read ? combine_address_zero : pair_word;
        read_address_plus  <= combine_read ? combine_address_plus : pair_word;
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire error_minus;
    wire error_zero;
    wire error_plus;

    prach_rf_128x64 u_bank_minus (
        .clk           (clk),
        .read_enable   (read_enable_minus),
        .read_address  (read_address_minus),
        .read_data     (bank_data_minus),
        .write_enable  (write_enable_minus),
        .write_address (write_address),
        .write_data    (write_data),
        .bist_mode     (bist_mode),
        .bist_enable   (bist_select[0]),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_error    (error_minus)
    );

    prach_rf_128x64 u_bank_zero (
        .clk           (clk),
        .read_enable   (read_enable_zero),
        .read_address  (read_address_zero),
        .read_data     (bank_data_zero),
        .write_enable  (write_enable_zero),
        .write_address (write_address),
        .write_data    (write_data),
        .bist_mode     (bist_mode),
        .bist_enable   (bist_select[1]),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_error    (error_zero)
    );

    prach_rf_128x64 u_bank_plus (
        .clk           (clk),
        .read_enable   (read_enable_plus),
        .read_address  (read_address_plus),
        .read_data     (bank_data_plus),
        .write_enable  (write_enable_plus),
        .write_address (write_address),
        .write_data    (write_data),
        .bist_mode     (bist_mode),
        .bist_enable   (bist_select[2]),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_error    (error_plus)
    );

    assign bist_error = error_minus | error_zero | error_plus;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A bank holds a complete hypothesis from the last write of its fourth
    // stream until the combine's last read.
    reg [2:0] bank_unread;

    wire [2:0] bank_written;

    assign bank_written = {write_enable_plus, write_enable_zero, write_enable_minus};

    always @(posedge clk) begin
        if (!reset_n) begin
            bank_unread <= 3'b000;
        end else if (read_last) begin
            bank_unread <= 3'b000;
        end else if (write_bank_end) begin
            bank_unread[write_bank] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Synthesis skips this section, arming register included, so that an
    // assertion edit leaves the netlist unchanged (design review LR-06).
`ifndef SYNTHESIS
    // Armed by the first reset, as in prach_corr: before it the registers
    // hold their start values, which no check can judge. The banks' own
    // read-while-written checks stand here, since the register file wrapper
    // has no reset to arm them.
    reg assertions_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n)
            assertions_armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_n && assertions_armed) begin
            tag_queue_overflow: assert (!(tag_push && (tag_count == 3'd4)));
            tag_queue_underflow: assert (!(idft_first && (tag_count == 3'd0)));
            bank_written_before_combined: assert ((bank_written & bank_unread) == 3'b000);
            combine_meets_accumulate: assert (!(combine_read && accumulate_read));
            power_sample_missing: assert (!sample_active || power_valid);
            power_first_misplaced: assert (power_first == (sample_active && (sample_position == 8'd0)));
            bank_minus_read_while_written: assert (bist_mode || !(read_enable_minus && write_enable_minus &&
                                                                  (read_address_minus == write_address)));
            bank_zero_read_while_written:  assert (bist_mode || !(read_enable_zero && write_enable_zero &&
                                                                  (read_address_zero == write_address)));
            bank_plus_read_while_written:  assert (bist_mode || !(read_enable_plus && write_enable_plus &&
                                                                  (read_address_plus == write_address)));
            bist_read_while_written:       assert (!(bist_mode && (|bist_select) && bist_read && bist_write));
        end
    end
`endif

endmodule
