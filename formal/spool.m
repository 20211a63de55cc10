-- Spool and credit protocol model

const
  RING: 3;
  OUT_RING: 1;
  BLOCKS: 4;
  STREAMS: 2;
  SEQS: 3;
  CREDITS: 4;
  FRAMES_MAX: 2;
  WIRE: 1;
  WRITES: 2;
  DISPATCH: 1;
  EXPECTED: 0;

type
  block_t: 0..BLOCKS-1;
  stream_t: scalarset(STREAMS);
  seq_t: 0..SEQS-1;
  credit_t: 0..CREDITS-1;
  in_ptr_t: 0..RING+2;
  out_ptr_t: 0..OUT_RING;
  frames_t: 1..FRAMES_MAX;
  index_t: 0..FRAMES_MAX-1;
  wire_count_t: 0..WIRE;
  write_count_t: 0..WRITES;
  dispatch_count_t: 0..DISPATCH;

  kind_t: enum { INPUT, ACKNOWLEDGE, CREDIT, STATUS, OUTPUT };

  frame_t: record
    kind: kind_t;
    bad: boolean;
    stream: stream_t;
    seq: seq_t;
    block: block_t;
    index: index_t;
    frames: frames_t;
    credit: credit_t;
    resend: boolean;
    abort: boolean;
  end;

  wire_t: record
    count: wire_count_t;
    slot: array [0..WIRE-1] of frame_t;
  end;

  unit_kind_t: enum { DESCRIPTOR, PAYLOAD };

  unit_t: record
    kind: unit_kind_t;
    block: block_t;
    index: index_t;
    frames: frames_t;
  end;

  write_t: record
    pos: in_ptr_t;
    data: unit_t;
    commit: boolean;
    stale: boolean;
  end;

  dispatch_t: record
    block: block_t;
    in_end: in_ptr_t;
    slot: out_ptr_t;
    complete: boolean;
  end;

var
  link_up: boolean;

  -- Host
  host_stream: stream_t;
  host_credit: credit_t;
  host_spent: credit_t;
  host_seq: seq_t;
  host_block: block_t;
  host_index: index_t;
  host_frames: frames_t;
  host_parity: 0..1;

  -- Wires
  to_proto: wire_t;
  to_host: wire_t;

  -- MAC receive
  rx_stream: stream_t;
  rx_open: boolean;
  rx_seq: seq_t;
  rx_block: block_t;
  rx_index: index_t;
  rx_frames: frames_t;
  rx_credit: credit_t;
  rx_spent: credit_t;
  status_due: boolean;
  in_write: in_ptr_t;
  in_commit: in_ptr_t;
  committed: block_t;
  writes: array [0..WRITES-1] of write_t;
  write_count: write_count_t;

  -- Spool contents
  in_ring: array [0..RING-1] of unit_t;
  out_ring: array [0..OUT_RING-1] of block_t;

  -- Scheduler and reassembly
  in_read: in_ptr_t;
  next_block: block_t;
  dispatched: array [0..DISPATCH-1] of dispatch_t;
  dispatch_count: dispatch_count_t;
  out_reserve: out_ptr_t;
  out_done: out_ptr_t;

  -- MAC transmit
  tx_next: out_ptr_t;

-- Credit arithmetic

function credit_left(credit: credit_t; spent: credit_t): credit_t;
begin
  return (credit + CREDITS - spent) % CREDITS;
end;

function cost(index: index_t): 1..2;
begin
  if index = 0 then return 2; else return 1; endif;
end;

-- Wires

procedure send(var w: wire_t; f: frame_t);
begin
  assert w.count < WIRE "send on a full wire";
  w.slot[w.count] := f;
  w.count := w.count + 1;
end;

procedure drop_head(var w: wire_t);
begin
  for i: 0..WIRE-1 do
    if i + 1 < WIRE then
      w.slot[i] := w.slot[i+1];
    endif;
  endfor;
  undefine w.slot[WIRE-1];
  w.count := w.count - 1;
end;

procedure flush(var w: wire_t);
begin
  undefine w.slot;
  w.count := 0;
end;

procedure blank(var f: frame_t);
begin
  undefine f;
  f.bad := false;
end;

-- Credit and status frames

procedure send_credit(kind: kind_t);
var f: frame_t;
begin
  blank(f);
  f.kind := kind;
  f.stream := rx_stream;
  f.block := committed;
  f.credit := rx_credit;
  send(to_host, f);
end;

