library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("712.50");
        }
        fall_constraint(scalar) {
          values("712.50");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("120.0");
        }
        fall_constraint(scalar) {
          values("120.0");
        }
      }
    }
    pin("data_out") {
      direction : output;
    }
  }
}
