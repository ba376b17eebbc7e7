/* ============================================================================
   port_arcs_missing_group.lib : timing model with one port group only
   ============================================================================

   The req_ ports carry all four arcs and no other group has any, so the
   port arc table must stop at rsp_. */
library (memcache_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";

  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,9");
  }

  cell ("memcache") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-150,-140", "-160,-150");
        }
        fall_constraint(constraint) {
          values("-155,-145", "-165,-155");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("300,290", "310,300");
        }
        fall_constraint(constraint) {
          values("305,295", "315,305");
        }
      }
    }
    pin("req_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("800,880", "810,890");
        }
        cell_fall(delay) {
          values("790,870", "800,880");
        }
      }
    }
  }
}
