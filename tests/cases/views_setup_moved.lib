library(rtx_port_slow) {
  cell(rtx_port) {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("in_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("60.0");
        }
      }
    }
    pin("tx_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("300.0");
        }
      }
    }
  }
}
