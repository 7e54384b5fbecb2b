-- SIZES

const
  W: 2;                 -- window per stream
  SEQ: 4;               -- sequence numbers count modulo 2W
  LAP: 8;               -- ghost segment count, one bit wider than SEQ
  DEPTH: 2;             -- packets on the wire each way
  REPORTS: 2;           -- report queue entries per end
  STREAMS: 2;
  RESETS: 0;            -- resets in one run, both ends and both kinds together
  TWO_WAY: 0;           -- 0: only end 0 sends segments, end 1 sends reports
  EAGER_TIMEOUT: 0;     -- 1: the retransmit time-out may fire at any time

-- RULE VARIANTS

-- Each is 0 for the rule the model is checked with, and 1 for the wording that
-- gave a counterexample. The counterexample target of the Makefile sets them.
const
  CREDIT_AS_AHEAD: 0;   -- 1: send while N is behind R + W, by the half-space compare
  BEHIND_ONLY: 0;       -- 1: only a sequence number behind R is a duplicate
  ACK_FROM_QUEUE: 0;    -- 1: a queued ACK is sent as it was queued, held or not
  START_AS_PLANNED: 0;  -- 1: one exchange, every request flushes and brings the end up, no hold-off
  START_FLAG_ONLY: 0;   -- 1: one exchange, an up end restarts only when it has taken a packet
  START_COUNT: 0;       -- 1: one exchange with a start count, which a chip reset sets to 0
  START_NO_WAIT: 0;     -- 1: two phases, but the first request goes out at once

-- TYPES

type
  end_t: 0..1;
  stream_t: 0..STREAMS-1;
  seq_t: 0..SEQ-1;
  lap_t: 0..LAP-1;
  count_t: 0..W;
  start_t: 0..RESETS;         -- start count of START_COUNT, one step per link soft reset
  depth_t: 0..DEPTH;
  kind_t: enum {DATA, CONTROL, REQUEST, REPLY};
  report_t: enum {NONE, ACK, NAK};

  packet_t: record
    kind: kind_t;
    stream: stream_t;
    index: lap_t;             -- segment count of the sender, sequence number is index mod SEQ
    session: boolean;         -- ghost, toggled by every flush of the sender
    report: report_t;
    report_stream: stream_t;
    report_seq: seq_t;
    credit: seq_t;            -- release count of report_stream
    answers_old: boolean;     -- ghost, a reply to a request sent before the requester's last flush
    confirm: boolean;         -- phase of a start packet, false for restart
    count: start_t;           -- start count of a request, or of the request a reply answers
  end;

  wire_t: record
    count: depth_t;
    stale: depth_t;           -- ghost, leading packets sent before the sender last flushed
    packet: array [0..DEPTH-1] of packet_t;
  end;

  sender_t: record
    base: lap_t;              -- B with the ghost lap bit
    outstanding: count_t;     -- N - B
    acked: array [0..W-1] of boolean;
    credit: seq_t;            -- last credit received
    replay: array [0..W-1] of seq_t;
    replays: count_t;
    session: boolean;
  end;

  receiver_t: record
    release: lap_t;           -- R with the ghost lap bit
    held: array [0..W-1] of boolean;
    index: array [0..W-1] of lap_t;
    session: array [0..W-1] of boolean;
    naked: seq_t;             -- E of the last NAK, undefined when none
    source: boolean;          -- ghost, sender session being delivered
    fresh: array [0..W-1] of boolean;   -- ghost, held segment is of the far sender's current session
    delivered: boolean;       -- ghost, a segment of the far sender's current session was released
    last: lap_t;              -- ghost, the last one released, kept through this end's flushes
  end;

  entry_t: record
    report: report_t;
    stream: stream_t;
    seq: seq_t;
  end;

  node_t: record
    up: boolean;
    drain: depth_t;           -- inbound packets still to drop before the first request
    confirm: boolean;         -- phase of a down end
    heard: boolean;           -- data or control taken since the last flush or reply
    reply_due: boolean;
    reply_confirm: boolean;   -- phase of the reply due
    reply_old: boolean;       -- ghost, the reply due answers only old requests
    count: start_t;           -- own start count
    answered: boolean;        -- answered holds the count of a request answered since going down
    answered_count: start_t;
    idle_credit: stream_t;    -- stream whose credit goes in the next packet without a report
    tx: array [stream_t] of sender_t;
    rx: array [stream_t] of receiver_t;
    queue: array [0..REPORTS-1] of entry_t;
    queued: 0..REPORTS;
  end;

