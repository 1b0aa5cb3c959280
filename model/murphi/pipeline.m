-- Pipe write slots and pointer read-modify-write, one rule firing a clock
-- edge. Two destinations share one pointer row and one weight macro and sit
-- in different reach banks. The 32-cycle rule is shrunk to WAIT_LIMIT, and a
-- new software request comes at least REQUEST_GAP cycles after the last one
-- completed.

const
  DESTS: 2;
  BANKS: 2;
  POINTERS: 2;
  DEPTH: 2;
  WAIT_LIMIT: 3;
  WAIT_BOUND: 6;
  -- a queued row is written by its 32nd cycle of waiting, shrunk
  ROW_BOUND: 4;
  REQUEST_GAP: 2;

type
  dest_t: 0 .. DESTS - 1;
  bank_t: 0 .. BANKS - 1;
  pointer_t: 0 .. POINTERS - 1;
  fill_t: 0 .. DEPTH;
  slot_t: 0 .. DEPTH - 1;
  age_t: 0 .. WAIT_BOUND;
  pointer_row_t: array [dest_t] of pointer_t;

  kind_t: enum { EMPTY, HASH_CELL, POINTER_CELL, POINTER_READ, POINTER_WRITE };

  slot_state_t: record
    kind: kind_t;
    dest: dest_t;
    read: pointer_row_t;
    data: pointer_row_t;
  end;

  written_t: record
    valid: array [dest_t] of boolean;
    value: pointer_row_t;
  end;

  entry_t: record
    dest: dest_t;
    row: boolean;
  end;

  request_t: enum { NONE, REQ_POINTER_READ, REQ_POINTER_WRITE, REQ_WEIGHT_WRITE, REQ_REACH_READ };

var
  -- stages behind edges 1, 2 and 3
  stage1: slot_state_t;
  stage2: slot_state_t;
  pointer_register: written_t;
  hdr_ready: boolean;

  -- tables
  pointer_file: pointer_row_t;
  reach: array [dest_t] of boolean;

  -- broadcast register and write queue
  bc_valid: boolean;
  bc_dest: dest_t;
  bc_row: boolean;
  queue: array [slot_t] of entry_t;
  fill: fill_t;
  bank_wait: array [bank_t] of age_t;

  -- software request in its holding register
  request: request_t;
  request_dest: dest_t;
  request_data: pointer_row_t;
  request_issued: boolean;
  request_age: age_t;
  request_gap: 0 .. REQUEST_GAP;

  -- sequential reference
  pointer_ref: pointer_row_t;
  reach_ref: array [dest_t] of boolean;

function bank_of(d: dest_t): bank_t;
begin
  return d % BANKS;
end;

function older(a: age_t): age_t;
begin
  if a = WAIT_BOUND then
    error "a write or a software request waited without bound";
  endif;
  return a + 1;
end;

procedure clear_slot(var s: slot_state_t);
begin
  s.kind := EMPTY;
  undefine s.dest;
  undefine s.read;
  undefine s.data;
end;

procedure clear_written(var w: written_t);
begin
  for d: dest_t do
    w.valid[d] := false;
  endfor;
  undefine w.value;
end;

procedure finish_request();
begin
  request := NONE;
  undefine request_dest;
  undefine request_data;
  request_issued := false;
  request_age := 0;
  request_gap := REQUEST_GAP;
end;

function bank_has_row(b: bank_t): boolean;
begin
  return exists i: slot_t do i < fill & bank_of(queue[i].dest) = b endexists;
end;

function starving(b: bank_t): boolean;
begin
  return bank_has_row(b) & bank_wait[b] >= WAIT_LIMIT;
end;

startstate "after initialization"
begin
  clear_slot(stage1);
  clear_slot(stage2);
  clear_written(pointer_register);
  hdr_ready := true;
  for d: dest_t do
    pointer_file[d] := 0;
    pointer_ref[d] := 0;
    reach[d] := false;
    reach_ref[d] := false;
  endfor;
  bc_valid := false;
  undefine bc_dest;
  undefine bc_row;
  undefine queue;
  fill := 0;
  for b: bank_t do
    bank_wait[b] := 0;
  endfor;
  request := NONE;
  undefine request_dest;
  undefine request_data;
  request_issued := false;
  request_age := 0;
  request_gap := 0;
