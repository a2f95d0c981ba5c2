module slot_start_proof (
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

  logic        act_ready;
  logic [63:0] slot_empty;
  logic [63:0] slot_routed;
  logic [63:0] slot_loaded;
  logic        row_start;
  logic [5:0]  row_start_slot;
  logic        row_done;
  logic [5:0]  row_done_slot;
  logic [7:0]  bank_wr_en;
  logic [7:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic        err_slot_busy;
  logic        err_cut;

  // one reset for both units, as their two distribution registers load the same core reset
  act_ingress u_act_ingress (.*);

  slot_table #(
    .ROWS(5)
  ) u_slot_table (.*);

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

  // A row starts only in an empty slot, so its complete flag is low and no row of the same
  // slot ends in that cycle. The branch that the mutant drops would then keep the flag as it is.
  always_comb begin
    if (started && row_start) begin
      assert (slot_empty[row_start_slot]);
      assert (!slot_loaded[row_start_slot]);
      assert (!(row_done && row_done_slot == row_start_slot));
    end
  end

endmodule
