library (l1d_bank_slow) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,40");
    index_2("0,20,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40");
    index_2("5,10,20");
  }
  cell (l1d_bank) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("gang_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("100,110,120",\
 "102,112,122",\
 "104,114,124");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-90,-80,-70",\
 "-92,-82,-72",\
 "-94,-84,-74");
        }
      }
    }
    pin("busy") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("300,310,330",\
 "305,315,335",\
 "310,320,340");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("320,330,350",\
 "325,335,355",\
 "330,340,360");
        }
      }
    }
  }
}
