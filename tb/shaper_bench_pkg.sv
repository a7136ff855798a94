package shaper_bench_pkg;

  typedef struct {
    int leaf;
    int length;
    bit retry;
    int gap;          // idle cycles before the offer
    bit calibration;
  } offer_t;

  typedef struct {
    longint taken;
    int leaf;
    int length;
    bit retry;
    bit calibration;
  } expect_t;

  typedef struct {
    longint cycle;
    int port;
    bit kind;
    int index;
    int level;
    bit color;
    bit held;
    longint taken;
    int length;
    bit retry;
  } record_t;

  // A register read whose value may change while the access is in progress.
  class read_watch;
    int unsigned address;
    int unsigned values[$];
    int unsigned pair[$];     // byte count of the leaf beside each frame count
    int resets[$];            // core resets before each value
    int unsigned read_data;
    longint deadline;
    bit answered;
    bit closed;               // a counter read takes no value after its acknowledge
    string label;
  endclass

  typedef struct {
    int unsigned address;
    int unsigned data;
    int port;
    longint request;
    longint ack;
  } trace_write_t;

  // ADDRESSES
  function automatic int unsigned partition_address(int port, int unsigned local_address);
    return 32'h8000 | (port << 13) | (local_address & 32'h1FFF);
  endfunction

  function automatic int unsigned counter_address(int port, int kind, int leaf);
    return 32'h4000 | (port << 9) | (kind << 8) | (leaf & 255);
  endfunction

  function automatic int unsigned node_address(int node, int field);
    if (node < 16)
      return 32'h0400 + 8 * node + field;
    if (node < 20)
      return 32'h0500 + 8 * (node - 16) + field;
    return 32'h0540 + field;
  endfunction

  // PROFILE FIELDS
  function automatic int unsigned leaf_low(int unsigned committed_rate, int unsigned excess_rate,
                                           int unsigned committed_burst);
    return (committed_rate & 12'hFFF) | ((excess_rate & 12'hFFF) << 12) | ((committed_burst & 255) << 24);
  endfunction

  function automatic int unsigned leaf_high(int unsigned excess_burst, int adjust, int unsigned subscriber);
    return (excess_burst & 255) | ((adjust & 255) << 8) | ((subscriber & 31) << 16);
  endfunction

  function automatic int unsigned node_rates(int unsigned committed_rate, int unsigned excess_rate);
    return (committed_rate & 12'hFFF) | ((excess_rate & 12'hFFF) << 16);
  endfunction

  function automatic int unsigned node_bursts(int unsigned committed_burst, int unsigned excess_burst,
                                              int unsigned class_index);
    return (committed_burst & 255) | ((excess_burst & 255) << 8) | ((class_index & 3) << 16);
  endfunction

  // Rate code of a bit rate at 133.33 MHz: credit units (1/16 byte) per cycle times 2^15.
  function automatic int unsigned rate_code(real megabits);
    real scaled = megabits * 1.0e6 / 8.0 * 16.0 / 133.333333e6 * 32768.0;
    int exponent = 0;
    int mantissa;
    while (scaled / (2.0 ** exponent) > 255.4 && exponent < 15)
      exponent++;
    mantissa = int'(scaled / (2.0 ** exponent));
    if (mantissa > 255)
      mantissa = 255;
    return (exponent << 8) | mantissa;
  endfunction

endpackage
