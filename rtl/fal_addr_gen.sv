// ============================================================================
// fal_addr_gen.sv -- read addresses, phases and step issue
// ============================================================================

module fal_addr_gen #(
  parameter  int DEPTH = 64,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               load_enable,
  input  logic               core_rst_n,
  input  logic               core_reset,
  input  logic               start,
  input  logic               closed,
  input  logic [13:0]        stored_pairs,
  input  logic signed [5:0]  offset,
  input  logic signed [15:0] w_coord0,
  input  logic signed [15:0] w_coord1,
  input  logic               full0,
  input  logic               full1,
  input  logic [31:0]        P,
  input  logic signed [16:0] prop_step,
  input  logic               prop_valid,
  input  logic               load,
  input  logic [13:0]        FR,
  input  logic [18:0]        F,
  output logic               adv,
  output logic               issue,
  output logic signed [15:0] base0_a,
  output logic signed [15:0] base1_a,
  output logic [6*AW-1:0]    raddr0,
  output logic [6*AW-1:0]    raddr1,
  output logic [5:0]         pha0,
  output logic [5:0]         phb0,
  output logic [5:0]         pha1,
  output logic [5:0]         phb1,
  output logic [1:0]         d0,
  output logic [1:0]         d1,
  output logic               v_i2,
  output logic               v_i3,
  output logic               first_i3,
  output logic               aln_valid,
  output logic               aln_first,
  output logic               aln_last,
  output logic               done,
  output logic               busy,
  output logic signed [5:0]  carry
);

  localparam bit                POW2    = (DEPTH & (DEPTH - 1)) == 0;
  localparam logic signed [9:0] DEPTH_S = 10'(DEPTH);
  localparam logic [3:0]        DRAIN   = 4'd9;


  // ==========================================================================
  // A stage arithmetic
  // ==========================================================================

  function automatic logic [AW-1:0] wrap(input logic signed [9:0] value);
    if (value < 10'sd0) begin
      return AW'(value + DEPTH_S);
    end
    if (value >= DEPTH_S) begin
      return AW'(value - DEPTH_S);
    end
    return AW'(value);
  endfunction

  logic signed [15:0] position;
  logic signed [6:0]  skew;
  logic [6:0]         fraction1;
  logic               skew_carry;
  logic [7:0]         point_b0;
  logic [7:0]         point_b1;
  logic signed [15:0] base0_next;
  logic signed [15:0] base1_low;
  logic signed [15:0] base1_high;
  logic signed [15:0] base1_next;

  assign position   = P[31:16];
  assign skew       = F[18:12];
  assign fraction1  = 7'(({1'b0, P[15:0]} + {1'b0, F[11:0], 4'd0}) >> 10);
  assign skew_carry = fraction1[6];

  // Output b fractions from bit 10 up (tap offset and phase)
  assign point_b0 = 8'(({2'b00, P[15:0]} + {{4{FR[13]}}, FR}) >> 10);
  assign point_b1 = 8'(({2'b00, P[15:0]} + {2'b00, F[11:0], 4'd0} + {{4{FR[13]}}, FR}) >> 10);

  // Both results of the fraction carry are formed ahead of it
  assign base0_next = position - 16'sd1;
  assign base1_low  = position + {{9{skew[6]}}, skew} - 16'sd1;
  assign base1_high = position + {{9{skew[6]}}, skew};
  assign base1_next = skew_carry ? base1_high : base1_low;

  // Position modulo DEPTH
  // A non power of two DEPTH keeps floor(P) mod DEPTH from the last advance
  // and adds the small change of floor(P) since, so no wide modulo is needed.
  logic signed [9:0] position_mod;

  if (POW2) begin : g_mod_pow2
    assign position_mod = {{(10-AW){1'b0}}, P[16 +: AW]};
  end else begin : g_mod_track
    logic [AW-1:0]    mod_q;
    logic [3:0]       low_q;
    logic [3:0]       change;
    logic signed [9:0] sum;

    assign change       = P[19:16] - low_q;
    assign sum          = $signed({{(10-AW){1'b0}}, mod_q}) + {{6{change[3]}}, change};
    assign position_mod = sum;

    always_ff @(posedge clk) begin
      if (start) begin
        mod_q <= '0;
        low_q <= '0;
      end else if (adv) begin
        mod_q <= wrap(sum);
        low_q <= P[19:16];
      end
    end
  end

  logic signed [9:0] offset1;
  logic [6*AW-1:0]   raddr0_next;
  logic [6*AW-1:0]   raddr1_next;

  assign offset1 = position_mod + {{3{skew[6]}}, skew};

  for (genvar port = 0; port < 6; port++) begin : g_port
    logic [AW-1:0] entry1_low;
    logic [AW-1:0] entry1_high;

    assign entry1_low  = wrap(offset1 + 10'(port - 1));
    assign entry1_high = wrap(offset1 + 10'(port));

    assign raddr0_next[AW*port +: AW] = wrap(position_mod + 10'(port - 1));
    assign raddr1_next[AW*port +: AW] = skew_carry ? entry1_high : entry1_low;
  end

  // ==========================================================================
  // Issue and drain control
  // ==========================================================================

  logic               busy_q;
  logic               draining_q;
  logic               adv_q;
  logic               issue_q;
  logic               first_q;
  logic               done_q;
  logic [3:0]         drain_left_q;
  logic               fresh_q;
  logic               closed_q;
  logic signed [15:0] end_q;
  logic signed [5:0]  carry_q;

  logic               v_a;
  logic               first_a;
  logic               last_a;
  logic               v_w1;
  logic               first_w1;
  logic               last_w1;
  logic               first_i2;
  logic               last_i2;

  // Look-ahead of the step that A holds after this edge
  // A step entering now may sit up to 4 coordinates past the one in A, so
  // its test adds that bound instead of waiting for its own base. Window
  // pointer and base never lie 256 apart, so 9 bits of each are compared.
  logic [13:0]        unused_coord_high;
  logic signed [8:0]  ahead0;
  logic signed [8:0]  ahead1;
  logic               enter_new;
  logic               hold_old;
  logic               window_ok;

  assign unused_coord_high = {w_coord0[15:9], w_coord1[15:9]};
  assign ahead0    = w_coord0[8:0] - base0_a[8:0];
  assign ahead1    = w_coord1[8:0] - base1_a[8:0];
  assign enter_new = adv_q && issue_q;
  assign hold_old  = !adv_q && v_a;
  assign window_ok = (!enter_new || first_q || (ahead0 >= 9'sd10 && ahead1 >= 9'sd10))
                  && (!hold_old || (ahead0 >= 9'sd6 && ahead1 >= 9'sd6));

  // End of the stored samples in reader 0 coordinates
  // The limit counts the pairs stored so far, so it is exact once the
  // fragment is closed and too small, never too large, before. The position
  // test reads it one cycle later than end_q, with the closed flag of the
  // same cycle.
  logic signed [15:0] end_next;
  logic signed [15:0] end_lag_q;
  logic signed [15:0] end_step_q;
  logic               closed_lag_q;

  assign end_next = $signed({1'b0, stored_pairs, 1'b0}) - 16'(offset);

  always_ff @(posedge clk) begin
    closed_q     <= closed;
    closed_lag_q <= closed_q;
    end_q        <= end_next;
    end_lag_q    <= end_q;
    end_step_q   <= end_next - end_q;
  end

  // Position test of the next step, P as it stands after this edge
  // distance_q holds end_lag_q - floor(P). An edge moves floor(P) by the
  // carry out of P[15:0] plus its increment (none, correction, step, or step
  // and correction), -1 to 5. The test and the next distance are formed for
  // every carry from registers, so each late carry only picks one, and the
  // advance, step and valid flags pick among the carries.
  logic signed [16:0] distance_q;
  logic signed [16:0] prop_wide;
  logic        [17:0] stride;
  logic signed [19:0] sum_prop;
  logic signed [19:0] sum_step;
  logic signed [19:0] sum_both;
  logic signed [3:0]  carry_prop;
  logic signed [3:0]  carry_step;
  logic signed [3:0]  carry_both;

  assign prop_wide  = prop_step;
  assign stride     = {~FR[13], FR[13], FR[13], FR, 1'b0};
  assign sum_prop   = $signed({4'd0, P[15:0]}) + 20'(prop_wide);
  assign sum_step   = $signed({4'd0, P[15:0]}) + $signed({2'b00, stride});
  assign sum_both   = $signed({4'd0, P[15:0]}) + $signed({2'b00, stride}) + 20'(prop_wide);
  assign carry_prop = sum_prop[19:16];
  assign carry_step = sum_step[19:16];
  assign carry_both = sum_both[19:16];

  // Entry k stands for a carry of k - 1
  logic signed [16:0] distance_base;
  logic        [6:0]  ahead;
  logic [6:0][16:0]   moved;

  assign distance_base = distance_q + 17'(end_step_q);

  for (genvar k = 0; k < 7; k++) begin : g_carry
    assign ahead[k] = distance_q > 17'(k - 1);
    assign moved[k] = distance_base - 17'(k - 1);
  end

  // The entry index is unsigned: a signed index of 4 to 6 in three bits
  // would read as -4 to -2, outside the array
  function automatic logic [2:0] entry_of(input logic signed [3:0] whole);
    logic [3:0] index;
    index = $unsigned(whole) + 4'd1;
    return index[2:0];
  endfunction

  function automatic logic ahead_at(input logic [6:0] values, input logic signed [3:0] whole);
    return (whole >= -4'sd1 && whole <= 4'sd5) ? values[entry_of(whole)] : 1'b0;
  endfunction

  function automatic logic signed [16:0] moved_at(input logic [6:0][16:0] values,
                                                  input logic signed [3:0] whole);
    return (whole >= -4'sd1 && whole <= 4'sd5) ? values[entry_of(whole)] : values[1];
  endfunction

  logic               step_inside;
  logic signed [16:0] distance_next;

  assign step_inside   = !adv_q  ? ahead[1]
                       : issue_q ? (prop_valid ? ahead_at(ahead, carry_both) : ahead_at(ahead, carry_step))
                       :           (prop_valid ? ahead_at(ahead, carry_prop) : ahead[1]);
  assign distance_next = !adv_q  ? moved[1]
                       : issue_q ? (prop_valid ? moved_at(moved, carry_both) : moved_at(moved, carry_step))
                       :           (prop_valid ? moved_at(moved, carry_prop) : moved[1]);

  // P restarts at the load or reset with no whole samples
  always_ff @(posedge clk) begin
    if (core_reset || load) begin
      distance_q <= 17'(end_q);
    end else begin
      distance_q <= distance_next;
    end
  end

  // Next decision
  logic first_ready;
  logic issue_next;
  logic end_now;
  logic drain_next;
  logic drain_end;

  assign first_ready = !fresh_q || (full0 && full1);
  assign issue_next  = busy_q && !draining_q && step_inside && first_ready && window_ok;
  assign end_now     = busy_q && !draining_q && closed_lag_q && !step_inside && window_ok;
  assign drain_next  = draining_q && (drain_left_q != 4'd0) && window_ok;
  assign drain_end   = draining_q && adv_q && (drain_left_q == 4'd0);

  // The end decision also makes the first drain advance, so the drain
  // follows the last step without a gap and counts the other eight.
  // Advance and output valid on the free-running clock
  // Behind the align gate a flop cleared by the port would keep a power-up
  // or scan-loaded 1 through the first edge of a reset, since the gate opens
  // only on the registered reset. The port clear overrides the load enable,
  // so synthesis leaves both flops ungated.
  always_ff @(posedge free_clk) begin
    if (!core_rst_n || core_reset) begin
      adv_q     <= 1'b0;
      aln_valid <= 1'b0;
    end else if (load_enable) begin
      adv_q     <= issue_next || end_now || drain_next;
      aln_valid <= adv_q && v_i2;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q       <= 1'b0;
      draining_q   <= 1'b0;
      issue_q      <= 1'b0;
      first_q      <= 1'b0;
      done_q       <= 1'b0;
      drain_left_q <= 4'd0;
      fresh_q      <= 1'b0;
    end else begin
      issue_q <= issue_next;
      first_q <= fresh_q;
      done_q  <= drain_end;

      if (start) begin
        busy_q <= 1'b1;
      end else if (drain_end) begin
        busy_q <= 1'b0;
      end

      if (start) begin
        draining_q   <= 1'b0;
        drain_left_q <= 4'd0;
      end else if (end_now) begin
        draining_q   <= 1'b1;
        drain_left_q <= DRAIN - 4'd1;
      end else if (drain_next) begin
        drain_left_q <= drain_left_q - 4'd1;
      end else if (drain_end) begin
        draining_q   <= 1'b0;
      end

      if (start) begin
        fresh_q <= 1'b1;
      end else if (issue_next) begin
        fresh_q <= 1'b0;
      end
    end
  end

  // Offset of the next running start
  // After the drain P holds the position reached, which the next fragment
  // counts from its own first sample.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      carry_q <= 6'sd0;
    end else if (done_q) begin
      carry_q <= 6'(position - end_q);
    end
  end

  // ==========================================================================
  // A registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      base0_a <= -16'sd1;
      base1_a <= -16'sd1;
    end else if (adv_q && issue_q) begin
      base0_a <= base0_next;
      base1_a <= base1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (adv_q && issue_q) begin
      raddr0 <= raddr0_next;
      raddr1 <= raddr1_next;
      pha0   <= P[15:10];
      phb0   <= point_b0[5:0];
      pha1   <= fraction1[5:0];
      phb1   <= point_b1[5:0];
      d0     <= point_b0[7:6] + 2'd1;
      d1     <= point_b1[7:6] + 2'd1 - {1'b0, skew_carry};
    end
  end

  // ==========================================================================
  // Step flags through A, W1, I2, I3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      v_a      <= 1'b0;
      first_a  <= 1'b0;
      last_a   <= 1'b0;
      v_w1     <= 1'b0;
      first_w1 <= 1'b0;
      last_w1  <= 1'b0;
      v_i2     <= 1'b0;
      first_i2 <= 1'b0;
      last_i2  <= 1'b0;
      v_i3     <= 1'b0;
      first_i3 <= 1'b0;
    end else if (adv_q) begin
      v_a      <= issue_q;
      first_a  <= first_q;
      last_a   <= issue_q && end_now;
      v_w1     <= v_a;
      first_w1 <= first_a;
      last_w1  <= last_a;
      v_i2     <= v_w1;
      first_i2 <= first_w1;
      last_i2  <= last_w1;
      v_i3     <= v_i2;
      first_i3 <= first_i2;
    end else if (end_now) begin
      last_a   <= v_a;
    end
  end

  // Aligned output flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      aln_first <= 1'b0;
      aln_last  <= 1'b0;
    end else if (adv_q && v_i2) begin
      aln_first <= first_i2;
      aln_last  <= last_i2;
    end
  end

  assign adv   = adv_q;
  assign issue = issue_q;
  assign done  = done_q;
  assign busy  = busy_q;
  assign carry = carry_q;

endmodule
