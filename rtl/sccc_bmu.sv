// Branch-metric unit of one inner recursion. A loaded symbol has its two samples derotated by the
// tilt phase, one sample a cycle, and projected on the 16 angles m*pi/16 into one table per sample.
// During a step the tables rotate by one phase state a cycle, so every branch reads a fixed entry
// for each parity. Each cycle gives the branch metrics of butterflies c and c + 8, whose channel
// terms differ only in sign, plus the a priori term of the symbol.

module sccc_bmu (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_load,
  input  logic [9:0]         symbol_index,
  input  logic [31:0]        symbol_samples,
  input  logic signed [7:0]  apriori_msb,
  input  logic signed [7:0]  apriori_lsb,
  input  logic               step_next,
  output logic [319:0]       gamma,
  output logic signed [7:0]  step_apriori_msb,
  output logic signed [7:0]  step_apriori_lsb
);

  import sccc_tables_pkg::*;

  // Tilt phase of the loaded symbol
  // For symbol n = 2j + r + 1 the tilt is -3 times the index sum of symbols 0 to n - 2, which is
  // 5j + 20r mod 32. Symbol 0 has no such symbols and a tilt of 0.
  logic [5:0] previous_index;
  logic [4:0] periodic_tilt;
  logic [4:0] load_tilt;

  assign previous_index = symbol_index[5:0] - 6'd1;
  assign periodic_tilt = 5'(5 * previous_index[5:1]) + (previous_index[0] ? 5'd20 : 5'd0);
  assign load_tilt = (symbol_index == 10'd0) ? 5'd0 : periodic_tilt;

  // Held symbol
  logic [31:0]       held_samples;
  logic [4:0]        held_tilt;
  logic              held_parity;
  logic signed [7:0] held_apriori_msb;
  logic signed [7:0] held_apriori_lsb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_samples <= '0;
      held_tilt <= '0;
      held_parity <= 1'b0;
      held_apriori_msb <= '0;
      held_apriori_lsb <= '0;
    end else if (symbol_load) begin
      held_samples <= symbol_samples;
      held_tilt <= load_tilt;
      held_parity <= symbol_index[0];
      held_apriori_msb <= apriori_msb;
      held_apriori_lsb <= apriori_lsb;
    end
  end

  // Derotation, sample 0 in the cycle after a load, sample 1 after that
  logic              derotate_first;
  logic signed [7:0] tilt_cosine;
  logic signed [7:0] tilt_sine;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [14:0] rotated_i;
  logic signed [14:0] rotated_q;
  logic signed [8:0] derotated_i [2];
  logic signed [8:0] derotated_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotate_first <= 1'b0;
    end else begin
      derotate_first <= symbol_load;
    end
  end

  assign tilt_cosine = cos32(held_tilt);
  assign tilt_sine = sin32(held_tilt);
  assign sample_i = derotate_first ? held_samples[7:0] : held_samples[23:16];
  assign sample_q = derotate_first ? held_samples[15:8] : held_samples[31:24];
  assign rotated_i = sample_i * tilt_cosine + sample_q * tilt_sine;
  assign rotated_q = sample_q * tilt_cosine - sample_i * tilt_sine;

  // The sums stay within +-11,520, so 15 bits hold them and bits 14:6 the shifted value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_i[0] <= '0;
      derotated_q[0] <= '0;
      derotated_i[1] <= '0;
      derotated_q[1] <= '0;
    end else if (derotate_first) begin
      derotated_i[0] <= rotated_i[14:6];
      derotated_q[0] <= rotated_q[14:6];
    end else begin
      derotated_i[1] <= rotated_i[14:6];
      derotated_q[1] <= rotated_q[14:6];
    end
  end

  // Step sequencing
  // The tables rotate in the step_next cycle and in cycles 0 to 5 of the step. In every other
  // cycle they reload from the derotated samples, so they hold phase 0 of the next symbol from
  // the end of cycle 6 on. A symbol loaded four cycles before its step_next is the latest that
  // arrives in time: held, derotated over two cycles, then projected as the tables load.
  logic [2:0] rotations_left;
  logic       rotate;

  assign rotate = step_next || (rotations_left != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotations_left <= '0;
    end else if (step_next) begin
      rotations_left <= 3'd6;
    end else if (rotations_left != 3'd0) begin
      rotations_left <= rotations_left - 3'd1;
    end
  end

  // Projection tables
  // Table s holds the negated projections at phases window_start(s) to window_start(s) + 15, entry
  // e at the phase equal to e mod 16, so every lookup reads an entry with its sign already applied.
  // The two entries whose phase leaves the window at a rotation come back negated, since
  // phase p + 16 is the negated phase p.
  logic signed [9:0] projection [2][16];
  logic signed [9:0] loaded_entry [2][16];
  logic signed [9:0] rotated_entry [2][16];

  // Product by a table coefficient, as shifts and adds shared between entries
  function automatic logic signed [14:0] scaled(input logic signed [8:0] value, input int factor);
    logic signed [14:0] one;
    logic signed [14:0] three;
    logic signed [14:0] five;
    logic signed [14:0] forty_five;
    one = 15'(value);
    three = (one <<< 1) + one;
    five = (one <<< 2) + one;
    forty_five = (five <<< 3) + five;
    case (factor)
      0: scaled = 15'sd0;
      12: scaled = three <<< 2;
      24: scaled = three <<< 3;
      36: scaled = (three <<< 3) + (three <<< 2);
      45: scaled = forty_five;
      53: scaled = (three <<< 4) + five;
      59: scaled = (one <<< 6) - five;
      63: scaled = (one <<< 6) - one;
      64: scaled = one <<< 6;
      default: scaled = 15'(one * factor);
    endcase
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar e = 0; e < 16; e++) begin : g_entry
      localparam bit NEGATED_LOAD = e >= window_start(s);
      localparam bit WRAPS = ((e - window_start(s) + 16) % 16) >= 14;
      localparam int COSINE = int'(cos32(e));
      localparam int SINE = int'(sin32(e));
      localparam bit COSINE_ADDED = (COSINE < 0) == NEGATED_LOAD;
      localparam bit SINE_ADDED = (SINE < 0) == NEGATED_LOAD;
      localparam logic signed [14:0] BIAS = NEGATED_LOAD ? 15'sd31 : 15'sd0;
      logic signed [14:0] cosine_part;
      logic signed [14:0] sine_part;
      logic signed [14:0] shifted;

      assign cosine_part = scaled(derotated_i[s], COSINE < 0 ? -COSINE : COSINE);
      assign sine_part = scaled(derotated_q[s], SINE < 0 ? -SINE : SINE);

      // The negated floor of x / 32 is the floor of (31 - x) / 32. A shift of 5 keeps the
      // matched branch metric near the sample amplitude, so it clips only at full scale.
      if (COSINE_ADDED && SINE_ADDED) begin : g_sum
        assign shifted = (cosine_part + sine_part + BIAS) >>> 5;
      end else if (COSINE_ADDED) begin : g_cosine_first
        assign shifted = (cosine_part - sine_part + BIAS) >>> 5;
      end else if (SINE_ADDED) begin : g_sine_first
        assign shifted = (sine_part - cosine_part + BIAS) >>> 5;
      end else begin : g_negated_sum
        assign shifted = (BIAS - cosine_part - sine_part) >>> 5;
      end
      assign loaded_entry[s][e] = shifted[9:0];

      if (WRAPS) begin : g_wrap
        assign rotated_entry[s][e] = -projection[s][(e + 2) % 16];
      end else begin : g_shift
        assign rotated_entry[s][e] = projection[s][(e + 2) % 16];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          projection[s][e] <= '0;
        end else if (rotate) begin
          projection[s][e] <= rotated_entry[s][e];
        end else begin
          projection[s][e] <= loaded_entry[s][e];
        end
      end
    end
  end

  // Symbol of the tables
  logic              active_parity;
  logic signed [7:0] active_apriori_msb;
  logic signed [7:0] active_apriori_lsb;
  logic signed [9:0] apriori_term [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_parity <= 1'b0;
      active_apriori_msb <= '0;
      active_apriori_lsb <= '0;
    end else if (!rotate) begin
      active_parity <= held_parity;
      active_apriori_msb <= held_apriori_msb;
      active_apriori_lsb <= held_apriori_lsb;
    end
  end

  assign apriori_term[0] = 10'sd0;
  assign apriori_term[1] = 10'(active_apriori_lsb);
  assign apriori_term[2] = 10'(active_apriori_msb);
  assign apriori_term[3] = 10'(active_apriori_msb) + 10'(active_apriori_lsb);

  // Branch metrics
  // The tables hold negated terms, so the channel term of butterfly 0 is -C and that of
  // butterfly 1 is C, with C = clip(truncate(sum / 4)). C is kept as quotient + round, and the
  // round goes in as the carry of the final sum. A sum beyond +-511 clips C to +-127, the
  // negative limit being kept as -128 + 1.
  logic [319:0] gamma_next;

  for (genvar a = 0; a < 4; a++) begin : g_previous
    for (genvar b = 0; b < 4; b++) begin : g_symbol
      localparam int EVEN_ENTRY_0 = lookup_phase(1'b0, a, b, 1'b0) % 16;
      localparam int EVEN_ENTRY_1 = lookup_phase(1'b0, a, b, 1'b1) % 16;
      localparam int ODD_ENTRY_0 = lookup_phase(1'b1, a, b, 1'b0) % 16;
      localparam int ODD_ENTRY_1 = lookup_phase(1'b1, a, b, 1'b1) % 16;
      localparam int BUTTERFLY_0 = (a * 4 + b) * 10;
      localparam int BUTTERFLY_1 = ((4 + a) * 4 + b) * 10;
      logic signed [9:0]  term_0;
      logic signed [9:0]  term_1;
      logic signed [10:0] sum;
      logic               clip_high;
      logic               clip_low;
      logic signed [7:0]  quotient;
      logic               round;

      assign term_0 = active_parity ? projection[0][ODD_ENTRY_0] : projection[0][EVEN_ENTRY_0];
      assign term_1 = active_parity ? projection[1][ODD_ENTRY_1] : projection[1][EVEN_ENTRY_1];
      assign sum = 11'(term_0) + 11'(term_1);

      assign clip_high = sum >= 11'sd512;
      assign clip_low = sum <= -11'sd512;
      assign quotient = clip_high ? 8'sd127 : (clip_low ? -8'sd128 : sum[9:2]);
      assign round = clip_low || (!clip_high && sum[10] && (sum[1:0] != 2'd0));

      assign gamma_next[BUTTERFLY_0 +: 10] = apriori_term[b] + 10'(~quotient) + 10'(!round);
      assign gamma_next[BUTTERFLY_1 +: 10] = apriori_term[b] + 10'(quotient) + 10'(round);
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= '0;
      step_apriori_msb <= '0;
      step_apriori_lsb <= '0;
    end else begin
      gamma <= gamma_next;
      step_apriori_msb <= active_apriori_msb;
      step_apriori_lsb <= active_apriori_lsb;
    end
  end

endmodule
