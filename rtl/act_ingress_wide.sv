module act_ingress_wide (
  input  logic        clk,
  input  logic        rst,

  input  logic        act_valid,
  output logic        act_ready,
  input  logic        act_restart,
  input  logic        act_first,
  input  logic [5:0]  act_token,
  input  logic [63:0] act_data,

  input  logic [63:0] slot_empty,
  output logic        row_start,
  output logic [5:0]  row_start_slot,
  output logic        row_done,
  output logic [5:0]  row_done_slot,

  input  logic        freeze_rd,
  input  logic [3:0]   bank_rd_next,
  input  logic [3:0]   bank_rd_en,
  output logic [3:0]   bank_wr_en,
  output logic [7:0]   bank_wr_addr,
  output logic [127:0] bank_wr_data,

  output logic        err_slot_busy,
  output logic        err_cut
);

  // port register and skid buffer
  logic        ready_q;
  logic        discard;
  logic        take;
  logic        keep;
  logic        head_valid;
  logic        head_first;
  logic [5:0]  head_token;
  logic [63:0] head_data;
  logic        skid_valid;
  logic        skid_first;
  logic [5:0]  skid_token;
  logic [63:0] skid_data;
  logic        head_done;
  logic        head_open;
  logic        skid_valid_next;

  // Ready falls at the edge that puts the unit in reset, so the register is gated with the reset.
  assign act_ready = ready_q & ~rst;

  assign take = act_valid & act_ready;
  assign keep = take & (~discard | act_restart);
  assign head_open = ~head_valid | head_done;
  assign skid_valid_next = head_open ? 1'b0 : (skid_valid | keep);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      discard <= 1'b1;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      if (take && act_restart) begin
        discard <= 1'b0;
      end
      if (head_open) begin
        head_valid <= skid_valid | keep;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && skid_valid) begin
      head_first <= skid_first;
      head_token <= skid_token;
      head_data <= skid_data;
    end else if (head_open && keep) begin
      head_first <= act_first;
      head_token <= act_token;
      head_data <= act_data;
    end
    if (!head_open && !skid_valid && keep) begin
      skid_first <= act_first;
      skid_token <= act_token;
      skid_data <= act_data;
    end
  end

  // bank write buffer
  // Two entries, so that the head moves on from registered state alone and never waits on the
  // bank reads, which are registered at the far side of the block. A bank is read in at most
  // two cycles in a row and a word is stored at most every second cycle, except right after a
  // row cut after an even beat, so outside a freeze the buffer fills only for a few cycles there.
  logic [1:0]        write_count;
  logic [1:0][1:0]   write_bank;
  logic [1:0][7:0]   write_addr;
  logic [1:0][127:0] write_data;
  logic              write_fire;
  logic              write_full;
  logic [1:0]        store_bank;
  logic [7:0]        store_addr;
  logic              store_slot;

  // local copy of the read address registers' read flags, loaded from the same inputs, so
  // that a write decision needs no wire from the bank side of the block
  logic [3:0] read_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_copy <= '0;
    end else if (!freeze_rd) begin
      read_copy <= bank_rd_next;
    end
  end

  assign write_full = write_count == 2'd2;
  assign write_fire = (write_count != 2'd0) & ~read_copy[write_bank[0]];

  for (genvar b = 0; b < 4; b++) begin : bank
    assign bank_wr_en[b] = write_fire & (write_bank[0] == 2'(b));
  end

  assign bank_wr_addr = write_addr[0];
  assign bank_wr_data = write_data[0];

  // row framing
  // A slot started last cycle is not yet marked in the slot table, so it counts as busy here.
  logic        row_active;
  logic [5:0]  row_slot;
  logic [4:0]  beat;
  logic        slot_busy;
  logic        cut;
  logic        start;
  logic        extend;
  logic        store;
  logic        held_valid;
  logic [63:0] held_data;

  // only a beat that stores a word waits for a free entry, so an even beat moves on into the
  // held register while the buffer is full
  logic needs_entry;

  assign slot_busy = ~slot_empty[head_token] | (row_start & (row_start_slot == head_token));
  assign needs_entry = row_active & (head_first ? held_valid : beat[0]);
  assign head_done = head_valid & (~write_full | ~needs_entry);
  assign cut = head_done & head_first & row_active;
  assign start = head_done & head_first & ~slot_busy;
  assign extend = head_done & ~head_first & row_active;

  // an odd beat completes its word, and a cut writes a held even beat as the low half
  assign store = (extend & beat[0]) | (cut & held_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      row_slot <= '0;
      beat <= '0;
      held_valid <= 1'b0;
      row_start <= 1'b0;
      row_start_slot <= '0;
      row_done <= 1'b0;
      row_done_slot <= '0;
      err_slot_busy <= 1'b0;
      err_cut <= 1'b0;
      write_count <= 2'd0;
    end else begin
      if (start) begin
        row_active <= 1'b1;
        row_slot <= head_token;
        beat <= 5'd1;
      end else if (head_done && head_first) begin
        row_active <= 1'b0;
      end else if (extend) begin
        row_active <= beat != 5'd31;
        beat <= beat + 5'd1;
      end
      if (start || (extend && !beat[0])) begin
        held_valid <= 1'b1;
      end else if (store || (head_done && head_first)) begin
        held_valid <= 1'b0;
      end
      row_start <= start;
      if (start) begin
        row_start_slot <= head_token;
      end
      row_done <= cut | (extend & (beat == 5'd31));
      if (head_done && row_active) begin
        row_done_slot <= row_slot;
      end
      err_slot_busy <= head_done & head_first & slot_busy;
      err_cut <= cut;
      write_count <= write_count + 2'(store) - 2'(write_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (start || (extend && !beat[0])) begin
      held_data <= head_data;
    end
  end

  // token t, word v: bank t mod 4, address (t div 4) x 16 + v
  assign store_bank = row_slot[1:0];
  assign store_addr = {row_slot[5:2], beat[4:1]};
  assign store_slot = write_count[1] | (write_count[0] & ~write_fire);

  always_ff @(posedge clk) begin
    if (write_fire) begin
      write_bank[0] <= write_bank[1];
      write_addr[0] <= write_addr[1];
      write_data[0] <= write_data[1];
    end
    if (store) begin
      write_bank[store_slot] <= store_bank;
      write_addr[store_slot] <= store_addr;
      write_data[store_slot] <= {head_data, held_data};
    end
  end

  // invariants
  write_waits_for_read: assert property (@(posedge clk) disable iff (rst)
    (bank_wr_en & bank_rd_en) == 4'd0);

  store_into_free_buffer: assert property (@(posedge clk) disable iff (rst)
    !store || !write_full);

  held_beat_is_even: assert property (@(posedge clk) disable iff (rst)
    !(held_valid && row_active) || beat[0]);

endmodule
