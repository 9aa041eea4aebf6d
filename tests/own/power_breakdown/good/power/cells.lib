library (power_breakdown_cells) {
  delay_model : table_lookup;
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!(A)"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "(D&!SCE)|(SCD&SCE)"; clear : "!RESET_B"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; }
    pin (SCE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK&int_GATE"; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output; function : "1"; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (sg13g2_fill_1) {
    area : 0.9072;
  }
  cell (sg13g2_antennanp) {
    pin (A) { direction : input; }
  }
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : "input"; }
    pin (p2c) { direction : "output"; function : "pad"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) { direction : "input"; }
    pin (pad) { direction : "output"; function : "c2p"; }
  }
  cell (RM_IHPSG13_1P_512x16_c2_bm_bist) {
    pin (A_CLK) { direction : input; clock : true; }
    pin (A_BIST_CLK) { direction : input; clock : true; }
    bus (A_DIN) {
      bus_type : data_2;
      direction : input;
      pin (A_DIN[1:0]) { capacitance : 0.002; }
    }
    bus (A_DOUT) {
      bus_type : data_2;
      direction : output;
      pin (A_DOUT[1:0]) { /* no function: a clocked output */ }
    }
  }
}
