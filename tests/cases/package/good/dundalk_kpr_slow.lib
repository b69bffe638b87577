library (dundalk_kpr_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_voltage : 1.08;
  nom_temperature : 125.0;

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
          values("0.30000");
        }
        fall_constraint(scalar) {
          values("0.30000");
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
          values("0.30000");
        }
        fall_constraint(scalar) {
          values("0.30000");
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
          values("4.80100,4.82340,4.86480,4.98000");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.02340, 0.06480, 0.18000");
          values("4.75100,4.77340,4.81480,4.93000");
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
            values("4.82100,4.84340,4.88480,5.00000");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("4.77100,4.79340,4.83480,4.95000");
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
            values("4.81100,4.83340,4.87480,4.99000");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.02340, 0.06480, 0.18000");
            values("4.76100,4.78340,4.82480,4.94000");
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
