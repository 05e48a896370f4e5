/* PVT sensor timing, slow corner, written by views/make_views.py */
library (pvt_sensor_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDDS, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (pvt_sensor_sel) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (pvt_sensor_result) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (pvt_sensor) {
    area : 900;
    is_macro_cell : true;
    dont_touch : true;
    cell_leakage_power : 0;
    leakage_power () {
      related_pg_pin : VDDS;
      value : 0;
    }
    pg_pin (VDDS) {
      voltage_name : VDDS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }
    pin (start) {
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1500, 1500", "1500, 1500");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1500, 1500", "1500, 1500");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
      }
    }
    bus (sel) {
      bus_type : pvt_sensor_sel;
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1500, 1500", "1500, 1500");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1500, 1500", "1500, 1500");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
      }
    }
    pin (valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("2500, 2500", "2500, 2500");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("14, 118", "14, 118");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("2500, 2500", "2500, 2500");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("14, 118", "14, 118");
        }
      }
    }
    bus (result) {
      bus_type : pvt_sensor_result;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("2500, 2500", "2500, 2500");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("14, 118", "14, 118");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("2500, 2500", "2500, 2500");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("14, 118", "14, 118");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("2500, 2500", "2500, 2500");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("14, 118", "14, 118");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("2500, 2500", "2500, 2500");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("14, 118", "14, 118");
        }
      }
    }
  }
}
