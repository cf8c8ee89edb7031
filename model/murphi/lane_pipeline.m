-- One firing of the rule "cycle" is one clock cycle. Streams are made up as
-- the lane takes them, so a state holds the records taken so far and never the
-- rest of a stream.

const
  KEYS: 3;
  RECORDS: 4;
  GROUP_LIMIT: 3;
  FIFO_DEPTH: 4;

type
  key_value: 0..KEYS - 1;
  row_id: 0..RECORDS - 1;
  record_count: 0..RECORDS;
  beat_count: 0..RECORDS + 1;
  group_size: 0..GROUP_LIMIT;
  group_index: 0..GROUP_LIMIT - 1;
  bank_id: 0..1;
  group_count: 0..2;
  fifo_count: 0..FIFO_DEPTH;

  -- 0 no beat, 1 to KEYS a record, then the same with tlast, then an empty tlast beat
  offer: 0..2 * KEYS + 1;

  bank_state: enum {FREE, LOADING, FULL};
  join_type: enum {INNER, LEFT_OUTER, SEMI, ANTI};
  replay_mode: enum {IDLE, REPLAY, LIVE};
  expect_kind: enum {PENDING, TUPLE, DONE};

  stream: record
    keys: array [row_id] of key_value;
    records: record_count;
    beats: beat_count;
    popped: beat_count;
    last_taken: boolean;
    ended: boolean;
  end;

  bank: record
    state: bank_state;
    key: key_value;
    size: group_size;
    first: row_id;
    rows: array [group_index] of row_id;
    data: row_id;
  end;

  lane_state: record
    join: join_type;
    outer: stream;
    inner: stream;
    banks: array [bank_id] of bank;
    groups: group_count;
    order: array [0..1] of bank_id;
    mode: replay_mode;
    index: group_index;
    last: group_index;
    emitter: boolean;
    fifo: fifo_count;
    halted: boolean;
    finished: boolean;
    overflow_seen: boolean;
    matches: record_count;
    cursor_outer: record_count;
    cursor_inner: row_id;
    cursor_matched: boolean;
  end;

  tuple: record
    kind: expect_kind;
    outer: row_id;
    inner: row_id;
    flagged: boolean;
  end;

var
  lane: lane_state;

-- streams

function offer_key(choice: offer): key_value;
begin
  if choice <= KEYS then
    return choice - 1;
  end;
  return choice - KEYS - 1;
end;

function port_ready(side: stream; halted: boolean): boolean;
begin
  return !halted & !side.last_taken & side.beats - side.popped < 2;
end;

function offer_allowed(side: stream; choice: offer): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if !port_ready(side, lane.halted) then
    return false;
  end;
  if choice = 2 * KEYS + 1 then
    return true;
  end;
  if side.records = RECORDS then
    return false;
  end;
  return side.records = 0 | offer_key(choice) >= side.keys[side.records - 1];
end;

procedure take(var side: stream; choice: offer);
begin
  if choice != 2 * KEYS + 1 then
    side.keys[side.records] := offer_key(choice);
    side.records := side.records + 1;
  end;
  side.beats := side.beats + 1;
  side.last_taken := choice > KEYS;
end;

function head_valid(side: stream): boolean;
begin
  return side.popped < side.beats;
end;

function head_record(side: stream): boolean;
begin
  return side.popped < side.records;
end;

function head_last(side: stream): boolean;
begin
  return side.last_taken & side.popped = side.beats - 1;
end;

procedure pop(var side: stream; last: boolean);
begin
  side.popped := side.popped + 1;
  if last then
    side.ended := true;
  end;
end;

-- reference join of the records taken so far

function expected_tuple(): tuple;
var
  result: tuple;
  j: record_count;
  m: record_count;
  k: key_value;
  matched: boolean;
  settled: boolean;
  found: boolean;
