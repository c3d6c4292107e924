// ============================================================================
// fal_timing_loop.sv -- loop equalizer, slicer, MM detector, PI and NCO
// ============================================================================

module fal_timing_loop (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        adv,
  input  logic        issue,
  input  logic        v_i3,
  input  logic        first_i3,
  input  logic [7:0]  y0a,
  input  logic [7:0]  y0b,
  input  logic [7:0]  y1a,
  input  logic [7:0]  y1b,
  input  logic [23:0] g0,
  input  logic [23:0] g1,
  input  logic [9:0]  thr,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic        load,
  input  logic [15:0] load_phase,
  input  logic [13:0] load_fr,
  output logic [31:0] P,
  output logic [16:0] prop_step,
  output logic        prop_valid,
  output logic [13:0] FR
);

  // Equalizer sums are carried modulo 2^18, which holds six 8x8 products
  localparam int WE = 18;
  localparam int WT = 14;

  typedef logic [WE-1:0]    word_t;
  typedef logic [30*WE-1:0] rows_t;


  // One 3:2 layer over the first count rows
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    next = '0;
    for (int group = 0; group < count / 3; group++) begin
      word_t a;
      word_t b;
      word_t c;

      a = rows[WE*(3*group) +: WE];
      b = rows[WE*(3*group+1) +: WE];
      c = rows[WE*(3*group+2) +: WE];
      next[WE*(2*group) +: WE]   = a ^ b ^ c;
      next[WE*(2*group+1) +: WE] = word_t'(((a & b) | (a & c) | (b & c)) << 1);
    end
    for (int rest = 0; rest < count % 3; rest++) begin
      next[WE*(2*(count/3) + rest) +: WE] = rows[WE*(3*(count/3) + rest) +: WE];
    end
    return next;
  endfunction

  // Radix-4 Booth rows of x * gain, the fifth row holds the negation bits
  function automatic logic [5*WE-1:0] booth(input logic [7:0] x, input logic [7:0] gain);
    logic [8:0]      bits;
    word_t           multiplicand;
    word_t           signs;
    logic [5*WE-1:0] row;

    multiplicand = {{(WE-8){x[7]}}, x};
    bits         = {gain, 1'b0};
    signs        = '0;
    row          = '0;
    for (int k = 0; k < 4; k++) begin
      logic  one;
      logic  two;
      logic  neg;
      word_t magnitude;

      one             = bits[2*k+1] ^ bits[2*k];
      two             = (bits[2*k+2] && !bits[2*k+1] && !bits[2*k]) || (!bits[2*k+2] && bits[2*k+1] && bits[2*k]);
      neg             = bits[2*k+2];
      magnitude       = (one ? multiplicand : '0) | (two ? word_t'(multiplicand << 1) : '0);
      row[WE*k +: WE] = word_t'((magnitude ^ {WE{neg}}) << (2*k));
      signs[2*k]      = neg;
    end
    row[WE*4 +: WE] = signs;
    return row;
  endfunction

  // Six products reduced to four rows
  function automatic logic [4*WE-1:0] equalize(input logic [47:0] y, input logic [47:0] g);
    rows_t rows;
    rows = '0;
    for (int i = 0; i < 6; i++) begin
      rows[5*WE*i +: 5*WE] = booth(y[8*i +: 8], g[8*i +: 8]);
    end
    rows = compress(rows, 30);
    rows = compress(rows, 20);
    rows = compress(rows, 14);
    rows = compress(rows, 10);
    rows = compress(rows, 7);
    rows = compress(rows, 5);
    return rows[4*WE-1:0];
  endfunction

  // Equalizer output from four rows
  function automatic logic signed [11:0] finish(input logic [4*WE-1:0] part);
    rows_t rows;
    rows           = '0;
    rows[4*WE-1:0] = part;
    rows           = compress(rows, 4);
    rows           = compress(rows, 3);
    return 12'((rows[WE-1:0] + rows[2*WE-1:WE]) >> 6);
  endfunction

  // ==========================================================================
  // E4: equalizer products
  // ==========================================================================

  logic [7:0]          y0a_h;
  logic [7:0]          y0b_h;
  logic [7:0]          y1a_h;
  logic [7:0]          y1b_h;
  logic [7:0]          y0a_p;
  logic [7:0]          y0b_p;
  logic [7:0]          y1a_p;
  logic [7:0]          y1b_p;
  logic [47:0]         taps_a;
  logic [47:0]         taps_b;
  logic [47:0]         gains;
  logic [4*WE-1:0]     sum_a_q;
  logic [4*WE-1:0]     sum_b_q;
  logic                v_e4;
  logic                first_e4;

  // History before the first step reads as zero
  assign y0a_p = first_i3 ? 8'd0 : y0a_h;
  assign y0b_p = first_i3 ? 8'd0 : y0b_h;
  assign y1a_p = first_i3 ? 8'd0 : y1a_h;
  assign y1b_p = first_i3 ? 8'd0 : y1b_h;

  assign gains  = {g1[23:16], g1[15:8], g1[7:0], g0[23:16], g0[15:8], g0[7:0]};
  assign taps_a = {y1a_p, y1b_p, y1a, y0a_p, y0b_p, y0a};
  assign taps_b = {y1b_p, y1a, y1b, y0b_p, y0a, y0b};

  always_ff @(posedge clk) begin
    if (adv && v_i3) begin
      y0a_h <= y0a;
      y0b_h <= y0b;
      y1a_h <= y1a;
      y1b_h <= y1b;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      sum_a_q <= equalize(taps_a, gains);
      sum_b_q <= equalize(taps_b, gains);
    end
  end

  // ==========================================================================
  // E5: equalizer output z
  // ==========================================================================

  logic signed [11:0] z_a_e5;
  logic signed [11:0] z_b_e5;
  logic               v_e5;
  logic               first_e5;

  always_ff @(posedge clk) begin
    if (adv) begin
      z_a_e5 <= finish(sum_a_q);
      z_b_e5 <= finish(sum_b_q);
    end
  end

  // ==========================================================================
  // D6: ternary slicer
  // ==========================================================================

  logic signed [12:0] level;
  logic signed [11:0] z_a_d6;
  logic signed [11:0] z_b_d6;
  logic [1:0]         a_a_d6;
  logic [1:0]         a_b_d6;
  logic               v_d6;
  logic               first_d6;

  // Symbol code {negative, positive}
  function automatic logic [1:0] slice(input logic signed [11:0] z, input logic signed [12:0] threshold);
    logic signed [12:0] wide;
    wide = {z[11], z};
    return {wide < -threshold, wide > threshold};
  endfunction

  assign level = {3'b000, thr};

  always_ff @(posedge clk) begin
    if (adv) begin
      z_a_d6 <= z_a_e5;
      z_b_d6 <= z_b_e5;
      a_a_d6 <= slice(z_a_e5, level);
      a_b_d6 <= slice(z_b_e5, level);
    end
  end

  // ==========================================================================
  // T7: Mueller-Muller timing error of two symbols
  // ==========================================================================

  logic signed [11:0] z_h;
  logic [1:0]         a_h;
  logic signed [11:0] z_p;
  logic [1:0]         a_p;
  logic signed [13:0] error_t7;
  logic               v_t7;

  // Row of z times a symbol, negated when flip is set. The +1 of each
  // negation is summed in a separate count row.
  function automatic logic [WT:0] term(input logic signed [11:0] z, input logic [1:0] a, input logic flip);
    logic select;
    logic negative;
    select   = a[0] || a[1];
    negative = a[1] ^ flip;
    return {select && negative, select ? ({{(WT-12){z[11]}}, z} ^ {WT{negative}}) : {WT{1'b0}}};
  endfunction

  function automatic logic signed [WT-1:0] timing_error(input logic signed [11:0] z_a, input logic signed [11:0] z_b,
                                                        input logic [1:0] a_a, input logic [1:0] a_b,
                                                        input logic signed [11:0] z_prev, input logic [1:0] a_prev);
    logic [WT:0]   part0;
    logic [WT:0]   part1;
    logic [WT:0]   part2;
    logic [WT:0]   part3;
    logic [WT-1:0] count;
    logic [WT-1:0] sum1;
    logic [WT-1:0] carry1;
    logic [WT-1:0] sum2;
    logic [WT-1:0] carry2;
    logic [WT-1:0] sum3;
    logic [WT-1:0] carry3;

    part0  = term(z_a, a_prev, 1'b0);
    part1  = term(z_prev, a_a, 1'b1);
    part2  = term(z_b, a_a, 1'b0);
    part3  = term(z_a, a_b, 1'b1);
    count  = WT'(part0[WT]) + WT'(part1[WT]) + WT'(part2[WT]) + WT'(part3[WT]);

    sum1   = part0[WT-1:0] ^ part1[WT-1:0] ^ part2[WT-1:0];
    carry1 = WT'(((part0[WT-1:0] & part1[WT-1:0]) | (part0[WT-1:0] & part2[WT-1:0]) | (part1[WT-1:0] & part2[WT-1:0])) << 1);
    sum2   = sum1 ^ carry1 ^ part3[WT-1:0];
    carry2 = WT'(((sum1 & carry1) | (sum1 & part3[WT-1:0]) | (carry1 & part3[WT-1:0])) << 1);
    sum3   = sum2 ^ carry2 ^ count;
    carry3 = WT'(((sum2 & carry2) | (sum2 & count) | (carry2 & count)) << 1);
    return sum3 + carry3;
  endfunction

  // History before the first step reads as zero
  assign z_p = first_d6 ? 12'sd0 : z_h;
  assign a_p = first_d6 ? 2'b00 : a_h;

  always_ff @(posedge clk) begin
    if (adv && v_d6) begin
      z_h <= z_b_d6;
      a_h <= a_b_d6;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      error_t7 <= timing_error(z_a_d6, z_b_d6, a_a_d6, a_b_d6, z_p, a_p);
    end
  end

  // ==========================================================================
  // P8: proportional and integral terms
  // ==========================================================================

  logic signed [21:0] scaled;
  logic signed [21:0] shifted_p;
  logic signed [21:0] shifted_i;
  logic signed [16:0] prop_p8;
  logic signed [14:0] int_p8;
  logic               v_p8;

  assign scaled    = {error_t7, 8'd0};
  assign shifted_p = scaled >>> kp;
  assign shifted_i = scaled >>> ki;

  // The integral term is clamped to 15 bits, which leaves the saturated FR
  // sum unchanged because |FR| < 2^13
  always_ff @(posedge clk) begin
    if (adv) begin
      if (shifted_p > 22'sd65535) begin
        prop_p8 <= 17'sd65535;
      end else if (shifted_p < -22'sd65536) begin
        prop_p8 <= -17'sd65536;
      end else begin
        prop_p8 <= 17'(shifted_p);
      end

      if (shifted_i > 22'sd16383) begin
        int_p8 <= 15'sd16383;
      end else if (shifted_i < -22'sd16384) begin
        int_p8 <= -15'sd16384;
      end else begin
        int_p8 <= 15'(shifted_i);
      end
    end
  end

  // ==========================================================================
  // N9: NCO position and frequency
  // ==========================================================================

  logic [17:0]        stride;
  logic [16:0]        prop;
  logic [14:0]        integral;
  logic [19:0]        p_low_step;
  logic [19:0]        p_low_hold;
  logic [13:0]        p_high;
  logic [13:0]        p_high_up;
  logic [13:0]        p_high_down;
  logic [31:0]        p_next_step;
  logic [31:0]        p_next_hold;
  logic [31:0]        p_next;
  logic signed [15:0] fr_sum;
  logic signed [13:0] fr_next;

  // Two outputs per step: 2 * (65536 + FR)
  assign stride   = {~FR[13], FR[13], FR[13], FR, 1'b0};
  assign prop     = v_p8 ? prop_p8 : 17'd0;
  assign integral = v_p8 ? int_p8 : 15'd0;

  // Low 18 bits take the sum, the high bits only move by one
  assign p_low_step  = {2'b00, P[17:0]} + {2'b00, stride} + {{3{prop[16]}}, prop};
  assign p_low_hold  = {2'b00, P[17:0]} + {{3{prop[16]}}, prop};
  assign p_high      = P[31:18];
  assign p_high_up   = p_high + 14'd1;
  assign p_high_down = p_high - 14'd1;

  assign p_next_step = (p_low_step[19:18] == 2'b01) ? {p_high_up, p_low_step[17:0]}
                     : (p_low_step[19:18] == 2'b11) ? {p_high_down, p_low_step[17:0]}
                     : {p_high, p_low_step[17:0]};
  assign p_next_hold = (p_low_hold[19:18] == 2'b01) ? {p_high_up, p_low_hold[17:0]}
                     : (p_low_hold[19:18] == 2'b11) ? {p_high_down, p_low_hold[17:0]}
                     : {p_high, p_low_hold[17:0]};

  // The step flag arrives late, so both sums are formed and it selects last
  assign p_next = issue ? p_next_step : p_next_hold;

  assign prop_step  = prop_p8;
  assign prop_valid = v_p8;

  assign fr_sum = {{2{FR[13]}}, FR} + {integral[14], integral};

  always_comb begin
    if (fr_sum > 16'sd8191) begin
      fr_next = 14'sd8191;
    end else if (fr_sum < -16'sd8192) begin
      fr_next = -14'sd8192;
    end else begin
      fr_next = 14'(fr_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      P  <= 32'd0;
      FR <= 14'd0;
    end else if (load) begin
      P  <= {16'd0, load_phase};
      FR <= load_fr;
    end else if (adv) begin
      P  <= p_next;
      FR <= fr_next;
    end
  end

  // ==========================================================================
  // Step flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      v_e4     <= 1'b0;
      first_e4 <= 1'b0;
      v_e5     <= 1'b0;
      first_e5 <= 1'b0;
      v_d6     <= 1'b0;
      first_d6 <= 1'b0;
      v_t7     <= 1'b0;
      v_p8     <= 1'b0;
    end else if (adv) begin
      v_e4     <= v_i3;
      first_e4 <= first_i3;
      v_e5     <= v_e4;
      first_e5 <= first_e4;
      v_d6     <= v_e5;
      first_d6 <= first_e5;
      v_t7     <= v_d6;
      v_p8     <= v_t7;
    end
  end

endmodule