-- Abort the stream and return the credit of the partial block
procedure abort_stream();
var next: stream_t;
begin
  for s: stream_t do
    if s != rx_stream then
      next := s;
    endif;
  endfor;
  rx_stream := next;
  rx_open := false;

  -- Poison the partial block, so that any later read of it is an error
  in_write := in_commit;
  for i: 0..RING-1 do
    if i >= in_commit then
      undefine in_ring[i];
    endif;
  endfor;
  for i: 0..WRITES-1 do
    if i < write_count then
      writes[i].stale := true;
      undefine writes[i].data;
      writes[i].commit := false;
    endif;
  endfor;
  rx_seq := 0;
  rx_block := (committed + 1) % BLOCKS;
  rx_index := 0;
  undefine rx_frames;
  rx_credit := RING - in_commit;
  rx_spent := 0;
  status_due := true;
end;

-- Rings and block numbers are kept relative to in_free, out_free and the
-- host's next expected block, so that states that differ only by a rotation
-- are one state. Freed contents become undefined.

procedure free_input(units: in_ptr_t);
begin
  for i: 0..RING-1 do
    if i + units < RING then
      in_ring[i] := in_ring[i + units];
    else
      undefine in_ring[i];
    endif;
  endfor;
  in_write := in_write - units;
  in_commit := in_commit - units;
  in_read := in_read - units;
  for i: 0..WRITES-1 do
    if i < write_count then
      assert writes[i].pos >= units "input ring freed under a pending write";
      writes[i].pos := writes[i].pos - units;
    endif;
  endfor;
  for i: 0..DISPATCH-1 do
    if i > 0 & i < dispatch_count then
      dispatched[i].in_end := dispatched[i].in_end - units;
    endif;
  endfor;
end;

procedure free_slots(slots: out_ptr_t);
begin
  for i: 0..OUT_RING-1 do
    if i + slots < OUT_RING & !isundefined(out_ring[i + slots]) then
      out_ring[i] := out_ring[i + slots];
    else
      undefine out_ring[i];
    endif;
  endfor;
  out_reserve := out_reserve - slots;
  out_done := out_done - slots;
  tx_next := tx_next - slots;
  for i: 0..DISPATCH-1 do
    if i < dispatch_count then
      dispatched[i].slot := dispatched[i].slot - slots;
    endif;
  endfor;
end;

function shift(b: block_t): block_t;
begin
  return (b + BLOCKS - 1) % BLOCKS;
end;

procedure shift_frame(var f: frame_t);
begin
  if !isundefined(f.block) then
    f.block := shift(f.block);
  endif;
end;

procedure shift_blocks();
begin
  host_block := shift(host_block);
  rx_block := shift(rx_block);
  committed := shift(committed);
  next_block := shift(next_block);
  for i: 0..WIRE-1 do
    if i < to_proto.count then
      shift_frame(to_proto.slot[i]);
    endif;
    if i < to_host.count then
      shift_frame(to_host.slot[i]);
    endif;
  endfor;
  for i: 0..RING-1 do
    if !isundefined(in_ring[i].block) then
      in_ring[i].block := shift(in_ring[i].block);
    endif;
  endfor;
  for i: 0..WRITES-1 do
    if i < write_count & !writes[i].stale then
      writes[i].data.block := shift(writes[i].data.block);
    endif;
  endfor;
  for i: 0..OUT_RING-1 do
    if !isundefined(out_ring[i]) then
      out_ring[i] := shift(out_ring[i]);
    endif;
  endfor;
  for i: 0..DISPATCH-1 do
    if i < dispatch_count then
      dispatched[i].block := shift(dispatched[i].block);
    endif;
  endfor;
end;

ruleset first: stream_t do
startstate "power-up"
begin
  link_up := true;

  host_stream := first;
  host_credit := 0;
  host_spent := 0;
  host_seq := 0;
  host_block := 0;
  host_index := 0;
  undefine host_frames;
  host_parity := 0;

  flush(to_proto);
  flush(to_host);

  rx_stream := first;
  rx_open := false;
  rx_seq := 0;
  rx_block := 0;
  rx_index := 0;
  undefine rx_frames;
  rx_credit := RING;
  rx_spent := 0;
  status_due := false;
  in_write := 0;
  in_commit := 0;
  committed := BLOCKS - 1;
  undefine writes;
  write_count := 0;

  undefine in_ring;
  undefine out_ring;

  in_read := 0;
  next_block := 0;
  undefine dispatched;
  dispatch_count := 0;
  out_reserve := 0;
  out_done := 0;

  tx_next := 0;
end;
endruleset;

-- Host

