library (organetto_gsp_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map(VDD, 0.63);
  voltage_map(VSS, 0.0);
  cell ("organetto_gsp") {
    area : 58973.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 23.6;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("264.0");
        }
        cell_fall(scalar) {
          values("279.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("437.0");
        }
        cell_fall(scalar) {
          values("452.0");
        }
      }
    }
    pin("ld_valid") {
      direction : input;
      capacitance : 7.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("480.0");
        }
        fall_constraint(scalar) {
          values("480.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("160.0");
        }
        fall_constraint(scalar) {
          values("160.0");
        }
      }
    }
    pin("tp_valid") {
      direction : input;
      capacitance : 7.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
        fall_constraint(scalar) {
          values("40.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("170.0");
        }
        fall_constraint(scalar) {
          values("170.0");
        }
      }
    }
    pin("lite_en") {
      direction : input;
      capacitance : 7.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-90.0");
        }
        fall_constraint(scalar) {
          values("-90.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200.0");
        }
        fall_constraint(scalar) {
          values("200.0");
        }
      }
    }
    pin("l2_arready") {
      direction : input;
      capacitance : 7.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
        fall_constraint(scalar) {
          values("40.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("240.0");
        }
        fall_constraint(scalar) {
          values("240.0");
        }
      }
    }
    pin("pt_in_valid") {
      direction : input;
      capacitance : 7.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("70.0");
        }
        fall_constraint(scalar) {
          values("70.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("160.0");
        }
        fall_constraint(scalar) {
          values("160.0");
        }
      }
    }
    pin("cfg_awvalid") {
      direction : input;
      capacitance : 7.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-120.0");
        }
        fall_constraint(scalar) {
          values("-120.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("240.0");
        }
        fall_constraint(scalar) {
          values("240.0");
        }
      }
    }
    pin("ld_ready") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("720.0");
        }
        cell_fall(scalar) {
          values("730.0");
        }
        rise_transition(scalar) {
          values("40.0");
        }
        fall_transition(scalar) {
          values("30.0");
        }
      }
    }
    pin("tp_ready") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("730.0");
        }
        cell_fall(scalar) {
          values("740.0");
        }
        rise_transition(scalar) {
          values("40.0");
        }
        fall_transition(scalar) {
          values("30.0");
        }
      }
    }
    pin("fence_done") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("640.0");
        }
        cell_fall(scalar) {
          values("650.0");
        }
        rise_transition(scalar) {
          values("40.0");
        }
        fall_transition(scalar) {
          values("30.0");
        }
      }
    }
    pin("l2_arvalid") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("590.0");
        }
        cell_fall(scalar) {
          values("600.0");
        }
        rise_transition(scalar) {
          values("40.0");
        }
        fall_transition(scalar) {
          values("30.0");
        }
      }
    }
    pin("pt_out_valid") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("480.0");
        }
        cell_fall(scalar) {
          values("490.0");
        }
        rise_transition(scalar) {
          values("40.0");
        }
        fall_transition(scalar) {
          values("30.0");
        }
      }
    }
    pin("cfg_awready") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("490.0");
        }
        cell_fall(scalar) {
          values("500.0");
        }
        rise_transition(scalar) {
          values("40.0");
        }
        fall_transition(scalar) {
          values("30.0");
        }
      }
    }
  }
}
