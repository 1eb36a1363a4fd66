// ==========================================================================
// npa_solver_tb.sv: unit testbench of the solver
// ==========================================================================

`timescale 1ns / 1ps

module npa_solver_tb;

  localparam int MAX_SETS         = 32;
  localparam int CYCLE_LIMIT      = 6000;
  localparam int RESET_POINTS [3] = '{3, 1234, 2537};

  logic         core_clk;
  logic         rst_n;
  logic         start;
  logic         active_bank;
  logic         busy;
  logic         done;
  logic         snap_enable;
  logic         snap_write;
  logic [5:0]   snap_address;
  logic [255:0] snap_write_data;
  logic [255:0] snap_read_data;
  logic         coef_enable;
  logic         coef_write;
  logic [6:0]   coef_address;
  logic [63:0]  coef_write_data;
  logic [63:0]  coef_read_data;

  initial begin
    core_clk = 1'b0;
    forever #0.4237 core_clk = ~core_clk;
  end

  npa_solver dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .start           (start),
    .active_bank     (active_bank),
    .busy            (busy),
    .done            (done),
    .snap_enable     (snap_enable),
    .snap_write      (snap_write),
    .snap_address    (snap_address),
    .snap_write_data (snap_write_data),
    .snap_read_data  (snap_read_data),
    .coef_enable     (coef_enable),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_read_data  (coef_read_data)
  );

  // --------------------------------------------------------------------------
  // Memories, with the macros' read timing
  // --------------------------------------------------------------------------

  logic [255:0] snapshot [64];
  logic [63:0]  coefficients [128];
  int           snap_reads [64];
  int           snap_writes [64];
  int           coef_reads [128];
  int           coef_writes [128];

  always @(posedge core_clk) begin
    if (snap_enable) begin
      if (snap_write) begin
        snapshot[snap_address] <= snap_write_data;
        snap_writes[snap_address] <= snap_writes[snap_address] + 1;
      end else begin
        snap_read_data <= snapshot[snap_address];
        snap_reads[snap_address] <= snap_reads[snap_address] + 1;
      end
    end
    if (coef_enable) begin
      if (coef_write) begin
        coefficients[coef_address] <= coef_write_data;
        coef_writes[coef_address] <= coef_writes[coef_address] + 1;
      end else begin
        coef_read_data <= coefficients[coef_address];
        coef_reads[coef_address] <= coef_reads[coef_address] + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [7:0]   set_count [1];
  logic [0:0]   banks [MAX_SETS];
  logic [255:0] snap_in [MAX_SETS * 64];
  logic [255:0] snap_out [MAX_SETS * 64];
  logic [63:0]  coef_in [MAX_SETS * 128];
  logic [63:0]  coef_out [MAX_SETS * 128];
  string        vectors;
  int           errors;
  int           protocol_errors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/solver";
    end
    $readmemh({vectors, "/count.hex"}, set_count);
    $readmemh({vectors, "/bank.hex"}, banks);
    $readmemh({vectors, "/snap_in.hex"}, snap_in);
    $readmemh({vectors, "/snap_out.hex"}, snap_out);
    $readmemh({vectors, "/coef_in.hex"}, coef_in);
    $readmemh({vectors, "/coef_out.hex"}, coef_out);
  end

  task automatic load_set(input int index);
    for (int r = 0; r < 64; r++) begin
      snapshot[r]    = snap_in[64 * index + r];
      snap_reads[r]  = 0;
      snap_writes[r] = 0;
    end
    for (int r = 0; r < 128; r++) begin
      coefficients[r] = coef_in[128 * index + r];
      coef_reads[r]   = 0;
      coef_writes[r]  = 0;
    end
    active_bank = banks[index][0];
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic check_set(input int index);
    int previous_errors;
    previous_errors = errors;
    for (int r = 0; r < 64; r++) begin
      if (snapshot[r] !== snap_out[64 * index + r]) begin
        $error("set %0d row %0d: snapshot %h, expected status %h and zero fields",
               index, r, snapshot[r], snap_out[64 * index + r][255:252]);
        errors++;
      end
      if (snap_reads[r] != 1 || snap_writes[r] != 1) begin
        $error("set %0d row %0d: snapshot read %0d and written %0d times",
               index, r, snap_reads[r], snap_writes[r]);
        errors++;
      end
    end
    for (int r = 0; r < 128; r++) begin
      logic inactive;
      inactive = (r[6] != active_bank);
      if (coefficients[r] !== coef_out[128 * index + r]) begin
        $error("set %0d coefficient row %0d (context %0d, bank %0d): %h, expected %h",
               index, r, r % 64, r / 64, coefficients[r], coef_out[128 * index + r]);
        errors++;
      end
      if (coef_writes[r] != (inactive ? 1 : 0)) begin
        $error("set %0d coefficient row %0d written %0d times", index, r, coef_writes[r]);
        errors++;
      end
      if (inactive && coef_reads[r] != 0) begin
        $error("set %0d coefficient row %0d of the inactive bank was read", index, r);
        errors++;
      end
    end
    if (errors == previous_errors) begin
      $display("set %0d: 64 contexts match", index);
    end
  endtask

  // Memory ports stay quiet outside a solve and busy covers it exactly
  logic busy_previous;
  logic done_previous;
  logic protocol_error;

  always_comb begin
    protocol_error = 1'b0;
    if (!busy && (snap_enable || coef_enable)) begin
      $error("memory enable while the solver is not busy");
      protocol_error = 1'b1;
    end
    if (done && !busy) begin
      $error("done without busy");
      protocol_error = 1'b1;
    end
    if (done && done_previous) begin
      $error("done longer than one cycle");
      protocol_error = 1'b1;
    end
    if (done && (snap_enable || coef_enable)) begin
      $error("memory enable in the done cycle");
      protocol_error = 1'b1;
    end
    if (busy_previous && !busy && !done_previous) begin
      $error("busy fell without done");
      protocol_error = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      busy_previous   <= 1'b0;
      done_previous   <= 1'b0;
    end else begin
      busy_previous   <= busy;
      done_previous   <= done;
      protocol_errors <= protocol_errors + int'(protocol_error);
    end
  end

  task automatic check_quiet(input string when);
    if ({busy, done, snap_enable, coef_enable} !== 4'b0000) begin
      $error("control outputs %b %s", {busy, done, snap_enable, coef_enable}, when);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tap conversion
  // --------------------------------------------------------------------------

  logic        negative;
  logic [16:0] magnitude;
  logic        guard;
  logic [15:0] tap;
  logic        saturated;
  string       revision;

  // Revision A's conversion has no guard input, so the ports connect by
  // name and the guard bit is left over there.
  npa_solver_tap u_tap (.*);

  // Q3.20 values from the fixed cases, those of the selected revision only
  task automatic tap_cases(input string path);
    int          file;
    string       line;
    longint      value;
    longint      size;
    int          rounding;
    logic [15:0] expected_tap;
    int          expected_saturated;
    int          count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      errors++;
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%d %d %h %d", value, rounding, expected_tap, expected_saturated));
      if (rounding != int'(revision == "B"))
        continue;
      size      = (value < 0) ? -value : value;
      negative  = (value < 0);
      magnitude = size[22:6];
      guard     = size[5];
      #1;
      count++;
      if (tap !== expected_tap || saturated !== expected_saturated[0]) begin
        $error("revision %s, tap of %0d: %h, saturated %b, expected %h, %0d", revision, value, tap,
               saturated, expected_tap, expected_saturated);
        errors++;
      end
    end
    $fclose(file);
    if (count == 0) begin
      $error("no tap case of revision %s in %s", revision, path);
      errors++;
    end else begin
      $display("tap conversion: %0d cases of revision %s checked", count, revision);
    end
  endtask

  // --------------------------------------------------------------------------
  // Solves
  // --------------------------------------------------------------------------

  // Stimulus changes on the falling edge and outputs are sampled there too
  task automatic run_solve(input int index, output int cycles);
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
    cycles = 1;
    @(negedge core_clk);
    if (!busy) begin
      $error("busy not high in the cycle after start");
      errors++;
    end
    while (!done && cycles < CYCLE_LIMIT + 10) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!done) begin
      $error("set %0d: no done within %0d cycles", index, CYCLE_LIMIT);
      errors++;
    end
    @(negedge core_clk);
    if (busy) begin
      $error("busy still high after done");
      errors++;
    end
  endtask

  initial begin
    int    cycles;
    int    sets;
    string cases;

    rst_n           = 1'b0;
    start           = 1'b0;
    active_bank     = 1'b0;
    errors          = 0;
    protocol_errors = 0;
    if (!$value$plusargs("rev=%s", revision))
      revision = "A";
    if (revision != "A" && revision != "B") begin
      $error("unknown revision +rev=%s", revision);
      errors++;
    end
    if (!$value$plusargs("tap_cases=%s", cases))
      cases = "tests/cases/tap_conversion.txt";
    tap_cases(cases);

    repeat (4) @(negedge core_clk);
    check_quiet("in reset");
    rst_n = 1'b1;
    @(negedge core_clk);
    check_quiet("after reset");
    sets = int'(set_count[0]);

    // Each solve after the first starts in the cycle after the last one's done
    for (int index = 0; index < sets; index++) begin
      load_set(index);
      run_solve(index, cycles);
      $display("set %0d: solve took %0d cycles from start to done", index, cycles);
      if (cycles > CYCLE_LIMIT) begin
        $error("set %0d: %0d cycles is over the limit of %0d", index, cycles, CYCLE_LIMIT);
        errors++;
      end
      check_set(index);
    end

    // Resets during the first load, the solve and the final flush, each
    // followed by a start in the first cycle after the reset
    foreach (RESET_POINTS[i]) begin
      load_set(1);
      start = 1'b1;
      @(negedge core_clk);
      start = 1'b0;
      repeat (RESET_POINTS[i]) @(negedge core_clk);
      rst_n = 1'b0;
      repeat (2) @(negedge core_clk);
      check_quiet("in a reset during a solve");
      load_set(1);
      rst_n = 1'b1;
      run_solve(1, cycles);
      $display("set 1 after a reset %0d cycles into a solve: %0d cycles", RESET_POINTS[i], cycles);
      check_set(1);
    end

    errors += protocol_errors;
    if (errors == 0) begin
      $display("PASS: %0d solves checked", sets + 3);
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
