// ============================================================================
// fal_tb.sv -- self-checking top-level testbench of the aligner
// ============================================================================

`timescale 1ns / 1ps

module fal_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int CONFIG_WORDS = 1024;
  localparam int FRAG_WORDS   = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int FRAG_LIMIT   = 512;
  localparam int MISS_PRINTS  = 30;
  localparam int RESULT_SLOTS = 256;
  localparam int TIMING_STEPS = 9;

  localparam logic [63:0] OWN_SEED = 64'h0;

  localparam logic [11:0] REG_STATUS     = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] REG_EQ0        = 12'h008;
  localparam logic [11:0] REG_EQ1        = 12'h00C;
  localparam logic [11:0] REG_SLICER     = 12'h010;
  localparam logic [11:0] REG_GAINS      = 12'h014;
  localparam logic [11:0] REG_COUNT      = 12'h018;
  localparam logic [11:0] SEED_BASE      = 12'h400;
  localparam logic [11:0] STATE_BASE     = 12'h800;

  localparam int OVERRUN = 0;
  localparam int NO_DESC = 1;
  localparam int PAIRING = 2;
  localparam int FRAMING = 3;
  localparam int REFUSED = 4;
  localparam int BUSY    = 8;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // core resets in the order they are applied: length, stray start, read in flight
  localparam int RESET_KINDS = 4;
  int reset_length   [RESET_KINDS] = '{1, 24, 1, 3};
  bit reset_stray    [RESET_KINDS] = '{1, 0, 0, 1};
  bit reset_inflight [RESET_KINDS] = '{1, 0, 0, 1};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;

  logic [15:0] fe0_sample = '0;
  logic        fe0_start  = 1'b0;
  logic        fe0_end    = 1'b0;
  logic [15:0] fe1_sample = '0;
  logic        fe1_start  = 1'b0;
  logic        fe1_end    = 1'b0;

  logic        desc_valid = 1'b0;
  logic [47:0] desc_data  = '0;
  wire         desc_ready;

  wire         aln_valid;
  wire  [15:0] aln_sample0;
  wire  [15:0] aln_sample1;
  wire         aln_first;
  wire         aln_last;
  wire  [7:0]  aln_tag;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;

  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  fal dut (
    .core_clk,
    .core_rst_n,
    .fabric_clk,
    .fabric_rst_n,
    .fe0_sample,
    .fe0_start,
    .fe0_end,
    .fe1_sample,
    .fe1_start,
    .fe1_end,
    .desc_valid,
    .desc_data,
    .desc_ready,
    .aln_valid,
    .aln_sample0,
    .aln_sample1,
    .aln_first,
    .aln_last,
    .aln_tag,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .ahb_irq,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 0.941;
  real core_high;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  // fabric edges drift against the core edges (ratio 2.125...)
  initial begin
    #0.6137;
    forever begin
      fabric_clk = 1'b1;
      #1.0;
      fabric_clk = 1'b0;
      #1.0;
    end
  end

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string  run_name = "";
  bit     compare_samples = 1'b1;
  int     misses = 0;
  int     compared_steps = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint watchdog_cycles = 400000;
  int     ahb_transfers = 0;
  int     core_resets = 0;
  int     fabric_resets = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= MISS_PRINTS || text.substr(0, 7) == "watchdog")
      $display("MISS %s core cycle %0d (%0.3f ns): %s", run_name, core_cycle, $realtime, text);
  endfunction

  // string select without the padding of a conditional operator
  function automatic string choose(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic void finish_bench();
    if (root_gate_check)
      check_root_gates();
    $display("RUN %s: %0d steps compared, %0d AHB transfers, %0d core resets, %0d fabric resets, %0d core cycles, %0d misses",
             run_name, compared_steps, ahb_transfers, core_resets, fabric_resets, core_cycle, misses);
    $display("FIGURE cycles %0d", core_cycle);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [47:0] config_mem [CONFIG_WORDS];
  logic [87:0] frag_mem   [FRAG_WORDS];
  logic [63:0] expect_mem [EXPECT_WORDS];
  int          config_count = 0;
  int          frag_count = 0;
  int          frag_words_used = 1;
  int          expect_count = 0;
  bit          expect_wide = 1'b1;

  int          frag_line    [FRAG_LIMIT];
  logic [7:0]  frag_flags   [FRAG_LIMIT];
  int          frag_gap     [FRAG_LIMIT];
  int          frag_pairs   [FRAG_LIMIT];
  logic [47:0] frag_desc    [FRAG_LIMIT];
  int          expect_first [FRAG_LIMIT];
  int          expect_steps [FRAG_LIMIT];
  bit          expect_loose [FRAG_LIMIT];

  bit          zone_used [128];
  bit          slot_used [128];
  int          spare_zone [4];
  int          spare_slot [2];
  logic [63:0] spare_value [4];
  int          own_zone = 0;

  // shadows of what was written over AHB
  logic [31:0] config_register [8];
  logic [63:0] seed_shadow  [128];
  bit          seed_known   [128];
  logic [63:0] state_shadow [128];
  bit          state_known  [128];
  logic [31:0] write_holding;
  logic [31:0] irq_enable_value = '0;

  function automatic int max_pairs(input logic [47:0] desc);
    return (desc[47:35] == 13'd0) ? 8192 : int'(desc[47:35]);
  endfunction

  function automatic int coarse_skew(input logic [47:0] desc);
    return int'($signed(desc[34:25]));
  endfunction

  // steps of a seeded fragment of L samples while the timing loop makes no correction
  function automatic int nco_steps(input logic [63:0] entry, input int length);
    longint position = longint'(entry[15:0]);
    longint advance = 2 * (65536 + longint'($signed(entry[29:16])));
    int steps = 0;
    while ((position >>> 16) < longint'(length)) begin
      position += advance;
      steps++;
    end
    return steps;
  endfunction

  function automatic logic [47:0] make_desc(input logic [7:0] tag, input logic [1:0] start, input logic save,
                                            input int zone, input int slot, input int coarse, input int pairs_limit);
    logic [12:0] limit = 13'(pairs_limit);
    logic [9:0]  skew = 10'(coarse);
    return {limit, skew, 7'(slot), 7'(zone), save, start, tag};
  endfunction

  function automatic logic [7:0]  step_tag(input logic [63:0] word);
    return expect_wide ? word[51:44] : word[43:36];
  endfunction

  function automatic logic        step_first(input logic [63:0] word);
    return expect_wide ? word[41] : word[33];
  endfunction

  function automatic logic        step_last(input logic [63:0] word);
    return expect_wide ? word[40] : word[32];
  endfunction

  function automatic int          step_fragment(input logic [63:0] word);
    return expect_wide ? int'(word[63:52]) : int'(word[55:44]);
  endfunction

  function automatic logic [63:0] make_step(input int fragment, input logic [7:0] tag, input logic first,
                                            input logic last, input logic [31:0] samples);
    if (expect_wide)
      return {12'(fragment), tag, 2'b00, first, last, 8'h00, samples};
    return {8'h00, 12'(fragment), tag, 2'b00, first, last, samples};
  endfunction

  function automatic bit file_present(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A base above 0 appends the case's fragments to those already run.
  function automatic void load_case(input string name, input int base);
    string folder = {"tests/cases/", name, "/"};
    int line;
    int step;
    bit narrow_seen;
    bit wide_seen;

    if (!file_present({folder, "config.hex"}) || !file_present({folder, "frags.hex"}) ||
        !file_present({folder, "expect.hex"})) begin
      miss($sformatf("case files of %s missing", name));
      finish_bench();
    end
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "frags.hex"}, frag_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    config_count = int'(config_mem[0]);
    frag_count = base + int'(frag_mem[0]);
    expect_count = int'(expect_mem[0]);
    if (config_count >= CONFIG_WORDS || frag_count > FRAG_LIMIT / 2 || expect_count >= EXPECT_WORDS) begin
      miss($sformatf("case %s exceeds the testbench tables", name));
      finish_bench();
    end

    // fragment headers
    line = 1;
    for (int f = base; f < frag_count; f++) begin
      frag_flags[f] = frag_mem[line][87:80];
      frag_gap[f] = int'(frag_mem[line][79:64]);
      frag_pairs[f] = int'(frag_mem[line][63:48]);
      frag_desc[f] = frag_mem[line][47:0];
      frag_line[f] = line + 1;
      expect_steps[f] = 0;
      expect_first[f] = 0;
      expect_loose[f] = 1'b0;
      line += 1 + frag_pairs[f];
      if (line >= FRAG_WORDS) begin
        miss("frags.hex longer than its count says");
        finish_bench();
      end
    end
    frag_words_used = line;

    // step layout: generator form (index at 63:52) or packed form (index at 55:44)
    narrow_seen = 1'b0;
    wide_seen = 1'b0;
    for (int i = 1; i <= expect_count; i++) begin
      if (expect_mem[i][63:56] != 8'h00)
        wide_seen = 1'b1;
      if (expect_mem[i][39:32] != 8'h00)
        narrow_seen = 1'b1;
    end
    expect_wide = wide_seen || !narrow_seen;

    // steps of each fragment, in fragment order
    step = 1;
    for (int f = base; f < frag_count; f++) begin
      expect_first[f] = step;
      while (step <= expect_count && step_fragment(expect_mem[step]) == f - base) begin
        expect_steps[f]++;
        step++;
      end
    end
    if (step != expect_count + 1)
      miss("expect.hex steps are not in fragment order");

    // entries the case uses, and spares for the testbench's own accesses
    if (base == 0)
      for (int i = 0; i < 128; i++) begin
        zone_used[i] = 1'b0;
        slot_used[i] = 1'b0;
      end
    for (int f = base; f < frag_count; f++) begin
      if (frag_desc[f][9:8] != 2'd0 && frag_desc[f][9:8] != 2'd2)
        zone_used[frag_desc[f][17:11]] = 1'b1;
      if (frag_desc[f][9:8] == 2'd2 || frag_desc[f][10])
        slot_used[frag_desc[f][24:18]] = 1'b1;
    end
    for (int i = 1; i <= config_count; i++) begin
      if (config_mem[i][43:42] == 2'b01)
        zone_used[config_mem[i][41:35]] = 1'b1;
      if (config_mem[i][43:42] == 2'b10)
        slot_used[config_mem[i][41:35]] = 1'b1;
    end
    if (base > 0) begin
      for (int i = 0; i < 4; i++)
        if (zone_used[spare_zone[i]] || zone_used[own_zone])
          miss($sformatf("case %s uses a seed zone of the testbench", name));
      return;
    end
    line = 0;
    for (int zone = 126; zone > 1 && line < 5; zone--)
      if (!zone_used[zone]) begin
        if (line < 4) begin
          spare_zone[line] = zone;
          spare_value[line] = {8'h5A, 8'(zone), 16'hC3E1, 32'h0F1E2D3C + 32'(line) * 32'h01030507};
        end else begin
          own_zone = zone;
        end
        line++;
      end
    line = 0;
    for (int slot = 126; slot > 1 && line < 2; slot--)
      if (!slot_used[slot]) begin
        spare_slot[line] = slot;
        line++;
      end
  endfunction

  // Append a fragment of random samples to the table (framing checked only).
  // Its step count is known only while no timing correction reaches the NCO,
  // so an aligned one starts from OWN_SEED and has at most TIMING_STEPS steps.
  function automatic int add_own_fragment(input logic [7:0] flags, input int gap, input int pairs, input logic [47:0] desc);
    int f = frag_count;
    int length = 2 * ((pairs < max_pairs(desc)) ? pairs : max_pairs(desc));
    int steps;
    frag_flags[f] = flags;
    frag_gap[f] = gap;
    frag_pairs[f] = pairs;
    frag_desc[f] = desc;
    frag_line[f] = frag_words_used;
    for (int p = 0; p < pairs; p++)
      frag_mem[frag_words_used + p] = {56'd0, 32'($urandom)};
    frag_words_used += pairs;
    steps = (flags[1:0] != 2'b00) ? 0 : nco_steps(OWN_SEED, length);
    if (steps > 0 && (desc[9:8] != 2'd1 || desc[17:11] != 7'(own_zone) || steps > TIMING_STEPS))
      miss($sformatf("own fragment %0d (tag %02x) has no known step count", f, desc[7:0]));
    expect_first[f] = expect_count + 1;
    expect_steps[f] = steps;
    expect_loose[f] = 1'b1;
    for (int s = 0; s < steps; s++)
      expect_mem[expect_count + 1 + s] = make_step(f, desc[7:0], s == 0, s == steps - 1, 32'd0);
    expect_count += steps;
    frag_count++;
    return f;
  endfunction

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  event        core_tick;
  int          desc_owner = -1;
  int          desc_waiting = -1;
  longint      desc_not_before = 0;
  bit          desc_taken [FRAG_LIMIT];
  bit          early_descriptors = 1'b0;
  int          stream_end = 0;
  bit          core_reset_q_prev = 1'b1;
  bit          powered_up = 1'b0;
  int          reset_cycle = 0;
  bit          ready_low_reported = 1'b0;
  bit          desc_ready_prev = 1'b0;
  bit          desc_transfer = 1'b0;
  bit          slot_full = 1'b0;
  bit          front_busy = 1'b0;
  longint      slot_empty_since = 0;
  logic [41:0] aligned_prev = '0;
  longint      last_output_cycle = 0;

  bit          started      [FRAG_LIMIT];
  longint      start_cycle  [FRAG_LIMIT];
  bit          evaluated    [FRAG_LIMIT];
  int          received     [FRAG_LIMIT];
  longint      first_seen   [FRAG_LIMIT];
  longint      last_seen    [FRAG_LIMIT];
  realtime     start_time   [FRAG_LIMIT];
  realtime     last_time    [FRAG_LIMIT];
  bit          last_given   [FRAG_LIMIT];
  logic [41:0] received_mem [EXPECT_WORDS];
  int          monitor_current = -1;
  int          monitor_next = 0;

  int          aligned_since_reset = 0;
  int          dropped_since_reset = 0;
  int          either_since_reset = 0;
  logic [4:0]  status_must = '0;
  logic [4:0]  status_may = '0;
  longint      steady_steps = 0;
  longint      steady_cycles = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    core_monitor();
    record_gates();
    if (core_cycle > watchdog_cycles) begin
      miss("watchdog: run did not finish");
      finish_bench();
    end
    -> core_tick;
  end

  function automatic void compare_step(input int f, input int pos, input bit check_samples, input bit check_last);
    logic [63:0] want = expect_mem[expect_first[f] + pos];
    logic [41:0] got = received_mem[expect_first[f] + pos];
    bit bad = 1'b0;
    compared_steps++;
    if (got[41] != step_first(want) || got[39:32] != step_tag(want))
      bad = 1'b1;
    if (check_last && got[40] != step_last(want))
      bad = 1'b1;
    if (check_samples && compare_samples && !expect_loose[f] && got[31:0] != want[31:0])
      bad = 1'b1;
    if (bad)
      miss($sformatf("fragment %0d step %0d: got first %0d last %0d tag %02x s1 %04x s0 %04x, want first %0d last %0d tag %02x s1 %04x s0 %04x",
                     f, pos, got[41], got[40], got[39:32], got[31:16], got[15:0],
                     step_first(want), step_last(want), step_tag(want), want[31:16], want[15:0]));
  endfunction

  function automatic void close_fragment(input int f, input bit got_last, input bit by_reset);
    int n = received[f];
    int m = expect_steps[f];
    bit early;
    int tail;
    if (monitor_current == f)
      monitor_current = -1;
    evaluated[f] = 1'b1;

    if (frag_flags[f][3]) begin
      early = got_last && n < m;
      tail = early ? 8 + ((coarse_skew(frag_desc[f]) > 0) ? (coarse_skew(frag_desc[f]) + 1) / 2 : 0) : 0;
      for (int pos = 0; pos < n; pos++)
        compare_step(f, pos, pos < n - tail, !(early && pos == n - 1));
      if (early && !by_reset)
        status_must[OVERRUN] = 1'b1;
      if (!got_last && !by_reset)
        miss($sformatf("fragment %0d stopped after %0d steps without aln_last", f, n));
    end else if (n != m) begin
      miss($sformatf("fragment %0d (tag %02x) gave %0d of %0d steps%s", f, frag_desc[f][7:0], n, m,
                     choose(by_reset, " before a core reset", "")));
    end else if (got_last) begin
      steady_steps += n;
      steady_cycles += last_seen[f] - first_seen[f] + 1;
    end

    if (!by_reset && n > 0) begin
      aligned_since_reset++;
      if (frag_pairs[f] > max_pairs(frag_desc[f]))
        status_must[FRAMING] = 1'b1;
    end
  endfunction

  // a fragment that gave no output at all
  function automatic void skip_fragment(input int g);
    if (evaluated[g] || !started[g])
      return;
    evaluated[g] = 1'b1;

    // Without steps, an overrun drop looks like an accepted fragment
    if (expect_steps[g] == 0 && frag_flags[g][1:0] == 2'b00 && frag_flags[g][3]) begin
      either_since_reset++;
      if (frag_pairs[g] > max_pairs(frag_desc[g]))
        status_may[FRAMING] = 1'b1;
    end else if (expect_steps[g] == 0 && frag_flags[g][1:0] == 2'b00) begin
      aligned_since_reset++;
      if (frag_pairs[g] > max_pairs(frag_desc[g]))
        status_must[FRAMING] = 1'b1;
    end else if (expect_steps[g] == 0) begin
      dropped_since_reset++;
      if (frag_flags[g][1])
        status_must[PAIRING] = 1'b1;
      else if (frag_flags[g][0])
        status_must[NO_DESC] = 1'b1;
    end else if (frag_flags[g][3]) begin
      dropped_since_reset++;
      status_must[OVERRUN] = 1'b1;
    end else begin
      miss($sformatf("fragment %0d (tag %02x) gave no output", g, frag_desc[g][7:0]));
    end
  endfunction

  // next streamed fragment with output, passing over ones that may be cut away entirely
  function automatic int find_fragment(input logic [7:0] tag);
    int candidate = -1;
    for (int g = monitor_next; g < frag_count; g++) begin
      if (!started[g])
        break;
      if (expect_steps[g] == 0)
        continue;
      if (candidate < 0)
        candidate = g;
      if (frag_desc[g][7:0] == tag)
        return g;
      if (!frag_flags[g][3])
        break;
    end
    return candidate;
  endfunction

  function automatic void monitor_output();
    int f;
    int pos;
    last_output_cycle = core_cycle;
    if (aln_first) begin
      if (monitor_current >= 0)
        close_fragment(monitor_current, 1'b0, 1'b0);
      f = find_fragment(aln_tag);
      if (f < 0) begin
        miss($sformatf("aligned step with tag %02x but no streamed fragment left to give it", aln_tag));
        return;
      end
      for (int g = monitor_next; g < f; g++)
        skip_fragment(g);
      monitor_current = f;
      monitor_next = f + 1;
      received[f] = 0;
      first_seen[f] = core_cycle;
    end
    if (monitor_current < 0) begin
      miss($sformatf("aligned step (tag %02x) outside a fragment", aln_tag));
      return;
    end

    f = monitor_current;
    pos = received[f];
    if (pos >= expect_steps[f]) begin
      miss($sformatf("fragment %0d gave more than its %0d steps", f, expect_steps[f]));
      monitor_current = -1;
      return;
    end
    received_mem[expect_first[f] + pos] = {aln_first, aln_last, aln_tag, aln_sample1, aln_sample0};
    received[f]++;
    last_seen[f] = core_cycle;
    if (!frag_flags[f][3])
      compare_step(f, pos, 1'b1, 1'b1);
    if (aln_last) begin
      last_given[f] = 1'b1;
      last_time[f] = $realtime;
      close_fragment(f, 1'b1, 1'b0);
    end
  endfunction

  // first cycle of a core reset: everything in flight is gone
  function automatic void monitor_reset();
    if (monitor_current >= 0) begin
      if (!frag_flags[monitor_current][3])
        miss($sformatf("fragment %0d cut by a core reset but not flagged", monitor_current));
      close_fragment(monitor_current, 1'b0, 1'b1);
    end
    for (int g = monitor_next; g < frag_count && started[g]; g++) begin
      if (!evaluated[g] && expect_steps[g] > 0 && !frag_flags[g][3])
        miss($sformatf("fragment %0d lost by a core reset but not flagged", g));
      evaluated[g] = 1'b1;
      monitor_next = g + 1;
    end
    status_must = '0;
    status_may = '0;
    aligned_since_reset = 0;
    dropped_since_reset = 0;
    either_since_reset = 0;
  endfunction

  // COUNT against the fragments since the last core reset
  function automatic bit count_matches(input logic [31:0] count);
    int aligned = int'(count[15:0]);
    int dropped = int'(count[31:16]);
    return aligned >= aligned_since_reset && dropped >= dropped_since_reset &&
           aligned + dropped == aligned_since_reset + dropped_since_reset + either_since_reset;
  endfunction

  function automatic string count_wanted();
    return $sformatf("aligned %0d dropped %0d%s", aligned_since_reset, dropped_since_reset,
                     choose(either_since_reset > 0, $sformatf(" and %0d more in either field", either_since_reset), ""));
  endfunction

  function automatic void monitor_finish();
    if (monitor_current >= 0) begin
      miss($sformatf("fragment %0d has no aln_last", monitor_current));
      close_fragment(monitor_current, 1'b0, 1'b0);
    end
    for (int g = monitor_next; g < frag_count && started[g]; g++)
      skip_fragment(g);
    monitor_next = frag_count;
  endfunction

  function automatic void core_monitor();
    bit in_reset = !core_rst_n;
    logic [41:0] aligned_now = {aln_sample0, aln_sample1, aln_first, aln_last, aln_tag};

    desc_transfer = desc_valid && desc_ready_prev && !core_reset_q_prev && !in_reset;
    reset_cycle = in_reset ? reset_cycle + 1 : 0;
    if (in_reset) begin
      if (desc_ready && powered_up)
        miss($sformatf("desc_ready high in cycle %0d of a core reset", reset_cycle));
      if (aln_valid && powered_up)
        miss($sformatf("aln_valid high in cycle %0d of a core reset", reset_cycle));
      if (!core_reset_q_prev)
        monitor_reset();
      slot_full = 1'b0;
      front_busy = 1'b0;
      slot_empty_since = core_cycle;
    end else begin
      if (core_reset_q_prev && !desc_ready)
        miss("desc_ready low in the first cycle after core reset");

      // descriptor slot
      if (desc_transfer) begin
        slot_full = 1'b1;
        if (desc_ready)
          miss("desc_ready high in the cycle after a descriptor transfer");
        descriptor_taken();
      end else if (slot_full && desc_ready) begin
        miss("desc_ready high while the descriptor slot is full");
      end

      // a start outside a fragment takes the descriptor, one inside is ignored
      if (!front_busy && (fe0_start || fe1_start)) begin
        if (slot_full) begin
          slot_full = 1'b0;
          slot_empty_since = core_cycle;
        end
        front_busy = !(fe0_end || fe1_end);
      end else if (front_busy && (fe0_end || fe1_end)) begin
        front_busy = 1'b0;
      end
      if (!slot_full && !desc_ready && core_cycle >= slot_empty_since + 3) begin
        if (!ready_low_reported)
          miss($sformatf("desc_ready low while the descriptor slot is empty (since cycle %0d)", slot_empty_since));
        ready_low_reported = 1'b1;
      end else begin
        ready_low_reported = 1'b0;
      end

      // aligned samples
      if (aln_valid)
        monitor_output();
      else if (!core_reset_q_prev && aligned_now != aligned_prev)
        miss($sformatf("aligned outputs changed while aln_valid low: %h -> %h", aligned_prev, aligned_now));
    end
    aligned_prev = aligned_now;
    desc_ready_prev = desc_ready;
    core_reset_q_prev = in_reset;
  endfunction

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  localparam int GATE_READER0    = 0;
  localparam int GATE_READER1    = 1;
  localparam int GATE_ALIGN      = 2;
  localparam int LINGER          = 3;
  localparam int SEQUENCER_START = 2;
  localparam int SEQUENCER_TAIL  = 6;
  localparam int GATE_RESET      = 3;
  localparam int GATE_START0     = 4;
  localparam int ZERO_STEP_SPAN  = 256;

  // enables as the taps in the gate cells see them, with +root_gates only
  bit          root_gate_check = 1'b0;
  logic [2:0]  root_enable;
  int          root_taps [3] = '{0, 0, 0};

  // per core cycle: start flags, reset, enables
  logic [5:0]  gate_record [$];
  int          gate_mismatches = 0;

  function automatic void record_gates();
    if (root_gate_check)
      gate_record.push_back({fe1_start, fe0_start, !core_rst_n, root_enable});
  endfunction

  function automatic string gate_name(input int gate);
    case (gate)
      GATE_READER0: return "gate_reader0";
      GATE_READER1: return "gate_reader1";
      default:      return "gate_align";
    endcase
  endfunction

  function automatic void gate_miss(input int gate, input bit value, input longint from, input longint to);
    gate_mismatches++;
    miss($sformatf("root gate enable %s %s in cycles %0d to %0d, want %s",
                   gate_name(gate), choose(value, "high", "low"), from, to, choose(value, "low", "high")));
  endfunction

  // Each enable is high in the cycles of its causes and the LINGER cycles
  // after them, and low in all others. The sequencer is busy from
  // SEQUENCER_START cycles after a fragment is accepted until SEQUENCER_TAIL
  // cycles after its last step, one more with a save, or until a core reset.
  // A fragment is taken as accepted when it gave a step. One that gave none
  // and may have been cut by a reset before its first step leaves gate_align
  // free until that reset; the readers are then held to gate_align as seen.
  // An accepted fragment without steps has no last step to time its end by,
  // so it leaves gate_align free until the next fragment is accepted, for at
  // most ZERO_STEP_SPAN cycles beyond its own pairs. The same holds when it
  // may have been cut, since it may then also have been dropped.
  function automatic void check_root_gates();
    int      cycles = gate_record.size();
    bit      reset_at [] = new[cycles + 2];
    bit      busy_must [] = new[cycles + 2];
    bit      busy_may [] = new[cycles + 2];
    longint  first_cycle = 0;
    longint  last_reset = -100;
    longint  last_busy = -100;
    longint  last_may = -100;
    longint  last_start [2] = '{-100, -100};
    longint  wrong_from [3] = '{0, 0, 0};
    bit      wrong_value [3];
    longint  open_cycles [3] = '{0, 0, 0};
    longint  checked = 0;
    logic [5:0] entry;
    bit      align_want;
    bit      align_known;
    bit      want [3];

    for (int gate = 0; gate < 3; gate++)
      if (root_taps[gate] != 1) begin
        miss($sformatf("root gate %s found %0d times in the design, want once", gate_name(gate), root_taps[gate]));
        return;
      end

    for (int c = 1; c <= cycles; c++) begin
      reset_at[c] = gate_record[c - 1][GATE_RESET];
      if (reset_at[c] && first_cycle == 0)
        first_cycle = c;
    end
    if (first_cycle == 0) begin
      miss("no core reset recorded, root gates not checked");
      return;
    end

    // sequencer busy from the fragments
    for (int f = 0; f < frag_count; f++) begin
      longint accepted;
      longint cut;
      longint busy_end;
      if (!started[f])
        continue;
      accepted = start_cycle[f] + 1;
      cut = cycles;
      for (longint c = accepted + 1; c <= cycles; c++)
        if (reset_at[c]) begin
          cut = c;
          break;
        end
      if (received[f] > 0) begin
        busy_end = last_given[f] ? last_seen[f] + SEQUENCER_TAIL + longint'(frag_desc[f][10]) : cut;
        if (busy_end > cut)
          busy_end = cut;
        for (longint c = accepted + SEQUENCER_START; c <= busy_end; c++)
          busy_must[c] = 1'b1;
      end else if (expect_steps[f] == 0 && frag_flags[f][1:0] == 2'b00) begin
        busy_end = accepted + frag_pairs[f] + ZERO_STEP_SPAN;
        if (busy_end > cut)
          busy_end = cut;
        for (int g = f + 1; g < frag_count; g++)
          if (started[g] && frag_flags[g][1:0] == 2'b00) begin
            if (start_cycle[g] + 1 + SEQUENCER_START < busy_end)
              busy_end = start_cycle[g] + 1 + SEQUENCER_START;
            break;
          end
        for (longint c = accepted + SEQUENCER_START; c <= busy_end; c++)
          busy_may[c] = 1'b1;
      end else if (frag_flags[f][3] && cut < cycles) begin
        busy_end = cut;
        for (int g = f + 1; g < frag_count; g++)
          if (started[g] && received[g] > 0 && first_seen[g] < busy_end)
            busy_end = first_seen[g];
        if (busy_end == cut)
          for (longint c = accepted + SEQUENCER_START; c <= busy_end; c++)
            busy_may[c] = 1'b1;
      end
    end

    // cycle by cycle from the first reset
    for (longint c = first_cycle; c <= cycles; c++) begin
      entry = gate_record[c - 1];
      if (reset_at[c])
        last_reset = c;
      if (busy_must[c])
        last_busy = c;
      if (busy_may[c])
        last_may = c;
      for (int r = 0; r < 2; r++)
        if (entry[GATE_START0 + r])
          last_start[r] = c;

      align_want = (c - last_reset <= LINGER) || (c - last_busy <= LINGER);
      align_known = align_want || (c - last_may > LINGER);
      want[GATE_ALIGN] = align_known ? align_want : entry[GATE_ALIGN];
      for (int r = 0; r < 2; r++)
        want[r] = want[GATE_ALIGN] || (c - last_start[r] <= LINGER);

      checked++;
      for (int gate = 0; gate < 3; gate++) begin
        bit wrong = entry[gate] != want[gate];
        if (entry[gate])
          open_cycles[gate]++;
        if (wrong_from[gate] != 0 && (!wrong || entry[gate] != wrong_value[gate])) begin
          gate_miss(gate, wrong_value[gate], wrong_from[gate], c - 1);
          wrong_from[gate] = 0;
        end
        if (wrong && wrong_from[gate] == 0) begin
          wrong_from[gate] = c;
          wrong_value[gate] = entry[gate];
        end
      end
    end
    for (int gate = 0; gate < 3; gate++)
      if (wrong_from[gate] != 0)
        gate_miss(gate, wrong_value[gate], wrong_from[gate], cycles);

    $display("root gates: %0d cycles checked, open %0d, %0d and %0d of them (reader 0, reader 1, align), %0d mismatches",
             checked, open_cycles[GATE_READER0], open_cycles[GATE_READER1], open_cycles[GATE_ALIGN], gate_mismatches);
  endfunction

  // ==========================================================================
  // Core domain driver
  // ==========================================================================

  bit      config_ready = 1'b1;
  bit      servo_noise = 1'b1;
  bit      stray_in_drops = 1'b0;
  bit      reset_done_before [FRAG_LIMIT];
  int      reset_soon_count = 0;
  int      reset_end_count = 0;
  bit      core_reset_active = 1'b0;
  realtime core_reset_start_time = 0.0;
  realtime core_reset_end_time = 0.0;
  bit      fabric_trial_active = 1'b0;
  int      companion_handled = 0;

  function automatic void descriptor_taken();
    int owner = desc_owner;
    desc_taken[owner] = 1'b1;
    desc_valid = 1'b0;
    desc_owner = -1;
    if (early_descriptors && !frag_flags[owner][0])
      queue_descriptor(owner + 1, core_cycle);
  endfunction

  function automatic void present_descriptor(input int g);
    desc_valid = 1'b1;
    desc_data = frag_desc[g];
    desc_owner = g;
  endfunction

  function automatic void queue_descriptor(input int g, input longint not_before);
    if (g >= stream_end || frag_flags[g][0] || frag_flags[g][2])
      return;
    if (desc_taken[g] || desc_owner == g || desc_waiting == g || desc_owner >= 0 || desc_waiting >= 0)
      return;
    desc_waiting = g;
    desc_not_before = not_before;
  endfunction

  task automatic core_step();
    @(core_tick);
    if (!desc_valid && desc_waiting >= 0 && core_cycle >= desc_not_before && core_rst_n) begin
      present_descriptor(desc_waiting);
      desc_waiting = -1;
    end
    if (!desc_valid)
      desc_data = {16'($urandom), 32'($urandom)};
    fe0_start = 1'b0;
    fe1_start = 1'b0;
    fe0_end = 1'b0;
    fe1_end = 1'b0;
    fe0_sample = servo_noise ? 16'($urandom) : 16'd0;
    fe1_sample = servo_noise ? 16'($urandom) : 16'd0;
  endtask

  // a fragment with no descriptor, started in the current cycle
  task automatic drive_stray_fragment(input int pairs);
    for (int p = 0; p < pairs; p++) begin
      if (p > 0)
        core_step();
      fe0_sample = 16'($urandom);
      fe1_sample = 16'($urandom);
      fe0_start = (p == 0);
      fe1_start = (p == 0);
      fe0_end = (p == pairs - 1);
      fe1_end = (p == pairs - 1);
    end
    dropped_since_reset++;
    status_must[NO_DESC] = 1'b1;
  endtask

  // starts with core_rst_n low in the next cycle, ends in the last cycle of reset
  task automatic core_reset_sequence(input int f);
    int kind = core_resets % RESET_KINDS;
    core_step();
    for (int g = 0; g < frag_count; g++)
      if (!started[g])
        desc_taken[g] = 1'b0;
    desc_valid = 1'b0;
    desc_owner = -1;
    desc_waiting = -1;
    config_ready = 1'b0;
    core_rst_n = 1'b0;
    core_reset_start_time = $realtime + core_period / 2.0;
    core_reset_active = 1'b1;
    core_resets++;
    for (int i = 1; i < reset_length[kind]; i++) begin
      core_step();
      core_rst_n = 1'b0;
    end
    core_step();
    core_rst_n = 1'b1;
    core_reset_end_time = $realtime + core_period / 2.0;
    core_reset_active = 1'b0;
    reset_end_count++;

    // an access on the port in the last cycle of reset
    if (reset_stray[kind]) begin
      if (!frag_flags[f][0]) begin
        desc_waiting = f;
        desc_not_before = core_cycle + 1;
      end
      drive_stray_fragment(4);
    end else if (!frag_flags[f][0]) begin
      present_descriptor(f);
    end
  endtask

  task automatic announce_and_reset(input int f);
    reset_soon_count++;
    repeat (6)
      core_step();
    core_reset_sequence(f);
  endtask

  function automatic bit earlier_outputs_done(input int f);
    for (int g = 0; g < f; g++)
      if (started[g] && expect_steps[g] > 0 && !frag_flags[g][3])
        if (!evaluated[g] || core_cycle < last_seen[g] + 64)
          return 1'b0;
    return !fabric_trial_active;
  endfunction

  task automatic wait_start(input int f);
    int idle = 0;
    bit counting;
    queue_descriptor(f, core_cycle + 1);
    forever begin
      core_step();
      counting = (frag_flags[f][0] || desc_taken[f]) && config_ready;
      if (counting && idle >= frag_gap[f])
        break;
      if (counting)
        idle++;
    end
  endtask

  task automatic drive_fragment(input int f);
    int pairs = frag_pairs[f];
    int reset_pair = -1;
    bit reset_next = (f + 1 < stream_end) && frag_flags[f + 1][2] && frag_flags[f][3] && !reset_done_before[f + 1];
    for (int p = 0; p < pairs; p++) begin
      if (p > 0)
        core_step();
      {fe1_sample, fe0_sample} = frag_mem[frag_line[f] + p][31:0];
      fe0_start = (p == 0);
      fe1_start = (p == 0) && !frag_flags[f][1];
      fe0_end = (p == pairs - 1);
      fe1_end = (p == pairs - 1);

      // both starts again in the middle of a dropped fragment, to be ignored
      if (stray_in_drops && frag_flags[f][0] && p == pairs / 2 && p + 1 < pairs) begin
        fe0_start = 1'b1;
        fe1_start = 1'b1;
      end

      if (p == 0) begin
        started[f] = 1'b1;
        start_cycle[f] = core_cycle;
        start_time[f] = $realtime;
        if (frag_flags[f][3])
          status_may[OVERRUN] = 1'b1;
        queue_descriptor(f + 1, core_cycle + 1);
      end

      // core reset inside a fragment that may be cut
      if (reset_next) begin
        if (reset_pair < 0 && p >= pairs / 2 && p + 8 < pairs && earlier_outputs_done(f)) begin
          reset_pair = p + 6;
          reset_soon_count++;
        end
        if (p == reset_pair) begin
          core_reset_sequence(f + 1);
          reset_done_before[f + 1] = 1'b1;
          return;
        end
      end
    end
  endtask

  task automatic stream_fragments(input int first, input int last);
    stream_end = last;
    for (int f = first; f < last; f++) begin
      if (frag_flags[f][2] && !reset_done_before[f]) begin
        while (!earlier_outputs_done(f))
          core_step();
        announce_and_reset(f);
        reset_done_before[f] = 1'b1;
      end
      wait_start(f);
      drive_fragment(f);
    end
    core_step();
  endtask

  function automatic bit expected_outputs_done();
    for (int g = 0; g < frag_count; g++)
      if (started[g] && expect_steps[g] > 0 && !frag_flags[g][3] && !evaluated[g])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_traffic_done();
    while (!expected_outputs_done())
      core_step();
    while (core_cycle < last_output_cycle + 400)
      core_step();
  endtask

  // ==========================================================================
  // AHB master and fabric domain monitor
  // ==========================================================================

  typedef enum logic [1:0] {BUS_IDLE, BUS_ADDRESS, BUS_DATA} bus_state_t;

  event        fabric_tick;
  bus_state_t  bus_state = BUS_IDLE;
  bit          bus_locked = 1'b0;
  int          fabric_reset_left = 8;
  bit          fabric_reset_q_prev = 1'b1;
  logic        hreadyout_prev = 1'b1;
  bit          irq_seen = 1'b0;

  bit          request_valid = 1'b0;
  int          request_id = 0;
  int          next_id = 0;
  logic [11:0] request_addr;
  logic        request_write;
  logic [2:0]  request_size;
  logic [1:0]  request_trans;
  logic        request_sel;
  logic [31:0] request_wdata;

  int          active_id;
  bit          active_data_phase;
  logic [31:0] active_wdata;
  int          active_wait;
  bit          error_first;

  bit          result_done    [RESULT_SLOTS];
  logic [31:0] result_rdata   [RESULT_SLOTS];
  logic        result_error   [RESULT_SLOTS];
  bit          result_aborted [RESULT_SLOTS];
  realtime     result_taken   [RESULT_SLOTS];
  realtime     result_ended   [RESULT_SLOTS];

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    fabric_monitor_and_drive();
    -> fabric_tick;
  end

  function automatic void finish_transfer(input logic [31:0] rdata, input logic error, input bit aborted);
    int slot = active_id % RESULT_SLOTS;
    result_rdata[slot] = rdata;
    result_error[slot] = error;
    result_aborted[slot] = aborted;
    result_ended[slot] = $realtime + 1.0;
    result_done[slot] = 1'b1;
    bus_state = BUS_IDLE;
    ahb_transfers++;
  endfunction

  function automatic void drive_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endfunction

  function automatic void fabric_monitor_and_drive();
    bit in_reset = !fabric_rst_n;

    // address phase of the previous cycle
    if (bus_state == BUS_ADDRESS && hreadyout_prev && !in_reset) begin
      result_taken[active_id % RESULT_SLOTS] = $realtime - 1.0;
      if (active_data_phase) begin
        bus_state = BUS_DATA;
        active_wait = 0;
        error_first = 1'b0;
      end else begin
        finish_transfer('0, 1'b0, 1'b0);
      end
    end

    // data phase of this cycle
    if (bus_state == BUS_DATA) begin
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first)
          miss("ERROR response without its first cycle");
        if (!ahb_hresp && error_first)
          miss("ERROR response not held in its second cycle");
        finish_transfer(ahb_hrdata, ahb_hresp, 1'b0);
      end else begin
        if (error_first)
          miss("ERROR response longer than two cycles");
        error_first = ahb_hresp;
        active_wait++;
        if (active_wait == 20000) begin
          miss($sformatf("AHB transfer to %03x never completed", ahb_haddr));
          finish_transfer('0, 1'b1, 1'b1);
        end
      end
    end else if (!in_reset && !fabric_reset_q_prev) begin
      if (!ahb_hreadyout)
        miss("ahb_hreadyout low with no transfer pending");
      if (ahb_hresp)
        miss("ahb_hresp high with no transfer pending");
    end
    if (ahb_irq && !in_reset)
      irq_seen = 1'b1;
    hreadyout_prev = ahb_hreadyout;
    fabric_reset_q_prev = in_reset;

    // drive this cycle
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      fabric_rst_n = 1'b0;
      if (bus_state != BUS_IDLE)
        finish_transfer('0, 1'b1, 1'b1);
      drive_bus_idle();
    end else begin
      fabric_rst_n = 1'b1;
      if (bus_state == BUS_IDLE && request_valid) begin
        ahb_hsel = request_sel;
        ahb_htrans = request_trans;
        ahb_haddr = request_addr;
        ahb_hwrite = request_write;
        ahb_hsize = request_size;
        active_id = request_id;
        active_data_phase = request_sel && request_trans[1];
        active_wdata = request_wdata;
        request_valid = 1'b0;
        bus_state = BUS_ADDRESS;
      end else if (bus_state == BUS_DATA) begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwdata = active_wdata;
      end else if (bus_state == BUS_IDLE) begin
        drive_bus_idle();
      end
    end
  endfunction

  task automatic bus_lock();
    while (bus_locked)
      @(fabric_tick);
    bus_locked = 1'b1;
  endtask

  function automatic void bus_unlock();
    bus_locked = 1'b0;
  endfunction

  task automatic ahb_post(input logic [11:0] addr, input logic write, input logic [2:0] size, input logic [1:0] trans,
                          input logic sel, input logic [31:0] wdata, output int id);
    while (request_valid)
      @(fabric_tick);
    id = next_id;
    next_id++;
    result_done[id % RESULT_SLOTS] = 1'b0;
    request_addr = addr;
    request_write = write;
    request_size = size;
    request_trans = trans;
    request_sel = sel;
    request_wdata = wdata;
    request_id = id;
    request_valid = 1'b1;
  endtask

  task automatic ahb_wait(input int id, output logic [31:0] rdata, output logic error, output bit aborted);
    while (!result_done[id % RESULT_SLOTS])
      @(fabric_tick);
    rdata = result_rdata[id % RESULT_SLOTS];
    error = result_error[id % RESULT_SLOTS];
    aborted = result_aborted[id % RESULT_SLOTS];
  endtask

  task automatic ahb_raw(input logic [11:0] addr, input logic write, input logic [2:0] size, input logic [1:0] trans,
                         input logic sel, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic error, output bit aborted, output realtime taken);
    int id;
    bus_lock();
    ahb_post(addr, write, size, trans, sel, wdata, id);
    ahb_wait(id, rdata, error, aborted);
    taken = result_taken[id % RESULT_SLOTS];
    bus_unlock();
  endtask

  task automatic ahb_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit aborted);
    realtime taken;
    ahb_raw(addr, write, 3'd2, HTRANS_NONSEQ, 1'b1, wdata, rdata, error, aborted, taken);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    ahb_access(addr, 1'b1, data, rdata, error, aborted);
    if (error || aborted)
      miss($sformatf("AHB write of %08x to %03x ended with %s", data, addr, choose(aborted, "abort", "ERROR")));
    shadow_write(addr, data);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit aborted;
    ahb_access(addr, 1'b0, '0, data, error, aborted);
    if (error || aborted)
      miss($sformatf("AHB read of %03x ended with %s", addr, choose(aborted, "abort", "ERROR")));
  endtask

  // for transfers that may meet a restart
  task automatic ahb_write_retry(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_access(addr, 1'b1, data, rdata, error, aborted);
      if (!error && !aborted) begin
        shadow_write(addr, data);
        return;
      end
      repeat (2)
        @(fabric_tick);
    end
    miss($sformatf("AHB write to %03x never ended OKAY", addr));
  endtask

  task automatic ahb_read_retry(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit aborted;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_access(addr, 1'b0, '0, data, error, aborted);
      if (!error && !aborted)
        return;
      repeat (2)
        @(fabric_tick);
    end
    miss($sformatf("AHB read of %03x never ended OKAY", addr));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data != want)
      miss($sformatf("%s: read %03x gave %08x, want %08x", what, addr, data, want));
  endtask

  task automatic read_entry(input logic [11:0] base, input int index, output logic [63:0] entry);
    ahb_read(base + 12'(8 * index), entry[31:0]);
    ahb_read(base + 12'(8 * index + 4), entry[63:32]);
  endtask

  task automatic read_entry_retry(input logic [11:0] base, input int index, output logic [63:0] entry);
    logic error_low;
    logic error_high;
    bit aborted_low;
    bit aborted_high;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_access(base + 12'(8 * index), 1'b0, '0, entry[31:0], error_low, aborted_low);
      ahb_access(base + 12'(8 * index + 4), 1'b0, '0, entry[63:32], error_high, aborted_high);
      if (!error_low && !error_high && !aborted_low && !aborted_high)
        return;
      repeat (2)
        @(fabric_tick);
    end
    miss($sformatf("AHB read of entry %03x never ended OKAY", base + 12'(8 * index)));
  endtask

  task automatic write_entry(input logic [11:0] base, input int index, input logic [63:0] entry);
    ahb_write(base + 12'(8 * index), entry[31:0]);
    ahb_write(base + 12'(8 * index + 4), entry[63:32]);
  endtask

  task automatic check_entry(input logic [11:0] base, input int index, input logic [63:0] want, input string what);
    logic [63:0] entry;
    read_entry(base, index, entry);
    if (entry != want)
      miss($sformatf("%s: entry %03x read %016x, want %016x", what, base + 12'(8 * index), entry, want));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic logic [31:0] register_mask(input logic [11:0] addr);
    case (addr)
      REG_IRQ_ENABLE: return 32'h0000_001F;
      REG_EQ0:        return 32'h00FF_FFFF;
      REG_EQ1:        return 32'h00FF_FFFF;
      REG_SLICER:     return 32'h0000_03FF;
      REG_GAINS:      return 32'h0000_77FF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    int index = int'(addr[10:3]) & 127;
    if (addr < SEED_BASE) begin
      if (addr[11:5] == 7'd0)
        config_register[addr[4:2]] = data & register_mask(addr);
    end else if (addr[2] == 1'b0) begin
      write_holding = data;
    end else if (addr < STATE_BASE) begin
      seed_shadow[index] = {data, write_holding};
      seed_known[index] = 1'b1;
    end else if (addr < 12'hC00) begin
      state_shadow[index] = {data, write_holding};
      state_known[index] = 1'b1;
    end
  endfunction

  function automatic void reset_shadows();
    config_register[0] = '0;
    config_register[1] = '0;
    config_register[2] = 32'h0000_0020;
    config_register[3] = 32'h0000_0020;
    config_register[4] = 32'd40;
    config_register[5] = 32'h0000_03E7;
    config_register[6] = '0;
    config_register[7] = '0;
  endfunction

  task automatic apply_config(input bit retry);
    for (int i = 1; i <= config_count; i++)
      if (retry)
        ahb_write_retry(config_mem[i][43:32], config_mem[i][31:0]);
      else
        ahb_write(config_mem[i][43:32], config_mem[i][31:0]);
  endtask

  // every register and entry the configuration wrote reads back
  task automatic check_config();
    for (int i = 1; i <= config_count; i++) begin
      logic [11:0] addr = config_mem[i][43:32];
      if (addr >= REG_IRQ_ENABLE && addr <= REG_GAINS)
        check_read(addr, config_register[addr[4:2]], "configuration register");
    end
    for (int index = 0; index < 128; index++) begin
      if (seed_known[index])
        check_entry(SEED_BASE, index, seed_shadow[index], "configured seed");
      if (state_known[index])
        check_entry(STATE_BASE, index, state_shadow[index], "configured state");
    end
  endtask

  task automatic setup_case(input string name);
    load_case(name, 0);
    watchdog_cycles = 150000;
    for (int f = 0; f < frag_count; f++)
      watchdog_cycles += 6 * (frag_pairs[f] + frag_gap[f]);
    apply_config(1'b0);
    check_config();
    for (int i = 0; i < 4; i++)
      write_entry(SEED_BASE, spare_zone[i], spare_value[i]);
    write_entry(SEED_BASE, own_zone, OWN_SEED);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles)
      @(fabric_tick);
  endtask

  // ==========================================================================
  // End of traffic checks
  // ==========================================================================

  task automatic check_status_bits(input string when, input bit exact);
    logic [31:0] status;
    logic [4:0]  allowed = status_must | status_may;
    ahb_read(REG_STATUS, status);
    if ((status[4:0] & status_must) != status_must)
      miss($sformatf("%s: STATUS %03x lacks bits %02x", when, status, status_must & ~status[4:0]));
    if (exact && (status[4:0] & ~allowed) != 5'd0)
      miss($sformatf("%s: STATUS %03x has unexpected bits %02x", when, status, status[4:0] & ~allowed));
    if (exact && status[BUSY])
      miss($sformatf("%s: STATUS.busy set with no fragment queued", when));
    if (status[31:9] != '0 || status[7:5] != '0)
      miss($sformatf("%s: unused STATUS bits set (%08x)", when, status));
  endtask

  task automatic check_irq(input string when);
    logic [31:0] status;
    logic [31:0] enable;
    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_ENABLE, enable);
    wait_fabric(8);
    if (ahb_irq != |(status[4:0] & enable[4:0]))
      miss($sformatf("%s: ahb_irq %0d with STATUS %03x and IRQ_ENABLE %02x", when, ahb_irq, status, enable));
  endtask

  task automatic end_checks();
    logic [31:0] count;
    monitor_finish();
    check_status_bits("after traffic", 1'b1);
    ahb_read(REG_COUNT, count);
    if (!count_matches(count))
      miss($sformatf("COUNT %08x, want %s", count, count_wanted()));
    check_irq("after traffic");
  endtask

  // ==========================================================================
  // Reset companions on the fabric side
  // ==========================================================================

  // AHB around every core reset: in flight, during, first cycle after, then configuration again
  task automatic reset_companion();
    int handled = 0;
    bit entry_written;
    string notes;
    logic [31:0] data;
    logic [63:0] entry;
    logic error;
    bit aborted;
    realtime taken;
    int kind;
    forever begin
      wait (reset_soon_count > handled);
      kind = handled % RESET_KINDS;
      entry_written = 1'b0;
      notes = "";

      if (reset_inflight[kind]) begin
        ahb_raw(SEED_BASE + 12'(8 * spare_zone[2]), 1'b0, 3'd2, HTRANS_NONSEQ, 1'b1, '0, data, error, aborted, taken);
        if (!error && !aborted && data != spare_value[2][31:0])
          miss($sformatf("read in flight across a core reset gave %08x, want %08x", data, spare_value[2][31:0]));
        notes = {notes, $sformatf(", read in flight %s", choose(error, "ERROR", "OKAY"))};
      end

      if (reset_length[kind] >= 6) begin
        wait (core_reset_active || reset_end_count > handled);
        if (core_reset_active) begin
          ahb_raw(SEED_BASE + 12'(8 * spare_zone[2] + 4), 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, ~spare_value[2][63:32],
                  data, error, aborted, taken);
          if (taken > core_reset_start_time + 0.05 && (core_reset_active || taken < core_reset_end_time - 0.05) && !error)
            miss("AHB write during a core reset did not end with ERROR");
          entry_written = !error || aborted;
          notes = {notes, $sformatf(", write taken %0.1f ns into the reset %s", taken - core_reset_start_time,
                                    choose(error, "ERROR", "OKAY"))};
        end

        // once the fabric side has seen the reset, a new transfer ends with ERROR at once
        while (core_reset_active && $realtime < core_reset_start_time + 10.0)
          @(fabric_tick);
        if (core_reset_active) begin
          ahb_raw(SEED_BASE + 12'(8 * spare_zone[2] + 4), 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, ~spare_value[2][63:32] ^ 32'h1,
                  data, error, aborted, taken);
          if ((core_reset_active || taken < core_reset_end_time - 0.05) && !error)
            miss("AHB write late in a core reset did not end with ERROR");
          entry_written = entry_written || !error || aborted;
          notes = {notes, $sformatf(", write taken %0.1f ns into the reset %s", taken - core_reset_start_time,
                                    choose(error, "ERROR", "OKAY"))};
        end
      end

      // first fabric cycle after the reset
      wait (reset_end_count > handled);
      ahb_access(REG_IRQ_ENABLE, 1'b1, 32'h0000_000A, data, error, aborted);
      notes = {notes, $sformatf(", first write after it %s", choose(error, "ERROR", "OKAY"))};
      ahb_read_retry(REG_IRQ_ENABLE, data);
      if (!aborted && data != (error ? 32'h0 : 32'hA))
        miss($sformatf("IRQ_ENABLE %08x after a write that ended with %s in the first cycle after a core reset",
                       data, choose(error, "ERROR", "OKAY")));
      read_entry_retry(SEED_BASE, spare_zone[2], entry);
      if (!entry_written && entry != spare_value[2])
        miss($sformatf("spare seed entry %016x after a core reset, want %016x (transfer with ERROR took effect)",
                       entry, spare_value[2]));
      write_entry(SEED_BASE, spare_zone[2], spare_value[2]);

      reset_shadows();
      apply_config(1'b1);
      ahb_write(REG_IRQ_ENABLE, irq_enable_value);
      check_status_bits("after core reset", 1'b0);
      if (reset_stray[kind])
        notes = {", start in its last cycle", notes};
      else
        notes = {", descriptor in its last cycle", notes};
      $display("core reset %0d: %0d cycles%s", handled, reset_length[kind], notes);
      handled++;
      companion_handled = handled;
      config_ready = 1'b1;
    end
  endtask

  // one-cycle fabric reset while a read is in flight, next transfer in the first cycle after
  task automatic fabric_reset_trial(input int trial, input bit with_write);
    int id_a;
    int id_b;
    logic [31:0] data;
    logic error;
    bit aborted;
    logic [11:0] addr_a = SEED_BASE + 12'(8 * spare_zone[trial % 2]);
    logic [11:0] addr_b = SEED_BASE + 12'(8 * spare_zone[1 - trial % 2]);
    logic [31:0] want_a = spare_value[trial % 2][31:0];
    logic [31:0] want_b = spare_value[1 - trial % 2][31:0];
    bit write_b = with_write && (trial % 3 == 2);
    logic [31:0] write_value = 32'(trial % 16) | 32'h1;

    while (!config_ready || reset_soon_count > companion_handled)
      @(fabric_tick);
    fabric_trial_active = 1'b1;
    bus_lock();
    ahb_post(addr_a, 1'b0, 3'd2, HTRANS_NONSEQ, 1'b1, '0, id_a);
    while (!result_done[id_a % RESULT_SLOTS] && !(bus_state == BUS_DATA && active_id == id_a))
      @(fabric_tick);
    for (int i = 0; i < trial % 6 && !result_done[id_a % RESULT_SLOTS]; i++)
      @(fabric_tick);

    fabric_reset_left = (trial % 4 == 3) ? 2 : 1;
    fabric_resets++;
    if (trial % 5 == 4)
      wait_fabric(fabric_reset_left + 1);
    if (write_b)
      ahb_post(REG_IRQ_ENABLE, 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, write_value, id_b);
    else
      ahb_post(addr_b, 1'b0, 3'd2, HTRANS_NONSEQ, 1'b1, '0, id_b);

    ahb_wait(id_a, data, error, aborted);
    if (!aborted && !error && data != want_a)
      miss($sformatf("fabric reset trial %0d: read A gave %08x, want %08x", trial, data, want_a));
    ahb_wait(id_b, data, error, aborted);
    if (error || aborted)
      miss($sformatf("fabric reset trial %0d: transfer in the first cycle after the reset ended with %s",
                     trial, choose(aborted, "abort", "ERROR")));
    else if (!write_b && data != want_b)
      miss($sformatf("fabric reset trial %0d: read B gave %08x, want %08x%s", trial, data, want_b,
                     choose(data == want_a, " (data of the read before the reset)", "")));
    bus_unlock();

    if (write_b) begin
      check_read(REG_IRQ_ENABLE, write_value, "write in the first cycle after a fabric reset");
      ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    end
    check_read(addr_a, want_a, "read after a fabric reset");
    fabric_trial_active = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // netlist runs start from random state, so every table is cleared here
  function automatic void clear_tables();
    for (int f = 0; f < FRAG_LIMIT; f++) begin
      started[f] = 1'b0;
      evaluated[f] = 1'b0;
      received[f] = 0;
      start_cycle[f] = 0;
      first_seen[f] = 0;
      last_seen[f] = 0;
      last_given[f] = 1'b0;
      desc_taken[f] = 1'b0;
      reset_done_before[f] = 1'b0;
      expect_steps[f] = 0;
      expect_first[f] = 0;
      expect_loose[f] = 1'b0;
    end
    for (int i = 0; i < RESULT_SLOTS; i++)
      result_done[i] = 1'b0;
    write_holding = '0;
  endfunction

  task automatic power_up();
    reset_shadows();
    for (int i = 0; i < 128; i++) begin
      seed_known[i] = 1'b0;
      state_known[i] = 1'b0;
    end
    if (run_name == "first_cycle")
      fork
        begin
          logic [31:0] data;
          logic error;
          bit aborted;
          realtime taken;
          ahb_raw(REG_EQ0, 1'b0, 3'd2, HTRANS_NONSEQ, 1'b1, '0, data, error, aborted, taken);
          if (!error && !aborted && data != 32'h20)
            miss($sformatf("read in the first cycle after power-on reset gave %08x", data));
        end
      join_none
    repeat (10)
      core_step();
    core_rst_n = 1'b1;
    core_step();
    powered_up = 1'b1;
    wait_fabric(60);
  endtask

  task automatic run_case(input string name);
    setup_case(name);
    stream_fragments(0, frag_count);
    wait_traffic_done();
    end_checks();
  endtask

  // another case after the run's own, with no reset between them
  task automatic run_appended(input string name);
    int base = frag_count;
    load_case(name, base);
    for (int f = base; f < frag_count; f++)
      watchdog_cycles += 6 * (frag_pairs[f] + frag_gap[f]);
    apply_config(1'b0);
    check_config();
    stream_fragments(base, frag_count);
    wait_traffic_done();
    end_checks();
  endtask

  task automatic run_workload();
    real figure;
    setup_case("workload");
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    stream_fragments(0, frag_count);
    wait_traffic_done();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    end_checks();
    figure = (steady_cycles > 0) ? 2.0 * real'(steady_steps) / real'(steady_cycles) : 0.0;
    $display("workload: %0d steps over %0d cycles of steady output", steady_steps, steady_cycles);
    $display("FIGURE aligned_samples_per_cycle %0.4f", figure);
    if (figure < 2.0)
      miss($sformatf("sustained rate %0.4f aligned samples per cycle per reader, want 2.0", figure));
  endtask

  task automatic run_idle();
    logic [31:0] count;
    servo_noise = 1'b0;
    setup_case("idle");
    stream_fragments(0, frag_count);
    wait_traffic_done();
    end_checks();
    irq_seen = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (6000)
      core_step();
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (irq_seen)
      miss("ahb_irq rose while idle");
    check_status_bits("after idle", 1'b1);
    ahb_read(REG_COUNT, count);
    if (!count_matches(count))
      miss($sformatf("COUNT after idle %08x, want %s", count, count_wanted()));
  endtask

  task automatic run_overrun();
    int first_copy;
    setup_case("overrun");
    irq_enable_value = 32'h1;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    irq_seen = 1'b0;
    stream_fragments(0, frag_count);
    wait_traffic_done();
    monitor_finish();
    if (!status_must[OVERRUN])
      miss("the burst caused no overrun");
    if (status_must[OVERRUN] && !irq_seen)
      miss("ahb_irq did not rise on overrun");
    check_status_bits("after the burst", 1'b1);
    check_irq("after the burst");

    // clear, then the same fragments again with room between them
    ahb_write(REG_STATUS, 32'h0000_0001);
    check_read(REG_STATUS, 32'h0, "STATUS after W1C of overrun");
    wait_fabric(8);
    if (ahb_irq)
      miss("ahb_irq still high after STATUS.overrun was cleared");
    status_must[OVERRUN] = 1'b0;
    status_may[OVERRUN] = 1'b0;
    first_copy = frag_count;
    for (int f = 0; f < 4; f++) begin
      int g = frag_count;
      frag_flags[g] = 8'h00;
      frag_gap[g] = 200;
      frag_pairs[g] = frag_pairs[f];
      frag_desc[g] = frag_desc[f];
      frag_line[g] = frag_line[f];
      expect_first[g] = expect_first[f];
      expect_steps[g] = expect_steps[f];
      expect_loose[g] = 1'b0;
      frag_count++;
    end
    stream_fragments(first_copy, frag_count);
    wait_traffic_done();
    end_checks();
  endtask

  task automatic run_backpressure();
    early_descriptors = 1'b1;
    stray_in_drops = 1'b1;
    run_case("backpressure");
  endtask

  // halves of one state entry read across a save to it
  task automatic split_read_across_save(input int slot, input int saver);
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    read_entry(STATE_BASE, slot, old_entry);
    while (!started[saver] || core_cycle < start_cycle[saver] + 100)
      @(fabric_tick);
    ahb_read(STATE_BASE + 12'(8 * slot), low);
    ahb_read(REG_STATUS, status);
    if (!status[BUSY])
      miss("STATUS.busy low while a fragment is being aligned");
    if (evaluated[saver])
      miss("split read: the saving fragment ended before the low half was read");
    while (!evaluated[saver] || core_cycle < last_seen[saver] + 200)
      @(fabric_tick);
    ahb_read(STATE_BASE + 12'(8 * slot + 4), high);
    read_entry(STATE_BASE, slot, new_entry);
    if ({high, low} != old_entry)
      miss($sformatf("slot %0d read in halves across a save gave %016x, want the entry before it %016x (after: %016x)",
                     slot, {high, low}, old_entry, new_entry));
    if (new_entry == old_entry || new_entry[63:61] != 3'b000)
      miss($sformatf("slot %0d holds %016x after the save of fragment %0d (before it %016x)", slot, new_entry, saver, old_entry));
  endtask

  // AHB on both 128x64 memories while the sequencer restores and saves
  task automatic memory_traffic(input int protected_slot_a, input int protected_slot_b);
    logic [63:0] entry;
    logic [63:0] value;
    int rounds = 0;
    while (!(expected_outputs_done() && started[stream_end - 1])) begin
      value = {$urandom, $urandom};
      write_entry(SEED_BASE, spare_zone[3], value);
      check_entry(SEED_BASE, spare_zone[3], value, "seed entry beside the sequencer");
      for (int zone = 0; zone < 128; zone++)
        if (seed_known[zone] && zone_used[zone])
          check_entry(SEED_BASE, zone, seed_shadow[zone], "seed entry read by the sequencer");
      value = {$urandom, $urandom};
      write_entry(STATE_BASE, spare_slot[0], value);
      check_entry(STATE_BASE, spare_slot[0], value, "state entry beside the sequencer");
      read_entry(STATE_BASE, protected_slot_a, entry);
      read_entry(STATE_BASE, protected_slot_b, entry);
      rounds++;
    end
    $display("ahb: %0d rounds of memory accesses beside the sequencer", rounds);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic error;
    bit aborted;
    realtime taken;
    logic [11:0] unused [5] = '{12'h01C, 12'h020, 12'h3FC, 12'hC00, 12'hFFC};
    logic [11:0] writable [5] = '{REG_IRQ_ENABLE, REG_EQ0, REG_EQ1, REG_SLICER, REG_GAINS};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
    int zones [3] = '{0, 64, 127};
    int f;
    int saver = -1;

    load_case("ahb", 0);
    watchdog_cycles = 250000;

    // power-on values, with writes to unused offsets first
    for (int i = 0; i < 5; i++)
      ahb_write(unused[i], 32'hFFFF_FFFF);
    check_read(REG_STATUS, 32'h0, "STATUS reset value");
    check_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    check_read(REG_EQ0, 32'h20, "EQ0 reset value");
    check_read(REG_EQ1, 32'h20, "EQ1 reset value");
    check_read(REG_SLICER, 32'd40, "SLICER reset value");
    check_read(REG_GAINS, 32'h3E7, "GAINS reset value");
    check_read(REG_COUNT, 32'h0, "COUNT reset value");
    for (int i = 0; i < 5; i++)
      check_read(unused[i], 32'h0, "unused offset");

    // read and write with field masks
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 4; p++) begin
        ahb_write(writable[i], patterns[p]);
        check_read(writable[i], patterns[p] & register_mask(writable[i]), "register write");
      end
    reset_shadows();
    for (int i = 0; i < 5; i++)
      ahb_write(writable[i], config_register[writable[i][4:2]]);
    ahb_write(REG_COUNT, 32'hFFFF_FFFF);
    check_read(REG_COUNT, 32'h0, "COUNT is read-only");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_read(REG_STATUS, 32'h0, "STATUS write of ones with no bit set");

    // ERROR for other sizes and unaligned addresses, without effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_raw(REG_IRQ_ENABLE, 1'b1, 3'(size), HTRANS_NONSEQ, 1'b1, 32'h5, data, error, aborted, taken);
      if (!error)
        miss($sformatf("write of size %0d did not end with ERROR", size));
      ahb_raw(REG_EQ1, 1'b0, 3'(size), HTRANS_NONSEQ, 1'b1, '0, data, error, aborted, taken);
      if (!error)
        miss($sformatf("read of size %0d did not end with ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_raw(REG_IRQ_ENABLE + 12'(offset), 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, 32'h5, data, error, aborted, taken);
      if (!error)
        miss($sformatf("unaligned write to %03x did not end with ERROR", REG_IRQ_ENABLE + 12'(offset)));
      ahb_raw(REG_EQ0 + 12'(offset), 1'b0, 3'd2, HTRANS_NONSEQ, 1'b1, '0, data, error, aborted, taken);
      if (!error)
        miss($sformatf("unaligned read of %03x did not end with ERROR", REG_EQ0 + 12'(offset)));
    end

    // HTRANS_IDLE and BUSY, and a transfer to another slave, are ignored
    ahb_raw(REG_IRQ_ENABLE, 1'b1, 3'd2, HTRANS_IDLE, 1'b1, 32'h7, data, error, aborted, taken);
    ahb_raw(REG_IRQ_ENABLE, 1'b1, 3'd2, HTRANS_BUSY, 1'b1, 32'h7, data, error, aborted, taken);
    ahb_raw(REG_IRQ_ENABLE, 1'b1, 3'd2, HTRANS_NONSEQ, 1'b0, 32'h7, data, error, aborted, taken);
    check_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ERROR, HTRANS_IDLE, BUSY and unselected writes");

    // seed and state entries through the holding registers
    for (int i = 0; i < 3; i++) begin
      if (!zone_used[zones[i]])
        write_entry(SEED_BASE, zones[i], {8'hA0 + 8'(i), 24'(zones[i]), 32'h1234_5678 ^ 32'(zones[i] * 97)});
      if (!slot_used[zones[i]])
        write_entry(STATE_BASE, zones[i], {8'h60 + 8'(i), 24'(zones[i]), 32'h8765_4321 ^ 32'(zones[i] * 89)});
    end
    for (int i = 0; i < 3; i++) begin
      if (!zone_used[zones[i]])
        check_entry(SEED_BASE, zones[i], seed_shadow[zones[i]], "seed entry write and read");
      if (!slot_used[zones[i]])
        check_entry(STATE_BASE, zones[i], state_shadow[zones[i]], "state entry write and read");
    end

    // one write holding register: low half of one entry, high half of another
    write_entry(SEED_BASE, spare_zone[0], spare_value[0]);
    write_entry(SEED_BASE, spare_zone[1], spare_value[1]);
    ahb_write(SEED_BASE + 12'(8 * spare_zone[0]), 32'hDEAD_0001);
    ahb_write(SEED_BASE + 12'(8 * spare_zone[1] + 4), 32'hBEEF_0002);
    check_entry(SEED_BASE, spare_zone[0], spare_value[0], "low half write alone");
    check_entry(SEED_BASE, spare_zone[1], 64'hBEEF_0002_DEAD_0001, "high half write with the holding register");

    // a low half write that ends with ERROR leaves the holding register alone
    ahb_write(SEED_BASE + 12'(8 * spare_zone[1]), 32'h1111_2222);
    ahb_raw(SEED_BASE + 12'(8 * spare_zone[1]), 1'b1, 3'd1, HTRANS_NONSEQ, 1'b1, 32'h3333_4444, data, error, aborted, taken);
    if (!error)
      miss("halfword write to a seed entry did not end with ERROR");
    ahb_write(SEED_BASE + 12'(8 * spare_zone[1] + 4), 32'h5555_6666);
    check_entry(SEED_BASE, spare_zone[1], 64'h5555_6666_1111_2222, "holding register after an ERROR write");

    // one read holding register: the high half comes from the last low half read
    ahb_read(SEED_BASE + 12'(8 * spare_zone[0]), data);
    ahb_read(SEED_BASE + 12'(8 * spare_zone[1]), data);
    check_read(SEED_BASE + 12'(8 * spare_zone[1] + 4), 32'h5555_6666, "high half after two low half reads");
    check_read(SEED_BASE + 12'(8 * spare_zone[1] + 4), 32'h5555_6666, "high half read twice");
    write_entry(SEED_BASE, spare_zone[0], spare_value[0]);
    write_entry(SEED_BASE, spare_zone[1], spare_value[1]);
    write_entry(SEED_BASE, own_zone, OWN_SEED);

    // case traffic with saves, AHB beside the sequencer
    apply_config(1'b0);
    check_config();
    for (int g = 0; g < frag_count && saver < 0; g++)
      if (frag_desc[g][10])
        saver = g;
    for (int g = 0; g < frag_count; g++)
      watchdog_cycles += 6 * (frag_pairs[g] + frag_gap[g]);
    stream_end = frag_count;
    fork
      stream_fragments(0, frag_count);
      begin
        if (saver >= 0)
          split_read_across_save(int'(frag_desc[saver][24:18]), saver);
        else
          miss("ahb case has no fragment that saves");
        memory_traffic(1, 2);
      end
    join
    wait_traffic_done();
    monitor_finish();
    check_status_bits("after case traffic", 1'b1);

    // sticky bits, write one to clear, interrupt
    irq_enable_value = 32'h4;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    f = add_own_fragment(8'h03, 30, 8, make_desc(8'hE1, 2'd0, 1'b0, 0, 0, 0, 0));
    stream_fragments(f, frag_count);
    wait_traffic_done();
    monitor_finish();
    check_read(REG_STATUS, 32'h4, "STATUS after an unpaired start");
    check_irq("pairing");
    if (!ahb_irq)
      miss("ahb_irq low with STATUS.pairing enabled");
    ahb_write(REG_STATUS, 32'h4);
    check_read(REG_STATUS, 32'h0, "STATUS after W1C of pairing");
    status_must = '0;
    check_irq("pairing cleared");

    irq_enable_value = 32'h2;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    f = add_own_fragment(8'h01, 30, 8, make_desc(8'hE2, 2'd0, 1'b0, 0, 0, 0, 0));
    stream_fragments(f, frag_count);
    wait_traffic_done();
    monitor_finish();
    check_read(REG_STATUS, 32'h2, "STATUS after a fragment without descriptor");
    ahb_write(REG_STATUS, 32'hD);
    check_read(REG_STATUS, 32'h2, "STATUS after W1C of other bits");
    check_irq("no_desc");
    ahb_write(REG_STATUS, 32'h2);
    check_read(REG_STATUS, 32'h0, "STATUS after W1C of no_desc");
    status_must = '0;
    check_irq("no_desc cleared");

    irq_enable_value = 32'h8;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    f = add_own_fragment(8'h00, 30, 10, make_desc(8'hE3, 2'd1, 1'b0, own_zone, 0, 0, 4));
    stream_fragments(f, frag_count);
    wait_traffic_done();
    monitor_finish();
    check_read(REG_STATUS, 32'h8, "STATUS after a fragment longer than max_pairs");
    check_irq("framing");
    ahb_write(REG_STATUS, 32'h8);
    status_must = '0;
    end_checks();
  endtask

  task automatic run_reset_core();
    bit any_reset = 1'b0;
    setup_case("reset_core");
    fork
      reset_companion();
    join_none
    for (int f = 0; f < frag_count; f++)
      any_reset |= frag_flags[f][2];
    stream_end = frag_count;
    if (!any_reset)
      announce_and_reset(0);
    stream_fragments(0, frag_count);
    wait_traffic_done();
    end_checks();
  endtask

  task automatic run_reset_fabric();
    setup_case("reset_fabric");
    fork
      reset_companion();
    join_none
    fork
      begin
        stream_fragments(0, frag_count);
        wait_traffic_done();
      end
      for (int trial = 0; trial < 12; trial++) begin
        wait_fabric(20 + (trial * 7) % 40);
        fabric_reset_trial(trial, 1'b0);
      end
    join
    end_checks();
  endtask

  task automatic run_first_cycle();
    setup_case("first_cycle");
    fork
      reset_companion();
    join_none
    for (int trial = 0; trial < 6; trial++)
      fabric_reset_trial(trial, 1'b1);
    stream_end = frag_count;
    for (int i = 0; i < 3; i++) begin
      announce_and_reset(0);
      while (!config_ready)
        core_step();
    end
    stream_fragments(0, frag_count);
    wait_traffic_done();
    end_checks();
  endtask

  // ==========================================================================
  // Configuration writes during traffic
  // ==========================================================================

  // STATUS.busy rises in the second core cycle after the start flags of an
  // accepted fragment and is low again from the seventh cycle after its last
  // step, or from the eighth when the fragment saves
  localparam int      BUSY_RISE     = 2;
  localparam int      BUSY_FALL     = 7;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam int      BUSY_MARGIN   = 100;

  logic [11:0] busy_targets [4] = '{REG_EQ0, REG_EQ1, REG_SLICER, REG_GAINS};
  int          busy_inside = 0;
  int          busy_clear = 0;
  int          busy_edge = 0;

  // core edges that begin the first busy cycle and the first cycle after it
  function automatic realtime busy_rise(input int f);
    return start_time[f] - core_high + real'(BUSY_RISE) * core_period;
  endfunction

  function automatic int busy_tail(input int f);
    return frag_desc[f][10] ? BUSY_FALL + 1 : BUSY_FALL;
  endfunction

  function automatic realtime busy_fall(input int f);
    return last_time[f] - core_high + real'(busy_tail(f)) * core_period;
  endfunction

  // latest end of busy behind a fragment without steps
  function automatic realtime zero_step_fall(input int f);
    return start_time[f] - core_high + real'(BUSY_RISE + frag_pairs[f] + ZERO_STEP_SPAN + busy_tail(f)) * core_period;
  endfunction

  // The core executes a transfer between the edge that takes it and the edge
  // that ends it. A transfer within the busy cycles of one fragment gives 1,
  // one clear of every fragment's gives 0, and any other gives -1. A fragment
  // without steps has no last step to time its fall by, so it only keeps a
  // transfer from counting as clear.
  function automatic int busy_relation(input realtime taken, input realtime ended);
    bit clear = 1'b1;
    for (int f = 0; f < frag_count; f++) begin
      if (!started[f] || (expect_steps[f] == 0 && frag_flags[f][1:0] != 2'b00))
        continue;
      if (expect_steps[f] == 0) begin
        if (busy_rise(f) < ended && taken < zero_step_fall(f))
          clear = 1'b0;
        continue;
      end
      if (busy_rise(f) <= taken && (last_given[f] ? busy_fall(f) >= ended : !evaluated[f]))
        return 1;
      if (busy_rise(f) < ended && !(last_given[f] && busy_fall(f) <= taken))
        clear = 1'b0;
    end
    return clear ? 0 : -1;
  endfunction

  task automatic ahb_timed(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                           output logic [31:0] rdata, output int relation);
    int id;
    logic error;
    bit aborted;
    bus_lock();
    ahb_post(addr, write, 3'd2, HTRANS_NONSEQ, 1'b1, wdata, id);
    ahb_wait(id, rdata, error, aborted);
    bus_unlock();
    if (error || aborted)
      miss($sformatf("AHB %s %03x ended with %s", choose(write, "write to", "read of"), addr, choose(aborted, "abort", "ERROR")));
    relation = busy_relation(result_taken[id % RESULT_SLOTS], result_ended[id % RESULT_SLOTS]);
  endtask

  // busy bit where the read is decided
  task automatic read_status(output logic [31:0] status);
    int relation;
    ahb_timed(REG_STATUS, 1'b0, '0, status, relation);
    if (relation == 1 && !status[BUSY])
      miss($sformatf("STATUS %03x read wholly inside busy without busy", status));
    if (relation == 0 && status[BUSY])
      miss($sformatf("STATUS %03x read clear of busy with busy", status));
  endtask

  // The refused flag is cleared first, so that the write's own effect shows
  task automatic busy_write(input logic [11:0] addr, input logic [31:0] value, output int relation);
    logic [31:0] old_value = config_register[addr[4:2]];
    logic [31:0] new_value = value & register_mask(addr);
    logic [31:0] data;
    logic [31:0] status;

    ahb_write(REG_STATUS, 32'h0000_0010);
    ahb_timed(addr, 1'b1, value, data, relation);
    ahb_read(addr, data);
    read_status(status);
    case (relation)
      1: begin
        busy_inside++;
        if (data != old_value)
          miss($sformatf("write of %08x to %03x inside busy was applied: reads %08x, want %08x", value, addr, data, old_value));
        if (!status[REFUSED])
          miss($sformatf("STATUS %03x without refused after a write to %03x inside busy", status, addr));
      end
      0: begin
        busy_clear++;
        if (data != new_value)
          miss($sformatf("write of %08x to %03x clear of busy was refused: reads %08x", value, addr, data));
        if (status[REFUSED])
          miss($sformatf("STATUS %03x with refused after a write to %03x clear of busy", status, addr));
        shadow_write(addr, value);
      end
      default: begin
        busy_edge++;
        if (data == new_value && !status[REFUSED])
          shadow_write(addr, value);
        else if (data != old_value || !status[REFUSED])
          miss($sformatf("write of %08x to %03x at a busy edge: reads %08x with STATUS %03x", value, addr, data, status));
      end
    endcase
  endtask

  task automatic wait_inside(input int f);
    while (!started[f] || core_cycle < start_cycle[f] + 48)
      @(fabric_tick);
  endtask

  // write that must be refused
  task automatic refused_write(input int f, input logic [11:0] addr);
    logic [31:0] value = $urandom & register_mask(addr);
    int relation;
    if (value == config_register[addr[4:2]])
      value ^= 32'h1;
    busy_write(addr, value, relation);
    if (relation != 1)
      miss($sformatf("write to %03x in fragment %0d not wholly inside busy", addr, f));
  endtask

  // writes to the four registers in turn while fragment f is aligned
  task automatic busy_train(input int f, input int first);
    int target = first;
    wait_inside(f);
    while (core_cycle + BUSY_MARGIN < start_cycle[f] + frag_pairs[f]) begin
      refused_write(f, busy_targets[target % 4]);
      target++;
    end
  endtask

  // a write taken at the first fabric edge after busy falls behind fragment f
  task automatic write_after_fall(input int f, input logic [11:0] addr, input logic [31:0] value);
    int id;
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    bit aborted;
    realtime fall;
    realtime taken;

    bus_lock();
    while (!last_given[f])
      @(fabric_tick);
    fall = busy_fall(f);

    // posted at a falling edge, driven at the next one, taken at the rising edge after it
    while ($realtime + 1.5 * FABRIC_PERIOD <= fall)
      @(fabric_tick);
    ahb_post(addr, 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, value, id);
    ahb_wait(id, data, error, aborted);
    bus_unlock();
    taken = result_taken[id % RESULT_SLOTS];
    if (error || aborted)
      miss($sformatf("write to %03x after busy fell ended with %s", addr, choose(aborted, "abort", "ERROR")));
    if (taken <= fall || taken > fall + FABRIC_PERIOD)
      miss($sformatf("write to %03x taken %0.3f ns after busy fell behind fragment %0d, want the first fabric edge",
                     addr, taken - fall, f));

    ahb_read(addr, data);
    read_status(status);
    if (data != (value & register_mask(addr)))
      miss($sformatf("write of %08x to %03x at the first fabric edge after busy fell was refused: reads %08x", value, addr, data));
    if (status[REFUSED])
      miss($sformatf("STATUS %03x with refused after the write at the first fabric edge after busy fell", status));
    shadow_write(addr, value);
    busy_clear++;
    $display("busy_writes: write to %03x taken %0.3f ns after busy fell, %0d cycles after the last step of fragment %0d",
             addr, taken - fall, busy_tail(f), f);
  endtask

  // back to the case's value once busy is low
  task automatic restore_register(input logic [11:0] addr, input logic [31:0] value);
    int relation;
    busy_write(addr, value, relation);
    if (relation != 0)
      miss($sformatf("restore of %03x not clear of busy", addr));
  endtask

  task automatic busy_writer();
    logic [31:0] status;
    logic [31:0] configured [4];
    for (int i = 0; i < 4; i++)
      configured[i] = config_register[busy_targets[i][4:2]];

    // interrupt disabled, write-1-to-clear
    wait_inside(0);
    refused_write(0, REG_EQ0);
    wait_fabric(8);
    if (ahb_irq || irq_seen)
      miss("ahb_irq rose on STATUS.refused with IRQ_ENABLE[4] low");
    ahb_write(REG_STATUS, 32'h0000_000F);
    read_status(status);
    if (!status[REFUSED])
      miss($sformatf("STATUS.refused cleared by a write of 1 to bits 3:0 (STATUS %03x)", status));
    ahb_write(REG_STATUS, 32'h0000_0000);
    read_status(status);
    if (!status[REFUSED])
      miss($sformatf("STATUS.refused cleared by a write of 0 (STATUS %03x)", status));
    check_irq("refused with its interrupt disabled");
    ahb_write(REG_STATUS, 32'h0000_0010);
    read_status(status);
    if (status[REFUSED])
      miss($sformatf("STATUS.refused not cleared by a write of 1 (STATUS %03x)", status));
    busy_train(0, 1);
    if (irq_seen)
      miss("ahb_irq rose while IRQ_ENABLE was 0");
    ahb_write(REG_STATUS, 32'h0000_0010);

    // The next fragment waits while EQ0 is written and restored
    config_ready = 1'b0;
    write_after_fall(0, REG_EQ0, configured[0] ^ 32'h0000_1010);
    restore_register(REG_EQ0, configured[0]);
    config_ready = 1'b1;

    // interrupt enabled
    irq_enable_value = 32'h10;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    check_read(REG_IRQ_ENABLE, irq_enable_value, "IRQ_ENABLE with the refused enable");
    wait_inside(1);
    refused_write(1, REG_EQ1);
    check_irq("refused with its interrupt enabled");
    if (!ahb_irq)
      miss("ahb_irq low with STATUS.refused and IRQ_ENABLE[4] set");
    ahb_write(REG_STATUS, 32'h0000_0010);
    check_irq("refused cleared");
    if (ahb_irq)
      miss("ahb_irq high after STATUS.refused was cleared");
    busy_train(1, 2);

    // flag kept, enable cleared
    wait_inside(2);
    refused_write(2, REG_SLICER);
    check_irq("refused with its interrupt enabled");
    if (!ahb_irq)
      miss("ahb_irq low with STATUS.refused and IRQ_ENABLE[4] set");
    irq_enable_value = 32'h0;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    check_irq("refused with its interrupt disabled again");
    if (ahb_irq)
      miss("ahb_irq high with IRQ_ENABLE[4] cleared");
    busy_train(2, 3);

    busy_train(3, 0);
    ahb_write(REG_STATUS, 32'h0000_0010);
    write_after_fall(3, REG_GAINS, configured[3] ^ 32'h0000_0011);
    restore_register(REG_GAINS, configured[3]);
  endtask

  task automatic run_busy_writes();
    int f;
    logic [31:0] slicer_value;
    setup_case("split");
    slicer_value = config_register[REG_SLICER[4:2]];
    irq_seen = 1'b0;
    fork
      stream_fragments(0, frag_count);
      busy_writer();
    join

    // own fragment without save
    f = add_own_fragment(8'h00, 20, 8, make_desc(8'hB7, 2'd1, 1'b0, own_zone, 0, 0, 0));
    fork
      stream_fragments(f, frag_count);
      begin
        write_after_fall(f, REG_SLICER, slicer_value ^ 32'h0000_0204);
        restore_register(REG_SLICER, slicer_value);
      end
    join
    wait_traffic_done();
    for (int i = 0; i < 4; i++)
      check_read(busy_targets[i], config_register[busy_targets[i][4:2]], "register after the writes during traffic");
    $display("busy_writes: %0d writes wholly inside busy, %0d clear of it, %0d across its edges",
             busy_inside, busy_clear, busy_edge);
    if (busy_inside < 32)
      miss($sformatf("only %0d writes wholly inside busy, want at least 32", busy_inside));
    end_checks();
  endtask

  initial begin : main
    string then_name;
    clear_tables();
    if (!$value$plusargs("test=%s", run_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    // +samples=0 checks framing and control only, to localize a datapath fault
    if ($test$plusargs("samples=0"))
      compare_samples = 1'b0;
    // +root_gates checks the gate enables, through the taps of a separate bind file
    if ($test$plusargs("root_gates"))
      root_gate_check = 1'b1;
    power_up();
    case (run_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "split":        run_case("split");
      "seeds":        run_case("seeds");
      "skew_ends":    run_case("skew_ends");
      "overrun":      run_overrun();
      "backpressure": run_backpressure();
      "ahb":          run_ahb();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "first_cycle":  run_first_cycle();
      "busy_writes":  run_busy_writes();
      "nco_ends":     run_case("nco_ends");
      default:        miss($sformatf("unknown run %s", run_name));
    endcase
    // +then=NAME streams case NAME after the run's own traffic, so one run covers both
    if ($value$plusargs("then=%s", then_name))
      run_appended(then_name);
    finish_bench();
  end

endmodule
