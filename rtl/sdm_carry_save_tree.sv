module sdm_carry_save_tree #(
  parameter int WIDTH = 8,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // every level turns each group of three operands into two and passes the rest on,
  // so the operands with the highest indices enter the tree latest
  function automatic int level_count(input int level);
    int count;
    count = COUNT;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (level_count(depth) > 2) begin
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth();

  for (genvar l = 0; l <= DEPTH; l++) begin : level
    logic [WIDTH-1:0] values [level_count(l)];

    if (l == 0) begin : load
      for (genvar i = 0; i < COUNT; i++) begin : operand
        assign values[i] = operands[i];
      end
    end else begin : reduce
      localparam int PRESENT = level_count(l - 1);
      localparam int GROUPS = PRESENT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        sdm_carry_save_adder #(.WIDTH(WIDTH)) adder (
          .first (level[l-1].values[3*g]),
          .second(level[l-1].values[3*g+1]),
          .third (level[l-1].values[3*g+2]),
          .sum   (values[2*g]),
          .carry (values[2*g+1])
        );
      end

      for (genvar p = 3 * GROUPS; p < PRESENT; p++) begin : pass
        assign values[p-GROUPS] = level[l-1].values[p];
      end
    end
  end

  assign sum = level[DEPTH].values[0];

  if (level_count(DEPTH) > 1) begin : two_rows
    assign carry = level[DEPTH].values[1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
