// Sample input: registers the sample port, packs four samples a word and fills the sample double
// buffer. Each bank is FREE, FILLING, FULL or DECODING. A frame start takes a free bank or, if none
// is free, drops the frame, and a frame start while a bank is filling ends that frame as short.
// The decoder reads its bank through a registered request, three cycles from request to data.

module sccc_sample_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  // sample port
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // control and events
  input  logic        enable_sync,
  output logic        event_short,
  output logic        event_drop,
  output logic        frame_ready,
  input  logic        frame_take,
  input  logic        frame_release,

  // decoder read port
  input  logic        smp_read_enable,
  input  logic [8:0]  smp_read_address,
  output logic [63:0] smp_read_data,

  // sample RAM ports
  output logic        ram0_enable,
  output logic        ram0_write,
  output logic [8:0]  ram0_address,
  output logic [63:0] ram0_write_data,
  input  logic [63:0] ram0_read_data,
  output logic        ram1_enable,
  output logic        ram1_write,
  output logic [8:0]  ram1_address,
  output logic [63:0] ram1_write_data,
  input  logic [63:0] ram1_read_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] DECODING = 2'd3;

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  // port registers
  logic        port_valid;
  logic        port_first;
  logic [15:0] port_sample;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_first <= smp_first;
    end
  end

  always_ff @(posedge clk) begin
    port_sample <= {smp_q, smp_i};
  end

  // packer, sample j of a word in bits 16j+15:16j
  logic        packer_clk;
  logic [63:0] packed_word;

  sccc_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_enable),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    packed_word <= {port_sample, packed_word[63:16]};
  end

  assign ram0_write_data = packed_word;
  assign ram1_write_data = packed_word;

  // bank state
  logic [1:0]  bank_state [2];
  logic [1:0]  bank_state_next [2];
  logic        last_full;
  logic [10:0] sample_index;

  logic        filling_any;
  logic        filling_bank;
  logic        full_both;
  logic        take_bank;
  logic        decoding_bank;
  logic [1:0]  free_after_release;
  logic        start_bank;

  assign filling_any = (bank_state[0] == FILLING) | (bank_state[1] == FILLING);
  assign filling_bank = (bank_state[1] == FILLING);
  assign full_both = (bank_state[0] == FULL) & (bank_state[1] == FULL);
  assign take_bank = full_both ? ~last_full : (bank_state[1] == FULL);
  assign frame_ready = (bank_state[0] == FULL) | (bank_state[1] == FULL);
  assign decoding_bank = (bank_state[1] == DECODING);

  // A release takes effect before a frame start in the same cycle
  assign free_after_release[0] = (bank_state[0] == FREE) | ((bank_state[0] == DECODING) & frame_release);
  assign free_after_release[1] = (bank_state[1] == FREE) | ((bank_state[1] == DECODING) & frame_release);
  assign start_bank = ~free_after_release[0];

  // frame and sample decisions
  logic frame_start;
  logic frame_begin;
  logic frame_restart;
  logic frame_drop;
  logic frame_abort;
  logic sample_accept;
  logic frame_complete;
  logic word_done;

  assign frame_start = port_valid & port_first;
  assign frame_restart = frame_start & enable_sync & filling_any;
  assign frame_begin = frame_start & enable_sync & ~filling_any & (|free_after_release);
  assign frame_drop = frame_start & enable_sync & ~filling_any & ~(|free_after_release);
  assign frame_abort = frame_start & ~enable_sync & filling_any;
  assign sample_accept = port_valid & ~port_first & filling_any;
  assign frame_complete = sample_accept & (sample_index == LAST_SAMPLE);
  assign word_done = sample_accept & (sample_index[1:0] == 2'd3);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_state_next[bank] = bank_state[bank];
      if (bank_state[bank] == DECODING && frame_release) begin
        bank_state_next[bank] = FREE;
      end
      if (bank_state[bank] == FULL && frame_take && take_bank == 1'(bank)) begin
        bank_state_next[bank] = DECODING;
      end
      if (frame_begin && start_bank == 1'(bank)) begin
        bank_state_next[bank] = FILLING;
      end
      if (frame_abort && filling_bank == 1'(bank)) begin
        bank_state_next[bank] = FREE;
      end
      if (frame_complete && filling_bank == 1'(bank)) begin
        bank_state_next[bank] = FULL;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_state[0] <= FREE;
      bank_state[1] <= FREE;
      last_full <= 1'b0;
      sample_index <= 11'd0;
    end else begin
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
      if (frame_complete) begin
        last_full <= filling_bank;
      end
      if (frame_begin || frame_restart) begin
        sample_index <= 11'd1;
      end else if (sample_accept) begin
        sample_index <= sample_index + 11'd1;
      end
    end
  end

  // No reset on purpose: an event decided just before the core reset asserts must still reach the
  // event toggle, which the core reset leaves alone. In reset the port registers are clear, so
  // these clear too.
  always_ff @(posedge clk) begin
    event_short <= frame_restart | frame_abort;
    event_drop <= frame_drop;
  end

  // RAM requests, a fill write to the filling bank or a read of the decoding bank
  logic [1:0] fill_request;
  logic [1:0] read_request;

  assign fill_request[0] = word_done & ~filling_bank;
  assign fill_request[1] = word_done & filling_bank;
  assign read_request[0] = smp_read_enable & (bank_state[0] == DECODING);
  assign read_request[1] = smp_read_enable & decoding_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ram0_enable <= 1'b0;
      ram0_write <= 1'b0;
      ram1_enable <= 1'b0;
      ram1_write <= 1'b0;
    end else begin
      ram0_enable <= fill_request[0] | read_request[0];
      ram0_write <= fill_request[0];
      ram1_enable <= fill_request[1] | read_request[1];
      ram1_write <= fill_request[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_request[0]) begin
      ram0_address <= sample_index[10:2];
    end else if (read_request[0]) begin
      ram0_address <= smp_read_address;
    end
    if (fill_request[1]) begin
      ram1_address <= sample_index[10:2];
    end else if (read_request[1]) begin
      ram1_address <= smp_read_address;
    end
  end

  // read data select, follows the request through the RAM latency
  logic [2:0] read_select;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_select <= 3'd0;
    end else begin
      read_select <= {read_select[1:0], decoding_bank};
    end
  end

  assign smp_read_data = read_select[2] ? ram1_read_data : ram0_read_data;

endmodule
