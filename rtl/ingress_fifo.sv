// Framer beat FIFO
module ingress_fifo (
  input  logic        clk_fh,
  input  logic        rst_fh_n,
  input  logic        fh_valid,
  output logic        fh_ready,
  input  logic [31:0] fh_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fifo_n,
  input  logic        core_ready,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_pop
);

  // framer side
  logic        port_valid;
  logic [31:0] port_data;
  logic [31:0] entries [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_fh;
  logic [3:0]  read_pointer_fh;
  logic [3:0]  occupancy_next;
  logic        read_side_up;
  logic        read_side_up_fh;

  // core side
  logic        core_side_reset_n;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;

  // Capture the framer port
  always_ff @(posedge clk_fh or negedge rst_fh_n) begin
    if (!rst_fh_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fh_valid & fh_ready;
    end
  end

  always_ff @(posedge clk_fh) begin
    port_data <= fh_data;
  end

  // Write the accepted beat
  always_ff @(posedge clk_fh) begin
    if (port_valid) begin
      entries[write_pointer[2:0]] <= port_data;
    end
  end

  assign write_pointer_next = write_pointer + {3'd0, port_valid};

  always_ff @(posedge clk_fh or negedge rst_fh_n) begin
    if (!rst_fh_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Synchronize the read pointer and the read side's reset state
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (clk_fh),
      .rst_n (rst_fh_n),
      .d     (read_gray[i]),
      .q     (read_gray_fh[i])
    );
  end

  sync_bit u_read_side_sync (
    .clk   (clk_fh),
    .rst_n (rst_fh_n),
    .d     (read_side_up),
    .q     (read_side_up_fh)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_binary
    assign read_pointer_fh[i] = ^read_gray_fh[3:i];
  end

  // Offer a beat only if it still fits behind the one being accepted now
  assign occupancy_next = write_pointer_next + {3'd0, fh_valid & fh_ready} - read_pointer_fh;

  always_ff @(posedge clk_fh or negedge rst_fh_n) begin
    if (!rst_fh_n) begin
      fh_ready <= 1'b0;
    end else begin
      fh_ready <= read_side_up_fh & (occupancy_next <= 4'd7);
    end
  end

  // Clear the core side at once with the core, and at a clk_core edge for a framer reset.
  // rst_fifo_n only changes just after an edge, so the parser never samples a clear.
  assign core_side_reset_n = rst_fifo_n & rst_n;

  // Synchronize the write pointer
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (core_side_reset_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  // Read side, ready once out of reset and initialized
  always_ff @(posedge clk or negedge core_side_reset_n) begin
    if (!core_side_reset_n) begin
      read_side_up <= 1'b0;
    end else begin
      read_side_up <= core_ready;
    end
  end

  assign read_valid        = read_gray != write_gray_core;
  assign read_data         = entries[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + {3'd0, read_pop & read_valid};

  always_ff @(posedge clk or negedge core_side_reset_n) begin
    if (!core_side_reset_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
