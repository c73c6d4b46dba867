// ----------------------------------------------------------------------------
// prach_corr_tb.sv  partition-alone testbench for prach_corr
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module prach_corr_tb;

  // ==========================================================================
  // Timing at the partition pins
  // ==========================================================================
  // Cycle numbers as the interface document counts them: T is the cycle of
  // occ_start, B that of a beat, both at the pins.
  localparam int PROFILE_LATENCY = 3365;
  localparam int ROOT_CYCLES     = 13 * 256;
  localparam int LAGS            = 256;
  localparam int START_AFTER_BEAT = 2;

  // Partition reset length that the top's power controller applies
  localparam int PARTITION_RESET = 32;

  // Range accepted for mbist_done after mbist_start (about 10,890 cycles)
  localparam int BIST_MIN_CYCLES = 10000;
  localparam int BIST_MAX_CYCLES = 12000;

  localparam int BEATS           = 70;

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================
  logic        clk               = 1'b0;
  logic        rst_n             = 1'b0;
  logic [63:0] tone_data         = '0;
  logic [1:0]  tone_stream       = '0;
  logic [6:0]  tone_beat         = '0;
  logic        tone_last         = 1'b0;
  logic        tone_valid        = 1'b0;
  logic        tone_buffer       = 1'b0;
  logic        occ_start         = 1'b0;
  logic        occ_buffer        = 1'b0;
  logic        occ_parity        = 1'b0;
  logic [1:0]  cfg_root_count    = '0;
  logic [31:0] cfg_root_index    = '0;
  logic [31:0] cfg_root_shift    = '0;
  logic [3:0]  cfg_stream_enable = '0;
  logic        mbist_start       = 1'b0;
  logic        scan_en           = 1'b0;
  logic        test_mode         = 1'b0;
  logic [3:0]  scan_in           = '0;

  wire  [33:0] prof_data;
  wire         prof_valid;
  wire         prof_first;
  wire         prof_last;
  wire  [1:0]  prof_root;
  wire         prof_parity;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [3:0]  scan_out;

  prach_corr dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .prof_data         (prof_data),
    .prof_valid        (prof_valid),
    .prof_first        (prof_first),
    .prof_last         (prof_last),
    .prof_root         (prof_root),
    .prof_parity       (prof_parity),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `include "bench_report.svh"

  // ==========================================================================
  // Clock
  // ==========================================================================
  // Inputs change at the falling edge and outputs are sampled there, so that
  // cycle n runs from rising edge n to rising edge n + 1. An input driven in
  // cycle n is at the pin in cycle n, and an output read in cycle n is the
  // value the port register holds during cycle n.
  initial begin
    clock_setup();
    #(clk_low);
    forever begin
      clk   = 1'b1;
      cycle = cycle + 1;
      #(clk_high);
      clk   = 1'b0;
      #(clk_low);
    end
  end

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Tone content
  // ==========================================================================
  // A stream's tones are set by a seed, a scale (arithmetic right shift of
  // every component) and a length: beats from the length on are zero. Tone
  // 139, the upper half of beat 69, is zero at the pins.
  typedef struct {
    int seed;
    int scale;
    int length;
    bit early;
  } stream_tones_t;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [63:0] beat_word(stream_tones_t tones, int beat);
    logic [63:0] word;
    if (beat >= tones.length)
      return 64'd0;
    word[31:0]  = mix(tones.seed * 32'h9E37_79B9 + beat * 2);
    word[63:32] = mix(tones.seed * 32'h9E37_79B9 + beat * 2 + 1);
    for (int c = 0; c < 4; c++)
      word[16*c +: 16] = $signed(word[16*c +: 16]) >>> tones.scale;
    if (beat == BEATS - 1)
      word[63:32] = 32'd0;
    return word;
  endfunction

  // Equal keys give equal tones after the partition's framing: an early end
  // at beat n equals zeros from beat n on, and a disabled stream reads zero.
  function automatic string stream_key(stream_tones_t tones, bit enabled);
    if (!enabled)
      return "-";
    if (tones.length == 0)
      return "z";
    return $sformatf("%0d.%0d.%0d", tones.seed, tones.scale, tones.length);
  endfunction

  // ==========================================================================
  // Tone source
  // ==========================================================================
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  stream;
    logic [6:0]  beat;
    logic        last;
    logic        buffer;
  } beat_t;

  beat_t  beat_queue[$];
  int     beat_gap_percent = 0;
  longint last_beat_cycle  = 0;

  always @(negedge clk) begin
    if (beat_queue.size() != 0 && ($urandom % 100) >= beat_gap_percent) begin
      beat_t beat;
      beat            = beat_queue.pop_front();
      tone_valid      = 1'b1;
      tone_data       = beat.data;
      tone_stream     = beat.stream;
      tone_beat       = beat.beat;
      tone_last       = beat.last;
      tone_buffer     = beat.buffer;
      last_beat_cycle = cycle;
    end else begin
      tone_valid  = 1'b0;
      tone_data   = {$urandom, $urandom};
      tone_stream = $urandom;
      tone_beat   = $urandom;
      tone_last   = $urandom;
      tone_buffer = $urandom;
    end
  end

  // Beats of four streams, interleaved at random or stream after stream
  function automatic void queue_tones(stream_tones_t tones [4], logic buffer, bit interleave);
    int sent [4] = '{default: 0};
    int count [4];
    int remaining = 0;
    foreach (tones[s]) begin
      count[s]   = tones[s].early ? tones[s].length : BEATS;
      remaining += count[s];
    end
    while (remaining > 0) begin
      int    s;
      beat_t beat;
      if (interleave) begin
        s = $urandom % 4;
        while (sent[s] == count[s])
          s = (s + 1) % 4;
      end else begin
        s = 0;
        while (sent[s] == count[s])
          s++;
      end
      beat.data   = beat_word(tones[s], sent[s]);
      beat.stream = s[1:0];
      beat.beat   = sent[s][6:0];
      beat.last   = sent[s] == count[s] - 1;
      beat.buffer = buffer;
      beat_queue.push_back(beat);
      sent[s]++;
      remaining--;
    end
  endfunction

  task automatic wait_tones_sent();
    while (beat_queue.size() != 0)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Expected profiles
  // ==========================================================================
  typedef struct {
    longint start;
    int     root;
    bit     parity;
    bit     last;
    string  key;
    bit     zero;
    bit     nonzero;
  } window_t;

  window_t windows[$];
  bit      monitor_on   = 1'b0;
  longint  skip_cycle   = -1;
  int      profiles     = 0;
  int      compared     = 0;

  // Profiles seen so far, by key, 256 lags each
  string       stored_keys[$];
  logic [33:0] stored_lags[$];
  logic [33:0] lag_values[LAGS];

  // ==========================================================================
  // Profile monitor
  // ==========================================================================
  // Every cycle: prof_valid high exactly in the 256 cycles of each expected
  // root, prof_first at lag 0 only, root, parity and last-root flag constant
  // and right over the 256 lags, prof_data zero while prof_valid is low.
  always @(negedge clk) begin
    if (monitor_on && cycle != skip_cycle) begin
      bit     expect_valid;
      longint lag;
      expect_valid = 1'b0;
      lag          = 0;
      if (windows.size() != 0 && cycle >= windows[0].start) begin
        expect_valid = 1'b1;
        lag          = cycle - windows[0].start;
      end
      checks++;
      if (prof_valid !== expect_valid)
        fail($sformatf("prof_valid %0b, expected %0b%0s", prof_valid, expect_valid,
                       expect_valid ? $sformatf(" at lag %0d of root %0d", lag, windows[0].root) : ""));
      if (prof_first !== (expect_valid && lag == 0))
        fail($sformatf("prof_first %0b, expected %0b (lag %0d)", prof_first, expect_valid && lag == 0, lag));
      if (expect_valid) begin
        if (prof_root !== windows[0].root[1:0])
          fail($sformatf("prof_root %0d at lag %0d, expected %0d", prof_root, lag, windows[0].root));
        if (prof_parity !== windows[0].parity)
          fail($sformatf("prof_parity %0b at lag %0d, expected %0b", prof_parity, lag, windows[0].parity));
        if (prof_last !== windows[0].last)
          fail($sformatf("prof_last %0b at lag %0d of root %0d, expected %0b", prof_last, lag,
                         windows[0].root, windows[0].last));
        lag_values[lag] = prof_data;
        if (lag == LAGS - 1) begin
          profile_done(windows[0]);
          void'(windows.pop_front());
        end
      end else if (prof_data !== 34'd0) begin
        fail($sformatf("prof_data %0h while prof_valid is low", prof_data));
      end
    end
  end

  // A profile must equal every earlier one of the same key
  function automatic void profile_done(window_t window);
    int   found = -1;
    int   wrong = 0;
    bit   any   = 1'b0;
    profiles++;
    foreach (lag_values[l])
      any |= lag_values[l] != 34'd0;
    checks++;
    if (window.zero && any)
      fail($sformatf("root %0d (%0s): nonzero profile from zero tones", window.root, window.key));
    if (window.nonzero && !any)
      fail($sformatf("root %0d (%0s): all 256 lags zero from full-scale tones", window.root, window.key));
    foreach (stored_keys[k])
      if (stored_keys[k] == window.key)
        found = k;
    if (found < 0) begin
      stored_keys.push_back(window.key);
      foreach (lag_values[l])
        stored_lags.push_back(lag_values[l]);
      return;
    end
    compared++;
    foreach (lag_values[l]) begin
      logic [33:0] earlier = stored_lags[LAGS * found + l];
      checks++;
      if (lag_values[l] !== earlier) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("root %0d (%0s): lag %0d is %0h, %0h in the earlier profile of this key", window.root,
                         window.key, l, lag_values[l], earlier));
      end
    end
  endfunction

  // ==========================================================================
  // Occasions
  // ==========================================================================
  typedef struct {
    int            roots;
    int            index [4];
    int            shift [4];
    logic [3:0]    enable;
    stream_tones_t tones [4];
    bit            interleave;
    int            gap;
  } occasion_t;

  occasion_t plan[$];
  int        occasion_number = 0;
  logic      next_buffer     = 1'b0;

  // Root index as sent and as the key takes it (reduced modulo 139)
  function automatic string profile_key(occasion_t occasion, int slot);
    string key = $sformatf("u%0d d%0d", occasion.index[slot] % 139, occasion.shift[slot]);
    foreach (occasion.tones[s])
      key = {key, " ", stream_key(occasion.tones[s], occasion.enable[s])};
    return key;
  endfunction

  function automatic bit all_zero(occasion_t occasion);
    foreach (occasion.tones[s])
      if (occasion.enable[s] && occasion.tones[s].length != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit full_scale(occasion_t occasion);
    foreach (occasion.tones[s])
      if (occasion.enable[s] && occasion.tones[s].length == BEATS && occasion.tones[s].scale == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // occ_start with its configuration in the current cycle
  task automatic start_occasion(occasion_t occasion, logic buffer);
    longint start = cycle;
    cfg_root_count    = occasion.roots - 1;
    cfg_stream_enable = occasion.enable;
    for (int r = 0; r < 4; r++) begin
      cfg_root_index[8*r +: 8] = occasion.index[r];
      cfg_root_shift[8*r +: 8] = occasion.shift[r];
    end
    occ_buffer = buffer;
    occ_parity = occasion_number[0];
    occ_start  = 1'b1;
    for (int r = 0; r < occasion.roots; r++) begin
      window_t window;
      window.start   = start + PROFILE_LATENCY + ROOT_CYCLES * r;
      window.root    = r;
      window.parity  = occasion_number[0];
      window.last    = r == occasion.roots - 1;
      window.key     = profile_key(occasion, r);
      window.zero    = all_zero(occasion);
      window.nonzero = full_scale(occasion);
      windows.push_back(window);
    end
    occasion_number++;
    @(negedge clk);
    occ_start = 1'b0;
  endtask

  // The plan's occasions, each started back to back or after its gap, with
  // the next occasion's tones sent into the other buffer from the cycle of
  // each start. The first start comes at the earliest cycle after its last
  // beat.
  task automatic run_plan();
    longint next_start;
    logic   buffer = next_buffer;
    queue_tones(plan[0].tones, buffer, plan[0].interleave);
    wait_tones_sent();
    wait_until(last_beat_cycle + START_AFTER_BEAT);
    for (int n = 0; n < plan.size(); n++) begin
      next_start = cycle + ROOT_CYCLES * plan[n].roots + plan[n].gap;
      if (n + 1 < plan.size())
        queue_tones(plan[n + 1].tones, !buffer, plan[n + 1].interleave);
      start_occasion(plan[n], buffer);
      buffer = !buffer;
      if (n + 1 < plan.size()) begin
        wait_tones_sent();
        checks++;
        if (last_beat_cycle + START_AFTER_BEAT > next_start)
          fail("tones of the next occasion not sent before its start");
        wait_until(next_start);
      end
    end
    next_buffer = buffer;
    plan.delete();
  endtask

  task automatic wait_profiles_done();
    longint limit = cycle + PROFILE_LATENCY + 4 * ROOT_CYCLES + 16;
    while (windows.size() != 0 && cycle < limit)
      @(negedge clk);
    checks++;
    if (windows.size() != 0)
      fail($sformatf("%0d expected profiles did not end", windows.size()));
    wait_cycles(64);
  endtask

  // The plan run until its last profile has ended, then at least
  // min_compared profiles compared with an earlier one of the same key
  task automatic run_plan_to_end(int min_compared = 0, string compared_where = "");
    run_plan();
    wait_profiles_done();
    if (min_compared > 0) begin
      checks++;
      if (compared < min_compared)
        fail($sformatf("only %0d profiles compared %0s, expected %0d", compared, compared_where, min_compared));
    end
  endtask

  // ==========================================================================
  // Plan helpers
  // ==========================================================================
  int tone_seed = 1;

  function automatic stream_tones_t new_tones(int scale = 0, int length = BEATS);
    stream_tones_t tones;
    tones.seed   = tone_seed++;
    tones.scale  = scale;
    tones.length = length;
    tones.early  = 1'b0;
    return tones;
  endfunction

  function automatic occasion_t new_occasion(int roots, stream_tones_t tones [4]);
    occasion_t occasion;
    occasion.roots      = roots;
    occasion.enable     = 4'hF;
    occasion.tones      = tones;
    occasion.interleave = $urandom % 2;
    occasion.gap        = 0;
    for (int r = 0; r < 4; r++) begin
      occasion.index[r] = 1 + $urandom % 138;
      occasion.shift[r] = $urandom % 256;
    end
    return occasion;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The monitor skips the cycle in which rst_n falls, since the outputs
  // reset at the edge that ends it, and a torn occasion expects nothing.
  task automatic partition_reset(int cycles);
    rst_n      = 1'b0;
    skip_cycle = cycle;
    windows.delete();
    beat_queue.delete();
    occ_start   = 1'b0;
    mbist_start = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    wait_cycles(16);
    next_buffer = $urandom % 2;
  endtask

  // ==========================================================================
  // Output stream framing
  // ==========================================================================
  // Back-to-back occasions of 1 to 4 roots, each root's profile checked for
  // framing at every lag. Repeated keys check that a profile depends only on
  // its tones, root and shift: not on buffer, parity or root slot, not on
  // the beat order, not on how a stream ends (early last or zeros) and not
  // on the tones of a disabled stream.
  task automatic test_framing();
    stream_tones_t base [4];
    stream_tones_t tones [4];
    occasion_t     first;
    occasion_t     occasion;

    section = "framing";
    foreach (base[s])
      base[s] = new_tones(s == 3 ? 2 : 0);

    // Two roots, then the same tones and roots in slots 1 and 3 of four
    first = new_occasion(2, base);
    plan.push_back(first);
    occasion = new_occasion(4, base);
    occasion.index[1] = first.index[0];
    occasion.shift[1] = first.shift[0];
    occasion.index[3] = first.index[1];
    occasion.shift[3] = first.shift[1];
    occasion.interleave = !first.interleave;
    plan.push_back(occasion);

    // Stream 2 ended early on an even beat and stream 0 on an odd one, the
    // root index above 138
    tones = base;
    tones[2].length = 2 * ($urandom % 34) + 1;
    tones[2].early  = 1'b1;
    tones[0].length = 2 * ($urandom % 34) + 2;
    tones[0].early  = 1'b1;
    occasion = new_occasion(1, tones);
    occasion.index[0] = first.index[0] + 139 <= 255 ? first.index[0] + 139 : first.index[0];
    occasion.shift[0] = first.shift[0];
    occasion.gap      = 100 + $urandom % 400;
    plan.push_back(occasion);

    // After that gap, the same two streams as zeros from those beats
    tones[0].early = 1'b0;
    tones[2].early = 1'b0;
    occasion = new_occasion(3, tones);
    occasion.index[2] = first.index[0];
    occasion.shift[2] = first.shift[0];
    plan.push_back(occasion);
    run_plan_to_end();

    // Stream 1 disabled with other tones, then with its own
    section = "framing, disabled stream";
    tones = base;
    tones[1] = new_tones(1);
    occasion = new_occasion(2, tones);
    occasion.enable = 4'b1101;
    plan.push_back(occasion);
    occasion.tones = base;
    occasion.roots = 1;
    occasion.index[0] = occasion.index[1];
    occasion.shift[0] = occasion.shift[1];
    plan.push_back(occasion);

    // Zero tones, then a new set of four roots
    foreach (tones[s])
      tones[s] = new_tones(0, 0);
    tones[3].early = 1'b1;
    plan.push_back(new_occasion(2, tones));
    foreach (tones[s])
      tones[s] = new_tones($urandom % 5);
    tones[$urandom % 4].scale = 0;
    occasion = new_occasion(4, tones);
    occasion.index[3] = occasion.index[0];
    occasion.shift[3] = occasion.shift[0];
    plan.push_back(occasion);
    run_plan_to_end(5, "with an earlier one of the same key");

    $display("profiles %0d, compared with an earlier profile %0d", profiles, compared);
  endtask

  // ==========================================================================
  // Partition reset
  // ==========================================================================
  // A reset in the middle of a root's profile, then one while the next
  // occasion's tones are being written and the first root is fed. After
  // each, occasions start again from idle with both buffers free.
  task automatic test_reset();
    stream_tones_t tones [4];
    occasion_t     occasion;
    longint        start;
    logic          torn_buffer;

    section = "reset during a profile";
    foreach (tones[s])
      tones[s] = new_tones();
    occasion = new_occasion(3, tones);
    queue_tones(occasion.tones, next_buffer, 1'b1);
    wait_tones_sent();
    wait_until(last_beat_cycle + START_AFTER_BEAT);
    start = cycle;
    foreach (tones[s])
      tones[s] = new_tones(1);
    queue_tones(tones, !next_buffer, 1'b0);
    start_occasion(occasion, next_buffer);
    wait_until(start + PROFILE_LATENCY + ROOT_CYCLES + 20 + $urandom % 200);
    checks++;
    if (!prof_valid)
      fail("no profile leaving the partition at the reset");
    partition_reset(PARTITION_RESET);

    section = "after a reset during a profile";
    plan.push_back(new_occasion(2, tones));
    plan.push_back(occasion);
    run_plan_to_end();

    // The torn writes go to the buffer that the next occasion uses, with a
    // stream ended early, so a group count left from before the reset would
    // show against the same stream sent as zeros in the other buffer.
    section = "reset during tone writes";
    foreach (tones[s])
      tones[s] = new_tones();
    occasion = new_occasion(1, tones);
    queue_tones(occasion.tones, next_buffer, 1'b1);
    wait_tones_sent();
    wait_until(last_beat_cycle + START_AFTER_BEAT);
    torn_buffer = !next_buffer;
    queue_tones(tones, torn_buffer, 1'b1);
    start_occasion(occasion, next_buffer);
    wait_cycles(40 + $urandom % 100);
    checks++;
    if (beat_queue.size() == 0)
      fail("tones not in flight at the reset");
    partition_reset(PARTITION_RESET);
    next_buffer = torn_buffer;

    section = "after a reset during tone writes";
    tones[1].length = 2 * ($urandom % 20) + 2;
    tones[1].early  = 1'b1;
    occasion.tones  = tones;
    plan.push_back(occasion);
    tones[1].early  = 1'b0;
    occasion.tones  = tones;
    plan.push_back(occasion);
    run_plan_to_end(2, "across the resets");
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // mbist_done is a level, cleared by the next start, and a start during
  // BIST begins again. An occasion after BIST runs as before it.
  task automatic bist_wait(longint start, string what);
    while (!mbist_done && cycle < start + BIST_MAX_CYCLES)
      @(negedge clk);
    checks++;
    if (!mbist_done)
      fail($sformatf("%0s: mbist_done not high %0d cycles after mbist_start", what, BIST_MAX_CYCLES));
    else if (cycle - start < BIST_MIN_CYCLES)
      fail($sformatf("%0s: mbist_done after %0d cycles, expected about 10,890", what, cycle - start));
    check_equal({what, ": mbist_fail"}, mbist_fail, 1'b0);
  endtask

  task automatic bist_start(output longint start);
    start       = cycle;
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
  endtask

  // A start during BIST in the bist run comes while the first macro (tone
  // buffer A, 2,560 cycles of March C-) is tested.
  task automatic test_bist();
    stream_tones_t tones [4];
    occasion_t     occasion;
    longint        start;

    section = "bist";
    foreach (tones[s])
      tones[s] = new_tones();
    occasion = new_occasion(1, tones);
    plan.push_back(occasion);
    run_plan_to_end();

    bist_start(start);
    wait_cycles(4);
    check_equal("mbist_done after the first start", mbist_done, 1'b0);
    bist_wait(start, "first bist");
    wait_cycles(100);
    check_equal("mbist_done held", mbist_done, 1'b1);

    // Start again, and once more during that run
    section = "bist started again";
    bist_start(start);
    wait_cycles(4);
    check_equal("mbist_done cleared by a start", mbist_done, 1'b0);
    wait_cycles(500 + $urandom % 1500);
    check_equal("mbist_done before the restart", mbist_done, 1'b0);
    bist_start(start);
    wait_cycles(4);
    check_equal("mbist_done after a start during bist", mbist_done, 1'b0);
    bist_wait(start, "restarted bist");

    section = "occasion after bist";
    occasion.roots = 2;
    occasion.index[1] = occasion.index[0];
    occasion.shift[1] = occasion.shift[0];
    plan.push_back(occasion);
    run_plan_to_end(2, "around the bist");
    check_equal("mbist_done through the occasion", mbist_done, 1'b1);
  endtask

  // A start during BIST in each later macro, each restarted run checked to
  // its end. The macros follow each other in the controller's order, ten
  // March C- operations a word and one a cycle, with one idle cycle between
  // them. A read still in flight at the start must not reach the restarted
  // run's mbist_fail (design review RR-03).
  localparam int BIST_MACRO_START  [7] = '{0, 2561, 5122, 6403, 7044, 8325, 9606};
  localparam int BIST_MACRO_CYCLES [7] = '{2560, 2560, 1280, 640, 1280, 1280, 1280};

  task automatic test_bist_restart();
    longint start;
    for (int m = 1; m < 7; m++) begin
      section = $sformatf("bist started again in macro %0d", m);
      bist_start(start);
      wait_cycles(BIST_MACRO_START[m] + 10 + $urandom % (BIST_MACRO_CYCLES[m] - 20));
      check_equal("mbist_done before the restart", mbist_done, 1'b0);
      bist_start(start);
      bist_wait(start, section);
    end
  endtask

  // ==========================================================================
  // Memory BIST restarts
  // ==========================================================================
  // These runs place each start on the controller's schedule. A start at the
  // pin in cycle S takes effect at the edge that ends cycle S + 1, and the
  // run's operation k is decoded in cycle S + 2 + k, counted as in
  // BIST_MACRO_START. A read decoded in cycle R is on its macro in R + 1,
  // compared in the wrapper in R + 2 and flagged to the controller in
  // R + 3, and a mismatch shows at mbist_fail in R + 5. A start's cleared
  // flags show at the pins in S + 3, and a run's mbist_done in S + 10,892.
  localparam int    BIST_FIRST_OPERATION = 2;
  localparam int    BIST_FAIL_LATENCY    = 5;
  localparam int    BIST_CLEAR_CYCLES    = 3;
  localparam int    BIST_DONE_CYCLES     = 10892;
  localparam int    BIST_LAST_OPERATION  = 10885;

  // Wrapper instances in the controller's order, with their sizes
  localparam string BIST_MACRO_NAMES [7] = '{"u_tone_buffer_a", "u_tone_buffer_b", "u_delay_128", "u_delay_64",
                                             "u_bank_minus", "u_bank_zero", "u_bank_plus"};
  localparam int    BIST_MACRO_WORDS [7] = '{256, 256, 128, 64, 128, 128, 128};
  localparam int    BIST_MACRO_BITS  [7] = '{128, 128, 64, 64, 64, 64, 64};

  // First operation on word i in element e of macro m. Elements 1 to 4 take
  // two operations a word, the read first.
  function automatic int bist_operation(int m, int e, int i);
    case (e)
      0:       return BIST_MACRO_START[m] + i;
      5:       return BIST_MACRO_START[m] + 9 * BIST_MACRO_WORDS[m] + i;
      default: return BIST_MACRO_START[m] + (2 * e - 1) * BIST_MACRO_WORDS[m] + 2 * i;
    endcase
  endfunction

  // A read of 1 (elements 2 and 4) or of 0 (elements 1 and 3) at a random
  // word of macro m
  function automatic int bist_random_read(int m, bit one);
    return bist_operation(m, (one ? 2 : 1) + 2 * ($urandom % 2), $urandom % BIST_MACRO_WORDS[m]);
  endfunction

  // Start in cycle at, with mbist_fail checked at 0 from cycle clear_from on
  task automatic bist_start_at(longint at, output longint start, input longint clear_from = -1);
    bit raised = 1'b0;
    checks++;
    if (at < cycle)
      fail($sformatf("start planned for cycle %0d, reached in cycle %0d", at, cycle));
    while (cycle < at) begin
      if (clear_from >= 0 && cycle >= clear_from && mbist_fail !== 1'b0 && !raised) begin
        raised = 1'b1;
        fail($sformatf("mbist_fail at %0b before the next start", mbist_fail));
      end
      @(negedge clk);
    end
    bist_start(start);
  endtask

  // Run started in cycle start followed to mbist_done. Without a fault
  // mbist_fail stays 0 from the cleared flags on. With one it rises in cycle
  // fail_at exactly and stays, and the run ends with it at 1.
  task automatic bist_watch(longint start, string what, bit fault = 1'b0, longint fail_at = 0);
    longint first_fail = -1;
    longint first_done = -1;
    while (first_done < 0 && cycle < start + BIST_MAX_CYCLES) begin
      if (cycle >= start + BIST_CLEAR_CYCLES) begin
        if (mbist_fail !== 1'b0 && first_fail < 0)
          first_fail = cycle;
        if (mbist_done !== 1'b0)
          first_done = cycle;
      end
      if (first_done < 0)
        @(negedge clk);
    end
    checks++;
    if (first_done < 0)
      fail($sformatf("%0s: mbist_done not high %0d cycles after mbist_start", what, BIST_MAX_CYCLES));
    else
      check_equal({what, ": mbist_done cycle after the start"}, first_done - start, BIST_DONE_CYCLES);
    check_equal({what, ": mbist_done"}, mbist_done, 1'b1);
    check_equal({what, ": mbist_fail with mbist_done"}, mbist_fail, fault);
    checks++;
    if (fault && first_fail < 0)
      fail($sformatf("%0s: mbist_fail never rose, expected %0d cycles after the start", what, fail_at - start));
    else if (fault && first_fail != fail_at)
      fail($sformatf("%0s: mbist_fail rose %0d cycles after the start, expected %0d",
                     what, first_fail - start, fail_at - start));
    else if (!fault && first_fail >= 0)
      fail($sformatf("%0s: mbist_fail at 1 from cycle %0d, %0d cycles after the start",
                     what, first_fail, first_fail - start));
  endtask

  // Stuck bit of the partition's single fault slot in macro m, none for -1
  function automatic void bist_fault(int m, bit one = 1'b0, int word = 0, int bit_index = 0);
    prach_tb_memory::kind[0] = m < 0 ? prach_tb_memory::FAULT_NONE :
                               one ? prach_tb_memory::FAULT_STUCK_1 : prach_tb_memory::FAULT_STUCK_0;
    if (m >= 0) begin
      prach_tb_memory::macro[0]     = BIST_MACRO_NAMES[m];
      prach_tb_memory::word[0]      = word;
      prach_tb_memory::bit_index[0] = bit_index;
    end
    prach_tb_memory::setting++;
  endfunction

  // A restart in each macro and in each of its March C- elements, at a
  // random operation
  task automatic test_bist_restart_element();
    longint start;
    for (int m = 0; m < 7; m++)
      for (int e = 0; e < 6; e++) begin
        int operations = (e == 0 || e == 5) ? BIST_MACRO_WORDS[m] : 2 * BIST_MACRO_WORDS[m];
        int operation  = bist_operation(m, e, 0) + $urandom % operations;
        section = $sformatf("restart in macro %0d, element %0d, operation %0d", m, e, operation);
        bist_start(start);
        bist_start_at(start + BIST_FIRST_OPERATION + operation - 1, start);
        bist_watch(start, section);
      end
  endtask

  // Restarts swept over read checks: the start takes effect from the cycle
  // before the read is decoded to the cycle after its flag reaches the
  // controller. In each macro a read of 0, a read of 1 and the macro's last
  // read, which the idle cycle between macros follows.
  task automatic test_bist_restart_check();
    longint start;
    int     reads [3];
    for (int m = 0; m < 7; m++) begin
      reads[0] = bist_random_read(m, 1'b0);
      reads[1] = bist_random_read(m, 1'b1);
      reads[2] = bist_operation(m, 5, BIST_MACRO_WORDS[m] - 1);
      foreach (reads[r])
        for (int offset = -1; offset <= 4; offset++) begin
          section = $sformatf("restart in macro %0d, %0d cycles after read %0d is decoded", m, offset, reads[r]);
          bist_start(start);
          bist_start_at(start + BIST_FIRST_OPERATION + reads[r] + offset - 1, start);
          bist_watch(start, section);
        end
    end
  endtask

  // Two restarts 2 to 8 cycles apart, the first as a read of 1 is decoded in
  // one of the macros 1 to 6
  task automatic test_bist_restart_twice();
    longint start;
    longint first;
    for (int gap = 2; gap <= 8; gap++) begin
      int m    = 1 + $urandom % 6;
      int read = bist_random_read(m, 1'b1);
      section = $sformatf("restarts %0d cycles apart at read %0d of macro %0d", gap, read, m);
      bist_start(start);
      bist_start_at(start + BIST_FIRST_OPERATION + read - 1, first);
      bist_start_at(first + gap, start, first + BIST_CLEAR_CYCLES);
      bist_watch(start, section);
    end
  endtask

  // A stuck bit in each macro in turn. Restarts swept over the read that
  // finds it, then one well after that read, each clear mbist_fail, and the
  // restarted run raises it again on that read and ends with it at 1. A
  // stuck 1 is found by element 1 and a stuck 0 by element 2.
  task automatic test_bist_restart_fault();
    longint start;
    longint at;
    checks++;
    if (prach_tb_memory::models != 7)
      fail($sformatf("%0d memory models found in the partition, expected 7", prach_tb_memory::models));
    for (int m = 0; m < 7; m++) begin
      bit one   = $urandom % 2;
      int word  = $urandom % BIST_MACRO_WORDS[m];
      int found = bist_operation(m, one ? 1 : 2, word);
      bist_fault(m, one, word, $urandom % BIST_MACRO_BITS[m]);
      wait_cycles(2);
      for (int offset = -1; offset <= 4; offset++) begin
        section = $sformatf("stuck %0b in macro %0d word %0d, restart %0d cycles after its read", one, m, word, offset);
        bist_start(start);
        bist_start_at(start + BIST_FIRST_OPERATION + found + offset - 1, start);
        bist_watch(start, section, 1'b1, start + BIST_FIRST_OPERATION + found + BIST_FAIL_LATENCY);
      end
      section = $sformatf("stuck %0b in macro %0d word %0d, restart after mbist_fail", one, m, word);
      bist_start(start);
      at = start + BIST_FIRST_OPERATION + found + 10 + $urandom % (BIST_LAST_OPERATION - found - 10);
      wait_until(at);
      check_equal("mbist_fail of the first run before the restart", mbist_fail, 1'b1);
      bist_start_at(at, start);
      bist_watch(start, section, 1'b1, start + BIST_FIRST_OPERATION + found + BIST_FAIL_LATENCY);
    end
    bist_fault(-1);
    wait_cycles(2);
    section = "bist after the faults";
    bist_start(start);
    bist_watch(start, section);
  endtask

  // A partition reset, which is how isolation reaches the partition, in the
  // cycle of a restart and up to five cycles after it, the restart as a read
  // of 1 is decoded. BIST stays stopped with mbist_done and mbist_fail at 0
  // until the next start, which runs clean.
  task automatic test_bist_restart_reset();
    longint start;
    longint stopped;
    bit     moved;
    for (int delay = 0; delay <= 5; delay++) begin
      int m    = 1 + $urandom % 6;
      int read = bist_random_read(m, 1'b1);
      section = $sformatf("reset %0d cycles after a restart at read %0d of macro %0d", delay, read, m);
      bist_start(start);
      wait_until(start + BIST_FIRST_OPERATION + read - 1);
      if (delay == 0)
        rst_n = 1'b0;
      bist_start(start);
      wait_cycles(delay > 0 ? delay - 1 : 0);
      partition_reset(PARTITION_RESET);
      stopped = cycle;
      moved   = 1'b0;
      while (cycle < stopped + BIST_DONE_CYCLES + 100) begin
        if ((mbist_done !== 1'b0 || mbist_fail !== 1'b0) && !moved) begin
          moved = 1'b1;
          fail($sformatf("mbist_done %0b, mbist_fail %0b after the reset without a start", mbist_done, mbist_fail));
        end
        @(negedge clk);
      end
      checks++;
      section = $sformatf("start after reset %0d", delay);
      bist_start(start);
      bist_watch(start, section);
    end
  endtask

  // ==========================================================================
  // Memory BIST restarts, further cases
  // ==========================================================================
  // Word that operation i of element e addresses in macro m
  function automatic int bist_word(int m, int e, int i);
    return (e == 3 || e == 4) ? BIST_MACRO_WORDS[m] - 1 - i : i;
  endfunction

  // Advance to cycle stop with mbist_done and mbist_fail checked at 0 from
  // cycle clear_from on
  task automatic bist_clear_until(longint stop, longint clear_from);
    bit raised = 1'b0;
    checks++;
    while (cycle < stop) begin
      if (cycle >= clear_from && (mbist_done !== 1'b0 || mbist_fail !== 1'b0) && !raised) begin
        raised = 1'b1;
        fail($sformatf("mbist_done %0b, mbist_fail %0b %0d cycles after the start",
                       mbist_done, mbist_fail, cycle - clear_from + BIST_CLEAR_CYCLES));
      end
      @(negedge clk);
    end
  endtask

  // Starts held high for 2 to 5 cycles and for 40, the last cycle placed
  // on a read of 1 in each macro. Every cycle of a held start is a start
  // during BIST, so the run counts from the last one.
  task automatic test_bist_restart_held();
    longint start;
    longint first;
    int     lengths [5] = '{2, 3, 4, 5, 40};
    for (int m = 0; m < 7; m++)
      foreach (lengths[l]) begin
        int read   = bist_random_read(m, 1'b1);
        int offset = $urandom % 4;
        section = $sformatf("start held %0d cycles, last %0d cycles after read %0d of macro %0d is decoded",
                            lengths[l], offset, read, m);
        bist_start(start);
        wait_until(start + BIST_FIRST_OPERATION + read + offset - lengths[l]);
        first       = cycle;
        mbist_start = 1'b1;
        bist_clear_until(first + lengths[l], first + BIST_CLEAR_CYCLES);
        mbist_start = 1'b0;
        bist_watch(first + lengths[l] - 1, section);
      end
  endtask

  // Fault removed at a planned cycle while a task follows the run
  longint fault_off_at = -1;

  always @(negedge clk)
    if (cycle == fault_off_at)
      bist_fault(-1);

  // A stuck bit switched on for one read of the running BIST only, the
  // restart swept over that read's check and the fault removed 8 cycles
  // after it. The restarted run must end clean. Without a restart the read
  // must raise mbist_fail, which shows that the fault reaches the check.
  task automatic test_bist_restart_leak();
    longint start;
    longint decoded;
    checks++;
    if (prach_tb_memory::models != 7)
      fail($sformatf("%0d memory models found in the partition, expected 7", prach_tb_memory::models));
    for (int m = 0; m < 7; m++)
      for (int r = 0; r < 3; r++) begin
        int  e     = r == 2 ? 5 : 1 + r + 2 * ($urandom % 2);
        int  i     = r == 2 ? BIST_MACRO_WORDS[m] - 1 : $urandom % BIST_MACRO_WORDS[m];
        int  read  = bist_operation(m, e, i);
        int  word  = bist_word(m, e, i);
        bit  value = e == 2 || e == 4;
        int  index = $urandom % BIST_MACRO_BITS[m];
        for (int offset = -1; offset <= 6; offset++) begin
          section = offset == 6 ?
              $sformatf("stuck %0b at macro %0d word %0d for read %0d, no restart", !value, m, word, read) :
              $sformatf("stuck %0b at macro %0d word %0d for read %0d, restart %0d cycles after it",
                        !value, m, word, read, offset);
          bist_start(start);
          decoded = start + BIST_FIRST_OPERATION + read;
          wait_until(decoded - 3);
          bist_fault(m, !value, word, index);
          fault_off_at = decoded + 8;
          if (offset == 6) begin
            bist_watch(start, section, 1'b1, decoded + BIST_FAIL_LATENCY);
          end else begin
            bist_start_at(decoded + offset - 1, start);
            bist_watch(start, section);
          end
        end
      end
  endtask

  // A coupling fault in each macro in turn, restarts swept over the read
  // that finds it and one after mbist_fail has reached the pin. A victim
  // below its aggressor is found by element 2, one above by element 4.
  task automatic test_bist_restart_coupling();
    longint start;
    longint at;
    for (int m = 0; m < 7; m++) begin
      int aggressor = $urandom % BIST_MACRO_WORDS[m];
      int victim    = (aggressor + 1 + $urandom % (BIST_MACRO_WORDS[m] - 1)) % BIST_MACRO_WORDS[m];
      int found     = victim < aggressor ? bist_operation(m, 2, victim) :
                                           bist_operation(m, 4, BIST_MACRO_WORDS[m] - 1 - victim);
      prach_tb_memory::kind[0]      = prach_tb_memory::FAULT_COUPLING;
      prach_tb_memory::macro[0]     = BIST_MACRO_NAMES[m];
      prach_tb_memory::word[0]      = aggressor;
      prach_tb_memory::victim[0]    = victim;
      prach_tb_memory::bit_index[0] = $urandom % BIST_MACRO_BITS[m];
      prach_tb_memory::setting++;
      wait_cycles(2);
      section = $sformatf("coupling %0d to %0d in macro %0d, no restart", aggressor, victim, m);
      bist_start(start);
      bist_watch(start, section, 1'b1, start + BIST_FIRST_OPERATION + found + BIST_FAIL_LATENCY);
      for (int offset = -1; offset <= 4; offset++) begin
        section = $sformatf("coupling %0d to %0d in macro %0d, restart %0d cycles after its read",
                            aggressor, victim, m, offset);
        bist_start(start);
        bist_start_at(start + BIST_FIRST_OPERATION + found + offset - 1, start);
        bist_watch(start, section, 1'b1, start + BIST_FIRST_OPERATION + found + BIST_FAIL_LATENCY);
      end
      section = $sformatf("coupling %0d to %0d in macro %0d, restart after mbist_fail", aggressor, victim, m);
      bist_start(start);
      at = start + BIST_FIRST_OPERATION + found + 10 + $urandom % (BIST_LAST_OPERATION - found - 10);
      wait_until(at);
      check_equal("mbist_fail of the first run before the restart", mbist_fail, 1'b1);
      bist_start_at(at, start);
      bist_watch(start, section, 1'b1, start + BIST_FIRST_OPERATION + found + BIST_FAIL_LATENCY);
    end
    bist_fault(-1);
    wait_cycles(2);
    section = "bist after the coupling faults";
    bist_start(start);
    bist_watch(start, section);
  endtask

  // Starts around the end of a run, at the pin from 8 cycles before
  // mbist_done rises to 3 cycles after. The earlier ones meet the last reads
  // and the drain, the later ones an idle controller with done at 1.
  task automatic test_bist_restart_done();
    longint start;
    for (int delta = -8; delta <= 3; delta++) begin
      section = $sformatf("start %0d cycles from mbist_done", delta);
      bist_start(start);
      bist_start_at(start + BIST_DONE_CYCLES + delta, start);
      bist_watch(start, section);
    end
  endtask

  // A restart at every operation of the run and at each drain cycle, one in
  // sweep_stride of them from the phase on, the seed modulo the stride
  // unless sweep_phase is given. Seeds 1 to 3 at stride 3 cover the run,
  // about 5 minutes and 56,000 us simulated each.
  task automatic test_bist_restart_sweep();
    longint start;
    int     stride = 3;
    int     phase  = 0;
    void'($value$plusargs("sweep_stride=%d", stride));
    void'($value$plusargs("seed=%d", phase));
    phase = phase % stride;
    void'($value$plusargs("sweep_phase=%d", phase));
    for (int k = phase; k <= BIST_LAST_OPERATION + 8; k += stride) begin
      section = $sformatf("restart as operation %0d is decoded", k);
      bist_start(start);
      bist_start_at(start + BIST_FIRST_OPERATION + k - 1, start);
      bist_watch(start, section);
    end
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    read_run_arguments("framing");
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(16);
    monitor_on  = 1'b1;
    next_buffer = $urandom % 2;
    beat_gap_percent = test_name == "reset" ? 0 : 20;

    case (test_name)
      "framing":               test_framing();
      "reset":                 test_reset();
      "bist":                  test_bist();
      "bist_restart":          test_bist_restart();
      "bist_restart_element":  test_bist_restart_element();
      "bist_restart_check":    test_bist_restart_check();
      "bist_restart_twice":    test_bist_restart_twice();
      "bist_restart_fault":    test_bist_restart_fault();
      "bist_restart_reset":    test_bist_restart_reset();
      "bist_restart_held":     test_bist_restart_held();
      "bist_restart_leak":     test_bist_restart_leak();
      "bist_restart_coupling": test_bist_restart_coupling();
      "bist_restart_done":     test_bist_restart_done();
      "bist_restart_sweep":    test_bist_restart_sweep();
      default:                 fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule
