package vrp_tb_pkg;
  import vrp_ref_pkg::*;

  localparam logic [63:0] REGION = 64'h0000_0100_0000_0000;

  // stream patterns of 32-bit indices
  localparam int UNIT_STRIDE = 0;
  localparam int STRIDE_8 = 1;
  localparam int BANK_PAIRS = 2;
  localparam int HOT_SET = 3;
  localparam int ONE_LINE = 4;
  localparam int ALL_LINES = 5;

  typedef struct {
    logic [511:0] data;
    int number;
  } index_line_t;

  // Index lines and micro-ops in program order, waiting for their ports. The builders are class
  // methods so that the simulator compiles each once instead of at every call.
  class vrp_stimulus;
    index_line_t lines[$];
    index_line_t open[$];
    vrp_uop uops[$];
    int line_count;
    int seq_count;
    vrp_rng rng;

    function new(vrp_rng generator);
      rng = generator;
      line_count = 0;
      seq_count = 0;
    endfunction

    function void clear();
      lines.delete();
      open.delete();
      uops.delete();
    endfunction

    function void add_line(logic [511:0] data);
      index_line_t item;
      item.data = data;
      item.number = line_count;
      line_count++;
      lines.push_back(item);
      open.push_back(item);
    endfunction

    // a micro-op reads the oldest line that no earlier micro-op has released
    function vrp_uop add_uop(bit scatter, logic [1:0] width, logic [1:0] group, logic [15:0] mask,
                             logic [63:0] base, bit release_line);
      vrp_uop uop;
      uop = new(seq_count, scatter, width, group, mask, base, release_line);
      seq_count++;
      if (open.size() == 0 || !group_legal(width, group)) begin
        $error("micro-op built with no open index line or an illegal group");
        return uop;
      end
      uop.line_number = open[0].number;
      uop.resolve(open[0].data);
      if (release_line)
        void'(open.pop_front());
      uops.push_back(uop);
      return uop;
    endfunction

    // 32-bit indices placing element i at byte offsets[i] of the region
    function vrp_uop add_offsets(bit scatter, logic [31:0] offsets[16], logic [15:0] mask, bit release_line,
                                 bit new_line = 1);
      logic [511:0] data;
      for (int i = 0; i < 16; i++)
        data[32 * i +: 32] = offsets[i];
      if (new_line)
        add_line(data);
      return add_uop(scatter, 2'd2, 2'd0, mask, REGION, release_line);
    endfunction

    function vrp_uop add_one_line(bit scatter, logic [31:0] line_offset, logic [15:0] mask = 16'hffff);
      logic [31:0] offsets[16];
      for (int i = 0; i < 16; i++)
        offsets[i] = line_offset + 32'(4 * i);
      return add_offsets(scatter, offsets, mask, 1);
    endfunction

    function vrp_uop add_stream_uop(int pattern, int n, logic [31:0] start);
      logic [31:0] offsets[16];
      for (int i = 0; i < 16; i++)
        case (pattern)
          UNIT_STRIDE: offsets[i] = start + 32'(64 * n + 4 * i + 20);
          STRIDE_8:    offsets[i] = start + 32'(128 * n + 8 * i + 36);
          BANK_PAIRS:  offsets[i] = start + 32'(512 * n + (i < 8 ? 4 * i : 256 + 4 * (i - 8)));
          HOT_SET:     offsets[i] = i < 8 ? start + 32'(64 * i + 4) : start + 32'(4096 + 64 * n + 4 * i);
          ONE_LINE:    offsets[i] = start + 32'(64 * n + 4 * i);
          default:     offsets[i] = start + 32'(64 * (16 * n + i));
        endcase
      return add_offsets(0, offsets, 16'hffff, 1);
    endfunction

    // Indices aim at a few lines near the base: some share a filter set (256 lines apart), some
    // share the partial tag (2^25 lines apart), so holds, overflows and aliases all occur.
    function logic [63:0] random_index(logic [1:0] width);
      int pool[$];
      int line;
      if (width == 2'd0)
        return 64'(rng.below(256));
      pool = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 256, 257, 512, 768, 1023};
      if (width != 2'd1) begin
        pool.push_back(1024);
        pool.push_back(1280);
        pool.push_back(1 << 25);
        pool.push_back((1 << 25) + 1);
        pool.push_back((1 << 25) + 256);
      end
      line = pool[rng.below(pool.size())];
      if (width == 2'd3 && rng.percent(5))
        return (64'h1 << 40) + 64'(64 * line + rng.below(64));
      return 64'(64 * line + rng.below(64));
    endfunction

    function logic [15:0] random_mask(logic [1:0] width);
      int roll;
      logic [15:0] mask;
      roll = rng.below(100);
      if (roll < 5)
        mask = 16'h0000;
      else if (roll < 20)
        mask = 16'hffff;
      else if (roll < 35)
        mask = 16'h0001 << rng.below(16);
      else
        mask = 16'(rng.next());
      if (width == 2'd3)
        mask[15:8] = 8'h00;
      return mask;
    endfunction

    // one index line and the one to three micro-ops that read it
    function void add_mix_line(int scatter_pct, int narrow_pct);
      logic [63:0] bases[4];
      logic [1:0] width;
      logic [63:0] base;
      logic [511:0] data;
      int bits;
      int groups;
      int count;
      bases[0] = REGION;
      bases[1] = REGION + 64'h40;
      bases[2] = REGION + 64'h88;
      bases[3] = REGION + 64'h40_0000;
      width = rng.percent(narrow_pct) ? 2'(rng.below(2)) : 2'(rng.below(4));
      base = bases[rng.below(4)] + 64'(rng.below(64));
      bits = width_bits(width);
      for (int p = 0; p < 512 / bits; p++) begin
        logic [63:0] value;
        value = random_index(width);
        for (int b = 0; b < 64; b++)
          if (b < bits)
            data[bits * p + b] = value[b];
      end
      add_line(data);
      groups = width == 2'd0 ? 4 : width == 2'd1 ? 2 : 1;
      count = 1 + rng.below(3);
      for (int m = 0; m < count; m++) begin
        logic [1:0] group;
        logic [15:0] mask;
        bit scatter;
        group = 2'(rng.below(groups));
        mask = random_mask(width);
        scatter = rng.percent(scatter_pct);
        if (scatter_pct > 0 && rng.percent(15)) begin
          void'(add_uop(0, width, group, mask, base, 0));
          scatter = 1;
        end
        void'(add_uop(scatter, width, group, mask, base, m == count - 1));
      end
    endfunction
  endclass

endpackage
