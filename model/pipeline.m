-- the 51-bit line and the 16-bit delta scale down to 2 and 1 bits
const
  WAYS: 2;
  LINES: 4;
  DELTA_MIN: -1;
  DELTA_MAX: 0;
  SLOT_FIFO: 16;
  HALF_FLIT: 7;
  LANDING: 3;
  LATENCY_LIMIT: 9;

type
  stream_t: scalarset(2);
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  delta_t: DELTA_MIN..DELTA_MAX;
  difference_t: -LINES..LINES;
  kind_t: enum { FULL, COMPRESSED };

  -- the three parts share no state, and each is explored from its own
  -- start state with the other two undefined
  part_t: enum { TRANSMIT, RECEIVE, PACK };

  base_t: record
    valid: array [stream_t] of array [way_t] of boolean;
    line: array [stream_t] of array [way_t] of line_t;
    pointer: array [stream_t] of way_t;
  end;

  slot_t: record
    kind: kind_t;
    way: way_t;
    line: line_t;
    delta: delta_t;
  end;

  -- the input register delays every request by one edge alike, so a
  -- request enters the model at its read edge
  read_stage_t: record
    valid: boolean;
    stream: stream_t;
    line: line_t;
    data: array [way_t] of line_t;
  end;

  compare_stage_t: record
    valid: boolean;
    stream: stream_t;
    line: line_t;
    hit: array [way_t] of boolean;
    delta: array [way_t] of delta_t;
    ahead_same: boolean;
    ahead_hit: boolean;
    ahead_delta: delta_t;
  end;

  write_stage_t: record
    valid: boolean;
    stream: stream_t;
    way: way_t;
    line: line_t;
  end;

  -- receive stages
  slot_stage_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    sent: line_t;
    data: array [way_t] of line_t;
  end;

  -- packer
  occupancy_t: record
    request: boolean;
    response: boolean;
  end;

  watch_t: enum { IDLE, AT_E0, AT_E1, AT_E2, IN_FIFO, IN_OPEN, AT_SPINE, IN_LANDING };

var
  part: part_t;

  -- transmit compressor
  tx_sram: array [stream_t] of array [way_t] of line_t;
  tx_valid: array [stream_t] of array [way_t] of boolean;
  tx_pointer: array [stream_t] of way_t;
  e1: read_stage_t;
  e2: compare_stage_t;
  e3: write_stage_t;
  e4: write_stage_t;

  -- receive decoder
  rx_sram: array [stream_t] of array [way_t] of line_t;
  rx_valid: array [stream_t] of array [way_t] of boolean;
  r1: slot_stage_t;
  r2: write_stage_t;
  r3: write_stage_t;
  r4: write_stage_t;

  -- sequential rule of the interface document, updated in request order
  reference: base_t;

  -- packer, credits and landing FIFO
  contended: boolean;
  ready: boolean;
  p0: occupancy_t;
  p1: occupancy_t;
  p2: occupancy_t;
  fifo: array [0..SLOT_FIFO-1] of 1..2;
  fifo_headers: 0..SLOT_FIFO;
  fifo_slots: 0..SLOT_FIFO;
  open_slots: 0..HALF_FLIT;
  sp_tx_valid: boolean;
  credits: 0..LANDING;
  credit_pin: boolean;
  top_credit: boolean;
  landing: 0..LANDING;

  -- one header followed through the packer for its latency
  watch: watch_t;
  watch_index: 0..SLOT_FIFO-1;
  watch_response: boolean;
  age: 0..LATENCY_LIMIT;

function difference(line: line_t; base: line_t): difference_t;
var d: difference_t;
begin
  d := (line - base + LINES) % LINES;
  if d >= LINES / 2 then
    d := d - LINES;
  endif;
  return d;
end;

function in_range(d: difference_t): boolean;
begin
  return d >= DELTA_MIN & d <= DELTA_MAX;
end;

procedure clear_reference();
begin
  for s: stream_t do
    for w: way_t do
      reference.valid[s][w] := false;
      undefine reference.line[s][w];
    endfor;
    reference.pointer[s] := 0;
  endfor;
end;

