-- ---------------------------------------------------------------------------
-- release_pipeline.m    Release and retirement pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

const
  NUM_QP                : 2;
  NUM_TAGS              : 3;
  READ_CREDITS          : 1;
  STAGING_DEPTH         : 2;
  EGRESS_SLOTS          : 2;

  -- Design rules, each of which the model shows to be needed
  GRANT_MASK            : true;
  CREDIT_AT_PICK        : true;
  RELEASE_APPEND_BYPASS : true;
  HEAD_APPEND_BYPASS    : true;

type
  qp_t     : 0..NUM_QP-1;
  tag_t    : 0..NUM_TAGS-1;
  slot_t   : 0..STAGING_DEPTH-1;
  loc_t    : 0..STAGING_DEPTH;    -- STAGING_DEPTH stands for the SRAM
  kind_t   : enum { WRITE, READ };
  phase_t  : enum { FREE, QUEUED, PIPE, OUTSTANDING, DONE };

  entry_t : record
    free  : boolean;
    qp    : qp_t;
    kind  : kind_t;
    fence : boolean;
    next  : tag_t;
    done  : boolean;
    loc   : loc_t;
  end;

  list_t : record
    head      : tag_t;
    tail      : tag_t;
    release   : tag_t;
    head_done : boolean;
    eligible  : boolean;
    read      : boolean;
  end;

  stage_t : record
    valid : boolean;
    qp    : qp_t;
    tag   : tag_t;
  end;

  state_t : record
    entry        : array [tag_t] of entry_t;
    list         : array [qp_t] of list_t;
    staging      : array [slot_t] of stage_t;
    grant        : stage_t;
    descriptor   : stage_t;
    egress_count : 0..EGRESS_SLOTS;
    egress       : array [0..EGRESS_SLOTS-1] of tag_t;
    outstanding  : array [tag_t] of boolean;
    credits_used : 0..READ_CREDITS+1;
    release_next : qp_t;
    retire_next  : qp_t;

    -- checker state
    phase        : array [tag_t] of phase_t;
    older        : array [tag_t] of array [tag_t] of boolean;
  end;

var
  st : state_t;

-- ---------------------------------------------------------------------------
-- Reset state
-- ---------------------------------------------------------------------------

procedure reset_state();
begin
  undefine st;
  for t : tag_t do
    st.entry[t].free := true;
    st.outstanding[t] := false;
    st.phase[t] := FREE;
    for u : tag_t do
      st.older[t][u] := false;
    end;
  end;
  for q : qp_t do
    st.list[q].head_done := false;
    st.list[q].eligible := false;
    st.list[q].read := false;
  end;
  for s : slot_t do
    st.staging[s].valid := false;
  end;
  st.grant.valid := false;
  st.descriptor.valid := false;
  st.egress_count := 0;
  st.credits_used := 0;
  st.release_next := 0;
  st.retire_next := 0;
end;

startstate "after reset"
begin
  reset_state();
end;

-- ---------------------------------------------------------------------------
-- Checker functions
-- ---------------------------------------------------------------------------

function live(t : tag_t) : boolean;
begin
  return st.phase[t] != FREE;
end;

function earlier_in(t : tag_t; p : phase_t) : boolean;
begin
  return exists u : tag_t do st.older[u][t] & st.phase[u] = p endexists;
end;

function earlier_live(t : tag_t) : boolean;
begin
  return exists u : tag_t do st.older[u][t] endexists;
end;

function reads_in_flight() : 0..NUM_TAGS;
var n : 0..NUM_TAGS;
begin
  n := 0;
  for t : tag_t do
    if (st.phase[t] = PIPE | st.phase[t] = OUTSTANDING) & st.entry[t].kind = READ then
      n := n + 1;
    endif;
  end;
  return n;
end;

function list_count(t : tag_t) : 0..NUM_QP*NUM_TAGS;
var
  n : 0..NUM_QP*NUM_TAGS;
  p : tag_t;
  stop : boolean;
begin
  n := 0;
  for q : qp_t do
    if !isundefined(st.list[q].head) then
      p := st.list[q].head;
      stop := false;
      for i : 0..NUM_TAGS-1 do
        if !stop then
          if p = t then
            n := n + 1;
          endif;
          if p = st.list[q].tail | isundefined(st.entry[p].next) then
            stop := true;
          else
            p := st.entry[p].next;
          endif;
        endif;
      end;
    endif;
  end;
  return n;
end;

