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
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.04680");
          values("4.65866,4.78899");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("4.57110,4.68559");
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
          values("1.15691,1.26660");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.15589,1.25600");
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
          values("1.23050,1.33998");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.22490,1.32490");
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
          values("1.13851,1.24807");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("1.13819,1.23826");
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
            values("4.15586,4.26857");
          }
          cell_fall(template_1) {
            index_1("0.00100, 0.04680");
            values("4.13784,4.24028");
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
          values("4.56452,4.69368");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("4.48135,4.59493");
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
          values("4.65202,4.79695");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("4.49458,4.61505");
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
          values("1.44697,1.57228");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.09360");
          values("1.37383,1.48242");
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
          values("4.53073,4.66061");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.04680");
          values("4.44556,4.55967");
        }
      }
    }
  }
}
