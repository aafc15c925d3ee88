module sdm_feeder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sample_load,
  input  logic        frequency_load,
  input  logic        control_load,
  input  logic        sample_strobe,
  input  logic        config_strobe,
  input  logic        stored,
  input  logic [31:0] read_data,
  input  logic [31:0] frequency,
  input  logic        enable,
  output logic        feed_valid,
  output logic        feed_config,
  output logic [31:0] feed_data
);

  // read register beside the SRAM: sample in phase 1, then the two configuration words
  logic        read_clk;
  logic [31:0] read_word;

  sdm_clock_gate read_gate (
    .clk        (clk),
    .enable     (sample_load | frequency_load | control_load | rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_word <= '0;
    end else if (sample_load) begin
      read_word <= stored ? read_data : '0;
    end else if (frequency_load) begin
      read_word <= frequency;
    end else begin
      read_word <= {31'd0, enable};
    end
  end

  // two stages east to the tile
  logic        middle_clk;
  logic        middle_valid;
  logic        middle_config;
  logic [31:0] middle_data;
  logic        pin_clk;

  sdm_clock_gate middle_gate (
    .clk        (clk),
    .enable     (sample_strobe | config_strobe | rst),
    .test_enable(scan_en),
    .gated_clk  (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    if (rst) begin
      middle_data <= '0;
    end else begin
      middle_data <= read_word;
    end
  end

  sdm_clock_gate pin_gate (
    .clk        (clk),
    .enable     (middle_valid | middle_config | rst),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (rst) begin
      feed_data <= '0;
    end else begin
      feed_data <= middle_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      middle_config <= 1'b0;
      feed_valid <= 1'b0;
      feed_config <= 1'b0;
    end else begin
      middle_valid <= sample_strobe;
      middle_config <= config_strobe;
      feed_valid <= middle_valid;
      feed_config <= middle_config;
    end
  end

endmodule
