// ----------------------------------------------------------------------------
// top_axil_regs.v  AXI4-Lite slave, staged and committed register file
// ----------------------------------------------------------------------------
module top_axil_regs (
  input  wire        clk,
  input  wire        axil_clk,
  input  wire        core_reset_n,
  input  wire        axil_reset_n,
  input  wire        axil_core_reset_n,

  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,

  output wire        run,
  output wire        run_request,
  input  wire        tone_draining,
  output reg  [1:0]  committed_root_count,
  output reg  [31:0] committed_root_index,
  output reg  [31:0] committed_root_shift,
  output reg  [31:0] committed_stream_enable,
  output reg  [7:0]  committed_window_length,
  output reg  [5:0]  committed_window_count,
  output reg  [63:0] committed_threshold_factor,
  output reg  [7:0]  committed_generation,
  input  wire [31:0] framing_error_set,
  input  wire [15:0] drop_count,
  input  wire [15:0] occasion_count,
  input  wire [15:0] disabled_beats,

  output wire        power_control_write,
  output wire [1:0]  power_control_data,
  output wire        power_error_clear,
  output wire        bist_start,
  input  wire [7:0]  power_status,
  input  wire [1:0]  power_control,
  input  wire [15:0] bist_result,
  input  wire        partitions_on,
  input  wire        partitions_isolated,
  input  wire        bist_busy,
  input  wire        bist_start_allowed
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------
  localparam [9:0] ADDRESS_ID                 = 10'h000;
  localparam [9:0] ADDRESS_CONTROL            = 10'h001;
  localparam [9:0] ADDRESS_STATUS             = 10'h002;
  localparam [9:0] ADDRESS_POWER_CONTROL      = 10'h003;
  localparam [9:0] ADDRESS_BIST_CONTROL       = 10'h004;
  localparam [9:0] ADDRESS_BIST_RESULT        = 10'h005;
  localparam [9:0] ADDRESS_COMMIT             = 10'h006;
  localparam [9:0] ADDRESS_GENERATION         = 10'h007;
  localparam [9:0] ADDRESS_ROOT_COUNT         = 10'h008;
  localparam [9:0] ADDRESS_ROOT_INDEX         = 10'h009;
  localparam [9:0] ADDRESS_ROOT_SHIFT         = 10'h00A;
  localparam [9:0] ADDRESS_STREAM_ENABLE      = 10'h00B;
  localparam [9:0] ADDRESS_WINDOW             = 10'h00C;
  localparam [9:0] ADDRESS_THRESHOLD_01       = 10'h00D;
  localparam [9:0] ADDRESS_THRESHOLD_23       = 10'h00E;
  localparam [9:0] ADDRESS_FRAMING_ERROR      = 10'h010;
  localparam [9:0] ADDRESS_DROP_COUNT         = 10'h011;
  localparam [9:0] ADDRESS_OCCASION_COUNT     = 10'h012;
  localparam [9:0] ADDRESS_DISABLED_BEATS     = 10'h013;
  localparam [9:0] ADDRESS_POWER_STATUS_CLEAR = 10'h014;

  localparam [31:0] ID_VALUE                  = 32'h50524143;
  localparam [1:0]  RESPONSE_OKAY             = 2'b00;
  localparam [1:0]  RESPONSE_SLVERR           = 2'b10;

  localparam [1:0]  RESET_ROOT_COUNT          = 2'd0;
  localparam [31:0] RESET_ROOT_INDEX          = 32'h04030201;
  localparam [31:0] RESET_ROOT_SHIFT          = 32'h00000000;
  localparam [31:0] RESET_STREAM_ENABLE       = 32'h00000000;
  localparam [7:0]  RESET_WINDOW_LENGTH       = 8'd255;
  localparam [5:0]  RESET_WINDOW_COUNT        = 6'd1;
  localparam [31:0] RESET_THRESHOLD           = 32'h00000000;

  // ==========================================================================
  // AXI4-Lite side (axil_clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Channel registers
  // --------------------------------------------------------------------------
  reg        aw_empty;
  reg  [9:0] aw_word;
  reg        w_empty;
  reg [31:0] w_data;
  reg  [3:0] w_strb;
  reg        ar_empty;
  reg  [9:0] ar_word;
  reg        b_valid;
  reg  [1:0] b_resp;
  reg        r_valid;
  reg  [1:0] r_resp;
  reg [31:0] r_data;
  reg        request;
  reg        target_control;
  reg        target_power;
  reg        target_bist;
  reg        target_commit;
  reg        target_framing;
  reg        target_clear;

  // --------------------------------------------------------------------------
  // Staged set
  // --------------------------------------------------------------------------
  reg  [1:0] staged_root_count;
  reg [31:0] staged_root_index;
  reg [31:0] staged_root_shift;
  reg [31:0] staged_stream_enable;
  reg  [7:0] staged_window_length;
  reg  [5:0] staged_window_count;
  reg [31:0] staged_threshold_01;
  reg [31:0] staged_threshold_23;

  // --------------------------------------------------------------------------
  // Core side registers read here
  // --------------------------------------------------------------------------
  reg        request_ack;
  reg        response_error;
  reg        run_request_q;
  reg        run_q;
  reg [31:0] framing_error;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // Readies and valids are gated by the axil_clk copies of the resets, which
  // are registers, so a port closes just after the edge at which a copy
  // asserts, and the master and the slave see a transfer at that edge alike.
  wire axil_open = axil_reset_n & axil_core_reset_n;

  assign s_axil_awready = aw_empty & axil_open;
  assign s_axil_wready  = w_empty & axil_open;
  assign s_axil_arready = ar_empty & axil_open;
  assign s_axil_bvalid  = b_valid & axil_reset_n;
  assign s_axil_bresp   = b_resp;
  assign s_axil_rvalid  = r_valid & axil_reset_n;
  assign s_axil_rresp   = r_resp;
  assign s_axil_rdata   = r_data;

  wire aw_accept = s_axil_awvalid & s_axil_awready;
  wire w_accept  = s_axil_wvalid & s_axil_wready;
  wire ar_accept = s_axil_arvalid & s_axil_arready;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  wire write_staged = aw_word == ADDRESS_ROOT_COUNT
                    | aw_word == ADDRESS_ROOT_INDEX
                    | aw_word == ADDRESS_ROOT_SHIFT
                    | aw_word == ADDRESS_STREAM_ENABLE
                    | aw_word == ADDRESS_WINDOW
                    | aw_word == ADDRESS_THRESHOLD_01
                    | aw_word == ADDRESS_THRESHOLD_23;

  wire write_core   = aw_word == ADDRESS_CONTROL
                    | aw_word == ADDRESS_POWER_CONTROL
                    | aw_word == ADDRESS_BIST_CONTROL
                    | aw_word == ADDRESS_COMMIT
                    | aw_word == ADDRESS_FRAMING_ERROR
                    | aw_word == ADDRESS_POWER_STATUS_CLEAR;

  // The clk copy of the core reset leads the axil_clk copy by up to two clk
  // edges. Both close the core, so that a request never outlasts a short core
  // reset and is then performed by the core and answered SLVERR.
  wire core_open     = axil_core_reset_n & core_reset_n;

  wire write_ready   = ~aw_empty & ~w_empty & ~b_valid & ~request;
  wire write_local   = write_ready & ~write_core;
  wire write_forward = write_ready & write_core & core_open & ~request_ack;
  wire write_refuse  = write_ready & write_core & ~core_open;
  wire write_abort   = request & ~core_open;
  wire write_answer  = request & core_open & request_ack;
  wire write_done    = write_local | write_refuse | write_abort | write_answer;

  reg  [1:0] write_response;

  always @(*) begin
    write_response = RESPONSE_SLVERR;
    if (write_local & write_staged)
      write_response = RESPONSE_OKAY;
    if (write_answer & ~response_error)
      write_response = RESPONSE_OKAY;
  end

  // --------------------------------------------------------------------------
  // Write channels and response
  // --------------------------------------------------------------------------
  always @(posedge axil_clk) begin
    if (aw_accept)
      aw_word <= s_axil_awaddr[11:2];
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // Target decoded here, where the axil_clk cycle leaves time, so that the
  // clk side only sees one flag per register.
  always @(posedge axil_clk) begin
    if (write_forward) begin
      target_control <= aw_word == ADDRESS_CONTROL;
      target_power   <= aw_word == ADDRESS_POWER_CONTROL;
      target_bist    <= aw_word == ADDRESS_BIST_CONTROL;
      target_commit  <= aw_word == ADDRESS_COMMIT;
      target_framing <= aw_word == ADDRESS_FRAMING_ERROR;
      target_clear   <= aw_word == ADDRESS_POWER_STATUS_CLEAR;
    end
  end

  // Core reset aborts a request still waiting for the clk domain; the target
  // is in reset then, so the write is answered with SLVERR.
  always @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      aw_empty   <= 1'b1;
      w_empty    <= 1'b1;
      b_valid    <= 1'b0;
      b_resp     <= RESPONSE_OKAY;
      request    <= 1'b0;
    end else begin
      if (aw_accept)
        aw_empty <= 1'b0;
      if (w_accept)
        w_empty <= 1'b0;
      if (b_valid & s_axil_bready)
        b_valid <= 1'b0;
      if (write_forward)
        request <= 1'b1;
      if (write_done) begin
        aw_empty   <= 1'b1;
        w_empty    <= 1'b1;
        b_valid    <= 1'b1;
        b_resp     <= write_response;
        request    <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staged registers
  // --------------------------------------------------------------------------
  wire [31:0] strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  wire [31:0] window_word = {18'd0, staged_window_count, staged_window_length};
  wire [13:0] window_next = (window_word[13:0] & ~strobe_mask[13:0]) | (w_data[13:0] & strobe_mask[13:0]);

  always @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      staged_root_count    <= RESET_ROOT_COUNT;
      staged_root_index    <= RESET_ROOT_INDEX;
      staged_root_shift    <= RESET_ROOT_SHIFT;
      staged_stream_enable <= RESET_STREAM_ENABLE;
      staged_window_length <= RESET_WINDOW_LENGTH;
      staged_window_count  <= RESET_WINDOW_COUNT;
      staged_threshold_01  <= RESET_THRESHOLD;
      staged_threshold_23  <= RESET_THRESHOLD;
    end else if (write_local) begin
      if (aw_word == ADDRESS_ROOT_COUNT && w_strb[0])
        staged_root_count <= w_data[1:0];
      if (aw_word == ADDRESS_ROOT_INDEX)
        staged_root_index <= (staged_root_index & ~strobe_mask) | (w_data & strobe_mask);
      if (aw_word == ADDRESS_ROOT_SHIFT)
        staged_root_shift <= (staged_root_shift & ~strobe_mask) | (w_data & strobe_mask);
      if (aw_word == ADDRESS_STREAM_ENABLE)
        staged_stream_enable <= (staged_stream_enable & ~strobe_mask) | (w_data & strobe_mask);
      if (aw_word == ADDRESS_WINDOW) begin
        staged_window_length <= window_next[7:0];
        staged_window_count  <= window_next[13:8];
      end
      if (aw_word == ADDRESS_THRESHOLD_01)
        staged_threshold_01 <= (staged_threshold_01 & ~strobe_mask) | (w_data & strobe_mask);
      if (aw_word == ADDRESS_THRESHOLD_23)
        staged_threshold_23 <= (staged_threshold_23 & ~strobe_mask) | (w_data & strobe_mask);
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  // Core registers are sampled directly: both clocks share rising edges, so a
  // clk register is stable at every axil_clk edge.
  reg [31:0] read_value;
  reg        read_core;
  reg        read_mapped;

  always @(*) begin
    read_value  = 32'd0;
    read_core   = 1'b0;
    read_mapped = 1'b1;
    case (ar_word)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_value = {31'd0, run_request_q};
        read_core  = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_value = {24'd0, power_status};
        read_core  = 1'b1;
      end
      ADDRESS_POWER_CONTROL: begin
        read_value = {30'd0, power_control};
        read_core  = 1'b1;
      end
      ADDRESS_BIST_CONTROL: begin
        read_value = 32'd0;
      end
      ADDRESS_BIST_RESULT: begin
        read_value = {16'd0, bist_result};
        read_core  = 1'b1;
      end
      ADDRESS_COMMIT: begin
        read_value = 32'd0;
      end
      ADDRESS_GENERATION: begin
        read_value = {24'd0, committed_generation};
        read_core  = 1'b1;
      end
      ADDRESS_ROOT_COUNT: begin
        read_value = {30'd0, staged_root_count};
      end
      ADDRESS_ROOT_INDEX: begin
        read_value = staged_root_index;
      end
      ADDRESS_ROOT_SHIFT: begin
        read_value = staged_root_shift;
      end
      ADDRESS_STREAM_ENABLE: begin
        read_value = staged_stream_enable;
      end
      ADDRESS_WINDOW: begin
        read_value = window_word;
      end
      ADDRESS_THRESHOLD_01: begin
        read_value = staged_threshold_01;
      end
      ADDRESS_THRESHOLD_23: begin
        read_value = staged_threshold_23;
      end
      ADDRESS_FRAMING_ERROR: begin
        read_value = framing_error;
        read_core  = 1'b1;
      end
      ADDRESS_DROP_COUNT: begin
        read_value = {16'd0, drop_count};
        read_core  = 1'b1;
      end
      ADDRESS_OCCASION_COUNT: begin
        read_value = {16'd0, occasion_count};
        read_core  = 1'b1;
      end
      ADDRESS_DISABLED_BEATS: begin
        read_value = {16'd0, disabled_beats};
        read_core  = 1'b1;
      end
      ADDRESS_POWER_STATUS_CLEAR: begin
        read_value = 32'd0;
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  wire read_ready  = ~ar_empty & ~r_valid;
  wire read_failed = ~read_mapped | (read_core & ~core_open);

  always @(posedge axil_clk) begin
    if (ar_accept)
      ar_word <= s_axil_araddr[11:2];
    if (read_ready)
      r_data <= read_failed ? 32'd0 : read_value;
  end

  always @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      ar_empty <= 1'b1;
      r_valid  <= 1'b0;
      r_resp   <= RESPONSE_OKAY;
    end else begin
      if (ar_accept)
        ar_empty <= 1'b0;
      if (r_valid & s_axil_rready)
        r_valid <= 1'b0;
      if (read_ready) begin
        ar_empty <= 1'b1;
        r_valid  <= 1'b1;
        r_resp   <= read_failed ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  // Four-phase: request rises on an axil_clk edge and is seen in two clk
  // cycles, so the write is performed only in the first (request high,
  // acknowledge low). The held channel registers carry target and data.
  wire request_new    = request & ~request_ack;

  wire run_write      = request_new & target_control & w_strb[0];
  wire run_refused    = run_write & w_data[0] & (bist_busy | ~partitions_on);
  wire bist_write     = request_new & target_bist & w_strb[0] & w_data[0];
  wire bist_refused   = bist_write & (~bist_start_allowed | run_request_q | run_q);
  wire commit_write   = request_new & target_commit;

  reg        power_control_write_q;
  reg  [1:0] power_control_data_q;
  reg        power_error_clear_q;
  reg        bist_start_q;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      request_ack    <= 1'b0;
      response_error <= 1'b0;
    end else if (request_new) begin
      request_ack    <= 1'b1;
      response_error <= run_refused | bist_refused;
    end else if (!request) begin
      request_ack    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // RUN
  // --------------------------------------------------------------------------
  // Isolation clears RUN and wins over a RUN write in the same cycle.
  reg run_request_next;

  always @(*) begin
    run_request_next = run_request_q;
    if (run_write & ~run_refused)
      run_request_next = w_data[0];
    if (partitions_isolated)
      run_request_next = 1'b0;
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      run_request_q <= 1'b0;
      run_q         <= 1'b0;
    end else begin
      run_request_q <= run_request_next;
      run_q         <= run_request_next & ~tone_draining;
    end
  end

  // --------------------------------------------------------------------------
  // Power control and BIST commands
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!core_reset_n) begin
      power_control_write_q <= 1'b0;
      power_control_data_q  <= 2'b11;
      power_error_clear_q   <= 1'b0;
      bist_start_q          <= 1'b0;
    end else begin
      power_control_write_q <= request_new & target_power & w_strb[0];
      if (request_new & target_power & w_strb[0])
        power_control_data_q <= w_data[1:0];
      power_error_clear_q   <= request_new & target_clear & w_strb[0] & w_data[3];
      bist_start_q          <= bist_write & ~bist_refused;
    end
  end

  // --------------------------------------------------------------------------
  // Committed set
  // --------------------------------------------------------------------------
  // The staged registers cannot change while a COMMIT waits for its answer,
  // because writes are taken one at a time.
  always @(posedge clk) begin
    if (!core_reset_n) begin
      committed_root_count       <= RESET_ROOT_COUNT;
      committed_root_index       <= RESET_ROOT_INDEX;
      committed_root_shift       <= RESET_ROOT_SHIFT;
      committed_stream_enable    <= RESET_STREAM_ENABLE;
      committed_window_length    <= RESET_WINDOW_LENGTH;
      committed_window_count     <= RESET_WINDOW_COUNT;
      committed_threshold_factor <= {RESET_THRESHOLD, RESET_THRESHOLD};
      committed_generation       <= 8'd0;
    end else if (commit_write) begin
      committed_root_count       <= staged_root_count;
      committed_root_index       <= staged_root_index;
      committed_root_shift       <= staged_root_shift;
      committed_stream_enable    <= staged_stream_enable;
      committed_window_length    <= staged_window_length;
      committed_window_count     <= staged_window_count;
      committed_threshold_factor <= {staged_threshold_23, staged_threshold_01};
      committed_generation       <= committed_generation + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Framing errors
  // --------------------------------------------------------------------------
  // A new error in the cycle of its clearing write stays set.
  wire [31:0] framing_clear = (request_new & target_framing) ? (w_data & strobe_mask) : 32'd0;

  always @(posedge clk) begin
    if (!core_reset_n)
      framing_error <= 32'd0;
    else
      framing_error <= (framing_error & ~framing_clear) | framing_error_set;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // RUN written in the cycle that isolation begins reaches run_q one cycle
  // before the isolation clears it, so run is also masked directly.
  assign run                  = run_q & ~partitions_isolated;
  assign run_request          = run_request_q;
  assign power_control_write  = power_control_write_q;
  assign power_control_data   = power_control_data_q;
  assign power_error_clear    = power_error_clear_q;
  assign bist_start           = bist_start_q;

endmodule
