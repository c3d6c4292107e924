// ============================================================================
// refused_writes_tb.sv -- fal_regs writes refused while busy
// ============================================================================

`timescale 1ns / 1ps

module refused_writes_tb;

  localparam int CYCLE_LIMIT = 6000;
  localparam int EXEC_DELAY  = 3;
  localparam int LEAD        = 8;
  localparam int WAIT_LIMIT  = 40;
  localparam int SETTLE      = 6;
  localparam int ERROR_LINES = 80;

  // Byte addresses
  localparam logic [11:0] STATUS     = 12'h000;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] EQ0        = 12'h008;
  localparam logic [11:0] EQ1        = 12'h00C;
  localparam logic [11:0] SLICER     = 12'h010;
  localparam logic [11:0] GAINS      = 12'h014;
  localparam logic [11:0] COUNT      = 12'h018;
  localparam logic [11:0] UNMAPPED   = 12'h01C;
  localparam logic [11:0] SEED_LOW   = 12'h428;
  localparam logic [11:0] SEED_HIGH  = 12'h42C;
  localparam logic [11:0] STATE_LOW  = 12'h8F0;
  localparam logic [11:0] STATE_HIGH = 12'h8F4;

  // Reset values as read
  localparam logic [31:0] EQ_RESET     = 32'h0000_0020;
  localparam logic [31:0] SLICER_RESET = 32'h0000_0028;
  localparam logic [31:0] GAINS_RESET  = 32'h0000_03E7;

  localparam logic [31:0] REFUSED     = 32'h0000_0010;
  localparam logic [31:0] BUSY        = 32'h0000_0100;
  localparam logic [31:0] COUNT_VALUE = 32'hABCD_1234;

  typedef enum int {
    BUSY_NONE,
    BUSY_HELD,
    BUSY_RISES,
    BUSY_PULSE,
    BUSY_FALLS,
    BUSY_GAP,
    BUSY_RISES_AFTER
  } scenario_t;

  typedef struct packed {
    logic        reset;
    logic [3:0]  status;
    logic        refused;
    logic [4:0]  enable;
    logic [23:0] eq0;
    logic [23:0] eq1;
    logic [9:0]  slicer;
    logic [14:0] gains;
    logic        irq;
  } model_t;

  logic        clk = 1'b0;
  logic        core_rst_n;
  logic        req;
  logic        rst_req;
  logic [9:0]  xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        ack;
  logic        in_restart;
  logic        awaiting;
  logic        irq;
  logic [31:0] rdata;
  logic [3:0]  events;
  logic        busy;
  logic        mem_req;
  logic        mem_state;
  logic        mem_we;
  logic [6:0]  mem_entry;
  logic [63:0] mem_wdata;
  logic        mem_grant;
  logic [23:0] eq0;
  logic [23:0] eq1;
  logic [9:0]  slicer;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [2:0]  skp;
  logic [2:0]  ski;

  // Memory grants at once and is never read
  assign mem_grant = mem_req;

  fal_regs dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .req           (req),
    .rst_req       (rst_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .ack           (ack),
    .in_restart    (in_restart),
    .awaiting      (awaiting),
    .irq           (irq),
    .rdata         (rdata),
    .events        (events),
    .busy          (busy),
    .aligned_count (COUNT_VALUE[15:0]),
    .dropped_count (COUNT_VALUE[31:16]),
    .mem_req       (mem_req),
    .mem_state     (mem_state),
    .mem_we        (mem_we),
    .mem_entry     (mem_entry),
    .mem_wdata     (mem_wdata),
    .mem_grant     (mem_grant),
    .mem_rvalid    (1'b0),
    .mem_rdata     (64'd0),
    .eq0           (eq0),
    .eq1           (eq1),
    .slicer        (slicer),
    .kp            (kp),
    .ki            (ki),
    .skp           (skp),
    .ski           (ski)
  );

  always #5 clk = !clk;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic        busy_plan  [CYCLE_LIMIT];
  logic [3:0]  event_plan [CYCLE_LIMIT];
  logic        reset_plan [CYCLE_LIMIT];

  // Ports and state seen in each cycle
  logic [31:0] seen_config [4][CYCLE_LIMIT];
  logic        seen_irq    [CYCLE_LIMIT];
  logic        seen_ack    [CYCLE_LIMIT];
  logic        seen_decode [CYCLE_LIMIT];
  logic        seen_reset  [CYCLE_LIMIT];

  int          cycle;
  int          exec_cycle;
  int          last_exec;
  int          checks;
  int          errors;
  int          case_errors;
  int          salt;
  string       case_name;
  logic        checking;
  model_t      model;
  logic [31:0] predicted;
  logic [31:0] current [4];
  logic [63:0] mem_seen;
  logic [7:0]  mem_seen_entry;
  logic        mem_taken;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void check(int at, string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= ERROR_LINES) begin
        $display("  %s, cycle %0d: %s is %h, expected %h", case_name, at, what, got, want);
      end
    end
  endfunction

  task automatic abort(string what);
    $display("  %s, cycle %0d: %s", case_name, cycle, what);
    $display("%0d checks, %0d failed, stopped", checks, errors + 1);
    $display("FAIL");
    $finish(0);
  endtask

  // Each case starts from the configuration that the ports show, so that a
  // miss in one case is not reported again in every later one
  task automatic begin_case(string name);
    case_name   = name;
    case_errors = errors;
    for (int index = 0; index < 4; index++) begin
      current[index] = seen_config[index][cycle];
    end
    model.eq0    = current[0][23:0];
    model.eq1    = current[1][23:0];
    model.slicer = current[2][9:0];
    model.gains  = current[3][14:0];
  endtask

  task automatic end_case();
    if (errors == case_errors) begin
      $display("case %-40s ok", case_name);
    end else begin
      $display("case %-40s FAIL, %0d errors", case_name, errors - case_errors);
    end
  endtask

  function automatic string name_of(logic [11:0] address);
    case (address)
      STATUS:     return "STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      EQ0:        return "EQ0";
      EQ1:        return "EQ1";
      SLICER:     return "SLICER";
      GAINS:      return "GAINS";
      COUNT:      return "COUNT";
      UNMAPPED:   return "0x01C";
      SEED_LOW:   return "SEED low";
      SEED_HIGH:  return "SEED high";
      STATE_LOW:  return "STATE low";
      STATE_HIGH: return "STATE high";
      default:    return $sformatf("0x%03h", address);
    endcase
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic string scenario_name(scenario_t scenario);
    case (scenario)
      BUSY_HELD:        return "busy held high";
      BUSY_RISES:       return "busy rises";
      BUSY_PULSE:       return "busy high for one cycle";
      BUSY_FALLS:       return "busy falls";
      BUSY_GAP:         return "busy low for one cycle";
      BUSY_RISES_AFTER: return "busy rises in the next cycle";
      default:          return "busy low";
    endcase
  endfunction

  function automatic logic [11:0] register_at(int index);
    return EQ0 + 12'(4 * index);
  endfunction

  function automatic logic [31:0] reset_word(int index);
    case (index)
      2:       return SLICER_RESET;
      3:       return GAINS_RESET;
      default: return EQ_RESET;
    endcase
  endfunction

  function automatic int index_of(logic [11:0] address);
    return int'(address[4:2]) - 2;
  endfunction

  function automatic logic [31:0] mask_of(logic [11:0] address);
    case (address)
      EQ0, EQ1: return 32'h00FF_FFFF;
      SLICER:   return 32'h0000_03FF;
      default:  return 32'h0000_77FF;
    endcase
  endfunction

  function automatic logic [31:0] config_word(model_t state, logic [11:0] address);
    case (address)
      EQ0:     return {8'd0, state.eq0};
      EQ1:     return {8'd0, state.eq1};
      SLICER:  return {22'd0, state.slicer};
      default: return {17'd0, state.gains};
    endcase
  endfunction

  function automatic logic [31:0] read_word(model_t state, logic busy_now, logic [11:0] address);
    case (address)
      STATUS:                  return {23'd0, busy_now, 3'd0, state.refused, state.status};
      IRQ_ENABLE:              return {27'd0, state.enable};
      EQ0, EQ1, SLICER, GAINS: return config_word(state, address);
      COUNT:                   return COUNT_VALUE;
      default:                 return 32'd0;
    endcase
  endfunction

  // One core cycle of Interface, sections 7.2, 7.3, 7.8 and 6.3
  function automatic model_t predict(model_t now, logic reset_next, logic busy_now,
                                     logic [3:0] events_now, logic write_now,
                                     logic [11:0] address, logic [31:0] data);
    model_t next;
    logic   config_write;

    next       = now;
    next.reset = reset_next;
    if (now.reset) begin
      next.status  = '0;
      next.refused = 1'b0;
      next.enable  = '0;
      next.eq0     = EQ_RESET[23:0];
      next.eq1     = EQ_RESET[23:0];
      next.slicer  = SLICER_RESET[9:0];
      next.gains   = GAINS_RESET[14:0];
      next.irq     = 1'b0;
      return next;
    end

    config_write = write_now && ((address == EQ0) || (address == EQ1) || (address == SLICER) ||
                                 (address == GAINS));
    next.irq     = |({now.refused, now.status} & now.enable);
    next.status  = now.status | events_now;
    if (write_now && (address == STATUS)) begin
      next.status  = (now.status & ~data[3:0]) | events_now;
      next.refused = now.refused && !data[4];
    end
    if (write_now && (address == IRQ_ENABLE)) begin
      next.enable = data[4:0];
    end
    if (config_write && busy_now) begin
      next.refused = 1'b1;
    end
    if (config_write && !busy_now) begin
      case (address)
        EQ0:     next.eq0    = data[23:0];
        EQ1:     next.eq1    = data[23:0];
        SLICER:  next.slicer = data[9:0];
        default: next.gains  = data[14:0] & 15'h77FF;
      endcase
    end
    return next;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  task automatic observe();
    seen_config[0][cycle] = {8'd0, eq0};
    seen_config[1][cycle] = {8'd0, eq1};
    seen_config[2][cycle] = {22'd0, slicer};
    seen_config[3][cycle] = {17'd0, ski, 1'b0, skp, ki, kp};
    seen_irq[cycle]       = irq;
    seen_ack[cycle]       = ack;
    seen_decode[cycle]    = dut.decode;
    seen_reset[cycle]     = dut.reset_q;
    if (mem_req) begin
      mem_taken = 1'b1;
      mem_seen       = mem_wdata;
      mem_seen_entry = {mem_state, mem_entry};
    end
    if (checking) begin
      check(cycle, "EQ0 port against the model", {8'd0, eq0}, {8'd0, model.eq0});
      check(cycle, "EQ1 port against the model", {8'd0, eq1}, {8'd0, model.eq1});
      check(cycle, "SLICER port against the model", {22'd0, slicer}, {22'd0, model.slicer});
      check(cycle, "GAINS ports against the model", {17'd0, ski, 1'b0, skp, ki, kp},
            {17'd0, model.gains});
      check(cycle, "irq against the model", {31'd0, irq}, {31'd0, model.irq});
      check(cycle, "decode in the planned executing cycle only", {31'd0, dut.decode},
            {31'd0, cycle == exec_cycle});
    end
  endtask

  // Inputs change at the falling edge, so every value set here belongs to
  // the cycle that the next rising edge closes
  task automatic step();
    model_t next;
    logic   executing;

    busy       = busy_plan[cycle];
    events     = event_plan[cycle];
    core_rst_n = !reset_plan[cycle];
    executing  = cycle == exec_cycle;
    if (executing && !xfer_write) begin
      predicted = read_word(model, busy, {xfer_addr, 2'b00});
    end
    next = predict(model, reset_plan[cycle], busy, events, executing && xfer_write,
                   {xfer_addr, 2'b00}, xfer_wdata);

    @(posedge clk);
    cycle++;
    @(negedge clk);
    if (cycle >= CYCLE_LIMIT - 16) begin
      abort("cycle limit reached");
    end
    model = next;
    observe();
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic int upcoming();
    return cycle + LEAD + EXEC_DELAY;
  endfunction

  task automatic plan_busy(int first, int last);
    for (int at = first; at <= last; at++) begin
      busy_plan[at] = 1'b1;
    end
  endtask

  // req passes the two-flop synchronizer and the idle state of the command
  // machine, so the core executes the transfer EXEC_DELAY cycles after it.
  task automatic launch(logic [11:0] address, logic write, logic [31:0] data);
    repeat (LEAD) step();
    xfer_addr  = address[11:2];
    xfer_write = write;
    xfer_wdata = data;
    req        = 1'b1;
    exec_cycle = cycle + EXEC_DELAY;
  endtask

  // The fabric side sees ack through its own synchronizer, two cycles late
  task automatic finish(logic [11:0] address, output logic [31:0] value);
    int waited;

    while (cycle <= exec_cycle) step();
    if (address[11:5] == 7'd0) begin
      check(cycle, {name_of(address), " ack at the edge that ends the executing cycle"},
            {31'd0, ack}, 32'd1);
    end
    waited = 0;
    while ((ack !== 1'b1) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (ack !== 1'b1) begin
      abort({name_of(address), " transfer never acknowledged"});
    end
    value = rdata;

    repeat (2) step();
    req    = 1'b0;
    waited = 0;
    while ((ack !== 1'b0) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (ack !== 1'b0) begin
      abort("ack stays high after req fell");
    end
    last_exec  = exec_cycle;
    exec_cycle = -1;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    launch(address, 1'b1, data);
    finish(address, unused);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] value);
    launch(address, 1'b0, 32'd0);
    finish(address, value);
    check(last_exec, {name_of(address), " read against the model"}, value, predicted);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] want);
    logic [31:0] value;
    read(address, value);
    check(last_exec, {name_of(address), " read"}, value, want);
  endtask

  // Fabric side of the restart handshake
  task automatic restart();
    int waited;

    req     = 1'b0;
    rst_req = 1'b1;
    repeat (SETTLE) step();
    waited = 0;
    while (!((in_restart === 1'b1) && (awaiting === 1'b0)) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (!((in_restart === 1'b1) && (awaiting === 1'b0))) begin
      abort("core side never answered rst_req");
    end
    rst_req = 1'b0;
    waited  = 0;
    while ((in_restart !== 1'b0) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (in_restart !== 1'b0) begin
      abort("core side never left its restart");
    end
    step();
  endtask

  // ==========================================================================
  // Exact-cycle expectations
  // ==========================================================================

  task automatic expect_config(logic [11:0] address, int at, logic [31:0] want);
    check(at, {name_of(address), " port"}, seen_config[index_of(address)][at], want);
  endtask

  task automatic expect_irq(int at, logic want);
    check(at, "irq", {31'd0, seen_irq[at]}, {31'd0, want});
  endtask

  task automatic expect_irq_held(int first, int last, logic want);
    for (int at = first; at <= last; at++) begin
      expect_irq(at, want);
    end
  endtask

  function automatic logic [31:0] fresh_value(logic [11:0] address);
    logic [31:0] mask;
    logic [31:0] value;

    salt++;
    mask  = mask_of(address);
    value = (current[index_of(address)] ^ (32'h9E37_79B9 * salt)) & mask;
    if (value == current[index_of(address)]) begin
      value = value ^ 32'd1;
    end
    return value;
  endfunction

  // A refused write to SLICER, used to set the flag
  task automatic set_refused();
    int at;
    at = upcoming();
    plan_busy(at - 2, at + 2);
    write(SLICER, fresh_value(SLICER) | ~mask_of(SLICER));
    expect_config(SLICER, at + 1, current[index_of(SLICER)]);
  endtask

  // One write to a configuration register, busy planned around its executing
  // cycle, with the enable of the flag set and the flag clear beforehand
  task automatic config_write(logic [11:0] address, scenario_t scenario);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        refused;
    int          at;

    at = upcoming();
    case (scenario)
      BUSY_HELD: begin
        plan_busy(at - 4, at + 4);
        refused = 1'b1;
      end
      BUSY_RISES: begin
        plan_busy(at, at + 6);
        refused = 1'b1;
      end
      BUSY_PULSE: begin
        plan_busy(at, at);
        refused = 1'b1;
      end
      BUSY_FALLS: begin
        plan_busy(at - 6, at - 1);
        refused = 1'b0;
      end
      BUSY_GAP: begin
        plan_busy(at - 5, at - 1);
        plan_busy(at + 1, at + 5);
        refused = 1'b0;
      end
      BUSY_RISES_AFTER: begin
        plan_busy(at + 1, at + 6);
        refused = 1'b0;
      end
      default: begin
        refused = 1'b0;
      end
    endcase

    old_value = current[index_of(address)];
    new_value = fresh_value(address);
    write(address, new_value | ~mask_of(address));

    // Value changes at the edge that ends the executing cycle, flag likewise
    // and irq one edge later
    expect_config(address, at, old_value);
    for (int after = at + 1; after <= at + 6; after++) begin
      expect_config(address, after, refused ? old_value : new_value);
    end
    check(at, "busy in the executing cycle", {31'd0, busy_plan[at]}, {31'd0, refused});
    expect_irq(at + 1, 1'b0);
    expect_irq(at + 2, refused);
    if (!refused) begin
      current[index_of(address)] = new_value;
    end
    expect_read(address, current[index_of(address)]);
    expect_read(STATUS, refused ? REFUSED : 32'd0);

    if (refused) begin
      at = upcoming();
      write(STATUS, REFUSED);
      expect_irq(at + 1, 1'b1);
      expect_irq(at + 2, 1'b0);
      expect_read(STATUS, 32'd0);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic reset_values();
    begin_case("reset values");
    expect_read(STATUS, 32'd0);
    expect_read(IRQ_ENABLE, 32'd0);
    expect_read(EQ0, EQ_RESET);
    expect_read(EQ1, EQ_RESET);
    expect_read(SLICER, SLICER_RESET);
    expect_read(GAINS, GAINS_RESET);
    expect_read(COUNT, COUNT_VALUE);
    end_case();
  endtask

  task automatic enable_bit();
    begin_case("IRQ_ENABLE bit 4 written and read");
    write(IRQ_ENABLE, 32'h0000_001F);
    expect_read(IRQ_ENABLE, 32'h0000_001F);
    write(IRQ_ENABLE, 32'hFFFF_FFF0);
    expect_read(IRQ_ENABLE, 32'h0000_0010);
    end_case();
  endtask

  task automatic config_cases();
    scenario_t scenario;

    for (int kind = BUSY_NONE; kind <= BUSY_RISES_AFTER; kind++) begin
      scenario = scenario_t'(kind);
      for (int index = 0; index < 4; index++) begin
        begin_case($sformatf("%s, %s", name_of(register_at(index)), scenario_name(scenario)));
        config_write(register_at(index), scenario);
        end_case();
      end
    end
  endtask

  task automatic clear_cases();
    int at;

    begin_case("STATUS write of 0 keeps the flag");
    event_plan[cycle + 2] = 4'hF;
    set_refused();
    expect_read(STATUS, 32'h0000_001F);
    at = upcoming();
    write(STATUS, 32'h0000_0000);
    expect_irq_held(at, at + 4, 1'b1);
    expect_read(STATUS, 32'h0000_001F);
    end_case();

    begin_case("STATUS write of 1 to bits 3:0 only");
    at = upcoming();
    write(STATUS, 32'hFFFF_FFEF);
    expect_irq_held(at, at + 4, 1'b1);
    expect_read(STATUS, REFUSED);
    end_case();

    begin_case("STATUS write of 1 to bit 4 clears it");
    at = upcoming();
    write(STATUS, REFUSED);
    expect_irq(at + 1, 1'b1);
    expect_irq(at + 2, 1'b0);
    expect_read(STATUS, 32'd0);
    end_case();

    begin_case("STATUS clear meets an event on bit 0");
    event_plan[cycle + 2] = 4'h3;
    set_refused();
    expect_read(STATUS, 32'h0000_0013);
    at = upcoming();
    event_plan[at] = 4'h1;
    write(STATUS, 32'h0000_001F);
    expect_read(STATUS, 32'h0000_0001);
    write(STATUS, 32'h0000_001F);
    expect_read(STATUS, 32'd0);
    end_case();
  endtask

  task automatic event_cases();
    logic [31:0] old_value;
    int          at;

    begin_case("events with a refused write");
    old_value = current[index_of(SLICER)];
    at = upcoming();
    plan_busy(at - 2, at + 2);
    event_plan[at] = 4'h5;
    write(SLICER, fresh_value(SLICER));
    expect_config(SLICER, at + 1, old_value);
    expect_irq(at + 1, 1'b0);
    expect_irq(at + 2, 1'b1);
    expect_read(STATUS, 32'h0000_0015);
    expect_read(SLICER, old_value);
    write(STATUS, 32'h0000_001F);
    expect_read(STATUS, 32'd0);
    end_case();

    // Enable of bit 2 alone, so irq times the event
    begin_case("event bit 2 timed with a refused write");
    write(IRQ_ENABLE, 32'h0000_0004);
    old_value = current[index_of(GAINS)];
    at = upcoming();
    plan_busy(at - 2, at + 2);
    event_plan[at] = 4'h4;
    write(GAINS, fresh_value(GAINS));
    expect_config(GAINS, at + 1, old_value);
    expect_irq(at + 1, 1'b0);
    expect_irq(at + 2, 1'b1);
    expect_read(STATUS, 32'h0000_0014);
    write(STATUS, 32'h0000_001F);
    expect_read(STATUS, 32'd0);
    write(IRQ_ENABLE, REFUSED);
    end_case();
  endtask

  task automatic irq_cases();
    int at;

    begin_case("irq stays low with bit 4 disabled");
    write(IRQ_ENABLE, 32'h0000_000F);
    at = upcoming();
    set_refused();
    expect_irq_held(at, at + 6, 1'b0);
    expect_read(STATUS, REFUSED);
    end_case();

    begin_case("irq rises after the enable");
    at = upcoming();
    write(IRQ_ENABLE, 32'h0000_001F);
    expect_irq(at + 1, 1'b0);
    expect_irq(at + 2, 1'b1);
    end_case();

    begin_case("irq falls after the disable");
    at = upcoming();
    write(IRQ_ENABLE, 32'h0000_000F);
    expect_irq(at + 1, 1'b1);
    expect_irq(at + 2, 1'b0);
    end_case();

    begin_case("irq falls after the clear");
    at = upcoming();
    write(IRQ_ENABLE, REFUSED);
    expect_irq(at + 2, 1'b1);
    at = upcoming();
    write(STATUS, REFUSED);
    expect_irq(at + 1, 1'b1);
    expect_irq(at + 2, 1'b0);
    expect_read(STATUS, 32'd0);
    end_case();
  endtask

  task automatic busy_writes();
    int at;

    begin_case("IRQ_ENABLE written while busy");
    at = upcoming();
    plan_busy(at - 4, at + 4);
    write(IRQ_ENABLE, 32'h0000_001A);
    expect_read(IRQ_ENABLE, 32'h0000_001A);
    expect_read(STATUS, 32'd0);
    at = upcoming();
    plan_busy(at - 4, at + 4);
    write(IRQ_ENABLE, REFUSED);
    expect_read(IRQ_ENABLE, REFUSED);
    end_case();

    begin_case("STATUS cleared while busy");
    event_plan[cycle + 2] = 4'hA;
    at = upcoming();
    plan_busy(at - 4, at + 4);
    write(STATUS, 32'h0000_001F);
    expect_irq_held(at, at + 4, 1'b0);
    expect_read(STATUS, 32'd0);
    end_case();

    begin_case("COUNT and unmapped written while busy");
    at = upcoming();
    plan_busy(at - 4, at + 4);
    write(COUNT, 32'h5555_AAAA);
    at = upcoming();
    plan_busy(at - 4, at + 4);
    write(UNMAPPED, 32'h5555_AAAA);
    expect_read(COUNT, COUNT_VALUE);
    expect_read(UNMAPPED, 32'd0);
    expect_read(STATUS, 32'd0);
    end_case();

    begin_case("SEED and STATE written while busy");
    mem_taken = 1'b0;
    at = upcoming();
    plan_busy(at - 4, at + 12);
    write(SEED_LOW, 32'h1357_9BDF);
    at = upcoming();
    plan_busy(at - 4, at + 12);
    write(SEED_HIGH, 32'h0246_8ACE);
    check(cycle, "SEED memory write requested", {31'd0, mem_taken}, 32'd1);
    check(cycle, "SEED memory write entry", {24'd0, mem_seen_entry}, 32'h0000_0005);
    check(cycle, "SEED memory write data, high word", mem_seen[63:32], 32'h0246_8ACE);
    check(cycle, "SEED memory write data, low word", mem_seen[31:0], 32'h1357_9BDF);
    mem_taken = 1'b0;
    at = upcoming();
    plan_busy(at - 4, at + 12);
    write(STATE_LOW, 32'hFEDC_BA98);
    at = upcoming();
    plan_busy(at - 4, at + 12);
    write(STATE_HIGH, 32'h7654_3210);
    check(cycle, "STATE memory write requested", {31'd0, mem_taken}, 32'd1);
    check(cycle, "STATE memory write entry", {24'd0, mem_seen_entry}, 32'h0000_009E);
    check(cycle, "STATE memory write data, high word", mem_seen[63:32], 32'h7654_3210);
    check(cycle, "STATE memory write data, low word", mem_seen[31:0], 32'hFEDC_BA98);
    expect_read(STATUS, 32'd0);
    end_case();
  endtask

  task automatic status_reads();
    int at;

    begin_case("STATUS and COUNT reads");
    set_refused();
    at = upcoming();
    plan_busy(at - 4, at + 4);
    expect_read(STATUS, BUSY | REFUSED);
    at = upcoming();
    plan_busy(at, at + 4);
    expect_read(STATUS, BUSY | REFUSED);
    at = upcoming();
    plan_busy(at - 4, at - 1);
    expect_read(STATUS, REFUSED);
    at = upcoming();
    plan_busy(at - 4, at + 4);
    expect_read(COUNT, COUNT_VALUE);
    write(STATUS, REFUSED);
    at = upcoming();
    plan_busy(at - 4, at + 4);
    expect_read(STATUS, BUSY);
    end_case();
  endtask

  // A one-cycle core reset whose reset_q cycle is the executing cycle of a
  // write that busy would refuse
  task automatic reset_case();
    int at;

    begin_case("core reset in the executing cycle");
    set_refused();
    expect_read(STATUS, REFUSED);
    for (int index = 0; index < 4; index++) begin
      check(cycle, {name_of(register_at(index)), " away from its reset value"},
            {31'd0, current[index] != reset_word(index)}, 32'd1);
    end

    at = upcoming();
    plan_busy(at - 4, at + 4);
    reset_plan[at - 1] = 1'b1;
    launch(EQ1, 1'b1, fresh_value(EQ1));
    while (cycle <= at + 1) step();
    check(at, "decode", {31'd0, seen_decode[at]}, 32'd1);
    check(at, "reset_q", {31'd0, seen_reset[at]}, 32'd1);
    check(at + 1, "reset_q", {31'd0, seen_reset[at + 1]}, 32'd0);
    check(at + 1, "ack", {31'd0, seen_ack[at + 1]}, 32'd0);
    for (int index = 0; index < 4; index++) begin
      expect_config(register_at(index), at, current[index]);
      expect_config(register_at(index), at + 1, reset_word(index));
      current[index] = reset_word(index);
    end
    expect_irq(at, 1'b1);
    expect_irq(at + 1, 1'b0);
    restart();
    exec_cycle = -1;

    expect_read(STATUS, 32'd0);
    expect_read(IRQ_ENABLE, 32'd0);
    for (int index = 0; index < 4; index++) begin
      expect_read(register_at(index), reset_word(index));
    end
    at = upcoming();
    write(IRQ_ENABLE, REFUSED);
    expect_irq_held(at, at + 6, 1'b0);
    end_case();

    begin_case("refused write after the reset");
    config_write(GAINS, BUSY_HELD);
    config_write(EQ0, BUSY_NONE);
    end_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int at = 0; at < CYCLE_LIMIT; at++) begin
      busy_plan[at]  = 1'b0;
      event_plan[at] = 4'd0;
      reset_plan[at] = 1'b0;
    end
    cycle      = 0;
    exec_cycle = -1;
    last_exec  = -1;
    checks     = 0;
    errors     = 0;
    salt       = 0;
    checking   = 1'b0;
    case_name  = "start";
    mem_taken  = 1'b0;
    model      = '0;
    req        = 1'b0;
    rst_req    = 1'b1;
    xfer_addr  = '0;
    xfer_write = 1'b0;
    xfer_wdata = '0;
    for (int index = 0; index < 4; index++) begin
      current[index] = reset_word(index);
    end

    // Power-on core reset of four cycles, then the restart handshake
    for (int at = 0; at < 4; at++) begin
      reset_plan[at] = 1'b1;
    end
    repeat (6) step();
    checking = 1'b1;
    restart();

    reset_values();
    enable_bit();
    config_cases();
    clear_cases();
    event_cases();
    irq_cases();
    busy_writes();
    status_reads();
    reset_case();

    repeat (4) step();
    $display("%0d checks over %0d cycles, %0d failed", checks, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish(0);
  end

endmodule
