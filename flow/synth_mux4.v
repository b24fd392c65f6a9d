// muxcover -mux4 leaves $_MUX4_ cells, which are fixed to sg13g2_mux4_1 here before abc runs. abc would
// otherwise map wide selects to sg13g2_a22oi_1, which the late kit update bans.
module \$_MUX4_ (A, B, C, D, S, T, Y);
  input A;
  input B;
  input C;
  input D;
  input S;
  input T;
  output Y;

  sg13g2_mux4_1 _TECHMAP_REPLACE_ (
    .A0 (A),
    .A1 (B),
    .A2 (C),
    .A3 (D),
    .S0 (S),
    .S1 (T),
    .X  (Y)
  );
endmodule
