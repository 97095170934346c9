// Scan shift of one placed netlist with the clock running and scan_en held high
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 8192;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  string             trace_file;
  string             probe_file;
  int                cycles;
  int                trace;
  int                probe;
  int                probe_from;
  int                probes;

  // 100 MHz scan clock
  always #5 core_clk = ~core_clk;

  `SCAN_DUT u_dut (
    .core_clk (core_clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Pattern in at each falling edge, scan_out recorded just before it changes
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES
        || !$value$plusargs("probe=%s", probe_file) || !$value$plusargs("probe_from=%d", probe_from)
        || !$value$plusargs("probes=%d", probes)) begin
      $fatal(1, "scan_shift_tb: needs +pattern=FILE +trace=FILE +cycles=N (N up to %0d) +probe=FILE +probe_from=N +probes=N",
             MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    probe = $fopen(probe_file, "w");
    if (trace == 0 || probe == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s or %s", trace_file, probe_file);
    end

    scan_in = pattern[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(trace, "%b\n", scan_out);

      // Every listed flip-flop's QN, one line a cycle, on the lines given
      if (cycle - 1 >= probe_from && cycle - 1 < probe_from + probes) begin
        `include "scan_probes.svh"
        $fwrite(probe, "\n");
      end
      scan_in = pattern[cycle];
    end

    $fclose(trace);
    $fclose(probe);
    $finish;
  end

endmodule
