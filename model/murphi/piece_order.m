-- Piece order model

const
  LANES: 2;
  BUFFER_DEPTH: 1;
  QUEUE_DEPTH: 2;
  CHORD_DEPTH: 2;
  MAX_CHORDS: 1;
  SEQS: 8;
  POSITIONS: 2;
  DRAIN_BOUND: 24;

  -- configuration: merge form, first pieces, ranges that report no length,
  -- and a flattening lane that can wait before any record, not just the tail
  SPECULATIVE_MERGE: false;
  SUBPATHS: true;
  RANGES: true;
  CHORD_STALLS: true;

type
  Lane: scalarset(LANES);
  Seq: 0..SEQS-1;
  Position: 0..POSITIONS-1;
  ChordCount: 0..MAX_CHORDS;
  RecordCount: 0..MAX_CHORDS+1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  BufferIndex: 0..BUFFER_DEPTH-1;
  ChordIndex: 0..CHORD_DEPTH-1;
  Length: 0..1;

  -- inputs of one cycle
  Offer: enum { OFFER_NONE, OFFER_PIECE, OFFER_FRAME_END };
  Emit: enum { EMIT_NONE, EMIT_ONE, EMIT_BOTH };

  -- A position counts the lengths that a subpath's pieces report, modulo
  -- POSITIONS. Every dashed piece reports 1, except a range of a split
  -- segment before the segment's last range, which reports 0.
  Piece: record
    seq: Seq;
    chords: ChordCount;
    dashed: boolean;
    first: boolean;
    counted: boolean;
    expect: Position;
  end;

  -- A chord record carries seq and index for the checks only. The head
  -- carries the piece and the tail its length, as in the RTL.
  RecordKind: enum { RECORD_HEAD, RECORD_CHORD, RECORD_TAIL };
  ChordRecord: record
    kind: RecordKind;
    seq: Seq;
    index: ChordCount;
    chords: ChordCount;
    dashed: boolean;
    first: boolean;
    counted: boolean;
    expect: Position;
    length: Length;
  end;

  -- An edge entry carries seq and index for the checks only. The RTL edge
  -- has neither, and the end-of-piece entry carries seq.
  BufferEntry: record
    last: boolean;
    seq: Seq;
    index: ChordCount;
    corrupted: boolean;
  end;

  LaneState: record
    input_full: boolean;
    input: Piece;

    -- flattening lane, with the records of its piece sent so far
    flatten_full: boolean;
    flatten_piece: Piece;
    emitted: RecordCount;

    chord: array [ChordIndex] of ChordRecord;
    chord_count: 0..CHORD_DEPTH;

    -- stroker lane
    stroke_full: boolean;
    stroke_piece: Piece;
    waiting_start: boolean;
    taken: ChordCount;

    buffer: array [BufferIndex] of BufferEntry;
    buffer_count: 0..BUFFER_DEPTH;
    issued: 0..BUFFER_DEPTH;

    -- dash chain queues of this lane, one entry each
    start_full: boolean;
    start_value: Position;
    start_seq: Seq;
    length_full: boolean;
    length_value: Length;
    length_seq: Seq;
  end;

  QueueEntry: record
    lane: Lane;
    seq: Seq;
  end;

  ChainEntry: record
    lane: Lane;
    first: boolean;
    seq: Seq;
  end;

  Pipeline: record
    -- dispatch
    draining: boolean;
    next_seq: Seq;

    -- order queue
    queue: array [QueueIndex] of QueueEntry;
    queue_count: 0..QUEUE_DEPTH;

    lanes: array [Lane] of LaneState;

    -- dash chain: dashed pieces in sequence order, the starts handed out
    -- ahead of the lengths taken, and the running position
    chain: array [QueueIndex] of ChainEntry;
    chain_count: 0..QUEUE_DEPTH;
    ahead: 0..QUEUE_DEPTH;
    position: Position;

    -- merge check stage
    check_full: boolean;
    check: BufferEntry;
    check_lane: Lane;
    check_generation: boolean;
    generation: boolean;

    -- observers, never read by the design
    out_seq: Seq;
    out_index: ChordCount;
    subpath_position: Position;
    fault_used: boolean;
  end;

