module gro_writer_pick (
  input  logic [3:0] want,
  input  logic [1:0] first,
  output logic [3:0] pick
);

  // Lowest request at or after first, one-hot. Each request is masked by those ahead of it in
  // the rotation, which come from first alone, so a late request passes two levels of and-or.
  // Icarus, which the four-state check builds with, takes no variable index into a packed array
  // inside an expression, so each request's blockers are gathered bit by bit.
  logic [3:0][1:0] rank;
  logic [3:0]      blocked;

  always_comb begin
    for (int q = 0; q < 4; q++)
      rank[q] = 2'(q) - first;
    for (int q = 0; q < 4; q++) begin
      blocked[q] = 1'b0;
      for (int p = 0; p < 4; p++)
        blocked[q] = blocked[q] || (want[p] && rank[p] < rank[q]);
    end
    for (int q = 0; q < 4; q++)
      pick[q] = want[q] && !blocked[q];
  end

endmodule
