// Sikara-SCCC decoder top-level testbench
`timescale 1ns / 1ps

module sccc_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_SHORT_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5343_4301;

  localparam logic [31:0] EVENT_FRAME_DONE = 32'h1;
  localparam logic [31:0] EVENT_FRAME_DROPPED = 32'h2;
  localparam logic [31:0] EVENT_SHORT_FRAME = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [2:0] SIZE_DOUBLEWORD = 3'b011;

  // vectors
  localparam int FRAMES_IN_FILES = 11;
  localparam int FRAME_SAMPLES = 2048;
  localparam int FRAME_WORDS = 32;

  // frames 6 to 8 (5, 1 and 3 dB) leave bit errors in the model, which the design must repeat
  localparam int WEAK_FRAME = 6;
  localparam int FAINT_FRAME_A = 7;
  localparam int FAINT_FRAME_B = 8;

  // noiseless frames at amplitude 127 and 90, held to the transmitted bits and not to the model
  localparam int STRONG_FRAME_A = 9;
  localparam int STRONG_FRAME_B = 10;

  // random traffic draws from the frames held to the model
  localparam int MODEL_FRAMES = 9;

  function automatic bit frame_is_weak(input int frame);
    return frame >= WEAK_FRAME && frame <= FAINT_FRAME_B;
  endfunction

  function automatic bit frame_is_strong(input int frame);
    return frame >= STRONG_FRAME_A;
  endfunction

  function automatic string reference_of(input int frame);
    string name;
    name = "model";
    if (frame_is_strong(frame)) begin
      name = "sent";
    end
    return name;
  endfunction

  // throughput target
  localparam int FRAME_CYCLES_LIMIT = 58000;

  // reset rules of the interface specification
  localparam int CORE_RESET_MIN_CYCLES = 4;
  localparam real AHB_RESET_MIN_AHB_CYCLES = 2.0;
  localparam int AHB_RESET_MIN_CORE_CYCLES = 4;
  // a sample at this clk_core edge after rst_core_n rises is taken
  localparam int CORE_FIRST_SAMPLE_EDGE = 4;
  // out_valid is low at this clk_core edge, counting the edges that see rst_core_n low
  localparam int CORE_RESET_OUTPUT_EDGES = 4;
  // an event whose toggle flips this long after the fabric reset ends is counted
  localparam real EVENT_BLIND_NS = 40.0;
  // EVENTS and the counters change at the third or fourth clk_ahb edge after a toggle flips
  localparam int EVENT_EDGES_EARLIEST = 3;
  localparam int EVENT_EDGES_LATEST = 4;
  // the decoder finishes a frame within this many clk_core cycles
  localparam int FRAME_LATENCY_LIMIT = 58000;

  localparam real AHB_PERIOD_NS = 20.0;

  // ports
  logic clk_core;
  logic rst_core_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [7:0] smp_i = 8'h0;
  logic [7:0] smp_q = 8'h0;
  wire out_valid;
  wire [31:0] out_data;
  wire out_last;
  logic out_ready = 1'b1;
  logic clk_ahb;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire [7:0] scan_out;

  sccc_decoder dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .clk_ahb(clk_ahb),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shared state gets its start value at the declaration. Verilator 5.046 treats a variable that
  // the main initial block assigns as constant within that block, even after other processes
  // change it.

  // run selection
  string test_name;
  int seed;
  real core_period_ns;

  // error count
  int errors = 0;
  bit finished = 1'b0;

  // edge numbers: a process woken by an edge sees the number of that edge
  longint core_cycle = 0;
  longint ahb_cycle = 0;

  // output monitor state
  int expected_frames [$];
  int word_index = 0;
  int frames_out = 0;
  bit ignore_output = 1'b0;
  bit monitor_armed = 1'b0;

  // xorshift generator, independent of the simulator's
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("BENCH FAIL %s (core cycle %0d, %0t)", message, core_cycle, $time);
    end
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endtask

  // vectors from the reference model
  logic [15:0] sample_memory [0:FRAMES_IN_FILES * FRAME_SAMPLES - 1];
  logic [31:0] decoded_memory [0:FRAMES_IN_FILES * FRAME_WORDS - 1];
  logic [31:0] sent_memory [0:FRAMES_IN_FILES * FRAME_WORDS - 1];

  task automatic load_vectors();
    int handle;
    int bit_errors;
    string names [3];
    names[0] = "tests/cases/samples.hex";
    names[1] = "tests/cases/decoded.hex";
    names[2] = "tests/cases/sent.hex";
    foreach (names[n]) begin
      handle = $fopen(names[n], "r");
      if (handle == 0) begin
        $display("BENCH FAIL cannot open %s (runs start in the project root)", names[n]);
        $fatal(1, "missing vectors");
      end
      $fclose(handle);
    end

    // sentinels catch short files
    sample_memory[FRAMES_IN_FILES * FRAME_SAMPLES - 1] = 16'h8181;
    decoded_memory[FRAMES_IN_FILES * FRAME_WORDS - 1] = 32'h8181_8181;
    sent_memory[FRAMES_IN_FILES * FRAME_WORDS - 1] = 32'h8181_8181;
    $readmemh("tests/cases/samples.hex", sample_memory);
    $readmemh("tests/cases/decoded.hex", decoded_memory);
    $readmemh("tests/cases/sent.hex", sent_memory);
    if (sample_memory[FRAMES_IN_FILES * FRAME_SAMPLES - 1] == 16'h8181
        || decoded_memory[FRAMES_IN_FILES * FRAME_WORDS - 1] == 32'h8181_8181
        || sent_memory[FRAMES_IN_FILES * FRAME_WORDS - 1] == 32'h8181_8181) begin
      fail("vectors shorter than eleven frames");
    end

    // the model decodes the clean and 7 dB frames without error
    for (int frame = 0; frame < FRAMES_IN_FILES; frame++) begin
      bit_errors = 0;
      for (int word = 0; word < FRAME_WORDS; word++) begin
        bit_errors += $countones(decoded_memory[frame * FRAME_WORDS + word] ^ sent_memory[frame * FRAME_WORDS + word]);
      end
      if (!frame_is_weak(frame) && !frame_is_strong(frame) && bit_errors != 0) begin
        fail($sformatf("vectors: the model decodes frame %0d with %0d bit errors", frame, bit_errors));
      end
      if (frame_is_weak(frame) || frame_is_strong(frame)) begin
        note($sformatf("frame %0d: the model leaves %0d bit errors against the transmitted bits", frame, bit_errors));
      end
    end
  endtask

  // clocks
  initial begin
    core_period_ns = 8.62;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ahb = 1'b0;
    #(3.105);
    forever begin
      #(AHB_PERIOD_NS / 2.0);
      clk_ahb = ~clk_ahb;
    end
  end

  // cycle counters and edge times
  localparam int EDGE_RING = 8192;
  real ahb_edge_time [EDGE_RING];

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ahb) begin
    ahb_cycle <= ahb_cycle + 1;
    ahb_edge_time[ahb_cycle % EDGE_RING] = $realtime;
  end

  // number of the k-th clk_ahb edge after a time, from the recorded edges
  function automatic longint ahb_edge_after(input real moment, input int k);
    longint found;
    int seen;
    found = -1;
    seen = 0;
    for (longint number = ahb_cycle - EDGE_RING + 1; number <= ahb_cycle; number++) begin
      if (number >= 0 && found < 0 && ahb_edge_time[number % EDGE_RING] > moment) begin
        seen = seen + 1;
        if (seen == k) begin
          found = number;
        end
      end
    end
    return found;
  endfunction

  // watchdog
  longint watchdog_cycles = 100000;

  always @(posedge clk_core) begin
    if (!finished && core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d clk_core cycles", test_name, core_cycle);
      $fatal(1, "watchdog");
    end
  end

  // AHB-Lite bus with one other slave
  logic ahb_data_ours = 1'b0;
  logic ahb_data_read = 1'b0;
  logic ahb_other_ready = 1'b1;
  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : ahb_other_ready;

  localparam int AHB_SLOTS = 64;
  int command_count = 0;
  logic command_select [AHB_SLOTS];
  logic [1:0] command_trans [AHB_SLOTS];
  logic command_write [AHB_SLOTS];
  logic [11:0] command_address [AHB_SLOTS];
  logic [2:0] command_size [AHB_SLOTS];
  logic [31:0] command_wdata [AHB_SLOTS];
  int command_other_waits [AHB_SLOTS];
  logic command_cancel_next [AHB_SLOTS];
  logic [31:0] result_rdata [AHB_SLOTS];
  logic result_error [AHB_SLOTS];
  logic result_cancelled [AHB_SLOTS];
  longint result_edge [AHB_SLOTS];
  bit ahb_busy = 1'b0;
  event ahb_data_phase_done;

  task automatic ahb_begin();
    command_count = 0;
  endtask

  task automatic ahb_add(input logic select, input logic [1:0] trans, input logic write, input logic [11:0] address,
                         input logic [2:0] size, input logic [31:0] wdata);
    command_select[command_count] = select;
    command_trans[command_count] = trans;
    command_write[command_count] = write;
    command_address[command_count] = address;
    command_size[command_count] = size;
    command_wdata[command_count] = wdata;
    command_other_waits[command_count] = 0;
    command_cancel_next[command_count] = 1'b0;
    result_cancelled[command_count] = 1'b0;
    result_error[command_count] = 1'b0;
    result_rdata[command_count] = 32'h0;
    command_count = command_count + 1;
  endtask

  task automatic ahb_add_read(input logic [11:0] address);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, address, SIZE_WORD, random_word());
  endtask

  task automatic ahb_add_write(input logic [11:0] address, input logic [31:0] data);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, address, SIZE_WORD, data);
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = random_word();
    ahb_hwrite = random_word();
    ahb_hsize = SIZE_WORD;
  endtask

  task automatic ahb_drive_address(input int index);
    if (index < 0) begin
      ahb_drive_idle();
    end else begin
      ahb_hsel = command_select[index];
      ahb_htrans = command_trans[index];
      ahb_haddr = command_address[index];
      ahb_hwrite = command_write[index];
      ahb_hsize = command_size[index];
    end
  endtask

  // Pipelined master: one address phase a cycle, ERROR in two cycles, waits only from the other slave.
  // Inputs change at the falling edge of clk_ahb and are sampled at the rising edge.
  task automatic ahb_execute(input bit start_now = 1'b0);
    int next_index;
    int address_index;
    int data_index;
    bit ready;
    bit error_first;
    int waits_left;
    if (ahb_busy) begin
      fail("two AHB sequences at once in the bench");
    end
    ahb_busy = 1'b1;
    next_index = 0;
    data_index = -1;
    error_first = 1'b0;
    waits_left = 0;
    if (!start_now) begin
      @(negedge clk_ahb);
    end
    address_index = (command_count > 0) ? 0 : -1;
    next_index = 1;
    ahb_drive_address(address_index);
    ahb_data_ours = 1'b0;
    ahb_data_read = 1'b0;
    ahb_other_ready = 1'b1;
    forever begin
      @(posedge clk_ahb);
      ready = ahb_hready;
      if (ready) begin
        if (data_index >= 0) begin
          result_edge[data_index] = ahb_cycle;
          if (command_select[data_index]) begin
            result_rdata[data_index] = ahb_hrdata;
            if (error_first) begin
              if (!ahb_hresp) begin
                fail($sformatf("AHB %h: ERROR without HRESP in its second cycle", command_address[data_index]));
              end
              if (ahb_hrdata !== 32'h0) begin
                fail($sformatf("AHB %h: ERROR response with read data %h", command_address[data_index], ahb_hrdata));
              end
              result_error[data_index] = 1'b1;
            end else begin
              if (ahb_hresp) begin
                fail($sformatf("AHB %h: HRESP high with HREADYOUT high and no first ERROR cycle", command_address[data_index]));
                result_error[data_index] = 1'b1;
              end else begin
                result_error[data_index] = 1'b0;
              end
            end
          end else begin
            result_error[data_index] = 1'b0;
          end
          -> ahb_data_phase_done;
        end
        error_first = 1'b0;
        data_index = address_index;
      end else if (data_index >= 0 && command_select[data_index]) begin
        if (!ahb_hresp) begin
          fail($sformatf("AHB %h: wait state without ERROR", command_address[data_index]));
        end else if (error_first) begin
          fail($sformatf("AHB %h: first ERROR cycle repeated", command_address[data_index]));
        end
        error_first = 1'b1;
      end
      if (ready && data_index < 0 && next_index >= command_count) begin
        break;
      end
      @(negedge clk_ahb);
      if (ready) begin
        if (next_index < command_count) begin
          address_index = next_index;
          next_index = next_index + 1;
        end else begin
          address_index = -1;
        end
        ahb_drive_address(address_index);
        if (data_index >= 0) begin
          ahb_hwdata = command_wdata[data_index];
          ahb_data_ours = command_select[data_index];
          ahb_data_read = command_select[data_index] && command_trans[data_index][1] && !command_write[data_index];
          waits_left = command_select[data_index] ? 0 : command_other_waits[data_index];
        end else begin
          ahb_hwdata = random_word();
          ahb_data_ours = 1'b0;
          ahb_data_read = 1'b0;
          waits_left = 0;
        end
        ahb_other_ready = (waits_left == 0);
      end else begin
        // a master may drop the next transfer in the first ERROR cycle
        if (error_first && command_cancel_next[data_index] && address_index >= 0) begin
          result_cancelled[address_index] = 1'b1;
          address_index = -1;
          ahb_drive_idle();
        end
        if (waits_left > 0) begin
          waits_left = waits_left - 1;
        end
        ahb_other_ready = (waits_left == 0);
      end
    end
    @(negedge clk_ahb);
    ahb_drive_idle();
    ahb_data_ours = 1'b0;
    ahb_data_read = 1'b0;
    ahb_other_ready = 1'b1;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_begin();
    ahb_add_write(address, data);
    ahb_execute();
    if (result_error[0]) begin
      fail($sformatf("AHB write %h: ERROR response", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_begin();
    ahb_add_read(address);
    ahb_execute();
    if (result_error[0]) begin
      fail($sformatf("AHB read %h: ERROR response", address));
    end
    data = result_rdata[0];
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic ahb_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_ahb);
    end
  endtask

  // outputs outside data phases and in reset, judged once the reset has acted at an edge
  bit ahb_armed = 1'b0;

  always @(posedge clk_ahb) begin
    if (!ahb_armed) begin
      ahb_armed = !ahb_hresetn;
    end else if (!finished && !ahb_data_ours && ahb_hreadyout !== 1'b1) begin
      fail("HREADYOUT low outside a data phase of this slave");
    end
    if (ahb_armed && !finished && !ahb_data_ours && ahb_hresp !== 1'b0) begin
      fail("HRESP high outside a data phase of this slave");
    end
    if (ahb_armed && !finished && !ahb_data_read && ahb_hrdata !== 32'h0) begin
      fail($sformatf("HRDATA %h outside a read data phase", ahb_hrdata));
    end
    if (ahb_armed && !finished && !ahb_hresetn && ahb_irq !== 1'b0) begin
      fail("ahb_irq high during the fabric reset");
    end
  end

  // interrupt trace, one entry per clk_ahb edge
  localparam int IRQ_TRACE = 8192;
  logic irq_trace [IRQ_TRACE];

  always @(posedge clk_ahb) begin
    irq_trace[ahb_cycle % IRQ_TRACE] = ahb_irq;
  end

  // sample input
  // time of the clk_core edge that samples the latest frame start
  real first_sample_time;

  task automatic sample_cycle(input logic valid, input logic first, input logic [15:0] value);
    @(negedge clk_core);
    smp_valid = valid;
    smp_first = first;
    smp_q = value[15:8];
    smp_i = value[7:0];
    if (valid && first) begin
      first_sample_time = $realtime + core_period_ns / 2.0;
    end
  endtask

  // idle cycles carry random data and smp_first, which must be ignored
  task automatic sample_idle(input int cycles);
    repeat (cycles) begin
      sample_cycle(1'b0, random_word(), random_word());
    end
  endtask

  // pace 0: every cycle; 1: random gaps; n > 1: one sample every n cycles (4 is the converter rate)
  task automatic sample_gap(input int pace);
    if (pace == 1) begin
      sample_idle(random_range(0, 5));
    end else if (pace > 1) begin
      sample_idle(pace - 1);
    end
  endtask

  task automatic send_samples(input int frame, input int first_sample, input int count, input bit with_first, input int pace);
    for (int n = 0; n < count; n++) begin
      sample_gap(pace);
      sample_cycle(1'b1, with_first && n == 0, sample_memory[frame * FRAME_SAMPLES + (first_sample + n) % FRAME_SAMPLES]);
    end
    sample_cycle(1'b0, 1'b0, random_word());
  endtask

  longint frame_complete_cycle;

  task automatic send_frame(input int frame, input int pace = 0);
    send_samples(frame, 0, FRAME_SAMPLES, 1'b1, pace);
    frame_complete_cycle = core_cycle;
  endtask

  // samples past the end of a frame, never marked first
  task automatic send_extra(input int count);
    for (int n = 0; n < count; n++) begin
      sample_cycle(1'b1, 1'b0, random_word());
    end
    sample_cycle(1'b0, 1'b0, random_word());
  endtask

  // output ready: 0 always high, 1 random with ready_percent
  int ready_mode = 0;
  int ready_percent = 100;
  int stall_cycles_left = 0;
  int stall_request_frame = -1;
  int stall_request_word = 0;
  int stall_length = 0;

  bit hold_last_word = 1'b0;

  always @(negedge clk_core) begin
    if (hold_last_word && word_index == FRAME_WORDS - 1) begin
      out_ready = 1'b0;
    end else if (stall_cycles_left > 0) begin
      stall_cycles_left = stall_cycles_left - 1;
      out_ready = 1'b0;
    end else if (stall_request_frame >= 0 && frames_out == stall_request_frame && word_index == stall_request_word) begin
      stall_request_frame = -1;
      stall_cycles_left = stall_length - 1;
      out_ready = 1'b0;
      note($sformatf("output stalled for %0d cycles at word %0d", stall_length, word_index));
    end else if (ready_mode == 1) begin
      out_ready = random_range(0, 99) < ready_percent;
    end else begin
      out_ready = 1'b1;
    end
  end

  // output monitor
  int frame_word_errors = 0;
  int frame_bit_errors = 0;
  longint out_last_cycles [$];
  longint out_last_times [$];
  real last_out_last_time;
  longint first_word_cycle;
  bit ready_whole_frame;
  int core_reset_edges = 0;
  int edges_since_core_reset = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = 32'h0;
  logic previous_last = 1'b0;

  always @(posedge clk_core) begin
    int frame;
    int bit_errors;
    logic [31:0] expected;
    if (!rst_core_n) begin
      core_reset_edges = core_reset_edges + 1;
      edges_since_core_reset = 0;
    end else begin
      core_reset_edges = 0;
      edges_since_core_reset = edges_since_core_reset + 1;
    end

    // the core reset drops every frame in flight
    if (core_reset_edges == CORE_RESET_OUTPUT_EDGES) begin
      monitor_armed = 1'b1;
      if (expected_frames.size() > 0 || word_index != 0) begin
        note($sformatf("core reset drops %0d expected frames (word %0d of the first)", expected_frames.size(), word_index));
      end
      expected_frames.delete();
      word_index = 0;
      frame_word_errors = 0;
      frame_bit_errors = 0;
    end
    if (core_reset_edges >= CORE_RESET_OUTPUT_EDGES && out_valid !== 1'b0) begin
      fail("out_valid high during the core reset");
    end

    // a word offered stays until taken
    if (monitor_armed && !finished && previous_valid && !previous_ready && edges_since_core_reset > CORE_RESET_OUTPUT_EDGES) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid withdrawn before its transfer");
      end else if (out_data !== previous_data || out_last !== previous_last) begin
        fail("out_data or out_last changed while stalled");
      end
    end

    if (monitor_armed && !ignore_output && out_valid === 1'b1 && out_ready && core_reset_edges < CORE_RESET_OUTPUT_EDGES) begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("unexpected output word %h (no frame expected)", out_data));
      end else begin
        frame = expected_frames[0];
        expected = frame_is_strong(frame) ? sent_memory[frame * FRAME_WORDS + word_index]
                                          : decoded_memory[frame * FRAME_WORDS + word_index];
        if (word_index == 0) begin
          first_word_cycle = core_cycle;
          ready_whole_frame = 1'b1;
        end
        if (out_data !== expected) begin
          frame_word_errors = frame_word_errors + 1;
          if (frame_word_errors <= 4) begin
            fail($sformatf("frame %0d word %0d: out_data %h, %s %h", frame, word_index, out_data, reference_of(frame),
                           expected));
          end
        end
        frame_bit_errors += $countones(out_data ^ sent_memory[frame * FRAME_WORDS + word_index]);
        if (out_last !== (word_index == FRAME_WORDS - 1)) begin
          fail($sformatf("frame %0d word %0d: out_last %b", frame, word_index, out_last));
        end
        word_index = word_index + 1;
        if (word_index == FRAME_WORDS) begin
          last_out_last_time = $realtime;
          if (ready_whole_frame && core_cycle - first_word_cycle != FRAME_WORDS - 1) begin
            fail($sformatf("frame %0d: 32 words took %0d cycles with out_ready high throughout", frame,
                           core_cycle - first_word_cycle + 1));
          end
          bit_errors = 0;
          for (int word = 0; word < FRAME_WORDS; word++) begin
            bit_errors += $countones(decoded_memory[frame * FRAME_WORDS + word] ^ sent_memory[frame * FRAME_WORDS + word]);
          end
          note($sformatf("frame %0d out: %0d of 32 words differ from the %s words; %0d bit errors against the transmitted bits (model %0d)",
                         frame, frame_word_errors, reference_of(frame), frame_bit_errors, bit_errors));
          if (!frame_is_weak(frame) && frame_bit_errors != 0) begin
            fail($sformatf("frame %0d: %0d decoded bits differ from the transmitted bits", frame, frame_bit_errors));
          end
          expected_frames.pop_front();
          word_index = 0;
          frame_word_errors = 0;
          frame_bit_errors = 0;
          frames_out = frames_out + 1;
          out_last_cycles.push_back(core_cycle);
          out_last_times.push_back(longint'($realtime));
        end
      end
    end
    if (!out_ready) begin
      ready_whole_frame = 1'b0;
    end
    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_data = out_data;
    previous_last = out_last;
  end

  task automatic expect_frame(input int frame);
    expected_frames.push_back(frame);
  endtask

  task automatic wait_frames_out(input int count);
    wait (frames_out >= count);
    @(posedge clk_core);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  // no word may come while nothing is expected
  task automatic expect_silence(input int cycles);
    int count_before;
    count_before = frames_out;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    if (frames_out != count_before) begin
      fail("frames sent while none was expected");
    end
  endtask

  // resets
  // low for exactly `cycles` rising edges of clk_core, released at the same point of the cycle
  task automatic core_reset_pulse(input int cycles, input real phase = 0.3);
    @(posedge clk_core);
    #(phase * core_period_ns);
    rst_core_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    #(phase * core_period_ns);
    rst_core_n = 1'b1;
  endtask

  // wait until the sample presented at the next clk_core edge is the first one taken
  task automatic core_after_reset();
    repeat (CORE_FIRST_SAMPLE_EDGE - 1) begin
      @(posedge clk_core);
    end
  endtask

  // asserted at any time, released 1 ns after the first clk_ahb edge that keeps it low for
  // the minimum time, as a system releases HRESETn
  real fabric_reset_start = 0.0;
  real fabric_reset_end = 0.0;

  task automatic ahb_reset_pulse(input real minimum_ns);
    fabric_reset_start = $realtime;
    ahb_hresetn = 1'b0;
    #(minimum_ns - 1.0);
    @(posedge clk_ahb);
    #(1.0);
    ahb_hresetn = 1'b1;
    fabric_reset_end = $realtime;
    if (fabric_reset_end - fabric_reset_start < minimum_ns) begin
      fail("bench: fabric reset shorter than its minimum");
    end
  endtask

  function automatic real ahb_reset_minimum_ns();
    real by_ahb;
    real by_core;
    by_ahb = AHB_RESET_MIN_AHB_CYCLES * AHB_PERIOD_NS;
    by_core = AHB_RESET_MIN_CORE_CYCLES * core_period_ns;
    return (by_ahb > by_core) ? by_ahb : by_core;
  endfunction

  // reset of both domains at the start of every run
  task automatic start_run();
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_core(20);
    @(posedge clk_ahb);
    #(1.0);
    ahb_hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(4);
    ahb_write(ADDRESS_CTRL, 32'h1);
    wait_core(8);
  endtask

  // counters and events through the register slave
  task automatic check_counts(input int done, input int dropped, input int short_frames, input string what);
    ahb_expect(ADDRESS_FRAME_COUNT, done, {what, ", FRAME_COUNT"});
    ahb_expect(ADDRESS_DROP_COUNT, dropped, {what, ", DROP_COUNT"});
    ahb_expect(ADDRESS_SHORT_COUNT, short_frames, {what, ", SHORT_COUNT"});
  endtask

  task automatic read_counts(output int done, output int dropped, output int short_frames);
    logic [31:0] value;
    ahb_read(ADDRESS_FRAME_COUNT, value);
    done = value;
    ahb_read(ADDRESS_DROP_COUNT, value);
    dropped = value;
    ahb_read(ADDRESS_SHORT_COUNT, value);
    short_frames = value;
  endtask

  // Reads completed back to back in results 0 to count - 1 against one toggle flip: a read whose
  // data phase starts before the earliest update edge sees the old value, one that starts at or
  // after the latest sees the new value.
  task automatic check_event_latency(input real flip_earliest, input real flip_latest, input logic [31:0] old_value,
                                     input int count, input string what);
    longint earliest;
    longint latest;
    longint data_start;
    bit seen_new;
    earliest = ahb_edge_after(flip_earliest, EVENT_EDGES_EARLIEST);
    latest = ahb_edge_after(flip_latest, EVENT_EDGES_LATEST);
    seen_new = 1'b0;
    if (earliest < 0 || latest < 0) begin
      fail($sformatf("%s: bench could not place the event among the clk_ahb edges", what));
    end
    for (int n = 0; n < count; n++) begin
      data_start = result_edge[n] - 1;
      if (data_start < earliest && result_rdata[n] !== old_value) begin
        fail($sformatf("%s: read in the data phase from edge %0d sees %0d, the update is due at edge %0d or %0d",
                       what, data_start, result_rdata[n], earliest, latest));
      end
      if (data_start >= latest && result_rdata[n] !== old_value + 1) begin
        fail($sformatf("%s: read in the data phase from edge %0d sees %0d, the update was due at edge %0d or %0d",
                       what, data_start, result_rdata[n], earliest, latest));
      end
      if (data_start >= latest) begin
        seen_new = 1'b1;
      end
    end
    if (!seen_new) begin
      fail($sformatf("%s: no read after the event's latest update edge", what));
    end
  endtask

  // crossing time of an event into the fabric counters, with margin
  task automatic settle_events();
    wait_core(8);
    ahb_wait(8);
  endtask

  task automatic finish_run();
    $display("[%0d] run %s: %0d frames out, %0d errors", core_cycle, test_name, frames_out, errors);
    if (expected_frames.size() != 0) begin
      fail($sformatf("%0d expected frames never sent", expected_frames.size()));
    end
    $display("FIGURE cycles %0d", core_cycle);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // workload: frames 2 to 5 back to back, samples ahead of the decoder, out_ready high

  task automatic test_workload();
    longint interval;
    longint largest;
    longint first_complete;
    watchdog_cycles = 300000;
    start_run();
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        send_frame(2);
        expect_frame(2);
        first_complete = frame_complete_cycle;
        send_frame(3);
        expect_frame(3);
        wait_frames_out(1);
        send_frame(4);
        expect_frame(4);
        wait_frames_out(2);
        send_frame(5);
        expect_frame(5);
      end
      begin
        wait_core(6000);
        ahb_expect(ADDRESS_STATUS, STATUS_BUSY, "decoding");
      end
    join
    wait_frames_out(4);
    settle_events();
    check_counts(4, 0, 0, "workload");
    ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DONE, "workload events");
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low with FRAME_DONE enabled and pending");
    end
    ahb_expect(ADDRESS_STATUS, 32'h0, "idle after the workload");
    largest = 0;
    for (int n = 1; n < out_last_cycles.size(); n++) begin
      interval = out_last_cycles[n] - out_last_cycles[n - 1];
      note($sformatf("frame interval %0d cycles", interval));
      if (interval > largest) begin
        largest = interval;
      end
    end
    $display("FIGURE frame_cycles %0d", largest);
    $display("FIGURE frame_latency %0d", out_last_cycles[0] - first_complete);
    if (out_last_cycles[0] - first_complete > FRAME_LATENCY_LIMIT) begin
      fail($sformatf("first frame finished %0d cycles after its last sample", out_last_cycles[0] - first_complete));
    end
    $display("FIGURE steady_start_ns %0d", out_last_times[0]);
    $display("FIGURE steady_end_ns %0d", out_last_times[out_last_times.size() - 1]);
    if (largest > FRAME_CYCLES_LIMIT) begin
      fail($sformatf("frame_cycles %0d over %0d", largest, FRAME_CYCLES_LIMIT));
    end
    if (out_last_cycles.size() != 4) begin
      fail("workload did not send four frames");
    end
  endtask

  // noisy: the weak frame and the two noiseless ones, samples at the converter rate with gaps,
  // then the two strong frames with a sample in every cycle

  task automatic test_noisy();
    watchdog_cycles = 350000;
    start_run();
    send_frame(WEAK_FRAME, 4);
    expect_frame(WEAK_FRAME);
    send_frame(0, 1);
    expect_frame(0);
    wait_frames_out(1);
    send_frame(1, 4);
    expect_frame(1);
    wait_frames_out(2);
    send_frame(STRONG_FRAME_A);
    expect_frame(STRONG_FRAME_A);
    wait_frames_out(3);
    send_frame(STRONG_FRAME_B);
    expect_frame(STRONG_FRAME_B);
    wait_frames_out(5);
    settle_events();
    check_counts(5, 0, 0, "noisy");
  endtask

  // backpressure: random out_ready and one long stall inside a frame's words

  task automatic test_backpressure();
    int first_frame;
    int second_frame;
    watchdog_cycles = 200000;
    first_frame = seed % MODEL_FRAMES;
    second_frame = (seed + 3) % MODEL_FRAMES;
    ready_percent = random_range(25, 75);
    note($sformatf("out_ready high %0d%% of cycles, frames %0d and %0d", ready_percent, first_frame, second_frame));
    start_run();
    ready_mode = 1;
    stall_request_frame = 0;
    stall_request_word = random_range(1, 30);
    stall_length = random_range(3000, 6000);
    send_frame(first_frame);
    expect_frame(first_frame);
    send_frame(second_frame);
    expect_frame(second_frame);
    wait_frames_out(2);
    if (stall_request_frame >= 0) begin
      fail("the long output stall never happened");
    end
    settle_events();
    check_counts(2, 0, 0, "backpressure");
  endtask

  // drop: a frame that finds both sample buffers taken

  task automatic test_drop();
    logic [31:0] previous;
    int increments;
    real flip_time;
    watchdog_cycles = 240000;
    start_run();
    ahb_write(ADDRESS_IRQ_ENABLE, EVENT_FRAME_DROPPED);
    send_frame(2);
    expect_frame(2);
    send_frame(3);
    expect_frame(3);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high before any drop");
    end

    // DROP_COUNT read in every cycle while a frame start is dropped; its samples come slowly
    // and go on after a buffer has become free, and are still ignored
    fork
      begin
        wait_core(4);
        send_samples(4, 0, 1, 1'b1, 0);
        flip_time = first_sample_time;
        send_samples(4, 1, FRAME_SAMPLES - 1, 1'b0, 30);
      end
      begin
        ahb_begin();
        for (int n = 0; n < 40; n++) begin
          ahb_add_read(ADDRESS_DROP_COUNT);
        end
        ahb_execute();
        check_event_latency(flip_time + core_period_ns, flip_time + 2.0 * core_period_ns, 32'h0, 40, "DROP_COUNT");
        increments = 0;
        previous = result_rdata[0];
        for (int n = 1; n < 40; n++) begin
          if (result_rdata[n] != previous) begin
            increments += result_rdata[n] - previous;
          end
          previous = result_rdata[n];
        end
        if (increments != 1) begin
          fail($sformatf("DROP_COUNT rose by %0d during back-to-back reads, expected 1", increments));
        end
        settle_events();
        check_counts(0, 1, 0, "after the drop");
        ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DROPPED, "after the drop");
        if (ahb_irq !== 1'b1) begin
          fail("ahb_irq low after a drop with FRAME_DROPPED enabled");
        end

        // W1C: a zero leaves the bit, a one clears it, the interrupt follows
        ahb_write(ADDRESS_EVENTS, 32'h0);
        ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DROPPED, "EVENTS after writing 0");
        ahb_write(ADDRESS_EVENTS, EVENT_FRAME_DROPPED);
        ahb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS after writing 1");
        ahb_wait(2);
        if (ahb_irq !== 1'b0) begin
          fail("ahb_irq high after FRAME_DROPPED was cleared");
        end
      end
    join
    if (frames_out != 1) begin
      fail("the dropped frame's samples did not span the release of a buffer");
    end

    // the next frame, then a second drop while one frame decodes and one waits
    send_frame(5);
    expect_frame(5);
    send_frame(6);
    wait_frames_out(3);
    settle_events();
    check_counts(3, 2, 0, "drop");
    ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DONE | EVENT_FRAME_DROPPED, "drop events");
  endtask

  // short and long frames, a new start inside a frame

  task automatic test_short();
    watchdog_cycles = 230000;
    start_run();

    // a restarted frame decodes from its new start
    send_samples(4, 0, 700, 1'b1, 0);
    send_frame(3);
    expect_frame(3);
    settle_events();
    check_counts(0, 0, 1, "one restart");
    ahb_expect(ADDRESS_EVENTS, EVENT_SHORT_FRAME, "one restart");

    // a long frame: samples past 2048 are ignored
    send_samples(6, 0, 2047, 1'b1, 1);
    send_frame(5);
    send_extra(700);
    expect_frame(5);
    settle_events();
    check_counts(0, 0, 2, "restart one sample short");

    // one more restart after the long frame: the next frame still decodes
    wait_frames_out(1);
    send_samples(0, 0, 1500, 1'b1, 1);
    sample_idle(200);
    send_frame(2);
    expect_frame(2);
    wait_frames_out(3);
    settle_events();
    check_counts(3, 0, 3, "short");
  endtask

  // frames A, B, A: the second A decodes as the first. Both are low-SNR frames, whose
  // decisions depend on every stored metric, so carried state or a wrong metric bit shows.

  task automatic test_aba();
    watchdog_cycles = 230000;
    start_run();
    send_frame(FAINT_FRAME_A);
    expect_frame(FAINT_FRAME_A);
    send_frame(FAINT_FRAME_B);
    expect_frame(FAINT_FRAME_B);
    wait_frames_out(1);
    send_frame(FAINT_FRAME_A);
    expect_frame(FAINT_FRAME_A);
    wait_frames_out(3);
  endtask

  // enable: sampled at an accepted frame start; frames accepted before clearing it are sent

  task automatic test_enable();
    watchdog_cycles = 240000;
    start_run();
    send_frame(2);
    expect_frame(2);
    send_frame(0);
    expect_frame(0);

    // cleared with one frame decoding and one waiting
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_wait(2);
    wait_core(6);
    send_frame(4);
    settle_events();
    check_counts(0, 0, 0, "a frame start with ENABLE clear");

    // a start with ENABLE clear ends a frame being filled as short
    wait_frames_out(1);
    ahb_write(ADDRESS_CTRL, 32'h1);
    ahb_wait(2);
    wait_core(6);
    send_samples(5, 0, 600, 1'b1, 0);
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_wait(2);
    wait_core(6);
    send_samples(1, 0, 300, 1'b1, 0);
    settle_events();
    check_counts(1, 0, 1, "a start with ENABLE clear during a fill");

    // cleared while an accepted frame fills: it is still decoded
    ahb_write(ADDRESS_CTRL, 32'h1);
    ahb_wait(2);
    wait_core(6);
    fork
      begin
        send_frame(5);
        expect_frame(5);
      end
      begin
        wait_core(900);
        ahb_write(ADDRESS_CTRL, 32'h0);
      end
    join
    wait_frames_out(3);
    settle_events();
    check_counts(3, 0, 1, "enable");
    expect_silence(200);

    // ENABLE seen by a frame start at the first and third clk_core edge after the write
    enable_trial(32'h1, 3, 1, "ENABLE set, start at the third edge");
    enable_trial(32'h0, 3, 1, "ENABLE cleared, start at the third edge");
    enable_trial(32'h1, 1, 0, "ENABLE set, start at the first edge");
    enable_trial(32'h0, 1, 2, "ENABLE cleared, start at the first edge");
  endtask

  // The trial's frame start meets a write of ENABLE; a second start later with ENABLE settled
  // tells from the short-frame count whether the first was stored or ignored.
  task automatic enable_trial(input logic [31:0] enable, input int edge_number, input int short_expected, input string what);
    logic [31:0] count_start;
    logic [31:0] count_end;
    ahb_read(ADDRESS_SHORT_COUNT, count_start);
    fork
      ahb_write(ADDRESS_CTRL, enable);
      begin
        @(ahb_data_phase_done);
        #(0.001);
        repeat (edge_number - 1) begin
          @(posedge clk_core);
        end
        #(0.001);
        smp_valid = 1'b1;
        smp_first = 1'b1;
        {smp_q, smp_i} = 16'h0;
        @(posedge clk_core);
        #(0.001);
        smp_valid = 1'b0;
        smp_first = 1'b0;
      end
    join
    wait_core(10);
    send_samples(1, 0, 8, 1'b1, 0);
    settle_events();
    ahb_read(ADDRESS_SHORT_COUNT, count_end);
    if (count_end - count_start != short_expected) begin
      fail($sformatf("%s: %0d short frames, expected %0d", what, count_end - count_start, short_expected));
    end
  endtask

  // AHB: registers, responses, ordering, the first cycle after the fabric reset

  task automatic ahb_check_error(input int index, input bit expected, input string what);
    if (result_error[index] !== expected) begin
      fail($sformatf("%s: %s response", what, result_error[index] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    longint event_edge;
    longint write_edge;
    real flip_first;
    int boundary_hits;
    int done;
    int dropped;
    int short_frames;
    int short_before;
    watchdog_cycles = 150000;

    // write and read of CTRL in the first cycle after the fabric reset
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_core(20);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(6);
    @(posedge clk_ahb);
    #(1.0);
    ahb_hresetn = 1'b1;
    ahb_begin();
    ahb_add_write(ADDRESS_CTRL, 32'h1);
    ahb_add_read(ADDRESS_CTRL);
    ahb_execute(1'b1);
    ahb_check_error(0, 1'b0, "write of CTRL in the first cycle");
    ahb_check_error(1, 1'b0, "read of CTRL in the second cycle");
    if (result_rdata[1] !== 32'h1) begin
      fail($sformatf("CTRL written in the first cycle after the fabric reset reads %h", result_rdata[1]));
    end

    // reset values
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID");
    ahb_expect(ADDRESS_CTRL, 32'h1, "CTRL");
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS after reset");
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    check_counts(0, 0, 0, "after reset");
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high after reset");
    end

    // a read in the first cycle after a second fabric reset
    ahb_reset_pulse(ahb_reset_minimum_ns());
    ahb_begin();
    ahb_add_read(ADDRESS_CTRL);
    ahb_add_write(ADDRESS_CTRL, 32'h1);
    ahb_add_read(ADDRESS_ID);
    ahb_execute(1'b1);
    if (result_rdata[0] !== 32'h0) begin
      fail($sformatf("CTRL read in the first cycle after the fabric reset gives %h", result_rdata[0]));
    end
    if (result_rdata[2] !== ID_VALUE) begin
      fail("ID read after a write in the cycles after reset");
    end

    // read-only registers ignore writes
    ahb_begin();
    ahb_add_write(ADDRESS_ID, 32'hFFFF_FFFF);
    ahb_add_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ahb_add_write(ADDRESS_FRAME_COUNT, 32'h1234_5678);
    ahb_add_write(ADDRESS_DROP_COUNT, 32'hFFFF_FFFF);
    ahb_add_write(ADDRESS_SHORT_COUNT, 32'hFFFF_FFFF);
    ahb_add_read(ADDRESS_ID);
    ahb_add_read(ADDRESS_STATUS);
    ahb_add_read(ADDRESS_FRAME_COUNT);
    ahb_add_read(ADDRESS_DROP_COUNT);
    ahb_add_read(ADDRESS_SHORT_COUNT);
    ahb_execute();
    for (int n = 0; n < 10; n++) begin
      ahb_check_error(n, 1'b0, "read-only register access");
    end
    if (result_rdata[5] !== ID_VALUE || result_rdata[6] !== 32'h0 || result_rdata[7] !== 32'h0
        || result_rdata[8] !== 32'h0 || result_rdata[9] !== 32'h0) begin
      fail("a write changed a read-only register");
    end

    // writes followed at once by reads of the same address
    ahb_begin();
    ahb_add_write(ADDRESS_IRQ_ENABLE, 32'h5);
    ahb_add_read(ADDRESS_IRQ_ENABLE);
    ahb_add_write(ADDRESS_IRQ_ENABLE, 32'h2);
    ahb_add_read(ADDRESS_IRQ_ENABLE);
    ahb_add_write(ADDRESS_CTRL, 32'h0);
    ahb_add_read(ADDRESS_CTRL);
    ahb_add_write(ADDRESS_CTRL, 32'h1);
    ahb_add_read(ADDRESS_CTRL);
    ahb_add_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_add_read(ADDRESS_IRQ_ENABLE);
    ahb_add_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    ahb_add_read(ADDRESS_CTRL);
    ahb_execute();
    if (result_rdata[1] !== 32'h5 || result_rdata[3] !== 32'h2) begin
      fail($sformatf("IRQ_ENABLE read after write gives %h and %h, expected 5 and 2", result_rdata[1], result_rdata[3]));
    end
    if (result_rdata[5] !== 32'h0 || result_rdata[7] !== 32'h1) begin
      fail($sformatf("CTRL read after write gives %h and %h, expected 0 and 1", result_rdata[5], result_rdata[7]));
    end
    if (result_rdata[9] !== 32'h7 || result_rdata[11] !== 32'h1) begin
      fail($sformatf("reserved bits read %h (IRQ_ENABLE) and %h (CTRL), expected 7 and 1", result_rdata[9], result_rdata[11]));
    end
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // ERROR in two cycles: unmapped addresses, unaligned addresses, other sizes
    ahb_begin();
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, 12'h020, SIZE_WORD, 0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, 12'hFFC, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, 12'h104, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, 12'h006, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, 12'h005, SIZE_WORD, 0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_CTRL, SIZE_BYTE, 32'h0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_CTRL, SIZE_HALFWORD, 32'h0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_CTRL, SIZE_DOUBLEWORD, 32'h0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_ID, SIZE_BYTE, 0);
    ahb_add_read(ADDRESS_CTRL);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_IRQ_ENABLE, SIZE_HALFWORD, 32'h7);
    ahb_add_read(ADDRESS_IRQ_ENABLE);
    ahb_execute();
    for (int n = 0; n < 9; n++) begin
      ahb_check_error(n, 1'b1, $sformatf("transfer %0d to %h size %0d", n, command_address[n], command_size[n]));
    end
    ahb_check_error(9, 1'b0, "read after ERROR");
    ahb_check_error(10, 1'b1, "halfword write");
    ahb_check_error(11, 1'b0, "read after ERROR");
    if (result_rdata[9] !== 32'h1) begin
      fail("a write with an ERROR response changed CTRL");
    end
    if (result_rdata[11] !== 32'h0) begin
      fail("a write with an ERROR response changed IRQ_ENABLE");
    end

    // the master drops the transfer that follows an ERROR
    ahb_begin();
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, 12'h800, SIZE_WORD, 32'h0);
    command_cancel_next[0] = 1'b1;
    ahb_add_write(ADDRESS_CTRL, 32'h0);
    ahb_add_read(ADDRESS_CTRL);
    ahb_execute();
    ahb_check_error(0, 1'b1, "unmapped write");
    if (!result_cancelled[1]) begin
      fail("bench: the transfer after the ERROR was not dropped");
    end
    if (result_rdata[2] !== 32'h1) begin
      fail("a transfer dropped in the first ERROR cycle reached CTRL");
    end

    // a burst: SEQ transfers are taken as single ones
    ahb_begin();
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_IRQ_ENABLE, SIZE_WORD, 32'h6);
    ahb_add(1'b1, TRANS_SEQ, 1'b0, ADDRESS_IRQ_ENABLE, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_SEQ, 1'b1, ADDRESS_IRQ_ENABLE, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_SEQ, 1'b0, ADDRESS_IRQ_ENABLE, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_SEQ, 1'b0, ADDRESS_CTRL, SIZE_WORD, 32'h0);
    ahb_execute();
    for (int n = 0; n < 5; n++) begin
      ahb_check_error(n, 1'b0, "burst transfer");
    end
    if (result_rdata[1] !== 32'h6 || result_rdata[3] !== 32'h0 || result_rdata[4] !== 32'h1) begin
      fail($sformatf("SEQ transfers read %h, %h, %h, expected 6, 0, 1", result_rdata[1], result_rdata[3], result_rdata[4]));
    end

    // IDLE and BUSY transfers, unselected transfers
    ahb_begin();
    ahb_add(1'b1, TRANS_IDLE, 1'b1, ADDRESS_CTRL, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_BUSY, 1'b1, ADDRESS_CTRL, SIZE_WORD, 32'h0);
    ahb_add(1'b1, TRANS_IDLE, 1'b1, 12'h800, SIZE_BYTE, 32'h0);
    ahb_add(1'b0, TRANS_NONSEQ, 1'b1, ADDRESS_CTRL, SIZE_WORD, 32'h0);
    ahb_add_read(ADDRESS_CTRL);
    ahb_execute();
    for (int n = 0; n < 5; n++) begin
      ahb_check_error(n, 1'b0, "IDLE, BUSY or unselected transfer");
    end
    if (result_rdata[4] !== 32'h1) begin
      fail("an IDLE, BUSY or unselected write changed CTRL");
    end

    // HREADY low from another slave holds this slave's address phase
    ahb_begin();
    ahb_add(1'b0, TRANS_NONSEQ, 1'b1, 12'h000, SIZE_WORD, 32'hFFFF_FFFF);
    command_other_waits[0] = 3;
    ahb_add_write(ADDRESS_IRQ_ENABLE, 32'h3);
    ahb_add(1'b0, TRANS_NONSEQ, 1'b0, 12'h000, SIZE_WORD, 32'h0);
    command_other_waits[2] = 2;
    ahb_add_read(ADDRESS_IRQ_ENABLE);
    ahb_add(1'b0, TRANS_NONSEQ, 1'b1, 12'h000, SIZE_WORD, 32'h0);
    command_other_waits[4] = 4;
    ahb_add_write(ADDRESS_IRQ_ENABLE, 32'h0);
    ahb_add_read(ADDRESS_IRQ_ENABLE);
    ahb_execute();
    if (result_rdata[3] !== 32'h3) begin
      fail($sformatf("IRQ_ENABLE written behind a stalled transfer reads %h, expected 3", result_rdata[3]));
    end
    if (result_rdata[6] !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE reads %h after a write behind a stalled transfer, expected 0", result_rdata[6]));
    end

    // a counter read in every cycle while it counts
    ahb_write(ADDRESS_IRQ_ENABLE, EVENT_SHORT_FRAME);
    send_samples(1, 0, 16, 1'b1, 0);
    fork
      begin
        wait_core(10);
        send_samples(1, 0, 16, 1'b1, 0);
      end
      begin
        ahb_begin();
        for (int n = 0; n < 30; n++) begin
          ahb_add_read(ADDRESS_SHORT_COUNT);
        end
        ahb_execute();
      end
    join
    check_event_latency(first_sample_time + core_period_ns, first_sample_time + 2.0 * core_period_ns, 32'h0, 30, "SHORT_COUNT");
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low with SHORT_FRAME pending and enabled");
    end

    // an event and its W1C in one cycle: the event wins
    boundary_hits = 0;
    for (int trial = 0; trial < 40; trial++) begin
      ahb_write(ADDRESS_EVENTS, 32'h7);
      ahb_wait(3);
      ahb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS before a W1C trial");
      ahb_wait(3);
      read_counts(done, dropped, short_before);
      fork
        begin
          wait_core(trial);
          sample_cycle(1'b1, 1'b1, 16'h0);
          sample_cycle(1'b0, 1'b0, 16'h0);
          flip_first = first_sample_time + core_period_ns;
        end
        begin
          ahb_wait(3);
          ahb_write(ADDRESS_EVENTS, EVENT_SHORT_FRAME);
          write_edge = result_edge[0];
        end
      join
      ahb_wait(30);
      ahb_expect(ADDRESS_SHORT_COUNT, short_before + 1, "W1C trial count");

      // the bit was set at the edge two before the interrupt is first seen high
      event_edge = -1;
      for (longint clock_edge = write_edge - 12; clock_edge <= write_edge + 30; clock_edge++) begin
        if (event_edge < 0 && irq_trace[clock_edge % IRQ_TRACE] === 1'b1) begin
          event_edge = clock_edge - 2;
        end
      end
      ahb_read(ADDRESS_EVENTS, value);
      if (event_edge >= 0 && (event_edge < ahb_edge_after(flip_first, EVENT_EDGES_EARLIEST)
                              || event_edge > ahb_edge_after(flip_first + core_period_ns, EVENT_EDGES_LATEST))) begin
        fail($sformatf("W1C trial: EVENTS set at edge %0d, the event's update edges are %0d to %0d", event_edge,
                       ahb_edge_after(flip_first, EVENT_EDGES_EARLIEST), ahb_edge_after(flip_first + core_period_ns, EVENT_EDGES_LATEST)));
      end
      if (event_edge < 0) begin
        fail("W1C trial: SHORT_COUNT counted the event but EVENTS never showed it (lost to the W1C write)");
      end else if (event_edge < write_edge) begin
        if (value !== 32'h0) begin
          fail($sformatf("W1C one edge after the event (%0d before) leaves EVENTS %h", write_edge - event_edge, value));
        end
      end else begin
        if (event_edge == write_edge) begin
          boundary_hits = boundary_hits + 1;
        end
        if (value !== EVENT_SHORT_FRAME) begin
          fail($sformatf("event %0d edges after its W1C write is lost (EVENTS %h)", event_edge - write_edge, value));
        end
      end
    end
    if (boundary_hits == 0) begin
      fail("W1C trials never put the event in the write's cycle");
    end else begin
      note($sformatf("an event met its W1C write in the same cycle %0d times", boundary_hits));
    end
    ahb_write(ADDRESS_EVENTS, 32'h7);

    // one frame: FRAME_DONE, its latency and interrupt, and BUSY
    read_counts(done, dropped, short_frames);
    ahb_write(ADDRESS_IRQ_ENABLE, EVENT_FRAME_DONE);
    send_frame(5);
    expect_frame(5);
    wait_core(2000);
    ahb_expect(ADDRESS_STATUS, STATUS_BUSY, "BUSY while decoding");
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high before the frame is done");
    end
    hold_last_word = 1'b1;
    wait (word_index == FRAME_WORDS - 1);
    fork
      begin
        ahb_begin();
        for (int n = 0; n < 16; n++) begin
          ahb_add_read(ADDRESS_FRAME_COUNT);
        end
        ahb_execute();
      end
      begin
        wait_core(3);
        @(posedge clk_core);
        hold_last_word = 1'b0;
      end
    join
    check_event_latency(last_out_last_time, last_out_last_time + core_period_ns, 32'h0, 16, "FRAME_COUNT");
    for (int n = 0; n < 16; n++) begin
      if (result_edge[n] - 1 >= ahb_edge_after(last_out_last_time + 89.999, 1) && result_rdata[n] !== 32'h1) begin
        fail("FRAME_COUNT read 90 ns after the last transfer does not count the frame");
      end
    end
    wait_frames_out(1);
    settle_events();
    ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DONE | EVENT_SHORT_FRAME, "EVENTS after the frame");
    check_counts(1, 0, short_frames + 1, "after the frame");
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low after the frame with FRAME_DONE enabled");
    end
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    ahb_wait(2);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq stays high after IRQ_ENABLE is cleared");
    end
    ahb_write(ADDRESS_IRQ_ENABLE, EVENT_FRAME_DONE);
    ahb_wait(2);
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low after FRAME_DONE is enabled again");
    end
    ahb_write(ADDRESS_EVENTS, EVENT_FRAME_DONE);
    ahb_wait(2);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq stays high after W1C");
    end
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS idle");
  endtask

  // core reset alone

  // the port samples a frame start at the edge `lead` cycles after `origin`; rst_core_n falls
  // `offset` cycles (plus `phase`) after that edge and stays low for the minimum length
  task automatic start_and_core_reset(input int offset, input real phase);
    real origin;
    int lead;
    lead = 6;
    @(posedge clk_core);
    origin = $realtime;
    fork
      begin
        repeat (lead) begin
          @(negedge clk_core);
        end
        smp_valid = 1'b1;
        smp_first = 1'b1;
        {smp_q, smp_i} = 16'h0;
        @(negedge clk_core);
        smp_valid = 1'b0;
        smp_first = 1'b0;
      end
      begin
        #((lead + offset + phase) * core_period_ns - ($realtime - origin));
        rst_core_n = 1'b0;
        repeat (CORE_RESET_MIN_CYCLES) begin
          @(posedge clk_core);
        end
        #(phase * core_period_ns);
        rst_core_n = 1'b1;
      end
    join
  endtask

  task automatic check_drop_trial(input int offset, input int delta, input int previous_delta);
    if (delta < 0 || delta > 1) begin
      fail($sformatf("core reset, dropped start at edge %0d after the fall: DROP_COUNT rose by %0d", -offset, delta));
    end
    if (offset <= -3 && delta != 0) begin
      fail($sformatf("drop counted though its start came at edge %0d after rst_core_n fell", -offset));
    end
    if (offset >= -1 && delta != 1) begin
      fail($sformatf("drop lost: start sampled %0d edges %s rst_core_n fell (or the frames in the first cycles after the previous reset were not taken)",
                     offset < 0 ? -offset : offset, offset < 0 ? "after" : "before"));
    end
    if (delta < previous_delta) begin
      fail("drop counted for an earlier core reset but not a later one");
    end
  endtask

  task automatic test_core_reset();
    int done;
    int dropped;
    int short_frames;
    int count_before;
    int delta;
    int previous_delta;
    logic [31:0] value;
    watchdog_cycles = 480000;
    start_run();
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h5);

    // every toggle but frame done at 1
    send_samples(1, 0, 16, 1'b1, 0);
    send_frame(2);
    send_frame(3);
    send_samples(4, 0, 100, 1'b1, 0);
    settle_events();
    check_counts(0, 1, 1, "before the core reset");

    // while decoding, with STATUS read in every cycle: the minimum reset still shows
    wait_core(15000);
    fork
      core_reset_pulse(CORE_RESET_MIN_CYCLES, 0.2);
      begin
        ahb_begin();
        for (int n = 0; n < 12; n++) begin
          ahb_add_read(ADDRESS_STATUS);
        end
        ahb_execute();
      end
    join
    value = 0;
    for (int n = 0; n < 12; n++) begin
      value = value | (result_rdata[n] & STATUS_CORE_RESET);
    end
    if (value == 0) begin
      fail("STATUS.CORE_RESET missed a core reset of minimum length");
    end
    expect_silence(100);
    settle_events();
    check_counts(0, 1, 1, "after a core reset while decoding");
    ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DROPPED | EVENT_SHORT_FRAME, "after a core reset while decoding");

    // while filling, with the first sample in the first cycle after the reset
    core_after_reset();
    send_samples(5, 0, 1200, 1'b1, 0);
    core_reset_pulse(CORE_RESET_MIN_CYCLES, 0.7);
    core_after_reset();

    // a core reset at each cycle around a short-frame event; every trial starts its
    // frame in the first cycle after the previous reset
    previous_delta = 0;
    send_samples(6, 0, 8, 1'b1, 0);
    for (int offset = -5; offset <= 8; offset++) begin
      sample_idle(20);
      settle_events();
      ahb_read(ADDRESS_SHORT_COUNT, value);
      count_before = value;
      start_and_core_reset(offset, 0.6);
      core_after_reset();
      if (offset < 8) begin
        send_samples(6, 0, 8, 1'b1, 0);
      end
      settle_events();
      ahb_read(ADDRESS_SHORT_COUNT, value);
      delta = int'(value) - count_before;

      // the port samples the start at edge k after rst_core_n falls, k = -offset
      if (delta < 0 || delta > 1) begin
        fail($sformatf("core reset, start at edge %0d after the fall: SHORT_COUNT %0d to %0d", -offset, count_before, value));
      end
      if (offset <= -3 && delta != 0) begin
        fail($sformatf("short frame counted though its start came at edge %0d after rst_core_n fell", -offset));
      end
      if (offset >= -1 && delta != 1) begin
        fail($sformatf("short frame lost: start sampled %0d edges %s rst_core_n fell (or the start in the first cycle after the previous reset was not taken)",
                       offset < 0 ? -offset : offset, offset < 0 ? "after" : "before"));
      end
      if (delta < previous_delta) begin
        fail($sformatf("short frame counted for a core reset at %0d but not at %0d", offset - 1, offset));
      end
      previous_delta = delta;
    end
    note("core reset sweep around short frames done");

    // the same around a dropped frame; each trial's frames start in the first cycle after the
    // previous reset while the count of that trial is read
    read_counts(done, dropped, short_frames);
    count_before = dropped;
    previous_delta = 0;
    for (int offset = -4; offset <= 3; offset++) begin
      fork
        begin
          if (offset < 3) begin
            send_frame(6);
            send_frame(6);
          end
        end
        begin
          if (offset > -4) begin
            settle_events();
            ahb_read(ADDRESS_DROP_COUNT, value);
            delta = int'(value) - count_before;
            check_drop_trial(offset - 1, delta, previous_delta);
            previous_delta = delta;
            count_before = value;
          end
        end
      join
      if (offset < 3) begin
        start_and_core_reset(offset, 0.3);
        core_after_reset();
      end
    end
    ahb_expect(ADDRESS_SHORT_COUNT, short_frames, "drop sweep");
    note("core reset sweep around drops done");

    // a long core reset: STATUS, samples ignored
    read_counts(done, dropped, short_frames);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        wait_core(300);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        wait_core(20);
        send_samples(4, 0, 100, 1'b1, 0);
        send_samples(4, 0, 100, 1'b1, 0);
        ahb_expect(ADDRESS_STATUS, STATUS_CORE_RESET, "STATUS during a core reset");
      end
    join
    core_after_reset();
    send_frame(0);
    expect_frame(0);
    wait_core(20);
    ahb_wait(4);
    ahb_expect(ADDRESS_STATUS, STATUS_BUSY, "STATUS after a core reset");
    ahb_expect(ADDRESS_CTRL, 32'h1, "CTRL kept through core resets");
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h5, "IRQ_ENABLE kept through core resets");
    check_counts(done, dropped, short_frames, "samples during a core reset");

    // a core reset in each cycle around the frame-done event: the last word waits for
    // out_ready, which rises so that the last transfer is at edge origin + 2 cycles
    for (int offset = -2; offset <= 1; offset++) begin
      hold_last_word = 1'b1;
      wait (word_index == FRAME_WORDS - 1);
      count_before = frames_out;
      wait_core(4);
      fork
        begin
          @(posedge clk_core);
          hold_last_word = 1'b0;
        end
        begin
          #((2 + offset + 0.3) * core_period_ns);
          rst_core_n = 1'b0;
          repeat (CORE_RESET_MIN_CYCLES) begin
            @(posedge clk_core);
          end
          #(0.3 * core_period_ns);
          rst_core_n = 1'b1;
        end
      join
      core_after_reset();
      if (offset < 1) begin
        send_frame(offset + 3);
        expect_frame(offset + 3);
      end
      if (frames_out != count_before + 1) begin
        fail($sformatf("last word lost by a core reset %0d cycles after its transfer", offset));
      end
      settle_events();
      ahb_expect(ADDRESS_FRAME_COUNT, frames_out, $sformatf("core reset %0d cycles after the last transfer", offset));
    end
    check_counts(4, dropped, short_frames, "core reset");

    // a core reset while a frame's words wait for out_ready and the next frame waits for its
    // first outer pass; both are lost, and the frame after the reset must come out whole
    send_frame(2);
    expect_frame(2);
    send_frame(5);
    expect_frame(5);
    stall_request_frame = frames_out;
    stall_request_word = 13;
    stall_length = 1000000;
    wait (stall_request_frame < 0);

    // past the next frame's first inner pass of 8,448 cycles
    wait_core(9000);
    core_reset_pulse(CORE_RESET_MIN_CYCLES, 0.5);
    stall_cycles_left = 0;
    expect_silence(400);
    settle_events();
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS after a core reset during the output");
    check_counts(4, dropped, short_frames, "core reset during the output");
    send_frame(4);
    expect_frame(4);
    wait_frames_out(frames_out + 1);
    settle_events();
    check_counts(5, dropped, short_frames, "frame after a core reset during the output");
  endtask

  // fabric reset alone

  task automatic fabric_reset_and_enable(input string what);
    ahb_reset_pulse(ahb_reset_minimum_ns());
    ahb_begin();
    ahb_add_write(ADDRESS_CTRL, 32'h1);
    ahb_add_read(ADDRESS_CTRL);
    ahb_execute(1'b1);
    if (result_error[0] || result_rdata[1] !== 32'h1) begin
      fail($sformatf("%s: CTRL written in the first cycle after the fabric reset reads %h", what, result_rdata[1]));
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    int count_seen;
    int counted_late;
    int counted_early;
    real flip_earliest;
    real flip_latest;
    watchdog_cycles = 400000;
    start_run();

    // toggles at 1: a short frame and a drop
    send_samples(6, 0, 16, 1'b1, 0);
    send_frame(2);
    expect_frame(2);
    send_frame(3);
    expect_frame(3);
    send_samples(4, 0, 100, 1'b1, 0);
    settle_events();
    check_counts(0, 1, 1, "before the fabric reset");

    // while decoding, at the minimum length, with a write during the reset
    wait_core(5000);
    fork
      fabric_reset_and_enable("while decoding");
      begin
        #(1.0);
        ahb_begin();
        ahb_add_write(ADDRESS_IRQ_ENABLE, 32'h7);
        ahb_execute(1'b1);
      end
    join
    ahb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS after the fabric reset");
    ahb_expect(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written during the fabric reset");
    check_counts(0, 0, 0, "just after the fabric reset");
    ahb_wait(20);
    check_counts(0, 0, 0, "after the fabric reset");
    ahb_expect(ADDRESS_STATUS, STATUS_BUSY, "decoding goes on through the fabric reset");

    // while frames complete: the event inside the reset is not counted
    wait_frames_out(1);
    settle_events();
    check_counts(1, 0, 0, "first frame after the fabric reset");
    send_frame(5);
    expect_frame(5);
    wait (frames_out == 1 && word_index == 20);
    ahb_hresetn = 1'b0;
    wait_frames_out(2);
    ahb_wait(3);
    @(posedge clk_ahb);
    #(1.0);
    ahb_hresetn = 1'b1;
    ahb_begin();
    ahb_add_write(ADDRESS_CTRL, 32'h1);
    ahb_add_read(ADDRESS_FRAME_COUNT);
    ahb_execute(1'b1);
    if (result_rdata[1] !== 32'h0) begin
      fail("FRAME_COUNT not 0 in the first cycle after a fabric reset");
    end
    wait_frames_out(3);
    settle_events();
    check_counts(1, 0, 0, "frame done inside a fabric reset");

    // the fabric reset at each cycle around a short-frame event: an event during the reset or
    // before it is not counted, one whose toggle flips 40 ns after the release is
    counted_late = 0;
    counted_early = 0;
    for (int offset = -12; offset <= 30; offset++) begin
      send_samples(1, 0, 8, 1'b1, 0);
      settle_events();
      @(posedge clk_ahb);
      fork
        begin
          #((30 + offset) * core_period_ns);
          sample_cycle(1'b1, 1'b1, 16'h0);
          sample_cycle(1'b0, 1'b0, 16'h0);
        end
        begin
          #(30 * core_period_ns);
          @(posedge clk_ahb);
          #(0.5);
          fabric_reset_and_enable($sformatf("sweep %0d", offset));
        end
      join
      flip_earliest = first_sample_time + core_period_ns;
      flip_latest = first_sample_time + 2.0 * core_period_ns;
      wait_core(6);
      settle_events();
      ahb_read(ADDRESS_SHORT_COUNT, value);
      if (flip_earliest > fabric_reset_end + EVENT_BLIND_NS) begin
        counted_late = counted_late + 1;
        if (value !== 32'h1) begin
          fail($sformatf("fabric reset sweep %0d: event %0.1f ns after the release counted %0d times", offset,
                         flip_earliest - fabric_reset_end, value));
        end
      end else if (flip_latest <= fabric_reset_end) begin
        counted_early = counted_early + 1;
        if (value !== 32'h0) begin
          fail($sformatf("fabric reset sweep %0d: event %0.1f ns before the release counted %0d times", offset,
                         fabric_reset_end - flip_latest, value));
        end
      end else if (value > 1) begin
        fail($sformatf("fabric reset sweep %0d: event near the release counted %0d times", offset, value));
      end
      count_seen = value;
      ahb_read(ADDRESS_EVENTS, value);
      if (value !== (count_seen == 1 ? EVENT_SHORT_FRAME : 32'h0)) begin
        fail($sformatf("fabric reset sweep %0d: EVENTS %h with SHORT_COUNT %0d", offset, value, count_seen));
      end
    end
    if (counted_late == 0 || counted_early == 0) begin
      fail("fabric reset sweep missed a side of the reset");
    end

    // a frame after the resets
    send_frame(4);
    expect_frame(4);
    wait_frames_out(4);
    settle_events();
    ahb_read(ADDRESS_FRAME_COUNT, value);
    if (value !== 32'h1) begin
      fail($sformatf("FRAME_COUNT %0d after one frame", value));
    end

    // a fabric reset in mid-fill, with the frame before it decoding
    send_frame(2);
    expect_frame(2);
    fork
      begin
        send_frame(3);
        expect_frame(3);
      end
      begin
        wait_core(FRAME_SAMPLES / 2);
        ahb_reset_pulse(ahb_reset_minimum_ns());
        ahb_begin();
        ahb_add_read(ADDRESS_CTRL);
        ahb_add_read(ADDRESS_STATUS);
        ahb_add_read(ADDRESS_FRAME_COUNT);
        ahb_execute(1'b1);
        if (result_rdata[0] !== 32'h0 || result_rdata[1] !== STATUS_BUSY || result_rdata[2] !== 32'h0) begin
          fail($sformatf("first reads after a fabric reset in mid-fill: CTRL %h, STATUS %h, FRAME_COUNT %h",
                         result_rdata[0], result_rdata[1], result_rdata[2]));
        end
      end
    join

    // a start with both buffers taken and ENABLE clear is ignored, not dropped
    send_samples(4, 0, 300, 1'b1, 0);
    settle_events();
    check_counts(0, 0, 0, "a frame start after a fabric reset in mid-fill");
    wait_frames_out(6);
    settle_events();
    check_counts(2, 0, 0, "frames filled across a fabric reset");
    ahb_expect(ADDRESS_EVENTS, EVENT_FRAME_DONE, "frames filled across a fabric reset");

    // once software sets ENABLE, starts are taken again
    ahb_write(ADDRESS_CTRL, 32'h1);
    ahb_wait(2);
    wait_core(6);
    send_samples(1, 0, 8, 1'b1, 0);
    send_samples(1, 0, 8, 1'b1, 0);
    settle_events();
    check_counts(2, 0, 1, "ENABLE set after a fabric reset in mid-fill");
  endtask

  // both resets together from a random start

  task automatic random_traffic(input int cycles);
    bit active;
    active = 1'b1;
    ready_mode = 1;
    ready_percent = random_range(10, 100);
    ignore_output = 1'b1;
    fork
      begin
        int frame;
        int position;
        int remaining;
        int idle;
        remaining = 0;
        idle = 0;
        while (active) begin
          if (idle > 0) begin
            idle = idle - 1;
            sample_cycle(1'b0, random_word(), random_word());
          end else if (remaining > 0) begin
            sample_cycle(1'b1, position == 0, sample_memory[frame * FRAME_SAMPLES + position % FRAME_SAMPLES]);
            position = position + 1;
            remaining = remaining - 1;
            if (random_range(0, 3) == 0) begin
              idle = random_range(0, 3);
            end
          end else begin
            frame = random_range(0, MODEL_FRAMES - 1);
            position = 0;
            case (random_range(0, 3))
              0: remaining = FRAME_SAMPLES;
              1: remaining = random_range(1, 2100);
              2: idle = random_range(1, 3000);
              default: begin
                position = 1;
                remaining = random_range(1, 50);
              end
            endcase
          end
        end
        sample_cycle(1'b0, 1'b0, 16'h0);
      end
      begin
        while (active) begin
          case (random_range(0, 5))
            0: ahb_write(ADDRESS_IRQ_ENABLE, random_word());
            1: ahb_write(ADDRESS_EVENTS, random_word());
            2: ahb_write(ADDRESS_CTRL, {31'h0, random_range(0, 3) != 0});
            default: begin
              for (int n = random_range(1, 200); n > 0 && active; n--) begin
                @(posedge clk_ahb);
              end
            end
          endcase
        end
      end
      begin
        wait_core(cycles);
        active = 1'b0;
      end
    join
  endtask

  task automatic test_both_resets();
    real skew;
    int frame;
    watchdog_cycles = 330000;
    start_run();
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h7);
    for (int round = 0; round < 2; round++) begin
      random_traffic(random_range(100, 60000));

      // both at their minimum lengths, started within one core cycle of each other
      skew = random_range(0, 100) * core_period_ns / 100.0;
      fork
        begin
          @(posedge clk_core);
          #(0.4 * core_period_ns);
          rst_core_n = 1'b0;
          repeat (CORE_RESET_MIN_CYCLES) begin
            @(posedge clk_core);
          end
          #(0.4 * core_period_ns);
          rst_core_n = 1'b1;
          core_after_reset();
          ready_mode = 0;
          ignore_output = 1'b0;
          sample_cycle(1'b1, 1'b1, sample_memory[0]);
          sample_cycle(1'b1, 1'b0, sample_memory[1]);
          sample_cycle(1'b0, 1'b0, 16'h0);
        end
        begin
          @(posedge clk_core);
          #(0.4 * core_period_ns + skew);
          ahb_reset_pulse(ahb_reset_minimum_ns());
          ahb_begin();
          ahb_add_read(ADDRESS_CTRL);
          ahb_add_read(ADDRESS_EVENTS);
          ahb_add_read(ADDRESS_FRAME_COUNT);
          ahb_add_read(ADDRESS_DROP_COUNT);
          ahb_add_read(ADDRESS_SHORT_COUNT);
          ahb_add_read(ADDRESS_IRQ_ENABLE);
          ahb_execute(1'b1);
          for (int n = 0; n < 6; n++) begin
            if (result_rdata[n] !== 32'h0) begin
              fail($sformatf("round %0d: register %h reads %h in the first cycles after both resets", round, command_address[n], result_rdata[n]));
            end
          end
        end
      join
      note($sformatf("round %0d: both resets", round));

      // the frame start in the first core cycle found ENABLE clear and was ignored
      expect_silence(100);
      settle_events();
      check_counts(0, 0, 0, $sformatf("round %0d after both resets", round));
      ahb_expect(ADDRESS_EVENTS, 32'h0, $sformatf("round %0d after both resets", round));
      ahb_expect(ADDRESS_STATUS, 32'h0, $sformatf("round %0d after both resets", round));
      if (ahb_irq !== 1'b0) begin
        fail("ahb_irq high after both resets");
      end

      // then a frame decodes
      ahb_write(ADDRESS_CTRL, 32'h1);
      ahb_wait(2);
      wait_core(6);
      frame = random_range(0, MODEL_FRAMES - 1);
      send_frame(frame);
      expect_frame(frame);
      wait_frames_out(frames_out + 1);
      settle_events();
      check_counts(1, 0, 0, $sformatf("round %0d frame", round));
    end
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random_word());
    load_vectors();
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period_ns));

    case (test_name)
      "workload": test_workload();
      "noisy": test_noisy();
      "backpressure": test_backpressure();
      "drop": test_drop();
      "short": test_short();
      "aba": test_aba();
      "enable": test_enable();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
