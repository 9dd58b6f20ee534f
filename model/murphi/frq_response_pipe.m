-- One rule is one cclk cycle. Its parameters are the inputs of that cycle:
-- what each fabric response channel starts and which stream gets a grant on
-- which channel. Every register is computed from the values at the start of
-- the cycle.

const
  STREAMS: 3;
  SLOTS: 2;
  OTHER_STREAM_SLOTS: 1;
  QDEPTH: 4;
  READ_CREDITS: 4;
  WRITE_CREDITS: 1;
  CHANNELS: 2;
  TAGS: 1;
  LINES: 2;
  HOLD: 2;
  PARK: 2;

type
  stream_t: 0..STREAMS-1;
  slot_t: 0..SLOTS-1;
  chan_t: 0..CHANNELS-1;
  tag_t: 0..TAGS-1;
  line_t: 0..LINES-1;
  beat_t: 0..1;
  hold_t: 0..HOLD-1;
  park_t: 0..PARK-1;
  park_choice_t: 0..PARK;
  credit_t: 0..QDEPTH;
  tag_choice_t: 0..TAGS;
  stream_choice_t: 0..STREAMS;

  -- read data is identified by the request and beat it belongs to
  token_t: record
    stream: stream_t;
    slot: slot_t;
    beat: beat_t;
  end;

  -- fabric response register, and the lookup register at the order check.
  -- The bank read and its mux are one stage here, since a tag's entry cannot
  -- change while its beats are in the pipeline.
  stage_t: record
    valid: boolean;
    tag: tag_t;
    first: boolean;
    beat: beat_t;
    token: token_t;
  end;

  entry_t: record
    owned: boolean;
    live: boolean;
    stream: stream_t;
    slot: slot_t;
    write: boolean;
    line: line_t;
  end;

  record_t: record
    arrived: boolean;
    write: boolean;
    channel: chan_t;
    line: line_t;
  end;

  ostream_t: record
    due: slot_t;
    busy: boolean;
    credit: credit_t;
    slot: array [slot_t] of record_t;
  end;

  -- bypassed beat between the order check and the broadcast register
  direct_t: record
    valid: boolean;
    second: boolean;
    stream: stream_t;
    slot: slot_t;
    beat: beat_t;
    write: boolean;
    line: line_t;
    token: token_t;
  end;

  -- parked first beat, written to its slot record a cycle after the check
  parked_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    write: boolean;
    line: line_t;
  end;

  -- released beat in the read stage or the hold queue
  beat_rec_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    write: boolean;
    finish: boolean;
    line: line_t;
    token: token_t;
  end;

  release_t: record
    ready: array [stream_t] of boolean;
    ahead: array [stream_t] of boolean;
    cand_valid: boolean;
    cand_hot: array [stream_t] of boolean;
    cand_second: boolean;
    read: beat_rec_t;
    hold: array [hold_t] of beat_rec_t;
    hold_rd: hold_t;
    hold_wr: hold_t;
    head: boolean;
    found: boolean;
    found_entry: park_t;
  end;

  -- park queue entry. A dropped entry keeps its data for the read stage.
  queued_t: record
    valid: boolean;
    line: line_t;
    beat: beat_t;
    token: token_t;
  end;

  row_t: record
    valid: boolean;
    token: token_t;
  end;

  pending_t: record
    valid: boolean;
    write: boolean;
    token: token_t;
  end;

  fabric_t: record
    pending: array [tag_t] of pending_t;
    second: boolean;
    second_tag: tag_t;
    second_token: token_t;
  end;

  pstream_t: record
    busy: array [slot_t] of boolean;
    grant_ptr: slot_t;
    expect_slot: slot_t;
    expect_beat: beat_t;
    entries: credit_t;
  end;

var
  fabric: array [chan_t] of fabric_t;
  response: array [chan_t] of stage_t;
  check: array [chan_t] of stage_t;
  table: array [chan_t] of array [tag_t] of entry_t;
  line_owned: array [chan_t] of array [line_t] of boolean;
  order: array [stream_t] of ostream_t;
  first_bypassed: array [chan_t] of boolean;
  direct: array [chan_t] of direct_t;
  parked: array [chan_t] of parked_t;
  release: array [chan_t] of release_t;
  park: array [chan_t] of array [park_t] of queued_t;
  rob: array [chan_t] of array [line_t] of array [beat_t] of row_t;
  part: array [stream_t] of pstream_t;
  grant_turn: stream_t;
  stalled: stream_choice_t;

function need(write: boolean): credit_t;
begin
  if write then return WRITE_CREDITS; else return READ_CREDITS; endif;
end;

-- thermometer shift: taking more credits than are held leaves none
function take(credit: credit_t; amount: credit_t): credit_t;
begin
  if credit >= amount then return credit - amount; else return 0; endif;
end;

-- only stream 0 has every slot, to keep the state count down
function next_slot(s: stream_t; g: slot_t): slot_t;
begin
  if s != 0 & g >= OTHER_STREAM_SLOTS-1 then return 0; endif;
  if g = SLOTS-1 then return 0; else return g+1; endif;
