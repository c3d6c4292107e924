// ============================================================================
// reset_x_tb.sv -- four-state reset and shift sequence, gate level
// ============================================================================

// Fabric edges fall on half picoseconds, so they never coincide with a core
// edge and no input changes at the same instant as a clock edge.
`timescale 1ps / 100fs

module reset_x_tb;

  localparam real     CORE_HIGH     = 470;
  localparam real     CORE_LOW      = 471;
  localparam real     FABRIC_HALF   = 1000;
  localparam real     FABRIC_START  = 250.5;
  localparam real     LOG_DELAY     = 100;
  localparam int      CORE_RESET    = 8;
  localparam int      FABRIC_RESET  = 4;
  localparam int      IDLE_CYCLES   = 200;
  localparam int      SHIFT_CYCLES  = 300;
  localparam int      READ_ATTEMPTS = 8;
  localparam int      READ_TIMEOUT  = 200;

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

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

  fal dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .fe0_sample    (16'd0),
    .fe0_start     (1'b0),
    .fe0_end       (1'b0),
    .fe1_sample    (16'd0),
    .fe1_start     (1'b0),
    .fe1_end       (1'b0),
    .desc_valid    (1'b0),
    .desc_data     (48'd0),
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
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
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
  `include "gatesim_edges.svh"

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

  // Each line holds the reset level sampled at a rising edge and the outputs
  // of the cycle that edge opens. Inputs change only at falling edges.
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    #(LOG_DELAY);
    $fdisplay(log_handle, "core %0d %b %b %b %b %b", core_cycle, core_rst_n,
              desc_ready, aln_valid, aln_first, aln_last);
  end

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    #(LOG_DELAY);
    $fdisplay(log_handle, "fabric %0d %b %b %b %b", fabric_cycle, fabric_rst_n,
              ahb_hreadyout, ahb_hresp, ahb_irq);
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic mark(input string name);
    $fdisplay(log_handle, "phase %s", name);
  endtask

  task automatic dump(input string name);
    $fdisplay(log_handle, "dump %s", name);
    write_state(log_handle, core_cycle);
  endtask

  // Both resets rise on their own clocks after their own cycle counts
  task automatic release_both();
    fork
      begin
        repeat (CORE_RESET) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // Both resets fall together at a core falling edge
  task automatic reset_both();
    @(negedge core_clk);
    scan_en      = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    release_both();
  endtask

  // The shift is shorter than the chains, so the unknowns of the functional
  // state move into other flops, control flops included, and only the reset
  // that follows can clear them
  task automatic shift();
    @(negedge core_clk);
    scan_en  = 1'b1;
    shifting = 1'b1;
    fork
      begin
        repeat (SHIFT_CYCLES) begin
          scan_in[7:0] = $random(seed);
          @(negedge core_clk);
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

  // Read of one register, repeated while it ends with ERROR
  task automatic ahb_read(input logic [11:0] address);
    int waited;
    for (int attempt = 1; attempt <= READ_ATTEMPTS; attempt++) begin
      @(negedge fabric_clk);
      ahb_hsel   = 1'b1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'd2;
      @(negedge fabric_clk);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      waited     = 0;
      while (ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT) begin
        $fdisplay(log_handle, "ahb %0d %0d %b %b %h", fabric_cycle, attempt,
                  ahb_hreadyout, ahb_hresp, ahb_hrdata);
        @(negedge fabric_clk);
        waited++;
      end
      $fdisplay(log_handle, "ahb %0d %0d %b %b %h", fabric_cycle, attempt,
                ahb_hreadyout, ahb_hresp, ahb_hrdata);
      if (waited == READ_TIMEOUT) begin
        $fdisplay(log_handle, "read %0d HUNG", attempt);
        return;
      end
      if (ahb_hresp === 1'b0) begin
        $fdisplay(log_handle, "read %0d OKAY %h", attempt, ahb_hrdata);
        return;
      end
      $fdisplay(log_handle, "read %0d %s", attempt, ahb_hresp === 1'b1 ? "ERROR" : "UNKNOWN");
      repeat (2) @(negedge fabric_clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("log=%s", log_path) || !$value$plusargs("seed=%d", seed)) begin
      $display("usage: +log=FILE +seed=N");
      $finish;
    end
    log_handle   = $fopen(log_path, "w");
    core_cycle   = 0;
    fabric_cycle = 0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 9'd0;
    shifting     = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = 12'd0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;

    // The first reset is low from power-up, so the first edge of each clock
    // samples it with every flop and gate latch still unknown. Any run of
    // cycles before the reset leaves a state that this one covers.
    mark("reset_1");
    release_both();
    mark("idle_1");
    repeat (IDLE_CYCLES) @(negedge core_clk);
    dump("idle_1");

    mark("shift");
    shift();

    mark("reset_2");
    reset_both();
    mark("idle_2");
    repeat (IDLE_CYCLES) @(negedge core_clk);
    dump("idle_2");

    mark("read");
    ahb_read(12'h000);
    repeat (20) @(negedge fabric_clk);
    dump("read");

    $fdisplay(log_handle, "end");
    $fclose(log_handle);
    $finish;
  end

endmodule
