// Inner SISO pass over sliding windows
//
// A pass runs 33 periods of 256 cycles. In period P the forward array runs
// window P (P <= 31) and stores its metrics in alpha RAM P mod 2, while the
// backward array and the LLR unit run window P - 1 four cycles behind it and
// read that window's metrics from the other alpha RAM, last step first. Each
// backward window starts from the metrics that the next window ended on in the
// last pass, prefetched from the beta RAM in the period before. Every RAM
// access sits on a fixed cycle, decoded one cycle ahead from the pass time.

module sccc_inner_siso #(
  // Radix-4 ACS units in each recursion, only 8 is supported
  parameter int ACS_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pass_start,
  input  logic        first_iteration,
  output logic        pass_done,
  output logic        pass_busy,

  output logic        smp_read_enable,
  output logic [8:0]  smp_read_address,
  input  logic [63:0] smp_read_data,

  output logic        o2i_read_enable,
  output logic [8:0]  o2i_read_address,
  input  logic [31:0] o2i_read_data,

  output logic        i2o_write_enable,
  output logic [8:0]  i2o_address,
  output logic [31:0] i2o_write_data,
  output logic [3:0]  i2o_byte_mask,

  output logic        alpha_ram0_enable,
  output logic        alpha_ram0_write,
  output logic [7:0]  alpha_ram0_address,
  output logic [63:0] alpha_ram0_write_data,
  input  logic [63:0] alpha_ram0_read_data,

  output logic        alpha_ram1_enable,
  output logic        alpha_ram1_write,
  output logic [7:0]  alpha_ram1_address,
  output logic [63:0] alpha_ram1_write_data,
  input  logic [63:0] alpha_ram1_read_data,

  output logic        beta_ram_enable,
  output logic        beta_ram_write,
  output logic [7:0]  beta_ram_address,
  output logic [63:0] beta_ram_write_data,
  input  logic [63:0] beta_ram_read_data
);

  // Backward step j (j >= 32) takes the symbols of window j/32 - 1 in descending order
  function automatic logic [9:0] backward_symbol(input logic [10:0] step);
    logic [5:0] period;
    period = step[10:5];
    return {5'(period - 6'd1), ~step[4:0]};
  endfunction

  function automatic logic in_range(input logic [10:0] value, input int low, input int high);
    return (value >= 11'(low)) && (value <= 11'(high));
  endfunction

  // pass time in cycles since pass_start, decoded one cycle ahead
  logic        running;
  logic        first_pass;
  logic        first_now;
  logic [13:0] upcoming_time;
  logic [13:0] schedule_time;
  logic        scheduling;

  assign schedule_time = pass_start ? 14'd0 : upcoming_time;
  assign scheduling = pass_start || running;
  assign first_now = pass_start ? first_iteration : first_pass;

  // Schedule in pass time T. Cycle c of forward step j is at
  // T = 8*(j + 2) + c - 4, and cycle c of backward step j at T = 8*(j + 2) + c.
  // The lead step j + 2 is the step whose symbol is fetched. Backward step j
  // runs window j/32 - 1.
  logic [13:0] forward_time;
  logic [10:0] forward_lead_step;
  logic [2:0]  forward_cycle;
  logic [10:0] backward_lead_step;
  logic [2:0]  backward_cycle;
  logic [10:0] backward_current_step;

  assign forward_time = schedule_time + 14'd4;
  assign forward_lead_step = forward_time[13:3];
  assign forward_cycle = forward_time[2:0];
  assign backward_lead_step = schedule_time[13:3];
  assign backward_cycle = schedule_time[2:0];
  assign backward_current_step = backward_lead_step - 11'd2;

  // next values of the decoded controls
  logic        forward_step_next_decoded;
  logic        forward_index_five_decoded;
  logic        forward_load_decoded;
  logic        forward_symbol_load_decoded;
  logic        forward_sample_read_decoded;
  logic        forward_apriori_read_decoded;
  logic        backward_array_step_next_decoded;
  logic        backward_step_next_decoded;
  logic        backward_index_five_decoded;
  logic        backward_load_decoded;
  logic        backward_load_zero_decoded;
  logic        backward_symbol_load_decoded;
  logic        backward_sample_read_decoded;
  logic        backward_apriori_read_decoded;
  logic [9:0]  forward_symbol_decoded;
  logic [9:0]  backward_symbol_decoded;
  logic [10:0] forward_position;
  logic [10:0] backward_position;
  logic [10:0] extrinsic_position;
  logic [10:0] forward_coded_bit;
  logic [10:0] backward_coded_bit;
  logic [10:0] extrinsic_coded_bit;
  logic [8:0]  sample_address_decoded;
  logic [1:0]  alpha_write_decoded;
  logic [1:0]  alpha_read_decoded;
  logic [7:0]  alpha_write_address_decoded;
  logic [7:0]  alpha_read_address_decoded;
  logic        alpha_select_decoded;
  logic        extrinsic_msb_write_decoded;
  logic        extrinsic_lsb_write_decoded;
  logic        pass_done_decoded;
  logic        slot_write_decoded;
  logic        prefetch_read_decoded;
  logic [7:0]  beta_address_decoded;

  always_comb begin
    logic [13:0] write_time;
    logic [10:0] write_step;
    logic [10:0] write_current_step;
    logic [13:0] read_time;
    logic [10:0] read_step;
    logic [10:0] read_current_step;
    logic [10:0] extrinsic_step;
    logic [13:0] slot_time;
    logic [13:0] prefetch_time;
    logic [5:0]  slot_period;

    // forward steps, BMU and fetches
    forward_step_next_decoded = scheduling && (forward_cycle == 3'd7) && in_range(forward_lead_step, 1, 1024);
    forward_index_five_decoded = forward_lead_step[0];
    forward_load_decoded = scheduling && (forward_cycle == 3'd7) && (forward_lead_step == 11'd1);
    forward_symbol_load_decoded = scheduling && (forward_cycle == 3'd2) && in_range(forward_lead_step, 1, 1024);
    forward_symbol_decoded = 10'(forward_lead_step - 11'd1);
    forward_sample_read_decoded = scheduling && (forward_cycle == 3'd5) && !forward_lead_step[0] && (forward_lead_step <= 11'd1023);
    forward_apriori_read_decoded = scheduling && !first_now && (forward_cycle[2:1] == 2'b11) && (forward_lead_step <= 11'd1023);
    forward_position = {forward_lead_step[9:0], forward_cycle[0]};

    // Backward steps, BMU and fetches. The array also runs a step at the start
    // of the pass, to read out the end metrics of the last pass's window 31.
    backward_step_next_decoded = scheduling && (backward_cycle == 3'd7) && in_range(backward_lead_step, 33, 1056);
    backward_array_step_next_decoded = backward_step_next_decoded || (scheduling && (backward_cycle == 3'd7) && (backward_lead_step == 11'd1));
    backward_index_five_decoded = ~backward_lead_step[0];
    backward_load_decoded = scheduling && (backward_cycle == 3'd7) && (backward_lead_step[4:0] == 5'd1) && in_range(backward_lead_step, 33, 1057);
    backward_load_zero_decoded = first_now || (backward_lead_step[10:5] >= 6'd32);
    backward_symbol_load_decoded = scheduling && (backward_cycle == 3'd2) && in_range(backward_lead_step, 33, 1056);
    backward_symbol_decoded = backward_symbol(backward_lead_step - 11'd1);
    backward_sample_read_decoded = scheduling && (backward_cycle == 3'd5) && !backward_lead_step[0] && in_range(backward_lead_step, 32, 1055);
    backward_apriori_read_decoded = scheduling && !first_now && (backward_cycle[2:1] == 2'b11) && in_range(backward_lead_step, 32, 1055);
    backward_position = {backward_symbol(backward_lead_step), backward_cycle[0]};
    sample_address_decoded = forward_sample_read_decoded ? forward_lead_step[9:1] : backward_position[10:2];

    // forward alpha writes, two cycles after the read of the metrics
    write_time = forward_time - 14'd2;
    write_step = write_time[13:3];
    write_current_step = write_step - 11'd2;
    alpha_write_decoded[0] = scheduling && in_range(write_step, 2, 1025) && !write_current_step[5];
    alpha_write_decoded[1] = scheduling && in_range(write_step, 2, 1025) && write_current_step[5];
    alpha_write_address_decoded = {write_current_step[4:0], write_time[2:0]};

    // LLR alpha reads, two cycles ahead of the backward step
    read_time = schedule_time + 14'd2;
    read_step = read_time[13:3];
    read_current_step = read_step - 11'd2;
    alpha_read_decoded[0] = scheduling && in_range(read_step, 34, 1057) && read_current_step[5];
    alpha_read_decoded[1] = scheduling && in_range(read_step, 34, 1057) && !read_current_step[5];
    alpha_read_address_decoded = {~read_current_step[4:0], read_time[2:0]};
    alpha_select_decoded = ~backward_current_step[5];

    // extrinsic writes in cycles 12 and 13 of a backward step
    extrinsic_step = backward_lead_step - 11'd3;
    extrinsic_msb_write_decoded = scheduling && (backward_cycle == 3'd4) && in_range(backward_lead_step, 35, 1058);
    extrinsic_lsb_write_decoded = scheduling && (backward_cycle == 3'd5) && in_range(backward_lead_step, 35, 1058);
    extrinsic_position = {backward_symbol(extrinsic_step), backward_cycle[0]};
    pass_done_decoded = extrinsic_lsb_write_decoded && (backward_lead_step == 11'd1058);

    // Boundary slot writes in the first backward step of a period. Period P
    // writes the end of window P - 2 as slot P - 3, and period 0 the end of the
    // last pass's window 31 as slot 30.
    slot_time = schedule_time - 14'd18;
    slot_period = slot_time[13:8];
    slot_write_decoded = scheduling && (schedule_time >= 14'd18) && (slot_time[7:3] == 5'd0)
                      && (((slot_period == 6'd0) && !first_now) || ((slot_period >= 6'd3) && (slot_period <= 6'd32)));

    // boundary prefetch of slot P during period P
    prefetch_time = schedule_time - 14'd48;
    prefetch_read_decoded = scheduling && !first_now && (schedule_time >= 14'd48) && (prefetch_time[7:3] == 5'd0)
                         && (prefetch_time[13:8] <= 6'd30);

    if (slot_write_decoded) begin
      beta_address_decoded = {(slot_period == 6'd0) ? 5'd30 : 5'(slot_period - 6'd3), slot_time[2:0]};
    end else begin
      beta_address_decoded = {prefetch_time[12:8], prefetch_time[2:0]};
    end
  end

  sccc_interleaver u_forward_interleaver (
    .position  (forward_position),
    .coded_bit (forward_coded_bit)
  );

  sccc_interleaver u_backward_interleaver (
    .position  (backward_position),
    .coded_bit (backward_coded_bit)
  );

  sccc_interleaver u_extrinsic_interleaver (
    .position  (extrinsic_position),
    .coded_bit (extrinsic_coded_bit)
  );

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_pass <= 1'b0;
      upcoming_time <= '0;
    end else begin
      if (pass_start) begin
        first_pass <= first_iteration;
      end
      if (pass_start) begin
        running <= 1'b1;
      end else if (pass_done) begin
        running <= 1'b0;
      end
      if (scheduling && !pass_done) begin
        upcoming_time <= schedule_time + 14'd1;
      end else begin
        upcoming_time <= '0;
      end
    end
  end

  assign pass_busy = running;

  // decoded controls
  logic       forward_step_next;
  logic       forward_index_five;
  logic       forward_load;
  logic       forward_symbol_load;
  logic [9:0] forward_symbol;
  logic       backward_array_step_next;
  logic       backward_step_next;
  logic       backward_index_five;
  logic       backward_load;
  logic       backward_load_zero;
  logic       backward_symbol_load;
  logic [9:0] backward_symbol_index;
  logic       alpha_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_step_next <= 1'b0;
      forward_index_five <= 1'b0;
      forward_load <= 1'b0;
      forward_symbol_load <= 1'b0;
      forward_symbol <= '0;
      backward_array_step_next <= 1'b0;
      backward_step_next <= 1'b0;
      backward_index_five <= 1'b0;
      backward_load <= 1'b0;
      backward_load_zero <= 1'b0;
      backward_symbol_load <= 1'b0;
      backward_symbol_index <= '0;
      alpha_select <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      forward_step_next <= forward_step_next_decoded;
      forward_index_five <= forward_index_five_decoded;
      forward_load <= forward_load_decoded;
      forward_symbol_load <= forward_symbol_load_decoded;
      forward_symbol <= forward_symbol_decoded;
      backward_array_step_next <= backward_array_step_next_decoded;
      backward_step_next <= backward_step_next_decoded;
      backward_index_five <= backward_index_five_decoded;
      backward_load <= backward_load_decoded;
      backward_load_zero <= backward_load_zero_decoded;
      backward_symbol_load <= backward_symbol_load_decoded;
      backward_symbol_index <= backward_symbol_decoded;
      alpha_select <= alpha_select_decoded;
      pass_done <= pass_done_decoded;
    end
  end

  // RAM requests
  logic              sample_forward_request;
  logic              apriori_forward_request;
  logic              apriori_lsb_request;
  logic [1:0]        apriori_byte_request;
  logic              prefetch_request;
  logic signed [7:0] extrinsic_msb_value;
  logic signed [7:0] extrinsic_lsb_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_read_enable <= 1'b0;
      smp_read_address <= '0;
      sample_forward_request <= 1'b0;
      o2i_read_enable <= 1'b0;
      o2i_read_address <= '0;
      apriori_forward_request <= 1'b0;
      apriori_lsb_request <= 1'b0;
      apriori_byte_request <= '0;
      alpha_ram0_enable <= 1'b0;
      alpha_ram0_write <= 1'b0;
      alpha_ram0_address <= '0;
      alpha_ram1_enable <= 1'b0;
      alpha_ram1_write <= 1'b0;
      alpha_ram1_address <= '0;
      beta_ram_enable <= 1'b0;
      beta_ram_write <= 1'b0;
      beta_ram_address <= '0;
      prefetch_request <= 1'b0;
      i2o_write_enable <= 1'b0;
      i2o_address <= '0;
      i2o_byte_mask <= '0;
      i2o_write_data <= '0;
    end else begin
      smp_read_enable <= forward_sample_read_decoded || backward_sample_read_decoded;
      smp_read_address <= sample_address_decoded;
      sample_forward_request <= forward_sample_read_decoded;

      o2i_read_enable <= forward_apriori_read_decoded || backward_apriori_read_decoded;
      apriori_forward_request <= forward_apriori_read_decoded;
      apriori_lsb_request <= forward_apriori_read_decoded ? forward_cycle[0] : backward_cycle[0];
      if (forward_apriori_read_decoded) begin
        o2i_read_address <= forward_coded_bit[10:2];
        apriori_byte_request <= forward_coded_bit[1:0];
      end else begin
        o2i_read_address <= backward_coded_bit[10:2];
        apriori_byte_request <= backward_coded_bit[1:0];
      end

      alpha_ram0_enable <= alpha_write_decoded[0] || alpha_read_decoded[0];
      alpha_ram0_write <= alpha_write_decoded[0];
      alpha_ram0_address <= alpha_write_decoded[0] ? alpha_write_address_decoded : alpha_read_address_decoded;
      alpha_ram1_enable <= alpha_write_decoded[1] || alpha_read_decoded[1];
      alpha_ram1_write <= alpha_write_decoded[1];
      alpha_ram1_address <= alpha_write_decoded[1] ? alpha_write_address_decoded : alpha_read_address_decoded;

      beta_ram_enable <= slot_write_decoded || prefetch_read_decoded;
      beta_ram_write <= slot_write_decoded;
      beta_ram_address <= beta_address_decoded;
      prefetch_request <= prefetch_read_decoded;

      i2o_write_enable <= extrinsic_msb_write_decoded || extrinsic_lsb_write_decoded;
      i2o_address <= extrinsic_coded_bit[10:2];
      for (int i = 0; i < 4; i++) begin
        i2o_byte_mask[i] <= extrinsic_coded_bit[1:0] == 2'(i);
      end
      i2o_write_data <= {4{extrinsic_msb_write_decoded ? extrinsic_msb_value : extrinsic_lsb_value}};
    end
  end

  // Each alpha RAM is written for a whole period and read in the next, so no
  // alpha RAM takes a read and a write in one cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(alpha_write_decoded[0] && alpha_read_decoded[0]));
      assert (!(alpha_write_decoded[1] && alpha_read_decoded[1]));
    end
  end

  // request tags, delayed to the read data two cycles later
  // the sample input registers the request once more, so its data comes three cycles later
  logic [2:0] sample_valid_delay;
  logic [2:0] sample_forward_delay;
  logic [1:0] apriori_valid_delay;
  logic [1:0] apriori_forward_delay;
  logic [1:0] apriori_lsb_delay;
  logic [1:0] apriori_byte_delay [2];
  logic [1:0] prefetch_valid_delay;
  logic [2:0] prefetch_word_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_delay <= '0;
      sample_forward_delay <= '0;
      apriori_valid_delay <= '0;
      apriori_forward_delay <= '0;
      apriori_lsb_delay <= '0;
      apriori_byte_delay[0] <= '0;
      apriori_byte_delay[1] <= '0;
      prefetch_valid_delay <= '0;
      prefetch_word_delay[0] <= '0;
      prefetch_word_delay[1] <= '0;
    end else begin
      sample_valid_delay <= {sample_valid_delay[1:0], smp_read_enable};
      sample_forward_delay <= {sample_forward_delay[1:0], sample_forward_request};
      apriori_valid_delay <= {apriori_valid_delay[0], o2i_read_enable};
      apriori_forward_delay <= {apriori_forward_delay[0], apriori_forward_request};
      apriori_lsb_delay <= {apriori_lsb_delay[0], apriori_lsb_request};
      apriori_byte_delay[0] <= apriori_byte_request;
      apriori_byte_delay[1] <= apriori_byte_delay[0];
      prefetch_valid_delay <= {prefetch_valid_delay[0], prefetch_request};
      prefetch_word_delay[0] <= beta_ram_address[2:0];
      prefetch_word_delay[1] <= prefetch_word_delay[0];
    end
  end

  // sample words, a priori LLRs and boundary prefetch
  logic [63:0]       forward_sample_word;
  logic [63:0]       backward_sample_word;
  logic signed [7:0] forward_apriori_msb;
  logic signed [7:0] forward_apriori_lsb;
  logic signed [7:0] backward_apriori_msb;
  logic signed [7:0] backward_apriori_lsb;
  logic [7:0]        apriori_value;
  logic [63:0]       prefetch [8];

  assign apriori_value = o2i_read_data[8*apriori_byte_delay[1] +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_sample_word <= '0;
      backward_sample_word <= '0;
      forward_apriori_msb <= '0;
      forward_apriori_lsb <= '0;
      backward_apriori_msb <= '0;
      backward_apriori_lsb <= '0;
      for (int j = 0; j < 8; j++) begin
        prefetch[j] <= '0;
      end
    end else begin
      if (sample_valid_delay[2] && sample_forward_delay[2]) begin
        forward_sample_word <= smp_read_data;
      end
      if (sample_valid_delay[2] && !sample_forward_delay[2]) begin
        backward_sample_word <= smp_read_data;
      end

      // a priori LLRs stay zero through a first iteration
      if (pass_start) begin
        forward_apriori_msb <= '0;
        forward_apriori_lsb <= '0;
        backward_apriori_msb <= '0;
        backward_apriori_lsb <= '0;
      end else if (apriori_valid_delay[1]) begin
        case ({apriori_forward_delay[1], apriori_lsb_delay[1]})
          2'b10: forward_apriori_msb <= apriori_value;
          2'b11: forward_apriori_lsb <= apriori_value;
          2'b00: backward_apriori_msb <= apriori_value;
          default: backward_apriori_lsb <= apriori_value;
        endcase
      end

      if (prefetch_valid_delay[1]) begin
        prefetch[prefetch_word_delay[1]] <= beta_ram_read_data;
      end
    end
  end

  // symbol samples for the BMUs, the lower half of a word for even symbols
  logic [31:0] forward_symbol_samples;
  logic [31:0] backward_symbol_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_symbol_samples <= '0;
      backward_symbol_samples <= '0;
    end else begin
      if (forward_symbol_load_decoded) begin
        forward_symbol_samples <= forward_symbol_decoded[0] ? forward_sample_word[63:32] : forward_sample_word[31:0];
      end
      if (backward_symbol_load_decoded) begin
        backward_symbol_samples <= backward_symbol_decoded[0] ? backward_sample_word[63:32] : backward_sample_word[31:0];
      end
    end
  end

  // Boundary metrics for the backward load. Slot word j holds, in byte
  // 4*bf + a, state ((j + 8*bf - 4*a) mod 16, a). The load takes the one's
  // complement of each distance, which is -d - 1, so no negation is needed.
  // The common offset of one cancels in every difference that the LLR unit
  // and the boundary store take.
  logic [767:0] boundary_metrics;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int i = 0; i < 16; i++) begin
        int place;
        int word;
        int lane;
        place = (i + 4*a) % 16;
        word = place % 8;
        lane = 4*(place / 8) + a;
        if (backward_load_zero) begin
          boundary_metrics[12*(16*a + i) +: 12] = '0;
        end else begin
          boundary_metrics[12*(16*a + i) +: 12] = {4'hf, ~prefetch[word][8*lane +: 8]};
        end
      end
    end
  end

  // clock gates of the pass units
  logic unit_clock_enable;
  logic forward_array_clock;
  logic backward_array_clock;
  logic forward_bmu_clock;
  logic backward_bmu_clock;
  logic llr_clock;

  assign unit_clock_enable = scheduling;

  sccc_clock_gate u_forward_array_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_array_clock)
  );

  sccc_clock_gate u_backward_array_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (backward_array_clock)
  );

  sccc_clock_gate u_forward_bmu_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_bmu_clock)
  );

  sccc_clock_gate u_backward_bmu_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (backward_bmu_clock)
  );

  sccc_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (llr_clock)
  );

  // branch metrics
  logic [319:0]      forward_gamma;
  logic [319:0]      backward_gamma;
  logic signed [7:0] backward_step_apriori_msb;
  logic signed [7:0] backward_step_apriori_lsb;

  sccc_bmu u_forward_bmu (
    .clk              (forward_bmu_clock),
    .rst_n            (rst_n),
    .symbol_load      (forward_symbol_load),
    .symbol_index     (forward_symbol),
    .symbol_samples   (forward_symbol_samples),
    .apriori_msb      (forward_apriori_msb),
    .apriori_lsb      (forward_apriori_lsb),
    .step_next        (forward_step_next),
    .gamma            (forward_gamma),
    .step_apriori_msb (),
    .step_apriori_lsb ()
  );

  sccc_bmu u_backward_bmu (
    .clk              (backward_bmu_clock),
    .rst_n            (rst_n),
    .symbol_load      (backward_symbol_load),
    .symbol_index     (backward_symbol_index),
    .symbol_samples   (backward_symbol_samples),
    .apriori_msb      (backward_apriori_msb),
    .apriori_lsb      (backward_apriori_lsb),
    .step_next        (backward_step_next),
    .gamma            (backward_gamma),
    .step_apriori_msb (backward_step_apriori_msb),
    .step_apriori_lsb (backward_step_apriori_lsb)
  );

  // recursions
  logic [63:0] forward_stored_word;
  logic [95:0] backward_read_metrics;
  logic [11:0] backward_anchor_metric;
  logic [63:0] backward_stored_word;

  sccc_acs_array #(
    .BACKWARD  (1'b0),
    .ACS_COUNT (ACS_COUNT)
  ) u_forward_array (
    .clk             (forward_array_clock),
    .rst_n           (rst_n),
    .step_next       (forward_step_next),
    .step_index_five (forward_index_five),
    .load            (forward_load),
    .load_metrics    ('0),
    .gamma           (forward_gamma),
    .read_metrics    (),
    .anchor_metric   (),
    .stored_word     (forward_stored_word)
  );

  sccc_acs_array #(
    .BACKWARD  (1'b1),
    .ACS_COUNT (ACS_COUNT)
  ) u_backward_array (
    .clk             (backward_array_clock),
    .rst_n           (rst_n),
    .step_next       (backward_array_step_next),
    .step_index_five (backward_index_five),
    .load            (backward_load),
    .load_metrics    (boundary_metrics),
    .gamma           (backward_gamma),
    .read_metrics    (backward_read_metrics),
    .anchor_metric   (backward_anchor_metric),
    .stored_word     (backward_stored_word)
  );

  assign alpha_ram0_write_data = forward_stored_word;
  assign alpha_ram1_write_data = forward_stored_word;
  assign beta_ram_write_data = backward_stored_word;

  // LLR unit
  logic [63:0] alpha_word;

  assign alpha_word = alpha_select ? alpha_ram1_read_data : alpha_ram0_read_data;

  sccc_inner_llr u_llr (
    .clk             (llr_clock),
    .rst_n           (rst_n),
    .step_next       (backward_step_next),
    .alpha_word      (alpha_word),
    .gamma           (backward_gamma),
    .beta_metrics    (backward_read_metrics),
    .beta_anchor     (backward_anchor_metric),
    .apriori_msb     (backward_step_apriori_msb),
    .apriori_lsb     (backward_step_apriori_lsb),
    .extrinsic_msb   (extrinsic_msb_value),
    .extrinsic_lsb   (extrinsic_lsb_value)
  );

endmodule