var
  pipe: Pipeline;

-- Helpers

procedure clear_lane(var l: LaneState);
begin
  l.input_full := false;
  undefine l.input;
  l.flatten_full := false;
  undefine l.flatten_piece;
  undefine l.emitted;
  undefine l.chord;
  l.chord_count := 0;
  l.stroke_full := false;
  undefine l.stroke_piece;
  undefine l.waiting_start;
  undefine l.taken;
  undefine l.buffer;
  l.buffer_count := 0;
  l.issued := 0;
  l.start_full := false;
  undefine l.start_value;
  undefine l.start_seq;
  l.length_full := false;
  undefine l.length_value;
  undefine l.length_seq;
end;

function lane_holds_piece(var l: LaneState): boolean;
begin
  return l.input_full | l.flatten_full | l.chord_count > 0 | l.stroke_full |
         l.buffer_count > 0;
end;

function empty(var p: Pipeline): boolean;
begin
  return p.queue_count = 0 & !p.check_full & p.chain_count = 0 &
         forall l: Lane do
           !lane_holds_piece(p.lanes[l]) & !p.lanes[l].start_full &
           !p.lanes[l].length_full
         end;
end;

procedure start_frame(var p: Pipeline);
begin
  p.draining := false;
  p.next_seq := 0;
  undefine p.queue;
  p.queue_count := 0;
  for l: Lane do
    clear_lane(p.lanes[l]);
  end;
  undefine p.chain;
  p.chain_count := 0;
  p.ahead := 0;
  p.position := 0;
  p.check_full := false;
  undefine p.check;
  undefine p.check_lane;
  undefine p.check_generation;
  p.generation := false;
  p.out_seq := 0;
  p.out_index := 0;
  p.subpath_position := 0;
end;

-- Abort flushes lanes, chord and lane buffers, dash chain, order queue and
-- merge.
procedure abort_frame(var p: Pipeline);
begin
  start_frame(p);
  p.fault_used := true;
  assert empty(p) "state left over after an abort";
end;

-- Renumber after each pop of the order queue, so that the piece at the
-- output is always seq 0. Every comparison in the design is between two
-- numbers or with a number plus one, so the renumbering removes copies of
-- states and nothing else.
procedure renumber_seq(var s: Seq; step: 0..1);
begin
  s := (s + SEQS - step) % SEQS;
end;

procedure renumber(var p: Pipeline; step: 0..1);
begin
  if step = 0 then
    return;
  end;
  for i: QueueIndex do
    if i < p.queue_count then
      renumber_seq(p.queue[i].seq, step);
    end;
    if i < p.chain_count then
      renumber_seq(p.chain[i].seq, step);
    end;
  end;
  for l: Lane do
    alias lane: p.lanes[l] do
      if lane.input_full then
        renumber_seq(lane.input.seq, step);
      end;
      if lane.flatten_full then
        renumber_seq(lane.flatten_piece.seq, step);
      end;
      for i: ChordIndex do
        if i < lane.chord_count then
          renumber_seq(lane.chord[i].seq, step);
        end;
      end;
      if lane.stroke_full then
        renumber_seq(lane.stroke_piece.seq, step);
      end;
      for i: BufferIndex do
        if i < lane.buffer_count then
          renumber_seq(lane.buffer[i].seq, step);
        end;
      end;
      if lane.start_full then
        renumber_seq(lane.start_seq, step);
      end;
      if lane.length_full then
        renumber_seq(lane.length_seq, step);
      end;
    end;
  end;
  if p.check_full then
    renumber_seq(p.check.seq, step);
  end;
  renumber_seq(p.next_seq, step);
  renumber_seq(p.out_seq, step);
end;

procedure head_record(var r: ChordRecord; x: Piece);
begin
  undefine r;
  r.kind := RECORD_HEAD;
  r.seq := x.seq;
  r.chords := x.chords;
  r.dashed := x.dashed;
  r.first := x.first;
  r.counted := x.counted;
  r.expect := x.expect;
end;

