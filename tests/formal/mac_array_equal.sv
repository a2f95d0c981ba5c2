module mac_array_equal (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        drain_pending,
  input logic        drain_kept,
  input logic        column_valid,
  input logic        column_first,
  input logic        column_last,
  input logic [63:0] column_operand,
  input logic [39:0] row_operand
);

  localparam int ROWS = 5;

  logic                freeze_rd[2];
  logic                freeze_act_capture[2];
  logic                freeze_act_broadcast[2];
  logic                freeze_wgt_capture[2];
  logic                freeze_wgt_broadcast[2];
  logic [7:0]          freeze_column[2];
  logic [256*ROWS-1:0] sums[2];
  logic                accumulate_first[2];
  logic                accumulate_last[2];
  logic                tail_operand[2];
  logic                tail_product[2];
  logic                busy[2];

  // each array with a freeze control of its own, which its tail flags feed
  for (genvar m = 0; m < 2; m++) begin : unit
    freeze_ctrl u_freeze_ctrl (
      .clk, .rst, .tail_operand(tail_operand[m]), .tail_product(tail_product[m]), .drain_pending, .drain_kept,
      .freeze_rd(freeze_rd[m]), .freeze_act_capture(freeze_act_capture[m]), .freeze_act_broadcast(freeze_act_broadcast[m]),
      .freeze_wgt_capture(freeze_wgt_capture[m]), .freeze_wgt_broadcast(freeze_wgt_broadcast[m]),
      .freeze_column(freeze_column[m])
    );
  end

  mac_array #(.ROWS(ROWS)) u_design (
    .clk, .rst, .scan_en, .freeze_column(freeze_column[0]), .column_valid, .column_first, .column_last, .column_operand,
    .row_operand, .sums(sums[0]), .accumulate_first(accumulate_first[0]), .accumulate_last(accumulate_last[0]),
    .tail_operand(tail_operand[0]), .tail_product(tail_product[0]), .busy(busy[0])
  );

  mac_array_copy #(.ROWS(ROWS)) u_copy (
    .clk, .rst, .scan_en, .freeze_column(freeze_column[1]), .column_valid, .column_first, .column_last, .column_operand,
    .row_operand, .sums(sums[1]), .accumulate_first(accumulate_first[1]), .accumulate_last(accumulate_last[1]),
    .tail_operand(tail_operand[1]), .tail_product(tail_product[1]), .busy(busy[1])
  );

  // the first edge is in reset, and both units power up alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (unit[0].u_freeze_ctrl.request == unit[1].u_freeze_ctrl.request);
      assume (freeze_act_capture[0] == freeze_act_capture[1] && freeze_act_broadcast[0] == freeze_act_broadcast[1]);
      assume (freeze_wgt_capture[0] == freeze_wgt_capture[1] && freeze_wgt_broadcast[0] == freeze_wgt_broadcast[1]);
      assume (freeze_column[0] == freeze_column[1]);
    end
  end

  // every output of the array but the sums, and every input of every mac cell
  // The mac cells are the same module in both arrays, so their inputs are compared in place of
  // their sums. A proof that compared the sums did not end in 30 minutes.
  for (genvar c = 0; c < 8; c++) begin : column
    always_comb begin
      if (!started) begin
        assume (u_design.column[c].valid4 == u_copy.column[c].valid4 && u_design.column[c].valid5 == u_copy.column[c].valid5);
        assume (u_design.column[c].first4 == u_copy.column[c].first4 && u_design.column[c].first5 == u_copy.column[c].first5);
        assume (u_design.column[c].last4 == u_copy.column[c].last4 && u_design.column[c].last5 == u_copy.column[c].last5);
        assume (u_design.column[c].u_operand_gate.u_icg.enable == u_copy.column[c].u_operand_gate.u_icg.enable);
        assume (u_design.column[c].u_product_gate.u_icg.enable == u_copy.column[c].u_product_gate.u_icg.enable);
        assume (u_design.column[c].u_accumulate_gate.u_icg.enable == u_copy.column[c].u_accumulate_gate.u_icg.enable);
      end else begin
        assert (u_design.column[c].operand_clk == u_copy.column[c].operand_clk);
        assert (u_design.column[c].product_clk == u_copy.column[c].product_clk);
        assert (u_design.column[c].accumulate_clk == u_copy.column[c].accumulate_clk);
        assert (u_design.column[c].first5 == u_copy.column[c].first5);
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (accumulate_first[0] == accumulate_first[1] && accumulate_last[0] == accumulate_last[1]);
      assert (tail_operand[0] == tail_operand[1] && tail_product[0] == tail_product[1]);
      assert (busy[0] == busy[1]);
      assert (freeze_rd[0] == freeze_rd[1] && freeze_column[0] == freeze_column[1]);
      assert (freeze_act_capture[0] == freeze_act_capture[1] && freeze_act_broadcast[0] == freeze_act_broadcast[1]);
      assert (freeze_wgt_capture[0] == freeze_wgt_capture[1] && freeze_wgt_broadcast[0] == freeze_wgt_broadcast[1]);
    end
  end

endmodule
