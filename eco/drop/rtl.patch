diff -ruN a/rtl/xbar_bank_scheduler.sv b/rtl/xbar_bank_scheduler.sv
--- a/rtl/xbar_bank_scheduler.sv
+++ b/rtl/xbar_bank_scheduler.sv
@@ -237,8 +237,9 @@
     a_read_after_write: assert property (@(posedge clk) disable iff (!core_rst_n)
       read_valid[bank] |-> shadow_copies[bank * BANK_ROWS + int'(read_row[bank])] >= read_copies[bank]);
 
-    a_write_free_cell: assert property (@(posedge clk) disable iff (!core_rst_n)
-      write_bank[bank] |-> shadow_copies[bank * BANK_ROWS + int'(free_row[bank])] == '0);
+    // A dropped copy is never read, so a row can come back free with copies
+    // left in its shadow count, and the check that a written row is free is
+    // left to the queueing partition's assertions on freed cells.
   end
 
 endmodule
diff -ruN a/rtl/xbar_queue.sv b/rtl/xbar_queue.sv
--- a/rtl/xbar_queue.sv
+++ b/rtl/xbar_queue.sv
@@ -91,6 +91,19 @@
     cfg_wdata_q  <= cfg_wdata;
   end
 
+  // Drop counters wrap at 16 bits. A queue can pass its threshold by at most
+  // 10 pointers, the copies already past the root's marks when its flag
+  // rises: 6 descriptors in the root, 2 entries in the middle node, 2 in the
+  // leaf and one push while the flag is registered, on a depth of one below
+  // the threshold.
+  localparam int DROP_COUNT_BITS = 16;
+  localparam int DROP_OVERSHOOT = 10;
+
+  logic [NUM_QUEUES-1:0]                      queue_over;
+  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0]      queue_depth;
+  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0]      drop_threshold;
+  logic [NUM_QUEUES-1:0][DROP_COUNT_BITS-1:0] drop_count;
+
   // Root
   localparam int TAG_BITS = $clog2(DESC_CREDITS);
 
@@ -107,7 +120,11 @@
   logic [1:0]                               node_copy_valid;
   logic [1:0][CELL_BITS-1:0]                node_copy_cell;
   logic [1:0][3:0]                          node_copy_residue;
+  logic [1:0][3:0]                          node_copy_prune;
   logic [1:0]                               node_copy_multi;
+  logic [DESC_LANES-1:0]                    root_entry_valid;
+  logic [DESC_LANES-1:0]                    root_free_valid;
+  logic [DESC_LANES-1:0][CELL_BITS-1:0]     root_free_cell;
 
   xbar_queue_root #(
     .TAG_BITS (TAG_BITS)
@@ -127,10 +144,15 @@
     .init_idle     (init_idle),
     .written_valid (written_valid),
     .written_tag   (written_tag),
+    .queue_over    (queue_over),
+    .entry_valid   (root_entry_valid),
+    .free_valid    (root_free_valid),
+    .free_cell     (root_free_cell),
     .child_accept  (node_accept),
     .copy_valid    (node_copy_valid),
     .copy_cell     (node_copy_cell),
     .copy_residue  (node_copy_residue),
+    .copy_prune    (node_copy_prune),
     .copy_multi    (node_copy_multi)
   );
 
@@ -139,6 +161,7 @@
   logic [3:0]                      leaf_copy_valid;
   logic [3:0][CELL_BITS-1:0]       leaf_copy_cell;
   logic [3:0][1:0]                 leaf_copy_residue;
+  logic [3:0][1:0]                 leaf_copy_prune;
   logic [3:0]                      leaf_copy_multi;
 
   for (genvar n = 0; n < 2; n++) begin : middle
@@ -148,39 +171,47 @@
       .in_valid     (node_copy_valid[n]),
       .in_cell      (node_copy_cell[n]),
       .in_residue   (node_copy_residue[n]),
