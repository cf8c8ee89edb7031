  // helpers shared by the tests

  task automatic print_figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  function automatic string join_name(bit [1:0] kind);
    case (kind)
      JOIN_INNER:      return "inner";
      JOIN_LEFT_OUTER: return "left outer";
      JOIN_SEMI:       return "semi";
      default:         return "anti";
    endcase
  endfunction

  function automatic int window_rate(int count);
    return int'((longint'(count) * 1000) / longint'(WINDOW));
  endfunction

  task automatic open_window(int warmup);
    window_begin = cycle + longint'(warmup);
    window_end = window_begin + longint'(WINDOW);
    while (cycle <= window_end)
      clk_sync();
  endtask

  task automatic hold_sources(bit hold);
    for (int lane = 0; lane < LANES; lane++)
      source_hold[lane] = hold;
  endtask

  task automatic drop_sources();
    for (int lane = 0; lane < LANES; lane++) begin
      outer_queue[lane].delete();
      inner_queue[lane].delete();
      outer_offering[lane] = 0;
      inner_offering[lane] = 0;
    end
  endtask

  localparam int WORK_DIRECTED = 0;
  localparam int WORK_RANDOM = 1;
  localparam int WORK_BACKPRESSURE = 2;
  localparam int WORK_COUNTING = 3;

  int work_pause_percent;

  task automatic lane_work(int work, int lane);
    random_source rng;
    bit [1:0] kind;
    int slots;
    rng = new(64'(seed) * 1000 + 64'(work) * 100 + 64'(lane));
    case (work)
      WORK_DIRECTED: begin
        for (int pair = lane; pair < 32; pair += LANES)
          send_join(lane, directed_join(rng, pair / 4, 2'(pair % 4)));
        send_r4_pair(lane, rng, 2'(lane % 4), lane % 2 == 0 ? 64'd5 : 64'd30);
      end
      WORK_RANDOM:
        random_lane(lane, 80, work_pause_percent, 6);
      WORK_BACKPRESSURE: begin
        for (int n = 0; n < 25; n++) begin
          kind = 2'(rng.below(2));
          slots = rng.range(5, 20);
          send_join(lane, random_join(rng, kind, slots, 3, 6, 10, 3, 0));
        end
      end
      default: begin
        for (int n = 0; n < 8; n++)
          send_join(lane, random_join(rng, 2'(n % 4), 8, 3, 3, 10, 4, 10));
      end
    endcase
  endtask

  task automatic on_all_lanes(int work);
    fork
      lane_work(work, 0);
      lane_work(work, 1);
      lane_work(work, 2);
      lane_work(work, 3);
      lane_work(work, 4);
      lane_work(work, 5);
      lane_work(work, 6);
      lane_work(work, 7);
    join
  endtask

  task automatic check_all_counters();
    for (int lane = 0; lane < LANES; lane++)
      check_counters(lane);
  endtask

  // joins of one shape for the directed cases, numbered by scenario
  function automatic join_spec directed_join(random_source rng, int scenario, bit [1:0] kind);
    join_spec spec;
    spec = new(rng, kind);
    case (scenario)
      0: begin
        // empty outer side
        spec.close(0, 1);
        spec.add(1, 5, 2);
        spec.add(1, 9, 1);
        spec.close(1, 0);
      end
      1: begin
        // empty inner side
        spec.add(0, 5, 2);
        spec.add(0, 6, 1);
        spec.close(0, 0);
        spec.close(1, 1);
      end
      2: begin
        spec.close(0, 1);
        spec.close(1, 1);
      end
      3: begin
        // outer ends first with a tail of inner groups
        spec.add(0, 1, 1);
        spec.close(0, 0);
        spec.add(1, 5, 1);
        spec.inner[0].gap = 20;
        spec.add(1, 6, 2);
        spec.add(1, 7, 1);
        spec.add(1, 8, 3);
        spec.close(1, 0);
      end
      4: begin
        // inner ends first with a tail of outer records
        spec.add(1, 3, 2);
        spec.close(1, 0);
        spec.add(0, 1, 1);
        spec.outer[0].gap = 20;
        spec.add(0, 3, 2);
        spec.add(0, 5, 1);
        spec.add(0, 7, 1);
        spec.add(0, 9, 2);
        spec.close(0, 1);
      end
      5: begin
        spec.add(0, 0, 2);
        spec.add(0, 5, 1);
        spec.add(0, KEY_MAX, 2);
        spec.close(0, 0);
        spec.add(1, 0, 3);
        spec.add(1, KEY_MAX, 3);
        spec.close(1, 0);
      end
      6: begin
        // a side of discarded beats only
        spec.add_discard(0);
        spec.add_discard(0);
        spec.close(0, 1);
        spec.add_discard(1);
        spec.add(1, 4, 2);
        spec.add_discard(1);
        spec.close(1, 1);
      end
      default: begin
        spec.add(0, 64'h8000_0000_0000_0000, 1);
        spec.add(0, KEY_MAX - 1, 1);
        spec.close(0, 0);
        spec.add(1, 64'h7FFF_FFFF_FFFF_FFFF, 2);
        spec.add(1, 64'h8000_0000_0000_0000, 2);
        spec.add(1, KEY_MAX, 1);
        spec.close(1, 0);
      end
    endcase
    return spec;
  endfunction

  // join 1 leaves outer 30 and 40 pending when join 2 starts with an inner key of 30
  task automatic send_r4_pair(int lane, random_source rng, bit [1:0] kind, bit [63:0] second_key);
    join_spec first;
    join_spec second;
    first = new(rng, kind);
    first.add(1, 10, 1);
    first.add(1, 20, 1);
    first.close(1, 0);
    first.add(0, 10, 1);
    first.add(0, 30, 1);
    first.add(0, 40, 1);
    first.close(0, 0);
    second = new(rng, kind);
    second.add(1, second_key, 2);
    second.close(1, 0);
    second.add(0, second_key, 1);
    second.add(0, 50, 1);
    second.close(0, 0);
    send_join(lane, first);
    send_join(lane, second);
  endtask

  task automatic random_lane(int lane, int joins, int pause_percent, int pause_max);
    random_source rng;
    join_spec spec;
    bit [1:0] kind;
    int slots;
    int number;
    bit quiet;
    rng = new(64'(seed) * 1000 + 64'(lane) + 500);
    for (int n = 0; n < joins; n++) begin
      kind = 2'(rng.below(4));
      slots = rng.range(0, 10);
      spec = random_join(rng, kind, slots, 3, 4, pause_percent, pause_max, 5);
      quiet = spec.join_type != config_copy[lane] || rng.chance(20);
      if (quiet)
        wait_lane_quiet(lane);
      number = models[lane].join_number;
      send_join(lane, spec);
      if (quiet && rng.chance(50)) begin
        // a CONFIG write inside a join must not change its type
        while (!models[lane].started && models[lane].join_number == number)
          clk_sync();
        repeat (8)
          clk_sync();
        set_config(lane, 2'(rng.below(4)));
      end
      else if (rng.chance(10)) begin
        write_register(lane_base(lane) + 12'h04, {28'd0, CLEAR_HALT});
      end
    end
  endtask

  // the sustained workload, in which every lane holds results and both ports take a beat each cycle
  task automatic test_workload();
    random_source rng;
    join_spec spec;
    int tuples;
    int figure;
    watchdog_cycles = 30000;
    rng = new(64'(seed) * 77 + 5);
    for (int lane = 0; lane < LANES; lane++)
      set_config(lane, lane % 2 == 0 ? JOIN_INNER : JOIN_LEFT_OUTER);
    hold_sources(1);
    for (int lane = 0; lane < LANES; lane++) begin
      spec = new(rng, config_copy[lane]);
      begin
        bit [63:0] key;
        key = rng.next() >> 4;
        for (int slot = 0; slot < 52; slot++) begin
          spec.add(0, key, rng.chance(8) ? 0 : rng.range(2, 4));
          spec.add(1, key, rng.chance(8) ? 0 : rng.range(4, 12));
          key += 64'(rng.range(1, 1000));
        end
      end
      spec.close_both();
      push_join(lane, spec);
    end
    clk_sync();
    hold_sources(0);
    fairness_on = 1;
    open_window(400);
    fairness_on = 0;
    tuples = window_port_tuples[1][0] + window_port_tuples[1][1] - window_port_tuples[0][0] - window_port_tuples[0][1];
    figure = window_rate(tuples);
    print_figure("engine_tuples_per_kcycle", figure);
    print_figure("workload_begin_ns", int'(half_low + window_begin * period_ns));
    print_figure("workload_end_ns", int'(half_low + window_end * period_ns));
    if (figure < ENGINE_TUPLES_BOUND)
      fail($sformatf("engine_tuples_per_kcycle %0d is below %0d", figure, ENGINE_TUPLES_BOUND));
    wait_all_quiet();
    check_all_counters();
  endtask

  task automatic test_joins();
    random_source rng;
    int pause_percent;
    watchdog_cycles = 150000;
    rng = new(64'(seed) * 31 + 7);
    pause_percent = seed % 3 == 0 ? 5 : 30;
    set_ready(0, READY_RANDOM, 40 + 20 * (seed % 3));
    set_ready(1, READY_RANDOM, 75);
    bready_percent = 40;
    rready_percent = 40;

    // every directed case in every join type, spread over the lanes
    on_all_lanes(WORK_DIRECTED);
    wait_all_quiet();
    check_all_counters();

    // A CONFIG write while a join replays leaves that join's type and applies to the next one,
    // whose beats are offered only after the write is answered. The later outer records of key 40
    // replay the whole group after both sides have ended at the port.
    begin
      join_spec first;
      join_spec second;
      set_config(3, JOIN_INNER);
      first = new(rng, JOIN_INNER);
      first.add(0, 40, 3);
      first.close(0, 0);
      first.add(1, 40, 200);
      first.close(1, 0);
      second = new(rng, JOIN_ANTI);
      second.add(0, 41, 1);
      second.add(0, 42, 1);
      second.close(0, 0);
      second.add(1, 41, 1);
      second.close(1, 0);
      push_join(3, first);
      while (!inputs_idle(3))
        clk_sync();
      set_config(3, JOIN_ANTI);
      if (models[3].ends_seen >= models[3].joins_opened)
        fail("lane 3 ended its replay before the CONFIG write, so the write did not fall inside the join");
      push_join(3, second);
      wait_lane_quiet(3);
    end

    work_pause_percent = pause_percent;
    on_all_lanes(WORK_RANDOM);
    wait_all_quiet();
    check_all_counters();
  endtask

  task automatic expect_halt_settled(int lane, int inner_before);
    int outer_seen;
    int inner_seen;
    int waited;
    waited = 0;
    while (inner_records[lane] < inner_before) begin
      clk_sync();
      waited++;
      if (waited > 5000) begin
        fail($sformatf("lane %0d took only %0d of %0d inner records before its halt", lane, inner_records[lane], inner_before));
        return;
      end
    end
    repeat (100)
      clk_sync();
    expect_status(lane, 1, 1);
    if (!models[lane].halted)
      fail($sformatf("lane %0d: the model did not predict the halt", lane));
    if (inner_records[lane] - inner_before > HALT_INPUT_SLACK)
      fail($sformatf("lane %0d took %0d inner records after the 257th of its group", lane, inner_records[lane] - inner_before));
    outer_seen = outer_taken[lane];
    inner_seen = inner_taken[lane];
    repeat (300)
      clk_sync();
    if (outer_taken[lane] != outer_seen || inner_taken[lane] != inner_seen)
      fail($sformatf("halted lane %0d kept taking beats: outer %0d to %0d, inner %0d to %0d", lane, outer_seen,
                     outer_taken[lane], inner_seen, inner_taken[lane]));
  endtask

  // A join whose records reach the lane's inputs in the given cycles, counted from 1 at the first
  // cycle in which the lane can take a beat. The stream slice passes each beat one cycle after the
  // port takes it, so the gaps at the port are the gaps at the lane. The last record of a side
  // carries its tlast.
  function automatic join_spec timed_join(random_source rng, bit [1:0] kind, bit [63:0] outer_keys[$],
                                          int outer_cycles[$], bit [63:0] inner_keys[$], int inner_cycles[$]);
    join_spec spec;
    spec = new(rng, kind);
    foreach (outer_keys[i]) begin
      spec.add(0, outer_keys[i], 1);
      spec.outer[i].gap = outer_cycles[i] - (i == 0 ? 1 : outer_cycles[i - 1] + 1);
    end
    foreach (inner_keys[i]) begin
      spec.add(1, inner_keys[i], 1);
      spec.inner[i].gap = inner_cycles[i] - (i == 0 ? 1 : inner_cycles[i - 1] + 1);
    end
    spec.close(0, 0);
    spec.close(1, 0);
    return spec;
  endfunction

  // both sides of an idle lane start in the same cycle
  task automatic send_timed(int lane, join_spec spec, bit unsorted = 0);
    wait_lane_quiet(lane);
    source_hold[lane] = 1;
    send_join(lane, spec, unsorted);
    clk_sync();
    source_hold[lane] = 0;
    wait_lane_quiet(lane);
  endtask

  // The counterexamples of the bank protocol, section Counterexamples, in their exact cycles, with
  // keys 7 and 9. The sweep after them moves the next inner record of the key from the hand-over to
  // the first live tuple, over groups of one to four records written when the outer record meets them.
  task automatic bank_counterexamples(int lane);
    random_source rng;
    rng = new(64'(seed) * 10 + 8);
    send_timed(lane, timed_join(rng, JOIN_INNER, '{7}, '{1}, '{7, 7, 7, 7, 9}, '{1, 2, 3, 4, 5}));
    send_timed(lane, timed_join(rng, JOIN_INNER, '{7, 7}, '{3, 6}, '{7, 7, 7, 9}, '{1, 2, 4, 5}));
    send_timed(lane, timed_join(rng, JOIN_INNER, '{7, 7}, '{3, 6}, '{7, 7, 7, 9}, '{1, 2, 3, 4}));
    for (int kind = 0; kind < 2; kind++) begin
      for (int written = 1; written <= 4; written++) begin
        for (int delay = 0; delay <= written + 3; delay++) begin
          bit [63:0] inner_keys[$];
          int inner_cycles[$];
          inner_keys.delete();
          inner_cycles.delete();
          for (int i = 1; i <= written; i++) begin
            inner_keys.push_back(7);
            inner_cycles.push_back(i);
          end
          inner_keys.push_back(7);
          inner_cycles.push_back(written + 1 + delay);
          inner_keys.push_back(9);
          inner_cycles.push_back(written + 2 + delay);
          send_timed(lane, timed_join(rng, 2'(kind), '{7, 7}, '{written + 1, written + delay + 4}, inner_keys,
                                      inner_cycles));
        end
      end
    end
  endtask

  // The 257th record of a key that no outer record holds halts the lane, which then takes nothing
  // until CLEAR_HALT, and afterwards drains the join to its end beat.
  task automatic halt_and_clear(int lane, bit [1:0] kind);
    random_source rng;
    join_spec spec;
    logic [31:0] data;
    logic [1:0] response;
    rng = new(64'(seed) * 10 + 64'(lane) * 100 + 4);
    spec = new(rng, kind);
    spec.add(0, 3, 1);
    spec.add(0, 8, 1);
    spec.add(0, 9, 1);
    spec.close(0, 0);
    spec.add(1, 3, 1);
    spec.add(1, 7, 264);
    spec.add(1, 8, 1);
    spec.inner[spec.inner.size() - 1].gap = 200;
    spec.add(1, 9, 1);
    spec.inner[spec.inner.size() - 1].gap = 100;
    spec.close(1, 0);
    send_join(lane, spec);
    expect_halt_settled(lane, inner_records[lane] + 258);
    write_register(lane_base(lane) + 12'h04, {28'd0, CLEAR_HALT});
    axi_read(lane_base(lane) + 12'h08, data, response);
    if (data[1] !== 1'b0)
      fail($sformatf("lane %0d STATUS read %08h after CLEAR_HALT", lane, data));
    wait_lane_quiet(lane);
    spec = random_join(rng, kind, 8, 2, 3, 0, 1, 0);
    send_join(lane, spec);
  endtask

  task automatic test_groups();
    watchdog_cycles = 40000;
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    fork
      begin
        // unique keys at full rate, then one-record groups back to back
        random_source rng;
        join_spec spec;
        bit [63:0] key;
        rng = new(64'(seed) * 10 + 1);
        spec = new(rng, JOIN_INNER);
        key = 100;
        for (int i = 0; i < 400; i++) begin
          spec.add(rng.below(2) == 1, key, 1);
          key += 64'(rng.range(1, 3));
        end
        spec.close_both();
        send_join(0, spec);
        for (int kind = 0; kind < 4; kind++) begin
          spec = new(rng, 2'(kind));
          key = 7;
          for (int i = 0; i < 150; i++) begin
            if (kind == 1 && i % 5 == 0 || !rng.chance(10))
              spec.add(0, key, 1);
            if (kind == 1 && i % 7 == 0 || !rng.chance(10))
              spec.add(1, key, 1);
            key += 1;
          end
          spec.close_both();
          send_join(0, spec);
        end
      end
      begin
        // groups of 1, 255 and 256 records, each replayed more than once
        random_source rng;
        join_spec spec;
        rng = new(64'(seed) * 10 + 2);
        for (int kind = 0; kind < 2; kind++) begin
          spec = new(rng, 2'(kind));
          spec.add(1, 20, 1);
          spec.add(0, 20, 2);
          spec.add(1, 21, 255);
          spec.add(0, 21, 2);
          spec.add(1, 22, 256);
          spec.add(0, 22, 3);
          spec.add(0, 23, 1);
          spec.add(1, 24, 256);
          spec.add(1, 25, 1);
          spec.add(0, 25, 1);
          spec.close_both();
          send_join(1, spec);
        end
      end
      begin
        // several outer duplicates replaying one group
        random_source rng;
        join_spec spec;
        rng = new(64'(seed) * 10 + 3);
        for (int kind = 0; kind < 4; kind++) begin
          spec = new(rng, 2'(kind));
          spec.add(1, 8, 3);
          spec.add(1, 9, 40);
          spec.add(0, 9, 8);
          spec.add(0, 10, 1);
          spec.add(1, 11, 2);
          spec.add(0, 11, 5);
          spec.close_both();
          send_join(2, spec);
        end
      end
      halt_and_clear(4, JOIN_INNER);
      begin
        // a halt with nothing more offered, after which the lane stays busy until the
        // rest of the join has come and been dropped
        random_source rng;
        join_spec spec;
        rng = new(64'(seed) * 10 + 5);
        set_config(5, JOIN_LEFT_OUTER);
        spec = new(rng, JOIN_LEFT_OUTER);
        spec.add(0, 2, 1);
        spec.add(0, 7, 1);
        spec.add(1, 7, 257);
        send_join(5, spec);
        expect_halt_settled(5, 257);
        write_register(lane_base(5) + 12'h04, {28'd0, CLEAR_HALT});
        repeat (20)
          clk_sync();
        expect_status(5, 1, 0);
        spec = new(rng, JOIN_LEFT_OUTER);
        spec.add(0, 7, 2);
        spec.add(0, 8, 1);
        spec.close(0, 1);
        spec.add(1, 7, 30);
        spec.add(1, 8, 2);
        spec.close(1, 0);
        push_join(5, spec);
        wait_lane_quiet(5);
        expect_status(5, 0, 0);
        spec = random_join(rng, JOIN_LEFT_OUTER, 8, 2, 3, 0, 1, 0);
        send_join(5, spec);
      end
      begin
        // a group over 256 that arrives after the outer side has ended is drained
        random_source rng;
        join_spec spec;
        rng = new(64'(seed) * 10 + 6);
        for (int kind = 0; kind < 4; kind += 3) begin
          spec = new(rng, 2'(kind));
          spec.add(0, 1, 1);
          spec.close(0, 0);
          spec.add(1, 2, 1);
          spec.add(1, 5, 300);
          spec.inner[1].gap = 40;
          spec.add(1, 6, 1);
          spec.close(1, 0);
          send_join(6, spec);
        end
        wait_lane_quiet(6);
        expect_status(6, 0, 0);
      end
      begin
        // back-to-back single records that all match, in a left outer join
        random_source rng;
        join_spec spec;
        rng = new(64'(seed) * 10 + 7);
        spec = new(rng, JOIN_LEFT_OUTER);
        for (int i = 0; i < 300; i++) begin
          spec.add(0, 64'(1000 + i), 1);
          spec.add(1, 64'(1000 + i) + (i % 9 == 0 ? 64'd1 : 64'd0), 1);
        end
        spec.close_both();
        send_join(7, spec);
      end
    join
    wait_all_quiet();
    bank_counterexamples(0);

    // a halt on every lane, in every join type
    fork
      halt_and_clear(0, JOIN_INNER);
      halt_and_clear(1, JOIN_LEFT_OUTER);
      halt_and_clear(2, JOIN_SEMI);
      halt_and_clear(3, JOIN_ANTI);
      halt_and_clear(4, JOIN_LEFT_OUTER);
      halt_and_clear(5, JOIN_SEMI);
      halt_and_clear(6, JOIN_ANTI);
      halt_and_clear(7, JOIN_INNER);
    join
    wait_all_quiet();
    check_all_counters();
  endtask

  // unsorted joins

  // Keys of a few values in any order on both sides, so that each side goes down as often as up, with
  // bursts that let both banks fill before the outer record that meets them comes. Each draw is a
  // statement of its own.
  function automatic join_spec unsorted_join(random_source rng, bit [1:0] kind);
    join_spec spec;
    bit [63:0] base;
    bit [63:0] key;
    int records;
    int count;
    spec = new(rng, kind);
    spec.discard_percent = 5;
    base = rng.chance(10) ? 64'd0 : rng.next() >> 8;
    for (int side = 0; side < 2; side++) begin
      records = rng.range(0, side == 1 ? 8 : 5);
      for (int i = 0; i < records; i++) begin
        key = base + 64'(rng.below(5));
        count = rng.range(1, side == 1 ? 3 : 2);
        spec.add(side == 1, key, count);
      end
    end
    foreach (spec.outer[i])
      spec.outer[i].gap = burst_gap(rng, 25);
    foreach (spec.inner[i])
      spec.inner[i].gap = burst_gap(rng, 25);
    spec.close(0, rng.chance(30));
    spec.close(1, rng.chance(30));
    return spec;
  endfunction

  // Inner records in cycles 1 to 6 leave a stored group above or at the outer key in each bank, with
  // an inner record of the outer key waiting at the head to open a group. The outer record of that
  // key comes at each stage of the loading.
  task automatic unsorted_directed(int lane, random_source rng);
    localparam bit [63:0] KEY = 64'h0000_5A17_0000_0100;
    bit [63:0] inner_keys[$];
    bit [63:0] outer_keys[$];
    for (int shape = 0; shape < 6; shape++) begin
      case (shape)
        0: inner_keys = '{KEY + 1, KEY + 1, KEY + 2, KEY + 2, KEY, KEY + 3};
        1: inner_keys = '{KEY + 2, KEY + 2, KEY + 1, KEY + 1, KEY, KEY + 3};
        2: inner_keys = '{KEY, KEY, KEY + 2, KEY + 2, KEY, KEY + 3};
        3: inner_keys = '{KEY - 1, KEY - 1, KEY + 2, KEY + 2, KEY, KEY + 3};
        4: inner_keys = '{KEY + 1, KEY + 2, KEY, KEY, KEY + 1, KEY};
        default: inner_keys = '{KEY + 2, KEY, KEY + 1, KEY, KEY - 1, KEY};
      endcase
      outer_keys = shape < 4 ? '{KEY, KEY + 3} : '{KEY + 3, KEY + 1, KEY};
      for (int kind = 0; kind < 4; kind++) begin
        foreach (outer_keys[when]) begin
          int outer_cycles[$];
          outer_cycles.delete();
          foreach (outer_keys[i])
            outer_cycles.push_back(i == 0 ? 3 + 3 * when : outer_cycles[i - 1] + 1);
          send_timed(lane, timed_join(rng, 2'(kind), outer_keys, outer_cycles, inner_keys, '{1, 2, 3, 4, 5, 6}), 1);
        end
        send_timed(lane, timed_join(rng, 2'(kind), outer_keys, '{20, 21, 22}, inner_keys, '{1, 2, 3, 4, 5, 6}), 1);
      end
    end
  endtask

  // Joins with unsorted sides among sorted ones, whose results the model checks in full. The outer
  // and inner counters count every record, and the match counter is left unchecked.
  task automatic unsorted_lane(int lane);
    random_source rng;
    bit [1:0] kind;
    int slots;
    rng = new(64'(seed) * 50 + 64'(lane) + 3);
    unsorted_directed(lane, rng);
    for (int n = 0; n < 40; n++) begin
      kind = 2'(rng.below(4));
      if (rng.chance(25)) begin
        slots = rng.range(1, 5);
        send_join(lane, random_join(rng, kind, slots, 2, 3, 10, 3, 5));
      end
      else begin
        send_join(lane, unsorted_join(rng, kind), 1);
      end
    end
    wait_lane_quiet(lane);
  endtask

  task automatic test_unsorted();
    int outer_base[LANES];
    int inner_base[LANES];
    bit [47:0] counts[3];
    logic [1:0] response;
    watchdog_cycles = 60000;
    set_ready(0, READY_RANDOM, 80);
    set_ready(1, READY_RANDOM, 80);
    wait_all_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(lane_base(lane) + 12'h04, {28'd0, CLEAR_COUNTERS});
      outer_base[lane] = outer_records[lane];
      inner_base[lane] = inner_records[lane];
    end
    unsorted_allowed = 1;
    fork
      unsorted_lane(0);
      unsorted_lane(1);
      unsorted_lane(2);
      unsorted_lane(3);
      unsorted_lane(4);
      unsorted_lane(5);
      unsorted_lane(6);
      unsorted_lane(7);
    join
    wait_all_quiet();
    unsorted_allowed = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      expect_status(lane, 0, 0);
      axi_write(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT}, 4'hF, response, 0, 0);
      read_shadows(lane, counts);
      $display("lane %0d: %0d unsorted joins with %0d tuples, %0d outer and %0d inner records counted", lane,
               unsorted_ends[lane], unsorted_tuples[lane], counts[COUNTER_OUTER], counts[COUNTER_INNER]);
      if (counts[COUNTER_OUTER] != 48'(outer_records[lane] - outer_base[lane])
          || counts[COUNTER_INNER] != 48'(inner_records[lane] - inner_base[lane]))
        fail($sformatf("lane %0d counted %0d outer and %0d inner records, expected %0d and %0d", lane,
                       counts[COUNTER_OUTER], counts[COUNTER_INNER], outer_records[lane] - outer_base[lane],
                       inner_records[lane] - inner_base[lane]));

      // the model takes the counters again from zero
      write_register(lane_base(lane) + 12'h04, {28'd0, CLEAR_COUNTERS});
      write_register(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT});
      check_shadows(lane);
    end
  endtask

  task automatic latency_lane(int lane, int joins);
    random_source rng;
    join_spec spec;
    bit [1:0] kind;
    int slots;
    rng = new(64'(seed) * 20 + 64'(lane));
    for (int n = 0; n < joins; n++) begin
      kind = 2'(rng.below(4));
      slots = rng.range(1, 6);
      spec = random_join(rng, kind, slots, 2, 3, 100, 24, 0);
      spec.pause_min = 12;
      foreach (spec.outer[i])
        spec.outer[i].gap = rng.range(12, 24);
      foreach (spec.inner[i])
        spec.inner[i].gap = rng.range(12, 24);
      send_join(lane, spec);
    end
    wait_lane_quiet(lane);
  endtask

  // the worst latency over everything measured in the run, and the case that gave it
  int    latency_worst;
  string latency_worst_case;
  int    latency_measured;

  // Folds the figure that a lane's model has measured since the last call into the run's worst,
  // and clears it for the next case.
  function automatic int collect_latency(string name, int lane);
    int samples;
    samples = models[lane].latency_samples;
    latency_measured += samples;
    if (samples > 0 && models[lane].latency_max > latency_worst) begin
      latency_worst = models[lane].latency_max;
      latency_worst_case = $sformatf("%s, %s", name, models[lane].latency_worst_text);
    end
    models[lane].latency_max = 0;
    models[lane].latency_samples = 0;
    models[lane].latency_worst_text = "";
    return samples;
  endfunction

  // A directed case whose records are taken in the given cycles, counted from 0, on an idle lane.
  // Its figure is printed and checked on its own.
  task automatic latency_case(string name, int lane, bit [1:0] kind, bit [63:0] outer_keys[$],
                              int outer_cycles[$], bit [63:0] inner_keys[$], int inner_cycles[$]);
    random_source rng;
    int samples;
    int figure;
    rng = new(64'(seed) * 20 + 11);
    foreach (outer_cycles[i])
      outer_cycles[i]++;
    foreach (inner_cycles[i])
      inner_cycles[i]++;
    models[lane].latency_on = 1;
    void'(collect_latency("", lane));
    send_timed(lane, timed_join(rng, kind, outer_keys, outer_cycles, inner_keys, inner_cycles));
    figure = models[lane].latency_max;
    samples = collect_latency(name, lane);
    $display("latency case %s: %0d cycles over %0d tuples", name, figure, samples);
    if (samples == 0)
      fail($sformatf("latency case %s measured no tuple", name));
    else if (figure > LATENCY_BOUND)
      fail($sformatf("latency case %s: %0d cycles, above %0d", name, figure, LATENCY_BOUND));
  endtask

  // An unmatched tuple waits for the first inner record with a greater key or the inner tlast beat,
  // which is taken long after the outer records, so that everything before it has settled in the
  // lane. Outer records that give no tuple wait ahead of the tuple's own record.
  task automatic latency_directed(int lane);
    localparam bit [63:0] KEY = 64'h0000_7A31_0000_0040;
    string counts[4];
    counts = '{"no", "one", "two", "three"};
    for (int waiting = 3; waiting >= 0; waiting--) begin
      bit [63:0] outer_keys[$];
      int outer_cycles[$];
      outer_keys.delete();
      outer_cycles.delete();
      for (int i = 0; i <= waiting; i++) begin
        outer_keys.push_back(i < waiting ? KEY : KEY + 1);
        outer_cycles.push_back(i);
      end
      latency_case($sformatf("anti join, %s outer K matched ahead of K+1", counts[waiting]), lane, JOIN_ANTI,
                   outer_keys, outer_cycles, '{KEY - 1, KEY}, '{0, 60});
    end

    // the first outer record meets its group while it loads
    latency_case("inner join, two outer K-1 unmatched ahead of K", lane, JOIN_INNER,
                 '{KEY - 2, KEY - 1, KEY - 1, KEY}, '{0, 1, 2, 3}, '{KEY - 2, KEY - 2, KEY - 2, KEY}, '{0, 1, 2, 60});
    latency_case("inner join, one outer K-1 unmatched ahead of K", lane, JOIN_INNER,
                 '{KEY - 2, KEY - 1, KEY}, '{0, 1, 2}, '{KEY - 2, KEY - 2, KEY - 2, KEY}, '{0, 1, 2, 60});

    // inner groups to pass wait in the lane and its stream slice when the outer record comes
    for (int kind = 0; kind < 2; kind++)
      latency_case($sformatf("%s join, four inner groups to pass ahead of K+4", join_name(2'(kind))),
                   lane, 2'(kind), '{KEY + 4}, '{30}, '{KEY, KEY + 1, KEY + 2, KEY + 3, KEY + 4}, '{0, 1, 2, 3, 4});
  endtask

  // Sorted keys drawn from a few values, so that equal keys repeat.
  function automatic void sorted_keys(random_source rng, bit [63:0] base, int spread, int count,
                                      ref bit [63:0] keys[$]);
    keys.delete();
    for (int i = 0; i < count; i++)
      keys.push_back(base + 64'(rng.below(spread + 1)));
    keys.sort();
  endfunction

  // A beat starts a burst after a long gap now and then, so that records and whole groups pile up in
  // the stream slices, the input heads and the banks before the record that decides them comes.
  function automatic int burst_gap(random_source rng, int percent);
    return rng.chance(percent) ? rng.range(12, 48) : 0;
  endfunction

  function automatic join_spec stress_join(random_source rng, bit [1:0] kind);
    join_spec spec;
    bit [63:0] base;
    bit [63:0] keys[$];
    bit [63:0] own;
    int waiting;
    int spread;
    int count;
    spec = new(rng, kind);
    base = rng.chance(10) ? 64'd3 : rng.next() >> 8;
    if (rng.chance(50)) begin
      // Both sides in bursts over a few keys. Each draw is a statement of its own, since
      // simulators order the arguments of a call differently.
      spread = rng.range(0, 3);
      count = rng.range(1, 6);
      sorted_keys(rng, base, spread, count, keys);
      foreach (keys[i]) begin
        spec.add(0, keys[i], 1);
        spec.outer[i].gap = burst_gap(rng, 30);
      end
      spread = rng.range(0, 4);
      count = rng.range(0, 9);
      sorted_keys(rng, base, spread, count, keys);
      foreach (keys[i]) begin
        spec.add(1, keys[i], 1);
        spec.inner[i].gap = burst_gap(rng, 30);
      end
    end
    else begin
      // Up to three outer records that give no tuple wait ahead of a tuple's own record, and
      // groups to pass wait on the inner side. The inner record that decides them comes last.
      waiting = rng.range(0, 3);
      own = base + 64'd4;
      spec.add(0, base + 64'd3, waiting);
      spec.add(0, own, rng.range(1, 2));
      if (rng.chance(30))
        spec.add(0, own + 64'd1, 1);
      for (int key = 0; key < 3; key++) begin
        if (rng.chance(50))
          spec.add(1, base + 64'(key), rng.range(1, 3));
      end
      if (kind == JOIN_ANTI)
        spec.add(1, base + 64'd3, rng.range(1, 3));
      if (kind != JOIN_ANTI || rng.chance(30))
        spec.add(1, own, rng.range(1, 3));
      foreach (spec.outer[i])
        spec.outer[i].gap = i == 0 ? 0 : burst_gap(rng, 10);
      foreach (spec.inner[i])
        spec.inner[i].gap = i == 0 ? 0 : burst_gap(rng, 10);
      if (spec.inner.size() > 0 && rng.chance(70))
        spec.inner[spec.inner.size() - 1].gap = rng.range(20, 60);
      else if (rng.chance(50))
        spec.outer[0].gap = rng.range(20, 60);
    end
    // a separate end beat comes after a long gap now and then
    spec.pause_percent = 30;
    spec.pause_min = 12;
    spec.pause_max = 48;
    spec.close(0, rng.chance(30));
    spec.close(1, rng.chance(30));
    // each side of the next join starts after a gap, so that most joins find their lane settled
    if (spec.outer.size() > 0 && rng.chance(80))
      spec.outer[0].gap += rng.range(10, 40);
    if (spec.inner.size() > 0 && rng.chance(80))
      spec.inner[0].gap += rng.range(10, 40);
    return spec;
  endfunction

  task automatic stress_lane(int lane, int joins);
    random_source rng;
    rng = new(64'(seed) * 20 + 64'(lane) + 300);
    for (int n = 0; n < joins; n++)
      send_join(lane, stress_join(rng, 2'(rng.below(4))));
    wait_lane_quiet(lane);
  endtask

  // Many short joins of every type, on two lanes at a time with one on each result port, so that
  // no other lane delays a measured tuple at the merge.
  task automatic latency_stress();
    int figure;
    for (int lane = 0; lane < 4; lane++) begin
      models[lane].latency_on = 1;
      models[lane + 4].latency_on = 1;
      fork
        stress_lane(lane, 40);
        stress_lane(lane + 4, 40);
      join
      for (int side = 0; side < 2; side++) begin
        figure = models[lane + 4 * side].latency_max;
        $display("latency stress on lane %0d: %0d cycles over %0d tuples, %s", lane + 4 * side, figure,
                 models[lane + 4 * side].latency_samples, models[lane + 4 * side].latency_worst_text);
        void'(collect_latency("stress", lane + 4 * side));
      end
    end
  endtask

  task automatic test_latency();
    random_source rng;
    join_spec spec;
    int samples;
    int replay_samples;
    watchdog_cycles = 40000;
    latency_worst = 0;
    latency_worst_case = "";
    latency_measured = 0;
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    models[1].latency_on = 1;
    models[6].latency_on = 1;
    fork
      latency_lane(1, 30);
      latency_lane(6, 30);
    join
    void'(collect_latency("random joins", 1));
    void'(collect_latency("random joins", 6));

    // review case R1, with an outer record that waits while its group loads with a pause
    // inside it, and one that arrives in the middle of a group being loaded
    models[2].latency_on = 1;
    rng = new(64'(seed) * 20 + 9);
    spec = new(rng, JOIN_INNER);
    spec.add(0, 7, 1);
    spec.add(0, 20, 1);
    spec.outer[1].gap = 400;
    spec.close(0, 0);
    spec.add(1, 3, 1);
    spec.add(1, 7, 80);
    spec.add(1, 7, 60);
    spec.inner[81].gap = 60;
    spec.add(1, 7, 60);
    spec.inner[141].gap = 40;
    spec.add(1, 9, 1);
    spec.close(1, 0);
    send_join(2, spec);
    spec = new(rng, JOIN_INNER);
    spec.add(1, 7, 100);
    spec.add(1, 7, 100);
    spec.inner[100].gap = 80;
    spec.add(1, 9, 1);
    spec.close(1, 0);
    spec.add(0, 7, 2);
    spec.outer[0].gap = 140;
    spec.close(0, 0);
    send_join(2, spec);
    wait_lane_quiet(2);
    replay_samples = collect_latency("review case R1", 2);

    // three unmatched outer records of an inner join wait ahead of a tuple's outer record, and the
    // inner record that decides them all arrives last
    models[0].latency_on = 1;
    spec = new(rng, JOIN_INNER);
    spec.add(0, 5, 3);
    spec.add(0, 9, 1);
    spec.close(0, 1);
    spec.add(1, 3, 1);
    spec.add(1, 4, 1);
    spec.add(1, 9, 1);
    spec.inner[2].gap = 40;
    spec.close(1, 0);
    send_join(0, spec);
    wait_lane_quiet(0);
    void'(collect_latency("three unmatched outer records", 0));

    latency_directed(3);
    latency_stress();

    samples = latency_measured;
    print_figure("lane_latency_cycles", latency_worst);
    $display("latency: %0d tuples measured, %0d in the replay case, worst %0d in %s", samples, replay_samples,
             latency_worst, latency_worst_case);
    if (latency_worst > LATENCY_BOUND)
      fail($sformatf("lane_latency_cycles %0d is above %0d", latency_worst, LATENCY_BOUND));
    if (samples < 40 || replay_samples < 3)
      fail($sformatf("the latency run measured too few tuples: %0d, %0d in the replay case", samples, replay_samples));
    check_all_counters();
  endtask

  task automatic test_rate();
    random_source rng;
    join_spec spec;
    bit [63:0] key;
    int figure;
    watchdog_cycles = 30000;
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    rng = new(64'(seed) * 40 + 1);

    // records of one lane, with inputs always valid and no key matching
    spec = new(rng, JOIN_INNER);
    key = rng.next() >> 8;
    for (int i = 0; i < 3000; i++) begin
      spec.add(rng.below(2) == 1, key, 1);
      key += 64'(rng.range(1, 5));
    end
    spec.close_both();
    source_hold[3] = 1;
    send_join(3, spec);
    clk_sync();
    source_hold[3] = 0;
    open_window(200);
    figure = window_rate(window_lane_records[1][3] - window_lane_records[0][3]);
    print_figure("lane_records_per_kcycle", figure);
    if (figure < LANE_RECORDS_BOUND)
      fail($sformatf("lane_records_per_kcycle %0d is below %0d", figure, LANE_RECORDS_BOUND));
    wait_lane_quiet(3);

    // tuples of one lane replaying groups of 64 records for four outer duplicates
    spec = new(rng, JOIN_INNER);
    key = rng.next() >> 8;
    for (int i = 0; i < 12; i++) begin
      spec.add(1, key, 64);
      spec.add(0, key, 4);
      key += 64'(rng.range(1, 5));
    end
    spec.close_both();
    source_hold[5] = 1;
    send_join(5, spec);
    clk_sync();
    source_hold[5] = 0;
    open_window(200);
    figure = window_rate(window_lane_tuples[1][5] - window_lane_tuples[0][5]);
    print_figure("lane_tuples_per_kcycle", figure);
    if (figure < LANE_TUPLES_BOUND)
      fail($sformatf("lane_tuples_per_kcycle %0d is below %0d", figure, LANE_TUPLES_BOUND));
    wait_lane_quiet(5);
    check_counters(3);
    check_counters(5);
  endtask

  // discarded beats

  // Starts the lane's next join with recording of its results, and waits until they have all left.
  task automatic record_join(int lane, join_spec spec);
    wait_lane_quiet(lane);
    source_hold[lane] = 1;
    send_join(lane, spec);
    arrivals[lane].delete();
    first_take[lane] = -1;
    recording[lane] = 1;
    clk_sync();
    source_hold[lane] = 0;
    wait_lane_quiet(lane);
    recording[lane] = 0;
  endtask

  // The tuples of one outer record are one replay, and follow at one a cycle.
  task automatic check_replays(string name, int lane);
    int record;
    int first;
    longint start;
    start = first_take[lane];
    record = 0;
    first = 0;
    for (int i = 1; i < arrivals[lane].size(); i++) begin
      logic [196:0] beat;
      logic [196:0] previous;
      beat = arrivals[lane][i].beat;
      previous = arrivals[lane][i - 1].beat;
      if (beat[196] || previous[196] || beat[127:64] != previous[127:64]) begin
        record++;
        first = i;
      end
      else if (arrivals[lane][i].cycle != arrivals[lane][i - 1].cycle + 1) begin
        fail($sformatf("%s: tuple %0d of outer record %0d valid in cycle %0d, expected %0d (cycles from the first beat taken)",
                       name, i - first, record, arrivals[lane][i].cycle - start,
                       arrivals[lane][i - 1].cycle + 1 - start));
      end
    end
  endtask

  // Inner records of key K in cycles 0 to 5, a discarded beat or a cycle without tvalid in cycle 6,
  // then ten more records of K and one of K+1, as the lane takes them. Outer K and K come in cycles
  // 4 and 5, so that the first outer record meets the group while it loads. The inner input stalls
  // while the stored part replays, and the beats behind it wait in the stream slice.
  task automatic replay_past_discard(int lane, bit [1:0] kind, bit idle);
    localparam bit [63:0] KEY = 64'h0000_0D15_CA7D_0000;
    random_source rng;
    join_spec spec;
    string name;
    rng = new(64'(seed) * 70 + 64'(kind) * 2 + 64'(idle));
    spec = new(rng, kind);
    spec.add(1, KEY, 6);
    if (!idle)
      spec.add_discard(1);
    spec.add(1, KEY, 10);
    if (idle)
      spec.inner[6].gap = 1;
    spec.add(1, KEY + 1, 1);
    spec.close(1, 0);
    spec.add(0, KEY, 2);
    spec.outer[0].gap = 4;
    spec.close(0, 0);
    if (idle)
      name = $sformatf("%s join, a cycle without tvalid in inner cycle 6", join_name(kind));
    else
      name = $sformatf("%s join, a discarded beat in inner cycle 6", join_name(kind));
    record_join(lane, spec);
    if (arrivals[lane].size() != 33)
      fail($sformatf("%s: %0d beats, expected 32 tuples and the end beat", name, arrivals[lane].size()));
    else
      $display("%s: tuples of the first outer record in cycles %0d to %0d, tuple 6 in cycle %0d", name,
               arrivals[lane][0].cycle - first_take[lane], arrivals[lane][15].cycle - first_take[lane],
               arrivals[lane][6].cycle - first_take[lane]);
    check_replays(name, lane);
  endtask

  // Builds a join with discarded beats among its records, and the same join with a cycle without
  // tvalid in each of their places. The second follows the first's takes, so that its idle cycle
  // falls in the cycle in which the first's discarded beat is taken even when the port stalls.
  task automatic discard_pair(random_source rng, join_spec base, int percent, int partner_lane,
                              output join_spec with_beats, output join_spec with_idle);
    stream_beat_t beats[$];
    stream_beat_t beat;
    int count;
    with_beats = new(rng, base.join_type);
    with_idle = new(rng, base.join_type);
    for (int side = 0; side < 2; side++) begin
      beats = side == 1 ? base.inner : base.outer;
      count = discards_taken[partner_lane][side];
      foreach (beats[i]) begin
        for (int n = 0; i > 0 && n < 3 && rng.chance(percent); n++) begin
          beat.key = rng.next();
          beat.row = rng.next();
          beat.user = 1;
          beat.last = 0;
          beat.gap = rng.chance(20) ? rng.range(1, 3) : 0;
          beat.partner_discards = 0;
          with_beats.push(side == 1, beat);
          count++;
        end
        beat = beats[i];
        with_beats.push(side == 1, beat);
        beat.partner_discards = count;
        with_idle.push(side == 1, beat);
      end
    end
  endtask

  function automatic string arrival_text(arrival_t arrival);
    return beat_text(arrival.beat[191:0], arrival.beat[192], arrival.beat[196]);
  endfunction

  // Lane a gets the join with discarded beats and lane b the one with idle cycles, both starting in
  // one cycle. Every tuple and end beat must leave in the same cycle of the join.
  task automatic discard_differential(int a, int b, join_spec base, int percent, random_source rng);
    join_spec with_beats;
    join_spec with_idle;
    wait_lane_quiet(a);
    wait_lane_quiet(b);
    source_hold[a] = 1;
    source_hold[b] = 1;
    discard_pair(rng, base, percent, a, with_beats, with_idle);
    send_join(a, with_beats);
    send_join(b, with_idle);
    foreach (arrivals[lane]) begin
      arrivals[lane].delete();
      first_take[lane] = -1;
    end
    recording[a] = 1;
    recording[b] = 1;
    partner[b] = a;
    clk_sync();
    source_hold[a] = 0;
    source_hold[b] = 0;
    wait_lane_quiet(a);
    wait_lane_quiet(b);
    recording[a] = 0;
    recording[b] = 0;
    partner[b] = -1;
    if (first_take[a] != first_take[b])
      fail($sformatf("lanes %0d and %0d took the first beat of a join in cycles %0d and %0d", a, b, first_take[a],
                     first_take[b]));
    for (int i = 0; i < arrivals[a].size() || i < arrivals[b].size(); i++) begin
      if (i >= arrivals[a].size() || i >= arrivals[b].size()) begin
        fail($sformatf("%s join: lane %0d with discarded beats gave %0d beats, lane %0d with idle cycles %0d",
                       join_name(base.join_type), a, arrivals[a].size(), b, arrivals[b].size()));
        break;
      end
      if (arrivals[a][i].cycle - first_take[a] != arrivals[b][i].cycle - first_take[b]
          || arrivals[a][i].beat[192:0] !== arrivals[b][i].beat[192:0]
          || arrivals[a][i].beat[196] !== arrivals[b][i].beat[196]) begin
        fail($sformatf("%s join: beat %0d, %s, left lane %0d with discarded beats in cycle %0d, lane %0d with idle cycles in cycle %0d",
                       join_name(base.join_type), i, arrival_text(arrivals[a][i]), a,
                       arrivals[a][i].cycle - first_take[a], b, arrivals[b][i].cycle - first_take[b]));
        break;
      end
    end
  endtask

  // Once a side has ended, its input takes at most two beats of the next join before the join's end
  // beat is queued, discarded beats included. The next join offers many of them, right behind the
  // first join or after a delay in which the side's stream slice is empty. In the third variant the
  // caller holds the lane's result port.
  task automatic closed_lane_discards(int lane, int variant, int delay);
    localparam bit [63:0] KEY = 64'h0000_0000_00C1_05ED;
    random_source rng;
    join_spec first;
    join_spec second;
    int outer_base;
    int inner_base;
    int early[2];
    string name;
    rng = new(64'(seed) * 80 + 64'(lane) * 4 + 64'(variant));
    first = new(rng, JOIN_INNER);
    second = new(rng, JOIN_INNER);
    case (variant)
      0: begin
        name = "outer side ended, inner side open";
        first.add(0, KEY, 1);
        first.close(0, 0);
        first.add(1, KEY - 1, 1);
        first.add(1, KEY, 1);
        first.inner[1].gap = 150;
        first.close(1, 0);
      end
      1: begin
        name = "inner side ended, outer side open";
        first.add(1, KEY, 1);
        first.close(1, 0);
        first.add(0, KEY, 1);
        first.add(0, KEY + 1, 1);
        first.outer[1].gap = 150;
        first.close(0, 0);
      end
      default: begin
        // the end beat waits behind tuples that a stalled result port holds back
        name = "both sides ended, result port stalled";
        first.add(1, KEY, 8);
        first.add(1, KEY + 1, 1);
        first.close(1, 0);
        first.add(0, KEY, 3);
        first.close(0, 0);
      end
    endcase
    for (int n = 0; n < 30; n++) begin
      second.add_discard(0);
      second.add_discard(1);
    end
    second.add(0, KEY + 5, 1);
    second.add(1, KEY + 5, 1);
    second.close(0, 0);
    second.close(1, 0);
    second.outer[0].gap = delay;
    second.inner[0].gap = delay;

    wait_lane_quiet(lane);
    outer_base = outer_taken[lane] + first.outer.size();
    inner_base = inner_taken[lane] + first.inner.size();
    early = '{0, 0};
    send_join(lane, first);
    send_join(lane, second);
    for (int waited = 0; waited < 200; waited++) begin
      clk_sync();
      if (outer_taken[lane] - outer_base > early[0])
        early[0] = outer_taken[lane] - outer_base;
      if (inner_taken[lane] - inner_base > early[1])
        early[1] = inner_taken[lane] - inner_base;
      if (variant == 0 && inner_taken[lane] >= inner_base || variant == 1 && outer_taken[lane] >= outer_base)
        break;
    end
    $display("lane %0d, next join after %0d cycles while %s: %0d outer and %0d inner beats taken early", lane,
             delay, name, early[0], early[1]);
    if (variant == 2 && (outer_taken[lane] < outer_base || inner_taken[lane] < inner_base))
      fail($sformatf("lane %0d, %s: the join's own beats were not all taken while the port stalled", lane, name));
    if (early[0] > 2 || early[1] > 2)
      fail($sformatf("lane %0d, %s: %0d outer and %0d inner beats of the next join taken before the end beat was queued",
                     lane, name, early[0], early[1]));
  endtask

  // every lane, each side alone and both with the result ports held
  task automatic closed_discards_all_lanes();
    for (int step = 0; step < 6; step++) begin
      int variant;
      int delay;
      variant = step % 3;
      delay = step < 3 ? 0 : 12;
      wait_all_quiet();
      if (variant == 2) begin
        set_ready(0, READY_HELD);
        set_ready(1, READY_HELD);
      end
      fork
        closed_lane_discards(0, variant, delay);
        closed_lane_discards(1, variant, delay);
        closed_lane_discards(2, variant, delay);
        closed_lane_discards(3, variant, delay);
        closed_lane_discards(4, variant, delay);
        closed_lane_discards(5, variant, delay);
        closed_lane_discards(6, variant, delay);
        closed_lane_discards(7, variant, delay);
      join
      set_ready(0, READY_ALWAYS);
      set_ready(1, READY_ALWAYS);
    end
    wait_all_quiet();
  endtask

  task automatic test_discards();
    random_source rng;
    join_spec base;
    bit [1:0] kind;
    watchdog_cycles = 40000;
    rng = new(64'(seed) * 70 + 1);
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);

    replay_past_discard(0, JOIN_INNER, 1);
    replay_past_discard(0, JOIN_INNER, 0);
    replay_past_discard(0, JOIN_LEFT_OUTER, 1);
    replay_past_discard(0, JOIN_LEFT_OUTER, 0);

    // the same joins on a lane of each port, in every join type
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 12; n++) begin
        kind = 2'(rng.below(4));
        base = random_join(rng, kind, rng.range(1, 6), 3, 10, 10, 3, 0);
        discard_differential(lane, lane + 4, base, rng.range(5, 30), rng);
      end
    end

    closed_discards_all_lanes();
    check_all_counters();
  endtask

  // review case R2, with one result port stalled for a long time while the other runs
  task automatic test_backpressure();
    int beats_before[2];
    watchdog_cycles = 60000;
    set_ready(0, READY_RANDOM, 80);
    set_ready(1, READY_RANDOM, 80);
    fork
      on_all_lanes(WORK_BACKPRESSURE);
      for (int port = 0; port < 2; port++) begin
      repeat (300)
        clk_sync();
      set_ready(port, READY_HELD);
      repeat (2)
        clk_sync();
      beats_before[0] = port_beats[0];
      beats_before[1] = port_beats[1];
      repeat (800)
        clk_sync();
      if (port_beats[1 - port] - beats_before[1 - port] < 200)
        fail($sformatf("res%0d gave only %0d beats while res%0d stalled", 1 - port,
                       port_beats[1 - port] - beats_before[1 - port], port));
      set_ready(port, READY_RANDOM, 60);
    end
    join
    wait_all_quiet();
    check_all_counters();
  endtask

  task automatic test_registers();
    bit [11:0] unmapped[$];
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    watchdog_cycles = 40000;
    bready_percent = 35;
    rready_percent = 35;

    expect_register(12'h000, ENGINE_ID);
    write_register(12'h000, 32'h0, 4'hF, OKAY);
    expect_register(12'h000, ENGINE_ID);
    expect_register(12'h003, ENGINE_ID);
    expect_register(12'h004, 32'h0);
    write_register(12'h004, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(12'h004, 32'h0);

    // reset values of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(lane_base(lane), 32'h0);
      expect_register(lane_base(lane) + 12'h04, 32'h0);
      expect_register(lane_base(lane) + 12'h08, 32'h0);
      check_shadows(lane);
    end

    // CONFIG holds two bits, written through byte 0 alone
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(lane_base(lane), 32'hFFFF_FFFF);
      expect_register(lane_base(lane), 32'h3);
      write_register(lane_base(lane), 32'h0, 4'hE);
      expect_register(lane_base(lane), 32'h3);
      write_register(lane_base(lane) + 12'h02, 32'hFFFF_FF00 | 32'(lane % 4), 4'h1);
      expect_register(lane_base(lane), 32'(lane % 4));
    end

    // shadow words with byte strobes
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < 6; word++) begin
        write_register(lane_base(lane) + 12'h0C + 12'(4 * word), 32'h1122_3344 + 32'(lane * 16 + word));
        write_register(lane_base(lane) + 12'h0C + 12'(4 * word), 32'hAABB_CCDD, 4'(5 << (word % 2)));
        write_register(lane_base(lane) + 12'h0E + 12'(4 * word), 32'hFFFF_FFFF, 4'(lane % 16));
      end
      check_shadows(lane);
    end

    // read-only registers, a write-only register and a command without its strobe
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(lane_base(lane) + 12'h08, 32'hFFFF_FFFF);
      expect_register(lane_base(lane) + 12'h08, 32'h0);
      write_register(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT | CLEAR_COUNTERS}, 4'hE);
      expect_register(lane_base(lane) + 12'h04, 32'h0);
      check_shadows(lane);
    end

    // unmapped addresses answer SLVERR with zero data and change nothing
    unmapped = '{12'h008, 12'h00C, 12'h040, 12'h0FC, 12'h0FF, 12'h124, 12'h13C, 12'h164, 12'h2E4,
                 12'h2FC, 12'h300, 12'h3FF, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(lane_base(lane), {30'd0, config_copy[lane]});
      check_shadows(lane);
    end

    // address and data in either order or together
    for (int order = 0; order < 3; order++) begin
      axi_write(lane_base(3), 32'(order + 1), 4'h1, response, order);
      if (response !== OKAY)
        fail($sformatf("write with order %0d responded %b", order, response));
      expect_register(lane_base(3), 32'(order + 1));
      axi_write(lane_base(3) + 12'h1C, 32'hC0DE_0000 + 32'(order), 4'hF, response, order);
      check_shadows(3);
    end

    // a write and a read presented together are served write first
    for (int round = 0; round < 4; round++) begin
      bit [11:0] address;
      logic [31:0] value;
      logic [1:0] write_response;
      bit complete;
      address = round < 2 ? lane_base(5) : lane_base(5) + 12'h14;
      value = round < 2 ? 32'(round + 1) : 32'h5A5A_0000 + 32'(round);
      axi_acquire();
      cfg_sync();
      axi_together(1, address, value, 1, address, write_response, read_response, read_data, complete);
      axi_release();
      apply_write(address, value, 4'hF);
      answer_write(address);
      if (!complete || write_response !== OKAY || read_response !== OKAY || read_data !== value)
        fail($sformatf("a write of %08h to %03h beside a read: complete %0d, write %b, read %08h %b", value,
                       address, complete, write_response, read_data, read_response));
    end

    // every bit of each counter loads from its shadow and snapshots back as 0 and as 1
    for (int round = 0; round < 2; round++) begin
      bit [47:0] pattern;
      pattern = round == 0 ? 48'h5555_5555_5555 : 48'hAAAA_AAAA_AAAA;
      for (int lane = 0; lane < LANES; lane++) begin
        preset_shadows(lane, pattern, pattern, pattern);
        write_register(lane_base(lane) + 12'h04, {28'd0, LOAD_COUNTERS});
        preset_shadows(lane, ~pattern, ~pattern, ~pattern);
        write_register(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT});
        check_shadows(lane);
      end
    end

    // a command is seen by the next read, and is exchanged, cleared or loaded together
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(lane_base(lane) + 12'h04, {28'd0, LOAD_COUNTERS});
      check_counters(lane);
    end
    write_register(12'h004, 32'h0, 4'h0, OKAY);
    expect_register(12'h004, 32'h0);
  endtask

  task automatic preset_shadows(int lane, bit [47:0] match_value, bit [47:0] outer_value, bit [47:0] inner_value);
    write_register(lane_base(lane) + 12'h0C, match_value[31:0]);
    write_register(lane_base(lane) + 12'h10, {16'd0, match_value[47:32]});
    write_register(lane_base(lane) + 12'h14, outer_value[31:0]);
    write_register(lane_base(lane) + 12'h18, {16'd0, outer_value[47:32]});
    write_register(lane_base(lane) + 12'h1C, inner_value[31:0]);
    write_register(lane_base(lane) + 12'h20, {16'd0, inner_value[47:32]});
  endtask

  function automatic join_spec counting_join(random_source rng, bit [1:0] kind);
    join_spec spec;
    spec = new(rng, kind);
    spec.discard_percent = 10;
    for (int key = 0; key < 50; key++) begin
      if (key % 5 != 4)
        spec.add(0, 64'(key), 1);
      if (key % 5 != 3)
        spec.add(1, 64'(key), 1);
    end
    spec.close_both();
    return spec;
  endfunction

  task automatic read_shadows(int lane, output bit [47:0] values[3]);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    for (int i = 0; i < 3; i++) begin
      axi_read(lane_base(lane) + 12'h0C + 12'(8 * i), low, response);
      axi_read(lane_base(lane) + 12'h10 + 12'(8 * i), high, response);
      values[i] = {high[15:0], low};
    end
  endtask

  // SNAPSHOT with CLEAR_COUNTERS and then with LOAD_COUNTERS, while an anti join matches an outer
  // record in every cycle. An event in the cycle of a clear or load is lost, so the counts on either
  // side of the two commands add up to two fewer outer and match events than the join has records.
  // The model does not follow these commands, and takes the lane again from a clear once it is quiet.
  task automatic commands_in_traffic(int lane);
    localparam int RECORDS = 600;
    random_source rng;
    join_spec spec;
    logic [1:0] response;
    bit [47:0] at_clear[3];
    bit [47:0] at_load[3];
    bit [47:0] at_end[3];
    bit [47:0] loaded;
    bit [47:0] total;
    int taken;
    rng = new(64'(seed) * 60 + 64'(lane) + 2);
    loaded = 48'h0000_4000_0000;
    wait_lane_quiet(lane);
    write_register(lane_base(lane) + 12'h04, {28'd0, CLEAR_COUNTERS});
    spec = new(rng, JOIN_ANTI);
    spec.add(1, 7, 1);
    spec.add(1, 8, 1);
    spec.add(0, 7, RECORDS);
    spec.close(0, 0);
    spec.close(1, 0);
    taken = outer_records[lane];
    send_join(lane, spec);
    while (outer_records[lane] < taken + 40)
      clk_sync();

    axi_write(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT | CLEAR_COUNTERS}, 4'hF, response, 0, 0);
    read_shadows(lane, at_clear);
    for (int word = 0; word < 6; word++)
      axi_write(lane_base(lane) + 12'h0C + 12'(4 * word), word % 2 == 0 ? loaded[31:0] : {16'd0, loaded[47:32]},
                4'hF, response, 0, 0);
    axi_write(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT | LOAD_COUNTERS}, 4'hF, response, 0, 0);
    read_shadows(lane, at_load);
    if (outer_records[lane] >= taken + RECORDS)
      fail($sformatf("lane %0d: the commands did not fall inside the stream of matches", lane));
    wait_lane_quiet(lane);
    axi_write(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT}, 4'hF, response, 0, 0);
    read_shadows(lane, at_end);

    for (int i = 0; i < 3; i++) begin
      total = at_clear[i] + at_load[i] + at_end[i] - loaded;
      if (total != (i == COUNTER_INNER ? 48'd2 : 48'(RECORDS - 2)))
        fail($sformatf("lane %0d counter %0d: %0d before the clear, %0d between, %0d after the load, %0d in all",
                       lane, i, at_clear[i], at_load[i], at_end[i] - loaded, total));
    end
    write_register(lane_base(lane) + 12'h04, {28'd0, CLEAR_COUNTERS});
  endtask

  task automatic test_counters();
    random_source rng;
    logic [31:0] data;
    logic [1:0] response;
    join_spec spec;
    watchdog_cycles = 80000;
    rng = new(64'(seed) * 60 + 1);
    set_ready(0, READY_RANDOM, 70);
    set_ready(1, READY_ALWAYS);

    // low slices carry to the high ones, and all 48 bits wrap
    preset_shadows(0, 48'h0000_FFFF_FFF0, 48'h0000_FFFF_FFF8, 48'h0000_FFFF_FFE0);
    preset_shadows(4, 48'hFFFF_FFFF_FFF0, 48'hFFFF_FFFF_FFF8, 48'hFFFF_FFFF_FFE0);
    write_register(lane_base(0) + 12'h04, {28'd0, LOAD_COUNTERS});
    write_register(lane_base(4) + 12'h04, {28'd0, LOAD_COUNTERS});
    send_join(0, counting_join(rng, JOIN_INNER));
    send_join(4, counting_join(rng, JOIN_ANTI));
    wait_lane_quiet(0);
    wait_lane_quiet(4);
    check_counters(0);
    check_counters(4);

    // a snapshot read as LO then HI stays one count while the live counter carries
    preset_shadows(1, 48'h0000_FFFF_FFF0, 48'h0000_FFFF_FFF0, 48'h0000_FFFF_FFF0);
    write_register(lane_base(1) + 12'h04, {28'd0, LOAD_COUNTERS});
    write_register(lane_base(1) + 12'h04, {28'd0, SNAPSHOT});
    for (int word = 0; word < 6; word += 2) begin
      axi_read(lane_base(1) + 12'h0C + 12'(4 * word), data, response);
      if (data !== 32'hFFFF_FFF0)
        fail($sformatf("lane 1 shadow word %0d read %08h after the snapshot", word, data));
    end
    send_join(1, counting_join(rng, JOIN_SEMI));
    wait_lane_quiet(1);
    for (int word = 1; word < 6; word += 2) begin
      axi_read(lane_base(1) + 12'h0C + 12'(4 * word), data, response);
      if (data !== models[1].shadow_word(word))
        fail($sformatf("lane 1 shadow word %0d read %08h after the live counter carried, expected %08h", word, data,
                       models[1].shadow_word(word)));
    end
    check_counters(1);

    // commands together exchange, clear after a snapshot, or load over a clear
    begin
      bit [3:0] combinations[$];
      combinations = '{SNAPSHOT | LOAD_COUNTERS, SNAPSHOT | CLEAR_COUNTERS, CLEAR_COUNTERS | LOAD_COUNTERS,
                       SNAPSHOT | CLEAR_COUNTERS | LOAD_COUNTERS, CLEAR_COUNTERS, LOAD_COUNTERS, SNAPSHOT,
                       SNAPSHOT | CLEAR_COUNTERS | LOAD_COUNTERS | CLEAR_HALT};
      foreach (combinations[i]) begin
        preset_shadows(2, 48'h1111_2222_3333 + 48'(i), 48'h4444_5555_6666 + 48'(i), 48'h7777_8888_9999 + 48'(i));
        write_register(lane_base(2) + 12'h04, {28'd0, LOAD_COUNTERS});
        send_join(2, counting_join(rng, 2'(i % 4)));
        wait_lane_quiet(2);
        preset_shadows(2, 48'hAAAA_0000_0001 + 48'(i), 48'hBBBB_0000_0002, 48'hCCCC_0000_0003);
        write_register(lane_base(2) + 12'h04, {28'd0, combinations[i]});
        check_shadows(2);
        check_counters(2);
      end
    end

    // the same on every other lane, with counters that hold still
    begin
      bit [3:0] combinations[$];
      combinations = '{SNAPSHOT | CLEAR_COUNTERS, CLEAR_COUNTERS | LOAD_COUNTERS, SNAPSHOT | LOAD_COUNTERS,
                       CLEAR_COUNTERS};
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 2)
          continue;
        foreach (combinations[i]) begin
          preset_shadows(lane, 48'h1234_5678_9ABC + 48'(lane), 48'h2345_6789_ABCD, 48'h3456_789A_BCDE + 48'(i));
          write_register(lane_base(lane) + 12'h04, {28'd0, LOAD_COUNTERS});
          preset_shadows(lane, 48'hFEDC_BA98_7654, 48'hEDCB_A987_6543 + 48'(i), 48'hDCBA_9876_5432);
          write_register(lane_base(lane) + 12'h04, {28'd0, combinations[i]});
          check_shadows(lane);
          check_counters(lane);
        end
      end
    end

    // busy while a join is open, and CLEAR_HALT does nothing to a lane that is not halted
    spec = counting_join(rng, JOIN_LEFT_OUTER);
    spec.inner[0].gap = 300;
    send_join(3, spec);
    repeat (100)
      clk_sync();
    expect_status(3, 1, 0);
    write_register(lane_base(3) + 12'h04, {28'd0, CLEAR_HALT});
    wait_lane_quiet(3);
    expect_status(3, 0, 0);

    // every join type counts alike on the other lanes
    fork
      lane_work(WORK_COUNTING, 5);
      lane_work(WORK_COUNTING, 6);
      lane_work(WORK_COUNTING, 7);
    join
    wait_all_quiet();
    check_all_counters();

    for (int lane = 0; lane < LANES; lane++)
      commands_in_traffic(lane);
    check_all_counters();
  endtask

  // resets

  task automatic start_long_joins(random_source rng, int slots, bit [1:0] base_kind);
    join_spec spec;
    bit [63:0] key;
    bit [1:0] kind;
    for (int lane = 0; lane < LANES; lane++) begin
      // the type is cast before the constructor, which Verilator would otherwise hand the whole sum
      kind = 2'(base_kind + lane);
      spec = new(rng, kind);
      spec.pause_percent = 20;
      spec.pause_max = 4;
      spec.discard_percent = 5;
      key = rng.next() >> 4;
      for (int slot = 0; slot < slots; slot++) begin
        spec.add(0, key, rng.range(1, 3));
        spec.add(1, key + 64'(slot % 2), rng.range(1, 3));
        key += 64'(rng.range(1, 3));
      end
      spec.close_both();
      send_join(lane, spec);
    end
  endtask

  // drives junk while the core reset holds, then offers new joins in the first cycle after it
  task automatic core_reset_in_traffic(random_source rng, int cycles, bit with_cfg);
    int acted;
    acted = core_resets_acted;
    fork
      pulse_core_reset(cycles);
      if (with_cfg)
        pulse_cfg_reset(8);
      core_reset_sources(rng, cycles, acted);
    join
  endtask

  task automatic core_reset_sources(random_source rng, int cycles, int acted);
    wait (core_resets_acted != acted);
    drop_sources();
    source_junk = 1;
    fork
      if (cycles > 30)
        read_in_core_reset();
      else
        read_after_core_reset();
      begin
        wait (rst_n === 1'b1);
        source_junk = 0;
        drop_sources();
        for (int lane = 0; lane < LANES; lane++)
          push_join(lane, random_join(rng, config_copy[lane], 6, 2, 3, 10, 3, 0));
      end
    join
  endtask

  // a read presented in the first cycle of cfg_clk after the core reset ends
  task automatic read_after_core_reset();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit complete;
    wait (rst_n === 1'b1);
    axi_acquire();
    cfg_sync();
    axi_together(0, 12'h000, 32'h0, 1, lane_base(4), write_response, read_response, value, complete);
    axi_release();
    if (!complete || read_response !== OKAY || value !== {30'd0, config_copy[4]})
      fail($sformatf("read in the first cycle after the core reset: complete %0d, %08h %b", complete, value,
                     read_response));
  endtask

  // A CONFIG read completes during the core reset. LANE_STATUS and a counter word wait for its end,
  // by when the new joins may have made lanes busy.
  task automatic read_in_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    expect_register(lane_base(6), {30'd0, config_copy[6]});
    if (rst_n !== 1'b0)
      fail("the CONFIG read during the core reset ended after it");
    axi_read(12'h004, data, response);
    if (!axi_aborted && (response !== OKAY || data[31:16] !== 16'd0 || data[7:0] !== 8'd0))
      fail($sformatf("LANE_STATUS read %08h %b after the core reset, expected no overflow", data, response));
    if (rst_n !== 1'b1)
      fail("LANE_STATUS was answered during the core reset");
    expect_register(lane_base(2) + 12'h14, 32'h0);
  endtask

  task automatic check_configs();
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_base(lane), {30'd0, config_copy[lane]});
  endtask

  task automatic all_lanes_started(string when);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!models[lane].started)
        fail($sformatf("lane %0d had no join open %s", lane, when));
    end
  endtask

  // A configuration reset leaves the joins in progress with their types. An access in flight
  // gets no response, and one presented in the reset or just after it completes normally.
  task automatic cfg_reset_in_traffic(random_source rng);
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit complete;
    int waited;
    start_long_joins(rng, 80, 1);
    repeat (150)
      clk_sync();
    all_lanes_started("at the configuration reset");

    axi_acquire();
    cfg_sync();
    write_target = lane_base(1);
    s_axil_awvalid = 1;
    s_axil_awaddr = lane_base(1);
    s_axil_wvalid = 1;
    s_axil_wdata = 32'h2;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 0;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < 50) begin
      cfg_sync();
      waited++;
      if (seen_awready)
        s_axil_awvalid = 0;
      if (seen_wready)
        s_axil_wvalid = 0;
    end
    repeat (3)
      cfg_sync();
    fork
      pulse_cfg_reset(8);
    join_none
    repeat (6)
      cfg_sync();
    axi_together(1, lane_base(7) + 12'h0C, 32'h0000_1234, 1, 12'h000, write_response, read_response, value,
                 complete);
    axi_release();
    if (!complete || write_response !== OKAY || read_response !== OKAY || value !== ENGINE_ID)
      fail($sformatf("accesses held through the configuration reset: complete %0d, write %b, read %08h %b",
                     complete, write_response, value, read_response));
    apply_write(lane_base(7) + 12'h0C, 32'h0000_1234, 4'hF);
    for (int lane = 0; lane < LANES; lane++)
      push_join(lane, random_join(rng, 0, 5, 2, 3, 10, 3, 0));
    check_configs();
    check_shadows(7);
  endtask

  // a read presented in the first cycle after the configuration reset ends
  task automatic cfg_reset_then_read();
    fork
      pulse_cfg_reset(8);
      read_after_cfg_reset();
    join
  endtask

  task automatic read_after_cfg_reset();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit complete;
    random_source rng;
    rng = new(64'(seed) * 90 + 4);
    @(posedge cfg_rst_n);
    push_join(3, random_join(rng, config_copy[3], 6, 2, 3, 0, 1, 0));
    axi_acquire();
    cfg_sync();
    axi_together(0, 12'h000, 32'h0, 1, 12'h000, write_response, read_response, value, complete);
    axi_release();
    if (!complete || read_response !== OKAY || value !== ENGINE_ID)
      fail($sformatf("read in the first cycle after the configuration reset: complete %0d, %08h %b", complete,
                     value, read_response));
  endtask

  // a SNAPSHOT in flight from cfg_clk to clk when a reset starts either acts whole or not at all,
  // and leaves no command behind to act later
  task automatic reset_during_command(random_source rng, int kind, int offset);
    int lane;
    bit [47:0] counts[3];
    bit [47:0] shadows[3];
    bit [47:0] later[3];
    logic [31:0] data;
    logic [1:0] response;
    bit matches_old;
    bit matches_new;
    lane = (kind * 3 + offset) % LANES;
    for (int i = 0; i < 3; i++) begin
      counts[i] = 48'(rng.next() >> 16);
      shadows[i] = 48'(rng.next() >> 16);
      later[i] = 48'(rng.next() >> 16);
    end
    preset_shadows(lane, counts[0], counts[1], counts[2]);
    write_register(lane_base(lane) + 12'h04, {28'd0, LOAD_COUNTERS});
    preset_shadows(lane, shadows[0], shadows[1], shadows[2]);
    fork
      axi_write(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT}, 4'hF, response, 0, 0);
      begin
        @(posedge s_axil_wvalid);
        repeat (offset)
          clk_sync();
        fork
          if (kind != 1)
            pulse_core_reset(8);
          if (kind != 0)
            pulse_cfg_reset(8);
        join
      end
    join
    repeat (12)
      clk_sync();

    matches_old = 1;
    matches_new = 1;
    for (int word = 0; word < 6; word++) begin
      axi_read(lane_base(lane) + 12'h0C + 12'(4 * word), data, response);
      if (kind == 1) begin
        matches_old &= data == (word % 2 == 0 ? shadows[word / 2][31:0] : {16'd0, shadows[word / 2][47:32]});
        matches_new &= data == (word % 2 == 0 ? counts[word / 2][31:0] : {16'd0, counts[word / 2][47:32]});
      end
      else if (data !== 32'd0) begin
        fail($sformatf("lane %0d shadow word %0d read %08h after a core reset at offset %0d", lane, word, data, offset));
      end
    end
    if (kind == 1) begin
      if (!matches_old && !matches_new)
        fail($sformatf("lane %0d shadows mix old and snapshot values after a configuration reset at offset %0d", lane, offset));
      else if (matches_new)
        models[lane].command(SNAPSHOT);
    end
    if (kind != 0)
      check_configs();

    preset_shadows(lane, later[0], later[1], later[2]);
    repeat (40)
      clk_sync();
    check_shadows(lane);
    check_counters(lane);
  endtask

  // test_mode changes only while clk and cfg_clk are both low, so that the configuration clock
  // does not glitch
  task automatic set_test_mode(bit value);
    @(negedge clk);
    while (cfg_clk)
      @(negedge clk);
    test_mode = value;
  endtask

  // In test mode the core reset follows rst_n without its synchronizer, so every tready falls two
  // edges sooner than in functional mode. The configuration domain stays in reset throughout,
  // because its clock is clk in test mode.
  task automatic core_reset_in_test_mode();
    longint fall;
    longint delay[2];
    wait_all_quiet();
    fork
      pulse_core_reset(8);
      begin
        @(posedge cfg_clk);
        #(period_ns / 4.0);
        cfg_rst_n = 0;
      end
    join
    repeat (12)
      clk_sync();

    for (int mode = 0; mode < 2; mode++) begin
      set_test_mode(mode);
      clk_sync();
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 0;
      fall = cycle;
      while ({outer_tready, inner_tready} !== 16'd0 && cycle < fall + 8)
        clk_sync();
      delay[mode] = cycle - fall;
      repeat (8)
        clk_sync();
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
      repeat (12)
        clk_sync();
    end

    $display("tready fell %0d cycles after rst_n in functional mode and %0d in test mode", delay[0], delay[1]);
    if (delay[1] != delay[0] - 2)
      fail("test mode did not bypass the two synchronizer stages of the core reset");

    set_test_mode(0);
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    cfg_rst_n = 1;
    repeat (12)
      clk_sync();
  endtask

  // Registers behind the core reset during a long core reset alone. An access to one of them is
  // presented 15 cycles after rst_n falls, and is taken only once every tready is high again.

  task automatic start_core_reset(int cycles, int offset);
    int acted;
    acted = core_resets_acted;
    fork
      pulse_core_reset(cycles);
    join_none
    wait (core_resets_acted != acted);
    while (cycle < core_fall + longint'(offset))
      clk_sync();
  endtask

  function automatic longint tready_rise();
    longint rise;
    rise = -1;
    foreach (tready_first_high[i])
      rise = tready_first_high[i] > rise ? tready_first_high[i] : rise;
    return rise;
  endfunction

  task automatic end_core_reset();
    wait (rst_n === 1'b1);
    repeat (12)
      clk_sync();
  endtask

  task automatic report_write(string name);
    $display("%s, cycles from the fall of rst_n: address taken %0d, data taken %0d, answered %0d, rst_n rose %0d, tready rose %0d",
             name, address_taken - core_fall, data_taken - core_fall,
             write_answered - core_fall, core_rise - core_fall, tready_rise() - core_fall);
  endtask

  task automatic report_read(string name);
    $display("%s, cycles from the fall of rst_n: taken %0d, answered %0d, rst_n rose %0d, tready rose %0d",
             name, read_taken - core_fall, read_answered - core_fall,
             core_rise - core_fall, tready_rise() - core_fall);
  endtask

  task automatic shadow_write_in_reset(int order);
    logic [1:0] response;
    string name;
    name = $sformatf("MATCH_LO write of lane 2 in the core reset, order %0d", order);
    start_core_reset(77, 15);
    axi_write(12'h18C, 32'h09F9_5FEC, 4'hF, response, order);
    end_core_reset();
    report_write(name);
    if (response !== OKAY)
      fail($sformatf("%s responded %b", name, response));
    expect_register(12'h18C, 32'h09F9_5FEC);
  endtask

  task automatic read_in_reset(string name, bit [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    start_core_reset(77, 15);
    axi_read(address, data, response);
    end_core_reset();
    report_read(name);
    if (response !== OKAY || data !== 32'd0)
      fail($sformatf("%s read %08h %b", name, data, response));
  endtask

  // An anti join whose outer records are taken one a cycle from the end of the reset shows when
  // the command acted, in the outer counter.
  task automatic command_in_reset(bit [3:0] bits);
    localparam int RECORDS = 300;
    localparam int LANE = 1;
    random_source rng;
    join_spec spec;
    logic [1:0] response;
    logic [31:0] low;
    logic [31:0] high;
    int base;
    int answered;
    string name;
    if (bits == SNAPSHOT)
      name = "SNAPSHOT in the core reset";
    else
      name = "CLEAR_COUNTERS in the core reset";
    rng = new(64'(seed) * 95 + 64'(bits));
    set_config(LANE, JOIN_ANTI);
    wait_lane_quiet(LANE);
    spec = new(rng, JOIN_ANTI);
    spec.add(1, 7, 1);
    spec.add(1, 8, 1);
    spec.close(1, 0);
    spec.add(0, 7, RECORDS);
    spec.close(0, 0);
    start_core_reset(77, 15);
    push_join(LANE, spec);
    base = outer_records[LANE];
    axi_write(lane_base(LANE) + 12'h04, {28'd0, bits}, 4'hF, response, 0, 0);
    answered = outer_records[LANE] - base;
    end_core_reset();
    report_write(name);
    if (response !== OKAY)
      fail($sformatf("%s responded %b", name, response));
    if (bits != SNAPSHOT) begin
      wait_lane_quiet(LANE);
      axi_write(lane_base(LANE) + 12'h04, {28'd0, SNAPSHOT}, 4'hF, response, 0, 0);
    end
    axi_read(lane_base(LANE) + 12'h14, low, response);
    axi_read(lane_base(LANE) + 12'h18, high, response);

    $display("%s: outer count %0d, with %0d of %0d records taken by its response", name, {high, low}, answered,
             RECORDS);

    // a clear loses the count of its own cycle
    if (bits == SNAPSHOT && ({high, low} == 0 || {high, low} > answered)
        || bits != SNAPSHOT && ({high, low} >= RECORDS || {high, low} < RECORDS - answered - 1))
      fail($sformatf("%s did not act after the reset", name));
    wait_lane_quiet(LANE);
    write_register(lane_base(LANE) + 12'h04, {28'd0, CLEAR_COUNTERS});
  endtask

  // ID and CONFIG are not behind the core reset, so their accesses complete during it. The reset is
  // longer here, to hold them all.
  task automatic config_in_reset();
    logic [1:0] response;
    start_core_reset(300, 15);
    expect_register(12'h000, ENGINE_ID);
    for (int order = 0; order < 3; order++) begin
      axi_write(lane_base(7), 32'(order + 1), 4'hF, response, order);
      if (response !== OKAY)
        fail($sformatf("CONFIG write in the core reset, order %0d, responded %b", order, response));
      expect_register(lane_base(7), 32'(order + 1));
    end
    if (rst_n !== 1'b0)
      fail("the ID and CONFIG accesses in the core reset ended after it");
    end_core_reset();
    set_config(7, JOIN_INNER);
  endtask

  task automatic test_reset_access();
    watchdog_cycles = 20000;
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    for (int order = 0; order < 3; order++)
      shadow_write_in_reset(order);
    read_in_reset("STATUS read of lane 5 in the core reset", lane_base(5) + 12'h08);
    read_in_reset("INNER_HI read of lane 2 in the core reset", lane_base(2) + 12'h20);
    read_in_reset("LANE_STATUS read in the core reset", 12'h004);
    command_in_reset(SNAPSHOT);
    command_in_reset(CLEAR_COUNTERS);
    config_in_reset();
    wait_all_quiet();
    check_all_counters();
  endtask

  task automatic test_resets();
    random_source rng;
    watchdog_cycles = 60000;
    rng = new(64'(seed) * 90 + 3);
    set_ready(0, READY_RANDOM, 80);
    set_ready(1, READY_RANDOM, 80);
    for (int lane = 0; lane < LANES; lane++)
      set_config(lane, 2'(lane));

    // core reset alone, in traffic, at the minimum length and longer
    start_long_joins(rng, 80, 0);
    repeat (120)
      clk_sync();
    all_lanes_started("at the core reset");
    core_reset_in_traffic(rng, 8, 0);
    check_configs();
    for (int lane = 0; lane < LANES; lane++)
      check_shadows(lane);
    start_long_joins(rng, 80, 2);
    repeat (150)
      clk_sync();
    core_reset_in_traffic(rng, 80, 0);
    wait_all_quiet();
    check_all_counters();

    // configuration reset alone, in traffic
    cfg_reset_in_traffic(rng);
    wait_all_quiet();
    cfg_reset_then_read();
    wait_all_quiet();
    check_all_counters();

    // both together, in traffic, each at its minimum length
    for (int lane = 0; lane < LANES; lane++)
      set_config(lane, 2'(3 - lane % 4));
    start_long_joins(rng, 80, 1);
    repeat (100)
      clk_sync();
    core_reset_in_traffic(rng, 8, 1);
    wait_all_quiet();
    check_configs();
    check_all_counters();

    // each reset at each cycle of a command's transfer from cfg_clk to clk
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++)
        reset_during_command(rng, kind, offset);
    end

    core_reset_in_test_mode();
    wait_all_quiet();
    check_configs();
    check_all_counters();
  endtask
