// Bit-exact reference model of the noise suppressor engine
package hnr_model_pkg;

  localparam int BANDS = 64;
  localparam int FEATURES = 4;
  localparam int UNITS = 32;
  localparam int INPUTS = 64;
  localparam int ROWS = 96;
  localparam int PASSES = 4;
  localparam int GROUPS = 4;
  localparam int SETS = PASSES * GROUPS;
  localparam int GROUP_BANDS = BANDS / GROUPS;
  localparam int SET_BYTES = ROWS * INPUTS / 2;
  localparam int WINDOW_BASE = 'h10000;
  localparam int WINDOW_WORDS = SETS * SET_BYTES / 4;
  localparam int GAIN_BEATS = BANDS / 2;

  typedef shortint state_vector_t[UNITS];
  typedef byte activation_vector_t[UNITS];

  // One hop of features as it arrives on the stream
  class hnr_hop;
    shortint feature[BANDS][FEATURES];
    int id;

    function logic [63:0] beat(int band);
      logic [63:0] data;
      for (int j = 0; j < FEATURES; j++)
        data[16*j +: 16] = feature[band][j];
      return data;
    endfunction

    function void set_beat(int band, logic [63:0] data);
      for (int j = 0; j < FEATURES; j++)
        feature[band][j] = shortint'(data[16*j +: 16]);
    endfunction
  endclass

  // Arithmetic
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic byte convert_feature(shortint feature, int shift);
    int shifted;
    shifted = int'(feature) >>> shift;
    return byte'(clamp(shifted, -128, 127));
  endfunction

  function automatic int sigmoid(int sum);
    return int'(clamp(16384 + 8 * longint'(sum), 0, 32767));
  endfunction

  function automatic int tanh_pwl(longint p);
    return int'(clamp(32 * p, -32768, 32767));
  endfunction

  // Round half to even: bit 8 of the value adds the last half LSB
  function automatic byte requantize(int value);
    int rounded;
    rounded = value + 127 + ((value >> 8) & 1);
    return byte'(clamp(rounded >>> 8, -128, 127));
  endfunction

  function automatic shortint gru_update(int z_sum, int r_sum, int nx_sum, int nh_sum, shortint h);
    longint z;
    longint r;
    longint p;
    longint n;
    longint d;
    z = sigmoid(z_sum);
    r = sigmoid(r_sum);
    p = longint'(nx_sum) + ((r * longint'(nh_sum)) >>> 15);
    n = tanh_pwl(p);
    d = longint'(h) - n;
    return shortint'(clamp(n + ((z * d) >>> 15), -32768, 32767));
  endfunction

  function automatic logic [15:0] gain_of(shortint h0);
    return 16'(int'(h0) + 32768);
  endfunction

  class hnr_model;
    byte weight[SETS][ROWS][INPUTS];
    shortint time_state[2][BANDS][UNITS];
    int feature_shift;
    int frames;

    // Per-pass outputs of the last frame, kept for directed checks
    shortint pass_state[PASSES][BANDS][UNITS];

    // Loop bounds are variables, so that a simulator does not unroll the loops
    int sets;
    int rows;
    int inputs;
    int units;
    int bands;
    int features;
    int passes;
    int groups;
    int group_bands;
    int word_bytes;

    function new();
      sets = SETS;
      rows = ROWS;
      inputs = INPUTS;
      units = UNITS;
      bands = BANDS;
      features = FEATURES;
      passes = PASSES;
      groups = GROUPS;
      group_bands = GROUP_BANDS;
      word_bytes = 4;
      for (int s = 0; s < sets; s++)
        for (int row = 0; row < rows; row++)
          for (int i = 0; i < inputs; i++)
            weight[s][row][i] = 0;
      feature_shift = 0;
      clear_state();
    endfunction

    function void clear_state();
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < bands; b++)
          for (int u = 0; u < units; u++)
            time_state[t][b][u] = 0;
      frames = 0;
    endfunction

    // Weight window: byte offset from the window base
    function void write_window_word(int offset, logic [31:0] data);
      for (int k = 0; k < word_bytes; k++) begin
        int place;
        int s;
        int row;
        int column;
        place = offset + k;
        s = place / SET_BYTES;
        row = (place % SET_BYTES) / 32;
        column = 2 * (place % 32);
        weight[s][row][column] = byte'(signed'(data[8*k +: 4]));
        weight[s][row][column + 1] = byte'(signed'(data[8*k + 4 +: 4]));
      end
    endfunction

    function logic [31:0] window_word(int offset);
      logic [31:0] data;
      for (int k = 0; k < word_bytes; k++) begin
        int place;
        int s;
        int row;
        int column;
        place = offset + k;
        s = place / SET_BYTES;
        row = (place % SET_BYTES) / 32;
        column = 2 * (place % 32);
        data[8*k +: 4] = 4'(weight[s][row][column]);
        data[8*k + 4 +: 4] = 4'(weight[s][row][column + 1]);
      end
      return data;
    endfunction

    function void step(int set, activation_vector_t x, state_vector_t h, output state_vector_t h_new);
      activation_vector_t h8;
      for (int u = 0; u < units; u++)
        h8[u] = requantize(h[u]);
      for (int u = 0; u < units; u++) begin
        int z_sum;
        int r_sum;
        int nx_sum;
        int nh_sum;
        z_sum = 0;
        r_sum = 0;
        nx_sum = 0;
        nh_sum = 0;
        for (int i = 0; i < units; i++) begin
          z_sum += int'(weight[set][u][i]) * int'(x[i]) + int'(weight[set][u][UNITS + i]) * int'(h8[i]);
          r_sum += int'(weight[set][UNITS + u][i]) * int'(x[i]) + int'(weight[set][UNITS + u][UNITS + i]) * int'(h8[i]);
          nx_sum += int'(weight[set][2*UNITS + u][i]) * int'(x[i]);
          nh_sum += int'(weight[set][2*UNITS + u][UNITS + i]) * int'(h8[i]);
        end
        h_new[u] = gru_update(z_sum, r_sum, nx_sum, nh_sum, h[u]);
      end
    endfunction

    // One frame: context, B1-F, B1-T, B2-F, B2-T, gains
    function void run_frame(hnr_hop hop, output logic [15:0] gain[BANDS]);
      activation_vector_t x[BANDS];
      state_vector_t result[BANDS];
      state_vector_t zero;

      for (int u = 0; u < units; u++)
        zero[u] = 0;

      for (int b = 0; b < bands; b++)
        for (int k = 0; k < 2 * features; k++)
          for (int j = 0; j < features; j++) begin
            int source;
            source = b - 4 + k;
            if (source >= 0 && source < BANDS)
              x[b][FEATURES*k + j] = convert_feature(hop.feature[source][j], feature_shift);
            else
              x[b][FEATURES*k + j] = 0;
          end

      for (int pass = 0; pass < passes; pass++) begin
        if (pass % 2 == 0) begin
          for (int g = 0; g < groups; g++) begin
            state_vector_t h;
            h = zero;
            for (int k = 0; k < group_bands; k++) begin
              int b;
              b = GROUP_BANDS * g + k;
              step(pass * GROUPS + g, x[b], h, result[b]);
              h = result[b];
            end
          end
        end else begin
          for (int b = 0; b < bands; b++) begin
            step(pass * GROUPS + b / GROUP_BANDS, x[b], time_state[pass / 2][b], result[b]);
            time_state[pass / 2][b] = result[b];
          end
        end

        for (int b = 0; b < bands; b++)
          for (int u = 0; u < units; u++) begin
            pass_state[pass][b][u] = result[b][u];
            x[b][u] = requantize(result[b][u]);
          end
      end

      for (int b = 0; b < bands; b++)
        gain[b] = gain_of(result[b][0]);
      frames++;
    endfunction
  endclass

endpackage
