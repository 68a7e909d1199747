// Sikara-SCCC decoder top: units, memories, clock-domain crossings and resets

module sccc_decoder #(
  // Radix-4 ACS units per recursion; the design is built and verified for 8 only
  parameter int ACS_COUNT = 8
) (
  // core clock and reset, west
  input  logic        clk_core,
  input  logic        rst_core_n,

  // sample input, west
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // decoded output, east
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  // AHB-Lite register slave, north
  input  logic        clk_ahb,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // test, south
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow, which drives these outputs
  assign scan_out = 8'd0;

  // Resets
  logic core_reset_n;
  logic event_reset_n;

  sccc_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_sync (
    .clk             (clk_core),
    .reset_in_n      (rst_core_n),
    .test_mode       (test_mode),
    .reset_pending_n (),
    .reset_out_n     (core_reset_n)
  );

  sccc_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_event_reset_sync (
    .clk             (clk_core),
    .reset_in_n      (ahb_hresetn),
    .test_mode       (test_mode),
    .reset_pending_n (),
    .reset_out_n     (event_reset_n)
  );

  // Control into the core domain
  logic ctrl_enable;
  logic enable_sync;

  sccc_sync u_enable_sync (
    .clk      (clk_core),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  // Unit interconnect
  logic        frame_ready;
  logic        frame_take;
  logic        frame_release;
  logic        event_short;
  logic        event_drop;
  logic        event_frame_done;
  logic [2:0]  event_toggle;
  logic        busy;

  logic        inner_start;
  logic        inner_first_iteration;
  logic        inner_done;
  logic        outer_start;
  logic        outer_first_iteration;
  logic        outer_last_iteration;
  logic        outer_done;
  logic        drain_start;
  logic        drain_busy;

  logic        i2o_outer_owner;
  logic        o2i_outer_owner;
  logic        o2i_output_owner;

  logic        smp_read_enable;
  logic [8:0]  smp_read_address;
  logic [63:0] smp_read_data;

  logic        inner_o2i_read_enable;
  logic [8:0]  inner_o2i_read_address;
  logic        inner_i2o_write_enable;
  logic [8:0]  inner_i2o_address;
  logic [31:0] inner_i2o_write_data;
  logic [3:0]  inner_i2o_byte_mask;

  logic        outer_i2o_read_enable;
  logic [8:0]  outer_i2o_read_address;
  logic        outer_o2i_write_enable;
  logic [8:0]  outer_o2i_address;
  logic [31:0] outer_o2i_write_data;

  logic        output_o2i_read_enable;
  logic [8:0]  output_o2i_read_address;

  // Memory ports
  logic        smp_ram0_enable;
  logic        smp_ram0_write;
  logic [8:0]  smp_ram0_address;
  logic [63:0] smp_ram0_write_data;
  logic [63:0] smp_ram0_read_data;
  logic        smp_ram1_enable;
  logic        smp_ram1_write;
  logic [8:0]  smp_ram1_address;
  logic [63:0] smp_ram1_write_data;
  logic [63:0] smp_ram1_read_data;

  logic        i2o_enable;
  logic        i2o_write;
  logic [8:0]  i2o_address;
  logic [31:0] i2o_write_data;
  logic [3:0]  i2o_byte_mask;
  logic [31:0] i2o_read_data;

  logic        o2i_enable;
  logic        o2i_write;
  logic [8:0]  o2i_address;
  logic [31:0] o2i_write_data;
  logic [31:0] o2i_read_data;

  logic        alpha_ram0_enable;
  logic        alpha_ram0_write;
  logic [7:0]  alpha_ram0_address;
  logic [63:0] alpha_ram0_write_data;
  logic [63:0] alpha_ram0_read_data;
  logic        alpha_ram1_enable;
  logic        alpha_ram1_write;
  logic [7:0]  alpha_ram1_address;
  logic [63:0] alpha_ram1_write_data;
  logic [63:0] alpha_ram1_read_data;
  logic        beta_ram_enable;
  logic        beta_ram_write;
  logic [7:0]  beta_ram_address;
  logic [63:0] beta_ram_write_data;
  logic [63:0] beta_ram_read_data;

  logic        outer_ram_enable;
  logic        outer_ram_write;
  logic [5:0]  outer_ram_address;
  logic [63:0] outer_ram_write_data;
  logic [63:0] outer_ram_read_data;

  // Sample input
  sccc_sample_in u_sample_in (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .enable_sync      (enable_sync),
    .event_short      (event_short),
    .event_drop       (event_drop),
    .frame_ready      (frame_ready),
    .frame_take       (frame_take),
    .frame_release    (frame_release),
    .smp_read_enable  (smp_read_enable),
    .smp_read_address (smp_read_address),
    .smp_read_data    (smp_read_data),
    .ram0_enable      (smp_ram0_enable),
    .ram0_write       (smp_ram0_write),
    .ram0_address     (smp_ram0_address),
    .ram0_write_data  (smp_ram0_write_data),
    .ram0_read_data   (smp_ram0_read_data),
    .ram1_enable      (smp_ram1_enable),
    .ram1_write       (smp_ram1_write),
    .ram1_address     (smp_ram1_address),
    .ram1_write_data  (smp_ram1_write_data),
    .ram1_read_data   (smp_ram1_read_data)
  );

  // Controller
  sccc_controller u_controller (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .event_reset_n         (event_reset_n),
    .frame_ready           (frame_ready),
    .frame_take            (frame_take),
    .frame_release         (frame_release),
    .inner_start           (inner_start),
    .inner_first_iteration (inner_first_iteration),
    .inner_done            (inner_done),
    .outer_start           (outer_start),
    .outer_first_iteration (outer_first_iteration),
    .outer_last_iteration  (outer_last_iteration),
    .outer_done            (outer_done),
    .drain_start           (drain_start),
    .drain_busy            (drain_busy),
    .event_short           (event_short),
    .event_drop            (event_drop),
    .event_frame_done      (event_frame_done),
    .event_toggle          (event_toggle),
    .busy                  (busy),
    .i2o_outer_owner       (i2o_outer_owner),
    .o2i_outer_owner       (o2i_outer_owner),
    .o2i_output_owner      (o2i_output_owner)
  );

  // Inner SISO
  sccc_inner_siso #(
    .ACS_COUNT (ACS_COUNT)
  ) u_inner_siso (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .pass_start            (inner_start),
    .first_iteration       (inner_first_iteration),
    .pass_done             (inner_done),
    .pass_busy             (),
    .smp_read_enable       (smp_read_enable),
    .smp_read_address      (smp_read_address),
    .smp_read_data         (smp_read_data),
    .o2i_read_enable       (inner_o2i_read_enable),
    .o2i_read_address      (inner_o2i_read_address),
    .o2i_read_data         (o2i_read_data),
    .i2o_write_enable      (inner_i2o_write_enable),
    .i2o_address           (inner_i2o_address),
    .i2o_write_data        (inner_i2o_write_data),
    .i2o_byte_mask         (inner_i2o_byte_mask),
    .alpha_ram0_enable     (alpha_ram0_enable),
    .alpha_ram0_write      (alpha_ram0_write),
    .alpha_ram0_address    (alpha_ram0_address),
    .alpha_ram0_write_data (alpha_ram0_write_data),
    .alpha_ram0_read_data  (alpha_ram0_read_data),
    .alpha_ram1_enable     (alpha_ram1_enable),
    .alpha_ram1_write      (alpha_ram1_write),
    .alpha_ram1_address    (alpha_ram1_address),
    .alpha_ram1_write_data (alpha_ram1_write_data),
    .alpha_ram1_read_data  (alpha_ram1_read_data),
    .beta_ram_enable       (beta_ram_enable),
    .beta_ram_write        (beta_ram_write),
    .beta_ram_address      (beta_ram_address),
    .beta_ram_write_data   (beta_ram_write_data),
    .beta_ram_read_data    (beta_ram_read_data)
  );

  // Outer SISO
  sccc_outer_siso u_outer_siso (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .pass_start           (outer_start),
    .first_iteration      (outer_first_iteration),
    .last_iteration       (outer_last_iteration),
    .pass_done            (outer_done),
    .i2o_read_enable      (outer_i2o_read_enable),
    .i2o_read_address     (outer_i2o_read_address),
    .i2o_read_data        (i2o_read_data),
    .o2i_write_enable     (outer_o2i_write_enable),
    .o2i_address          (outer_o2i_address),
    .o2i_write_data       (outer_o2i_write_data),
    .outer_ram_enable     (outer_ram_enable),
    .outer_ram_write      (outer_ram_write),
    .outer_ram_address    (outer_ram_address),
    .outer_ram_write_data (outer_ram_write_data),
    .outer_ram_read_data  (outer_ram_read_data)
  );

  // Output
  sccc_output u_output (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .drain_start      (drain_start),
    .drain_busy       (drain_busy),
    .event_frame_done (event_frame_done),
    .o2i_read_enable  (output_o2i_read_enable),
    .o2i_read_address (output_o2i_read_address),
    .o2i_read_data    (o2i_read_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_ready        (out_ready)
  );

  // Register slave
  sccc_ahb_regs u_ahb_regs (
    .clk               (clk_ahb),
    .reset_n           (ahb_hresetn),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .hrdata            (ahb_hrdata),
    .irq               (ahb_irq),
    .core_reset        (~core_reset_n),
    .core_busy         (busy),
    .core_event_toggle (event_toggle),
    .ctrl_enable       (ctrl_enable)
  );

  // Extrinsic RAM ports, each owned by one unit at a time
  assign i2o_enable = i2o_outer_owner ? outer_i2o_read_enable : inner_i2o_write_enable;
  assign i2o_write = ~i2o_outer_owner & inner_i2o_write_enable;
  assign i2o_address = i2o_outer_owner ? outer_i2o_read_address : inner_i2o_address;
  assign i2o_write_data = inner_i2o_write_data;
  assign i2o_byte_mask = inner_i2o_byte_mask;

  always_comb begin
    if (o2i_outer_owner) begin
      o2i_enable = outer_o2i_write_enable;
      o2i_write = outer_o2i_write_enable;
      o2i_address = outer_o2i_address;
    end else if (o2i_output_owner) begin
      o2i_enable = output_o2i_read_enable;
      o2i_write = 1'b0;
      o2i_address = output_o2i_read_address;
    end else begin
      o2i_enable = inner_o2i_read_enable;
      o2i_write = 1'b0;
      o2i_address = inner_o2i_read_address;
    end
  end

  assign o2i_write_data = outer_o2i_write_data;

  // Memories
  sccc_sram_512x64 u_smp_ram0 (
    .clk        (clk_core),
    .enable     (smp_ram0_enable),
    .write      (smp_ram0_write),
    .address    (smp_ram0_address),
    .write_data (smp_ram0_write_data),
    .read_data  (smp_ram0_read_data)
  );

  sccc_sram_512x64 u_smp_ram1 (
    .clk        (clk_core),
    .enable     (smp_ram1_enable),
    .write      (smp_ram1_write),
    .address    (smp_ram1_address),
    .write_data (smp_ram1_write_data),
    .read_data  (smp_ram1_read_data)
  );

  sccc_sram_512x32 u_i2o_ram (
    .clk        (clk_core),
    .enable     (i2o_enable),
    .write      (i2o_write),
    .address    (i2o_address),
    .write_data (i2o_write_data),
    .byte_mask  (i2o_byte_mask),
    .read_data  (i2o_read_data)
  );

  sccc_sram_512x32 u_o2i_ram (
    .clk        (clk_core),
    .enable     (o2i_enable),
    .write      (o2i_write),
    .address    (o2i_address),
    .write_data (o2i_write_data),
    .byte_mask  (4'hF),
    .read_data  (o2i_read_data)
  );

  sccc_sram_256x64 u_alpha_ram0 (
    .clk        (clk_core),
    .enable     (alpha_ram0_enable),
    .write      (alpha_ram0_write),
    .address    (alpha_ram0_address),
    .write_data (alpha_ram0_write_data),
    .read_data  (alpha_ram0_read_data)
  );

  sccc_sram_256x64 u_alpha_ram1 (
    .clk        (clk_core),
    .enable     (alpha_ram1_enable),
    .write      (alpha_ram1_write),
    .address    (alpha_ram1_address),
    .write_data (alpha_ram1_write_data),
    .read_data  (alpha_ram1_read_data)
  );

  sccc_sram_256x64 u_beta_ram (
    .clk        (clk_core),
    .enable     (beta_ram_enable),
    .write      (beta_ram_write),
    .address    (beta_ram_address),
    .write_data (beta_ram_write_data),
    .read_data  (beta_ram_read_data)
  );

  sccc_sram_64x64 u_outer_ram (
    .clk        (clk_core),
    .enable     (outer_ram_enable),
    .write      (outer_ram_write),
    .address    (outer_ram_address),
    .write_data (outer_ram_write_data),
    .read_data  (outer_ram_read_data)
  );

endmodule