var
  node: array [end_t] of node_t;
  wire: array [end_t] of wire_t;    -- wire[e] carries what end e sends
  resets: 0..RESETS;

-- HELPERS

-- Every start variant but START_NO_WAIT has a single exchange of request and
-- reply, and keeps only the fields that its restart rule reads.
function one_exchange(): boolean;
begin
  return START_AS_PLANNED = 1 | START_FLAG_ONLY = 1 | START_COUNT = 1;
end;

function next_seq(t: sender_t): seq_t;
begin
  return (t.base + t.outstanding) % SEQ;
end;

function offset(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

-- A down end waits out one link round trip before its first request, and drops
-- what it receives meanwhile. The model ends the wait when nothing sent before
-- the reset, and no reply to it, is left on either wire or due at the far end.
function holding(e: end_t): boolean;
begin
  if START_AS_PLANNED = 1 | START_NO_WAIT = 1 | node[e].up then
    return false;
  endif;
  if node[e].drain > 0 | wire[e].stale > 0 then
    return true;
  endif;
  if node[1 - e].reply_due & node[1 - e].reply_old then
    return true;
  endif;
  return exists i: 0..DEPTH-1 do
    i < wire[1 - e].count & wire[1 - e].packet[i].kind = REPLY & wire[1 - e].packet[i].answers_old
  endexists;
end;

function may_send(t: sender_t): boolean;
var
  limit: seq_t;
begin
  if t.outstanding = W then
    return false;
  endif;
  if CREDIT_AS_AHEAD = 1 then
    limit := (t.credit + W) % SEQ;
    return offset(limit, next_seq(t)) >= 1 & offset(limit, next_seq(t)) <= SEQ / 2 - 1;
  endif;
  return offset(next_seq(t), t.credit) < W;
end;

function queued_replay(t: sender_t; s: seq_t): boolean;
begin
  for i: 0..W-1 do
    if i < t.replays then
      if t.replay[i] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure drop_replay(var t: sender_t; s: seq_t);
var
  kept: count_t;
begin
  kept := 0;
  for i: 0..W-1 do
    if i < t.replays then
      if t.replay[i] != s then
        t.replay[kept] := t.replay[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: 0..W-1 do
    if i >= kept then
      undefine t.replay[i];
    endif;
  endfor;
  t.replays := kept;
end;

procedure queue_report(e: end_t; r: report_t; s: stream_t; q: seq_t);
begin
  -- A full queue drops the report, as the link would. The time-out and the
  -- credit repeat cover a dropped ACK or NAK.
  if node[e].queued < REPORTS then
    node[e].queue[node[e].queued].report := r;
    node[e].queue[node[e].queued].stream := s;
    node[e].queue[node[e].queued].seq := q;
    node[e].queued := node[e].queued + 1;
  endif;
end;

-- Fills the report and credit fields, taking the oldest queued report.
procedure take_report(e: end_t; var p: packet_t);
begin
  if node[e].queued > 0 then
    p.report := node[e].queue[0].report;
    p.report_stream := node[e].queue[0].stream;
    p.report_seq := node[e].queue[0].seq;
    for i: 0..REPORTS-1 do
      if i + 1 < REPORTS then
        node[e].queue[i] := node[e].queue[(i + 1) % REPORTS];
      endif;
    endfor;
    undefine node[e].queue[REPORTS - 1];
    node[e].queued := node[e].queued - 1;
    if node[e].queued > 0 then
      undefine node[e].queue[node[e].queued];
    endif;

    -- An ACK goes out only while its segment is held. Once released, the
    -- credit in the same header covers it, and its number may already stand
    -- for a newer segment at the sender.
    if ACK_FROM_QUEUE = 0 & p.report = ACK then
      alias r: node[e].rx[p.report_stream] do
        if offset(p.report_seq, r.release % SEQ) >= W | !r.held[p.report_seq % W] then
          p.report := NONE;
          undefine p.report_seq;
        endif;
      endalias;
    endif;
  else
    p.report := NONE;
    p.report_stream := node[e].idle_credit;
    node[e].idle_credit := (node[e].idle_credit + 1) % STREAMS;
  endif;
  p.credit := node[e].rx[p.report_stream].release % SEQ;
end;

procedure push(e: end_t; p: packet_t);
begin
  assert wire[e].count < DEPTH "push on a full wire";
  wire[e].packet[wire[e].count] := p;
  wire[e].count := wire[e].count + 1;
end;

-- Removes the head of wire[f]; the far end counts it off its drain.
procedure pop(f: end_t);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < DEPTH then
      wire[f].packet[i] := wire[f].packet[(i + 1) % DEPTH];
    endif;
  endfor;
  undefine wire[f].packet[DEPTH - 1];
  wire[f].count := wire[f].count - 1;
  if wire[f].count > 0 then
    undefine wire[f].packet[wire[f].count];
  endif;
  if wire[f].stale > 0 then
    wire[f].stale := wire[f].stale - 1;
  endif;
  if node[1 - f].drain > 0 then
    node[1 - f].drain := node[1 - f].drain - 1;
  endif;
end;

procedure flush(e: end_t);
begin
  for s: stream_t do
    node[e].tx[s].base := 0;
    node[e].tx[s].outstanding := 0;
    undefine node[e].tx[s].acked;
    node[e].tx[s].credit := 0;
    undefine node[e].tx[s].replay;
    node[e].tx[s].replays := 0;
    node[e].tx[s].session := !node[e].tx[s].session;

    node[e].rx[s].release := 0;
    for i: 0..W-1 do
      node[e].rx[s].held[i] := false;
    endfor;
    undefine node[e].rx[s].index;
    undefine node[e].rx[s].session;
    undefine node[e].rx[s].fresh;
    undefine node[e].rx[s].naked;
    undefine node[e].rx[s].source;
  endfor;
  undefine node[e].queue;
  node[e].queued := 0;
  if one_exchange() then
    node[e].heard := false;
  endif;
  wire[e].stale := wire[e].count;

  -- A new sender session starts again at segment 0 at the far end
  for s: stream_t do
    for i: 0..W-1 do
      if node[1 - e].rx[s].held[i] then
        node[1 - e].rx[s].fresh[i] := false;
      endif;
    endfor;
    node[1 - e].rx[s].delivered := false;
    undefine node[1 - e].rx[s].last;
  endfor;
end;

-- SENDER

-- B moves over acknowledged slots. The far receiver must hold every slot that
-- is freed, unless the report came from before its own flush.
procedure advance(e: end_t; s: stream_t; trusted: boolean);
var
  done: boolean;
  slot: 0..W-1;
  holds: boolean;
begin
  done := false;
  while !done do
    alias t: node[e].tx[s]; r: node[1 - e].rx[s] do
      if t.outstanding = 0 then
        done := true;
      elsif !t.acked[t.base % W] then
        done := true;
      else
        if trusted then
          slot := t.base % W;
          holds := false;
          if r.held[slot] then
            holds := r.index[slot] = t.base & r.session[slot] = t.session;
          endif;
          if !holds & !isundefined(r.source) then
            holds := r.source = t.session & (r.release + LAP - t.base) % LAP >= 1 & (r.release + LAP - t.base) % LAP <= W;
          endif;
          assert holds "ownership: slot freed that the far end does not hold";
        endif;
        undefine t.acked[t.base % W];
        t.base := (t.base + 1) % LAP;
        t.outstanding := t.outstanding - 1;
      endif;
    endalias;
  endwhile;
end;

procedure take_report_fields(e: end_t; p: packet_t; trusted: boolean);
var
  place: seq_t;
  top: seq_t;
  step: seq_t;
  slot: 0..W-1;
begin
  alias t: node[e].tx[p.report_stream] do

    -- report
    if p.report != NONE then
      place := offset(p.report_seq, t.base % SEQ);
      if place < t.outstanding then
        slot := p.report_seq % W;
        if p.report = ACK then
          t.acked[slot] := true;
          drop_replay(t, p.report_seq);
        elsif !t.acked[slot] & !queued_replay(t, p.report_seq) then
          t.replay[t.replays] := p.report_seq;
          t.replays := t.replays + 1;
        endif;
      endif;
    endif;

    -- credit
    top := offset(next_seq(t), t.credit);
    step := offset(p.credit, t.credit);
    assert step <= top "credit ahead of the segments sent";
    t.credit := p.credit;
    place := offset(p.credit, t.base % SEQ);
    if place <= t.outstanding then
      for i: 0..W-1 do
        if i < place then
          t.acked[(t.base + i) % W] := true;
          drop_replay(t, (t.base + i) % SEQ);
        endif;
      endfor;
    endif;

  endalias;
  advance(e, p.report_stream, trusted);
end;

-- RECEIVER

procedure arrive(e: end_t; p: packet_t; trusted: boolean);
var
  seq: seq_t;
  place: seq_t;
  slot: 0..W-1;
  gap: 0..W;
  expected: seq_t;
begin
  alias r: node[e].rx[p.stream] do
    seq := p.index % SEQ;
    place := offset(seq, r.release % SEQ);
    slot := seq % W;

    if place < W then
      if r.held[slot] then
        assert r.index[slot] = p.index & r.session[slot] = p.session "data: duplicate differs from the stored segment";
        queue_report(e, ACK, p.stream, seq);
      else
        r.held[slot] := true;
        r.index[slot] := p.index;
        r.session[slot] := p.session;
        if RESETS > 0 then
          r.fresh[slot] := trusted;
        endif;
        queue_report(e, ACK, p.stream, seq);

        -- NAK for E, once per value
        gap := 0;
        while gap < W & r.held[(r.release + gap) % W] do
          gap := gap + 1;
        endwhile;
        expected := (r.release + gap) % SEQ;
        if place > gap then
          if isundefined(r.naked) then
            queue_report(e, NAK, p.stream, expected);
            r.naked := expected;
          elsif r.naked != expected then
            queue_report(e, NAK, p.stream, expected);
            r.naked := expected;
          endif;
        endif;
      endif;
    else
      if BEHIND_ONLY = 1 then
        assert offset(r.release % SEQ, seq) >= 1 & offset(r.release % SEQ, seq) <= SEQ / 2 - 1 "unexpected: sequence number neither in the window nor behind R";
      endif;
      queue_report(e, ACK, p.stream, seq);
    endif;
  endalias;
end;

procedure receive(e: end_t);
var
  p: packet_t;
  trusted: boolean;
  dropping: boolean;
  restart: boolean;
begin
  p := wire[1 - e].packet[0];
  trusted := wire[1 - e].stale = 0;
  dropping := holding(e);
  pop(1 - e);

  if dropping then
    return;
  endif;

  switch p.kind
  case REQUEST:
    if one_exchange() then
      restart := START_AS_PLANNED = 1 | node[e].heard;
      if START_COUNT = 1 & !restart then
        if !node[e].answered then
          restart := true;
        elsif p.count != node[e].answered_count then
          restart := true;
        endif;
      endif;
      node[e].heard := false;
      if START_COUNT = 1 then
        node[e].answered := true;
        node[e].answered_count := p.count;
      endif;
    else
      restart := !p.confirm;
      node[e].reply_confirm := p.confirm;
    endif;
    if node[e].up & restart then
      assert !node[1 - e].up "start: a request flushes an end while the far end is up";
      flush(e);
    endif;
    if node[e].reply_due then
      node[e].reply_old := node[e].reply_old & !trusted;
    else
      node[e].reply_old := !trusted;
    endif;
    node[e].reply_due := true;
    if START_AS_PLANNED = 1 then
      node[e].up := true;
    endif;
  case REPLY:
    if !node[e].up then
      if one_exchange() then
        if START_COUNT = 0 | p.count = node[e].count then
          node[e].up := true;
        endif;
      elsif p.confirm = node[e].confirm then
        if p.confirm then
          node[e].up := true;
          undefine node[e].confirm;
        else
          node[e].confirm := true;
        endif;
      endif;
    endif;
  case DATA, CONTROL:
    if node[e].up then
      if one_exchange() then
        node[e].heard := true;
      endif;
      take_report_fields(e, p, trusted);
      if p.kind = DATA then
        arrive(e, p, trusted);
      endif;
    endif;
  endswitch;
end;

-- RESET

procedure go_down(e: end_t);
begin
  flush(e);
  node[e].up := false;
  node[e].reply_due := false;
  undefine node[e].reply_confirm;
  undefine node[e].reply_old;
  if !one_exchange() then
    node[e].confirm := false;
  endif;
  if START_COUNT = 1 then
    node[e].answered := false;
    undefine node[e].answered_count;
  endif;
  if node[1 - e].reply_due then
    node[1 - e].reply_old := true;
  endif;
  for i: 0..DEPTH-1 do
    if i < wire[1 - e].count then
      if wire[1 - e].packet[i].kind = REPLY then
        wire[1 - e].packet[i].answers_old := true;
      endif;
    endif;
  endfor;
  if START_AS_PLANNED = 0 & START_NO_WAIT = 0 then
    node[e].drain := wire[1 - e].count;
  endif;
  resets := resets + 1;
end;

-- START

startstate "both ends down"
  for e: end_t do
    for s: stream_t do
      for i: 0..W-1 do
        node[e].rx[s].held[i] := false;
      endfor;
    endfor;
  endfor;
  for e: end_t do
    node[e].up := false;
    node[e].drain := 0;
    node[e].reply_due := false;
    node[e].idle_credit := 0;
    if one_exchange() then
      undefine node[e].confirm;
    else
      node[e].confirm := false;
    endif;
    if START_COUNT = 1 then
      node[e].count := 0;
      node[e].answered := false;
    endif;
    for s: stream_t do
      node[e].tx[s].session := false;
    endfor;
    wire[e].count := 0;
    wire[e].stale := 0;
    undefine wire[e].packet;
    flush(e);
  endfor;
  resets := 0;

  -- The steady cut starts where a start exchange has brought both ends up,
  -- and the start cut checks the exchange.
  if RESETS = 0 then
    for e: end_t do
      node[e].up := true;
      undefine node[e].confirm;
    endfor;
  endif;
endstartstate;

-- RULES

ruleset e: end_t do

  ruleset s: stream_t do
    rule "send new segment"
      (TWO_WAY = 1 | e = 0) & node[e].up & !node[e].reply_due & wire[e].count < DEPTH
      & (forall t: stream_t do node[e].tx[t].replays = 0 endforall)
      & may_send(node[e].tx[s])
    ==>
    var
      p: packet_t;
    begin
      alias t: node[e].tx[s] do
        p.kind := DATA;
        p.stream := s;
        p.index := (t.base + t.outstanding) % LAP;
        p.session := t.session;
        take_report(e, p);
        t.acked[(t.base + t.outstanding) % W] := false;
        t.outstanding := t.outstanding + 1;
      endalias;
      push(e, p);
    endrule;
  endruleset;

  ruleset s: stream_t do
    rule "send replay"
      node[e].up & !node[e].reply_due & wire[e].count < DEPTH
      & node[e].tx[s].replays > 0
    ==>
    var
      p: packet_t;
      q: seq_t;
    begin
      alias t: node[e].tx[s] do
        q := t.replay[0];
        assert !t.acked[q % W] "replay of an acknowledged segment";
        drop_replay(t, q);
        p.kind := DATA;
        p.stream := s;
        p.index := (t.base + offset(q, t.base % SEQ)) % LAP;
        p.session := t.session;
        take_report(e, p);
      endalias;
      push(e, p);
    endrule;
  endruleset;

  rule "send control with a report"
    node[e].up & !node[e].reply_due & wire[e].count < DEPTH & node[e].queued > 0
  ==>
  var
    p: packet_t;
  begin
    p.kind := CONTROL;
    take_report(e, p);
    push(e, p);
  endrule;

  -- The repeat period is long against the link, so the model sends it only
  -- on quiet wires.
  rule "repeat credit"
    node[e].up & !node[e].reply_due & node[e].queued = 0
    & wire[0].count = 0 & wire[1].count = 0
  ==>
  var
    p: packet_t;
  begin
    p.kind := CONTROL;
    take_report(e, p);
    push(e, p);
  endrule;

  rule "send start request"
    !node[e].up & !holding(e) & wire[e].count < DEPTH
  ==>
  var
    p: packet_t;
  begin
    p.kind := REQUEST;
    if one_exchange() then
      if START_COUNT = 1 then
        p.count := node[e].count;
      endif;
    else
      p.confirm := node[e].confirm;
    endif;
    push(e, p);
  endrule;

  rule "send start reply"
    node[e].reply_due & wire[e].count < DEPTH
  ==>
  var
    p: packet_t;
  begin
    p.kind := REPLY;
    p.answers_old := node[e].reply_old;
    if one_exchange() then
      if START_COUNT = 1 then
        p.count := node[e].answered_count;
      endif;
    else
      p.confirm := node[e].reply_confirm;
    endif;
    push(e, p);
    node[e].reply_due := false;
    undefine node[e].reply_confirm;
    undefine node[e].reply_old;
  endrule;

  -- RETRY_TIMEOUT is taken as longer than the round trip, so the time-out
  -- fires only when nothing is on the wires or queued for a report.
  ruleset s: stream_t do
    rule "retransmit time-out"
      node[e].up & node[e].tx[s].outstanding > 0
      & (EAGER_TIMEOUT = 1 | (wire[0].count = 0 & wire[1].count = 0 & node[1 - e].queued = 0))
      & !queued_replay(node[e].tx[s], node[e].tx[s].base % SEQ)
    ==>
    begin
      alias t: node[e].tx[s] do
        t.replay[t.replays] := t.base % SEQ;
        t.replays := t.replays + 1;
      endalias;
    endrule;
  endruleset;

  ruleset s: stream_t do
    rule "release in order"
      node[e].rx[s].held[node[e].rx[s].release % W]
    ==>
    var
      slot: 0..W-1;
    begin
      alias r: node[e].rx[s] do
        slot := r.release % W;
        assert r.index[slot] = r.release "order: released segment is not the next one sent";
        if isundefined(r.source) then
          r.source := r.session[slot];
        else
          assert r.source = r.session[slot] "data: released segment from another sender session";
        endif;
        -- Only a reset can repeat a segment, so the steady cut skips
        -- this check and keeps its state space. A segment of an older sender
        -- session may still be released after the sender flushed, and is not
        -- part of its current session.
        if RESETS > 0 then
          if r.fresh[slot] then
            if r.delivered then
              assert r.index[slot] = (r.last + 1) % LAP "order: segment delivered twice";
            endif;
            r.delivered := true;
            r.last := r.index[slot];
          endif;
        endif;
        r.held[slot] := false;
        undefine r.index[slot];
        undefine r.session[slot];
        undefine r.fresh[slot];
        if !isundefined(r.naked) then
          if r.naked = r.release % SEQ then
            undefine r.naked;
          endif;
        endif;
        r.release := (r.release + 1) % LAP;
      endalias;
    endrule;
  endruleset;

  rule "receive"
    wire[1 - e].count > 0
  ==>
  begin
    receive(e);
  endrule;

  rule "lose or corrupt"
    wire[e].count > 0
  ==>
  begin
    pop(e);
  endrule;

  -- A link soft reset or an MBIST run steps the start count of START_COUNT,
  -- and rst_n sets it to 0. Otherwise the two lose the same state.
  rule "link soft reset"
    resets < RESETS
  ==>
  begin
    go_down(e);
    if START_COUNT = 1 then
      node[e].count := node[e].count + 1;
    endif;
  endrule;

  rule "chip reset"
    resets < RESETS
  ==>
  begin
    go_down(e);
    if START_COUNT = 1 then
      node[e].count := 0;
    endif;
  endrule;

endruleset;

-- PROPERTIES

invariant "an end that is down holds nothing"
  forall e: end_t do
    node[e].up | forall s: stream_t do
      node[e].tx[s].outstanding = 0 & node[e].rx[s].release = 0
      & !node[e].rx[s].held[0] & !node[e].rx[s].held[1]
    endforall
  endforall;

-- With both wires empty and both ends up, every stream must still have a step
-- that moves it: a new segment, a replay, a release, a report or a credit.
invariant "quiet link can progress"
  (wire[0].count = 0 & wire[1].count = 0 & node[0].up & node[1].up
   & !node[0].reply_due & !node[1].reply_due)
  ->
  forall e: end_t do
    forall s: stream_t do
      may_send(node[e].tx[s])
      | node[e].tx[s].outstanding > 0
      | node[e].tx[s].replays > 0
      | node[1 - e].rx[s].held[node[1 - e].rx[s].release % W]
      | node[1 - e].rx[s].release % SEQ != node[e].tx[s].credit
      | node[1 - e].queued > 0
    endforall
  endforall;
