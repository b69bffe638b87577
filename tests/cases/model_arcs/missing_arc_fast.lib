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
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.95871,2.01115");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.92501,1.97173");
        }
      }
    }
    pin("hrdata[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.49589,0.54217");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.49724,0.53897");
        }
      }
    }
    pin("hrdata[16]") {
      direction : output;
      capacitance : 0.0000;
    }
    pin("hreadyout") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.53079,0.57685");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.52914,0.57069");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.49599,0.54222");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.49780,0.53950");
        }
      }
    }
    bus("kp_data") {
      bus_type : kp_data;
      direction : output;
      pin("kp_data[0]") {
        direction : output;
        capacitance : 0.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100, 0.04680");
            values("1.79300,1.84011");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.04680");
            values("1.78693,1.82945");
          }
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0000;
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("1.96339,2.02101");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("1.90220,1.95137");
        }
      }
    }
    pin("scan_out[7]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("0.59671,0.64907");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("0.57127,0.61615");
        }
      }
    }
    pin("tile_ready") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.90321,1.95523");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.87224,1.91858");
        }
      }
    }
  }
}
