library (scd_tt_025C_1v80) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_map("VGND", 0.00);
  voltage_map("VPWR", 1.80);
  cell ("scd") {
    area : 200.0;
    pg_pin("VGND") {
      pg_type : primary_ground;
      voltage_name : "VGND";
    }
    pg_pin("VPWR") {
      pg_type : primary_power;
      voltage_name : "VPWR";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin("d") {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.12");
        }
        fall_constraint(scalar) {
          values("0.15");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.04");
        }
        fall_constraint(scalar) {
          values("-0.05");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.31");
        }
        cell_fall(scalar) {
          values("0.29");
        }
      }
    }
  }
}
