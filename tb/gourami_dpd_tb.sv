// Gourami-DPD top-level testbench
`timescale 1ns / 1ps

module gourami_dpd_tb;

  // Sizes
  localparam int BLOCK_NEW = 224;
  localparam int BLOCK_CYCLES = 896;
  localparam int SAMPLE_WORDS = 98304;
  localparam int EXPECTED_WORDS = 131072;
  localparam int CONFIG_WORDS = 8192;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_BLOCKS = 368;
  localparam int MAX_PLANS = 16;
  localparam int MAX_CANDIDATES = 64;
  localparam int RING = 64;
  localparam int LOOKAHEAD = 4;
  localparam int MAX_ERRORS = 20;

  // Reset selections
  localparam int RESET_CORE = 1;
  localparam int RESET_FH = 2;
  localparam int RESET_DAC = 4;
  localparam int RESET_OBS = 8;
  localparam int RESET_ALL = 15;

  // Minimum reset lengths from the reset table
  localparam real CORE_RESET_NS = 98.0;
  localparam real FH_RESET_NS = 49.0;
  localparam real DAC_RESET_NS = 98.0;
  localparam real OBS_RESET_NS = 98.0;

  // Longest wait for fh_ready after a release (clk_core, clk_fh cycles), and
  // for dac_valid after a DAC reset (clk_core cycles)
  localparam int CORE_READY_CYCLES = 270;
  localparam int FH_READY_CYCLES = 6;
  localparam int DAC_RESUME_CYCLES = 1000;

  // Latency and throughput limits in clk_core cycles
  localparam int LATENCY_LIMIT = 2048;
  localparam int SPREAD_LIMIT = 4;

  // Checking plans. Each DAC segment (a run of dac_valid) follows a plan of
  // candidate tables: fixed candidates keep their place over the segment
  // from the plan's first block on, phase candidates (2 * phase + block
  // type) turn from block 0 to steady blocks, and block candidates are
  // chosen afresh in every block. A plan may also hold a reference table
  // that every sample must follow within a tolerance.
  localparam int PLAN_FIXED = 1;
  localparam int PLAN_PHASE = 2;
  localparam int PLAN_BLOCK = 3;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_fh = 1'b0;
  logic        clk_dac = 1'b0;
  logic        clk_obs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fh_n = 1'b1;
  logic        rst_dac_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        fh_valid = 1'b0;
  logic        fh_ready;
  logic [31:0] fh_data = 32'h0;
  logic        dac_valid;
  logic [15:0] dac_data;
  logic [13:0] adc_data = 14'h0;

  gourami_dpd dut (
    .clk_core   (clk_core),
    .clk_fh     (clk_fh),
    .clk_dac    (clk_dac),
    .clk_obs    (clk_obs),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_fh_n   (rst_fh_n),
    .rst_dac_n  (rst_dac_n),
    .rst_obs_n  (rst_obs_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fh_valid   (fh_valid),
    .fh_ready   (fh_ready),
    .fh_data    (fh_data),
    .dac_valid  (dac_valid),
    .dac_data   (dac_data),
    .adc_data   (adc_data)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period = 8.138;
  real         fh_period;
  real         dac_period;
  real         obs_period;
  real         fh_ppm = 0.0;
  real         obs_ppm = 0.0;
  real         core_start;
  real         fh_start;
  real         dac_start;
  real         obs_start;
  bit          clocks_go = 1'b0;
  bit          checking = 1'b0;
  bit          trace = 1'b0;
  real         obs_phase;

  // Pseudo-random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real uniform();
    return real'(next_random()) / 4294967296.0;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Error reporting
  int    errors = 0;
  string first_error = "";

  function automatic string now_text();
    return $sformatf("%11.1f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("%s ERROR %s", now_text(), message);
    if (errors >= MAX_ERRORS) begin
      $display("%s too many errors, stopping", now_text());
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("%s %s", now_text(), message);
  endtask

  // Case files
  logic [15:0] sample_mem [0:SAMPLE_WORDS-1];
  logic [15:0] expected_mem [0:EXPECTED_WORDS-1];
  logic [31:0] config_mem [0:CONFIG_WORDS-1];
  int          sample_base [0:15];
  int          sample_length [0:15];
  int          table_base [0:127];
  int          table_length [0:127];
  int          table_count = 0;
  int          list_base [0:15];
  int          list_length [0:15];
  int          list_count = 0;

  task automatic load_cases(input string name, input bit with_expected);
    int count;
    int base;
    $readmemh({"tests/cases/", name, "_samples.hex"}, sample_mem);
    $readmemh({"tests/cases/", name, "_config.hex"}, config_mem);

    // Index the sample vectors
    count = int'(sample_mem[0]);
    base = 1 + count;
    for (int i = 0; i < count; i++) begin
      sample_length[i] = int'(sample_mem[1 + i]);
      sample_base[i] = base;
      base += sample_length[i];
    end

    // Index the configuration lists
    list_count = int'(config_mem[0]);
    base = 1 + list_count;
    for (int i = 0; i < list_count; i++) begin
      list_length[i] = int'(config_mem[1 + i]);
      list_base[i] = base;
      base += 2 * list_length[i];
    end

    // Index the expected tables
    table_count = 0;
    if (with_expected) begin
      $readmemh({"tests/cases/", name, "_expected.hex"}, expected_mem);
      table_count = int'(expected_mem[0]);
      base = 1 + table_count;
      for (int i = 0; i < table_count; i++) begin
        table_length[i] = int'(expected_mem[1 + i]);
        table_base[i] = base;
        base += table_length[i];
      end
    end
    note($sformatf("loaded %s: %0d sample vectors, %0d configuration lists, %0d expected tables",
                   name, count, list_count, table_count));
  endtask

  function automatic int sample_at(input int vector, input int index);
    return int'($signed(sample_mem[sample_base[vector] + index][13:0]));
  endfunction

  function automatic int expected_at(input int table_number, input int offset);
    return int'($signed(expected_mem[table_base[table_number] + offset]));
  endfunction

  // A slot word holds the slot in bits 23:0 and, in bits 27:24, the core
  // cycles from its sample beat to the configuration beat (0 for the usual 4)
  function automatic logic [31:0] list_slot(input int list, input int entry);
    return {8'd0, config_mem[list_base[list] + 2 * entry][23:0]};
  endfunction

  function automatic int list_lead(input int list, input int entry);
    int lead;
    lead = int'(config_mem[list_base[list] + 2 * entry][27:24]);
    return lead == 0 ? 4 : lead;
  endfunction

  function automatic logic [31:0] list_beat(input int list, input int entry);
    return config_mem[list_base[list] + 2 * entry + 1];
  endfunction

  // Clocks
  initial begin : core_clock
    wait (clocks_go);
    #(core_start);
    forever begin
      clk_core = 1'b1;
      #(period / 2.0);
      clk_core = 1'b0;
      #(period / 2.0);
    end
  end

  // Count core cycles
  longint core_cycles = 0;
  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // Framer beat ring, filled by the stream source and emptied by the framer
  real         ring_nominal [0:RING-1];
  logic [31:0] ring_data [0:RING-1];
  int          ring_id [0:RING-1];
  int          ring_head = 0;
  int          ring_tail = 0;

  // Beats accepted at the framer port
  real acc_time [0:MAX_BEATS-1];
  bit  acc_done [0:MAX_BEATS-1];
  int  acc_first [0:MAX_BEATS-1];
  int  acc_second [0:MAX_BEATS-1];
  int  beats_pushed = 0;
  int  beats_accepted = 0;
  int  config_accepted = 0;
  real last_sample_accept = 0.0;
  real config_time [0:MAX_BEATS-1];
  event sample_accepted;

  // Framer state
  bit          current_valid = 1'b0;
  logic [31:0] current_data = 32'h0;
  int          current_id = -1;
  bit          flush_request = 1'b0;
  real         force_time = -1.0;
  real         ready_exempt_until = 0.0;
  int          first_access_count = 0;

  // Core edges since rst_fh_n or rst_core_n was asserted. The FIFO's framer
  // side is cleared by its core side's clear, which takes the assertion at the
  // second or third clk_core edge, so fh_ready may stay high until then and a
  // beat taken meanwhile is lost with the FIFO's contents.
  localparam int FH_CLEAR_EDGES = 3;
  int  fh_clear_limit = FH_CLEAR_EDGES;
  real fh_clear_start = 0.0;
  int  fh_clear_edges = 0;

  always @(negedge (rst_core_n & rst_fh_n)) begin
    fh_clear_start = $realtime;
    fh_clear_edges = 0;
  end

  always @(posedge clk_core)
    if (!(rst_core_n & rst_fh_n) && $realtime > fh_clear_start && fh_clear_edges < fh_clear_limit)
      fh_clear_edges++;

  task automatic ring_push(input real nominal, input logic [31:0] data, input int id);
    ring_nominal[ring_tail % RING] = nominal;
    ring_data[ring_tail % RING] = data;
    ring_id[ring_tail % RING] = id;
    ring_tail++;
  endtask

  // Framer clock and driver; samples the port 1 ps before each edge. A
  // requested phase shift lengthens one low phase, as when the framer's
  // recovered clock locks again.
  real fh_shift = 0.0;
  real fh_new_period = 0.0;

  initial begin : framer_clock
    real edge_time;
    real next_edge;
    bit  pre_valid;
    bit  pre_ready;
    bit  in_reset;
    bit  in_clear;
    int  k;
    wait (clocks_go);
    k = 0;
    forever begin
      edge_time = fh_start + real'(k) * fh_period;
      next_edge = edge_time + fh_period;
      #(edge_time - 0.001 - $realtime);
      pre_valid = fh_valid;
      pre_ready = fh_ready;
      in_reset = !rst_core_n || !rst_fh_n;
      in_clear = in_reset && fh_clear_edges >= fh_clear_limit;
      #(edge_time - $realtime);
      clk_fh = 1'b1;

      // Check the handshake at the port
      if (checking) begin
        if (in_clear && pre_ready)
          fail($sformatf("fh_ready high %0d clk_core edges after rst_fh_n or rst_core_n was asserted",
                         fh_clear_limit));
        if (pre_valid && !pre_ready && !in_reset && edge_time > ready_exempt_until)
          fail("fh_ready low in normal operation");
        if (force_time > 0.0 && force_time < edge_time && force_time >= edge_time - fh_period) begin
          first_access_count++;
          note($sformatf("first clk_fh edge after release: fh_valid %0b, fh_ready %0b, beat %s",
                         pre_valid, pre_ready, (pre_valid && pre_ready) ? "taken" : "refused"));
        end
      end

      // Take the accepted beat
      if (pre_valid && pre_ready) begin
        if (current_id >= 0) begin
          acc_time[current_id] = edge_time;
          acc_done[current_id] = 1'b1;
          acc_first[current_id] = int'($signed(current_data[13:0]));
          acc_second[current_id] = int'($signed(current_data[27:14]));
          last_sample_accept = edge_time;
          beats_accepted++;
          -> sample_accepted;
        end
        else begin
          if (config_accepted < MAX_BEATS)
            config_time[config_accepted] = edge_time;
          config_accepted++;
        end
        current_valid = 1'b0;
      end
      if (flush_request) begin
        current_valid = 1'b0;
        flush_request = 1'b0;
      end

      // Present the next beat at the first edge at or after its nominal time
      if (!current_valid && ring_head != ring_tail) begin
        if (ring_nominal[ring_head % RING] <= next_edge + 0.0005
            || (force_time >= edge_time && force_time < next_edge)) begin
          current_valid = 1'b1;
          current_data = ring_data[ring_head % RING];
          current_id = ring_id[ring_head % RING];
          ring_head++;
        end
      end
      #(0.1);
      fh_valid = current_valid;
      fh_data = current_valid ? current_data : next_random();
      #(edge_time + fh_period / 2.0 - $realtime);
      clk_fh = 1'b0;
      fh_start += fh_shift;
      fh_shift = 0.0;

      // Take a requested period from the next edge on
      if (fh_new_period > 0.0) begin
        fh_start = next_edge - real'(k + 1) * fh_new_period;
        fh_period = fh_new_period;
        fh_new_period = 0.0;
      end
      k++;
    end
  end

  // Stream source
  bit          feed_on = 1'b0;
  int          feed_vector;
  int          feed_start;
  int          feed_beats;
  int          feed_list;
  int          feed_slip;
  bit          feed_periodic;
  int          mute_from = -1;
  int          mute_to = -1;
  real         feed_t0;
  int          feed_next;
  int          feed_pointer;
  logic [31:0] inject_beats [0:15];
  int          inject_head = 0;
  int          inject_tail = 0;

  // Stream samples in [mute_from, mute_to) are sent as zero
  function automatic bit muted(input int index);
    return index >= mute_from && index < mute_to;
  endfunction

  function automatic real beat_time(input int j);
    int slot;
    slot = j;
    if (feed_slip >= 0 && j >= feed_slip)
      slot = j + 1;
    return feed_t0 + real'(slot) * 8.0 * period;
  endfunction

  always @(posedge clk_core) begin : stream_source
    int          index;
    int          x0;
    int          x1;
    real         nominal;
    logic [31:0] beat;
    while (feed_on && ring_tail - ring_head < LOOKAHEAD) begin
      if (feed_beats >= 0 && feed_next >= feed_beats) begin
        feed_on = 1'b0;
        break;
      end

      // Push one sample beat
      index = feed_start + 2 * feed_next;
      if (feed_periodic) begin
        x0 = sample_at(feed_vector, index % sample_length[feed_vector]);
        x1 = sample_at(feed_vector, (index + 1) % sample_length[feed_vector]);
      end
      else begin
        x0 = sample_at(feed_vector, index);
        x1 = sample_at(feed_vector, index + 1);
      end
      if (muted(index))
        x0 = 0;
      if (muted(index + 1))
        x1 = 0;
      beat = {4'b0000, x1[13:0], x0[13:0]};
      nominal = beat_time(feed_next);
      ring_push(nominal, beat, beats_pushed);
      beats_pushed++;

      // Push the configuration beat that follows it
      if (feed_list >= 0 && feed_pointer < list_length[feed_list]
          && int'(list_slot(feed_list, feed_pointer)) == feed_next + 1) begin
        ring_push(nominal + real'(list_lead(feed_list, feed_pointer)) * period,
                  list_beat(feed_list, feed_pointer), -1);
        feed_pointer++;
      end
      else if (inject_head != inject_tail) begin
        ring_push(nominal + 4.0 * period, inject_beats[inject_head % 16], -1);
        inject_head++;
      end
      feed_next++;
    end
  end

  // Start a stream and return the id of its first sample beat
  task automatic start_stream(input int vector, input int start, input int beats, input int list,
                              input bit periodic, input int slip, output int first_id);
    int  lead;
    real now;
    now = $realtime;
    lead = 0;

    // Send the configuration beats that come before the samples, one per
    // sample-beat period as the framer contract allows
    if (list >= 0) begin
      feed_pointer = 0;
      while (feed_pointer < list_length[list] && list_slot(list, feed_pointer) == 32'd0) begin
        wait (ring_tail - ring_head < RING - 1);
        ring_push(now + real'(lead) * 8.0 * period, list_beat(list, feed_pointer), -1);
        feed_pointer++;
        lead++;
      end
    end
    feed_vector = vector;
    feed_start = start;
    feed_beats = beats;
    feed_list = list;
    feed_periodic = periodic;
    feed_slip = slip;
    feed_next = 0;
    feed_t0 = now + real'(lead + 2) * 8.0 * period + uniform() * 8.0 * period;
    first_id = beats_pushed;
    feed_on = 1'b1;
    note($sformatf("stream starts: vector %0d from sample %0d, %0d beats, first beat id %0d",
                   vector, start, beats, first_id));
  endtask

  // Stop the stream and drop the beats not yet taken
  task automatic stop_stream();
    feed_on = 1'b0;
    ring_head = ring_tail;
    flush_request = 1'b1;
    inject_head = inject_tail;
  endtask

  task automatic inject_list(input int list);
    for (int i = 0; i < list_length[list]; i++) begin
      inject_beats[inject_tail % 16] = list_beat(list, i);
      inject_tail++;
    end
  endtask

  // Monitor link: the ADC edge at time t samples the DAC sample launched at
  // the last clk_dac edge at or before t - link_delay sample periods, scaled
  // by link_gain / 16384 and rounded down. A link_fraction of a sample is
  // added to the delay. It blends two samples, or with link_hold set only
  // moves the edge at which the held sample changes.
  int  dac_history [0:1023];
  int  dac_edges = 0;
  int  link_mode = 0;
  bit  link_hold = 1'b0;
  int  link_gain = 13107;
  int  link_delay = 20;
  real link_fraction = 0.0;

  function automatic logic [13:0] link_sample(input real sampling);
    real target;
    int  n;
    int  value;
    if (link_mode == 0)
      return 14'h0;
    target = sampling - (real'(link_delay) + link_fraction) * dac_period;
    n = int'($floor((target - dac_start) / dac_period + 1.0e-6));
    if (n < 0 || n >= dac_edges - 1)
      return 14'h0;
    if (link_fraction > 0.0 && n > 0 && !link_hold)
      value = int'($floor(real'(link_gain) * ((1.0 - link_fraction) * real'(dac_history[n % 1024])
                                             + link_fraction * real'(dac_history[(n - 1) % 1024])) / 16384.0));
    else
      value = (link_gain * dac_history[n % 1024]) >>> 14;
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return value[13:0];
  endfunction

  real obs_new_period = 0.0;
  real obs_set_phase = -1.0;

  initial begin : observation_clock
    real edge_time;
    int  k;
    wait (clocks_go);
    k = 0;
    forever begin
      edge_time = obs_start + real'(k) * obs_period;
      #(edge_time - $realtime);
      clk_obs = 1'b1;
      #(1.0);
      adc_data = link_sample(edge_time + obs_period);
      #(edge_time + obs_period / 2.0 - $realtime);
      clk_obs = 1'b0;
      k++;

      // Take a requested period from this edge on
      if (obs_new_period > 0.0) begin
        obs_start = edge_time;
        obs_period = obs_new_period;
        obs_new_period = 0.0;
        k = 1;
      end

      // Move to a requested phase against clk_dac by one longer cycle
      if (obs_set_phase >= 0.0) begin
        obs_start = dac_start + ($ceil((edge_time + obs_period - dac_start) / dac_period) + obs_set_phase) * dac_period;
        obs_period = dac_period;
        note($sformatf("clk_obs moved to phase %0.3f against clk_dac", obs_set_phase));
        obs_set_phase = -1.0;
        k = 0;
      end
    end
  end

  // Checking plans: candidate tables that a DAC segment must follow
  int plan_kind [0:MAX_PLANS-1];
  int plan_candidates [0:MAX_PLANS-1];
  int plan_table [0:MAX_PLANS-1][0:MAX_CANDIDATES-1];
  int plan_anchor [0:MAX_PLANS-1][0:MAX_CANDIDATES-1];
  int plan_ideal [0:MAX_PLANS-1];
  int plan_tolerance [0:MAX_PLANS-1];
  int plan_from [0:MAX_PLANS-1];
  bit plan_sticky [0:MAX_PLANS-1];
  int plan_match [0:MAX_PLANS-1];
  int plan_count = 0;
  int plan_next = 0;

  function automatic int new_plan(input int kind, input bit sticky);
    int p;
    p = plan_count;
    plan_count++;
    plan_kind[p] = kind;
    plan_candidates[p] = 0;
    plan_ideal[p] = -1;
    plan_tolerance[p] = 0;
    plan_from[p] = 0;
    plan_sticky[p] = sticky;
    plan_match[p] = 0;
    return p;
  endfunction

  function automatic void plan_add(input int p, input int table_number, input int anchor);
    plan_table[p][plan_candidates[p]] = table_number;
    plan_anchor[p][plan_candidates[p]] = anchor;
    plan_candidates[p]++;
  endfunction

  // DAC segments: runs of dac_valid between gaps
  bit          in_segment = 1'b0;
  int          segment_count = 0;
  real         segment_start [0:MAX_SEGMENTS-1];
  int          segment_blocks [0:MAX_SEGMENTS-1];
  logic [63:0] segment_first_mask [0:MAX_SEGMENTS-1];
  bit          segment_failed [0:MAX_SEGMENTS-1];
  real         segment_latency_min [0:MAX_SEGMENTS-1];
  real         segment_latency_max [0:MAX_SEGMENTS-1];
  int          block_choice [0:MAX_BLOCKS-1];
  real         block_time [0:MAX_BLOCKS-1];
  int          active_plan = -1;
  int          position = 0;
  logic [63:0] mask = '0;
  bit          ideal_failed = 1'b0;
  real         latency_min = 1.0e9;
  real         latency_max = -1.0e9;
  int          latency_count = 0;
  real         last_block_start = 0.0;
  int          head_value [0:7];
  real         head_launch [0:7];
  int          match_anchor = -1;

  // Stream position of the first sample of a segment that resumes on the block grid
  bit          meter_on_grid = 1'b0;
  real         meter_origin = 0.0;
  int          meter_offset = 0;

  function automatic logic [63:0] all_candidates(input int count);
    if (count >= 64)
      return '1;
    return (64'd1 << count) - 64'd1;
  endfunction

  function automatic int lowest_candidate(input logic [63:0] value);
    for (int c = 0; c < 64; c++)
      if (value[c])
        return c;
    return -1;
  endfunction

  task automatic start_segment(input real launch);
    int s;
    s = segment_count;
    if (plan_next < plan_count) begin
      active_plan = plan_next;
      plan_next++;
    end
    else if (plan_count > 0 && plan_sticky[plan_count - 1])
      active_plan = plan_count - 1;
    else
      active_plan = -1;
    segment_start[s] = launch;
    segment_blocks[s] = 0;
    if (meter_on_grid)
      meter_offset = BLOCK_NEW * int'($floor((launch - meter_origin) / (real'(BLOCK_CYCLES) * period) + 0.5));
    segment_first_mask[s] = '0;
    segment_failed[s] = 1'b0;
    segment_latency_min[s] = 1.0e9;
    segment_latency_max[s] = -1.0e9;
    position = 0;
    mask = active_plan >= 0 ? all_candidates(plan_candidates[active_plan]) : '0;
    ideal_failed = 1'b0;
    match_anchor = -1;
    in_segment = 1'b1;
    segment_count++;
    if (segment_count >= MAX_SEGMENTS) begin
      fail("too many DAC segments");
      finish_run();
    end
    note($sformatf("DAC segment %0d starts (plan %0d)", s, active_plan));
    if (active_plan < 0)
      fail($sformatf("DAC output in segment %0d where none is expected", s));
  endtask

  task automatic close_block(input int block);
    int s;
    s = segment_count - 1;
    if (block < MAX_BLOCKS)
      block_choice[block] = segment_failed[s] ? -1 : lowest_candidate(mask);
    if (block == 0)
      segment_first_mask[s] = mask;
    segment_blocks[s] = block + 1;
    if (block % 4 == 3 || block < 2)
      note($sformatf("DAC segment %0d block %0d done, candidate %0d", s, block,
                     block < MAX_BLOCKS ? block_choice[block] : -1));
  endtask

  task automatic end_segment();
    int s;
    s = segment_count - 1;
    if (position % BLOCK_NEW != 0 && position / BLOCK_NEW < MAX_BLOCKS)
      block_choice[position / BLOCK_NEW] = segment_failed[s] ? -1 : lowest_candidate(mask);
    in_segment = 1'b0;
    note($sformatf("DAC segment %0d ends after %0d samples (%0d whole blocks)", s, position,
                   segment_blocks[s]));
  endtask

  function automatic int candidate_offset(input int p, input int c, input int block, input int offset);
    int t;
    int last;
    t = plan_table[p][c];
    if (plan_kind[p] == PLAN_PHASE)
      return offset;
    if (plan_kind[p] == PLAN_BLOCK) begin
      last = table_length[t] / BLOCK_NEW - 1;
      return (block < last ? block : last) * BLOCK_NEW + offset;
    end
    return (block - plan_from[p]) * BLOCK_NEW + offset;
  endfunction

  task automatic record_latency(input int id, input real launch);
    int  s;
    real latency;
    s = segment_count - 1;
    if (id < 0 || id >= MAX_BEATS || !acc_done[id])
      return;
    latency = (launch - acc_time[id]) / period;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < segment_latency_min[s])
      segment_latency_min[s] = latency;
    if (latency > segment_latency_max[s])
      segment_latency_max[s] = latency;
    latency_count++;
  endtask

  function automatic int accepted_sample(input int id, input int k);
    int beat;
    beat = id + k / 2;
    if (beat < 0 || beat >= MAX_BEATS || !acc_done[beat])
      return 1 << 20;
    return k % 2 == 0 ? acc_first[beat] : acc_second[beat];
  endfunction

  // Match the identity path by nearest value: find the beat that the first
  // eight DAC samples follow, then take every beat whose first sample is
  // within the tolerance as a latency measurement
  task automatic match_identity(input int value, input real launch);
    int p;
    int planned;
    int cost;
    int best;
    int best_cost;
    int difference;
    p = active_plan;
    planned = plan_anchor[p][plan_candidates[p] / 2];
    if (position < 8) begin
      head_value[position] = value;
      head_launch[position] = launch;
    end
    if (position == 7) begin
      best = -1;
      best_cost = 1 << 30;
      for (int a = planned - 64; a <= planned + 64; a++) begin
        cost = 0;
        for (int k = 0; k < 8; k++) begin
          difference = head_value[k] - accepted_sample(a, k);
          if (difference < 0)
            difference = -difference;
          if (difference > cost)
            cost = difference;
        end
        if (cost < best_cost) begin
          best_cost = cost;
          best = a;
        end
      end
      if (best_cost <= plan_match[p]) begin
        match_anchor = best;
        if (best != planned)
          note($sformatf("DAC segment %0d follows beat %0d, not the first beat %0d of its stream",
                         segment_count - 1, best, planned));
        for (int k = 0; k < 8; k += 2)
          record_latency(best + k / 2, head_launch[k]);
      end
      else
        fail($sformatf("DAC segment %0d: first samples follow no beat within %0d (nearest off by %0d)",
                       segment_count - 1, plan_match[p], best_cost));
    end
    if (position >= 8 && match_anchor >= 0 && position % 2 == 0) begin
      difference = value - accepted_sample(match_anchor, position);
      if (difference <= plan_match[p] && difference >= -plan_match[p])
        record_latency(match_anchor + position / 2, launch);
    end
  endtask

  task automatic check_sample(input int value, input real launch);
    int          s;
    int          p;
    int          block;
    int          offset;
    int          off;
    int          t;
    int          c;
    bit          compared;
    logic [63:0] next_mask;
    string       others;
    s = segment_count - 1;
    if (trace)
      $display("TRACE %0d %0d %0d %0.3f", s, position, value, launch);
    p = active_plan;
    block = position / BLOCK_NEW;
    offset = position % BLOCK_NEW;

    // Close the previous block and move the candidates on
    if (offset == 0) begin
      if (position > 0) begin
        close_block(block - 1);
        if (p >= 0 && plan_kind[p] == PLAN_PHASE) begin
          next_mask = '0;
          for (int phase = 0; phase < 32; phase++)
            next_mask[2 * phase + 1] = mask[2 * phase] | mask[2 * phase + 1];
          mask = next_mask;
        end
        if (p >= 0 && plan_kind[p] == PLAN_BLOCK && !segment_failed[s])
          mask = all_candidates(plan_candidates[p]);
      end
      if (block < MAX_BLOCKS)
        block_time[block] = launch;
      last_block_start = launch;
    end

    // Compare with every remaining candidate
    if (p >= 0 && !segment_failed[s]) begin
      next_mask = '0;
      compared = 1'b0;
      for (c = 0; c < plan_candidates[p]; c++) begin
        if (mask[c]) begin
          t = plan_table[p][c];
          off = candidate_offset(p, c, block, offset);
          if (off >= 0 && off < table_length[t]) begin
            compared = 1'b1;
            if (expected_at(t, off) == value)
              next_mask[c] = 1'b1;
          end
          else
            next_mask[c] = 1'b1;
        end
      end
      if (compared && next_mask == '0) begin
        c = lowest_candidate(mask);
        off = candidate_offset(p, c, block, offset);
        others = plan_candidates[p] > 1 ? ", and no other candidate matches" : "";
        fail($sformatf("DAC segment %0d block %0d sample %0d: dac_data %0d, expected %0d (table %0d)%s",
                       s, block, offset, value, expected_at(plan_table[p][c], off), plan_table[p][c],
                       others));
        segment_failed[s] = 1'b1;
      end
      else
        mask = next_mask;

      // Compare with the continuous reference within its tolerance
      if (plan_ideal[p] >= 0 && position < table_length[plan_ideal[p]] && !ideal_failed) begin
        off = expected_at(plan_ideal[p], position) - value;
        if (off > plan_tolerance[p] || off < -plan_tolerance[p]) begin
          fail($sformatf("DAC segment %0d sample %0d: dac_data %0d departs from reference table %0d (%0d) by %0d",
                         s, position, value, plan_ideal[p], expected_at(plan_ideal[p], position), off));
          ideal_failed = 1'b1;
        end
      end

      // Measure the latency of the beat that carries this sample
      c = lowest_candidate(mask);
      if (plan_match[p] == 0 && position % 2 == 0 && c >= 0 && (mask & (mask - 64'd1)) == '0
          && plan_anchor[p][c] >= 0)
        record_latency(plan_anchor[p][c] + position / 2, launch);
    end
    if (p >= 0 && plan_match[p] > 0)
      match_identity(value, launch);
    position++;
  endtask

  // The port clears at the third clk_dac edge after rst_dac_n or rst_core_n
  // falls, the fourth if the fall meets an edge. Up to that edge the DAC
  // takes whole samples, and from the next one dac_valid is low.
  localparam int DAC_CLEAR_EDGE = 3;

  // clk_dac edges since rst_dac_n or rst_core_n last fell, counted on after
  // the release, and the first of them at which dac_valid was low
  int dac_reset_edges = 0;
  int dac_fall_edge = 0;
  bit dac_in_reset = 1'b0;

  task automatic dac_observe(input logic valid, input logic [15:0] data, input real launch);
    int value;
    value = int'($signed(data));
    dac_history[dac_edges % 1024] = valid ? value : 0;
    dac_edges++;
    if ((!rst_core_n || !rst_dac_n) && !dac_in_reset) begin
      dac_reset_edges = 0;
      dac_fall_edge = 0;
    end
    dac_in_reset = !rst_core_n || !rst_dac_n;
    if (dac_reset_edges < BLOCK_CYCLES)
      dac_reset_edges++;
    if (!valid && dac_fall_edge == 0)
      dac_fall_edge = dac_reset_edges;
    if (!checking)
      return;
    if (valid && dac_in_reset && dac_reset_edges > DAC_CLEAR_EDGE + 1)
      fail($sformatf("dac_valid high at clk_dac edge %0d after the core or DAC side went into reset", dac_reset_edges));
    if (!valid && data != 16'd0)
      fail($sformatf("dac_data %0d while dac_valid is low", value));
    if (valid) begin
      if (!in_segment)
        start_segment(launch);
      check_sample(value, launch);
    end
    else if (in_segment)
      end_segment();
  endtask

  // DAC clock, locked to clk_core; samples the port 1 ps before each edge
  real dac_new_start = 0.0;

  initial begin : dac_clock
    real edge_time;
    int  k;
    wait (clocks_go);
    k = 0;
    forever begin
      edge_time = dac_start + real'(k) * dac_period;
      #(edge_time - 0.001 - $realtime);
      if (k > 0)
        dac_observe(dac_valid, dac_data, edge_time - dac_period);
      #(edge_time - $realtime);
      clk_dac = 1'b1;
      #(edge_time + dac_period / 2.0 - $realtime);
      clk_dac = 1'b0;
      k++;

      // Move to a requested start, which restarts the sample history of the link
      if (dac_new_start > 0.0) begin
        dac_start = dac_new_start;
        dac_new_start = 0.0;
        dac_edges = 0;
        k = 0;
      end
    end
  end

  // Resets
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic assert_resets(input int which);
    if ((which & RESET_CORE) != 0)
      rst_core_n = 1'b0;
    if ((which & RESET_FH) != 0)
      rst_fh_n = 1'b0;
    if ((which & RESET_DAC) != 0)
      rst_dac_n = 1'b0;
    if ((which & RESET_OBS) != 0)
      rst_obs_n = 1'b0;
  endtask

  task automatic release_resets(input int which);
    if ((which & RESET_CORE) != 0)
      rst_core_n = 1'b1;
    if ((which & RESET_FH) != 0)
      rst_fh_n = 1'b1;
    if ((which & RESET_DAC) != 0)
      rst_dac_n = 1'b1;
    if ((which & RESET_OBS) != 0)
      rst_obs_n = 1'b1;
    if ((which & RESET_CORE) != 0)
      ready_exempt_until = $realtime + real'(CORE_READY_CYCLES) * period;
    else if ((which & RESET_FH) != 0)
      ready_exempt_until = $realtime + real'(FH_READY_CYCLES) * fh_period;
  endtask

  function automatic string reset_names(input int which);
    string text;
    text = "";
    if ((which & RESET_CORE) != 0)
      text = {text, " rst_core_n"};
    if ((which & RESET_FH) != 0)
      text = {text, " rst_fh_n"};
    if ((which & RESET_DAC) != 0)
      text = {text, " rst_dac_n"};
    if ((which & RESET_OBS) != 0)
      text = {text, " rst_obs_n"};
    return text;
  endfunction

  // Pulse resets now for the given length; optionally present a beat at the
  // first clk_fh edge after the release
  task automatic pulse_resets(input int which, input real length, input bit access);
    note($sformatf("assert%s for %0.1f ns", reset_names(which), length));
    assert_resets(which);
    if (access)
      force_time = $realtime + length;
    #(length);
    release_resets(which);
    note($sformatf("release%s", reset_names(which)));
  endtask

  function automatic real min_length(input int which);
    real length;
    length = 0.0;
    if (((which & RESET_CORE) != 0) && CORE_RESET_NS > length)
      length = CORE_RESET_NS;
    if (((which & RESET_FH) != 0) && FH_RESET_NS > length)
      length = FH_RESET_NS;
    if (((which & RESET_DAC) != 0) && DAC_RESET_NS > length)
      length = DAC_RESET_NS;
    if (((which & RESET_OBS) != 0) && OBS_RESET_NS > length)
      length = OBS_RESET_NS;
    return length;
  endfunction

  // Power-on reset with every reset released at its own random instant. The
  // resets fall only after a few clock edges: a two-state simulator starts the
  // reset synchronizers at zero, and a reset held low from time zero never
  // reaches flops on stopped clocks whose reset value is not zero.
  task automatic power_on_reset(input real length = -1.0);
    wait_core(8);
    #(uniform() * period);
    assert_resets(RESET_ALL);
    if (length < 0.0)
      length = 200.0 + 40.0 * uniform();
    #(length);
    checking = 1'b1;
    for (int i = 0; i < 4; i++) begin
      #(3.0 * uniform());
      release_resets(1 << i);
    end
    note("power-on reset released");
    wait_core(300);
  endtask

  // Waits
  task automatic wait_blocks(input int s, input int blocks, input int timeout_cycles, input string what);
    longint limit;
    limit = core_cycles + longint'(timeout_cycles);
    while (!(segment_count > s && segment_blocks[s] >= blocks)) begin
      @(posedge clk_core);
      if (core_cycles > limit) begin
        fail($sformatf("%s: DAC segment %0d did not reach %0d whole blocks within %0d cycles",
                       what, s, blocks, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_segment_end(input int s, input int timeout_cycles);
    longint limit;
    limit = core_cycles + longint'(timeout_cycles);
    while (!(segment_count > s && !(in_segment && segment_count == s + 1))) begin
      @(posedge clk_core);
      if (core_cycles > limit) begin
        fail($sformatf("DAC segment %0d did not end within %0d cycles", s, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_stream_done();
    while (feed_on || ring_head != ring_tail || current_valid)
      @(posedge clk_core);
  endtask

  task automatic wait_accept(output real when);
    @(sample_accepted);
    when = last_sample_accept;
  endtask

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic bit whole_cycles(input real difference, input int cycles);
    real ratio;
    ratio = difference / (real'(cycles) * period);
    return (ratio - $floor(ratio + 0.5)) * real'(cycles) < 0.01
        && (ratio - $floor(ratio + 0.5)) * real'(cycles) > -0.01;
  endfunction

  function automatic int listed_beats(input int list);
    int count;
    count = 0;
    for (int i = 0; i < list_length[list]; i++)
      if (list_slot(list, i) <= 32'(feed_beats))
        count++;
    return count;
  endfunction

  task automatic report_latency(input string what);
    if (latency_count == 0)
      fail($sformatf("%s: no beat latency measured", what));
    else
      note($sformatf("%s: %0d beats, latency %0.2f to %0.2f core cycles", what, latency_count,
                     latency_min, latency_max));
  endtask

  // Sustained workload: bit-exact output, throughput, activity for power
  task automatic test_workload();
    int p;
    int first;
    int blocks;
    real cycles;
    load_cases("workload", 1'b1);
    link_mode = 1;
    link_gain = 14746;
    link_delay = 20;
    power_on_reset();
    p = new_plan(PLAN_FIXED, 1'b0);
    plan_match[p] = 48;
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    plan_add(p, 0, first);
    blocks = sample_length[0] / BLOCK_NEW - 3;
    wait_blocks(0, blocks, (blocks + 4) * BLOCK_CYCLES + 3000, "workload");
    if (segment_count != 1 || !in_segment)
      fail("dac_valid dropped during the sustained stream");
    cycles = (block_time[blocks - 1] - block_time[2]) / period / real'(blocks - 3);
    note($sformatf("%0d blocks compared bit-exactly, %0.3f core cycles per 224 output samples",
                   table_length[0] / BLOCK_NEW, cycles));
    report_latency("workload");
    if (cycles > real'(BLOCK_CYCLES) + 0.01 || cycles < real'(BLOCK_CYCLES) - 0.01)
      fail($sformatf("%0.3f core cycles per 224 output samples, expected %0d", cycles, BLOCK_CYCLES));
    $display("FIGURE block_cycles %0d", int'($floor(cycles + 0.5)));
  endtask

  // Latency over resets at random phases, with configuration beats at the largest rate
  task automatic test_latency();
    int  p;
    int  first;
    int  which [0:3];
    int  kind;
    real spread;
    load_cases("latency", 1'b1);
    which[0] = RESET_CORE;
    which[1] = RESET_ALL;
    which[2] = RESET_FH;
    which[3] = RESET_CORE | RESET_DAC;
    power_on_reset();
    for (int round = 0; round < 12; round++) begin
      if (round > 0) begin
        kind = which[(round - 1) % 4];
        #(uniform() * 8.0 * period);
        stop_stream();
        fh_shift = uniform() * fh_period;
        pulse_resets(kind, min_length(kind) + 200.0 * uniform(), 1'b0);
        wait_core(random_range(300, 700) + (kind == RESET_FH ? 1100 : 0));
      end
      p = new_plan(PLAN_FIXED, 1'b0);
      plan_match[p] = 48;
      start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
      plan_add(p, 0, first);
      wait_blocks(round, 3, 8 * BLOCK_CYCLES, "latency");
      wait_segment_end(round, 3 * BLOCK_CYCLES);
      note($sformatf("round %0d: latency %0.2f to %0.2f core cycles", round,
                     segment_latency_min[round], segment_latency_max[round]));
    end
    if (config_accepted != 12 * listed_beats(0))
      fail($sformatf("%0d configuration beats taken, %0d sent", config_accepted, 12 * listed_beats(0)));
    report_latency("latency");
    spread = latency_max - latency_min;
    note($sformatf("latency spread %0.2f core cycles over %0d rounds", spread, 12));
    if (latency_max > real'(LATENCY_LIMIT))
      fail($sformatf("latency %0.2f core cycles, above the limit of %0d", latency_max, LATENCY_LIMIT));
    if (spread > real'(SPREAD_LIMIT))
      fail($sformatf("latency spread %0.2f core cycles, above the limit of %0d", spread, SPREAD_LIMIT));
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", int'($ceil(latency_max)));
      $display("FIGURE latency_spread_cycles %0d", int'($floor(spread + 0.5)));
    end
  endtask

  // Wait until a DAC segment that starts at or after segment number s has
  // the given number of whole blocks; restarts in between are allowed
  task automatic wait_recovered(input int s, input int blocks, input int timeout_cycles, input string what);
    longint limit;
    limit = core_cycles + longint'(timeout_cycles);
    while (!(segment_count > s && segment_blocks[segment_count - 1] >= blocks)) begin
      @(posedge clk_core);
      if (core_cycles > limit) begin
        fail($sformatf("%s: no DAC segment reached %0d whole blocks within %0d cycles", what, blocks,
                       timeout_cycles));
        return;
      end
    end
  endtask

  task automatic settle(input string what);
    wait_recovered(in_segment ? segment_count - 1 : segment_count, 2, 5 * BLOCK_CYCLES, what);
  endtask

  function automatic int current_phase();
    return lowest_candidate(mask) / 2;
  endfunction

  task automatic expect_restart(input string what, input int first_segment);
    wait_recovered(first_segment, 2, 6 * BLOCK_CYCLES, what);
    if ((segment_first_mask[segment_count - 1] & 64'h5555_5555_5555_5555) == '0)
      fail($sformatf("%s: output after the restart does not begin with block 0", what));
  endtask

  // Release alone-resets just before a beat is due, so the first clk_fh edge
  // after the release presents that beat at its own time
  task automatic reset_before_beat(input int which, input real length);
    real due;
    real release_at;
    wait (ring_head != ring_tail);
    due = ring_nominal[ring_head % RING];
    if (due < $realtime + length + 2.0)
      due = $realtime + length + 2.0;
    due = fh_start + $ceil((due - fh_start) / fh_period - 0.0001) * fh_period;
    release_at = due - (0.2 + 0.6 * uniform()) * fh_period;
    wait_until(release_at - length);
    force_time = release_at;
    pulse_resets(which, length, 1'b0);
  endtask

  task automatic dac_reset_check(input string what, input int sweep, input real fraction = 0.37);
    int  s;
    int  phase;
    int  blocks;
    int  first_block;
    real block_start;
    real released;
    real grid;
    wait (in_segment && segment_blocks[segment_count - 1] >= 1);
    wait_core(random_range(0, 300));
    s = segment_count - 1;
    phase = current_phase();
    block_start = last_block_start;
    if (sweep < 0)
      reset_before_beat(RESET_DAC, DAC_RESET_NS);
    else begin
      @(posedge clk_dac);
      #((real'(sweep) + fraction) * period);
      pulse_resets(RESET_DAC, DAC_RESET_NS, 1'b0);
    end
    released = $realtime;
    wait_blocks(s + 1, 1, 3 * BLOCK_CYCLES, what);
    if (segment_count != s + 2) begin
      fail($sformatf("%s: %0d DAC segments after the reset, expected one", what, segment_count - s - 1));
      return;
    end
    if (segment_start[s + 1] - released > real'(DAC_RESUME_CYCLES) * period)
      fail($sformatf("%s: dac_valid rose %0.1f core cycles after the release, limit %0d", what,
                     (segment_start[s + 1] - released) / period, DAC_RESUME_CYCLES));

    // Resume with the next steady block at a block start of the same grid
    grid = real'(BLOCK_CYCLES) * period;
    blocks = int'($floor((segment_start[s + 1] - block_start) / grid + 0.5));
    first_block = int'($ceil((released - block_start) / grid));
    if (!segment_first_mask[s + 1][2 * phase + 1])
      fail($sformatf("%s: DAC did not resume with a steady block of phase %0d", what, phase));
    if (!whole_cycles(segment_start[s + 1] - block_start, BLOCK_CYCLES))
      fail($sformatf("%s: DAC resumed %0.2f core cycles after a block start, not on the block grid",
                     what, (segment_start[s + 1] - block_start) / period));
    else if (blocks < first_block || blocks > first_block + 1)
      fail($sformatf("%s: DAC resumed %0d block periods after the interrupted block started, expected %0d",
                     what, blocks, first_block));
    else
      note($sformatf("%s: DAC resumed on the block grid, %0d block periods after the interrupted block started",
                     what, blocks));
  endtask

  // After a reset in mid-traffic, either the DAC segment that was running
  // goes on, or a new one begins with block 0; both are checked for two
  // whole blocks. A core reset must restart.
  task automatic recovered(input string what, input int s, input bit must_restart);
    wait_core(2 * BLOCK_CYCLES);
    if (segment_count == s + 1 && in_segment && !must_restart) begin
      note($sformatf("%s: output went on without a restart", what));
      return;
    end
    expect_restart(what, s + 1);
    note($sformatf("%s: output restarted with block 0", what));
  endtask

  // Wait for the next block start at the DAC and return its launch time
  task automatic next_block_start(output real start);
    @(posedge clk_dac);
    while (!(in_segment && position % BLOCK_NEW == 1))
      @(posedge clk_dac);
    start = last_block_start;
  endtask

  // A second DAC reset released in each DAC cycle of the start handshake
  // that follows a first one. The first reset is released at a fixed place
  // in a block, so the bench learns once where the DAC resumes after it.
  task automatic start_level_sweep();
    int  s;
    int  phase;
    real block_start;
    real resume;
    real target;
    real released;
    real grid;
    grid = real'(BLOCK_CYCLES) * period;
    resume = 0.0;
    for (int j = -1; j < 8; j++) begin
      wait (in_segment && segment_blocks[segment_count - 1] >= 1);
      s = segment_count - 1;
      phase = current_phase();
      next_block_start(block_start);
      wait_until(block_start + 100.0 * period);
      pulse_resets(RESET_DAC, DAC_RESET_NS, 1'b0);
      if (j < 0) begin
        wait_blocks(s + 1, 1, 3 * BLOCK_CYCLES, "start handshake");
        resume = segment_start[s + 1] - block_start;
        note($sformatf("DAC resumes %0.2f core cycles after the start of the interrupted block", resume / period));
        continue;
      end

      // Release the second reset j + 0.5 DAC cycles before the launch
      target = block_start + resume - (real'(j) + 0.5) * dac_period;
      wait_until(target - DAC_RESET_NS);
      if (segment_count != s + 1) begin
        fail($sformatf("start handshake %0d: the DAC resumed before the second reset", j));
        return;
      end
      pulse_resets(RESET_DAC, DAC_RESET_NS, 1'b0);
      released = $realtime;
      wait_blocks(s + 1, 1, 3 * BLOCK_CYCLES, "start handshake");
      if (segment_count != s + 2)
        fail($sformatf("start handshake %0d: %0d DAC segments after the resets, expected one", j,
                       segment_count - s - 1));
      else if (segment_start[s + 1] - released > real'(DAC_RESUME_CYCLES) * period)
        fail($sformatf("start handshake %0d: dac_valid rose %0.1f core cycles after the release, limit %0d", j,
                       (segment_start[s + 1] - released) / period, DAC_RESUME_CYCLES));
      else if (!whole_cycles(segment_start[s + 1] - block_start, BLOCK_CYCLES))
        fail($sformatf("start handshake %0d: DAC resumed off the block grid", j));
      else if (!segment_first_mask[s + 1][2 * phase + 1])
        fail($sformatf("start handshake %0d: DAC did not resume with a steady block of phase %0d", j, phase));
      else
        note($sformatf("start handshake %0d: second reset released %0.1f DAC cycles before the launch, DAC resumed %0d blocks later",
                       j, real'(j) + 0.5, int'($floor((segment_start[s + 1] - block_start) / grid + 0.5))));
    end
  endtask

  // Resets alone, together, swept over transfers, and the first access after each
  task automatic test_resets();
    int  p;
    int  first;
    int  s;
    real accepted;
    load_cases("resets", 1'b1);
    link_mode = 1;
    link_gain = 14746;
    power_on_reset(min_length(RESET_ALL));
    p = new_plan(PLAN_PHASE, 1'b1);
    for (int c = 0; c < 64; c++)
      plan_add(p, c, -1);
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    settle("start");

    // Core alone in mid-traffic
    note("step: rst_core_n alone");
    s = segment_count;
    #(uniform() * 40.0);
    pulse_resets(RESET_CORE, CORE_RESET_NS, 1'b1);
    expect_restart("rst_core_n alone", s);

    // Framer side alone; the schedule restarts at its next check
    note("step: rst_fh_n alone");
    s = segment_count;
    wait_accept(accepted);
    wait_until(accepted + 0.3 * period);
    pulse_resets(RESET_FH, FH_RESET_NS, 1'b1);
    expect_restart("rst_fh_n alone", s);

    // DAC side alone; it resumes at the fixed DAC cycle of a later block
    note("step: rst_dac_n alone");
    dac_reset_check("rst_dac_n alone", -1);

    // Observation side alone; the DAC output must not notice
    note("step: rst_obs_n alone");
    wait_core(random_range(0, 300));
    s = segment_count;
    reset_before_beat(RESET_OBS, OBS_RESET_NS);
    wait_core(2 * BLOCK_CYCLES);
    if (segment_count != s || !in_segment)
      fail("rst_obs_n alone interrupted the DAC output");

    // All together from the running state
    note("step: all resets together");
    s = segment_count;
    wait_core(random_range(0, 800));
    #(uniform() * 8.0);
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b1);
    expect_restart("all resets together", s);

    // Sweep the framer and core resets over a beat transfer, each followed
    // by checked output
    note("step: rst_fh_n and rst_core_n swept over a beat transfer");
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < 8; k++) begin
        s = segment_count - 1;
        wait_accept(accepted);
        wait_until(accepted + (real'(k) + 0.37) * period);
        pulse_resets(which == 0 ? RESET_FH : RESET_CORE, which == 0 ? FH_RESET_NS : CORE_RESET_NS, 1'b1);
        recovered($sformatf("%s at core cycle %0d of a beat transfer", which == 0 ? "rst_fh_n" : "rst_core_n", k),
                  s, which == 1);
      end
    end

    // Sweep the DAC reset over a DAC sample
    note("step: rst_dac_n swept over a DAC sample");
    for (int k = 0; k < 4; k++)
      dac_reset_check($sformatf("rst_dac_n sweep %0d", k), k);

    // Sweep a second DAC reset over the start handshake
    note("step: rst_dac_n swept over the DAC start handshake");
    start_level_sweep();

    // Sweep the core reset over a DAC sample and over an ADC sample
    note("step: rst_core_n swept over a DAC sample and an ADC sample");
    for (int k = 0; k < 8; k++) begin
      s = segment_count - 1;
      if (k < 4)
        @(posedge clk_dac);
      else
        @(posedge clk_obs);
      #((real'(k % 4) + 0.37) * period);
      pulse_resets(RESET_CORE, CORE_RESET_NS, 1'b1);
      if (k < 4)
        recovered($sformatf("rst_core_n at core cycle %0d of a DAC sample", k), s, 1'b1);
      else
        recovered($sformatf("rst_core_n at core cycle %0d of an ADC sample", k - 4), s, 1'b1);
    end

    // Sweep the observation reset over an ADC sample
    note("step: rst_obs_n swept over an ADC sample");
    s = segment_count;
    for (int k = 0; k < 4; k++) begin
      @(posedge clk_obs);
      #((real'(k) + 0.37) * period);
      pulse_resets(RESET_OBS, OBS_RESET_NS, 1'b0);
      wait_core(random_range(20, 60));
    end
    wait_core(BLOCK_CYCLES);
    if (segment_count != s || !in_segment)
      fail("rst_obs_n sweep interrupted the DAC output");
    settle("end");
    if (first_access_count == 0)
      fail("no access was presented in the first cycle after a reset");
  endtask

  // Coefficient sets of the first segment, as candidates 0 to 3
  function automatic string set_name(input int c);
    case (c)
      0:       return "the identity";
      1:       return "the loaded set";
      2:       return "the loaded set with one word changed";
      3:       return "the identity with that word changed";
      default: return "no coefficient set";
    endcase
  endfunction

  // Coefficient load while blocks stream, one word changed after the swap, a
  // COMMIT with nothing written, then a configuration write meeting an update
  task automatic test_coefficients();
    int  p;
    int  first;
    int  predicted [0:2];
    int  commits;
    int  blocks;
    int  wanted;
    int  chain;
    int  changed;
    int  state;
    int  previous;
    int  current;
    int  s;
    load_cases("coefficients", 1'b1);
    power_on_reset();

    // Load a random set while blocks stream; each COMMIT swaps at a block start
    p = new_plan(PLAN_BLOCK, 1'b0);
    for (int c = 0; c < 4; c++)
      plan_add(p, c, -1);
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    commits = 0;
    for (int i = 0; i < list_length[0]; i++) begin
      if (list_beat(0, i) == 32'h8001_0000 && commits < 3) begin
        predicted[commits] = int'($ceil((real'(list_slot(0, i)) - 1.0 - 87.25) / 112.0));
        commits++;
      end
    end
    if (commits != 3)
      fail($sformatf("coefficient list holds %0d COMMIT beats, expected 3", commits));
    blocks = sample_length[0] / BLOCK_NEW - 2;
    wait_blocks(0, blocks, (blocks + 6) * BLOCK_CYCLES, "coefficient load");

    // Expect the identity, the loaded set, then the loaded set with one word
    // changed; the COMMIT with nothing written must leave that set in place
    for (int b = 0; b < segment_blocks[0]; b++) begin
      wanted = int'(b >= predicted[0]) + int'(b >= predicted[1]);
      if (block_choice[b] < 0)
        fail($sformatf("block %0d matches no coefficient set", b));
      else if (block_choice[b] == 3)
        fail($sformatf("block %0d: the swap brought back the identity in the words not rewritten", b));
      else if (block_choice[b] != wanted)
        fail($sformatf("block %0d uses %s, expected %s", b, set_name(block_choice[b]), set_name(wanted)));
    end
    if (segment_blocks[0] <= predicted[2] + 1)
      fail($sformatf("only %0d blocks compared, too few to follow the COMMIT with nothing written",
                     segment_blocks[0]));
    else if (errors == 0) begin
      note($sformatf("loaded set active from block %0d as expected", predicted[0]));
      note($sformatf("one changed word active from block %0d, the other 127 words kept", predicted[1]));
      note($sformatf("COMMIT with nothing written changed nothing in blocks %0d to %0d", predicted[2],
                     segment_blocks[0] - 1));
    end
    stop_stream();
    wait_segment_end(0, 2 * BLOCK_CYCLES);

    // Tone at one bin with updates on and zero observation, so that only that
    // bin is updated and every block shows one value of its chain
    note("step: configuration write meeting an update");
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
    wait_core(300);
    chain = (table_count - 4) / 2;
    link_mode = 0;
    p = new_plan(PLAN_BLOCK, 1'b0);
    for (int c = 0; c < 2 * chain; c++)
      plan_add(p, 4 + c, -1);
    s = 1;
    start_stream(1, 0, -1, 1, 1'b1, -1, first);
    changed = -1;
    state = 0;
    for (int b = 1; b < 40 && state < 3; b++) begin
      wait_blocks(s, b + 1, (b == 1 ? 6 : 2) * BLOCK_CYCLES, "update chain");
      if (errors > 0 || block_choice[b] < 0)
        break;
      previous = block_choice[b - 1];
      current = block_choice[b];

      // Before the write, each change is one update of the identity chain
      if (state == 0 && current != previous) begin
        if (current >= chain || current != previous + 1)
          fail($sformatf("block %0d: bin value %0d does not follow %0d by one update", b, current, previous));
        else if (b >= 2) begin
          changed = b;
          inject_list(2);
          state = 1;
          note($sformatf("update seen at block %0d (chain value %0d); configuring the bin now", b, current));
        end
      end

      // The next change must bring the configured value, not an update
      else if (state == 1 && current != previous) begin
        if (current != chain)
          fail($sformatf("block %0d: an update (value %0d) won over the configuration write", b, current));
        else
          note($sformatf("configured value active from block %0d, %0d blocks after the update", b, b - changed));
        state = 2;
      end

      // Then the update goes on from the configured value
      else if (state == 2 && current != previous) begin
        if (current != chain + 1)
          fail($sformatf("block %0d: value %0d does not follow the configured value by one update", b, current));
        else
          note($sformatf("update of the configured value seen at block %0d", b));
        state = 3;
      end
      if (state == 1 && b > changed + 8)
        fail("configured value never became active");
    end
    if (state < 3 && errors == 0)
      fail("update chain did not complete");
  endtask

  // Malformed packets between sample beats
  task automatic test_malformed();
    int p;
    int first;
    load_cases("malformed", 1'b1);
    power_on_reset();
    p = new_plan(PLAN_FIXED, 1'b0);
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    plan_add(p, 0, first);
    wait_blocks(0, sample_length[0] / BLOCK_NEW - 2, 12 * BLOCK_CYCLES, "malformed");
    if (config_accepted != listed_beats(0))
      fail($sformatf("%0d configuration beats taken, %0d sent", config_accepted, listed_beats(0)));
  endtask

  // Stall longer than the input margin, then a one-beat slip
  task automatic test_stall();
    int  p;
    int  first_a;
    int  first_b;
    int  beats_a;
    int  beats_b;
    int  slip;
    int  chosen;
    real resume;
    load_cases("stall", 1'b1);
    beats_a = int'(list_beat(1, 0));
    beats_b = int'(list_beat(1, 1));
    slip = int'(list_beat(1, 2));
    power_on_reset();

    // First segment, then the stall
    p = new_plan(PLAN_FIXED, 1'b0);
    plan_match[p] = 48;
    start_stream(0, 0, beats_a, -1, 1'b0, -1, first_a);
    plan_add(p, 0, first_a);
    wait_stream_done();
    resume = $realtime + 1100.0 * period;
    note("framer stalls for 1100 core cycles");
    wait_blocks(0, 3, 4 * BLOCK_CYCLES, "before the stall");
    wait_segment_end(0, 3 * BLOCK_CYCLES);
    wait_until(resume);

    // Second segment with a slip of one beat
    p = new_plan(PLAN_FIXED, 1'b0);
    plan_match[p] = 48;
    start_stream(0, 2 * beats_a, beats_b, -1, 1'b0, slip, first_b);
    plan_add(p, 1, first_b);
    p = new_plan(PLAN_FIXED, 1'b0);
    plan_match[p] = 48;
    for (int c = 0; c < list_length[2]; c++)
      plan_add(p, 2 + c, first_b + int'(list_beat(2, c)));
    note($sformatf("slip after beat %0d of the second segment", slip));
    wait_blocks(1, 1, 4 * BLOCK_CYCLES, "after the stall");
    wait_blocks(2, 3, 10 * BLOCK_CYCLES, "after the slip");
    chosen = match_anchor - first_b;
    note($sformatf("anchor after the slip: beat %0d of the second segment (predicted %0d)", chosen,
                   int'(list_beat(2, list_length[2] / 2))));
    if (chosen != int'(list_beat(2, list_length[2] / 2)))
      fail("anchor after the slip is not the beat that the specification gives");
    for (int s = 0; s < 3; s++)
      note($sformatf("segment %0d: latency %0.2f to %0.2f core cycles", s, segment_latency_min[s],
                     segment_latency_max[s]));
    report_latency("stall");
    if (latency_max - latency_min > 4.0)
      fail($sformatf("latency changed by %0.2f core cycles across the stall and slip", latency_max - latency_min));
  endtask

  // Saturating samples, coefficients and probes, then full-scale tones alone,
  // then two opposite tones that saturate a halving stage of the inverse
  task automatic test_saturation();
    int p;
    int first;
    load_cases("saturation", 1'b1);
    power_on_reset();
    p = new_plan(PLAN_FIXED, 1'b0);
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    plan_add(p, 0, first);
    wait_blocks(0, sample_length[0] / BLOCK_NEW - 2, 14 * BLOCK_CYCLES, "saturation");
    stop_stream();
    wait_segment_end(0, 2 * BLOCK_CYCLES);

    note("step: full-scale tones");
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
    wait_core(300);
    p = new_plan(PLAN_FIXED, 1'b0);
    start_stream(1, 0, sample_length[1] / 2, 1, 1'b0, -1, first);
    plan_add(p, 1, first);
    wait_blocks(1, sample_length[1] / BLOCK_NEW - 2, 8 * BLOCK_CYCLES, "full-scale tones");
    stop_stream();
    wait_segment_end(1, 2 * BLOCK_CYCLES);

    note("step: opposite full-scale tones");
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
    wait_core(300);
    p = new_plan(PLAN_FIXED, 1'b0);
    start_stream(1, 0, sample_length[1] / 2, 2, 1'b0, -1, first);
    plan_add(p, 2, first);
    wait_blocks(2, sample_length[1] / BLOCK_NEW - 2, 8 * BLOCK_CYCLES, "opposite tones");
  endtask

  // Framer and monitor clocks offset in frequency
  task automatic test_ppm();
    int p;
    int first;
    int blocks;
    load_cases("ppm", 1'b1);
    link_mode = 1;
    link_gain = 14746;
    power_on_reset();
    p = new_plan(PLAN_FIXED, 1'b0);
    plan_match[p] = 48;
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    plan_add(p, 0, first);
    blocks = sample_length[0] / BLOCK_NEW - 2;
    wait_blocks(0, blocks, (blocks + 5) * BLOCK_CYCLES, "ppm");
    if (segment_count != 1)
      fail("the schedule restarted under the clock offsets");
    report_latency("ppm");
  endtask

  // Probe tones with zero input, then one entry switched on while the pair
  // pass looks its bin up: every block must carry the old or the new entry
  task automatic test_probes();
    int p;
    int first;
    int blocks;
    int on;
    load_cases("probes", 1'b1);
    power_on_reset();
    p = new_plan(PLAN_FIXED, 1'b0);
    plan_ideal[p] = 1;
    plan_tolerance[p] = 6;
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    plan_add(p, 0, first);
    wait_blocks(0, sample_length[0] / BLOCK_NEW - 2, 10 * BLOCK_CYCLES, "probes");
    stop_stream();
    wait_segment_end(0, 2 * BLOCK_CYCLES);

    note("step: probe entry switched on during its lookup");
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
    wait_core(300);
    p = new_plan(PLAN_BLOCK, 1'b0);
    for (int c = 2; c < table_count; c++)
      plan_add(p, c, -1);
    start_stream(1, 0, sample_length[1] / 2, 1, 1'b0, -1, first);
    blocks = sample_length[1] / BLOCK_NEW - 2;
    wait_blocks(1, blocks, (blocks + 5) * BLOCK_CYCLES, "probe sweep");
    if (!segment_failed[1]) begin
      on = 0;
      for (int b = 0; b < blocks; b++)
        if (block_choice[b] > 0)
          on++;
      note($sformatf("probe sweep: %0d of %0d blocks carry the new entry, the others the old one", on, blocks));
    end
  endtask

  // Closed loop with clk_obs locked to clk_dac, so that the observation window
  // is a whole number of samples from its block; the output must follow the
  // model for one window alignment bit-exactly. The first segment runs
  // through a link of gain 0.8, the second through an inverting link, and
  // the third saturates the accumulators over one set of 64 observations.
  task automatic test_loop();
    int p;
    int first;
    int blocks;
    int shared;
    int chosen;
    load_cases("loop", 1'b1);
    link_mode = 1;
    for (int segment = 0; segment < 3; segment++) begin
      if (segment == 0)
        power_on_reset();
      else begin
        stop_stream();
        wait_segment_end(segment - 1, 2 * BLOCK_CYCLES);
        note(segment == 1 ? "step: inverting link" : "step: saturating accumulators");
        pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
        wait_core(300);
      end
      link_gain = int'(list_beat(2, segment));
      p = new_plan(PLAN_FIXED, 1'b0);
      if (segment < 2) begin
        for (int c = 0; c < 7; c++)
          plan_add(p, 7 * segment + c, -1);
        start_stream(segment, 0, sample_length[segment] / 2, segment, 1'b0, -1, first);
        blocks = table_length[7 * segment] / BLOCK_NEW;
      end
      else begin
        // Follow one table until the update swaps in, then one per alignment
        shared = table_length[14] / BLOCK_NEW;
        plan_ideal[p] = 14;
        plan_from[p] = shared;
        for (int c = 0; c < 7; c++)
          plan_add(p, 15 + c, -1);
        blocks = shared + table_length[15] / BLOCK_NEW;
        start_stream(2, 0, (blocks + 2) * BLOCK_NEW / 2, 3, 1'b1, -1, first);
      end
      wait_blocks(segment, blocks, (blocks + 10) * BLOCK_CYCLES, "loop");
      chosen = lowest_candidate(mask);
      if (chosen >= 0)
        note($sformatf("closed loop with link gain %0d/16384 follows the model with the window %0d samples from nominal",
                       link_gain, chosen - 3));
    end
  endtask

  // Closed loop through a link of gain 0.8. The averager is not compared
  // bit-exactly here: the ADC window depends on the clk_obs phase, so the
  // check is only that the output grows towards the inverse gain.
  real adapt_output [0:MAX_BLOCKS-1];
  real adapt_input [0:MAX_BLOCKS-1];
  real adapt_cross [0:MAX_BLOCKS-1];
  bit  adapt_changed [0:MAX_BLOCKS-1];
  int  adapt_previous [0:BLOCK_NEW-1];
  int  block_output [0:MAX_BLOCKS-1][0:BLOCK_NEW-1];
  bit  metering = 1'b0;

  always @(posedge clk_dac) begin : adapt_meter
    int  index;
    int  value;
    real x;
    real y;
    if (metering && in_segment && position > 0
        && (feed_periodic || position + meter_offset < sample_length[0])) begin
      index = position - 1 + meter_offset;
      if (index / BLOCK_NEW < MAX_BLOCKS) begin
        value = dac_history[(dac_edges - 1) % 1024];
        x = muted(index) ? 0.0 : real'(sample_at(0, index % sample_length[0]));
        block_output[index / BLOCK_NEW][index % BLOCK_NEW] = value;
        y = real'(value);
        adapt_output[index / BLOCK_NEW] += y * y;
        adapt_input[index / BLOCK_NEW] += x * x;
        adapt_cross[index / BLOCK_NEW] += x * y;

        // Note a block that differs from the one before it
        if (value != adapt_previous[index % BLOCK_NEW])
          adapt_changed[index / BLOCK_NEW] = 1'b1;
        adapt_previous[index % BLOCK_NEW] = value;
      end
    end
  end

  function automatic real block_gain(input int b);
    return adapt_cross[b] / adapt_input[b];
  endfunction

  // Share of the output power that no scalar gain on the input explains
  function automatic real block_residual(input int b);
    return 1.0 - adapt_cross[b] * adapt_cross[b] / (adapt_input[b] * adapt_output[b]);
  endfunction

  task automatic clear_meter();
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      adapt_output[b] = 0.0;
      adapt_input[b] = 0.0;
      adapt_cross[b] = 0.0;
      adapt_changed[b] = 1'b0;
    end
    metering = 1'b1;
  endtask

  task automatic test_adapt();
    int  first;
    int  blocks;
    real early;
    real late;
    load_cases("adapt", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    void'($value$plusargs("link_delay=%d", link_delay));
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
    blocks = sample_length[0] / BLOCK_NEW - 2;
    wait_blocks(0, blocks, (blocks + 5) * BLOCK_CYCLES, "adapt");
    for (int b = 1; b < blocks; b++)
      note($sformatf("block %0d: output to input RMS %0.4f, gain %0.4f, residual %0.5f", b,
                     $sqrt(adapt_output[b] / adapt_input[b]), block_gain(b), block_residual(b)));
    early = $sqrt(adapt_output[1] / adapt_input[1]);
    late = $sqrt(adapt_output[blocks - 1] / adapt_input[blocks - 1]);
    note($sformatf("output to input RMS: %0.4f in block 1, %0.4f in block %0d (link gain 0.8)",
                   early, late, blocks - 1));
    $display("adapt summary: seed %0d, clk_obs phase %0.3f, clk_dac %0.2f, RMS ratio %0.4f, %s", seed,
             obs_phase, (dac_start - core_start - period) / period, late,
             (late < early * 1.05 || late > 1.5) ? "fail" : "pass");
    if (late < early * 1.05 || late > 1.5)
      fail($sformatf("output RMS ratio %0.3f did not move towards 1.25", late));
  endtask

  // Adaptation with four clk_obs resets and a monitor delay that drifts
  // through one whole sample. The input repeats every block, so that a block equals
  // the one before it unless a swap came between them. A set of two
  // observations of blocks 4k and 4k + 2 swaps in at block 4k + 9, and a
  // discarded set leaves out its swap.
  localparam int DRIFT_BLOCKS = 71;
  localparam int DRIFT_RESETS = 4;
  localparam int DRIFT_FROM = 24;
  localparam int DRIFT_TO = 56;
  localparam real DRIFT_RESIDUAL = 0.01;
  localparam real DRIFT_JUMP = 0.05;

  task automatic wait_position(input int target);
    while (position < target || !in_segment)
      @(posedge clk_dac);
  endtask

  task automatic test_drift();
    int  first;
    int  set_count;
    int  missing;
    int  drift_missing;
    int  step_set;
    real ppm;
    real gain;
    real previous_gain;
    real worst_residual;
    real worst_jump;
    int  residual_block;
    int  jump_block;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    obs_set_phase = 0.5;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, -1, 0, 1'b1, -1, first);

    // Reset the capture side in the middle of the windows of blocks 4, 8,
    // 12 and 16, in each core cycle of an ADC sample
    for (int k = 0; k < DRIFT_RESETS; k++) begin
      wait_position(4 * (k + 1) * BLOCK_NEW + BLOCK_NEW / 2 + link_delay);
      @(posedge clk_obs);
      #((real'(k) + 0.37) * period);
      pulse_resets(RESET_OBS, OBS_RESET_NS, 1'b0);
    end

    // Drift clk_obs by one sample between blocks 24 and 56
    ppm = 1.0e6 / real'((DRIFT_TO - DRIFT_FROM) * BLOCK_NEW);
    wait_position(DRIFT_FROM * BLOCK_NEW);
    obs_new_period = dac_period / (1.0 + ppm * 1.0e-6);
    note($sformatf("clk_obs drifts at %0.1f ppm from block %0d", ppm, DRIFT_FROM));
    wait_position(DRIFT_TO * BLOCK_NEW);
    obs_new_period = dac_period;
    note($sformatf("clk_obs back at 0 ppm from block %0d", DRIFT_TO));
    wait_blocks(0, DRIFT_BLOCKS, (DRIFT_BLOCKS - DRIFT_TO + 4) * BLOCK_CYCLES, "drift");
    if (segment_count != 1)
      fail("the DAC output restarted during the drift run");

    // Swaps come only at blocks 4k + 9
    for (int b = 2; b < DRIFT_BLOCKS; b++)
      if (adapt_changed[b] && (b < 9 || (b - 9) % 4 != 0))
        fail($sformatf("coefficients changed at block %0d, outside the swap cadence", b));

    // Only the set with the reset and one set in the drift leave out their swap
    set_count = (DRIFT_BLOCKS - 9 + 3) / 4;
    missing = 0;
    drift_missing = 0;
    step_set = -1;
    for (int k = 0; k < set_count; k++) begin
      if (adapt_changed[4 * k + 9])
        continue;
      missing++;
      if (k >= 1 && k <= DRIFT_RESETS)
        note($sformatf("set %0d (blocks %0d and %0d) discarded after the clk_obs reset", k, 4 * k, 4 * k + 2));
      else if (k >= DRIFT_FROM / 4 && k <= DRIFT_TO / 4) begin
        drift_missing++;
        step_set = k;
        note($sformatf("set %0d (blocks %0d and %0d) discarded when the window stepped", k, 4 * k, 4 * k + 2));
      end
      else
        fail($sformatf("set %0d (blocks %0d and %0d) discarded without a reset or a window step", k, 4 * k,
                       4 * k + 2));
    end
    for (int k = 1; k <= DRIFT_RESETS; k++)
      if (adapt_changed[4 * k + 9])
        fail($sformatf("set %0d was used although a clk_obs reset cut its observation", k));
    if (drift_missing != 1)
      fail($sformatf("%0d sets discarded while the window drifted through one sample, expected 1", drift_missing));

    // The output follows the input through a scalar gain in every block, and
    // the gain moves in small steps towards the inverse of the link
    worst_residual = 0.0;
    worst_jump = 0.0;
    residual_block = -1;
    jump_block = -1;
    previous_gain = block_gain(1);
    for (int b = 1; b < DRIFT_BLOCKS; b++) begin
      gain = block_gain(b);
      if (block_residual(b) > worst_residual)
        worst_residual = block_residual(b);
      if (block_residual(b) > DRIFT_RESIDUAL && residual_block < 0)
        residual_block = b;
      if ((gain - previous_gain > DRIFT_JUMP || previous_gain - gain > DRIFT_JUMP) && jump_block < 0)
        jump_block = b;
      if (gain - previous_gain > worst_jump || previous_gain - gain > worst_jump)
        worst_jump = gain > previous_gain ? gain - previous_gain : previous_gain - gain;
      if (b % 4 == 1)
        note($sformatf("block %0d: gain %0.4f, residual %0.5f%s", b, gain, block_residual(b),
                       adapt_changed[b] ? "" : ", no swap"));
      previous_gain = gain;
    end
    if (residual_block >= 0)
      fail($sformatf("from block %0d the output is not a gain on the input (residual up to %0.4f, limit %0.2f)",
                     residual_block, worst_residual, DRIFT_RESIDUAL));
    if (jump_block >= 0)
      fail($sformatf("gain jumped by %0.4f at block %0d (largest %0.4f, limit %0.2f)",
                     block_gain(jump_block) - block_gain(jump_block - 1), jump_block, worst_jump, DRIFT_JUMP));
    if (step_set >= 0)
      note($sformatf("gain %0.4f before the step (block %0d), %0.4f after it (block %0d)",
                     block_gain(4 * step_set + 8), 4 * step_set + 8, block_gain(4 * step_set + 13),
                     4 * step_set + 13));
    note($sformatf("worst residual %0.5f, gain %0.4f in block 1 and %0.4f in block %0d", worst_residual,
                   block_gain(1), block_gain(DRIFT_BLOCKS - 1), DRIFT_BLOCKS - 1));
    if (block_gain(DRIFT_BLOCKS - 1) < 1.05 * block_gain(1) || block_gain(DRIFT_BLOCKS - 1) > 1.3)
      fail($sformatf("gain %0.4f at the end did not move towards 1.25", block_gain(DRIFT_BLOCKS - 1)));
  endtask

  // A burst of coefficient packets at every clk_fh edge, far beyond the
  // framer contract. Every beat must be taken once, and the output must go
  // on or restart at block 0. The packets write the identity to the inactive
  // copy, and no COMMIT follows. The core takes a beat at every edge, so the
  // FIFO does not fill and the run only reports whether fh_ready fell.
  localparam int BURST_PACKETS = 254;
  localparam int BURST_BEATS = 4 * BURST_PACKETS;

  function automatic logic [31:0] identity_beat(input int index);
    int bin;
    bin = 1 + (index / 4) % 127;
    return {4'b1001, 2'(index % 4), 3'b000, 7'(bin), index % 4 == 0 ? 16'd8192 : 16'd0};
  endfunction

  task automatic test_burst();
    int  p;
    int  first;
    int  s;
    int  taken;
    bit  ready_fell;
    real burst_start;
    load_cases("resets", 1'b1);
    link_mode = 1;
    link_gain = 14746;
    power_on_reset();
    p = new_plan(PLAN_PHASE, 1'b1);
    for (int c = 0; c < 64; c++)
      plan_add(p, c, -1);
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    settle("before the burst");

    // Queue the burst behind the next sample beat
    s = segment_count - 1;
    taken = config_accepted;
    wait (ring_tail - ring_head < LOOKAHEAD);
    burst_start = $realtime;
    ready_exempt_until = burst_start + 1.0e9;
    note($sformatf("%0d coefficient packets sent at once", BURST_PACKETS));

    // Feed the burst and watch fh_ready while it drains
    ready_fell = 1'b0;
    for (int i = 0; i < BURST_BEATS; i++) begin
      while (ring_tail - ring_head >= RING - 1)
        @(posedge clk_fh);
      ring_push(burst_start, identity_beat(i), -1);
    end
    while (config_accepted - taken < BURST_BEATS && $realtime < burst_start + 4.0 * real'(BLOCK_CYCLES) * period) begin
      @(posedge clk_fh);
      if (rst_core_n && rst_fh_n && !fh_ready)
        ready_fell = 1'b1;
    end
    ready_exempt_until = $realtime + 16.0 * fh_period;
    if (config_accepted - taken != BURST_BEATS)
      fail($sformatf("%0d beats of the burst taken, %0d sent", config_accepted - taken, BURST_BEATS));
    else
      note($sformatf("all %0d beats taken once in %0.0f core cycles, fh_ready %s", BURST_BEATS,
                     ($realtime - burst_start) / period, ready_fell ? "fell" : "stayed high"));
    recovered("after the burst", s, 1'b0);
  endtask

  // Capture-side resets eight blocks apart, each in the middle of an observed
  // window, while observation runs; the DAC output must go on and the RTL's
  // port-use assertions must hold
  task automatic test_obsreset();
    int first;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    for (int k = 0; k < 3; k++) begin
      wait_position(4 * (2 * k + 1) * BLOCK_NEW + BLOCK_NEW / 2 + link_delay);
      @(posedge clk_obs);
      #((real'(2 * k) + 0.37) * period);
      pulse_resets(RESET_OBS, OBS_RESET_NS, 1'b0);
    end
    wait_blocks(0, 26, 8 * BLOCK_CYCLES, "obsreset");
    if (segment_count != 1 || !in_segment)
      fail("a clk_obs reset interrupted the DAC output");
  endtask

  // Beats that a test sends itself, one after each sample beat
  task automatic send_beat(input logic [31:0] beat);
    wait (inject_tail - inject_head < 16);
    inject_beats[inject_tail % 16] = beat;
    inject_tail++;
  endtask

  function automatic logic [31:0] register_beat(input int address, input int value);
    return {4'b1000, 12'(address), 16'(value)};
  endfunction

  function automatic logic [31:0] control_beat(input int enables, input int length, input int step);
    return register_beat(0, (step << 8) | (length << 4) | enables);
  endfunction

  function automatic logic [31:0] probe_beat(input int index, input int entry, input int half);
    return {4'b1010, 2'(index), 4'b0000, 6'(entry), 16'(half)};
  endfunction

  // Wait until the framer has sent the given stream sample
  task automatic wait_stream(input int base, input int sample);
    while (2 * (beats_accepted - base) < sample)
      @(posedge clk_core);
  endtask

  // Response of block b over a band of 224-point DFT frequencies, as
  // sum(Y conj(X)) / sum(|X|^2). The input repeats every block, so a block
  // is one period of the output under its coefficients.
  task automatic band_response(input int b, input int from, input int to, output real re, output real im);
    real xr;
    real xi;
    real yr;
    real yi;
    real x;
    real c;
    real v;
    real power;
    int  k;
    re = 0.0;
    im = 0.0;
    power = 0.0;
    for (int m = from; m <= to; m++) begin
      xr = 0.0;
      xi = 0.0;
      yr = 0.0;
      yi = 0.0;
      for (int i = 0; i < BLOCK_NEW; i++) begin
        k = (m * i) % BLOCK_NEW;
        c = $cos(6.283185307179586 * real'(k) / real'(BLOCK_NEW));
        v = -$sin(6.283185307179586 * real'(k) / real'(BLOCK_NEW));
        x = real'(sample_at(0, i));
        xr += x * c;
        xi += x * v;
        yr += real'(block_output[b][i]) * c;
        yi += real'(block_output[b][i]) * v;
      end
      re += yr * xr + yi * xi;
      im += yi * xr - yr * xi;
      power += xr * xr + xi * xi;
    end
    re /= power;
    im /= power;
  endtask

  // Residual and gain steps over the blocks that carry input. A block whose
  // frame holds a muted sample is left out, and the gain step is taken
  // across the gap.
  task automatic check_scalar_gain(input string what, input int from, input int to,
                                   input int quiet_from, input int quiet_to);
    real gain;
    real previous_gain;
    real worst_residual;
    real worst_jump;
    int  previous;
    int  residual_block;
    int  jump_block;
    worst_residual = 0.0;
    worst_jump = 0.0;
    residual_block = -1;
    jump_block = -1;
    previous = -1;
    previous_gain = 0.0;
    for (int b = from; b < to; b++) begin
      if (b >= quiet_from && b <= quiet_to)
        continue;
      gain = block_gain(b);
      if (block_residual(b) > worst_residual)
        worst_residual = block_residual(b);
      if (block_residual(b) > DRIFT_RESIDUAL && residual_block < 0)
        residual_block = b;
      if (previous >= 0) begin
        if ((gain - previous_gain > DRIFT_JUMP || previous_gain - gain > DRIFT_JUMP) && jump_block < 0)
          jump_block = b;
        if (gain - previous_gain > worst_jump || previous_gain - gain > worst_jump)
          worst_jump = gain > previous_gain ? gain - previous_gain : previous_gain - gain;
      end
      if (b % 8 == 1)
        note($sformatf("%s block %0d: gain %0.4f, residual %0.5f", what, b, gain, block_residual(b)));
      previous = b;
      previous_gain = gain;
    end
    if (!(adapt_input[from] > 0.0) || !(adapt_output[to - 1] > 0.0))
      fail($sformatf("%s: no output measured in blocks %0d to %0d", what, from, to - 1));
    note($sformatf("%s: worst residual %0.5f, largest gain step %0.4f, gain %0.4f in block %0d and %0.4f in block %0d",
                   what, worst_residual, worst_jump, block_gain(from), from, block_gain(to - 1), to - 1));
    if (residual_block >= 0)
      fail($sformatf("%s: from block %0d the output is not a gain on the input (residual up to %0.4f, limit %0.2f)",
                     what, residual_block, worst_residual, DRIFT_RESIDUAL));
    if (jump_block >= 0)
      fail($sformatf("%s: gain jumped at block %0d (largest step %0.4f, limit %0.2f)", what, jump_block,
                     worst_jump, DRIFT_JUMP));
    if (block_gain(to - 1) < 1.05 * block_gain(from) || block_gain(to - 1) > 1.3)
      fail($sformatf("%s: gain %0.4f at the end did not move towards 1.25", what, block_gain(to - 1)));
  endtask

  // A set whose slope sum is zero: the input is silent for two sets while
  // clk_obs moves by half a sample against clk_dac, which turns the window's
  // residual delay by one sample. The broadband sets before them have set
  // the kept mark, so the silent sets write nothing, and the next sets
  // measure the new delay. The output must stay a scalar gain on the input.
  localparam int ZERO_BLOCKS = 56;
  localparam int ZERO_FROM = 14;
  localparam int ZERO_TO = 24;

  task automatic test_zeroset();
    int first;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    obs_set_phase = 0.2;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    mute_from = ZERO_FROM * BLOCK_NEW;
    mute_to = ZERO_TO * BLOCK_NEW;
    start_stream(0, 0, -1, 0, 1'b1, -1, first);

    // Move clk_obs by half a sample while the input is silent
    wait_position(17 * BLOCK_NEW);
    obs_new_period = dac_period * (1.0 + 1.0e-3);
    note("clk_obs 1000 ppm slow for 500 samples");
    wait_position(17 * BLOCK_NEW + 500);
    obs_new_period = dac_period;
    wait_blocks(0, ZERO_BLOCKS, (ZERO_BLOCKS - 14) * BLOCK_CYCLES, "zeroset");
    if (segment_count != 1)
      fail("the DAC output restarted during the silent sets");
    check_scalar_gain("zeroset", 1, ZERO_BLOCKS, ZERO_FROM, ZERO_TO);
  endtask

  // Tone-only sets between wideband ones at a monitor delay 0.9 samples
  // beyond OBS_DELAY. Sixteen probe tones in bins 112 to 127 carry the
  // tone-only sets, whose slope sum is zero, and OBS_DELAY moves the window
  // by one sample during the second tone-only stretch. The coefficients
  // must not jump, which the wideband blocks show in the tone band.
  localparam int TONE_BLOCKS = 64;
  localparam real TONE_TURN = 15.0;
  localparam real TONE_STEP = 0.05;

  task automatic test_tones();
    int  first;
    int  previous;
    int  turn_block;
    int  step_block;
    int  swaps;
    real change;
    real turn;
    real worst_turn;
    real worst_step;
    real tone_re;
    real tone_im;
    real low_re;
    real low_im;
    real ratio_re;
    real ratio_im;
    real previous_re;
    real previous_im;
    bit  quiet [0:TONE_BLOCKS-1];
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    link_fraction = 0.9;
    obs_set_phase = 0.2;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    mute_from = 14 * BLOCK_NEW;
    mute_to = 24 * BLOCK_NEW;
    start_stream(0, 0, -1, 0, 1'b1, -1, first);

    // Probe entries 0 to 15 on bins 112 to 127, amplitude 1000
    for (int entry = 0; entry < 16; entry++) begin
      send_beat(probe_beat(0, entry, 1000));
      send_beat(probe_beat(1, entry, 0));
      send_beat(probe_beat(2, entry, 16'h8000 | (112 + entry)));
    end

    // First tone-only stretch, blocks 14 to 23. A CONTROL write reaches the
    // block whose samples arrive with it only after the pass of the block
    // before has looked its bins up, so it is sent 100 samples into a block.
    wait_stream(0, 14 * BLOCK_NEW + 100);
    send_beat(control_beat(7, 1, 4));
    wait_stream(0, 23 * BLOCK_NEW + 100);
    send_beat(control_beat(5, 1, 4));

    // Second stretch, blocks 38 to 47, with a window move
    wait_stream(0, 30 * BLOCK_NEW);
    mute_from = 38 * BLOCK_NEW;
    mute_to = 48 * BLOCK_NEW;
    wait_stream(0, 38 * BLOCK_NEW + 100);
    send_beat(control_beat(7, 1, 4));
    wait_stream(0, 42 * BLOCK_NEW);
    send_beat(register_beat(2, 21));
    note("OBS_DELAY set to 21 during the tone-only sets");
    wait_stream(0, 47 * BLOCK_NEW + 100);
    send_beat(control_beat(5, 1, 4));
    wait_blocks(0, TONE_BLOCKS, 30 * BLOCK_CYCLES, "tones");
    if (segment_count != 1)
      fail("the DAC output restarted during the tone-only sets");

    // Tone band (bins 112 to 127) against the band below it in each
    // wideband block: no turn, and no step larger than an update of 1/16 at
    // a loop phase below 60 degrees gives
    for (int b = 0; b < TONE_BLOCKS; b++)
      quiet[b] = b == 0 || (b >= 14 && b <= 24) || (b >= 38 && b <= 48);
    previous = -1;
    worst_turn = 0.0;
    worst_step = 0.0;
    turn_block = -1;
    step_block = -1;
    for (int b = 0; b < TONE_BLOCKS; b++) begin
      if (quiet[b])
        continue;
      band_response(b, 98, 111, tone_re, tone_im);
      band_response(b, 8, 80, low_re, low_im);
      ratio_re = (tone_re * low_re + tone_im * low_im) / (low_re * low_re + low_im * low_im);
      ratio_im = (tone_im * low_re - tone_re * low_im) / (low_re * low_re + low_im * low_im);
      turn = $atan2(ratio_im, ratio_re) * 180.0 / 3.141592653589793;
      if (turn > worst_turn || -turn > worst_turn) begin
        worst_turn = turn > 0.0 ? turn : -turn;
        turn_block = b;
      end
      change = 0.0;
      if (previous >= 0) begin
        // Sets of two observations swap in at blocks 4k + 1 only
        swaps = (b - 1) / 4 - (previous - 1) / 4;
        change = $sqrt((ratio_re - previous_re) ** 2 + (ratio_im - previous_im) ** 2)
               / $sqrt(previous_re ** 2 + previous_im ** 2) / real'(swaps > 0 ? swaps : 1);
        if (change > worst_step) begin
          worst_step = change;
          step_block = b;
        end
      end
      if (b % 4 == 1 || b == previous + 12 || change > 0.02)
        note($sformatf("tones block %0d: tone band %0.4f at %0.1f degrees against the band below, gain %0.4f",
                       b, $sqrt(ratio_re ** 2 + ratio_im ** 2), turn, block_gain(b)));
      previous = b;
      previous_re = ratio_re;
      previous_im = ratio_im;
    end
    note($sformatf("tones: largest turn %0.1f degrees (block %0d), largest step %0.4f a swap (block %0d)", worst_turn,
                   turn_block, worst_step, step_block));
    if (previous < 0 || worst_turn != worst_turn)
      fail("tones: no wideband block measured");
    if (worst_turn > TONE_TURN)
      fail($sformatf("the tone band turned by %0.1f degrees at block %0d, limit %0.0f", worst_turn, turn_block,
                     TONE_TURN));
    if (worst_step > TONE_STEP)
      fail($sformatf("the tone band jumped by %0.4f a swap at block %0d, limit %0.2f", worst_step, step_block,
                     TONE_STEP));
    if (block_gain(TONE_BLOCKS - 1) < 1.05 * block_gain(1))
      fail($sformatf("gain %0.4f at the end did not move towards the inverse link", block_gain(TONE_BLOCKS - 1)));
  endtask

  // Tone-only sets after wideband sets at a residual delay of four samples
  // (link 24 samples, OBS_DELAY 20). The wideband sets set the kept mark, so
  // the tone-only sets write nothing, and in every wideband block the tone
  // band stays level with the band below within 1%. Three tone-only sets
  // that wrote would each move the tone bins by up to 1.5% at these gains.
  localparam int TONE_DELAY_BLOCKS = 40;
  localparam real TONE_DELAY_LEVEL = 0.01;

  task automatic test_tonedelay();
    int  first;
    int  level_block;
    real tone_re;
    real tone_im;
    real low_re;
    real low_im;
    real level;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    link_delay = 24;
    obs_set_phase = 0.2;
    level_block = -1;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    mute_from = 14 * BLOCK_NEW;
    mute_to = 28 * BLOCK_NEW;
    start_stream(0, 0, -1, 0, 1'b1, -1, first);

    // Probe entries 0 to 4 on bins 62 to 66, on in blocks 14 to 27
    for (int entry = 0; entry < 5; entry++) begin
      send_beat(probe_beat(0, entry, 1000));
      send_beat(probe_beat(1, entry, 0));
      send_beat(probe_beat(2, entry, 16'h8000 | (62 + entry)));
    end
    wait_stream(0, 14 * BLOCK_NEW + 100);
    send_beat(control_beat(7, 1, 4));
    wait_stream(0, 27 * BLOCK_NEW + 100);
    send_beat(control_beat(5, 1, 4));
    wait_blocks(0, TONE_DELAY_BLOCKS, (TONE_DELAY_BLOCKS + 5) * BLOCK_CYCLES, "tonedelay");
    if (segment_count != 1)
      fail("the DAC output restarted during the tone-only sets");

    // Tone band (bins 62 to 66) against the band below it
    for (int b = 1; b < TONE_DELAY_BLOCKS; b++) begin
      if (b >= 14 && b <= 28)
        continue;
      band_response(b, 54, 58, tone_re, tone_im);
      band_response(b, 8, 45, low_re, low_im);
      level = $sqrt((tone_re ** 2 + tone_im ** 2) / (low_re ** 2 + low_im ** 2));
      if (b % 4 == 1)
        note($sformatf("tonedelay block %0d: tone band %0.4f of the band below, gain %0.4f", b, level,
                       block_gain(b)));
      if (!(level > 1.0 - TONE_DELAY_LEVEL && level < 1.0 + TONE_DELAY_LEVEL) && level_block < 0) begin
        level_block = b;
        fail($sformatf("tonedelay: block %0d has the tone band at %0.4f of the band below, limit %0.2f off",
                       b, level, TONE_DELAY_LEVEL));
      end
    end
  endtask

  // A change of OBS_DELAY by eight samples during tone-only sets. Wideband
  // sets through a link of 24 samples against an OBS_DELAY of 20 set the
  // kept mark, and the change to 28 clears it. Every later tone-only set
  // has a slope sum of zero and must take the identity phasor, which at the
  // new residual of four samples the other way leaves probe
  // tones in bins 61 to 67 turned by at most 20 degrees. Below 25 degrees an
  // update of 2^-2 carries the tone bins to the inverse link gain and past it
  // by less than 2%. In each wideband block after the tones the tone band
  // must therefore lie above the band below and at most 4% above 1.25.
  // Keep this test at seed 1. Its phases put the residual at 4.1 samples
  // before the change and 4.0 after it, and one sample more would turn the
  // tone bins by 60 to 100 degrees, too far for the identity phasor.
  localparam int JUMP_BLOCKS = 56;
  localparam int JUMP_FROM = 14;
  localparam int JUMP_TO = 44;
  localparam int JUMP_DELAY = 28;
  localparam real JUMP_INVERSE = 1.25;
  localparam real JUMP_MARGIN = 0.04;
  localparam real JUMP_LEAD = 0.05;

  task automatic test_delayjump();
    int  first;
    int  high_block;
    int  low_block;
    real tone_re;
    real tone_im;
    real low_re;
    real low_im;
    real tone;
    real low;
    real highest;
    real lowest_lead;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    link_delay = 24;
    obs_set_phase = 0.2;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    mute_from = JUMP_FROM * BLOCK_NEW;
    mute_to = JUMP_TO * BLOCK_NEW;
    start_stream(0, 0, -1, 0, 1'b1, -1, first);

    // Load probe entries 0 to 6 on bins 61 to 67
    for (int entry = 0; entry < 7; entry++) begin
      send_beat(probe_beat(0, entry, 1000));
      send_beat(probe_beat(1, entry, 0));
      send_beat(probe_beat(2, entry, 16'h8000 | (61 + entry)));
    end

    // Send tones alone at step 2^-2 and change OBS_DELAY in the second set
    wait_stream(0, JUMP_FROM * BLOCK_NEW + 100);
    send_beat(control_beat(7, 1, 2));
    wait_stream(0, 17 * BLOCK_NEW + BLOCK_NEW / 2);
    send_beat(register_beat(2, JUMP_DELAY));
    note($sformatf("OBS_DELAY set to %0d during the tone-only sets", JUMP_DELAY));
    wait_stream(0, (JUMP_TO - 1) * BLOCK_NEW + 100);
    send_beat(control_beat(5, 1, 4));
    wait_blocks(0, JUMP_BLOCKS, (JUMP_BLOCKS - JUMP_TO + 5) * BLOCK_CYCLES, "delayjump");
    if (segment_count != 1)
      fail("the DAC output restarted during the tone-only sets");

    // Compare the tone band with the inverse link and the band below
    high_block = -1;
    low_block = -1;
    highest = 0.0;
    lowest_lead = 1.0e9;
    for (int b = JUMP_TO + 1; b < JUMP_BLOCKS; b++) begin
      band_response(b, 54, 58, tone_re, tone_im);
      band_response(b, 8, 45, low_re, low_im);
      tone = $sqrt(tone_re ** 2 + tone_im ** 2);
      low = $sqrt(low_re ** 2 + low_im ** 2);
      note($sformatf("delayjump block %0d: tone band %0.4f, band below %0.4f, gain %0.4f", b, tone, low,
                     block_gain(b)));
      if (tone > highest || high_block < 0) begin
        highest = tone;
        high_block = b;
      end
      if (tone / low < lowest_lead || low_block < 0) begin
        lowest_lead = tone / low;
        low_block = b;
      end
    end
    note($sformatf("delayjump: tone band at most %0.4f (block %0d), at least %0.4f of the band below (block %0d)",
                   highest, high_block, lowest_lead, low_block));
    if (highest != highest || lowest_lead != lowest_lead)
      fail("delayjump: no wideband block measured after the tones");
    if (highest > JUMP_INVERSE * (1.0 + JUMP_MARGIN))
      fail($sformatf("delayjump: block %0d has the tone band at %0.4f, more than %0.0f%% above the inverse link gain %0.2f",
                     high_block, highest, 100.0 * JUMP_MARGIN, JUMP_INVERSE));
    if (lowest_lead < 1.0 + JUMP_LEAD)
      fail($sformatf("delayjump: block %0d has the tone band at %0.4f of the band below, limit %0.2f",
                     low_block, lowest_lead, 1.0 + JUMP_LEAD));
  endtask

  // A restart or a core reset during the slope sweep or the update pass.
  // Each case starts from reset through a link of gain 0.5, is cut, and
  // goes on from a new stream through a link of gain 0.8. Every swap after
  // the cut must be the update of a clean set: the gain step from h to h'
  // gives the link gain that the set measured, g = (1 - 16 (h'/h - 1)) / h,
  // which must be 0.8 within CUT_TOLERANCE. The first swap after a restart
  // may hold observations from before it and is left out.
  localparam int CUT_RESTART = 0;
  localparam int CUT_CORE = 1;
  localparam int CUT_BLOCKS = 30;
  localparam real CUT_TOLERANCE = 0.08;

  function automatic real measured_link(input int b);
    return (1.0 - 16.0 * (block_gain(b) / block_gain(b - 1) - 1.0)) / block_gain(b - 1);
  endfunction

  task automatic check_swaps(input string what, input int blocks, input real link, input int skip);
    int  swaps;
    real measured;
    swaps = 0;
    for (int b = 2; b < blocks; b++) begin
      if (!adapt_changed[b])
        continue;
      measured = measured_link(b);
      swaps++;
      if (swaps <= skip) begin
        note($sformatf("%s: swap at block %0d measures link gain %0.3f, left out", what, b, measured));
        continue;
      end
      note($sformatf("%s: swap at block %0d measures link gain %0.3f (link %0.2f)", what, b, measured, link));
      if (measured > link + CUT_TOLERANCE || measured < link - CUT_TOLERANCE)
        fail($sformatf("%s: the swap at block %0d measures link gain %0.3f, expected %0.2f within %0.2f",
                       what, b, measured, link, CUT_TOLERANCE));
    end
    if (swaps <= skip)
      fail($sformatf("%s: no swap to check", what));
  endtask

  task automatic slope_cut(input int kind, input int period_index, input int cycle, input string what);
    int first;
    int s;
    int base;
    note($sformatf("step: %s", what));
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
    wait_core(300);
    link_gain = 8192;
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    s = segment_count;
    base = beats_accepted;
    if (kind == CUT_RESTART) begin
      // Stop before the beat that the check of the period needs
      start_stream(0, 0, 112 * period_index + 87, 0, 1'b1, -1, first);
      wait_stream_done();
      wait_segment_end(s, 4 * BLOCK_CYCLES);
    end
    else begin
      start_stream(0, 0, -1, 0, 1'b1, -1, first);
      wait_stream(base, BLOCK_NEW * period_index + 174 + cycle / 4);
      stop_stream();
      pulse_resets(RESET_CORE, CORE_RESET_NS, 1'b0);
      wait_segment_end(s, 4 * BLOCK_CYCLES);
    end
    check_swaps({what, ", before the cut"}, 10, 0.5, 0);

    // New stream through the other link
    wait_core(random_range(1000, 2000));
    link_gain = 13107;
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    wait_blocks(s + 1, CUT_BLOCKS, (CUT_BLOCKS + 5) * BLOCK_CYCLES, what);
    stop_stream();
    wait_segment_end(s + 1, 4 * BLOCK_CYCLES);
    check_swaps({what, ", after the cut"}, CUT_BLOCKS, 0.8, kind == CUT_RESTART ? 1 : 0);
  endtask

  task automatic test_slopereset();
    load_cases("drift", 1'b0);
    link_mode = 1;
    obs_set_phase = 0.2;
    power_on_reset();
    // Set 2 (blocks 8 and 10) completes in period 12, and its pass runs in
    // periods 13 to 16
    slope_cut(CUT_RESTART, 13, 2, "restart in the first quarter of an update pass");
    slope_cut(CUT_RESTART, 15, 2, "restart in the third quarter of an update pass");
    slope_cut(CUT_CORE, 12, 300, "core reset in the slope sweep");
    slope_cut(CUT_CORE, 14, 100, "core reset in the second quarter of an update pass");
  endtask

  // Adaptation with clk_obs 20 ppm and then 50 ppm fast, in sets of four
  // observations at step 2^-4. The output must stay a scalar gain on the
  // input and move towards the inverse link in each stretch. Longer sets are
  // not run: the input repeats every block, so X and X2 correlate in every
  // set, and with 16 observations the H2 update alone pulls the output off
  // a scalar gain even at 0 ppm.
  localparam int OBSPPM_SPLIT = 128;
  localparam int OBSPPM_BLOCKS = 256;

  task automatic test_obsppm();
    int first;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    obs_set_phase = 0.2;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    send_beat(control_beat(5, 2, 4));
    wait_position(2 * BLOCK_NEW);
    obs_new_period = dac_period / (1.0 + 20.0e-6);
    note("clk_obs 20 ppm fast");
    wait_position(OBSPPM_SPLIT * BLOCK_NEW);
    obs_new_period = dac_period / (1.0 + 50.0e-6);
    note("clk_obs 50 ppm fast");
    wait_blocks(0, OBSPPM_BLOCKS, (OBSPPM_BLOCKS - OBSPPM_SPLIT + 5) * BLOCK_CYCLES, "obsppm");
    if (segment_count != 1)
      fail("the DAC output restarted under the clk_obs offset");
    check_scalar_gain("obsppm at 20 ppm", 1, OBSPPM_SPLIT, -1, -1);
    check_scalar_gain("obsppm at 50 ppm", 1, OBSPPM_BLOCKS, -1, -1);
  endtask

  // A restart or a core reset during an update pass or a slope sweep, with
  // adaptation running. Each cut starts from reset through a link of gain
  // 1.25 and goes on from a new stream through a link of 0.8, so that sums
  // kept from before the cut would measure a link between the two in the
  // bins that a stopped pass had not cleared.
  //
  // A swap from band response h to h' implies the link gain
  // G = (1 - 2^s (h'/h - 1)) / h, since the update gives H1' = H1 + H1 (1 - G H1) 2^-s.
  // G of every quarter of the band must lie within PASS_LIMIT of the link,
  // so the change h'/h - 1 may differ from a clean set's change by at most
  // PASS_LIMIT |h| 2^-s, about 1.6% of h at step 2^-2 against normal changes
  // of 2 to 8%. Clean sets here come within 0.05 of the link. A set with one
  // stale sum in three measures (1.25 + 2 * 0.8) / 3, 0.15 off, and a stopped
  // pass made active in its first quarter about 0.09.
  localparam int PASS_BLOCKS = 26;
  localparam int PASS_STEP = 2;
  localparam int PASS_SET_END = 12;
  localparam int PASS_GAIN_BEFORE = 20480;
  localparam int PASS_GAIN_AFTER = 13107;
  localparam real PASS_LIMIT = 0.07;
  localparam real PASS_IDENTITY = 0.01;
  localparam int PASS_LAUNCH = 222;
  localparam int QUARTER_FROM [4] = '{2, 30, 58, 86};
  localparam int QUARTER_TO [4] = '{25, 53, 81, 109};

  string bad_input = "";
  real   quarter_re [0:3];
  real   quarter_im [0:3];
  real   from_re [0:3];
  real   from_im [0:3];
  real   kept_re [0:3];
  real   kept_im [0:3];
  int    kept_output [0:BLOCK_NEW-1];
  real   pass_worst = 0.0;

  // Response of block b in four bands, one for each period of the pass
  task automatic measure_quarters(input int b);
    for (int q = 0; q < 4; q++)
      band_response(b, QUARTER_FROM[q], QUARTER_TO[q], quarter_re[q], quarter_im[q]);
  endtask

  task automatic implied_link(input real h_re, input real h_im, input real next_re, input real next_im,
                              output real g_re, output real g_im);
    real power;
    real ratio_re;
    real ratio_im;
    real law_re;
    real law_im;
    power = h_re * h_re + h_im * h_im;
    ratio_re = (next_re * h_re + next_im * h_im) / power;
    ratio_im = (next_im * h_re - next_re * h_im) / power;
    law_re = 1.0 - real'(1 << PASS_STEP) * (ratio_re - 1.0);
    law_im = -real'(1 << PASS_STEP) * ratio_im;
    g_re = (law_re * h_re + law_im * h_im) / power;
    g_im = (law_im * h_re - law_re * h_im) / power;
  endtask

  // Compare each quarter's change from from_* to quarter_* with a clean set's
  task automatic judge_change(input string what, input real link, input bit judged);
    real   g_re;
    real   g_im;
    real   change;
    real   deviation;
    real   worst;
    int    worst_quarter;
    string text;
    text = "";
    worst = -1.0;
    worst_quarter = 0;
    for (int q = 0; q < 4; q++) begin
      implied_link(from_re[q], from_im[q], quarter_re[q], quarter_im[q], g_re, g_im);
      change = $sqrt((quarter_re[q] ** 2 + quarter_im[q] ** 2) / (from_re[q] ** 2 + from_im[q] ** 2)) - 1.0;
      deviation = $sqrt((g_re - link) ** 2 + g_im ** 2);
      text = {text, $sformatf(" %0.2f%% (G %0.3f at %0.1f degrees)", 100.0 * change, $sqrt(g_re ** 2 + g_im ** 2),
                              $atan2(g_im, g_re) * 180.0 / 3.141592653589793)};
      if (deviation > worst || deviation != deviation) begin
        worst = deviation;
        worst_quarter = q;
      end
    end
    note($sformatf("%s: quarters change by%s, link %0.3f", what, text, link));
    if (!judged)
      return;
    if (worst > pass_worst)
      pass_worst = worst;
    if (!(worst <= PASS_LIMIT))
      fail($sformatf("%s: quarter %0d implies a link gain %0.3f off %0.3f, limit %0.2f", what, worst_quarter, worst,
                     link, PASS_LIMIT));
  endtask

  // Swaps at blocks first, first + 4 and so on, each the update of a clean
  // set. After a restart the blocks spanning and skipped, those of the two
  // discarded sets, must get none.
  task automatic check_pass_swaps(input string what, input int blocks, input int first, input int spanning,
                                  input int skipped, input real link);
    bit    due;
    int    swaps;
    swaps = 0;
    for (int b = 2; b < blocks; b++) begin
      due = b >= first && (b - first) % 4 == 0;
      if (adapt_changed[b] && !due) begin
        if (b == spanning)
          fail($sformatf("%s: swap at block %0d from the set that spans the restart, which must be discarded", what,
                         b));
        else
          fail($sformatf("%s: swap at block %0d, where none is due", what, b));
        continue;
      end
      if (!adapt_changed[b]) begin
        if (due)
          fail($sformatf("%s: no swap at block %0d", what, b));
        else if (b == spanning)
          note($sformatf("%s: no swap at block %0d, the set that spans the restart is discarded", what, b));
        else if (b == skipped)
          note($sformatf("%s: no swap at block %0d, the set in the stopped pass's half is discarded", what, b));
        continue;
      end
      swaps++;
      measure_quarters(b - 1);
      from_re = quarter_re;
      from_im = quarter_im;
      measure_quarters(b);
      judge_change($sformatf("%s, swap at block %0d", what, b), link, 1'b1);
    end
    if (swaps == 0)
      fail($sformatf("%s: no swap to judge", what));
  endtask

  // Cycle of the block grid at time t, from the launch of block 0
  function automatic string grid_place(input real t);
    real  cycles;
    int   index;
    cycles = (t - block_time[0]) / period + real'(PASS_LAUNCH) + real'(BLOCK_CYCLES);
    index = int'($floor(cycles / real'(BLOCK_CYCLES)));
    return $sformatf("cycle %0.0f of period %0d", cycles - real'(index * BLOCK_CYCLES), index);
  endfunction

  task automatic pass_cut(input int kind, input int period_index, input int cycle, input string what);
    int  first;
    int  s;
    int  base;
    int  last;
    int  pending;
    int  quarter;
    int  differ;
    int  first_swap;
    int  spanning;
    int  skipped;
    real cut_time;
    real g_before;
    real g_after;
    real early;
    real late;
    g_before = real'(PASS_GAIN_BEFORE) / 16384.0;
    g_after = real'(PASS_GAIN_AFTER) / 16384.0;
    note($sformatf("step: %s", what));
    pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
    wait_core(300);
    link_gain = PASS_GAIN_BEFORE;
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    s = segment_count;
    base = beats_accepted;

    // Adapt, then cut
    if (kind == CUT_RESTART) begin
      // Stop one beat short of the check at cycle 2 of the period
      start_stream(0, 0, 112 * (period_index + (bad_input == "late" ? 1 : 0)) + 87, 0, 1'b1, -1, first);
      send_beat(control_beat(5, 1, PASS_STEP));
      wait_stream_done();
      cut_time = $realtime;
    end
    else begin
      start_stream(0, 0, -1, 0, 1'b1, -1, first);
      send_beat(control_beat(5, 1, PASS_STEP));
      wait_stream(base, BLOCK_NEW * period_index + 174 + cycle / 4);
      stop_stream();
      cut_time = $realtime;
      if (bad_input == "cut")
        note("core reset left out, the stream stops alone");
      else begin
        pulse_resets(RESET_CORE, CORE_RESET_NS, 1'b0);
        note($sformatf("core reset at %s", grid_place(cut_time)));
      end
    end
    wait_segment_end(s, 4 * BLOCK_CYCLES);
    last = segment_blocks[s] - 1;
    check_pass_swaps({what, ", before the cut"}, last + 1, 9, -1, -1, g_before);
    measure_quarters(last);
    kept_re = quarter_re;
    kept_im = quarter_im;
    for (int i = 0; i < BLOCK_NEW; i++)
      kept_output[i] = block_output[last][i];
    note($sformatf("%s: %0d whole blocks before the cut, gain %0.4f in block %0d", what, last + 1, block_gain(last),
                   last));

    // New stream through the other link
    link_gain = bad_input == "link" ? PASS_GAIN_BEFORE : PASS_GAIN_AFTER;
    if (kind == CUT_RESTART && bad_input == "commit") begin
      ring_push($realtime, register_beat(1, 0), -1);
      note("COMMIT written while the schedule is stopped");
    end
    wait_core(random_range(1000, 2000));
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    send_beat(control_beat(5, 1, PASS_STEP));
    for (int b = 5; b <= PASS_BLOCKS; b += 4) begin
      wait_blocks(s + 1, b, (b + 5) * BLOCK_CYCLES, what);
      note($sformatf("%s: block %0d, output to input RMS %0.4f", what, b - 1,
                     $sqrt(adapt_output[b - 1] / adapt_input[b - 1])));
    end
    wait_blocks(s + 1, PASS_BLOCKS, 4 * BLOCK_CYCLES, what);
    stop_stream();
    wait_segment_end(s + 1, 4 * BLOCK_CYCLES);
    if (segment_count != s + 2)
      fail($sformatf("%s: %0d DAC segments after the cut, expected one", what, segment_count - s - 1));

    // A restart keeps the coefficients, a core reset loads the identity
    if (kind == CUT_RESTART) begin
      pending = 0;
      for (int b = 9; b <= period_index; b += 4)
        if (b > last)
          pending++;
      if (pending == 0) begin
        differ = 0;
        for (int i = 0; i < BLOCK_NEW; i++)
          if (block_output[1][i] != kept_output[i])
            differ++;
        note($sformatf("%s: block 1 after the cut differs from block %0d before it in %0d samples", what, last,
                       differ));
        if (differ != 0)
          fail($sformatf("%s: block 1 differs from the last block before the restart in %0d samples", what,
                         differ));
      end
      else begin
        from_re = kept_re;
        from_im = kept_im;
        measure_quarters(1);
        judge_change($sformatf("%s, block %0d to block 1 over the swap that block %0d missed", what, last,
                               last + 2), g_before, 1'b1);
      end

      // Expect the spanning set and the next one, in the stopped pass's
      // half, to be discarded. A restart in the last quarter leaves the
      // spanning set one observation short, so its slot is block 7.
      quarter = period_index - PASS_SET_END - 1;
      spanning = quarter < 2 ? 9 : 7;
      skipped = spanning + 4;
      first_swap = spanning + 8;
    end
    else begin
      note($sformatf("%s: block 1 after the cut has gain %0.4f and residual %0.5f", what, block_gain(1),
                     block_residual(1)));
      if (block_gain(1) > 1.0 + PASS_IDENTITY || block_gain(1) < 1.0 - PASS_IDENTITY
          || block_residual(1) > PASS_IDENTITY)
        fail($sformatf("%s: block 1 after the core reset has gain %0.4f, not the identity within %0.2f", what,
                       block_gain(1), PASS_IDENTITY));
      first_swap = 9;
      spanning = -1;
      skipped = -1;
    end
    check_pass_swaps({what, ", after the cut"}, PASS_BLOCKS, first_swap, spanning, skipped, g_after);

    // Convergence as in adapt
    early = $sqrt(adapt_output[1] / adapt_input[1]);
    late = $sqrt(adapt_output[PASS_BLOCKS - 1] / adapt_input[PASS_BLOCKS - 1]);
    note($sformatf("%s: output to input RMS %0.4f in block 1, %0.4f in block %0d", what, early, late,
                   PASS_BLOCKS - 1));
    if (late < early * 1.05 || late > 1.5)
      fail($sformatf("%s: output RMS ratio %0.4f in block %0d did not move from %0.4f towards 1.25", what, late,
                     PASS_BLOCKS - 1, early));
  endtask

  task automatic test_restartpass();
    load_cases("drift", 1'b0);
    link_mode = 1;
    pass_worst = 0.0;
    power_on_reset();
    // Set 2 (blocks 8 and 10) completes in period 12, and its pass runs in
    // periods 13 to 16. Set 3 completes in period 16.
    pass_cut(CUT_RESTART, PASS_SET_END + 2, 2, "restart in the second quarter of an update pass");
    pass_cut(CUT_RESTART, PASS_SET_END + 4, 2, "restart in the last quarter of an update pass, ahead of a slope sweep");
    pass_cut(CUT_CORE, PASS_SET_END, 450, "core reset in the second slope sweep");
    pass_cut(CUT_CORE, PASS_SET_END + 3, 150, "core reset in the third quarter of an update pass");
    note($sformatf("restartpass: largest deviation of an implied link gain %0.3f, limit %0.2f", pass_worst,
                   PASS_LIMIT));
  endtask

  // An OBS_DELAY change while the schedule is stopped, between the first and
  // the second observation of a set. The stream stops one beat short of the
  // check at cycle 2 of period 15, after set 3 has accumulated block 12, and
  // OBS_DELAY moves by 1 to 7 samples before the stream resumes. The link
  // keeps its delay. Set 3 then takes block 0 of the new run through a
  // window the change away from its first one, and it must be discarded:
  // its pass in periods 3 to 6 writes nothing and commits nothing, so no
  // swap comes at block 7. The restart also stops the pass of set 2, so set
  // 4 (blocks 2 and 4) is discarded as well and the next swap is at block 15.
  // A COMMIT whose swap is decided in period 5 shows what set 3's pass has
  // written by then. It makes the stopped pass's words in bins 1 to 63
  // active, and bins 66 to 125 must not move.
  localparam int DELAY_RESTART_PERIOD = 15;
  localparam int DELAY_BLOCKS = 24;
  localparam int DELAY_COMMIT = 6;
  localparam int DELAY_COMMIT_SAMPLE = DELAY_COMMIT * BLOCK_NEW + 56;
  localparam int DELAY_FIRST_SWAP = 15;
  localparam real DELAY_STILL = 0.01;

  task automatic test_delayrestart();
    int    first;
    int    s;
    int    base;
    int    last;
    int    delay;
    int    change;
    int    differ;
    real   moved;
    real   still;
    string label;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = PASS_GAIN_AFTER;
    delay = random_range(10, 60);
    change = random_range(1, 7);
    if (next_random() % 2 == 0)
      change = -change;
    link_delay = delay;
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b0));
    s = segment_count;

    // Adapt, then stop after set 3 has taken its first observation
    start_stream(0, 0, 112 * DELAY_RESTART_PERIOD + 87, 0, 1'b1, -1, first);
    send_beat(register_beat(2, delay));
    send_beat(control_beat(5, 1, PASS_STEP));
    note($sformatf("delayrestart: link and OBS_DELAY %0d samples, stream stops before the check of period %0d",
                   delay, DELAY_RESTART_PERIOD));
    wait_stream_done();
    wait_segment_end(s, 4 * BLOCK_CYCLES);
    last = segment_blocks[s] - 1;
    check_pass_swaps("delayrestart, before the restart", last + 1, 9, -1, -1, 0.8);
    for (int i = 0; i < BLOCK_NEW; i++)
      kept_output[i] = block_output[last][i];
    measure_quarters(last);
    kept_re = quarter_re;
    kept_im = quarter_im;

    // Move OBS_DELAY while the schedule is stopped
    ring_push($realtime, register_beat(2, delay + change), -1);
    note($sformatf("delayrestart: OBS_DELAY written %0d while the schedule is stopped", delay + change));
    wait_core(random_range(1000, 2000));
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    base = beats_accepted;
    start_stream(0, 0, -1, -1, 1'b1, -1, first);
    wait_stream(base, DELAY_COMMIT_SAMPLE);
    send_beat(register_beat(1, 0));
    note("delayrestart: COMMIT written in period 5");
    wait_blocks(s + 1, DELAY_BLOCKS, (DELAY_BLOCKS + 5) * BLOCK_CYCLES, "delayrestart");
    stop_stream();
    wait_segment_end(s + 1, 4 * BLOCK_CYCLES);
    if (segment_count != s + 2)
      fail($sformatf("delayrestart: %0d DAC segments after the restart, expected one", segment_count - s - 1));

    // A restart keeps the coefficients, and block 1 may hold a swap that
    // came after the last block the DAC sent
    if (last >= 13) begin
      differ = 0;
      for (int i = 0; i < BLOCK_NEW; i++)
        if (block_output[1][i] != kept_output[i])
          differ++;
      if (differ != 0)
        fail($sformatf("delayrestart: block 1 differs from the last block before the restart in %0d samples", differ));
    end
    else begin
      from_re = kept_re;
      from_im = kept_im;
      measure_quarters(1);
      judge_change($sformatf("delayrestart, block %0d to block 1 over the swap at block 13", last), 0.8, 1'b1);
    end

    // Changes only at the COMMIT and at blocks 15, 19 and 23. The later
    // swaps run with OBS_DELAY off the link, so they are reported, not judged.
    for (int b = 2; b < DELAY_BLOCKS; b++) begin
      if (!adapt_changed[b]) begin
        if (b >= DELAY_FIRST_SWAP && (b - DELAY_FIRST_SWAP) % 4 == 0)
          fail($sformatf("delayrestart: no swap at block %0d", b));
        continue;
      end
      measure_quarters(b - 1);
      from_re = quarter_re;
      from_im = quarter_im;
      measure_quarters(b);
      label = $sformatf("delayrestart, swap at block %0d", b);
      judge_change(label, 0.8, 1'b0);
      if (b == DELAY_COMMIT) begin
        still = 0.0;
        for (int q = 2; q < 4; q++) begin
          moved = $sqrt(((quarter_re[q] - from_re[q]) ** 2 + (quarter_im[q] - from_im[q]) ** 2)
                        / (from_re[q] ** 2 + from_im[q] ** 2));
          if (moved > still)
            still = moved;
        end
        if (still > DELAY_STILL)
          fail($sformatf("delayrestart: the COMMIT at block %0d moves bins 66 to 125 by %0.2f%%, limit %0.0f%%, so the pass of the set that spans the change of OBS_DELAY from %0d to %0d wrote words (Specification, Accumulation)",
                         b, 100.0 * still, 100.0 * DELAY_STILL, delay, delay + change));
      end
      else if (b == 7)
        fail($sformatf("delayrestart: swap at block 7, so the set that spans the restart and the change of OBS_DELAY from %0d to %0d was kept and committed; Interface, CONTROL write while a set is collected, discards it",
                       delay, delay + change));
      else if (b < DELAY_FIRST_SWAP || (b - DELAY_FIRST_SWAP) % 4 != 0)
        fail($sformatf("delayrestart: swap at block %0d, where none is due", b));
    end
    note($sformatf("delayrestart: output to input RMS %0.4f in block 1 and %0.4f in block %0d",
                   $sqrt(adapt_output[1] / adapt_input[1]),
                   $sqrt(adapt_output[DELAY_BLOCKS - 1] / adapt_input[DELAY_BLOCKS - 1]), DELAY_BLOCKS - 1));
  endtask

  // The kept mark after a restart has stopped an update pass. The stream
  // stops one beat short of the check at cycle 2 of period 16, in the last
  // period of the pass of set 2, after set 3 has taken block 12. Set 3 then
  // takes block 0 of the new run, and set 4 blocks 2 and 4. Set 4 lies in
  // the stopped pass's half, so it is discarded. Set 3 is discarded as well,
  // since the DAC did not send the samples ahead of block 0 and its window
  // does not follow the last one before the stop, so the last set that
  // passed the slope check and was kept is set 2. Sets 2 and 3 see the link
  // at OBS_DELAY and set 4 two samples off it. Set 4's sums start from
  // what the stopped pass left in bins 96 to 127, and it passes the check
  // as well. From block 5 the input is two tones, so the later sets fail the
  // check. The restart keeps the mark of set 2, so their passes write
  // nothing and H1 of the tone bins must stay put at every tone swap. A
  // mark lost at the restart lets the identity turn those sets, which moves
  // H1 of the tone bins towards the inverse link by several percent a swap.
  localparam int STALE_CUT = 16;
  localparam int STALE_BLOCKS = 31;
  localparam int STALE_TONES = 5;
  localparam int STALE_FIRST_SWAP = 15;
  localparam int STALE_AMPLITUDE = 2000;
  localparam int STALE_BINS [2] = '{37, 90};
  localparam real STALE_CHANGE = 0.001;

  // Response at bin k of the 256 output samples that end with block b, over
  // the input of vector 0 in the same samples
  task automatic tone_response(input int b, input int k, output real re, output real im);
    real xr;
    real xi;
    real yr;
    real yi;
    real c;
    real v;
    real power;
    int  n;
    xr = 0.0;
    xi = 0.0;
    yr = 0.0;
    yi = 0.0;
    for (int i = 0; i < 256; i++) begin
      n = b * BLOCK_NEW - 32 + i;
      c = $cos(6.283185307179586 * real'((k * n) % 256) / 256.0);
      v = -$sin(6.283185307179586 * real'((k * n) % 256) / 256.0);
      xr += real'(sample_at(0, n)) * c;
      xi += real'(sample_at(0, n)) * v;
      yr += real'(block_output[n / BLOCK_NEW][n % BLOCK_NEW]) * c;
      yi += real'(block_output[n / BLOCK_NEW][n % BLOCK_NEW]) * v;
    end
    power = xr * xr + xi * xi;
    re = (yr * xr + yi * xi) / power;
    im = (yi * xr - yr * xi) / power;
  endtask

  task automatic test_stalehold();
    int  first;
    int  s;
    int  step;
    int  swap;
    int  value;
    int  bin;
    real phase [0:1];
    real h_re;
    real h_im;
    real next_re;
    real next_im;
    real change;
    load_cases("drift", 1'b0);
    link_mode = 1;
    link_gain = PASS_GAIN_AFTER;
    step = next_random() % 2 == 0 ? 2 : -2;

    // Vector 1 is the drift block, vector 0 the second run's input: the
    // drift block up to block 5, then two tones
    sample_base[1] = sample_base[0];
    sample_length[1] = sample_length[0];
    sample_base[0] = 4096;
    sample_length[0] = (STALE_BLOCKS + 8) * BLOCK_NEW;
    for (int t = 0; t < 2; t++)
      phase[t] = 6.283185307179586 * uniform();
    for (int n = 0; n < sample_length[0]; n++) begin
      if (n < STALE_TONES * BLOCK_NEW)
        value = sample_at(1, n % BLOCK_NEW);
      else
        value = int'($floor(real'(STALE_AMPLITUDE)
                            * ($cos(6.283185307179586 * real'((STALE_BINS[0] * n) % 256) / 256.0 + phase[0])
                               + $cos(6.283185307179586 * real'((STALE_BINS[1] * n) % 256) / 256.0 + phase[1]))
                            + 0.5));
      sample_mem[sample_base[0] + n] = 16'(value);
    end
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b1));
    s = segment_count;

    // Adapt, then stop in the last period of set 2's pass
    start_stream(1, 0, 112 * STALE_CUT + 87, 0, 1'b1, -1, first);
    send_beat(control_beat(5, 1, PASS_STEP));
    wait_stream_done();
    wait_segment_end(s, 4 * BLOCK_CYCLES);
    note($sformatf("stalehold: restart at the check of period %0d, %0d blocks sent", STALE_CUT, segment_blocks[s]));

    // New run: set 4 sees the link two samples off, then two tones
    wait_core(random_range(1000, 2000));
    clear_meter();
    start_stream(0, 0, -1, -1, 1'b1, -1, first);
    wait_position(BLOCK_NEW + BLOCK_NEW / 2);
    link_delay = 20 + step;
    note($sformatf("stalehold: link delay %0d samples for set 4 (blocks 2 and 4)", link_delay));
    wait_position(STALE_TONES * BLOCK_NEW + BLOCK_NEW / 2);
    link_delay = 20;
    note($sformatf("stalehold: link delay back at 20 samples, tones at bins 37 and 90 from block %0d", STALE_TONES));
    wait_blocks(s + 1, STALE_BLOCKS, (STALE_BLOCKS + 5) * BLOCK_CYCLES, "stalehold");
    stop_stream();
    wait_segment_end(s + 1, 4 * BLOCK_CYCLES);
    if (segment_count != s + 2)
      fail($sformatf("stalehold: %0d DAC segments after the restart, expected one", segment_count - s - 1));

    // H1 of both tone bins across each tone swap
    for (swap = STALE_FIRST_SWAP; swap + 1 < STALE_BLOCKS; swap += 4) begin
      for (int t = 0; t < 2; t++) begin
        bin = STALE_BINS[t];
        tone_response(swap - 1, bin, h_re, h_im);
        tone_response(swap + 1, bin, next_re, next_im);
        change = $sqrt(((next_re - h_re) ** 2 + (next_im - h_im) ** 2) / (h_re ** 2 + h_im ** 2));
        note($sformatf("stalehold: swap at block %0d, bin %0d: H1 %0.4f at %0.2f degrees to %0.4f at %0.2f degrees, change %0.4f%%",
                       swap, bin, $sqrt(h_re ** 2 + h_im ** 2), $atan2(h_im, h_re) * 180.0 / 3.141592653589793,
                       $sqrt(next_re ** 2 + next_im ** 2), $atan2(next_im, next_re) * 180.0 / 3.141592653589793,
                       100.0 * change));
        if (!(change < STALE_CHANGE))
          fail($sformatf("stalehold: the swap at block %0d changes H1 at bin %0d by %0.3f%%, limit %0.1f%%, though a set that fails the check writes nothing while the mark of a kept set stands (Specification, Delay slope)",
                         swap, bin, 100.0 * change, 100.0 * STALE_CHANGE));
      end
    end
  endtask

  // rst_dac_n and rst_core_n at each clk_core cycle of a DAC sample. Every
  // sample that the DAC captures with dac_valid high is compared with the
  // model's tables, so the samples up to the clear must be whole and due.
  // dac_valid must then be low, with dac_data zero, from the edge after the
  // one at which the port clears.
  task automatic dac_fall_check(input string what);
    if (dac_fall_edge < DAC_CLEAR_EDGE + 1 || dac_fall_edge > DAC_CLEAR_EDGE + 2)
      fail($sformatf("%s: dac_valid low from clk_dac edge %0d after the assertion, expected edge %0d or %0d (Interface, DAC interface)",
                     what, dac_fall_edge, DAC_CLEAR_EDGE + 1, DAC_CLEAR_EDGE + 2));
    else
      note($sformatf("%s: dac_valid low from clk_dac edge %0d after the assertion", what, dac_fall_edge));
  endtask

  task automatic test_dacresetcycle();
    int    p;
    int    first;
    int    s;
    real   fraction;
    string what;
    load_cases("resets", 1'b1);
    link_mode = 1;
    link_gain = 14746;
    power_on_reset(min_length(RESET_ALL));
    p = new_plan(PLAN_PHASE, 1'b1);
    for (int c = 0; c < 64; c++)
      plan_add(p, c, -1);
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    settle("dacresetcycle start");

    // DAC side early and late in each core cycle
    for (int point = 0; point < 8; point++) begin
      fraction = point < 4 ? 0.1 : 0.9;
      what = $sformatf("rst_dac_n at core cycle %0.1f of a DAC sample", real'(point % 4) + fraction);
      dac_reset_check(what, point % 4, fraction);
      dac_fall_check(what);
    end

    // Core in each core cycle, which restarts the output
    for (int k = 0; k < 4; k++) begin
      wait (in_segment && segment_blocks[segment_count - 1] >= 1);
      s = segment_count - 1;
      @(posedge clk_dac);
      #((real'(k) + 0.5) * period);
      pulse_resets(RESET_CORE, CORE_RESET_NS, 1'b0);
      what = $sformatf("rst_core_n at core cycle %0d.5 of a DAC sample", k);
      recovered(what, s, 1'b1);
      dac_fall_check(what);
    end
  endtask

  // rst_fh_n at each clk_core cycle of a configuration beat's transfer. Each
  // point sends 13 configuration beats, one after each sample beat: a
  // coefficient packet, a probe packet, CONTROL and COMMIT early in one block
  // period, and a second coefficient packet early in the next, which no
  // COMMIT follows. A swap takes every word written before the block
  // boundary, so only this split keeps the second packet out of the first
  // COMMIT's swap. The reset falls 0 to 7 core cycles after the port takes
  // one of the beats. A new stream then shows the state at the ports twice,
  // before and after a COMMIT of its own: H1 of every bin that the input
  // carries, and the probe tone of every bin that it leaves empty. The
  // traffic's CONTROL turns the probes off and the new stream's turns them
  // on for the second view, so that both CONTROL and every probe entry show
  // at the ports. The state must equal what the packet rules give when some
  // of the beats taken in the last TRAFFIC_WINDOW core cycles before the
  // reset are lost, always whole beats and always the latest ones. A
  // replayed COMMIT would show as the second packet's word in the first
  // view, and +bad=replay sends one.
  localparam int TRAFFIC_POINTS = 8;
  localparam int TRAFFIC_BEATS = 13;
  localparam int TRAFFIC_SECOND = 9;
  localparam int TRAFFIC_LEAD = 100;
  localparam int TRAFFIC_WINDOW = 10;
  localparam int TRAFFIC_PEAK = 6000;
  localparam int TRAFFIC_PROBES = 16;
  localparam int TRAFFIC_VIEW_FIRST = BLOCK_NEW;
  localparam int TRAFFIC_VIEW_SECOND = 3 * BLOCK_NEW;
  localparam int TRAFFIC_COMMIT = 3 * BLOCK_NEW + 118;
  localparam int TRAFFIC_TARGET [TRAFFIC_POINTS] = '{3, 6, 7, 8, 12, 1, 5, 8};
  localparam real TRAFFIC_H1_LIMIT = 0.02;
  localparam real TRAFFIC_PROBE_LIMIT = 0.03;

  // Parser state as the packet rules give it, in two copies: 0 holds the
  // state before a point's traffic, 1 the state under trial
  logic [63:0] model_active [0:1][0:127];
  logic [63:0] model_inactive [0:1][0:127];
  bit          model_written [0:1][0:127];
  logic [15:0] model_probe_re [0:1][0:TRAFFIC_PROBES-1];
  logic [15:0] model_probe_im [0:1][0:TRAFFIC_PROBES-1];
  bit          model_probe_on [0:1][0:TRAFFIC_PROBES-1];
  int          model_probe_bin [0:1][0:TRAFFIC_PROBES-1];
  logic [15:0] model_control [0:1];
  int          model_coefficient_next [0:1];
  int          model_coefficient_bin [0:1];
  logic [15:0] model_coefficient_half [0:1][0:3];
  int          model_probe_next [0:1];
  int          model_probe_entry [0:1];
  logic [15:0] model_probe_half [0:1][0:2];

  function automatic void model_copy(input int to, input int from);
    for (int k = 0; k < 128; k++) begin
      model_active[to][k] = model_active[from][k];
      model_inactive[to][k] = model_inactive[from][k];
      model_written[to][k] = model_written[from][k];
    end
    for (int e = 0; e < TRAFFIC_PROBES; e++) begin
      model_probe_re[to][e] = model_probe_re[from][e];
      model_probe_im[to][e] = model_probe_im[from][e];
      model_probe_on[to][e] = model_probe_on[from][e];
      model_probe_bin[to][e] = model_probe_bin[from][e];
    end
    model_control[to] = model_control[from];
    model_coefficient_next[to] = model_coefficient_next[from];
    model_coefficient_bin[to] = model_coefficient_bin[from];
    model_probe_next[to] = model_probe_next[from];
    model_probe_entry[to] = model_probe_entry[from];
    for (int i = 0; i < 4; i++)
      model_coefficient_half[to][i] = model_coefficient_half[from][i];
    for (int i = 0; i < 3; i++)
      model_probe_half[to][i] = model_probe_half[from][i];
  endfunction

  // State after a core reset
  function automatic void model_reset(input int c);
    for (int k = 0; k < 128; k++) begin
      model_active[c][k] = k == 0 ? {16'd8192, 16'd0, 16'd8192, 16'd0} : {16'd8192, 48'd0};
      model_inactive[c][k] = model_active[c][k];
      model_written[c][k] = 1'b0;
    end
    for (int e = 0; e < TRAFFIC_PROBES; e++) begin
      model_probe_re[c][e] = 16'd0;
      model_probe_im[c][e] = 16'd0;
      model_probe_on[c][e] = 1'b0;
      model_probe_bin[c][e] = 0;
    end
    model_control[c] = 16'h0440;
    model_coefficient_next[c] = -1;
    model_probe_next[c] = -1;
  endfunction

  // One configuration beat
  function automatic void model_beat(input int c, input logic [31:0] beat);
    int index;
    index = int'(beat[27:26]);
    case (beat[31:28])
      4'b1000: begin
        if (beat[27:16] == 12'h000)
          model_control[c] = beat[15:0];
        else if (beat[27:16] == 12'h001)
          for (int k = 0; k < 128; k++)
            if (model_written[c][k]) begin
              model_active[c][k] = model_inactive[c][k];
              model_written[c][k] = 1'b0;
            end
      end
      4'b1001: begin
        if (beat[25:23] != 3'd0)
          model_coefficient_next[c] = -1;
        else if (index == 0) begin
          model_coefficient_next[c] = 1;
          model_coefficient_bin[c] = int'(beat[22:16]);
          model_coefficient_half[c][0] = beat[15:0];
        end
        else if (index == model_coefficient_next[c] && int'(beat[22:16]) == model_coefficient_bin[c]) begin
          model_coefficient_half[c][index] = beat[15:0];
          model_coefficient_next[c] = index + 1;
          if (index == 3) begin
            model_inactive[c][model_coefficient_bin[c]] = {model_coefficient_half[c][0], model_coefficient_half[c][1],
                                                          model_coefficient_half[c][2], model_coefficient_half[c][3]};
            model_written[c][model_coefficient_bin[c]] = 1'b1;
            model_coefficient_next[c] = -1;
          end
        end
        else
          model_coefficient_next[c] = -1;
      end
      4'b1010: begin
        if (beat[25:22] != 4'd0 || index == 3 || int'(beat[21:16]) >= TRAFFIC_PROBES)
          model_probe_next[c] = -1;
        else if (index == 0) begin
          model_probe_next[c] = 1;
          model_probe_entry[c] = int'(beat[21:16]);
          model_probe_half[c][0] = beat[15:0];
        end
        else if (index == model_probe_next[c] && int'(beat[21:16]) == model_probe_entry[c]) begin
          model_probe_half[c][index] = beat[15:0];
          model_probe_next[c] = index + 1;
          if (index == 2) begin
            model_probe_re[c][model_probe_entry[c]] = model_probe_half[c][0];
            model_probe_im[c][model_probe_entry[c]] = model_probe_half[c][1];
            model_probe_on[c][model_probe_entry[c]] = beat[15];
            model_probe_bin[c][model_probe_entry[c]] = int'(beat[6:0]);
            model_probe_next[c] = -1;
          end
        end
        else
          model_probe_next[c] = -1;
      end
      default: ;
    endcase
  endfunction

  // Probe tone amplitude that the model gives at bin k, in LSB at dac_data
  function automatic real model_tone(input int c, input int k);
    if (!model_control[c][1])
      return 0.0;
    for (int e = 0; e < TRAFFIC_PROBES; e++)
      if (model_probe_on[c][e] && model_probe_bin[c][e] == k)
        return $sqrt(real'($signed(model_probe_re[c][e])) ** 2 + real'($signed(model_probe_im[c][e])) ** 2) / 2.0;
    return 0.0;
  endfunction

  // Input bins, views and the traffic of each point
  bit          traffic_probe_bin [0:127];
  real         view_re [0:1][0:127];
  real         view_im [0:1][0:127];
  real         view_tone [0:1][0:127];
  logic [31:0] traffic_beat [0:TRAFFIC_BEATS-1];
  int          traffic_base = 0;
  real         reset_moment = 0.0;
  real         cosine [0:255];

  // H1 of every input bin and the tone of every empty bin, from 256 output
  // samples from the given position on, with the input period starting at
  // sample 0 of the stream
  task automatic take_view(input int v, input int from);
    real xr;
    real xi;
    real yr;
    real yi;
    real x;
    real y;
    real power;
    int  n;
    for (int k = 1; k < 128; k++) begin
      xr = 0.0;
      xi = 0.0;
      yr = 0.0;
      yi = 0.0;
      for (int i = 0; i < 256; i++) begin
        n = from + i;
        x = real'(sample_at(0, n % 256));
        y = real'(block_output[n / BLOCK_NEW][n % BLOCK_NEW]);
        xr += x * cosine[(k * n) % 256];
        xi -= x * cosine[(k * n + 192) % 256];
        yr += y * cosine[(k * n) % 256];
        yi -= y * cosine[(k * n + 192) % 256];
      end
      power = xr * xr + xi * xi;
      if (traffic_probe_bin[k]) begin
        view_re[v][k] = 0.0;
        view_im[v][k] = 0.0;
        view_tone[v][k] = $sqrt(yr * yr + yi * yi) / 128.0;
      end
      else begin
        view_re[v][k] = (yr * xr + yi * xi) / power;
        view_im[v][k] = (yi * xr - yr * xi) / power;
        view_tone[v][k] = 0.0;
      end
    end
  endtask

  // Compare view v with model copy c; return the number of bins that differ
  // and describe the first four
  function automatic int compare_view(input int v, input int c, output string first_bin);
    int  count;
    real h_re;
    real h_im;
    real tone;
    real off;
    count = 0;
    first_bin = "";
    for (int k = 1; k < 128; k++) begin
      if (traffic_probe_bin[k]) begin
        tone = model_tone(c, k);
        off = view_tone[v][k] - tone;
        if (off > TRAFFIC_PROBE_LIMIT * (tone > 200.0 ? tone : 200.0) || -off > TRAFFIC_PROBE_LIMIT * (tone > 200.0 ? tone : 200.0)) begin
          if (count < 4)
            first_bin = {first_bin, count > 0 ? ", " : "",
                         $sformatf("bin %0d has a probe tone of %0.1f LSB, expected %0.1f", k, view_tone[v][k], tone)};
          count++;
        end
      end
      else begin
        h_re = real'($signed(model_active[c][k][63:48])) / 8192.0;
        h_im = real'($signed(model_active[c][k][47:32])) / 8192.0;
        if ((view_re[v][k] - h_re) ** 2 + (view_im[v][k] - h_im) ** 2 > TRAFFIC_H1_LIMIT ** 2) begin
          if (count < 4)
            first_bin = {first_bin, count > 0 ? ", " : "", $sformatf("bin %0d has H1 %0.4f at %0.1f degrees, expected %0.4f at %0.1f degrees", k,
                                  $sqrt(view_re[v][k] ** 2 + view_im[v][k] ** 2),
                                  $atan2(view_im[v][k], view_re[v][k]) * 180.0 / 3.141592653589793,
                                  $sqrt(h_re ** 2 + h_im ** 2), $atan2(h_im, h_re) * 180.0 / 3.141592653589793)};
          count++;
        end
      end
    end
    return count;
  endfunction

  // Start a stream of the multitone, take both views around a COMMIT of its
  // own, and return with the DAC at the end of the second view. The COMMIT
  // and CONTROL are sent after the pair pass of block 2, whose first samples
  // the first view takes, and early enough for the whole of block 3.
  task automatic traffic_views(input string what);
    int first;
    int base;
    wait_core(2 * BLOCK_CYCLES);
    if (in_segment)
      wait_segment_end(segment_count - 1, 3 * BLOCK_CYCLES);
    clear_meter();
    base = beats_accepted;
    start_stream(0, 0, -1, -1, 1'b1, -1, first);
    wait_stream(base, TRAFFIC_COMMIT);
    send_beat(register_beat(1, 0));
    send_beat(control_beat(6, 1, 2));
    wait_position(TRAFFIC_VIEW_FIRST + 258);
    take_view(0, TRAFFIC_VIEW_FIRST);
    wait_position(TRAFFIC_VIEW_SECOND + 258);
    take_view(1, TRAFFIC_VIEW_SECOND);
    note($sformatf("%s: state taken before and after a COMMIT", what));
  endtask

  // Judge the views against the outcomes that lose lost_least to lost_most of
  // the last beats of the point's traffic, and go on from the outcome that
  // fits, or from the nearest one
  task automatic judge_traffic(input string what, input int count, input int sent, input int lost_least,
                               input int lost_most);
    int    differ [0:1];
    int    best;
    int    best_count;
    string text [0:1];
    string best_text;
    best = 0;
    best_count = 1 << 30;
    best_text = "";
    for (int lost = lost_least; lost <= lost_most; lost++) begin
      model_copy(1, 0);
      for (int i = 0; i < sent - lost; i++)
        model_beat(1, traffic_beat[i]);
      for (int i = sent; i < count; i++)
        model_beat(1, traffic_beat[i]);
      differ[0] = compare_view(0, 1, text[0]);
      model_beat(1, register_beat(1, 0));
      model_beat(1, control_beat(6, 1, 2));
      differ[1] = compare_view(1, 1, text[1]);
      if (differ[0] + differ[1] == 0) begin
        note($sformatf("%s: both views fit the packet rules with %0d beat%s lost", what, lost, lost == 1 ? "" : "s"));
        model_copy(0, 1);
        return;
      end
      if (differ[0] + differ[1] < best_count) begin
        best_count = differ[0] + differ[1];
        best = lost;
        best_text = differ[0] > 0 ? {text[0], " before the COMMIT"} : {text[1], " after the COMMIT"};
      end
    end
    fail($sformatf("%s: %0d bins hold a value that no whole beat gives (Interface, Resets against traffic), nearest with %0d beats lost: %s",
                   what, best_count, best, best_text));
    for (int i = 0; i < count; i++)
      note($sformatf("%s: beat %0d %08h taken %0.1f core cycles before the reset", what, i, traffic_beat[i],
                     i < sent ? (reset_moment - config_time[traffic_base + i]) / period : -1.0));
    model_copy(1, 0);
    for (int i = 0; i < sent - best; i++)
      model_beat(1, traffic_beat[i]);
    for (int i = sent; i < count; i++)
      model_beat(1, traffic_beat[i]);
    model_beat(1, register_beat(1, 0));
    model_beat(1, control_beat(6, 1, 2));
    model_copy(0, 1);
  endtask

  task automatic test_fhresetcycle();
    int    config_base;
    int    target;
    int    sent;
    int    lost_least;
    int    lost_most;
    int    probe_bins [0:TRAFFIC_PROBES-1];
    int    input_bins [0:127];
    int    inputs;
    int    value;
    real   phase [0:127];
    real   wave [0:255];
    real   peak;
    real   reset_time;
    real   period_start;
    string what;

    // Probe bins 10 + 7e, input tones on every other bin but 0
    for (int i = 0; i < 256; i++)
      cosine[i] = $cos(6.283185307179586 * real'(i) / 256.0);
    for (int k = 0; k < 128; k++)
      traffic_probe_bin[k] = 1'b0;
    for (int e = 0; e < TRAFFIC_PROBES; e++) begin
      probe_bins[e] = 10 + 7 * e;
      traffic_probe_bin[probe_bins[e]] = 1'b1;
    end
    inputs = 0;
    for (int k = 1; k < 128; k++)
      if (!traffic_probe_bin[k]) begin
        input_bins[inputs] = k;
        inputs++;
        phase[k] = 6.283185307179586 * uniform();
      end
    peak = 0.0;
    for (int n = 0; n < 256; n++) begin
      wave[n] = 0.0;
      for (int i = 0; i < inputs; i++)
        wave[n] += $cos(6.283185307179586 * real'((input_bins[i] * n) % 256) / 256.0 + phase[input_bins[i]]);
      if (wave[n] > peak || -wave[n] > peak)
        peak = wave[n] > 0.0 ? wave[n] : -wave[n];
    end
    sample_base[0] = 1;
    sample_length[0] = 256;
    for (int n = 0; n < 256; n++) begin
      value = int'($floor(wave[n] * real'(TRAFFIC_PEAK) / peak + 0.5));
      sample_mem[1 + n] = 16'(value);
    end
    note($sformatf("fhresetcycle: %0d input tones of %0.1f LSB, probe bins 10 to %0d", inputs,
                   real'(TRAFFIC_PEAK) / peak, probe_bins[TRAFFIC_PROBES - 1]));

    // Observation on and updates off, so that a foreign update_enable would
    // move H1 in every bin
    power_on_reset();
    model_reset(0);
    void'(new_plan(PLAN_FIXED, 1'b1));
    ring_push($realtime, control_beat(4, 1, 2), -1);
    model_beat(0, control_beat(4, 1, 2));
    traffic_views("fhresetcycle start");
    judge_traffic("fhresetcycle start", 0, 0, 0, 0);

    for (int point = 0; point < TRAFFIC_POINTS; point++) begin
      // Build the traffic
      traffic_beat[0] = {4'b1001, 2'd0, 3'd0, 7'(input_bins[3 + 7 * point]), 16'(4096 + 512 * point)};
      for (int i = 1; i < 4; i++)
        traffic_beat[i] = {4'b1001, 2'(i), 3'd0, 7'(input_bins[3 + 7 * point]), 16'd0};
      traffic_beat[4] = probe_beat(0, point, 600 + 100 * point);
      traffic_beat[5] = probe_beat(1, point, 0);
      traffic_beat[6] = probe_beat(2, point, 16'h8000 | probe_bins[point]);
      traffic_beat[7] = control_beat(4, 1, 2);
      traffic_beat[8] = register_beat(1, 0);
      traffic_beat[9] = {4'b1001, 2'd0, 3'd0, 7'(input_bins[6 + 7 * point]), 16'(12288 + 512 * point)};
      for (int i = 10; i < 13; i++)
        traffic_beat[i] = {4'b1001, 2'(i - 9), 3'd0, 7'(input_bins[6 + 7 * point]), 16'd0};

      // Send the two groups early in successive block periods, counted from
      // the launch of block 0 at cycle 222 of period 1, and reset the framer
      // side after the target beat is taken
      target = TRAFFIC_TARGET[point];
      lost_least = 0;
      config_base = config_accepted;
      traffic_base = config_base;
      period_start = block_time[0] - real'(PASS_LAUNCH) * period;
      while (period_start < $realtime)
        period_start += real'(BLOCK_CYCLES) * period;
      for (int group = 0; group < 2; group++) begin
        wait_until(period_start + real'(group * BLOCK_CYCLES + TRAFFIC_LEAD) * period);
        for (int i = group * TRAFFIC_SECOND; i < (group == 0 ? TRAFFIC_SECOND : TRAFFIC_BEATS); i++)
          send_beat(traffic_beat[i]);
        if ((target < TRAFFIC_SECOND) != (group == 0))
          continue;
        while (config_accepted <= config_base + target) begin
          @(posedge clk_fh);
          #(0.01);
        end
        reset_time = config_time[config_base + target] + (real'(point) + 0.1 + 0.8 * uniform()) * period;
        reset_moment = reset_time;
        wait_until(reset_time);
        sent = config_accepted - config_base;
        lost_most = 0;
        for (int i = 0; i < sent; i++)
          if (config_time[config_base + i] > reset_time - real'(TRAFFIC_WINDOW) * period)
            lost_most++;
        what = $sformatf("fhresetcycle point %0d, rst_fh_n %0.2f core cycles after beat %0d was taken", point,
                         (reset_time - config_time[config_base + target]) / period, target);
        pulse_resets(RESET_FH, FH_RESET_NS, 1'b0);

        // Count the beats taken before fh_ready fell, which the FIFO's clear loses
        lost_least = config_accepted - config_base - sent;
        sent += lost_least;
        lost_most += lost_least;
        if (lost_least > 0)
          note($sformatf("%s: %0d beat%s taken after the assertion", what, lost_least, lost_least == 1 ? "" : "s"));
      end
      if (bad_input == "replay") begin
        send_beat(register_beat(1, 0));
        note($sformatf("%s: COMMIT sent again after the traffic", what));
      end
      while (config_accepted < config_base + TRAFFIC_BEATS + (bad_input == "replay" ? 1 : 0))
        @(posedge clk_core);
      wait_core(64);
      stop_stream();

      // Show the state at the ports
      traffic_views(what);
      judge_traffic(what, TRAFFIC_BEATS, sent, lost_least, lost_most);
    end
  endtask

  // Adaptation with clk_obs offset in frequency, in sets of the length that
  // the delay-slope table allows for the offset. The run lasts until the
  // monitor delay has drifted by more than one sample, so that the window
  // moves at least once. The input is adapt's, sent periodically.
  task automatic test_obsset(input string what, input real ppm, input int length);
    int  first;
    int  periods;
    int  sets;
    int  blocks;
    int  swap;
    real drift;
    real early;
    real late;
    load_cases("adapt", 1'b0);
    link_mode = 1;
    link_gain = 13107;
    periods = 2 << length;
    drift = real'(BLOCK_NEW * periods) * ppm * 1.0e-6;
    sets = int'($ceil(1.0 / drift)) + 1;
    blocks = periods * sets + 6;
    if (bad_input == "offset")
      ppm = 2000.0;
    obs_new_period = dac_period / (1.0 + ppm * 1.0e-6);
    clear_meter();
    power_on_reset();
    note($sformatf("%s: clk_obs %0.0f ppm fast, sets of %0d observations, %0.4f samples of drift a set, %0d sets",
                   what, ppm, 1 << length, real'(BLOCK_NEW * periods) * ppm * 1.0e-6, sets));
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, -1, 0, 1'b1, -1, first);
    send_beat(control_beat(5, length, 2));

    // Report each set's swap as it comes
    for (int k = 0; k < sets; k++) begin
      swap = periods * (k + 1) + 5;
      wait_blocks(0, swap + 1, (swap + 6) * BLOCK_CYCLES, what);
      note($sformatf("%s: set %0d, block %0d: output to input RMS %0.4f, gain %0.4f", what, k, swap,
                     $sqrt(adapt_output[swap] / adapt_input[swap]), block_gain(swap)));
    end
    wait_blocks(0, blocks, 4 * BLOCK_CYCLES, what);
    if (segment_count != 1)
      fail($sformatf("%s: the DAC output restarted under the clk_obs offset", what));

    // Convergence as in adapt, over the whole run
    early = $sqrt(adapt_output[1] / adapt_input[1]);
    late = $sqrt(adapt_output[blocks - 1] / adapt_input[blocks - 1]);
    $display("%s summary: seed %0d, clk_obs phase %0.3f, %0.0f ppm, L %0d, RMS ratio %0.4f in block 1 and %0.4f in block %0d, %s",
             what, seed, obs_phase, ppm, length, early, late, blocks - 1,
             (late < early * 1.05 || late > 1.5) ? "fail" : "pass");
    if (late < early * 1.05 || late > 1.5)
      fail($sformatf("%s: output RMS ratio %0.4f in block %0d did not move from %0.4f towards 1.25", what, late,
                     blocks - 1, early));
  endtask

  // Stimulus that the bench writes itself as vector 0: independent uniform
  // samples, then nine tones at bins 98 to 106 with Schroeder phases, so
  // that their sum stays within the 3,000 of the uniform samples
  localparam int NOISE_PEAK = 3000;
  localparam int TONE_FIRST = 98;
  localparam int TONE_COUNT = 9;
  localparam int TONE_AMPLITUDE = 700;
  localparam real TWO_PI = 6.283185307179586;

  task automatic make_stimulus(input int noise_blocks, input int tone_blocks);
    int  length;
    int  value;
    real sum;
    length = (noise_blocks + tone_blocks) * BLOCK_NEW;
    sample_mem[0] = 16'd1;
    sample_mem[1] = 16'(length);
    sample_base[0] = 2;
    sample_length[0] = length;
    for (int i = 0; i < length; i++) begin
      if (i < noise_blocks * BLOCK_NEW)
        value = random_range(-NOISE_PEAK, NOISE_PEAK);
      else begin
        sum = 0.0;
        for (int t = 0; t < TONE_COUNT; t++)
          sum += real'(TONE_AMPLITUDE) * $cos(TWO_PI * real'(((TONE_FIRST + t) * i) % 256) / 256.0
                                             + 3.141592653589793 * real'(t * t) / real'(TONE_COUNT));
        value = int'($floor(sum + 0.5));
      end
      sample_mem[2 + i] = 16'(value);
    end
    table_count = 0;
    list_count = 0;
    note($sformatf("stimulus: %0d blocks of uniform samples within %0d, then %0d blocks of %0d tones at bins %0d to %0d",
                   noise_blocks, NOISE_PEAK, tone_blocks, TONE_COUNT, TONE_FIRST, TONE_FIRST + TONE_COUNT - 1));
  endtask

  // Response of each tone bin over the 768 output samples from stream
  // sample start, three whole periods of every tone, so the bins do not leak
  // into each other
  real tone_gain [0:TONE_COUNT-1];
  real tone_angle [0:TONE_COUNT-1];

  task automatic drift_tone_response(input int start);
    real cosine [0:255];
    real sine [0:255];
    real xr;
    real xi;
    real yr;
    real yi;
    real x;
    real y;
    real power;
    int  m;
    for (int i = 0; i < 256; i++) begin
      cosine[i] = $cos(TWO_PI * real'(i) / 256.0);
      sine[i] = $sin(TWO_PI * real'(i) / 256.0);
    end
    for (int t = 0; t < TONE_COUNT; t++) begin
      xr = 0.0;
      xi = 0.0;
      yr = 0.0;
      yi = 0.0;
      for (int n = start; n < start + 3 * 256; n++) begin
        m = ((TONE_FIRST + t) * n) % 256;
        x = real'(sample_at(0, n));
        y = real'(block_output[n / BLOCK_NEW][n % BLOCK_NEW]);
        xr += x * cosine[m];
        xi -= x * sine[m];
        yr += y * cosine[m];
        yi -= y * sine[m];
      end
      power = xr * xr + xi * xi;
      tone_gain[t] = $sqrt((yr * yr + yi * yi) / power);
      tone_angle[t] = $atan2(yi * xr - yr * xi, yr * xr + yi * xi) * 360.0 / TWO_PI;
    end
  endtask

  // Largest output to input RMS ratio over blocks from to to - 1
  task automatic worst_rms(input int from, input int to, output real worst, output int worst_block);
    real ratio;
    worst = 0.0;
    worst_block = -1;
    for (int b = from; b < to; b++) begin
      ratio = $sqrt(adapt_output[b] / adapt_input[b]);
      if (ratio > worst || ratio != ratio) begin
        worst = ratio;
        worst_block = b;
      end
    end
  endtask

  // Adaptation with clk_obs off in frequency, first on broadband input and
  // then on tones alone, whose sets fail the slope check. Sets of two
  // observations swap in at blocks 4k + 1, so blocks 4k + 1 to 4k + 4 share
  // one set of coefficients, and the tone response is read from their last
  // 768 samples. The loop must stay converged, and H1 of the tone bins must
  // stay near the inverse of the link gain of 0.8. After the broadband sets
  // the tone bins lie 13% either side of it, hence the wide gain limit.
  // At every offset clk_obs starts at a phase that brings its edges across
  // the clk_dac edges OBSDRIFT_CROSSING DAC samples later, about two blocks
  // into the tones, where the bench's link, which holds each DAC sample,
  // steps its delay by a whole sample.
  localparam int OBSDRIFT_NOISE = 40;
  localparam int OBSDRIFT_TONES = 24;
  localparam int OBSDRIFT_SPARE = 6;
  localparam int OBSDRIFT_ROUNDS = 4;
  localparam real OBSDRIFT_PPM [OBSDRIFT_ROUNDS] = '{95.0, -95.0, 40.0, -40.0};
  localparam real OBSDRIFT_CROSSING = 9947.4;
  localparam real OBSDRIFT_RMS = 1.5;
  localparam real OBSDRIFT_INVERSE = 1.25;
  localparam real OBSDRIFT_GAIN = 0.25;
  localparam real OBSDRIFT_TURN = 30.0;

  task automatic obsdrift_round(input real ppm);
    int    first;
    int    s;
    int    blocks;
    int    worst_block;
    int    gain_block;
    int    gain_bin;
    real   worst;
    real   deviation;
    real   worst_deviation;
    real   worst_turn;
    string what;
    string text;
    what = $sformatf("obsdrift at %s%0.0f ppm", ppm > 0.0 ? "+" : "", ppm);
    note($sformatf("step: %s", what));
    s = segment_count;
    blocks = OBSDRIFT_NOISE + OBSDRIFT_TONES;

    // Start clk_obs at a known phase against clk_dac, then offset it
    obs_set_phase = ppm > 0.0 ? OBSDRIFT_CROSSING * ppm * 1.0e-6 : 1.0 + OBSDRIFT_CROSSING * ppm * 1.0e-6;
    wait_core(16);
    obs_new_period = dac_period / (1.0 + ppm * 1.0e-6);
    wait_core(16);
    if (s == 0)
      power_on_reset();
    else begin
      pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
      wait_core(300);
    end
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, sample_length[0] / 2, -1, 1'b0, -1, first);
    send_beat(register_beat(2, link_delay));
    send_beat(control_beat(5, 1, 2));
    for (int b = 8; b <= blocks; b += 8) begin
      wait_blocks(s, b, (b + 6) * BLOCK_CYCLES, what);
      note($sformatf("%s: block %0d, output to input RMS %0.4f", what, b - 1,
                     $sqrt(adapt_output[b - 1] / adapt_input[b - 1])));
    end
    wait_blocks(s, blocks, 4 * BLOCK_CYCLES, what);
    stop_stream();
    wait_segment_end(s, 4 * BLOCK_CYCLES);
    if (segment_count != s + 1)
      fail($sformatf("%s: the DAC output restarted under the clk_obs offset", what));

    // The loop stays converged in every block
    worst_rms(1, blocks, worst, worst_block);
    note($sformatf("%s: output to input RMS %0.4f in block %0d, the last broadband block, %0.4f in block %0d, largest %0.4f in block %0d",
                   what, $sqrt(adapt_output[OBSDRIFT_NOISE - 1] / adapt_input[OBSDRIFT_NOISE - 1]),
                   OBSDRIFT_NOISE - 1, $sqrt(adapt_output[blocks - 1] / adapt_input[blocks - 1]), blocks - 1,
                   worst, worst_block));
    if (!(worst <= OBSDRIFT_RMS))
      fail($sformatf("%s: output to input RMS %0.3f in block %0d, limit %0.1f, so the loop left convergence",
                     what, worst, worst_block, OBSDRIFT_RMS));

    // H1 of the tone bins at the inverse link gain between swaps
    worst_deviation = 0.0;
    worst_turn = 0.0;
    gain_block = -1;
    gain_bin = 0;
    for (int b = OBSDRIFT_NOISE + 1; b + 4 <= blocks; b += 4) begin
      drift_tone_response(b * BLOCK_NEW + 128);
      text = "";
      for (int t = 0; t < TONE_COUNT; t++) begin
        text = {text, $sformatf(" %0.3f/%0.0f", tone_gain[t], tone_angle[t])};
        deviation = tone_gain[t] / OBSDRIFT_INVERSE - 1.0;
        deviation = deviation < 0.0 ? -deviation : deviation;
        if ((deviation > OBSDRIFT_GAIN || tone_angle[t] > OBSDRIFT_TURN || tone_angle[t] < -OBSDRIFT_TURN
             || deviation != deviation) && gain_block < 0) begin
          gain_block = b;
          gain_bin = t;
        end
        if (deviation > worst_deviation)
          worst_deviation = deviation;
        if (tone_angle[t] > worst_turn || -tone_angle[t] > worst_turn)
          worst_turn = tone_angle[t] > 0.0 ? tone_angle[t] : -tone_angle[t];
      end
      note($sformatf("%s: blocks %0d to %0d, H1 of bins %0d to %0d (gain/degrees):%s", what, b, b + 3, TONE_FIRST,
                     TONE_FIRST + TONE_COUNT - 1, text));
      if (gain_block == b) begin
        fail($sformatf("%s: H1 of bin %0d is %0.3f at %0.1f degrees in blocks %0d to %0d, limit %0.2f within %0.0f%% and %0.0f degrees, so tone-only sets were turned by an angle that the drift had left behind",
                       what, TONE_FIRST + gain_bin, tone_gain[gain_bin], tone_angle[gain_bin], b, b + 3,
                       OBSDRIFT_INVERSE, 100.0 * OBSDRIFT_GAIN, OBSDRIFT_TURN));
      end
    end
    note($sformatf("%s: H1 of the tone bins at most %0.1f%% from %0.2f in gain and %0.1f degrees in phase", what,
                   100.0 * worst_deviation, OBSDRIFT_INVERSE, worst_turn));
  endtask

  task automatic test_obsdrift();
    link_mode = 1;
    link_gain = 13107;
    link_delay = 20;
    make_stimulus(OBSDRIFT_NOISE, OBSDRIFT_TONES + OBSDRIFT_SPARE);
    for (int r = 0; r < OBSDRIFT_ROUNDS; r++)
      obsdrift_round(OBSDRIFT_PPM[r]);
  endtask

  // Tone-only sets with clk_obs less than 1 ppm off. The link holds each DAC
  // sample over a delay whose fraction puts the clk_dac edges, seen at the
  // ADC, half a clk_core cycle from the clk_core edges. clk_obs starts at a
  // phase that brings an ADC edge across such an edge SLOWDRIFT_CROSSING_NS
  // later, about 20 blocks into the tones, where the link's delay steps by a
  // whole sample while the ADC phase against clk_core stays put for over a
  // thousand blocks either side. Every tone-only set fails the slope check
  // after the broadband sets have set the kept mark, so it must write
  // nothing: H1 of the tone bins stays where the last broadband set left it
  // to the end, and the loop stays converged. A set turned by an angle from
  // before the step turns the tone bins by about a sample's worth.
  localparam int SLOWDRIFT_NOISE = 40;
  localparam int SLOWDRIFT_TONES = 320;
  localparam int SLOWDRIFT_SPARE = 6;
  localparam int SLOWDRIFT_ROUNDS = 2;
  localparam real SLOWDRIFT_PPM [SLOWDRIFT_ROUNDS] = '{-0.46, 0.69};
  localparam real SLOWDRIFT_CROSSING_NS = 460000.0;
  localparam real SLOWDRIFT_RMS = 1.5;
  localparam real SLOWDRIFT_GAIN = 0.02;
  localparam real SLOWDRIFT_TURN = 2.0;

  task automatic slowdrift_round(input real ppm);
    int    first;
    int    s;
    int    blocks;
    int    reference;
    int    worst_block;
    int    gain_block;
    int    gain_bin;
    int    obs_delay;
    real   edge_shift;
    real   worst;
    real   deviation;
    real   turn;
    real   worst_deviation;
    real   worst_turn;
    real   crossing;
    real   reference_gain [0:TONE_COUNT-1];
    real   reference_angle [0:TONE_COUNT-1];
    string what;
    string text;
    what = $sformatf("slowdrift at %s%0.2f ppm", ppm > 0.0 ? "+" : "", ppm);
    note($sformatf("step: %s", what));
    s = segment_count;
    blocks = SLOWDRIFT_NOISE + SLOWDRIFT_TONES;
    reference = SLOWDRIFT_NOISE + 5;

    // Place the delayed clk_dac edges half a clk_core cycle from clk_core
    edge_shift = 0.5 - (dac_start - core_start) / period;
    edge_shift -= $floor(edge_shift);
    link_delay = random_range(10, 29);
    link_fraction = (edge_shift + real'(random_range(0, 3))) / 4.0;
    obs_delay = int'($floor(real'(link_delay) + link_fraction + 0.5));

    // Start clk_obs at the phase that meets such an edge at the crossing
    crossing = SLOWDRIFT_CROSSING_NS / dac_period;
    obs_set_phase = link_fraction + crossing * ppm * 1.0e-6;
    obs_set_phase -= $floor(obs_set_phase);
    note($sformatf("%s: link %0.3f samples, OBS_DELAY %0d, clk_obs phase %0.4f, ADC edge across a DAC edge %0.0f samples on",
                   what, real'(link_delay) + link_fraction, obs_delay, obs_set_phase, crossing));
    wait_core(16);
    obs_new_period = dac_period / (1.0 + ppm * 1.0e-6);
    wait_core(16);
    if (s == 0)
      power_on_reset();
    else begin
      pulse_resets(RESET_ALL, min_length(RESET_ALL), 1'b0);
      wait_core(300);
    end
    clear_meter();
    void'(new_plan(PLAN_FIXED, 1'b0));
    start_stream(0, 0, sample_length[0] / 2, -1, 1'b0, -1, first);
    send_beat(register_beat(2, obs_delay));
    send_beat(control_beat(5, 1, 2));
    for (int b = 32; b <= blocks; b += 32) begin
      wait_blocks(s, b, (b + 6) * BLOCK_CYCLES, what);
      note($sformatf("%s: block %0d, output to input RMS %0.4f", what, b - 1,
                     $sqrt(adapt_output[b - 1] / adapt_input[b - 1])));
    end
    wait_blocks(s, blocks, 36 * BLOCK_CYCLES, what);
    stop_stream();
    wait_segment_end(s, 4 * BLOCK_CYCLES);
    if (segment_count != s + 1)
      fail($sformatf("%s: the DAC output restarted under the clk_obs offset", what));

    // Check the loop in every block
    worst_rms(1, blocks, worst, worst_block);
    note($sformatf("%s: output to input RMS %0.4f in block %0d, the last broadband block, %0.4f in block %0d, largest %0.4f in block %0d",
                   what, $sqrt(adapt_output[SLOWDRIFT_NOISE - 1] / adapt_input[SLOWDRIFT_NOISE - 1]),
                   SLOWDRIFT_NOISE - 1, $sqrt(adapt_output[blocks - 1] / adapt_input[blocks - 1]), blocks - 1,
                   worst, worst_block));
    if (!(worst <= SLOWDRIFT_RMS))
      fail($sformatf("%s: output to input RMS %0.3f in block %0d, limit %0.1f, so the loop left convergence",
                     what, worst, worst_block, SLOWDRIFT_RMS));

    // Take H1 of the tone bins after the last broadband set's swap
    drift_tone_response(reference * BLOCK_NEW + 128);
    text = "";
    for (int t = 0; t < TONE_COUNT; t++) begin
      reference_gain[t] = tone_gain[t];
      reference_angle[t] = tone_angle[t];
      text = {text, $sformatf(" %0.3f/%0.1f", tone_gain[t], tone_angle[t])};
    end
    note($sformatf("%s: blocks %0d to %0d, H1 of bins %0d to %0d (gain/degrees):%s", what, reference, reference + 3,
                   TONE_FIRST, TONE_FIRST + TONE_COUNT - 1, text));

    // Compare every later swap interval with it
    worst_deviation = 0.0;
    worst_turn = 0.0;
    gain_block = -1;
    gain_bin = 0;
    for (int b = reference + 4; b + 4 <= blocks; b += 4) begin
      drift_tone_response(b * BLOCK_NEW + 128);
      text = "";
      for (int t = 0; t < TONE_COUNT; t++) begin
        deviation = tone_gain[t] / reference_gain[t] - 1.0;
        deviation = deviation < 0.0 ? -deviation : deviation;
        turn = tone_angle[t] - reference_angle[t];
        turn = turn - 360.0 * $floor(turn / 360.0 + 0.5);
        text = {text, $sformatf(" %0.3f/%0.1f", tone_gain[t], tone_angle[t])};
        if ((deviation > SLOWDRIFT_GAIN || turn > SLOWDRIFT_TURN || turn < -SLOWDRIFT_TURN
             || deviation != deviation) && gain_block < 0) begin
          gain_block = b;
          gain_bin = t;
          fail($sformatf("%s: H1 of bin %0d is %0.3f at %0.1f degrees in blocks %0d to %0d, against %0.3f at %0.1f degrees after the broadband sets, limit %0.0f%% and %0.0f degrees, so a tone-only set wrote after the kept mark was set",
                         what, TONE_FIRST + t, tone_gain[t], tone_angle[t], b, b + 3, reference_gain[t],
                         reference_angle[t], 100.0 * SLOWDRIFT_GAIN, SLOWDRIFT_TURN));
        end
        if (deviation > worst_deviation)
          worst_deviation = deviation;
        if (turn > worst_turn || -turn > worst_turn)
          worst_turn = turn > 0.0 ? turn : -turn;
      end
      if ((b - reference) % 32 == 0 || b + 8 > blocks)
        note($sformatf("%s: blocks %0d to %0d, H1 of bins %0d to %0d (gain/degrees):%s", what, b, b + 3,
                       TONE_FIRST, TONE_FIRST + TONE_COUNT - 1, text));
    end
    note($sformatf("%s: H1 of the tone bins at most %0.2f%% in gain and %0.2f degrees in phase from where the broadband sets left it",
                   what, 100.0 * worst_deviation, worst_turn));
  endtask

  task automatic test_slowdrift();
    link_mode = 1;
    link_hold = 1'b1;
    link_gain = 13107;
    make_stimulus(SLOWDRIFT_NOISE, SLOWDRIFT_TONES + SLOWDRIFT_SPARE);
    for (int r = 0; r < SLOWDRIFT_ROUNDS; r++)
      slowdrift_round(SLOWDRIFT_PPM[r]);
  endtask

  // A clk_dac reset of six block periods during adaptation on broadband
  // input. The blocks that the DAC did not send must not be learned from,
  // so the loop stays converged after the release.
  localparam int DACRESET_BEFORE = 40;
  localparam int DACRESET_LENGTH = 6;
  localparam int DACRESET_AFTER = 24;
  localparam real DACRESET_RMS = 1.5;

  task automatic test_dacreset();
    int  first;
    int  resumed;
    int  last;
    int  worst_block;
    real worst;
    real settled;
    real released;
    link_mode = 1;
    link_gain = 13107;
    link_delay = 20;
    make_stimulus(DACRESET_BEFORE + DACRESET_LENGTH + DACRESET_AFTER + 6, 0);
    clear_meter();
    power_on_reset();
    void'(new_plan(PLAN_FIXED, 1'b1));
    start_stream(0, 0, sample_length[0] / 2, -1, 1'b0, -1, first);
    send_beat(register_beat(2, link_delay));
    send_beat(control_beat(5, 1, 2));
    wait_blocks(0, DACRESET_BEFORE, (DACRESET_BEFORE + 5) * BLOCK_CYCLES, "dacreset");
    settled = $sqrt(adapt_output[DACRESET_BEFORE - 1] / adapt_input[DACRESET_BEFORE - 1]);
    note($sformatf("dacreset: output to input RMS %0.4f in block 1, %0.4f in block %0d", $sqrt(adapt_output[1] /
                   adapt_input[1]), settled, DACRESET_BEFORE - 1));
    if (settled < 1.05 * $sqrt(adapt_output[1] / adapt_input[1]) || settled > DACRESET_RMS)
      fail($sformatf("dacreset: output to input RMS %0.4f in block %0d, not converged before the reset", settled,
                     DACRESET_BEFORE - 1));

    // Hold the DAC side in reset for six block periods
    meter_origin = segment_start[0];
    meter_on_grid = 1'b1;
    pulse_resets(RESET_DAC, real'(DACRESET_LENGTH * BLOCK_CYCLES) * period, 1'b0);
    released = $realtime;
    wait_blocks(1, DACRESET_AFTER, (DACRESET_AFTER + 3) * BLOCK_CYCLES, "dacreset");
    if (segment_count != 2) begin
      fail($sformatf("dacreset: %0d DAC segments, expected two", segment_count));
      return;
    end
    if (!whole_cycles(segment_start[1] - segment_start[0], BLOCK_CYCLES)) begin
      fail($sformatf("dacreset: DAC resumed %0.2f core cycles after block 0, not on the block grid",
                     (segment_start[1] - segment_start[0]) / period));
      return;
    end
    resumed = meter_offset / BLOCK_NEW;
    last = resumed + DACRESET_AFTER - 1;
    note($sformatf("dacreset: DAC resumed with block %0d, %0.0f core cycles after the release", resumed,
                   (segment_start[1] - released) / period));
    for (int b = resumed; b <= last; b += 4)
      note($sformatf("dacreset: block %0d, output to input RMS %0.4f", b, $sqrt(adapt_output[b] / adapt_input[b])));

    // The loop stays where it was
    worst_rms(resumed, last + 1, worst, worst_block);
    note($sformatf("dacreset: output to input RMS %0.4f before the reset, %0.4f in block %0d after it, largest %0.4f in block %0d, %0.4f in block %0d",
                   settled, $sqrt(adapt_output[resumed] / adapt_input[resumed]), resumed, worst, worst_block,
                   $sqrt(adapt_output[last] / adapt_input[last]), last));
    if (!(worst <= DACRESET_RMS))
      fail($sformatf("dacreset: output to input RMS %0.3f in block %0d after the clk_dac reset (%0.3f before it, %0.3f at the end), limit %0.1f, so blocks that were not sent were learned from",
                     worst, worst_block, settled, $sqrt(adapt_output[last] / adapt_input[last]), DACRESET_RMS));
  endtask

  // Window alignment over the four places of cycle 0 against clk_dac. The
  // clocks are set as a locked monitor path sees them: clk_dac 1.6 ns after
  // clk_core and clk_obs 0.3 of a sample after clk_dac, so that the window
  // that lines up with the launch plus OBS_DELAY starts 0.3 samples late.
  // Each schedule follows a core reset, with its first sample beat accepted
  // k + 0.5 core cycles after a clk_dac edge. The closed loop of the loop
  // test's first segment gives the window alignment bit-exactly from the
  // first swap on, at block 9.
  localparam real WINDOW_DAC_DELAY = 1.6;
  localparam real WINDOW_OBS_PHASE = 0.3;
  localparam int WINDOW_BLOCKS = 11;
  localparam real WINDOW_LIMIT = 0.5;

  task automatic test_windowphase();
    int  p;
    int  first;
    int  chosen;
    real shift;
    real accept;
    real fraction;
    real error;
    real place [0:3];
    real alignment [0:3];
    load_cases("loop", 1'b1);
    link_mode = 1;
    link_gain = int'(list_beat(2, 0));
    link_delay = 20;

    // Move clk_dac, then clk_obs against it
    dac_new_start = core_start + $ceil(($realtime + 3.0 * dac_period - core_start) / period) * period
                  + WINDOW_DAC_DELAY;
    wait_until(dac_new_start + dac_period);
    obs_set_phase = WINDOW_OBS_PHASE;
    wait_core(16);
    fraction = (obs_start - dac_start) / dac_period;
    fraction -= $floor(fraction);
    note($sformatf("windowphase: clk_dac %0.2f ns after clk_core, clk_obs %0.3f samples after clk_dac",
                   WINDOW_DAC_DELAY, fraction));
    power_on_reset();

    for (int k = 0; k < 4; k++) begin
      note($sformatf("step: schedule %0d", k));
      if (k > 0) begin
        stop_stream();
        wait_segment_end(k - 1, 2 * BLOCK_CYCLES);
      end
      pulse_resets(RESET_CORE, CORE_RESET_NS, 1'b0);
      wait_core(300);

      // Put every second clk_fh edge k + 0.5 core cycles after a clk_dac edge
      shift = (dac_start + (real'(k) + 0.5) * period - fh_start) / fh_period;
      fh_shift = (shift - $floor(shift)) * fh_period;
      wait_core(8);
      accept = dac_start + (real'(k) + 0.5) * period
             + $ceil(($realtime + 60.0 * period - dac_start) / dac_period) * dac_period;

      // Present the first sample beat at the edge before that one
      p = new_plan(PLAN_FIXED, 1'b0);
      for (int c = 0; c < 7; c++)
        plan_add(p, c, -1);
      start_stream(0, 0, sample_length[0] / 2, 0, 1'b0, -1, first);
      feed_t0 = accept - 0.25 * fh_period;
      wait_blocks(k, WINDOW_BLOCKS, (WINDOW_BLOCKS + 5) * BLOCK_CYCLES, "windowphase");
      place[k] = (acc_time[first] - dac_start) / period;
      place[k] -= 4.0 * $floor(place[k] / 4.0);

      // Read the alignment from the candidate that the output follows
      chosen = lowest_candidate(mask);
      if (segment_failed[k] || chosen < 0 || (mask & (mask - 64'd1)) != '0) begin
        fail($sformatf("windowphase: schedule %0d follows no single window alignment of the model", k));
        alignment[k] = 1.0e9;
        continue;
      end
      alignment[k] = real'(chosen - 3) + fraction;
      note($sformatf("windowphase: schedule %0d, first beat accepted %0.2f core cycles after a clk_dac edge, window %0d samples from nominal, alignment error %0.2f samples",
                     k, place[k], chosen - 3, alignment[k]));
    end

    // Every schedule within half a sample of the launch plus OBS_DELAY
    for (int k = 0; k < 4; k++) begin
      error = alignment[k];
      if (error < 1.0e8 && (error > WINDOW_LIMIT || error < -WINDOW_LIMIT))
        fail($sformatf("windowphase: schedule %0d (first beat %0.2f core cycles after a clk_dac edge) starts its window %0.2f samples from the launch of the block's first output sample plus OBS_DELAY, limit %0.1f either way",
                       k, place[k], error, WINDOW_LIMIT));
    end
  endtask

  // A run takes one test or several, separated by commas
  string tests [$];

  function automatic void split_tests(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        tests.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic real test_cycles(input string name);
    case (name)
      "latency":      return 100000.0;
      "workload":     return 70000.0;
      "resets":       return 300000.0;
      "coefficients": return 60000.0;
      "loop":         return 330000.0;
      "probes":       return 70000.0;
      "drift":        return 120000.0;
      "zeroset":      return 110000.0;
      "tones":        return 120000.0;
      "tonedelay":    return 80000.0;
      "delayjump":    return 110000.0;
      "slopereset":   return 420000.0;
      "obsppm":       return 480000.0;
      "restartpass":  return 400000.0;
      "obsppm20":     return 480000.0;
      "obsppm50":     return 240000.0;
      "obsdrift":     return 500000.0;
      "slowdrift":    return 1400000.0;
      "dacreset":     return 160000.0;
      "windowphase":  return 120000.0;
      "delayrestart": return 90000.0;
      "stalehold":    return 90000.0;
      "dacresetcycle": return 80000.0;
      "fhresetcycle": return 120000.0;
      default:        return 50000.0;
    endcase
  endfunction

  // Put the bench back to its start between two tests of one run, with
  // every reset asserted and the DAC output over
  task automatic next_test();
    stop_stream();
    assert_resets(RESET_ALL);
    wait_core(32);
    if (in_segment)
      end_segment();
    checking = 1'b0;
    metering = 1'b0;
    if (fh_period != 2.0 * period)
      fh_new_period = 2.0 * period;
    if (obs_period != dac_period)
      obs_new_period = dac_period;
    wait_core(8);
    plan_count = 0;
    plan_next = 0;
    segment_count = 0;
    active_plan = -1;
    mask = '0;
    position = 0;
    match_anchor = -1;
    latency_min = 1.0e9;
    latency_max = -1.0e9;
    latency_count = 0;
    for (int i = 0; i < beats_pushed && i < MAX_BEATS; i++)
      acc_done[i] = 1'b0;
    beats_pushed = 0;
    beats_accepted = 0;
    config_accepted = 0;
    first_access_count = 0;
    force_time = -1.0;
    link_mode = 0;
    link_gain = 13107;
    link_delay = 20;
    link_fraction = 0.0;
    link_hold = 1'b0;
    mute_from = -1;
    mute_to = -1;
    meter_on_grid = 1'b0;
    meter_offset = 0;
  endtask

  // Watchdog, about twice each test's length
  initial begin : watchdog
    real cycles;
    wait (clocks_go);
    cycles = 0.0;
    foreach (tests[i])
      cycles += test_cycles(tests[i]);
    #(cycles * period);
    fail($sformatf("watchdog: %s still running after %0.0f core cycles", test_name, cycles));
    finish_run();
  end

  // Run selection
  initial begin : main
    real dac_offset;
    for (int i = 0; i < MAX_BEATS; i++)
      acc_done[i] = 1'b0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.138;
    void'($value$plusargs("bad=%s", bad_input));

    // Demand fh_ready low from the first clk_core edge after a framer or core reset
    if (bad_input == "fhclear")
      fh_clear_limit = 1;
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    repeat (16)
      void'(next_random());

    // Clock periods and phases
    if (tests[0] == "ppm") begin
      fh_ppm = 300.0;
      obs_ppm = -400.0;
    end
    fh_period = 2.0 * period / (1.0 + fh_ppm * 1.0e-6);
    dac_period = 4.0 * period;
    obs_period = 4.0 * period / (1.0 + obs_ppm * 1.0e-6);
    core_start = 5.0 + uniform() * period;
    dac_offset = (real'(random_range(0, 3)) + 0.05 + 0.9 * uniform()) * period;
    dac_start = core_start + period + dac_offset;
    fh_start = 5.0 + uniform() * fh_period;
    obs_start = 5.0 + uniform() * obs_period;
    if (tests[0] == "loop")
      obs_start = dac_start + (0.2 + 0.6 * uniform()) * dac_period;
    if (tests[0] == "drift")
      obs_start = dac_start + 0.5 * dac_period;
    if ($value$plusargs("obs_phase=%f", obs_phase))
      obs_start = dac_start + obs_phase * dac_period;
    obs_phase = (obs_start - dac_start) / dac_period;
    obs_phase -= $floor(obs_phase);
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_dac %0.2f core cycles after clk_core, clk_fh %0.0f ppm, clk_obs %0.0f ppm, clk_obs phase %0.3f DAC samples",
             test_name, seed, period, dac_offset / period, fh_ppm, obs_ppm, obs_phase);
    clocks_go = 1'b1;

    foreach (tests[i]) begin
      if (i > 0) begin
        next_test();
        note($sformatf("next test: %s", tests[i]));
      end
      case (tests[i])
        "workload":     test_workload();
        "latency":      test_latency();
        "resets":       test_resets();
        "coefficients": test_coefficients();
        "malformed":    test_malformed();
        "stall":        test_stall();
        "saturation":   test_saturation();
        "ppm":          test_ppm();
        "probes":       test_probes();
        "loop":         test_loop();
        "adapt":        test_adapt();
        "drift":        test_drift();
        "obsreset":     test_obsreset();
        "burst":        test_burst();
        "zeroset":      test_zeroset();
        "tones":        test_tones();
        "tonedelay":    test_tonedelay();
        "slopereset":   test_slopereset();
        "obsppm":       test_obsppm();
        "delayjump":    test_delayjump();
        "restartpass":  test_restartpass();
        "obsppm20":     test_obsset("obsppm20", 20.0, 3);
        "obsppm50":     test_obsset("obsppm50", 50.0, 2);
        "obsdrift":     test_obsdrift();
        "slowdrift":    test_slowdrift();
        "dacreset":     test_dacreset();
        "windowphase":  test_windowphase();
        "delayrestart": test_delayrestart();
        "stalehold":    test_stalehold();
        "dacresetcycle": test_dacresetcycle();
        "fhresetcycle": test_fhresetcycle();
        default:        fail($sformatf("unknown test %s", tests[i]));
      endcase
      note($sformatf("%s: %0d sample beats and %0d configuration beats taken, %0d DAC segments", tests[i],
                     beats_accepted, config_accepted, segment_count));
    end
    finish_run();
  end

endmodule
