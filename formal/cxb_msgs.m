const
  NUM_CHANNELS: 2;
  RING: 2;
  TAGS_PER_CHANNEL: 2;
  NUM_TAGS: 3;
  NUM_LINES: 2;

  -- variant switches, all true in the design
  LINK_DRAINS: true;
  RING_WAITS: true;
  HASH_HOLD: true;

  -- the liveness proof at this size runs past five minutes, so it is made with one line
  CHECK_LIVENESS: true;

type
  chan_t: 0..NUM_CHANNELS-1;
  slot_t: 0..RING-1;
  count_t: 0..RING;
  buf_t: 0..NUM_CHANNELS*RING-1;
  tag_t: 0..NUM_TAGS-1;
  share_t: 0..TAGS_PER_CHANNEL-1;
  list_len_t: 0..TAGS_PER_CHANNEL;
  line_t: 0..NUM_LINES-1;

  entry_state_t: enum { ENTRY_FREE, WRITE_FULL, WRITE_ISSUED, WRITE_DONE, READ_WAIT };
  entry_t: record
    state: entry_state_t;
    line: line_t;
  end;

  ring_t: record
    entry: array [slot_t] of entry_t;
    tail: slot_t;
    count: count_t;
    closed: boolean;
  end;

  tag_state_t: enum { TAG_FREE, TAG_WAIT, TAG_READY, TAG_ERROR };
  tag_entry_t: record
    state: tag_state_t;
    outstanding: boolean;
    place: share_t;
  end;

  list_t: record
    tag: array [share_t] of tag_t;
    length: list_len_t;
  end;

  msg_state_t: enum { MSG_NONE, MSG_LINK, MSG_RESPONSE };
  msg_t: record
    state: msg_state_t;
    line: line_t;
  end;

var
  ring: array [chan_t] of ring_t;
  buf_out: array [buf_t] of boolean;
  tag: array [tag_t] of tag_entry_t;
  list: array [chan_t] of list_t;
  write_msg: array [buf_t] of msg_t;
  read_msg: array [tag_t] of msg_t;
  req_credit: 0..1;
  rwd_credit: 0..1;
  root_reset: boolean;
  half_reset: boolean;
  bridge_ready: boolean;
  link_ready: boolean;
  link_ready_q: boolean;
  tx_xoff: array [chan_t] of boolean;
  hold_channel1: boolean;

function buffer_of(c: chan_t; s: slot_t): buf_t;
begin
  return c * RING + s;
end;

function channel_of_buffer(b: buf_t): chan_t;
begin
  return b / RING;
end;

function slot_of_buffer(b: buf_t): slot_t;
begin
  return b % RING;
end;

-- channel 1 has one tag, named twice
function tag_of(c: chan_t; i: share_t): tag_t;
begin
  if c * TAGS_PER_CHANNEL + i >= NUM_TAGS then
    return NUM_TAGS - 1;
  end;
  return c * TAGS_PER_CHANNEL + i;
end;

function channel_of_tag(t: tag_t): chan_t;
begin
  return t / TAGS_PER_CHANNEL;
end;

function slot_at(c: chan_t; k: count_t): slot_t;
begin
  return (ring[c].tail + k) % RING;
end;

function in_flight(m: msg_t): boolean;
begin
  return m.state = MSG_LINK;
end;

-- a write message whose entry has left the ring is older than every ring entry
function is_orphan(b: buf_t): boolean;
begin
  return ring[channel_of_buffer(b)].entry[slot_of_buffer(b)].state != WRITE_ISSUED;
end;

-- ghost: a write of channel c that precedes ring position k and is not yet in memory
function earlier_write_pending(c: chan_t; k: count_t; any_line: boolean; l: line_t): boolean;
var s: slot_t; b: buf_t;
begin
  for j: count_t do
    if j < k then
      s := slot_at(c, j);
      if (ring[c].entry[s].state = WRITE_FULL | ring[c].entry[s].state = WRITE_ISSUED)
         & (any_line | ring[c].entry[s].line = l) then
        if ring[c].entry[s].state = WRITE_FULL | any_line | in_flight(write_msg[buffer_of(c, s)]) then
          return true;
        end;
      end;
    end;
  end;
  for i: slot_t do
    b := buffer_of(c, i);
    if in_flight(write_msg[b]) & is_orphan(b) & (any_line | write_msg[b].line = l) then
      return true;
    end;
  end;
  return false;