function list_ends_at_tail(q : qp_t) : boolean;
var
  p : tag_t;
begin
  if isundefined(st.list[q].head) then
    return isundefined(st.list[q].tail) & isundefined(st.list[q].release);
  endif;
  p := st.list[q].head;
  for i : 0..NUM_TAGS-1 do
    if st.entry[p].free | st.entry[p].qp != q then
      return false;
    endif;
    if p = st.list[q].tail then
      return isundefined(st.entry[p].next);
    endif;
    if isundefined(st.entry[p].next) then
      return false;
    endif;
    p := st.entry[p].next;
  end;
  return false;
end;

function pipe_count(t : tag_t) : 0..EGRESS_SLOTS+3;
var n : 0..EGRESS_SLOTS+3;
begin
  n := 0;
  if st.grant.valid & st.grant.tag = t then
    n := n + 1;
  endif;
  if st.descriptor.valid & st.descriptor.tag = t then
    n := n + 1;
  endif;
  for i : 0..EGRESS_SLOTS-1 do
    if i < st.egress_count then
      if st.egress[i] = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function first_idle_tag() : 0..NUM_TAGS;
begin
  for t : tag_t do
    if !st.outstanding[t] then
      return t;
    endif;
  end;
  return NUM_TAGS;
end;

-- ---------------------------------------------------------------------------
-- One core_clk cycle
-- ---------------------------------------------------------------------------

-- An ack for a tag that is not outstanding changes nothing whatever its
-- tag, so only the lowest such tag is offered.
ruleset enq_in : 0..NUM_QP*4; ack_in : 0..NUM_TAGS; egress_ready : boolean do
rule "core_clk cycle"
  ack_in = NUM_TAGS | st.outstanding[ack_in] | ack_in = first_idle_tag()
==>
var
  nx          : state_t;
  enq_fire    : boolean;
  enq_qp      : qp_t;
  enq_kind    : kind_t;
  enq_fence   : boolean;
  alloc       : tag_t;
  slot_free   : boolean;
  slot        : slot_t;
  port_busy   : boolean;
  grant_fire  : boolean;
  grant_qp    : qp_t;
  grant_tag   : tag_t;
  candidate   : qp_t;
  in_pipe     : 0..EGRESS_SLOTS+3;
  ack_fire    : boolean;
  ack_tag     : tag_t;
  retire_fire : boolean;
  retire_qp   : qp_t;
  retire_tag  : tag_t;
  new_head    : tag_t;
  sent        : tag_t;
  r           : tag_t;
