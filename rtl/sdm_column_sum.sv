module sdm_column_sum
  import sdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [4*TILE_WIDTH-1:0]   north,
  input  logic [4*TILE_WIDTH-1:0]   south,
  output logic [4*COLUMN_WIDTH-1:0] column
);

  for (genvar i = 0; i < 4; i++) begin : lane
    logic signed [COLUMN_WIDTH-1:0] north_sample;
    logic signed [COLUMN_WIDTH-1:0] south_sample;

    assign north_sample = COLUMN_WIDTH'($signed(north[i*TILE_WIDTH +: TILE_WIDTH]));
    assign south_sample = COLUMN_WIDTH'($signed(south[i*TILE_WIDTH +: TILE_WIDTH]));

    always_ff @(posedge clk) begin
      if (rst) begin
        column[i*COLUMN_WIDTH +: COLUMN_WIDTH] <= '0;
      end else begin
        column[i*COLUMN_WIDTH +: COLUMN_WIDTH] <= north_sample + south_sample;
      end
    end
  end

endmodule
