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
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("2.90953,2.99063");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("2.84404,2.91431");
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
          values("0.73366,0.80443");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.73637,0.79847");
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
          values("0.77809,0.84867");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.77312,0.83504");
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
          values("0.72082,0.79154");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("0.72455,0.78659");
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
            values("2.63765,2.70966");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.04680");
            values("2.62741,2.69053");
          }
        }
      }
    }
    pin("kp_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("2.84185,2.92203");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("2.78232,2.85191");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.09360");
          values("2.91133,3.00080");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("2.80090,2.87483");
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
          values("0.90261,0.98276");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("0.85761,0.92436");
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
          values("2.82672,2.90733");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("2.76466,2.83451");
        }
      }
    }
  }
}
