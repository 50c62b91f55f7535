// ============================================================================
// pce_tb.sv
// Self-checking top-level testbench of the page copy engine
// ============================================================================

`timescale 1ns/1ps

`include "pce_params.vh"

module pce_tb;

  localparam int TRACKER_ENTRIES = `PCE_TRACKER_ENTRIES;

  // ==========================================================================
  // Engine ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [79:0]   scan_in;
  wire  [79:0]   scan_out;

  wire           quad_rd_cmd_valid [4];
  wire  [15:0]   quad_rd_cmd       [4];
  logic [511:0]  quad_rd_data      [4];
  wire           quad_wr_cmd_valid [4];
  wire  [15:0]   quad_wr_cmd       [4];
  wire  [511:0]  quad_wr_data      [4];

  logic          mesh_req_valid;
  logic [127:0]  mesh_req_data;
  wire           mesh_req_credit;
  wire           mesh_mrd_valid;
  wire  [63:0]   mesh_mrd_data;
  logic          mesh_mrd_credit;
  logic          mesh_fill_valid;
  logic [255:0]  mesh_fill_data;
  logic [9:0]    mesh_fill_tag;
  wire           mesh_fill_credit;
  wire           mesh_cpl_valid;
  wire  [31:0]   mesh_cpl_data;
  logic          mesh_cpl_credit;
  wire           tag_lkp_valid;
  wire  [47:0]   tag_lkp_data;
  logic          tag_rsp_valid;
  logic [23:0]   tag_rsp_data;

  pce dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .quad0_rd_cmd_valid (quad_rd_cmd_valid[0]),
    .quad0_rd_cmd       (quad_rd_cmd[0]),
    .quad0_rd_data      (quad_rd_data[0]),
    .quad0_wr_cmd_valid (quad_wr_cmd_valid[0]),
    .quad0_wr_cmd       (quad_wr_cmd[0]),
    .quad0_wr_data      (quad_wr_data[0]),
    .quad1_rd_cmd_valid (quad_rd_cmd_valid[1]),
    .quad1_rd_cmd       (quad_rd_cmd[1]),
    .quad1_rd_data      (quad_rd_data[1]),
    .quad1_wr_cmd_valid (quad_wr_cmd_valid[1]),
    .quad1_wr_cmd       (quad_wr_cmd[1]),
    .quad1_wr_data      (quad_wr_data[1]),
    .quad2_rd_cmd_valid (quad_rd_cmd_valid[2]),
    .quad2_rd_cmd       (quad_rd_cmd[2]),
    .quad2_rd_data      (quad_rd_data[2]),
    .quad2_wr_cmd_valid (quad_wr_cmd_valid[2]),
    .quad2_wr_cmd       (quad_wr_cmd[2]),
    .quad2_wr_data      (quad_wr_data[2]),
    .quad3_rd_cmd_valid (quad_rd_cmd_valid[3]),
    .quad3_rd_cmd       (quad_rd_cmd[3]),
    .quad3_rd_data      (quad_rd_data[3]),
    .quad3_wr_cmd_valid (quad_wr_cmd_valid[3]),
    .quad3_wr_cmd       (quad_wr_cmd[3]),
    .quad3_wr_data      (quad_wr_data[3]),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_data      (mesh_req_data),
    .mesh_req_credit    (mesh_req_credit),
    .mesh_mrd_valid     (mesh_mrd_valid),
    .mesh_mrd_data      (mesh_mrd_data),
    .mesh_mrd_credit    (mesh_mrd_credit),
    .mesh_fill_valid    (mesh_fill_valid),
    .mesh_fill_data     (mesh_fill_data),
    .mesh_fill_tag      (mesh_fill_tag),
    .mesh_fill_credit   (mesh_fill_credit),
    .mesh_cpl_valid     (mesh_cpl_valid),
    .mesh_cpl_data      (mesh_cpl_data),
    .mesh_cpl_credit    (mesh_cpl_credit),
    .tag_lkp_valid      (tag_lkp_valid),
    .tag_lkp_data       (tag_lkp_data),
    .tag_rsp_valid      (tag_rsp_valid),
    .tag_rsp_data       (tag_rsp_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  pce_random       random;
  pce_random       quad_random;
  pce_random       mesh_random;
  pce_random       tag_random;
  pce_ref_model    reference;
  pce_quad_model   quad;
  pce_mesh_model   mesh;
  pce_tag_model    tag;

  string           test;
  int              seed;
  real             period_ns;
  realtime         high_time;
  realtime         low_time;
  realtime         drive_delay;
  realtime         sample_lead;
  longint          cycle;
  longint          cycle_limit;
  int              bench_errors;
  event            tick;

  // Reset bookkeeping, edge numbers as in the interface document
  logic            reset_next;
  bit              in_reset;
  bit              powered_up;
  longint          reset_edge;
  longint          release_edge;
  int              resets;

  // Inputs of the next cycle
  bit              next_req_valid;
  bit [127:0]      next_req_data;
  bit              next_fill_valid;
  bit [255:0]      next_fill_data;
  bit [9:0]        next_fill_tag;
  bit              next_mrd_credit;
  bit              next_cpl_credit;
  bit              next_rsp_valid;
  bit [23:0]       next_rsp_data;
  bit [511:0]      next_rd_data [4];
  bit [79:0]       next_scan_in;
  longint          scan_pulse_cycle;

  // Directed cases
  int              stalls;

  // Activity counters
  longint          writes_total;
  longint          writes_lane [4];
  longint          reads_total;
  bit [34:0]       used_pages [bit [34:0]];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function int total_errors();
    return bench_errors + reference.errors + quad.errors + mesh.errors + tag.errors;
  endfunction

  function void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function void verdict();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clock, sampling and driving
  // ==========================================================================

  // Inputs change shortly after the rising edge, outputs are read just
  // before the next one, so nothing here races the design's flops.
  task automatic clock_loop();
    cycle = 1;
    apply_inputs();
    forever begin
      #(low_time - sample_lead);
      observe();
      compute();
      ->tick;
      if (total_errors() >= 40) begin
        $display("stopping after %0d errors", total_errors());
        verdict();
      end
      if (cycle >= cycle_limit) begin
        bench_error($sformatf("watchdog: test %s still running at cycle %0d", test, cycle));
        verdict();
      end
      #(sample_lead);
      clk = 1'b1;
      cycle++;
      #(drive_delay);
      apply_inputs();
      #(high_time - drive_delay);
      clk = 1'b0;
    end
  endtask

  task automatic apply_inputs();
    rst_n           = reset_next;
    scan_en         = cycle == scan_pulse_cycle;
    scan_in         = next_scan_in;
    mesh_req_valid  = next_req_valid;
    mesh_req_data   = next_req_data;
    mesh_fill_valid = next_fill_valid;
    mesh_fill_data  = next_fill_data;
    mesh_fill_tag   = next_fill_tag;
    mesh_mrd_credit = next_mrd_credit;
    mesh_cpl_credit = next_cpl_credit;
    tag_rsp_valid   = next_rsp_valid;
    tag_rsp_data    = next_rsp_data;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      quad_rd_data[quadrant] = next_rd_data[quadrant];
  endtask

  function void set_cycle(longint value);
    reference.cycle = value;
    quad.cycle      = value;
    mesh.cycle      = value;
    tag.cycle       = value;
  endfunction

  // Every valid output and every credit output of the current cycle
  function bit any_output();
    bit busy;
    busy = mesh_req_credit || mesh_fill_credit || mesh_mrd_valid || mesh_cpl_valid || tag_lkp_valid;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      busy = busy || quad_rd_cmd_valid[quadrant] || quad_wr_cmd_valid[quadrant];
    return busy;
  endfunction

  function void observe();
    bit quiet;
    bit early;

    set_cycle(cycle);

    // Scan inputs take fresh random values in every cycle of every run, so
    // any result that depends on them differs from the reference model.
    // A run with +scan_pulse raises scan_en for one cycle and must fail here.
    functional_mode : assert (scan_en === 1'b0)
      else $error("scan_en is %b in cycle %0d of a functional run", scan_en, cycle);

    // Partners sample the reset at the same edge as the engine
    if (!rst_n && !in_reset) begin
      in_reset   = 1'b1;
      reset_edge = cycle;
      resets++;
      mesh.enter_reset();
      tag.enter_reset();
      reference.clear();
    end
    if (rst_n && in_reset) begin
      in_reset     = 1'b0;
      release_edge = cycle;
      powered_up   = 1'b1;
      mesh.leave_reset(cycle);
      resynchronise();
    end

    quiet = (cycle >= reset_edge + 4 && (in_reset || cycle <= release_edge + 4))
         || (cycle > release_edge && cycle <= release_edge + 4);
    early = cycle < reset_edge + 4;

    if (quiet) begin
      if (any_output())
        bench_error($sformatf("an output is valid in cycle %0d after the reset edge, %0d after its release",
                              cycle - reset_edge, cycle - release_edge));
    end else if (early) begin
      // The lanes are not in reset yet, so their quadrant commands still take
      // effect and each one must find and remove a hold
      if (powered_up)
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          if (quad_rd_cmd_valid[quadrant])
            tag.access(quadrant, quad_rd_cmd[quadrant], "read");
          if (quad_wr_cmd_valid[quadrant])
            tag.access(quadrant, quad_wr_cmd[quadrant], "write");
          if (quad_rd_cmd_valid[quadrant] || quad_wr_cmd_valid[quadrant])
            tag.reset_commands++;
          void'(quad.command(quadrant, quad_rd_cmd_valid[quadrant], quad_rd_cmd[quadrant],
                             quad_wr_cmd_valid[quadrant], quad_wr_cmd[quadrant], quad_wr_data[quadrant]));
        end
    end else begin
      observe_quadrants();
      mesh.observe(mesh_req_credit, mesh_fill_credit, mesh_mrd_valid, mesh_mrd_data, mesh_cpl_valid,
                   mesh_cpl_data);
      tag.observe(tag_lkp_valid, tag_lkp_data);
    end

    if (cycle == reset_edge + 3)
      tag.clear_holds();
  endfunction

  function void observe_quadrants();
    bit [511:0] contents;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (quad_rd_cmd_valid[quadrant])
        tag.access(quadrant, quad_rd_cmd[quadrant], "read");
      if (quad_wr_cmd_valid[quadrant])
        tag.access(quadrant, quad_wr_cmd[quadrant], "write");
      contents = quad.command(quadrant, quad_rd_cmd_valid[quadrant], quad_rd_cmd[quadrant],
                              quad_wr_cmd_valid[quadrant], quad_wr_cmd[quadrant], quad_wr_data[quadrant]);
      if (quad_rd_cmd_valid[quadrant]) begin
        reference.quadrant_read(quadrant, quad_rd_cmd[quadrant], contents);
        reads_total++;
      end
      if (quad_wr_cmd_valid[quadrant]) begin
        reference.quadrant_write(quadrant, quad_wr_cmd[quadrant], quad_wr_data[quadrant]);
        writes_total++;
        writes_lane[quadrant]++;
      end
    end
  endfunction

  function void compute();
    set_cycle(cycle + 1);
    tag.drive(cycle + 1, next_rsp_valid, next_rsp_data);
    mesh.drive(cycle + 1, next_req_valid, next_req_data, next_fill_valid, next_fill_data, next_fill_tag,
               next_mrd_credit, next_cpl_credit);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      next_rd_data[quadrant] = quad.read_data(quadrant, cycle + 1);
    next_scan_in = 80'({random.next32(), random.next64()});
    tag.evict_one();
    set_cycle(cycle);
  endfunction

  // After a reset the expected image restarts from what the slice and memory hold
  function void resynchronise();
    bit [511:0] values [bit [40:0]];
    foreach (reference.image[line])
      values[line] = tag.world_value(line);
    foreach (mesh.memory[line])
      values[line] = tag.world_value(line);
    foreach (tag.location_of[line])
      values[line] = tag.world_value(line);
    reference.image = values;
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function bit [34:0] fresh_page();
    bit [34:0] page;
    do
      page = {random.next32(), random.next32()};
    while (used_pages.exists(page));
    used_pages[page] = page;
    return page;
  endfunction

  function bit [40:0] line_of(bit [34:0] page, int index);
    return {page, 6'(index)};
  endfunction

  function bit [127:0] descriptor(bit [34:0] source, bit [34:0] destination);
    return {2'b00, 8'(random.next32()), source, destination, 48'd0};
  endfunction

  function bit [127:0] configuration(bit [5:0] slice);
    return {2'b01, 8'(random.next32()), slice, 112'd0};
  endfunction

  // Reserved kind, or one reserved bit set in a descriptor or configuration packet
  function bit [127:0] malformed();
    bit [127:0] packet;
    case (random.range(0, 3))
      0: packet = {2'b10, random.next32(), random.next32(), random.next64()};
      1: packet = {2'b11, random.next32(), random.next32(), random.next64()};
      2: begin
        packet = descriptor(fresh_page(), fresh_page());
        packet[random.range(0, 47)] = 1'b1;
      end
      default: begin
        packet = configuration(random.next32());
        packet[random.range(0, 111)] = 1'b1;
      end
    endcase
    return packet;
  endfunction

  function void send(bit [127:0] packet);
    mesh.requests.push_back(packet);
  endfunction

  function void preload_page(bit [34:0] page, int chance);
    for (int index = 0; index < 64; index++)
      if (random.percent(chance))
        tag.preload(line_of(page, index));
  endfunction

  function void preload_lane(bit [34:0] page, int lane);
    for (int index = lane; index < 64; index += 4)
      tag.preload(line_of(page, index));
  endfunction

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (mesh.requests.size() != 0 || !reference.idle()) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("engine not idle after %0d cycles: %0d packets unsent, %0d completions due, %0d lines owe events, %0d lookups unanswered",
                              limit, mesh.requests.size(), reference.completion_order.size(),
                              reference.lines_in_flight(), tag.pending.size()));
        verdict();
      end
      @(tick);
    end
  endtask

  task automatic reset_engine(int length);
    reset_next = 1'b0;
    wait_cycles(length);
    reset_next = 1'b1;
  endtask

  // After an idle spell every credit is back where it started
  function void check_credits(string when);
    if (mesh.request_credits != 4 || mesh.fill_credits != 8)
      bench_error($sformatf("%s: mesh stop holds %0d request and %0d fill credits, expected 4 and 8", when,
                            mesh.request_credits, mesh.fill_credits));
    if (tag.pending.size() != 0)
      bench_error($sformatf("%s: %0d lookups unanswered", when, tag.pending.size()));
    if (tag.held_locations() != 0)
      bench_error($sformatf("%s: %0d locations still held", when, tag.held_locations()));
    if (mesh.reads.size() != 0)
      bench_error($sformatf("%s: %0d memory reads still owe fill beats", when, mesh.reads.size()));
  endfunction

  function void compare_memory();
    int shown;
    shown = 0;
    foreach (reference.image[line])
      if (tag.world_value(line) != reference.image[line]) begin
        shown++;
        if (shown <= 8)
          bench_error($sformatf("line %h holds %h..., expected %h...", line, tag.world_value(line)[63:0],
                                reference.image[line][63:0]));
      end
  endfunction

  task automatic finish_test();
    wait_idle(20000);
    wait_cycles(60);
    check_credits("end of test");
    reference.final_check();
    compare_memory();
    $display("cycles %0d, lines written %0d, reads %0d, memory reads %0d, fill beats %0d, completions %0d, resets %0d, evictions %0d",
             cycle, writes_total, reads_total, mesh.memory_reads, mesh.beats_sent, mesh.completions, resets,
             tag.evictions);
    $display("memory read generations compared %0d, not predictable %0d", reference.generations_compared,
             reference.generations_unknown);
    verdict();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic power_up();
    reset_engine(8);
    wait_cycles(14);
    check_credits("after power-up");
  endtask

  task automatic wait_held(int lane, int count, int limit);
    longint start;
    start = cycle;
    while (mesh.held_reads(lane) < count) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("only %0d of %0d memory reads held after %0d cycles", mesh.held_reads(lane), count,
                              limit));
        verdict();
      end
      @(tick);
    end
  endtask

  task automatic wait_stalled(int limit);
    longint start;
    start = cycle;
    while (!tag.stall) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("tag responses %0d of %0d after %0d cycles", tag.responses, tag.stall_after, limit));
        verdict();
      end
      @(tick);
    end
  endtask

  // --------------------------------------------------------------------------
  // Throughput with hits, then misses with fills out of order
  // --------------------------------------------------------------------------

  task automatic test_workload();
    bit [34:0]  source;
    longint     start;
    longint     window;
    int         figure;

    mesh.mrd_initial      = 15;
    mesh.cpl_initial      = 15;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 4;
    tag.latency_min       = 1;
    tag.latency_max       = 6;
    power_up();

    for (int count = 0; count < 76; count++) begin
      source = fresh_page();
      preload_page(source, 100);
      send(descriptor(source, fresh_page()));
    end
    while (writes_total < 64 * 6)
      @(tick);
    start = writes_total;
    wait_cycles(8192);
    window = writes_total - start;
    figure = int'((window * 1000 + 4096) / 8192);
    $display("FIGURE hit_lines_per_kcycle %0d", figure);
    if (figure < 500)
      bench_error($sformatf("%0d lines written in 8192 cycles of hits, below one line every two cycles", window));
    wait_idle(4000);

    mesh.fill_delay_min = 2;
    mesh.fill_delay_max = 60;
    tag.latency_max     = 10;
    for (int count = 0; count < 12; count++) begin
      source = fresh_page();
      preload_page(source, 50);
      send(descriptor(source, fresh_page()));
    end
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Latency without contention
  // --------------------------------------------------------------------------

  task automatic test_latency();
    bit [34:0] source;

    tag.latency_min = 1;
    tag.latency_max = 1;
    tag.pair_gap    = 24;
    power_up();

    source = fresh_page();
    preload_page(source, 100);
    send(descriptor(source, fresh_page()));
    wait_idle(4000);

    $display("FIGURE tag_hit_to_read_cycles %0d", reference.hit_to_read_max);
    $display("FIGURE read_data_to_write_cycles %0d", reference.data_to_write_max);
    if (reference.hit_to_read_min != 5 || reference.hit_to_read_max != 5)
      bench_error($sformatf("tag hit to read command took %0d to %0d cycles, expected 5", reference.hit_to_read_min,
                            reference.hit_to_read_max));
    if (reference.data_to_write_max > 6 || reference.latency_samples != 64)
      bench_error($sformatf("read data to write took up to %0d cycles over %0d lines, bound 6",
                            reference.data_to_write_max, reference.latency_samples));

    // The same pace with misses
    source = fresh_page();
    preload_page(source, 50);
    send(descriptor(source, fresh_page()));
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Ordering across descriptors
  // --------------------------------------------------------------------------

  // The older line's write lands near the cycle in which the younger line is
  // matched, over a spread of offsets, since the match cycle is not visible.
  task automatic match_sweep();
    bit [34:0]  first_page;
    bit [34:0]  second_page;
    longint     base;
    longint     late;
    longint     early;

    first_page  = fresh_page();
    second_page = fresh_page();
    mesh.hold_fills = 1'b1;
    tag.stall_after = tag.responses + 128;
    send(descriptor(first_page, second_page));
    send(descriptor(second_page, fresh_page()));
    wait_stalled(2000);
    wait_held(-1, 64, 2000);

    base = cycle + 12;
    for (int index = 0; index < 64; index++) begin
      tag.response_times.push_back(base + 8 * index);
      tag.response_times.push_back(base + 8 * index + 1);
    end
    tag.stall = 1'b0;
    for (int index = 0; index < 64; index++) begin
      late  = base + 8 * index - 12 + index / 4 + index % 4;
      early = late - 2;
      if (early < cycle + 2)
        early = cycle + 2;
      if (late < early)
        late = early;
      void'(mesh.release_line(line_of(first_page, index), early, late));
    end
    mesh.hold_fills = 1'b0;
    wait_idle(6000);
    offsets("older write after the younger source response", reference.packets.size() - 2,
            reference.packets.size() - 1, 1'b0, 1'b0, -2, 10);
  endtask

  // Offsets over the lines of two descriptors, from an event of the younger
  // line to an event of the older one, each line against the same index
  function void offsets(string title, int older, int newer, bit older_beat, bit newer_read, int low, int high);
    int      seen [int];
    int      first;
    int      second;
    longint  from;
    longint  to;
    string   text;

    first  = reference.packets[older].first_line;
    second = reference.packets[newer].first_line;
    for (int index = 0; index < 64; index++) begin
      to   = older_beat ? reference.lines[first + index].last_beat_cycle : reference.lines[first + index].write_cycle;
      from = newer_read ? reference.lines[second + index].read_cycle : reference.lines[second + index].src_cycle;
      if (to >= 0 && from >= 0)
        seen[int'(to - from)] = 1;
    end
    text = "";
    foreach (seen[offset])
      text = {text, $sformatf(" %0d", offset)};
    $display("%s:%s", title, text);
    for (int offset = low; offset <= high; offset++)
      if (!seen.exists(offset))
        bench_error($sformatf("%s: offset %0d not reached", title, offset));
  endfunction

  // The second fill beat of the older line lands next to a capture write of
  // a hit in the same lane, which keeps the older write from being granted.
  task automatic depend_round(int shift);
    bit [34:0]  first_page;
    bit [34:0]  second_page;
    bit [34:0]  hit_page;
    longint     base;
    longint     late;
    longint     early;

    first_page  = fresh_page();
    second_page = fresh_page();
    hit_page    = fresh_page();
    preload_page(hit_page, 100);
    mesh.hold_fills = 1'b1;
    tag.stall_after = tag.responses + 256;
    send(descriptor(first_page, second_page));
    send(descriptor(second_page, fresh_page()));
    send(descriptor(hit_page, fresh_page()));
    wait_stalled(3000);
    wait_held(-1, 64, 2000);

    base = cycle + 12;
    for (int index = 0; index < 64; index++) begin
      tag.response_times.push_back(base + 8 * index);
      tag.response_times.push_back(base + 8 * index + 1);
    end
    tag.stall = 1'b0;
    for (int index = 0; index < 64; index++) begin
      late  = base + 8 * index + shift + index / 4;
      early = late - 3;
      if (early < cycle + 2)
        early = cycle + 2;
      if (late < early)
        late = early;
      void'(mesh.release_line(line_of(first_page, index), early, late));
    end
    mesh.hold_fills = 1'b0;
    wait_idle(6000);
    offsets("older last fill beat after the hit read in its lane", reference.packets.size() - 3,
            reference.packets.size() - 1, 1'b1, 1'b1, shift + 4, shift + 10);
  endtask

  // Counted holds while the slice evicts and reassigns every unheld location
  task automatic holds_phase();
    bit [34:0]  page [6];

    mesh.fill_delay_min = 10;
    mesh.fill_delay_max = 80;
    tag.evict_chance    = 100;
    tag.reuse_chance    = 90;
    for (int index = 0; index < 6; index++)
      page[index] = fresh_page();
    preload_page(page[4], 100);
    preload_page(page[5], 60);
    send(descriptor(page[0], page[1]));
    send(descriptor(page[1], page[2]));
    send(descriptor(page[1], page[3]));
    send(descriptor(page[4], page[1]));
    send(descriptor(page[2], page[0]));
    wait_idle(10000);

    for (int count = 0; count < 10; count++) begin
      if (random.percent(30))
        preload_page(page[random.range(0, 5)], 50);
      send(descriptor(page[random.range(0, 5)], page[random.range(0, 5)]));
    end
    wait_idle(12000);
    tag.evict_chance = 0;
    tag.reuse_chance = 50;
  endtask

  // Each younger line matches one older line, which waits for fills held
  // by the mesh stop while the younger one could go at once. The older
  // lines fill one half of the tracker entries of each lane.
  //   kind 0  younger source is the older destination (read after write)
  //   kind 1  younger destination is the older source (write after read)
  //   kind 2  both destinations are the same (write after write)
  //   kind 3  as kind 2, with younger lines that miss, so that their memory
  //           reads wait for the source data of the older lines
  // For the upper half a filler copy takes the lower entries first, and its
  // fills are released once the walker stops at the younger copy.
  task automatic entry_round(int kind, bit upper);
    bit [34:0]  older_source;
    bit [34:0]  older_destination;
    bit [34:0]  younger_source;
    bit [34:0]  younger_destination;
    bit [34:0]  filler;

    older_source      = fresh_page();
    older_destination = fresh_page();
    case (kind)
      0: begin
        younger_source      = older_destination;
        younger_destination = fresh_page();
      end
      1: begin
        younger_source      = fresh_page();
        younger_destination = older_source;
      end
      default: begin
        younger_source      = fresh_page();
        younger_destination = older_destination;
      end
    endcase
    if (kind == 1 || kind == 2)
      preload_page(younger_source, 100);

    mesh.hold_page[older_source] = 1'b1;
    if (upper) begin
      filler = fresh_page();
      mesh.hold_page[filler] = 1'b1;
      send(descriptor(filler, fresh_page()));
    end
    send(descriptor(older_source, older_destination));
    send(descriptor(younger_source, younger_destination));
    wait_held(-1, upper ? 128 : 64, 4000);
    if (upper) begin
      wait_walker_stall(3000);
      check_walker_stop();
      mesh.release_page(filler, cycle + 2);
    end
    wait_lookups_issued(4000);
    wait_cycles(40);
    mesh.release_page(older_source, cycle + 2);
    wait_idle(6000);
  endtask

  task automatic test_hazards();
    bit [34:0]  page [8];
    bit [34:0]  pool [3];

    mesh.mrd_initial = 12;
    mesh.cpl_initial = 6;
    power_up();

    // Read after write, write after read and write after write, with misses
    for (int index = 0; index < 8; index++)
      page[index] = fresh_page();
    preload_page(page[4], 100);
    preload_page(page[5], 100);
    mesh.fill_delay_min = 20;
    mesh.fill_delay_max = 90;
    send(descriptor(page[0], page[1]));
    send(descriptor(page[1], page[2]));
    send(descriptor(page[4], page[0]));
    send(descriptor(page[5], page[1]));
    send(descriptor(page[1], page[6]));
    wait_idle(8000);

    // A page copied onto itself, and pages swapped
    preload_page(page[3], 50);
    send(descriptor(page[3], page[3]));
    send(descriptor(page[3], page[3]));
    send(descriptor(page[3], page[7]));
    send(descriptor(page[7], page[3]));
    wait_idle(8000);

    // Overlapping pages with misses, while the slice evicts
    for (int index = 0; index < 3; index++)
      pool[index] = fresh_page();
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 40;
    tag.evict_chance    = 20;
    for (int count = 0; count < 14; count++) begin
      if (random.percent(40))
        preload_page(pool[random.range(0, 2)], 30);
      send(descriptor(pool[random.range(0, 2)], pool[random.range(0, 2)]));
    end
    wait_idle(12000);
    tag.evict_chance = 0;

    match_sweep();
    holds_phase();

    // One dependency bit with two release events
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 12;
    depend_round(-2);
    depend_round(-8);
    depend_round(4);

    // Every tracker entry as the older line of each hazard
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 4;
    for (int kind = 0; kind < 4; kind++) begin
      entry_round(kind, 1'b0);
      entry_round(kind, 1'b1);
    end
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // A destination error whose read waits on a hazard
  // --------------------------------------------------------------------------

  // The second copy has destination errors and reads behind the first. Two
  // more copies match its lines, one reading the failed destinations and one
  // writing its sources, so they are held until those lines retire.
  task automatic retire_round(int hit_chance);
    bit [34:0]  first_page;
    bit [34:0]  second_page;
    bit [34:0]  third_page;
    bit [34:0]  hit_page;
    bit [34:0]  next_page;
    int         order [$];
    int         pick;

    first_page  = fresh_page();
    second_page = fresh_page();
    third_page  = fresh_page();
    hit_page    = fresh_page();
    next_page   = fresh_page();
    preload_page(hit_page, 100);
    preload_page(next_page, hit_chance);
    for (int index = 0; index < 64; index++)
      tag.dst_error_at[line_of(third_page, index)] = 1'b1;
    mesh.hold_page[first_page] = 1'b1;
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 2;
    send(descriptor(first_page, second_page));
    send(descriptor(second_page, third_page));
    send(descriptor(third_page, fresh_page()));
    send(descriptor(hit_page, second_page));
    send(descriptor(next_page, fresh_page()));
    wait_held(-1, 64, 3000);
    wait_cycles(40);

    for (int index = 0; index < 64; index++)
      order.push_back(index);
    while (order.size() != 0) begin
      pick = random.range(0, order.size() - 1);
      void'(mesh.release_line(line_of(first_page, order[pick]), cycle + 2, cycle + 2 + random.range(0, 3)));
      order.delete(pick);
      wait_cycles(random.range(2, 8));
    end
    mesh.hold_page.delete();
    wait_idle(6000);
  endtask

  // --------------------------------------------------------------------------
  // Eight fill beats to one busy lane
  // --------------------------------------------------------------------------

  task automatic test_fill_busy();
    bit [34:0]  miss_page;
    bit [34:0]  source;
    longint     other_lanes;
    longint     start;
    int         burst;

    mesh.mrd_initial = 15;
    mesh.cpl_initial = 15;
    power_up();

    miss_page = fresh_page();
    for (int lane = 1; lane < 4; lane++)
      preload_lane(miss_page, lane);
    mesh.hold_lane[0] = 1'b1;
    send(descriptor(miss_page, fresh_page()));
    for (int count = 0; count < 8; count++) begin
      source = fresh_page();
      preload_page(source, 100);
      send(descriptor(source, fresh_page()));
    end

    burst = 0;
    while (burst < 4) begin
      wait_held(0, 4, 3000);
      wait_cycles(burst == 0 ? 150 : 20);
      other_lanes = writes_lane[1] + writes_lane[2] + writes_lane[3];
      void'(mesh.release_lane(0, 4, cycle + 2));
      start = cycle;
      wait_cycles(40);
      if (burst == 0 && writes_lane[1] + writes_lane[2] + writes_lane[3] == other_lanes)
        bench_error("no line written in lanes 1 to 3 while eight fill beats wait for lane 0");
      while (mesh.fill_credits != 8) begin
        if (cycle - start > 600) begin
          bench_error($sformatf("fill credits stay at %0d after a burst to lane 0", mesh.fill_credits));
          verdict();
        end
        @(tick);
      end
      burst++;
    end
    mesh.hold_lane[0] = 1'b0;
    mesh.release_all(cycle + 2);
    wait_idle(6000);

    for (int lane = 0; lane < 4; lane++)
      aging_round(lane);
    for (int lane = 0; lane < 4; lane++)
      age_window_round(lane);
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Fill beats held up by a write-out burst
  // --------------------------------------------------------------------------

  // Source lines of one lane that are still owed a port event
  function int lane_in_flight(int lane);
    int count;
    count = 0;
    foreach (reference.lines[number])
      if (int'(reference.lines[number].src[1:0]) == lane
          && (!reference.lines[number].dst_seen || reference.lines[number].read_owed
              || reference.lines[number].write_owed || reference.lines[number].fetch_owed
              || reference.lines[number].beats_owed != 0))
        count++;
    return count;
  endfunction

  task automatic wait_lookups_issued(int limit);
    longint start;
    start = cycle;
    while (reference.cursor_descriptor != reference.descriptor_order.size() || tag.pending.size() != 0) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("lookups of %0d descriptors still unissued after %0d cycles",
                              reference.descriptor_order.size() - reference.cursor_descriptor, limit));
        verdict();
      end
      @(tick);
    end
  endtask

  // Five lines of the lane miss and have destination errors, and three later
  // copies read each of their destinations. When the five retire, fifteen
  // reads go out together and their capture writes and write-outs follow as
  // one burst, while the beats of two more missing lines wait in the lane.
  // A waiting beat lets at most 4 write grants pass. The bound adds 4 write
  // commands for the cycles in which the next beat is still on its way from
  // the spine, through two register pairs and the shared fill buffer.
  task automatic aging_round(int lane);
    localparam int WRITE_BOUND = 8;
    bit [34:0]  source;
    bit [34:0]  middle;
    int         held [$];
    int         late [$];
    longint     start;
    longint     sent [$];
    longint     beat_cycle;
    longint     last_credit;
    int         writes_between;
    int         worst;
    int         gaps;

    source = fresh_page();
    middle = fresh_page();
    for (int index = 0; index < 64; index++) begin
      if (index % 4 != lane) begin
        tag.preload(line_of(source, index));
      end else if (held.size() < 5) begin
        held.push_back(index);
        tag.dst_error_at[line_of(middle, index)] = 1'b1;
      end else if (late.size() < 2) begin
        late.push_back(index);
      end else begin
        tag.preload(line_of(source, index));
      end
    end
    preload_page(middle, 100);
    mesh.hold_page[source] = 1'b1;
    send(descriptor(source, middle));
    for (int copy = 0; copy < 3; copy++)
      send(descriptor(middle, fresh_page()));
    wait_held(lane, held.size() + late.size(), 3000);
    wait_lookups_issued(3000);
    wait_cycles(40);

    // First beats of a group, then its second beats
    start = cycle + 2;
    foreach (held[position])
      void'(mesh.release_line(line_of(source, held[position]), start + position,
                              start + held.size() + position));
    start = start + 2 * held.size();
    foreach (late[position])
      void'(mesh.release_line(line_of(source, late[position]), start + position,
                              start + late.size() + position));
    mesh.hold_page.delete();

    // Write commands of the lane between two fill credits, counted only when
    // the beat behind the second credit already waited in the spine at the first
    last_credit    = -1;
    writes_between = 0;
    worst          = 0;
    gaps           = 0;
    start          = cycle;
    while (mesh.reads.size() != 0 || mesh.fill_credits != 8) begin
      if (cycle - start > 3000) begin
        bench_error($sformatf("lane %0d: fill beats still owed %0d cycles after their release", lane, cycle - start));
        verdict();
      end
      @(tick);
      if (mesh_fill_valid && mesh_fill_tag[9:8] == 2'(lane))
        sent.push_back(cycle);
      if (quad_wr_cmd_valid[lane])
        writes_between++;
      if (mesh_fill_credit && sent.size() != 0) begin
        beat_cycle = sent.pop_front();
        if (last_credit >= 0 && beat_cycle <= last_credit - 4) begin
          gaps++;
          if (writes_between > worst)
            worst = writes_between;
          if (writes_between > WRITE_BOUND)
            bench_error($sformatf("lane %0d: %0d write commands pass while a fill beat waits, bound %0d",
                                  lane, writes_between, WRITE_BOUND));
        end
        last_credit    = cycle;
        writes_between = 0;
      end
    end
    $display("lane %0d fill beats behind write-outs: %0d credit gaps checked, at most %0d write commands",
             lane, gaps, worst);
    if (gaps < 4)
      bench_error($sformatf("lane %0d: only %0d fill beats waited behind write-outs", lane, gaps));
    wait_idle(6000);
  endtask

  // One beat reaches the empty fill queue of the lane in cycle t (the lane's
  // fill_valid) in the middle of a write-out burst. As in the aging round,
  // five lines with destination errors release fifteen reads, whose capture
  // writes keep write-outs back, so that most of the fifteen lines are ready
  // together after the last capture write. The beat goes out after the last
  // read, so no read, capture write or retirement falls in cycles t + 1 to
  // t + 5. The lane must then give write commands in cycles t + 3 to t + 6,
  // none in t + 7, and its fill_credit in t + 6.
  //
  // The lane's ports are seen through the block's. The spine returns the mesh
  // fill credit of a beat in the cycle after it leaves the shared buffer, one
  // cycle before the beat is on the lane's fill_valid, so t is that credit's
  // cycle plus 1. A second beat takes the spine's other lane credit, and a
  // third waits in the spine for the lane's credit pulse. The spine registers
  // the pulse, adds it to its count at the next edge and sends the waiting
  // beat in the cycle after, so the third beat's mesh credit comes 3 cycles
  // after the pulse (t + 9).
  task automatic age_window_round(int lane);
    bit [34:0]  source;
    bit [34:0]  middle;
    int         held [$];
    int         late [$];
    int         reads;
    int         ready;
    longint     start;
    longint     send_at;
    longint     arrival;
    longint     last_read;
    bit         read_at   [longint];
    bit         write_at  [longint];
    bit         credit_at [longint];
    bit         expected;
    string      trace;

    source = fresh_page();
    middle = fresh_page();
    for (int index = 0; index < 64; index++) begin
      if (index % 4 != lane) begin
        tag.preload(line_of(source, index));
      end else if (held.size() < 5) begin
        held.push_back(index);
        tag.dst_error_at[line_of(middle, index)] = 1'b1;
      end else if (late.size() < 2) begin
        late.push_back(index);
      end else begin
        tag.preload(line_of(source, index));
      end
    end
    preload_page(middle, 100);
    mesh.hold_page[source] = 1'b1;
    send(descriptor(source, middle));
    for (int copy = 0; copy < 3; copy++)
      send(descriptor(middle, fresh_page()));
    wait_held(lane, held.size() + late.size(), 3000);
    wait_lookups_issued(3000);
    wait_cycles(40);

    // First beats of the group, then its second beats
    start = cycle + 2;
    foreach (held[position])
      void'(mesh.release_line(line_of(source, held[position]), start + position,
                              start + held.size() + position));

    // The reads behind the five retirements
    reads = 0;
    while (reads < 3 * held.size()) begin
      if (cycle - start > 400) begin
        bench_error($sformatf("lane %0d: %0d of %0d reads after the retirements", lane, reads, 3 * held.size()));
        verdict();
      end
      @(tick);
      if (quad_rd_cmd_valid[lane])
        reads++;
      read_at[cycle] = quad_rd_cmd_valid[lane];
    end
    last_read = cycle;

    // The beat under test, the other beat of its line, and a beat of a third line
    send_at = cycle + 2;
    void'(mesh.release_line(line_of(source, late[0]), send_at, send_at + 1));
    void'(mesh.release_line(line_of(source, late[1]), send_at + 2, send_at + 40));
    mesh.hold_page.delete();
    while (cycle < send_at + 24) begin
      @(tick);
      read_at[cycle]   = quad_rd_cmd_valid[lane];
      write_at[cycle]  = quad_wr_cmd_valid[lane];
      credit_at[cycle] = mesh_fill_credit;
    end
    arrival = -1;
    for (longint at = send_at; at < send_at + 24 && arrival < 0; at++)
      if (credit_at[at])
        arrival = at + 1;
    wait_idle(6000);

    trace = "";
    for (longint at = arrival - 4; at <= arrival + 10; at++) begin
      trace = {trace, $sformatf(" %0d:", at - arrival)};
      if (read_at.exists(at) && read_at[at])
        trace = {trace, "R"};
      if (write_at.exists(at) && write_at[at])
        trace = {trace, "W"};
      if (credit_at.exists(at) && credit_at[at])
        trace = {trace, "C"};
    end
    $display("lane %0d fill-age window from t = cycle %0d (R read, W write, C mesh fill credit):%s", lane, arrival,
             trace);
    if (arrival != send_at + 4)
      bench_error($sformatf("lane %0d: beat sent in cycle %0d reaches the lane in cycle %0d, expected %0d", lane,
                            send_at, arrival, send_at + 4));

    // Conditions of the case: no read or capture write due, no beat in the
    // lane, and at least five lines ready to write from t + 1 to t + 5
    for (longint at = arrival - 3; at <= arrival + 6; at++)
      if (read_at.exists(at) && read_at[at])
        bench_error($sformatf("lane %0d: read command %0d cycles from t in the fill-age window", lane, at - arrival));
    for (longint at = arrival - 12; at <= arrival - 2; at++)
      if (credit_at.exists(at) && credit_at[at])
        bench_error($sformatf("lane %0d: another beat %0d cycles from t in the fill-age window", lane, at - arrival));
    ready = 0;
    foreach (reference.lines[number])
      if (int'(reference.lines[number].src[1:0]) == lane && reference.lines[number].read_cycle > start
          && reference.lines[number].read_cycle <= last_read && reference.lines[number].source_in_cycle <= arrival - 1
          && (reference.lines[number].write_cycle < 0 || reference.lines[number].write_cycle >= arrival + 3))
        ready++;
    if (ready < 5)
      bench_error($sformatf("lane %0d: only %0d lines ready to write in the fill-age window", lane, ready));

    // The rule itself
    for (int offset = 3; offset <= 7; offset++) begin
      expected = offset != 7;
      if (!write_at.exists(arrival + offset) || write_at[arrival + offset] != expected)
        bench_error($sformatf("lane %0d: write command %0d in cycle t+%0d of the fill-age window, expected %0d", lane,
                              !expected, offset, expected));
    end
    for (int offset = 1; offset <= 9; offset++) begin
      expected = offset == 9;
      if (!credit_at.exists(arrival + offset) || credit_at[arrival + offset] != expected)
        bench_error($sformatf("lane %0d: mesh fill credit %0d in cycle t+%0d, expected %0d, so the lane's fill_credit is not in cycle t+6",
                              lane, !expected, offset, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Errors, malformed packets and stray fill beats
  // --------------------------------------------------------------------------

  task automatic test_errors();
    bit [34:0]  source;
    bit [34:0]  destination;

    mesh.mrd_initial = 10;
    mesh.cpl_initial = 10;
    power_up();

    // Every line with a source error, a destination error, or both
    for (int kind = 0; kind < 3; kind++) begin
      source      = fresh_page();
      destination = fresh_page();
      preload_page(source, 50);
      for (int index = 0; index < 64; index++) begin
        if (kind != 1)
          tag.src_error_at[line_of(source, index)] = 1'b1;
        if (kind != 0)
          tag.dst_error_at[line_of(destination, index)] = 1'b1;
      end
      send(descriptor(source, destination));
    end
    wait_idle(6000);

    // Mixed outcomes with configuration and malformed packets between
    tag.src_error_chance   = 6;
    tag.dst_error_chance   = 6;
    mesh.generation_chance = 6;
    mesh.duplicate_chance  = 6;
    mesh.fill_delay_max    = 30;
    for (int count = 0; count < 14; count++) begin
      case (random.range(0, 5))
        0:       send(configuration(random.next32()));
        1:       send(malformed());
        default: begin
          source = fresh_page();
          preload_page(source, 50);
          send(descriptor(source, fresh_page()));
        end
      endcase
    end
    wait_idle(12000);

    // Stale and unexpected beats while no line is in flight
    tag.src_error_chance   = 0;
    tag.dst_error_chance   = 0;
    mesh.generation_chance = 0;
    mesh.duplicate_chance  = 0;
    for (int count = 0; count < 8; count++)
      mesh.stray_beat(cycle + 2 + 3 * count, count % 2 == 0);
    wait_cycles(80);
    check_credits("after stray fill beats");

    // Destination errors whose reads wait on a hazard, with the tracker full
    retire_round(0);
    retire_round(50);
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 12;
    send(configuration(random.next32()));
    source = fresh_page();
    preload_page(source, 20);
    send(descriptor(source, fresh_page()));
    wait_idle(6000);

    // Destination responses long after their source responses
    tag.dst_delay        = 10;
    tag.src_error_chance = 25;
    for (int count = 0; count < 2; count++) begin
      source = fresh_page();
      preload_page(source, 50);
      send(descriptor(source, fresh_page()));
    end
    wait_idle(6000);
    tag.dst_delay        = 0;
    tag.src_error_chance = 0;

    // One failed line in each descriptor, in every tracker entry of every lane
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 4;
    for (int lane = 0; lane < 4; lane++)
      for (int position = 0; position < 16; position++) begin
        failure_round(lane, position, 1'b0);
        failure_round(lane, position, 1'b1);
      end

    // Beats to a line in Miss state, in each lane
    tag.latency_min     = 1;
    tag.latency_max     = 1;
    mesh.fill_delay_min = 10;
    mesh.fill_delay_max = 10;
    for (int lane = 0; lane < 4; lane++)
      miss_beat_round(lane);
    finish_test();
  endtask

  // Two copies whose lines in the given lane all miss and wait for held
  // fills, while the other lanes hit, so the first copy holds entries 0 to
  // 15 of the lane and the second entries 16 to 31. The line at the given
  // position of the lane is the only failed line of each copy, one by a
  // destination error and the other by a fill beat of the wrong generation,
  // so each completion reports exactly one entry.
  task automatic failure_round(int lane, int position, bit stale_first);
    bit [34:0]  source [2];
    bit [34:0]  destination [2];
    bit         stale;
    int         failed;

    failed = 4 * position + lane;
    for (int copy = 0; copy < 2; copy++) begin
      source[copy]      = fresh_page();
      destination[copy] = fresh_page();
      for (int index = 0; index < 64; index++)
        if (index % 4 != lane)
          tag.preload(line_of(source[copy], index));
      stale = (copy == 0) == stale_first;
      if (!stale)
        tag.dst_error_at[line_of(destination[copy], failed)] = 1'b1;
      mesh.hold_page[source[copy]] = 1'b1;
      send(descriptor(source[copy], destination[copy]));
    end
    wait_held(lane, 32, 4000);

    for (int copy = 0; copy < 2; copy++) begin
      stale = (copy == 0) == stale_first;
      if (stale && !mesh.stale_beat(line_of(source[copy], failed), cycle + 2))
        bench_error($sformatf("no memory read of line %0d waits for a beat of the wrong generation", failed));
    end
    wait_cycles(30);
    for (int copy = 0; copy < 2; copy++)
      mesh.release_page(source[copy], cycle + 2);
    wait_idle(4000);
  endtask

  // Two copies onto one destination page, where only the line at the lane's
  // own index misses in either. The older line waits for a held fill, so the
  // younger line of the same destination waits behind it in Miss state with
  // no memory read. Once every other line of the lane is written, beat 0 of
  // both generations goes to every entry of the lane but the older line's.
  // The younger line's entry is the only one still in use, so it must drop
  // its beats and fail, and later write its own source value.
  task automatic miss_beat_round(int lane);
    bit [34:0]  older_source;
    bit [34:0]  younger_source;
    bit [34:0]  destination;
    int         older_tag;
    int         younger;
    int         sent;
    longint     start;

    older_source   = fresh_page();
    younger_source = fresh_page();
    destination    = fresh_page();
    for (int index = 0; index < 64; index++)
      if (index != lane) begin
        tag.preload(line_of(older_source, index));
        tag.preload(line_of(younger_source, index));
      end
    mesh.hold_page[older_source] = 1'b1;
    send(descriptor(older_source, destination));
    send(descriptor(younger_source, destination));
    wait_held(lane, 1, 3000);
    wait_lookups_issued(3000);

    // Every other line of the lane written
    start = cycle;
    while (lane_in_flight(lane) > 2) begin
      if (cycle - start > 3000) begin
        bench_error($sformatf("lane %0d: %0d lines still in flight ahead of the beats to Miss state", lane,
                              lane_in_flight(lane)));
        verdict();
      end
      @(tick);
    end
    wait_cycles(20);

    younger = -1;
    foreach (reference.lines[number])
      if (reference.lines[number].src == line_of(younger_source, lane))
        younger = number;
    older_tag = mesh.read_tag(line_of(older_source, lane));
    if (younger < 0 || older_tag < 0) begin
      bench_error($sformatf("lane %0d: the younger line or the older memory read is missing", lane));
      verdict();
    end
    if (!reference.lines[younger].fetch_owed)
      bench_error($sformatf("lane %0d: %s is not in Miss state before the beats", lane, reference.describe(younger)));

    // Beat 0 of both generations to every other entry
    sent = 0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      for (int generation = 0; generation < 2; generation++)
        if (entry != older_tag[7:2]) begin
          mesh.tagged_beat({2'(lane), 6'(entry), 1'(generation), 1'b0}, cycle + 2);
          sent++;
        end
    reference.fail_line(younger);
    wait_fill_credits(600);
    $display("lane %0d: %0d beats sent while %s waits in Miss state", lane, sent, reference.describe(younger));
    if (!reference.lines[younger].fetch_owed)
      bench_error($sformatf("lane %0d: memory read of %s before the older line's fill", lane,
                            reference.describe(younger)));

    mesh.release_page(older_source, cycle + 2);
    wait_idle(4000);
    if (reference.lines[younger].write_cycle < 0)
      bench_error($sformatf("lane %0d: %s was never written", lane, reference.describe(younger)));
  endtask

  // --------------------------------------------------------------------------
  // Tracker entry credits at the limit
  // --------------------------------------------------------------------------

  task automatic wait_walker_stall(int limit);
    longint start;
    longint quiet_since;
    longint seen;
    start       = cycle;
    quiet_since = cycle;
    seen        = tag.lookups;
    while (cycle - quiet_since < 40 || tag.pending.size() != 0) begin
      if (tag.lookups != seen) begin
        seen        = tag.lookups;
        quiet_since = cycle;
      end
      if (cycle - start > limit) begin
        bench_error($sformatf("lookups still flowing after %0d cycles", limit));
        verdict();
      end
      @(tick);
    end
  endtask

  // Checks made while the walker stands still
  function void check_walker_stop();
    int waiting;
    int in_flight;

    for (int lane = 0; lane < 4; lane++) begin
      in_flight = lane_in_flight(lane);
      if (in_flight > TRACKER_ENTRIES)
        bench_error($sformatf("lane %0d holds %0d lines in flight, more than %0d tracker entries", lane, in_flight,
                              TRACKER_ENTRIES));
    end

    // With lookups still to issue, the walker can only be waiting for a full lane
    if (reference.cursor_descriptor != reference.descriptor_order.size()) begin
      waiting   = reference.cursor_index % 4;
      in_flight = lane_in_flight(waiting);
      if (reference.cursor_kind || in_flight != TRACKER_ENTRIES)
        bench_error($sformatf("lookups stop at line %0d kind %0d with %0d lines in flight in lane %0d, expected a source lookup with %0d",
                              reference.cursor_index, reference.cursor_kind, in_flight, waiting, TRACKER_ENTRIES));
      stalls++;
    end
  endfunction

  // Every line of the first page misses and waits for its fills, and the
  // second copy reads each of its destinations, so each lane holds exactly
  // TRACKER_ENTRIES lines and the walker must stop at line 0 of the third.
  // The held lines are then released in one of three ways:
  //   0  one at a time in line order
  //   1  all together from the last line down, 2 cycles apart
  //   2  one at a time from the last line down, with destination errors on
  //      the first copy and source errors on the second, so that each
  //      retirement without a write releases one write of zeros
  task automatic tracker_round(int order);
    bit [34:0]  held_page;
    bit [34:0]  middle;
    bit [34:0]  source;
    longint     start;

    held_page = fresh_page();
    middle    = fresh_page();
    source    = fresh_page();
    preload_page(source, 100);
    if (order == 2)
      for (int index = 0; index < 64; index++) begin
        tag.dst_error_at[line_of(middle, index)] = 1'b1;
        tag.src_error_at[line_of(middle, index)] = 1'b1;
      end
    mesh.hold_page[held_page] = 1'b1;
    mesh.fill_delay_min = 1;
    mesh.fill_delay_max = 4;
    send(descriptor(held_page, middle));
    send(descriptor(middle, fresh_page()));
    send(descriptor(source, fresh_page()));
    wait_held(-1, 64, 4000);
    wait_walker_stall(3000);
    check_walker_stop();

    start = cycle + 2;
    for (int step = 0; step < 64; step++) begin
      case (order)
        0: void'(mesh.release_line(line_of(held_page, step), cycle + 2, cycle + 3));
        1: void'(mesh.release_line(line_of(held_page, 63 - step), start + 2 * step, start + 2 * step + 1));
        default: void'(mesh.release_line(line_of(held_page, 63 - step), cycle + 2, cycle + 3));
      endcase
      if (order != 1) begin
        wait_walker_stall(3000);
        check_walker_stop();
      end
    end
    mesh.hold_page.delete();
    wait_idle(6000);
  endtask

  // --------------------------------------------------------------------------
  // Memory read and completion credits held back
  // --------------------------------------------------------------------------

  task automatic credit_traffic(int count);
    bit [34:0] source;
    for (int index = 0; index < count; index++) begin
      source = fresh_page();
      preload_page(source, 30);
      send(descriptor(source, fresh_page()));
    end
  endtask

  task automatic test_credits();
    mesh.mrd_initial      = 1;
    mesh.cpl_initial      = 1;
    mesh.credit_delay_min = 5;
    mesh.credit_delay_max = 40;
    power_up();

    credit_traffic(6);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(100);
      mesh.withhold_mrd = 1'b1;
      wait_cycles(150);
      mesh.withhold_mrd = 1'b0;
      mesh.withhold_cpl = 1'b1;
      wait_cycles(200);
      mesh.withhold_cpl = 1'b0;
    end
    wait_idle(20000);

    // The largest credit counts, with completions held back
    mesh.mrd_initial = 15;
    mesh.cpl_initial = 15;
    reset_engine(8);
    wait_cycles(14);
    mesh.withhold_cpl = 1'b1;
    credit_traffic(8);
    wait_cycles(1500);
    mesh.withhold_cpl = 1'b0;
    wait_idle(20000);

    stalls = 0;
    for (int order = 0; order < 3; order++)
      tracker_round(order);
    $display("walker stopped %0d times at a full lane", stalls);
    if (stalls < 6)
      bench_error($sformatf("the walker stopped only %0d times at a full lane", stalls));

    turn_round();
    finish_test();
  endtask

  // Lanes 0 and 1 miss on every line and lanes 2 and 3 hit. One memory read
  // credit, returned 10 to 13 cycles after each read, keeps a miss of both
  // lanes waiting at every read, so lanes taken in turn must alternate. The
  // uneven gaps also move any arbiter state that changes while idle.
  task automatic turn_round();
    bit [34:0]  source;
    int         count [2];
    bit         in_turn;

    mesh.mrd_initial      = 1;
    mesh.credit_delay_min = 10;
    mesh.credit_delay_max = 13;
    reset_engine(8);
    wait_cycles(14);
    source = fresh_page();
    for (int index = 0; index < 64; index++)
      if (index % 4 >= 2)
        tag.preload(line_of(source, index));
    mesh.read_lanes.delete();
    send(descriptor(source, fresh_page()));
    wait_idle(6000);

    count   = '{0, 0};
    in_turn = 1'b1;
    foreach (mesh.read_lanes[position]) begin
      if (mesh.read_lanes[position] > 1) begin
        bench_error($sformatf("memory read %0d names lane %0d, which had no miss", position,
                              mesh.read_lanes[position]));
        break;
      end
      if (in_turn && position > 0 && mesh.read_lanes[position] == mesh.read_lanes[position - 1]
          && count[1 - mesh.read_lanes[position]] < 16) begin
        bench_error($sformatf("memory read %0d is the second in a row for lane %0d while lane %0d waits",
                              position, mesh.read_lanes[position], 1 - mesh.read_lanes[position]));
        in_turn = 1'b0;
      end
      count[mesh.read_lanes[position]]++;
    end
    $display("memory reads taken in turn: %0d from lane 0, %0d from lane 1", count[0], count[1]);
    if (count[0] != 16 || count[1] != 16)
      bench_error($sformatf("%0d and %0d memory reads from lanes 0 and 1, expected 16 each", count[0], count[1]));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic mixed_descriptor(int hit_chance);
    bit [34:0] source;
    source = fresh_page();
    preload_page(source, hit_chance);
    send(descriptor(source, fresh_page()));
  endtask

  // Every extra beat sent and its fill credit back
  task automatic wait_fill_credits(int limit);
    longint start;
    start = cycle;
    while (mesh.extra.size() != 0 || mesh.fill_credits != 8) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("%0d extra beats unsent and %0d fill credits after %0d cycles", mesh.extra.size(),
                              mesh.fill_credits, limit));
        verdict();
      end
      @(tick);
    end
  endtask

  // Every tracker entry holds a line that misses
  task automatic fill_tracker();
    mesh.hold_fills = 1'b1;
    for (int copy = 0; copy < (TRACKER_ENTRIES + 15) / 16; copy++)
      send(descriptor(fresh_page(), fresh_page()));
    wait_held(-1, 4 * TRACKER_ENTRIES, 4000);
  endtask

  // Number of tracker entries whose generation the reference model knows to be the given value
  function int entries_at(bit value);
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
        if (reference.current_generation(lane, entry) == int'(value))
          count++;
    return count;
  endfunction

  // Every entry of every lane takes its first line after a reset, so each is
  // at generation 1 when the next reset comes. After that reset every entry
  // is used again and must show generation 1 once more, then a beat of the
  // previous generation is sent to each entry ahead of its own beats. Only
  // misses are copied, so every allocation is seen in a memory read.
  task automatic generation_round();
    int compared;
    int stale;

    reset_engine(8);
    wait_cycles(14);
    compared = reference.generations_compared;
    fill_tracker();
    if (entries_at(1'b1) != 4 * TRACKER_ENTRIES)
      bench_error($sformatf("%0d of %0d tracker entries known at generation 1 before the reset", entries_at(1'b1),
                            4 * TRACKER_ENTRIES));

    reset_engine(8);
    wait_cycles(14);
    fill_tracker();
    if (entries_at(1'b1) != 4 * TRACKER_ENTRIES)
      bench_error($sformatf("%0d of %0d tracker entries known at generation 1 after the reset", entries_at(1'b1),
                            4 * TRACKER_ENTRIES));

    stale = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
        if (mesh.stale_entry_beat(lane, entry, cycle + 2))
          stale++;
    if (stale != 4 * TRACKER_ENTRIES)
      bench_error($sformatf("beats of the previous generation sent to %0d of %0d entries", stale,
                            4 * TRACKER_ENTRIES));
    wait_fill_credits(600);
    mesh.hold_fills = 1'b0;
    mesh.release_all(cycle + 2);
    wait_idle(4000);

    // The second allocation of every entry after the reset
    fill_tracker();
    if (entries_at(1'b0) != 4 * TRACKER_ENTRIES)
      bench_error($sformatf("%0d of %0d tracker entries known at generation 0 after two allocations",
                            entries_at(1'b0), 4 * TRACKER_ENTRIES));
    mesh.hold_fills = 1'b0;
    mesh.release_all(cycle + 2);
    wait_idle(4000);
    check_credits("after the generation round");

    compared = reference.generations_compared - compared;
    $display("generation round: %0d memory read generations compared", compared);
    if (compared != 3 * 4 * TRACKER_ENTRIES)
      bench_error($sformatf("%0d memory read generations compared in the generation round, expected %0d", compared,
                            3 * 4 * TRACKER_ENTRIES));
  endtask

  task automatic test_reset();
    longint  sent;

    mesh.mrd_initial    = 6;
    mesh.cpl_initial    = 4;
    mesh.fill_delay_max = 8;
    power_up();

    // Alone, while idle
    wait_cycles(20);
    reset_engine(8);
    wait_cycles(14);
    check_credits("after an idle reset");

    // Back to back, released for one to six cycles
    for (int gap = 1; gap <= 6; gap++) begin
      reset_engine(8);
      wait_cycles(gap);
    end
    reset_engine(8);
    mixed_descriptor(50);
    wait_idle(3000);
    check_credits("after back-to-back resets");

    // In mid-traffic with memory reads outstanding
    mesh.hold_fills = 1'b1;
    mixed_descriptor(20);
    mixed_descriptor(20);
    wait_held(-1, 24, 3000);
    reset_engine(8);
    mesh.hold_fills = 1'b0;
    mixed_descriptor(50);
    wait_idle(3000);
    check_credits("after a reset with memory reads outstanding");

    generation_round();

    // At each cycle after a descriptor is taken, with the next one queued
    // during the reset so that it goes out against the first credit
    mixed_descriptor(50);
    for (int position = 0; position < 48; position++) begin
      sent = mesh.packets_sent;
      while (mesh.packets_sent == sent)
        @(tick);
      wait_cycles(position < 40 ? position : 40 + 12 * (position - 40));
      reset_next = 1'b0;
      wait_cycles(2);
      mixed_descriptor(50);
      wait_cycles(6);
      reset_next = 1'b1;
      if (position % 8 == 7) begin
        wait_idle(3000);
        check_credits($sformatf("after the reset at position %0d", position));
        mixed_descriptor(50);
      end
    end
    wait_idle(3000);

    // A long reset in random traffic
    tag.evict_chance = 10;
    for (int count = 0; count < 4; count++)
      mixed_descriptor(random.range(0, 100));
    wait_cycles(random.range(50, 300));
    reset_engine(30);
    for (int count = 0; count < 2; count++)
      mixed_descriptor(random.range(0, 100));

    $display("quadrant commands in the first cycles of a reset: %0d", tag.reset_commands);
    if (tag.reset_commands == 0)
      bench_error("no quadrant command came in cycles 0 to 3 of a reset, so the hold rule went unchecked");
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Random mix
  // --------------------------------------------------------------------------

  task automatic test_mix();
    bit [34:0]  pool [6];
    int         choice;
    int         reset_at;

    mesh.mrd_initial       = random.range(1, 15);
    mesh.cpl_initial       = random.range(1, 15);
    mesh.credit_delay_max  = random.range(1, 30);
    mesh.fill_delay_max    = random.range(1, 50);
    mesh.request_gap       = random.range(0, 6);
    mesh.generation_chance = 2;
    mesh.duplicate_chance  = 2;
    tag.latency_max        = random.range(1, 12);
    tag.evict_chance       = random.range(0, 40);
    tag.src_error_chance   = 2;
    tag.dst_error_chance   = 2;
    power_up();

    for (int index = 0; index < 6; index++)
      pool[index] = fresh_page();
    reset_at = random.range(10, 30);
    for (int count = 0; count < 36; count++) begin
      choice = random.range(0, 19);
      if (choice == 0)
        send(configuration(random.next32()));
      else if (choice == 1)
        send(malformed());
      else if (choice < 10) begin
        if (random.percent(50))
          preload_page(pool[random.range(0, 5)], random.range(0, 100));
        send(descriptor(pool[random.range(0, 5)], pool[random.range(0, 5)]));
      end else
        mixed_descriptor(random.range(0, 100));
      if (random.percent(10)) begin
        mesh.withhold_cpl = 1'b1;
        wait_cycles(random.range(20, 200));
        mesh.withhold_cpl = 1'b0;
      end
      if (count == reset_at) begin
        wait_cycles(random.range(0, 150));
        reset_engine(random.range(8, 12));
      end
      while (mesh.requests.size() > 3)
        @(tick);
    end
    finish_test();
  endtask

  // One directed part of the hazard or error runs on its own
  task automatic test_phase(string name);
    mesh.mrd_initial = 15;
    mesh.cpl_initial = 15;
    power_up();
    case (name)
      "holds": holds_phase();
      "depend": begin
        depend_round(-2);
        depend_round(-8);
        depend_round(4);
      end
      default: begin
        retire_round(0);
        retire_round(50);
      end
    endcase
    finish_test();
  endtask

  task automatic run_test();
    case (test)
      "workload":  test_workload();
      "latency":   test_latency();
      "hazards":   test_hazards();
      "fill_busy": test_fill_busy();
      "errors":    test_errors();
      "credits":   test_credits();
      "reset":     test_reset();
      "mix":       test_mix();
      "holds":     test_phase("holds");
      "depend":    test_phase("depend");
      "retire":    test_phase("retire");

      // Earlier names of three runs
      "fillburst": test_fill_busy();
      "resets":    test_reset();
      "random":    test_mix();
      default: begin
        bench_error($sformatf("unknown test %s", test));
        verdict();
      end
    endcase
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 100000;
    if (!$value$plusargs("scan_pulse=%d", scan_pulse_cycle))
      scan_pulse_cycle = -1;

    high_time   = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_time    = period_ns - high_time;
    drive_delay = period_ns / 8.0;
    sample_lead = period_ns / 8.0;

    random        = new(64'(seed) * 64'd1000003 + 64'd17);
    quad_random   = new(random.next64());
    mesh_random   = new(random.next64());
    tag_random    = new(random.next64());
    reference     = new();
    quad          = new(quad_random);
    mesh          = new(mesh_random, reference);
    tag           = new(tag_random, reference, quad, mesh);

    cycle        = 0;
    bench_errors = 0;
    reset_next   = 1'b0;
    in_reset     = 1'b0;
    powered_up   = 1'b0;
    reset_edge   = 1;
    release_edge = 1 << 30;
    resets       = 0;
    writes_total = 0;
    reads_total  = 0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      writes_lane[quadrant]  = 0;
      next_rd_data[quadrant] = '0;
    end
    next_req_valid  = 1'b0;
    next_req_data   = '0;
    next_fill_valid = 1'b0;
    next_fill_data  = '0;
    next_fill_tag   = '0;
    next_mrd_credit = 1'b0;
    next_cpl_credit = 1'b0;
    next_rsp_valid  = 1'b0;
    next_rsp_data   = '0;
    next_scan_in    = '0;
    clk             = 1'b0;
    used_pages.delete();

    $display("test %s, seed %0d, period %0.3f ns", test, seed, period_ns);
    clock_loop();
  end

  // The first tick comes at the end of cycle 1, after the setup above
  initial begin
    @(tick);
    run_test();
  end

endmodule
