// ----------------------------------------------------------------------------
// reset_sync_miter.sv  Partition against mutant 24 behind the clamps
// ----------------------------------------------------------------------------

// One power controller drives both copies, index 0 the design and 1 the
// mutant, as it drives every partition in prach_top: partition reset, BIST
// start and the clamp enable. All other partition pins are free and shared.
// The top reaches a partition only through the clamps, so equal clamped
// outputs in every cycle leave every top pin equal.
//
// The assumptions are the facts of the top that reset_sync_inputs.ys proves:
// a beat is valid only one cycle after partitions_on, occ_start only three
// cycles after it, and a BIST start only one cycle after
// bist_start_allowed. The core reset is asserted in the first cycle, as at
// power-up. FUNCTIONAL at 1 holds test_mode low, so that a difference can
// show only once the power controller has opened the clamps.
module reset_sync_miter #(
    parameter FUNCTIONAL = 0
) (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        test_mode,
    input  wire        prach_pwr_good,
    input  wire        power_control_write,
    input  wire [1:0]  power_control_data,
    input  wire        power_error_clear,
    input  wire        bist_start,
    input  wire        occasion_active,
    input  wire        tone_buffers_empty,
    input  wire [7:0]  mbist_done,
    input  wire [7:0]  mbist_fail,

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
    input  wire        scan_en,
    input  wire [3:0]  scan_in
);

    // ------------------------------------------------------------------------
    // Power controller
    // ------------------------------------------------------------------------

    wire clamp_enable;
    wire partition_reset_n;
    wire mbist_start;
    wire partitions_on;
    wire bist_start_allowed;

    top_power_ctrl u_power_ctrl (
        .clk                 (clk),
        .core_reset_n        (core_reset_n),
        .test_mode           (test_mode),
        .prach_pwr_good      (prach_pwr_good),
        .power_control_write (power_control_write),
        .power_control_data  (power_control_data),
        .power_error_clear   (power_error_clear),
        .bist_start          (bist_start),
        .occasion_active     (occasion_active),
        .tone_buffers_empty  (tone_buffers_empty),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail),
        .clamp_enable        (clamp_enable),
        .partition_reset_n   (partition_reset_n),
        .mbist_start         (mbist_start),
        .partitions_isolated (),
        .isolation_start     (),
        .power_good_lost     (),
        .partitions_on       (partitions_on),
        .bist_busy           (),
        .bist_start_allowed  (bist_start_allowed),
        .power_status        (),
        .power_control       (),
        .bist_result         ()
    );

    // ------------------------------------------------------------------------
    // Top facts
    // ------------------------------------------------------------------------

    reg       started       = 1'b0;
    reg [2:0] on_history    = 3'b000;
    reg       allowed_delay = 1'b0;

    always @(posedge clk) begin
        started       <= 1'b1;
        on_history    <= {on_history[1:0], partitions_on};
        allowed_delay <= bist_start_allowed;
    end

    always @(*) begin
        if (!started)
            assume (!core_reset_n);
        if (tone_valid)
            assume (on_history[0]);
        if (occ_start)
            assume (on_history[2]);
        if (bist_start)
            assume (allowed_delay);
        if (FUNCTIONAL)
            assume (!test_mode);
    end

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    wire [45:0] outputs [0:1];

    prach_corr u_design (
        .clk               (clk),
        .rst_n             (partition_reset_n),
        .tone_data         (tone_data),
        .tone_stream       (tone_stream),
        .tone_beat         (tone_beat),
        .tone_last         (tone_last),
        .tone_valid        (tone_valid),
        .tone_buffer       (tone_buffer),
        .occ_start         (occ_start),
        .occ_buffer        (occ_buffer),
        .occ_parity        (occ_parity),
        .cfg_root_count    (cfg_root_count),
        .cfg_root_index    (cfg_root_index),
        .cfg_root_shift    (cfg_root_shift),
        .cfg_stream_enable (cfg_stream_enable),
        .prof_data         (outputs[0][33:0]),
        .prof_valid        (outputs[0][34]),
        .prof_first        (outputs[0][35]),
        .prof_last         (outputs[0][36]),
        .prof_root         (outputs[0][38:37]),
        .prof_parity       (outputs[0][39]),
        .mbist_start       (mbist_start),
        .mbist_done        (outputs[0][40]),
        .mbist_fail        (outputs[0][41]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (outputs[0][45:42])
    );

    prach_corr_mutant u_mutant (
        .clk               (clk),
        .rst_n             (partition_reset_n),
        .tone_data         (tone_data),
        .tone_stream       (tone_stream),
        .tone_beat         (tone_beat),
        .tone_last         (tone_last),
        .tone_valid        (tone_valid),
        .tone_buffer       (tone_buffer),
        .occ_start         (occ_start),
        .occ_buffer        (occ_buffer),
        .occ_parity        (occ_parity),
        .cfg_root_count    (cfg_root_count),
        .cfg_root_index    (cfg_root_index),
        .cfg_root_shift    (cfg_root_shift),
        .cfg_stream_enable (cfg_stream_enable),
        .prof_data         (outputs[1][33:0]),
        .prof_valid        (outputs[1][34]),
        .prof_first        (outputs[1][35]),
        .prof_last         (outputs[1][36]),
        .prof_root         (outputs[1][38:37]),
        .prof_parity       (outputs[1][39]),
        .mbist_start       (mbist_start),
        .mbist_done        (outputs[1][40]),
        .mbist_fail        (outputs[1][41]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (outputs[1][45:42])
    );

    // ------------------------------------------------------------------------
    // Clamped outputs
    // ------------------------------------------------------------------------

    // The first cycle is the start state, before the reset has acted.
    always @(*) begin
        if (started)
            clamped_equal: assert ((outputs[0] & {46{clamp_enable}}) == (outputs[1] & {46{clamp_enable}}));
    end

endmodule
