// Probe tone table
module ingress_probe_table #(
  parameter int PROBE_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_entry,
  input  logic        write_enable,
  input  logic [6:0]  write_bin,
  input  logic [15:0] write_re,
  input  logic [15:0] write_im,
  input  logic        probes_enabled,
  input  logic [6:0]  probe_bin,
  output logic        probe_hit,
  output logic [15:0] probe_re,
  output logic [15:0] probe_im
);

  // table
  logic                   entry_enable [PROBE_COUNT];
  logic [6:0]             entry_bin    [PROBE_COUNT];
  logic [15:0]            entry_re     [PROBE_COUNT];
  logic [15:0]            entry_im     [PROBE_COUNT];
  logic [PROBE_COUNT-1:0] tag_clk;
  logic [PROBE_COUNT-1:0] amplitude_clk;
  logic                   amplitude_write;
  logic [5:0]             amplitude_entry;

  // lookup
  logic [PROBE_COUNT-1:0] match;
  logic [PROBE_COUNT-1:0] select;
  logic [PROBE_COUNT-1:0] select_held;
  logic                   lower_match;
  logic [15:0]            selected_re;
  logic [15:0]            selected_im;

  // Write the amplitude one cycle after the bin and enable. A lookup takes its
  // match from the bins in one cycle and its amplitude from the next, so this
  // keeps every lookup on one version of the entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_write <= 1'b0;
      amplitude_entry <= 6'd0;
    end else begin
      amplitude_write <= write;
      amplitude_entry <= write_entry;
    end
  end

  // Entries, each clocked only when written
  for (genvar i = 0; i < PROBE_COUNT; i++) begin : g_entry
    logic        enable;
    logic [6:0]  bin;
    logic [15:0] amplitude_re;
    logic [15:0] amplitude_im;

    // Run the tag clock in reset so that every entry starts disabled
    clock_gate u_tag_gate (
      .clk     (clk),
      .enable  ((write & (write_entry == 6'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (tag_clk[i])
    );

    clock_gate u_amplitude_gate (
      .clk     (clk),
      .enable  (amplitude_write & (amplitude_entry == 6'(i))),
      .scan_en (scan_en),
      .gclk    (amplitude_clk[i])
    );

    always_ff @(posedge tag_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= write_enable;
      end
    end

    always_ff @(posedge tag_clk[i]) begin
      bin <= write_bin;
    end

    // The staging registers hold this packet's amplitude until the next packet's first beat ends
    always_ff @(posedge amplitude_clk[i]) begin
      amplitude_re <= write_re;
      amplitude_im <= write_im;
    end

    assign entry_enable[i] = enable;
    assign entry_bin[i]    = bin;
    assign entry_re[i]     = amplitude_re;
    assign entry_im[i]     = amplitude_im;
  end

  // Match bins and keep the lowest entry
  always_comb begin
    lower_match = 1'b0;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      match[i]    = entry_enable[i] & (entry_bin[i] == probe_bin);
      select[i]   = match[i] & ~lower_match;
      lower_match = lower_match | match[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_held <= '0;
    end else begin
      select_held <= select & {PROBE_COUNT{probes_enabled}};
    end
  end

  // Read the selected amplitude
  always_comb begin
    selected_re = 16'd0;
    selected_im = 16'd0;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      selected_re = selected_re | ({16{select_held[i]}} & entry_re[i]);
      selected_im = selected_im | ({16{select_held[i]}} & entry_im[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
      probe_re  <= 16'd0;
      probe_im  <= 16'd0;
    end else begin
      probe_hit <= |select_held;
      probe_re  <= selected_re;
      probe_im  <= selected_im;
    end
  end

endmodule
