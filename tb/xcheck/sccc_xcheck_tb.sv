// Four-state reset check of sccc_decoder: no control output unknown, no RAM enabled without an access
`timescale 1ns / 1ps

module sccc_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.62;
  localparam real AHB_PERIOD_NS = 20.0;

  // Minimum reset lengths of the interface specification (Resets)
  localparam int CORE_RESET_CORE_CYCLES = 4;
  localparam int AHB_RESET_CORE_CYCLES = 4;
  localparam int AHB_RESET_AHB_CYCLES = 2;

  localparam int RUN_CORE_CYCLES = 600;
  localparam int STALL_CORE_CYCLES = 100;
  localparam int FIRST_FRAME_SAMPLES = 24;
  localparam int SECOND_FRAME_SAMPLES = 8;
  localparam int FILL_WRITES = (FIRST_FRAME_SAMPLES + SECOND_FRAME_SAMPLES) / 4;
  localparam real CHECK_STEP_NS = 0.5;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h040;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n;
  logic        ahb_hresetn;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic [7:0]  scan_out;

  sccc_decoder dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks, asynchronous to each other
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(AHB_PERIOD_NS / 2);
    forever #(AHB_PERIOD_NS / 2) clk_ahb = ~clk_ahb;
  end

  // Unknown values, checked every half nanosecond once each domain's reset has been released
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int unknown_count = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("XCHECK: %s is unknown at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // control outputs of each domain, then the memory and clock gate enables behind the core reset
  always #(CHECK_STEP_NS) begin
    if (core_checked) begin
      core_checks++;
      check("out_valid", out_valid);
      check("out_last", out_last);
      check("scan_out", ^scan_out);
      check("u_smp_ram0.enable", dut.u_smp_ram0.enable);
      check("u_smp_ram0.write", dut.u_smp_ram0.write);
      check("u_smp_ram1.enable", dut.u_smp_ram1.enable);
      check("u_smp_ram1.write", dut.u_smp_ram1.write);
      check("u_i2o_ram.enable", dut.u_i2o_ram.enable);
      check("u_i2o_ram.write", dut.u_i2o_ram.write);
      check("u_o2i_ram.enable", dut.u_o2i_ram.enable);
      check("u_o2i_ram.write", dut.u_o2i_ram.write);
      check("u_alpha_ram0.enable", dut.u_alpha_ram0.enable);
      check("u_alpha_ram0.write", dut.u_alpha_ram0.write);
      check("u_alpha_ram1.enable", dut.u_alpha_ram1.enable);
      check("u_alpha_ram1.write", dut.u_alpha_ram1.write);
      check("u_beta_ram.enable", dut.u_beta_ram.enable);
      check("u_beta_ram.write", dut.u_beta_ram.write);
      check("u_outer_ram.enable", dut.u_outer_ram.enable);
      check("u_outer_ram.write", dut.u_outer_ram.write);
      check("u_sample_in.u_packer_gate.enable", dut.u_sample_in.u_packer_gate.enable);
      check("u_inner_siso.u_forward_array_gate.enable", dut.u_inner_siso.u_forward_array_gate.enable);
      check("u_inner_siso.u_backward_array_gate.enable", dut.u_inner_siso.u_backward_array_gate.enable);
      check("u_inner_siso.u_forward_bmu_gate.enable", dut.u_inner_siso.u_forward_bmu_gate.enable);
      check("u_inner_siso.u_backward_bmu_gate.enable", dut.u_inner_siso.u_backward_bmu_gate.enable);
      check("u_inner_siso.u_llr_gate.enable", dut.u_inner_siso.u_llr_gate.enable);
      check("u_outer_siso.u_siso_clock_gate.enable", dut.u_outer_siso.u_siso_clock_gate.enable);
      check("u_outer_siso.u_boundary_clock_gate.enable", dut.u_outer_siso.u_boundary_clock_gate.enable);
    end
    if (fabric_checked) begin
      fabric_checks++;
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
      check("ahb_irq", ahb_irq);
    end
  end

  // RAM enables against the accesses of the specification (Memories). The bench sends no complete
  // frame, so nothing is decoded or sent, and the only access is a fill write to a sample RAM, one
  // word every four samples.
  int idle_enables = 0;
  int fill_writes = 0;

  task automatic check_enable(input string name, input logic enable, input logic write,
                              input bit sample_ram);
    if (enable === 1'b1 && sample_ram && write === 1'b1) begin
      fill_writes++;
    end else if (enable === 1'b1) begin
      idle_enables++;
      if (idle_enables <= REPORT_LIMIT) begin
        $display("XCHECK: %s is enabled without an access at %0.1f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (core_checked) begin
      check_enable("u_smp_ram0", dut.u_smp_ram0.enable, dut.u_smp_ram0.write, 1'b1);
      check_enable("u_smp_ram1", dut.u_smp_ram1.enable, dut.u_smp_ram1.write, 1'b1);
      check_enable("u_i2o_ram", dut.u_i2o_ram.enable, dut.u_i2o_ram.write, 1'b0);
      check_enable("u_o2i_ram", dut.u_o2i_ram.enable, dut.u_o2i_ram.write, 1'b0);
      check_enable("u_alpha_ram0", dut.u_alpha_ram0.enable, dut.u_alpha_ram0.write, 1'b0);
      check_enable("u_alpha_ram1", dut.u_alpha_ram1.enable, dut.u_alpha_ram1.write, 1'b0);
      check_enable("u_beta_ram", dut.u_beta_ram.enable, dut.u_beta_ram.write, 1'b0);
      check_enable("u_outer_ram", dut.u_outer_ram.enable, dut.u_outer_ram.write, 1'b0);
    end
  end

  // AHB-Lite master: one transfer, address phase then data phase
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(posedge clk_ahb);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge clk_ahb);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge clk_ahb);
    end
  endtask

  // samples from a frame start on
  task automatic send_samples(input int count);
    for (int index = 0; index < count; index++) begin
      smp_valid <= 1'b1;
      smp_first <= (index == 0);
      smp_i <= 8'(index * 7);
      smp_q <= 8'(-index * 5);
      @(posedge clk_core);
    end
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
  endtask

  // Both resets asserted together at power-up, from an unknown state, each released at its
  // minimum length. The receiver stalls at first: with out_ready high, the output register
  // would load a known value on its own and hide a missing reset.
  real core_reset_ns;
  real ahb_reset_ns;
  real asserted_ns;

  initial begin
    core_reset_ns = CORE_RESET_CORE_CYCLES * CORE_PERIOD_NS;
    ahb_reset_ns = AHB_RESET_AHB_CYCLES * AHB_PERIOD_NS;
    if (AHB_RESET_CORE_CYCLES * CORE_PERIOD_NS > ahb_reset_ns) begin
      ahb_reset_ns = AHB_RESET_CORE_CYCLES * CORE_PERIOD_NS;
    end

    #1;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    asserted_ns = $realtime;
    $display("XCHECK: both resets asserted at %0.1f ns", asserted_ns);
    fork
      begin
        #(core_reset_ns);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
        $display("XCHECK: rst_core_n released at %0.1f ns, low %0.2f ns", $realtime, core_reset_ns);
      end
      begin
        // released 1 ns after a clk_ahb edge, in step with the clock as the system does it
        #(ahb_reset_ns - 1.5);
        @(posedge clk_ahb);
        #1;
        ahb_hresetn = 1'b1;
        fabric_checked = 1'b1;
        $display("XCHECK: ahb_hresetn released at %0.1f ns, low %0.2f ns", $realtime, $realtime - asserted_ns);
      end
    join

    // traffic in the first cycles after the reset
    fork
      begin
        ahb_transfer(1'b1, ADDRESS_CTRL, 32'd1);
        ahb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'd7);
        ahb_transfer(1'b0, ADDRESS_STATUS, 32'd0);
        ahb_transfer(1'b0, ADDRESS_UNMAPPED, 32'd0);
        ahb_transfer(1'b0, ADDRESS_ID, 32'd0);
      end
      begin
        repeat (STALL_CORE_CYCLES) @(posedge clk_core);
        out_ready <= 1'b1;
      end
      begin
        // the second frame start cuts the first frame short
        repeat (40) @(posedge clk_core);
        send_samples(FIRST_FRAME_SAMPLES);
        repeat (4) @(posedge clk_core);
        send_samples(SECOND_FRAME_SAMPLES);
      end
    join

    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    $display("XCHECK: %0d core and %0d fabric checks, %0d unknown values, ahb_irq = %b",
             core_checks, fabric_checks, unknown_count, ahb_irq);
    $display("XCHECK: %0d RAM enables without an access, %0d sample fill writes of %0d",
             idle_enables, fill_writes, FILL_WRITES);
    if (core_checks == 0 || fabric_checks == 0) begin
      $display("XCHECK FAIL: nothing was checked");
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL: unknown values");
    end else if (idle_enables != 0) begin
      $display("XCHECK FAIL: RAM enabled without an access");
    end else if (fill_writes != FILL_WRITES) begin
      $display("XCHECK FAIL: sample fill writes");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
