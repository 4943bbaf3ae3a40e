module model_tb;

  import gapfill_model_pkg::*;

  localparam real TWO_PI = 6.28318530717958647692;

  int passed;
  int failed;
  longint unsigned rng_state;

  // worst cases over every fit
  longint worst_k_power;
  int worst_k_part;
  int worst_e;
  int worst_a_part;
  real worst_coefficient;
  int fit_count;
  int bad_fits;
  string first_bad_fit;

  // RESULT LINES

  function automatic void report(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  // RANDOM NUMBERS

  function automatic longint unsigned next_random();
    longint unsigned z;
    rng_state += 64'h9e3779b97f4a7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = uniform();
    if (u1 < 1.0e-12) u1 = 1.0e-12;
    u2 = uniform();
    return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
  endfunction

  // SIGNALS

  // Gaussian-shaped band from 48 tones of Rayleigh weight, with a white floor 20 to 60 dB down, scaled to the given RMS.
  function automatic void band_signal(input real center, input real width, input real rms,
                                      output cplx_t x[64]);
    real re[64];
    real im[64];
    real frequency;
    real phase;
    real weight;
    real power;
    real floor;
    real scale;
    real step_re;
    real step_im;
    real phasor_re;
    real phasor_im;
    real next_re;
    for (int n = 0; n < 64; n++) begin
      re[n] = 0.0;
      im[n] = 0.0;
    end
    for (int tone = 0; tone < 48; tone++) begin
      frequency = center + width * gaussian();
      phase = TWO_PI * uniform();
      weight = $sqrt(-$ln(uniform() + 1.0e-12));
      step_re = $cos(TWO_PI * frequency);
      step_im = $sin(TWO_PI * frequency);
      phasor_re = weight * $cos(phase);
      phasor_im = weight * $sin(phase);
      for (int n = 0; n < 64; n++) begin
        re[n] += phasor_re;
        im[n] += phasor_im;
        next_re = phasor_re * step_re - phasor_im * step_im;
        phasor_im = phasor_re * step_im + phasor_im * step_re;
        phasor_re = next_re;
      end
    end
    power = 0.0;
    for (int n = 0; n < 64; n++) power += re[n] * re[n] + im[n] * im[n];
    floor = power / 64.0 * (10.0 ** (-2.0 - 4.0 * uniform()));
    for (int n = 0; n < 64; n++) begin
      re[n] += $sqrt(floor / 2.0) * gaussian();
      im[n] += $sqrt(floor / 2.0) * gaussian();
    end
    power = 0.0;
    for (int n = 0; n < 32; n++) power += re[n] * re[n] + im[n] * im[n];
    scale = (power > 0.0) ? rms / $sqrt(power / 32.0) : 0.0;
    for (int n = 0; n < 64; n++) begin
      x[n].i = sat16(longint'(round_real(re[n] * scale)));
      x[n].q = sat16(longint'(round_real(im[n] * scale)));
    end
  endfunction

  function automatic void tone_signal(input real frequency, input real amplitude, input real phase,
                                      output cplx_t x[64]);
    for (int n = 0; n < 64; n++) begin
      x[n].i = sat16(longint'(round_real(amplitude * $cos(TWO_PI * frequency * n + phase))));
      x[n].q = sat16(longint'(round_real(amplitude * $sin(TWO_PI * frequency * n + phase))));
    end
  endfunction

  function automatic void noise_signal(input real rms, output cplx_t x[64]);
    for (int n = 0; n < 64; n++) begin
      x[n].i = sat16(longint'(round_real(rms * 0.70710678 * gaussian())));
      x[n].q = sat16(longint'(round_real(rms * 0.70710678 * gaussian())));
    end
  endfunction

  // MEASURES

  function automatic real magnitude(cplx_t v);
    return $sqrt(real'(v.i) * v.i + real'(v.q) * v.q);
  endfunction

  function automatic real history_rms(cplx_t x[32]);
    real power;
    power = 0.0;
    for (int n = 0; n < 32; n++) power += real'(x[n].i) * x[n].i + real'(x[n].q) * x[n].q;
    return $sqrt(power / 32.0);
  endfunction

  function automatic real history_peak(cplx_t x[32]);
    real peak;
    peak = 0.0;
    for (int n = 0; n < 32; n++) if (magnitude(x[n]) > peak) peak = magnitude(x[n]);
    return peak;
  endfunction

  function automatic real fill_peak(cplx_t y[32], int fill);
    real peak;
    peak = 0.0;
    for (int t = 0; t < fill; t++) if (magnitude(y[t]) > peak) peak = magnitude(y[t]);
    return peak;
  endfunction

  // FIT WITH RANGE CHECKS

  function automatic void fit_gate(input string name, input cplx_t x[32], output cplx_t y[32],
                                   output cplx_t k[8], output cplx_t a[8], output int e);
    longint power;
    real coefficient;
    string problem;
    burg_fit(x, k);
    step_up(k, a, e);
    extrapolate(x, a, e, 32, y);
    fit_count++;

    problem = "";
    for (int m = 0; m < 8; m++) begin
      power = longint'(k[m].i) * k[m].i + longint'(k[m].q) * k[m].q;
      if (power > worst_k_power) worst_k_power = power;
      if (k[m].i > worst_k_part) worst_k_part = k[m].i;
      if (-k[m].i > worst_k_part) worst_k_part = -k[m].i;
      if (k[m].q > worst_k_part) worst_k_part = k[m].q;
      if (-k[m].q > worst_k_part) worst_k_part = -k[m].q;
      if (k[m].i < -8191 || k[m].i > 8191 || k[m].q < -8191 || k[m].q > 8191)
        problem = $sformatf("k[%0d] = (%0d, %0d) outside -8191..8191", m + 1, k[m].i, k[m].q);
      if (power > 64'sd67108864)
        problem = $sformatf("|k[%0d]|^2 = %0d above 2^26", m + 1, power);
    end
    for (int i = 0; i < 8; i++) begin
      if (a[i].i > worst_a_part) worst_a_part = a[i].i;
      if (-a[i].i > worst_a_part) worst_a_part = -a[i].i;
      if (a[i].q > worst_a_part) worst_a_part = a[i].q;
      if (-a[i].q > worst_a_part) worst_a_part = -a[i].q;
      if (a[i].i < -32768 || a[i].i > 32767 || a[i].q < -32768 || a[i].q > 32767)
        problem = $sformatf("a[%0d] = (%0d, %0d) outside 16 bits", i + 1, a[i].i, a[i].q);
      coefficient = magnitude(a[i]) * (2.0 ** (e - 13));
      if (coefficient > worst_coefficient) worst_coefficient = coefficient;
    end
    if (e > worst_e) worst_e = e;
    if (e < 0 || e > 8) problem = $sformatf("e = %0d outside 0..8", e);

    if (problem != "") begin
      bad_fits++;
      if (first_bad_fit == "") first_bad_fit = {name, ": ", problem};
    end
  endfunction

  function automatic int worst_part(cplx_t a[8]);
    int largest;
    largest = 0;
    for (int i = 0; i < 8; i++) begin
      if (a[i].i > largest) largest = a[i].i;
      if (-a[i].i > largest) largest = -a[i].i;
      if (a[i].q > largest) largest = a[i].q;
      if (-a[i].q > largest) largest = -a[i].q;
    end
    return largest;
  endfunction

  function automatic real largest_coefficient(cplx_t a[8], int e);
    real largest;
    largest = 0.0;
    for (int i = 0; i < 8; i++)
      if (magnitude(a[i]) * (2.0 ** (e - 13)) > largest) largest = magnitude(a[i]) * (2.0 ** (e - 13));
    return largest;
  endfunction

  // FLOATING-POINT BURG FOR COMPARISON

  function automatic void float_burg(input cplx_t x[32], output real k_re[8], output real k_im[8]);
    real f_re[32], f_im[32], b_re[32], b_im[32];
    real nf_re[32], nf_im[32], nb_re[32], nb_im[32];
    real c_re, c_im, d;
    for (int n = 0; n < 32; n++) begin
      f_re[n] = x[n].i;
      f_im[n] = x[n].q;
      b_re[n] = x[n].i;
      b_im[n] = x[n].q;
    end
    for (int m = 1; m <= 8; m++) begin
      c_re = 0.0;
      c_im = 0.0;
      d = 0.0;
      for (int n = m; n < 32; n++) begin
        c_re += f_re[n] * b_re[n-1] + f_im[n] * b_im[n-1];
        c_im += f_im[n] * b_re[n-1] - f_re[n] * b_im[n-1];
        d += f_re[n] * f_re[n] + f_im[n] * f_im[n] + b_re[n-1] * b_re[n-1] + b_im[n-1] * b_im[n-1];
      end
      k_re[m-1] = (d > 0.0) ? -2.0 * c_re / d : 0.0;
      k_im[m-1] = (d > 0.0) ? -2.0 * c_im / d : 0.0;
      nf_re = f_re;
      nf_im = f_im;
      nb_re = b_re;
      nb_im = b_im;
      for (int n = m; n < 32; n++) begin
        nf_re[n] = f_re[n] + k_re[m-1] * b_re[n-1] - k_im[m-1] * b_im[n-1];
        nf_im[n] = f_im[n] + k_re[m-1] * b_im[n-1] + k_im[m-1] * b_re[n-1];
        nb_re[n] = b_re[n-1] + k_re[m-1] * f_re[n] + k_im[m-1] * f_im[n];
        nb_im[n] = b_im[n-1] + k_re[m-1] * f_im[n] - k_im[m-1] * f_re[n];
      end
      f_re = nf_re;
      f_im = nf_im;
      b_re = nb_re;
      b_im = nb_im;
    end
  endfunction

  function automatic real float_fill_peak(input cplx_t x[32]);
    real k_re[8], k_im[8];
    real a_re[8], a_im[8], p_re[8], p_im[8];
    real z_re[64], z_im[64];
    real acc_re, acc_im;
    real peak;
    float_burg(x, k_re, k_im);
    for (int i = 0; i < 8; i++) begin
      a_re[i] = 0.0;
      a_im[i] = 0.0;
    end
    a_re[0] = k_re[0];
    a_im[0] = k_im[0];
    for (int m = 2; m <= 8; m++) begin
      p_re = a_re;
      p_im = a_im;
      for (int i = 1; i < m; i++) begin
        a_re[i-1] = p_re[i-1] + k_re[m-1] * p_re[m-i-1] + k_im[m-1] * p_im[m-i-1];
        a_im[i-1] = p_im[i-1] + k_im[m-1] * p_re[m-i-1] - k_re[m-1] * p_im[m-i-1];
      end
      a_re[m-1] = k_re[m-1];
      a_im[m-1] = k_im[m-1];
    end
    for (int n = 0; n < 32; n++) begin
      z_re[n] = x[n].i;
      z_im[n] = x[n].q;
    end
    peak = 0.0;
    for (int t = 32; t < 64; t++) begin
      acc_re = 0.0;
      acc_im = 0.0;
      for (int i = 1; i <= 8; i++) begin
        acc_re += a_re[i-1] * z_re[t-i] - a_im[i-1] * z_im[t-i];
        acc_im += a_re[i-1] * z_im[t-i] + a_im[i-1] * z_re[t-i];
      end
      z_re[t] = -acc_re;
      z_im[t] = -acc_im;
      if ($sqrt(z_re[t] * z_re[t] + z_im[t] * z_im[t]) > peak) peak = $sqrt(z_re[t] * z_re[t] + z_im[t] * z_im[t]);
    end
    return peak;
  endfunction

  // BAND SWEEP

  task automatic band_sweep(input string name, input real low_width, input real high_width,
                            input int gates, input bit bounded);
    cplx_t history[64];
    cplx_t x[32];
    cplx_t y[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    real rms;
    real ratio;
    real worst_ratio;
    real worst_peak_ratio;
    real largest;
    real first_error;
    real k_re[8];
    real k_im[8];
    real k_error;
    real worst_k_error;
    int over;
    int float_over;
    real float_ratio;
    real worst_float_ratio;
    int bad_before;

    worst_ratio = 0.0;
    worst_float_ratio = 0.0;
    float_over = 0;
    worst_peak_ratio = 0.0;
    largest = 0.0;
    first_error = 0.0;
    worst_k_error = 0.0;
    over = 0;
    bad_before = bad_fits;
    for (int gate = 0; gate < gates; gate++) begin
      band_signal(uniform() - 0.5, low_width + (high_width - low_width) * uniform(),
                  300.0 + 9000.0 * uniform(), history);
      for (int n = 0; n < 32; n++) x[n] = history[n];
      fit_gate(name, x, y, k, a, e);
      rms = history_rms(x);
      ratio = fill_peak(y, 32) / rms;
      if (ratio > worst_ratio) worst_ratio = ratio;
      if (fill_peak(y, 32) / history_peak(x) > worst_peak_ratio) worst_peak_ratio = fill_peak(y, 32) / history_peak(x);
      if (ratio > 4.0) over++;
      float_ratio = float_fill_peak(x) / rms;
      if (float_ratio > worst_float_ratio) worst_float_ratio = float_ratio;
      if (float_ratio > 4.0) float_over++;
      if (largest_coefficient(a, e) > largest) largest = largest_coefficient(a, e);
      first_error += magnitude('{y[0].i - history[32].i, y[0].q - history[32].q}) / rms;

      float_burg(x, k_re, k_im);
      k_error = $sqrt((k[0].i / 8192.0 - k_re[0]) ** 2 + (k[0].q / 8192.0 - k_im[0]) ** 2);
      if (k_error > worst_k_error) worst_k_error = k_error;
    end

    report({name, " ranges"}, bad_fits == bad_before,
           $sformatf("%0d gates, k, e and a in range%s", gates,
                     (bad_fits == bad_before) ? "" : {", first fault ", first_bad_fit}));
    report({name, " first coefficient"}, worst_k_error < 0.002,
           $sformatf("k[1] within %.5f of floating point", worst_k_error));
    // The bound is 4 x RMS for all but 1 gate in 200, and 8 x RMS for every gate.
    if (bounded) begin
      report({name, " fill bound"}, over * 200 <= gates && worst_ratio <= 8.0,
             $sformatf("worst fill %.2f x RMS, %.2f x pre-gap peak, %0d gates over 4 x RMS (floating point %.2f, %0d over), largest coefficient %.2f, mean first-prediction error %.3f x RMS",
                       worst_ratio, worst_peak_ratio, over, worst_float_ratio, float_over, largest, first_error / gates));
    end else begin
      $display("INFO %s fill: worst %.2f x RMS, %.2f x pre-gap peak, %0d of %0d gates over 4 x RMS (floating point %.2f, %0d over), largest coefficient %.2f, mean first-prediction error %.3f x RMS",
               name, worst_ratio, worst_peak_ratio, over, gates, worst_float_ratio, float_over, largest, first_error / gates);
    end
  endtask

  // TONES

  task automatic tone_sweep();
    real frequencies[4] = '{0.0, 0.25, -0.25, 0.5};
    real amplitudes[4] = '{60.0, 3000.0, 30000.0, 32767.0};
    cplx_t history[64];
    cplx_t x[32];
    cplx_t y[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    real error;
    real worst_error;
    real peak_ratio;
    real worst_peak_ratio;
    int bad_before;
    string worst_case;

    worst_error = 0.0;
    worst_peak_ratio = 0.0;
    worst_case = "";
    bad_before = bad_fits;
    for (int f = 0; f < 4; f++) begin
      for (int level = 0; level < 4; level++) begin
        for (int trial = 0; trial < 8; trial++) begin
          tone_signal(frequencies[f], amplitudes[level], TWO_PI * uniform(), history);
          for (int n = 0; n < 32; n++) x[n] = history[n];
          fit_gate("tone", x, y, k, a, e);
          // Tones above 3000 must continue in phase, to 2% of the amplitude, over 8 samples.
          if (amplitudes[level] >= 3000.0) begin
            for (int t = 0; t < 8; t++) begin
              error = magnitude('{y[t].i - history[32+t].i, y[t].q - history[32+t].q}) / amplitudes[level];
              if (error > worst_error) begin
                worst_error = error;
                worst_case = $sformatf("f = %.2f, A = %.0f, t = %0d", frequencies[f], amplitudes[level], t);
              end
            end
          end
          peak_ratio = fill_peak(y, 32) / history_peak(x);
          if (peak_ratio > worst_peak_ratio) worst_peak_ratio = peak_ratio;
        end
      end
    end
    report("tones ranges", bad_fits == bad_before,
           $sformatf("0, +PRF/4, -PRF/4, PRF/2 at 4 levels, k, e and a in range%s",
                     (bad_fits == bad_before) ? "" : {", first fault ", first_bad_fit}));
    report("tones continue", worst_error < 0.02,
           $sformatf("worst error %.4f of amplitude (%s), worst fill %.3f x pre-gap peak",
                     worst_error, worst_case, worst_peak_ratio));
  endtask

  // SMALL OPERANDS

  task automatic five_six_pattern();
    longint corr;
    longint energy;
    cplx_t k;
    cplx_t history[64];
    cplx_t x[32];
    cplx_t y[32];
    cplx_t kk[8];
    cplx_t a[8];
    int e;
    int bad_before;
    real peak;

    // 30 pairs of f = 5 and b = 6, both rounded to 14 bits
    corr = 30 * r14(5) * r14(6);
    energy = 30 * (r14(5) * r14(5) + r14(6) * r14(6));
    k = reflection(corr, 0, energy);
    report("5/6 pairs", k.q == 0 && k.i >= -8191 && k.i < 0 && 2 * corr <= energy,
           $sformatf("C = %0d, D = %0d, k = %0d (%.4f, exact %.4f)", corr, energy, k.i,
                     k.i / 8192.0, -2.0 * corr / energy));

    bad_before = bad_fits;
    peak = 0.0;
    for (int variant = 0; variant < 4; variant++) begin
      for (int n = 0; n < 64; n++) begin
        case (variant)
          0: history[n] = '{(n % 2) ? 6 : 5, 0};
          1: history[n] = '{(n % 2) ? 5 : 6, (n % 2) ? 6 : 5};
          2: history[n] = '{(n % 2) ? -6 : 5, 0};
          default: history[n] = '{5, 6};
        endcase
      end
      for (int n = 0; n < 32; n++) x[n] = history[n];
      fit_gate("5/6 pattern", x, y, kk, a, e);
      if (fill_peak(y, 32) > peak) peak = fill_peak(y, 32);
    end
    report("5/6 pattern", bad_fits == bad_before && peak <= 16.0,
           $sformatf("4 gates, k, e and a in range, largest prediction %.1f%s", peak,
                     (bad_fits == bad_before) ? "" : {", first fault ", first_bad_fit}));
  endtask

  task automatic zero_gate();
    cplx_t x[32];
    cplx_t y[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    bit ok;
    for (int n = 0; n < 32; n++) x[n] = '{0, 0};
    fit_gate("zero gate", x, y, k, a, e);
    ok = (e == 0);
    for (int m = 0; m < 8; m++) ok &= (k[m].i == 0 && k[m].q == 0 && a[m].i == 0 && a[m].q == 0);
    for (int t = 0; t < 32; t++) ok &= (y[t].i == 0 && y[t].q == 0);
    report("all-zero gate", ok, "k, a, e and all 32 predictions are zero");
  endtask

  task automatic noise_sweep();
    real levels[9] = '{0.5, 1.0, 2.0, 4.0, 8.0, 16.0, 32.0, 64.0, 128.0};
    cplx_t history[64];
    cplx_t x[32];
    cplx_t y[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    int bad_before;
    real ratio;
    real worst_ratio;
    real worst_level;
    real bound;
    bit inside_bound;

    bad_before = bad_fits;
    worst_ratio = 0.0;
    worst_level = 0.0;
    inside_bound = 1;
    for (int level = 0; level < 9; level++) begin
      for (int gate = 0; gate < 60; gate++) begin
        noise_signal(levels[level], history);
        for (int n = 0; n < 32; n++) x[n] = history[n];
        fit_gate("noise", x, y, k, a, e);
        // The 14-bit operands have a step of 4, so the bound never drops below 8.
        bound = 4.0 * history_rms(x);
        if (bound < 8.0) bound = 8.0;
        ratio = fill_peak(y, 32) / bound;
        if (ratio > worst_ratio) begin
          worst_ratio = ratio;
          worst_level = levels[level];
        end
        if (ratio > 1.0) inside_bound = 0;
      end
    end
    report("low-level noise", bad_fits == bad_before && inside_bound,
           $sformatf("RMS 0.5 to 128, 540 gates, worst fill %.2f of max(4 x RMS, 8) at RMS %.1f%s",
                     worst_ratio, worst_level,
                     (bad_fits == bad_before) ? "" : {", first fault ", first_bad_fit}));
  endtask

  // FULL SCALE

  task automatic full_scale();
    cplx_t x[32];
    cplx_t y[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    int bad_before;
    bit ok;
    string detail;

    // step of +30000 then -30000
    bad_before = bad_fits;
    for (int n = 0; n < 32; n++) x[n] = '{(n < 16) ? 30000 : -30000, 0};
    fit_gate("full-scale step", x, y, k, a, e);
    // A wrapped error would turn the fill positive, so no prediction may rise above a tenth of the step.
    ok = (bad_fits == bad_before) && y[0].i < -20000;
    for (int t = 0; t < 32; t++) ok &= (y[t].i <= 3000);
    report("full-scale step", ok,
           $sformatf("k[1] = (%0d, %0d), e = %0d, predictions %0d, %0d, %0d ... %0d",
                     k[0].i, k[0].q, e, y[0].i, y[1].i, y[2].i, y[31].i));

    // constant clipped inputs
    detail = "";
    ok = 1;
    for (int variant = 0; variant < 4; variant++) begin
      for (int n = 0; n < 32; n++) begin
        case (variant)
          0: x[n] = '{32767, 32767};
          1: x[n] = '{-32768, -32768};
          2: x[n] = '{32767, -32768};
          default: x[n] = '{(n % 2) ? -32768 : 32767, 0};
        endcase
      end
      bad_before = bad_fits;
      fit_gate("clipped input", x, y, k, a, e);
      ok &= (bad_fits == bad_before);
      for (int t = 0; t < 32; t++) begin
        case (variant)
          0: ok &= (y[t].i > 24000 && y[t].q > 24000);
          1: ok &= (y[t].i < -24000 && y[t].q < -24000);
          2: ok &= (y[t].i > 24000 && y[t].q < -24000);
          default: ok &= ((t % 2) ? (y[t].i < -24000) : (y[t].i > 24000));
        endcase
      end
      if (variant > 0) detail = {detail, ", "};
      detail = {detail, $sformatf("(%0d, %0d)", y[0].i, y[0].q)};
    end
    report("clipped inputs", ok,
           {"32767, -32768, mixed and alternating hold their sign and level, first predictions ", detail});

    // clipped tone, 1.4 times full scale
    bad_before = bad_fits;
    ok = 1;
    for (int f = 0; f < 4; f++) begin
      for (int n = 0; n < 32; n++) begin
        x[n].i = sat16(longint'(round_real(46000.0 * $cos(TWO_PI * 0.25 * (f - 1.5) * n + 0.3))));
        x[n].q = sat16(longint'(round_real(46000.0 * $sin(TWO_PI * 0.25 * (f - 1.5) * n + 0.3))));
      end
      fit_gate("clipped tone", x, y, k, a, e);
    end
    report("clipped tones", bad_fits == bad_before,
           $sformatf("four tones at 1.4 x full scale, k, e and a in range%s",
                     (bad_fits == bad_before) ? "" : {", first fault ", first_bad_fit}));
  endtask

  // TABLES AND SPECTRUM

  task automatic tables();
    real exact;
    real margin;
    real worst_margin;
    bit ok;
    cplx_t s[64];
    cplx_t x[64];
    int bin_values[64];
    int best;
    real err;
    real worst_err;
    real re;
    real im;
    real point_i;
    real point_q;
    int w;

    // window and twiddle rounding must not sit on a half
    ok = (window_value(0, 1) == 0 && window_value(16, 1) == 32768 && window_value(32, 1) == 65535 &&
          window_value(48, 1) == 32768 && window_value(5, 0) == 65535);
    worst_margin = 1.0;
    for (int n = 1; n < 64; n++) begin
      ok &= (window_value(n, 1) == window_value(64 - n, 1));
      if (n != 16 && n != 48) begin
        exact = 65535.0 * 0.5 * (1.0 - $cos(TWO_PI * n / 64.0));
        margin = exact - $floor(exact);
        margin = (margin > 0.5) ? margin - 0.5 : 0.5 - margin;
        if (margin < worst_margin) worst_margin = margin;
      end
    end
    for (int m = 0; m < 64; m++) begin
      exact = 16384.0 * $cos(TWO_PI * m / 64.0);
      margin = exact - $floor(exact);
      margin = (margin > 0.5) ? margin - 0.5 : 0.5 - margin;
      if (margin < worst_margin) worst_margin = margin;
    end
    ok &= (twiddle(8).i == 11585 && twiddle(8).q == -11585 && twiddle(16).i == 0 && twiddle(16).q == -16384);
    report("window and twiddles", ok && worst_margin > 1.0e-6,
           $sformatf("w[16] = %0d, w[32] = %0d, W^8 = (%0d, %0d), nearest value to a half %.4f away",
                     window_value(16, 1), window_value(32, 1), twiddle(8).i, twiddle(8).q, worst_margin));

    // FFT against an exact DFT of the windowed points
    worst_err = 0.0;
    for (int trial = 0; trial < 40; trial++) begin
      for (int n = 0; n < 64; n++) begin
        s[n].i = int'(next_random() % 65536) - 32768;
        s[n].q = int'(next_random() % 65536) - 32768;
      end
      transform(s, trial % 2, x);
      for (int kk = 0; kk < 64; kk++) begin
        re = 0.0;
        im = 0.0;
        for (int n = 0; n < 64; n++) begin
          w = window_value(n, trial % 2);
          point_i = real'((longint'(s[n].i) * w + 16384) >>> 15);
          point_q = real'((longint'(s[n].q) * w + 16384) >>> 15);
          re += point_i * $cos(TWO_PI * kk * n / 64.0) + point_q * $sin(TWO_PI * kk * n / 64.0);
          im += point_q * $cos(TWO_PI * kk * n / 64.0) - point_i * $sin(TWO_PI * kk * n / 64.0);
        end
        err = $sqrt((x[kk].i - re) ** 2 + (x[kk].q - im) ** 2);
        if (err > worst_err) worst_err = err;
      end
    end
    report("FFT", worst_err < 64.0, $sformatf("40 full-scale random inputs, worst bin error %.2f LSB", worst_err));

    // bin order and log power
    ok = 1;
    for (int tone = 0; tone < 64; tone += 7) begin
      for (int n = 0; n < 64; n++) begin
        s[n].i = round_real(20000.0 * $cos(TWO_PI * tone * n / 64.0));
        s[n].q = round_real(20000.0 * $sin(TWO_PI * tone * n / 64.0));
      end
      spectrum(s, 0, 0, bin_values);
      best = 0;
      for (int kk = 1; kk < 64; kk++) if (bin_values[kk] > bin_values[best]) best = kk;
      ok &= (best == tone);
    end
    ok &= (log_value('{0, 0}) == 0 && log_value('{1, 0}) == 0 && log_value('{1, 1}) == 1024);
    ok &= (log_value('{3, 0}) == 3 * 1024 + 128 && log_value('{-8388608, -8388608}) == 47 * 1024);
    ok &= (log_value('{8388607, 8388607}) == 46 * 1024 + 1023);
    ok &= (log_bin('{1, 1}, 2000) == 0 && log_bin('{3, 0}, 100) == 3 * 1024 + 28);
    report("bins and log power", ok, "tones land in their bins in natural order, log values at the corners");
  endtask

  // LARGE DIRECT-FORM COEFFICIENTS

  // Eight equal tones 0.03 PRF apart. The top-level testbench builds the same gate.
  task automatic large_coefficient_gate();
    cplx_t x[32];
    cplx_t y[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    int bad_before;
    real re;
    real im;
    for (int n = 0; n < 32; n++) begin
      re = 0.0;
      im = 0.0;
      for (int tone = 0; tone < 8; tone++) begin
        re += 1500.0 * $cos(TWO_PI * ((tone - 3.5) * 0.03 * n + 0.37 * tone * tone));
        im += 1500.0 * $sin(TWO_PI * ((tone - 3.5) * 0.03 * n + 0.37 * tone * tone));
      end
      x[n].i = round_real(re);
      x[n].q = round_real(im);
    end
    bad_before = bad_fits;
    fit_gate("eight tones", x, y, k, a, e);
    report("coefficients above 8", bad_fits == bad_before && largest_coefficient(a, e) > 8.0,
           $sformatf("eight-tone gate, e = %0d, largest direct-form coefficient %.2f, largest part %0d",
                     e, largest_coefficient(a, e), worst_part(a)));
  endtask

  // SWEEP

  initial begin
    passed = 0;
    failed = 0;
    rng_state = 64'd20240611;
    worst_k_power = 0;
    worst_k_part = 0;
    worst_e = 0;
    worst_a_part = 0;
    worst_coefficient = 0.0;
    fit_count = 0;
    bad_fits = 0;
    first_bad_fit = "";
    if ($value$plusargs("seed=%d", rng_state)) rng_state = rng_state * 64'd7919;

    tables();
    band_sweep("narrow band", 0.005, 0.02, 2000, 1);
    band_sweep("medium band", 0.03, 0.08, 2000, 1);
    band_sweep("broad band", 0.1, 0.25, 2000, 0);
    tone_sweep();
    five_six_pattern();
    zero_gate();
    noise_sweep();
    full_scale();
    large_coefficient_gate();

    report("all fits", bad_fits == 0 && worst_k_part <= 8191 && worst_k_power <= 64'sd67108864 && worst_e <= 8,
           $sformatf("%0d fits, largest |k part| %0d, largest |k|^2 %0d (2^26 = 67108864), largest e %0d, largest |a part| %0d, largest coefficient %.2f",
                     fit_count, worst_k_part, worst_k_power, worst_e, worst_a_part, worst_coefficient));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