end;

function next_stream(s: stream_t): stream_t;
begin
  if s = STREAMS-1 then return 0; else return s+1; endif;
end;

function free_tag(c: chan_t): tag_choice_t;
begin
  for t: tag_t do
    if !table[c][t].owned then return t; endif;
  endfor;
  return TAGS;
end;

function free_line(c: chan_t): 0..LINES;
begin
  for l: line_t do
    if !line_owned[c][l] then return l; endif;
  endfor;
  return LINES;
end;

-- stream 0 reads and writes on both channels, and each other stream reads
-- on one channel of its own
function grant_possible(s: stream_t; c: chan_t; write: boolean): boolean;
begin
  return (s = 0 | (!write & c = s - 1))
    & !part[s].busy[part[s].grant_ptr]
    & !order[s].slot[part[s].grant_ptr].arrived
    & free_tag(c) != TAGS
    & (write | free_line(c) != LINES);
end;

-- a host that withholds its transmit credits never drains its queue
function drainable(s: stream_t): credit_t;
begin
  if s = stalled then return 0; endif;
  if part[s].expect_beat = 1 then return part[s].entries - 2; else return part[s].entries; endif;
end;

function hold_count(c: chan_t): 0..HOLD;
var n: 0..HOLD;
begin
  n := 0;
  for h: hold_t do
    if release[c].hold[h].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure check_data(s: stream_t; g: slot_t; beat: beat_t; token: token_t);
begin
  assert token.stream = s & token.slot = g & token.beat = beat "read beat carries another request's data";
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.first;
  undefine x.beat;
  undefine x.token;
end;

procedure clear_entry(var x: entry_t);
begin
  x.owned := false;
  x.live := false;
  undefine x.stream;
  undefine x.slot;
  undefine x.write;
  undefine x.line;
end;

procedure clear_record(var x: record_t);
begin
  x.arrived := false;
  undefine x.write;
  undefine x.channel;
  undefine x.line;
end;

procedure clear_direct(var x: direct_t);
begin
  x.valid := false;
  x.second := false;
  undefine x.stream;
  undefine x.slot;
  undefine x.beat;
  undefine x.write;
  undefine x.line;
  undefine x.token;
end;

procedure clear_parked(var x: parked_t);
begin
  x.valid := false;
  undefine x.stream;
  undefine x.slot;
  undefine x.write;
  undefine x.line;
end;

procedure clear_beat(var x: beat_rec_t);
begin
  x.valid := false;
  undefine x.stream;
  undefine x.slot;
  undefine x.write;
  undefine x.finish;
  undefine x.line;
  undefine x.token;
end;

