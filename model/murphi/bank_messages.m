-- Each owner decides on the bank table as it sees it and has at most one
-- message in flight. Messages that the loader and the compare send in one
-- cycle are in flight together and reach the bank in either order, so the
-- bank must expect both orders.

const
  KEYS: 4;
  RECORDS: 4;
  GROUP_LIMIT: 3;

type
  key_value: 0..KEYS - 1;
  row_id: 0..RECORDS - 1;
  record_count: 0..RECORDS;
  group_size: 0..GROUP_LIMIT;
  group_index: 0..GROUP_LIMIT - 1;
  bank_id: 0..1;
  group_count: 0..2;

  bank_state: enum {FREE, LOADING, LOADING_READ, LIVE, FULL, FULL_READ};
  join_type: enum {INNER, LEFT_OUTER, SEMI, ANTI};
  expect_kind: enum {PENDING, TUPLE, DONE};
  message_kind: enum {NO_MESSAGE, LOAD_START, APPEND, COMPLETE, HAND_OVER, REPLAY_READ,
                      RETIRE, REUSE, END_INNER, END_OUTER, HALT};

  stream: record
    keys: array [row_id] of key_value;
    records: record_count;
    popped: record_count;
    last_taken: boolean;
    ended: boolean;
  end;

  bank: record
    state: bank_state;
    key: key_value;
    size: group_size;
    first: row_id;
    rows: array [group_index] of row_id;
    next: group_index;
    last: group_index;
  end;

  message: record
    kind: message_kind;
    bank: bank_id;
    key: key_value;
    row: row_id;
    index: group_index;
    after_halt: boolean;
  end;

  tuple: record
    kind: expect_kind;
    outer: row_id;
    inner: row_id;
    flagged: boolean;
  end;

var
  join: join_type;
  outer: stream;
  inner: stream;
  banks: array [bank_id] of bank;
  groups: group_count;
  order: array [0..1] of bank_id;
  loader_box: message;
  compare_box: message;
  halted: boolean;
  matches: record_count;
  cursor_outer: record_count;
  cursor_inner: row_id;
  cursor_matched: boolean;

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
  j := cursor_outer;
  while j < outer.records do
    k := outer.keys[j];
    settled := inner.last_taken | (inner.records > 0 & inner.keys[inner.records - 1] > k);
    matched := false;
    for i: row_id do
      if i < inner.records then
        if inner.keys[i] = k then
          matched := true;
        end;
      end;
    end;

    if join = INNER | join = LEFT_OUTER then
      m := 0;
      if j = cursor_outer & cursor_matched then
        m := cursor_inner + 1;
      end;
      found := false;
      while m < inner.records & !found do
        if inner.keys[m] = k then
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
      if join = LEFT_OUTER & !matched then
        result.kind := TUPLE;
        result.outer := j;
        result.flagged := true;
        return result;
      end;
    elsif join = SEMI then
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
  if outer.last_taken then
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
    if j < outer.records then
      matched := false;
      for i: row_id do
        if i < inner.records then
          if inner.keys[i] = outer.keys[j] then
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

procedure emit_matched(inner_row: row_id);
var
  expect: tuple;
begin
  expect := expected_tuple();
  assert expect.kind = TUPLE "tuple emitted before the records taken decide it";
  assert !expect.flagged & expect.outer = outer.popped & expect.inner = inner_row
    "tuple differs from the reference join";
  cursor_outer := outer.popped;
  cursor_inner := inner_row;
  cursor_matched := true;
end;

procedure emit_flagged();
var
  expect: tuple;
begin
  expect := expected_tuple();
  assert expect.kind = TUPLE "tuple emitted before the records taken decide it";
  assert expect.flagged & expect.outer = outer.popped "tuple differs from the reference join";
  cursor_outer := outer.popped + 1;
  undefine cursor_inner;
  cursor_matched := false;
end;

-- outer and inner heads

function head_record(side: stream): boolean;
begin
  return side.popped < side.records;
end;

function head_end(side: stream): boolean;
begin
  return side.popped = side.records & side.last_taken;
end;

procedure finish_outer();
begin
  outer.popped := outer.popped + 1;
  matches := matches + 1;
end;

procedure pass_outer();
begin
  if join = LEFT_OUTER | join = ANTI then
    emit_flagged();
  end;
  outer.popped := outer.popped + 1;
end;

-- bank table

procedure clear_bank(b: bank_id);
begin
  undefine banks[b];
  banks[b].state := FREE;
