module saimaa_sdm
  import sdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [3:0]  out_bits,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // scan chains
  // The tiles' chains come out on bits 0 to 31. The flow stitches the top's own chains to bits 32 to 35.
  logic [4*CARRIERS-1:0] tile_scan_out;

  assign scan_out = {4'b0000, tile_scan_out};

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic core_rst;
  logic apb_rst;
  logic core_reset_at_apb;
  logic apb_reset_at_core;

  sdm_reset_sync core_reset (
    .clk          (clk),
    .async_reset_n(rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n)
  );

  // the egress has its own synchronizer, so that out_valid falls as soon as rst_n does
  logic east_reset_n;

  sdm_reset_sync east_reset (
    .clk          (clk),
    .async_reset_n(rst_n),
    .test_mode    (test_mode),
    .reset_n      (east_reset_n)
  );

  sdm_reset_sync apb_reset (
    .clk          (pclk),
    .async_reset_n(presetn),
    .test_mode    (test_mode),
    .reset_n      (apb_reset_n)
  );

  assign core_rst = !core_reset_n;
  assign apb_rst = !apb_reset_n;

  sdm_sync #(
    .RESET_VALUE(1'b1)
  ) core_reset_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d  (core_rst),
    .q  (core_reset_at_apb)
  );

  sdm_sync #(
    .RESET_VALUE(1'b1)
  ) apb_reset_sync (
    .clk(clk),
    .rst(core_rst),
    .d  (apb_rst),
    .q  (apb_reset_at_core)
  );

  // spine reset registers, one for each tile
  logic [CARRIERS-1:0] tile_reset_n;
  logic                east_rst;

  always_ff @(posedge clk) begin
    tile_reset_n <= {CARRIERS{core_reset_n}};
  end

  assign east_rst = !east_reset_n;

  // APB registers and crossings
  logic                            commit;
  logic                            commit_waiting;
  logic [CARRIERS-1:0]             program_enable;
  logic [CARRIERS*32-1:0]          program_frequency;
  logic [CARRIERS*DELAY_WIDTH-1:0] program_delay;
  logic [COUNT_WIDTH-1:0]          underrun_count;
  logic [COUNT_WIDTH-1:0]          overrun_count;
  logic [COUNT_WIDTH-1:0]          resync_count;
  logic                            config_done;
  logic                            capture_window;
  logic [CARRIERS-1:0]             enable;
  logic [CARRIERS*32-1:0]          frequency;
  logic [CARRIERS*DELAY_WIDTH-1:0] delay;

  sdm_apb_regs registers (
    .pclk             (pclk),
    .rst              (apb_rst),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .commit           (commit),
    .commit_waiting   (commit_waiting),
    .program_enable   (program_enable),
    .program_frequency(program_frequency),
    .program_delay    (program_delay),
    .underrun_count   (underrun_count),
    .overrun_count    (overrun_count),
    .resync_count     (resync_count)
  );

  sdm_config_sync config_crossing (
    .scan_en          (scan_en),
    .pclk             (pclk),
    .prst             (apb_rst),
    .core_reset_at_apb(core_reset_at_apb),
    .commit           (commit),
    .commit_waiting   (commit_waiting),
    .program_enable   (program_enable),
    .program_frequency(program_frequency),
    .program_delay    (program_delay),
    .clk              (clk),
    .rst              (core_rst),
    .apb_reset_at_core(apb_reset_at_core),
    .capture_window   (capture_window),
    .config_done      (config_done),
    .enable           (enable),
    .frequency        (frequency),
    .delay            (delay)
  );

  logic [CARRIERS-1:0] underrun_events;
  logic                overrun_event;
  logic                resync_event;

  sdm_status_sync status_crossing (
    .scan_en          (scan_en),
    .clk              (clk),
    .rst              (core_rst),
    .underrun_events  (underrun_events),
    .overrun_event    (overrun_event),
    .resync_event     (resync_event),
    .pclk             (pclk),
    .prst             (apb_rst),
    .core_reset_at_apb(core_reset_at_apb),
    .underrun_count   (underrun_count),
    .overrun_count    (overrun_count),
    .resync_count     (resync_count)
  );

  // frame timer and ingress
  logic       frame_start;
  logic       running;
  logic [3:0] phase;
  logic       prepare;
  logic       slot;
  logic       after_slot;
  logic       frequency_load;
  logic       control_load;
  logic       sample_strobe;
  logic       config_strobe;
  logic       modulator_start;

  sdm_frame_timer frame_timer (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .start          (frame_start),
    .running        (running),
    .phase          (phase),
    .prepare        (prepare),
    .slot           (slot),
    .after_slot     (after_slot),
    .frequency_load (frequency_load),
    .control_load   (control_load),
    .sample_strobe  (sample_strobe),
    .config_strobe  (config_strobe),
    .capture_window (capture_window),
    .modulator_start(modulator_start)
  );

  logic [CARRIERS-1:0]     room;
  logic [CARRIERS-1:0]     room_now;
  logic [CARRIERS-1:0]     underrun;
  logic [CARRIERS-1:0]     take;
  logic [31:0]             ingress_data;
  logic                    restart;
  logic                    slot_active;
  logic                    realigned;
  logic [NUMBER_WIDTH-1:0] upcoming_slot;
  logic                    upcoming_slot_big;

  // in_ready falls with rst_n, without waiting for an edge
  logic ingress_ready;

  assign in_ready = ingress_ready & core_reset_n;

  sdm_ingress ingress (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_tag           (in_tag),
    .in_data          (in_data),
    .in_ready         (ingress_ready),
    .config_done      (config_done),
    .running          (running),
    .phase            (phase),
    .prepare          (prepare),
    .slot             (slot),
    .room             (room),
    .room_now         (room_now),
    .underrun         (underrun),
    .take             (take),
    .ingress_data     (ingress_data),
    .frame_start      (frame_start),
    .restart          (restart),
    .slot_active      (slot_active),
    .realigned        (realigned),
    .upcoming_slot    (upcoming_slot),
    .upcoming_slot_big(upcoming_slot_big),
    .overrun_event    (overrun_event),
    .resync_event     (resync_event),
    .underrun_events  (underrun_events)
  );

  // delay buffers, SRAMs, feeders and tiles
  logic [CARRIERS*4*TILE_WIDTH-1:0] tile_out;

  for (genvar c = 0; c < CARRIERS; c++) begin : carrier
    logic        stored;
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wd;
    logic [31:0] sram_rd;
    logic        feed_valid;
    logic        feed_config;
    logic [31:0] feed_data;

    sdm_delay_buffer buffer (
      .clk              (clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .prepare          (prepare),
      .read             (slot & slot_active),
      .after_slot       (after_slot),
      .take             (take[c]),
      .restart          (restart),
      .realigned        (realigned),
      .upcoming_slot    (upcoming_slot),
      .upcoming_slot_big(upcoming_slot_big),
      .delay            (delay[c*DELAY_WIDTH +: DELAY_WIDTH]),
      .ingress_data     (ingress_data),
      .room             (room[c]),
      .room_now         (room_now[c]),
      .underrun         (underrun[c]),
      .stored           (stored),
      .sram_ce          (sram_ce),
      .sram_we          (sram_we),
      .sram_addr        (sram_addr),
      .sram_wd          (sram_wd)
    );

    sdm_sram_256x32 sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce_in  (sram_ce),
      .we_in  (sram_we),
      .addr_in(sram_addr),
      .wd_in  (sram_wd),
      .rd_out (sram_rd)
    );

    sdm_feeder feeder (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .sample_load   (after_slot),
      .frequency_load(frequency_load),
      .control_load  (control_load),
      .sample_strobe (sample_strobe),
      .config_strobe (config_strobe),
      .stored        (stored),
      .read_data     (sram_rd),
      .frequency     (frequency[c*32 +: 32]),
      .enable        (enable[c]),
      .feed_valid    (feed_valid),
      .feed_config   (feed_config),
      .feed_data     (feed_data)
    );

    sdm_tile tile (
      .clk        (clk),
      .rst_n      (tile_reset_n[c]),
      .feed_valid (feed_valid),
      .feed_config(feed_config),
      .feed_data  (feed_data),
      .tile_out   (tile_out[c*4*TILE_WIDTH +: 4*TILE_WIDTH]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*c +: 4]),
      .scan_out   (tile_scan_out[4*c +: 4])
    );
  end

  // carrier sum: tile 2j north and 2j+1 south in column j
  localparam int TILE_BUS = 4 * TILE_WIDTH;
  localparam int COLUMN_BUS = 4 * COLUMN_WIDTH;

  logic [COLUMNS*COLUMN_BUS-1:0] columns;
  logic [4*SUM_WIDTH-1:0]        modulator_samples;

  for (genvar j = 0; j < COLUMNS; j++) begin : column
    sdm_column_sum column_sum (
      .clk   (clk),
      .rst   (core_rst),
      .north (tile_out[(2*j)*TILE_BUS +: TILE_BUS]),
      .south (tile_out[(2*j+1)*TILE_BUS +: TILE_BUS]),
      .column(columns[j*COLUMN_BUS +: COLUMN_BUS])
    );
  end

  sdm_sum_tree sum_tree (
    .clk    (clk),
    .rst    (east_rst),
    .columns(columns),
    .samples(modulator_samples)
  );

  // modulator start, carried east
  logic [START_STAGES-1:0] start_pipe;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[START_STAGES-2:0], modulator_start};
    end
  end

  // modulator and egress
  logic [3:0] decisions;
  logic       decisions_valid;

  sdm_modulator modulator (
    .clk       (clk),
    .rst       (east_rst),
    .start     (start_pipe[START_STAGES-1]),
    .in_samples(modulator_samples),
    .out_bits  (decisions),
    .out_valid (decisions_valid)
  );

  sdm_egress egress (
    .clk            (clk),
    .rst            (east_rst),
    .reset_n        (east_reset_n),
    .decisions      (decisions),
    .decisions_valid(decisions_valid),
    .out_bits       (out_bits),
    .out_valid      (out_valid)
  );

endmodule
