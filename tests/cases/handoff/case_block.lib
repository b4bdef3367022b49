library (case_block) {
  comment : "";
  delay_model : table_lookup;
  time_unit : 1ns;
  capacitive_load_unit (1,pf);
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("case_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("d") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.10"); }
        fall_constraint(scalar) { values("0.10"); }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("q") {
      bus_type : q;
      direction : output;
      capacitance : 0.0000;
      pin("q[1]") {
        direction : output;
      }
      pin("q[0]") {
        direction : output;
      }
    }
  }
}
