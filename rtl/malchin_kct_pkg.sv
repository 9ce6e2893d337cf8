package malchin_kct_pkg;

  // pipeline depth by unit
  localparam int PREDICT_STAGES = 2;
  localparam int GAIN_STAGES = 6;
  localparam int UPDATE_STAGES = 3;
  localparam int L_BASE = 4 + PREDICT_STAGES + GAIN_STAGES + UPDATE_STAGES;

  localparam int LINKS = 64;
  localparam int CARRIERS = 4;
  localparam int CLASSES = 8;
  localparam int SYMBOLS = 14;
  localparam int ROWS = 256;

  function automatic int tap_width(int taps);
    return $clog2(taps);
  endfunction

  function automatic int banks(int taps);
    return taps / 4;
  endfunction

  // one pad stage keeps the read and the write-back of a full-rate pass in different banks
  function automatic int pad_stages(int taps);
    return (L_BASE % banks(taps) == 0) ? 1 : 0;
  endfunction

  function automatic int latency(int taps);
    return L_BASE + pad_stages(taps);
  endfunction

  function automatic int fifo_depth(int taps);
    return latency(taps) + 7;
  endfunction

  function automatic bit taps_legal(int taps);
    return taps >= 24 && taps <= 40 && taps % 4 == 0 && latency(taps) % banks(taps) != 0;
  endfunction

  // reciprocal seed, the centre of each mantissa interval rounded half up
  function automatic logic [15:0] seed(int k);
    longint divisor;
    divisor = 257 + 2 * k;
    return 16'((64'd33554432 + divisor) / (2 * divisor));
  endfunction

  typedef struct packed {
    logic [15:0] aq;
    logic [15:0] ai;
    logic [15:0] mag;
    logic [19:0] qnoise;
  } class_cfg_t;

  typedef struct packed {
    class_cfg_t [CLASSES-1:0] classes;
    logic [CARRIERS-1:0][19:0] obs_noise;
    logic [CARRIERS-1:0][13:0] pilots;
    logic [19:0] init_var;
  } cfg_t;

  // tap store word
  localparam int WORD_XI_LSB = 0;
  localparam int WORD_XQ_LSB = 18;
  localparam int WORD_P_LSB = 36;
  localparam int WORD_CLASS_LSB = 56;

endpackage
