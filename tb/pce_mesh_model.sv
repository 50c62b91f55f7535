// ============================================================================
// pce_mesh_model.sv
// Mesh stop partner: requests, memory and credits
// ============================================================================

class pce_mesh_model;

  int            errors;
  longint        cycle;
  pce_random     random;
  pce_ref_model  reference;

  // Memory behind the slice
  bit [511:0]    memory [bit [40:0]];

  // Reset
  bit            in_reset;
  longint        release_cycle;

  // ==========================================================================
  // Request packets and the engine's credits
  // ==========================================================================

  bit [127:0]    requests [$];
  int            request_gap;
  longint        next_request;
  int            request_credits;
  int            request_pulses;
  int            fill_credits;
  int            fill_pulses;
  longint        packets_sent;

  // ==========================================================================
  // Memory reads and fill beats
  // ==========================================================================

  typedef struct {
    int          number;
    bit [40:0]   address;
    bit [9:0]    tag;
    bit [511:0]  data;
    bit [1:0]    sent;
    longint      ready0;
    longint      ready1;
    bit          held;
    bit          duplicate;
  } read_t;

  typedef struct {
    bit [9:0]    tag;
    bit [255:0]  data;
    longint      ready;
  } beat_t;

  read_t         reads [$];
  beat_t         extra [$];
  int            fill_delay_min;
  int            fill_delay_max;
  bit            hold_fills;
  bit            hold_lane [4];
  bit            hold_page [bit [34:0]];
  bit [9:0]      old_tags [$];
  int            duplicate_chance;
  int            generation_chance;
  longint        beats_sent;
  longint        beats_lane [4];
  bit [1:0]      read_lanes [$];

  // ==========================================================================
  // Credits given to the engine
  // ==========================================================================

  int            mrd_initial;
  int            cpl_initial;
  int            mrd_with_engine;
  int            cpl_with_engine;
  longint        mrd_due [$];
  longint        cpl_due [$];
  int            credit_delay_min;
  int            credit_delay_max;
  bit            withhold_mrd;
  bit            withhold_cpl;
  longint        memory_reads;
  longint        completions;

  function new(pce_random source, pce_ref_model model);
    random            = source;
    reference         = model;
    errors            = 0;
    cycle             = 0;
    memory.delete();
    requests.delete();
    hold_page.delete();
    old_tags.delete();
    read_lanes.delete();
    request_gap       = 0;
    fill_delay_min    = 1;
    fill_delay_max    = 12;
    hold_fills        = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      hold_lane[lane] = 1'b0;
    duplicate_chance  = 0;
    generation_chance = 0;
    mrd_initial       = 8;
    cpl_initial       = 8;
    credit_delay_min  = 1;
    credit_delay_max  = 6;
    withhold_mrd      = 1'b0;
    withhold_cpl      = 1'b0;
    memory_reads      = 0;
    completions       = 0;
    packets_sent      = 0;
    beats_sent        = 0;
    for (int lane = 0; lane < 4; lane++)
      beats_lane[lane] = 0;
    enter_reset();
    release_cycle     = 1 << 30;
  endfunction

  function void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function bit [511:0] memory_value(bit [40:0] address);
    if (memory.exists(address))
      return memory[address];
    return pce_random::initial_line(address);
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Reads accepted before the reset never return their fills
  function void enter_reset();
    in_reset        = 1'b1;
    requests.delete();
    reads.delete();
    extra.delete();
    request_credits = 0;
    request_pulses  = 0;
    fill_credits    = 0;
    fill_pulses     = 0;
    mrd_with_engine = 0;
    cpl_with_engine = 0;
    mrd_due.delete();
    cpl_due.delete();
  endfunction

  // The first mrd and cpl credits go out in cycle 4, the first allowed cycle
  function void leave_reset(longint edge_zero);
    in_reset      = 1'b0;
    release_cycle = edge_zero;
    next_request  = edge_zero + 4;
    for (int count = 0; count < mrd_initial; count++)
      mrd_due.push_back(edge_zero + 4);
    for (int count = 0; count < cpl_initial; count++)
      cpl_due.push_back(edge_zero + 4);
  endfunction

  // ==========================================================================
  // Engine outputs of one cycle
  // ==========================================================================

  function void observe(bit request_credit, bit fill_credit, bit mrd_valid, bit [63:0] mrd_data,
                        bit cpl_valid, bit [31:0] cpl_data);
    longint since;
    since = cycle - release_cycle;

    // Initial credits, from cycle 5 only
    if (request_credit && since < 5)
      error($sformatf("request credit pulse in cycle %0d after reset, before cycle 5", since));
    if (fill_credit && since < 5)
      error($sformatf("fill credit pulse in cycle %0d after reset, before cycle 5", since));
    if (!request_credit && since >= 5 && since < 9)
      error($sformatf("initial request credit missing in cycle %0d after reset", since));
    if (!fill_credit && since >= 5 && since < 13)
      error($sformatf("initial fill credit missing in cycle %0d after reset", since));

    if (request_credit && since >= 5) begin
      request_pulses++;
      request_credits++;
      if (request_credits > 4)
        error($sformatf("request credits held by the mesh stop reach %0d", request_credits));
    end
    if (fill_credit && since >= 5) begin
      fill_pulses++;
      fill_credits++;
      if (fill_credits > 8)
        error($sformatf("fill credits held by the mesh stop reach %0d", fill_credits));
    end

    if (mrd_valid)
      take_memory_read(mrd_data);

    if (cpl_valid) begin
      if (cpl_with_engine <= 0)
        error($sformatf("completion %h without a completion credit", cpl_data));
      else
        cpl_with_engine--;
      reference.completion(cpl_data);
      completions++;
      cpl_due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));
    end
  endfunction

  function void take_memory_read(bit [63:0] data);
    read_t  read;
    beat_t  beat;
    int     number;

    if (mrd_with_engine <= 0)
      error($sformatf("memory read %h without a memory read credit", data));
    else
      mrd_with_engine--;
    memory_reads++;
    read_lanes.push_back(data[50:49]);
    mrd_due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));

    foreach (reads[position])
      if (reads[position].tag[9:2] == data[50:43])
        error($sformatf("memory read %h names lane %0d entry %0d, which still waits for a fill",
                        data, data[50:49], data[48:43]));

    read.address   = data[40:0];
    read.data      = memory_value(read.address);
    number         = reference.memory_read(data, read.data);
    read.number    = number;
    read.tag       = data[50:41];
    read.sent      = 2'b00;
    read.ready0    = cycle + random.range(fill_delay_min, fill_delay_max);
    read.ready1    = cycle + random.range(fill_delay_min, fill_delay_max);
    read.held      = hold_fills || hold_lane[read.tag[9:8]] || hold_page.exists(read.address[40:6]);
    read.duplicate = 1'b0;

    // A beat of the other generation while the entry waits fails the line
    if (number >= 0 && random.percent(generation_chance)) begin
      beat.tag   = read.tag ^ 10'b10;
      beat.data  = random.line();
      beat.ready = cycle + 1;
      extra.push_back(beat);
      if (read.ready0 < cycle + 8)
        read.ready0 = cycle + 8;
      if (read.ready1 < cycle + 8)
        read.ready1 = cycle + 8;
      reference.fail_line(number);
    end else if (number >= 0 && random.percent(duplicate_chance)) begin
      read.duplicate = 1'b1;
      reference.fail_line(number);
    end
    reads.push_back(read);
  endfunction

  // ==========================================================================
  // Inputs of the next cycle
  // ==========================================================================

  function void drive(longint target, output bit request_valid, output bit [127:0] request_data,
                      output bit fill_valid, output bit [255:0] fill_data, output bit [9:0] fill_tag,
                      output bit mrd_credit, output bit cpl_credit);
    request_valid = 1'b0;
    request_data  = {random.next64(), random.next64()};
    fill_valid    = 1'b0;
    fill_data     = random.line();
    fill_tag      = random.next32();
    mrd_credit    = 1'b0;
    cpl_credit    = 1'b0;
    if (in_reset || target < release_cycle + 4)
      return;

    // Request packet
    if (requests.size() != 0 && request_credits > 0 && target >= next_request) begin
      request_valid = 1'b1;
      request_data  = requests.pop_front();
      request_credits--;
      packets_sent++;
      void'(reference.accept(request_data));
      next_request = target + 1 + random.range(0, request_gap);
    end

    // Fill beat
    if (fill_credits > 0)
      send_beat(target, fill_valid, fill_data, fill_tag);

    // Credits
    if (!withhold_mrd && take_due(mrd_due, target)) begin
      mrd_credit = 1'b1;
      mrd_with_engine++;
      if (mrd_with_engine > 15)
        error("more than 15 memory read credits outstanding");
    end
    if (!withhold_cpl && take_due(cpl_due, target)) begin
      cpl_credit = 1'b1;
      cpl_with_engine++;
      if (cpl_with_engine > 15)
        error("more than 15 completion credits outstanding");
    end
  endfunction

  function bit take_due(ref longint due [$], input longint target);
    foreach (due[position])
      if (due[position] <= target) begin
        due.delete(position);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function void send_beat(longint target, output bit valid, output bit [255:0] data, output bit [9:0] tag);
    int  choices [$];
    int  pick;
    int  beat;
    int  other;

    valid = 1'b0;
    data  = random.line();
    tag   = random.next32();

    foreach (extra[position])
      if (extra[position].ready <= target) begin
        valid = 1'b1;
        data  = extra[position].data;
        tag   = extra[position].tag;
        extra.delete(position);
        fill_credits--;
        beats_sent++;
        return;
      end

    foreach (reads[position]) begin
      if (!reads[position].held && !reads[position].sent[0] && reads[position].ready0 <= target)
        choices.push_back(position * 2);
      if (!reads[position].held && !reads[position].sent[1] && reads[position].ready1 <= target)
        choices.push_back(position * 2 + 1);
    end
    if (choices.size() == 0)
      return;
    pick  = choices[random.range(0, choices.size() - 1)];
    beat  = pick % 2;
    pick  = pick / 2;
    other = 1 - beat;

    valid = 1'b1;
    data  = reads[pick].data[beat*256 +: 256];
    tag   = {reads[pick].tag[9:1], 1'(beat)};
    fill_credits--;
    beats_sent++;
    beats_lane[reads[pick].tag[9:8]]++;
    reads[pick].sent[beat] = 1'b1;
    reference.beat_sent(reads[pick].number);

    // The copy goes out before the other beat, while the entry still waits
    if (reads[pick].duplicate && reads[pick].sent != 2'b11) begin
      beat_t copy;
      copy.tag   = tag;
      copy.data  = random.line();
      copy.ready = target + random.range(3, 6);
      extra.push_back(copy);
      if (other == 0 && reads[pick].ready0 < copy.ready + 6)
        reads[pick].ready0 = copy.ready + 6;
      if (other == 1 && reads[pick].ready1 < copy.ready + 6)
        reads[pick].ready1 = copy.ready + 6;
    end
    if (reads[pick].sent == 2'b11) begin
      old_tags.push_back(reads[pick].tag);
      if (old_tags.size() > 32)
        void'(old_tags.pop_front());
      reads.delete(pick);
    end
  endfunction

  // ==========================================================================
  // Directed fill timing
  // ==========================================================================

  // Sends both beats of the read of a line from the given cycles on
  function bit release_line(bit [40:0] address, longint first, longint second);
    foreach (reads[position])
      if (reads[position].address == address && reads[position].held) begin
        reads[position].held = 1'b0;
        if (random.percent(50)) begin
          reads[position].ready0 = first;
          reads[position].ready1 = second;
        end else begin
          reads[position].ready0 = second;
          reads[position].ready1 = first;
        end
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function int release_lane(int lane, int count, longint target);
    int released;
    released = 0;
    foreach (reads[position])
      if (reads[position].held && reads[position].tag[9:8] == lane && released < count) begin
        reads[position].held   = 1'b0;
        reads[position].ready0 = target;
        reads[position].ready1 = target;
        released++;
      end
    return released;
  endfunction

  function void release_all(longint target);
    foreach (reads[position])
      if (reads[position].held) begin
        reads[position].held = 1'b0;
        if (reads[position].ready0 < target)
          reads[position].ready0 = target;
        if (reads[position].ready1 < target)
          reads[position].ready1 = target;
      end
  endfunction

  function void release_page(bit [34:0] page, longint target);
    hold_page.delete(page);
    foreach (reads[position])
      if (reads[position].held && reads[position].address[40:6] == page) begin
        reads[position].held   = 1'b0;
        reads[position].ready0 = target + random.range(0, 3);
        reads[position].ready1 = target + random.range(0, 3);
      end
  endfunction

  // A beat of the other generation for a line whose read waits, which fails
  // the line. The generation is the reference model's where it is known,
  // so a memory read with a wrong generation is not simply echoed.
  function bit stale_beat(bit [40:0] address, longint target);
    beat_t beat;
    int    expected;
    foreach (reads[position])
      if (reads[position].address == address && reads[position].sent == 2'b00) begin
        beat.tag = reads[position].tag ^ 10'b10 ^ 10'(random.range(0, 1));
        expected = reference.current_generation(int'(reads[position].tag[9:8]), int'(reads[position].tag[7:2]));
        if (expected >= 0)
          beat.tag[1] = !expected[0];
        beat.data  = random.line();
        beat.ready = target;
        extra.push_back(beat);
        reference.fail_line(reads[position].number);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // The same for the line waiting in one tracker entry
  function bit stale_entry_beat(int lane, int entry, longint target);
    foreach (reads[position])
      if (reads[position].tag[9:2] == {2'(lane), 6'(entry)})
        return stale_beat(reads[position].address, target);
    return 1'b0;
  endfunction

  function int held_reads(int lane);
    int count;
    count = 0;
    foreach (reads[position])
      if (reads[position].held && (lane < 0 || reads[position].tag[9:8] == lane))
        count++;
    return count;
  endfunction

  // A beat sent while no line is in flight, with the tag of an earlier read or any tag
  function void stray_beat(longint target, bit stale);
    beat_t beat;
    beat.tag   = random.next32();
    if (stale && old_tags.size() != 0)
      beat.tag = old_tags[random.range(0, old_tags.size() - 1)] ^ 10'(random.range(0, 3));
    beat.data  = random.line();
    beat.ready = target;
    extra.push_back(beat);
  endfunction

  // A beat with random data under a chosen tag
  function void tagged_beat(bit [9:0] tag, longint target);
    beat_t beat;
    beat.tag   = tag;
    beat.data  = random.line();
    beat.ready = target;
    extra.push_back(beat);
  endfunction

  // Tag of the memory read of a line, or -1 when none is outstanding
  function int read_tag(bit [40:0] address);
    foreach (reads[position])
      if (reads[position].address == address)
        return int'(reads[position].tag);
    return -1;
  endfunction

endclass
