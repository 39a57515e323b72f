/* ============================================================================
   renamed.lib  The withdrawn macro's area under another name
   ============================================================================ */
library (spare_blocks) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);

  cell (spare_block) {
    area : 1375.941;
    pin (clk) {
      direction : input;
      capacitance : 1.0;
    }
  }
}
