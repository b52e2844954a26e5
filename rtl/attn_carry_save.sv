// Registered carry-save reduction of unsigned rows by levels of 3:2 compressors.
// Input rows hold INPUT_WIDTH bits. The range of bits that can be set is
// followed through the levels, and only those bits of the output rows are
// registered, which leaves no register holding a constant.
module attn_carry_save #(
  parameter int ROWS_IN = 16,
  parameter int ROWS_OUT = 2,
  parameter int INPUT_WIDTH = 37,
  parameter int WIDTH = 41
) (
  input  logic                           clk,
  input  logic                           enable,
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  in_rows,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] out_rows
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS_OUT) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int smallest(int first, int second, int third);
    int value;
    value = (first < second) ? first : second;
    return (value < third) ? value : third;
  endfunction

  function automatic int largest(int first, int second, int third);
    int value;
    value = (first > second) ? first : second;
    return (value > third) ? value : third;
  endfunction

  function automatic int middle(int first, int second, int third);
    return first + second + third - smallest(first, second, third) - largest(first, second, third);
  endfunction

  // A sum row can be set wherever one of its three inputs can, a carry row
  // only where two of them can, one place up.
  function automatic int live_low(int level, int row);
    int groups;
    int first;
    int second;
    int third;
    if (level == 0) begin
      return 0;
    end
    groups = rows_after(level - 1) / 3;
    if (row >= 2 * groups) begin
      return live_low(level - 1, row + groups);
    end
    first = live_low(level - 1, 3 * (row / 2));
    second = live_low(level - 1, 3 * (row / 2) + 1);
    third = live_low(level - 1, 3 * (row / 2) + 2);
    if (row % 2 == 0) begin
      return smallest(first, second, third);
    end
    return middle(first, second, third) + 1;
  endfunction

  function automatic int live_high(int level, int row);
    int groups;
    int first;
    int second;
    int third;
    int high;
    if (level == 0) begin
      return INPUT_WIDTH;
    end
    groups = rows_after(level - 1) / 3;
    if (row >= 2 * groups) begin
      return live_high(level - 1, row + groups);
    end
    first = live_high(level - 1, 3 * (row / 2));
    second = live_high(level - 1, 3 * (row / 2) + 1);
    third = live_high(level - 1, 3 * (row / 2) + 2);
    if (row % 2 == 0) begin
      high = largest(first, second, third);
    end else begin
      high = middle(first, second, third) + 1;
    end
    return (high < WIDTH) ? high : WIDTH;
  endfunction

  localparam int LEVELS = level_count();
  localparam int ROWS_LAST = rows_after(LEVELS);

  // Compress

  // Every row is unsigned and the rows add up to less than 2^WIDTH. A carry
  // out of the top column is therefore always zero and is dropped.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      always_comb begin
        rows = in_rows;
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          rows[2 * group] = g_level[level - 1].rows[3 * group]
                          ^ g_level[level - 1].rows[3 * group + 1]
                          ^ g_level[level - 1].rows[3 * group + 2];
          rows[2 * group + 1] = {(g_level[level - 1].rows[3 * group][WIDTH-2:0]
                                  & g_level[level - 1].rows[3 * group + 1][WIDTH-2:0])
                               | (g_level[level - 1].rows[3 * group][WIDTH-2:0]
                                  & g_level[level - 1].rows[3 * group + 2][WIDTH-2:0])
                               | (g_level[level - 1].rows[3 * group + 1][WIDTH-2:0]
                                  & g_level[level - 1].rows[3 * group + 2][WIDTH-2:0]), 1'b0};
        end
        for (int spare = 3 * GROUPS; spare < ABOVE; spare++) begin
          rows[spare - GROUPS] = g_level[level - 1].rows[spare];
        end
      end
    end
  end

  // Register the live bits

  for (genvar row = 0; row < ROWS_OUT; row++) begin : g_row
    if (row < ROWS_LAST) begin : g_live
      localparam int LOW = live_low(LEVELS, row);
      localparam int HIGH = live_high(LEVELS, row);
      logic [HIGH-1:LOW] live;

      always_ff @(posedge clk) begin
        if (enable) begin
          live <= g_level[LEVELS].rows[row][HIGH-1:LOW];
        end
      end

      always_comb begin
        out_rows[row] = '0;
        out_rows[row][HIGH-1:LOW] = live;
      end
    end else begin : g_empty
      always_comb begin
        out_rows[row] = '0;
      end
    end
  end

endmodule
