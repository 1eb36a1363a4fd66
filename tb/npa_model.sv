// ==========================================================================
// npa_model.sv: bit-exact reference model of the engine
// ==========================================================================

package npa_model;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int          CONTEXTS      = 64;
  localparam int          LANES         = 4;
  localparam int          FIELDS        = 6;
  localparam int          TAPS          = 5;
  localparam int          FIRST_COUNTED = 8;
  localparam bit [31:0]   ID_VALUE      = 32'h0000_4E50;
  localparam bit [1:0]    RESP_OKAY     = 2'b00;
  localparam bit [1:0]    RESP_SLVERR   = 2'b10;

  typedef enum int {SOLVE_IDLE, SOLVE_RUNNING, SOLVE_DUE} solve_state_t;

  typedef struct {
    bit [5:0]  addr;
    bit [63:0] data;
    bit        clear;
  } coef_row_t;

  typedef struct {
    bit [49:0] target;
    bit        optional;
  } tap_event_t;

  // ------------------------------------------------------------------------
  // Revision
  // ------------------------------------------------------------------------

  // A bench takes revision B's expectations with +rev=B. Revision A is the
  // default, so that revision A's runs need no plusarg.
  function automatic bit revision_b_selected();
    string revision;
    if (!$value$plusargs("rev=%s", revision))
      return 1'b0;
    if (revision != "A" && revision != "B")
      $fatal(1, "unknown revision +rev=%s, expected A or B", revision);
    return revision == "B";
  endfunction

  // ------------------------------------------------------------------------
  // Integer helpers
  // ------------------------------------------------------------------------

  function automatic longint trunc_shift(longint x, int s);
    if (x < 0)
      return -((-x) >>> s);
    return x >>> s;
  endfunction

  function automatic longint wrap(longint x, int width);
    longint mask;
    longint value;
    mask  = (longint'(1) <<< width) - 1;
    value = x & mask;
    if (value[width-1])
      value = value - (longint'(1) <<< width);
    return value;
  endfunction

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

  function automatic longint magnitude(longint x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int bit_length(longint x);
    int n;
    n = 0;
    while (x != 0) begin
      x = x >>> 1;
      n++;
    end
    return n;
  endfunction

  // ------------------------------------------------------------------------
  // Solver arithmetic
  // ------------------------------------------------------------------------

  function automatic void reciprocal(input longint energy, output longint x, output int shift);
    longint e;
    longint t;
    longint j;
    shift = 0;
    e     = energy;
    while (e < (longint'(1) <<< 22)) begin
      e = e <<< 1;
      shift++;
    end
    j = (e >>> 16) & 63;
    x = ((longint'(1) <<< 16) / (129 + 2 * j)) <<< 14;
    for (int step = 0; step < 2; step++) begin
      t = (longint'(1) <<< 24) - trunc_shift(e * x, 22);
      x = trunc_shift(x * t, 23);
      if (x > (longint'(1) <<< 23) - 1)
        x = (longint'(1) <<< 23) - 1;
    end
  endfunction

  // Q3.20 tap to Q1.14, rounded as in revision B when round_taps is set
  function automatic void convert_tap(input longint p, input bit round_taps,
                                      output bit [15:0] tap, output bit saturated);
    longint q;
    bit     negative;
    negative  = (p < 0);
    q         = magnitude(p) >>> 6;
    if (round_taps)
      q = q + ((magnitude(p) >>> 5) & 1);
    saturated = 1'b0;
    if (!negative && q > 32767) begin
      q         = 32767;
      saturated = 1'b1;
    end
    if (negative && q > 32768) begin
      q         = 32768;
      saturated = 1'b1;
    end
    tap = negative ? 16'(-q) : 16'(q);
  endfunction

  // One context: lags L0..L4 as 42-bit values, previous row from the active bank
  function automatic void solve_context(input longint lag [5], input bit [63:0] previous,
                                        input bit round_taps,
                                        output bit [3:0] status, output bit [63:0] taps);
    longint r [5];
    longint p [5];
    longint p_next [5];
    longint largest;
    longint energy;
    longint num;
    longint k;
    longint x;
    int     shift;
    int     norm;
    bit [15:0] tap;
    bit        saturated;

    status = 4'b0000;
    taps   = previous;

    if (lag[0] <= 0) begin
      status = 4'b0001;
      return;
    end

    largest = 0;
    for (int i = 0; i < 5; i++)
      if (magnitude(lag[i]) > largest)
        largest = magnitude(lag[i]);
    norm = bit_length(largest) - 22;
    if (norm < 0)
      norm = 0;
    for (int i = 0; i < 5; i++)
      r[i] = trunc_shift(lag[i], norm);
    if (r[0] == 0) begin
      status = 4'b0001;
      return;
    end

    for (int i = 0; i < 5; i++)
      p[i] = 0;
    energy = r[0];

    for (int m = 1; m <= 4; m++) begin
      num = r[m];
      for (int i = 1; i < m; i++)
        num = num - trunc_shift(p[i] * r[m-i], 20);
      if (magnitude(num) >= energy) begin
        status = 4'b0100;
        return;
      end

      reciprocal(energy, x, shift);
      k = trunc_shift(num * x, 23 - shift);
      if (k > (longint'(1) <<< 22) - 1)
        k = (longint'(1) <<< 22) - 1;
      if (k < -((longint'(1) <<< 22) - 1))
        k = -((longint'(1) <<< 22) - 1);

      p_next = p;
      for (int i = 1; i < m; i++)
        p_next[i] = p[i] - trunc_shift(k * p[m-i], 22);
      p_next[m] = trunc_shift(k, 2);
      p = p_next;

      energy = energy - trunc_shift(k * num, 22);
      if (energy <= 0) begin
        status = 4'b0010;
        return;
      end
    end

    for (int i = 1; i <= 4; i++) begin
      convert_tap(p[i], round_taps, tap, saturated);
      taps[16*(i-1) +: 16] = tap;
      if (saturated)
        status[3] = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sector record
  // ------------------------------------------------------------------------

  class npa_sector;
    bit [39:0]        sample [$];
    bit [3:0]         decided [$];
    logic signed [9:0] target [5];
    longint unsigned  rise_cycle;
    longint unsigned  fall_cycle;
    bit               accepted;

    function int groups();
      return sample.size();
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Channel: four lanes and one engine
  // ------------------------------------------------------------------------

  class npa_channel;
    bit revision_b;

    // lanes
    bit [31:0] row [LANES][CONTEXTS][FIELDS];
    bit [31:0] gradient [LANES][TAPS];
    bit [31:0] lane_count [LANES];
    bit [63:0] lane_taps [CONTEXTS];

    // engine
    longint       snapshot [CONTEXTS][FIELDS];
    bit [3:0]     snapshot_status [CONTEXTS];
    bit [63:0]    coef [2*CONTEXTS];
    bit           active_bank;
    solve_state_t solve_state;
    int           merged;

    // registers
    bit               lms_enable;
    bit [4:0]         lms_step;
    bit [7:0]         sectors_minus_one;
    bit [15:0]        overruns;
    bit [15:0]        skipped;
    bit [15:0]        solves;
    bit [31:0]        samples;
    logic signed [9:0] target [5];

    // events for the common registers
    bit solve_done_event;
    bit overrun_event;

    // expected port traffic
    coef_row_t  coef_expected [$];
    tap_event_t tap_expected [$];

    // results of the last solve, for the bench's intent checks
    bit [3:0]  last_status [CONTEXTS];
    int        solves_ended;

    // a merge started a solve while the previous one's swap was still due
    bit        unspecified;

    longint    pending_total [CONTEXTS][FIELDS];

    function new(bit revision_b = 1'b0);
      this.revision_b = revision_b;
      core_reset();
    endfunction

    // ----------------------------------------------------------------------
    // Core reset and clear pass
    // ----------------------------------------------------------------------

    function void core_reset();
      foreach (row[l, c, f])
        row[l][c][f] = '0;
      foreach (gradient[l, k])
        gradient[l][k] = '0;
      foreach (lane_count[l])
        lane_count[l] = '0;
      foreach (lane_taps[c])
        lane_taps[c] = '0;
      foreach (snapshot[c, f])
        snapshot[c][f] = 0;
      foreach (snapshot_status[c])
        snapshot_status[c] = '0;
      foreach (last_status[c])
        last_status[c] = '0;
      foreach (coef[a])
        coef[a] = '0;
      active_bank       = 1'b0;
      solve_state       = SOLVE_IDLE;
      merged            = 0;
      lms_enable        = 1'b0;
      lms_step          = '0;
      sectors_minus_one = '0;
      overruns          = '0;
      skipped           = '0;
      solves            = '0;
      samples           = '0;
      foreach (target[k])
        target[k] = '0;
      solve_done_event  = 1'b0;
      overrun_event     = 1'b0;
      solves_ended      = 0;
      unspecified       = 1'b0;
      coef_expected.delete();
      tap_expected.delete();
    endfunction

    // Port traffic of the clear pass that follows a core reset
    function void expect_clear_pass();
      coef_row_t row_item;
      tap_event_t tap_item;
      for (int c = 0; c < CONTEXTS; c++) begin
        row_item.addr  = 6'(c);
        row_item.data  = '0;
        row_item.clear = 1'b1;
        coef_expected.push_back(row_item);
      end
      tap_item.target   = '0;
      tap_item.optional = 1'b0;
      tap_expected.push_back(tap_item);
    endfunction

    function bit [49:0] target_word();
      bit [49:0] word;
      for (int k = 0; k < TAPS; k++)
        word[10*k +: 10] = target[k];
      return word;
    endfunction

    function void expect_tap_event(bit [49:0] old_word);
      tap_event_t item;
      item.target   = target_word();
      item.optional = (item.target == old_word);
      tap_expected.push_back(item);
    endfunction

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    function void accumulate(npa_sector sector);
      int         total;
      longint     e [];
      bit         b [];
      longint     level;
      longint     y;
      longint     whitened;
      longint     product;
      longint     sum;
      int         lane;
      int         context_index;
      bit [63:0]  taps;
      longint     carry_check;

      total = 4 * sector.groups();
      e     = new[total];
      b     = new[total];

      for (int n = 0; n < total; n++) begin
        y    = longint'($signed(sector.sample[n/4][10*(n%4) +: 10]));
        b[n] = sector.decided[n/4][n%4];
        e[n] = 0;
        if (n >= 4) begin
          sum = y;
          for (int k = 0; k < TAPS; k++) begin
            level = b[n-k] ? 1 : -1;
            sum   = sum - longint'(sector.target[k]) * level;
          end
          e[n] = saturate(sum, 12);
        end
      end

      for (int n = 0; n < total; n++) begin
        lane = n % 4;
        lane_count[lane] = lane_count[lane] + 1;
        if (n < FIRST_COUNTED)
          continue;

        context_index = 0;
        for (int k = 0; k < 6; k++)
          context_index = context_index | (int'(b[n-k]) << k);

        // whitening with the taps of the lane's own context
        taps = lane_taps[context_index];
        sum  = 0;
        for (int k = 1; k <= 4; k++)
          sum = sum + longint'($signed(taps[16*(k-1) +: 16])) * e[n-k];
        whitened = saturate(e[n] - (sum >>> 14), 16);

        for (int k = 0; k < TAPS; k++) begin
          level   = b[n-k] ? 1 : -1;
          product = whitened * level;
          gradient[lane][k] = gradient[lane][k] + 32'(product);
        end

        // change 1 drops the whole row update when L0 would carry out
        if (revision_b) begin
          carry_check = longint'(row[lane][context_index][0]) + e[n] * e[n];
          if (carry_check >= (longint'(1) <<< 32))
            continue;
        end

        for (int k = 0; k < 5; k++)
          row[lane][context_index][k] = row[lane][context_index][k] + 32'(e[n] * e[n-k]);
        row[lane][context_index][5] = row[lane][context_index][5] + 32'(e[n]);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Engine
    // ----------------------------------------------------------------------

    function bit [63:0] active_row(int c);
      return coef[CONTEXTS * int'(active_bank) + c];
    endfunction

    function void swap_banks();
      coef_row_t item;
      active_bank = ~active_bank;
      for (int c = 0; c < CONTEXTS; c++) begin
        lane_taps[c] = active_row(c);
        item.addr    = 6'(c);
        item.data    = active_row(c);
        item.clear   = 1'b0;
        coef_expected.push_back(item);
      end
      solve_state = SOLVE_IDLE;
    endfunction

    function void start_solve();
      longint    lag [5];
      bit [3:0]  status;
      bit [63:0] taps;
      int        inactive;
      inactive = active_bank ? 0 : CONTEXTS;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < 5; k++)
          lag[k] = snapshot[c][k];
        solve_context(lag, active_row(c), revision_b, status, taps);
        coef[inactive + c] = taps;
        last_status[c]     = status;
        snapshot_status[c] = status;
        for (int f = 0; f < FIELDS; f++)
          snapshot[c][f] = 0;
      end
      solve_state = SOLVE_RUNNING;
    endfunction

    function void end_solve();
      if (solve_state != SOLVE_RUNNING)
        return;
      solve_state      = SOLVE_DUE;
      solve_done_event = 1'b1;
      solves_ended++;
      if (solves != 16'hFFFF)
        solves = solves + 1;
    endfunction

    function void reject_sector();
      if (overruns != 16'hFFFF)
        overruns = overruns + 1;
      overrun_event = 1'b1;
    endfunction

    // First half of an accepted sector's fall: lanes, swap, read-back and
    // row 64. writeout_seen tells whether a write-out followed this fall,
    // which settles a solve that was running. Returns 0 when the merge
    // decision is still open because a solve was running.
    function bit begin_fall(npa_sector sector, bit writeout_seen);
      longint    grad_sum [TAPS];
      bit [31:0] count_sum;
      bit [49:0] old_word;
      longint    updated;

      accumulate(sector);

      if (solve_state == SOLVE_RUNNING && writeout_seen)
        end_solve();
      if (solve_state == SOLVE_DUE)
        swap_banks();

      // rows 0 to 63
      for (int c = 0; c < CONTEXTS; c++)
        for (int f = 0; f < FIELDS; f++) begin
          pending_total[c][f] = 0;
          for (int l = 0; l < LANES; l++) begin
            // Revision B's change 1 keeps L0 an unsigned 32-bit sum
            if (revision_b && f == 0)
              pending_total[c][f] = pending_total[c][f] + longint'(row[l][c][f]);
            else
              pending_total[c][f] = pending_total[c][f] + longint'($signed(row[l][c][f]));
            row[l][c][f] = '0;
          end
        end

      // row 64
      count_sum = '0;
      for (int k = 0; k < TAPS; k++)
        grad_sum[k] = 0;
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < TAPS; k++) begin
          grad_sum[k] = grad_sum[k] + longint'($signed(gradient[l][k]));
          gradient[l][k] = '0;
        end
        count_sum     = count_sum + lane_count[l];
        lane_count[l] = '0;
      end
      samples = samples + count_sum;

      if (lms_enable) begin
        old_word = target_word();
        for (int k = 1; k < TAPS; k++) begin
          updated   = longint'(target[k]) + (grad_sum[k] >>> lms_step);
          target[k] = 10'(saturate(updated, 10));
        end
        expect_tap_event(old_word);
      end

      return solve_state != SOLVE_RUNNING;
    endfunction

    // Second half: merge, or skip while the solver holds the snapshot. A
    // merge with the solve still marked running means that it ended after
    // the fall, so its swap waits for the next fall.
    function void finish_fall(bit skip);
      if (skip) begin
        if (skipped != 16'hFFFF)
          skipped = skipped + 1;
        return;
      end
      if (solve_state == SOLVE_RUNNING)
        end_solve();
      for (int c = 0; c < CONTEXTS; c++)
        for (int f = 0; f < FIELDS; f++)
          if (revision_b && f == 0)
            snapshot[c][f] = (snapshot[c][f] + pending_total[c][f]) & ((longint'(1) <<< 42) - 1);
          else
            snapshot[c][f] = wrap(snapshot[c][f] + pending_total[c][f], 42);
      merged++;
      if (merged == int'(sectors_minus_one) + 1) begin
        merged = 0;
        if (solve_state == SOLVE_DUE)
          unspecified = 1'b1;
        start_solve();
      end
    endfunction

    // Fall with the merge decided by the model alone
    function void accepted_fall(npa_sector sector, bit writeout_seen);
      finish_fall(!begin_fall(sector, writeout_seen));
    endfunction

    // ----------------------------------------------------------------------
    // Registers and windows
    // ----------------------------------------------------------------------

    // Bit 0 (ready) depends on timing, so the bench sets or masks it
    function bit [31:0] status_word();
      bit [31:0] word;
      word        = '0;
      word[1]     = (solve_state == SOLVE_RUNNING);
      word[2]     = (solve_state == SOLVE_DUE);
      word[3]     = active_bank;
      word[23:16] = 8'(merged);
      return word;
    endfunction

    function bit [255:0] snapshot_row(int c);
      bit [255:0] word;
      for (int f = 0; f < FIELDS; f++)
        word[42*f +: 42] = 42'(snapshot[c][f]);
      word[255:252] = snapshot_status[c];
      return word;
    endfunction

    function bit read(bit [13:0] offset, output bit [31:0] data);
      int         w;
      bit [255:0] wide;
      data = '0;
      if (offset >= 14'h0800 && offset <= 14'h0BFF) begin
        w    = int'(offset - 14'h0800) >> 2;
        data = (w % 2 == 0) ? coef[w/2][31:0] : coef[w/2][63:32];
        return 1'b1;
      end
      if (offset >= 14'h1000 && offset <= 14'h17FF) begin
        w    = int'(offset - 14'h1000) >> 2;
        wide = snapshot_row(w / 8);
        data = wide[32*(w%8) +: 32];
        return 1'b1;
      end
      case (offset)
        14'h0000: data = {19'b0, lms_step, 7'b0, lms_enable};
        14'h0004: data = {24'b0, sectors_minus_one};
        14'h0008: data = status_word();
        14'h000C: data = {16'b0, overruns};
        14'h0010: data = {16'b0, skipped};
        14'h0014: data = {16'b0, solves};
        14'h0018: data = '0;   // the bench checks a solve's length by range
        14'h001C: data = samples;
        14'h0020,
        14'h0024,
        14'h0028,
        14'h002C,
        14'h0030: data = 32'($signed(target[(offset - 14'h0020) >> 2]));
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    function bit write(bit [13:0] offset, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] image;
      bit [31:0] merged_word;
      bit [49:0] old_word;
      int        k;

      if (offset >= 14'h0800 && offset <= 14'h0BFF)
        return 1'b1;
      if (offset >= 14'h1000 && offset <= 14'h17FF)
        return 1'b1;

      case (offset)
        14'h0000: image = {19'b0, lms_step, 7'b0, lms_enable};
        14'h0004: image = {24'b0, sectors_minus_one};
        14'h0020,
        14'h0024,
        14'h0028,
        14'h002C,
        14'h0030: image = 32'($signed(target[(offset - 14'h0020) >> 2]));
        default:  image = '0;
      endcase
      for (int i = 0; i < 4; i++)
        merged_word[8*i +: 8] = strobe[i] ? data[8*i +: 8] : image[8*i +: 8];

      case (offset)
        14'h0000: begin
          lms_enable = merged_word[0];
          lms_step   = merged_word[12:8];
        end
        14'h0004: sectors_minus_one = merged_word[7:0];
        14'h0008: ;
        14'h000C: overruns = '0;
        14'h0010: skipped  = '0;
        14'h0014: solves   = '0;
        14'h0018: ;
        14'h001C: samples  = '0;
        14'h0020,
        14'h0024,
        14'h0028,
        14'h002C,
        14'h0030: begin
          k         = int'(offset - 14'h0020) >> 2;
          old_word    = target_word();
          target[k] = merged_word[9:0];
          expect_tap_event(old_word);
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Whole engine: both channels and the common registers
  // ------------------------------------------------------------------------

  class npa_engine;
    npa_channel channel [2];
    bit [3:0]   irq_status;
    bit [3:0]   irq_enable;

    function new(bit revision_b = 1'b0);
      channel[0] = new(revision_b);
      channel[1] = new(revision_b);
      irq_status = '0;
      irq_enable = '0;
    endfunction

    function void collect_events();
      for (int ch = 0; ch < 2; ch++) begin
        if (channel[ch].solve_done_event)
          irq_status[ch] = 1'b1;
        if (channel[ch].overrun_event)
          irq_status[2 + ch] = 1'b1;
        channel[ch].solve_done_event = 1'b0;
        channel[ch].overrun_event    = 1'b0;
      end
    endfunction

    function void core_reset();
      channel[0].core_reset();
      channel[1].core_reset();
      irq_status = '0;
      irq_enable = '0;
    endfunction

    function bit irq_level();
      return |(irq_status & irq_enable);
    endfunction

    function void accepted_fall(int ch, npa_sector sector, bit writeout_seen);
      channel[ch].accepted_fall(sector, writeout_seen);
      collect_events();
    endfunction

    function bit begin_fall(int ch, npa_sector sector, bit writeout_seen);
      bit known;
      known = channel[ch].begin_fall(sector, writeout_seen);
      collect_events();
      return known;
    endfunction

    function void finish_fall(int ch, bit skip);
      channel[ch].finish_fall(skip);
      collect_events();
    endfunction

    function void reject_sector(int ch);
      channel[ch].reject_sector();
      collect_events();
    endfunction

    function void end_solve(int ch);
      channel[ch].end_solve();
      collect_events();
    endfunction

    function bit [1:0] read(bit [15:0] addr, output bit [31:0] data);
      int ch;
      data = '0;
      case (addr[15:14])
        2'd0: begin
          case (addr)
            16'h0000: data = ID_VALUE;
            16'h0004: data = {28'b0, irq_status};
            16'h0008: data = {28'b0, irq_enable};
            default:  return RESP_SLVERR;
          endcase
          return RESP_OKAY;
        end
        2'd1,
        2'd2: begin
          ch = int'(addr[15:14]) - 1;
          if (channel[ch].read(addr[13:0], data))
            return RESP_OKAY;
          data = '0;
          return RESP_SLVERR;
        end
        default: return RESP_SLVERR;
      endcase
    endfunction

    function bit [1:0] write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe);
      int ch;
      case (addr[15:14])
        2'd0: begin
          case (addr)
            16'h0000: ;
            16'h0004: if (strobe[0]) irq_status = irq_status & ~data[3:0];
            16'h0008: if (strobe[0]) irq_enable = data[3:0];
            default:  return RESP_SLVERR;
          endcase
          return RESP_OKAY;
        end
        2'd1,
        2'd2: begin
          ch = int'(addr[15:14]) - 1;
          return channel[ch].write(addr[13:0], data, strobe) ? RESP_OKAY : RESP_SLVERR;
        end
        default: return RESP_SLVERR;
      endcase
    endfunction
  endclass

endpackage
