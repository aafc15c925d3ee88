module sdm_tile_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        feed_valid,
  input  logic        feed_config,
  input  logic [31:0] feed_data,
  output logic [15:0] frame_phase,
  output logic        accumulate_start,
  output logic        accumulate_even,
  output logic        sample_run,
  output logic        comb_load,
  output logic        comb_prepare,
  output logic        frequency_load,
  output logic        front_reset,
  output logic        back_run,
  output logic        back_reset,
  output logic        output_enable,
  output logic [31:0] frequency
);

  // configuration words, told apart by their order
  logic config_previous;
  logic frequency_word;
  logic control_word;
  logic pending_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_previous <= 1'b0;
    end else begin
      config_previous <= feed_config;
    end
  end

  assign frequency_word = feed_config & ~config_previous;
  assign control_word = feed_config & config_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_enable <= 1'b0;
    end else if (control_word) begin
      pending_enable <= feed_data[0];
    end
  end

  // frequency registers
  logic pending_clk;
  logic sample_clk;
  logic [31:0] pending_frequency;

  sdm_clock_gate pending_gate (
    .clk        (clk),
    .enable     (frequency_word | reset),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_frequency <= '0;
    end else begin
      pending_frequency <= feed_data;
    end
  end

  sdm_clock_gate sample_gate (
    .clk        (clk),
    .enable     (feed_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      frequency <= '0;
    end else begin
      frequency <= pending_frequency;
    end
  end

  // frame phase, one-hot from the sample strobe
  logic [15:1] phase_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_delay <= '0;
    end else begin
      phase_delay <= {phase_delay[14:1], feed_valid};
    end
  end

  assign frame_phase = {phase_delay, feed_valid};

  // accumulator selects of the interpolator, registered a clock ahead
  // They pick the rounding preset in phases 4 and 11 and the even sum in phases 2 and 4 to 10.
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_start <= 1'b0;
      accumulate_even <= 1'b0;
    end else begin
      accumulate_start <= frame_phase[3] | frame_phase[10];
      accumulate_even <= frame_phase[1] | (|frame_phase[9:3]);
    end
  end

  // per-frame enable and its delays to each part of the datapath
  logic [7:1] enable_delay;

  assign sample_run = feed_valid ? pending_enable : enable_delay[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[6:1], sample_run};
    end
  end

  // back end strobes
  // y(2k) is taken into the combs in phase 3 and y(2k+1) in phase 11. The combs settle in the
  // three clocks after each load, and the oscillator takes the frame's frequency with y(2k).
  assign comb_load = (frame_phase[3] | frame_phase[11]) & sample_run;
  assign comb_prepare = (|frame_phase[6:4] | (|frame_phase[14:12])) & sample_run;
  assign frequency_load = frame_phase[3] & sample_run;

  assign back_run = enable_delay[4] | enable_delay[6];
  assign output_enable = enable_delay[7];

  // datapath resets
  // A disabled part is reset in one clock and then has its clock stopped. The front end
  // takes its reset one clock after the disabled sample, because the sample strobe is
  // not known a clock ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      front_reset <= 1'b1;
      back_reset <= 1'b1;
    end else begin
      front_reset <= enable_delay[1] & ~sample_run;
      back_reset <= (enable_delay[4] | enable_delay[6]) & ~(enable_delay[3] | enable_delay[5]);
    end
  end

endmodule