ruleset frames: frames_t do
  rule "host sends an input frame"
    link_up & to_proto.count < WIRE
    & credit_left(host_credit, host_spent) >= cost(host_index)
    & (host_index = 0 | frames = host_frames)
  ==>
  var f: frame_t;
  begin
    if host_index = 0 then
      host_frames := frames;
    endif;
    blank(f);
    f.kind := INPUT;
    f.stream := host_stream;
    f.seq := host_seq;
    f.block := host_block;
    f.index := host_index;
    f.frames := host_frames;
    send(to_proto, f);

    host_spent := (host_spent + cost(host_index)) % CREDITS;
    host_seq := (host_seq + 1) % SEQS;
    if host_index + 1 = host_frames then
      host_block := (host_block + 1) % BLOCKS;
      host_index := 0;
      undefine host_frames;
    else
      host_index := host_index + 1;
    endif;
  end;
endruleset;

-- Ask for a resend only when no output is on its way, and for an abort only
-- when the credit has run out, as the host's timers would
ruleset resend: boolean; abort: boolean do
  rule "host sends an acknowledge"
    link_up & to_proto.count = 0 & !(resend & abort)
    & (resend -> to_host.count = 0)
    & (abort -> credit_left(host_credit, host_spent) < cost(host_index))
  ==>
  var f: frame_t;
  begin
    blank(f);
    f.kind := ACKNOWLEDGE;
    f.block := EXPECTED;
    f.resend := resend;
    f.abort := abort;
    send(to_proto, f);
  end;
endruleset;

rule "host receives"
  to_host.count > 0
==>
var f: frame_t;
begin
  f := to_host.slot[0];
  drop_head(to_host);
  switch f.kind
  case CREDIT, STATUS:
    -- Restart from the block after the last committed one
    if f.stream != host_stream then
      host_stream := f.stream;
      host_spent := 0;
      host_seq := 0;
      host_block := (f.block + 1) % BLOCKS;
      host_index := 0;
      undefine host_frames;
    endif;
    host_credit := f.credit;
  case OUTPUT:
    if f.block = EXPECTED then
      host_parity := 1 - host_parity;
      shift_blocks();
    endif;
  else
    error "host received a frame type that it never expects";
  endswitch;
end;

-- Wires

-- Decide the fate of a frame when it reaches the head of its wire
rule "frame to the prototype is lost"
  to_proto.count > 0
==>
begin
  drop_head(to_proto);
end;

rule "frame to the prototype is corrupted"
  to_proto.count > 0 & !to_proto.slot[0].bad
==>
begin
  to_proto.slot[0].bad := true;
end;

rule "frame to the host is lost"
  to_host.count > 0
==>
begin
  drop_head(to_host);
end;

rule "link goes down"
  link_up
==>
begin
  link_up := false;
  flush(to_proto);
  flush(to_host);
  if rx_open then
    abort_stream();
  endif;
end;

rule "link returns"
  !link_up
==>
begin
  link_up := true;
  status_due := true;
  tx_next := 0;
end;

-- MAC receive

rule "receive a frame"
  link_up & to_proto.count > 0 & write_count + 2 <= WRITES
==>
var f: frame_t; w: write_t; first: boolean; step: 0..BLOCKS-1;
begin
  f := to_proto.slot[0];
  drop_head(to_proto);

  if f.bad & f.kind != INPUT then
    -- Abort, because a bad frame's type cannot be trusted
    if rx_open then
      abort_stream();
    endif;

  elsif f.kind = ACKNOWLEDGE then
    -- Free the slots before the host's first missing block
    if tx_next > 0 then
      step := (f.block + BLOCKS - out_ring[0]) % BLOCKS;
      if step <= tx_next then
        free_slots(step);
      endif;
    endif;
    if f.resend then
      tx_next := 0;
    endif;
    if f.abort then
      abort_stream();
    endif;

  elsif f.kind = INPUT then
    if f.stream != rx_stream then
      -- Drop frames of an earlier stream
    elsif f.seq != rx_seq | f.block != rx_block | f.index != rx_index
          | (f.index > 0 & f.frames != rx_frames)
          | cost(f.index) > credit_left(rx_credit, rx_spent) then
      abort_stream();
    else
      rx_open := true;
      first := f.index = 0;

      -- Write the descriptor and the payload before the FCS is known
      if first then
        w.pos := in_write;
        w.data.kind := DESCRIPTOR;
        w.data.block := f.block;
        w.data.index := 0;
        w.data.frames := f.frames;
        w.commit := false;
        w.stale := false;
        writes[write_count] := w;
        write_count := write_count + 1;
        in_write := in_write + 1;
      endif;
      w.pos := in_write;
      w.data.kind := PAYLOAD;
      w.data.block := f.block;
      w.data.index := f.index;
      w.data.frames := f.frames;
      w.commit := f.index + 1 = f.frames;
      w.stale := false;
      writes[write_count] := w;
      write_count := write_count + 1;
      in_write := in_write + 1;

      if f.bad then
        abort_stream();
      else
        rx_spent := (rx_spent + cost(f.index)) % CREDITS;
        rx_seq := (rx_seq + 1) % SEQS;
        if f.index + 1 = f.frames then
          rx_block := (rx_block + 1) % BLOCKS;
          rx_index := 0;
          undefine rx_frames;
        else
          rx_index := f.index + 1;
          rx_frames := f.frames;
        endif;
      endif;
    endif;

  else
    error "prototype received a frame type that it never expects";
  endif;
