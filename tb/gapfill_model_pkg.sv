package gapfill_model_pkg;

  // Every function is kept out of line. Inlined into the benches' loops, the model grew the
  // simulator's generated C++ past a gigabyte.

  typedef struct { int i; int q; } cplx_t;

  localparam real PI = 3.14159265358979323846;

  // ROUNDING AND LIMITS

  function automatic int r14(int v);
    /*verilator no_inline_task*/
    int rounded;
    rounded = (v + 2) >>> 2;
`ifdef R14_WRAP
    // Keeps the low 14 bits instead of limiting, so the sweep can be seen to fail.
    return ((rounded + 8192) & 16383) - 8192;
`else
    return (rounded > 8191) ? 8191 : rounded;
`endif
  endfunction

  function automatic longint rnd13(longint p);
    /*verilator no_inline_task*/
    return (p + 64'sd4096) >>> 13;
  endfunction

  function automatic longint rnd14(longint p);
    /*verilator no_inline_task*/
    return (p + 64'sd8192) >>> 14;
  endfunction

  function automatic int sat16(longint v);
    /*verilator no_inline_task*/
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  function automatic int sat24(longint v);
    /*verilator no_inline_task*/
    if (v > 64'sd8388607) return 8388607;
    if (v < -64'sd8388608) return -8388608;
    return int'(v);
  endfunction

  function automatic longint trunc0_shift(longint v, int n);
    /*verilator no_inline_task*/
    longint magnitude;
    magnitude = (v < 0) ? -v : v;
    magnitude = magnitude >>> n;
    return (v < 0) ? -magnitude : magnitude;
  endfunction

  // Round half away from zero.
  function automatic int round_real(real x);
    /*verilator no_inline_task*/
    if (x < 0.0) return -int'($floor(-x + 0.5));
    return int'($floor(x + 0.5));
  endfunction

  // REFLECTION COEFFICIENT

  function automatic cplx_t reflection(longint corr_i, longint corr_q, longint energy);
    /*verilator no_inline_task*/
    cplx_t k;
    longint d;
    longint d15;
    longint recip;
    longint c14;
    longint kc;
    int shift;
    k = '{0, 0};
    if (energy <= 0) return k;

    shift = 0;
    d = energy;
    while (d < (64'sd1 <<< 33)) begin
      d = d <<< 1;
      shift++;
    end
    d15 = (d + (64'sd1 <<< 19) - 1) >>> 19;
    recip = (64'sd1 <<< 28) / d15;

    for (int part = 0; part < 2; part++) begin
      c14 = trunc0_shift(((part == 0) ? corr_i : corr_q) <<< shift, 20);
      kc = trunc0_shift(-(c14 * recip), 13);
      if (kc > 8191) kc = 8191;
      if (kc < -8191) kc = -8191;
      if (part == 0) k.i = int'(kc);
      else k.q = int'(kc);
    end
    return k;
  endfunction

  // BURG ESTIMATION

  function automatic void burg_fit(input cplx_t x[32], output cplx_t k[8]);
    /*verilator no_inline_task*/
    cplx_t f[32];
    cplx_t b[32];
    cplx_t f_next[32];
    cplx_t b_next[32];
    longint corr_i;
    longint corr_q;
    longint energy;
    longint fi, fq, bi, bq;
    cplx_t km;

    for (int n = 0; n < 32; n++) begin
      f[n] = x[n];
      b[n] = x[n];
    end

    for (int m = 1; m <= 8; m++) begin
      corr_i = 0;
      corr_q = 0;
      energy = 0;
      for (int n = m; n < 32; n++) begin
        fi = r14(f[n].i);
        fq = r14(f[n].q);
        bi = r14(b[n-1].i);
        bq = r14(b[n-1].q);
        corr_i += fi * bi + fq * bq;
        corr_q += fq * bi - fi * bq;
        energy += fi * fi + fq * fq + bi * bi + bq * bq;
      end
      km = reflection(corr_i, corr_q, energy);
      k[m-1] = km;

      if (m < 8) begin
        f_next = f;
        b_next = b;
        for (int n = m; n < 32; n++) begin
          f_next[n].i = sat16(f[n].i + rnd13(longint'(km.i) * b[n-1].i - longint'(km.q) * b[n-1].q));
          f_next[n].q = sat16(f[n].q + rnd13(longint'(km.i) * b[n-1].q + longint'(km.q) * b[n-1].i));
          b_next[n].i = sat16(b[n-1].i + rnd13(longint'(km.i) * f[n].i + longint'(km.q) * f[n].q));
          b_next[n].q = sat16(b[n-1].q + rnd13(longint'(km.i) * f[n].q - longint'(km.q) * f[n].i));
        end
        f = f_next;
        b = b_next;
      end
    end
  endfunction

  // STEP-UP TO DIRECT FORM

  function automatic int normalize_shift(cplx_t a[8], int count);
    /*verilator no_inline_task*/
    int shift;
    shift = 0;
    for (int i = 0; i < count; i++) begin
      if (a[i].i < -8192 || a[i].i > 8191 || a[i].q < -8192 || a[i].q > 8191) begin
        if (shift < 1) shift = 1;
      end
      if (a[i].i < -16384 || a[i].i > 16383 || a[i].q < -16384 || a[i].q > 16383) begin
        shift = 2;
      end
    end
    return shift;
  endfunction

  // One order m of the step-up: normalize a[1..m-1], update them with k[m] and append a[m].
  function automatic void step_up_order(inout cplx_t a[8], inout int e, input cplx_t km, input int m);
    /*verilator no_inline_task*/
    cplx_t previous[8];
    int shift;

    shift = normalize_shift(a, m - 1);
    for (int i = 0; i < m - 1; i++) begin
      a[i].i = a[i].i >>> shift;
      a[i].q = a[i].q >>> shift;
    end
    e += shift;

    previous = a;
    for (int i = 1; i < m; i++) begin
      a[i-1].i = previous[i-1].i + int'(rnd13(longint'(km.i) * previous[m-i-1].i
                                             + longint'(km.q) * previous[m-i-1].q));
      a[i-1].q = previous[i-1].q + int'(rnd13(longint'(km.q) * previous[m-i-1].i
                                             - longint'(km.i) * previous[m-i-1].q));
    end
    if (e == 0) begin
      a[m-1] = km;
    end else begin
      a[m-1].i = (km.i + (1 <<< (e - 1))) >>> e;
      a[m-1].q = (km.q + (1 <<< (e - 1))) >>> e;
    end
  endfunction

  function automatic void step_up(input cplx_t k[8], output cplx_t a[8], output int e);
    /*verilator no_inline_task*/
    for (int i = 0; i < 8; i++) a[i] = '{0, 0};
    a[0] = k[0];
    e = 0;
    for (int m = 2; m <= 8; m++) step_up_order(a, e, k[m-1], m);
  endfunction

  // EXTRAPOLATION

  function automatic void extrapolate(input cplx_t x[32], input cplx_t a[8], input int e,
                                      input int fill, output cplx_t y[32]);
    /*verilator no_inline_task*/
    cplx_t z[64];
    longint acc_i;
    longint acc_q;
    longint zi;
    longint zq;
    int shift;

    for (int n = 0; n < 32; n++) begin
      z[n] = x[n];
      z[n+32] = '{0, 0};
      y[n] = '{0, 0};
    end
    shift = 11 - e;

    for (int t = 0; t < fill && t < 32; t++) begin
      acc_i = 0;
      acc_q = 0;
      for (int i = 1; i <= 8; i++) begin
        zi = r14(z[32+t-i].i);
        zq = r14(z[32+t-i].q);
        acc_i += a[i-1].i * zi - a[i-1].q * zq;
        acc_q += a[i-1].i * zq + a[i-1].q * zi;
      end
      acc_i = -acc_i;
      acc_q = -acc_q;
      if (shift > 0) begin
        z[32+t].i = sat16((acc_i + (64'sd1 <<< (shift - 1))) >>> shift);
        z[32+t].q = sat16((acc_q + (64'sd1 <<< (shift - 1))) >>> shift);
      end else begin
        z[32+t].i = sat16(acc_i <<< (-shift));
        z[32+t].q = sat16(acc_q <<< (-shift));
      end
      y[t] = z[32+t];
    end
  endfunction

  // FILL COUNT

  function automatic int fill_count(int gap_length, int fill_limit);
    /*verilator no_inline_task*/
    int count;
    count = gap_length & 8'hff;
    if ((fill_limit & 6'h3f) < count) count = fill_limit & 6'h3f;
    if (count > 32) count = 32;
    return count;
  endfunction

  // HISTORY RING

  // Fits the 32 newest samples, writes the predictions from the pointer on and advances it.
  function automatic void refill_ring(inout cplx_t ring[64], inout int ptr, input int fill);
    /*verilator no_inline_task*/
    cplx_t x[32];
    cplx_t k[8];
    cplx_t a[8];
    cplx_t y[32];
    int e;
    if (fill <= 0) return;
    for (int n = 0; n < 32; n++) x[n] = ring[(ptr + 32 + n) % 64];
    burg_fit(x, k);
    step_up(k, a, e);
    extrapolate(x, a, e, fill, y);
    for (int t = 0; t < fill; t++) ring[(ptr + t) % 64] = y[t];
    ptr = (ptr + fill) % 64;
  endfunction

  function automatic void window_samples(input cplx_t ring[64], input int ptr, output cplx_t s[64]);
    /*verilator no_inline_task*/
    for (int n = 0; n < 64; n++) s[n] = ring[(ptr + n) % 64];
  endfunction

  // WINDOW

  function automatic int window_value(int n, bit window_en);
    /*verilator no_inline_task*/
    real c;
    if (!window_en) return 65535;
    c = $cos(2.0 * PI * n / 64.0);
    // The cosine is exactly zero at n = 16 and 48, where the window lands on a half and rounds up.
    if (c < 1.0e-9 && c > -1.0e-9) c = 0.0;
    return round_real(65535.0 * 0.5 * (1.0 - c));
  endfunction

  // FFT

  function automatic cplx_t twiddle(int m);
    /*verilator no_inline_task*/
    cplx_t w;
    w.i = round_real(16384.0 * $cos(2.0 * PI * m / 64.0));
    w.q = round_real(-16384.0 * $sin(2.0 * PI * m / 64.0));
    return w;
  endfunction

  function automatic int digit_reverse(int k);
    /*verilator no_inline_task*/
    return ((k & 3) << 4) | (k & 12) | ((k >> 4) & 3);
  endfunction

  // Three radix-4 stages in place, output in digit-reversed order.
  function automatic void fft64(inout cplx_t v[64]);
    /*verilator no_inline_task*/
    int span;
    longint ai, aq, bi, bq, ci, cq, di, dq;
    longint yi[4];
    longint yq[4];
    cplx_t w;

    for (int stage = 0; stage < 3; stage++) begin
      span = 16 >> (2 * stage);
      for (int group = 0; group < 64; group += 4 * span) begin
        for (int n = 0; n < span; n++) begin
          ai = v[group+n].i;
          aq = v[group+n].q;
          bi = v[group+n+span].i;
          bq = v[group+n+span].q;
          ci = v[group+n+2*span].i;
          cq = v[group+n+2*span].q;
          di = v[group+n+3*span].i;
          dq = v[group+n+3*span].q;

          yi[0] = ai + bi + ci + di;
          yq[0] = aq + bq + cq + dq;
          yi[1] = ai + bq - ci - dq;
          yq[1] = aq - bi - cq + di;
          yi[2] = ai - bi + ci - di;
          yq[2] = aq - bq + cq - dq;
          yi[3] = ai - bq - ci + dq;
          yq[3] = aq + bi - cq - di;

          v[group+n].i = sat24(yi[0]);
          v[group+n].q = sat24(yq[0]);
          for (int p = 1; p < 4; p++) begin
            w = twiddle(p * n * 16 / span);
            v[group+n+p*span].i = sat24(rnd14(yi[p] * w.i - yq[p] * w.q));
            v[group+n+p*span].q = sat24(rnd14(yi[p] * w.q + yq[p] * w.i));
          end
        end
      end
    end
  endfunction

  // LOG POWER

  function automatic int log_value(cplx_t x);
    /*verilator no_inline_task*/
    longint power;
    int msb;
    longint frac;
    power = longint'(x.i) * x.i + longint'(x.q) * x.q;
    if (power == 0) return 0;
    msb = 0;
    while ((power >> (msb + 1)) != 0) msb++;
    if (msb >= 10) frac = (power >> (msb - 10)) & 1023;
    else frac = (power << (10 - msb)) & 1023;
    return 1024 * msb + int'(frac);
  endfunction

  function automatic int log_bin(cplx_t x, int log_offset);
    /*verilator no_inline_task*/
    int value;
    value = log_value(x) - (log_offset & 16'hffff);
    return (value < 0) ? 0 : value;
  endfunction

  // SPECTRUM

  function automatic void transform(input cplx_t s[64], input bit window_en, output cplx_t spectrum_bins[64]);
    /*verilator no_inline_task*/
    cplx_t v[64];
    int w;
    for (int n = 0; n < 64; n++) begin
      w = window_value(n, window_en);
      v[n].i = int'((longint'(s[n].i) * w + 16384) >>> 15);
      v[n].q = int'((longint'(s[n].q) * w + 16384) >>> 15);
    end
    fft64(v);
    for (int k = 0; k < 64; k++) spectrum_bins[k] = v[digit_reverse(k)];
  endfunction

  function automatic void spectrum(input cplx_t s[64], input bit window_en, input int log_offset,
                                   output int bin_values[64]);
    /*verilator no_inline_task*/
    cplx_t x[64];
    transform(s, window_en, x);
    for (int k = 0; k < 64; k++) bin_values[k] = log_bin(x[k], log_offset);
  endfunction

endpackage
