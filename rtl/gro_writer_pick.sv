module gro_writer_pick (
  input  logic [3:0] want,
  input  logic [1:0] first,
  output logic [3:0] pick
);

  // Lowest request at or after first, one-hot. Each request is masked by those ahead of it in
  // the rotation, which come from first alone, so a late request passes two levels of and-or.
  logic [3:0][1:0] rank;
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int q = 0; q < 4; q++)
      rank[q] = 2'(q) - first;
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        ahead[q][p] = rank[p] < rank[q];
    for (int q = 0; q < 4; q++)
      pick[q] = want[q] && (want & ahead[q]) == 4'd0;
  end

endmodule
