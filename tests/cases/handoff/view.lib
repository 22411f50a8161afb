library (case) {
  comment : "a hand-written case for scripts/handoff_delays.py";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  2.00000");
  }
  cell ("case") {
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-300.00000");
        }
        fall_constraint(scalar) {
          values("-290.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000");
          values("200.00000,220.00000");
        }
      }
    }
  }
}
