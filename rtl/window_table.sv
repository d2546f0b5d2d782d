// RF window table and arbiter
module window_table
  import dfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [63:0]       now,
  input  logic [31:0]       min_lead,
  input  logic [31:0]       rf_lead,
  input  logic [1:0][23:0]  erase_guard,
  input  logic [1:0]        running,
  input  logic [1:0][63:0]  start_at,

  // requests from control
  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_gap,
  input  logic              req_path,
  input  logic [2:0]        req_priority,
  input  logic [7:0]        req_tag,
  input  logic [4:0]        req_set,
  input  logic [63:0]       req_start,
  input  logic [31:0]       req_duration,
  input  logic [63:0]       req_deadline,
  input  logic [31:0]       req_word,
  output logic              busy,

  // status to control
  output logic              status_valid,
  output logic [63:0]       status_beat0,
  output logic [63:0]       status_beat1,
  input  logic              status_ready,

  // RF request FIFO
  output logic              rf_push,
  output logic [63:0]       rf_beat0,
  output logic [63:0]       rf_beat1,
  output logic [63:0]       rf_beat2,
  input  logic              rf_full,
  input  logic [7:0]        rf_accepted_count,
  input  logic              rf_lost_pulse,

  // retunes to the paths
  output logic [1:0]        retune_valid,
  output logic [1:0][63:0]  retune_at,
  output logic [1:0][31:0]  retune_word,
  input  logic [1:0]        retune_done,
  output logic [1:0]        break_valid,
  output logic [1:0][63:0]  break_at,
  output logic [1:0][4:0]   break_set,
  output logic [1:0]        overdue_valid,
  output logic [1:0][4:0]   overdue_set,
  input  logic [1:0]        break_taken,
  input  logic [1:0]        break_later,
  input  logic              query_path,
  input  logic [4:0]        query_set,
  output logic              query_held,

  // windows to capture
  output logic [7:0]        win_valid,
  output logic [7:0]        win_path,
  output logic [0:7][63:0]  win_start,
  output logic [0:7][63:0]  win_end
);

  localparam int SLOTS = WINDOW_COUNT;

  // A retune is staged while its start lies 32 to 159 samples ahead. The window is shorter than the 128 samples
  // that retunes of one path keep apart, so it holds at most one retune of a path and needs no search. Its near
  // edge leaves the Farrow time to see the switch before the first output at the start, up to 6 samples early.
  localparam logic [63:0] STAGE_NEAREST = 64'd32;
  localparam logic [63:0] STAGE_FARTHEST = 64'd159;

  // The Farrow decides each output at most 25 samples after its timestamp, so 32 samples after a start every
  // output before it is decided. A switch still waiting then goes to the next output, which frees the stage in
  // time for a retune 128 samples later.
  localparam logic [7:0] SWITCH_OVERDUE = 8'd32;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    PLACE,
    NEXT,
    LOAD,
    MOVE,
    REPORT
  } state_t;

  // Windows are stored in entries, and the slots hold entry numbers in check order. A window that loses
  // leaves its slot but keeps its entry, so slots of a path can be given out again without moving data.
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][2:0] slot_entry;

  // window entries
  logic [SLOTS-1:0] entry_valid;
  logic [SLOTS-1:0] entry_placed;
  logic [SLOTS-1:0] entry_path;
  logic [SLOTS-1:0] entry_gap;
  logic [SLOTS-1:0] entry_sent;
  logic [SLOTS-1:0] entry_accepted;
  logic [SLOTS-1:0] entry_lost;
  logic [SLOTS-1:0] entry_moved;
  logic [SLOTS-1:0] entry_refused;
  logic [SLOTS-1:0] entry_ordered;
  logic [SLOTS-1:0][2:0]  entry_priority;
  logic [SLOTS-1:0][7:0]  entry_tag;
  logic [SLOTS-1:0][4:0]  entry_set;
  logic [SLOTS-1:0][63:0] entry_start;
  logic [SLOTS-1:0][63:0] entry_end;
  logic [SLOTS-1:0][63:0] entry_deadline;
  logic [SLOTS-1:0][63:0] entry_requested;
  logic [SLOTS-1:0][31:0] entry_word;
  logic [SLOTS-1:0][7:0]  entry_sequence;

  // candidate under check
  state_t      state;
  logic [2:0]  check_index;
  logic [2:0]  cand_entry;
  logic        cand_path;
  logic [2:0]  cand_priority;
  logic [63:0] cand_start;
  logic [63:0] cand_end;
  logic [63:0] cand_deadline;

  // windows that lost, in the order they lost
  logic [SLOTS-1:0][2:0] queue;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;

  // windows touched by a request, in the order they were first checked
  logic [SLOTS-1:0][2:0] order;
  logic [3:0] order_count;
  logic [3:0] report_index;

  // scanner
  logic [2:0]  scan_index;
  logic [7:0]  issue_count;
  logic [63:0] lead_time;

  // earliest due request of the last sweep, sent when the scan next reaches it
  logic        due_found;
  logic [2:0]  due_entry;
  logic [63:0] due_start;
  logic        issue_valid;
  logic [2:0]  issue_entry;

  // staged retune and overdue coefficient switch per path
  logic [1:0]       retune_pending;
  logic [1:0]       break_pending;
  logic [1:0]       overdue_pending;
  logic [1:0][63:0] stage_start;
  logic [1:0][31:0] stage_word;
  logic [1:0][4:0]  stage_set;

  // free entry, free slot of the candidate's path, held windows per path
  logic [2:0] free_entry;
  logic [2:0] free_slot;
  logic [2:0] path_count [2];

  always_comb begin
    free_entry = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!entry_valid[i]) free_entry = 3'(i);
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = WINDOWS_PER_PATH - 1; i >= 0; i--) begin
      if (!slot_valid[{cand_path, 2'(i)}]) free_slot = {cand_path, 2'(i)};
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      path_count[p] = '0;
      for (int i = 0; i < WINDOWS_PER_PATH; i++) begin
        path_count[p] = path_count[p] + 3'(slot_valid[p * WINDOWS_PER_PATH + i]);
      end
    end
  end

  // admission checks
  logic [64:0] earliest_start;
  logic        request_late;
  logic        request_full;
  logic        admit;

  assign earliest_start = {1'b0, now} + {33'b0, min_lead};
  assign request_late = {1'b0, req_start} < earliest_start;
  assign request_full = path_count[req_path] >= 3'(WINDOWS_PER_PATH);
  assign req_ready = state == IDLE && !status_valid;
  assign admit = req_valid && req_ready && !request_late && !request_full;
  assign busy = state != IDLE;

  // compare the candidate with the window in the checked slot
  logic [2:0]  held;
  logic        check_hit;
  logic        check_committed;
  logic        cand_beats;
  logic        cand_loses;
  logic        moved_too_late;

  always_comb begin
    case (state)
      LOAD: held = queue[queue_head];
      REPORT: held = order[report_index[2:0]];
      default: held = slot_entry[check_index];
    endcase
  end

  assign check_committed = entry_sent[held] || entry_start[held] <= lead_time;
  assign check_hit = slot_valid[check_index] && cand_start < entry_end[held] && entry_start[held] < cand_end;

  always_comb begin
    if (cand_priority != entry_priority[held]) cand_beats = cand_priority > entry_priority[held];
    else if (cand_deadline != entry_deadline[held]) cand_beats = cand_deadline < entry_deadline[held];
    else cand_beats = !cand_path && entry_path[held];
  end

  assign cand_loses = check_committed || !cand_beats;
  assign moved_too_late = entry_end[held] > cand_deadline;

  // reports: refusals and moves after the request, admission faults at once
  logic        report_post;
  logic        check_post;
  logic [7:0]  check_code;
  logic [63:0] check_value;
  logic        check_post_path;
  logic [7:0]  check_post_tag;

  assign report_post = state == REPORT && report_index != order_count && !status_valid
                       && (entry_refused[held] || entry_moved[held]);

  always_comb begin
    check_post = report_post;
    check_code = entry_refused[held] ? STATUS_REFUSED : STATUS_MOVED;
    check_value = entry_refused[held] ? entry_requested[held] : entry_start[held];
    check_post_path = entry_path[held];
    check_post_tag = entry_tag[held];
    if (state == IDLE) begin
      check_post = req_valid && req_ready && (request_late || request_full);
      check_code = request_late ? STATUS_LATE : STATUS_TABLE_FULL;
      check_value = req_start;
      check_post_path = req_path;
      check_post_tag = req_tag;
    end
  end

  // scanner view of one entry
  logic [63:0] scan_retire_time;
  logic        scan_due;
  logic        scan_live;
  logic        scan_resend;
  logic        scan_lose;
  logic        scan_unmark;
  logic        scan_waiting;
  logic        scan_issue;
  logic        scan_earlier;
  logic        scan_retire;
  logic        scan_post;
  logic        scan_push;

  assign scan_retire_time = entry_end[scan_index] + 64'(erase_guard[!entry_path[scan_index]]) + 64'(WINDOW_RETIRE);
  assign scan_due = entry_start[scan_index] <= lead_time;
  assign scan_live = now < entry_end[scan_index];
  assign scan_resend = entry_valid[scan_index] && entry_lost[scan_index] && scan_due && scan_live
                       && !rf_full && !rf_lost_pulse && !status_valid && !check_post;
  assign scan_lose = entry_valid[scan_index] && !entry_accepted[scan_index] && scan_due && !scan_live
                     && (entry_lost[scan_index] || (entry_placed[scan_index] && !entry_sent[scan_index]))
                     && !status_valid && !check_post;
  assign scan_unmark = entry_valid[scan_index] && entry_lost[scan_index] && !scan_due;
  assign scan_waiting = entry_valid[scan_index] && entry_placed[scan_index] && !entry_sent[scan_index]
                        && !entry_lost[scan_index] && scan_due && scan_live;
  assign scan_issue = scan_waiting && issue_valid && issue_entry == scan_index && !rf_full && !rf_lost_pulse;
  assign scan_earlier = scan_waiting && !scan_issue
                        && (scan_index == '0 || !due_found || entry_start[scan_index] < due_start);
  assign scan_retire = entry_valid[scan_index] && entry_placed[scan_index] && entry_accepted[scan_index]
                       && scan_retire_time <= now;
  assign scan_post = scan_resend || scan_lose;
  assign scan_push = scan_resend || scan_issue;

  // RF request beats
  assign rf_push = scan_push;
  assign rf_beat0 = {OUT_RF, entry_path[scan_index], entry_gap[scan_index], entry_priority[scan_index], 7'b0,
                     entry_tag[scan_index], 8'b0, entry_end[scan_index][31:0] - entry_start[scan_index][31:0]};
  assign rf_beat1 = entry_start[scan_index];
  assign rf_beat2 = {32'b0, entry_word[scan_index]};

  // acceptance of sent requests
  logic [7:0] outstanding;
  logic [SLOTS-1:0] newly_accepted;

  assign outstanding = issue_count - rf_accepted_count;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      newly_accepted[i] = entry_valid[i] && entry_sent[i] && !entry_accepted[i] && !entry_lost[i]
                          && 8'(entry_sequence[i] - rf_accepted_count) >= outstanding;
    end
  end

  // retune staging
  // Every window in the stage window is committed, because RF_LEAD is at least 512.
  logic [63:0]     stage_distance;
  logic            stage_near;
  logic [1:0]      stage_now;
  logic [1:0][7:0] switch_age;
  logic [1:0]      switch_overdue;

  assign stage_distance = entry_start[scan_index] - now;
  assign stage_near = stage_distance >= STAGE_NEAREST && stage_distance <= STAGE_FARTHEST;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      stage_now[p] = running[p] && !retune_pending[p] && !break_pending[p]
                     && entry_valid[scan_index] && entry_placed[scan_index] && !entry_gap[scan_index]
                     && entry_path[scan_index] == 1'(p) && stage_near && entry_start[scan_index] >= start_at[p];

      // The NCO has taken the word, so the start lies less than 128 samples back and its low byte is enough.
      switch_age[p] = now[7:0] - stage_start[p][7:0];
      switch_overdue[p] = break_pending[p] && !retune_pending[p] && !(break_taken[p] && break_later[p])
                          && !switch_age[p][7] && switch_age[p] >= SWITCH_OVERDUE;
    end
  end

  // candidate registers
  logic        cand_take;
  logic        cand_move;
  logic        cand_clk;
  logic        cand_window_clk;
  logic [31:0] cand_length;

  assign cand_take = admit || state == LOAD;
  assign cand_move = state == CHECK && check_hit && cand_loses && !moved_too_late;
  assign cand_length = cand_end[31:0] - cand_start[31:0];

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_take),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  clock_gate u_cand_window_gate (
    .clk         (clk),
    .enable      (cand_take || cand_move),
    .test_enable (scan_en),
    .gated_clk   (cand_window_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (state == LOAD) begin
      cand_entry <= held;
      cand_path <= entry_path[held];
      cand_priority <= entry_priority[held];
      cand_deadline <= entry_deadline[held];
    end else begin
      cand_entry <= free_entry;
      cand_path <= req_path;
      cand_priority <= req_priority;
      cand_deadline <= req_deadline;
    end
  end

  // A move writes the new end together with the new start, from the old end and start, so that the
  // duration needs no register. Nothing reads cand_end in the MOVE state that follows.
  always_ff @(posedge cand_window_clk) begin
    case (state)
      IDLE: begin
        cand_start <= req_start;
        cand_end <= req_start + {32'b0, req_duration};
      end
      LOAD: begin
        cand_start <= entry_start[held];
        cand_end <= entry_end[held];
      end
      default: begin
        cand_start <= entry_end[held];
        cand_end <= entry_end[held] + {32'b0, cand_length};
      end
    endcase
  end

  // insertion state machine
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (admit) begin
          check_index <= '0;
          state <= CHECK;
        end
      end
      CHECK: begin
        if (check_hit && cand_loses) begin
          if (moved_too_late) begin
            state <= NEXT;
          end else begin
            check_index <= '0;
            state <= MOVE;
          end
        end else if (check_index == 3'(SLOTS - 1)) begin
          state <= PLACE;
        end else begin
          check_index <= check_index + 3'd1;
        end
      end
      MOVE: begin
        state <= CHECK;
      end
      PLACE: begin
        state <= NEXT;
      end
      NEXT: begin
        report_index <= '0;
        // The queue holds at most 7 entries, because the candidate takes one of the 8, so equal
        // pointers mean an empty queue.
        if (queue_head != queue_tail) state <= LOAD;
        else state <= REPORT;
      end
      LOAD: begin
        check_index <= '0;
        state <= CHECK;
      end
      REPORT: begin
        if (report_index == order_count) state <= IDLE;
        else if (report_post || !(entry_refused[held] || entry_moved[held])) begin
          report_index <= report_index + 4'd1;
        end
      end
      default: state <= IDLE;
    endcase
    if (rst) begin
      state <= IDLE;
      check_index <= '0;
      report_index <= '0;
    end
  end

  // loser queue and report order
  logic held_loses;
  logic held_first;

  assign held_loses = state == CHECK && check_hit && !cand_loses;
  assign held_first = held_loses && !entry_ordered[held];

  always_ff @(posedge clk) begin
    if (admit) order_count <= 4'd1;
    if (held_loses) queue_tail <= queue_tail + 3'd1;
    if (held_first) order_count <= order_count + 4'd1;
    if (state == LOAD) queue_head <= queue_head + 3'd1;
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      order_count <= '0;
    end
  end

  // queue, order and slot rows
  logic [SLOTS-1:0] queue_clk;
  logic [SLOTS-1:0] order_clk;
  logic [SLOTS-1:0] slot_clk;

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (held_loses && queue_tail == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    clock_gate u_order_gate (
      .clk         (clk),
      .enable      ((admit && i == 0) || (held_first && order_count[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (order_clk[i])
    );

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (state == PLACE && free_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      queue[i] <= held;
    end

    always_ff @(posedge order_clk[i]) begin
      order[i] <= i == 0 && state == IDLE ? free_entry : held;
    end

    always_ff @(posedge slot_clk[i]) begin
      slot_entry[i] <= cand_entry;
    end
  end

  // slots
  always_ff @(posedge clk) begin
    if (held_loses) slot_valid[check_index] <= 1'b0;
    if (state == PLACE) slot_valid[free_slot] <= 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      if (scan_retire && slot_entry[i] == scan_index) slot_valid[i] <= 1'b0;
    end
    if (rst) begin
      slot_valid <= '0;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    // track acceptance
    entry_accepted <= entry_accepted | newly_accepted;

    // mark unaccepted requests lost
    // Requests that were due but still waited in the table count too. Those not yet due are marked as well,
    // because a due flag per entry would cost a comparator each, and the scan unmarks them.
    if (rf_lost_pulse) entry_lost <= entry_lost | (entry_valid & entry_placed & ~entry_accepted & ~newly_accepted);

    // take a new window
    if (admit) begin
      entry_valid[free_entry] <= 1'b1;
      entry_placed[free_entry] <= 1'b0;
      entry_sent[free_entry] <= 1'b0;
      entry_accepted[free_entry] <= 1'b0;
      entry_lost[free_entry] <= 1'b0;
      entry_ordered[free_entry] <= 1'b1;
    end

    // move or refuse the candidate, or take out the window it beat
    if (state == CHECK && check_hit && cand_loses) begin
      if (moved_too_late) entry_refused[cand_entry] <= 1'b1;
      else entry_moved[cand_entry] <= 1'b1;
    end
    if (held_loses) begin
      entry_placed[held] <= 1'b0;
      entry_ordered[held] <= 1'b1;
    end

    // place the candidate
    if (state == PLACE) entry_placed[cand_entry] <= 1'b1;

    // clear the request marks as they are reported, and free refused windows
    if (state == REPORT && report_index != order_count
        && (report_post || !(entry_refused[held] || entry_moved[held]))) begin
      entry_moved[held] <= 1'b0;
      entry_refused[held] <= 1'b0;
      entry_ordered[held] <= 1'b0;
      if (entry_refused[held]) entry_valid[held] <= 1'b0;
    end

    // send, resend, report or retire the scanned entry
    if (scan_push || scan_lose) entry_sent[scan_index] <= 1'b1;
    if (scan_post || scan_unmark) entry_lost[scan_index] <= 1'b0;
    if (scan_lose) entry_accepted[scan_index] <= 1'b1;
    if (scan_retire) begin
      entry_valid[scan_index] <= 1'b0;
      entry_placed[scan_index] <= 1'b0;
    end
    if (rst) begin
      entry_valid <= '0;
      entry_placed <= '0;
      entry_sent <= '0;
      entry_accepted <= '0;
      entry_lost <= '0;
      entry_moved <= '0;
      entry_refused <= '0;
      entry_ordered <= '0;
    end
  end

  // entry rows, one clock gate for each write
  logic [SLOTS-1:0] admit_clk;
  logic [SLOTS-1:0] place_clk;
  logic [SLOTS-1:0] send_clk;

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    clock_gate u_admit_gate (
      .clk         (clk),
      .enable      (admit && free_entry == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (admit_clk[i])
    );

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (state == PLACE && cand_entry == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (place_clk[i])
    );

    clock_gate u_send_gate (
      .clk         (clk),
      .enable      (scan_push && scan_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (send_clk[i])
    );

    always_ff @(posedge admit_clk[i]) begin
      entry_path[i] <= req_path;
      entry_gap[i] <= req_gap;
      entry_priority[i] <= req_priority;
      entry_tag[i] <= req_tag;
      entry_set[i] <= req_set;
      entry_deadline[i] <= req_deadline;
      entry_requested[i] <= req_start;
      entry_word[i] <= req_gap ? 32'b0 : req_word;
    end

    always_ff @(posedge place_clk[i]) begin
      entry_start[i] <= cand_start;
      entry_end[i] <= cand_end;
    end

    always_ff @(posedge send_clk[i]) begin
      entry_sequence[i] <= issue_count;
    end
  end

  // scanner
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
      lead_time <= '0;
    end else begin
      scan_index <= scan_index + 3'd1;
      lead_time <= now + {32'b0, rf_lead};
    end
  end

  // request count, gate open during reset
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (rst || rf_lost_pulse || scan_push),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) issue_count <= '0;
    else if (rf_lost_pulse) issue_count <= rf_accepted_count;
    else issue_count <= issue_count + 8'd1;
  end

  // send due requests in order of start, one a sweep
  always_ff @(posedge clk) begin
    if (scan_index == '0) begin
      issue_valid <= due_found;
      issue_entry <= due_entry;
      due_found <= scan_earlier;
    end else if (scan_earlier) begin
      due_found <= 1'b1;
    end
    if (scan_issue) issue_valid <= 1'b0;
    if (rst) begin
      due_found <= 1'b0;
      issue_valid <= 1'b0;
    end
  end

  // due request
  logic due_clk;

  clock_gate u_due_gate (
    .clk         (clk),
    .enable      (scan_earlier),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    due_entry <= scan_index;
    due_start <= entry_start[scan_index];
  end

  // stage a retune and wait for the front and the filter
  // A break_taken pulse always takes the overdue switch, and break_later tells that it took the staged one too.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!running[p]) begin
        retune_pending[p] <= 1'b0;
        break_pending[p] <= 1'b0;
        overdue_pending[p] <= 1'b0;
      end else begin
        if (stage_now[p]) begin
          retune_pending[p] <= 1'b1;
          break_pending[p] <= 1'b1;
        end else begin
          if (retune_done[p]) retune_pending[p] <= 1'b0;
          if (switch_overdue[p] || (break_taken[p] && break_later[p])) break_pending[p] <= 1'b0;
        end
        if (switch_overdue[p]) overdue_pending[p] <= 1'b1;
        else if (break_taken[p]) overdue_pending[p] <= 1'b0;
      end
    end
    if (rst) begin
      retune_pending <= '0;
      break_pending <= '0;
      overdue_pending <= '0;
    end
  end

  // staged retune and overdue set per path
  for (genvar p = 0; p < 2; p++) begin : g_stage
    logic stage_clk;
    logic overdue_clk;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_now[p]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    clock_gate u_overdue_gate (
      .clk         (clk),
      .enable      (switch_overdue[p]),
      .test_enable (scan_en),
      .gated_clk   (overdue_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_start[p] <= entry_start[scan_index];
      stage_word[p] <= entry_word[scan_index];
      stage_set[p] <= entry_set[scan_index];
    end

    always_ff @(posedge overdue_clk) begin
      overdue_set[p] <= stage_set[p];
    end
  end

  // status flag
  always_ff @(posedge clk) begin
    if (rst) status_valid <= 1'b0;
    else if (check_post || scan_post) status_valid <= 1'b1;
    else if (status_ready) status_valid <= 1'b0;
  end

  // Only the live bits of the status beats are stored. Every code that the table sends is below 0x10 and
  // none is 0, so a nonzero code also stands for the packet type, which the reset clears. The gate opens
  // only for a reset or a post, so the last branch takes the scan post without testing it.
  logic       status_clk;
  logic       status_path;
  logic [3:0] status_code;
  logic [7:0] status_tag;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst || check_post || scan_post),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_path <= 1'b0;
      status_code <= '0;
      status_tag <= '0;
      status_beat1 <= '0;
    end else if (check_post) begin
      status_path <= check_post_path;
      status_code <= check_code[3:0];
      status_tag <= check_post_tag;
      status_beat1 <= check_value;
    end else begin
      status_path <= entry_path[scan_index];
      status_code <= scan_resend ? STATUS_RF_RESENT[3:0] : STATUS_RF_LOST[3:0];
      status_tag <= entry_tag[scan_index];
      status_beat1 <= entry_start[scan_index];
    end
  end

  assign status_beat0 = {status_code != '0 ? OUT_STATUS : 4'b0, status_path, 7'b0, status_code, status_tag, 40'b0};

  // path outputs
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      retune_valid[p] = retune_pending[p];
      retune_at[p] = stage_start[p];
      retune_word[p] = stage_word[p];
      break_valid[p] = break_pending[p];
      break_at[p] = stage_start[p];
      break_set[p] = stage_set[p];
      overdue_valid[p] = overdue_pending[p];
    end
  end

  // held retunes protect their coefficient sets
  always_comb begin
    query_held = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (entry_valid[i] && !entry_gap[i] && entry_path[i] == query_path && entry_set[i] == query_set) begin
        query_held = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      win_valid[i] = entry_valid[i] && entry_placed[i];
      win_path[i] = entry_path[i];
      win_start[i] = entry_start[i];
      win_end[i] = entry_end[i];
    end
  end

endmodule
