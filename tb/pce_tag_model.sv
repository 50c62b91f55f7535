// ============================================================================
// pce_tag_model.sv
// Tag pipeline partner and slice line map
// ============================================================================

class pce_tag_model;

  int             errors;
  longint         cycle;
  pce_random      random;
  pce_ref_model   reference;
  pce_quad_model  quad;
  pce_mesh_model  mesh;

  // ==========================================================================
  // Slice contents and holds
  // ==========================================================================

  bit [15:0]      location_of [bit [40:0]];
  bit [40:0]      line_at     [int];
  int             holds       [int];
  bit [40:0]      resident    [$];
  int             freed       [$];
  int             evict_chance;
  int             reuse_chance;
  longint         evictions;
  longint         reset_commands;

  // ==========================================================================
  // Lookups in flight
  // ==========================================================================

  typedef struct {
    bit [5:0]     id;
    bit [40:0]    address;
    bit           kind;
    int           number;
    longint       ready;
  } lookup_t;

  lookup_t        pending [$];
  bit [5:0]       last_id;
  bit             id_seen;
  longint         next_response;
  longint         lookups;
  longint         responses;

  // Response timing and errors
  int             latency_min;
  int             latency_max;
  int             pair_gap;
  int             dst_delay;
  longint         source_sent;
  bit             stall;
  longint         stall_after;
  longint         response_times [$];
  int             src_error_chance;
  int             dst_error_chance;
  bit             src_error_at [bit [40:0]];
  bit             dst_error_at [bit [40:0]];

  function new(pce_random source, pce_ref_model model, pce_quad_model arrays, pce_mesh_model stop);
    random           = source;
    reference        = model;
    quad             = arrays;
    mesh             = stop;
    errors           = 0;
    cycle            = 0;
    location_of.delete();
    line_at.delete();
    holds.delete();
    resident.delete();
    freed.delete();
    evict_chance     = 0;
    reuse_chance     = 50;
    evictions        = 0;
    latency_min      = 1;
    latency_max      = 4;
    pair_gap         = 0;
    dst_delay        = 0;
    stall            = 1'b0;
    src_error_chance = 0;
    dst_error_chance = 0;
    src_error_at.delete();
    dst_error_at.delete();
    lookups          = 0;
    responses        = 0;
    reset_commands   = 0;
    enter_reset();
    clear_holds();
  endfunction

  function void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Responses to lookups issued before a reset are discarded at edge 0
  function void enter_reset();
    pending.delete();
    response_times.delete();
    id_seen       = 1'b0;
    next_response = 0;
    source_sent   = 0;
    stall         = 1'b0;
    stall_after   = -1;
  endfunction

  // Holds outlive the reset edge, because the lanes still send commands in
  // cycles 1 to 3. They are cleared at edge 3.
  function void clear_holds();
    holds.delete();
  endfunction

  // ==========================================================================
  // Slice line map
  // ==========================================================================

  function bit present(bit [40:0] address);
    return location_of.exists(address);
  endfunction

  function int slot_of(bit [40:0] address);
    return pce_ref_model::key(int'(address[1:0]), location_of[address]);
  endfunction

  function bit [511:0] world_value(bit [40:0] address);
    if (present(address))
      return quad.peek(slot_of(address));
    return mesh.memory_value(address);
  endfunction

  // A freed location is often handed straight to the next line
  function bit [15:0] allocate(bit [40:0] address, bit [511:0] contents);
    int          lane;
    bit [15:0]   location;
    int          slot;
    bit          found;

    lane  = int'(address[1:0]);
    found = 1'b0;
    if (freed.size() != 0 && random.percent(reuse_chance))
      for (int position = freed.size() - 1; position >= 0 && !found; position--)
        if (freed[position] / 65536 == lane && !line_at.exists(freed[position])) begin
          location = 16'(freed[position] % 65536);
          freed.delete(position);
          found = 1'b1;
        end
    while (!found) begin
      location = 16'(random.next32());
      found    = !line_at.exists(pce_ref_model::key(lane, location));
    end

    slot                 = pce_ref_model::key(lane, location);
    line_at[slot]        = address;
    location_of[address] = location;
    resident.push_back(address);
    quad.poke(slot, contents);
    return location;
  endfunction

  function void preload(bit [40:0] address);
    if (!present(address))
      void'(allocate(address, mesh.memory_value(address)));
  endfunction

  function void evict_one();
    int          position;
    bit [40:0]   address;
    int          slot;

    if (resident.size() == 0 || !random.percent(evict_chance))
      return;
    position = random.range(0, resident.size() - 1);
    address  = resident[position];
    slot     = slot_of(address);
    if (holds.exists(slot) && holds[slot] != 0)
      return;
    mesh.memory[address] = quad.peek(slot);
    location_of.delete(address);
    line_at.delete(slot);
    resident.delete(position);
    freed.push_back(slot);
    if (freed.size() > 64)
      void'(freed.pop_front());
    evictions++;
  endfunction

  // Every engine command removes one hold, and needs one
  function void access(int quadrant, bit [15:0] location, string kind);
    int slot;
    slot = pce_ref_model::key(quadrant, location);
    if (!holds.exists(slot) || holds[slot] <= 0) begin
      error($sformatf("quadrant %0d %s command to location %h, which holds no lookup result", quadrant, kind,
                      location));
      return;
    end
    holds[slot]--;
  endfunction

  function int held_locations();
    int count;
    count = 0;
    foreach (holds[slot])
      if (holds[slot] != 0)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Lookups
  // ==========================================================================

  function void observe(bit valid, bit [47:0] data);
    lookup_t lookup;
    if (!valid)
      return;
    lookups++;
    if (id_seen && data[46:41] != last_id + 6'd1)
      error($sformatf("lookup id %0d follows id %0d", data[46:41], last_id));
    last_id = data[46:41];
    id_seen = 1'b1;
    if (pending.size() >= 64)
      error("more than 64 lookups outstanding");

    lookup.id      = data[46:41];
    lookup.address = data[40:0];
    lookup.kind    = data[47];
    lookup.number  = reference.lookup(data[40:0], data[47]);
    lookup.ready   = cycle + random.range(latency_min, latency_max);
    pending.push_back(lookup);
  endfunction

  // ==========================================================================
  // Response of the next cycle
  // ==========================================================================

  function void drive(longint target, output bit valid, output bit [23:0] data);
    lookup_t    lookup;
    bit         hit;
    bit         err;
    bit [15:0]  location;

    valid = 1'b0;
    data  = random.next32();
    if (responses == stall_after) begin
      stall       = 1'b1;
      stall_after = -1;
    end
    if (pending.size() == 0 || stall || pending[0].ready > target || target < next_response)
      return;
    if (response_times.size() != 0 && response_times[0] > target)
      return;
    if (pending[0].kind && target < source_sent + dst_delay)
      return;
    if (response_times.size() != 0)
      void'(response_times.pop_front());

    lookup   = pending.pop_front();
    hit      = random.next32() & 1;
    location = random.next32();
    err      = 1'b1;

    if (lookup.number < 0) begin
      // an unexpected lookup gets an error, so the engine does not touch the slice
    end else if (!lookup.kind) begin
      err = src_error_at.exists(lookup.address) || random.percent(src_error_chance);
      if (!err) begin
        hit = present(lookup.address);
        if (hit) begin
          location = location_of[lookup.address];
          holds[slot_of(lookup.address)]++;
        end
      end
      reference.source_response(lookup.number, err, hit, location);
      source_sent = target;
    end else begin
      err = dst_error_at.exists(lookup.address) || random.percent(dst_error_chance);
      if (!err) begin
        if (!present(lookup.address))
          void'(allocate(lookup.address, random.line()));
        location = location_of[lookup.address];
        holds[slot_of(lookup.address)]++;
      end
      reference.destination_response(lookup.number, err, location);
      next_response = target + pair_gap;
    end

    valid = 1'b1;
    data  = {hit, err, lookup.id, location};
    responses++;
    if (next_response <= target)
      next_response = target + 1;
  endfunction

endclass
