/* Partition view cut off inside a pin group */
library (pcs_lane_slow) {
  time_unit : "1ns";
  cell ("pcs_lane") {
    pin ("core_clk") {
      direction : input;
      capacitance 0.0100
    }
  }
}
