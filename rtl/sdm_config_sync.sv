module sdm_config_sync
  import sdm_pkg::*;
(
  input  logic                            scan_en,

  // APB side
  input  logic                            pclk,
  input  logic                            prst,
  input  logic                            core_reset_at_apb,
  input  logic                            commit,
  output logic                            commit_waiting,
  input  logic [CARRIERS-1:0]             program_enable,
  input  logic [CARRIERS*32-1:0]          program_frequency,
  input  logic [CARRIERS*DELAY_WIDTH-1:0] program_delay,

  // core side
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            apb_reset_at_core,
  input  logic                            capture_window,
  output logic                            config_done,
  output logic [CARRIERS-1:0]             enable,
  output logic [CARRIERS*32-1:0]          frequency,
  output logic [CARRIERS*DELAY_WIDTH-1:0] delay
);

  logic request;
  logic acknowledge;
  logic change;
  logic request_seen;
  logic acknowledge_seen;
  logic change_seen;

  sdm_sync request_sync (
    .clk(pclk),
    .rst(prst),
    .d  (request),
    .q  (request_seen)
  );

  sdm_sync acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  sdm_sync change_sync (
    .clk(clk),
    .rst(rst),
    .d  (change),
    .q  (change_seen)
  );

  // APB side: the committed copy is frozen while an exchange is in flight
  logic busy;
  logic raise;
  logic drop;
  logic load;
  logic pending;
  logic carrying;

  assign busy = request_seen | acknowledge;
  assign raise = request_seen && !acknowledge && !core_reset_at_apb;
  assign drop = acknowledge && !(request_seen && !core_reset_at_apb);
  assign load = (commit || pending) && !busy;

  always_ff @(posedge pclk) begin
    if (prst) begin
      acknowledge <= 1'b0;
      pending <= 1'b0;
      change <= 1'b0;
      carrying <= 1'b0;
    end else begin
      acknowledge <= request_seen && !core_reset_at_apb;
      pending <= (commit || pending) && busy;
      if (load) begin
        change <= 1'b1;
      end else if (raise) begin
        change <= 1'b0;
      end else if (drop && core_reset_at_apb) begin
        change <= change | carrying;
      end
      if (raise) begin
        carrying <= change;
      end else if (drop) begin
        carrying <= 1'b0;
      end
    end
  end

  assign commit_waiting = pending | change | carrying;

  // a commit that meets an exchange keeps the values of its own write until it is loaded
  logic                            pending_clk;
  logic [CARRIERS-1:0]             pending_enable;
  logic [CARRIERS*32-1:0]          pending_frequency;
  logic [CARRIERS*DELAY_WIDTH-1:0] pending_delay;

  sdm_clock_gate pending_gate (
    .clk        (pclk),
    .enable     (commit & busy),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_enable <= program_enable;
    pending_frequency <= program_frequency;
    pending_delay <= program_delay;
  end

  // an APB reset clears the copy only once the acknowledge is low, one clock after it
  // falls, so a core that still sees the acknowledge never captures a changing copy.
  logic                            copy_clk;
  logic [CARRIERS-1:0]             copy_enable;
  logic [CARRIERS*32-1:0]          copy_frequency;
  logic [CARRIERS*DELAY_WIDTH-1:0] copy_delay;

  sdm_clock_gate copy_gate (
    .clk        (pclk),
    .enable     (load | prst),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (prst && !acknowledge) begin
      copy_enable <= '0;
      copy_frequency <= '0;
      copy_delay <= '0;
    end else if (load && commit) begin
      copy_enable <= program_enable;
      copy_frequency <= program_frequency;
      copy_delay <= program_delay;
    end else if (load) begin
      copy_enable <= pending_enable;
      copy_frequency <= pending_frequency;
      copy_delay <= pending_delay;
    end
  end

  // core side: request after reset and on a flagged commit, only with the acknowledge low
  // the capture waits for the window (phase 14, or any clock before the frame timer starts),
  // so a configuration always takes effect at the same point of the frame.
  logic needed;
  logic capture;

  assign capture = request && acknowledge_seen && !apb_reset_at_core && capture_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      needed <= 1'b1;
    end else begin
      if (apb_reset_at_core) begin
        request <= 1'b0;
      end else if (request) begin
        request <= !capture;
      end else begin
        request <= !acknowledge_seen && (needed || change_seen);
      end
      if (capture) begin
        needed <= 1'b0;
      end
    end
  end

  assign config_done = !needed;

  logic config_clk;

  sdm_clock_gate config_gate (
    .clk        (clk),
    .enable     (capture | rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      enable <= '0;
      frequency <= '0;
      delay <= '0;
    end else begin
      enable <= copy_enable;
      frequency <= copy_frequency;
      delay <= copy_delay;
    end
  end

endmodule
