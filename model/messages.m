-- Scamper-PD message model

const
  PARTS: 2;
  DEPTH: 1;
  CREDITS: 1;
  SEQS: 8;
  BUFFER: 1;
  MAX_LEN: 1;
  FIFO_DEPTH: 2;

  -- Planted faults, set by make model-faults
  --   1 trailing words not taken off the open gap (first plan)
  --   2 a descriptor racing a trailing word takes the count before the decrement
  --   3 the core keeps its acknowledge toggle through an APB reset
  --   4 the APB shadows reset before the core has seen the APB reset
  --   5 a commit copies without draining
  --   6 engines kept out of the core reset
  --   7 the splitter accepts commands before the post-reset reload
  --   8 the core leaves reset without re-aligning its acknowledge toggle
  FAULT: 0;

type
  part_t: 0..PARTS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..DEPTH-1;
  len_t: 0..MAX_LEN;
  gap_t: 0..FIFO_DEPTH;
  cfg_t: 0..1;

  entry_t: record
    seq: seq_t;
    gap: gap_t;
    cfg: cfg_t;
    written: len_t;
    read: len_t;
    sent: len_t;
    complete: boolean;
  end;

  table_t: record
    used: 0..DEPTH;
    entry: array [slot_t] of entry_t;
  end;

  queue_t: record
    count: 0..CREDITS;
    seq: array [0..CREDITS-1] of seq_t;
  end;

  engine_t: record
    busy: boolean;
    seq: seq_t;
    beats: len_t;
  end;

var
  -- core reset and synchronizers
  core_reset: boolean;
  apb_reset_seen: boolean;
  request_seen: boolean;
  core_aligned: boolean;

  -- batch splitter
  next_seq: seq_t;
  credits: array [part_t] of 0..CREDITS;
  free: array [part_t] of 0..DEPTH;
  open_gap: gap_t;
  fence: boolean;
  reload_needed: boolean;
  acknowledge: boolean;
  cfg: cfg_t;

  -- engine links
  queue: array [part_t] of queue_t;
  credit_flight: array [part_t] of 0..CREDITS;
  engine: array [part_t] of engine_t;

  -- partitions
  table: array [part_t] of table_t;
  retire_flight: array [part_t] of 0..DEPTH;

  -- state-bundle FIFO, each word tagged with the batch that follows it
  fifo_count: gap_t;
  fifo: array [0..FIFO_DEPTH-1] of seq_t;

  -- merge
  head: seq_t;
  gap_loaded: boolean;
  gap_left: gap_t;

  -- APB domain
  apb_reset: boolean;
  apb_cleared: boolean;
  shadow: cfg_t;
  shadow_changing: boolean;
  request: boolean;
  apb_acknowledge: boolean;
  apb_reload: boolean;

  -- reference
  pending: boolean;
  pending_value: cfg_t;
  expect_cfg: cfg_t;
  reload_due: boolean;

-- helpers

function part_of(s: seq_t): part_t;
begin
  return s % PARTS;
end;

-- Entry 0 is always the partition's oldest batch.
function slot_at(p: part_t; i: 0..DEPTH-1): slot_t;
begin
  return i;
end;

function occupancy(p: part_t): 0..BUFFER * DEPTH;
var n: 0..BUFFER * DEPTH;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if i < table[p].used then
      n := n + table[p].entry[slot_at(p, i)].written - table[p].entry[slot_at(p, i)].read;
    end;
  end;
  return n;
end;

-- index of the entry that takes engine returns, DEPTH when none
function return_index(p: part_t): 0..DEPTH;
begin
  for i: 0..DEPTH-1 do
    if i < table[p].used & !table[p].entry[slot_at(p, i)].complete then
      return i;
    end;
  end;
  return DEPTH;
end;

function drained(): boolean;
begin
  return head = next_seq;
end;

-- state words held in batch-table entries not yet opened by the merge
function stored_gaps(): 0..FIFO_DEPTH * PARTS * DEPTH;
var n: 0..FIFO_DEPTH * PARTS * DEPTH;
var k: 0..SEQS-1;
begin
  n := 0;
  for d: seq_t do
    k := (d + SEQS - head) % SEQS;
    if k < (next_seq + SEQS - head) % SEQS & !(gap_loaded & d = head) then
      n := n + table[part_of(d)].entry[k / PARTS].gap;
    end;
  end;
  return n;
end;

function splitter_open(): boolean;
begin
  return !core_reset & !fence & (!reload_needed | FAULT = 7);
