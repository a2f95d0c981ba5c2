module act_gather_wide #(
  parameter int ROWS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              freeze_rd,
  input  logic              freeze_capture,
  input  logic              freeze_broadcast,

  input  logic              early_valid,
  input  logic [7:0]        early_k,
  input  logic              early_first,
  input  logic [ROWS-1:0]   early_row_valid,
  input  logic [3*ROWS-1:0] early_row_lane,
  input  logic [3*ROWS-1:0] early_row_index,

  input  logic              step_valid,
  input  logic [7:0]        step_k,

  output logic [3:0]        bank_rd_en,
  output logic [3:0]        bank_rd_pending,
  output logic [3:0]        bank_rd_next,
  output logic [4*8-1:0]    bank_rd_addr,
  input  logic [4*128-1:0]  bank_rd_data,

  output logic [8*ROWS-1:0] row_operand,
  output logic              busy
);

  localparam int BANKS = 4;

  // read address registers, two edges ahead of the step
  // Rows on lanes 0 to 3 read at the early step with k mod 16 = 0 (phase A), rows on lanes 4
  // to 7 at the next (phase B), so the two rows of a shared bank never read in one cycle.
  logic                  phase_a;
  logic                  phase_b;
  logic [ROWS-1:0]       row_read_next;
  logic [ROWS-1:0]       row_fetch_next;
  logic [BANKS-1:0]      read_next;
  logic [BANKS-1:0][3:0] index_next;
  logic [BANKS-1:0]      read_q;
  logic [BANKS-1:0][7:0] addr_q;
  logic [ROWS-1:0]       row_fetch_q;

  assign phase_a = early_valid & (early_k[3:0] == 4'd0);
  assign phase_b = early_valid & (early_k[3:0] == 4'd1);

  // a row outside the group takes the zero word at phase A
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_read_next[r] = early_row_valid[r]
        & (early_row_lane[3*r + 2] ? phase_b : phase_a);
      row_fetch_next[r] = early_row_valid[r] ? row_read_next[r] : phase_a;
    end
    for (int b = 0; b < BANKS; b++) begin
      read_next[b] = 1'b0;
      index_next[b] = 4'd0;
      for (int r = 0; r < ROWS; r++) begin
        if (row_read_next[r] && early_row_lane[3*r +: 2] == 2'(b)) begin
          read_next[b] = 1'b1;
          index_next[b] = {early_row_index[3*r +: 3], early_row_lane[3*r + 2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      row_fetch_q <= '0;
    end else if (!freeze_rd) begin
      read_q <= read_next;
      row_fetch_q <= row_fetch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze_rd) begin
      for (int b = 0; b < BANKS; b++) begin
        addr_q[b] <= {index_next[b], early_k[7:4]};
      end
    end
  end

  // The request register also drops the enables, so no read lands in a cycle that the
  // capture stage will not take.
  assign bank_rd_en = read_q & ~{BANKS{freeze_rd}};
  assign bank_rd_pending = read_q;
  assign bank_rd_next = read_next;
  assign bank_rd_addr = addr_q;

  // gather select, one-hot bank of each row, constant through a group
  // It is loaded at the edge before a group's first step, thirteen edges after the previous
  // group's last fetch, so the change never meets a fetch in use.
  logic [ROWS-1:0][BANKS-1:0] select;

  always_ff @(posedge clk) begin
    if (early_valid && early_first && !freeze_rd) begin
      for (int r = 0; r < ROWS; r++) begin
        select[r] <= BANKS'(early_row_valid[r]) << early_row_lane[3*r +: 2];
      end
    end
  end

  // fetch enables, one edge after each read
  // They stop with the capture stage, not with the request, since a read issued at the edge
  // where the request rises still delivers its word.
  logic [ROWS-1:0] row_fire;
  logic [ROWS-1:0] fetch_pending;
  logic [ROWS-1:0] fetch_enable;

  assign row_fire = row_fetch_q & ~{ROWS{freeze_rd}};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= row_fire;
    end
  end

  assign fetch_enable = fetch_pending & ~{ROWS{freeze_capture}};

  // step pipeline, edges 0 to 2
  logic       valid0;
  logic       load0;
  logic       half0;
  logic [2:0] byte0;
  logic       valid1;
  logic       load1;
  logic       half1;
  logic [2:0] byte1;
  logic       valid2;
  logic [2:0] byte2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      load0 <= 1'b0;
      half0 <= 1'b0;
      byte0 <= '0;
      valid1 <= 1'b0;
      load1 <= 1'b0;
      half1 <= 1'b0;
      byte1 <= '0;
    end else if (!freeze_rd) begin
      valid0 <= step_valid;
      load0 <= step_valid & (step_k[2:0] == 3'd0);
      half0 <= step_k[3];
      byte0 <= step_k[2:0];
      valid1 <= valid0;
      load1 <= load0;
      half1 <= half0;
      byte1 <= byte0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      byte2 <= '0;
    end else if (!freeze_capture) begin
      valid2 <= valid1;
      byte2 <= byte1;
    end
  end

  // gather crossbar into the fetch registers
  logic [BANKS-1:0][127:0] bank_word;
  logic [ROWS-1:0][127:0]  gathered;
  logic                    capture_enable;
  logic                    broadcast_enable;

  assign bank_word = bank_rd_data;
  assign capture_enable = load1 & ~freeze_capture;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      gathered[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        gathered[r] = gathered[r] | (bank_word[b] & {128{select[r][b]}});
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : row
    logic         fetch_clk;
    logic         capture_clk;
    logic         broadcast_clk;
    logic [127:0] fetch;
    logic [63:0]  word;
    logic [7:0]   operand;

    clock_gate u_fetch_gate (
      .clk(clk),
      .en(fetch_enable[r]),
      .test_en(scan_en),
      .gclk(fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      fetch <= gathered[r];
    end

    // half select into the row register, edge 2
    clock_gate u_capture_gate (
      .clk(clk),
      .en(capture_enable),
      .test_en(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= half1 ? fetch[127:64] : fetch[63:0];
    end

    // byte select into the row broadcast register, edge 3
    clock_gate u_broadcast_gate (
      .clk(clk),
      .en(broadcast_enable),
      .test_en(scan_en),
      .gclk(broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      operand <= word[8*byte2 +: 8];
    end

    assign row_operand[8*r +: 8] = operand;
  end

  assign broadcast_enable = valid2 & ~freeze_broadcast;

  assign busy = valid0 | valid1 | valid2 | (|fetch_pending);

  // invariants
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [ROWS-1:0] readers;

    for (genvar r = 0; r < ROWS; r++) begin : row
      assign readers[r] = row_read_next[r] & (early_row_lane[3*r +: 2] == 2'(b));
    end

    one_read_per_bank: assert property (@(posedge clk) disable iff (rst)
      $onehot0(readers));
  end

endmodule
