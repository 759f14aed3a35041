// Queueing partition
module xbar_queue
  import xbar_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [QUEUE_CHAINS-1:0]                  scan_in,
  output logic [QUEUE_CHAINS-1:0]                  scan_out,

  input  logic [DESC_LANES-1:0]                    desc_valid,
  input  logic [DESC_LANES-1:0][CELL_BITS-1:0]     desc_cell,
  input  logic [DESC_LANES-1:0][FANOUT_BITS-1:0]   desc_fanout,
  output logic [DESC_LANES-1:0]                    desc_credit,

  output logic [NUM_BANKS-1:0]                     alloc_valid,
  output logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0]  alloc_row,
  input  logic [NUM_BANKS-1:0]                     alloc_take,
  output logic                                     alloc_prefer,

  output logic [NUM_QUEUES-1:0]                    head_valid,
  output logic [NUM_QUEUES-1:0][CELL_BITS-1:0]     head_cell,
  input  logic [NUM_QUEUES-1:0]                    pop_valid,

  input  logic [NUM_BANKS-1:0]                     rel_valid,
  input  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0]  rel_row,
  input  logic [NUM_BANKS-1:0]                     rel_multi,
  input  logic [NUM_BANKS-1:0][COPY_BITS-1:0]      rel_copies,

  input  logic                                     cfg_valid,
  input  logic                                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                 cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]                 cfg_wdata,
  output logic                                     cfg_rvalid,
  output logic [CFG_DATA_BITS-1:0]                 cfg_rdata
);

  if (NUM_BANKS < 4 || NUM_BANKS > 6 || BANK_ROWS != 256 || POINTER_BANKS != 4
      || COUNT_MACROS != 2 || DESC_LANES != 2) begin : size_check
    $error("xbar_queue supports 4 to 6 banks of 256 rows, 4 pointer banks and 2 count macros");
  end

  // Sample the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis, so scan_in has no load in
  // the RTL and scan_out is tied low
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Register the pins
  logic [NUM_QUEUES-1:0]                   pop_q;
  logic [NUM_BANKS-1:0]                    rel_valid_q;
  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] rel_row_q;
  logic [NUM_BANKS-1:0]                    rel_multi_q;
  logic [NUM_BANKS-1:0][COPY_BITS-1:0]     rel_copies_q;
  logic [NUM_BANKS-1:0]                    alloc_take_q;
  logic                                    cfg_valid_q;
  logic                                    cfg_write_q;
  logic [CFG_ADDR_BITS-1:0]                cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]                cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_q        <= '0;
      rel_valid_q  <= '0;
      alloc_take_q <= '0;
      cfg_valid_q  <= 1'b0;
    end else begin
      pop_q        <= pop_valid;
      rel_valid_q  <= rel_valid;
      alloc_take_q <= alloc_take;
      cfg_valid_q  <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_row_q    <= rel_row;
    rel_multi_q  <= rel_multi;
    rel_copies_q <= rel_copies;
    cfg_write_q  <= cfg_write;
    cfg_addr_q   <= cfg_addr;
    cfg_wdata_q  <= cfg_wdata;
  end

  // Root
  localparam int TAG_BITS = $clog2(DESC_CREDITS);

  logic [DESC_LANES-1:0]                    init_valid;
  logic [DESC_LANES-1:0][CELL_BITS-1:0]     init_cell;
  logic [DESC_LANES-1:0][TAG_BITS-1:0]      init_tag;
  logic [DESC_CREDITS-1:0][CELL_BITS-1:0]   slot_cell;
  logic [DESC_CREDITS-1:0][FANOUT_BITS-1:0] slot_fanout;
  logic [COUNT_MACROS-1:0]                  init_idle;
  logic [COUNT_MACROS-1:0]                  written_valid;
  logic [COUNT_MACROS-1:0][TAG_BITS-1:0]    written_tag;
  logic [COUNT_MACROS-1:0][CELL_BITS-2:0]   written_index;
  logic [1:0]                               node_accept;
  logic [1:0]                               node_copy_valid;
  logic [1:0][CELL_BITS-1:0]                node_copy_cell;
  logic [1:0][3:0]                          node_copy_residue;
  logic [1:0]                               node_copy_multi;

  xbar_queue_root #(
    .TAG_BITS (TAG_BITS)
  ) u_root (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_cell     (desc_cell),
    .desc_fanout   (desc_fanout),
    .desc_credit   (desc_credit),
    .init_valid    (init_valid),
    .init_cell     (init_cell),
    .init_tag      (init_tag),
    .slot_cell     (slot_cell),
    .slot_fanout   (slot_fanout),
    .init_idle     (init_idle),
    .written_valid (written_valid),
    .written_tag   (written_tag),
    .child_accept  (node_accept),
    .copy_valid    (node_copy_valid),
    .copy_cell     (node_copy_cell),
    .copy_residue  (node_copy_residue),
    .copy_multi    (node_copy_multi)
  );

  // Middle nodes, node n serving outputs 4n to 4n+3
  logic [3:0]                      leaf_accept;
  logic [3:0]                      leaf_copy_valid;
  logic [3:0][CELL_BITS-1:0]       leaf_copy_cell;
  logic [3:0][1:0]                 leaf_copy_residue;
  logic [3:0]                      leaf_copy_multi;

  for (genvar n = 0; n < 2; n++) begin : middle
    xbar_queue_node u_node (
      .clk          (clk),
      .reset_n      (reset_n),
      .in_valid     (node_copy_valid[n]),
      .in_cell      (node_copy_cell[n]),
      .in_residue   (node_copy_residue[n]),
      .in_multi     (node_copy_multi[n]),
      .accept       (node_accept[n]),
      .leaf_accept  (leaf_accept[2*n +: 2]),
      .copy_valid   (leaf_copy_valid[2*n +: 2]),
      .copy_cell    (leaf_copy_cell[2*n +: 2]),
      .copy_residue (leaf_copy_residue[2*n +: 2]),
      .copy_multi   (leaf_copy_multi[2*n +: 2])
    );
  end

  // Leaves, leaf p serving outputs 2p and 2p+1
  logic [3:0][3:0]                 queue_ready;
  logic [3:0][3:0]                 push_valid;
  logic [3:0][3:0][CELL_BITS-1:0]  push_cell;

  for (genvar p = 0; p < POINTER_BANKS; p++) begin : leaf
    xbar_queue_leaf u_leaf (
      .clk         (clk),
      .reset_n     (reset_n),
      .in_valid    (leaf_copy_valid[p]),
      .in_cell     (leaf_copy_cell[p]),
      .in_residue  (leaf_copy_residue[p]),
      .in_multi    (leaf_copy_multi[p]),
      .accept      (leaf_accept[p]),
      .queue_ready (queue_ready[p]),
      .push_valid  (push_valid[p]),
      .push_cell   (push_cell[p])
    );
  end

  // Pointer banks, bank p holding queues 4p to 4p+3
  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0] queue_depth;

  xbar_pointer_bank u_pointer_bank0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid[0]),
    .push_cell   (push_cell[0]),
    .queue_ready (queue_ready[0]),
    .pop_valid   (pop_q[3:0]),
    .head_valid  (head_valid[3:0]),
    .head_cell   (head_cell[3:0]),
    .depth       (queue_depth[3:0])
  );

  xbar_pointer_bank u_pointer_bank1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid[1]),
    .push_cell   (push_cell[1]),
    .queue_ready (queue_ready[1]),
    .pop_valid   (pop_q[7:4]),
    .head_valid  (head_valid[7:4]),
    .head_cell   (head_cell[7:4]),
    .depth       (queue_depth[7:4])
  );

  xbar_pointer_bank u_pointer_bank2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid[2]),
    .push_cell   (push_cell[2]),
    .queue_ready (queue_ready[2]),
    .pop_valid   (pop_q[11:8]),
    .head_valid  (head_valid[11:8]),
    .head_cell   (head_cell[11:8]),
    .depth       (queue_depth[11:8])
  );

  xbar_pointer_bank u_pointer_bank3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid[3]),
    .push_cell   (push_cell[3]),
    .queue_ready (queue_ready[3]),
    .pop_valid   (pop_q[15:12]),
    .head_valid  (head_valid[15:12]),
    .head_cell   (head_cell[15:12]),
    .depth       (queue_depth[15:12])
  );

  // Count engines: macro 0 counts the even banks, macro 1 the odd ones
  localparam int EVEN_LANES = (NUM_BANKS + 1) / 2;
  localparam int ODD_LANES = NUM_BANKS / 2;

  logic [COUNT_MACROS-1:0][DESC_LANES-1:0]                macro_init_valid;

  for (genvar l = 0; l < DESC_LANES; l++) begin : init_lane
    for (genvar m = 0; m < COUNT_MACROS; m++) begin : macro
      assign macro_init_valid[m][l] = init_valid[l] && init_cell[l][ROW_ADDR_BITS] == 1'(m);
    end
  end

  logic [EVEN_LANES-1:0]                    even_release_valid;
  logic [EVEN_LANES-1:0][ROW_ADDR_BITS-1:0] even_release_row;
  logic [EVEN_LANES-1:0][COPY_BITS-1:0]     even_release_copies;
  logic [ODD_LANES-1:0]                     odd_release_valid;
  logic [ODD_LANES-1:0][ROW_ADDR_BITS-1:0]  odd_release_row;
  logic [ODD_LANES-1:0][COPY_BITS-1:0]      odd_release_copies;

  for (genvar i = 0; i < EVEN_LANES; i++) begin : even_lane
    assign even_release_valid[i]  = rel_valid_q[2*i] && rel_multi_q[2*i];
    assign even_release_row[i]    = rel_row_q[2*i];
    assign even_release_copies[i] = rel_copies_q[2*i];
  end

  for (genvar i = 0; i < ODD_LANES; i++) begin : odd_lane
    assign odd_release_valid[i]  = rel_valid_q[2*i+1] && rel_multi_q[2*i+1];
    assign odd_release_row[i]    = rel_row_q[2*i+1];
    assign odd_release_copies[i] = rel_copies_q[2*i+1];
  end

  logic [EVEN_LANES-1:0]          even_free_valid;
  logic [ODD_LANES-1:0]           odd_free_valid;
  logic [ROW_ADDR_BITS-1:0]       even_free_row;
  logic [ROW_ADDR_BITS-1:0]       odd_free_row;
  logic [COUNT_MACROS-1:0][4:0]   count_pending;

  xbar_count_engine #(
    .LANES    (EVEN_LANES),
    .TAG_BITS (TAG_BITS)
  ) u_count_engine0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .init_valid     (macro_init_valid[0]),
    .init_tag       (init_tag),
    .slot_cell      (slot_cell),
    .slot_fanout    (slot_fanout),
    .init_idle      (init_idle[0]),
    .written_valid  (written_valid[0]),
    .written_tag    (written_tag[0]),
    .written_index  (written_index[0]),
    .release_valid  (even_release_valid),
    .release_row    (even_release_row),
    .release_copies (even_release_copies),
    .free_valid     (even_free_valid),
    .free_row       (even_free_row),
    .pending        (count_pending[0])
  );

  xbar_count_engine #(
    .LANES    (ODD_LANES),
    .TAG_BITS (TAG_BITS)
  ) u_count_engine1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .init_valid     (macro_init_valid[1]),
    .init_tag       (init_tag),
    .slot_cell      (slot_cell),
    .slot_fanout    (slot_fanout),
    .init_idle      (init_idle[1]),
    .written_valid  (written_valid[1]),
    .written_tag    (written_tag[1]),
    .written_index  (written_index[1]),
    .release_valid  (odd_release_valid),
    .release_row    (odd_release_row),
    .release_copies (odd_release_copies),
    .free_valid     (odd_free_valid),
    .free_row       (odd_free_row),
    .pending        (count_pending[1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      alloc_prefer <= 1'b0;
    else
      alloc_prefer <= count_pending[1] < count_pending[0];
  end

  // Free maps: port 0 takes unicast releases, port 1 the count engine
  logic [NUM_BANKS-1:0][1:0]                    map_free_valid;
  logic [NUM_BANKS-1:0][1:0][ROW_ADDR_BITS-1:0] map_free_row;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : free
    assign map_free_valid[b][0] = rel_valid_q[b] && !rel_multi_q[b];
    assign map_free_row[b][0]   = rel_row_q[b];
    if (b % 2 == 0) begin : even_bank
      assign map_free_valid[b][1] = even_free_valid[b/2];
      assign map_free_row[b][1]   = even_free_row;
    end else begin : odd_bank
      assign map_free_valid[b][1] = odd_free_valid[b/2];
      assign map_free_row[b][1]   = odd_free_row;
    end

    xbar_free_map u_free_map (
      .clk         (clk),
      .reset_n     (reset_n),
      .free_valid  (map_free_valid[b]),
      .free_row    (map_free_row[b]),
      .alloc_take  (alloc_take_q[b]),
      .alloc_valid (alloc_valid[b]),
      .alloc_row   (alloc_row[b])
    );
  end

  // Configuration registers
  xbar_queue_config u_config (
    .clk             (clk),
    .reset_n         (reset_n),
    .request_valid   (cfg_valid_q),
    .request_write   (cfg_write_q),
    .request_address (cfg_addr_q),
    .request_data    (cfg_wdata_q),
    .reply_valid     (cfg_rvalid),
    .reply_data      (cfg_rdata),
    .row_freed       (map_free_valid),
    .row_taken       (alloc_take_q),
    .queue_depth     (queue_depth)
  );

  // Checks. Every multicast pointer must find its count written, either
  // before the last cycle or in it, as the engine reports a cycle late.
  logic [2**CELL_BITS-1:0]                counted;
  logic [COUNT_MACROS-1:0][CELL_BITS-1:0] written_cell;

  for (genvar m = 0; m < COUNT_MACROS; m++) begin : written_lane
    assign written_cell[m] = {written_index[m][CELL_BITS-2:ROW_ADDR_BITS], 1'(m),
                              written_index[m][ROW_ADDR_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted <= '0;
    end else begin
      for (int m = 0; m < COUNT_MACROS; m++) begin
        if (written_valid[m])
          counted[written_cell[m]] <= 1'b1;
      end
      for (int b = 0; b < NUM_BANKS; b++)
        if (map_free_valid[b][1])
          counted[{(CELL_BITS-ROW_ADDR_BITS)'(b), map_free_row[b][1]}] <= 1'b0;
    end
  end

  for (genvar p = 0; p < POINTER_BANKS; p++) begin : multicast_check
    for (genvar k = 1; k < 4; k += 2) begin : queue
      assert property (@(posedge clk) disable iff (!reset_n)
                       push_valid[p][k] |-> counted[push_cell[p][k]]
                       || (written_valid[0] && written_cell[0] == push_cell[p][k])
                       || (written_valid[1] && written_cell[1] == push_cell[p][k]))
        else $error("multicast pointer queued before its count was written");
    end
  end

endmodule
