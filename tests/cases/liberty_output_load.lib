/* The SS model of in_valid and out_valid as first written, with the SDC's 10 fF on every output. */
library (ppe_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  cell ("ppe") {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("in_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("182.37746");
        }
        fall_constraint(scalar) {
          values("204.29446");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("117.84683");
        }
        fall_constraint(scalar) {
          values("105.04871");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("921.70447,927.49127,937.37952,956.22620,993.10785,1066.78894,1214.27649");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("909.53223,914.80945,923.23248,938.03363,966.16357,1021.66199,1132.54138");
        }
      }
    }
  }
}