begin
  nx := st;

  -- Enqueue handshake
  enq_fire := false;
  if enq_in != 0 then
    enq_qp := (enq_in - 1) / 4;
    enq_kind := ((enq_in - 1) % 2 = 1) ? READ : WRITE;
    enq_fence := ((enq_in - 1) / 2) % 2 = 1;
    slot_free := false;
    for s : slot_t do
      if !slot_free & !st.staging[s].valid then
        slot_free := true;
        slot := s;
      endif;
    end;
    port_busy := false;
    if st.grant.valid then
      port_busy := st.entry[st.grant.tag].loc = STAGING_DEPTH;
    endif;
    for t : tag_t do
      if !enq_fire & st.entry[t].free then
        enq_fire := true;
        alloc := t;
      endif;
    end;
    enq_fire := enq_fire & (slot_free | !port_busy);
  endif;

  -- Release pick
  in_pipe := st.egress_count;
  if st.grant.valid then in_pipe := in_pipe + 1; endif;
  if st.descriptor.valid then in_pipe := in_pipe + 1; endif;
  grant_fire := false;
  if in_pipe < EGRESS_SLOTS then
    for i : 0..NUM_QP-1 do
      candidate := (st.release_next + i) % NUM_QP;
      if !grant_fire
         & st.list[candidate].eligible
         & !(GRANT_MASK & st.grant.valid & st.grant.qp = candidate)
         & !(CREDIT_AT_PICK & st.list[candidate].read
             & st.credits_used >= READ_CREDITS) then
        grant_fire := true;
        grant_qp := candidate;
      endif;
    end;
  endif;

  nx.grant.valid := grant_fire;
  undefine nx.grant.qp;
  undefine nx.grant.tag;
  if grant_fire then
    assert !isundefined(st.list[grant_qp].release) "grant of a QP with nothing to release";
    grant_tag := st.list[grant_qp].release;
    assert st.phase[grant_tag] = QUEUED "operation released twice";
    assert !earlier_in(grant_tag, QUEUED) "release out of queue order";
    if st.entry[grant_tag].fence then
      assert !earlier_live(grant_tag) "fence released before every earlier operation retired";
    endif;
    if st.entry[grant_tag].kind = READ then
      assert reads_in_flight() < READ_CREDITS "read released without a credit";
      nx.credits_used := nx.credits_used + 1;
    endif;

    nx.grant.qp := grant_qp;
    nx.grant.tag := grant_tag;
    nx.phase[grant_tag] := PIPE;
    nx.release_next := (grant_qp + 1) % NUM_QP;
    if !isundefined(st.entry[grant_tag].next) then
      nx.list[grant_qp].release := st.entry[grant_tag].next;
    elsif RELEASE_APPEND_BYPASS & enq_fire & enq_qp = grant_qp then
      nx.list[grant_qp].release := alloc;
    else
      undefine nx.list[grant_qp].release;
    endif;
  endif;

  -- Descriptor read, from staging or from the SRAM with priority
  if st.grant.valid then
    r := st.grant.tag;
    if st.entry[r].loc != STAGING_DEPTH then
      assert st.staging[st.entry[r].loc].valid
             & st.staging[st.entry[r].loc].tag = r "staging slot holds another descriptor";
      nx.staging[st.entry[r].loc].valid := false;
      undefine nx.staging[st.entry[r].loc].tag;
    endif;
    undefine nx.entry[r].loc;
  endif;
  nx.descriptor := st.grant;

  -- Egress
  if egress_ready & st.egress_count > 0 then
    sent := st.egress[0];
    assert st.phase[sent] = PIPE "egress of an operation not released";
    assert !earlier_in(sent, QUEUED) & !earlier_in(sent, PIPE) "egress out of queue order";
    nx.outstanding[sent] := true;
    nx.phase[sent] := OUTSTANDING;
    for i : 0..EGRESS_SLOTS-2 do
      if i + 1 < st.egress_count then
        nx.egress[i] := st.egress[i+1];
      endif;
    end;
    nx.egress_count := st.egress_count - 1;
    undefine nx.egress[nx.egress_count];
  endif;
  if st.descriptor.valid then
    nx.egress[nx.egress_count] := st.descriptor.tag;
    nx.egress_count := nx.egress_count + 1;
  endif;

  -- Ack
  ack_fire := false;
  if ack_in != NUM_TAGS then
    ack_tag := ack_in;
    if st.outstanding[ack_tag] then
      ack_fire := true;
      nx.outstanding[ack_tag] := false;
      nx.entry[ack_tag].done := true;
      nx.phase[ack_tag] := DONE;
      if st.entry[ack_tag].kind = READ then
        nx.credits_used := nx.credits_used - 1;
      endif;
    endif;
  endif;

  -- Head-done bits follow acks
  for q : qp_t do
    if ack_fire & !isundefined(st.list[q].head) then
      if st.list[q].head = ack_tag then
        nx.list[q].head_done := true;
      endif;
    endif;
  end;

  -- Enqueue
  if enq_fire then
    nx.entry[alloc].free := false;
    nx.entry[alloc].qp := enq_qp;
    nx.entry[alloc].kind := enq_kind;
    nx.entry[alloc].fence := enq_fence;
    undefine nx.entry[alloc].next;
    nx.entry[alloc].done := false;
    if slot_free then
      nx.staging[slot].valid := true;
      nx.staging[slot].tag := alloc;
      nx.entry[alloc].loc := slot;
    else
      nx.entry[alloc].loc := STAGING_DEPTH;
    endif;
    if isundefined(st.list[enq_qp].head) then
      nx.list[enq_qp].head := alloc;
      nx.list[enq_qp].head_done := false;
    else
      nx.entry[st.list[enq_qp].tail].next := alloc;
    endif;
    nx.list[enq_qp].tail := alloc;
    if isundefined(st.list[enq_qp].release) then
      nx.list[enq_qp].release := alloc;
    endif;
    nx.phase[alloc] := QUEUED;
    for u : tag_t do
      nx.older[u][alloc] := live(u) & st.entry[u].qp = enq_qp;
    end;
  endif;

  -- Retirement pick
  retire_fire := false;
  for i : 0..NUM_QP-1 do
    candidate := (st.retire_next + i) % NUM_QP;
    if !retire_fire & !isundefined(st.list[candidate].head) then
      if st.list[candidate].head_done then
        retire_fire := true;
        retire_qp := candidate;
      endif;
    endif;
  end;

  if retire_fire then
    retire_tag := st.list[retire_qp].head;
    assert st.entry[retire_tag].done & st.phase[retire_tag] = DONE "retirement before the ack";
    assert !earlier_live(retire_tag) "retirement out of queue order";
    nx.retire_next := (retire_qp + 1) % NUM_QP;

    if !isundefined(st.entry[retire_tag].next) then
      new_head := st.entry[retire_tag].next;
    elsif HEAD_APPEND_BYPASS & enq_fire & enq_qp = retire_qp then
      new_head := alloc;
    else
      undefine new_head;
    endif;
    if isundefined(new_head) then
      undefine nx.list[retire_qp].head;
      undefine nx.list[retire_qp].tail;
      nx.list[retire_qp].head_done := false;
    else
      nx.list[retire_qp].head := new_head;
      nx.list[retire_qp].head_done := nx.entry[new_head].done;
    endif;

    nx.entry[retire_tag].free := true;
    undefine nx.entry[retire_tag].qp;
    undefine nx.entry[retire_tag].kind;
    undefine nx.entry[retire_tag].fence;
    undefine nx.entry[retire_tag].next;
    undefine nx.entry[retire_tag].done;
    nx.phase[retire_tag] := FREE;
    for u : tag_t do
      nx.older[retire_tag][u] := false;
      nx.older[u][retire_tag] := false;
    end;
  endif;

  -- Eligibility registers, one cycle behind the pointers
  for q : qp_t do
    if isundefined(st.list[q].release) then
      nx.list[q].eligible := false;
      nx.list[q].read := false;
    else
      r := st.list[q].release;
      nx.list[q].eligible := (!st.entry[r].fence | r = st.list[q].head)
                             & (st.entry[r].kind != READ | st.credits_used < READ_CREDITS);
      nx.list[q].read := st.entry[r].kind = READ;
    endif;
  end;

  -- An enqueue to a QP with nothing to release sets its eligibility at
  -- once, so that the entry can be picked in the next cycle.
  if enq_fire & isundefined(st.list[enq_qp].release) then
    nx.list[enq_qp].eligible := (!enq_fence | isundefined(st.list[enq_qp].head))
                                & (enq_kind != READ | st.credits_used < READ_CREDITS);
    nx.list[enq_qp].read := enq_kind = READ;
  endif;

  st := nx;
