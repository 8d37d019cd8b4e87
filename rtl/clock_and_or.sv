// Clock AND-OR gate, out = (a1 & a2) | (b1 & b2)

module clock_and_or (
  input  logic a1,
  input  logic a2,
  input  logic b1,
  input  logic b2,
  output logic out
);

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (a1),
    .A2 (a2),
    .B1 (b1),
    .B2 (b2),
    .Y  (out)
  );

endmodule
