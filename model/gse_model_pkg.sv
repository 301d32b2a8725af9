package gse_model_pkg;

  import gse_pkg::*;

  // data shapes
  typedef logic [63:0] window_t [32][32];
  typedef logic [63:0] sample_records_t [256];
  typedef logic [31:0] splat_records_t [32][32];
  typedef logic [IN_DATA_W-1:0] in_beats_t [SPLAT_BEATS];
  typedef logic [OUT_DATA_W-1:0] out_beats_t [32];
  typedef logic [31:0] out_pixels_t [TILE_PIXELS];
  typedef int unsigned channel_sums_t [TILE_PIXELS][3];
  typedef int unsigned weight_sums_t [TILE_PIXELS];
  typedef real real_pixels_t [TILE_PIXELS][3];
  typedef real real_tolerance_t [TILE_PIXELS];

  typedef struct packed {
    logic [MIN_WEIGHT_W-1:0] min_weight;
    logic [DEPTH_BIAS_W-1:0] depth_bias;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{min_weight: MIN_WEIGHT_DEFAULT, depth_bias: DEPTH_BIAS_DEFAULT};

  localparam int unsigned EXP_TABLE [16] = '{1023, 980, 938, 898, 860, 824, 789, 755,
                                             723, 693, 663, 635, 608, 582, 558, 534};
  localparam int unsigned CHANNEL_SUM_MAX = (1 << CHANNEL_SUM_W) - 1;
  localparam int unsigned WEIGHT_SUM_MAX = (1 << WEIGHT_SUM_W) - 1;

  // field access
  function automatic int unsigned pixel_channel(logic [63:0] word, int frame, int channel);
    return int'(word[30 * frame + 10 * channel +: 10]);
  endfunction

  function automatic int sample_dx(logic [63:0] record);
    return int'($signed(record[15:0]));
  endfunction

  function automatic int sample_dy(logic [63:0] record);
    return int'($signed(record[31:16]));
  endfunction

  function automatic int unsigned sample_mask(logic [63:0] record);
    int unsigned m = int'(record[40:32]);
    return (m > 256) ? 256 : m;
  endfunction

  function automatic int splat_dx(logic [31:0] record);
    return int'($signed(record[11:0]));
  endfunction

  function automatic int splat_dy(logic [31:0] record);
    return int'($signed(record[23:12]));
  endfunction

  function automatic int unsigned splat_z(logic [31:0] record);
    return int'(record[31:24]);
  endfunction

  function automatic int unsigned saturate(longint unsigned value, int unsigned limit);
    return (value > longint'(limit)) ? limit : int'(value);
  endfunction

  // bilinear taps
  function automatic void tap_offsets(int tap, output int ox, output int oy);
    ox = tap & 1;
    oy = tap >> 1;
  endfunction

  function automatic int unsigned tap_weight(int tap, int fx, int fy);
    case (tap)
      0: return (64 - fx) * (64 - fy);
      1: return fx * (64 - fy);
      2: return (64 - fx) * fy;
      default: return fx * fy;
    endcase
  endfunction

  // depth weight
  function automatic int unsigned clamp_depth(int unsigned z, logic [DEPTH_BIAS_W-1:0] depth_bias);
    int biased = int'(z) + int'($signed(depth_bias));
    if (biased < 0) biased = 0;
    if (biased > 255) biased = 255;
    return biased;
  endfunction

  function automatic int unsigned exp_weight(int unsigned z, logic [DEPTH_BIAS_W-1:0] depth_bias);
    int unsigned zc = clamp_depth(z, depth_bias);
    return EXP_TABLE[zc & 15] >> (zc >> 4);
  endfunction

  function automatic int unsigned splat_tap_weight(int unsigned e, int unsigned b);
    return (e * b + 256) >> 9;
  endfunction

  // sample tile
  function automatic void sample_tile(input window_t window, input sample_records_t records,
                                      output channel_sums_t sums, output weight_sums_t weights);
    /*verilator no_inline_task*/
    for (int n = 0; n < TILE_PIXELS; n++) begin
      int px = 64 * (n % 16 + 8) + sample_dx(records[n]);
      int py = 64 * (n / 16 + 8) + sample_dy(records[n]);
      int x0 = px >>> 6;
      int y0 = py >>> 6;
      int fx = px & 63;
      int fy = py & 63;
      int unsigned m = sample_mask(records[n]);
      bit hole = 0;
      int unsigned v [2][3];

      for (int t = 0; t < 4; t++) begin
        int tx = x0 + (t & 1);
        int ty = y0 + (t >> 1);
        if (tap_weight(t, fx, fy) != 0 && (tx < 0 || tx > 31 || ty < 0 || ty > 31)) hole = 1;
      end

      if (hole) begin
        for (int c = 0; c < 3; c++) sums[n][c] = 0;
        weights[n] = 0;
        continue;
      end

      for (int f = 0; f < 2; f++) begin
        for (int c = 0; c < 3; c++) begin
          int unsigned acc = 2048;
          for (int t = 0; t < 4; t++) begin
            int unsigned b = tap_weight(t, fx, fy);
            if (b != 0) acc += b * pixel_channel(window[y0 + (t >> 1)][x0 + (t & 1)], f, c);
          end
          v[f][c] = acc >> 12;
        end
      end

      for (int c = 0; c < 3; c++) sums[n][c] = (m * v[0][c] + (256 - m) * v[1][c] + 128) >> 8;
      weights[n] = 1;
    end
  endfunction

  // splat tile
  function automatic void splat_tile(input window_t window, input splat_records_t records, input bit frame,
                                     input config_t cfg, output channel_sums_t sums, output weight_sums_t weights);
    /*verilator no_inline_task*/
    longint unsigned channel [TILE_PIXELS][3];
    longint unsigned weight [TILE_PIXELS];

    for (int n = 0; n < TILE_PIXELS; n++) begin
      for (int c = 0; c < 3; c++) channel[n][c] = 0;
      weight[n] = 0;
    end

    for (int source = 0; source < 1024; source++) begin
      int sx = source % 32;
      int sy = source / 32;
      logic [31:0] record = records[sy][sx];
      int tx = 64 * (sx - 8) + splat_dx(record);
      int ty = 64 * (sy - 8) + splat_dy(record);
      int x0 = tx >>> 6;
      int y0 = ty >>> 6;
      int fx = tx & 63;
      int fy = ty & 63;
      int unsigned e = exp_weight(splat_z(record), cfg.depth_bias);

      for (int t = 0; t < 4; t++) begin
        int x = x0 + (t & 1);
        int y = y0 + (t >> 1);
        int unsigned w = splat_tap_weight(e, tap_weight(t, fx, fy));
        if (x < 0 || x > 15 || y < 0 || y > 15) continue;
        if (w < int'(cfg.min_weight)) continue;
        for (int c = 0; c < 3; c++)
          channel[16 * y + x][c] += (w * pixel_channel(window[sy][sx], int'(frame), c) + 2048) >> 12;
        weight[16 * y + x] += w;
      end
    end

    // saturating sums of non-negative terms do not depend on the order of the adds
    for (int n = 0; n < TILE_PIXELS; n++) begin
      for (int c = 0; c < 3; c++) sums[n][c] = saturate(channel[n][c], CHANNEL_SUM_MAX);
      weights[n] = saturate(weight[n], WEIGHT_SUM_MAX);
    end
  endfunction

  // normalization
  function automatic logic [31:0] normalize(bit mode, int unsigned sums [3], int unsigned weight);
    logic [31:0] pixel = '0;
    if (weight == 0) begin
      pixel[30] = 1'b1;
      return pixel;
    end
    for (int c = 0; c < 3; c++) begin
      longint unsigned value;
      if (mode) value = (longint'(sums[c]) * 4096 + longint'(weight / 2)) / longint'(weight);
      else value = sums[c];
      if (value > 1023) value = 1023;
      pixel[10 * c +: 10] = value[9:0];
    end
    return pixel;
  endfunction

  function automatic void normalize_tile(input bit mode, input bit bad, input channel_sums_t sums,
                                         input weight_sums_t weights, output out_pixels_t pixels);
    /*verilator no_inline_task*/
    for (int n = 0; n < TILE_PIXELS; n++) begin
      int unsigned pixel_sums [3];
      for (int c = 0; c < 3; c++) pixel_sums[c] = sums[n][c];
      pixels[n] = bad ? 32'h4000_0000 : normalize(mode, pixel_sums, weights[n]);
    end
  endfunction

  // egress packing
  function automatic void pack_output(input out_pixels_t pixels, output out_beats_t beats);
    /*verilator no_inline_task*/
    for (int n = 0; n < TILE_PIXELS; n++) beats[n / 8][32 * (n % 8) +: 32] = pixels[n];
  endfunction

  function automatic logic [OUT_USER_W-1:0] output_user(logic [5:0] tag, bit bad, bit mode);
    return {mode, bad, tag};
  endfunction

  function automatic logic [IN_USER_W-1:0] input_user(logic [5:0] tag, bit frame, bit mode);
    return {tag, frame, mode};
  endfunction

  // ingress packing
  function automatic int tile_beats(bit mode);
    return mode ? SPLAT_BEATS : SAMPLE_BEATS;
  endfunction

  function automatic void pack_sample(input window_t window, input sample_records_t records, output in_beats_t beats);
    /*verilator no_inline_task*/
    for (int i = 0; i < 8 * SAMPLE_WINDOW_BEATS; i++) begin
      int b = i / 8;
      int k = i % 8;
      beats[b][64 * k +: 64] = window[2 * (b / 8) + k / 4][4 * (b % 8) + k % 4];
    end
    for (int n = 0; n < TILE_PIXELS; n++) beats[SAMPLE_WINDOW_BEATS + n / 8][64 * (n % 8) +: 64] = records[n];
    for (int b = SAMPLE_BEATS; b < SPLAT_BEATS; b++) beats[b] = '0;
  endfunction

  function automatic void pack_splat(input window_t window, input splat_records_t records, output in_beats_t beats);
    /*verilator no_inline_task*/
    for (int i = 0; i < 1024; i++) begin
      int g = i / 16;
      int j = i % 16;
      int y = g / 2;
      int x = 16 * (g % 2) + j;
      beats[3 * g + j / 8][64 * (j % 8) +: 64] = window[y][x];
      beats[3 * g + 2][32 * j +: 32] = records[y][x];
    end
  endfunction

  function automatic void unpack_sample(input in_beats_t beats, output window_t window, output sample_records_t records);
    /*verilator no_inline_task*/
    for (int i = 0; i < 8 * SAMPLE_WINDOW_BEATS; i++) begin
      int b = i / 8;
      int k = i % 8;
      window[2 * (b / 8) + k / 4][4 * (b % 8) + k % 4] = beats[b][64 * k +: 64];
    end
    for (int n = 0; n < TILE_PIXELS; n++) records[n] = beats[SAMPLE_WINDOW_BEATS + n / 8][64 * (n % 8) +: 64];
  endfunction

  function automatic void unpack_splat(input in_beats_t beats, output window_t window, output splat_records_t records);
    /*verilator no_inline_task*/
    for (int i = 0; i < 1024; i++) begin
      int g = i / 16;
      int j = i % 16;
      int y = g / 2;
      int x = 16 * (g % 2) + j;
      window[y][x] = beats[3 * g + j / 8][64 * (j % 8) +: 64];
      records[y][x] = beats[3 * g + 2][32 * j +: 32];
    end
  endfunction

  // real-valued splat
  //
  // Each kept tap is weighted by 1023 x 2^(-z'/16) x b / 512 without rounding, and each pixel is the
  // weighted mean of its taps' colours. The tap set is the integer model's, because a weight at the
  // min_weight threshold would otherwise flip between the two. The integer result differs from the
  // weighted mean by at most
  //   0.5 + 1 / (2W)             the final division rounds to nearest, with half of W taken down
  //   + 2048 n / W               each of the n channel terms rounds by up to half a unit of 1/4096,
  //                              so a lone tap of weight w moves the result by up to 4096 / (2w)
  //   + eps x range / (1 - eps)  the integer weights w differ from the real ones by a relative eps
  //                              (table, shift and tap rounding), and the weighted mean of colours
  //                              spanning range moves by at most that much
  // where W is the integer weight sum and eps is the largest relative weight error among the taps.
  function automatic void splat_tile_real(input window_t window, input splat_records_t records, input bit frame,
                                          input config_t cfg, output real_pixels_t values,
                                          output real_tolerance_t tolerance);
    /*verilator no_inline_task*/
    real weight_real [TILE_PIXELS];
    real channel_real [TILE_PIXELS][3];
    longint unsigned weight_int [TILE_PIXELS];
    int taps [TILE_PIXELS];
    real eps [TILE_PIXELS];
    int unsigned colour_min [TILE_PIXELS];
    int unsigned colour_max [TILE_PIXELS];

    for (int n = 0; n < TILE_PIXELS; n++) begin
      weight_real[n] = 0.0;
      for (int c = 0; c < 3; c++) channel_real[n][c] = 0.0;
      weight_int[n] = 0;
      taps[n] = 0;
      eps[n] = 0.0;
      colour_min[n] = 1023;
      colour_max[n] = 0;
    end

    for (int source = 0; source < 1024; source++) begin
      int sx = source % 32;
      int sy = source / 32;
      logic [31:0] record = records[sy][sx];
      int tx = 64 * (sx - 8) + splat_dx(record);
      int ty = 64 * (sy - 8) + splat_dy(record);
      int x0 = tx >>> 6;
      int y0 = ty >>> 6;
      int fx = tx & 63;
      int fy = ty & 63;
      int unsigned zc = clamp_depth(splat_z(record), cfg.depth_bias);
      int unsigned e = exp_weight(splat_z(record), cfg.depth_bias);
      real e_real = 1023.0 * (2.0 ** (-real'(zc) / 16.0));

      for (int t = 0; t < 4; t++) begin
        int x = x0 + (t & 1);
        int y = y0 + (t >> 1);
        int unsigned b = tap_weight(t, fx, fy);
        int unsigned w = splat_tap_weight(e, b);
        real w_real = e_real * real'(b) / 512.0;
        int n = 16 * y + x;
        if (x < 0 || x > 15 || y < 0 || y > 15) continue;
        if (w < int'(cfg.min_weight) || w == 0) continue;
        weight_real[n] += w_real;
        weight_int[n] += w;
        taps[n]++;
        if ((real'(w) - w_real) / w_real > eps[n]) eps[n] = (real'(w) - w_real) / w_real;
        if ((w_real - real'(w)) / w_real > eps[n]) eps[n] = (w_real - real'(w)) / w_real;
        for (int c = 0; c < 3; c++) begin
          int unsigned p = pixel_channel(window[sy][sx], int'(frame), c);
          channel_real[n][c] += w_real * real'(p);
          if (p < colour_min[n]) colour_min[n] = p;
          if (p > colour_max[n]) colour_max[n] = p;
        end
      end
    end

    for (int n = 0; n < TILE_PIXELS; n++) begin
      if (taps[n] == 0) begin
        for (int c = 0; c < 3; c++) values[n][c] = -1.0;
        tolerance[n] = 0.0;
        continue;
      end
      for (int c = 0; c < 3; c++) values[n][c] = channel_real[n][c] / weight_real[n];
      tolerance[n] = 0.5 + 0.5 / real'(weight_int[n]) + 2048.0 * real'(taps[n]) / real'(weight_int[n])
                     + eps[n] * real'(colour_max[n] - colour_min[n]) / (1.0 - eps[n]) + 1.0e-6;
    end
  endfunction

  // a tile as its slice framed it
  class gse_input_tile;
    bit mode;
    bit frame;
    logic [5:0] tag;
    bit bad;
    int beat_count;
    window_t window;
    sample_records_t sample_records;
    splat_records_t splat_records;

    function void expected(input config_t cfg, output out_beats_t beats, output logic [OUT_USER_W-1:0] user);
      channel_sums_t sums;
      weight_sums_t weights;
      out_pixels_t pixels;
      if (bad) begin
        for (int n = 0; n < TILE_PIXELS; n++) begin
          for (int c = 0; c < 3; c++) sums[n][c] = 0;
          weights[n] = 0;
        end
      end else if (mode) begin
        splat_tile(window, splat_records, frame, cfg, sums, weights);
      end else begin
        sample_tile(window, sample_records, sums, weights);
      end
      normalize_tile(mode, bad, sums, weights, pixels);
      pack_output(pixels, beats);
      user = output_user(tag, bad, mode);
    endfunction
  endclass

  // Tile framing follows the beat count of the first beat's mode. A late tile ends at its count
  // and the beats up to the next TLAST are discarded.
  class gse_slice_stream;
    bit in_tile;
    bit discarding;
    int count;
    logic [IN_USER_W-1:0] first_user;
    in_beats_t beats;

    function void clear();
      in_tile = 0;
      discarding = 0;
      count = 0;
    endfunction

    function gse_input_tile push(logic [IN_DATA_W-1:0] data, logic [IN_USER_W-1:0] user, bit last);
      int expected_count;
      bit done = 0;
      bit bad = 0;
      gse_input_tile tile;

      if (discarding) begin
        if (last) discarding = 0;
        return null;
      end

      if (!in_tile) begin
        in_tile = 1;
        count = 0;
        first_user = user;
      end
      beats[count] = data;
      count++;

      expected_count = tile_beats(first_user[0]);
      if (last && count < expected_count) begin
        done = 1;
        bad = 1;
      end else if (count == expected_count) begin
        done = 1;
        if (!last) begin
          bad = 1;
          discarding = 1;
        end
      end
      if (!done) return null;

      in_tile = 0;
      tile = new();
      tile.mode = first_user[0];
      tile.frame = first_user[1];
      tile.tag = first_user[7:2];
      tile.bad = bad;
      tile.beat_count = count;
      if (!bad) begin
        if (tile.mode) unpack_splat(beats, tile.window, tile.splat_records);
        else unpack_sample(beats, tile.window, tile.sample_records);
      end
      return tile;
    endfunction
  endclass

endpackage
