-- Scamper-PD merge and partition read control, one rule firing per clock cycle

const
  PARTS: 2;
  DEPTH: 1;
  BUFFER: 4;
  MAX_LEN: 3;
  MAX_GAP: 1;
  SEQS: 12;
  STATE_DEPTH: 4;

  -- beats between the read enable and the output FIFO, and the FIFO that holds
  -- all of them plus one
  IN_FLIGHT: 2;
  SKID: 3;

  -- Planted faults, set by make model-faults
  --   1 a complete head batch with nothing left to read raises no pair_ready
  --   2 no lane swap on odd starts
  --   3 the merge counts only the FIFO, not the beats in flight
  --   4 an entry counts as readable in the cycle after its write
  --   5 the merge skips the head batch's state words
  FAULT: 0;

type
  part_t: 0..PARTS-1;
  seq_t: 0..SEQS-1;
  ord_t: 0..MAX_LEN-1;
  len_t: 0..MAX_LEN;
  addr_t: 0..BUFFER-1;
  lanes_t: 0..2;
  gap_t: 0..MAX_GAP;

  tag_t: record
    seq: seq_t;
    ord: ord_t;
  end;

  cell_t: record
    full: boolean;
    age: 0..2;
    tag: tag_t;
  end;

  entry_t: record
    seq: seq_t;
    gap: gap_t;
    count: len_t;
    read: len_t;
    complete: boolean;
  end;

  beat_t: enum { NO_BEAT, SURVIVOR, SURVIVOR_LAST, NOTHING_LAST };

  part_state_t: record
    cell: array [addr_t] of cell_t;
    write_addr: addr_t;
    read_addr: addr_t;
    occupancy: 0..BUFFER;
    used: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
    prim_ready: boolean;
    pair_ready: boolean;
    last_pair: boolean;
    retire: boolean;

    -- engine beats so far in the batch being returned
    beats: len_t;

    -- read pipeline: macro outputs, then the data register after the lane swap
    macro_lanes: lanes_t;
    macro_swap: boolean;
    macro_bank: array [0..1] of tag_t;
    data_lanes: lanes_t;
    data_lane: array [0..1] of tag_t;
  end;

  stage_kind_t: enum { IDLE, READ, STATE };

  stage_t: record
    kind: stage_kind_t;
    part: part_t;
    tag: seq_t;
  end;

var
  part: array [part_t] of part_state_t;

  -- splitter side
  next_issue: seq_t;
  free: array [part_t] of 0..DEPTH;
  state_count: 0..STATE_DEPTH;
  state_fifo: array [0..STATE_DEPTH-1] of seq_t;

  -- merge
  head_hot: array [part_t] of boolean;
  head_seq: seq_t;
  gap_taken: boolean;
  gap_left: gap_t;
  credit: 0..SKID;
  stage1: stage_t;
  stage2: stage_t;
  skid_count: 0..SKID;

  -- reference: what the front end and engines did, and how far the output is
  ref_gap: array [seq_t] of gap_t;
  ref_sent: array [seq_t] of len_t;
  ref_done: array [seq_t] of boolean;
  out_seq: seq_t;
  out_ord: len_t;
  out_gap: gap_t;

function part_of(s: seq_t): part_t;
begin
  return s % PARTS;
end;

function head_part(): part_t;
begin
  for p: part_t do
    if head_hot[p] then
      return p;
    end;
  end;
  error "head register not one-hot";
  return 0;
end;

-- index of the batch-table entry taking engine returns, DEPTH when none
function return_index(p: part_t): 0..DEPTH;
begin
  for i: 0..DEPTH-1 do
    if i < part[p].used & !part[p].entry[i].complete then
      return i;
    end;
  end;
  return DEPTH;
end;

procedure finish_batches();
begin
  while out_seq < next_issue & ref_done[out_seq] & out_ord = ref_sent[out_seq]
        & out_gap = ref_gap[out_seq] do
    undefine ref_gap[out_seq];
    undefine ref_sent[out_seq];
    undefine ref_done[out_seq];
    out_seq := out_seq + 1;
    out_ord := 0;
    out_gap := 0;
  end;
end;

procedure check_state_word(s: seq_t);
begin
  finish_batches();
  assert s = out_seq "state word out of draw order";
  assert out_ord = 0 & out_gap < ref_gap[s] "state word after its batch started";
  out_gap := out_gap + 1;
end;

