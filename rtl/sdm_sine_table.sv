module sdm_sine_table #(
  parameter int SINE_DEPTH = 128,
  localparam int INDEX_BITS = $clog2(SINE_DEPTH)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        run,
  input  logic [3:0][INDEX_BITS+1:0]  phase,
  output logic [3:0][15:0]            sine,
  output logic [3:0][15:0]            cosine
);

  `include "sdm_sine_rom.svh"

  logic pipeline_clk;

  sdm_clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : lookup
    logic [1:0] quadrant;
    logic [INDEX_BITS-1:0] index;
    logic [INDEX_BITS-1:0] sine_index;
    logic [INDEX_BITS-1:0] cosine_index;
    logic [14:0] sine_magnitude;
    logic [14:0] cosine_magnitude;
    logic sine_negative;
    logic cosine_negative;

    assign quadrant = phase[j][INDEX_BITS+1:INDEX_BITS];
    assign index = phase[j][INDEX_BITS-1:0];

    // quadrants 1 and 3 read the table backwards, cosine is one quadrant ahead
    assign sine_index = quadrant[0] ? ~index : index;
    assign cosine_index = quadrant[0] ? index : ~index;
    assign sine_negative = quadrant[1];
    assign cosine_negative = quadrant[1] ^ quadrant[0];

    if (SINE_DEPTH == 128) begin : depth128
      assign sine_magnitude = sine_rom_128(sine_index);
      assign cosine_magnitude = sine_rom_128(cosine_index);
    end else if (SINE_DEPTH == 256) begin : depth256
      assign sine_magnitude = sine_rom_256(sine_index);
      assign cosine_magnitude = sine_rom_256(cosine_index);
    end else if (SINE_DEPTH == 512) begin : depth512
      assign sine_magnitude = sine_rom_512(sine_index);
      assign cosine_magnitude = sine_rom_512(cosine_index);
    end else begin : unsupported
      $error("SINE_DEPTH must be 128, 256 or 512");
    end

    always_ff @(posedge pipeline_clk) begin
      if (reset) begin
        sine[j] <= '0;
        cosine[j] <= '0;
      end else begin
        sine[j] <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
        cosine[j] <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      end
    end
  end

endmodule
