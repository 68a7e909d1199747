// Radix-4 add-compare-select on 12-bit modulo metrics

module sccc_acs (
  input  logic [47:0] metrics,
  input  logic [39:0] gammas,
  output logic [11:0] best
);

  logic [11:0] candidate [4];
  logic        beats [4][4];
  logic [3:0]  winner;

  // add
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = metrics[12*i +: 12] + {{2{gammas[10*i+9]}}, gammas[10*i +: 10]};
    end
  end

  // The six comparisons run in parallel, so only one subtractor lies between
  // the adders and the select. A metric is not below another when their
  // difference modulo 4096 is not negative as a 12-bit number.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [11:0] difference;
        difference = candidate[i] - candidate[j];
        beats[i][j] = ~difference[11];
      end
    end
  end

  // one-hot select, lowest index wins a tie
  assign winner[0] = beats[0][1] & beats[0][2] & beats[0][3];
  assign winner[1] = ~beats[0][1] & beats[1][2] & beats[1][3];
  assign winner[2] = ~beats[0][2] & ~beats[1][2] & beats[2][3];
  assign winner[3] = ~beats[0][3] & ~beats[1][3] & ~beats[2][3];

  always_comb begin
    best = '0;
    for (int i = 0; i < 4; i++) begin
      best = best | (candidate[i] & {12{winner[i]}});
    end
  end

endmodule
