// ----------------------------------------------------------------------------
// xcheck_tb.v  Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ps/100fs

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam real CLK_HALF     = 470.5;
  localparam integer RESET_CLK  = 4;
  localparam integer RESET_AXIL = 4;

  reg clk        = 1'b0;
  reg axil_clk   = 1'b0;
  reg rst_n      = 1'bx;
  reg axil_rst_n = 1'bx;

  // Rising edges of both clocks coincide; axil_clk runs at half the rate.
  // The reset pins are unknown at power-up and assert together before the
  // first edge; each is released at the falling edge after its last reset
  // edge.
  localparam real RESET_ASSERT = 100.0;
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(CLK_HALF);
    forever #(2.0 * CLK_HALF) axil_clk = ~axil_clk;
  end

  initial begin
    #(RESET_ASSERT);
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
  end

  initial begin
    #(RESET_ASSERT);
    repeat (RESET_CLK) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #(RESET_ASSERT);
    repeat (RESET_AXIL) @(posedge axil_clk);
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  // Every register starts unknown. Data inputs are held at 0, except
  // pt_in_valid, which stays unknown until the pass-through check starts.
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
  reg          pt_in_valid    = 1'bx;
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
  reg          s_axil_bready  = 1'b1;
  reg  [11:0]  s_axil_araddr  = 12'd0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready  = 1'b1;
  wire [6:0]   scan_out;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .prach_pwr_good (1'b1),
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

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Sampled at the falling edge of clk, half a cycle away from every update.
  // In reset only the outputs that the reset forces low are checked.
  reg     check_in_reset   = 1'b0;
  reg     check_after      = 1'b0;
  reg     check_passthru   = 1'b0;
  reg     check_partitions = 1'b0;
  integer unknown_count    = 0;
  integer samples          = 0;
  reg [255:0] phase        = "power-up";

  task expect_known(input value, input [8*24-1:0] name);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 20)
          $display("%t  %0s: %0s is %b", $time, phase, name, value);
      end
    end
  endtask

  integer partition;

  always @(negedge clk) begin
    if (check_in_reset | check_after) begin
      samples = samples + 1;
      expect_known(s_tone_tready,  "s_tone_tready");
      expect_known(m_rpt_tvalid,   "m_rpt_tvalid");
      expect_known(s_axil_awready, "s_axil_awready");
      expect_known(s_axil_wready,  "s_axil_wready");
      expect_known(s_axil_bvalid,  "s_axil_bvalid");
      expect_known(s_axil_arready, "s_axil_arready");
      expect_known(s_axil_rvalid,  "s_axil_rvalid");
    end
    if (check_after)
      expect_known(m_rpt_tlast, "m_rpt_tlast");
    if (check_passthru)
      expect_known(pt_out_valid, "pt_out_valid");
    if (check_partitions) begin
      for (partition = 0; partition < 8; partition = partition + 1) begin
        expect_known(dut.prof_valid[partition], "prof_valid (clamped)");
        expect_known(dut.prof_first[partition], "prof_first (clamped)");
        expect_known(dut.prof_last[partition],  "prof_last (clamped)");
        expect_known(dut.mbist_done[partition], "mbist_done (clamped)");
        expect_known(dut.mbist_fail[partition], "mbist_fail (clamped)");
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge of axil_clk; a ready seen there is the
  // one that the next rising edge takes.
  localparam integer TIMEOUT = 64;

  integer axil_errors = 0;

  task axil_write(input [11:0] address, input [31:0] data, output [1:0] response);
    integer wait_cycles;
    reg     address_taken;
    reg     data_taken;
    begin
      @(negedge axil_clk);
      s_axil_awaddr  = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      s_axil_wvalid  = 1'b1;
      wait_cycles    = 0;
      while ((s_axil_awvalid | s_axil_wvalid) && wait_cycles < TIMEOUT) begin
        address_taken = s_axil_awvalid & s_axil_awready;
        data_taken    = s_axil_wvalid & s_axil_wready;
        @(negedge axil_clk);
        if (address_taken)
          s_axil_awvalid = 1'b0;
        if (data_taken)
          s_axil_wvalid = 1'b0;
        wait_cycles = wait_cycles + 1;
      end
      while (s_axil_bvalid !== 1'b1 && wait_cycles < TIMEOUT) begin
        @(negedge axil_clk);
        wait_cycles = wait_cycles + 1;
      end
      response = s_axil_bresp;
      if (wait_cycles >= TIMEOUT) begin
        axil_errors = axil_errors + 1;
        $display("%t  write 0x%03h: no response", $time, address);
      end
      @(negedge axil_clk);
    end
  endtask

  task axil_read(input [11:0] address, output [31:0] data, output [1:0] response);
    integer wait_cycles;
    reg     address_taken;
    begin
      @(negedge axil_clk);
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      wait_cycles    = 0;
      while (s_axil_arvalid && wait_cycles < TIMEOUT) begin
        address_taken = s_axil_arready;
        @(negedge axil_clk);
        if (address_taken)
          s_axil_arvalid = 1'b0;
        wait_cycles = wait_cycles + 1;
      end
      while (s_axil_rvalid !== 1'b1 && wait_cycles < TIMEOUT) begin
        @(negedge axil_clk);
        wait_cycles = wait_cycles + 1;
      end
      data     = s_axil_rdata;
      response = s_axil_rresp;
      if (wait_cycles >= TIMEOUT) begin
        axil_errors = axil_errors + 1;
        $display("%t  read 0x%03h: no response", $time, address);
      end
      @(negedge axil_clk);
    end
  endtask

  task expect_response(input [1:0] response, input [1:0] wanted, input [8*24-1:0] name);
    begin
      if (response !== wanted) begin
        axil_errors = axil_errors + 1;
        $display("%t  %0s: response %b, expected %b", $time, name, response, wanted);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam [11:0] ADDRESS_STATUS        = 12'h008;
  localparam [11:0] ADDRESS_POWER_CONTROL = 12'h00C;
  localparam [11:0] ADDRESS_COMMIT        = 12'h018;
  localparam [11:0] ADDRESS_ROOT_COUNT    = 12'h020;
  localparam [11:0] ADDRESS_WINDOW        = 12'h030;

  reg [1:0]  response;
  reg [31:0] read_data;
  integer    errors;

  initial begin
    $timeformat(-12, 1, " ps", 10);

    // Both resets at their minimum length from power-up. The synchronized
    // copies assert at the second edge of their clock and the registers
    // behind them take their reset values at the third, so the forced outputs
    // are checked from the third axil_clk edge.
    phase = "in reset";
    repeat (3) @(posedge axil_clk);
    @(negedge clk);
    check_in_reset = 1'b1;
    wait (rst_n === 1'b1 && axil_rst_n === 1'b1);

    // Synchronized releases: two edges of each clock
    repeat (2) @(posedge axil_clk);
    @(negedge clk);
    phase       = "after reset";
    check_after = 1'b1;

    // Pass-through: known two edges after its valid is known
    pt_in_valid = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    check_passthru = 1'b1;
    repeat (20) @(posedge clk);

    // Partitions out of isolation: reset held 32 cycles, clamps open 8 later
    phase = "power-up";
    axil_write(ADDRESS_POWER_CONTROL, 32'h0000_0000, response);
    expect_response(response, 2'b00, "POWER_CONTROL = 0");
    repeat (60) @(posedge clk);
    axil_read(ADDRESS_STATUS, read_data, response);
    expect_response(response, 2'b00, "STATUS read");
    if (read_data[1] !== 1'b0 || read_data[7] !== 1'b1) begin
      axil_errors = axil_errors + 1;
      $display("%t  STATUS 0x%08h: partitions not on", $time, read_data);
    end
    $display("%t  STATUS 0x%08h after POWER_CONTROL = 0", $time, read_data);
    @(negedge clk);
    phase            = "partitions on";
    check_partitions = 1'b1;

    // Configuration and RUN
    axil_write(ADDRESS_ROOT_COUNT, 32'h0000_0003, response);
    expect_response(response, 2'b00, "ROOT_COUNT");
    axil_write(ADDRESS_WINDOW, 32'h0000_0420, response);
    expect_response(response, 2'b00, "WINDOW");
    axil_write(ADDRESS_COMMIT, 32'h0000_0000, response);
    expect_response(response, 2'b00, "COMMIT");
    axil_write(ADDRESS_CONTROL, 32'h0000_0001, response);
    expect_response(response, 2'b00, "CONTROL RUN = 1");
    repeat (40) @(posedge clk);
    $display("%t  s_tone_tready %b after RUN = 1", $time, s_tone_tready);
    if (s_tone_tready !== 1'b1) begin
      axil_errors = axil_errors + 1;
      $display("%t  s_tone_tready %b with RUN = 1", $time, s_tone_tready);
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    @(negedge clk);
    errors = unknown_count + axil_errors;
    $display("samples %0d  unknown %0d  register access errors %0d", samples, unknown_count, axil_errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL  %0d errors", errors);
    $finish;
  end

endmodule
