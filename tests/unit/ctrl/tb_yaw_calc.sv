// yaw_calc against the frame-value formulas of the specification
`timescale 1ns/1ps

module tb_yaw_calc;

  localparam int     LATENCY_MAX = 24;
  localparam int     RANDOM_RUNS = 4000;
  localparam longint ONE         = 64'd1 << 24;

  // Ends of X0 and YB(k) at which every X and Y of a frame still fits 40
  // bits (a row spans 1,023 pixels of X and up to 271 rows of Y).
  localparam longint X0_HIGH = (64'sd1 <<< 39) - 1 - 1040 * ONE;
  localparam longint X0_LOW  = -(64'sd1 <<< 39) + 16 * ONE;
  localparam longint YB_HIGH = (64'sd1 <<< 39) - 1 - 272 * ONE;
  localparam longint YB_LOW  = -(64'sd1 <<< 39) + 16 * ONE;

  localparam longint YAW_LIMIT = 16777;
  localparam longint SIN_LIMIT = 167772;
  localparam longint COS_LOW   = 16776376;
  localparam longint COS_HIGH  = 16777216;

  logic clk = 0, rst = 1, start = 0;
  logic signed [15:0] yaw = '0;
  logic signed [31:0] cos_t = '0, sin_t = '0;
  logic signed [39:0] x0 = '0, ybase = '0;
  logic busy, done;
  logic signed [31:0] cos_k, sin_k;
  logic signed [39:0] x0_k, yb_k;

  always #10 clk = !clk;

  yaw_calc dut (.*);

  int    errors, runs, restarts, latency_max, latency_min = 1000;
  string broken;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR: %s", $time, what);
  endfunction

  // Frame values
  typedef struct {
    longint yaw, cos_t, sin_t, x0, ybase;
  } inputs_t;

  typedef struct {
    longint cos_k, sin_k, x0_k, yb_k;
  } values_t;

  function automatic values_t frame_values(inputs_t in);
    values_t out;
    longint dc, ds;
    dc = (in.yaw * in.cos_t) >>> 24;
    ds = (in.yaw * in.sin_t) >>> 24;
    if (broken == "round") begin
      dc = (in.yaw * in.cos_t + (ONE >> 1)) >>> 24;
      ds = (in.yaw * in.sin_t + (ONE >> 1)) >>> 24;
    end
    out.cos_k = in.cos_t - ds;
    out.sin_k = in.sin_t + dc;
    out.x0_k  = in.x0 + 512 * ds + 128 * dc;
    out.yb_k  = in.ybase - 512 * dc + 128 * ds;
    return out;
  endfunction

  function automatic longint uniform(longint low, longint high);
    longint unsigned draw;
    draw = {$urandom, $urandom};
    return low + longint'(draw % longint'(high - low + 1));
  endfunction

  function automatic inputs_t random_inputs();
    inputs_t in;
    in.yaw = $urandom_range(9) == 0 ? ($urandom_range(1) ? YAW_LIMIT : -YAW_LIMIT) : uniform(-YAW_LIMIT, YAW_LIMIT);
    in.cos_t = uniform(COS_LOW, COS_HIGH);
    in.sin_t = uniform(-SIN_LIMIT, SIN_LIMIT);
    // half of the runs near the usual origin (X0 of 6.8 to 13.3 pixels,
    // Y0 + k*PITCH with 256-row frames), half anywhere in the 40-bit range
    if ($urandom_range(1)) begin
      in.x0 = uniform(ONE * 68 / 10, ONE * 133 / 10);
      in.ybase = uniform(0, 32 * ONE) + uniform(0, 69) * 256 * ONE;
    end else begin
      in.x0 = uniform(X0_LOW, X0_HIGH);
      in.ybase = uniform(YB_LOW, YB_HIGH);
    end
    return in;
  endfunction

  task automatic drive(inputs_t in);
    yaw = in.yaw[15:0];
    cos_t = in.cos_t[31:0];
    sin_t = in.sin_t[31:0];
    x0 = in.x0[39:0];
    ybase = in.ybase[39:0];
  endtask

  // unrelated values on the inputs while start is low
  task automatic scramble();
    drive(random_inputs());
  endtask

  // one start pulse with these inputs, then unrelated ones
  task automatic pulse_start(inputs_t in);
    drive(in);
    start = 1;
    @(negedge clk);
    start = 0;
    scramble();
  endtask

  task automatic compare(inputs_t in, string what);
    values_t want;
    want = frame_values(in);
    if (longint'(cos_k) != want.cos_k || longint'(sin_k) != want.sin_k || longint'(x0_k) != want.x0_k
        || longint'(yb_k) != want.yb_k)
      fail($sformatf("%s: YAW %0d COS %0d SIN %0d X0 %0d YB %0d gave COS_k %0d SIN_k %0d X0_k %0d YB_k %0d, expected %0d %0d %0d %0d",
                     what, in.yaw, in.cos_t, in.sin_t, in.x0, in.ybase, cos_k, sin_k, x0_k, yb_k,
                     want.cos_k, want.sin_k, want.x0_k, want.yb_k));
  endtask

  // Start at the next falling edge. A restart_after above 0 starts again
  // with second after that many cycles. Inputs and start change at falling edges,
  // outputs are looked at there too.
  task automatic run(inputs_t first, inputs_t second, int hold, int restart_after);
    int cycles;
    inputs_t in;
    values_t want;
    logic signed [31:0] held_cos, held_sin;
    logic signed [39:0] held_x0, held_yb;

    in = first;
    @(negedge clk);
    pulse_start(in);
    cycles = 1;
    while (!done && cycles <= LATENCY_MAX + 8) begin
      if (!busy) fail($sformatf("busy low %0d cycles after start, before done", cycles));
      if (restart_after != 0 && cycles == restart_after) begin
        in = second;
        pulse_start(in);
        cycles = 1;
        restarts++;
        restart_after = 0;
      end else begin
        @(negedge clk);
        cycles++;
      end
    end
    if (restart_after != 0) fail($sformatf("done after %0d cycles, before the restart at %0d", cycles, restart_after));
    if (!done) begin
      fail($sformatf("no done within %0d cycles of start", LATENCY_MAX + 8));
      return;
    end
    if (cycles > (broken == "latency" ? 2 : LATENCY_MAX))
      fail($sformatf("done %0d cycles after start, the limit is %0d", cycles, broken == "latency" ? 2 : LATENCY_MAX));
    if (cycles > latency_max) latency_max = cycles;
    if (cycles < latency_min) latency_min = cycles;
    compare(in, "at done");
    runs++;

    // held until the next start, with the inputs moving
    held_cos = cos_k;
    held_sin = sin_k;
    held_x0 = x0_k;
    held_yb = yb_k;
    for (int i = 0; i < hold; i++) begin
      @(negedge clk);
      scramble();
      if (done) fail("done longer than one cycle or without a start");
      if (busy) fail("busy without a start");
      if (cos_k != held_cos || sin_k != held_sin || x0_k != held_x0 || yb_k != held_yb)
        fail($sformatf("values changed %0d cycles after done without a start", i + 1));
    end
  endtask

  initial begin
    inputs_t in, other;
    longint yaws[5] = '{YAW_LIMIT, -YAW_LIMIT, 0, 1, -1};
    longint sines[3] = '{SIN_LIMIT, -SIN_LIMIT, 0};
    longint cosines[2] = '{COS_LOW, COS_HIGH};
    longint x0s[2] = '{X0_HIGH, X0_LOW};
    longint ybases[2] = '{YB_HIGH, YB_LOW};
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($value$plusargs("break=%s", broken)) $display("planted error: %s", broken);

    // reset
    repeat (3) @(negedge clk);
    if (busy || done) fail("busy or done in reset");
    rst = 0;

    // corners
    foreach (yaws[a])
      foreach (sines[b])
        foreach (cosines[c])
          foreach (x0s[d])
            foreach (ybases[e]) begin
              in = '{yaws[a], cosines[c], sines[b], x0s[d], ybases[e]};
              run(in, in, 1, 0);
            end
    $display("corners: %0d runs, done %0d to %0d cycles after start", runs, latency_min, latency_max);

    // random legal inputs, with some restarts while busy
    for (int i = 0; i < RANDOM_RUNS; i++) begin
      in = random_inputs();
      if (i % 16 == 15 && latency_min > 1) begin
        other = random_inputs();
        run(in, other, $urandom_range(1, 4), $urandom_range(1, latency_min - 1));
      end else begin
        run(in, in, $urandom_range(1, 4), 0);
      end
    end

    // reset while busy, then a start in the first cycle after it
    in = random_inputs();
    @(negedge clk);
    drive(in);
    start = 1;
    @(negedge clk);
    start = 0;
    @(negedge clk);
    rst = 1;
    @(negedge clk);
    if (busy || done) fail("busy or done in a reset that came while busy");
    @(negedge clk);
    rst = 0;
    in = random_inputs();
    drive(in);
    start = 1;
    @(negedge clk);
    start = 0;
    for (int i = 1; i <= LATENCY_MAX + 8 && !done; i++) @(negedge clk);
    if (!done) fail("no done after a start in the first cycle after reset");
    else compare(in, "first start after reset");

    $display("%0d runs, %0d of them restarted while busy, done %0d to %0d cycles after start",
             runs, restarts, latency_min, latency_max);
    if (runs < RANDOM_RUNS + 120) fail($sformatf("%0d runs finished", runs));
    if (errors == 0) $display("PASS tb_yaw_calc");
    else $display("FAIL tb_yaw_calc: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    fail("timeout");
    $display("FAIL tb_yaw_calc: timeout");
    $finish;
  end

endmodule
