-- Scoreboard read-modify-write pipeline, one rule firing per core cycle, at
-- reduced size: two station/TID pairs, 4 sequence numbers and a 1-bit
-- bitmap, which keep the three cases of the window rule apart.
-- The pipeline holds the input register, the record FIFO, the cached pair
-- with its write-back, the SRAM with two cycles of read latency and the
-- host's agreement requests on the same SRAM port. A reference table, updated
-- in record order, gives the values that every BlockAck, host read and
-- quiet SRAM must show.

const
  SEQ_SIZE: 4;
  HALF: 2;
  WIN: 1;
  PAIRS: 2;
  FIFO_DEPTH: 4;
  -- cycles after a pair change before the next record may come
  PAIR_GAP: 4;
  IN_CHOICES: 2 + PAIRS * SEQ_SIZE * 2;
  REQUEST_CHOICES: 1 + PAIRS + PAIRS * 2 * SEQ_SIZE;

type
  seq_t: 0..SEQ_SIZE-1;
  pair_t: 0..PAIRS-1;
  offset_t: 0..WIN-1;
  bitmap_t: array [offset_t] of boolean;

  entry_t: record
    valid: boolean;
    ssn: seq_t;
    bitmap: bitmap_t;
  end;

  rec_kind_t: enum { REC_MPDU, REC_END };

  record_t: record
    kind: rec_kind_t;
    pair: pair_t;
    sn: seq_t;
    good: boolean;
  end;

  load_t: enum { L_IDLE, L_WRITE_BACK, L_DATA };
  host_t: enum { H_IDLE, H_PENDING, H_WAIT1, H_WAIT2 };


var
  -- receive status
  gap: 0..PAIR_GAP;
  stream_pair: pair_t;
  stream_seen: boolean;
  in_valid: boolean;
  in_rec: record_t;
  fifo: array [0..FIFO_DEPTH-1] of record_t;
  fifo_n: 0..FIFO_DEPTH;

  -- cached pair
  load: load_t;
  cache_loaded: boolean;
  cache_pair: pair_t;
  cache: entry_t;
  cache_dirty: boolean;
  aggregate_seen: boolean;

  -- SRAM and its two read stages
  mem: array [pair_t] of entry_t;
  read_done: boolean;
  macro_out: entry_t;
  rdata: entry_t;

  -- host agreement request
  host: host_t;
  host_write: boolean;
  host_pair: pair_t;
  host_entry: entry_t;
  host_expect: entry_t;

  -- reference table
  spec: array [pair_t] of entry_t;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SIZE - b) % SEQ_SIZE;
end;

-- window rule of the specification
function window_rule(e: entry_t; sn: seq_t): entry_t;
var
  d: seq_t;
  shift: 0..SEQ_SIZE;
  r: entry_t;
begin
  r := e;
  if !e.valid then
    return r;
  end;
  d := seq_diff(sn, e.ssn);
  if d < WIN then
    r.bitmap[d] := true;
  elsif d < HALF then
    shift := d - (WIN - 1);
    for i: offset_t do
      if i + shift < WIN then
        r.bitmap[i] := e.bitmap[i + shift];
      else
        r.bitmap[i] := false;
      end;
    end;
    r.bitmap[WIN-1] := true;
    r.ssn := seq_diff(sn, WIN - 1);
  end;
  return r;
end;

function fresh(v: boolean; s: seq_t): entry_t;
var
  r: entry_t;
begin
  r.valid := v;
  r.ssn := s;
  for i: offset_t do
    r.bitmap[i] := false;
  end;
  return r;
end;

startstate
begin
  gap := 0;
  undefine stream_pair;
  stream_seen := false;
  in_valid := false;
  undefine in_rec;
  undefine fifo;
  fifo_n := 0;
  load := L_IDLE;
  cache_loaded := false;
  undefine cache_pair;
  undefine cache;
  cache_dirty := false;
  aggregate_seen := false;
  for p: pair_t do
    mem[p] := fresh(false, 0);
    spec[p] := fresh(false, 0);
  end;
  read_done := false;
  undefine macro_out;
  undefine rdata;
  host := H_IDLE;
  host_write := false;
  undefine host_pair;
  undefine host_entry;
  undefine host_expect;
