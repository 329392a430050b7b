// Reference model of the TSU in program order, with the bench's array and L1 data functions
`ifndef TSU_MODEL_SV
`define TSU_MODEL_SV

package tsu_model_pkg;

  typedef logic [511:0] row_t;
  typedef logic [15:0][511:0] b_rows_t;

  localparam int KIND_LOAD   = 0;
  localparam int KIND_STORE  = 1;
  localparam int KIND_ZERO   = 2;
  localparam int KIND_B      = 3;
  localparam int KIND_AC     = 4;
  localparam int KIND_CONFIG = 5;

  localparam int TRANSFER_WAITING = 0;
  localparam int TRANSFER_SENT    = 1;
  localparam int TRANSFER_RESULT  = 2;

  // data functions

  function automatic logic [63:0] scramble(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic row_t hash_row(logic [63:0] key);
    row_t value;
    for (int lane = 0; lane < 8; lane++)
      value[64*lane +: 64] = scramble(key ^ (64'(lane + 1) << 56));
    return value;
  endfunction

  function automatic row_t rotate_left(row_t value, int amount);
    int shift;
    shift = amount % 512;
    if (shift == 0)
      return value;
    return (value << shift) | (value >> (512 - shift));
  endfunction

  function automatic row_t byte_mask(int bytes);
    row_t mask;
    mask = '0;
    for (int i = 0; i < 64; i++)
      if (i < bytes)
        mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic row_t load_row(int epoch, int index);
    return hash_row({16'h4C31, 16'(epoch), 32'(index)});
  endfunction

  // The bench's array returns C xor rotated A xor a mix of all sixteen B rows, each rotated by
  // its position, plus a constant per format, so that a wrong operand, a wrong B row in any
  // position, a wrong format or a lost write all change the result.
  function automatic row_t array_result(row_t a, row_t c, logic format, b_rows_t b);
    row_t mix;
    mix = format ? hash_row(64'hB0F1_6000_0000_0001) : hash_row(64'h1E78_0000_0000_0001);
    for (int i = 0; i < 16; i++)
      mix ^= rotate_left(b[i], 31 * i + 1 + (format ? 5 : 0));
    return c ^ rotate_left(a, format ? 24 : 8) ^ mix;
  endfunction

  function automatic string row_difference(row_t expected, row_t seen);
    for (int i = 0; i < 64; i++)
      if (expected[8*i +: 8] !== seen[8*i +: 8])
        return $sformatf("first difference at byte %0d (expected %02h, seen %02h), expected word %0d %016h, seen %016h",
                         i, expected[8*i +: 8], seen[8*i +: 8], i / 8, expected[64*(i/8) +: 64], seen[64*(i/8) +: 64]);
    return "no difference";
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_LOAD:   return "row load";
      KIND_STORE:  return "row store";
      KIND_ZERO:   return "tile zero";
      KIND_B:      return "B row";
      KIND_AC:     return "A/C row";
      KIND_CONFIG: return "configuration";
      default:     return "reserved kind";
    endcase
  endfunction

  typedef struct {
    int   id;
    int   kind;
    int   tile;
    int   row;
    int   accept_cycle;
    bit   fault;
    int   load_index;
    int   event_cycle;
    int   serial;
    int   product;
  } uop_t;

  typedef struct {
    int   id;
    int   phase;
    int   kind;
    int   row;
    logic format;
    row_t a;
    row_t c;
    int   state;
    int   tag;
    int   send_cycle;
    int   result_cycle;
    int   product;
  } transfer_t;

  typedef struct {
    int   id;
    row_t data;
  } store_t;

  class tsu_model;

    // architectural state, as read
    int    tile_rows [8];
    int    tile_bytes [8];
    row_t  tiles [8][16];
    b_rows_t b_rows;

    // expectations
    uop_t      inflight [int];
    transfer_t transfers [int];
    int        tag_serial [int];
    store_t    stores [$];
    b_rows_t     phase_b [int];
    int        l1_sent [int];

    int epoch;
    int load_count;
    int serial_next;
    int phase;
    int last_dot_kind;

    // configuration packet
    int          config_beats;
    logic [63:0] config_slot [8];
    int          config_id;
    int          barrier [int];
    int          barrier_cycle;
    int          barrier_slots;
    int          barrier_slots_max;

    // busy-cycle count
    logic [31:0] busy_count;
    logic [31:0] busy_before;

    // product spread
    int product_count;
    int product_rows [int];
    int product_sent [int];
    int product_first [int];
    int product_last [int];

    // statistics
    int accepted_uops;
    int completed_uops;
    int faults_seen;
    int configs_applied;
    int configs_refused;
    int transfers_b;
    int transfers_ac;
    int store_rows;
    int results;
    int ac_in_array;
    int ac_in_array_max;
    int swaps;

    function new();
      epoch = 0;
      product_count = 0;
      accepted_uops = 0;
      completed_uops = 0;
      faults_seen = 0;
      configs_applied = 0;
      configs_refused = 0;
      transfers_b = 0;
      transfers_ac = 0;
      store_rows = 0;
      results = 0;
      ac_in_array_max = 0;
      swaps = 0;
      barrier_slots_max = 0;
      reset();
    endfunction

    // rst_n drops every micro-op in flight and restores the reset shape
    function void reset();
      for (int t = 0; t < 8; t++) begin
        tile_rows[t] = 16;
        tile_bytes[t] = 64;
        for (int r = 0; r < 16; r++)
          tiles[t][r] = '0;
      end
      b_rows = '0;
      inflight.delete();
      transfers.delete();
      tag_serial.delete();
      stores.delete();
      phase_b.delete();
      l1_sent.delete();
      barrier.delete();
      epoch++;
      load_count = 0;
      serial_next = 0;
      phase = 0;
      last_dot_kind = -1;
      config_beats = 0;
      config_id = -1;
      barrier_cycle = 0;
      barrier_slots = 0;
      busy_count = '0;
      busy_before = '0;
      ac_in_array = 0;
    endfunction

    function int inflight_count();
      return inflight.num();
    endfunction

    function bit drained();
      return inflight.num() == 0 && stores.size() == 0 && transfers.num() == 0 && config_beats == 0;
    endfunction

    function bit id_in_flight(int id);
      return inflight.exists(id);
    endfunction

    // cycle t is busy when some micro-op accepted before t-1 completes in t or later
    function void tick(int cycle);
      bit busy;
      busy = 0;
      foreach (inflight[id])
        if (inflight[id].accept_cycle <= cycle - 2)
          busy = 1;
      busy_before = busy_count;
      if (busy)
        busy_count = busy_count + 1;
    endfunction

    function void enter_phase(int kind);
      if (last_dot_kind != kind) begin
        phase++;
        last_dot_kind = kind;
        if (kind == KIND_AC)
          phase_b[phase] = b_rows;
      end
    endfunction

    function int add_transfer(int id, int kind, int row, logic format, row_t a, row_t c, int product);
      transfer_t entry;
      entry.id = id;
      entry.phase = phase;
      entry.kind = kind;
      entry.row = row;
      entry.format = format;
      entry.a = a;
      entry.c = c;
      entry.state = TRANSFER_WAITING;
      entry.tag = -1;
      entry.send_cycle = -1;
      entry.result_cycle = -1;
      entry.product = product;
      transfers[serial_next] = entry;
      serial_next++;
      return serial_next - 1;
    endfunction

    // one accepted slot, in program order
    function string accept(logic [63:0] slot, int cycle);
      uop_t entry;
      int   kind;
      int   tile;
      int   tile_a;
      int   row;
      logic format;
      row_t data;

      // uop_ready is registered and the port register feeds a two-slot skid buffer, so up to four
      // slots may still be taken after the last slot of a configuration before intake stops
      if (barrier.num() > 0 && cycle > barrier_cycle) begin
        barrier_slots++;
        if (barrier_slots > barrier_slots_max)
          barrier_slots_max = barrier_slots;
        if (barrier_slots > 4)
          return $sformatf("slot %0d after a configuration (ROB id %0d) was accepted in cycle %0d while it still waits for %0d older micro-ops, the oldest ROB id %0d",
                           barrier_slots, config_id, cycle, barrier.num(), oldest_barrier());
      end

      if (config_beats > 0) begin
        config_slot[8 - config_beats] = slot;
        config_beats--;
        if (config_beats == 0)
          finish_config(cycle);
        return "";
      end

      kind = int'(slot[2:0]);
      tile = int'(slot[13:11]);
      tile_a = int'(slot[16:14]);
      row = int'(slot[20:17]);
      format = slot[23];
      entry.id = int'(slot[10:3]);
      entry.kind = kind;
      entry.tile = tile;
      entry.row = row;
      entry.accept_cycle = cycle;
      entry.fault = 0;
      entry.load_index = -1;
      entry.event_cycle = -1;
      entry.serial = -1;
      entry.product = -1;
      if (inflight.exists(entry.id))
        return $sformatf("bench error: ROB id %0d presented while still in flight", entry.id);
      accepted_uops++;

      case (kind)
        KIND_LOAD: begin
          entry.load_index = load_count;
          load_count++;
          data = load_row(epoch, entry.load_index);
          if (row < tile_rows[tile])
            tiles[tile][row] = data & byte_mask(tile_bytes[tile]);
        end
        KIND_STORE: begin
          store_t expected;
          expected.id = entry.id;
          expected.data = tiles[tile][row];
          stores.push_back(expected);
        end
        KIND_ZERO: begin
          for (int r = 0; r < 16; r++)
            tiles[tile][r] = '0;
        end
        KIND_B: begin
          enter_phase(KIND_B);
          b_rows[row] = tiles[tile][row];
          entry.serial = add_transfer(entry.id, 1, row, format, tiles[tile][row], '0, -1);
        end
        KIND_AC: begin
          if (tile_a == tile) begin
            entry.fault = 1;
          end else begin
            row_t result;
            enter_phase(KIND_AC);
            if (slot[21]) begin
              product_count++;
              product_rows[product_count - 1] = 0;
              product_sent[product_count - 1] = 0;
            end
            entry.product = product_count - 1;
            product_rows[entry.product]++;
            entry.serial = add_transfer(entry.id, 2, row, format, tiles[tile_a][row], tiles[tile][row], entry.product);
            result = array_result(tiles[tile_a][row], tiles[tile][row], format, phase_b[phase]);
            if (row < tile_rows[tile])
              tiles[tile][row] = result & byte_mask(tile_bytes[tile]);
          end
        end
        KIND_CONFIG: begin
          config_slot[0] = slot;
          config_beats = 7;
          config_id = entry.id;
        end
        default: begin
          entry.fault = 1;
        end
      endcase
      inflight[entry.id] = entry;
      return "";
    endfunction

    function int oldest_barrier();
      int oldest;
      int age;
      oldest = -1;
      age = 0;
      foreach (barrier[id])
        if (oldest < 0 || barrier[id] < age) begin
          oldest = id;
          age = barrier[id];
        end
      return oldest;
    endfunction

    function void finish_config(int cycle);
      bit good;
      good = 1;
      if (config_slot[0][31:24] != 8'd1)
        good = 0;
      if (config_slot[0][63:32] != '0)
        good = 0;
      for (int t = 0; t < 8; t++) begin
        int rows;
        int bytes;
        rows = int'(config_slot[1][8*t +: 8]);
        bytes = int'(config_slot[2][8*t +: 8]);
        if (rows < 1 || rows > 16)
          good = 0;
        if (bytes < 1 || bytes > 64)
          good = 0;
      end
      for (int s = 3; s < 8; s++)
        if (config_slot[s] != '0)
          good = 0;
      if (good) begin
        for (int t = 0; t < 8; t++) begin
          tile_rows[t] = int'(config_slot[1][8*t +: 8]);
          tile_bytes[t] = int'(config_slot[2][8*t +: 8]);
          for (int r = 0; r < 16; r++)
            tiles[t][r] = '0;
        end
        configs_applied++;
      end else begin
        configs_refused++;
      end
      inflight[config_id].fault = !good;
      inflight[config_id].event_cycle = cycle;
      barrier.delete();
      foreach (inflight[id])
        if (id != config_id)
          barrier[id] = inflight[id].accept_cycle;
      barrier_cycle = cycle;
      barrier_slots = 0;
    endfunction

    function int current_phase();
      int lowest;
      lowest = -1;
      foreach (transfers[serial])
        if (transfers[serial].state == TRANSFER_WAITING && (lowest < 0 || transfers[serial].phase < lowest))
          lowest = transfers[serial].phase;
      return lowest;
    endfunction

    function string describe_phase(int which);
      int b_count;
      int ac_count;
      b_count = 0;
      ac_count = 0;
      foreach (transfers[serial])
        if (transfers[serial].state == TRANSFER_WAITING && transfers[serial].phase == which) begin
          if (transfers[serial].kind == 1)
            b_count++;
          else
            ac_count++;
        end
      return $sformatf("phase %0d waits with %0d B rows and %0d A/C rows", which, b_count, ac_count);
    endfunction

    // one operand transfer seen on the array port
    function string transfer(int kind, logic [7:0] tag, logic format, row_t a, row_t c, int cycle, b_rows_t array_b);
      int which;
      int found;
      which = current_phase();
      if (kind != 1 && kind != 2)
        return $sformatf("array_kind %0d is neither 1 (B row) nor 2 (A/C row)", kind);
      if (kind == 1 && tag[7:4] != 0)
        return $sformatf("B row transfer with tag %02h, whose bits 7:4 must be zero", tag);
      if (kind == 2 && tag[7:5] != 0)
        return $sformatf("A/C transfer with tag %02h outside 0 to 31", tag);
      if (kind == 2 && tag_serial.exists(int'(tag)))
        return $sformatf("A/C transfer reuses tag %0d, whose result has not returned (ROB id %0d)",
                         tag, transfers[tag_serial[int'(tag)]].id);
      if (which < 0)
        return $sformatf("%s transfer (tag %0d) when no operand transfer is expected", kind == 1 ? "B row" : "A/C row", tag);

      found = -1;
      foreach (transfers[serial])
        if (found < 0 && transfers[serial].state == TRANSFER_WAITING && transfers[serial].phase == which &&
            transfers[serial].kind == kind && transfers[serial].format == format && transfers[serial].a == a &&
            (kind == 1 ? transfers[serial].row == int'(tag[3:0]) : transfers[serial].c == c))
          found = serial;

      if (found < 0)
        return unmatched(kind, tag, format, a, c, which);

      if (kind == 2 && array_b != phase_b[which]) begin
        for (int i = 0; i < 16; i++)
          if (array_b[i] != phase_b[which][i])
            return $sformatf("A/C transfer of ROB id %0d while the array holds a B row %0d other than program order gives (%s)",
                             transfers[found].id, i, row_difference(phase_b[which][i], array_b[i]));
      end

      transfers[found].state = TRANSFER_SENT;
      transfers[found].send_cycle = cycle;
      if (kind == 2) begin
        int product;
        transfers[found].tag = int'(tag);
        tag_serial[int'(tag)] = found;
        transfers_ac++;
        ac_in_array++;
        if (ac_in_array > ac_in_array_max)
          ac_in_array_max = ac_in_array;
        product = transfers[found].product;
        if (product_sent[product] == 0)
          product_first[product] = cycle;
        product_last[product] = cycle;
        product_sent[product]++;
      end else begin
        transfers_b++;
      end
      return "";
    endfunction

    function string unmatched(int kind, logic [7:0] tag, logic format, row_t a, row_t c, int which);
      foreach (transfers[serial])
        if (transfers[serial].state == TRANSFER_WAITING && transfers[serial].phase != which &&
            transfers[serial].kind == kind && transfers[serial].a == a &&
            (kind == 1 ? transfers[serial].row == int'(tag[3:0]) : transfers[serial].c == c))
          return $sformatf("%s transfer of ROB id %0d (phase %0d) sent out of phase order: %s",
                           kind == 1 ? "B row" : "A/C row", transfers[serial].id, transfers[serial].phase, describe_phase(which));
      foreach (transfers[serial])
        if (transfers[serial].state == TRANSFER_WAITING && transfers[serial].phase == which && transfers[serial].kind == kind) begin
          if (kind == 1 && transfers[serial].row == int'(tag[3:0])) begin
            if (transfers[serial].format != format)
              return $sformatf("B row %0d of ROB id %0d sent with format %0d, expected %0d", tag[3:0], transfers[serial].id,
                               format, transfers[serial].format);
            return $sformatf("B row %0d of ROB id %0d carries wrong data: %s", tag[3:0], transfers[serial].id,
                             row_difference(transfers[serial].a, a));
          end
          if (kind == 2 && transfers[serial].a == a && transfers[serial].c == c)
            return $sformatf("A/C row of ROB id %0d sent with format %0d, expected %0d", transfers[serial].id, format,
                             transfers[serial].format);
          if (kind == 2 && transfers[serial].a == a)
            return $sformatf("A/C row with the A operand of ROB id %0d (row %0d) carries a wrong C row: %s",
                             transfers[serial].id, transfers[serial].row, row_difference(transfers[serial].c, c));
          if (kind == 2 && transfers[serial].c == c)
            return $sformatf("A/C row with the C operand of ROB id %0d (row %0d) carries a wrong A row: %s",
                             transfers[serial].id, transfers[serial].row, row_difference(transfers[serial].a, a));
        end
      return $sformatf("%s transfer (tag %0d, format %0d, A word 0 %016h, C word 0 %016h) matches no waiting transfer: %s",
                       kind == 1 ? "B row" : "A/C row", tag, format, a[63:0], c[63:0], describe_phase(which));
    endfunction

    // a result row from the array for a tag in flight
    function string result(int tag, int cycle);
      if (!tag_serial.exists(tag))
        return $sformatf("bench error: result for tag %0d, which is not in flight", tag);
      transfers[tag_serial[tag]].state = TRANSFER_RESULT;
      transfers[tag_serial[tag]].result_cycle = cycle;
      tag_serial.delete(tag);
      results++;
      ac_in_array--;
      return "";
    endfunction

    function string store_taken(int id, row_t data, int cycle);
      if (stores.size() == 0)
        return $sformatf("store row with l1_store_id %0d taken when no store row is expected", id);
      if (stores[0].id != id) begin
        foreach (stores[i])
          if (stores[i].id == id)
            return $sformatf("store rows out of program order: ROB id %0d taken while older ROB id %0d waits", id, stores[0].id);
        return $sformatf("store row with l1_store_id %0d taken, but the next store in program order is ROB id %0d", id,
                         stores[0].id);
      end
      if (stores[0].data != data)
        return $sformatf("store row of ROB id %0d carries wrong data: %s", id, row_difference(stores[0].data, data));
      stores.pop_front();
      store_rows++;
      if (inflight.exists(id))
        inflight[id].event_cycle = cycle;
      return "";
    endfunction

    function bit same_operands(int first, int second);
      return transfers[first].phase == transfers[second].phase && transfers[first].kind == transfers[second].kind &&
             transfers[first].a == transfers[second].a && transfers[first].c == transfers[second].c &&
             transfers[first].format == transfers[second].format;
    endfunction

    // Two A/C rows of one phase with the same operands cannot be told apart on the port, so the
    // bench binds a transfer to the oldest and swaps the binding when the other one completes.
    function bit rebind(int serial, int cycle);
      foreach (transfers[other])
        if (other != serial && transfers[other].state == TRANSFER_RESULT && transfers[other].result_cycle < cycle &&
            same_operands(serial, other)) begin
          transfer_t mine;
          transfer_t theirs;
          mine = transfers[serial];
          theirs = transfers[other];
          transfers[serial] = theirs;
          transfers[serial].id = mine.id;
          transfers[serial].product = mine.product;
          transfers[other] = mine;
          transfers[other].id = theirs.id;
          transfers[other].product = theirs.product;
          if (transfers[other].state == TRANSFER_SENT)
            tag_serial[transfers[other].tag] = other;
          swaps++;
          return 1;
        end
      return 0;
    endfunction

    function string complete(int id, bit fault, int cycle);
      uop_t entry;
      if (!inflight.exists(id))
        return $sformatf("completion of ROB id %0d, which is not in flight (never accepted, already completed or dropped by reset)", id);
      entry = inflight[id];
      if (fault != entry.fault)
        return $sformatf("completion of ROB id %0d (%s) with rob_fault %0d, expected %0d", id, kind_name(entry.kind),
                         fault, entry.fault);
      if (entry.kind == KIND_CONFIG && config_beats > 0 && config_id == id)
        return $sformatf("configuration ROB id %0d completed before its packet ended", id);
      if (!entry.fault) begin
        case (entry.kind)
          KIND_LOAD:
            if (!l1_sent.exists(entry.load_index) || l1_sent[entry.load_index] >= cycle)
              return $sformatf("row load ROB id %0d completed before its load row (number %0d after reset) arrived", id,
                               entry.load_index);
          KIND_STORE:
            if (entry.event_cycle < 0 || entry.event_cycle >= cycle)
              return $sformatf("row store ROB id %0d completed before the L1 took its row", id);
          KIND_B:
            if (transfers[entry.serial].state == TRANSFER_WAITING || transfers[entry.serial].send_cycle > cycle)
              return $sformatf("B row ROB id %0d completed before it was sent", id);
          KIND_AC:
            if (!(transfers[entry.serial].state == TRANSFER_RESULT && transfers[entry.serial].result_cycle < cycle) &&
                !rebind(entry.serial, cycle))
              return $sformatf("A/C row ROB id %0d completed before its result returned (%s)", id,
                               transfers[entry.serial].state == TRANSFER_WAITING ? "not yet sent" : "result outstanding");
          KIND_CONFIG:
            if (barrier.num() > 0)
              return $sformatf("configuration ROB id %0d completed while %0d older micro-ops had not, the oldest ROB id %0d", id,
                               barrier.num(), oldest_barrier());
          default: ;
        endcase
      end else if (entry.kind == KIND_CONFIG && barrier.num() > 0) begin
        return $sformatf("refused configuration ROB id %0d completed while %0d older micro-ops had not", id, barrier.num());
      end
      if (entry.serial >= 0)
        transfers.delete(entry.serial);
      inflight.delete(id);
      if (barrier.exists(id))
        barrier.delete(id);
      completed_uops++;
      if (fault)
        faults_seen++;
      return "";
    endfunction

    function string describe_pending();
      string text;
      int    oldest;
      int    age;
      oldest = -1;
      age = 0;
      foreach (inflight[id])
        if (oldest < 0 || inflight[id].accept_cycle < age) begin
          oldest = id;
          age = inflight[id].accept_cycle;
        end
      text = $sformatf("%0d micro-ops in flight", inflight.num());
      if (oldest >= 0)
        text = {text, $sformatf(" (oldest ROB id %0d, %s of tile %0d row %0d, accepted in cycle %0d)", oldest,
                                kind_name(inflight[oldest].kind), inflight[oldest].tile, inflight[oldest].row, age)};
      text = {text, $sformatf(", %0d store rows expected", stores.size())};
      if (current_phase() >= 0)
        text = {text, ", ", describe_phase(current_phase())};
      text = {text, $sformatf(", %0d A/C results outstanding", tag_serial.num())};
      if (config_beats > 0)
        text = {text, $sformatf(", a configuration packet is %0d slots short", config_beats)};
      return text;
    endfunction

    // largest spread of a complete product after the first one
    function int product_spread(int min_rows);
      int worst;
      worst = 0;
      foreach (product_sent[product])
        if (product > 0 && product_sent[product] == product_rows[product] && product_rows[product] >= min_rows)
          if (product_last[product] - product_first[product] + 1 > worst)
            worst = product_last[product] - product_first[product] + 1;
      return worst;
    endfunction

    function int products_measured(int min_rows);
      int count;
      count = 0;
      foreach (product_sent[product])
        if (product > 0 && product_sent[product] == product_rows[product] && product_rows[product] >= min_rows)
          count++;
      return count;
    endfunction

  endclass

endpackage

`endif
