// AHB-Lite register slave of the decoder, in the clk_ahb domain.
// Transfers are taken in the address phase and finished in a one-cycle data phase, where a write
// commits and read data is driven from the registers, so a read right after a write sees the new
// value. Core events arrive as toggles, pass through synchronizers and edge detectors, and set the
// EVENTS bits and the event counters; core status levels are only synchronized.

module sccc_ahb_regs (
  input  logic        clk,
  input  logic        reset_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // core side, clk_core domain
  input  logic        core_reset,
  input  logic        core_busy,
  input  logic [2:0]  core_event_toggle,
  output logic        ctrl_enable
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4301;

  // word index of each register
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_EVENTS = 3'd3;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] INDEX_FRAME_COUNT = 3'd5;
  localparam logic [2:0] INDEX_DROP_COUNT = 3'd6;
  localparam logic [2:0] INDEX_SHORT_COUNT = 3'd7;

  // Cycles after reset in which edges are absorbed into the reference: the core's toggle reset
  // is released within three clk_core edges (25.9 ns, before the second clk_ahb edge), and the
  // synchronizer shows a value sampled after that release two edges later, plus one edge for a
  // metastable first stage.
  localparam int SETTLE_CYCLES = 4;

  // address phase decode
  logic transfer;
  logic address_valid;
  logic size_valid;
  logic transfer_error;

  assign transfer = hsel & hready & htrans[1];
  assign address_valid = (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'd0);
  assign size_valid = (hsize == 3'b010);
  assign transfer_error = ~(address_valid & size_valid);

  // data phase state
  logic       write_pending;
  logic       read_pending;
  logic [2:0] data_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      data_index <= 3'd0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (!hreadyout) begin
      // second cycle of an error response, hresp stays high
      hreadyout <= 1'b1;
    end else begin
      write_pending <= transfer & ~transfer_error & hwrite;
      read_pending <= transfer & ~transfer_error & ~hwrite;
      if (transfer) begin
        data_index <= haddr[4:2];
      end
      hreadyout <= ~(transfer & transfer_error);
      hresp <= transfer & transfer_error;
    end
  end

  // core level synchronizers
  logic core_reset_sync;
  logic core_busy_sync;

  sccc_sync #(.WIDTH(2)) u_status_sync (
    .clk      (clk),
    .data_in  ({core_busy, core_reset}),
    .data_out ({core_busy_sync, core_reset_sync})
  );

  // event toggle synchronizers and edge detectors
  logic [2:0] toggle_sync;
  logic [2:0] toggle_reference;
  logic [2:0] event_pulse;
  logic [2:0] settle_count;
  logic       settled;

  sccc_sync #(.WIDTH(3)) u_event_sync (
    .clk      (clk),
    .data_in  (core_event_toggle),
    .data_out (toggle_sync)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= 3'(SETTLE_CYCLES);
      toggle_reference <= 3'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count - 3'd1;
      end
      toggle_reference <= toggle_sync;
    end
  end

  assign settled = (settle_count == 3'd0);
  assign event_pulse = (toggle_sync ^ toggle_reference) & {3{settled}};

  // CTRL and IRQ_ENABLE
  logic [2:0] irq_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      irq_enable <= 3'd0;
    end else if (write_pending) begin
      if (data_index == INDEX_CTRL) begin
        ctrl_enable <= hwdata[0];
      end
      if (data_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= hwdata[2:0];
      end
    end
  end

  // EVENTS, write one to clear; a new event wins over a clear in the same cycle
  logic [2:0] events;
  logic [2:0] events_clear;

  assign events_clear = (write_pending && data_index == INDEX_EVENTS) ? hwdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      events <= 3'd0;
    end else begin
      events <= (events & ~events_clear) | event_pulse;
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // event counters
  logic [31:0] frame_count;
  logic [31:0] drop_count;
  logic [31:0] short_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= 32'd0;
      drop_count <= 32'd0;
      short_count <= 32'd0;
    end else begin
      if (event_pulse[0]) begin
        frame_count <= frame_count + 32'd1;
      end
      if (event_pulse[1]) begin
        drop_count <= drop_count + 32'd1;
      end
      if (event_pulse[2]) begin
        short_count <= short_count + 32'd1;
      end
    end
  end

  // read data in the data phase
  logic [31:0] read_value;

  always_comb begin
    case (data_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CTRL: read_value = {31'd0, ctrl_enable};
      INDEX_STATUS: read_value = {30'd0, core_busy_sync, core_reset_sync};
      INDEX_EVENTS: read_value = {29'd0, events};
      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      INDEX_FRAME_COUNT: read_value = frame_count;
      INDEX_DROP_COUNT: read_value = drop_count;
      INDEX_SHORT_COUNT: read_value = short_count;
    endcase
  end

  assign hrdata = read_pending ? read_value : 32'd0;

endmodule