procedure check_primitive(t: tag_t);
begin
  finish_batches();
  assert t.seq = out_seq "primitive from a later batch";
  assert out_gap = ref_gap[t.seq] "primitive ahead of its state word";
  assert t.ord = out_ord "primitive lost, repeated or out of lane order";
  out_ord := out_ord + 1;
end;

-- Sequence numbers stay relative: once the output passes PARTS batches every
-- number drops by PARTS.
procedure renumber();
begin
  out_seq := out_seq - PARTS;
  head_seq := head_seq - PARTS;
  next_issue := next_issue - PARTS;
  for s: seq_t do
    if s + PARTS < SEQS & !isundefined(ref_done[(s + PARTS) % SEQS]) then
      ref_gap[s] := ref_gap[s + PARTS];
      ref_sent[s] := ref_sent[s + PARTS];
      ref_done[s] := ref_done[s + PARTS];
    else
      undefine ref_gap[s];
      undefine ref_sent[s];
      undefine ref_done[s];
    end;
  end;
  for i: 0..STATE_DEPTH-1 do
    if i < state_count then
      state_fifo[i] := state_fifo[i] - PARTS;
    end;
  end;
  if stage1.kind = STATE then
    stage1.tag := stage1.tag - PARTS;
  end;
  if stage2.kind = STATE then
    stage2.tag := stage2.tag - PARTS;
  end;
  for p: part_t do
    for a: addr_t do
      if part[p].cell[a].full then
        part[p].cell[a].tag.seq := part[p].cell[a].tag.seq - PARTS;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < part[p].used then
        part[p].entry[i].seq := part[p].entry[i].seq - PARTS;
      end;
    end;
    for l: 0..1 do
      if l < part[p].macro_lanes then
        part[p].macro_bank[(part[p].macro_swap ? 1 - l : l)].seq
          := part[p].macro_bank[(part[p].macro_swap ? 1 - l : l)].seq - PARTS;
      end;
      if l < part[p].data_lanes then
        part[p].data_lane[l].seq := part[p].data_lane[l].seq - PARTS;
      end;
    end;
  end;
end;

startstate
begin
  for p: part_t do
    for a: addr_t do
      part[p].cell[a].full := false;
      undefine part[p].cell[a].age;
      undefine part[p].cell[a].tag;
    end;
    part[p].write_addr := 0;
    part[p].read_addr := 0;
    part[p].occupancy := 0;
    part[p].used := 0;
    undefine part[p].entry;
    part[p].prim_ready := true;
    part[p].pair_ready := false;
    part[p].last_pair := false;
    part[p].retire := false;
    part[p].beats := 0;
    part[p].macro_lanes := 0;
    undefine part[p].macro_swap;
    undefine part[p].macro_bank;
    part[p].data_lanes := 0;
    undefine part[p].data_lane;
    free[p] := DEPTH;
    head_hot[p] := (p = 0);
  end;

  next_issue := 0;
  state_count := 0;
  undefine state_fifo;
  head_seq := 0;
  gap_taken := false;
  undefine gap_left;
  credit := SKID;
  stage1.kind := IDLE;
  undefine stage1.part;
  undefine stage1.tag;
  stage2.kind := IDLE;
  undefine stage2.part;
  undefine stage2.tag;
  skid_count := 0;

  undefine ref_gap;
  undefine ref_sent;
  undefine ref_done;
  out_seq := 0;
  out_ord := 0;
  out_gap := 0;
end;

ruleset issue: 0..MAX_GAP + 1; beat0: beat_t; beat1: beat_t; rast_ready: boolean do
rule "clock"
  -- front end offers at most one descriptor, each engine at most one beat
  (issue = 0 | (free[part_of(next_issue)] > 0 & next_issue + 1 < SEQS
                & state_count + issue - 1 <= STATE_DEPTH))
  & (beat0 = NO_BEAT | (part[0].prim_ready & return_index(0) < DEPTH))
  & (beat1 = NO_BEAT | (part[1].prim_ready & return_index(1) < DEPTH))
  & (beat0 = SURVIVOR -> part[0].beats + 1 < MAX_LEN)
  & (beat1 = SURVIVOR -> part[1].beats + 1 < MAX_LEN)
  & (rast_ready -> skid_count > 0)
