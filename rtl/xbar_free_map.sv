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

  // Keep the first set bit of four
  function automatic logic [3:0] first_of_four(logic [3:0] bits);
    return bits & ~{bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  // Number the set bit of a one-hot four, from its upper three bits
  function automatic logic [1:0] two_bits(logic [3:1] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // 1 marks a free row, row 64a + 16b + 4c + d at map[a][b][c][d]
  logic [3:0][3:0][3:0][3:0] map;
  logic [CREDIT_BITS-1:0]    credit;

  // Find the lowest free row with a tree of four-way choices
  logic [3:0][3:0][3:0]      free_nibble;
  logic [3:0][3:0]           free_group;
  logic [3:0]                free_quarter;
  logic [3:0]                first_quarter;
  logic [3:0][3:0]           first_group;
  logic [3:0][3:0][3:0]      first_nibble;
  logic [3:0][3:0][3:0][3:0] first_row;
  logic [3:0][3:0][3:0][3:0] lowest;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          free_nibble[a][b][c] = map[a][b][c] != '0;
          first_row[a][b][c]   = first_of_four(map[a][b][c]);
        end
        free_group[a][b]   = free_nibble[a][b] != '0;
        first_nibble[a][b] = first_of_four(free_nibble[a][b]);
      end
      free_quarter[a] = free_group[a] != '0;
      first_group[a]  = first_of_four(free_group[a]);
    end
    first_quarter = first_of_four(free_quarter);

    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          lowest[a][b][c] = first_row[a][b][c]
                            & {4{first_quarter[a] && first_group[a][b] && first_nibble[a][b][c]}};
  end

  // Encode the row one level at a time, off the loop
  logic [ROW_ADDR_BITS-1:0] lowest_row;

  always_comb begin
    logic [3:0] group;
    logic [3:0] nibble;
    logic [3:0] row;

    group  = '0;
    nibble = '0;
    row    = '0;
    for (int a = 0; a < 4; a++) begin
      group = group | (first_group[a] & {4{first_quarter[a]}});
      for (int b = 0; b < 4; b++) begin
        nibble = nibble | (first_nibble[a][b] & {4{first_quarter[a] && first_group[a][b]}});
        for (int c = 0; c < 4; c++)
          row = row | lowest[a][b][c];
      end
    end
    lowest_row = {two_bits(first_quarter[3:1]), two_bits(group[3:1]), two_bits(nibble[3:1]),
                  two_bits(row[3:1])};
  end

  // Hand over a row while the top has room for it. The clear needs no test
  // for an empty map, since lowest is then all zero.
  logic room;
  logic hand;

  assign room = credit != '0;
  assign hand = room && free_quarter != '0;

  // Rows freed in this cycle join the search in the next one
  logic [3:0][3:0][3:0][3:0] next_map;

  always_comb begin
    next_map = map & ~({BANK_ROWS{room}} & lowest);
    for (int f = 0; f < 2; f++)
      if (free_valid[f])
        next_map[free_row[f][7:6]][free_row[f][5:4]][free_row[f][3:2]][free_row[f][1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map         <= '1;
      credit      <= CREDIT_BITS'(ALLOC_DEPTH);
      alloc_valid <= 1'b0;
    end else begin
      map         <= next_map;
      credit      <= credit - CREDIT_BITS'(hand) + CREDIT_BITS'(alloc_take);
      alloc_valid <= hand;
    end
  end

  always_ff @(posedge clk) begin
    alloc_row <= lowest_row;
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
                     free_valid[f] |-> !map[free_row[f][7:6]][free_row[f][5:4]][free_row[f][3:2]][free_row[f][1:0]])
      else $error("row freed twice");
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   !(free_valid == 2'b11 && free_row[0] == free_row[1]))
    else $error("one row freed on both ports");
  assert property (@(posedge clk) disable iff (!reset_n) alloc_take |-> held != '0)
    else $error("alloc_take without a row handed over");

endmodule
