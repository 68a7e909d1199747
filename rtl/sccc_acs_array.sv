// Inner trellis recursion with its ACS units, double-buffered state-metric bank and shuffle
//
// In cycle c of a step the units compute the butterflies of phases c and c + 8.
// Forward they read the predecessors (phase - k*a, a) and write (phase, b),
// backward they read the successors (phase, b) and write (phase - k*a, a). The
// new metrics collect in a second bank that becomes the current one at the
// step end. The eight metrics that a cycle reads (forward) or overwrites
// (backward) leave two cycles later for the metric RAMs, as 8-bit distances to
// the largest metric of their step.

module sccc_acs_array #(
  parameter bit BACKWARD = 1'b0,
  // Only 8 is supported (two butterflies a cycle), since the 8-cycle step, the
  // 64-bit RAM words and the schedule of the inner SISO are built on it
  parameter int ACS_COUNT = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    step_next,
  input  logic                    step_index_five,
  input  logic                    load,
  input  logic [767:0]            load_metrics,
  input  logic [ACS_COUNT*40-1:0] gamma,
  output logic [ACS_COUNT*12-1:0] read_metrics,
  output logic [11:0]             anchor_metric,
  output logic [ACS_COUNT*8-1:0]  stored_word
);

  localparam int BUTTERFLIES = ACS_COUNT / 4;
  localparam int STEP_CYCLES = 16 / BUTTERFLIES;

  function automatic logic [11:0] modular_max(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = first - second;
    return difference[11] ? second : first;
  endfunction

  // Metric banks by symbol of the state and phase. The next metrics move to
  // the current bank at the step end, so no buffer pointer sits in the loop.
  logic [11:0] current [4][16];
  logic [11:0] following [4][16];

  logic [11:0] shuffle_bank [4][16];
  logic [11:0] shuffled [BUTTERFLIES][4];
  logic [11:0] straight [BUTTERFLIES][4];
  logic [11:0] new_metric [BUTTERFLIES][4];

  // step sequence
  logic                   step_active;
  logic [2:0]             cycle;
  logic                   index_five;
  logic                   step_end;
  logic                   active_next;
  logic [2:0]             cycle_next;
  logic                   index_five_next;
  logic [STEP_CYCLES-1:0] cycle_select;
  logic [15:0]            shuffle_select [BUTTERFLIES][4];
  logic [15:0]            shuffle_select_next [BUTTERFLIES][4];

  assign step_end = step_active && (cycle == 3'(STEP_CYCLES - 1));
  assign active_next = step_next || (step_active && !step_end);
  assign cycle_next = step_next ? 3'd0 : cycle + 3'd1;
  assign index_five_next = step_next ? step_index_five : index_five;

  // The multiplexer selects are decoded a cycle ahead, to keep the decode out
  // of the ACS loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      cycle <= '0;
      index_five <= 1'b0;
      cycle_select <= '0;
      for (int bf = 0; bf < BUTTERFLIES; bf++) begin
        for (int a = 0; a < 4; a++) begin
          shuffle_select[bf][a] <= '0;
        end
      end
    end else begin
      step_active <= active_next;
      cycle <= cycle_next;
      index_five <= index_five_next;
      for (int c = 0; c < STEP_CYCLES; c++) begin
        cycle_select[c] <= cycle_next == 3'(c);
      end
      for (int bf = 0; bf < BUTTERFLIES; bf++) begin
        for (int a = 0; a < 4; a++) begin
          shuffle_select[bf][a] <= shuffle_select_next[bf][a];
        end
      end
    end
  end

  always_comb begin
    for (int bf = 0; bf < BUTTERFLIES; bf++) begin
      for (int a = 0; a < 4; a++) begin
        logic [3:0] source_phase;
        source_phase = 4'(cycle_next) + 4'(STEP_CYCLES * bf) - 4'(a) * (index_five_next ? 4'd5 : 4'd4);
        for (int i = 0; i < 16; i++) begin
          shuffle_select_next[bf][a][i] = source_phase == 4'(i);
        end
      end
    end
  end

  // Forward, the shuffle feeds the units from the current bank. Backward, it
  // picks the old contents of the places about to be written, for the
  // boundary metrics.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int i = 0; i < 16; i++) begin
        shuffle_bank[x][i] = BACKWARD ? following[x][i] : current[x][i];
      end
    end
  end

  // shuffle and straight reads, one-hot AND-OR multiplexers
  always_comb begin
    for (int bf = 0; bf < BUTTERFLIES; bf++) begin
      for (int x = 0; x < 4; x++) begin
        shuffled[bf][x] = '0;
        straight[bf][x] = '0;
        for (int i = 0; i < 16; i++) begin
          shuffled[bf][x] = shuffled[bf][x] | (shuffle_bank[x][i] & {12{shuffle_select[bf][x][i]}});
          if (i / STEP_CYCLES == bf) begin
            straight[bf][x] = straight[bf][x] | (current[x][i] & {12{cycle_select[i % STEP_CYCLES]}});
          end
        end
      end
    end
  end

  // ACS units, forward (bf, b) over the predecessors a, backward (bf, a) over
  // the successors b
  for (genvar bf = 0; bf < BUTTERFLIES; bf++) begin : g_butterfly
    for (genvar y = 0; y < 4; y++) begin : g_unit
      logic [47:0] unit_metrics;
      logic [39:0] unit_gammas;

      for (genvar z = 0; z < 4; z++) begin : g_input
        if (BACKWARD) begin : g_backward
          assign unit_metrics[12*z +: 12] = straight[bf][z];
          assign unit_gammas[10*z +: 10] = gamma[((bf*4 + y)*4 + z)*10 +: 10];
        end else begin : g_forward
          assign unit_metrics[12*z +: 12] = shuffled[bf][z];
          assign unit_gammas[10*z +: 10] = gamma[((bf*4 + z)*4 + y)*10 +: 10];
        end
      end

      sccc_acs u_acs (
        .metrics (unit_metrics),
        .gammas  (unit_gammas),
        .best    (new_metric[bf][y])
      );
    end
  end

  // write places of the new metrics
  logic        write_select [4][16];
  logic [11:0] write_value [4][16];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int i = 0; i < 16; i++) begin
        logic [3:0] place;
        if (BACKWARD) begin
          place = 4'(i) + 4'(x) * (index_five ? 4'd5 : 4'd4);
        end else begin
          place = 4'(i);
        end
        write_select[x][i] = step_active && cycle_select[place % STEP_CYCLES];
        write_value[x][i] = new_metric[place / STEP_CYCLES][x];
      end
    end
  end

  // Next metrics. The metrics of the last cycle also go straight to the
  // current bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 4; x++) begin
        for (int i = 0; i < 16; i++) begin
          following[x][i] <= '0;
        end
      end
    end else begin
      for (int x = 0; x < 4; x++) begin
        for (int i = 0; i < 16; i++) begin
          if (write_select[x][i]) begin
            following[x][i] <= write_value[x][i];
          end
        end
      end
    end
  end

  // Current metrics, the next ones at a step end or loaded. At a window
  // change the load takes the place of the move, so the next bank keeps the
  // end metrics of the finished window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 4; x++) begin
        for (int i = 0; i < 16; i++) begin
          current[x][i] <= '0;
        end
      end
    end else begin
      for (int x = 0; x < 4; x++) begin
        for (int i = 0; i < 16; i++) begin
          if (load) begin
            current[x][i] <= load_metrics[12*(16*x + i) +: 12];
          end else if (step_end && write_select[x][i]) begin
            current[x][i] <= write_value[x][i];
          end else if (step_end) begin
            current[x][i] <= following[x][i];
          end
        end
      end
    end
  end

  // metrics seen by the LLR unit
  always_comb begin
    for (int bf = 0; bf < BUTTERFLIES; bf++) begin
      for (int x = 0; x < 4; x++) begin
        read_metrics[12*(4*bf + x) +: 12] = BACKWARD ? straight[bf][x] : shuffled[bf][x];
      end
    end
  end

  assign anchor_metric = current[0][0];

  // running maximum of the new metrics
  logic [11:0] new_capture [ACS_COUNT];
  logic        new_valid;
  logic        new_first;
  logic        new_last;
  logic [11:0] peak_tree [2*ACS_COUNT];
  logic [11:0] peak;
  logic        peak_valid;
  logic        peak_first;
  logic        peak_last;
  logic [11:0] running;
  logic [11:0] running_next;
  logic [11:0] reference;
  logic [11:0] reference_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < ACS_COUNT; u++) begin
        new_capture[u] <= '0;
      end
      new_valid <= 1'b0;
      new_first <= 1'b0;
      new_last <= 1'b0;
    end else begin
      for (int u = 0; u < ACS_COUNT; u++) begin
        new_capture[u] <= new_metric[u / 4][u % 4];
      end
      new_valid <= step_active;
      new_first <= cycle == 3'd0;
      new_last <= cycle == 3'(STEP_CYCLES - 1);
    end
  end

  always_comb begin
    for (int u = 0; u < ACS_COUNT; u++) begin
      peak_tree[ACS_COUNT + u] = new_capture[u];
    end
    for (int node = ACS_COUNT - 1; node >= 1; node--) begin
      peak_tree[node] = modular_max(peak_tree[2*node], peak_tree[2*node + 1]);
    end
    peak_tree[0] = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      peak_valid <= 1'b0;
      peak_first <= 1'b0;
      peak_last <= 1'b0;
    end else begin
      peak <= peak_tree[1];
      peak_valid <= new_valid;
      peak_first <= new_first;
      peak_last <= new_last;
    end
  end

  assign running_next = peak_first ? peak : modular_max(running, peak);

  // A load clears the reference. A step still in the pipeline then sets it,
  // which keeps the end metrics of a backward window for its boundary write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      reference <= '0;
    end else begin
      if (peak_valid) begin
        running <= running_next;
      end
      if (peak_valid && peak_last) begin
        reference <= running_next;
      end else if (load) begin
        reference <= '0;
      end
    end
  end

  // reference of the step being stored, bypassed in the step's second cycle
  assign reference_now = (peak_valid && peak_last) ? running_next : reference;

  // stored metrics as saturated distances to the reference
  logic [11:0]            stored_capture [ACS_COUNT];
  logic [ACS_COUNT*8-1:0] stored_next;

  always_comb begin
    for (int u = 0; u < ACS_COUNT; u++) begin
      logic [11:0] distance;
      distance = reference_now - stored_capture[u];
      stored_next[8*u +: 8] = (distance[11:8] != 4'd0) ? 8'hff : distance[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < ACS_COUNT; u++) begin
        stored_capture[u] <= '0;
      end
      stored_word <= '0;
    end else begin
      for (int u = 0; u < ACS_COUNT; u++) begin
        stored_capture[u] <= shuffled[u / 4][u % 4];
      end
      stored_word <= stored_next;
    end
  end

endmodule
