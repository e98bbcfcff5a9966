library (bcr_engine_shift_slow) {
  comment : "bcr_engine base release 1.0, shift mode, slow corner";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2,20");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  type ("tile_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("res_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("bcr_engine") {
    area : 200;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.0;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("960");
        }
        fall_constraint(scalar) {
          values("960");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("300,340");
        }
        cell_fall(tree) {
          values("320,360");
        }
      }
    }
    /* hclk is a clock of the constraints, but not marked as one here */
    pin("hclk") {
      direction : input;
      capacitance : 6.5;
    }
    /* rst_n is marked as a clock, which it is not */
    pin("rst_n") {
      direction : input;
      clock : true;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("60,70", \
                 "50,60");
        }
        fall_constraint(check) {
          values("60,70", \
                 "50,60");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6;
    }
    pin("tile_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("10,0", \
                 "20,10");
        }
        fall_constraint(check) {
          values("10,0", \
                 "20,10");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("60,70", \
                 "50,60");
        }
        fall_constraint(check) {
          values("60,70", \
                 "50,60");
        }
      }
    }
    pin("res_ready") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("10,0", \
                 "20,10");
        }
        fall_constraint(check) {
          values("10,0", \
                 "20,10");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("60,70", \
                 "50,60");
        }
        fall_constraint(check) {
          values("60,70", \
                 "50,60");
        }
      }
    }
    pin("res_valid") {
      direction : output;
      capacitance : 2.3;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("300,400", \
                 "320,420");
        }
        cell_fall(delay) {
          values("290,380", \
                 "310,400");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.1;
    }
    bus("tile_data") {
      bus_type : tile_data;
      direction : input;
      /* tile_data[0] has a setup arc but no hold arc */
      pin("tile_data[0]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("60,70", \
                   "50,60");
          }
          fall_constraint(check) {
            values("60,70", \
                   "50,60");
          }
        }
      }
      pin("tile_data[1]") {
        direction : input;
        capacitance : 0.5;
      }
    }
    bus("res_data") {
      bus_type : res_data;
      direction : output;
      pin("res_data[0]") {
        direction : output;
        capacitance : 2.3;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("310,410", \
                   "330,430");
          }
          cell_fall(delay) {
            values("300,390", \
                   "320,410");
          }
        }
      }
      pin("res_data[1]") {
        direction : output;
        capacitance : 2.3;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("310,410", \
                   "330,430");
          }
          cell_fall(delay) {
            values("300,390", \
                   "320,410");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        direction : output;
        capacitance : 0.3;
      }
    }
  }
}
