package nls_pkg;

  // correlator lanes
  parameter int LANES = 17;

  // streams: LTE ant 0, LTE ant 1, NR ant 0, NR ant 1
  parameter int STREAMS = 4;
  parameter int BANKS = 8;

  // capture buffer: 2048 words of four samples a stream
  parameter int WORD_ADDR_BITS = 11;
  parameter int SAMPLE_ADDR_BITS = 13;

  // correlation
  parameter int TAPS = 128;
  parameter int ACC_BITS = 24;
  parameter int REF_SLOTS = 4;

  // tracking
  parameter int PEAKS = 8;
  parameter int WINDOW = 64;

  // search hypotheses: 2 antennas x 3 roots x 5 bins
  parameter int ROOTS = 3;
  parameter int BINS = 5;
  parameter int HYPOTHESES = 30;

endpackage
