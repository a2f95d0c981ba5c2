// figures that differ between configurations, set by a design file's bench defines
`ifndef ROW_TO_RESULT
`define ROW_TO_RESULT 272
`endif
`ifndef OVERDUE_MARGIN
`define OVERDUE_MARGIN 11
`endif
`ifndef ACT_READY_LOW_MAX
`define ACT_READY_LOW_MAX 1
`endif

module gemm_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 5;
  localparam int SLOTS = 64;
  localparam int EXPERTS = 8;
  localparam int PASSES = 4;
  localparam int ROW_BEATS = 32;
  localparam int TILE_BEATS = 256;
  localparam int DEPTH = 256;

  localparam int RT = 0;
  localparam int ACT = 1;
  localparam int WGT = 2;

  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_LOADING = 1;
  localparam int SLOT_LOADED = 2;

  localparam int ROW_IDLE = 0;
  localparam int ROW_STORE = 1;
  localparam int ROW_DROP = 2;

  localparam int F_RT_ROUTED = 0;
  localparam int F_RT_DUPLICATE = 1;
  localparam int F_RT_EMPTY = 2;
  localparam int F_ACT_SLOT_BUSY = 3;
  localparam int F_ACT_CUT = 4;
  localparam int F_WGT_CUT = 5;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_ERR = 12'h008;
  localparam logic [11:0] A_IRQ_EN = 12'h00c;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_RESULTS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5347_4d31;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0008;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0200;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int AXI_TIMEOUT = 4000;

  // interface timing, from the specification
  localparam int ROW_TO_RESULT = `ROW_TO_RESULT;
  localparam int ACT_READY_LOW_MAX = `ACT_READY_LOW_MAX;
  localparam int FLAG_EARLY = 2;
  localparam int FLAG_LATE = 9;
  localparam int OVERDUE_MARGIN = `OVERDUE_MARGIN;

  localparam int R_ROW = 0;
  localparam int R_TILE = 1;
  localparam int R_RESULT = 2;
  localparam int R_CTL_WRITE = 3;
  localparam int R_CTL_READ = 4;
  localparam int R_BOTH = 5;

  // ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;

  logic rt_valid = 1'b0;
  logic rt_ready;
  logic rt_restart = 1'b0;
  logic [15:0] rt_data = '0;

  logic act_valid = 1'b0;
  logic act_ready;
  logic act_restart = 1'b0;
  logic act_first = 1'b0;
  logic [5:0] act_token = '0;
  logic [63:0] act_data = '0;

  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic wgt_restart = 1'b0;
  logic wgt_first = 1'b0;
  logic [2:0] wgt_expert = '0;
  logic [1:0] wgt_pass = '0;
  logic [63:0] wgt_data = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [5:0] res_token;
  logic [2:0] res_expert;
  logic [1:0] res_pass;
  logic [255:0] res_data;

  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gemm_slice dut (.*);

  // The bench's functions set these, and the loop copies them onto the ports from module code,
  // because a port written from inside a class method did not wake the logic that reads it.
  logic next_rt_valid = 1'b0;
  logic next_rt_restart = 1'b0;
  logic [15:0] next_rt_data = '0;
  logic next_act_valid = 1'b0;
  logic next_act_restart = 1'b0;
  logic next_act_first = 1'b0;
  logic [5:0] next_act_token = '0;
  logic [63:0] next_act_data = '0;
  logic next_wgt_valid = 1'b0;
  logic next_wgt_restart = 1'b0;
  logic next_wgt_first = 1'b0;
  logic [2:0] next_wgt_expert = '0;
  logic [1:0] next_wgt_pass = '0;
  logic [63:0] next_wgt_data = '0;
  logic next_res_ready = 1'b0;
  logic next_rst_n = 1'b0;
  logic next_ctl_rst_n = 1'b0;
  bit axi_drop = 1'b0;
  bit axi_probe = 1'b0;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.889;
  int period_ps = 889;
  int quarter_ps = 222;
  int guard_ps = 100;
  int ctl_offset_ps = 30;
  bit random_start = 1'b0;
  bit alone_start = 1'b0;
  longint max_cycles = 150000;
  int tokens_arg = 0;
  bit clocks_on = 1'b0;
  bit test_go = 1'b0;
  bit verbose = 1'b0;
  string start_kind = "zero";
  logic [106:0] start_sign;

  // reset models: three synchronizer flops and the distribution register, as specified
  longint core_cycle = 0;
  bit core_sync[3] = '{1'b1, 1'b1, 1'b1};
  bit core_dist = 1'b1;
  bit core_seen_reset = 1'b0;
  int core_entries = 0;
  longint core_in_edge = 0;

  longint ctl_cycle = 0;
  bit ctl_sync[3] = '{1'b1, 1'b1, 1'b1};
  bit ctl_dist = 1'b1;
  bit ctl_seen_reset = 1'b0;
  int ctl_entries = 0;
  longint ctl_in_edge = 0;
  longint ctl_in_core = 0;
  longint ctl_out_core = 0;

  // reset pins
  bit core_rst_req = 1'b0;
  int core_rst_len = 2;
  int core_rst_left = 0;
  bit ctl_rst_req = 1'b0;
  int ctl_rst_len = 4;
  int ctl_rst_left = 0;
  bit stale_fill = 1'b0;
  bit ctl_probe_armed = 1'b0;
  bit ctl_probe_live = 1'b0;
  bit ctl_access_kept = 1'b0;
  bit ctl_drop_due = 1'b0;
  bit saved_prod_run = 1'b0;
  bit saved_tiles_run = 1'b0;
  bit prod_resume = 1'b0;

  // reference model of the slice, built from the transfers at the ports
  int chk_slot_state[SLOTS];
  bit chk_slot_routed[SLOTS];
  bit chk_slot_undefined[SLOTS];
  int chk_slot_pairs[SLOTS];
  int chk_slot_beats[SLOTS];
  logic [63:0] chk_row[SLOTS][ROW_BEATS];

  int chk_act_mode = ROW_IDLE;
  int chk_act_slot = 0;
  int chk_act_count = 0;

  logic [15:0] chk_rt_fifo[$];

  bit chk_wgt_active = 1'b0;
  int chk_wgt_expert = 0;
  int chk_wgt_pass = 0;
  int chk_wgt_count = 0;
  logic [63:0] chk_tile[TILE_BEATS];
  logic [63:0] chk_w[EXPERTS][PASSES][TILE_BEATS];
  bit chk_w_valid[EXPERTS][PASSES];
  int chk_w_changes[EXPERTS][PASSES];

  bit exp_valid[2048];
  int exp_wchg[2048];
  longint exp_since[2048];
  int chk_out[EXPERTS][PASSES];
  int chk_out_total = 0;
  bit chk_discard[3] = '{1'b1, 1'b1, 1'b1};

  longint results_total = 0;
  longint results_checked = 0;
  longint results_undefined = 0;
  longint pairs_lost = 0;
  longint res_cycles[$];
  longint first_result_cycle = -1;
  longint last_result_cycle = 0;
  longint last_progress_cycle = 0;
  longint edge_now = 0;
  longint chk_row_done[SLOTS];
  longint row_result_min = 1000000;
  longint route_result_min = 1000000;
  longint exp_routed_at[2048];

  // error flags as the model expects them: certain, and possible near a reset or a clear
  bit [5:0] m_err_def = '0;
  bit [5:0] m_err_maybe = '0;
  longint m_err_first[6];
  longint m_err_last[6];
  logic [31:0] m_config = CONFIG_RESET;
  logic [31:0] m_irq_en = '0;

  // core sampling, just before each rising edge of clk
  logic [3:0] flags_after_edge;
  logic [266:0] result_after_edge;
  logic irq_after_edge;
  bit res_hold = 1'b0;
  logic [5:0] held_token;
  logic [2:0] held_expert;
  logic [1:0] held_pass;
  logic [255:0] held_data;
  longint hang_limit = 20000;
  bit res_known = 1'b0;
  int act_stall_run = 0;
  int act_stall_max = 0;
  longint act_stall_edge = 0;
  logic [266:0] res_last;
  realtime core_sample_time = 0;
  longint ctl_core_edge = 0;

  // control clock sampling
  int axi_epoch = 0;
  bit axi_wr_busy = 1'b0;
  bit axi_rd_busy = 1'b0;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  // producer: the cluster's side of the streams
  bit prod_run = 1'b0;
  bit prod_tiles_run = 1'b0;
  int prod_left = 0;
  int prod_two_pct = 100;
  int prod_split_pct = 0;
  int prod_extreme_pct = 10;
  int prod_pass = 0;
  int prod_pass_tokens = 0;
  int prod_tokens_per_pass = 0;
  bit prod_pass_wait = 1'b0;
  bit prod_pass_used[PASSES];
  int prod_pass_order[$];
  bit prod_slot_busy[SLOTS];
  int prod_slot_pairs[SLOTS];
  int prod_busy = 0;
  int prod_out[EXPERTS][PASSES];
  int prod_wbeats[PASSES];
  int prod_rr = 0;
  logic [63:0] prod_row[SLOTS][ROW_BEATS];
  logic [63:0] prod_w[EXPERTS][PASSES][TILE_BEATS];
  int prod_tile_gaps = 0;
  int prod_tile_count = 0;
  longint prod_dispatched = 0;
  longint prod_dry_cycle = 0;
  longint prod_tiles_sent = 0;

  // AXI4-Lite master
  longint axi_aw_edge = 0;
  longint axi_w_edge = 0;
  longint axi_b_edge = 0;
  longint axi_ar_edge = 0;
  longint axi_start_core = 0;
  longint axi_b_core = 0;
  longint axi_write_core = 0;
  longint axi_ar_core = 0;

  int errors = 0;
  string first_error = "";
  bit abort_run = 1'b0;
  bit finished = 1'b0;

  // random numbers
  // the bench draws from its own generator so that a seed gives the same traffic in every simulator
  longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;

  // loop events
  event core_drive_ev;
  event core_sample_ev;
  event ctl_drive_ev;
  event ctl_sample_ev;

  // stream drivers
  typedef struct {
    logic [63:0] data;
    bit first;
    bit [5:0] token;
    bit [2:0] expert;
    bit [1:0] pass;
    bit start;
    bit stale;
    bit restart;
    int pre_gap;
    int pos;
    int track;
  } beat_t;

  beat_t rt_queue[$];
  beat_t act_queue[$];
  beat_t wgt_queue[$];
  beat_t drv_cur[3];
  bit drv_valid[3];
  bit drv_fired[3];
  bit drv_hold[3];
  int drv_wait[3];
  int drv_gap_pct[3];
  int drv_gap_max[3];
  int drv_long_pct[3];
  int drv_long_max[3];
  bit drv_restart_due[3];
  bit drv_random_restart[3];
  bit drv_idle_restart = 1'b0;
  longint drv_accepted[3];

  // result ready
  int rr_mode = 0;
  int rr_pct = 100;
  int rr_left = 0;
  bit rr_level = 1'b1;
  bit rr_toggle = 1'b0;
  bit rr_force = 1'b0;
  bit rr_force_level = 1'b0;
  int rr_sweep = 0;

  // one process drives each direction of the AXI4-Lite port, so the handshakes are written once
  int wr_id = 0;
  int wr_done_id = 0;
  bit wr_active = 1'b0;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  int wr_aw_delay;
  int wr_w_delay;
  int wr_b_delay;
  logic [1:0] wr_resp;
  bit wr_ok;

  int rd_id = 0;
  int rd_done_id = 0;
  bit rd_active = 1'b0;
  logic [11:0] rd_addr;
  int rd_ar_delay;
  int rd_r_delay;
  logic [31:0] rd_data;
  logic [1:0] rd_resp;
  bit rd_ok;

  // pass changes: a number is reused only under the rule of the specification
  int pass_busy_polls = 0;
  int pass_switches = 0;

  // manual traffic for the error cases
  int manual_next = 0;
  int skid_hits = 0;

  // workload
  real utilization = 0.0;
  longint run_cycles = -1;

  // resets
  string reset_names[6] = '{"core reset in mid-row", "core reset in mid-tile", "core reset in mid-result",
                            "control reset in mid-write", "control reset in mid-read", "both resets together"};

  // Functions live in a class because the simulator inlines module functions and tasks into
  // every caller, which made one coroutine of the whole bench. Tasks that wait stay in the
  // module, since a class method with timing controls lost assignments in that simulator.
  class bench;

    static function void fail(string msg);
      errors++;
      if (errors == 1)
        first_error = msg;
      $display("BENCH FAIL %s (run %s, core cycle %0d, time %0t)", msg, test_name, core_cycle, $realtime);
      $error("%s", msg);
    endfunction

    static function int unsigned rnd();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[63:32];
    endfunction

    static function int rnd_range(int lo, int hi);
      int unsigned span;
      span = hi - lo + 1;
      return lo + int'(rnd() % span);
    endfunction

    static function bit chance(int pct);
      return int'(rnd() % 100) < pct;
    endfunction

    static function logic [63:0] rnd64();
      logic [63:0] d;
      d[31:0] = rnd();
      d[63:32] = rnd();
      return d;
    endfunction

    static function logic [63:0] data_word(bit extreme);
      logic [63:0] d;
      if (!extreme)
        return rnd64();
      for (int j = 0; j < 8; j++) begin
        case (rnd() % 5)
          0: d[8 * j +: 8] = 8'h80;
          1: d[8 * j +: 8] = 8'h7f;
          2: d[8 * j +: 8] = 8'hff;
          3: d[8 * j +: 8] = 8'h01;
          default: d[8 * j +: 8] = 8'h00;
        endcase
      end
      return d;
    endfunction

    static function beat_t new_beat();
      beat_t b;
      b.data = '0;
      b.first = 1'b0;
      b.token = '0;
      b.expert = '0;
      b.pass = '0;
      b.start = 1'b0;
      b.stale = 1'b0;
      b.restart = 1'b0;
      b.pre_gap = 0;
      b.pos = 0;
      b.track = 0;
      return b;
    endfunction

    static function void drv_apply(int s);
      logic [63:0] junk;
      junk = rnd64();
      case (s)
        RT: begin
          next_rt_valid = drv_valid[RT];
          next_rt_data = drv_valid[RT] ? drv_cur[RT].data[15:0] : junk[15:0];
          next_rt_restart = drv_valid[RT] ? drv_cur[RT].restart : drv_idle_restart | junk[16];
        end
        ACT: begin
          next_act_valid = drv_valid[ACT];
          next_act_data = drv_valid[ACT] ? drv_cur[ACT].data : junk;
          next_act_first = drv_valid[ACT] ? drv_cur[ACT].first : junk[17];
          next_act_token = drv_valid[ACT] ? drv_cur[ACT].token : junk[23:18];
          next_act_restart = drv_valid[ACT] ? drv_cur[ACT].restart : drv_idle_restart | junk[24];
        end
        default: begin
          next_wgt_valid = drv_valid[WGT];
          next_wgt_data = drv_valid[WGT] ? drv_cur[WGT].data : junk;
          next_wgt_first = drv_valid[WGT] ? drv_cur[WGT].first : junk[25];
          next_wgt_expert = drv_valid[WGT] ? drv_cur[WGT].expert : junk[28:26];
          next_wgt_pass = drv_valid[WGT] ? drv_cur[WGT].pass : junk[30:29];
          next_wgt_restart = drv_valid[WGT] ? drv_cur[WGT].restart : drv_idle_restart | junk[31];
        end
      endcase
    endfunction

    // the three driver queues stay separate, since an array of queues loses elements in some simulators
    static function int queue_size(int s);
      case (s)
        RT: return rt_queue.size();
        ACT: return act_queue.size();
        default: return wgt_queue.size();
      endcase
    endfunction

    static function beat_t queue_pop(int s);
      case (s)
        RT: return rt_queue.pop_front();
        ACT: return act_queue.pop_front();
        default: return wgt_queue.pop_front();
      endcase
    endfunction

    // counts down the front beat's gap and tells whether it may go out now
    static function bit queue_front_ready(int s);
      case (s)
        RT: begin
          if (rt_queue[0].pre_gap == 0)
            return 1'b1;
          rt_queue[0].pre_gap = rt_queue[0].pre_gap - 1;
        end
        ACT: begin
          if (act_queue[0].pre_gap == 0)
            return 1'b1;
          act_queue[0].pre_gap = act_queue[0].pre_gap - 1;
        end
        default: begin
          if (wgt_queue[0].pre_gap == 0)
            return 1'b1;
          wgt_queue[0].pre_gap = wgt_queue[0].pre_gap - 1;
        end
      endcase
      return 1'b0;
    endfunction

    static function void queue_mark_stale(int s);
      case (s)
        RT: foreach (rt_queue[i]) rt_queue[i].stale = 1'b1;
        ACT: foreach (act_queue[i]) act_queue[i].stale = 1'b1;
        default: foreach (wgt_queue[i]) wgt_queue[i].stale = 1'b1;
      endcase
    endfunction

    static function void queue_clear(int s);
      case (s)
        RT: rt_queue.delete();
        ACT: act_queue.delete();
        default: wgt_queue.delete();
      endcase
    endfunction

    static function void drv_step(int s);
      beat_t b;
      if (drv_valid[s] && drv_fired[s]) begin
        drv_valid[s] = 1'b0;
        drv_wait[s] = 0;
        if (drv_gap_pct[s] > 0 && chance(drv_gap_pct[s]))
          drv_wait[s] = rnd_range(1, drv_gap_max[s]);
        if (drv_long_pct[s] > 0 && chance(drv_long_pct[s]))
          drv_wait[s] += rnd_range(1, drv_long_max[s]);
      end
      drv_fired[s] = 1'b0;
      if (!drv_valid[s] && !drv_hold[s] && queue_size(s) > 0) begin
        if (drv_wait[s] > 0) begin
          drv_wait[s]--;
        end else if (queue_front_ready(s)) begin
          b = queue_pop(s);
          b.restart = b.start && !b.stale && drv_restart_due[s];
          // restart outside of discarding must be ignored, so some normal beats carry it
          if (!b.restart && drv_random_restart[s] && !drv_restart_due[s] && chance(8))
            b.restart = 1'b1;
          drv_cur[s] = b;
          drv_valid[s] = 1'b1;
        end
      end
      drv_apply(s);
    endfunction

    static function bit stream_ready(int s);
      case (s)
        RT: return rt_ready === 1'b1;
        ACT: return act_ready === 1'b1;
        default: return wgt_ready === 1'b1;
      endcase
    endfunction

    static function bit streams_empty();
      for (int s = 0; s < 3; s++)
        if (drv_valid[s] || queue_size(s) > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    static function void rr_segment();
      int pick;
      pick = rnd_range(0, 99);
      rr_toggle = 1'b0;
      if (pick < 28) begin
        rr_level = 1'b1;
        rr_left = rnd_range(20, 400);
      end else if (pick < 42) begin
        rr_level = 1'b0;
        rr_left = 1;
      end else if (pick < 52) begin
        rr_level = 1'b0;
        rr_left = rnd_range(2, 12);
      end else if (pick < 70) begin
        // lows just longer than a group end at a different step of the next group each time
        rr_level = 1'b0;
        rr_left = 248 + (rr_sweep * 5) % 48;
        rr_sweep++;
      end else if (pick < 80) begin
        rr_level = 1'b0;
        rr_left = rnd_range(300, 1500);
      end else begin
        rr_toggle = 1'b1;
        rr_left = rnd_range(30, 300);
      end
    endfunction

    static function void rr_step();
      bit level;
      if (rr_force) begin
        level = rr_force_level;
      end else begin
        case (rr_mode)
          0: level = 1'b1;
          1: level = chance(rr_pct);
          3: begin
            // each burst of results is held a little longer than a group, so that the array
            // stays frozen and restarts at a different step of the activation cycle each time
            if (rr_left > 0) begin
              rr_left--;
            end else if (res_valid === 1'b1 && !rr_level) begin
              rr_left = 246 + (rr_sweep * 3) % 29;
              rr_sweep++;
            end
            rr_level = res_valid === 1'b1;
            level = (rr_left == 0);
          end
          default: begin
            if (rr_left == 0)
              rr_segment();
            rr_left--;
            level = rr_toggle ? chance(50) : rr_level;
          end
        endcase
      end
      next_res_ready = level;
    endfunction

    static function void core_pins();
      if (core_rst_req) begin
        core_rst_req = 1'b0;
        next_rst_n = 1'b0;
        core_rst_left = core_rst_len;
        core_pin_fall();
      end else if (core_rst_left > 0) begin
        core_rst_left--;
        if (core_rst_left == 0) begin
          next_rst_n = 1'b1;
          core_pin_rise();
        end
      end
      if (ctl_rst_req) begin
        ctl_rst_req = 1'b0;
        next_ctl_rst_n = 1'b0;
        ctl_rst_left = ctl_rst_len;
        ctl_pin_fall();
      end else if (ctl_rst_left > 0) begin
        ctl_rst_left--;
        if (ctl_rst_left == 0) begin
          next_ctl_rst_n = 1'b1;
          ctl_pin_rise();
        end
      end
    endfunction

    // the cluster stops sending new traffic while it resets the core, and what the router
    // still holds goes out after the reset without restart
    static function void core_pin_fall();
      if (!prod_resume) begin
        saved_prod_run = prod_run;
        saved_tiles_run = prod_tiles_run;
      end
      prod_resume = 1'b1;
      prod_run = 1'b0;
      prod_tiles_run = 1'b0;
      for (int s = 0; s < 3; s++) begin
        drv_hold[s] = 1'b1;
        drv_restart_due[s] = 1'b1;
        queue_mark_stale(s);
      end
      if (stale_fill)
        add_stale();
    endfunction

    static function void core_pin_rise();
      for (int s = 0; s < 3; s++)
        drv_hold[s] = 1'b0;
      if (rr_force)
        rr_force_level = 1'b1;
    endfunction

    // with ctl_access_kept the master carries on through the edge at which the domain enters reset
    static function void ctl_pin_fall();
      if (!ctl_access_kept)
        ctl_drop_access();
    endfunction

    static function void ctl_drop_access();
      axi_epoch++;
      axi_drop = 1'b1;
      if (!wr_active)
        axi_wr_busy = 1'b0;
      if (!rd_active)
        axi_rd_busy = 1'b0;
      ctl_probe_live = 1'b0;
    endfunction

    static function void ctl_pin_rise();
      if (ctl_probe_armed) begin
        ctl_probe_armed = 1'b0;
        ctl_probe_live = 1'b1;
        axi_rd_busy = 1'b1;
        axi_probe = 1'b1;
      end
    endfunction

    static function void add_stale();
      beat_t b;
      int t;
      for (int i = 0; i < 3; i++) begin
        b = new_beat();
        b.data[15:0] = rt_word(rnd_range(0, 63), 1'b1, rnd_range(0, 7), 1'b1, rnd_range(0, 7), prod_pass);
        b.start = 1'b1;
        b.stale = 1'b1;
        rt_queue.push_back(b);
      end
      t = rnd_range(0, 63);
      for (int w = 0; w < ROW_BEATS; w++) begin
        b = new_beat();
        b.data = rnd64();
        b.first = (w == 0);
        b.start = (w == 0);
        b.token = 6'(t);
        b.pos = w;
        b.stale = 1'b1;
        act_queue.push_back(b);
      end
      for (int k = 0; k < 24; k++) begin
        b = new_beat();
        b.data = rnd64();
        b.first = (k == 0);
        b.start = (k == 0);
        b.expert = 3'(rnd_range(0, 7));
        b.pass = 2'(prod_pass);
        b.pos = k;
        b.stale = 1'b1;
        wgt_queue.push_back(b);
      end
    endfunction

    static function bit core_quiet();
      return core_seen_reset && rst_n === 1'b1 && core_sync[0] && core_sync[1] && core_sync[2] && core_dist;
    endfunction

    static function bit ctl_quiet();
      return ctl_seen_reset && ctl_rst_n === 1'b1 && ctl_sync[0] && ctl_sync[1] && ctl_sync[2] && ctl_dist;
    endfunction

    static function int pair_key(int t, int e, int p);
      return (p << 9) | (e << 6) | t;
    endfunction

    static function logic [15:0] rt_word(int t, bit v1, int e1, bit v2, int e2, int p);
      logic [15:0] w;
      w[5:0] = t[5:0];
      w[6] = v1;
      w[9:7] = e1[2:0];
      w[10] = v2;
      w[13:11] = e2[2:0];
      w[15:14] = p[1:0];
      return w;
    endfunction

    static function bit flag_uncertain();
      if (rst_n !== 1'b1 || !core_sync[0] || !core_sync[1] || !core_sync[2])
        return 1'b1;
      if (ctl_rst_n !== 1'b1 || !ctl_sync[0] || !ctl_sync[1] || !ctl_sync[2] || !ctl_dist)
        return 1'b1;
      if (edge_now <= ctl_out_core)
        return 1'b1;
      return 1'b0;
    endfunction

    static function void chk_flag(int b);
      if (flag_uncertain()) begin
        m_err_maybe[b] = 1'b1;
      end else begin
        if (!m_err_def[b])
          m_err_first[b] = edge_now;
        m_err_def[b] = 1'b1;
      end
      m_err_last[b] = edge_now;
    endfunction

    // a clear at core edge since wins over an event whose flag is set before that edge
    static function void model_err_clear(logic [5:0] mask, longint since);
      for (int b = 0; b < 6; b++) begin
        if (mask[b] && m_err_last[b] + FLAG_EARLY < since) begin
          m_err_def[b] = 1'b0;
          m_err_maybe[b] = (m_err_last[b] + FLAG_LATE >= since);
        end
      end
    endfunction

    static function void chk_slot_maybe_free(int t);
      if (chk_slot_routed[t] && chk_slot_state[t] == SLOT_LOADED && chk_slot_pairs[t] == 0) begin
        chk_slot_state[t] = SLOT_EMPTY;
        chk_slot_routed[t] = 1'b0;
        chk_slot_undefined[t] = 1'b0;
      end
    endfunction

    static function void chk_add_pair(int t, int e, int p);
      int key;
      key = pair_key(t, e, p);
      if (exp_valid[key]) begin
        fail($sformatf("bench fault: pair (token %0d, expert %0d, pass %0d) queued twice", t, e, p));
        return;
      end
      exp_valid[key] = 1'b1;
      exp_wchg[key] = chk_w_changes[e][p];
      exp_since[key] = core_cycle;
      exp_routed_at[key] = edge_now;
      chk_out[e][p]++;
      chk_out_total++;
      chk_slot_pairs[t]++;
    endfunction

    static function void chk_route(logic [15:0] word);
      int t;
      bit v1;
      bit v2;
      int e1;
      int e2;
      int p;
      t = int'(word[5:0]);
      v1 = word[6];
      e1 = int'(word[9:7]);
      v2 = word[10];
      e2 = int'(word[13:11]);
      p = int'(word[15:14]);
      if (chk_slot_routed[t]) begin
        chk_flag(F_RT_ROUTED);
        return;
      end
      chk_slot_routed[t] = 1'b1;
      if (v1 && v2 && e1 == e2) begin
        chk_flag(F_RT_DUPLICATE);
        v2 = 1'b0;
      end
      if (!v1 && !v2)
        chk_flag(F_RT_EMPTY);
      if (v1)
        chk_add_pair(t, e1, p);
      if (v2)
        chk_add_pair(t, e2, p);
      chk_slot_maybe_free(t);
    endfunction

    // a routing word is handled in arrival order once its slot holds a row
    static function void chk_rt_process();
      logic [15:0] word;
      while (chk_rt_fifo.size() > 0) begin
        word = chk_rt_fifo[0];
        if (chk_slot_state[word[5:0]] == SLOT_EMPTY)
          break;
        void'(chk_rt_fifo.pop_front());
        chk_route(word);
      end
    endfunction

    static function void chk_rt(beat_t b);
      if (chk_discard[RT]) begin
        if (!b.restart)
          return;
        chk_discard[RT] = 1'b0;
      end
      chk_rt_fifo.push_back(b.data[15:0]);
      chk_rt_process();
    endfunction

    static function void chk_act(beat_t b);
      int t;
      if (chk_discard[ACT]) begin
        if (!(b.restart && b.first))
          return;
        chk_discard[ACT] = 1'b0;
      end
      if (b.first) begin
        if (chk_act_mode == ROW_STORE) begin
          chk_flag(F_ACT_CUT);
          chk_slot_state[chk_act_slot] = SLOT_LOADED;
          chk_row_done[chk_act_slot] = edge_now;
          chk_slot_undefined[chk_act_slot] = 1'b1;
          chk_slot_beats[chk_act_slot] = chk_act_count;
          chk_slot_maybe_free(chk_act_slot);
        end
        t = int'(b.token);
        if (chk_slot_state[t] != SLOT_EMPTY) begin
          chk_flag(F_ACT_SLOT_BUSY);
          chk_act_mode = ROW_DROP;
        end else begin
          chk_slot_state[t] = SLOT_LOADING;
          chk_slot_routed[t] = 1'b0;
          chk_slot_undefined[t] = 1'b0;
          chk_slot_pairs[t] = 0;
          chk_row[t][0] = b.data;
          chk_act_slot = t;
          chk_act_count = 1;
          chk_act_mode = ROW_STORE;
        end
      end else if (chk_act_mode == ROW_STORE) begin
        chk_row[chk_act_slot][chk_act_count] = b.data;
        chk_act_count++;
        if (chk_act_count == ROW_BEATS) begin
          chk_slot_state[chk_act_slot] = SLOT_LOADED;
          chk_row_done[chk_act_slot] = edge_now;
          chk_act_mode = ROW_IDLE;
          chk_slot_maybe_free(chk_act_slot);
        end
      end
      chk_rt_process();
    endfunction

    static function void chk_wgt(beat_t b);
      bit same;
      int e;
      int p;
      if (chk_discard[WGT]) begin
        if (!(b.restart && b.first))
          return;
        chk_discard[WGT] = 1'b0;
      end
      if (b.first) begin
        if (chk_wgt_active)
          chk_flag(F_WGT_CUT);
        chk_wgt_active = 1'b1;
        chk_wgt_expert = int'(b.expert);
        chk_wgt_pass = int'(b.pass);
        chk_wgt_count = 0;
      end else if (!chk_wgt_active) begin
        return;
      end
      chk_tile[chk_wgt_count] = b.data;
      chk_wgt_count++;
      if (chk_wgt_count == TILE_BEATS) begin
        e = chk_wgt_expert;
        p = chk_wgt_pass;
        same = chk_w_valid[e][p];
        for (int k = 0; k < TILE_BEATS; k++)
          if (chk_w[e][p][k] !== chk_tile[k])
            same = 1'b0;
        if (!same) begin
          chk_w_changes[e][p]++;
          for (int k = 0; k < TILE_BEATS; k++)
            chk_w[e][p][k] = chk_tile[k];
        end
        chk_w_valid[e][p] = 1'b1;
        chk_wgt_active = 1'b0;
      end
    endfunction

    static function logic [255:0] expected_sums(int t, int e, int p);
      logic [255:0] r;
      logic signed [7:0] a;
      logic signed [7:0] w;
      int acc;
      int elements;
      elements = chk_slot_undefined[t] ? 8 * chk_slot_beats[t] : DEPTH;
      for (int c = 0; c < 8; c++) begin
        acc = 0;
        for (int k = 0; k < elements; k++) begin
          a = chk_row[t][k / 8][8 * (k % 8) +: 8];
          w = chk_w[e][p][k][8 * c +: 8];
          acc += int'(a) * int'(w);
        end
        r[32 * c +: 32] = acc;
      end
      return r;
    endfunction

    // a cut row's sums are known where its tile is zero past the last element that arrived
    static function bit cut_tail_zero(int t, int e, int p);
      for (int k = 8 * chk_slot_beats[t]; k < DEPTH; k++)
        if (chk_w[e][p][k] !== '0)
          return 1'b0;
      return 1'b1;
    endfunction

    static function void chk_result(int t, int e, int p, logic [255:0] data);
      int key;
      logic [255:0] want;
      string cols;
      key = pair_key(t, e, p);
      results_total++;
      res_cycles.push_back(core_cycle + 1);
      if (first_result_cycle < 0)
        first_result_cycle = core_cycle + 1;
      last_result_cycle = core_cycle + 1;
      if (!exp_valid[key]) begin
        fail($sformatf("unexpected or repeated result (token %0d, expert %0d, pass %0d)", t, e, p));
        return;
      end
      if (edge_now - exp_routed_at[key] < route_result_min)
        route_result_min = edge_now - exp_routed_at[key];
      if (chk_slot_state[t] == SLOT_LOADED && edge_now - chk_row_done[t] < row_result_min)
        row_result_min = edge_now - chk_row_done[t];
      if (chk_slot_state[t] == SLOT_LOADED && edge_now - chk_row_done[t] < ROW_TO_RESULT)
        fail($sformatf("result (token %0d, expert %0d, pass %0d) %0d cycles after its row's last beat, sooner than %0d",
                       t, e, p, edge_now - chk_row_done[t], ROW_TO_RESULT));
      if (chk_slot_state[t] != SLOT_LOADED)
        fail($sformatf("result (token %0d, expert %0d, pass %0d) before its row was complete", t, e, p));
      else if (!chk_w_valid[e][p])
        fail($sformatf("result (token %0d, expert %0d, pass %0d) with no complete tile of that expert and pass", t, e, p));
      else if (chk_w_changes[e][p] - exp_wchg[key] > 1)
        fail($sformatf("bench fault: tile of expert %0d pass %0d changed twice while (token %0d) was outstanding", e, p, t));
      else if (chk_slot_undefined[t] && !cut_tail_zero(t, e, p))
        results_undefined++;
      else begin
        want = expected_sums(t, e, p);
        if (data !== want) begin
          cols = "";
          for (int c = 0; c < 8; c++)
            cols = {cols, $sformatf(" col%0d %0d/%0d", c, $signed(want[32 * c +: 32]), $signed(data[32 * c +: 32]))};
          fail($sformatf("wrong sums for (token %0d, expert %0d, pass %0d), expected/got:%s", t, e, p, cols));
        end
      end
      exp_valid[key] = 1'b0;
      chk_out[e][p]--;
      chk_out_total--;
      chk_slot_pairs[t]--;
      results_checked++;
      chk_slot_maybe_free(t);
      prod_result(t, e, p);
    endfunction

    static function void core_reset_enter(longint n);
      core_seen_reset = 1'b1;
      core_entries++;
      core_in_edge = n;
      res_known = 1'b0;
      for (int b = 0; b < 6; b++) begin
        if (m_err_def[b] && m_err_first[b] + FLAG_LATE >= n) begin
          m_err_def[b] = 1'b0;
          m_err_maybe[b] = 1'b1;
        end
      end
      pairs_lost += longint'(chk_out_total);
      for (int key = 0; key < 2048; key++)
        exp_valid[key] = 1'b0;
      for (int e = 0; e < EXPERTS; e++)
        for (int p = 0; p < PASSES; p++) begin
          chk_out[e][p] = 0;
          chk_w_valid[e][p] = 1'b0;
          prod_out[e][p] = 0;
        end
      chk_out_total = 0;
      for (int t = 0; t < SLOTS; t++) begin
        chk_slot_state[t] = SLOT_EMPTY;
        chk_slot_routed[t] = 1'b0;
        chk_slot_undefined[t] = 1'b0;
        chk_slot_pairs[t] = 0;
        prod_slot_busy[t] = 1'b0;
        prod_slot_pairs[t] = 0;
      end
      prod_busy = 0;
      chk_rt_fifo.delete();
      chk_act_mode = ROW_IDLE;
      chk_wgt_active = 1'b0;
      for (int s = 0; s < 3; s++)
        chk_discard[s] = 1'b1;
    endfunction

    static function void core_reset_leave();
      if (prod_resume) begin
        prod_resume = 1'b0;
        prod_run = saved_prod_run;
        prod_tiles_run = saved_tiles_run;
      end
    endfunction

    static function void trace_edge(longint n, bit fire[3], bit res_fire);
      if (fire[RT])
        $display("%0d rt 0x%04h restart %b", n, drv_cur[RT].data[15:0], drv_cur[RT].restart);
      if (fire[ACT] && drv_cur[ACT].first)
        $display("%0d act first slot %0d restart %b", n, drv_cur[ACT].token, drv_cur[ACT].restart);
      if (fire[WGT] && drv_cur[WGT].first)
        $display("%0d wgt first expert %0d pass %0d restart %b", n, drv_cur[WGT].expert, drv_cur[WGT].pass,
                 drv_cur[WGT].restart);
      if (res_fire)
        $display("%0d result slot %0d expert %0d pass %0d", n, res_token, res_expert, res_pass);
    endfunction

    static function void core_snapshot();
      flags_after_edge = {rt_ready, act_ready, wgt_ready, res_valid};
      result_after_edge = {res_token, res_expert, res_pass, res_data};
    endfunction

    static function void core_sample();
      longint n;
      bit in_reset;
      bit fire[3];
      bit res_fire;
      bit new_dist;
      n = core_cycle + 1;
      edge_now = n;
      core_sample_time = $realtime;
      in_reset = core_seen_reset && !core_dist;

      // outputs of a domain in reset
      if (core_seen_reset) begin
        if ($isunknown({rt_ready, act_ready, wgt_ready, res_valid}))
          fail("ready or valid output of the core is unknown");
        if (in_reset && (rt_ready === 1'b1 || act_ready === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1))
          fail($sformatf("core in reset since edge %0d but rt_ready %b act_ready %b wgt_ready %b res_valid %b",
                         core_in_edge, rt_ready, act_ready, wgt_ready, res_valid));
      end

      for (int s = 0; s < 3; s++)
        fire[s] = drv_valid[s] && stream_ready(s);
      act_stall_run = (drv_valid[ACT] && !fire[ACT] && !in_reset) ? act_stall_run + 1 : 0;
      if (act_stall_run > act_stall_max) begin
        act_stall_max = act_stall_run;
        act_stall_edge = n;
      end
      res_fire = (res_valid === 1'b1) && res_ready;

      // result port protocol
      if (core_seen_reset && !in_reset) begin
        if ({rt_ready, act_ready, wgt_ready, res_valid} !== flags_after_edge)
          fail($sformatf("a stream ready or res_valid changed between clock edges (%b after the edge, %b before the next)",
                         flags_after_edge, {rt_ready, act_ready, wgt_ready, res_valid}));
        if (res_valid === 1'b1 && {res_token, res_expert, res_pass, res_data} !== result_after_edge)
          fail("result outputs changed between clock edges");
        if (res_valid === 1'b1 && $isunknown({res_token, res_expert, res_pass, res_data}))
          fail("result beat with unknown bits");
        if (res_hold && (res_valid !== 1'b1 || res_token !== held_token || res_expert !== held_expert ||
                         res_pass !== held_pass || res_data !== held_data))
          fail("result beat withdrawn or changed while res_ready was low");
      end
      if (core_seen_reset && !in_reset && res_known && res_valid !== 1'b1 &&
          {res_token, res_expert, res_pass, res_data} !== res_last)
        fail("result outputs changed while res_valid was low");
      if (core_seen_reset && !in_reset && res_valid === 1'b1) begin
        res_known = 1'b1;
        res_last = {res_token, res_expert, res_pass, res_data};
      end
      res_hold = core_seen_reset && !in_reset && res_valid === 1'b1 && !res_ready;
      held_token = res_token;
      held_expert = res_expert;
      held_pass = res_pass;
      held_data = res_data;

      // transfers at this edge
      if (core_seen_reset && !in_reset) begin
        if (verbose)
          trace_edge(n, fire, res_fire);
        if (res_fire)
          chk_result(int'(res_token), int'(res_expert), int'(res_pass), res_data);
        if (fire[ACT])
          chk_act(drv_cur[ACT]);
        if (fire[RT])
          chk_rt(drv_cur[RT]);
        if (fire[WGT])
          chk_wgt(drv_cur[WGT]);
        for (int s = 0; s < 3; s++)
          if (fire[s] && drv_cur[s].restart && (s == RT || drv_cur[s].first) && core_quiet())
            drv_restart_due[s] = 1'b0;
      end
      for (int s = 0; s < 3; s++) begin
        if (fire[s]) begin
          drv_accepted[s]++;
          if (s == WGT && drv_cur[s].track > 0)
            prod_wbeats[drv_cur[s].track - 1]--;
        end
        drv_fired[s] = fire[s];
      end
      if (res_fire || chk_out_total == 0)
        last_progress_cycle = n;

      // synchronizer and distribution register, which takes the pin itself in scan mode
      new_dist = (scan_mode === 1'b1) ? (rst_n === 1'b1) : core_sync[2];
      core_sync[2] = core_sync[1];
      core_sync[1] = core_sync[0];
      core_sync[0] = (rst_n === 1'b1);
      if (core_dist && !new_dist)
        core_reset_enter(n);
      if (!core_dist && new_dist && core_seen_reset)
        core_reset_leave();
      core_dist = new_dist;

      // watchdog
      if (!abort_run && n > max_cycles) begin
        abort_run = 1'b1;
        show_state();
        fail($sformatf("watchdog: run longer than %0d core cycles", max_cycles));
      end
      if (!abort_run && n - last_progress_cycle > hang_limit) begin
        abort_run = 1'b1;
        show_state();
        fail($sformatf("no result for %0d cycles with %0d pairs outstanding", hang_limit, chk_out_total));
      end
      core_cycle = n;
    endfunction

    static function void ctl_reset_enter(longint n);
      ctl_seen_reset = 1'b1;
      ctl_entries++;
      ctl_in_edge = n;
      ctl_in_core = core_cycle;
      m_config = CONFIG_RESET;
      m_irq_en = '0;
      if (ctl_access_kept) begin
        ctl_access_kept = 1'b0;
        ctl_drop_due = 1'b1;
      end
      for (int b = 0; b < 6; b++) begin
        m_err_def[b] = 1'b0;
        m_err_maybe[b] = (m_err_last[b] + FLAG_LATE >= edge_now);
      end
      axi_writes_open = 0;
      axi_reads_open = 0;
    endfunction

    static function void ctl_sample();
      longint n;
      bit in_reset;
      bit new_dist;
      n = ctl_cycle + 1;
      // the core edge that this control edge follows, whichever sample ran first in a shared time step
      ctl_core_edge = ($realtime - core_sample_time < real'(period_ps) / 2000.0) ? edge_now : edge_now + 1;
      in_reset = ctl_seen_reset && !ctl_dist;
      if (ctl_seen_reset) begin
        if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq}))
          fail("AXI4-Lite handshake output or csr_irq is unknown");
        if (in_reset && (csr_awready === 1'b1 || csr_wready === 1'b1 || csr_bvalid === 1'b1 ||
                         csr_arready === 1'b1 || csr_rvalid === 1'b1 || csr_irq === 1'b1))
          fail($sformatf("control domain in reset since edge %0d but awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                         ctl_in_edge, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq));
        if (!in_reset) begin
          if (csr_irq !== irq_after_edge)
            fail("csr_irq changed between control clock edges");
          if (b_hold && (csr_bvalid !== 1'b1 || csr_bresp !== held_bresp))
            fail("write response withdrawn or changed while bready was low");
          if (r_hold && (csr_rvalid !== 1'b1 || csr_rresp !== held_rresp || csr_rdata !== held_rdata))
            fail("read data withdrawn or changed while rready was low");
          if (csr_bvalid === 1'b1 && axi_writes_open == 0)
            fail("bvalid with no write whose address and data were both accepted");
          if (csr_rvalid === 1'b1 && axi_reads_open == 0)
            fail("rvalid with no read address accepted");
          if (csr_rvalid === 1'b1 && $isunknown({csr_rdata, csr_rresp}))
            fail("read data or response unknown");
          if (csr_bvalid === 1'b1 && $isunknown(csr_bresp))
            fail("write response unknown");
        end
      end
      b_hold = ctl_seen_reset && !in_reset && csr_bvalid === 1'b1 && csr_bready !== 1'b1;
      r_hold = ctl_seen_reset && !in_reset && csr_rvalid === 1'b1 && csr_rready !== 1'b1;
      held_bresp = csr_bresp;
      held_rresp = csr_rresp;
      held_rdata = csr_rdata;

      new_dist = (scan_mode === 1'b1) ? (ctl_rst_n === 1'b1) : ctl_sync[2];
      ctl_sync[2] = ctl_sync[1];
      ctl_sync[1] = ctl_sync[0];
      ctl_sync[0] = (ctl_rst_n === 1'b1);
      if (ctl_dist && !new_dist)
        ctl_reset_enter(n);
      if (!ctl_dist && new_dist && ctl_seen_reset) begin
        ctl_out_core = ctl_core_edge;
      end
      ctl_dist = new_dist;
      ctl_cycle = n;
    endfunction

    static function void new_pass_weights(int p);
      bit extreme;
      for (int e = 0; e < EXPERTS; e++) begin
        extreme = chance(prod_extreme_pct);
        for (int k = 0; k < TILE_BEATS; k++)
          prod_w[e][p][k] = data_word(extreme);
      end
    endfunction

    static function void push_rt(logic [15:0] word);
      beat_t b;
      b = new_beat();
      b.data[15:0] = word;
      b.start = 1'b1;
      rt_queue.push_back(b);
    endfunction

    static function void push_row(int t, int from, int upto, bit stale);
      beat_t b;
      for (int w = from; w < upto; w++) begin
        b = new_beat();
        b.data = prod_row[t][w];
        b.first = (w == 0);
        b.start = (w == 0);
        b.token = 6'((w == 0) ? t : rnd_range(0, 63));
        b.pos = w;
        b.stale = stale;
        act_queue.push_back(b);
      end
    endfunction

    static function void new_row(int t, bit extreme);
      for (int w = 0; w < ROW_BEATS; w++)
        prod_row[t][w] = data_word(extreme);
    endfunction

    static function void push_tile(int e, int p, int from, int upto, bit garbage, bit tracked);
      beat_t b;
      for (int k = from; k < upto; k++) begin
        b = new_beat();
        b.data = garbage ? rnd64() : prod_w[e][p][k];
        b.first = (k == 0);
        b.start = (k == 0);
        b.expert = 3'((k == 0) ? e : rnd_range(0, 7));
        b.pass = 2'((k == 0) ? p : rnd_range(0, 3));
        b.pos = k;
        b.track = tracked ? p + 1 : 0;
        if (prod_tile_gaps > 0) begin
          if (chance(prod_tile_gaps))
            b.pre_gap = rnd_range(1, 6);
          // the last beat arrives at a different step of the waiting group each time
          if (k == TILE_BEATS - 1)
            b.pre_gap += (prod_tile_count * 3) % 29;
          if (k == 128 && chance(25))
            b.pre_gap += rnd_range(50, 600);
        end
        wgt_queue.push_back(b);
      end
      if (tracked)
        prod_wbeats[p] += upto - from;
      if (upto == TILE_BEATS)
        prod_tile_count++;
    endfunction

    static function bit slot_free_for_producer(int t);
      return !prod_slot_busy[t] && chk_slot_state[t] == SLOT_EMPTY && !chk_slot_routed[t];
    endfunction

    static function void prod_dispatch();
      int free_slots[$];
      int t;
      int e1;
      int e2;
      bit v1;
      bit v2;
      int pairs;
      if (prod_left == 0 || prod_pass_wait)
        return;
      for (int s = 0; s < SLOTS; s++)
        if (slot_free_for_producer(s))
          free_slots.push_back(s);
      if (free_slots.size() == 0)
        return;
      t = free_slots[rnd_range(0, free_slots.size() - 1)];
      e1 = rnd_range(0, EXPERTS - 1);
      e2 = rnd_range(0, EXPERTS - 2);
      if (e2 >= e1)
        e2++;
      v1 = 1'b1;
      v2 = 1'b1;
      if (!chance(prod_two_pct)) begin
        if (chance(prod_split_pct)) begin
          v1 = 1'b0;
          e1 = rnd_range(0, EXPERTS - 1);
        end else begin
          v2 = 1'b0;
          e2 = rnd_range(0, EXPERTS - 1);
        end
      end
      new_row(t, chance(prod_extreme_pct));
      push_row(t, 0, ROW_BEATS, 1'b0);
      push_rt(rt_word(t, v1, e1, v2, e2, prod_pass));
      pairs = 0;
      if (v1) begin
        prod_out[e1][prod_pass]++;
        pairs++;
      end
      if (v2) begin
        prod_out[e2][prod_pass]++;
        pairs++;
      end
      prod_slot_busy[t] = 1'b1;
      prod_slot_pairs[t] = pairs;
      prod_busy++;
      prod_left--;
      prod_dispatched++;
      if (prod_left == 0)
        prod_dry_cycle = core_cycle;
      prod_pass_tokens++;
      if (prod_tokens_per_pass > 0 && prod_pass_tokens >= prod_tokens_per_pass && prod_left > 0)
        prod_pass_wait = 1'b1;
    endfunction

    static function bit tile_needed(int e, int p);
      return prod_out[e][p] > 0 || chk_out[e][p] > 0;
    endfunction

    // tiles go out in expert order, oldest pass first, for every (expert, pass) with pairs outstanding
    static function void prod_schedule_tile();
      int order[$];
      int e;
      bit listed;
      if (wgt_queue.size() > 0)
        return;
      order = prod_pass_order;
      for (int p = 0; p < PASSES; p++) begin
        listed = 1'b0;
        foreach (prod_pass_order[i])
          if (prod_pass_order[i] == p)
            listed = 1'b1;
        if (!listed)
          order.push_back(p);
      end
      for (int i = 0; i < EXPERTS; i++) begin
        e = (prod_rr + i) % EXPERTS;
        foreach (order[j]) begin
          if (tile_needed(e, order[j])) begin
            push_tile(e, order[j], 0, TILE_BEATS, 1'b0, 1'b1);
            prod_tiles_sent++;
            prod_rr = (e + 1) % EXPERTS;
            return;
          end
        end
      end
    endfunction

    static function void prod_result(int t, int e, int p);
      if (!prod_slot_busy[t])
        return;
      prod_out[e][p]--;
      prod_slot_pairs[t]--;
      if (prod_slot_pairs[t] == 0) begin
        prod_slot_busy[t] = 1'b0;
        prod_busy--;
      end
    endfunction

    static function void producer_step();
      if (prod_run)
        prod_dispatch();
      if (prod_tiles_run)
        prod_schedule_tile();
    endfunction

    static function void core_drive();
      core_pins();
      producer_step();
      for (int s = 0; s < 3; s++)
        drv_step(s);
      rr_step();
    endfunction

    static function void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint since);
      if (!strb[0])
        return;
      case ({addr[11:2], 2'b00})
        A_CONFIG: m_config = {28'b0, data[3:0]};
        A_IRQ_EN: m_irq_en = {26'b0, data[5:0]};
        A_ERR: model_err_clear(data[5:0], since);
        default: ;
      endcase
    endfunction

    static function bit mapped(logic [11:0] addr);
      return addr[11:2] <= 10'd5;
    endfunction

    static function longint count_results_after(longint at_edge);
      longint count;
      count = 0;
      foreach (res_cycles[i])
        if (res_cycles[i] > at_edge)
          count++;
      return count;
    endfunction

    static function bit work_done();
      return prod_left == 0 && prod_busy == 0 && chk_out_total == 0 && !prod_pass_wait && streams_empty() &&
             chk_rt_fifo.size() == 0;
    endfunction

    static function void show_state();
      int shown;
      shown = 0;
      for (int key = 0; key < 2048 && shown < 12; key++) begin
        if (exp_valid[key]) begin
          $display("  missing result: token %0d expert %0d pass %0d, routed at cycle %0d", key & 63, (key >> 6) & 7,
                   key >> 9, exp_since[key]);
          shown++;
        end
      end
      $display("  queues rt %0d act %0d wgt %0d, producer left %0d busy %0d, routing words waiting %0d",
               rt_queue.size(), act_queue.size(), wgt_queue.size(), prod_left, prod_busy, chk_rt_fifo.size());
      $display("  outputs rt_ready %b act_ready %b wgt_ready %b res_valid %b, results %0d", rt_ready, act_ready,
               wgt_ready, res_valid, results_total);
    endfunction

    static function int pick_slot();
      int t;
      for (int i = 0; i < SLOTS; i++) begin
        t = (manual_next + i * 13) % SLOTS;
        if (slot_free_for_producer(t) && !slot_queued(t)) begin
          manual_next = t + 1;
          return t;
        end
      end
      return -1;
    endfunction

    static function int pick_slot_in_bank(int bank);
      int t;
      for (int i = 0; i < SLOTS / 8; i++) begin
        t = 8 * ((manual_next + i) % (SLOTS / 8)) + bank;
        if (slot_free_for_producer(t) && !slot_queued(t)) begin
          manual_next = manual_next + 1;
          return t;
        end
      end
      fail($sformatf("bench fault: no free slot in bank %0d", bank));
      return bank;
    endfunction

    static function bit slot_queued(int t);
      if (drv_valid[ACT] && drv_cur[ACT].first && int'(drv_cur[ACT].token) == t)
        return 1'b1;
      foreach (act_queue[i])
        if (act_queue[i].first && int'(act_queue[i].token) == t)
          return 1'b1;
      return 1'b0;
    endfunction

    static function void init_state();
      for (int s = 0; s < 3; s++) begin
        queue_clear(s);
        drv_cur[s] = new_beat();
        drv_valid[s] = 1'b0;
        drv_fired[s] = 1'b0;
        drv_hold[s] = 1'b0;
        drv_wait[s] = 0;
        drv_gap_pct[s] = 0;
        drv_gap_max[s] = 1;
        drv_long_pct[s] = 0;
        drv_long_max[s] = 1;
        drv_restart_due[s] = 1'b1;
        drv_random_restart[s] = 1'b0;
        drv_accepted[s] = 0;
        chk_discard[s] = 1'b1;
      end
      for (int t = 0; t < SLOTS; t++) begin
        chk_slot_state[t] = SLOT_EMPTY;
        chk_slot_routed[t] = 1'b0;
        chk_slot_undefined[t] = 1'b0;
        chk_slot_pairs[t] = 0;
        prod_slot_busy[t] = 1'b0;
        prod_slot_pairs[t] = 0;
      end
      for (int e = 0; e < EXPERTS; e++)
        for (int p = 0; p < PASSES; p++) begin
          chk_w_valid[e][p] = 1'b0;
          chk_w_changes[e][p] = 0;
          chk_out[e][p] = 0;
          prod_out[e][p] = 0;
        end
      for (int p = 0; p < PASSES; p++) begin
        prod_pass_used[p] = 1'b0;
        prod_wbeats[p] = 0;
      end
      for (int key = 0; key < 2048; key++) begin
        exp_valid[key] = 1'b0;
        exp_wchg[key] = 0;
        exp_since[key] = 0;
      end
      for (int b = 0; b < 6; b++) begin
        m_err_first[b] = -1000;
        m_err_last[b] = -1000;
      end
      for (int i = 0; i < 3; i++) begin
        core_sync[i] = 1'b1;
        ctl_sync[i] = 1'b1;
      end
      core_dist = 1'b1;
      ctl_dist = 1'b1;
      ctl_out_core = -1000;
      ctl_in_core = -1000;
      held_token = '0;
      held_expert = '0;
      held_pass = '0;
      held_data = '0;
      held_bresp = '0;
      held_rresp = '0;
      held_rdata = '0;
      drv_apply(RT);
      drv_apply(ACT);
      drv_apply(WGT);
      next_res_ready = 1'b0;
    endfunction

  endclass

  task automatic core_wait(int n);
    repeat (n) @(core_sample_ev);
  endtask

  task automatic ctl_wait(int n);
    repeat (n) @(ctl_sample_ev);
  endtask

  task automatic wait_ctl_usable();
    while (!bench::ctl_quiet() && !ctl_access_kept)
      @(ctl_sample_ev);
  endtask

  task automatic write_server_run();
    int epoch;
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    int hold;
    int waited;
    wr_active = 1'b1;
    wr_ok = 1'b0;
    wr_resp = 2'bxx;
    epoch = axi_epoch;
    axi_start_core = core_cycle;
    aw_wait = wr_aw_delay;
    w_wait = wr_w_delay;
    aw_done = 1'b0;
    w_done = 1'b0;
    hold = wr_b_delay;
    waited = 0;
    csr_bready = (hold == 0);
    while (!(aw_done && w_done) && axi_epoch == epoch) begin
      if (!aw_done && !csr_awvalid) begin
        if (aw_wait == 0) begin
          csr_awaddr = wr_addr;
          csr_awvalid = 1'b1;
        end else begin
          aw_wait--;
        end
      end
      if (!w_done && !csr_wvalid) begin
        if (w_wait == 0) begin
          csr_wdata = wr_data;
          csr_wstrb = wr_strb;
          csr_wvalid = 1'b1;
        end else begin
          w_wait--;
        end
      end
      @(ctl_sample_ev);
      if (axi_epoch != epoch)
        break;
      if (csr_awvalid && csr_awready === 1'b1) begin
        aw_done = 1'b1;
        axi_aw_edge = ctl_cycle;
      end
      if (csr_wvalid && csr_wready === 1'b1) begin
        w_done = 1'b1;
        axi_w_edge = ctl_cycle;
      end
      if (aw_done && w_done) begin
        axi_writes_open++;
        axi_write_core = ctl_core_edge + 2;
      end
      if (++waited > AXI_TIMEOUT) begin
        bench::fail($sformatf("AXI write to 0x%03h: address or data never accepted", wr_addr));
        break;
      end
      @(ctl_drive_ev);
      if (axi_epoch != epoch)
        break;
      if (aw_done && csr_awvalid) begin
        csr_awvalid = 1'b0;
        csr_awaddr = 12'(bench::rnd());
      end
      if (w_done && csr_wvalid) begin
        csr_wvalid = 1'b0;
        csr_wdata = bench::rnd();
        csr_wstrb = 4'(bench::rnd());
      end
    end
    waited = 0;
    while (aw_done && w_done && axi_epoch == epoch) begin
      @(ctl_sample_ev);
      if (axi_epoch != epoch)
        break;
      if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
        wr_resp = csr_bresp;
        wr_ok = 1'b1;
        axi_b_edge = ctl_cycle;
        axi_b_core = core_cycle;
        axi_writes_open--;
        @(ctl_drive_ev);
        if (axi_epoch == epoch)
          csr_bready = 1'b0;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        bench::fail($sformatf("no write response for address 0x%03h", wr_addr));
        break;
      end
      if (csr_bvalid === 1'b1 && hold > 0)
        hold--;
      @(ctl_drive_ev);
      if (axi_epoch != epoch)
        break;
      if (hold == 0)
        csr_bready = 1'b1;
    end
    wr_active = 1'b0;
    axi_wr_busy = 1'b0;
    wr_done_id = wr_id;
  endtask

  task automatic read_server_run();
    int epoch;
    int ar_wait;
    int hold;
    int waited;
    bit ar_done;
    rd_active = 1'b1;
    rd_ok = 1'b0;
    rd_resp = 2'bxx;
    rd_data = 'x;
    epoch = axi_epoch;
    ar_wait = rd_ar_delay;
    hold = rd_r_delay;
    ar_done = 1'b0;
    waited = 0;
    csr_rready = (hold == 0);
    while (!ar_done && axi_epoch == epoch) begin
      if (!csr_arvalid) begin
        if (ar_wait == 0) begin
          csr_araddr = rd_addr;
          csr_arvalid = 1'b1;
        end else begin
          ar_wait--;
        end
      end
      @(ctl_sample_ev);
      if (axi_epoch != epoch)
        break;
      if (csr_arvalid && csr_arready === 1'b1) begin
        ar_done = 1'b1;
        axi_ar_edge = ctl_cycle;
        axi_ar_core = ctl_core_edge;
        axi_reads_open++;
      end
      if (++waited > AXI_TIMEOUT) begin
        bench::fail($sformatf("AXI read address 0x%03h never accepted", rd_addr));
        break;
      end
      @(ctl_drive_ev);
      if (axi_epoch != epoch)
        break;
      if (ar_done) begin
        csr_arvalid = 1'b0;
        csr_araddr = 12'(bench::rnd());
      end
    end
    waited = 0;
    while (ar_done && axi_epoch == epoch) begin
      @(ctl_sample_ev);
      if (axi_epoch != epoch)
        break;
      if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
        rd_data = csr_rdata;
        rd_resp = csr_rresp;
        rd_ok = 1'b1;
        axi_reads_open--;
        @(ctl_drive_ev);
        if (axi_epoch == epoch)
          csr_rready = 1'b0;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        bench::fail($sformatf("no read data for address 0x%03h", rd_addr));
        break;
      end
      if (csr_rvalid === 1'b1 && hold > 0)
        hold--;
      @(ctl_drive_ev);
      if (axi_epoch != epoch)
        break;
      if (hold == 0)
        csr_rready = 1'b1;
    end
    rd_active = 1'b0;
    axi_rd_busy = 1'b0;
    rd_done_id = rd_id;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output logic [1:0] resp, output bit done);
    int id;
    wait_ctl_usable();
    while (axi_wr_busy)
      @(ctl_sample_ev);
    axi_wr_busy = 1'b1;
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_aw_delay = aw_delay;
    wr_w_delay = w_delay;
    wr_b_delay = b_delay;
    id = wr_id + 1;
    wr_id = id;
    while (wr_done_id != id)
      @(ctl_sample_ev);
    resp = wr_resp;
    done = wr_ok;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output logic [1:0] resp, output bit done);
    int id;
    wait_ctl_usable();
    while (axi_rd_busy)
      @(ctl_sample_ev);
    axi_rd_busy = 1'b1;
    rd_addr = addr;
    rd_ar_delay = ar_delay;
    rd_r_delay = r_delay;
    id = rd_id + 1;
    rd_id = id;
    while (rd_done_id != id)
      @(ctl_sample_ev);
    data = rd_data;
    resp = rd_resp;
    done = rd_ok;
  endtask

  task automatic csr_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input int b_delay);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strb, aw_delay, w_delay, b_delay, resp, done);
    if (!done)
      return;
    if (bench::mapped(addr)) begin
      if (resp !== OKAY)
        bench::fail($sformatf("write of 0x%08h to 0x%03h answered %b, not OKAY", data, addr, resp));
      bench::model_write(addr, data, strb, axi_write_core);
    end else if (resp !== SLVERR) begin
      bench::fail($sformatf("write to unmapped offset 0x%03h answered %b, not SLVERR", addr, resp));
    end
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    csr_write_full(addr, data, 4'hf, 0, 0, 0);
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read(addr, 0, 0, data, resp, done);
    if (!done)
      return;
    if (bench::mapped(addr) && resp !== OKAY)
      bench::fail($sformatf("read of 0x%03h answered %b, not OKAY", addr, resp));
    if (!bench::mapped(addr) && (resp !== SLVERR || data !== 32'h0))
      bench::fail($sformatf("read of unmapped offset 0x%03h gave 0x%08h with %b, not 0 with SLVERR", addr, data, resp));
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    csr_read(addr, got);
    if (got !== want)
      bench::fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, got, want));
  endtask

  task automatic check_err(input string what);
    logic [31:0] got;
    csr_read(A_ERR, got);
    if (got[31:6] !== '0)
      bench::fail($sformatf("%s: ERR unused bits read 0x%08h", what, got));
    if ((got[5:0] & m_err_def) !== m_err_def)
      bench::fail($sformatf("%s: ERR 0x%02h is missing flags 0x%02h", what, got[5:0], m_err_def & ~got[5:0]));
    if ((got[5:0] & ~(m_err_def | m_err_maybe)) !== '0)
      bench::fail($sformatf("%s: ERR 0x%02h has unexpected flags 0x%02h", what, got[5:0], got[5:0] & ~(m_err_def | m_err_maybe)));
  endtask

  // waits for the flags that the model has predicted, since an event reaches ERR some cycles later
  task automatic wait_err(input string what);
    logic [31:0] got;
    for (int i = 0; i < 200; i++) begin
      csr_read(A_ERR, got);
      if ((got[5:0] & m_err_def) === m_err_def)
        break;
    end
    check_err(what);
  endtask

  task automatic clear_err();
    logic [31:0] got;
    csr_read(A_ERR, got);
    if (got[5:0] != 0)
      csr_write(A_ERR, {26'b0, got[5:0]});
    m_err_def = '0;
    m_err_maybe = '0;
    csr_expect(A_ERR, 0, "ERR after clearing every flag");
  endtask

  task automatic check_irq(input string what);
    logic [31:0] err;
    logic [31:0] enable;
    bit want;
    csr_read(A_ERR, err);
    csr_read(A_IRQ_EN, enable);
    ctl_wait(3);
    want = |(err[5:0] & enable[5:0]);
    if (csr_irq !== want)
      bench::fail($sformatf("%s: csr_irq %b with ERR 0x%02h and IRQ_EN 0x%02h", what, csr_irq, err[5:0], enable[5:0]));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int polls, input string what);
    logic [31:0] got;
    for (int i = 0; i < polls; i++) begin
      csr_read(A_STATUS, got);
      if ((got & mask) === want)
        return;
      ctl_wait(4);
    end
    bench::fail($sformatf("%s: STATUS 0x%08h, waited for 0x%08h under mask 0x%08h", what, got, want, mask));
  endtask

  // the count takes a transfer one edge after it, and a read samples it at the control edge that
  // accepts the address, which may or may not see the core edge of the same cycle
  task automatic check_results_count(input string what);
    logic [31:0] got;
    longint lo;
    longint hi;
    longint from;
    from = core_in_edge > ctl_out_core - 1 ? core_in_edge : ctl_out_core - 1;
    csr_read(A_RESULTS, got);
    lo = bench::count_results_after(from) - bench::count_results_after(axi_ar_core - 2);
    hi = bench::count_results_after(from) - bench::count_results_after(axi_ar_core - 1);
    if (longint'(got) < lo || longint'(got) > hi)
      bench::fail($sformatf("%s: RESULTS %0d, expected %0d to %0d", what, got, lo, hi));
  endtask

  task automatic show_registers();
    logic [31:0] status;
    logic [31:0] err;
    logic [31:0] results;
    csr_read(A_STATUS, status);
    csr_read(A_ERR, err);
    csr_read(A_RESULTS, results);
    $display("  STATUS 0x%03h ERR 0x%02h RESULTS %0d", status, err, results);
  endtask

  // waits until every dispatched token has returned all of its results
  task automatic wait_done(input longint timeout, input string what);
    longint start;
    start = core_cycle;
    while (!bench::work_done() && !abort_run) begin
      @(core_sample_ev);
      if (core_cycle - start > timeout) begin
        abort_run = 1'b1;
        bench::show_state();
        bench::fail($sformatf("%s: %0d pairs still outstanding after %0d cycles", what, chk_out_total, timeout));
      end
    end
  endtask

  task automatic wait_quiet(input string what);
    wait_done(200000, what);
    core_wait(32);
    wait_status(32'hffff_ffff, STATUS_IDLE, 400, what);
  endtask

  task automatic run_tokens(input int tokens, input string what);
    prod_left += tokens;
    prod_run = 1'b1;
    prod_tiles_run = 1'b1;
    wait_done(300000, what);
  endtask

  task automatic wait_domains();
    while (!(bench::core_quiet() && bench::ctl_quiet()))
      @(core_sample_ev);
    core_wait(4);
  endtask

  task automatic final_checks(input string what);
    wait_quiet(what);
    core_wait(64);
    check_err(what);
    check_results_count(what);
  endtask

  task automatic open_next_pass();
    int next;
    bit waiting;
    logic [31:0] status;
    next = (prod_pass + 1) % PASSES;
    if (prod_pass_used[next]) begin
      waiting = 1;
      while (waiting) begin
        waiting = (prod_wbeats[next] != 0);
        for (int e = 0; e < EXPERTS; e++)
          if (prod_out[e][next] != 0 || chk_out[e][next] != 0)
            waiting = 1;
        if (waiting)
          @(core_sample_ev);
        if (abort_run)
          return;
      end
      for (int i = 0; i < 1000; i++) begin
        csr_read(A_STATUS, status);
        if (!status[next])
          break;
        pass_busy_polls++;
        if (i == 999)
          bench::fail($sformatf("STATUS.PASS_BUSY[%0d] never cleared", next));
      end
      for (int i = 0; i < prod_pass_order.size(); i++)
        if (prod_pass_order[i] == next) begin
          prod_pass_order.delete(i);
          break;
        end
    end
    bench::new_pass_weights(next);
    prod_pass = next;
    prod_pass_used[next] = 1'b1;
    prod_pass_order.push_back(next);
    prod_pass_tokens = 0;
    pass_switches++;
  endtask

  task automatic pass_manager();
    forever begin
      @(core_sample_ev);
      if (prod_pass_wait) begin
        open_next_pass();
        prod_pass_wait = 1'b0;
      end
    end
  endtask

  task automatic send_row(input int t, input int beats);
    bench::new_row(t, bench::chance(prod_extreme_pct));
    bench::push_row(t, 0, beats, 1'b0);
  endtask

  task automatic wait_streams();
    while (!bench::streams_empty()) begin
      @(core_sample_ev);
      if (abort_run)
        return;
    end
    core_wait(8);
  endtask

  task automatic expect_flag(input int b, input string what);
    logic [5:0] mask;
    mask = 6'(1 << b);
    wait_err(what);
    csr_write(A_IRQ_EN, 0);
    check_irq({what, ", IRQ_EN clear"});
    csr_write(A_IRQ_EN, {26'b0, mask});
    check_irq({what, ", its IRQ_EN bit set"});
    csr_write(A_IRQ_EN, {26'b0, ~mask});
    check_irq({what, ", other IRQ_EN bits set"});
    csr_write(A_ERR, {26'b0, ~mask});
    csr_expect(A_ERR, {26'b0, mask}, {what, ", clearing other flags"});
    csr_write(A_IRQ_EN, 32'h3f);
    check_irq({what, ", every IRQ_EN bit set"});
    csr_write(A_ERR, {26'b0, mask});
    csr_expect(A_ERR, 0, {what, ", after writing 1"});
    check_irq({what, ", flag cleared"});
    csr_write(A_IRQ_EN, 0);
    m_err_def = '0;
    m_err_maybe = '0;
  endtask

  task automatic test_workload();
    longint window;
    longint beats;
    longint start_cycle;
    prod_two_pct = 100;
    start_cycle = core_cycle;
    run_tokens(tokens_arg > 0 ? tokens_arg : 320, "workload");
    window = prod_dry_cycle - first_result_cycle;
    beats = bench::count_results_after(first_result_cycle) - bench::count_results_after(prod_dry_cycle);
    // each result beat stands for DEPTH cycles of one array row
    if (window > 0)
      utilization = 100.0 * real'(beats) * DEPTH / (real'(ROWS) * real'(window));
    $display("utilization window: cycles %0d to %0d (first result to last dispatch), %0d result beats",
             first_result_cycle, prod_dry_cycle, beats);
    $display("FIGURE array_utilization_pct %0.1f", utilization);
    $display("FIGURE steady_start_ns %0.1f", real'(first_result_cycle) * period_ps / 1000.0);
    $display("FIGURE steady_end_ns %0.1f", real'(prod_dry_cycle) * period_ps / 1000.0);
    run_cycles = last_result_cycle - start_cycle;
    $display("workload: %0d tokens in %0d cycles, %0d tiles sent", prod_dispatched, run_cycles, prod_tiles_sent);
    final_checks("workload");
  endtask

  task automatic test_backpressure();
    rr_mode = 2;
    prod_two_pct = 85;
    prod_split_pct = 50;
    run_tokens(tokens_arg > 0 ? tokens_arg : 160, "backpressure");
    rr_mode = 0;
    wait_quiet("backpressure");
    test_freeze();
  endtask

  task automatic test_freeze();
    rr_mode = 3;
    prod_two_pct = 100;
    prod_tile_gaps = 2;
    run_tokens(tokens_arg > 0 ? tokens_arg : 120, "freeze");
    rr_mode = 0;
    $display("freeze: %0d held bursts", rr_sweep);
    final_checks("freeze");
  endtask

  task automatic test_underrun();
    prod_tile_gaps = 20;
    drv_gap_pct[WGT] = 10;
    drv_gap_max[WGT] = 8;
    drv_long_pct[WGT] = 1;
    drv_long_max[WGT] = 200;
    run_tokens(tokens_arg > 0 ? tokens_arg : 120, "underrun");
    final_checks("underrun");
  endtask

  task automatic test_stalls();
    int age;
    age = bench::rnd_range(0, 15);
    csr_write(A_CONFIG, age);
    csr_expect(A_CONFIG, age, "CONFIG.AGE_LIMIT");
    for (int s = 0; s < 3; s++) begin
      drv_gap_pct[s] = 30;
      drv_gap_max[s] = 6;
      drv_long_pct[s] = 2;
      drv_long_max[s] = 80;
      drv_random_restart[s] = 1'b1;
    end
    rr_mode = 1;
    rr_pct = 65;
    prod_two_pct = 75;
    prod_split_pct = 50;
    prod_extreme_pct = 25;
    run_tokens(tokens_arg > 0 ? tokens_arg : 180, "stalls");
    rr_mode = 0;

    // the lane walk needs a driver without gaps, since it counts cycles between beats
    for (int s = 0; s < 3; s++) begin
      drv_gap_pct[s] = 0;
      drv_long_pct[s] = 0;
    end
    csr_write(A_CONFIG, CONFIG_RESET);
    lane_walk_case(4);
    final_checks("stalls");
  endtask

  // every lane entry at both values of each bit
  // One expert at a time, so that no tile is released with pairs left.
  task automatic entry_walk_case();
    int index;
    int p;
    bit tiles_run;
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    for (int sweep = 0; sweep < 2; sweep++)
      for (int e = 0; e < EXPERTS && !abort_run; e++) begin
        p = sweep == 0 ? 3 : 0;
        core_reset_now();
        for (int k = 0; k < 8; k++) begin
          index = sweep == 0 ? k : 7 - k;
          for (int b = 0; b < 8; b++) begin
            send_row(8 * index + b, ROW_BEATS);
            bench::push_rt(bench::rt_word(8 * index + b, 1'b1, e, 1'b0, 0, p));
          end
        end
        bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
        wait_done(40000, "entry walk");
      end
    wait_quiet("entry walk");
    $display("entry walk: every entry of the 64 lanes written with both values of each bit");
    prod_tiles_run = tiles_run;
  endtask

  task automatic test_passes();
    int last;
    int next;
    int tokens;
    logic [31:0] status;
    tokens = tokens_arg > 0 ? tokens_arg : 200;
    prod_tokens_per_pass = 20;
    prod_two_pct = 90;
    fork
      pass_manager();
    join_none
    rr_mode = 1;
    rr_pct = 90;
    run_tokens(tokens, "passes");
    rr_mode = 0;
    $display("passes: %0d pass changes, %0d polls found PASS_BUSY set", pass_switches, pass_busy_polls);
    if (pass_switches < 8)
      bench::fail($sformatf("passes: only %0d pass changes, so no pass number was reused", pass_switches));
    wait_quiet("passes");

    // stale tiles of a finished pass fill both buffers while pairs of the next pass wait
    last = prod_pass;
    prod_tokens_per_pass = 0;
    prod_tiles_run = 1'b0;
    open_next_pass();
    next = prod_pass;
    prod_left = 12;
    prod_run = 1'b1;
    while (prod_left > 0 || !bench::streams_empty())
      @(core_sample_ev);
    wait_status(32'h0000_0100, 32'h0000_0100, 100, "pairs of the new pass queued");
    bench::push_tile(0, last, 0, TILE_BEATS, 1'b0, 1'b1);
    bench::push_tile(1, last, 0, TILE_BEATS, 1'b0, 1'b1);
    while (prod_wbeats[last] != 0) begin
      @(core_sample_ev);
      if (abort_run)
        return;
    end
    csr_read(A_STATUS, status);
    $display("passes: tiles of pass %0d loaded while pass %0d waits, STATUS 0x%03h", last, next, status);
    prod_tiles_run = 1'b1;
    wait_done(100000, "passes, stale tiles in both buffers");
    wait_quiet("passes, stale tiles in both buffers");
    entry_walk_case();
    final_checks("passes");
  endtask

  task automatic test_malformed();
    int cut_beats[5] = '{1, 2, 13, 14, 31};
    int s;
    int s2;
    int s3;
    int e;
    int e2;
    csr_write(A_IRQ_EN, 0);
    run_tokens(8, "malformed, first traffic");
    wait_quiet("malformed, first traffic");

    // routing word for a routed slot
    prod_tiles_run = 1'b0;
    s = bench::pick_slot();
    e = bench::rnd_range(0, 7);
    e2 = (e + 3) % 8;
    send_row(s, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b1, e2, 0));
    wait_streams();
    wait_status(32'h0000_0100, 32'h0000_0100, 100, "malformed, routed slot queued");
    bench::push_rt(bench::rt_word(s, 1'b1, (e + 1) % 8, 1'b1, (e + 5) % 8, 1));
    wait_streams();
    expect_flag(F_RT_ROUTED, "RT_ROUTED");
    prod_tiles_run = 1'b1;
    wait_quiet("malformed, routed slot");
    run_tokens(6, "malformed, after RT_ROUTED");
    check_err("malformed, after RT_ROUTED");

    // one expert named twice
    s = bench::pick_slot();
    e = bench::rnd_range(0, 7);
    send_row(s, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b1, e, 2));
    wait_streams();
    expect_flag(F_RT_DUPLICATE, "RT_DUPLICATE");
    wait_quiet("malformed, duplicate expert");
    run_tokens(6, "malformed, after RT_DUPLICATE");
    check_err("malformed, after RT_DUPLICATE");

    // no expert, with the word ahead of its row
    s = bench::pick_slot();
    bench::push_rt(bench::rt_word(s, 1'b0, 5, 1'b0, 2, 0));
    core_wait(40);
    send_row(s, ROW_BEATS);
    wait_streams();
    expect_flag(F_RT_EMPTY, "RT_EMPTY");
    wait_quiet("malformed, no expert");
    send_row(s, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b0, 0, 1'b1, bench::rnd_range(0, 7), 0));
    wait_quiet("malformed, slot reused after RT_EMPTY");
    run_tokens(6, "malformed, after RT_EMPTY");
    check_err("malformed, after RT_EMPTY");

    // row for a routed slot whose pair waits, then for a loaded slot with no routing
    prod_tiles_run = 1'b0;
    s = bench::pick_slot();
    e = bench::rnd_range(0, 7);
    send_row(s, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b0, 0, 0));
    wait_streams();
    wait_status(32'h0000_0100, 32'h0000_0100, 100, "malformed, busy slot queued");
    for (int w = 0; w < ROW_BEATS; w++)
      prod_row[s][w] = bench::rnd64();
    bench::push_row(s, 0, ROW_BEATS, 1'b0);
    s2 = bench::pick_slot();
    send_row(s2, ROW_BEATS);
    bench::push_rt(bench::rt_word(s2, 1'b1, (e + 2) % 8, 1'b0, 0, 0));
    wait_streams();
    expect_flag(F_ACT_SLOT_BUSY, "ACT_SLOT_BUSY, routed slot");
    s3 = bench::pick_slot();
    send_row(s3, ROW_BEATS);
    wait_streams();
    for (int w = 0; w < ROW_BEATS; w++)
      prod_row[s3][w] = bench::rnd64();
    bench::push_row(s3, 0, ROW_BEATS, 1'b0);
    wait_streams();
    expect_flag(F_ACT_SLOT_BUSY, "ACT_SLOT_BUSY, unrouted slot");
    bench::push_rt(bench::rt_word(s3, 1'b1, e, 1'b1, (e + 4) % 8, 0));
    prod_tiles_run = 1'b1;
    wait_quiet("malformed, busy slot");
    run_tokens(6, "malformed, after ACT_SLOT_BUSY");
    check_err("malformed, after ACT_SLOT_BUSY");

    // rows cut by a new first beat, for another slot and for the same slot
    s = bench::pick_slot();
    send_row(s, 10);
    s2 = bench::pick_slot();
    send_row(s2, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b1, bench::rnd_range(0, 7), 1'b0, 0, 0));
    bench::push_rt(bench::rt_word(s2, 1'b1, bench::rnd_range(0, 7), 1'b1, bench::rnd_range(0, 7), 0));
    wait_streams();
    expect_flag(F_ACT_CUT, "ACT_CUT");
    wait_quiet("malformed, cut row");
    s = bench::pick_slot();
    send_row(s, 12);
    send_row(s, ROW_BEATS);
    wait_streams();
    wait_err("ACT_CUT with ACT_SLOT_BUSY");
    clear_err();
    bench::push_rt(bench::rt_word(s, 1'b1, bench::rnd_range(0, 7), 1'b0, 0, 0));
    s2 = bench::pick_slot();
    send_row(s2, ROW_BEATS);
    bench::push_rt(bench::rt_word(s2, 1'b1, bench::rnd_range(0, 7), 1'b0, 0, 0));
    wait_quiet("malformed, row cut by its own slot");
    run_tokens(6, "malformed, after ACT_CUT");
    check_err("malformed, after ACT_CUT");
    foreach (cut_beats[i])
      cut_row_case(cut_beats[i]);

    // tiles cut before their last beat, carrying other contents
    prod_tiles_run = 1'b0;
    s = bench::pick_slot();
    e = bench::rnd_range(0, 7);
    send_row(s, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b0, 0, 0));
    wait_streams();
    bench::push_tile(e, 0, 0, TILE_BEATS - 1, 1'b1, 1'b0);
    bench::push_tile(e, 0, 0, 40, 1'b1, 1'b0);
    wait_streams();
    core_wait(600);
    if (chk_out_total == 0)
      bench::fail("a pair was computed with a cut tile");
    bench::push_tile(e, 0, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();
    expect_flag(F_WGT_CUT, "WGT_CUT");
    prod_tiles_run = 1'b1;
    wait_quiet("malformed, cut tile");
    run_tokens(6, "malformed, after WGT_CUT");
    check_err("malformed, after WGT_CUT");

    // beats that follow no first beat
    for (int i = 0; i < 5; i++)
      bench::push_row(bench::pick_slot(), 7 + i, 8 + i, 1'b0);
    bench::push_tile(3, 0, 40, 49, 1'b1, 1'b0);
    wait_streams();
    s = bench::pick_slot();
    send_row(s, ROW_BEATS);
    bench::push_row(s, 5, 8, 1'b0);
    e = bench::rnd_range(0, 7);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b0, 0, 0));
    prod_tiles_run = 1'b0;
    wait_streams();
    bench::push_tile(e, 0, 0, TILE_BEATS, 1'b0, 1'b0);
    bench::push_tile(e, 0, 100, 104, 1'b1, 1'b0);
    wait_quiet("malformed, beats without a first beat");
    prod_tiles_run = 1'b1;
    run_tokens(6, "malformed, after beats without a first beat");
    final_checks("malformed");
  endtask

  // row cut after its last beat that arrived
  // The tile is zero past that beat, so the sums check every element that arrived, and a cut
  // after an even beat must keep that beat.
  task automatic cut_row_case(input int beats);
    logic [63:0] kept[TILE_BEATS];
    int t;
    int u;
    int e;
    int p;
    int failed;
    longint undefined;
    bit tiles_run;
    string what;
    what = $sformatf("row cut after %0d beats", beats);
    p = prod_pass;
    e = bench::rnd_range(0, 7);
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    failed = errors;
    undefined = results_undefined;
    t = bench::pick_slot();
    bench::new_row(t, 1'b0);
    bench::push_row(t, 0, beats, 1'b0);
    u = bench::pick_slot();
    send_row(u, ROW_BEATS);
    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
    bench::push_rt(bench::rt_word(u, 1'b1, e, 1'b0, 0, p));
    for (int k = 0; k < TILE_BEATS; k++) begin
      kept[k] = prod_w[e][p][k];
      if (k >= 8 * beats)
        prod_w[e][p][k] = '0;
    end
    bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
    for (int k = 0; k < TILE_BEATS; k++)
      prod_w[e][p][k] = kept[k];
    wait_streams();
    wait_err(what);
    clear_err();
    wait_done(20000, what);
    wait_quiet(what);
    if (results_undefined != undefined)
      bench::fail($sformatf("%s: bench fault, the pair's sums were not checked", what));
    if (errors != failed)
      bench::fail($sformatf("%s: %0d checks failed", what, errors - failed));
    prod_tiles_run = tiles_run;
  endtask

  // follows the read presented as the control reset pin rises: it may be taken before the reset
  // reaches the domain, and then be answered or lost, or be taken after the reset
  task automatic ctl_probe_follow(input int entries_before);
    int waited;
    longint at_edge;
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] old_config;
    bit lost;
    bit answered;
    old_config = m_config;
    waited = 0;
    forever begin
      @(ctl_sample_ev);
      if (ctl_probe_live && csr_arready === 1'b1)
        break;
      if (++waited > AXI_TIMEOUT) begin
        bench::fail("read presented as the control reset pin rose was never accepted");
        return;
      end
    end
    at_edge = ctl_cycle;
    lost = (ctl_entries != entries_before) && (at_edge == ctl_in_edge);
    if (!lost)
      axi_reads_open++;
    @(ctl_drive_ev);
    csr_arvalid = 1'b0;
    answered = 1'b0;
    waited = 0;
    while (!lost && !answered) begin
      @(ctl_sample_ev);
      if (ctl_entries != entries_before && ctl_in_edge >= at_edge) begin
        lost = 1'b1;
      end else if (csr_rvalid === 1'b1) begin
        answered = 1'b1;
        data = csr_rdata;
        axi_reads_open--;
        want = (ctl_entries == entries_before) ? old_config : CONFIG_RESET;
        if (data !== want || csr_rresp !== OKAY)
          bench::fail($sformatf("read of CONFIG around a control reset gave 0x%08h with %b, expected 0x%08h", data,
                                csr_rresp, want));
      end else if (++waited > AXI_TIMEOUT) begin
        bench::fail("no read data for the read presented as the control reset pin rose");
        return;
      end
    end
    @(ctl_drive_ev);
    csr_rready = 1'b0;
    ctl_probe_live = 1'b0;
    axi_rd_busy = 1'b0;
    $display("  control probe accepted at control edge %0d, reset entered at %0d: %s", at_edge, ctl_in_edge,
             lost ? "lost to the reset" : "answered");
    wait_ctl_usable();
    csr_expect(A_CONFIG, CONFIG_RESET, "CONFIG after the control reset");
  endtask

  task automatic ctl_hold_transaction(input bit write);
    int waited;
    wait_ctl_usable();
    while (axi_wr_busy || axi_rd_busy)
      @(ctl_sample_ev);
    axi_wr_busy = 1'b1;
    axi_rd_busy = 1'b1;
    @(ctl_drive_ev);
    if (write) begin
      csr_awaddr = A_IRQ_EN;
      csr_awvalid = 1'b1;
    end else begin
      csr_araddr = A_IRQ_EN;
      csr_arvalid = 1'b1;
      csr_rready = 1'b0;
    end
    waited = 0;
    forever begin
      @(ctl_sample_ev);
      if ((write ? csr_awready : csr_arready) === 1'b1)
        break;
      if (++waited > AXI_TIMEOUT) begin
        bench::fail("held transaction never accepted");
        return;
      end
    end
    if (!write)
      axi_reads_open++;
    @(ctl_drive_ev);
    csr_awvalid = 1'b0;
    csr_arvalid = 1'b0;
    if (!write) begin
      waited = 0;
      while (csr_rvalid !== 1'b1) begin
        @(ctl_sample_ev);
        if (++waited > AXI_TIMEOUT) begin
          bench::fail("held read never answered");
          return;
        end
      end
    end
  endtask

  task automatic reset_case(input int kind, input int tokens);
    bit core_part;
    bit ctl_part;
    int ctl_entries_before;
    int waited;
    longint checked_before;
    core_part = (kind == R_ROW || kind == R_TILE || kind == R_RESULT || kind == R_BOTH);
    ctl_part = (kind == R_CTL_WRITE || kind == R_CTL_READ || kind == R_BOTH);
    $display("reset case: %s", reset_names[kind]);
    csr_write(A_CONFIG, 5);
    csr_write(A_IRQ_EN, 32'h15);
    ctl_entries_before = ctl_entries;
    checked_before = results_checked;

    prod_left += tokens;
    prod_run = 1'b1;
    prod_tiles_run = 1'b1;
    waited = 0;
    forever begin
      @(core_sample_ev);
      if (kind == R_ROW || kind == R_BOTH || kind == R_CTL_WRITE || kind == R_CTL_READ) begin
        if (drv_valid[ACT] && !drv_cur[ACT].stale && drv_cur[ACT].pos >= 4 && drv_cur[ACT].pos <= 27)
          break;
      end else if (kind == R_TILE) begin
        if (drv_valid[WGT] && !drv_cur[WGT].stale && drv_cur[WGT].pos >= 20 && drv_cur[WGT].pos <= 230)
          break;
      end else if (results_checked > checked_before) begin
        break;
      end
      if (++waited > 100000) begin
        bench::fail($sformatf("%s: traffic never reached the point of the reset", reset_names[kind]));
        return;
      end
    end
    if (kind == R_RESULT) begin
      rr_force = 1'b1;
      rr_force_level = 1'b0;
      waited = 0;
      while (res_valid !== 1'b1) begin
        @(core_sample_ev);
        if (++waited > 20000) begin
          bench::fail("no result beat came while res_ready was held low");
          return;
        end
      end
      core_wait(2);
    end
    if (ctl_part)
      ctl_hold_transaction(kind != R_CTL_READ);

    stale_fill = core_part;
    if (core_part) begin
      core_rst_len = 2;
      core_rst_req = 1'b1;
    end
    if (ctl_part) begin
      ctl_rst_len = 4;
      ctl_rst_req = 1'b1;
      ctl_probe_armed = 1'b1;
    end
    @(core_drive_ev);
    stale_fill = 1'b0;
    if (ctl_part)
      ctl_probe_follow(ctl_entries_before);
    wait_domains();
    rr_force = 1'b0;

    prod_left += tokens / 2;
    wait_done(300000, reset_names[kind]);
    wait_quiet(reset_names[kind]);
    check_err(reset_names[kind]);
    if (ctl_part) begin
      csr_expect(A_CONFIG, CONFIG_RESET, {reset_names[kind], ": CONFIG"});
      csr_expect(A_IRQ_EN, 0, {reset_names[kind], ": IRQ_EN"});
    end else begin
      csr_expect(A_CONFIG, 5, {reset_names[kind], ": CONFIG kept"});
      csr_expect(A_IRQ_EN, 32'h15, {reset_names[kind], ": IRQ_EN kept"});
    end
    check_irq(reset_names[kind]);
    check_results_count(reset_names[kind]);
    clear_err();
    csr_write(A_IRQ_EN, 0);
    $display("  %0d results after the reset case began, %0d pairs lost to resets so far", results_checked - checked_before,
             pairs_lost);
  endtask

  task automatic test_resets();
    reset_case(R_ROW, 40);
    reset_case(R_TILE, 40);
    reset_case(R_RESULT, 40);
    reset_case(R_CTL_WRITE, 24);
    reset_case(R_CTL_READ, 24);
    reset_case(R_BOTH, 40);
    final_checks("resets");
  endtask

  // resets in each cycle of a register access, and around error events that cross between the clocks
  task automatic sweep_core_reset_in_access();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [31:0] value;
    for (int d = 0; d < 8; d++) begin
      value = 32'(bench::rnd_range(1, 63));
      fork
        csr_write_full(A_IRQ_EN, value, 4'hf, 0, 0, 0);
        begin
          axi_read(A_STATUS, 0, 0, data, resp, done);
          if (done && resp !== OKAY)
            bench::fail("STATUS read across a core reset not OKAY");
        end
        begin
          core_wait(d);
          core_rst_len = 2;
          core_rst_req = 1'b1;
        end
      join
      wait_domains();
      csr_expect(A_IRQ_EN, value, $sformatf("IRQ_EN written across a core reset at offset %0d", d));
      check_results_count($sformatf("RESULTS after a core reset at offset %0d", d));
      run_tokens(4, "traffic after a core reset in a register access");
    end
    csr_write(A_IRQ_EN, 0);
    wait_quiet("core resets in register accesses");
  endtask

  task automatic sweep_ctl_reset_in_access();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int entries_before;
    for (int d = 0; d < 10; d++) begin
      csr_write(A_IRQ_EN, 32'h2a);
      prod_left += 4;
      prod_run = 1'b1;
      prod_tiles_run = 1'b1;
      entries_before = ctl_entries;
      fork
        csr_write_full(A_CONFIG, 32'(bench::rnd_range(0, 15)), 4'hf, 0, d % 3, 0);
        axi_read(A_RESULTS, d % 2, 0, data, resp, done);
        begin
          core_wait(d);
          ctl_rst_len = 4;
          ctl_rst_req = 1'b1;
          ctl_probe_armed = 1'b1;
          @(core_drive_ev);
          ctl_probe_follow(entries_before);
        end
      join
      wait_domains();
      csr_expect(A_CONFIG, CONFIG_RESET, $sformatf("CONFIG after a control reset at offset %0d", d));
      csr_expect(A_IRQ_EN, 0, $sformatf("IRQ_EN after a control reset at offset %0d", d));
      wait_done(100000, "traffic across a control reset in a register access");
      check_err($sformatf("ERR after a control reset at offset %0d", d));
    end
    wait_quiet("control resets in register accesses");
  endtask

  task automatic sweep_reset_at_event(input bit core);
    int s;
    longint accepted;
    int entries_before;
    for (int d = 0; d < 10; d++) begin
      s = bench::pick_slot();
      send_row(s, ROW_BEATS);
      wait_streams();
      accepted = drv_accepted[RT];
      bench::push_rt(bench::rt_word(s, 1'b0, 0, 1'b0, 0, 0));
      while (drv_accepted[RT] == accepted)
        @(core_sample_ev);
      core_wait(d);
      entries_before = ctl_entries;
      if (core) begin
        core_rst_len = 2;
        core_rst_req = 1'b1;
      end else begin
        ctl_rst_len = 4;
        ctl_rst_req = 1'b1;
        ctl_probe_armed = 1'b1;
      end
      @(core_drive_ev);
      if (!core)
        ctl_probe_follow(entries_before);
      wait_domains();
      core_wait(40);
      check_err($sformatf("ERR after a %s reset %0d cycles after an RT_EMPTY word", core ? "core" : "control", d));
      clear_err();
      wait_quiet("reset at an error event");
    end
  endtask

  // RESULTS read across a core reset
  // The simulator shows the clear one edge early where ctl_clk rises after clk.
  task automatic results_read_core_reset(input int delay);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint from;
    longint old_count;
    longint entry;
    longint read_edge;
    longint cleared;
    string what;
    what = $sformatf("RESULTS read %0d cycles after the core reset pin falls", delay);
    run_tokens(1, what);
    wait_quiet(what);
    // odd delays move the pin by one core cycle against the control clock
    core_wait(delay % 2);
    from = core_in_edge > ctl_out_core - 1 ? core_in_edge : ctl_out_core - 1;
    old_count = bench::count_results_after(from);
    fork
      begin
        core_rst_len = 2;
        core_rst_req = 1'b1;
      end
      begin
        core_wait(delay);
        axi_read(A_RESULTS, 0, 0, data, resp, done);
      end
    join
    wait_domains();
    entry = core_in_edge;
    read_edge = axi_ar_core;
    cleared = entry + (ctl_offset_ps == 0 ? 2 : 1);
    $display("  %s: accepted after core edge %0d, core in reset from edge %0d, read %0d of %0d", what, read_edge,
             entry, data, old_count);
    if (!done || resp !== OKAY)
      bench::fail($sformatf("%s: the read did not complete with OKAY", what));
    else if (old_count == 0)
      bench::fail($sformatf("%s: bench fault, no result to count before the reset", what));
    else if (longint'(data) != (read_edge >= cleared ? 0 : old_count))
      bench::fail($sformatf("%s: RESULTS %0d accepted after core edge %0d with the core in reset from edge %0d, expected %0d",
                            what, data, read_edge, entry, read_edge >= cleared ? 0 : old_count));
  endtask

  // result beats across the end of a control reset
  task automatic results_burst_ctl_reset(input int delay);
    int waited;
    longint first_edge;
    string what;
    what = $sformatf("result beats released %0d cycles after the control reset pin falls", delay);
    rr_force = 1'b1;
    rr_force_level = 1'b0;
    prod_left += 8;
    prod_run = 1'b1;
    prod_tiles_run = 1'b1;
    waited = 0;
    while (res_valid !== 1'b1) begin
      @(core_sample_ev);
      if (++waited > 20000) begin
        bench::fail($sformatf("%s: no result beat came while res_ready was held low", what));
        return;
      end
    end
    // the drain and the port fill behind the first group's beats
    core_wait(400);
    ctl_rst_len = 4;
    ctl_rst_req = 1'b1;
    core_wait(delay);
    rr_force_level = 1'b1;
    first_edge = edge_now;
    wait_domains();
    rr_force = 1'b0;
    $display("  %s: %0d beats from edge %0d to the control reset's end after core edge %0d, %0d after it", what,
             bench::count_results_after(first_edge) - bench::count_results_after(ctl_out_core), first_edge,
             ctl_out_core, bench::count_results_after(ctl_out_core) - bench::count_results_after(ctl_out_core + 8));
    wait_done(100000, what);
    wait_quiet(what);
    check_results_count(what);
    csr_expect(A_CONFIG, CONFIG_RESET, {what, ": CONFIG"});
    check_err(what);
  endtask

  // outputs held high as each reset arrives
  task automatic held_outputs_reset(input bit core, input bit ctl);
    logic [31:0] data;
    logic [1:0] resp[2];
    bit done[2];
    int saved_mode;
    int saved_pct;
    int waited;
    int slot;
    string what;
    what = {core ? (ctl ? "both resets" : "core reset") : "control reset", " with its outputs held high"};
    $display("reset case: %s", what);
    saved_mode = rr_mode;
    saved_pct = rr_pct;
    if (ctl) begin
      // raise csr_irq
      slot = bench::pick_slot();
      send_row(slot, ROW_BEATS);
      wait_streams();
      bench::push_rt(bench::rt_word(slot, 1'b0, 0, 1'b0, 0, 0));
      wait_streams();
      csr_write(A_IRQ_EN, 32'h3f);
      waited = 0;
      while (csr_irq !== 1'b1) begin
        @(ctl_sample_ev);
        if (++waited > 40) begin
          bench::fail($sformatf("%s: csr_irq did not rise for an empty routing word", what));
          return;
        end
      end
    end
    if (core) begin
      // res_ready is held low through its mode, because the core pin's rise releases rr_force
      rr_mode = 1;
      rr_pct = 0;
      prod_left += 4;
      prod_run = 1'b1;
      prod_tiles_run = 1'b1;
      waited = 0;
      while (res_valid !== 1'b1) begin
        @(core_sample_ev);
        if (++waited > 20000) begin
          bench::fail($sformatf("%s: no result beat came while res_ready was held low", what));
          return;
        end
      end
    end
    if (ctl) begin
      fork
        axi_write(A_IRQ_EN, 32'h3f, 4'hf, 0, 0, 50, resp[0], done[0]);
        axi_read(A_ID, 0, 50, data, resp[1], done[1]);
      join_none
      waited = 0;
      while (!(csr_bvalid === 1'b1 && csr_rvalid === 1'b1)) begin
        @(ctl_sample_ev);
        if (++waited > 40) begin
          bench::fail($sformatf("%s: the write response and read data were not both held", what));
          return;
        end
      end
    end
    if (core) begin
      core_rst_len = 2;
      core_rst_req = 1'b1;
    end
    if (ctl) begin
      ctl_rst_len = 4;
      ctl_rst_req = 1'b1;
    end
    @(core_drive_ev);
    wait_domains();
    rr_mode = saved_mode;
    rr_pct = saved_pct;
    wait_done(100000, what);
    wait_quiet(what);
    check_err(what);
    check_irq(what);
    check_results_count(what);
    clear_err();
  endtask

  // first access after each reset
  task automatic first_access_case(input bit core, input bit ctl);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [31:0] value;
    string what;
    what = {core ? (ctl ? "both resets" : "core reset") : "control reset", ", access in the first cycle after"};
    $display("reset case: %s", what);
    value = 32'(bench::rnd_range(1, 63));
    prod_run = 1'b1;
    prod_tiles_run = 1'b1;
    if (core) begin
      core_rst_len = 2;
      core_rst_req = 1'b1;
    end
    if (ctl) begin
      ctl_rst_len = 4;
      ctl_rst_req = 1'b1;
    end
    @(core_drive_ev);
    fork
      if (core) begin
        // the producer is held while the pin is low and dispatches in the first cycle out of reset
        prod_left += 3;
        while (!bench::core_quiet())
          @(core_sample_ev);
        $display("  core left reset at edge %0d, first token dispatched for the next cycle", edge_now);
        if (!ctl) begin
          axi_read(A_RESULTS, 0, 0, data, resp, done);
          if (!done || resp !== OKAY || data !== 0)
            bench::fail($sformatf("%s: RESULTS read 0x%08h with %b after the core reset", what, data, resp));
        end
      end
      if (ctl) begin
        wait_ctl_usable();
        $display("  control domain left reset at control edge %0d", ctl_cycle);
        fork
          begin
            axi_write(A_IRQ_EN, value, 4'hf, 0, 0, 0, resp, done);
            if (!done || resp !== OKAY)
              bench::fail($sformatf("%s: write of IRQ_EN not answered OKAY", what));
            else
              bench::model_write(A_IRQ_EN, value, 4'hf, axi_write_core);
          end
          begin
            axi_read(A_CONFIG, 0, 0, data, resp, done);
            if (!done || resp !== OKAY || data !== CONFIG_RESET)
              bench::fail($sformatf("%s: CONFIG read 0x%08h with %b", what, data, resp));
          end
        join
        $display("  write accepted at control edges %0d and %0d, read at %0d", axi_aw_edge, axi_w_edge, axi_ar_edge);
        csr_expect(A_IRQ_EN, value, {what, ": IRQ_EN written in the first cycle"});
      end
    join
    wait_done(100000, what);
    wait_quiet(what);
    check_err(what);
    check_irq(what);
    check_results_count(what);
    csr_write(A_IRQ_EN, 0);
  endtask

  // both pins apart in mid-row
  task automatic both_resets_apart(input int lead, input int tokens);
    int waited;
    string what;
    what = $sformatf("both resets, the core pin %0d cycles after the control pin", lead);
    $display("reset case: %s", what);
    csr_write(A_CONFIG, 5);
    csr_write(A_IRQ_EN, 32'h15);
    prod_left += tokens;
    prod_run = 1'b1;
    prod_tiles_run = 1'b1;
    waited = 0;
    while (!(drv_valid[ACT] && !drv_cur[ACT].stale && drv_cur[ACT].pos >= 4 && drv_cur[ACT].pos <= 27)) begin
      @(core_sample_ev);
      if (++waited > 100000) begin
        bench::fail($sformatf("%s: traffic never reached the point of the reset", what));
        return;
      end
    end
    if (lead < 0) begin
      stale_fill = 1'b1;
      core_rst_len = 2;
      core_rst_req = 1'b1;
      @(core_drive_ev);
      stale_fill = 1'b0;
      core_wait(-lead);
      ctl_rst_len = 4;
      ctl_rst_req = 1'b1;
    end else begin
      ctl_rst_len = 4;
      ctl_rst_req = 1'b1;
      core_wait(lead);
      stale_fill = 1'b1;
      core_rst_len = 2;
      core_rst_req = 1'b1;
      @(core_drive_ev);
      stale_fill = 1'b0;
    end
    wait_domains();
    prod_left += tokens / 2;
    wait_done(300000, what);
    wait_quiet(what);
    check_err(what);
    csr_expect(A_CONFIG, CONFIG_RESET, {what, ": CONFIG"});
    csr_expect(A_IRQ_EN, 0, {what, ": IRQ_EN"});
    check_irq(what);
    check_results_count(what);
    clear_err();
  endtask

  // both pins in each cycle of a register access
  // The master keeps the access going after the pins fall, so that a read can be accepted or
  // answered while the core is in reset and the control domain is not yet.
  task automatic both_resets_in_access(input bit results);
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    bit done;
    bit write_done;
    logic [31:0] value;
    longint from;
    longint old_count;
    longint entry;
    longint read_edge;
    longint cleared;
    longint read_before;
    longint address_before;
    longint data_before;
    int cycle;
    string access;
    string what;
    if (results)
      access = "a RESULTS read";
    else
      access = "a STATUS read and an IRQ_EN write";
    for (int step = 0; step < 24; step++) begin
      cycle = step / 2 - 6;
      what = $sformatf("both reset pins falling at cycle %0d of %s, control phase %0d", cycle, access, step % 2);
      if (results)
        run_tokens(1, what);
      wait_quiet(what);
      core_wait(step % 2);
      from = core_in_edge > ctl_out_core - 1 ? core_in_edge : ctl_out_core - 1;
      old_count = bench::count_results_after(from);
      value = 32'(bench::rnd_range(1, 63));
      ctl_access_kept = 1'b1;
      done = 1'b0;
      write_done = 1'b0;
      read_before = axi_ar_edge;
      address_before = axi_aw_edge;
      data_before = axi_w_edge;
      fork
        begin
          core_wait(cycle < 0 ? -cycle : 0);
          fork
            if (!results)
              axi_write(A_IRQ_EN, value, 4'hf, 0, 0, 0, write_resp, write_done);
            axi_read(results ? A_RESULTS : A_STATUS, 0, 0, data, resp, done);
          join
        end
        begin
          core_wait(cycle > 0 ? cycle : 0);
          core_rst_len = 2;
          core_rst_req = 1'b1;
          ctl_rst_len = 4;
          ctl_rst_req = 1'b1;
          @(core_drive_ev);
        end
      join
      wait_domains();
      entry = core_in_edge;
      read_edge = axi_ar_core;
      cleared = entry + (ctl_offset_ps == 0 ? 2 : 1);

      // a response due at or before the edge that puts the domain in reset must come
      if (!done && axi_ar_edge != read_before && axi_ar_edge + 1 <= ctl_in_edge)
        bench::fail($sformatf("%s: read accepted at control edge %0d not answered, with the control domain in reset from edge %0d",
                              what, axi_ar_edge, ctl_in_edge));
      if (!results && !write_done && axi_aw_edge != address_before && axi_w_edge != data_before &&
          (axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge) + 2 <= ctl_in_edge)
        bench::fail($sformatf("%s: write accepted at control edges %0d and %0d not answered, with the control domain in reset from edge %0d",
                              what, axi_aw_edge, axi_w_edge, ctl_in_edge));

      // a write answered after the control reset ended
      if (write_done && write_resp !== OKAY)
        bench::fail($sformatf("%s: IRQ_EN write answered %b, not OKAY", what, write_resp));
      m_irq_en = (write_done && axi_b_edge > ctl_in_edge) ? {26'b0, value[5:0]} : '0;

      if (!done) begin
        $display("  %s: read lost to the control reset", what);
      end else begin
        $display("  %s: read accepted after core edge %0d, core in reset from edge %0d, read 0x%08h", what, read_edge,
                 entry, data);
        if (resp !== OKAY)
          bench::fail($sformatf("%s: read answered %b, not OKAY", what, resp));
        else if (results && old_count == 0)
          bench::fail($sformatf("%s: bench fault, no result to count before the reset", what));
        else if (results && longint'(data) != (read_edge >= cleared ? 0 : old_count))
          bench::fail($sformatf("%s: RESULTS %0d accepted after core edge %0d with the core in reset from edge %0d, expected %0d",
                                what, data, read_edge, entry, read_edge >= cleared ? 0 : old_count));
        // IDLE is not stated while the core is in reset, and the slice reads 0 there
        else if (!results && (data[8:0] !== '0 || (read_edge < cleared && data !== STATUS_IDLE)))
          bench::fail($sformatf("%s: STATUS 0x%08h accepted after core edge %0d with the core in reset from edge %0d",
                                what, data, read_edge, entry));
      end
      csr_expect(A_IRQ_EN, m_irq_en, {what, ": IRQ_EN"});
      csr_expect(A_CONFIG, CONFIG_RESET, {what, ": CONFIG"});
      check_results_count(what);
      check_err(what);
    end
    csr_write(A_IRQ_EN, 0);
  endtask

  // reset edges through the crossings, held outputs and first accesses
  task automatic reset_edge_cases(input int tokens);
    int leads[4] = '{-3, 1, 4, 7};
    for (int d = 0; d < 6; d++)
      results_read_core_reset(d);
    results_burst_ctl_reset(10);
    results_burst_ctl_reset(11);
    held_outputs_reset(1'b1, 1'b0);
    held_outputs_reset(1'b0, 1'b1);
    first_access_case(1'b1, 1'b0);
    first_access_case(1'b0, 1'b1);
    first_access_case(1'b1, 1'b1);
    foreach (leads[i])
      both_resets_apart(leads[i], tokens);
    both_resets_in_access(1'b0);
    both_resets_in_access(1'b1);
  endtask

  task automatic test_reset_random();
    // the core ran from its random state while the control domain was out of reset
    if (alone_start)
      clear_err();
    reset_case(R_ROW, 24);
    reset_case(R_TILE, 24);
    reset_case(R_RESULT, 24);
    reset_case(R_CTL_WRITE, 16);
    reset_case(R_CTL_READ, 16);
    reset_case(R_BOTH, 24);
    sweep_core_reset_in_access();
    sweep_ctl_reset_in_access();
    sweep_reset_at_event(1'b1);
    sweep_reset_at_event(1'b0);
    reset_edge_cases(8);
    final_checks("reset_random");
  endtask

  // register map
  // the flag's control edge, from the first csr_irq that it raises two control edges later
  task automatic flag_latency(input int b, input string what, input int lo, input int hi);
    longint latency;
    int waited;
    waited = 0;
    while (csr_irq !== 1'b1 && !abort_run) begin
      @(ctl_sample_ev);
      if (++waited > 200) begin
        bench::fail($sformatf("%s: csr_irq never rose", what));
        return;
      end
    end
    latency = ctl_core_edge - 4 - m_err_last[b];
    $display("  %s: flag set at the control edge %0d core cycles after the transfer that caused it", what, latency);
    if (latency < lo || latency > hi)
      bench::fail($sformatf("%s: flag set %0d core cycles after its cause, outside %0d to %0d", what, latency, lo, hi));
    csr_write(A_IRQ_EN, 0);
    clear_err();
  endtask

  task automatic flag_latency_cases();
    int s;
    int s2;
    int e;
    prod_tiles_run = 1'b0;
    e = bench::rnd_range(0, 7);

    s = bench::pick_slot();
    send_row(s, ROW_BEATS);
    wait_streams();
    csr_write(A_IRQ_EN, 32'h4);
    bench::push_rt(bench::rt_word(s, 1'b0, 0, 1'b0, 0, 0));
    flag_latency(F_RT_EMPTY, "RT_EMPTY", 3, 5);

    s = bench::pick_slot();
    send_row(s, ROW_BEATS);
    wait_streams();
    csr_write(A_IRQ_EN, 32'h2);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b1, e, 0));
    flag_latency(F_RT_DUPLICATE, "RT_DUPLICATE", 3, 5);

    wait_streams();
    csr_write(A_IRQ_EN, 32'h1);
    bench::push_rt(bench::rt_word(s, 1'b1, (e + 1) % 8, 1'b0, 0, 0));
    flag_latency(F_RT_ROUTED, "RT_ROUTED", 3, 5);

    csr_write(A_IRQ_EN, 32'h8);
    send_row(s, ROW_BEATS);
    flag_latency(F_ACT_SLOT_BUSY, "ACT_SLOT_BUSY", 2, 4);
    wait_streams();

    s = bench::pick_slot();
    s2 = bench::pick_slot();
    csr_write(A_IRQ_EN, 32'h10);
    send_row(s, 10);
    send_row(s2, ROW_BEATS);
    flag_latency(F_ACT_CUT, "ACT_CUT", 2, 4);
    wait_streams();
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b0, 0, 0));
    bench::push_rt(bench::rt_word(s2, 1'b1, e, 1'b0, 0, 0));

    csr_write(A_IRQ_EN, 32'h20);
    bench::push_tile(e, 0, 0, 40, 1'b1, 1'b0);
    bench::push_tile(e, 0, 0, TILE_BEATS, 1'b0, 1'b0);
    flag_latency(F_WGT_CUT, "WGT_CUT", 2, 4);
    prod_tiles_run = 1'b1;
    wait_quiet("csr, flag latencies");
  endtask

  task automatic test_csr();
    logic [11:0] unmapped[16] = '{12'h018, 12'h01c, 12'h020, 12'h03c, 12'h040, 12'h080, 12'h100, 12'h200,
                                  12'h400, 12'h404, 12'h408, 12'h410, 12'h800, 12'h80c, 12'hffc, 12'h7f8};
    int delays[7][3] = '{'{0, 0, 0}, '{0, 3, 0}, '{3, 0, 0}, '{0, 1, 2}, '{1, 0, 1}, '{5, 2, 3}, '{2, 6, 0}};
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit done;
    bit read_done;
    longint write_edge;
    int same_cycle;
    int s;
    longint accepted;
    longint rt_edge;
    logic [31:0] status;
    int e;

    // reset values
    csr_expect(A_ID, ID_VALUE, "ID");
    csr_expect(A_CONFIG, CONFIG_RESET, "CONFIG reset value");
    csr_expect(A_ERR, 0, "ERR reset value");
    csr_expect(A_IRQ_EN, 0, "IRQ_EN reset value");
    csr_expect(A_STATUS, STATUS_IDLE, "STATUS when idle");
    csr_expect(A_RESULTS, 0, "RESULTS reset value");
    if (csr_irq !== 1'b0)
      bench::fail("csr_irq high after reset");

    // low address bits
    for (int a = 1; a < 4; a++)
      csr_expect(12'(a), ID_VALUE, "ID with low address bits set");
    csr_write(12'h006, 32'h3);
    csr_expect(A_CONFIG, 32'h3, "CONFIG written with low address bits set");

    // unmapped offsets
    foreach (unmapped[i]) begin
      csr_read(unmapped[i], data);
      csr_write(unmapped[i], 32'hffff_ffff);
    end
    csr_expect(A_CONFIG, 32'h3, "CONFIG after writes to unmapped offsets");
    csr_expect(A_IRQ_EN, 0, "IRQ_EN after writes to unmapped offsets");
    csr_expect(A_ERR, 0, "ERR after writes to unmapped offsets");

    // read-only registers
    csr_write(A_ID, 32'hffff_ffff);
    csr_write(A_STATUS, 32'hffff_ffff);
    csr_write(A_RESULTS, 32'hffff_ffff);
    csr_expect(A_ID, ID_VALUE, "ID after a write");
    csr_expect(A_STATUS, STATUS_IDLE, "STATUS after a write");
    csr_expect(A_RESULTS, 0, "RESULTS after a write");

    // read-write registers and unused bits
    csr_write(A_CONFIG, 32'hffff_ffff);
    csr_expect(A_CONFIG, 32'hf, "CONFIG unused bits");
    csr_write(A_CONFIG, 32'h0);
    csr_expect(A_CONFIG, 32'h0, "CONFIG written 0");
    csr_write(A_CONFIG, 32'h1234_5677);
    csr_expect(A_CONFIG, 32'h7, "CONFIG");
    csr_write(A_IRQ_EN, 32'hffff_ffff);
    csr_expect(A_IRQ_EN, 32'h3f, "IRQ_EN unused bits");
    csr_write(A_IRQ_EN, 32'h0);
    csr_expect(A_IRQ_EN, 32'h0, "IRQ_EN written 0");

    // byte strobes
    csr_write_full(A_CONFIG, 32'h5, 4'h0, 0, 0, 0);
    csr_expect(A_CONFIG, 32'h7, "CONFIG written with no strobes");
    csr_write_full(A_CONFIG, 32'h5, 4'he, 0, 0, 0);
    csr_expect(A_CONFIG, 32'h7, "CONFIG written without byte 0");
    csr_write_full(A_CONFIG, 32'hffff_ff05, 4'h1, 0, 0, 0);
    csr_expect(A_CONFIG, 32'h5, "CONFIG written by byte 0 alone");
    csr_write_full(A_IRQ_EN, 32'h3f, 4'he, 0, 0, 0);
    csr_expect(A_IRQ_EN, 32'h0, "IRQ_EN written without byte 0");
    csr_write_full(A_IRQ_EN, 32'h21, 4'h1, 0, 0, 0);
    csr_expect(A_IRQ_EN, 32'h21, "IRQ_EN written by byte 0 alone");
    csr_write(A_IRQ_EN, 0);

    // address and data in either order, and late ready on the responses
    foreach (delays[i]) begin
      value = 32'(bench::rnd_range(0, 15));
      csr_write_full(A_CONFIG, value, 4'hf, delays[i][0], delays[i][1], delays[i][2]);
      axi_read(A_CONFIG, delays[i][2], delays[i][1], data, resp, done);
      if (data !== value || resp !== OKAY)
        bench::fail($sformatf("CONFIG 0x%08h after a write with delays %0d %0d %0d, expected 0x%08h", data, delays[i][0],
                       delays[i][1], delays[i][2], value));
    end

    // a read and a write of one register in the same cycle
    same_cycle = 0;
    for (int i = 0; i < 12; i++) begin
      logic [11:0] addr;
      addr = (i % 2 == 1) ? A_IRQ_EN : A_CONFIG;
      csr_read(addr, old);
      value = 32'(bench::rnd_range(0, 15)) ^ old;
      fork
        axi_write(addr, value, 4'hf, int'(i % 3 == 2), 0, 0, resp, done);
        axi_read(addr, int'(i % 4 == 3), 0, data, read_resp, read_done);
      join
      bench::model_write(addr, value, 4'hf, axi_write_core);
      write_edge = axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge;
      if (axi_ar_edge == write_edge) begin
        same_cycle++;
        if (data !== old)
          bench::fail($sformatf("read of 0x%03h in the cycle of its write gave 0x%08h, expected the old 0x%08h", addr, data,
                         old));
      end else if (axi_ar_edge > axi_b_edge && data !== (addr == A_CONFIG ? m_config : m_irq_en)) begin
        bench::fail($sformatf("read of 0x%03h after its write gave 0x%08h", addr, data));
      end
    end
    $display("csr: %0d of 12 read and write pairs met in one cycle", same_cycle);
    csr_write(A_IRQ_EN, 0);
    csr_write(A_CONFIG, CONFIG_RESET);

    // error flags, write-one-to-clear and the interrupt
    run_tokens(10, "csr, traffic");
    wait_quiet("csr, traffic");
    check_results_count("RESULTS after 10 tokens");
    s = bench::pick_slot();
    send_row(s, ROW_BEATS);
    bench::push_rt(bench::rt_word(s, 1'b0, 0, 1'b0, 0, 0));
    wait_streams();
    wait_err("csr, RT_EMPTY");
    check_irq("csr, RT_EMPTY with IRQ_EN clear");
    csr_write(A_ERR, 0);
    csr_expect(A_ERR, 32'h4, "ERR after writing 0");
    csr_write_full(A_ERR, 32'h4, 4'he, 0, 0, 0);
    csr_expect(A_ERR, 32'h4, "ERR after writing 1 without byte 0");
    csr_write(A_IRQ_EN, 32'h4);
    check_irq("csr, RT_EMPTY enabled");
    csr_write(A_ERR, 32'h3b);
    csr_expect(A_ERR, 32'h4, "ERR after clearing other bits");
    fork
      axi_write(A_ERR, 32'h4, 4'hf, 0, 0, 0, resp, done);
      axi_read(A_ERR, 0, 0, data, read_resp, read_done);
    join
    bench::model_write(A_ERR, 32'h4, 4'hf, axi_write_core);
    write_edge = axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge;
    if (axi_ar_edge == write_edge && data !== 32'h4)
      bench::fail($sformatf("ERR read in the cycle of its clear gave 0x%08h, expected 0x4", data));
    csr_expect(A_ERR, 0, "ERR after writing 1");
    check_irq("csr, flag cleared");
    wait_quiet("csr, RT_EMPTY");

    // a clear that meets the event of its own flag
    for (int d = 0; d < 12; d++) begin
      s = bench::pick_slot();
      send_row(s, ROW_BEATS);
      wait_streams();
      accepted = drv_accepted[RT];
      fork
        begin
          core_wait(d);
          bench::push_rt(bench::rt_word(s, 1'b0, 0, 1'b0, 0, 0));
          while (drv_accepted[RT] == accepted)
            @(core_sample_ev);
          rt_edge = core_cycle;
        end
        csr_write(A_ERR, 32'h4);
      join
      core_wait(40);
      csr_read(A_ERR, data);
      // the clear was answered before the word reached the port, so its event came after the clear
      if (!data[2] && rt_edge > axi_b_core + 2)
        bench::fail($sformatf("RT_EMPTY raised after its clear was lost (offset %0d)", d));
      m_err_def = '0;
      m_err_maybe = 6'b000100;
      clear_err();
      wait_quiet("csr, clear against an event");
    end
    csr_write(A_IRQ_EN, 0);

    // latency from each error event to its flag
    flag_latency_cases();

    // live status with a resident tile held by an incomplete row
    prod_tiles_run = 1'b0;
    s = bench::pick_slot();
    e = bench::rnd_range(0, 7);
    bench::new_row(s, 1'b0);
    bench::push_row(s, 0, 10, 1'b0);
    bench::push_rt(bench::rt_word(s, 1'b1, e, 1'b0, 0, 1));
    wait_streams();
    wait_status(32'h0000_03ff, 32'h0000_0100, 100, "STATUS with a pair queued");
    bench::push_tile(e, 1, 0, 100, 1'b0, 1'b0);
    wait_streams();
    csr_read(A_STATUS, status);
    if (status[3:0] !== 4'b0010 || !((status[5:4] == 1 && status[7:6] == 0) || (status[5:4] == 0 && status[7:6] == 1)) ||
        status[9:8] !== 2'b01)
      bench::fail($sformatf("STATUS 0x%03h with a tile of pass 1 loading and a pair queued", status));
    bench::push_tile(e, 1, 100, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();
    core_wait(8);
    csr_read(A_STATUS, status);
    if (status[3:0] !== 4'b0010 || !((status[5:4] == 2 && status[7:6] == 0) || (status[5:4] == 0 && status[7:6] == 2)) ||
        status[9:8] !== 2'b01)
      bench::fail($sformatf("STATUS 0x%03h with a tile of pass 1 resident and its pair's row incomplete", status));
    bench::push_row(s, 10, ROW_BEATS, 1'b0);
    prod_tiles_run = 1'b1;
    wait_quiet("csr, live status");

    // result count, kept across a control-free core reset only as zero
    run_tokens(12, "csr, more traffic");
    wait_quiet("csr, more traffic");
    check_results_count("RESULTS after more tokens");
    csr_write(A_CONFIG, 32'h3);
    core_rst_len = 2;
    core_rst_req = 1'b1;
    wait_domains();
    core_wait(16);
    csr_expect(A_RESULTS, 0, "RESULTS after a core reset");
    csr_expect(A_CONFIG, 32'h3, "CONFIG kept across a core reset");
    run_tokens(6, "csr, traffic after a core reset");
    final_checks("csr");
  endtask

  // a pair routed while its row is still loading, right after a core reset
  task automatic loading_slot_case(input int t, input string what);
    int e;
    int key;
    e = bench::rnd_range(0, 7);
    key = bench::pair_key(t, e, prod_pass);
    bench::new_row(t, 1'b0);
    bench::push_row(t, 0, 8, 1'b0);
    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
    wait_streams();
    bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();
    wait_status(32'h0000_0100, 32'h0000_0100, 100, {what, ", pair queued"});
    core_wait(400);
    if (!exp_valid[key])
      bench::fail($sformatf("%s: pair of slot %0d computed before its row's last beat", what, t));
    bench::push_row(t, 8, ROW_BEATS, 1'b0);
    wait_done(20000, what);
    wait_quiet(what);
  endtask

  // resets with scan_mode high, which reach each domain at the first edge
  task automatic scan_reset_case();
    @(core_drive_ev);
    scan_mode = 1'b1;
    core_wait(4);
    csr_write(A_CONFIG, 32'h6);
    core_rst_len = 2;
    core_rst_req = 1'b1;
    wait_domains();
    core_wait(16);
    csr_expect(A_RESULTS, 0, "RESULTS after a core reset in scan mode");
    csr_expect(A_CONFIG, 32'h6, "CONFIG kept across a core reset in scan mode");
    prod_left += 8;
    prod_run = 1'b1;
    prod_tiles_run = 1'b1;
    wait_done(20000, "traffic after a core reset in scan mode");
    wait_quiet("traffic after a core reset in scan mode");
    ctl_rst_len = 4;
    ctl_rst_req = 1'b1;
    wait_domains();
    csr_expect(A_CONFIG, CONFIG_RESET, "CONFIG after a control reset in scan mode");
    prod_left += 4;
    wait_done(20000, "traffic after a control reset in scan mode");
    wait_quiet("traffic after a control reset in scan mode");
    prod_run = 1'b0;
    prod_tiles_run = 1'b0;
    @(core_drive_ev);
    scan_mode = 1'b0;
    core_wait(8);
  endtask

  // Single pairs in falling bank order, each made eligible while the previous group runs, so the
  // head that is chosen next always lies just below the last bank taken. The second expert's tile
  // arrives while the first one's is resident, so both buffers are walked.
  task automatic bank_walk_case();
    int experts[2];
    int slot[$];
    int expert[$];
    int bank;
    int e;
    int t;
    experts[0] = bench::rnd_range(0, 7);
    experts[1] = (experts[0] + bench::rnd_range(1, 7)) % 8;
    bank = bench::rnd_range(0, 7);
    for (int i = 0; i < 18; i++) begin
      if (i >= 2) begin
        while (exp_valid[bench::pair_key(slot[i - 2], expert[i - 2], prod_pass)] && !abort_run)
          @(core_sample_ev);
      end
      wait_streams();
      if (i > 0)
        core_wait(40);
      if (abort_run)
        return;
      e = experts[i / 9];
      t = bench::pick_slot_in_bank(bank);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
      if (i % 9 == 0)
        bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
      slot.push_back(t);
      expert.push_back(e);
      bank = (bank + 7) % 8;
    end
    wait_done(20000, "single pairs in falling bank order");
    wait_quiet("single pairs in falling bank order");
  endtask

  // A lone pair whose tile keeps losing to a full expert is left behind at AGE_LIMIT tiles and
  // must be computed at the next one: not before that tile is complete, and at the latest one
  // group and the pair's own group after its last beat (2 DEPTH plus OVERDUE_MARGIN cycles). The full
  // expert's groups run back to back with res_ready high, so their result bursts are exactly
  // DEPTH cycles apart.
  // With cut_first, eight beats of a tile ahead of the busy expert's hold buffer 0 while its
  // first beat waits, so the busy tile loads into buffer 1 and the late expert's into buffer 0.
  task automatic overdue_case(input int late, input int busy, input int limit, input bit cut_first = 1'b0);
    int t;
    int key;
    int first;
    int busy_pairs;
    int banks;
    longint base;
    longint beats;
    longint tile_edge;
    longint result_edge;
    longint bound;
    longint burst[$];
    string gaps;
    busy_pairs = limit > 2 ? 54 : 30;
    banks = limit > 2 ? 8 : 6;
    bound = 2 * DEPTH + OVERDUE_MARGIN;
    csr_write(A_CONFIG, limit);
    t = bench::pick_slot_in_bank(bench::rnd_range(0, banks - 3));
    key = bench::pair_key(t, late, prod_pass);
    send_row(t, ROW_BEATS);
    bench::push_rt(bench::rt_word(t, 1'b1, late, 1'b0, 0, prod_pass));
    for (int i = 0; i < busy_pairs; i++) begin
      t = bench::pick_slot_in_bank(i % banks);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, busy, 1'b0, 0, prod_pass));
    end
    wait_streams();
    first = res_cycles.size();
    base = drv_accepted[WGT];
    if (cut_first) begin
      bench::push_tile(busy, prod_pass, 0, 8, 1'b0, 1'b0);
      base += 8;
    end
    bench::push_tile(busy, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
    for (int i = 0; i <= limit; i++)
      bench::push_tile(late, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);

    tile_edge = -1;
    while (exp_valid[key] && !abort_run) begin
      @(core_sample_ev);
      if (tile_edge < 0 && drv_accepted[WGT] - base == (limit + 2) * TILE_BEATS)
        tile_edge = edge_now;
      if (tile_edge >= 0 && edge_now - tile_edge > bound) begin
        bench::fail($sformatf("overdue rule: pair of expert %0d not computed %0d cycles after tile %0d of its expert, with AGE_LIMIT %0d",
                              late, bound, limit + 1, limit));
        bench::push_tile(late, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
        break;
      end
    end
    result_edge = edge_now;
    beats = drv_accepted[WGT] - base;

    // a tile's first group steps 4 cycles sooner after its last beat than a row's, so its result
    // may come 4 cycles sooner than ROW_TO_RESULT allows after a row
    if (beats < (limit + 2) * TILE_BEATS)
      bench::fail($sformatf("overdue rule: pair of expert %0d computed after %0d weight beats, before tile %0d of its expert was complete",
                            late, beats, limit + 1));
    else if (tile_edge >= 0 && result_edge - tile_edge < ROW_TO_RESULT - 4)
      bench::fail($sformatf("overdue rule: pair of expert %0d computed %0d cycles after the last beat of tile %0d of its expert, sooner than %0d",
                            late, result_edge - tile_edge, limit + 1, ROW_TO_RESULT - 4));
    wait_done(20000, "overdue rule");
    wait_quiet("overdue rule");

    for (int i = first; i < res_cycles.size(); i++)
      if (i == first || res_cycles[i] - res_cycles[i - 1] > ROWS + 4)
        burst.push_back(res_cycles[i]);
    gaps = "";
    for (int i = 1; i < burst.size(); i++)
      gaps = {gaps, $sformatf(" %0d", burst[i] - burst[i - 1])};
    $display("overdue rule: AGE_LIMIT %0d, experts %0d and %0d, late pair %0d cycles after its last tile, %0d result bursts, spacing%s",
             limit, late, busy, result_edge - tile_edge, burst.size(), gaps);
    if (burst.size() < (busy_pairs + ROWS - 1) / ROWS + 1)
      bench::fail($sformatf("overdue rule: %0d result bursts, expected at least %0d", burst.size(),
                            (busy_pairs + ROWS - 1) / ROWS + 1));
    for (int i = 1; i < burst.size(); i++)
      if (burst[i] - burst[i - 1] != DEPTH)
        bench::fail($sformatf("groups with eligible pairs and res_ready high did not follow each other: bursts %0d cycles apart",
                              burst[i] - burst[i - 1]));
    csr_write(A_CONFIG, CONFIG_RESET);
  endtask

  task automatic core_reset_now();
    core_rst_len = 2;
    core_rst_req = 1'b1;
    wait_domains();
  endtask

  task automatic push_rt_late(input logic [15:0] word, input int gap);
    beat_t b;
    b = bench::new_beat();
    b.data[15:0] = word;
    b.start = 1'b1;
    b.pre_gap = gap;
    rt_queue.push_back(b);
  endtask

  // The lane entries have no reset, so after a core reset an empty lane's head entry is the
  // pair that went into its first entry before the reset. This puts slot t there for expert e.
  task automatic prime_lane(input int t, input int e);
    core_reset_now();
    send_row(t, ROW_BEATS);
    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
    bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_done(20000, "priming a lane");
    wait_quiet("priming a lane");
  endtask

  // Buffer A (expert 1) is read with one eligible head in bank 3, buffer B (expert 2) holds two
  // eligible heads. Slot 13 is routed to expert 1 while its row loads, into the empty lane of
  // bank 5 whose stale entry names slot 21, which holds a complete row. B must stay resident.
  task automatic stale_release_case();
    int p;
    int key;
    int waited;
    logic [31:0] status;
    p = prod_pass;
    prod_tiles_run = 1'b0;
    prime_lane(21, 1);
    core_reset_now();

    send_row(21, ROW_BEATS);
    send_row(8, ROW_BEATS);
    send_row(1, ROW_BEATS);
    bench::new_row(3, 1'b0);
    bench::push_row(3, 0, 8, 1'b0);
    bench::push_rt(bench::rt_word(8, 1'b1, 1, 1'b0, 0, p));
    bench::push_rt(bench::rt_word(3, 1'b1, 1, 1'b1, 2, p));
    wait_streams();
    bench::push_tile(2, p, 0, TILE_BEATS, 1'b0, 1'b0);
    bench::push_tile(1, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();

    // A's group on slot 8 is under way
    core_wait(30);
    bench::push_rt(bench::rt_word(1, 1'b1, 2, 1'b0, 0, p));
    bench::push_row(3, 8, ROW_BEATS, 1'b0);
    wait_streams();
    bench::new_row(13, 1'b0);
    bench::push_row(13, 0, 8, 1'b0);
    bench::push_rt(bench::rt_word(13, 1'b1, 1, 1'b0, 0, p));
    wait_streams();

    key = bench::pair_key(1, 2, p);
    waited = 0;
    while (exp_valid[key] && waited < 1500 && !abort_run) begin
      @(core_sample_ev);
      waited++;
    end
    if (exp_valid[key]) begin
      csr_read(A_STATUS, status);
      bench::fail($sformatf("tile of expert 2 released with two eligible heads against one in the tile being read (STATUS 0x%03h)",
                            status));
      bench::push_tile(2, p, 0, TILE_BEATS, 1'b0, 1'b0);
    end
    bench::push_row(13, 8, ROW_BEATS, 1'b0);
    bench::push_rt(bench::rt_word(21, 1'b1, 1, 1'b0, 0, p));
    prod_tiles_run = 1'b1;
    wait_done(20000, "stale lane entry against a release");
    wait_quiet("stale lane entry against a release");
  endtask

  // After a core reset the lane of expert e in the target's bank holds a stale entry naming the
  // loaded slot stale. Slot target is routed there while its row loads, and the expert's tile
  // completes offset cycles after the routing word. No group may take the target before its row
  // is complete.
  task automatic stale_start_case(input int offset, input int stale, input int target, input int e = 1,
                                  input bit quiet = 1'b0);
    int p;
    if (!quiet)
      $display("stale entry case: slot %0d routed %0d cycles before its tile completes, stale entry slot %0d", target, offset,
               stale);
    p = prod_pass;
    prod_tiles_run = 1'b0;
    core_reset_now();
    send_row(stale, ROW_BEATS);
    bench::push_tile(e, p, 0, TILE_BEATS - 1, 1'b0, 1'b0);
    wait_streams();
    bench::new_row(target, 1'b0);
    bench::push_row(target, 0, 8, 1'b0);
    wait_streams();

    push_rt_late(bench::rt_word(target, 1'b1, e, 1'b0, 0, p), offset < 0 ? -offset : 0);
    bench::push_tile(e, p, TILE_BEATS - 1, TILE_BEATS, 1'b0, 1'b0);
    wgt_queue[wgt_queue.size() - 1].pre_gap = offset > 0 ? offset : 0;
    wait_streams();
    core_wait(120);

    bench::push_row(target, 8, ROW_BEATS, 1'b0);
    bench::push_rt(bench::rt_word(stale, 1'b1, e, 1'b0, 0, p));
    prod_tiles_run = 1'b1;
    wait_done(20000, "stale lane entry at a tile's arrival");
    wait_quiet("stale lane entry at a tile's arrival");
  endtask

  // Every slot after a core reset, each routed while its row loads and its tile arrives, with
  // the row's tail held back long enough that a group started early would read missing words.
  // Experts alternate so that the next tile loads while the current group runs. Without the
  // reset every slot is loaded again after it was freed, so its row-complete flag must have
  // been cleared by the free.
  task automatic slot_walk_case(input bit reset = 1'b1);
    int experts[2];
    int p;
    p = prod_pass;
    prod_tiles_run = 1'b0;
    if (reset)
      core_reset_now();
    experts[0] = bench::rnd_range(0, 7);
    experts[1] = (experts[0] + bench::rnd_range(1, 7)) % 8;
    for (int t = 0; t < SLOTS && !abort_run; t++) begin
      bench::new_row(t, 1'b0);
      bench::push_row(t, 0, 8, 1'b0);
      bench::push_rt(bench::rt_word(t, 1'b1, experts[t % 2], 1'b0, 0, p));
      bench::push_tile(experts[t % 2], p, 0, TILE_BEATS, 1'b0, 1'b0);
      wait_streams();
      core_wait(80);
      bench::push_row(t, 8, ROW_BEATS, 1'b0);
      wait_streams();
    end
    prod_tiles_run = 1'b1;
    wait_done(20000, reset ? "slot walk after a core reset" : "slot walk after every slot was freed");
    wait_quiet(reset ? "slot walk after a core reset" : "slot walk after every slot was freed");
  endtask

  // each lane's first entry set to the slot of its number
  task automatic prime_every_lane();
    int p;
    p = prod_pass;
    prod_tiles_run = 1'b0;
    core_reset_now();
    for (int e = 0; e < EXPERTS && !abort_run; e++) begin
      for (int b = 0; b < 8; b++) begin
        send_row(8 * e + b, ROW_BEATS);
        bench::push_rt(bench::rt_word(8 * e + b, 1'b1, e, 1'b0, 0, p));
      end
      wait_streams();
      bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
      wait_done(20000, "priming every lane");
    end
    prod_tiles_run = 1'b1;
    wait_quiet("priming every lane");
  endtask

  // stale entry case on every lane
  // Only one tile offset reaches the fault, and it moves with the pipeline's cycle counts.
  task automatic lane_walk_case(input int offset);
    prime_every_lane();
    for (int lane = 0; lane < EXPERTS * 8 && !abort_run; lane++)
      stale_start_case(offset, lane, lane ^ 8, lane / 8, 1'b1);
    $display("stale entry case on all %0d lanes at offset %0d", EXPERTS * 8, offset);
  endtask

  // res_ready is held low so that the array freezes at the end of the second group, while the
  // third group starts at a step offset. A row into the third group's bank then streams back to
  // back into the frozen slice, and act_ready falls with a beat in the skid register.
  task automatic skid_case(input int offset);
    int p;
    int e;
    int t;
    int third;
    int streamed;
    int waited;
    p = prod_pass;
    e = bench::rnd_range(0, 7);
    prod_tiles_run = 1'b0;
    rr_force = 1'b1;
    rr_force_level = 1'b0;
    for (int i = 0; i < 6; i++) begin
      t = bench::pick_slot_in_bank(i % 3);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
    end
    third = bench::pick_slot_in_bank(3);
    send_row(third, ROW_BEATS);
    bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();

    waited = 0;
    while (res_valid !== 1'b1 && !abort_run) begin
      @(core_sample_ev);
      if (++waited > 5000) begin
        bench::fail("skid case: no result beat from the first group");
        return;
      end
    end
    core_wait(226 + offset);
    bench::push_rt(bench::rt_word(third, 1'b1, e, 1'b0, 0, p));
    core_wait(12);
    act_stall_max = 0;
    streamed = bench::pick_slot_in_bank(3);
    send_row(streamed, ROW_BEATS);
    core_wait(200);
    rr_force = 1'b0;
    wait_streams();
    $display("  skid case at offset %0d: act_ready low for up to %0d cycles in a row", offset, act_stall_max);
    if (act_stall_max > 1)
      skid_hits++;
    // only at offset 16 does the freeze hold a read of the streamed row's bank
    if (offset != 16 && act_stall_max > ACT_READY_LOW_MAX)
      bench::fail($sformatf("skid case at offset %0d: act_ready low for %0d cycles in a row, where the freeze holds no read of the row's bank",
                            offset, act_stall_max));
    bench::push_rt(bench::rt_word(streamed, 1'b1, e, 1'b0, 0, p));
    prod_tiles_run = 1'b1;
    wait_done(20000, "rows streamed into a frozen slice");
    wait_quiet("rows streamed into a frozen slice");
  endtask

  // rank walk of the arbiter's pick
  // Rows on lane 0 are avoided, because a pick that loses its lane reads lane 0.
  task automatic rank_walk_case(input int buffer);
    logic [1:0] state[2];
    int e;
    int p;
    int base;
    int pick;
    int t;
    int waited;
    int combo_rank[$];
    int combo_position[$];
    int keys[$][$];
    int key_list[$];
    longint first_edge[$];
    bit tiles_run;
    bit found;
    p = prod_pass;
    e = bench::rnd_range(0, 7);
    for (int r = 0; r < ROWS; r++)
      for (int i = r; i < 8; i++) begin
        combo_rank.push_back(r);
        combo_position.push_back(i);
      end
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    core_reset_now();
    base = 0;

    // eight beats of a tile, cut by the tile's own first beat, hold buffer 0 while that beat waits
    if (buffer == 1)
      bench::push_tile(e, p, 0, 8, 1'b0, 1'b0);

    for (int k = 0; combo_rank.size() > 0 && !abort_run; k++) begin
      // the next combination whose row does not land on bank 0, else one pair to move the rotation
      found = 1'b0;
      foreach (combo_rank[c])
        if ((base + combo_position[c]) % 8 != 0) begin
          pick = c;
          found = 1'b1;
          break;
        end
      key_list.delete();
      if (found) begin
        for (int j = 0; j < combo_rank[pick]; j++)
          key_list.push_back((base + j) % 8);
        key_list.push_back((base + combo_position[pick]) % 8);
        base = (base + combo_position[pick] + 1) % 8;
        combo_rank.delete(pick);
        combo_position.delete(pick);
      end else begin
        key_list.push_back(base);
        base = (base + 1) % 8;
      end
      foreach (key_list[j]) begin
        t = bench::pick_slot_in_bank(key_list[j]);
        send_row(t, ROW_BEATS);
        bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
        key_list[j] = bench::pair_key(t, e, p);
      end
      keys.push_back(key_list);

      if (k == 0) begin
        bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
        wait_streams();
        read_buffers(state);
        if (state[buffer] != 2'd2)
          bench::fail($sformatf("rank walk: buffers %0d and %0d, where the tile must be resident in buffer %0d", state[0],
                                state[1], buffer));
        continue;
      end

      // this group starts as the one before it ends, so the next pairs go out once that one's results are in
      waited = 0;
      while (!abort_run) begin
        found = 1'b0;
        foreach (keys[k - 1][j])
          if (exp_valid[keys[k - 1][j]])
            found = 1'b1;
        if (!found)
          break;
        @(core_sample_ev);
        if (first_edge.size() < k && keys[k - 1].size() > 0) begin
          found = 1'b0;
          foreach (keys[k - 1][j])
            if (!exp_valid[keys[k - 1][j]])
              found = 1'b1;
          if (found)
            first_edge.push_back(edge_now);
        end
        if (++waited > 2000) begin
          bench::fail($sformatf("rank walk: group %0d not computed", k - 1));
          break;
        end
      end
      if (first_edge.size() == k && edge_now - first_edge[k - 1] > ROWS + 4)
        bench::fail($sformatf("rank walk: the %0d pairs of group %0d computed over %0d cycles, so not in one group",
                              keys[k - 1].size(), k - 1, edge_now - first_edge[k - 1]));
    end
    wait_done(20000, "rank walk");
    wait_quiet("rank walk");
    for (int k = 1; k < first_edge.size(); k++)
      if (first_edge[k] - first_edge[k - 1] != DEPTH)
        bench::fail($sformatf("rank walk: groups %0d and %0d started %0d cycles apart, where each must follow the one before",
                              k - 1, k, first_edge[k] - first_edge[k - 1]));
    $display("rank walk: %0d groups in a row on buffer %0d", keys.size(), buffer);
    prod_tiles_run = tiles_run;
  endtask

  // first beats behind one-beat rows
  // The slot table marks a started row a cycle late, so only the same slot may count as busy.
  task automatic cut_behind_start_case();
    int t;
    int u;
    int e;
    int p;
    bit tiles_run;
    p = prod_pass;
    e = bench::rnd_range(0, 7);
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    t = bench::pick_slot_in_bank(bench::rnd_range(0, 7));
    u = bench::pick_slot_in_bank(bench::rnd_range(0, 7));
    send_row(t, 1);
    send_row(u, ROW_BEATS);
    wait_streams();
    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
    bench::push_rt(bench::rt_word(u, 1'b1, e, 1'b0, 0, p));
    bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_done(20000, "a first beat behind a one-beat row of another slot");
    wait_quiet("a first beat behind a one-beat row of another slot");

    t = bench::pick_slot_in_bank(bench::rnd_range(0, 7));
    send_row(t, 1);
    send_row(t, ROW_BEATS);
    wait_streams();
    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
    bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_done(20000, "a first beat behind a one-beat row of the same slot");
    wait_quiet("a first beat behind a one-beat row of the same slot");
    check_err("first beats behind one-beat rows");
    prod_tiles_run = tiles_run;
  endtask

  task automatic test_early_routing();
    int stale;
    int target;
    int late;
    next_res_ready = 1'b1;
    stale_release_case();
    stale = 13;
    target = 21;
    for (int offset = -3; offset <= 10; offset++) begin
      stale_start_case(offset, stale, target);
      stale = target;
      target = 34 - target;
    end
    slot_walk_case();
    for (int offset = 12; offset < 21; offset++)
      skid_case(offset);
    $display("early_routing: %0d of 9 skid cases held act_ready low for more than one cycle", skid_hits);
    if (skid_hits == 0)
      bench::fail("no skid case kept a beat in the activation skid register for more than one cycle");
    slot_walk_case(1'b0);
    idle_restart_case();
    equal_release_case();
    rank_walk_case(0);
    rank_walk_case(1);
    cut_behind_start_case();
    late = bench::rnd_range(0, 7);
    prod_tiles_run = 1'b0;
    overdue_case(late, (late + bench::rnd_range(1, 7)) % EXPERTS, 2, 1'b1);
    prod_tiles_run = 1'b1;
    final_checks("early_routing");
  endtask

  // restart inputs high on idle streams
  task automatic idle_restart_case();
    beat_t b;
    int t;
    int e;
    int p;
    bit tiles_run;
    p = prod_pass;
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    t = bench::rnd_range(0, 63);
    e = bench::rnd_range(0, 7);
    core_reset_now();
    drv_idle_restart = 1'b1;
    core_wait(12);
    b = bench::new_beat();
    b.data[15:0] = bench::rt_word(t, 1'b1, (e + 1) % EXPERTS, 1'b0, 0, p);
    b.start = 1'b1;
    b.stale = 1'b1;
    rt_queue.push_back(b);
    bench::new_row(t, 1'b0);
    bench::push_row(t, 0, ROW_BEATS, 1'b1);
    bench::push_tile(e, p, 0, 24, 1'b1, 1'b0);
    foreach (wgt_queue[i])
      wgt_queue[i].stale = 1'b1;
    wait_streams();
    core_wait(12);
    drv_idle_restart = 1'b0;

    send_row(t, ROW_BEATS);
    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
    bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_done(20000, "beats without restart after idle restart inputs");
    wait_quiet("beats without restart after idle restart inputs");
    check_err("beats without restart after idle restart inputs");
    prod_tiles_run = tiles_run;
  endtask

  // buffer fields of STATUS
  task automatic read_buffers(output logic [1:0] state[2]);
    logic [31:0] status;
    csr_read(A_STATUS, status);
    state[0] = status[5:4];
    state[1] = status[7:6];
  endtask

  // two tiles that qualify for release in one cycle
  // Only a freeze keeps both resident with equal counts, since a group boundary would choose one.
  task automatic equal_release_case();
    logic [1:0] state[2];
    int p;
    int a;
    int x;
    int y;
    int t;
    int key_x;
    int key_y;
    int first;
    int waited;
    bit tiles_run;
    p = prod_pass;
    a = bench::rnd_range(0, 7);
    x = (a + bench::rnd_range(1, 3)) % EXPERTS;
    y = (x + bench::rnd_range(1, 3)) % EXPERTS;
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    rr_force = 1'b1;
    rr_force_level = 1'b0;

    // a full group and a one-pair group of expert a, so that the array freezes after the second
    for (int i = 0; i <= ROWS; i++) begin
      t = bench::pick_slot_in_bank(i);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, a, 1'b0, 0, p));
    end
    t = bench::pick_slot_in_bank(ROWS + 1);
    key_x = bench::pair_key(t, x, p);
    key_y = bench::pair_key(t, y, p);
    bench::new_row(t, 1'b0);
    bench::push_row(t, 0, 8, 1'b0);
    bench::push_rt(bench::rt_word(t, 1'b1, x, 1'b1, y, p));
    bench::push_tile(a, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();
    read_buffers(state);
    if (state[0] == 2'd2 && state[1] == 2'd0)
      first = 1;
    else if (state[0] == 2'd0 && state[1] == 2'd2)
      first = 0;
    else begin
      bench::fail($sformatf("equal release: buffers %0d and %0d with the first tile resident", state[0], state[1]));
      first = 0;
    end

    // the tiles of x and y load while the array runs and is then frozen
    waited = 0;
    while (res_valid !== 1'b1 && !abort_run) begin
      @(core_sample_ev);
      if (++waited > 5000) begin
        bench::fail("equal release: no result beat from the first group");
        break;
      end
    end
    bench::push_tile(x, p, 0, TILE_BEATS, 1'b0, 1'b0);
    bench::push_tile(y, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();
    core_wait(16);
    read_buffers(state);
    if (state[0] != 2'd2 || state[1] != 2'd2)
      bench::fail($sformatf("equal release: buffers %0d and %0d with both tiles sent, where both must be resident", state[0],
                            state[1]));

    // the row's tail makes one head of each tile eligible in the same cycle
    bench::push_row(t, 8, ROW_BEATS, 1'b0);
    wait_streams();
    core_wait(24);
    read_buffers(state);
    if (state[first] != 2'd0 || state[1 - first] != 2'd2)
      bench::fail($sformatf("equal release: buffers %0d and %0d, where only buffer %0d, resident first, must be free",
                            state[0], state[1], first));

    bench::push_tile(x, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_streams();
    core_wait(24);
    read_buffers(state);
    if (state[first] != 2'd2 || state[1 - first] != 2'd0)
      bench::fail($sformatf("equal release: buffers %0d and %0d, where only buffer %0d, resident first, must be free",
                            state[0], state[1], 1 - first));

    rr_force = 1'b0;
    waited = 0;
    while (exp_valid[key_x] && !abort_run) begin
      @(core_sample_ev);
      if (++waited > 3000) begin
        bench::fail($sformatf("equal release: pair of expert %0d not computed from its resident tile", x));
        break;
      end
    end
    if (exp_valid[key_x] == 1'b0 && exp_valid[key_y] == 1'b0)
      bench::fail($sformatf("equal release: pair of expert %0d computed from a tile that was released", y));
    bench::push_tile(y, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wait_done(20000, "equal release");
    wait_quiet("equal release");
    prod_tiles_run = tiles_run;
  endtask

  // group start around the last step of the group before
  // At a gap of 257 the group of x starts in the cycle after the last step of a's one-pair group.
  task automatic late_group_case(input int gap);
    logic [1:0] state[2];
    int x_buffer;
    int p;
    int a;
    int x;
    int t;
    int waited;
    bit tiles_run;
    p = prod_pass;
    a = bench::rnd_range(0, 7);
    x = (a + bench::rnd_range(1, 7)) % EXPERTS;
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    core_reset_now();
    rr_force = 1'b1;
    rr_force_level = 1'b0;

    for (int i = 0; i <= ROWS; i++) begin
      t = bench::pick_slot_in_bank(i);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, a, 1'b0, 0, p));
    end
    t = bench::pick_slot_in_bank(ROWS + 1);
    send_row(t, ROW_BEATS);
    bench::push_rt(bench::rt_word(t, 1'b1, x, 1'b0, 0, p));
    wait_streams();

    // tiles of a and x back to back, then a's tile again behind them
    bench::push_tile(a, p, 0, TILE_BEATS, 1'b0, 1'b0);
    bench::push_tile(x, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wgt_queue[wgt_queue.size() - 1].pre_gap = gap;
    bench::push_tile(a, p, 0, TILE_BEATS, 1'b0, 1'b0);
    waited = 0;
    do begin
      read_buffers(state);
      waited++;
    end while (state[0] != 2'd2 && state[1] != 2'd2 && waited < 100 && !abort_run);
    if (state[0] != 2'd2 && state[1] != 2'd2)
      bench::fail($sformatf("late group, gap %0d: buffers %0d and %0d, where the tile of expert %0d must be resident", gap,
                            state[0], state[1], a));
    x_buffer = (state[0] == 2'd2) ? 1 : 0;
    waited = 0;
    while (!bench::streams_empty() && !abort_run) begin
      @(core_sample_ev);
      if (++waited > 4000) begin
        bench::fail($sformatf("late group, gap %0d: third tile not taken while the array is frozen", gap));
        break;
      end
    end
    core_wait(16);
    read_buffers(state);
    if (state[x_buffer] != 2'd2)
      bench::fail($sformatf("late group, gap %0d: buffers %0d and %0d with the array frozen, where buffer %0d must hold the tile of expert %0d for its group",
                            gap, state[0], state[1], x_buffer, x));

    rr_force = 1'b0;
    wait_done(20000, $sformatf("late group, gap %0d", gap));
    wait_quiet($sformatf("late group, gap %0d", gap));
    prod_tiles_run = tiles_run;
  endtask

  // first reads of a group as the freeze request rises
  // The group of x has rows on lanes l and l + 4 and starts gap - 255 cycles after the last step
  // of a's one-pair group, with the drain full, so the request rises with its lanes 4 to 7 reads
  // at a gap of 260 and with its lanes 0 to 3 reads at 261.
  task automatic first_reads_case(input int gap);
    int p;
    int a;
    int x;
    int t;
    int lane;
    int failed;
    bit tiles_run;
    string what;
    what = $sformatf("first reads at gap %0d", gap);
    p = prod_pass;
    a = bench::rnd_range(0, 7);
    x = (a + bench::rnd_range(1, 7)) % EXPERTS;
    lane = gap % 4;
    tiles_run = prod_tiles_run;
    prod_tiles_run = 1'b0;
    core_reset_now();
    failed = errors;
    rr_force = 1'b1;
    rr_force_level = 1'b0;

    for (int i = 0; i <= ROWS; i++) begin
      t = bench::pick_slot_in_bank(i);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, a, 1'b0, 0, p));
    end
    for (int half = 0; half < 2; half++) begin
      t = bench::pick_slot_in_bank(lane + 4 * half);
      send_row(t, ROW_BEATS);
      bench::push_rt(bench::rt_word(t, 1'b1, x, 1'b0, 0, p));
    end
    wait_streams();
    bench::push_tile(a, p, 0, TILE_BEATS, 1'b0, 1'b0);
    bench::push_tile(x, p, 0, TILE_BEATS, 1'b0, 1'b0);
    wgt_queue[wgt_queue.size() - 1].pre_gap = gap;
    wait_streams();

    // a's last step comes a few cycles after x's last beat
    core_wait(DEPTH + 64);
    rr_force = 1'b0;
    wait_done(20000, what);
    wait_quiet(what);
    if (errors != failed)
      bench::fail($sformatf("%s: %0d checks failed", what, errors - failed));
    prod_tiles_run = tiles_run;
  endtask

  task automatic test_directed();
    int late;
    next_res_ready = 1'b1;
    core_rst_len = 2;
    core_rst_req = 1'b1;
    wait_domains();
    loading_slot_case(0, "slot 0 routed while loading");
    loading_slot_case(bench::rnd_range(1, 63), "slot routed while loading");
    scan_reset_case();
    core_rst_len = 2;
    core_rst_req = 1'b1;
    wait_domains();
    loading_slot_case(0, "slot 0 routed while loading, after a scan-mode reset");
    bank_walk_case();
    for (int gap = 253; gap <= 261; gap++)
      late_group_case(gap);
    for (int gap = 256; gap <= 261; gap++)
      first_reads_case(gap);
    for (int e = 0; e < EXPERTS; e++)
      overdue_case(e, (e + 3) % EXPERTS, 2);
    late = bench::rnd_range(0, 7);
    overdue_case(late, (late + bench::rnd_range(1, 7)) % EXPERTS, int'(CONFIG_RESET));
    final_checks("directed");
  endtask

  task automatic apply_inputs();
    rt_valid = next_rt_valid;
    rt_restart = next_rt_restart;
    rt_data = next_rt_data;
    act_valid = next_act_valid;
    act_restart = next_act_restart;
    act_first = next_act_first;
    act_token = next_act_token;
    act_data = next_act_data;
    wgt_valid = next_wgt_valid;
    wgt_restart = next_wgt_restart;
    wgt_first = next_wgt_first;
    wgt_expert = next_wgt_expert;
    wgt_pass = next_wgt_pass;
    wgt_data = next_wgt_data;
    res_ready = next_res_ready;
    rst_n = next_rst_n;
    ctl_rst_n = next_ctl_rst_n;
    if (axi_drop) begin
      axi_drop = 1'b0;
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_arvalid = 1'b0;
      csr_bready = 1'b0;
      csr_rready = 1'b0;
    end
    if (axi_probe) begin
      axi_probe = 1'b0;
      csr_araddr = A_CONFIG;
      csr_arvalid = 1'b1;
      csr_rready = 1'b1;
    end
  endtask

  task automatic finish_run();
    longint cycles;
    if (finished)
      return;
    finished = 1'b1;
    cycles = run_cycles >= 0 ? run_cycles : core_cycle;
    $display("SUMMARY %s: %0d results checked (%0d with cut rows), %0d cycles, %0d pairs lost to resets, %0d errors",
             test_name, results_checked, results_undefined, cycles, pairs_lost, errors);
    $display("FIGURE cycles %0d", cycles);
    $display("shortest row to result %0d cycles, routing word to result %0d cycles", row_result_min, route_result_min);
    if (errors == 0 && !abort_run)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  initial begin : core_clock
    wait (clocks_on);
    #(period_ps * 1ps);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  initial begin : control_clock
    wait (clocks_on);
    #(period_ps * 1ps);
    // a zero offset must not become a #0, which would put ctl_clk behind the core's edge
    if (ctl_offset_ps > 0)
      #(ctl_offset_ps * 1ps);
    forever begin
      ctl_clk = 1'b1;
      #(period_ps * 1ps);
      ctl_clk = 1'b0;
      #(period_ps * 1ps);
    end
  end

  initial begin : core_loop
    wait (clocks_on);
    forever begin
      @(posedge clk);
      #((quarter_ps - 10) * 1ps);
      bench::core_snapshot();
      #(10ps);
      bench::core_drive();
      apply_inputs();
      ->core_drive_ev;
      #((period_ps - quarter_ps - guard_ps) * 1ps);
      bench::core_sample();
      ->core_sample_ev;
    end
  end

  initial begin : ctl_loop
    wait (clocks_on);
    forever begin
      @(posedge ctl_clk);
      #((period_ps / 2 - 10) * 1ps);
      irq_after_edge = csr_irq;
      #(10ps);
      ->ctl_drive_ev;
      #((2 * period_ps - period_ps / 2 - guard_ps) * 1ps);
      bench::ctl_sample();
      ->ctl_sample_ev;
    end
  end

  initial begin : write_server
    forever begin
      @(ctl_drive_ev);
      if (wr_id != wr_done_id)
        write_server_run();
    end
  end

  // A response at the edge that puts the domain in reset still transfers, while an address or
  // data beat taken there is lost, so a kept access is dropped only after the servers saw that edge.
  initial begin : kept_access_drop
    forever begin
      @(ctl_drive_ev);
      if (ctl_drop_due) begin
        ctl_drop_due = 1'b0;
        axi_writes_open = 0;
        axi_reads_open = 0;
        bench::ctl_drop_access();
      end
    end
  end

  initial begin : read_server
    forever begin
      @(ctl_drive_ev);
      if (rd_id != rd_done_id)
        read_server_run();
    end
  end

  // main
  initial begin : main
    int value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("ctl_offset_ps=%d", value))
      ctl_offset_ps = value;
    if ($value$plusargs("tokens=%d", value))
      tokens_arg = value;
    if ($value$plusargs("max_cycles=%d", value))
      max_cycles = longint'(value);
    random_start = $test$plusargs("random_start") || test_name == "reset_random";
    alone_start = random_start && seed % 2 == 1;
    verbose = $test$plusargs("verbose");
    start_kind = random_start ? (alone_start ? "random, each reset alone" : "random") : "zero";
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    quarter_ps = period_ps / 4;
    guard_ps = period_ps / 9;
    if (ctl_offset_ps < 0 || ctl_offset_ps > 60)
      ctl_offset_ps = 30;
    rng = 64'h9e37_79b9_7f4a_7c15 * (longint'(seed) + 1);
    void'(bench::rnd());

    bench::init_state();
    if (random_start) begin
      next_rst_n = 1'b1;
      next_ctl_rst_n = 1'b1;
      core_rst_len = 2;
      core_rst_req = !alone_start;
      ctl_rst_len = 4;
      ctl_rst_req = 1'b1;
    end else begin
      next_rst_n = 1'b0;
      next_ctl_rst_n = 1'b0;
      core_rst_left = 8;
      ctl_rst_left = 8;
    end
    // the design's own assertions hold only once both resets have acted, so they wait for the first one
    $assertoff;
    apply_inputs();
    $display("run %s: seed %0d, clk %0d ps, ctl_clk %0d ps after clk, %s start", test_name, seed, period_ps,
             ctl_offset_ps, start_kind);

    // the result and read data registers have no reset, so they show the start state
    #(1ps);
    start_sign = {res_token, res_expert, res_pass, res_data[63:0], csr_rdata};
    if (random_start) begin
      $display("start state: result and read data registers 0x%h", start_sign);
      if (start_sign === '0)
        bench::fail("random start asked for, but the registers without reset start at zero");
    end
    clocks_on = 1'b1;
    // An odd seed resets the control domain alone from the random state, and then the core alone.
    if (alone_start) begin
      wait_ctl_usable();
      ctl_wait(3);
      core_rst_len = 2;
      core_rst_req = 1'b1;
    end
    wait_domains();
    $asserton;
    for (int p = 0; p < PASSES; p++)
      bench::new_pass_weights(p);
    prod_pass_used[0] = 1'b1;
    prod_pass_order.push_back(0);
    if (!(test_name inside {"workload", "backpressure", "underrun", "stalls", "passes", "malformed", "resets",
                            "reset_random", "csr", "directed", "early_routing"})) begin
      bench::fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_go = 1'b1;
  end

  // each run has its own process, which keeps every compiled coroutine small
  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      // res_ready stays high in this run, so the array never freezes
      if (act_stall_max > ACT_READY_LOW_MAX)
        bench::fail($sformatf("act_ready low for %0d cycles in a row up to core edge %0d with a beat waiting and the array never frozen, where at most %0d may be",
                              act_stall_max, act_stall_edge, ACT_READY_LOW_MAX));
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_underrun
    wait (test_go);
    if (test_name == "underrun") begin
      test_underrun();
      finish_run();
    end
  end

  initial begin : run_stalls
    wait (test_go);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin : run_passes
    wait (test_go);
    if (test_name == "passes") begin
      test_passes();
      finish_run();
    end
  end

  initial begin : run_malformed
    wait (test_go);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      reset_edge_cases(8);
      final_checks("resets");
      finish_run();
    end
  end

  initial begin : run_reset_random
    wait (test_go);
    if (test_name == "reset_random") begin
      test_reset_random();
      finish_run();
    end
  end

  initial begin : run_early_routing
    wait (test_go);
    if (test_name == "early_routing") begin
      test_early_routing();
      finish_run();
    end
  end

  initial begin : run_csr
    wait (test_go);
    if (test_name == "csr") begin
      test_csr();
      finish_run();
    end
  end

  initial begin : run_directed
    wait (test_go);
    if (test_name == "directed") begin
      test_directed();
      finish_run();
    end
  end

  initial begin : watchdog
    wait (abort_run);
    show_registers();
    finish_run();
  end

endmodule
