// Run queue
module run_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_valid,
  input  logic [7:0]  enc_run_valid,
  input  logic [95:0] enc_run_xs,
  input  logic [95:0] enc_run_xe,
  input  logic        enc_line_end,
  input  logic        enc_frame_first,
  input  logic [12:0] enc_safe_x,
  output logic        q_valid,
  output logic        q_line_end,
  output logic        q_frame_first,
  output logic        q_overflow,
  output logic [11:0] q_xs,
  output logic [11:0] q_xe,
  output logic [12:0] q_safe_x,
  input  logic        q_pop,
  output logic        q_dropped,
  output logic [6:0]  q_count,
  output logic        q_line_queued,
  output logic [12:0] q_line_reach,
  output logic        q_clean
);

  // Entry fields
  localparam int WIDTH = 28;
  localparam int XS = 0;
  localparam int XE = 12;
  localparam int RUN = 24;
  localparam int LINE_END = 25;
  localparam int FRAME_FIRST = 26;
  localparam int AFTER_DROP = 27;

  logic [WIDTH-1:0] entry [64];
  logic [5:0] write_pointer;
  logic [5:0] fetch_pointer;
  logic [6:0] count;
  logic [3:0] room;
  logic       not_full;
  logic       not_empty;
  logic       head_run_done;
  logic       drop_pending;
  logic [11:0] owed_count;
  logic        owed_frame_first;
  logic [11:0] owed_after_frame;
  logic        owed_drop_first;
  logic        owed_drop_second;
  logic        owed_drop_last;
  logic [11:0] owed_drop_middle;
  logic [6:0]  markers;
  logic        drop_seen;
  logic [12:0] safe_x;
  logic [12:0] line_reach;
  logic [11:0] open_xe;
  logic        open_any;

  // Room for runs at a given count
  function automatic logic [3:0] room_for(input logic [6:0] used);
    logic [6:0] free;
    free = 7'd64 - used;
    if (free > 7'd8)
      return 4'd8;
    else if (free == 7'd0)
      return 4'd0;
    else
      return free[3:0] - 4'd1;
  endfunction

  // Count runs ahead of each lane
  logic [7:0] run_in;
  logic [3:0] ahead [9];
  always_comb begin
    run_in = enc_valid ? enc_run_valid : 8'd0;
    for (int i = 0; i <= 8; i++)
      ahead[i] = 4'($countones(run_in & 8'((9'd1 << i) - 9'd1)));
  end

  // Size the write
  // Runs keep one entry free, so a line end always fits unless the queue is full of line
  // ends. Such line ends are owed, counted, and written one a cycle as entries free, and
  // runs that arrive meanwhile are dropped. The room for runs is registered from the next
  // count.
  logic [3:0] run_room;
  logic [3:0] accepted;
  logic       runs_dropped;
  logic       marker_in;
  logic       marker_owed;
  logic       marker_alone;
  logic       marker_attached;
  logic       owed_add;
  logic       owed_write;
  logic [3:0] written;

  always_comb begin
    marker_owed = owed_count != 12'd0;
    run_room = marker_owed ? 4'd0 : room;
    accepted = (ahead[8] < run_room) ? ahead[8] : run_room;
    runs_dropped = ahead[8] != accepted;
    marker_in = enc_valid & enc_line_end;
    owed_write = marker_owed & not_full;
    marker_attached = marker_in & !marker_owed & !runs_dropped & (accepted != 4'd0);
    marker_alone = marker_in & !marker_owed & !marker_attached & not_full;
    owed_add = marker_in & !marker_attached & !marker_alone;
    written = accepted + {3'd0, marker_alone | owed_write};
  end

  // Order the frame-first bits of the owed line ends
  // Only the count of owed line ends after the last frame-first one is kept. Every owed
  // line but the first is empty, so writing that frame-first marker just ahead of those
  // lines gives the same records, counters and y as the order of arrival.
  logic owed_write_first;
  logic owed_first_left;
  always_comb begin
    owed_write_first = owed_write && owed_frame_first && (owed_count == owed_after_frame + 12'd1);
    owed_first_left = owed_frame_first && !owed_write_first;
  end

  // Keep the overflow marks of the owed line ends
  // An owed line is an overflow line only when it lost runs. Every run that arrives while
  // line ends are owed is dropped, so no shape has a run on an owed line after the first, and
  // none closes at the end of one after the second. Of the lines between the second and the
  // last only the number of marks counts, while the last one's mark flags the shapes that
  // start on the line after it.
  logic        owed_drop_in;
  logic [11:0] owed_left;
  logic        left_first;
  logic        left_second;
  logic [11:0] left_middle;
  always_comb begin
    owed_drop_in = runs_dropped || drop_pending;
    owed_left = owed_count - {11'd0, owed_write};

    // Take the first mark out
    left_first = owed_drop_first;
    left_second = owed_drop_second;
    left_middle = owed_drop_middle;
    if (owed_write) begin
      left_first = owed_drop_second;
      if (owed_count == 12'd3) begin
        left_second = owed_drop_last;
      end else if (owed_count > 12'd3) begin
        left_second = owed_drop_middle != 12'd0;
        left_middle = owed_drop_middle - {11'd0, owed_drop_middle != 12'd0};
      end
    end
  end

  // Build the items in write order
  logic [WIDTH-1:0] item [8];
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      item[j] = '0;
      for (int i = 0; i < 8; i++) begin
        if (enc_valid && enc_run_valid[i] && ahead[i] == j[3:0]) begin
          item[j][XS +: 12] = enc_run_xs[12*i +: 12];
          item[j][XE +: 12] = enc_run_xe[12*i +: 12];
        end
      end
      item[j][RUN] = 1'b1;
      item[j][FRAME_FIRST] = enc_frame_first;
      item[j][LINE_END] = marker_attached && (j[3:0] == accepted - 4'd1);
      item[j][AFTER_DROP] = (j == 0) && drop_pending;
    end

    // Place a lone marker after the runs
    if (owed_write) begin
      item[0] = '0;
      item[0][LINE_END] = 1'b1;
      item[0][FRAME_FIRST] = owed_write_first;
      item[0][AFTER_DROP] = owed_drop_first;
    end else if (marker_alone) begin
      item[accepted[2:0]] = '0;
      item[accepted[2:0]][LINE_END] = 1'b1;
      item[accepted[2:0]][FRAME_FIRST] = enc_frame_first;
      item[accepted[2:0]][AFTER_DROP] = runs_dropped || (accepted == 4'd0 && drop_pending);
    end
  end

  // Rotate items onto the eight banks
  logic [WIDTH-1:0] lane [8];
  logic [7:0]       lane_write;
  logic [2:0]       lane_row [8];
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - write_pointer[2:0];
      lane[b] = item[offset];
      lane_write[b] = {1'b0, offset} < written;
      lane_row[b] = write_pointer[5:3] + {2'd0, 3'(b) < write_pointer[2:0]};
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (lane_write[e % 8] && lane_row[e % 8] == 3'(e / 8))
        entry[e] <= lane[e % 8];
    end
  end

  // Hold the head and the entry behind it in registers
  // The matcher decides on the head in the cycle in which it pops, so the 64-entry read mux
  // only fetches the entry two places behind the head, from a registered pointer. Places
  // at or beyond the count take the items written in this cycle.
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] at_head;
  logic [WIDTH-1:0] at_second;
  logic [WIDTH-1:0] at_third;
  always_comb begin
    at_head = (count == 7'd0) ? item[0] : head;
    case (count)
      7'd0: at_second = item[1];
      7'd1: at_second = item[0];
      default: at_second = second;
    endcase
    case (count)
      7'd0: at_third = item[2];
      7'd1: at_third = item[1];
      7'd2: at_third = item[0];
      default: at_third = entry[fetch_pointer];
    endcase
  end

  // Present the head
  // A run and the line end after it share one entry and leave in two pops.
  logic             head_split;
  logic             entry_done;
  always_comb begin
    head_split = head[RUN] & head[LINE_END];
    q_valid = not_empty;
    q_line_end = head[LINE_END] & (!head[RUN] | head_run_done);
    q_frame_first = head[FRAME_FIRST];
    q_overflow = head[AFTER_DROP] & !head_run_done;
    q_xs = head[XS +: 12];
    q_xe = head[XE +: 12];
    entry_done = q_pop & q_valid & (!head_split | head_run_done);
  end

  // Shift the head registers
  always_ff @(posedge clk) begin
    head <= entry_done ? at_second : at_head;
    second <= entry_done ? at_third : at_second;
  end

  // Size the room for the next cycle
  // Both outcomes of the pop are prepared, so that the pop only selects.
  logic [6:0] filled;
  logic [3:0] room_kept;
  logic [3:0] room_freed;
  always_comb begin
    filled = count + 7'(written);
    room_kept = room_for(filled);
    room_freed = room_for(filled - 7'd1);
  end

  // Advance pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= 6'd2;
      count <= '0;
      room <= 4'd8;
      not_full <= 1'b1;
      not_empty <= 1'b0;
      head_run_done <= 1'b0;
      drop_pending <= 1'b0;
      owed_count <= '0;
      owed_frame_first <= 1'b0;
      owed_after_frame <= '0;
      owed_drop_first <= 1'b0;
      owed_drop_second <= 1'b0;
      owed_drop_last <= 1'b0;
      owed_drop_middle <= '0;
      markers <= '0;
      drop_seen <= 1'b0;
      safe_x <= '0;
      q_dropped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(written);
      if (entry_done)
        fetch_pointer <= fetch_pointer + 6'd1;
      count <= filled - {6'd0, entry_done};
      room <= entry_done ? room_freed : room_kept;
      not_full <= entry_done || (filled != 7'd64);
      not_empty <= entry_done ? (filled != 7'd1) : (filled != 7'd0);
      if (q_pop && q_valid)
        head_run_done <= head_split & !head_run_done;
      if (runs_dropped && !marker_in)
        drop_pending <= 1'b1;
      else if (accepted != 4'd0 || marker_alone || owed_add)
        drop_pending <= 1'b0;
      owed_count <= owed_count - {11'd0, owed_write} + {11'd0, owed_add};
      if (owed_add && enc_frame_first) begin
        owed_frame_first <= 1'b1;
        owed_after_frame <= '0;
      end else if (owed_add) begin
        owed_frame_first <= owed_first_left;
        owed_after_frame <= owed_after_frame + 12'd1;
      end else begin
        owed_frame_first <= owed_first_left;
      end
      owed_drop_first <= left_first;
      owed_drop_second <= left_second;
      owed_drop_middle <= left_middle;
      if (owed_add) begin
        case (owed_left)
          12'd0: owed_drop_first <= owed_drop_in;
          12'd1: owed_drop_second <= owed_drop_in;
          12'd2: owed_drop_last <= owed_drop_in;
          default: begin
            owed_drop_middle <= left_middle + {11'd0, owed_drop_last};
            owed_drop_last <= owed_drop_in;
          end
        endcase
      end
      // Count the line ends inside, and remember drops until the queue has emptied
      markers <= markers + {6'd0, marker_attached | marker_alone | owed_write}
               - {6'd0, entry_done & head[LINE_END]};
      if (runs_dropped || owed_add)
        drop_seen <= 1'b1;
      else if ((filled == {6'd0, entry_done}) && !drop_pending && !marker_owed)
        drop_seen <= 1'b0;

      safe_x <= enc_safe_x;
      q_dropped <= runs_dropped;
    end
  end

  // Find the last run of each write
  // Lanes carry runs in order of x, so the highest valid lane holds the write's last run.
  logic        write_runs;
  logic [11:0] write_last_xe;
  always_comb begin
    write_runs = run_in != 8'd0;
    write_last_xe = '0;
    for (int i = 0; i < 8; i++)
      if (run_in[i])
        write_last_xe = enc_run_xe[12*i +: 12];
  end

  // Keep the reach of the queued lines
  // A run touches previous runs that start at most one pixel past its end, and runs of a
  // line come in order of x, so a line's last run bounds the reach of all of them. That run
  // can be written apart from the line end, when the next line's start ends the line, so
  // the last run written since the previous line end is kept. The reach of every queued line
  // end is merged by its maximum, and starts afresh once no line end is queued. An owed line
  // end merges a stale reach, which does no harm because the queue reports drops until it
  // has emptied.
  logic        marker_write;
  logic        line_any;
  logic [11:0] line_last_xe;
  logic [12:0] write_reach;
  logic [12:0] kept_reach;
  always_comb begin
    marker_write = marker_attached || marker_alone || owed_write;
    line_any = write_runs || open_any;
    line_last_xe = write_runs ? write_last_xe : open_xe;
    write_reach = line_any ? {1'b0, line_last_xe} + 13'd1 : 13'd0;
    kept_reach = (markers == 7'd0) ? 13'd0 : line_reach;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_any <= 1'b0;
    end else if (marker_write) begin
      open_any <= 1'b0;
    end else if (write_runs) begin
      open_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_runs)
      open_xe <= write_last_xe;
    if (marker_write)
      line_reach <= (write_reach > kept_reach) ? write_reach : kept_reach;
  end

  // Bound for runs still in the encoder
  assign q_safe_x = safe_x[12] ? 13'd0 : safe_x;
  assign q_count = count;
  assign q_line_queued = markers != 7'd0;
  assign q_line_reach = line_reach;
  assign q_clean = !drop_seen;

endmodule
