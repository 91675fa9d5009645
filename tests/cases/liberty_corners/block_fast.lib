/* Timing view of a one-cell block at the fast corner, written by
   make_cases.py in this folder: the good input of the corner-order check of
   the hand-off views. Delays are the typical view's scaled by 0.8. */
library (block_fast) {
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
          values("120.00");
        }
        cell_fall(scalar) {
          values("124.00");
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
            values("16.00");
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
          values("160.00,184.00",\
                 "168.00,192.00");
        }
        cell_fall(delay_2d) {
          values("164.00,188.00",\
                 "172.00,196.00");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "d[0]";
        timing_sense : positive_unate;
        cell_rise(delay_2d) {
          values("48.00,64.00", "56.00,72.00");
        }
        cell_fall(delay_2d) {
          values("49.60,65.60", "57.60,73.60");
        }
      }
    }
  }
}
