// Mezzanine encoder testbench package

`timescale 1ns/1ps

package mezz_enc_tb_pkg;

  // Bumped by the testbench whenever core_rst_n is released. The memory models
  // forget their hazard history on a change, because a core reset abandons the
  // slices whose words they hold. Zero means no reset has acted yet.
  int unsigned hazard_epoch = 0;

  localparam int SLICE_SAMPLES = 8192;
  localparam int MAX_BUDGET = 2048;

  typedef struct packed {
    logic [11:0]      budget;
    logic [5:0][7:0]  scale;
    logic [63:0][7:0] chroma_w;
    logic [63:0][7:0] luma_w;
  } reg_set_t;

  function automatic int clamp_budget(int budget);
    if (budget < 8) return 8;
    if (budget > MAX_BUDGET) return MAX_BUDGET;
    return budget;
  endfunction

  function automatic reg_set_t default_set();
    reg_set_t set;
    set.budget = 12'd512;
    set.scale = {8'd48, 8'd32, 8'd24, 8'd16, 8'd12, 8'd8};
    for (int i = 0; i < 64; i++) begin
      set.luma_w[i] = 8'd16;
      set.chroma_w[i] = 8'd16;
    end
    return set;
  endfunction

  function automatic int ue_length(int value);
    int n = 0;
    while ((value + 1) >> (n + 1) != 0) n++;
    return 2 * n + 1;
  endfunction

  function automatic int se_to_ue(int d);
    return (d > 0) ? 2 * d - 1 : -2 * d;
  endfunction

  function automatic int recip(int x);
    int v = (x == 0) ? 1 : x;
    return (32768 + v / 2) / v;
  endfunction

  // Level magnitude and residual of the shared quantizer
  function automatic void quantize(int coef, int weight, int scale, output int level, output longint residual);
    longint p;
    longint m;
    longint t;
    p = longint'(recip(weight)) * longint'(recip(scale));
    m = p >> 14;
    if (m > 4096) m = 4096;
    t = longint'(coef < 0 ? -coef : coef) * m;
    level = int'((t + 2048) >> 12);
    residual = t - (longint'(level) << 12);
  endfunction

  class slice_model;
    bit [9:0]  samples [SLICE_SAMPLES];
    int        coef [128][64];
    int        dc_bits [16];
    int        length [16][6];
    longint    distortion [16][6];
    bit [63:0] words [MAX_BUDGET];
    int        budget;
    int        lambda_code;
    int        total_bits;
    int        payload_bits;
    bit        truncated;
    int        choice [16];

    local int  bit_position;
    local int  capacity;

    static const int basis [8][8] = '{
      '{1448,  1448,  1448,  1448,  1448,  1448,  1448,  1448},
      '{2009,  1703,  1138,   400,  -400, -1138, -1703, -2009},
      '{1892,   784,  -784, -1892, -1892,  -784,   784,  1892},
      '{1703,  -400, -2009, -1138,  1138,  2009,   400, -1703},
      '{1448, -1448, -1448,  1448,  1448, -1448, -1448,  1448},
      '{1138, -2009,   400,  1703, -1703,  -400,  2009, -1138},
      '{ 784, -1892,  1892,  -784,  -784,  1892, -1892,   784},
      '{ 400, -1138,  1703, -2009,  2009, -1703,  1138,  -400}};

    static const int zigzag [64] = '{
       0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
      12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
      35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
      58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};

    function void transform();
      int s [8][8];
      int r [8][8];
      int f [8][8];
      for (int b = 0; b < 128; b++) begin
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            s[y][x] = int'(samples[b * 64 + y * 8 + x]) - 512;
        for (int y = 0; y < 8; y++)
          for (int u = 0; u < 8; u++) begin
            int sum = 0;
            for (int x = 0; x < 8; x++) sum += basis[u][x] * s[y][x];
            r[y][u] = (sum + 512) >>> 10;
          end
        for (int v = 0; v < 8; v++)
          for (int u = 0; u < 8; u++) begin
            int sum = 0;
            for (int y = 0; y < 8; y++) sum += basis[v][y] * r[y][u];
            f[v][u] = (sum + 8192) >>> 14;
          end
        for (int i = 0; i < 64; i++)
          coef[b][i] = f[zigzag[i] / 8][zigzag[i] % 8];
      end
    endfunction

    static function int component(int block);
      case (block % 8)
        2, 6:    return 1;
        3, 7:    return 2;
        default: return 0;
      endcase
    endfunction

    static function bit is_chroma(int block);
      return component(block) != 0;
    endfunction

    // Fill the cost table: lengths and distortions of every macroblock
    function void measure(reg_set_t set, int num_cand);
      int predictor [3];
      predictor = '{0, 0, 0};
      for (int m = 0; m < 16; m++) begin
        dc_bits[m] = 0;
        for (int j = 0; j < 8; j++) begin
          int b = m * 8 + j;
          int dcq = (coef[b][0] + 4) >>> 3;
          dc_bits[m] += ue_length(se_to_ue(dcq - predictor[component(b)]));
          predictor[component(b)] = dcq;
        end
        for (int k = 0; k < num_cand; k++) begin
          int scale = set.scale[k];
          longint energy = 0;
          int bits = dc_bits[m];
          for (int j = 0; j < 8; j++) begin
            int b = m * 8 + j;
            int run = 0;
            for (int i = 1; i < 64; i++) begin
              int level;
              longint residual;
              int weight = is_chroma(b) ? set.chroma_w[i] : set.luma_w[i];
              quantize(coef[b][i], weight, scale, level, residual);
              energy += residual * residual;
              if (level == 0) run++;
              else begin
                bits += ue_length(run + 1) + ue_length(level - 1) + 1;
                run = 0;
              end
            end
            bits += 1;
          end
          begin
            longint s = (scale == 0) ? 1 : scale;
            longint d = (energy * s * s) >> 20;
            distortion[m][k] = (d > 64'd67108863) ? 64'd67108863 : d;
          end
          length[m][k] = bits;
        end
      end
    endfunction

    function int evaluate(int code, int num_cand, ref int picked [16]);
      int e = code >> 8;
      int mt = code & 255;
      int total = 0;
      for (int m = 0; m < 16; m++) begin
        longint best_cost = 0;
        int best = 0;
        for (int k = 0; k < num_cand; k++) begin
          longint cost = (distortion[m][k] << 8) + ((longint'(256 + mt) * length[m][k]) << e);
          if (k == 0 || cost < best_cost || (cost == best_cost && length[m][k] < length[m][best])) begin
            best_cost = cost;
            best = k;
          end
        end
        picked[m] = best;
        total += length[m][best];
      end
      return total;
    endfunction

    function void search(int num_cand);
      int x = 0;
      int trial;
      int total;
      int picked [16];
      bit fitted = 0;
      for (int j = 11; j >= 0; j--) begin
        trial = x | (1 << j);
        total = evaluate(trial, num_cand, picked);
        if (total <= capacity) begin
          fitted = 1;
          lambda_code = trial;
          total_bits = total;
          choice = picked;
        end
        else x = trial;
      end
      if (!fitted) begin
        lambda_code = trial;
        total_bits = total;
        choice = picked;
      end
    endfunction

    function void put(int value, int count);
      for (int i = count - 1; i >= 0; i--) begin
        if (bit_position < capacity)
          words[2 + bit_position / 64][63 - bit_position % 64] = (value >> i) & 1;
        bit_position++;
      end
    endfunction

    function void put_ue(int value);
      int n = (ue_length(value) - 1) / 2;
      put(0, n);
      put(value + 1, n + 1);
    endfunction

    function void pack(reg_set_t set);
      int predictor [3];
      predictor = '{0, 0, 0};
      bit_position = 0;
      for (int m = 0; m < 16; m++)
        for (int j = 0; j < 8; j++) begin
          int b = m * 8 + j;
          int dcq = (coef[b][0] + 4) >>> 3;
          int run = 0;
          put_ue(se_to_ue(dcq - predictor[component(b)]));
          predictor[component(b)] = dcq;
          for (int i = 1; i < 64; i++) begin
            int level;
            longint residual;
            int weight = is_chroma(b) ? set.chroma_w[i] : set.luma_w[i];
            quantize(coef[b][i], weight, set.scale[choice[m]], level, residual);
            if (level == 0) run++;
            else begin
              put_ue(run + 1);
              put_ue(level - 1);
              put(coef[b][i] < 0, 1);
              run = 0;
            end
          end
          put_ue(0);
        end
    endfunction

    // Code the loaded samples into words[0 .. budget-1]
    function void code(reg_set_t set, int num_cand, int slice_number, bit first_slice);
      budget = clamp_budget(set.budget);
      capacity = 64 * (budget - 2);
      transform();
      measure(set, num_cand);
      search(num_cand);
      for (int w = 0; w < budget; w++) words[w] = '0;
      pack(set);
      truncated = total_bits > capacity;
      payload_bits = truncated ? capacity : total_bits;
      words[0] = {8'hE5, first_slice, truncated, 6'd0, 16'(slice_number), 12'(lambda_code), 20'(payload_bits)};
      words[1] = {4'd0, 12'(budget), 48'd0};
      for (int m = 0; m < 16; m++) words[1][3 * m +: 3] = 3'(choice[m]);
    endfunction
  endclass

endpackage