-- One engine clock cycle. Every unit reads the registered state and writes
-- the next state, with no bypass from one unit's write to another's read.
procedure cycle(var p: Pipeline; offer: Offer; chords: ChordCount;
                dashed: boolean; first: boolean;
                counted: boolean; target: Lane; emit: Emit; emitter: Lane;
                output_ready: boolean);
var
  now: Pipeline;
  popped: array [Lane] of boolean;
  issue: array [Lane] of boolean;
  rewind: array [Lane] of boolean;
  head: Lane;
  mismatch: boolean;
  leaving: boolean;
  queue_step: 0..1;
  slot: 0..BUFFER_DEPTH;
  taking: boolean;
  started: boolean;
  added: boolean;
  piece: Piece;
  chord_record: ChordRecord;
  entry: ChainEntry;
begin
  now := p;
  p.check_full := false;
  undefine p.check;
  undefine p.check_lane;
  undefine p.check_generation;
  mismatch := false;
  queue_step := 0;
  for l: Lane do
    popped[l] := false;
    issue[l] := false;
    rewind[l] := false;
  end;

  -- check stage: forward an edge or check an end record
  leaving := false;
  if now.check_full then
    if now.check_generation != now.generation then
      -- drop a read issued past an end record
      leaving := true;
    elsif !now.check.last then
      if output_ready then
        assert now.check.seq = now.out_seq & now.check.index = now.out_index
          "edge leaves out of dispatch order";
        p.out_index := now.out_index + 1;
        leaving := true;
        if SPECULATIVE_MERGE then
          popped[now.check_lane] := true;
        end;
      else
        p.check_full := true;
        p.check := now.check;
        p.check_generation := now.check_generation;
        if SPECULATIVE_MERGE then
          p.check_lane := now.check_lane;
        end;
      end;
    else
      leaving := true;
      assert now.queue_count > 0 "end record with an empty order queue";
      if now.check.seq = now.queue[0].seq then
        assert now.check.seq = now.out_seq & now.check.index = now.out_index
          "piece leaves with edges lost or duplicated";
        if SPECULATIVE_MERGE then
          popped[now.check_lane] := true;
          rewind[now.check_lane] := true;
          p.generation := !now.generation;
        end;
        for i: QueueIndex do
          if i + 1 < QUEUE_DEPTH then
            p.queue[i] := now.queue[i + 1];
          else
            undefine p.queue[i];
          end;
        end;
        p.queue_count := now.queue_count - 1;
        p.out_seq := (now.out_seq + 1) % SEQS;
        queue_step := 1;
        p.out_index := 0;
      else
        assert now.check.corrupted "end record out of step with the order queue";
        mismatch := true;
      end;
    end;
  end;

  -- select stage: read the head lane's next entry
  if SPECULATIVE_MERGE then
    -- Read on past an end record. The entry leaves the buffer only when the
    -- check stage takes it, and a read past an end record is dropped and
    -- read again for its own piece.
    if now.queue_count > 0 & (!now.check_full | leaving) then
      head := now.queue[0].lane;
      if now.lanes[head].issued < now.lanes[head].buffer_count then
        p.check_full := true;
        p.check := now.lanes[head].buffer[now.lanes[head].issued];
        p.check_lane := head;
        p.check_generation := now.generation;
        issue[head] := true;
      end;
    end;
  else
    -- Stall while the check stage holds an end record, because the queue
    -- pop it causes is not visible until the next cycle.
    if now.queue_count > 0 & (!now.check_full | leaving) &
       !(now.check_full & now.check.last) then
      head := now.queue[0].lane;
      if now.lanes[head].buffer_count > 0 then
        p.check_full := true;
        p.check := now.lanes[head].buffer[0];
        p.check_generation := now.generation;
        popped[head] := true;
      end;
    end;
  end;

  -- dash chain start cursor: a first piece starts at 0 at once, a later
  -- piece waits until the length of every earlier piece has been added
  started := false;
  if now.ahead < now.chain_count then
    entry := now.chain[now.ahead];
    if (entry.first | now.ahead = 0) & !now.lanes[entry.lane].start_full then
      p.lanes[entry.lane].start_full := true;
      p.lanes[entry.lane].start_value := entry.first ? 0 : now.position;
      p.lanes[entry.lane].start_seq := entry.seq;
      started := true;
    end;
  end;

  -- dash chain length cursor: add the lengths in sequence order
  added := false;
  if now.ahead > 0 then
    entry := now.chain[0];
    if now.lanes[entry.lane].length_full then
      assert now.lanes[entry.lane].length_seq = entry.seq
        "length taken out of sequence order";
      p.position := ((entry.first ? 0 : now.position) +
                     now.lanes[entry.lane].length_value) % POSITIONS;
      p.lanes[entry.lane].length_full := false;
      undefine p.lanes[entry.lane].length_value;
      undefine p.lanes[entry.lane].length_seq;
      for i: QueueIndex do
        if i + 1 < QUEUE_DEPTH then
          p.chain[i] := now.chain[i + 1];
        else
          undefine p.chain[i];
        end;
      end;
      p.chain_count := now.chain_count - 1;
      added := true;
    end;
  end;
  p.ahead := now.ahead + (started ? 1 : 0) - (added ? 1 : 0);

  -- lanes
  for l: Lane do
    alias
      lane: now.lanes[l];
      next: p.lanes[l]
    do
      -- drain the buffer head
      if popped[l] then
        assert lane.buffer_count > 0 "lane buffer entry freed twice";
        for i: BufferIndex do
          if i + 1 < BUFFER_DEPTH then
            next.buffer[i] := lane.buffer[i + 1];
          else
            undefine next.buffer[i];
          end;
        end;
        next.buffer_count := lane.buffer_count - 1;
      end;

      -- move the issue pointer of a speculative merge
      if SPECULATIVE_MERGE then
        if rewind[l] then
          next.issued := 0;
        elsif popped[l] & !issue[l] then
          next.issued := lane.issued - 1;
        elsif issue[l] & !popped[l] then
          next.issued := lane.issued + 1;
        end;
      end;

      -- stroker takes the start of a dashed piece from its start queue
      if lane.stroke_full & lane.waiting_start then
        if lane.start_full then
          assert lane.start_seq = lane.stroke_piece.seq
            "start position handed to another piece";
          assert lane.start_value = lane.stroke_piece.expect
            "dashed piece stroked without the start position of the uncut subpath";
          next.waiting_start := false;
          next.start_full := false;
          undefine next.start_value;
          undefine next.start_seq;
        end;

      -- stroker takes one chord record, stalling on a full lane buffer
      elsif lane.chord_count > 0 then
        chord_record := lane.chord[0];
        taking := false;
        if !lane.stroke_full then
          assert chord_record.kind = RECORD_HEAD "chord record outside a piece";
          next.stroke_full := true;
          next.stroke_piece.seq := chord_record.seq;
          next.stroke_piece.chords := chord_record.chords;
          next.stroke_piece.dashed := chord_record.dashed;
          next.stroke_piece.first := chord_record.first;
          next.stroke_piece.counted := chord_record.counted;
          next.stroke_piece.expect := chord_record.expect;
          next.waiting_start := chord_record.dashed;
          next.taken := 0;
          taking := true;
        elsif chord_record.kind = RECORD_CHORD then
          assert chord_record.seq = lane.stroke_piece.seq & chord_record.index = lane.taken
            "chord record out of order";
          if lane.buffer_count < BUFFER_DEPTH then
            slot := next.buffer_count;
            next.buffer[slot].last := false;
            next.buffer[slot].seq := lane.stroke_piece.seq;
            next.buffer[slot].index := lane.taken;
            next.buffer[slot].corrupted := false;
            next.buffer_count := next.buffer_count + 1;
            next.taken := lane.taken + 1;
            taking := true;
          end;
        else
          assert chord_record.kind = RECORD_TAIL & chord_record.seq = lane.stroke_piece.seq &
                 lane.taken = lane.stroke_piece.chords
            "tail record out of order";
          if lane.buffer_count < BUFFER_DEPTH then
            slot := next.buffer_count;
            next.buffer[slot].last := true;
            next.buffer[slot].seq := lane.stroke_piece.seq;
            next.buffer[slot].index := lane.stroke_piece.chords;
            next.buffer[slot].corrupted := false;
            next.buffer_count := next.buffer_count + 1;
            next.stroke_full := false;
            undefine next.stroke_piece;
            undefine next.waiting_start;
            undefine next.taken;
            taking := true;
          end;
        end;
        if taking then
          for i: ChordIndex do
            if i + 1 < CHORD_DEPTH then
              next.chord[i] := lane.chord[i + 1];
            else
              undefine next.chord[i];
            end;
          end;
          next.chord_count := lane.chord_count - 1;
        end;
      end;

      -- flattening lane sends one record when it is ready and the chord
      -- buffer has room
      if lane.flatten_full & lane.chord_count < CHORD_DEPTH &
         ((!CHORD_STALLS & lane.emitted <= lane.flatten_piece.chords) |
          emit = EMIT_BOTH | (emit = EMIT_ONE & emitter = l)) then
        undefine chord_record;
        chord_record.seq := lane.flatten_piece.seq;
        if lane.emitted = 0 then
          head_record(chord_record, lane.flatten_piece);
          next.emitted := 1;
        elsif lane.emitted <= lane.flatten_piece.chords then
          chord_record.kind := RECORD_CHORD;
          chord_record.index := lane.emitted - 1;
          next.emitted := lane.emitted + 1;
        elsif !lane.flatten_piece.dashed | !lane.length_full then
          -- The length enters the dash chain as the tail leaves the
          -- flattening lane. A dashed tail waits while the lane's length
          -- queue is full.
          chord_record.kind := RECORD_TAIL;
          if lane.flatten_piece.dashed then
            chord_record.length := lane.flatten_piece.counted ? 1 : 0;
            next.length_full := true;
            next.length_value := chord_record.length;
            next.length_seq := lane.flatten_piece.seq;
          end;
          next.flatten_full := false;
          undefine next.flatten_piece;
          undefine next.emitted;
        end;
        if !isundefined(chord_record.kind) then
          next.chord[next.chord_count] := chord_record;
          next.chord_count := next.chord_count + 1;
        end;
      end;

      -- flattening lane takes the next piece and sends its head when the
      -- chord buffer has room
      if !lane.flatten_full & lane.input_full then
        next.flatten_full := true;
        next.flatten_piece := lane.input;
        next.emitted := 0;
        next.input_full := false;
        undefine next.input;
        if lane.chord_count < CHORD_DEPTH then
          head_record(chord_record, lane.input);
          next.chord[next.chord_count] := chord_record;
          next.chord_count := next.chord_count + 1;
          next.emitted := 1;
        end;
      end;
    end;
  end;

  -- dispatch
  if !now.draining then
    switch offer
    case OFFER_PIECE:
      if now.queue_count < QUEUE_DEPTH & !now.lanes[target].input_full &
         (!dashed | now.chain_count < QUEUE_DEPTH) then
        undefine piece;
        piece.seq := now.next_seq;
        piece.chords := chords;
        piece.dashed := dashed;
        if dashed then
          -- The uncut subpath's start position of this piece
          piece.first := first;
          piece.counted := counted;
          piece.expect := first ? 0 : now.subpath_position;
          p.subpath_position := (piece.expect + (counted ? 1 : 0)) % POSITIONS;
          p.chain[p.chain_count].lane := target;
          p.chain[p.chain_count].first := first;
          p.chain[p.chain_count].seq := now.next_seq;
          p.chain_count := p.chain_count + 1;
        else
          piece.first := false;
          piece.counted := true;
          piece.expect := 0;
        end;
        p.lanes[target].input_full := true;
        p.lanes[target].input := piece;
        p.queue[p.queue_count].lane := target;
        p.queue[p.queue_count].seq := now.next_seq;
        p.queue_count := p.queue_count + 1;
        p.next_seq := (now.next_seq + 1) % SEQS;
      end;
    case OFFER_FRAME_END:
      p.draining := true;
    case OFFER_NONE:
    end;
  end;

  if mismatch then
    abort_frame(p);
  elsif now.draining & empty(p) then
    -- a drained frame ends and the next one starts
    start_frame(p);
  else
    renumber(p, queue_step);
  end;
