-- Messages between the link stream, the engine, the pipes' write queues and
-- table access. Two pipes stand for four, a message has two beats of one
-- destination each, and the credit register is the round trip.

const
  LINKS: 2;
  DESTS: 2;
  BEATS: 2;
  PER_BEAT: 1;
  BEAT_VALUES: 2;
  BANKS: 2;
  DEPTH: 2;
  MASTER_WRITES: 1;

type
  link_t: 0 .. LINKS - 1;
  dest_t: 0 .. DESTS - 1;
  bank_t: 0 .. BANKS - 1;
  beat_t: 0 .. BEATS - 1;
  count_t: 0 .. BEATS + 1;
  fill_t: 0 .. DEPTH;
  slot_t: 0 .. DEPTH - 1;
  pipe_t: scalarset(2);
  row_t: array [link_t] of boolean;
  table_t: array [dest_t] of row_t;

  entry_t: record
    dest: dest_t;
    row: row_t;
  end;

  pipe_state_t: record
    copy: table_t;
    queue: array [slot_t] of entry_t;
    fill: fill_t;
    credits_back: fill_t;
    request: boolean;
  end;

  top_state_t: enum { TOP_IDLE, TOP_MASTER, TOP_PIPE };

var
  -- link stream framing, as seen on the wire
  last_seen: boolean;
  last_link: link_t;
  wire_count: count_t;

  -- engine reassembly
  beat_count: beat_t;
  message_link: link_t;
  message_data: array [dest_t] of boolean;
  discarding: boolean;
  discard_link: link_t;

  -- engine column rewrite
  applying: boolean;
  rows_done: boolean;
  next_row: dest_t;
  row_read: boolean;
  row_buffer: row_t;

  -- engine table request and broadcast
  engine_request: boolean;
  request_dest: dest_t;
  request_row: row_t;
  credits: array [pipe_t] of fill_t;

  master: table_t;
  ghost: table_t;
  pipes: array [pipe_t] of pipe_state_t;

  -- table access in the top
  top_state: top_state_t;
  master_writes_left: 0 .. MASTER_WRITES;
  done_pending: boolean;

  -- MBIST hold
  bist_hold: boolean;

function bank_of(d: dest_t): bank_t;
begin
  return d % BANKS;
end;

function can_send(): boolean;
begin
  return forall p: pipe_t do credits[p] > 0 endforall;
end;

function all_credits_back(): boolean;
begin
  return forall p: pipe_t do credits[p] = DEPTH endforall;
end;

function rows_equal(a: row_t; b: row_t): boolean;
begin
  return forall l: link_t do a[l] = b[l] endforall;
end;

function quiet(): boolean;
begin
  return forall p: pipe_t do pipes[p].fill = 0 endforall;
end;

function drained(): boolean;
begin
  return !applying & !row_read & !engine_request & all_credits_back()
         & top_state = TOP_IDLE & !done_pending
         & forall p: pipe_t do
             pipes[p].fill = 0 & pipes[p].credits_back = 0
             & !pipes[p].request
           endforall;
end;

procedure broadcast(d: dest_t; r: row_t);
begin
  for p: pipe_t do
    assert credits[p] > 0 "broadcast without a credit";
    credits[p] := credits[p] - 1;
    if pipes[p].fill = DEPTH then
      error "broadcast row arrived at a full write queue";
    endif;
    pipes[p].queue[pipes[p].fill].dest := d;
    pipes[p].queue[pipes[p].fill].row := r;
    pipes[p].fill := pipes[p].fill + 1;
  endfor;
end;

procedure send_done();
begin
  if done_pending then
    error "second completion while one is in flight";
  endif;
  done_pending := true;
end;

procedure clear_message();
begin
  applying := false;
  rows_done := false;
  undefine next_row;
  undefine message_link;
  undefine message_data;
  beat_count := 0;
end;

function bit_of(value: 0 .. BEAT_VALUES - 1; k: 0 .. PER_BEAT - 1): boolean;
var rest: 0 .. BEAT_VALUES - 1;
begin
  rest := value;
  for i: 0 .. PER_BEAT - 1 do
    if i < k then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

