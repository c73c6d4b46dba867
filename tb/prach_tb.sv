// ----------------------------------------------------------------------------
// prach_tb.sv  self-checking top-level testbench for prach_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module prach_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID                 = 12'h000;
  localparam logic [11:0] ADDR_CONTROL            = 12'h004;
  localparam logic [11:0] ADDR_STATUS             = 12'h008;
  localparam logic [11:0] ADDR_POWER_CONTROL      = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CONTROL       = 12'h010;
  localparam logic [11:0] ADDR_BIST_RESULT        = 12'h014;
  localparam logic [11:0] ADDR_COMMIT             = 12'h018;
  localparam logic [11:0] ADDR_GENERATION         = 12'h01C;
  localparam logic [11:0] ADDR_ROOT_COUNT         = 12'h020;
  localparam logic [11:0] ADDR_ROOT_INDEX         = 12'h024;
  localparam logic [11:0] ADDR_ROOT_SHIFT         = 12'h028;
  localparam logic [11:0] ADDR_STREAM_ENABLE      = 12'h02C;
  localparam logic [11:0] ADDR_WINDOW             = 12'h030;
  localparam logic [11:0] ADDR_THRESHOLD_01       = 12'h034;
  localparam logic [11:0] ADDR_THRESHOLD_23       = 12'h038;
  localparam logic [11:0] ADDR_FRAMING_ERROR      = 12'h040;
  localparam logic [11:0] ADDR_DROP_COUNT         = 12'h044;
  localparam logic [11:0] ADDR_OCCASION_COUNT     = 12'h048;
  localparam logic [11:0] ADDR_DISABLED_BEATS     = 12'h04C;
  localparam logic [11:0] ADDR_POWER_STATUS_CLEAR = 12'h050;

  localparam logic [31:0] ID_VALUE                = 32'h5052_4143;

  // STATUS bits
  localparam int STATUS_SAFE_OFF        = 0;
  localparam int STATUS_ISOLATED        = 1;
  localparam int STATUS_PARTITION_RESET = 2;
  localparam int STATUS_POWER_ERROR     = 3;
  localparam int STATUS_BIST_BUSY       = 4;
  localparam int STATUS_BIST_DONE       = 5;
  localparam int STATUS_BIST_FAIL       = 6;
  localparam int STATUS_POWER_GOOD      = 7;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Schedule and limits
  // ==========================================================================
  // Four-root occasion, also the longest wait for one occasion
  localparam int OCCASION_LIMIT    = 13312;

  // Minimum reset lengths of the specification, in cycles of each reset's own clock
  localparam int CORE_RESET_MIN    = 4;
  localparam int AXIL_RESET_MIN    = 4;

  // Settling after a power-control write
  localparam int POWER_SETTLE      = 16;

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================
  // Both clocks start low, so that no falling edge comes before the first
  // rising one: a reset held from time zero acts in simulation only at that
  // edge, and the checks at the falling edge would see the random start state.
  logic         clk      = 1'b0;
  logic         axil_clk = 1'b0;
  logic rst_n          = '0;
  logic axil_rst_n     = '0;
  logic prach_pwr_good = '0;

  logic [63:0] s_tone_tdata  = '0;
  logic [4:0]  s_tone_tuser  = '0;
  logic        s_tone_tlast  = '0;
  logic        s_tone_tvalid = '0;
  wire          s_tone_tready;

  wire  [63:0]  m_rpt_tdata;
  wire          m_rpt_tlast;
  wire          m_rpt_tvalid;
  logic         m_rpt_tready = '0;

  logic [255:0] pt_in_data  = '0;
  logic         pt_in_valid = '0;
  wire  [255:0] pt_out_data;
  wire          pt_out_valid;

  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = '0;
  wire          s_axil_awready;
  logic [31:0] s_axil_wdata  = '0;
  logic [3:0]  s_axil_wstrb  = '0;
  logic        s_axil_wvalid = '0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic        s_axil_bready  = '0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = '0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = '0;

  logic       scan_en   = '0;
  logic       test_mode = '0;
  logic [6:0] scan_in   = '0;
  wire  [6:0] scan_out;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .prach_pwr_good (prach_pwr_good),
    .s_tone_tdata   (s_tone_tdata),
    .s_tone_tuser   (s_tone_tuser),
    .s_tone_tlast   (s_tone_tlast),
    .s_tone_tvalid  (s_tone_tvalid),
    .s_tone_tready  (s_tone_tready),
    .m_rpt_tdata    (m_rpt_tdata),
    .m_rpt_tlast    (m_rpt_tlast),
    .m_rpt_tvalid   (m_rpt_tvalid),
    .m_rpt_tready   (m_rpt_tready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "bench_report.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks come from one process, so their rising edges fall in one time
  // step. Inputs change at the falling edge of clk and outputs are sampled
  // there, which keeps the bench free of races with either clock.
  realtime clk_rise_time         = -1.0;
  realtime axil_rise_time        = -1.0;
  int      core_reset_clk_edges  = 0;
  int      core_reset_axil_edges = 0;
  int      axil_reset_axil_edges = 0;
  bit      core_started          = 1'b0;

  initial begin
    clock_setup();
    clk      = 1'b0;
    axil_clk = 1'b0;
    cycle    = 0;
    #(clk_low);
    forever begin
      // Edge times and rising edges met by the core reset
      clk_rise_time        = $realtime;
      core_reset_clk_edges = rst_n ? 0 : core_reset_clk_edges + 1;
      core_started         = core_started | (core_reset_clk_edges > 1);
      if (!axil_clk) begin
        axil_rise_time        = $realtime;
        core_reset_axil_edges = rst_n ? 0 : core_reset_axil_edges + 1;
        axil_reset_axil_edges = axil_rst_n ? 0 : axil_reset_axil_edges + 1;
      end
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      cycle    = cycle + 1;
      #(clk_high);
      clk      = 1'b0;
      #(clk_low);
    end
  end

  // ==========================================================================
  // Resets and power-good
  // ==========================================================================
  // Reset and power-good edges fall 200 ps after a rising clk edge, clear of
  // both the rising edge and the bench's sampling point.
  int core_reset_epoch = 0;
  int axil_reset_epoch = 0;

  task automatic to_reset_point();
    @(posedge clk);
    #0.2;
  endtask

  // Core reset of a given length in clk cycles
  task automatic core_reset_pulse(int cycles);
    to_reset_point();
    rst_n = 1'b0;
    core_reset_epoch++;
    repeat (cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // AXI4-Lite reset of a given length in axil_clk cycles
  task automatic axil_reset_pulse(int cycles);
    @(posedge axil_clk);
    #0.2;
    axil_rst_n = 1'b0;
    axil_reset_epoch++;
    repeat (cycles) @(posedge axil_clk);
    #0.2;
    axil_rst_n = 1'b1;
  endtask

  // Both resets together, each at its own length
  task automatic both_reset_pulse(int core_cycles, int axil_cycles);
    @(posedge axil_clk);
    #0.2;
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    core_reset_epoch++;
    axil_reset_epoch++;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (axil_cycles) @(posedge axil_clk);
        #0.2;
        axil_rst_n = 1'b1;
      end
    join
  endtask

  task automatic set_power_good(logic value);
    to_reset_point();
    prach_pwr_good = value;
  endtask

  // ==========================================================================
  // Pass-through driver and checker
  // ==========================================================================
  // pt_out must equal pt_in of two cycles before in every cycle, through
  // resets, isolation and power-good loss. Only the first two cycles after
  // time zero are skipped, since the stages have no reset.
  logic [256:0] pt_history_1     = '0;
  logic [256:0] pt_history_2     = '0;
  int           pt_cycles        = 0;
  int           pt_errors        = 0;
  int           pt_valid_percent = 90;

  always @(negedge clk) begin
    if (pt_cycles >= 2) begin
      checks++;
      if ({pt_out_valid, pt_out_data} !== pt_history_2) begin
        pt_errors++;
        if (pt_errors <= 5)
          fail($sformatf("pass-through: expected valid %0b data %0h, got valid %0b data %0h",
                         pt_history_2[256], pt_history_2[255:0], pt_out_valid, pt_out_data));
        else
          errors++;
      end
    end
    pt_history_2 = pt_history_1;
    for (int word = 0; word < 8; word++)
      pt_in_data[32*word +: 32] = $urandom;
    pt_in_valid  = ($urandom % 100) < pt_valid_percent;
    pt_history_1 = {pt_in_valid, pt_in_data};
    pt_cycles++;
  end

  // ==========================================================================
  // Tone source
  // ==========================================================================
  typedef struct packed {
    logic [4:0]  user;
    logic        last;
    logic [63:0] data;
  } tone_beat_t;

  tone_beat_t tone_queue[$];
  int tone_gap_percent = 0;
  bit tone_holding     = 1'b0;

  always @(negedge clk) begin
    if (!tone_holding) begin
      if (tone_queue.size() != 0 && ($urandom % 100) >= tone_gap_percent) begin
        s_tone_tvalid = 1'b1;
        s_tone_tuser  = tone_queue[0].user;
        s_tone_tlast  = tone_queue[0].last;
        s_tone_tdata  = tone_queue[0].data;
        tone_holding  = 1'b1;
      end else begin
        s_tone_tvalid = 1'b0;
      end
    end
  end

  // The beat counts as taken by TREADY 1 ps before the rising edge, which is
  // the port as the block sees it at the edge, also when a reset falls
  // between the falling edge and the rising one.
  always @(negedge clk) begin
    #(clk_low - 0.001);
    if (tone_holding && s_tone_tvalid && s_tone_tready === 1'b1) begin
      void'(tone_queue.pop_front());
      tone_holding = 1'b0;
    end
  end

  task automatic tone_flush();
    @(negedge clk);
    tone_queue.delete();
    tone_holding  = 1'b0;
    s_tone_tvalid = 1'b0;
  endtask

  task automatic wait_tones_sent(int limit_cycles);
    int waited = 0;
    while ((tone_queue.size() != 0 || tone_holding) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("tone port stalled: %0d beats still queued after %0d cycles", tone_queue.size(), limit_cycles));
  endtask

  // ==========================================================================
  // Report sink
  // ==========================================================================
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    longint      cycle;
  } report_t;

  typedef struct {
    logic [63:0] data;
    logic [63:0] mask;
    string       tag;
  } expect_t;

  ready_mode_t rpt_ready_mode = READY_ALWAYS;
  report_t     rx_log[$];
  expect_t     expect_queue[$];
  bit     strict_reports       = 1'b1;
  longint last_summary_cycle   = 0;
  longint max_summary_interval = 0;
  int     summaries_seen       = 0;
  bit     measure_interval     = '0;

  logic        rpt_held_valid = '0;
  logic [64:0] rpt_held_beat  = '0;
  int          rpt_held_epoch = 0;

  always @(negedge clk) begin
    // Held beat must stay until taken, unless a core reset came between
    if (rpt_held_valid && rst_n && rpt_held_epoch == core_reset_epoch) begin
      checks++;
      if (!m_rpt_tvalid)
        fail("report: TVALID dropped before the beat was taken");
      else if ({m_rpt_tlast, m_rpt_tdata} !== rpt_held_beat)
        fail($sformatf("report: held beat changed from %0h to %0h", rpt_held_beat, {m_rpt_tlast, m_rpt_tdata}));
    end

    // Reset closes the port at the second clk edge it meets
    if (!rst_n && core_reset_clk_edges > 1) begin
      checks++;
      if (m_rpt_tvalid !== 1'b0)
        fail("report: TVALID high after a clk edge in the core reset");
    end

    case (rpt_ready_mode)
      READY_ALWAYS: m_rpt_tready = 1'b1;
      READY_RANDOM: m_rpt_tready = ($urandom % 4) != 0;
      default:      m_rpt_tready = 1'b0;
    endcase

    // Before the synchronized core reset first asserts, the report port is
    // unknown and carries no beat.
    rpt_held_valid = core_started && m_rpt_tvalid && !m_rpt_tready;
    rpt_held_beat  = {m_rpt_tlast, m_rpt_tdata};
    rpt_held_epoch = core_reset_epoch;

    if (core_started && m_rpt_tvalid === 1'b1 && m_rpt_tready)
      receive_report(m_rpt_tdata, m_rpt_tlast);
  end

  function automatic void receive_report(logic [63:0] data, logic last);
    report_t beat;
    beat.data  = data;
    beat.last  = last;
    beat.cycle = cycle;
    rx_log.push_back(beat);
    checks++;
    if (last !== data[63])
      fail($sformatf("report: TLAST %0b on a beat of kind %0b (%0h)", last, data[63], data));
    if (data[63]) begin
      if (measure_interval && summaries_seen > 0 && cycle - last_summary_cycle > max_summary_interval)
        max_summary_interval = cycle - last_summary_cycle;
      last_summary_cycle = cycle;
      summaries_seen++;
    end
    if (strict_reports) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("report: unexpected beat %0h (%0s)", data, describe_beat(data)));
      end else begin
        expect_t expected = expect_queue.pop_front();
        if ((data & expected.mask) !== (expected.data & expected.mask))
          fail($sformatf("report %0s: expected %0h (%0s), got %0h (%0s)", expected.tag,
                         expected.data, describe_beat(expected.data), data, describe_beat(data)));
      end
    end
  endfunction

  function automatic string describe_beat(logic [63:0] data);
    if (data[63])
      return $sformatf("summary occasion %0d generation %0d dropped %0d aborted %0b power %0b framing %0b streams %08h",
                       data[62:56], data[55:48], data[47:40], data[39], data[38], data[37], data[31:0]);
    return $sformatf("window occasion %0d root %0d window %0d lag %0d peak %0d",
                     data[62:56], data[55:54], data[53:48], data[47:40], data[36:0]);
  endfunction

  task automatic wait_expected_drained(int limit_cycles, string what);
    int waited = 0;
    while (expect_queue.size() != 0 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (expect_queue.size() != 0)
      fail($sformatf("%0s: %0d expected report beats missing after %0d cycles, next %0s (%0h)", what,
                     expect_queue.size(), limit_cycles, expect_queue[0].tag, expect_queue[0].data));
    expect_queue.delete();
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // The bench drives and samples AXI4-Lite at the falling clk edge just before
  // each rising axil_clk edge, when both clock domains have settled.
  bit axil_random_ready = '0;
  bit axil_lock         = '0;
  bit axil_write_open   = '0;
  bit axil_read_open    = '0;
  int axil_timeout      = 4000;

  task automatic axil_step();
    @(negedge clk);
    while (axil_clk !== 1'b0)
      @(negedge clk);
  endtask

  // One process carries out and checks every transfer, so each call site
  // stays small, which keeps Verilator's inlined bench compact. A write may
  // hold back either channel by a few cycles. aborted = 1 when axil_rst_n
  // cut the transfer short.
  bit          request_write        = '0;
  logic [11:0] request_address      = '0;
  logic [31:0] request_data         = '0;
  logic [3:0]  request_strobe       = '0;
  int          request_aw_delay     = 0;
  int          request_w_delay      = 0;
  bit          request_check        = '0;
  logic [1:0]  request_response     = '0;
  bit          request_compare      = '0;
  logic [31:0] request_expected     = '0;
  logic [31:0] request_mask         = '0;
  bit          axil_request_valid   = '0;
  bit          axil_request_done    = '0;
  logic [31:0] axil_result_data     = '0;
  logic [1:0]  axil_result_response = '0;
  bit          axil_result_aborted  = '0;

  // kind: 0 raw write, 1 raw read, 2 checked write, 3 checked read, 4 read and compare
  task automatic axil_call(int kind, logic [11:0] address, logic [31:0] data, logic [1:0] response,
                           logic [31:0] mask);
    while (axil_lock)
      @(negedge clk);
    axil_lock          = 1'b1;
    request_write      = kind == 0 || kind == 2;
    request_address    = address;
    request_data       = data;
    request_check      = kind >= 2;
    request_response   = response;
    request_compare    = kind == 4;
    request_expected   = data;
    request_mask       = mask;
    axil_request_done  = 1'b0;
    axil_request_valid = 1'b1;
    wait (axil_request_done);
    request_strobe     = 4'hF;
    request_aw_delay   = 0;
    request_w_delay    = 0;
    axil_lock          = 1'b0;
  endtask

  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay,
                                output logic [1:0] response, output bit aborted);
    while (axil_lock)
      @(negedge clk);
    request_strobe   = strobe;
    request_aw_delay = aw_delay;
    request_w_delay  = w_delay;
    axil_call(0, address, data, OKAY, 0);
    response = axil_result_response;
    aborted  = axil_result_aborted;
  endtask

  task automatic axil_read_raw(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response, output bit aborted);
    axil_call(1, address, 0, OKAY, 0);
    data     = axil_result_data;
    response = axil_result_response;
    aborted  = axil_result_aborted;
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
    axil_call(2, address, data, expected, 0);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    axil_call(3, address, 0, expected, 0);
    data = axil_result_data;
  endtask

  task automatic axil_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    axil_call(4, address, expected, OKAY, mask);
  endtask

  initial begin
    request_strobe = 4'hF;
    forever begin
      wait (axil_request_valid);
      axil_request_valid = 1'b0;
      if (request_write)
        axil_do_write(request_address, request_data, request_strobe, request_aw_delay, request_w_delay,
                      axil_result_response, axil_result_aborted);
      else
        axil_do_read(request_address, axil_result_data, axil_result_response, axil_result_aborted);
      if (request_check) begin
        checks++;
        if (axil_result_aborted)
          fail($sformatf("%0s %03h aborted", request_write ? "write" : "read", request_address));
        else if (axil_result_response !== request_response)
          fail($sformatf("%0s %03h (data %08h): expected response %0d, got %0d", request_write ? "write" : "read",
                         request_address, request_data, request_response, axil_result_response));
        else if (request_compare && (axil_result_data & request_mask) !== (request_expected & request_mask))
          fail($sformatf("register %03h: expected %08h (mask %08h), got %08h", request_address,
                         request_expected, request_mask, axil_result_data));
      end
      axil_request_done = 1'b1;
    end
  end

  task automatic axil_do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay,
                               output logic [1:0] response, output bit aborted);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    bit b_done  = 1'b0;
    int waited  = 0;
    int epoch   = axil_reset_epoch;
    aborted  = 1'b0;
    response = 2'bxx;
    axil_step();
    axil_write_open = 1'b1;
    while (!b_done) begin
      if (!axil_rst_n || epoch != axil_reset_epoch) begin
        aborted = 1'b1;
        break;
      end
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = strobe;
      s_axil_awvalid = !aw_done && aw_delay <= 0;
      s_axil_wvalid  = !w_done && w_delay <= 0;
      s_axil_bready  = aw_done && w_done && (!axil_random_ready || ($urandom % 3) != 0);
      aw_delay--;
      w_delay--;
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1'b1;
      if (s_axil_bready && s_axil_bvalid) begin
        b_done   = 1'b1;
        response = s_axil_bresp;
      end
      if (rst_n && axil_rst_n)
        waited++;
      if (waited > axil_timeout) begin
        fail($sformatf("AXI4-Lite write to %03h: no %0s after %0d cycles", address,
                       !aw_done ? "AWREADY" : !w_done ? "WREADY" : "BVALID", axil_timeout));
        aborted = 1'b1;
        break;
      end
      axil_step();
    end
    s_axil_awvalid  = 1'b0;
    s_axil_wvalid   = 1'b0;
    s_axil_bready   = 1'b0;
    axil_write_open = 1'b0;
  endtask

  task automatic axil_do_read(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response, output bit aborted);
    bit ar_done = 1'b0;
    bit r_done  = 1'b0;
    int waited  = 0;
    int epoch   = axil_reset_epoch;
    aborted  = 1'b0;
    response = 2'bxx;
    data     = 'x;
    axil_step();
    axil_read_open = 1'b1;
    while (!r_done) begin
      if (!axil_rst_n || epoch != axil_reset_epoch) begin
        aborted = 1'b1;
        break;
      end
      s_axil_araddr  = address;
      s_axil_arvalid = !ar_done;
      s_axil_rready  = ar_done && (!axil_random_ready || ($urandom % 3) != 0);
      if (s_axil_arvalid && s_axil_arready)
        ar_done = 1'b1;
      if (s_axil_rready && s_axil_rvalid) begin
        r_done   = 1'b1;
        data     = s_axil_rdata;
        response = s_axil_rresp;
      end
      if (rst_n && axil_rst_n)
        waited++;
      if (waited > axil_timeout) begin
        fail($sformatf("AXI4-Lite read of %03h: no %0s after %0d cycles", address,
                       !ar_done ? "ARREADY" : "RVALID", axil_timeout));
        aborted = 1'b1;
        break;
      end
      axil_step();
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    axil_read_open = 1'b0;
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  // Sampled 50 ps after the falling edge, when every bench driver has acted.
  logic        mon_b_held      = '0;
  logic [1:0]  mon_b_resp      = '0;
  logic        mon_r_held      = '0;
  logic [33:0] mon_r_beat      = '0;
  int          mon_epoch       = 0;
  bit          isolation_known = '0;

  always @(negedge clk) begin
    #0.05;

    // Readies and valids closed from the second edge of their clock in a
    // reset, valids in the AXI4-Lite reset only
    if ((!rst_n && core_reset_axil_edges > 1) || (!axil_rst_n && axil_reset_axil_edges > 1)) begin
      checks++;
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready high during reset (rst_n %0b axil_rst_n %0b): aw %0b w %0b ar %0b",
                       rst_n, axil_rst_n, s_axil_awready, s_axil_wready, s_axil_arready));
    end
    if (!axil_rst_n && axil_reset_axil_edges > 1) begin
      checks++;
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite valid high during the AXI4-Lite reset: b %0b r %0b", s_axil_bvalid,
                       s_axil_rvalid));
    end
    if (!rst_n && core_reset_clk_edges > 1) begin
      checks++;
      if (s_tone_tready !== 1'b0)
        fail("tone: TREADY high after a clk edge in the core reset");
    end
    if (isolation_known && rst_n) begin
      checks++;
      if (s_tone_tready !== 1'b0)
        fail("tone: TREADY high while the partitions are isolated");
    end

    // No response without a request
    if (axil_rst_n) begin
      if (s_axil_bvalid === 1'b1 && !axil_write_open)
        fail("AXI4-Lite: BVALID with no write outstanding");
      if (s_axil_rvalid === 1'b1 && !axil_read_open)
        fail("AXI4-Lite: RVALID with no read outstanding");
    end

    // Responses held until taken
    if (mon_epoch == axil_reset_epoch && axil_rst_n) begin
      if (mon_b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== mon_b_resp))
        fail("AXI4-Lite: BVALID or BRESP changed before BREADY");
      if (mon_r_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== mon_r_beat))
        fail("AXI4-Lite: RVALID or read data changed before RREADY");
    end
    // only at axil sampling points does a handshake happen
    if (axil_clk === 1'b0) begin
      mon_b_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
      mon_b_resp = s_axil_bresp;
      mon_r_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
      mon_r_beat = {s_axil_rresp, s_axil_rdata};
      mon_epoch  = axil_reset_epoch;
    end
  end

  // ==========================================================================
  // Handshake outputs at clock edges
  // ==========================================================================
  // A partner that the core reset does not reset samples these outputs at
  // its own rising edges, so each may change only in the time step of such
  // an edge. The AXI4-Lite outputs are let go while axil_rst_n is asserted,
  // because the master is reset with it, and all of them with test_mode at
  // 1, where the resets bypass their synchronizers.
  bit edge_monitor_on = 1'b0;

  function automatic void edge_change(string port, bit axil_port, logic value);
    realtime edge_time = axil_port ? axil_rise_time : clk_rise_time;
    if (!edge_monitor_on || test_mode !== 1'b0 || (axil_port && axil_rst_n !== 1'b1))
      return;
    checks++;
    if ($realtime != edge_time)
      fail($sformatf("%0s changed to %0b at %0.3f ns, %0.0f ps after the last rising %0s edge (rst_n %0b)",
                     port, value, $realtime, 1000.0 * ($realtime - edge_time), axil_port ? "axil_clk" : "clk",
                     rst_n));
  endfunction

  always @(s_axil_awready) edge_change("AWREADY",       1'b1, s_axil_awready);
  always @(s_axil_wready)  edge_change("WREADY",        1'b1, s_axil_wready);
  always @(s_axil_arready) edge_change("ARREADY",       1'b1, s_axil_arready);
  always @(s_axil_bvalid)  edge_change("BVALID",        1'b1, s_axil_bvalid);
  always @(s_axil_rvalid)  edge_change("RVALID",        1'b1, s_axil_rvalid);
  always @(s_tone_tready)  edge_change("s_tone_tready", 1'b0, s_tone_tready);
  always @(m_rpt_tvalid)   edge_change("m_rpt_tvalid",  1'b0, m_rpt_tvalid);

  // ==========================================================================
  // Free-running AXI4-Lite master
  // ==========================================================================
  // Keeps one write and one read in flight at once while free_master_on is
  // set, and issues the next request as soon as a response is taken. It
  // drives at the falling clk edge before each axil_clk edge, as the main
  // master does, but takes handshakes from the ports 1 ps before the edge.
  // Every request whose handshakes it saw must get one response, and no
  // response may come for another.
  bit          free_master_on   = 1'b0;
  bit          free_write_busy  = 1'b0;
  bit          free_read_busy   = 1'b0;
  bit          free_aw_taken    = 1'b0;
  bit          free_w_taken     = 1'b0;
  bit          free_ar_taken    = 1'b0;
  logic [11:0] free_write_address;
  logic [11:0] free_read_address;
  int          free_write_wait  = 0;
  int          free_read_wait   = 0;
  int          free_writes_done = 0;
  int          free_reads_done  = 0;

  initial forever begin
    axil_step();
    if (free_master_on || free_write_busy || free_read_busy) begin
      // New requests: a staged and a core-domain register on each channel
      if (free_master_on && !free_write_busy) begin
        free_write_busy    = 1'b1;
        free_write_address = ($urandom % 2) ? ADDR_ROOT_INDEX : ADDR_FRAMING_ERROR;
        s_axil_awaddr      = free_write_address;
        s_axil_wdata       = free_write_address == ADDR_ROOT_INDEX ? $urandom : 32'h0;
        s_axil_wstrb       = 4'hF;
        free_write_wait    = 0;
      end
      if (free_master_on && !free_read_busy) begin
        free_read_busy    = 1'b1;
        free_read_address = ($urandom % 2) ? ADDR_ID : ADDR_OCCASION_COUNT;
        s_axil_araddr     = free_read_address;
        free_read_wait    = 0;
      end
      s_axil_awvalid = free_write_busy && !free_aw_taken;
      s_axil_wvalid  = free_write_busy && !free_w_taken;
      s_axil_bready  = free_aw_taken && free_w_taken && ($urandom % 3) != 0;
      s_axil_arvalid = free_read_busy && !free_ar_taken;
      s_axil_rready  = free_ar_taken && ($urandom % 3) != 0;

      #(clk_low - 0.001);

      // Responses, against the requests taken before this edge
      if (s_axil_bvalid === 1'b1) begin
        checks++;
        if (!(free_aw_taken && free_w_taken))
          fail($sformatf("free master: BVALID with no write taken (AW %0b W %0b)", free_aw_taken, free_w_taken));
        else if (s_axil_bready) begin
          if (s_axil_bresp !== OKAY && !(s_axil_bresp === SLVERR && free_write_address == ADDR_FRAMING_ERROR))
            fail($sformatf("free master: write of %03h answered %0d", free_write_address, s_axil_bresp));
          free_write_busy = 1'b0;
          free_aw_taken   = 1'b0;
          free_w_taken    = 1'b0;
          free_writes_done++;
        end
      end
      if (s_axil_rvalid === 1'b1) begin
        checks++;
        if (!free_ar_taken)
          fail("free master: RVALID with no read taken");
        else if (s_axil_rready) begin
          if (free_read_address == ADDR_ID && (s_axil_rresp !== OKAY || s_axil_rdata !== ID_VALUE))
            fail($sformatf("free master: ID read answered %0d with %08h", s_axil_rresp, s_axil_rdata));
          if (free_read_address != ADDR_ID && s_axil_rresp !== OKAY && s_axil_rresp !== SLVERR)
            fail($sformatf("free master: read of %03h answered %0d", free_read_address, s_axil_rresp));
          free_read_busy = 1'b0;
          free_ar_taken  = 1'b0;
          free_reads_done++;
        end
      end

      // Handshakes at this edge
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        free_aw_taken = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        free_w_taken = 1'b1;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        free_ar_taken = 1'b1;

      // Each request answered within a bound, counted while both resets are off
      if (rst_n && axil_rst_n) begin
        free_write_wait += free_write_busy;
        free_read_wait  += free_read_busy;
      end
      checks++;
      if (free_write_wait > 200 || free_read_wait > 200) begin
        fail($sformatf("free master: no %0s within 200 axil_clk cycles (AW %0b W %0b AR %0b)",
                       free_write_wait > 200 ? "write response" : "read response", free_aw_taken, free_w_taken,
                       free_ar_taken));
        free_write_wait = 0;
        free_read_wait  = 0;
      end
    end
  end

  // Stop issuing and wait until both channels are answered
  task automatic free_master_stop(int limit_cycles);
    int waited = 0;
    free_master_on = 1'b0;
    while ((free_write_busy || free_read_busy) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (free_write_busy || free_read_busy)
      fail($sformatf("free master: requests open %0d cycles after the stop (write %0b read %0b)", limit_cycles,
                     free_write_busy, free_read_busy));
    s_axil_awvalid  = 1'b0;
    s_axil_wvalid   = 1'b0;
    s_axil_bready   = 1'b0;
    s_axil_arvalid  = 1'b0;
    s_axil_rready   = 1'b0;
    wait_cycles(4);
    axil_write_open = 1'b0;
    axil_read_open  = 1'b0;
    axil_lock       = 1'b0;
  endtask

  task automatic free_master_start();
    while (axil_lock)
      @(negedge clk);
    axil_lock        = 1'b1;
    axil_write_open  = 1'b1;
    axil_read_open   = 1'b1;
    free_master_on   = 1'b1;
  endtask

  // ==========================================================================
  // Power sequences
  // ==========================================================================
  task automatic partitions_on();
    logic [31:0] status;
    longint      start;
    axil_write(ADDR_POWER_CONTROL, 32'h0);
    start = cycle;
    do
      axil_read(ADDR_STATUS, status);
    while (status[STATUS_ISOLATED] && cycle - start < 200);
    isolation_known = status[STATUS_ISOLATED];
    checks++;
    if (status[STATUS_ISOLATED] || status[STATUS_PARTITION_RESET] || status[STATUS_SAFE_OFF])
      fail($sformatf("partitions still off 200 cycles after POWER_CONTROL = 0: STATUS %08h", status));
    else if (cycle - start < 40)
      fail($sformatf("partitions on %0d cycles after POWER_CONTROL = 0, before the 32-cycle reset hold",
                     cycle - start));
  endtask

  task automatic partitions_off();
    logic [31:0] status;
    int          polls = 0;
    axil_write(ADDR_CONTROL, 32'h0);
    axil_write(ADDR_POWER_CONTROL, 32'h3);
    do begin
      axil_read(ADDR_STATUS, status);
      polls++;
    end while (!status[STATUS_SAFE_OFF] && polls < 50);
    isolation_known = status[STATUS_SAFE_OFF];
    checks++;
    if (!status[STATUS_SAFE_OFF])
      fail($sformatf("SAFE_OFF not reached: STATUS %08h", status));
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================
  task automatic bench_start();
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    prach_pwr_good = 1'b1;
    s_tone_tvalid  = 1'b0;
    s_tone_tdata   = '0;
    s_tone_tuser   = '0;
    s_tone_tlast   = 1'b0;
    m_rpt_tready   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    isolation_known = 1'b1;
    repeat (8) @(posedge axil_clk);
    edge_monitor_on = 1'b1;
    #0.2;
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // A case directory holds counts.hex, config.hex, tones.hex and reports.hex
  // from the reference model. Blocks (one occasion's beats) and their report
  // groups are also reused by the directed tests, with the occasion number and
  // generation fields of the expected beats renumbered.
  localparam int CASE_SLOTS  = 7;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_REPORTS = 4096;
  localparam int MAX_RECORDS = 16;

  logic [31:0] load_counts  [0:15];
  logic [31:0] load_config  [0:8*MAX_RECORDS-1];
  logic [87:0] load_tones   [0:MAX_BEATS-1];
  logic [71:0] load_reports [0:MAX_REPORTS-1];

  string       case_name          [CASE_SLOTS];
  logic [31:0] case_counts        [CASE_SLOTS][16];
  logic [31:0] case_config        [CASE_SLOTS][8*MAX_RECORDS];
  tone_beat_t  case_beats         [CASE_SLOTS][$];
  logic [64:0] case_reports       [CASE_SLOTS][$];
  int          case_blocks        [CASE_SLOTS];
  int          block_first_beat   [CASE_SLOTS][MAX_RECORDS];
  int          block_beat_count   [CASE_SLOTS][MAX_RECORDS];
  int          group_first_report [CASE_SLOTS][MAX_RECORDS];
  int          group_report_count [CASE_SLOTS][MAX_RECORDS];
  int          cases_loaded = 0;

  // Blocks that the directed tests reuse: three one-root occasions
  string directed_case = "shift_change";
  int    directed_slot = 0;

  function automatic int load_case(string name);
    int slot;
    int block;
    int group;
    for (int i = 0; i < cases_loaded; i++)
      if (case_name[i] == name)
        return i;
    if (cases_loaded == CASE_SLOTS) begin
      fail("too many cases in one run");
      return 0;
    end
    slot = cases_loaded++;
    case_name[slot] = name;
    foreach (load_counts[i])
      load_counts[i] = '0;
    foreach (load_config[i])
      load_config[i] = '0;
    $readmemh({"tests/cases/", name, "/counts.hex"},  load_counts);
    $readmemh({"tests/cases/", name, "/config.hex"},  load_config);
    $readmemh({"tests/cases/", name, "/tones.hex"},   load_tones);
    $readmemh({"tests/cases/", name, "/reports.hex"}, load_reports);
    foreach (load_counts[i])
      case_counts[slot][i] = load_counts[i];
    foreach (load_config[i])
      case_config[slot][i] = load_config[i];
    if (load_counts[0] == 0 || load_counts[0] > MAX_BEATS || load_counts[1] == 0 || load_counts[1] > MAX_RECORDS ||
        load_counts[2] == 0 || load_counts[2] > MAX_REPORTS) begin
      fail($sformatf("case %0s: vectors missing or out of range (beats %0d records %0d reports %0d)",
                     name, load_counts[0], load_counts[1], load_counts[2]));
      return slot;
    end

    // Blocks of beats
    for (int b = 0; b < MAX_RECORDS; b++) begin
      block_first_beat[slot][b] = 0;
      block_beat_count[slot][b] = 0;
      group_first_report[slot][b] = 0;
      group_report_count[slot][b] = 0;
    end
    block = -1;
    for (int i = 0; i < int'(load_counts[0]); i++) begin
      tone_beat_t beat;
      int         beat_block = int'(load_tones[i][87:80]);
      beat.data = load_tones[i][63:0];
      beat.user = load_tones[i][68:64];
      beat.last = load_tones[i][72];
      case_beats[slot].push_back(beat);
      if (beat_block < block || beat_block >= MAX_RECORDS)
        fail($sformatf("case %0s: beat %0d has block %0d out of order", name, i, beat_block));
      else begin
        if (beat_block != block) begin
          block = beat_block;
          block_first_beat[slot][block] = i;
        end
        block_beat_count[slot][block]++;
      end
    end
    case_blocks[slot] = block + 1;

    // Report groups, one per occasion, each closed by its summary beat
    group = 0;
    for (int i = 0; i < int'(load_counts[2]); i++) begin
      case_reports[slot].push_back(load_reports[i][64:0]);
      if (group < MAX_RECORDS) begin
        if (group_report_count[slot][group] == 0)
          group_first_report[slot][group] = i;
        group_report_count[slot][group]++;
        if (load_reports[i][63])
          group++;
      end
    end
    if (group != int'(load_counts[5]))
      fail($sformatf("case %0s: %0d summary beats for %0d occasions", name, group, load_counts[5]));
    $display("case %0s: %0d beats in %0d blocks, %0d records, %0d report beats, IDFT_WIDTH %0d",
             name, load_counts[0], case_blocks[slot], load_counts[1], load_counts[2], load_counts[8]);
    return slot;
  endfunction

  // Configuration record i of a case: seven registers, then COMMIT
  int generation = 0;

  task automatic write_record(int slot, int record);
    logic [31:0] words [8];
    for (int w = 0; w < 8; w++)
      words[w] = case_config[slot][8*record + w];
    axil_write(ADDR_ROOT_COUNT,    words[0]);
    axil_write(ADDR_ROOT_INDEX,    words[1]);
    axil_write(ADDR_ROOT_SHIFT,    words[2]);
    axil_write(ADDR_STREAM_ENABLE, words[3]);
    axil_write(ADDR_WINDOW,        words[4]);
    axil_write(ADDR_THRESHOLD_01,  words[5]);
    axil_write(ADDR_THRESHOLD_23,  words[6]);
    axil_write(ADDR_COMMIT,        32'h1);
    generation = (generation + 1) % 256;
  endtask

  function automatic bit record_commits(int slot, int record);
    return case_config[slot][8*record + 7][0];
  endfunction

  // Queue one block's beats in file order
  function automatic void queue_block(int slot, int block);
    for (int i = 0; i < block_beat_count[slot][block]; i++)
      tone_queue.push_back(case_beats[slot][block_first_beat[slot][block] + i]);
  endfunction

  // Queue part of a block: beats [first, first + count)
  function automatic void queue_block_part(int slot, int block, int first, int count);
    for (int i = first; i < first + count && i < block_beat_count[slot][block]; i++)
      tone_queue.push_back(case_beats[slot][block_first_beat[slot][block] + i]);
  endfunction

  // Expected beats of one occasion, renumbered
  function automatic void expect_group(int slot, int group, int occasion, int generation_value, string tag);
    for (int i = 0; i < group_report_count[slot][group]; i++) begin
      expect_t     item;
      logic [64:0] beat = case_reports[slot][group_first_report[slot][group] + i];
      item.data = beat[63:0];
      item.data[62:56] = occasion[6:0];
      if (beat[63])
        item.data[55:48] = generation_value[7:0];
      item.mask = '1;
      item.tag  = $sformatf("%0s %0s occasion %0d beat %0d", tag, case_name[slot], group, i);
      expect_queue.push_back(item);
    end
  endfunction

  function automatic int group_window_beats(int slot, int group);
    return group_report_count[slot][group] - 1;
  endfunction

  // Wait until OCCASION_COUNT reaches a value
  task automatic wait_occasion_count(int target, int limit_cycles);
    logic [31:0] count;
    longint      start = cycle;
    do begin
      axil_read(ADDR_OCCASION_COUNT, count);
      if (count[15:0] < target)
        wait_cycles(32);
    end while (count[15:0] < target && cycle - start < limit_cycles);
    checks++;
    if (count[15:0] < target)
      fail($sformatf("OCCASION_COUNT %0d, expected %0d within %0d cycles", count[15:0], target, limit_cycles));
  endtask

  // Report port held low until OCCASION_COUNT reaches a count, then a delay
  task automatic release_reports(int count, int delay);
    logic [31:0] value;
    wait_occasion_count(count, (count + 3) * OCCASION_LIMIT);
    repeat (delay) @(negedge clk);
    axil_read(ADDR_OCCASION_COUNT, value);
    check_equal("OCCASION_COUNT while two summaries wait", value, count);
    rpt_ready_mode = READY_ALWAYS;
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  // Both resets, then partitions on
  task automatic restart(int core_cycles = 8, int axil_cycles = 8);
    tone_flush();
    both_reset_pulse(core_cycles, axil_cycles);
    wait_cycles(8);
    generation      = 0;
    isolation_known = 1'b1;
    expect_queue.delete();
    partitions_on();
  endtask

  // One case, as the reference model ran it
  task automatic run_case(string name);
    int          slot = load_case(name);
    int          blocks;
    int          limit;
    logic [31:0] flags;
    section = name;
    if (errors != 0 && case_counts[slot][0] == 0)
      return;
    restart();
    flags  = case_counts[slot][9];
    blocks = case_blocks[slot];
    rpt_ready_mode = READY_ALWAYS;
    if (case_counts[slot][10] != 0) begin
      rpt_ready_mode = READY_LOW;
      fork
        release_reports(case_counts[slot][10], case_counts[slot][11]);
      join_none
    end
    strict_reports = 1'b1;
    for (int i = 0; i < int'(case_counts[slot][2]); i++) begin
      expect_t item;
      item.data = case_reports[slot][i][63:0];
      item.mask = '1;
      item.tag  = $sformatf("%0s beat %0d", name, i);
      expect_queue.push_back(item);
    end
    if (!record_commits(slot, 0))
      fail($sformatf("case %0s: record 0 is not committed", name));
    write_record(slot, 0);
    axil_write(ADDR_CONTROL, 32'h1);
    for (int b = 0; b < blocks; b++) begin
      if (b > 0 && b < int'(case_counts[slot][1]) && record_commits(slot, b)) begin
        wait_occasion_count(b, 4 * OCCASION_LIMIT);
        write_record(slot, b);
      end
      queue_block(slot, b);
    end
    limit = (blocks + 2) * (OCCASION_LIMIT + 1000);
    wait_tones_sent(limit);
    wait_expected_drained(limit, name);
    wait_cycles(200);

    section = {name, " counters"};
    axil_expect(ADDR_DISABLED_BEATS, case_counts[slot][3]);
    axil_expect(ADDR_FRAMING_ERROR,  case_counts[slot][4]);
    axil_expect(ADDR_OCCASION_COUNT, case_counts[slot][5]);
    axil_expect(ADDR_DROP_COUNT,     case_counts[slot][6]);
    axil_expect(ADDR_GENERATION,     case_counts[slot][7]);
    check_equal("bench generation count", generation, case_counts[slot][7]);
  endtask

  // ==========================================================================
  // Directed test helpers
  // ==========================================================================
  task automatic read_field(logic [11:0] address, int width, output int value);
    logic [31:0] data;
    axil_read(address, data);
    value = int'(data & ((64'd1 << width) - 1));
  endtask

  // Start a case's first occasion by hand: record 0 committed and RUN set
  task automatic start_blocks(int slot);
    restart();
    rpt_ready_mode = READY_ALWAYS;
    write_record(slot, 0);
    axil_write(ADDR_CONTROL, 32'h1);
  endtask

  // Window beats of a torn occasion, received from index first, must be a
  // prefix of its group. The walk stops at a summary beat, at a beat of
  // another occasion, or at a beat received at or after stop_cycle.
  function automatic int check_torn_prefix(int first, longint stop_cycle, int slot, int group, int occasion,
                                           string what);
    int index = first;
    int count = 0;
    while (index < rx_log.size() && rx_log[index].cycle < stop_cycle && !rx_log[index].data[63] &&
           rx_log[index].data[62:56] == occasion[6:0]) begin
      logic [63:0] expected;
      checks++;
      if (count >= group_window_beats(slot, group)) begin
        fail($sformatf("%0s: beat %0h (%0s) beyond the %0d window beats of the torn occasion", what,
                       rx_log[index].data, describe_beat(rx_log[index].data), group_window_beats(slot, group)));
        return index + 1;
      end
      expected = case_reports[slot][group_first_report[slot][group] + count][63:0];
      expected[62:56] = occasion[6:0];
      if (rx_log[index].data !== expected)
        fail($sformatf("%0s: torn beat %0d expected %0h (%0s), got %0h (%0s)", what, count, expected,
                       describe_beat(expected), rx_log[index].data, describe_beat(rx_log[index].data)));
      index++;
      count++;
    end
    note($sformatf("%0s: %0d of %0d window beats before the tear", what, count, group_window_beats(slot, group)));
    return index;
  endfunction

  // Compare received beats from index first with an expectation list built by expect_group
  function automatic int check_received(int first, string what);
    int index = first;
    while (expect_queue.size() != 0) begin
      expect_t item = expect_queue.pop_front();
      checks++;
      if (index >= rx_log.size()) begin
        fail($sformatf("%0s: missing %0s, expected %0h (%0s)", what, item.tag, item.data, describe_beat(item.data)));
        continue;
      end
      if ((rx_log[index].data & item.mask) !== (item.data & item.mask))
        fail($sformatf("%0s: %0s expected %0h (%0s), got %0h (%0s)", what, item.tag, item.data,
                       describe_beat(item.data), rx_log[index].data, describe_beat(rx_log[index].data)));
      index++;
    end
    return index;
  endfunction

  function automatic void check_no_more(int first, string what);
    checks++;
    for (int i = first; i < rx_log.size(); i++)
      fail($sformatf("%0s: unexpected beat %0h (%0s)", what, rx_log[i].data, describe_beat(rx_log[i].data)));
  endfunction

  // Aborted summary that closes a torn packet
  function automatic int check_aborted_summary(int index, int occasion, int generation_value, bit power_lost,
                                               string what);
    logic [63:0] expected;
    logic [63:0] mask;
    expected        = '0;
    expected[63]    = 1'b1;
    expected[62:56] = occasion[6:0];
    expected[55:48] = generation_value[7:0];
    expected[39]    = 1'b1;
    expected[38]    = power_lost;
    mask            = 64'hFFFF_00FF_FFFF_FFFF;
    checks++;
    if (index >= rx_log.size()) begin
      fail($sformatf("%0s: no aborted summary for occasion %0d", what, occasion));
      return index;
    end
    if ((rx_log[index].data & mask) !== expected)
      fail($sformatf("%0s: aborted summary expected %0h (%0s), got %0h (%0s)", what, expected,
                     describe_beat(expected), rx_log[index].data, describe_beat(rx_log[index].data)));
    return index + 1;
  endfunction

  task automatic wait_report_count(int count, int limit_cycles, string what);
    longint start = cycle;
    while (rx_log.size() < count && cycle - start < limit_cycles)
      @(negedge clk);
    checks++;
    if (rx_log.size() < count)
      fail($sformatf("%0s: %0d report beats after %0d cycles, expected %0d", what, rx_log.size(),
                     limit_cycles, count));
  endtask

  // Wait for the first report beat at or after index first
  task automatic wait_report_after(int first, int limit_cycles, string what);
    wait_report_count(first + 1, limit_cycles, what);
  endtask

  // ==========================================================================
  // Register map test
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;

    section = "reset values";
    axil_expect(ADDR_ID,             ID_VALUE);
    axil_expect(ADDR_CONTROL,        32'h0000_0000);
    axil_expect(ADDR_STATUS,         32'h0000_0087);
    axil_expect(ADDR_POWER_CONTROL,  32'h0000_0003);
    axil_expect(ADDR_BIST_RESULT,    32'h0000_0000);
    axil_expect(ADDR_GENERATION,     32'h0000_0000);
    expect_staged_reset_values();
    axil_expect(ADDR_FRAMING_ERROR,  32'h0000_0000);
    axil_expect(ADDR_DROP_COUNT,     32'h0000_0000);
    axil_expect(ADDR_OCCASION_COUNT, 32'h0000_0000);
    axil_expect(ADDR_DISABLED_BEATS, 32'h0000_0000);

    section = "unmapped";
    foreach (unmapped_addresses[i]) begin
      axil_read(unmapped_addresses[i], value, SLVERR);
      check_equal($sformatf("read data of unmapped %03h", unmapped_addresses[i]), value, 0);
      axil_write(unmapped_addresses[i], 32'hFFFF_FFFF, SLVERR);
    end

    section = "read-only";
    axil_write(ADDR_ID,             32'h0,         SLVERR);
    axil_write(ADDR_STATUS,         32'hFFFF_FFFF, SLVERR);
    axil_write(ADDR_BIST_RESULT,    32'hFFFF_FFFF, SLVERR);
    axil_write(ADDR_GENERATION,     32'hFFFF_FFFF, SLVERR);
    axil_write(ADDR_DROP_COUNT,     32'hFFFF_FFFF, SLVERR);
    axil_write(ADDR_OCCASION_COUNT, 32'hFFFF_FFFF, SLVERR);
    axil_write(ADDR_DISABLED_BEATS, 32'hFFFF_FFFF, SLVERR);
    axil_expect(ADDR_ID,             ID_VALUE);
    axil_expect(ADDR_STATUS,         32'h0000_0087);
    axil_expect(ADDR_GENERATION,     32'h0000_0000);
    axil_expect(ADDR_OCCASION_COUNT, 32'h0000_0000);

    section = "staged registers";
    for (int round = 0; round < 3; round++) begin
      logic [31:0] pattern [7];
      foreach (pattern[i])
        pattern[i] = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : $urandom;
      foreach (staged_addresses[i])
        axil_write(staged_addresses[i], pattern[i]);
      foreach (staged_addresses[i])
        axil_expect(staged_addresses[i], pattern[i] & staged_masks[i]);
    end

    section = "byte strobes";
    axil_write(ADDR_ROOT_INDEX, 32'h1122_3344);
    axil_write_raw(ADDR_ROOT_INDEX, 32'hAABB_CCDD, 4'b0101, 0, 0, response, aborted);
    check_equal("strobed write response", response, OKAY);
    axil_expect(ADDR_ROOT_INDEX, 32'h11BB_33DD);
    axil_write_raw(ADDR_ROOT_INDEX, 32'h5566_7788, 4'b1000, 0, 0, response, aborted);
    axil_expect(ADDR_ROOT_INDEX, 32'h55BB_33DD);
    axil_write_raw(ADDR_ROOT_INDEX, 32'h0, 4'b0000, 0, 0, response, aborted);
    axil_expect(ADDR_ROOT_INDEX, 32'h55BB_33DD);

    section = "channel order";
    axil_write_raw(ADDR_ROOT_SHIFT, 32'h0102_0304, 4'hF, 0, 5, response, aborted);
    check_equal("address first", response, OKAY);
    axil_expect(ADDR_ROOT_SHIFT, 32'h0102_0304);
    axil_write_raw(ADDR_ROOT_SHIFT, 32'h0506_0708, 4'hF, 5, 0, response, aborted);
    check_equal("data first", response, OKAY);
    axil_expect(ADDR_ROOT_SHIFT, 32'h0506_0708);
    axil_random_ready = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern = $urandom;
      axil_write_raw(ADDR_STREAM_ENABLE, pattern, 4'hF, $urandom % 3, $urandom % 3, response, aborted);
      check_equal("random order response", response, OKAY);
      axil_expect(ADDR_STREAM_ENABLE, pattern);
    end
    axil_random_ready = 1'b0;

    section = "commit";
    for (int i = 1; i <= 3; i++) begin
      axil_write(ADDR_COMMIT, $urandom);
      axil_expect(ADDR_GENERATION, i);
    end

    section = "clear registers";
    axil_write(ADDR_FRAMING_ERROR,      32'hFFFF_FFFF);
    axil_expect(ADDR_FRAMING_ERROR,     32'h0);
    axil_write(ADDR_POWER_STATUS_CLEAR, 32'h0000_0008);
    axil_expect(ADDR_STATUS,            32'h0000_0087);

    section = "write-only reads";
    axil_expect(ADDR_BIST_CONTROL,       32'h0);
    axil_expect(ADDR_COMMIT,             32'h0);
    axil_expect(ADDR_POWER_STATUS_CLEAR, 32'h0);

    section = "refused while off";
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);
    axil_write(ADDR_CONTROL,      32'h1, SLVERR);
    wait_cycles(64);
    axil_expect(ADDR_STATUS,      32'h0000_0087);
    axil_expect(ADDR_CONTROL,     32'h0);
    axil_expect(ADDR_BIST_RESULT, 32'h0);
    axil_write(ADDR_POWER_CONTROL, 32'h1);
    axil_expect(ADDR_POWER_CONTROL, 32'h1);
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);
    wait_cycles(64);
    axil_expect(ADDR_STATUS,      32'h0000_0087);
    axil_expect(ADDR_BIST_RESULT, 32'h0);

    section = "power control";
    partitions_on();
    axil_expect(ADDR_POWER_CONTROL, 32'h0);
    axil_expect(ADDR_STATUS,        32'h0000_0080);
    axil_write_raw(ADDR_CONTROL, 32'h1, 4'b1110, 0, 0, response, aborted);
    check_equal("CONTROL write without lane 0", response, OKAY);
    axil_expect(ADDR_CONTROL,       32'h0);
    axil_write(ADDR_CONTROL,        32'h1);
    axil_expect(ADDR_CONTROL,       32'h1);
    axil_write(ADDR_CONTROL,        32'h0);
    axil_expect(ADDR_CONTROL,       32'h0);
    axil_write_raw(ADDR_POWER_CONTROL, 32'h3, 4'b1110, 0, 0, response, aborted);
    axil_expect(ADDR_POWER_CONTROL, 32'h0);
    axil_expect(ADDR_STATUS,        32'h0000_0080);
    partitions_off();
    axil_expect(ADDR_STATUS,        32'h0000_0087);
    axil_expect(ADDR_POWER_CONTROL, 32'h3);

    section = "window lanes";
    axil_write(ADDR_WINDOW, 32'h0000_0A0B);
    axil_write_raw(ADDR_WINDOW, 32'h0000_3C00, 4'b0010, 0, 0, response, aborted);
    axil_expect(ADDR_WINDOW, 32'h0000_3C0B);
    axil_write_raw(ADDR_WINDOW, 32'hFFFF_FF55, 4'b1101, 0, 0, response, aborted);
    axil_expect(ADDR_WINDOW, 32'h0000_3C55);

    // Readies return two axil_clk edges after the later of rst_n and
    // axil_rst_n rises, at once with test_mode
    section = "reset release";
    for (int kind = 0; kind < 3; kind++) begin
      for (int bypass = 0; bypass < 2; bypass++) begin
        test_mode            = bypass;
        bypass_ready_check   = bypass;
        bypass_ready_samples = 0;
        case (kind)
          0:       axil_reset_pulse(AXIL_RESET_MIN);
          1:       core_reset_pulse(CORE_RESET_MIN);
          default: both_reset_pulse(CORE_RESET_MIN, AXIL_RESET_MIN);
        endcase
        bypass_ready_check = 1'b0;
        checks++;
        if (bypass && bypass_ready_samples < CORE_RESET_MIN)
          fail($sformatf("readies sampled at %0d falling clk edges of the %0s reset, test_mode 1",
                         bypass_ready_samples, release_names[kind]));
        isolation_known = 1'b1;
        for (int edges = 0; edges < 3; edges++) begin
          axil_step();
          check_equal($sformatf("AWREADY, WREADY, ARREADY %0d axil_clk edges after the %0s reset, test_mode %0d",
                                edges, release_names[kind], bypass),
                      {s_axil_awready, s_axil_wready, s_axil_arready},
                      (bypass || edges == 2) ? 3'b111 : 3'b000);
        end
      end
    end
    test_mode = 1'b0;
    axil_expect(ADDR_ID, ID_VALUE);
  endtask

  string       release_names [3]      = '{"AXI4-Lite", "core", "both"};

  // Readies while a reset pin is low, test_mode at 1. Each pin then passes
  // its synchronizer's bypass, and the core reset's axil_clk copy as well,
  // so AWREADY, WREADY and ARREADY are low from the pin's fall without
  // waiting for a clock edge.
  bit bypass_ready_check   = 1'b0;
  int bypass_ready_samples = 0;

  always @(negedge clk) begin
    if (bypass_ready_check && (rst_n === 1'b0 || axil_rst_n === 1'b0)) begin
      bypass_ready_samples++;
      check_equal($sformatf("AWREADY, WREADY, ARREADY with rst_n %0b and axil_rst_n %0b, test_mode 1",
                            rst_n, axil_rst_n),
                  {s_axil_awready, s_axil_wready, s_axil_arready}, 3'b000);
    end
  end

  logic [11:0] unmapped_addresses [5] = '{12'h03C, 12'h054, 12'h100, 12'h800, 12'hFFC};
  logic [11:0] staged_addresses [7]   = '{ADDR_ROOT_COUNT, ADDR_ROOT_INDEX, ADDR_ROOT_SHIFT, ADDR_STREAM_ENABLE,
                                          ADDR_WINDOW, ADDR_THRESHOLD_01, ADDR_THRESHOLD_23};
  logic [31:0] staged_masks [7]       = '{32'h0000_0003, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                          32'h0000_3FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // Wrapper instances in the controller's macro order, with their sizes
  localparam string MACRO_NAMES [7] = '{"u_tone_buffer_a", "u_tone_buffer_b", "u_delay_128", "u_delay_64",
                                        "u_bank_minus", "u_bank_zero", "u_bank_plus"};
  localparam int    MACRO_WORDS [7] = '{256, 256, 128, 64, 128, 128, 128};
  localparam int    MACRO_BITS  [7] = '{128, 128, 64, 64, 64, 64, 64};

  // BIST start and STATUS polls until BIST_DONE
  task automatic bist_run(output logic [31:0] status);
    int polls = 0;
    axil_write(ADDR_BIST_CONTROL, 32'h1);
    do begin
      axil_read(ADDR_STATUS, status);
      if (!status[STATUS_BIST_DONE])
        wait_cycles(256);
      polls++;
    end while (!status[STATUS_BIST_DONE] && polls < 200);
    checks++;
    if (polls >= 200)
      fail("BIST not done within 200 polls");
  endtask

  // One BIST with a fault in seven partitions. In run r partition p holds
  // its fault in macro (p + r) mod 8, or none where that is 7, so that over
  // eight runs every macro of every partition fails alone once. Partition r
  // holds a coupling fault whose victim lies above its aggressor, which only
  // the descending elements of March C- find; the others hold a stuck bit.
  task automatic bist_with_faults(int run);
    logic [7:0]  failing = '0;
    logic [31:0] status;
    section = $sformatf("bist with memory faults, run %0d", run);
    for (int p = 0; p < 8; p++) begin
      int m = (p + run) % 8;
      prach_tb_memory::kind[p] = prach_tb_memory::FAULT_NONE;
      if (m < 7) begin
        failing[p]                    = 1'b1;
        prach_tb_memory::macro[p]     = MACRO_NAMES[m];
        prach_tb_memory::bit_index[p] = (29 * p + 13 * run + 3) % MACRO_BITS[m];
        if (p == run) begin
          prach_tb_memory::kind[p]   = prach_tb_memory::FAULT_COUPLING;
          prach_tb_memory::word[p]   = (37 * run + 11) % (MACRO_WORDS[m] / 2);
          prach_tb_memory::victim[p] = prach_tb_memory::word[p] + MACRO_WORDS[m] / 2 - run;
        end else begin
          prach_tb_memory::kind[p]   = (p + run) % 2 ? prach_tb_memory::FAULT_STUCK_1 : prach_tb_memory::FAULT_STUCK_0;
          prach_tb_memory::word[p]   = (53 * p + 17 * run + 5) % MACRO_WORDS[m];
        end
      end
    end
    prach_tb_memory::setting++;
    bist_run(status);
    prach_tb_memory::kind = '{default: prach_tb_memory::FAULT_NONE};
    prach_tb_memory::setting++;
    check_equal("STATUS after BIST", status[7:0], 8'hE0);
    axil_expect(ADDR_BIST_RESULT, {16'h0, 8'hFF, failing});
  endtask

  task automatic test_bist();
    int          slot = directed_slot;
    logic [31:0] status;
    int          polls;
    int          first;
    bit          busy_seen;

    section = "bist on idle block";
    restart();
    axil_write(ADDR_BIST_CONTROL, 32'h1);
    axil_write(ADDR_CONTROL,      32'h1, SLVERR);
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);
    polls     = 0;
    busy_seen = 1'b0;
    do begin
      axil_read(ADDR_STATUS, status);
      busy_seen |= status[STATUS_BIST_BUSY];
      if (!status[STATUS_BIST_DONE])
        wait_cycles(256);
      polls++;
    end while (!status[STATUS_BIST_DONE] && polls < 200);
    checks++;
    if (!busy_seen)
      fail("BIST_BUSY never read as 1 during the run");
    checks++;
    if (polls >= 200)
      fail("BIST not done within 200 polls");
    check_equal("STATUS after BIST", status[7:0], 8'hA0);
    axil_expect(ADDR_BIST_RESULT, 32'h0000_FF00);

    section = "bist ended by isolation";
    axil_write(ADDR_BIST_CONTROL, 32'h1);
    wait_cycles(2000);
    axil_expect(ADDR_STATUS, 32'h0000_0090, 32'h0000_00FF);
    axil_write(ADDR_POWER_CONTROL, 32'h1);
    wait_cycles(16);
    axil_expect(ADDR_STATUS, 32'h0000_0087);
    partitions_on();

    section = "bist again on idle block";
    axil_write(ADDR_BIST_CONTROL, 32'h1);
    polls = 0;
    do begin
      axil_read(ADDR_STATUS, status);
      if (!status[STATUS_BIST_DONE])
        wait_cycles(256);
      polls++;
    end while (!status[STATUS_BIST_DONE] && polls < 200);
    check_equal("STATUS after second BIST", status[7:0], 8'hA0);
    axil_expect(ADDR_BIST_RESULT, 32'h0000_FF00);

    // Faults in the memory models, which every partition must report
    checks++;
    if (prach_tb_memory::models != 56)
      fail($sformatf("%0d memory models found inside the partitions, expected 56",
                     prach_tb_memory::models));
    for (int run = 0; run < 8; run++)
      bist_with_faults(run);

    section = "bist after the faults";
    bist_run(status);
    check_equal("STATUS after BIST", status[7:0], 8'hA0);
    axil_expect(ADDR_BIST_RESULT, 32'h0000_FF00);

    section = "bist refused during an occasion";
    strict_reports = 1'b1;
    write_record(slot, 0);
    axil_write(ADDR_CONTROL, 32'h1);
    queue_block(slot, 0);
    expect_group(slot, 0, 0, generation, "after bist");
    wait_occasion_count(1, 2 * OCCASION_LIMIT);
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);
    axil_write(ADDR_CONTROL,      32'h0);
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);

    // Buffers free and RUN 0, only the occasion's reports outstanding
    first = rx_log.size();
    wait_report_after(first, 2 * OCCASION_LIMIT, section);
    checks++;
    if (rx_log[first].data[63])
      fail("the occasion's first report is its summary, so no report was outstanding");
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);
    axil_expect(ADDR_STATUS,      32'h0000_00A0, 32'hFF);
    axil_expect(ADDR_BIST_RESULT, 32'h0000_FF00);
    wait_expected_drained(2 * OCCASION_LIMIT, section);
    axil_write(ADDR_CONTROL,      32'h1);

    section = "bist refused with tones received";
    write_record(slot, 1);
    queue_block_part(slot, 1, 0, block_beat_count[slot][1] / 2);
    wait_tones_sent(4000);
    wait_cycles(32);
    axil_write(ADDR_CONTROL,      32'h0);
    axil_write(ADDR_BIST_CONTROL, 32'h1, SLVERR);
    axil_write(ADDR_CONTROL,      32'h1);
    queue_block_part(slot, 1, block_beat_count[slot][1] / 2, block_beat_count[slot][1]);
    expect_group(slot, 1, 1, generation, "after refused start");
    wait_tones_sent(4000);
    wait_expected_drained(2 * OCCASION_LIMIT, section);
    axil_expect(ADDR_BIST_RESULT, 32'h0000_FF00);
    axil_expect(ADDR_OCCASION_COUNT, 32'h2);
  endtask

  // ==========================================================================
  // COMMIT against occ_start (DR-04)
  // ==========================================================================
  task automatic test_commit();
    int slot = directed_slot;
    int count;
    int outcome [$];
    int switches;

    // Staged writes of other records before, across and after occ_start
    section = "staged writes across occ_start";
    start_blocks(slot);
    strict_reports = 1'b1;
    queue_block(slot, 0);
    expect_group(slot, 0, 0, 1, "straddle");
    begin
      int k       = 0;
      int started = 0;
      while (started < 8 && k < 3000) begin
        int record = 1 + (k / 7) % 2;
        axil_write(staged_addresses[k % 7], case_config[slot][8*record + k % 7]);
        k++;
        if (started > 0)
          started++;
        else if (k % 7 == 0) begin
          read_field(ADDR_OCCASION_COUNT, 16, count);
          if (count >= 1)
            started = 1;
        end
      end
      checks++;
      if (started == 0)
        fail("occasion 0 never started during the staged writes");
    end
    write_record(slot, 1);

    // Staged values that differ, never committed, while block 1 opens its buffer
    axil_write(ADDR_STREAM_ENABLE, 32'h0);
    axil_write(ADDR_ROOT_COUNT,    32'h3);
    axil_write(ADDR_ROOT_SHIFT,    ~case_config[slot][8*1 + 2]);
    axil_write(ADDR_WINDOW,        32'h0);
    queue_block(slot, 1);
    expect_group(slot, 1, 1, 2, "straddle");
    wait_occasion_count(2, 2 * OCCASION_LIMIT);
    write_record(slot, 2);
    queue_block(slot, 2);
    expect_group(slot, 2, 2, 3, "straddle");
    wait_tones_sent(4 * OCCASION_LIMIT);
    wait_expected_drained(3 * OCCASION_LIMIT, section);

    // A COMMIT of unchanged content swept across the occ_start that follows
    // the last beat. Its generation must be the old or the new one, switch
    // once from new to old as the COMMIT moves later, and take both values.
    section = "commit swept across occ_start";
    strict_reports = 1'b0;
    write_record(slot, 0);
    for (int step = 0; step < 10; step++) begin
      int first = rx_log.size();
      int generation_before = generation;
      int occasion;
      int seen;
      read_field(ADDR_OCCASION_COUNT, 16, occasion);
      queue_block(slot, 0);
      wait_tones_sent(4000);
      wait_cycles(2 * step);
      axil_write(ADDR_COMMIT, 32'h1);
      generation = (generation + 1) % 256;
      wait_report_count(first + group_report_count[slot][0], 2 * OCCASION_LIMIT, section);
      seen = rx_log[rx_log.size() - 1].data[55:48];
      outcome.push_back(seen == generation ? 1 : 0);
      checks++;
      if (seen != generation_before && seen != generation)
        fail($sformatf("step %0d: summary generation %0d, expected %0d or %0d", step, seen, generation_before,
                       generation));
      expect_group(slot, 0, occasion, seen, $sformatf("sweep step %0d", step));
      void'(check_received(first, section));
    end
    switches = 0;
    for (int k = 1; k < outcome.size(); k++)
      if (outcome[k] != outcome[k-1])
        switches++;
    checks++;
    if (switches != 1 || outcome[0] != 1)
      fail($sformatf("generation per step (1 = new) %p: expected new, then old from one step on", outcome));
  endtask

  // ==========================================================================
  // Core reset alone (DR-09, DR-11)
  // ==========================================================================
  // The tone source is not reset with the core. It holds its beat while
  // TREADY is low and then continues the torn block, and the block discards
  // the rest of every torn stream occasion, so the first occasion after the
  // reset is the next block.
  // Blocks 0 to started - 1 started at full rate, block started in flight
  // at a slow rate. first is the index of the first report of block 0.
  task automatic traffic_in_flight(int slot, int started, output int first);
    start_blocks(slot);
    strict_reports = 1'b0;
    first = rx_log.size();
    for (int b = 0; b < started; b++) begin
      queue_block(slot, b);
      wait_occasion_count(b + 1, 2 * OCCASION_LIMIT);
      write_record(slot, b + 1);
    end
    tone_gap_percent = 90;
    queue_block(slot, started);
  endtask

  // Partitions on after a core reset alone, a record committed and RUN set
  task automatic resume_after_core_reset(int slot, int record);
    partitions_on();
    generation = 0;
    write_record(slot, record);
    axil_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic test_reset_core();
    int          slot = directed_slot;
    int          order_slot;
    int          first;
    int          index;
    int          occasion;
    longint      release_cycle;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;

    section = "core reset in mid-traffic";
    traffic_in_flight(slot, 1, first);
    wait_report_after(first, 2 * OCCASION_LIMIT, section);

    // A report beat waits on the port when the reset comes
    rpt_ready_mode = READY_LOW;
    for (int i = 0; i < 2000 && !m_rpt_tvalid; i++)
      @(negedge clk);
    checks++;
    if (!m_rpt_tvalid)
      fail("no report beat waiting at the reset");
    if (tone_queue.size() == 0)
      fail("tones were not in flight at the reset");
    fork
      begin
        axil_write_raw(ADDR_POWER_CONTROL, 32'h0000_0003, 4'hF, 0, 0, response, aborted);
        checks++;
        if (aborted || (response !== OKAY && response !== SLVERR))
          fail($sformatf("write in flight at core reset: response %0d aborted %0b", response, aborted));
      end
      begin
        wait_cycles(1);
        tone_gap_percent = 0;
        core_reset_pulse(20);
        release_cycle  = cycle;
        rpt_ready_mode = READY_ALWAYS;

        // Every port used in the first cycle after the reset ends
        queue_block(slot, 2);
      end
    join
    axil_read(ADDR_ID, value);
    check_equal("ID read right after the core reset", value, ID_VALUE);
    isolation_known = 1'b1;
    axil_expect(ADDR_STATUS,         32'h0000_0087);
    axil_expect(ADDR_OCCASION_COUNT, 32'h0);
    axil_expect(ADDR_ROOT_SHIFT,     case_config[slot][8*1 + 2]);
    axil_expect(ADDR_GENERATION,     32'h0);
    axil_expect(ADDR_CONTROL,        32'h0);

    section = "after core reset";
    resume_after_core_reset(slot, 2);
    axil_expect(ADDR_GENERATION,     32'h1);
    wait_tones_sent(4 * OCCASION_LIMIT);
    index = check_torn_prefix(first, release_cycle, slot, 0, 0, "torn by core reset");
    expect_group(slot, 2, 0, generation, "after core reset");
    wait_report_count(index + group_report_count[slot][2], 3 * OCCASION_LIMIT, section);
    wait_cycles(500);
    index = check_received(index, section);
    check_no_more(index, section);
    axil_expect(ADDR_OCCASION_COUNT, 32'h1);

    // Streams sent one after another, core reset at minimum length: most
    // streams have not begun the torn block when the reset comes, and they
    // discard it whole once RUN is set again
    section = "core reset, streams one after another";
    order_slot = load_case("last_stream");
    start_blocks(order_slot);
    strict_reports = 1'b0;
    first = rx_log.size();
    queue_block(order_slot, 0);
    wait_occasion_count(1, 2 * OCCASION_LIMIT);
    write_record(order_slot, 1);
    queue_block(order_slot, 1);
    wait_cycles(600);
    checks++;
    if (tone_queue.size() < block_beat_count[order_slot][1] / 2)
      fail($sformatf("%0d beats of the torn block left at the reset, expected more than half",
                     tone_queue.size()));
    core_reset_pulse(CORE_RESET_MIN);
    release_cycle = cycle;
    queue_block(order_slot, 0);
    isolation_known = 1'b1;
    axil_expect(ADDR_OCCASION_COUNT, 32'h0);
    resume_after_core_reset(order_slot, 0);
    wait_tones_sent(4 * OCCASION_LIMIT);
    index = check_torn_prefix(first, release_cycle, order_slot, 0, 0, "torn by core reset, one after another");
    expect_group(order_slot, 0, 0, generation, "after core reset, one after another");
    wait_report_count(index + group_report_count[order_slot][0], 3 * OCCASION_LIMIT, section);
    wait_cycles(500);
    index = check_received(index, section);
    check_no_more(index, section);
    axil_expect(ADDR_OCCASION_COUNT, 32'h1);
  endtask

  // ==========================================================================
  // AXI4-Lite reset alone (DR-09)
  // ==========================================================================
  task automatic test_reset_axil();
    int          slot = directed_slot;
    int          first;
    int          index;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;

    section = "axil reset in mid-traffic";
    traffic_in_flight(slot, 1, first);
    wait_report_after(first, 2 * OCCASION_LIMIT, section);
    checks++;
    if (tone_queue.size() == 0)
      fail("tones were not in flight at the reset");
    fork
      begin
        axil_read_raw(ADDR_OCCASION_COUNT, value, response, aborted);
      end
      begin
        wait_cycles(1);
        axil_reset_pulse(10);
        // Access in the first cycle after the reset ends
        axil_read(ADDR_ID, value);
        check_equal("ID read right after the AXI4-Lite reset", value, ID_VALUE);
      end
    join
    tone_gap_percent = 0;
    axil_expect(ADDR_CONTROL,        32'h0000_0001);
    axil_expect(ADDR_GENERATION,     32'h0000_0002);
    expect_staged_reset_values();

    // The core runs on: occasion 0 complete, occasion 1 on the committed record 1
    section = "after axil reset";
    wait_tones_sent(4 * OCCASION_LIMIT);
    expect_group(slot, 0, 0, 1, "running through axil reset");
    expect_group(slot, 1, 1, 2, "after axil reset");
    wait_report_count(first + group_report_count[slot][0] + group_report_count[slot][1], 3 * OCCASION_LIMIT,
                      section);
    wait_cycles(500);
    index = check_received(first, section);
    check_no_more(index, section);
    axil_expect(ADDR_OCCASION_COUNT, 32'h2);
  endtask

  // ==========================================================================
  // Minimum-length resets (DR-09)
  // ==========================================================================
  logic [31:0] staged_shadow [7] = '{default: '0};

  // Random activity on every port, so a reset meets an arbitrary state
  task automatic random_traffic(int cycles);
    longint     stop = cycle + cycles;
    logic [1:0] response;
    bit         aborted;
    isolation_known  = 1'b0;
    tone_gap_percent = 30;
    rpt_ready_mode   = READY_RANDOM;
    for (int i = 0; i < cycles / 2; i++) begin
      tone_beat_t beat;
      beat.data = {$urandom, $urandom};
      beat.user = $urandom;
      beat.last = ($urandom % 40) == 0;
      tone_queue.push_back(beat);
    end
    while (cycle < stop) begin
      int choice = $urandom % 10;
      int which  = $urandom % 7;
      logic [31:0] value;
      case (choice)
        0, 1, 2: begin
          value = $urandom;
          if (which == 3)
            value = 32'hFFFF_FFFF;
          axil_write(staged_addresses[which], value);
          staged_shadow[which] = value & staged_masks[which];
        end
        3:       begin
          axil_write(ADDR_COMMIT, 32'h1);
        end
        4:       begin
          axil_write_raw(ADDR_POWER_CONTROL, $urandom % 4, 4'hF, 0, 0, response, aborted);
        end
        5:       begin
          axil_write_raw(ADDR_CONTROL, $urandom % 2, 4'hF, 0, 0, response, aborted);
        end
        default: begin
          axil_read(ADDR_STATUS, value);
        end
      endcase
    end
  endtask

  task automatic check_core_reset_values(string what);
    section = what;
    axil_expect(ADDR_STATUS,         32'h0000_0087);
    axil_expect(ADDR_POWER_CONTROL,  32'h0000_0003);
    axil_expect(ADDR_BIST_RESULT,    32'h0000_0000);
    axil_expect(ADDR_FRAMING_ERROR,  32'h0000_0000);
    axil_expect(ADDR_DROP_COUNT,     32'h0000_0000);
    axil_expect(ADDR_OCCASION_COUNT, 32'h0000_0000);
    axil_expect(ADDR_DISABLED_BEATS, 32'h0000_0000);
  endtask

  task automatic check_axil_reset_values(string what);
    section = what;
    axil_expect(ADDR_ID, ID_VALUE);
    expect_staged_reset_values();
  endtask

  // Reset of one kind at minimum length, asserted in a given cycle after the
  // rising edge at which an AXI4-Lite request is taken
  logic [1:0] transfer_response;

  task automatic reset_in_transfer(int kind, int delay, bit is_write, logic [11:0] address, logic [31:0] data);
    logic [1:0]  response;
    logic [31:0] value;
    bit          aborted;
    fork
      begin
        if (is_write)
          axil_write_raw(address, data, 4'hF, 0, 0, response, aborted);
        else
          axil_read_raw(address, value, response, aborted);
        checks++;
        if (kind == 0 && aborted)
          fail($sformatf("kind %0d delay %0d: response lost across a core reset", kind, delay));
        transfer_response = aborted ? 2'bxx : response;
      end
      begin
        do begin
          @(negedge clk);
          #0.05;
        end while (axil_clk !== 1'b0 || !(is_write ? (s_axil_awvalid && s_axil_awready) :
                                                      (s_axil_arvalid && s_axil_arready)));
        @(posedge clk);
        repeat (delay) @(posedge clk);
        #0.2;
        if (kind != 1) begin
          rst_n = 1'b0;
          core_reset_epoch++;
        end
        if (kind != 0) begin
          axil_rst_n = 1'b0;
          axil_reset_epoch++;
        end
        fork
          if (kind != 1) begin
            repeat (CORE_RESET_MIN) @(posedge clk);
            #0.2;
            rst_n = 1'b1;
          end
          if (kind != 0) begin
            repeat (2 * AXIL_RESET_MIN) @(posedge clk);
            #0.2;
            axil_rst_n = 1'b1;
          end
        join
      end
    join
    wait_cycles(16);
  endtask

  task automatic test_reset_min();
    int          slot = directed_slot;
    string       kind_name [3] = '{"core", "axil", "both"};
    logic [31:0] value;
    logic [31:0] earlier;

    // From random states
    foreach (staged_reset_values[i])
      staged_shadow[i] = staged_reset_values[i];
    for (int round = 0; round < 6; round++) begin
      int kind = round % 3;
      section = $sformatf("random state %0d, %0s reset", round, kind_name[kind]);
      strict_reports = 1'b0;
      random_traffic(400 + $urandom % 800);
      tone_flush();
      case (kind)
        0: core_reset_pulse(CORE_RESET_MIN);
        1: axil_reset_pulse(AXIL_RESET_MIN);
        default: both_reset_pulse(CORE_RESET_MIN, AXIL_RESET_MIN);
      endcase
      rpt_ready_mode = READY_ALWAYS;
      wait_cycles(8);
      isolation_known = kind != 1;
      if (kind != 1)
        check_core_reset_values($sformatf("%0s reset at minimum length, core side", kind_name[kind]));
      if (kind != 0) begin
        check_axil_reset_values($sformatf("%0s reset at minimum length, AXI4-Lite side", kind_name[kind]));
        foreach (staged_reset_values[i])
          staged_shadow[i] = staged_reset_values[i];
      end else begin
        foreach (staged_addresses[i])
          axil_expect(staged_addresses[i], staged_shadow[i]);
      end
    end

    // In each cycle of a request crossing into the clk domain. The core
    // reset takes effect two clk edges after its pin falls, so a write meets
    // it only in the first two cycles, and a read, answered sooner, never.
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 8; delay++) begin
        section = $sformatf("%0s reset %0d cycles into a POWER_CONTROL write", kind_name[kind], delay);
        axil_write(ADDR_POWER_CONTROL, 32'h3);
        wait_cycles(8);
        reset_in_transfer(kind, delay, 1'b1, ADDR_POWER_CONTROL, 32'h1);
        if (kind == 0)
          check_equal($sformatf("response of a core-domain write %0d cycles before the core reset", delay),
                      transfer_response, delay < 2 ? SLVERR : OKAY);
        axil_read(ADDR_POWER_CONTROL, value);
        checks++;
        if (kind != 1 && value !== 32'h3)
          fail($sformatf("POWER_CONTROL %08h after a core reset", value));
        if (kind == 1 && value !== 32'h3 && value !== 32'h1)
          fail($sformatf("POWER_CONTROL %08h, neither the old nor the new value", value));
        wait_cycles(POWER_SETTLE);
        axil_expect(ADDR_STATUS, 32'h0000_0087);

        section = $sformatf("%0s reset %0d cycles into a COMMIT", kind_name[kind], delay);
        axil_write(ADDR_ROOT_SHIFT, 32'h1122_3344);
        axil_read(ADDR_GENERATION, earlier);
        reset_in_transfer(kind, delay, 1'b1, ADDR_COMMIT, 32'h1);
        if (kind == 0)
          check_equal($sformatf("response of a COMMIT %0d cycles before the core reset", delay),
                      transfer_response, delay < 2 ? SLVERR : OKAY);
        axil_read(ADDR_GENERATION, value);
        checks++;
        if (kind == 1 && value != earlier && value != ((earlier + 1) & 32'hFF))
          fail($sformatf("GENERATION %0d after an AXI4-Lite reset, was %0d", value, earlier));
        if (kind != 1 && value != 0)
          fail($sformatf("GENERATION %0d after a core reset", value));

        section = $sformatf("%0s reset %0d cycles into an OCCASION_COUNT read", kind_name[kind], delay);
        reset_in_transfer(kind, delay, 1'b0, ADDR_OCCASION_COUNT, 32'h0);
        if (kind == 0)
          check_equal($sformatf("response of a core-domain read %0d cycles before the core reset", delay),
                      transfer_response, OKAY);
      end
    end

    // Afterwards an occasion runs as the model says
    section = "occasion after minimum-length resets";
    restart(CORE_RESET_MIN, AXIL_RESET_MIN);
    rx_log.delete();
    strict_reports = 1'b1;
    rpt_ready_mode = READY_ALWAYS;
    write_record(slot, 0);
    axil_write(ADDR_CONTROL, 32'h1);
    queue_block(slot, 0);
    expect_group(slot, 0, 0, 1, "after resets");
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_expected_drained(2 * OCCASION_LIMIT, section);
  endtask

  logic [31:0] staged_reset_values [7] = '{32'h0, 32'h0403_0201, 32'h0, 32'h0, 32'h0000_01FF, 32'h0, 32'h0};

  // Staged registers at their reset values, read in address order
  task automatic expect_staged_reset_values();
    foreach (staged_addresses[i])
      axil_expect(staged_addresses[i], staged_reset_values[i]);
  endtask

  // ==========================================================================
  // Isolation and power-good (DR-10)
  // ==========================================================================
  // After isolation the tone source goes on with the occasion it was sending;
  // the block discards the rest of every torn stream.
  // Isolation by POWER_CONTROL comes while occasion 1 feeds its slots, with
  // block 2 partly sent; power-good is lost while occasion 0 sends reports,
  // with block 1 partly sent. Afterwards the remaining beats drain and a
  // fresh block must give its exact reports.
  task automatic power_case(bit by_power_good);
    int          slot  = directed_slot;
    int          torn  = by_power_good ? 0 : 1;
    int          next  = by_power_good ? 2 : 0;
    int          first;
    int          index;
    int          occasion;
    logic [31:0] status;
    string       what = by_power_good ? "power-good lost mid-occasion" : "isolation mid-occasion";

    section = what;
    traffic_in_flight(slot, torn + 1, first);
    if (by_power_good)
      wait_report_after(first, 2 * OCCASION_LIMIT, section);
    else
      wait_cycles(1200);
    checks++;
    if (tone_queue.size() == 0)
      fail("tones were not in flight at isolation");
    if (by_power_good) begin
      set_power_good(1'b0);
      wait_cycles(8);
      isolation_known = 1'b1;
      wait_cycles(400);
      axil_expect(ADDR_STATUS,        32'h0000_000F);
      axil_expect(ADDR_POWER_CONTROL, 32'h0000_0001, 32'h1);
      axil_expect(ADDR_CONTROL,       32'h0);
      set_power_good(1'b1);
      wait_cycles(8);
      axil_expect(ADDR_STATUS,        32'h0000_008F);
      axil_write(ADDR_POWER_STATUS_CLEAR, 32'h8);
      axil_expect(ADDR_STATUS,        32'h0000_0087);
    end else begin
      axil_write(ADDR_POWER_CONTROL, 32'h1);
      wait_cycles(8);
      isolation_known = 1'b1;
      wait_cycles(400);
      axil_expect(ADDR_STATUS, 32'h0000_0087);
      axil_expect(ADDR_CONTROL, 32'h0);
    end
    wait_report_count(first + 1 + torn * group_report_count[slot][0], 4000, {what, " aborted summary"});

    section = {what, ", after"};
    partitions_on();
    axil_write(ADDR_CONTROL, 32'h1);
    tone_gap_percent = 0;
    wait_tones_sent(4 * OCCASION_LIMIT);
    write_record(slot, next);
    read_field(ADDR_OCCASION_COUNT, 16, occasion);
    queue_block(slot, next);
    index = first;
    if (torn == 1) begin
      expect_group(slot, 0, 0, 1, what);
      index = check_received(index, what);
    end
    index = check_torn_prefix(index, cycle, slot, torn, torn, what);
    index = check_aborted_summary(index, torn, torn + 1, by_power_good, what);
    expect_group(slot, next, occasion, generation, what);
    wait_report_count(index + group_report_count[slot][next], 3 * OCCASION_LIMIT, section);
    wait_cycles(500);
    index = check_received(index, section);
    check_no_more(index, section);
  endtask

  task automatic test_power();
    int          slot = directed_slot;
    int          first;
    int          occasion;

    power_case(1'b0);
    power_case(1'b1);

    section = "orderly power-down";
    first = rx_log.size();
    partitions_off();
    set_power_good(1'b0);
    wait_cycles(200);
    axil_expect(ADDR_STATUS, 32'h0000_0007);
    wait_cycles(2000);
    check_no_more(first, section);
    set_power_good(1'b1);
    wait_cycles(8);
    axil_expect(ADDR_STATUS, 32'h0000_0087);

    section = "occasion after power-up";
    partitions_on();
    axil_write(ADDR_CONTROL, 32'h1);
    write_record(slot, 0);
    read_field(ADDR_OCCASION_COUNT, 16, occasion);
    queue_block(slot, 0);
    expect_group(slot, 0, occasion, generation, section);
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_report_count(first + group_report_count[slot][0], 2 * OCCASION_LIMIT, section);
    wait_cycles(200);
    check_no_more(check_received(first, section), section);
  endtask

  // ==========================================================================
  // Threshold edges
  // ==========================================================================
  // The last block of the backpressure case reports all 16 windows at factor
  // 0, so its window peaks are known. The bench forms the block's noise sum
  // itself and picks factors that put T_r just below a peak and just at or
  // above one, then expects exactly the windows whose peak exceeds T_r,
  // occasion after occasion with a new factor committed each time.
  function automatic logic [63:0] block_noise(int slot, int block, logic [31:0] enables);
    logic [63:0] noise = '0;
    int          count [32] = '{default: 0};
    for (int i = 0; i < block_beat_count[slot][block]; i++) begin
      tone_beat_t beat = case_beats[slot][block_first_beat[slot][block] + i];
      if (enables[beat.user]) begin
        for (int t = 0; t < 2; t++) begin
          logic signed [15:0] in_phase   = beat.data[32*t +: 16];
          logic signed [15:0] quadrature = beat.data[32*t + 16 +: 16];
          if (!(t == 1 && count[beat.user] == 69))
            noise += 64'(in_phase * in_phase) + 64'(quadrature * quadrature);
        end
        count[beat.user]++;
      end
    end
    return noise;
  endfunction

  task automatic test_threshold();
    int          slot   = directed_slot;
    int          block  = 2;
    int          trials = 4;
    logic [31:0] enables;
    logic [63:0] noise;
    logic [63:0] peak [$];
    int          margin [$];
    logic [15:0] factor [$];
    int          chosen [$];

    section = "threshold edges";
    enables = case_config[slot][8*block + 3];
    noise   = block_noise(slot, block, enables);
    checks++;
    if (group_window_beats(slot, block) == 0 || case_config[slot][8*block + 5] != 0)
      fail("the reference block does not report every window at factor 0");
    // Candidates 2w (threshold below peak w) and 2w + 1 (at or above it)
    for (int w = 0; w < group_window_beats(slot, block); w++) begin
      logic [63:0] value  = case_reports[slot][group_first_report[slot][block] + w][36:0];
      logic [63:0] scaled = (value << 24) / noise;
      logic [15:0] f      = scaled >= 64'hFFFF ? 16'hFFFE : scaled[15:0];
      peak.push_back(value);
      factor.push_back(f);
      margin.push_back(int'(value - ((noise * f) >> 24)));
      factor.push_back(f + 16'd1);
      margin.push_back(int'(((noise * (f + 16'd1)) >> 24) - value));
    end

    // Two trials on each side, smallest margins first
    for (int k = 0; k < trials; k++) begin
      int best = -1;
      foreach (margin[c])
        if (c % 2 == k % 2) begin
          bit taken = 1'b0;
          foreach (chosen[d])
            if (chosen[d] == c)
              taken = 1'b1;
          if (!taken && (best < 0 || margin[c] < margin[best]))
            best = c;
        end
      chosen.push_back(best);
    end
    note($sformatf("noise sum %0d, margins %0d %0d %0d %0d", noise, margin[chosen[0]], margin[chosen[1]],
                   margin[chosen[2]], margin[chosen[3]]));

    restart();
    rpt_ready_mode = READY_ALWAYS;
    strict_reports = 1'b1;
    for (int k = 0; k < trials; k++) begin
      logic [63:0] threshold = (noise * factor[chosen[k]]) >> 24;
      if (k > 0)
        wait_occasion_count(k, 3 * OCCASION_LIMIT);
      for (int r = 0; r < 7; r++)
        axil_write(staged_addresses[r], r == 5 ? {16'h0, factor[chosen[k]]} : case_config[slot][8*block + r]);
      axil_write(ADDR_COMMIT, 32'h1);
      generation++;
      if (k == 0)
        axil_write(ADDR_CONTROL, 32'h1);
      queue_block(slot, block);
      for (int w = 0; w < group_window_beats(slot, block); w++)
        if (peak[w] > threshold) begin
          expect_t item;
          item.data        = case_reports[slot][group_first_report[slot][block] + w][63:0];
          item.data[62:56] = k[6:0];
          item.mask        = '1;
          item.tag         = $sformatf("factor %0d threshold %0d window %0d", factor[chosen[k]], threshold, w);
          expect_queue.push_back(item);
        end
      begin
        expect_t item;
        item.data        = case_reports[slot][group_first_report[slot][block] + group_window_beats(slot, block)][63:0];
        item.data[62:56] = k[6:0];
        item.data[55:48] = generation[7:0];
        item.mask        = '1;
        item.tag         = $sformatf("factor %0d summary", factor[chosen[k]]);
        expect_queue.push_back(item);
      end
    end
    wait_tones_sent(3 * OCCASION_LIMIT);
    wait_expected_drained(3 * OCCASION_LIMIT, section);
  endtask

  // ==========================================================================
  // Skewed and interleaved streams (DR-03)
  // ==========================================================================
  // Three copies of one block; a stream may run one occasion ahead of the
  // slowest, low stream IDs most often, so the port must stall on a busy
  // buffer without blocking the streams that are behind.
  int tone_stalls = 0;

  always @(negedge clk) begin
    #0.05;
    if (s_tone_tvalid && !s_tone_tready && rst_n && !isolation_known)
      tone_stalls++;
  end

  task automatic test_interleave();
    int         slot   = directed_slot;
    int         copies = 3;
    tone_beat_t lanes [32][$];
    int         position [32] = '{default: 0};
    int         done [32]     = '{default: 0};
    int         active [$];
    int         total;

    // Root indices given as u + 139 must act as u
    section = "skewed streams";
    start_blocks(slot);
    strict_reports = 1'b1;
    checks++;
    if (case_config[slot][1][7:0] > 8'd116)
      fail("root of record 0 too large to be given as u + 139");
    axil_write(ADDR_ROOT_INDEX, {case_config[slot][1][31:8], case_config[slot][1][7:0] + 8'd139});
    axil_write(ADDR_COMMIT, 32'h1);
    generation = generation + 1;
    for (int i = 0; i < block_beat_count[slot][0]; i++) begin
      tone_beat_t beat = case_beats[slot][block_first_beat[slot][0] + i];
      lanes[beat.user].push_back(beat);
    end
    foreach (lanes[s])
      if (lanes[s].size() != 0)
        active.push_back(s);
    total = 0;
    foreach (active[a])
      total += copies * lanes[active[a]].size();
    for (int n = 0; n < total; n++) begin
      int least = copies;
      int pick  = -1;
      foreach (active[a])
        if (done[active[a]] < least)
          least = done[active[a]];
      // Prefer the lowest stream that may send, now and then a random one
      foreach (active[a]) begin
        int s = active[a];
        if (done[s] < copies && done[s] <= least + 1 && pick < 0 && ($urandom % 4) != 0)
          pick = s;
      end
      if (pick < 0)
        foreach (active[a]) begin
          int s = active[a];
          if (done[s] < copies && done[s] <= least + 1)
            pick = s;
        end
      tone_queue.push_back(lanes[pick][position[pick]]);
      position[pick]++;
      if (position[pick] == lanes[pick].size()) begin
        position[pick] = 0;
        done[pick]++;
      end
    end
    for (int c = 0; c < copies; c++)
      expect_group(slot, 0, c, generation, $sformatf("copy %0d", c));
    tone_stalls = 0;
    wait_tones_sent((copies + 2) * OCCASION_LIMIT);
    wait_expected_drained(2 * OCCASION_LIMIT, section);
    checks++;
    if (tone_stalls == 0)
      fail("the tone port never stalled, so the skew did not reach a busy buffer");
    axil_expect(ADDR_OCCASION_COUNT, copies);
    axil_expect(ADDR_FRAMING_ERROR,  32'h0);
  endtask

  // ==========================================================================
  // Stream enabled while it runs one occasion ahead
  // ==========================================================================
  // Stream 1 sends its occasion 0 and the start of its occasion 1 while
  // disabled, before stream 0 sends anything, and is enabled while stream 0
  // sends its occasion 0. Stream 1 must join with its occasion 2 in the
  // buffer of stream 0's occasion 2. Each case block plants its preamble at
  // its own lag, so a buffer that pairs stream 1's occasion n + 1 with
  // stream 0's occasion n reports other peaks than the model's block n.
  task automatic test_join_ahead();
    int slot = load_case("join_ahead");
    int lane [2][5][70];   // beat index in the case, by stream, block and position
    int count [2][5];
    int next;
    int first;
    int index;
    int total = 0;

    section = "stream enabled one occasion ahead";
    checks++;
    if (case_blocks[slot] != 5)
      fail($sformatf("case join_ahead holds %0d blocks, expected 5", case_blocks[slot]));
    for (int b = 0; b < 5; b++) begin
      count[0][b] = 0;
      count[1][b] = 0;
    end
    for (int b = 0; b < 5; b++)
      for (int i = 0; i < block_beat_count[slot][b]; i++) begin
        int index  = block_first_beat[slot][b] + i;
        int stream = int'(case_beats[slot][index].user);
        if (stream < 2 && count[stream][b] < 70)
          lane[stream][b][count[stream][b]++] = index;
      end
    for (int stream = 0; stream < 2; stream++)
      for (int b = 0; b < 5; b++) begin
        checks++;
        if (count[stream][b] != 70)
          fail($sformatf("case join_ahead: stream %0d sends %0d beats in block %0d, expected 70", stream,
                         count[stream][b], b));
      end

    // Record 0 enables stream 0 alone
    start_blocks(slot);
    strict_reports = 1'b0;
    first = rx_log.size();

    // Stream 1 alone: its occasion 0, then beats 0 to 9 of its occasion 1
    for (int i = 0; i < 70; i++)
      tone_queue.push_back(case_beats[slot][lane[1][0][i]]);
    for (int i = 0; i < 10; i++)
      tone_queue.push_back(case_beats[slot][lane[1][1][i]]);

    // Stream 0's beats 0 to 34 open buffer A, then stream 1 is enabled
    for (int i = 0; i < 35; i++)
      tone_queue.push_back(case_beats[slot][lane[0][0][i]]);
    wait_tones_sent(4000);
    axil_write(ADDR_STREAM_ENABLE, 32'h3);
    axil_write(ADDR_COMMIT,        32'h1);
    generation++;

    // Stream 1's beats 10 to 69 among stream 0's, stream 0's last beat after them
    next = 35;
    for (int i = 10; i < 70; i++) begin
      tone_queue.push_back(case_beats[slot][lane[1][1][i]]);
      if (i % 2 == 1 && next < 69)
        tone_queue.push_back(case_beats[slot][lane[0][0][next++]]);
    end
    while (next < 70)
      tone_queue.push_back(case_beats[slot][lane[0][0][next++]]);

    // Stream 0's occasion n beside stream 1's occasion n + 1, beat by beat
    for (int n = 1; n < 5; n++)
      for (int i = 0; i < 70; i++) begin
        tone_queue.push_back(case_beats[slot][lane[0][n][i]]);
        if (n < 4)
          tone_queue.push_back(case_beats[slot][lane[1][n + 1][i]]);
      end

    // Occasions 0 and 1 hold stream 0 alone, later ones both streams of one occasion
    for (int n = 0; n < 5; n++)
      total += group_report_count[slot][n];
    wait_tones_sent(8 * OCCASION_LIMIT);
    wait_report_count(first + total, 4 * OCCASION_LIMIT, section);
    wait_cycles(200);
    index = first;
    for (int n = 0; n < 5; n++) begin
      int          differ  = 0;
      int          missing = 0;
      logic [63:0] expected_first;
      logic [63:0] got_first;
      for (int i = 0; i < group_report_count[slot][n]; i++) begin
        logic [63:0] expected = case_reports[slot][group_first_report[slot][n] + i][63:0];
        expected[62:56] = n[6:0];
        if (expected[63])
          expected[55:48] = generation[7:0];
        checks++;
        if (index >= rx_log.size())
          missing++;
        else if (rx_log[index].data !== expected) begin
          if (differ == 0) begin
            expected_first = expected;
            got_first      = rx_log[index].data;
          end
          differ++;
        end
        index++;
      end
      if (differ != 0 || missing != 0)
        fail($sformatf("occasion %0d (%0s): %0d of %0d report beats differ from the model, %0d missing%0s", n,
                       n < 2 ? "stream 0 alone" : "streams 0 and 1 of this occasion", differ,
                       group_report_count[slot][n], missing,
                       differ == 0 ? "" : $sformatf(", first expected %0s, got %0s", describe_beat(expected_first),
                                                    describe_beat(got_first))));
    end
    check_no_more(index, section);

    section = "stream enabled one occasion ahead, counters";
    axil_expect(ADDR_OCCASION_COUNT, 32'h5);
    axil_expect(ADDR_FRAMING_ERROR,  32'h0);
  endtask

  // ==========================================================================
  // Core reset asserted between clock edges
  // ==========================================================================
  // rst_n falls alone at offsets into the axil_clk period, shortly before
  // and after each clk edge among them, while the free master keeps a read
  // and a write in flight, the tone source sends and report beats wait at a
  // sink whose TREADY toggles. The edge monitor checks the handshake outputs
  // throughout. Every occasion sends block 0 under record 0. The block in
  // flight at the reset is sent without TLAST, so that each stream ends its
  // torn occasion by the beat count alone. A beat lost or taken twice at the
  // reset then shifts the stream's next occasion by one beat, and the first
  // occasion after each reset must match the model exactly.
  //
  // Both AXI4-Lite channels are busy at every reset. Resets shortly before
  // an edge also wait for the transfer they can split: a tone beat presented
  // with TREADY high (use 1), or a read presented with ARREADY high (use 2).
  task automatic test_reset_async();
    int     slot    = directed_slot;
    int     period  = int'(clk_period_ns * 1000.0);
    int     offsets [8];
    int     port_use [8] = '{0, 0, 1, 0, 0, 2, 1, 2};
    int     first;
    int     index;
    int     writes;
    int     reads;
    int     reports_waiting = 0;
    bit     placed;
    longint release_cycle;

    offsets = '{10, 300, period - 3, period + 10, period + 400, 2 * period - 200, 2 * period - 10,
                2 * period - 3};
    restart();
    foreach (offsets[k]) begin
      section = $sformatf("rst_n %0d ps after an axil_clk edge", offsets[k]);
      if (k > 0)
        resume_after_core_reset(slot, 0);
      else begin
        write_record(slot, 0);
        axil_write(ADDR_CONTROL, 32'h1);
      end

      // Occasion 0 exact, occasion 1 reporting at the reset, a third block in flight
      strict_reports   = 1'b0;
      rpt_ready_mode   = READY_ALWAYS;
      tone_gap_percent = 0;
      first = rx_log.size();
      queue_block(slot, 0);
      queue_block(slot, 0);
      expect_group(slot, 0, 0, generation, k == 0 ? "first occasion" :
                   $sformatf("first occasion after the reset %0d ps after an axil_clk edge", offsets[k - 1]));
      wait_report_count(first + group_report_count[slot][0], 4 * OCCASION_LIMIT, section);
      rpt_ready_mode = READY_LOW;
      index = check_received(first, section);
      wait_tones_sent(2 * OCCASION_LIMIT);
      tone_gap_percent = 90;
      for (int i = 0; i < block_beat_count[slot][0]; i++) begin
        tone_beat_t beat = case_beats[slot][block_first_beat[slot][0] + i];
        beat.last = 1'b0;
        tone_queue.push_back(beat);
      end
      free_master_start();
      for (int i = 0; i < 2 * OCCASION_LIMIT && !m_rpt_tvalid; i++)
        @(negedge clk);
      checks++;
      if (!m_rpt_tvalid)
        fail("no report beat of occasion 1 waiting before the reset");

      // Both channels in flight. Report TREADY toggles from the edge before a
      // likely reset point and stays low otherwise, so that beats still wait.
      placed = 1'b0;
      for (int tries = 0; tries < 400 && !placed; tries++) begin
        @(posedge axil_clk);
        rpt_ready_mode = free_write_busy && free_read_busy ? READY_RANDOM : READY_LOW;
        #(offsets[k] / 1000.0);
        placed = free_write_busy && free_read_busy &&
                 (port_use[k] != 1 || (s_tone_tvalid && s_tone_tready === 1'b1)) &&
                 (port_use[k] != 2 || (s_axil_arvalid && s_axil_arready === 1'b1));
        if (!placed)
          rpt_ready_mode = READY_LOW;
      end
      checks++;
      if (!placed)
        fail($sformatf("no axil_clk period within 400 with the ports in use %0d ps after its edge", offsets[k]));
      checks++;
      if (tone_queue.size() == 0 || tone_queue.size() == block_beat_count[slot][0])
        fail($sformatf("third block not in flight at the reset: %0d of %0d beats queued", tone_queue.size(),
                       block_beat_count[slot][0]));
      writes = free_writes_done;
      reads  = free_reads_done;
      reports_waiting += m_rpt_tvalid === 1'b1;
      rst_n = 1'b0;
      core_reset_epoch++;
      repeat (6) @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      release_cycle    = cycle;
      isolation_known  = 1'b1;
      tone_gap_percent = 0;
      wait_cycles(32);
      free_master_stop(1000);
      checks++;
      if (free_writes_done == writes || free_reads_done == reads)
        fail($sformatf("free master: %0d writes and %0d reads answered from the reset on",
                       free_writes_done - writes, free_reads_done - reads));
      rpt_ready_mode = READY_ALWAYS;
      void'(check_torn_prefix(index, release_cycle, slot, 0, 1, section));
    end
    checks++;
    if (reports_waiting < 2)
      fail($sformatf("a report beat waited at only %0d of %0d resets", reports_waiting, $size(offsets)));

    // The streams stay aligned after the last reset as well
    section = "occasion after the last reset";
    resume_after_core_reset(slot, 0);
    first = rx_log.size();
    queue_block(slot, 0);
    expect_group(slot, 0, 0, generation, $sformatf("first occasion after the reset %0d ps after an axil_clk edge",
                                                   offsets[$size(offsets) - 1]));
    wait_tones_sent(4 * OCCASION_LIMIT);
    wait_report_count(first + group_report_count[slot][0], 4 * OCCASION_LIMIT, section);
    wait_cycles(500);
    check_no_more(check_received(first, section), section);
  endtask

  // ==========================================================================
  // Joining streams (occasion numbering of the tone port)
  // ==========================================================================
  // A join case holds 70 beats of every sent stream in each block, and each
  // block's enables name the streams that its occasion sums. The runs below
  // send the blocks stream by stream in their own order, so the report of an
  // occasion shows which stream occasions were stored beside each other.
  tone_beat_t join_lane [32][$];

  // Beats [first, first + count) of one stream in one block, onto its lane
  function automatic void lane_add(int slot, int stream, int block, int first = 0, int count = 70);
    int taken = 0;
    for (int i = 0; i < block_beat_count[slot][block]; i++) begin
      tone_beat_t beat = case_beats[slot][block_first_beat[slot][block] + i];
      if (beat.user == stream) begin
        if (taken >= first && taken < first + count)
          join_lane[stream].push_back(beat);
        taken++;
      end
    end
    if (taken != 70)
      fail($sformatf("case %0s: stream %0d sends %0d beats in block %0d, expected 70", case_name[slot], stream,
                     taken, block));
  endfunction

  // Lanes onto the tone queue, one beat of each lane in turn from stream 0
  function automatic void lanes_send();
    bit more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int s = 0; s < 32; s++)
        if (join_lane[s].size() != 0) begin
          tone_queue.push_back(join_lane[s].pop_front());
          more = 1'b1;
        end
    end
  endfunction

  task automatic stream_enable_commit(logic [31:0] enables);
    axil_write(ADDR_STREAM_ENABLE, enables);
    axil_write(ADDR_COMMIT,        32'h1);
    generation++;
  endtask

  // Groups expected in report order: block, occasion number, generation
  task automatic join_expect(int slot, int blocks [$], int generations [$], string what);
    foreach (blocks[i])
      expect_group(slot, blocks[i], i, generations[i], $sformatf("%0s block %0d", what, blocks[i]));
  endtask

  // End counters; a negative count leaves DISABLED_BEATS unchecked
  task automatic join_finish(string what, int occasions, int disabled_beats);
    wait_tones_sent(8 * OCCASION_LIMIT);
    wait_expected_drained(4 * OCCASION_LIMIT, what);
    wait_cycles(4000);
    section = {what, " counters"};
    axil_expect(ADDR_OCCASION_COUNT, occasions);
    axil_expect(ADDR_FRAMING_ERROR,  32'h0);
    axil_expect(ADDR_DROP_COUNT,     32'h0);
    if (disabled_beats >= 0)
      axil_expect(ADDR_DISABLED_BEATS, disabled_beats);
  endtask

  // Stream 1, disabled, sends its occasions 0 and 1 while stream 0 sends
  // occasion 0 alone. Both are then enabled, and stream 1's first beat of
  // occasion 2 comes before stream 0's first beat of occasion 1: it opens the
  // second buffer and keeps the first for occasion 1, which stream 0 alone
  // fills and which is issued first.
  task automatic test_join_reserve();
    int slot = load_case("join_reserve");
    section = "join one occasion ahead, first beat first";
    start_blocks(slot);
    strict_reports = 1'b1;
    join_expect(slot, '{0, 1, 2, 3}, '{1, 2, 2, 2}, "join_reserve");
    lane_add(slot, 0, 0);
    lane_add(slot, 1, 0);
    lane_add(slot, 1, 1);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_occasion_count(1, 2 * OCCASION_LIMIT);
    stream_enable_commit(32'h3);
    lane_add(slot, 1, 2, 0, 1);
    lanes_send();
    lane_add(slot, 0, 1);
    lane_add(slot, 1, 2, 1, 69);
    lanes_send();
    lane_add(slot, 0, 2);
    lane_add(slot, 0, 3);
    lane_add(slot, 1, 3);
    lanes_send();
    join_finish(section, 4, 140);
  endtask

  // As join_reserve, then stream 0 is removed after stream 1 has opened
  // occasion 2 and before stream 0 begins occasion 1. The kept buffer is
  // given up and occasion 1 never starts. Occasion 2 keeps the enables
  // latched when it opened, so stream 0's occasion 2 is stored beside stream
  // 1's. Stream 0 goes on sending, disabled, to the end.
  task automatic test_join_reserve_skip();
    int slot = load_case("join_reserve_skip");
    section = "kept buffer given up";
    start_blocks(slot);
    strict_reports = 1'b1;
    join_expect(slot, '{0, 2, 3, 4}, '{1, 3, 3, 3}, "join_reserve_skip");
    lane_add(slot, 0, 0);
    lane_add(slot, 1, 0);
    lane_add(slot, 1, 1);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_occasion_count(1, 2 * OCCASION_LIMIT);
    stream_enable_commit(32'h3);
    lane_add(slot, 1, 2, 0, 10);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    stream_enable_commit(32'h2);
    lane_add(slot, 0, 1);
    lane_add(slot, 1, 2, 10, 60);
    lanes_send();
    for (int block = 2; block < 5; block++)
      lane_add(slot, 0, block);
    lane_add(slot, 1, 3);
    lane_add(slot, 1, 4);
    lanes_send();
    // Stream 1's occasions 0 and 1, stream 0's occasions 1, 3 and 4
    join_finish(section, 4, 5 * 70);
  endtask

  // No stream enabled while streams 0 to 4 send occasions 0 to 3, and
  // stream 1 occasion 4. Stream 3 has sent 20 beats of occasion 4 when
  // streams 0, 1, 3 and 4 are enabled. Each joins at its next occasion:
  // occasion 4 holds streams 0 and 4, the later occasions all four.
  task automatic test_enable_after_idle();
    int slot = load_case("enable_after_idle");
    section = "enable after idle occasions";
    start_blocks(slot);
    strict_reports = 1'b1;
    join_expect(slot, '{4, 5, 6}, '{2, 2, 2}, "enable_after_idle");
    for (int block = 0; block < 4; block++)
      for (int s = 0; s < 5; s++)
        lane_add(slot, s, block);
    lane_add(slot, 1, 4);
    lane_add(slot, 3, 4, 0, 20);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    axil_expect(ADDR_OCCASION_COUNT, 32'h0);
    axil_expect(ADDR_DISABLED_BEATS, 4 * 5 * 70 + 70 + 20);
    stream_enable_commit(32'h1B);
    lane_add(slot, 0, 4, 0, 1);
    lanes_send();
    lane_add(slot, 0, 4, 1, 69);
    lane_add(slot, 1, 5);
    lane_add(slot, 2, 4);
    lane_add(slot, 3, 4, 20, 50);
    lane_add(slot, 4, 4);
    lanes_send();
    for (int s = 0; s < 5; s++)
      if (s != 1)
        lane_add(slot, s, 5);
    for (int s = 0; s < 5; s++)
      lane_add(slot, s, 6);
    lanes_send();
    // DISABLED_BEATS is not checked here, since the interface does not say
    // whether the 50 beats that stream 3 sends after its enable count.
    join_finish(section, 3, -1);
  endtask

  // Stream 1, disabled, runs one occasion ahead: it has sent 10 beats of
  // occasion 2 while stream 0 has sent 30 of occasion 1. Both are enabled,
  // then a core reset tears occasions 1 and 2. After the drain both streams
  // join at occasion 3, the first that no stream had begun, and stream 1
  // begins it while stream 0 is still discarding its occasion 2.
  task automatic test_join_reset();
    int slot = load_case("join_reset");
    section = "join at a core reset";
    start_blocks(slot);
    strict_reports = 1'b1;
    join_expect(slot, '{0}, '{1}, "join_reset before the reset");
    lane_add(slot, 0, 0);
    lane_add(slot, 1, 0);
    lane_add(slot, 1, 1);
    lane_add(slot, 1, 2, 0, 10);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    lane_add(slot, 0, 1, 0, 30);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_expected_drained(2 * OCCASION_LIMIT, section);
    stream_enable_commit(32'h3);
    axil_expect(ADDR_OCCASION_COUNT, 32'h1);

    core_reset_pulse(CORE_RESET_MIN);
    isolation_known = 1'b1;
    lane_add(slot, 0, 1, 30, 40);
    lanes_send();
    lane_add(slot, 0, 2);
    lane_add(slot, 0, 3);
    lane_add(slot, 0, 4);
    lane_add(slot, 1, 2, 10, 60);
    lane_add(slot, 1, 3);
    lane_add(slot, 1, 4);
    lanes_send();
    axil_expect(ADDR_OCCASION_COUNT, 32'h0);
    section = "join after the drain";
    resume_after_core_reset(slot, 2);
    join_expect(slot, '{3, 4}, '{1, 1}, "join_reset after the reset");
    join_finish(section, 2, 0);
  endtask

  // Streams 0 to 2. Occasion 0 holds stream 2 alone and occasion 1 streams 1
  // and 2, one buffer each, while stream 0 passes occasions 1 and 2
  // disabled. Streams 0 and 1 are then enabled, and stream 0 begins occasion
  // 3 while stream 1 owes occasion 2, so the buffer of occasion 0 is kept for
  // occasion 2 and the other opens for occasion 3 with enables 0x3. Stream 2
  // takes over the debt when stream 1 is removed, and stream 1 still
  // completes occasion 3, which waits behind the kept buffer. Removing stream
  // 2 gives the kept buffer up, and occasion 3 starts in the next cycle. It
  // must sum streams 0 and 1, not stream 2 of the kept buffer's last
  // occasion.
  task automatic test_join_skip_issue();
    int slot = load_case("join_skip_issue");
    section = "kept buffer given up behind a complete one";
    start_blocks(slot);
    strict_reports = 1'b1;
    join_expect(slot, '{0, 1, 3, 4}, '{1, 2, 5, 5}, "join_skip_issue");

    // Occasion 0, stream 2
    for (int s = 0; s < 3; s++)
      lane_add(slot, s, 0);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_occasion_count(1, 2 * OCCASION_LIMIT);

    // Occasion 1, streams 1 and 2
    stream_enable_commit(32'h6);
    lane_add(slot, 0, 1);
    lane_add(slot, 0, 2);
    lane_add(slot, 1, 1);
    lane_add(slot, 2, 1);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);
    wait_occasion_count(2, 2 * OCCASION_LIMIT);

    // Occasion 3 opened, occasion 2 kept
    stream_enable_commit(32'h3);
    lane_add(slot, 0, 3);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);

    // Stream 2 owes occasion 2
    stream_enable_commit(32'h5);
    lane_add(slot, 1, 2);
    lane_add(slot, 1, 3);
    lanes_send();
    wait_tones_sent(2 * OCCASION_LIMIT);

    // Occasion 3 complete, waiting
    wait_cycles(200);
    axil_expect(ADDR_OCCASION_COUNT, 32'h2);

    // Kept buffer given up
    stream_enable_commit(32'h1);
    wait_occasion_count(3, 200);

    // Occasion 4, stream 0
    lane_add(slot, 2, 2);
    lane_add(slot, 2, 3);
    lanes_send();
    for (int s = 0; s < 3; s++)
      lane_add(slot, s, 4);
    lanes_send();
    // Nine stream occasions are dropped. Stream 1's occasion 3 is not one of
    // them: the stream is disabled when it sends it, but its buffer latched
    // the stream, so the beats are stored.
    join_finish(section, 4, 9 * 70);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Each run is one +test= entry. A comma-separated list runs its tests one
  // after another, each starting from both resets.
  //
  // run                 what it covers
  // workload            four back-to-back occasions (roots 4, 4, 2, 4), all 32
  //                     streams, configuration and stream levels changed every
  //                     occasion, pass-through at full rate, FIGURE
  // registers           register map, reset values, SLVERR, strobes, channel
  //                     order, COMMIT and GENERATION, RUN and BIST refused while
  //                     the partitions are off, power-up and power-down, the
  //                     readies' return after each reset and both together
  // shift_change, ...   model cases: one-root occasions with changed shifts,
  //                     stream enable changes with disabled beats, one stream,
  //                     framing faults, last beat on stream 0 and 28, several
  //                     windows and roots
  // backpressure        report port held low until two summaries wait
  // threshold_edge      model case: three-root occasions, each threshold equal
  //                     to a window peak or one below it
  // bist                BIST on an idle block passes; START refused during an
  //                     occasion and with tones received, results intact
  // commit              staged writes across an occasion start; COMMIT swept
  //                     across it, generation switches once
  // reset_core          core reset alone mid-traffic, response of a request in
  //                     flight, every port used in the first cycle after it;
  //                     the tone source continues the torn block, interleaved
  //                     and stream after stream
  // reset_axil          AXI4-Lite reset alone mid-traffic, first access after
  // reset_min           each reset at minimum length, alone and together, from
  //                     random states and in each cycle of a request crossing
  //                     into the clk domain
  // power               isolation and power-good loss mid-occasion with tones
  //                     partly received, then an exact occasion; orderly
  //                     power-down and power-up
  // interleave          streams skewed by up to one occasion, port stalls on a
  //                     busy buffer without deadlock
  // threshold           noise sum formed by the bench, factors that put the
  //                     threshold at a window peak, one new factor an occasion
  // join_ahead          model case: stream 1 sends while disabled, is enabled
  //                     during stream 0's first occasion and runs one occasion
  //                     ahead; every occasion reports its own occasions
  // reset_async         rst_n alone at eight offsets between clock edges with
  //                     both AXI4-Lite channels, tones and reports in flight;
  //                     one response per request taken, exact occasion after
  //                     each reset
  //
  // In every run the handshake outputs change only at their clock's rising
  // edges.
  // join_reserve        stream 1 enabled one occasion ahead, its first beat
  //                     before stream 0's: it opens the second buffer and the
  //                     first is kept for stream 0's older occasion
  // join_reserve_skip   stream 0 removed while its kept buffer waits: the buffer
  //                     is passed, later occasions keep their latched streams
  // enable_after_idle   four occasions with no stream enabled, then four streams
  //                     at different positions, each joining at its next occasion
  // join_reset          core reset while a stream just enabled runs ahead; both
  //                     join after the drain at the first occasion none had begun
  // join_skip_issue     kept buffer given up while the opened one is complete:
  //                     that occasion starts at once with its own enables
  //
  // Design review findings and where they are checked:
  //
  // finding  check
  // DR-01    workload, shift_change
  // DR-02    workload (noise and stream gains change every occasion)
  // DR-03    interleave
  // DR-04    commit, join_skip_issue
  // DR-05    last_stream, interleave
  // DR-06    none here; the workload run gives the activity for power and IR
  // DR-07    none here; clock arrival is a timing check. The pass-through
  //          checker holds the two-cycle latency in every cycle
  // DR-08    none here; cell count at synthesis
  // DR-09    reset_core, reset_axil, reset_min, reset_async, and the port
  //          monitors: readies, TVALID, BVALID and RVALID low from the second
  //          edge of their clock in a reset that closes them, no response
  //          without a request
  // DR-10    power
  // DR-11    framing, enable_change, single_stream, interleave, and streams
  //          torn by reset_core and power
  // DR-12    backpressure

  initial begin
    string names [$];
    string part;
    read_run_arguments("registers");
    bench_start();

    // Test names
    part = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        names.push_back(part);
        part = "";
      end else
        part = {part, test_name.substr(i, i)};
    end
    names.push_back(part);

    foreach (names[n]) begin
      section = names[n];
      if (names[n] != "registers" && names[n] != "workload")
        directed_slot = load_case(names[n] == "threshold" ? "backpressure" : directed_case);
      case (names[n])
        "registers":         test_registers();
        "workload":          test_workload();
        "bist":              test_bist();
        "commit":            test_commit();
        "reset_core":        test_reset_core();
        "reset_axil":        test_reset_axil();
        "reset_min":         test_reset_min();
        "power":             test_power();
        "interleave":        test_interleave();
        "threshold":         test_threshold();
        "join_reserve":      test_join_reserve();
        "join_reserve_skip": test_join_reserve_skip();
        "enable_after_idle": test_enable_after_idle();
        "join_reset":        test_join_reset();
        "join_skip_issue":   test_join_skip_issue();
        "join_ahead":        test_join_ahead();
        "reset_async":       test_reset_async();
        default:             run_case(names[n]);
      endcase
    end
    wait_cycles(16);
    finish_run();
  end

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_workload();
    pt_valid_percent = 100;
    measure_interval = 1'b1;
    run_case("workload");
    measure_interval = 1'b0;
    checks++;
    if (summaries_seen < 2)
      fail("workload: fewer than two summary beats, no occasion interval measured");
    $display("FIGURE occasion_cycles %0d", max_summary_interval);
    if (max_summary_interval > OCCASION_LIMIT)
      note($sformatf("occasion interval %0d exceeds %0d cycles", max_summary_interval, OCCASION_LIMIT));
  endtask

endmodule
