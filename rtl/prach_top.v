// ----------------------------------------------------------------------------
// prach_top.v  PRACH detector top: spine logic and eight partitions
// ----------------------------------------------------------------------------
module prach_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_clk,
  input  wire         axil_rst_n,
  input  wire         prach_pwr_good,

  input  wire [63:0]  s_tone_tdata,
  input  wire [4:0]   s_tone_tuser,
  input  wire         s_tone_tlast,
  input  wire         s_tone_tvalid,
  output wire         s_tone_tready,

  output wire [63:0]  m_rpt_tdata,
  output wire         m_rpt_tlast,
  output wire         m_rpt_tvalid,
  input  wire         m_rpt_tready,

  input  wire [255:0] pt_in_data,
  input  wire         pt_in_valid,
  output wire [255:0] pt_out_data,
  output wire         pt_out_valid,

  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [6:0]   scan_in,
  output wire [6:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  wire core_reset_n;
  wire axil_reset_n;
  wire axil_core_reset_n;

  top_reset_sync u_reset_sync (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .axil_reset_n      (axil_reset_n),
    .axil_core_reset_n (axil_core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------
  top_passthrough u_passthrough (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

  // --------------------------------------------------------------------------
  // Control nets
  // --------------------------------------------------------------------------
  wire         run;
  wire         run_request;
  wire         tone_draining;
  wire [1:0]   committed_root_count;
  wire [31:0]  committed_root_index;
  wire [31:0]  committed_root_shift;
  wire [31:0]  committed_stream_enable;
  wire [7:0]   committed_window_length;
  wire [5:0]   committed_window_count;
  wire [63:0]  committed_threshold_factor;
  wire [7:0]   committed_generation;
  wire [31:0]  framing_error_set;
  wire [15:0]  drop_count;
  wire [15:0]  occasion_count;
  wire [15:0]  disabled_beats;
  wire         power_control_write;
  wire [1:0]   power_control_data;
  wire         power_error_clear;
  wire         bist_start;
  wire [7:0]   power_status;
  wire [1:0]   power_control;
  wire [15:0]  bist_result;
  wire         partitions_on;
  wire         partitions_isolated;
  wire         isolation_start;
  wire         power_good_lost;
  wire         bist_busy;
  wire         bist_start_allowed;
  wire         occasion_active;
  wire         tone_buffers_empty;
  wire         clamp_enable;
  wire         partition_reset_n;
  wire         mbist_start;
  wire [7:0]   mbist_done;
  wire [7:0]   mbist_fail;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  top_axil_regs u_axil_regs (
    .clk                        (clk),
    .axil_clk                   (axil_clk),
    .core_reset_n               (core_reset_n),
    .axil_reset_n               (axil_reset_n),
    .axil_core_reset_n          (axil_core_reset_n),
    .s_axil_awaddr              (s_axil_awaddr),
    .s_axil_awvalid             (s_axil_awvalid),
    .s_axil_awready             (s_axil_awready),
    .s_axil_wdata               (s_axil_wdata),
    .s_axil_wstrb               (s_axil_wstrb),
    .s_axil_wvalid              (s_axil_wvalid),
    .s_axil_wready              (s_axil_wready),
    .s_axil_bresp               (s_axil_bresp),
    .s_axil_bvalid              (s_axil_bvalid),
    .s_axil_bready              (s_axil_bready),
    .s_axil_araddr              (s_axil_araddr),
    .s_axil_arvalid             (s_axil_arvalid),
    .s_axil_arready             (s_axil_arready),
    .s_axil_rdata               (s_axil_rdata),
    .s_axil_rresp               (s_axil_rresp),
    .s_axil_rvalid              (s_axil_rvalid),
    .s_axil_rready              (s_axil_rready),
    .run                        (run),
    .run_request                (run_request),
    .tone_draining              (tone_draining),
    .committed_root_count       (committed_root_count),
    .committed_root_index       (committed_root_index),
    .committed_root_shift       (committed_root_shift),
    .committed_stream_enable    (committed_stream_enable),
    .committed_window_length    (committed_window_length),
    .committed_window_count     (committed_window_count),
    .committed_threshold_factor (committed_threshold_factor),
    .committed_generation       (committed_generation),
    .framing_error_set          (framing_error_set),
    .drop_count                 (drop_count),
    .occasion_count             (occasion_count),
    .disabled_beats             (disabled_beats),
    .power_control_write        (power_control_write),
    .power_control_data         (power_control_data),
    .power_error_clear          (power_error_clear),
    .bist_start                 (bist_start),
    .power_status               (power_status),
    .power_control              (power_control),
    .bist_result                (bist_result),
    .partitions_on              (partitions_on),
    .partitions_isolated        (partitions_isolated),
    .bist_busy                  (bist_busy),
    .bist_start_allowed         (bist_start_allowed)
  );

  // --------------------------------------------------------------------------
  // Power control
  // --------------------------------------------------------------------------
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
    .partitions_isolated (partitions_isolated),
    .isolation_start     (isolation_start),
    .power_good_lost     (power_good_lost),
    .partitions_on       (partitions_on),
    .bist_busy           (bist_busy),
    .bist_start_allowed  (bist_start_allowed),
    .power_status        (power_status),
    .power_control       (power_control),
    .bist_result         (bist_result)
  );

  // --------------------------------------------------------------------------
  // Tone fan-out and occasion start
  // --------------------------------------------------------------------------
  wire [255:0] tone_data;
  wire [7:0]   tone_stream;
  wire [27:0]  tone_beat;
  wire [3:0]   tone_last;
  wire [7:0]   tone_valid;
  wire [3:0]   tone_buffer;
  wire [3:0]   occ_start;
  wire [3:0]   occ_buffer;
  wire [3:0]   occ_parity;
  wire [7:0]   cfg_root_count;
  wire [127:0] cfg_root_index;
  wire [127:0] cfg_root_shift;
  wire [31:0]  cfg_stream_enable;
  wire         noise_valid;
  wire         noise_buffer;
  wire [63:0]  noise_data;
  wire [1:0]   noise_clear;
  wire         issue_valid;
  wire         issue_buffer;
  wire [6:0]   issue_number;
  wire [7:0]   issue_generation;
  wire [7:0]   issue_window_length;
  wire [5:0]   issue_window_count;
  wire [63:0]  issue_threshold_factor;
  wire [31:0]  issue_framing_error;
  wire [1:0]   summaries_pending;

  // The stream positions are cleared only when both domains are in reset
  // together; each reset alone keeps them.
  wire         position_reset_n = core_reset_n | axil_reset_n;

  top_tone_fanout u_tone_fanout (
    .clk                        (clk),
    .reset_n                    (core_reset_n),
    .position_reset_n           (position_reset_n),
    .s_tone_tdata               (s_tone_tdata),
    .s_tone_tuser               (s_tone_tuser),
    .s_tone_tlast               (s_tone_tlast),
    .s_tone_tvalid              (s_tone_tvalid),
    .s_tone_tready              (s_tone_tready),
    .run                        (run),
    .run_request                (run_request),
    .partitions_on              (partitions_on),
    .bist_start                 (bist_start),
    .bist_busy                  (bist_busy),
    .summaries_pending          (summaries_pending),
    .committed_root_count       (committed_root_count),
    .committed_root_index       (committed_root_index),
    .committed_root_shift       (committed_root_shift),
    .committed_stream_enable    (committed_stream_enable),
    .committed_window_length    (committed_window_length),
    .committed_window_count     (committed_window_count),
    .committed_threshold_factor (committed_threshold_factor),
    .committed_generation       (committed_generation),
    .tone_data                  (tone_data),
    .tone_stream                (tone_stream),
    .tone_beat                  (tone_beat),
    .tone_last                  (tone_last),
    .tone_valid                 (tone_valid),
    .tone_buffer                (tone_buffer),
    .occ_start                  (occ_start),
    .occ_buffer                 (occ_buffer),
    .occ_parity                 (occ_parity),
    .cfg_root_count             (cfg_root_count),
    .cfg_root_index             (cfg_root_index),
    .cfg_root_shift             (cfg_root_shift),
    .cfg_stream_enable          (cfg_stream_enable),
    .noise_valid                (noise_valid),
    .noise_buffer               (noise_buffer),
    .noise_data                 (noise_data),
    .noise_clear                (noise_clear),
    .issue_valid                (issue_valid),
    .issue_buffer               (issue_buffer),
    .issue_number               (issue_number),
    .issue_generation           (issue_generation),
    .issue_window_length        (issue_window_length),
    .issue_window_count         (issue_window_count),
    .issue_threshold_factor     (issue_threshold_factor),
    .issue_framing_error        (issue_framing_error),
    .tone_draining              (tone_draining),
    .occasion_active            (occasion_active),
    .tone_buffers_empty         (tone_buffers_empty),
    .framing_error_set          (framing_error_set),
    .occasion_count             (occasion_count),
    .disabled_beats             (disabled_beats)
  );

  // --------------------------------------------------------------------------
  // Noise and thresholds
  // --------------------------------------------------------------------------
  wire         threshold_valid;
  wire         threshold_parity;
  wire [1:0]   threshold_root;
  wire [39:0]  threshold_value;

  top_noise_est u_noise_est (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .partitions_on          (partitions_on),
    .noise_valid            (noise_valid),
    .noise_buffer           (noise_buffer),
    .noise_data             (noise_data),
    .noise_clear            (noise_clear),
    .issue_valid            (issue_valid),
    .issue_buffer           (issue_buffer),
    .issue_parity           (issue_number[0]),
    .issue_threshold_factor (issue_threshold_factor),
    .threshold_valid        (threshold_valid),
    .threshold_parity       (threshold_parity),
    .threshold_root         (threshold_root),
    .threshold_value        (threshold_value)
  );

  // --------------------------------------------------------------------------
  // Partition outputs through the clamps
  // --------------------------------------------------------------------------
  wire [271:0] raw_data;
  wire [7:0]   raw_valid;
  wire [7:0]   raw_first;
  wire [7:0]   raw_last;
  wire [15:0]  raw_root;
  wire [7:0]   raw_parity;
  wire [7:0]   raw_mbist_done;
  wire [7:0]   raw_mbist_fail;
  wire [271:0] prof_data;
  wire [7:0]   prof_valid;
  wire [7:0]   prof_first;
  wire [7:0]   prof_last;
  wire [15:0]  prof_root;
  wire [7:0]   prof_parity;
  wire [31:0]  raw_scan_out;
  wire [31:0]  partition_scan_in;
  wire [31:0]  partition_scan_out;

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------
  // scan_in/scan_out [2:0] are the top's own chains, stitched in the flow.
  // Partition chain i runs from scan_in[3 + i] through u_corr0, 1, 2, 3, 7,
  // 6, 5, 4 (lower row west to east, upper row east to west) to
  // scan_out[3 + i], each hop through the clamps, which test_mode opens.
  // scan_out[6:3] is driven straight from the last clamp: a top register
  // there would put an always-on flop into a PD_PRACH chain, and the path
  // from the last partition flop has the whole shift budget.
  assign scan_out[2:0]            = 3'b000;
  assign partition_scan_in[3:0]   = scan_in[6:3];
  assign partition_scan_in[7:4]   = partition_scan_out[3:0];
  assign partition_scan_in[11:8]  = partition_scan_out[7:4];
  assign partition_scan_in[15:12] = partition_scan_out[11:8];
  assign partition_scan_in[31:28] = partition_scan_out[15:12];
  assign partition_scan_in[27:24] = partition_scan_out[31:28];
  assign partition_scan_in[23:20] = partition_scan_out[27:24];
  assign partition_scan_in[19:16] = partition_scan_out[23:20];
  assign scan_out[6:3]            = partition_scan_out[19:16];

  // --------------------------------------------------------------------------
  // Partition 0
  // --------------------------------------------------------------------------
  prach_corr u_corr0 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[63:0]),
    .tone_stream       (tone_stream[1:0]),
    .tone_beat         (tone_beat[6:0]),
    .tone_last         (tone_last[0]),
    .tone_valid        (tone_valid[0]),
    .tone_buffer       (tone_buffer[0]),
    .occ_start         (occ_start[0]),
    .occ_buffer        (occ_buffer[0]),
    .occ_parity        (occ_parity[0]),
    .cfg_root_count    (cfg_root_count[1:0]),
    .cfg_root_index    (cfg_root_index[31:0]),
    .cfg_root_shift    (cfg_root_shift[31:0]),
    .cfg_stream_enable (cfg_stream_enable[3:0]),
    .prof_data         (raw_data[33:0]),
    .prof_valid        (raw_valid[0]),
    .prof_first        (raw_first[0]),
    .prof_last         (raw_last[0]),
    .prof_root         (raw_root[1:0]),
    .prof_parity       (raw_parity[0]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[0]),
    .mbist_fail        (raw_mbist_fail[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[3:0]),
    .scan_out          (raw_scan_out[3:0])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp0 (
    .data_in  ({raw_scan_out[3:0], raw_mbist_fail[0], raw_mbist_done[0], raw_parity[0], raw_root[1:0], raw_last[0], raw_first[0], raw_valid[0], raw_data[33:0]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[3:0], mbist_fail[0], mbist_done[0], prof_parity[0], prof_root[1:0], prof_last[0], prof_first[0], prof_valid[0], prof_data[33:0]})
  );

  // --------------------------------------------------------------------------
  // Partition 1
  // --------------------------------------------------------------------------
  prach_corr u_corr1 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[127:64]),
    .tone_stream       (tone_stream[3:2]),
    .tone_beat         (tone_beat[13:7]),
    .tone_last         (tone_last[1]),
    .tone_valid        (tone_valid[1]),
    .tone_buffer       (tone_buffer[1]),
    .occ_start         (occ_start[1]),
    .occ_buffer        (occ_buffer[1]),
    .occ_parity        (occ_parity[1]),
    .cfg_root_count    (cfg_root_count[3:2]),
    .cfg_root_index    (cfg_root_index[63:32]),
    .cfg_root_shift    (cfg_root_shift[63:32]),
    .cfg_stream_enable (cfg_stream_enable[7:4]),
    .prof_data         (raw_data[67:34]),
    .prof_valid        (raw_valid[1]),
    .prof_first        (raw_first[1]),
    .prof_last         (raw_last[1]),
    .prof_root         (raw_root[3:2]),
    .prof_parity       (raw_parity[1]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[1]),
    .mbist_fail        (raw_mbist_fail[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[7:4]),
    .scan_out          (raw_scan_out[7:4])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp1 (
    .data_in  ({raw_scan_out[7:4], raw_mbist_fail[1], raw_mbist_done[1], raw_parity[1], raw_root[3:2], raw_last[1], raw_first[1], raw_valid[1], raw_data[67:34]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[7:4], mbist_fail[1], mbist_done[1], prof_parity[1], prof_root[3:2], prof_last[1], prof_first[1], prof_valid[1], prof_data[67:34]})
  );

  // --------------------------------------------------------------------------
  // Partition 2
  // --------------------------------------------------------------------------
  prach_corr u_corr2 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[191:128]),
    .tone_stream       (tone_stream[5:4]),
    .tone_beat         (tone_beat[20:14]),
    .tone_last         (tone_last[2]),
    .tone_valid        (tone_valid[2]),
    .tone_buffer       (tone_buffer[2]),
    .occ_start         (occ_start[2]),
    .occ_buffer        (occ_buffer[2]),
    .occ_parity        (occ_parity[2]),
    .cfg_root_count    (cfg_root_count[5:4]),
    .cfg_root_index    (cfg_root_index[95:64]),
    .cfg_root_shift    (cfg_root_shift[95:64]),
    .cfg_stream_enable (cfg_stream_enable[11:8]),
    .prof_data         (raw_data[101:68]),
    .prof_valid        (raw_valid[2]),
    .prof_first        (raw_first[2]),
    .prof_last         (raw_last[2]),
    .prof_root         (raw_root[5:4]),
    .prof_parity       (raw_parity[2]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[2]),
    .mbist_fail        (raw_mbist_fail[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[11:8]),
    .scan_out          (raw_scan_out[11:8])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp2 (
    .data_in  ({raw_scan_out[11:8], raw_mbist_fail[2], raw_mbist_done[2], raw_parity[2], raw_root[5:4], raw_last[2], raw_first[2], raw_valid[2], raw_data[101:68]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[11:8], mbist_fail[2], mbist_done[2], prof_parity[2], prof_root[5:4], prof_last[2], prof_first[2], prof_valid[2], prof_data[101:68]})
  );

  // --------------------------------------------------------------------------
  // Partition 3
  // --------------------------------------------------------------------------
  prach_corr u_corr3 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[255:192]),
    .tone_stream       (tone_stream[7:6]),
    .tone_beat         (tone_beat[27:21]),
    .tone_last         (tone_last[3]),
    .tone_valid        (tone_valid[3]),
    .tone_buffer       (tone_buffer[3]),
    .occ_start         (occ_start[3]),
    .occ_buffer        (occ_buffer[3]),
    .occ_parity        (occ_parity[3]),
    .cfg_root_count    (cfg_root_count[7:6]),
    .cfg_root_index    (cfg_root_index[127:96]),
    .cfg_root_shift    (cfg_root_shift[127:96]),
    .cfg_stream_enable (cfg_stream_enable[15:12]),
    .prof_data         (raw_data[135:102]),
    .prof_valid        (raw_valid[3]),
    .prof_first        (raw_first[3]),
    .prof_last         (raw_last[3]),
    .prof_root         (raw_root[7:6]),
    .prof_parity       (raw_parity[3]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[3]),
    .mbist_fail        (raw_mbist_fail[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[15:12]),
    .scan_out          (raw_scan_out[15:12])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp3 (
    .data_in  ({raw_scan_out[15:12], raw_mbist_fail[3], raw_mbist_done[3], raw_parity[3], raw_root[7:6], raw_last[3], raw_first[3], raw_valid[3], raw_data[135:102]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[15:12], mbist_fail[3], mbist_done[3], prof_parity[3], prof_root[7:6], prof_last[3], prof_first[3], prof_valid[3], prof_data[135:102]})
  );

  // --------------------------------------------------------------------------
  // Partition 4
  // --------------------------------------------------------------------------
  prach_corr u_corr4 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[63:0]),
    .tone_stream       (tone_stream[1:0]),
    .tone_beat         (tone_beat[6:0]),
    .tone_last         (tone_last[0]),
    .tone_valid        (tone_valid[4]),
    .tone_buffer       (tone_buffer[0]),
    .occ_start         (occ_start[0]),
    .occ_buffer        (occ_buffer[0]),
    .occ_parity        (occ_parity[0]),
    .cfg_root_count    (cfg_root_count[1:0]),
    .cfg_root_index    (cfg_root_index[31:0]),
    .cfg_root_shift    (cfg_root_shift[31:0]),
    .cfg_stream_enable (cfg_stream_enable[19:16]),
    .prof_data         (raw_data[169:136]),
    .prof_valid        (raw_valid[4]),
    .prof_first        (raw_first[4]),
    .prof_last         (raw_last[4]),
    .prof_root         (raw_root[9:8]),
    .prof_parity       (raw_parity[4]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[4]),
    .mbist_fail        (raw_mbist_fail[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[19:16]),
    .scan_out          (raw_scan_out[19:16])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp4 (
    .data_in  ({raw_scan_out[19:16], raw_mbist_fail[4], raw_mbist_done[4], raw_parity[4], raw_root[9:8], raw_last[4], raw_first[4], raw_valid[4], raw_data[169:136]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[19:16], mbist_fail[4], mbist_done[4], prof_parity[4], prof_root[9:8], prof_last[4], prof_first[4], prof_valid[4], prof_data[169:136]})
  );

  // --------------------------------------------------------------------------
  // Partition 5
  // --------------------------------------------------------------------------
  prach_corr u_corr5 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[127:64]),
    .tone_stream       (tone_stream[3:2]),
    .tone_beat         (tone_beat[13:7]),
    .tone_last         (tone_last[1]),
    .tone_valid        (tone_valid[5]),
    .tone_buffer       (tone_buffer[1]),
    .occ_start         (occ_start[1]),
    .occ_buffer        (occ_buffer[1]),
    .occ_parity        (occ_parity[1]),
    .cfg_root_count    (cfg_root_count[3:2]),
    .cfg_root_index    (cfg_root_index[63:32]),
    .cfg_root_shift    (cfg_root_shift[63:32]),
    .cfg_stream_enable (cfg_stream_enable[23:20]),
    .prof_data         (raw_data[203:170]),
    .prof_valid        (raw_valid[5]),
    .prof_first        (raw_first[5]),
    .prof_last         (raw_last[5]),
    .prof_root         (raw_root[11:10]),
    .prof_parity       (raw_parity[5]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[5]),
    .mbist_fail        (raw_mbist_fail[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[23:20]),
    .scan_out          (raw_scan_out[23:20])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp5 (
    .data_in  ({raw_scan_out[23:20], raw_mbist_fail[5], raw_mbist_done[5], raw_parity[5], raw_root[11:10], raw_last[5], raw_first[5], raw_valid[5], raw_data[203:170]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[23:20], mbist_fail[5], mbist_done[5], prof_parity[5], prof_root[11:10], prof_last[5], prof_first[5], prof_valid[5], prof_data[203:170]})
  );

  // --------------------------------------------------------------------------
  // Partition 6
  // --------------------------------------------------------------------------
  prach_corr u_corr6 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[191:128]),
    .tone_stream       (tone_stream[5:4]),
    .tone_beat         (tone_beat[20:14]),
    .tone_last         (tone_last[2]),
    .tone_valid        (tone_valid[6]),
    .tone_buffer       (tone_buffer[2]),
    .occ_start         (occ_start[2]),
    .occ_buffer        (occ_buffer[2]),
    .occ_parity        (occ_parity[2]),
    .cfg_root_count    (cfg_root_count[5:4]),
    .cfg_root_index    (cfg_root_index[95:64]),
    .cfg_root_shift    (cfg_root_shift[95:64]),
    .cfg_stream_enable (cfg_stream_enable[27:24]),
    .prof_data         (raw_data[237:204]),
    .prof_valid        (raw_valid[6]),
    .prof_first        (raw_first[6]),
    .prof_last         (raw_last[6]),
    .prof_root         (raw_root[13:12]),
    .prof_parity       (raw_parity[6]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[6]),
    .mbist_fail        (raw_mbist_fail[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[27:24]),
    .scan_out          (raw_scan_out[27:24])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp6 (
    .data_in  ({raw_scan_out[27:24], raw_mbist_fail[6], raw_mbist_done[6], raw_parity[6], raw_root[13:12], raw_last[6], raw_first[6], raw_valid[6], raw_data[237:204]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[27:24], mbist_fail[6], mbist_done[6], prof_parity[6], prof_root[13:12], prof_last[6], prof_first[6], prof_valid[6], prof_data[237:204]})
  );

  // --------------------------------------------------------------------------
  // Partition 7
  // --------------------------------------------------------------------------
  prach_corr u_corr7 (
    .clk               (clk),
    .rst_n             (partition_reset_n),
    .tone_data         (tone_data[255:192]),
    .tone_stream       (tone_stream[7:6]),
    .tone_beat         (tone_beat[27:21]),
    .tone_last         (tone_last[3]),
    .tone_valid        (tone_valid[7]),
    .tone_buffer       (tone_buffer[3]),
    .occ_start         (occ_start[3]),
    .occ_buffer        (occ_buffer[3]),
    .occ_parity        (occ_parity[3]),
    .cfg_root_count    (cfg_root_count[7:6]),
    .cfg_root_index    (cfg_root_index[127:96]),
    .cfg_root_shift    (cfg_root_shift[127:96]),
    .cfg_stream_enable (cfg_stream_enable[31:28]),
    .prof_data         (raw_data[271:238]),
    .prof_valid        (raw_valid[7]),
    .prof_first        (raw_first[7]),
    .prof_last         (raw_last[7]),
    .prof_root         (raw_root[15:14]),
    .prof_parity       (raw_parity[7]),
    .mbist_start       (mbist_start),
    .mbist_done        (raw_mbist_done[7]),
    .mbist_fail        (raw_mbist_fail[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[31:28]),
    .scan_out          (raw_scan_out[31:28])
  );

  prach_clamp #(
    .WIDTH    (46)
  ) u_clamp7 (
    .data_in  ({raw_scan_out[31:28], raw_mbist_fail[7], raw_mbist_done[7], raw_parity[7], raw_root[15:14], raw_last[7], raw_first[7], raw_valid[7], raw_data[271:238]}),
    .enable   (clamp_enable),
    .data_out ({partition_scan_out[31:28], mbist_fail[7], mbist_done[7], prof_parity[7], prof_root[15:14], prof_last[7], prof_first[7], prof_valid[7], prof_data[271:238]})
  );

  // --------------------------------------------------------------------------
  // Profile sum
  // --------------------------------------------------------------------------
  wire [36:0]  sum_data;
  wire         sum_valid;
  wire         sum_first;
  wire         sum_last;
  wire [1:0]   sum_root;
  wire         sum_parity;

  top_profile_sum u_profile_sum (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .partitions_on (partitions_on),
    .prof_data     (prof_data),
    .prof_valid    (prof_valid),
    .prof_first    (prof_first),
    .prof_last     (prof_last),
    .prof_root     (prof_root),
    .prof_parity   (prof_parity),
    .sum_data      (sum_data),
    .sum_valid     (sum_valid),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .sum_root      (sum_root),
    .sum_parity    (sum_parity)
  );

  // --------------------------------------------------------------------------
  // Occasion contexts
  // --------------------------------------------------------------------------
  wire         window_parity;
  wire [7:0]   window_length;
  wire [5:0]   window_count;
  wire [1:0]   in_use;
  wire         compare_parity;
  wire [1:0]   compare_root;
  wire [39:0]  compare_threshold;
  wire [6:0]   compare_number;
  wire         summary_parity;
  wire [6:0]   summary_number;
  wire [7:0]   summary_generation;
  wire [7:0]   summary_dropped;
  wire [31:0]  summary_framing_error;
  wire         drop_valid;
  wire         drop_parity;
  wire         close_valid;
  wire         close_parity;

  top_context u_context (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .issue_valid           (issue_valid),
    .issue_number          (issue_number),
    .issue_generation      (issue_generation),
    .issue_window_length   (issue_window_length),
    .issue_window_count    (issue_window_count),
    .issue_framing_error   (issue_framing_error),
    .threshold_valid       (threshold_valid),
    .threshold_parity      (threshold_parity),
    .threshold_root        (threshold_root),
    .threshold_value       (threshold_value),
    .drop_valid            (drop_valid),
    .drop_parity           (drop_parity),
    .close_valid           (close_valid),
    .close_parity          (close_parity),
    .window_parity         (window_parity),
    .window_length         (window_length),
    .window_count          (window_count),
    .in_use                (in_use),
    .compare_parity        (compare_parity),
    .compare_root          (compare_root),
    .compare_threshold     (compare_threshold),
    .compare_number        (compare_number),
    .summary_parity        (summary_parity),
    .summary_number        (summary_number),
    .summary_generation    (summary_generation),
    .summary_dropped       (summary_dropped),
    .summary_framing_error (summary_framing_error)
  );

  // --------------------------------------------------------------------------
  // Window peaks
  // --------------------------------------------------------------------------
  wire         report_valid;
  wire         report_parity;
  wire [63:0]  report_data;
  wire         done_valid;
  wire         done_parity;

  top_peak_detect u_peak_detect (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .partitions_on     (partitions_on),
    .sum_data          (sum_data),
    .sum_valid         (sum_valid),
    .sum_first         (sum_first),
    .sum_last          (sum_last),
    .sum_root          (sum_root),
    .sum_parity        (sum_parity),
    .window_parity     (window_parity),
    .window_length     (window_length),
    .window_count      (window_count),
    .in_use            (in_use),
    .compare_parity    (compare_parity),
    .compare_root      (compare_root),
    .compare_threshold (compare_threshold),
    .compare_number    (compare_number),
    .report_valid      (report_valid),
    .report_parity     (report_parity),
    .report_data       (report_data),
    .done_valid        (done_valid),
    .done_parity       (done_parity)
  );

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------
  wire         report_out_valid;

  top_report u_report (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .partitions_on         (partitions_on),
    .power_good_lost       (power_good_lost),
    .issue_valid           (issue_valid),
    .report_valid          (report_valid),
    .report_parity         (report_parity),
    .report_data           (report_data),
    .done_valid            (done_valid),
    .in_use                (in_use),
    .summary_parity        (summary_parity),
    .summary_number        (summary_number),
    .summary_generation    (summary_generation),
    .summary_dropped       (summary_dropped),
    .summary_framing_error (summary_framing_error),
    .drop_valid            (drop_valid),
    .drop_parity           (drop_parity),
    .close_valid           (close_valid),
    .close_parity          (close_parity),
    .m_rpt_tdata           (m_rpt_tdata),
    .m_rpt_tlast           (m_rpt_tlast),
    .m_rpt_tvalid          (report_out_valid),
    .m_rpt_tready          (m_rpt_tready),
    .summaries_pending     (summaries_pending),
    .drop_count            (drop_count)
  );

  // TVALID falls just after the edge at which the synchronized core reset
  // asserts, one edge before the FIFO is cleared, so a beat taken at that
  // edge is seen taken by both sides.
  assign m_rpt_tvalid = report_out_valid & core_reset_n;

endmodule
