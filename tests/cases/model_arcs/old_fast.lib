library (dundalk_kpr_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100, 0.04680");
  }
  type ("kp_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("dundalk_kpr") {
    area : 1.0;
    pin("cand_ready") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.97477,2.02721");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.93931,1.98603");
        }
      }
    }
    pin("hrdata[0]") {
      direction : output;
      capacitance : 0.0044;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.50662,0.55290");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.50692,0.54865");
        }
      }
    }
    pin("hrdata[16]") {
      direction : output;
      capacitance : 0.0027;
    }
    pin("hreadyout") {
      direction : output;
      capacitance : 0.0019;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.54397,0.59003");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.54103,0.58258");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.0038;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.50731,0.55354");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.50801,0.54971");
        }
      }
    }
    bus("kp_data") {
      bus_type : kp_data;
      direction : output;
      pin("kp_data[0]") {
        direction : output;
        capacitance : 0.0014;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100, 0.04680");
            values("1.80697,1.85408");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.04680");
            values("1.79953,1.84205");
          }
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0023;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.91769,1.96952");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.88674,1.93296");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0027;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("1.97106,2.02868");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("1.90874,1.95791");
        }
      }
    }
    pin("scan_out[7]") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("0.60461,0.65697");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("0.57804,0.62292");
        }
      }
    }
    pin("tile_ready") {
      direction : output;
      capacitance : 0.0016;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.91842,1.97044");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.88578,1.93212");
        }
      }
    }
  }
}
