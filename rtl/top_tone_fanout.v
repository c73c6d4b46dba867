// ----------------------------------------------------------------------------
// top_tone_fanout.v  Tone port, buffer sequencing and occasion start
// ----------------------------------------------------------------------------
module top_tone_fanout (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         position_reset_n,

  input  wire [63:0]  s_tone_tdata,
  input  wire [4:0]   s_tone_tuser,
  input  wire         s_tone_tlast,
  input  wire         s_tone_tvalid,
  output wire         s_tone_tready,

  input  wire         run,
  input  wire         run_request,
  input  wire         partitions_on,
  input  wire         bist_start,
  input  wire         bist_busy,
  input  wire [1:0]   summaries_pending,

  input  wire [1:0]   committed_root_count,
  input  wire [31:0]  committed_root_index,
  input  wire [31:0]  committed_root_shift,
  input  wire [31:0]  committed_stream_enable,
  input  wire [7:0]   committed_window_length,
  input  wire [5:0]   committed_window_count,
  input  wire [63:0]  committed_threshold_factor,
  input  wire [7:0]   committed_generation,

  output wire [255:0] tone_data,
  output wire [7:0]   tone_stream,
  output wire [27:0]  tone_beat,
  output wire [3:0]   tone_last,
  output wire [7:0]   tone_valid,
  output wire [3:0]   tone_buffer,
  output wire [3:0]   occ_start,
  output wire [3:0]   occ_buffer,
  output wire [3:0]   occ_parity,
  output wire [7:0]   cfg_root_count,
  output wire [127:0] cfg_root_index,
  output wire [127:0] cfg_root_shift,
  output wire [31:0]  cfg_stream_enable,

  output wire         noise_valid,
  output wire         noise_buffer,
  output wire [63:0]  noise_data,
  output wire [1:0]   noise_clear,

  output wire         issue_valid,
  output wire         issue_buffer,
  output wire [6:0]   issue_number,
  output wire [7:0]   issue_generation,
  output wire [7:0]   issue_window_length,
  output wire [5:0]   issue_window_count,
  output wire [63:0]  issue_threshold_factor,
  output wire [31:0]  issue_framing_error,

  output wire         tone_draining,
  output wire         occasion_active,
  output wire         tone_buffers_empty,
  output wire [31:0]  framing_error_set,
  output wire [15:0]  occasion_count,
  output wire [15:0]  disabled_beats
);

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------
  // The last beat and occ_start pass the same three broadcast stages, so
  // WRITE_DELAY covers the partition's pin-to-write latency and the noise
  // pipeline: occ_start reaches a partition only after the last beat of its
  // buffer has been written and the noise sum has settled. FREE_DELAY moves
  // the top's buffer release past the partition's own release at the end of
  // the last readout slot, whose counter runs four cycles behind the top's.
  localparam [4:0] WRITE_DELAY = 5'd8;
  localparam [7:0] FREE_DELAY  = 8'd32;
  localparam [6:0] LAST_BEAT   = 7'd69;

  localparam [1:0] BUFFER_FREE     = 2'd0;
  localparam [1:0] BUFFER_OPEN     = 2'd1;
  localparam [1:0] BUFFER_COMPLETE = 2'd2;
  localparam [1:0] BUFFER_BUSY     = 2'd3;

  // --------------------------------------------------------------------------
  // Port state
  // --------------------------------------------------------------------------
  wire bist_hold = bist_start | bist_busy;
  wire port_open = run_request & partitions_on & ~bist_hold & reset_n;

  // --------------------------------------------------------------------------
  // Input register and skid register
  // --------------------------------------------------------------------------
  reg         ready;
  reg         hold_valid;
  reg  [63:0] hold_data;
  reg  [31:0] hold_stream;
  reg  [4:0]  hold_id;
  reg         hold_last;
  reg         skid_valid;
  reg  [63:0] skid_data;
  reg  [4:0]  skid_id;
  reg         skid_last;

  // Ready is also gated by the isolation state and by the synchronized core
  // reset, both registers, so that the port closes just after the edge at
  // which the clamps close or the reset asserts. A beat taken at that edge
  // is held through the reset, and one counts as accepted exactly when the
  // source sees it taken.
  wire        port_ready      = ready & partitions_on & reset_n;
  wire        accept_in       = s_tone_tvalid & port_ready;
  wire [4:0]  load_id         = skid_valid ? skid_id : s_tone_tuser;
  wire        advance;
  wire        hold_load       = advance | ~hold_valid;
  wire        skid_valid_next = hold_load ? (skid_valid & accept_in) : (skid_valid | accept_in);

  always @(posedge clk) begin
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= port_open & ~skid_valid_next;
  end

  // The held and skid beats belong to the stream positions, so a core reset
  // keeps them, and they are taken once the port reopens.
  always @(posedge clk) begin
    if (!position_reset_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (hold_load)
        hold_valid <= skid_valid | accept_in;
    end
  end

  always @(posedge clk) begin
    if (hold_load) begin
      hold_data   <= skid_valid ? skid_data : s_tone_tdata;
      hold_stream <= 32'd1 << load_id;
      hold_id     <= load_id;
      hold_last   <= skid_valid ? skid_last : s_tone_tlast;
    end
    if (accept_in & (skid_valid | ~hold_load)) begin
      skid_data   <= s_tone_tdata;
      skid_id     <= s_tone_tuser;
      skid_last   <= s_tone_tlast;
    end
  end

  // Port gate
  // A kit cell, so that synthesis keeps the pin's gate apart from accept_in.
  // A shared gate also drives the skid and hold enables, and the buffers of
  // that net then lie on the path from the core reset to the pin.
  AND3x2_ASAP7_75t_R u_ready_gate (
    .A (ready),
    .B (partitions_on),
    .C (reset_n),
    .Y (s_tone_tready)
  );

  // --------------------------------------------------------------------------
  // Stream and buffer state
  // --------------------------------------------------------------------------
  wire [223:0] beat_count;
  wire [31:0]  first_beat;
  wire [31:0]  final_beat;
  wire [31:0]  draining;
  wire [31:0]  writing;
  wire [31:0]  target;
  reg  [31:0] done_a;
  reg  [31:0] done_b;
  reg  [31:0] framing_a;
  reg  [31:0] framing_b;
  reg  [1:0]  state_a;
  reg  [1:0]  state_b;
  reg  [4:0]  age_a;
  reg  [4:0]  age_b;
  reg  [2:0]  tag_a;
  reg  [2:0]  tag_b;
  reg         open_pointer;
  reg         issue_pointer;
  reg  [2:0]  latest;
  reg  [2:0]  frontier;
  reg         reserved;
  wire [95:0] occasion;

  reg  [31:0] latched_enable_a;
  reg  [31:0] latched_enable_b;

  // --------------------------------------------------------------------------
  // Held beat lookup
  // --------------------------------------------------------------------------
  reg  [6:0]  held_count;
  reg  [2:0]  held_occasion;

  always @(*) begin : held_lookup
    integer stream;
    held_count    = 7'd0;
    held_occasion = 3'd0;
    for (stream = 0; stream < 32; stream = stream + 1) begin
      held_count    = held_count    | (beat_count[7*stream+:7] & {7{hold_stream[stream]}});
      held_occasion = held_occasion | (occasion[3*stream+:3]   & {3{hold_stream[stream]}});
    end
  end

  wire        held_draining    = |(hold_stream & draining);
  wire        held_writing     = |(hold_stream & writing);
  wire        held_target      = |(hold_stream & target);
  wire        held_committed   = |(hold_stream & committed_stream_enable);
  wire        held_enabled_a   = |(hold_stream & latched_enable_a);
  wire        held_enabled_b   = |(hold_stream & latched_enable_b);

  wire        beat_first = |(hold_stream & first_beat);
  wire        beat_final = |(hold_stream & final_beat);
  wire        stream_end = hold_last | beat_final;
  wire        beat_error = hold_last ^ beat_final;

  // --------------------------------------------------------------------------
  // Target choice at a stream's first beat
  // --------------------------------------------------------------------------
  // Occasions are numbered modulo 8 in each stream, and the source keeps every
  // stream within one occasion of every other, so all numbers compared here
  // lie within three of each other. A first beat joins the open buffer that
  // holds its occasion. Otherwise the occasion is new if it is not behind the
  // frontier, the next occasion to open, and a stream that the committed set
  // enables opens it.
  wire [2:0]  held_lead      = held_occasion - frontier;
  wire [2:0]  held_previous  = held_occasion - 3'd1;
  wire        open_a         = state_a == BUFFER_OPEN;
  wire        open_b         = state_b == BUFFER_OPEN;
  wire        hit_a          = open_a & (tag_a == held_occasion);
  wire        hit_b          = open_b & (tag_b == held_occasion);
  wire        hit            = hit_a | hit_b;
  wire        hit_latched    = hit_b ? held_enabled_b : held_enabled_a;
  wire        behind         = held_lead[2];
  wire        lead_zero      = held_lead == 3'd0;
  wire        lead_one       = held_lead == 3'd1;
  wire        lead_far       = ~held_lead[2] & held_lead[1];
  wire [1:0]  open_state     = open_pointer ? state_b : state_a;
  wire        both_free      = (state_a == BUFFER_FREE) & (state_b == BUFFER_FREE);

  // A stream that has begun or passed an occasion is left out of the enables
  // latched for it, so that a stream enabled while it runs ahead joins at its
  // next occasion.
  reg  [31:0] passed_held;
  reg  [31:0] waiting_previous;
  reg  [31:0] waiting_frontier;

  always @(*) begin : stream_compare
    integer   stream;
    reg [2:0] lead;
    for (stream = 0; stream < 32; stream = stream + 1) begin
      lead                     = occasion[3*stream+:3] - held_occasion;
      passed_held[stream]      = (~lead[2] & (lead != 3'd0)) | ((lead == 3'd0) & ~first_beat[stream]);
      waiting_previous[stream] = (occasion[3*stream+:3] == held_previous) & first_beat[stream] & ~draining[stream];
      waiting_frontier[stream] = (occasion[3*stream+:3] == frontier)      & first_beat[stream] & ~draining[stream];
    end
  end

  // An enabled stream one occasion ahead of the frontier, while another
  // enabled stream has still to begin the frontier occasion, opens the second
  // buffer and reserves the first for that occasion. The buffers then open
  // out of time order but in occasion order, which the issue order follows.
  wire        waiting        = |(waiting_previous & committed_stream_enable);
  wire        frontier_owed  = |(waiting_frontier & committed_stream_enable);

  reg         start_target;
  reg         start_writes;
  reg         start_opens;
  reg         start_blocked;
  reg         start_reserves;
  reg         start_fills;

  always @(*) begin
    start_target   = open_pointer;
    start_writes   = 1'b0;
    start_opens    = 1'b0;
    start_blocked  = 1'b0;
    start_reserves = 1'b0;
    start_fills    = 1'b0;
    if (hit) begin
      start_target = hit_b;
      start_writes = hit_latched;
    end else if (behind | ~held_committed) begin
      start_writes = 1'b0;
    end else if (reserved) begin
      // Frontier occasion into the reserved buffer, the one after it opened
      if (lead_zero) begin
        start_writes = 1'b1;
        start_opens  = 1'b1;
        start_fills  = 1'b1;
      end else if (~lead_one) begin
        start_blocked = 1'b1;
      end
    end else if (~lead_zero & waiting) begin
      start_target   = ~open_pointer;
      start_blocked  = ~both_free;
      start_writes   = both_free;
      start_opens    = both_free;
      start_reserves = both_free;
    end else begin
      start_blocked = open_state != BUFFER_FREE;
      start_writes  = open_state == BUFFER_FREE;
      start_opens   = open_state == BUFFER_FREE;
    end
  end

  // The choice is registered and the first beat of a stream is taken one
  // cycle later, which keeps the lookup out of the ready and state-update
  // paths. Nothing else moves in that cycle: a buffer that is free or filling
  // with this stream enabled and not finished cannot change state meanwhile.
  reg         decided;
  reg         decided_target;
  reg         decided_writes;
  reg         decided_opens;
  reg         decided_blocked;
  reg         decided_reserves;
  reg         decided_fills;
  reg         decided_far;
  reg  [31:0] decided_enable;

  wire        deciding = hold_valid & port_open & beat_first & ~held_draining & ~decided;

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------
  wire        stall        = hold_valid & (~port_open | (~held_draining & beat_first & (~decided | decided_blocked)));
  wire        beat_taken   = hold_valid & ~stall;
  wire        beat_target  = beat_first ? decided_target : held_target;
  wire        beat_writes  = ~held_draining & (beat_first ? decided_writes : held_writing);
  wire        beat_write   = beat_taken & beat_writes;
  wire        beat_dropped = beat_taken & ~held_draining & ~beat_writes;
  wire [1:0]  target_state = beat_target ? state_b : state_a;
  wire        target_open  = (target_state == BUFFER_OPEN) | (beat_first & decided_opens);
  wire        mark_done    = beat_taken & stream_end & beat_writes & target_open;
  wire        mark_error   = beat_taken & stream_end & beat_error & beat_writes;
  wire        opens_a      = beat_taken & beat_first & ~held_draining & decided_opens & ~decided_target;
  wire        opens_b      = beat_taken & beat_first & ~held_draining & decided_opens & decided_target;

  always @(posedge clk) begin
    if (!reset_n)
      decided <= 1'b0;
    else
      decided <= deciding;
  end

  always @(posedge clk) begin
    decided_target   <= start_target;
    decided_writes   <= start_writes;
    decided_opens    <= start_opens;
    decided_blocked  <= start_blocked;
    decided_reserves <= start_reserves;
    decided_fills    <= start_fills;
    decided_far      <= lead_far & ~reserved & ~hit & ~start_opens;
    decided_enable   <= committed_stream_enable & ~passed_held;
  end

  assign advance = beat_taken;

  // --------------------------------------------------------------------------
  // Occasion sequencing signals
  // --------------------------------------------------------------------------
  reg         running;
  reg  [5:0]  slot;
  reg  [7:0]  slot_cycle;
  reg  [1:0]  running_root_count;
  reg         running_buffer;
  reg  [15:0] occasion_counter;

  wire [5:0]  last_slot     = running_root_count == 2'd0 ? 6'd12 :
                              running_root_count == 2'd1 ? 6'd25 :
                              running_root_count == 2'd2 ? 6'd38 : 6'd51;
  wire        occasion_end  = running & (slot == last_slot) & (slot_cycle == 8'd255);
  wire        buffer_free   = running & (slot == last_slot) & (slot_cycle == FREE_DELAY);

  wire        complete_a = (state_a == BUFFER_OPEN) & (&(done_a | ~latched_enable_a));
  wire        complete_b = (state_b == BUFFER_OPEN) & (&(done_b | ~latched_enable_b));
  wire        ready_a    = (state_a == BUFFER_COMPLETE) & (age_a == WRITE_DELAY);
  wire        ready_b    = (state_b == BUFFER_COMPLETE) & (age_b == WRITE_DELAY);
  wire        issue_ready = issue_pointer ? ready_b : ready_a;
  wire        issue = run & port_open & issue_ready & (~running | occasion_end) & (summaries_pending < 2'd2);

  wire        free_a = buffer_free & ~running_buffer;
  wire        free_b = buffer_free & running_buffer;

  // --------------------------------------------------------------------------
  // Stream positions
  // --------------------------------------------------------------------------
  // The fronthaul source is not reset with rst_n and goes on with the
  // occasion it was sending, so the positions are cleared only when both
  // synchronized resets are asserted together, as at power-up. Either reset
  // alone keeps them, and no beat is accepted while the core reset is
  // asserted.
  //
  // A core reset or an isolation tears every occasion still filling. Each
  // stream then discards every occasion up to the latest that any stream has
  // begun, counted from its own occasion number, and all streams rejoin at
  // the first occasion that no stream had begun.
  wire        torn   = ~reset_n | ~partitions_on;

  genvar stream;
  generate
    for (stream = 0; stream < 32; stream = stream + 1) begin : g_stream
      reg  [6:0] count;
      reg        start;
      reg        ending;
      reg  [1:0] discard;
      reg  [2:0] number;
      reg        write;
      reg        buffer;

      wire       taken   = beat_taken & hold_stream[stream];
      wire [2:0] owed    = latest + 3'd1 - number;

      always @(posedge clk) begin
        if (!position_reset_n) begin
          count   <= 7'd0;
          start   <= 1'b1;
          ending  <= 1'b0;
          discard <= 2'd0;
          number  <= 3'd0;
        end else if (taken) begin
          count  <= stream_end ? 7'd0 : held_count + 7'd1;
          start  <= stream_end;
          ending <= ~stream_end & (held_count == LAST_BEAT - 7'd1);
          if (stream_end)
            number <= number + 3'd1;
          if (stream_end & (discard != 2'd0))
            discard <= discard - 2'd1;
        end else if (torn) begin
          discard <= owed[2] ? 2'd3 : owed[1:0];
        end
      end

      always @(posedge clk) begin
        if (!reset_n || !partitions_on)
          write <= 1'b0;
        else if (taken & beat_first)
          write <= decided_writes & ~held_draining;
      end

      always @(posedge clk) begin
        if (!reset_n)
          buffer <= 1'b0;
        else if (taken & beat_first)
          buffer <= decided_target;
      end

      assign beat_count[7*stream+:7] = count;
      assign occasion[3*stream+:3]   = number;
      assign first_beat[stream]      = start;
      assign final_beat[stream]      = ending;
      assign draining[stream]        = discard != 2'd0;
      assign writing[stream]         = write;
      assign target[stream]          = buffer;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Occasion frontier
  // --------------------------------------------------------------------------
  // latest is the newest occasion that any stream has begun, frontier the
  // next occasion to open. Like the positions they survive a core reset
  // alone, and a tear moves the frontier past every begun occasion.
  wire        first_taken   = beat_taken & beat_first;
  wire [2:0]  latest_lead   = held_occasion - latest;
  wire        skip_reserved = reserved & ~frontier_owed & ~decided;

  always @(posedge clk) begin
    if (!position_reset_n) begin
      latest   <= 3'd7;
      frontier <= 3'd0;
      reserved <= 1'b0;
    end else if (torn) begin
      frontier <= latest + 3'd1;
      reserved <= 1'b0;
    end else begin
      if (first_taken & ~latest_lead[2] & (latest_lead != 3'd0))
        latest <= held_occasion;
      // Reserved occasion not begun by any enabled stream: skip it
      if (skip_reserved) begin
        frontier <= frontier + 3'd2;
        reserved <= 1'b0;
      end
      if (first_taken & ~held_draining & decided_opens) begin
        if (decided_reserves) begin
          frontier <= held_occasion - 3'd1;
          reserved <= 1'b1;
        end else if (decided_fills) begin
          frontier <= frontier + 3'd2;
          reserved <= 1'b0;
        end else begin
          frontier <= held_occasion + 3'd1;
        end
      end
      // Frontier two behind: every stream has ended the occasion before
      if (first_taken & ~held_draining & decided_far)
        frontier <= held_occasion - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer state update
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!reset_n || !partitions_on) begin
      state_a       <= BUFFER_FREE;
      state_b       <= BUFFER_FREE;
      done_a        <= 32'd0;
      done_b        <= 32'd0;
      framing_a     <= 32'd0;
      framing_b     <= 32'd0;
      age_a         <= 5'd0;
      age_b         <= 5'd0;
      open_pointer  <= 1'b0;
      issue_pointer <= 1'b0;
    end else begin
      if (mark_done & ~beat_target)
        done_a <= done_a | hold_stream;
      if (mark_done & beat_target)
        done_b <= done_b | hold_stream;
      if (complete_a)
        done_a <= 32'd0;
      if (complete_b)
        done_b <= 32'd0;

      if (opens_a)
        framing_a <= 32'd0;
      if (opens_b)
        framing_b <= 32'd0;
      if (mark_error & target_open & ~held_draining & ~beat_target)
        framing_a <= (opens_a ? 32'd0 : framing_a) | hold_stream;
      if (mark_error & target_open & ~held_draining & beat_target)
        framing_b <= (opens_b ? 32'd0 : framing_b) | hold_stream;

      if (opens_a)
        state_a <= BUFFER_OPEN;
      if (complete_a)
        state_a <= BUFFER_COMPLETE;
      if (issue & ~issue_pointer)
        state_a <= BUFFER_BUSY;
      if (free_a)
        state_a <= BUFFER_FREE;
      if (opens_b)
        state_b <= BUFFER_OPEN;
      if (complete_b)
        state_b <= BUFFER_COMPLETE;
      if (issue & issue_pointer)
        state_b <= BUFFER_BUSY;
      if (free_b)
        state_b <= BUFFER_FREE;

      if (state_a != BUFFER_COMPLETE)
        age_a <= 5'd0;
      else if (age_a != WRITE_DELAY)
        age_a <= age_a + 5'd1;
      if (state_b != BUFFER_COMPLETE)
        age_b <= 5'd0;
      else if (age_b != WRITE_DELAY)
        age_b <= age_b + 5'd1;

      if (opens_a | opens_b)
        open_pointer <= open_pointer ^ ~(decided_reserves | decided_fills);
      if (opens_a)
        tag_a <= held_occasion;
      if (opens_b)
        tag_b <= held_occasion;
      // A skipped reservation passes its buffer in the issue order
      if (issue | skip_reserved)
        issue_pointer <= ~issue_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Stream enables latched when a buffer opens
  // --------------------------------------------------------------------------
  // The mask is the one the opening beat was decided on; the rest of the
  // committed set is taken at occ_start.
  always @(posedge clk) begin
    if (opens_a)
      latched_enable_a <= decided_enable;
    if (opens_b)
      latched_enable_b <= decided_enable;
  end

  // --------------------------------------------------------------------------
  // Occasion counter
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!reset_n || !partitions_on) begin
      running    <= 1'b0;
      slot       <= 6'd0;
      slot_cycle <= 8'd0;
    end else if (issue) begin
      running    <= 1'b1;
      slot       <= 6'd0;
      slot_cycle <= 8'd0;
    end else if (occasion_end) begin
      running    <= 1'b0;
    end else if (running) begin
      slot_cycle <= slot_cycle + 8'd1;
      if (slot_cycle == 8'd255)
        slot <= slot + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      running_root_count <= committed_root_count;
      running_buffer     <= issue_pointer;
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      occasion_counter <= 16'd0;
    else if (issue)
      occasion_counter <= occasion_counter + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Broadcast stage 1 (spine centre)
  // --------------------------------------------------------------------------
  reg         beat_valid_1;
  reg  [7:0]  beat_partition_1;
  reg  [63:0] beat_data_1;
  reg  [1:0]  beat_stream_1;
  reg  [6:0]  beat_index_1;
  reg         beat_last_1;
  reg         beat_buffer_1;

  always @(posedge clk) begin
    if (!reset_n)
      beat_valid_1 <= 1'b0;
    else
      beat_valid_1 <= beat_write & partitions_on;
  end

  // Tone 139 sits in the upper half of beat 69 and is zeroed here.
  always @(posedge clk) begin
    beat_partition_1 <= 8'd1 << hold_id[4:2];
    beat_data_1      <= {hold_data[63:32] & {32{~beat_final}}, hold_data[31:0]};
    beat_stream_1    <= hold_id[1:0];
    beat_index_1     <= held_count;
    beat_last_1      <= stream_end;
    beat_buffer_1    <= beat_target;
  end

  // --------------------------------------------------------------------------
  // Occasion stage 1 (spine centre)
  // --------------------------------------------------------------------------
  reg         start_1;
  reg         buffer_1;
  reg         parity_1;
  reg  [1:0]  root_count_1;
  reg  [31:0] root_index_1;
  reg  [31:0] root_shift_1;
  reg  [31:0] stream_enable_1;

  always @(posedge clk) begin
    if (!reset_n)
      start_1 <= 1'b0;
    else
      start_1 <= issue;
  end

  // The issued buffer is complete, so its enable mask, latched when it
  // opened, holds until the buffer is freed.
  always @(posedge clk) begin
    if (issue) begin
      buffer_1        <= issue_pointer;
      parity_1        <= occasion_counter[0];
      root_count_1    <= committed_root_count;
      root_index_1    <= committed_root_index;
      root_shift_1    <= committed_root_shift;
      stream_enable_1 <= issue_pointer ? latched_enable_b : latched_enable_a;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 (spine, west and east halves)
  // --------------------------------------------------------------------------
  // The west copy of the beat feeds the column copies 0 and 1, the east copy
  // the column copies 2 and 3. The configuration changes once an occasion and
  // has one copy. Synthesis merges registers that have the same inputs, which
  // would leave one copy of the beat driving the whole spine, so every block
  // of copies below carries keep.
  reg  [63:0] half_data   [0:1];
  reg  [1:0]  half_stream [0:1];
  reg  [6:0]  half_beat   [0:1];
  reg         half_last   [0:1];
  reg         half_buffer [0:1];
  reg  [7:0]  partition_valid;
  reg         start_2;
  reg         buffer_2;
  reg         parity_2;
  reg  [1:0]  root_count_2;
  reg  [31:0] root_index_2;
  reg  [31:0] root_shift_2;
  reg  [31:0] stream_enable_2;

  always @(posedge clk) begin
    if (!reset_n) begin
      partition_valid <= 8'd0;
      start_2         <= 1'b0;
    end else begin
      partition_valid <= beat_partition_1 & {8{beat_valid_1 & partitions_on}};
      start_2         <= start_1;
    end
  end

  (* keep *)
  always @(posedge clk) begin : half_copy
    integer half;
    for (half = 0; half < 2; half = half + 1) begin
      half_data[half]   <= beat_data_1;
      half_stream[half] <= beat_stream_1;
      half_beat[half]   <= beat_index_1;
      half_last[half]   <= beat_last_1;
      half_buffer[half] <= beat_buffer_1;
    end
  end

  // Stage 1 changes only at an issue, so stage 2 loads every cycle and
  // changes with start_2. An enable here would fan start_1 out to every
  // copy across the spine.
  always @(posedge clk) begin
    buffer_2        <= buffer_1;
    parity_2        <= parity_1;
    root_count_2    <= root_count_1;
    root_index_2    <= root_index_1;
    root_shift_2    <= root_shift_1;
    stream_enable_2 <= stream_enable_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3 (one copy beside each column)
  // --------------------------------------------------------------------------
  // Column c holds partitions c (lower row) and c + 4 (upper row), and its
  // copy alone drives their tone, occasion and configuration pins. Every
  // register of column c is named column_*[c]. Bit 0 of column_valid and the
  // low half of column_stream_enable belong to partition c, bit 1 and the
  // high half to partition c + 4.
  reg  [63:0] column_data            [0:3];
  reg  [1:0]  column_stream          [0:3];
  reg  [6:0]  column_beat            [0:3];
  reg         column_last            [0:3];
  reg         column_buffer          [0:3];
  reg  [1:0]  column_valid           [0:3];
  reg         column_start           [0:3];
  reg         column_occasion_buffer [0:3];
  reg         column_parity          [0:3];
  reg  [1:0]  column_root_count      [0:3];
  reg  [31:0] column_root_index      [0:3];
  reg  [31:0] column_root_shift      [0:3];
  reg  [7:0]  column_stream_enable   [0:3];

  (* keep *)
  always @(posedge clk) begin : column_control
    integer column;
    for (column = 0; column < 4; column = column + 1) begin
      if (!reset_n) begin
        column_valid[column] <= 2'd0;
        column_start[column] <= 1'b0;
      end else begin
        column_valid[column] <= {partition_valid[column + 4], partition_valid[column]} & {2{partitions_on}};
        column_start[column] <= start_2;
      end
    end
  end

  // The configuration copies load every cycle: stage 2 changes only in the
  // cycle of start_2, so each copy changes with its column_start.
  (* keep *)
  always @(posedge clk) begin : column_copy
    integer column;
    for (column = 0; column < 4; column = column + 1) begin
      column_data[column]            <= half_data[column / 2];
      column_stream[column]          <= half_stream[column / 2];
      column_beat[column]            <= half_beat[column / 2];
      column_last[column]            <= half_last[column / 2];
      column_buffer[column]          <= half_buffer[column / 2];
      column_occasion_buffer[column] <= buffer_2;
      column_parity[column]          <= parity_2;
      column_root_count[column]      <= root_count_2;
      column_root_index[column]      <= root_index_2;
      column_root_shift[column]      <= root_shift_2;
      column_stream_enable[column]   <= {stream_enable_2[4*column + 16 +: 4], stream_enable_2[4*column +: 4]};
    end
  end

  // --------------------------------------------------------------------------
  // Partition pins
  // --------------------------------------------------------------------------
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_column
      assign tone_data[64*index+63:64*index]          = column_data[index];
      assign tone_stream[2*index+1:2*index]           = column_stream[index];
      assign tone_beat[7*index+6:7*index]             = column_beat[index];
      assign tone_last[index]                         = column_last[index];
      assign tone_buffer[index]                       = column_buffer[index];
      assign tone_valid[index]                        = column_valid[index][0];
      assign tone_valid[index+4]                      = column_valid[index][1];
      assign occ_start[index]                         = column_start[index];
      assign occ_buffer[index]                        = column_occasion_buffer[index];
      assign occ_parity[index]                        = column_parity[index];
      assign cfg_root_count[2*index+1:2*index]        = column_root_count[index];
      assign cfg_root_index[32*index+31:32*index]     = column_root_index[index];
      assign cfg_root_shift[32*index+31:32*index]     = column_root_shift[index];
      assign cfg_stream_enable[4*index+3:4*index]     = column_stream_enable[index][3:0];
      assign cfg_stream_enable[4*index+19:4*index+16] = column_stream_enable[index][7:4];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Noise and occasion outputs
  // --------------------------------------------------------------------------
  // The context and the threshold multiplier take the occasion in its issue
  // cycle, straight from the committed set.
  assign noise_valid  = beat_valid_1;
  assign noise_buffer = beat_buffer_1;
  assign noise_data   = beat_data_1;
  assign noise_clear  = {free_b, free_a};

  assign issue_valid            = issue;
  assign issue_buffer           = issue_pointer;
  assign issue_number           = occasion_counter[6:0];
  assign issue_generation       = committed_generation;
  assign issue_window_length    = committed_window_length;
  assign issue_window_count     = committed_window_count;
  assign issue_threshold_factor = committed_threshold_factor;
  assign issue_framing_error    = issue_pointer ? framing_b : framing_a;

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------
  reg         active;
  reg         empty;
  reg         draining_any;
  reg  [31:0] framing_event;
  reg  [31:0] framing_stretch;
  reg         dropped;
  reg  [15:0] disabled_counter;

  wire        column_valid_any = |{column_valid[3], column_valid[2], column_valid[1], column_valid[0]};

  always @(posedge clk) begin
    if (!reset_n) begin
      active           <= 1'b0;
      empty            <= 1'b0;
      draining_any     <= 1'b0;
      framing_event    <= 32'd0;
      framing_stretch  <= 32'd0;
      dropped          <= 1'b0;
      disabled_counter <= 16'd0;
    end else begin
      active           <= running | issue | start_1 | (summaries_pending != 2'd0);
      draining_any     <= |(draining & committed_stream_enable);
      empty            <= (state_a == BUFFER_FREE) & (state_b == BUFFER_FREE) & ~hold_valid & ~skid_valid & ~beat_valid_1 & (partition_valid == 8'd0) & ~column_valid_any;
      framing_event    <= hold_stream & {32{mark_error}};
      framing_stretch  <= framing_event | (hold_stream & {32{mark_error}});
      dropped          <= beat_dropped;
      if (dropped & (disabled_counter != 16'hFFFF))
        disabled_counter <= disabled_counter + 16'd1;
    end
  end

  assign tone_draining      = draining_any;
  assign occasion_active    = active;
  assign tone_buffers_empty = empty;
  assign framing_error_set  = framing_stretch;
  assign occasion_count     = occasion_counter;
  assign disabled_beats     = disabled_counter;

endmodule
