// Outer max-log SISO on the 4-state (7,5) code, one trellis step a cycle.
// The forward recursion runs over the whole frame and stores its metrics as 8-bit distances in the
// outer metric RAM. The backward recursion and the LLR pipeline follow one 64-step window behind, each
// window starting from boundary metrics kept from the previous iteration. Every RAM access sits on a
// fixed cycle of the pass, so the two recursions alternate on the inner-to-outer and metric RAM ports.

module sccc_outer_siso (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // pass control
  input  logic        pass_start,
  input  logic        first_iteration,
  input  logic        last_iteration,
  output logic        pass_done,

  // inner-to-outer extrinsics
  output logic        i2o_read_enable,
  output logic [8:0]  i2o_read_address,
  input  logic [31:0] i2o_read_data,

  // outer-to-inner extrinsics, decision words in the last iteration
  output logic        o2i_write_enable,
  output logic [8:0]  o2i_address,
  output logic [31:0] o2i_write_data,

  // outer metric RAM
  output logic        outer_ram_enable,
  output logic        outer_ram_write,
  output logic [5:0]  outer_ram_address,
  output logic [63:0] outer_ram_write_data,
  input  logic [63:0] outer_ram_read_data
);

  // Pass schedule in cycles after pass_start; an event loads its registers at the end of its
  // cycle. Forward step f runs in cycle f + 4, backward position b (step 64w + 63 - b mod 64 of
  // window w = b / 64) in cycle b + 71. The backward offset makes the first metric read of a window
  // follow the last forward write of that window, and keeps the two recursions on opposite cycle
  // parities so that they alternate on both single-port RAMs.
  localparam int FORWARD_READ_LAST = 1022;
  localparam int START_METRICS = 3;
  localparam int METRIC_WRITE_FIRST = 5;
  localparam int METRIC_WRITE_LAST = 1027;
  localparam int BACKWARD_READ_FIRST = 67;
  localparam int BACKWARD_READ_LAST = 1089;
  localparam int METRIC_READ_FIRST = 68;
  localparam int METRIC_READ_LAST = 1090;
  localparam int WINDOW_START_FIRST = 70;
  localparam int WINDOW_START_LAST = 1094;
  localparam int LAST_WINDOW_START = 1030;
  localparam int EXTRINSIC_WRITE_FIRST = 75;
  localparam int DECISION_WRITE_FIRST = 105;
  localparam int RESULT_WRITE_LAST = 1097;
  localparam int PASS_END = 1098;

  // -255, start metric of states 1 to 3
  localparam logic [11:0] START_OTHER = 12'hF01;

  // modulo metric helpers
  function automatic logic [11:0] larger(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = first - second;
    return difference[11] ? second : first;
  endfunction

  // Distance of each metric to the largest. All twelve differences are formed at once and the
  // largest state is found from their signs, to keep a single carry chain on the path.
  function automatic logic [3:0][11:0] distances(input logic [3:0][11:0] metric);
    logic [11:0] difference [4][4];
    logic        largest [4];
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        difference[first][second] = metric[first] - metric[second];
      end
    end

    // lowest index wins a tie
    largest[0] = !difference[0][1][11] && !difference[0][2][11] && !difference[0][3][11];
    largest[1] = difference[0][1][11] && !difference[1][2][11] && !difference[1][3][11];
    largest[2] = difference[0][2][11] && difference[1][2][11] && !difference[2][3][11];
    largest[3] = difference[0][3][11] && difference[1][3][11] && difference[2][3][11];

    for (int state = 0; state < 4; state++) begin
      distances[state] = 12'd0;
      for (int best = 0; best < 4; best++) begin
        if (largest[best] && best != state) begin
          distances[state] = distances[state] | difference[best][state];
        end
      end
    end
  endfunction

  function automatic logic [7:0] saturate_distance(input logic [11:0] distance);
    return (distance[11:8] != 4'd0) ? 8'd255 : distance[7:0];
  endfunction

  function automatic logic signed [12:0] larger_value(input logic signed [12:0] first,
                                                      input logic signed [12:0] second);
    return (first < second) ? second : first;
  endfunction

  function automatic logic [7:0] saturate_llr(input logic signed [13:0] value);
    logic [7:0] result;
    if (value > 14'sd127) begin
      result = 8'd127;
    end else if (value < -14'sd127) begin
      result = 8'h81;
    end else begin
      result = value[7:0];
    end
    return result;
  endfunction

  // pass control
  logic        active;
  logic [10:0] cycle;
  logic        first_iteration_hold;
  logic        last_iteration_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= 11'd0;
      first_iteration_hold <= 1'b0;
      last_iteration_hold <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (pass_start) begin
        active <= 1'b1;
        cycle <= 11'd0;
        first_iteration_hold <= first_iteration;
        last_iteration_hold <= last_iteration;
      end else if (active) begin
        active <= (cycle != 11'(PASS_END));
        cycle <= cycle + 11'd1;
      end
      pass_done <= active && (cycle == 11'(PASS_END));
    end
  end

  // Forward requests load in even cycles and backward requests in odd cycles, so read data of
  // the forward side arrives in odd cycles and that of the backward side in even cycles.
  logic forward_read;
  logic backward_read;
  logic metric_write;
  logic metric_read;
  logic window_next;
  logic last_window_next;
  logic extrinsic_write;
  logic decision_write;

  assign forward_read = active && !cycle[0]
                        && (cycle <= 11'(FORWARD_READ_LAST));
  assign backward_read = active && cycle[0]
                         && (cycle >= 11'(BACKWARD_READ_FIRST)) && (cycle <= 11'(BACKWARD_READ_LAST));
  assign metric_write = active && cycle[0]
                        && (cycle >= 11'(METRIC_WRITE_FIRST)) && (cycle <= 11'(METRIC_WRITE_LAST));
  assign metric_read = active && !cycle[0]
                       && (cycle >= 11'(METRIC_READ_FIRST)) && (cycle <= 11'(METRIC_READ_LAST));
  assign window_next = active && (cycle[5:0] == 6'(WINDOW_START_FIRST))
                       && (cycle >= 11'(WINDOW_START_FIRST)) && (cycle <= 11'(WINDOW_START_LAST));
  assign last_window_next = active && (cycle == 11'(LAST_WINDOW_START));
  assign extrinsic_write = active && !last_iteration_hold && cycle[0]
                           && (cycle >= 11'(EXTRINSIC_WRITE_FIRST)) && (cycle <= 11'(RESULT_WRITE_LAST));
  assign decision_write = active && last_iteration_hold && (cycle[4:0] == 5'(DECISION_WRITE_FIRST))
                          && (cycle >= 11'(DECISION_WRITE_FIRST)) && (cycle <= 11'(RESULT_WRITE_LAST));

  // request enables and window flags
  logic window_start;
  logic last_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i2o_read_enable <= 1'b0;
      outer_ram_enable <= 1'b0;
      outer_ram_write <= 1'b0;
      o2i_write_enable <= 1'b0;
      window_start <= 1'b0;
      last_window <= 1'b0;
    end else begin
      i2o_read_enable <= forward_read || backward_read;
      outer_ram_enable <= metric_write || metric_read;
      outer_ram_write <= metric_write;
      o2i_write_enable <= extrinsic_write || decision_write;
      window_start <= window_next;
      last_window <= last_window_next;
    end
  end

  // clock gates
  logic siso_clk;
  logic boundary_clk;

  sccc_clock_gate u_siso_clock_gate (
    .clk         (clk),
    .enable      (pass_start || active),
    .test_enable (test_enable),
    .gated_clk   (siso_clk)
  );

  sccc_clock_gate u_boundary_clock_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (test_enable),
    .gated_clk   (boundary_clk)
  );

  // request addresses
  logic [8:0] backward_pair;
  logic [5:0] metric_write_address;
  logic [8:0] result_count;

  always_ff @(posedge siso_clk) begin
    if (pass_start) begin
      backward_pair <= 9'd0;
      metric_write_address <= 6'd0;
      result_count <= 9'd0;
    end else begin
      if (metric_read) begin
        backward_pair <= backward_pair + 9'd1;
      end
      if (metric_write) begin
        metric_write_address <= metric_write_address + 6'd1;
      end
      if (extrinsic_write || decision_write) begin
        result_count <= result_count + 9'd1;
      end
    end

    // backward pairs run from the last word of each window down to the first
    if (forward_read) begin
      i2o_read_address <= cycle[9:1];
    end else if (backward_read) begin
      i2o_read_address <= {backward_pair[8:5], ~backward_pair[4:0]};
    end

    if (metric_write) begin
      outer_ram_address <= metric_write_address;
    end else if (metric_read) begin
      outer_ram_address <= {backward_pair[5], ~backward_pair[4:0]};
    end

    // decision words complete in the order 1, 0, 3, 2, ...
    if (extrinsic_write) begin
      o2i_address <= {result_count[8:5], ~result_count[4:0]};
    end else if (decision_write) begin
      o2i_address <= {4'd0, result_count[4:1], ~result_count[0]};
    end
  end

  // LLR pairs, first step of the word pair in the current register
  logic signed [7:0] forward_llr1;
  logic signed [7:0] forward_llr2;
  logic signed [8:0] forward_sum;
  logic signed [7:0] forward_next_llr1;
  logic signed [7:0] forward_next_llr2;
  logic signed [8:0] forward_next_sum;
  logic signed [7:0] backward_llr1;
  logic signed [7:0] backward_llr2;
  logic signed [8:0] backward_sum;
  logic signed [7:0] backward_next_llr1;
  logic signed [7:0] backward_next_llr2;
  logic signed [8:0] backward_next_sum;
  logic signed [7:0] read_llr [4];

  assign read_llr[0] = i2o_read_data[7:0];
  assign read_llr[1] = i2o_read_data[15:8];
  assign read_llr[2] = i2o_read_data[23:16];
  assign read_llr[3] = i2o_read_data[31:24];

  // LLR capture, forward steps ascending and backward steps descending
  always_ff @(posedge siso_clk) begin
    if (cycle[0]) begin
      forward_llr1 <= read_llr[0];
      forward_llr2 <= read_llr[1];
      forward_sum <= 9'(read_llr[0]) + 9'(read_llr[1]);
      forward_next_llr1 <= read_llr[2];
      forward_next_llr2 <= read_llr[3];
      forward_next_sum <= 9'(read_llr[2]) + 9'(read_llr[3]);
    end else begin
      forward_llr1 <= forward_next_llr1;
      forward_llr2 <= forward_next_llr2;
      forward_sum <= forward_next_sum;
    end

    if (!cycle[0]) begin
      backward_llr1 <= read_llr[2];
      backward_llr2 <= read_llr[3];
      backward_sum <= 9'(read_llr[2]) + 9'(read_llr[3]);
      backward_next_llr1 <= read_llr[0];
      backward_next_llr2 <= read_llr[1];
      backward_next_sum <= 9'(read_llr[0]) + 9'(read_llr[1]);
    end else begin
      backward_llr1 <= backward_next_llr1;
      backward_llr2 <= backward_next_llr2;
      backward_sum <= backward_next_sum;
    end
  end

  // forward recursion
  logic [3:0][11:0] alpha;
  logic [3:0][11:0] alpha_new;
  logic [11:0]      forward_gamma1;
  logic [11:0]      forward_gamma2;
  logic [11:0]      forward_gamma3;

  assign forward_gamma1 = 12'(forward_llr1);
  assign forward_gamma2 = 12'(forward_llr2);
  assign forward_gamma3 = 12'(forward_sum);

  assign alpha_new[0] = larger(alpha[0], alpha[1] + forward_gamma3);
  assign alpha_new[1] = larger(alpha[2] + forward_gamma1, alpha[3] + forward_gamma2);
  assign alpha_new[2] = larger(alpha[0] + forward_gamma3, alpha[1]);
  assign alpha_new[3] = larger(alpha[2] + forward_gamma2, alpha[3] + forward_gamma1);

  always_ff @(posedge siso_clk) begin
    if (cycle == 11'(START_METRICS)) begin
      alpha <= {START_OTHER, START_OTHER, START_OTHER, 12'd0};
    end else begin
      alpha <= alpha_new;
    end
  end

  // stored forward distances, two steps a word
  logic [3:0][11:0] alpha_distance;
  logic [31:0]      alpha_stored;

  assign alpha_distance = distances(alpha);

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      alpha_stored[8 * state +: 8] = saturate_distance(alpha_distance[state]);
    end
  end

  // The even step fills the low half after the previous word's write cycle.
  always_ff @(posedge siso_clk) begin
    if (cycle[0]) begin
      outer_ram_write_data[63:32] <= alpha_stored;
    end else begin
      outer_ram_write_data[31:0] <= alpha_stored;
    end
  end

  // Boundary distances, shifted once at each of the 17 window starts of a pass. Slot v is read at
  // the start of window v and rewritten two window starts later, so after 14 more shifts it is at
  // the head again when window v of the next pass starts.
  logic [14:0][31:0] boundary;
  logic [31:0]       boundary_push;
  logic              boundary_zero;
  logic [3:0][7:0]   start_distance;

  always_ff @(posedge boundary_clk) begin
    boundary <= {boundary_push, boundary[14:1]};
  end

  assign boundary_zero = first_iteration_hold || last_window;
  assign start_distance = boundary_zero ? 32'd0 : boundary[0];

  // backward recursion
  logic [3:0][11:0] beta;
  logic [3:0][11:0] beta_start;
  logic [3:0][11:0] beta_new;
  logic [3:0][11:0] beta_distance;
  logic [11:0]      backward_gamma1;
  logic [11:0]      backward_gamma2;
  logic [11:0]      backward_gamma3;

  assign backward_gamma1 = 12'(backward_llr1);
  assign backward_gamma2 = 12'(backward_llr2);
  assign backward_gamma3 = 12'(backward_sum);

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      beta_start[state] = window_start ? 12'd0 - 12'(start_distance[state]) : beta[state];
    end
  end

  assign beta_new[0] = larger(beta_start[0], beta_start[2] + backward_gamma3);
  assign beta_new[1] = larger(beta_start[0] + backward_gamma3, beta_start[2]);
  assign beta_new[2] = larger(beta_start[1] + backward_gamma1, beta_start[3] + backward_gamma2);
  assign beta_new[3] = larger(beta_start[1] + backward_gamma2, beta_start[3] + backward_gamma1);

  always_ff @(posedge siso_clk) begin
    beta <= beta_new;
  end

  // At a window start the register still holds the metrics that the previous window ended on.
  assign beta_distance = distances(beta);

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      boundary_push[8 * state +: 8] = saturate_distance(beta_distance[state]);
    end
  end

  // LLR stage 1, beta distances
  // A loaded window start has its largest metric at 0, so its distances are the stored values.
  logic [3:0][10:0]  llr_beta;
  logic signed [7:0] stage1_llr1;
  logic signed [7:0] stage1_llr2;
  logic signed [8:0] stage1_sum;

  always_ff @(posedge siso_clk) begin
    for (int state = 0; state < 4; state++) begin
      llr_beta[state] <= window_start ? 11'(start_distance[state]) : 11'(beta_distance[state]);
    end
    stage1_llr1 <= backward_llr1;
    stage1_llr2 <= backward_llr2;
    stage1_sum <= backward_sum;
  end

  // LLR stage 2, exact branch values gamma - alpha distance - beta distance
  logic [63:0]              metric_word;
  logic [3:0][7:0]          llr_alpha;
  logic signed [12:0]       branch_gamma [4];
  logic signed [12:0]       branch_value [8];
  logic signed [12:0]       llr_branch [8];
  logic signed [7:0]        stage2_llr1;
  logic signed [7:0]        stage2_llr2;

  always_ff @(posedge siso_clk) begin
    if (cycle[0]) begin
      metric_word <= outer_ram_read_data;
    end
  end

  // odd step of the word pair first
  assign llr_alpha = cycle[0] ? metric_word[31:0] : metric_word[63:32];

  assign branch_gamma[0] = 13'sd0;
  assign branch_gamma[1] = 13'(stage1_llr2);
  assign branch_gamma[2] = 13'(stage1_llr1);
  assign branch_gamma[3] = 13'(stage1_sum);

  // branch 2 * state + u, gamma index 2 * c1 + c2, following state 2 * u + state / 2
  assign branch_value[0] = branch_gamma[0] - 13'(llr_alpha[0]) - 13'(llr_beta[0]);
  assign branch_value[1] = branch_gamma[3] - 13'(llr_alpha[0]) - 13'(llr_beta[2]);
  assign branch_value[2] = branch_gamma[3] - 13'(llr_alpha[1]) - 13'(llr_beta[0]);
  assign branch_value[3] = branch_gamma[0] - 13'(llr_alpha[1]) - 13'(llr_beta[2]);
  assign branch_value[4] = branch_gamma[2] - 13'(llr_alpha[2]) - 13'(llr_beta[1]);
  assign branch_value[5] = branch_gamma[1] - 13'(llr_alpha[2]) - 13'(llr_beta[3]);
  assign branch_value[6] = branch_gamma[1] - 13'(llr_alpha[3]) - 13'(llr_beta[1]);
  assign branch_value[7] = branch_gamma[2] - 13'(llr_alpha[3]) - 13'(llr_beta[3]);

  always_ff @(posedge siso_clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      llr_branch[branch] <= branch_value[branch];
    end
    stage2_llr1 <= stage1_llr1;
    stage2_llr2 <= stage1_llr2;
  end

  // LLR stage 3, best branch for each value of each code bit and of the information bit
  logic signed [12:0] label_best [4];
  logic signed [12:0] code1_one;
  logic signed [12:0] code1_zero;
  logic signed [12:0] code2_one;
  logic signed [12:0] code2_zero;
  logic signed [12:0] input_one;
  logic signed [12:0] input_zero;
  logic signed [7:0]  stage3_llr1;
  logic signed [7:0]  stage3_llr2;

  // best branch by gamma index 2 * c1 + c2
  assign label_best[0] = larger_value(llr_branch[0], llr_branch[3]);
  assign label_best[1] = larger_value(llr_branch[5], llr_branch[6]);
  assign label_best[2] = larger_value(llr_branch[4], llr_branch[7]);
  assign label_best[3] = larger_value(llr_branch[1], llr_branch[2]);

  always_ff @(posedge siso_clk) begin
    code1_one <= larger_value(label_best[3], label_best[2]);
    code1_zero <= larger_value(label_best[0], label_best[1]);
    code2_one <= larger_value(label_best[3], label_best[1]);
    code2_zero <= larger_value(label_best[0], label_best[2]);
    input_one <= larger_value(larger_value(llr_branch[1], llr_branch[3]),
                              larger_value(llr_branch[5], llr_branch[7]));
    input_zero <= larger_value(larger_value(llr_branch[0], llr_branch[2]),
                               larger_value(llr_branch[4], llr_branch[6]));
    stage3_llr1 <= stage2_llr1;
    stage3_llr2 <= stage2_llr2;
  end

  // LLR stage 4, extrinsics and decision into the write register
  logic signed [13:0] extrinsic1;
  logic signed [13:0] extrinsic2;
  logic [15:0]        extrinsic_pair;
  logic               decision;

  assign extrinsic1 = 14'(code1_one) - 14'(code1_zero) - 14'(stage3_llr1);
  assign extrinsic2 = 14'(code2_one) - 14'(code2_zero) - 14'(stage3_llr2);
  assign extrinsic_pair = {saturate_llr(extrinsic2), saturate_llr(extrinsic1)};
  assign decision = (input_one > input_zero);

  // Decisions shift in from bit 0, so the first step of a 32-step group ends at bit 31.
  always_ff @(posedge siso_clk) begin
    if (last_iteration_hold) begin
      o2i_write_data <= {o2i_write_data[30:0], decision};
    end else if (cycle[0]) begin
      o2i_write_data[15:0] <= extrinsic_pair;
    end else begin
      o2i_write_data[31:16] <= extrinsic_pair;
    end
  end

endmodule
