// Bit-accurate reference of the sampler's arithmetic, shared by the testbenches
package txs_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Descriptor bits 116:0, first member highest
  typedef struct packed {
    logic        qsel;
    logic        wrap_v;
    logic        wrap_u;
    logic [12:0] chroma_pitch;
    logic [25:0] chroma_base;
    logic [11:0] height16_m1;
    logic [11:0] width16_m1;
    logic [13:0] luma_pitch;
    logic [36:0] luma_base;
  } desc_t;

  typedef struct packed {
    logic [9:0]       window;
    logic [2:0][7:0]  offset;
    logic [8:0][11:0] coef;
    desc_t [7:0]      desc;
  } cfg_t;

  typedef struct packed {
    logic [15:0] x0;
    logic [15:0] x1;
    logic [15:0] y0;
    logic [15:0] y1;
    logic [15:0] cx0;
    logic [15:0] cx1;
    logic [15:0] cy0;
    logic [15:0] cy1;
    logic [7:0]  wx;
    logic [7:0]  wy;
    logic [7:0]  cwx;
    logic [7:0]  cwy;
  } foot_t;

  // What one bank looks up for one sample
  typedef struct packed {
    logic            conflict;
    logic            luma_valid;
    logic [36:0]     luma_tile;
    logic [3:0]      luma_pos_en;
    logic [3:0][3:0] luma_pos_idx;
    logic            chroma_valid;
    logic [25:0]     chroma_tile;
    logic [3:0]      chroma_pos_en;
    logic [3:0][3:0] chroma_pos_idx;
  } lookup_t;

  typedef lookup_t [3:0] lookups_t;

  // Memory content: a hash of the address, with the share of full blocks
  typedef struct packed {
    logic [31:0] salt;
    logic [7:0]  full_pct;
    logic [7:0]  extreme_pct;
  } mem_t;

  // Coefficient k at frequency {row, column}
  localparam logic [15:0][3:0] ZIGZAG = {
    4'd15, 4'd14, 4'd11, 4'd7, 4'd10, 4'd13, 4'd12, 4'd9,
    4'd6,  4'd3,  4'd2,  4'd5, 4'd8,  4'd4,  4'd1,  4'd0
  };

  // Registers

  function automatic cfg_t cfg_from_image(logic [2047:0] image);
    cfg_t cfg;
    for (int d = 0; d < 8; d++) cfg.desc[d] = desc_t'(image[128*d +: 117]);
    for (int i = 0; i < 9; i++) cfg.coef[i] = image[8*(128 + 2*i) +: 12];
    for (int c = 0; c < 3; c++) cfg.offset[c] = image[8*(146 + c) +: 8];
    cfg.window = image[8*152 +: 10];
    return cfg;
  endfunction

  function automatic int luma_width(desc_t d);
    return 16 * (int'(d.width16_m1) + 1);
  endfunction

  function automatic int luma_height(desc_t d);
    return 16 * (int'(d.height16_m1) + 1);
  endfunction

  // Block decode

  function automatic int qstep(logic qsel, logic [3:0] qp);
    int step;
    case (qp)
      4'd0:  step = 1;
      4'd1:  step = 2;
      4'd2:  step = 3;
      4'd3:  step = 4;
      4'd4:  step = 5;
      4'd5:  step = 6;
      4'd6:  step = 7;
      4'd7:  step = 8;
      4'd8:  step = 10;
      4'd9:  step = 12;
      4'd10: step = 14;
      4'd11: step = 16;
      4'd12: step = 20;
      4'd13: step = 24;
      4'd14: step = 28;
      default: step = 32;
    endcase
    // the second table doubles every entry of the first
    return qsel ? 2 * step : step;
  endfunction

  function automatic int coef_value(logic [63:0] blk, int k);
    int high;
    int width;
    int raw;
    if (k <= 3) begin
      width = 5;
      high = 50 - 5 * (k - 1);
    end else if (k <= 9) begin
      width = 4;
      high = 35 - 4 * (k - 4);
    end else begin
      width = 3;
      high = 11 - 3 * (k - 10);
    end
    raw = int'((blk >> (high - width + 1)) & ((64'd1 << width) - 64'd1));
    if (raw >= (1 << (width - 1))) raw -= (1 << width);
    return raw;
  endfunction

  function automatic void transform4(input int a, input int b, input int c, input int d,
                                     output int o0, output int o1, output int o2, output int o3);
    int e;
    int f;
    int g;
    int h;
    e = a + c;
    f = a - c;
    g = (b >>> 1) - d;
    h = b + (d >>> 1);
    o0 = e + h;
    o1 = f + g;
    o2 = f - g;
    o3 = e - h;
  endfunction

  function automatic logic [127:0] decode_block(logic [63:0] blk, logic qsel);
    int w [4][4];
    int h [4][4];
    int y [4][4];
    int step;
    int s;
    logic [3:0] pos;
    logic [127:0] out;

    if (!blk[63]) return {16{blk[7:0]}};

    step = qstep(qsel, blk[62:59]);
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++) w[r][c] = 0;
    w[0][0] = int'(blk[58:51]) * 64;
    for (int k = 1; k <= 13; k++) begin
      pos = ZIGZAG[k];
      w[pos[3:2]][pos[1:0]] = coef_value(blk, k) * step;
    end

    for (int r = 0; r < 4; r++)
      transform4(w[r][0], w[r][1], w[r][2], w[r][3], h[r][0], h[r][1], h[r][2], h[r][3]);
    for (int x = 0; x < 4; x++)
      transform4(h[0][x], h[1][x], h[2][x], h[3][x], y[0][x], y[1][x], y[2][x], y[3][x]);

    for (int i = 0; i < 16; i++) begin
      s = (y[i / 4][i % 4] + 32) >>> 6;
      if (s < 0) s = 0;
      if (s > 255) s = 255;
      out[8*i +: 8] = s[7:0];
    end
    return out;
  endfunction

  // Footprint

  function automatic int fix_coordinate(int x, int n, logic wrap);
    if (wrap) begin
      if (x < 0) return n - 1;
      if (x >= n) begin
        x -= n;
        if (x >= n) x = n - 1;
      end
      return x;
    end
    if (x < 0) return 0;
    if (x >= n) return n - 1;
    return x;
  endfunction

  function automatic void axis(input logic [23:0] coord, input int n, input logic wrap,
                               output logic [15:0] c0, output logic [15:0] c1, output logic [7:0] w);
    int s;
    int a;
    s = int'(coord) - 128;
    a = s >>> 8;
    c0 = 16'(fix_coordinate(a, n, wrap));
    c1 = 16'(fix_coordinate(a + 1, n, wrap));
    w = s[7:0];
  endfunction

  function automatic foot_t footprint(desc_t d, logic [23:0] u, logic [23:0] v);
    foot_t f;
    logic [15:0] a;
    logic [15:0] b;
    logic [7:0] w;
    int width;
    int height;
    width = luma_width(d);
    height = luma_height(d);

    axis(u, width, d.wrap_u, a, b, w);
    f.x0 = a;
    f.x1 = b;
    f.wx = w;
    axis(v, height, d.wrap_v, a, b, w);
    f.y0 = a;
    f.y1 = b;
    f.wy = w;

    // chroma from the halved coordinates in a plane of half the size
    axis(u >> 1, width / 2, d.wrap_u, a, b, w);
    f.cx0 = a;
    f.cx1 = b;
    f.cwx = w;
    axis(v >> 1, height / 2, d.wrap_v, a, b, w);
    f.cy0 = a;
    f.cy1 = b;
    f.cwy = w;
    return f;
  endfunction

  function automatic logic [15:0] pos_x(foot_t f, int p, logic chroma);
    if (chroma) return p[0] ? f.cx1 : f.cx0;
    return p[0] ? f.x1 : f.x0;
  endfunction

  function automatic logic [15:0] pos_y(foot_t f, int p, logic chroma);
    if (chroma) return p[1] ? f.cy1 : f.cy0;
    return p[1] ? f.y1 : f.y0;
  endfunction

  function automatic logic [1:0] bank_of(logic [15:0] x, logic [15:0] y);
    return {y[2], x[2]};
  endfunction

  function automatic logic [3:0] texel_index(logic [15:0] x, logic [15:0] y);
    return {y[1:0], x[1:0]};
  endfunction

  function automatic logic [36:0] luma_tile(desc_t d, logic [15:0] x, logic [15:0] y);
    logic [63:0] t;
    t = 64'(d.luma_base) + 64'(y >> 3) * 64'(d.luma_pitch) + 64'(x >> 3);
    return t[36:0];
  endfunction

  function automatic logic [25:0] chroma_tile(desc_t d, logic [15:0] x, logic [15:0] y);
    logic [63:0] t;
    t = 64'(d.chroma_base) + 64'(y >> 3) * 64'(d.chroma_pitch) + 64'(x >> 3);
    return t[25:0];
  endfunction

  function automatic logic [38:0] luma_address(logic [36:0] tile, logic [1:0] bank);
    return {tile, bank};
  endfunction

  function automatic logic [38:0] chroma_address(logic [9:0] window, logic [25:0] tile, logic [1:0] bank);
    return {window, tile, bank, 1'b0};
  endfunction

  // Bank steering: each position goes to the bank named by its block's low bits
  function automatic lookups_t bank_steering(desc_t d, foot_t f);
    lookups_t lk;
    logic [15:0] x;
    logic [15:0] y;
    logic [1:0] b;
    logic [36:0] lt;
    logic [25:0] ct;
    lk = '0;
    for (int p = 0; p < 4; p++) begin
      x = pos_x(f, p, 1'b0);
      y = pos_y(f, p, 1'b0);
      b = bank_of(x, y);
      lt = luma_tile(d, x, y);
      if (lk[b].luma_valid && lk[b].luma_tile != lt) lk[b].conflict = 1'b1;
      lk[b].luma_valid = 1'b1;
      lk[b].luma_tile = lt;
      lk[b].luma_pos_en[p] = 1'b1;
      lk[b].luma_pos_idx[p] = texel_index(x, y);

      x = pos_x(f, p, 1'b1);
      y = pos_y(f, p, 1'b1);
      b = bank_of(x, y);
      ct = chroma_tile(d, x, y);
      if (lk[b].chroma_valid && lk[b].chroma_tile != ct) lk[b].conflict = 1'b1;
      lk[b].chroma_valid = 1'b1;
      lk[b].chroma_tile = ct;
      lk[b].chroma_pos_en[p] = 1'b1;
      lk[b].chroma_pos_idx[p] = texel_index(x, y);
    end
    return lk;
  endfunction

  // Filter and colour conversion

  function automatic logic [7:0] bilinear(logic [31:0] t, logic [7:0] wx, logic [7:0] wy);
    int h0;
    int h1;
    int value;
    h0 = int'(t[7:0]) * (256 - int'(wx)) + int'(t[15:8]) * int'(wx);
    h1 = int'(t[23:16]) * (256 - int'(wx)) + int'(t[31:24]) * int'(wx);
    value = (h0 * (256 - int'(wy)) + h1 * int'(wy) + 32768) >>> 16;
    return value[7:0];
  endfunction

  function automatic logic [23:0] convert(cfg_t cfg, logic [7:0] y, logic [7:0] cb, logic [7:0] cr);
    int d [3];
    int s;
    logic [23:0] rgb;
    d[0] = int'(y) - int'(cfg.offset[0]);
    d[1] = int'(cb) - int'(cfg.offset[1]);
    d[2] = int'(cr) - int'(cfg.offset[2]);
    for (int r = 0; r < 3; r++) begin
      s = 128;
      for (int c = 0; c < 3; c++) s += int'($signed(cfg.coef[3*r + c])) * d[c];
      s = s >>> 8;
      if (s < 0) s = 0;
      if (s > 255) s = 255;
      rgb[8*(2 - r) +: 8] = s[7:0];
    end
    return rgb;
  endfunction

  // Texels of position p in [8p+7:8p]
  function automatic logic [23:0] filter_convert(cfg_t cfg, foot_t f, logic [31:0] luma,
                                                 logic [31:0] cb, logic [31:0] cr);
    return convert(cfg, bilinear(luma, f.wx, f.wy), bilinear(cb, f.cwx, f.cwy),
                   bilinear(cr, f.cwx, f.cwy));
  endfunction

  // Memory content

  function automatic logic [63:0] mix64(logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] mem_block(logic [38:0] addr, mem_t mem);
    logic [63:0] h;
    logic [63:0] r;
    logic [63:0] blk;
    h = mix64({25'd0, addr} + {mem.salt, 32'h9e3779b9});
    r = mix64(h + 64'h632be59bd9b4e019);

    // flat blocks carry random bits in the ignored field
    if (int'(h[7:0]) % 100 >= int'(mem.full_pct)) return {1'b0, r[62:0]};
    if (int'(h[15:8]) % 100 >= int'(mem.extreme_pct)) return {1'b1, r[62:0]};

    blk = {1'b1, h[18] ? 4'd15 : r[62:59], h[19] ? 8'hff : 8'h00, 51'd0};
    for (int k = 1; k <= 13; k++) begin
      int high;
      int width;
      logic high_side;
      if (k <= 3) begin
        width = 5;
        high = 50 - 5 * (k - 1);
      end else if (k <= 9) begin
        width = 4;
        high = 35 - 4 * (k - 4);
      end else begin
        width = 3;
        high = 11 - 3 * (k - 10);
      end
      case (h[17:16])
        2'd0: high_side = 1'b1;
        2'd1: high_side = 1'b0;
        2'd2: high_side = k[0];
        default: high_side = r[k];
      endcase
      for (int i = 0; i < width; i++)
        blk[high - width + 1 + i] = (i == width - 1) ? !high_side : high_side;
    end
    return blk;
  endfunction

  // Fill beat for a fill request: a luma block, or Cb low and Cr high
  function automatic logic [127:0] fill_beat(logic [39:0] request, mem_t mem, logic [63:0] filler);
    if (request[39]) return {mem_block(request[38:0] | 39'd1, mem), mem_block(request[38:0], mem)};
    return {filler, mem_block(request[38:0], mem)};
  endfunction

endpackage
