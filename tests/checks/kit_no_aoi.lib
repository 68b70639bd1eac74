library (asap7sc7p5t_SEQ_SLVT_SS_kit_no_aoi) {
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_SL) {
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
  cell (AO221x1_ASAP7_75t_SL) {
    area : 0.10206;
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
      function : "(A1 * A2) + (B1 * B2) + (C)";
    }
  }
}
