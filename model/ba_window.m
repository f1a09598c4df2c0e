-- Block-ack window of the scoreboard against the stations that send to us,
-- at reduced size: 8 sequence numbers and a 2-bit bitmap. Pairs share no
-- state at this level, so one station/TID pair is enough for the host's
-- agreement write to meet the pair's own records; switching the cached pair
-- is checked in the pipeline model. The originator sends aggregates within
-- its window, waits for the BlockAck and re-establishes the agreement through
-- the host. The scoreboard takes status records in order and serves the
-- host's agreement write only when no record is waiting.

const
  SEQ_SIZE: 8;
  HALF: 4;
  WIN: 2;
  PAIRS: 1;
  EPOCHS: 3;
  REC_DEPTH: 4;
  AIR_DEPTH: 2;

type
  seq_t: 0..SEQ_SIZE-1;
  pair_t: 0..PAIRS-1;
  offset_t: 0..WIN-1;
  epoch_t: 0..EPOCHS-1;
  bitmap_t: array [offset_t] of boolean;

  rec_kind_t: enum { REC_MPDU, REC_END };

  -- epoch is bookkeeping for the checks only
  record_t: record
    kind: rec_kind_t;
    pair: pair_t;
    sn: seq_t;
    good: boolean;
    epoch: epoch_t;
  end;

  msg_kind_t: enum { MSG_BA, MSG_ADDBA_RSP };

  msg_t: record
    kind: msg_kind_t;
    ssn: seq_t;
    bitmap: bitmap_t;
  end;

  orig_state_t: enum { O_NONE, O_IDLE, O_SEND, O_WAIT, O_SETUP };

var
  -- receive status records, oldest first
  rec_q: array [0..REC_DEPTH-1] of record_t;
  rec_n: 0..REC_DEPTH;

  -- scoreboard contents
  sb_valid: array [pair_t] of boolean;
  sb_ssn: array [pair_t] of seq_t;
  sb_bitmap: array [pair_t] of bitmap_t;

  -- host agreement write, one at a time
  host_busy: boolean;
  host_written: boolean;
  host_pair: pair_t;
  host_ssn: seq_t;

  -- frames on the air towards each originator, oldest first
  air_q: array [pair_t] of array [0..AIR_DEPTH-1] of msg_t;
  air_n: array [pair_t] of 0..AIR_DEPTH;

  -- originators
  o_state: array [pair_t] of orig_state_t;
  o_ws: array [pair_t] of seq_t;
  o_acked: array [pair_t] of bitmap_t;
  o_next: array [pair_t] of 0..WIN;
  o_epoch: array [pair_t] of epoch_t;
  answered: array [pair_t] of boolean;
  medium: 0..PAIRS;

  -- MPDU of the originator's window that reached the scoreboard in this
  -- agreement (indexed by offset from the window start)
  delivered: array [pair_t] of bitmap_t;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SIZE - b) % SEQ_SIZE;
end;

procedure clear_bitmap(var b: bitmap_t);
begin
  for i: offset_t do
    b[i] := false;
  end;
end;

procedure push_record(r: record_t);
begin
  assert rec_n < REC_DEPTH "record queue overflow";
  rec_q[rec_n] := r;
  rec_n := rec_n + 1;
end;

procedure pop_record();
begin
  for i := 0 to REC_DEPTH-2 do
    rec_q[i] := rec_q[i+1];
  end;
  undefine rec_q[REC_DEPTH-1];
  rec_n := rec_n - 1;
end;

procedure push_air(p: pair_t; m: msg_t);
begin
  assert air_n[p] < AIR_DEPTH "air queue overflow";
  air_q[p][air_n[p]] := m;
  air_n[p] := air_n[p] + 1;
end;

procedure pop_air(p: pair_t);
begin
  for i := 0 to AIR_DEPTH-2 do
    air_q[p][i] := air_q[p][i+1];
  end;
  undefine air_q[p][AIR_DEPTH-1];
  air_n[p] := air_n[p] - 1;
end;

-- window rule of the specification
procedure window_update(p: pair_t; sn: seq_t);
var
  d: seq_t;
  shift: 0..SEQ_SIZE;
  moved: bitmap_t;
