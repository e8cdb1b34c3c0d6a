-- the 51-bit line and the 16-bit delta scale down to 3 and 2 bits, so the
-- line space wraps and half of it is in range of a base
const
  WAYS: 2;
  STREAMS: 1;
  LINES: 8;
  DELTA_MIN: -2;
  DELTA_MAX: 1;

  -- model bounds: requests accepted and not yet decoded, flits between a
  -- bad flit and its replayed copy, link resets in one run
  INFLIGHT: 2;
  GAP_MAX: 3;
  REPLAY_DEPTH: 4;
  RESETS: 1;

  -- a flit ends every second edge at most and its verdict comes four edges
  -- later, so three flits wait for a verdict when an end and a verdict
  -- meet at one edge
  VERDICT_WINDOW: 3;

type
  way_t: 0..WAYS-1;
  stream_t: 0..STREAMS-1;
  line_t: 0..LINES-1;
  delta_t: DELTA_MIN..DELTA_MAX;
  difference_t: -LINES..LINES;
  order_t: 0..INFLIGHT-1;
  count_t: 0..INFLIGHT;
  kind_t: enum { FULL, COMPRESSED };

  -- order is a checker field: the header's place among the accepted
  -- requests that are not yet decoded
  header_t: record
    kind: kind_t;
    stream: stream_t;
    way: way_t;
    line: line_t;
    delta: delta_t;
    order: order_t;
  end;

  half_t: record
    present: boolean;
    header: header_t;
  end;

  flit_t: array [0..1] of half_t;

  cache_t: record
    valid: array [stream_t] of array [way_t] of boolean;
    base: array [stream_t] of array [way_t] of line_t;
  end;

  record_t: record
    count: 0..2;
    entry: array [0..1] of header_t;
  end;

var
  -- partner transmit slice
  tx_cache: cache_t;
  tx_pointer: array [stream_t] of way_t;
  tx_queue: array [order_t] of header_t;
  tx_queue_count: count_t;

  -- accepted requests not yet decoded, oldest first
  sent_stream: array [order_t] of stream_t;
  sent_line: array [order_t] of line_t;
  inflight: count_t;
  stale: count_t;

  -- partner data-link transmit, go-back-N
  replay: array [0..REPLAY_DEPTH-1] of flit_t;
  replay_count: 0..REPLAY_DEPTH;
  resend: 0..REPLAY_DEPTH;

  -- link and data-link receive
  link_up: boolean;
  rx_reset_done: boolean;
  partner_reset_done: boolean;
  resets_left: 0..RESETS;
  wire: flit_t;
  wire_busy: boolean;
  wire_from_replay: boolean;
  discarding: boolean;
  since_bad: 0..GAP_MAX;
  verdict: array [0..VERDICT_WINDOW-1] of boolean;
  verdict_count: 0..VERDICT_WINDOW;

  -- receive store
  open_record: record_t;
  records: array [0..VERDICT_WINDOW-1] of record_t;
  record_count: 0..VERDICT_WINDOW;
  released: array [order_t] of header_t;
  released_count: count_t;

  -- receive decoder
  rx_cache: cache_t;

function difference(line: line_t; base: line_t): difference_t;
var d: difference_t;
begin
  d := (line - base + LINES) % LINES;
  if d >= LINES / 2 then
    d := d - LINES;
  endif;
  return d;
end;

procedure clear_cache(var cache: cache_t);
begin
  for s: stream_t do
    for w: way_t do
      cache.valid[s][w] := false;
      undefine cache.base[s][w];
    endfor;
  endfor;
end;

procedure clear_record(var r: record_t);
begin
  r.count := 0;
  undefine r.entry;
end;

procedure clear_store();
begin
  clear_record(open_record);
  undefine records;
  record_count := 0;
  undefine released;
  released_count := 0;
end;

procedure clear_receive_link();
begin
  undefine wire;
  wire_busy := false;
  undefine wire_from_replay;
  discarding := false;
  undefine since_bad;
  undefine verdict;
  verdict_count := 0;
end;

procedure clear_partner();
begin
  clear_cache(tx_cache);
  for s: stream_t do
    tx_pointer[s] := 0;
  endfor;
  undefine tx_queue;
  tx_queue_count := 0;
  undefine replay;
  replay_count := 0;
  resend := 0;
end;

