`timescale 1ns / 1ps

module skua_rs_tb;

  import skua_tb_pkg::*;

  localparam int OWN = 9;

  // clocks
  logic clk_ring = 0;
  logic clk_agent = 0;
  logic clk_reg = 0;
  real period_ns = 0.943;
  realtime ring_high = 0.471;
  realtime ring_low = 0.472;

  initial begin
    #0.137;
    forever begin
      clk_ring = 1;
      #(ring_high);
      clk_ring = 0;
      #(ring_low);
    end
  end

  realtime agent_high = 0.416;
  realtime agent_low = 0.417;

  initial begin
    #0.611;
    forever begin
      clk_agent = 1;
      #(agent_high);
      clk_agent = 0;
      #(agent_low);
    end
  end

  initial begin
    #3.29;
    forever begin
      clk_reg = 1;
      #5;
      clk_reg = 0;
      #5;
    end
  end

  // stop under test
  logic rst_ring_n = 0;
  logic rst_agent_n = 0;
  logic rst_reg_n = 0;

  logic ring_cw_in_valid = 0;
  logic ring_cw_in_reserved = 0;
  logic [4:0] ring_cw_in_owner = 0;
  logic [111:0] ring_cw_in_flit = 0;
  logic ring_ccw_in_valid = 0;
  logic ring_ccw_in_reserved = 0;
  logic [4:0] ring_ccw_in_owner = 0;
  logic [111:0] ring_ccw_in_flit = 0;
  logic ring_cw_out_valid;
  logic ring_cw_out_reserved;
  logic [4:0] ring_cw_out_owner;
  logic [111:0] ring_cw_out_flit;
  logic ring_ccw_out_valid;
  logic ring_ccw_out_reserved;
  logic [4:0] ring_ccw_out_owner;
  logic [111:0] ring_ccw_out_flit;

  logic agent_in_valid = 0;
  logic agent_in_ready;
  logic [111:0] agent_in_flit = 0;
  logic agent_out_valid;
  logic agent_out_ready = 0;
  logic [111:0] agent_out_flit;

  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [5:0] scan_out;

  skua_rs dut (
    .clk_ring(clk_ring),
    .clk_agent(clk_agent),
    .clk_reg(clk_reg),
    .rst_ring_n(rst_ring_n),
    .rst_agent_n(rst_agent_n),
    .rst_reg_n(rst_reg_n),
    .ring_stop_id(5'(OWN)),
    .ring_cw_in_valid(ring_cw_in_valid),
    .ring_cw_in_reserved(ring_cw_in_reserved),
    .ring_cw_in_owner(ring_cw_in_owner),
    .ring_cw_in_flit(ring_cw_in_flit),
    .ring_ccw_out_valid(ring_ccw_out_valid),
    .ring_ccw_out_reserved(ring_ccw_out_reserved),
    .ring_ccw_out_owner(ring_ccw_out_owner),
    .ring_ccw_out_flit(ring_ccw_out_flit),
    .ring_ccw_in_valid(ring_ccw_in_valid),
    .ring_ccw_in_reserved(ring_ccw_in_reserved),
    .ring_ccw_in_owner(ring_ccw_in_owner),
    .ring_ccw_in_flit(ring_ccw_in_flit),
    .ring_cw_out_valid(ring_cw_out_valid),
    .ring_cw_out_reserved(ring_cw_out_reserved),
    .ring_cw_out_owner(ring_cw_out_owner),
    .ring_cw_out_flit(ring_cw_out_flit),
    .agent_in_valid(agent_in_valid),
    .agent_in_ready(agent_in_ready),
    .agent_in_flit(agent_in_flit),
    .agent_out_valid(agent_out_valid),
    .agent_out_ready(agent_out_ready),
    .agent_out_flit(agent_out_flit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(6'b0),
    .scan_out(scan_out)
  );

  // bench objects
  tb_random rng;
  directory_model model;
  stop_scoreboard board;
  ring_environment env;
  core_agent agent;
  bit started = 0;
  bit verbose = 0;
  string test_name;

  // the neighbours leave reset through the same two-stage synchronizer as the stop
  logic ring_sync1 = 0;
  logic ring_sync2 = 0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_sync1 <= 0;
      ring_sync2 <= 0;
    end else begin
      ring_sync1 <= 1;
      ring_sync2 <= ring_sync1;
    end
  end

  bit ring_was_reset = 0;

  always @(posedge clk_ring) begin
    if (started) begin
      slot_t out_cw;
      slot_t out_ccw;
      slot_t in_cw;
      slot_t in_ccw;
      bit in_reset;
      in_reset = !ring_sync2;
      if ($isunknown({ring_cw_out_valid, ring_ccw_out_valid}) && !in_reset) begin
        board.error("ring egress valid is unknown");
      end
      out_cw = {ring_cw_out_valid === 1'b1, ring_cw_out_reserved === 1'b1, ring_cw_out_owner, ring_cw_out_flit};
      out_ccw = {ring_ccw_out_valid === 1'b1, ring_ccw_out_reserved === 1'b1, ring_ccw_out_owner, ring_ccw_out_flit};
      env.ring_edge(out_cw, out_ccw, in_reset, in_cw, in_ccw);
      // the egress sampled at the first reset edge still belongs to the old traffic
      if (in_reset && !ring_was_reset) begin
        board.clear();
        model.clear();
        agent.ring_reset();
      end
      ring_was_reset = in_reset;
      ring_cw_in_valid <= in_cw.valid;
      ring_cw_in_reserved <= in_cw.reserved;
      ring_cw_in_owner <= in_cw.owner;
      ring_cw_in_flit <= in_cw.flit;
      ring_ccw_in_valid <= in_ccw.valid;
      ring_ccw_in_reserved <= in_ccw.reserved;
      ring_ccw_in_owner <= in_ccw.owner;
      ring_ccw_in_flit <= in_ccw.flit;
    end
  end

  // agent side: ports are held while either reset was asserted at the previous edge
  bit agent_ring_low = 1;
  bit agent_agent_low = 1;
  bit first_agent_transfer_pending = 0;

  always @(posedge clk_agent) begin
    if (started) begin
      bit held;
      bit in_valid;
      bit out_ready;
      logic [111:0] in_flit;
      held = agent_ring_low || agent_agent_low;
      if (!held && $isunknown({agent_out_valid, agent_in_ready})) board.error("agent handshake is unknown");
      agent.agent_edge(agent_out_valid === 1'b1, agent_out_flit, agent_in_ready === 1'b1, held, !rst_agent_n,
                       !rst_ring_n, in_valid, in_flit, out_ready);
      agent_in_valid <= in_valid;
      agent_in_flit <= in_flit;
      agent_out_ready <= out_ready;
    end
    agent_ring_low = !rst_ring_n;
    agent_agent_low = !rst_agent_n;
  end

  // register port
  bit reg_reset_low = 0;
  bit reg_ring_low = 1;
  int reg_timeout = 400;
  int reg_edges = 0;

  always @(posedge clk_reg) begin
    reg_edges++;
    if (started) begin
      if (reg_reset_low && reg_edges >= FIRST_JUDGED_EDGE && reg_ack !== 1'b0) begin
        board.error("reg_ack not low during register reset");
      end
      if (!reg_reset_low && reg_ack === 1'b1 && !reg_req) begin
        // the ack may still be high for one access after reg_req drops
      end
    end
    reg_reset_low = !rst_reg_n;
  end

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata);
    int wait_cycles;
    @(posedge clk_reg);
    #1;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < reg_timeout);
    if (reg_ack !== 1'b1) board.error($sformatf("no reg_ack for address %04h", address));
    rdata = reg_rdata;
    #1;
    reg_req = 0;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < reg_timeout);
    if (reg_ack !== 1'b0) board.error($sformatf("reg_ack stuck high after address %04h", address));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] rdata);
    reg_access(0, address, 0, rdata);
  endtask

  task automatic reg_write_word(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) board.error($sformatf("%s (%04h) reads %0d, expected %0d", name, address, value, expected));
  endtask

  // common steps
  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_clear();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[3:0] != 4'hf && polls < 40);
    if (status[3:0] != 4'hf) board.error($sformatf("directory clear never finished, STATUS %h", status));
  endtask

  task automatic power_on();
    rst_ring_n = 0;
    rst_agent_n = 0;
    rst_reg_n = 0;
    #100;
    rst_reg_n = 1;
    #1.3;
    rst_agent_n = 1;
    #2.2;
    rst_ring_n = 1;
    ring_cycles(4);
    wait_clear();
  endtask

  task automatic wait_quiet(int limit);
    int cycles;
    cycles = 0;
    while (!(env.quiet() && agent.quiet() && board.idle()) && cycles < limit) begin
      ring_cycles(1);
      cycles++;
    end
    if (!(env.quiet() && agent.quiet() && board.idle())) begin
      board.error($sformatf("traffic did not drain in %0d cycles: %0d requests outstanding, agent quiet %0d",
                            limit, env.outstanding_total(), agent.quiet()));
      board.report_pending();
    end else begin
      model.settle();
    end
  endtask

  task automatic traffic_off();
    env.workload_on = 0;
    env.flood_on = 0;
    env.full_sets_on = 0;
    env.background_percent = 0;
    agent.remote_percent = 0;
    agent.other_percent = 0;
    agent.discard_percent = 0;
    agent.local_percent = 0;
    agent.stall_every = 0;
    agent.stall_left = 0;
    agent.hold_ready_low = 0;
    agent.ready_percent = 100;
  endtask

  task automatic check_counters();
    bit [31:0] usage;
    reg_expect(REG_STOP_ID, OWN, "STOP_ID");
    reg_expect(REG_CW_INJECTED, board.injected[0], "CW_INJECTED");
    reg_expect(REG_CCW_INJECTED, board.injected[1], "CCW_INJECTED");
    reg_expect(REG_AGENT_COPIES, board.copies, "AGENT_COPIES");
    reg_expect(REG_BOUNCES, board.bounces, "BOUNCES");
    reg_expect(REG_HOME_RETRIES, board.home_retries, "HOME_RETRIES");
    reg_expect(REG_SLOT_MARKS, board.slot_marks, "SLOT_MARKS");
    reg_expect(REG_QUEUE_PARITY_ERRORS, 0, "QUEUE_PARITY_ERRORS");
    reg_expect(REG_LOCAL_REQUESTS, board.local_requests, "LOCAL_REQUESTS");
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(bank_register(b, BANK_WAY_DISABLE), model.disabled[b], $sformatf("bank %0d WAY_DISABLE", b));
      reg_expect(bank_register(b, BANK_LOOKUPS), model.lookups[b], $sformatf("bank %0d LOOKUPS", b));
      reg_expect(bank_register(b, BANK_HITS), model.hits[b], $sformatf("bank %0d HITS", b));
      reg_expect(bank_register(b, BANK_MISSES), model.misses[b], $sformatf("bank %0d MISSES", b));
      reg_expect(bank_register(b, BANK_RETRIES), model.retries[b], $sformatf("bank %0d RETRIES", b));
      reg_expect(bank_register(b, BANK_BACK_INVALIDATIONS), model.back_invalidations[b],
                 $sformatf("bank %0d BACK_INVALIDATIONS", b));
      reg_expect(bank_register(b, BANK_PARITY_ERRORS), model.parity_errors[b], $sformatf("bank %0d PARITY_ERRORS", b));
      reg_read(bank_register(b, BANK_PUT_USAGE), usage);
      if (usage[15:8] != model.records_in_use(b) || usage[7:0] != model.records_in_use(b)) begin
        board.error($sformatf("bank %0d PUT_USAGE %04h with the stop idle and %0d records open", b, usage[15:0],
                              model.records_in_use(b)));
      end
    end
  endtask

  // a scripted request, held back while many are outstanding so that the ring does not saturate with retries
  task automatic paced_issue(int stop, bit [3:0] opcode, line_t line);
    while (env.outstanding_total() >= 32) ring_cycles(1);
    env.issue(stop, opcode, line);
  endtask

  // workload
  task automatic run_workload();
    longint start;
    int rate;
    env.workload_on = 1;
    env.workload_limit = 6;
    env.hold_target = 3;
    start = env.edge_count;
    env.window_start = start + 500;
    env.window_end = env.window_start + 4000;
    while (env.edge_count < env.window_end + 2) ring_cycles(1);
    traffic_off();
    wait_quiet(4000);
    rate = env.window_lookups * 1000 / 4000;
    $display("workload: %0d lookups in the window, %0d dispatch retries, %0d taken in all, %0d results left",
             env.window_lookups, env.retried_total, env.taken_total, board.results_left);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    if (model.full_set_allocations != 0) board.error("workload allocated into a full set");
    run_downgrade_race();
  endtask

  // directed cases: stops by their distance from the home, conditions polled each ring cycle
  function automatic int stop_at(int distance);
    return (OWN + distance + STOPS) % STOPS;
  endfunction

  // F2: the old owner's downgrade is still on its way when a second reader
  // looks the line up, so that reader must snoop it
  task automatic run_downgrade_race();
    int owner;
    int first;
    int second;
    int cycles;
    bit owner_exclusive;
    line_t line;
    owner = stop_at(16);
    first = stop_at(3);
    second = stop_at(-1);
    line = make_line(25'h1f0002, 7, 2, OWN);
    scripted(owner, OP_READ_UNIQUE, line);

    env.issue(first, OP_READ_SHARED, line);
    cycles = 0;
    while (!model.line_sharers(line)[first] && cycles < 200) begin
      ring_cycles(1);
      cycles++;
    end
    env.issue(second, OP_READ_SHARED, line);
    cycles = 0;
    while (!model.line_sharers(line)[second] && cycles < 200) begin
      ring_cycles(1);
      cycles++;
    end
    owner_exclusive = env.stops[owner].holds(line) == 2;
    wait_quiet(2000);
    $display("downgrade race: second reader snooped %0d stops, owner holds %0d, readers hold %0d %0d",
             env.stops[second].last_grant[7:2], env.stops[owner].holds(line), env.stops[first].holds(line),
             env.stops[second].holds(line));
    expect_coverage(owner_exclusive, "second read looked up while the old owner still held the line exclusive");
    expect_coverage(env.stops[second].holds(line) == 1, "second reader ends with a shared copy");
  endtask

  // latency
  task automatic latency_step(int stop, bit [3:0] opcode, line_t line);
    env.issue(stop, opcode, line);
    wait_quiet(600);
    ring_cycles(3);
  endtask

  task automatic run_latency();
    int stops [4] = '{(OWN + 29) % 32, (OWN + 5) % 32, (OWN + 16) % 32, (OWN + 17) % 32};
    env.snoop_acks_on = 1;
    for (int b = 0; b < BANKS; b++) begin
      line_t line;
      int a;
      int c;
      int e;
      a = stops[b];
      c = stops[(b + 1) % 4];
      e = stops[(b + 2) % 4];
      line = make_line(25'(1000 + b), 3 + 17 * b, b, OWN);
      latency_step(a, OP_READ_SHARED, line);
      latency_step(c, OP_READ_SHARED, line);
      latency_step(e, OP_READ_UNIQUE, line);
      latency_step(a, OP_READ_SHARED, line);
      latency_step(a, OP_EVICT, line);
      latency_step(e, OP_EVICT, line);
      latency_step(c, OP_EVICT, line);
      latency_step(c, OP_READ_UNIQUE, line);
      latency_step(c, OP_EVICT, line);
    end
    if (board.latency_samples == 0) board.error("no lookup result was timed");
    if (env.retried_total != 0) board.error($sformatf("%0d uncontended requests were retried", env.retried_total));
    $display("latency: %0d result flits timed", board.latency_samples);
    $display("FIGURE lookup_latency_cycles %0d", board.max_latency);
  endtask


  // mixed traffic used around the resets
  task automatic mixed_traffic();
    env.workload_on = 1;
    env.workload_limit = 3;
    env.background_percent = 30;
    env.own_copy_percent = 60;
    env.snoop_percent = 30;
    agent.remote_percent = 15;
    agent.other_percent = 20;
    agent.discard_percent = 20;
    agent.ready_percent = 80;
  endtask

  task automatic expect_coverage(bit condition, string text);
    if (!condition) board.error($sformatf("scenario not reached: %s", text));
  endtask

  // a read held across a ring reset of minimum width. The register side sees the release after
  // the two stages of its synchronizer, raises the request at the next edge, and takes the
  // acknowledgement one edge after its two-flop synchronizer, so reg_ack cannot rise before the
  // sixth clk_reg edge after the release.
  task automatic read_across_ring_reset();
    bit [31:0] value;
    int edges;
    fork
      reg_read(REG_STOP_ID, value);
      begin
        @(posedge clk_reg);
        #2;
        rst_ring_n = 0;
        #40;
        rst_ring_n = 1;
        edges = 0;
        do begin
          @(posedge clk_reg);
          #0.1;
          edges++;
        end while (reg_ack !== 1'b1 && edges < reg_timeout);
      end
    join
    if (value != OWN) board.error($sformatf("STOP_ID read across a minimum ring reset returned %0d", value));
    if (edges < 6) board.error($sformatf("reg_ack rose at clk_reg edge %0d after the ring reset, before the sixth", edges));
    $display("reset ring: read held across the reset acknowledged at clk_reg edge %0d after the release", edges);
  endtask

  // ring reset
  task automatic run_reset_ring();
    bit [31:0] value;
    mixed_traffic();
    ring_cycles(1500);
    // minimum width while the agent ports are busy
    #0.29;
    rst_ring_n = 0;
    env.first_access = 1;
    #3.8;
    rst_ring_n = 1;
    agent.outq.push_front(make_flit(32'h1 << ((OWN + 3) % 32), 4'h7, OWN, 0, 8'h77, 40'h77, 22'h77));
    ring_cycles(20);
    expect_coverage(env.first_access_checks == 1, "access in the first ring cycle after the ring reset");
    env.first_access = 0;
    // a register read held across a second ring reset is served after it
    fork
      reg_read(REG_STOP_ID, value);
      begin
        #7;
        rst_ring_n = 0;
        #30;
        rst_ring_n = 1;
      end
    join
    if (value != OWN) board.error($sformatf("STOP_ID read across the ring reset returned %0d", value));

    // a request already raised towards the ring side is withdrawn by the ring reset and raised again
    fork
      reg_read(REG_STOP_ID, value);
      begin
        @(posedge clk_reg);
        #21;
        rst_ring_n = 0;
        #30;
        rst_ring_n = 1;
      end
    join
    if (value != OWN) board.error($sformatf("STOP_ID read withdrawn by the ring reset returned %0d", value));
    read_across_ring_reset();
    wait_clear();
    ring_cycles(1500);
    expect_coverage(env.ring_retries_after_reset > 0, "home request retried while the banks clear");

    // minimum width with clk_ring at a quarter of its rate, so that the agent side of each queue
    // leaves reset long before the ring side and must wait for it
    ring_high = 2 * period_ns;
    ring_low = 2 * period_ns;
    ring_cycles(50);
    #0.37;
    rst_ring_n = 0;
    #(16 * period_ns + 0.1);
    rst_ring_n = 1;
    for (int i = 0; i < 4; i++) begin
      agent.outq.push_back(make_flit(32'h1 << ((OWN + 3 + 7 * i) % 32), 4'h6, OWN, i[0], 8'(i), 40'(i), 22'(i)));
    end
    traffic_off();
    ring_cycles(40);
    ring_high = realtime'(int'(period_ns * 500.0)) / 1000.0;
    ring_low = period_ns - ring_high;
    wait_clear();
    wait_quiet(4000);
    mixed_traffic();
    ring_cycles(500);

    // the same with the agent clock at a quarter of its rate, so that the ring side leaves reset first
    agent_high = 1.666;
    agent_low = 1.666;
    ring_cycles(50);
    #0.29;
    rst_ring_n = 0;
    #13.5;
    rst_ring_n = 1;
    for (int i = 0; i < 4; i++) begin
      agent.outq.push_back(make_flit(32'h1 << ((OWN + 4 + 7 * i) % 32), 4'h5, OWN, i[0], 8'(i), 40'(i), 22'(i)));
    end
    traffic_off();
    ring_cycles(4);
    env.outq[(OWN + 2) % 32][DIR_CCW].push_back(make_flit(32'h1 << OWN, 4'h6, (OWN + 2) % 32, 0, 8'h66, 40'h66, 22'h66));
    ring_cycles(150);
    expect_coverage(board.copies > 0, "copy for the agent after the reset with the slow agent clock");
    agent_high = 0.416;
    agent_low = 0.417;
    wait_clear();
    wait_quiet(4000);
  endtask

  // agent reset
  task automatic run_reset_agent();
    mixed_traffic();
    agent.local_percent = 20;
    env.workload_set_base = 128;
    env.workload_sets = 128;
    ring_cycles(800);
    // let snoops and back-invalidations queue up, then reset the agent
    agent.hold_ready_low = 1;
    ring_cycles(300);
    #0.13;
    rst_agent_n = 0;
    agent.hold_ready_low = 0;
    #25;
    rst_agent_n = 1;
    agent.outq.push_front(make_flit(32'h1 << ((OWN + 20) % 32), 4'he, OWN, 1, 8'h31, 40'h31, 22'h31));
    ring_cycles(1500);
    expect_coverage(board.bounces > 0, "copies bounced while the agent was held");
    expect_coverage(agent.back_inv_answered > 0 && agent.snoops_answered > 0,
                    "snoops and back-invalidations answered after the agent reset");
  endtask

  // register reset
  task automatic run_reset_reg();
    bit [31:0] value;
    mixed_traffic();
    ring_cycles(300);
    reg_write_word(bank_register(2, BANK_WAY_DISABLE), 32'h03);
    model.write_disable(2, 8'h03);
    @(posedge clk_reg);
    #1;
    reg_req = 1;
    reg_write = 0;
    reg_addr = REG_STOP_ID;
    @(posedge clk_reg);
    #2;
    rst_reg_n = 0;
    #1;
    reg_req = 0;
    repeat (6) begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b0) board.error("reg_ack high during the register reset");
    end
    #1;
    rst_reg_n = 1;
    reg_access(0, REG_STOP_ID, 0, value);
    if (value != OWN) board.error($sformatf("first read after the register reset returned %0d", value));
    reg_expect(bank_register(2, BANK_WAY_DISABLE), 32'h03, "WAY_DISABLE kept through the register reset");
    ring_cycles(1000);
  endtask

  // flood
  task automatic run_flood();
    env.flood_on = 1;
    env.flood_banks = 2;
    env.flood_limit = 6;
    env.retry_delay = 40;
    env.retry_spread = 80;
    env.result_gap_limit = 400;
    agent.remote_percent = 10;
    agent.other_percent = 20;
    repeat (8) begin
      ring_cycles(500);
      if (verbose) $display("flood %0d: taken %0d retried %0d pending %0d left %0d marks %0d released %0d outstanding %0d",
                            env.edge_count, env.taken_total, env.retried_total, board.pending_ring(),
                            board.results_left, board.slot_marks, env.marks_released, env.outstanding_total());
    end
    traffic_off();
    repeat (16) begin
      ring_cycles(500);
      if (verbose) $display("drain %0d: taken %0d retried %0d pending %0d left %0d marks %0d released %0d outstanding %0d",
                            env.edge_count, env.taken_total, env.retried_total, board.pending_ring(),
                            board.results_left, board.slot_marks, env.marks_released, env.outstanding_total());
      if (env.quiet() && agent.quiet() && board.idle()) break;
    end
    wait_quiet(10);
    env.result_gap_limit = 0;
    $display("flood: %0d taken, %0d retried, %0d marks, %0d released, %0d reserved slots skipped, longest result gap %0d",
             env.taken_total, env.retried_total, board.slot_marks, env.marks_released, env.reserved_skips,
             env.max_result_gap);
    expect_coverage(board.home_retries > 0, "lookup queue full and requests retried");
    expect_coverage(board.slot_marks > 0 && env.marks_released > 0, "slot reserved by the home and released");
    expect_coverage(env.reserved_skips > 0, "reserved slot passed on empty by another stop");
    run_table_full();
    run_snoop_overtake();
  endtask

  // F1: the second writer's snoop reaches the first writer while that one's
  // grant circulates, and the old sharer's invalidation is still on its way
  task automatic run_snoop_overtake();
    int sharer;
    int first;
    int second;
    int cycles;
    int held_before;
    line_t line;
    sharer = stop_at(16);
    first = stop_at(2);
    second = stop_at(-2);
    line = make_line(25'h1f0001, 9, 1, OWN);
    scripted(sharer, OP_READ_SHARED, line);

    env.bounce_stop = first;
    env.bounce_line = line;
    env.bounce_left = 1;
    held_before = env.stops[first].held_before_grant;
    env.issue(first, OP_READ_UNIQUE, line);
    cycles = 0;
    while (model.line_sharers(line) != (32'h1 << first) && cycles < 200) begin
      ring_cycles(1);
      cycles++;
    end
    env.issue(second, OP_READ_UNIQUE, line);
    wait_quiet(2000);
    env.bounce_stop = -1;
    $display("snoop overtake: grant bounced %0d times, snoops held before the grant %0d, copies %0d %0d %0d",
             env.bounces_made, env.stops[first].held_before_grant - held_before, env.stops[sharer].holds(line),
             env.stops[first].holds(line), env.stops[second].holds(line));
    expect_coverage(env.bounces_made == 1, "first writer's grant circulated once");
    expect_coverage(env.stops[first].held_before_grant > held_before, "snoop reached the first writer before its grant");
    expect_coverage(env.stops[second].holds(line) == 2, "second writer ends with the line exclusive");
  endtask

  // every bank's update table at its fullest: acknowledgements are withheld in stretches, so
  // that the records of one bank reach their cap while rows are updated around them, then
  // every line of the crowded sets is read back from the macros
  task automatic run_table_full();
    bit [31:0] usage;
    int most_used [BANKS];
    env.full_sets_banks = 1;
    env.hot_sets = 16;
    env.hot_tags = 48;
    env.stop_limit = 4;
    for (int b = 0; b < BANKS; b++) begin
      most_used[b] = 0;
      env.full_sets_first_bank = b;
      env.full_sets_on = 1;
      ring_cycles(200);
      repeat (3) begin
        env.hold_acks = 1;
        repeat (2) begin
          ring_cycles(40);
          reg_read(bank_register(b, BANK_PUT_USAGE), usage);
          if (usage[7:0] > most_used[b]) most_used[b] = usage[7:0];
        end
        env.release_acks();
        ring_cycles(100);
      end
      env.full_sets_on = 0;
    end
    env.full_sets_first_bank = 0;
    wait_quiet(8000);

    for (int b = 0; b < BANKS; b++) begin
      for (int set = 40; set < 40 + env.hot_sets; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (model.state[b][set][w] != 0) begin
            int reader;
            line_t line;
            line = make_line(model.tag[b][set][w], set, b, OWN);
            do reader = rng.below(STOPS); while (reader == OWN || !env.stops[reader].may_request(OP_READ_UNIQUE, line));
            paced_issue(reader, OP_READ_UNIQUE, line);
          end
        end
      end
    end
    wait_quiet(8000);
    $display("table full: most entries seen in use %0d %0d %0d %0d", most_used[0], most_used[1], most_used[2],
             most_used[3]);
    foreach (most_used[b]) expect_coverage(most_used[b] >= RECORD_CAP, $sformatf("bank %0d update table full", b));
  endtask

  // full sets
  task automatic run_full_sets();
    bit [31:0] usage;
    int most_records;
    env.full_sets_on = 1;
    env.full_sets_banks = 4;
    env.hot_sets = 2;
    env.hot_tags = 14;
    env.stop_limit = 4;
    agent.remote_percent = 10;
    ring_cycles(2500);
    // one bank only, so that records reach their cap
    env.full_sets_banks = 1;
    env.hot_sets = 8;
    env.hot_tags = 64;
    env.stop_limit = 4;
    env.retry_delay = 30;
    env.retry_spread = 60;
    most_records = 0;
    repeat (12) begin
      ring_cycles(200);
      reg_read(bank_register(0, BANK_PUT_USAGE), usage);
      if (usage[15:8] > RECORD_CAP || usage[7:0] > PUT_ENTRIES || usage[15:8] > usage[7:0]) begin
        board.error($sformatf("bank 0 PUT_USAGE %04h beyond the table", usage[15:0]));
      end
      if (usage[15:8] > most_records) most_records = usage[15:8];
    end
    traffic_off();
    wait_quiet(8000);
    $display("full_sets: %0d double records", model.double_records);
    $display("full_sets: %0d full-set allocations, %0d record hits, %0d cap retries, %0d victims with a request outstanding, most records seen %0d",
             model.full_set_allocations, model.record_hits, model.cap_retries, env.victim_with_request, most_records);
    expect_coverage(model.full_set_allocations > 0, "allocation into a full set");
    expect_coverage(model.record_hits > 0, "request hitting an eviction record");
    expect_coverage(model.double_records > 0, "two eviction records for one line");
    expect_coverage(model.cap_retries > 0, "eviction records at their cap");
    expect_coverage(env.victim_with_request > 0, "victim sharer with its own request outstanding");
    expect_coverage(most_records > 0, "eviction records seen in PUT_USAGE");
    run_two_records();
    run_record_order();
    run_put_burst();
    run_full_set_rate();
  endtask

  // one line evicted twice while its sharer's acknowledgement of the first
  // BACK_INV is held back: that acknowledgement must clear the first record
  // only, so that the next writer still snoops the sharer
  task automatic run_two_records();
    int sharer;
    int first_evictor;
    int second_evictor;
    int writer;
    int cycles;
    int bank;
    int set;
    line_t line;
    int snooped;
    sharer = stop_at(16);
    first_evictor = stop_at(1);
    second_evictor = stop_at(-1);
    writer = stop_at(2);
    bank = 3;
    set = 200;
    line = make_line(25'h1f0003, set, bank, OWN);
    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'hfe);
    model.write_disable(bank, 8'hfe);
    scripted(sharer, OP_READ_SHARED, line);

    // the sharer's read is on its way when the first eviction takes the line
    env.hold_stop_acks[sharer] = 1;
    env.issue(sharer, OP_READ_UNIQUE, line);
    cycles = 0;
    while (!env.stops[sharer].reading(line) && cycles < 100) begin
      ring_cycles(1);
      cycles++;
    end
    env.issue(first_evictor, OP_READ_SHARED, make_line(25'h1f0004, set, bank, OWN));
    cycles = 0;
    while ((model.records_listing(bank, line, sharer, 0) == 0 || model.line_sharers(line) != (32'h1 << sharer))
           && cycles < 400) begin
      ring_cycles(1);
      cycles++;
    end
    env.issue(second_evictor, OP_READ_SHARED, make_line(25'h1f0005, set, bank, OWN));
    cycles = 0;
    while ((model.records_listing(bank, line, sharer, 1) < 2 || env.held_acks.size() < 2) && cycles < 400) begin
      ring_cycles(1);
      cycles++;
    end

    expect_coverage(model.records_listing(bank, line, sharer, 1) == 2 && env.held_acks.size() == 2,
                    "two records of one line, both BACK_INVs sent and both acknowledgements held");

    // first acknowledgement in, then the writer's read, then the second acknowledgement
    env.release_first_ack();
    cycles = 0;
    while (model.records_listing(bank, line, sharer, 0) > 1 && cycles < 400) begin
      ring_cycles(1);
      cycles++;
    end
    env.issue(writer, OP_READ_UNIQUE, line);
    cycles = 0;
    while (env.stops[writer].holds(line) == 0 && cycles < 400) begin
      ring_cycles(1);
      cycles++;
    end
    snooped = int'(env.stops[writer].last_grant[7:2]);
    env.hold_stop_acks[sharer] = 0;
    env.release_acks();
    wait_quiet(2000);
    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'h0);
    model.write_disable(bank, 8'h0);
    $display("two records: the writer's grant counts %0d snoops", snooped);
    if (snooped < 1 || !dest_of(env.stops[writer].last_grant)[writer]) begin
      board.error($sformatf("writer's read of %010h did not snoop stop %0d, listed in the second record: %s", line,
                            sharer, flit_text(env.stops[writer].last_grant)));
    end
  endtask

  // with the stop idle both PUT_USAGE fields count the open records
  task automatic expect_put_usage(int bank, string when);
    bit [31:0] usage;
    ring_cycles(20);
    reg_read(bank_register(bank, BANK_PUT_USAGE), usage);
    if (usage[15:8] != model.records_in_use(bank) || usage[7:0] != model.records_in_use(bank)) begin
      board.error($sformatf("bank %0d PUT_USAGE %04h %s, with %0d records open", bank, usage[15:0], when,
                            model.records_in_use(bank)));
    end
  endtask

  task automatic wait_for_acks(int stop, line_t line, int count);
    int cycles;
    cycles = 0;
    while (env.held_acks_of(stop, line) < count && cycles < 400) begin
      ring_cycles(1);
      cycles++;
    end
    expect_coverage(env.held_acks_of(stop, line) == count,
                    $sformatf("%0d acknowledgements of %010h held at stop %0d", count, line, stop));
  endtask

  // a record kept open by its sharer's held acknowledgement, in a set of its own
  task automatic add_filler(int bank, int set, int holder, int evictor, ref line_t fillers[$]);
    line_t line;
    line = make_line(25'h1d0000 + 25'(set), set, bank, OWN);
    scripted(holder, OP_READ_SHARED, line);
    scripted(evictor, OP_READ_SHARED, make_line(25'h1d1000 + 25'(set), set, bank, OWN));
    wait_for_acks(holder, line, 1);
    fillers.push_back(line);
  endtask

  // two records of one line, the first listing two sharers and the second one of them, with the
  // line allocated once between them. Records kept open below them set the PUT entry that the
  // first record takes, and one of those is freed so that the second record lands below the
  // first. The first acknowledgement of the common sharer must clear the older record, which
  // then still lists the other sharer, so the record count tells which one it cleared.
  task automatic record_order_case(int bank, int set, int first_entry, ref line_t fillers[$], ref int next_set);
    int common;
    int other;
    int first_evictor;
    int second_evictor;
    int filler_holder;
    int filler_evictor;
    line_t line;
    common = stop_at(3);
    other = stop_at(-3);
    first_evictor = stop_at(1);
    second_evictor = stop_at(-1);
    filler_holder = stop_at(2);
    filler_evictor = stop_at(-2);

    while (model.records_in_use(bank) < first_entry - 1) begin
      add_filler(bank, next_set, filler_holder, filler_evictor, fillers);
      next_set++;
    end

    line = make_line(25'h1c0000 + 25'(set), set, bank, OWN);
    scripted(common, OP_READ_SHARED, line);
    scripted(other, OP_READ_SHARED, line);
    scripted(first_evictor, OP_READ_SHARED, make_line(25'h1c1000 + 25'(set), set, bank, OWN));
    wait_for_acks(common, line, 1);
    wait_for_acks(other, line, 1);

    env.release_ack(filler_holder, fillers.pop_front());
    wait_quiet(2000);
    scripted(common, OP_READ_SHARED, line);
    scripted(second_evictor, OP_READ_SHARED, make_line(25'h1c2000 + 25'(set), set, bank, OWN));
    wait_for_acks(common, line, 2);
    expect_coverage(model.records_listing(bank, line, common, 1) == 2 && model.records_listing(bank, line, other, 1) == 1,
                    $sformatf("two records of %010h with %0d records below the first", line, first_entry - 1));

    env.release_ack(common, line);
    wait_quiet(2000);
    expect_put_usage(bank, $sformatf("after the first of two acknowledgements of %010h from stop %0d", line, common));
    env.release_ack(common, line);
    env.release_ack(other, line);
    wait_quiet(2000);
  endtask

  // the oldest-record choice for first records at PUT entries 7, 14 and 20, the last with the
  // records at their cap
  task automatic run_record_order();
    int bank;
    int next_set;
    line_t fillers [$];
    int entries [3] = '{7, 14, 20};
    bank = 2;
    next_set = 200;
    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'hfe);
    model.write_disable(bank, 8'hfe);
    env.hold_stop_acks[stop_at(3)] = 1;
    env.hold_stop_acks[stop_at(-3)] = 1;
    env.hold_stop_acks[stop_at(2)] = 1;
    foreach (entries[i]) record_order_case(bank, 250 + i, entries[i], fillers, next_set);
    env.hold_stop_acks[stop_at(3)] = 0;
    env.hold_stop_acks[stop_at(-3)] = 0;
    env.hold_stop_acks[stop_at(2)] = 0;
    env.release_acks();
    wait_quiet(4000);
    expect_put_usage(bank, "after every held acknowledgement");
    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'h0);
    model.write_disable(bank, 8'h0);
    $display("record order: %0d records kept open below the cases", next_set - 200);
  endtask

  // the PUT near its fullest: a line gets a first record listing two sharers and is allocated
  // again, records are kept open up to eleven, and eight allocations into full sets of their own
  // then reach the bank from both neighbours, one a cycle on each bus, the last evicting the line
  // again. Each of them writes a row and makes a record, so the rows still waiting to drain push
  // the second record of the line up to PUT entry 22. The first acknowledgement of the common
  // sharer must still clear the first record.
  task automatic run_put_burst();
    int bank;
    int next_set;
    int holder;
    int common;
    int other;
    line_t line;
    line_t fillers [$];
    bank = 3;
    next_set = 210;
    holder = stop_at(4);
    common = stop_at(3);
    other = stop_at(-3);
    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'hfe);
    model.write_disable(bank, 8'hfe);
    env.hold_stop_acks[stop_at(2)] = 1;
    env.hold_stop_acks[holder] = 1;
    env.hold_stop_acks[common] = 1;
    env.hold_stop_acks[other] = 1;

    line = make_line(25'h1a0000, 240, bank, OWN);
    scripted(common, OP_READ_SHARED, line);
    scripted(other, OP_READ_SHARED, line);
    scripted(stop_at(1), OP_READ_SHARED, make_line(25'h1a1000, 240, bank, OWN));
    wait_for_acks(common, line, 1);
    wait_for_acks(other, line, 1);
    scripted(common, OP_READ_SHARED, line);

    while (model.records_in_use(bank) < RECORD_CAP - 9) begin
      add_filler(bank, next_set, stop_at(2), stop_at(-2), fillers);
      next_set++;
    end
    for (int k = 0; k < 7; k++) paced_issue(holder, OP_READ_SHARED, make_line(25'h1b0000 + 25'(k), 230 + k, bank, OWN));
    wait_quiet(2000);

    for (int k = 0; k < 7; k++) begin
      env.issue(k[0] ? stop_at(1) : stop_at(-1), OP_READ_SHARED, make_line(25'h1b1000 + 25'(k), 230 + k, bank, OWN));
    end
    env.issue(stop_at(-1), OP_READ_SHARED, make_line(25'h1a2000, 240, bank, OWN));
    wait_quiet(4000);
    wait_for_acks(common, line, 2);
    expect_coverage(model.records_in_use(bank) == RECORD_CAP - 1, "records one below their cap after the burst");
    expect_put_usage(bank, "after the burst");

    env.release_ack(common, line);
    wait_quiet(2000);
    expect_put_usage(bank, $sformatf("after the first of two acknowledgements of %010h from stop %0d", line, common));
    env.hold_stop_acks[stop_at(2)] = 0;
    env.hold_stop_acks[holder] = 0;
    env.hold_stop_acks[common] = 0;
    env.hold_stop_acks[other] = 0;
    env.release_acks();
    wait_quiet(4000);
    expect_put_usage(bank, "after the burst's acknowledgements");
    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'h0);
    model.write_disable(bank, 8'h0);
  endtask

  // full sets at a rate the ring can carry: one lookup in four allocates into a full set whose
  // victim has one sharer, and one slot in five reaches the stop without a request
  task automatic run_full_set_rate();
    int rate;
    int allocations;
    int lookups;
    int flits;
    int most_usage;
    bit [31:0] usage;
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 128; set < 144; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          int holder;
          do holder = rng.below(STOPS); while (holder == OWN);
          paced_issue(holder, OP_READ_SHARED, make_line({5'h1e, 3'(w), 17'(set)}, set, b, OWN));
        end
      end
    end
    wait_quiet(8000);
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 128; set < 144; set++) begin
        if (model.valid_ways(b, set) != WAYS) board.error($sformatf("bank %0d set %0d not full before the window", b, set));
      end
    end

    env.workload_on = 1;
    env.workload_limit = 6;
    env.hold_target = 3;
    env.workload_set_base = 0;
    env.workload_sets = 128;
    env.allocate_percent = 40;
    env.full_set_base = 128;
    env.full_set_count = 16;
    env.offer_period = 5;
    env.offer_slots = 4;
    env.window_lookups = 0;
    env.window_retries = 0;
    env.window_start = env.edge_count + 500;
    env.window_end = env.window_start + 4000;
    while (env.edge_count < env.window_start + 2) ring_cycles(1);
    model.most_records = 0;
    allocations = model.full_set_allocations;
    lookups = model.lookups[0] + model.lookups[1] + model.lookups[2] + model.lookups[3];
    flits = board.injected[0] + board.injected[1];
    most_usage = 0;
    while (env.edge_count < env.window_end + 2) begin
      for (int b = 0; b < BANKS; b++) begin
        reg_read(bank_register(b, BANK_PUT_USAGE), usage);
        if (usage[15:8] > most_usage) most_usage = usage[15:8];
        if (verbose) $display("rate %0d: taken %0d dispatch retries %0d cap retries %0d records %0d %0d %0d %0d usage %04h",
                              env.edge_count, env.taken_total, env.retried_total, model.cap_retries, model.records_in_use(0),
                              model.records_in_use(1), model.records_in_use(2), model.records_in_use(3), usage[15:0]);
      end
    end
    allocations = model.full_set_allocations - allocations;
    lookups = model.lookups[0] + model.lookups[1] + model.lookups[2] + model.lookups[3] - lookups;
    flits = board.injected[0] + board.injected[1] - flits;
    traffic_off();
    env.allocate_percent = 0;
    env.offer_period = 0;
    wait_quiet(6000);
    if (lookups == 0) lookups = 1;
    rate = env.window_lookups * 1000 / 4000;
    $display("full-set rate: %0d lookups and %0d dispatch retries in the window, %0d%% of the lookups allocations into full sets, %0d flits per 100 lookups, %0d cap retries, most records %0d by the model",
             env.window_lookups, env.window_retries, allocations * 100 / lookups, flits * 100 / lookups, model.cap_retries,
             model.most_records);
    $display("FIGURE full_sets_lookups_per_kcycle %0d", rate);
    $display("FIGURE full_sets_retries %0d", env.window_retries);
    $display("FIGURE records_in_use_max %0d", most_usage);
    expect_coverage(allocations * 100 / lookups >= 20, "a quarter of the lookups allocating into full sets");

    // a lookup needs one egress slot on average, because an allocation sends its result and a BACK_INV,
    // its acknowledgement comes back as a lookup that sends nothing, and every other lookup sends one
    // flit. The two buses therefore bound the stop at 2,000 per 1,000 cycles. A taken request frees its
    // slot, but a result leaves on the other bus and a BACK_INV after its lookup, so with a request in
    // every slot such a flit finds only slots freed by later requests and its backlog never drains.
    // Four slots of five carry requests (1,600 offered), and the fifth reaches the stop empty.
    if (env.window_retries != 0) begin
      board.error($sformatf("%0d requests retried by the dispatch at an offered rate of %0d per 1,000 cycles",
                            env.window_retries, (env.window_lookups + env.window_retries) * 1000 / 4000));
    end
    if (rate < 1500) board.error($sformatf("%0d lookups per 1,000 cycles with full-set allocations, below 1,500", rate));
  endtask

  // local home requests
  task automatic run_local();
    int back_invalidations;
    env.workload_on = 1;
    env.workload_limit = 4;
    env.workload_set_base = 128;
    env.workload_sets = 128;
    agent.local_percent = 60;
    agent.local_limit = 8;
    agent.queue_target = 4;
    ring_cycles(3000);
    traffic_off();
    wait_quiet(6000);
    $display("local: %0d local requests, %0d local deliveries", agent.local_sent, board.local_deliveries);
    expect_coverage(agent.local_sent > 50, "local home requests");

    // own lines crowd one set of every bank, so victims are back-invalidated through the local
    // port while it carries results, and agent_out stalls back the local results up into the buffers
    back_invalidations = agent.back_inv_answered;
    env.background_percent = 60;
    env.own_copy_percent = 50;
    env.snoop_percent = 0;
    agent.hot_sets = 1;
    agent.hot_tags = 16;
    agent.local_percent = 90;
    agent.local_limit = 16;
    agent.queue_target = 6;
    agent.stall_every = 100;
    agent.stall_length = 50;
    ring_cycles(3000);
    traffic_off();
    agent.hot_sets = 0;
    wait_quiet(6000);
    $display("local: %0d back-invalidations of own lines", agent.back_inv_answered - back_invalidations);
    expect_coverage(agent.back_inv_answered - back_invalidations > 100, "own lines back-invalidated through the local port");
  endtask

  // backpressure
  task automatic run_backpressure();
    // agent_out held low in stretches while copies and local results arrive
    env.background_percent = 120;
    env.own_copy_percent = 100;
    env.snoop_percent = 10;
    agent.local_percent = 20;
    agent.stall_every = 200;
    agent.stall_length = 250;
    ring_cycles(3000);
    traffic_off();
    wait_quiet(8000);
    expect_coverage(board.bounces > 0, "copies bounced with the staging buffer full");
    expect_coverage(agent.out_stall_cycles > 0, "agent_out held off");

    // agent_in faster than one bus can take it
    agent.other_percent = 100;
    agent.queue_target = 8;
    agent.target_direction = DIR_CW;
    ring_cycles(1500);
    traffic_off();
    agent.target_direction = -1;
    wait_quiet(6000);
    expect_coverage(agent.in_stall_cycles > 0, "agent_in_ready low with the agent-to-ring queue full");

    // full-rate grants with sparse agent injection
    board.max_agent_wait = 0;
    board.agent_wait_samples = 0;
    env.workload_on = 1;
    env.workload_limit = 6;
    agent.other_percent = 3;
    agent.queue_target = 1;
    ring_cycles(3000);
    traffic_off();
    wait_quiet(6000);
    $display("backpressure: agent wait at least %0d ring cycles", board.min_agent_wait);
    $display("backpressure: %0d bounces, agent waited at most %0d ring cycles and %0d fills by others over %0d flits",
             board.bounces, board.max_agent_wait, board.max_agent_fills, board.agent_wait_samples);
    expect_coverage(board.agent_wait_samples > 20, "agent injections during full-rate grants");
    if (board.max_agent_fills > 2) begin
      board.error($sformatf("agent flit waited through %0d fills of its bus by other sources, more than two",
                            board.max_agent_fills));
    end
  endtask

  // registers
  task automatic scripted(int stop, bit [3:0] opcode, line_t line);
    env.issue(stop, opcode, line);
    wait_quiet(2000);
  endtask

  // the scoreboard holds the stop to the model's result, and this holds the model to the expected count
  task automatic parity_read(int stop, bit [3:0] opcode, line_t line, int snoops);
    scripted(stop, opcode, line);
    if (model.last_read_line != line || model.last_snoop_count != snoops) begin
      board.error($sformatf("%s of %010h from stop %0d after the parity error: model snoops %0d, expected %0d",
                            opcode_name(opcode), line, stop, model.last_snoop_count, snoops));
    end
  endtask

  // every way of every bank in set 0 and in the sets one address bit away from it, read back from the macros
  task automatic run_address_sweep();
    int sets [9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    line_t lines [$];
    int holders [$];
    int hits_before;

    for (int b = 0; b < BANKS; b++) begin
      foreach (sets[i]) begin
        for (int w = 0; w < WAYS; w++) begin
          int holder;
          do holder = rng.below(STOPS); while (holder == OWN);
          lines.push_back(make_line({5'(i), 3'(w), 17'(rng.next())}, sets[i], b, OWN));
          holders.push_back(holder);
          paced_issue(holder, OP_READ_SHARED, lines[$]);
        end
      end
    end
    wait_quiet(6000);

    // the rows have drained, so the readers hit in the macros and snoop the first holder
    hits_before = model.hits[0] + model.hits[1] + model.hits[2] + model.hits[3];
    foreach (lines[i]) begin
      int reader;
      do reader = rng.below(STOPS); while (reader == OWN || reader == holders[i]);
      paced_issue(reader, OP_READ_UNIQUE, lines[i]);
    end
    wait_quiet(6000);
    expect_coverage(model.hits[0] + model.hits[1] + model.hits[2] + model.hits[3] - hits_before == lines.size(),
                    "every swept line read back as a hit");
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [15:0] unmapped [7] = '{16'h0002, 16'h0018, 16'h00ff, 16'h0109, 16'h0140, 16'h01f0, 16'hffff};
    bit [7:0] masks [6] = '{8'hf5, 8'hf6, 8'hdd, 8'hde, 8'h7e, 8'hf7};
    int requester;
    requester = (OWN + 7) % 32;

    run_address_sweep();

    foreach (unmapped[i]) reg_expect(unmapped[i], 0, $sformatf("unmapped %04h", unmapped[i]));
    reg_write_word(16'h0018, 32'hdead_beef);
    reg_expect(16'h0018, 0, "unmapped after a write");
    reg_write_word(REG_STOP_ID, 32'h1f);
    reg_expect(REG_STOP_ID, OWN, "STOP_ID after a write");
    reg_expect(REG_STATUS, 32'hf, "STATUS");

    // fill one set, then disable its low ways: hits go on, allocation keeps to ways 4-7
    for (int t = 0; t < 8; t++) scripted((requester + t) % 32, OP_READ_SHARED, make_line(25'(100 + t), 33, 1, OWN));
    reg_write_word(bank_register(1, BANK_WAY_DISABLE), 32'h0f);
    model.write_disable(1, 8'h0f);
    reg_expect(bank_register(1, BANK_WAY_DISABLE), 32'h0f, "WAY_DISABLE");
    reg_write_word(bank_register(1, BANK_WAY_DISABLE), 32'hff);
    reg_expect(bank_register(1, BANK_WAY_DISABLE), 32'h0f, "WAY_DISABLE after the all-ways write");
    scripted((requester + 20) % 32, OP_READ_SHARED, make_line(25'd101, 33, 1, OWN));
    scripted((requester + 20) % 32, OP_READ_UNIQUE, make_line(25'd102, 33, 1, OWN));
    for (int t = 0; t < 6; t++) scripted((requester + t) % 32, OP_READ_UNIQUE, make_line(25'(200 + t), 33, 1, OWN));
    scripted((requester + 1) % 32, OP_EVICT, make_line(25'd101, 33, 1, OWN));
    reg_write_word(bank_register(1, BANK_WAY_DISABLE), 32'h7e);
    model.write_disable(1, 8'h7e);
    for (int t = 0; t < 3; t++) scripted((requester + t) % 32, OP_READ_SHARED, make_line(25'(300 + t), 33, 1, OWN));
    expect_coverage(model.disabled_skips > 0, "victim pointer skipping disabled ways");

    // every bank evicts with one or two ways enabled, so that the victim search finds an odd way
    // after each run of one to seven disabled ways
    foreach (masks[round]) begin
      for (int b = 0; b < BANKS; b++) begin
        reg_write_word(bank_register(b, BANK_WAY_DISABLE), 32'(masks[round]));
        model.write_disable(b, masks[round]);
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 0; t < 6; t++) begin
          paced_issue((requester + 3 * t) % 32, OP_READ_SHARED, make_line(25'(rng.next()), 90 + round, b, OWN));
        end
      end
      wait_quiet(4000);
    end
    for (int b = 0; b < BANKS; b++) begin
      reg_write_word(bank_register(b, BANK_WAY_DISABLE), (b == 1) ? 32'h7e : 32'h00);
      model.write_disable(b, (b == 1) ? 8'h7e : 8'h00);
    end

    // parity error: the next row written gets a bad way, the next lookup of its set sees it
    ring_cycles(100);
    reg_write_word(bank_register(2, BANK_ERROR_INJECT), 32'h1);
    model.arm_inject(2);
    reg_expect(bank_register(2, BANK_ERROR_INJECT), 32'h1, "ERROR_INJECT armed");
    scripted(requester, OP_READ_SHARED, make_line(25'd400, 77, 2, OWN));
    ring_cycles(100);
    reg_expect(bank_register(2, BANK_ERROR_INJECT), 32'h0, "ERROR_INJECT after the write");
    parity_read((requester + 9) % 32, OP_READ_SHARED, make_line(25'd401, 77, 2, OWN), 31);
    reg_expect(bank_register(2, BANK_PARITY_ERRORS), 32'h1, "PARITY_ERRORS after the bad lookup");
    parity_read((requester + 10) % 32, OP_READ_UNIQUE, make_line(25'd402, 77, 2, OWN), 0);
    reg_expect(bank_register(2, BANK_PARITY_ERRORS), 32'h1, "PARITY_ERRORS after the row was rewritten");
    expect_coverage(model.parity_lookups == 1, "one lookup with bad parity");

    // the line read through bad parity is shared after downgrade with every stop until a unique
    // read takes it, so a shared read meanwhile snoops all others
    parity_read((requester + 11) % 32, OP_READ_SHARED, make_line(25'd401, 77, 2, OWN), 31);
    parity_read((requester + 12) % 32, OP_READ_UNIQUE, make_line(25'd401, 77, 2, OWN), 31);
    // the owner drops its copy without an EVICT, since an agent never reads a line it holds exclusive,
    // and its shared read then finds itself the owner
    env.stops[(requester + 12) % 32].set_copy(make_line(25'd401, 77, 2, OWN), 0);
    parity_read((requester + 12) % 32, OP_READ_SHARED, make_line(25'd401, 77, 2, OWN), 0);

    // an evict from a stop that holds no copy still writes its row, and so takes the injection;
    // an acknowledgement reads no row, so it counts no parity error
    ring_cycles(100);
    reg_write_word(bank_register(2, BANK_ERROR_INJECT), 32'h1);
    model.arm_inject(2);
    scripted((requester + 11) % 32, OP_EVICT, make_line(25'd401, 77, 2, OWN));
    ring_cycles(100);
    reg_expect(bank_register(2, BANK_ERROR_INJECT), 32'h0, "ERROR_INJECT after an evict by a stop without a copy");
    env.send_now((requester + 13) % 32, make_flit(32'h1 << OWN, OP_BINV_ACK, (requester + 13) % 32, 0, 0,
                                                  make_line(25'd401, 77, 2, OWN), 0), 0);
    wait_quiet(2000);
    reg_expect(bank_register(2, BANK_PARITY_ERRORS), 32'h1, "PARITY_ERRORS after an acknowledgement");
    parity_read((requester + 13) % 32, OP_READ_SHARED, make_line(25'd401, 77, 2, OWN), 31);
    reg_expect(bank_register(2, BANK_PARITY_ERRORS), 32'h2, "PARITY_ERRORS after the second bad lookup");

    // counters move with traffic, and read back while counting
    mixed_traffic();
    ring_cycles(1500);
    traffic_off();
    wait_quiet(6000);
    run_counter_carry();
  endtask

  // HOME_RETRIES past 2^16: with agent_out held low, local results fill the ring-to-agent
  // queue and then the local buffer of every bank, and a bank with no local credit takes no
  // lookup, so every home request on both buses is retried until the agent drains. Ring
  // copies for the agent would bounce for the whole stretch, so none are sent.
  task automatic run_counter_carry();
    int rounds;
    agent.hold_ready_low = 1;
    for (int i = 0; i < 100; i++) begin
      agent.request(OP_READ_SHARED, make_line(25'(rng.next()), 128 + i, i % BANKS, OWN));
    end
    ring_cycles(400);
    env.flood_on = 1;
    env.flood_banks = 4;
    env.flood_limit = 8;
    env.retry_delay = 1;
    env.retry_spread = 4;
    rounds = 0;
    while (board.home_retries < 66000 && rounds < 50) begin
      ring_cycles(1000);
      rounds++;
      if (verbose) $display("carry %0d: taken %0d retried %0d outstanding %0d delayed %0d marks %0d skips %0d", rounds,
                            env.taken_total, env.retried_total, env.outstanding_total(), env.delayed.size(),
                            env.stop_marks, env.reserved_skips);
    end
    $display("counter carry: %0d home retries in %0d ring cycles", board.home_retries, 1000 * rounds);
    expect_coverage(board.home_retries > 65536, "HOME_RETRIES across the 16-bit carry");
    env.flood_on = 0;
    agent.hold_ready_low = 0;
    wait_quiet(8000);
  endtask

  // run control
  int seed = 1;
  longint run_start_edge;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      ring_high = realtime'(int'(period_ns * 500.0)) / 1000.0;
      ring_low = period_ns - ring_high;
    end
    rng = new(seed);
    model = new(OWN, RECORD_CAP);
    board = new(OWN);
    board.model = model;
    void'($value$plusargs("error_limit=%d", board.error_limit));
    env = new(OWN, model, board, rng);
    agent = new(OWN, board, model, rng);
    started = 1;
    $display("test %s seed %0d ring period %0.3f ns", test_name, seed, period_ns);

    power_on();
    run_start_edge = env.edge_count;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_ring": run_reset_ring();
      "reset_agent": run_reset_agent();
      "reset_reg": run_reset_reg();
      "flood": run_flood();
      "full_sets": run_full_sets();
      "local": run_local();
      "backpressure": run_backpressure();
      "registers": run_registers();
      default: board.error($sformatf("unknown test %s", test_name));
    endcase
    traffic_off();
    wait_quiet(6000);
    ring_cycles(20);
    check_counters();
    board.report_numbers();

    $display("FIGURE cycles %0d", env.edge_count - run_start_edge);
    if (board.errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL with %0d errors", board.errors);
    $finish;
  end

  initial begin
    #200000;
    $error("BENCH FAIL watchdog: run still going at %0t ns", $realtime);
    $finish;
  end

endmodule
