library (nio_phy_early) {
  comment : "PHY contract view, early half";
  /* The strobe clocks leave the PHY at 450 MHz (2222.2 ps), and every
     other pin is timed against the clock of its side at the PHY's own pin.
     The port budget gives the PHY 35% of the strobe period, 777.8 ps, on
     each side of the interface. The PHY samples the die's outputs with a
     setup of 777.8 ps and a hold of 0, and its own outputs change between
     0 and 777.8 ps after its clock edge. The late view holds the 777.8 ps
     clock-to-output and the early view the 0, so a timer reads
     nio_phy_late.lib with -max and nio_phy_early.lib with -min. Outputs
     switch in 20 ps, and each input loads 10 fF, the load of the top's
     port constraints. The strobe resets are asserted and released
     asynchronously and carry no arc. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1v";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  type (phy_wr_data) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type (phy_wr_dbi) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type (phy_rd_data) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type (phy_rd_dbi) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type (phy_wr_dly) {
    base_type : array;
    data_type : bit;
    bit_width : 45;
    bit_from : 44;
    bit_to : 0;
  }
  type (phy_rd_dly) {
    base_type : array;
    data_type : bit;
    bit_width : 45;
    bit_from : 44;
    bit_to : 0;
  }
  cell (nio_phy) {
    area : 0;
    dont_touch : true;
    dont_use : true;
    is_macro_cell : true;
    /* strobe clocks and their resets */
    pin (wstb_clk) {
      direction : output;
      clock : true;
    }
    pin (rden_clk) {
      direction : output;
      clock : true;
    }
    pin (wstb_rst_n) {
      direction : output;
    }
    pin (rden_rst_n) {
      direction : output;
    }
    /* write side, into the die on wstb_clk */
    bus (phy_wr_data) {
      bus_type : phy_wr_data;
      direction : output;
      timing () {
        related_pin : "wstb_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    bus (phy_wr_dbi) {
      bus_type : phy_wr_dbi;
      direction : output;
      timing () {
        related_pin : "wstb_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    pin (phy_wr_valid) {
      direction : output;
      timing () {
        related_pin : "wstb_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    /* read side, read enable into the die on rden_clk */
    pin (phy_rd_en) {
      direction : output;
      timing () {
        related_pin : "rden_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    /* sampled by the PHY */
    bus (phy_rd_data) {
      bus_type : phy_rd_data;
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "rden_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("777.8"); }
        fall_constraint (scalar) { values ("777.8"); }
      }
      timing () {
        related_pin : "rden_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (phy_rd_dbi) {
      bus_type : phy_rd_dbi;
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "rden_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("777.8"); }
        fall_constraint (scalar) { values ("777.8"); }
      }
      timing () {
        related_pin : "rden_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (phy_wr_dly) {
      bus_type : phy_wr_dly;
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "wstb_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("777.8"); }
        fall_constraint (scalar) { values ("777.8"); }
      }
      timing () {
        related_pin : "wstb_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (phy_rd_dly) {
      bus_type : phy_rd_dly;
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "rden_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("777.8"); }
        fall_constraint (scalar) { values ("777.8"); }
      }
      timing () {
        related_pin : "rden_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    pin (phy_rd_valid) {
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "rden_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("777.8"); }
        fall_constraint (scalar) { values ("777.8"); }
      }
      timing () {
        related_pin : "rden_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
  }
}
