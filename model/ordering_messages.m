-- ---------------------------------------------------------------------------
-- ordering_messages.m    Per-QP ordering messages between the core units
-- ---------------------------------------------------------------------------

const
  NUM_QP         : 2;
  NUM_TAGS       : 3;
  READ_CREDITS   : 1;
  EGRESS_DEPTH   : 2;
  STALE_MAX      : 1;

  -- A stale ack arrives before any tag is outstanding again, or never.
  -- Set true to let it arrive at any time after the reset.
  LATE_STALE_ACK : false;

type
  qp_t        : scalarset(NUM_QP);
  tag_t       : scalarset(NUM_TAGS);
  count_t     : 0..NUM_TAGS;
  kind_t      : enum { WRITE, READ };
  origin_t    : enum { TRANSPORT, STALE, ROGUE };
  entry_t     : enum { FREE, QUEUED, RELEASED };
  tag_state_t : enum { IDLE, RECORDED, OUTSTANDING, DONE };

  op_t : record
    qp    : qp_t;
    kind  : kind_t;
    fence : boolean;
  end;

  queue_t : record
    length   : count_t;
    released : count_t;
    slot     : array [0..NUM_TAGS-1] of tag_t;
  end;

var
  -- converter to pending queue
  enq_valid          : boolean;
  enq_op             : op_t;

  -- pending queue and release
  entry_state        : array [tag_t] of entry_t;
  entry_op           : array [tag_t] of op_t;
  queue              : array [qp_t] of queue_t;
  credits_used       : 0..READ_CREDITS;

  -- egress
  egress_length      : 0..EGRESS_DEPTH;
  egress_tag         : array [0..EGRESS_DEPTH-1] of tag_t;

  -- transport and ack port
  in_flight          : array [tag_t] of boolean;
  ack_valid          : boolean;
  ack_tag            : tag_t;
  stale_valid        : boolean;
  stale_tag          : tag_t;

  -- scoreboard
  tag_state          : array [tag_t] of tag_state_t;
  stale_acks         : 0..STALE_MAX;

  -- completion port
  completion_valid   : boolean;
  completion_qp      : qp_t;
  completion_tag     : tag_t;

  -- queue order, older[x][y] when x was queued ahead of y on one QP
  older              : array [tag_t] of array [tag_t] of boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

procedure core_reset();
begin
  enq_valid := false;
  undefine enq_op;
  for t : tag_t do
    entry_state[t] := FREE;
    undefine entry_op[t];
    tag_state[t] := IDLE;
    in_flight[t] := false;
    for u : tag_t do
      older[t][u] := false;
    end;
  end;
  for q : qp_t do
    queue[q].length := 0;
    queue[q].released := 0;
    undefine queue[q].slot;
  end;
  credits_used := 0;
  egress_length := 0;
  undefine egress_tag;
  ack_valid := false;
  undefine ack_tag;
  completion_valid := false;
  undefine completion_qp;
  undefine completion_tag;
  stale_acks := 0;
end;

function eligible(q : qp_t) : boolean;
var t : tag_t;
begin
  if queue[q].released = queue[q].length then
    return false;
  endif;
  t := queue[q].slot[queue[q].released];
  if entry_op[t].fence & queue[q].released != 0 then
    return false;
  endif;
  if entry_op[t].kind = READ & credits_used = READ_CREDITS then
    return false;
  endif;
  return true;
end;

function holders(t : tag_t) : 0..NUM_QP*NUM_TAGS;
var n : 0..NUM_QP*NUM_TAGS;
begin
  n := 0;
  for q : qp_t do
    for i : 0..NUM_TAGS-1 do
      if i < queue[q].length then
        if queue[q].slot[i] = t then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

