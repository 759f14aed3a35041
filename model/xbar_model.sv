// Tangram-XBAR transaction model
package xbar_model_pkg;

  import xbar_pkg::*;

  typedef logic [NUM_BEATS*BEAT_BITS-1:0] cell_t;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_FREE_COUNT = 8'h02;
  localparam logic [7:0] REG_DISCARD_COUNT = 8'h08;
  localparam logic [7:0] REG_QUEUE_DEPTH = 8'h10;
  localparam logic [7:0] REG_DROP_THRESHOLD = 8'h20;
  localparam logic [7:0] REG_DROP_COUNT = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h5842_0100;

  localparam int NUM_CLASSES = 2;
  localparam int SERIAL_BITS = 24;

  // data cell fields
  function automatic logic [7:0] bitmap_of(cell_t cell_data);
    return cell_data[7:0];
  endfunction

  function automatic int source_of(cell_t cell_data);
    return int'(cell_data[10:8]);
  endfunction

  function automatic int unsigned serial_of(cell_t cell_data);
    return int'(cell_data[39:16]);
  endfunction

  function automatic int class_of(logic [7:0] bitmap);
    return ($countones(bitmap) > 1) ? 1 : 0;
  endfunction

  function automatic string class_name(int class_index);
    return (class_index != 0) ? "multicast" : "unicast";
  endfunction

  function automatic cell_t data_cell(int source, int unsigned serial, logic [7:0] bitmap, cell_t fill);
    cell_t cell_data;
    cell_data = fill;
    cell_data[7:0] = bitmap;
    cell_data[10:8] = source[2:0];
    cell_data[15:11] = '0;
    cell_data[39:16] = serial[SERIAL_BITS-1:0];
    return cell_data;
  endfunction

  // Leave the reserved bits and beats 1 to 7 random, since the switch must ignore them.
  function automatic cell_t config_cell(logic write, logic [7:0] address, logic [7:0] tag, logic [31:0] data, cell_t fill);
    cell_t cell_data;
    cell_data = fill;
    cell_data[7:0] = 8'h00;
    cell_data[8] = write;
    cell_data[23:16] = address;
    cell_data[31:24] = tag;
    cell_data[63:32] = data;
    return cell_data;
  endfunction

  function automatic logic [31:0] reply_header(logic write, logic [7:0] address, logic [7:0] tag);
    return {tag, address, 1'b1, 6'b0, write, 8'h00};
  endfunction

  typedef enum int {
    VALUE_FIXED,
    VALUE_FREE_COUNT,
    VALUE_QUEUE_DEPTH,
    VALUE_DISCARD_COUNT
  } value_kind_t;

  typedef struct {
    int unsigned serial;
    cell_t data;
  } expected_cell_t;

  typedef struct {
    logic write;
    logic [7:0] address;
    logic [7:0] tag;
    value_kind_t kind;
    int index;
    longint value;
    longint peak;
    longint floor;
  } expected_reply_t;

  class xbar_model;

    longint now;
    int errors;
    int error_limit = 20;

    // expected data cells, by egress port, ingress port and class
    expected_cell_t expected[NUM_PORTS*NUM_PORTS*NUM_CLASSES][$];
    int copies_left[longint];
    int queue_copies[NUM_QUEUES];

    // configuration
    expected_reply_t replies[$];
    logic [31:0] scratch;
    int discard_started[NUM_PORTS];
    int discard_count[NUM_PORTS];

    // statistics
    int cells_in;
    int copies_out;
    int replies_seen;
    int discards_total;
    int order_errors;
    logic [31:0] last_reply_value;

    function new();
      errors = 0;
      cells_in = 0;
      copies_out = 0;
      replies_seen = 0;
      discards_total = 0;
      order_errors = 0;
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR at cycle %0d: %s", now, text);
    endfunction

    // Clear everything the switch loses at reset.
    function void reset();
      foreach (expected[index])
        expected[index].delete();
      copies_left.delete();
      foreach (queue_copies[q])
        queue_copies[q] = 0;
      replies.delete();
      scratch = '0;
      foreach (discard_count[p]) begin
        discard_started[p] = 0;
        discard_count[p] = 0;
      end
    endfunction

    function int slot(int egress, int ingress, int class_index);
      return (egress * NUM_PORTS + ingress) * NUM_CLASSES + class_index;
    endfunction

    function longint key_of(int source, int unsigned serial);
      return (longint'(source) << SERIAL_BITS) | longint'(serial);
    endfunction

    function int stored_cells();
      return copies_left.num();
    endfunction

    function bit idle();
      return copies_left.num() == 0 && replies.size() == 0;
    endfunction

    // Tracked registers follow the switch state, so they are checked against bounds.
    function longint tracked_level(value_kind_t kind, int index);
      case (kind)
        VALUE_FREE_COUNT: return longint'(stored_cells());
        VALUE_QUEUE_DEPTH: return longint'(queue_copies[index]);
        default: return 0;
      endcase
    endfunction

    function void raise_peaks();
      foreach (replies[i])
        if (replies[i].kind != VALUE_FIXED && tracked_level(replies[i].kind, replies[i].index) > replies[i].peak)
          replies[i].peak = tracked_level(replies[i].kind, replies[i].index);
    endfunction

    // Find how a register is checked
    function void classify(ref expected_reply_t reply);
      reply.kind = VALUE_FIXED;
      reply.index = 0;
      if (reply.address == REG_FREE_COUNT) begin
        reply.kind = VALUE_FREE_COUNT;
      end else if (reply.address > REG_DISCARD_COUNT && reply.address < REG_DISCARD_COUNT + NUM_PORTS) begin
        reply.kind = VALUE_DISCARD_COUNT;
        reply.index = reply.address - REG_DISCARD_COUNT;
      end else if (reply.address >= REG_QUEUE_DEPTH && reply.address < REG_QUEUE_DEPTH + NUM_QUEUES) begin
        reply.kind = VALUE_QUEUE_DEPTH;
        reply.index = reply.address - REG_QUEUE_DEPTH;
      end
    endfunction

    // Apply a request to the fixed registers
    function longint fixed_value(logic write, logic [7:0] address, logic [31:0] data);
      if (address == REG_ID)
        return ID_VALUE;
      if (address == REG_SCRATCH) begin
        if (write)
          scratch = data;
        return scratch;
      end
      return 0;
    endfunction

    // Beat 0 of an ingress cell transferred. The switch reads only beat 0 of a request, so its
    // reply can leave before the request's last beat arrives.
    function void ingress_start(int port, cell_t cell_data);
      expected_reply_t reply;
      if (bitmap_of(cell_data) != 0)
        return;
      if (port != 0) begin
        discard_started[port]++;
        return;
      end
      reply.write = cell_data[8];
      reply.address = cell_data[23:16];
      reply.tag = cell_data[31:24];
      reply.floor = 0;
      classify(reply);
      reply.value = fixed_value(reply.write, reply.address, cell_data[63:32]);
      reply.peak = tracked_level(reply.kind, reply.index);

      // Allow one discard that is still on its way into the counter when the request samples it.
      if (reply.kind == VALUE_DISCARD_COUNT && discard_count[reply.index] > 0)
        reply.floor = discard_count[reply.index] - 1;
      replies.push_back(reply);
    endfunction

    // Beat 7 of an ingress cell transferred.
    function void ingress_cell(int port, cell_t cell_data);
      logic [7:0] bitmap;
      int class_index;
      int unsigned serial;
      bitmap = bitmap_of(cell_data);

      // configuration request, answered from beat 0
      if (bitmap == 0 && port == 0)
        return;

      // discard
      if (bitmap == 0) begin
        discard_count[port]++;
        discards_total++;
        return;
      end

      // stored cell
      class_index = class_of(bitmap);
      serial = serial_of(cell_data);
      if (source_of(cell_data) != port)
        error($sformatf("bench fault: cell on ingress port %0d names source %0d", port, source_of(cell_data)));
      if (copies_left.exists(key_of(port, serial)))
        error($sformatf("bench fault: serial %0d of port %0d used twice", serial, port));
      copies_left[key_of(port, serial)] = $countones(bitmap);
      for (int egress = 0; egress < NUM_PORTS; egress++)
        if (bitmap[egress]) begin
          expected[slot(egress, port, class_index)].push_back('{serial: serial, data: cell_data});
          queue_copies[2 * egress + class_index]++;
        end
      cells_in++;
      raise_peaks();
    endfunction

    // A whole cell left on an egress port.
    function void egress_cell(int port, cell_t cell_data);
      logic [7:0] bitmap;
      int source;
      int class_index;
      int unsigned serial;
      int queue_index;
      int found;
      longint key;
      bitmap = bitmap_of(cell_data);

      if (bitmap == 0) begin
        check_reply(port, cell_data);
        return;
      end

      source = source_of(cell_data);
      serial = serial_of(cell_data);
      class_index = class_of(bitmap);
      key = key_of(source, serial);
      if (!bitmap[port]) begin
        error($sformatf("cell %0d of port %0d left on egress port %0d, outside its bitmap %08b", serial, source, port, bitmap));
        return;
      end

      queue_index = slot(port, source, class_index);
      found = -1;
      foreach (expected[queue_index][i])
        if (found < 0 && expected[queue_index][i].serial == serial)
          found = i;
      if (found < 0) begin
        error($sformatf("unexpected or duplicate cell %0d of port %0d on egress port %0d (bitmap %08b)", serial, source, port, bitmap));
        return;
      end
      if (found > 0) begin
        order_errors++;
        error($sformatf("order: %s cell %0d of port %0d left egress port %0d before cell %0d, which is late or lost",
                        class_name(class_index), serial, source, port, expected[queue_index][0].serial));
      end
      compare_cell(port, expected[queue_index][found].data, cell_data);
      expected[queue_index].delete(found);
      queue_copies[2 * port + class_index]--;
      copies_out++;
      if (copies_left.exists(key)) begin
        copies_left[key] = copies_left[key] - 1;
        if (copies_left[key] == 0)
          copies_left.delete(key);
      end
    endfunction

    function void compare_cell(int port, cell_t wanted, cell_t seen);
      for (int beat = 0; beat < NUM_BEATS; beat++)
        if (seen[beat*BEAT_BITS +: BEAT_BITS] != wanted[beat*BEAT_BITS +: BEAT_BITS]) begin
          error($sformatf("payload mismatch on egress port %0d, cell %0d of port %0d, beat %0d: %016h, expected %016h", port,
                          serial_of(wanted), source_of(wanted), beat, seen[beat*BEAT_BITS +: BEAT_BITS],
                          wanted[beat*BEAT_BITS +: BEAT_BITS]));
          return;
        end
    endfunction

    // Check a reply cell against the oldest request
    function void check_reply(int port, cell_t cell_data);
      expected_reply_t reply;
      logic [31:0] value;
      longint low;
      longint high;
      if (port != 0) begin
        error($sformatf("cell with an empty bitmap left egress port %0d: %016h", port, cell_data[63:0]));
        return;
      end
      if (replies.size() == 0) begin
        error($sformatf("unexpected reply or empty-bitmap cell on egress port 0: %016h", cell_data[63:0]));
        return;
      end
      reply = replies.pop_front();
      replies_seen++;
      value = cell_data[63:32];
      last_reply_value = value;
      if (cell_data[31:0] != reply_header(reply.write, reply.address, reply.tag)) begin
        error($sformatf("reply header %08h, expected %08h (address %02h, tag %02h)", cell_data[31:0],
                        reply_header(reply.write, reply.address, reply.tag), reply.address, reply.tag));
        return;
      end
      if (cell_data[NUM_BEATS*BEAT_BITS-1:BEAT_BITS] != '0)
        error($sformatf("reply to address %02h has nonzero beats 1 to 7", reply.address));
      case (reply.kind)
        VALUE_FREE_COUNT: begin
          low = NUM_CELLS - reply.peak;
          high = NUM_CELLS;
        end
        VALUE_QUEUE_DEPTH: begin
          low = 0;
          high = reply.peak;
        end
        VALUE_DISCARD_COUNT: begin
          low = reply.floor;
          high = discard_started[reply.index];
        end
        default: begin
          low = reply.value;
          high = reply.value;
        end
      endcase
      if (reply.kind == VALUE_DISCARD_COUNT) begin
        low = low % 65536;
        high = high % 65536;
      end
      if (longint'(value) < low || longint'(value) > high) begin
        if (low == high)
          error($sformatf("register %02h read %0d (%08h), expected %0d (%08h)", reply.address, value, value, low, low[31:0]));
        else
          error($sformatf("register %02h read %0d, expected %0d to %0d", reply.address, value, low, high));
      end
    endfunction

    function int outstanding_copies();
      int total;
      total = 0;
      foreach (expected[index])
        total += expected[index].size();
      return total;
    endfunction

    // Whether an egress port still owes a copy of a cell
    function bit owed(int egress, int source, logic [7:0] bitmap, int unsigned serial);
      foreach (expected[slot(egress, source, class_of(bitmap))][i])
        if (expected[slot(egress, source, class_of(bitmap))][i].serial == serial)
          return 1;
      return 0;
    endfunction

    function int copies_for(int egress);
      return queue_copies[2 * egress] + queue_copies[2 * egress + 1];
    endfunction

    // List what never left the switch.
    function void report_missing();
      foreach (expected[index])
        if (expected[index].size() > 0) begin
          error($sformatf("missing: %0d %s cells of port %0d for egress port %0d, first %0d", expected[index].size(),
                          class_name(index % NUM_CLASSES), (index / NUM_CLASSES) % NUM_PORTS,
                          index / (NUM_PORTS * NUM_CLASSES), expected[index][0].serial));
        end
      if (replies.size() > 0)
        error($sformatf("missing: %0d configuration replies, first to address %02h tag %02h", replies.size(),
                        replies[0].address, replies[0].tag));
    endfunction

  endclass

endpackage
