-- Match lane pipeline model

const
  BLOCK_MAX: 9;
  LATER_MAX: 5;
  SYMBOLS: 3;
  BUCKETS: 2;
  WAYS: 2;
  WORD_BYTES: 2;
  RING_WORDS: 4;
  LEAD_WORDS: 2;
  DIST_MAX: 4;
  LEN_MIN: 2;
  LEN_MAX: 3;
  EPOCH_MAX: 3;
  FIFO_DEPTH: 3;
  WINDOWS: 2;
  WORD_LAST: 7;

type
  pos_t: 0..BLOCK_MAX;
  sym_t: 0..SYMBOLS-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  epoch_t: 0..EPOCH_MAX;
  word_t: 0..WORD_LAST;
  slot_t: 0..RING_WORDS-1;
  len_t: 0..LEN_MAX;
  match_t: 0..WORD_BYTES;
  window_t: 0..WINDOWS;
  fifo_t: 0..FIFO_DEPTH;

  entry_t: record
    valid: boolean;
    offset: pos_t;
  end;

  bucket_data_t: record
    ways: array [way_t] of entry_t;
    epoch: epoch_t;
  end;

  bucket_stage_t: record
    full: boolean;
    p: pos_t;
    hashed: boolean;
    h: bucket_t;
    rd: bucket_data_t;
  end;

  bypass_t: record
    full: boolean;
    h: bucket_t;
    data: bucket_data_t;
  end;

  queued_t: record
    p: pos_t;
    cand: array [way_t] of entry_t;
  end;

  read_t: record
    need: boolean;
    used: boolean;
    q: pos_t;
    m: match_t;
    bad: boolean;
  end;

  fetch_stage_t: record
    full: boolean;
    ext: boolean;
    p: pos_t;
    way: array [way_t] of read_t;
  end;

  ext_way_t: record
    live: boolean;
    q: pos_t;
    len: len_t;
    alive: boolean;
    next: window_t;
    inflight: window_t;
  end;

  ext_t: record
    active: boolean;
    p: pos_t;
    cap: len_t;
    way: array [way_t] of ext_way_t;
  end;

  phase_t: enum { SWEEP, IDLE, RUN };

var
  phase: phase_t;
  epoch: epoch_t;
  n: pos_t;
  bytes: array [0..BLOCK_MAX-1] of sym_t;
  loaded: pos_t;

  way_ram: array [bucket_t] of array [way_t] of entry_t;
  epoch_ram: array [bucket_t] of epoch_t;
  history_tag: array [slot_t] of word_t;

  b_next: pos_t;
  b1: bucket_stage_t;
  b2: bucket_stage_t;
  bypass1: bypass_t;
  bypass2: bypass_t;
  fifo: array [0..FIFO_DEPTH-1] of queued_t;
  fifo_count: fifo_t;

  match_end: pos_t;
  ref_ptr: pos_t;
  f1: fetch_stage_t;
  f2: fetch_stage_t;
  ext: ext_t;
  writer: word_t;

-- Helpers

function min(a: pos_t; b: pos_t): pos_t;
begin
  if a < b then return a; else return b; endif;
end;

function parity(s: sym_t): 0..1;
begin
  return (s + s / 2) % 2;
end;

function hash(p: pos_t): bucket_t;
begin
  return (parity(bytes[p]) + parity(bytes[p+1]) + parity(bytes[p+2])) % 2;
end;

function block_words(): word_t;
begin
  return (n + WORD_BYTES - 1) / WORD_BYTES;
end;

function history_ready(p: pos_t): boolean;
var last: 0..BLOCK_MAX;
begin
  last := (p + WORD_BYTES - 2) / WORD_BYTES;
  if last > block_words() - 1 then
    last := block_words() - 1;
  endif;
  return writer > last;
end;

function seen(s: sym_t): boolean;
begin
  for i: 0..BLOCK_MAX-1 do
    if i < loaded then
      if bytes[i] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Compare one window of a candidate
procedure compare(var r: read_t; p: pos_t; window: window_t; cap: len_t);
var offset: 0..BLOCK_MAX * 2; a: 0..BLOCK_MAX * 2; c: 0..BLOCK_MAX * 2;
    word: 0..BLOCK_MAX; stop: boolean;
