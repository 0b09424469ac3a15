library (cell_list_excerpt) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }

  cell (NAND2xp33_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }

  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A B)'"; }
  }

  cell (NAND3x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B * C)"; }
  }

  cell (AOI21xp5_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A1 * !B) + (!A2 * !B)"; }
  }

  cell (AOI211x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 & A2) | B | C)"; }
  }

  cell (OA31x2_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 + A2 + A3) * B"; }
  }

  cell (MAJx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A * B) + (A * C) + (B * C)"; }
  }

  cell (XOR2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "A ^ B"; }
  }

  cell (FAx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (CI) { direction : input; }
    pin (CON) { direction : output; function : "!((A * B) + (A * CI) + (B * CI))"; }
    pin (SN) { direction : output; function : "!(A ^ B ^ CI)"; }
  }

  cell (BUFx2_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }

  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }

  cell (DFFHQNx1_ASAP7_75t_SL) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }

  cell (DHLx1_ASAP7_75t_SL) {
    latch (IQ, IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }

  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { table : "L L L : - : L"; }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * IQ"; }
  }

  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { table : "L L L : - : L"; }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * IQ"; }
  }
}
