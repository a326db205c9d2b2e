/* Slow model of the small clocked layout, with the setup of data_in raised by 0.1 ns */
library (fde_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039171,0.0966,0.174,0.3294,0.6408,1.263,2.506933");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039171,0.0966,0.174,0.3294,0.6408,1.263,2.506933");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039171,0.0966,0.174,0.3294,0.6408,1.263,2.506933");
    index_2("0,0.0186,0.039176,0.078353,0.156705,0.51636,1.263,2.507286");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506933");
    index_2("0.0020997,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1.263,2.506933");
    index_2("0.0020997,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.6408,1.263,2.506933");
    index_2("0.0020997,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }

  cell ("fde") {
    area : 348.365;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0081;
      rise_capacitance : 0.008096;
      rise_capacitance_range (0.008096, 0.008096);
      fall_capacitance : 0.007767;
      fall_capacitance_range (0.007767, 0.007767);
      max_transition : 2.50693;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.20363,0.2051,0.20674,0.2113,0.21938,0.23908,0.27518,0.34443,0.47148");
        }
        fall_constraint(template_1) {
 values("0.40234,0.40118,0.39989,0.39632,0.39286,0.3836,0.3641,0.32726,0.26156");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.39331");
        }
        fall_constraint(scalar) {
          values("3.39331");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.12378,0.13494,0.14728,0.18168,0.21985,0.28194,0.37167,0.49832,0.67915");
        }
        cell_fall(template_2) {
 values("0.10335,0.11342,0.12455,0.1556,0.19063,0.24387,0.31601,0.40624,0.51675");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("3.02549,3.03687,3.04945,3.08454,3.12497,3.1917,3.29059,3.43048,3.62959");
        }
        cell_fall(template_2) {
 values("3.15036,3.16057,3.17187,3.20339,3.24035,3.29783,3.37722,3.48027,3.61367");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.0037;
      rise_capacitance : 0.003697;
      rise_capacitance_range (0.003697, 0.003697);
      fall_capacitance : 0.003717;
      fall_capacitance_range (0.003717, 0.003717);
      max_transition : 2.50729;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("2.94203,2.93526,2.92777,2.91352,2.885,2.75411,2.62224,2.48982",\
 "2.95341,2.94664,2.93915,2.92489,2.89637,2.76549,2.63362,2.50119",\
 "2.96599,2.95922,2.95173,2.93748,2.90896,2.77807,2.6462,2.51378",\
 "3.00109,2.99432,2.98683,2.97257,2.94405,2.81316,2.68129,2.54887",\
 "3.04151,3.03474,3.02725,3.01299,2.98447,2.85359,2.72172,2.58929",\
 "3.10824,3.10147,3.09398,3.07973,3.05121,2.92032,2.78845,2.65603",\
 "3.20713,3.20036,3.19287,3.17861,3.1501,3.01921,2.88734,2.75492",\
 "3.34702,3.34025,3.33276,3.3185,3.28998,3.1591,3.02723,2.89481",\
 "3.54613,3.53936,3.53187,3.51761,3.48909,3.35821,3.22634,3.09391");
        }
        fall_constraint(template_3) {
 values("2.99818,2.99068,2.98239,2.96661,2.93504,2.79016,2.63336,2.46686",\
 "3.00955,3.00206,2.99377,2.97799,2.94642,2.80154,2.64474,2.47824",\
 "3.02214,3.01464,3.00635,2.99057,2.959,2.81412,2.65732,2.49082",\
 "3.05723,3.04973,3.04144,3.02566,2.99409,2.84921,2.69241,2.52591",\
 "3.09765,3.09016,3.08187,3.06609,3.03452,2.88964,2.73284,2.56634",\
 "3.16439,3.15689,3.1486,3.13282,3.10125,2.95637,2.79957,2.63307",\
 "3.26328,3.25578,3.24749,3.23171,3.20014,3.05526,2.89846,2.73196",\
 "3.40317,3.39567,3.38738,3.3716,3.34003,3.19515,3.03835,2.87185",\
 "3.60227,3.59478,3.58649,3.57071,3.53914,3.39426,3.23746,3.07096");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-2.75227,-2.74462,-2.73615,-2.72004,-2.68780,-2.53984,-2.36303,-2.17305",\
 "-2.76365,-2.75600,-2.74753,-2.73141,-2.69917,-2.55122,-2.37441,-2.18443",\
 "-2.77623,-2.76858,-2.76011,-2.74400,-2.71176,-2.56380,-2.38699,-2.19701",\
 "-2.81132,-2.80367,-2.79521,-2.77909,-2.74685,-2.59889,-2.42208,-2.23210",\
 "-2.85175,-2.84410,-2.83563,-2.81951,-2.78727,-2.63932,-2.46251,-2.27253",\
 "-2.91848,-2.91083,-2.90236,-2.88625,-2.85401,-2.70605,-2.52924,-2.33926",\
 "-3.01737,-3.00972,-3.00125,-2.98513,-2.95290,-2.80494,-2.62813,-2.43815",\
 "-3.15726,-3.14961,-3.14114,-3.12502,-3.09279,-2.94483,-2.76802,-2.57804",\
 "-3.35637,-3.34872,-3.34025,-3.32413,-3.29189,-3.14394,-2.96713,-2.77715");
        }
        fall_constraint(template_3) {
 values("-2.77221,-2.76378,-2.75445,-2.73669,-2.70117,-2.53813,-2.33626,-2.10819",\
 "-2.78359,-2.77516,-2.76583,-2.74807,-2.71254,-2.54950,-2.34763,-2.11956",\
 "-2.79617,-2.78774,-2.77841,-2.76065,-2.72513,-2.56209,-2.36022,-2.13215",\
 "-2.83126,-2.82283,-2.81350,-2.79574,-2.76022,-2.59718,-2.39531,-2.16724",\
 "-2.87169,-2.86326,-2.85393,-2.83617,-2.80064,-2.63760,-2.43573,-2.20766",\
 "-2.93842,-2.92999,-2.92066,-2.90290,-2.86738,-2.70434,-2.50247,-2.27440",\
 "-3.03731,-3.02888,-3.01955,-3.00179,-2.96626,-2.80323,-2.60136,-2.37329",\
 "-3.17720,-3.16877,-3.15944,-3.14168,-3.10615,-2.94312,-2.74125,-2.51318",\
 "-3.37631,-3.36788,-3.35855,-3.34078,-3.30526,-3.14222,-2.94035,-2.71228");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0021;
      rise_capacitance : 0.002100;
      rise_capacitance_range (0.002100, 0.002100);
      fall_capacitance : 0.002100;
      fall_capacitance_range (0.002100, 0.002100);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("0.3927,0.49008,0.85768,1.17007,1.69023",\
 "0.4517,0.54908,0.91669,1.22908,1.74925",\
 "0.49203,0.58941,0.95702,1.26943,1.78961",\
 "0.55856,0.65596,1.02357,1.33601,1.85621",\
 "0.65706,0.75447,1.1221,1.43459,1.95483",\
 "0.79586,0.8933,1.26093,1.57345,2.09374",\
 "0.99293,1.09044,1.45806,1.77058,2.29091");
        }
        rise_transition(template_5) {
 values("0.0326,0.15646,0.25239,0.4116,0.67862,1.12396,1.86626",\
 "0.03266,0.15646,0.25243,0.41165,0.67882,1.12397,1.86627",\
 "0.03266,0.15646,0.25243,0.41165,0.67916,1.12397,1.86627");
        }
        cell_fall(template_4) {
 values("0.39128,0.47705,0.7898,1.05534,1.49786",\
 "0.45029,0.53605,0.8488,1.11434,1.55688",\
 "0.49063,0.57639,0.88914,1.15467,1.59724",\
 "0.55719,0.64295,0.9557,1.22121,1.66383",\
 "0.65575,0.7415,1.05423,1.31971,1.76244",\
 "0.79455,0.88033,1.19305,1.45851,1.90125",\
 "0.99155,1.0774,1.39011,1.65559,2.0982");
        }
        fall_transition(template_6) {
 values("0.02815,0.12833,0.20581,0.33513,0.55156,0.91286,1.5157",\
 "0.02815,0.12833,0.20583,0.33514,0.55156,0.91288,1.5157",\
 "0.02815,0.12833,0.20583,0.33514,0.55187,0.91295,1.51571",\
 "0.02815,0.12833,0.20583,0.33514,0.55261,0.91312,1.51571");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("0.39309,0.49048,0.85808,1.17047,1.69063",\
 "0.4521,0.54948,0.91709,1.22948,1.74965",\
 "0.49243,0.58981,0.95742,1.26983,1.79001",\
 "0.55896,0.65636,1.02397,1.33641,1.85661",\
 "0.65746,0.75487,1.1225,1.43499,1.95523",\
 "0.79626,0.8937,1.26133,1.57385,2.09414",\
 "0.99332,1.09084,1.45846,1.77098,2.29131");
        }
        rise_transition(template_5) {
 values("0.03267,0.15653,0.25246,0.41168,0.67869,1.12403,1.86633",\
 "0.03273,0.15654,0.2525,0.41172,0.6789,1.12404,1.86634",\
 "0.03273,0.15654,0.2525,0.41172,0.67923,1.12404,1.86635");
        }
        cell_fall(template_4) {
 values("0.39163,0.4774,0.79015,1.05569,1.49821",\
 "0.45064,0.5364,0.84915,1.11469,1.55723",\
 "0.49098,0.57674,0.88949,1.15502,1.59759",\
 "0.55754,0.6433,0.95605,1.22156,1.66418",\
 "0.6561,0.74185,1.05458,1.32006,1.76279",\
 "0.7949,0.88068,1.1934,1.45886,1.9016",\
 "0.9919,1.07775,1.39046,1.65594,2.09855");
        }
        fall_transition(template_6) {
 values("0.02816,0.12833,0.20581,0.33514,0.55156,0.91287,1.5157",\
 "0.02816,0.12833,0.20583,0.33514,0.55156,0.91288,1.5157",\
 "0.02816,0.12833,0.20583,0.33514,0.55188,0.91296,1.51571",\
 "0.02816,0.12833,0.20583,0.33514,0.55261,0.91312,1.51571");
        }
      }
    }
  }

}
