// Issue queue for row stores, B rows and A/C rows. The registered write-port
// tags wake matching source rows, the age matrix grants the oldest entry whose
// rows are ready and whose other pick conditions hold, and the grant loads the
// issue register, which drives each bank's macro read address and enable. The
// other conditions are registered, and for the order checks each entry counts
// the older entries it waits for (older stores for a store, older rows of the
// other dot-product phase for a B or A/C row), which falls as they leave.

module tsu_issue_queue
  import tsu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1),
  localparam int WAIT_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [1:0]             insert_valid,
  input  entry_t [1:0]           insert_entry,
  output logic [31:0]            lookup_row,
  input  logic [3:0]             lookup_ready,
  output logic [COUNT_WIDTH-1:0] free_count,
  input  logic [1:0]             wake_valid,
  input  logic [15:0]            wake_row,
  input  logic                   store_space,
  output logic                   store_reserve,
  input  logic                   release_valid,
  input  logic [4:0]             release_tag,
  output logic [31:0]            tag_busy,
  output logic [1:0]             read_enable,
  output logic [13:0]            read_address,
  output logic                   issue_valid,
  output logic [1:0]             issue_op,
  output logic                   issue_a_bank,
  output logic                   issue_c_bank,
  output logic                   issue_pair,
  output logic [4:0]             issue_tag,
  output logic [7:0]             issue_id,
  output logic                   issue_format,
  output logic [7:0]             issue_destination,
  output logic                   issue_inside,
  output logic [1:0]             drop_valid,
  output logic [7:0]             drop_tile,
  output logic                   nonempty,
  output logic                   has_store
);

  localparam int N = QUEUE_DEPTH;
  localparam int AGE_BITS = N * (N - 1) / 2;

  // upper triangle of the age matrix, bit (i, j) for i < j
  function automatic int age_index(int i, int j);
    return i * N - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [N-1:0]          valid;
  logic [1:0]            op [N];
  logic [7:0]            source_a [N];
  logic [7:0]            source_c [N];
  logic [N-1:0]          ready_a;
  logic [N-1:0]          ready_c;
  logic [WAIT_WIDTH-1:0] waiting [N];
  logic [7:0]            destination [N];
  logic [N-1:0]          row_inside;
  logic [7:0]            rob_id [N];
  logic [N-1:0]          format;
  logic [AGE_BITS-1:0]   age;
  logic [N-1:0]          older [N];

  logic [COUNT_WIDTH-1:0] stores;
  logic [COUNT_WIDTH-1:0] b_rows;
  logic [COUNT_WIDTH-1:0] ac_rows;

  logic                  pair_pending;
  logic                  pair_bank;
  logic [6:0]            pair_address;
  logic [4:0]            next_tag;
  logic                  tag_available;

  logic [N-1:0]          wake_a;
  logic [N-1:0]          wake_c;
  logic [N-1:0]          eligible;
  logic [N-1:0]          grant;
  logic                  grant_any;
  entry_t                granted;
  logic                  granted_pair;
  logic                  granted_store;
  logic                  granted_b;
  logic                  granted_ac;

  logic [N-1:0]          insert_at [2];
  logic [1:0]            insert_ready_a;
  logic [1:0]            insert_ready_c;
  logic [WAIT_WIDTH-1:0] insert_waiting [2];

  // age matrix, full view
  // older[j][i] is high when entry j is older than entry i.
  for (genvar i = 0; i < N; i++) begin : age_view
    for (genvar j = 0; j < N; j++) begin : column
      if (i < j) begin : upper
        assign older[i][j] = age[age_index(i, j)];
      end else if (i > j) begin : lower
        assign older[i][j] = !age[age_index(j, i)];
      end else begin : diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // wakeup and eligibility
  for (genvar i = 0; i < N; i++) begin : select
    logic permitted;

    // Each write port writes its own bank, so a row compares with one tag.
    assign wake_a[i] = wake_valid[source_a[i][7]] && wake_row[8*source_a[i][7] +: 7] == source_a[i][6:0];
    assign wake_c[i] = wake_valid[source_c[i][7]] && wake_row[8*source_c[i][7] +: 7] == source_c[i][6:0];

    // In the cycle after a same-bank pair, its C read holds that bank and
    // its operands hold the operand register, so only a store from the other
    // bank may go.
    always_comb begin
      case (op[i])
        OP_STORE: permitted = store_space && !(pair_pending && pair_bank == source_a[i][7]);
        OP_B:     permitted = !pair_pending;
        default:  permitted = tag_available && !pair_pending;
      endcase
    end

    assign eligible[i] = valid[i] && (ready_a[i] || wake_a[i]) && (ready_c[i] || wake_c[i]) && waiting[i] == '0 && permitted;
  end

  // oldest eligible entry
  for (genvar i = 0; i < N; i++) begin : pick
    logic [N-1:0] ahead;
    for (genvar j = 0; j < N; j++) begin : column
      assign ahead[j] = eligible[j] && older[j][i];
    end
    assign grant[i] = eligible[i] && ahead == '0;
  end

  assign grant_any = eligible != '0;

  // grant mux
  always_comb begin
    granted = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        granted = granted | {op[i], source_a[i], source_c[i], destination[i], row_inside[i], rob_id[i], format[i]};
      end
    end
  end

  assign granted_store = grant_any && granted.op == OP_STORE;
  assign granted_b = grant_any && granted.op == OP_B;
  assign granted_ac = grant_any && granted.op == OP_AC;
  assign granted_pair = granted_ac && granted.source_a[7] == granted.source_c[7];
  assign store_reserve = granted_store;

  // issue register
  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable <= 2'b00;
      issue_valid <= 1'b0;
      pair_pending <= 1'b0;
      drop_valid <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read_enable[bank] <= (pair_pending && pair_bank == 1'(bank))
                          || (grant_any && granted.source_a[7] == 1'(bank))
                          || (granted_ac && granted.source_c[7] == 1'(bank));
      end
      issue_valid <= grant_any;
      pair_pending <= granted_pair;
      drop_valid <= {granted_ac, grant_any};
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (pair_pending && pair_bank == 1'(bank)) begin
        read_address[7*bank +: 7] <= pair_address;
      end else if (grant_any && granted.source_a[7] == 1'(bank)) begin
        read_address[7*bank +: 7] <= granted.source_a[6:0];
      end else if (granted_ac && granted.source_c[7] == 1'(bank)) begin
        read_address[7*bank +: 7] <= granted.source_c[6:0];
      end
    end
    if (grant_any) begin
      pair_bank <= granted.source_a[7];
      pair_address <= granted.source_c[6:0];
      issue_op <= granted.op;
      issue_a_bank <= granted.source_a[7];
      issue_c_bank <= granted.source_c[7];
      issue_pair <= granted_pair;
      issue_tag <= granted_ac ? next_tag : {1'b0, granted.source_a[3:0]};
      issue_id <= granted.rob_id;
      issue_format <= granted.format;
      issue_destination <= granted.destination;
      issue_inside <= granted.row_inside;
      drop_tile <= {granted.source_c[7:4], granted.source_a[7:4]};
    end
  end

  // insert positions: slot 0 at the lowest free entry, slot 1 at the highest
  always_comb begin
    insert_at[0] = '0;
    insert_at[1] = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        insert_at[0] = N'(1) << i;
      end
    end
    for (int i = 0; i < N; i++) begin
      if (!valid[i]) begin
        insert_at[1] = N'(1) << i;
      end
    end
    insert_at[0] = insert_valid[0] ? insert_at[0] : '0;
    insert_at[1] = insert_valid[1] ? insert_at[1] : '0;
  end

  // scoreboard lookups, and tags written in this cycle (the scoreboard sees
  // them only from the next cycle)
  assign lookup_row = {insert_entry[1].source_c, insert_entry[1].source_a, insert_entry[0].source_c, insert_entry[0].source_a};

  for (genvar lane = 0; lane < 2; lane++) begin : insert_ready
    logic [7:0] row_a;
    logic [7:0] row_c;
    logic       match_a;
    logic       match_c;
    assign row_a = insert_entry[lane].source_a;
    assign row_c = insert_entry[lane].source_c;
    assign match_a = wake_valid[row_a[7]] && wake_row[8*row_a[7] +: 7] == row_a[6:0];
    assign match_c = wake_valid[row_c[7]] && wake_row[8*row_c[7] +: 7] == row_c[6:0];
    assign insert_ready_a[lane] = lookup_ready[2*lane] || match_a;
    assign insert_ready_c[lane] = insert_entry[lane].op != OP_AC || lookup_ready[2*lane+1] || match_c;
  end

  // older entries an inserted entry waits for
  // These are the waiting entries of the clashing kind that stay after this
  // cycle's grant, and slot 0's entry for slot 1.
  for (genvar lane = 0; lane < 2; lane++) begin : insert_wait
    logic [WAIT_WIDTH-1:0] clashing;
    logic                  behind_slot_0;

    // At least one entry is free here, so the count fits.
    always_comb begin
      case (insert_entry[lane].op)
        OP_STORE: clashing = WAIT_WIDTH'(stores) - WAIT_WIDTH'(granted_store);
        OP_B:     clashing = WAIT_WIDTH'(ac_rows) - WAIT_WIDTH'(granted_ac);
        default:  clashing = WAIT_WIDTH'(b_rows) - WAIT_WIDTH'(granted_b);
      endcase
    end

    if (lane == 0) begin : oldest
      assign behind_slot_0 = 1'b0;
    end else begin : younger
      assign behind_slot_0 = insert_valid[0] && (
          (insert_entry[0].op == OP_STORE && insert_entry[1].op == OP_STORE)
       || (insert_entry[0].op == OP_B && insert_entry[1].op == OP_AC)
       || (insert_entry[0].op == OP_AC && insert_entry[1].op == OP_B));
    end

    assign insert_waiting[lane] = clashing + WAIT_WIDTH'(behind_slot_0);
  end

  // entries
  for (genvar i = 0; i < N; i++) begin : entries
    logic   inserted;
    entry_t entry;
    logic   released;

    assign inserted = insert_at[0][i] || insert_at[1][i];
    assign entry = insert_at[1][i] ? insert_entry[1] : insert_entry[0];
    assign released = (op[i] == OP_STORE && granted_store) || (op[i] == OP_B && granted_ac) || (op[i] == OP_AC && granted_b);

    always_ff @(posedge clock) begin
      if (reset) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= (valid[i] && !grant[i]) || inserted;
      end
    end

    always_ff @(posedge clock) begin
      if (inserted) begin
        op[i] <= entry.op;
        source_a[i] <= entry.source_a;
        source_c[i] <= entry.source_c;
        destination[i] <= entry.destination;
        row_inside[i] <= entry.row_inside;
        rob_id[i] <= entry.rob_id;
        format[i] <= entry.format;
        ready_a[i] <= insert_ready_a[insert_at[1][i]];
        ready_c[i] <= insert_ready_c[insert_at[1][i]];
        waiting[i] <= insert_waiting[insert_at[1][i]];
      end else if (valid[i]) begin
        ready_a[i] <= ready_a[i] || wake_a[i];
        ready_c[i] <= ready_c[i] || wake_c[i];
        if (released) begin
          waiting[i] <= waiting[i] - WAIT_WIDTH'(1);
        end
      end
    end
  end

  // age updates: a new entry is younger than every other, slot 1 younger
  // than slot 0 (slot 0 always takes the lower index)
  for (genvar i = 0; i < N; i++) begin : age_rows
    for (genvar j = i + 1; j < N; j++) begin : age_columns
      always_ff @(posedge clock) begin
        if (insert_at[0][j] || insert_at[1][j]) begin
          age[age_index(i, j)] <= 1'b1;
        end else if (insert_at[0][i] || insert_at[1][i]) begin
          age[age_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // occupancy
  always_ff @(posedge clock) begin
    if (reset) begin
      free_count <= COUNT_WIDTH'(N);
      stores <= '0;
      b_rows <= '0;
      ac_rows <= '0;
    end else begin
      free_count <= free_count + COUNT_WIDTH'(grant_any) - COUNT_WIDTH'(insert_valid[0]) - COUNT_WIDTH'(insert_valid[1]);
      stores <= stores - COUNT_WIDTH'(granted_store)
              + COUNT_WIDTH'(insert_valid[0] && insert_entry[0].op == OP_STORE)
              + COUNT_WIDTH'(insert_valid[1] && insert_entry[1].op == OP_STORE);
      b_rows <= b_rows - COUNT_WIDTH'(granted_b)
              + COUNT_WIDTH'(insert_valid[0] && insert_entry[0].op == OP_B)
              + COUNT_WIDTH'(insert_valid[1] && insert_entry[1].op == OP_B);
      ac_rows <= ac_rows - COUNT_WIDTH'(granted_ac)
               + COUNT_WIDTH'(insert_valid[0] && insert_entry[0].op == OP_AC)
               + COUNT_WIDTH'(insert_valid[1] && insert_entry[1].op == OP_AC);
    end
  end

  assign nonempty = valid != '0;
  assign has_store = stores != '0;

  // A/C tags
  // The next free tag is found a cycle ahead, for both outcomes of this
  // cycle's pick, so that the pick only selects between the two.
  logic [31:0] busy_kept;
  logic [31:0] busy_taken;
  logic [4:0]  free_kept;
  logic [4:0]  free_taken;

  assign busy_kept = tag_busy & ~({31'd0, release_valid} << release_tag);
  assign busy_taken = busy_kept | (32'd1 << next_tag);

  always_comb begin
    free_kept = 5'd0;
    free_taken = 5'd0;
    for (int t = 31; t >= 0; t--) begin
      if (!busy_kept[t]) begin
        free_kept = 5'(t);
      end
      if (!busy_taken[t]) begin
        free_taken = 5'(t);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_busy <= 32'd0;
      next_tag <= 5'd0;
      tag_available <= 1'b1;
    end else if (granted_ac) begin
      tag_busy <= busy_taken;
      next_tag <= free_taken;
      tag_available <= busy_taken != 32'hffff_ffff;
    end else begin
      tag_busy <= busy_kept;
      next_tag <= free_kept;
      tag_available <= busy_kept != 32'hffff_ffff;
    end
  end

endmodule
