library (sdphy_ss) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1mW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  operating_conditions (PVT_0P63V_100C) {
    process : 1 ;
    voltage : 0.63 ;
    temperature : 100 ;
  }
  default_operating_conditions : PVT_0P63V_100C ;
  voltage_map (VDD, 0.63) ;
  voltage_map (VSS, 0.0) ;
  voltage_map (VDDA, 1.8) ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1.0 ;
  default_max_transition : 320 ;
  default_fanout_load : 1 ;
  default_input_pin_cap : 1.0 ;
  default_output_pin_cap : 0.0 ;
  default_inout_pin_cap : 1.0 ;
  lu_table_template (sdphy_load) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("1, 40") ;
  }
  type (sdphy_bus4) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (sdphy) {
    area : 800 ;
    is_macro_cell : true ;
    dont_use : true ;
    dont_touch : true ;
    interface_timing : true ;
    /* the PHY draws 6 mW from VDD in every state, carried as leakage */
    cell_leakage_power : 6.0 ;
    leakage_power () {
      value : 6.0 ;
      related_pg_pin : VDD ;
    }
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }
    pg_pin (VDDA) {
      voltage_name : VDDA ;
      pg_type : primary_power ;
    }

    /* SD clock from the host, recovered from pad_clk; the constraints create sd_clk here */
    pin (sd_clk) {
      direction : output ;
      max_capacitance : 40 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }

    /* receive data: 0.9 ns latest and 0 ns earliest after the rising sd_clk edge. OpenSTA keeps
       two arcs between one pin pair only when they differ, so each carries its own sdf_cond label. */
    pin (rx_cmd) {
      direction : output ;
      max_capacitance : 40 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        sdf_cond : "latest" ;
        related_pin : "sd_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sdphy_load) {
          index_1 ("1, 40") ;
          values ("900, 900") ;
        }
        cell_fall (sdphy_load) {
          index_1 ("1, 40") ;
          values ("900, 900") ;
        }
        rise_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
        fall_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
      }
      timing () {
        sdf_cond : "earliest" ;
        related_pin : "sd_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sdphy_load) {
          index_1 ("1, 40") ;
          values ("0, 0") ;
        }
        cell_fall (sdphy_load) {
          index_1 ("1, 40") ;
          values ("0, 0") ;
        }
        rise_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
        fall_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
      }
    }
    bus (rx_dat) {
      bus_type : sdphy_bus4 ;
      direction : output ;
      max_capacitance : 40 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        sdf_cond : "latest" ;
        related_pin : "sd_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sdphy_load) {
          index_1 ("1, 40") ;
          values ("900, 900") ;
        }
        cell_fall (sdphy_load) {
          index_1 ("1, 40") ;
          values ("900, 900") ;
        }
        rise_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
        fall_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
      }
      timing () {
        sdf_cond : "earliest" ;
        related_pin : "sd_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sdphy_load) {
          index_1 ("1, 40") ;
          values ("0, 0") ;
        }
        cell_fall (sdphy_load) {
          index_1 ("1, 40") ;
          values ("0, 0") ;
        }
        rise_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
        fall_transition (sdphy_load) {
          index_1 ("1, 40") ;
          values ("20, 80") ;
        }
      }
    }

    /* transmit data and enables: 0.5 ns setup and 0.2 ns hold to the rising sd_clk edge */
    pin (tx_cmd) {
      direction : input ;
      capacitance : 1.0 ;
      max_transition : 320 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "sd_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("500") ;
        }
        fall_constraint (scalar) {
          values ("500") ;
        }
      }
      timing () {
        related_pin : "sd_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
    }
    pin (tx_cmd_oe) {
      direction : input ;
      capacitance : 1.0 ;
      max_transition : 320 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "sd_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("500") ;
        }
        fall_constraint (scalar) {
          values ("500") ;
        }
      }
      timing () {
        related_pin : "sd_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
    }
    pin (tx_dat_oe) {
      direction : input ;
      capacitance : 1.0 ;
      max_transition : 320 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "sd_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("500") ;
        }
        fall_constraint (scalar) {
          values ("500") ;
        }
      }
      timing () {
        related_pin : "sd_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
    }
    bus (tx_dat) {
      bus_type : sdphy_bus4 ;
      direction : input ;
      capacitance : 1.0 ;
      max_transition : 320 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "sd_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("500") ;
        }
        fall_constraint (scalar) {
          values ("500") ;
        }
      }
      timing () {
        related_pin : "sd_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
    }

    /* pads: analog, untimed */
    pin (pad_clk) {
      direction : input ;
      capacitance : 1.0 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
    }
    pin (pad_cmd) {
      direction : inout ;
      capacitance : 1.0 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
    }
    bus (pad_dat) {
      bus_type : sdphy_bus4 ;
      direction : inout ;
      capacitance : 1.0 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
    }
  }
}