begin
  result.kind := PENDING;
  result.flagged := false;
  undefine result.outer;
  undefine result.inner;
  j := lane.cursor_outer;
  while j < lane.outer.records do
    k := lane.outer.keys[j];
    settled := lane.inner.last_taken
               | (lane.inner.records > 0 & lane.inner.keys[lane.inner.records - 1] > k);
    matched := false;
    for i: row_id do
      if i < lane.inner.records then
        if lane.inner.keys[i] = k then
          matched := true;
        end;
      end;
    end;

    if lane.join = INNER | lane.join = LEFT_OUTER then
      m := 0;
      if j = lane.cursor_outer & lane.cursor_matched then
        m := lane.cursor_inner + 1;
      end;
      found := false;
      while m < lane.inner.records & !found do
        if lane.inner.keys[m] = k then
          found := true;
        else
          m := m + 1;
        end;
      end;
      if found then
        result.kind := TUPLE;
        result.outer := j;
        result.inner := m;
        return result;
      end;
      if !settled then
        return result;
      end;
      if lane.join = LEFT_OUTER & !matched then
        result.kind := TUPLE;
        result.outer := j;
        result.flagged := true;
        return result;
      end;
    elsif lane.join = SEMI then
      if matched then
        result.kind := TUPLE;
        result.outer := j;
        result.flagged := true;
        return result;
      end;
      if !settled then
        return result;
      end;
    else
      if !matched then
        if !settled then
          return result;
        end;
        result.kind := TUPLE;
        result.outer := j;
        result.flagged := true;
        return result;
      end;
    end;

    j := j + 1;
  end;
  if lane.outer.last_taken then
    result.kind := DONE;
  end;
  return result;
end;

function reference_matches(): record_count;
var
  count: record_count;
  matched: boolean;
begin
  count := 0;
  for j: row_id do
    if j < lane.outer.records then
      matched := false;
      for i: row_id do
        if i < lane.inner.records then
          if lane.inner.keys[i] = lane.outer.keys[j] then
            matched := true;
          end;
        end;
      end;
      if matched then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function key_run(side: stream; position: row_id): record_count;
var
  count: record_count;
begin
  count := 0;
  for i: row_id do
    if i <= position then
      if side.keys[i] = side.keys[position] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure issue_matched(var issued: boolean; outer_row: row_id; inner_row: row_id);
var
  expect: tuple;
begin
  assert !issued "two tuples issued in one cycle";
  assert !lane.halted "tuple issued after the halt";
  expect := expected_tuple();
  assert expect.kind = TUPLE "tuple issued before the records taken decide it";
  assert !expect.flagged & expect.outer = outer_row & expect.inner = inner_row
    "tuple differs from the reference join";
  lane.cursor_outer := outer_row;
  lane.cursor_inner := inner_row;
  lane.cursor_matched := true;
  issued := true;
end;

procedure issue_flagged(var issued: boolean; outer_row: row_id);
var
  expect: tuple;
begin
  assert !issued "two tuples issued in one cycle";
  assert !lane.halted "tuple issued after the halt";
  expect := expected_tuple();
  assert expect.kind = TUPLE "tuple issued before the records taken decide it";
  assert expect.flagged & expect.outer = outer_row "tuple differs from the reference join";
  lane.cursor_outer := outer_row + 1;
  undefine lane.cursor_inner;
  lane.cursor_matched := false;
  issued := true;
end;

-- banks and groups

procedure clear_bank(b: bank_id);
begin
  lane.banks[b].state := FREE;
  undefine lane.banks[b].key;
  undefine lane.banks[b].size;
  undefine lane.banks[b].first;
  undefine lane.banks[b].rows;
end;

procedure retire_oldest();
begin
  clear_bank(lane.order[0]);
  if lane.groups = 2 then
    lane.order[0] := lane.order[1];
    undefine lane.order[1];
  else
    undefine lane.order[0];
  end;
  lane.groups := lane.groups - 1;
end;

-- the inner head closes the oldest group, which is still loading, in this cycle
function closes_oldest(now: lane_state): boolean;
var
  l: bank_id;
begin
  if now.groups != 1 | !head_valid(now.inner) | now.inner.ended then
    return false;
  end;
  l := now.order[0];
  if now.banks[l].state != LOADING then
    return false;
  end;
  if !head_record(now.inner) then
    return true;
  end;
  if now.inner.keys[now.inner.popped] != now.banks[l].key then
    return true;
  end;
  return head_last(now.inner) & now.banks[l].size < GROUP_LIMIT;
end;

procedure start_group(b: bank_id; k: key_value; row: row_id; last: boolean);
begin
  lane.banks[b].state := last ? FULL : LOADING;
  lane.banks[b].key := k;
  lane.banks[b].size := 1;
  lane.banks[b].first := row;
  lane.banks[b].rows[0] := row;
  lane.order[lane.groups] := b;
  lane.groups := lane.groups + 1;
