library (blk2_ss) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  4.00000");
  }

  cell ("blk2") {
    area : 10.0
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.00000");
        }
        fall_constraint(scalar) {
          values("2.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("30.00000");
        }
        fall_constraint(scalar) {
          values("40.00000");
        }
      }
    }
    pin("hq") {
      direction : output;
      capacitance : 3.5000;
      timing() {
        related_pin : "d";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {
          index_1("1.00000,  4.00000");
          values("70.00000,80.00000");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  4.00000");
          values("100.00000,110.00000");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