end;

-- broadcast row from the engine, at most one a cycle, credits keep the queue from overflowing
ruleset d: dest_t; r: boolean do
  rule "broadcast row"
    !bc_valid & fill < DEPTH
  ==>
  begin
    bc_valid := true;
    bc_dest := d;
    bc_row := r;
  end;
endruleset;

-- software request into the holding register
rule "request pointer read"
  request = NONE & request_gap = 0
==>
begin
  request := REQ_POINTER_READ;
  request_dest := 0;
end;

ruleset d: dest_t do
  rule "request weight write"
    request = NONE & request_gap = 0
  ==>
  begin
    request := REQ_WEIGHT_WRITE;
    request_dest := d;
  end;

  rule "request reach read"
    request = NONE & request_gap = 0
  ==>
  begin
    request := REQ_REACH_READ;
    request_dest := d;
  end;
endruleset;

ruleset v0: pointer_t; v1: pointer_t do
  rule "request pointer write"
    request = NONE & request_gap = 0
  ==>
  begin
    request := REQ_POINTER_WRITE;
    request_dest := 0;
    request_data[0] := v0;
    request_data[1] := v1;
  end;
endruleset;

-- one clock edge, with a header offered or not
ruleset offered: boolean; hd: dest_t; pointer_mode: boolean do
  rule "clock"
    offered | (hd = 0 & !pointer_mode)
  ==>
  var next1: slot_state_t;
  var next2: slot_state_t;
  var next_register: written_t;
  var used: pointer_t;
  var row: pointer_row_t;
  var reach_busy: array [bank_t] of boolean;
  var weight_busy: boolean;
  var written: array [bank_t] of boolean;
  var keep: fill_t;
  var kept: array [slot_t] of entry_t;
  var header_taken: boolean;
  var file_before: pointer_row_t;
  begin
    file_before := pointer_file;
    if request_gap > 0 then
      request_gap := request_gap - 1;
    endif;

    -- edge 3: pointer register, forwarding, write-back
    clear_written(next_register);
    switch stage2.kind
    case POINTER_CELL:
      if pointer_register.valid[stage2.dest] then
        used := pointer_register.value[stage2.dest];
      else
        used := stage2.read[stage2.dest];
      endif;
      assert used = pointer_ref[stage2.dest] "mode-1 cell missed an earlier advance of its pointer";
      pointer_ref[stage2.dest] := (used + 1) % POINTERS;
      pointer_file[stage2.dest] := (used + 1) % POINTERS;
      next_register.valid[stage2.dest] := true;
      next_register.value[stage2.dest] := (used + 1) % POINTERS;
    case POINTER_WRITE:
      for d: dest_t do
        pointer_ref[d] := stage2.data[d];
        pointer_file[d] := stage2.data[d];
        next_register.valid[d] := true;
        next_register.value[d] := stage2.data[d];
      endfor;
      finish_request();
    case POINTER_READ:
      for d: dest_t do
        if pointer_register.valid[d] then
          row[d] := pointer_register.value[d];
        else
          row[d] := stage2.read[d];
        endif;
        assert row[d] = pointer_ref[d] "software pointer read missed an earlier write";
      endfor;
      finish_request();
    else
    endswitch;

    -- edge 2: macro slots; the pointer read sees the file before this edge's write
    next2 := stage1;
    for b: bank_t do
      reach_busy[b] := false;
    endfor;
    weight_busy := false;
    switch stage1.kind
    case HASH_CELL, POINTER_CELL:
      reach_busy[bank_of(stage1.dest)] := true;
      weight_busy := true;
    else
    endswitch;
    switch stage1.kind
    case POINTER_CELL, POINTER_READ, POINTER_WRITE:
      next2.read := file_before;
    else
    endswitch;

    -- software request first, unless a reach read's bank has a starving row,
    -- then the oldest queued row of each free bank
    if request = REQ_WEIGHT_WRITE & !weight_busy then
      finish_request();
    elsif request = REQ_REACH_READ then
      if !reach_busy[bank_of(request_dest)] & !starving(bank_of(request_dest)) then
        reach_busy[bank_of(request_dest)] := true;
        finish_request();
      endif;
    endif;

    for b: bank_t do
      written[b] := false;
    endfor;
    keep := 0;
    undefine kept;
    for i: slot_t do
      if i < fill then
        if !reach_busy[bank_of(queue[i].dest)] & !written[bank_of(queue[i].dest)] then
          written[bank_of(queue[i].dest)] := true;
          reach[queue[i].dest] := queue[i].row;
        else
          kept[keep] := queue[i];
          keep := keep + 1;
        endif;
      endif;
    endfor;
    fill := keep;
    queue := kept;

    -- each bank counts the wait of its oldest row from when it became the oldest
    for b: bank_t do
      if written[b] | !bank_has_row(b) then
        bank_wait[b] := 0;
      else
        if bank_wait[b] = ROW_BOUND then
          error "a queued row waited past its forced slot";
        endif;
        bank_wait[b] := older(bank_wait[b]);
      endif;
    endfor;

    if bc_valid then
      if fill = DEPTH then
        error "broadcast row arrived at a full write queue";
      endif;
      queue[fill].dest := bc_dest;
      queue[fill].row := bc_row;
      fill := fill + 1;
      reach_ref[bc_dest] := bc_row;
      bc_valid := false;
      undefine bc_dest;
      undefine bc_row;
    endif;

    -- edge 1: a header, or a headerless slot for a pointer access
    header_taken := offered & hdr_ready;
    clear_slot(next1);
    if header_taken then
      next1.kind := pointer_mode ? POINTER_CELL : HASH_CELL;
      next1.dest := hd;
    elsif (request = REQ_POINTER_READ | request = REQ_POINTER_WRITE) & !request_issued then
      next1.kind := request = REQ_POINTER_READ ? POINTER_READ : POINTER_WRITE;
      next1.dest := request_dest;
      if request = REQ_POINTER_WRITE then
        next1.data := request_data;
      endif;
      request_issued := true;
      request_age := 0;
    endif;
    if request != NONE & !request_issued then
      request_age := older(request_age);
    endif;

    -- a count at the limit that the next slot will not serve lowers hdr_ready
    for b: bank_t do
      reach_busy[b] := false;
    endfor;
    weight_busy := false;
    switch next1.kind
    case HASH_CELL, POINTER_CELL:
      reach_busy[bank_of(next1.dest)] := true;
      weight_busy := true;
    else
    endswitch;
    hdr_ready := true;
    if request != NONE & !request_issued & request_age >= WAIT_LIMIT then
      switch request
      case REQ_POINTER_READ, REQ_POINTER_WRITE:
        hdr_ready := false;
      case REQ_WEIGHT_WRITE:
        hdr_ready := !weight_busy;
      case REQ_REACH_READ:
        hdr_ready := !reach_busy[bank_of(request_dest)];
      endswitch;
    endif;
    if request = REQ_REACH_READ & !starving(bank_of(request_dest)) then
      reach_busy[bank_of(request_dest)] := true;
    endif;
    for b: bank_t do
      if bank_has_row(b) & bank_wait[b] >= WAIT_LIMIT & reach_busy[b] then
        hdr_ready := false;
      endif;
    endfor;

    stage1 := next1;
    stage2 := next2;
    pointer_register := next_register;
  end;
endruleset;

invariant "pointer file holds every write"
  forall d: dest_t do pointer_file[d] = pointer_ref[d] endforall;

invariant "reach copy holds every row once the queue is empty"
  fill = 0 & !bc_valid -> forall d: dest_t do reach[d] = reach_ref[d] endforall;

liveness "every request and queued row is served"
  request = NONE & fill = 0;
