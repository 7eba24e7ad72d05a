library (toy_bank_fast) {
  time_unit : "1ps";
  cell ("toy_bank") {
    pin("clk_ring") {
      direction : input;
      clock : true;
    }
    pin("d") {
      direction : input;
    }
    pin("q") {
      direction : output;
    }
  }
}