-- the sequential rule: lowest hit way, else the round-robin victim, and
-- the used way takes the request's line
procedure encode(s: stream_t; l: line_t; var slot: slot_t);
var hit: boolean;
begin
  undefine slot;
  hit := false;
  for w: way_t do
    if !hit & reference.valid[s][w] then
      if in_range(difference(l, reference.line[s][w])) then
        hit := true;
        slot.kind := COMPRESSED;
        slot.way := w;
        slot.delta := difference(l, reference.line[s][w]);
      endif;
    endif;
  endfor;
  if !hit then
    slot.kind := FULL;
    slot.way := reference.pointer[s];
    slot.line := l;
    reference.pointer[s] := (reference.pointer[s] + 1) % WAYS;
  endif;
  reference.valid[s][slot.way] := true;
  reference.line[s][slot.way] := l;
end;

procedure clear_write(var stage: write_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure undefine_all();
begin
  undefine tx_sram; undefine tx_valid; undefine tx_pointer;
  undefine e1; undefine e2; undefine e3; undefine e4;
  undefine rx_sram; undefine rx_valid;
  undefine r1; undefine r2; undefine r3; undefine r4;
  undefine reference;
  undefine contended; undefine ready;
  undefine p0; undefine p1; undefine p2;
  undefine fifo; undefine fifo_headers; undefine fifo_slots; undefine open_slots;
  undefine sp_tx_valid; undefine credits; undefine credit_pin; undefine top_credit;
  undefine landing; undefine watch; undefine watch_index; undefine watch_response;
  undefine age;
end;

-- every line rotated by one amount is an equivalent state, so each edge
-- ends by rotating the first valid base to zero
procedure rotate(var l: line_t; amount: line_t);
begin
  if !isundefined(l) then
    l := (l - amount + LINES) % LINES;
  endif;
end;

procedure rotate_lines(amount: line_t);
begin
  for s: stream_t do
    for w: way_t do
      rotate(tx_sram[s][w], amount);
      rotate(rx_sram[s][w], amount);
      rotate(reference.line[s][w], amount);
    endfor;
  endfor;
  rotate(e1.line, amount);
  rotate(e2.line, amount);
  rotate(e3.line, amount);
  rotate(e4.line, amount);
  rotate(r1.slot.line, amount);
  rotate(r1.sent, amount);
  rotate(r2.line, amount);
  rotate(r3.line, amount);
  rotate(r4.line, amount);
  for w: way_t do
    rotate(e1.data[w], amount);
    rotate(r1.data[w], amount);
  endfor;
end;

procedure normalize();
var amount: line_t; found: boolean;
begin
  found := false;
  amount := 0;
  for s: stream_t do
    for w: way_t do
      if !found & reference.valid[s][w] then
        amount := reference.line[s][w];
        found := true;
      endif;
    endfor;
  endfor;
  if part = TRANSMIT & !found & e1.valid then
    amount := e1.line;
  endif;
  if part = RECEIVE & !found & r1.valid then
    amount := r1.sent;
  endif;
  if amount != 0 then
    rotate_lines(amount);
  endif;
end;

-- transmit compressor, E1 to E4
procedure transmit_edge(present: boolean; s: stream_t; l: line_t);
var next1: read_stage_t; next2: compare_stage_t; next3: write_stage_t;
    base: line_t; valid: boolean; hit: array [way_t] of boolean;
    delta: array [way_t] of delta_t; chosen: boolean; expected: slot_t;
    actual: slot_t;
begin
  -- E3: way choice, with the request ahead substituted for the way it used
  clear_write(next3);
  if e2.valid then
    for w: way_t do
      hit[w] := e2.hit[w];
      if e2.hit[w] then
        delta[w] := e2.delta[w];
      else
        undefine delta[w];
      endif;
    endfor;
    if e2.ahead_same then
      hit[e3.way] := e2.ahead_hit;
      if e2.ahead_hit then
        delta[e3.way] := e2.ahead_delta;
      else
        undefine delta[e3.way];
      endif;
    endif;
    undefine actual;
    chosen := false;
    for w: way_t do
      if !chosen & hit[w] then
        chosen := true;
        actual.kind := COMPRESSED;
        actual.way := w;
        actual.delta := delta[w];
      endif;
    endfor;
    if !chosen then
      actual.kind := FULL;
      actual.way := tx_pointer[e2.stream];
      actual.line := e2.line;
      tx_pointer[e2.stream] := (tx_pointer[e2.stream] + 1) % WAYS;
    endif;

    encode(e2.stream, e2.line, expected);
    if actual.kind != expected.kind | actual.way != expected.way then
      error "slot kind or way differs from the sequential rule";
    endif;
    if actual.kind = COMPRESSED then
      if actual.delta != expected.delta then
        error "delta differs from the sequential rule";
      endif;
    endif;

    next3.valid := true;
    next3.stream := e2.stream;
    next3.way := actual.way;
    next3.line := e2.line;
  endif;

  -- E2: range checks over the SRAM data, or over a base still in flight
  undefine next2;
  next2.valid := false;
  if e1.valid then
    next2.valid := true;
    next2.stream := e1.stream;
    next2.line := e1.line;
    for w: way_t do
      undefine base;
      if e3.valid & e3.stream = e1.stream & e3.way = w then
        valid := true;
        base := e3.line;
      elsif e4.valid & e4.stream = e1.stream & e4.way = w then
        valid := true;
        base := e4.line;
      else
        valid := tx_valid[e1.stream][w];
        if valid then
          base := e1.data[w];
        endif;
      endif;
      next2.hit[w] := false;
      if valid then
        if in_range(difference(e1.line, base)) then
          next2.hit[w] := true;
          next2.delta[w] := difference(e1.line, base);
        endif;
      endif;
    endfor;
    next2.ahead_same := e2.valid & e2.stream = e1.stream;
    if next2.ahead_same then
      next2.ahead_hit := in_range(difference(e1.line, e2.line));
      if next2.ahead_hit then
        next2.ahead_delta := difference(e1.line, e2.line);
      endif;
    endif;
  endif;

  -- E1: read address captured, and a way written at this same edge reads
  -- back undefined
  undefine next1;
  next1.valid := present;
  if present then
    next1.stream := s;
    next1.line := l;
    for w: way_t do
      if !(e3.valid & e3.stream = s & e3.way = w) then
        if !isundefined(tx_sram[s][w]) then
          next1.data[w] := tx_sram[s][w];
        endif;
      endif;
    endfor;
  endif;

  -- E4: SRAM write and valid flop
  if e3.valid then
    tx_sram[e3.stream][e3.way] := e3.line;
    tx_valid[e3.stream][e3.way] := true;
  endif;

  e4 := e3;
  e3 := next3;
  e2 := next2;
  e1 := next1;
end;

-- receive decoder, R1 to R4
procedure receive_edge(present: boolean; s: stream_t; l: line_t);
var next2: write_stage_t; next1: slot_stage_t; base: line_t; valid: boolean;
    decoded: line_t; w: way_t;
begin
  -- R2: base from the SRAM or a line still in flight, plus the delta
  clear_write(next2);
  if r1.valid then
    w := r1.slot.way;
    if r1.slot.kind = FULL then
      decoded := r1.slot.line;
    else
      undefine base;
      if r2.valid & r2.stream = r1.stream & r2.way = w then
        valid := true;
        base := r2.line;
      elsif r3.valid & r3.stream = r1.stream & r3.way = w then
        valid := true;
        base := r3.line;
      elsif r4.valid & r4.stream = r1.stream & r4.way = w then
        valid := true;
        base := r4.line;
      else
        valid := rx_valid[r1.stream][w];
        if valid then
          base := r1.data[w];
        endif;
      endif;
      if !valid then
        error "compressed slot names an invalid mirror way";
      endif;
      decoded := (base + r1.slot.delta + LINES) % LINES;
    endif;
    if decoded != r1.sent then
      error "decoded line differs from the one sent";
    endif;
    next2.valid := true;
    next2.stream := r1.stream;
    next2.way := w;
    next2.line := decoded;
  endif;

  -- R1: read address captured
  undefine next1;
  next1.valid := present;
  if present then
    next1.stream := s;
    encode(s, l, next1.slot);
    next1.sent := l;
    for v: way_t do
      if !(r3.valid & r3.stream = s & r3.way = v) then
        if !isundefined(rx_sram[s][v]) then
          next1.data[v] := rx_sram[s][v];
        endif;
      endif;
    endfor;
  endif;

  -- R4: SRAM write and valid flop
  if r3.valid then
    rx_sram[r3.stream][r3.way] := r3.line;
    rx_valid[r3.stream][r3.way] := true;
  endif;

  r4 := r3;
  r3 := r2;
  r2 := next2;
  r1 := next1;
end;

-- packer: slot FIFO, open half-flit, push rule, credits, landing FIFO
function slots_in(stage: occupancy_t): 0..3;
begin
  return (stage.request ? 2 : 0) + (stage.response ? 1 : 0);
end;

procedure pack_edge(request: boolean; response: boolean; watched: 0..2;
                    request_slots: 1..2; take: boolean);
var taken: 0..SLOT_FIFO; merged: 0..HALF_FLIT; push: boolean;
    available: 0..LANDING + 1; added: 0..3; next_fits: boolean;
begin
  if watch != IDLE then
    if age = LATENCY_LIMIT then
      error "transmit latency over the limit";
    endif;
    age := age + 1;
  endif;

  -- E4: merge what fits from the FIFO, then push by the rule
  taken := 0;
  merged := open_slots;
  while taken < fifo_headers & merged + fifo[taken] <= HALF_FLIT do
    merged := merged + fifo[taken];
    taken := taken + 1;
  endwhile;
  available := credits + (credit_pin ? 1 : 0);

  -- the fit test also sees the header written at this edge when the FIFO
  -- is empty. without it, a slice alone at full rate leaves a pair behind
  -- and both readies fall one edge in eight
  if taken < fifo_headers then
    next_fits := false;
  elsif p2.request then
    next_fits := merged + request_slots <= HALF_FLIT;
  elsif p2.response then
    next_fits := merged + 1 <= HALF_FLIT;
  else
    next_fits := true;
  endif;
  push := available >= 1
        & merged > 0
        & (merged = HALF_FLIT | !next_fits | available >= 2);

  -- the arbiter passes the landing FIFO's oldest entry and returns a credit
  if take then
    landing := landing - 1;
    if watch = IN_LANDING then
      if watch_index = 0 then
        -- loaded into the output register now, taken on dl_tx_* next edge
        if age + 1 > LATENCY_LIMIT then
          error "transmit latency over the limit";
        endif;
        watch := IDLE;
        undefine watch_index;
        undefine watch_response;
        undefine age;
      else
        watch_index := watch_index - 1;
      endif;
    endif;
  endif;
  if sp_tx_valid then
    if landing = LANDING then
      error "landing FIFO overflow";
    endif;
    if watch = AT_SPINE then
      watch := IN_LANDING;
      watch_index := landing;
    endif;
    landing := landing + 1;
  endif;

  -- follow the watched header through the merge
  if watch = IN_FIFO then
    if watch_index < taken then
      watch := (push ? AT_SPINE : IN_OPEN);
      undefine watch_index;
    else
      watch_index := watch_index - taken;
    endif;
  elsif watch = IN_OPEN & push then
    watch := AT_SPINE;
  endif;

  -- FIFO pop
  for i := 0 to SLOT_FIFO - 1 do
    if i + taken < fifo_headers then
      fifo[i] := fifo[i + taken];
    else
      undefine fifo[i];
    endif;
  endfor;
  fifo_headers := fifo_headers - taken;
  fifo_slots := fifo_slots - (merged - open_slots);
  open_slots := (push ? 0 : merged);
  sp_tx_valid := push;

  -- E3: the stage ahead writes its slots, request first
  added := (p2.request ? request_slots : 0) + (p2.response ? 1 : 0);
  if fifo_slots + added > SLOT_FIFO then
    error "slot FIFO overflow";
  endif;
  if watch = AT_E2 then
    watch := IN_FIFO;
    watch_index := fifo_headers + ((watch_response & p2.request) ? 1 : 0);
  endif;
  if p2.request then
    fifo[fifo_headers] := request_slots;
    fifo_headers := fifo_headers + 1;
  endif;
  if p2.response then
    fifo[fifo_headers] := 1;
    fifo_headers := fifo_headers + 1;
  endif;
  fifo_slots := fifo_slots + added;

  -- credit returned by the top, registered at the pin, then counted
  credits := credits + (credit_pin ? 1 : 0) - (push ? 1 : 0);
  credit_pin := top_credit;
  top_credit := take;

  -- E0 to E2, and the fabric handshake
  if watch = AT_E1 then watch := AT_E2; endif;
  if watch = AT_E0 then watch := AT_E1; endif;
  p2 := p1;
  p1 := p0;
  p0.request := request & ready;
  p0.response := response & ready;
  if watched > 0 then
    watch := AT_E0;
    watch_response := (watched = 2);
    age := 0;
  endif;

  -- both readies count two slots for a request and one for a response in
  -- E0 to E2. a pair accepted at this edge is counted whenever ready is
  -- high, because the valid pins go straight into the input registers
  ready := fifo_slots + slots_in(p1) + slots_in(p2)
           + (ready ? 3 : 0) + 3 <= SLOT_FIFO;
end;

startstate "transmit compressor"
begin
  undefine_all();
  part := TRANSMIT;
  for s: stream_t do
    for w: way_t do
      tx_valid[s][w] := false;
    endfor;
    tx_pointer[s] := 0;
  endfor;
  clear_reference();
  e1.valid := false;
  e2.valid := false;
  e3.valid := false;
  e4.valid := false;
end;

startstate "receive decoder"
begin
  undefine_all();
  part := RECEIVE;
  for s: stream_t do
    for w: way_t do
      rx_valid[s][w] := false;
    endfor;
  endfor;
  clear_reference();
  r1.valid := false;
  r2.valid := false;
  r3.valid := false;
  r4.valid := false;
end;

ruleset busy_link: boolean do
  startstate "packer and credits"
  begin
    undefine_all();
    part := PACK;
    contended := busy_link;
    ready := true;
    p0.request := false; p0.response := false;
    p1 := p0;
    p2 := p0;
    fifo_headers := 0;
    fifo_slots := 0;
    open_slots := 0;
    sp_tx_valid := false;
    credits := LANDING;
    credit_pin := false;
    top_credit := false;
    landing := 0;
    watch := IDLE;
  end;
endruleset;

rule "transmit, no request"
  part = TRANSMIT
==>
var s: stream_t;
begin
  undefine s;
  transmit_edge(false, s, 0);
  normalize();
end;

ruleset s: stream_t; l: line_t do
  rule "transmit, request"
    part = TRANSMIT
  ==>
  begin
    transmit_edge(true, s, l);
    normalize();
  end;
endruleset;

rule "receive, no request"
  part = RECEIVE
==>
var s: stream_t;
begin
  undefine s;
  receive_edge(false, s, 0);
  normalize();
end;

ruleset s: stream_t; l: line_t do
  rule "receive, request"
    part = RECEIVE
  ==>
  begin
    receive_edge(true, s, l);
    normalize();
  end;
endruleset;

-- the arbiter takes the landing FIFO's oldest entry at every edge when
-- the link is uncontended, and at any edge otherwise
ruleset request: boolean; response: boolean; watched: 0..2;
        request_slots: 1..2; take: boolean do
  rule "pack"
    part = PACK
    & (take -> landing > 0)
    & (!contended & landing > 0 -> take)
    & (!ready -> !request & !response)
    & (watched > 0 -> (!contended & watch = IDLE & ready))
    & (watched = 1 -> request)
    & (watched = 2 -> response)
    & (request_slots = 2 -> p2.request)
  ==>
  begin
    pack_edge(request, response, watched, request_slots, take);
  end;
endruleset;

-- checks
invariant "a slice alone accepts a request and a response at every edge"
  part = PACK -> (contended | ready);

liveness "packer drains"
  part = PACK -> (fifo_headers = 0 & open_slots = 0 & landing = 0 & credits = LANDING);

cover "same-stream request in range of the one just ahead"
  part = TRANSMIT & e2.valid & e2.ahead_same & e2.ahead_hit;

cover "read and write of one word at one edge"
  part = TRANSMIT & e1.valid & e4.valid & e1.stream = e4.stream
  & isundefined(e1.data[e4.way]);

cover "latency of a watched header measured"
  part = PACK & watch = IN_LANDING;

cover "slot FIFO nearly full"
  part = PACK & fifo_slots >= SLOT_FIFO - 3;

cover "receive bypass at distance 1"
  part = RECEIVE & r1.valid & r2.valid & r1.stream = r2.stream
  & r1.slot.kind = COMPRESSED & r1.slot.way = r2.way;