begin
  r.used := true;
  r.m := 0;
  r.bad := false;
  stop := false;
  for i: 0..WORD_BYTES-1 do
    offset := window * WORD_BYTES + i;
    if !stop & offset < cap then
      a := r.q + offset;
      c := p + offset;
      word := a / WORD_BYTES;

      -- Treat a word of another block or an overwritten word as garbage
      if c >= loaded | word > WORD_LAST then
        r.bad := true;
      elsif isundefined(history_tag[word % RING_WORDS]) then
        r.bad := true;
      elsif history_tag[word % RING_WORDS] != word then
        r.bad := true;
      endif;
      if r.bad then
        stop := true;
      elsif bytes[a] != bytes[c] then
        stop := true;
      else
        r.m := r.m + 1;
      endif;
    endif;
  endfor;
end;

-- Sequential reference token at p
procedure reference(p: pos_t; var len: len_t; var dist: pos_t);
var cap: len_t; found: 0..WAYS; l: len_t; best: len_t; stop: boolean;
begin
  len := 1;
  dist := 0;
  best := 0;
  if p > 0 & p + 2 < n then
    cap := min(LEN_MAX, n - p);
    found := 0;
    for q := p - 1 to 0 by -1 do
      if found < WAYS then
        if hash(q) = hash(p) then
          found := found + 1;
          if p - q <= DIST_MAX then
            l := 0;
            stop := false;
            for i := 0 to LEN_MAX - 1 do
              if !stop & i < cap then
                if bytes[q + i] = bytes[p + i] then
                  l := l + 1;
                else
                  stop := true;
                endif;
              endif;
            endfor;
            if l > best then
              best := l;
              dist := p - q;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  if best >= LEN_MIN then
    len := best;
  else
    dist := 0;
  endif;
end;

-- Check one emitted token against the reference
procedure emit(p: pos_t; len: len_t; dist: pos_t);
var ref_len: len_t; ref_dist: pos_t;
begin
  assert p = ref_ptr "token emitted out of position order";
  reference(p, ref_len, ref_dist);
  assert len = ref_len & dist = ref_dist "token differs from the reference";
  ref_ptr := p + len;
  match_end := p + len;
end;

procedure pop_fifo();
begin
  for k: 0..FIFO_DEPTH-2 do
    fifo[k] := fifo[k+1];
  endfor;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure clear_fetch(var s: fetch_stage_t);
begin
  undefine s;
  s.full := false;
end;

procedure clear_bucket(var s: bucket_stage_t);
begin
  undefine s;
  s.full := false;
end;

procedure clear_bypass(var s: bypass_t);
begin
  undefine s;
  s.full := false;
end;

procedure clear_ext();
begin
  undefine ext;
  ext.active := false;
end;

procedure clear_block();
begin
  undefine n;
  undefine bytes;
  undefine loaded;
  undefine b_next;
  clear_bucket(b1);
  clear_bucket(b2);
  clear_bypass(bypass1);
  clear_bypass(bypass2);
  undefine fifo;
  fifo_count := 0;
  undefine match_end;
  undefine ref_ptr;
  clear_fetch(f1);
  clear_fetch(f2);
  clear_ext();
  undefine writer;
end;

procedure core_reset();
begin
  phase := SWEEP;
  epoch := 1;
  undefine way_ram;
  undefine epoch_ram;
  undefine history_tag;
  clear_block();
end;

startstate "power-up"
begin
  core_reset();
end;

rule "epoch sweep"
  phase = SWEEP
==>
begin
  for b: bucket_t do
    epoch_ram[b] := 0;
  endfor;
  phase := IDLE;
end;

-- Allow long blocks only in epoch 1, which starts from a swept epoch RAM.
-- Every later epoch multiplies the block space by its start states.
ruleset len: 1..BLOCK_MAX do
  rule "block start"
    phase = IDLE & (epoch = 1 | len <= LATER_MAX)
  ==>
  begin
    phase := RUN;
    n := len;
    loaded := 0;
    b_next := 0;
    match_end := 0;
    ref_ptr := 0;
    writer := 0;
  end;
endruleset;

-- End the block once every position has left the lane
rule "end of block"
  phase = RUN & match_end = n & b_next = n & !b1.full & !b2.full
  & fifo_count = 0 & !f1.full & !f2.full & !ext.active
==>
begin
  assert ref_ptr = n "end of block before every position was emitted";
  clear_block();

  -- Forget the history and the ways of the finished block, because no
  -- later block may read them
  undefine history_tag;
  undefine way_ram;

  if epoch = EPOCH_MAX then
    epoch := 1;
    phase := SWEEP;
  else
    epoch := epoch + 1;
    phase := IDLE;
  endif;
end;

