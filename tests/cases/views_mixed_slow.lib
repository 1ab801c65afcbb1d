/* ----------------------------------------------------------------------------
 * views_mixed_slow.lib    Slow view of the mixed-corner case
 * ------------------------------------------------------------------------- */
library (views_mixed_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  capacitive_load_unit (1,fF);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  nom_process : 1.0;
  nom_temperature : 100;
  nom_voltage : 0.63;

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40");
    index_2 ("0.2, 46.08");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 40");
    index_2 ("0, 40");
  }

  cell (views_mixed) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing () {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("883.3"); }
        fall_constraint (scalar) { values ("883.3"); }
      }
    }
    pin (data_in) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_2x2) { values ("-17.5, -11.6", "-48.1, -42.3"); }
        fall_constraint (check_2x2) { values ("-19.0, -12.9", "-49.6, -43.5"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_2x2) { values ("68.8, 63.5", "102.6, 97.3"); }
        fall_constraint (check_2x2) { values ("77.5, 72.0", "111.3, 105.8"); }
      }
    }
    pin (data_out) {
      direction : output;
      capacitance : 0.2;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_2x2) { values ("488.1, 608.9", "520.5, 641.3"); }
        rise_transition (delay_2x2) { values ("7.3, 39.2", "7.3, 39.2"); }
        cell_fall (delay_2x2) { values ("483.4, 577.4", "515.8, 609.8"); }
        fall_transition (delay_2x2) { values ("7.5, 55.6", "7.5, 55.6"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("533.6, 654.4", "566.0, 686.8"); }
        rise_transition (delay_2x2) { values ("7.4, 39.3", "7.4, 39.3"); }
        cell_fall (delay_2x2) { values ("522.2, 616.2", "554.5, 648.5"); }
        fall_transition (delay_2x2) { values ("7.6, 55.6", "7.6, 55.6"); }
      }
    }
  }
}
