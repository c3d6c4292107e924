// ============================================================================
// reset_fragment_tb.sv -- fragments after core resets, four-state
// ============================================================================

// Fabric edges fall on half picoseconds, so they never coincide with a core
// edge and no input changes at the same instant as a clock edge.
`timescale 1ps / 100fs

module reset_fragment_tb;

  localparam real CORE_HIGH     = 470;
  localparam real CORE_LOW      = 471;
  localparam real FABRIC_HALF   = 1000;
  localparam real FABRIC_START  = 250.5;
  localparam real LOG_DELAY     = 100;
  localparam int  BEFORE_RESET  = 4;
  localparam int  FABRIC_RESET  = 4;
  localparam int  SHIFT_CYCLES  = 300;
  localparam int  WRITE_TRIES   = 100;
  localparam int  WRITE_TIMEOUT = 200;
  localparam int  DRAIN_TIMEOUT = 3000;
  localparam int  SETTLE_CYCLES = 40;
  localparam int  LINGER_DUMP   = 8;
  localparam int  CUT_STEPS     = 8;
  localparam int  CONFIG_WORDS  = 256;
  localparam int  FRAG_WORDS    = 1 << 16;
  localparam int  EXPECT_WORDS  = 1 << 16;

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic [15:0] fe0_sample;
  logic        fe0_start;
  logic        fe0_end;
  logic [15:0] fe1_sample;
  logic        fe1_start;
  logic        fe1_end;
  logic        desc_valid;
  logic [47:0] desc_data;
  logic        desc_ready;

  logic        aln_valid;
  logic [15:0] aln_sample0;
  logic [15:0] aln_sample1;
  logic        aln_first;
  logic        aln_last;
  logic [7:0]  aln_tag;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  int          core_cycle;
  int          fabric_cycle;
  int          log_handle;
  int          seed;
  logic        shifting;
  string       log_path;
  string       case_path;

  fal dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .fe0_sample    (fe0_sample),
    .fe0_start     (fe0_start),
    .fe0_end       (fe0_end),
    .fe1_sample    (fe1_sample),
    .fe1_start     (fe1_start),
    .fe1_end       (fe1_end),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .aln_valid     (aln_valid),
    .aln_sample0   (aln_sample0),
    .aln_sample1   (aln_sample1),
    .aln_first     (aln_first),
    .aln_last      (aln_last),
    .aln_tag       (aln_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "gatesim_flops.svh"
  `include "gatesim_gates.svh"

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [47:0] config_mem [CONFIG_WORDS];
  logic [87:0] frag_mem   [FRAG_WORDS];
  logic [63:0] expect_mem [EXPECT_WORDS];
  int          config_count;
  int          frag_count;
  int          frag_line  [64];
  int          frag_gap   [64];
  int          frag_pairs [64];
  logic [47:0] frag_desc  [64];
  int          frag_steps [64];

  task automatic load_case();
    int line;
    $readmemh({case_path, "/config.hex"}, config_mem);
    $readmemh({case_path, "/frags.hex"}, frag_mem);
    $readmemh({case_path, "/expect.hex"}, expect_mem);
    config_count = int'(config_mem[0]);
    frag_count   = int'(frag_mem[0]);
    line = 1;
    for (int f = 0; f < frag_count && f < 64; f++) begin
      frag_gap[f]   = int'(frag_mem[line][79:64]);
      frag_pairs[f] = int'(frag_mem[line][63:48]);
      frag_desc[f]  = frag_mem[line][47:0];
      frag_line[f]  = line + 1;
      frag_steps[f] = 0;
      line += 1 + frag_pairs[f];
    end
    for (int i = 1; i <= int'(expect_mem[0]); i++)
      frag_steps[int'(expect_mem[i][63:52])]++;
  endtask

  // ==========================================================================
  // Clocks and cycle log
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #FABRIC_START;
    forever begin
      #FABRIC_HALF fabric_clk = 1'b1;
      #FABRIC_HALF fabric_clk = 1'b0;
    end
  end

  // Steps since the last reset, for the drivers
  int    steps_seen;
  string phase;
  bit    reset_seen;
  bit    stepped;
  bit    dumped;
  int    dump_cycle;
  string dump_name;

  // Each line holds the reset level sampled at a rising edge and the outputs
  // of the cycle that edge opens. Inputs change only at falling edges.
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    #(LOG_DELAY);
    $fdisplay(log_handle, "core %0d %b %b %b %b %b %b %b %b", core_cycle, core_rst_n, desc_ready,
              aln_valid, aln_first, aln_last, aln_tag, aln_sample1, aln_sample0);
    if (aln_valid === 1'b1)
      steps_seen++;

    // State at the first unknown output after each reset, for the cones
    if (core_rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      stepped = 1'b0;
    end else if (aln_valid === 1'b1) begin
      stepped = 1'b1;
    end
    if (reset_seen && !dumped && ((^aln_valid) === 1'bx ||
        stepped && (^{aln_first, aln_last, aln_tag, aln_sample1, aln_sample0}) === 1'bx)) begin
      dump({"unknown_", phase});
      dumped = 1'b1;
    end
    if (core_cycle == dump_cycle)
      dump(dump_name);
  end

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic mark(input string name);
    $fdisplay(log_handle, "phase %s %0d", name, core_cycle);
    phase = name;
    dumped = 1'b0;
  endtask

  // Outputs from here to the next reset are not checked
  task automatic stop();
    $fdisplay(log_handle, "stop %0d", core_cycle);
    dumped = 1'b1;
  endtask

  task automatic dump(input string name);
    $fdisplay(log_handle, "dump %s", name);
    write_state(log_handle, core_cycle);
  endtask

  // State after the gate linger that follows a reset
  task automatic dump_later(input string name);
    dump_cycle = core_cycle + LINGER_DUMP;
    dump_name  = name;
  endtask

  task automatic core_idle();
    fe0_start  = 1'b0;
    fe1_start  = 1'b0;
    fe0_end    = 1'b0;
    fe1_end    = 1'b0;
    fe0_sample = $random(seed);
    fe1_sample = $random(seed);
    if (!desc_valid)
      desc_data = {$random(seed), $random(seed)};
  endtask

  task automatic core_step();
    @(negedge core_clk);
    core_idle();
  endtask

  // The core reset falls at a core falling edge and holds for its count of
  // cycles; the fabric reset, if any, rises on its own clock
  task automatic reset(input int core_cycles, input bit fabric);
    @(negedge core_clk);
    core_idle();
    desc_valid = 1'b0;
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) core_step();
        core_rst_n = 1'b1;
      end
      begin
        if (fabric) begin
          repeat (FABRIC_RESET) @(negedge fabric_clk);
          fabric_rst_n = 1'b1;
        end
      end
    join
    steps_seen = 0;
    $fdisplay(log_handle, "reset %0d %0d %0d", core_cycle, core_cycles, fabric);
  endtask

  // The shift is shorter than the chains, so unknown state moves into other
  // flops and only the reset that follows can clear it
  task automatic shift();
    @(negedge core_clk);
    core_idle();
    scan_en  = 1'b1;
    shifting = 1'b1;
    fork
      begin
        repeat (SHIFT_CYCLES) begin
          scan_in[7:0] = $random(seed);
          core_step();
        end
        shifting = 1'b0;
      end
      begin
        while (shifting) begin
          scan_in[8] = $random(seed);
          @(negedge fabric_clk);
        end
      end
    join
  endtask

  // One AHB write, repeated while it ends with ERROR
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    for (int attempt = 1; attempt <= WRITE_TRIES; attempt++) begin
      @(negedge fabric_clk);
      ahb_hsel   = 1'b1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      @(negedge fabric_clk);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      waited     = 0;
      while (ahb_hreadyout !== 1'b1 && waited < WRITE_TIMEOUT) begin
        @(negedge fabric_clk);
        waited++;
      end
      if (waited == WRITE_TIMEOUT) begin
        $fdisplay(log_handle, "ahb %03h %08h %0d HUNG", address, data, attempt);
        return;
      end
      if (ahb_hresp === 1'b0) begin
        $fdisplay(log_handle, "ahb %03h %08h %0d OKAY", address, data, attempt);
        return;
      end
      if (ahb_hresp !== 1'b1) begin
        $fdisplay(log_handle, "ahb %03h %08h %0d UNKNOWN", address, data, attempt);
        return;
      end
      repeat (2) @(negedge fabric_clk);
    end
    $fdisplay(log_handle, "ahb %03h %08h %0d ERROR", address, data, WRITE_TRIES);
  endtask

  task automatic apply_config();
    for (int i = 1; i <= config_count; i++)
      ahb_write(config_mem[i][43:32], config_mem[i][31:0]);
  endtask

  // ==========================================================================
  // Fragments
  // ==========================================================================

  task automatic wait_ready();
    for (int waited = 0; desc_ready !== 1'b1; waited++) begin
      if (waited == DRAIN_TIMEOUT) begin
        $fdisplay(log_handle, "hung %0d desc_ready", core_cycle);
        break;
      end
      core_step();
    end
  endtask

  // A fragment whose descriptor is taken at the edge that captures its first
  // pair, the earliest the descriptor port allows
  task automatic start_fragment(input int f);
    core_step();
    wait_ready();
    desc_valid = 1'b1;
    desc_data  = frag_desc[f];
  endtask

  // Descriptor first, then the gap of the case, then the pairs
  task automatic queue_fragment(input int f);
    wait_ready();
    desc_valid = 1'b1;
    desc_data  = frag_desc[f];
    repeat (frag_gap[f]) begin
      core_step();
      desc_valid = 1'b0;
    end
    core_step();
    desc_valid = 1'b0;
  endtask

  // Pairs of fragment f from the current cycle on. With cut > 0 the stream
  // stops once that many of its steps have left.
  task automatic drive_fragment(input int f, input int cut);
    int earlier = steps_seen;
    $fdisplay(log_handle, "frag %0d %0d %0d", f, core_cycle, steps_seen);
    for (int p = 0; p < frag_pairs[f]; p++) begin
      if (p > 0) begin
        core_step();
        desc_valid = 1'b0;
      end
      if (cut > 0 && steps_seen - earlier >= cut) begin
        $fdisplay(log_handle, "cut %0d %0d %0d", f, p, frag_pairs[f]);
        return;
      end
      {fe1_sample, fe0_sample} = frag_mem[frag_line[f] + p][31:0];
      fe0_start = (p == 0);
      fe1_start = (p == 0);
      fe0_end   = (p == frag_pairs[f] - 1);
      fe1_end   = (p == frag_pairs[f] - 1);
    end
    for (int waited = 0; cut > 0 && steps_seen - earlier < cut && waited < DRAIN_TIMEOUT; waited++)
      core_step();
    if (cut > 0)
      $fdisplay(log_handle, "cut %0d %0d %0d", f, frag_pairs[f], frag_pairs[f]);
  endtask

  // Configuration again, then the first fragment of the case at once and the
  // second after its gap
  task automatic after_reset(input int cut);
    apply_config();
    start_fragment(0);
    drive_fragment(0, 0);
    queue_fragment(1);
    drive_fragment(1, cut);
  endtask

  task automatic drain();
    int waited = 0;
    core_step();
    while (steps_seen < frag_steps[0] + frag_steps[1] && waited < DRAIN_TIMEOUT) begin
      core_step();
      waited++;
    end
    repeat (SETTLE_CYCLES) core_step();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("log=%s", log_path) || !$value$plusargs("seed=%d", seed) ||
        !$value$plusargs("case=%s", case_path)) begin
      $display("usage: +log=FILE +seed=N +case=FOLDER");
      $finish;
    end
    log_handle   = $fopen(log_path, "w");
    load_case();
    core_cycle   = 0;
    fabric_cycle = 0;
    steps_seen   = 0;
    reset_seen   = 1'b0;
    stepped      = 1'b0;
    dumped       = 1'b0;
    dump_cycle   = -1;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    scan_en      = 1'b0;
    scan_in      = 9'd0;
    shifting     = 1'b0;
    desc_valid   = 1'b0;
    core_idle();
    ahb_hsel     = 1'b0;
    ahb_haddr    = 12'd0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = 32'd0;
    repeat (BEFORE_RESET) core_step();

    // Power-on reset of both domains
    mark("power_on");
    reset(8, 1'b1);
    dump_later("power_on");
    after_reset(0);
    drain();

    // Core reset while idle
    mark("idle");
    reset(8, 1'b0);
    dump_later("idle");
    after_reset(CUT_STEPS);

    // One-cycle core reset while the second fragment streams
    mark("fragment");
    reset(1, 1'b0);
    dump_later("fragment");
    after_reset(0);
    drain();

    // Scan shift, then both resets
    stop();
    shift();
    mark("shift");
    reset(8, 1'b1);
    dump_later("shift");
    after_reset(0);
    drain();

    $fdisplay(log_handle, "end");
    $fclose(log_handle);
    $finish;
  end

endmodule
