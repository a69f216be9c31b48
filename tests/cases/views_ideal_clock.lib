library (renderer_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 36;
    bit_from : 35;
    bit_to : 0;
  }
  type ("sensor_ambient") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("sensor_temp") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("reg_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("reg_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 30;
    bit_from : 29;
    bit_to : 0;
  }
  type ("reg_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
  }
  cell ("renderer") {
    area : 1520904.605;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("in_sof") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("in_sol") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("out_ready") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("sensor_ambient_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("sensor_temp_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("reg_req") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("reg_write") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("reg_rst_n") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0050;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0050;
    }
    pin("in_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    pin("out_sof") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    pin("out_sol") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    bus("sensor_ambient") {
      bus_type : sensor_ambient;
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    bus("sensor_temp") {
      bus_type : sensor_temp;
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    bus("reg_addr") {
      bus_type : reg_addr;
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    bus("reg_wdata") {
      bus_type : reg_wdata;
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40000"); }
        fall_constraint(scalar) { values("0.40000"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05000"); }
        fall_constraint(scalar) { values("0.05000"); }
      }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    bus("reg_rdata") {
      bus_type : reg_rdata;
      direction : output;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.60000"); }
        cell_fall(scalar) { values("0.60000"); }
        rise_transition(scalar) { values("0.05000"); }
        fall_transition(scalar) { values("0.05000"); }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
