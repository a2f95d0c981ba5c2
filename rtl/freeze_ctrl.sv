module freeze_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       tail_operand,
  input  logic       tail_product,
  input  logic       drain_pending,
  input  logic       drain_kept,

  output logic       freeze_rd,
  output logic       freeze_act_capture,
  output logic       freeze_act_broadcast,
  output logic       freeze_wgt_capture,
  output logic       freeze_wgt_broadcast,
  output logic [7:0] freeze_column
);

  // request register
  // The request is raised while a group's last step is in the operand or product registers,
  // or its sums wait for the drain, and the drain will still hold rows after the next edge,
  // which the registered ready decides for the head row. Raised with the last step in the
  // operand registers, it stops the array with the next group's first product still short of
  // the accumulators, two edges on.
  logic request;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= (tail_operand | tail_product | drain_pending) & drain_kept;
    end
  end

  assign freeze_rd = request;

  // replicas, one edge behind the request
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_act_capture <= 1'b0;
      freeze_act_broadcast <= 1'b0;
      freeze_wgt_capture <= 1'b0;
      freeze_wgt_broadcast <= 1'b0;
      freeze_column <= '0;
    end else begin
      freeze_act_capture <= request;
      freeze_act_broadcast <= request;
      freeze_wgt_capture <= request;
      freeze_wgt_broadcast <= request;
      freeze_column <= {8{request}};
    end
  end

endmodule
