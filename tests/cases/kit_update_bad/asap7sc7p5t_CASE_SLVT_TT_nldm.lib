/* Usable-set case: the third cell header lacks its closing parenthesis */
library (kit_update_case) {
  time_unit : "1ps" ;
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374 ;
    pin (A) { direction : input ; }
  }
  cell (NAND2xp5_ASAP7_75t_SL) {
    area : 0.04374 ;
    pin (A) { direction : input ; }
  }
  cell (NAND2x1p5_ASAP7_75t_SL {
    area : 0.08748 ;
    pin (A) { direction : input ; }
  }
}