procedure start_beat(l: link_t; last: boolean; value: 0 .. BEAT_VALUES - 1);
begin
  message_link := l;
  for k: 0 .. PER_BEAT - 1 do
    message_data[beat_count * PER_BEAT + k] := bit_of(value, k);
  endfor;
  if last then
    if beat_count = BEATS - 1 then
      applying := true;
      next_row := 0;
    else
      undefine message_link;
      undefine message_data;
      beat_count := 0;
    endif;
  elsif beat_count = BEATS - 1 then
    discarding := true;
    discard_link := l;
    undefine message_link;
    undefine message_data;
    beat_count := 0;
  else
    beat_count := beat_count + 1;
  endif;
end;

startstate "reset"
begin
  last_seen := true;
  undefine last_link;
  wire_count := 0;
  beat_count := 0;
  undefine message_link;
  undefine message_data;
  discarding := false;
  undefine discard_link;
  applying := false;
  rows_done := false;
  undefine next_row;
  row_read := false;
  undefine row_buffer;
  engine_request := false;
  undefine request_dest;
  undefine request_row;
  for d: dest_t do
    for l: link_t do
      master[d][l] := false;
      ghost[d][l] := false;
    endfor;
  endfor;
  for p: pipe_t do
    credits[p] := DEPTH;
    for d: dest_t do
      for l: link_t do
        pipes[p].copy[d][l] := false;
      endfor;
    endfor;
    undefine pipes[p].queue;
    pipes[p].fill := 0;
    pipes[p].credits_back := 0;
    pipes[p].request := false;
  endfor;
  top_state := TOP_IDLE;
  master_writes_left := MASTER_WRITES;
  done_pending := false;
  bist_hold := false;
end;

-- link stream beat
ruleset l: link_t; last: boolean; value: 0 .. BEAT_VALUES - 1 do
  rule "beat"
    !applying & !bist_hold
  ==>
  var well_formed: boolean;
  begin
    -- wire framing: a message starts after rm_last or on a new link number
    if last_seen then
      wire_count := 1;
    elsif l != last_link then
      wire_count := 1;
    elsif wire_count <= BEATS then
      wire_count := wire_count + 1;
    endif;
    well_formed := last & wire_count = BEATS;
    last_seen := last;
    last_link := l;

    if discarding then
      if l != discard_link then
        discarding := false;
        undefine discard_link;
      endif;
    endif;
    if discarding then
      if last then
        discarding := false;
        undefine discard_link;
      endif;
    else
      if beat_count > 0 then
        if l != message_link then
          undefine message_data;
          beat_count := 0;
        endif;
      endif;
      start_beat(l, last, value);
    endif;

    assert applying = well_formed "message kept or dropped against its framing";
  end;
endruleset;

-- column rewrite: read a row
rule "read row"
  applying & !rows_done & !row_read
==>
begin
  row_buffer := master[next_row];
  row_read := true;
end;

-- column rewrite: write back and broadcast a changed row
rule "write row"
  row_read & (row_buffer[message_link] = message_data[next_row] | can_send())
==>
var updated: row_t;
begin
  updated := row_buffer;
  updated[message_link] := message_data[next_row];
  ghost[next_row][message_link] := message_data[next_row];
  if !rows_equal(updated, row_buffer) then
    broadcast(next_row, updated);
  endif;
  master[next_row] := updated;
  row_read := false;
  undefine row_buffer;
  if next_row = DESTS - 1 then
    rows_done := true;
  else
    next_row := next_row + 1;
  endif;
end;

-- keepalive restart once every broadcast row is in every pipe
rule "restart age"
  applying & rows_done & all_credits_back()
==>
begin
  for p: pipe_t do
    for d: dest_t do
      assert pipes[p].copy[d][message_link] = master[d][message_link]
        "age restarted over a stale column";
    endfor;
  endfor;
  clear_message();
end;

-- software master write, between rows only
rule "software master write"
  engine_request & !row_read & can_send()
==>
begin
  master[request_dest] := request_row;
  ghost[request_dest] := request_row;
  broadcast(request_dest, request_row);
  engine_request := false;
  undefine request_dest;
  undefine request_row;
  send_done();
