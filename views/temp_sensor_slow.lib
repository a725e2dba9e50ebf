library (temp_sensor_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (temp_sensor_slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : temp_sensor_slow_1p08V_125C;
  voltage_map (AVDD, 1.08);
  voltage_map (AVSS, 0);
  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.1, 0.5, 2.0");
    index_2 ("0.002, 0.02, 0.1");
  }
  lu_table_template (sensor_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.1, 0.5, 2.0");
    index_2 ("0.1, 0.5, 2.0");
  }
  type (result_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (temp_sensor) {
    area : 22422.3552;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 0;
    pg_pin (avdd) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (avss) {
      voltage_name : AVSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 2.0;
      related_power_pin : avdd;
      related_ground_pin : avss;
      min_pulse_width_high : 100.0;
      min_pulse_width_low : 100.0;
    }
    pin (start) {
      direction : input;
      capacitance : 0.004;
      max_transition : 2.0;
      related_power_pin : avdd;
      related_ground_pin : avss;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ( \
            "20.000, 20.000, 20.000", \
            "20.000, 20.000, 20.000", \
            "20.000, 20.000, 20.000" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "20.000, 20.000, 20.000", \
            "20.000, 20.000, 20.000", \
            "20.000, 20.000, 20.000" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ( \
            "5.000, 5.000, 5.000", \
            "5.000, 5.000, 5.000", \
            "5.000, 5.000, 5.000" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "5.000, 5.000, 5.000", \
            "5.000, 5.000, 5.000", \
            "5.000, 5.000, 5.000" \
          );
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : avdd;
      related_ground_pin : avss;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ( \
            "37.500, 38.424, 39.348", \
            "37.826, 38.750, 39.674", \
            "38.152, 39.076, 40.000" \
          );
        }
        cell_fall (sensor_delay) {
          values ( \
            "37.500, 38.424, 39.348", \
            "37.826, 38.750, 39.674", \
            "38.152, 39.076, 40.000" \
          );
        }
        rise_transition (sensor_delay) {
          values ( \
            "0.174, 0.390, 1.350", \
            "0.194, 0.410, 1.370", \
            "0.214, 0.430, 1.390" \
          );
        }
        fall_transition (sensor_delay) {
          values ( \
            "0.174, 0.390, 1.350", \
            "0.194, 0.410, 1.370", \
            "0.214, 0.430, 1.390" \
          );
        }
      }
    }
    bus (result) {
      bus_type : result_bus;
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : avdd;
      related_ground_pin : avss;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ( \
            "37.500, 38.424, 39.348", \
            "37.826, 38.750, 39.674", \
            "38.152, 39.076, 40.000" \
          );
        }
        cell_fall (sensor_delay) {
          values ( \
            "37.500, 38.424, 39.348", \
            "37.826, 38.750, 39.674", \
            "38.152, 39.076, 40.000" \
          );
        }
        rise_transition (sensor_delay) {
          values ( \
            "0.174, 0.390, 1.350", \
            "0.194, 0.410, 1.370", \
            "0.214, 0.430, 1.390" \
          );
        }
        fall_transition (sensor_delay) {
          values ( \
            "0.174, 0.390, 1.350", \
            "0.194, 0.410, 1.370", \
            "0.214, 0.430, 1.390" \
          );
        }
      }
    }
  }
}
