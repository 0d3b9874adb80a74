package vrp_ref_pkg;

  localparam int ELEMENTS = 16;
  localparam int MISS_ENTRIES = 256;
  localparam int TAGS = 64;
  localparam int SWEEP_CYCLES = 64;
  localparam int INSERT_LIMIT = 31;

  typedef logic [57:0] line_t;

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PARAMS        = 12'h004;
  localparam logic [11:0] REG_CREDITS       = 12'h008;
  localparam logic [11:0] REG_CONTROL       = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_UOPS          = 12'h100;
  localparam logic [11:0] REG_ELEMENTS      = 12'h104;
  localparam logic [11:0] REG_REQUESTS      = 12'h108;
  localparam logic [11:0] REG_COALESCED     = 12'h10C;
  localparam logic [11:0] REG_HELD          = 12'h110;
  localparam logic [11:0] REG_FILL_DROPS    = 12'h114;
  localparam logic [11:0] REG_CREDIT_STALLS = 12'h118;
  localparam logic [11:0] REG_ALIAS_DELAYS  = 12'h11C;

  localparam logic [31:0] ID_VALUE = 32'h5652_5001;
  localparam logic [31:0] CREDITS_RESET = 32'h0000_0808;
  localparam logic [31:0] CREDITS_BITS = 32'h0000_1F1F;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // every register ignores the two low address bits
  function automatic logic [11:0] reg_word(logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit reg_mapped(logic [11:0] address);
    logic [11:0] word;
    word = reg_word(address);
    return word <= REG_STATUS || (word >= REG_UOPS && word <= REG_ALIAS_DELAYS);
  endfunction

  function automatic logic [31:0] reg_params(int lanes);
    return (32'(MISS_ENTRIES) << 8) | 32'(lanes);
  endfunction

  // values after a lite reset, with the core idle and out of reset (STATUS shows an empty core)
  function automatic logic [31:0] reg_reset_value(logic [11:0] address, int lanes);
    case (reg_word(address))
      REG_ID:      return ID_VALUE;
      REG_PARAMS:  return reg_params(lanes);
      REG_CREDITS: return CREDITS_RESET;
      REG_STATUS:  return 32'h0000_0002;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_writable_bits(logic [11:0] address);
    case (reg_word(address))
      REG_CREDITS: return CREDITS_BITS;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // a field of 0 or above 16 gives 16 credits
  function automatic int credit_count(logic [4:0] field);
    if (field == 0 || field > 16)
      return 16;
    return int'(field);
  endfunction

  function automatic int credits_of(logic [31:0] credits_register, int channel);
    return credit_count(channel == 0 ? credits_register[4:0] : credits_register[12:8]);
  endfunction

  // micro-op format
  function automatic logic [159:0] uop_pack(logic [63:0] base, logic [15:0] mask, logic [5:0] tag,
                                            bit scatter, logic [1:0] width, logic [1:0] group,
                                            bit release_line);
    logic [159:0] data;
    data = '0;
    data[63:0] = base;
    data[79:64] = mask;
    data[85:80] = tag;
    data[86] = scatter;
    data[88:87] = width;
    data[90:89] = group;
    data[91] = release_line;
    return data;
  endfunction

  function automatic int width_bits(logic [1:0] width);
    return 8 << width;
  endfunction

  function automatic logic [15:0] active_mask(logic [15:0] mask, logic [1:0] width);
    return width == 2'd3 ? {8'h00, mask[7:0]} : mask;
  endfunction

  function automatic bit group_legal(logic [1:0] width, logic [1:0] group);
    case (width)
      2'd0: return 1;
      2'd1: return group < 2;
      default: return group == 0;
    endcase
  endfunction

  // element i reads index 16 * group + i at the given width, zero-extended
  function automatic logic [63:0] index_of(logic [511:0] data, logic [1:0] width, logic [1:0] group, int element);
    int bits;
    int position;
    logic [63:0] value;
    bits = width_bits(width);
    position = 16 * int'(group) + element;
    value = '0;
    for (int b = 0; b < 64; b++)
      if (b < bits)
        value[b] = data[bits * position + b];
    return value;
  endfunction

  function automatic logic [63:0] element_address(logic [511:0] data, logic [63:0] base, logic [1:0] width,
                                                  logic [1:0] group, int element);
    return base + index_of(data, width, group, element);
  endfunction

  function automatic line_t line_of(logic [63:0] address);
    return address[63:6];
  endfunction

  // deterministic generator, so every simulator repeats a run exactly
  class vrp_rng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // one micro-op with the element lines that it must resolve
  class vrp_uop;
    int seq;
    int line_number;
    logic [5:0] tag;
    bit scatter;
    logic [1:0] width;
    logic [1:0] group;
    bit release_line;
    logic [63:0] base;
    logic [15:0] mask;
    logic [15:0] active;
    line_t lines[ELEMENTS];
    line_t distinct[$];

    logic [15:0] remaining;
    bit done;
    int taken_cycle;
    int done_cycle;
    int inserts_taken;
    int last_insert_cycle;

    function new(int seq_number, bit is_scatter, logic [1:0] index_width, logic [1:0] element_group,
                 logic [15:0] element_mask, logic [63:0] base_address, bit releases_line);
      seq = seq_number;
      line_number = -1;
      tag = '0;
      scatter = is_scatter;
      width = index_width;
      group = element_group;
      release_line = releases_line;
      base = base_address;
      mask = element_mask;
      active = active_mask(element_mask, index_width);
      remaining = active;
      done = 0;
      taken_cycle = -1;
      done_cycle = -1;
      inserts_taken = 0;
      last_insert_cycle = -1;
      foreach (lines[i])
        lines[i] = '0;
    endfunction

    function void resolve(logic [511:0] data);
      distinct.delete();
      for (int i = 0; i < ELEMENTS; i++) begin
        lines[i] = line_of(element_address(data, base, width, group, i));
        if (active[i] && !has_line(lines[i]))
          distinct.push_back(lines[i]);
      end
    endfunction

    function bit has_line(line_t line);
      foreach (distinct[i])
        if (distinct[i] == line)
          return 1;
      return 0;
    endfunction

    function bit waits_on_line(line_t line);
      for (int i = 0; i < ELEMENTS; i++)
        if (remaining[i] && lines[i] == line)
          return 1;
      return 0;
    endfunction

    function bit barrier();
      return scatter && active != 0;
    endfunction

    function logic [159:0] pack();
      return uop_pack(base, mask, tag, scatter, width, group, release_line);
    endfunction
  endclass

  // one request as seen on the miss port, and its fill
  class vrp_request;
    int id;
    line_t line;
    bit write;
    int request_cycle;
    int fill_cycle;
    int reused_cycle;

    function new(int miss_id, line_t miss_line, bit miss_write, int cycle);
      id = miss_id;
      line = miss_line;
      write = miss_write;
      request_cycle = cycle;
      fill_cycle = -1;
      reused_cycle = -1;
    endfunction
  endclass

  // one line of a scatter micro-op: its insert and its retire
  class vrp_scatter_line;
    vrp_uop owner;
    int seq;
    line_t line;
    bit last;
    int insert_cycle;
    int retire_cycle;
    int eligible_cycle;
    int delay;

    function new(vrp_uop scatter, line_t scatter_line, bit last_line);
      owner = scatter;
      seq = scatter.seq;
      line = scatter_line;
      last = last_line;
      insert_cycle = -1;
      retire_cycle = -1;
      eligible_cycle = -1;
      delay = 0;
    endfunction
  endclass

  // Ordering expectations. A gather element on line L that has an older scatter to L waits for
  // that scatter's retire: it completes only on a fill whose request came after the retire, and
  // no request without write intent for L may go out while only such gathers want L. Every element
  // of a micro-op younger than a barrier scatter completes on a request made after the barrier's
  // last insert, because the recent-line file is cleared there. An entry is freed only after every
  // micro-op that uses it has completed, so a request whose ID has been requested again can serve
  // no element that completes later.
  class vrp_order;
    vrp_uop window[$];
    vrp_scatter_line scatter_lines[line_t][$];
    vrp_uop barriers[$];
    vrp_request history[line_t][$];
    vrp_request by_id[MISS_ENTRIES];

    function void clear();
      window.delete();
      scatter_lines.delete();
      barriers.delete();
      history.delete();
      foreach (by_id[i])
        by_id[i] = null;
    endfunction

    function void take(vrp_uop uop);
      window.push_back(uop);
      if (uop.barrier()) begin
        barriers.push_back(uop);
        foreach (uop.distinct[i]) begin
          vrp_scatter_line entry;
          entry = new(uop, uop.distinct[i], i == uop.distinct.size() - 1);
          scatter_lines[uop.distinct[i]].push_back(entry);
        end
      end
    endfunction

    function int oldest_open_seq();
      foreach (window[i])
        if (!window[i].done)
          return window[i].seq;
      return 32'h7fff_ffff;
    endfunction

    function vrp_scatter_line scatter_entry(int seq, line_t line);
      vrp_scatter_line entries[$];
      if (!scatter_lines.exists(line))
        return null;
      entries = scatter_lines[line];
      foreach (entries[i])
        if (entries[i].seq == seq)
          return entries[i];
      return null;
    endfunction

    // youngest scatter to the line that is older than seq
    function vrp_scatter_line older_scatter(int seq, line_t line);
      vrp_scatter_line found;
      vrp_scatter_line entries[$];
      found = null;
      if (!scatter_lines.exists(line))
        return null;
      entries = scatter_lines[line];
      foreach (entries[i])
        if (entries[i].seq < seq)
          found = entries[i];
      return found;
    endfunction

    function vrp_uop older_barrier(int seq);
      vrp_uop found;
      found = null;
      foreach (barriers[i])
        if (barriers[i].seq < seq)
          found = barriers[i];
      return found;
    endfunction

    // a gather element may be served at this cycle: every older scatter to its line has retired
    function bit gather_released(int seq, line_t line, int cycle);
      vrp_scatter_line older;
      older = older_scatter(seq, line);
      if (older == null)
        return 1;
      return older.retire_cycle >= 0 && older.retire_cycle < cycle;
    endfunction

    // the earliest request cycle (exclusive) that may serve an element of this micro-op
    function int request_floor(vrp_uop uop, line_t line);
      int floor;
      vrp_uop barrier;
      vrp_scatter_line older;
      floor = -1;
      barrier = older_barrier(uop.seq);
      if (barrier != null)
        floor = barrier.last_insert_cycle;
      if (!uop.scatter) begin
        older = older_scatter(uop.seq, line);
        if (older != null && older.retire_cycle > floor)
          floor = older.retire_cycle;
      end
      return floor;
    endfunction

    function bit barrier_open(vrp_uop uop);
      vrp_uop barrier;
      barrier = older_barrier(uop.seq);
      return barrier == null || barrier.last_insert_cycle >= 0;
    endfunction

    // some taken micro-op may legally request this line now
    function bit request_allowed(line_t line, bit write, int cycle);
      foreach (window[i]) begin
        vrp_uop uop;
        uop = window[i];
        if (uop.done || uop.scatter != write || !uop.waits_on_line(line))
          continue;
        if (!barrier_open(uop))
          continue;
        if (!uop.scatter && !gather_released(uop.seq, line, cycle))
          continue;
        return 1;
      end
      return 0;
    endfunction

    function void record_request(vrp_request request);
      if (by_id[request.id] != null)
        by_id[request.id].reused_cycle = request.request_cycle;
      by_id[request.id] = request;
      history[request.line].push_back(request);
      if (history[request.line].size() > 48)
        void'(history[request.line].pop_front());
    endfunction

    // an element may complete on a beat first offered at this cycle
    function bit element_served(vrp_uop uop, int element, int offer_cycle);
      line_t line;
      int floor;
      vrp_request requests[$];
      line = uop.lines[element];
      if (!uop.scatter && !gather_released(uop.seq, line, offer_cycle))
        return 0;
      if (!history.exists(line))
        return 0;
      floor = request_floor(uop, line);
      requests = history[line];
      foreach (requests[i]) begin
        vrp_request request;
        request = requests[i];
        if (request.write == uop.scatter && request.request_cycle > floor &&
            request.fill_cycle >= 0 && request.fill_cycle < offer_cycle &&
            (request.reused_cycle < 0 || request.reused_cycle > offer_cycle))
          return 1;
      end
      return 0;
    endfunction

    // scatters older than the oldest open micro-op matter only as the last one to each line
    function void prune();
      int oldest;
      oldest = oldest_open_seq();
      while (window.size() > 0 && window[0].done)
        void'(window.pop_front());
      while (barriers.size() > 1 && barriers[1].seq < oldest)
        void'(barriers.pop_front());
      foreach (scatter_lines[line])
        while (scatter_lines[line].size() > 1 && scatter_lines[line][1].seq < oldest)
          void'(scatter_lines[line].pop_front());
    endfunction
  endclass

endpackage
