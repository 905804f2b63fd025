/* Partition view with most pins missing and core_rst_n turned into an output */
library (pcs_lane_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("pcs_lane") {
    area : 1012978.406;
    is_macro_cell : true;
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    pin ("core_rst_n") {
      direction : output;
      capacitance : 0.0010;
    }
    pin ("csr_ack") {
      direction : output;
      capacitance : 0.0010;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.2");
        }
        cell_fall (scalar) {
          values ("1.2");
        }
        rise_transition (scalar) {
          values ("0.1");
        }
        fall_transition (scalar) {
          values ("0.1");
        }
      }
    }
  }
}
