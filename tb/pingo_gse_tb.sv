module pingo_gse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODES = 2048;
  localparam int KERNEL_LATENCY = 16;
  localparam int LATENCY_BOUND = 8;
  localparam int AGING_PASSES = 8;
  localparam int RESET_GRACE = 8;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COUNT = 12'h004;
  localparam logic [11:0] REG_START = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_CYCLES = 12'h010;

  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_REFUSE = 1;
  localparam int EXPECT_EITHER = 2;

  localparam logic [31:0] FP_ONE = 32'h3f800000;
  localparam logic [31:0] FP_2_24 = 32'h4b800000;
  localparam logic [31:0] FP_MINUS_2_24 = 32'hcb800000;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [37:0] scan_in = '0;
  wire [37:0] scan_out;

  logic [127:0] rec_data = '0;
  logic rec_valid = 0;
  wire rec_ready;

  wire [767:0] gat_data;
  wire [87:0] gat_index;
  wire [7:0] gat_color;
  wire [31:0] gat_tag;
  wire gat_valid;
  logic gat_ready = 0;

  logic [767:0] sca_data = '0;
  logic [87:0] sca_index = '0;
  logic sca_valid = 0;
  wire sca_ready;

  logic [10:0] ld_index = '0;
  logic [127:0] ld_data = '0;
  logic ld_valid = 0;
  wire ld_ready;

  wire [10:0] drn_index;
  wire [95:0] drn_data;
  wire drn_valid;
  logic drn_ready = 0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  pingo_gse dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .gat_data(gat_data),
    .gat_index(gat_index),
    .gat_color(gat_color),
    .gat_tag(gat_tag),
    .gat_valid(gat_valid),
    .gat_ready(gat_ready),
    .sca_data(sca_data),
    .sca_index(sca_index),
    .sca_valid(sca_valid),
    .sca_ready(sca_ready),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .drn_index(drn_index),
    .drn_data(drn_data),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // run settings
  real period_ns = 1.0;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns = 3.1;
  real core_reset_ns = 40.0;
  real apb_reset_ns = 40.0;
  real watchdog_us = 600.0;
  string test = "workload";
  int unsigned seed = 1;
  int unsigned rng = 32'h6d2b79f5;
  int errors = 0;
  int error_limit = 20;
  bit finished = 0;
  bit trace = 0;
  string scenario = "";

  // The bench may not look inside the design, so 0 stands for the depth it was built with. A depth build
  // reports the depth that its slices elaborated.
  int queue_depth = 0;

  longint cycle = 0;
  longint pcycle = 0;

  // reference gather buffers and accumulators
  logic [127:0] gbuf [2][NODES];
  bit gknown [2][NODES];
  bit ref_bank = 0;
  logic [95:0] acc [NODES];
  logic [95:0] acc_expect [int];

  // sweep bookkeeping
  bit sweep_open = 0;
  int sweep_count = 0;
  int sweep_recs = 0;
  int sweep_beats = 0;
  int sweep_gathers = 0;
  int sweep_unanswered = 0;
  int drain_index = 0;
  int sweeps_done = 0;
  bit core_done = 0;
  longint first_rec_cycle = -1;
  longint first_drain_cycle = -1;
  longint last_beat_cycle = -1;
  longint done_first_rec_cycle = -1;
  longint done_first_drain_cycle = -1;
  longint done_last_beat_cycle = -1;
  int done_count = 0;
  int swap_count = 0;
  bit swap_low = 0;
  bit start_active = 0;
  logic [23:0] start_count = '0;
  longint abort_grace_until = -1;
  int abort_swaps = 0;

  // records in flight
  logic [127:0] pend_rec [int unsigned];
  longint pend_seq [int unsigned];
  longint pend_cycle [int unsigned];
  longint pend_stalls [int unsigned];
  bit pend_qualified [int unsigned];
  int pend_rounds [int unsigned];
  bit pend_exact [int unsigned];
  int pend_bound [int unsigned];
  longint seq_of_tag [int unsigned];
  int waiting_at_accept [int unsigned];
  int unsigned gather_log [$];
  longint rec_seq = 0;
  longint gat_low_edges = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_samples = 0;
  int exact_samples = 0;
  int bound_samples = 0;
  longint last_gather_cycle = -1;
  int last_gather_rounds = 0;
  int skipped_lanes = 0;
  int checked_lanes = 0;
  int unsigned next_tag = 1;
  bit kernel_answers = 1;

  // stream drivers
  typedef struct packed {
    logic [87:0] index;
    logic [767:0] data;
    logic [63:0] ready;
    logic [15:0] gap;
    logic probe;
    logic answer;
  } beat_t;

  typedef struct packed {
    logic use_index;
    logic use_data;
    logic [87:0] index;
    logic [767:0] data;
    logic [15:0] gap;
    logic probe;
  } script_t;

  typedef struct packed {
    logic [10:0] index;
    logic [127:0] data;
  } load_t;

  logic [127:0] rec_queue [$];
  logic [127:0] rec_current = '0;
  bit rec_busy = 0;
  bit rec_withdraw = 0;
  longint rec_release = 0;
  int rec_offer_after = -1;

  beat_t sca_queue [$];
  beat_t sca_current = '0;
  bit sca_busy = 0;
  bit sca_withdraw = 0;
  longint sca_last_accept = -100;
  script_t beat_script [$];
  logic [767:0] data_override [int unsigned];
  int value_profile = 0;

  load_t ld_queue [$];
  load_t ld_current = '0;
  bit ld_busy = 0;
  int loads_by_phase [5];
  longint node_last_beat [int];
  int spacing [12];
  int probe_spacing [12];
  int recent_node [$];
  bit recent_bank [$];
  longint recent_cycle [$];

  int rec_gap_pct = 0;
  int sca_gap_pct = 0;
  int ld_gap_pct = 0;
  int gat_stall_pct = 0;
  int drn_stall_pct = 0;
  int stall_burst = 1;
  int gat_force = -1;
  int drn_force = -1;
  int gat_stall_left = 0;
  int drn_stall_left = 0;
  int drain_hold = -1;

  // sweep end and scatter port probes
  longint rec_ready_last = -1;
  bit rec_ready_at [longint];
  bit log_rec_ready = 0;
  longint first_beat_cycle = -1;
  longint done_first_beat_cycle = -1;
  int beats_at_sca_block = -1;

  // output hold checks
  bit gat_waiting = 0;
  logic [895:0] gat_snapshot = '0;
  bit drn_waiting = 0;
  logic [106:0] drn_snapshot = '0;

  // resets and the APB side
  bit [4:0] high_at_core_reset = '0;
  bit [1:0] high_at_apb_reset = '0;
  bit core_low_seen = 0;
  longint core_release_cycle = -1000;
  realtime core_reset_fall = -1.0;
  bit apb_low_seen = 0;
  longint apb_release_pcycle = -1000;
  bit ctrl_ref = 0;
  logic [23:0] count_ref = '0;
  bit error_ref = 0;
  bit start_task_done = 0;
  bit start_task_accepted = 0;
  bit apb_busy = 0;
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  int apb_state = APB_IDLE;
  bit apb_request = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_complete = 0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_slverr = 0;
  bit apb_result_aborted = 0;
  bit apb_result_irq = 0;
  int apb_result_waits = 0;
  realtime apb_result_time = 0.0;
  longint apb_result_pcycle = 0;
  longint core_reset_fall_pcycle = 0;
  longint apb_decode_pcycle = 0;
  bit apb_decode_core_low = 0;
  int apb_result_expected_waits = 0;
  int apb_result_late_waits = 0;
  realtime start_begin_time = 0.0;
  longint load_taken_cycle = -1;
  bit ld_withdraw = 0;

  // Late sampling of a reset fall. The bench may not reach inside the design, so a build with a level above it
  // holds the named flop for one edge and sets arrival_emulated. Elsewhere every fall is taken at the first edge.
  localparam int LATE_CORE_RESET = 1;
  localparam int LATE_CORE_ALIVE = 2;
  localparam int LATE_APB_RESET = 4;
  localparam int LATE_APB_ALIVE = 8;
  bit arrival_emulated = 0;
  int arrival_late = 0;
  int core_fall_late = 0;
  bit irq_watch = 0;
  bit irq_rose = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (scenario != "")
      message = {message, " (in ", scenario, ")"};
    $display("BENCH FAIL t=%0.3f ns clk %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      finished = 1;
      $finish;
    end
  endfunction

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  function automatic void report_queue_depth(int depth);
    if (queue_depth != 0 && depth != queue_depth)
      fail($sformatf("slices built with scatter queue depths %0d and %0d", queue_depth, depth));
    queue_depth = depth;
  endfunction

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int unsigned rnd_below(int unsigned n);
    return (n == 0) ? 0 : rnd() % n;
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && rnd_below(100) < percent;
  endfunction

  // pure helpers carry no_inline_task, because Verilator otherwise inlines every call and the build grows tenfold
  function automatic logic [31:0] mix32(logic [31:0] x);
    /*verilator no_inline_task*/
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // fp32 add: flushed subnormal inputs, one rounding to 24 bits, then range checks
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic sign_a, sign_b, sign;
    logic [7:0] exp_a, exp_b;
    logic [279:0] mag_a, mag_b, mag, kept, rest, half;
    int top, shift, exponent;
    logic round_up;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];

    if ((exp_a == 8'hff && a[22:0] != 0) || (exp_b == 8'hff && b[22:0] != 0))
      return 32'h7fc00000;
    if (exp_a == 8'hff && exp_b == 8'hff)
      return (sign_a == sign_b) ? a : 32'h7fc00000;
    if (exp_a == 8'hff)
      return a;
    if (exp_b == 8'hff)
      return b;
    if (exp_a == 0 && exp_b == 0)
      return {sign_a & sign_b, 31'b0};

    // exact operands in units of 2^-149
    mag_a = (exp_a == 0) ? '0 : (280'({1'b1, a[22:0]}) << (exp_a - 8'd1));
    mag_b = (exp_b == 0) ? '0 : (280'({1'b1, b[22:0]}) << (exp_b - 8'd1));
    if (sign_a == sign_b) begin
      mag = mag_a + mag_b;
      sign = sign_a;
    end else if (mag_a >= mag_b) begin
      mag = mag_a - mag_b;
      sign = sign_a;
    end else begin
      mag = mag_b - mag_a;
      sign = sign_b;
    end
    if (mag == 0)
      return 32'h0;

    top = 0;
    for (int i = 279; i >= 0; i--) begin
      if (mag[i]) begin
        top = i;
        break;
      end
    end

    kept = mag;
    if (top > 23) begin
      shift = top - 23;
      kept = mag >> shift;
      rest = mag & ((280'(1) << shift) - 280'(1));
      half = 280'(1) << (shift - 1);
      round_up = (rest > half) || (rest == half && kept[0]);
      kept = kept + 280'(round_up);
      if (kept[24]) begin
        kept = kept >> 1;
        top++;
      end
    end

    exponent = top - 149;
    if (exponent >= 128)
      return {sign, 8'hff, 23'b0};
    if (exponent < -126)
      return {sign, 31'b0};
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [95:0] gather_value(logic [127:0] word);
    /*verilator no_inline_task*/
    logic [95:0] value;
    value = word[95:0];
    if (word[96])
      value[31:0] = '0;
    if (word[97])
      value[63:32] = '0;
    if (word[98])
      value[95:64] = '0;
    return value;
  endfunction

  // element values
  function automatic logic [31:0] fp_value(logic [31:0] hash, int profile);
    /*verilator no_inline_task*/
    logic [31:0] h2;
    logic sign;
    logic [7:0] exponent;
    logic [22:0] fraction;
    int pick;

    h2 = mix32(hash ^ 32'h9e3779b9);
    sign = hash[31];
    fraction = h2[22:0];
    exponent = 8'(120 + hash[3:0] % 15);
    if (profile == 2)
      exponent = 8'(118 + hash[3:0] % 13);
    if (profile == 1) begin
      pick = int'(hash[14:8]) % 100;
      if (pick < 55)
        exponent = 8'(115 + hash[4:0] % 25);
      else if (pick < 65)
        exponent = 8'(1 + h2[30:23] % 254);
      else if (pick < 70) begin
        exponent = 0;
        fraction = 0;
      end else if (pick < 74) begin
        exponent = 0;
        fraction = fraction | 23'h1;
      end else if (pick < 76) begin
        exponent = 8'hff;
        fraction = 0;
      end else if (pick < 77) begin
        exponent = 8'hff;
        fraction = fraction | 23'h1;
      end else if (pick < 84)
        exponent = 8'(250 + hash[2:0] % 5);
      else if (pick < 92)
        exponent = 8'(1 + hash[2:0] % 6);
      else begin
        exponent = 8'(124 + hash[2:0] % 7);
        fraction = 0;
      end
    end
    return {sign, exponent, fraction};
  endfunction

  function automatic logic [767:0] element_value(int unsigned run_seed, int unsigned tag, int profile);
    /*verilator no_inline_task*/
    logic [767:0] result;
    for (int word = 0; word < 24; word++)
      result[32 * word +: 32] = fp_value(mix32(mix32(run_seed * 32'h632be5ab + tag) + 32'(word)), profile);
    return result;
  endfunction

  function automatic logic [767:0] element_result(int unsigned tag);
    return element_value(seed, tag, value_profile);
  endfunction

  // records and mesh
  function automatic logic [127:0] make_record(logic [87:0] index, logic [7:0] color, logic [31:0] tag);
    /*verilator no_inline_task*/
    return {tag, color, index};
  endfunction

  function automatic bit conflict_free(logic [87:0] index);
    /*verilator no_inline_task*/
    logic [7:0] seen;
    seen = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (seen[index[11 * lane +: 3]])
        return 0;
      seen[index[11 * lane +: 3]] = 1;
    end
    return 1;
  endfunction

  // rounds of a record, the most lanes it has in one slice
  function automatic int rounds_of(logic [87:0] index);
    /*verilator no_inline_task*/
    int lanes [8];
    int most;
    most = 0;
    foreach (lanes[slice])
      lanes[slice] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lanes[index[11 * lane +: 3]]++;
      if (lanes[index[11 * lane +: 3]] > most)
        most = lanes[index[11 * lane +: 3]];
    end
    return most;
  endfunction

  function automatic logic [10:0] mesh_node(int i, int j, int k);
    /*verilator no_inline_task*/
    int local_address, slice;
    local_address = (i >> 1) + 8 * (j >> 1) + 64 * (k >> 1);
    slice = (i & 1) + 2 * (j & 1) + 4 * (k & 1);
    return 11'(local_address * 8 + slice);
  endfunction

  function automatic logic [87:0] mesh_index(int element);
    /*verilator no_inline_task*/
    int i, j, k;
    logic [87:0] index;
    i = element % 15;
    j = (element / 15) % 15;
    k = element / 225;
    for (int lane = 0; lane < 8; lane++)
      index[11 * lane +: 11] = mesh_node(i + (lane & 1), j + ((lane >> 1) & 1), k + (lane >> 2));
    return index;
  endfunction

  function automatic logic [7:0] mesh_color(int element);
    int i, j, k;
    i = element % 15;
    j = (element / 15) % 15;
    k = element / 225;
    return 8'((i & 1) + 2 * (j & 1) + 4 * (k & 1));
  endfunction

  function automatic logic [127:0] mesh_record(int element);
    return make_record(mesh_index(element), mesh_color(element), next_tag++);
  endfunction

  // generators below are pure functions of a key drawn from the run's sequence
  function automatic logic [31:0] draw(logic [31:0] key, int n);
    /*verilator no_inline_task*/
    return mix32(key + 32'(n) * 32'h9e3779b9);
  endfunction

  function automatic logic [23:0] permutation_of(logic [31:0] key);
    /*verilator no_inline_task*/
    logic [23:0] order;
    logic [2:0] swap_value;
    int other;
    for (int lane = 0; lane < 8; lane++)
      order[3 * lane +: 3] = 3'(lane);
    for (int lane = 7; lane > 0; lane--) begin
      other = int'(draw(key, lane) % 32'(lane + 1));
      swap_value = order[3 * lane +: 3];
      order[3 * lane +: 3] = order[3 * other +: 3];
      order[3 * other +: 3] = swap_value;
    end
    return order;
  endfunction

  function automatic logic [87:0] free_index_of(logic [31:0] key);
    /*verilator no_inline_task*/
    logic [87:0] index;
    logic [23:0] order;
    order = permutation_of(key);
    for (int lane = 0; lane < 8; lane++)
      index[11 * lane +: 11] = {8'(draw(key, 16 + lane)), order[3 * lane +: 3]};
    return index;
  endfunction

  function automatic logic [87:0] conflict_index_of(logic [31:0] key);
    /*verilator no_inline_task*/
    logic [87:0] index;
    int attempt;
    attempt = 0;
    do begin
      for (int lane = 0; lane < 8; lane++)
        index[11 * lane +: 11] = 11'(draw(key, 8 * attempt + lane));
      attempt++;
    end while (conflict_free(index));
    return index;
  endfunction

  function automatic logic [87:0] free_index_with_of(logic [31:0] key, logic [10:0] node);
    /*verilator no_inline_task*/
    logic [87:0] index;
    logic [10:0] swap_node;
    index = free_index_of(key);
    for (int lane = 1; lane < 8; lane++)
      if (index[11 * lane +: 3] == node[2:0]) begin
        swap_node = index[11 * lane +: 11];
        index[11 * lane +: 11] = index[10:0];
        index[10:0] = swap_node;
      end
    index[10:0] = node;
    return index;
  endfunction

  function automatic logic [87:0] avoid_nodes(logic [87:0] index, int node_a, int node_b);
    /*verilator no_inline_task*/
    for (int lane = 0; lane < 8; lane++)
      while (index[11 * lane +: 11] == 11'(node_a) || index[11 * lane +: 11] == 11'(node_b))
        index[11 * lane + 3 +: 8] = index[11 * lane + 3 +: 8] + 8'd1;
    return index;
  endfunction

  // record r of 256 holds local address (r + 37 s) mod 256 of every slice s
  function automatic logic [87:0] cover_index_of(int r, logic [31:0] key);
    /*verilator no_inline_task*/
    logic [87:0] index;
    logic [23:0] order;
    int slice;
    order = permutation_of(key);
    for (int lane = 0; lane < 8; lane++) begin
      slice = int'(order[3 * lane +: 3]);
      index[11 * lane +: 11] = 11'(((r + 37 * slice) % 256) * 8 + slice);
    end
    return index;
  endfunction

  function automatic logic [127:0] random_word_of(logic [31:0] key, int fixed_percent);
    /*verilator no_inline_task*/
    logic [127:0] word;
    word = {draw(key, 0), draw(key, 1), draw(key, 2), draw(key, 3)};
    word[98:96] = 3'b000;
    if (draw(key, 4) % 100 < 32'(fixed_percent))
      word[98:96] = (3'(draw(key, 5)) == 3'b000) ? 3'b111 : 3'(draw(key, 5));
    return word;
  endfunction

  function automatic logic [87:0] free_index();
    return free_index_of(rnd());
  endfunction

  function automatic logic [87:0] conflict_index();
    return conflict_index_of(rnd());
  endfunction

  function automatic logic [87:0] free_index_with(logic [10:0] node);
    return free_index_with_of(rnd(), node);
  endfunction

  function automatic logic [87:0] cover_index(int r);
    return cover_index_of(r, rnd());
  endfunction

  function automatic logic [127:0] random_word(int fixed_percent);
    return random_word_of(rnd(), fixed_percent);
  endfunction

  function automatic logic [23:0] slice_permutation();
    return permutation_of(rnd());
  endfunction

  function automatic void push_load(int node, logic [127:0] word);
    load_t item;
    item.index = 11'(node);
    item.data = word;
    ld_queue.push_back(item);
  endfunction

  // a beat of the kernel array's stream that follows no gather
  function automatic void push_beat(logic [87:0] index, logic [767:0] data);
    beat_t beat;
    beat.index = index;
    beat.data = data;
    beat.ready = '0;
    beat.gap = '0;
    beat.probe = 0;
    beat.answer = 0;
    sca_queue.push_back(beat);
  endfunction

  function automatic void push_record(logic [87:0] index, logic [7:0] color);
    rec_queue.push_back(make_record(index, color, next_tag++));
  endfunction

  function automatic void load_all_nodes(int fixed_percent);
    for (int node = 0; node < NODES; node++)
      push_load(node, random_word(fixed_percent));
  endfunction

  function automatic void push_cover_records();
    for (int r = 0; r < 256; r++)
      push_record(cover_index(r), 8'(rnd_below(8)));
  endfunction

  // bench state lost with a core reset
  function automatic void core_reset_event();
    core_reset_fall = $realtime;
    core_reset_fall_pcycle = pcycle;
    core_fall_late = arrival_late;

    // loads accepted in the last 3 clk cycles may or may not be written
    for (int i = 0; i < recent_node.size(); i++)
      if (cycle - recent_cycle[i] <= 2)
        gknown[recent_bank[i]][recent_node[i]] = 0;
    recent_node.delete();
    recent_bank.delete();
    recent_cycle.delete();
    ref_bank = 0;
    for (int node = 0; node < NODES; node++)
      acc[node] = '0;
    acc_expect.delete();
    pend_rec.delete();
    pend_seq.delete();
    pend_cycle.delete();
    pend_stalls.delete();
    pend_qualified.delete();
    pend_rounds.delete();
    pend_exact.delete();
    pend_bound.delete();
    rec_queue.delete();
    sca_queue.delete();
    beat_script.delete();
    data_override.delete();
    sweep_open = 0;
    drain_index = 0;
    core_done = 0;
    swap_low = 0;
    gat_waiting = 0;
    drn_waiting = 0;
    abort_grace_until = -1;
  endfunction

  // the pclk edge from which the APB side's copy of rst_n is asserted
  function automatic longint apb_copy_edge();
    return core_reset_fall_pcycle + 1 + longint'((core_fall_late & LATE_CORE_ALIVE) != 0);
  endfunction

  function automatic void apb_reset_event();
    ctrl_ref = 0;
    count_ref = '0;
    error_ref = 0;
  endfunction

  function automatic void check_core_outputs_low(string when);
    if (rec_ready !== 1'b0 || sca_ready !== 1'b0 || ld_ready !== 1'b0 || gat_valid !== 1'b0 || drn_valid !== 1'b0)
      fail($sformatf("%s: rec_ready %b sca_ready %b ld_ready %b gat_valid %b drn_valid %b, all must be 0",
                     when, rec_ready, sca_ready, ld_ready, gat_valid, drn_valid));
  endfunction

  function automatic void open_sweep();
    sweep_open = 1;
    sweep_count = int'(start_count);
    sweep_recs = 0;
    sweep_beats = 0;
    sweep_gathers = 0;
    sweep_unanswered = 0;
    drain_index = 0;
    core_done = 0;
    first_rec_cycle = -1;
    first_drain_cycle = -1;
    last_beat_cycle = -1;
    first_beat_cycle = -1;
    beats_at_sca_block = -1;
  endfunction

  function automatic void take_gather();
    int unsigned tag;
    logic [127:0] record;
    logic [10:0] node;
    logic [95:0] expected;
    int latency;
    bit qualified;

    tag = gat_tag;
    if (!pend_rec.exists(tag)) begin
      fail($sformatf("gather output with tag %0d, which is not waiting", tag));
      return;
    end
    record = pend_rec[tag];
    if (gat_index !== record[87:0])
      fail($sformatf("element %0d: gat_index %h, record had %h", tag, gat_index, record[87:0]));
    if (gat_color !== record[95:88])
      fail($sformatf("element %0d: gat_color %0d, record had %0d", tag, gat_color, record[95:88]));
    for (int lane = 0; lane < 8; lane++) begin
      node = record[11 * lane +: 11];
      if (!gknown[ref_bank][node]) begin
        skipped_lanes++;
        continue;
      end
      checked_lanes++;
      expected = gather_value(gbuf[ref_bank][node]);
      if (gat_data[96 * lane +: 96] !== expected)
        fail($sformatf("element %0d lane %0d node %0d (bank %0d): gathered %h, expected %h",
                       tag, lane, node, ref_bank, gat_data[96 * lane +: 96], expected));
    end
    if (first_drain_cycle >= 0)
      fail($sformatf("element %0d gathered after the drain began", tag));

    // same-color conflict-free records leave in arrival order
    if (conflict_free(record[87:0]))
      foreach (pend_rec[other])
        if (other != tag && pend_seq[other] < pend_seq[tag] && pend_rec[other][95:88] == record[95:88]
            && conflict_free(pend_rec[other][87:0]))
          fail($sformatf("element %0d gathered ahead of older element %0d of the same color", tag, other));

    latency = int'(cycle - pend_cycle[tag]);
    qualified = pend_qualified[tag] && pend_stalls[tag] == gat_low_edges;
    if (qualified) begin
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("element %0d: gather latency %0d cycles into an empty window, bound %0d", tag, latency, LATENCY_BOUND));
    end

    // latency rules with gat_ready high since the record was accepted
    if (pend_stalls[tag] == gat_low_edges) begin
      if (pend_exact[tag]) begin
        exact_samples++;
        if (latency != (pend_rounds[tag] == 1 ? 7 : pend_rounds[tag] + 7))
          fail($sformatf("element %0d in %0d rounds behind only 7-cycle elements: gather latency %0d, expected %0d",
                         tag, pend_rounds[tag], latency, pend_rounds[tag] == 1 ? 7 : pend_rounds[tag] + 7));
      end
      if (pend_rounds[tag] == 1) begin
        bound_samples++;
        if (latency > pend_bound[tag])
          fail($sformatf("element %0d: gather latency %0d cycles, bound %0d from the rounds of older and passing elements",
                         tag, latency, pend_bound[tag]));
      end
    end
    foreach (pend_rec[other])
      if (pend_seq[other] < pend_seq[tag])
        pend_bound[other] += pend_rounds[tag];
    last_gather_cycle = cycle;
    last_gather_rounds = pend_rounds[tag];

    // kernel array answers in gather order
    if (kernel_answers) begin
      beat_t beat;
      script_t step;
      beat.index = record[87:0];
      beat.data = element_result(tag);
      beat.gap = 0;
      beat.probe = 0;
      beat.answer = 1;
      if (beat_script.size() > 0) begin
        step = beat_script.pop_front();
        if (step.use_index)
          beat.index = step.index;
        if (step.use_data)
          beat.data = step.data;
        beat.gap = step.gap;
        beat.probe = step.probe;
      end
      if (data_override.exists(tag))
        beat.data = data_override[tag];
      beat.ready = 64'(cycle + KERNEL_LATENCY);
      sca_queue.push_back(beat);
    end

    pend_rec.delete(tag);
    pend_seq.delete(tag);
    pend_cycle.delete(tag);
    pend_stalls.delete(tag);
    pend_qualified.delete(tag);
    pend_rounds.delete(tag);
    pend_exact.delete(tag);
    pend_bound.delete(tag);
    gather_log.push_back(tag);
  endfunction

  function automatic void take_record();
    int unsigned tag;
    tag = rec_data[127:96];
    if (!sweep_open)
      fail($sformatf("record %0d accepted with no sweep open", tag));
    else if (sweep_recs >= sweep_count)
      fail($sformatf("record %0d accepted beyond the element count %0d", tag, sweep_count));
    if (pend_rec.exists(tag))
      fail($sformatf("record %0d accepted twice", tag));
    pend_qualified[tag] = (pend_rec.num() == 0) && conflict_free(rec_data[87:0]);

    // exact latency needs every older element still to come to be a 7-cycle one
    pend_rounds[tag] = rounds_of(rec_data[87:0]);
    pend_exact[tag] = 1;
    pend_bound[tag] = 7;
    foreach (pend_rec[other]) begin
      pend_bound[tag] += pend_rounds[other];
      if (!pend_exact[other] || pend_rounds[other] != 1 || pend_stalls[other] != gat_low_edges)
        pend_exact[tag] = 0;
    end
    if (last_gather_cycle == cycle)
      pend_bound[tag] += last_gather_rounds;
    pend_rec[tag] = rec_data;
    pend_seq[tag] = rec_seq;
    seq_of_tag[tag] = rec_seq;
    waiting_at_accept[tag] = pend_rec.num() - 1;
    pend_cycle[tag] = cycle;
    pend_stalls[tag] = gat_low_edges;
    rec_seq++;
    if (sweep_recs == 0)
      first_rec_cycle = cycle;
    sweep_recs++;
    rec_busy = 0;
  endfunction

  function automatic void take_beat();
    logic [10:0] node;
    int gap;
    for (int lane = 0; lane < 8; lane++) begin
      node = sca_index[11 * lane +: 11];
      if (node_last_beat.exists(int'(node))) begin
        gap = int'(cycle - node_last_beat[int'(node)]);
        spacing[gap > 11 ? 11 : gap]++;
      end
      node_last_beat[int'(node)] = cycle;
    end
    if (!sweep_open)
      fail("scatter beat accepted with no sweep open");
    else if (sweep_beats >= sweep_count)
      fail($sformatf("scatter beat accepted beyond the element count %0d", sweep_count));
    for (int lane = 0; lane < 8; lane++) begin
      node = sca_index[11 * lane +: 11];
      for (int comp = 0; comp < 3; comp++)
        acc[node][32 * comp +: 32] = fp32_add(acc[node][32 * comp +: 32], sca_data[96 * lane + 32 * comp +: 32]);
    end
    if (sca_current.probe)
      probe_spacing[cycle - sca_last_accept > 11 ? 11 : cycle - sca_last_accept]++;
    if (sweep_beats == 0)
      first_beat_cycle = cycle;
    if (!sca_current.answer)
      sweep_unanswered++;
    sweep_beats++;
    last_beat_cycle = cycle;

    // a held record is offered a set number of edges after the sweep's last beat
    if (rec_offer_after > 0 && sweep_beats == sweep_count)
      rec_release = cycle + longint'(rec_offer_after);
    sca_last_accept = cycle;
    sca_busy = 0;
  endfunction

  // phases: clear, idle, start write, sweep, drain
  function automatic int load_phase();
    if (cycle - core_release_cycle < 128)
      return 0;
    if (start_active)
      return 2;
    if (sweep_open)
      return first_drain_cycle >= 0 ? 4 : 3;
    return 1;
  endfunction

  function automatic void take_load();
    bit bank;
    loads_by_phase[load_phase()]++;
    bank = !ref_bank;
    gbuf[bank][ld_index] = ld_data;
    gknown[bank][ld_index] = 1;
    recent_node.push_back(int'(ld_index));
    recent_bank.push_back(bank);
    recent_cycle.push_back(cycle);
    load_taken_cycle = cycle;
    if (recent_node.size() > 16) begin
      void'(recent_node.pop_front());
      void'(recent_bank.pop_front());
      void'(recent_cycle.pop_front());
    end
    ld_busy = 0;
  endfunction

  // ld_ready drops only in reset and for the bank swap of a START
  function automatic void watch_swap();
    if (ld_ready) begin
      swap_low = 0;
      return;
    end
    if (swap_low || cycle - core_release_cycle <= RESET_GRACE)
      return;
    swap_low = 1;
    if (!start_active && cycle > abort_grace_until)
      fail("ld_ready low outside reset and the swap of a START");
    else if (start_active && core_reset_fall > start_begin_time)
      fail("bank swap after rst_n cut a held START write");
    else if (sweep_open)
      fail("bank swap while a sweep is still open");
    else begin
      if (!start_active) begin
        abort_swaps++;
        if (abort_swaps > 1)
          fail("a second swap after an abandoned START write");
      end
      swap_count++;
      ref_bank = !ref_bank;
      open_sweep();
      if (trace)
        $display("t=%0.1f swap to bank %0d, count %0d", $realtime, ref_bank, sweep_count);
    end
  endfunction

  function automatic void take_drain();
    if (!sweep_open) begin
      fail($sformatf("drain output of node %0d with no sweep open", drn_index));
      return;
    end
    if (sweep_beats < sweep_count)
      fail($sformatf("drain output after %0d of %0d scatter beats", sweep_beats, sweep_count));
    if (pend_rec.num() != 0)
      fail($sformatf("drain output while %0d elements wait for their gather", pend_rec.num()));
    if (drn_index !== 11'(drain_index))
      fail($sformatf("drain sent node %0d, expected node %0d", drn_index, drain_index));
    if (drn_data !== acc[drain_index])
      fail($sformatf("node %0d drained %h, expected %h", drain_index, drn_data, acc[drain_index]));
    // nested, because Verilator reads the entry before testing exists() in one condition
    if (acc_expect.exists(drain_index)) begin
      if (acc[drain_index] !== acc_expect[drain_index])
        fail($sformatf("node %0d: reference sum %h differs from the directed value %h",
                       drain_index, acc[drain_index], acc_expect[drain_index]));
      acc_expect.delete(drain_index);
    end
    acc[drain_index] = '0;
    drain_index++;
    if (drain_index == NODES) begin
      // Each accepted record leaves once. All count records complete only when every beat answers a gather, as
      // the kernel array's do, since otherwise the sweep may end before its last records are accepted.
      if (sweep_gathers != sweep_recs)
        fail($sformatf("sweep of count %0d: %0d gather transfers for %0d records accepted", sweep_count,
                       sweep_gathers, sweep_recs));
      else if (sweep_unanswered == 0 && sweep_gathers != sweep_count)
        fail($sformatf("sweep of count %0d: %0d gather transfers, with every beat answering a gather", sweep_count,
                       sweep_gathers));
      sweep_open = 0;
      core_done = 1;
      done_first_rec_cycle = first_rec_cycle;
      done_first_drain_cycle = first_drain_cycle;
      done_last_beat_cycle = last_beat_cycle;
      done_first_beat_cycle = first_beat_cycle;
      done_count = sweep_count;
      sweeps_done++;
    end
  endfunction

  function automatic void check_levels();
    if (rec_ready && !sweep_open)
      fail("rec_ready high with no sweep open");
    if (sca_ready && !sweep_open)
      fail("sca_ready high with no sweep open");
    if (gat_valid && pend_rec.num() == 0)
      fail("gat_valid high with no element waiting");

    // gather output only in SWEEP
    if (gat_valid && !sweep_open)
      fail("gat_valid high with no sweep running");
    else if (gat_valid && !ld_ready)
      fail("gat_valid high in the swap");
    else if (gat_valid && first_drain_cycle >= 0)
      fail("gat_valid high after the drain began");

    if (drn_valid && !sweep_open)
      fail("drn_valid high with no sweep open");
    if (drn_valid && sweep_open && sweep_beats < sweep_count)
      fail($sformatf("drn_valid high after %0d of %0d scatter beats", sweep_beats, sweep_count));
    if (gat_valid && drn_valid)
      fail("gat_valid and drn_valid high together");
  endfunction

  function automatic void check_holds();
    if (gat_waiting) begin
      if (!gat_valid)
        fail("gat_valid dropped before its transfer");
      else if ({gat_data, gat_index, gat_color, gat_tag} !== gat_snapshot)
        fail("gather output changed while it waited for gat_ready");
    end
    gat_waiting = gat_valid && !gat_ready;
    gat_snapshot = {gat_data, gat_index, gat_color, gat_tag};
    if (drn_waiting) begin
      if (!drn_valid)
        fail("drn_valid dropped before its transfer");
      else if ({drn_index, drn_data} !== drn_snapshot)
        fail("drain output changed while it waited for drn_ready");
    end
    drn_waiting = drn_valid && !drn_ready;
    drn_snapshot = {drn_index, drn_data};
  endfunction

  function automatic bit ready_level(int force_level, int percent, inout int stall_left);
    if (force_level >= 0)
      return force_level[0];
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (chance(percent)) begin
      stall_left = int'(rnd_below(stall_burst));
      return 0;
    end
    return 1;
  endfunction

  function automatic void drive_streams();
    if (rec_withdraw) begin
      rec_busy = 0;
      rec_withdraw = 0;
    end
    if (!rec_busy && rec_queue.size() > 0 && cycle + 1 >= rec_release && !chance(rec_gap_pct)) begin
      rec_current = rec_queue.pop_front();
      rec_busy = 1;
    end
    rec_valid <= rec_busy;
    rec_data <= rec_current;

    if (sca_withdraw) begin
      sca_busy = 0;
      sca_withdraw = 0;
    end
    if (!sca_busy && sca_queue.size() > 0)
      if (cycle + 1 >= longint'(sca_queue[0].ready) && cycle >= sca_last_accept + longint'(sca_queue[0].gap)
          && !chance(sca_gap_pct)) begin
        sca_current = sca_queue.pop_front();
        sca_busy = 1;
      end
    sca_valid <= sca_busy;
    sca_index <= sca_current.index;
    sca_data <= sca_current.data;

    if (ld_withdraw) begin
      ld_busy = 0;
      ld_withdraw = 0;
    end
    if (!ld_busy && ld_queue.size() > 0 && !chance(ld_gap_pct)) begin
      ld_current = ld_queue.pop_front();
      ld_busy = 1;
    end
    ld_valid <= ld_busy;
    ld_index <= ld_current.index;
    ld_data <= ld_current.data;

    gat_ready <= ready_level(gat_force, gat_stall_pct, gat_stall_left);
    drn_ready <= ready_level(drn_force, drn_stall_pct, drn_stall_left) && drain_index != drain_hold;
  endfunction

  always @(posedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;
      if (!rst_n) begin
        check_core_outputs_low("rst_n low");
        core_low_seen = 1;
      end else if (core_low_seen) begin
        core_low_seen = 0;
        core_release_cycle = cycle;
      end
      if (!gat_ready)
        gat_low_edges++;

      if (rst_n) begin
        // ld_ready rises at the fifth or sixth edge after rst_n
        if (cycle - core_release_cycle <= 4 && ld_ready !== 1'b0)
          fail($sformatf("ld_ready high %0d edges after rst_n rose", cycle - core_release_cycle));
        if (cycle - core_release_cycle == 6 && ld_ready !== 1'b1)
          fail("ld_ready still low 6 edges after rst_n rose");
        check_holds();
        check_levels();
        if (rec_ready)
          rec_ready_last = cycle;
        if (log_rec_ready)
          rec_ready_at[cycle] = rec_ready;

        // beats accepted when sca_ready first turns a waiting beat away in mid-sweep, with the skid register full
        if (sweep_open && sca_valid && !sca_ready && sweep_beats > 0 && sweep_beats < sweep_count
            && beats_at_sca_block < 0)
          beats_at_sca_block = sweep_beats;
        if (gat_valid && gat_ready) begin
          sweep_gathers++;
          take_gather();
        end
        if (rec_valid && rec_ready)
          take_record();
        if (sca_valid && sca_ready)
          take_beat();
        if (ld_valid && ld_ready)
          take_load();
        watch_swap();
        if (drn_valid && sweep_open && first_drain_cycle < 0)
          first_drain_cycle = cycle;
        if (drn_valid && drn_ready)
          take_drain();
      end
      drive_streams();
    end
  end

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    if (!presetn) begin
      if (apb_pready !== 1'b0 || apb_irq !== 1'b0)
        fail($sformatf("presetn low: apb_pready %b apb_irq %b, both must be 0", apb_pready, apb_irq));
      apb_low_seen = 1;
    end else if (apb_low_seen) begin
      apb_low_seen = 0;
      apb_release_pcycle = pcycle;
    end
    // apb_irq is a register behind done, so it falls one edge after the APB side's copy of rst_n is asserted
    if (!rst_n && pcycle > apb_copy_edge() + 1 && apb_irq !== 1'b0)
      fail($sformatf("apb_irq high %0d pclk edges after rst_n fell", pcycle - core_reset_fall_pcycle));

    case (apb_state)
      APB_IDLE:
        if (apb_request) begin
          apb_request = 0;
          apb_psel <= 1;
          apb_penable <= 0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_state = APB_SETUP;
        end
      APB_SETUP: begin
        if (apb_request_write && apb_request_address == REG_START)
          start_begin_time = $realtime;
        apb_decode_pcycle = pcycle;
        apb_decode_core_low = !rst_n;
        apb_penable <= 1;
        apb_result_waits = 0;
        apb_state = APB_ACCESS;
      end
      default: begin
        apb_result_aborted = !presetn;
        if (!presetn || apb_pready) begin
          apb_result_data = apb_prdata;
          apb_result_slverr = apb_pslverr;
          apb_result_irq = apb_irq;
          apb_psel <= 0;
          apb_penable <= 0;
          apb_state = APB_IDLE;
          apb_complete = 1;
          apb_result_time = $realtime;
          apb_result_pcycle = pcycle;
          if (trace)
            $display("t=%0.1f apb %s %h data %h slverr %b waits %0d%s", $realtime, apb_request_write ? "write" : "read",
                     apb_request_address, apb_request_write ? apb_request_data : apb_prdata, apb_pslverr,
                     apb_result_waits, apb_result_aborted ? " aborted" : "");
        end else begin
          apb_result_waits++;
          // a hung transfer is reported and abandoned so that the run goes on
          if (apb_result_waits >= 400) begin
            fail($sformatf("APB access to %h held for %0d cycles, abandoned", apb_request_address, apb_result_waits));
            apb_result_aborted = 1;
            apb_psel <= 0;
            apb_penable <= 0;
            apb_state = APB_IDLE;
            apb_complete = 1;
          end
        end
      end
    endcase
  end

  always @(posedge apb_irq)
    if (irq_watch)
      irq_rose = 1;

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted, output int waits,
                            input bit now = 0);
    apb_post(write, address, wdata, now);
    while (!apb_complete)
      @(posedge pclk);
    rdata = apb_result_data;
    slverr = apb_result_slverr;
    aborted = apb_result_aborted;
    waits = apb_result_waits;
    apb_busy = 0;

    // An access whose setup phase ends by edge R, the third or fourth pclk edge after presetn rises, is decoded at
    // R + 1. Only a START write may be held longer.
    apb_result_expected_waits = release_waits(apb_release_pcycle + 2);
    apb_result_late_waits = release_waits(apb_release_pcycle + 3);
    if (!aborted && !waits_allowed(waits) && !(write && address == REG_START && wdata[0]))
      fail($sformatf("APB access to %h took %0d wait states, expected %0d or %0d", address, waits,
                     apb_result_expected_waits, apb_result_late_waits));
  endtask

  function automatic int release_waits(longint release_edge);
    return apb_decode_pcycle <= release_edge ? int'(release_edge + 1 - apb_decode_pcycle) : 0;
  endfunction

  function automatic bit waits_allowed(int waits);
    return waits == apb_result_expected_waits || waits == apb_result_late_waits;
  endfunction

  // a transfer posted with now set drives its setup phase at once, between pclk edges
  function automatic void apb_post(bit write, logic [11:0] address, logic [31:0] wdata, bit now);
    apb_busy = 1;
    apb_complete = 0;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    if (now) begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      apb_state = APB_SETUP;
    end else
      apb_request = 1;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address == REG_CTRL || address == REG_COUNT || address == REG_START || address == REG_STATUS
           || address == REG_CYCLES;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit now = 0);
    bit slverr, aborted;
    int waits;
    apb_access(0, address, '0, data, slverr, aborted, waits, now);
    if (aborted)
      fail($sformatf("APB read of %h cut by presetn", address));
    else if (slverr != !mapped(address))
      fail($sformatf("APB read of %h: pslverr %b", address, slverr));

    // ready and done read 0 once the APB side's copy of rst_n is asserted
    if (!aborted && address == REG_STATUS && apb_decode_core_low && apb_decode_pcycle > apb_copy_edge()
        && (data[0] || data[2]))
      fail($sformatf("STATUS %h decoded %0d pclk edges after rst_n fell shows ready or done", data,
                     apb_decode_pcycle - core_reset_fall_pcycle));
    if (!aborted && address == REG_STATUS && core_done && data[0] && !data[2])
      fail($sformatf("STATUS %h after a drain shows ready without done", data));

    // The edge that ends a read is the one after its decode, at which apb_irq shows the irq_enable and done of
    // the decode edge.
    if (!aborted && address == REG_STATUS && apb_result_irq !== (ctrl_ref & data[2]))
      fail($sformatf("apb_irq %b at the end of a STATUS read of done %b with irq_enable %b", apb_result_irq, data[2],
                     ctrl_ref));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr, aborted;
    int waits;
    apb_access(1, address, data, rdata, slverr, aborted, waits);
    if (aborted)
      fail($sformatf("APB write of %h cut by presetn", address));
    else if (address != REG_CYCLES && address != REG_START && slverr != !mapped(address))
      fail($sformatf("APB write of %h: pslverr %b", address, slverr));
    if (aborted || slverr)
      return;
    if (address == REG_CTRL)
      ctrl_ref = data[0];
    if (address == REG_COUNT)
      count_ref = data[23:0];
    if (address == REG_STATUS && data[3])
      error_ref = 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
    if (status[31:5] != 0)
      fail($sformatf("STATUS reserved bits read %h", status));
    if (status[3] != error_ref)
      fail($sformatf("STATUS.error %b, expected %b", status[3], error_ref));
  endtask

  // STATUS once the core levels have settled
  task automatic check_status(input string what);
    logic [31:0] status;
    wait_pcycles(3);
    read_status(status);
    if (status[0] != !sweep_open || status[1] != sweep_open || status[2] != core_done || status[4] != ref_bank)
      fail($sformatf("%s: STATUS %h, expected ready %b running %b done %b bank %b", what, status,
                     !sweep_open, sweep_open, core_done, ref_bank));
    if (apb_irq !== (ctrl_ref & core_done))
      fail($sformatf("%s: apb_irq %b with irq_enable %b and done %b", what, apb_irq, ctrl_ref, core_done));
  endtask

  task automatic clear_error();
    apb_write(REG_STATUS, 32'h8);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_pcycles(int n);
    repeat (n) @(posedge pclk);
  endtask

  task automatic wait_ready(int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[0])
        break;
      polls++;
      if (polls > limit) begin
        fatal("STATUS.ready never rose");
        break;
      end
    end
  endtask

  task automatic wait_loads(int limit = 20000);
    int waited;
    waited = 0;
    while (ld_queue.size() > 0 || ld_busy) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("loads stalled with %0d left", ld_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_gathered(int limit = 20000);
    int waited;
    waited = 0;
    while (rec_queue.size() > 0 || rec_busy || pend_rec.num() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("records stalled: %0d queued, %0d waiting for their gather", rec_queue.size(), pend_rec.num()));
        break;
      end
    end
  endtask

  task automatic wait_recs_accepted(int target, int limit = 20000);
    int waited;
    waited = 0;
    while (sweep_open && sweep_recs < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("only %0d of %0d records accepted", sweep_recs, target));
        break;
      end
    end
  endtask

  task automatic wait_drain_at(int node, int limit = 40000);
    int waited;
    waited = 0;
    while (sweep_open && drain_index < node) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("drain stalled at node %0d", drain_index));
        break;
      end
    end
  endtask

  task automatic wait_sweeps(int target, int limit = 60000);
    int waited;
    waited = 0;
    while (sweeps_done < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("sweep not finished: %0d of %0d records, %0d of %0d beats, drain at %0d",
                        sweep_recs, sweep_count, sweep_beats, sweep_count, drain_index));
        break;
      end
    end
  endtask

  task automatic apb_start(input int expect_mode, output bit accepted, output bit aborted);
    logic [31:0] rdata;
    bit slverr;
    int waits, swaps_before;
    realtime reset_before;
    longint copy_edge, after_fall;

    swaps_before = swap_count;
    reset_before = core_reset_fall;
    start_count = count_ref;
    start_active = 1;
    abort_swaps = 0;
    apb_access(1, REG_START, 32'h1, rdata, slverr, aborted, waits);
    start_active = 0;
    accepted = 0;
    if (aborted) begin
      abort_grace_until = cycle + 400;
      if (swap_count > swaps_before)
        abort_swaps = 1;
      return;
    end

    // Under rst_n the phase at the edge from which the APB side's copy is asserted decides. A write whose pready
    // rose by that edge keeps pslverr 0. A write still held then gets pready with pslverr 1 at the next edge.
    if (core_reset_fall != reset_before && core_reset_fall < apb_result_time) begin
      copy_edge = apb_copy_edge();
      after_fall = apb_result_pcycle - core_reset_fall_pcycle;
      if (after_fall > 4)
        fail($sformatf("START write completed %0d pclk edges after rst_n fell, limit 4", after_fall));
      if (!slverr && apb_result_pcycle > copy_edge + 1)
        fail($sformatf("START write completed without pslverr %0d pclk edges after rst_n fell, its pready rose after the APB side's copy of rst_n was asserted at edge %0d",
                       after_fall, copy_edge - core_reset_fall_pcycle));
      if (slverr && waits > 0 && apb_result_pcycle != copy_edge + 2)
        fail($sformatf("START write held across rst_n completed with pslverr %0d pclk edges after the fall, expected %0d",
                       after_fall, copy_edge + 2 - core_reset_fall_pcycle));
      if (!slverr && swap_count != swaps_before + 1)
        fail($sformatf("START completed across rst_n after %0d bank swaps", swap_count - swaps_before));
      if (slverr)
        error_ref = 1;
      accepted = !slverr;
      return;
    end

    accepted = !slverr;
    if (slverr) begin
      error_ref = 1;
      if (swap_count != swaps_before)
        fail("refused START swapped the gather banks");
      if (!waits_allowed(waits))
        fail($sformatf("refused START held for %0d wait states, expected %0d or %0d", waits, apb_result_expected_waits,
                       apb_result_late_waits));
    end else if (swap_count != swaps_before + 1)
      fail($sformatf("START completed after %0d bank swaps, expected 1", swap_count - swaps_before));
    if (expect_mode == EXPECT_ACCEPT && !accepted)
      fail("START refused");
    if (expect_mode == EXPECT_REFUSE && accepted)
      fail("START accepted, expected a refusal");
  endtask

  task automatic start_sweep(input int count, input bit write_count = 1);
    bit accepted, aborted;
    if (write_count)
      apb_write(REG_COUNT, 32'(count));
    apb_start(EXPECT_ACCEPT, accepted, aborted);
    if (aborted || !accepted)
      fatal("sweep did not start");
  endtask

  task automatic start_async(input int expect_mode);
    start_task_done = 0;
    fork
      begin
        bit accepted, aborted;
        apb_start(expect_mode, accepted, aborted);
        start_task_accepted = accepted;
        start_task_done = 1;
      end
    join_none
    wait (apb_state == APB_SETUP);
  endtask

  task automatic wait_start_task();
    while (!start_task_done)
      @(posedge pclk);
  endtask

  // CYCLES of the last finished sweep against the bench's own count
  function automatic void check_cycles(logic [31:0] cycles_value, string what = "");
    longint own;
    if (what != "")
      what = {what, ": "};
    if (done_count > 0 && done_first_rec_cycle >= 0) begin
      own = done_first_drain_cycle - done_first_rec_cycle;
      if (!(longint'(cycles_value) < own && own - longint'(cycles_value) <= 64))
        fail($sformatf("%sCYCLES %0d against %0d cycles from the first record to the first drain output", what,
                       cycles_value, own));
      if (longint'(cycles_value) <= done_last_beat_cycle - done_first_rec_cycle)
        fail($sformatf("%sCYCLES %0d ends before the last scatter beat (%0d)", what, cycles_value,
                       done_last_beat_cycle - done_first_rec_cycle));

      // the last beat needs 11 edges to reach its accumulator
      if (longint'(cycles_value) < done_last_beat_cycle - done_first_rec_cycle + 12)
        fail($sformatf("%sCYCLES %0d, below the %0d edges to the last scatter beat plus 11", what, cycles_value,
                       done_last_beat_cycle - done_first_rec_cycle + 1));
    end else if (cycles_value != 0)
      fail($sformatf("%sCYCLES %0d after a sweep of count %0d without records", what, cycles_value, done_count));
  endfunction

  // waits for the drain and done, then checks CYCLES
  task automatic finish_sweep(input int done_before, output int cycles_read);
    logic [31:0] status, cycles_value;
    int polls;
    wait_sweeps(done_before + 1);
    polls = 0;
    forever begin
      read_status(status);
      if (status[2])
        break;
      polls++;
      if (polls > 20) begin
        fail("STATUS.done did not rise after the drain");
        break;
      end
    end
    check_status("after the drain");
    apb_read(REG_CYCLES, cycles_value);
    cycles_read = int'(cycles_value);
    check_cycles(cycles_value);
  endtask

  task automatic set_stalls(int percent, int burst);
    rec_gap_pct = percent;
    sca_gap_pct = percent;
    ld_gap_pct = percent;
    gat_stall_pct = percent;
    drn_stall_pct = percent;
    stall_burst = burst;
  endtask

  // resets, each at its minimum length, asserted between clock edges
  task automatic pulse_resets(input bit core, input bit apb, input bit access, input bit now = 0,
                              input real core_extra = 0.0, input real apb_extra = 0.0);
    real length;
    bit refuse, accepted, aborted;
    length = core ? core_reset_ns : apb_reset_ns;
    if (apb && apb_reset_ns > length)
      length = apb_reset_ns;
    if (!now) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
    if (trace)
      $display("t=%0.1f reset core %b apb %b", $realtime, core, apb);
    if (core) begin
      high_at_core_reset |= {rec_ready, sca_ready, ld_ready, gat_valid, drn_valid};
      if (trace)
        $display("t=%0.1f rst_n falls with apb_psel %b apb_penable %b apb_pready %b", $realtime, apb_psel, apb_penable, apb_pready);
      rst_n = 0;
      core_reset_event();
    end
    if (apb) begin
      high_at_apb_reset |= {apb_pready, apb_irq};
      presetn = 0;
      apb_reset_event();
    end
    #(period_ns * 0.05);
    if (core)
      check_core_outputs_low("at the fall of rst_n");
    if (apb && (apb_pready !== 1'b0 || apb_irq !== 1'b0))
      fail($sformatf("at the fall of presetn: apb_pready %b apb_irq %b", apb_pready, apb_irq));

    // transfers offered on every core port for the first cycle after the release
    if (core && access) begin
      beat_t beat;
      push_record(free_index(), 8'd0);
      beat.index = free_index();
      beat.data = element_result(0);
      beat.ready = '0;
      beat.gap = '0;
      beat.probe = 0;
      beat.answer = 0;
      sca_queue.push_back(beat);
      push_load(int'(rnd_below(NODES)), random_word(20));
      gat_force = 1;
      drn_force = 1;
    end
    #(length - period_ns * 0.05);

    // both released, in either order
    if (core && apb && core_extra < apb_extra) begin
      #(core_extra);
      rst_n = 1;
      #(apb_extra - core_extra);
    end else if (core && apb && apb_extra < core_extra) begin
      #(apb_extra);
      presetn = 1;
      #(core_extra - apb_extra);
    end
    if (core)
      rst_n = 1;
    if (apb)
      presetn = 1;

    // a START in the first pclk cycle after the release
    if (access && !apb_busy) begin
      refuse = core || sweep_open;
      apb_start_now(refuse, accepted, aborted);
    end

    // offers left from before the reset are withdrawn, the streams being closed
    if (core) begin
      wait_cycles(24);
      rec_withdraw = 1;
      sca_withdraw = 1;
      sca_queue.delete();
      rec_queue.delete();
      gat_force = -1;
      drn_force = -1;
      wait_cycles(2);
    end
  endtask

  task automatic apb_start_now(input bit refuse, output bit accepted, output bit aborted);
    logic [31:0] rdata;
    bit slverr;
    int waits, swaps_before;
    swaps_before = swap_count;
    start_count = count_ref;
    start_active = 1;
    abort_swaps = 0;
    apb_access(1, REG_START, 32'h1, rdata, slverr, aborted, waits, 1);
    start_active = 0;
    accepted = !aborted && !slverr;
    if (aborted) begin
      fail("START in the first cycle after a reset did not complete");
      return;
    end
    if (slverr)
      error_ref = 1;
    if (accepted && swap_count != swaps_before + 1)
      fail($sformatf("START after a reset completed after %0d bank swaps", swap_count - swaps_before));
    if (!accepted && swap_count != swaps_before)
      fail("refused START after a reset swapped the banks");
    if (refuse && accepted)
      fail("START accepted in the first cycle after a reset while the core clears or runs");
  endtask

  // tests

  task automatic test_workload();
    int cycles_read, done_before;
    longint low_before;
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++)
          push_load(int'(mesh_node(i, j, k)), random_word(k == 0 ? 100 : 3));
    wait_loads();
    wait_ready();
    done_before = sweeps_done;
    low_before = gat_low_edges;
    start_sweep(1575);
    for (int element = 0; element < 1575; element++)
      rec_queue.push_back(mesh_record(element));
    finish_sweep(done_before, cycles_read);

    // the kernel array model holds gat_ready high through the sweep and its drain
    if (gat_low_edges != low_before)
      fail($sformatf("workload: gat_ready low at %0d edges of the sweep and drain", gat_low_edges - low_before));
    if (skipped_lanes != 0)
      fail($sformatf("%0d gathered lanes were not checked", skipped_lanes));
    if (cycles_read <= 0)
      fail("CYCLES read 0");
    else begin
      $display("FIGURE elements_per_cycle %0.4f", 1575.0 / real'(cycles_read));

      // the 0.8 target is set for depth 4 and up, and the rate below it is only printed
      if (queue_depth != 0 && queue_depth < 4)
        $display("workload: scatter queue depth %0d has no rate target", queue_depth);
      else if (1575.0 / real'(cycles_read) < 0.8)
        fail($sformatf("benchmark rate %0.4f elements per cycle, target 0.8", 1575.0 / real'(cycles_read)));
    end
    $display("workload: CYCLES %0d, first record to first drain output %0d", cycles_read,
             done_first_drain_cycle - done_first_rec_cycle);
  endtask

  task automatic latency_probe();
    push_record(free_index(), 8'(rnd_below(8)));
    wait_gathered();
    wait_cycles(10);
  endtask

  task automatic test_latency();
    int cycles_read, done_before;
    load_all_nodes(10);
    wait_loads();
    wait_ready();
    done_before = sweeps_done;
    start_sweep(1 + 24 + 1 + 1 + 1 + 16 + 1 + 1);

    // at the start
    latency_probe();

    // after a gat_ready stall
    gat_force = 0;
    for (int n = 0; n < 24; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    wait_cycles(60);
    gat_force = -1;
    wait_gathered();
    wait_cycles(10);
    latency_probe();

    // after a multi-round element
    begin
      logic [87:0] index;
      index = free_index();
      index[11 * 5 +: 3] = index[11 * 1 +: 3];
      index[11 * 6 +: 3] = index[11 * 1 +: 3];
      push_record(index, 8'd3);
      wait_gathered();
      wait_cycles(10);
    end
    latency_probe();

    // after a stalled stream with conflicts
    gat_stall_pct = 40;
    stall_burst = 6;
    for (int n = 0; n < 16; n++)
      push_record(n % 3 == 0 ? conflict_index() : free_index(), 8'(rnd_below(8)));
    wait_gathered();
    gat_stall_pct = 0;
    wait_cycles(20);
    latency_probe();

    // in mid-stream with the kernel still scattering
    latency_probe();
    finish_sweep(done_before, cycles_read);
    if (latency_samples < 5)
      fail($sformatf("only %0d latency samples", latency_samples));
    $display("latency: %0d elements entered an empty window, %0d to %0d cycles", latency_samples, latency_min,
             latency_max);
    $display("FIGURE gather_latency_cycles %0d", latency_max);
  endtask

  task automatic test_conflict();
    int done_before, cycles_read, node_a, node_b, count;
    logic [127:0] record;
    logic [87:0] index;
    logic [767:0] data;
    value_profile = 2;
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    node_a = 8 * 17 + 2;
    node_b = 8 * 200 + 5;
    count = 2 + 2 + 8 + 80;
    done_before = sweeps_done;
    start_sweep(count);

    // accumulators at 2^24 first
    for (int n = 0; n < 2; n++) begin
      index = free_index_with(11'(n == 0 ? node_a : node_b));
      data = '0;
      data[95:0] = {FP_2_24, FP_2_24, FP_2_24};
      data_override[next_tag] = data;
      push_record(index, 8'd1);
    end
    wait_gathered();
    while (sweep_beats < 2)
      @(posedge clk);

    // one node named twice, added in ascending lane order
    index = free_index();
    index[11 * 2 +: 11] = 11'(node_a);
    index[11 * 5 +: 11] = 11'(node_a);
    data = '0;
    data[96 * 2 +: 96] = {FP_ONE, FP_ONE, FP_ONE};
    data[96 * 5 +: 96] = {FP_MINUS_2_24, FP_MINUS_2_24, FP_MINUS_2_24};
    data_override[next_tag] = data;
    push_record(index, 8'd2);
    acc_expect[node_a] = '0;

    index = free_index();
    index[11 * 1 +: 11] = 11'(node_b);
    index[11 * 6 +: 11] = 11'(node_b);
    data = '0;
    data[96 * 1 +: 96] = {FP_MINUS_2_24, FP_MINUS_2_24, FP_MINUS_2_24};
    data[96 * 6 +: 96] = {FP_ONE, FP_ONE, FP_ONE};
    data_override[next_tag] = data;
    push_record(index, 8'd2);
    acc_expect[node_b] = {FP_ONE, FP_ONE, FP_ONE};
    wait_gathered();

    // all eight lanes in one slice, and one node in every lane
    for (int n = 0; n < 8; n++) begin
      for (int lane = 0; lane < 8; lane++)
        index[11 * lane +: 11] = (n < 4) ? 11'((rnd_below(256) * 8) + n) : 11'(8 * 90 + n);
      push_record(avoid_nodes(index, node_a, node_b), 8'(n));
    end

    // collapsed hexes from the mesh and random conflicts, mixed with clean records
    for (int n = 0; n < 80; n++) begin
      case (n % 4)
        0: begin
          record = mesh_record(int'(rnd_below(1575)));
          index = record[87:0];
          index[11 * (1 + rnd_below(7)) +: 11] = index[10:0];
        end
        1: index = conflict_index();
        2: index = free_index();
        default: begin
          index = free_index();
          index[11 * 7 +: 3] = index[11 * 0 +: 3];
        end
      endcase
      push_record(avoid_nodes(index, node_a, node_b), 8'(rnd_below(3)));
    end
    finish_sweep(done_before, cycles_read);
    if (acc_expect.num() != 0)
      fail("directed lane-order sums were not drained");
    if (spacing[0] == 0)
      fail("no beat named one node twice");
  endtask

  function automatic void add_chain(int chain, logic [31:0] operands [], logic [31:0] result);
    script_t step;
    step.use_index = 1;
    step.use_data = 1;
    step.gap = '0;
    step.probe = 0;
    for (int lane = 0; lane < 8; lane++)
      step.index[11 * lane +: 11] = 11'(8 * (230 + chain) + lane);
    foreach (operands[n]) begin
      for (int word = 0; word < 24; word++)
        step.data[32 * word +: 32] = operands[n];
      beat_script.push_back(step);
    end
    for (int lane = 0; lane < 8; lane++)
      acc_expect[8 * (230 + chain) + lane] = {3{result}};
  endfunction

  task automatic test_distance();
    int done_before, cycles_read, count;
    logic [10:0] hot [8];
    logic [10:0] second [8];
    logic [23:0] order;
    script_t step;
    value_profile = 2;
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    for (int s = 0; s < 8; s++) begin
      hot[s] = 11'(8 * (11 + 30 * s) + s);
      second[s] = 11'(8 * (140 + 9 * s) + s);
    end

    // pairs and triples of beats that share one node per slice, at every gap
    for (int gap = 0; gap <= 10; gap++)
      for (int variant = 0; variant < 4; variant++)
        for (int beat = 0; beat < (variant == 3 ? 3 : 2); beat++) begin
          order = slice_permutation();
          step.use_index = 1;
          step.use_data = 0;
          step.data = '0;
          for (int lane = 0; lane < 8; lane++)
            step.index[11 * lane +: 11] = hot[order[3 * lane +: 3]];
          if (variant == 1 && beat == 0)
            step.index[11 * 7 +: 11] = second[order[0 +: 3]];
          if (variant == 2 && beat == 1)
            step.index[11 * 0 +: 11] = second[order[3 * 7 +: 3]];
          step.gap = (beat == 0) ? 16'd14 : 16'(gap);
          step.probe = beat == 1 && (variant == 0 || variant == 3);
          beat_script.push_back(step);
        end

    // a node and its partner in the other accumulator bank, which shares its RAM address, at every distance
    for (int gap = 0; gap <= 7; gap++)
      for (int beat = 0; beat < 2; beat++) begin
        order = slice_permutation();
        step.use_index = 1;
        step.use_data = 0;
        for (int lane = 0; lane < 8; lane++) begin
          int slice;
          slice = int'(order[3 * lane +: 3]);
          step.index[11 * lane +: 11] = 11'(8 * (2 + 3 * slice + ((beat == gap % 2) ? 128 : 0)) + slice);
        end
        step.gap = (beat == 0) ? 16'd14 : 16'(gap);
        step.probe = 0;
        beat_script.push_back(step);
      end

    // random beats over a small pool of nodes
    for (int n = 0; n < 160; n++) begin
      step.use_index = 1;
      step.use_data = 0;
      for (int lane = 0; lane < 8; lane++) begin
        int slice;
        slice = int'(rnd_below(8));
        step.index[11 * lane +: 11] = chance(60) ? hot[slice] : (chance(50) ? second[slice] : 11'(8 * (200 + lane) + slice));
      end
      step.gap = chance(50) ? 16'd0 : 16'(rnd_below(8));
      step.probe = 0;
      beat_script.push_back(step);
    end

    // range and sign cases of the adder on one node of every slice, all three components
    add_chain(0, '{32'h7f7fffff, 32'h7f7fffff}, 32'h7f800000);
    add_chain(1, '{32'h7f7fffff, 32'h73000000}, 32'h7f800000);
    add_chain(2, '{32'hff7fffff, 32'hff7fffff}, 32'hff800000);
    add_chain(3, '{32'h00c00000, 32'h80800000}, 32'h00000000);
    add_chain(4, '{32'h80c00000, 32'h00800000, 32'h80000000}, 32'h80000000);
    add_chain(5, '{32'h7f800000, 32'hff800000, 32'h3f800000}, 32'h7fc00000);
    add_chain(6, '{32'h00000001, 32'h80400000, 32'h3f800000}, 32'h3f800000);
    add_chain(7, '{32'h4b800000, 32'h3f800000, 32'h3f800000}, 32'h4b800000);
    add_chain(8, '{32'h3f800001, 32'hb3800000}, 32'h3f800000);
    add_chain(9, '{32'h00ffffff, 32'h80800000}, 32'h00000000);

    // near cancellation, where only low fraction bits order the operands
    add_chain(10, '{32'h3f800020, 32'hbf80001f}, 32'h34000000);
    add_chain(11, '{32'h3f80001f, 32'hbf800020}, 32'hb4000000);
    add_chain(12, '{32'h40400001, 32'hc0400000}, 32'h34800000);
    add_chain(13, '{32'hc2fe4000, 32'h42fe3fff}, 32'hb7000000);

    count = beat_script.size();
    done_before = sweeps_done;
    start_sweep(count);
    for (int n = 0; n < count; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    finish_sweep(done_before, cycles_read);
    if (beat_script.size() != 0)
      fail("scripted beats left over");
    if (acc_expect.num() != 0)
      fail("directed adder cases were not drained");
    $display("distance: updates of one node by cycles between their beats: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d (1 to 10, more)",
             spacing[1], spacing[2], spacing[3], spacing[4], spacing[5], spacing[6], spacing[7], spacing[8], spacing[9],
             spacing[10], spacing[11]);
    for (int gap = 1; gap <= 8; gap++)
      if (spacing[gap] == 0)
        fail($sformatf("no updates of one node %0d cycles apart", gap));

    // with one lane per slice and the queues empty, the beat distance is the issue distance
    for (int gap = 1; gap <= 8; gap++)
      if (probe_spacing[gap] == 0)
        fail($sformatf("no lone pair of beats %0d cycles apart", gap));

    // every slice must take the same time over the same updates
    begin
      int slice_cycles [8];
      for (int slice = 0; slice < 8; slice++)
        queue_fill(slice, slice_cycles[slice]);
      $display("distance: queue fill sweeps take %0d cycles in slice 0", slice_cycles[0]);
      for (int slice = 1; slice < 8; slice++)
        if (slice_cycles[slice] != slice_cycles[0])
          fail($sformatf("queue fill: CYCLES %0d in slice %0d, %0d in slice 0", slice_cycles[slice], slice,
                         slice_cycles[0]));
    end
  endtask

  // Five beats name only one slice. Sixteen updates of one node fill its queue and 24 other nodes follow, so
  // the queue is full while its older entries wait on the pipeline.
  task automatic queue_fill(input int slice, output int cycles_read);
    int done_before;
    logic [87:0] index;
    script_t step;
    step.use_index = 1;
    step.use_data = 0;
    step.data = '0;
    step.probe = 0;
    for (int beat = 0; beat < 5; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int position;
        position = 8 * beat + lane;
        step.index[11 * lane +: 11] = 11'(8 * (position < 16 ? 60 : 61 + position) + slice);
      end
      step.gap = (beat == 0) ? 16'd14 : 16'd0;
      beat_script.push_back(step);
    end
    for (int lane = 0; lane < 8; lane++)
      index[11 * lane +: 11] = 11'(9 * lane);
    done_before = sweeps_done;
    start_sweep(5);
    for (int n = 0; n < 5; n++)
      push_record(index, 8'd0);
    finish_sweep(done_before, cycles_read);
  endtask

  task automatic test_backpressure();
    int done_before, cycles_read, count, waited;
    value_profile = 1;
    set_stalls(30, 12);
    load_all_nodes(10);
    wait_loads();
    wait_ready();
    for (int sweep = 0; sweep < 3; sweep++) begin
      count = 256 + 128;
      done_before = sweeps_done;
      start_sweep(count);
      load_all_nodes(10);
      for (int r = 0; r < 256; r++) begin
        push_record(cover_index(r), 8'(rnd_below(8)));
        if (r % 2 == 0)
          push_record(r % 8 == 0 ? conflict_index() : (chance(50) ? mesh_record(int'(rnd_below(1575))) : free_index()),
                      8'(rnd_below(8)));
      end

      // gat_ready held low until every credit is taken and the window is full. The 8 records that hold credits
      // then fill both head registers and all 6 stored entries of the output FIFO, whose limit the RTL asserts.
      gat_force = 0;
      waited = 0;
      while (pend_rec.num() < 16 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(16);
      if (pend_rec.num() != 16)
        fail($sformatf("%0d records accepted beyond those gathered with gat_ready held low, expected 16",
                       pend_rec.num()));
      gat_force = -1;
      wait_loads();
      finish_sweep(done_before, cycles_read);
    end
    if (skipped_lanes != 0)
      fail($sformatf("%0d gathered lanes were not checked", skipped_lanes));
  endtask

  // One sweep of the edge runs. A record held back until offer_after edges after the last beat is accepted then,
  // or waits for the next START when the sweep has ended before it.
  task automatic edge_sweep(input logic [87:0] beats [], input int offer_after, output longint beat_edge,
                            output longint end_edge, output longint drain_edge, output longint record_edge,
                            output int cycles_read);
    int done_before;
    done_before = sweeps_done;
    rec_ready_at.delete();
    log_rec_ready = 1;
    start_sweep(beats.size());
    rec_ready_last = -1;
    foreach (beats[n])
      push_beat(beats[n], element_result(next_tag++));
    if (offer_after > 0) begin
      rec_release = 64'h7fff_ffff_ffff_ffff;
      rec_offer_after = offer_after;
      push_record(free_index(), 8'(rnd_below(8)));
    end
    finish_sweep(done_before, cycles_read);
    log_rec_ready = 0;
    rec_offer_after = -1;
    rec_release = 0;
    beat_edge = done_last_beat_cycle;
    end_edge = rec_ready_last;
    drain_edge = done_first_drain_cycle;
    record_edge = done_first_rec_cycle;
    if (done_last_beat_cycle - done_first_beat_cycle != longint'(beats.size() - 1))
      fail($sformatf("%0d beats took %0d edges, expected back to back", beats.size(),
                     done_last_beat_cycle - done_first_beat_cycle + 1));
  endtask

  // A sweep whose beats are all taken before its records, with a record offered at each edge from 5 before to 2
  // after the edge at which the sweep would end without it. Every beat names one node in each slice and no node
  // twice, so the last write is taken 11 edges after the last beat and the sweep would end at the edge after.
  task automatic test_sweep_edge();
    int cycles_read, cleanup_cycles, done_before, end_after, drain_after, expected;
    longint beat_edge, end_edge, drain_edge, record_edge, offer_edge;
    logic [87:0] beats [];
    logic [23:0] order;
    int beats_per_sweep [2] = '{6, 1};
    value_profile = 2;
    kernel_answers = 0;
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    foreach (beats_per_sweep[c]) begin
      beats = new[beats_per_sweep[c]];
      foreach (beats[n]) begin
        order = slice_permutation();
        for (int lane = 0; lane < 8; lane++)
          beats[n][11 * lane +: 11] = {8'(100 + 3 * n), order[3 * lane +: 3]};
      end

      // without a record the last edge with rec_ready high is the edge that ends the sweep
      edge_sweep(beats, 0, beat_edge, end_edge, drain_edge, record_edge, cycles_read);
      end_after = int'(end_edge - beat_edge);
      drain_after = int'(drain_edge - beat_edge);
      $display("sweep_edge: %0d beats, no record: rec_ready last high %0d edges and drn_valid first high %0d edges after the last beat",
               beats.size(), end_after, drain_after);
      if (end_after != 12)
        fail($sformatf("sweep of %0d beats ended %0d edges after its last beat, expected 12", beats.size(), end_after));

      for (int offset = end_after - 5; offset <= end_after + 2; offset++) begin
        edge_sweep(beats, offset, beat_edge, end_edge, drain_edge, record_edge, cycles_read);
        offer_edge = beat_edge + offset;
        if (offset <= end_after) begin
          expected = end_after - offset > 1 ? end_after - offset : 1;
          if (record_edge != offer_edge)
            fail($sformatf("record offered %0d edges after the last beat was accepted at %0d", offset,
                           record_edge - beat_edge));
          else if (cycles_read != expected)
            fail($sformatf("record accepted %0d edges after the last beat: CYCLES %0d, expected %0d", offset,
                           cycles_read, expected));
          if (last_gather_cycle < record_edge || last_gather_cycle >= drain_edge)
            fail($sformatf("record accepted %0d edges after the last beat: gather at %0d, first drain output at %0d",
                           offset, last_gather_cycle - beat_edge, drain_after));
          if (offset == end_after && drain_edge - beat_edge <= drain_after)
            fail("a record accepted at the edge that ends the sweep did not hold the drain back");

          // rec_ready may drop for the one cycle after the edge that ends the sweep
          if (offset == end_after && beats.size() > 1)
            for (longint later = offer_edge + 2; later < offer_edge + 6; later++)
              if (!rec_ready_at.exists(later) || rec_ready_at[later] !== 1'b1)
                fail($sformatf("rec_ready low %0d edges after a record was accepted at the edge that ends the sweep",
                               later - offer_edge));
        end else begin
          if (record_edge >= 0)
            fail($sformatf("record offered %0d edges after the last beat, after the sweep ended, was accepted",
                           offset));
          if (end_edge - beat_edge != end_after || drain_edge - beat_edge != drain_after)
            fail($sformatf("record offered after the sweep ended: sweep end %0d and drain %0d edges after the last beat",
                           end_edge - beat_edge, drain_edge - beat_edge));

          // the record waits for the next START
          done_before = sweeps_done;
          start_sweep(1);
          push_beat(free_index(), element_result(next_tag++));
          finish_sweep(done_before, cleanup_cycles);
        end
        $display("sweep_edge: record offered %0d edges after the last beat: %0s, first drain output %0d edges after it, CYCLES %0d",
                 offset, record_edge == offer_edge ? "accepted" : "left for the next sweep", drain_edge - beat_edge,
                 cycles_read);
      end
    end
    kernel_answers = 1;
  endtask

  // The last beat of a sweep as the only beat, and as a beat that waits in the port register behind a full skid
  // register. Beats naming only slice 0, 16 of their updates on one node, hold its queue up until the skid
  // register fills.
  task automatic test_skid_last();
    int done_before, cycles_read, blocked;
    logic [87:0] beats [12];
    value_profile = 2;
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    // count 1: one record and the kernel array's beat, then a beat beyond the count that waits for the next START
    done_before = sweeps_done;
    start_sweep(1);
    push_record(free_index(), 8'd0);
    wait_gathered();
    push_beat(free_index(), element_result(next_tag++));
    finish_sweep(done_before, cycles_read);
    done_before = sweeps_done;
    start_sweep(1);
    finish_sweep(done_before, cycles_read);

    foreach (beats[n])
      for (int lane = 0; lane < 8; lane++)
        beats[n][11 * lane +: 11] = 11'(8 * (n < 2 ? 60 : 60 + 8 * n + lane));
    kernel_answers = 0;

    // all beats in one sweep, to find the beat at whose transfer the skid register fills
    done_before = sweeps_done;
    start_sweep(12);
    foreach (beats[n])
      push_beat(beats[n], element_result(next_tag++));
    while (sweep_open && beats_at_sca_block < 0)
      @(posedge clk);
    blocked = beats_at_sca_block;
    finish_sweep(done_before, cycles_read);
    $display("skid_last: sca_ready turned a beat away after %0d of 12 beats", blocked);
    if (blocked < 2)
      fatal("the skid register never filled in mid-sweep");

    // the sweep's last beat is the one before, the one at and the one after the skid register fills
    for (int last = blocked - 1; last <= blocked + 1; last++) begin
      done_before = sweeps_done;
      start_sweep(last);
      for (int n = 0; n < last; n++)
        push_beat(beats[n], element_result(next_tag++));
      finish_sweep(done_before, cycles_read);
      if (last <= blocked && done_last_beat_cycle - done_first_beat_cycle != longint'(last - 1))
        fail($sformatf("%0d beats took %0d edges, the skid register filled early", last,
                       done_last_beat_cycle - done_first_beat_cycle + 1));
      $display("skid_last: sweep of %0d beats, last beat accepted %0d edges after the first, first drain output %0d edges after it",
               last, done_last_beat_cycle - done_first_beat_cycle, done_first_drain_cycle - done_last_beat_cycle);
    end
    kernel_answers = 1;
  endtask

  // sweeps that gather every node of the active bank, which alternates
  task automatic check_bank_contents(input int sweeps, input int min_checked = 1);
    int done_before, cycles_read, checked_before;
    repeat (sweeps) begin
      checked_before = checked_lanes;
      done_before = sweeps_done;
      start_sweep(256);
      push_cover_records();
      finish_sweep(done_before, cycles_read);
      if (checked_lanes - checked_before < min_checked)
        fail($sformatf("only %0d of the bank's nodes were known to the bench", checked_lanes - checked_before));
    end
  endtask

  task automatic test_load_swap();
    int done_before, cycles_read;
    // loads during the accumulator clear and in idle
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    // continuous loads around the START write
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 300; n++)
        push_load(int'(rnd_below(NODES)), random_word(10));
      wait_cycles(40 + 60 * round);
      apb_write(REG_COUNT, 32'd256);
      done_before = sweeps_done;
      start_sweep(256, 0);
      check_status("after START");
      if (round == 0)
        load_all_nodes(10);
      else
        for (int n = 0; n < 600; n++)
          push_load(int'(rnd_below(NODES)), random_word(10));
      push_cover_records();

      // loads into the drain and after done
      wait_drain_at(1000);
      for (int n = 0; n < 200; n++)
        push_load(int'(rnd_below(NODES)), random_word(10));
      finish_sweep(done_before, cycles_read);
      for (int n = 0; n < 100; n++)
        push_load(int'(rnd_below(NODES)), random_word(10));
    end
    wait_loads();
    check_bank_contents(1);
    if (skipped_lanes != 0)
      fail($sformatf("%0d gathered lanes were not checked", skipped_lanes));
    $display("load_swap: loads accepted in clear %0d, idle %0d, START write %0d, sweep %0d, drain %0d",
             loads_by_phase[0], loads_by_phase[1], loads_by_phase[2], loads_by_phase[3], loads_by_phase[4]);
    foreach (loads_by_phase[phase])
      if (loads_by_phase[phase] == 0)
        fail($sformatf("no load accepted in phase %0d", phase));
  endtask

  // STARTs right behind one of count 0 are refused until its drain ends, so the old acknowledge completes none
  task automatic back_to_back_start();
    int done_before, cycles_read, refused;
    bit accepted, aborted;
    done_before = sweeps_done;
    start_sweep(0, 0);
    refused = 0;
    do begin
      apb_start(EXPECT_EITHER, accepted, aborted);
      if (!accepted)
        refused++;
    end while (!accepted && !aborted && refused < 400);
    if (refused == 0)
      fail("START right behind a START of count 0 was accepted");
    if (!accepted)
      fail($sformatf("no START accepted in %0d tries after a sweep of count 0", refused));
    else if (sweeps_done != done_before + 1)
      fail("START accepted before the drain of the previous sweep ended");
    finish_sweep(done_before + 1, cycles_read);
    clear_error();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int done_before, cycles_read, last_cycles;
    bit accepted, aborted;
    logic [11:0] unmapped [6];

    // START while the core clears its accumulators, once the APB side is out of reset
    wait_pcycles(4);
    apb_write(REG_COUNT, 32'd5);
    apb_start(EXPECT_REFUSE, accepted, aborted);
    apb_write(REG_COUNT, 32'd0);
    expect_read(REG_CTRL, 32'h0, "CTRL after reset");
    expect_read(REG_COUNT, 32'h0, "COUNT after reset");
    expect_read(REG_START, 32'h0, "START");
    clear_error();
    read_status(data);

    // register fields
    apb_write(REG_CTRL, 32'hffff_ffff);
    expect_read(REG_CTRL, 32'h1, "CTRL");
    apb_write(REG_CTRL, 32'hffff_fffe);
    expect_read(REG_CTRL, 32'h0, "CTRL");
    apb_write(REG_COUNT, 32'hffff_ffff);
    expect_read(REG_COUNT, 32'h00ff_ffff, "COUNT");
    apb_write(REG_COUNT, 32'h1234_5678);
    expect_read(REG_COUNT, 32'h0034_5678, "COUNT");
    apb_write(REG_STATUS, 32'hffff_fff7);
    read_status(data);
    apb_write(REG_CYCLES, 32'h5555_5555);

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h100, 12'h800, 12'hffc, 12'h006};
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], 32'h0, "unmapped address");
      apb_write(unmapped[n], 32'hffff_ffff);
    end
    expect_read(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_read(REG_COUNT, 32'h0034_5678, "COUNT after unmapped writes");
    read_status(data);

    wait_ready();
    load_all_nodes(10);
    wait_loads();
    check_status("idle");

    // START with bit 0 clear does nothing
    apb_write(REG_START, 32'hffff_fffe);
    wait_cycles(100);
    check_status("after a START write with bit 0 clear");

    // count written in every phase applies to the next START
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_COUNT, 32'd40);
    done_before = sweeps_done;
    start_sweep(40, 0);
    for (int n = 0; n < 41; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    wait_recs_accepted(10);
    apb_write(REG_COUNT, 32'd25);
    expect_read(REG_COUNT, 32'd25, "COUNT during a sweep");
    apb_start(EXPECT_REFUSE, accepted, aborted);
    check_status("START refused during a sweep");
    clear_error();
    wait_drain_at(300);
    apb_write(REG_COUNT, 32'd17);
    apb_start(EXPECT_REFUSE, accepted, aborted);
    read_status(data);
    if (!data[1] || data[0])
      fail($sformatf("STATUS %h during the drain", data));
    if (apb_irq !== 1'b0)
      fail("apb_irq high during the drain");
    finish_sweep(done_before, cycles_read);
    last_cycles = cycles_read;
    if (apb_irq !== 1'b1)
      fail("apb_irq low with done and irq_enable");
    apb_write(REG_CTRL, 32'h0);
    if (apb_result_irq !== 1'b1)
      fail("apb_irq low at the end of the CTRL write that clears irq_enable, one edge early");
    wait_pcycles(1);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with irq_enable clear");
    apb_write(REG_CTRL, 32'h1);
    clear_error();

    // the 41st record waits for the next sweep, whose count is 17
    done_before = sweeps_done;
    start_sweep(17, 0);
    read_status(data);
    wait_pcycles(4);
    check_status("sweep with the count written during the drain");
    if (apb_irq !== 1'b0)
      fail("apb_irq still high after START");
    for (int n = 0; n < 16; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    apb_write(REG_COUNT, 32'd31);
    expect_read(REG_CYCLES, 32'(last_cycles), "CYCLES during the next sweep");
    wait_drain_at(600);
    expect_read(REG_CYCLES, 32'(last_cycles), "CYCLES during the next drain");
    finish_sweep(done_before, cycles_read);

    done_before = sweeps_done;
    start_sweep(31, 0);
    for (int n = 0; n < 31; n++)
      push_record(conflict_index(), 8'(rnd_below(8)));
    finish_sweep(done_before, cycles_read);
    last_cycles = cycles_read;

    // scatter beats without records give CYCLES 0 after a sweep that counted
    done_before = sweeps_done;
    start_sweep(5);
    for (int n = 0; n < 5; n++)
      push_beat(free_index(), element_result(next_tag++));
    finish_sweep(done_before, cycles_read);
    if (last_cycles == 0)
      fail("the sweep before the one without records read CYCLES 0");
    $display("apb: CYCLES %0d after 31 records, %0d after 5 beats without records", last_cycles, cycles_read);

    // count 0 ends at once and drains
    apb_write(REG_COUNT, 32'd0);
    done_before = sweeps_done;
    start_sweep(0, 0);
    finish_sweep(done_before, cycles_read);
    expect_read(REG_COUNT, 32'd0, "COUNT");
    expect_read(REG_CTRL, 32'd1, "CTRL");

    back_to_back_start();

    // START while the core clears after rst_n
    pulse_resets(1, 0, 0);
    wait_pcycles(6);
    apb_start(EXPECT_REFUSE, accepted, aborted);
    wait_ready();
    check_status("after a START refused in the clear");
    clear_error();
    if (apb_irq !== 1'b0)
      fail("apb_irq high after rst_n cleared done");
  endtask

  task automatic traffic_sweep(input int count, input int stalls);
    set_stalls(stalls, 8);
    value_profile = 1;
    start_sweep(count);
    for (int n = 0; n < count; n++)
      push_record(n < 256 ? cover_index(n) : (n % 5 == 0 ? conflict_index() : free_index()), 8'(rnd_below(8)));
    for (int n = 0; n < 400; n++)
      push_load(int'(rnd_below(NODES)), random_word(10));
  endtask

  task automatic recover_after_core_reset(input string what);
    wait_ready();
    wait_pcycles(4);
    check_status(what);
    if (error_ref)
      clear_error();
  endtask

  // A load waits on the port from the fall of rst_n, which lasts the minimum length and rises at the given fraction
  // of the clk period after an edge. The load is taken at the edge after ld_ready rises.
  task automatic load_across_release(input real offset, input logic [10:0] node, input logic [127:0] word,
                                     output int rise);
    longint release_cycle;
    wait_loads();
    @(posedge clk);
    #(period_ns * offset);
    rst_n = 0;
    core_reset_event();
    push_load(int'(node), word);
    #(period_ns * $ceil(core_reset_ns / period_ns));
    rst_n = 1;
    release_cycle = cycle;

    rise = 0;
    for (int edge_number = 1; edge_number <= 8 && rise == 0; edge_number++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (ld_ready === 1'b1)
        rise = edge_number;
      else if (ld_valid !== 1'b1 || !ld_busy)
        fail($sformatf("load of node %0d not waiting on the port %0d edges after rst_n rose", node, edge_number));
    end
    if (rise == 0)
      fail($sformatf("ld_ready still low 8 edges after rst_n rose %0.2f clk periods after an edge", offset));
    else begin
      if (rise < 5 || rise > 6)
        fail($sformatf("ld_ready rose at clk edge %0d after rst_n rose %0.2f clk periods after an edge, expected 5 or 6",
                       rise, offset));
      @(posedge clk);
      #(period_ns * 0.1);
      if (load_taken_cycle != release_cycle + longint'(rise + 1))
        fail($sformatf("load of node %0d held across rst_n taken at clk edge %0d after the release, expected %0d",
                       node, load_taken_cycle - release_cycle, rise + 1));
    end
    recover_after_core_reset("after a load held across rst_n");
  endtask

  // one load held across each release, read back by a sweep over the buffer that the loads went to
  task automatic held_loads_at_release();
    real offsets [5] = '{0.05, 0.25, 0.5, 0.75, 0.95};
    logic [10:0] nodes [5];
    logic [127:0] word;
    int done_before, cycles_read, rise;
    string edges;
    edges = "";
    foreach (offsets[i]) begin
      nodes[i] = 11'(400 * i + int'(rnd_below(400)));
      do
        word = random_word(0);
      while (gknown[1][nodes[i]] && gather_value(word) == gather_value(gbuf[1][nodes[i]]));
      load_across_release(offsets[i], nodes[i], word, rise);
      edges = $sformatf("%s %0d", edges, rise);
    end
    $display("reset_core: ld_ready rose at clk edges%s after releases 0.05, 0.25, 0.5, 0.75 and 0.95 periods after an edge",
             edges);

    done_before = sweeps_done;
    foreach (nodes[i])
      if (!gknown[!ref_bank][nodes[i]])
        fail($sformatf("load of node %0d held across rst_n was never taken", nodes[i]));
    start_sweep(5);
    foreach (nodes[i])
      push_record(free_index_with(nodes[i]), 8'd0);
    finish_sweep(done_before, cycles_read);
  endtask

  // rst_n falls in the cycle of a sweep's last drain transfer (late 0), in the cycle after it (late 1) or in the one
  // after that (late 2), with that transfer placed phase clk cycles after a pclk edge. Done is set at the edge after
  // the last transfer, so only a reset at late 2 may let it through to STATUS, and CYCLES then takes the sweep's count.
  task automatic reset_at_drain_end(input int late, input int phase, output bit seen);
    logic [31:0] cycles_kept, cycles_value, status;
    int count, done_before, waited;
    bit sent, polling, done_read;
    string when;

    case (late)
      0: when = "rst_n in the cycle of the last drain transfer";
      1: when = "rst_n in the cycle after the last drain transfer";
      default: when = "rst_n two cycles after the last drain transfer";
    endcase
    when = $sformatf("%s, %0d clk cycles after a pclk edge", when, phase);
    seen = 0;

    // a sweep whose last node waits with drn_ready low
    apb_read(REG_CYCLES, cycles_kept);
    set_stalls(0, 1);
    drain_hold = NODES - 1;
    count = 12 + phase + 10 * late;
    done_before = sweeps_done;
    start_sweep(count);
    for (int n = 0; n < count; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    waited = 0;
    while (!(sweep_open && drain_index == NODES - 1 && drn_valid === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fatal("the drain never reached its last node");
        return;
      end
    end
    if (apb_irq !== 1'b0)
      fail("apb_irq high during a drain");

    // STATUS polled and apb_irq watched from here until CYCLES is read
    irq_rose = 0;
    irq_watch = 1;
    done_read = 0;
    polling = 1;
    fork
      begin
        @(posedge pclk);
        repeat (phase) @(posedge clk);
        #(period_ns * 0.1);
        drain_hold = -1;
        repeat (late + 1) @(posedge clk);
        #(period_ns * (phase % 2 == 0 ? 0.25 : 0.75));
        sent = sweeps_done > done_before;
        if (sent != (late > 0) || (!sent && !(drn_valid && drn_ready)))
          fail($sformatf("%s: the last drain transfer missed its planned edge", when));
        pulse_resets(1, 0, 0, 1);
        polling = 0;
      end
      while (polling) begin
        read_status(status);
        if (status[2])
          done_read = 1;
      end
    join
    recover_after_core_reset(when);
    apb_read(REG_CYCLES, cycles_value);
    irq_watch = 0;

    seen = irq_rose || done_read;
    if (late < 2 || !seen) begin
      if (irq_rose)
        fail($sformatf("%s: apb_irq rose", when));
      if (done_read)
        fail($sformatf("%s: STATUS.done read 1", when));
      if (cycles_value !== cycles_kept)
        fail($sformatf("%s: CYCLES %0d, expected %0d kept", when, cycles_value, cycles_kept));
    end else
      check_cycles(cycles_value, {when, ", done reached STATUS"});
  endtask

  task automatic resets_at_drain_end();
    int shown, done_before, cycles_read;
    bit seen;
    apb_write(REG_CTRL, 32'h1);
    shown = 0;
    for (int late = 0; late < 3; late++)
      for (int phase = 0; phase < 10; phase++) begin
        reset_at_drain_end(late, phase, seen);
        if (seen) begin
          shown++;

          // a fresh count in CYCLES, so that the cases after this one can tell kept from cleared
          done_before = sweeps_done;
          start_sweep(8);
          for (int n = 0; n < 8; n++)
            push_record(free_index(), 8'd0);
          finish_sweep(done_before, cycles_read);
        end
      end
    $display("reset_core: done reached STATUS in %0d of 30 resets at the end of a drain", shown);
  endtask

  // the first edge of clk, or of pclk, at or after a time
  function automatic realtime edge_at_or_after(realtime at, bit apb_clock);
    real first, step;
    first = apb_clock ? pclk_phase_ns : period_ns / 2.0;
    step = apb_clock ? pclk_period_ns : period_ns;
    return first + $ceil((at - first) / step - 1.0e-6) * step;
  endfunction

  function automatic string late_label(int late);
    if (late == 0)
      return "";
    return arrival_emulated ? ", sampled late" : ", just before an edge";
  endfunction

  // Waits for the time at which a reset is to fall. A late pass falls just before the first edge of the named flop's
  // clock at or after that time, the only place where the flop can still miss the fall.
  task automatic wait_fall(input realtime at, input int late);
    if (late != 0)
      at = edge_at_or_after(at, (late & (LATE_CORE_ALIVE | LATE_APB_RESET)) != 0) - 0.05 * period_ns;
    if (at > $realtime)
      #(at - $realtime);
    arrival_late = arrival_emulated ? late : 0;
  endtask

  // STATUS read decoded at the given pclk edge after rst_n falls in idle, with ready and done 1 before the fall.
  // From the edge after the one at which the APB side's copy is asserted, both read 0 (checked in apb_read).
  task automatic status_at_core_reset(input int decode_edge, input int late, output logic [1:0] seen);
    logic [31:0] data;
    int done_before, cycles_read;
    scenario = $sformatf("STATUS decoded at pclk edge %0d after rst_n fell%s", decode_edge, late_label(late));
    done_before = sweeps_done;
    start_sweep(0);
    finish_sweep(done_before, cycles_read);
    @(posedge pclk);
    wait_fall($realtime + pclk_period_ns / 2.0, late);
    fork
      pulse_resets(1, 0, 0, 1);
      begin
        repeat (decode_edge - 1) @(posedge pclk);
        #0.01;
        apb_read(REG_STATUS, data, 1);
        seen = {data[0], data[2]};
      end
    join
    arrival_late = 0;
    recover_after_core_reset("after a STATUS read in rst_n");
    scenario = "";
  endtask

  task automatic statuses_at_core_reset();
    int lates [2] = '{0, LATE_CORE_ALIVE};
    string shown;
    logic [1:0] seen;
    wait_loads();
    wait_ready();
    shown = "";
    foreach (lates[pass]) begin
      shown = {shown, pass == 0 ? "" : ", late"};
      for (int decode_edge = 1; decode_edge <= 4; decode_edge++) begin
        status_at_core_reset(decode_edge, lates[pass], seen);
        shown = $sformatf("%s %b", shown, seen);
      end
    end
    $display("reset_core: STATUS ready and done read%s at pclk edges 1 to 4 after rst_n fell (late %0s)", shown,
             arrival_emulated ? "emulated" : "not emulated in this build");
  endtask

  // A START write meets rst_n at an offset from the pclk edge that decodes it. Whatever the write's outcome, the
  // next access, a read of COUNT, is decoded as usual, and the next START runs.
  task automatic core_reset_at_start(input real offset, input int late, output bit completed);
    realtime decode_time;
    int done_before, cycles_read;
    scenario = $sformatf("rst_n %0.1f ns from the pclk edge that decodes a START%s", offset, late_label(late));
    apb_write(REG_COUNT, 32'h123);
    start_async(EXPECT_EITHER);
    decode_time = $realtime + pclk_period_ns;
    wait_fall(decode_time + offset, late);
    fork
      pulse_resets(1, 0, 0, 1);
      begin
        wait_start_task();
        expect_read(REG_COUNT, 32'h123, "COUNT read after a START write met rst_n");
      end
    join
    arrival_late = 0;
    completed = start_task_accepted;
    recover_after_core_reset("after rst_n met a START write");
    apb_write(REG_COUNT, 32'd0);
    done_before = sweeps_done;
    start_sweep(0, 0);
    finish_sweep(done_before, cycles_read);
    scenario = "";
  endtask

  task automatic starts_at_core_reset();
    real offsets [16] = '{-9.5, -5.0, -0.3, 0.3, 5.0, 9.7, 15.0, 25.0, 35.0, 0.0, 10.0, 20.0, 30.0, -5.0, 5.0, 15.0};
    int lates [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, LATE_CORE_ALIVE, LATE_CORE_ALIVE, LATE_CORE_ALIVE, LATE_CORE_ALIVE,
                       LATE_CORE_RESET, LATE_CORE_RESET, LATE_CORE_RESET};
    int completed;
    bit one;
    wait_loads();
    wait_ready();
    completed = 0;
    foreach (offsets[i]) begin
      core_reset_at_start(offsets[i], lates[i], one);
      completed += one;
    end
    $display("reset_core: a START write met rst_n at 16 points, 7 of them sampled late (%0s), %0d completed without pslverr",
             arrival_emulated ? "emulated" : "not emulated in this build", completed);
  endtask

  // Node 29 of slice 5 takes A into buffer 1 while STATUS.bank is 0, a START makes buffer 1 active, and B and then
  // C go to buffer 0. rst_n falls gap cycles after the edge that accepts C, at a phase of that clk cycle, while D
  // waits on the port. C carries B's word, so buffer 0 holds B whether or not C is written, and D is never
  // accepted. The two STARTs after the reset gather A from buffer 1 and then B from buffer 0.
  task automatic load_at_core_reset(input int gap, input real phase, input int late);
    logic [127:0] word_a, word_b, word_d;
    realtime taken;
    int done_before, cycles_read;
    scenario = $sformatf("rst_n %0.2f clk cycles after the edge that accepts load C%s", gap + phase, late_label(late));

    // A into buffer 1
    if (ref_bank) begin
      done_before = sweeps_done;
      start_sweep(0);
      finish_sweep(done_before, cycles_read);
    end
    word_a = random_word(0);
    do
      word_b = random_word(0);
    while (gather_value(word_b) == gather_value(word_a));
    do
      word_d = random_word(0);
    while (gather_value(word_d) == gather_value(word_a) || gather_value(word_d) == gather_value(word_b));
    push_load(29, word_a);
    wait_loads();
    start_sweep(0);

    // B and C into buffer 0 during the drain
    push_load(29, word_b);
    wait_loads();
    wait_cycles(4);
    push_load(29, word_b);
    if (gap == 0)
      push_load(29, word_d);
    do begin
      @(posedge clk);
      #(period_ns * 0.01);
    end while (load_taken_cycle != cycle);
    taken = $realtime - period_ns * 0.01;
    if (gap > 0) begin
      #(period_ns * (gap - 0.51));
      push_load(29, word_d);
    end

    // D is withdrawn while rst_n is low
    wait_fall(taken + (gap + phase) * period_ns, late);
    fork
      pulse_resets(1, 0, 0, 1);
      begin
        wait_cycles(16);
        ld_withdraw = 1;
      end
    join
    arrival_late = 0;
    if (ld_busy || ld_queue.size() != 0)
      fail("the load offered in reset is still queued");
    gbuf[0][29] = word_b;
    gknown[0][29] = 1;
    recover_after_core_reset("after rst_n met a load");
    if (ref_bank != 0 || !gknown[1][29])
      fail("buffer 1 of node 29 is not known to the bench");

    repeat (2) begin
      done_before = sweeps_done;
      start_sweep(1);
      push_record(free_index_with(11'd29), 8'd0);
      finish_sweep(done_before, cycles_read);
    end
    scenario = "";
  endtask

  task automatic loads_at_core_reset();
    real phases [4] = '{0.1, 0.5, 0.9, 1.0};
    wait_loads();
    wait_ready();
    for (int gap = 0; gap < 3; gap++)
      foreach (phases[i])
        load_at_core_reset(gap, phases[i], phases[i] == 1.0 ? LATE_CORE_RESET : 0);
    $display("reset_core: rst_n met a load of node 29 at 12 points, 3 of them sampled late (%0s)",
             arrival_emulated ? "emulated" : "not emulated in this build");
  endtask

  // A START write meets presetn at an offset from an edge near the one at which the core takes it, with COUNT at
  // count. The core either performs the START with that count, or not at all.
  task automatic apb_reset_at_start(input real offset, input bit from_clk, input int late, input int count,
                                    output bit performed);
    realtime decode_time, base;
    int done_before, swaps_before, cycles_read;
    scenario = $sformatf("presetn %0.2f ns from the %0s a START%s", offset,
                         from_clk ? "first clk edge after the pclk edge that decodes" : "pclk edge that decodes",
                         late_label(late));
    apb_write(REG_COUNT, 32'(count));
    done_before = sweeps_done;
    swaps_before = swap_count;
    start_async(EXPECT_EITHER);
    decode_time = $realtime + pclk_period_ns;
    base = from_clk ? edge_at_or_after(decode_time, 0) : decode_time;
    wait_fall(base + offset, late);
    pulse_resets(0, 1, 0, 1);
    arrival_late = 0;
    wait_start_task();
    wait_cycles(40);

    performed = swap_count == swaps_before + 1;
    if (performed) begin
      for (int n = 0; n < count; n++)
        push_record(free_index(), 8'(rnd_below(8)));
      finish_sweep(done_before, cycles_read);
      if (sweeps_done == done_before + 1 && (sweep_recs != count || cycles_read == 0))
        fail($sformatf("the sweep accepted %0d records and read CYCLES %0d, COUNT was %0d", sweep_recs, cycles_read,
                       count));
    end else if (swap_count != swaps_before)
      fail($sformatf("%0d swaps after a START write cut by presetn", swap_count - swaps_before));
    else
      check_status("after presetn met a START write");
    scenario = "";
  endtask

  task automatic starts_at_apb_reset();
    real offsets [17] = '{-1.75, -1.25, -0.75, -0.25, 0.25, 0.75, 1.25, 1.75, 2.25, 2.75, 3.25, 0.0, 1.0, 2.0, 3.0,
                          0.0, 1.0};
    int lates [17] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, LATE_APB_ALIVE, LATE_APB_ALIVE, LATE_APB_ALIVE,
                       LATE_APB_ALIVE, LATE_APB_RESET, LATE_APB_RESET};
    int performed;
    bit one;
    wait_loads();
    wait_ready();
    performed = 0;
    foreach (offsets[i]) begin
      if (i < 15)
        apb_reset_at_start(offsets[i] * period_ns, 1, lates[i], 1000, one);
      else
        apb_reset_at_start(offsets[i] * pclk_period_ns, 0, lates[i], 1000, one);
      performed += one;
    end
    $display("reset_apb: a START write met presetn at 17 points, 6 of them sampled late (%0s), %0d STARTs performed",
             arrival_emulated ? "emulated" : "not emulated in this build", performed);
  endtask

  task automatic test_reset_core();
    int done_before, cycles_read, k;
    load_all_nodes(10);
    wait_loads();
    wait_ready();
    apb_write(REG_CTRL, 32'h1);

    // rst_n in mid-sweep, then a sweep over the kept buffer
    traffic_sweep(320, 25);
    wait_recs_accepted(150);
    pulse_resets(1, 0, 1);
    set_stalls(0, 1);
    wait_loads();
    recover_after_core_reset("after rst_n in mid-sweep");
    expect_read(REG_CTRL, 32'h1, "CTRL kept over rst_n");
    expect_read(REG_COUNT, 32'd320, "COUNT kept over rst_n");
    check_bank_contents(1, NODES - 16);
    check_bank_contents(1, 100);

    // rst_n in the drain
    done_before = sweeps_done;
    traffic_sweep(40, 0);
    wait_drain_at(700);
    pulse_resets(1, 0, 1);
    recover_after_core_reset("after rst_n in the drain");
    set_stalls(0, 1);
    done_before = sweeps_done;
    traffic_sweep(60, 10);
    finish_sweep(done_before, cycles_read);
    set_stalls(0, 1);

    // rst_n in every cycle of a START crossing
    apb_write(REG_COUNT, 32'd0);
    for (k = 0; k < 90; k++) begin
      start_async(EXPECT_EITHER);
      wait_cycles(k);
      pulse_resets(1, 0, k % 8 == 0);
      wait_start_task();
      recover_after_core_reset($sformatf("after rst_n %0d cycles into a START", k));
    end
    done_before = sweeps_done;
    traffic_sweep(40, 0);
    finish_sweep(done_before, cycles_read);
    set_stalls(0, 1);

    // A held START write meets rst_n of the minimum length, falling at each ns of the pclk cycle after the edge
    // that raised the request and of the next one. No request may outlive the reset into the clear.
    apb_write(REG_COUNT, 32'd0);
    for (k = 0; k < 20; k++) begin
      start_async(EXPECT_EITHER);
      @(posedge pclk);
      if (k >= 10)
        @(posedge pclk);
      #(0.1 + real'(k % 10));
      pulse_resets(1, 0, 0, 1);
      wait_start_task();
      recover_after_core_reset($sformatf("after rst_n %0d ns into a held START", k % 10));
    end
    done_before = sweeps_done;
    start_sweep(0);
    finish_sweep(done_before, cycles_read);

    held_loads_at_release();
    resets_at_drain_end();
    statuses_at_core_reset();
    starts_at_core_reset();
    loads_at_core_reset();

    // both resets from assorted states
    for (k = 0; k < 4; k++) begin
      case (k)
        0: begin
          traffic_sweep(300, 20);
          wait_recs_accepted(100 + rnd_below(100));
        end
        1: begin
          start_async(EXPECT_EITHER);
          wait_cycles(int'(rnd_below(60)));
        end
        2: begin
          traffic_sweep(20, 0);
          wait_drain_at(int'(rnd_below(1500)));
        end
        default: begin
          for (int n = 0; n < 100; n++)
            push_load(int'(rnd_below(NODES)), random_word(10));
          wait_cycles(int'(rnd_below(50)));
        end
      endcase
      pulse_resets(1, 1, 1);
      if (k == 1)
        wait_start_task();
      set_stalls(0, 1);
      wait_loads();
      recover_after_core_reset("after both resets");
      expect_read(REG_CTRL, 32'h0, "CTRL after presetn");
      expect_read(REG_COUNT, 32'h0, "COUNT after presetn");
    end
    load_all_nodes(10);
    wait_loads();
    check_bank_contents(1);
    if (high_at_core_reset != 5'b11111)
      fail($sformatf("outputs rec_ready sca_ready ld_ready gat_valid drn_valid seen high at a fall of rst_n: %b",
                     high_at_core_reset));
  endtask

  task automatic test_reset_apb();
    int done_before, cycles_read, k;
    realtime fall;
    logic [31:0] data;
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    // presetn in mid-sweep, which the sweep survives
    apb_write(REG_CTRL, 32'h1);
    done_before = sweeps_done;
    traffic_sweep(320, 25);
    wait_recs_accepted(120);
    pulse_resets(0, 1, 1);
    expect_read(REG_CTRL, 32'h0, "CTRL after presetn");
    expect_read(REG_COUNT, 32'h0, "COUNT after presetn");
    clear_error();
    finish_sweep(done_before, cycles_read);
    set_stalls(0, 1);

    // done while presetn is low
    apb_write(REG_COUNT, 32'd16);
    done_before = sweeps_done;
    start_sweep(16, 0);
    for (int n = 0; n < 16; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    wait_drain_at(NODES - 12);
    pulse_resets(0, 1, 0);
    if (sweeps_done != done_before + 1)
      fail("the drain did not end while presetn was low");
    wait_pcycles(3);
    read_status(data);
    if (data[2:0] != 3'b101)
      fail($sformatf("STATUS %h three cycles after presetn, done not shown", data));
    finish_sweep(done_before, cycles_read);

    // done set early, midway and late inside presetn shows in the first access that starts as it rises
    for (k = 0; k < 3; k++) begin
      bit slverr, aborted;
      int waits;
      done_before = sweeps_done;
      start_sweep(0);
      wait_drain_at(NODES - (15 + 10 * k));
      pulse_resets(0, 1, 0);
      apb_access(0, REG_STATUS, '0, data, slverr, aborted, waits, 1);
      if (aborted)
        fail("STATUS read that began as presetn rose was cut");
      else if (sweeps_done != done_before + 1)
        fail("the drain did not end while presetn was low");
      else if (data != {27'd0, ref_bank, 4'b0101})
        fail($sformatf("first STATUS after presetn %h, expected done and ready with bank %b", data, ref_bank));
      finish_sweep(done_before, cycles_read);
    end

    apb_write(REG_CTRL, 32'h1);
    if (apb_result_irq !== 1'b0)
      fail("apb_irq high at the end of the CTRL write that sets irq_enable, one edge early");
    wait_pcycles(1);
    if (apb_irq !== 1'b1)
      fail("apb_irq low after irq_enable with done");

    // apb_pready and apb_irq drop at once in the middle of a read
    apb_post(0, REG_STATUS, '0, 0);
    wait (apb_state == APB_SETUP);
    @(posedge pclk);
    #(2.0);
    if (apb_pready !== 1'b1)
      fail("apb_pready low in the access phase of a read");
    fall = $realtime;
    high_at_apb_reset |= {apb_pready, apb_irq};
    presetn = 0;
    apb_reset_event();
    #(0.05);
    if (apb_pready !== 1'b0 || apb_irq !== 1'b0)
      fail($sformatf("at the fall of presetn: apb_pready %b apb_irq %b", apb_pready, apb_irq));
    while (!apb_complete)
      @(posedge pclk);
    apb_busy = 0;
    if (!apb_result_aborted)
      fail("read completed while presetn was low");
    #(apb_reset_ns - ($realtime - fall));
    presetn = 1;
    wait_pcycles(4);
    check_status("after presetn in a read");

    // presetn in every cycle of a START crossing
    for (k = 0; k < 90; k++) begin
      int swaps_before;
      swaps_before = swap_count;
      start_async(EXPECT_EITHER);
      wait_cycles(k);
      pulse_resets(0, 1, 0);
      wait_start_task();
      wait_pcycles(3);
      read_status(data);
      if (data[4] != ref_bank)
        fail($sformatf("STATUS.bank %b after presetn %0d cycles into a START, the bench saw bank %b", data[4], k, ref_bank));
      if (swap_count == swaps_before && start_task_accepted)
        fail("START completed without a swap");
      check_status($sformatf("after presetn %0d cycles into a START", k));

      // a sweep that went through drains in every fourth step, so that the next START follows presetn alone,
      // and is cut short by rst_n in the others to keep the run short
      if (swap_count > swaps_before) begin
        if (k % 4 != 0) begin
          pulse_resets(1, 0, 0);
          recover_after_core_reset("after rst_n ended the sweep");
        end else begin
          wait_sweeps(sweeps_done + 1);
          check_status("after the drain of a START cut by presetn");
        end
      end
    end

    starts_at_apb_reset();

    // first access after presetn in idle
    done_before = sweeps_done;
    pulse_resets(0, 1, 1);
    if (sweep_open)
      wait_sweeps(done_before + 1);
    wait_pcycles(4);
    if (error_ref)
      clear_error();
    check_status("after the first access following presetn");
    check_bank_contents(1);
    if (high_at_apb_reset != 2'b11)
      fail($sformatf("apb_pready and apb_irq seen high at a fall of presetn: %b", high_at_apb_reset));
  endtask

  // Both resets at their minimum lengths from assorted states, released together and in both orders. Every
  // register returns to its reset value, the accumulators are cleared, bank 0 is active and no sweep runs.
  task automatic test_reset_both();
    int done_before, cycles_read, k;
    real lag;
    load_all_nodes(10);
    wait_loads();
    wait_ready();

    for (k = 0; k < 12; k++) begin
      apb_write(REG_CTRL, 32'h1);
      case (k % 4)
        0: begin
          traffic_sweep(300, 20);
          wait_recs_accepted(50 + rnd_below(150));
        end
        1: begin
          apb_write(REG_COUNT, 32'd0);
          start_async(EXPECT_EITHER);
          wait_cycles(int'(rnd_below(40)));
        end
        2: begin
          traffic_sweep(20, 10);
          wait_drain_at(int'(rnd_below(2000)));
        end
        default: begin
          done_before = sweeps_done;
          start_sweep(8);
          for (int n = 0; n < 8; n++)
            push_record(free_index(), 8'(rnd_below(8)));
          finish_sweep(done_before, cycles_read);
          for (int n = 0; n < 100; n++)
            push_load(int'(rnd_below(NODES)), random_word(10));
          wait_cycles(int'(rnd_below(50)));
        end
      endcase
      lag = real'(rnd_below(300)) * 0.1;
      case (k / 4)
        0: pulse_resets(1, 1, 1);
        1: pulse_resets(1, 1, 1, 0, 0.0, lag + 0.5);
        default: pulse_resets(1, 1, 1, 0, lag + 0.5, 0.0);
      endcase
      if (k % 4 == 1)
        wait_start_task();

      // a START cut by presetn may not be performed once rst_n has acted as well
      abort_grace_until = -1;
      set_stalls(0, 1);
      wait_loads();
      recover_after_core_reset($sformatf("after both resets, case %0d", k));
      expect_read(REG_CTRL, 32'h0, "CTRL after both resets");
      expect_read(REG_COUNT, 32'h0, "COUNT after both resets");
      expect_read(REG_CYCLES, 32'h0, "CYCLES after both resets");
    end

    done_before = sweeps_done;
    start_sweep(40);
    for (int n = 0; n < 40; n++)
      push_record(free_index(), 8'(rnd_below(8)));
    finish_sweep(done_before, cycles_read);
    load_all_nodes(10);
    wait_loads();
    check_bank_contents(1, NODES - 16);
  endtask

  // Eight records wait in a full window behind a full output queue, so the rules alone set their order. The
  // current color follows the window while they arrive, so the first of them either has it or sets it.
  task automatic frozen_window(input logic [7:0] current, input logic [63:0] colors);
    int unsigned tags [8];
    logic [7:0] color [8];
    bit issued [8];
    int unsigned expected [$];
    int accepted_before, oldest, position;
    logic [7:0] now_color;

    gather_log.delete();
    gat_force = 0;
    accepted_before = sweep_recs;
    for (int n = 0; n < 8; n++)
      push_record(free_index(), current);
    wait_recs_accepted(accepted_before + 8);
    wait_cycles(8);
    for (int n = 0; n < 8; n++) begin
      tags[n] = next_tag;
      color[n] = colors[8 * n +: 8];
      issued[n] = 0;
      push_record(free_index(), color[n]);
    end
    wait_recs_accepted(accepted_before + 16, 200);
    wait_cycles(8);
    gat_force = -1;
    wait_gathered();

    // oldest of the current color, else the color of the oldest record
    now_color = current;
    repeat (8) begin
      oldest = -1;
      for (int n = 0; n < 8; n++)
        if (!issued[n] && color[n] == now_color && oldest < 0)
          oldest = n;
      if (oldest < 0) begin
        for (int n = 0; n < 8; n++)
          if (!issued[n] && oldest < 0)
            oldest = n;
        now_color = color[oldest];
      end
      issued[oldest] = 1;
      expected.push_back(tags[oldest]);
    end
    for (int n = 0; n < 8; n++) begin
      position = 8 + n;
      if (gather_log.size() != 16)
        fail($sformatf("%0d elements gathered from the frozen window, expected 16", gather_log.size()));
      else if (gather_log[position] != expected[n])
        fail($sformatf("frozen window: element %0d gathered in place %0d, expected element %0d",
                       gather_log[position], n, expected[n]));
      if (gather_log.size() != 16)
        break;
    end
  endtask

  // A record of another color is left alone in the window while no credit is free. It sets the current color
  // at the next edge, so a younger record of the old color that arrives later must not pass it.
  task automatic lone_record(input int free_credits);
    int unsigned tag_lone, tag_late;
    int accepted_before, position_lone, position_late;

    gather_log.delete();
    gat_force = 0;
    accepted_before = sweep_recs;
    for (int n = 0; n < 8 - free_credits; n++)
      push_record(free_index(), 8'd4);
    wait_recs_accepted(accepted_before + 8 - free_credits);
    wait_cycles(8);
    for (int n = 0; n < free_credits; n++)
      push_record(free_index(), 8'd4);
    tag_lone = next_tag;
    push_record(free_index(), 8'd5);
    wait_recs_accepted(accepted_before + 9, 200);
    wait_cycles(6);
    tag_late = next_tag;
    push_record(free_index(), 8'd4);
    wait_recs_accepted(accepted_before + 10, 200);
    wait_cycles(6);
    gat_force = -1;
    wait_gathered();

    position_lone = -1;
    position_late = -1;
    foreach (gather_log[n]) begin
      if (gather_log[n] == tag_lone)
        position_lone = n;
      if (gather_log[n] == tag_late)
        position_late = n;
    end
    if (position_lone < 0 || position_late < 0)
      fail("lone record: element not gathered");
    else if (position_late < position_lone)
      fail($sformatf("lone record with %0d credits free: the younger record of the old color passed it", free_credits));
    gather_log.delete();
  endtask

  task automatic test_aging();
    int done_before, cycles_read, position, younger, count;
    int unsigned tag_other;
    logic [63:0] colors;
    logic [7:0] current;
    load_all_nodes(10);
    wait_loads();
    wait_ready();
    count = 3 * (15 + 1 + 40) + 2 * (8 + 1 + 1 + 40) + 12 * 16 + 3 * 10;
    done_before = sweeps_done;
    start_sweep(count);

    // colors listed from the last record to the first
    frozen_window(8'd0, {8'd2, 8'd0, 8'd3, 8'd1, 8'd0, 8'd2, 8'd1, 8'd0});
    frozen_window(8'd5, {8'd4, 8'd3, 8'd2, 8'd4, 8'd3, 8'd2, 8'd3, 8'd2});
    frozen_window(8'd6, {8'd6, 8'd1, 8'd7, 8'd6, 8'd1, 8'd7, 8'd1, 8'd6});
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 8; n++)
        colors[8 * n +: 8] = 8'(rnd_below(4));
      current = chance(50) ? colors[7:0] : 8'd9;
      frozen_window(current, colors);
    end

    // one record of another color at each place, passed by every younger record of the current color
    for (int place = 1; place < 7; place++) begin
      for (int n = 0; n < 8; n++)
        colors[8 * n +: 8] = (n == place) ? 8'd2 : 8'd1;
      frozen_window(8'd1, colors);
    end
    for (int free_credits = 1; free_credits <= 3; free_credits++)
      lone_record(free_credits);

    // a record of another color behind a long stream of one color
    for (int round = 0; round < 5; round++) begin
      gat_force = 0;
      if (round < 3)
        for (int n = 0; n < 15; n++)
          push_record(free_index(), 8'd0);
      else begin
        // with the output queue full first, one record of the stream waits ahead of it
        for (int n = 0; n < 8; n++)
          push_record(free_index(), 8'd0);
        wait_recs_accepted(sweep_recs + 8);
        wait_cycles(8);
        push_record(free_index(), 8'd0);
      end
      tag_other = next_tag;
      push_record(free_index(), 8'(3 + round));
      for (int n = 0; n < 40; n++)
        push_record(free_index(), 8'd0);
      wait_cycles(80);
      gat_force = -1;
      wait_gathered();

      younger = 0;
      position = -1;
      foreach (gather_log[n])
        if (gather_log[n] == tag_other)
          position = n;
      if (position < 0)
        fail("record of another color never gathered");
      else begin
        for (int n = 0; n < position; n++)
          if (seq_of_tag[gather_log[n]] > seq_of_tag[tag_other])
            younger++;
        $display("aging: record of color %0d found %0d records waiting and was passed by %0d younger ones",
                 3 + round, waiting_at_accept[tag_other], younger);
        if (younger > AGING_PASSES)
          fail($sformatf("record of another color passed %0d times, limit %0d", younger, AGING_PASSES));
        if (round < 3 && waiting_at_accept[tag_other] < 12)
          fail($sformatf("only %0d records waited ahead of the record of another color, no backlog",
                         waiting_at_accept[tag_other]));

        // whether the pass ahead of it counts or not, aging must not act before 7 passes
        if (round >= 3 && younger < AGING_PASSES - 1)
          fail($sformatf("record of another color issued after only %0d passes", younger));
      end
      gather_log.delete();
    end
    finish_sweep(done_before, cycles_read);
  endtask

  // The design's immediate assertions (the FIFO control copies and the sca_ready and slice valid copies agree)
  // hold once a reset has reached every unit. From a random or all-ones power-up state, which the sign-off command's
  // gate-level runs start from, the reset's synchronizer and distribution flops still read high at the first edges,
  // so the assertions are switched on at the first release of rst_n, after the power-up reset below.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  task automatic run_test();
    // both resets at the minimum length from power-up
    #(period_ns * 0.3);
    rst_n = 0;
    presetn = 0;
    core_reset_event();
    apb_reset_event();
    #(core_reset_ns > apb_reset_ns ? core_reset_ns : apb_reset_ns);
    rst_n = 1;
    presetn = 1;

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "conflict": test_conflict();
      "distance": begin
        test_conflict();
        test_distance();
      end
      "backpressure": test_backpressure();
      "load_swap": test_load_swap();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "core_reset_status", "core_reset_start", "core_reset_load", "apb_reset_start": begin
        load_all_nodes(10);
        case (test)
          "core_reset_status": statuses_at_core_reset();
          "core_reset_start": starts_at_core_reset();
          "core_reset_load": loads_at_core_reset();
          default: starts_at_apb_reset();
        endcase
      end
      "aging": test_aging();
      "sweep_edge": test_sweep_edge();
      "skid_last": test_skid_last();
      "stream_end": begin
        test_sweep_edge();
        test_skid_last();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(40);
    if (rec_queue.size() != 0 || rec_busy || pend_rec.num() != 0 || sca_queue.size() != 0 || sca_busy
        || ld_queue.size() != 0 || ld_busy || sweep_open)
      fail($sformatf("traffic left at the end: %0d records, %0d waiting, %0d beats, %0d loads, sweep open %b",
                     rec_queue.size(), pend_rec.num(), sca_queue.size(), ld_queue.size(), sweep_open));
    $display("gather latency rules checked on %0d elements, exact on %0d", bound_samples, exact_samples);
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    rng = mix32(seed ^ 32'h6d2b79f5) | 1;
    core_reset_ns = (8.0 * period_ns > 40.0) ? 8.0 * period_ns : 40.0;
    pclk_phase_ns = 3.1 * period_ns;
    for (int node = 0; node < NODES; node++) begin
      gknown[0][node] = 0;
      gknown[1][node] = 0;
      acc[node] = '0;
    end
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test, seed, period_ns, pclk_period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
      run_test();
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none
  end
endmodule