end;

procedure finish_outer(now: lane_state);
begin
  pop(lane.outer, head_last(now.outer));
  lane.matches := lane.matches + 1;
  lane.mode := IDLE;
  undefine lane.index;
  undefine lane.last;
end;

procedure reset(join: join_type);
begin
  undefine lane;
  lane.join := join;
  lane.outer.records := 0;
  lane.outer.beats := 0;
  lane.outer.popped := 0;
  lane.outer.last_taken := false;
  lane.outer.ended := false;
  lane.inner := lane.outer;
  for b: bank_id do
    lane.banks[b].state := FREE;
  end;
  lane.groups := 0;
  lane.mode := IDLE;
  lane.emitter := false;
  lane.fifo := 0;
  lane.halted := false;
  lane.finished := false;
  lane.overflow_seen := false;
  lane.matches := 0;
  lane.cursor_outer := 0;
  lane.cursor_matched := false;
end;

ruleset join: join_type do
  startstate "reset"
  begin
    reset(join);
  end;

  rule "next join"
    lane.finished & !lane.emitter & lane.fifo = 0
  ==>
  begin
    reset(join);
  end;

  rule "clear halt"
    lane.halted & !lane.emitter & lane.fifo = 0
  ==>
  begin
    reset(join);
  end;
end;