end;
end;

rule "core reset"
  true
==>
begin
  reset_state();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "every entry free or on exactly one list"
  forall t : tag_t do
    (st.entry[t].free = (st.phase[t] = FREE))
    & (list_count(t) = (st.entry[t].free ? 0 : 1))
  endforall;

invariant "lists end at their tail"
  forall q : qp_t do list_ends_at_tail(q) endforall;

invariant "release pointer at the oldest queued entry"
  forall q : qp_t do
    isundefined(st.list[q].release)
      ? !exists t : tag_t do st.phase[t] = QUEUED & st.entry[t].qp = q endexists
      : (st.phase[st.list[q].release] = QUEUED & !earlier_in(st.list[q].release, QUEUED))
  endforall;

invariant "queued descriptor held in exactly one place"
  forall t : tag_t do
    (st.phase[t] = QUEUED | (st.grant.valid & st.grant.tag = t))
      ? (st.entry[t].loc = STAGING_DEPTH
         | (st.staging[st.entry[t].loc].valid & st.staging[st.entry[t].loc].tag = t))
      : isundefined(st.entry[t].loc)
  endforall
  & forall s : slot_t do
    st.staging[s].valid -> st.entry[st.staging[s].tag].loc = s
  endforall;

invariant "released tag in exactly one stage"
  forall t : tag_t do
    pipe_count(t) = (st.phase[t] = PIPE ? 1 : 0)
    & st.outstanding[t] = (st.phase[t] = OUTSTANDING)
    & ((st.phase[t] = DONE) -> st.entry[t].done)
  endforall;

invariant "head-done bit matches the head entry"
  forall q : qp_t do
    isundefined(st.list[q].head)
      ? !st.list[q].head_done
      : st.list[q].head_done = st.entry[st.list[q].head].done
  endforall;

invariant "read credits match reads in flight"
  st.credits_used = reads_in_flight() & st.credits_used <= READ_CREDITS;

liveness "queues drain"
  forall t : tag_t do st.entry[t].free endforall;
