-- ==========================================================================
-- sync_messages.m
-- Message model of the sync ordering rule
-- ==========================================================================

const
  QUEUES:      2;
  TAGS:        3;
  SYNCS:       2;
  INVALIDATES: 4;
  DEPTH:       INVALIDATES + SYNCS;
  STRAYS:      1;

type
  queue_t:    0..QUEUES-1;
  tag_t:      0..TAGS-1;
  sync_t:     0..SYNCS-1;
  epoch_t:    0..SYNCS;
  slot_t:     0..DEPTH-1;
  length_t:   0..DEPTH;
  count_t:    0..INVALIDATES;
  fill_t:     0..QUEUES;
  done_t:     0..SYNCS;
  stray_t:    0..STRAYS;

  kind_t:     enum {INVALIDATE, SYNC};
  tracker_t:  enum {IDLE, WAIT, QUEUED, SENDING};
  progress_t: enum {UNBORN, LISTED, HANDED, COMPLETE, ACCEPTED};

  command_t: record
    kind:  kind_t;
    queue: queue_t;
    epoch: epoch_t;
    sync:  sync_t;
  end;

  completion_t: record
    address: sync_t;
    data:    sync_t;
  end;

var
  -- queue lists, in issue order
  list:        array[queue_t] of array[slot_t] of command_t;
  list_length: array[queue_t] of length_t;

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
  unacked:        array[queue_t] of array[epoch_t] of count_t;
  progress:       array[sync_t] of progress_t;
  sync_epoch:     array[sync_t] of epoch_t;
  tracked_sync:   array[queue_t] of sync_t;
  done_order:     array[sync_t] of sync_t;
  done_count:     done_t;
  accepted_count: done_t;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

procedure pop_list(q: queue_t);
begin
  for i: slot_t do
    if i < list_length[q] - 1 then
      list[q][i] := list[q][i + 1];
    end;
  end;
  list_length[q] := list_length[q] - 1;
  undefine list[q][list_length[q]];
end;

function marked_outstanding(q: queue_t): boolean;
begin
  return exists t: tag_t do
    tag_valid[t] & tag_queue[t] = q & tag_mark[t]
  end;
end;

function drained(): boolean;
begin
  return (forall s: sync_t do
            progress[s] = UNBORN | progress[s] = ACCEPTED
          end) &
         (forall q: queue_t do
            list_length[q] = 0 &
            forall e: epoch_t do unacked[q][e] = 0 end
          end);
end;

-- --------------------------------------------------------------------------
-- Receivers
-- --------------------------------------------------------------------------

-- invalidation pipeline takes an issue
procedure pipeline_issue(t: tag_t; word: command_t);
begin
  if held[t] then
    error "issue of a tag that the pipeline still holds";
  end;
  held[t] := true;
  held_word[t] := word;
end;

-- unit takes an acknowledgement
procedure unit_ack(t: tag_t);
begin
  if tag_valid[t] then
    tag_valid[t] := false;
    undefine tag_queue[t];
    undefine tag_mark[t];
  else
    stray_count := stray_count + 1;
  end;
end;

-- tracker takes a sync from the head of its queue
procedure tracker_sync(q: queue_t; word: command_t);
begin
  switch tracker[q]
  case IDLE:
    tracker[q] := WAIT;
    record_word[q].address := word.sync;
    record_word[q].data := word.sync;
    tracked_sync[q] := word.sync;
    progress[word.sync] := HANDED;
    for t: tag_t do
      if tag_valid[t] & tag_queue[t] = q then
        tag_mark[t] := true;
      end;
    end;
  else
    error "sync handed to a tracker that still has a sync pending";
  end;
end;

-- fabric takes a completion write
procedure fabric_completion(word: completion_t);
var expected: sync_t;
begin
  if accepted_count >= done_count then
    error "completion write with no sync complete";
  end;
  expected := done_order[accepted_count];
  if progress[expected] != COMPLETE then
    error "completion write for a sync not complete";
  end;
  assert word.address = expected "completion out of order";
  assert word.data = word.address "completion data of another sync";
  progress[expected] := ACCEPTED;
  undefine done_order[accepted_count];
  accepted_count := accepted_count + 1;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "core reset"
begin
  for q: queue_t do
    for i: slot_t do
      undefine list[q][i];
    end;
    list_length[q] := 0;
    tracker[q] := IDLE;
    undefine record_word[q];
    undefine order[q];
    queue_epoch[q] := 0;
    for e: epoch_t do
      unacked[q][e] := 0;
    end;
    undefine tracked_sync[q];
  end;
  order_fill := 0;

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
-- Ingress
-- --------------------------------------------------------------------------

