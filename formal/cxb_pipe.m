const
  NUM_CHANNELS: 2;
  RING: 3;
  NUM_TAGS: 3;
  SHARED_TAG: 2;
  LIST: 2;
  REQ_POOL: 2;
  RWD_POOL: 1;

  -- the full model runs past five minutes, so it is checked in cuts: packer cut (writes,
  -- atomic egress), egress cut (reads only, pipelined egress) and the reset cut below
  PIPELINED_EGRESS: false;
  WRITES: true;
  READS: true;

  -- the liveness proof of the full packer cut runs past five minutes, so it is made on
  -- a smaller ring
  CHECK_LIVENESS: true;

  -- design rules; each variant run sets one of them off
  READ_MASK: true;
  WRITE_MASK: true;
  CROSS_MASK: true;
  TAG_COUNTDOWN: true;
  CREDIT_COUNTDOWN: true;
  EGRESS_MASK_CYCLES: 2;

  -- root cycles, disagreeing div_sync pulses and root resets, checked in a cut of their own
  ROOT_RESETS: false;
  LONG_HALF: 6;
  SECOND_CHANNEL: true;

  -- the packer sees a root reset from its rise to the next half edge. Release 1.2 read
  -- the hold only in the last root cycle of the half cycle.
  STICKY_HOLD: true;

  -- qualify an issue by a waiting entry, as earlier versions of this model did. It hides
  -- the stale issue of a dropped entry and leaves the issue of a newer one to be found.
  ISSUE_NEEDS_ENTRY: false;

type
  chan_t: 0..NUM_CHANNELS-1;
  slot_t: 0..RING-1;
  count_t: 0..RING;
  tag_t: 0..NUM_TAGS-1;
  list_index_t: 0..LIST-1;
  list_len_t: 0..LIST;
  line_t: 0..1;
  root_left_t: 0..LONG_HALF-1;

  entry_state_t: enum { ENTRY_FREE, WRITE_FULL, WRITE_ISSUED, WRITE_DONE, READ_WAIT };
  entry_t: record
    state: entry_state_t;
    line: line_t;
    young: boolean;
  end;

  ring_t: record
    entry: array [slot_t] of entry_t;
    tail: slot_t;
    count: count_t;
  end;

  -- the line-ready bit stays set in TAG_SENT until the pop. A tag whose list a root
  -- reset cleared stays busy in TAG_DROPPED until its DRS is discarded.
  tag_state_t: enum { TAG_FREE, TAG_WAIT, TAG_READY, TAG_SENT, TAG_DROPPED };
  tag_entry_t: record
    state: tag_state_t;
    place: list_index_t;
  end;

  list_t: record
    tag: array [list_index_t] of tag_t;
    length: list_len_t;
  end;

var
  ring: array [chan_t] of ring_t;
  buf_out: array [slot_t] of boolean;
  tag: array [tag_t] of tag_entry_t;
  list: array [chan_t] of list_t;
  req_credit: 0..REQ_POOL;
  rwd_credit: 0..RWD_POOL;
  tx_xoff: array [chan_t] of boolean;
  hold_channel1: boolean;
  input_taken: boolean;

  -- root domain inside the half cycle
  root_left: root_left_t;
  rst_root: boolean;
  rst_root_q: boolean;
  hold_sticky: boolean;
  ring_closed: boolean;

  -- registers computed a cycle ahead
  write_ready_q: boolean;
  read_ready_q: array [chan_t] of boolean;
  tag_ok_q: array [chan_t] of boolean;
  tag_next_q: array [chan_t] of tag_t;
  req_ok_q: boolean;
  rwd_ok_q: boolean;
  head_ok_q: array [chan_t] of boolean;

  -- masks
  issued_read_q: array [chan_t] of boolean;
  issued_write_q: boolean;
  picked_q1: array [chan_t] of boolean;
  picked_q2: array [chan_t] of boolean;

