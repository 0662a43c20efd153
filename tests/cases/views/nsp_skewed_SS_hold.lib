/* ------------------------------------------------------------------------- */
/* nsp_skewed_SS_hold.lib  wrong hold view of a few ports                     */
/* ------------------------------------------------------------------------- */
/* m_axis_tvalid reads 5 ps better in hold than block_SS.txt allows. */
library (nsp_skewed_SS_hold) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("nsp") {
    area : 1000.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 16.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("260.0");
        }
        cell_fall(scalar) {
          values("270.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("500.0");
        }
        cell_fall(scalar) {
          values("540.0");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.8;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("470.0");
        }
        cell_fall(scalar) {
          values("530.0");
        }
      }
    }
    bus("s_axis_tdata") {
      bus_type : "s_axis_tdata";
      direction : input;
      capacitance : 0.6;
      pin("s_axis_tdata[0]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-320.0");
          }
          fall_constraint(scalar) {
            values("-320.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("330.0");
          }
          fall_constraint(scalar) {
            values("330.0");
          }
        }
      }
      pin("s_axis_tdata[1]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-300.0");
          }
          fall_constraint(scalar) {
            values("-300.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("330.0");
          }
          fall_constraint(scalar) {
            values("330.0");
          }
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("605.0");
        }
        rise_transition(scalar) {
          values("20.0");
        }
        cell_fall(scalar) {
          values("605.0");
        }
        fall_transition(scalar) {
          values("20.0");
        }
      }
    }
  }
}
