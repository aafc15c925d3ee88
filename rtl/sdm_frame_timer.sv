module sdm_frame_timer
  import sdm_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       start,
  output logic       running,
  output logic [3:0] phase,
  output logic       prepare,
  output logic       slot,
  output logic       after_slot,
  output logic       frequency_load,
  output logic       control_load,
  output logic       sample_strobe,
  output logic       config_strobe,
  output logic       capture_window,
  output logic       modulator_start
);

  // the first fed slot is at phase 0 of the frame after the start. The wait covers the
  // feeder, the tile and the carrier sum, less the registers that carry the pulse east.
  localparam int START_WAIT = FEED_LATENCY + TILE_LATENCY + SUM_LATENCY - 2 - START_STAGES;
  localparam int WAIT_WIDTH = $clog2(START_WAIT + 1);

  logic fed;
  logic arm;

  // frame phase
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= 4'd0;
    end else if (running) begin
      phase <= phase + 4'd1;
    end else if (start) begin
      running <= 1'b1;
      phase <= 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fed <= 1'b0;
    end else if (running && phase == 4'd15) begin
      fed <= 1'b1;
    end
  end

  // phase strobes, one clock ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_window <= 1'b1;
      prepare <= 1'b0;
      slot <= 1'b0;
      after_slot <= 1'b0;
      frequency_load <= 1'b0;
      control_load <= 1'b0;
      sample_strobe <= 1'b0;
      config_strobe <= 1'b0;
    end else begin
      capture_window <= running ? phase == 4'd13 : !start;
      prepare <= running && phase == 4'd14;
      slot <= running && phase == 4'd15;
      after_slot <= running && phase == 4'd0;
      frequency_load <= running && phase == 4'd2;
      control_load <= running && phase == 4'd3;
      sample_strobe <= running && fed && phase == 4'd2;
      config_strobe <= running && (phase == 4'd3 || phase == 4'd4);
    end
  end

  // modulator start
  logic                  armed;
  logic                  wait_clk;
  logic [WAIT_WIDTH-1:0] wait_count;

  assign arm = running && phase == 4'd15 && !fed;

  sdm_clock_gate wait_gate (
    .clk        (clk),
    .enable     (arm | armed | rst),
    .test_enable(scan_en),
    .gated_clk  (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (arm) begin
      wait_count <= WAIT_WIDTH'(START_WAIT);
    end else begin
      wait_count <= wait_count - WAIT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      modulator_start <= 1'b0;
    end else begin
      armed <= arm || (armed && wait_count != '0);
      modulator_start <= armed && wait_count == '0;
    end
  end

endmodule
