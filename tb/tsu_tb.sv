// Self-checking top-level testbench of the TSU
`include "tsu_model.sv"

module tsu_tb;
  import tsu_model_pkg::*;

  localparam int SLOT_UOP  = 0;
  localparam int SLOT_RAW  = 1;
  localparam int SLOT_MARK = 2;

  localparam int MARK_GAP         = 0;
  localparam int MARK_IDLE        = 1;
  localparam int MARK_BREAK       = 2;
  localparam int MARK_END         = 3;
  localparam int MARK_RESET_CORE  = 4;
  localparam int MARK_L1_HOLD     = 5;
  localparam int MARK_STORE_HOLD  = 6;
  localparam int MARK_LATENCY     = 7;
  localparam int MARK_L1_MODE     = 8;
  localparam int MARK_STORE_MODE  = 9;
  localparam int MARK_PRESENT     = 10;
  localparam int MARK_DENSE       = 11;
  localparam int MARK_PMC_READ    = 12;
  localparam int MARK_BURST_START = 13;
  localparam int MARK_BURST_END   = 14;
  localparam int MARK_WATCH_START = 15;
  localparam int MARK_WATCH_END   = 16;
  localparam int MARK_PRODUCT_RUN = 17;
  localparam int MARK_OLDER_START = 18;
  localparam int MARK_OLDER_END   = 19;

  localparam int STORE_RANDOM = 0;
  localparam int STORE_HIGH   = 1;
  localparam int STORE_TOGGLE = 2;

  localparam int NEVER = 32'h7FFF_FFFF;

  // ports

  logic        clk;
  logic        rst_n;
  logic        pmc_clk;
  logic        pmc_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [1:0]  uop_valid;
  logic [127:0] uop_data;
  logic        uop_ready;
  logic [1:0]  rob_valid;
  logic [15:0] rob_id;
  logic [1:0]  rob_fault;
  logic        l1_load_valid;
  logic [511:0] l1_load_data;
  logic        l1_load_credit;
  logic        l1_store_valid;
  logic [511:0] l1_store_data;
  logic [7:0]  l1_store_id;
  logic        l1_store_ready;
  logic        array_valid;
  logic [2:0]  array_kind;
  logic        array_format;
  logic [7:0]  array_tag;
  logic [511:0] array_a_data;
  logic [511:0] array_c_data;
  logic        array_result_valid;
  logic [7:0]  array_result_tag;
  logic [511:0] array_result_data;
  logic        pmc_req;
  logic        pmc_ack;
  logic [31:0] pmc_busy_count;

  tsu dut (.*);

  // run settings

  string   test;
  real     period_ns;
  real     pmc_period_ns;
  longint unsigned random_state;
  int      max_cycles;
  int      stall_limit;

  int idle_percent;
  int single_percent;
  bit dense;
  int l1_send_percent;
  bit l1_early;
  int l1_gap_percent;
  int l1_gap_longest;
  int store_mode;
  int store_ready_percent;
  int store_low_percent;
  int store_low_longest;
  int latency_min;
  int latency_max;
  int pmc_gap_min;
  int pmc_gap_max;
  int pmc_episodes_wanted;

  tsu_model model;
  bit       trace;

  // core-side state

  int core_cycle;
  int reset_start;
  int reset_end;
  int reset_length;
  int reset_request;
  int reset_request_length;
  int check_from;
  int resets_done;
  int resets_with_work;

  // driver
  logic [63:0] held_word [2];
  int          held_kind [2];
  int          held_count;
  int          next_id;
  bit          mark_active;
  int          mark_wait;
  bit          force_present;
  int          stall_cycles;
  int          presented_first_after_reset;

  // L1
  int l1_credits;
  int l1_index;
  int l1_hold;
  int l1_credits_since_reset;
  int l1_starved;
  int l1_sent_this_cycle;

  // store port
  int store_hold;

  // array
  typedef struct {
    int           tag;
    logic [511:0] data;
  } result_t;
  result_t result_due [int];
  b_rows_t   array_b;

  // burst measurement
  bit burst_active;
  int burst_rows;
  int burst_first;
  int burst_last;
  int burst_worst_excess;
  int bursts_checked;

  // micro-ops that must complete within a bound
  bit watch_active;
  int watch_start;
  int watch_ids [$];
  int watches_checked;
  int watch_longest;

  // older slot of a pair whose younger slot finds no free tile
  int older_accept;
  int older_done;
  int older_kind;
  int olders_checked;
  int older_longest;

  // statistics
  int last_progress;
  int idle_cycles;
  int dual_completions;
  int busy_ports_max;
  int burst_cycles;
  bit finishing;

  // busy-count read bounds shared with the pmc process
  bit          read_open;
  logic [31:0] segment_low [$];
  logic [31:0] segment_high [$];
  bit          pmc_read_wanted;
  bit          final_read_wanted;
  bit          final_read_done;
  logic [31:0] final_read_value;
  int          pmc_reads;
  int          pmc_episodes;
  int          pmc_resets_mid_read;

  // sampled outputs of this cycle and the previous one
  logic        now_uop_ready;
  logic [1:0]  now_rob_valid;
  logic [15:0] now_rob_id;
  logic [1:0]  now_rob_fault;
  logic        now_credit;
  logic        now_store_valid;
  logic [511:0] now_store_data;
  logic [7:0]  now_store_id;
  logic        now_array_valid;
  logic [2:0]  now_kind;
  logic        now_format;
  logic [7:0]  now_tag;
  logic [511:0] now_a;
  logic [511:0] now_c;

  logic [15:0] last_rob_id;
  logic [1:0]  last_rob_fault;
  logic        last_store_valid;
  logic        last_store_ready;
  logic [511:0] last_store_data;
  logic [7:0]  last_store_id;
  logic [2:0]  last_kind;
  logic        last_format;
  logic [7:0]  last_tag;
  logic [511:0] last_a;
  logic [511:0] last_c;

  // pmc_clk side

  int          pmc_cycle;
  int          pmc_state;
  int          pmc_wait;
  int          pmc_next_read;
  int          pmc_reset_start;
  int          pmc_reset_end;
  int          pmc_reset_length;
  int          pmc_episode_kind;
  bit          pmc_episode_armed;
  bit          pmc_read_final;
  logic        pmc_last_ack;
  logic        pmc_last_req;
  logic [31:0] pmc_last_count;

  localparam int PMC_IDLE = 0;
  localparam int PMC_WAIT_ACK = 1;
  localparam int PMC_WAIT_DROP = 2;

  // random numbers

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [511:0] noise_row();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  // failure reporting

  int failures;

  function automatic void fail(string text);
    $display("BENCH FAIL %s: cycle %0d (%0t): %s", test, core_cycle, $realtime, text);
    failures++;
    if (failures >= 5) begin
      $display("BENCH FAIL %s: stopping after %0d failures", test, failures);
      $finish;
    end
  endfunction

  function automatic void check(string text);
    if (text != "")
      fail(text);
  endfunction

  // program of slots

  typedef struct {
    int          kind;
    logic [63:0] word;
    int          mark;
    int          arg;
    int          arg2;
  } slot_t;

  slot_t program_q [$];
  int    segment;
  bit    program_done;
  int    plan_rows [8];
  int    plan_loads;
  int    plan_last_dot;
  logic [15:0] plan_b_rows;

  function automatic logic [63:0] uop_word(int kind, int tile, int tile_a, int row, bit first, bit last, bit format);
    logic [63:0] word;
    word = '0;
    word[2:0] = 3'(kind);
    word[13:11] = 3'(tile);
    word[16:14] = 3'(tile_a);
    word[20:17] = 4'(row);
    word[21] = first;
    word[22] = last;
    word[23] = format;
    return word;
  endfunction

  task automatic put_uop(logic [63:0] word);
    slot_t entry;
    entry.kind = SLOT_UOP;
    entry.word = word;
    entry.mark = 0;
    entry.arg = 0;
    entry.arg2 = 0;
    program_q.push_back(entry);
  endtask

  task automatic put_raw(logic [63:0] word);
    slot_t entry;
    entry.kind = SLOT_RAW;
    entry.word = word;
    entry.mark = 0;
    entry.arg = 0;
    entry.arg2 = 0;
    program_q.push_back(entry);
  endtask

  task automatic put_mark(int mark, int arg = 0, int arg2 = 0);
    slot_t entry;
    entry.kind = SLOT_MARK;
    entry.word = '0;
    entry.mark = mark;
    entry.arg = arg;
    entry.arg2 = arg2;
    program_q.push_back(entry);
  endtask

  task automatic plan_reset_shape();
    for (int t = 0; t < 8; t++) begin
      plan_rows[t] = 16;
    end
    plan_loads = 0;
    plan_last_dot = -1;
    plan_b_rows = '0;
  endtask

  // rows 0 to R-1 of one tile instruction, with optional rename pauses between rows
  task automatic put_rows(int kind, int tile, int tile_a, bit format, int pause_percent = 0, int pause_max = 0);
    int rows;
    rows = plan_rows[tile];
    for (int r = 0; r < rows; r++) begin
      put_uop(uop_word(kind, tile, tile_a, r, r == 0, r == rows - 1, format));
      if (kind == KIND_LOAD)
        plan_loads++;
      if (r < rows - 1 && pause_percent > 0 && chance(pause_percent))
        put_mark(MARK_GAP, random_range(1, pause_max));
    end
  endtask

  task automatic put_load(int tile, int pause_percent = 0, int pause_max = 0);
    put_rows(KIND_LOAD, tile, 0, 0, pause_percent, pause_max);
  endtask

  task automatic put_store(int tile, int pause_percent = 0, int pause_max = 0);
    put_rows(KIND_STORE, tile, 0, 0, pause_percent, pause_max);
  endtask

  task automatic put_zero(int tile);
    put_uop(uop_word(KIND_ZERO, tile, 0, 0, 1, 1, 0));
  endtask

  // Two B rows for one array row in one phase would leave the array's B undefined, since
  // rows within a phase go in any order, so the program never holds such a pair.
  task automatic put_b(int tile, bit format, int pause_percent = 0, int pause_max = 0);
    logic [15:0] rows;
    rows = '0;
    for (int r = 0; r < plan_rows[tile]; r++)
      rows[r] = 1;
    if (plan_last_dot != KIND_B)
      plan_b_rows = '0;
    if ((plan_b_rows & rows) != '0)
      $fatal(1, "bench program error: B rows repeat within one phase");
    plan_b_rows |= rows;
    plan_last_dot = KIND_B;
    put_rows(KIND_B, tile, 0, format, pause_percent, pause_max);
  endtask

  task automatic put_product(int c, int a, bit format, int pause_percent = 0, int pause_max = 0);
    if (a != c)
      plan_last_dot = KIND_AC;
    put_rows(KIND_AC, c, a, format, pause_percent, pause_max);
  endtask

  task automatic put_reserved(int kind);
    put_uop(uop_word(kind, random_range(0, 7), random_range(0, 7), 0, 1, 1, 0));
  endtask

  task automatic put_dump();
    for (int t = 0; t < 8; t++)
      put_store(t);
  endtask

  // flaw 0 is a valid packet, 1 to 8 each break one rule
  task automatic put_config(int rows [8], int bytes [8], int flaw = 0, int gap_percent = 0);
    logic [63:0] words [8];
    for (int s = 0; s < 8; s++)
      words[s] = '0;
    words[0][2:0] = 3'(KIND_CONFIG);
    words[0][31:24] = 8'd1;
    for (int t = 0; t < 8; t++) begin
      words[1][8*t +: 8] = 8'(rows[t]);
      words[2][8*t +: 8] = 8'(bytes[t]);
    end
    case (flaw)
      1: words[0][31:24] = 8'd0;
      2: words[0][31:24] = 8'd2;
      3: words[1][8*random_range(0, 7) +: 8] = 8'd0;
      4: words[1][8*random_range(0, 7) +: 8] = 8'd17;
      5: words[2][8*random_range(0, 7) +: 8] = 8'd0;
      6: words[2][8*random_range(0, 7) +: 8] = 8'd65;
      7: words[random_range(3, 7)][random_range(0, 63)] = 1'b1;
      8: words[0][random_range(32, 63)] = 1'b1;
      default: ;
    endcase
    put_uop(words[0]);
    for (int s = 1; s < 8; s++) begin
      if (gap_percent > 0 && chance(gap_percent))
        put_mark(MARK_GAP, random_range(1, 4));
      put_raw(words[s]);
    end
    if (flaw == 0)
      for (int t = 0; t < 8; t++)
        plan_rows[t] = rows[t];
  endtask

  task automatic put_shape(int rows, int bytes);
    int all_rows [8];
    int all_bytes [8];
    for (int t = 0; t < 8; t++) begin
      all_rows[t] = rows;
      all_bytes[t] = bytes;
    end
    put_config(all_rows, all_bytes);
  endtask

  // Byte 0 of the rows and bytes slots is often 5 or 13, so that a raw slot carries kind 5 in
  // its low bits and a decoder that miscounts the packet takes it for a new configuration.
  task automatic put_random_config(int flaw = 0, int gap_percent = 0, int min_rows = 1);
    int rows [8];
    int bytes [8];
    for (int t = 0; t < 8; t++) begin
      rows[t] = random_range(min_rows, 16);
      bytes[t] = chance(30) ? 64 : random_range(1, 64);
    end
    if (chance(50) && min_rows <= 5)
      rows[0] = 5;
    else if (chance(50) && min_rows <= 13)
      rows[0] = 13;
    if (chance(60))
      bytes[0] = 5 + 8 * random_range(0, 7);
    put_config(rows, bytes, flaw, gap_percent);
  endtask

  function automatic int other_tile(int tile);
    int value;
    value = random_range(0, 6);
    if (value >= tile)
      value++;
    return value;
  endfunction

  // one B phase followed by one to three products, all reading it
  task automatic put_dot_group(int pause_percent = 0, int pause_max = 0);
    int b;
    bit format;
    int products;
    b = random_range(0, 7);
    format = 1'(random_range(0, 1));
    put_b(b, format, pause_percent, pause_max);
    if (chance(30))
      put_store(random_range(0, 7));
    products = random_range(1, 3);
    for (int p = 0; p < products; p++) begin
      int c;
      int a;
      c = random_range(0, 7);
      a = other_tile(c);
      if (p > 0 && chance(8))
        a = c;
      put_product(c, a, format, pause_percent, pause_max);
    end
  endtask

  int mix_load;
  int mix_store;
  int mix_zero;
  int mix_dot;
  int mix_reserved;
  int mix_gap;
  int mix_config;

  task automatic put_random(int count, int pause_percent = 0, int pause_max = 0);
    for (int i = 0; i < count; i++) begin
      int pick;
      int total;
      total = mix_load + mix_store + mix_zero + mix_dot + mix_reserved + mix_gap + mix_config;
      pick = random_range(0, total - 1);
      if (pick < mix_load)
        put_load(random_range(0, 7), pause_percent, pause_max);
      else if (pick < mix_load + mix_store)
        put_store(random_range(0, 7), pause_percent, pause_max);
      else if (pick < mix_load + mix_store + mix_zero)
        put_zero(random_range(0, 7));
      else if (pick < mix_load + mix_store + mix_zero + mix_dot)
        put_dot_group(pause_percent, pause_max);
      else if (pick < mix_load + mix_store + mix_zero + mix_dot + mix_reserved)
        put_reserved(random_range(6, 7));
      else if (pick < mix_load + mix_store + mix_zero + mix_dot + mix_reserved + mix_gap)
        put_mark(MARK_GAP, random_range(1, 12));
      else
        put_random_config(chance(35) ? random_range(1, 8) : 0, 30);
    end
  endtask

  task automatic set_mix(int load, int store, int zero, int dot, int reserved, int gap, int config_weight);
    mix_load = load;
    mix_store = store;
    mix_zero = zero;
    mix_dot = dot;
    mix_reserved = reserved;
    mix_gap = gap;
    mix_config = config_weight;
  endtask

  task automatic put_all_loads();
    int order [8];
    for (int t = 0; t < 8; t++)
      order[t] = t;
    for (int t = 7; t > 0; t--) begin
      int other;
      int swap;
      other = random_range(0, t);
      swap = order[t];
      order[t] = order[other];
      order[other] = swap;
    end
    for (int t = 0; t < 8; t++)
      put_load(order[t]);
  endtask

  // per-test programs

  localparam int WORKLOAD_PRODUCTS = 24;

  task automatic setup_plan();
    case (test)
      "workload": begin
        dense = 1;
        latency_min = 8;
        latency_max = 8;
        max_cycles = 8000;
      end
      "reset_core": begin
        idle_percent = 15;
        single_percent = 30;
        l1_send_percent = 75;
        store_ready_percent = 85;
        store_low_percent = 2;
        store_low_longest = 20;
        latency_min = 2;
        latency_max = 24;
        pmc_gap_min = 3;
        pmc_gap_max = 12;
        max_cycles = 9000;
      end
      "reset_pmc": begin
        idle_percent = 25;
        single_percent = 30;
        l1_send_percent = 80;
        store_ready_percent = 80;
        latency_min = 2;
        latency_max = 16;
        pmc_gap_min = 2;
        pmc_gap_max = 6;
        pmc_episodes_wanted = 8;
        max_cycles = 9000;
      end
      "config": begin
        idle_percent = 10;
        single_percent = 30;
        latency_min = 4;
        latency_max = 16;
        l1_send_percent = 90;
        max_cycles = 14000;
      end
      "backpressure": begin
        idle_percent = 5;
        single_percent = 20;
        store_ready_percent = 50;
        store_low_percent = 3;
        store_low_longest = 40;
        latency_min = 4;
        latency_max = 12;
        l1_send_percent = 90;
        max_cycles = 12000;
      end
      "latency_long": begin
        idle_percent = 10;
        single_percent = 20;
        latency_min = 40;
        latency_max = 70;
        max_cycles = 10000;
      end
      "latency_random": begin
        idle_percent = 5;
        single_percent = 20;
        latency_min = 1;
        latency_max = 30;
        l1_send_percent = 85;
        l1_gap_percent = 5;
        l1_gap_longest = 10;
        store_ready_percent = 90;
        max_cycles = 12000;
      end
      "bank_pairs": begin
        dense = 1;
        latency_min = 3;
        latency_max = 10;
        max_cycles = 9000;
      end
      "phases": begin
        idle_percent = 10;
        single_percent = 30;
        latency_min = 3;
        latency_max = 10;
        l1_send_percent = 50;
        l1_early = 0;
        max_cycles = 12000;
      end
      "rename": begin
        latency_min = 2;
        latency_max = 6;
        max_cycles = 10000;
      end
      "shapes": begin
        idle_percent = 10;
        single_percent = 25;
        latency_min = 2;
        latency_max = 14;
        l1_send_percent = 90;
        store_ready_percent = 90;
        max_cycles = 12000;
      end
      "random": begin
        idle_percent = random_range(0, 30);
        single_percent = random_range(0, 60);
        latency_min = random_range(1, 10);
        latency_max = latency_min + random_range(0, 40);
        l1_send_percent = random_range(40, 100);
        l1_early = 1'(random_range(0, 1));
        store_ready_percent = random_range(40, 100);
        store_low_percent = random_range(0, 3);
        store_low_longest = 30;
        pmc_gap_min = 2;
        pmc_gap_max = 30;
        max_cycles = 16000;
      end
      default:
        $fatal(1, "unknown test %s", test);
    endcase
  endtask

  task automatic put_product_paused(int c, int a, bit format, int pause_row, int pause);
    int rows;
    rows = plan_rows[c];
    plan_last_dot = KIND_AC;
    for (int r = 0; r < rows; r++) begin
      put_uop(uop_word(KIND_AC, c, a, r, r == 0, r == rows - 1, format));
      if (r == pause_row && r < rows - 1)
        put_mark(MARK_GAP, pause);
    end
  endtask

  function automatic int same_bank_tile(int tile);
    int value;
    value = (tile & 4) | random_range(0, 2);
    if (value >= tile)
      value++;
    return value;
  endfunction

  function automatic int opposite_bank_tile(int tile);
    return (tile & 4) ^ 4 | random_range(0, 3);
  endfunction

  task automatic plan_workload();
    if (segment == 0) begin
      put_load(4);
      put_load(5);
      put_load(6);
      put_load(7);
      for (int i = 0; i < WORKLOAD_PRODUCTS; i++) begin
        int a;
        int b;
        int c;
        a = i % 2 == 1 ? 6 : 4;
        b = i % 2 == 1 ? 7 : 5;
        c = i % 4;
        put_b(b, 1'(i % 2));
        put_product(c, a, 1'(i % 2));
        put_store(c);
        if (i + 2 < WORKLOAD_PRODUCTS) begin
          put_load(a);
          put_load(b);
        end
      end
      put_mark(MARK_IDLE, 4);
      put_dump();
    end
    put_mark(MARK_END);
  endtask

  task automatic plan_reset_core();
    put_load(random_range(0, 7));
    case (segment)
      0: begin
        put_all_loads();
        put_random(10);
        put_mark(MARK_RESET_CORE, random_range(30, 80), random_range(20, 30));
        put_random(40);
      end
      1: begin
        put_load(1);
        put_dot_group();
        put_mark(MARK_RESET_CORE, 3, random_range(20, 30));
        put_random_config(0, 60);
        put_random(30);
      end
      2: begin
        put_load(5);
        put_mark(MARK_STORE_HOLD, 200);
        put_store(1);
        put_store(5);
        put_store(2);
        put_mark(MARK_RESET_CORE, 60, random_range(20, 30));
        put_random(30);
      end
      3: begin
        put_mark(MARK_L1_MODE, 100, 1);
        put_mark(MARK_L1_HOLD, 40);
        put_load(2);
        put_load(6);
        put_product(2, 6, 0);
        put_mark(MARK_PMC_READ);
        put_mark(MARK_RESET_CORE, 45, random_range(20, 30));
        put_random(30);
      end
      4: begin
        put_mark(MARK_L1_MODE, 75, 1);
        put_mark(MARK_LATENCY, 30, 60);
        put_all_loads();
        put_dot_group();
        put_dot_group();
        put_mark(MARK_RESET_CORE, 60, random_range(20, 30));
        put_random(30);
      end
      5: begin
        put_mark(MARK_LATENCY, 2, 24);
        put_random(8);
        put_mark(MARK_IDLE, 10);
        put_mark(MARK_RESET_CORE, 0, 20);
        put_random(20);
      end
      6: begin
        put_random(40);
        put_mark(MARK_IDLE, 4);
        put_dump();
        put_mark(MARK_END);
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_reset_pmc();
    if (segment == 0)
      put_all_loads();
    if (segment < 6) begin
      put_random(25);
      put_mark(MARK_IDLE, 20);
    end else begin
      put_dump();
      put_mark(MARK_END);
    end
  endtask

  task automatic plan_config();
    case (segment)
      0: begin
        put_all_loads();
        put_dot_group();
        put_mark(MARK_DENSE, 1);
        put_mark(MARK_BREAK);
        put_random_config();
        put_mark(MARK_DENSE, 0);
        put_all_loads();
        put_dot_group();
        put_dump();
      end
      1: begin
        put_load(3);
        put_mark(MARK_DENSE, 1);
        put_mark(MARK_BREAK);
        put_zero(2);
        put_random_config();
        put_load(1);
        put_mark(MARK_DENSE, 0);
        put_dot_group();
        put_dump();
      end
      2: begin
        put_mark(MARK_PRESENT, 30, 50);
        put_random(6);
        put_random_config(0, 60);
        put_random(6);
        put_dump();
        put_mark(MARK_PRESENT, 10, 30);
      end
      3: begin
        put_mark(MARK_L1_MODE, 100, 0);
        put_load(0);
        put_mark(MARK_L1_HOLD, 80);
        put_load(1);
        put_load(6);
        put_random_config();
        put_load(2);
        put_dot_group();
        put_dump();
        put_mark(MARK_L1_MODE, 90, 1);
      end
      4: begin
        put_mark(MARK_LATENCY, 20, 40);
        put_all_loads();
        put_dot_group();
        put_dot_group();
        put_random_config();
        put_mark(MARK_LATENCY, 4, 16);
        put_random(6);
        put_dump();
      end
      5: begin
        for (int flaw = 1; flaw <= 8; flaw++) begin
          put_random(3);
          put_random_config(flaw, 20);
          put_store(random_range(0, 7));
          put_store(random_range(0, 7));
        end
        put_dump();
      end
      6: begin
        put_reserved(6);
        put_load(2);
        put_reserved(7);
        put_product(2, 2, 0);
        put_dot_group();
        put_reserved(6);
        put_shape(16, 64);
        put_random(8);
        put_dump();
      end
      7: begin
        // Every ROB id faults once in each slot, so that each id's pending
        // and fault bits are seen on both intake lanes.
        put_mark(MARK_DENSE, 1);
        for (int n = 0; n < 256; n++)
          put_reserved(6 + n % 2);
        put_mark(MARK_GAP, 1);
        put_reserved(6);
        put_mark(MARK_GAP, 1);
        for (int n = 0; n < 256; n++)
          put_reserved(7 - n % 2);
        put_mark(MARK_DENSE, 0);
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_backpressure();
    case (segment)
      0: begin
        put_all_loads();
        set_mix(15, 35, 5, 30, 2, 5, 0);
        put_random(30);
        put_dump();
      end
      1: begin
        put_mark(MARK_STORE_MODE, STORE_TOGGLE, 0);
        put_dump();
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_STORE_MODE, STORE_RANDOM, 50);
      end
      2: begin
        put_mark(MARK_STORE_HOLD, 250);
        put_store(4);
        put_store(5);
        put_store(6);
        put_dot_group();
        put_load(3);
        put_mark(MARK_IDLE, 0);
      end
      3: begin
        int bytes [8];
        int rows [8];
        for (int t = 0; t < 8; t++) begin
          rows[t] = 2;
          bytes[t] = random_range(1, 64);
        end
        put_config(rows, bytes);
        put_all_loads();
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_STORE_HOLD, 200);
        put_store(4);
        put_store(5);
        put_store(6);
        for (int t = 0; t < 4; t++)
          put_store(t);
        for (int t = 0; t < 4; t++)
          put_zero(t);
        put_zero(0);
        put_load(1);
        put_store(0);
        put_store(1);
        put_mark(MARK_IDLE, 0);
        put_dump();
      end
      4: begin
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_STORE_HOLD, 200);
        put_store(0);
        put_store(1);
        put_store(2);
        for (int t = 4; t < 8; t++)
          put_store(t);
        for (int t = 4; t < 8; t++)
          put_zero(t);
        put_zero(5);
        put_load(6);
        put_store(5);
        put_store(6);
        put_mark(MARK_IDLE, 0);
        put_dump();
      end
      5: begin
        put_shape(16, 64);
        for (int t = 0; t < 4; t++)
          put_load(t);
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_STORE_MODE, STORE_HIGH, 100);
        put_mark(MARK_PRESENT, 0, 0);
        put_mark(MARK_DENSE, 1);
        put_mark(MARK_BURST_START);
        for (int t = 0; t < 4; t++)
          put_store(t);
        put_mark(MARK_BURST_END);
        put_mark(MARK_DENSE, 0);
        put_mark(MARK_STORE_MODE, STORE_RANDOM, 50);
        put_dump();
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_latency_long();
    case (segment)
      0: begin
        put_all_loads();
        put_b(5, 0);
        put_product(0, 4, 0);
        put_product(1, 6, 0);
        put_product(2, 7, 0);
        put_mark(MARK_GAP, 150);
        put_store(0);
        put_store(1);
        put_store(2);
      end
      1:
        put_mark(MARK_IDLE, 100);
      2: begin
        put_mark(MARK_GAP, 120);
        put_load(3);
        put_b(7, 1);
        put_product(3, 4, 1);
        put_store(3);
      end
      3: begin
        put_mark(MARK_IDLE, 20);
        put_mark(MARK_L1_HOLD, 150);
        put_load(4);
        put_load(5);
        put_b(5, 0);
        put_product(6, 4, 0);
        put_store(6);
      end
      4: begin
        put_mark(MARK_LATENCY, 25, 35);
        put_random(20);
        put_mark(MARK_IDLE, 60);
        put_dump();
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_latency_random();
    case (segment)
      0: begin
        put_all_loads();
        set_mix(15, 15, 5, 55, 2, 3, 0);
        put_random(40);
      end
      1: begin
        put_random_config(0, 0, 4);
        put_all_loads();
        put_random(40);
        put_dump();
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_bank_pairs();
    if (segment == 0) begin
      put_all_loads();
      for (int round = 0; round < 6; round++) begin
        int c;
        bit format;
        format = 1'(random_range(0, 1));
        put_b(random_range(0, 7), format);
        c = random_range(0, 7);
        put_product(c, same_bank_tile(c), format);
        put_store(opposite_bank_tile(c));
        put_product(opposite_bank_tile(c), c, format);
        c = random_range(0, 7);
        put_product(c, same_bank_tile(c), format);
        put_product(opposite_bank_tile(c), same_bank_tile(c), format);
        if (round % 2 == 1)
          put_load(random_range(0, 7));
      end
      put_dump();
    end
    put_mark(MARK_END);
  endtask

  task automatic plan_phases();
    case (segment)
      0: begin
        put_load(6);
        put_load(7);
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_L1_MODE, 35, 0);
        put_load(4);
        put_load(5);
        put_b(5, 0);
        put_product(0, 4, 0);
        put_b(7, 1);
        put_product(1, 6, 1);
        put_store(0);
        put_store(1);
        put_mark(MARK_IDLE, 0);
      end
      1: begin
        put_mark(MARK_L1_MODE, 100, 1);
        put_load(4);
        put_load(5);
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_L1_MODE, 30, 0);
        put_load(6);
        put_load(7);
        put_b(7, 1);
        put_product(2, 6, 1);
        put_b(5, 0);
        put_product(3, 4, 0);
        put_store(2);
        put_store(3);
        put_mark(MARK_IDLE, 0);
      end
      2, 3, 4, 5, 6, 7: begin
        put_mark(MARK_L1_MODE, random_range(20, 90), random_range(0, 1));
        for (int i = 0; i < 3; i++) begin
          int a;
          int b;
          int c;
          bit format;
          a = chance(50) ? 4 : 6;
          b = a + 1;
          c = random_range(0, 3);
          format = 1'(random_range(0, 1));
          put_load(b);
          put_b(b, format);
          put_load(a);
          put_product(c, a, format);
          put_store(c);
          put_product(c, a == 4 ? 6 : 4, format);
          put_store(a);
        end
      end
      8: begin
        put_mark(MARK_IDLE, 0);
        put_dump();
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  localparam int ALLOCATION_CYCLES = 40;
  localparam int OLDER_CYCLES = 16;

  // Every physical tile of one home bank is needed in one of two rounds. Six store rows of the
  // other bank fill the store buffer at a held L1, so the stores of the bank's four tiles stay behind
  // them and keep the tiles they read in use. The four allocations that follow must then take the
  // bank's other four tiles while the L1 still holds the stores. The second round swaps the halves.
  task automatic put_full_bank(int bank);
    int other;
    other = 4 * (1 - bank);
    for (int round = 0; round < 2; round++) begin
      put_mark(MARK_IDLE, 0);
      put_mark(MARK_STORE_HOLD, NEVER);
      for (int t = 0; t < 3; t++)
        put_store(other + t);
      for (int t = 0; t < 4; t++)
        put_store(4 * bank + t);
      put_mark(MARK_WATCH_START);
      for (int t = 0; t < 4; t++)
        if (round == 0)
          put_load(4 * bank + t);
        else
          put_zero(4 * bank + t);
      put_mark(MARK_WATCH_END, ALLOCATION_CYCLES, bank);
      put_mark(MARK_STORE_HOLD, round == 0 ? 0 : 60);
    end

    // The second round lets the L1 go 60 cycles later, so the next load meets all eight tiles in
    // use. It must wait for them rather than take a tile of the other bank, where its product with
    // an A of that bank would leave as same-bank pairs.
    put_load(4 * bank);
    put_mark(MARK_IDLE, 0);
    put_b(other + 2, 0);
    put_product(4 * bank, other + 1, 0);
    put_mark(MARK_IDLE, 0);
    put_mark(MARK_PRODUCT_RUN);
  endtask

  // Sixteen store rows of tile 4 fill the store buffer at a held L1, and the stores of tiles 0 to 3
  // wait behind them, so the bank 0 tiles they read stay in use. Tile zeros of tiles 0 to 3 then take
  // the other four, and bank 0 is full when the pair arrives. The older slot must leave rename alone
  // and complete, while the younger tile zero waits for the L1.
  task automatic put_older_alone(int kind);
    put_mark(MARK_IDLE, 0);
    put_mark(MARK_STORE_HOLD, NEVER);
    put_store(4);
    for (int t = 0; t < 4; t++)
      put_store(t);
    for (int t = 0; t < 4; t++)
      put_zero(t);
    put_mark(MARK_OLDER_START);
    case (kind)
      KIND_LOAD:
        put_load(5);
      KIND_AC:
        put_product(1, 1, 0);
      default:
        put_reserved(kind);
    endcase
    put_zero(0);
    put_mark(MARK_OLDER_END, OLDER_CYCLES);
    put_mark(MARK_STORE_HOLD, 0);
  endtask

  task automatic plan_rename();
    case (segment)
      0: begin
        int rows [8];
        int bytes [8];
        rows = '{8, 2, 2, 2, 8, 8, 8, 8};
        for (int t = 0; t < 8; t++)
          bytes[t] = 64;
        put_config(rows, bytes);
        put_all_loads();
        put_b(5, 0);
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_STORE_HOLD, 260);
        put_store(6);
        put_store(1);
        put_store(2);
        put_store(3);
        put_zero(1);
        put_zero(2);
        put_zero(3);
        put_product_paused(0, 4, 0, 0, 40);
        put_zero(2);
        put_zero(3);
        put_load(1);
        put_store(0);
        put_mark(MARK_IDLE, 0);
        put_dump();
      end
      1: begin
        put_mark(MARK_PRESENT, 10, 40);
        for (int i = 0; i < 6; i++) begin
          int c;
          put_b(random_range(4, 7), 1'(i % 2));
          c = random_range(0, 3);
          put_product_paused(c, random_range(4, 7), 1'(i % 2), random_range(0, 6), random_range(10, 40));
          put_zero(same_bank_tile(c));
          put_zero(same_bank_tile(c));
          put_load(random_range(0, 7), 20, 10);
          put_store(c, 20, 10);
        end
        put_mark(MARK_IDLE, 0);
        put_dump();
      end
      2: begin
        put_mark(MARK_PRESENT, 0, 0);
        put_shape(2, 64);
        put_all_loads();
        put_full_bank(0);
        put_full_bank(1);
        put_mark(MARK_IDLE, 0);
        put_dump();
      end
      // the fourth replacement in bank 0 beside a fifth that must wait
      3: begin
        int rows [8];
        int bytes [8];
        rows = '{1, 1, 1, 1, 16, 1, 1, 1};
        for (int t = 0; t < 8; t++)
          bytes[t] = 64;
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_PRESENT, 0, 0);
        put_mark(MARK_DENSE, 1);
        put_config(rows, bytes);
        for (int t = 0; t < 8; t++)
          put_load(t);
        // a second load of tile 7 keeps both slots filled
        put_load(7);
        put_mark(MARK_IDLE, 0);

        put_mark(MARK_STORE_HOLD, NEVER);
        put_store(4);
        for (int t = 0; t < 4; t++)
          put_store(t);
        for (int t = 0; t < 3; t++)
          put_zero(t);
        for (int t = 0; t < 3; t++)
          put_store(t);
        put_mark(MARK_GAP, 40);

        put_mark(MARK_OLDER_START);
        put_zero(3);
        put_zero(0);
        put_mark(MARK_OLDER_END, OLDER_CYCLES);
        put_mark(MARK_STORE_HOLD, 0);
      end
      4:
        put_older_alone(6);
      5:
        put_older_alone(KIND_AC);
      6:
        put_older_alone(KIND_LOAD);
      7: begin
        put_mark(MARK_IDLE, 0);
        put_mark(MARK_DENSE, 0);
        put_dump();
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_shapes();
    case (segment)
      0: begin
        put_shape(1, 1);
        put_all_loads();
        put_dot_group();
        put_dot_group();
        put_zero(3);
        put_dot_group();
        put_dump();
      end
      1: begin
        int rows [8];
        int bytes [8];
        rows = '{16, 1, 16, 1, 7, 16, 3, 9};
        bytes = '{64, 1, 1, 64, 33, 63, 17, 5};
        put_config(rows, bytes);
        put_all_loads();
        put_b(5, 1);
        put_product(0, 1, 1);
        put_product(2, 4, 1);
        put_product(4, 2, 1);
        put_product(7, 3, 1);
        put_product(6, 5, 1);
        put_b(6, 0);
        put_product(3, 7, 0);
        put_product(1, 0, 0);
        put_product(5, 6, 0);
        put_dump();
      end
      2: begin
        put_random_config();
        put_all_loads();
        put_random(20);
        put_dump();
      end
      3: begin
        put_shape(16, 64);
        put_all_loads();
        put_random(10);
        put_dump();
      end
      default:
        put_mark(MARK_END);
    endcase
  endtask

  task automatic plan_random();
    if (segment == 0)
      put_all_loads();
    if (segment < 5) begin
      put_mark(MARK_LATENCY, random_range(1, 10), random_range(10, 50));
      put_mark(MARK_L1_MODE, random_range(40, 100), random_range(0, 1));
      put_mark(MARK_PRESENT, random_range(0, 30), random_range(0, 60));
      set_mix(15, 12, 6, 40, 3, 6, 5);
      put_random(40, 5, 6);
    end else if (segment == 5) begin
      put_dump();
    end else begin
      put_mark(MARK_END);
    end
  endtask

  task automatic plan_segment();
    case (test)
      "workload":       plan_workload();
      "reset_core":     plan_reset_core();
      "reset_pmc":      plan_reset_pmc();
      "config":         plan_config();
      "backpressure":   plan_backpressure();
      "latency_long":   plan_latency_long();
      "latency_random": plan_latency_random();
      "bank_pairs":     plan_bank_pairs();
      "phases":         plan_phases();
      "rename":         plan_rename();
      "shapes":         plan_shapes();
      default:          plan_random();
    endcase
  endtask

  task automatic finish_plan();
    case (test)
      "workload": begin
        int spread;
        spread = model.product_spread(16);
        $display("FIGURE product_cycles %0d", spread);
        if (model.products_measured(16) != WORKLOAD_PRODUCTS - 1)
          fail($sformatf("%0d products measured, expected %0d", model.products_measured(16), WORKLOAD_PRODUCTS - 1));
        if (spread > 16)
          fail($sformatf("a 16-row product took %0d cycles on the array port, more than 16", spread));
      end
      "reset_core":
        if (resets_with_work < 4 || presented_first_after_reset < resets_done + 1)
          fail($sformatf("only %0d of %0d core resets met work in flight", resets_with_work, resets_done));
      "reset_pmc":
        if (pmc_episodes < pmc_episodes_wanted || pmc_resets_mid_read < 3)
          fail($sformatf("only %0d pmc resets, %0d of them during a read", pmc_episodes, pmc_resets_mid_read));
      "config":
        if (model.configs_refused < 8 || model.configs_applied < 6)
          fail($sformatf("%0d configurations applied and %0d refused, expected at least 6 and 8", model.configs_applied,
                         model.configs_refused));
      "rename":
        if (olders_checked != 4)
          fail($sformatf("%0d older slots checked beside a younger tile zero with no free tile, expected 4", olders_checked));
      default: ;
    endcase
  endtask

  task automatic sample_outputs();
    now_uop_ready = uop_ready;
    now_rob_valid = rob_valid;
    now_rob_id = rob_id;
    now_rob_fault = rob_fault;
    now_credit = l1_load_credit;
    now_store_valid = l1_store_valid;
    now_store_data = l1_store_data;
    now_store_id = l1_store_id;
    now_array_valid = array_valid;
    now_kind = array_kind;
    now_format = array_format;
    now_tag = array_tag;
    now_a = array_a_data;
    now_c = array_c_data;
  endtask

  task automatic keep_previous();
    last_rob_id = now_rob_id;
    last_rob_fault = now_rob_fault;
    last_store_valid = now_store_valid;
    last_store_ready = l1_store_ready;
    last_store_data = now_store_data;
    last_store_id = now_store_id;
    last_kind = now_kind;
    last_format = now_format;
    last_tag = now_tag;
    last_a = now_a;
    last_c = now_c;
  endtask

  function automatic bit inputs_void();
    return core_cycle >= reset_start && core_cycle <= reset_end;
  endfunction

  function automatic bit outputs_quiet();
    return core_cycle >= reset_start + 2 && core_cycle <= reset_end;
  endfunction

  function automatic bit judging();
    return core_cycle >= check_from && !(core_cycle >= reset_start + 2 && core_cycle < reset_end);
  endfunction

  // markers that block return 0 until they are done

  function automatic bit run_marker(slot_t entry);
    case (entry.mark)
      MARK_GAP, MARK_IDLE: begin
        if (entry.mark == MARK_IDLE && !mark_active && !(model.drained() && result_due.num() == 0))
          return 0;
        if (!mark_active) begin
          mark_active = 1;
          mark_wait = entry.arg;
        end
        if (mark_wait > 0) begin
          mark_wait--;
          return 0;
        end
        mark_active = 0;
        return 1;
      end
      MARK_BREAK:
        return 1;
      MARK_END: begin
        program_done = 1;
        return 1;
      end
      MARK_RESET_CORE: begin
        reset_request = core_cycle + entry.arg;
        reset_request_length = entry.arg2;
        return 1;
      end
      MARK_L1_HOLD: begin
        l1_hold = entry.arg;
        return 1;
      end
      MARK_STORE_HOLD: begin
        store_hold = entry.arg;
        return 1;
      end
      MARK_LATENCY: begin
        latency_min = entry.arg;
        latency_max = entry.arg2;
        return 1;
      end
      MARK_L1_MODE: begin
        l1_send_percent = entry.arg;
        l1_early = entry.arg2 != 0;
        return 1;
      end
      MARK_STORE_MODE: begin
        store_mode = entry.arg;
        store_ready_percent = entry.arg2;
        return 1;
      end
      MARK_PRESENT: begin
        idle_percent = entry.arg;
        single_percent = entry.arg2;
        return 1;
      end
      MARK_DENSE: begin
        dense = entry.arg != 0;
        return 1;
      end
      MARK_PMC_READ: begin
        pmc_read_wanted = 1;
        return 1;
      end
      MARK_BURST_START: begin
        burst_active = 1;
        burst_rows = 0;
        burst_first = -1;
        burst_last = -1;
        return 1;
      end
      MARK_WATCH_START: begin
        watch_active = 1;
        watch_start = core_cycle;
        watch_ids.delete();
        return 1;
      end
      MARK_WATCH_END: begin
        bit done;
        done = 1;
        foreach (watch_ids[i])
          if (model.id_in_flight(watch_ids[i]))
            done = 0;
        if (!done && core_cycle - watch_start <= entry.arg)
          return 0;
        watch_active = 0;
        watches_checked++;
        if (!done)
          fail($sformatf("%0d allocating micro-ops of bank %0d, which has four free tiles, did not complete within %0d cycles: %s",
                         watch_ids.size(), entry.arg2, entry.arg, model.describe_pending()));
        else if (core_cycle - watch_start > watch_longest)
          watch_longest = core_cycle - watch_start;
        return 1;
      end
      MARK_OLDER_START: begin
        watch_active = 1;
        watch_start = core_cycle;
        watch_ids.delete();
        older_accept = -1;
        older_done = -1;
        return 1;
      end
      MARK_OLDER_END: begin
        // Both slots were accepted in the last cycle, so the older one is still in flight here.
        if (older_accept < 0) begin
          older_accept = model.inflight[watch_ids[0]].accept_cycle;
          older_kind = model.inflight[watch_ids[0]].kind;
          if (watch_ids.size() != 2 || !model.id_in_flight(watch_ids[1]) ||
              model.inflight[watch_ids[1]].accept_cycle != older_accept)
            $fatal(1, "bench program error: the pair for a full bank 0 was not accepted in one cycle");
        end
        if (older_done < 0 && core_cycle - older_accept <= entry.arg)
          return 0;
        watch_active = 0;
        if (older_done < 0) begin
          fail($sformatf("%s ROB id %0d in slot 0, beside a tile zero of tile 0 in slot 1 with bank 0 full and l1_store_ready low, did not complete within %0d cycles of its acceptance in cycle %0d: %s",
                         kind_name(older_kind), watch_ids[0], entry.arg, older_accept, model.describe_pending()));
        end else begin
          olders_checked++;
          if (older_done - older_accept > older_longest)
            older_longest = older_done - older_accept;
        end
        if (!model.id_in_flight(watch_ids[1]))
          fail($sformatf("tile zero ROB id %0d of tile 0 completed while every bank 0 tile was mapped or read by a held store",
                         watch_ids[1]));
        older_accept = -1;
        return 1;
      end
      MARK_PRODUCT_RUN: begin
        int product;
        int spread;
        product = model.product_count - 1;
        spread = model.product_last[product] - model.product_first[product] + 1;
        if (model.product_sent[product] != model.product_rows[product] || spread > model.product_rows[product])
          fail($sformatf("%0d A/C rows with A and C in different home banks took %0d cycles on the array port",
                         model.product_rows[product], spread));
        return 1;
      end
      MARK_BURST_END: begin
        if (model.stores.size() != 0)
          return 0;
        burst_active = 0;
        bursts_checked++;
        if (burst_rows > 0 && burst_last - burst_first + 1 > burst_rows)
          fail($sformatf("%0d store rows took %0d cycles with l1_store_ready high, not back to back", burst_rows,
                         burst_last - burst_first + 1));
        if (burst_last - burst_first + 1 - burst_rows > burst_worst_excess)
          burst_worst_excess = burst_last - burst_first + 1 - burst_rows;
        return 1;
      end
      default:
        return 1;
    endcase
  endfunction

  function automatic int fresh_id();
    int id;
    for (int tries = 0; tries < 256; tries++) begin
      id = next_id;
      next_id = (next_id + 1) % 256;
      if (!model.id_in_flight(id) && !(held_count > 0 && held_kind[0] == SLOT_UOP && int'(held_word[0][10:3]) == id))
        return id;
    end
    $fatal(1, "bench error: no free ROB id");
    return 0;
  endfunction

  task automatic drive_uops();
    if (core_cycle == reset_end) begin
      program_q.delete();
      held_count = 0;
      mark_active = 0;
      plan_reset_shape();
      force_present = 1;
      watch_active = 0;
    end

    if (held_count == 0 && !program_done && !(core_cycle >= reset_start && core_cycle < reset_end)) begin
      bit blocked;
      blocked = 0;
      while (!blocked && !program_done) begin
        if (program_q.size() == 0) begin
          plan_segment();
          segment++;
        end else if (program_q[0].kind == SLOT_MARK) begin
          if (run_marker(program_q[0]))
            void'(program_q.pop_front());
          else
            blocked = 1;
        end else begin
          blocked = 1;
        end
      end

      if (program_q.size() > 0 && program_q[0].kind != SLOT_MARK && !mark_active &&
          (force_present || !chance(idle_percent))) begin
        int wanted;
        wanted = (dense || force_present || !chance(single_percent)) ? 2 : 1;
        while (held_count < wanted && program_q.size() > 0 && program_q[0].kind != SLOT_MARK) begin
          slot_t entry;
          entry = program_q.pop_front();
          held_word[held_count] = entry.word;
          held_kind[held_count] = entry.kind;
          if (entry.kind == SLOT_UOP)
            held_word[held_count][10:3] = 8'(fresh_id());
          if (entry.kind == SLOT_UOP && watch_active)
            watch_ids.push_back(int'(held_word[held_count][10:3]));
          held_count++;
        end
        if (force_present)
          presented_first_after_reset++;
        force_present = 0;
      end
    end

    uop_valid = held_count == 0 ? 2'b00 : held_count == 1 ? 2'b01 : 2'b11;
    uop_data[63:0] = held_count > 0 ? held_word[0] : 64'(random_word());
    uop_data[127:64] = held_count > 1 ? held_word[1] : 64'(random_word());
  endtask

  // The L1 clears its credits with rst_n, so credits returned before the block has seen the
  // reset are dropped here as well.
  task automatic drive_l1();
    int limit;
    l1_sent_this_cycle = -1;
    limit = l1_early ? plan_loads : model.load_count;
    l1_load_valid = 1'b0;
    l1_load_data = noise_row();
    if (inputs_void()) begin
      l1_credits = 0;
      l1_index = 0;
    end else if (l1_hold > 0) begin
      l1_hold--;
    end else if (l1_index < limit) begin
      if (l1_credits == 0) begin
        l1_starved++;
      end else if (chance(l1_send_percent)) begin
        l1_load_valid = 1'b1;
        l1_load_data = load_row(model.epoch, l1_index);
        l1_sent_this_cycle = l1_index;
        l1_credits--;
        l1_index++;
        if (l1_gap_percent > 0 && chance(l1_gap_percent))
          l1_hold = random_range(1, l1_gap_longest);
      end
    end
  endtask

  task automatic drive_array();
    array_result_valid = 1'b0;
    array_result_tag = 8'(random_word());
    array_result_data = noise_row();
    if (core_cycle == reset_start)
      result_due.delete();
    if (!inputs_void() && result_due.exists(core_cycle)) begin
      array_result_valid = 1'b1;
      array_result_tag = 8'(result_due[core_cycle].tag);
      array_result_data = result_due[core_cycle].data;
      result_due.delete(core_cycle);
    end
  endtask

  task automatic drive_store_ready();
    if (store_hold > 0) begin
      store_hold--;
      l1_store_ready = 1'b0;
    end else if (store_mode == STORE_HIGH) begin
      l1_store_ready = 1'b1;
    end else if (store_mode == STORE_TOGGLE) begin
      l1_store_ready = core_cycle[0];
    end else begin
      l1_store_ready = chance(store_ready_percent);
      if (store_low_percent > 0 && chance(store_low_percent))
        store_hold = random_range(1, store_low_longest);
    end
  endtask

  task automatic drive_resets();
    if (core_cycle == reset_request) begin
      rst_n = 1'b0;
      reset_start = core_cycle;
      reset_end = NEVER;
      reset_length = reset_request_length;
      reset_request = NEVER;
      resets_done++;
      if (!model.drained())
        resets_with_work++;
    end
    if (reset_end == NEVER && core_cycle == reset_start + reset_length)
      reset_end = core_cycle;
    if (core_cycle == reset_end) begin
      rst_n = 1'b1;
      if (resets_done > 0)
        $display("run %s: rst_n low from cycle %0d to %0d", test, reset_start, reset_end - 1);
    end
    if (core_cycle == reset_start + 4 && resets_done > 0)
      pmc_read_wanted = 1;
  endtask

  // all checks of one core cycle, after this cycle's inputs are driven

  task automatic evaluate();
    int events;
    events = 0;

    // Outputs of the first two cycles of a reset still come from before it, so the model and the
    // array's B are cleared only in the third.
    if (core_cycle == reset_start + 2) begin
      model.reset();
      array_b = '0;
      if (read_open) begin
        segment_low.push_back('0);
        segment_high.push_back('0);
      end
    end

    if (!inputs_void() || core_cycle < reset_start + 2)
      model.tick(core_cycle);
    if (read_open)
      segment_high[segment_high.size() - 1] = model.busy_count;

    if (outputs_quiet() && core_cycle >= check_from) begin
      if (now_uop_ready !== 1'b0)
        fail("uop_ready is high during rst_n or in the cycle after it rises");
      if (now_rob_valid !== 2'b00)
        fail("rob_valid is high during rst_n or in the cycle after it rises");
      if (now_credit !== 1'b0)
        fail("l1_load_credit is high during rst_n or in the cycle after it rises");
      if (now_store_valid !== 1'b0)
        fail("l1_store_valid is high during rst_n or in the cycle after it rises");
      if (now_array_valid !== 1'b0)
        fail("array_valid is high during rst_n or in the cycle after it rises");
    end

    if (core_cycle == reset_end) begin
      if (now_rob_id !== '0 || now_rob_fault !== '0)
        fail($sformatf("rob_id %04h and rob_fault %0b are not zero after reset", now_rob_id, now_rob_fault));
      if (now_store_data !== '0 || now_store_id !== '0)
        fail("l1_store_data or l1_store_id is not zero after reset");
      if (now_kind !== '0 || now_format !== '0 || now_tag !== '0 || now_a !== '0 || now_c !== '0)
        fail("array_ data outputs are not zero after reset");
    end

    if (judging() && core_cycle != reset_end) begin
      // hold rules of the data outputs
      for (int lane = 0; lane < 2; lane++)
        if (!now_rob_valid[lane] && (now_rob_id[8*lane +: 8] !== last_rob_id[8*lane +: 8] || now_rob_fault[lane] !== last_rob_fault[lane]))
          fail($sformatf("rob_id or rob_fault of lane %0d changed while its valid is low", lane));
      if (!now_store_valid && (now_store_data !== last_store_data || now_store_id !== last_store_id))
        fail("l1_store_data or l1_store_id changed while l1_store_valid is low");
      if (last_store_valid && !last_store_ready && core_cycle > reset_start + 1 &&
          (!now_store_valid || now_store_data !== last_store_data || now_store_id !== last_store_id))
        fail($sformatf("store row of ROB id %0d was withdrawn or changed before l1_store_ready took it", last_store_id));
      if (!now_array_valid && (now_kind !== last_kind || now_format !== last_format || now_tag !== last_tag || now_a !== last_a || now_c !== last_c))
        fail("array_ data outputs changed while array_valid is low");
      if (now_array_valid && now_kind == 3'd1 && now_c !== last_c)
        fail("array_c_data changed with a B row");
    end

    if (judging()) begin
      // operand transfers
      if (now_array_valid) begin
        if (trace)
          $display("%0d array kind %0d tag %0d format %0d a %016h c %016h", core_cycle, now_kind, now_tag, now_format, now_a[63:0], now_c[63:0]);
        check(model.transfer(int'(now_kind), now_tag, now_format, now_a, now_c, core_cycle, array_b));
        events++;
        if (now_kind == 3'd1) begin
          array_b[now_tag[3:0]] = now_a;
        end else if (!inputs_void()) begin
          int due;
          result_t entry;
          due = core_cycle + random_range(latency_min, latency_max);
          while (result_due.exists(due))
            due++;
          entry.tag = int'(now_tag);
          entry.data = array_result(now_a, now_c, now_format, array_b);
          result_due[due] = entry;
        end
        last_progress = core_cycle;
      end

      // result rows
      if (array_result_valid) begin
        if (trace)
          $display("%0d result tag %0d", core_cycle, array_result_tag);
        check(model.result(int'(array_result_tag), core_cycle));
        events++;
        last_progress = core_cycle;
      end

      // load rows
      if (l1_sent_this_cycle >= 0) begin
        model.l1_sent[l1_sent_this_cycle] = core_cycle;
        events++;
        last_progress = core_cycle;
      end

      // store rows
      if (now_store_valid && l1_store_ready) begin
        if (trace)
          $display("%0d store id %0d data %016h", core_cycle, now_store_id, now_store_data[63:0]);
        check(model.store_taken(int'(now_store_id), now_store_data, core_cycle));
        events++;
        last_progress = core_cycle;
        if (burst_active) begin
          if (burst_first < 0)
            burst_first = core_cycle;
          burst_last = core_cycle;
          burst_rows++;
        end
      end

      // completions
      if (now_rob_valid == 2'b11 && now_rob_id[7:0] == now_rob_id[15:8])
        fail($sformatf("ROB id %0d completes on both lanes in one cycle", now_rob_id[7:0]));
      for (int lane = 0; lane < 2; lane++)
        if (now_rob_valid[lane]) begin
          if (trace)
            $display("%0d complete id %0d fault %0d", core_cycle, now_rob_id[8*lane +: 8], now_rob_fault[lane]);
          check(model.complete(int'(now_rob_id[8*lane +: 8]), now_rob_fault[lane], core_cycle));
          last_progress = core_cycle;
          if (watch_active && watch_ids.size() > 0 && int'(now_rob_id[8*lane +: 8]) == watch_ids[0])
            older_done = core_cycle;
        end
      if (now_rob_valid == 2'b11)
        dual_completions++;
      if (events > busy_ports_max)
        busy_ports_max = events;
      if (events >= 3)
        burst_cycles++;
    end

    // micro-op intake
    if (uop_valid != 2'b00 && now_uop_ready === 1'b1 && !inputs_void()) begin
      for (int slot = 0; slot < held_count; slot++) begin
        if (trace)
          $display("%0d accept %016h kind %0d id %0d tile %0d tile_a %0d row %0d", core_cycle, held_word[slot],
                   held_word[slot][2:0], held_word[slot][10:3], held_word[slot][13:11], held_word[slot][16:14], held_word[slot][20:17]);
        check(model.accept(held_word[slot], core_cycle));
      end
      held_count = 0;
      last_progress = core_cycle;
    end else if (uop_valid != 2'b00 && !inputs_void()) begin
      stall_cycles++;
    end

    // load credits
    if (now_credit === 1'b1 && core_cycle >= check_from && !inputs_void()) begin
      l1_credits++;
      l1_credits_since_reset++;
      last_progress = core_cycle;
      if (l1_credits > 4)
        fail($sformatf("the block returned a load credit that makes %0d credits at the L1", l1_credits));
    end
    if (core_cycle == reset_end)
      l1_credits_since_reset = 0;
    if (core_cycle == reset_end + 12 && l1_credits_since_reset < 4)
      fail($sformatf("only %0d load credits returned in the 12 cycles after reset", l1_credits_since_reset));
  endtask

  // end of run and watchdogs

  task automatic watch();
    bit waiting;
    waiting = !model.drained() || held_count > 0 || !program_done || result_due.num() > 0;
    if (waiting && core_cycle - last_progress > stall_limit && core_cycle > reset_end)
      fail($sformatf("no progress for %0d cycles: %s; uop_valid %02b uop_ready %0b, %0d load credits at the L1, %0d of %0d load rows sent, %0d slots not yet presented, %0d results due",
                     stall_limit, model.describe_pending(), uop_valid, now_uop_ready, l1_credits, l1_index,
                     l1_early ? plan_loads : model.load_count, program_q.size(), result_due.num()));
    if (core_cycle > max_cycles)
      fail($sformatf("run did not end within %0d cycles: %s", max_cycles, model.describe_pending()));
    if (!waiting && !finishing && pmc_episodes >= pmc_episodes_wanted && core_cycle > reset_end + 16) begin
      idle_cycles++;
      if (idle_cycles > 8) begin
        finishing = 1;
        final_read_wanted = 1;
      end
    end else if (waiting) begin
      idle_cycles = 0;
    end
    if (finishing && final_read_done)
      finish_run();
  endtask

  task automatic finish_run();
    if (l1_credits != 4)
      fail($sformatf("the L1 holds %0d load credits at the end of the run, expected 4", l1_credits));
    if (l1_index != model.load_count)
      fail($sformatf("%0d load rows sent for %0d row loads", l1_index, model.load_count));
    if (final_read_value !== model.busy_count)
      fail($sformatf("busy count read at the end of the run is %0d, expected %0d", final_read_value, model.busy_count));

    $display("run %s: %0d cycles, %0d micro-ops accepted, %0d completed (%0d with fault), %0d configurations applied, %0d refused",
             test, core_cycle, model.accepted_uops, model.completed_uops, model.faults_seen, model.configs_applied,
             model.configs_refused);
    $display("run %s: %0d B rows and %0d A/C rows sent, %0d results, %0d store rows, %0d load rows, at most %0d A/C rows in the array",
             test, model.transfers_b, model.transfers_ac, model.results, model.store_rows, l1_index, model.ac_in_array_max);
    $display("run %s: %0d intake stall cycles, %0d cycles with load rows waiting for a credit, %0d dual completions, %0d cycles with three or more row events (most %0d)",
             test, stall_cycles, l1_starved, dual_completions, burst_cycles, busy_ports_max);
    $display("run %s: at most %0d slots accepted after a configuration's last slot while older micro-ops were in flight", test,
             model.barrier_slots_max);
    $display("run %s: %0d core resets (%0d with work in flight), %0d pmc reads, %0d pmc resets (%0d during a read), %0d identical A/C rows rebound, busy count %0d",
             test, resets_done, resets_with_work, pmc_reads, pmc_episodes, pmc_resets_mid_read, model.swaps, model.busy_count);
    if (bursts_checked > 0)
      $display("run %s: %0d store bursts checked, worst excess %0d cycles", test, bursts_checked, burst_worst_excess);
    if (watches_checked > 0)
      $display("run %s: %0d rounds of allocations in a full home bank, the longest took %0d cycles", test, watches_checked,
               watch_longest);
    if (olders_checked > 0)
      $display("run %s: %0d older slots completed beside a younger tile zero with no free tile, the longest %0d cycles after acceptance",
               test, olders_checked, older_longest);
    finish_plan();
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic core_step();
    core_cycle++;
    sample_outputs();
    drive_resets();
    drive_uops();
    drive_l1();
    drive_array();
    drive_store_ready();
    evaluate();
    keep_previous();
    watch();
  endtask

  task automatic pmc_start_read();
    pmc_read_final = final_read_wanted;
    pmc_req = 1'b1;
    pmc_state = PMC_WAIT_ACK;
    pmc_wait = 0;
    segment_low.delete();
    segment_high.delete();
    segment_low.push_back(model.busy_before);
    segment_high.push_back(model.busy_count);
    read_open = 1;
  endtask

  task automatic pmc_begin_reset(int length);
    pmc_rst_n = 1'b0;
    pmc_reset_start = pmc_cycle;
    pmc_reset_end = NEVER;
    pmc_reset_length = length;
    pmc_episodes++;
    if (pmc_state != PMC_IDLE)
      pmc_resets_mid_read++;
    pmc_state = PMC_IDLE;
    read_open = 0;
  endtask

  function automatic string pmc_check_value(logic [31:0] value);
    string ranges;
    ranges = "";
    foreach (segment_low[i]) begin
      if (value >= segment_low[i] && value <= segment_high[i])
        return "";
      ranges = {ranges, $sformatf(" [%0d, %0d]", segment_low[i], segment_high[i])};
    end
    return $sformatf("pmc_busy_count %0d is not a count between pmc_req rising and pmc_ack rising:%s", value, ranges);
  endfunction

  task automatic pmc_step();
    logic        ack;
    logic [31:0] count;
    bit          judged;
    pmc_cycle++;
    ack = pmc_ack;
    count = pmc_busy_count;
    judged = pmc_cycle >= 4 && !(pmc_cycle >= pmc_reset_start + 1 && pmc_cycle <= pmc_reset_end);

    // reset of the controller side
    if (pmc_reset_end == NEVER && pmc_cycle == pmc_reset_start + pmc_reset_length)
      pmc_reset_end = pmc_cycle;
    if (pmc_cycle == pmc_reset_end) begin
      pmc_rst_n = 1'b1;
      if (pmc_cycle > 8)
        pmc_start_read();
    end

    if (pmc_cycle >= pmc_reset_start + 2 && pmc_cycle <= pmc_reset_end && pmc_cycle >= 4 &&
        (ack !== 1'b0 || count !== '0))
      fail($sformatf("pmc_ack %0b or pmc_busy_count %0d not cleared during pmc_rst_n", ack, count));

    if (judged && pmc_cycle > pmc_reset_end + 1) begin
      if (ack && !pmc_last_ack && !pmc_last_req)
        fail("pmc_ack rose without a request");
      if (!ack && pmc_last_ack && pmc_last_req)
        fail("pmc_ack fell while pmc_req is high");
      if (count !== pmc_last_count && !(pmc_last_req && !pmc_last_ack))
        fail($sformatf("pmc_busy_count changed from %0d to %0d outside a read", pmc_last_count, count));
    end

    if (pmc_rst_n) begin
      case (pmc_state)
        PMC_IDLE: begin
          pmc_req = 1'b0;
          if (pmc_cycle > pmc_reset_end + 1 && pmc_cycle > 8 &&
              (pmc_cycle >= pmc_next_read || pmc_read_wanted || final_read_wanted)) begin
            pmc_read_wanted = 0;
            if (pmc_episode_armed && pmc_episode_kind == 3 && !final_read_wanted) begin
              pmc_req = 1'b1;
              pmc_episode_armed = 0;
              pmc_begin_reset(random_range(4, 7));
            end else begin
              pmc_start_read();
            end
          end
        end
        PMC_WAIT_ACK: begin
          pmc_wait++;
          if (pmc_episode_armed && pmc_episode_kind == 0 && pmc_wait == 2 && !ack) begin
            pmc_episode_armed = 0;
            pmc_begin_reset(random_range(4, 7));
          end else if (ack === 1'b1) begin
            check(pmc_check_value(count));
            pmc_reads++;
            read_open = 0;
            if (pmc_read_final) begin
              final_read_value = count;
              final_read_done = 1;
            end
            if (pmc_episode_armed && pmc_episode_kind == 1 && !final_read_wanted) begin
              pmc_episode_armed = 0;
              pmc_begin_reset(random_range(4, 7));
            end else begin
              pmc_req = 1'b0;
              pmc_state = PMC_WAIT_DROP;
              pmc_wait = 0;
            end
          end else if (pmc_wait > 60) begin
            fail("pmc_ack did not rise within 60 pmc_clk cycles of pmc_req");
            pmc_state = PMC_IDLE;
          end
        end
        PMC_WAIT_DROP: begin
          pmc_wait++;
          if (pmc_episode_armed && pmc_episode_kind == 2 && pmc_wait == 1 && ack) begin
            pmc_episode_armed = 0;
            pmc_begin_reset(random_range(4, 7));
          end else if (ack === 1'b0) begin
            pmc_state = PMC_IDLE;
            pmc_next_read = pmc_cycle + random_range(pmc_gap_min, pmc_gap_max);
            if (pmc_episodes < pmc_episodes_wanted && !pmc_episode_armed && chance(50)) begin
              pmc_episode_armed = 1;
              pmc_episode_kind = pmc_episodes % 4;
            end
          end else if (pmc_wait > 60) begin
            fail("pmc_ack did not fall within 60 pmc_clk cycles of pmc_req falling");
            pmc_state = PMC_IDLE;
          end
        end
        default: ;
      endcase
    end

    pmc_last_ack = ack;
    pmc_last_req = pmc_req;
    pmc_last_count = count;
  endtask

  // start

  initial begin
    logic [63:0] seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.29;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    pmc_period_ns = 5.0;
    random_state = scramble(seed ^ 64'h7473_755F_7462_0000);
    if (random_state == 0)
      random_state = 64'd1;

    model = new();
    failures = 0;
    max_cycles = 20000;
    stall_limit = 1500;
    idle_percent = 0;
    single_percent = 0;
    dense = 0;
    l1_send_percent = 100;
    l1_early = 1;
    l1_gap_percent = 0;
    l1_gap_longest = 1;
    store_mode = STORE_RANDOM;
    store_ready_percent = 100;
    store_low_percent = 0;
    store_low_longest = 1;
    latency_min = 8;
    latency_max = 8;
    pmc_gap_min = 20;
    pmc_gap_max = 60;
    pmc_episodes_wanted = 0;
    set_mix(20, 15, 6, 40, 3, 6, 0);
    setup_plan();

    program_q.delete();
    segment = 0;
    program_done = 0;
    plan_reset_shape();
    core_cycle = 0;
    reset_start = 0;
    reset_end = 24;
    reset_length = 24;
    reset_request = NEVER;
    reset_request_length = 20;
    check_from = 4;
    resets_done = 0;
    resets_with_work = 0;
    held_count = 0;
    held_word[0] = '0;
    held_word[1] = '0;
    held_kind[0] = SLOT_RAW;
    held_kind[1] = SLOT_RAW;
    next_id = 0;
    mark_active = 0;
    mark_wait = 0;
    force_present = 0;
    stall_cycles = 0;
    presented_first_after_reset = 0;
    l1_credits = 0;
    l1_index = 0;
    l1_hold = 0;
    l1_credits_since_reset = 0;
    l1_starved = 0;
    l1_sent_this_cycle = -1;
    store_hold = 0;
    array_b = '0;
    burst_active = 0;
    burst_rows = 0;
    burst_first = -1;
    burst_last = -1;
    burst_worst_excess = 0;
    bursts_checked = 0;
    watch_active = 0;
    watch_start = 0;
    watches_checked = 0;
    watch_longest = 0;
    older_accept = -1;
    older_done = -1;
    older_kind = 0;
    olders_checked = 0;
    older_longest = 0;
    last_progress = 0;
    idle_cycles = 0;
    dual_completions = 0;
    busy_ports_max = 0;
    burst_cycles = 0;
    finishing = 0;
    read_open = 0;
    pmc_read_wanted = 0;
    final_read_wanted = 0;
    final_read_done = 0;
    final_read_value = '0;
    pmc_reads = 0;
    pmc_episodes = 0;
    pmc_resets_mid_read = 0;
    pmc_cycle = 0;
    pmc_state = PMC_IDLE;
    pmc_wait = 0;
    pmc_next_read = 12;
    pmc_reset_start = 0;
    pmc_reset_end = 6;
    pmc_reset_length = 6;
    pmc_episode_kind = 0;
    pmc_episode_armed = 0;
    pmc_read_final = 0;
    pmc_last_ack = 1'b0;
    pmc_last_req = 1'b0;
    pmc_last_count = '0;

    last_rob_id = '0;
    last_rob_fault = '0;
    last_store_valid = 1'b0;
    last_store_ready = 1'b0;
    last_store_data = '0;
    last_store_id = '0;
    last_kind = '0;
    last_format = 1'b0;
    last_tag = '0;
    last_a = '0;
    last_c = '0;

    clk = 1'b0;
    pmc_clk = 1'b0;
    rst_n = 1'b0;
    pmc_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    uop_valid = '0;
    uop_data = '0;
    l1_load_valid = 1'b0;
    l1_load_data = '0;
    l1_store_ready = 1'b0;
    array_result_valid = 1'b0;
    array_result_tag = '0;
    array_result_data = '0;
    pmc_req = 1'b0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.37);
        forever #(pmc_period_ns / 2.0) pmc_clk = ~pmc_clk;
      end
      forever begin
        @(posedge clk);
        #(period_ns * 0.25);
        core_step();
      end
      forever begin
        @(posedge pmc_clk);
        #(pmc_period_ns * 0.3);
        pmc_step();
      end
      begin
        #(period_ns * (max_cycles + 4000));
        $display("BENCH FAIL %s: watchdog expired at %0t", test, $realtime);
        $finish;
      end
    join_none
  end

endmodule
