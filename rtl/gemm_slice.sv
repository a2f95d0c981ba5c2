module gemm_slice #(
  parameter int ROWS = 5
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         rt_valid,
  output logic         rt_ready,
  input  logic         rt_restart,
  input  logic [15:0]  rt_data,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic         act_restart,
  input  logic         act_first,
  input  logic [5:0]   act_token,
  input  logic [63:0]  act_data,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic         wgt_restart,
  input  logic         wgt_first,
  input  logic [2:0]   wgt_expert,
  input  logic [1:0]   wgt_pass,
  input  logic [63:0]  wgt_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [5:0]   res_token,
  output logic [2:0]   res_expert,
  output logic [1:0]   res_pass,
  output logic [255:0] res_data,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic control_reset;

  reset_sync u_reset_sync_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync(core_reset)
  );

  reset_sync u_reset_sync_control (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .scan_mode(scan_mode),
    .rst_sync(control_reset)
  );

  // distribution, one register for each unit
  logic rst_rt_ingress;
  logic rst_slot_table;
  logic rst_token_queues;
  logic rst_group_arbiter;
  logic rst_act_ingress;
  logic rst_wgt_ingress;
  logic rst_act_gather;
  logic rst_wgt_broadcast;
  logic rst_mac_array;
  logic rst_drain;
  logic rst_res_egress;
  logic rst_freeze_ctrl;
  logic rst_csr_axil;
  logic ctl_rst_csr_axil;

  always_ff @(posedge clk) begin
    rst_rt_ingress <= core_reset;
    rst_slot_table <= core_reset;
    rst_token_queues <= core_reset;
    rst_group_arbiter <= core_reset;
    rst_act_ingress <= core_reset;
    rst_wgt_ingress <= core_reset;
    rst_act_gather <= core_reset;
    rst_wgt_broadcast <= core_reset;
    rst_mac_array <= core_reset;
    rst_drain <= core_reset;
    rst_res_egress <= core_reset;
    rst_freeze_ctrl <= core_reset;
    rst_csr_axil <= core_reset;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_rst_csr_axil <= control_reset;
  end

  // routing words and slots
  logic [63:0]       slot_empty;
  logic [63:0]       slot_routed;
  logic [63:0]       slot_loaded;
  logic              route_valid;
  logic [5:0]        route_slot;
  logic [1:0]        route_pass;
  logic [7:0]        route_experts;
  logic [1:0]        route_pairs;
  logic [2:0]        rt_err_event;
  logic              row_start;
  logic [5:0]        row_start_slot;
  logic              row_done;
  logic [5:0]        row_done_slot;
  logic [ROWS-1:0]   pair_done;
  logic [6*ROWS-1:0] pair_done_slot;

  rt_ingress u_rt_ingress (
    .clk(clk),
    .rst(rst_rt_ingress),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_restart(rt_restart),
    .rt_data(rt_data),
    .slot_empty(slot_empty),
    .slot_routed(slot_routed),
    .route_valid(route_valid),
    .route_slot(route_slot),
    .route_pass(route_pass),
    .route_experts(route_experts),
    .route_pairs(route_pairs),
    .err_event(rt_err_event)
  );

  slot_table #(
    .ROWS(ROWS)
  ) u_slot_table (
    .clk(clk),
    .rst(rst_slot_table),
    .row_start(row_start),
    .row_start_slot(row_start_slot),
    .row_done(row_done),
    .row_done_slot(row_done_slot),
    .route_valid(route_valid),
    .route_slot(route_slot),
    .route_pairs(route_pairs),
    .pair_done(pair_done),
    .pair_done_slot(pair_done_slot),
    .slot_empty(slot_empty),
    .slot_routed(slot_routed),
    .slot_loaded(slot_loaded)
  );

  // queues
  logic [63:0]  lane_pop;
  logic [63:0]  head_valid;
  logic [191:0] head_index;
  logic [127:0] head_pass;

  token_queues u_token_queues (
    .clk(clk),
    .rst(rst_token_queues),
    .route_valid(route_valid),
    .route_slot(route_slot),
    .route_pass(route_pass),
    .route_experts(route_experts),
    .lane_pop(lane_pop),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_pass(head_pass)
  );

  // arbiter
  logic              tile_start;
  logic              tile_start_buf;
  logic [2:0]        tile_start_expert;
  logic [1:0]        tile_start_pass;
  logic              tile_done;
  logic              tile_done_buf;
  logic              tile_abort;
  logic              tile_abort_buf;
  logic [1:0]        buf_free;
  logic              freeze_rd;
  logic              grp_reads_done;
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
  logic [3:0]        age_limit;
  logic              dp_idle;
  logic [9:0]        status;

  group_arbiter #(
    .ROWS(ROWS)
  ) u_group_arbiter (
    .clk(clk),
    .rst(rst_group_arbiter),
    .tile_start(tile_start),
    .tile_start_buf(tile_start_buf),
    .tile_start_expert(tile_start_expert),
    .tile_start_pass(tile_start_pass),
    .tile_done(tile_done),
    .tile_done_buf(tile_done_buf),
    .tile_abort(tile_abort),
    .tile_abort_buf(tile_abort_buf),
    .buf_free(buf_free),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_pass(head_pass),
    .lane_pop(lane_pop),
    .slot_empty(slot_empty),
    .slot_loaded(slot_loaded),
    .pair_done(pair_done),
    .pair_done_slot(pair_done_slot),
    .freeze_rd(freeze_rd),
    .grp_reads_done(grp_reads_done),
    .step_valid(step_valid),
    .step_k(step_k),
    .step_first(step_first),
    .step_last(step_last),
    .step_buf(step_buf),
    .grp_row_valid(grp_row_valid),
    .grp_row_bank(grp_row_bank),
    .grp_row_index(grp_row_index),
    .grp_expert(grp_expert),
    .grp_pass(grp_pass),
    .age_limit(age_limit),
    .dp_idle(dp_idle),
    .status(status)
  );

  // activation rows
  logic [7:0]   bank_rd_en;
  logic [7:0]   bank_rd_pending;
  logic [7:0]   bank_rd_next;
  logic [63:0]  bank_rd_addr;
  logic [511:0] bank_rd_data;
  logic [7:0]   bank_wr_en;
  logic [7:0]   bank_wr_addr;
  logic [63:0]  bank_wr_data;
  logic         act_slot_busy;
  logic         act_cut;

  act_ingress u_act_ingress (
    .clk(clk),
    .rst(rst_act_ingress),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_restart(act_restart),
    .act_first(act_first),
    .act_token(act_token),
    .act_data(act_data),
    .slot_empty(slot_empty),
    .row_start(row_start),
    .row_start_slot(row_start_slot),
    .row_done(row_done),
    .row_done_slot(row_done_slot),
    .freeze_rd(freeze_rd),
    .bank_rd_next(bank_rd_next),
    .bank_rd_en(bank_rd_pending),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .err_slot_busy(act_slot_busy),
    .err_cut(act_cut)
  );

  // weight tiles
  logic [1:0]  wbuf_rd_en;
  logic [7:0]  wbuf_rd_addr;
  logic [63:0] wbuf_rd_data0;
  logic [63:0] wbuf_rd_data1;
  logic [1:0]  wbuf_wr_en;
  logic [7:0]  wbuf_wr_addr;
  logic [63:0] wbuf_wr_data;
  logic        wgt_cut;

  wgt_ingress u_wgt_ingress (
    .clk(clk),
    .rst(rst_wgt_ingress),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_restart(wgt_restart),
    .wgt_first(wgt_first),
    .wgt_expert(wgt_expert),
    .wgt_pass(wgt_pass),
    .wgt_data(wgt_data),
    .buf_free(buf_free),
    .tile_start(tile_start),
    .tile_start_buf(tile_start_buf),
    .tile_start_expert(tile_start_expert),
    .tile_start_pass(tile_start_pass),
    .tile_done(tile_done),
    .tile_done_buf(tile_done_buf),
    .tile_abort(tile_abort),
    .tile_abort_buf(tile_abort_buf),
    .wbuf_wr_en(wbuf_wr_en),
    .wbuf_wr_addr(wbuf_wr_addr),
    .wbuf_wr_data(wbuf_wr_data),
    .err_cut(wgt_cut)
  );

  // memories, reads before writes
  logic [7:0]      act_ce;
  logic [7:0]      act_we;
  logic [7:0][7:0] act_addr;
  logic [1:0]      wgt_ce;
  logic [1:0]      wgt_we;
  logic [1:0][7:0] wgt_addr;

  for (genvar b = 0; b < 8; b++) begin : bank_port
    // a write waits for a cycle with no read registered for its bank, frozen or not, so the
    // freeze request stays off the write enable and address select
    assign act_ce[b] = bank_rd_en[b] | bank_wr_en[b];
    assign act_we[b] = bank_wr_en[b];
    assign act_addr[b] = bank_rd_pending[b] ? bank_rd_addr[8*b +: 8] : bank_wr_addr;
  end

  for (genvar b = 0; b < 2; b++) begin : buffer_port
    assign wgt_ce[b] = wbuf_rd_en[b] | wbuf_wr_en[b];
    assign wgt_we[b] = wbuf_wr_en[b] & ~wbuf_rd_en[b];
    assign wgt_addr[b] = wbuf_rd_en[b] ? wbuf_rd_addr : wbuf_wr_addr;
  end

  sram_256x64 u_act_bank0 (
    .clk(clk),
    .ce(act_ce[0]),
    .we(act_we[0]),
    .addr(act_addr[0]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*0 +: 64])
  );

  sram_256x64 u_act_bank1 (
    .clk(clk),
    .ce(act_ce[1]),
    .we(act_we[1]),
    .addr(act_addr[1]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*1 +: 64])
  );

  sram_256x64 u_act_bank2 (
    .clk(clk),
    .ce(act_ce[2]),
    .we(act_we[2]),
    .addr(act_addr[2]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*2 +: 64])
  );

  sram_256x64 u_act_bank3 (
    .clk(clk),
    .ce(act_ce[3]),
    .we(act_we[3]),
    .addr(act_addr[3]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*3 +: 64])
  );

  sram_256x64 u_wgt_buf0 (
    .clk(clk),
    .ce(wgt_ce[0]),
    .we(wgt_we[0]),
    .addr(wgt_addr[0]),
    .wdata(wbuf_wr_data),
    .rdata(wbuf_rd_data0)
  );

  sram_256x64 u_wgt_buf1 (
    .clk(clk),
    .ce(wgt_ce[1]),
    .we(wgt_we[1]),
    .addr(wgt_addr[1]),
    .wdata(wbuf_wr_data),
    .rdata(wbuf_rd_data1)
  );

  sram_256x64 u_act_bank4 (
    .clk(clk),
    .ce(act_ce[4]),
    .we(act_we[4]),
    .addr(act_addr[4]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*4 +: 64])
  );

  sram_256x64 u_act_bank5 (
    .clk(clk),
    .ce(act_ce[5]),
    .we(act_we[5]),
    .addr(act_addr[5]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*5 +: 64])
  );

  sram_256x64 u_act_bank6 (
    .clk(clk),
    .ce(act_ce[6]),
    .we(act_we[6]),
    .addr(act_addr[6]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*6 +: 64])
  );

  sram_256x64 u_act_bank7 (
    .clk(clk),
    .ce(act_ce[7]),
    .we(act_we[7]),
    .addr(act_addr[7]),
    .wdata(bank_wr_data),
    .rdata(bank_rd_data[64*7 +: 64])
  );

  // freeze
  logic       freeze_act_capture;
  logic       freeze_act_broadcast;
  logic       freeze_wgt_capture;
  logic       freeze_wgt_broadcast;
  logic [7:0] freeze_column;
  logic       tail_operand;
  logic       tail_product;
  logic       drain_pending;
  logic       drain_kept;

  freeze_ctrl u_freeze_ctrl (
    .clk(clk),
    .rst(rst_freeze_ctrl),
    .tail_operand(tail_operand),
    .tail_product(tail_product),
    .drain_pending(drain_pending),
    .drain_kept(drain_kept),
    .freeze_rd(freeze_rd),
    .freeze_act_capture(freeze_act_capture),
    .freeze_act_broadcast(freeze_act_broadcast),
    .freeze_wgt_capture(freeze_wgt_capture),
    .freeze_wgt_broadcast(freeze_wgt_broadcast),
    .freeze_column(freeze_column)
  );

  // operand paths
  logic [8*ROWS-1:0] row_operand;
  logic [63:0]       column_operand;
  logic              column_valid;
  logic              column_first;
  logic              column_last;
  logic              gather_busy;
  logic              broadcast_busy;

  act_gather #(
    .ROWS(ROWS)
  ) u_act_gather (
    .clk(clk),
    .rst(rst_act_gather),
    .scan_en(scan_en),
    .freeze_rd(freeze_rd),
    .freeze_capture(freeze_act_capture),
    .freeze_broadcast(freeze_act_broadcast),
    .step_valid(step_valid),
    .step_k(step_k),
    .step_first(step_first),
    .grp_row_valid(grp_row_valid),
    .grp_row_bank(grp_row_bank),
    .grp_row_index(grp_row_index),
    .bank_rd_en(bank_rd_en),
    .bank_rd_pending(bank_rd_pending),
    .bank_rd_next(bank_rd_next),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .row_operand(row_operand),
    .busy(gather_busy)
  );

  wgt_broadcast u_wgt_broadcast (
    .clk(clk),
    .rst(rst_wgt_broadcast),
    .scan_en(scan_en),
    .freeze_rd(freeze_rd),
    .freeze_capture(freeze_wgt_capture),
    .freeze_broadcast(freeze_wgt_broadcast),
    .step_valid(step_valid),
    .step_k(step_k),
    .step_first(step_first),
    .step_last(step_last),
    .step_buf(step_buf),
    .wbuf_rd_en(wbuf_rd_en),
    .wbuf_rd_addr(wbuf_rd_addr),
    .wbuf_rd_data0(wbuf_rd_data0),
    .wbuf_rd_data1(wbuf_rd_data1),
    .column_operand(column_operand),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .grp_reads_done(grp_reads_done),
    .busy(broadcast_busy)
  );

  // array
  logic [256*ROWS-1:0] sums;
  logic                accumulate_first;
  logic                accumulate_last;
  logic                array_busy;

  mac_array #(
    .ROWS(ROWS)
  ) u_mac_array (
    .clk(clk),
    .rst(rst_mac_array),
    .scan_en(scan_en),
    .freeze_column(freeze_column),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .column_operand(column_operand),
    .row_operand(row_operand),
    .sums(sums),
    .accumulate_first(accumulate_first),
    .accumulate_last(accumulate_last),
    .tail_operand(tail_operand),
    .tail_product(tail_product),
    .busy(array_busy)
  );

  // results
  logic         drain_valid;
  logic         drain_ready;
  logic [255:0] drain_data;
  logic [5:0]   drain_token;
  logic [2:0]   drain_expert;
  logic [1:0]   drain_pass;
  logic         drain_busy;
  logic         egress_busy;
  logic         res_fire;

  drain #(
    .ROWS(ROWS)
  ) u_drain (
    .clk(clk),
    .rst(rst_drain),
    .scan_en(scan_en),
    .sums(sums),
    .accumulate_first(accumulate_first),
    .accumulate_last(accumulate_last),
    .grp_row_valid(grp_row_valid),
    .grp_row_bank(grp_row_bank),
    .grp_row_index(grp_row_index),
    .grp_expert(grp_expert),
    .grp_pass(grp_pass),
    .out_valid(drain_valid),
    .out_ready(drain_ready),
    .out_data(drain_data),
    .out_token(drain_token),
    .out_expert(drain_expert),
    .out_pass(drain_pass),
    .pending(drain_pending),
    .kept(drain_kept),
    .busy(drain_busy)
  );

  res_egress u_res_egress (
    .clk(clk),
    .rst(rst_res_egress),
    .scan_en(scan_en),
    .in_valid(drain_valid),
    .in_ready(drain_ready),
    .in_data(drain_data),
    .in_token(drain_token),
    .in_expert(drain_expert),
    .in_pass(drain_pass),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_token(res_token),
    .res_expert(res_expert),
    .res_pass(res_pass),
    .res_fire(res_fire),
    .busy(egress_busy)
  );

  // idle datapath for STATUS.IDLE
  always_ff @(posedge clk) begin
    if (rst_group_arbiter) begin
      dp_idle <= 1'b1;
    end else begin
      dp_idle <= ~(gather_busy | broadcast_busy | array_busy | drain_busy | egress_busy);
    end
  end

  // control registers
  csr_axil u_csr_axil (
    .ctl_clk(ctl_clk),
    .ctl_rst(ctl_rst_csr_axil),
    .clk(clk),
    .rst(rst_csr_axil),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .err_event({wgt_cut, act_cut, act_slot_busy, rt_err_event}),
    .status(status),
    .res_fire(res_fire),
    .age_limit(age_limit)
  );

  // latency bounds
  // A freeze request registered at one edge closes every gate of the array by the second edge
  // after it, the third after the edge that registered the ready it is computed from.
  array_frozen_in_time: assert property (@(posedge clk) disable iff (rst_freeze_ctrl)
    !$past(freeze_rd) || (!u_act_gather.capture_enable && !u_act_gather.broadcast_enable
      && !u_wgt_broadcast.capture0_enable && !u_wgt_broadcast.capture1_enable
      && !u_wgt_broadcast.broadcast_enable));

  for (genvar c = 0; c < 8; c++) begin : column_bound
    column_frozen_in_time: assert property (@(posedge clk) disable iff (rst_freeze_ctrl)
      !$past(freeze_rd) || (!u_mac_array.column[c].operand_enable
        && !u_mac_array.column[c].product_enable
        && !u_mac_array.column[c].accumulate_enable));
  end

  // freeze against the registered ready
  // After edge k the drain keeps a row past edge k + 1 when rows stand behind its head row or the
  // registered ready holds the head row. With a group's tail near as well, every gate of the array
  // is closed at edge k + 3, and otherwise no freeze register holds the array at that edge.
  ready_to_frozen_array: assert property (@(posedge clk) disable iff (rst_freeze_ctrl)
    $past(rst_freeze_ctrl, 1) || $past(rst_freeze_ctrl, 2)
      || !$past((tail_operand | tail_product | drain_pending)
        & ((|u_drain.row_full[ROWS-1:1]) | (u_drain.row_full[0] & ~drain_ready)), 2)
      || (!u_act_gather.capture_enable && !u_act_gather.broadcast_enable
        && !u_wgt_broadcast.capture0_enable && !u_wgt_broadcast.capture1_enable
        && !u_wgt_broadcast.broadcast_enable));

  for (genvar c = 0; c < 8; c++) begin : column_ready
    ready_to_frozen_column: assert property (@(posedge clk) disable iff (rst_freeze_ctrl)
      $past(rst_freeze_ctrl, 1) || $past(rst_freeze_ctrl, 2)
        || !$past((tail_operand | tail_product | drain_pending)
          & ((|u_drain.row_full[ROWS-1:1]) | (u_drain.row_full[0] & ~drain_ready)), 2)
        || (!u_mac_array.column[c].operand_enable && !u_mac_array.column[c].product_enable
          && !u_mac_array.column[c].accumulate_enable));
  end

  ready_to_thawed_array: assert property (@(posedge clk) disable iff (rst_freeze_ctrl)
    $past(rst_freeze_ctrl, 1) || $past(rst_freeze_ctrl, 2)
      || $past((tail_operand | tail_product | drain_pending)
        & ((|u_drain.row_full[ROWS-1:1]) | (u_drain.row_full[0] & ~drain_ready)), 2)
      || ({freeze_act_capture, freeze_act_broadcast, freeze_wgt_capture, freeze_wgt_broadcast,
        freeze_column} == '0));

  // the ingress copy of the read flags never differs from the read address registers
  read_copy_agrees: assert property (@(posedge clk) disable iff (rst_act_ingress)
    u_act_ingress.read_copy == bank_rd_pending);

  // no read in flight across a frozen capture edge
  read_never_lost: assert property (@(posedge clk) disable iff (rst_freeze_ctrl)
    !$past(bank_rd_en != 8'd0 || wbuf_rd_en != 2'd0) || (!freeze_act_capture && !freeze_wgt_capture));

  // A weight word read at one edge sits in every operand register of its column three edges
  // later, the fourth after its address was registered, unless the array froze or the core
  // was reset in between.
  for (genvar c = 0; c < 8; c++) begin : weight_bound
    for (genvar r = 0; r < ROWS; r++) begin : row
      weight_word_in_time: assert property (@(posedge clk) disable iff (rst_wgt_broadcast)
        !($past(wbuf_rd_en != 2'd0, 4) && !$past(freeze_rd, 3) && !$past(freeze_rd, 2)
          && !$past(rst_wgt_broadcast, 1) && !$past(rst_wgt_broadcast, 2)
          && !$past(rst_wgt_broadcast, 3) && !$past(rst_wgt_broadcast, 4))
          || (u_mac_array.column[c].row[r].u_mac_cell.weight_operand
            == ($past(wbuf_rd_en[1], 4) ? $past(wbuf_rd_data1[8*c +: 8], 3)
              : $past(wbuf_rd_data0[8*c +: 8], 3))));
    end
  end

endmodule
