library (farad_mle_func_SS) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  type ("ctl_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("ctl_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("ctl_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("req_group") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("req_iif") {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
  }
  type ("req_source") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("req_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("rsp_action") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("rsp_class") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("rsp_rlp") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("rsp_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }

  cell ("farad_mle") {
    area : 22991.779;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1504.9668;
    }
    pin("ctl_ack") {
      direction : output;
      capacitance : 0.0000;
    }
    pin("ctl_clk") {
      direction : input;
      clock : true;
      capacitance : 162.1913;
    }
    pin("ctl_irq") {
      direction : output;
      capacitance : 0.0000;
    }
    pin("ctl_req") {
      direction : input;
      capacitance : 0.5199;
    }
    pin("ctl_rst_n") {
      direction : input;
      capacitance : 0.5199;
    }
    pin("ctl_write") {
      direction : input;
      capacitance : 0.5199;
    }
    pin("req_valid") {
      direction : input;
      capacitance : 0.5199;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("152.54129");
        }
        fall_constraint(scalar) {
          values("177.44260");
        }
      }
    }
    pin("rsp_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("92.61034");
        }
        rise_transition(scalar) {
          values("14.02095");
        }
        cell_fall(scalar) {
          values("92.36705");
        }
        fall_transition(scalar) {
          values("12.41495");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5199;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.1210;
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 0.5199;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("ctl_addr") {
      bus_type : ctl_addr;
      direction : input;
      capacitance : 0.0000;
    }
    bus("ctl_rdata") {
      bus_type : ctl_rdata;
      direction : output;
      capacitance : 0.0000;
    }
    bus("ctl_wdata") {
      bus_type : ctl_wdata;
      direction : input;
      capacitance : 0.0000;
    }
    bus("req_group") {
      bus_type : req_group;
      direction : input;
      capacitance : 0.0000;
    }
    bus("req_iif") {
      bus_type : req_iif;
      direction : input;
      capacitance : 0.0000;
    }
    bus("req_source") {
      bus_type : req_source;
      direction : input;
      capacitance : 0.0000;
    }
    bus("req_tag") {
      bus_type : req_tag;
      direction : input;
      capacitance : 0.0000;
    }
    bus("rsp_action") {
      bus_type : rsp_action;
      direction : output;
      capacitance : 0.0000;
    }
    bus("rsp_class") {
      bus_type : rsp_class;
      direction : output;
      capacitance : 0.0000;
    }
    bus("rsp_rlp") {
      bus_type : rsp_rlp;
      direction : output;
      capacitance : 0.0000;
    }
    bus("rsp_tag") {
      bus_type : rsp_tag;
      direction : output;
      capacitance : 0.0000;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      capacitance : 0.0000;
    }
  }

}