function places(t : tag_t) : 0..EGRESS_DEPTH+3;
var n : 0..EGRESS_DEPTH+3;
begin
  n := 0;
  for i : 0..EGRESS_DEPTH-1 do
    if i < egress_length then
      if egress_tag[i] = t then
        n := n + 1;
      endif;
    endif;
  end;
  if in_flight[t] then
    n := n + 1;
  endif;
  if ack_valid then
    if ack_tag = t then
      n := n + 1;
    endif;
  endif;
  if tag_state[t] = DONE then
    n := n + 1;
  endif;
  return n;
end;

function reads_in_flight() : 0..NUM_TAGS;
var n : 0..NUM_TAGS;
begin
  n := 0;
  for t : tag_t do
    if entry_state[t] = RELEASED & tag_state[t] != DONE then
      if entry_op[t].kind = READ then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure take_ack(t : tag_t; origin : origin_t);
begin
  if tag_state[t] = OUTSTANDING then
    assert origin = TRANSPORT "ack for another operation marks a tag done";
    tag_state[t] := DONE;
    if entry_op[t].kind = READ then
      assert credits_used > 0 "read credit returned twice";
      credits_used := credits_used - 1;
    endif;
  else
    assert origin != TRANSPORT "transport ack dropped";
    if stale_acks < STALE_MAX then
      stale_acks := stale_acks + 1;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "after reset"
begin
  core_reset();
  stale_valid := false;
  undefine stale_tag;
end;

-- ---------------------------------------------------------------------------
-- Converter and pending queue
-- ---------------------------------------------------------------------------

ruleset q : qp_t; k : kind_t; f : boolean do
  rule "converter closes an operation"
    !enq_valid
  ==>
  begin
    enq_valid := true;
    enq_op.qp := q;
    enq_op.kind := k;
    enq_op.fence := f;
  end;
end;

ruleset t : tag_t do
  rule "pending queue takes an entry"
    enq_valid & entry_state[t] = FREE
  ==>
  var q : qp_t;
  begin
    q := enq_op.qp;
    assert tag_state[t] = IDLE "free entry with a live tag";
    entry_state[t] := QUEUED;
    entry_op[t] := enq_op;
    for u : tag_t do
      older[u][t] := entry_state[u] != FREE & u != t & entry_op[u].qp = q;
    end;
    queue[q].slot[queue[q].length] := t;
    queue[q].length := queue[q].length + 1;
    enq_valid := false;
    undefine enq_op;
  end;
end;

-- ---------------------------------------------------------------------------
-- Release
-- ---------------------------------------------------------------------------

ruleset q : qp_t do
  rule "release grants"
    egress_length < EGRESS_DEPTH & eligible(q)
  ==>
  var t : tag_t;
  begin
    t := queue[q].slot[queue[q].released];
    assert entry_state[t] = QUEUED "release of an entry not queued";
    assert tag_state[t] = IDLE "release record over a live tag";
    assert forall u : tag_t do older[u][t] -> entry_state[u] = RELEASED endforall
      "release out of queue order";
    if entry_op[t].fence then
      assert forall u : tag_t do !older[u][t] endforall
        "fence released before every earlier operation retired";
    endif;
    if entry_op[t].kind = READ then
      assert credits_used < READ_CREDITS "read released without a credit";
      credits_used := credits_used + 1;
    endif;

    entry_state[t] := RELEASED;
    tag_state[t] := RECORDED;
    queue[q].released := queue[q].released + 1;
    egress_tag[egress_length] := t;
    egress_length := egress_length + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Egress and transport
-- ---------------------------------------------------------------------------

rule "egress sends the first beat"
  egress_length > 0
==>
var t : tag_t;
begin
  t := egress_tag[0];
  for i : 0..EGRESS_DEPTH-2 do
    if i + 1 < egress_length then
      egress_tag[i] := egress_tag[i+1];
    endif;
  end;
  egress_length := egress_length - 1;
  undefine egress_tag[egress_length];

  assert tag_state[t] = RECORDED "egress of a tag that was not released";
  assert !in_flight[t] "tag sent twice";
  tag_state[t] := OUTSTANDING;
  in_flight[t] := true;

  -- Without a late stale ack, the pending one is lost once a tag is sent.
  if !LATE_STALE_ACK then
    stale_valid := false;
    undefine stale_tag;
  endif;
