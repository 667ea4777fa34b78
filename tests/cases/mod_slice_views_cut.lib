/* Slice timing view cut off inside its cell, a bad input of the view check */
library (mod_slice_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,311.359");
  }
  cell ("mod_slice") {
    area : 15590.2;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 7.6975;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("88.3,88.47,88.59,88.64,88.31,86.97,84.68,79.98");
        }