end;

procedure fifo_push(s: seq_t);
begin
  assert fifo_count < FIFO_DEPTH "state FIFO overflow";
  fifo[fifo_count] := s;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop(s: seq_t);
begin
  if fifo_count = 0 then
    error "state word expected from an empty state FIFO";
  end;
  assert fifo[0] = s "state word leaves ahead of the wrong batch";
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- Sequence numbers are kept relative: once the head reaches PARTS every number
-- drops by PARTS, which keeps each batch in its partition and the state space small.
procedure renumber();
begin
  head := head - PARTS;
  next_seq := next_seq - PARTS;
  for p: part_t do
    for i: 0..CREDITS-1 do
      if i < queue[p].count then
        queue[p].seq[i] := queue[p].seq[i] - PARTS;
      end;
    end;
    if engine[p].busy then
      engine[p].seq := engine[p].seq - PARTS;
    end;
    for i: 0..DEPTH-1 do
      if i < table[p].used then
        table[p].entry[slot_at(p, i)].seq := table[p].entry[slot_at(p, i)].seq - PARTS;
      end;
    end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      fifo[i] := fifo[i] - PARTS;
    end;
  end;
end;

procedure issue(gap: gap_t);
var p: part_t;
var s: slot_t;
begin
  p := part_of(next_seq);
  assert !reload_due "descriptor accepted before the reload";
  assert cfg = expect_cfg "descriptor accepted on a stale configuration";

  assert queue[p].count < CREDITS "engine queue overrun";
  queue[p].seq[queue[p].count] := next_seq;
  queue[p].count := queue[p].count + 1;
  credits[p] := credits[p] - 1;

  assert table[p].used < DEPTH "batch table overrun";
  s := slot_at(p, table[p].used);
  table[p].entry[s].seq := next_seq;
  table[p].entry[s].gap := gap;
  table[p].entry[s].cfg := expect_cfg;
  table[p].entry[s].written := 0;
  table[p].entry[s].read := 0;
  table[p].entry[s].sent := 0;
  table[p].entry[s].complete := false;
  table[p].used := table[p].used + 1;
  free[p] := free[p] - 1;

  open_gap := 0;
  next_seq := next_seq + 1;
end;

procedure reset_core();
begin
  core_reset := true;
  apb_reset_seen := false;
  request_seen := false;
  core_aligned := false;

  next_seq := 0;
  open_gap := 0;
  fence := false;
  reload_needed := true;
  acknowledge := false;
  cfg := 0;
  for p: part_t do
    credits[p] := CREDITS;
    free[p] := DEPTH;
    credit_flight[p] := 0;
    retire_flight[p] := 0;
    table[p].used := 0;
    undefine table[p].entry;
    if FAULT != 6 then
      queue[p].count := 0;
      undefine queue[p].seq;
      engine[p].busy := false;
      undefine engine[p].seq;
      undefine engine[p].beats;
    end;
  end;

  fifo_count := 0;
  undefine fifo;
  head := 0;
  gap_loaded := false;
  undefine gap_left;

  undefine expect_cfg;
  reload_due := true;
end;

startstate
begin
  reset_core();
  core_reset := false;

  apb_reset := false;
  apb_cleared := false;
  shadow := 0;
  shadow_changing := false;
  request := false;
  apb_acknowledge := false;
  apb_reload := false;
  pending := false;
  undefine pending_value;

  for p: part_t do
    queue[p].count := 0;
    undefine queue[p].seq;
    engine[p].busy := false;
    undefine engine[p].seq;
    undefine engine[p].beats;
  end;
end;

-- command front end and splitter

rule "accept state word"
  splitter_open() & fifo_count < FIFO_DEPTH & open_gap < FIFO_DEPTH
==>
begin
  fifo_push(next_seq);
  open_gap := open_gap + 1;
end;

rule "accept descriptor"
  splitter_open() & credits[part_of(next_seq)] > 0 & free[part_of(next_seq)] > 0
==>
begin
  issue(open_gap);
end;

-- A trailing word and a descriptor in the same clock
rule "accept descriptor with a trailing word"
  splitter_open() & credits[part_of(next_seq)] > 0 & free[part_of(next_seq)] > 0
  & drained() & open_gap > 0 & !gap_loaded
==>
var taken: gap_t;
begin
  taken := open_gap;
  fifo_pop(head);
  open_gap := open_gap - 1;
  if FAULT = 2 then
    issue(taken);
  else
    issue(open_gap);
  end;
