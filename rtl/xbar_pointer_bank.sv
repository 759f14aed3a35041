// Pointer queues of one output pair
module xbar_pointer_bank
  import xbar_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic [3:0]                           push_valid,
  input  logic [3:0][CELL_BITS-1:0]            push_cell,
  output logic [3:0]                           queue_ready,

  input  logic [3:0]                           pop_valid,
  output logic [3:0]                           head_valid,
  output logic [3:0][CELL_BITS-1:0]            head_cell,
  output logic [3:0][DEPTH_BITS-1:0]           depth
);

  localparam int QUEUES = 4;
  localparam int SLOT_BITS = $clog2(POINTERS_PER_ROW + 1);
  localparam int ROW_POINTER_BITS = $clog2(QUEUE_ROWS);
  localparam int ROW_COUNT_BITS = ROW_POINTER_BITS + 1;
  localparam int COUNT_BITS = $clog2(QUEUE_CAPACITY + 1);

  // Queue state
  logic [QUEUES-1:0][POINTERS_PER_ROW-1:0][CELL_BITS-1:0] stage_row;
  logic [QUEUES-1:0][SLOT_BITS-1:0]                       stage_read;
  logic [QUEUES-1:0][SLOT_BITS-1:0]                       stage_count;
  logic [QUEUES-1:0][POINTERS_PER_ROW-1:0][CELL_BITS-1:0] tail_row;
  logic [QUEUES-1:0][SLOT_BITS-1:0]                       tail_count;
  logic [QUEUES-1:0][ROW_COUNT_BITS-1:0]                  read_row;
  logic [QUEUES-1:0][ROW_COUNT_BITS-1:0]                  write_row;
  logic [QUEUES-1:0]                                      no_rows;
  logic [QUEUES-1:0][COUNT_BITS-1:0]                      held_count;
  logic [QUEUES-1:0][ROW_COUNT_BITS-1:0]                  rows;

  // Row pointers carry a lap bit, so equal pointers mean an empty region
  for (genvar q = 0; q < QUEUES; q++) begin : region
    assign no_rows[q] = read_row[q] == write_row[q];
    assign rows[q]    = write_row[q] - read_row[q];
  end

  // Row access granted in the previous cycle, and the row it read. A move
  // takes an access cycle like a read or a write, but leaves the SRAM idle
  // and sends the tail row over the write data bus to the staging row.
  logic                        access_valid;
  logic                        access_write;
  logic                        access_move;
  logic [1:0]                  access_queue;
  logic [ROW_POINTER_BITS-1:0] access_row;
  logic                        load_valid;
  logic [1:0]                  load_queue;

  // Decide the moves of each queue. The staging row is low when it will be
  // empty after this cycle's pop, and a queue with a row access in flight
  // waits for it. The head register is refilled from the staging row
  // before any other source.
  logic [QUEUES-1:0] head_free;
  logic [QUEUES-1:0] low;
  logic [QUEUES-1:0] loading;
  logic [QUEUES-1:0] reading;
  logic [QUEUES-1:0] writing;
  logic [QUEUES-1:0] move_tail;
  logic [QUEUES-1:0] busy;
  logic [QUEUES-1:0] read_request;
  logic [QUEUES-1:0] move_request;
  logic [QUEUES-1:0] write_request;
  logic [QUEUES-1:0] fill;
  logic [QUEUES-1:0] stage_take;
  logic [QUEUES-1:0] fill_take;
  logic [QUEUES-1:0] push_head;
  logic [QUEUES-1:0] push_tail;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_free[q]     = !head_valid[q] || pop_valid[q];
      low[q]           = stage_count[q] == '0 || (stage_count[q] == SLOT_BITS'(1) && pop_valid[q]);
      loading[q]       = load_valid && load_queue == 2'(q);
      reading[q]       = access_valid && !access_write && !access_move && access_queue == 2'(q);
      writing[q]       = access_valid && access_write && access_queue == 2'(q);
      move_tail[q]     = access_valid && access_move && access_queue == 2'(q);
      busy[q]          = loading[q] || reading[q] || move_tail[q];
      read_request[q]  = !no_rows[q] && !busy[q] && low[q];
      move_request[q]  = no_rows[q] && !busy[q] && tail_count[q] != '0 && low[q];
      write_request[q] = tail_count[q] == SLOT_BITS'(POINTERS_PER_ROW) && !move_request[q]
                         && !writing[q] && !move_tail[q];
      fill[q]          = loading[q] || move_tail[q];
      stage_take[q]    = head_free[q] && stage_count[q] != '0;
      fill_take[q]     = head_free[q] && stage_count[q] == '0 && fill[q];
      push_head[q]     = push_valid[q] && head_free[q] && stage_count[q] == '0 && no_rows[q]
                         && !busy[q] && tail_count[q] == '0;
      push_tail[q]     = push_valid[q] && !push_head[q];
    end
  end

  // Give the access cycle to a refill first, then to a move, then to a full
  // tail row. A move waits while a read is in its access cycle, because the
  // read's data takes the staging bus in the next one.
  logic              read_now;
  logic [QUEUES-1:0] read_grant;
  logic [QUEUES-1:0] move_grant;
  logic [QUEUES-1:0] write_grant;
  logic [1:0]        grant_queue;

  assign read_now = access_valid && !access_write && !access_move;

  always_comb begin
    read_grant  = '0;
    move_grant  = '0;
    write_grant = '0;
    grant_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (read_request[q] && read_grant == '0) begin
        read_grant[q] = 1'b1;
        grant_queue   = 2'(q);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (move_request[q] && !read_now && read_grant == '0 && move_grant == '0) begin
        move_grant[q] = 1'b1;
        grant_queue   = 2'(q);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (write_request[q] && read_grant == '0 && move_grant == '0 && write_grant == '0) begin
        write_grant[q] = 1'b1;
        grant_queue    = 2'(q);
      end
    end
  end

  // Register the grant, so that every SRAM input comes from a flop through
  // one small mux. A tail row stays in place until its access cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      load_valid   <= 1'b0;
    end else begin
      access_valid <= read_grant != '0 || move_grant != '0 || write_grant != '0;
      load_valid   <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= write_grant != '0;
    access_move  <= move_grant != '0;
    access_queue <= grant_queue;
    access_row   <= write_grant != '0 ? write_row[grant_queue][ROW_POINTER_BITS-1:0]
                                      : read_row[grant_queue][ROW_POINTER_BITS-1:0];
    load_queue   <= access_queue;
  end

  // Pointer SRAM
  logic [POINTERS_PER_ROW-1:0][CELL_BITS-1:0] tail_out;
  logic [63:0]                                write_data;

  // A row fills 55 or 60 of the 64 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tail_out   = tail_row[access_queue];
  assign write_data = 64'(tail_out);

  xbar_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (access_valid && !access_move),
    .write_enable (access_write),
    .address      ({access_queue, access_row}),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Staging bus, shared by the four staging rows
  logic [POINTERS_PER_ROW-1:0][CELL_BITS-1:0] loaded_row;
  logic [POINTERS_PER_ROW-1:0][CELL_BITS-1:0] stage_bus;

  assign loaded_row = read_data[POINTERS_PER_ROW*CELL_BITS-1:0];
  assign stage_bus  = load_valid ? loaded_row : tail_out;

  // Next head, staging row and tail
  logic [QUEUES-1:0][CELL_BITS-1:0]                       head_source;
  logic [QUEUES-1:0]                                      next_head_valid;
  logic [QUEUES-1:0][SLOT_BITS-1:0]                       next_stage_read;
  logic [QUEUES-1:0][SLOT_BITS-1:0]                       next_stage_count;
  logic [QUEUES-1:0][POINTERS_PER_ROW-1:0]                tail_load;
  logic [QUEUES-1:0][SLOT_BITS-1:0]                       next_tail_count;

  always_comb begin
    logic [SLOT_BITS-1:0] fill_count;

    for (int q = 0; q < QUEUES; q++) begin
      // pick the head
      if (stage_count[q] != '0)
        head_source[q] = stage_row[q][stage_read[q]];
      else if (fill[q])
        head_source[q] = stage_bus[0];
      else
        head_source[q] = push_cell[q];
      next_head_valid[q] = !head_free[q] || stage_count[q] != '0 || fill[q] || push_head[q];

      // step the staging row
      fill_count = loading[q] ? SLOT_BITS'(POINTERS_PER_ROW) : tail_count[q];
      if (fill[q]) begin
        next_stage_read[q]  = SLOT_BITS'(fill_take[q]);
        next_stage_count[q] = fill_count - SLOT_BITS'(fill_take[q]);
      end else begin
        next_stage_read[q]  = stage_read[q] + SLOT_BITS'(stage_take[q]);
        next_stage_count[q] = stage_count[q] - SLOT_BITS'(stage_take[q]);
      end

      // land a push in slot 0 when the tail row empties, else behind the last pointer
      for (int i = 0; i < POINTERS_PER_ROW; i++)
        tail_load[q][i] = push_tail[q]
                          && ((move_tail[q] || writing[q]) ? i == 0 : tail_count[q] == SLOT_BITS'(i));
      if (move_tail[q] || writing[q])
        next_tail_count[q] = SLOT_BITS'(push_tail[q]);
      else
        next_tail_count[q] = tail_count[q] + SLOT_BITS'(push_tail[q]);
    end
  end

  // Row registers behind clock gates: one gate per head and per staging
  // row, one per tail entry
  for (genvar q = 0; q < QUEUES; q++) begin : staging
    logic                                       head_clk;
    logic [CELL_BITS-1:0]                       head_value;
    logic                                       stage_clk;
    logic [POINTERS_PER_ROW-1:0][CELL_BITS-1:0] stage_value;

    xbar_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_free[q]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_value <= head_source[q];
    end

    assign head_cell[q] = head_value;

    xbar_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (fill[q]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_value <= stage_bus;
    end

    assign stage_row[q] = stage_value;

    for (genvar i = 0; i < POINTERS_PER_ROW; i++) begin : tail_entry
      logic                 gated_clk;
      logic [CELL_BITS-1:0] value;

      xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (tail_load[q][i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= push_cell[q];
      end

      assign tail_row[q][i] = value;
    end
  end

  // Depth and room. The room flag is chosen from compares of the current
  // depth and tail count, to keep the adders out of its path.
  logic [QUEUES-1:0][COUNT_BITS-1:0] next_depth;
  logic [QUEUES-1:0]                 next_ready;

  always_comb begin
    logic depth_room;
    logic tail_room;

    for (int q = 0; q < QUEUES; q++) begin
      next_depth[q] = held_count[q] + {{(COUNT_BITS-1){pop_valid[q] && !push_valid[q]}},
                                       push_valid[q] != pop_valid[q]};
      if (push_valid[q] && !pop_valid[q])
        depth_room = held_count[q] < COUNT_BITS'(QUEUE_CAPACITY - 1);
      else if (pop_valid[q] && !push_valid[q])
        depth_room = 1'b1;
      else
        depth_room = held_count[q] < COUNT_BITS'(QUEUE_CAPACITY);
      if (move_tail[q] || writing[q])
        tail_room = 1'b1;
      else if (push_tail[q])
        tail_room = tail_count[q] < SLOT_BITS'(POINTERS_PER_ROW - 1);
      else
        tail_room = tail_count[q] < SLOT_BITS'(POINTERS_PER_ROW);
      next_ready[q] = depth_room && tail_room;
    end
  end

  // Update the queues
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= '0;
      stage_count <= '0;
      tail_count  <= '0;
      read_row    <= '0;
      write_row   <= '0;
      held_count  <= '0;
      queue_ready <= '1;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        head_valid[q]  <= next_head_valid[q];
        stage_count[q] <= next_stage_count[q];
        tail_count[q]  <= next_tail_count[q];
        read_row[q]    <= read_row[q] + ROW_COUNT_BITS'(read_grant[q]);
        write_row[q]   <= write_row[q] + ROW_COUNT_BITS'(write_grant[q]);
        held_count[q]  <= next_depth[q];
        queue_ready[q] <= next_ready[q];
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : queue_depth
    assign depth[q] = DEPTH_BITS'(held_count[q]);
  end

  // The read index matters only while the staging row holds pointers
  always_ff @(posedge clk) begin
    stage_read <= next_stage_read;
  end

  // Checks
  for (genvar q = 0; q < QUEUES; q++) begin : queue_check
    logic [DEPTH_BITS+2:0] held;

    assign held = (DEPTH_BITS+3)'(head_valid[q]) + (DEPTH_BITS+3)'(stage_count[q])
                  + (DEPTH_BITS+3)'(tail_count[q])
                  + (DEPTH_BITS+3)'(rows[q]) * (DEPTH_BITS+3)'(POINTERS_PER_ROW)
                  + (loading[q] || reading[q] ? (DEPTH_BITS+3)'(POINTERS_PER_ROW) : '0)
                  - (writing[q] ? (DEPTH_BITS+3)'(POINTERS_PER_ROW) : '0);

    assert property (@(posedge clk) disable iff (!reset_n) push_valid[q] |-> queue_ready[q])
      else $error("push into a full queue %0d", q);
    assert property (@(posedge clk) disable iff (!reset_n) pop_valid[q] |-> head_valid[q])
      else $error("pop of an empty queue %0d", q);
    assert property (@(posedge clk) disable iff (!reset_n) stage_count[q] != '0 |-> head_valid[q])
      else $error("staging row holds pointers behind an empty head");
    assert property (@(posedge clk) disable iff (!reset_n)
                     fill[q] |-> stage_count[q] == '0 || (stage_count[q] == SLOT_BITS'(1) && stage_take[q]))
      else $error("row loaded into a staging row that is not empty");
    assert property (@(posedge clk) disable iff (!reset_n)
                     stage_count[q] != '0 |->
                     (SLOT_BITS+1)'(stage_read[q]) + (SLOT_BITS+1)'(stage_count[q])
                     <= (SLOT_BITS+1)'(POINTERS_PER_ROW))
      else $error("staging row read beyond its pointers");
    assert property (@(posedge clk) disable iff (!reset_n) rows[q] <= ROW_COUNT_BITS'(QUEUE_ROWS))
      else $error("queue region overflow");
    assert property (@(posedge clk) disable iff (!reset_n) held == (DEPTH_BITS+3)'(held_count[q]))
      else $error("queue %0d depth does not match its pointers", q);
  end

endmodule