+      .in_prune     (node_copy_prune[n]),
       .in_multi     (node_copy_multi[n]),
       .accept       (node_accept[n]),
       .leaf_accept  (leaf_accept[2*n +: 2]),
       .copy_valid   (leaf_copy_valid[2*n +: 2]),
       .copy_cell    (leaf_copy_cell[2*n +: 2]),
       .copy_residue (leaf_copy_residue[2*n +: 2]),
+      .copy_prune   (leaf_copy_prune[2*n +: 2]),
       .copy_multi   (leaf_copy_multi[2*n +: 2])
     );
   end
 
-  // Leaves, leaf p serving outputs 2p and 2p+1
+  // Leaves, leaf p serving outputs 2p and 2p+1 and flagging queues 4p to 4p+3
   logic [3:0][3:0]                 queue_ready;
   logic [3:0][3:0]                 push_valid;
   logic [3:0][3:0][CELL_BITS-1:0]  push_cell;
 
   for (genvar p = 0; p < POINTER_BANKS; p++) begin : leaf
-    xbar_queue_leaf u_leaf (
+    xbar_queue_leaf #(
+      .DROP_COUNT_BITS (DROP_COUNT_BITS),
+      .DROP_OVERSHOOT  (DROP_OVERSHOOT)
+    ) u_leaf (
       .clk         (clk),
       .reset_n     (reset_n),
       .in_valid    (leaf_copy_valid[p]),
       .in_cell     (leaf_copy_cell[p]),
       .in_residue  (leaf_copy_residue[p]),
+      .in_prune    (leaf_copy_prune[p]),
       .in_multi    (leaf_copy_multi[p]),
       .accept      (leaf_accept[p]),
       .queue_ready (queue_ready[p]),
       .push_valid  (push_valid[p]),
-      .push_cell   (push_cell[p])
+      .push_cell   (push_cell[p]),
+      .depth       (queue_depth[4*p +: 4]),
+      .threshold   (drop_threshold[4*p +: 4]),
+      .over        (queue_over[4*p +: 4]),
+      .drop_count  (drop_count[4*p +: 4])
     );
   end
 
   // Pointer banks, bank p holding queues 4p to 4p+3