begin
  d := seq_diff(sn, sb_ssn[p]);
  if d < WIN then
    sb_bitmap[p][d] := true;
  elsif d < HALF then
    shift := d - (WIN - 1);
    for i: offset_t do
      if i + shift < WIN then
        moved[i] := sb_bitmap[p][i + shift];
      else
        moved[i] := false;
      end;
    end;
    moved[WIN-1] := true;
    sb_bitmap[p] := moved;
    sb_ssn[p] := seq_diff(sn, WIN - 1);
  end;
end;

-- the originator's window slides past its acknowledged head
procedure slide(p: pair_t);
begin
  while o_acked[p][0] do
    for i := 0 to WIN-2 do
      o_acked[p][i] := o_acked[p][i+1];
      delivered[p][i] := delivered[p][i+1];
    end;
    o_acked[p][WIN-1] := false;
    delivered[p][WIN-1] := false;
    o_ws[p] := (o_ws[p] + 1) % SEQ_SIZE;
  end;
end;

startstate
begin
  rec_n := 0;
  for i := 0 to REC_DEPTH-1 do
    undefine rec_q[i];
  end;
  for p: pair_t do
    sb_valid[p] := false;
    sb_ssn[p] := 0;
    clear_bitmap(sb_bitmap[p]);
    air_n[p] := 0;
    for i := 0 to AIR_DEPTH-1 do
      undefine air_q[p][i];
    end;
    o_state[p] := O_NONE;
    o_ws[p] := 0;
    clear_bitmap(o_acked[p]);
    o_next[p] := 0;
    o_epoch[p] := 0;
    answered[p] := false;
    clear_bitmap(delivered[p]);
  end;
  medium := PAIRS;
  host_busy := false;
  host_written := false;
  undefine host_pair;
  undefine host_ssn;
end;

-- originators

ruleset p: pair_t do

  rule "aggregate starts"
    o_state[p] = O_IDLE & medium = PAIRS
  ==>
  begin
    o_state[p] := O_SEND;
    o_next[p] := 0;
    medium := p;
  end;

  ruleset good: boolean do
    rule "MPDU sent"
      o_state[p] = O_SEND & o_next[p] < WIN & !o_acked[p][o_next[p]] & rec_n < REC_DEPTH
    ==>
    var
      r: record_t;
    begin
      r.kind := REC_MPDU;
      r.pair := p;
      r.sn := (o_ws[p] + o_next[p]) % SEQ_SIZE;
      r.good := good;
      r.epoch := o_epoch[p];
      push_record(r);
      o_next[p] := o_next[p] + 1;
    end;
  end;

  rule "MPDU left out"
    o_state[p] = O_SEND & o_next[p] < WIN
  ==>
  begin
    o_next[p] := o_next[p] + 1;
  end;

  rule "END sent"
    o_state[p] = O_SEND & o_next[p] = WIN & rec_n < REC_DEPTH
  ==>
  var
    r: record_t;
  begin
    r.kind := REC_END;
    r.pair := p;
    undefine r.sn;
    r.good := true;
    r.epoch := o_epoch[p];
    push_record(r);
    o_state[p] := O_WAIT;
    answered[p] := false;
    undefine o_next[p];
  end;

  -- Allowed only once the scoreboard has answered or dropped the END, because
  -- the real timeout is far longer than SIFS plus the BlockAck.
  rule "response timeout"
    o_state[p] = O_WAIT & answered[p] & air_n[p] = 0
  ==>
  begin
    o_state[p] := O_IDLE;
    medium := PAIRS;
    answered[p] := false;
  end;

  ruleset new_ssn: seq_t do
    rule "agreement re-established"
      (o_state[p] = O_NONE | o_state[p] = O_IDLE | o_state[p] = O_WAIT) & !host_busy
    ==>
    begin
      if o_state[p] = O_WAIT then
        medium := PAIRS;
      end;
      o_state[p] := O_SETUP;
      o_epoch[p] := (o_epoch[p] + 1) % EPOCHS;
      answered[p] := false;
      host_busy := true;
      host_written := false;
      host_pair := p;
      host_ssn := new_ssn;
    end;
  end;

  rule "frame received by originator"
    air_n[p] > 0
  ==>
  var
    m: msg_t;
    d: seq_t;
  begin
    m := air_q[p][0];
    pop_air(p);
    if m.kind = MSG_BA then
      if o_state[p] = O_WAIT then
        for i: offset_t do
          d := seq_diff((o_ws[p] + i) % SEQ_SIZE, m.ssn);
          if d < WIN then
            if m.bitmap[d] & !o_acked[p][i] then
              assert delivered[p][i] "BlockAck acknowledges an MPDU that was never received";
              o_acked[p][i] := true;
            end;
          end;
        end;
        slide(p);
        o_state[p] := O_IDLE;
        medium := PAIRS;
        answered[p] := false;
      else
        -- a BlockAck of the old agreement is dropped while re-establishing
        assert o_state[p] = O_SETUP "BlockAck that no exchange expects";
      end;
    else
      assert o_state[p] = O_SETUP "agreement response that no exchange expects";
      o_state[p] := O_IDLE;
      o_ws[p] := m.ssn;
      clear_bitmap(o_acked[p]);
      clear_bitmap(delivered[p]);
    end;
  end;

  rule "BlockAck lost on the air"
    air_n[p] > 0 & air_q[p][0].kind = MSG_BA
  ==>
  begin
    pop_air(p);
  end;

