`timescale 1ns / 1ps

module control_tb;

  parameter int ROWS = 4;
  parameter int TOKENS_TOTAL = 400;
  parameter int STRESS = 0;
  parameter int READS_DONE_LATENCY = 3;
  parameter int RESULT_LATENCY = 10;
  parameter int AGE_LIMIT = 8;

  localparam int FREE = 0;
  localparam int LOADING = 1;
  localparam int RESIDENT = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // unit wiring
  logic              rt_valid = 1'b0;
  logic              rt_ready;
  logic              rt_restart = 1'b0;
  logic [15:0]       rt_data = '0;
  logic [63:0]       slot_empty;
  logic [63:0]       slot_routed;
  logic [63:0]       slot_loaded;
  logic              route_valid;
  logic [5:0]        route_slot;
  logic [1:0]        route_pass;
  logic [7:0]        route_experts;
  logic [1:0]        route_pairs;
  logic [2:0]        err_event;
  logic              row_start = 1'b0;
  logic [5:0]        row_start_slot = '0;
  logic              row_done = 1'b0;
  logic [5:0]        row_done_slot = '0;
  logic [ROWS-1:0]   pair_done;
  logic [6*ROWS-1:0] pair_done_slot;
  logic [63:0]       head_valid;
  logic [191:0]      head_index;
  logic [127:0]      head_pass;
  logic [63:0]       lane_pop;
  logic              tile_start = 1'b0;
  logic              tile_start_buf = 1'b0;
  logic [2:0]        tile_start_expert = '0;
  logic [1:0]        tile_start_pass = '0;
  logic              tile_done = 1'b0;
  logic              tile_done_buf = 1'b0;
  logic              tile_abort = 1'b0;
  logic              tile_abort_buf = 1'b0;
  logic [1:0]        buf_free;
  logic              freeze_rd = 1'b0;
  logic              grp_reads_done = 1'b0;
  logic              step_valid;
  logic [7:0]        step_k;
  logic              step_first;
  logic              step_last;
  logic              step_buf;
  logic [ROWS-1:0]   grp_row_valid;
  logic [3*ROWS-1:0] grp_row_bank;
  logic [3*ROWS-1:0] grp_row_index;
  logic [2:0]        grp_expert;
  logic [1:0]        grp_pass;
  logic [3:0]        age_limit = 4'(AGE_LIMIT);
  logic              dp_idle = 1'b0;
  logic [9:0]        status;

  rt_ingress u_rt_ingress (
    .clk(clk), .rst(rst),
    .rt_valid(rt_valid), .rt_ready(rt_ready), .rt_restart(rt_restart), .rt_data(rt_data),
    .slot_empty(slot_empty), .slot_routed(slot_routed),
    .route_valid(route_valid), .route_slot(route_slot), .route_pass(route_pass),
    .route_experts(route_experts), .route_pairs(route_pairs),
    .err_event(err_event)
  );

  slot_table #(.ROWS(ROWS)) u_slot_table (
    .clk(clk), .rst(rst),
    .row_start(row_start), .row_start_slot(row_start_slot),
    .row_done(row_done), .row_done_slot(row_done_slot),
    .route_valid(route_valid), .route_slot(route_slot), .route_pairs(route_pairs),
    .pair_done(pair_done), .pair_done_slot(pair_done_slot),
    .slot_empty(slot_empty), .slot_routed(slot_routed), .slot_loaded(slot_loaded)
  );

  token_queues u_token_queues (
    .clk(clk), .rst(rst),
    .route_valid(route_valid), .route_slot(route_slot), .route_pass(route_pass),
    .route_experts(route_experts),
    .lane_pop(lane_pop), .head_valid(head_valid), .head_index(head_index), .head_pass(head_pass)
  );

  group_arbiter #(.ROWS(ROWS)) u_group_arbiter (
    .clk(clk), .rst(rst),
    .tile_start(tile_start), .tile_start_buf(tile_start_buf),
    .tile_start_expert(tile_start_expert), .tile_start_pass(tile_start_pass),
    .tile_done(tile_done), .tile_done_buf(tile_done_buf),
    .tile_abort(tile_abort), .tile_abort_buf(tile_abort_buf),
    .buf_free(buf_free),
    .head_valid(head_valid), .head_index(head_index), .head_pass(head_pass), .lane_pop(lane_pop),
    .slot_empty(slot_empty), .slot_loaded(slot_loaded),
    .pair_done(pair_done), .pair_done_slot(pair_done_slot),
    .freeze_rd(freeze_rd), .grp_reads_done(grp_reads_done),
    .step_valid(step_valid), .step_k(step_k), .step_first(step_first), .step_last(step_last),
    .step_buf(step_buf), .grp_row_valid(grp_row_valid), .grp_row_bank(grp_row_bank),
    .grp_row_index(grp_row_index), .grp_expert(grp_expert), .grp_pass(grp_pass),
    .age_limit(age_limit), .dp_idle(dp_idle), .status(status)
  );

  // testbench state
  longint cycle = 0;
  int     errors = 0;
  bit     random_on = 1'b0;
  bit     producers_on = 1'b1;
  int     rows_sent = 0;
  int     rows_finished = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint useful = 0;
  int     groups = 0;
  int     partial_groups = 0;
  int     releases = 0;
  int     left_behind = 0;
  int     overdue_groups = 0;
  int     error_count [3];
  bit     rt_ready_fell = 1'b0;

  bit     cluster_free [64];
  int     results_left [64];
  bit     row_complete [64];
  int     outstanding [8][4];
  int     expected [int];
  int     lane_model [64][$];

  typedef struct {
    int buffer;
    int expert;
    int pass_number;
    int slots [$];
  } group_t;

  typedef struct {
    longint due;
    int slot;
    int expert;
    int pass_number;
  } result_t;

  typedef struct {
    bit start;
    int slot;
    int delay;
  } row_request_t;

  group_t       flights [$];
  result_t      results [$];
  longint       reads_due [$];
  row_request_t row_requests [$];
  logic [16:0]  rt_queue [$];

  int     tile_state [2];
  int     tile_expert [2];
  int     tile_pass [2];
  bit     loading = 1'b0;
  int     loading_buffer = 0;
  int     loading_count = 0;
  bit     tile_chosen = 1'b0;
  int     next_expert = 0;
  int     next_pass = 0;
  int     last_tile = 7;

  bit     row_active = 1'b0;
  int     row_slot = 0;
  int     row_count = 0;
  int     row_delay = 0;
  bit     row_waiting = 1'b0;
  int     freeze_left = 0;
  bit     started = 1'b0;
  int     idle_count = 0;

  // directed control of tiles, freezes and restarts
  typedef struct {
    int expert;
    int pass_number;
  } tile_request_t;

  tile_request_t tile_requests [$];
  bit     directed_on = 1'b0;
  bit     freeze_hold = 1'b0;
  bit     tile_hold = 1'b0;
  int     hold_slot = -1;
  int     hold_offset = 0;
  longint tile_release_cycle = -1;
  longint push_cycle [64];
  bit     restart_due = 1'b0;

  function automatic int pair_key(int slot, int expert, int pass_number);
    return slot * 32 + expert * 4 + pass_number;
  endfunction

  function automatic logic [15:0] routing_word(int slot, bit first_valid, int first, bit second_valid,
                                                int second, int pass_number);
    return {pass_number[1:0], second[2:0], second_valid, first[2:0], first_valid, slot[5:0]};
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // expectations for a well-formed word
  task automatic expect_word(int slot, int first, bit second_valid, int second, int pass_number);
    expected[pair_key(slot, first, pass_number)] = 1;
    lane_model[first * 8 + slot % 8].push_back(slot / 8 * 4 + pass_number);
    outstanding[first][pass_number]++;
    results_left[slot] = 1;
    if (second_valid && second != first) begin
      expected[pair_key(slot, second, pass_number)] = 1;
      lane_model[second * 8 + slot % 8].push_back(slot / 8 * 4 + pass_number);
      outstanding[second][pass_number]++;
      results_left[slot] = 2;
    end
  endtask

  task automatic clear_model();
    expected.delete();
    for (int l = 0; l < 64; l++) begin
      lane_model[l].delete();
      cluster_free[l] = 1'b1;
      results_left[l] = 0;
      row_complete[l] = 1'b0;
    end
    for (int e = 0; e < 8; e++) begin
      for (int p = 0; p < 4; p++) begin
        outstanding[e][p] = 0;
      end
    end
    flights.delete();
    results.delete();
    reads_due.delete();
    row_requests.delete();
    rt_queue.delete();
    tile_state[0] = FREE;
    tile_state[1] = FREE;
    loading = 1'b0;
    tile_chosen = 1'b0;
    row_active = 1'b0;
    row_waiting = 1'b0;
    started = 1'b0;
    freeze_left = 0;
    tile_requests.delete();
    freeze_hold = 1'b0;
    tile_hold = 1'b0;
    tile_release_cycle = -1;
  endtask


  always @(posedge clk) begin
    cycle++;
    row_start <= 1'b0;
    row_done <= 1'b0;
    tile_start <= 1'b0;
    tile_done <= 1'b0;
    tile_abort <= 1'b0;
    grp_reads_done <= 1'b0;

    if (rst) begin
      if (rt_ready) begin
        fail("rt_ready high in reset");
      end
      rt_valid <= 1'b0;
      freeze_rd <= 1'b0;
      dp_idle <= 1'b0;
    end else begin
      dp_idle <= (flights.size() == 0) && (results.size() == 0) && !step_valid && (idle_count > 12);
      idle_count = step_valid ? 0 : idle_count + 1;
      for (int i = 0; i < 3; i++) begin
        error_count[i] += int'(err_event[i]);
      end
      if (!rt_ready && rt_valid) begin
        rt_ready_fell = 1'b1;
      end

      // routing stream
      if (rt_valid && rt_ready) begin
        void'(rt_queue.pop_front());
      end
      if (!rt_valid || rt_ready) begin
        if (rt_queue.size() != 0 && (STRESS == 0 || $urandom_range(3) != 0)) begin
          rt_valid <= 1'b1;
          rt_data <= rt_queue[0][15:0];
          rt_restart <= rt_queue[0][16];
        end else begin
          rt_valid <= 1'b0;
        end
      end

      // rows
      if (row_active) begin
        row_count--;
        if (row_count == 0) begin
          row_done <= 1'b1;
          row_done_slot <= 6'(row_slot);
          row_complete[row_slot] = 1'b1;
          row_active = 1'b0;
          rows_finished++;
          if (rows_finished == 64 && random_on) begin
            window_start = cycle;
          end
        end
      end else if (row_waiting) begin
        if (row_delay == 0) begin
          if (!slot_empty[row_slot]) begin
            fail($sformatf("row for slot %0d, which is not empty", row_slot));
          end
          row_start <= 1'b1;
          row_start_slot <= 6'(row_slot);
          row_waiting = 1'b0;
          row_active = 1'b1;
          row_count = 32 + (STRESS != 0 ? int'($urandom_range(8)) : 0);
        end else begin
          row_delay--;
        end
      end else if (row_requests.size() != 0) begin
        row_slot = row_requests[0].slot;
        row_delay = row_requests[0].delay;
        row_waiting = 1'b1;
        void'(row_requests.pop_front());
      end else if (random_on && rows_sent < TOKENS_TOTAL) begin
        int count;
        int pick;
        count = 0;
        for (int t = 0; t < 64; t++) begin
          count += int'(cluster_free[t]);
        end
        if (count != 0) begin
          int first;
          int second;
          int pass_number;
          pick = $urandom_range(count - 1);
          for (int t = 0; t < 64; t++) begin
            if (cluster_free[t]) begin
              if (pick == 0) begin
                row_slot = t;
              end
              pick--;
            end
          end
          cluster_free[row_slot] = 1'b0;
          row_complete[row_slot] = 1'b0;
          first = $urandom_range(7);
          second = (first + 1 + $urandom_range(6)) % 8;
          pass_number = STRESS != 0 ? $urandom_range(3) : 0;
          expect_word(row_slot, first, 1'b1, second, pass_number);
          rt_queue.push_back({1'b0, routing_word(row_slot, 1'b1, first, 1'b1, second, pass_number)});
          row_waiting = 1'b1;
          row_delay = STRESS != 0 ? $urandom_range(12) : 0;
          rows_sent++;
          if (rows_sent == TOKENS_TOTAL) begin
            window_end = cycle;
          end
        end
      end

      // pushes, and the release of a tile held at its last beat
      if (route_valid) begin
        push_cycle[route_slot] = cycle;
        if (tile_hold && int'(route_slot) == hold_slot) begin
          tile_release_cycle = cycle + hold_offset;
        end
      end

      // weight tiles
      if (loading) begin
        bit held;
        held = loading_count == 1 && tile_hold && (tile_release_cycle < 0 || cycle < tile_release_cycle);
        if (!held && (STRESS == 0 || directed_on || $urandom_range(7) != 0)) begin
          loading_count--;
        end
        if (STRESS != 0 && !directed_on && $urandom_range(3999) == 0) begin
          tile_abort <= 1'b1;
          tile_abort_buf <= loading_buffer[0];
          tile_state[loading_buffer] = FREE;
          loading = 1'b0;
        end else if (loading_count == 0) begin
          tile_done <= 1'b1;
          tile_done_buf <= loading_buffer[0];
          tile_state[loading_buffer] = RESIDENT;
          loading = 1'b0;
        end
      end else if (tile_requests.size() != 0) begin
        for (int b = 0; b < 2 && tile_requests.size() != 0; b++) begin
          if (buf_free[b] && tile_state[b] == FREE) begin
            tile_start <= 1'b1;
            tile_start_buf <= 1'(b);
            tile_start_expert <= 3'(tile_requests[0].expert);
            tile_start_pass <= 2'(tile_requests[0].pass_number);
            tile_state[b] = LOADING;
            tile_expert[b] = tile_requests[0].expert;
            tile_pass[b] = tile_requests[0].pass_number;
            loading = 1'b1;
            loading_buffer = b;
            loading_count = 255;
            void'(tile_requests.pop_front());
          end
        end
      end else if (producers_on) begin
        if (tile_chosen && outstanding[next_expert][next_pass] == 0) begin
          tile_chosen = 1'b0;
        end
        if (!tile_chosen) begin
          for (int offset = 1; offset <= 32 && !tile_chosen; offset++) begin
            int candidate;
            candidate = (last_tile + offset) % 32;
            if (outstanding[candidate / 4][candidate % 4] != 0) begin
              tile_chosen = 1'b1;
              next_expert = candidate / 4;
              next_pass = candidate % 4;
              last_tile = candidate;
            end
          end
        end
        if (tile_chosen) begin
          for (int b = 0; b < 2 && tile_chosen; b++) begin
            if (buf_free[b] && tile_state[b] == FREE) begin
              tile_start <= 1'b1;
              tile_start_buf <= 1'(b);
              tile_start_expert <= 3'(next_expert);
              tile_start_pass <= 2'(next_pass);
              tile_state[b] = LOADING;
              tile_expert[b] = next_expert;
              tile_pass[b] = next_pass;
              loading = 1'b1;
              loading_buffer = b;
              loading_count = 255;
              tile_chosen = 1'b0;
            end
          end
        end
      end

      // buffer releases
      for (int b = 0; b < 2; b++) begin
        if (tile_state[b] == RESIDENT && buf_free[b]) begin
          foreach (flights[i]) begin
            if (flights[i].buffer == b) begin
              fail($sformatf("buffer %0d released while a group reads it", b));
            end
          end
          tile_state[b] = FREE;
          releases++;
        end
      end

      // group start, checked one edge later
      if (started) begin
        group_t group;
        int count;
        group.slots.delete();
        group.buffer = int'(step_buf);
        group.expert = int'(grp_expert);
        group.pass_number = int'(grp_pass);
        count = 0;
        if (tile_state[group.buffer] != RESIDENT || tile_expert[group.buffer] != group.expert
            || tile_pass[group.buffer] != group.pass_number) begin
          fail("group on a buffer without a resident tile of its expert and pass");
        end
        for (int r = 0; r < ROWS; r++) begin
          if (grp_row_valid[r]) begin
            int bank;
            int index;
            int slot;
            int lane;
            bank = int'(grp_row_bank[3*r +: 3]);
            index = int'(grp_row_index[3*r +: 3]);
            slot = index * 8 + bank;
            lane = group.expert * 8 + bank;
            count++;
            if (lane_model[lane].size() == 0 || lane_model[lane][0] != index * 4 + group.pass_number) begin
              fail($sformatf("slot %0d is not the head of lane %0d", slot, lane));
            end else begin
              void'(lane_model[lane].pop_front());
            end
            if (!expected.exists(pair_key(slot, group.expert, group.pass_number))) begin
              fail($sformatf("pair (%0d, %0d, %0d) not expected", slot, group.expert, group.pass_number));
            end else begin
              expected.delete(pair_key(slot, group.expert, group.pass_number));
            end
            if (!row_complete[slot]) begin
              fail($sformatf("slot %0d issued before its row is complete", slot));
            end
            group.slots.push_back(slot);
          end else if (r == 0) begin
            fail("group without row 0");
          end
        end
        if (expected_rows >= 0 && count != expected_rows) begin
          fail($sformatf("group of %0d rows, expected %0d", count, expected_rows));
        end
        flights.push_back(group);
        groups++;
        if (count < ROWS) begin
          partial_groups++;
        end
      end
      started = u_group_arbiter.start;
      if (u_group_arbiter.start && u_group_arbiter.urgent != 2'b00) begin
        overdue_groups++;
      end
      if (u_group_arbiter.left_behind != '0) begin
        left_behind++;
      end

      // datapath stand-in
      if (step_valid && !freeze_rd) begin
        if (window_start >= 0 && window_end < 0) begin
          useful += $countones(grp_row_valid);
        end
        if (step_last) begin
          reads_due.push_back(cycle + READS_DONE_LATENCY);
        end
      end
      if (reads_due.size() != 0 && reads_due[0] == cycle) begin
        group_t group;
        void'(reads_due.pop_front());
        grp_reads_done <= 1'b1;
        if (flights.size() == 0) begin
          fail("reads done without a group");
        end else begin
          group = flights.pop_front();
          foreach (group.slots[i]) begin
            result_t result;
            result.due = cycle + RESULT_LATENCY + i;
            result.slot = group.slots[i];
            result.expert = group.expert;
            result.pass_number = group.pass_number;
            results.push_back(result);
          end
        end
      end
      while (results.size() != 0 && results[0].due <= cycle) begin
        result_t result;
        result = results.pop_front();
        outstanding[result.expert][result.pass_number]--;
        results_left[result.slot]--;
        if (results_left[result.slot] == 0) begin
          cluster_free[result.slot] = 1'b1;
        end
      end
      if (STRESS != 0 && !directed_on) begin
        if (freeze_left != 0) begin
          freeze_left--;
        end else if ($urandom_range(99) < 2) begin
          freeze_left = $urandom_range(1, 6);
        end
      end else begin
        freeze_left = 0;
      end
      freeze_rd <= freeze_hold || freeze_left != 0;
    end
  end

  // registered row-complete flags
  // A lane's flag may mark only a head that was valid, not popped and complete at the
  // edge before. The design's own assertions hold the counts, not the flag itself.
  for (genvar e = 0; e < 8; e++) begin : flag_expert
    for (genvar b = 0; b < 8; b++) begin : flag_lane
      localparam int LANE = 8 * e + b;

      head_loaded_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !u_group_arbiter.head_loaded_q[LANE]
          || ($past(head_valid[LANE]) && $stable(u_token_queues.expert[e].lane[b].read_pointer)
              && $past(slot_loaded[{head_index[3*LANE +: 3], 3'(b)}])))
        else fail($sformatf("lane %0d (expert %0d, bank %0d) flags a head that was popped or incomplete at the edge before",
                            LANE, e, b));
    end
  end

  // scheduling rules, checked where the lane and buffer state has been still for four cycles
  int          rule_checks = 0;
  int          stable = 0;
  int          last_count [2];
  bit          last_match [2];
  bit          last_resident [2];
  bit          last_overdue [2];
  bit          last_reading [2];
  logic [2:0]  last_expert [2];
  logic [1:0]  last_pass [2];
  int          expected_rows = -1;
  int          count_history [5][2];
  bit          match_history [4][2];
  bit          overdue_history [4][2];
  bit          pop_history [5];
  bit          pending_history [5];
  int          starts_checked = 0;
  int          releases_checked = 0;

  always @(posedge clk) begin
    int  count [2];
    bit  match [2];
    bit  resident [2];
    bit  overdue [2];
    bit  reading [2];
    bit  same;
    int  limit;
    limit = AGE_LIMIT == 0 ? 1 : AGE_LIMIT;
    same = 1'b1;
    for (int b = 0; b < 2; b++) begin
      logic [2:0] expert;
      logic [1:0] pass_number;
      expert = u_group_arbiter.buffer_expert[b];
      pass_number = u_group_arbiter.buffer_pass[b];
      count[b] = 0;
      match[b] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        int lane;
        lane = int'(expert) * 8 + j;
        if (head_valid[lane] && head_pass[2*lane +: 2] == pass_number) begin
          match[b] = 1'b1;
          if (slot_loaded[int'(head_index[3*lane +: 3]) * 8 + j]) begin
            count[b]++;
          end
        end
      end
      resident[b] = u_group_arbiter.buffer_state[b] == 2'd2;
      overdue[b] = int'(u_group_arbiter.wait_count[expert]) >= limit;
      reading[b] = u_group_arbiter.reading[b];
      same &= count[b] == last_count[b] && match[b] == last_match[b] && resident[b] == last_resident[b]
        && overdue[b] == last_overdue[b] && reading[b] == last_reading[b] && expert == last_expert[b]
        && pass_number == last_pass[b];
      last_count[b] = count[b];
      last_match[b] = match[b];
      last_resident[b] = resident[b];
      last_overdue[b] = overdue[b];
      last_reading[b] = reading[b];
      last_expert[b] = expert;
      last_pass[b] = pass_number;
    end
    same &= lane_pop == '0 && !u_group_arbiter.pop_pending;

    // Every release must follow the rules on the state that the counts show: eligible counts
    // four cycles old, lane matches three, wait counts one, and no pop in flight.
    for (int age = 4; age > 0; age--) begin
      count_history[age] = count_history[age-1];
    end
    for (int age = 3; age > 0; age--) begin
      match_history[age] = match_history[age-1];
      overdue_history[age] = overdue_history[age-1];
    end
    for (int age = 4; age > 0; age--) begin
      pop_history[age] = pop_history[age-1];
      pending_history[age] = pending_history[age-1];
    end
    for (int b = 0; b < 2; b++) begin
      count_history[0][b] = count[b];
      match_history[0][b] = match[b];
      overdue_history[0][b] = overdue[b];
    end
    pop_history[0] = lane_pop != '0;
    pending_history[0] = u_group_arbiter.pop_pending;
    if (!rst && u_group_arbiter.release_tile != 2'b00) begin
      for (int b = 0; b < 2; b++) begin
        if (u_group_arbiter.release_tile[b]) begin
          bit rule;
          // a lane's match reaches the rules after three edges, and its eligible head after four
          rule = resident[b] && !reading[b] && !match_history[3][b];
          for (int age = 3; age <= 4; age++) begin
            rule |= resident[b] && !reading[b] && count_history[age][b] < ROWS && resident[1-b]
              && count_history[age][1-b] > 0 && count_history[age][1-b] >= count_history[age][b]
              && !overdue_history[1][b];
          end
          if (!rule) begin
            fail($sformatf("buffer %0d released against the rules", b));
          end
          if (pop_history[0] || pop_history[1] || pop_history[2] || pop_history[3] || pending_history[0]
              || pending_history[1] || pending_history[2] || pending_history[3] || pending_history[4]) begin
            fail($sformatf("buffer %0d released on lane state from before a pop", b));
          end
          releases_checked++;
        end
      end
    end
    stable = (same && !rst) ? stable + 1 : 0;

    if (u_group_arbiter.start) begin
      expected_rows = -1;
    end
    if (!rst && stable >= 5) begin
      bit candidate [2];
      bit urgent [2];
      bit pool [2];
      bit any_candidate;
      int choice;
      rule_checks++;
      for (int b = 0; b < 2; b++) begin
        candidate[b] = resident[b] && count[b] != 0;
        urgent[b] = candidate[b] && overdue[b];
      end
      any_candidate = candidate[0] || candidate[1];
      for (int b = 0; b < 2; b++) begin
        pool[b] = (urgent[0] || urgent[1]) ? urgent[b] : candidate[b];
      end
      if (pool[0] && pool[1]) begin
        choice = count[0] == count[1] ? int'(u_group_arbiter.older) : (count[1] > count[0] ? 1 : 0);
      end else begin
        choice = pool[1] ? 1 : 0;
      end
      if (!freeze_rd && (!step_valid || step_last)) begin
        if (u_group_arbiter.start != any_candidate) begin
          fail($sformatf("group start %0d at a boundary, expected %0d", u_group_arbiter.start, any_candidate));
        end else if (any_candidate) begin
          if (int'(u_group_arbiter.chosen) != choice) begin
            fail($sformatf("buffer %0d chosen, expected %0d (counts %0d %0d)", u_group_arbiter.chosen, choice,
                           count[0], count[1]));
          end
          expected_rows = count[choice] < ROWS ? count[choice] : ROWS;
          starts_checked++;
        end
      end
      for (int age = 1; age <= 4; age++) begin
        same &= count_history[age][0] == count[0] && count_history[age][1] == count[1];
      end
      if (!u_group_arbiter.start && same) begin
        bit short_tile [2];
        for (int b = 0; b < 2; b++) begin
          short_tile[b] = resident[b] && !reading[b] && count[b] < ROWS && resident[1-b] && count[1-b] > 0
            && count[1-b] >= count[b] && !overdue[b];
        end
        if (short_tile[0] && short_tile[1]) begin
          short_tile[1 - int'(u_group_arbiter.older)] = 1'b0;
        end
        for (int b = 0; b < 2; b++) begin
          bit rule;
          rule = resident[b] && !reading[b] && (!match[b] || short_tile[b]);
          if (u_group_arbiter.release_tile[b] != rule) begin
            fail($sformatf("buffer %0d release %0d, rules say %0d (counts %0d %0d, match %0d %0d, resident %0d %0d, reading %0d %0d, overdue %0d %0d, older %0d, rtl counts %0d %0d, full %b)",
                           b, u_group_arbiter.release_tile[b], rule, count[0], count[1], match[0], match[1],
                           resident[0], resident[1], reading[0], reading[1], overdue[0], overdue[1], u_group_arbiter.older,
                           u_group_arbiter.count_q[0], u_group_arbiter.count_q[1], u_group_arbiter.full_q));
          end
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || results.size() != 0 || flights.size() != 0 || rt_queue.size() != 0
            || row_requests.size() != 0 || row_active || row_waiting || loading) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles, %0d pairs left", limit, expected.size()));
    end
  endtask

  task automatic request_row(int slot, int delay);
    row_request_t request;
    request.start = 1'b1;
    request.slot = slot;
    request.delay = delay;
    row_requests.push_back(request);
    cluster_free[slot] = 1'b0;
    row_complete[slot] = 1'b0;
  endtask

  task automatic check_clear(string when);
    if (slot_empty != '1) fail($sformatf("%s: slots occupied %h", when, ~slot_empty));
    if (head_valid != '0) fail($sformatf("%s: lanes not empty %h", when, head_valid));
    if (buf_free != 2'b11) fail($sformatf("%s: buffers not free %b", when, buf_free));
    if (step_valid) fail($sformatf("%s: step valid", when));
  endtask

  // stale lane heads
  task automatic send_token(int slot, int expert, int pass_number);
    request_row(slot, 0);
    expect_word(slot, expert, 1'b0, 0, pass_number);
    rt_queue.push_back({restart_due, routing_word(slot, 1'b1, expert, 1'b0, 0, pass_number)});
    restart_due = 1'b0;
  endtask

  task automatic wait_until_free(int slot, int limit);
    int waited;
    waited = 0;
    while (!(cluster_free[slot] && slot_empty[slot]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("slot %0d not free after %0d cycles", slot, limit));
    end
  endtask

  task automatic wait_rows();
    while (row_requests.size() != 0 || row_active || row_waiting || rt_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    clear_model();
    @(negedge clk);
    check_clear("in reset");
    rst = 1'b0;
    restart_due = 1'b1;
  endtask

  task automatic request_tile(int expert, int pass_number);
    tile_request_t request;
    request.expert = expert;
    request.pass_number = pass_number;
    tile_requests.push_back(request);
  endtask

  function automatic int buffer_of(int expert, int state);
    for (int b = 0; b < 2; b++) begin
      if (tile_state[b] == state && tile_expert[b] == expert) begin
        return b;
      end
    end
    return -1;
  endfunction

  // Slot 21 is pushed into lane (1, 5) until every entry of the lane names it, so the entry
  // under the lane's next push names slot 21 wherever the pointers stand.
  task automatic fill_lane_with_slot_21(int pushes);
    producers_on = 1'b1;
    for (int i = 0; i < pushes; i++) begin
      send_token(21, 1, 0);
      wait_until_free(21, 5000);
    end
    wait_idle(5000);
    producers_on = 1'b0;
  endtask

  // Tile A (expert 1) is read by a group that is held frozen, with one eligible head left in
  // bank 3. Tile B (expert 2) has two eligible heads, slot 21 among them. The pair of slot 13
  // then enters the empty lane (1, 5) while its row is still arriving. Until that row is
  // complete, A counts one eligible head and B may not be released.
  task automatic stale_release_case(string name);
    int a;
    int b;
    int releases_at_push;
    producers_on = 1'b0;
    send_token(3, 1, 0);
    send_token(11, 1, 0);
    send_token(21, 2, 0);
    send_token(22, 2, 0);
    wait_rows();
    request_tile(1, 0);
    while (!(step_valid && grp_expert == 3'd1 && step_k == 8'd8)) begin
      @(posedge clk);
    end
    freeze_hold = 1'b1;
    request_tile(2, 0);
    while (buffer_of(2, RESIDENT) < 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    a = buffer_of(1, RESIDENT);
    b = buffer_of(2, RESIDENT);
    if (a < 0 || b < 0 || !u_group_arbiter.reading[a] || u_group_arbiter.reading[b]) begin
      fail($sformatf("%s: tiles not set up (A %0d, B %0d)", name, a, b));
    end
    releases_at_push = releases;
    send_token(13, 1, 0);
    while (!row_complete[13]) begin
      @(posedge clk);
    end
    if (releases != releases_at_push) begin
      fail($sformatf("%s: a tile was released while slot 13, pushed at cycle %0d, was still loading", name,
                     push_cycle[13]));
    end
    wait_cycles(10);
    freeze_hold = 1'b0;
    producers_on = 1'b1;
    wait_idle(20000);
    wait_cycles(40);
    check_clear(name);
  endtask

  // The array is idle and tile A (expert 1) is held at its last beat. The pair of slot 13
  // enters the empty lane (1, 5) while its row is still arriving, and the tile completes the
  // given number of cycles after the push. No group may take slot 13 before its row is complete.
  task automatic stale_start_case(string name, int offset);
    int errors_before;
    errors_before = errors;
    producers_on = 1'b0;
    tile_hold = 1'b1;
    hold_slot = 13;
    hold_offset = offset;
    tile_release_cycle = -1;
    request_tile(1, 0);
    while (!(loading && loading_count == 1)) begin
      @(posedge clk);
    end
    send_token(13, 1, 0);
    while (!(row_complete[13] && !loading)) begin
      @(posedge clk);
    end
    tile_hold = 1'b0;
    if (expected.exists(pair_key(13, 1, 0)) && buffer_of(1, RESIDENT) < 0) begin
      request_tile(1, 0);
    end
    wait_until_free(13, 5000);
    if (errors != errors_before) begin
      $display("%s, tile %0d cycles after the push: failed", name, offset);
    end
  endtask

  task automatic stale_cases();
    int errors_before;
    int rows_before;
    rows_before = rows_finished;
    directed_on = 1'b1;

    errors_before = errors;
    fill_lane_with_slot_21(8);
    stale_release_case("release, lane wrapped");
    $display("stale head, release, lane wrapped: %0d errors", errors - errors_before);

    errors_before = errors;
    fill_lane_with_slot_21(8);
    producers_on = 1'b0;
    send_token(21, 2, 0);
    wait_rows();
    for (int offset = 0; offset <= 6; offset++) begin
      stale_start_case("stale head, start, lane wrapped", offset);
    end
    producers_on = 1'b1;
    wait_idle(20000);
    wait_cycles(40);
    check_clear("start, lane wrapped");
    $display("stale head, start, lane wrapped: %0d errors", errors - errors_before);

    errors_before = errors;
    core_reset();
    fill_lane_with_slot_21(1);
    core_reset();
    stale_release_case("release, after a core reset");
    $display("stale head, release, after a core reset: %0d errors", errors - errors_before);

    errors_before = errors;
    for (int offset = 0; offset <= 6; offset++) begin
      core_reset();
      fill_lane_with_slot_21(1);
      core_reset();
      producers_on = 1'b0;
      send_token(21, 2, 0);
      wait_rows();
      stale_start_case("stale head, start, after a core reset", offset);
      producers_on = 1'b1;
      wait_idle(20000);
      wait_cycles(40);
      check_clear("start, after a core reset");
    end
    $display("stale head, start, after a core reset: %0d errors", errors - errors_before);

    directed_on = 1'b0;
    producers_on = 1'b1;
    rows_finished = rows_before;
  endtask

  initial begin
    clear_model();
    for (int i = 0; i < 3; i++) error_count[i] = 0;
    wait_cycles(3);
    @(negedge clk);
    rst = 1'b0;

    // directed words
    rt_queue.push_back({1'b0, routing_word(1, 1'b1, 2, 1'b0, 0, 0)});
    wait_cycles(10);
    if (route_valid || u_rt_ingress.head_valid) fail("word before restart was not dropped");
    request_row(1, 0);
    wait_cycles(4);
    expect_word(1, 3, 1'b1, 3, 1);
    rt_queue.push_back({1'b1, routing_word(1, 1'b1, 3, 1'b1, 3, 1)});
    rt_queue.push_back({1'b0, routing_word(1, 1'b1, 4, 1'b0, 0, 0)});
    request_row(2, 0);
    rt_queue.push_back({1'b0, routing_word(2, 1'b0, 5, 1'b0, 5, 2)});
    request_row(9, 30);
    expect_word(9, 0, 1'b0, 0, 0);
    rt_queue.push_back({1'b0, routing_word(9, 1'b1, 0, 1'b0, 0, 0)});
    request_row(10, 0);
    expect_word(10, 1, 1'b0, 0, 0);
    rt_queue.push_back({1'b0, routing_word(10, 1'b0, 6, 1'b1, 1, 0)});
    rt_queue.push_back({1'b0, routing_word(10, 1'b1, 2, 1'b0, 0, 0)});
    wait_idle(20000);
    wait_cycles(40);
    if (error_count[0] != 2 || error_count[1] != 1 || error_count[2] != 1) begin
      fail($sformatf("error events %0d %0d %0d, expected 2 1 1", error_count[0], error_count[1],
                     error_count[2]));
    end
    if (!rt_ready_fell) fail("rt_ready never fell behind a waiting word");
    if (!slot_empty[2]) fail("slot 2 with an empty word did not free");
    cluster_free[2] = 1'b1;
    check_clear("after directed words");
    if (!status[9]) fail("STATUS.IDLE low after directed words");
    $display("directed words done at cycle %0d", cycle);

    stale_cases();
    $display("stale head cases done at cycle %0d", cycle);

    // workload
    random_on = 1'b1;
    wait (rows_sent == TOKENS_TOTAL);
    wait_idle(200000);
    wait_cycles(40);
    check_clear("after workload");
    if (!status[9]) fail("STATUS.IDLE low after workload");
    $display("scheduling rules checked in %0d cycles, at %0d group starts and %0d releases", rule_checks,
             starts_checked, releases_checked);
    $display("workload: %0d groups, %0d partial, %0d releases, %0d leaving pairs behind, %0d overdue groups",
             groups, partial_groups, releases, left_behind, overdue_groups);
    if (window_start >= 0 && window_end > window_start) begin
      $display("array utilization %0.1f%% over cycles %0d to %0d",
               100.0 * real'(useful) / (real'(ROWS) * real'(window_end - window_start)),
               window_start, window_end);
    end

    // reset in mid-traffic
    random_on = 1'b0;
    rows_sent = 0;
    random_on = 1'b1;
    wait (rows_sent == 30);
    wait_cycles(200);
    @(negedge clk);
    rst = 1'b1;
    random_on = 1'b0;
    @(negedge clk);
    clear_model();
    @(negedge clk);
    check_clear("in reset");
    rst = 1'b0;
    rows_sent = TOKENS_TOTAL - 40;
    rt_queue.push_back({1'b0, routing_word(5, 1'b1, 1, 1'b0, 0, 0)});
    wait_cycles(6);
    request_row(5, 0);
    expect_word(5, 2, 1'b0, 0, 0);
    rt_queue.push_back({1'b1, routing_word(5, 1'b1, 2, 1'b0, 0, 0)});
    wait_idle(20000);
    window_start = 0;
    window_end = 0;
    random_on = 1'b1;
    wait (rows_sent == TOKENS_TOTAL);
    wait_idle(200000);
    wait_cycles(40);
    check_clear("after reset and traffic");

    $display("%s: %0d errors, rows %0d, stress %0d, %0d cycles", errors == 0 ? "PASS" : "FAIL", errors,
             ROWS, STRESS, cycle);
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
