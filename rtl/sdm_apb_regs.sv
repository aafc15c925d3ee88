module sdm_apb_regs
  import sdm_pkg::*;
(
  input  logic                            pclk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [11:0]                     apb_paddr,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,
  output logic                            commit,
  input  logic                            commit_waiting,
  output logic [CARRIERS-1:0]             program_enable,
  output logic [CARRIERS*32-1:0]          program_frequency,
  output logic [CARRIERS*DELAY_WIDTH-1:0] program_delay,
  input  logic [COUNT_WIDTH-1:0]          underrun_count,
  input  logic [COUNT_WIDTH-1:0]          overrun_count,
  input  logic [COUNT_WIDTH-1:0]          resync_count
);

  localparam logic [31:0] IDENTIFICATION = 32'h53444D01;

  // decode
  logic       access;
  logic [9:0] word;
  logic       aligned;
  logic       id_hit;
  logic       control_hit;
  logic       enable_hit;
  logic       frequency_hit;
  logic       delay_hit;
  logic       underrun_hit;
  logic       overrun_hit;
  logic       resync_hit;
  logic       read_ok;
  logic       write_ok;
  logic       error;
  logic       write;

  assign access = apb_psel & apb_penable & !rst;
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign id_hit = word == 10'h000;
  assign control_hit = word == 10'h001;
  assign enable_hit = word == 10'h003;
  assign frequency_hit = word >= 10'h004 && word <= 10'h00B;
  assign delay_hit = word >= 10'h00C && word <= 10'h013;
  assign underrun_hit = word == 10'h014;
  assign overrun_hit = word == 10'h015;
  assign resync_hit = word == 10'h016;

  assign read_ok = aligned && (id_hit || control_hit || enable_hit || frequency_hit || delay_hit || underrun_hit || overrun_hit || resync_hit);
  assign write_ok = aligned && (control_hit || enable_hit || frequency_hit || delay_hit && apb_pwdata <= 32'(MAX_DELAY));
  assign error = apb_pwrite ? !write_ok : !read_ok;
  assign write = access && apb_pwrite && !error;

  assign apb_pready = !rst;
  assign apb_pslverr = access && error;
  assign commit = write && control_hit && apb_pwdata[0];

  // carrier of FREQ (words 4 to 11) and DELAY (words 12 to 19)
  logic [2:0] index;

  assign index = word[2:0] - 3'd4;

  // programmable registers
  logic enable_clk;

  sdm_clock_gate enable_gate (
    .clk        (pclk),
    .enable     (write && enable_hit || rst),
    .test_enable(scan_en),
    .gated_clk  (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      program_enable <= '0;
    end else begin
      program_enable <= apb_pwdata[CARRIERS-1:0];
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : carrier
    logic                   frequency_clk;
    logic                   delay_clk;
    logic [31:0]            frequency_value;
    logic [DELAY_WIDTH-1:0] delay_value;

    sdm_clock_gate frequency_gate (
      .clk        (pclk),
      .enable     (write && frequency_hit && index == 3'(c) || rst),
      .test_enable(scan_en),
      .gated_clk  (frequency_clk)
    );

    always_ff @(posedge frequency_clk) begin
      if (rst) begin
        frequency_value <= '0;
      end else begin
        frequency_value <= apb_pwdata;
      end
    end

    sdm_clock_gate delay_gate (
      .clk        (pclk),
      .enable     (write && delay_hit && index == 3'(c) || rst),
      .test_enable(scan_en),
      .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (rst) begin
        delay_value <= '0;
      end else begin
        delay_value <= apb_pwdata[DELAY_WIDTH-1:0];
      end
    end

    assign program_frequency[c*32 +: 32] = frequency_value;
    assign program_delay[c*DELAY_WIDTH +: DELAY_WIDTH] = delay_value;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (id_hit) begin
      read_value = IDENTIFICATION;
    end
    if (control_hit) begin
      read_value[0] = commit_waiting;
    end
    if (enable_hit) begin
      read_value[CARRIERS-1:0] = program_enable;
    end
    if (frequency_hit) begin
      read_value = program_frequency[index*32 +: 32];
    end
    if (delay_hit) begin
      read_value[DELAY_WIDTH-1:0] = program_delay[index*DELAY_WIDTH +: DELAY_WIDTH];
    end
    if (underrun_hit) begin
      read_value[COUNT_WIDTH-1:0] = underrun_count;
    end
    if (overrun_hit) begin
      read_value[COUNT_WIDTH-1:0] = overrun_count;
    end
    if (resync_hit) begin
      read_value[COUNT_WIDTH-1:0] = resync_count;
    end
  end

  assign apb_prdata = (access && !apb_pwrite && !error) ? read_value : '0;

endmodule
