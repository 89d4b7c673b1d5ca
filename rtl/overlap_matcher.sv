// Overlap matcher
module overlap_matcher #(
  parameter int RENAME_ENTRIES = 16,
  parameter int KEPT_RUNS = 6,
  localparam int LIST = 8 + KEPT_RUNS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_valid,
  input  logic        q_line_end,
  input  logic        q_frame_first,
  input  logic        q_overflow,
  input  logic [11:0] q_xs,
  input  logic [11:0] q_xe,
  input  logic [12:0] q_safe_x,
  output logic        q_pop,
  input  logic [6:0]  q_count,
  input  logic        q_line_queued,
  input  logic [12:0] q_line_reach,
  input  logic        q_clean,
  output logic        lb_read_enable,
  output logic        lb_read_half,
  output logic [7:0]  lb_read_index,
  input  logic [11:0] lb_read_xs,
  input  logic [11:0] lb_read_xe,
  input  logic [7:0]  lb_read_fragment,
  output logic        lb_stretch_half,
  input  logic [7:0]  lb_stretch_start,
  input  logic [KEPT_RUNS-1:0]    lb_suffix_valid,
  input  logic [12*KEPT_RUNS-1:0] lb_suffix_xs,
  input  logic [KEPT_RUNS-1:0]    lb_suffix_null,
  input  logic [KEPT_RUNS-1:0]    lb_suffix_start,
  input  logic [8*KEPT_RUNS-1:0]  lb_suffix_fragment,
  input  logic [31:0] lb_repeat_marks,
  output logic        ev_valid,
  output logic [2:0]  ev_kind,
  output logic        ev_last,
  output logic        ev_overflow,
  output logic [11:0] ev_y,
  output logic [11:0] ev_xs,
  output logic [11:0] ev_xe,
  output logic        ev_half,
  output logic [7:0]  ev_index,
  output logic [11:0] ev_prev_xs,
  output logic [11:0] ev_prev_xe,
  output logic [7:0]  ev_prev_fragment,
  output logic [20*LIST-1:0] ev_exclude,
  output logic        ev_close_listed,
  output logic [8:0]  ev_entries_needed,
  input  logic        ev_ready
);

  // Item kinds towards the join unit
  localparam logic [2:0] EV_START = 3'd0;
  localparam logic [2:0] EV_FIRST = 3'd1;
  localparam logic [2:0] EV_MERGE = 3'd2;
  localparam logic [2:0] EV_END   = 3'd3;
  localparam logic [2:0] EV_DROP  = 3'd4;
  localparam logic [2:0] EV_LINE  = 3'd5;
  localparam logic [2:0] EV_TAIL  = 3'd6;

  // Current run
  logic        cur_valid;
  logic        cur_line_end;
  logic        cur_overflow;
  logic [11:0] cur_xs;
  logic [11:0] cur_xe;
  logic        cur_had_event;

  // Next item, taken from the queue head
  logic        next_valid;
  logic        next_line_end;
  logic        next_frame_first;
  logic        next_overflow;
  logic [11:0] next_xs;
  logic [11:0] next_xe;
  logic [12:0] next_limit;
  logic [12:0] next_touch_limit;
  logic        next_new;
  logic        next_half;
  logic [8:0]  next_index;

  // Runs taken from the queue in the line
  logic        take_half;
  logic [8:0]  take_count;

  // Line state
  logic        line_fresh;
  logic [11:0] line_y;
  logic        cur_half;
  logic [8:0]  cur_index;
  logic [8:0]  prev_count;
  logic [8:0]  read_index;
  logic        read_pending;
  logic        read_pending_ahead;

  // Read ahead of the current line's own runs
  logic [8:0]  ahead_index;
  logic [8:0]  written_count;

  // Window of previous runs, with the runs read ahead behind them
  logic [11:0] slot_xs [8];
  logic [11:0] slot_xe [8];
  logic [7:0]  slot_fragment [8];
  logic [7:0]  slot_null;
  logic [7:0]  slot_touched;

  // Passed shapes that the tail item can close
  logic        left_valid;
  logic        left_new;
  logic [7:0]  left_fragment;
  logic [3:0]  left_leaving;
  logic [2:0]  left_slot;
  logic        left_found;
  logic        left_clear;
  logic [2:0]  head;
  logic [3:0]  count;
  logic [3:0]  ahead_count;
  logic [3:0]  cur_count;
  logic [2:0]  visible;
  logic        pending_cur;
  always_comb begin
    cur_count = count - ahead_count;
    visible = (cur_count > 4'd4) ? 3'd4 : cur_count[2:0];
    pending_cur = read_pending && !read_pending_ahead;
  end

  // Group skip state
  logic       switch_seen;
  logic       skip_known;
  logic [6:0] skip_group;
  logic       skip;
  logic       skip_tail;

  // End x of every fourth run, one bank per half
  logic [11:1] group_end [2][64];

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

  logic emit_ok;
  assign emit_ok = !ev_valid | ev_ready;

  // Bound below which no later current run can start
  // Without a current run the window passes against the bound of the previous cycle,
  // which is safe because bounds only grow within a line, and keeps the queue outputs
  // out of the window update. The group search takes the queue head at once. Limits are
  // kept one below the bound, and a run's limits are set when it is taken from the queue.
  // Without a current run the current run's limit register holds that bound, so that the
  // window needs one set of pass comparators for both cases.
  logic [12:0] cur_limit;
  logic [12:0] touch_limit;
  logic [12:0] search_limit;
  always_comb begin
    if (cur_valid)
      search_limit = cur_limit;
    else if (next_valid)
      search_limit = next_limit;
    else if (q_valid)
      search_limit = q_line_end ? 13'd4095 : {1'b0, q_xs} - 13'd1;
    else
      search_limit = q_safe_x - 13'd1;
  end

  // Compare every window run with the next item
  logic [7:0] next_pass;
  logic [7:0] next_touch;
  logic [7:0] next_beyond;
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_pass[s] = slot_null[s] || (!next_limit[12] && ({1'b0, slot_xe[s]} < next_limit));
      next_touch[s] = {1'b0, slot_xs[s]} <= next_touch_limit;
      next_beyond[s] = {1'b0, slot_xe[s]} >= next_touch_limit;
    end
  end

  // Compare every window run with the current run
  // A run that got no fragment is passed at the head of the window and never touches, but
  // as the second run it keeps the current run open, because a run behind it may touch.
  logic [7:0] held_pass;
  logic [7:0] held_touch;
  logic [7:0] held_beyond;
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (cur_valid || !next_valid)
        held_pass[s] = slot_null[s] || (!cur_limit[12] && ({1'b0, slot_xe[s]} < cur_limit));
      else
        held_pass[s] = 1'b0;
      held_touch[s] = {1'b0, slot_xs[s]} <= touch_limit;
      held_beyond[s] = {1'b0, slot_xe[s]} >= touch_limit;
    end
  end

  // Finish a current run whose events are out
  // Once a run has had an event, no window run can pass before it, so the head of the window
  // alone tells whether another previous run touches it. When none does, the run leaves
  // without an item and the next item is decided in the same cycle.
  logic cur_done;
  always_comb begin
    if (cur_count != 4'd0)
      cur_done = cur_valid && cur_had_event && !slot_null[head] && !held_touch[head];
    else
      cur_done = cur_valid && cur_had_event
               && (skip_tail || ((read_index >= prev_count) && !pending_cur));
  end

  // Previous runs still to come
  // The decision sees the first four runs of the previous line, so runs behind them count as
  // still to come, also when the groups left to read can all be skipped.
  logic more_prev;
  logic prev_empty;
  always_comb begin
    prev_empty = line_fresh && next_frame_first;
    more_prev = !prev_empty
              && ((cur_count > 4'd4) || (!skip_tail && ((read_index < prev_count) || pending_cur)));
  end

  // Decide on one run against the window
  // Returns {emit, kind, last, pop_cur, pop_a, line_switch, drop, passed, a_slot}.
  function automatic logic [14:0] decide(input logic [7:0] slot_pass, input logic [7:0] slot_touch,
                                         input logic [7:0] slot_beyond, input logic valid,
                                         input logic line_end, input logic over_limit,
                                         input logic had_event);
    logic       run;
    logic [3:0] pass;
    logic [2:0] passed;
    logic [2:0] a_slot;
    logic [2:0] b_slot;
    logic       a_valid;
    logic       b_valid;
    logic       a_touch;
    logic       a_beyond;
    logic       b_touch;
    logic       emit;
    logic [2:0] kind;
    logic       last;
    logic       pop_cur;
    logic       pop_a;
    logic       line_switch;
    logic       drop;

    // Pass window runs that end before the bound
    run = 1'b1;
    passed = 3'd0;
    for (int k = 0; k < 4; k++) begin
      pass[k] = run && (3'(k) < visible) && slot_pass[head + 3'(k)];
      run = pass[k];
      passed = passed + {2'd0, pass[k]};
    end

    // Select the first two runs left
    a_slot = head + passed;
    b_slot = a_slot + 3'd1;
    a_valid = !prev_empty && (passed < visible);
    b_valid = !prev_empty && (passed + 3'd1 < visible);
    a_touch = slot_touch[a_slot];
    a_beyond = slot_beyond[a_slot];
    b_touch = slot_touch[b_slot] || slot_null[b_slot];

    // Choose the item
    emit = 1'b0;
    kind = EV_START;
    last = 1'b1;
    pop_cur = 1'b0;
    pop_a = 1'b0;
    line_switch = 1'b0;
    drop = 1'b0;
    if (valid) begin
      if (line_end) begin
        emit = 1'b1;
        kind = EV_LINE;
        pop_cur = 1'b1;
        line_switch = 1'b1;
      end else if (over_limit) begin
        emit = 1'b1;
        kind = EV_DROP;
        pop_cur = 1'b1;
        drop = 1'b1;
      end else if (a_valid && a_touch) begin
        emit = 1'b1;
        kind = had_event ? EV_MERGE : EV_FIRST;
        if (a_beyond) begin
          pop_cur = 1'b1;
        end else begin
          pop_a = 1'b1;
          if (b_valid)
            pop_cur = !b_touch;
          else
            pop_cur = !more_prev;
        end
        last = pop_cur;
      end else if (a_valid || !more_prev) begin
        emit = 1'b1;
        kind = had_event ? EV_END : EV_START;
        pop_cur = 1'b1;
      end
    end
    return {emit, kind, last, pop_cur, pop_a, line_switch, drop, passed, a_slot};
  endfunction

  // Decide on the current and the next run in parallel
  logic [14:0] held_decision;
  logic [14:0] next_decision;
  assign held_decision = decide(held_pass, held_touch, held_beyond, cur_valid, cur_line_end,
                                cur_index[8], cur_had_event);
  assign next_decision = decide(next_pass, next_touch, next_beyond, 1'b1, next_line_end,
                                next_index[8], 1'b0);

  // Select the run to decide on
  logic        use_next;
  logic        run_line_end;
  logic        run_overflow;
  logic [11:0] run_xs;
  logic [11:0] run_xe;
  logic [8:0]  run_index;
  logic [11:0] run_y;
  always_comb begin
    if (line_fresh)
      run_y = next_frame_first ? 12'd0 : line_y + 12'd1;
    else
      run_y = line_y;
    if (use_next) begin
      run_line_end = next_line_end;
      run_overflow = next_overflow;
      run_xs = next_xs;
      run_xe = next_xe;
      run_index = next_index;
    end else begin
      run_line_end = cur_line_end;
      run_overflow = cur_overflow;
      run_xs = cur_xs;
      run_xe = cur_xe;
      run_index = cur_index;
    end
  end

  // Find the first group that can still touch, from the bound of this cycle
  logic [63:0] skippable;
  logic [63:0] stop;
  logic [8:0]  stop_search;
  always_comb begin
    for (int g = 0; g < 64; g++) begin
      skippable[g] = ({g[6:0], 2'd0} < prev_count)
                   && (search_limit != 13'h1fff)
                   && ({1'b0, group_end[!cur_half][g], 1'b1} < search_limit);
      stop[g] = !skippable[g] && (g[6:0] >= read_index[8:2]);
    end
    stop_search = lowest_set(256'(stop));
  end

  // Skip in the next cycle
  // The search is registered to keep it off the read path. Bounds only grow within a
  // line, so a target found one cycle earlier is still safe. A line change drops it.
  always_comb begin
    skip = skip_known && ({skip_group, 2'd0} > read_index) && (read_index < prev_count);
    skip_tail = skip_known && ({skip_group, 2'd0} >= prev_count);
  end

  // Work out the cycle for one answer of the join unit
  // Both answers are prepared from registers, and the late ready only selects between them.
  // With the next item decided at once, pop_cur refers to it, and the finished current run
  // leaves as well.
  typedef struct packed {
    logic       use_next;
    logic       emit;
    logic [2:0] kind;
    logic       last;
    logic       pop_cur;
    logic       line_switch;
    logic [2:0] a_slot;
    logic [2:0] passed;
    logic [2:0] popped;
    logic       load;
    logic       next_free;
    logic       first_load;
    logic       fresh_frame;
    logic       flush;
    logic       read_issue;
    logic       read_ahead;
    logic [8:0] read_index;
    logic [8:0] ahead_index;
    logic [2:0] head;
    logic [3:0] count;
    logic [3:0] ahead_count;
  } control_t;

  logic [8:0] read_next;
  logic       read_room;
  logic       ahead_room;
  logic [8:0] read_after;

  function automatic control_t advance(input logic ok);
    control_t   c;
    logic       pop_a;
    logic       drop;
    logic       insert;

    // Take the decision
    c.use_next = ok && next_valid && (!cur_valid || cur_done);
    if (c.use_next)
      {c.emit, c.kind, c.last, c.pop_cur, pop_a, c.line_switch, drop, c.passed, c.a_slot}
        = next_decision;
    else
      {c.emit, c.kind, c.last, c.pop_cur, pop_a, c.line_switch, drop, c.passed, c.a_slot}
        = held_decision;
    if (!ok || (cur_done && !c.use_next)) begin
      c.emit = 1'b0;
      c.last = 1'b1;
      c.pop_cur = ok || cur_done;
      pop_a = 1'b0;
      c.line_switch = 1'b0;
    end

    // Load the next item
    c.load = next_valid && (c.use_next ? !c.pop_cur : (!cur_valid || c.pop_cur));
    c.next_free = !next_valid || c.load || c.use_next;
    c.first_load = (c.load && (line_fresh || c.line_switch)) || (c.use_next && line_fresh);
    c.fresh_frame = c.first_load && next_frame_first;
    c.flush = c.line_switch || c.fresh_frame;

    // Issue the read
    // In the line-end cycle every run of the line has reached the join unit, so the first run
    // not read ahead can be read at once.
    if (c.line_switch) begin
      c.read_issue = (ahead_index < (c.use_next ? next_index : cur_index))
                   && ({1'b0, ahead_count} + {4'd0, read_pending_ahead} < 5'd8);
      c.read_ahead = 1'b0;
    end else begin
      c.read_issue = read_room || ahead_room;
      c.read_ahead = ahead_room;
    end
    if (c.fresh_frame)
      c.read_index = '0;
    else if (c.line_switch)
      c.read_index = ahead_index + {8'd0, c.read_issue};
    else if (c.read_issue && !c.read_ahead)
      c.read_index = read_after;
    else
      c.read_index = read_next;
    if (c.flush)
      c.ahead_index = '0;
    else
      c.ahead_index = ahead_index + {8'd0, c.read_ahead};

    // Move the window
    // A read still in flight from a skipped group is dropped, because its run ends before
    // the bound as well. At the line end the previous line's runs and their read are
    // dropped, and the runs read ahead become the window.
    c.popped = c.passed + {2'd0, pop_a};
    insert = read_pending && !read_pending_ahead && !skip;
    if (c.fresh_frame) begin
      c.head = '0;
      c.count = '0;
      c.ahead_count = '0;
    end else if (c.line_switch) begin
      c.head = head + cur_count[2:0];
      c.count = ahead_count + {3'd0, read_pending_ahead};
      c.ahead_count = '0;
    end else begin
      c.head = head + c.popped;
      c.count = count - {1'b0, c.popped} + {3'd0, insert} + {3'd0, read_pending_ahead};
      c.ahead_count = ahead_count + {3'd0, read_pending_ahead};
    end
    return c;
  endfunction

  // Send the tail item ahead of the line's last events
  // Once the line end is queued behind a short tail, the line's remaining events can only
  // touch the previous runs in the window and those not yet read. The line buffer keeps the
  // previous line's last runs, so the item goes when every previous run not yet in the
  // window is one of those kept runs, or carries a fragment that the window lists. The
  // second holds when the runs between the window and the kept runs belong to one stretch of
  // one fragment. The item names the fragments of the window runs and of the kept runs that a
  // remaining run can still reach, so that the join unit can close every other fragment that
  // the line left without waiting for those events.
  // While unread runs still stand between, items can go ahead of it that close only listed
  // shapes, none of whose runs the line can still touch: the passed shape kept below, and
  // the kept runs right of every run the line can reach, or between the current run and the
  // next, whose shape has no other run on the previous line. A kept run ends two pixels or
  // more before the newer one starts, so it lies before the next run when the newer one starts
  // no later. A run's shape has no other run when the run started it, or when its ID is not
  // marked on that line. Such an item goes again when a passed shape is added. Its
  // check is registered, and holds a cycle later because the reach and the count of runs in
  // reach only shrink within a line and kept shapes stay kept, and a list found empty then
  // closes nothing.
  logic        tail_sent;
  logic        tail_again;
  logic        gap_listed;
  logic        gap_seen;
  logic        listed_sent;
  logic        tail_now;
  logic        tail_known;
  logic        tail_ready;
  logic [7:0]  tail_slots;
  logic [KEPT_RUNS-1:0] tail_suffix;
  logic [KEPT_RUNS-1:0] tail_close;
  logic [KEPT_RUNS-1:0] tail_beyond;
  logic [KEPT_RUNS-1:0] tail_between;
  logic                 gap_open;
  logic [7:0]           slot_reach;
  logic [KEPT_RUNS-1:0] suffix_reach;
  logic [KEPT_RUNS-1:0] kept_clear;
  logic [8:0]  reach_first;
  logic [8:0]  reach_runs;
  logic [7:0]  tail_runs;
  logic [12:0] tail_bound;
  logic [8:0]  unread_first;
  logic [8:0]  suffix_index [KEPT_RUNS];
  logic [8:0]  suffix_base;
  logic        covers_ok;
  logic [8:0]  kept_base;
  logic [8:0]  kept_base_next;
  logic [KEPT_RUNS-1:0] kept_unread;
  logic        stretch_ok;
  logic        suffix_ready;
  logic        listed_ok;

  // Bound the x that the line's remaining runs can reach
  // With the line end next, the current run is the line's last, and its own reach decides.
  // Otherwise the queue gives the reach of the lines whose ends it holds, this line's
  // included. A current line end means that the line's events are all out, so any list is
  // right then.
  always_comb begin
    if (cur_valid && next_valid && next_line_end)
      tail_bound = touch_limit;
    else if (q_line_queued)
      tail_bound = q_line_reach;
    else
      tail_bound = 13'h1fff;
  end

  // Find the first previous run that is not in the window
  // A read in flight counts as not read. A skipped read is dropped, and the runs up to the
  // skip target end before the bound, so none of them can be reached. The line buffer's
  // kept runs are the previous line's last, and a line without runs wrote none of them.
  always_comb begin
    if (skip)
      unread_first = read_next;
    else
      unread_first = read_index - {8'd0, pending_cur};
    for (int j = 0; j < KEPT_RUNS; j++)
      suffix_index[j] = prev_count - 9'(j + 1);
    suffix_base = lb_suffix_valid[KEPT_RUNS-1] ? suffix_index[KEPT_RUNS-1] : 9'd0;
  end

  // Check that every unread previous run is a kept one
  // The first kept index is registered, because it stays put once the line buffer has taken
  // the line's last write. A skip is left out, which only delays the item.
  always_comb
    covers_ok = suffix_ready && (read_index >= (pending_cur ? kept_base_next : kept_base));

  // A frame-first line is matched against an empty line, so it sends an empty list at once.
  // A previous run that lies between the current run's reach and the next run's start is
  // touched by no remaining run, because later runs start further right, so it is left off.
  always_comb begin
    tail_runs = {1'b0, q_count} + {7'd0, cur_valid && !cur_line_end}
              + {7'd0, next_valid && !next_line_end};
    gap_open = cur_valid && !cur_line_end && next_valid && !next_line_end;
    for (int s = 0; s < 8; s++) begin
      slot_reach[s] = !prev_empty && ({1'b0, 3'(s) - head} < cur_count)
                    && ({1'b0, slot_xs[s]} <= tail_bound) && !slot_null[s];
      tail_slots[s] = slot_reach[s] && !(gap_open && !held_touch[s] && next_pass[s]);
    end
    for (int j = 0; j < KEPT_RUNS; j++) begin
      tail_between[j] = 1'b0;
      if (j > 0)
        tail_between[j] = gap_open && lb_suffix_valid[j]
                        && ({1'b0, lb_suffix_xs[12*j +: 12]} > touch_limit)
                        && (lb_suffix_xs[12*(j-1) +: 12] <= next_xs);
      suffix_reach[j] = !prev_empty && (prev_count != 9'd0) && lb_suffix_valid[j]
                      && kept_unread[j]
                      && ({1'b0, lb_suffix_xs[12*j +: 12]} <= tail_bound) && !lb_suffix_null[j];
      tail_suffix[j] = suffix_reach[j] && !tail_between[j];
      tail_beyond[j] = (prev_count != 9'd0) && lb_suffix_valid[j]
                     && ({1'b0, lb_suffix_xs[12*j +: 12]} > tail_bound);
      tail_close[j] = !prev_empty && (tail_beyond[j] || tail_between[j]) && !lb_suffix_null[j]
                    && (lb_suffix_start[j] || kept_clear[j]);
    end

    // Count the previous runs that the line can still touch
    // The kept runs beyond the bound are the newest ones, and none of them counts.
    reach_first = prev_count - 9'($countones(tail_beyond));
    reach_runs = {5'd0, cur_count}
               + ((reach_first > unread_first) ? reach_first - unread_first : 9'd0);
    tail_ready = (q_line_queued || (next_valid && next_line_end))
               && (q_count <= 7'd8) && q_clean
               && ((cur_valid && !cur_line_end) || (next_valid && !next_line_end))
               && !(cur_valid && (cur_overflow || cur_index[8]))
               && !(next_valid && (next_overflow || next_index[8]))
               && ({1'b0, take_count} + {3'd0, q_count} <= 10'd256);
    tail_known = prev_empty || ((read_next >= prev_count) && !pending_cur) || covers_ok
               || (stretch_ok && (cur_count != 4'd0));
    gap_listed = 1'b0;
    for (int s = 0; s < 8; s++)
      gap_listed = gap_listed || (slot_reach[s] && gap_open && !held_touch[s] && next_pass[s]);
    for (int j = 0; j < KEPT_RUNS; j++)
      gap_listed = gap_listed || (tail_between[j] && suffix_reach[j]);
    tail_now = tail_ready
             && ((!tail_sent && (tail_known || (listed_ok && (!listed_sent || left_new))))
                 || (tail_again && gap_seen && tail_known));
  end

  control_t control;
  assign control = (emit_ok && !tail_now) ? advance(1'b1) : advance(1'b0);

  logic       emit;
  logic [2:0] kind;
  logic       last;
  logic       pop_cur;
  logic       line_switch;
  logic [2:0] a_slot;
  logic       load;
  logic       next_free;
  logic       first_load;
  logic       fresh_frame;
  logic       flush;
  logic       read_issue;
  logic       read_ahead;
  assign use_next = control.use_next;
  assign emit = control.emit;
  assign kind = control.kind;
  assign last = control.last;
  assign pop_cur = control.pop_cur;
  assign line_switch = control.line_switch;
  assign a_slot = control.a_slot;
  assign load = control.load;
  assign next_free = control.next_free;
  assign first_load = control.first_load;
  assign fresh_frame = control.fresh_frame;
  assign flush = control.flush;
  assign read_issue = control.read_issue;
  assign read_ahead = control.read_ahead;
  assign q_pop = q_valid && next_free;

  // Follow the stretch of one fragment ahead of the line buffer's kept runs
  // Equal stored IDs stay one shape, because renames only merge, so a window run of the
  // stretch lists its fragment for every stretch run not yet read. The window's newest run is
  // in the stretch when the stretch begins at or before it. The check is registered and
  // holds a cycle later, because the read position only grows within a line and the window
  // passes its oldest runs first. A skip is left out, because it may jump into the stretch
  // past the window. The check waits two cycles after the line end, until the line buffer
  // has taken the last run's write.
  logic stretch_reach;
  assign lb_stretch_half = !cur_half;
  assign stretch_reach = !skip && ({1'b0, lb_stretch_start} < read_index - {8'd0, pending_cur});
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_seen <= 1'b0;
      stretch_ok <= 1'b0;
      suffix_ready <= 1'b0;
      listed_ok <= 1'b0;
      kept_unread <= '0;
      kept_base <= '0;
      kept_clear <= '0;
      kept_base_next <= '0;
    end else begin
      switch_seen <= line_switch;
      stretch_ok <= stretch_reach && !flush && !switch_seen;
      suffix_ready <= !flush && !switch_seen;
      listed_ok <= !flush && !switch_seen && ((tail_close != '0) || left_valid)
                 && (reach_runs <= 9'(RENAME_ENTRIES));
      kept_base <= suffix_base;
      for (int j = 0; j < KEPT_RUNS; j++)
        kept_clear[j] <= !flush && !switch_seen
                       && !lb_repeat_marks[lb_suffix_fragment[8*j +: 5]];
      kept_base_next <= suffix_base + 9'd1;
      for (int j = 0; j < KEPT_RUNS; j++)
        kept_unread[j] <= !flush && !switch_seen && (suffix_index[j] >= unread_first);
    end
  end

  // Read the next previous run, from the skip target when skipping
  // Once the previous line is read, the current line's runs are read ahead, each after the
  // join unit has taken its first event, so that its write is in the macro or bypassed.
  logic window_room;
  always_comb begin
    read_next = skip ? {skip_group, 2'd0} : read_index;
    read_after = read_next + 9'd1;
    window_room = {1'b0, count} + {4'd0, read_pending} < 5'd8;
    read_room = (read_next < prev_count) && window_room;
    ahead_room = (read_next >= prev_count) && (ahead_index < written_count) && window_room;
  end
  assign lb_read_enable = read_issue;
  assign lb_read_half = (line_switch || read_ahead) ? cur_half : !cur_half;
  assign lb_read_index = (line_switch || read_ahead) ? ahead_index[7:0] : read_next[7:0];

  // Write the slot whether or not the window is flushed, which clears the count anyway, to
  // keep the decision out of the slot enables.
  always_ff @(posedge clk) begin
    if (read_pending && (read_pending_ahead || !skip)) begin
      slot_xs[head + count[2:0]] <= lb_read_xs;
      slot_xe[head + count[2:0]] <= lb_read_xe;
      slot_fragment[head + count[2:0]] <= lb_read_fragment;
      slot_null[head + count[2:0]] <= lb_read_xs[11] && !lb_read_xe[11];
      slot_touched[head + count[2:0]] <= 1'b0;
    end
    if (emit && (kind == EV_FIRST || kind == EV_MERGE))
      slot_touched[a_slot] <= 1'b1;
  end

  // Look at the runs that left the window one cycle late
  // This keeps the decision off these registers. The slots that left are written again at
  // the earliest at the end of that cycle.
  logic [2:0] left_head;
  logic [2:0] left_passed;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      left_passed <= '0;
    else
      left_passed <= flush ? 3'd0 : control.passed;
  end
  always_ff @(posedge clk)
    left_head <= head;

  // Keep a passed shape that no later run of the line can continue
  // A window run that passes untouched leaves its shape open only through the shape's other
  // runs on the previous line. Every run of a shape with two runs there is stored with an ID
  // marked on that line, so a run whose ID is not marked has none. The marks of the previous
  // line are complete one cycle after the line end. Of the runs that pass in one cycle the
  // newest untouched one is looked at, and the newest such run of the line is kept. Every
  // shape kept this way closes on the line, so a shape that closes alone is the one kept.
  always_comb begin
    left_slot = left_head;
    left_found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      left_leaving[k] = (3'(k) < left_passed) && !slot_touched[left_head + 3'(k)]
                      && !slot_null[left_head + 3'(k)];
      if (left_leaving[k]) begin
        left_slot = left_head + 3'(k);
        left_found = 1'b1;
      end
    end
    left_clear = left_found && !switch_seen && !lb_repeat_marks[slot_fragment[left_slot][4:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_valid <= '0;
      left_new <= 1'b0;
    end else if (flush) begin
      left_valid <= '0;
      left_new <= 1'b0;
    end else begin
      if (left_clear) begin
        left_valid <= 1'b1;
        left_new <= 1'b1;
      end else if (emit_ok && tail_now) begin
        left_new <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (left_clear)
      left_fragment <= slot_fragment[left_slot];
  end

  // Record group ends of the current line
  // Ends are written from the next register in its first cycle there, so that the write
  // does not wait for the decision. The last group of a line may be partial, so its end is
  // written with the line end. Only the first run of the next line can arrive before the
  // halves swap, and it ends no group. Both writes share one port, so that every stored
  // end has a single data select.
  logic [11:0] last_xe;
  logic        group_write;
  assign group_write = next_new && !next_index[8]
                     && (next_line_end ? next_index[1:0] != 2'd0 : next_index[1:0] == 2'd3);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_half <= 1'b0;
      take_count <= '0;
      next_new <= 1'b0;
    end else begin
      next_new <= q_pop;
      if (q_pop && q_line_end) begin
        take_half <= !take_half;
        take_count <= '0;
      end else if (q_pop && !take_count[8]) begin
        take_count <= take_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q_pop) begin
      next_half <= take_half;
      next_index <= take_count;
    end
    if (next_new && !next_line_end && !next_index[8])
      last_xe <= next_xe;
    if (group_write)
      group_end[next_half][next_index[7:2]] <= next_line_end ? last_xe[11:1] : next_xe[11:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      ahead_count <= '0;
      read_pending <= 1'b0;
      read_pending_ahead <= 1'b0;
      ahead_index <= '0;
      written_count <= '0;
      tail_sent <= 1'b0;
      listed_sent <= 1'b0;
      tail_again <= 1'b0;
      gap_seen <= 1'b0;
      skip_known <= 1'b0;
      skip_group <= '0;
      cur_limit <= 13'h1fff;
      touch_limit <= '0;
      read_index <= '0;
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      next_line_end <= 1'b0;
      next_frame_first <= 1'b0;
      next_overflow <= 1'b0;
      next_xs <= '0;
      next_xe <= '0;
      next_limit <= 13'h1fff;
      next_touch_limit <= '0;
      cur_line_end <= 1'b0;
      cur_overflow <= 1'b0;
      cur_xs <= '0;
      cur_xe <= '0;
      cur_had_event <= 1'b0;
      line_fresh <= 1'b1;
      line_y <= '0;
      cur_half <= 1'b0;
      cur_index <= '0;
      prev_count <= '0;
    end else begin
      // Move the window
      head <= control.head;
      count <= control.count;
      ahead_count <= control.ahead_count;
      read_pending <= read_issue && !fresh_frame;
      read_pending_ahead <= read_ahead && !fresh_frame;
      ahead_index <= control.ahead_index;

      // Send one tail item a line, after items that close only listed shapes
      // A full list sent before the current and the next run were both loaded may name a
      // previous run that lies between them, so one more goes once such a run is seen.
      if (line_switch) begin
        tail_sent <= 1'b0;
        listed_sent <= 1'b0;
        tail_again <= 1'b0;
      end else if (emit_ok && tail_now) begin
        tail_sent <= tail_known;
        listed_sent <= 1'b1;
        tail_again <= tail_known && !tail_sent && !gap_open;
      end
      gap_seen <= gap_listed && !line_switch;

      // Count the runs of the line that the join unit has taken
      if (line_switch)
        written_count <= '0;
      else if (ev_valid && ev_ready && (ev_kind == EV_START || ev_kind == EV_FIRST))
        written_count <= {1'b0, ev_index} + 9'd1;

      // Follow the skip search
      skip_known <= !flush;
      skip_group <= stop_search[8] ? stop_search[6:0] : 7'd64;
      read_index <= control.read_index;

      // Advance the current run
      if (emit)
        cur_had_event <= 1'b1;
      if (load) begin
        cur_valid <= 1'b1;
        cur_line_end <= next_line_end;
        cur_overflow <= next_overflow;
        cur_xs <= next_xs;
        cur_xe <= next_xe;
        touch_limit <= next_touch_limit;
        cur_index <= next_index;
        cur_had_event <= use_next && emit;
      end else if (pop_cur || use_next) begin
        cur_valid <= 1'b0;
      end
      if (load)
        cur_limit <= next_limit;
      else if (pop_cur || use_next || !cur_valid)
        cur_limit <= (flush || q_valid) ? 13'h1fff : q_safe_x - 13'd1;

      // Take the queue head
      if (q_pop) begin
        next_valid <= 1'b1;
        next_line_end <= q_line_end;
        next_frame_first <= q_frame_first;
        next_overflow <= q_overflow;
        next_xs <= q_xs;
        next_xe <= q_xe;
        next_limit <= q_line_end ? 13'd4095 : {1'b0, q_xs} - 13'd1;
        next_touch_limit <= {1'b0, q_xe} + 13'd1;
      end else if (next_free) begin
        next_valid <= 1'b0;
      end

      // Swap halves at the line end
      if (line_switch) begin
        cur_half <= !cur_half;
        prev_count <= run_index;
      end
      if (line_switch)
        line_fresh <= !load;
      else if (first_load)
        line_fresh <= 1'b0;
      if (first_load) begin
        line_y <= next_frame_first ? 12'd0 : line_y + 12'd1;
        if (next_frame_first)
          prev_count <= '0;
      end
    end
  end

  // Hand the item to the join unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_kind <= EV_START;
      ev_last <= 1'b0;
      ev_overflow <= 1'b0;
      ev_y <= '0;
      ev_xs <= '0;
      ev_xe <= '0;
      ev_half <= 1'b0;
      ev_index <= '0;
      ev_prev_xs <= '0;
      ev_prev_xe <= '0;
      ev_prev_fragment <= '0;
    end else if (emit_ok) begin
      ev_valid <= emit || tail_now;
      if (tail_now) begin
        ev_kind <= EV_TAIL;
        ev_last <= 1'b1;
        ev_overflow <= 1'b0;
        ev_index <= tail_runs;
      end else if (emit) begin
        ev_kind <= kind;
        ev_last <= last;
        ev_overflow <= run_overflow;
        ev_y <= run_y;
        ev_xs <= run_xs;
        ev_xe <= run_xe;
        ev_half <= cur_half;
        ev_index <= run_index[7:0];
        ev_prev_xs <= slot_xs[a_slot];
        ev_prev_xe <= slot_xe[a_slot];
        ev_prev_fragment <= slot_fragment[a_slot];
      end
    end
  end

  // Fragment list of the tail item
  // Each listed fragment goes out with its high nibble decoded, and the decode is empty for
  // an entry that lists no run, so that the join unit's closing search needs no wide compare
  // behind the register. Bits 16e+15:16e hold entry e's high nibble, and the low nibbles
  // follow the high ones, four bits an entry. Entries 0 to 7 are the window slots, and the
  // line buffer's kept runs follow. An item that closes only listed shapes puts the passed
  // shape in entry 0. The item also carries the rename entries that it needs,
  // one for each run in reach of the full list, also those left off it between the current
  // and the next run, or for each previous run still in reach when it closes only listed
  // shapes. The fields load with every item, since the join unit reads them only
  // with a tail item, which keeps the item's decision off their enables.
  logic [7:0]           tail_list;
  logic [7:0]           list_first;
  logic [KEPT_RUNS-1:0] tail_kept;
  logic [8:0]           tail_entries;
  always_comb begin
    tail_list = tail_known ? tail_slots : {7'd0, left_valid};
    list_first = tail_known ? slot_fragment[0] : left_fragment;
    tail_kept = tail_known ? tail_suffix : tail_close;
    tail_entries = tail_known ? 9'($countones({suffix_reach, slot_reach})) : reach_runs;
  end

  always_ff @(posedge clk) begin
    if (emit_ok) begin
      ev_exclude[15:0] <= tail_list[0] ? 16'(1) << list_first[7:4] : 16'd0;
      ev_exclude[16*LIST +: 4] <= list_first[3:0];
      for (int s = 1; s < 8; s++) begin
        ev_exclude[16*s +: 16] <= tail_list[s] ? 16'(1) << slot_fragment[s][7:4] : 16'd0;
        ev_exclude[16*LIST + 4*s +: 4] <= slot_fragment[s][3:0];
      end
      for (int j = 0; j < KEPT_RUNS; j++) begin
        ev_exclude[128 + 16*j +: 16] <= tail_kept[j]
                                      ? 16'(1) << lb_suffix_fragment[8*j + 4 +: 4] : 16'd0;
        ev_exclude[16*LIST + 32 + 4*j +: 4] <= lb_suffix_fragment[8*j +: 4];
      end
      ev_close_listed <= !tail_known;
      ev_entries_needed <= tail_entries;
    end
  end

endmodule
