module sdm_status_sync
  import sdm_pkg::*;
(
  input  logic                   scan_en,

  // core side
  input  logic                   clk,
  input  logic                   rst,
  input  logic [CARRIERS-1:0]    underrun_events,
  input  logic                   overrun_event,
  input  logic                   resync_event,

  // APB side
  input  logic                   pclk,
  input  logic                   prst,
  input  logic                   core_reset_at_apb,
  output logic [COUNT_WIDTH-1:0] underrun_count,
  output logic [COUNT_WIDTH-1:0] overrun_count,
  output logic [COUNT_WIDTH-1:0] resync_count
);

  localparam int STATUS_WIDTH = 3 * COUNT_WIDTH;

  // saturating counters, the underruns of a slot added one clock later
  logic [3:0]             underrun_count_now;
  logic [3:0]             underrun_step;
  logic [COUNT_WIDTH:0]   underrun_sum;
  logic [COUNT_WIDTH-1:0] underrun_total;
  logic [COUNT_WIDTH-1:0] overrun_total;
  logic [COUNT_WIDTH-1:0] resync_total;
  logic                   underrun_clk;
  logic                   overrun_clk;
  logic                   resync_clk;

  always_comb begin
    underrun_count_now = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      underrun_count_now = underrun_count_now + 4'(underrun_events[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_step <= '0;
    end else begin
      underrun_step <= underrun_count_now;
    end
  end

  assign underrun_sum = {1'b0, underrun_total} + (COUNT_WIDTH + 1)'(underrun_step);

  sdm_clock_gate underrun_gate (
    .clk        (clk),
    .enable     ((|underrun_step) | rst),
    .test_enable(scan_en),
    .gated_clk  (underrun_clk)
  );

  always_ff @(posedge underrun_clk) begin
    if (rst) begin
      underrun_total <= '0;
    end else if (underrun_sum[COUNT_WIDTH]) begin
      underrun_total <= '1;
    end else begin
      underrun_total <= underrun_sum[COUNT_WIDTH-1:0];
    end
  end

  sdm_clock_gate overrun_gate (
    .clk        (clk),
    .enable     (overrun_event | rst),
    .test_enable(scan_en),
    .gated_clk  (overrun_clk)
  );

  always_ff @(posedge overrun_clk) begin
    if (rst) begin
      overrun_total <= '0;
    end else if (overrun_total != '1) begin
      overrun_total <= overrun_total + COUNT_WIDTH'(1);
    end
  end

  sdm_clock_gate resync_gate (
    .clk        (clk),
    .enable     (resync_event | rst),
    .test_enable(scan_en),
    .gated_clk  (resync_clk)
  );

  always_ff @(posedge resync_clk) begin
    if (rst) begin
      resync_total <= '0;
    end else if (resync_total != '1) begin
      resync_total <= resync_total + COUNT_WIDTH'(1);
    end
  end

  // handshake: the APB side requests, the core holds a snapshot and acknowledges
  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  sdm_sync request_sync (
    .clk(clk),
    .rst(rst),
    .d  (request),
    .q  (request_seen)
  );

  sdm_sync acknowledge_sync (
    .clk(pclk),
    .rst(prst),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  logic                    snapshot;
  logic                    held_clk;
  logic [STATUS_WIDTH-1:0] held;

  assign snapshot = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // A core reset leaves the snapshot as it is, so that it changes only in a clock that the handshake
  // qualifies. The cleared counters cross with the first snapshot after the release.
  sdm_clock_gate held_gate (
    .clk        (clk),
    .enable     (snapshot),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {resync_total, overrun_total, underrun_total};
  end

  // snapshot check in functional mode, from the second clock edge on, because the registers
  // start at any value. In scan shift test_enable opens held_gate at every edge.
  logic [STATUS_WIDTH-1:0] held_previous;
  logic                    snapshot_previous;
  logic                    shift_previous;
  logic                    checking = 1'b0;

  always_ff @(posedge clk) begin
    held_previous <= held;
    snapshot_previous <= snapshot;
    shift_previous <= scan_en;
    checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    held_changes_at_snapshot: assert (!checking || snapshot_previous || shift_previous || held === held_previous);
  end

  // APB side
  // A captured value is published only if no core reset was seen from its capture until the
  // acknowledge has fallen, because a snapshot taken after a reset's release may meet the capture.
  logic                    take;
  logic                    publish;
  logic                    staged;
  logic                    disturbed;
  logic                    stage_clk;
  logic                    visible_clk;
  logic [STATUS_WIDTH-1:0] stage;
  logic [STATUS_WIDTH-1:0] visible;

  assign take = request && acknowledge_seen;
  assign publish = staged && !request && !acknowledge_seen && !disturbed && !core_reset_at_apb;

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
      staged <= 1'b0;
      disturbed <= 1'b0;
    end else begin
      request <= !acknowledge_seen;
      if (take) begin
        staged <= 1'b1;
        disturbed <= core_reset_at_apb;
      end else if (!request && !acknowledge_seen) begin
        staged <= 1'b0;
        disturbed <= 1'b0;
      end else begin
        disturbed <= disturbed | core_reset_at_apb;
      end
    end
  end

  sdm_clock_gate stage_gate (
    .clk        (pclk),
    .enable     (take | prst),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (prst) begin
      stage <= '0;
    end else begin
      stage <= held;
    end
  end

  sdm_clock_gate visible_gate (
    .clk        (pclk),
    .enable     (publish | prst),
    .test_enable(scan_en),
    .gated_clk  (visible_clk)
  );

  always_ff @(posedge visible_clk) begin
    if (prst) begin
      visible <= '0;
    end else begin
      visible <= stage;
    end
  end

  assign underrun_count = visible[0 +: COUNT_WIDTH];
  assign overrun_count = visible[COUNT_WIDTH +: COUNT_WIDTH];
  assign resync_count = visible[2*COUNT_WIDTH +: COUNT_WIDTH];

endmodule
