// The model in tb/models latches the enable by a nonblocking assignment. Under Verilator the SRAMs'
// gated clocks then sample the address after it has moved on, and the workload fails at clock 85, so
// the kit's clock gate is modelled here as its Liberty states it.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
