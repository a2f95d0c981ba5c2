module drain #(
  parameter int ROWS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [256*ROWS-1:0] sums,
  input  logic                accumulate_first,
  input  logic                accumulate_last,

  input  logic [ROWS-1:0]     grp_row_valid,
  input  logic [3*ROWS-1:0]   grp_row_bank,
  input  logic [3*ROWS-1:0]   grp_row_index,
  input  logic [2:0]          grp_expert,
  input  logic [1:0]          grp_pass,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [255:0]        out_data,
  output logic [5:0]          out_token,
  output logic [2:0]          out_expert,
  output logic [1:0]          out_pass,

  output logic                pending,
  output logic                kept,
  output logic                busy
);

  // tags of the group in the accumulators
  // The group fields stay put for 256 steps, far longer than a first step takes to reach the
  // accumulators, so they are taken straight from the arbiter when that step lands.
  logic [ROWS-1:0]      tag_valid;
  logic [ROWS-1:0][5:0] tag_token;
  logic [2:0]           tag_expert;
  logic [1:0]           tag_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_token <= '0;
      tag_expert <= '0;
      tag_pass <= '0;
    end else if (accumulate_first) begin
      tag_valid <= grp_row_valid;
      for (int r = 0; r < ROWS; r++) begin
        tag_token[r] <= {grp_row_index[3*r +: 3], grp_row_bank[3*r +: 3]};
      end
      tag_expert <= grp_expert;
      tag_pass <= grp_pass;
    end
  end

  // handover
  // The copy is taken on the edge after the last step accumulates. The freeze keeps the next
  // group's first product out of the accumulators until the rows are empty.
  logic                 copy;
  logic                 shift;
  logic [ROWS-1:0]      row_full;
  logic [ROWS-1:0][5:0] row_token;
  logic                 occupied;

  assign occupied = |row_full;
  assign copy = pending & ~occupied;
  assign out_valid = row_full[0];
  assign shift = occupied & (~row_full[0] | out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      row_full <= '0;
      row_token <= '0;
      out_expert <= '0;
      out_pass <= '0;
    end else begin
      pending <= accumulate_last | (pending & ~copy);
      if (copy) begin
        row_full <= tag_valid;
        row_token <= tag_token;
        out_expert <= tag_expert;
        out_pass <= tag_pass;
      end else if (shift) begin
        row_full <= row_full >> 1;
        row_token <= row_token >> 6;
      end
    end
  end

  assign out_token = row_token[0];

  // rows still held after the next edge, a copy left out
  // The head row stays only while the registered ready is low, so the freeze request follows
  // that ready in one stage.
  assign kept = (|row_full[ROWS-1:1]) | (row_full[0] & ~out_ready);

  // result rows, one beat each from row 0
  logic                   row_clk;
  logic [ROWS-1:0][255:0] row_data;

  clock_gate u_row_gate (
    .clk(clk),
    .en(copy | shift),
    .test_en(scan_en),
    .gclk(row_clk)
  );

  for (genvar r = 0; r < ROWS; r++) begin : row
    if (r == ROWS - 1) begin : top
      always_ff @(posedge row_clk) begin
        row_data[r] <= sums[256*r +: 256];
      end
    end else begin : lower
      always_ff @(posedge row_clk) begin
        row_data[r] <= copy ? sums[256*r +: 256] : row_data[r+1];
      end
    end
  end

  assign out_data = row_data[0];

  assign busy = pending | occupied;

  // invariants
  no_overwrite: assert property (@(posedge clk) disable iff (rst)
    !accumulate_first || !pending || copy);

  one_group_pending: assert property (@(posedge clk) disable iff (rst)
    !accumulate_last || !pending);

endmodule
