// Symbol APPs and extrinsic bit LLRs of the inner SISO
//
// In each cycle of a backward step the unit adds the stored forward metric,
// the branch metric and the successor's backward metric for the 32 branches of
// the two butterflies, and keeps per symbol the largest sum of the step. The
// extrinsic LLRs of the symbol's two bits follow two cycles after the step.
// Backward metrics are taken relative to the metric of state (0, 0), which is
// known from the first cycle of the step, rather than to the largest one,
// since any common reference cancels in the LLR differences.

module sccc_inner_llr (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              step_next,
  input  logic [63:0]       alpha_word,
  input  logic [319:0]      gamma,
  input  logic [95:0]       beta_metrics,
  input  logic [11:0]       beta_anchor,
  input  logic signed [7:0] apriori_msb,
  input  logic signed [7:0] apriori_lsb,
  output logic signed [7:0] extrinsic_msb,
  output logic signed [7:0] extrinsic_lsb
);

  function automatic logic signed [12:0] larger(input logic signed [12:0] first, input logic signed [12:0] second);
    return (first < second) ? second : first;
  endfunction

  function automatic logic signed [7:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd127) begin
      return 8'sd127;
    end else if (value < -15'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  // step sequence
  logic       step_active;
  logic [2:0] cycle;
  logic       step_end;

  assign step_end = step_active && (cycle == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      cycle <= '0;
    end else begin
      step_active <= step_next || (step_active && !step_end);
      cycle <= step_next ? 3'd0 : cycle + 3'd1;
    end
  end

  // Best branch into each successor (bf, b) over the predecessor symbols a.
  // The successor's metric is common to the four branches, so it is added
  // after the compare. The compare uses the ACS unit on the one's complement of
  // the forward distance, -d - 1, and the path sum adds the one back.
  logic [11:0] branch_best [2][4];
  logic [11:0] branch_peak [2][4];
  logic [11:0] beta_relative [2][4];
  logic        branch_valid;
  logic        branch_first;
  logic        branch_last;
  logic signed [7:0] step_apriori_msb;
  logic signed [7:0] step_apriori_lsb;

  for (genvar bf = 0; bf < 2; bf++) begin : g_butterfly
    for (genvar b = 0; b < 4; b++) begin : g_successor
      logic [47:0] forward_terms;
      logic [39:0] branch_terms;

      for (genvar a = 0; a < 4; a++) begin : g_predecessor
        assign forward_terms[12*a +: 12] = {4'hf, ~alpha_word[8*(4*bf + a) +: 8]};
        assign branch_terms[10*a +: 10] = gamma[((bf*4 + a)*4 + b)*10 +: 10];
      end

      sccc_acs u_branch_compare (
        .metrics (forward_terms),
        .gammas  (branch_terms),
        .best    (branch_best[bf][b])
      );
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bf = 0; bf < 2; bf++) begin
        for (int b = 0; b < 4; b++) begin
          branch_peak[bf][b] <= '0;
          beta_relative[bf][b] <= '0;
        end
      end
      branch_valid <= 1'b0;
      branch_first <= 1'b0;
      branch_last <= 1'b0;
      step_apriori_msb <= '0;
      step_apriori_lsb <= '0;
    end else begin
      for (int bf = 0; bf < 2; bf++) begin
        for (int b = 0; b < 4; b++) begin
          branch_peak[bf][b] <= branch_best[bf][b];
          beta_relative[bf][b] <= beta_metrics[12*(4*bf + b) +: 12] - beta_anchor;
        end
      end
      branch_valid <= step_active;
      branch_first <= cycle == 3'd0;
      branch_last <= cycle == 3'd7;
      if (step_end) begin
        step_apriori_msb <= apriori_msb;
        step_apriori_lsb <= apriori_lsb;
      end
    end
  end

  // path sums, exact in 13 bits, and the symbol APPs over the step
  logic signed [12:0] path_sum [2][4];
  logic signed [12:0] cycle_peak [4];
  logic signed [12:0] app [4];
  logic               app_done;

  always_comb begin
    for (int bf = 0; bf < 2; bf++) begin
      for (int b = 0; b < 4; b++) begin
        path_sum[bf][b] = signed'({branch_peak[bf][b][11], branch_peak[bf][b]})
                          + signed'({beta_relative[bf][b][11], beta_relative[bf][b]}) + 13'sd1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      cycle_peak[b] = larger(path_sum[0][b], path_sum[1][b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        app[b] <= '0;
      end
      app_done <= 1'b0;
    end else begin
      if (branch_valid) begin
        for (int b = 0; b < 4; b++) begin
          app[b] <= branch_first ? cycle_peak[b] : larger(app[b], cycle_peak[b]);
        end
      end
      app_done <= branch_valid && branch_last;
    end
  end

  // first bit from symbols 2, 3 against 0, 1, second bit from 1, 3 against 0, 2
  logic signed [14:0] msb_difference;
  logic signed [14:0] lsb_difference;

  assign msb_difference = larger(app[2], app[3]) - larger(app[0], app[1]) - step_apriori_msb;
  assign lsb_difference = larger(app[1], app[3]) - larger(app[0], app[2]) - step_apriori_lsb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic_msb <= '0;
      extrinsic_lsb <= '0;
    end else begin
      if (app_done) begin
        extrinsic_msb <= saturate(msb_difference);
        extrinsic_lsb <= saturate(lsb_difference);
      end
    end
  end

endmodule