end;

function ring_position(c: chan_t; s: slot_t): count_t;
begin
  return (s + RING - ring[c].tail) % RING;
end;

function oldest_unissued_write(c: chan_t): count_t;
begin
  for j: count_t do
    if j < ring[c].count then
      if ring[c].entry[slot_at(c, j)].state = WRITE_FULL then
        return j;
      end;
    end;
  end;
  return RING;
end;

function hash_held(c: chan_t; k: count_t): boolean;
var s: slot_t;
begin
  for j: count_t do
    if j < k then
      s := slot_at(c, j);
      if ring[c].entry[s].state = WRITE_ISSUED
         & ring[c].entry[s].line = ring[c].entry[slot_at(c, k)].line then
        return true;
      end;
    end;
  end;
  return false;
end;

function channel_quiet(c: chan_t): boolean;
begin
  return ring[c].count = 0
    & (forall i: slot_t do !buf_out[buffer_of(c, i)] & write_msg[buffer_of(c, i)].state = MSG_NONE end)
    & (forall i: share_t do tag[tag_of(c, i)].state = TAG_FREE & !tag[tag_of(c, i)].outstanding
                            & read_msg[tag_of(c, i)].state = MSG_NONE end);
end;

function all_messages_gone(): boolean;
begin
  return (forall b: buf_t do write_msg[b].state = MSG_NONE end)
       & (forall t: tag_t do read_msg[t].state = MSG_NONE end);
end;

function east_open(): boolean;
begin
  return bridge_ready & link_ready_q & !half_reset & !root_reset;
end;

procedure clear_entry(c: chan_t; s: slot_t);
begin
  ring[c].entry[s].state := ENTRY_FREE;
  undefine ring[c].entry[s].line;
end;

procedure clear_message(var m: msg_t);
begin
  m.state := MSG_NONE;
  undefine m.line;
end;

-- completed writes leave the tail, a closed ring reopens when nothing is outstanding
procedure settle();
begin
  if !root_reset then
    for c: chan_t do
      while ring[c].count > 0 & ring[c].entry[ring[c].tail].state = WRITE_DONE do
        clear_entry(c, ring[c].tail);
        ring[c].tail := (ring[c].tail + 1) % RING;
        ring[c].count := ring[c].count - 1;
      end;
      if ring[c].closed & (forall i: slot_t do !buf_out[buffer_of(c, i)] end) then
        ring[c].closed := false;
      end;
    end;
  end;
end;

startstate
begin
  for c: chan_t do
    for s: slot_t do
      clear_entry(c, s);
    end;
    ring[c].tail := 0;
    ring[c].count := 0;
    ring[c].closed := false;
    list[c].length := 0;
    for i: share_t do
      undefine list[c].tag[i];
    end;
    tx_xoff[c] := false;
  end;
  for b: buf_t do
    buf_out[b] := false;
    clear_message(write_msg[b]);
  end;
  for t: tag_t do
    tag[t].state := TAG_FREE;
    tag[t].outstanding := false;
    undefine tag[t].place;
    clear_message(read_msg[t]);
  end;
  req_credit := 0;
  rwd_credit := 0;
  root_reset := false;
  half_reset := false;
  bridge_ready := true;
  link_ready := false;
  link_ready_q := false;
  hold_channel1 := false;
end;

-- west commands
ruleset c: chan_t; l: line_t do
  rule "write arrives"
    c = 0 & !root_reset & !ring[c].closed & ring[c].count < RING
  ==>
  var s: slot_t;
  begin
    s := slot_at(c, ring[c].count);
    ring[c].entry[s].state := WRITE_FULL;
    ring[c].entry[s].line := l;
    ring[c].count := ring[c].count + 1;
  end;
end;

ruleset c: chan_t do
  rule "read arrives"
    !root_reset & !ring[c].closed & ring[c].count < RING
  ==>
  var s: slot_t;
  begin
    s := slot_at(c, ring[c].count);
    ring[c].entry[s].state := READ_WAIT;
    ring[c].count := ring[c].count + 1;
  end;