ruleset outer_choice: offer; inner_choice: offer; result_ready: boolean do
  rule "cycle"
    !((lane.finished | lane.halted) & !lane.emitter & lane.fifo = 0)
    & offer_allowed(lane.outer, outer_choice)
    & offer_allowed(lane.inner, inner_choice)
  ==>
  var
    now: lane_state;
    outer_ready: boolean;
    inner_ready: boolean;
    place: boolean;
    issued: boolean;
    progress: boolean;
    handed_over: boolean;
    closed_early: boolean;
    live: boolean;
    loading: boolean;
    found: boolean;
    read: array [bank_id] of boolean;
    read_index: array [bank_id] of group_index;
    written: array [bank_id] of boolean;
    owned: array [bank_id] of boolean;
    retired: array [bank_id] of boolean;
    g: bank_id;
    l: bank_id;
    target: bank_id;
    k: key_value;
    row: row_id;
    expect: tuple;
  begin
    now := lane;
    outer_ready := port_ready(now.outer, now.halted);
    inner_ready := port_ready(now.inner, now.halted);
    place := !now.halted & !now.finished
             & now.fifo + (now.emitter ? 1 : 0) < FIFO_DEPTH;
    issued := false;
    progress := false;
    handed_over := false;
    closed_early := false;
    for b: bank_id do
      read[b] := false;
      written[b] := false;
      owned[b] := false;
      retired[b] := false;
    end;

    -- result port
    if result_ready & now.fifo > 0 then
      lane.fifo := lane.fifo - 1;
      progress := true;
    end;
    if now.emitter then
      assert lane.fifo < FIFO_DEPTH "result FIFO overflow";
      lane.fifo := lane.fifo + 1;
      progress := true;
    end;
    cover "result FIFO full" now.fifo = FIFO_DEPTH;

    -- compare and replayer
    if !now.halted & !now.finished then
      if now.mode = REPLAY then
        g := now.order[0];
        owned[g] := true;
        read[g] := true;
        if place then
          issue_matched(issued, now.outer.popped, now.banks[g].data);
          progress := true;
          if now.index = now.last then
            read[g] := false;
            if now.banks[g].state = FULL then
              finish_outer(now);
              -- speculative read of index 1 for a next outer record of the same key
              if now.banks[g].size > 1 then
                read[g] := true;
                read_index[g] := 1;
              end;
            else
              lane.mode := LIVE;
              undefine lane.index;
              undefine lane.last;
            end;
          else
            read_index[g] := now.index + 1;
            lane.index := now.index + 1;
          end;
        else
          -- the SRAM output is lost after a cycle without a read, so a stalled replay reads its index again
          read_index[g] := now.index;
          cover "replay stalls on the result FIFO" true;
        end;

      elsif now.mode = LIVE then
        g := now.order[0];
        if now.banks[g].state = FULL & place then
          cover "group completes before its live join starts" true;
          finish_outer(now);
          progress := true;
        end;

      elsif head_valid(now.outer) & !now.outer.ended & place then
        if !head_record(now.outer) then
          pop(lane.outer, true);
          progress := true;
        else
          k := now.outer.keys[now.outer.popped];
          row := now.outer.popped;
          if now.groups = 0 | k < now.banks[now.order[0]].key then
            if now.groups > 0 | now.inner.ended then
              if now.join = LEFT_OUTER | now.join = ANTI then
                issue_flagged(issued, row);
              end;
              pop(lane.outer, head_last(now.outer));
              progress := true;
            end;
          elsif k > now.banks[now.order[0]].key then
            g := now.order[0];
            if now.banks[g].state = FULL then
              retire_oldest();
              retired[g] := true;
              progress := true;
            elsif closes_oldest(now) then
              -- A group that closes in this cycle retires at once, and the outer head is
              -- decided against the inner head that closes it.
              retire_oldest();
              retired[g] := true;
              closed_early := true;
              progress := true;
              if !head_record(now.inner) | head_last(now.inner) & now.inner.keys[now.inner.popped] = now.banks[g].key
                 | k < now.inner.keys[now.inner.popped] then
                cover "outer record decided in the cycle its group closes" true;
                if now.join = LEFT_OUTER | now.join = ANTI then
                  issue_flagged(issued, row);
                end;
                pop(lane.outer, head_last(now.outer));
              end;
            end;
          else
            g := now.order[0];
            if now.join = SEMI then
              issue_flagged(issued, row);
              finish_outer(now);
            elsif now.join = ANTI then
              finish_outer(now);
            else
              issue_matched(issued, row, now.banks[g].first);
              if now.banks[g].state = LOADING then
                handed_over := true;
                owned[g] := true;
              end;
              if now.banks[g].size = 1 then
                if now.banks[g].state = FULL then
                  finish_outer(now);
                else
                  lane.mode := LIVE;
                end;
              else
                read[g] := true;
                read_index[g] := 1;
                lane.mode := REPLAY;
                lane.index := 1;
                lane.last := now.banks[g].size - 1;
              end;
            end;
            progress := true;
          end;
        end;
      end;
    end;

    -- loader
    if !now.halted & !now.finished then
      if now.outer.ended then
        while lane.groups > 0 do
          retire_oldest();
          progress := true;
        end;
        if head_valid(now.inner) & !now.inner.ended then
          cover "inner beat dropped after the outer side ends" true;
          pop(lane.inner, head_last(now.inner));
          progress := true;
        end;

      elsif head_valid(now.inner) & !now.inner.ended then
        loading := now.groups > 0;
        if loading then
          l := now.order[now.groups - 1];
          loading := now.banks[l].state = LOADING;
        end;
        live := now.mode = LIVE & loading & now.groups = 1;
        if closed_early then
          loading := false;
        end;
        if closed_early & head_record(now.inner) & now.inner.keys[now.inner.popped] = now.banks[now.order[0]].key then
          -- the last record of a group that retired as it closed joins no group
          cover "last record of a group that retires as it closes" true;
          pop(lane.inner, true);
          progress := true;
        elsif !head_record(now.inner) then
          if loading then
            lane.banks[l].state := FULL;
            if live then
              finish_outer(now);
            end;
          end;
          pop(lane.inner, true);
          progress := true;
        else
          k := now.inner.keys[now.inner.popped];
          row := now.inner.popped;
          if !loading | k != now.banks[l].key then
            if loading then
              lane.banks[l].state := FULL;
              if live then
                finish_outer(now);
              end;
              progress := true;
            end;
            found := false;
            for b: bank_id do
              if !found & lane.banks[b].state = FREE then
                target := b;
                found := true;
              end;
            end;
            if found then
              if !read[target] then
                cover "bank loaded in the cycle it retires" retired[target];
                start_group(target, k, row, head_last(now.inner));
                written[target] := true;
                pop(lane.inner, head_last(now.inner));
                progress := true;
              end;
            end;
          elsif now.banks[l].size = GROUP_LIMIT then
            assert key_run(now.inner, row) > GROUP_LIMIT "halt without an overflowing group";
            lane.halted := true;
            progress := true;
          elsif !read[l] & !owned[l] & (!live | place) then
            lane.banks[l].rows[now.banks[l].size] := row;
            lane.banks[l].size := now.banks[l].size + 1;
            written[l] := true;
            if live then
              cover "live join tuple" true;
              issue_matched(issued, now.outer.popped, row);
            end;
            if head_last(now.inner) then
              lane.banks[l].state := FULL;
              if live then
                finish_outer(now);
              end;
            end;
            pop(lane.inner, head_last(now.inner));
            progress := true;
          end;
        end;
      end;
    end;

    for b: bank_id do
      assert !(written[b] & read[b]) "bank SRAM read and written in one cycle";
      assert !(written[b] & owned[b]) "bank written while the replayer reads it";
    end;

    -- a record past the group limit at the inner head before the outer side ends must halt the lane
    if head_valid(now.inner) & head_record(now.inner) & !now.outer.ended & !now.halted then
      if key_run(now.inner, now.inner.popped) > GROUP_LIMIT then
        lane.overflow_seen := true;
      end;
    end;

    -- end beat
    if place & now.outer.ended & now.inner.ended then
      assert !issued "end beat and tuple issued in one cycle";
      assert !lane.halted "end beat after the halt";
      assert now.outer.last_taken & now.outer.popped = now.outer.beats
             & now.inner.last_taken & now.inner.popped = now.inner.beats
        "end beat before every beat of the join is used";
      expect := expected_tuple();
      assert expect.kind = DONE "end beat before the last tuple of the reference join";
      assert lane.matches = reference_matches() "match counter differs from the reference join";
      assert !lane.overflow_seen "join ended although a group overflowed";
      issued := true;
      lane.finished := true;
      progress := true;
    end;
    lane.emitter := issued;

    -- input ports
    if outer_choice != 0 then
      take(lane.outer, outer_choice);
      progress := true;
    end;
    if inner_choice != 0 then
      take(lane.inner, inner_choice);
      progress := true;
    end;

    for b: bank_id do
      if read[b] then
        lane.banks[b].data := now.banks[b].rows[read_index[b]];
      else
        undefine lane.banks[b].data;
      end;
    end;

    if result_ready & (outer_choice != 0 | !outer_ready) & (inner_choice != 0 | !inner_ready)
       & !now.halted & !now.finished then
      assert progress "no progress in a cycle where inputs are offered and results drain";
    end;
  end;
