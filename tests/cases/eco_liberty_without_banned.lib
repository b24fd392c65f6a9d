/* an XNOR at drive 2 only, and four-input cells that are no AOI: the derivation must find no banned cell */
library (eco_without_banned) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.08;
  nom_temperature : 125;

  cell (inv_1) {
    area : 5.4;
    pin (A) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (xor2_1) {
    area : 12.7;
    pin (A) { direction : input; capacitance : 0.005; }
    pin (B) { direction : input; capacitance : 0.005; }
    pin (X) { direction : output; function : "(A^B)"; }
  }
  cell (xnor2_2) {
    area : 16.3;
    pin (A) { direction : input; capacitance : 0.009; }
    pin (B) { direction : input; capacitance : 0.009; }
    pin (Y) { direction : output; function : "!(A^B)"; }
  }
  cell (a21oi_1) {
    area : 9.1;
    pin (A1) { direction : input; capacitance : 0.003; }
    pin (A2) { direction : input; capacitance : 0.003; }
    pin (B1) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!((A1*A2)+B1)"; }
  }
  cell (a22o_1) {
    area : 12.7;
    pin (A1) { direction : input; capacitance : 0.003; }
    pin (A2) { direction : input; capacitance : 0.003; }
    pin (B1) { direction : input; capacitance : 0.003; }
    pin (B2) { direction : input; capacitance : 0.003; }
    pin (X) { direction : output; function : "(A1*A2)+(B1*B2)"; }
  }
  cell (o22ai_1) {
    area : 10.9;
    pin (A1) { direction : input; capacitance : 0.003; }
    pin (A2) { direction : input; capacitance : 0.003; }
    pin (B1) { direction : input; capacitance : 0.003; }
    pin (B2) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!((A1+A2)*(B1+B2))"; }
  }
  cell (nand4_1) {
    area : 9.1;
    pin (A) { direction : input; capacitance : 0.003; }
    pin (B) { direction : input; capacitance : 0.003; }
    pin (C) { direction : input; capacitance : 0.003; }
    pin (D) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!(A*B*C*D)"; }
  }
  cell (nor4_1) {
    area : 9.1;
    pin (A) { direction : input; capacitance : 0.003; }
    pin (B) { direction : input; capacitance : 0.003; }
    pin (C) { direction : input; capacitance : 0.003; }
    pin (D) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!(A+B+C+D)"; }
  }
}