end;

-- Bounded drain: with no new piece, every flattening lane sending a record
-- in every cycle and the output link always ready, the pipeline empties
-- within DRAIN_BOUND cycles.
function drains(): boolean;
var
  copy: Pipeline;
  lane: Lane;
  cycles: 0..DRAIN_BOUND;
begin
  for l: Lane do
    lane := l;
  end;
  copy := pipe;
  cycles := 0;
  while !empty(copy) & cycles < DRAIN_BOUND do
    cycle(copy, OFFER_NONE, 0, false, false, true, lane, EMIT_BOTH, lane, true);
    cycles := cycles + 1;
  end;
  return empty(copy);
end;

startstate "reset"
begin
  start_frame(pipe);
  pipe.fault_used := false;
end;

-- A flattening lane chooses to send a record only while it holds a piece,
-- and the output link stalls only an edge, so that no two choices lead to
-- the same state.
function emits(emit: Emit; emitter: Lane): boolean;
begin
  switch emit
  case EMIT_NONE:
    return true;
  case EMIT_ONE:
    return pipe.lanes[emitter].flatten_full;
  case EMIT_BOTH:
    return forall l: Lane do pipe.lanes[l].flatten_full end;
  end;
end;

function stalls(output_ready: boolean): boolean;
begin
  return output_ready | (pipe.check_full & !pipe.check.last);