ruleset q: queue_t; kind: kind_t do
rule "command enters its queue"
  list_length[q] < DEPTH &
  (kind = INVALIDATE -> invalidates_sent < INVALIDATES) &
  (kind = SYNC -> syncs_sent < SYNCS)
==>
begin
  alias word: list[q][list_length[q]] do
    word.kind := kind;
    word.queue := q;
    word.epoch := queue_epoch[q];
    if kind = SYNC then
      word.sync := syncs_sent;
      sync_epoch[syncs_sent] := queue_epoch[q];
      progress[syncs_sent] := LISTED;
      queue_epoch[q] := queue_epoch[q] + 1;
      syncs_sent := syncs_sent + 1;
    else
      unacked[q][queue_epoch[q]] := unacked[q][queue_epoch[q]] + 1;
      invalidates_sent := invalidates_sent + 1;
    end;
  end;
  list_length[q] := list_length[q] + 1;
end;
end;

-- --------------------------------------------------------------------------
-- Issue and hand-off
-- --------------------------------------------------------------------------

ruleset q: queue_t; t: tag_t do
rule "invalidation issues with a free tag"
  list_length[q] > 0 & list[q][0].kind = INVALIDATE & !tag_valid[t]
==>
begin
  tag_valid[t] := true;
  tag_queue[t] := q;
  tag_mark[t] := false;
  pipeline_issue(t, list[q][0]);
  pop_list(q);
end;
end;

ruleset q: queue_t do
rule "sync leaves the head of its queue"
  list_length[q] > 0 & list[q][0].kind = SYNC & tracker[q] = IDLE
==>
begin
  tracker_sync(q, list[q][0]);
  pop_list(q);
end;
end;

-- --------------------------------------------------------------------------
-- Acknowledgements
-- --------------------------------------------------------------------------

ruleset t: tag_t do
rule "pipeline acknowledges a tag"
  held[t]
==>
begin
  unacked[held_word[t].queue][held_word[t].epoch] :=
    unacked[held_word[t].queue][held_word[t].epoch] - 1;
  held[t] := false;
  undefine held_word[t];
  unit_ack(t);
end;

-- A stale acknowledgement can only name a tag that is not outstanding, because
-- the core reset is shared with the invalidation pipeline.
rule "stray acknowledgement"
  strays_sent < STRAYS & !held[t] & !tag_valid[t]
==>
begin
  strays_sent := strays_sent + 1;
  unit_ack(t);
end;
end;

-- --------------------------------------------------------------------------
-- Completion
-- --------------------------------------------------------------------------

ruleset q: queue_t do
rule "sync becomes complete"
  tracker[q] = WAIT & !marked_outstanding(q)
==>
var sync: sync_t;
begin
  sync := tracked_sync[q];
  for e: epoch_t do
    if e <= sync_epoch[sync] then
      assert unacked[q][e] = 0
        "sync complete before an earlier command of its queue was acknowledged";
    end;
  end;
  assert order_fill < QUEUES "completion order full";
  order[order_fill] := q;
  order_fill := order_fill + 1;
  tracker[q] := QUEUED;
  done_order[done_count] := sync;
  done_count := done_count + 1;
  progress[sync] := COMPLETE;
end;
end;

rule "completion record read to the port"
  order_fill > 0 & !cpl_valid
==>
begin
  cpl_valid := true;
  cpl_queue := order[0];
  cpl_word := record_word[order[0]];
  tracker[order[0]] := SENDING;
  for i: queue_t do
    if i < order_fill - 1 then
      order[i] := order[i + 1];
    end;
  end;
  order_fill := order_fill - 1;
  undefine order[order_fill];
end;

rule "fabric accepts the completion"
  cpl_valid
==>
begin
  fabric_completion(cpl_word);
  tracker[cpl_queue] := IDLE;
  undefine record_word[cpl_queue];
  undefine tracked_sync[cpl_queue];
  cpl_valid := false;
  undefine cpl_queue;
  undefine cpl_word;
end;

-- Lets the drained end state have a successor, so that the stuck check
-- reports only a state with work left and nothing enabled.
rule "drained"
  drained()
==>
begin
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "tag outstanding exactly while the pipeline holds it"
  forall t: tag_t do
    tag_valid[t] = held[t] &
    (held[t] -> tag_queue[t] = held_word[t].queue)
  end;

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
