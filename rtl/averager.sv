// Cross-spectral averager
module averager
  import gourami_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sched_run,
  input  logic        sched_lead,
  input  logic [9:0]  sched_cycle,
  input  logic [1:0]  sched_age,
  input  logic        obs_frame,
  input  logic        obs_bad,
  input  logic signed [9:0] obs_delay_step,
  input  logic        ctrl_update_enable,
  input  logic [2:0]  ctrl_avg_length,
  input  logic [3:0]  ctrl_step,
  input  logic        obs_valid,
  input  logic        obs_first,
  input  logic [1:0]  obs_tag,
  input  logic [7:0]  obs_index,
  input  logic [15:0] obs_re,
  input  logic [15:0] obs_im,
  output logic        avg_rd_en,
  output logic [7:0]  avg_rd_word,
  input  logic [31:0] avg_rd_data,
  output logic        upd_rd_en,
  output logic [6:0]  upd_rd_bin,
  input  logic [63:0] upd_rd_data,
  output logic        upd_wr_en,
  output logic [6:0]  upd_wr_bin,
  output logic [63:0] upd_wr_data,
  output logic        update_commit,
  output logic        init_done
);

  // Accumulation slots: bin j of the observation output arrives at OBS_OUT_START + 2j
  localparam int ACCUMULATE_0  = OBS_OUT_START + 6;
  localparam int ACCUMULATE_1  = OBS_OUT_START + 7;
  localparam int OBSERVE_END   = OBS_OUT_START + 262;
  localparam int SET_CHECK     = OBS_OUT_START + 264;

  // Update pass slots for the bin read at cycle 4b. Its coefficient write is due 128 cycles after the
  // data arrive, so the results are parked in the cleared accumulator word and read back at 4b + 128
  // instead of waiting in 32 words of registers.
  localparam int PARK_H2       = 23;
  localparam int PARK_H1       = 26;
  localparam int READ_BACK     = 128;
  localparam int COMPUTE_END   = 150;
  localparam int PASS_END      = 255;

  // Delay slope slots, in the period that completes a set. Two sweeps read C1 of the set in strides of
  // 16 bins, the first for its largest magnitude and the second for the products, and the CORDIC follows.
  localparam int SLOPE_START     = 254;
  localparam int SLOPE_SECOND    = SLOPE_START + 130;
  localparam int SLOPE_LOAD      = SLOPE_SECOND + 2;
  localparam int SLOPE_SUM_FIRST = SLOPE_LOAD + 5;
  localparam int SLOPE_SUM_LAST  = SLOPE_SUM_FIRST + 127;
  localparam int ROTATION_FIRST  = 10;
  localparam int ROTATION_LAST   = 134;

  // The multipliers switch to accumulation operands and rounding here, after the slope products
  localparam int ACCUMULATE_SELECT = 560;

  // CORDIC constants: 2^19 / K for 16 steps, and atan(2^-i) with a half turn as 2^19
  localparam logic signed [20:0] CORDIC_START = 21'sd318375;
  localparam logic signed [20:0] HALF_TURN = 21'sd524288;

  // Look up the CORDIC angle of a step, as a function since Icarus takes no array parameter
  function automatic logic [20:0] cordic_angle_of(input logic [3:0] step);
    case (step)
      4'd0: cordic_angle_of = 21'd131072;
      4'd1: cordic_angle_of = 21'd77376;
      4'd2: cordic_angle_of = 21'd40884;
      4'd3: cordic_angle_of = 21'd20753;
      4'd4: cordic_angle_of = 21'd10417;
      4'd5: cordic_angle_of = 21'd5213;
      4'd6: cordic_angle_of = 21'd2607;
      4'd7: cordic_angle_of = 21'd1304;
      4'd8: cordic_angle_of = 21'd652;
      4'd9: cordic_angle_of = 21'd326;
      4'd10: cordic_angle_of = 21'd163;
      4'd11: cordic_angle_of = 21'd81;
      4'd12: cordic_angle_of = 21'd41;
      4'd13: cordic_angle_of = 21'd20;
      4'd14: cordic_angle_of = 21'd10;
      4'd15: cordic_angle_of = 21'd5;
    endcase
  endfunction

  // Reverse the bits of a bin pair index
  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bit_reverse[i] = value[6 - i];
    end
  endfunction

  // Add with signed saturation
  function automatic logic [23:0] add_signed(input logic [23:0] total, input logic [20:0] increment);
    logic signed [24:0] sum;
    sum = 25'(signed'(total)) + 25'(signed'(increment));
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h800000 : 24'h7fffff;
    end
    return sum[23:0];
  endfunction

  // Add with unsigned saturation
  function automatic logic [23:0] add_unsigned(input logic [23:0] total, input logic [19:0] increment);
    logic [24:0] sum;
    sum = 25'(total) + 25'(increment);
    return sum[24] ? 24'hffffff : sum[23:0];
  endfunction

  // Schedule qualifiers
  logic       run;
  logic [9:0] next_cycle;
  logic       observe_period;
  logic       pass_period;

  assign run            = sched_run & ~sched_lead & init_done;
  assign next_cycle     = (sched_cycle == 10'(BLOCK_CYCLES - 1)) ? 10'd0 : sched_cycle + 10'd1;
  assign observe_period = run & obs_frame;

  // Averaging set state
  logic       collect_set;
  logic [7:0] collect_count;
  logic [2:0] collect_length;
  logic       collect_bad;
  logic       observing;
  logic       set_complete;
  logic       pass_active;
  logic       pass_set;
  logic [1:0] pass_quarter;
  logic       pass_write;
  logic [3:0] pass_step;
  logic signed [16:0] pass_phasor_re;
  logic signed [16:0] pass_phasor_im;
  logic signed [16:0] slope_phasor_re;
  logic signed [16:0] slope_phasor_im;
  logic [1:0] half_stale;
  logic       collect_discarded;
  logic       slope_usable;

  assign pass_period  = run & pass_active;
  assign set_complete = (collect_count + 8'd1) == (8'd1 << collect_length);

  // Every reason to discard the set being collected, for the pass and the slope's kept mark
  assign collect_discarded = collect_bad | half_stale[collect_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_set    <= 1'b0;
      collect_count  <= 8'd0;
      collect_length <= 3'd1;
      collect_bad    <= 1'b0;
      observing      <= 1'b0;
      pass_active    <= 1'b0;
      pass_set       <= 1'b0;
      pass_quarter   <= 2'd0;
      pass_write     <= 1'b0;
      pass_step      <= 4'd0;
      pass_phasor_re <= 17'sd32768;
      pass_phasor_im <= 17'sd0;
      half_stale     <= 2'b00;
    end else if (!sched_run) begin
      // Discard a set whose observation was cut by a restart, and stop the pass
      collect_bad <= collect_bad | observing;
      observing   <= 1'b0;
      pass_write  <= 1'b0;

      // A stopped pass leaves its half uncleared, so discard the next set there and let its
      // own pass clear the words
      if (pass_active) begin
        pass_active          <= 1'b0;
        half_stale[pass_set] <= 1'b1;
      end
    end else if (run) begin
      if (observing) begin
        collect_bad <= collect_bad | obs_bad;
      end

      // Start an observation, taking the set length at the first one
      if (obs_frame && sched_cycle == 10'(OBS_OUT_START)) begin
        observing <= 1'b1;
        if (collect_count == 8'd0) begin
          collect_length <= (ctrl_avg_length == 3'd0) ? 3'd1 : ctrl_avg_length;
        end
      end

      // Count the observation and hand a complete set to the update pass
      if (observing && sched_cycle == 10'(SET_CHECK)) begin
        observing     <= 1'b0;
        collect_count <= collect_count + 8'd1;
        if (set_complete) begin
          collect_set   <= ~collect_set;
          collect_count <= 8'd0;
          collect_bad   <= 1'b0;
          pass_active   <= 1'b1;
          pass_set      <= collect_set;
          pass_quarter  <= 2'd0;
          pass_write    <= ctrl_update_enable & ~collect_discarded & ~obs_bad & slope_usable;
          half_stale[collect_set] <= 1'b0;
          pass_step     <= ctrl_step;
          pass_phasor_re <= slope_phasor_re;
          pass_phasor_im <= slope_phasor_im;
        end
      end

      // Advance the pass by a quarter, 32 bins per period
      if (pass_active && sched_cycle == 10'(PASS_END)) begin
        pass_quarter <= pass_quarter + 2'd1;
        if (pass_quarter == 2'd3) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // Commit after the last coefficient write of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_commit <= 1'b0;
    end else begin
      update_commit <= pass_period & pass_write & (pass_quarter == 2'd3) & (sched_cycle == 10'(PASS_END - 1));
    end
  end

  // Clear every accumulator word after reset
  logic       init_pending;
  logic [7:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      init_address <= 8'd0;
      init_done    <= 1'b0;
    end else begin
      init_address <= init_address + 8'd1;
      init_done    <= ~init_pending;
      if (init_address == 8'd255) begin
        init_pending <= 1'b0;
      end
    end
  end

  // Mark observation bins as they arrive
  logic [9:0] position;
  logic       bin_arrives;
  logic [5:0] live;

  assign position    = sched_cycle - 10'(OBS_OUT_START);
  assign bin_arrives = observe_period & (position < 10'd256) & ~position[0] & (position[7:1] != 7'd0)
                     & obs_valid & (obs_tag == TAG_OBSERVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 6'd0;
    end else begin
      live <= {live[4:0], bin_arrives};
    end
  end

  // Request Y then X2 of each bin from the held bank
  logic [9:0] service_position;

  assign service_position = next_cycle - 10'(OBS_OUT_START);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_rd_en   <= 1'b0;
      avg_rd_word <= 8'd0;
    end else begin
      avg_rd_en   <= observe_period & (service_position < 10'd256) & (service_position[7:1] != 7'd0);
      avg_rd_word <= {service_position[0], bit_reverse(service_position[7:1])};
    end
  end

  // Decode the accumulation slots of the next cycle: read a, read b, write a, write b
  logic [9:0] slot_0;
  logic [9:0] slot_1;
  logic       accumulate_read_0;
  logic       accumulate_read_1;
  logic [7:0] accumulate_address_0;
  logic [7:0] accumulate_address_1;

  assign slot_0 = next_cycle - 10'(ACCUMULATE_0);
  assign slot_1 = next_cycle - 10'(ACCUMULATE_1);

  assign accumulate_read_0    = observe_period & (slot_0 < 10'd256) & ~slot_0[1] & (slot_0[0] ? live[3] : live[4]);
  assign accumulate_read_1    = observe_period & (slot_1 < 10'd256) & ~slot_1[1] & (slot_1[0] ? live[4] : live[5]);
  assign accumulate_address_0 = {collect_set, bit_reverse({slot_0[7:2], slot_0[0]})};
  assign accumulate_address_1 = {collect_set, bit_reverse({slot_1[7:2], slot_1[0]})};

  // Decode the update pass slots of the next cycle
  logic [9:0] park_slot_h2;
  logic [9:0] park_slot_h1;
  logic [6:0] pass_bin;
  logic [6:0] park_bin_h2;
  logic [6:0] park_bin_h1;
  logic       pass_read;
  logic       pass_clear;
  logic       park_h2;
  logic       park_h1;
  logic       read_back;
  logic       clear_back;
  logic       write_flag;

  assign park_slot_h2 = next_cycle - 10'(PARK_H2);
  assign park_slot_h1 = next_cycle - 10'(PARK_H1);
  assign pass_bin    = {pass_quarter, next_cycle[6:2]};
  assign park_bin_h2  = {pass_quarter, park_slot_h2[6:2]};
  assign park_bin_h1  = {pass_quarter, park_slot_h1[6:2]};

  assign pass_read  = pass_period & (next_cycle < 10'd128) & (next_cycle[1:0] == 2'd0) & (pass_bin != 7'd0);
  assign pass_clear = pass_period & (next_cycle < 10'd128) & (next_cycle[1:0] == 2'd1) & (pass_bin != 7'd0);
  assign park_h2    = pass_period & pass_write & (park_slot_h2 < 10'd128) & (park_slot_h2[1:0] == 2'd0)
                    & (park_bin_h2 != 7'd0);
  assign park_h1    = pass_period & pass_write & (park_slot_h1 < 10'd128) & (park_slot_h1[1:0] == 2'd0)
                    & (park_bin_h1 != 7'd0) & write_flag;
  // Decode the slope sweeps of the next cycle, bin 16m + r at index 8r + m
  logic       slope_period;
  logic [9:0] slope_offset;
  logic [9:0] slope_second_offset;
  logic       slope_read;
  logic [6:0] slope_index;
  logic [6:0] slope_bin;

  assign slope_period        = run & obs_frame & set_complete;
  assign slope_offset        = next_cycle - 10'(SLOPE_START);
  assign slope_second_offset = next_cycle - 10'(SLOPE_SECOND);
  assign slope_read          = slope_period & ((slope_offset < 10'd128) | (slope_second_offset < 10'd128));
  assign slope_index         = (slope_offset < 10'd128) ? slope_offset[6:0] : slope_second_offset[6:0];
  assign slope_bin           = {slope_index[2:0], slope_index[6:3]};

  assign read_back  = pass_period & pass_write & (next_cycle >= 10'(READ_BACK)) & (next_cycle < 10'd256)
                    & (next_cycle[1:0] == 2'd0) & (pass_bin != 7'd0);
  assign clear_back = pass_period & pass_write & (next_cycle >= 10'(READ_BACK)) & (next_cycle < 10'd256)
                    & (next_cycle[1:0] == 2'd1) & (pass_bin != 7'd0);

  // Gather the requests of each accumulator
  logic [2:0] request_read;
  logic [2:0] request_write;
  logic [2:0] request_pass_read;
  logic [2:0] request_clear;
  logic [2:0] request_park;
  logic [2:0] request_read_back;
  logic [2:0] request_slope;
  logic [7:0] read_address [3];
  logic [7:0] park_address [3];
  logic [7:0] pass_address;
  logic [2:0] previous_read;
  logic [7:0] previous_address [3];

  assign request_read      = {accumulate_read_1, accumulate_read_1, accumulate_read_0};
  assign request_write     = previous_read;
  assign request_pass_read = {3{pass_read}};
  assign request_clear     = {pass_clear, {2{pass_clear | clear_back}}};
  assign request_park      = {1'b0, park_h2, park_h1};
  assign request_read_back = {1'b0, {2{read_back}}};
  assign request_slope     = {2'b00, slope_read};
  assign read_address      = '{accumulate_address_0, accumulate_address_1, accumulate_address_1};
  assign park_address      = '{{pass_set, park_bin_h1}, {pass_set, park_bin_h2}, 8'd0};
  assign pass_address      = {pass_set, pass_bin};

  // Register the accumulator controls
  logic [2:0] sram_en;
  logic [2:0] sram_we;
  logic [7:0] sram_addr [3];
  logic [2:0] sram_add;
  logic [2:0] sram_park;
  logic [2:0] sram_accumulate_read;
  logic [2:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en              <= 3'd0;
      sram_we              <= 3'd0;
      sram_add             <= 3'd0;
      sram_park            <= 3'd0;
      sram_accumulate_read <= 3'd0;
      previous_read        <= 3'd0;
      read_done            <= 3'd0;
      for (int a = 0; a < 3; a++) begin
        sram_addr[a]        <= 8'd0;
        previous_address[a] <= 8'd0;
      end
    end else begin
      previous_read <= sram_accumulate_read;
      read_done     <= sram_en & ~sram_we;
      for (int a = 0; a < 3; a++) begin
        previous_address[a]     <= sram_addr[a];
        sram_en[a]              <= 1'b1;
        sram_we[a]              <= 1'b0;
        sram_add[a]             <= 1'b0;
        sram_park[a]            <= 1'b0;
        sram_accumulate_read[a] <= 1'b0;
        sram_addr[a]            <= pass_address;
        if (init_pending) begin
          sram_we[a]   <= 1'b1;
          sram_addr[a] <= init_address;
        end else if (request_read[a]) begin
          sram_accumulate_read[a] <= 1'b1;
          sram_addr[a]            <= read_address[a];
        end else if (request_write[a]) begin
          sram_we[a]   <= 1'b1;
          sram_add[a]  <= 1'b1;
          sram_addr[a] <= previous_address[a];
        end else if (request_park[a]) begin
          sram_we[a]   <= 1'b1;
          sram_park[a] <= 1'b1;
          sram_addr[a] <= park_address[a];
        end else if (request_clear[a]) begin
          sram_we[a] <= 1'b1;
        end else if (request_slope[a]) begin
          sram_addr[a] <= {collect_set, slope_bin};
        end else if (!(request_pass_read[a] || request_read_back[a])) begin
          sram_en[a] <= 1'b0;
        end
      end
    end
  end

  // Check that each accumulator sees at most one request a cycle
  logic [2:0] request_count [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      request_count[a] = 3'(init_pending) + 3'(request_read[a]) + 3'(request_write[a])
                       + 3'(request_pass_read[a]) + 3'(request_clear[a]) + 3'(request_park[a])
                       + 3'(request_read_back[a]) + 3'(request_slope[a]);
    end
  end

  // Capture clocks for the accumulator read data
  logic [2:0]  capture_clock;
  logic [47:0] sram_rdata [3];
  logic [47:0] capture [3];

  for (genvar a = 0; a < 3; a++) begin : g_capture
    clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_done[a]),
      .scan_en (scan_en),
      .gclk    (capture_clock[a])
    );

    logic [47:0] captured;

    always_ff @(posedge capture_clock[a]) begin
      captured <= sram_rdata[a];
    end

    assign capture[a] = captured;
  end

  // Register the window and mode selects of the next cycle, since they fan out to the datapath
  logic       observe_window;
  logic       compute_window;
  logic       accumulating;
  logic [1:0] update_phase;
  logic       slope_window;
  logic       rotation_restart;
  logic       rotation_advance;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observe_window <= 1'b0;
      compute_window <= 1'b0;
      accumulating   <= 1'b0;
      update_phase   <= 2'd0;
      slope_window     <= 1'b0;
      rotation_restart <= 1'b0;
      rotation_advance <= 1'b0;
    end else begin
      observe_window <= observe_period & (next_cycle >= 10'(OBS_OUT_START)) & (next_cycle < 10'(OBSERVE_END));
      compute_window <= pass_period & (next_cycle <= 10'(COMPUTE_END));
      accumulating   <= next_cycle >= 10'(ACCUMULATE_SELECT);
      update_phase   <= next_cycle[1:0] + 2'd2;
      slope_window     <= slope_period & (next_cycle >= 10'(SLOPE_LOAD + 1)) & (next_cycle <= 10'(SLOPE_SUM_LAST - 1));
      rotation_restart <= pass_period & (pass_quarter == 2'd0) & (next_cycle < 10'(ROTATION_FIRST - 2));
      rotation_advance <= pass_period & (next_cycle >= 10'(ROTATION_FIRST)) & (next_cycle <= 10'(ROTATION_LAST));
    end
  end

  // Copy the phase once for each multiplier, because one register drove the 200 operand
  // selects of all six through a long buffer tree. Keep stops synthesis from merging the copies.
  // The phase register above and the read word, whose top bit equals the low phase bit, are
  // kept too, or synthesis would join them to one of the copies.
  logic [1:0] multiplier_phase [6];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        multiplier_phase[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        multiplier_phase[i] <= next_cycle[1:0] + 2'd2;
      end
    end
  end

  // Observation and increment clocks, split by the parity of the cycle
  logic observe_even_clock;
  logic observe_odd_clock;

  clock_gate u_observe_even_gate (
    .clk     (clk),
    .enable  (observe_window & ~sched_cycle[0]),
    .scan_en (scan_en),
    .gclk    (observe_even_clock)
  );

  clock_gate u_observe_odd_gate (
    .clk     (clk),
    .enable  (observe_window & sched_cycle[0]),
    .scan_en (scan_en),
    .gclk    (observe_odd_clock)
  );

  // Hold O for the Y and X2 products of its bin
  logic signed [15:0] observe_re_a;
  logic signed [15:0] observe_im_a;
  logic signed [15:0] observe_re_b;
  logic signed [15:0] observe_im_b;

  always_ff @(posedge observe_even_clock) begin
    observe_re_a <= obs_re;
    observe_im_a <= obs_im;
  end

  always_ff @(posedge observe_odd_clock) begin
    observe_re_b <= observe_re_a;
    observe_im_b <= observe_im_a;
  end

  // Share the multipliers between accumulation and update
  logic               multiplier_clock;
  logic signed [15:0] service_re;
  logic signed [15:0] service_im;
  logic signed [16:0] accumulate_a [6];
  logic signed [16:0] accumulate_b [6];
  logic signed [16:0] update_a [6];
  logic signed [16:0] update_b [6];
  logic signed [16:0] slope_a [6];
  logic signed [16:0] slope_b [6];
  logic signed [33:0] product [6];

  assign service_re     = avg_rd_data[31:16];
  assign service_im     = avg_rd_data[15:0];
  assign accumulate_a   = '{17'(observe_re_b), 17'(observe_im_b), 17'(observe_im_b), -17'(observe_re_b),
                            17'(service_re), 17'(service_im)};
  assign accumulate_b   = '{17'(service_re), 17'(service_im), 17'(service_re), 17'(service_im),
                            17'(service_re), 17'(service_im)};

  clock_gate u_multiplier_gate (
    .clk     (clk),
    .enable  (observe_window | compute_window | slope_window),
    .scan_en (scan_en),
    .gclk    (multiplier_clock)
  );

  // Add the rounding bits in the final multiplier stage, 2^11 on the first product of each pair while accumulating
  logic [5:0]  update_round_enable;
  logic [4:0]  update_round_position [6];
  logic [5:0]  round_enable;
  logic [4:0]  round_position [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_enable <= 6'd0;
      for (int i = 0; i < 6; i++) begin
        round_position[i] <= 5'd0;
      end
    end else if (next_cycle >= 10'(ACCUMULATE_SELECT)) begin
      round_enable <= 6'b010101;
      for (int i = 0; i < 6; i++) begin
        round_position[i] <= 5'd11;
      end
    end else if (slope_period & (next_cycle >= 10'(SLOPE_START))) begin
      round_enable <= 6'd0;
    end else begin
      round_enable <= update_round_enable;
      for (int i = 0; i < 6; i++) begin
        round_position[i] <= update_round_position[i];
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_multiplier
    averager_multiplier u_multiplier (
      .clk            (multiplier_clock),
      .a              (accumulating ? accumulate_a[i] : (slope_window ? slope_a[i] : update_a[i])),
      .b              (accumulating ? accumulate_b[i] : (slope_window ? slope_b[i] : update_b[i])),
      .round_enable   (round_enable[i]),
      .round_position (round_position[i]),
      .product        (product[i])
    );
  end

  // Sum product pairs, giving O*conj(D) and |D|^2 while accumulating and joining the halves of C*r when wide
  logic [2:0]         update_wide;
  logic signed [40:0] pair_sum [3];

  for (genvar i = 0; i < 3; i++) begin : g_pair
    logic               wide;
    logic signed [40:0] first;
    logic signed [40:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wide <= 1'b0;
      end else begin
        wide <= (next_cycle < 10'(SLOPE_START)) & update_wide[i];
      end
    end

    assign first = wide ? (41'(product[2 * i]) <<< 12) : 41'(product[2 * i]);

    averager_prefix_adder #(
      .WIDTH (41)
    ) u_adder (
      .a        (first),
      .b        (41'(product[2 * i + 1])),
      .carry_in (1'b0),
      .sum      (sum)
    );

    always_ff @(posedge multiplier_clock) begin
      pair_sum[i] <= sum;
    end
  end

  // Hold the increments of a bin until its writes, the Y sums arriving one cycle before the X2 sums
  logic signed [20:0] increment_y_re;
  logic signed [20:0] increment_y_im;
  logic [19:0]        increment_y_power;
  logic signed [20:0] increment_x2_re;
  logic signed [20:0] increment_x2_im;
  logic [19:0]        increment_x2_power;
  logic [19:0]        increment_y_power_late;

  always_ff @(posedge observe_even_clock) begin
    increment_y_re    <= pair_sum[0][32:12];
    increment_y_im    <= pair_sum[1][32:12];
    increment_y_power <= pair_sum[2][31:12];
  end

  always_ff @(posedge observe_odd_clock) begin
    increment_x2_re        <= pair_sum[0][32:12];
    increment_x2_im        <= pair_sum[1][32:12];
    increment_x2_power     <= pair_sum[2][31:12];
    increment_y_power_late <= increment_y_power;
  end

  // Update datapath
  logic [31:0] h1_next;
  logic [31:0] h2_next;

  averager_update u_update (
    .clk                 (clk),
    .scan_en             (scan_en),
    .active              (compute_window),
    .phase               (update_phase),
    .multiplier_phase    (multiplier_phase),
    .step                (pass_step),
    .cross_y             (capture[0]),
    .cross_x2            (capture[1]),
    .power               (capture[2]),
    .coefficients        (upd_rd_data),
    .phasor_re           (pass_phasor_re),
    .phasor_im           (pass_phasor_im),
    .rotation_restart    (rotation_restart),
    .rotation_advance    (rotation_advance),
    .product             (product),
    .pair_sum            (pair_sum),
    .operand_a           (update_a),
    .operand_b           (update_b),
    .pair_wide_next      (update_wide),
    .round_enable_next   (update_round_enable),
    .round_position_next (update_round_position),
    .write_flag          (write_flag),
    .h1_next             (h1_next),
    .h2_next             (h2_next)
  );

  // Delay slope of the set that the current period completes. C1 is read back twice, in strides of 16 bins,
  // and the first sweep finds the shift that brings its largest component to 16 bits.
  logic        slope_clock;
  logic [9:0]  slope_cycle;
  logic        slope_busy;
  logic [22:0] slope_mask;
  logic [4:0]  slope_lead;
  logic [3:0]  slope_shift;
  logic signed [16:0] current_re;
  logic signed [16:0] current_im;
  logic signed [16:0] previous_re;
  logic signed [16:0] previous_im;
  logic signed [23:0] capture_re;
  logic signed [23:0] capture_im;

  assign slope_cycle = sched_cycle - 10'(SLOPE_START);
  assign capture_re  = capture[0][47:24];
  assign capture_im  = capture[0][23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_busy <= 1'b0;
    end else begin
      slope_busy <= slope_period & (next_cycle >= 10'(SLOPE_START)) & (next_cycle <= 10'(SLOPE_SUM_LAST));
    end
  end

  clock_gate u_slope_gate (
    .clk     (clk),
    .enable  (slope_busy),
    .scan_en (scan_en),
    .gclk    (slope_clock)
  );

  always_comb begin
    slope_lead = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (slope_mask[i]) begin
        slope_lead = 5'(i);
      end
    end
  end

  // Collect the magnitude bits of the first sweep, bin 0 left out
  always_ff @(posedge slope_clock) begin
    if (slope_cycle == 10'd1) begin
      slope_mask <= 23'd0;
    end else if (slope_cycle >= 10'd3 && slope_cycle <= 10'd129) begin
      slope_mask <= slope_mask | (capture_re[22:0] ^ {23{capture_re[23]}}) | (capture_im[22:0] ^ {23{capture_im[23]}});
    end
    if (slope_cycle == 10'(SLOPE_SECOND + 1 - SLOPE_START)) begin
      slope_shift <= (slope_lead > 5'd14) ? 4'(slope_lead - 5'd14) : 4'd0;
    end
  end

  // Load each bin of the second sweep, clearing the previous one at the start of every stride
  logic [9:0] load_index;

  assign load_index = sched_cycle - 10'(SLOPE_LOAD);

  always_ff @(posedge slope_clock) begin
    if (load_index < 10'd128) begin
      current_re  <= (load_index == 10'd0) ? 17'sd0 : 17'(capture_re >>> slope_shift);
      current_im  <= (load_index == 10'd0) ? 17'sd0 : 17'(capture_im >>> slope_shift);
      previous_re <= (load_index[2:0] == 3'd0) ? 17'sd0 : current_re;
      previous_im <= (load_index[2:0] == 3'd0) ? 17'sd0 : current_im;
    end
  end

  // Products for C(k) * conj(C(k - 16)) and |C(k)|^2, the negated operand never above 2^15
  assign slope_a = '{current_re, current_im, current_im, -current_re, current_re, current_im};
  assign slope_b = '{previous_re, previous_im, previous_re, previous_im, current_re, current_im};

  // Sum the products, then normalize the sum and measure its angle with the CORDIC
  typedef enum logic [2:0] {
    CORDIC_IDLE,
    CORDIC_NORMALIZE,
    CORDIC_VECTOR,
    CORDIC_CHECK,
    CORDIC_ROTATE,
    CORDIC_FINISH
  } cordic_state_t;

  cordic_state_t      cordic_state;
  logic [3:0]         cordic_step;
  logic signed [41:0] slope_sum_re;
  logic signed [41:0] slope_sum_im;
  logic [41:0]        slope_energy;
  logic               energy_high;
  logic [41:0]        sum_mask;
  logic               sum_adding;
  logic signed [20:0] cordic_x;
  logic signed [20:0] cordic_y;
  logic signed [20:0] cordic_angle;
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic               counterclockwise;
  logic [20:0]        energy_limit;
  logic signed [23:0] scaled_x;
  logic signed [20:0] rounded_angle;
  logic               slope_kept;
  logic               window_turn;
  logic               delay_near;

  assign sum_adding   = slope_period & (sched_cycle >= 10'(SLOPE_SUM_FIRST)) & (sched_cycle <= 10'(SLOPE_SUM_LAST));
  assign sum_mask     = (slope_sum_re ^ {42{slope_sum_re[41]}}) | (slope_sum_im ^ {42{slope_sum_im[41]}});
  assign shifted_x    = cordic_x >>> cordic_step;
  assign shifted_y    = cordic_y >>> cordic_step;
  assign counterclockwise = (cordic_state == CORDIC_ROTATE) ? ~cordic_angle[20] : cordic_y[20];
  assign energy_limit = (energy_high | (|slope_energy[41:21])) ? 21'h1fffff : slope_energy[20:0];
  assign scaled_x     = 24'(cordic_x) <<< 3;
  assign rounded_angle = (cordic_angle + 21'sd8) >>> 4;
  assign window_turn   = run & obs_frame & (sched_cycle == 10'(OBS_OUT_START)) & slope_kept;
  assign delay_near    = (obs_delay_step >= -10'sd7) & (obs_delay_step <= 10'sd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_state    <= CORDIC_IDLE;
      cordic_step     <= 4'd0;
      slope_sum_re    <= 42'sd0;
      slope_sum_im    <= 42'sd0;
      slope_energy    <= 42'd0;
      energy_high     <= 1'b0;
      cordic_x        <= 21'sd0;
      cordic_y        <= 21'sd0;
      cordic_angle    <= 21'sd0;
      slope_phasor_re <= 17'sd32768;
      slope_phasor_im <= 17'sd0;
      slope_kept      <= 1'b0;
      slope_usable    <= 1'b1;
    end else if (!sched_run) begin
      // Drop a measurement that a restart cuts, keeping the kept mark
      cordic_state <= CORDIC_IDLE;
    end else begin
      case (cordic_state)
        CORDIC_IDLE: begin
          if (slope_period && sched_cycle == 10'(SLOPE_SUM_FIRST - 1)) begin
            slope_sum_re <= 42'sd0;
            slope_sum_im <= 42'sd0;
            slope_energy <= 42'd0;
            energy_high  <= 1'b0;
            slope_usable <= 1'b1;
          end
          if (sum_adding) begin
            slope_sum_re <= slope_sum_re + 42'(pair_sum[0]);
            slope_sum_im <= slope_sum_im + 42'(pair_sum[1]);
            slope_energy <= slope_energy + 42'(pair_sum[2]);
          end
          if (slope_period && sched_cycle == 10'(SLOPE_SUM_LAST)) begin
            cordic_state <= CORDIC_NORMALIZE;
          end
        end

        // Shift the sums one bit a cycle until the leading magnitude bit is bit 15
        CORDIC_NORMALIZE: begin
          if (sum_mask == 42'd0) begin
            cordic_x     <= CORDIC_START;
            cordic_y     <= 21'sd0;
            cordic_angle    <= 21'sd0;
            cordic_step     <= 4'd0;
            slope_usable    <= ~slope_kept;
            slope_phasor_re <= 17'sd32768;
            slope_phasor_im <= 17'sd0;
            cordic_state    <= CORDIC_IDLE;
          end else if (|sum_mask[41:16]) begin
            slope_sum_re <= slope_sum_re >>> 1;
            slope_sum_im <= slope_sum_im >>> 1;
            slope_energy <= slope_energy >> 1;
          end else if (!sum_mask[15]) begin
            slope_sum_re <= slope_sum_re <<< 1;
            slope_sum_im <= slope_sum_im <<< 1;
            slope_energy <= slope_energy << 1;
            energy_high  <= energy_high | (|slope_energy[41:21]);
          end else begin
            cordic_x     <= slope_sum_re[41] ? -slope_sum_re[20:0] : slope_sum_re[20:0];
            cordic_y     <= slope_sum_re[41] ? -slope_sum_im[20:0] : slope_sum_im[20:0];
            cordic_angle <= slope_sum_re[41] ? (slope_sum_im[41] ? -HALF_TURN : HALF_TURN) : 21'sd0;
            cordic_step  <= 4'd0;
            cordic_state <= CORDIC_VECTOR;
          end
        end

        // Turn by a sixteenth of the angle when the sum carries at least 1/8 of the energy, and
        // note a kept set. Otherwise write nothing once a kept set has passed, and turn not at
        // all before that.
        CORDIC_CHECK: begin
          cordic_x    <= CORDIC_START;
          cordic_y    <= 21'sd0;
          cordic_step <= 4'd0;
          if (scaled_x < 24'(energy_limit)) begin
            cordic_angle    <= 21'sd0;
            slope_usable    <= ~slope_kept;
            slope_phasor_re <= 17'sd32768;
            slope_phasor_im <= 17'sd0;
            cordic_state    <= CORDIC_IDLE;
          end else begin
            cordic_angle <= -rounded_angle;
            cordic_state <= CORDIC_ROTATE;
            if (!collect_discarded) begin
              slope_kept <= 1'b1;
            end
          end
        end

        CORDIC_FINISH: begin
          slope_phasor_re <= 17'((cordic_x + 21'sd8) >>> 4);
          slope_phasor_im <= 17'((cordic_y + 21'sd8) >>> 4);
          cordic_state    <= CORDIC_IDLE;
        end

        // Vector the sum onto the real axis, or rotate the start vector, one step a cycle
        default: begin
          cordic_x     <= counterclockwise ? cordic_x - shifted_y : cordic_x + shifted_y;
          cordic_y     <= counterclockwise ? cordic_y + shifted_x : cordic_y - shifted_x;
          cordic_angle <= counterclockwise ? cordic_angle - $signed(cordic_angle_of(cordic_step))
                                           : cordic_angle + $signed(cordic_angle_of(cordic_step));
          cordic_step  <= cordic_step + 4'd1;
          if (cordic_step == 4'd15) begin
            if (cordic_state == CORDIC_VECTOR) begin
              cordic_state <= CORDIC_CHECK;
            end else begin
              cordic_state <= CORDIC_FINISH;
            end
          end
        end
      endcase

      // Forget the kept set at an OBS_DELAY change beyond the estimate's range. The slope of
      // the period is done by now, so this never meets the check's write.
      if (window_turn && !delay_near) begin
        slope_kept <= 1'b0;
      end
    end
  end

  // Form the write data in one cycle from the capture registers
  logic [47:0] sram_wdata [3];

  always_comb begin
    sram_wdata[0] = 48'd0;
    sram_wdata[1] = 48'd0;
    sram_wdata[2] = 48'd0;
    if (sram_add[0]) begin
      sram_wdata[0] = {add_signed(capture[0][47:24], increment_y_re), add_signed(capture[0][23:0], increment_y_im)};
    end
    if (sram_park[0]) begin
      sram_wdata[0] = {15'd0, 1'b1, h1_next};
    end
    if (sram_add[1]) begin
      sram_wdata[1] = {add_signed(capture[1][47:24], increment_x2_re), add_signed(capture[1][23:0], increment_x2_im)};
    end
    if (sram_park[1]) begin
      sram_wdata[1] = {16'd0, h2_next};
    end
    if (sram_add[2]) begin
      sram_wdata[2] = {add_unsigned(capture[2][47:24], increment_y_power_late),
                       add_unsigned(capture[2][23:0], increment_x2_power)};
    end
  end

  // Accumulators: 0 holds C1, 1 holds C2, 2 holds P1 and P2
  for (genvar a = 0; a < 3; a++) begin : g_accumulator
    sram_1p_256x48 u_accumulator (
      .scan_en (scan_en),
      .clk     (clk),
      .en      (sram_en[a]),
      .we      (sram_we[a]),
      .addr    (sram_addr[a]),
      .wdata   (sram_wdata[a]),
      .rdata   (sram_rdata[a])
    );
  end

  // Coefficient reads for the update pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_rd_en  <= 1'b0;
      upd_rd_bin <= 7'd0;
    end else begin
      upd_rd_en  <= pass_read & pass_write;
      upd_rd_bin <= pass_bin;
    end
  end

  // Coefficient writes two cycles after each read back, for bins that parked a result
  logic       read_back_now;
  logic       read_back_late;
  logic       read_back_write;
  logic [6:0] read_back_bin;
  logic [6:0] read_back_bin_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_back_now      <= 1'b0;
      read_back_late     <= 1'b0;
      read_back_write    <= 1'b0;
      read_back_bin      <= 7'd0;
      read_back_bin_late <= 7'd0;
      upd_wr_bin         <= 7'd0;
    end else begin
      read_back_now      <= read_back;
      read_back_late     <= read_back_now;
      read_back_write    <= read_back_late;
      read_back_bin      <= pass_bin;
      read_back_bin_late <= read_back_bin;
      upd_wr_bin         <= read_back_bin_late;
    end
  end

  assign upd_wr_en   = read_back_write & capture[0][32];
  assign upd_wr_data = {capture[0][31:0], capture[1][31:0]};

  // Check port use, exclusive use of the multipliers and the stream contract
  logic accumulate_any;
  logic update_any;

  assign accumulate_any = |request_read | |request_write;
  assign update_any     = pass_read | pass_clear | park_h1 | park_h2 | read_back | clear_back;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int a = 0; a < 3; a++) begin
        assert (request_count[a] <= 3'd1);
      end
      assert (!(accumulate_any && update_any));
      assert (!(observe_window && compute_window));
      assert (!(observing && sched_cycle == 10'(SET_CHECK) && set_complete && pass_active));
      assert (!(window_turn && cordic_state != CORDIC_IDLE));
      assert (!(observe_period && sched_age < 2'd2));
      if (observe_period && position < 10'd256 && obs_valid) begin
        assert (obs_index == position[7:0]);
        assert (obs_first == (position == 10'd0));
      end
    end
  end

endmodule
