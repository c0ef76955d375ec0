// Gourami-DPD constants
package gourami_pkg;

  // block schedule
  localparam int BLOCK_CYCLES     = 896;
  localparam int FFT_LATENCY      = 24;
  localparam int SPECTRAL_LATENCY = 16;
  localparam int INPUT_MARGIN     = 64;

  // slot starts within a block period
  localparam int OBS_START     = 320 + SPECTRAL_LATENCY;
  localparam int INV_START     = 576 + FFT_LATENCY + SPECTRAL_LATENCY;
  localparam int FWD_OUT_START = 256 + FFT_LATENCY;
  localparam int OBS_OUT_START = OBS_START + 256 + FFT_LATENCY;
  localparam int INV_OUT_START = INV_START + 256 + FFT_LATENCY - BLOCK_CYCLES;

  // cycle of period n+1 at which the DAC launches the first new sample of block n
  localparam int DAC_LAUNCH_CYCLE = 224;

  // frame tags
  localparam logic [1:0] TAG_FORWARD = 2'd0;
  localparam logic [1:0] TAG_OBSERVE = 2'd1;
  localparam logic [1:0] TAG_INVERSE = 2'd2;

endpackage
