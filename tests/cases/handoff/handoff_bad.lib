library (handoff_bad_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);

  type ("a") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }

  cell ("handoff_bad") {
    area : 93.312;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      capacitance : 0.6;
    }
    bus("a") {
      bus_type : a;
      direction : input;
      pin("a[2]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("a[1]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("a[0]") {
        direction : input;
        capacitance : 0.5;
      }
    }
    pin("y") {
      direction : output;
    }
  }
}