end;

-- packer
ruleset c: chan_t do
  rule "issue MemWr"
    east_open() & rwd_credit = 1 & oldest_unissued_write(c) < RING
    & (!HASH_HOLD | !hash_held(c, oldest_unissued_write(c)))
  ==>
  var k: count_t; s: slot_t; b: buf_t;
  begin
    k := oldest_unissued_write(c);
    s := slot_at(c, k);
    b := buffer_of(c, s);
    assert write_msg[b].state = MSG_NONE "buffer reused while a message naming it may arrive";
    assert !buf_out[b] "buffer issued while outstanding";
    assert !earlier_write_pending(c, k, false, ring[c].entry[s].line) "later write passes earlier write of its line";
    ring[c].entry[s].state := WRITE_ISSUED;
    buf_out[b] := true;
    rwd_credit := 0;
    write_msg[b].state := MSG_LINK;
    write_msg[b].line := ring[c].entry[s].line;
  end;

  rule "issue MemRd"
    east_open() & req_credit = 1 & ring[c].count > 0
    & ring[c].entry[ring[c].tail].state = READ_WAIT
    & (exists i: share_t do tag[tag_of(c, i)].state = TAG_FREE & !tag[tag_of(c, i)].outstanding end)
  ==>
  var t: tag_t;
  begin
    for i: share_t do
      if tag[tag_of(c, i)].state = TAG_FREE & !tag[tag_of(c, i)].outstanding then
        t := tag_of(c, i);
      end;
    end;
    assert read_msg[t].state = MSG_NONE "tag reused while a message naming it may arrive";
    assert !earlier_write_pending(c, 0, true, 0) "read passes an earlier write of its channel";
    tag[t].state := TAG_WAIT;
    tag[t].outstanding := true;
    tag[t].place := list[c].length;
    list[c].tag[list[c].length] := t;
    list[c].length := list[c].length + 1;
    req_credit := 0;
    read_msg[t].state := MSG_LINK;
    clear_entry(c, ring[c].tail);
    ring[c].tail := (ring[c].tail + 1) % RING;
    ring[c].count := ring[c].count - 1;
  end;
end;

-- link layer and device
rule "link returns Req credit"
  east_open() & req_credit = 0
==>
begin
  req_credit := 1;
end;

rule "link returns RwD credit"
  east_open() & rwd_credit = 0
==>
begin
  rwd_credit := 1;
end;

ruleset b: buf_t do
  rule "device writes line"
    write_msg[b].state = MSG_LINK
  ==>
  var c: chan_t;
  begin
    c := channel_of_buffer(b);
    if is_orphan(b) then
      for i: slot_t do
        if i != slot_of_buffer(b) & in_flight(write_msg[buffer_of(c, i)]) & is_orphan(buffer_of(c, i))
           & write_msg[buffer_of(c, i)].line = write_msg[b].line then
          error "two writes of one line in the device at once";
        end;
      end;
    else
      assert !earlier_write_pending(c, ring_position(c, slot_of_buffer(b)), false, write_msg[b].line)
        "earlier write of the line lands after a later one";
    end;
    if link_ready then
      write_msg[b].state := MSG_RESPONSE;
    else
      clear_message(write_msg[b]);
    end;
  end;

  rule "bridge takes NDR"
    east_open() & write_msg[b].state = MSG_RESPONSE
  ==>
  var c: chan_t; s: slot_t;
  begin
    c := channel_of_buffer(b);
    s := slot_of_buffer(b);
    if !buf_out[b] then
      error "NDR for a buffer that is not outstanding";
    end;
    buf_out[b] := false;
    if ring[c].entry[s].state = WRITE_ISSUED then
      ring[c].entry[s].state := WRITE_DONE;
    elsif !ring[c].closed then
      error "NDR for an entry that was not issued";
    end;
    clear_message(write_msg[b]);
    settle();
  end;
end;

