library (dundalk_kpr_slow) {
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
      capacitance : 0.0012;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("4.69779,4.82812");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("4.60548,4.71997");
        }
      }
    }
    pin("hrdata[0]") {
      direction : output;
      capacitance : 0.0056;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.17950,1.28919");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.17650,1.27661");
        }
      }
    }
    pin("hrdata[16]") {
      direction : output;
      capacitance : 0.0034;
    }
    pin("hreadyout") {
      direction : output;
      capacitance : 0.0024;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.26060,1.37008");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.25239,1.35239");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.0048;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("1.16288,1.27244");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.16045,1.26052");
        }
      }
    }
    bus("kp_data") {
      bus_type : kp_data;
      direction : output;
      pin("kp_data[0]") {
        direction : output;
        capacitance : 0.0018;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00100, 0.04680");
            values("4.18831,4.30102");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.04680");
            values("4.16733,4.26977");
          }
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0029;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("4.59869,4.72785");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("4.51139,4.62497");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0034;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("4.67017,4.81510");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("4.50967,4.63014");
        }
      }
    }
    pin("scan_out[7]") {
      direction : output;
      capacitance : 0.0013;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("1.46549,1.59080");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("1.38988,1.49847");
        }
      }
    }
    pin("tile_ready") {
      direction : output;
      capacitance : 0.0021;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("4.56744,4.69732");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("4.47782,4.59193");
        }
      }
    }
  }
}