end;

ruleset p: part_t do
  rule "credit return"
    !core_reset & credit_flight[p] > 0
  ==>
  begin
    credit_flight[p] := credit_flight[p] - 1;
    credits[p] := credits[p] + 1;
  end;

  rule "retire return"
    !core_reset & retire_flight[p] > 0
  ==>
  begin
    retire_flight[p] := retire_flight[p] - 1;
    free[p] := free[p] + 1;
  end;
end;

-- engines

ruleset p: part_t do
  rule "engine takes descriptor"
    !core_reset & !engine[p].busy & queue[p].count > 0
  ==>
  begin
    engine[p].busy := true;
    engine[p].seq := queue[p].seq[0];
    engine[p].beats := 0;
    for i: 0..CREDITS-1 do
      if i + 1 < queue[p].count then
        queue[p].seq[i] := queue[p].seq[i + 1];
      end;
    end;
    queue[p].count := queue[p].count - 1;
    undefine queue[p].seq[queue[p].count];
    credit_flight[p] := credit_flight[p] + 1;
  end;

  ruleset survivor: boolean; last: boolean; empty: boolean do
    rule "engine returns beat"
      !core_reset & engine[p].busy
      & (empty -> (last & !survivor & engine[p].beats = 0))
      & (engine[p].beats + 1 = MAX_LEN -> last)
      & (survivor -> occupancy(p) < BUFFER)
    ==>
    var i: 0..DEPTH;
    var s: slot_t;
    begin
      i := return_index(p);
      if i = DEPTH then
        error "engine beat with no open batch-table entry";
      end;
      s := slot_at(p, i);
      assert table[p].entry[s].seq = engine[p].seq "engine beat sequence mismatch";
      assert cfg = table[p].entry[s].cfg "primitive processed with another batch's configuration";

      if survivor then
        table[p].entry[s].written := table[p].entry[s].written + 1;
        table[p].entry[s].sent := table[p].entry[s].sent + 1;
      end;
      if last then
        table[p].entry[s].complete := true;
        engine[p].busy := false;
        undefine engine[p].seq;
        undefine engine[p].beats;
      else
        engine[p].beats := engine[p].beats + 1;
      end;
    end;
  end;
end;

-- merge

rule "merge loads head gap"
  !core_reset & !drained() & !gap_loaded
==>
var p: part_t;
begin
  p := part_of(head);
  if table[p].used = 0 then
    error "head batch missing from its partition";
  end;
  assert table[p].entry[0].seq = head "head partition holds another batch";
  gap_left := table[p].entry[0].gap;
  gap_loaded := true;
end;

rule "merge emits head state word"
  !core_reset & gap_loaded & gap_left > 0
==>
begin
  fifo_pop(head);
  gap_left := gap_left - 1;
end;

rule "merge reads primitive"
  !core_reset & gap_loaded & gap_left = 0
  & table[part_of(head)].entry[0].read
    < table[part_of(head)].entry[0].written
==>
var p: part_t;
var s: slot_t;
begin
  p := part_of(head);
  s := 0;
  assert fifo_count = 0 | fifo[0] != head "primitive leaves ahead of its state word";
  table[p].entry[s].read := table[p].entry[s].read + 1;
end;

rule "merge retires head batch"
  !core_reset & gap_loaded & gap_left = 0
  & table[part_of(head)].entry[0].complete
  & table[part_of(head)].entry[0].read
    = table[part_of(head)].entry[0].written
==>
var p: part_t;
var s: slot_t;
begin
  p := part_of(head);
  s := 0;
  assert table[p].entry[s].read = table[p].entry[s].sent "primitive lost";
  assert fifo_count = 0 | fifo[0] != head "batch retired ahead of its state word";
  for i: 0..DEPTH-1 do
    if i + 1 < table[p].used then
      table[p].entry[i] := table[p].entry[i + 1];
    end;
  end;
  table[p].used := table[p].used - 1;
  undefine table[p].entry[table[p].used];
  retire_flight[p] := retire_flight[p] + 1;
  head := head + 1;
  gap_loaded := false;
  undefine gap_left;
  if head = PARTS then
    renumber();
  end;
end;

rule "merge emits trailing state word"
  !core_reset & drained() & open_gap > 0
==>
begin
  assert !gap_loaded "trailing word while a head batch is open";
  fifo_pop(head);
  if FAULT != 1 then
    open_gap := open_gap - 1;
  end;
