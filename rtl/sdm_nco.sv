module sdm_nco #(
  parameter int PHASE_BITS = 10
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       run,
  input  logic                       frequency_load,
  input  logic [31:0]                frequency,
  output logic [3:0][PHASE_BITS-1:0] phase
);

  // frequency of the output frame entering the accumulator
  logic frequency_clk;
  logic [31:0] frame_frequency;
  logic [31:0] frame_frequency_triple;

  sdm_clock_gate frequency_gate (
    .clk        (clk),
    .enable     (frequency_load | reset),
    .test_enable(scan_en),
    .gated_clk  (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (reset) begin
      frame_frequency <= '0;
      frame_frequency_triple <= '0;
    end else begin
      frame_frequency <= frequency;
      frame_frequency_triple <= (frequency << 1) + frequency;
    end
  end

  // phase accumulator, theta(4g) in group g
  logic pipeline_clk;
  logic [31:0] accumulator;
  logic [31:0] theta [4];

  sdm_clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  assign theta[0] = accumulator;
  assign theta[1] = accumulator + frame_frequency;
  assign theta[2] = accumulator + (frame_frequency << 1);
  assign theta[3] = accumulator + frame_frequency_triple;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      accumulator <= '0;
      phase <= '0;
    end else begin
      accumulator <= accumulator + (frame_frequency << 2);
      for (int j = 0; j < 4; j++) begin
        phase[j] <= theta[j][31-:PHASE_BITS];
      end
    end
  end

endmodule