end;

-- pipe: oldest queued row of a free bank
ruleset p: pipe_t; b: bank_t do
  rule "write bank"
    exists i: slot_t do i < pipes[p].fill & bank_of(pipes[p].queue[i].dest) = b endexists
  ==>
  var oldest: slot_t;
  var found: boolean;
  begin
    found := false;
    undefine oldest;
    for i: slot_t do
      if !found & i < pipes[p].fill then
        if bank_of(pipes[p].queue[i].dest) = b then
          oldest := i;
          found := true;
        endif;
      endif;
    endfor;
    for i: slot_t do
      if i < oldest then
        assert pipes[p].queue[i].dest != pipes[p].queue[oldest].dest "row written ahead of an older write of it";
      endif;
    endfor;
    pipes[p].copy[pipes[p].queue[oldest].dest] := pipes[p].queue[oldest].row;
    for i: slot_t do
      if i >= oldest & i < pipes[p].fill - 1 then
        pipes[p].queue[i] := pipes[p].queue[i + 1];
      endif;
    endfor;
    pipes[p].fill := pipes[p].fill - 1;
    undefine pipes[p].queue[pipes[p].fill];
    pipes[p].credits_back := pipes[p].credits_back + 1;
  end;
endruleset;

-- pipe: credit register back to the engine
ruleset p: pipe_t do
  rule "return credit"
    pipes[p].credits_back > 0
  ==>
  begin
    if credits[p] = DEPTH then
      error "credit returned to a full credit count";
    endif;
    credits[p] := credits[p] + 1;
    pipes[p].credits_back := pipes[p].credits_back - 1;
  end;
endruleset;

-- pipe: software weight or pointer request in its own register, no credit
ruleset p: pipe_t do
  rule "serve pipe request"
    pipes[p].request
  ==>
  begin
    pipes[p].request := false;
    send_done();
  end;
endruleset;

-- top: issue a table request
ruleset d: dest_t; r0: boolean; r1: boolean do
  rule "request master write"
    top_state = TOP_IDLE & !bist_hold & master_writes_left > 0
  ==>
  begin
    if engine_request then
      error "master request while one is held";
    endif;
    engine_request := true;
    request_dest := d;
    request_row[0] := r0;
    request_row[1] := r1;
    top_state := TOP_MASTER;
    master_writes_left := master_writes_left - 1;
  end;
endruleset;

ruleset p: pipe_t do
  rule "request pipe write"
    top_state = TOP_IDLE & !bist_hold
  ==>
  begin
    if pipes[p].request then
      error "pipe request while one is held";
    endif;
    pipes[p].request := true;
    top_state := TOP_PIPE;
  end;
endruleset;

rule "take completion"
  done_pending
==>
begin
  if top_state = TOP_IDLE then
    error "completion without a request";
  endif;
  top_state := TOP_IDLE;
  done_pending := false;
end;

-- MBIST: hold, drain, March, initialize, release
rule "bist hold"
  !bist_hold
==>
begin
  bist_hold := true;
end;

rule "bist run and initialize"
  bist_hold & drained()
==>
begin
  for d: dest_t do
    for l: link_t do
      master[d][l] := false;
      ghost[d][l] := false;
    endfor;
  endfor;
  for p: pipe_t do
    for d: dest_t do
      for l: link_t do
        pipes[p].copy[d][l] := false;
      endfor;
    endfor;
  endfor;
  bist_hold := false;
end;

invariant "credits never exceed free entries"
  forall p: pipe_t do
    credits[p] + pipes[p].fill <= DEPTH
  endforall;

invariant "master holds every write"
  forall d: dest_t do rows_equal(master[d], ghost[d]) endforall;

invariant "pipe copies equal the master once quiet"
  quiet() ->
    forall p: pipe_t do
      forall d: dest_t do rows_equal(pipes[p].copy[d], master[d]) endforall
    endforall;

liveness "every request answered and every queue empties"
  quiet() & top_state = TOP_IDLE & !applying & !bist_hold;
