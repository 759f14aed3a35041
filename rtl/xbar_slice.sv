// Buffer slice
module xbar_slice
  import xbar_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic [SLICE_CHAINS-1:0]                          scan_in,
  output logic [SLICE_CHAINS-1:0]                          scan_out,

  input  logic [NUM_PORTS-1:0]                             ing_valid,
  input  logic [NUM_PORTS-1:0][BEAT_INDEX_BITS-1:0]        ing_beat,
  input  logic [NUM_PORTS-1:0]                             ing_buf,
  input  logic [NUM_PORTS-1:0][LANE_BITS-1:0]              ing_lane,

  input  logic [NUM_BANKS-1:0]                             cmd_valid,
  input  logic [NUM_BANKS-1:0]                             cmd_write,
  input  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0]          cmd_row,
  input  logic [NUM_BANKS-1:0][PORT_BITS-1:0]              cmd_port,
  input  logic [NUM_BANKS-1:0]                             cmd_buf,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]              cmd_mask,
  input  logic [NUM_PORTS-1:0]                             cmd_load_buf,
  input  logic [NUM_PORTS-1:0]                             cmd_shift,
  input  logic [NUM_PORTS-1:0]                             cmd_shift_buf,
  input  logic [NUM_PORTS-1:0][BEAT_INDEX_BITS-1:0]        cmd_shift_beat,

  output logic [NUM_PORTS-1:0][LANE_BITS-1:0]              egr_lane
);

  // sample the reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // tie off the scan chains
  assign scan_out = '0;

  // assemble the ingress rows
  logic [NUM_PORTS-1:0][1:0][NUM_BEATS-1:0][LANE_BITS-1:0] ingress_row;

  for (genvar index = 0; index < NUM_PORTS; index++) begin : ingress
    xbar_slice_ingress u_ingress (
      .clk     (clk),
      .rst_n   (rst_n_q),
      .scan_en (scan_en),
      .valid   (ing_valid[index]),
      .beat    (ing_beat[index]),
      .buffer  (ing_buf[index]),
      .lane    (ing_lane[index]),
      .row     (ingress_row[index])
    );
  end

  // register the commands
  logic [NUM_BANKS-1:0]                      cmd_valid_q;
  logic [NUM_BANKS-1:0]                      cmd_write_q;
  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0]   cmd_row_q;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0]       cmd_port_q;
  logic [NUM_BANKS-1:0]                      cmd_buf_q;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]       cmd_mask_q;
  logic [NUM_PORTS-1:0]                      cmd_load_buf_q;
  logic [NUM_PORTS-1:0]                      cmd_shift_q;
  logic [NUM_PORTS-1:0]                      cmd_shift_buf_q;
  logic [NUM_PORTS-1:0][BEAT_INDEX_BITS-1:0] cmd_shift_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cmd_valid_q <= '0;
      cmd_shift_q <= '0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_shift_q <= cmd_shift;
    end
  end

  always_ff @(posedge clk) begin
    cmd_write_q <= cmd_write;
    cmd_row_q <= cmd_row;
    cmd_port_q <= cmd_port;
    cmd_buf_q <= cmd_buf;
    cmd_mask_q <= cmd_mask;
    cmd_load_buf_q <= cmd_load_buf;
    cmd_shift_buf_q <= cmd_shift_buf;
    cmd_shift_beat_q <= cmd_shift_beat;
  end

  // select the write rows and access the banks
  // The source is decoded into AND-OR terms because they map to AO222 cells, far smaller than a 16-to-1 mux tree.
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] read_data;

  for (genvar index = 0; index < NUM_BANKS; index++) begin : bank
    logic [ROW_BITS-1:0] write_data;

    always_comb begin
      write_data = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (cmd_port_q[index] == PORT_BITS'(port) && cmd_buf_q[index] == 1'(buffer)) begin
            write_data = write_data | ingress_row[port][buffer];
          end
        end
      end
    end

    xbar_sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (cmd_valid_q[index]),
      .write_enable (cmd_write_q[index]),
      .address      (cmd_row_q[index]),
      .write_data   (write_data),
      .read_data    (read_data[index])
    );
  end

  // delay the read select by the macro latency
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] read_mask;
  logic [NUM_PORTS-1:0]                read_load_buf;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_mask <= '0;
    end else begin
      for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
        read_mask[bank_index] <= (cmd_valid_q[bank_index] & ~cmd_write_q[bank_index]) ? cmd_mask_q[bank_index] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_load_buf <= cmd_load_buf_q;
  end

  // steer the read rows to the egress ports
  // Banks that were not read leave X on read_data, so every bank is masked before the OR.
  logic [NUM_PORTS-1:0]               egress_load;
  logic [NUM_PORTS-1:0][ROW_BITS-1:0] egress_data;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      egress_load[port] = 1'b0;
      egress_data[port] = '0;
      for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
        egress_load[port] = egress_load[port] | read_mask[bank_index][port];
        egress_data[port] = egress_data[port] | ({ROW_BITS{read_mask[bank_index][port]}} & read_data[bank_index]);
      end
    end
  end

  // load and shift the egress rows
  for (genvar index = 0; index < NUM_PORTS; index++) begin : egress
    xbar_slice_egress u_egress (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (egress_load[index]),
      .load_buf   (read_load_buf[index]),
      .load_row   (egress_data[index]),
      .shift      (cmd_shift_q[index]),
      .shift_buf  (cmd_shift_buf_q[index]),
      .shift_beat (cmd_shift_beat_q[index]),
      .lane       (egr_lane[index])
    );
  end

`ifndef SYNTHESIS
  // check bank commands
  for (genvar index = 0; index < NUM_BANKS; index++) begin : bank_check
    logic [BANK_ROWS-1:0] written;

    // record the rows written since reset
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        written <= '0;
      end else if (cmd_valid_q[index] && cmd_write_q[index]) begin
        written[cmd_row_q[index]] <= 1'b1;
      end
    end

    command_known: assert property (
      @(posedge clk) disable iff (!rst_n_q)
      cmd_valid_q[index] |-> !$isunknown({cmd_write_q[index], cmd_row_q[index]})
    ) else $error("bank %0d: unknown command", index);

    read_of_written_row: assert property (
      @(posedge clk) disable iff (!rst_n_q)
      cmd_valid_q[index] && !cmd_write_q[index] |-> written[cmd_row_q[index]]
    ) else $error("bank %0d: read of row %0d, not written since reset", index, cmd_row_q[index]);

    write_source_in_range: assert property (
      @(posedge clk) disable iff (!rst_n_q)
      cmd_valid_q[index] && cmd_write_q[index] |-> !$isunknown({cmd_port_q[index], cmd_buf_q[index]}) && int'(cmd_port_q[index]) < NUM_PORTS
    ) else $error("bank %0d: write from port %0d buffer %0d", index, cmd_port_q[index], cmd_buf_q[index]);
  end

  // check that one read at most names each egress port
  for (genvar index = 0; index < NUM_PORTS; index++) begin : egress_check
    logic [NUM_BANKS-1:0] naming_reads;

    for (genvar bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin : naming_bank
      assign naming_reads[bank_index] = cmd_valid_q[bank_index] & ~cmd_write_q[bank_index] & cmd_mask_q[bank_index][index];
    end

    one_read_per_port: assert property (
      @(posedge clk) disable iff (!rst_n_q)
      $onehot0(naming_reads)
    ) else $error("egress port %0d: named by reads of banks %b", index, naming_reads);
  end
`endif

endmodule
