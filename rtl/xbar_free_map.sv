// Free row map of one data bank
module xbar_free_map
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic [1:0]                        free_valid,
  input  logic [1:0][ROW_ADDR_BITS-1:0]     free_row,

  input  logic                              alloc_take,
  output logic                              alloc_valid,
  output logic [ROW_ADDR_BITS-1:0]          alloc_row
);

  localparam int CREDIT_BITS = $clog2(ALLOC_DEPTH + 1);
  localparam int GROUPS = 16;
  localparam int GROUP_ROWS = BANK_ROWS / GROUPS;

  // Keep the lowest set bit of sixteen
  function automatic logic [15:0] lowest_bit(logic [15:0] bits);
    logic [15:0] below;

    below[0] = 1'b0;
    for (int i = 1; i < 16; i++)
      below[i] = below[i-1] | bits[i-1];
    return bits & ~below;
  endfunction

  // Number the set bit of a one-hot sixteen
  function automatic logic [3:0] encode(logic [15:0] one_hot);
    logic [3:0] index;

    index = '0;
    for (int i = 0; i < 16; i++)
      if (one_hot[i])
        index = index | 4'(i);
    return index;
  endfunction

  // 1 marks a free row, row 16g + i at map[g][i]
  logic [GROUPS-1:0][GROUP_ROWS-1:0] map;
  logic [CREDIT_BITS-1:0]            credit;

  // Find the lowest group with a free row, then the lowest row inside it
  logic [GROUPS-1:0]     group_free;
  logic [GROUPS-1:0]     first_group;
  logic [GROUP_ROWS-1:0] group_rows;
  logic [GROUP_ROWS-1:0] first_row;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_free[g] = map[g] != '0;
    first_group = lowest_bit(group_free);
    group_rows  = '0;
    for (int g = 0; g < GROUPS; g++)
      group_rows = group_rows | (map[g] & {GROUP_ROWS{first_group[g]}});
    first_row = lowest_bit(group_rows);
  end

  // Hand over a row while the top has room for it
  logic room;
  logic hand;

  assign room = credit != '0;
  assign hand = room && group_free != '0;

  // Decode each free into a group and a row select. Reset frees every row
  // through port 0, so the map flops need no reset term of their own.
  logic [1:0][GROUPS-1:0]     free_group;
  logic [1:0][GROUP_ROWS-1:0] free_bit;

  assign free_group[0] = !reset_n ? '1 : free_valid[0] ? GROUPS'(1) << free_row[0][7:4] : '0;
  assign free_bit[0]   = !reset_n ? '1 : GROUP_ROWS'(1) << free_row[0][3:0];
  assign free_group[1] = free_valid[1] ? GROUPS'(1) << free_row[1][7:4] : '0;
  assign free_bit[1]   = GROUP_ROWS'(1) << free_row[1][3:0];

  // Clear the row handed over, set the rows freed. Rows freed in this
  // cycle join the search in the next one.
  logic [GROUPS-1:0]                 clear_group;
  logic [GROUPS-1:0][GROUP_ROWS-1:0] next_map;

  assign clear_group = first_group & {GROUPS{room}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < GROUP_ROWS; i++)
        next_map[g][i] = (map[g][i] && !(clear_group[g] && first_row[i]))
                         || (free_group[0][g] && free_bit[0][i])
                         || (free_group[1][g] && free_bit[1][i]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit      <= CREDIT_BITS'(ALLOC_DEPTH);
      alloc_valid <= 1'b0;
    end else begin
      credit      <= credit - CREDIT_BITS'(hand) + CREDIT_BITS'(alloc_take);
      alloc_valid <= hand;
    end
  end

  always_ff @(posedge clk) begin
    map       <= next_map;
    alloc_row <= {encode(first_group), encode(first_row)};
  end

  // Checks, with a count of the rows that the top holds
  logic [CREDIT_BITS-1:0] held;

  always_ff @(posedge clk) begin
    if (!reset_n)
      held <= '0;
    else
      held <= held + CREDIT_BITS'(alloc_valid) - CREDIT_BITS'(alloc_take);
  end

  for (genvar f = 0; f < 2; f++) begin : free_check
    assert property (@(posedge clk) disable iff (!reset_n)
                     free_valid[f] |-> !map[free_row[f][7:4]][free_row[f][3:0]])
      else $error("row freed twice");
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   !(free_valid == 2'b11 && free_row[0] == free_row[1]))
    else $error("one row freed on both ports");
  assert property (@(posedge clk) disable iff (!reset_n) alloc_take |-> held != '0)
    else $error("alloc_take without a row handed over");

endmodule
