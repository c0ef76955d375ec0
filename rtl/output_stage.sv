// Output buffer and DAC side
module output_stage
  import gourami_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sched_run,
  input  logic        sched_lead,
  input  logic [9:0]  sched_cycle,
  input  logic [1:0]  sched_age,
  input  logic        inv_valid,
  input  logic        inv_first,
  input  logic [1:0]  inv_tag,
  input  logic [7:0]  inv_index,
  input  logic [15:0] inv_re,
  input  logic [15:0] inv_im,
  input  logic        clk_dac,
  input  logic        rst_dac_n,
  input  logic        dac_reset_n,
  output logic        dac_running,
  output logic        dac_valid,
  output logic [15:0] dac_data
);

  // The DAC side launches 20 to 24 core cycles after the start level rises:
  // one to four for the first clk_dac edge, then four clk_dac edges through
  // the synchronizer, the read, the capture and the port register. Position
  // 228 (natural index 39) is then written at least 10 cycles before its read.
  localparam logic [9:0] DAC_START_CYCLE = 10'(DAC_LAUNCH_CYCLE - 24);
  localparam logic [9:0] LAST_CYCLE      = 10'(BLOCK_CYCLES - 1);
  localparam logic [8:0] BLOCK_ADVANCE   = 9'd224;
  localparam logic [7:0] OVERLAP         = 8'd32;

  // core side
  logic [7:0]  natural_index;
  logic        output_period;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [15:0] write_data;
  logic [8:0]  write_base;
  logic        start_level;
  logic [8:0]  start_address;

  // DAC side
  logic        start_seen;
  logic        running;
  logic [8:0]  read_address;
  logic        read_issued;
  logic [15:0] read_data;
  logic [15:0] read_capture;
  logic        capture_valid;

  // Drop the overlap and write sample m of block n at 224*n + m - 32
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      natural_index[i] = inv_index[7 - i];
    end
  end

  assign output_period = sched_run & ~sched_lead & (sched_age != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= output_period & inv_valid & (inv_tag == TAG_INVERSE) & (natural_index >= OVERLAP);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_base + {1'b0, natural_index} - {1'b0, OVERLAP};
    write_data    <= inv_re;
  end

  // Advance the base at the end of every period that carried an inverse frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= 9'd0;
    end else if (!sched_run) begin
      write_base <= 9'd0;
    end else if (output_period & (sched_cycle == LAST_CYCLE)) begin
      write_base <= write_base + BLOCK_ADVANCE;
    end
  end

  sram_2p_512x16 u_output_buffer (
    .scan_en (scan_en),
    .a_clk   (clk),
    .a_en    (write_valid),
    .a_we    (1'b1),
    .a_addr  (write_address),
    .a_wdata (write_data),
    .a_rdata (),
    .b_clk   (clk_dac),
    .b_en    (running),
    .b_we    (1'b0),
    .b_addr  (read_address),
    .b_wdata (16'd0),
    .b_rdata (read_data)
  );

  // Start the DAC side at the fixed cycle of the first period it can serve,
  // with the base of the block written in that period. The address is held
  // while the level is high, so it crosses with the level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level   <= 1'b0;
      start_address <= 9'd0;
    end else if (!sched_run | !dac_reset_n) begin
      start_level <= 1'b0;
    end else if (!start_level & output_period & (sched_cycle == DAC_START_CYCLE - 10'd1)) begin
      start_level   <= 1'b1;
      start_address <= write_base;
    end
  end

  sync_bit u_start_sync (
    .clk   (clk_dac),
    .rst_n (rst_dac_n),
    .d     (start_level),
    .q     (start_seen)
  );

  // Read one sample per clk_dac cycle
  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      running      <= 1'b0;
      read_address <= 9'd0;
      read_issued  <= 1'b0;
    end else begin
      running     <= start_seen;
      read_issued <= running & start_seen;
      if (start_seen & !running) begin
        read_address <= start_address;
      end else if (running) begin
        read_address <= read_address + 9'd1;
      end
    end
  end

  // Report the running level to the core, which times the launch from it
  assign dac_running = running;

  // Capture the read data at the macro
  always_ff @(posedge clk_dac) begin
    read_capture <= read_data;
  end

  // Drive the DAC port, zero while stopped
  // Clear the port at a clk_dac edge, never between edges, so that the DAC only ever takes
  // whole samples. rst_dac_n is asserted and released at clk_dac edges.
  always_ff @(posedge clk_dac) begin
    if (!rst_dac_n) begin
      capture_valid <= 1'b0;
      dac_valid     <= 1'b0;
      dac_data      <= 16'd0;
    end else begin
      capture_valid <= read_issued & start_seen;
      dac_valid     <= capture_valid & start_seen;
      dac_data      <= (capture_valid & start_seen) ? read_capture : 16'd0;
    end
  end

endmodule
