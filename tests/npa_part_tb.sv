// ==========================================================================
// npa_part_tb.sv: self-checking testbench of npa_part at its ports
// ==========================================================================

module npa_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int CONTEXTS      = 64;
  localparam int LANES         = 2;
  localparam int FIELDS        = 6;
  localparam int TAPS          = 5;
  localparam int FIRST_COUNTED = 8;
  localparam int GRADIENT_ROW  = 64;
  localparam int ROWS          = 128;
  localparam int ACK_DELAY     = 4;
  localparam int DRAIN         = 16;
  localparam int LEAD          = 2;
  localparam int TARGET_HOLD   = 3;
  localparam int SECTOR_GAP    = 160;
  localparam int SUSTAINED_MIN = 2000;
  localparam int WATCHDOG      = 100000;
  localparam int MAX_ERRORS    = 10;

  localparam longint L0_CARRY = longint'(1) <<< 32;

  typedef enum int {BITS_RANDOM, BITS_PATTERN, BITS_CONSTANT} bits_style_t;
  typedef enum int {NOISE_RANDOM, NOISE_TRACK, NOISE_FULL} noise_style_t;
  typedef enum int {TAPS_ZERO, TAPS_SMALL, TAPS_LARGE, TAPS_MIXED} taps_style_t;
  typedef enum int {MARK_NONE, MARK_FIRST, MARK_LAST} window_mark_t;

  // ==========================================================================
  // Stimulus random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same stimulus
  class bench_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(longint'(high) - longint'(low) + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Sector record
  // ==========================================================================

  class sector_record;
    bit [39:0] sample  [$];
    bit [3:0]  decided [$];
    bit [49:0] target;
    bit        half;
    int        window_first = -1;
    int        window_last  = -1;
  endclass

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         det_gate;
  logic [39:0]  det_sample;
  logic [3:0]   det_bit;
  logic         ctl_half;
  logic [49:0]  tgt_tap;
  logic         tw_valid;
  logic [5:0]   tw_addr;
  logic [63:0]  tw_data;
  logic         rb_req;
  logic [6:0]   rb_addr;
  logic         rb_ack;
  logic [197:0] rb_data;

  npa_part dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .det_gate   (det_gate),
    .det_sample (det_sample),
    .det_bit    (det_bit),
    .ctl_half   (ctl_half),
    .tgt_tap    (tgt_tap),
    .tw_valid   (tw_valid),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .rb_req     (rb_req),
    .rb_addr    (rb_addr),
    .rb_ack     (rb_ack),
    .rb_data    (rb_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bench_random rng;
  bench_random fill_rng;
  string       test_name;
  int          seed;
  real         period_ns;
  longint      cycle;
  longint      last_fall;
  int          errors;
  bit          checking;
  longint      answers_checked;
  bit          target_held;
  string       revision;
  bit          revision_b;

  // L0 sums seen at 2^32 - 1, 2^32 and 2^32 + 1, by lane distance 1 to 3
  bit          boundary_seen [3][3];

  // reference of the two lanes
  bit [31:0] row_value  [LANES][CONTEXTS][FIELDS];
  bit [31:0] gradient   [LANES][TAPS];
  bit [31:0] lane_count [LANES];
  bit [63:0] taps       [CONTEXTS];
  bit        row_known  [CONTEXTS];
  bit        taps_known [CONTEXTS];
  bit        gradient_known;
  bit        count_known;

  // answers in flight, indexed by the cycle in which each is due
  bit         answer_due   [8];
  int         answer_row   [8];
  bit [197:0] answer_data  [8];
  bit [5:0]   answer_known [8];

  // sample count of the last row 64 answer, -1 until one comes
  longint     samples_seen;

  // sustained window of the workload run
  window_mark_t window_mark;
  bit           window_active;
  bit           window_closed;
  bit           window_from_due;
  bit           window_to_due;
  int           window_edges;
  real          window_from_ns;
  real          window_to_ns;

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8474;
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("test %s: %0d answers checked, %0d cycles", test_name, answers_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  // ==========================================================================
  // Reference of the lane data path
  // ==========================================================================

  function automatic longint saturate(longint x, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint level(bit decided);
    return decided ? 1 : -1;
  endfunction

  function automatic longint target_tap(bit [49:0] word, int k);
    return longint'($signed(word[10*k +: 10]));
  endfunction

  function automatic longint sample_value(bit [39:0] word, int position);
    return longint'($signed(word[10*position +: 10]));
  endfunction

  function automatic longint predictor_tap(bit [63:0] word, int k);
    return longint'($signed(word[16*(k-1) +: 16]));
  endfunction

  // Sector into the lanes
  function automatic void accumulate(sector_record sector);
    int        total;
    longint    noise [];
    bit        decided [];
    longint    sum;
    longint    whitened;
    int        lane;
    int        context_index;
    bit [63:0] word;
    longint    l0_sum;
    int        distance;
    int        last_update [LANES][CONTEXTS];

    total   = 4 * sector.sample.size();
    noise   = new[total];
    decided = new[total];
    foreach (last_update[l, c])
      last_update[l][c] = -CONTEXTS;

    // noise estimate
    for (int n = 0; n < total; n++) begin
      decided[n] = sector.decided[n/4][n%4];
      noise[n]   = 0;
      if (n >= TAPS - 1) begin
        sum = sample_value(sector.sample[n/4], n % 4);
        for (int k = 0; k < TAPS; k++)
          sum = sum - target_tap(sector.target, k) * level(decided[n-k]);
        noise[n] = saturate(sum, 12);
      end
    end

    // lanes of this half
    for (int n = 0; n < total; n++) begin
      if ((n % 4) / 2 != int'(sector.half))
        continue;
      lane             = n % 2;
      lane_count[lane] = lane_count[lane] + 1;
      if (n < FIRST_COUNTED)
        continue;

      context_index = 0;
      for (int k = 0; k < 6; k++)
        context_index = context_index | (int'(decided[n-k]) << k);

      // whitening and gradient
      word = taps[context_index];
      if (!taps_known[context_index])
        gradient_known = 1'b0;
      sum = 0;
      for (int k = 1; k < TAPS; k++)
        sum = sum + predictor_tap(word, k) * noise[n-k];
      whitened = saturate(noise[n] - (sum >>> 14), 16);
      for (int k = 0; k < TAPS; k++)
        gradient[lane][k] = gradient[lane][k] + 32'(whitened * level(decided[n-k]));

      // L0 sums near the carry, by lane samples since the context's last update
      l0_sum   = longint'(row_value[lane][context_index][0]) + noise[n] * noise[n];
      distance = n / 4 - last_update[lane][context_index];
      last_update[lane][context_index] = n / 4;
      if (distance <= 3 && l0_sum >= L0_CARRY - 1 && l0_sum <= L0_CARRY + 1)
        boundary_seen[int'(l0_sum - L0_CARRY + 1)][distance - 1] = 1'b1;

      // Revision B drops the whole row update when L0 carries out.
      if (revision_b && l0_sum >= L0_CARRY)
        continue;

      // context row
      for (int k = 0; k < TAPS; k++)
        row_value[lane][context_index][k] = row_value[lane][context_index][k] + 32'(noise[n] * noise[n-k]);
      row_value[lane][context_index][5] = row_value[lane][context_index][5] + 32'(noise[n]);
    end
  endfunction

  // Read-back answer and clear
  function automatic void read_row(int address, output bit [197:0] data, output bit [5:0] known);
    bit [31:0] low;
    bit [31:0] high;
    data  = '0;
    known = '1;

    if (address < CONTEXTS) begin
      if (!row_known[address])
        known = '0;
      for (int f = 0; f < FIELDS; f++) begin
        low                          = row_value[0][address][f];
        high                         = row_value[1][address][f];
        data[33*f +: 33]             = {low[31], low} + {high[31], high};
        // Revision B's change 1 keeps L0 an unsigned 32-bit sum
        if (revision_b && f == 0)
          data[33*f +: 33]           = {1'b0, low} + {1'b0, high};
        row_value[0][address][f]     = '0;
        row_value[1][address][f]     = '0;
      end
      row_known[address] = 1'b1;
    end

    if (address == GRADIENT_ROW) begin
      for (int k = 0; k < TAPS; k++) begin
        low               = gradient[0][k];
        high              = gradient[1][k];
        data[33*k +: 33]  = {low[31], low} + {high[31], high};
        known[k]          = gradient_known;
        gradient[0][k]    = '0;
        gradient[1][k]    = '0;
      end
      low           = lane_count[0];
      high          = lane_count[1];
      data[165 +: 33] = {low[31], low} + {high[31], high};
      known[5]      = count_known;
      lane_count[0] = '0;
      lane_count[1] = '0;
      gradient_known = 1'b1;
      count_known    = 1'b1;
    end
  endfunction

  // Lanes and memories after a reset
  function automatic void forget_state();
    foreach (row_known[c])
      row_known[c] = 1'b0;
    foreach (taps_known[c])
      taps_known[c] = 1'b0;
    gradient_known = 1'b0;
    count_known    = 1'b0;
    foreach (answer_due[i])
      answer_due[i] = 1'b0;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  function automatic void check_answer(int slot);
    bit [32:0] expected;
    bit [32:0] seen;
    if (rb_ack !== answer_due[slot]) begin
      fail($sformatf("rb_ack is %b, expected %b", rb_ack, answer_due[slot]));
      return;
    end
    if (!answer_due[slot])
      return;
    answers_checked++;
    if (answer_row[slot] == GRADIENT_ROW)
      samples_seen = longint'(rb_data[165 +: 33]);
    for (int f = 0; f < FIELDS; f++) begin
      expected = answer_data[slot][33*f +: 33];
      seen     = rb_data[33*f +: 33];
      if (answer_known[slot][f] && seen !== expected)
        fail($sformatf("row %0d field %0d: expected %h, seen %h", answer_row[slot], f, expected, seen));
    end
  endfunction

  // Requests and taps writes are taken at the edge that samples them, and
  // each answer is due four cycles later.
  always @(posedge core_clk) begin
    int slot;
    int due;
    slot = int'(cycle % 8);
    if (checking)
      check_answer(slot);
    answer_due[slot] = 1'b0;

    if (rst_n !== 1'b1) begin
      forget_state();
      checking = 1'b1;
    end else if (checking) begin
      if (tw_valid) begin
        taps[tw_addr]       = tw_data;
        taps_known[tw_addr] = 1'b1;
      end
      if (rb_req) begin
        due               = int'((cycle + ACK_DELAY) % 8);
        answer_due[due]   = 1'b1;
        answer_row[due]   = int'(rb_addr);
        read_row(int'(rb_addr), answer_data[due], answer_known[due]);
      end
    end
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Sustained window monitor
  // ==========================================================================

  // Both lanes take a sample at an edge that finds the gate high, the reset
  // released, scan off and known samples and bits. Every edge from the
  // window's first group to its last must be such an edge.
  always @(posedge core_clk) begin
    bit fed;
    fed = rst_n === 1'b1 && det_gate === 1'b1 && scan_en === 1'b0 &&
          !$isunknown({det_sample, det_bit, ctl_half});
    if (window_mark == MARK_FIRST) begin
      if (window_active || window_closed)
        fail("sustained window opened twice");
      window_active   = 1'b1;
      window_edges    = 0;
      window_from_due = 1'b1;
    end
    if (window_active) begin
      window_edges++;
      if (!fed)
        fail($sformatf("sustained window: no sample at edge %0d (det_gate %b, rst_n %b, scan_en %b)",
                       window_edges, det_gate, rst_n, scan_en));
      if (window_mark == MARK_LAST) begin
        window_active = 1'b0;
        window_closed = 1'b1;
        window_to_due = 1'b1;
      end
    end
  end

  // The window runs from the falling edge after its first group was taken
  // to the falling edge after its last, which puts one taking edge in each
  // of its cycles and both ends inside the sector's pipeline traffic.
  always @(negedge core_clk) begin
    if (window_from_due)
      window_from_ns = $realtime;
    if (window_to_due)
      window_to_ns = $realtime;
    window_from_due = 1'b0;
    window_to_due   = 1'b0;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Idle cycle
  task automatic next_cycle();
    @(negedge core_clk);
    det_gate   = 1'b0;
    det_sample = 40'(fill_rng.next());
    det_bit    = 4'(fill_rng.next());
    rb_req     = 1'b0;
    rb_addr    = 7'(fill_rng.next());
    tw_valid   = 1'b0;
    tw_addr    = 6'(fill_rng.next());
    tw_data    = fill_rng.next();
    if (!target_held)
      tgt_tap = 50'(fill_rng.next());
    window_mark = MARK_NONE;
  endtask

  task automatic idle(int count);
    repeat (count)
      next_cycle();
  endtask

  // First request cycle after a fall
  task automatic request_cycle();
    do
      next_cycle();
    while (cycle < last_fall + DRAIN);
  endtask

  function automatic bit [63:0] new_taps(taps_style_t style);
    bit [63:0]   word;
    taps_style_t pick;
    pick = style;
    if (style == TAPS_MIXED)
      pick = taps_style_t'(rng.range(0, 2));
    word = '0;
    for (int k = 0; k < 4; k++)
      case (pick)
        TAPS_SMALL: word[16*k +: 16] = 16'(rng.range(-6000, 6000));
        TAPS_LARGE: word[16*k +: 16] = 16'(rng.next());
        default:    word[16*k +: 16] = '0;
      endcase
    return word;
  endfunction

  task automatic drive_sector(sector_record sector);
    if (ctl_half !== sector.half) begin
      while (cycle < last_fall + DRAIN)
        next_cycle();
      ctl_half = sector.half;
      idle(DRAIN);
    end
    tgt_tap     = sector.target;
    target_held = 1'b1;
    idle(LEAD);

    // tgt_tap changes in every cycle but the few around the sector's start
    for (int g = 0; g < sector.sample.size(); g++) begin
      if (g == TARGET_HOLD)
        target_held = 1'b0;
      next_cycle();
      det_gate   = 1'b1;
      det_sample = sector.sample[g];
      det_bit    = sector.decided[g];
      if (g == sector.window_first)
        window_mark = MARK_FIRST;
      if (g == sector.window_last)
        window_mark = MARK_LAST;
    end
    target_held = 1'b0;

    next_cycle();
    last_fall = cycle;
    accumulate(sector);
  endtask

  task automatic read_rows(int rows [$], int max_space, int taps_percent, taps_style_t style);
    foreach (rows[i]) begin
      idle(rng.range(0, max_space));
      request_cycle();
      rb_req  = 1'b1;
      rb_addr = 7'(rows[i]);
      if (rng.chance(taps_percent)) begin
        tw_valid = 1'b1;
        tw_addr  = 6'(rng.next());
        tw_data  = new_taps(style);
      end
    end
    idle(ACK_DELAY + 1);
  endtask

  task automatic write_taps(int contexts [$], int max_space, taps_style_t style);
    foreach (contexts[i]) begin
      idle(rng.range(0, max_space));
      request_cycle();
      tw_valid = 1'b1;
      tw_addr  = 6'(contexts[i]);
      tw_data  = new_taps(style);
    end
    idle(1);
  endtask

  function automatic void shuffle(ref int items [$]);
    int j;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      j        = rng.range(0, i);
      swap     = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
  endfunction

  // Full read-back
  task automatic read_all(int max_space, int extra_rows, int taps_percent, taps_style_t style);
    int rows [$];
    for (int r = 0; r <= GRADIENT_ROW; r++)
      rows.push_back(r);
    repeat (extra_rows)
      rows.push_back(rng.range(GRADIENT_ROW + 1, ROWS - 1));
    shuffle(rows);
    read_rows(rows, max_space, taps_percent, style);
  endtask

  // Clear pass
  task automatic clear_all(taps_style_t style, int keep_context);
    request_cycle();
    for (int r = 0; r <= GRADIENT_ROW; r++) begin
      if (r > 0)
        next_cycle();
      rb_req  = 1'b1;
      rb_addr = 7'(r);
      if (r < CONTEXTS && r != keep_context) begin
        tw_valid = 1'b1;
        tw_addr  = 6'(r);
        tw_data  = new_taps(style);
      end
    end
    idle(ACK_DELAY + 1);
  endtask

  // Reset pulse and first-cycle access
  task automatic reset_pulse(int length, int first_row, int first_context);
    for (int i = 0; i < length; i++) begin
      next_cycle();
      rst_n   = 1'b0;
      rb_req  = rng.chance(50);
      tw_valid = rng.chance(50);
    end
    next_cycle();
    rst_n = 1'b1;
    if (first_row >= 0) begin
      rb_req  = 1'b1;
      rb_addr = 7'(first_row);
    end
    if (first_context >= 0) begin
      tw_valid = 1'b1;
      tw_addr  = 6'(first_context);
      tw_data  = new_taps(TAPS_LARGE);
    end
  endtask

  // ==========================================================================
  // Sector builder
  // ==========================================================================

  function automatic void fill_bits(ref bit stream [], bits_style_t style, int period);
    bit motif [16];
    int length;
    int pick;
    int n;
    int periods [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 16};

    case (style)
      BITS_CONSTANT: begin
        foreach (stream[i])
          stream[i] = 1'b1;
      end
      BITS_PATTERN: begin
        n = 0;
        while (n < stream.size()) begin
          pick = (period > 0) ? period : periods[rng.range(0, 9)];
          foreach (motif[i])
            motif[i] = rng.chance(50);
          length = (period > 0) ? stream.size() : rng.range(16, 96);
          for (int j = 0; j < length && n < stream.size(); j++) begin
            stream[n] = motif[j % pick];
            n++;
          end
        end
      end
      default: begin
        foreach (stream[i])
          stream[i] = rng.chance(50);
      end
    endcase
  endfunction

  function automatic sector_record build_sector(int groups, bit half, bits_style_t bits_style,
                                               noise_style_t noise_style, int period);
    sector_record sector;
    bit           stream [];
    int           target [TAPS];
    int           amplitude;
    longint       value;
    bit [39:0]    word;
    bit [3:0]     decided;

    sector      = new();
    sector.half = half;
    stream      = new[4 * groups];
    fill_bits(stream, bits_style, period);

    // targets
    for (int k = 0; k < TAPS; k++)
      case (noise_style)
        NOISE_TRACK: target[k] = (k == 0) ? rng.range(-200, 200) : rng.range(-50, 50);
        NOISE_FULL:  target[k] = -400;
        default:     target[k] = rng.range(-512, 511);
      endcase
    for (int k = 0; k < TAPS; k++)
      sector.target[10*k +: 10] = 10'(target[k]);

    // samples
    amplitude = rng.chance(50) ? 12 : 150;
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < 4; i++) begin
        case (noise_style)
          NOISE_TRACK: begin
            value = rng.range(-amplitude, amplitude);
            for (int k = 0; k < TAPS; k++)
              if (4 * g + i - k >= 0)
                value = value + longint'(target[k]) * level(stream[4*g+i-k]);
            value = saturate(value, 10);
          end
          NOISE_FULL: value = 511;
          default:    value = rng.range(-512, 511);
        endcase
        word[10*i +: 10] = 10'(value);
        decided[i]       = stream[4*g+i];
      end
      sector.sample.push_back(word);
      sector.decided.push_back(decided);
    end
    return sector;
  endfunction

  // Arguments are drawn one statement at a time, because simulators
  // evaluate a call's arguments in different orders.
  function automatic sector_record styled_sector(int groups, bit half);
    bits_style_t  bits_style;
    noise_style_t noise_style;
    bits_style  = bits_style_t'(rng.range(0, 1));
    noise_style = rng.chance(70) ? NOISE_TRACK : NOISE_RANDOM;
    return build_sector(groups, half, bits_style, noise_style, 0);
  endfunction

  function automatic sector_record random_sector(bit half);
    int groups;
    case (rng.range(0, 3))
      0:       groups = rng.range(1, 12);
      1:       groups = rng.range(200, 400);
      default: groups = rng.range(20, 150);
    endcase
    return styled_sector(groups, half);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_bench(taps_style_t style);
    rst_n       = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    ctl_half    = 1'b0;
    tgt_tap     = '0;
    target_held = 1'b0;
    last_fall   = 0;
    idle(4);
    rst_n = 1'b1;
    clear_all(style, -1);
  endtask

  // Random sectors
  task automatic run_sectors();
    sector_record sector;
    int           space;
    start_bench(TAPS_MIXED);
    for (int i = 0; i < 14; i++) begin
      sector = random_sector((i < 2) ? i[0] : rng.chance(50));
      drive_sector(sector);
      if (i == 13 || rng.chance(70)) begin
        space = rng.range(0, 3);
        read_all(space, rng.range(0, 6), 30, TAPS_MIXED);
      end else
        idle(rng.range(0, 20));
    end
  endtask

  // Read-back and taps write-out at the engine's pace (row r at 16 + 2r
  // cycles after the fall, context c at 17 + c), then the next rise at the
  // minimum gap
  task automatic engine_gap(bit next_half);
    request_cycle();
    ctl_half = next_half;
    for (int step = 0; step <= 2 * GRADIENT_ROW; step++) begin
      if (step > 0)
        next_cycle();
      if (step % 2 == 0) begin
        rb_req  = 1'b1;
        rb_addr = 7'(step / 2);
      end
      if (step >= 1 && step <= CONTEXTS) begin
        tw_valid = 1'b1;
        tw_addr  = 6'(step - 1);
        tw_data  = new_taps(TAPS_SMALL);
      end
    end
    while (cycle < last_fall + SECTOR_GAP - LEAD - 1)
      next_cycle();
  endtask

  // Long sectors at the minimum gap, the sustained window in the second
  task automatic run_workload();
    sector_record sector;
    int           groups;
    start_bench(TAPS_SMALL);
    for (int i = 0; i < 4; i++) begin
      groups = rng.range(2100, 2400);
      sector = styled_sector(groups, i[0]);
      if (i == 1) begin
        sector.window_first = DRAIN;
        sector.window_last  = groups - 1 - DRAIN;
      end
      drive_sector(sector);
      samples_seen = -1;
      engine_gap(~i[0]);
      if (samples_seen != 2 * longint'(groups))
        fail($sformatf("workload: row 64 counts %0d samples, both lanes were driven %0d", samples_seen, 2 * groups));
    end
  endtask

  function automatic void report_workload();
    int  cycles;
    real span;
    if (!window_closed) begin
      fail("workload: no sustained window was closed");
      return;
    end
    cycles = window_edges - 1;
    span   = window_to_ns - window_from_ns;
    if (cycles < SUSTAINED_MIN)
      fail($sformatf("workload: sustained window of %0d cycles, under %0d", cycles, SUSTAINED_MIN));
    if (span < 0.99 * cycles * period_ns || span > 1.01 * cycles * period_ns)
      fail($sformatf("workload: window of %0.3f ns does not hold %0d clock cycles", span, cycles));
    $display("FIGURE sustained_from_ns %0.3f", window_from_ns);
    $display("FIGURE sustained_to_ns %0.3f", window_to_ns);
    $display("FIGURE sustained_cycles %0d", cycles);
    $display("FIGURE cycles %0d", cycle);
  endfunction

  // Repeating contexts and wrap
  task automatic run_contexts();
    sector_record sector;
    int           groups;
    int           periods [10] = '{1, 2, 4, 8, 12, 16, 3, 6, 5, 7};
    start_bench(TAPS_SMALL);
    foreach (periods[i]) begin
      sector = build_sector(rng.range(40, 120), i[0], BITS_PATTERN, NOISE_TRACK, periods[i]);
      drive_sector(sector);
      if (i % 2 == 1)
        read_all(rng.range(0, 2), 2, 20, TAPS_SMALL);
    end
    for (int i = 0; i < 4; i++) begin
      groups = rng.range(100, 250);
      sector = build_sector(groups, rng.chance(50), BITS_PATTERN, NOISE_TRACK, 0);
      drive_sector(sector);
      read_all(1, 2, 20, TAPS_MIXED);
    end
    for (int half = 0; half < 2; half++) begin
      sector = build_sector(1100, half[0], BITS_CONSTANT, NOISE_FULL, 0);
      drive_sector(sector);
      read_all(0, 0, 0, TAPS_ZERO);
    end
  endtask

  // Sectors are driven a few cycles apart, so that the previous sector's
  // bits are still in the pipeline when the next one starts.
  task automatic run_start();
    sector_record sector;
    int           groups;
    start_bench(TAPS_LARGE);
    for (int half = 0; half < 2; half++) begin
      for (int count = 1; count <= 4; count++) begin
        sector = build_sector(count, half[0], BITS_RANDOM, NOISE_RANDOM, 0);
        drive_sector(sector);
        idle(rng.range(0, 3));
      end
      read_all(1, 2, 0, TAPS_ZERO);
      for (int i = 0; i < 6; i++) begin
        groups = rng.range(2, 40);
        sector = build_sector(groups, half[0], BITS_RANDOM, rng.chance(50) ? NOISE_TRACK : NOISE_RANDOM, 0);
        drive_sector(sector);
        idle(rng.range(0, 5));
      end
      read_all(2, 2, 50, TAPS_LARGE);
    end
  endtask

  // Taps writes and whitening
  task automatic run_taps();
    sector_record sector;
    int           contexts [$];
    start_bench(TAPS_ZERO);
    sector = build_sector(300, 1'b0, BITS_RANDOM, NOISE_TRACK, 0);
    drive_sector(sector);
    read_all(0, 0, 0, TAPS_ZERO);

    // alone, every context
    for (int c = 0; c < CONTEXTS; c++)
      contexts.push_back(c);
    shuffle(contexts);
    write_taps(contexts, 2, TAPS_SMALL);
    sector = build_sector(300, 1'b1, BITS_RANDOM, NOISE_TRACK, 0);
    drive_sector(sector);
    read_all(1, 0, 0, TAPS_ZERO);

    // beside every request, then one context written twice in a row
    contexts.delete();
    contexts.push_back(rng.range(0, 63));
    contexts.push_back(contexts[0]);
    write_taps(contexts, 0, TAPS_LARGE);
    sector = build_sector(300, 1'b1, BITS_RANDOM, NOISE_TRACK, 0);
    drive_sector(sector);
    read_all(0, 4, 100, TAPS_MIXED);

    // with the lane clock gates forced open
    test_mode = 1'b1;
    sector = build_sector(300, 1'b0, BITS_PATTERN, NOISE_TRACK, 0);
    drive_sector(sector);
    read_all(1, 4, 50, TAPS_LARGE);
    test_mode = 1'b0;
    sector = build_sector(300, 1'b0, BITS_RANDOM, NOISE_TRACK, 0);
    drive_sector(sector);
    read_all(1, 0, 0, TAPS_ZERO);
  endtask

  // Empty rows and repeated reads
  task automatic run_rows();
    sector_record sector;
    int           rows [$];
    start_bench(TAPS_SMALL);
    for (int half = 0; half < 2; half++) begin
      sector = build_sector(400, half[0], BITS_RANDOM, NOISE_TRACK, 0);
      drive_sector(sector);

      // rows 65 to 127
      rows.delete();
      for (int r = GRADIENT_ROW + 1; r < ROWS; r++)
        rows.push_back(r);
      rows.push_back(96);
      rows.push_back(96);
      shuffle(rows);
      read_rows(rows, 1, 0, TAPS_ZERO);

      // each row twice
      for (int r = 0; r <= GRADIENT_ROW; r++) begin
        rows.delete();
        rows.push_back(r);
        rows.push_back(r);
        read_rows(rows, 7, 0, TAPS_ZERO);
      end
    end
  endtask

  // Resets
  task automatic run_resets();
    sector_record sector;
    int           keep;
    int           rows [$];
    start_bench(TAPS_SMALL);

    // The mid-sector reset lasts 20 cycles, so that the request in the first
    // cycle after it comes 16 cycles or more after the gate fell.
    sector = build_sector(200, 1'b0, BITS_RANDOM, NOISE_TRACK, 0);
    idle(LEAD);
    for (int g = 0; g < 100; g++) begin
      next_cycle();
      det_gate   = 1'b1;
      det_sample = sector.sample[g];
      det_bit    = sector.decided[g];
    end
    last_fall = cycle + 1;
    keep      = rng.range(0, 63);
    reset_pulse(DRAIN + 4, 96, keep);
    idle(ACK_DELAY + 1);
    clear_all(TAPS_SMALL, keep);
    read_all(0, 0, 0, TAPS_ZERO);
    sector = build_sector(300, 1'b1, BITS_RANDOM, NOISE_TRACK, 0);
    drive_sector(sector);
    read_all(1, 2, 0, TAPS_ZERO);

    // mid-read-back
    for (int pulse = 1; pulse <= 3; pulse += 2) begin
      sector = build_sector(200, 1'b1, BITS_RANDOM, NOISE_TRACK, 0);
      drive_sector(sector);
      rows.delete();
      for (int r = 0; r < 30; r++)
        rows.push_back(r);
      request_cycle();
      foreach (rows[i]) begin
        if (i > 0)
          next_cycle();
        rb_req  = 1'b1;
        rb_addr = 7'(rows[i]);
      end
      keep = rng.range(0, 63);
      reset_pulse(pulse, (pulse == 1) ? GRADIENT_ROW : 65, keep);
      idle(ACK_DELAY + 1);
      clear_all(TAPS_SMALL, keep);
      read_all(0, 0, 0, TAPS_ZERO);
      sector = build_sector(300, 1'b1, BITS_RANDOM, NOISE_TRACK, 0);
      drive_sector(sector);
      read_all(1, 2, 0, TAPS_ZERO);
    end
  endtask

  // ==========================================================================
  // L0 carry
  // ==========================================================================

  // A group whose two lane samples are in context 63, and the number of
  // groups in another context before it
  class carry_step;
    int gap;
    int noise [LANES];

    function new(int gap, int first, int second);
      this.gap      = gap;
      this.noise[0] = first;
      this.noise[1] = second;
    endfunction
  endclass

  // Every bit set, targets of 400 and samples of -512 give e = -2048, so
  // context 63 of both lanes climbs by 2^22 a counted sample.
  function automatic sector_record climb_sector(bit half, int counted);
    sector_record sector;
    sector      = new();
    sector.half = half;
    for (int k = 0; k < TAPS; k++)
      sector.target[10*k +: 10] = 10'(400);
    repeat (FIRST_COUNTED / 4 + counted) begin
      sector.sample.push_back({4{10'h200}});
      sector.decided.push_back(4'hF);
    end
    return sector;
  endfunction

  // Zero targets make e equal to the sample. A group is moved out of
  // context 63 by one cleared bit, which lies at k = 2 of its first lane
  // sample and k = 3 of its second, and at no other lane sample of the half.
  function automatic sector_record step_sector(bit half, carry_step steps [$]);
    sector_record sector;
    bit [39:0]    words [];
    bit [3:0]     bits [];
    bit [39:0]    word;
    int           groups;
    int           group;
    int           cleared;

    groups = FIRST_COUNTED / 4;
    foreach (steps[i])
      groups += steps[i].gap + 1;
    words = new[groups];
    bits  = new[groups];
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < 4; i++)
        word[10*i +: 10] = 10'(rng.range(-64, 63));
      words[g] = word;
      bits[g]  = 4'hF;
    end

    group = FIRST_COUNTED / 4;
    foreach (steps[i]) begin
      repeat (steps[i].gap) begin
        cleared           = 4 * group + 2 * int'(half) - 2;
        bits[cleared / 4] = bits[cleared / 4] & ~(4'b0001 << (cleared % 4));
        group++;
      end
      word = words[group];
      for (int l = 0; l < LANES; l++)
        word[10 * (2 * int'(half) + l) +: 10] = 10'(steps[i].noise[l]);
      words[group] = word;
      group++;
    end

    sector        = new();
    sector.half   = half;
    sector.target = '0;
    for (int g = 0; g < groups; g++) begin
      sector.sample.push_back(words[g]);
      sector.decided.push_back(bits[g]);
    end
    return sector;
  endfunction

  typedef int noise_list_t [$];

  // Samples whose squares add up to total, largest first
  function automatic noise_list_t squares(longint total);
    noise_list_t noise;
    longint      root;
    while (total > 0) begin
      root = 512;
      while (root * root > total)
        root--;
      if (root == 512 || rng.chance(50))
        noise.push_back(-int'(root));
      else
        noise.push_back(int'(root));
      total -= root * root;
    end
    return noise;
  endfunction

  // Both lanes climb to 2^32 - 2^22 and then, back to back, to
  // 2^32 - 2^18 + miss. A sample of -512 at the given lane distance brings
  // L0 to 2^32 + miss. Samples of 3, 2 and 1 follow, the first of them
  // after the given number of groups in another context.
  task automatic carry_sector(bit half, int distance, int after, int miss [LANES]);
    noise_list_t approach [LANES];
    carry_step   steps [$];
    carry_step   step;
    int          length;

    drive_sector(climb_sector(half, 1023));
    idle(rng.range(3, 20));

    for (int l = 0; l < LANES; l++)
      approach[l] = squares((longint'(1) <<< 22) - (longint'(1) <<< 18) + longint'(miss[l]));
    length = (approach[0].size() > approach[1].size()) ? approach[0].size() : approach[1].size();
    for (int l = 0; l < LANES; l++)
      while (approach[l].size() < length)
        approach[l].push_front(0);
    for (int i = 0; i < length; i++) begin
      step = new(0, approach[0][i], approach[1][i]);
      steps.push_back(step);
    end

    step = new(distance - 1, -512, -512);
    steps.push_back(step);
    step = new(after, 3, -3);
    steps.push_back(step);
    step = new(0, 2, 2);
    steps.push_back(step);
    step = new(2, -1, 1);
    steps.push_back(step);
    drive_sector(step_sector(half, steps));
    read_all(rng.range(0, 2), 2, 0, TAPS_ZERO);
  endtask

  // Zero targets make e equal to the sample. Lane 0 of context 63 climbs
  // by about 2^18 a counted sample while lane 1 stays at zero, so only one
  // lane's L0 has its top bit set at the read-back. The signs run + + - -
  // over the groups, which keeps lane 0's L4 near zero.
  function automatic sector_record split_sector(bit half, int counted);
    sector_record sector;
    bit [39:0]    word;
    sector        = new();
    sector.half   = half;
    sector.target = '0;
    for (int g = 0; g < FIRST_COUNTED / 4 + counted; g++) begin
      word = '0;
      word[10 * (2 * int'(half)) +: 10] = ((g >> 1) & 1) ? 10'h1FF : 10'h200;
      sector.sample.push_back(word);
      sector.decided.push_back(4'hF);
    end
    return sector;
  endfunction

  // L0 sums at 2^32 - 1, 2^32 and 2^32 + 1 at lane distances 1 to 3
  task automatic run_carry();
    string sums [3] = '{"2^32 - 1", "2^32", "2^32 + 1"};
    start_bench(TAPS_SMALL);
    carry_sector(1'b0, 1, 0, '{0, 1});
    carry_sector(1'b1, 1, 1, '{-1, 0});
    carry_sector(1'b0, 2, 0, '{1, -1});
    carry_sector(1'b1, 2, 2, '{0, 1});
    carry_sector(1'b0, 3, 0, '{-1, 0});
    carry_sector(1'b1, 3, 1, '{1, -1});

    // one lane's L0 between 2^31 and 2^32, the other's zero
    drive_sector(split_sector(1'b0, rng.range(8300, 12000)));
    read_all(rng.range(0, 2), 2, 0, TAPS_ZERO);
    drive_sector(split_sector(1'b1, rng.range(8300, 12000)));
    read_all(rng.range(0, 2), 2, 0, TAPS_ZERO);

    foreach (boundary_seen[s, d])
      if (!boundary_seen[s][d])
        fail($sformatf("carry intent: no L0 sum of %s at lane distance %0d", sums[s], d + 1));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    answers_checked = 0;
    samples_seen    = -1;
    window_mark     = MARK_NONE;
    window_active   = 1'b0;
    window_closed   = 1'b0;
    window_from_due = 1'b0;
    window_to_due   = 1'b0;
    foreach (answer_due[i])
      answer_due[i] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rev=%s", revision))
      revision = "A";
    if (revision != "A" && revision != "B")
      fail($sformatf("unknown revision +rev=%s", revision));
    revision_b = (revision == "B");
    rng      = new(longint'(seed));
    fill_rng = new(longint'(seed) + 1000);
    $display("test %s seed %0d period %.4f ns revision %s", test_name, seed, period_ns, revision);

    fork
      begin
        wait (cycle > WATCHDOG);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "sectors":  run_sectors();
      "contexts": run_contexts();
      "start":    run_start();
      "taps":     run_taps();
      "rows":     run_rows();
      "resets":   run_resets();
      "carry":    run_carry();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    idle(ACK_DELAY + 2);
    foreach (answer_due[i])
      if (answer_due[i])
        fail("read-back answer still outstanding at the end");
    if (test_name == "workload")
      report_workload();
    finish_bench();
  end

endmodule