-- checker order fields
procedure shift_header(var h: header_t; amount: count_t);
begin
  if h.order < amount then
    error "a copy of a decoded or dropped header is still in flight";
  endif;
  h.order := h.order - amount;
end;

procedure shift_half(var h: half_t; amount: count_t);
begin
  if h.present then
    shift_header(h.header, amount);
  endif;
end;

procedure shift_orders(amount: count_t);
begin
  for i: order_t do
    if i < tx_queue_count then shift_header(tx_queue[i], amount); endif;
    if i < released_count then shift_header(released[i], amount); endif;
  endfor;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      shift_half(replay[i][0], amount);
      shift_half(replay[i][1], amount);
    endif;
  endfor;
  if wire_busy then
    shift_half(wire[0], amount);
    shift_half(wire[1], amount);
  endif;
  for j := 0 to 1 do
    if j < open_record.count then shift_header(open_record.entry[j], amount); endif;
  endfor;
  for i := 0 to VERDICT_WINDOW - 1 do
    if i < record_count then
      for j := 0 to 1 do
        if j < records[i].count then shift_header(records[i].entry[j], amount); endif;
      endfor;
    endif;
  endfor;
  for i: order_t do
    if i + amount < inflight then
      sent_stream[i] := sent_stream[i + amount];
      sent_line[i] := sent_line[i + amount];
    else
      undefine sent_stream[i];
      undefine sent_line[i];
    endif;
  endfor;
  inflight := inflight - amount;
end;

-- store captures a half-flit
procedure capture(h: half_t);
begin
  if h.present then
    open_record.entry[open_record.count] := h.header;
    open_record.count := open_record.count + 1;
  endif;
end;

procedure remove_replay_head();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    replay[i] := replay[i + 1];
  endfor;
  undefine replay[REPLAY_DEPTH - 1];
  replay_count := replay_count - 1;
end;

-- every line rotated by one amount is an equivalent state, so each rule
-- ends by rotating the oldest line in flight (or the first base) to zero
procedure rotate(var l: line_t; amount: line_t);
begin
  if !isundefined(l) then
    l := (l - amount + LINES) % LINES;
  endif;
end;

procedure rotate_header(var h: header_t; amount: line_t);
begin
  if !isundefined(h.kind) then
    if h.kind = FULL then
      rotate(h.line, amount);
    endif;
  endif;
end;

procedure rotate_half(var h: half_t; amount: line_t);
begin
  if !isundefined(h.present) then
    if h.present then
      rotate_header(h.header, amount);
    endif;
  endif;
end;

procedure normalize();
var amount: line_t; found: boolean;
begin
  found := false;
  amount := 0;
  for i: order_t do
    if !found & i < inflight then
      amount := sent_line[i];
      found := true;
    endif;
  endfor;
  for s: stream_t do
    for w: way_t do
      if !found & tx_cache.valid[s][w] then
        amount := tx_cache.base[s][w];
        found := true;
      endif;
      if !found & rx_cache.valid[s][w] then
        amount := rx_cache.base[s][w];
        found := true;
      endif;
    endfor;
  endfor;
  if amount != 0 then
    for s: stream_t do
      for w: way_t do
        rotate(tx_cache.base[s][w], amount);
        rotate(rx_cache.base[s][w], amount);
      endfor;
    endfor;
    for i: order_t do
      rotate(sent_line[i], amount);
      rotate_header(tx_queue[i], amount);
      rotate_header(released[i], amount);
    endfor;
    for i := 0 to REPLAY_DEPTH - 1 do
      rotate_half(replay[i][0], amount);
      rotate_half(replay[i][1], amount);
    endfor;
    rotate_half(wire[0], amount);
    rotate_half(wire[1], amount);
    for j := 0 to 1 do
      rotate_header(open_record.entry[j], amount);
      for i := 0 to VERDICT_WINDOW - 1 do
        rotate_header(records[i].entry[j], amount);
      endfor;
    endfor;
  endif;
end;

startstate
begin
  clear_partner();
  clear_cache(rx_cache);
  undefine sent_stream;
  undefine sent_line;
  inflight := 0;
  stale := 0;
  link_up := true;
  rx_reset_done := false;
  partner_reset_done := false;
  resets_left := RESETS;
  clear_receive_link();
  clear_store();
end;

