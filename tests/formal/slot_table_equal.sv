module slot_table_equal (
  input logic        clk,
  input logic        rst,
  input logic        act_valid,
  input logic        act_restart,
  input logic        act_first,
  input logic [5:0]  act_token,
  input logic [63:0] act_data,
  input logic        freeze_rd,
  input logic [7:0]  bank_rd_next,
  input logic [7:0]  bank_rd_en,
  input logic        route_valid,
  input logic [5:0]  route_slot,
  input logic [1:0]  route_pairs,
  input logic [4:0]  pair_done,
  input logic [29:0] pair_done_slot
);

  logic        act_ready[2];
  logic [63:0] slot_empty[2];
  logic [63:0] slot_routed[2];
  logic [63:0] slot_loaded[2];
  logic        row_start[2];
  logic [5:0]  row_start_slot[2];
  logic        row_done[2];
  logic [5:0]  row_done_slot[2];
  logic [7:0]  bank_wr_en[2];
  logic [7:0]  bank_wr_addr[2];
  logic [63:0] bank_wr_data[2];
  logic        err_slot_busy[2];
  logic        err_cut[2];

  // the design's slot table in unit 0 and the copy's in unit 1, each with its own row framing
  for (genvar m = 0; m < 2; m++) begin : unit
    act_ingress u_act_ingress (
      .clk, .rst, .act_valid, .act_ready(act_ready[m]), .act_restart, .act_first, .act_token, .act_data,
      .slot_empty(slot_empty[m]), .row_start(row_start[m]), .row_start_slot(row_start_slot[m]),
      .row_done(row_done[m]), .row_done_slot(row_done_slot[m]), .freeze_rd, .bank_rd_next, .bank_rd_en,
      .bank_wr_en(bank_wr_en[m]), .bank_wr_addr(bank_wr_addr[m]), .bank_wr_data(bank_wr_data[m]),
      .err_slot_busy(err_slot_busy[m]), .err_cut(err_cut[m])
    );
  end

  slot_table #(.ROWS(5)) u_design (
    .clk, .rst, .row_start(row_start[0]), .row_start_slot(row_start_slot[0]), .row_done(row_done[0]),
    .row_done_slot(row_done_slot[0]), .route_valid, .route_slot, .route_pairs, .pair_done, .pair_done_slot,
    .slot_empty(slot_empty[0]), .slot_routed(slot_routed[0]), .slot_loaded(slot_loaded[0])
  );

  slot_table_copy #(.ROWS(5)) u_copy (
    .clk, .rst, .row_start(row_start[1]), .row_start_slot(row_start_slot[1]), .row_done(row_done[1]),
    .row_done_slot(row_done_slot[1]), .route_valid, .route_slot, .route_pairs, .pair_done, .pair_done_slot,
    .slot_empty(slot_empty[1]), .slot_routed(slot_routed[1]), .slot_loaded(slot_loaded[1])
  );

  // the first edge is in reset, and registers without a reset start anywhere
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // every output that the rest of the slice reads
  // The write address and data registers have no reset and start apart in the two units, so
  // they are compared only in a cycle that writes.
  always_comb begin
    if (started) begin
      assert (act_ready[0] == act_ready[1]);
      assert (slot_empty[0] == slot_empty[1]);
      assert (slot_routed[0] == slot_routed[1]);
      assert (slot_loaded[0] == slot_loaded[1]);
      assert (err_slot_busy[0] == err_slot_busy[1] && err_cut[0] == err_cut[1]);
      assert (bank_wr_en[0] == bank_wr_en[1]);
      assert (bank_wr_en[0] == 8'd0 || (bank_wr_addr[0] == bank_wr_addr[1] && bank_wr_data[0] == bank_wr_data[1]));
    end
  end

endmodule
