module sdm_ingress
  import sdm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [2:0]              in_tag,
  input  logic [31:0]             in_data,
  output logic                    in_ready,
  input  logic                    config_done,
  input  logic                    running,
  input  logic [3:0]              phase,
  input  logic                    prepare,
  input  logic                    slot,
  input  logic [CARRIERS-1:0]     room,
  input  logic [CARRIERS-1:0]     room_now,
  input  logic [CARRIERS-1:0]     underrun,
  output logic [CARRIERS-1:0]     take,
  output logic [31:0]             ingress_data,
  output logic                    frame_start,
  output logic                    restart,
  output logic                    slot_active,
  output logic                    realigned,
  output logic [NUMBER_WIDTH-1:0] upcoming_slot,
  output logic                    upcoming_slot_big,
  output logic                    overrun_event,
  output logic                    resync_event,
  output logic [CARRIERS-1:0]     underrun_events
);

  logic       accept;
  logic       numbering;
  logic       reading;
  logic       starting;
  logic       aligning;
  logic [2:0] expected;
  logic [2:0] expected_next;

  assign accept = in_valid & in_ready;
  assign starting = accept && in_tag == 3'd0 && !numbering;
  assign frame_start = starting && !running;

  // after a restart the slots read from the frame in which the tag-0 word's rotation is complete
  assign aligning = running ? accept && in_tag == 3'd7 && numbering && !reading : starting;

  // stored words: by room while numbering, else only the tag-0 word that starts it
  for (genvar c = 0; c < CARRIERS; c++) begin : carrier
    assign take[c] = accept && in_tag == 3'(c) && (numbering ? room[c] : c == 0);
  end

  // ingress register, written to the SRAM in the next clock
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_data <= '0;
    end else begin
      ingress_data <= in_data;
    end
  end

  // flow control: no word is taken whose write would meet the slot or the hold write
  logic quiet_next;

  assign expected_next = accept ? in_tag + 3'd1 : expected;
  assign quiet_next = running && (phase == 4'd14 || phase == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 3'd0;
      in_ready <= 1'b0;
    end else begin
      expected <= expected_next;
      in_ready <= config_done && !quiet_next && (restart || room_now[expected_next]);
    end
  end

  // sample numbering
  logic underrun_any;
  logic [1:0] misses;

  assign underrun_any = |underrun;
  assign restart = underrun_any && misses == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      numbering <= 1'b0;
    end else if (restart) begin
      numbering <= 1'b0;
    end else if (starting) begin
      numbering <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      reading <= 1'b0;
    end else if (aligning) begin
      reading <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
    end else if (prepare) begin
      slot_active <= reading;
    end
  end

  // four slots in a row with an underrun restart the numbering
  always_ff @(posedge clk) begin
    if (rst) begin
      misses <= 2'd0;
    end else if (slot && slot_active) begin
      misses <= underrun_any ? misses + 2'd1 : 2'd0;
    end
  end

  // slot number of the next read slot, and its value in the next clock
  logic                    next_slot_clk;
  logic [NUMBER_WIDTH-1:0] next_slot;
  logic                    next_slot_big;

  sdm_clock_gate next_slot_gate (
    .clk        (clk),
    .enable     (starting | aligning | prepare | rst),
    .test_enable(scan_en),
    .gated_clk  (next_slot_clk)
  );

  always_ff @(posedge next_slot_clk) begin
    if (rst || starting || aligning) begin
      next_slot <= '0;
      next_slot_big <= 1'b0;
    end else begin
      next_slot <= next_slot + NUMBER_WIDTH'(1);
      next_slot_big <= next_slot_big || next_slot == NUMBER_WIDTH'(MAX_DELAY - 1);
    end
  end

  assign upcoming_slot = prepare ? next_slot + NUMBER_WIDTH'(1) : next_slot;
  assign upcoming_slot_big = next_slot_big || prepare && next_slot == NUMBER_WIDTH'(MAX_DELAY - 1);

  // a realignment in phase 14 clears next_slot too late for the delay buffers' reach register
  always_ff @(posedge clk) begin
    if (rst) begin
      realigned <= 1'b0;
    end else begin
      realigned <= aligning;
    end
  end

  // events for the status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 1'b0;
      resync_event <= 1'b0;
      underrun_events <= '0;
    end else begin
      overrun_event <= accept && numbering && !room[in_tag];
      resync_event <= restart;
      underrun_events <= underrun;
    end
  end

endmodule
