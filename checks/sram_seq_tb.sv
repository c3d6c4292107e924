// ============================================================================
// sram_seq_tb.sv -- saves, restores and AHB accesses at the state memories
// ============================================================================

`timescale 1ns / 1ps

module sram_seq_tb;

  localparam int WAIT_LIMIT = 200;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;

  logic        desc_valid = 1'b0;
  logic [47:0] desc_data = '0;
  logic        start0 = 1'b0;
  logic        end0 = 1'b0;
  logic        start1 = 1'b0;
  logic        end1 = 1'b0;
  logic        align_done = 1'b0;
  logic [15:0] loop_phase = '0;
  logic [13:0] loop_fr = '0;
  logic [18:0] loop_f = '0;
  logic [11:0] loop_is = '0;
  logic        mem_req = 1'b0;
  logic        mem_state = 1'b0;
  logic        mem_we = 1'b0;
  logic [6:0]  mem_entry = '0;
  logic [63:0] mem_wdata = '0;

  wire         desc_ready;
  wire         mem_grant;
  wire         mem_rvalid;
  wire  [63:0] mem_rdata;
  wire         load;
  wire  [15:0] load_phase;
  wire  [13:0] load_fr;
  wire  [18:0] load_f;
  wire  [11:0] load_is;
  wire         state_req;
  wire         state_we;
  wire  [6:0]  state_addr;
  wire  [63:0] state_wdata;
  wire  [63:0] state_rdata;
  wire         state_rvalid;
  wire         seed_req;
  wire         seed_we;
  wire  [6:0]  seed_addr;
  wire  [63:0] seed_wdata;
  wire  [63:0] seed_rdata;
  wire         seed_rvalid;

  int          cycle = 0;
  int          cases = 0;
  int          failed = 0;
  int          results = 0;
  int          result_errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // Sequencer, memories and checkers
  // ==========================================================================

  fal_seq #(.DEPTH(96)) u_seq (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .start0        (start0),
    .end0          (end0),
    .start1        (start1),
    .end1          (end1),
    .has_room0     (1'b1),
    .has_room1     (1'b1),
    .wr_ptr0       (12'd0),
    .committed0    (12'd0),
    .wr_ptr1       (12'd0),
    .committed1    (12'd0),
    .store         (),
    .flush         (),
    .fill_start    (),
    .fill_done     (),
    .frag_base     (),
    .offset0       (),
    .offset1       (),
    .closed        (),
    .stored_pairs  (),
    .align_start   (),
    .adv           (1'b0),
    .issue         (1'b0),
    .align_done    (align_done),
    .align_busy    (1'b0),
    .carry         (6'sd0),
    .loop_phase    (loop_phase),
    .loop_fr       (loop_fr),
    .loop_f        (loop_f),
    .loop_is       (loop_is),
    .load          (load),
    .load_phase    (load_phase),
    .load_fr       (load_fr),
    .load_f        (load_f),
    .load_is       (load_is),
    .aln_tag       (),
    .state_req     (state_req),
    .state_we      (state_we),
    .state_addr    (state_addr),
    .state_wdata   (state_wdata),
    .state_rdata   (state_rdata),
    .state_rvalid  (state_rvalid),
    .seed_req      (seed_req),
    .seed_we       (seed_we),
    .seed_addr     (seed_addr),
    .seed_wdata    (seed_wdata),
    .seed_rdata    (seed_rdata),
    .seed_rvalid   (seed_rvalid),
    .mem_req       (mem_req),
    .mem_state     (mem_state),
    .mem_we        (mem_we),
    .mem_entry     (mem_entry),
    .mem_wdata     (mem_wdata),
    .mem_grant     (mem_grant),
    .mem_rvalid    (mem_rvalid),
    .mem_rdata     (mem_rdata),
    .events        (),
    .busy          (),
    .aligned_count (),
    .dropped_count (),
    .gate_reader0  (),
    .gate_reader1  (),
    .gate_align    (),
    .core_reset    ()
  );

  fal_sram_128x64 u_state_mem (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req        (state_req),
    .we         (state_we),
    .addr       (state_addr),
    .wdata      (state_wdata),
    .rdata      (state_rdata),
    .rvalid     (state_rvalid)
  );

  fal_sram_128x64 u_seed_mem (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req        (seed_req),
    .we         (seed_we),
    .addr       (seed_addr),
    .wdata      (seed_wdata),
    .rdata      (seed_rdata),
    .rvalid     (seed_rvalid)
  );

  sram_wrapper_check #(.UNIT("u_state_mem"), .ADDR_BITS(7)) u_check_state (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req        (state_req),
    .we         (state_we),
    .addr       (state_addr),
    .wdata      (state_wdata),
    .rdata      (state_rdata),
    .rvalid     (state_rvalid),
    .macro_clk  (u_state_mem.u_macro.clk),
    .macro_ce   (u_state_mem.u_macro.ce_in)
  );

  sram_wrapper_check #(.UNIT("u_seed_mem"), .ADDR_BITS(7)) u_check_seed (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req        (seed_req),
    .we         (seed_we),
    .addr       (seed_addr),
    .wdata      (seed_wdata),
    .rdata      (seed_rdata),
    .rvalid     (seed_rvalid),
    .macro_clk  (u_seed_mem.u_macro.clk),
    .macro_ce   (u_seed_mem.u_macro.ce_in)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic void error(input string text);
    result_errors++;
    $display("mismatch fal_seq cycle %0d: %s", cycle, text);
  endfunction

  function automatic void compare(input string what, input logic [63:0] found,
                                  input logic [63:0] want);
    results++;
    if (found !== want)
      error($sformatf("%s %h, want %h", what, found, want));
  endfunction

  // The memory lines need reads only where the case uses that memory
  task automatic close_case(input string name, input bit state_reads, input bit seed_reads);
    bit passed;

    @(posedge clk);
    #0.1;
    u_check_state.close_case(name, 0, 0, state_reads, 0, passed);
    cases++;
    failed += !passed;
    u_check_seed.close_case(name, 0, 0, seed_reads, 0, passed);
    cases++;
    failed += !passed;
    passed = results > 0 && result_errors == 0;
    cases++;
    failed += !passed;
    $display("case %s fal_seq: %0d results checked, %0d errors: %s", name, results,
             result_errors, passed ? "pass" : "fail");
    results = 0;
    result_errors = 0;
  endtask

  // ==========================================================================
  // Drivers, all at the falling edge
  // ==========================================================================

  task automatic step();
    @(negedge clk);
  endtask

  function automatic logic [47:0] descriptor(input int start, input bit save, input int zone,
                                             input int slot);
    return {13'd1, 10'd0, 7'(slot), 7'(zone), save, 2'(start), 8'(slot)};
  endfunction

  function automatic logic [63:0] entry(input logic [15:0] phase, input logic [13:0] fr,
                                        input logic [18:0] f, input logic [11:0] is);
    return {3'd0, is, f, fr, phase};
  endfunction

  task automatic give_descriptor(input logic [47:0] data);
    int waited = 0;

    step();
    desc_valid = 1'b1;
    desc_data = data;
    #0.01;
    while (!u_seq.slot_take && waited < WAIT_LIMIT) begin
      step();
      #0.01;
      waited++;
    end
    if (waited == WAIT_LIMIT)
      error("descriptor never taken");
    step();
    desc_valid = 1'b0;
  endtask

  // One-pair fragment, start and end flags together
  task automatic give_fragment();
    step();
    {start0, start1, end0, end1} = 4'b1111;
    step();
    {start0, start1, end0, end1} = 4'b0000;
  endtask

  // AHB side: request held until granted, read data taken at mem_rvalid
  logic [63:0] ahb_data;
  bit          ahb_busy = 1'b0;

  task automatic ahb_request(input bit state, input bit write, input int address,
                             input logic [63:0] data);
    int waited = 0;

    ahb_busy = 1'b1;
    ahb_data = 'x;
    mem_req = 1'b1;
    mem_state = state;
    mem_we = write;
    mem_entry = 7'(address);
    mem_wdata = data;
    #0.01;
    while (!mem_grant && waited < WAIT_LIMIT) begin
      step();
      #0.01;
      waited++;
    end
    step();
    mem_req = 1'b0;
    if (!write) begin
      while (!mem_rvalid && waited < WAIT_LIMIT) begin
        step();
        waited++;
      end
      ahb_data = mem_rdata;
    end
    if (waited >= WAIT_LIMIT)
      error("AHB access never served");
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_wait();
    int waited = 0;

    while (ahb_busy && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (ahb_busy)
      error("AHB access still open");
  endtask

  task automatic wait_state(input string name);
    int waited = 0;

    while (u_seq.align_state.name() != name && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (waited == WAIT_LIMIT)
      error($sformatf("sequencer never reached %s", name));
  endtask

  task automatic end_fragment(input logic [63:0] state);
    wait_state("ALIGN_RUN");
    {loop_is, loop_f, loop_fr, loop_phase} = state[60:0];
    repeat (3) step();
    align_done = 1'b1;
    step();
    align_done = 1'b0;
  endtask

  task automatic check_load(input string what, input logic [63:0] want);
    wait_state("ALIGN_LOAD");
    compare(what, {3'd0, load_is, load_f, load_fr, load_phase}, want);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    logic [63:0] first_state;
    logic [63:0] saved1;
    logic [63:0] saved2;
    logic [63:0] written;
    logic [63:0] seed3;
    logic [63:0] loaded;

    repeat (3) step();
    core_rst_n = 1'b1;
    repeat (4) step();

    // Entries written first, as software does
    first_state = entry(16'h0aaa, 14'h00aa, 19'h000aa, 12'h00a);
    seed3 = entry(16'h3333, 14'h0333, 19'h00333, 12'h033);
    ahb_request(1'b1, 1'b1, 5, first_state);
    ahb_request(1'b0, 1'b1, 3, seed3);
    repeat (3) step();

    // ------------------------------------------------------------------------
    // Fragment 1 restores slot 5 and saves it, fragment 2 (queued) restores
    // slot 5, and an AHB read of slot 5 is raised in the save cycle. The
    // sequencer goes first, so both read the saved state.
    // ------------------------------------------------------------------------
    saved1 = entry(16'h1111, 14'h0111, 19'h00111, 12'h011);
    give_descriptor(descriptor(2, 1'b1, 0, 5));
    give_fragment();
    give_descriptor(descriptor(2, 1'b1, 0, 5));
    give_fragment();
    check_load("fragment 1 restore loaded", first_state);
    end_fragment(saved1);
    if (u_seq.align_state.name() != "ALIGN_SAVE")
      error("AHB read not raised in the save cycle");
    fork
      ahb_request(1'b1, 1'b0, 5, 'x);
    join_none
    check_load("fragment 2 restore after the save loaded", saved1);
    ahb_wait();
    compare("AHB read of slot 5 raised in the save cycle returned", ahb_data, saved1);
    close_case("save_read", 1'b1, 1'b0);

    // ------------------------------------------------------------------------
    // Fragment 2 saves slot 5, fragment 3 restores it, and an AHB write of
    // slot 5 is raised in the save cycle. The write follows the save, and the
    // restore reads either whole entry (Interface, section 8.3).
    // ------------------------------------------------------------------------
    saved2 = entry(16'h2222, 14'h0222, 19'h00222, 12'h022);
    written = entry(16'h7777, 14'h0777, 19'h00777, 12'h077);
    give_descriptor(descriptor(2, 1'b0, 0, 5));
    give_fragment();
    end_fragment(saved2);
    if (u_seq.align_state.name() != "ALIGN_SAVE")
      error("AHB write not raised in the save cycle");
    fork
      ahb_request(1'b1, 1'b1, 5, written);
    join_none
    wait_state("ALIGN_LOAD");
    loaded = {3'd0, load_is, load_f, load_fr, load_phase};
    compare("fragment 3 restore loaded", loaded, loaded === saved2 ? saved2 : written);
    if (loaded === saved2)
      $display("note save_write: fragment 3 restore read the saved entry");
    else if (loaded === written)
      $display("note save_write: fragment 3 restore read the AHB written entry");
    end_fragment(64'd0);
    wait_state("ALIGN_IDLE");
    ahb_wait();
    ahb_request(1'b1, 1'b0, 5, 'x);
    compare("slot 5 after the save and the AHB write held", ahb_data, written);
    close_case("save_write", 1'b1, 1'b0);

    // ------------------------------------------------------------------------
    // Fragment 4 starts from seed zone 3, and an AHB read of seed zone 3 is
    // raised in the fetch cycle
    // ------------------------------------------------------------------------
    give_descriptor(descriptor(1, 1'b0, 3, 0));
    give_fragment();
    wait_state("ALIGN_FETCH");
    fork
      ahb_request(1'b0, 1'b0, 3, 'x);
    join_none
    check_load("fragment 4 seed loaded", seed3);
    ahb_wait();
    compare("AHB read of seed 3 raised in the fetch cycle returned", ahb_data, seed3);
    end_fragment(64'd0);
    repeat (10) step();
    close_case("seed_fetch", 1'b0, 1'b1);

    $display("bench sram_seq_tb: %0d cases, %0d failed, %0d cycles", cases, failed, cycle);
    $finish;
  end

endmodule