end;

invariant "skid buffer holds two beats"
  lane.outer.beats - lane.outer.popped <= 2 & lane.inner.beats - lane.inner.popped <= 2;

invariant "bank in two roles"
  lane.groups = 2 -> lane.order[0] != lane.order[1];

invariant "free bank holds a group"
  forall b: bank_id do
    (lane.banks[b].state = FREE)
    = !((lane.groups > 0 & lane.order[0] = b) | (lane.groups = 2 & lane.order[1] = b))
  end;

invariant "older group still loading"
  lane.groups = 2 -> lane.banks[lane.order[0]].state = FULL;

invariant "groups out of key order"
  lane.groups = 2 -> lane.banks[lane.order[0]].key < lane.banks[lane.order[1]].key;

invariant "bank holds a record of another group"
  forall b: bank_id do
    lane.banks[b].state != FREE ->
      lane.banks[b].rows[0] = lane.banks[b].first
      & forall i: group_index do
          i < lane.banks[b].size ->
            lane.banks[b].rows[i] = lane.banks[b].first + i
            & lane.banks[b].rows[i] < lane.inner.records
            & lane.inner.keys[lane.banks[b].rows[i]] = lane.banks[b].key
        end
  end;

invariant "replay without a matching group"
  lane.mode != IDLE ->
    lane.groups > 0 & head_record(lane.outer)
    & lane.outer.keys[lane.outer.popped] = lane.banks[lane.order[0]].key;

invariant "replay index outside the group"
  lane.mode = REPLAY ->
    lane.index <= lane.last & lane.last < lane.banks[lane.order[0]].size;

cover "overflow halt" lane.halted;
cover "inner side ends first" lane.inner.ended & !lane.outer.ended & lane.outer.records > 0;
cover "empty outer side" lane.finished & lane.outer.records = 0;
cover "empty inner side" lane.finished & lane.inner.records = 0 & lane.outer.records > 0;
