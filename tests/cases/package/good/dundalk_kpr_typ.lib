library (dundalk_kpr_typ) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_voltage : 1.20;
  nom_temperature : 25.0;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100, 0.02340, 0.06480, 0.18000");
  }
  type ("kp_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("dundalk_kpr") {
    area : 450000.000;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1255;
    }
    pin("kp_ready") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.20000");
        }
        fall_constraint(scalar) {
          values("0.20000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.20000");
        }
        fall_constraint(scalar) {
          values("0.20000");
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.02340, 0.06480, 0.18000");
          values("3.05060,3.06404,3.08888,3.15800");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.02340, 0.06480, 0.18000");
          values("3.00060,3.01404,3.03888,3.10800");
        }
        rise_transition(template_1) {
          index_1("0.00100, 0.02340, 0.06480, 0.18000");
          values("0.02250,0.07850,0.18200,0.47000");
        }
        fall_transition(template_1) {
          index_1("0.00100, 0.02340, 0.06480, 0.18000");
          values("0.02250,0.07850,0.18200,0.47000");
        }
      }
    }
    bus("kp_data") {
      bus_type : kp_data;
      direction : output;
      pin("kp_data[1]") {
        direction : output;
        capacitance : 0.0010;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("3.07060,3.08404,3.10888,3.17800");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("3.02060,3.03404,3.05888,3.12800");
          }
          rise_transition(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("0.02250,0.07850,0.18200,0.47000");
          }
          fall_transition(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("0.02250,0.07850,0.18200,0.47000");
          }
        }
      }
      pin("kp_data[0]") {
        direction : output;
        capacitance : 0.0010;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("3.06060,3.07404,3.09888,3.16800");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("3.01060,3.02404,3.04888,3.11800");
          }
          rise_transition(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("0.02250,0.07850,0.18200,0.47000");
          }
          fall_transition(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("0.02250,0.07850,0.18200,0.47000");
          }
        }
      }
    }
  }
}
