package smj_model_pkg;

  localparam int LANES = 8;
  localparam int GROUP_LIMIT = 256;
  localparam int COUNTER_MATCH = 0;
  localparam int COUNTER_OUTER = 1;
  localparam int COUNTER_INNER = 2;

  localparam bit [1:0] JOIN_INNER = 2'd0;
  localparam bit [1:0] JOIN_LEFT_OUTER = 2'd1;
  localparam bit [1:0] JOIN_SEMI = 2'd2;
  localparam bit [1:0] JOIN_ANTI = 2'd3;

  // cycles from a join's first beat at the port to the lane's sampling of its type, with margin
  localparam int SAMPLE_CYCLES = 4;

  typedef struct {
    bit [63:0] key;
    bit [63:0] row;
    longint    cycle;
  } record_t;

  typedef struct {
    bit        inner_side;
    bit [63:0] key;
    bit [63:0] row;
    bit        user;
    bit        last;
    longint    cycle;
    bit [1:0]  configured_type;
  } taken_beat_t;

  typedef struct {
    bit [191:0] data;
    bit         flag;
    bit         last;
    longint     decided;
    bit         optional;
    int         join_number;
  } expected_beat_t;

  typedef struct {
    bit [191:0] data;
    bit         flag;
    bit         last;
    longint     valid_cycle;
    longint     taken_cycle;
    longint     previous_taken_cycle;
  } observed_beat_t;

  int     error_count;
  longint current_cycle;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", current_cycle, message);
  endfunction

  function automatic string beat_text(bit [191:0] data, bit flag, bit last);
    return $sformatf("key %016h outer %016h inner %016h flag %0d last %0d",
                     data[191:128], data[127:64], data[63:0], flag, last);
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  class lane_model;
    int         lane;

    // join in progress
    bit         started;
    bit [1:0]   join_type;
    record_t    outer[$];
    record_t    inner[$];
    bit         outer_ended;
    bit         inner_ended;
    longint     outer_end_cycle;
    longint     inner_end_cycle;
    int         join_number;
    taken_beat_t early[$];
    bit         early_reported;
    int         early_joins;

    // The lane samples CONFIG when it takes a join's first beat, which may be long after the
    // port took it, so the bench changes CONFIG only while every join taken so far is sampled.
    bit [1:0]   config_value;
    bit         config_pending;
    int         side_ends[2];
    int         joins_opened;
    longint     opened_cycle;
    int         ends_seen;

    // group overflow
    bit         halted;
    bit         halt_cleared;
    bit [63:0]  run_key;
    int         run_length;
    longint     run_first_cycle;

    // results
    expected_beat_t expected[$];
    observed_beat_t observed[$];
    longint     last_taken_cycle;
    int         tuples_checked;
    int         end_beats_checked;

    // counters and shadows, each known to within its slack below the value
    bit [47:0]  counter[3];
    int         counter_slack[3];
    bit [47:0]  shadow[3];
    int         shadow_slack[3];

    // latency, counted for tuples whose lane held nothing older
    bit         latency_on;
    longint     decided_floor;
    int         latency_max;
    int         latency_samples;
    string      latency_worst_text;

    function new(int number);
      lane = number;
      join_type = JOIN_INNER;
      join_number = 0;
      early_joins = 0;
      last_taken_cycle = -1;
      tuples_checked = 0;
      end_beats_checked = 0;
      latency_on = 0;
      decided_floor = -1;
      latency_max = 0;
      latency_samples = 0;
      latency_worst_text = "";
      run_key = 0;
      config_value = JOIN_INNER;
      config_pending = 0;
      clear_port_joins();
      clear_join();
      clear_counters();
    endfunction

    function void clear_port_joins();
      side_ends[0] = 0;
      side_ends[1] = 0;
      joins_opened = 0;
      opened_cycle = -1;
      ends_seen = 0;
    endfunction

    // a join whose predecessor's end beat has not left the engine may still wait for the lane
    function bit type_unsettled();
      if (joins_opened > ends_seen + 1)
        return 1;
      return joins_opened == ends_seen + 1 && current_cycle < opened_cycle + longint'(SAMPLE_CYCLES);
    endfunction

    function void configure(bit [1:0] value);
      if (value == config_value)
        return;
      if (type_unsettled())
        report_error($sformatf("lane %0d: CONFIG changed from %0d to %0d while join %0d may not have been sampled",
                               lane, config_value, value, joins_opened - 1));
      config_value = value;
      config_pending = 1;
    endfunction

    // the register holds the new value once the write has been answered
    function void config_landed();
      config_pending = 0;
    endfunction

    function void clear_join();
      started = 0;
      outer.delete();
      inner.delete();
      outer_ended = 0;
      inner_ended = 0;
      outer_end_cycle = -1;
      inner_end_cycle = -1;
      halted = 0;
      halt_cleared = 0;
      run_length = 0;
      early_reported = 0;
    endfunction

    function void clear_counters();
      for (int i = 0; i < 3; i++) begin
        counter[i] = 0;
        counter_slack[i] = 0;
        shadow[i] = 0;
        shadow_slack[i] = 0;
      end
    endfunction

    function bit idle();
      return !started;
    endfunction

    function int pending_beats();
      int count;
      count = 0;
      foreach (expected[i])
        count += !expected[i].optional;
      return count;
    endfunction

    // the outer side counts as finished once its end has been taken and its
    // last record has been decided by a greater inner key
    function bit outer_done_before(longint cycle, bit [63:0] key);
      if (!outer_ended || outer_end_cycle >= cycle)
        return 0;
      if (outer.size() == 0)
        return 1;
      if (outer[outer.size() - 1].key >= key)
        return 0;
      foreach (inner[i]) begin
        if (inner[i].key > outer[outer.size() - 1].key)
          return inner[i].cycle < cycle;
      end
      return 0;
    endfunction

    function void take(bit inner_side, bit [63:0] key, bit [63:0] row, bit user, bit last, longint cycle);
      if (side_ends[inner_side] + 1 > joins_opened) begin
        joins_opened = side_ends[inner_side] + 1;
        opened_cycle = cycle;
        if (config_pending)
          report_error($sformatf("lane %0d: join %0d opened while a CONFIG write was in flight", lane, joins_opened - 1));
      end
      if (last)
        side_ends[inner_side]++;
      add_beat(inner_side, key, row, user, last, cycle, config_value);
    endfunction

    function void add_beat(bit inner_side, bit [63:0] key, bit [63:0] row, bit user, bit last,
                           longint cycle, bit [1:0] configured_type);
      record_t record;
      int index;
      index = inner_side ? COUNTER_INNER : COUNTER_OUTER;
      // A beat after this side's end belongs to the next join. The lane takes it only once this
      // join has ended, but the stream slice in front of the lane may hold two such beats a side.
      if (inner_side ? inner_ended : outer_ended) begin
        int waiting;
        waiting = 0;
        foreach (early[i])
          if (early[i].inner_side == inner_side)
            waiting++;
        if (waiting >= 2)
          report_error($sformatf("lane %0d took a third %s beat of join %0d at cycle %0d before join %0d had ended",
                                 lane, inner_side ? "inner" : "outer", join_number + 1, cycle, join_number));
        if (!early_reported)
          early_joins++;
        early_reported = 1;
        early.push_back('{inner_side, key, row, user, last, cycle, configured_type});
        return;
      end
      if (!started) begin
        started = 1;
        join_type = configured_type;
      end
      // a halted join's later records are dropped without tuples
      if (!user && halted) begin
        counter[index] += 1;
      end
      else if (!user) begin
        counter[index] += 1;
        record.key = key;
        record.row = row;
        record.cycle = cycle;
        if (inner_side) begin
          if (run_length > 0 && key == run_key) begin
            run_length++;
          end
          else begin
            run_key = key;
            run_length = 1;
            run_first_cycle = cycle;
          end
          inner.push_back(record);
          if (run_length == GROUP_LIMIT + 1 && !outer_done_before(run_first_cycle, run_key)) begin
            halted = 1;
          end
        end
        else begin
          outer.push_back(record);
        end
      end
      if (last) begin
        if (inner_side) begin
          inner_ended = 1;
          inner_end_cycle = cycle;
        end
        else begin
          outer_ended = 1;
          outer_end_cycle = cycle;
        end
      end
      if (outer_ended && inner_ended && (!halted || halt_cleared))
        finish_join();
    endfunction

    function expected_beat_t tuple(record_t outer_record, bit [63:0] inner_row, bit flag, longint decided);
      expected_beat_t beat;
      beat.data = {outer_record.key, outer_record.row, inner_row};
      beat.flag = flag;
      beat.last = 0;
      beat.decided = decided;
      beat.optional = 0;
      beat.join_number = join_number;
      return beat;
    endfunction

    // The tuples that the records taken so far decide, in the lane's order, which is the whole
    // join once both sides have ended. A tuple's decision includes every earlier tuple's, and the
    // record that finishes each earlier outer record, because the lane's tuples leave in order.
    function int resolve(ref expected_beat_t list[$], output longint floor);
      int first;
      int next;
      int matched;
      bit complete;
      longint ending;
      record_t record;
      first = 0;
      matched = 0;
      floor = decided_floor;
      foreach (outer[n]) begin
        record = outer[n];
        while (first < inner.size() && inner[first].key < record.key)
          first++;
        next = first;
        while (next < inner.size() && inner[next].key == record.key)
          next++;
        complete = next < inner.size() || inner_ended;
        ending = next < inner.size() ? inner[next].cycle : inner_end_cycle;
        if (next > first)
          matched++;
        floor = later(floor, record.cycle);
        case (join_type)
          JOIN_INNER, JOIN_LEFT_OUTER: begin
            for (int m = first; m < next; m++) begin
              floor = later(floor, inner[m].cycle);
              list.push_back(tuple(record, inner[m].row, 0, floor));
            end
            if (!complete)
              return matched;
            // a second outer record of the key waits for the record that ends the group
            floor = later(floor, ending);
            if (join_type == JOIN_LEFT_OUTER && next == first)
              list.push_back(tuple(record, 64'd0, 1, floor));
          end
          JOIN_SEMI: begin
            if (next > first) begin
              floor = later(floor, inner[first].cycle);
              list.push_back(tuple(record, 64'd0, 1, floor));
            end
            else if (!complete) begin
              return matched;
            end
            else begin
              floor = later(floor, ending);
            end
          end
          default: begin
            if (next > first) begin
              floor = later(floor, inner[first].cycle);
            end
            else if (!complete) begin
              return matched;
            end
            else begin
              floor = later(floor, ending);
              list.push_back(tuple(record, 64'd0, 1, floor));
            end
          end
        endcase
      end
      return matched;
    endfunction

    // a halted join gives any prefix of what its records decided before the halt
    function void finish_join();
      expected_beat_t list[$];
      expected_beat_t end_beat;
      int matched;
      longint floor;
      matched = resolve(list, floor);
      decided_floor = later(floor, later(outer_end_cycle, inner_end_cycle));
      foreach (list[i]) begin
        list[i].optional = halted;
        expected.push_back(list[i]);
      end
      if (halted)
        counter_slack[COUNTER_MATCH] += matched;
      end_beat.data = 0;
      end_beat.flag = 0;
      end_beat.last = 1;
      end_beat.decided = -1;
      end_beat.optional = 0;
      end_beat.join_number = join_number;
      expected.push_back(end_beat);
      counter[COUNTER_MATCH] += 48'(matched);
      join_number++;
      clear_join();
      compare();
      replay_early();
    endfunction

    function void replay_early();
      taken_beat_t beats[$];
      beats = early;
      early.delete();
      foreach (beats[i])
        add_beat(beats[i].inner_side, beats[i].key, beats[i].row, beats[i].user, beats[i].last, beats[i].cycle,
                 beats[i].configured_type);
    endfunction

    // a join cut by a reset gives any prefix of what its records decided
    function void abandon_join();
      expected_beat_t list[$];
      longint floor;
      if (started) begin
        void'(resolve(list, floor));
        foreach (list[i]) begin
          list[i].optional = 1;
          expected.push_back(list[i]);
        end
        join_number++;
      end
      clear_join();
      early.delete();
    endfunction

    // the halted join then drains each side to its end and gives its end beat
    function void clear_halt();
      if (!halted || halt_cleared)
        return;
      halt_cleared = 1;
      if (outer_ended && inner_ended)
        finish_join();
    endfunction

    // called once the core reset has acted, when nothing more can leave
    function void core_reset();
      foreach (expected[i])
        expected[i].optional = 1;
      abandon_join();
      compare();
      if (observed.size() > 0)
        report_error($sformatf("lane %0d gave %0d beats around a core reset that are not a prefix of its results, first %s",
                               lane, observed.size(), beat_text(observed[0].data, observed[0].flag, observed[0].last)));
      expected.delete();
      observed.delete();
      clear_port_joins();
      decided_floor = -1;
      clear_counters();
    endfunction

    function void observe(bit [191:0] data, bit flag, bit last, longint valid_cycle, longint taken_cycle);
      observed_beat_t beat;
      beat.data = data;
      beat.flag = flag;
      beat.last = last;
      beat.valid_cycle = valid_cycle;
      beat.taken_cycle = taken_cycle;
      beat.previous_taken_cycle = last_taken_cycle;
      last_taken_cycle = taken_cycle;
      observed.push_back(beat);
      compare();
    endfunction

    function bit same(expected_beat_t want, observed_beat_t seen);
      return want.data == seen.data && want.flag == seen.flag && want.last == seen.last;
    endfunction

    function void compare();
      expected_beat_t want;
      observed_beat_t seen;
      int latency;
      while (observed.size() > 0) begin
        if (expected.size() > 0 && expected[0].optional && !same(expected[0], observed[0])) begin
          while (expected.size() > 0 && expected[0].optional)
            void'(expected.pop_front());
        end
        if (expected.size() == 0)
          return;
        want = expected.pop_front();
        seen = observed.pop_front();
        if (!same(want, seen)) begin
          report_error($sformatf("lane %0d join %0d beat at cycle %0d: expected %s, seen %s",
                                 lane, want.join_number, seen.taken_cycle,
                                 beat_text(want.data, want.flag, want.last),
                                 beat_text(seen.data, seen.flag, seen.last)));
          continue;
        end
        if (want.last) begin
          end_beats_checked++;
          ends_seen++;
          continue;
        end
        tuples_checked++;
        if (latency_on && want.decided >= 0 && seen.previous_taken_cycle <= want.decided) begin
          latency = int'(seen.valid_cycle - want.decided);
          latency_samples++;
          if (latency > latency_max) begin
            latency_max = latency;
            latency_worst_text = $sformatf("lane %0d join %0d %s decided at cycle %0d, valid at cycle %0d",
                                           lane, want.join_number, beat_text(want.data, want.flag, want.last),
                                           want.decided, seen.valid_cycle);
          end
        end
      end
    endfunction

    function void final_check();
      if (early_joins > 1)
        $display("lane %0d took beats of the next join early in %0d joins", lane, early_joins);
      compare();
      while (expected.size() > 0 && expected[0].optional)
        void'(expected.pop_front());
      if (expected.size() > 0)
        report_error($sformatf("lane %0d: %0d expected beats never came, first %s of join %0d",
                               lane, expected.size(),
                               beat_text(expected[0].data, expected[0].flag, expected[0].last),
                               expected[0].join_number));
      if (observed.size() > 0)
        report_error($sformatf("lane %0d: %0d beats came that no join gives, first %s",
                               lane, observed.size(),
                               beat_text(observed[0].data, observed[0].flag, observed[0].last)));
      if (started)
        report_error($sformatf("lane %0d: join %0d never ended, outer %0d records ended %0d, inner %0d records ended %0d",
                               lane, join_number, outer.size(), outer_ended, inner.size(), inner_ended));
    endfunction

    // counter commands, for a lane with nothing in flight
    function void command(bit [3:0] bits);
      bit [47:0] old_counter[3];
      int old_counter_slack[3];
      for (int i = 0; i < 3; i++) begin
        old_counter[i] = counter[i];
        old_counter_slack[i] = counter_slack[i];
      end
      for (int i = 0; i < 3; i++) begin
        if (bits[3]) begin
          counter[i] = shadow[i];
          counter_slack[i] = shadow_slack[i];
        end
        else if (bits[1]) begin
          counter[i] = 0;
          counter_slack[i] = 0;
        end
        if (bits[0]) begin
          shadow[i] = old_counter[i];
          shadow_slack[i] = old_counter_slack[i];
        end
      end
      if (bits[2])
        clear_halt();
    endfunction

    // word 0 match low, 1 match high, 2 outer low, 3 outer high, 4 inner low, 5 inner high
    function void write_shadow(int word, bit [31:0] data, bit [3:0] strobe);
      bit [47:0] value;
      int index;
      index = word / 2;
      value = shadow[index];
      for (int b = 0; b < 4; b++) begin
        if (!strobe[b])
          continue;
        if (word % 2 == 0)
          value[8 * b +: 8] = data[8 * b +: 8];
        else if (b < 2)
          value[32 + 8 * b +: 8] = data[8 * b +: 8];
      end
      shadow[index] = value;
      shadow_slack[index] = 0;
    endfunction

    function bit shadow_word_fits(int word, bit [31:0] data);
      bit [47:0] value;
      int index;
      index = word / 2;
      for (int s = 0; s <= shadow_slack[index]; s++) begin
        value = shadow[index] - 48'(s);
        if (word % 2 == 0 && data == value[31:0])
          return 1;
        if (word % 2 == 1 && data == {16'd0, value[47:32]})
          return 1;
      end
      return 0;
    endfunction

    function bit [31:0] shadow_word(int word);
      bit [47:0] value;
      value = shadow[word / 2];
      return word % 2 == 0 ? value[31:0] : {16'd0, value[47:32]};
    endfunction
  endclass

endpackage
