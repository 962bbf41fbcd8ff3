// LSU reference model
package lsu_ref_model;
  import lsu_pkg::*;

  // Keep equal to the default of lsu's SQ_DEPTH, since the bench never overrides it.
  localparam int SQ_DEPTH = 12;
  localparam int SQ_PTR_W = $clog2(SQ_DEPTH) + 1;

  localparam logic [35:0] PPN_SCRAMBLE = 36'hA_5C00_0000;

  // run state
  longint cycle = 0;
  int errors = 0;
  bit verbose = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // per-event lines with +trace
  function automatic void trace(string text);
    if (verbose)
      $display("[%0d]   %s", cycle, text);
  endfunction

  // address unit

  function automatic logic [63:0] effective_address(logic [63:0] base, logic [11:0] offset);
    return base + {{52{offset[11]}}, offset};
  endfunction

  function automatic int access_bytes(logic [2:0] size);
    return size <= SIZE_16 ? (1 << size) : 16;
  endfunction

  function automatic logic [3:0] capability_fault(logic [63:0] va, logic [2:0] size, bit is_store,
                                                  logic [63:0] cap_base, logic [64:0] cap_top,
                                                  logic [3:0] cap_perms, bit cap_tag, bit cap_sealed);
    logic [64:0] last;
    int bytes;
    bytes = access_bytes(size);
    last = {1'b0, va} + 65'(bytes);
    if (!cap_tag)
      return FAULT_TAG;
    if (cap_sealed)
      return FAULT_SEALED;
    if (!cap_perms[is_store ? PERM_STORE : PERM_LOAD])
      return FAULT_PERM;
    if (va < cap_base || last > cap_top)
      return FAULT_BOUNDS;
    if (size > SIZE_16 || int'(va[3:0]) + bytes > 16)
      return FAULT_MISALIGNED;
    return FAULT_NONE;
  endfunction

  function automatic logic [15:0] byte_mask(logic [3:0] offset, logic [2:0] size);
    logic [31:0] wide;
    wide = ((32'd1 << access_bytes(size)) - 32'd1) << offset;
    return wide[15:0];
  endfunction

  // page table

  typedef struct {
    logic [35:0] ppn;
    int walk_cycles;
    bit load_fault;
    bit store_fault;
  } page_t;

  page_t pages [logic [51:0]];

  function automatic logic [35:0] default_ppn(logic [51:0] vpn);
    return vpn[35:0] ^ PPN_SCRAMBLE;
  endfunction

  function automatic void map_page(logic [51:0] vpn, logic [35:0] ppn, int walk_cycles = 0,
                                   bit load_fault = 0, bit store_fault = 0);
    page_t page;
    page.ppn = ppn;
    page.walk_cycles = walk_cycles;
    page.load_fault = load_fault;
    page.store_fault = store_fault;
    pages[vpn] = page;
  endfunction

  function automatic void map_pages(logic [51:0] first, int count);
    for (int i = 0; i < count; i++)
      map_page(first + 52'(i), default_ppn(first + 52'(i)));
  endfunction

  function automatic bit page_mapped(logic [51:0] vpn);
    return pages.exists(vpn);
  endfunction

  function automatic logic [47:0] translate(logic [63:0] va);
    if (!pages.exists(va[63:12])) begin
      fail($sformatf("test uses unmapped page %h", va[63:12]));
      return '0;
    end
    return {pages[va[63:12]].ppn, va[11:0]};
  endfunction

  function automatic bit translation_fault(logic [63:0] va, bit is_store);
    if (!pages.exists(va[63:12]))
      return 0;
    return is_store ? pages[va[63:12]].store_fault : pages[va[63:12]].load_fault;
  endfunction

  // expected fault code of an access, in the specification's priority order
  function automatic logic [3:0] expected_fault(logic [63:0] va, logic [2:0] size, bit is_store,
                                                logic [63:0] cap_base, logic [64:0] cap_top,
                                                logic [3:0] cap_perms, bit cap_tag, bit cap_sealed);
    logic [3:0] fault;
    fault = capability_fault(va, size, is_store, cap_base, cap_top, cap_perms, cap_tag, cap_sealed);
    if (fault == FAULT_NONE && translation_fault(va, is_store))
      fault = FAULT_TRANSLATION;
    return fault;
  endfunction

  // memory contents before any write

  function automatic logic [7:0] initial_byte(logic [47:0] pa);
    logic [31:0] hash;
    hash = pa[31:0] ^ {pa[47:32], pa[47:32]};
    hash = hash * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    return hash[31:24] ^ hash[7:0];
  endfunction

  function automatic bit initial_tag(logic [47:4] granule);
    logic [31:0] hash;
    hash = granule[35:4] * 32'h2C1B_3C6D;
    return hash[29] & hash[17];
  endfunction

  // L2 memory, the coherent copy behind the L1

  logic [7:0] l2_bytes [logic [47:0]];
  bit l2_tags [logic [47:4]];

  function automatic logic [127:0] l2_read_granule(logic [47:4] granule);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      logic [47:0] pa;
      pa = {granule, 4'(i)};
      data[8*i +: 8] = l2_bytes.exists(pa) ? l2_bytes[pa] : initial_byte(pa);
    end
    return data;
  endfunction

  function automatic bit l2_read_tag(logic [47:4] granule);
    return l2_tags.exists(granule) ? l2_tags[granule] : initial_tag(granule);
  endfunction

  function automatic void l2_write_granule(logic [47:4] granule, logic [127:0] data, bit tag);
    for (int i = 0; i < 16; i++)
      l2_bytes[{granule, 4'(i)}] = data[8*i +: 8];
    l2_tags[granule] = tag;
  endfunction

  // Architectural memory. Bytes that other cores write and bytes that this core stores
  // are kept in separate granules, so each byte has a single writer and a simple history.

  typedef struct {
    longint when;
    logic [7:0] value;
  } byte_history_t;

  typedef struct {
    longint when;
    bit value;
  } tag_history_t;

  typedef struct {
    logic [47:4] granule;
    logic [15:0] mask;
    logic [127:0] lanes;
    bit tag;
  } store_effect_t;

  logic [7:0] base_bytes [logic [47:0]];
  bit base_tags [logic [47:4]];
  byte_history_t external_bytes [logic [47:0]][$];
  tag_history_t external_tags [logic [47:4]][$];
  bit external_granules [logic [47:4]];
  bit own_granules [logic [47:4]];
  store_effect_t retired_stores[$];
  int granule_stores [logic [47:4]][$];
  int drained_floor = 0;
  longint load_floor = 0;

  function automatic logic [7:0] base_byte(logic [47:0] pa);
    return base_bytes.exists(pa) ? base_bytes[pa] : initial_byte(pa);
  endfunction

  function automatic bit base_tag(logic [47:4] granule);
    return base_tags.exists(granule) ? base_tags[granule] : initial_tag(granule);
  endfunction

  function automatic logic [7:0] external_byte_at(logic [47:0] pa, longint when);
    logic [7:0] value;
    byte_history_t history[$];
    value = base_byte(pa);
    if (external_bytes.exists(pa)) begin
      history = external_bytes[pa];
      foreach (history[i])
        if (history[i].when <= when)
          value = history[i].value;
    end
    return value;
  endfunction

  function automatic bit external_tag_at(logic [47:4] granule, longint when);
    bit value;
    tag_history_t history[$];
    value = base_tag(granule);
    if (external_tags.exists(granule)) begin
      history = external_tags[granule];
      foreach (history[i])
        if (history[i].when <= when)
          value = history[i].value;
    end
    return value;
  endfunction

  // another core's write, performed in the L2 at the current cycle
  function automatic void external_write(logic [47:0] pa, int bytes, logic [127:0] value, bit tag);
    byte_history_t entry;
    tag_history_t tag_entry;
    logic [127:0] granule_data;
    if (own_granules.exists(pa[47:4]))
      fail($sformatf("test error: external write to granule %h that this core stores to", pa[47:4]));
    external_granules[pa[47:4]] = 1;
    granule_data = l2_read_granule(pa[47:4]);
    for (int i = 0; i < bytes; i++) begin
      entry.when = cycle;
      entry.value = value[8*i +: 8];
      external_bytes[pa + 48'(i)].push_back(entry);
      granule_data[8*(int'(pa[3:0]) + i) +: 8] = value[8*i +: 8];
    end
    tag_entry.when = cycle;
    tag_entry.value = tag;
    external_tags[pa[47:4]].push_back(tag_entry);
    l2_write_granule(pa[47:4], granule_data, tag);
  endfunction

  function automatic void retire_store(logic [47:0] pa, logic [2:0] size, logic [127:0] data, bit tag);
    store_effect_t effect;
    if (external_granules.exists(pa[47:4]))
      fail($sformatf("test error: store to granule %h that another core writes", pa[47:4]));
    own_granules[pa[47:4]] = 1;
    effect.granule = pa[47:4];
    effect.mask = byte_mask(pa[3:0], size);
    effect.lanes = data << (8 * int'(pa[3:0]));
    effect.tag = size == SIZE_16 ? tag : 1'b0;
    retired_stores.push_back(effect);
    granule_stores[pa[47:4]].push_back(retired_stores.size() - 1);
  endfunction

  // every retired store has drained (the store queue reported empty)
  function automatic void all_drained();
    drained_floor = retired_stores.size();
  endfunction

  // youngest store among the first count retired ones that writes the byte, or -1
  function automatic int youngest_store(logic [47:0] pa, int count);
    int found;
    int indices[$];
    found = -1;
    if (granule_stores.exists(pa[47:4])) begin
      indices = granule_stores[pa[47:4]];
      foreach (indices[i])
        if (indices[i] < count && retired_stores[indices[i]].mask[pa[3:0]])
          found = indices[i];
    end
    return found;
  endfunction

  function automatic int youngest_granule_store(logic [47:4] granule, int count);
    int found;
    int indices[$];
    found = -1;
    if (granule_stores.exists(granule)) begin
      indices = granule_stores[granule];
      foreach (indices[i])
        if (indices[i] < count)
          found = indices[i];
    end
    return found;
  endfunction

  // architectural value of a byte after the first count retired stores, at time when
  function automatic logic [7:0] value_at(logic [47:0] pa, int count, longint when);
    int index;
    index = youngest_store(pa, count);
    if (index >= 0)
      return retired_stores[index].lanes[8*int'(pa[3:0]) +: 8];
    return external_byte_at(pa, when);
  endfunction

  function automatic bit tag_at(logic [47:4] granule, int count, longint when);
    int index;
    index = youngest_granule_store(granule, count);
    if (index >= 0)
      return retired_stores[index].tag;
    return external_tag_at(granule, when);
  endfunction

  function automatic logic [127:0] extend(logic [127:0] raw, logic [2:0] size, bit sign);
    int bits;
    logic [127:0] mask;
    bits = 8 * access_bytes(size);
    if (bits >= 128)
      return raw;
    mask = (128'd1 << bits) - 128'd1;
    raw = raw & mask;
    if (sign && raw[bits-1])
      raw = raw | ~mask;
    return raw;
  endfunction

  // Check a load at retirement. Every store older than it has retired, so its own bytes
  // come from the retired stores. Bytes of other cores may take any value that memory held
  // between the load's issue and its result, no earlier than the previous load's choice.
  function automatic string check_load(logic [47:0] pa, logic [2:0] size, bit sign, bit want_tag,
                                       logic [3:0] fault_expected, logic [127:0] data, bit tag,
                                       logic [3:0] fault, longint issued, longint returned);
    longint start;
    longint candidates[$];
    bit shared;
    int bytes;
    if (fault != fault_expected)
      return $sformatf("fault %0d, expected %0d", fault, fault_expected);
    if (fault != FAULT_NONE) begin
      if (data != '0 || tag)
        return $sformatf("faulting load returned data %h tag %0d", data, tag);
      return "";
    end
    bytes = access_bytes(size);
    shared = 0;
    start = issued > load_floor ? issued : load_floor;
    candidates.push_back(start);
    for (int i = 0; i < bytes; i++) begin
      logic [47:0] byte_pa;
      byte_pa = pa + 48'(i);
      if (youngest_store(byte_pa, retired_stores.size()) < 0 && external_bytes.exists(byte_pa)) begin
        byte_history_t history[$];
        shared = 1;
        history = external_bytes[byte_pa];
        foreach (history[j])
          if (history[j].when > start && history[j].when <= returned)
            candidates.push_back(history[j].when);
      end
    end
    if (want_tag && youngest_granule_store(pa[47:4], retired_stores.size()) < 0 && external_tags.exists(pa[47:4])) begin
      tag_history_t history[$];
      shared = 1;
      history = external_tags[pa[47:4]];
      foreach (history[j])
        if (history[j].when > start && history[j].when <= returned)
          candidates.push_back(history[j].when);
    end
    candidates.sort();
    foreach (candidates[c]) begin
      logic [127:0] raw;
      bit tag_expected;
      raw = '0;
      for (int i = 0; i < bytes; i++)
        raw[8*i +: 8] = value_at(pa + 48'(i), retired_stores.size(), candidates[c]);
      tag_expected = want_tag ? tag_at(pa[47:4], retired_stores.size(), candidates[c]) : 1'b0;
      if (extend(raw, size, sign) == data && tag_expected == tag) begin
        if (shared)
          load_floor = candidates[c];
        return "";
      end
      if (c == 0 && !shared)
        return $sformatf("data %h tag %0d, expected %h tag %0d", data, tag, extend(raw, size, sign), tag_expected);
    end
    return $sformatf("data %h tag %0d matches no value that memory held in cycles %0d to %0d", data, tag, start, returned);
  endfunction

  // Check a line that leaves the L1. It must hold a prefix of the retired stores in order,
  // no shorter than the prefix already seen or known drained.
  function automatic string check_line(logic [41:0] line, logic [511:0] data, logic [3:0] tags);
    int candidates[$];
    candidates.push_back(drained_floor);
    for (int g = 0; g < 4; g++) begin
      logic [47:4] granule;
      granule = {line, 2'(g)};
      if (granule_stores.exists(granule)) begin
        int indices[$];
        indices = granule_stores[granule];
        foreach (indices[i])
          if (indices[i] + 1 > drained_floor)
            candidates.push_back(indices[i] + 1);
      end
    end
    candidates.sort();
    foreach (candidates[c]) begin
      bit same;
      same = 1;
      for (int g = 0; g < 4 && same; g++) begin
        logic [47:4] granule;
        granule = {line, 2'(g)};
        for (int i = 0; i < 16; i++)
          if (value_at({granule, 4'(i)}, candidates[c], cycle) != data[128*g + 8*i +: 8])
            same = 0;
        if (tag_at(granule, candidates[c], cycle) != tags[g])
          same = 0;
      end
      if (same) begin
        drained_floor = candidates[c];
        return "";
      end
    end
    begin
      logic [511:0] expected;
      logic [3:0] expected_tags;
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 16; i++)
          expected[128*g + 8*i +: 8] = value_at({line, 2'(g), 4'(i)}, retired_stores.size(), cycle);
        expected_tags[g] = tag_at({line, 2'(g)}, retired_stores.size(), cycle);
      end
      return $sformatf("line %h holds %h tags %b, which is no prefix of the %0d retired stores from %0d on (all retired: %h tags %b)",
                       line, data, tags, retired_stores.size(), drained_floor, expected, expected_tags);
    end
  endfunction

  // Once every store has drained and every line has left the L1, the L2 holds every store.
  function automatic void check_memory();
    foreach (granule_stores[granule]) begin
      logic [127:0] expected;
      for (int i = 0; i < 16; i++)
        expected[8*i +: 8] = value_at({granule, 4'(i)}, retired_stores.size(), cycle);
      if (l2_read_granule(granule) != expected || l2_read_tag(granule) != tag_at(granule, retired_stores.size(), cycle))
        fail($sformatf("granule %h holds %h tag %0d in the L2 at the end, expected %h tag %0d", granule,
                       l2_read_granule(granule), l2_read_tag(granule), expected, tag_at(granule, retired_stores.size(), cycle)));
    end
  endfunction

  // After a core reset the L1's contents are gone and the L2 holds the architectural memory.
  function automatic void rebase();
    base_bytes = l2_bytes;
    base_tags = l2_tags;
    external_bytes.delete();
    external_tags.delete();
    external_granules.delete();
    own_granules.delete();
    retired_stores.delete();
    granule_stores.delete();
    drained_floor = 0;
    load_floor = cycle;
  endfunction

  // program of this core, in order

  typedef struct {
    bit is_store;
    logic [63:0] base;
    logic [11:0] offset;
    logic [2:0] size;
    bit sign;
    logic [63:0] cap_base;
    logic [64:0] cap_top;
    logic [3:0] cap_perms;
    bit cap_tag;
    bit cap_sealed;
    logic [127:0] data;
    bit data_tag;
    int port;
    longint issue_at;
    longint data_at;
    int data_delay;
    longint retire_at;
    bit wrong_path;
    int flush_delay;
    bit exact_latency;
  } operation_t;

  localparam logic [64:0] TOP_OF_MEMORY = 65'h1_0000_0000_0000_0000;

  function automatic logic [11:0] scatter_offset(logic [63:0] va);
    logic [31:0] hash;
    hash = (va[31:0] ^ va[63:32]) * 32'h7FEB_352D;
    return hash[27:16];
  endfunction

  function automatic operation_t new_access(bit is_store, logic [63:0] va, logic [2:0] size);
    operation_t op;
    op.is_store = is_store;
    op.offset = scatter_offset(va);
    op.base = va - {{52{op.offset[11]}}, op.offset};
    op.size = size;
    op.sign = 0;
    op.cap_base = '0;
    op.cap_top = TOP_OF_MEMORY;
    op.cap_perms = 4'hF;
    op.cap_tag = 1;
    op.cap_sealed = 0;
    op.data = '0;
    op.data_tag = 0;
    op.port = -1;
    op.issue_at = 0;
    op.data_at = 0;
    op.data_delay = 0;
    op.retire_at = 0;
    op.wrong_path = 0;
    op.flush_delay = 8;
    op.exact_latency = 0;
    return op;
  endfunction

  function automatic operation_t new_load(logic [63:0] va, logic [2:0] size, bit sign = 0);
    operation_t op;
    op = new_access(0, va, size);
    op.sign = sign;
    return op;
  endfunction

  function automatic operation_t new_store(logic [63:0] va, logic [2:0] size, logic [127:0] data, bit tag = 0);
    operation_t op;
    op = new_access(1, va, size);
    op.data = data;
    op.data_tag = tag;
    return op;
  endfunction

  function automatic logic [63:0] op_va(operation_t op);
    return effective_address(op.base, op.offset);
  endfunction

  function automatic logic [3:0] op_fault(operation_t op);
    return expected_fault(op_va(op), op.size, op.is_store, op.cap_base, op.cap_top, op.cap_perms,
                          op.cap_tag, op.cap_sealed);
  endfunction

  function automatic bit op_cap_fault(operation_t op);
    return capability_fault(op_va(op), op.size, op.is_store, op.cap_base, op.cap_top, op.cap_perms,
                            op.cap_tag, op.cap_sealed) != FAULT_NONE;
  endfunction

  // the specification leaves bounds undefined for reserved sizes, so 4 and 5 both pass
  function automatic bit fault_matches(operation_t op, logic [3:0] fault);
    logic [3:0] expected;
    expected = op_fault(op);
    if (op.size > SIZE_16 && (expected == FAULT_BOUNDS || expected == FAULT_MISALIGNED))
      return fault == FAULT_BOUNDS || fault == FAULT_MISALIGNED;
    return fault == expected;
  endfunction

  // ring registers, the enables as the core uses them, and the event counts

  localparam int SNAPSHOT_NONE = 0;
  localparam int SNAPSHOT_PENDING = 1;
  localparam int SNAPSHOT_DONE = 2;

  logic [2:0] control_register = 3'b111;
  int snapshot_state = SNAPSHOT_NONE;
  logic [2:0] control = 3'b111;
  longint order_clears = 0;
  longint sq_full_cycles = 0;

  // a ring reset returns CTRL to its reset value and abandons a pending snapshot
  function automatic void ring_reset();
    control_register = 3'b111;
    control = 3'b111;
    snapshot_state = SNAPSHOT_NONE;
  endfunction

  function automatic void ring_write(logic [3:0] offset, logic [31:0] data);
    if (offset == RING_CTRL) begin
      control_register = data[2:0];
      control = data[2:0];
    end
    if (offset == RING_SNAPSHOT && snapshot_state != SNAPSHOT_PENDING)
      snapshot_state = SNAPSHOT_PENDING;
  endfunction

  // check a ring read, and mark the snapshot complete once SNAPSHOT reads 1
  function automatic string ring_read(logic [3:0] offset, logic [31:0] data);
    case (offset)
      RING_CTRL:
        if (data != {29'd0, control_register})
          return $sformatf("CTRL reads %h, expected %h", data, {29'd0, control_register});
      RING_SNAPSHOT: begin
        if (data[31:1] != '0)
          return $sformatf("SNAPSHOT reads %h, unused bits set", data);
        if (snapshot_state == SNAPSHOT_NONE && data[0])
          return "SNAPSHOT reads complete before any snapshot was requested";
        if (snapshot_state == SNAPSHOT_DONE && !data[0])
          return "SNAPSHOT reads 0 after the snapshot completed";
        if (snapshot_state == SNAPSHOT_PENDING && data[0])
          snapshot_state = SNAPSHOT_DONE;
      end
      default: ;
    endcase
    return "";
  endfunction

endpackage