end;

-- Dispatch offers a piece only when a lane takes it. Solid pieces are
-- neither first nor uncounted, and SUBPATHS and RANGES allow first pieces
-- and uncounted ranges.
ruleset
  chords: ChordCount; dashed: boolean; first: boolean; counted: boolean;
  target: Lane; emit: Emit; emitter: Lane; output_ready: boolean
do
  rule "clock with a new piece"
    !pipe.draining & pipe.queue_count < QUEUE_DEPTH &
    !pipe.lanes[target].input_full &
    (!dashed | pipe.chain_count < QUEUE_DEPTH) &
    (dashed | (!first & counted)) &
    (SUBPATHS | !first) &
    (RANGES | counted) &
    emits(emit, emitter) & stalls(output_ready)
  ==>
  begin
    cycle(pipe, OFFER_PIECE, chords, dashed, first, counted, target, emit,
          emitter, output_ready);
  end;
end;

ruleset
  offer: Offer; emit: Emit; emitter: Lane; output_ready: boolean
do
  rule "clock"
    (offer = OFFER_NONE | (offer = OFFER_FRAME_END & !pipe.draining)) &
    emits(emit, emitter) & stalls(output_ready)
  ==>
  begin
    cycle(pipe, offer, 0, false, false, true, emitter, emit, emitter,
          output_ready);
  end;
