// Lugworm-DEC testbench reference

`ifndef LUGWORM_TB_PKG
`define LUGWORM_TB_PKG

package lugworm_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ELEMENTS = 16;
  localparam int PHASES = 8;

  // Estimator constants
  localparam int RAW_SHIFT = 28;
  localparam int STEP_SHIFT = 5;
  localparam int STATE_MIN = -(1 << 17);
  localparam int STATE_MAX = (1 << 17) - 1;
  localparam int RAW_LIMIT = (1 << 23) - 1;

  // Filter coefficients, centre tap first for the halfbands
  localparam int CIC_LENGTH = 13;
  localparam int CIC_TAPS [0:12] = '{1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1};
  localparam int HB1_HALF_LENGTH = 10;
  localparam int HB1_HALF [0:9] = '{65536, 40113, 0, -9707, 0, 2968, 0, -692, 0, 87};
  // Every legal HB2 set (47 to 79 taps), centre tap then the taps at offsets 1, 3, 5, ...
  localparam int HB2_SET_COUNT = 9;
  localparam int HB2_ODD_MAX = 21;
  localparam int HB2_SETS [0:8][0:20] = '{
    '{65536, 41479, -13193, 7202, -4454, 2846, -1807, 1114, -654, 358, -177, 76, -26, 0, 0, 0, 0, 0, 0, 0, 0},
    '{65536, 41496, -13242, 7277, -4548, 2950, -1912, 1212, -738, 426, -227, 109, -45, 15, 0, 0, 0, 0, 0, 0, 0},
    '{65536, 41510, -13285, 7343, -4632, 3043, -2007, 1301, -817, 490, -277, 144, -68, 27, -8, 0, 0, 0, 0, 0, 0},
    '{65536, 41523, -13322, 7402, -4706, 3126, -2092, 1383, -890, 552, -325, 180, -92, 42, -16, 5, 0, 0, 0, 0, 0},
    '{65536, 41535, -13355, 7454, -4772, 3201, -2170, 1458, -959, 610, -373, 216, -117, 58, -26, 9, -3, 0, 0, 0, 0},
    '{65536, 41545, -13385, 7500, -4831, 3269, -2241, 1527, -1022, 666, -418, 251, -143, 76, -37, 16, -6, 1, 0, 0, 0},
    '{65536, 41554, -13412, 7542, -4885, 3330, -2306, 1592, -1082, 719, -462, 286, -169, 94, -49, 23, -10, 3, -1, 0, 0},
    '{65536, 41562, -13436, 7580, -4934, 3387, -2366, 1651, -1138, 769, -505, 321, -195, 113, -62, 32, -15, 6, -2, 0, 0},
    '{65536, 41570, -13458, 7615, -4979, 3438, -2421, 1706, -1191, 816, -546, 354, -222, 133, -76, 41, -20, 9, -4, 1, 0}
  };

  function automatic bit legal_hb2_taps(int taps);
    return taps >= 47 && taps <= 79 && (taps % 4) == 3;
  endfunction

  // Input cycles that reach one output sample, counted back from its last cycle
  function automatic int span_cycles(int taps);
    return taps + 13;
  endfunction

  // |X_e| < 2^51 and |D_e| < 2^57, so the estimator is exact in 64 bits
  typedef longint wide_t;
  typedef int coef_set_t [ELEMENTS];

  function automatic longint round_up(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic wide_t round_shift(wide_t value, int shift);
    wide_t magnitude;
    if (shift == 0) return value;
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude + (wide_t'(1) <<< (shift - 1))) >>> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  function automatic wide_t clamp(wide_t value, wide_t low, wide_t high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // Mean-removed use counts of two captured vectors
  function automatic void use_counts(logic [127:0] first, logic [127:0] second, output int u [ELEMENTS]);
    int count [ELEMENTS];
    int total = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      count[e] = 0;
      for (int p = 0; p < PHASES; p++) count[e] += int'(first[16 * p + e]) + int'(second[16 * p + e]);
      total += count[e];
    end
    for (int e = 0; e < ELEMENTS; e++) u[e] = ELEMENTS * count[e] - total;
  endfunction

  // Partial coefficient sums for each nibble of a phase's selects
  class CoefTable;
    longint part [0:3][0:15];
    bit zero;

    function new(coef_set_t coef);
      zero = 1'b1;
      foreach (coef[e]) if (coef[e] != 0) zero = 1'b0;
      for (int nibble = 0; nibble < 4; nibble++)
        for (int bits = 0; bits < 16; bits++) begin
          part[nibble][bits] = 0;
          for (int i = 0; i < 4; i++)
            if (bits[i]) part[nibble][bits] += longint'(coef[4 * nibble + i]);
        end
    endfunction
  endclass

  // Decimation chain from captured vectors to output samples
  class RefStream;
    int lock;
    int cycle;
    int hb2_centre;
    int hb2_odd_count;
    longint hb2_odd [0:HB2_ODD_MAX-1];
    longint x_history [0:15];
    longint w_ring [0:31];
    longint u_ring [0:127];
    bit has_output;
    int output_index;
    int output_value;

    function new(int lock_cycle, int hb2_taps);
      int set = (hb2_taps - 47) / 4;
      lock = lock_cycle;
      cycle = 0;
      hb2_centre = (hb2_taps - 1) / 2;
      hb2_odd_count = (hb2_taps + 1) / 4 + 1;
      for (int i = 0; i < HB2_ODD_MAX; i++) hb2_odd[i] = HB2_SETS[set][i];
      has_output = 0;
      output_index = 0;
      output_value = 0;
      foreach (x_history[i]) x_history[i] = 0;
      foreach (w_ring[i]) w_ring[i] = 0;
      foreach (u_ring[i]) u_ring[i] = 0;
    endfunction

    function RefStream clone();
      RefStream copy = new(lock, 2 * hb2_centre + 1);
      copy.cycle = cycle;
      copy.has_output = has_output;
      copy.output_index = output_index;
      copy.output_value = output_value;
      copy.x_history = x_history;
      copy.w_ring = w_ring;
      copy.u_ring = u_ring;
      return copy;
    endfunction

    // Process captured cycle 'cycle' with one coefficient set
    function void step(logic [127:0] sel, CoefTable coef);
      longint x [0:23];
      longint v;
      longint acc;
      longint sum;
      logic [15:0] phase;
      int t = cycle;

      // Correct the eight samples
      for (int i = 0; i < 16; i++) x[i] = x_history[i];
      for (int p = 0; p < PHASES; p++) begin
        phase = sel[16 * p +: 16];
        sum = 0;
        if (!coef.zero)
          for (int nibble = 0; nibble < 4; nibble++) sum += coef.part[nibble][phase[4 * nibble +: 4]];
        x[16 + p] = (longint'($countones(phase)) <<< 10) - sum;
      end

      // CIC, two outputs a cycle (x[16] is sample 8t)
      for (int half = 0; half < 2; half++) begin
        v = 0;
        for (int k = 0; k < CIC_LENGTH; k++) v += longint'(CIC_TAPS[k]) * x[16 + 4 * half + 3 - k];
        w_ring[(2 * t + half) & 31] = round_up(v, 6);
      end
      for (int i = 0; i < 16; i++) x_history[i] = x[8 + i];

      // HB1
      acc = longint'(HB1_HALF[0]) * w_ring[(2 * t + 1 - (HB1_HALF_LENGTH - 1)) & 31];
      for (int d = 1; d < HB1_HALF_LENGTH; d += 2)
        acc += longint'(HB1_HALF[d]) * (w_ring[(2 * t + 1 - (HB1_HALF_LENGTH - 1) + d) & 31]
                                        + w_ring[(2 * t + 1 - (HB1_HALF_LENGTH - 1) - d) & 31]);
      u_ring[t & 127] = round_up(acc, 17);

      // HB2 and output at the second cycle of each interval
      has_output = 0;
      if (t >= lock + 1 && ((t - lock - 1) % 2) == 0) begin
        acc = hb2_odd[0] * u_ring[(t - hb2_centre) & 127];
        for (int i = 1; i < hb2_odd_count; i++)
          acc += hb2_odd[i] * (u_ring[(t - hb2_centre + 2 * i - 1) & 127] + u_ring[(t - hb2_centre - 2 * i + 1) & 127]);
        acc = round_up(acc, 17) - 32768;
        if (acc > 32767) acc = 32767;
        if (acc < -32768) acc = -32768;
        has_output = 1;
        output_index = (t - lock - 1) / 2;
        output_value = int'(acc);
      end
      cycle = t + 1;
    endfunction
  endclass

  // Estimator update of one window
  class Estimator;
    int state [ELEMENTS];
    int coef [ELEMENTS];
    int raw [ELEMENTS];
    int step_value [ELEMENTS];

    function new();
      foreach (state[e]) begin
        state[e] = 0;
        coef[e] = 0;
        raw[e] = 0;
        step_value[e] = 0;
      end
    endfunction

    function Estimator copy();
      Estimator twin = new();
      twin.state = state;
      twin.coef = coef;
      twin.raw = raw;
      twin.step_value = step_value;
      return twin;
    endfunction

    // The bench's own checks can shift one element's normalisation a bit short
    // (skew_element) or update a frozen element (freeze = 0)
    function void update(longint correlation [ELEMENTS], longint energy [ELEMENTS], int skew_element = -1,
                         bit freeze = 1'b1);
      wide_t scaled [ELEMENTS];
      wide_t total = 0;
      wide_t difference;
      bit frozen [ELEMENTS];
      int shift;
      for (int e = 0; e < ELEMENTS; e++) begin
        frozen[e] = freeze && (energy[e] == 0);
        shift = 36 - bit_length(energy[e]) - ((e == skew_element) ? 1 : 0);
        if (shift < 0) shift = 0;
        scaled[e] = (energy[e] == 0) ? wide_t'(0) : (wide_t'(correlation[e]) <<< shift);
        total += scaled[e];
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        difference = wide_t'(ELEMENTS) * scaled[e] - total;
        raw[e] = int'(clamp(round_shift(difference, RAW_SHIFT), -RAW_LIMIT, RAW_LIMIT));
        step_value[e] = int'(round_shift(wide_t'(raw[e]), STEP_SHIFT));
        if (!frozen[e]) state[e] = int'(clamp(wide_t'(state[e] + step_value[e]), STATE_MIN, STATE_MAX));
        coef[e] = int'(clamp(round_shift(wide_t'(state[e]), 6), -2048, 2047));
      end
    endfunction
  endclass

  // Second-order 17-level modulator with 16 unit elements and random selection
  class Modulator;
    real weight [ELEMENTS];
    real integrator1;
    real integrator2;
    logic [31:0] random;
    logic [15:0] chosen [0:1023][0:16];
    real dac [0:1023][0:16];

    function logic [31:0] next_random();
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      return random;
    endfunction

    function new(real mismatch [ELEMENTS], logic [31:0] seed);
      int order [ELEMENTS];
      int pick;
      int swap;
      random = (seed == 0) ? 32'h1 : seed;
      integrator1 = 0.0;
      integrator2 = 0.0;
      foreach (weight[e]) weight[e] = 1.0 + mismatch[e];

      // Build 1024 random orders and the first n elements of each
      for (int table_row = 0; table_row < 1024; table_row++) begin
        for (int e = 0; e < ELEMENTS; e++) order[e] = e;
        for (int e = ELEMENTS - 1; e > 0; e--) begin
          pick = int'(next_random() % (e + 1));
          swap = order[e];
          order[e] = order[pick];
          order[pick] = swap;
        end
        chosen[table_row][0] = '0;
        dac[table_row][0] = 0.0;
        for (int n = 1; n <= ELEMENTS; n++) begin
          chosen[table_row][n] = chosen[table_row][n - 1] | (16'h1 << order[n - 1]);
          dac[table_row][n] = dac[table_row][n - 1] + weight[order[n - 1]];
        end
      end
    endfunction

    // One sample: level in elements (8.0 is mid-scale)
    function logic [15:0] sample(real level);
      int n;
      int row;
      real feedback;
      real next1;
      n = int'($floor(integrator1 + integrator2 + 0.5));
      if (n < 0) n = 0;
      if (n > ELEMENTS) n = ELEMENTS;
      row = int'(next_random() & 32'h3ff);
      feedback = dac[row][n];
      next1 = integrator1 + level - feedback;
      integrator2 = integrator2 + integrator1 - feedback;
      integrator1 = next1;
      return chosen[row][n];
    endfunction
  endclass

endpackage

`endif