end;

-- The 100 ms limit is far longer than a frame on the wire
rule "partial block times out"
  rx_index > 0 & to_proto.count = 0
==>
begin
  abort_stream();
end;

rule "send a credit frame"
  link_up & to_host.count = 0 & !status_due
==>
begin
  send_credit(CREDIT);
end;

rule "send a status frame"
  link_up & to_host.count < WIRE & status_due
==>
begin
  send_credit(STATUS);
  status_due := false;
end;

-- SDRAM input ring port

rule "input write is acknowledged"
  write_count > 0
==>
var w: write_t;
begin
  w := writes[0];
  assert w.pos < RING "input write overwrites a block that is not freed";
  if w.stale then
    undefine in_ring[w.pos];
  else
    in_ring[w.pos] := w.data;
  endif;

  for i: 0..WRITES-1 do
    if i + 1 < WRITES then
      writes[i] := writes[i+1];
    endif;
  endfor;
  undefine writes[WRITES-1];
  write_count := write_count - 1;

  if w.commit then
    in_commit := w.pos + 1;
    committed := w.data.block;
  endif;
end;

-- Scheduler

rule "dispatch a committed block"
  in_read < in_commit & dispatch_count < DISPATCH & out_reserve < OUT_RING
==>
var d: unit_t; p: unit_t; record_end: in_ptr_t;
begin
  d := in_ring[in_read];
  assert d.kind = DESCRIPTOR & d.block = next_block
         "scheduler read a descriptor that is not the next block";
  record_end := in_read + 1 + d.frames;
  assert record_end <= in_commit "block record runs past the commit pointer";
  for i: 0..FRAMES_MAX-1 do
    if i < d.frames then
      p := in_ring[in_read + 1 + i];
      assert p.kind = PAYLOAD & p.block = d.block & p.index = i
             "scheduler read payload that is not the committed block";
    endif;
  endfor;

  dispatched[dispatch_count].block := d.block;
  dispatched[dispatch_count].in_end := record_end;
  dispatched[dispatch_count].slot := out_reserve;
  dispatched[dispatch_count].complete := false;
  dispatch_count := dispatch_count + 1;
  in_read := record_end;
  next_block := (next_block + 1) % BLOCKS;
  out_reserve := out_reserve + 1;
end;

-- Lanes finish in any order
ruleset k: 0..DISPATCH-1 do
  rule "slot write is acknowledged"
    k < dispatch_count & !dispatched[k].complete
  ==>
  begin
    out_ring[dispatched[k].slot] := dispatched[k].block;
    dispatched[k].complete := true;
  end;
endruleset;

-- Release slots in block order and free their input records
rule "reassembly releases a slot"
  dispatch_count > 0 & dispatched[0].complete
==>
begin
  out_done := dispatched[0].slot + 1;
  free_input(dispatched[0].in_end);
  rx_credit := (rx_credit + dispatched[0].in_end) % CREDITS;
  for i: 0..DISPATCH-1 do
    if i + 1 < DISPATCH then
      dispatched[i] := dispatched[i+1];
    endif;
  endfor;
  undefine dispatched[DISPATCH-1];
  dispatch_count := dispatch_count - 1;
end;

-- MAC transmit

rule "send an output frame"
  link_up & tx_next < out_done & to_host.count < WIRE
==>
var f: frame_t;
begin
  blank(f);
  f.kind := OUTPUT;
  f.block := out_ring[tx_next];
  send(to_host, f);
  tx_next := tx_next + 1;
end;

-- Checks

invariant "input pointers in order"
  in_read <= in_commit & in_commit <= in_write & in_write <= RING;

invariant "credit never exceeds the free input ring"
  credit_left(rx_credit, rx_spent) <= RING - in_write;

invariant "output pointers in order"
  tx_next <= out_done & out_done <= out_reserve & out_reserve <= OUT_RING;

liveness "host receives blocks" host_parity = 0;
liveness "host receives more blocks" host_parity = 1;
