library (dundalk_kpr_typ) {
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
      capacitance : 0.0011;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("2.93412,3.01522");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("2.86535,2.93562");
        }
      }
    }
    pin("hrdata[0]") {
      direction : output;
      capacitance : 0.0050;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.74916,0.81993");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.74997,0.81207");
        }
      }
    }
    pin("hrdata[16]") {
      direction : output;
      capacitance : 0.0030;
    }
    pin("hreadyout") {
      direction : output;
      capacitance : 0.0022;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.79789,0.86847");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.79049,0.85241");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.0043;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("0.73735,0.80807");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.73905,0.80109");
        }
      }
    }
    bus("kp_data") {
      bus_type : kp_data;
      direction : output;
      pin("kp_data[0]") {
        direction : output;
        capacitance : 0.0016;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100, 0.04680");
            values("2.65869,2.73070");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.04680");
            values("2.64585,2.70897");
          }
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0026;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("2.86360,2.94378");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("2.80120,2.87079");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("2.92289,3.01236");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("2.81045,2.88438");
        }
      }
    }
    pin("scan_out[7]") {
      direction : output;
      capacitance : 0.0012;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("0.91458,0.99473");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("0.86758,0.93433");
        }
      }
    }
    pin("tile_ready") {
      direction : output;
      capacitance : 0.0018;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("2.84990,2.93051");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("2.78474,2.85459");
        }
      }
    }
  }
}
