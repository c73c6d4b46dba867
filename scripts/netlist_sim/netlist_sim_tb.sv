// ----------------------------------------------------------------------------
// netlist_sim_tb.sv  Power cycle and memory BIST on the final netlists
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module netlist_sim_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam [11:0] ADDRESS_CONTROL            = 12'h004;
  localparam [11:0] ADDRESS_STATUS             = 12'h008;
  localparam [11:0] ADDRESS_POWER_CONTROL      = 12'h00C;
  localparam [11:0] ADDRESS_BIST_CONTROL       = 12'h010;
  localparam [11:0] ADDRESS_BIST_RESULT        = 12'h014;
  localparam [11:0] ADDRESS_COMMIT             = 12'h018;
  localparam [11:0] ADDRESS_ROOT_COUNT         = 12'h020;
  localparam [11:0] ADDRESS_ROOT_INDEX         = 12'h024;
  localparam [11:0] ADDRESS_ROOT_SHIFT         = 12'h028;
  localparam [11:0] ADDRESS_STREAM_ENABLE      = 12'h02C;
  localparam [11:0] ADDRESS_WINDOW             = 12'h030;
  localparam [11:0] ADDRESS_THRESHOLD_01       = 12'h034;
  localparam [11:0] ADDRESS_THRESHOLD_23       = 12'h038;
  localparam [11:0] ADDRESS_OCCASION_COUNT     = 12'h048;
  localparam [11:0] ADDRESS_POWER_STATUS_CLEAR = 12'h050;

  localparam integer STATUS_SAFE_OFF   = 0;
  localparam integer STATUS_ISOLATED   = 1;
  localparam integer STATUS_BIST_BUSY  = 4;
  localparam integer STATUS_BIST_DONE  = 5;
  localparam integer STATUS_POWER_GOOD = 7;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam integer OCCASION_LIMIT  = 13312;
  localparam integer AXIL_TIMEOUT    = 400;
  localparam integer RAIL_OFF_CYCLES = 200;

  // Power-good loss to clamps closed: two synchronizer flops and the
  // isolation register
  localparam integer LOSS_TO_CLAMP   = 3;

  // ==========================================================================
  // Device
  // ==========================================================================
  reg          clk            = 1'b0;
  reg          axil_clk       = 1'b0;
  reg          rst_n          = 1'b0;
  reg          axil_rst_n     = 1'b0;
  reg          prach_pwr_good = 1'b1;

  reg  [63:0]  s_tone_tdata   = 64'd0;
  reg  [4:0]   s_tone_tuser   = 5'd0;
  reg          s_tone_tlast   = 1'b0;
  reg          s_tone_tvalid  = 1'b0;
  wire         s_tone_tready;
  wire [63:0]  m_rpt_tdata;
  wire         m_rpt_tlast;
  wire         m_rpt_tvalid;
  reg          m_rpt_tready   = 1'b1;
  reg  [255:0] pt_in_data     = 256'd0;
  reg          pt_in_valid    = 1'b0;
  wire [255:0] pt_out_data;
  wire         pt_out_valid;
  reg  [11:0]  s_axil_awaddr  = 12'd0;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata   = 32'd0;
  reg  [3:0]   s_axil_wstrb   = 4'd0;
  reg          s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready  = 1'b0;
  reg  [11:0]  s_axil_araddr  = 12'd0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready  = 1'b0;
  wire [6:0]   scan_out;

  // Scan held off: shift disabled and every synchronizer in use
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (7'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Register start values
  // ==========================================================================
  // A register on a rail that comes up holds 0 or 1, never unknown. Every
  // register model therefore draws a known value at time 0, and the
  // partitions' registers draw again at each power-up of VDD_PRACH. Left
  // unknown, the unreset recursion registers of the Zadoff-Chu generator make
  // its table logic unknown in four-state simulation although every two-state
  // start gives the model's result (design review document, section 3,
  // LR-03). The seed is +power_up_seed, read at the first draw, since the
  // cell models draw at time 0 in any order with the bench. Both variables
  // have no initial value for the same reason.
  integer power_seed;
  integer power_state;
  reg     power_seed_read;

  function automatic power_up_value(input dummy);
    begin
      if (power_seed_read !== 1'b1) begin
        if (!$value$plusargs("power_up_seed=%d", power_seed))
          power_seed = 1;
        power_state     = power_seed;
        power_seed_read = 1'b1;
        $display("power-up seed %0d", power_seed);
      end
      power_up_value = $urandom(power_state) >> 31;
    end
  endfunction

  // Switched-rail tasks and partition output probes, written from the databases
  `include "partition_power.vh"
  `include "partition_probes.vh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // One process makes both clocks, so their rising edges share a time step.
  // Inputs change at the falling edge of clk and outputs are sampled there.
  integer cycle = 0;

  initial begin
    #0.471;
    forever begin
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      cycle    = cycle + 1;
      #0.470;
      clk      = 1'b0;
      #0.471;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  integer errors = 0;
  integer checks = 0;
  string  section = "start";

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 60)
        $display("ERROR [%0s] cycle %0d: %0s", section, cycle, message);
    end
  endtask

  task automatic check_equal(input string what, input [63:0] got, input [63:0] expected);
    begin
      checks = checks + 1;
      if (got !== expected)
        fail($sformatf("%0s: expected %0h, got %0h", what, expected, got));
    end
  endtask

  task automatic note(input string message);
    $display("NOTE [%0s] cycle %0d: %0s", section, cycle, message);
  endtask

  task automatic finish_run;
    begin
      $display("cycles %0d, checks %0d, errors %0d, power-up seed %0d", cycle, checks, errors, power_seed);
      if (errors == 0 && checks > 0)
        $display("NETLIST SIM PASS");
      else
        $display("NETLIST SIM FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // The run also ends after ERROR_LIMIT errors, since a netlist cycle is slow
  // and the first errors carry the cause.
  localparam integer ERROR_LIMIT = 200;

  integer cycle_limit = 40000;

  always @(negedge clk)
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR stopped after %0d errors", errors);
      finish_run;
    end

  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 40000;
    wait (cycle >= cycle_limit);
    section = "watchdog";
    fail($sformatf("no result after %0d cycles", cycle_limit));
    finish_run;
  end

  // Progress for the speed figure
  integer progress_step = 500;

  always @(posedge clk)
    if (cycle % progress_step == 0)
      $display("progress cycle %0d [%0s]", cycle, section);

  // ==========================================================================
  // Pass-through
  // ==========================================================================
  // pt_out must equal pt_in of two cycles before in every cycle, through
  // isolation and the rail being off. Random data every cycle.
  reg [256:0] pt_history_1 = 257'd0;
  reg [256:0] pt_history_2 = 257'd0;
  integer     pt_errors    = 0;
  integer     pt_seed      = 7;
  integer     word;

  always @(negedge clk) begin
    if (cycle >= 3) begin
      checks = checks + 1;
      if ({pt_out_valid, pt_out_data} !== pt_history_2) begin
        pt_errors = pt_errors + 1;
        if (pt_errors <= 5)
          fail($sformatf("pass-through: expected %0b %h, got %0b %h", pt_history_2[256], pt_history_2[255:0],
                         pt_out_valid, pt_out_data));
        else
          errors = errors + 1;
      end
    end
    pt_history_2 = pt_history_1;
    for (word = 0; word < 8; word = word + 1)
      pt_in_data[32*word +: 32] = $random(pt_seed);
    pt_in_valid  = ($random(pt_seed) & 7) != 0;
    pt_history_1 = {pt_in_valid, pt_in_data};
  end

  // ==========================================================================
  // Known outputs
  // ==========================================================================
  // Controls are known from the end of reset. While the rail is off every
  // output is, and every probe at the clamps must be unknown, which shows
  // that the switched rail reaches the top. After a power-up every
  // functional partition output must be known once the clamps open.
  reg checks_running = 1'b0;
  reg rail_is_off    = 1'b0;
  reg partitions_up  = 1'b0;
  integer unknown_errors = 0;
  integer probe;
  integer wrong_probes;
  integer first_wrong;

  task automatic expect_known(input [255:0] value, input integer width, input string name);
    begin
      checks = checks + 1;
      if ((^(value & ((256'd1 << width) - 1))) === 1'bx) begin
        unknown_errors = unknown_errors + 1;
        if (unknown_errors <= 20)
          fail($sformatf("%0s unknown: %h", name, value & ((256'd1 << width) - 1)));
        else
          errors = errors + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    #0.05;
    if (checks_running) begin
      expect_known(s_tone_tready,  1, "s_tone_tready");
      expect_known(m_rpt_tvalid,   1, "m_rpt_tvalid");
      expect_known(m_rpt_tlast,    1, "m_rpt_tlast");
      expect_known(s_axil_awready, 1, "s_axil_awready");
      expect_known(s_axil_wready,  1, "s_axil_wready");
      expect_known(s_axil_bvalid,  1, "s_axil_bvalid");
      expect_known(s_axil_arready, 1, "s_axil_arready");
      expect_known(s_axil_rvalid,  1, "s_axil_rvalid");
      if (m_rpt_tvalid === 1'b1)
        expect_known(m_rpt_tdata, 64, "m_rpt_tdata");
      if (s_axil_bvalid === 1'b1)
        expect_known(s_axil_bresp, 2, "s_axil_bresp");
      if (s_axil_rvalid === 1'b1)
        expect_known({s_axil_rresp, s_axil_rdata}, 34, "s_axil_rresp, s_axil_rdata");
    end
    if (rail_is_off) begin
      expect_known(m_rpt_tdata,  64, "m_rpt_tdata (rail off)");
      expect_known(s_axil_bresp,  2, "s_axil_bresp (rail off)");
      expect_known(s_axil_rresp,  2, "s_axil_rresp (rail off)");
      expect_known(s_axil_rdata, 32, "s_axil_rdata (rail off)");
      expect_known(scan_out,      7, "scan_out (rail off)");
      checks = checks + 1;
      if (s_tone_tready !== 1'b0)
        fail("s_tone_tready high while the rail is off");
    end

    // One line a cycle for the partition outputs, with the first one named
    if (rail_is_off || partitions_up) begin
      wrong_probes = 0;
      first_wrong  = 0;
      for (probe = 0; probe < PROBES; probe = probe + 1) begin
        if (rail_is_off ? probe_net[probe] !== 1'bx
                        : probe_functional[probe] && probe_net[probe] !== 1'b0 && probe_net[probe] !== 1'b1) begin
          if (wrong_probes == 0)
            first_wrong = probe;
          wrong_probes = wrong_probes + 1;
        end
      end
      checks = checks + 1;
      if (wrong_probes != 0)
        fail($sformatf("%0d partition outputs %0s at the clamps, first %0s = %b", wrong_probes,
                       rail_is_off ? "known with the rail off" : "unknown after power-up", probe_name[first_wrong],
                       probe_net[first_wrong]));
    end
  end

  // ==========================================================================
  // Switched rail
  // ==========================================================================
  // Off: every partition output unknown and every register and memory word
  // lost. On: outputs released, registers at random known values and memory
  // words unknown, since a rail that comes back holds nothing of the old
  // state.
  task automatic rail_off;
    begin
      partition_outputs_unknown;
      partition_state_lost;
      rail_is_off = 1'b1;
      note("VDD_PRACH off: partition outputs unknown, state lost");
    end
  endtask

  task automatic rail_on;
    begin
      rail_is_off = 1'b0;
      partition_outputs_release;
      partition_power_up;
      note("VDD_PRACH on: partition registers random, memories unknown");
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Driven and sampled at the falling clk edge before each rising axil_clk
  // edge, where both clock domains have settled.
  task automatic axil_step;
    begin
      @(negedge clk);
      while (axil_clk !== 1'b0)
        @(negedge clk);
    end
  endtask

  task automatic axil_write(input [11:0] address, input [31:0] data, input [1:0] expected);
    reg        address_done;
    reg        data_done;
    reg        response_done;
    reg  [1:0] response;
    integer    waited;
    begin
      address_done  = 1'b0;
      data_done     = 1'b0;
      response_done = 1'b0;
      response      = 2'bxx;
      waited        = 0;
      axil_step;
      while (!response_done && waited <= AXIL_TIMEOUT) begin
        s_axil_awaddr  = address;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hF;
        s_axil_awvalid = !address_done;
        s_axil_wvalid  = !data_done;
        s_axil_bready  = address_done && data_done;
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          data_done = 1'b1;
        if (s_axil_bready && s_axil_bvalid === 1'b1) begin
          response_done = 1'b1;
          response      = s_axil_bresp;
        end
        waited = waited + 1;
        axil_step;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      checks = checks + 1;
      if (!response_done)
        fail($sformatf("write %03h: no response after %0d cycles", address, AXIL_TIMEOUT));
      else if (response !== expected)
        fail($sformatf("write %03h = %08h: response %b, expected %b", address, data, response, expected));
    end
  endtask

  task automatic axil_read(input [11:0] address, output [31:0] data);
    reg        address_done;
    reg        response_done;
    reg  [1:0] response;
    integer    waited;
    begin
      address_done  = 1'b0;
      response_done = 1'b0;
      response      = 2'bxx;
      data          = 32'bx;
      waited        = 0;
      axil_step;
      while (!response_done && waited <= AXIL_TIMEOUT) begin
        s_axil_araddr  = address;
        s_axil_arvalid = !address_done;
        s_axil_rready  = address_done;
        if (s_axil_arvalid && s_axil_arready === 1'b1)
          address_done = 1'b1;
        if (s_axil_rready && s_axil_rvalid === 1'b1) begin
          response_done = 1'b1;
          response      = s_axil_rresp;
          data          = s_axil_rdata;
        end
        waited = waited + 1;
        axil_step;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      checks = checks + 1;
      if (!response_done)
        fail($sformatf("read %03h: no response after %0d cycles", address, AXIL_TIMEOUT));
      else if (response !== OKAY)
        fail($sformatf("read %03h: response %b", address, response));
    end
  endtask

  task automatic axil_expect(input [11:0] address, input [31:0] expected, input [31:0] mask);
    reg [31:0] data;
    begin
      axil_read(address, data);
      checks = checks + 1;
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %03h: expected %08h (mask %08h), got %08h", address, expected, mask, data));
    end
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  // The case's files are those that the top-level testbench reads; a block
  // is one occasion's beats and a group its expected report beats.
  localparam integer MAX_BEATS   = 16384;
  localparam integer MAX_REPORTS = 4096;
  localparam integer MAX_RECORDS = 16;

  string       case_name = "shift_change";
  reg [31:0]   case_counts  [0:15];
  reg [31:0]   case_config  [0:8*MAX_RECORDS-1];
  reg [87:0]   case_tones   [0:MAX_BEATS-1];
  reg [71:0]   case_reports [0:MAX_REPORTS-1];
  integer      block_first  [0:MAX_RECORDS-1];
  integer      block_count  [0:MAX_RECORDS-1];
  integer      group_first  [0:MAX_RECORDS-1];
  integer      group_count  [0:MAX_RECORDS-1];
  integer      case_blocks  = 0;

  task automatic load_case;
    integer index;
    integer block;
    integer group;
    begin
      section = {"load ", case_name};
      for (index = 0; index < 16; index = index + 1)
        case_counts[index] = 32'd0;
      $readmemh({"tests/cases/", case_name, "/counts.hex"},  case_counts);
      $readmemh({"tests/cases/", case_name, "/config.hex"},  case_config);
      $readmemh({"tests/cases/", case_name, "/tones.hex"},   case_tones);
      $readmemh({"tests/cases/", case_name, "/reports.hex"}, case_reports);
      checks = checks + 1;
      if (case_counts[0] == 0 || case_counts[0] > MAX_BEATS || case_counts[1] == 0 ||
          case_counts[1] > MAX_RECORDS || case_counts[2] == 0 || case_counts[2] > MAX_REPORTS ||
          case_counts[5] < 3) begin
        fail($sformatf("case %0s: vectors missing or out of range", case_name));
        finish_run;
      end
      for (block = 0; block < MAX_RECORDS; block = block + 1) begin
        block_first[block] = 0;
        block_count[block] = 0;
        group_first[block] = 0;
        group_count[block] = 0;
      end

      // Blocks of beats
      block = -1;
      for (index = 0; index < case_counts[0]; index = index + 1) begin
        if (case_tones[index][87:80] !== block) begin
          block = case_tones[index][87:80];
          block_first[block] = index;
        end
        block_count[block] = block_count[block] + 1;
      end
      case_blocks = block + 1;

      // Report groups, each closed by its summary beat
      group = 0;
      for (index = 0; index < case_counts[2]; index = index + 1) begin
        if (group_count[group] == 0)
          group_first[group] = index;
        group_count[group] = group_count[group] + 1;
        if (case_reports[index][63])
          group = group + 1;
      end
      checks = checks + 1;
      if (group != case_counts[5] || case_blocks < 3)
        fail($sformatf("case %0s: %0d groups, %0d blocks", case_name, group, case_blocks));
      $display("case %0s: %0d beats in %0d blocks, %0d report beats, IDFT_WIDTH %0d", case_name, case_counts[0],
               case_blocks, case_counts[2], case_counts[8]);
    end
  endtask

  // Configuration record: seven registers, then COMMIT
  integer generation = 0;

  task automatic write_record(input integer record);
    begin
      axil_write(ADDRESS_ROOT_COUNT,    case_config[8*record + 0], OKAY);
      axil_write(ADDRESS_ROOT_INDEX,    case_config[8*record + 1], OKAY);
      axil_write(ADDRESS_ROOT_SHIFT,    case_config[8*record + 2], OKAY);
      axil_write(ADDRESS_STREAM_ENABLE, case_config[8*record + 3], OKAY);
      axil_write(ADDRESS_WINDOW,        case_config[8*record + 4], OKAY);
      axil_write(ADDRESS_THRESHOLD_01,  case_config[8*record + 5], OKAY);
      axil_write(ADDRESS_THRESHOLD_23,  case_config[8*record + 6], OKAY);
      axil_write(ADDRESS_COMMIT,        32'h1,                     OKAY);
      generation = (generation + 1) % 256;
    end
  endtask

  // ==========================================================================
  // Tone source
  // ==========================================================================
  // Sends beats tone_next up to tone_stop in file order; a beat is held
  // until TREADY takes it.
  integer tone_next    = 0;
  integer tone_stop    = 0;
  integer tone_gap     = 0;
  integer tone_seed    = 3;
  reg     tone_holding = 1'b0;

  always @(negedge clk) begin
    if (!tone_holding) begin
      if (tone_next < tone_stop && ($unsigned($random(tone_seed)) % 100) >= tone_gap) begin
        s_tone_tvalid = 1'b1;
        s_tone_tdata  = case_tones[tone_next][63:0];
        s_tone_tuser  = case_tones[tone_next][68:64];
        s_tone_tlast  = case_tones[tone_next][72];
        tone_holding  = 1'b1;
      end else
        s_tone_tvalid = 1'b0;
    end
    if (tone_holding && s_tone_tready === 1'b1) begin
      tone_next    = tone_next + 1;
      tone_holding = 1'b0;
    end
  end

  task automatic send_beats(input integer first, input integer count);
    begin
      tone_next = first;
      tone_stop = first + count;
    end
  endtask

  task automatic wait_beats_sent(input integer limit);
    integer waited;
    begin
      waited = 0;
      while ((tone_next < tone_stop || tone_holding) && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
      checks = checks + 1;
      if (waited >= limit)
        fail($sformatf("tone port stalled: beat %0d of %0d after %0d cycles", tone_next, tone_stop, limit));
    end
  endtask

  // ==========================================================================
  // Report sink
  // ==========================================================================
  reg [63:0] received [0:255];
  integer    received_count = 0;

  always @(negedge clk) begin
    if (m_rpt_tvalid === 1'b1 && m_rpt_tready) begin
      checks = checks + 1;
      if (m_rpt_tlast !== m_rpt_tdata[63])
        fail($sformatf("report: TLAST %b on beat %h", m_rpt_tlast, m_rpt_tdata));
      if (received_count < 256)
        received[received_count] = m_rpt_tdata;
      received_count = received_count + 1;
      $display("report cycle %0d: %h", cycle, m_rpt_tdata);
    end
  end

  task automatic wait_reports(input integer count, input integer limit);
    integer waited;
    begin
      waited = 0;
      while (received_count < count && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
      checks = checks + 1;
      if (received_count < count)
        fail($sformatf("%0d report beats after %0d cycles, expected %0d", received_count, limit, count));
    end
  endtask

  // Expected beat: the model's, renumbered to the occasion and generation
  function automatic [63:0] expected_beat(input integer group, input integer beat, input integer occasion,
                                          input integer generation_value);
    reg [63:0] value;
    begin
      value = case_reports[group_first[group] + beat][63:0];
      value[62:56] = occasion[6:0];
      if (value[63])
        value[55:48] = generation_value[7:0];
      expected_beat = value;
    end
  endfunction

  // A whole group from received beat index on; returns the next index
  task automatic check_group(inout integer index, input integer group, input integer occasion,
                             input integer generation_value);
    integer beat;
    reg [63:0] expected;
    begin
      for (beat = 0; beat < group_count[group]; beat = beat + 1) begin
        expected = expected_beat(group, beat, occasion, generation_value);
        checks = checks + 1;
        if (index >= received_count)
          fail($sformatf("occasion %0d beat %0d missing, expected %h", occasion, beat, expected));
        else if (received[index] !== expected)
          fail($sformatf("occasion %0d beat %0d: expected %h, got %h", occasion, beat, expected, received[index]));
        index = index + 1;
      end
    end
  endtask

  // Window beats of a torn occasion: a prefix of its group
  task automatic check_torn_prefix(inout integer index, input integer group, input integer occasion);
    integer beat;
    reg [63:0] expected;
    begin
      beat = 0;
      while (index < received_count && !received[index][63] && received[index][62:56] == occasion[6:0]) begin
        expected = expected_beat(group, beat, occasion, 0);
        checks = checks + 1;
        if (beat >= group_count[group] - 1)
          fail($sformatf("torn occasion %0d: beat %h beyond its window beats", occasion, received[index]));
        else if (received[index] !== expected)
          fail($sformatf("torn occasion %0d beat %0d: expected %h, got %h", occasion, beat, expected,
                         received[index]));
        index = index + 1;
        beat  = beat + 1;
      end
      note($sformatf("%0d of %0d window beats of occasion %0d before the tear", beat, group_count[group] - 1,
                     occasion));
    end
  endtask

  // Aborted summary: bit 39, bit 38 for power-good lost; drop count free
  task automatic check_aborted_summary(inout integer index, input integer occasion, input integer generation_value,
                                       input power_lost);
    reg [63:0] expected;
    begin
      expected        = 64'd0;
      expected[63]    = 1'b1;
      expected[62:56] = occasion[6:0];
      expected[55:48] = generation_value[7:0];
      expected[39]    = 1'b1;
      expected[38]    = power_lost;
      checks = checks + 1;
      if (index >= received_count)
        fail($sformatf("no aborted summary for occasion %0d", occasion));
      else if ((received[index] & 64'hFFFF_00FF_FFFF_FFFF) !== expected)
        fail($sformatf("aborted summary: expected %h, got %h", expected, received[index]));
      index = index + 1;
    end
  endtask

  task automatic check_no_more(input integer index);
    begin
      checks = checks + 1;
      if (received_count > index)
        fail($sformatf("%0d unexpected report beats, first %h", received_count - index, received[index]));
    end
  endtask

  // ==========================================================================
  // Power sequences
  // ==========================================================================
  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_occasion_count(input integer target);
    reg [31:0] count;
    integer    start;
    begin
      start = cycle;
      axil_read(ADDRESS_OCCASION_COUNT, count);
      while (count[15:0] < target && cycle - start < 2 * OCCASION_LIMIT) begin
        wait_cycles(32);
        axil_read(ADDRESS_OCCASION_COUNT, count);
      end
      checks = checks + 1;
      if (count[15:0] < target)
        fail($sformatf("OCCASION_COUNT %0d, expected %0d", count[15:0], target));
    end
  endtask

  task automatic read_occasion_count(output integer value);
    reg [31:0] count;
    begin
      axil_read(ADDRESS_OCCASION_COUNT, count);
      value = count[15:0];
    end
  endtask

  // Power-up, integration notes section 3.2 from step 3
  task automatic partitions_on;
    reg [31:0] status;
    integer    start;
    begin
      axil_write(ADDRESS_POWER_CONTROL, 32'h0, OKAY);
      start = cycle;
      axil_read(ADDRESS_STATUS, status);
      while (status[STATUS_ISOLATED] && cycle - start < 200)
        axil_read(ADDRESS_STATUS, status);
      check_equal("STATUS after POWER_CONTROL = 0", status[7:0], 8'h80);
      checks = checks + 1;
      if (cycle - start < 40)
        fail($sformatf("partitions on %0d cycles after POWER_CONTROL = 0", cycle - start));
      partitions_up = 1'b1;
    end
  endtask

  task automatic reset_both;
    begin
      rst_n      = 1'b0;
      axil_rst_n = 1'b0;
      repeat (8) @(posedge axil_clk);
      #0.2;
      rst_n      = 1'b1;
      axil_rst_n = 1'b1;
      wait_cycles(8);
      checks_running = 1'b1;
    end
  endtask

  // Power-good edges fall 200 ps after a rising clk edge
  task automatic set_power_good(input value);
    begin
      @(posedge clk);
      #0.2;
      prach_pwr_good = value;
    end
  endtask

  // ==========================================================================
  // Power cycle (orderly, then power-good lost)
  // ==========================================================================
  // Both power-downs tear an occasion with the next one's tones partly
  // received. One occasion after the second power-up is checked whole
  // against the reference model, which keeps the run near 8,000 cycles.
  // +rail_off_early turns the rail off before isolation, against the
  // documented order, and must fail.
  reg rail_off_early = 1'b0;

  task automatic wait_safe_off;
    reg [31:0] status;
    integer    polls;
    begin
      polls = 0;
      axil_read(ADDRESS_STATUS, status);
      while (!status[STATUS_SAFE_OFF] && polls < 50) begin
        axil_read(ADDRESS_STATUS, status);
        polls = polls + 1;
      end
      check_equal("STATUS at SAFE_OFF", status[7:0], 8'h87);
    end
  endtask

  task automatic test_power;
    integer index;
    integer occasion;
    integer waited;
    integer half;
    begin
      rail_off_early = $test$plusargs("rail_off_early");

      // Occasion 0 runs, occasion 1's tones are half received
      section = "orderly: occasion";
      partitions_on;
      write_record(0);
      axil_write(ADDRESS_CONTROL, 32'h1, OKAY);
      send_beats(block_first[0], block_count[0]);
      wait_occasion_count(1);
      write_record(1);
      half = block_count[1] / 2;
      send_beats(block_first[1], half);
      wait_beats_sent(4 * half + 100);

      // Integration notes section 3.1, without waiting for the summary
      section = "orderly: power-down";
      index = received_count;
      if (rail_off_early)
        rail_off;
      axil_write(ADDRESS_CONTROL,       32'h0, OKAY);
      axil_write(ADDRESS_POWER_CONTROL, 32'h3, OKAY);
      partitions_up = 1'b0;
      wait_safe_off;
      if (!rail_off_early)
        rail_off;
      set_power_good(1'b0);

      section = "orderly: rail off";
      wait_cycles(RAIL_OFF_CYCLES);
      axil_expect(ADDRESS_STATUS,        32'h07, 32'hFF);
      axil_expect(ADDRESS_POWER_CONTROL, 32'h03, 32'h03);
      axil_expect(ADDRESS_CONTROL,       32'h00, 32'h01);
      check_torn_prefix(index, 0, 0);
      check_aborted_summary(index, 0, 1, 1'b0);
      check_no_more(index);

      // Integration notes section 3.2, then the torn occasion drains
      section = "orderly: power-up";
      rail_on;
      wait_cycles(20);
      set_power_good(1'b1);
      wait_cycles(8);
      axil_expect(ADDRESS_STATUS, 32'h87, 32'hFF);
      partitions_on;
      axil_write(ADDRESS_CONTROL, 32'h1, OKAY);
      send_beats(block_first[1] + half, block_count[1] - half);
      wait_beats_sent(4 * block_count[1] + 100);

      // Occasion 0's set again; block 1 follows slowly, so the occasion is
      // torn with its successor's tones partly received
      section = "power-good lost: occasion";
      write_record(0);
      read_occasion_count(occasion);
      send_beats(block_first[0], block_count[0]);
      wait_occasion_count(occasion + 1);
      write_record(1);
      tone_gap = 90;
      send_beats(block_first[1], block_count[1]);
      wait_cycles(RAIL_OFF_CYCLES);
      checks = checks + 1;
      if (tone_next == block_first[1] || tone_next >= tone_stop)
        fail($sformatf("beat %0d of block 1 at the loss, expected some sent", tone_next - block_first[1]));
      note($sformatf("%0d of %0d beats of the next occasion sent at the loss", tone_next - block_first[1],
                     block_count[1]));

      // Power-good falls with SAFE_OFF at 0; the rail goes when the clamps close
      section = "power-good lost: loss";
      set_power_good(1'b0);
      waited = 0;
      while (dut.u_corr0.rst_n !== 1'b0 && waited < 10) begin
        @(posedge clk);
        #0.1;
        waited = waited + 1;
      end
      checks = checks + 1;
      if (waited != LOSS_TO_CLAMP)
        fail($sformatf("partition reset %0d cycles after the loss, expected %0d", waited, LOSS_TO_CLAMP));
      partitions_up = 1'b0;
      rail_off;

      section = "power-good lost: rail off";
      wait_cycles(RAIL_OFF_CYCLES);
      axil_expect(ADDRESS_STATUS,        32'h0F, 32'hFF);
      axil_expect(ADDRESS_POWER_CONTROL, 32'h01, 32'h01);
      axil_expect(ADDRESS_CONTROL,       32'h00, 32'h01);
      check_torn_prefix(index, 0, occasion);
      check_aborted_summary(index, occasion, generation - 1, 1'b1);
      check_no_more(index);

      // Regulator back, error cleared, then section 3.2 from step 3
      section = "power-good lost: power-up";
      rail_on;
      wait_cycles(20);
      set_power_good(1'b1);
      wait_cycles(8);
      axil_expect(ADDRESS_STATUS, 32'h8F, 32'hFF);
      axil_write(ADDRESS_POWER_STATUS_CLEAR, 32'h8, OKAY);
      axil_expect(ADDRESS_STATUS, 32'h87, 32'hFF);
      partitions_on;
      axil_write(ADDRESS_CONTROL, 32'h1, OKAY);
      tone_gap = 0;
      wait_beats_sent(4 * block_count[1] + 100);

      // The tone source continued where it stopped; the torn beats drain
      section = "occasion after power-up";
      write_record(2);
      read_occasion_count(occasion);
      send_beats(block_first[2], block_count[2]);
      wait_beats_sent(4 * block_count[2] + 100);
      wait_reports(index + group_count[2], OCCASION_LIMIT);
      wait_cycles(100);
      check_group(index, 2, occasion, generation);
      check_no_more(index);
    end
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  task automatic test_bist;
    reg [31:0] status;
    integer    polls;
    reg        busy_seen;
    begin
      section = "bist refused while isolated";
      axil_write(ADDRESS_BIST_CONTROL, 32'h1, SLVERR);

      section = "bist";
      partitions_on;
      axil_write(ADDRESS_BIST_CONTROL, 32'h1, OKAY);
      polls     = 0;
      busy_seen = 1'b0;
      axil_read(ADDRESS_STATUS, status);
      busy_seen = status[STATUS_BIST_BUSY];
      while (!status[STATUS_BIST_DONE] && polls < 200) begin
        wait_cycles(256);
        axil_read(ADDRESS_STATUS, status);
        busy_seen = busy_seen | status[STATUS_BIST_BUSY];
        polls = polls + 1;
      end
      note($sformatf("BIST done after about %0d cycles", polls * 260));
      checks = checks + 1;
      if (!busy_seen)
        fail("BIST_BUSY never read as 1");
      check_equal("STATUS after BIST", status[7:0], 8'hA0);
      axil_expect(ADDRESS_BIST_RESULT, 32'h0000_FF00, 32'hFFFF_FFFF);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "power";
    if ($value$plusargs("case=%s", case_name))
      note($sformatf("case %0s", case_name));
    $display("test %0s", test_name);
    load_case;
    section = "reset";
    reset_both;
    if (test_name == "power")
      test_power;
    else if (test_name == "bist")
      test_bist;
    else
      fail($sformatf("no test %0s", test_name));
    wait_cycles(16);
    finish_run;
  end

endmodule