end;

-- configuration, core side

-- The reset and the request toggle are sampled as one bundle. The toggle settles
-- at least one apb_pclk cycle before the APB reset is released.
rule "core samples APB side"
  !core_reset & (apb_reset_seen != apb_reset | request_seen != request | !core_aligned)
==>
begin
  apb_reset_seen := apb_reset;
  request_seen := request;
  if !core_aligned & FAULT != 8 then
    acknowledge := request;
  end;
  core_aligned := true;
  if apb_reset_seen then
    fence := false;
    if FAULT != 3 then
      acknowledge := false;
    end;
  end;
end;

rule "core starts commit fence"
  !core_reset & core_aligned & !apb_reset_seen & !fence & request_seen != acknowledge
==>
begin
  fence := true;
end;

rule "core copies configuration"
  !core_reset & fence & (drained() | FAULT = 5)
==>
begin
  assert !shadow_changing "configuration copied while the shadows change";
  assert apb_reset | request != apb_acknowledge "configuration copied while APB may write the shadows";
  assert !pending | shadow = pending_value "configuration copied differs from the request";
  cfg := shadow;
  expect_cfg := shadow;
  acknowledge := request_seen;
  reload_needed := false;
  fence := false;
  pending := false;
  undefine pending_value;
  reload_due := false;
end;

-- configuration, APB side

ruleset value: cfg_t do
  rule "APB writes shadow"
    !apb_reset & request = apb_acknowledge & shadow != value
  ==>
  begin
    shadow := value;
  end;
end;

rule "APB commits"
  !apb_reset & request = apb_acknowledge
==>
begin
  request := !request;
  pending := true;
  pending_value := shadow;
end;

rule "APB status update"
  !apb_reset & (apb_acknowledge != acknowledge | apb_reload != reload_needed)
==>
begin
  apb_acknowledge := acknowledge;
  apb_reload := reload_needed;
end;

rule "APB reloads after core reset"
  !apb_reset & apb_reload & request = apb_acknowledge
==>
begin
  request := !request;
  pending := true;
  pending_value := shadow;
end;

-- resets

rule "core reset"
  !core_reset
==>
begin
  reset_core();
end;

rule "core reset release"
  core_reset
==>
begin
  core_reset := false;
end;

rule "APB reset"
  !apb_reset
==>
begin
  apb_reset := true;
  apb_cleared := false;
end;

rule "APB shadows start to clear"
  apb_reset & !apb_cleared & !shadow_changing & (apb_reset_seen | core_reset | FAULT = 4)
==>
begin
  shadow_changing := true;
end;

rule "APB shadows cleared"
  shadow_changing
==>
begin
  shadow := 0;
  request := false;
  apb_acknowledge := false;
  apb_reload := false;
  shadow_changing := false;
  apb_cleared := true;
  pending := false;
  undefine pending_value;
end;

rule "APB reset release"
  apb_reset & apb_cleared
==>
begin
  apb_reset := false;
  apb_cleared := false;
end;

-- properties

invariant "each batch in exactly one place"
  core_reset |
  forall d: 0..SEQS-1 do
    ((d + SEQS - head) % SEQS < (next_seq + SEQS - head) % SEQS)
    ->
    (  (exists p: part_t do exists i: 0..CREDITS-1 do
          i < queue[p].count & queue[p].seq[i] = d endexists endexists ? 1 : 0)
     + (exists p: part_t do engine[p].busy & engine[p].seq = d endexists ? 1 : 0)
     + (exists p: part_t do exists i: 0..DEPTH-1 do
          i < table[p].used & table[p].entry[slot_at(p, i)].seq = d
          & table[p].entry[slot_at(p, i)].complete endexists endexists ? 1 : 0)
    ) = 1
  endforall;

invariant "credits conserved"
  core_reset |
  forall p: part_t do
    credits[p] + queue[p].count + credit_flight[p] = CREDITS
  endforall;

invariant "batch-table entries conserved"
  core_reset |
  forall p: part_t do
    free[p] + table[p].used + retire_flight[p] = DEPTH
  endforall;

invariant "state words accounted"
  core_reset | fifo_count = open_gap + (gap_loaded ? gap_left : 0) + stored_gaps();

liveness "block can drain"
  !core_reset & !apb_reset & !apb_reset_seen & !fence & !reload_needed
  & drained() & fifo_count = 0 & open_gap = 0;
