module sdm_tile #(
  parameter int SINE_DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feed_valid,
  input  logic        feed_config,
  input  logic [31:0] feed_data,
  output logic [55:0] tile_out,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PHASE_BITS = $clog2(SINE_DEPTH) + 2;

  assign scan_out = '0;

  // input registers
  logic reset;
  logic feed_valid_q;
  logic feed_config_q;
  logic [31:0] feed_data_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid_q <= 1'b0;
      feed_config_q <= 1'b0;
      feed_data_q <= '0;
    end else begin
      feed_valid_q <= feed_valid;
      feed_config_q <= feed_config;
      feed_data_q <= feed_data;
    end
  end

  // sequencing and configuration
  logic [15:0] frame_phase;
  logic accumulate_start;
  logic accumulate_even;
  logic sample_run;
  logic comb_load;
  logic comb_prepare;
  logic frequency_load;
  logic front_reset;
  logic back_run;
  logic back_reset;
  logic output_enable;
  logic [31:0] frequency;

  sdm_tile_control control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .feed_valid      (feed_valid_q),
    .feed_config     (feed_config_q),
    .feed_data       (feed_data_q),
    .frame_phase     (frame_phase),
    .accumulate_start(accumulate_start),
    .accumulate_even (accumulate_even),
    .sample_run      (sample_run),
    .comb_load       (comb_load),
    .comb_prepare    (comb_prepare),
    .frequency_load  (frequency_load),
    .front_reset     (front_reset),
    .back_run        (back_run),
    .back_reset      (back_reset),
    .output_enable   (output_enable),
    .frequency       (frequency)
  );

  // interpolation by 64, I in path 0 and Q in path 1
  logic signed [17:0] interpolated [2];
  logic [3:0][17:0] upsampled [2];

  for (genvar channel = 0; channel < 2; channel++) begin : path
    sdm_interpolator interpolator (
      .clk             (clk),
      .reset           (front_reset),
      .scan_en         (scan_en),
      .run             (sample_run),
      .frame_phase     (frame_phase),
      .accumulate_start(accumulate_start),
      .accumulate_even (accumulate_even),
      .sample          (feed_data_q[16*(1-channel)+:16]),
      .interpolated    (interpolated[channel])
    );

    sdm_cic cic (
      .clk         (clk),
      .reset       (back_reset),
      .scan_en     (scan_en),
      .run         (back_run),
      .comb_load   (comb_load),
      .comb_prepare(comb_prepare),
      .interpolated(interpolated[channel]),
      .upsampled   (upsampled[channel])
    );
  end

  // oscillator and mixer
  logic [3:0][PHASE_BITS-1:0] phase;
  logic [3:0][15:0] sine;
  logic [3:0][15:0] cosine;
  logic [55:0] mixed;

  sdm_nco #(
    .PHASE_BITS(PHASE_BITS)
  ) nco (
    .clk           (clk),
    .reset         (back_reset),
    .scan_en       (scan_en),
    .run           (back_run),
    .frequency_load(frequency_load),
    .frequency     (frequency),
    .phase         (phase)
  );

  sdm_sine_table #(
    .SINE_DEPTH(SINE_DEPTH)
  ) sine_table (
    .clk    (clk),
    .reset  (back_reset),
    .scan_en(scan_en),
    .run    (back_run),
    .phase  (phase),
    .sine   (sine),
    .cosine (cosine)
  );

  sdm_mixer mixer (
    .clk       (clk),
    .reset     (back_reset),
    .scan_en   (scan_en),
    .run       (back_run),
    .in_phase  (upsampled[0]),
    .quadrature(upsampled[1]),
    .cosine    (cosine),
    .sine      (sine),
    .mixed     (mixed)
  );

  // output register, zero while the carrier is disabled
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_out <= '0;
    end else if (output_enable) begin
      tile_out <= mixed;
    end else begin
      tile_out <= '0;
    end
  end

endmodule
