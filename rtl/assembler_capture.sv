// Monitor ADC capture
module assembler_capture (
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic [13:0] adc_data,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [15:0] write_data,
  output logic [8:0]  count_gray
);

  logic [13:0] adc_sample;
  logic [8:0]  count_next;

  // Capture the ADC port
  always_ff @(posedge clk_obs) begin
    adc_sample <= adc_data;
  end

  assign write_data = {{2{adc_sample[13]}}, adc_sample};

  // Write every sample at the free-running count
  assign count_next = write_address + 9'd1;

  always_ff @(posedge clk_obs or negedge rst_obs_n) begin
    if (!rst_obs_n) begin
      write_enable  <= 1'b0;
      write_address <= 9'd0;
      count_gray    <= 9'd0;
    end else begin
      write_enable <= 1'b1;
      if (write_enable) begin
        write_address <= count_next;
        count_gray    <= count_next ^ (count_next >> 1);
      end
    end
  end

endmodule