==>
var h: part_t;
var go: boolean;
var remaining: gap_t;
var read_en: array [part_t] of boolean;
var rotate: boolean;
var issued: boolean;
var pop_rast: boolean;
var dropped: boolean;
var beat: beat_t;
var i: 0..DEPTH;
var lanes: lanes_t;
var rem: len_t;
var visible: 0..BUFFER;
var reads: lanes_t;
var new_stage1: stage_t;
var a: addr_t;
var retire_seen: array [part_t] of boolean;
var read_base: addr_t;
begin
  for p: part_t do
    retire_seen[p] := part[p].retire;
  end;

  -- merge decision, from registers only
  h := head_part();
  for p: part_t do
    read_en[p] := false;
  end;
  rotate := false;
  issued := false;
  clear new_stage1;
  new_stage1.kind := IDLE;
  undefine new_stage1.part;
  undefine new_stage1.tag;

  go := part[h].pair_ready & credit > 0;
  if go then
    assert part[h].entry[0].seq = head_seq "head partition's oldest batch is not the head";
    remaining := gap_taken ? gap_left : part[h].entry[0].gap;
    if FAULT = 5 then
      remaining := 0;
    end;
    if remaining > 0 then
      assert state_count > 0 "head state word missing from the state FIFO";
      assert state_fifo[0] = head_seq "state FIFO head belongs to another batch";
      new_stage1.kind := STATE;
      new_stage1.tag := state_fifo[0];
      for k: 0..STATE_DEPTH-2 do
        if k + 1 < state_count then
          state_fifo[k] := state_fifo[k + 1];
        end;
      end;
      state_count := state_count - 1;
      undefine state_fifo[state_count];
      gap_taken := true;
      gap_left := remaining - 1;
    else
      read_en[h] := true;
      new_stage1.kind := READ;
      new_stage1.part := h;
      if part[h].last_pair then
        rotate := true;
      end;
    end;
    issued := true;
  end;

  -- output FIFO toward the rasterizer
  pop_rast := skid_count > 0 & rast_ready;

  -- AND stage: the beat two cycles after its read enable meets the data register
  dropped := false;
  if stage2.kind = STATE then
    check_state_word(stage2.tag);
  elsif stage2.kind = READ then
    lanes := part[stage2.part].data_lanes;
    if lanes = 0 then
      dropped := true;
    end;
    for l: 0..1 do
      if l < lanes then
        check_primitive(part[stage2.part].data_lane[l]);
      end;
    end;
  end;

  -- partitions
  for p: part_t do
    beat := (p = 0 ? beat0 : beat1);

    -- data register, with the lane swap on a registered select
    part[p].data_lanes := part[p].macro_lanes;
    undefine part[p].data_lane;
    for l: 0..1 do
      if l < part[p].macro_lanes then
        if part[p].macro_swap & FAULT != 2 then
          part[p].data_lane[l] := part[p].macro_bank[1 - l];
        else
          part[p].data_lane[l] := part[p].macro_bank[l];
        end;
      end;
    end;
    part[p].macro_lanes := 0;
    undefine part[p].macro_swap;
    undefine part[p].macro_bank;

    -- read port
    reads := 0;
    read_base := part[p].read_addr;
    if read_en[p] then
      if !part[p].pair_ready then
        error "read enable without pair_ready";
      end;
      rem := part[p].entry[0].count - part[p].entry[0].read;
      reads := (rem >= 2 ? 2 : rem);
      part[p].macro_lanes := reads;
      part[p].macro_swap := (part[p].read_addr % 2 = 1);
      for l: 0..1 do
        if l < reads then
          a := (part[p].read_addr + l) % BUFFER;
          assert part[p].cell[a].full "read of an unwritten entry";
          assert part[p].cell[a].age = 2 "read within two cycles of the entry's write";
          part[p].macro_bank[a % 2] := part[p].cell[a].tag;
          part[p].cell[a].full := false;
          undefine part[p].cell[a].age;
          undefine part[p].cell[a].tag;
        end;
      end;
      part[p].read_addr := (part[p].read_addr + reads) % BUFFER;
      part[p].occupancy := part[p].occupancy - reads;
      part[p].entry[0].read := part[p].entry[0].read + reads;
    end;

    -- entry ages; those written this cycle start at 1 below
    for c: addr_t do
      if part[p].cell[c].full & part[p].cell[c].age < 2 then
        part[p].cell[c].age := part[p].cell[c].age + 1;
      end;
    end;
    visible := part[p].occupancy;

    -- engine beat into the write port
    if beat != NO_BEAT then
      i := return_index(p);
      if beat = SURVIVOR | beat = SURVIVOR_LAST then
        a := part[p].write_addr;
        assert !part[p].cell[a].full "write over an unread entry";
        for l: 0..1 do
          assert l >= reads | a != (read_base + l) % BUFFER "write and read on one address in one cycle";
        end;
        part[p].cell[a].full := true;
        part[p].cell[a].age := 1;
        part[p].cell[a].tag.seq := part[p].entry[i].seq;
        part[p].cell[a].tag.ord := part[p].entry[i].count;
        part[p].write_addr := (a + 1) % BUFFER;
        part[p].occupancy := part[p].occupancy + 1;
        part[p].entry[i].count := part[p].entry[i].count + 1;
        ref_sent[part[p].entry[i].seq] := ref_sent[part[p].entry[i].seq] + 1;
        if FAULT = 4 then
          visible := visible + 1;
        end;
      end;
      if beat = SURVIVOR then
        part[p].beats := part[p].beats + 1;
      else
        part[p].entry[i].complete := true;
        ref_done[part[p].entry[i].seq] := true;
        part[p].beats := 0;
      end;
    end;

    -- retire on the head batch's last read
    part[p].retire := false;
    if read_en[p] & part[p].last_pair then
      assert part[p].entry[0].complete & part[p].entry[0].read = part[p].entry[0].count
        "batch retired with entries left";
      for k: 0..DEPTH-1 do
        if k + 1 < part[p].used then
          part[p].entry[k] := part[p].entry[k + 1];
        end;
      end;
      part[p].used := part[p].used - 1;
      undefine part[p].entry[part[p].used];
      part[p].retire := true;
    end;

    -- registered flags and ready for the next cycle
    part[p].pair_ready := false;
    part[p].last_pair := false;
    if part[p].used > 0 then
      rem := part[p].entry[0].count - part[p].entry[0].read;
      visible := (visible < rem ? visible : rem);
      if visible >= 2
         | (part[p].entry[0].complete & visible = rem & (rem > 0 | FAULT != 1)) then
        part[p].pair_ready := true;
        part[p].last_pair := part[p].entry[0].complete & rem <= 2;
      end;
    end;
    part[p].prim_ready := part[p].occupancy < BUFFER;
  end;

  -- descriptor broadcast lands in the table at the end of its cycle
  if issue > 0 then
    h := part_of(next_issue);
    free[h] := free[h] - 1;
    assert part[h].used < DEPTH "batch table overrun";
    part[h].entry[part[h].used].seq := next_issue;
    part[h].entry[part[h].used].gap := issue - 1;
    part[h].entry[part[h].used].count := 0;
    part[h].entry[part[h].used].read := 0;
    part[h].entry[part[h].used].complete := false;
    part[h].used := part[h].used + 1;
    for k: 1..MAX_GAP do
      if k <= issue - 1 then
        state_fifo[state_count] := next_issue;
        state_count := state_count + 1;
      end;
    end;
    ref_gap[next_issue] := issue - 1;
    ref_sent[next_issue] := 0;
    ref_done[next_issue] := false;
    next_issue := next_issue + 1;
  end;
  for p: part_t do
    if retire_seen[p] then
      free[p] := free[p] + 1;
    end;
  end;

  -- head pointer and state-word count
  if rotate then
    h := head_part();
    head_hot[h] := false;
    head_hot[(h + 1) % PARTS] := true;
    head_seq := head_seq + 1;
    gap_taken := false;
  end;
  if !gap_taken then
    undefine gap_left;
  end;

  -- beats in flight and the output FIFO
  if pop_rast then
    skid_count := skid_count - 1;
  end;
  if stage2.kind != IDLE & !dropped then
    assert skid_count < SKID "output FIFO overflow";
    skid_count := skid_count + 1;
  end;
  stage2 := stage1;
  stage1 := new_stage1;
  if FAULT = 3 then
    credit := SKID - skid_count;
  else
    credit := credit - (issued ? 1 : 0) + (pop_rast ? 1 : 0) + (dropped ? 1 : 0);
  end;

  finish_batches();
  if out_seq >= PARTS & head_seq >= PARTS then
    renumber();
  end;
end;
end;

invariant "credits match the beats in flight"
  FAULT = 3 |
  credit + (stage1.kind != IDLE ? 1 : 0) + (stage2.kind != IDLE ? 1 : 0)
    + skid_count = SKID;

liveness "merge can drain"
  out_seq = next_issue & stage1.kind = IDLE & stage2.kind = IDLE & skid_count = 0;