function slot_at(c: chan_t; k: count_t): slot_t;
begin
  return (ring[c].tail + k) % RING;
end;

function oldest(c: chan_t; st: entry_state_t): count_t;
begin
  for j: count_t do
    if j < ring[c].count then
      if ring[c].entry[slot_at(c, j)].state = st then
        return j;
      end;
    end;
  end;
  return RING;
end;

function hash_held(c: chan_t; k: count_t): boolean;
begin
  for j: count_t do
    if j < k then
      if ring[c].entry[slot_at(c, j)].state = WRITE_ISSUED
         & ring[c].entry[slot_at(c, j)].line = ring[c].entry[slot_at(c, k)].line then
        return true;
      end;
    end;
  end;
  return false;
end;

function write_before(c: chan_t; k: count_t): boolean;
begin
  for j: count_t do
    if j < k then
      if ring[c].entry[slot_at(c, j)].state = WRITE_FULL
         | ring[c].entry[slot_at(c, j)].state = WRITE_ISSUED then
        return true;
      end;
    end;
  end;
  return false;
end;

function channel_quiet(c: chan_t): boolean;
begin
  return ring[c].count = 0 & list[c].length = 0
    & (c != 0 | (forall s: slot_t do !buf_out[s] end));
end;

-- end of a root cycle in the root domain
procedure root_edge();
begin
  if rst_root then
    for c: chan_t do
      for s: slot_t do
        ring[c].entry[s].state := ENTRY_FREE;
        undefine ring[c].entry[s].line;
        ring[c].entry[s].young := false;
      end;
      ring[c].tail := 0;
      ring[c].count := 0;
      for i: list_index_t do
        undefine list[c].tag[i];
      end;
      list[c].length := 0;
    end;
    for t: tag_t do
      if tag[t].state = TAG_WAIT then
        tag[t].state := TAG_DROPPED;
      elsif tag[t].state != TAG_DROPPED then
        tag[t].state := TAG_FREE;
      end;
      undefine tag[t].place;
    end;
    ring_closed := exists s: slot_t do buf_out[s] end;
    if STICKY_HOLD then
      hold_sticky := true;
    end;
  elsif ring_closed & (forall s: slot_t do !buf_out[s] end) then
    ring_closed := false;
  end;
  rst_root_q := rst_root;
end;

startstate
begin
  for c: chan_t do
    for s: slot_t do
      ring[c].entry[s].state := ENTRY_FREE;
      undefine ring[c].entry[s].line;
      ring[c].entry[s].young := false;
    end;
    ring[c].tail := 0;
    ring[c].count := 0;
    for i: list_index_t do
      undefine list[c].tag[i];
    end;
    list[c].length := 0;
    tx_xoff[c] := false;
    read_ready_q[c] := false;
    tag_ok_q[c] := true;
    tag_next_q[c] := c;
    head_ok_q[c] := false;
    issued_read_q[c] := false;
    picked_q1[c] := false;
    picked_q2[c] := false;
  end;
  for s: slot_t do
    buf_out[s] := false;
  end;
  for t: tag_t do
    tag[t].state := TAG_FREE;
    undefine tag[t].place;
  end;
  req_credit := 0;
  rwd_credit := 0;
  hold_channel1 := false;
  input_taken := false;
  write_ready_q := false;
  req_ok_q := false;
  rwd_ok_q := false;
  issued_write_q := false;
  root_left := 0;
  rst_root := false;
  rst_root_q := false;
  hold_sticky := false;
  ring_closed := false;
end;

rule "tx xoff 1 held for ever"
  !hold_channel1
==>
begin
  hold_channel1 := true;
  tx_xoff[1] := true;
end;

-- the synchronized root reset changes at a root edge and lasts any number of root cycles
rule "root reset toggles"
  ROOT_RESETS
==>
begin
  rst_root := !rst_root;
end;

