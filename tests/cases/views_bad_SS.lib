library (siljan_txs_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0, 100");
  }
  lu_table_template(slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("1, 20");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 100");
  }
  cell ("siljan_txs") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("310, 330");
        }
      }
    }
    pin("pclk") {
      direction : input;
      clock : true;
    }
    pin("enq_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("20, 30", "20, 30");
        }
      }
    }
    pin("gnt_valid[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(slew_load) {
          values("310, 335", "320, 345");
        }
      }
    }
  }
}