end;

-- Faults

rule "abort from outside"
  !pipe.fault_used
==>
begin
  abort_frame(pipe);
end;

-- Change the sequence number of one end record, as an upset would.
ruleset l: Lane; i: BufferIndex do
  rule "upset in an end record"
    !pipe.fault_used & i < pipe.lanes[l].buffer_count &
    pipe.lanes[l].buffer[i].last
  ==>
  begin
    alias entry: pipe.lanes[l].buffer[i] do
      entry.seq := (entry.seq + 1) % SEQS;
      entry.corrupted := true;
    end;
    pipe.fault_used := true;
  end;
end;

-- Safety

invariant "a lane holds only pieces with an order queue entry"
  pipe.queue_count = 0 -> forall l: Lane do !lane_holds_piece(pipe.lanes[l]) end;

invariant "order queue entries are consecutive from the output"
  forall i: QueueIndex do
    i < pipe.queue_count -> pipe.queue[i].seq = (pipe.out_seq + i) % SEQS
  end;

invariant "the start cursor never runs behind the length cursor"
  pipe.ahead <= pipe.chain_count;

-- Progress

-- Check the drain once for each state. An invariant would be evaluated for
-- every successor, which costs far more.
rule "dispatch stops and the pipeline drains"
  true
==>
begin
  assert drains() "pipeline does not drain once dispatch stops";
end;

-- Situations reached

cover "a piece larger than the lane buffer waits on a full buffer"
  exists l: Lane do
    pipe.lanes[l].stroke_full & pipe.lanes[l].buffer_count = BUFFER_DEPTH &
    pipe.lanes[l].stroke_piece.chords + 1 > BUFFER_DEPTH
  end;

