module sdm_sum_tree
  import sdm_pkg::*;
  import sdm_coefficients_pkg::SUM_CLIP;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [COLUMNS*4*COLUMN_WIDTH-1:0] columns,
  output logic [4*SUM_WIDTH-1:0]            samples
);

  localparam logic signed [SUM_WIDTH-1:0] UPPER = SUM_WIDTH'(SUM_CLIP);
  localparam logic signed [SUM_WIDTH-1:0] LOWER = -SUM_WIDTH'(SUM_CLIP);

  localparam int COLUMN_BUS = 4 * COLUMN_WIDTH;

  for (genvar i = 0; i < 4; i++) begin : lane
    logic signed [PAIR_WIDTH-1:0] column_0;
    logic signed [PAIR_WIDTH-1:0] column_1;
    logic signed [PAIR_WIDTH-1:0] column_2;
    logic signed [PAIR_WIDTH-1:0] column_3;
    logic signed [PAIR_WIDTH-1:0] west_pair;
    logic signed [PAIR_WIDTH-1:0] east_pair;
    logic signed [SUM_WIDTH-1:0]  total;
    logic signed [SUM_WIDTH:0]    above;
    logic signed [SUM_WIDTH:0]    below;

    assign column_0 = PAIR_WIDTH'($signed(columns[0*COLUMN_BUS + i*COLUMN_WIDTH +: COLUMN_WIDTH]));
    assign column_1 = PAIR_WIDTH'($signed(columns[1*COLUMN_BUS + i*COLUMN_WIDTH +: COLUMN_WIDTH]));
    assign column_2 = PAIR_WIDTH'($signed(columns[2*COLUMN_BUS + i*COLUMN_WIDTH +: COLUMN_WIDTH]));
    assign column_3 = PAIR_WIDTH'($signed(columns[3*COLUMN_BUS + i*COLUMN_WIDTH +: COLUMN_WIDTH]));

    // pair sums
    always_ff @(posedge clk) begin
      if (rst) begin
        west_pair <= '0;
        east_pair <= '0;
      end else begin
        west_pair <= column_0 + column_1;
        east_pair <= column_2 + column_3;
      end
    end

    // total and clip, registered at the modulator's input
    // the limit tests add the pair sums on their own, so they run beside the total.
    assign total = SUM_WIDTH'(west_pair) + SUM_WIDTH'(east_pair);
    assign above = (SUM_WIDTH + 1)'(west_pair) + (SUM_WIDTH + 1)'(east_pair) - (SUM_WIDTH + 1)'(SUM_CLIP + 1);
    assign below = (SUM_WIDTH + 1)'(west_pair) + (SUM_WIDTH + 1)'(east_pair) + (SUM_WIDTH + 1)'(SUM_CLIP);

    always_comb begin
      if (!above[SUM_WIDTH]) begin
        samples[i*SUM_WIDTH +: SUM_WIDTH] = UPPER;
      end else if (below[SUM_WIDTH]) begin
        samples[i*SUM_WIDTH +: SUM_WIDTH] = LOWER;
      end else begin
        samples[i*SUM_WIDTH +: SUM_WIDTH] = total;
      end
    end
  end

endmodule