end;

-- One firing is one core clock edge. The rule computes the cycle's decisions
-- from the registers and then updates them, with this cycle's inputs from
-- the receive MAC (none, END, or an MPDU of some pair, number and FCS) and
-- from the host (none, a read of some pair, or a write of some entry).
ruleset input: 0..IN_CHOICES-1; request: 0..REQUEST_CHOICES-1 do
  rule "core cycle"
    (input = 0 | gap = 0) & (request = 0 | host = H_IDLE)
  ==>
  var
    head_valid: boolean;
    head_from_fifo: boolean;
    head: record_t;
    consume: boolean;
    push_input: boolean;
    port_used: 0..3;
    mem_read: boolean;
    mem_read_pair: pair_t;
    mem_write: boolean;
    mem_write_pair: pair_t;
    mem_write_entry: entry_t;
    next_macro_out: entry_t;
    next_read_done: boolean;
    host_data: entry_t;
    new_rec: record_t;
    code: 0..IN_CHOICES;
  begin
    port_used := 0;
    mem_read := false;
    mem_write := false;
    consume := false;
    undefine mem_read_pair;
    undefine mem_write_pair;
    undefine mem_write_entry;

    -- head of the record stream: the FIFO, or the input register past it
    head_from_fifo := fifo_n > 0;
    head_valid := head_from_fifo | in_valid;
    if head_from_fifo then
      head := fifo[0];
    elsif in_valid then
      head := in_rec;
    else
      undefine head;
    end;

    -- record processing
    if load = L_IDLE & head_valid then
      if head.kind = REC_MPDU then
        if !head.good then
          consume := true;
        elsif cache_loaded & cache_pair = head.pair then
          cache := window_rule(cache, head.sn);
          cache_dirty := cache_dirty | cache.valid;
          aggregate_seen := true;
          consume := true;
        else
          mem_read := true;
          mem_read_pair := head.pair;
          port_used := port_used + 1;
          load := L_WRITE_BACK;
        end;
      else
        -- the BlockAck decision is taken in the cycle the END is registered
        assert !head_from_fifo "END waited in the FIFO, so the BlockAck misses its 8 cycles";
        if aggregate_seen & cache_loaded & cache.valid then
          assert stream_seen & cache_pair = stream_pair "BlockAck built for another pair";
          assert cache = spec[cache_pair] "BlockAck built from a stale entry";
        end;
        aggregate_seen := false;
        consume := true;
      end;
    elsif load = L_WRITE_BACK then
      if cache_loaded & cache_dirty then
        mem_write := true;
        mem_write_pair := cache_pair;
        mem_write_entry := cache;
        port_used := port_used + 1;
      end;
      load := L_DATA;
    elsif load = L_DATA then
      assert head_valid & head.kind = REC_MPDU "loaded entry without its record";
      cache := window_rule(rdata, head.sn);
      cache_pair := head.pair;
      cache_loaded := true;
      cache_dirty := rdata.valid;
      aggregate_seen := true;
      consume := true;
      load := L_IDLE;
    end;

    -- Host requests take the SRAM port only in a cycle without a record,
    -- and update the cached pair in that same cycle if they name it.
    if host = H_PENDING & !head_valid & load = L_IDLE then
      if host_write then
        spec[host_pair] := host_entry;
        if cache_loaded & cache_pair = host_pair then
          cache := host_entry;
          cache_dirty := false;
        end;
        mem_write := true;
        mem_write_pair := host_pair;
        mem_write_entry := host_entry;
        port_used := port_used + 1;
        host := H_IDLE;
        undefine host_pair;
        undefine host_entry;
      elsif cache_loaded & cache_pair = host_pair then
        assert cache = spec[host_pair] "host read returns a stale cached entry";
        host := H_IDLE;
        undefine host_pair;
        undefine host_entry;
      else
        host_expect := spec[host_pair];
        mem_read := true;
        mem_read_pair := host_pair;
        port_used := port_used + 1;
        host := H_WAIT1;
      end;
    elsif host = H_WAIT1 then
      host := H_WAIT2;
    elsif host = H_WAIT2 then
      host_data := rdata;
      assert host_data = host_expect "host read returns a stale SRAM entry";
      host := H_IDLE;
      undefine host_pair;
      undefine host_entry;
      undefine host_expect;
    end;

    assert port_used <= 1 "two accesses on the SRAM port in one cycle";

    -- SRAM: read sampled at this edge, output registered at the next one
    next_read_done := false;
    undefine next_macro_out;
    if mem_read then
      next_macro_out := mem[mem_read_pair];
      next_read_done := true;
    end;
    if read_done then
      rdata := macro_out;
    else
      -- the wrapper holds its output; the model forgets it to keep states few
      undefine rdata;
    end;
    if mem_write then
      mem[mem_write_pair] := mem_write_entry;
    end;
    macro_out := next_macro_out;
    read_done := next_read_done;

    -- record FIFO
    push_input := in_valid & !(consume & !head_from_fifo);
    if consume & head_from_fifo then
      for i := 0 to FIFO_DEPTH-2 do
        fifo[i] := fifo[i+1];
      end;
      undefine fifo[FIFO_DEPTH-1];
      fifo_n := fifo_n - 1;
    end;
    if push_input then
      assert fifo_n < FIFO_DEPTH "record FIFO overflow";
      fifo[fifo_n] := in_rec;
      fifo_n := fifo_n + 1;
    end;

    -- input register, and the reference table in record order
    if gap > 0 then
      gap := gap - 1;
    end;
    if input = 0 then
      in_valid := false;
      undefine in_rec;
    else
      if input >= 2 then
        code := input - 2;
        new_rec.kind := REC_MPDU;
        new_rec.pair := code / (SEQ_SIZE * 2);
        new_rec.sn := (code / 2) % SEQ_SIZE;
        new_rec.good := code % 2 = 1;
        if new_rec.good then
          spec[new_rec.pair] := window_rule(spec[new_rec.pair], new_rec.sn);
          if !stream_seen | stream_pair != new_rec.pair then
            gap := PAIR_GAP - 1;
          end;
          stream_seen := true;
          stream_pair := new_rec.pair;
        end;
      else
        new_rec.kind := REC_END;
        undefine new_rec.pair;
        undefine new_rec.sn;
        new_rec.good := true;
      end;
      in_valid := true;
      in_rec := new_rec;
    end;

    -- host request, held until served
    if request > 0 & request <= PAIRS then
      host := H_PENDING;
      host_write := false;
      host_pair := request - 1;
      undefine host_entry;
    elsif request > PAIRS then
      code := request - 1 - PAIRS;
      host := H_PENDING;
      host_write := true;
      host_pair := code / (2 * SEQ_SIZE);
      host_entry := fresh((code / SEQ_SIZE) % 2 = 1, code % SEQ_SIZE);
    end;

    if !cache_loaded then
      undefine cache;
    end;
  end;
end;

-- with the pipeline quiet, the cached pair or else the SRAM holds the
-- reference value of every pair
invariant "quiet scoreboard differs from the reference"
  (load = L_IDLE & fifo_n = 0 & !in_valid)
  -> forall p: pair_t do
       (cache_loaded & cache_pair = p) ? cache = spec[p] : mem[p] = spec[p]
     end;

invariant "clean cached pair differs from its SRAM entry"
  (cache_loaded & !cache_dirty & load = L_IDLE) -> mem[cache_pair] = cache;

liveness "host request always served"
  host = H_IDLE;