cover "a piece larger than the chord buffer waits on a full chord buffer"
  exists l: Lane do
    pipe.lanes[l].flatten_full & pipe.lanes[l].chord_count = CHORD_DEPTH &
    pipe.lanes[l].flatten_piece.chords + 2 > CHORD_DEPTH &
    pipe.lanes[l].emitted > 0
  end;

cover "the chord buffer holds the tail of one piece and the head of the next"
  exists l: Lane do
    exists i: ChordIndex do
      i + 1 < pipe.lanes[l].chord_count &
      pipe.lanes[l].chord[i].kind = RECORD_TAIL &
      pipe.lanes[l].chord[i + 1].kind = RECORD_HEAD
    end
  end;

cover "a stroker strokes a dashed piece that its flattening lane has not finished"
  exists l: Lane do
    pipe.lanes[l].stroke_full & pipe.lanes[l].stroke_piece.dashed &
    !pipe.lanes[l].waiting_start & pipe.lanes[l].flatten_full &
    pipe.lanes[l].flatten_piece.seq = pipe.lanes[l].stroke_piece.seq
  end;

-- Covers that need three pieces in flight hold trivially with a two-entry
-- order queue.
cover "consecutive pieces of one dashed subpath are stroked at the same time"
  QUEUE_DEPTH < 3 |
  exists l: Lane do
    exists m: Lane do
      l != m &
      pipe.lanes[l].stroke_full & pipe.lanes[m].stroke_full &
      pipe.lanes[l].stroke_piece.dashed & pipe.lanes[m].stroke_piece.dashed &
      !pipe.lanes[l].waiting_start & !pipe.lanes[m].waiting_start &
      !pipe.lanes[m].stroke_piece.first &
      pipe.lanes[m].stroke_piece.seq = (pipe.lanes[l].stroke_piece.seq + 1) % SEQS
    end
  end;

cover "a dashed tail waits for room in its length queue"
  !SUBPATHS | QUEUE_DEPTH < 3 |
  exists l: Lane do
    pipe.lanes[l].flatten_full & pipe.lanes[l].flatten_piece.dashed &
    pipe.lanes[l].emitted = pipe.lanes[l].flatten_piece.chords + 1 &
    pipe.lanes[l].length_full & pipe.lanes[l].chord_count < CHORD_DEPTH
  end;

cover "the start cursor waits for room in a start queue"
  !SUBPATHS |
  pipe.ahead < pipe.chain_count &
  (pipe.chain[pipe.ahead].first | pipe.ahead = 0) &
  pipe.lanes[pipe.chain[pipe.ahead].lane].start_full;

cover "a stroker waits for the length of an earlier piece"
  exists l: Lane do
    pipe.lanes[l].stroke_full & pipe.lanes[l].waiting_start &
    !pipe.lanes[l].start_full & pipe.ahead > 0
  end;

cover "two starts are handed out ahead of the lengths"
  !SUBPATHS | pipe.ahead = 2;

cover "a range without a length reaches the dash chain"
  !RANGES |
  exists l: Lane do
    pipe.lanes[l].length_full & pipe.lanes[l].length_value = 0
  end;

cover "both flattening lanes hold pieces"
  forall l: Lane do pipe.lanes[l].flatten_full end;

cover "the order queue is full"
  pipe.queue_count = QUEUE_DEPTH;

cover "dispatch finds a lane input full with the order queue not full"
  pipe.queue_count < QUEUE_DEPTH &
  exists l: Lane do pipe.lanes[l].input_full end;

cover "a corrupted end record reaches the check stage"
  pipe.check_full & pipe.check.last & pipe.check.corrupted;

cover "a frame is one cycle from its end after an abort"
  pipe.fault_used & pipe.draining & pipe.queue_count = 1 &
  pipe.check_full & pipe.check.last & !pipe.check.corrupted &
  pipe.check_generation = pipe.generation;

cover "a read past an end record is dropped"
  !SPECULATIVE_MERGE | QUEUE_DEPTH < 3 |
  (pipe.check_full & pipe.check_generation != pipe.generation);
