package gse_tb_pkg;

  import gse_pkg::*;
  import gse_model_pkg::*;

  // ring registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_SLICES = 7'h01;
  localparam logic [6:0] REG_MIN_WEIGHT_LO = 7'h04;
  localparam logic [6:0] REG_MIN_WEIGHT_HI = 7'h05;
  localparam logic [6:0] REG_DEPTH_BIAS = 7'h06;
  localparam logic [6:0] REG_CONFIG_COMMIT = 7'h07;
  localparam logic [6:0] REG_BAD_TILES = 7'h08;
  localparam logic [6:0] REG_DROPPED_BEATS = 7'h09;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h0A;
  localparam logic [6:0] REG_MBIST_MAP = 7'h10;

  // a tile as the fabric sends it
  class tb_tile;
    int dest;
    logic [IN_DATA_W-1:0] beats [$];
    logic [IN_USER_W-1:0] users [$];
    bit lasts [$];
    int next;
    bit float_check;
    int white [$];

    function int length();
      return beats.size();
    endfunction
  endclass

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] grey_word(int unsigned value0, int unsigned value1);
    logic [63:0] word;
    word = random_word();
    for (int c = 0; c < 3; c++) begin
      word[10 * c +: 10] = value0[9:0];
      word[30 + 10 * c +: 10] = value1[9:0];
    end
    return word;
  endfunction

  function automatic void random_window(output window_t window);
    /*verilator no_inline_task*/
    for (int n = 0; n < 1024; n++) window[n / 32][n % 32] = random_word();
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Positions on and beside the window's edges. A tap past the edge is harmless only while its
  // weight is zero, so 64 x 31 samples and 64 x 31 + 1 is a hole.
  function automatic int border_position();
    case (random_range(0, 5))
      0: return 0;
      1: return 1;
      2: return 64 * 31;
      3: return 64 * 31 + 1;
      4: return -1;
      default: return random_range(0, 64 * 32);
    endcase
  endfunction

  // flows in 1/64 pixel
  function automatic void random_sample_records(input int flow, input int mask_max, output sample_records_t records);
    /*verilator no_inline_task*/
    for (int n = 0; n < TILE_PIXELS; n++) begin
      int dx = random_range(-flow, flow);
      int dy = random_range(-flow, flow);
      int m = random_range(0, mask_max);
      if (random_range(0, 99) < 8) begin
        dx = border_position() - 64 * (n % 16 + 8);
        dy = border_position() - 64 * (n / 16 + 8);
      end
      if (random_range(0, 99) < 2) dx = random_range(0, 1) ? 32767 : -32768;
      if (random_range(0, 99) < 2) dy = random_range(0, 1) ? 32767 : -32768;
      records[n] = random_word();
      records[n][15:0] = dx[15:0];
      records[n][31:16] = dy[15:0];
      records[n][40:32] = m[8:0];
    end
  endfunction

  function automatic logic [31:0] splat_record(int dx, int dy, int z);
    return {z[7:0], dy[11:0], dx[11:0]};
  endfunction

  function automatic void random_splat_records(input int flow, input int z_max, output splat_records_t records);
    /*verilator no_inline_task*/
    for (int n = 0; n < 1024; n++) begin
      records[n / 32][n % 32] = splat_record(random_range(-flow, flow), random_range(-flow, flow), random_range(0, z_max));
      if (random_range(0, 99) < 2)
        records[n / 32][n % 32] = splat_record(random_range(0, 1) ? 2047 : -2048, random_range(0, 1) ? 2047 : -2048,
                                               random_range(0, 1) ? 255 : 0);
    end
  endfunction

  // record landing at tile pixel (tx, ty) plus the fractions
  function automatic logic [31:0] landing_record(int sx, int sy, int tx, int ty, int fx, int fy, int z);
    int dx = 64 * (tx - (sx - 8)) + fx;
    int dy = 64 * (ty - (sy - 8)) + fy;
    return splat_record(dx, dy, z);
  endfunction

  // a record that leaves the tile entirely
  function automatic logic [31:0] away_record(int sx, int sy);
    int dx = 64 * (40 - (sx - 8));
    return splat_record(dx, 0, 0);
  endfunction

  // depth and fractions that give one tap exactly the target weight
  function automatic bit find_tap(input int tap, input int unsigned target, input logic [DEPTH_BIAS_W-1:0] depth_bias,
                                  output int z, output int fx, output int fy);
    /*verilator no_inline_task*/
    for (int i = 0; i < 256 * 4096; i++) begin
      int zi = i / 4096;
      int fxi = (i / 64) % 64;
      int fyi = i % 64;
      if (fxi == 0 || fyi == 0) continue;
      if (splat_tap_weight(exp_weight(zi, depth_bias), tap_weight(tap, fxi, fyi)) == target) begin
        z = zi;
        fx = fxi;
        fy = fyi;
        return 1;
      end
    end
    return 0;
  endfunction

  // beat streams
  function automatic tb_tile sample_tile_beats(int dest, logic [5:0] tag, window_t window, sample_records_t records,
                                               bit scramble_user);
    /*verilator no_inline_task*/
    in_beats_t beats;
    tb_tile tile = new();
    logic [IN_USER_W-1:0] user = input_user(tag, 1'($urandom), 1'b0);
    pack_sample(window, records, beats);
    tile.dest = dest;
    for (int b = 0; b < SAMPLE_BEATS; b++) begin
      tile.beats.push_back(beats[b]);
      tile.users.push_back((b == 0 || !scramble_user) ? user : 8'($urandom));
      tile.lasts.push_back(b == SAMPLE_BEATS - 1);
    end
    return tile;
  endfunction

  function automatic tb_tile splat_tile_beats(int dest, logic [5:0] tag, bit frame, window_t window,
                                              splat_records_t records, bit scramble_user);
    /*verilator no_inline_task*/
    in_beats_t beats;
    tb_tile tile = new();
    logic [IN_USER_W-1:0] user = input_user(tag, frame, 1'b1);
    pack_splat(window, records, beats);
    tile.dest = dest;
    for (int b = 0; b < SPLAT_BEATS; b++) begin
      tile.beats.push_back(beats[b]);
      tile.users.push_back((b == 0 || !scramble_user) ? user : 8'($urandom));
      tile.lasts.push_back(b == SPLAT_BEATS - 1);
    end
    return tile;
  endfunction

  // Malformed tiles. A length below the count ends early, and one above it brings TLAST late.
  function automatic tb_tile malformed_tile(int dest, logic [5:0] tag, bit mode, int length);
    /*verilator no_inline_task*/
    tb_tile tile = new();
    logic [IN_USER_W-1:0] user = input_user(tag, 1'($urandom), mode);
    tile.dest = dest;
    for (int b = 0; b < length; b++) begin
      tile.beats.push_back({16{$urandom}});
      tile.users.push_back(b == 0 ? user : 8'($urandom));
      tile.lasts.push_back(b == length - 1);
    end
    return tile;
  endfunction

  function automatic tb_tile random_sample(int dest, logic [5:0] tag, int flow, bit scramble_user);
    /*verilator no_inline_task*/
    window_t window;
    sample_records_t records;
    random_window(window);
    random_sample_records(flow, 511, records);
    return sample_tile_beats(dest, tag, window, records, scramble_user);
  endfunction

  function automatic tb_tile random_splat(int dest, logic [5:0] tag, int flow, int z_max, bit scramble_user);
    /*verilator no_inline_task*/
    window_t window;
    splat_records_t records;
    random_window(window);
    random_splat_records(flow, z_max, records);
    return splat_tile_beats(dest, tag, 1'($urandom), window, records, scramble_user);
  endfunction

  // configuration in force over time
  class config_epoch;
    config_t cfg;
    real start_ns;
    real ack_ns;
    bit acked;
  endclass

  // A slice adopts the holding register at the first beat of a tile, which can reach the slice
  // some time after the fabric handshake, so epochs are matched with a margin after it. An epoch
  // is possible for a tile when it may have reached the core before the tile was adopted and the
  // following epoch was not yet acknowledged when the tile was handed over.
  class config_history;
    config_epoch epochs [$];
    real margin_ns;

    function new(real margin);
      config_epoch epoch;
      epoch = new();
      epoch.cfg = CONFIG_DEFAULT;
      epoch.start_ns = 0.0;
      epoch.ack_ns = 0.0;
      epoch.acked = 1;
      epochs.push_back(epoch);
      margin_ns = margin;
    endfunction

    function void begin_epoch(config_t cfg, real now);
      config_epoch epoch;
      epoch = new();
      epoch.cfg = cfg;
      epoch.start_ns = now;
      epoch.acked = 0;
      epochs.push_back(epoch);
    endfunction

    // the core holds the newest configuration, so every earlier one is over as well
    function void acknowledge(real now);
      foreach (epochs[k])
        if (!epochs[k].acked) begin
          epochs[k].acked = 1;
          epochs[k].ack_ns = now;
        end
    endfunction

    function config_t current();
      return epochs[epochs.size() - 1].cfg;
    endfunction

    function bit settled();
      return epochs[epochs.size() - 1].acked;
    endfunction

    function void possible(real first_ns, output config_t list [$]);
      list.delete();
      for (int k = 0; k < epochs.size(); k++) begin
        bit later_open;
        bit duplicate = 0;
        if (epochs[k].start_ns > first_ns + margin_ns) continue;
        later_open = (k == epochs.size() - 1) || !epochs[k + 1].acked || epochs[k + 1].ack_ns > first_ns;
        if (!later_open) continue;
        foreach (list[i]) if (list[i] == epochs[k].cfg) duplicate = 1;
        if (!duplicate) list.push_back(epochs[k].cfg);
      end
    endfunction
  endclass

  // an output tile that the scoreboard waits for
  localparam int MAX_ALTERNATIVES = 8;

  class tb_expect;
    gse_input_tile tile;
    real first_ns;
    bit float_check;
    int white [$];
    bit reported;
    int alternatives;
    config_t configs [MAX_ALTERNATIVES];
    out_beats_t beats [MAX_ALTERNATIVES];
    logic [OUT_USER_W-1:0] user;
    bit viable [MAX_ALTERNATIVES];
    int beat;
    out_beats_t received;
  endclass

  // Each queue sits in an object and is popped through a plain handle. Verilator pops from an empty
  // temporary copy when the queue is an array element whose index it cannot prove in range.
  class tb_tile_queue;
    tb_tile items [$];
  endclass

  class tb_expect_queue;
    tb_expect items [$];
  endclass

endpackage
