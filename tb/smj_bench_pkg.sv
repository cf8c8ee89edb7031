package smj_bench_pkg;

  localparam bit [63:0] KEY_MAX = 64'hFFFF_FFFF_FFFF_FFFF;

  // xorshift64*, so that both simulators draw the same stimulus from one seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int count);
      bit [63:0] value;
      value = next();
      return int'({1'b0, value[62:32]} % count);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    bit [63:0] key;
    bit [63:0] row;
    bit        user;
    bit        last;
    int        gap;
    // beats with tuser set and tlast clear that the partner lane must have taken on this side first
    int        partner_discards;
  } stream_beat_t;

  class join_spec;
    bit [1:0]     join_type;
    stream_beat_t outer[$];
    stream_beat_t inner[$];
    random_source rng;
    int           pause_percent;
    int           pause_min;
    int           pause_max;
    int           discard_percent;

    function new(random_source source, bit [1:0] kind);
      rng = source;
      join_type = kind;
      pause_percent = 0;
      pause_min = 1;
      pause_max = 1;
      discard_percent = 0;
    endfunction

    function int draw_gap();
      if (pause_percent > 0 && rng.chance(pause_percent))
        return rng.range(pause_min, pause_max);
      return 0;
    endfunction

    function void push(bit inner_side, stream_beat_t beat);
      if (inner_side)
        inner.push_back(beat);
      else
        outer.push_back(beat);
    endfunction

    function void add_discard(bit inner_side);
      stream_beat_t beat;
      beat.key = rng.next();
      beat.row = rng.next();
      beat.user = 1;
      beat.last = 0;
      beat.gap = draw_gap();
      push(inner_side, beat);
    endfunction

    function void add(bit inner_side, bit [63:0] key, int count);
      stream_beat_t beat;
      for (int i = 0; i < count; i++) begin
        if (discard_percent > 0 && rng.chance(discard_percent))
          add_discard(inner_side);
        beat.key = key;
        beat.row = rng.next();
        beat.user = 0;
        beat.last = 0;
        beat.gap = draw_gap();
        push(inner_side, beat);
      end
    endfunction

    // ends one side, either on its last record or with a separate end beat
    function void close(bit inner_side, bit separate);
      stream_beat_t beat;
      int size;
      size = inner_side ? inner.size() : outer.size();
      if (!separate && size > 0) begin
        if (inner_side && !inner[size - 1].user) begin
          inner[size - 1].last = 1;
          return;
        end
        if (!inner_side && !outer[size - 1].user) begin
          outer[size - 1].last = 1;
          return;
        end
      end
      beat.key = rng.next();
      beat.row = rng.next();
      beat.user = 1;
      beat.last = 1;
      beat.gap = draw_gap();
      push(inner_side, beat);
    endfunction

    function void close_both();
      close(0, rng.chance(30));
      close(1, rng.chance(30));
    endfunction
  endclass

  // random keys with duplicates on both sides, sometimes at the ends of the key range
  function automatic join_spec random_join(random_source rng, bit [1:0] kind, int slots, int outer_max,
                                           int inner_max, int pause_percent, int pause_max,
                                           int discard_percent);
    join_spec spec;
    bit [63:0] key;
    int outer_count;
    int inner_count;
    spec = new(rng, kind);
    spec.pause_percent = pause_percent;
    spec.pause_max = pause_max;
    spec.discard_percent = discard_percent;
    key = rng.chance(20) ? 64'd0 : {rng.next() >> 2};
    for (int slot = 0; slot < slots; slot++) begin
      outer_count = rng.chance(25) ? 0 : rng.range(1, outer_max);
      inner_count = rng.chance(25) ? 0 : rng.range(1, inner_max);
      spec.add(0, key, outer_count);
      spec.add(1, key, inner_count);
      if (key > KEY_MAX - 64'd1000)
        break;
      if (slot == slots - 2 && rng.chance(20))
        key = KEY_MAX;
      else begin
        key = key + 64'(rng.range(1, 3));
        if (rng.chance(10))
          key = key + (rng.next() >> 8);
      end
    end
    spec.close_both();
    return spec;
  endfunction

endpackage
