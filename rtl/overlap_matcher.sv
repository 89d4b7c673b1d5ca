// Overlap matcher
module overlap_matcher (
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
  output logic        lb_read_enable,
  output logic        lb_read_half,
  output logic [7:0]  lb_read_index,
  input  logic [11:0] lb_read_xs,
  input  logic [11:0] lb_read_xe,
  input  logic [7:0]  lb_read_fragment,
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
  input  logic        ev_ready
);

  // Item kinds towards the join unit
  localparam logic [2:0] EV_START = 3'd0;
  localparam logic [2:0] EV_FIRST = 3'd1;
  localparam logic [2:0] EV_MERGE = 3'd2;
  localparam logic [2:0] EV_END   = 3'd3;
  localparam logic [2:0] EV_DROP  = 3'd4;
  localparam logic [2:0] EV_LINE  = 3'd5;

  // Current run
  logic        cur_valid;
  logic        cur_line_end;
  logic        cur_overflow;
  logic [11:0] cur_xs;
  logic [11:0] cur_xe;
  logic        cur_had_event;

  // Line state
  logic        line_fresh;
  logic [11:0] line_y;
  logic        cur_half;
  logic [8:0]  cur_count;
  logic [8:0]  prev_count;
  logic [8:0]  read_index;
  logic        read_pending;

  // Window of previous runs
  logic [11:0] slot_xs [4];
  logic [11:0] slot_xe [4];
  logic [7:0]  slot_fragment [4];
  logic [1:0]  head;
  logic [2:0]  count;

  // Group skip state
  logic       skip_known;
  logic [6:0] skip_group;
  logic       skip;
  logic       skip_tail;

  // End x of every fourth run, one bank per half
  logic [11:0] group_end [2][64];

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
  // kept one below the bound, and the current run's limits are set when it is loaded.
  logic [12:0] idle_limit;
  logic [12:0] cur_limit;
  logic [12:0] touch_limit;
  logic [12:0] search_bound;
  logic [12:0] search_limit;
  always_comb begin
    if (cur_valid)
      search_bound = cur_line_end ? 13'd4096 : {1'b0, cur_xs};
    else if (q_valid)
      search_bound = q_line_end ? 13'd4096 : {1'b0, q_xs};
    else
      search_bound = q_safe_x;
    search_limit = search_bound - 13'd1;
  end

  // Pass window runs that end before the bound
  logic [3:0] slot_pass;
  logic [3:0] pass;
  logic [2:0] passed;
  always_comb begin
    logic run;
    for (int s = 0; s < 4; s++) begin
      if (cur_valid)
        slot_pass[s] = !cur_limit[12] && ({1'b0, slot_xe[s]} < cur_limit);
      else
        slot_pass[s] = !idle_limit[12] && ({1'b0, slot_xe[s]} < idle_limit);
    end
    run = 1'b1;
    passed = 3'd0;
    for (int k = 0; k < 4; k++) begin
      pass[k] = run && (3'(k) < count) && slot_pass[head + 2'(k)];
      run = pass[k];
      passed = passed + {2'd0, pass[k]};
    end
  end

  // Compare every window run with the current run
  logic [3:0] slot_touch;
  logic [3:0] slot_beyond;
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_touch[s] = {1'b0, slot_xs[s]} <= touch_limit;
      slot_beyond[s] = {1'b0, slot_xe[s]} >= touch_limit;
    end
  end

  // Select the first two runs left in the window
  logic [1:0]  a_slot;
  logic [1:0]  b_slot;
  logic        a_valid;
  logic        b_valid;
  logic        a_touch;
  logic        a_beyond;
  logic        b_touch;
  logic        more_prev;
  always_comb begin
    a_slot = head + passed[1:0];
    b_slot = a_slot + 2'd1;
    a_valid = passed < count;
    b_valid = passed + 3'd1 < count;
    a_touch = slot_touch[a_slot];
    a_beyond = slot_beyond[a_slot];
    b_touch = slot_touch[b_slot];
    more_prev = !skip_tail && ((read_index < prev_count) || read_pending);
  end

  // Decide on the current run
  logic       emit;
  logic [2:0] kind;
  logic       last;
  logic       pop_cur;
  logic       pop_a;
  logic       line_switch;
  logic       run_drop;
  always_comb begin
    emit = 1'b0;
    kind = EV_START;
    last = 1'b1;
    pop_cur = 1'b0;
    pop_a = 1'b0;
    line_switch = 1'b0;
    run_drop = 1'b0;
    if (cur_valid && emit_ok) begin
      if (cur_line_end) begin
        emit = 1'b1;
        kind = EV_LINE;
        pop_cur = 1'b1;
        line_switch = 1'b1;
      end else if (cur_count[8]) begin
        emit = 1'b1;
        kind = EV_DROP;
        pop_cur = 1'b1;
        run_drop = 1'b1;
      end else if (a_valid && a_touch) begin
        emit = 1'b1;
        kind = cur_had_event ? EV_MERGE : EV_FIRST;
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
        kind = cur_had_event ? EV_END : EV_START;
        pop_cur = 1'b1;
      end
    end
  end

  // Load the next item
  logic load;
  logic first_load;
  logic fresh_frame;
  logic flush;
  assign load = q_valid && (!cur_valid || pop_cur);
  assign q_pop = load;
  assign first_load = load && (line_fresh || line_switch);
  assign fresh_frame = first_load && q_frame_first;
  assign flush = line_switch || fresh_frame;

  // Find the first group that can still touch, from the bound of this cycle
  logic [63:0] skippable;
  logic [63:0] stop;
  logic [8:0]  stop_search;
  always_comb begin
    for (int g = 0; g < 64; g++) begin
      skippable[g] = ({g[6:0], 2'd0} < prev_count)
                   && (search_bound != 13'd0)
                   && ({1'b0, group_end[!cur_half][g]} < search_limit);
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

  // Read the next previous run, from the skip target when skipping
  logic [8:0] read_next;
  logic       read_issue;
  always_comb begin
    read_next = skip ? {skip_group, 2'd0} : read_index;
    read_issue = !line_switch && (read_next < prev_count)
               && ({1'b0, count} + {3'd0, read_pending} < 4'd4);
  end
  assign lb_read_enable = read_issue;
  assign lb_read_half = !cur_half;
  assign lb_read_index = read_next[7:0];

  // Update the window
  // A read still in flight from a skipped group is dropped, because its run ends before
  // the bound as well.
  logic [2:0] popped;
  logic       insert;
  assign popped = passed + {2'd0, pop_a};
  assign insert = read_pending && !flush && !skip;

  always_ff @(posedge clk) begin
    if (insert) begin
      slot_xs[head + count[1:0]] <= lb_read_xs;
      slot_xe[head + count[1:0]] <= lb_read_xe;
      slot_fragment[head + count[1:0]] <= lb_read_fragment;
    end
  end

  // Record group ends of the current line
  // The last group of a line may be partial, so its end is written at the line end.
  logic [11:0] last_xe;
  always_ff @(posedge clk) begin
    if (pop_cur && !cur_line_end && !run_drop) begin
      last_xe <= cur_xe;
      if (cur_count[1:0] == 2'd3)
        group_end[cur_half][cur_count[7:2]] <= cur_xe;
    end
    if (line_switch && cur_count[1:0] != 2'd0)
      group_end[cur_half][cur_count[7:2]] <= last_xe;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      read_pending <= 1'b0;
      skip_known <= 1'b0;
      skip_group <= '0;
      idle_limit <= 13'h1fff;
      cur_limit <= 13'h1fff;
      touch_limit <= '0;
      read_index <= '0;
      cur_valid <= 1'b0;
      cur_line_end <= 1'b0;
      cur_overflow <= 1'b0;
      cur_xs <= '0;
      cur_xe <= '0;
      cur_had_event <= 1'b0;
      line_fresh <= 1'b1;
      line_y <= '0;
      cur_half <= 1'b0;
      cur_count <= '0;
      prev_count <= '0;
    end else begin
      // Move the window
      if (flush) begin
        head <= '0;
        count <= '0;
      end else begin
        head <= head + popped[1:0];
        count <= count - popped + {2'd0, insert};
      end
      read_pending <= read_issue && !flush;
      skip_known <= !flush;
      idle_limit <= (flush || q_valid) ? 13'h1fff : q_safe_x - 13'd1;
      skip_group <= stop_search[8] ? stop_search[6:0] : 7'd64;
      if (flush)
        read_index <= '0;
      else
        read_index <= read_next + {8'd0, read_issue};

      // Advance the current run
      if (emit)
        cur_had_event <= 1'b1;
      if (load) begin
        cur_valid <= 1'b1;
        cur_line_end <= q_line_end;
        cur_overflow <= q_overflow;
        cur_xs <= q_xs;
        cur_xe <= q_xe;
        cur_limit <= q_line_end ? 13'd4095 : {1'b0, q_xs} - 13'd1;
        touch_limit <= {1'b0, q_xe} + 13'd1;
        cur_had_event <= 1'b0;
      end else if (pop_cur) begin
        cur_valid <= 1'b0;
      end
      if (pop_cur && !cur_line_end && !run_drop)
        cur_count <= cur_count + 9'd1;

      // Swap halves at the line end
      if (line_switch) begin
        cur_half <= !cur_half;
        prev_count <= cur_count;
        cur_count <= '0;
        line_fresh <= 1'b1;
      end
      if (first_load) begin
        line_fresh <= 1'b0;
        line_y <= q_frame_first ? 12'd0 : line_y + 12'd1;
        if (q_frame_first)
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
      ev_valid <= emit;
      if (emit) begin
        ev_kind <= kind;
        ev_last <= last;
        ev_overflow <= cur_overflow;
        ev_y <= line_y;
        ev_xs <= cur_xs;
        ev_xe <= cur_xe;
        ev_half <= cur_half;
        ev_index <= cur_count[7:0];
        ev_prev_xs <= slot_xs[a_slot];
        ev_prev_xe <= slot_xe[a_slot];
        ev_prev_fragment <= slot_fragment[a_slot];
      end
    end
  end

endmodule
