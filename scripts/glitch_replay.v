`timescale 1ns/100fs

module glitch_replay;

  real period = 0.8889;
  real input_delay = 0.3;
  real sample_lead = 0.02;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg feed_valid = 1'b0;
  reg feed_config = 1'b0;
  reg [31:0] feed_data = 32'd0;
  reg scan_en = 1'b0;
  reg [3:0] scan_in = 4'd0;
  wire [55:0] tile_out;
  wire [3:0] scan_out;

  sdm_tile tile (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_config(feed_config),
    .feed_data(feed_data),
    .tile_out(tile_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus recorded after each rising edge of the top-level testbench
  integer ports;
  integer outputs;
  integer code;
  integer clock;
  integer recorded;
  integer first;
  integer last;
  integer window;
  integer settle;
  reg [2:0] controls;
  reg [31:0] data;
  reg enable;
  reg [3:0] scan;
  reg [55:0] bench_out;
  reg [3:0] bench_scan;
  reg [1023:0] path;
  reg [1023:0] delays;
  reg late;

  task wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  initial begin
    if (!$value$plusargs("ports=%s", path)) $fatal(1, "glitch_replay: no +ports");
    ports = $fopen(path, "r");
    if (ports == 0) $fatal(1, "glitch_replay: cannot open %0s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "glitch_replay: no +outputs");
    outputs = $fopen(path, "w");
    if (outputs == 0) $fatal(1, "glitch_replay: cannot open %0s", path);
    if (!$value$plusargs("first=%d", first)) $fatal(1, "glitch_replay: no +first");
    if (!$value$plusargs("clocks=%d", window)) $fatal(1, "glitch_replay: no +clocks");
    if (!$value$plusargs("settle=%d", settle)) settle = 16;
    if (first <= settle + 1 || window < 1) $fatal(1, "glitch_replay: window %0d + %0d too early or empty", first, window);
    last = first + window;

    // registers get their clock-to-output delay from the start, the timed SDF only shortly before the window
    if (!$value$plusargs("sdf=%s", path)) $fatal(1, "glitch_replay: no +sdf");
    $sdf_annotate(path, tile);
    late = $value$plusargs("late_sdf=%s", delays);

    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(2, tile);
      $dumpoff;
    end

    // rising edge k falls at (k - 1/2) periods, as in the top-level testbench
    for (clock = 1; clock <= last; clock = clock + 1) begin
      wait_until((clock - 0.5) * period);
      clk = 1'b1;
      if (clock == first) $display("WINDOW %0d %0d %.4f %.4f", first, last, $realtime, (last - 0.5) * period);

      wait_until((clock - 0.5) * period + input_delay);
      code = $fscanf(ports, "%d %b %h %b %h %h %h\n", recorded, controls, data, enable, scan, bench_out, bench_scan);
      if (code != 7 || recorded != clock)
        $fatal(1, "glitch_replay: stimulus line for clock %0d is missing or malformed", clock);
      {rst_n, feed_valid, feed_config} = controls;
      feed_data = data;
      scan_en = enable;
      scan_in = scan;

      wait_until(clock * period);
      clk = 1'b0;
      // the timed SDF goes in a quarter period after a falling edge, when no event is pending
      if (late && clock == first - settle) begin
        wait_until((clock + 0.25) * period);
        $sdf_annotate(delays, tile);
        $display("TIMED from clock %0d", clock + 1);
      end
      if (clock == first - 1) $dumpon;

      wait_until((clock + 0.5) * period - sample_lead);
      $fdisplay(outputs, "%0d %h %h %h %h", clock, tile_out, scan_out, bench_out, bench_scan);
    end

    wait_until((last + 0.25) * period);
    $dumpoff;
    $fclose(outputs);
    $display("REPLAY DONE %0d clocks", last);
    $finish;
  end

endmodule