-- fabric offers a request to the partner slice, which applies the
-- sequential rule of the interface document at once
ruleset s: stream_t; l: line_t do
  rule "accept request"
    inflight < INFLIGHT
  ==>
  var h: header_t; hit: boolean;
  begin
    hit := false;
    h.stream := s;
    h.order := inflight;
    for w: way_t do
      if !hit & tx_cache.valid[s][w] then
        if difference(l, tx_cache.base[s][w]) >= DELTA_MIN
         & difference(l, tx_cache.base[s][w]) <= DELTA_MAX then
          hit := true;
          h.kind := COMPRESSED;
          h.way := w;
          h.delta := difference(l, tx_cache.base[s][w]);
          undefine h.line;
        endif;
      endif;
    endfor;
    if !hit then
      h.kind := FULL;
      h.way := tx_pointer[s];
      h.line := l;
      undefine h.delta;
      tx_pointer[s] := (tx_pointer[s] + 1) % WAYS;
    endif;
    tx_cache.valid[s][h.way] := true;
    tx_cache.base[s][h.way] := l;
    tx_queue[tx_queue_count] := h;
    tx_queue_count := tx_queue_count + 1;
    sent_stream[inflight] := s;
    sent_line[inflight] := l;
    inflight := inflight + 1;
    normalize();
  end;
endruleset;

-- first half of a flit
rule "first half, replayed"
  link_up & !wire_busy & resend < replay_count
  & !(discarding & since_bad = GAP_MAX)
==>
begin
  wire := replay[resend];
  wire_from_replay := true;
  wire_busy := true;
  capture(wire[0]);
end;

-- a new flit takes up to two headers, the first in its first half, and an
-- empty half stands for a payload half-flit or another slice's headers
ruleset first: 0..1; second: 0..1 do
  rule "first half, new"
    link_up & !wire_busy & resend = replay_count & replay_count < REPLAY_DEPTH
    & first + second <= tx_queue_count & second <= first
    & !(discarding & since_bad = GAP_MAX)
  ==>
  var taken: 0..2;
  begin
    taken := 0;
    if first = 1 then
      wire[0].present := true;
      wire[0].header := tx_queue[0];
      taken := 1;
    else
      wire[0].present := false;
      undefine wire[0].header;
    endif;
    if second = 1 then
      wire[1].present := true;
      wire[1].header := tx_queue[taken];
      taken := taken + 1;
    else
      wire[1].present := false;
      undefine wire[1].header;
    endif;
    for i: order_t do
      if i + taken < tx_queue_count then
        tx_queue[i] := tx_queue[i + taken];
      else
        undefine tx_queue[i];
      endif;
    endfor;
    tx_queue_count := tx_queue_count - taken;
    wire_from_replay := false;
    wire_busy := true;
    capture(wire[0]);
  end;
endruleset;

-- the data-link layer judges each flit at its end and sends the verdicts
-- later, in flit order
ruleset corrupt: boolean do
  rule "second half and flit end"
    link_up & wire_busy & verdict_count < VERDICT_WINDOW
    & !(corrupt & discarding)
  ==>
  var good: boolean;
  begin
    capture(wire[1]);
    records[record_count] := open_record;
    record_count := record_count + 1;
    clear_record(open_record);

    good := !discarding & !corrupt;
    verdict[verdict_count] := good;
    verdict_count := verdict_count + 1;

    if good then
      if wire_from_replay then
        assert resend = 0 "good replayed flit is not the oldest";
        remove_replay_head();
      endif;
    else
      if wire_from_replay then
        resend := resend + 1;
      else
        replay[replay_count] := wire;
        replay_count := replay_count + 1;
        resend := replay_count;
      endif;
      if discarding then
        since_bad := since_bad + 1;
      else
        discarding := true;
        since_bad := 0;
      endif;
    endif;

    undefine wire;
    undefine wire_from_replay;
    wire_busy := false;
  end;
endruleset;

-- the request for replay reaches the partner 1 to GAP_MAX flits after the
-- bad one, and the partner resends from it
rule "replay"
  link_up & discarding & since_bad >= 1 & !wire_busy
==>
begin
  resend := 0;
  discarding := false;
  undefine since_bad;
end;

rule "verdict"
  !rx_reset_done & verdict_count > 0
