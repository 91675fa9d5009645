/* Timing view of a one-cell block at the slow corner, written by
   make_cases.py in this folder: the good input of the corner-order check of
   the hand-off views. Delays are the typical view's scaled by 1.4. */
library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_2d) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("1,10");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) {
          values("210.00");
        }
        cell_fall(scalar) {
          values("217.00");
        }
      }
    }
    bus("d") {
      direction : input;
      pin("d[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("28.00");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("-3.0");
          }
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2d) {
          values("280.00,322.00",\
                 "294.00,336.00");
        }
        cell_fall(delay_2d) {
          values("287.00,329.00",\
                 "301.00,343.00");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "d[0]";
        timing_sense : positive_unate;
        cell_rise(delay_2d) {
          values("84.00,112.00", "98.00,126.00");
        }
        cell_fall(delay_2d) {
          values("86.80,114.80", "100.80,128.80");
        }
      }
    }
  }
}
