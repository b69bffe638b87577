library (dundalk_kpr_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.04680");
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
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("4.67477,4.72721");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("4.63931,4.68603");
        }
      }
    }
    pin("hrdata[0]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("3.20662,3.25290");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("3.20692,3.24865");
        }
      }
    }
    pin("hrdata[1]") {
      direction : output;
      capacitance : 0.0025;
    }
    pin("hreadyout") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("3.24397,3.29003");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("3.24103,3.28258");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("3.20731,3.25354");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("3.20801,3.24971");
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("4.61769,4.66952");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("4.58674,4.63296");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("4.67106,4.72868");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("4.60874,4.65791");
        }
      }
    }
    pin("scan_out[1]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("3.30461,3.35697");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("3.27804,3.32292");
        }
      }
    }
    pin("tile_ready") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("4.61842,4.67044");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("4.58578,4.63212");
        }
      }
    }
    bus("kp_data") {
      bus_type : kp_data;
      direction : output;
      pin("kp_data[0]") {
        direction : output;
        capacitance : 0.0025;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100,  0.04680");
            values("4.50697,4.55408");
          }
          cell_fall(template_1) {
            index_1("0.00100,  0.04680");
            values("4.49953,4.54205");
          }
        }
      }
    }
  }
}
