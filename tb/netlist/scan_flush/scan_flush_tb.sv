// ============================================================================
// scan_flush_tb.sv
// Scan flush of every chain on the final netlist
// ============================================================================
`timescale 1ns/10ps

`include "scan_flush_probe.svh"

module scan_flush_tb;

  localparam int CHAINS = 32;
  localparam int MAX_PHASE = 4096;
  localparam int MAX_CYCLES = 5 * MAX_PHASE;

  // Run settings
  string     mode;
  int        phase;
  int        hold_chain;
  logic      hold_value;
  logic      iso_value;
  int        cycles;

  logic               clk;
  logic               rp_clk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  tested;

  // Stream history, one bit a chain and shift cycle
  logic [CHAINS-1:0]  sent [MAX_CYCLES];
  logic [CHAINS-1:0]  seen [MAX_CYCLES];
  logic               iso_seen [MAX_CYCLES];

  int                 misses;

  // Shift clocks, 100 MHz, both domains
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    forever #5 rp_clk = ~rp_clk;
  end

  vagos_disp dut (
    .clk          (clk),
    .rp_clk       (rp_clk),
    .rst_n        (1'b1),
    .disp_valid_i ('0),
    .disp_slot_i  ('0),
    .disp_stall_o (),
    .res_valid_i  ('0),
    .res_tag_i    ('0),
    .iss_valid_o  (),
    .iss_op_o     (),
    .rp_req_i     (1'b0),
    .rp_we_i      (1'b0),
    .rp_addr_i    ('0),
    .rp_wdata_i   ('0),
    .rp_ack_o     (),
    .rp_rdata_o   (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Phases: fill 0, all 1 (length), 0011, walking 1 with two phases of 0 behind it
  function automatic logic stimulus(int chain, int cycle);
    if (!tested[chain]) begin
      return hold_value;
    end
    if (cycle < phase) begin
      return 1'b0;
    end
    if (cycle < 2 * phase) begin
      return 1'b1;
    end
    if (cycle < 3 * phase) begin
      return ((cycle - 2 * phase) % 4) >= 2;
    end
    return cycle == 3 * phase;
  endfunction

  // Every output in [first, last) against the input one length earlier
  function automatic string compare(int chain, int length, logic parity, int first, int last);
    for (int cycle = first; cycle < last; cycle++) begin
      if ($isunknown(seen[cycle][chain])) begin
        return $sformatf("X@%0d", cycle);
      end
      if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ parity)) begin
        return $sformatf("MISS@%0d", cycle);
      end
    end
    return "PASS";
  endfunction

  // Stimulus and capture at the falling edge, away from the shift edge
  initial begin
    mode = "iso1";
    phase = 2048;
    hold_chain = -1;
    hold_value = 1'b0;
    iso_value = 1'b0;
    void'($value$plusargs("MODE=%s", mode));
    void'($value$plusargs("PHASE=%d", phase));
    void'($value$plusargs("HOLD_CHAIN=%d", hold_chain));
    void'($value$plusargs("HOLD_VALUE=%b", hold_value));
    void'($value$plusargs("ISO_VALUE=%b", iso_value));
    if (phase > MAX_PHASE) begin
      $fatal(1, "PHASE %0d above %0d", phase, MAX_PHASE);
    end
    cycles = 5 * phase;
    misses = 0;

    // The iso chain is held while iso must stay put, and flushed when it moves
    tested = '1;
    if (mode != "moving" && hold_chain >= 0) begin
      tested[hold_chain] = 1'b0;
    end

    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      iso_seen[cycle] = ~`SCAN_FLUSH_ISO_QN;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = stimulus(chain, cycle);
      end
      scan_in = sent[cycle];
    end

    // Iso held from the length phase on
    if (mode != "moving") begin
      for (int cycle = phase; cycle < cycles; cycle++) begin
        if (iso_seen[cycle] !== iso_value) begin
          $display("MISS iso flop holds %b at cycle %0d, not %b", iso_seen[cycle], cycle, iso_value);
          misses++;
          break;
        end
      end
      $display("NOTE iso flop loaded with %b by chain %0d fed %b", iso_value, hold_chain, hold_value);
    end else begin
      int changes;
      changes = 0;
      for (int cycle = phase + 1; cycle < cycles; cycle++) begin
        changes += (iso_seen[cycle] !== iso_seen[cycle - 1]);
      end
      $display("NOTE iso flop changed %0d times while its chain was flushed", changes);
    end

    // Length: chain full of 0, then the first change after the 1s start
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      logic  parity;
      string fill;
      string pattern;
      string walk;
      length = -1;
      parity = seen[phase][chain];
      fill = "PASS";
      pattern = "-";
      walk = "-";
      if (!tested[chain]) begin
        $display("RESULT chain=%0d tested=0 length=-1 parity=- fill=- p0011=- walk=-", chain);
        continue;
      end
      if ($isunknown(parity)) begin
        fill = "X";
      end else begin
        for (int cycle = phase; cycle < 2 * phase; cycle++) begin
          if ($isunknown(seen[cycle][chain])) begin
            fill = $sformatf("X@%0d", cycle);
            break;
          end
          if (seen[cycle][chain] !== parity) begin
            length = cycle - phase;
            break;
          end
        end
        if (fill == "PASS" && length < 1) begin
          fill = "NOLENGTH";
        end
      end
      if (fill == "PASS") begin
        fill = compare(chain, length, parity, length, 2 * phase + length);
        pattern = compare(chain, length, parity, 2 * phase + length, 3 * phase + length);
        walk = compare(chain, length, parity, 3 * phase + length, cycles);
      end
      if (fill != "PASS" || pattern != "PASS" || walk != "PASS") begin
        misses++;
      end
      $display("RESULT chain=%0d tested=1 length=%0d parity=%0d fill=%s p0011=%s walk=%s",
               chain, length, parity, fill, pattern, walk);
    end

    if (misses != 0) begin
      $fatal(1, "scan flush: %0d misses", misses);
    end
    $display("scan flush: all tested chains pass");
    $finish;
  end

endmodule
