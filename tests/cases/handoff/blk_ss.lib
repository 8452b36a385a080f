library (blk_ss) {
  cell (blk) {
    area : 200 ;
  }
}