==>
var good: boolean; r: record_t;
begin
  good := verdict[0];
  for i := 0 to VERDICT_WINDOW - 1 do
    if i + 1 < verdict_count then
      verdict[i] := verdict[i + 1];
    else
      undefine verdict[i];
    endif;
  endfor;
  verdict_count := verdict_count - 1;

  if record_count = 0 then
    error "verdict with no flit waiting";
  endif;
  r := records[0];
  for i := 0 to VERDICT_WINDOW - 2 do
    records[i] := records[i + 1];
  endfor;
  undefine records[VERDICT_WINDOW - 1];
  record_count := record_count - 1;

  if good then
    for j := 0 to 1 do
      if j < r.count then
        if released_count = INFLIGHT then
          error "more headers released than were sent";
        endif;
        released[released_count] := r.entry[j];
        released_count := released_count + 1;
      endif;
    endfor;
  endif;
end;

rule "decode"
  released_count > 0
==>
var h: header_t; l: line_t;
begin
  h := released[0];
  for i: order_t do
    if i + 1 < released_count then
      released[i] := released[i + 1];
    else
      undefine released[i];
    endif;
  endfor;
  released_count := released_count - 1;

  if h.order != 0 then
    error "header out of send order, lost or duplicated";
  endif;
  if h.stream != sent_stream[0] then
    error "decoded stream differs from the one sent";
  endif;
  if h.kind = FULL then
    l := h.line;
  else
    if !rx_cache.valid[h.stream][h.way] then
      error "compressed slot names an invalid mirror way";
    endif;
    l := (rx_cache.base[h.stream][h.way] + h.delta + LINES) % LINES;
  endif;
  if l != sent_line[0] then
    error "decoded line differs from the one sent";
  endif;
  rx_cache.valid[h.stream][h.way] := true;
  rx_cache.base[h.stream][h.way] := l;

  if stale > 0 then
    stale := stale - 1;
  endif;
  shift_orders(1);
  normalize();
end;

-- link reset, in either order at the two ends
rule "core reset of this port"
  !rx_reset_done & (link_up -> resets_left > 0)
==>
begin
  if link_up then
    resets_left := resets_left - 1;
  endif;
  link_up := false;
  rx_reset_done := true;
  clear_cache(rx_cache);
  clear_store();
  clear_receive_link();
  if partner_reset_done then
    shift_orders(stale);
  endif;
  stale := 0;
  normalize();
end;

rule "link reset at the partner"
  !partner_reset_done & (link_up -> resets_left > 0)
==>
begin
  if link_up then
    resets_left := resets_left - 1;
  endif;
  link_up := false;
  partner_reset_done := true;
  clear_partner();
  if rx_reset_done then
    shift_orders(inflight);
  else
    stale := inflight;
  endif;
  normalize();
end;

-- nothing is delivered until both ends are done
rule "dl_rx_enable rises"
  rx_reset_done & partner_reset_done
==>
begin
  rx_reset_done := false;
  partner_reset_done := false;
  link_up := true;
end;

-- checks
invariant "only the sender allocates ways"
  link_up ->
    forall s: stream_t do forall w: way_t do
      rx_cache.valid[s][w] -> tx_cache.valid[s][w]
    endforall endforall;

invariant "mirror equals the sender cache when nothing is in flight"
  (link_up & inflight = 0) ->
    forall s: stream_t do forall w: way_t do
      rx_cache.valid[s][w] = tx_cache.valid[s][w]
      & (rx_cache.valid[s][w] -> rx_cache.base[s][w] = tx_cache.base[s][w])
    endforall endforall;

liveness "every accepted request is decoded"
  link_up & inflight = 0;

-- scenarios that must occur
cover "bad flit and its good replay wait for verdicts together"
  exists i: 0..VERDICT_WINDOW-1 do exists j: 0..VERDICT_WINDOW-1 do
    i < j & j < record_count & !verdict[i] & verdict[j]
    & records[i].count > 0 & records[j].count > 0
    & records[i].entry[0].order = records[j].entry[0].order
  endexists endexists;

cover "replay gap at its largest"
  discarding & since_bad = GAP_MAX;

cover "compressed request waits in the replay buffer"
  exists i: 0..REPLAY_DEPTH-1 do
    i < replay_count & replay[i][0].present & replay[i][0].header.kind = COMPRESSED
  endexists;

cover "first half captured, second half due"
  link_up & open_record.count > 0;

cover "good flits still to decode after the partner's reset"
  partner_reset_done & !rx_reset_done & released_count > 0;
