module sdm_modulator
  import sdm_coefficients_pkg::*;
#(
  parameter int SAMPLE_WIDTH = 17
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [4*SAMPLE_WIDTH-1:0] in_samples,
  output logic [3:0]                out_bits,
  output logic                      out_valid
);

  localparam logic [3:0] START_DECISIONS = 4'b0000;

  // loop constants

  function automatic longint binomial(input int n, input int r);
    longint result;
    longint top;
    longint count;
    result = 0;
    top = longint'(n);
    count = longint'(r);
    if (count >= 0 && count <= top) begin
      result = 1;
      for (longint i = 0; i < count; i++) begin
        result = result * (top - i) / (i + 1);
      end
    end
    return result;
  endfunction

  function automatic longint feedback(input int k);
    longint result;
    case (k)
      1:       result = LOOP_FEEDBACK * LOOP_A1;
      2:       result = LOOP_FEEDBACK * LOOP_A2;
      3:       result = LOOP_FEEDBACK * LOOP_A3;
      default: result = LOOP_FEEDBACK * LOOP_A4;
    endcase
    return result;
  endfunction

  // integrator k after m free steps from one feedback pulse
  function automatic longint stepped_feedback(input int m, input int k);
    longint result;
    result = 0;
    for (int i = 1; i <= k; i++) begin
      result = result + binomial(m, k - i) * feedback(i);
    end
    return result;
  endfunction

  // integrator k at the end of a clock, from the four decisions of that clock
  function automatic longint decision_feedback(input int k, input logic [3:0] decisions);
    longint result;
    result = 0;
    for (int j = 0; j < 4; j++) begin
      if (decisions[j]) begin
        result = result + stepped_feedback(3 - j, k);
      end else begin
        result = result - stepped_feedback(3 - j, k);
      end
    end
    return result;
  endfunction

  // held coordinates: x1, x2, 2 x3 - 3 x2 and 2 x4 - 6 x3 + 7 x2, in which four steps of the
  // integrator chain leave one add of the next lower coordinate per coordinate
  function automatic longint basis(input int k, input int m);
    longint result;
    result = 0;
    case (k)
      1: result = (m == 1) ? 1 : 0;
      2: result = (m == 2) ? 1 : 0;
      3: begin
        case (m)
          2:       result = -3;
          3:       result = 2;
          default: result = 0;
        endcase
      end
      default: begin
        case (m)
          2:       result = 7;
          3:       result = -6;
          4:       result = 2;
          default: result = 0;
        endcase
      end
    endcase
    return result;
  endfunction

  // four steps in held coordinates
  function automatic longint step(input int k, input int m);
    longint result;
    result = 0;
    if (k == m) begin
      result = 1;
    end else if (k == m + 1) begin
      result = (k == 3) ? 8 : 4;
    end
    return result;
  endfunction

  // twice the free quantizer input of sample j in held coordinates
  function automatic longint weight(input int j, input int k);
    longint result;
    result = 0;
    case (k)
      1: result = (j == 3) ? 2 : 0;
      2: begin
        case (j)
          0:       result = 2;
          1:       result = 5;
          2:       result = 10;
          default: result = 17;
        endcase
      end
      3:       result = 3 + longint'(j);
      default: result = 1;
    endcase
    return result;
  endfunction

  function automatic longint base_step(input int j, input int k);
    longint result;
    result = 0;
    for (int m = 1; m <= 4; m++) begin
      result = result + weight(j, m) * step(m, k);
    end
    return result;
  endfunction

  function automatic longint held_feedback(input int k, input logic [3:0] decisions);
    longint result;
    result = 0;
    for (int m = 1; m <= 4; m++) begin
      result = result + basis(k, m) * decision_feedback(m, decisions);
    end
    return result;
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int state_width(input int m);
    int result;
    case (m)
      1:       result = LOOP_X1_WIDTH;
      2:       result = LOOP_X2_WIDTH;
      3:       result = LOOP_X3_WIDTH;
      default: result = LOOP_X4_WIDTH;
    endcase
    return result;
  endfunction

  function automatic longint held_bound(input int k);
    longint result;
    longint extra;
    result = 0;
    for (int m = 1; m <= 4; m++) begin
      result = result + magnitude(basis(k, m)) * (64'sd1 <<< (state_width(m) - 1));
    end
    extra = 0;
    for (int d = 0; d < 16; d++) begin
      if (magnitude(held_feedback(k, 4'(d))) > extra) begin
        extra = magnitude(held_feedback(k, 4'(d)));
      end
    end
    return result + extra;
  endfunction

  function automatic int widest(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int signed_width(input longint bound);
    int result;
    result = 1;
    while ((64'sd1 <<< (result - 1)) < bound + 1) begin
      result = result + 1;
    end
    return result;
  endfunction

  // table entries

  function automatic longint held_offset(input int j, input logic [3:0] decisions);
    longint result;
    result = 0;
    for (int k = 1; k <= 4; k++) begin
      result = result - weight(j, k) * held_feedback(k, decisions);
    end
    return result;
  endfunction

  function automatic longint history_offset(input int j, input int history);
    longint result;
    result = 0;
    for (int i = 0; i < j; i++) begin
      if (history[i]) begin
        result = result - 2 * stepped_feedback(j - 1 - i, 4);
      end else begin
        result = result + 2 * stepped_feedback(j - 1 - i, 4);
      end
    end
    return result;
  endfunction

  function automatic longint update_offset(input int k, input logic [3:0] decisions);
    longint result;
    result = 0;
    for (int m = 1; m <= 4; m++) begin
      result = result - step(k, m) * held_feedback(m, decisions);
    end
    return result;
  endfunction

  function automatic longint base_update_offset(input int j, input logic [3:0] decisions);
    longint result;
    result = 0;
    for (int k = 1; k <= 4; k++) begin
      result = result + weight(j, k) * update_offset(k, decisions);
    end
    return result;
  endfunction

  function automatic longint start_base(input int j);
    longint result;
    result = 0;
    for (int k = 1; k <= 4; k++) begin
      result = result + weight(j, k) * held_feedback(k, START_DECISIONS);
    end
    return result;
  endfunction

  function automatic logic base_bit(input int j, input int k, input int bit_index);
    return ((base_step(j, k) >>> bit_index) & 64'sd1) != 0;
  endfunction

  // operands of the base update, one for every set bit of base_step(j, k)
  function automatic int base_operands(input int j, input int k, input int bit_index);
    int result;
    result = 0;
    for (int m = 1; m <= 4; m++) begin
      for (int b = 0; b < 8; b++) begin
        if ((m < k || (m == k && b < bit_index)) && base_bit(j, m, b)) begin
          result = result + 1;
        end
      end
    end
    return result;
  endfunction

  localparam int WIDTH_1 = signed_width(held_bound(1));
  localparam int WIDTH_2 = signed_width(held_bound(2));
  localparam int WIDTH_3 = signed_width(held_bound(3));
  localparam int WIDTH_4 = signed_width(held_bound(4));
  localparam int BASE_WIDTH = LOOP_X4_WIDTH + 1;
  localparam int TABLE_WIDTH = widest(widest(WIDTH_1, WIDTH_2), widest(widest(WIDTH_3, WIDTH_4), BASE_WIDTH));

  // entry of a decision table picked by the one-hot decision register
  function automatic logic [TABLE_WIDTH-1:0] lookup(input logic [15:0][TABLE_WIDTH-1:0] entries,
                                                    input logic [15:0] select);
    logic [TABLE_WIDTH-1:0] result;
    result = '0;
    for (int e = 0; e < 16; e++) begin
      result = result | (entries[e] & {TABLE_WIDTH{select[e]}});
    end
    return result;
  endfunction

  // input register and start

  logic [4*SAMPLE_WIDTH-1:0] samples;
  logic                      input_run;
  logic                      gained_run;
  logic                      loop_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      samples <= '0;
      input_run <= 1'b0;
      gained_run <= 1'b0;
      loop_run <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      samples <= in_samples;
      input_run <= input_run | start;
      gained_run <= input_run;
      loop_run <= gained_run;
      out_valid <= loop_run;
    end
  end

  // input terms

  logic [WIDTH_1-1:0]    held_term_1;
  logic [WIDTH_2-1:0]    held_term_2;
  logic [WIDTH_3-1:0]    held_term_3;
  logic [WIDTH_4-1:0]    held_term_4;
  logic [BASE_WIDTH-1:0] base_term_0;
  logic [BASE_WIDTH-1:0] base_term_1;
  logic [BASE_WIDTH-1:0] base_term_2;
  logic [BASE_WIDTH-1:0] base_term_3;

  sdm_modulator_input #(
    .SAMPLE_WIDTH(SAMPLE_WIDTH),
    .HELD_WIDTH_1(WIDTH_1),
    .HELD_WIDTH_2(WIDTH_2),
    .HELD_WIDTH_3(WIDTH_3),
    .HELD_WIDTH_4(WIDTH_4),
    .BASE_WIDTH  (BASE_WIDTH)
  ) input_stage (
    .clk        (clk),
    .rst        (rst),
    .samples    (samples),
    .held_term_1(held_term_1),
    .held_term_2(held_term_2),
    .held_term_3(held_term_3),
    .held_term_4(held_term_4),
    .base_term_0(base_term_0),
    .base_term_1(base_term_1),
    .base_term_2(base_term_2),
    .base_term_3(base_term_3)
  );

  // The held registers contain the loop state in held coordinates plus the feedback of the
  // four decisions in the decision register, so a decision reaches the next state only through
  // tables indexed by that register. The base registers contain twice the quantizer inputs that
  // the held state gives for the four samples, in carry-save form, one clock ahead.
  // The decisions are also kept one-hot, so that each table bit is an OR of register outputs
  // rather than a function decoded after them.

  logic signed [WIDTH_1-1:0] held_1;
  logic signed [WIDTH_2-1:0] held_2;
  logic signed [WIDTH_3-1:0] held_3;
  logic signed [WIDTH_4-1:0] held_4;
  logic [BASE_WIDTH-1:0]     base_sum [4];
  logic [BASE_WIDTH-1:0]     base_carry [4];
  logic [3:0]                decision;
  logic [15:0]               decision_select;

  // decision tables
  // A speculation entry holds the held state's decision offset and the history offset of the
  // earlier samples together, so each speculative sign needs one carry-save row.

  logic [15:0][TABLE_WIDTH-1:0] speculation_table [4][8];
  logic [15:0][TABLE_WIDTH-1:0] base_table [4];
  logic [15:0][TABLE_WIDTH-1:0] update_table [1:4];

  for (genvar e = 0; e < 16; e++) begin : tables
    for (genvar j = 0; j < 4; j++) begin : sample
      for (genvar h = 0; h < 8; h++) begin : history
        assign speculation_table[j][h][e] = TABLE_WIDTH'(held_offset(j, 4'(e)) + history_offset(j, h));
      end
      assign base_table[j][e] = TABLE_WIDTH'(base_update_offset(j, 4'(e)));
    end
    for (genvar k = 1; k <= 4; k++) begin : coordinate
      assign update_table[k][e] = TABLE_WIDTH'(update_offset(k, 4'(e)));
    end
  end

  // speculative signs, one for every history of the earlier samples of the clock
  // The sums wrap at BASE_WIDTH bits. Only the true history is certain to fit, and the
  // signs of the other histories are discarded by the decision chain.

  logic [7:0] positive [4];

  for (genvar j = 0; j < 4; j++) begin : speculate
    for (genvar h = 0; h < 8; h++) begin : history
      if (h < (1 << j)) begin : used
        logic [BASE_WIDTH-1:0] offset;
        logic [BASE_WIDTH-1:0] history_sum;
        logic [BASE_WIDTH-1:0] history_carry;
        logic [BASE_WIDTH-1:0] quantizer;

        assign offset = BASE_WIDTH'(lookup(speculation_table[j][h], decision_select));

        sdm_carry_save_adder #(.WIDTH(BASE_WIDTH)) history_reduce (
          .first (base_sum[j]),
          .second(base_carry[j]),
          .third (offset),
          .sum   (history_sum),
          .carry (history_carry)
        );

        assign quantizer = history_sum + history_carry;
        assign positive[j][h] = ~quantizer[BASE_WIDTH-1];
      end else begin : unused
        assign positive[j][h] = 1'b0;
      end
    end
  end

  // decision chain

  logic       decision_0;
  logic       decision_1;
  logic       decision_2;
  logic       decision_3;
  logic [3:0] decision_next;

  assign decision_0 = positive[0][0];
  assign decision_1 = positive[1][{2'b00, decision_0}];
  assign decision_2 = positive[2][{1'b0, decision_1, decision_0}];
  assign decision_3 = positive[3][{decision_2, decision_1, decision_0}];
  assign decision_next = {decision_3, decision_2, decision_1, decision_0};

  logic [15:0] decision_select_next;

  for (genvar e = 0; e < 16; e++) begin : select
    assign decision_select_next[e] = decision_next == 4'(e);
  end

  // held state update

  logic [WIDTH_1-1:0] held_sum_1;
  logic [WIDTH_1-1:0] held_carry_1;
  logic [WIDTH_2-1:0] held_sum_2;
  logic [WIDTH_2-1:0] held_carry_2;
  logic [WIDTH_3-1:0] held_sum_3;
  logic [WIDTH_3-1:0] held_carry_3;
  logic [WIDTH_4-1:0] held_sum_4;
  logic [WIDTH_4-1:0] held_carry_4;

  sdm_carry_save_tree #(.WIDTH(WIDTH_1), .COUNT(3)) held_update_1 (
    .operands({WIDTH_1'(lookup(update_table[1], decision_select)), held_term_1, held_1}),
    .sum     (held_sum_1),
    .carry   (held_carry_1)
  );

  sdm_carry_save_tree #(.WIDTH(WIDTH_2), .COUNT(4)) held_update_2 (
    .operands({WIDTH_2'(lookup(update_table[2], decision_select)), held_term_2, WIDTH_2'(held_1) << 2, held_2}),
    .sum     (held_sum_2),
    .carry   (held_carry_2)
  );

  sdm_carry_save_tree #(.WIDTH(WIDTH_3), .COUNT(4)) held_update_3 (
    .operands({WIDTH_3'(lookup(update_table[3], decision_select)), held_term_3, WIDTH_3'(held_2) << 3, held_3}),
    .sum     (held_sum_3),
    .carry   (held_carry_3)
  );

  sdm_carry_save_tree #(.WIDTH(WIDTH_4), .COUNT(4)) held_update_4 (
    .operands({WIDTH_4'(lookup(update_table[4], decision_select)), held_term_4, WIDTH_4'(held_3) << 2, held_4}),
    .sum     (held_sum_4),
    .carry   (held_carry_4)
  );

  // base update from the held state before its update

  logic [BASE_WIDTH-1:0] wide [1:4];
  logic [BASE_WIDTH-1:0] base_term [4];
  logic [BASE_WIDTH-1:0] base_sum_next [4];
  logic [BASE_WIDTH-1:0] base_carry_next [4];

  assign wide[1] = BASE_WIDTH'(held_1);
  assign wide[2] = BASE_WIDTH'(held_2);
  assign wide[3] = BASE_WIDTH'(held_3);
  assign wide[4] = BASE_WIDTH'(held_4);
  assign base_term[0] = base_term_0;
  assign base_term[1] = base_term_1;
  assign base_term[2] = base_term_2;
  assign base_term[3] = base_term_3;

  for (genvar j = 0; j < 4; j++) begin : base_update
    localparam int COUNT = base_operands(j, 5, 0) + 2;

    logic [COUNT-1:0][BASE_WIDTH-1:0] operands;

    for (genvar k = 1; k <= 4; k++) begin : coordinate
      for (genvar b = 0; b < 8; b++) begin : shift
        if (base_bit(j, k, b)) begin : used
          assign operands[base_operands(j, k, b)] = wide[k] << b;
        end
      end
    end

    assign operands[COUNT-2] = base_term[j];
    assign operands[COUNT-1] = BASE_WIDTH'(lookup(base_table[j], decision_select));

    sdm_carry_save_tree #(.WIDTH(BASE_WIDTH), .COUNT(COUNT)) reduce (
      .operands(operands),
      .sum     (base_sum_next[j]),
      .carry   (base_carry_next[j])
    );
  end

  // The loop registers reload their start values until the first input terms arrive, so the
  // loop starts from a zero state with the first word.
  always_ff @(posedge clk) begin
    if (rst || !loop_run) begin
      held_1 <= WIDTH_1'(held_feedback(1, START_DECISIONS));
      held_2 <= WIDTH_2'(held_feedback(2, START_DECISIONS));
      held_3 <= WIDTH_3'(held_feedback(3, START_DECISIONS));
      held_4 <= WIDTH_4'(held_feedback(4, START_DECISIONS));
      for (int j = 0; j < 4; j++) begin
        base_sum[j] <= BASE_WIDTH'(start_base(j));
        base_carry[j] <= '0;
      end
      decision <= START_DECISIONS;
      decision_select <= 16'b1 << START_DECISIONS;
    end else begin
      held_1 <= held_sum_1 + held_carry_1;
      held_2 <= held_sum_2 + held_carry_2;
      held_3 <= held_sum_3 + held_carry_3;
      held_4 <= held_sum_4 + held_carry_4;
      for (int j = 0; j < 4; j++) begin
        base_sum[j] <= base_sum_next[j];
        base_carry[j] <= base_carry_next[j];
      end
      decision <= decision_next;
      decision_select <= decision_select_next;
    end
  end

  assign out_bits = decision;

endmodule