end;

-- scoreboard

ruleset fifo_free: boolean do
  rule "status record processed"
    rec_n > 0
  ==>
  var
    r: record_t;
    m: msg_t;
    off: seq_t;
  begin
    r := rec_q[0];
    pop_record();
    if r.kind = REC_MPDU then
      if r.good & sb_valid[r.pair] then
        window_update(r.pair, r.sn);
      end;
      if r.good & r.epoch = o_epoch[r.pair] & o_state[r.pair] != O_SETUP then
        off := seq_diff(r.sn, o_ws[r.pair]);
        if off < WIN then
          delivered[r.pair][off] := true;
        end;
      end;
    else
      -- the PHY FIFO is not always free: then the response is dropped
      if sb_valid[r.pair] & fifo_free then
        m.kind := MSG_BA;
        m.ssn := sb_ssn[r.pair];
        m.bitmap := sb_bitmap[r.pair];
        push_air(r.pair, m);
      end;
      if r.epoch = o_epoch[r.pair] then
        answered[r.pair] := true;
      end;
    end;
  end;
end;

rule "host agreement write served"
  host_busy & !host_written & rec_n = 0
==>
begin
  sb_valid[host_pair] := true;
  sb_ssn[host_pair] := host_ssn;
  clear_bitmap(sb_bitmap[host_pair]);
  host_written := true;
end;

rule "agreement response sent"
  host_busy & host_written & air_n[host_pair] < AIR_DEPTH
==>
var
  m: msg_t;
begin
  m.kind := MSG_ADDBA_RSP;
  m.ssn := host_ssn;
  clear_bitmap(m.bitmap);
  push_air(host_pair, m);
  host_busy := false;
  host_written := false;
  undefine host_pair;
  undefine host_ssn;
end;

-- properties

-- ownership: the scoreboard's window never starts after the oldest MPDU that
-- the originator still owns
invariant "scoreboard window passes an unacknowledged MPDU"
  forall p: pair_t do
    (o_state[p] = O_IDLE | o_state[p] = O_SEND | o_state[p] = O_WAIT) & sb_valid[p]
    -> seq_diff(o_ws[p], sb_ssn[p]) <= WIN
  end;

-- data: a set bit inside the originator's window stands for a delivered MPDU
invariant "bitmap bit without a delivered MPDU"
  forall p: pair_t do
    (o_state[p] = O_IDLE | o_state[p] = O_SEND | o_state[p] = O_WAIT) & sb_valid[p]
    -> forall i: offset_t do
         (sb_bitmap[p][i] & seq_diff((sb_ssn[p] + i) % SEQ_SIZE, o_ws[p]) < WIN)
         -> delivered[p][seq_diff((sb_ssn[p] + i) % SEQ_SIZE, o_ws[p])]
       end
  end;

-- order: at most one exchange holds the medium
invariant "two exchanges on the medium"
  forall p: pair_t do
    (o_state[p] = O_SEND | o_state[p] = O_WAIT) -> medium = p
  end;

-- deadlock: every state can return to a quiet one
liveness "traffic always drains"
  rec_n = 0 & !host_busy & (forall p: pair_t do air_n[p] = 0 & o_state[p] != O_SEND & o_state[p] != O_WAIT end);
