#!/usr/bin/env python3
# Writes block_fast.lib, block_typical.lib and block_slow.lib in this folder:
# timing views of a one-cell block, the good input of the corner-order check
# of the hand-off views (make liberty_corners_cases). Run it here:
# python3 make_cases.py

CORNERS = (("fast", 0.8), ("typical", 1.0), ("slow", 1.4))

TEMPLATE = '''/* Timing view of a one-cell block at the %(corner)s corner, written by
   make_cases.py in this folder: the good input of the corner-order check of
   the hand-off views. Delays are the typical view's scaled by %(k).1f. */
library (block_%(corner)s) {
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
          values("%(tree_rise)s");
        }
        cell_fall(scalar) {
          values("%(tree_fall)s");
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
            values("%(setup)s");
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
          values("%(q_rise_1)s",\\
                 "%(q_rise_2)s");
        }
        cell_fall(delay_2d) {
          values("%(q_fall_1)s",\\
                 "%(q_fall_2)s");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "d[0]";
        timing_sense : positive_unate;
        cell_rise(delay_2d) {
          values("%(y_rise_1)s", "%(y_rise_2)s");
        }
        cell_fall(delay_2d) {
          values("%(y_fall_1)s", "%(y_fall_2)s");
        }
      }
    }
  }
}
'''

TYPICAL = {
    "tree_rise": (150,), "tree_fall": (155,), "setup": (20,),
    "q_rise_1": (200, 230), "q_rise_2": (210, 240), "q_fall_1": (205, 235), "q_fall_2": (215, 245),
    "y_rise_1": (60, 80), "y_rise_2": (70, 90), "y_fall_1": (62, 82), "y_fall_2": (72, 92),
}

for corner, k in CORNERS:
    fields = {name: ",".join("%.2f" % (value * k) for value in values) for name, values in TYPICAL.items()}
    fields.update(corner=corner, k=k)
    with open("block_%s.lib" % corner, "w") as view:
        view.write(TEMPLATE % fields)
