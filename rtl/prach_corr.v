// ----------------------------------------------------------------------------
// prach_corr.v  Correlator partition for four receive streams
// ----------------------------------------------------------------------------

module prach_corr #(
    parameter IDFT_WIDTH = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] tone_data,
    input  wire [1:0]  tone_stream,
    input  wire [6:0]  tone_beat,
    input  wire        tone_last,
    input  wire        tone_valid,
    input  wire        tone_buffer,

    input  wire        occ_start,
    input  wire        occ_buffer,
    input  wire        occ_parity,
    input  wire [1:0]  cfg_root_count,
    input  wire [31:0] cfg_root_index,
    input  wire [31:0] cfg_root_shift,
    input  wire [3:0]  cfg_stream_enable,

    output reg  [33:0] prof_data,
    output reg         prof_valid,
    output reg         prof_first,
    output reg         prof_last,
    output reg  [1:0]  prof_root,
    output reg         prof_parity,

    input  wire        mbist_start,
    output reg         mbist_done,
    output reg         mbist_fail,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // Chains are stitched in the flow.
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Reset synchronizer
    // ------------------------------------------------------------------------

    wire reset_n;

    prach_sync #(
        .STAGES      (2)
    ) u_reset_sync (
        .clk         (clk),
        .reset_n     (rst_n),
        .data_in     (1'b1),
        .bypass_data (rst_n),
        .test_mode   (test_mode),
        .data_out    (reset_n)
    );

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    reg        port_tone_valid;
    reg [63:0] port_tone_data;
    reg [1:0]  port_tone_stream;
    reg [6:0]  port_tone_beat;
    reg        port_tone_last;
    reg        port_tone_buffer;

    reg        port_occ_start;
    reg        port_occ_buffer;
    reg        port_occ_parity;
    reg [1:0]  port_root_count;
    reg [31:0] port_root_index;
    reg [31:0] port_root_shift;
    reg [3:0]  port_stream_enable;

    reg        port_mbist_start;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_tone_valid  <= 1'b0;
            port_occ_start   <= 1'b0;
            port_mbist_start <= 1'b0;
        end else begin
            port_tone_valid  <= tone_valid;
            port_occ_start   <= occ_start;
            port_mbist_start <= mbist_start;
        end
    end

    always @(posedge clk) begin
        port_tone_data     <= tone_data;
        port_tone_stream   <= tone_stream;
        port_tone_beat     <= tone_beat;
        port_tone_last     <= tone_last;
        port_tone_buffer   <= tone_buffer;
        port_occ_buffer    <= occ_buffer;
        port_occ_parity    <= occ_parity;
        port_root_count    <= cfg_root_count;
        port_root_index    <= cfg_root_index;
        port_root_shift    <= cfg_root_shift;
        port_stream_enable <= cfg_stream_enable;
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    wire        feed_slot;
    wire [3:0]  slot_index;
    wire [7:0]  slot_cycle;
    wire        read_buffer;
    wire [3:0]  stream_enable;
    wire        zc_start;
    wire [7:0]  zc_root;
    wire        free_pulse;
    wire        free_buffer;
    wire [1:0]  buffer_busy;
    wire        copy_pulse;
    wire [7:0]  copy_shift;
    wire [1:0]  copy_root;
    wire        copy_parity;
    wire        copy_last;

    corr_ctrl u_ctrl (
        .clk               (clk),
        .reset_n           (reset_n),
        .occ_start         (port_occ_start),
        .occ_buffer        (port_occ_buffer),
        .occ_parity        (port_occ_parity),
        .cfg_root_count    (port_root_count),
        .cfg_root_index    (port_root_index),
        .cfg_root_shift    (port_root_shift),
        .cfg_stream_enable (port_stream_enable),
        .feed_slot         (feed_slot),
        .slot_index        (slot_index),
        .slot_cycle        (slot_cycle),
        .read_buffer       (read_buffer),
        .stream_enable     (stream_enable),
        .zc_start          (zc_start),
        .zc_root           (zc_root),
        .free_pulse        (free_pulse),
        .free_buffer       (free_buffer),
        .buffer_busy       (buffer_busy),
        .copy_pulse        (copy_pulse),
        .copy_shift        (copy_shift),
        .copy_root         (copy_root),
        .copy_parity       (copy_parity),
        .copy_last         (copy_last)
    );

    // ------------------------------------------------------------------------
    // Ingest
    // ------------------------------------------------------------------------

    wire         write_enable_a;
    wire         write_enable_b;
    wire [7:0]   write_address;
    wire [127:0] write_data;
    wire [23:0]  group_count_a;
    wire [11:0]  exponent_a;
    wire [23:0]  group_count_b;
    wire [11:0]  exponent_b;

    corr_ingest u_ingest (
        .clk            (clk),
        .reset_n        (reset_n),
        .tone_valid     (port_tone_valid),
        .tone_data      (port_tone_data),
        .tone_stream    (port_tone_stream),
        .tone_beat      (port_tone_beat),
        .tone_last      (port_tone_last),
        .tone_buffer    (port_tone_buffer),
        .free_pulse     (free_pulse),
        .free_buffer    (free_buffer),
        .write_enable_a (write_enable_a),
        .write_enable_b (write_enable_b),
        .write_address  (write_address),
        .write_data     (write_data),
        .group_count_a  (group_count_a),
        .exponent_a     (exponent_a),
        .group_count_b  (group_count_b),
        .exponent_b     (exponent_b)
    );

    // ------------------------------------------------------------------------
    // Tone buffers
    // ------------------------------------------------------------------------

    wire         read_enable_a;
    wire         read_enable_b;
    wire [7:0]   read_address;
    wire [127:0] read_data_a;
    wire [127:0] read_data_b;

    wire         bist_mode;
    wire [6:0]   bist_select;
    wire         bist_write;
    wire         bist_read;
    wire [7:0]   bist_address;
    wire         bist_pattern;
    wire         bist_check;
    wire         bist_expect;
    wire         error_buffer_a;
    wire         error_buffer_b;
    wire         error_idft;
    wire         error_banks;

    // Ingest and readout never address one buffer in the same cycle.
    prach_sram_sp256x128 u_tone_buffer_a (
        .clk          (clk),
        .enable       (write_enable_a | read_enable_a),
        .write        (write_enable_a),
        .address      (write_enable_a ? write_address : read_address),
        .write_data   (write_data),
        .read_data    (read_data_a),
        .bist_mode    (bist_mode),
        .bist_enable  (bist_select[0]),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (error_buffer_a)
    );

    prach_sram_sp256x128 u_tone_buffer_b (
        .clk          (clk),
        .enable       (write_enable_b | read_enable_b),
        .write        (write_enable_b),
        .address      (write_enable_b ? write_address : read_address),
        .write_data   (write_data),
        .read_data    (read_data_b),
        .bist_mode    (bist_mode),
        .bist_enable  (bist_select[1]),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (error_buffer_b)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    wire        sample_valid;
    wire        sample_first;
    wire [11:0] sample_real;
    wire [11:0] sample_imag;
    wire        tag_push;
    wire [6:0]  tag_data;

    corr_readout u_readout (
        .clk           (clk),
        .reset_n       (reset_n),
        .feed_slot     (feed_slot),
        .slot_index    (slot_index),
        .slot_cycle    (slot_cycle),
        .read_buffer   (read_buffer),
        .stream_enable (stream_enable),
        .group_count_a (group_count_a),
        .exponent_a    (exponent_a),
        .group_count_b (group_count_b),
        .exponent_b    (exponent_b),
        .read_enable_a (read_enable_a),
        .read_enable_b (read_enable_b),
        .read_address  (read_address),
        .read_data_a   (read_data_a),
        .read_data_b   (read_data_b),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .sample_real   (sample_real),
        .sample_imag   (sample_imag),
        .tag_push      (tag_push),
        .tag_data      (tag_data)
    );

    // ------------------------------------------------------------------------
    // Reference and multiply
    // ------------------------------------------------------------------------

    wire [11:0] ref_real;
    wire [11:0] ref_imag;

    corr_zc_gen u_zc_gen (
        .clk      (clk),
        .start    (zc_start),
        .root     (zc_root),
        .ref_real (ref_real),
        .ref_imag (ref_imag)
    );

    wire                  product_valid;
    wire                  product_first;
    wire [IDFT_WIDTH-1:0] product_real;
    wire [IDFT_WIDTH-1:0] product_imag;

    corr_cmul #(
        .WIDTH (IDFT_WIDTH)
    ) u_cmul (
        .clk         (clk),
        .in_valid    (sample_valid),
        .in_first    (sample_first),
        .sample_real (sample_real),
        .sample_imag (sample_imag),
        .ref_real    (ref_real),
        .ref_imag    (ref_imag),
        .out_valid   (product_valid),
        .out_first   (product_first),
        .out_real    (product_real),
        .out_imag    (product_imag)
    );

    // ------------------------------------------------------------------------
    // Inverse DFT
    // ------------------------------------------------------------------------

    wire                  idft_valid;
    wire                  idft_first;
    wire [IDFT_WIDTH-1:0] idft_real;
    wire [IDFT_WIDTH-1:0] idft_imag;

    corr_idft #(
        .WIDTH (IDFT_WIDTH)
    ) u_idft (
        .clk          (clk),
        .rst_n        (reset_n),
        .in_valid     (product_valid),
        .in_first     (product_first),
        .in_real      (product_real),
        .in_imag      (product_imag),
        .out_valid    (idft_valid),
        .out_first    (idft_first),
        .out_real     (idft_real),
        .out_imag     (idft_imag),
        .bist_mode    (bist_mode),
        .bist_select  (bist_select[3:2]),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (error_idft)
    );

    // ------------------------------------------------------------------------
    // Power
    // ------------------------------------------------------------------------

    wire [2:0]  power_exponent;
    wire        power_valid;
    wire        power_first;
    wire [31:0] power_sample;

    corr_power #(
        .WIDTH (IDFT_WIDTH)
    ) u_power (
        .clk        (clk),
        .in_valid   (idft_valid),
        .in_first   (idft_first),
        .in_real    (idft_real),
        .in_imag    (idft_imag),
        .exponent   (power_exponent),
        .out_valid  (power_valid),
        .out_first  (power_first),
        .out_sample (power_sample)
    );

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    wire        root_done;
    wire        combine_read;
    wire        combine_last;
    wire [6:0]  combine_address_minus;
    wire [6:0]  combine_address_zero;
    wire [6:0]  combine_address_plus;
    wire [63:0] bank_data_minus;
    wire [63:0] bank_data_zero;
    wire [63:0] bank_data_plus;

    corr_accum u_accum (
        .clk                   (clk),
        .reset_n               (reset_n),
        .tag_push              (tag_push),
        .tag_data              (tag_data),
        .idft_first            (idft_first),
        .power_exponent        (power_exponent),
        .power_valid           (power_valid),
        .power_first           (power_first),
        .power_sample          (power_sample),
        .root_done             (root_done),
        .combine_read          (combine_read),
        .combine_last          (combine_last),
        .combine_address_minus (combine_address_minus),
        .combine_address_zero  (combine_address_zero),
        .combine_address_plus  (combine_address_plus),
        .bank_data_minus       (bank_data_minus),
        .bank_data_zero        (bank_data_zero),
        .bank_data_plus        (bank_data_plus),
        .bist_mode             (bist_mode),
        .bist_select           (bist_select[6:4]),
        .bist_write            (bist_write),
        .bist_read             (bist_read),
        .bist_address          (bist_address),
        .bist_pattern          (bist_pattern),
        .bist_check            (bist_check),
        .bist_expect           (bist_expect),
        .bist_error            (error_banks)
    );

    // ------------------------------------------------------------------------
    // Combine
    // ------------------------------------------------------------------------

    wire        profile_valid;
    wire        profile_first;
    wire [33:0] profile_data;
    wire [1:0]  profile_root;
    wire        profile_parity;
    wire        profile_last;

    corr_combine u_combine (
        .clk                   (clk),
        .reset_n               (reset_n),
        .copy_pulse            (copy_pulse),
        .copy_shift            (copy_shift),
        .copy_root             (copy_root),
        .copy_parity           (copy_parity),
        .copy_last             (copy_last),
        .root_done             (root_done),
        .combine_read          (combine_read),
        .combine_last          (combine_last),
        .combine_address_minus (combine_address_minus),
        .combine_address_zero  (combine_address_zero),
        .combine_address_plus  (combine_address_plus),
        .bank_data_minus       (bank_data_minus),
        .bank_data_zero        (bank_data_zero),
        .bank_data_plus        (bank_data_plus),
        .profile_valid         (profile_valid),
        .profile_first         (profile_first),
        .profile_data          (profile_data),
        .profile_root          (profile_root),
        .profile_parity        (profile_parity),
        .profile_last          (profile_last)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    wire bist_done;
    wire bist_fail;

    corr_mbist u_mbist (
        .clk          (clk),
        .reset_n      (reset_n),
        .mbist_start  (port_mbist_start),
        .mbist_done   (bist_done),
        .mbist_fail   (bist_fail),
        .bist_mode    (bist_mode),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (error_buffer_a | error_buffer_b | error_idft | error_banks)
    );

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            prof_valid  <= 1'b0;
            prof_first  <= 1'b0;
            prof_data   <= 34'd0;
            prof_last   <= 1'b0;
            prof_root   <= 2'd0;
            prof_parity <= 1'b0;
            mbist_done  <= 1'b0;
            mbist_fail  <= 1'b0;
        end else begin
            prof_valid  <= profile_valid;
            prof_first  <= profile_first;
            prof_data   <= profile_data;
            prof_last   <= profile_last;
            prof_root   <= profile_root;
            prof_parity <= profile_parity;
            mbist_done  <= bist_done;
            mbist_fail  <= bist_fail;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Synthesis skips this section, arming register included, so that an
    // assertion edit leaves the netlist unchanged (design review LR-06).
`ifndef SYNTHESIS
    // Armed by the first reset. Before it the buffer controls and reset_n
    // itself hold whatever the registers started with, so a check there
    // would judge a state that no reset has set. The register drives only
    // the assertions and leaves no logic after synthesis.
    reg assertions_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n)
            assertions_armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_n && assertions_armed) begin
            buffer_a_read_while_written: assert (!(write_enable_a && read_enable_a));
            buffer_b_read_while_written: assert (!(write_enable_b && read_enable_b));
            buffer_a_written_in_use: assert (!(write_enable_a && buffer_busy[0]));
            buffer_b_written_in_use: assert (!(write_enable_b && buffer_busy[1]));
        end
    end
`endif

endmodule
