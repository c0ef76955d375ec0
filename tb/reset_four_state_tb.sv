// Four-state reset testbench
`timescale 1ns / 1ps

module reset_four_state_tb;

  // Clock periods and phases
  localparam real CORE_PERIOD = 8.138;
  localparam real FH_PERIOD   = 16.276;
  localparam real DAC_PERIOD  = 32.552;
  localparam real OBS_PERIOD  = 32.552;
  localparam real FH_PHASE    = 5.3;
  localparam real DAC_PHASE   = 2.5;
  localparam real OBS_PHASE   = 11.7;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 98.0;
  localparam real FH_RESET_NS   = 49.0;
  localparam real DAC_RESET_NS  = 98.0;
  localparam real OBS_RESET_NS  = 98.0;

  // Run length in clk_core cycles after the last release
  localparam int IDLE_CYCLES       = 600;
  localparam int RUN_CYCLES        = 5400;
  localparam int INIT_LIMIT_CYCLES = 270;

  // Framer slot in clk_fh cycles
  localparam int SLOT_EDGES = 4;

  // Errors printed in full
  localparam int MAX_ERRORS = 10;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_fh = 1'b0;
  logic        clk_dac = 1'b0;
  logic        clk_obs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fh_n = 1'b0;
  logic        rst_dac_n = 1'b0;
  logic        rst_obs_n = 1'b0;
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

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(FH_PHASE);
    forever #(FH_PERIOD / 2.0) clk_fh = ~clk_fh;
  end

  initial begin
    #(DAC_PHASE);
    forever #(DAC_PERIOD / 2.0) clk_dac = ~clk_dac;
  end

  initial begin
    #(OBS_PHASE);
    forever #(OBS_PERIOD / 2.0) clk_obs = ~clk_obs;
  end

  // Release each reset after its minimum length
  initial begin
    #(FH_RESET_NS) rst_fh_n = 1'b1;
  end

  initial begin
    #(CORE_RESET_NS) rst_core_n = 1'b1;
  end

  initial begin
    #(DAC_RESET_NS) rst_dac_n = 1'b1;
  end

  initial begin
    #(OBS_RESET_NS) rst_obs_n = 1'b1;
  end

`ifdef FIFO_POINTER_UNKNOWN
  // Make the framer-side write pointer unknown until its domain has left reset,
  // as a pointer register without a reset would be
  initial begin
    force dut.u_ingress.u_fifo.write_pointer = 4'bxxxx;
    #(CORE_RESET_NS + 10.0 * FH_PERIOD);
    release dut.u_ingress.u_fifo.write_pointer;
  end