-- inputs change at a clock edge, between two cycles
ruleset l: line_t do
  rule "write arrives"
    !input_taken & WRITES & ring[0].count < RING & !rst_root & !ring_closed
  ==>
  var s: slot_t;
  begin
    input_taken := true;
    s := slot_at(0, ring[0].count);
    assert ring[0].entry[s].state = ENTRY_FREE "command overwrites a ring entry";
    ring[0].entry[s].state := WRITE_FULL;
    ring[0].entry[s].line := l;
    ring[0].entry[s].young := ROOT_RESETS;
    ring[0].count := ring[0].count + 1;
  end;
end;

ruleset c: chan_t do
  rule "read arrives"
    !input_taken & ring[c].count < (c = 0 ? RING : 1) & !rst_root
    & (c = 0 ? READS & !ring_closed : SECOND_CHANNEL)
  ==>
  var s: slot_t;
  begin
    input_taken := true;
    s := slot_at(c, ring[c].count);
    assert ring[c].entry[s].state = ENTRY_FREE "command overwrites a ring entry";
    ring[c].entry[s].state := READ_WAIT;
    ring[c].entry[s].young := ROOT_RESETS;
    ring[c].count := ring[c].count + 1;
  end;
end;

ruleset n: slot_t do
  rule "NDR arrives"
    !input_taken & buf_out[n]
  ==>
  begin
    input_taken := true;
    buf_out[n] := false;
    if ring[0].entry[n].state = WRITE_ISSUED then
      ring[0].entry[n].state := WRITE_DONE;
    elsif ring_closed then
      -- buffer of a ring that a root reset cleared
    else
      error "NDR for a write that is not outstanding";
    end;
  end;
end;

ruleset d: tag_t do
  rule "DRS arrives"
    !input_taken & (tag[d].state = TAG_WAIT | tag[d].state = TAG_DROPPED)
  ==>
  begin
    input_taken := true;
    if tag[d].state = TAG_WAIT then
      tag[d].state := TAG_READY;
    else
      tag[d].state := TAG_FREE;
    end;
  end;
end;

rule "Req credit returned"
  !input_taken & req_credit < REQ_POOL
==>
begin
  input_taken := true;
  req_credit := req_credit + 1;
end;

rule "RwD credit returned"
  !input_taken & rwd_credit < RWD_POOL
==>
begin
  input_taken := true;
  rwd_credit := rwd_credit + 1;
end;

ruleset c: chan_t do
  rule "line leaves west"
    !input_taken & !PIPELINED_EGRESS & list[c].length > 0 & !tx_xoff[c] & !rst_root
    & tag[list[c].tag[0]].state = TAG_READY
  ==>
  var t: tag_t;
  begin
    input_taken := true;
    t := list[c].tag[0];
    assert tag[t].place = 0 "line released out of request order";
    tag[t].state := TAG_FREE;
    undefine tag[t].place;
    for j: list_index_t do
      if j + 1 < list[c].length then
        list[c].tag[j] := list[c].tag[j + 1];
        tag[list[c].tag[j]].place := j;
      end;
    end;
    list[c].length := list[c].length - 1;
    undefine list[c].tag[list[c].length];
  end;
end;

-- a root cycle inside a half cycle
rule "root cycle"
  root_left > 0
==>
begin
  root_edge();
  root_left := root_left - 1;
end;

-- the last root cycle of a half cycle and the half edge that ends it. A disagreeing
-- div_sync pulse makes the next half cycle five or six root cycles long.
ruleset length: 0..2 do
rule "half edge"
  root_left = 0 & (length = 0 | ROOT_RESETS)
