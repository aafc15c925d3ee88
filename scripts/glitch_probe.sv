`timescale 1ns/1ps

module glitch_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        feed_valid,
  input logic        feed_config,
  input logic [31:0] feed_data,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic [55:0] tile_out,
  input logic [3:0]  scan_out
);

  int file = 0;
  int clocks = 0;
  string path;
  string tile;

  // every tile gets a probe, and only the one named by +glitch_tile writes
  initial begin
    if ($value$plusargs("glitch_ports=%s", path) && $value$plusargs("glitch_tile=%s", tile) &&
        $sformatf("%m") == {tile, ".glitch_probe"}) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "glitch_probe: cannot open %s", path);
    end
  end

  always @(posedge clk) clocks <= clocks + 1;

  // ports after each rising edge has settled
  always @(negedge clk)
    if (file != 0)
      $fdisplay(file, "%0d %b%b%b %h %b %h %h %h", clocks, rst_n, feed_valid, feed_config, feed_data, scan_en,
                scan_in, tile_out, scan_out);

  final if (file != 0) $fclose(file);

endmodule

bind sdm_tile glitch_probe glitch_probe (.*);
