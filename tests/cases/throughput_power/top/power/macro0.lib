library(ram_8x8) {
  cell(ram_8x8) {
    area : 1.0;
  }
}