end;

procedure remove_group(b: bank_id);
begin
  if order[0] = b then
    if groups = 2 then
      order[0] := order[1];
    end;
  end;
  undefine order[groups - 1];
  groups := groups - 1;
  clear_bank(b);
end;

procedure complete(b: bank_id);
begin
  switch banks[b].state
  case LOADING:
    banks[b].state := FULL;
  case LOADING_READ:
    banks[b].state := FULL_READ;
  case LIVE:
    banks[b].state := FULL;
    finish_outer();
  else
    error "complete of a group that is not loading";
  end;
end;

procedure handle(m: message);
begin
  assert !m.after_halt "message sent after the halt";
  switch m.kind
  case LOAD_START, REUSE:
    assert banks[m.bank].state = FREE "load start of a bank in use";
    assert !inner.ended "load start after the inner side ended";
    banks[m.bank].state := LOADING;
    banks[m.bank].key := m.key;
    banks[m.bank].size := 1;
    banks[m.bank].first := m.row;
    banks[m.bank].rows[0] := m.row;
    order[groups] := m.bank;
    groups := groups + 1;

  case APPEND:
    switch banks[m.bank].state
    case LOADING, LIVE:
      assert banks[m.bank].size < GROUP_LIMIT "append past the group limit";
      assert banks[m.bank].key = inner.keys[m.row] "append of another key";
      banks[m.bank].rows[banks[m.bank].size] := m.row;
      banks[m.bank].size := banks[m.bank].size + 1;
      if banks[m.bank].state = LIVE then
        emit_matched(m.row);
      end;
    else
      error "append to a bank that the loader does not own";
    end;

  case COMPLETE:
    complete(m.bank);

  case HAND_OVER:
    assert groups > 0 & order[0] = m.bank "hand-over of a group that is not the oldest";
    assert head_record(outer) & outer.keys[outer.popped] = banks[m.bank].key
      "hand-over without a matching outer record";
    switch banks[m.bank].state
    case LOADING, FULL:
      emit_matched(banks[m.bank].first);
      if banks[m.bank].size = 1 then
        if banks[m.bank].state = FULL then
          finish_outer();
        else
          banks[m.bank].state := LIVE;
        end;
      else
        banks[m.bank].state := banks[m.bank].state = FULL ? FULL_READ : LOADING_READ;
        banks[m.bank].next := 1;
        banks[m.bank].last := banks[m.bank].size - 1;
      end;
    else
      error "hand-over of a bank that the replayer already holds";
    end;

  case REPLAY_READ:
    switch banks[m.bank].state
    case LOADING_READ, FULL_READ:
      assert m.index = banks[m.bank].next "replay read out of order";
      emit_matched(banks[m.bank].rows[m.index]);
      if m.index = banks[m.bank].last then
        if banks[m.bank].state = FULL_READ then
          banks[m.bank].state := FULL;
          finish_outer();
        else
          banks[m.bank].state := LIVE;
        end;
        undefine banks[m.bank].next;
        undefine banks[m.bank].last;
      else
        banks[m.bank].next := m.index + 1;
      end;
    else
      error "replay read of a bank that the replayer does not hold";
    end;

  case RETIRE:
    switch banks[m.bank].state
    case FULL:
      assert order[0] = m.bank "retire of a group that is not the oldest";
      remove_group(m.bank);
    case LOADING:
      assert outer.ended "retire of a loading group";
      remove_group(m.bank);
    else
      error "retire of a bank in use";
    end;

  case END_INNER:
    assert !inner.ended "second end of the inner side";
    if groups > 0 then
      if banks[order[groups - 1]].state != FULL & banks[order[groups - 1]].state != FULL_READ then
        complete(order[groups - 1]);
      end;
    end;
    inner.ended := true;

  case END_OUTER:
    assert !outer.ended "second end of the outer side";
    assert forall b: bank_id do
             banks[b].state != LOADING_READ & banks[b].state != LIVE & banks[b].state != FULL_READ
           end "outer side ended during a replay";
    outer.ended := true;

  case HALT:
    halted := true;

  else
    error "unknown message";
  end;
end;

procedure send(var box: message; kind: message_kind; b: bank_id);
begin
  undefine box;
  box.kind := kind;
  box.bank := b;
  box.after_halt := halted;
end;

-- loader