`endif

  // Pseudo-random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [13:0] random_sample();
    return 14'(int'(next_random() % 8001) - 4000);
  endfunction

  // Drive the ADC just after each clk_obs edge
  always @(posedge clk_obs) begin
    #1.0;
    adc_data = random_sample();
  end

  // Configuration beats sent between the first sample beats: CONTROL with the
  // update, probe and observe enables (L = 1, s = 4), probe entry 0 at bin 100,
  // an identity word for bin 5, COMMIT and OBS_DELAY
  localparam int CONFIG_BEATS = 10;

  function automatic logic [31:0] config_beat(input int index);
    case (index)
      0: return {4'b1000, 12'h000, 16'h0417};
      1: return {4'b1010, 2'd0, 4'd0, 6'd0, 16'd400};
      2: return {4'b1010, 2'd1, 4'd0, 6'd0, 16'd0};
      3: return {4'b1010, 2'd2, 4'd0, 6'd0, 16'h8064};
      4: return {4'b1001, 2'd0, 3'd0, 7'd5, 16'd8192};
      5: return {4'b1001, 2'd1, 3'd0, 7'd5, 16'd0};
      6: return {4'b1001, 2'd2, 3'd0, 7'd5, 16'd0};
      7: return {4'b1001, 2'd3, 3'd0, 7'd5, 16'd0};
      8: return {4'b1000, 12'h001, 16'h0001};
      default: return {4'b1000, 12'h002, 16'd10};
    endcase
  endfunction

  // Present a beat one step after an edge and hold it until taken
  int beats_taken = 0;
  int slot_edges = 0;

  task automatic send_beat(input logic [31:0] beat);
    #1.0;
    fh_data  = beat;
    fh_valid = 1'b1;
    do begin
      @(posedge clk_fh);
      slot_edges++;
    end while (fh_ready !== 1'b1);
    beats_taken++;
  endtask

  // Send one sample beat every four clk_fh cycles, with a configuration beat
  // in the gap of each of the first slots
  bit traffic = 1'b0;
  int slot = 0;

  initial begin
    wait (traffic);
    @(posedge clk_fh);
    forever begin
      slot_edges = 0;
      send_beat({4'b0000, random_sample(), random_sample()});
      if (slot < CONFIG_BEATS) begin
        send_beat(config_beat(slot));
      end
      #1.0;
      fh_valid = 1'b0;
      while (slot_edges < SLOT_EDGES) begin
        @(posedge clk_fh);
        slot_edges++;
      end
      slot++;
    end
  end

  // Unknown outputs. The DAC port clears at the third clk_dac edge after the
  // assertion, and fh_ready with the FIFO's core side by the third clk_core
  // edge, so each is checked from just after that edge.
  localparam int DAC_CLEAR_EDGES = 3;
  localparam int FH_CLEAR_EDGES = 3;

  bit    checking = 1'b0;
  bit    fh_checking = 1'b0;
  bit    dac_checking = 1'b0;
  int    errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= MAX_ERRORS) begin
      $display("%12.3f ns  ERROR %s", $realtime, message);
    end
  endtask

  task automatic check_outputs();
    if (fh_checking && $isunknown(fh_ready)) begin
      fail($sformatf("fh_ready is %b", fh_ready));
    end
    if (dac_checking && $isunknown(dac_valid)) begin
      fail($sformatf("dac_valid is %b", dac_valid));
    end
    if (dac_checking && $isunknown(dac_data)) begin
      fail($sformatf("dac_data is %b with dac_valid %b", dac_data, dac_valid));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out is %b", scan_out));
    end
  endtask

  // Report every change to an unknown value
  always @(fh_ready or dac_valid or dac_data or scan_out) begin
    if (checking) begin
      check_outputs();
    end
  end

  // Count the edges at which a receiver would take an unknown value
  int core_cycles = 0;
  int fh_edges = 0;
  int dac_edges = 0;
  int fh_ready_unknown = 0;
  int dac_valid_unknown = 0;
  int dac_data_unknown_valid = 0;
  int dac_data_unknown_idle = 0;
  int scan_out_unknown = 0;
  int dac_samples = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end
    end
  end

  always @(posedge clk_fh) begin
    if (fh_checking) begin
      fh_edges++;
      if ($isunknown(fh_ready)) begin
        fh_ready_unknown++;
      end
    end
  end

  always @(posedge clk_dac) begin
    if (dac_checking) begin
      dac_edges++;
      if ($isunknown(dac_valid)) begin
        dac_valid_unknown++;
      end
      if ($isunknown(dac_data) && dac_valid === 1'b1) begin
        dac_data_unknown_valid++;
      end
      if ($isunknown(dac_data) && dac_valid !== 1'b1) begin
        dac_data_unknown_idle++;
      end
      if (dac_valid === 1'b1) begin
        dac_samples++;
      end
    end
  end

  // Record the first rise of each strobe
  real fh_ready_rise = -1.0;
  real dac_valid_rise = -1.0;

  always @(posedge fh_ready) begin
    if (fh_ready === 1'b1 && fh_ready_rise < 0.0) begin
      fh_ready_rise = $realtime;
    end
  end

  always @(posedge dac_valid) begin
    if (dac_valid === 1'b1 && dac_valid_rise < 0.0) begin
      dac_valid_rise = $realtime;
    end
  end

  // Main sequence
  real release_time;

  function automatic int cycles_after_release(input real moment);
    return int'((moment - release_time) / CORE_PERIOD);
  endfunction

  initial begin
    release_time = CORE_RESET_NS;
    if (FH_RESET_NS > release_time) begin
      release_time = FH_RESET_NS;
    end
    if (DAC_RESET_NS > release_time) begin
      release_time = DAC_RESET_NS;
    end
    if (OBS_RESET_NS > release_time) begin
      release_time = OBS_RESET_NS;
    end

    // Check from just after the assertion, which takes effect at once but for the DAC port and fh_ready
    #1.0;
    $display("%12.3f ns  resets asserted, checking scan_out from now on", $realtime);
    checking = 1'b1;
    check_outputs();
    fork
      begin
        repeat (FH_CLEAR_EDGES) @(posedge clk_core);
        #1.0;
        $display("%12.3f ns  clk_core edge %0d after the assertion passed, checking fh_ready from now on",
                 $realtime, FH_CLEAR_EDGES);
        fh_checking = 1'b1;
        check_outputs();
      end
      begin
        repeat (DAC_CLEAR_EDGES) @(posedge clk_dac);
        #1.0;
        $display("%12.3f ns  clk_dac edge %0d after the assertion passed, checking dac_valid and dac_data from now on",
                 $realtime, DAC_CLEAR_EDGES);
        dac_checking = 1'b1;
        check_outputs();
      end
    join_none

    #(release_time - 1.0);
    $display("%12.3f ns  resets released, rst_fh_n after %0.1f ns, the others after %0.1f ns", $realtime,
             FH_RESET_NS, release_time);

    // Leave the framer idle
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (fh_ready_rise < 0.0) begin
      fail("fh_ready never rose after the reset");
    end else begin
      $display("%12.3f ns  fh_ready rose %0d clk_core cycles after the release", $realtime,
               cycles_after_release(fh_ready_rise));
      if (cycles_after_release(fh_ready_rise) > INIT_LIMIT_CYCLES) begin
        fail($sformatf("fh_ready rose later than %0d clk_core cycles after the release", INIT_LIMIT_CYCLES));
      end
    end

    // Send framer traffic
    $display("%12.3f ns  framer traffic starts", $realtime);
    traffic = 1'b1;
    for (int block = 1; block * 896 <= RUN_CYCLES - IDLE_CYCLES; block++) begin
      repeat (896) @(posedge clk_core);
      $display("%12.3f ns  %0d beats taken, %0d DAC samples, %0d errors", $realtime, beats_taken, dac_samples, errors);
    end
    repeat ((RUN_CYCLES - IDLE_CYCLES) % 896) @(posedge clk_core);

    if (dac_valid_rise < 0.0) begin
      fail("dac_valid never rose");
    end else begin
      $display("%12.3f ns  dac_valid rose %0d clk_core cycles after the release", $realtime,
               cycles_after_release(dac_valid_rise));
    end
    checking = 1'b0;
    fh_checking = 1'b0;
    dac_checking = 1'b0;

    // Sum up
    $display("%12.3f ns  unknown at the receiving edge: fh_ready %0d of %0d clk_fh edges, dac_valid %0d of %0d clk_dac edges,",
             $realtime, fh_ready_unknown, fh_edges, dac_valid_unknown, dac_edges);
    $display("%12.3f ns  dac_data %0d with dac_valid high and %0d with it low, scan_out %0d of %0d clk_core edges",
             $realtime, dac_data_unknown_valid, dac_data_unknown_idle, scan_out_unknown, core_cycles);
    if (errors == 0) begin
      $display("result: PASS no unknown output in %0d clk_core cycles from 1 ns after reset assertion (fh_ready from clk_core edge %0d, DAC port from clk_dac edge %0d), %0d DAC samples",
               core_cycles, FH_CLEAR_EDGES, DAC_CLEAR_EDGES, dac_samples);
    end else begin
      $display("result: FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  end

endmodule