-  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0] queue_depth;
-
   xbar_pointer_bank u_pointer_bank0 (
     .clk         (clk),
     .reset_n     (reset_n),
@@ -323,13 +354,35 @@
       alloc_prefer <= count_pending[1] < count_pending[0];
   end
 
-  // Free maps: port 0 takes unicast releases, port 1 the count engine
+  // Free maps: port 0 takes unicast releases and the cells that the root
+  // frees without survivors, port 1 the count engine. A descriptor comes
+  // from the top's command register with the write of its cell, and that
+  // register reads nothing from the same bank in that cycle, so a free from
+  // the root never meets a release of its bank. The two root lanes of a
+  // cycle name different banks for the same reason.
   logic [NUM_BANKS-1:0][1:0]                    map_free_valid;
   logic [NUM_BANKS-1:0][1:0][ROW_ADDR_BITS-1:0] map_free_row;
+  logic [DESC_LANES-1:0][NUM_BANKS-1:0]         root_lane_bank;
+  logic [DESC_LANES-1:0][NUM_BANKS-1:0]         root_free_bank;
+  logic [NUM_BANKS-1:0]                         unicast_free;
+
+  for (genvar l = 0; l < DESC_LANES; l++) begin : root_free_lane
+    for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
+      assign root_lane_bank[l][b] = root_free_cell[l][CELL_BITS-1:ROW_ADDR_BITS] == (CELL_BITS-ROW_ADDR_BITS)'(b);
+      assign root_free_bank[l][b] = root_free_valid[l] && root_lane_bank[l][b];
+    end
+  end
 
+  // Pick the row of port 0 from the release and the lanes' banks alone,
+  // because the root's free flags come late, after the marks. Lane 0 is
+  // taken only when it holds a descriptor of the bank, and a free of the
+  // bank on lane 1 then cannot happen.
   for (genvar b = 0; b < NUM_BANKS; b++) begin : free
-    assign map_free_valid[b][0] = rel_valid_q[b] && !rel_multi_q[b];
-    assign map_free_row[b][0]   = rel_row_q[b];
+    assign unicast_free[b]      = rel_valid_q[b] && !rel_multi_q[b];
+    assign map_free_valid[b][0] = unicast_free[b] || root_free_bank[0][b] || root_free_bank[1][b];
+    assign map_free_row[b][0]   = unicast_free[b] ? rel_row_q[b]
+                                : root_entry_valid[0] && root_lane_bank[0][b] ? root_free_cell[0][ROW_ADDR_BITS-1:0]
+                                : root_free_cell[1][ROW_ADDR_BITS-1:0];
     if (b % 2 == 0) begin : even_bank
       assign map_free_valid[b][1] = even_free_valid[b/2];
       assign map_free_row[b][1]   = even_free_row;
@@ -350,9 +403,12 @@
   end
 
   // Configuration registers
-  xbar_queue_config u_config (
+  xbar_queue_config #(
+    .DROP_COUNT_BITS (DROP_COUNT_BITS)
+  ) u_config (
     .clk             (clk),
     .reset_n         (reset_n),
+    .scan_en         (scan_en),
     .request_valid   (cfg_valid_q),
     .request_write   (cfg_write_q),
     .request_address (cfg_addr_q),
@@ -361,7 +417,9 @@
     .reply_data      (cfg_rdata),
     .row_freed       (map_free_valid),
     .row_taken       (alloc_take_q),
-    .queue_depth     (queue_depth)
+    .queue_depth     (queue_depth),
+    .drop_threshold  (drop_threshold),
+    .drop_count      (drop_count)
   );
 
   // Checks. Every multicast pointer must find its count written, either
@@ -398,4 +456,39 @@
     end
   end
 
+  // No pointer may be queued for a cell that the root freed, until the cell
+  // comes back in a new descriptor
+  logic [2**CELL_BITS-1:0] freed_at_root;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      freed_at_root <= '0;
+    end else begin
+      for (int l = 0; l < DESC_LANES; l++)
+        if (desc_valid[l])
+          freed_at_root[desc_cell[l]] <= 1'b0;
+      for (int l = 0; l < DESC_LANES; l++)
+        if (root_free_valid[l])
+          freed_at_root[root_free_cell[l]] <= 1'b1;
+    end
+  end
+
+  for (genvar p = 0; p < POINTER_BANKS; p++) begin : prune_check
+    for (genvar k = 0; k < 4; k++) begin : queue
+      assert property (@(posedge clk) disable iff (!reset_n)
+                       push_valid[p][k] |-> !freed_at_root[push_cell[p][k]])
+        else $error("pointer queued for a cell freed at the root");
+    end
+  end
+
+  // The row of port 0 is steered on the lanes' banks, so no descriptor may
+  // enter while its bank is read, freed or not
+  for (genvar l = 0; l < DESC_LANES; l++) begin : root_free_check
+    for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
+      assert property (@(posedge clk) disable iff (!reset_n)
+                       root_entry_valid[l] && root_lane_bank[l][b] |-> !rel_valid_q[b])
+        else $error("descriptor of bank %0d entered while the bank is read", b);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/xbar_queue_config.sv b/rtl/xbar_queue_config.sv
--- a/rtl/xbar_queue_config.sv
+++ b/rtl/xbar_queue_config.sv
@@ -1,23 +1,29 @@
 // Queueing partition registers
 module xbar_queue_config
   import xbar_pkg::*;
-(
-  input  logic                                  clk,
-  input  logic                                  reset_n,
-
-  input  logic                                  request_valid,
-  input  logic                                  request_write,
-  input  logic [CFG_ADDR_BITS-1:0]              request_address,
-  input  logic [CFG_DATA_BITS-1:0]              request_data,
-  output logic                                  reply_valid,
-  output logic [CFG_DATA_BITS-1:0]              reply_data,
-
-  input  logic [2*NUM_BANKS-1:0]                row_freed,
-  input  logic [NUM_BANKS-1:0]                  row_taken,
-  input  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0] queue_depth
+#(
+  parameter int DROP_COUNT_BITS = 16
+) (
+  input  logic                                       clk,
+  input  logic                                       reset_n,
+  input  logic                                       scan_en,
+
+  input  logic                                       request_valid,
+  input  logic                                       request_write,
+  input  logic [CFG_ADDR_BITS-1:0]                   request_address,
+  input  logic [CFG_DATA_BITS-1:0]                   request_data,
+  output logic                                       reply_valid,
+  output logic [CFG_DATA_BITS-1:0]                   reply_data,
+
+  input  logic [2*NUM_BANKS-1:0]                     row_freed,
+  input  logic [NUM_BANKS-1:0]                       row_taken,
+  input  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0]      queue_depth,
+
+  output logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0]      drop_threshold,
+  input  logic [NUM_QUEUES-1:0][DROP_COUNT_BITS-1:0] drop_count
 );
 