==>
  var
    root_hold: boolean;
    hold: boolean;
    read_go: array [chan_t] of boolean;
    read_chan: chan_t;
    read_any: boolean;
    write_go: boolean;
    pick: array [chan_t] of boolean;
    pick_any: boolean;
    k: count_t;
    s: slot_t;
    t: tag_t;
    c: chan_t;
    busy: array [tag_t] of boolean;
    issued_tag: tag_t;
    head_ok: array [chan_t] of boolean;
    read_ready: array [chan_t] of boolean;
    write_ready: boolean;
    free_tail: array [chan_t] of boolean;
    pop: array [chan_t] of boolean;
    req_next: 0..REQ_POOL;
    rwd_next: 0..RWD_POOL;
  begin
    input_taken := false;
    root_hold := rst_root | rst_root_q;
    hold := root_hold | hold_sticky;

    -- candidates for the next cycle, from this cycle's state
    for j: tag_t do
      busy[j] := tag[j].state != TAG_FREE;
    end;
    write_ready := !root_hold & oldest(0, WRITE_FULL) < RING;
    if write_ready then
      write_ready := !hash_held(0, oldest(0, WRITE_FULL));
    end;
    for i: chan_t do
      read_ready[i] := !root_hold & ring[i].count > 0 & ring[i].entry[ring[i].tail].state = READ_WAIT;
      head_ok[i] := PIPELINED_EGRESS & list[i].length > 0 & !tx_xoff[i];
      if head_ok[i] then
        head_ok[i] := tag[list[i].tag[0]].state = TAG_READY | tag[list[i].tag[0]].state = TAG_SENT;
      end;
      free_tail[i] := ring[i].count > 0 & ring[i].entry[ring[i].tail].state = WRITE_DONE;
      pop[i] := picked_q1[i];
    end;

    -- packer choice from registered candidates
    read_any := false;
    for i: chan_t do
      read_go[i] := read_ready_q[i] & tag_ok_q[i] & req_ok_q & !hold
                    & (!ISSUE_NEEDS_ENTRY | oldest(i, READ_WAIT) < RING)
                    & !(READ_MASK & issued_read_q[i])
                    & !(CROSS_MASK & i = 0 & issued_write_q);
      if read_go[i] & !read_any then
        read_any := true;
        read_chan := i;
      end;
    end;
    write_go := write_ready_q & rwd_ok_q & !hold
                & (!ISSUE_NEEDS_ENTRY | oldest(0, WRITE_FULL) < RING)
                & !(WRITE_MASK & issued_write_q)
                & !(CROSS_MASK & issued_read_q[0]);

    -- egress choice from registered candidates
    pick_any := false;
    for i: chan_t do
      pick[i] := head_ok_q[i] & !pick_any
                 & !(EGRESS_MASK_CYCLES >= 1 & picked_q1[i])
                 & !(EGRESS_MASK_CYCLES >= 2 & picked_q2[i]);
      if pick[i] then
        pick_any := true;
      end;
    end;

    -- read issue takes the live oldest read of the channel, which must be the entry that
    -- the candidate was computed from
    req_next := req_credit;
    if read_any then
      c := read_chan;
      k := oldest(c, READ_WAIT);
      assert k < RING "read issued for no waiting entry";
      assert !ring[c].entry[slot_at(c, k)].young "read issued for an entry newer than its candidate";
      assert !write_before(c, k) "read passes an earlier write of its channel";
      assert req_credit > 0 "Req credit spent twice";
      issued_tag := tag_next_q[c];
      assert tag[issued_tag].state = TAG_FREE "tag given to two reads";
      tag[issued_tag].state := TAG_WAIT;
      tag[issued_tag].place := list[c].length;
      list[c].tag[list[c].length] := issued_tag;
      list[c].length := list[c].length + 1;
      s := slot_at(c, k);
      ring[c].entry[s].state := ENTRY_FREE;
      if k = 0 then
        ring[c].tail := (ring[c].tail + 1) % RING;
        ring[c].count := ring[c].count - 1;
      end;
      req_next := req_next - 1;
    end;

    -- write issue takes the live oldest unissued write
    rwd_next := rwd_credit;
    if write_go then
      k := oldest(0, WRITE_FULL);
      assert k < RING "write issued for no waiting entry";
      s := slot_at(0, k);
      assert !ring[0].entry[s].young "write issued for an entry newer than its candidate";
      assert !hash_held(0, k) "later write passes earlier write of its line";
      assert !buf_out[s] "buffer issued while outstanding";
      assert rwd_credit > 0 "RwD credit spent twice";
      ring[0].entry[s].state := WRITE_ISSUED;
      buf_out[s] := true;
      rwd_next := rwd_next - 1;
    end;

    -- egress launches the live head line
    for i: chan_t do
      if pick[i] then
        assert list[i].length > 0 "line released from an empty list";
        t := list[i].tag[0];
        assert tag[t].state != TAG_SENT "line sent twice";
        assert tag[t].state = TAG_READY "line released before its data";
        assert tag[t].place = 0 "line released out of request order";
        tag[t].state := TAG_SENT;
      end;
    end;

    -- pops confirmed one cycle after the pick
    for i: chan_t do
      if pop[i] & list[i].length > 0 then
        t := list[i].tag[0];
        if tag[t].state = TAG_SENT then
          tag[t].state := TAG_FREE;
          undefine tag[t].place;
          for j: list_index_t do
            if j + 1 < list[i].length then
              list[i].tag[j] := list[i].tag[j + 1];
              tag[list[i].tag[j]].place := j;
            end;
          end;
          list[i].length := list[i].length - 1;
          undefine list[i].tag[list[i].length];
        end;
      end;
    end;

    -- write combiner frees its tail and takes a command
    for i: chan_t do
      if free_tail[i] then
        s := ring[i].tail;
        ring[i].entry[s].state := ENTRY_FREE;
        undefine ring[i].entry[s].line;
        ring[i].tail := (ring[i].tail + 1) % RING;
        ring[i].count := ring[i].count - 1;
      end;
    end;
    for i: slot_t do
      if ring[0].entry[i].state = ENTRY_FREE | ring[0].entry[i].state = READ_WAIT then
        undefine ring[0].entry[i].line;
      end;
    end;
    for i: chan_t do
      for j: slot_t do
        ring[i].entry[j].young := false;
      end;
    end;

    -- registers for the next cycle
    write_ready_q := write_ready;
    for i: chan_t do
      read_ready_q[i] := read_ready[i];
      head_ok_q[i] := head_ok[i];
      issued_read_q[i] := read_any & read_chan = i;
      picked_q2[i] := picked_q1[i];
      picked_q1[i] := pick[i];
    end;
    issued_write_q := write_go;

    -- tag offer counts down the tag used in this cycle
    if TAG_COUNTDOWN & read_any then
      busy[issued_tag] := true;
    end;
    for i: chan_t do
      if !busy[i] then
        tag_ok_q[i] := !rst_root;
        tag_next_q[i] := i;
      elsif !busy[SHARED_TAG] then
        tag_ok_q[i] := !rst_root;
        tag_next_q[i] := SHARED_TAG;
      else
        tag_ok_q[i] := false;
        tag_next_q[i] := i;
      end;
    end;

    if CREDIT_COUNTDOWN then
      req_ok_q := req_next > 0;
      rwd_ok_q := rwd_next > 0;
    else
      req_ok_q := req_credit > 0;
      rwd_ok_q := rwd_credit > 0;
    end;
    req_credit := req_next;
    rwd_credit := rwd_next;

    -- the root domain ends the same cycle
    root_edge();
    hold_sticky := false;
    if !ROOT_RESETS then
      root_left := 0;
    elsif length = 0 then
      root_left := 1;
    else
      root_left := LONG_HALF - 3 + length;
    end;
  end;
end;

liveness "channel 0 completes while channel 1 may be held"
  !CHECK_LIVENESS | channel_quiet(0);

liveness "every channel completes unless held"
  !CHECK_LIVENESS | (channel_quiet(0) & (hold_channel1 | channel_quiet(1)));
