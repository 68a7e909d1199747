// Scan shift bench for the stitched sccc_decoder netlist
`timescale 1ns / 1ps

module sccc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD_NS = 20.0;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // shift mode: both clocks at 40 ns, resets held inactive, every other input idle
  sccc_decoder dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .smp_valid     (1'b0),
    .smp_first     (1'b0),
    .smp_i         (8'd0),
    .smp_q         (8'd0),
    .out_valid     (),
    .out_data      (),
    .out_last      (),
    .out_ready     (1'b0),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycles;
  int trace;
  string pattern_file;
  string trace_file;

  // Each cycle: drive scan_in and sample scan_out with both clocks low, then one rising edge.
  // The sample of cycle k therefore shows the chain after k edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN BENCH: +cycles=N missing or above %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "SCAN BENCH: +pattern=FILE and +trace=FILE are required");
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "SCAN BENCH: cannot write %s", trace_file);
    end

    #(2 * HALF_PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $fwrite(trace, "%b\n", scan_out);
      #(HALF_PERIOD_NS - 1);
      clk_core = 1'b1;
      clk_ahb = 1'b1;
      #(HALF_PERIOD_NS);
      clk_core = 1'b0;
      clk_ahb = 1'b0;
    end

    $fclose(trace);
    $display("SCAN BENCH: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
