// ============================================================================
// vagos_stall_cnt_tb.sv
// Unit bench of the STALL_CNT counter (release 1.1) at WIDTH 8
// ============================================================================
// The counter at a width that reaches its top value: counting, the hold at all ones, a clear
// against a count at one edge, and the arming that holds out the reset sequence's stall. Inputs
// change just after a clk edge, as flops would drive them; count_o is compared after every edge
// with a reference written from the edges of the ECO's description:
// - the stall in the cycle after edge k is counted at edge k + 2, when the pipeline's reset flop
//   was 1 in the cycle after edge k - 1 (armed_q, 1 in the cycle after edge k);
// - the count is 0 after every edge that samples rst_ni low, and after every edge that samples
//   clear_i high, also when a count falls on that edge (the clear wins);
// - the count holds at 2^WIDTH - 1.
// +seed=N draws the random part.
`timescale 1ns/1ps

module vagos_stall_cnt_tb;

  localparam int WIDTH  = 8;
  localparam int TOP    = (1 << WIDTH) - 1;
  localparam int CYCLES = 4000;

  logic             clk = 1'b0;
  logic             rst_ni = 1'b0;
  logic             pipe_rst_ni = 1'b0;
  logic             stall_i = 1'b1;
  logic             clear_i = 1'b0;
  logic [WIDTH-1:0] count_o;

  vagos_stall_cnt #(
    .WIDTH     (WIDTH),
    .SEGMENT_W (2)
  ) dut (
    .clk         (clk),
    .rst_ni      (rst_ni),
    .pipe_rst_ni (pipe_rst_ni),
    .stall_i     (stall_i),
    .clear_i     (clear_i),
    .count_o     (count_o)
  );

  always #0.5 clk = ~clk;

  // Inputs of cycle c (after edge c), as the edges sample them
  bit in_rst [CYCLES];
  bit in_pipe [CYCLES];
  bit in_stall [CYCLES];
  bit in_clear [CYCLES];
  int expected [CYCLES];

  int edge_count = 0;   // edges so far; the inputs now driven are those of cycle edge_count
  int errors = 0;
  int checked = 0;
  int seed = 1;
  int unsigned rng_state = 1;

  function automatic int unsigned draw(int unsigned limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state % limit;
  endfunction

  // Count after edge e from the inputs of the cycles before it
  function automatic int reference(int e);
    int previous;
    bit counted;
    if (e < 1) begin
      return 0;
    end
    previous = e >= 2 ? expected[e - 1] : 0;
    counted = e >= 3 && in_stall[e - 2] && in_pipe[e - 3];
    if (!in_rst[e - 1] || in_clear[e - 1]) begin
      return 0;
    end
    if (counted && previous != TOP) begin
      return previous + 1;
    end
    return previous;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // One cycle: drive the inputs of cycle edge_count, take the edge that ends it, compare
  task automatic step(bit rst, bit pipe, bit stall, bit clear);
    rst_ni = rst;
    pipe_rst_ni = pipe;
    stall_i = stall;
    clear_i = clear;
    in_rst[edge_count] = rst;
    in_pipe[edge_count] = pipe;
    in_stall[edge_count] = stall;
    in_clear[edge_count] = clear;
    @(posedge clk);
    #0.1;
    edge_count++;
    expected[edge_count] = reference(edge_count);
    // The flops beside the counter have no reset: judged from the first reset's second edge
    if (edge_count >= 3) begin
      checked++;
      if (count_o !== WIDTH'(expected[edge_count])) begin
        fail($sformatf("count_o %0d, expected %0d (rst %b pipe %b stall %b clear %b in the cycle before)", count_o,
                       expected[edge_count], rst, pipe, stall, clear));
      end
    end
  endtask

  task automatic expect_count(int value, string when);
    if (count_o !== WIDTH'(value)) begin
      fail($sformatf("count_o %0d %s, expected %0d", count_o, when, value));
    end
  endtask

  // The top's reset: rst_ni is the synchronised core reset, low from the cycle after A2 to the
  // cycle after R1; the pipeline's reset flop follows it one edge later, and the stall flop is 1
  // while either is low (A3 to R4). low: cycles of rst_ni low. after: cycles after R2 checked.
  // stall_after: the stall from R4 on.
  task automatic top_reset(int low, int after, bit stall_after);
    bit pipe;
    bit stall;
    pipe = pipe_rst_ni;
    stall = stall_i;
    for (int c = 0; c < low + after; c++) begin
      // values of this cycle: rst from the bench, pipe and stall from the last cycle's rst
      step(c >= low, pipe, stall, 1'b0);
      stall = (c >= low && pipe) ? stall_after : 1'b1;
      pipe = c >= low;
    end
  endtask

  // Counting, held at the top value, clear against a count, arming
  task automatic directed();
    int start;

    // Power-up: the reset sequence's stall (A3 to R4) is never counted
    top_reset(5, 12, 1'b0);
    expect_count(0, "after the reset sequence's stall");

    // Runs of n stall cycles: the last cycle of a run is counted one edge after the edge that
    // ends it
    for (int n = 1; n <= 5; n++) begin
      repeat (n) step(1'b1, 1'b1, 1'b1, 1'b0);
      expect_count(n * (n + 1) / 2 - 1, $sformatf("at the edge that ends a run of %0d stall cycles", n));
      step(1'b1, 1'b1, 1'b0, 1'b0);
      expect_count(n * (n + 1) / 2, $sformatf("one edge after a run of %0d stall cycles", n));
      step(1'b1, 1'b1, 1'b0, 1'b0);
      expect_count(n * (n + 1) / 2, $sformatf("two edges after a run of %0d stall cycles", n));
    end

    // Held at the top value with the stall held, then a clear against a count: 0, then 1
    repeat (TOP + 4) step(1'b1, 1'b1, 1'b1, 1'b0);
    expect_count(TOP, "with the stall held past the top value");
    step(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count(0, "after a clear at the top value with the stall held");
    step(1'b1, 1'b1, 1'b1, 1'b0);
    expect_count(1, "one edge after a clear with the stall held");
    step(1'b1, 1'b1, 1'b1, 1'b0);
    expect_count(2, "two edges after a clear with the stall held");

    // A clear against a count below the top; the stall cycle ending at the clear's edge counts
    step(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count(0, "after a clear against a count");
    step(1'b1, 1'b1, 1'b0, 1'b0);
    expect_count(1, "after the stall cycle that ended at the clear");
    step(1'b1, 1'b1, 1'b0, 1'b0);
    expect_count(1, "with the stall low");

    // A clear with no count at its edge, and two clears in a row
    step(1'b1, 1'b1, 1'b0, 1'b1);
    expect_count(0, "after a clear with no count");
    step(1'b1, 1'b1, 1'b1, 1'b1);
    step(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count(0, "after two clears with the stall held");
    step(1'b1, 1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b1, 1'b0, 1'b0);
    expect_count(1, "after the stall cycle that ended at the second clear");

    // Arming: the pipeline's reset flop low for one cycle holds out exactly the stall of the
    // cycle after the next edge
    repeat (3) step(1'b1, 1'b1, 1'b1, 1'b0);
    start = expected[edge_count];
    step(1'b1, 1'b0, 1'b1, 1'b0);
    repeat (4) step(1'b1, 1'b1, 1'b1, 1'b0);
    step(1'b1, 1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b1, 1'b0, 1'b0);
    expect_count(start + 5, "after 6 stall cycles, one of them not armed");

    // A stall held from the reset on: counting starts with the cycle after R4, counted at R6.
    // rst_ni is high from the cycle after R2, here the fourth cycle of top_reset.
    top_reset(4, 3, 1'b1);
    expect_count(0, "after R5 with the stall held from the reset on");
    step(1'b1, 1'b1, 1'b1, 1'b0);
    expect_count(1, "after R6 with the stall held from the reset on");
    repeat (TOP + 2) step(1'b1, 1'b1, 1'b1, 1'b0);
    expect_count(TOP, "held at the top value");

    // Reset at the top value: 0 at once, and the reset's stall is not counted
    top_reset(3, 10, 1'b0);
    expect_count(0, "after a reset at the top value");
  endtask

  // Random inputs: resets, arming, stall runs and clears
  task automatic random_cycles(int count);
    bit rst;
    bit pipe;
    bit stall;
    bit clear;
    int hold;
    stall = 1'b0;
    hold = 0;
    for (int c = 0; c < count; c++) begin
      rst = draw(100) >= 2;
      pipe = draw(100) >= 4;
      if (hold == 0) begin
        stall = draw(2);
        hold = draw(100) < 20 ? 10 + draw(30) : 1 + draw(4);
      end
      hold--;
      clear = draw(100) < 4;
      step(rst, pipe, stall, clear);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h9E37_79B9 ^ seed;
    $display("RUN vagos_stall_cnt WIDTH %0d seed %0d", WIDTH, seed);
    directed();
    random_cycles(2000);
    top_reset(4, 8, 1'b0);
    expect_count(0, "after the last reset");
    $display("SUMMARY %0d edges compared, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * CYCLES);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
