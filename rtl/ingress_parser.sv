// Framer beat parser
module ingress_parser #(
  parameter int PROBE_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_available,
  input  logic [31:0] beat_in,
  output logic        beat_pop,
  output logic        sample_valid,
  output logic [13:0] sample_data,
  output logic        ctrl_update_enable,
  output logic        ctrl_probe_enable,
  output logic        ctrl_observe_enable,
  output logic [2:0]  ctrl_avg_length,
  output logic [3:0]  ctrl_step,
  output logic [8:0]  ctrl_obs_delay,
  output logic        commit_request,
  output logic        cfg_valid,
  output logic [6:0]  cfg_bin,
  output logic [63:0] cfg_data,
  input  logic        cfg_ready,
  output logic        probe_write,
  output logic [5:0]  probe_write_entry,
  output logic        probe_write_enable,
  output logic [6:0]  probe_write_bin,
  output logic [15:0] probe_write_re,
  output logic [15:0] probe_write_im
);

  localparam logic [3:0] FLAGS_SAMPLE      = 4'b0000;
  localparam logic [3:0] FLAGS_REGISTER    = 4'b1000;
  localparam logic [3:0] FLAGS_COEFFICIENT = 4'b1001;
  localparam logic [3:0] FLAGS_PROBE       = 4'b1010;

  localparam logic [11:0] ADDRESS_CONTROL   = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT    = 12'h001;
  localparam logic [11:0] ADDRESS_OBS_DELAY = 12'h002;

  // Largest monitor path delay whose window is fully written before it is read
  localparam logic [15:0] OBS_DELAY_MAX = 16'd89;

  // beat register
  logic        beat_valid;
  logic [31:0] beat;
  logic        beat_second_half;
  logic        beat_is_sample;
  logic        beat_done;
  logic        beat_take;
  logic        stall;
  logic        act;

  // beat fields
  logic [3:0]  flags;
  logic [11:0] address;
  logic [15:0] value;
  logic [1:0]  index;
  logic [6:0]  coefficient_bin;
  logic [5:0]  probe_entry;
  logic        coefficient_header_ok;
  logic        probe_header_ok;

  // register writes
  logic        control_write;
  logic        delay_write;
  logic        commit_write;
  logic        commit_held;
  logic        control_clk;
  logic        delay_clk;

  // coefficient packet
  logic        coefficient_beat;
  logic        coefficient_active;
  logic [1:0]  coefficient_expect;
  logic [6:0]  coefficient_bin_held;
  logic [15:0] coefficient_h1r;
  logic [15:0] coefficient_h1i;
  logic [15:0] coefficient_h2r;
  logic        coefficient_in_order;
  logic        coefficient_complete;

  // coefficient queue
  logic [70:0] queue_entries [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  // probe packet
  logic        probe_beat;
  logic        probe_active;
  logic [1:0]  probe_expect;
  logic [5:0]  probe_entry_held;
  logic        probe_in_order;

  // Split the beat
  assign flags                 = beat[31:28];
  assign address               = beat[27:16];
  assign value                 = beat[15:0];
  assign index                 = beat[27:26];
  assign coefficient_bin       = beat[22:16];
  assign probe_entry           = beat[21:16];
  assign coefficient_header_ok = beat[25:23] == 3'd0;
  assign probe_header_ok       = (beat[25:22] == 4'd0) & (index != 2'd3) & ({26'd0, probe_entry} < PROBE_COUNT);

  // Hold a completed coefficient packet while the queue is full
  assign coefficient_beat     = beat_valid & (flags == FLAGS_COEFFICIENT);
  assign coefficient_in_order = coefficient_active & (index == coefficient_expect) & (coefficient_bin == coefficient_bin_held);
  assign coefficient_complete = coefficient_beat & coefficient_header_ok & (index == 2'd3) & coefficient_in_order;
  assign stall                = coefficient_complete & queue_full;

  // Step through the beats, two cycles for a sample beat
  assign beat_is_sample = flags == FLAGS_SAMPLE;
  assign beat_done      = beat_valid & ~(beat_is_sample & ~beat_second_half) & ~stall;
  assign beat_take      = ~beat_valid | beat_done;
  assign beat_pop       = beat_take & beat_available;
  assign act            = beat_valid & ~beat_is_sample & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid       <= 1'b0;
      beat_second_half <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_valid <= beat_available;
      end
      beat_second_half <= beat_valid & beat_is_sample & ~beat_second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      beat <= beat_in;
    end
  end

  // Send samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data  <= 14'd0;
    end else begin
      sample_valid <= beat_valid & beat_is_sample;
      sample_data  <= beat_second_half ? beat[27:14] : beat[13:0];
    end
  end

  // Decode register writes
  assign control_write = act & (flags == FLAGS_REGISTER) & (address == ADDRESS_CONTROL);
  assign delay_write   = act & (flags == FLAGS_REGISTER) & (address == ADDRESS_OBS_DELAY) & (value <= OBS_DELAY_MAX);
  assign commit_write  = act & (flags == FLAGS_REGISTER) & (address == ADDRESS_COMMIT);

  // Hold a commit until the coefficient queue is empty, so that it never overtakes a word queued
  // before it. Words queued while it waits go into the same swap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_held    <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      commit_held    <= (commit_write | commit_held) & (queue_count != 3'd0);
      commit_request <= (commit_write | commit_held) & (queue_count == 3'd0);
    end
  end

  // Control register
  // Run its clock in reset so that the register clears from any start
  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_update_enable  <= 1'b0;
      ctrl_probe_enable   <= 1'b0;
      ctrl_observe_enable <= 1'b0;
      ctrl_avg_length     <= 3'd4;
      ctrl_step           <= 4'd4;
    end else begin
      ctrl_update_enable  <= value[0];
      ctrl_probe_enable   <= value[1];
      ctrl_observe_enable <= value[2];
      ctrl_avg_length     <= value[6:4];
      ctrl_step           <= value[11:8];
    end
  end

  // Observation delay register
  clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (delay_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_obs_delay <= 9'd0;
    end else begin
      ctrl_obs_delay <= value[8:0];
    end
  end

  // Collect coefficient packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_active <= 1'b0;
      coefficient_expect <= 2'd0;
    end else if (act & coefficient_beat) begin
      if (coefficient_header_ok & (index == 2'd0)) begin
        coefficient_active <= 1'b1;
        coefficient_expect <= 2'd1;
      end else if (coefficient_header_ok & coefficient_in_order & (index != 2'd3)) begin
        coefficient_expect <= coefficient_expect + 2'd1;
      end else begin
        coefficient_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act & coefficient_beat & coefficient_header_ok) begin
      if (index == 2'd0) begin
        coefficient_bin_held <= coefficient_bin;
        coefficient_h1r      <= value;
      end
      if ((index == 2'd1) & coefficient_in_order) begin
        coefficient_h1i <= value;
      end
      if ((index == 2'd2) & coefficient_in_order) begin
        coefficient_h2r <= value;
      end
    end
  end

  // Queue completed coefficient words
  assign queue_full = queue_count[2];
  assign queue_push = act & coefficient_complete;
  assign queue_pop  = cfg_valid & cfg_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entries[queue_tail] <= {coefficient_bin_held, coefficient_h1r, coefficient_h1i, coefficient_h2r, value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  assign cfg_valid = queue_count != 3'd0;
  assign cfg_bin   = queue_entries[queue_head][70:64];
  assign cfg_data  = queue_entries[queue_head][63:0];

  // Collect probe packets
  assign probe_beat     = beat_valid & (flags == FLAGS_PROBE);
  assign probe_in_order = probe_active & (index == probe_expect) & (probe_entry == probe_entry_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_active <= 1'b0;
      probe_expect <= 2'd0;
    end else if (act & probe_beat) begin
      if (probe_header_ok & (index == 2'd0)) begin
        probe_active <= 1'b1;
        probe_expect <= 2'd1;
      end else if (probe_header_ok & probe_in_order & (index == 2'd1)) begin
        probe_expect <= 2'd2;
      end else begin
        probe_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act & probe_beat & probe_header_ok) begin
      if (index == 2'd0) begin
        probe_entry_held <= probe_entry;
        probe_write_re   <= value;
      end
      if ((index == 2'd1) & probe_in_order) begin
        probe_write_im <= value;
      end
    end
  end

  // Replace the entry on its last beat
  assign probe_write        = act & probe_beat & probe_header_ok & (index == 2'd2) & probe_in_order;
  assign probe_write_entry  = probe_entry_held;
  assign probe_write_enable = value[15];
  assign probe_write_bin    = value[6:0];

endmodule
