// ============================================================================
// fal_skew_loop.sv -- sign cross-correlation and fine skew filter
// ============================================================================

module fal_skew_loop #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        adv,
  input  logic        v_i3,
  input  logic        first_i3,
  input  logic [7:0]  y0a,
  input  logic [7:0]  y0b,
  input  logic [7:0]  y1a,
  input  logic [7:0]  y1b,
  input  logic [2:0]  skp,
  input  logic [2:0]  ski,
  input  logic        load,
  input  logic [18:0] load_f,
  input  logic [11:0] load_is,
  output logic [18:0] F,
  output logic [11:0] IS
);

  // Fine skew range in 2^-12 samples
  localparam int                 SPAN  = DEPTH / 2 - 3;
  localparam logic signed [20:0] F_MAX = 21'(SPAN * 4096 - 1);
  localparam logic signed [20:0] F_MIN = -21'(SPAN * 4096);


  function automatic logic [18:0] limit_f(input logic signed [20:0] value);
    if (value > F_MAX) begin
      return 19'(F_MAX);
    end
    if (value < F_MIN) begin
      return 19'(F_MIN);
    end
    return 19'(value);
  endfunction

  // ==========================================================================
  // X4: sign cross-correlation
  // ==========================================================================

  logic               sign0b_h;
  logic               sign1a_h;
  logic               sign1b_h;
  logic               sign0b_p;
  logic               sign1a_p;
  logic               sign1b_p;
  logic signed [3:0]  half_a;
  logic signed [3:0]  half_b;
  logic signed [3:0]  corr;
  logic signed [10:0] step_f_x4;
  logic signed [10:0] step_is_x4;
  logic               v_x4;
  logic [27:0]        unused_magnitude;

  // Only the signs are correlated
  assign unused_magnitude = {y0a[6:0], y0b[6:0], y1a[6:0], y1b[6:0]};

  // History before the first step reads as zero, whose sign is +1
  assign sign0b_p = first_i3 ? 1'b0 : sign0b_h;
  assign sign1a_p = first_i3 ? 1'b0 : sign1a_h;
  assign sign1b_p = first_i3 ? 1'b0 : sign1b_h;

  // sgn(y0[2j-1]) * (sgn(y1[2j]) - sgn(y1[2j-2])), halved
  assign half_a = (y1a[7] == sign1a_p) ? 4'sd0 : ((sign0b_p ^ y1a[7]) ? -4'sd1 : 4'sd1);

  // sgn(y0[2j]) * (sgn(y1[2j+1]) - sgn(y1[2j-1])), halved
  assign half_b = (y1b[7] == sign1b_p) ? 4'sd0 : ((y0a[7] ^ y1b[7]) ? -4'sd1 : 4'sd1);

  assign corr = (half_a + half_b) <<< 1;

  always_ff @(posedge clk) begin
    if (adv && v_i3) begin
      sign0b_h <= y0b[7];
      sign1a_h <= y1a[7];
      sign1b_h <= y1b[7];
    end
  end

  // Shifted terms of s, so Q5 adds without a shifter
  always_ff @(posedge clk) begin
    if (adv) begin
      step_f_x4  <= 11'(corr) <<< skp;
      step_is_x4 <= 11'(corr) <<< ski;
    end
  end

  // ==========================================================================
  // Q5: fine skew and integrator
  // ==========================================================================

  logic signed [20:0] f_sum;
  logic signed [12:0] is_sum;
  logic signed [11:0] is_next;

  assign f_sum  = $signed({{2{F[18]}}, F}) + 21'(step_f_x4) + $signed({{9{IS[11]}}, IS});
  assign is_sum = $signed({IS[11], IS}) + 13'(step_is_x4);

  always_comb begin
    if (is_sum > 13'sd2047) begin
      is_next = 12'sd2047;
    end else if (is_sum < -13'sd2048) begin
      is_next = -12'sd2048;
    end else begin
      is_next = 12'(is_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      F  <= 19'd0;
      IS <= 12'd0;
    end else if (load) begin
      F  <= limit_f($signed({{2{load_f[18]}}, load_f}));
      IS <= load_is;
    end else if (adv && v_x4) begin
      F  <= limit_f(f_sum);
      IS <= is_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      v_x4 <= 1'b0;
    end else if (adv) begin
      v_x4 <= v_i3;
    end
  end

endmodule