function newest_loading(): boolean;
begin
  if groups = 0 then
    return false;
  end;
  return banks[order[groups - 1]].state = LOADING
         | banks[order[groups - 1]].state = LOADING_READ
         | banks[order[groups - 1]].state = LIVE;
end;

-- the loader waits while the replayer holds its bank or takes it in this cycle
function loader_waits(b: bank_id): boolean;
begin
  return banks[b].state = LOADING_READ
         | (compare_box.kind = HAND_OVER & compare_box.bank = b);
end;

function free_bank_exists(): boolean;
begin
  return exists b: bank_id do banks[b].state = FREE end;
end;

function loader_can_act(): boolean;
var
  l: bank_id;
begin
  if halted | loader_box.kind != NO_MESSAGE then
    return false;
  end;
  if outer.ended & groups > 0 then
    return true;
  end;
  if inner.ended | (!head_record(inner) & !head_end(inner)) then
    return false;
  end;
  if outer.ended | head_end(inner) then
    return true;
  end;
  if newest_loading() then
    l := order[groups - 1];
    if inner.keys[inner.popped] != banks[l].key | banks[l].size = GROUP_LIMIT then
      return true;
    end;
    return !loader_waits(l);
  end;
  return free_bank_exists() | compare_box.kind = RETIRE;
end;

rule "loader"
  loader_can_act()
==>
var
  l: bank_id;
  row: row_id;
  found: boolean;
begin
  -- after the outer side ends every group retires and inner records are dropped
  if outer.ended & groups > 0 then
    send(loader_box, RETIRE, order[0]);

  elsif outer.ended then
    if head_end(inner) then
      send(loader_box, END_INNER, 0);
    else
      inner.popped := inner.popped + 1;
    end;

  elsif head_end(inner) then
    send(loader_box, END_INNER, 0);

  elsif newest_loading() & inner.keys[inner.popped] = banks[order[groups - 1]].key then
    l := order[groups - 1];
    if banks[l].size = GROUP_LIMIT then
      send(loader_box, HALT, l);
    else
      send(loader_box, APPEND, l);
      loader_box.row := inner.popped;
      inner.popped := inner.popped + 1;
    end;

  elsif newest_loading() then
    send(loader_box, COMPLETE, order[groups - 1]);

  else
    row := inner.popped;
    found := false;
    for b: bank_id do
      if !found & banks[b].state = FREE then
        send(loader_box, LOAD_START, b);
        found := true;
      end;
    end;
    if !found then
      -- the bank that the compare retires in this cycle counts as free
      send(loader_box, REUSE, compare_box.bank);
    end;
    loader_box.key := inner.keys[row];
    loader_box.row := row;
    inner.popped := inner.popped + 1;
  end;
end;

-- compare and replayer

function compare_can_act(): boolean;
var
  g: bank_id;
  k: key_value;
begin
  if halted | outer.ended | compare_box.kind != NO_MESSAGE then
    return false;
  end;
  if groups > 0 then
    g := order[0];
    if banks[g].state = LOADING_READ | banks[g].state = FULL_READ then
      return true;
    end;
    if banks[g].state = LIVE then
      return false;
    end;
  end;
  if head_end(outer) then
    return true;
  end;
  if !head_record(outer) then
    return false;
  end;
  if groups = 0 then
    return inner.ended;
  end;
  k := outer.keys[outer.popped];
  return k <= banks[g].key | banks[g].state = FULL;
end;

rule "compare"
  compare_can_act()
==>
var
  g: bank_id;
  k: key_value;
begin
  if groups > 0 then
    g := order[0];
  end;
  if groups > 0 & (banks[g].state = LOADING_READ | banks[g].state = FULL_READ) then
    send(compare_box, REPLAY_READ, g);
    compare_box.index := banks[g].next;

  elsif head_end(outer) then
    send(compare_box, END_OUTER, 0);

  elsif groups = 0 then
    pass_outer();

  else
    k := outer.keys[outer.popped];
    if k < banks[g].key then
      pass_outer();
    elsif k > banks[g].key then
      send(compare_box, RETIRE, g);
    elsif join = SEMI then
      emit_flagged();
      finish_outer();
    elsif join = ANTI then
      finish_outer();
    else
      send(compare_box, HAND_OVER, g);
    end;
  end;

  -- The loader sees the compare's decision of the same cycle, so an append
  -- still in flight when the replayer takes its bank is withdrawn and waits.
  if loader_box.kind = APPEND then
    if loader_waits(loader_box.bank) then
      cover "append waits for a hand-over in the same cycle" true;
      undefine loader_box;
      loader_box.kind := NO_MESSAGE;
      inner.popped := inner.popped - 1;
    end;
  end;
