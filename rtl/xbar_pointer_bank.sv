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
  localparam int HEAD_SLOTS = POINTERS_PER_ROW + 1;
  localparam int ROW_POINTER_BITS = $clog2(QUEUE_ROWS);
  localparam int ROW_COUNT_BITS = ROW_POINTER_BITS + 1;

  // Queue state
  logic [QUEUES-1:0][HEAD_SLOTS-1:0][CELL_BITS-1:0]       head_row;
  logic [QUEUES-1:0][2:0]                                 head_count;
  logic [QUEUES-1:0][POINTERS_PER_ROW-1:0][CELL_BITS-1:0] tail_row;
  logic [QUEUES-1:0][2:0]                                 tail_count;
  logic [QUEUES-1:0][ROW_COUNT_BITS-1:0]                  rows;
  logic [QUEUES-1:0][ROW_POINTER_BITS-1:0]                read_row;
  logic [QUEUES-1:0][ROW_POINTER_BITS-1:0]                write_row;

  // SRAM access granted in the previous cycle, and the row it read
  logic                        access_valid;
  logic                        access_write;
  logic [1:0]                  access_queue;
  logic [ROW_POINTER_BITS-1:0] access_row;
  logic                        load_valid;
  logic [1:0]                  load_queue;

  // Decide the moves of each queue. A head row is low when at most one
  // pointer stays after this cycle's pop, and a queue with a row read in
  // flight waits for it.
  logic [QUEUES-1:0][2:0] base;
  logic [QUEUES-1:0]      low;
  logic [QUEUES-1:0]      loading;
  logic [QUEUES-1:0]      writing;
  logic [QUEUES-1:0]      busy;
  logic [QUEUES-1:0]      read_request;
  logic [QUEUES-1:0]      write_request;
  logic [QUEUES-1:0]      move_tail;
  logic [QUEUES-1:0]      push_head;
  logic [QUEUES-1:0]      push_tail;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      base[q]          = head_count[q] - {2'b00, pop_valid[q]};
      low[q]           = pop_valid[q] ? head_count[q] <= 3'd2 : head_count[q] <= 3'd1;
      loading[q]       = load_valid && load_queue == 2'(q);
      writing[q]       = access_valid && access_write && access_queue == 2'(q);
      busy[q]          = loading[q] || (access_valid && !access_write && access_queue == 2'(q));
      read_request[q]  = rows[q] != '0 && !busy[q] && low[q];
      move_tail[q]     = rows[q] == '0 && !busy[q] && tail_count[q] != '0 && low[q];
      write_request[q] = tail_count[q] == 3'(POINTERS_PER_ROW) && !move_tail[q] && !writing[q];
      push_head[q]     = push_valid[q] && rows[q] == '0 && !busy[q] && tail_count[q] == '0
                         && (pop_valid[q] || head_count[q] < 3'(HEAD_SLOTS));
      push_tail[q]     = push_valid[q] && !push_head[q];
    end
  end

  // Give the SRAM to a refill first, then to a full tail row
  logic [QUEUES-1:0] read_grant;
  logic [QUEUES-1:0] write_grant;
  logic [1:0]        grant_queue;

  always_comb begin
    read_grant  = '0;
    write_grant = '0;
    grant_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (read_request[q] && read_grant == '0) begin
        read_grant[q] = 1'b1;
        grant_queue   = 2'(q);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (write_request[q] && read_grant == '0 && write_grant == '0) begin
        write_grant[q] = 1'b1;
        grant_queue    = 2'(q);
      end
    end
  end

  // Register the grant, so that every SRAM input comes from a flop through
  // one small mux. A tail row stays in place until its write cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      load_valid   <= 1'b0;
    end else begin
      access_valid <= read_grant != '0 || write_grant != '0;
      load_valid   <= access_valid && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= write_grant != '0;
    access_queue <= grant_queue;
    access_row   <= write_grant != '0 ? write_row[grant_queue] : read_row[grant_queue];
    load_queue   <= access_queue;
  end

  // Pointer SRAM
  logic [63:0] write_data;

  // A row fills 55 or 60 of the 64 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_data = 64'(tail_row[access_queue]);

  xbar_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (access_valid),
    .write_enable (access_write),
    .address      ({access_queue, access_row}),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  logic [POINTERS_PER_ROW-1:0][CELL_BITS-1:0] loaded_row;

  assign loaded_row = read_data[POINTERS_PER_ROW*CELL_BITS-1:0];

  // Next head row: an entry loads on a pop (shifting) or when a row, the
  // tail or the push lands on it. The place after the pop is compared
  // directly, without the subtract.
  logic [QUEUES-1:0][HEAD_SLOTS-1:0][CELL_BITS-1:0]       head_source;
  logic [QUEUES-1:0][HEAD_SLOTS-1:0]                      head_load;
  logic [QUEUES-1:0][2:0]                                 next_head_count;
  logic [QUEUES-1:0][POINTERS_PER_ROW-1:0][CELL_BITS-1:0] fill_row;
  logic [QUEUES-1:0][HEAD_SLOTS-1:0]                      place;

  always_comb begin
    logic write;

    for (int q = 0; q < QUEUES; q++) begin
      for (int k = 0; k < HEAD_SLOTS; k++)
        place[q][k] = pop_valid[q] ? head_count[q] == 3'(k + 1) : head_count[q] == 3'(k);
      fill_row[q] = loading[q] ? loaded_row : tail_row[q];
      for (int i = 0; i < HEAD_SLOTS; i++) begin
        write = 1'b1;
        if ((loading[q] || move_tail[q]) && place[q][0] && i < POINTERS_PER_ROW)
          head_source[q][i] = fill_row[q][i];
        else if ((loading[q] || move_tail[q]) && place[q][1] && i > 0)
          head_source[q][i] = fill_row[q][i-1];
        else if (!loading[q] && !move_tail[q] && push_head[q] && place[q][i])
          head_source[q][i] = push_cell[q];
        else begin
          write = 1'b0;
          head_source[q][i] = head_row[q][i < HEAD_SLOTS - 1 ? i + 1 : i];
        end
        head_load[q][i] = write || pop_valid[q];
      end
      if (loading[q])
        next_head_count[q] = base[q] + 3'(POINTERS_PER_ROW);
      else if (move_tail[q])
        next_head_count[q] = base[q] + tail_count[q];
      else
        next_head_count[q] = base[q] + {2'b00, push_head[q]};
    end
  end

  // Next tail row: a push lands in slot 0 when the row empties, else behind
  // the last pointer
  logic [QUEUES-1:0][POINTERS_PER_ROW-1:0] tail_load;
  logic [QUEUES-1:0][2:0]                  next_tail_count;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < POINTERS_PER_ROW; i++)
        tail_load[q][i] = push_tail[q]
                          && ((move_tail[q] || writing[q]) ? i == 0 : tail_count[q] == 3'(i));
      if (move_tail[q] || writing[q])
        next_tail_count[q] = {2'b00, push_tail[q]};
      else
        next_tail_count[q] = tail_count[q] + {2'b00, push_tail[q]};
    end
  end

  // Staging row registers, each entry behind its own clock gate
  for (genvar q = 0; q < QUEUES; q++) begin : staging
    for (genvar i = 0; i < HEAD_SLOTS; i++) begin : head_entry
      logic                 gated_clk;
      logic [CELL_BITS-1:0] value;

      xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (head_load[q][i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= head_source[q][i];
      end

      assign head_row[q][i] = value;
    end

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
  // depth and tail count, to keep the adder out of its path.
  logic [QUEUES-1:0][DEPTH_BITS-1:0] next_depth;
  logic [QUEUES-1:0]                 next_ready;

  always_comb begin
    logic depth_room;
    logic tail_room;

    for (int q = 0; q < QUEUES; q++) begin
      next_depth[q] = depth[q] + DEPTH_BITS'(push_valid[q]) - DEPTH_BITS'(pop_valid[q]);
      if (push_valid[q] && !pop_valid[q])
        depth_room = depth[q] < DEPTH_BITS'(QUEUE_CAPACITY - 1);
      else if (pop_valid[q] && !push_valid[q])
        depth_room = 1'b1;
      else
        depth_room = depth[q] < DEPTH_BITS'(QUEUE_CAPACITY);
      if (move_tail[q] || writing[q])
        tail_room = 1'b1;
      else if (push_tail[q])
        tail_room = tail_count[q] < 3'(POINTERS_PER_ROW - 1);
      else
        tail_room = tail_count[q] < 3'(POINTERS_PER_ROW);
      next_ready[q] = depth_room && tail_room;
    end
  end

  // Update the queues
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_count  <= '0;
      head_valid  <= '0;
      tail_count  <= '0;
      rows        <= '0;
      read_row    <= '0;
      write_row   <= '0;
      depth       <= '0;
      queue_ready <= '1;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        head_count[q]  <= next_head_count[q];
        head_valid[q]  <= next_head_count[q] != '0;
        tail_count[q]  <= next_tail_count[q];
        rows[q]        <= rows[q] + ROW_COUNT_BITS'(write_grant[q]) - ROW_COUNT_BITS'(read_grant[q]);
        read_row[q]    <= read_row[q] + ROW_POINTER_BITS'(read_grant[q]);
        write_row[q]   <= write_row[q] + ROW_POINTER_BITS'(write_grant[q]);
        depth[q]       <= next_depth[q];
        queue_ready[q] <= next_ready[q];
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : queue_output
    assign head_cell[q] = head_row[q][0];
  end

  // Checks
  for (genvar q = 0; q < QUEUES; q++) begin : queue_check
    logic [DEPTH_BITS+2:0] held;

    assign held = (DEPTH_BITS+3)'(head_count[q]) + (DEPTH_BITS+3)'(tail_count[q])
                  + (DEPTH_BITS+3)'(rows[q]) * (DEPTH_BITS+3)'(POINTERS_PER_ROW)
                  + (busy[q] ? (DEPTH_BITS+3)'(POINTERS_PER_ROW) : '0)
                  - (writing[q] ? (DEPTH_BITS+3)'(POINTERS_PER_ROW) : '0);

    assert property (@(posedge clk) disable iff (!reset_n) push_valid[q] |-> queue_ready[q])
      else $error("push into a full queue %0d", q);
    assert property (@(posedge clk) disable iff (!reset_n) pop_valid[q] |-> head_count[q] != '0)
      else $error("pop of an empty queue %0d", q);
    assert property (@(posedge clk) disable iff (!reset_n) loading[q] |-> base[q] <= 3'd1)
      else $error("row loaded into a full head row");
    assert property (@(posedge clk) disable iff (!reset_n) rows[q] <= ROW_COUNT_BITS'(QUEUE_ROWS))
      else $error("queue region overflow");
    assert property (@(posedge clk) disable iff (!reset_n) held == (DEPTH_BITS+3)'(depth[q]))
      else $error("queue %0d depth does not match its pointers", q);
  end

endmodule
