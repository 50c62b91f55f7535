// ============================================================================
// pce_ref_model.sv
// Sequential copy model and scoreboard of the engine
// ============================================================================

typedef struct {
  int          packet;
  int          index;
  bit [40:0]   src;
  bit [40:0]   dst;
  bit          src_err;
  bit          src_hit;
  bit [15:0]   src_loc;
  bit          dst_seen;
  bit          dst_err;
  bit [15:0]   dst_loc;
  bit [511:0]  value;
  bit          read_owed;
  bit          write_owed;
  bit          fetch_owed;
  int          beats_owed;
  longint      src_cycle;
  longint      read_cycle;
  longint      last_beat_cycle;
  longint      source_in_cycle;
  longint      write_cycle;
  int          entry;
} pce_line_t;

typedef struct {
  bit [127:0]  data;
  int          form;
  bit [5:0]    slice;
  int          first_line;
  int          responded;
  int          owed;
  bit          failed;
  int          barrier;
  longint      accept_cycle;
  longint      last_event;
} pce_packet_t;

class pce_ref_model;

  localparam int DESCRIPTOR   = 0;
  localparam int CONFIG       = 1;
  localparam int MALFORMED    = 2;
  localparam int READ_LATENCY = 3;

  int          errors;
  longint      cycle;

  // Memory image in descriptor order
  bit [511:0]  image [bit [40:0]];
  bit [5:0]    slice;
  int          last_barrier;

  pce_packet_t packets [$];
  int          completion_order [$];
  int          descriptor_order [$];
  int          cursor_descriptor;
  int          cursor_index;
  bit          cursor_kind;

  // Lines and the port events they still owe
  pce_line_t   lines [$];
  int          reads   [int][$];
  int          writes  [int][$];
  int          fetches [bit [40:0]][$];
  int          writers [4][$];
  int          silent  [4][$];

  // Tracker entry generations, as far as the memory reads show them
  bit          generation       [4][64];
  bit          generation_known [4][64];
  int          generation_line  [4][64];
  longint      blind_cycle      [4];
  int          generations_compared;
  int          generations_unknown;

  // Figures
  longint      lines_written;
  int          hit_to_read_min;
  int          hit_to_read_max;
  int          data_to_write_min;
  int          data_to_write_max;
  int          latency_samples;

  function new();
    errors               = 0;
    cycle                = 0;
    generations_compared = 0;
    generations_unknown  = 0;
    image.delete();
    clear();
    clear_figures();
  endfunction

  function void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function void clear_figures();
    lines_written     = 0;
    hit_to_read_min   = 1 << 30;
    hit_to_read_max   = 0;
    data_to_write_min = 1 << 30;
    data_to_write_max = 0;
    latency_samples   = 0;
  endfunction

  // Reset of the engine: everything in flight is dropped
  function void clear();
    slice             = 6'd0;
    last_barrier      = -1;
    cursor_descriptor = 0;
    cursor_index      = 0;
    cursor_kind       = 1'b0;
    packets.delete();
    completion_order.delete();
    descriptor_order.delete();
    lines.delete();
    reads.delete();
    writes.delete();
    fetches.delete();
    for (int lane = 0; lane < 4; lane++) begin
      writers[lane].delete();
      silent[lane].delete();
      blind_cycle[lane] = -1000;
      for (int entry = 0; entry < 64; entry++) begin
        generation[lane][entry]       = 1'b0;
        generation_known[lane][entry] = 1'b1;
        generation_line[lane][entry]  = -1;
      end
    end
  endfunction

  static function int key(int quadrant, bit [15:0] location);
    return quadrant * 65536 + int'(location);
  endfunction

  function bit [511:0] value_of(bit [40:0] address);
    if (image.exists(address))
      return image[address];
    return pce_random::initial_line(address);
  endfunction

  function string describe(int number);
    return $sformatf("line %0d of packet %0d (src %h dst %h)", lines[number].index,
                     lines[number].packet, lines[number].src, lines[number].dst);
  endfunction

  function void fail_line(int number);
    packets[lines[number].packet].failed = 1'b1;
  endfunction

  function void settle(int number);
    packets[lines[number].packet].owed--;
    packets[lines[number].packet].last_event = cycle;
  endfunction

  // ==========================================================================
  // Request packets
  // ==========================================================================

  function int accept(bit [127:0] data);
    pce_packet_t packet;
    packet.data         = data;
    packet.slice        = slice;
    packet.first_line   = -1;
    packet.responded    = 0;
    packet.owed         = 0;
    packet.failed       = 1'b0;
    packet.barrier      = last_barrier;
    packet.accept_cycle = cycle;
    packet.last_event   = cycle;

    case (data[127:126])
      2'b00:   packet.form = (data[47:0] == 48'd0) ? DESCRIPTOR : MALFORMED;
      2'b01:   packet.form = (data[111:0] == 112'd0) ? CONFIG : MALFORMED;
      default: packet.form = MALFORMED;
    endcase

    packets.push_back(packet);
    completion_order.push_back(packets.size() - 1);
    if (packet.form == DESCRIPTOR)
      descriptor_order.push_back(packets.size() - 1);
    else
      last_barrier = packets.size() - 1;
    if (packet.form == CONFIG)
      slice = data[117:112];
    return packet.form;
  endfunction

  function bit descriptor_settled(int number);
    return packets[number].responded == 64 && packets[number].owed == 0;
  endfunction

  // ==========================================================================
  // Tag lookups and responses
  // ==========================================================================

  // Returns the line number of the lookup, or -1 when none was expected
  function int lookup(bit [40:0] address, bit kind);
    int          number;
    int          packet;
    bit [40:0]   expected;
    pce_line_t   line;

    if (cursor_descriptor >= descriptor_order.size()) begin
      error($sformatf("lookup of line %h kind %0d with no descriptor in flight", address, kind));
      return -1;
    end
    packet   = descriptor_order[cursor_descriptor];
    expected = cursor_kind ? {packets[packet].data[82:48], 6'(cursor_index)}
                           : {packets[packet].data[117:83], 6'(cursor_index)};
    if (kind != cursor_kind || address != expected) begin
      error($sformatf("lookup of line %h kind %0d, expected line %h kind %0d (packet %0d line %0d)",
                      address, kind, expected, cursor_kind, packet, cursor_index));
      return -1;
    end

    if (!cursor_kind) begin
      if (cursor_index == 0) begin
        packets[packet].first_line = lines.size();
        if (packets[packet].barrier >= 0)
          for (int older = 0; older < packets[packet].barrier; older++)
            if (packets[older].form == DESCRIPTOR && !descriptor_settled(older))
              error($sformatf("packet %0d started before packet %0d, ahead of configuration packet %0d, finished",
                              packet, older, packets[packet].barrier));
      end
      line                 = '{default: 0};
      line.packet          = packet;
      line.index           = cursor_index;
      line.src             = address;
      line.dst             = {packets[packet].data[82:48], 6'(cursor_index)};
      line.read_cycle      = -1;
      line.write_cycle     = -1;
      line.last_beat_cycle = -1;
      line.source_in_cycle = -1;
      line.entry           = -1;
      lines.push_back(line);
      number = lines.size() - 1;
    end else begin
      number = lines.size() - 1;
    end

    cursor_kind = !cursor_kind;
    if (!cursor_kind) begin
      cursor_index++;
      if (cursor_index == 64) begin
        cursor_index = 0;
        cursor_descriptor++;
      end
    end
    return number;
  endfunction

  function void source_response(int number, bit err, bit hit, bit [15:0] location);
    int lane;
    lane = int'(lines[number].src[1:0]);
    lines[number].src_err   = err;
    lines[number].src_hit   = hit && !err;
    lines[number].src_loc   = location;
    lines[number].src_cycle = cycle;
    lines[number].value     = err ? 512'd0 : value_of(lines[number].src);

    if (err || hit)
      blind_allocation(lane);

    if (err) begin
      lines[number].source_in_cycle = cycle;
      fail_line(number);
    end else if (hit) begin
      reads[key(lane, location)].push_back(number);
      lines[number].read_owed = 1'b1;
      packets[lines[number].packet].owed++;
    end else begin
      fetches[lines[number].src].push_back(number);
      lines[number].fetch_owed = 1'b1;
      lines[number].beats_owed = 2;
      packets[lines[number].packet].owed += 3;
    end
  endfunction

  function void destination_response(int number, bit err, bit [15:0] location);
    int lane;
    lane = int'(lines[number].dst[1:0]);
    lines[number].dst_seen = 1'b1;
    lines[number].dst_err  = err;
    lines[number].dst_loc  = location;
    packets[lines[number].packet].responded++;

    if (!err) begin
      image[lines[number].dst] = lines[number].value;
      writes[key(lane, location)].push_back(number);
      lines[number].write_owed = 1'b1;
      packets[lines[number].packet].owed++;
      writers[lane].push_back(number);
    end else begin
      fail_line(number);
      if (!lines[number].src_err)
        silent[lane].push_back(number);
      if (lines[number].beats_owed == 0)
        release_entry(number);
    end
  endfunction

  // ==========================================================================
  // Ordering across descriptors
  // ==========================================================================

  function void drop_writer(int lane, int number);
    for (int position = 0; position < writers[lane].size(); position++)
      if (writers[lane][position] == number) begin
        writers[lane].delete(position);
        return;
      end
  endfunction

  // The edge that samples a line's source data: its read data, its last
  // fill beat, or at once for a source error. Neither a write grant nor a
  // retirement without a write can come before it.
  function bit source_in_before(int number);
    return lines[number].source_in_cycle >= 0 && lines[number].source_in_cycle < cycle;
  endfunction

  // An older line of the same lane that shares an address holds both the
  // read and the write of the new line until its own write is granted, or
  // until it has retired without a write. Commands reach the port in grant
  // order, so a quadrant access waits for the older write on the port. A
  // retirement is not seen at the ports, so an access behind a destination
  // error waits at least until the edge after the older source data.
  function void check_order(int number, string access);
    int lane;
    lane = int'(lines[number].src[1:0]);
    for (int position = 0; position < writers[lane].size(); position++) begin
      int older;
      older = writers[lane][position];
      if (older < number && related(older, number))
        error($sformatf("%s of %s before the write of older %s", access, describe(number), describe(older)));
    end
    check_silent(number, access);
  endfunction

  function void check_silent(int number, string access);
    int lane;
    int position;
    lane     = int'(lines[number].src[1:0]);
    position = 0;
    while (position < silent[lane].size()) begin
      int older;
      older = silent[lane][position];
      if (source_in_before(older)) begin
        silent[lane].delete(position);
        continue;
      end
      if (older < number && related(older, number))
        error($sformatf("%s of %s before older %s retired", access, describe(number), describe(older)));
      position++;
    end
  endfunction

  // A memory read is not ordered against the quadrant port, so it is held
  // only to the source data of an older line that has not yet been written
  function void check_fetch_order(int number);
    int lane;
    lane = int'(lines[number].src[1:0]);
    for (int position = 0; position < writers[lane].size(); position++) begin
      int older;
      older = writers[lane][position];
      if (older < number && related(older, number) && !source_in_before(older))
        error($sformatf("memory read of %s before older %s had its source data", describe(number),
                        describe(older)));
    end
    check_silent(number, "memory read");
  endfunction

  function bit related(int older, int newer);
    return lines[newer].src == lines[older].dst
        || lines[newer].dst == lines[older].src
        || lines[newer].dst == lines[older].dst;
  endfunction

  // ==========================================================================
  // Quadrant port
  // ==========================================================================

  function void quadrant_read(int quadrant, bit [15:0] location, bit [511:0] contents);
    int slot;
    int number;
    int place;

    slot = key(quadrant, location);
    if (!reads.exists(slot) || reads[slot].size() == 0) begin
      error($sformatf("quadrant %0d read of location %h, which no pending source hit returned", quadrant, location));
      return;
    end
    place = -1;
    for (int position = 0; position < reads[slot].size() && place < 0; position++)
      if (lines[reads[slot][position]].value == contents)
        place = position;
    if (place < 0) begin
      error($sformatf("quadrant %0d read of location %h for %s sees data that is not the sequential source value",
                      quadrant, location, describe(reads[slot][0])));
      place = 0;
    end
    number = reads[slot][place];
    reads[slot].delete(place);

    check_order(number, "read");
    lines[number].read_cycle      = cycle;
    lines[number].source_in_cycle = cycle + READ_LATENCY;
    lines[number].read_owed       = 1'b0;
    settle(number);

    if (cycle - lines[number].src_cycle < hit_to_read_min)
      hit_to_read_min = int'(cycle - lines[number].src_cycle);
    if (cycle - lines[number].src_cycle > hit_to_read_max)
      hit_to_read_max = int'(cycle - lines[number].src_cycle);
  endfunction

  function void quadrant_write(int quadrant, bit [15:0] location, bit [511:0] data);
    int slot;
    int number;
    int latency;

    slot = key(quadrant, location);
    if (!writes.exists(slot) || writes[slot].size() == 0) begin
      error($sformatf("quadrant %0d write of location %h, which no pending destination response returned",
                      quadrant, location));
      return;
    end
    number = writes[slot].pop_front();

    if (data != lines[number].value)
      for (int word = 0; word < 16; word++)
        if (data[word*32 +: 32] != lines[number].value[word*32 +: 32]) begin
          error($sformatf("write of %s: word %0d is %h, expected %h", describe(number), word,
                          data[word*32 +: 32], lines[number].value[word*32 +: 32]));
          break;
        end

    check_order(number, "write");
    if (lines[number].src_hit) begin
      if (lines[number].read_owed)
        error($sformatf("write of %s before its quadrant read", describe(number)));
      latency = int'(cycle - (lines[number].read_cycle + 3));
      if (latency < 4)
        error($sformatf("write of %s %0d cycles after its read data, fewer than 4", describe(number), latency));
      if (latency < data_to_write_min)
        data_to_write_min = latency;
      if (latency > data_to_write_max)
        data_to_write_max = latency;
      latency_samples++;
    end else if (!lines[number].src_err && lines[number].beats_owed != 0) begin
      error($sformatf("write of %s before both of its fill beats were sent", describe(number)));
    end

    lines[number].write_cycle = cycle;
    lines[number].write_owed  = 1'b0;
    settle(number);
    drop_writer(quadrant, number);
    release_entry(number);
    lines_written++;
  endfunction

  // ==========================================================================
  // Memory reads and fills
  // ==========================================================================

  // Returns the line number of the memory read, or -1 when none was expected
  function int memory_read(bit [63:0] packet, bit [511:0] contents);
    bit [40:0] address;
    int        number;
    int        place;

    address = packet[40:0];
    if (!fetches.exists(address) || fetches[address].size() == 0) begin
      error($sformatf("memory read of line %h, which no pending source miss returned", address));
      return -1;
    end
    place = -1;
    for (int position = 0; position < fetches[address].size() && place < 0; position++)
      if (lines[fetches[address][position]].value == contents)
        place = position;
    if (place < 0) begin
      error($sformatf("memory read for %s sees data that is not the sequential source value",
                      describe(fetches[address][0])));
      place = 0;
    end
    number = fetches[address][place];
    fetches[address].delete(place);

    if (packet[50:49] != address[1:0])
      error($sformatf("memory read for %s has lane %0d in its tag", describe(number), packet[50:49]));
    if (packet[41] != 1'b0)
      error($sformatf("memory read for %s has beat 1 in its tag", describe(number)));
    if (packet[56:51] != packets[lines[number].packet].slice)
      error($sformatf("memory read for %s has slice %0d, expected %0d", describe(number), packet[56:51],
                      packets[lines[number].packet].slice));
    if (packet[63:57] != 7'd0)
      error($sformatf("memory read for %s has reserved bits %h", describe(number), packet[63:57]));

    check_fetch_order(number);
    check_generation(number, packet[50:41]);
    lines[number].fetch_owed = 1'b0;
    settle(number);
    return number;
  endfunction

  // ==========================================================================
  // Tracker entry generations
  // ==========================================================================

  // Every generation is 0 after a reset and is inverted at each allocation.
  // Only misses show their entry, in the memory read, so a line that hits or
  // has a source error may have taken any entry that is not known to be in
  // use, and each of those loses its known generation.
  function void blind_allocation(int lane);
    blind_cycle[lane] = cycle;
    for (int entry = 0; entry < 64; entry++)
      if (generation_line[lane][entry] < 0)
        generation_known[lane][entry] = 1'b0;
  endfunction

  // A line is allocated 4 cycles after its source response, so an entry
  // whose write command is on the port up to 8 cycles after a blind
  // allocation's response may have been taken by it.
  function void release_entry(int number);
    int lane;
    int entry;
    if (lines[number].entry < 0)
      return;
    lane  = lines[number].entry / 64;
    entry = lines[number].entry % 64;
    if (generation_line[lane][entry] != number)
      return;
    generation_line[lane][entry] = -1;
    if (blind_cycle[lane] + 8 >= cycle)
      generation_known[lane][entry] = 1'b0;
  endfunction

  function void check_generation(int number, bit [9:0] tag);
    int lane;
    int entry;
    lane  = int'(tag[9:8]);
    entry = int'(tag[7:2]);
    if (generation_known[lane][entry]) begin
      generations_compared++;
      if (tag[1] != !generation[lane][entry])
        error($sformatf("memory read for %s names lane %0d entry %0d with generation %0d, expected %0d",
                        describe(number), lane, entry, tag[1], !generation[lane][entry]));
    end else begin
      generations_unknown++;
    end
    generation[lane][entry]       = tag[1];
    generation_known[lane][entry] = 1'b1;
    generation_line[lane][entry]  = number;
    lines[number].entry           = lane * 64 + entry;
  endfunction

  // Generation of the current allocation of an entry, or -1 when unknown
  function int current_generation(int lane, int entry);
    if (!generation_known[lane][entry])
      return -1;
    return int'(generation[lane][entry]);
  endfunction

  function void beat_sent(int number);
    if (number < 0 || lines[number].beats_owed == 0)
      return;
    lines[number].beats_owed--;
    lines[number].last_beat_cycle = cycle;
    if (lines[number].beats_owed == 0)
      lines[number].source_in_cycle = cycle;
    if (lines[number].beats_owed == 0 && lines[number].dst_seen && lines[number].dst_err)
      release_entry(number);
    settle(number);
  endfunction

  // ==========================================================================
  // Completions
  // ==========================================================================

  function void completion(bit [31:0] data);
    int        number;
    bit [1:0]  status;

    if (completion_order.size() == 0) begin
      error($sformatf("completion %h with no request packet in flight", data));
      return;
    end
    number = completion_order.pop_front();

    case (packets[number].form)
      DESCRIPTOR: status = packets[number].failed ? 2'b01 : 2'b00;
      CONFIG:     status = 2'b00;
      default:    status = 2'b10;
    endcase
    if (data[31:30] != packets[number].data[127:126] || data[29:22] != packets[number].data[125:118]
        || data[21:20] != status || data[19:0] != 20'd0)
      error($sformatf("completion %h of packet %0d, expected kind %0d req_id %h status %0d and zero reserved bits",
                      data, number, packets[number].data[127:126], packets[number].data[125:118], status));
    if (packets[number].form == DESCRIPTOR && !descriptor_settled(number))
      error($sformatf("completion of packet %0d with %0d lines responded and %0d port events still due",
                      number, packets[number].responded, packets[number].owed));
  endfunction

  // ==========================================================================
  // State at the end of a test
  // ==========================================================================

  function bit idle();
    return completion_order.size() == 0;
  endfunction

  function int lines_in_flight();
    int count;
    count = 0;
    foreach (lines[number])
      if (lines[number].read_owed || lines[number].write_owed || lines[number].fetch_owed
          || lines[number].beats_owed != 0)
        count++;
    return count;
  endfunction

  function void final_check();
    int shown;
    shown = 0;
    if (completion_order.size() != 0)
      error($sformatf("%0d completions never returned", completion_order.size()));
    if (cursor_descriptor != descriptor_order.size())
      error($sformatf("lookups of %0d descriptors never issued", descriptor_order.size() - cursor_descriptor));
    foreach (lines[number])
      if ((lines[number].read_owed || lines[number].write_owed || lines[number].fetch_owed
           || lines[number].beats_owed != 0) && shown < 8) begin
        error($sformatf("%s still owes read %0d write %0d fetch %0d beats %0d", describe(number),
                        lines[number].read_owed, lines[number].write_owed, lines[number].fetch_owed,
                        lines[number].beats_owed));
        shown++;
      end
  endfunction

endclass
