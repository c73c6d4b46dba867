// ----------------------------------------------------------------------------
// reset_sync_window.sv  Clamps closed after a partition reset release
// ----------------------------------------------------------------------------

// Every input of the power controller is free, and the core reset is
// asserted in the first cycle, as at power-up. high_cycles counts the cycles
// since partition_reset_n rose, 0 in its first cycle high. Outside test mode
// the clamps must stay closed for the first LENGTH of them.
module reset_sync_window #(
    parameter LENGTH = 8
) (
    input  wire       clk,
    input  wire       core_reset_n,
    input  wire       test_mode,
    input  wire       prach_pwr_good,
    input  wire       power_control_write,
    input  wire [1:0] power_control_data,
    input  wire       power_error_clear,
    input  wire       bist_start,
    input  wire       occasion_active,
    input  wire       tone_buffers_empty,
    input  wire [7:0] mbist_done,
    input  wire [7:0] mbist_fail
);

    wire clamp_enable;
    wire partition_reset_n;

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
        .mbist_start         (),
        .partitions_isolated (),
        .isolation_start     (),
        .power_good_lost     (),
        .partitions_on       (),
        .bist_busy           (),
        .bist_start_allowed  (),
        .power_status        (),
        .power_control       (),
        .bist_result         ()
    );

    // ------------------------------------------------------------------------
    // Cycles since the release
    // ------------------------------------------------------------------------

    reg       started     = 1'b0;
    reg [3:0] high_cycles = 4'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (!partition_reset_n)
            high_cycles <= 4'd0;
        else if (high_cycles != 4'd15)
            high_cycles <= high_cycles + 4'd1;
    end

    always @(*) begin
        if (!started)
            assume (!core_reset_n);
    end

    // ------------------------------------------------------------------------
    // Clamps
    // ------------------------------------------------------------------------

    always @(*) begin
        if (started && partition_reset_n && (high_cycles < LENGTH) && !test_mode)
            clamps_closed: assert (!clamp_enable);
    end

endmodule