end;

ruleset t : tag_t do
  rule "transport acks"
    in_flight[t] & !ack_valid
  ==>
  begin
    in_flight[t] := false;
    ack_valid := true;
    ack_tag := t;
  end;

  -- Taken in the same step, because an ack is judged when it is taken.
  rule "transport sends an ack for no operation"
    tag_state[t] != OUTSTANDING
  ==>
  begin
    take_ack(t, ROGUE);
  end;
end;

rule "ack from before the reset arrives"
  stale_valid
==>
var t : tag_t;
begin
  t := stale_tag;
  stale_valid := false;
  undefine stale_tag;
  take_ack(t, STALE);
end;

-- ---------------------------------------------------------------------------
-- Scoreboard
-- ---------------------------------------------------------------------------

rule "scoreboard takes an ack"
  ack_valid
==>
var t : tag_t;
begin
  t := ack_tag;
  ack_valid := false;
  undefine ack_tag;
  take_ack(t, TRANSPORT);
end;

ruleset q : qp_t do
  rule "scoreboard retires the head"
    queue[q].released > 0 & !completion_valid
    & tag_state[queue[q].slot[0]] = DONE
  ==>
  var t : tag_t;
  begin
    t := queue[q].slot[0];
    assert entry_state[t] = RELEASED "retirement of an entry not released";
    assert forall u : tag_t do !older[u][t] endforall
      "retirement out of queue order";

    completion_valid := true;
    completion_qp := q;
    completion_tag := t;

    entry_state[t] := FREE;
    undefine entry_op[t];
    tag_state[t] := IDLE;
    for u : tag_t do
      older[t][u] := false;
    end;
    for i : 0..NUM_TAGS-2 do
      if i + 1 < queue[q].length then
        queue[q].slot[i] := queue[q].slot[i+1];
      endif;
    end;
    queue[q].length := queue[q].length - 1;
    undefine queue[q].slot[queue[q].length];
    queue[q].released := queue[q].released - 1;
  end;
end;

rule "completion port takes a record"
  completion_valid
==>
begin
  completion_valid := false;
  undefine completion_qp;
  undefine completion_tag;
end;

-- ---------------------------------------------------------------------------
-- Core reset
-- ---------------------------------------------------------------------------

rule "core reset"
  true
==>
begin
  core_reset();
  stale_valid := false;
  undefine stale_tag;
end;

-- The transport shares the reset, so at most the ack already on its way is
-- left over. It is kept in a register of its own that the reset misses.
ruleset t : tag_t do
  rule "core reset with an ack on its way"
    in_flight[t] | (ack_valid & ack_tag = t)
  ==>
  begin
    core_reset();
    stale_valid := true;
    stale_tag := t;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "every tag free or on exactly one queue"
  forall t : tag_t do
    holders(t) <= 1 & ((entry_state[t] = FREE) = (holders(t) = 0))
  endforall;

invariant "queue entries belong to their QP"
  forall q : qp_t do
    forall i : 0..NUM_TAGS-1 do
      i < queue[q].length ->
        (entry_op[queue[q].slot[i]].qp = q
         & ((i < queue[q].released) = (entry_state[queue[q].slot[i]] = RELEASED)))
    endforall
  endforall;

invariant "released tag held in exactly one place"
  forall t : tag_t do
    places(t) = (entry_state[t] = RELEASED ? 1 : 0)
    & ((tag_state[t] = IDLE) = (entry_state[t] != RELEASED))
  endforall;

invariant "read credits match reads in flight"
  credits_used = reads_in_flight();

liveness "queues drain"
  forall t : tag_t do entry_state[t] = FREE endforall;