end;

-- delivery

rule "deliver loader message"
  loader_box.kind != NO_MESSAGE & loader_box.kind != REUSE
==>
begin
  handle(loader_box);
  undefine loader_box;
  loader_box.kind := NO_MESSAGE;
end;

rule "deliver compare message"
  compare_box.kind != NO_MESSAGE
==>
begin
  handle(compare_box);
  if compare_box.kind = RETIRE & loader_box.kind = REUSE then
    assert loader_box.bank = compare_box.bank "reuse of a bank that does not retire";
    cover "bank loaded in the cycle it retires" true;
    handle(loader_box);
    undefine loader_box;
    loader_box.kind := NO_MESSAGE;
  end;
  undefine compare_box;
  compare_box.kind := NO_MESSAGE;
end;

-- inputs

ruleset k: key_value do
  rule "outer record"
    !outer.last_taken & outer.records < RECORDS
    & (outer.records = 0 | k >= outer.keys[outer.records - 1])
  ==>
  begin
    outer.keys[outer.records] := k;
    outer.records := outer.records + 1;
  end;

  rule "inner record"
    !inner.last_taken & inner.records < RECORDS
    & (inner.records = 0 | k >= inner.keys[inner.records - 1])
  ==>
  begin
    inner.keys[inner.records] := k;
    inner.records := inner.records + 1;
  end;
end;

rule "outer end"
  !outer.last_taken
==>
begin
  outer.last_taken := true;
end;

rule "inner end"
  !inner.last_taken
==>
begin
  inner.last_taken := true;
end;

-- join end, halt and the next join

procedure reset(next_join: join_type);
begin
  join := next_join;
  undefine outer;
  outer.records := 0;
  outer.popped := 0;
  outer.last_taken := false;
  outer.ended := false;
  inner := outer;
  for b: bank_id do
    clear_bank(b);
  end;
  groups := 0;
  undefine order;
  undefine loader_box;
  loader_box.kind := NO_MESSAGE;
  compare_box := loader_box;
  halted := false;
  matches := 0;
  cursor_outer := 0;
  undefine cursor_inner;
  cursor_matched := false;
end;

ruleset next_join: join_type do
  startstate "reset"
  begin
    reset(next_join);
  end;

  rule "end beat"
    !halted & outer.ended & inner.ended & groups = 0
    & loader_box.kind = NO_MESSAGE & compare_box.kind = NO_MESSAGE
  ==>
  var
    expect: tuple;
  begin
    expect := expected_tuple();
    assert expect.kind = DONE "end beat before the last tuple of the reference join";
    assert matches = reference_matches() "match counter differs from the reference join";
    reset(next_join);
  end;

  rule "clear halt"
    halted & loader_box.kind = NO_MESSAGE & compare_box.kind = NO_MESSAGE
  ==>
  begin
    reset(next_join);
  end;
end;

invariant "bank in two roles"
  groups = 2 -> order[0] != order[1];

invariant "free bank holds a group"
  forall b: bank_id do
    (banks[b].state = FREE) = !((groups > 0 & order[0] = b) | (groups = 2 & order[1] = b))
  end;

invariant "older group still loading"
  groups = 2 -> banks[order[0]].state = FULL | banks[order[0]].state = FULL_READ;

invariant "replayer holds a bank that is not the oldest"
  forall b: bank_id do
    (banks[b].state = LOADING_READ | banks[b].state = FULL_READ | banks[b].state = LIVE)
    -> order[0] = b
  end;

invariant "groups out of key order"
  groups = 2 -> banks[order[0]].key < banks[order[1]].key;

invariant "bank holds a record of another group"
  forall b: bank_id do
    banks[b].state != FREE ->
      forall i: group_index do
        i < banks[b].size ->
          banks[b].rows[i] = banks[b].first + i & inner.keys[banks[b].rows[i]] = banks[b].key
      end
  end;

cover "overflow halt" halted;
cover "live join" exists b: bank_id do banks[b].state = LIVE end;
cover "group completes during its replay" exists b: bank_id do banks[b].state = FULL_READ & b = order[groups - 1] end;
cover "outer side ends first" outer.ended & !inner.ended & inner.records > inner.popped;
cover "inner side ends first" inner.ended & !outer.ended & outer.records > outer.popped;
