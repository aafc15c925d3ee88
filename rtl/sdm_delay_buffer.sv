module sdm_delay_buffer
  import sdm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    prepare,
  input  logic                    read,
  input  logic                    after_slot,
  input  logic                    take,
  input  logic                    restart,
  input  logic                    realigned,
  input  logic [NUMBER_WIDTH-1:0] upcoming_slot,
  input  logic                    upcoming_slot_big,
  input  logic [DELAY_WIDTH-1:0]  delay,
  input  logic [31:0]             ingress_data,
  output logic                    room,
  output logic                    room_now,
  output logic                    underrun,
  output logic                    stored,
  output logic                    sram_ce,
  output logic                    sram_we,
  output logic [7:0]              sram_addr,
  output logic [31:0]             sram_wd
);

  // words taken since the numbering started
  logic                    count_clk;
  logic [NUMBER_WIDTH-1:0] count;
  logic                    count_big;

  sdm_clock_gate count_gate (
    .clk        (clk),
    .enable     (take | restart | rst),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || restart) begin
      count <= '0;
      count_big <= 1'b0;
    end else begin
      count <= count + NUMBER_WIDTH'(1);
      count_big <= count_big || count == NUMBER_WIDTH'(255);
    end
  end

  // sample number that the next slot reads, from the delay of the clock before. The
  // register keeps the subtraction off the room decision. first_slot is the number of the first
  // slot after a realignment, from the same delay.
  logic [NUMBER_WIDTH-1:0] reach;
  logic                    reach_negative;
  logic [NUMBER_WIDTH-1:0] first_slot;
  logic                    first_slot_negative;

  always_ff @(posedge clk) begin
    if (rst) begin
      reach <= '0;
      reach_negative <= 1'b1;
      first_slot <= '0;
      first_slot_negative <= 1'b1;
    end else begin
      reach <= upcoming_slot - NUMBER_WIDTH'(delay);
      reach_negative <= !upcoming_slot_big && upcoming_slot[DELAY_WIDTH-1:0] < delay;
      first_slot <= NUMBER_WIDTH'(0) - NUMBER_WIDTH'(delay);
      first_slot_negative <= delay != '0;
    end
  end

  // room and hold for the next word: excess is its distance from the sample that the
  // next slot reads
  logic [NUMBER_WIDTH-1:0] excess;
  logic                    big_plus;
  logic                    room_plus;
  logic                    hold_now;
  logic                    hold_plus;
  logic                    hold;

  assign excess = count - reach;
  assign big_plus = count_big || count == NUMBER_WIDTH'(255);
  assign room_now = !count_big || $signed(excess) <= $signed(NUMBER_WIDTH'(256));
  assign room_plus = !big_plus || $signed(excess) <= $signed(NUMBER_WIDTH'(255));
  assign hold_now = count_big && excess == NUMBER_WIDTH'(256);
  assign hold_plus = big_plus && excess == NUMBER_WIDTH'(255);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
      hold <= 1'b0;
    end else begin
      room <= restart || (take ? room_plus : room_now);
      hold <= !restart && (take ? hold_plus : hold_now);
    end
  end

  // write address of the word in the ingress register
  logic       address_clk;
  logic [7:0] write_address;
  logic       write_pending;
  logic       hold_pending;

  sdm_clock_gate address_gate (
    .clk        (clk),
    .enable     (take | rst),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= count[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      hold_pending <= 1'b0;
    end else begin
      write_pending <= take && !hold;
      hold_pending <= take && hold;
    end
  end

  // hold register, written in the clock after the slot
  logic        hold_clk;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_write;

  sdm_clock_gate hold_gate (
    .clk        (clk),
    .enable     (hold_pending | rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_data <= '0;
    end else begin
      hold_data <= ingress_data;
    end
  end

  assign hold_write = after_slot && hold_valid;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      hold_valid <= 1'b0;
    end else if (hold_pending) begin
      hold_valid <= 1'b1;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  // sample number of the slot. After a realignment in phase 14 reach still holds the old
  // numbering, so the slot takes its number from first_slot, which holds the delay that reach
  // was computed with.
  logic                    slot_clk;
  logic [NUMBER_WIDTH-1:0] slot_number;
  logic                    slot_negative;

  sdm_clock_gate slot_gate (
    .clk        (clk),
    .enable     (prepare | rst),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_number <= '0;
      slot_negative <= 1'b1;
    end else if (realigned) begin
      slot_number <= first_slot;
      slot_negative <= first_slot_negative;
    end else begin
      slot_number <= reach;
      slot_negative <= reach_negative;
    end
  end

  // the slot's sample is in the SRAM when it lies among the last 256 words written
  // there. The held word is counted but not yet written.
  logic [NUMBER_WIDTH-1:0] age;
  logic                    present;

  assign age = count - slot_number - NUMBER_WIDTH'(hold_valid) - NUMBER_WIDTH'(1);
  assign present = !slot_negative && age < NUMBER_WIDTH'(256);
  assign underrun = read && !slot_negative && !present;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 1'b0;
    end else begin
      stored <= read && present;
    end
  end

  // SRAM port
  assign sram_ce = read | hold_write | write_pending;
  assign sram_we = hold_write | write_pending;
  assign sram_addr = read ? slot_number[7:0] : write_address;
  assign sram_wd = hold_write ? hold_data : ingress_data;

endmodule
