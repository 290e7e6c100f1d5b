-- ==========================================================================
-- sync_pipeline.m
-- Cycle model of AR, IS and sync tracker
-- ==========================================================================

const
  QUEUES:      2;
  TAGS:        3;
  ENTRIES:     4;
  SYNCS:       2;
  INVALIDATES: 4;
  STRAYS:      1;

type
  queue_t:    0..QUEUES-1;
  tag_t:      0..TAGS-1;
  tag_port_t: 0..TAGS;
  entry_t:    0..ENTRIES-1;
  entry_sel_t: 0..ENTRIES;
  sync_t:     0..SYNCS-1;
  epoch_t:    0..SYNCS;
  sequence_t: 0..INVALIDATES+SYNCS;
  count_t:    0..INVALIDATES;
  fill_t:     0..QUEUES;
  done_t:     0..SYNCS;
  stray_t:    0..STRAYS;

  append_t:   enum {NOTHING, INVALIDATE, SYNC};
  tracker_t:  enum {IDLE, WAIT, QUEUED, SENDING};
  progress_t: enum {UNBORN, BUFFERED, HANDED, COMPLETE, ACCEPTED};

  -- one buffer word, as written at BW
  command_t: record
    queue:    queue_t;
    epoch:    epoch_t;
    sequence: sequence_t;
    sync:     sync_t;
  end;

  completion_t: record
    address: sync_t;
    data:    sync_t;
  end;

var
  -- command buffer
  next_entry:  array[entry_t] of entry_t;
  sync_bit:    array[entry_t] of boolean;
  entry_free:  array[entry_t] of boolean;
  buffer_word: array[entry_t] of command_t;

  -- queue lists
  list_valid:  array[queue_t] of boolean;
  list_head:   array[queue_t] of entry_t;
  list_tail:   array[queue_t] of entry_t;

  -- AR to IS register
  read_valid:  boolean;
  read_entry:  entry_t;
  read_queue:  queue_t;
  read_sync:   boolean;

  -- issue register
  issue_valid: boolean;
  issue_tag:   tag_t;
  issue_word:  command_t;

  -- tag table
  tag_valid:   array[tag_t] of boolean;
  tag_queue:   array[tag_t] of queue_t;
  tag_mark:    array[tag_t] of boolean;
  stray_count: stray_t;

  -- sync tracker
  tracker:     array[queue_t] of tracker_t;
  record_word: array[queue_t] of completion_t;
  order:       array[queue_t] of queue_t;
  order_fill:  fill_t;

  -- completion port
  cpl_valid:   boolean;
  cpl_queue:   queue_t;
  cpl_word:    completion_t;

  -- invalidation pipeline
  held:        array[tag_t] of boolean;
  held_word:   array[tag_t] of command_t;

  -- stimulus budget
  invalidates_sent: count_t;
  syncs_sent:  done_t;
  strays_sent: stray_t;

  -- reference
  queue_epoch:    array[queue_t] of epoch_t;
  queue_sequence: array[queue_t] of sequence_t;
  issue_sequence: array[queue_t] of sequence_t;
  unacked:        array[queue_t] of array[epoch_t] of count_t;
  progress:       array[sync_t] of progress_t;
  sync_epoch:     array[sync_t] of epoch_t;
  tracked_sync:   array[queue_t] of sync_t;
  done_order:     array[sync_t] of sync_t;
  done_count:     done_t;
  accepted_count: done_t;

-- --------------------------------------------------------------------------
-- Combinational terms of the current cycle
-- --------------------------------------------------------------------------

