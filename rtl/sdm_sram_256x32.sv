module sdm_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // The SRAM's model charges every clock edge, enabled or not, so its clock runs only in the cycles
  // that read or write.
  logic memory_clk;

  sdm_clock_gate clock_gate (
    .clk        (clk),
    .enable     (ce_in),
    .test_enable(scan_en),
    .gated_clk  (memory_clk)
  );

  fakeram7_256x32 memory (
    .rd_out (rd_out),
    .addr_in(addr_in),
    .we_in  (we_in),
    .wd_in  (wd_in),
    .clk    (memory_clk),
    .ce_in  (ce_in)
  );

endmodule