ruleset beat: boolean; s0: sym_t; s1: sym_t do
  rule "clock"
    phase = RUN
    & !(match_end = n & b_next = n & !b1.full & !b2.full & fifo_count = 0
        & !f1.full & !f2.full & !ext.active)
    & (beat -> loaded < n)
    & (!beat -> s0 = 0 & s1 = 0)
    & (beat & loaded + 1 = n -> s1 = 0)
    & (s0 = 2 -> seen(1))
    & (s1 = 2 -> seen(1) | s0 = 1)
  ==>
  var
    block_f0: boolean;
    writing: boolean;
    written: slot_t;
    cap: len_t;
    best: len_t;
    best_q: pos_t;
    extend: boolean;
    done: boolean;
    any: boolean;
    p: pos_t;
    data: bucket_data_t;
    cand: array [way_t] of entry_t;
    insert: bucket_data_t;
    new_b1: bucket_stage_t;
    new_f1: fetch_stage_t;
    write_now: boolean;
    write_h: bucket_t;
    decided_reg: pos_t;
    fifo_reg: fifo_t;
  begin
    decided_reg := ref_ptr;
    fifo_reg := fifo_count;
    block_f0 := false;

    -- Decide the position in F2 or take an extension result
    if f2.full then
      if f2.ext then
        for j: way_t do
          if f2.way[j].used then
            ext.way[j].inflight := ext.way[j].inflight - 1;
            if ext.way[j].alive then
              assert !f2.way[j].bad "extension compared a byte that is not valid";
              ext.way[j].len := ext.way[j].len + f2.way[j].m;
              ext.way[j].alive := f2.way[j].m = WORD_BYTES
                                  & ext.way[j].len < ext.cap;
            endif;
          endif;
        endfor;
      else
        p := f2.p;
        assert p >= match_end "covered position reached the decision";
        cap := min(LEN_MAX, n - p);
        extend := false;
        best := 0;
        best_q := 0;
        for j: way_t do
          if f2.way[j].used then
            assert !f2.way[j].bad "compare used a byte that is not valid";
            if f2.way[j].m = WORD_BYTES & cap > WORD_BYTES then
              extend := true;
            endif;
            if f2.way[j].m > best then
              best := f2.way[j].m;
              best_q := f2.way[j].q;
            endif;
          endif;
        endfor;

        if extend then
          ext.active := true;
          ext.p := p;
          ext.cap := cap;
          for j: way_t do
            ext.way[j].live := f2.way[j].used;
            ext.way[j].next := 1;
            ext.way[j].inflight := 0;
            if f2.way[j].used then
              ext.way[j].q := f2.way[j].q;
              ext.way[j].len := f2.way[j].m;
              ext.way[j].alive := f2.way[j].m = WORD_BYTES;
            else
              undefine ext.way[j].q;
              ext.way[j].len := 0;
              ext.way[j].alive := false;
            endif;
          endfor;

          -- Squash every younger position and hold F0 this cycle
          if f1.full & !f1.ext then
            clear_fetch(f1);
          endif;
          block_f0 := true;
        elsif best >= LEN_MIN then
          emit(p, best, p - best_q);
        else
          emit(p, 1, 0);
        endif;
      endif;
      clear_fetch(f2);
    endif;

    -- Close a finished extension
    if ext.active & !block_f0 then
      done := true;
      for j: way_t do
        if ext.way[j].inflight > 0
           | (ext.way[j].alive & ext.way[j].next * WORD_BYTES < ext.cap) then
          done := false;
        endif;
      endfor;
      if done then
        best := 0;
        best_q := 0;
        for j: way_t do
          if ext.way[j].live & ext.way[j].len > best then
            best := ext.way[j].len;
            best_q := ext.way[j].q;
          endif;
        endfor;
        emit(ext.p, best, ext.p - best_q);
        clear_ext();
      endif;
    endif;

    -- Squash covered positions in F0 and F1
    if f1.full & !f1.ext then
      if f1.p < match_end then
        clear_fetch(f1);
      endif;
    endif;

    -- Advance the fetch pipe
    f2 := f1;
    clear_fetch(f1);
    clear_fetch(new_f1);

    -- Decide the history write, which takes the whole F0 slot
    writing := writer < block_words()
               & writer <= decided_reg / WORD_BYTES + LEAD_WORDS - 1
               & ((writer + 1) * WORD_BYTES <= loaded | n <= loaded);
    written := writer % RING_WORDS;

    -- Issue reads in F0
    if !block_f0 & !writing then
      if ext.active then
        new_f1.ext := true;
        any := false;
        for j: way_t do
          if ext.way[j].alive & ext.way[j].next * WORD_BYTES < ext.cap
             & writer > (ext.p + (ext.way[j].next + 1) * WORD_BYTES - 2) / WORD_BYTES then
            new_f1.way[j].q := ext.way[j].q;
            compare(new_f1.way[j], ext.p, ext.way[j].next, ext.cap);
            ext.way[j].next := ext.way[j].next + 1;
            ext.way[j].inflight := ext.way[j].inflight + 1;
            any := true;
          else
            new_f1.way[j].used := false;
          endif;
        endfor;
        if any then
          new_f1.full := true;
        else
          clear_fetch(new_f1);
        endif;

      else
        -- Take the FIFO head, dropping it if it is covered
        if fifo_count > 0 then
          p := fifo[0].p;
          if p < match_end then
            pop_fifo();
          elsif history_ready(p) then
            new_f1.full := true;
            new_f1.ext := false;
            new_f1.p := p;
            for j: way_t do
              new_f1.way[j].used := false;
              new_f1.way[j].need := fifo[0].cand[j].valid;
              if new_f1.way[j].need then
                new_f1.way[j].need := p - fifo[0].cand[j].offset <= DIST_MAX;
              endif;
              if new_f1.way[j].need then
                new_f1.way[j].q := fifo[0].cand[j].offset;
                compare(new_f1.way[j], p, 0, min(LEN_MAX, n - p));
              else
                undefine new_f1.way[j].q;
                undefine new_f1.way[j].m;
                undefine new_f1.way[j].bad;
              endif;
            endfor;
            pop_fifo();
          endif;
        endif;
      endif;
    endif;
    f1 := new_f1;

    -- Write the history word
    if writing then
      history_tag[written] := writer;
      writer := writer + 1;
    endif;

    -- Merge the bypass and insert in B2
    write_now := false;
    if b2.full then
      assert fifo_count < FIFO_DEPTH "bucket half overran the FIFO";
      fifo[fifo_count].p := b2.p;
      if b2.hashed then
        if bypass1.full & bypass1.h = b2.h then
          data := bypass1.data;
        elsif bypass2.full & bypass2.h = b2.h then
          data := bypass2.data;
        else
          data := b2.rd;
        endif;
        if data.epoch = epoch then
          cand := data.ways;
        else
          for j: way_t do
            cand[j].valid := false;
            undefine cand[j].offset;
          endfor;
        endif;

        insert.epoch := epoch;
        insert.ways[0].valid := true;
        insert.ways[0].offset := b2.p;
        for j: way_t do
          if j > 0 then
            insert.ways[j] := cand[j-1];
          endif;
        endfor;
        write_now := true;
        write_h := b2.h;
        bypass2 := bypass1;
        bypass1.full := true;
        bypass1.h := b2.h;
        bypass1.data := insert;
        fifo[fifo_count].cand := cand;
      else
        for j: way_t do
          fifo[fifo_count].cand[j].valid := false;
          undefine fifo[fifo_count].cand[j].offset;
        endfor;
        bypass2 := bypass1;
        clear_bypass(bypass1);
      endif;
      fifo_count := fifo_count + 1;
    else
      bypass2 := bypass1;
      clear_bypass(bypass1);
    endif;

    -- Hash and read in B0
    clear_bucket(new_b1);
    if b_next < n
       & fifo_reg + (b1.full ? 1 : 0) + (b2.full ? 1 : 0) < FIFO_DEPTH then
      if b_next + 2 < n then
        if b_next + 2 < loaded then
          new_b1.full := true;
          new_b1.p := b_next;
          new_b1.hashed := true;
          new_b1.h := hash(b_next);

          -- Read data is undefined when the insert writes the same bucket
          if write_now & write_h = new_b1.h then
            undefine new_b1.rd;
          else
            new_b1.rd.ways := way_ram[new_b1.h];
            new_b1.rd.epoch := epoch_ram[new_b1.h];
          endif;
        endif;
      else
        new_b1.full := true;
        new_b1.p := b_next;
        new_b1.hashed := false;
      endif;
    endif;
    if new_b1.full then
      b_next := b_next + 1;
    endif;

    -- Commit the insert
    if write_now then
      way_ram[write_h] := insert.ways;
      epoch_ram[write_h] := insert.epoch;
    endif;

    b2 := b1;
    b1 := new_b1;

    -- Take an input beat
    if beat then
      bytes[loaded] := s0;
      loaded := loaded + 1;
      if loaded < n then
        bytes[loaded] := s1;
        loaded := loaded + 1;
      endif;
    endif;
  end;
endruleset;
