// Join unit
module join_unit #(
  parameter int RENAME_ENTRIES = 32,
  parameter int KEPT_RUNS = 6,
  localparam int LIST = 8 + KEPT_RUNS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [2:0]  ev_kind,
  input  logic        ev_last,
  input  logic        ev_overflow,
  input  logic [11:0] ev_y,
  input  logic [11:0] ev_xs,
  input  logic [11:0] ev_xe,
  input  logic        ev_half,
  input  logic [7:0]  ev_index,
  input  logic [11:0] ev_prev_xs,
  input  logic [11:0] ev_prev_xe,
  input  logic [7:0]  ev_prev_fragment,
  input  logic [20*LIST-1:0] ev_exclude,
  input  logic        ev_close_listed,
  input  logic [8:0]  ev_entries_needed,
  output logic        ev_ready,
  output logic        lb_write_enable,
  output logic        lb_write_half,
  output logic [7:0]  lb_write_index,
  output logic [11:0] lb_write_xs,
  output logic [11:0] lb_write_xe,
  output logic [7:0]  lb_write_fragment,
  output logic        lb_write_start,
  output logic        lb_repeat,
  output logic        lb_repeat_half,
  output logic [4:0]  lb_repeat_id,
  output logic        lb_repeat_merge,
  output logic [4:0]  lb_repeat_survivor,
  output logic        op_valid,
  output logic [2:0]  op_kind,
  output logic [7:0]  op_frag,
  output logic [7:0]  op_other,
  output logic [11:0] op_y,
  output logic [11:0] op_xs,
  output logic [11:0] op_xe,
  output logic [11:0] op_prev_xs,
  output logic [11:0] op_prev_xe,
  output logic        op_overflow,
  input  logic        credit_return,
  output logic        line_done,
  output logic        line_overflow
);

  // A closed ID returns to the free map eight cycles after its CLOSE, when the record has
  // left the fragment table.
  localparam int SLOT_BITS = $clog2(RENAME_ENTRIES);
  localparam int COUNT_BITS = $clog2(RENAME_ENTRIES + 1);
  localparam int RELEASE_DELAY = 8;

  // Item kinds from the matcher
  localparam logic [2:0] EV_START = 3'd0;
  localparam logic [2:0] EV_FIRST = 3'd1;
  localparam logic [2:0] EV_MERGE = 3'd2;
  localparam logic [2:0] EV_END   = 3'd3;
  localparam logic [2:0] EV_DROP  = 3'd4;
  localparam logic [2:0] EV_LINE  = 3'd5;
  localparam logic [2:0] EV_TAIL  = 3'd6;

  // Operation kinds
  localparam logic [2:0] OP_START = 3'd0;
  localparam logic [2:0] OP_ADD   = 3'd1;
  localparam logic [2:0] OP_FOLD  = 3'd2;
  localparam logic [2:0] OP_TOUCH = 3'd3;
  localparam logic [2:0] OP_CLOSE = 3'd4;

  // Rename table
  logic [RENAME_ENTRIES-1:0] entry_valid;
  logic [RENAME_ENTRIES-1:0] entry_held;
  logic [RENAME_ENTRIES-1:0] entry_pending;
  logic [RENAME_ENTRIES-1:0] entry_current;
  logic [7:0] entry_from [RENAME_ENTRIES];
  logic [7:0] entry_to [RENAME_ENTRIES];

  // Held bit of the newest entry
  logic                      held_write;
  logic [SLOT_BITS-1:0]      held_slot;
  logic                      held_found;
  logic                      held_target;
  logic [3:0]                held_low;
  logic [15:0]               held_row;
  logic                      held_new;
  logic [RENAME_ENTRIES-1:0] held_now;

  // Fragment maps
  logic [255:0] present_prev;
  logic [255:0] present_cur;
  logic         map_set;
  logic [15:0]  map_high;
  logic [15:0]  map_low;
  logic [255:0] closing;
  logic [255:0] close_flag;
  logic [255:0] free;
  logic [8:0]   free_count;
  logic         close_urgent;
  logic [7:0]   next_free;
  logic         next_free_valid;
  logic [7:0]   next_close;
  logic [15:0]  free_high;
  logic [15:0]  free_low;
  logic [15:0]  close_high;
  logic [15:0]  close_low;
  logic         next_close_valid;

  // Line state
  logic       line_flag;
  logic       prev_line_flag;
  logic [7:0] group_survivor;
  logic       group_valid;

  // Decision stage towards the issue stage
  logic        d_valid;
  logic        d_has_op;
  logic [2:0]  d_kind;
  logic        d_first;
  logic        d_frag_valid;
  logic        d_last;
  logic        d_merge;
  logic        d_end;
  logic        d_line;
  logic [7:0]  d_frag;
  logic [7:0]  d_other;
  logic [11:0] d_y;
  logic [11:0] d_xs;
  logic [11:0] d_xe;
  logic [11:0] d_prev_xs;
  logic [11:0] d_prev_xe;
  logic        d_overflow;

  // Find the lowest set bit with a balanced tree
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [255:0] found;
    logic [7:0]   index [256];
    for (int i = 0; i < 256; i++) begin
      found[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 8'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic j1_ready;
  logic take;
  assign ev_ready = j1_ready;
  assign take = ev_valid && j1_ready;

  // Classify the item
  logic is_start;
  logic is_first;
  logic is_merge;
  logic is_end;
  logic is_drop;
  logic is_line;
  logic is_tail;
  always_comb begin
    is_start = take && ev_kind == EV_START;
    is_first = take && ev_kind == EV_FIRST;
    is_merge = take && ev_kind == EV_MERGE;
    is_end = take && ev_kind == EV_END;
    is_drop = take && ev_kind == EV_DROP;
    is_line = take && ev_kind == EV_LINE;
    is_tail = take && ev_kind == EV_TAIL;
  end

  // Look up the rename table
  logic [RENAME_ENTRIES-1:0] hit;
  logic       found;
  logic [7:0] target;
  logic       target_current;
  logic [7:0] resolved;
  always_comb begin
    target = '0;
    target_current = 1'b0;
    for (int j = 0; j < RENAME_ENTRIES; j++) begin
      hit[j] = entry_valid[j] && entry_from[j] == ev_prev_fragment;
      target = target | (entry_to[j] & {8{hit[j]}});
      target_current = target_current | (entry_current[j] & hit[j]);
    end
    found = |hit;
    resolved = found ? target : ev_prev_fragment;
  end

  // Pick a free rename entry
  logic [RENAME_ENTRIES-1:0] available;
  logic [SLOT_BITS-1:0]      free_slot;
  logic                      free_slot_valid;
  logic [8:0] slot_search;
  assign available = ~entry_valid & ~entry_pending;
  assign slot_search = lowest_set(256'(available));
  assign free_slot = slot_search[SLOT_BITS-1:0];
  assign free_slot_valid = slot_search[8];

  // Decide the event
  logic       need_id;
  logic       allocate;
  logic [7:0] survivor_new;
  logic       merge_skip;
  logic       fold;
  logic       merge_full;
  logic       detect;
  logic       line_flag_now;
  logic       line_end_flag;
  always_comb begin
    need_id = is_start;
    allocate = need_id && next_free_valid;
    survivor_new = need_id ? next_free : resolved;
    merge_skip = !group_valid || resolved == group_survivor;
    fold = is_merge && !merge_skip && free_slot_valid;
    merge_full = is_merge && !merge_skip && !free_slot_valid;
    detect = (take && ev_overflow) || (need_id && !next_free_valid) || merge_full || is_drop;
    line_flag_now = line_flag || detect;
    line_end_flag = line_flag || ev_overflow;
  end

  // Release one absorbed ID a cycle
  logic [SLOT_BITS-1:0] release_slot;
  logic                 release_valid;
  logic [8:0] release_search;
  assign release_search = lowest_set(256'(entry_pending));
  assign release_slot = release_search[SLOT_BITS-1:0];
  assign release_valid = release_search[8];

  // Finish the held lookup of the newest entry
  always_comb begin
    held_new = held_found ? held_target : held_row[held_low];
    held_now = entry_held;
    if (held_write)
      held_now[held_slot] = held_new;
  end

  // Update the rename table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_held <= '0;
      entry_pending <= '0;
      entry_current <= '0;
    end else begin
      for (int j = 0; j < RENAME_ENTRIES; j++) begin
        if (held_write && held_slot == SLOT_BITS'(j))
          entry_held[j] <= held_new;
        if (is_line) begin
          entry_current[j] <= 1'b0;
          if (entry_valid[j] && held_now[j]) begin
            entry_held[j] <= 1'b0;
          end else if (entry_valid[j]) begin
            entry_valid[j] <= 1'b0;
            entry_pending[j] <= 1'b1;
          end
        end else if (fold && free_slot == SLOT_BITS'(j)) begin
          entry_valid[j] <= 1'b1;
          entry_current[j] <= 1'b1;
        end else if ((fold || is_first) && entry_valid[j] && entry_to[j] == resolved) begin
          entry_current[j] <= 1'b1;
        end
        if (release_valid && release_slot == SLOT_BITS'(j))
          entry_pending[j] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < RENAME_ENTRIES; j++) begin
      if (fold && free_slot == SLOT_BITS'(j)) begin
        entry_from[j] <= resolved;
        entry_to[j] <= group_survivor;
      end else if (fold && entry_valid[j] && entry_to[j] == resolved) begin
        entry_to[j] <= group_survivor;
      end
    end
  end

  // Close issue, decided in the issue stage
  logic close_issue;

  // Release closed IDs after the record has left the fragment table
  logic [RELEASE_DELAY-1:0] close_release_valid;
  logic [7:0]               close_release_id [RELEASE_DELAY];
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      close_release_valid <= '0;
    else
      close_release_valid <= {close_release_valid[RELEASE_DELAY-2:0], close_issue};
  end
  always_ff @(posedge clk) begin
    close_release_id[0] <= next_close;
    for (int i = 1; i < RELEASE_DELAY; i++)
      close_release_id[i] <= close_release_id[i-1];
  end

  // Close early at the tail item
  // Fragments of the previous line that the line has not continued close at once, apart
  // from those of the previous runs that the tail can still touch. An item that closes only
  // its listed fragments names shapes that started right of every run the line can still
  // reach. The rest of the line must not be able to flag the line or rename into a closed
  // fragment, so the early closes need an ID for each run left (the item's index field), a
  // rename entry for each previous run that the line can still touch (the item's count of
  // them), and no entry held from the line before whose survivor has not been continued. The free rename entries are counted as a
  // FOLD takes one and a release returns one, which keeps the count equal to that of the
  // available map.
  logic [RENAME_ENTRIES-1:0] held_open;
  logic [COUNT_BITS-1:0]     entries_free;
  logic                      early_ready;
  logic                      early_ok;
  logic [255:0]              listed;
  logic [255:0]              tail_open;
  logic [255:0]              early_set;
  always_comb begin
    held_open = entry_valid & ~entry_current;
    early_ready = (held_open == '0) && (next_free_valid || ev_index == 8'd0)
                && (free_count >= {1'b0, ev_index})
                && ({3'd0, entries_free} >= ev_entries_needed);
    early_ok = is_tail && early_ready;
    for (int i = 0; i < 256; i++) begin
      listed[i] = 1'b0;
      for (int e = 0; e < LIST; e++)
        listed[i] = listed[i] | (ev_exclude[16*e + i/16] && ev_exclude[16*LIST + 4*e +: 4] == 4'(i % 16));
      tail_open[i] = ev_close_listed ? listed[i] : !listed[i];
    end
  end

  // Update the fragment maps
  // A map change that depends on the rename lookup is applied one cycle late to keep the
  // 256-bit decoders out of the join loop. Every reader sees the pending change.
  logic [255:0] pending_mask;
  logic [255:0] offer_mask;
  logic [255:0] cur_now;
  logic [255:0] prev_now;
  logic [255:0] closing_new;
  logic [255:0] closing_added;
  logic [255:0] added_offer;
  logic         added_kind;
  logic [255:0] close_mask;
  logic [255:0] prev_next;
  logic [255:0] cur_next;
  logic [255:0] free_next;
  logic [255:0] closing_next;
  logic [255:0] close_flag_next;
  always_comb begin
    for (int i = 0; i < 256; i++)
      pending_mask[i] = map_high[i/16] && map_low[i%16];
    cur_now = map_set ? (present_cur | pending_mask) : (present_cur & ~pending_mask);
    prev_now = map_set ? present_prev : (present_prev & ~pending_mask);
    closing_new = present_prev & ~present_cur & ~pending_mask;
    early_set = closing_new & tail_open & {256{early_ok}};
    added_offer = (ev_kind == EV_LINE) ? closing_new : (closing_new & tail_open);
    added_kind = ev_kind == EV_LINE || (ev_kind == EV_TAIL && early_ready);
    closing_added = added_offer & {256{take && added_kind}};
    prev_next = prev_now;
    cur_next = cur_now;
    free_next = free;

    // Mark the fragment of a new run
    // The free ID's predecoded row and column select its bit.
    for (int i = 0; i < 256; i++) begin
      offer_mask[i] = free_high[i/16] && free_low[i%16];
      if (allocate && offer_mask[i]) begin
        cur_next[i] = 1'b1;
        free_next[i] = 1'b0;
      end
    end

    // Close what the line did not continue
    // At a line end the line flag can rise only by the item's own overflow bit, so one
    // flag condition serves the closes of a line end and of a tail item.
    for (int i = 0; i < 256; i++)
      close_mask[i] = close_issue && close_high[i/16] && close_low[i%16];
    if (is_line) begin
      prev_next = cur_now;
      cur_next = '0;
    end
    if (is_tail)
      prev_next = prev_now & ~early_set;
    closing_next = (closing | closing_added) & ~close_mask;
    close_flag_next = close_flag;
    if (line_flag_now || prev_line_flag)
      close_flag_next = close_flag | closing_added;
    close_flag_next = close_flag_next & ~close_mask;

    // Return IDs
    if (release_valid)
      free_next[entry_from[release_slot]] = 1'b1;
    if (close_release_valid[RELEASE_DELAY-1])
      free_next[close_release_id[RELEASE_DELAY-1]] = 1'b1;
  end

  // Look up the absorbed fragment's current presence over two cycles
  // The entry is held when the fragment already had current runs. The first cycle picks
  // the row of sixteen map bits, the second the bit, so that the 256-bit lookup stays
  // off the matcher's fragment input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_write <= 1'b0;
    else
      held_write <= fold;
  end
  always_ff @(posedge clk) begin
    held_slot <= free_slot;
    held_found <= found;
    held_target <= target_current;
    held_low <= ev_prev_fragment[3:0];
    held_row <= cur_now[{ev_prev_fragment[7:4], 4'd0} +: 16];
  end

  // Find the next free and closing IDs a cycle ahead
  // The free search leaves out the ID on offer, so that it does not wait for the
  // allocate decision. Returned IDs join the search one cycle after they reach the map.
  // The searches are continuous assignments because Icarus makes an always_comb that calls
  // a function sensitive to the function's local vectors, and such blocks wake each other
  // without end at time 0.
  logic [255:0] free_left;
  logic [8:0]   free_search;
  logic [8:0]   closing_search;
  always_comb begin
    for (int i = 0; i < 256; i++)
      free_left[i] = free[i] && !offer_mask[i];
  end
  assign free_search = lowest_set(free_left);

  // The next close is the lowest closing ID after this cycle's close and additions. So that
  // the close decision and the item's take stay out of the 256-bit search, two searches run
  // on registered maps and the item's fields: the closing map without the ID on offer, which
  // is the map's lowest (next_close), and the IDs that the item on offer would add. The
  // decision and the take then pick between those results, the ID on offer and none, by
  // comparisons made beside the searches. An ID on offer is never among the added ones: the
  // added IDs are in the previous line's map, which no closing ID is in.
  logic [255:0] closing_left;
  logic [8:0]   left_search;
  logic [8:0]   added_search;
  logic         added_before_left;
  logic         added_before_kept;
  always_comb begin
    for (int i = 0; i < 256; i++)
      closing_left[i] = closing[i] && !(close_high[i/16] && close_low[i%16]);
  end
  assign left_search = lowest_set(closing_left);
  assign added_search = lowest_set(added_offer);
  always_comb begin
    added_before_left = added_search[8] && (!left_search[8] || added_search[7:0] < left_search[7:0]);
    added_before_kept = added_search[8] && (!next_close_valid || added_search[7:0] < next_close);
    if (take && added_kind && (close_issue ? added_before_left : added_before_kept))
      closing_search = added_search;
    else if (close_issue)
      closing_search = left_search;
    else
      closing_search = {next_close_valid, next_close};
  end

  // Check the next close and the closing additions
  // The split search above equals a search of closing_next only while these hold.
  logic [255:0] closing_below;
  assign closing_below = closing & ((256'(1) << next_close) - 256'(1));
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (next_close_valid == (closing != '0))
      else $error("next_close_valid %0b with closing map %064h", next_close_valid, closing);
      assert (!next_close_valid || (closing[next_close] && closing_below == '0
                                    && close_high == 16'(1) << next_close[7:4]
                                    && close_low == 16'(1) << next_close[3:0]))
      else $error("next close %02h (%04h, %04h) is not the lowest of %064h", next_close,
                  close_high, close_low, closing);
      assert (!close_issue || (closing_added & close_mask) == '0)
      else $error("an ID on offer is added to the closing map as it closes");
    end
  end

  // Predecode the map change, the next free ID and the next close a cycle ahead
  // The map change's row is empty when no change is pending, so that no 256-bit enable
  // follows the register.
  always_ff @(posedge clk) begin
    map_low <= 16'(1) << resolved[3:0];
  end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_high <= '0;
      free_high <= 16'd1;
      free_low <= 16'd1;
      close_high <= 16'd1;
      close_low <= 16'd1;
    end else begin
      map_high <= (is_first || fold) ? 16'(1) << resolved[7:4] : '0;
      if (allocate || !next_free_valid) begin
        free_high <= 16'(1) << free_search[7:4];
        free_low <= 16'(1) << free_search[3:0];
      end
      close_high <= 16'(1) << closing_search[7:4];
      close_low <= 16'(1) << closing_search[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_prev <= '0;
      present_cur <= '0;
      map_set <= 1'b0;
      closing <= '0;
      close_flag <= '0;
      free <= '1;
      free_count <= 9'd256;
      entries_free <= COUNT_BITS'(RENAME_ENTRIES);
      close_urgent <= 1'b0;
      next_free <= '0;
      next_free_valid <= 1'b1;
      next_close <= '0;
      next_close_valid <= 1'b0;
    end else begin
      present_prev <= prev_next;
      present_cur <= cur_next;
      map_set <= !fold;
      closing <= closing_next;
      close_flag <= close_flag_next;
      free <= free_next;
      free_count <= free_count - {8'd0, allocate} + {8'd0, release_valid}
                  + {8'd0, close_release_valid[RELEASE_DELAY-1]};
      entries_free <= entries_free - COUNT_BITS'(fold) + COUNT_BITS'(release_valid);
      if (is_tail)
        close_urgent <= 1'b1;
      else if (is_line)
        close_urgent <= 1'b0;
      if (allocate || !next_free_valid) begin
        next_free <= free_search[7:0];
        next_free_valid <= free_search[8];
      end
      next_close <= closing_search[7:0];
      next_close_valid <= closing_search[8];
    end
  end

  // Track the line and the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flag <= 1'b0;
      prev_line_flag <= 1'b0;
      group_survivor <= '0;
      group_valid <= 1'b0;
      line_done <= 1'b0;
      line_overflow <= 1'b0;
    end else begin
      line_done <= is_line;
      line_overflow <= is_line && line_end_flag;
      if (is_line) begin
        line_flag <= 1'b0;
        prev_line_flag <= line_end_flag;
      end else begin
        line_flag <= line_flag_now;
      end
      if (is_start || is_first) begin
        group_survivor <= survivor_new;
        group_valid <= !need_id || next_free_valid;
      end
    end
  end

  // Write the current run to the line buffer
  // A start that got no ID is written with xs above xe, which no run has, so that the
  // matcher passes over it as if the run had never been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lb_write_enable <= 1'b0;
    else
      lb_write_enable <= is_start || is_first;
  end
  always_ff @(posedge clk) begin
    if (is_start || is_first) begin
      lb_write_half <= ev_half;
      lb_write_index <= ev_index;
      lb_write_xs <= (need_id && !next_free_valid) ? 12'hfff : ev_xs;
      lb_write_xe <= (need_id && !next_free_valid) ? 12'h000 : ev_xe;
      lb_write_fragment <= survivor_new;
      lb_write_start <= need_id;
    end
  end

  // Mark fragments that join a second run on the line
  // A first touch that finds its fragment already continued on the line, and a merge of a
  // fragment that already has runs there, mark the fragment and, for a merge, the survivor.
  // The presence comes from the held lookup a cycle later. A shape with two runs on a line
  // always has one of its IDs marked there, so the matcher can close a shape of one run whose
  // ID is not marked. The line buffer keeps the marks of each half by the IDs' low five bits.
  logic repeat_check;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      repeat_check <= 1'b0;
    else
      repeat_check <= is_first || (is_merge && !merge_skip);
  end
  always_ff @(posedge clk) begin
    lb_repeat_half <= ev_half;
    lb_repeat_id <= resolved[4:0];
    lb_repeat_merge <= is_merge;
    lb_repeat_survivor <= group_survivor[4:0];
  end
  assign lb_repeat = repeat_check && held_new;

  // Register the decision
  // Only d_valid is reset, because every other field is read only while it is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else if (j1_ready)
      d_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (j1_ready) begin
      d_first <= is_start || is_first;
      d_frag_valid <= !need_id || next_free_valid;
      d_last <= ev_last;
      d_merge <= is_merge;
      d_end <= is_end;
      d_line <= is_line;
      d_frag <= (is_start || is_first) ? survivor_new : group_survivor;
      d_other <= resolved;
      d_y <= ev_y;
      d_xs <= ev_xs;
      d_xe <= ev_xe;
      d_prev_xs <= ev_prev_xs;
      d_prev_xe <= ev_prev_xe;
      d_overflow <= line_flag_now || prev_line_flag;
      d_has_op <= 1'b0;
      d_kind <= OP_TOUCH;
      if (allocate) begin
        d_has_op <= 1'b1;
        d_kind <= OP_START;
      end else if (is_first) begin
        d_has_op <= 1'b1;
        d_kind <= OP_ADD;
      end else if (fold) begin
        d_has_op <= 1'b1;
        d_kind <= OP_FOLD;
      end else if (is_merge && group_valid) begin
        d_has_op <= 1'b1;
        d_kind <= OP_TOUCH;
      end
    end
  end

  // Issue stage
  // A CLOSE goes first unless a merge is waiting, so it can also fall inside a group whose
  // end the matcher has not marked. Between a tail item and the line end it goes ahead of a
  // merge too, which costs the FOLD a TOUCH, to keep the close latency. A FOLD waits while
  // its absorbed fragment had an operation in the last two cycles or the last operation was
  // not on its survivor, and TOUCH of the survivor fills the wait and any gap inside a
  // group, so that a FOLD always follows an operation on its survivor.
  // The fragment comparisons behind the wait are made a cycle ahead, against the
  // operation being issued and the decision being registered, to keep the event
  // handshake short. The last issued fragment has its own register, so the output
  // register can sit near the accumulator.
  logic       group_open;
  logic [7:0] group_frag;
  logic       group_frag_valid;
  logic       group_overflow;
  logic [2:0] credits;
  logic       last_valid;
  logic [7:0] last_frag;
  logic       op_on_other;
  logic       older_on_other;
  logic       op_on_frag;

  logic       boundary;
  logic       fold_wait;
  logic [7:0] other_next;
  logic [7:0] frag_next;
  logic       consume;
  logic       issue;
  logic [2:0] issue_kind;
  logic [7:0] issue_frag;
  logic       issue_overflow;
  always_comb begin
    boundary = !(d_valid && d_merge) || close_urgent;
    close_issue = next_close_valid && credits != 3'd0 && boundary;
    fold_wait = d_valid && d_has_op && d_kind == OP_FOLD
              && (op_on_other || older_on_other || !op_on_frag);
    consume = 1'b0;
    issue = 1'b0;
    issue_kind = OP_TOUCH;
    issue_frag = d_frag;
    issue_overflow = d_overflow;
    if (close_issue) begin
      issue = 1'b1;
      issue_kind = OP_CLOSE;
      issue_frag = next_close;
      issue_overflow = close_flag[next_close];
      consume = d_valid && !d_has_op;
    end else if (fold_wait) begin
      issue = 1'b1;
    end else if (d_valid) begin
      issue = d_has_op;
      issue_kind = d_kind;
      consume = 1'b1;
    end else if (group_open && group_frag_valid) begin
      issue = 1'b1;
      issue_frag = group_frag;
      issue_overflow = group_overflow;
    end
    j1_ready = !d_valid || consume;
  end

  // Compare the next decision with the issued operations
  // Only a registered FOLD reads the result, and its survivor is the group survivor.
  always_comb begin
    other_next = j1_ready ? resolved : d_other;
    frag_next = j1_ready ? group_survivor : d_frag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_frag <= '0;
      group_frag_valid <= 1'b0;
      group_overflow <= 1'b0;
      credits <= 3'd4;
      last_valid <= 1'b0;
      op_on_other <= 1'b0;
      older_on_other <= 1'b0;
      op_on_frag <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      // Follow the event group
      if (consume) begin
        if (d_first) begin
          group_open <= !d_last;
          group_frag <= d_frag;
          group_frag_valid <= d_frag_valid;
          group_overflow <= d_overflow;
        end else if (d_end || d_line || (d_merge && d_last)) begin
          group_open <= 1'b0;
        end
      end

      // Count record credits
      credits <= credits - {2'd0, close_issue} + {2'd0, credit_return};

      // Keep the wait comparisons
      last_valid <= issue;
      op_on_other <= issue && issue_frag == other_next;
      older_on_other <= last_valid && last_frag == other_next;
      op_on_frag <= issue && issue_frag == frag_next;

      // Send the operation
      op_valid <= issue;
    end
  end

  // Send the operation's fields
  // They are read only with the valid bit beside them, so they need no reset.
  always_ff @(posedge clk) begin
    last_frag <= issue_frag;
    op_kind <= issue_kind;
    op_frag <= issue_frag;
    op_other <= d_other;
    op_y <= d_y;
    op_xs <= d_xs;
    op_xe <= d_xe;
    op_prev_xs <= d_prev_xs;
    op_prev_xe <= d_prev_xe;
    op_overflow <= issue_overflow;
  end

endmodule
