// Spectral unit
module spectral
  import gourami_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sched_run,
  input  logic        sched_lead,
  input  logic [9:0]  sched_cycle,
  input  logic [2:0]  sched_block,
  input  logic [1:0]  sched_age,
  input  logic        obs_frame,
  input  logic        fwd_valid,
  input  logic        fwd_first,
  input  logic [1:0]  fwd_tag,
  input  logic [7:0]  fwd_index,
  input  logic [15:0] fwd_re,
  input  logic [15:0] fwd_im,
  output logic        coef_rd_en,
  output logic [6:0]  coef_rd_bin,
  input  logic [63:0] coef_rd_data,
  output logic [6:0]  probe_bin,
  input  logic        probe_hit,
  input  logic [15:0] probe_re,
  input  logic [15:0] probe_im,
  input  logic        avg_rd_en,
  input  logic [7:0]  avg_rd_word,
  output logic [31:0] avg_rd_data,
  output logic        inv_valid,
  output logic        inv_first,
  output logic [15:0] inv_re,
  output logic [15:0] inv_im
);

  // Steps count cycles from the first forward output position
  localparam int STREAM_END      = 256;
  localparam int BACKGROUND_A    = STREAM_END + 1;
  localparam int INVERSE_READ    = INV_START - 3 - FWD_OUT_START;
  localparam int AVERAGE_START   = OBS_OUT_START - FWD_OUT_START;
  localparam int PASS_END        = AVERAGE_START;
  localparam int AVERAGE_END     = AVERAGE_START + 255;
  localparam int LAST_STEP       = AVERAGE_END + 2;
  localparam int QUEUE_DEPTH     = 3;
  localparam int DEFERRED_PAIRS  = 63;
  localparam int EARLY_DEFERRED  = 31;

  // Stream operations and entry kinds
  localparam logic [2:0] OP_NONE     = 3'd0;
  localparam logic [2:0] OP_DC_LOW   = 3'd1;
  localparam logic [2:0] OP_DC_HIGH  = 3'd2;
  localparam logic [2:0] OP_FIRST    = 3'd3;
  localparam logic [2:0] OP_DEFER    = 3'd4;
  localparam logic [2:0] OP_ONCE     = 3'd5;
  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_DC      = 2'd1;
  localparam logic [1:0] KIND_PAIR    = 2'd2;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  function automatic logic in_second_half(input logic [7:0] position);
    logic result;
    result = 1'b0;
    for (int q = 1; q < 8; q++) begin
      if (position[q]) begin
        result = position[q - 1];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] deferred_position(input logic [5:0] index);
    logic [7:0] result;
    result = {1'b0, index, 1'b1};
    for (int e = 0; e < 6; e++) begin
      if (index[e]) begin
        result = {1'b0, index, 1'b1} | (8'd4 << e);
      end
    end
    return result;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    logic signed [15:0] result;
    if (value > 24'sd32767) begin
      result = 16'sd32767;
    end else if (value < -24'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Flag the real and imaginary halves at 32767 and -32768
  function automatic logic [3:0] extremes(input logic [31:0] word);
    return {word[31:16] == 16'h7fff, word[31:16] == 16'h8000, word[15:0] == 16'h7fff, word[15:0] == 16'h8000};
  endfunction

  // Halving b - d or c - a can give +32768, which saturates
  function automatic logic signed [15:0] halve(input logic signed [16:0] value);
    logic signed [17:0] rounded;
    logic signed [15:0] result;
    rounded = 18'(value) + 18'sd1;
    if (rounded[17:16] == 2'b01) begin
      result = 16'sd32767;
    end else begin
      result = rounded[16:1];
    end
    return result;
  endfunction

  // Step counter and bank history
  logic       decode_start;
  logic       pass_start;
  logic       step_active;
  logic [9:0] step;
  logic [9:0] plan_step;
  logic       bank_current;
  logic       bank_previous;
  logic       bank_older;

  assign decode_start = sched_run & ~sched_lead & (sched_cycle == 10'(FWD_OUT_START - 3));
  assign pass_start   = sched_run & ~sched_lead & (sched_cycle == 10'(FWD_OUT_START - 1));
  assign plan_step    = step + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step        <= '0;
    end else if (pass_start) begin
      step_active <= 1'b1;
      step        <= '0;
    end else if (step_active) begin
      step <= plan_step;
      if (!sched_run || step == 10'(LAST_STEP)) begin
        step_active <= 1'b0;
      end
    end
  end

  // Choose the bank, keeping the bank of an observed block n-2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_current  <= 1'b0;
      bank_previous <= 1'b0;
      bank_older    <= 1'b0;
    end else if (pass_start) begin
      bank_older    <= bank_previous;
      bank_previous <= bank_current;
      bank_current  <= obs_frame ? ~bank_previous : ~bank_current;
    end
  end

  // Windows of the next cycle
  logic plan_valid;
  logic plan_stream;
  logic plan_background_a;
  logic plan_background_b;
  logic plan_inverse;
  logic pass_window;
  logic datapath_enable;
  logic average_window;

  assign plan_valid        = step_active & sched_run;
  assign plan_stream       = plan_valid & (plan_step <= 10'(STREAM_END));
  assign plan_background_a = plan_valid & (plan_step >= 10'(BACKGROUND_A)) & (plan_step < 10'(INVERSE_READ));
  assign plan_background_b = plan_valid & (plan_step < 10'(PASS_END));
  assign plan_inverse      = plan_valid & (plan_step >= 10'(INVERSE_READ)) & (plan_step < 10'(INVERSE_READ + 256));
  assign pass_window       = step_active & (step < 10'(PASS_END));
  assign datapath_enable   = pass_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_window <= 1'b0;
    end else begin
      average_window <= plan_valid & (plan_step >= 10'(AVERAGE_START)) & (plan_step <= 10'(AVERAGE_END));
    end
  end

  // Gated clocks
  logic datapath_clock;
  logic capture_a_clock;
  logic capture_b_clock;
  logic inverse_clock;
  logic read_a_done;
  logic read_b_done;
  logic inverse_stage2;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clock)
  );

  clock_gate u_capture_a_gate (
    .clk     (clk),
    .enable  (read_a_done),
    .scan_en (scan_en),
    .gclk    (capture_a_clock)
  );

  clock_gate u_capture_b_gate (
    .clk     (clk),
    .enable  (read_b_done),
    .scan_en (scan_en),
    .gclk    (capture_b_clock)
  );

  clock_gate u_inverse_gate (
    .clk     (clk),
    .enable  (inverse_stage2),
    .scan_en (scan_en),
    .gclk    (inverse_clock)
  );

  // Decode positions two cycles before they arrive
  logic       decode_valid;
  logic [7:0] decode_position;
  logic [7:0] decode_bin;
  logic [7:0] decode_mirror;
  logic [6:0] decode_pair;
  logic       decode_second_half;
  logic       decode_once;
  logic       decode_defer;
  logic [2:0] decode_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid    <= 1'b0;
      decode_position <= '0;
    end else if (decode_start) begin
      decode_valid    <= 1'b1;
      decode_position <= '0;
    end else if (decode_valid) begin
      decode_position <= decode_position + 8'd1;
      if (!sched_run || decode_position == 8'd255) begin
        decode_valid <= 1'b0;
      end
    end
  end

  assign decode_bin         = bit_reverse(decode_position);
  assign decode_mirror      = 8'd0 - decode_bin;
  assign decode_pair        = decode_bin[7] ? decode_mirror[6:0] : decode_bin[6:0];
  assign decode_second_half = in_second_half(decode_position);
  assign decode_once        = decode_second_half & (~decode_position[0] | (decode_position[7:2] == 6'd0));
  assign decode_defer       = decode_second_half & decode_position[0] & (decode_position[7:2] != 6'd0);

  always_comb begin
    decode_op = OP_NONE;
    if (decode_valid) begin
      if (decode_position == 8'd0) begin
        decode_op = OP_DC_LOW;
      end else if (decode_position == 8'd1) begin
        decode_op = OP_DC_HIGH;
      end else if (decode_once) begin
        decode_op = OP_ONCE;
      end else if (decode_defer) begin
        decode_op = OP_DEFER;
      end else begin
        decode_op = OP_FIRST;
      end
    end
  end

  // Delay the decoded operation to the next and to the arriving position
  logic [2:0]  next_op;
  logic [6:0]  next_pair;
  logic        next_lower_second;
  logic [2:0]  arrival_op;
  logic [6:0]  arrival_pair;
  logic        arrival_lower_second;
  logic [31:0] stream_word;
  logic [31:0] stream_delay1;
  logic [31:0] stream_delay2;
  logic [31:0] stream_delay3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_op              <= OP_NONE;
      next_pair            <= '0;
      next_lower_second    <= 1'b0;
      arrival_op           <= OP_NONE;
      arrival_pair         <= '0;
      arrival_lower_second <= 1'b0;
    end else begin
      next_op              <= decode_op;
      next_pair            <= decode_pair;
      next_lower_second    <= ~decode_bin[7];
      arrival_op           <= next_op;
      arrival_pair         <= next_pair;
      arrival_lower_second <= next_lower_second;
    end
  end

  always_ff @(posedge datapath_clock) begin
    stream_word   <= {fwd_re, fwd_im};
    stream_delay1 <= stream_word;
    stream_delay2 <= stream_delay1;
    stream_delay3 <= stream_delay2;
  end

  // Keep multiplier entries two cycles apart
  logic entry_conflict;

  assign entry_conflict = (decode_op == OP_ONCE) | (decode_op == OP_DC_HIGH)
                        | (next_op == OP_ONCE) | (next_op == OP_DC_HIGH)
                        | (arrival_op == OP_ONCE) | (arrival_op == OP_DC_HIGH);

  // Enumerate deferred pairs in arrival order
  logic [6:0] deferred_count;
  logic [6:0] late_index;
  logic [5:0] deferred_index;
  logic [7:0] deferred_arrival;
  logic [7:0] deferred_bin;
  logic [7:0] deferred_mirror;
  logic [6:0] deferred_pair;
  logic       deferred_ready;
  logic       first_read_now;

  // Complete the last group from its highest position down, so that low bins are ready first for the inverse frame
  assign late_index       = 7'd94 - deferred_count;
  assign deferred_index   = (deferred_count < 7'(EARLY_DEFERRED)) ? (deferred_count[5:0] + 6'd1) : late_index[5:0];
  assign deferred_arrival = deferred_position(deferred_index);
  assign deferred_bin     = bit_reverse(deferred_arrival);
  assign deferred_mirror  = 8'd0 - deferred_bin;
  assign deferred_pair    = deferred_bin[7] ? deferred_mirror[6:0] : deferred_bin[6:0];
  assign deferred_ready   = (deferred_count < 7'(DEFERRED_PAIRS))
                          & ({2'b00, deferred_arrival} + 10'd1 <= step)
                          & ~first_read_now
                          & ~entry_conflict;

  // Result queue
  logic [2:0]  queue_count;
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic        push_y;
  logic        push_x2;
  logic [2:0]  push_count;
  logic [2:0]  kept_count;
  logic [2:0]  queue_count_next;

  // Plan the accesses of the next cycle
  logic        first_read_port_b;
  logic [6:0]  first_read_pair;
  logic        first_read_lower;
  logic        second_on_a;
  logic        second_on_b;
  logic        stream_access;
  logic        pop_next;
  logic        issue_a;
  logic        issue_b;
  logic        plan_a_en;
  logic        plan_a_we;
  logic [8:0]  plan_a_addr;
  logic [31:0] plan_a_wdata;
  logic        plan_b_read;
  logic [8:0]  plan_b_addr;
  logic [7:0]  inverse_index;
  logic [7:0]  inverse_mirror;
  logic [7:0]  inverse_word;

  assign second_on_a   = first_read_now & ~first_read_port_b;
  assign second_on_b   = first_read_now & first_read_port_b;
  assign stream_access = plan_stream & ((arrival_op == OP_DC_HIGH) | (arrival_op == OP_FIRST) | (arrival_op == OP_DEFER) | (arrival_op == OP_ONCE));

  // After the stream, port A only reads deferred pairs because the multiplier is then the bottleneck
  assign pop_next = plan_background_b & ~second_on_b & (queue_count_next != 3'd0);
  assign issue_a  = plan_background_a & ~second_on_a & deferred_ready & (plan_step < 10'(INVERSE_READ - 1));
  assign issue_b  = plan_background_b & ~second_on_b & ~pop_next & deferred_ready & ~issue_a & (plan_step < 10'(PASS_END - 1));

  assign inverse_index  = plan_step[7:0] - 8'(INVERSE_READ);
  assign inverse_mirror = 8'd0 - inverse_index;
  assign inverse_word   = (inverse_index == 8'd128) ? 8'd0 : (inverse_index[7] ? inverse_mirror : inverse_index);

  always_comb begin
    plan_a_en    = 1'b0;
    plan_a_we    = 1'b0;
    plan_a_addr  = {bank_current, 8'd0};
    plan_a_wdata = {fwd_re, fwd_im};
    if (plan_inverse) begin
      plan_a_en   = 1'b1;
      plan_a_addr = {bank_current, inverse_word};
    end else if (stream_access) begin
      plan_a_en = 1'b1;
      case (arrival_op)
        OP_DC_HIGH: begin
          plan_a_we    = 1'b1;
          plan_a_addr  = {bank_current, 8'd128};
          plan_a_wdata = {stream_word[15:0], fwd_im};
        end
        OP_FIRST: begin
          plan_a_we   = 1'b1;
          plan_a_addr = {bank_current, 1'b0, arrival_pair};
        end
        OP_DEFER: begin
          plan_a_we   = 1'b1;
          plan_a_addr = {bank_current, 1'b1, arrival_pair};
        end
        default: begin
          plan_a_addr = {bank_current, 1'b0, arrival_pair};
        end
      endcase
    end else if (second_on_a) begin
      plan_a_en   = 1'b1;
      plan_a_addr = {bank_current, 1'b1, first_read_pair};
    end else if (issue_a) begin
      plan_a_en   = 1'b1;
      plan_a_addr = {bank_current, 1'b0, deferred_pair};
    end
  end

  always_comb begin
    plan_b_read = 1'b0;
    plan_b_addr = {bank_current, 1'b1, first_read_pair};
    if (second_on_b) begin
      plan_b_read = 1'b1;
    end else if (issue_b) begin
      plan_b_read = 1'b1;
      plan_b_addr = {bank_current, 1'b0, deferred_pair};
    end
  end

  // Register the plan
  logic        a_en_q;
  logic        a_we_q;
  logic [8:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        b_read_q;
  logic        b_write_q;
  logic [8:0]  b_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en_q            <= 1'b0;
      a_we_q            <= 1'b0;
      b_read_q          <= 1'b0;
      b_write_q         <= 1'b0;
      first_read_now    <= 1'b0;
      first_read_port_b <= 1'b0;
      deferred_count    <= '0;
    end else begin
      a_en_q            <= plan_a_en;
      a_we_q            <= plan_a_we;
      b_read_q          <= plan_b_read;
      b_write_q         <= pop_next;
      first_read_now    <= issue_a | issue_b;
      first_read_port_b <= issue_b;
      if (pass_start) begin
        deferred_count <= '0;
      end else if (issue_a | issue_b) begin
        deferred_count <= deferred_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q         <= plan_a_addr;
    a_wdata_q        <= plan_a_wdata;
    b_addr_q         <= plan_b_addr;
    first_read_pair  <= deferred_pair;
    first_read_lower <= ~deferred_bin[7];
  end

  // Drive the ping-pong ports
  logic        average_read;
  logic        b_en;
  logic [8:0]  b_addr;
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;

  assign average_read = avg_rd_en & obs_frame & (sched_age >= 2'd2) & average_window;
  assign b_en         = b_read_q | b_write_q | average_read;

  always_comb begin
    if (average_window) begin
      b_addr = {bank_older, avg_rd_word};
    end else if (b_write_q) begin
      b_addr = {bank_current, queue_address[0]};
    end else begin
      b_addr = b_addr_q;
    end
  end

  sram_2p_512x32 u_ping_pong (
    .scan_en (scan_en),
    .a_clk   (clk),
    .a_en    (a_en_q),
    .a_we    (a_we_q),
    .a_addr  (a_addr_q),
    .a_wdata (a_wdata_q),
    .a_rdata (a_rdata),
    .b_clk   (clk),
    .b_en    (b_en),
    .b_we    (b_write_q),
    .b_addr  (b_addr),
    .b_wdata (queue_data[0]),
    .b_rdata (b_rdata)
  );

  // Capture read data
  logic [31:0] capture_a;
  logic [31:0] capture_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_done <= 1'b0;
      read_b_done <= 1'b0;
    end else begin
      read_a_done <= a_en_q & ~a_we_q;
      read_b_done <= b_read_q | average_read;
    end
  end

  always_ff @(posedge capture_a_clock) begin
    capture_a <= a_rdata;
  end

  always_ff @(posedge capture_b_clock) begin
    capture_b <= b_rdata;
  end

  assign avg_rd_data = capture_b;

  // Create pipeline entries one cycle ahead of their first read
  logic [1:0] plan_kind;
  logic [6:0] plan_pair;
  logic       plan_lower_second;
  logic       plan_deferred;
  logic [2:0] plan_product;
  logic [1:0] create_kind;
  logic [6:0] create_pair;
  logic       create_lower_second;
  logic       create_deferred;
  logic       create_port_b;
  logic [2:0] create_rotation;

  always_comb begin
    plan_kind         = KIND_NONE;
    plan_pair         = arrival_pair;
    plan_lower_second = arrival_lower_second;
    plan_deferred     = 1'b0;
    if (plan_stream && arrival_op == OP_DC_HIGH) begin
      plan_kind = KIND_DC;
      plan_pair = 7'd0;
    end else if (plan_stream && arrival_op == OP_ONCE) begin
      plan_kind = KIND_PAIR;
    end else if (first_read_now) begin
      plan_kind         = KIND_PAIR;
      plan_pair         = first_read_pair;
      plan_lower_second = first_read_lower;
      plan_deferred     = 1'b1;
    end
  end

  assign plan_product = plan_pair[2:0] * sched_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      create_kind <= KIND_NONE;
    end else begin
      create_kind <= plan_valid ? plan_kind : KIND_NONE;
    end
  end

  // Rotate by (7 k n) mod 8 eighths, which is -(k n) mod 8
  always_ff @(posedge clk) begin
    create_pair         <= plan_pair;
    create_lower_second <= plan_lower_second;
    create_deferred     <= plan_deferred;
    create_port_b       <= first_read_port_b;
    create_rotation     <= 3'd0 - plan_product;
  end

  assign coef_rd_en  = create_kind != KIND_NONE;
  assign coef_rd_bin = create_pair;

  // Control pipeline
  logic [1:0] kind_1;
  logic [1:0] kind_e0;
  logic [1:0] kind_e1;
  logic       first_pass;
  logic [1:0] kind_e2;
  logic [1:0] kind_e3;
  logic [1:0] kind_e4;
  logic [1:0] kind_e5;
  logic       deferred_1;
  logic       deferred_e0;
  logic       port_b_1;
  logic       port_b_e0;
  logic       lower_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_1      <= KIND_NONE;
      kind_e0     <= KIND_NONE;
      kind_e1     <= KIND_NONE;
      first_pass  <= 1'b0;
      kind_e2     <= KIND_NONE;
      kind_e3     <= KIND_NONE;
      kind_e4     <= KIND_NONE;
      kind_e5     <= KIND_NONE;
      deferred_1  <= 1'b0;
      deferred_e0 <= 1'b0;
      port_b_1    <= 1'b0;
      port_b_e0   <= 1'b0;
      lower_1     <= 1'b0;
    end else begin
      kind_1      <= pass_window ? create_kind : KIND_NONE;
      kind_e0     <= pass_window ? kind_1 : KIND_NONE;
      kind_e1     <= pass_window ? kind_e0 : KIND_NONE;
      first_pass  <= pass_window & (kind_e0 != KIND_NONE);
      kind_e2     <= pass_window ? kind_e1 : KIND_NONE;
      kind_e3     <= pass_window ? kind_e2 : KIND_NONE;
      kind_e4     <= pass_window ? kind_e3 : KIND_NONE;
      kind_e5     <= pass_window ? kind_e4 : KIND_NONE;
      deferred_1  <= create_deferred;
      deferred_e0 <= deferred_1;
      port_b_1    <= create_port_b;
      port_b_e0   <= port_b_1;
      lower_1     <= create_lower_second;
    end
  end

  // Copy the member order once for each member, because one register would drive about 70
  // selects through a deep buffer tree. Keep stops synthesis from merging the copies.
  logic lower_e0;
  logic lower_copy_e0;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_e0      <= 1'b0;
      lower_copy_e0 <= 1'b0;
    end else begin
      lower_e0      <= lower_1;
      lower_copy_e0 <= lower_1;
    end
  end

  // Carry bin and rotation along the datapath
  logic [6:0]  pair_1;
  logic [6:0]  pair_e0;
  logic [6:0]  pair_e1;
  logic [6:0]  pair_e2;
  logic [6:0]  pair_e3;
  logic [6:0]  pair_e4;
  logic [6:0]  pair_e5;
  logic [2:0]  rotation_1;
  logic [2:0]  rotation_e0;
  logic [2:0]  rotation_e1;
  logic [2:0]  rotation_e2;
  logic [2:0]  rotation_e3;
  logic [31:0] first_hold;

  always_ff @(posedge datapath_clock) begin
    pair_1      <= create_pair;
    pair_e0     <= pair_1;
    pair_e1     <= pair_e0;
    pair_e2     <= pair_e1;
    pair_e3     <= pair_e2;
    pair_e4     <= pair_e3;
    pair_e5     <= pair_e4;
    rotation_1  <= create_rotation;
    rotation_e0 <= rotation_1;
    rotation_e1 <= rotation_e0;
    rotation_e2 <= rotation_e1;
    rotation_e3 <= rotation_e2;
    first_hold  <= port_b_1 ? capture_b : capture_a;
  end

  assign probe_bin = create_pair;

  // Select the members of the entry, with their extreme-value flags found before the selection
  logic [31:0] member_first;
  logic [31:0] member_second;
  logic [31:0] member_lower;
  logic [31:0] member_upper;
  logic [3:0]  extremes_first;
  logic [3:0]  extremes_second;
  logic [3:0]  extremes_lower;
  logic [3:0]  extremes_upper;

  always_comb begin
    if (deferred_e0) begin
      member_first    = first_hold;
      extremes_first  = extremes(first_hold);
      member_second   = port_b_e0 ? capture_b : capture_a;
      extremes_second = port_b_e0 ? extremes(capture_b) : extremes(capture_a);
    end else begin
      member_first    = capture_a;
      extremes_first  = extremes(capture_a);
      member_second   = stream_delay2;
      extremes_second = extremes(stream_delay2);
    end
    member_lower   = lower_e0 ? member_second : member_first;
    member_upper   = lower_copy_e0 ? member_first : member_second;
    extremes_lower = lower_e0 ? extremes_second : extremes_first;
    extremes_upper = lower_copy_e0 ? extremes_first : extremes_second;
  end

  // Separate X and X2
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] x2_re;
  logic signed [15:0] x2_im;

  assign lower_re = member_lower[31:16];
  assign lower_im = member_lower[15:0];
  assign upper_re = member_upper[31:16];
  assign upper_im = member_upper[15:0];
  assign x_re     = halve(17'(lower_re) + 17'(upper_re));
  assign x_im     = halve(17'(lower_im) - 17'(upper_im));
  assign x2_re    = halve(17'(lower_im) + 17'(upper_im));
  assign x2_im    = halve(17'(upper_re) - 17'(lower_re));

  // Form Xr + Xi and X2r + X2i in one multi-operand add instead of adding the halved values
  logic               parity_re;
  logic               parity_im;
  logic               x_saturated;
  logic               x2_saturated;
  logic signed [3:0]  x_sum_offset;
  logic signed [3:0]  x2_sum_offset;
  logic signed [18:0] x_sum_double;
  logic signed [18:0] x2_sum_double;
  logic signed [16:0] x_sum;
  logic signed [16:0] x2_sum;

  assign parity_re     = lower_re[0] ^ upper_re[0];
  assign parity_im     = lower_im[0] ^ upper_im[0];
  assign x_saturated   = extremes_lower[1] & extremes_upper[0];
  assign x2_saturated  = extremes_upper[3] & extremes_lower[2];
  assign x_sum_offset  = 4'(parity_re) + 4'(parity_im) - (x_saturated ? 4'sd2 : 4'sd0);
  assign x2_sum_offset = 4'(parity_re) + 4'(parity_im) - (x2_saturated ? 4'sd2 : 4'sd0);
  assign x_sum_double  = 19'(lower_re) + 19'(upper_re) + 19'(lower_im) - 19'(upper_im) + 19'(x_sum_offset);
  assign x2_sum_double = 19'(lower_im) + 19'(upper_im) + 19'(upper_re) - 19'(lower_re) + 19'(x2_sum_offset);
  assign x_sum         = x_sum_double[17:1];
  assign x2_sum        = x2_sum_double[17:1];

  // Unpack the coefficient word
  logic signed [15:0] h1_re;
  logic signed [15:0] h1_im;
  logic signed [15:0] h2_re;
  logic signed [15:0] h2_im;

  assign h1_re = coef_rd_data[63:48];
  assign h1_im = coef_rd_data[47:32];
  assign h2_re = coef_rd_data[31:16];
  assign h2_im = coef_rd_data[15:0];

  // Form the operands of both complex products
  logic signed [15:0] dc_low_re;
  logic signed [15:0] dc_low_im;
  logic signed [15:0] dc_high_re;
  logic signed [15:0] dc_high_im;
  logic signed [15:0] x_re_next;
  logic signed [15:0] x_im_next;
  logic signed [16:0] x_sum_next;
  logic signed [15:0] h1_re_next;
  logic signed [16:0] h1_difference_next;
  logic signed [16:0] h1_sum_next;
  logic signed [15:0] x2_re_next;
  logic signed [15:0] x2_im_next;
  logic signed [16:0] x2_sum_next;
  logic signed [15:0] h2_re_next;
  logic signed [16:0] h2_difference_next;
  logic signed [16:0] h2_sum_next;

  assign dc_low_re  = stream_delay3[31:16];
  assign dc_low_im  = stream_delay3[15:0];
  assign dc_high_re = stream_delay2[31:16];
  assign dc_high_im = stream_delay2[15:0];

  // Place the four real DC and Nyquist products so that re = -k3 and im = k2, from word 0 {H1dc, H2dc, H1nyq, H2nyq}
  always_comb begin
    if (kind_e0 == KIND_DC) begin
      x_re_next          = dc_high_re;
      x_im_next          = dc_low_re;
      x_sum_next         = '0;
      h1_re_next         = '0;
      h1_difference_next = 17'(h2_re);
      h1_sum_next        = -17'(h1_re);
      x2_re_next         = dc_high_im;
      x2_im_next         = dc_low_im;
      x2_sum_next        = '0;
      h2_re_next         = '0;
      h2_difference_next = 17'(h2_im);
      h2_sum_next        = -17'(h1_im);
    end else begin
      x_re_next          = x_re;
      x_im_next          = x_im;
      x_sum_next         = x_sum;
      h1_re_next         = h1_re;
      h1_difference_next = 17'(h1_im) - 17'(h1_re);
      h1_sum_next        = 17'(h1_re) + 17'(h1_im);
      x2_re_next         = x2_re;
      x2_im_next         = x2_im;
      x2_sum_next        = x2_sum;
      h2_re_next         = h2_re;
      h2_difference_next = 17'(h2_im) - 17'(h2_re);
      h2_sum_next        = 17'(h2_re) + 17'(h2_im);
    end
  end

  // Hold the second-pass operands
  logic               operand_enable;
  logic               operand_clock;
  logic signed [15:0] x2_re_e1;
  logic signed [15:0] x2_im_e1;
  logic signed [16:0] x2_sum_e1;
  logic signed [15:0] h2_re_e1;
  logic signed [16:0] h2_difference_e1;
  logic signed [16:0] h2_sum_e1;

  assign operand_enable = kind_e0 != KIND_NONE;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    x2_re_e1         <= x2_re_next;
    x2_im_e1         <= x2_im_next;
    x2_sum_e1        <= x2_sum_next;
    h2_re_e1         <= h2_re_next;
    h2_difference_e1 <= h2_difference_next;
    h2_sum_e1        <= h2_sum_next;
  end

  // Load H1 X at the entry and H2 X2 in the cycle after. Selecting the pass in front of these
  // registers keeps its wide select and the mux off the multiplier inputs.
  logic signed [15:0] k1_a;
  logic signed [16:0] k1_b;
  logic signed [15:0] k2_a;
  logic signed [16:0] k2_b;
  logic signed [15:0] k3_a;
  logic signed [16:0] k3_b;
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  always_ff @(posedge datapath_clock) begin
    if (operand_enable) begin
      k1_a <= h1_re_next;
      k1_b <= x_sum_next;
      k2_a <= x_re_next;
      k2_b <= h1_difference_next;
      k3_a <= x_im_next;
      k3_b <= h1_sum_next;
    end else begin
      k1_a <= h2_re_e1;
      k1_b <= x2_sum_e1;
      k2_a <= x2_re_e1;
      k2_b <= h2_difference_e1;
      k3_a <= x2_im_e1;
      k3_b <= h2_sum_e1;
    end
  end

  // Multiply H1 X in the first pass and H2 X2 in the second
  spectral_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_k1 (
    .clk     (datapath_clock),
    .a       (k1_a),
    .b       (k1_b),
    .product (k1)
  );

  spectral_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_k2 (
    .clk     (datapath_clock),
    .a       (k2_a),
    .b       (k2_b),
    .product (k2)
  );

  spectral_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_k3 (
    .clk     (datapath_clock),
    .a       (k3_a),
    .b       (k3_b),
    .product (k3)
  );

  // Combine the first pass with the rounding constant
  logic signed [34:0] first_re_e4;
  logic signed [34:0] first_im_e4;

  always_ff @(posedge datapath_clock) begin
    first_re_e4 <= 35'(k1) - 35'(k3) + 35'sd4096;
    first_im_e4 <= 35'(k1) + 35'(k2) + 35'sd4096;
  end

  // Rotate the probe amplitude
  logic signed [15:0] amplitude_re;
  logic signed [15:0] amplitude_im;
  logic               probe_used_e1;
  logic signed [15:0] amplitude_re_e1;
  logic signed [15:0] amplitude_im_e1;
  logic signed [16:0] amplitude_difference_e1;
  logic signed [16:0] amplitude_sum_e1;

  assign amplitude_re = probe_re;
  assign amplitude_im = probe_im;

  always_ff @(posedge operand_clock) begin
    probe_used_e1           <= probe_hit & (kind_e0 == KIND_PAIR);
    amplitude_re_e1         <= amplitude_re;
    amplitude_im_e1         <= amplitude_im;
    amplitude_difference_e1 <= 17'(amplitude_re) - 17'(amplitude_im);
    amplitude_sum_e1        <= 17'(amplitude_re) + 17'(amplitude_im);
  end

  // Share one multiplier by 23170, the difference in the first pass and the sum in the cycle
  // after. Entries are at least two cycles apart, so the two uses never meet.
  logic               scale_sum;
  logic signed [16:0] scale_operand;
  logic signed [31:0] scaled;

  assign scale_sum     = kind_e2 != KIND_NONE;
  assign scale_operand = first_pass ? amplitude_difference_e1 : amplitude_sum_e1;
  assign scaled        = 32'(scale_operand) * 32'sd23170;

  // Keep the scaled amplitude until the rotation
  logic               probe_clock;
  logic               sum_clock;
  logic               probe_used_e3;
  logic signed [15:0] amplitude_re_e3;
  logic signed [15:0] amplitude_im_e3;
  logic signed [31:0] scaled_difference_e3;
  logic signed [31:0] scaled_sum_e3;

  clock_gate u_probe_gate (
    .clk     (clk),
    .enable  (first_pass),
    .scan_en (scan_en),
    .gclk    (probe_clock)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (scale_sum),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge probe_clock) begin
    probe_used_e3        <= probe_used_e1;
    amplitude_re_e3      <= amplitude_re_e1;
    amplitude_im_e3      <= amplitude_im_e1;
    scaled_difference_e3 <= scaled;
  end

  always_ff @(posedge sum_clock) begin
    scaled_sum_e3 <= scaled;
  end

  logic signed [16:0] shifted_difference;
  logic signed [16:0] shifted_sum;
  logic signed [16:0] round_difference;
  logic signed [16:0] round_sum;
  logic signed [16:0] base_re;
  logic signed [16:0] base_im;
  logic signed [16:0] probe_re_next;
  logic signed [16:0] probe_im_next;
  logic signed [16:0] probe_re_e4;
  logic signed [16:0] probe_im_e4;

  assign shifted_difference = scaled_difference_e3[31:15];
  assign shifted_sum        = scaled_sum_e3[31:15];
  assign round_difference   = {16'd0, scaled_difference_e3[14]};
  assign round_sum          = {16'd0, scaled_sum_e3[14]};

  always_comb begin
    if (rotation_e3[0]) begin
      base_re = shifted_difference + round_difference;
      base_im = shifted_sum + round_sum;
    end else begin
      base_re = 17'(amplitude_re_e3);
      base_im = 17'(amplitude_im_e3);
    end
    case (rotation_e3[2:1])
      2'd0: begin
        probe_re_next = base_re;
        probe_im_next = base_im;
      end
      2'd1: begin
        probe_re_next = -base_im;
        probe_im_next = base_re;
      end
      2'd2: begin
        probe_re_next = -base_re;
        probe_im_next = -base_im;
      end
      default: begin
        probe_re_next = base_im;
        probe_im_next = -base_re;
      end
    endcase
    if (!probe_used_e3) begin
      probe_re_next = '0;
      probe_im_next = '0;
    end
  end

  always_ff @(posedge datapath_clock) begin
    probe_re_e4 <= probe_re_next;
    probe_im_e4 <= probe_im_next;
  end

  // Add the second pass and the probe, then round and saturate
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;
  logic signed [35:0] probe_re_scaled;
  logic signed [35:0] probe_im_scaled;
  logic signed [22:0] rounded_re;
  logic signed [22:0] rounded_im;
  logic signed [15:0] y_re_e5;
  logic signed [15:0] y_im_e5;

  assign probe_re_scaled = 36'(probe_re_e4) <<< 13;
  assign probe_im_scaled = 36'(probe_im_e4) <<< 13;
  assign total_re        = 36'(first_re_e4) + 36'(k1) - 36'(k3) + probe_re_scaled;
  assign total_im        = 36'(first_im_e4) + 36'(k1) + 36'(k2) + probe_im_scaled;
  assign rounded_re      = total_re[35:13];
  assign rounded_im      = total_im[35:13];

  always_ff @(posedge datapath_clock) begin
    y_re_e5 <= saturate16(24'(rounded_re));
    y_im_e5 <= saturate16(24'(rounded_im));
  end

  // Queue the result words
  logic [7:0]  push_y_address;
  logic [31:0] push_y_data;
  logic [7:0]  push_x2_address;
  logic [31:0] push_x2_data;

  assign push_y           = kind_e5 != KIND_NONE;
  assign push_y_address   = {1'b0, pair_e5};
  assign push_y_data      = {y_re_e5, y_im_e5};
  assign push_x2          = kind_e1 == KIND_PAIR;
  assign push_x2_address  = {1'b1, pair_e1};
  assign push_x2_data     = {x2_re_e1, x2_im_e1};
  assign push_count       = 3'(push_y) + 3'(push_x2);
  assign kept_count       = queue_count - 3'(b_write_q);
  assign queue_count_next = kept_count + push_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (pass_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge datapath_clock) begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (b_write_q) begin
        queue_address[i] <= queue_address[i + 1];
        queue_data[i]    <= queue_data[i + 1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_y && 3'(i) == kept_count) begin
        queue_address[i] <= push_y_address;
        queue_data[i]    <= push_y_data;
      end
      if (push_x2 && 3'(i) == kept_count + 3'(push_y)) begin
        queue_address[i] <= push_x2_address;
        queue_data[i]    <= push_x2_data;
      end
    end
  end

  // Follow the inverse reads to the outputs
  logic       inverse_stage0;
  logic       inverse_stage1;
  logic [7:0] inverse_index_0;
  logic [7:0] inverse_index_1;
  logic [7:0] inverse_index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_stage0  <= 1'b0;
      inverse_stage1  <= 1'b0;
      inverse_stage2  <= 1'b0;
      inverse_index_0 <= '0;
      inverse_index_1 <= '0;
      inverse_index_2 <= '0;
      inv_valid       <= 1'b0;
      inv_first       <= 1'b0;
    end else begin
      inverse_stage0  <= plan_inverse;
      inverse_stage1  <= inverse_stage0 & sched_run;
      inverse_stage2  <= inverse_stage1 & sched_run;
      inverse_index_0 <= inverse_index;
      inverse_index_1 <= inverse_index_0;
      inverse_index_2 <= inverse_index_1;
      inv_valid       <= inverse_stage2 & sched_run;
      inv_first       <= inverse_stage2 & sched_run & (inverse_index_2 == 8'd0);
    end
  end

  // Conjugate the upper half and split the real words
  logic signed [15:0] captured_im;
  logic signed [23:0] negated_im;

  assign captured_im = capture_a[15:0];
  assign negated_im  = 24'sd0 - 24'(captured_im);

  always_ff @(posedge inverse_clock) begin
    if (inverse_index_2 == 8'd128) begin
      inv_re <= capture_a[15:0];
    end else begin
      inv_re <= capture_a[31:16];
    end
    if (inverse_index_2 == 8'd0 || inverse_index_2 == 8'd128) begin
      inv_im <= '0;
    end else if (inverse_index_2[7]) begin
      inv_im <= saturate16(negated_im);
    end else begin
      inv_im <= captured_im;
    end
  end

  // Check the schedule
  logic [2:0] port_claims;

  assign port_claims = 3'(a_en_q) + 3'(b_read_q) + 3'(b_write_q) + 3'(average_read);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (port_claims <= 3'd2);
      assert (!(b_read_q && b_write_q));
      assert (!(average_window && (b_read_q || b_write_q)));
      assert (!(plan_inverse && (stream_access || second_on_a || issue_a)));
      assert (kept_count + push_count <= 3'(QUEUE_DEPTH));
      assert (!(step_active && step < 10'(STREAM_END) && !(fwd_valid && fwd_tag == TAG_FORWARD && fwd_index == step[7:0] && fwd_first == (step == 10'd0))));
      assert (!(step_active && step == 10'(PASS_END) && (queue_count != 3'd0 || deferred_count != 7'(DEFERRED_PAIRS) || kind_e5 != KIND_NONE)));
      assert (!(avg_rd_en && !average_read));
      assert (!(first_pass && scale_sum));
    end
  end

endmodule
