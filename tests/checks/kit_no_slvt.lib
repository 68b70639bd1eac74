library (asap7sc7p5t_AO_RVT_SS_kit_no_slvt) {
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (AOI221xp5_ASAP7_75t_R) {
    area : 0.08748;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B1 * !C) + (!A1 * !B2 * !C) + (!A2 * !B1 * !C) + (!A2 * !B2 * !C)";
    }
  }
}
