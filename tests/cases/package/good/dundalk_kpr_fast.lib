library (dundalk_kpr_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_voltage : 1.32;
  nom_temperature : -40.0;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100, 0.09360, 0.25920, 0.72000");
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
          values("0.10000");
        }
        fall_constraint(scalar) {
          values("0.10000");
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
          values("0.10000");
        }
        fall_constraint(scalar) {
          values("0.10000");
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
          index_1("0.00100, 0.09360, 0.25920, 0.72000");
          values("2.05040,2.08744,2.15368,2.33800");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360, 0.25920, 0.72000");
          values("2.00040,2.03744,2.10368,2.28800");
        }
        rise_transition(template_1) {
          index_1("0.00100, 0.09360, 0.25920, 0.72000");
          values("0.02250,0.25400,0.66800,1.82000");
        }
        fall_transition(template_1) {
          index_1("0.00100, 0.09360, 0.25920, 0.72000");
          values("0.02250,0.25400,0.66800,1.82000");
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
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("2.07040,2.10744,2.17368,2.35800");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("2.02040,2.05744,2.12368,2.30800");
          }
          rise_transition(template_1) {
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("0.02250,0.25400,0.66800,1.82000");
          }
          fall_transition(template_1) {
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("0.02250,0.25400,0.66800,1.82000");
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
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("2.06040,2.09744,2.16368,2.34800");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("2.01040,2.04744,2.11368,2.29800");
          }
          rise_transition(template_1) {
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("0.02250,0.25400,0.66800,1.82000");
          }
          fall_transition(template_1) {
            index_1("0.00100, 0.09360, 0.25920, 0.72000");
            values("0.02250,0.25400,0.66800,1.82000");
          }
        }
      }
    }
  }
}
