// Correlator carry-save tree

module iqa_corr_tree #(
  parameter int COUNT = 33
) (
  input  logic [COUNT-1:0][43:0] rows,
  output logic [43:0]            sum,
  output logic [43:0]            carry
);

  // Count the rows left after each level
  function automatic int rows_after(input int levels);
    int remaining;
    remaining = COUNT;
    for (int level = 0; level < levels; level++) begin
      if (remaining > 2) begin
        remaining = remaining - remaining / 3;
      end
    end
    return remaining;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Compress three rows to two at every level
  // Keep every level in its own wires and out of functions, because a
  // simulator such as Verilator copies a row set passed by value on every
  // evaluation. Rows left over from the grouping move down unchanged.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int WIDTH = rows_after(level);

    logic [43:0] row [WIDTH];

    if (level == 0) begin : g_load
      for (genvar r = 0; r < WIDTH; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [43:0] a;
        logic [43:0] b;
        logic [43:0] c;

        assign a            = g_level[level-1].row[3*g];
        assign b            = g_level[level-1].row[3*g + 1];
        assign c            = g_level[level-1].row[3*g + 2];
        assign row[2*g]     = a ^ b ^ c;
        assign row[2*g + 1] = ((a & b) | (c & (a | b))) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign row[r - GROUPS] = g_level[level-1].row[r];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