procedure clear_queued(var x: queued_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.beat;
  undefine x.token;
end;

procedure clear_row(var x: row_t);
begin
  x.valid := false;
  undefine x.token;
end;

procedure clear_pending(var x: pending_t);
begin
  x.valid := false;
  undefine x.write;
  undefine x.token;
end;

-- partition: takes a broadcast beat of its stream
procedure receive(s: stream_t; g: slot_t; beat: beat_t; write: boolean);
begin
  assert part[s].busy[g] "completion for a slot with no request";
  assert g = part[s].expect_slot "completion out of stream order";
  if write then
    assert part[s].expect_beat = 0 "write completion inside a read completion";
    assert part[s].entries + 1 <= QDEPTH "stream queue overflow";
    part[s].entries := part[s].entries + 1;
    part[s].busy[g] := false;
    part[s].expect_slot := next_slot(s, g);
  else
    assert beat = part[s].expect_beat "read beats out of order or interleaved";
    assert part[s].entries + 2 <= QDEPTH "stream queue overflow";
    part[s].entries := part[s].entries + 2;
    if beat = 1 then
      part[s].busy[g] := false;
      part[s].expect_slot := next_slot(s, g);
      part[s].expect_beat := 0;
    else
      part[s].expect_beat := 1;
    endif;
  endif;
end;

-- any register of the pipeline that still refers to the stream
function referenced(s: stream_t): boolean;
begin
  for c: chan_t do
    if release[c].cand_hot[s] | release[c].ready[s] then return true; endif;
    if release[c].read.valid & release[c].read.stream = s then return true; endif;
    for h: hold_t do
      if release[c].hold[h].valid & release[c].hold[h].stream = s then return true; endif;
    endfor;
    if direct[c].valid & direct[c].stream = s then return true; endif;
    if parked[c].valid & parked[c].stream = s then return true; endif;
    for e: park_t do
      if park[c][e].valid & park[c][e].token.stream = s then return true; endif;
    endfor;
    for t: tag_t do
      if table[c][t].owned & table[c][t].stream = s then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- an idle stream's pointers return to slot 0
procedure normalize(s: stream_t);
begin
  if forall g: slot_t do !part[s].busy[g] endforall & part[s].entries = 0 then
    assert order[s].due = part[s].grant_ptr & part[s].expect_slot = part[s].grant_ptr & !order[s].busy
      "idle stream with pointers apart";
    assert !referenced(s) "idle stream still in the pipeline";
    order[s].due := 0;
    part[s].grant_ptr := 0;
    part[s].expect_slot := 0;
  endif;
end;

-- the last stream's host withholds its transmit credits, or no host does
ruleset x: STREAMS-1..STREAMS do
  startstate "stalled host"
  begin
    for c: chan_t do
      for t: tag_t do
        clear_pending(fabric[c].pending[t]);
        clear_entry(table[c][t]);
      endfor;
      fabric[c].second := false;
      undefine fabric[c].second_tag;
      undefine fabric[c].second_token;
      clear_stage(response[c]);
      clear_stage(check[c]);
      first_bypassed[c] := false;
      clear_direct(direct[c]);
      clear_parked(parked[c]);
      for l: line_t do
        line_owned[c][l] := false;
        for b: beat_t do
          clear_row(rob[c][l][b]);
        endfor;
      endfor;
      for s: stream_t do
        release[c].ready[s] := false;
        release[c].ahead[s] := true;
        release[c].cand_hot[s] := false;
      endfor;
      release[c].cand_valid := false;
      release[c].cand_second := false;
      clear_beat(release[c].read);
      for h: hold_t do
        clear_beat(release[c].hold[h]);
      endfor;
      release[c].hold_rd := 0;
      release[c].hold_wr := 0;
      release[c].head := false;
      release[c].found := false;
      undefine release[c].found_entry;
      for e: park_t do
        clear_queued(park[c][e]);
      endfor;
    endfor;
    for s: stream_t do
      order[s].due := 0;
      order[s].busy := false;
      order[s].credit := QDEPTH;
      for g: slot_t do
        clear_record(order[s].slot[g]);
        part[s].busy[g] := false;
      endfor;
      part[s].grant_ptr := 0;
      part[s].expect_slot := 0;
      part[s].expect_beat := 0;
      part[s].entries := 0;
    endfor;
    grant_turn := 0;
    stalled := x;
  end;
endruleset;

ruleset answer0: tag_choice_t; answer1: tag_choice_t; grant_stream: stream_choice_t; grant_channel: chan_t;
        grant_write: boolean do
  rule "cycle"
    -- a fabric channel starts an answer only for an issued request, and not
    -- in the cycle that carries a read's second beat
    (answer0 = TAGS | (!fabric[0].second & fabric[0].pending[answer0].valid))
    & (answer1 = TAGS | (!fabric[1].second & fabric[1].pending[answer1].valid))
    -- one grant a cycle, to the stream whose turn it is, whenever one is possible
    & (grant_stream = STREAMS
       -> (grant_channel = 0 & !grant_write
           & !exists c: chan_t do exists w: boolean do grant_possible(grant_turn, c, w) endexists endexists))
    & (grant_stream != STREAMS -> grant_stream = grant_turn & grant_possible(grant_stream, grant_channel, grant_write))
  ==>
  var
    entry: array [chan_t] of entry_t;
    bypass_first: array [chan_t] of boolean;
    bypass_second: array [chan_t] of boolean;
    bypass: array [chan_t] of boolean;
    park_set: array [chan_t] of boolean;
    park_rob: array [chan_t] of boolean;
    in_flight: array [chan_t] of array [stream_t] of boolean;
    ready: array [chan_t] of array [stream_t] of boolean;
    after_any: array [chan_t] of boolean;
    pick_valid: array [chan_t] of boolean;
    pick_stream: array [chan_t] of stream_t;
    cand: array [chan_t] of beat_rec_t;
    room: array [chan_t] of boolean;
    issue: array [chan_t] of boolean;
    chain: array [chan_t] of boolean;
    load: array [chan_t] of boolean;
    out: array [chan_t] of beat_rec_t;
    oldest: beat_rec_t;
    own_send: array [chan_t] of boolean;
    cross_send: array [chan_t] of boolean;
    sent: array [chan_t] of boolean;
    push: array [chan_t] of boolean;
    pop: array [chan_t] of boolean;
    full: array [chan_t] of boolean;
    rob_read: boolean;
    read_slot: boolean;
    hit: park_choice_t;
    written: park_choice_t;
    queued: park_choice_t;
    frees: array [chan_t] of 0..2;
    start: array [stream_t] of boolean;
    finish: array [stream_t] of boolean;
    advance: array [stream_t] of boolean;
    events: array [stream_t] of 0..4;
    beats: array [stream_t] of 0..2;
    clearing: array [stream_t] of array [slot_t] of boolean;
    drain: array [stream_t] of boolean;
    kept: 0..QDEPTH+1;
    hot_count: 0..STREAMS;
    done: boolean;
    found: boolean;
    s: stream_t;
    g: slot_t;
    t: tag_t;
    l: line_t;
    b: beat_t;
    h: hold_t;
    o: chan_t;
    answer: tag_choice_t;
  begin
    -- each host that takes its completions frees one queue entry a cycle
    for r: stream_t do
      drain[r] := drainable(r) > 0;
    endfor;

    -- read stage data: the ROB row read in the last cycle, or the queued beat that the read hit
    for c: chan_t do
      if release[c].found then
        assert release[c].read.valid & !release[c].read.write "park queue hit without a read";
        release[c].read.token := park[c][release[c].found_entry].token;
      endif;
      if release[c].read.valid & !release[c].read.write then
        b := (release[c].read.finish ? 1 : 0);
        assert release[c].read.token.stream = release[c].read.stream
               & release[c].read.token.slot = release[c].read.slot
               & release[c].read.token.beat = b
          "released data is not the beat parked for its row";
      endif;
      full[c] := forall e: park_t do park[c][e].valid endforall;
    endfor;

    -- order check
    for c: chan_t do
      bypass_first[c] := false;
      bypass_second[c] := false;
      bypass[c] := false;
      park_set[c] := false;
      park_rob[c] := false;
      undefine entry[c];
      if check[c].valid then
        entry[c] := table[c][check[c].tag];
        assert entry[c].owned "beat at the order check for a tag with no owner";
        assert check[c].token.stream = entry[c].stream & check[c].token.slot = entry[c].slot
          "beat looked up under another request";
        s := entry[c].stream;
        if check[c].first then
          bypass_first[c] := entry[c].slot = order[s].due & !order[s].busy
                             & order[s].credit >= need(entry[c].write);
        else
          bypass_second[c] := first_bypassed[c];
        endif;
        bypass[c] := bypass_first[c] | bypass_second[c];
        park_set[c] := !bypass[c] & (check[c].first | first_bypassed[c]);
        park_rob[c] := !bypass[c] & !entry[c].write;
      endif;
    endfor;

    -- ready vector, left out while the stream is a candidate, read or held
    for c: chan_t do
      for r: stream_t do
        in_flight[c][r] := release[c].cand_hot[r]
                           | (release[c].read.valid & release[c].read.stream = r);
        for k: hold_t do
          if release[c].hold[k].valid & release[c].hold[k].stream = r then
            in_flight[c][r] := true;
          endif;
        endfor;
        g := order[r].due;
        ready[c][r] := false;
        if order[r].slot[g].arrived & !in_flight[c][r] then
          if order[r].slot[g].channel = c then
            ready[c][r] := (!order[r].busy & order[r].credit >= need(order[r].slot[g].write))
                           | (order[r].busy & !order[r].slot[g].write);
          endif;
        endif;
      endfor;
    endfor;

    -- round-robin pick from last cycle's ready vector, first after the last pick
    for c: chan_t do
      after_any[c] := exists r: stream_t do release[c].ready[r] & release[c].ahead[r] endexists;
      pick_valid[c] := exists r: stream_t do release[c].ready[r] & !release[c].cand_hot[r] endexists;
      undefine pick_stream[c];
      found := false;
      for r: stream_t do
        if !found & release[c].ready[r] & (after_any[c] ? release[c].ahead[r] : !release[c].cand_hot[r]) then
          found := true;
          pick_stream[c] := r;
        endif;
      endfor;
    endfor;

    -- candidate issue to the ROB read, behind a full park queue and hold queue room
    for c: chan_t do
      clear_beat(cand[c]);
      hot_count := 0;
      for r: stream_t do
        if release[c].cand_hot[r] then
          hot_count := hot_count + 1;
          cand[c].stream := r;
        endif;
      endfor;
      assert hot_count = (release[c].cand_valid ? 1 : 0) "candidate not one-hot";
      if release[c].cand_valid then
        s := cand[c].stream;
        g := order[s].due;
        assert order[s].slot[g].arrived & order[s].slot[g].channel = c "candidate whose due slot has not arrived";
        cand[c].valid := true;
        cand[c].slot := g;
        cand[c].write := order[s].slot[g].write;
        cand[c].finish := order[s].busy | release[c].cand_second;
        if !cand[c].write then
          cand[c].line := order[s].slot[g].line;
        endif;
        if cand[c].finish then
          assert !cand[c].write "candidate finishes a write";
        elsif !order[s].busy then
          assert order[s].credit >= need(cand[c].write) "candidate starts without queue credit";
        endif;
      endif;
      room[c] := hold_count(c) = 0 | (hold_count(c) < HOLD & !release[c].read.valid);
      issue[c] := cand[c].valid & !(!cand[c].write & full[c]) & room[c];
      chain[c] := issue[c] & !cand[c].write & !cand[c].finish;
      load[c] := !release[c].cand_valid | (issue[c] & (cand[c].write | cand[c].finish));
    endfor;

    -- the beat offered for broadcast: the oldest held one, else the one just read
    for c: chan_t do
      if release[c].head then
        out[c] := release[c].hold[release[c].hold_rd];
        assert out[c].valid "hold queue head flag without an entry";
      else
        out[c] := release[c].read;
      endif;
    endfor;
    for c: chan_t do
      o := 1 - c;
      own_send[c] := out[c].valid & !direct[c].valid;
      cross_send[c] := out[c].valid & direct[c].valid & !direct[o].valid & !out[o].valid
                       & !(direct[c].second & out[c].finish);
      sent[c] := own_send[c] | cross_send[c];
      pop[c] := release[c].head & sent[c];
      push[c] := release[c].read.valid & (release[c].head | !sent[c]);
    endfor;

    -- broadcast registers, taken by the partition
    for r: stream_t do
      beats[r] := 0;
    endfor;
    for c: chan_t do
      o := 1 - c;
      if direct[c].valid then
        assert !own_send[c] "two beats for one broadcast register";
        s := direct[c].stream;
        beats[s] := beats[s] + 1;
        if !direct[c].write then
          check_data(s, direct[c].slot, direct[c].beat, direct[c].token);
        endif;
        receive(s, direct[c].slot, direct[c].beat, direct[c].write);
      elsif out[c].valid then
        s := out[c].stream;
        beats[s] := beats[s] + 1;
        b := (out[c].finish ? 1 : 0);
        if !out[c].write then
          check_data(s, out[c].slot, b, out[c].token);
        endif;
        receive(s, out[c].slot, b, out[c].write);
      elsif cross_send[o] then
        s := out[o].stream;
        beats[s] := beats[s] + 1;
        b := (out[o].finish ? 1 : 0);
        if !out[o].write then
          check_data(s, out[o].slot, b, out[o].token);
        endif;
        receive(s, out[o].slot, b, out[o].write);
      endif;
    endfor;
    for r: stream_t do
      assert beats[r] <= 1 "two beats of one stream in one broadcast cycle";
    endfor;

    -- stream events, at most one a stream
    for r: stream_t do
      start[r] := false;
      finish[r] := false;
      advance[r] := false;
      events[r] := 0;
    endfor;
    for c: chan_t do
      if bypass[c] then
        s := entry[c].stream;
        events[s] := events[s] + 1;
        if bypass_second[c] then
          finish[s] := true;
        elsif entry[c].write then
          advance[s] := true;
        else
          start[s] := true;
        endif;
      endif;
      if sent[c] then
        s := out[c].stream;
        events[s] := events[s] + 1;
        if out[c].write then
          advance[s] := true;
        elsif out[c].finish then
          finish[s] := true;
        else
          start[s] := true;
        endif;
      endif;
    endfor;
    for r: stream_t do
      assert events[r] <= 1 "two completion events of one stream in one cycle";
    endfor;

    -- ROB line frees, one a channel
    for c: chan_t do
      frees[c] := 0;
      if direct[c].valid & direct[c].second then
        frees[c] := frees[c] + 1;
        assert line_owned[c][direct[c].line] "line freed twice";
        line_owned[c][direct[c].line] := false;
      endif;
      if sent[c] & out[c].finish then
        frees[c] := frees[c] + 1;
        assert line_owned[c][out[c].line] "line freed twice";
        line_owned[c][out[c].line] := false;
      endif;
      assert frees[c] <= 1 "two ROB line frees on one channel in a cycle";
    endfor;

    -- reorder buffer port. The port is kept for the candidate in every cycle in which it may issue, ROB
    -- read or not, and the lowest queued beat is written in the other cycles.
    for c: chan_t do
      rob_read := issue[c] & !cand[c].write;
      read_slot := cand[c].valid & room[c] & !full[c];
      hit := PARK;
      written := PARK;
      if !read_slot then
        for e: park_t do
          if written = PARK & park[c][e].valid then
            written := e;
          endif;
        endfor;
      endif;
      assert !(rob_read & written != PARK) "ROB read and write in one cycle";
      if rob_read then
        l := cand[c].line;
        b := (cand[c].finish ? 1 : 0);
        for e: park_t do
          if park[c][e].valid & park[c][e].line = l & park[c][e].beat = b then
            hit := e;
          endif;
        endfor;
        if hit = PARK then
          assert rob[c][l][b].valid "release reads a row before its beat is queued or written";
          cand[c].token := rob[c][l][b].token;
          clear_row(rob[c][l][b]);
        endif;
      endif;
      if written != PARK then
        l := park[c][written].line;
        b := park[c][written].beat;
        assert line_owned[c][l] "ROB row written after its line is freed";
        assert !rob[c][l][b].valid "ROB row written while it holds another beat";
        rob[c][l][b].valid := true;
        rob[c][l][b].token := park[c][written].token;
      endif;

      -- a full queue writes its lowest entry, and a beat parked in that cycle takes it
      queued := PARK;
      if park_rob[c] then
        if full[c] then
          assert written != PARK "park queue overflow";
          queued := written;
        else
          for e: park_t do
            if queued = PARK & !park[c][e].valid then
              queued := e;
            endif;
          endfor;
        endif;
      endif;

      -- a hit entry is dropped unwritten, and its data stays for the read stage
      if written != PARK then
        clear_queued(park[c][written]);
      endif;
      if hit != PARK then
        park[c][hit].valid := false;
      endif;
      if queued != PARK then
        park[c][queued].valid := true;
        park[c][queued].line := entry[c].line;
        park[c][queued].beat := check[c].beat;
        park[c][queued].token := check[c].token;
      endif;
      release[c].found := hit != PARK;
      undefine release[c].found_entry;
      if hit != PARK then
        release[c].found_entry := hit;
      endif;
      for e: park_t do
        if !park[c][e].valid then
          undefine park[c][e].line;
          undefine park[c][e].beat;
          if hit != e then
            undefine park[c][e].token;
          endif;
        endif;
      endfor;
    endfor;

    -- tags are freed at the check of the last beat
    for c: chan_t do
      if check[c].valid then
        done := (entry[c].write & check[c].first) | (!entry[c].write & !check[c].first);
        if done then
          clear_entry(table[c][check[c].tag]);
        endif;
      endif;
    endfor;

    -- slot records: cleared by the send of the last beat, loaded a cycle after the check
    for r: stream_t do
      for k: slot_t do
        clearing[r][k] := false;
      endfor;
    endfor;
    for c: chan_t do
      if sent[c] & (out[c].write | out[c].finish) then
        s := out[c].stream;
        g := out[c].slot;
        assert order[s].slot[g].arrived "released completion without its slot record";
        clearing[s][g] := true;
        clear_record(order[s].slot[g]);
      endif;
    endfor;
    for c: chan_t do
      if parked[c].valid then
        s := parked[c].stream;
        g := parked[c].slot;
        assert !order[s].slot[g].arrived & !clearing[s][g] "slot record loaded over another completion";
        order[s].slot[g].arrived := true;
        order[s].slot[g].write := parked[c].write;
        order[s].slot[g].channel := c;
        if !parked[c].write then
          order[s].slot[g].line := parked[c].line;
        endif;
      endif;
    endfor;

    -- stream state and thermometer queue credits, one return a stream and cycle
    for r: stream_t do
      if advance[r] | finish[r] then
        order[r].due := next_slot(r, order[r].due);
      endif;
      if start[r] then
        order[r].busy := true;
      elsif finish[r] then
        order[r].busy := false;
      endif;
      kept := order[r].credit;
      if drain[r] then
        part[r].entries := part[r].entries - 1;
        kept := kept + 1;
      endif;
      assert kept <= QDEPTH "queue credit returned beyond the depth";
      if start[r] then
        order[r].credit := take(kept, READ_CREDITS);
      elsif advance[r] then
        order[r].credit := take(kept, WRITE_CREDITS);
      else
        order[r].credit := kept;
      endif;
    endfor;

    -- hold queue
    for c: chan_t do
      if push[c] then
        assert !release[c].hold[release[c].hold_wr].valid "hold queue entry overwritten";
      endif;
      if pop[c] then
        h := 1 - release[c].hold_rd;
        release[c].head := release[c].hold[h].valid | (push[c] & release[c].hold_wr != release[c].hold_rd);
      else
        h := release[c].hold_rd;
        release[c].head := release[c].hold[h].valid | (push[c] & release[c].hold_wr = release[c].hold_rd);
      endif;
      if push[c] then
        release[c].hold[release[c].hold_wr] := release[c].read;
        release[c].hold_wr := 1 - release[c].hold_wr;
      endif;
      if pop[c] then
        clear_beat(release[c].hold[release[c].hold_rd]);
        release[c].hold_rd := 1 - release[c].hold_rd;
      endif;

      -- the two entries are alike, so the oldest one is moved to entry 0
      if release[c].hold_rd = 1 then
        oldest := release[c].hold[1];
        release[c].hold[1] := release[c].hold[0];
        release[c].hold[0] := oldest;
        release[c].hold_rd := 0;
        release[c].hold_wr := 1 - release[c].hold_wr;
      endif;
    endfor;

    -- read stage, candidate and ready registers
    for c: chan_t do
      release[c].read := cand[c];
      if !issue[c] then
        clear_beat(release[c].read);
      endif;
      if chain[c] then
        release[c].cand_second := true;
      elsif !release[c].cand_valid | issue[c] then
        release[c].cand_second := false;
        release[c].cand_valid := pick_valid[c];
      endif;
      if load[c] then
        for r: stream_t do
          release[c].cand_hot[r] := pick_valid[c] & pick_stream[c] = r;
        endfor;
        if pick_valid[c] then
          for r: stream_t do
            release[c].ahead[r] := r > pick_stream[c];
          endfor;
        endif;
      endif;
      for r: stream_t do
        release[c].ready[r] := ready[c][r];
      endfor;
    endfor;

    -- direct and parked registers
    for c: chan_t do
      clear_direct(direct[c]);
      clear_parked(parked[c]);
      if bypass[c] then
        direct[c].valid := true;
        direct[c].second := bypass_second[c];
        direct[c].stream := entry[c].stream;
        direct[c].slot := entry[c].slot;
        direct[c].beat := check[c].beat;
        direct[c].write := entry[c].write;
        if !entry[c].write then
          direct[c].line := entry[c].line;
          direct[c].token := check[c].token;
        endif;
      endif;
      if park_set[c] then
        parked[c].valid := true;
        parked[c].stream := entry[c].stream;
        parked[c].slot := entry[c].slot;
        parked[c].write := entry[c].write;
        if !entry[c].write then
          parked[c].line := entry[c].line;
        endif;
      endif;
      first_bypassed[c] := false;
      if bypass_first[c] then
        first_bypassed[c] := !entry[c].write;
      endif;
    endfor;

    -- pipeline shift, a first beat only for a live tag
    for c: chan_t do
      check[c] := response[c];
      if response[c].valid & response[c].first then
        assert table[c][response[c].tag].live "answer dropped as stray";
        table[c][response[c].tag].live := false;
      endif;
    endfor;

    -- fabric drives the response register, a read's second beat right behind its first
    for c: chan_t do
      clear_stage(response[c]);
      if fabric[c].second then
        response[c].valid := true;
        response[c].tag := fabric[c].second_tag;
        response[c].first := false;
        response[c].beat := 1;
        response[c].token := fabric[c].second_token;
        fabric[c].second := false;
        undefine fabric[c].second_tag;
        undefine fabric[c].second_token;
      else
        answer := (c = 0 ? answer0 : answer1);
        if answer != TAGS then
          response[c].valid := true;
          response[c].tag := answer;
          response[c].first := true;
          response[c].beat := 0;
          response[c].token := fabric[c].pending[answer].token;
          if !fabric[c].pending[answer].write then
            fabric[c].second := true;
            fabric[c].second_tag := answer;
            fabric[c].second_token := fabric[c].pending[answer].token;
            fabric[c].second_token.beat := 1;
          endif;
          clear_pending(fabric[c].pending[answer]);
        endif;
      endif;
    endfor;

    -- grant: tag, line and table entry, request to the fabric
    if grant_stream != STREAMS then
      s := grant_stream;
      g := part[s].grant_ptr;
      t := free_tag(grant_channel);
      table[grant_channel][t].owned := true;
      table[grant_channel][t].live := true;
      table[grant_channel][t].stream := s;
      table[grant_channel][t].slot := g;
      table[grant_channel][t].write := grant_write;
      if !grant_write then
        l := free_line(grant_channel);
        line_owned[grant_channel][l] := true;
        table[grant_channel][t].line := l;
      endif;
      fabric[grant_channel].pending[t].valid := true;
      fabric[grant_channel].pending[t].write := grant_write;
      fabric[grant_channel].pending[t].token.stream := s;
      fabric[grant_channel].pending[t].token.slot := g;
      fabric[grant_channel].pending[t].token.beat := 0;
      part[s].busy[g] := true;
      part[s].grant_ptr := next_slot(s, g);
    endif;
    grant_turn := next_stream(grant_turn);

    for r: stream_t do
      normalize(r);
    endfor;
  end;
endruleset;

-- a line is referred to by its read's table entry until the last beat is
-- checked, then by the parked register and the slot record until the last
-- beat is sent, or by the direct register of a bypassed last beat
function line_owners_agree(c: chan_t; l: line_t): boolean;
var found: boolean;
var owner_stream: stream_t;
var owner_slot: slot_t;
begin
  found := false;
  for t: tag_t do
    if table[c][t].owned & !table[c][t].write then
      if table[c][t].line = l then
        found := true;
        owner_stream := table[c][t].stream;
        owner_slot := table[c][t].slot;
      endif;
    endif;
  endfor;
  if parked[c].valid & !parked[c].write then
    if parked[c].line = l then
      if found & (owner_stream != parked[c].stream | owner_slot != parked[c].slot) then return false; endif;
      found := true;
      owner_stream := parked[c].stream;
      owner_slot := parked[c].slot;
    endif;
  endif;
  if direct[c].valid & direct[c].second then
    if direct[c].line = l then
      if found & (owner_stream != direct[c].stream | owner_slot != direct[c].slot) then return false; endif;
      found := true;
      owner_stream := direct[c].stream;
      owner_slot := direct[c].slot;
    endif;
  endif;
  for s: stream_t do
    for g: slot_t do
      if order[s].slot[g].arrived & !order[s].slot[g].write & order[s].slot[g].channel = c then
        if order[s].slot[g].line = l then
          if found & (owner_stream != s | owner_slot != g) then return false; endif;
          found := true;
          owner_stream := s;
          owner_slot := g;
        endif;
      endif;
    endfor;
  endfor;
  return found = line_owned[c][l];
end;

function line_of_stalled(c: chan_t; l: line_t): boolean;
begin
  for s: stream_t do
    for g: slot_t do
      if s = stalled & order[s].slot[g].arrived & !order[s].slot[g].write & order[s].slot[g].channel = c then
        if order[s].slot[g].line = l then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- credits taken for beats that have not reached the partition yet
function credits_in_flight(s: stream_t): 0..QDEPTH;
var n: 0..QDEPTH;
begin
  n := (order[s].busy ? 2 : 0);
  for c: chan_t do
    if direct[c].valid & direct[c].stream = s then
      n := n + (direct[c].write ? WRITE_CREDITS : 2);
    endif;
  endfor;
  return n;
end;

-- the places where the last beat of a stream's current read can be: its
-- second beat at the order check behind a bypassed first beat, or the
-- released second beat in the candidate, the read stage or the hold queue
function last_beats_on_the_way(s: stream_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for c: chan_t do
    if check[c].valid & first_bypassed[c] then
      if table[c][check[c].tag].stream = s then n := n + 1; endif;
    endif;
    if release[c].cand_valid & release[c].cand_hot[s] & (release[c].cand_second | order[s].busy) then
      n := n + 1;
    endif;
    if release[c].read.valid & release[c].read.stream = s then
      if release[c].read.finish then n := n + 1; endif;
    endif;
    for h: hold_t do
      if release[c].hold[h].valid & release[c].hold[h].stream = s then
        if release[c].hold[h].finish then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "a ROB line has one owner"
  forall c: chan_t do forall l: line_t do line_owners_agree(c, l) endforall endforall;

invariant "queue credits accounted"
  forall s: stream_t do
    order[s].credit + part[s].entries + credits_in_flight(s) = QDEPTH
  endforall;

invariant "a busy stream has its last beat on the way"
  forall s: stream_t do
    last_beats_on_the_way(s) <= 1 & (order[s].busy -> last_beats_on_the_way(s) = 1)
  endforall;

invariant "at most one park queue entry a row"
  forall c: chan_t do forall e: park_t do forall f: park_t do
    (e < f & park[c][e].valid & park[c][f].valid)
    -> !(park[c][e].line = park[c][f].line & park[c][e].beat = park[c][f].beat)
  endforall endforall endforall;

invariant "a queued beat's line is owned"
  forall c: chan_t do forall e: park_t do
    park[c][e].valid -> line_owned[c][park[c][e].line]
  endforall endforall;

invariant "a row is queued or written, not both"
  forall c: chan_t do forall e: park_t do
    park[c][e].valid -> !rob[c][park[c][e].line][park[c][e].beat].valid
  endforall endforall;

invariant "hold queue head flag matches its entry"
  forall c: chan_t do release[c].head = release[c].hold[release[c].hold_rd].valid endforall;

invariant "the candidate is never after the pointer"
  forall c: chan_t do forall s: stream_t do !(release[c].cand_hot[s] & release[c].ahead[s]) endforall endforall;

-- grants never pause, so each slot, tag and line is checked on its own. A
-- stalled host's requests and the lines they park in are left out.
ruleset s: stream_t; g: slot_t do
  liveness "every request completes" s = stalled | !part[s].busy[g];
endruleset;

ruleset c: chan_t; t: tag_t do
  liveness "every tag is freed" !table[c][t].owned;
endruleset;

ruleset c: chan_t; l: line_t do
  liveness "every ROB line is freed" !line_owned[c][l] | line_of_stalled(c, l);
endruleset;

-- situations the run must reach
cover "hold queue full" exists c: chan_t do hold_count(c) = HOLD endexists;

cover "released beat waiting behind a bypassed beat"
  exists c: chan_t do direct[c].valid & release[c].head endexists;

cover "released beat ready on the other channel's register"
  exists c: chan_t do direct[c].valid & release[c].head & !direct[1-c].valid & !release[1-c].head & !release[1-c].read.valid endexists;

cover "released last beat held back by a bypassed last beat"
  exists c: chan_t do
    direct[c].second & release[c].head & release[c].hold[release[c].hold_rd].finish
    & !direct[1-c].valid & !release[1-c].head & !release[1-c].read.valid
  endexists;

cover "second beat of a bypassed read meets a released beat"
  exists c: chan_t do check[c].valid & first_bypassed[c] & (release[c].head | release[c].read.valid) endexists;

cover "park queue full" exists c: chan_t do forall e: park_t do park[c][e].valid endforall endexists;

cover "candidate waiting for a full park queue"
  exists c: chan_t do
    release[c].cand_valid & forall e: park_t do park[c][e].valid endforall
    & exists s: stream_t do release[c].cand_hot[s] & !order[s].slot[order[s].due].write endexists
  endexists;

cover "release read of a queued row" exists c: chan_t do release[c].found endexists;

cover "due read parked without queue credit"
  exists s: stream_t do
    order[s].slot[order[s].due].arrived & !order[s].busy & !order[s].slot[order[s].due].write
    & order[s].credit < READ_CREDITS
  endexists;

cover "release beside a stalled stream's parked read"
  exists c: chan_t do
    release[c].read.valid & release[c].read.stream != stalled
    & exists g: slot_t do
        stalled != STREAMS & order[stalled].slot[g].arrived & order[stalled].slot[g].channel = c
      endexists
  endexists;