ruleset t: tag_t do
  rule "device reads line"
    read_msg[t].state = MSG_LINK
  ==>
  begin
    if link_ready then
      read_msg[t].state := MSG_RESPONSE;
    else
      clear_message(read_msg[t]);
    end;
  end;

  rule "bridge takes DRS"
    east_open() & read_msg[t].state = MSG_RESPONSE
  ==>
  begin
    if !tag[t].outstanding then
      error "DRS for a tag that is not outstanding";
    end;
    tag[t].outstanding := false;
    if tag[t].state = TAG_WAIT then
      tag[t].state := TAG_READY;
    elsif tag[t].state != TAG_FREE then
      error "DRS for a line that already arrived";
    end;
    clear_message(read_msg[t]);
  end;
end;

-- link reset drains
rule "link drops a message"
  !link_ready
  & ((exists b: buf_t do write_msg[b].state != MSG_NONE end)
     | (exists t: tag_t do read_msg[t].state != MSG_NONE end))
==>
begin
  for b: buf_t do
    if write_msg[b].state = MSG_LINK | write_msg[b].state = MSG_RESPONSE then
      clear_message(write_msg[b]);
    end;
  end;
  for t: tag_t do
    if read_msg[t].state = MSG_LINK | read_msg[t].state = MSG_RESPONSE then
      clear_message(read_msg[t]);
    end;
  end;
end;

rule "link raises ready"
  !link_ready & bridge_ready & !half_reset & (!LINK_DRAINS | all_messages_gone())
==>
begin
  link_ready := true;
  link_ready_q := true;
end;

-- egress
ruleset c: chan_t do
  rule "release line west"
    !root_reset & !tx_xoff[c] & list[c].length > 0
    & (tag[list[c].tag[0]].state = TAG_READY | tag[list[c].tag[0]].state = TAG_ERROR)
  ==>
  var t: tag_t;
  begin
    t := list[c].tag[0];
    assert tag[t].place = 0 "line released out of request order";
    assert !tag[t].outstanding "line released while its DRS may arrive";
    tag[t].state := TAG_FREE;
    undefine tag[t].place;
    for i: share_t do
      if i + 1 < list[c].length then
        list[c].tag[i] := list[c].tag[i + 1];
        tag[list[c].tag[i]].place := i;
      end;
    end;
    list[c].length := list[c].length - 1;
    undefine list[c].tag[list[c].length];
  end;
end;

rule "tx xoff 1 toggles"
  !hold_channel1
==>
begin
  tx_xoff[1] := !tx_xoff[1];
end;

rule "tx xoff 1 held for ever"
  !hold_channel1
==>
begin
  hold_channel1 := true;
  tx_xoff[1] := true;
end;

-- resets, one at a time
rule "root reset asserted"
  !root_reset & !half_reset
==>
begin
  root_reset := true;
  for c: chan_t do
    for s: slot_t do
      clear_entry(c, s);
    end;
    ring[c].tail := 0;
    ring[c].count := 0;
    ring[c].closed := true;
    for i: share_t do
      undefine list[c].tag[i];
    end;
    list[c].length := 0;
  end;
  for t: tag_t do
    tag[t].state := TAG_FREE;
    undefine tag[t].place;
  end;
end;

rule "root reset released"
  root_reset
==>
begin
  root_reset := false;
  if !RING_WAITS then
    for c: chan_t do
      ring[c].closed := false;
    end;
  end;
  settle();
end;

rule "half reset asserted"
  !root_reset & !half_reset
==>
begin
  half_reset := true;
  bridge_ready := false;
  link_ready := false;
  link_ready_q := false;
  req_credit := 0;
  rwd_credit := 0;
  for b: buf_t do
    buf_out[b] := false;
  end;
  for c: chan_t do
    for s: slot_t do
      if ring[c].entry[s].state = WRITE_ISSUED then
        ring[c].entry[s].state := WRITE_DONE;
      end;
    end;
  end;
  for t: tag_t do
    tag[t].outstanding := false;
    if tag[t].state = TAG_WAIT then
      tag[t].state := TAG_ERROR;
    end;
  end;
  settle();
end;

rule "half reset released"
  half_reset
==>
begin
  half_reset := false;
  bridge_ready := true;
end;

invariant "one reset at a time"
  !(root_reset & half_reset);

liveness "channel 0 completes while channel 1 may be held"
  !CHECK_LIVENESS | channel_quiet(0);

liveness "every channel completes unless held"
  !CHECK_LIVENESS | (channel_quiet(0) & (hold_channel1 | channel_quiet(1)));
