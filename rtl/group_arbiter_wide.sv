module group_arbiter_wide #(
  parameter int ROWS = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              tile_start,
  input  logic              tile_start_buf,
  input  logic [2:0]        tile_start_expert,
  input  logic [1:0]        tile_start_pass,
  input  logic              tile_done,
  input  logic              tile_done_buf,
  input  logic              tile_abort,
  input  logic              tile_abort_buf,
  output logic [1:0]        buf_free,

  input  logic [63:0]       head_valid,
  input  logic [191:0]      head_index,
  input  logic [127:0]      head_pass,
  output logic [63:0]       lane_pop,

  input  logic [63:0]       slot_empty,
  input  logic [63:0]       slot_loaded,
  output logic [ROWS-1:0]   pair_done,
  output logic [6*ROWS-1:0] pair_done_slot,

  input  logic              freeze_rd,
  input  logic              grp_reads_done,
  output logic              early_valid,
  output logic [7:0]        early_k,
  output logic              early_first,
  output logic [ROWS-1:0]   early_row_valid,
  output logic [3*ROWS-1:0] early_row_bank,
  output logic [3*ROWS-1:0] early_row_index,
  output logic              step_valid,
  output logic [7:0]        step_k,
  output logic              step_first,
  output logic              step_last,
  output logic              step_buf,
  output logic [ROWS-1:0]   grp_row_valid,
  output logic [3*ROWS-1:0] grp_row_bank,
  output logic [3*ROWS-1:0] grp_row_index,
  output logic [2:0]        grp_expert,
  output logic [1:0]        grp_pass,

  input  logic [3:0]        age_limit,
  input  logic              dp_idle,
  output logic [9:0]        status
);

  localparam int EXPERTS = 8;
  localparam int BANKS = 8;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] RESIDENT = 2'd2;

  // a pop lands in the queues two edges after the group start, and lane state reaches the
  // counts four edges later, so release checks wait this many cycles after a start.
  localparam logic [2:0] SETTLE = 3'd6;

  logic [63:0][2:0] lane_index;
  logic [63:0][1:0] lane_pass;
  logic             early_last;
  logic             early_buf;
  logic [2:0]       early_expert;
  logic [1:0]       early_pass;

  assign lane_index = head_index;
  assign lane_pass = head_pass;

  // weight buffers
  logic [1:0][1:0] buffer_state;
  logic [1:0][2:0] buffer_expert;
  logic [1:0][1:0] buffer_pass;
  logic            older;
  logic [1:0]      resident;
  logic [1:0]      release_tile;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      resident[b] = buffer_state[b] == RESIDENT;
      buf_free[b] = buffer_state[b] == FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state <= '0;
      buffer_expert <= '0;
      buffer_pass <= '0;
      older <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_start && tile_start_buf == 1'(b)) begin
          buffer_state[b] <= LOADING;
          buffer_expert[b] <= tile_start_expert;
          buffer_pass[b] <= tile_start_pass;
        end else if (tile_abort && tile_abort_buf == 1'(b)) begin
          buffer_state[b] <= FREE;
        end else if (tile_done && tile_done_buf == 1'(b)) begin
          buffer_state[b] <= RESIDENT;
        end else if (release_tile[b]) begin
          buffer_state[b] <= FREE;
        end
      end
      if (tile_done) begin
        older <= ~tile_done_buf;
      end
    end
  end

  // lane heads of each buffer's expert
  logic [1:0][BANKS-1:0]      match_next;
  logic [1:0][BANKS-1:0]      eligible_next;
  logic [1:0][BANKS-1:0][2:0] index_next;
  logic [1:0][BANKS-1:0]      match_q;
  logic [1:0][BANKS-1:0]      eligible_q;
  logic [1:0][BANKS-1:0][2:0] index_q;

  // whether each lane head's row is complete, registered so that the slot lookup and the
  // expert select fall in separate cycles. The flag is set only for a head that is valid and
  // not being popped, so it names the same entry in the next cycle. An empty lane's head is
  // the stale entry that the next push overwrites, and a popped lane's head moves on. A pushed
  // or popped lane so counts no head for one cycle, which after a pop the settle time covers.
  logic [63:0] head_loaded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loaded_q <= '0;
    end else begin
      for (int e = 0; e < EXPERTS; e++) begin
        for (int j = 0; j < BANKS; j++) begin
          head_loaded_q[{3'(e), 3'(j)}] <= head_valid[{3'(e), 3'(j)}] & ~lane_pop[{3'(e), 3'(j)}]
            & slot_loaded[{lane_index[{3'(e), 3'(j)}], 3'(j)}];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        match_next[b][j] = head_valid[{buffer_expert[b], 3'(j)}]
          & (lane_pass[{buffer_expert[b], 3'(j)}] == buffer_pass[b]);
        eligible_next[b][j] = match_next[b][j]
          & head_loaded_q[{buffer_expert[b], 3'(j)}];
        index_next[b][j] = eligible_next[b][j] ? lane_index[{buffer_expert[b], 3'(j)}] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_q <= '0;
      eligible_q <= '0;
      index_q <= '0;
    end else begin
      match_q <= match_next;
      eligible_q <= eligible_next;
      index_q <= index_next;
    end
  end

  // rotation to the bank after the last one taken
  logic [2:0]                 next_bank;
  logic [1:0][BANKS-1:0]      rotated_next;
  logic [1:0][BANKS-1:0][2:0] rotated_index_next;
  logic [1:0][BANKS-1:0]      rotated_q;
  logic [1:0][BANKS-1:0][2:0] rotated_index_q;
  logic [1:0]                 match_seen_q;
  logic [2:0]                 base_q;

  always_comb begin
    next_bank = 3'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (early_row_valid[r]) begin
        next_bank = early_row_bank[3*r +: 3] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BANKS; i++) begin
        rotated_next[b][i] = eligible_q[b][3'(i) + next_bank];
        rotated_index_next[b][i] = index_q[b][3'(i) + next_bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_q <= '0;
      rotated_index_q <= '0;
      match_seen_q <= '0;
      base_q <= 3'd0;
    end else begin
      rotated_q <= rotated_next;
      rotated_index_q <= rotated_index_next;
      for (int b = 0; b < 2; b++) begin
        match_seen_q[b] <= |match_q[b];
      end
      base_q <= next_bank;
    end
  end

  // counts and token pick
  logic [1:0][BANKS-1:0][3:0] rank;
  logic [1:0][3:0]            count_next;
  logic [1:0][ROWS-1:0]       pick_valid_next;
  logic [1:0][ROWS-1:0][2:0]  pick_bank_next;
  logic [1:0][ROWS-1:0][2:0]  pick_index_next;
  logic [1:0][3:0]            count_q;
  logic [1:0]                 full_q;
  logic [1:0]                 any_match_q;
  logic [1:0][ROWS-1:0]       pick_valid_q;
  logic [1:0][ROWS-1:0][2:0]  pick_bank_q;
  logic [1:0][ROWS-1:0][2:0]  pick_index_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      count_next[b] = 4'd0;
      for (int i = 0; i < BANKS; i++) begin
        rank[b][i] = count_next[b];
        count_next[b] = count_next[b] + {3'd0, rotated_q[b][i]};
      end

      pick_valid_next[b] = '0;
      pick_bank_next[b] = '0;
      pick_index_next[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        for (int i = 0; i < BANKS; i++) begin
          if (rotated_q[b][i] && rank[b][i] == 4'(r)) begin
            pick_valid_next[b][r] = 1'b1;
            pick_bank_next[b][r] = 3'(i) + base_q;
            pick_index_next[b][r] = rotated_index_q[b][i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      full_q <= '0;
      any_match_q <= '0;
      pick_valid_q <= '0;
      pick_bank_q <= '0;
      pick_index_q <= '0;
    end else begin
      count_q <= count_next;
      for (int b = 0; b < 2; b++) begin
        full_q[b] <= count_next[b] >= 4'(ROWS);
      end
      any_match_q <= match_seen_q;
      pick_valid_q <= pick_valid_next;
      pick_bank_q <= pick_bank_next;
      pick_index_q <= pick_index_next;
    end
  end

  // wait counts
  logic [EXPERTS-1:0][3:0] wait_count;
  logic [EXPERTS-1:0]      overdue;
  logic [3:0]              limit;

  assign limit = (age_limit == 4'd0) ? 4'd1 : age_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      overdue <= '0;
    end else begin
      for (int e = 0; e < EXPERTS; e++) begin
        overdue[e] <= wait_count[e] >= limit;
      end
    end
  end

  // groups in flight, oldest first
  logic [1:0]                 flight_valid;
  logic [1:0]                 flight_buffer;
  logic [1:0][ROWS-1:0]       flight_rows;
  logic [1:0][ROWS-1:0][5:0]  flight_slots;
  logic [1:0]                 reading;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reading[b] = (flight_valid[0] & (flight_buffer[0] == 1'(b)))
        | (flight_valid[1] & (flight_buffer[1] == 1'(b)));
    end
  end

  // choice at a group boundary
  logic [1:0] buffer_overdue;
  logic [1:0] candidate;
  logic [1:0] urgent;
  logic [1:0] pool;
  logic       chosen;
  logic       boundary;
  logic       start;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_overdue[b] = overdue[buffer_expert[b]];
      candidate[b] = resident[b] & (count_q[b] != 4'd0);
      urgent[b] = candidate[b] & buffer_overdue[b];
    end
    pool = (urgent != 2'b00) ? urgent : candidate;
    if (pool == 2'b11) begin
      chosen = (count_q[0] == count_q[1]) ? older : (count_q[1] > count_q[0]);
    end else begin
      chosen = pool[1];
    end
  end

  assign boundary = ~early_valid | early_last;
  assign start = boundary & ~freeze_rd & (candidate != 2'b00);

  // release rules
  // no tile is released in a cycle that starts a group, and the choice never falls on a tile
  // that the rules would release, because both read the same registered counts.
  logic [2:0] settle;
  logic       quiet;
  logic [1:0] stronger;
  logic [1:0] short;
  logic [1:0] yield_tile;

  assign quiet = (settle == 3'd0) & ~start;

  // the second rule lets a tile go when the other one has at least as many eligible heads;
  // where both qualify with equal counts, only the older one goes, so one tile always stays
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stronger[b] = resident[1-b] & (count_q[1-b] != 4'd0) & (count_q[1-b] >= count_q[b]);
      short[b] = ~full_q[b] & stronger[b] & ~buffer_overdue[b] & ~reading[b];
    end
    yield_tile = short;
    if (short == 2'b11) begin
      yield_tile = older ? 2'b10 : 2'b01;
    end
    for (int b = 0; b < 2; b++) begin
      release_tile[b] = quiet & resident[b] & ~reading[b] & (~any_match_q[b] | yield_tile[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 3'd0;
    end else if (start) begin
      settle <= SETTLE;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  logic [EXPERTS-1:0] left_behind;

  always_comb begin
    left_behind = '0;
    for (int b = 0; b < 2; b++) begin
      if (release_tile[b] && count_q[b] != 4'd0) begin
        left_behind[buffer_expert[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else begin
      for (int e = 0; e < EXPERTS; e++) begin
        if (start && buffer_expert[chosen] == 3'(e)) begin
          wait_count[e] <= 4'd0;
        end else if (left_behind[e] && wait_count[e] != 4'hf) begin
          wait_count[e] <= wait_count[e] + 4'd1;
        end
      end
    end
  end

  // early step register and group fields
  // It runs two edges ahead of the step, so that a shared bank's two reads of a group's first
  // words fall before its first capture. A tile that becomes resident in those two cycles
  // waits for the next boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
      early_k <= 8'd0;
      early_first <= 1'b0;
      early_last <= 1'b0;
      early_buf <= 1'b0;
      early_row_valid <= '0;
      early_row_bank <= '0;
      early_row_index <= '0;
      early_expert <= 3'd0;
      early_pass <= 2'd0;
    end else if (!freeze_rd) begin
      if (start) begin
        early_valid <= 1'b1;
        early_k <= 8'd0;
        early_first <= 1'b1;
        early_last <= 1'b0;
        early_buf <= chosen;
        early_row_valid <= pick_valid_q[chosen];
        early_row_bank <= pick_bank_q[chosen];
        early_row_index <= pick_index_q[chosen];
        early_expert <= buffer_expert[chosen];
        early_pass <= buffer_pass[chosen];
      end else if (early_valid) begin
        early_valid <= ~early_last;
        early_k <= early_k + 8'd1;
        early_first <= 1'b0;
        early_last <= early_k == 8'd254;
      end
    end
  end

  // step delay, held by the freeze request like the early register
  logic              delay_valid;
  logic [7:0]        delay_k;
  logic              delay_first;
  logic              delay_last;
  logic              delay_buf;
  logic [ROWS-1:0]   delay_row_valid;
  logic [3*ROWS-1:0] delay_row_bank;
  logic [3*ROWS-1:0] delay_row_index;
  logic [2:0]        delay_expert;
  logic [1:0]        delay_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      delay_k <= 8'd0;
      delay_first <= 1'b0;
      delay_last <= 1'b0;
      delay_buf <= 1'b0;
      delay_row_valid <= '0;
      delay_row_bank <= '0;
      delay_row_index <= '0;
      delay_expert <= 3'd0;
      delay_pass <= 2'd0;
      step_valid <= 1'b0;
      step_k <= 8'd0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_buf <= 1'b0;
      grp_row_valid <= '0;
      grp_row_bank <= '0;
      grp_row_index <= '0;
      grp_expert <= 3'd0;
      grp_pass <= 2'd0;
    end else if (!freeze_rd) begin
      delay_valid <= early_valid;
      delay_k <= early_k;
      delay_first <= early_first;
      delay_last <= early_last;
      delay_buf <= early_buf;
      delay_row_valid <= early_row_valid;
      delay_row_bank <= early_row_bank;
      delay_row_index <= early_row_index;
      delay_expert <= early_expert;
      delay_pass <= early_pass;
      step_valid <= delay_valid;
      step_k <= delay_k;
      step_first <= delay_first;
      step_last <= delay_last;
      step_buf <= delay_buf;
      grp_row_valid <= delay_row_valid;
      grp_row_bank <= delay_row_bank;
      grp_row_index <= delay_row_index;
      grp_expert <= delay_expert;
      grp_pass <= delay_pass;
    end
  end

  // lane pops, from the group fields one edge after the start
  logic pop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_pending <= 1'b0;
      lane_pop <= '0;
    end else begin
      pop_pending <= start;
      lane_pop <= '0;
      if (pop_pending) begin
        for (int r = 0; r < ROWS; r++) begin
          if (early_row_valid[r]) begin
            lane_pop[{early_expert, early_row_bank[3*r +: 3]}] <= 1'b1;
          end
        end
      end
    end
  end

  // in-flight groups, retired by grp_reads_done
  logic [1:0]                valid_next;
  logic [1:0]                buffer_next;
  logic [1:0][ROWS-1:0]      rows_next;
  logic [1:0][ROWS-1:0][5:0] slots_next;
  logic [ROWS-1:0][5:0]      start_slots;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      start_slots[r] = {pick_index_q[chosen][r], pick_bank_q[chosen][r]};
    end

    valid_next = flight_valid;
    buffer_next = flight_buffer;
    rows_next = flight_rows;
    slots_next = flight_slots;
    if (grp_reads_done) begin
      valid_next = {1'b0, flight_valid[1]};
      buffer_next[0] = flight_buffer[1];
      rows_next[0] = flight_rows[1];
      slots_next[0] = flight_slots[1];
    end
    if (start) begin
      if (valid_next[0]) begin
        valid_next[1] = 1'b1;
        buffer_next[1] = chosen;
        rows_next[1] = pick_valid_q[chosen];
        slots_next[1] = start_slots;
      end else begin
        valid_next[0] = 1'b1;
        buffer_next[0] = chosen;
        rows_next[0] = pick_valid_q[chosen];
        slots_next[0] = start_slots;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_buffer <= '0;
      flight_rows <= '0;
      flight_slots <= '0;
      pair_done <= '0;
      pair_done_slot <= '0;
    end else begin
      flight_valid <= valid_next;
      flight_buffer <= buffer_next;
      flight_rows <= rows_next;
      flight_slots <= slots_next;
      pair_done <= grp_reads_done ? flight_rows[0] : '0;
      if (grp_reads_done) begin
        pair_done_slot <= flight_slots[0];
      end
    end
  end

  // status
  logic [3:0] pass_busy;
  logic       queued;
  logic       idle;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pass_busy[p] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        pass_busy[p] = pass_busy[p] | ((buffer_state[b] != FREE) & (buffer_pass[b] == 2'(p)));
      end
    end
  end

  assign queued = |head_valid;
  assign idle = (&slot_empty) & ~queued & ~early_valid & ~delay_valid & ~step_valid
    & (flight_valid == 2'b00) & dp_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= {idle, queued, buffer_state[1], buffer_state[0], pass_busy};
    end
  end

  // invariants, off until the reset is known
  tile_start_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tile_start || buf_free[tile_start_buf]);

  tile_done_loading: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tile_done || (buffer_state[tile_done_buf] == LOADING));

  tile_abort_loading: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tile_abort || (buffer_state[tile_abort_buf] == LOADING));

  released_not_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (release_tile & reading) == 2'b00);

  start_not_released: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !start || (resident[chosen] && release_tile == 2'b00));

  flight_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(start && flight_valid == 2'b11) || grp_reads_done);

  flight_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !grp_reads_done || flight_valid[0]);

  // heads whose rows are complete in the cycle that eligibility is taken
  logic [1:0][BANKS-1:0] loaded_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        loaded_next[b][j] = match_next[b][j]
          & slot_loaded[{lane_index[{buffer_expert[b], 3'(j)}], 3'(j)}];
      end
    end
  end

  counted_loaded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (eligible_next & ~loaded_next) == '0);

  for (genvar b = 0; b < 2; b++) begin : buffer
    count_loaded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      count_q[b] <= 4'($countones($past(loaded_next[b], 3))));
  end

  for (genvar r = 0; r < ROWS; r++) begin : row
    logic [5:0] lane;
    logic [5:0] slot;
    logic [5:0] group_slot;

    assign group_slot = {early_row_index[3*r +: 3], early_row_bank[3*r +: 3]};

    group_loaded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(early_valid && early_first && early_row_valid[r]) || slot_loaded[group_slot]);

    assign lane = {buffer_expert[chosen], pick_bank_q[chosen][r]};
    assign slot = {pick_index_q[chosen][r], pick_bank_q[chosen][r]};

    row_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(start && pick_valid_q[chosen][r]) || (head_valid[lane] && !lane_pop[lane]
        && lane_pass[lane] == buffer_pass[chosen] && lane_index[lane] == pick_index_q[chosen][r]
        && slot_loaded[slot]));
  end

endmodule