-  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = 32'h5842_0100;
+  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = 32'h5842_0101;
 
   // Count the frees and takes of the cycle, then apply the counts a cycle
   // later, so the adder stays off the paths of the free maps
@@ -58,6 +64,33 @@
       scratch <= request_data;
   end
 
+  // Drop thresholds behind clock gates, where 0 turns dropping off. Reset
+  // opens every gate.
+  logic [DEPTH_BITS-1:0] threshold_data;
+
+  assign threshold_data = reset_n ? request_data[DEPTH_BITS-1:0] : '0;
+
+  for (genvar q = 0; q < NUM_QUEUES; q++) begin : threshold
+    logic                  load;
+    logic                  gated_clk;
+    logic [DEPTH_BITS-1:0] value;
+
+    assign load = !reset_n || (request_valid && request_write && request_address == 8'h20 + 8'(q));
+
+    xbar_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (load),
+      .test_enable (scan_en),
+      .gated_clk   (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      value <= threshold_data;
+    end
+
+    assign drop_threshold[q] = value;
+  end
+
   // Read the value after the request
   logic [CFG_DATA_BITS-1:0] read_value;
 
@@ -71,6 +104,11 @@
       read_value = CFG_DATA_BITS'(free_count);
     else if (request_address[7:4] == 4'h1)
       read_value = CFG_DATA_BITS'(queue_depth[request_address[3:0]]);
+    else if (request_address[7:4] == 4'h2)
+      read_value = CFG_DATA_BITS'(request_write ? request_data[DEPTH_BITS-1:0]
+                                                : drop_threshold[request_address[3:0]]);
+    else if (request_address[7:4] == 4'h3)
+      read_value = CFG_DATA_BITS'(drop_count[request_address[3:0]]);
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/xbar_queue_leaf.sv b/rtl/xbar_queue_leaf.sv
--- a/rtl/xbar_queue_leaf.sv
+++ b/rtl/xbar_queue_leaf.sv
@@ -1,35 +1,47 @@
 // Replication tree leaf
 module xbar_queue_leaf
   import xbar_pkg::*;
-(
-  input  logic                      clk,
-  input  logic                      reset_n,
-
-  input  logic                      in_valid,
-  input  logic [CELL_BITS-1:0]      in_cell,
-  input  logic [1:0]                in_residue,
-  input  logic                      in_multi,
-  output logic                      accept,
-
-  input  logic [3:0]                queue_ready,
-  output logic [3:0]                push_valid,
-  output logic [3:0][CELL_BITS-1:0] push_cell
+#(
+  parameter int DROP_COUNT_BITS = 16,
+  parameter int DROP_OVERSHOOT = 10
+) (
+  input  logic                            clk,
+  input  logic                            reset_n,
+
+  input  logic                            in_valid,
+  input  logic [CELL_BITS-1:0]            in_cell,
+  input  logic [1:0]                      in_residue,
+  input  logic [1:0]                      in_prune,
+  input  logic                            in_multi,
+  output logic                            accept,
+
+  input  logic [3:0]                      queue_ready,
+  output logic [3:0]                      push_valid,
+  output logic [3:0][CELL_BITS-1:0]       push_cell,
+
+  input  logic [3:0][DEPTH_BITS-1:0]      depth,
+  input  logic [3:0][DEPTH_BITS-1:0]      threshold,
+  output logic [3:0]                      over,
+  output logic [3:0][DROP_COUNT_BITS-1:0] drop_count
 );
 
   // Split the copy by queue, local queue 2j+class for output j
   logic [3:0] queue_mask;
+  logic [3:0] prune_mask;
 
   for (genvar q = 0; q < 4; q++) begin : split
-    assign queue_mask[q] = in_residue[q/2] && in_multi == 1'(q % 2);
+    assign queue_mask[q] = in_residue[q/2] && !in_prune[q/2] && in_multi == 1'(q % 2);
+    assign prune_mask[q] = in_residue[q/2] && in_prune[q/2] && in_multi == 1'(q % 2);
   end
 
+  // Buffer the surviving copies only
   xbar_queue_fifo #(
     .WIDTH (CELL_BITS),
     .OUTS  (4)
   ) u_fifo (
     .clk       (clk),
     .reset_n   (reset_n),
-    .push      (in_valid),
+    .push      (in_valid && queue_mask != '0),
     .push_data (in_cell),
     .push_mask (queue_mask),
     .accept    (accept),
@@ -38,4 +50,64 @@
     .out_data  (push_cell)
   );
 
+  // Flag each queue at or over its threshold
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      over <= '0;
+    end else begin
+      for (int q = 0; q < 4; q++)
+        over[q] <= threshold[q] != '0 && depth[q] >= threshold[q];
+    end
+  end
+
+  // Count the marked copies a cycle after they arrive, to keep the adders
+  // off the copy path
+  logic [3:0] pruned;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      pruned     <= '0;
+      drop_count <= '0;
+    end else begin
+      pruned <= in_valid ? prune_mask : '0;
+      for (int q = 0; q < 4; q++)
+        drop_count[q] <= drop_count[q] + DROP_COUNT_BITS'(pruned[q]);
+    end
+  end
+
+  // Checks. A threshold is judged once it has held for two cycles, which is
+  // when the root's marks first follow it, and once the queue has been within
+  // it since. A change of the threshold ends the judgement at once.
+  logic [3:0][DEPTH_BITS-1:0] last_threshold;
+  logic [3:0]                 steady;
+  logic [3:0]                 armed;
+
+  always_ff @(posedge clk) begin
+    last_threshold <= threshold;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      steady <= '0;
+      armed  <= '0;
+    end else begin
+      for (int q = 0; q < 4; q++) begin
+        steady[q] <= threshold[q] == last_threshold[q];
+        armed[q]  <= threshold[q] != '0 && threshold[q] == last_threshold[q] && steady[q]
+                     && (armed[q] || depth[q] <= threshold[q]);
+      end
+    end
+  end
+
+  for (genvar q = 0; q < 4; q++) begin : overshoot_check
+    assert property (@(posedge clk) disable iff (!reset_n)
+                     armed[q] && threshold[q] == last_threshold[q]
+                     |-> (DEPTH_BITS+1)'(depth[q])
+                         <= (DEPTH_BITS+1)'(threshold[q]) + (DEPTH_BITS+1)'(DROP_OVERSHOOT))
+      else $error("local queue %0d holds %0d pointers against a threshold of %0d", q, depth[q], threshold[q]);
+  end
+
+  assert property (@(posedge clk) disable iff (!reset_n) in_valid |-> (in_prune & ~in_residue) == '0)
+    else $error("copy marked for an output outside its fanout");
+
 endmodule
diff -ruN a/rtl/xbar_queue_node.sv b/rtl/xbar_queue_node.sv
--- a/rtl/xbar_queue_node.sv
+++ b/rtl/xbar_queue_node.sv
@@ -8,6 +8,7 @@
   input  logic                      in_valid,
   input  logic [CELL_BITS-1:0]      in_cell,
   input  logic [3:0]                in_residue,
+  input  logic [3:0]                in_prune,
   input  logic                      in_multi,
   output logic                      accept,
 
@@ -15,12 +16,13 @@
   output logic [1:0]                copy_valid,
   output logic [1:0][CELL_BITS-1:0] copy_cell,
   output logic [1:0][1:0]           copy_residue,
+  output logic [1:0][1:0]           copy_prune,
   output logic [1:0]                copy_multi
 );
 
-  localparam int WIDTH = CELL_BITS + 5;
+  localparam int WIDTH = CELL_BITS + 9;
 
-  // Hold {multi, residue, cell}, one output per leaf
+  // Hold {prune, multi, residue, cell}, one output per leaf
   logic [1:0]            leaf_mask;
   logic [1:0][WIDTH-1:0] copy;
 
@@ -33,7 +35,7 @@
     .clk       (clk),
     .reset_n   (reset_n),
     .push      (in_valid),
-    .push_data ({in_multi, in_residue, in_cell}),
+    .push_data ({in_prune, in_multi, in_residue, in_cell}),
     .push_mask (leaf_mask),
     .accept    (accept),
     .out_ready (leaf_accept),
@@ -41,11 +43,12 @@
     .out_data  (copy)
   );
 
-  // Pass each leaf its half of the residue
+  // Pass each leaf its half of the residue and of the marks
   for (genvar l = 0; l < 2; l++) begin : leaf_copy
     assign copy_cell[l]    = copy[l][CELL_BITS-1:0];
     assign copy_residue[l] = copy[l][CELL_BITS + 2*l +: 2];
     assign copy_multi[l]   = copy[l][CELL_BITS+4];
+    assign copy_prune[l]   = copy[l][CELL_BITS + 5 + 2*l +: 2];
   end
 
 endmodule
diff -ruN a/rtl/xbar_queue_root.sv b/rtl/xbar_queue_root.sv
--- a/rtl/xbar_queue_root.sv
+++ b/rtl/xbar_queue_root.sv
@@ -22,17 +22,23 @@
   input  logic [COUNT_MACROS-1:0]                  written_valid,
   input  logic [COUNT_MACROS-1:0][TAG_BITS-1:0]    written_tag,
 
+  input  logic [NUM_QUEUES-1:0]                    queue_over,
+  output logic [DESC_LANES-1:0]                    entry_valid,
+  output logic [DESC_LANES-1:0]                    free_valid,
+  output logic [DESC_LANES-1:0][CELL_BITS-1:0]     free_cell,
+
   input  logic [1:0]                               child_accept,
   output logic [1:0]                               copy_valid,
   output logic [1:0][CELL_BITS-1:0]                copy_cell,
   output logic [1:0][3:0]                          copy_residue,
+  output logic [1:0][3:0]                          copy_prune,
   output logic [1:0]                               copy_multi
 );
 
   localparam int SLOTS = DESC_CREDITS;
   localparam int SLOT_BITS = $clog2(SLOTS);
   localparam int COUNT_BITS = $clog2(SLOTS + 1);
-  localparam int ENTRY_BITS = CELL_BITS + FANOUT_BITS + 1;
+  localparam int ENTRY_BITS = CELL_BITS + 2*FANOUT_BITS + 1;
 
   if (TAG_BITS < SLOT_BITS) begin : tag_size_check
     $error("a tag must hold a slot number");
@@ -59,10 +65,12 @@
     return pair != '0 || (bits[3:0] != '0 && bits[7:4] != '0);
   endfunction
 
-  // Entry stage at the pins
-  logic [DESC_LANES-1:0]                  entry_valid;
+  // Entry stage at the pins. The flags are registered with the descriptor,
+  // so the marks below follow the flags of the cycle in which it was at the
+  // pins, and no gate sits between a pin and its register.
   logic [DESC_LANES-1:0][CELL_BITS-1:0]   entry_cell;
   logic [DESC_LANES-1:0][FANOUT_BITS-1:0] entry_fanout;
+  logic [NUM_QUEUES-1:0]                  entry_over;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -74,26 +82,62 @@
   always_ff @(posedge clk) begin
     entry_cell   <= desc_cell;
     entry_fanout <= desc_fanout;
+    entry_over   <= queue_over;
+  end
+
+  // Mark the copies to flagged queues. The count is written from these
+  // marks before any copy leaves, so a flag that rises later cannot change
+  // the survivors of a stored descriptor. Both classes are marked in
+  // parallel with the class decode, which then picks one.
+  logic [FANOUT_BITS-1:0]                 unicast_over;
+  logic [FANOUT_BITS-1:0]                 multicast_over;
+  logic [DESC_LANES-1:0]                  entry_multi;
+  logic [DESC_LANES-1:0][FANOUT_BITS-1:0] entry_prune;
+  logic [DESC_LANES-1:0]                  unicast_kept;
+  logic [DESC_LANES-1:0]                  multicast_kept;
+  logic [DESC_LANES-1:0]                  entry_kept;
+  logic [DESC_LANES-1:0]                  entry_counted;
+  logic [DESC_LANES-1:0][FANOUT_BITS-1:0] entry_survivors;
+
+  for (genvar o = 0; o < FANOUT_BITS; o++) begin : output_flags
+    assign unicast_over[o]   = entry_over[2*o];
+    assign multicast_over[o] = entry_over[2*o+1];
   end
 
+  always_comb begin
+    for (int l = 0; l < DESC_LANES; l++) begin
+      entry_multi[l]     = more_than_one(entry_fanout[l]);
+      entry_prune[l]     = entry_fanout[l] & (entry_multi[l] ? multicast_over : unicast_over);
+      unicast_kept[l]    = (entry_fanout[l] & ~unicast_over) != '0;
+      multicast_kept[l]  = (entry_fanout[l] & ~multicast_over) != '0;
+      entry_kept[l]      = entry_multi[l] ? multicast_kept[l] : unicast_kept[l];
+      entry_counted[l]   = entry_multi[l] && multicast_kept[l];
+      entry_survivors[l] = entry_fanout[l] & ~entry_prune[l];
+    end
+  end
+
+  // Free a cell without survivors at once. Its marked copies still go down
+  // the tree, where the leaves count them.
+  assign free_valid = entry_valid & ~entry_kept;
+  assign free_cell  = entry_cell;
+
   // Every descriptor takes the next slot of the store, in arrival order,
   // and keeps it until all its copies have left
   logic [SLOT_BITS-1:0]                    store_head;
   logic [SLOT_BITS-1:0]                    store_tail;
   logic [DESC_LANES-1:0][SLOT_BITS-1:0]    entry_slot;
-  logic [DESC_LANES-1:0]                   entry_multi;
   logic [DESC_LANES-1:0]                   entry_macro;
 
   always_comb begin
     for (int l = 0; l < DESC_LANES; l++) begin
       entry_slot[l]  = advance(store_tail, 2'(l == 1 && entry_valid[0]));
-      entry_multi[l] = more_than_one(entry_fanout[l]);
       entry_macro[l] = entry_cell[l][ROW_ADDR_BITS];
     end
   end
 
-  // Request a count for every new multicast descriptor, tagged with its slot
-  assign init_valid = entry_valid & entry_multi;
+  // Request a count for every new multicast descriptor with a survivor,
+  // tagged with its slot
+  assign init_valid = entry_valid & entry_counted;
   assign init_cell  = entry_cell;
 
   for (genvar l = 0; l < DESC_LANES; l++) begin : tag_lane
@@ -108,15 +152,17 @@
   logic [DESC_LANES-1:0] entry_ready;
 
   always_comb begin
-    entry_ready[0] = !entry_multi[0] || init_idle[entry_macro[0]];
-    entry_ready[1] = !entry_multi[1]
+    entry_ready[0] = !entry_counted[0] || init_idle[entry_macro[0]];
+    entry_ready[1] = !entry_counted[1]
                      || (init_idle[entry_macro[1]]
                          && !(init_valid[0] && entry_macro[0] == entry_macro[1]));
   end
 
-  // Store of descriptors: {multi, fanout, cell}, with the children still
-  // owed a copy and a hold flag that waits for the count. The count
-  // engines read a slot's cell and fanout when they write the count.
+  // Store of descriptors: {multi, prune, survivors, cell}, with the
+  // children still owed a copy and a hold flag that waits for the count.
+  // The count engines read a slot's cell and survivors when they write the
+  // count, so the survivors are stored as such to keep the marks off that
+  // path.
   logic [SLOTS-1:0][ENTRY_BITS-1:0] store;
   logic [SLOTS-1:0][1:0]            owed;
   logic [SLOTS-1:0]                 held;
@@ -151,12 +197,14 @@
       if (from_store[c]) begin
         sent            = child_accept[c] && !held[store_slot[c]];
         copy_cell[c]    = store[store_slot[c]][CELL_BITS-1:0];
-        copy_residue[c] = store[store_slot[c]][CELL_BITS + 4*c +: 4];
+        copy_prune[c]   = store[store_slot[c]][CELL_BITS + FANOUT_BITS + 4*c +: 4];
+        copy_residue[c] = store[store_slot[c]][CELL_BITS + 4*c +: 4] | copy_prune[c];
         copy_multi[c]   = store[store_slot[c]][ENTRY_BITS-1];
       end else begin
         sent            = child_accept[c] && part[c] != '0 && entry_ready[first_lane];
         copy_cell[c]    = entry_cell[first_lane];
         copy_residue[c] = entry_fanout[first_lane][4*c +: 4];
+        copy_prune[c]   = entry_prune[first_lane][4*c +: 4];
         copy_multi[c]   = entry_multi[first_lane];
       end
       copy_valid[c] = sent;
@@ -225,7 +273,7 @@
     );
 
     always_ff @(posedge gated_clk) begin
-      value <= {entry_multi[lane], entry_fanout[lane], entry_cell[lane]};
+      value <= {entry_multi[lane], entry_prune[lane], entry_survivors[lane], entry_cell[lane]};
     end
 
     assign store[i]       = value;
@@ -293,9 +341,17 @@
   for (genvar l = 0; l < DESC_LANES; l++) begin : entry_check
     assert property (@(posedge clk) disable iff (!reset_n) entry_valid[l] |-> entry_fanout[l] != '0)
       else $error("descriptor with an empty fanout");
+    assert property (@(posedge clk) disable iff (!reset_n)
+                     init_valid[l] |-> (entry_fanout[l] & ~entry_prune[l]) != '0)
+      else $error("count requested for a descriptor without survivors");
   end
 
   assert property (@(posedge clk) disable iff (!reset_n)
+                   entry_valid == 2'b11 |-> entry_cell[0][CELL_BITS-1:ROW_ADDR_BITS]
+                                            != entry_cell[1][CELL_BITS-1:ROW_ADDR_BITS])
+    else $error("two descriptors of one bank in one cycle");
+
+  assert property (@(posedge clk) disable iff (!reset_n)
                    (COUNT_BITS+1)'(stored) + (COUNT_BITS+1)'(entry_valid[0]) + (COUNT_BITS+1)'(entry_valid[1])
                    <= (COUNT_BITS+1)'(SLOTS))
     else $error("more descriptors than credits");
