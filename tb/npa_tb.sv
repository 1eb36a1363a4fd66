// ==========================================================================
// npa_tb.sv: self-checking top-level testbench of npa_top
// ==========================================================================

module npa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import npa_model::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int MIN_GAP          = 160;
  localparam int NEVER_READY      = 100;
  localparam int RESET_READY      = 200;
  localparam int CLEAR_PASS       = 128;
  localparam int RESET_SETTLE     = 16;
  localparam int FALL_PROCESS     = 100;
  localparam int FALL_RESOLVE     = 170;
  localparam int SOLVE_LIMIT      = 6000;
  localparam int UNMATCHED_AGE    = 400;
  localparam int READ_LATENCY     = 40;
  localparam int AXI_TIMEOUT      = 8000;
  localparam int MAX_ERRORS       = 10;

  // The solver starts 149 cycles after the fall of the merge that starts
  // it and runs 2,541 cycles. The long sectors rise MIN_GAP after that fall
  // and keep 130 cycles clear of the solve's end, so that a fall never
  // meets it.
  localparam int SOLVE_START      = 149;
  localparam int SOLVE_TIME       = 2541;
  localparam int PRIME_GROUPS     = 300;
  localparam int SUSTAINED_GROUPS = SOLVE_START + SOLVE_TIME - MIN_GAP - 130;
  localparam int SUSTAINED_PLAN   = SUSTAINED_GROUPS - 100;
  localparam int SUSTAINED_POLL   = 500;

  localparam bit [15:0] ID_ADDR           = 16'h0000;
  localparam bit [15:0] IRQ_STATUS_ADDR   = 16'h0004;
  localparam bit [15:0] IRQ_ENABLE_ADDR   = 16'h0008;
  localparam bit [13:0] CTRL              = 14'h0000;
  localparam bit [13:0] SECTORS           = 14'h0004;
  localparam bit [13:0] STATUS            = 14'h0008;
  localparam bit [13:0] OVERRUNS          = 14'h000C;
  localparam bit [13:0] SKIPPED           = 14'h0010;
  localparam bit [13:0] SOLVES            = 14'h0014;
  localparam bit [13:0] SOLVE_CYCLES      = 14'h0018;
  localparam bit [13:0] SAMPLES           = 14'h001C;
  localparam bit [13:0] TAP0              = 14'h0020;
  localparam bit [13:0] COEF_WINDOW       = 14'h0800;
  localparam bit [13:0] SNAPSHOT_WINDOW   = 14'h1000;

  typedef enum int {RISE_ACCEPT, RISE_REJECT, RISE_REJECT_UNCOUNTED, RISE_UNDEFINED} rise_t;

  // ==========================================================================
  // Stimulus random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same stimulus
  class bench_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function real gauss();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum = sum + real'(next() >> 11) / 9007199254740992.0;
      return sum - 6.0;
    endfunction
  endclass

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;

  logic        det_gate   [2];
  logic [39:0] det_sample [2];
  logic [3:0]  det_bit    [2];
  logic        coef_valid [2];
  logic [5:0]  coef_addr  [2];
  logic [63:0] coef_data  [2];
  logic [49:0] tap_target [2];
  logic        tap_update [2];

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  logic [18:0] scan_in;
  logic [18:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  npa_top dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .ch0_det_gate   (det_gate[0]),
    .ch0_det_sample (det_sample[0]),
    .ch0_det_bit    (det_bit[0]),
    .ch1_det_gate   (det_gate[1]),
    .ch1_det_sample (det_sample[1]),
    .ch1_det_bit    (det_bit[1]),
    .ch0_coef_valid (coef_valid[0]),
    .ch0_coef_addr  (coef_addr[0]),
    .ch0_coef_data  (coef_data[0]),
    .ch1_coef_valid (coef_valid[1]),
    .ch1_coef_addr  (coef_addr[1]),
    .ch1_coef_data  (coef_data[1]),
    .ch0_tap_target (tap_target[0]),
    .ch0_tap_update (tap_update[0]),
    .ch1_tap_target (tap_target[1]),
    .ch1_tap_update (tap_update[1]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  npa_engine       model;
  bench_random     rng;
  bench_random     fill_rng;
  bench_random     ready_rng;
  string           test_name;
  int              seed;
  real             period_ns;
  longint          cycle;
  int              errors;
  bit              verbose;

  bit              core_in_reset;
  longint          core_assert_cycle;
  longint          core_release;
  int              core_epoch;
  bit              axi_in_reset;
  longint          axi_assert_cycle;
  int              axi_epoch;

  bit              driving      [2];
  bit              has_fall     [2];
  longint          last_fall    [2];
  int              pending      [2];
  longint          gated_cycles [2];
  bit              overrun_uncertain [2];
  longint          last_coef_cycle   [2];
  longint          solve_fall        [2];
  int              swaps             [2];
  bit              irq_known;

  realtime         edge_ns;
  bit              both_gated;
  bit              long_posted [2];
  longint          sustained_from;
  longint          sustained_to;
  realtime         sustained_from_ns;
  realtime         sustained_to_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk rises with every other core_clk edge in the same time step. Any
  // skew other than zero would race the zero-delay crossings of the RTL.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8474;
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
    end
  end

  initial
    cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Time of the last rising edge and both gates as it sampled them
  always @(posedge core_clk) begin
    edge_ns    = $realtime;
    both_gated = det_gate[0] === 1'b1 && det_gate[1] === 1'b1;
  end

  task automatic next_cycle();
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // Negedge of core_clk just before a rising edge of axi_clk
  task automatic axi_tick();
    @(negedge core_clk);
    while (axi_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Detector drivers
  // ==========================================================================

  function automatic bit [39:0] pack_samples(int value [4]);
    bit [39:0] word;
    for (int i = 0; i < 4; i++)
      word[10*i +: 10] = 10'(value[i]);
    return word;
  endfunction

  function automatic void add_group(npa_sector sector, int value [4], bit [3:0] decided);
    sector.sample.push_back(pack_samples(value));
    sector.decided.push_back(decided);
  endfunction

  function automatic void add_random(npa_sector sector, int groups, int amplitude);
    int value [4];
    for (int g = 0; g < groups; g++) begin
      foreach (value[i])
        value[i] = rng.range(-amplitude, amplitude);
      add_group(sector, value, 4'(rng.next()));
    end
  endfunction

  // Bits from a pattern of the given period (random for 0), AR(1) noise
  function automatic void add_pattern(npa_sector sector, int groups, bit [63:0] pattern,
                                      int period, real correlation, real deviation);
    int  value [4];
    bit [3:0] decided;
    real state;
    int  n;
    state = 0.0;
    n     = 0;
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < 4; i++) begin
        state      = correlation * state + deviation * rng.gauss();
        value[i]   = int'(saturate(longint'(state), 10));
        decided[i] = (period == 0) ? rng.next() % 2 == 1 : pattern[n % period];
        n++;
      end
      add_group(sector, value, decided);
    end
  endfunction

  function automatic void add_correlated(npa_sector sector, int groups, real correlation,
                                         real deviation);
    add_pattern(sector, groups, '0, 0, correlation, deviation);
  endfunction

  // One bit level, so one context
  function automatic void add_run(npa_sector sector, int groups, bit level, int low, int high);
    int value [4];
    for (int g = 0; g < groups; g++) begin
      foreach (value[i])
        value[i] = rng.range(low, high);
      add_group(sector, value, level ? 4'hF : 4'h0);
    end
  endfunction

  // Runs of one bit level, of random lengths
  function automatic void add_bursts(npa_sector sector, int groups, int amplitude);
    int  value [4];
    bit [3:0] decided;
    bit  level;
    int  remaining;
    level     = 1'b0;
    remaining = 0;
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < 4; i++) begin
        if (remaining == 0) begin
          level     = ~level;
          remaining = rng.range(1, 24);
        end
        remaining--;
        decided[i] = level;
        value[i]   = rng.range(-amplitude, amplitude);
      end
      add_group(sector, value, decided);
    end
  endfunction

  // AR(3) noise with poles 0.8, 0.7 and 0.6, in context 0
  function automatic void add_ar3(npa_sector sector, int groups, real deviation);
    int  value [4];
    real x1;
    real x2;
    real x3;
    real x0;
    x1 = 0.0;
    x2 = 0.0;
    x3 = 0.0;
    for (int g = 0; g < groups + 50; g++) begin
      for (int i = 0; i < 4; i++) begin
        x0       = 2.1 * x1 - 1.46 * x2 + 0.336 * x3 + deviation * rng.gauss();
        x3       = x2;
        x2       = x1;
        x1       = x0;
        value[i] = int'(saturate(longint'(x0), 10));
      end
      if (g >= 50)
        add_group(sector, value, 4'h0);
    end
  endfunction

  // Context 42 with L1 = 1.5 L0, from alternating bits
  function automatic void add_alternating(npa_sector sector, int groups);
    int value [4];
    for (int g = 0; g < groups; g++) begin
      value = '{300, 450, 300, 450};
      add_group(sector, value, 4'b1010);
    end
  endfunction

  function automatic void add_constant(npa_sector sector, int groups, int level, bit [3:0] decided);
    int value [4];
    value = '{level, level, level, level};
    for (int g = 0; g < groups; g++)
      add_group(sector, value, decided);
  endfunction

  // Detector data while the gate is low
  always @(negedge core_clk) begin
    for (int ch = 0; ch < 2; ch++)
      if (!driving[ch]) begin
        det_gate[ch]   <= 1'b0;
        det_sample[ch] <= 40'(fill_rng.next());
        det_bit[ch]    <= 4'(fill_rng.next());
      end
  end

  function automatic rise_t classify_rise(int ch, longint rise);
    longint since_reset;
    longint since_fall;
    since_reset = rise - core_release;
    if (core_in_reset)
      return RISE_UNDEFINED;
    if (since_reset < RESET_SETTLE)
      return RISE_REJECT_UNCOUNTED;
    if (since_reset < CLEAR_PASS)
      return RISE_REJECT;
    if (since_reset < RESET_READY)
      return RISE_UNDEFINED;
    if (has_fall[ch]) begin
      since_fall = rise - last_fall[ch];
      if (since_fall < NEVER_READY)
        return RISE_REJECT;
      if (since_fall < MIN_GAP)
        return RISE_UNDEFINED;
    end
    return RISE_ACCEPT;
  endfunction

  // One sector, from cycle start or from this negedge if immediate. A core
  // reset ends it early with the gate low.
  task automatic drive_sector_now(int ch, npa_sector sector, longint start, bit immediate);
    int     epoch;
    rise_t  kind;
    longint fall;

    driving[ch] = 1'b1;
    if (!immediate)
      do
        next_cycle();
      while (cycle + 1 < start);

    epoch             = core_epoch;
    sector.rise_cycle = cycle + 1;
    kind              = classify_rise(ch, sector.rise_cycle);
    sector.accepted   = (kind == RISE_ACCEPT);
    case (kind)
      RISE_ACCEPT:           sector.target = model.channel[ch].target;
      RISE_REJECT:           model.reject_sector(ch);
      RISE_REJECT_UNCOUNTED: overrun_uncertain[ch] = 1'b1;
      default: fail($sformatf("ch%0d: gate rises at cycle %0d in a window where acceptance is not specified",
                              ch, sector.rise_cycle));
    endcase

    for (int g = 0; g < sector.groups(); g++) begin
      if (g > 0)
        next_cycle();
      if (epoch != core_epoch)
        break;
      det_gate[ch]   <= 1'b1;
      det_sample[ch] <= sector.sample[g];
      det_bit[ch]    <= sector.decided[g];
    end

    next_cycle();
    det_gate[ch]      <= 1'b0;
    fall              = cycle + 1;
    sector.fall_cycle = fall;
    driving[ch]       = 1'b0;
    if (verbose)
      $display("ch%0d sector %0d to %0d, %s", ch, sector.rise_cycle, fall, kind.name());
    if (epoch != core_epoch || !sector.accepted)
      return;

    has_fall[ch]     = 1'b1;
    last_fall[ch]    = fall;
    gated_cycles[ch] = gated_cycles[ch] + sector.groups();
    pending[ch]++;
    fork
      process_fall(ch, sector, epoch);
    join_none
  endtask

  // Model side of an accepted fall
  task automatic process_fall(int ch, npa_sector sector, int epoch);
    bit        known;
    bit        writeout_seen;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        abandoned;
    int        skipped_before;

    wait_until(sector.fall_cycle + FALL_PROCESS);
    if (epoch != core_epoch)
      return;
    writeout_seen = (last_coef_cycle[ch] > sector.fall_cycle);
    if (model.channel[ch].solve_state == SOLVE_DUE || writeout_seen)
      swaps[ch]++;
    known = model.begin_fall(ch, sector, writeout_seen);
    if (verbose)
      $display("ch%0d fall at %0d processed at %0d, write-out %b, solve %s", ch, sector.fall_cycle,
               cycle, writeout_seen, model.channel[ch].solve_state.name());

    // A solve that was running may have ended between the fall and the
    // merge. SKIPPED, read after the read-back, tells which.
    if (!known) begin
      wait_until(sector.fall_cycle + FALL_RESOLVE);
      if (epoch != core_epoch)
        return;
      do begin
        skipped_before = model.channel[ch].skipped;
        axi_lock();
        axi_read_raw(channel_addr(ch, SKIPPED), data, resp, abandoned);
        axi_unlock();
        if (epoch != core_epoch)
          return;
      end while (abandoned);
      if (resp != RESP_OKAY)
        fail($sformatf("ch%0d SKIPPED read: response %b", ch, resp));
      if (data == skipped_before + 1 || (skipped_before == 16'hFFFF && data == skipped_before)) begin
        model.finish_fall(ch, 1'b1);
      end else if (data == skipped_before) begin
        model.finish_fall(ch, 1'b0);
      end else begin
        fail($sformatf("ch%0d SKIPPED after the fall at %0d: got %0d, expected %0d or %0d",
                       ch, sector.fall_cycle, data, skipped_before, skipped_before + 1));
      end
    end else begin
      model.finish_fall(ch, 1'b0);
      if (model.channel[ch].solve_state == SOLVE_RUNNING)
        solve_fall[ch] = sector.fall_cycle;
    end

    if (model.channel[ch].unspecified)
      fail($sformatf("ch%0d: a solve ended during a read-back that started the next solve", ch));
    pending[ch]--;
  endtask

  // Each channel's driver process takes sectors from a queue. Verilator
  // expands a task at every call, so the driving code lives in one place.
  class sector_job;
    npa_sector sector;
    longint    start;
    bit        immediate;
    bit        done;
  endclass

  sector_job sector_jobs [2][$];
  event      sector_posted;

  task automatic sector_driver(int ch);
    sector_job job;
    forever begin
      while (sector_jobs[ch].size() == 0)
        @(sector_posted);
      job = sector_jobs[ch].pop_front();
      drive_sector_now(ch, job.sector, job.start, job.immediate);
      job.done = 1'b1;
    end
  endtask

  initial
    fork
      sector_driver(0);
      sector_driver(1);
    join_none

  task automatic drive_sector(int ch, npa_sector sector, longint start = 0, bit immediate = 0);
    sector_job job;
    job           = new();
    job.sector    = sector;
    job.start     = start;
    job.immediate = immediate;
    driving[ch]   = 1'b1;
    sector_jobs[ch].push_back(job);
    -> sector_posted;
    while (!job.done)
      next_cycle();
  endtask

  function automatic npa_sector new_sector();
    npa_sector sector;
    sector = new();
    return sector;
  endfunction

  // Channel idle and ready
  task automatic wait_idle(int ch);
    while (driving[ch] || pending[ch] > 0)
      next_cycle();
    if (has_fall[ch])
      wait_until(last_fall[ch] + MIN_GAP + 40);
    wait_until(core_release + RESET_READY);
  endtask

  function automatic longint next_start(int ch);
    longint start;
    start = core_release + RESET_READY;
    if (has_fall[ch] && last_fall[ch] + MIN_GAP > start)
      start = last_fall[ch] + MIN_GAP;
    return start;
  endfunction

  // ==========================================================================
  // Coefficient and tap monitors
  // ==========================================================================

  typedef struct {
    bit [5:0]  addr;
    bit [63:0] data;
    longint    cycle;
  } coef_seen_t;

  typedef struct {
    bit [49:0] target;
    longint    cycle;
  } tap_seen_t;

  coef_seen_t coef_observed [2][$];
  tap_seen_t  tap_observed  [2][$];
  bit [63:0]  clear_mask    [2];
  logic [49:0] tap_previous [2];

  // Test mode bypasses the synchronizer's two stages
  function automatic bit outputs_settled();
    return !core_in_reset && cycle > core_release + (test_mode ? 0 : 2);
  endfunction

  task automatic match_coef(int ch);
    coef_seen_t seen;
    coef_row_t  want;
    while (coef_observed[ch].size() > 0 && model.channel[ch].coef_expected.size() > 0) begin
      seen = coef_observed[ch].pop_front();
      want = model.channel[ch].coef_expected.pop_front();
      if (want.clear) begin
        if (seen.data != 0 || clear_mask[ch][seen.addr])
          fail($sformatf("ch%0d clear pass row at cycle %0d: addr %0d data %h, expected a zero row not yet written",
                         ch, seen.cycle, seen.addr, seen.data));
        clear_mask[ch][seen.addr] = 1'b1;
        if (&clear_mask[ch])
          clear_mask[ch] = '0;
      end else if (seen.addr != want.addr || seen.data != want.data) begin
        fail($sformatf("ch%0d coefficient row at cycle %0d: got addr %0d data %h, expected addr %0d data %h",
                       ch, seen.cycle, seen.addr, seen.data, want.addr, want.data));
      end
    end
    if (coef_observed[ch].size() > 0 && cycle - coef_observed[ch][0].cycle > UNMATCHED_AGE) begin
      seen = coef_observed[ch].pop_front();
      fail($sformatf("ch%0d unexpected coefficient row at cycle %0d: addr %0d data %h",
                     ch, seen.cycle, seen.addr, seen.data));
    end
  endtask

  task automatic match_taps(int ch);
    tap_seen_t  seen;
    tap_event_t want;
    while (tap_observed[ch].size() > 0 && model.channel[ch].tap_expected.size() > 0) begin
      want = model.channel[ch].tap_expected.pop_front();
      if (tap_observed[ch][0].target == want.target) begin
        void'(tap_observed[ch].pop_front());
      end else if (!want.optional) begin
        seen = tap_observed[ch].pop_front();
        fail($sformatf("ch%0d tap update at cycle %0d: got %h, expected %h", ch, seen.cycle,
                       seen.target, want.target));
      end
    end
    if (tap_observed[ch].size() > 0 && cycle - tap_observed[ch][0].cycle > UNMATCHED_AGE) begin
      seen = tap_observed[ch].pop_front();
      fail($sformatf("ch%0d unexpected tap update at cycle %0d: %h", ch, seen.cycle, seen.target));
    end
  endtask

  always @(negedge core_clk) begin
    coef_seen_t coef_item;
    tap_seen_t  tap_item;
    for (int ch = 0; ch < 2; ch++) begin
      if (outputs_settled() && coef_valid[ch] === 1'b1) begin
        coef_item.addr  = coef_addr[ch];
        coef_item.data  = coef_data[ch];
        coef_item.cycle = cycle;
        coef_observed[ch].push_back(coef_item);
        last_coef_cycle[ch] = cycle;
      end
      if (outputs_settled() && tap_update[ch] === 1'b1) begin
        tap_item.target = tap_target[ch];
        tap_item.cycle  = cycle;
        tap_observed[ch].push_back(tap_item);
      end
      if (outputs_settled() && tap_target[ch] !== tap_previous[ch] && tap_update[ch] !== 1'b1)
        fail($sformatf("ch%0d tap target changed from %h to %h without an update pulse", ch,
                       tap_previous[ch], tap_target[ch]));
      tap_previous[ch] = tap_target[ch];
      if (model != null) begin
        match_coef(ch);
        match_taps(ch);
      end
    end
  end

  // Outputs held by each reset
  always @(negedge core_clk) begin
    if (core_in_reset && cycle > core_assert_cycle + 10) begin
      for (int ch = 0; ch < 2; ch++)
        if (coef_valid[ch] !== 1'b0 || tap_update[ch] !== 1'b0 || tap_target[ch] !== '0)
          fail($sformatf("ch%0d outputs not at reset values during core reset", ch));
      if (irq !== 1'b0)
        fail("irq high during core reset");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high during core reset");
    end
    if (axi_in_reset && cycle > axi_assert_cycle + 10)
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI outputs not low during AXI reset");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  typedef struct {
    bit [31:0] data;
    bit [1:0]  resp;
  } read_seen_t;

  read_seen_t r_queue [$];
  bit [1:0]   b_queue [$];
  int         r_outstanding;
  int         b_outstanding;
  bit         backpressure;
  bit         axi_busy;
  int         accesses;
  realtime    axi_now_time;

  task automatic axi_lock();
    while (axi_busy)
      next_cycle();
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  // Response ready and handshakes
  always @(negedge core_clk) begin
    read_seen_t item;
    bit         r_ready;
    bit         b_ready;
    if (axi_clk === 1'b0 && !axi_in_reset) begin
      r_ready = !backpressure || ready_rng.range(0, 3) != 0;
      b_ready = !backpressure || ready_rng.range(0, 3) != 0;
      s_axi_rready <= r_ready;
      s_axi_bready <= b_ready;
      if (s_axi_rvalid === 1'b1 && r_ready) begin
        if (r_outstanding == 0) begin
          fail($sformatf("read response %b data %h with no read outstanding", s_axi_rresp, s_axi_rdata));
        end else begin
          r_outstanding--;
          item.data = s_axi_rdata;
          item.resp = s_axi_rresp;
          r_queue.push_back(item);
        end
      end
      if (s_axi_bvalid === 1'b1 && b_ready) begin
        if (b_outstanding == 0) begin
          fail($sformatf("write response %b with no write outstanding", s_axi_bresp));
        end else begin
          b_outstanding--;
          b_queue.push_back(s_axi_bresp);
        end
      end
    end
  end

  function automatic bit [15:0] channel_addr(int ch, bit [13:0] offset);
    return {2'(ch + 1), offset};
  endfunction

  // A reset pulse ends at an AXI tick. An access started in that time step
  // is presented in the first cycle after the reset.
  task automatic axi_first_tick();
    if ($realtime == axi_now_time && axi_clk === 1'b0)
      axi_now_time = -1.0;
    else
      axi_tick();
  endtask

  // Write with AW and W delayed, then its response
  task automatic master_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe,
                              output bit [1:0] resp, output bit abandoned,
                              input int aw_delay, input int w_delay);
    int epoch;
    bit aw_valid;
    bit w_valid;
    bit aw_done;
    bit w_done;
    bit aw_handshake;
    bit w_handshake;
    int ticks;

    epoch        = axi_epoch;
    abandoned    = 1'b0;
    resp         = 2'b11;
    aw_valid     = 1'b0;
    w_valid      = 1'b0;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    aw_handshake = 1'b0;
    w_handshake  = 1'b0;
    ticks        = 0;
    axi_first_tick();
    while (!(aw_done && w_done)) begin
      if (ticks > 0)
        axi_tick();
      if (epoch != axi_epoch) begin
        abandoned = 1'b1;
        return;
      end
      if (aw_handshake) begin
        aw_valid = 1'b0;
        aw_done  = 1'b1;
      end
      if (w_handshake) begin
        w_valid = 1'b0;
        w_done  = 1'b1;
      end
      if (!aw_done && ticks >= aw_delay)
        aw_valid = 1'b1;
      if (!w_done && ticks >= w_delay)
        w_valid = 1'b1;
      s_axi_awaddr  <= addr;
      s_axi_awvalid <= aw_valid;
      s_axi_wdata   <= data;
      s_axi_wstrb   <= strobe;
      s_axi_wvalid  <= w_valid;
      aw_handshake = aw_valid && s_axi_awready === 1'b1;
      w_handshake  = w_valid && s_axi_wready === 1'b1;
      if (aw_handshake)
        b_outstanding++;
      ticks++;
      if (ticks > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", addr));
        return;
      end
    end
    ticks = 0;
    while (b_queue.size() == 0) begin
      axi_tick();
      if (epoch != axi_epoch) begin
        abandoned = 1'b1;
        return;
      end
      ticks++;
      if (ticks > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", addr));
        return;
      end
    end
    resp = b_queue.pop_front();
    accesses++;
  endtask

  task automatic master_read_start(bit [15:0] addr, output bit abandoned, input int delay);
    int epoch;
    bit handshake;
    int ticks;
    epoch     = axi_epoch;
    abandoned = 1'b0;
    handshake = 1'b0;
    ticks     = 0;
    axi_first_tick();
    repeat (delay)
      axi_tick();
    while (!handshake) begin
      if (ticks > 0)
        axi_tick();
      if (epoch != axi_epoch) begin
        abandoned = 1'b1;
        return;
      end
      s_axi_araddr  <= addr;
      s_axi_arvalid <= 1'b1;
      handshake = (s_axi_arready === 1'b1);
      ticks++;
      if (ticks > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", addr));
        return;
      end
    end
    r_outstanding++;
    axi_tick();
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic master_read_finish(bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                                    output bit abandoned);
    int         epoch;
    int         ticks;
    read_seen_t item;
    epoch     = axi_epoch;
    abandoned = 1'b0;
    data      = '0;
    resp      = 2'b11;
    ticks     = 0;
    while (r_queue.size() == 0) begin
      axi_tick();
      if (epoch != axi_epoch) begin
        abandoned = 1'b1;
        return;
      end
      ticks++;
      if (ticks > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %h", addr));
        return;
      end
    end
    item = r_queue.pop_front();
    data = item.data;
    resp = item.resp;
    accesses++;
  endtask

  // ==========================================================================
  // Register access against the model
  // ==========================================================================

  // STATUS ready for a read issued now, when the bounds decide it
  function automatic bit ready_known(int ch, output bit value);
    longint since_fall;
    value = 1'b1;
    if (driving[ch] || core_in_reset || cycle < core_release + RESET_READY)
      return 1'b0;
    if (has_fall[ch]) begin
      since_fall = cycle - last_fall[ch];
      if (since_fall + READ_LATENCY < NEVER_READY) begin
        value = 1'b0;
        return 1'b1;
      end
      if (since_fall < MIN_GAP)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read against the model. Fields that depend on timing are masked, and a
  // solve end seen in STATUS is taken into the model.
  task automatic check_read_data(bit [15:0] addr, bit [31:0] data, bit [1:0] resp,
                                 bit [31:0] want, bit [1:0] want_resp);
    bit [31:0] mask;
    bit        ready_value;
    int        ch;
    bit [15:0] solve_length;

    mask = '1;
    ch   = int'(addr[15:14]) - 1;

    if (addr[15:14] != 2'd0 && addr[15:14] != 2'd3) begin
      if (addr[13:0] == STATUS) begin
        if (!ready_known(ch, ready_value))
          mask[0] = 1'b0;
        else
          want[0] = ready_value;
        if (model.channel[ch].solve_state == SOLVE_RUNNING && data[2:1] == 2'b10) begin
          model.end_solve(ch);
          want[2:1] = 2'b10;
        end
      end
      if (addr[13:0] == SOLVE_CYCLES &&
          (model.channel[ch].solves_ended > 0 || model.channel[ch].solve_state == SOLVE_RUNNING)) begin
        solve_length = data[15:0];
        mask         = 32'hFFFF_0000;
        if (solve_length > SOLVE_LIMIT || (model.channel[ch].solves_ended > 0 && solve_length == 0))
          fail($sformatf("ch%0d SOLVE_CYCLES %0d outside 1 to %0d", ch, solve_length, SOLVE_LIMIT));
      end
      if (addr[13:0] == OVERRUNS && overrun_uncertain[ch]) begin
        if (data[15:0] == want[15:0] + 1) begin
          model.reject_sector(ch);
          want = data;
        end
        overrun_uncertain[ch] = 1'b0;
      end
    end

    if (addr == IRQ_STATUS_ADDR) begin
      if (!irq_known)
        mask = '0;
      for (int c = 0; c < 2; c++)
        if (model.channel[c].solve_state == SOLVE_RUNNING)
          mask[c] = 1'b0;
    end

    if (resp != want_resp || (data & mask) != (want & mask))
      fail($sformatf("read %h: got %h resp %b, expected %h resp %b (mask %h)", addr, data, resp, want,
                     want_resp, mask));
  endtask

  // ==========================================================================
  // AXI job server
  // ==========================================================================

  // Every access runs in this one process, for the same reason as the
  // sector drivers. Callers queue a job and wait for it.
  typedef enum int {JOB_WRITE, JOB_CHECK, JOB_READ, JOB_START, JOB_FINISH, JOB_PAIR} job_kind_t;

  class axi_job;
    job_kind_t kind;
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        aw_delay;
    int        w_delay;
    bit [31:0] result;
    bit [1:0]  resp;
    bit        abandoned;
    bit        done;
  endclass

  axi_job axi_jobs [$];
  event   axi_posted;

  task automatic serve_job(axi_job job);
    bit [31:0] want;
    bit [1:0]  want_resp;
    bit [1:0]  want_write;
    bit [1:0]  write_resp;
    bit        write_abandoned;

    case (job.kind)
      JOB_WRITE: begin
        if (verbose)
          $display("write %h = %h at %0d", job.addr, job.data, cycle);
        want_resp = model.write(job.addr, job.data, job.strobe);
        master_write(job.addr, job.data, job.strobe, job.resp, job.abandoned, 0, 0);
        if (job.abandoned)
          fail($sformatf("write to %h abandoned", job.addr));
        else if (job.resp != want_resp)
          fail($sformatf("write to %h data %h strobe %b: response %b, expected %b", job.addr,
                         job.data, job.strobe, job.resp, want_resp));
      end

      JOB_CHECK: begin
        want_resp = model.read(job.addr, want);
        master_read_start(job.addr, job.abandoned, 0);
        if (!job.abandoned)
          master_read_finish(job.addr, job.result, job.resp, job.abandoned);
        if (job.abandoned)
          fail($sformatf("read of %h abandoned", job.addr));
        else
          check_read_data(job.addr, job.result, job.resp, want, want_resp);
      end

      JOB_READ: begin
        master_read_start(job.addr, job.abandoned, 0);
        if (!job.abandoned)
          master_read_finish(job.addr, job.result, job.resp, job.abandoned);
      end

      JOB_START:
        master_read_start(job.addr, job.abandoned, 0);

      JOB_FINISH:
        master_read_finish(job.addr, job.result, job.resp, job.abandoned);

      // write and read of one register together
      JOB_PAIR: begin
        want_write = model.write(job.addr, job.data, 4'hF);
        want_resp  = model.read(job.addr, want);
        fork
          master_write(job.addr, job.data, 4'hF, write_resp, write_abandoned, job.aw_delay,
                       job.w_delay);
          begin
            master_read_start(job.addr, job.abandoned,
                              (job.aw_delay > job.w_delay) ? job.aw_delay : job.w_delay);
            if (!job.abandoned)
              master_read_finish(job.addr, job.result, job.resp, job.abandoned);
          end
        join
        if (write_abandoned || write_resp != want_write)
          fail($sformatf("write of %h with a read waiting: response %b", job.addr, write_resp));
        check_read_data(job.addr, job.result, job.resp, want, want_resp);
      end

      default: ;
    endcase
  endtask

  initial
    forever begin
      axi_job job;
      while (axi_jobs.size() == 0)
        @(axi_posted);
      job = axi_jobs.pop_front();
      serve_job(job);
      job.done = 1'b1;
    end

  task automatic axi_run(axi_job job);
    axi_jobs.push_back(job);
    -> axi_posted;
    while (!job.done)
      next_cycle();
  endtask

  function automatic axi_job new_job(job_kind_t kind, bit [15:0] addr, bit [31:0] data = '0,
                                     bit [3:0] strobe = 4'hF);
    axi_job job;
    job        = new();
    job.kind   = kind;
    job.addr   = addr;
    job.data   = data;
    job.strobe = strobe;
    return job;
  endfunction

  // A tap write waits while a fall of its channel is being processed,
  // because the model and the design would order it differently against
  // the LMS update of that fall.
  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int ch;
    ch = int'(addr[15:14]) - 1;
    if ((ch == 0 || ch == 1) && addr[13:0] >= TAP0 && addr[13:0] <= TAP0 + 14'h10)
      while (has_fall[ch] && cycle >= last_fall[ch] && cycle < last_fall[ch] + FALL_RESOLVE + 10)
        next_cycle();
    axi_lock();
    axi_run(new_job(JOB_WRITE, addr, data, strobe));
    axi_unlock();
  endtask

  task automatic reg_check(bit [15:0] addr, output bit [31:0] data);
    axi_job job;
    job = new_job(JOB_CHECK, addr);
    axi_lock();
    axi_run(job);
    axi_unlock();
    data = job.result;
  endtask

  // Raw accesses, for callers that hold the lock
  task automatic axi_read_raw(bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                              output bit abandoned);
    axi_job job;
    job = new_job(JOB_READ, addr);
    axi_run(job);
    data      = job.result;
    resp      = job.resp;
    abandoned = job.abandoned;
  endtask

  task automatic axi_read_start(bit [15:0] addr, output bit abandoned);
    axi_job job;
    job = new_job(JOB_START, addr);
    axi_run(job);
    abandoned = job.abandoned;
  endtask

  task automatic axi_read_finish(bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                                 output bit abandoned);
    axi_job job;
    job = new_job(JOB_FINISH, addr);
    axi_run(job);
    data      = job.result;
    resp      = job.resp;
    abandoned = job.abandoned;
  endtask

  task automatic write_then_read(bit [15:0] addr, bit [31:0] data, int aw_delay, int w_delay);
    axi_job job;
    job          = new_job(JOB_PAIR, addr, data);
    job.aw_delay = aw_delay;
    job.w_delay  = w_delay;
    axi_lock();
    axi_run(job);
    axi_unlock();
  endtask

  task automatic check_register(bit [15:0] addr);
    bit [31:0] data;
    reg_check(addr, data);
  endtask

  task automatic check_snapshot_row(int ch, int c);
    for (int w = 0; w < 8; w++)
      check_register(channel_addr(ch, SNAPSHOT_WINDOW + 14'(32 * c + 4 * w)));
  endtask

  task automatic check_coef_row(int ch, int row);
    check_register(channel_addr(ch, COEF_WINDOW + 14'(8 * row)));
    check_register(channel_addr(ch, COEF_WINDOW + 14'(8 * row + 4)));
  endtask

  task automatic program_channel(int ch, bit lms, int step, int sectors, int g [5]);
    reg_write(channel_addr(ch, CTRL), {19'b0, 5'(step), 7'b0, lms});
    reg_write(channel_addr(ch, SECTORS), 32'(sectors - 1));
    for (int k = 0; k < 5; k++)
      reg_write(channel_addr(ch, TAP0 + 14'(4 * k)), 32'(g[k]));
  endtask

  // Poll STATUS until the solver is idle
  task automatic wait_solve_done(int ch);
    bit [31:0] data;
    longint    issued;
    while (pending[ch] > 0)
      next_cycle();
    while (model.channel[ch].solve_state == SOLVE_RUNNING) begin
      issued = cycle;
      reg_check(channel_addr(ch, STATUS), data);
      if (model.channel[ch].solve_state != SOLVE_RUNNING)
        break;
      if (issued - solve_fall[ch] > SOLVE_LIMIT + MIN_GAP) begin
        fail($sformatf("ch%0d solver still running %0d cycles after the fall that started it", ch,
                       issued - solve_fall[ch]));
        return;
      end
      wait_cycles(60);
    end
  endtask

  task automatic check_counters(int ch);
    check_register(channel_addr(ch, STATUS));
    check_register(channel_addr(ch, OVERRUNS));
    check_register(channel_addr(ch, SKIPPED));
    check_register(channel_addr(ch, SOLVES));
    check_register(channel_addr(ch, SOLVE_CYCLES));
    check_register(channel_addr(ch, SAMPLES));
    check_register(channel_addr(ch, CTRL));
    check_register(channel_addr(ch, SECTORS));
    for (int k = 0; k < 5; k++)
      check_register(channel_addr(ch, TAP0 + 14'(4 * k)));
  endtask

  task automatic check_irq();
    wait_cycles(20);
    if (irq_known && irq !== model.irq_level())
      fail($sformatf("irq %b, expected %b (status %b enable %b)", irq, model.irq_level(),
                     model.irq_status, model.irq_enable));
  endtask

  // Quiet point checks
  task automatic check_quiet();
    for (int ch = 0; ch < 2; ch++) begin
      wait_idle(ch);
      wait_solve_done(ch);
    end
    wait_cycles(40);
    for (int ch = 0; ch < 2; ch++) begin
      match_coef(ch);
      while (model.channel[ch].tap_expected.size() > 0 && model.channel[ch].tap_expected[0].optional)
        void'(model.channel[ch].tap_expected.pop_front());
      if (model.channel[ch].coef_expected.size() != 0 || coef_observed[ch].size() != 0)
        fail($sformatf("ch%0d coefficient rows: %0d expected rows not seen, %0d rows unmatched", ch,
                       model.channel[ch].coef_expected.size(), coef_observed[ch].size()));
      if (model.channel[ch].tap_expected.size() != 0 || tap_observed[ch].size() != 0)
        fail($sformatf("ch%0d tap updates: %0d expected not seen, %0d unmatched", ch,
                       model.channel[ch].tap_expected.size(), tap_observed[ch].size()));
      check_counters(ch);
    end
    check_register(IRQ_STATUS_ADDR);
    check_register(IRQ_ENABLE_ADDR);
    check_irq();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    if (verbose)
      $display("core reset at %0d", cycle);
    core_rst_n        <= 1'b0;
    core_in_reset     = 1'b1;
    core_assert_cycle = cycle;
    core_epoch++;
    model.core_reset();
    for (int ch = 0; ch < 2; ch++) begin
      coef_observed[ch].delete();
      tap_observed[ch].delete();
      clear_mask[ch]        = '0;
      has_fall[ch]          = 1'b0;
      pending[ch]           = 0;
      overrun_uncertain[ch] = 1'b0;
    end
    irq_known = 1'b1;
  endtask

  task automatic core_reset_release();
    core_rst_n    <= 1'b1;
    core_in_reset = 1'b0;
    core_release  = cycle + 1;
    model.channel[0].expect_clear_pass();
    model.channel[1].expect_clear_pass();
  endtask

  // Released at an AXI tick, so that both domains can start at once
  task automatic core_reset_pulse(int hold = 30);
    next_cycle();
    core_reset_assert();
    wait_cycles(hold);
    axi_tick();
    core_reset_release();
    axi_now_time = $realtime;
  endtask

  task automatic axi_reset_assert();
    if (verbose)
      $display("AXI reset at %0d", cycle);
    axi_rst_n        <= 1'b0;
    axi_in_reset     = 1'b1;
    axi_assert_cycle = cycle;
    axi_epoch++;
    s_axi_awvalid    <= 1'b0;
    s_axi_wvalid     <= 1'b0;
    s_axi_arvalid    <= 1'b0;
    r_outstanding    = 0;
    b_outstanding    = 0;
    r_queue.delete();
    b_queue.delete();
    irq_known        = 1'b0;
  endtask

  task automatic axi_reset_pulse(int hold = 24);
    axi_tick();
    axi_reset_assert();
    wait_cycles(hold);
    axi_tick();
    axi_rst_n    <= 1'b1;
    axi_in_reset = 1'b0;
    axi_now_time = $realtime;
  endtask

  // The specification places the interrupt registers in neither domain,
  // so after an AXI reset the bench takes them as kept or as cleared.
  task automatic restore_irq(bit [3:0] enable);
    bit [3:0]  running;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        abandoned;
    axi_lock();
    axi_read_raw(IRQ_ENABLE_ADDR, data, resp, abandoned);
    if (data[3:0] != model.irq_enable && data[3:0] != 4'b0)
      fail($sformatf("IRQ_ENABLE after AXI reset: %h, expected %h or 0", data, model.irq_enable));
    axi_read_raw(IRQ_STATUS_ADDR, data, resp, abandoned);
    running = '0;
    for (int ch = 0; ch < 2; ch++)
      running[ch] = (model.channel[ch].solve_state == SOLVE_RUNNING);
    if ((data[3:0] & ~model.irq_status & ~running) != 4'b0)
      fail($sformatf("IRQ_STATUS after AXI reset: %h, model %h", data, model.irq_status));
    model.irq_status = data[3:0];
    axi_unlock();
    irq_known = 1'b1;
    reg_write(IRQ_ENABLE_ADDR, 32'(enable));
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic start_bench();
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    for (int ch = 0; ch < 2; ch++) begin
      det_gate[ch]        = 1'b0;
      det_sample[ch]      = '0;
      det_bit[ch]         = '0;
      driving[ch]         = 1'b0;
      gated_cycles[ch]    = 0;
      last_coef_cycle[ch] = -1;
      last_fall[ch]       = 0;
      solve_fall[ch]      = 0;
      swaps[ch]           = 0;
      tap_previous[ch]    = '0;
    end
    core_release     = 0;
    axi_now_time     = -1.0;
    core_epoch       = 0;
    axi_epoch        = 0;
    axi_busy         = 1'b0;
    accesses         = 0;
    backpressure     = 1'b0;
    axi_assert_cycle = 0;

    // both resets from time 0
    axi_reset_assert();
    core_reset_assert();
    wait_cycles(20);
    axi_tick();
    axi_rst_n    <= 1'b1;
    axi_in_reset = 1'b0;
    core_reset_release();
    irq_known = 1'b1;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic sustained_sectors(int ch, int count, real correlation);
    npa_sector sector;
    for (int i = 0; i < count; i++) begin
      sector = new_sector();
      add_correlated(sector, rng.range(200, 400), correlation, 120.0);
      drive_sector(ch, sector, next_start(ch));
    end
  endtask

  // Merged sectors up to the one that starts a solve, then one long sector
  // beside that solve
  task automatic solve_and_long_sector(int ch, int priming, longint first_start, real correlation,
                                       output npa_sector long_sector);
    npa_sector sector;
    for (int i = 0; i <= priming; i++) begin
      sector = new_sector();
      add_correlated(sector, PRIME_GROUPS, correlation, 120.0);
      drive_sector(ch, sector, (i == 0) ? first_start : next_start(ch));
    end

    long_sector = new_sector();
    add_correlated(long_sector, SUSTAINED_GROUPS, correlation, 120.0);
    long_posted[ch] = 1'b1;
    drive_sector(ch, long_sector, next_start(ch));
  endtask

  task automatic check_solving(int ch);
    bit [31:0] data;
    reg_check(channel_addr(ch, STATUS), data);
    if (data[1] !== 1'b1)
      fail($sformatf("ch%0d solver not running at cycle %0d of the sustained window (STATUS %h)", ch,
                     cycle, data));
  endtask

  // The window opens once both long sectors are in and STATUS shows both
  // solves running, and closes at the first edge that samples either gate
  // low.
  task automatic watch_sustained();
    longint planned_end;
    while (!(long_posted[0] && long_posted[1] && both_gated))
      next_cycle();
    check_solving(0);
    check_solving(1);
    sustained_from    = cycle;
    sustained_from_ns = edge_ns;
    planned_end       = sustained_from + SUSTAINED_PLAN;

    fork
      begin
        while (both_gated)
          next_cycle();
        sustained_to    = cycle;
        sustained_to_ns = edge_ns;
      end
      while (both_gated && cycle + SUSTAINED_POLL < planned_end) begin
        wait_cycles(SUSTAINED_POLL);
        check_solving(0);
        check_solving(1);
      end
    join
  endtask

  task automatic sustained_phase();
    npa_sector long_sector [2];
    int        priming [2];
    int        most;
    longint    first_start;
    bit [15:0] skipped_before [2];

    // Align the solve-starting falls of both channels
    for (int ch = 0; ch < 2; ch++) begin
      priming[ch]        = int'(model.channel[ch].sectors_minus_one) - model.channel[ch].merged;
      skipped_before[ch] = model.channel[ch].skipped;
      long_posted[ch]    = 1'b0;
    end
    most        = (priming[0] > priming[1]) ? priming[0] : priming[1];
    first_start = cycle + 20;
    for (int ch = 0; ch < 2; ch++)
      if (next_start(ch) > first_start)
        first_start = next_start(ch);
    fork
      solve_and_long_sector(0, priming[0], first_start + (most - priming[0]) * (PRIME_GROUPS + MIN_GAP),
                            0.55, long_sector[0]);
      solve_and_long_sector(1, priming[1], first_start + (most - priming[1]) * (PRIME_GROUPS + MIN_GAP),
                            -0.35, long_sector[1]);
      watch_sustained();
    join

    // A skipped fall proves that its solve was still running then
    for (int ch = 0; ch < 2; ch++) begin
      while (pending[ch] > 0)
        next_cycle();
      if (!long_sector[ch].accepted)
        fail($sformatf("ch%0d long sector rising at cycle %0d not accepted", ch,
                       long_sector[ch].rise_cycle));
      if (model.channel[ch].skipped != skipped_before[ch] + 16'd1)
        fail($sformatf("ch%0d solve ended before the long sector fell at cycle %0d (%0d sectors skipped)",
                       ch, long_sector[ch].fall_cycle, model.channel[ch].skipped - skipped_before[ch]));
    end
    if (sustained_to - sustained_from < SUSTAINED_PLAN)
      fail($sformatf("sustained window of %0d cycles (%0d to %0d), planned %0d",
                     sustained_to - sustained_from, sustained_from, sustained_to, SUSTAINED_PLAN));
    $display("sustained window: cycles %0d to %0d, %0d cycles", sustained_from, sustained_to,
             sustained_to - sustained_from);
  endtask

  task automatic run_workload();
    int     g0 [5] = '{60, 25, -12, 6, -3};
    int     g1 [5] = '{50, -20, 10, -5, 2};
    bit [31:0] samples_read [2];
    real    figure;
    longint begin_cycle;

    reg_write(IRQ_ENABLE_ADDR, 32'hF);
    program_channel(0, 1'b1, 12, 2, g0);
    program_channel(1, 1'b1, 13, 3, g1);
    wait_cycles(20);

    begin_cycle = cycle;
    fork
      sustained_sectors(0, 26, 0.55);
      sustained_sectors(1, 26, -0.35);
    join

    for (int ch = 0; ch < 2; ch++) begin
      wait_idle(ch);
      wait_solve_done(ch);
    end
    check_quiet();

    sustained_phase();
    check_quiet();

    for (int ch = 0; ch < 2; ch++) begin
      reg_check(channel_addr(ch, SAMPLES), samples_read[ch]);
      if (longint'(samples_read[ch]) != 4 * gated_cycles[ch])
        fail($sformatf("ch%0d SAMPLES %0d for %0d gated cycles", ch, samples_read[ch], gated_cycles[ch]));
      for (int i = 0; i < 4; i++)
        check_snapshot_row(ch, rng.range(0, 63));
      for (int i = 0; i < 8; i++)
        check_coef_row(ch, rng.range(0, 127));
      if (swaps[ch] < 2 || model.channel[ch].skipped == 0)
        fail($sformatf("ch%0d workload intent: %0d swaps, %0d skipped sectors", ch, swaps[ch],
                       model.channel[ch].skipped));
    end

    figure = real'(longint'(samples_read[0]) + longint'(samples_read[1])) /
             real'(4 * (gated_cycles[0] + gated_cycles[1]));
    $display("FIGURE lane_samples_per_cycle %.3f", figure);
    $display("FIGURE cycles %0d", cycle - begin_cycle);
    $display("FIGURE sustained_from_ns %.3f", sustained_from_ns);
    $display("FIGURE sustained_to_ns %.3f", sustained_to_ns);
  endtask

  // ==========================================================================
  // Run: contexts
  // ==========================================================================

  task automatic context_sectors_ch0();
    npa_sector sector;
    int        wrap_taps [5] = '{400, 400, 400, 400, 400};
    int        mixed_taps [5] = '{100, 50, -30, 20, -10};
    bit [63:0] pattern;

    // contexts 63 and 0 until the lane sums wrap
    sector = new_sector();
    add_run(sector, 1200, 1'b1, -40, 40);
    drive_sector(0, sector, next_start(0));
    sector = new_sector();
    add_run(sector, 1200, 1'b0, -40, 40);
    drive_sector(0, sector, next_start(0));
    wait_idle(0);

    // unwrapped, each of these L0 sums would exceed 1.8e10; revision B's
    // change 1 holds every lane's L0 within one sample of 2^32 instead
    if (model.channel[0].revision_b) begin
      if (model.channel[0].snapshot[63][0] < 64'sd17000000000 ||
          model.channel[0].snapshot[0][0] < 64'sd17000000000)
        fail("contexts intent: change 1 did not hold the lane sums of contexts 0 and 63 near 2^32");
    end else if (model.channel[0].snapshot[63][0] > 64'sd10000000000 ||
                 model.channel[0].snapshot[0][0] > 64'sd10000000000)
      fail("contexts intent: the lane sums of contexts 0 and 63 did not wrap");

    // contexts repeating at lane distances 1 to 4
    for (int k = 0; k < 5; k++)
      reg_write(channel_addr(0, TAP0 + 14'(4 * k)), 32'(mixed_taps[k]));
    wait_cycles(20);
    sector = new_sector();
    for (int d = 1; d <= 4; d++) begin
      pattern = rng.next();
      add_pattern(sector, 150, pattern, 4 * d, 0.3, 150.0);
    end
    add_random(sector, 100, 400);
    drive_sector(0, sector, next_start(0));

    sector = new_sector();
    add_bursts(sector, 400, 300);
    drive_sector(0, sector, next_start(0));

    for (int k = 0; k < 5; k++)
      reg_write(channel_addr(0, TAP0 + 14'(4 * k)), 32'(wrap_taps[k]));
    wait_cycles(20);
    sector = new_sector();
    add_run(sector, 300, 1'b1, -40, 40);
    add_bursts(sector, 100, 200);
    drive_sector(0, sector, next_start(0));
  endtask

  task automatic context_sectors_ch1();
    npa_sector sector;
    for (int i = 0; i < 6; i++) begin
      sector = new_sector();
      add_bursts(sector, 150, 500);
      add_pattern(sector, 150, rng.next(), 4 * rng.range(1, 4), 0.5, 200.0);
      drive_sector(1, sector, next_start(1));
    end
  endtask

  task automatic run_contexts();
    int g0 [5] = '{400, 400, 400, 400, 400};
    int g1 [5] = '{-80, 64, -32, 16, -8};

    program_channel(0, 1'b1, 31, 256, g0);
    program_channel(1, 1'b1, 9, 256, g1);
    wait_cycles(20);

    fork
      context_sectors_ch0();
      context_sectors_ch1();
    join

    check_quiet();
    for (int c = 0; c < CONTEXTS; c++)
      check_snapshot_row(0, c);
    for (int c = 0; c < CONTEXTS; c += 5)
      check_snapshot_row(1, c);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // A reset while a read waits for a table. A core reset ends the read
  // with SLVERR and an AXI reset drops it.
  task automatic reset_during_wait(int ch, bit [13:0] offset, bit core_domain, int hold = 30);
    bit        abandoned;
    bit [31:0] data;
    bit [1:0]  resp;
    bit [31:0] status;

    reg_check(channel_addr(ch, STATUS), status);
    if (!status[1])
      fail($sformatf("resets intent: ch%0d solver not running before the reset", ch));

    axi_lock();
    axi_read_start(channel_addr(ch, offset), abandoned);
    wait_cycles(40);
    if (r_queue.size() != 0)
      fail($sformatf("resets intent: ch%0d window read did not wait", ch));
    if (core_domain) begin
      next_cycle();
      core_reset_assert();
      fork
        axi_read_finish(channel_addr(ch, offset), data, resp, abandoned);
        wait_cycles(hold);
      join
      if (abandoned || resp != RESP_SLVERR)
        fail($sformatf("read waiting at a core reset: resp %b, expected SLVERR", resp));
      axi_tick();
      core_reset_release();
      axi_now_time = $realtime;
    end else begin
      axi_reset_pulse();
    end
    axi_unlock();
  endtask

  // Accesses from the first cycle after a reset. SECTORS is put back, so
  // that no merge sees another count.
  task automatic first_accesses(int ch);
    bit [31:0] original;
    original = 32'(model.channel[ch].sectors_minus_one);
    reg_write(channel_addr(ch, SECTORS), 32'(rng.range(0, 255)));
    check_register(channel_addr(ch, SECTORS));
    check_register(ID_ADDR);
    check_register(channel_addr(1 - ch, CTRL));
    reg_write(channel_addr(ch, SECTORS), original);
    check_register(channel_addr(ch, SECTORS));
  endtask

  task automatic reset_sector(int ch, int groups, longint start = 0, bit immediate = 0);
    npa_sector sector;
    sector = new_sector();
    add_correlated(sector, groups, 0.4, 150.0);
    drive_sector(ch, sector, start, immediate);
  endtask

  // Sectors in the first cycle after a core reset and in the clear pass
  task automatic sectors_after_core_reset(int ch, int groups);
    wait (core_in_reset);
    wait (!core_in_reset);
    fork
      reset_sector(ch, groups, 0, 1'b1);
      reset_sector(1 - ch, 50, core_release + 40);
    join
  endtask

  task automatic make_parity(int parity);
    if (accesses % 2 != parity)
      check_register(ID_ADDR);
  endtask

  task automatic run_resets();
    int g0 [5] = '{70, -30, 15, -8, 4};
    int g1 [5] = '{-60, 20, -10, 5, -2};

    reg_write(IRQ_ENABLE_ADDR, 32'hF);
    program_channel(0, 1'b1, 12, 1, g0);
    program_channel(1, 1'b1, 12, 2, g1);
    wait_cycles(20);

    // AXI reset in mid-sector, odd access count
    fork
      reset_sector(0, 500, next_start(0));
      reset_sector(1, 500, next_start(1));
      begin
        wait_cycles(100);
        make_parity(1);
        axi_reset_pulse();
        first_accesses(0);
        restore_irq(4'hF);
      end
    join
    wait_idle(0);
    wait_idle(1);

    // AXI reset in mid-solve with a read waiting, even access count
    make_parity(0);
    fork
      begin
        reset_during_wait(0, SNAPSHOT_WINDOW + 14'h0004, 1'b0);
        first_accesses(0);
        restore_irq(4'hF);
      end
      begin
        wait (axi_in_reset);
        wait (!axi_in_reset);
        reset_sector(1, 300, 0, 1'b1);
      end
    join
    wait_idle(1);
    wait_solve_done(0);

    // AXI reset with a ch1 read waiting
    reset_during_wait(1, COEF_WINDOW + 14'h0204, 1'b0);
    first_accesses(0);
    restore_irq(4'hF);
    check_quiet();

    // AXI reset in mid-read-back
    reset_sector(0, 300, next_start(0));
    wait_until(last_fall[0] + 40);
    axi_reset_pulse(8);
    first_accesses(1);
    restore_irq(4'hF);
    check_quiet();
    check_snapshot_row(0, 3);

    // Core reset in mid-solve and mid-sector, with a read waiting
    fork
      reset_sector(1, 3000, next_start(1));
      begin
        reset_sector(0, 300, next_start(0));
        wait_idle(0);
        reset_during_wait(0, SNAPSHOT_WINDOW + 14'h0010, 1'b1);
        check_register(channel_addr(0, SECTORS));
      end
      sectors_after_core_reset(0, 60);
    join
    check_register(channel_addr(0, OVERRUNS));
    check_register(channel_addr(1, OVERRUNS));
    check_register(IRQ_STATUS_ADDR);
    check_irq();

    // first sectors from a cleared state
    reg_write(IRQ_ENABLE_ADDR, 32'hF);
    program_channel(0, 1'b1, 12, 1, g0);
    program_channel(1, 1'b1, 12, 2, g1);
    wait_cycles(20);
    fork
      reset_sector(0, 400, next_start(0));
      reset_sector(1, 400, next_start(1));
    join
    wait_idle(0);
    wait_idle(1);
    for (int c = 0; c < CONTEXTS; c += 9)
      check_snapshot_row(1, c);
    check_register(channel_addr(0, SAMPLES));
    check_register(channel_addr(1, SAMPLES));
    wait_solve_done(0);
    check_register(IRQ_STATUS_ADDR);

    // Core reset in mid-read-back with a read waiting
    reset_sector(1, 300, next_start(1));
    fork
      begin
        bit        abandoned;
        bit [1:0]  resp;
        bit [31:0] data;
        wait_until(last_fall[1] + 30);
        axi_lock();
        axi_read_start(channel_addr(1, SNAPSHOT_WINDOW + 14'h0100), abandoned);
        wait_until(last_fall[1] + 60);
        next_cycle();
        core_reset_assert();
        fork
          axi_read_finish(channel_addr(1, SNAPSHOT_WINDOW + 14'h0100), data, resp, abandoned);
          wait_cycles(20);
        join
        if (abandoned || resp != RESP_SLVERR)
          fail($sformatf("read waiting on the merge at a core reset: resp %b, expected SLVERR", resp));
        axi_tick();
        core_reset_release();
        axi_now_time = $realtime;
        axi_unlock();
        check_register(channel_addr(1, STATUS));
      end
      sectors_after_core_reset(1, 60);
    join
    check_register(channel_addr(1, OVERRUNS));
    check_register(channel_addr(0, OVERRUNS));

    reg_write(IRQ_ENABLE_ADDR, 32'hF);
    program_channel(0, 1'b1, 10, 2, g0);
    program_channel(1, 1'b1, 10, 1, g1);
    wait_cycles(20);
    fork
      reset_sector(0, 300, next_start(0));
      reset_sector(1, 300, next_start(1));
    join
    check_quiet();
    for (int c = 0; c < CONTEXTS; c += 7)
      check_snapshot_row(0, c);
  endtask

  // ==========================================================================
  // Run: overrun
  // ==========================================================================

  task automatic overrun_ch0();
    longint    fall;
    bit [31:0] status;

    // rejected sector inside the read-back, then a normal one
    reset_sector(0, 200, next_start(0));
    fall = last_fall[0];
    reset_sector(0, 40, fall + 50);
    reset_sector(0, 150, fall + MIN_GAP + 40);

    // rejected sector falling while a write-out is due
    fall = last_fall[0];
    fork
      begin
        driving[0] = 1'b1;
        wait_until(fall + 29);
        if (classify_rise(0, cycle + 1) != RISE_REJECT)
          fail("overrun intent: long sector not rejected");
        model.reject_sector(0);
        det_gate[0] <= 1'b1;
        while (model.channel[0].solve_state == SOLVE_RUNNING || pending[0] > 0)
          next_cycle();
        wait_cycles(50);
        det_gate[0] <= 1'b0;
        next_cycle();
        driving[0] = 1'b0;
      end
      begin
        wait_until(fall + FALL_RESOLVE);
        wait_solve_done(0);
      end
    join
    if (model.channel[0].solve_state != SOLVE_DUE)
      fail("overrun intent: no write-out due at the rejected sector's fall");
    wait_cycles(UNMATCHED_AGE);
    reg_check(channel_addr(0, STATUS), status);

    // swap at the next accepted fall, then rejects at 1 and 99 cycles
    reset_sector(0, 100, cycle + 5);
    fall = last_fall[0];
    reset_sector(0, 20, fall + 1);
    reset_sector(0, 30, fall + NEVER_READY - 1);
    reset_sector(0, 200, fall + MIN_GAP + 60);
  endtask

  task automatic overrun_ch1();
    longint fall;
    for (int i = 0; i < 4; i++) begin
      reset_sector(1, 120, next_start(1));
      fall = last_fall[1];
      reset_sector(1, 40, fall + 10 + 25 * i);
    end
    // four-cycle gap after a rejected sector
    reset_sector(1, 120, next_start(1));
    fall = last_fall[1];
    reset_sector(1, 300, fall + 20);
    reset_sector(1, 120, cycle + 4);
  endtask

  task automatic run_overrun();
    int g0 [5] = '{40, 12, -6, 3, -1};
    int g1 [5] = '{-40, -12, 6, -3, 1};

    // rejected in the clear pass
    fork
      reset_sector(1, 30, core_release + 50);
      begin
        reg_write(IRQ_ENABLE_ADDR, 32'hC);
        program_channel(0, 1'b1, 12, 1, g0);
        program_channel(1, 1'b1, 11, 256, g1);
      end
    join
    wait_cycles(20);
    fork
      overrun_ch0();
      overrun_ch1();
    join
    check_quiet();
    if (model.channel[0].overruns != 4 || model.channel[1].overruns != 6)
      fail($sformatf("overrun intent: %0d and %0d rejected sectors", model.channel[0].overruns,
                     model.channel[1].overruns));
    reg_write(IRQ_STATUS_ADDR, 32'h4);
    check_irq();
    reg_write(IRQ_STATUS_ADDR, 32'h8);
    check_irq();
    check_register(IRQ_STATUS_ADDR);
    for (int c = 0; c < CONTEXTS; c += 6)
      check_snapshot_row(1, c);
  endtask

  // ==========================================================================
  // Run: mingap
  // ==========================================================================

  task automatic run_mingap();
    int g0 [5] = '{80, 30, -15, 8, -4};
    int g1 [5] = '{-70, 25, 12, -6, 3};

    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    program_channel(0, 1'b1, 11, 2, g0);
    program_channel(1, 1'b1, 12, 2, g1);
    wait_cycles(20);
    fork
      sustained_sectors(0, 30, 0.6);
      sustained_sectors(1, 30, -0.5);
    join
    for (int ch = 0; ch < 2; ch++) begin
      wait_idle(ch);
      if (swaps[ch] < 3)
        fail($sformatf("mingap intent: ch%0d had %0d write-outs at a minimum gap", ch, swaps[ch]));
      wait_solve_done(ch);
    end
    check_quiet();
    for (int ch = 0; ch < 2; ch++)
      for (int i = 0; i < 4; i++)
        check_snapshot_row(ch, rng.range(0, 63));
  endtask

  // ==========================================================================
  // Run: solver
  // ==========================================================================

  task automatic solver_sector(int ch, int kind);
    npa_sector sector;
    sector = new_sector();
    case (kind)
      // contexts 42 and 21, 63 and 0 only, the rest unseen
      1: begin
        add_alternating(sector, 120);
        add_constant(sector, 60, 200, 4'hF);
        add_ar3(sector, 500, 12.0);
      end
      2: add_correlated(sector, 500, 0.5, 100.0);
      3: add_correlated(sector, 500, -0.4, 100.0);
      // zero noise in context 63 only
      4: add_constant(sector, 100, 0, 4'hF);
      default: begin
        add_ar3(sector, 200, 8.0);
        add_correlated(sector, 200, 0.2, 100.0);
      end
    endcase
    drive_sector(ch, sector, next_start(ch));
  endtask

  task automatic solve_one(int ch, int kind);
    solver_sector(ch, kind);
    wait_idle(ch);
    wait_solve_done(ch);
    check_register(channel_addr(ch, SOLVE_CYCLES));
  endtask

  task automatic solver_ch0();
    bit [63:0] first [CONTEXTS];
    bit [63:0] second [CONTEXTS];
    int        restored;
    int        unseen;

    solve_one(0, 1);
    unseen = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (model.channel[0].last_status[c] == 4'b0001)
        unseen++;
    if (!model.channel[0].last_status[0][3])
      fail("solver intent: context 0 tap not saturated");
    if (model.channel[0].last_status[42] != 4'b0100 || model.channel[0].last_status[63] != 4'b0100)
      fail("solver intent: contexts 42 and 63 should fail on the reflection coefficient");
    if (unseen < 40)
      fail($sformatf("solver intent: only %0d unseen contexts", unseen));
    for (int c = 0; c < CONTEXTS; c++)
      check_register(channel_addr(0, SNAPSHOT_WINDOW + 14'(32 * c + 28)));

    // two good solves, then one that fails every context
    solve_one(0, 2);
    for (int c = 0; c < CONTEXTS; c++)
      first[c] = model.channel[0].coef[c];
    solve_one(0, 3);
    for (int c = 0; c < CONTEXTS; c++)
      second[c] = model.channel[0].coef[CONTEXTS + c];
    solve_one(0, 4);
    restored = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (model.channel[0].last_status[c][0] && first[c] != second[c])
        restored++;
    if (restored < 10)
      fail($sformatf("solver intent: only %0d contexts solved twice and then failed", restored));

    // write-out of the second good solve's taps
    solver_sector(0, 5);
    wait_idle(0);
    for (int w = 0; w < 256; w++)
      check_register(channel_addr(0, COEF_WINDOW + 14'(4 * w)));
    wait_solve_done(0);
  endtask

  task automatic solver_ch1();
    for (int i = 0; i < 5; i++)
      solve_one(1, (i % 2 == 0) ? 5 : 2);
  endtask

  task automatic run_solver();
    int g0 [5] = '{0, 0, 0, 0, 0};
    int g1 [5] = '{90, 35, -20, 10, -5};

    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    program_channel(0, 1'b0, 0, 1, g0);
    program_channel(1, 1'b1, 12, 1, g1);
    wait_cycles(20);
    fork
      solver_ch0();
      solver_ch1();
    join
    check_quiet();
    for (int w = 0; w < 256; w += 3)
      check_register(channel_addr(1, COEF_WINDOW + 14'(4 * w)));
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  task automatic run_axi();
    int        g0 [5] = '{30, 10, -5, 2, -1};
    int        g1 [5] = '{20, -10, 5, -2, 1};
    bit [15:0] outside [10] = '{16'h000C, 16'h0100, 16'h3FFC, 16'h4100, 16'h47FC, 16'h4C00,
                                16'h5800, 16'h8400, 16'hC000, 16'hFFFC};
    longint    fall;
    longint    waited;
    bit [31:0] data;

    backpressure = 1'b1;
    check_register(ID_ADDR);
    check_counters(0);
    check_counters(1);

    // strobes
    reg_write(channel_addr(0, CTRL), 32'h0000_1F01, 4'b0001);
    check_register(channel_addr(0, CTRL));
    reg_write(channel_addr(0, CTRL), 32'hFFFF_0A00, 4'b0010);
    check_register(channel_addr(0, CTRL));
    reg_write(channel_addr(1, TAP0 + 14'h4), 32'h0000_03A5, 4'b0001);
    check_register(channel_addr(1, TAP0 + 14'h4));
    reg_write(channel_addr(1, TAP0 + 14'h4), 32'h0000_0200, 4'b0010);
    check_register(channel_addr(1, TAP0 + 14'h4));
    reg_write(channel_addr(1, SECTORS), 32'h0000_0055, 4'b1110);
    check_register(channel_addr(1, SECTORS));
    reg_write(IRQ_ENABLE_ADDR, 32'h0000_000F, 4'b0010);
    check_register(IRQ_ENABLE_ADDR);

    // outside the map, read-only registers and windows
    foreach (outside[i]) begin
      check_register(outside[i]);
      reg_write(outside[i], 32'hFFFF_FFFF);
    end
    reg_write(ID_ADDR, 32'h1234_5678);
    reg_write(channel_addr(0, STATUS), 32'hFFFF_FFFF);
    reg_write(channel_addr(1, SOLVE_CYCLES), 32'hFFFF_FFFF);
    reg_write(channel_addr(0, COEF_WINDOW + 14'h10), 32'hFFFF_FFFF);
    reg_write(channel_addr(1, SNAPSHOT_WINDOW + 14'h20), 32'hFFFF_FFFF);
    check_register(ID_ADDR);
    check_register(channel_addr(0, COEF_WINDOW + 14'h10));
    check_register(channel_addr(1, SNAPSHOT_WINDOW + 14'h20));
    check_counters(0);
    check_counters(1);

    // write and read together, three handshake orders
    write_then_read(channel_addr(0, TAP0 + 14'hC), 32'h0000_0123, 0, 0);
    write_then_read(channel_addr(1, SECTORS), 32'h0000_0007, 3, 0);
    write_then_read(channel_addr(0, TAP0 + 14'h8), 32'h0000_03FF, 0, 4);
    write_then_read(IRQ_ENABLE_ADDR, 32'h0000_0000, 2, 2);

    program_channel(0, 1'b1, 12, 3, g0);
    program_channel(1, 1'b1, 12, 1, g1);
    wait_cycles(20);

    // overrun interrupt masked, enabled and cleared
    reset_sector(0, 150, next_start(0));
    fall = last_fall[0];
    reset_sector(0, 20, fall + 30);
    check_irq();
    check_register(IRQ_STATUS_ADDR);
    reg_write(IRQ_ENABLE_ADDR, 32'h4);
    check_irq();
    reg_write(IRQ_STATUS_ADDR, 32'h0);
    check_irq();
    reg_write(IRQ_STATUS_ADDR, 32'h4);
    check_irq();

    // snapshot read waiting on the merge
    reset_sector(0, 200, next_start(0));
    wait_until(last_fall[0] + FALL_PROCESS + 1);
    check_snapshot_row(0, rng.range(0, 63));

    // reads waiting on the solver, and its interrupt
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    reset_sector(0, 200, next_start(0));
    wait_until(last_fall[0] + FALL_RESOLVE);
    waited = cycle;
    check_snapshot_row(0, 5);
    if (cycle - waited < 100)
      fail("axi intent: the snapshot read did not wait for the solver");
    check_coef_row(0, 64 + 5);
    wait_solve_done(0);
    check_irq();
    reg_write(IRQ_STATUS_ADDR, 32'h1);
    check_irq();

    // coefficient reads waiting on the write-out
    reset_sector(0, 200, next_start(0));
    wait_until(last_fall[0] + 20);
    check_coef_row(0, 2);
    check_coef_row(0, 64 + 60);

    // counters set, then cleared by any write
    reset_sector(1, 200, next_start(1));
    reset_sector(1, 100, next_start(1));
    reset_sector(1, 20, last_fall[1] + 10);
    wait_idle(0);
    wait_idle(1);
    wait_solve_done(0);
    wait_solve_done(1);
    check_counters(0);
    check_counters(1);
    for (int ch = 0; ch < 2; ch++) begin
      if (model.channel[ch].samples == 0 || model.channel[ch].solves == 0)
        fail($sformatf("axi intent: ch%0d counters not set before clearing", ch));
      reg_write(channel_addr(ch, OVERRUNS), 32'h0);
      reg_write(channel_addr(ch, SKIPPED), 32'hFFFF_FFFF);
      reg_write(channel_addr(ch, SOLVES), 32'h5A5A_5A5A);
      reg_write(channel_addr(ch, SAMPLES), 32'h0000_0001);
      check_counters(ch);
    end

    // tap writes and their updates
    for (int k = 0; k < 5; k++)
      reg_write(channel_addr(1, TAP0 + 14'(4 * k)), 32'(rng.range(-512, 511)));
    reg_write(channel_addr(1, TAP0 + 14'h8), 32'h0000_0000, 4'b0000);
    check_quiet();
    reg_check(channel_addr(0, SAMPLES), data);
  endtask

  // ==========================================================================
  // Run: fullscale
  // ==========================================================================

  // Samples of -512 against targets of 511 saturate e(n) at -2048 in
  // context 63, so each counted sample adds 2^22 to L0 to L4. A sector of
  // 513 groups gives each lane 511 counted samples, just below the lane's
  // signed wrap, and 64 such sectors and one of 66 groups bring L0 to L4 of
  // snapshot row 63 to exactly 2^39.
  localparam int FULL_SECTORS = 65;
  localparam int FULL_GROUPS  = 513;
  localparam int LAST_GROUPS  = 66;

  task automatic fullscale_sectors(int ch);
    npa_sector sector;
    for (int i = 0; i < FULL_SECTORS; i++) begin
      if (i == FULL_SECTORS - 1) begin
        wait_idle(ch);
        check_snapshot_row(ch, 63);
      end
      sector = new_sector();
      add_constant(sector, (i < FULL_SECTORS - 1) ? FULL_GROUPS : LAST_GROUPS, -512, 4'hF);
      drive_sector(ch, sector, next_start(ch));
    end
  endtask

  task automatic run_fullscale();
    int g [5] = '{511, 511, 511, 511, 511};

    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    program_channel(0, 1'b0, 0, FULL_SECTORS, g);
    program_channel(1, 1'b0, 0, FULL_SECTORS, g);
    wait_cycles(20);

    fork
      fullscale_sectors(0);
      fullscale_sectors(1);
    join

    check_quiet();
    for (int ch = 0; ch < 2; ch++) begin
      if (model.channel[ch].last_status[63] != 4'b0100 || model.channel[ch].solves_ended != 1)
        fail($sformatf("fullscale intent: ch%0d context 63 status %b after %0d solves", ch,
                       model.channel[ch].last_status[63], model.channel[ch].solves_ended));
      check_snapshot_row(ch, 63);
      check_snapshot_row(ch, 0);
    end

    // write-out of the copied rows
    fork
      reset_sector(0, 40, next_start(0));
      reset_sector(1, 40, next_start(1));
    join
    check_quiet();
  endtask

  // ==========================================================================
  // Run: testmode
  // ==========================================================================

  // Cycles from the release of core_rst_n to the first clear-pass row
  task automatic clear_latency(int ch, output int latency);
    latency = -1;
    while (coef_valid[ch] !== 1'b1) begin
      if (cycle > core_release + RESET_READY) begin
        fail($sformatf("ch%0d: no clear-pass row within %0d cycles of the reset", ch, RESET_READY));
        return;
      end
      next_cycle();
    end
    latency = int'(cycle - core_release);
  endtask

  task automatic reset_latency(string mode, output int latency [2]);
    core_reset_pulse();
    fork
      clear_latency(0, latency[0]);
      clear_latency(1, latency[1]);
    join
    if (verbose)
      $display("clear pass %0d and %0d cycles after the release in %s", latency[0], latency[1], mode);
  endtask

  task automatic run_testmode();
    int g0 [5] = '{60, -25, 12, -6, 3};
    int g1 [5] = '{-55, 20, -10, 5, -2};
    int functional [2];
    int bypassed [2];
    int restored [2];

    wait_until(core_release + RESET_READY);
    reset_latency("func", functional);

    // Both resets skip their synchronizers in test mode, so the clear pass
    // starts two core cycles earlier. The switch is made with both resets
    // released, where the synchronizer and the port agree.
    test_mode = 1'b1;
    reset_latency("test mode", bypassed);
    for (int ch = 0; ch < 2; ch++)
      if (bypassed[ch] != functional[ch] - 2)
        fail($sformatf("ch%0d: clear pass %0d cycles after the release in test mode, %0d in func",
                       ch, bypassed[ch], functional[ch]));

    axi_reset_pulse();
    first_accesses(1);
    restore_irq(4'hF);

    // Adaptation with every lane clock gate held open
    program_channel(0, 1'b1, 11, 2, g0);
    program_channel(1, 1'b1, 12, 1, g1);
    wait_cycles(20);
    fork
      sustained_sectors(0, 6, 0.5);
      sustained_sectors(1, 6, -0.3);
    join
    check_quiet();
    for (int ch = 0; ch < 2; ch++)
      for (int c = 0; c < CONTEXTS; c += 11)
        check_snapshot_row(ch, c);

    test_mode = 1'b0;
    reset_latency("func", restored);
    for (int ch = 0; ch < 2; ch++)
      if (restored[ch] != functional[ch])
        fail($sformatf("ch%0d: clear pass %0d cycles after the release back in func, %0d before",
                       ch, restored[ch], functional[ch]));
    reset_sector(0, 100, next_start(0));
    check_quiet();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    longint limit;
    bit     revision_b;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    rng       = new(longint'(seed));
    fill_rng  = new(longint'(seed) + 1000);
    ready_rng = new(longint'(seed) + 2000);

    // The revision goes through a variable, because Verilator loses a
    // function call given straight to a constructor.
    revision_b = revision_b_selected();
    model      = new(revision_b);
    $display("test %s seed %0d period %.4f ns revision %s", test_name, seed, period_ns,
             revision_b ? "B" : "A");

    limit = 400000;
    fork
      begin
        wait (cycle > limit);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_bench();
      end
    join_none

    start_bench();
    case (test_name)
      "workload":  run_workload();
      "contexts":  run_contexts();
      "resets":    run_resets();
      "overrun":   run_overrun();
      "mingap":    run_mingap();
      "solver":    run_solver();
      "axi":       run_axi();
      "fullscale": run_fullscale();
      "testmode":  run_testmode();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at cycle %0d", test_name, cycle);
    finish_bench();
  end

endmodule