function free_entry(): entry_sel_t;
begin
  for e: entry_t do
    if entry_free[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_tag(): tag_port_t;
begin
  for t: tag_t do
    if !tag_valid[t] then
      return t;
    end;
  end;
  return TAGS;
end;

-- A sync at the head waits while its queue has a sync pending or one in IS.
function arbiter_eligible(q: queue_t): boolean;
begin
  if !list_valid[q] then
    return false;
  end;
  if sync_bit[list_head[q]] then
    if tracker[q] != IDLE then
      return false;
    end;
    if read_valid & read_sync & read_queue = q then
      return false;
    end;
  end;
  return true;
end;

function sync_ready(q: queue_t): boolean;
begin
  if tracker[q] != WAIT then
    return false;
  end;
  return !exists t: tag_t do
    tag_valid[t] & tag_queue[t] = q & tag_mark[t]
  end;
end;

function eligible_count(): fill_t;
var count: fill_t;
begin
  count := 0;
  for q: queue_t do
    if arbiter_eligible(q) then
      count := count + 1;
    end;
  end;
  return count;
end;

function ready_count(): fill_t;
var count: fill_t;
begin
  count := 0;
  for q: queue_t do
    if sync_ready(q) then
      count := count + 1;
    end;
  end;
  return count;
end;

function pick_queue(choice: queue_t; several: boolean; candidate_ar: boolean): queue_t;
begin
  if several then
    return choice;
  end;
  for q: queue_t do
    if candidate_ar & arbiter_eligible(q) then
      return q;
    end;
    if !candidate_ar & sync_ready(q) then
      return q;
    end;
  end;
  return 0;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "core reset"
begin
  for e: entry_t do
    undefine next_entry[e];
    undefine sync_bit[e];
    undefine buffer_word[e];
    entry_free[e] := true;
  end;

  for q: queue_t do
    list_valid[q] := false;
    undefine list_head[q];
    undefine list_tail[q];
    tracker[q] := IDLE;
    undefine record_word[q];
    undefine order[q];
    queue_epoch[q] := 0;
    queue_sequence[q] := 0;
    issue_sequence[q] := 0;
    for e: epoch_t do
      unacked[q][e] := 0;
    end;
    undefine tracked_sync[q];
  end;
  order_fill := 0;

  read_valid := false;
  undefine read_entry;
  undefine read_queue;
  undefine read_sync;

  issue_valid := false;
  undefine issue_tag;
  undefine issue_word;

  for t: tag_t do
    tag_valid[t] := false;
    undefine tag_queue[t];
    undefine tag_mark[t];
    held[t] := false;
    undefine held_word[t];
  end;
  stray_count := 0;

  cpl_valid := false;
  undefine cpl_queue;
  undefine cpl_word;

  invalidates_sent := 0;
  syncs_sent := 0;
  strays_sent := 0;

  for s: sync_t do
    progress[s] := UNBORN;
    undefine sync_epoch[s];
    undefine done_order[s];
  end;
  done_count := 0;
  accepted_count := 0;
end;

-- --------------------------------------------------------------------------
-- One core_clk cycle
-- --------------------------------------------------------------------------

ruleset append: append_t; append_queue: queue_t; ack: tag_port_t;
        iss_ready: boolean; cpl_ready: boolean;
        grant: queue_t; push: queue_t do
rule "cycle"
  -- stimulus allowed this cycle
  (append = NOTHING -> append_queue = 0) &
  (append = INVALIDATE -> invalidates_sent < INVALIDATES & free_entry() < ENTRIES) &
  (append = SYNC -> syncs_sent < SYNCS & free_entry() < ENTRIES) &
  (ack < TAGS -> (held[ack] | (strays_sent < STRAYS & !tag_valid[ack]))) &
  (!issue_valid -> !iss_ready) &
  (!cpl_valid -> !cpl_ready) &
  (eligible_count() < 2 -> grant = 0) &
  (ready_count() < 2 -> push = 0)
==>
var
  ack_hit:       boolean;
  iss_fire:      boolean;
  cpl_fire:      boolean;
  new_entry:     entry_sel_t;
  new_tag:       tag_port_t;
  is_stall:      boolean;
  handoff:       boolean;
  ar_pop:        boolean;
  winner:        queue_t;
  popped:        entry_t;
  single:        boolean;
  next_head:     entry_t;
  push_valid:    boolean;
  push_queue:    queue_t;
  load_valid:    boolean;
  load_queue:    queue_t;
  load_word:     completion_t;
  sync:          sync_t;
  expected:      sync_t;
begin
  -- start-of-cycle decisions
  ack_hit  := ack < TAGS & tag_valid[ack];
  iss_fire := issue_valid & iss_ready;
  cpl_fire := cpl_valid & cpl_ready;
  new_entry := free_entry();
  new_tag  := free_tag();

  push_valid := ready_count() > 0;
  if push_valid then
    push_queue := pick_queue(push, ready_count() > 1, false);
  end;

  -- The record is sampled before this cycle's writes, because a read in the
  -- cycle of its own write returns the old word.
  load_valid := order_fill > 0 & (!cpl_valid | cpl_fire);
  if load_valid then
    load_queue := order[0];
    load_word  := record_word[load_queue];
  end;

  is_stall := false;
  handoff  := false;
  if read_valid then
    if read_sync then
      handoff := true;
    elsif (issue_valid & !iss_fire) | new_tag = TAGS then
      is_stall := true;
    end;
  end;

  ar_pop := (!read_valid | !is_stall) & eligible_count() > 0;
  if ar_pop then
    winner := pick_queue(grant, eligible_count() > 1, true);
    popped := list_head[winner];
    single := list_head[winner] = list_tail[winner];
    assert !entry_free[popped] "arbiter popped a free entry";
  end;

  -- sync becomes complete
  if push_valid then
    sync := tracked_sync[push_queue];
    for e: epoch_t do
      if e <= sync_epoch[sync] then
        assert unacked[push_queue][e] = 0
          "sync complete before an earlier command of its queue was acknowledged";
      end;
    end;
  end;

  -- invalidation pipeline and acknowledgement
  if ack < TAGS then
    if held[ack] then
      assert ack_hit "acknowledged tag not outstanding in the tag table";
      unacked[held_word[ack].queue][held_word[ack].epoch] :=
        unacked[held_word[ack].queue][held_word[ack].epoch] - 1;
      held[ack] := false;
      undefine held_word[ack];
    else
      strays_sent := strays_sent + 1;
    end;
  end;

  if iss_fire then
    if held[issue_tag] then
      error "issue of a tag that the pipeline still holds";
    end;
    held[issue_tag] := true;
    held_word[issue_tag] := issue_word;
  end;

  -- IS stage
  if read_valid & !is_stall then
    alias word: buffer_word[read_entry] do
      assert word.queue = read_queue "IS read an entry of another queue";
      assert word.sequence = issue_sequence[read_queue] "queue order broken at IS";
      issue_sequence[read_queue] := issue_sequence[read_queue] + 1;

      if handoff then
        if tracker[read_queue] != IDLE then
          error "sync handed to a tracker that still has a sync pending";
        end;
        tracker[read_queue] := WAIT;
        record_word[read_queue].address := word.sync;
        record_word[read_queue].data := word.sync;
        tracked_sync[read_queue] := word.sync;
        progress[word.sync] := HANDED;
        for t: tag_t do
          if tag_valid[t] & tag_queue[t] = read_queue then
            tag_mark[t] := true;
          end;
        end;
      else
        -- an acknowledgement of new_tag in this cycle is a stray and only counted
        issue_tag := new_tag;
        issue_word := word;
        tag_valid[new_tag] := true;
        tag_queue[new_tag] := read_queue;
        tag_mark[new_tag] := false;
      end;
    end;

    entry_free[read_entry] := true;
    undefine next_entry[read_entry];
    undefine sync_bit[read_entry];
    undefine buffer_word[read_entry];
  end;

  if read_valid & !is_stall & !handoff then
    issue_valid := true;
  elsif iss_fire then
    issue_valid := false;
    undefine issue_tag;
    undefine issue_word;
  end;

  -- acknowledged tag leaves the table
  if ack_hit then
    tag_valid[ack] := false;
    undefine tag_queue[ack];
    undefine tag_mark[ack];
  elsif ack < TAGS then
    stray_count := stray_count + 1;
  end;

  -- AR stage and list pop
  if ar_pop then
    if single then
      if append != NOTHING & append_queue = winner then
        -- head bypass on a one-entry list
        list_head[winner] := new_entry;
      else
        list_valid[winner] := false;
        undefine list_head[winner];
        undefine list_tail[winner];
      end;
    else
      list_head[winner] := next_entry[popped];
    end;
    read_valid := true;
    read_entry := popped;
    read_queue := winner;
    read_sync  := sync_bit[popped];
  elsif !is_stall then
    read_valid := false;
    undefine read_entry;
    undefine read_queue;
    undefine read_sync;
  end;

  -- BW append
  if append != NOTHING then
    alias word: buffer_word[new_entry] do
      word.queue := append_queue;
      word.epoch := queue_epoch[append_queue];
      word.sequence := queue_sequence[append_queue];
      queue_sequence[append_queue] := queue_sequence[append_queue] + 1;
      if append = SYNC then
        word.sync := syncs_sent;
        sync_epoch[syncs_sent] := queue_epoch[append_queue];
        progress[syncs_sent] := BUFFERED;
        queue_epoch[append_queue] := queue_epoch[append_queue] + 1;
        syncs_sent := syncs_sent + 1;
      else
        unacked[append_queue][queue_epoch[append_queue]] :=
          unacked[append_queue][queue_epoch[append_queue]] + 1;
        invalidates_sent := invalidates_sent + 1;
      end;
    end;
    sync_bit[new_entry] := append = SYNC;
    entry_free[new_entry] := false;

    if list_valid[append_queue] then
      next_entry[list_tail[append_queue]] := new_entry;
      list_tail[append_queue] := new_entry;
    else
      list_valid[append_queue] := true;
      list_head[append_queue] := new_entry;
      list_tail[append_queue] := new_entry;
    end;
  end;

  -- completion port
  if cpl_fire then
    expected := done_order[accepted_count];
    assert cpl_word.address = expected "completion out of order";
    assert cpl_word.data = cpl_word.address "completion data of another sync";
    tracker[cpl_queue] := IDLE;
    undefine record_word[cpl_queue];
    undefine tracked_sync[cpl_queue];
    progress[expected] := ACCEPTED;
    undefine done_order[accepted_count];
    accepted_count := accepted_count + 1;
  end;

  if load_valid then
    cpl_valid := true;
    cpl_queue := load_queue;
    cpl_word := load_word;
    tracker[load_queue] := SENDING;
    for i: queue_t do
      if i < order_fill - 1 then
        order[i] := order[i + 1];
      end;
    end;
    order_fill := order_fill - 1;
    undefine order[order_fill];
  elsif cpl_fire then
    cpl_valid := false;
    undefine cpl_queue;
    undefine cpl_word;
  end;

  -- completion order
  if push_valid then
    assert order_fill < QUEUES "completion order full";
    order[order_fill] := push_queue;
    order_fill := order_fill + 1;
    tracker[push_queue] := QUEUED;
    done_order[done_count] := tracked_sync[push_queue];
    done_count := done_count + 1;
    progress[tracked_sync[push_queue]] := COMPLETE;
  end;
end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "tag owned by exactly one command"
  forall t: tag_t do
    tag_valid[t] = (held[t] | (issue_valid & issue_tag = t))
  end;

invariant "tag table queue matches the command"
  forall t: tag_t do
    held[t] -> tag_queue[t] = held_word[t].queue
  end &
  (issue_valid -> tag_queue[issue_tag] = issue_word.queue);

invariant "every stray acknowledgement counted"
  stray_count = strays_sent;

liveness "every sync completes"
  forall s: sync_t do
    progress[s] = UNBORN | progress[s] = ACCEPTED
  end;

liveness "every command acknowledged"
  forall q: queue_t do
    forall e: epoch_t do
      unacked[q][e] = 0
    end
  end;
